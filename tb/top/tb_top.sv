// Top-level testbench: drives nuller_top through its pins and logs what it sees
`timescale 1ns / 1fs
module tb_top;
  localparam real BitPeriod = 1000.0 / 368.64;
  localparam real SamplePeriod = 48.0 * BitPeriod;
  localparam real CorePeriod = 1000.0 / 92.16;
  localparam real RefHalf = 1000.0 / 30.72 / 2.0;
  localparam real CardStart = 700.0;
  localparam logic [47:0] FrameWord = 48'hFFFFFF000000;
  localparam logic [47:0] FrameHop = 48'hFFFFFFFF0000;
  localparam logic [31:0] ErrorWord = 32'hBAD0BAD0;

  string run_dir;
  int events_fd, baseband_fd, spi_fd;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0.3f ns ERROR %s", $realtime, message);
    if (events_fd != 0) $fwrite(events_fd, "error %0.4f %s\n", $realtime, message);
  endtask

  // stimulus
  logic [239:0] card_words[2][];
  int card_samples[2];

  task automatic load_card(input int c, input string name);
    int fd, count, got;
    logic [239:0] value;
    fd = $fopen({run_dir, "/", name}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/%s", run_dir, name);
    got = $fscanf(fd, "%d\n", count);
    if (got != 1 || count <= 0) $fatal(1, "%s: no sample count", name);
    card_words[c] = new[count];
    for (int n = 0; n < count; n++) begin
      got = $fscanf(fd, "%h\n", value);
      if (got != 1) $fatal(1, "%s: %0d samples of %0d", name, n, count);
      card_words[c][n] = value;
    end
    $fclose(fd);
    card_samples[c] = count;
  endtask

  // pins
  logic ref_clk = 1'b0;
  logic rst_n = 1'b0;
  logic trig_in = 1'b0;
  logic [1:0] card_clk;
  logic [1:0] card_frame;
  logic [1:0][3:0] card_data;
  wire [7:0] bb_data_p;
  wire bb_frame_p, bb_clk_p;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq_n;

  pullup (irq_n);

  always #(RefHalf) ref_clk = !ref_clk;

`ifdef NETLIST
  `include "pin_probes.svh"
`else
  `include "probes.svh"
`endif

  nuller_top dut (
      .ref_clk,
      .rst_n,
      .trig_in,
      .fea_clk_p(card_clk[0]),
      .fea_frame_p(card_frame[0]),
      .fea_data_p(card_data[0]),
      .feb_clk_p(card_clk[1]),
      .feb_frame_p(card_frame[1]),
      .feb_data_p(card_data[1]),
      .bb_clk_p,
      .bb_frame_p,
      .bb_data_p,
      .spi_sclk,
      .spi_cs_n,
      .spi_mosi,
      .spi_miso,
      .irq_n
  );

  // front-end cards
  // Each card has its own oscillator whose phase wanders slowly against the
  // reference, a few nanoseconds, well inside the six samples of skew the
  // receivers take.
  bit [1:0] card_running = 2'b11;
  bit [1:0] frame_running = 2'b11;
  int card_skew[2] = '{0, 0};
  real card_phase[2] = '{0.37, 1.91};
  real wander_amplitude[2] = '{2.5, 3.0};
  real wander_period[2] = '{41000.0, 57000.0};

  function automatic real bit_time(int c, longint k);
    real t;
    t = k * BitPeriod;
    return CardStart + card_phase[c] + card_skew[c] * SamplePeriod + t
        + wander_amplitude[c] * $sin(2.0 * 3.14159265358979 * t / wander_period[c]);
  endfunction

  // Every pair can leave the card with its own skew and its own jitter (peak
  // to peak, uniform, drawn for every bit), while the forwarded clock keeps
  // the card's timing. The card's process picks every bit a few bit times
  // ahead and drives the pairs that keep the card's timing itself. A pair
  // given a skew or jitter is driven by a process of its own.
  localparam int RingBits = 64;
  localparam int BitsAhead = 4;
  localparam real SkewLimit = 3.0 * BitPeriod;
  localparam real JitterLimit = 0.8 * BitPeriod;

  real pair_skew[2][5];
  real pair_jitter[2][5];
  bit [4:0] pair_moved[2] = '{5'd0, 5'd0};
  logic [4:0] ring_bits[2][RingBits];
  bit ring_mark[2][RingBits];
  longint ring_index[2][RingBits];
  longint ring_sample[2][RingBits];
  bit [1:0] pattern_request = '0;
  bit [1:0] pattern_on = '0;
  logic [6:0] pattern_state[2] = '{7'h7F, 7'h7F};
  int flips_pending[2][5];

  task automatic drive_pair(input int c, input int p, input logic value);
    if (p < 4) card_data[c][p] = value;
    else card_frame[c] = value;
  endtask

  initial
    for (int c = 0; c < 2; c++)
      for (int r = 0; r < RingBits; r++) ring_index[c][r] = -1;

  // stream moves and short stops
  // A move takes effect at the word boundary of the card's next hop marker,
  // after which the card sends sample n - delay in its sample period n, so
  // its clock keeps its phase and the markers move by whole samples. A stop
  // starts at the word boundary of a marker or of a later sample in its hop,
  // and holds the clock and every pair low for whole samples while the
  // card's time runs on.
  int stream_delay[2] = '{0, 0};
  int stream_pending[2] = '{0, 0};
  int stop_request[2] = '{0, 0};
  int stop_after_marker[2] = '{0, 0};
  longint stop_start[2] = '{-1, -1};
  longint stop_end[2] = '{-1, -1};

  // In pattern mode all five pairs carry PRBS-7 (x^7 + x^6 + 1, started from
  // all ones at the word boundary where the mode changes) and the stimulus
  // is passed over, so normal data resumes on its own sample.
  function automatic bit choose_bits(input int c, input longint k);
    longint n;
    int j;
    logic [239:0] w;
    logic [4:0] bits;
    j = int'(k % 48);
    n = k / 48 - stream_delay[c];
    if (n < 0 || n >= card_samples[c]) return 1'b0;
    if (j == 0 && stream_pending[c] != 0 && !pattern_on[c] && card_words[c][n][239:192] == FrameHop) begin
      stream_delay[c] += stream_pending[c];
      $fwrite(events_fd, "shift %0d %0d %0d %0d %0.4f\n", c, stream_pending[c], k, n, bit_time(c, k));
      stream_pending[c] = 0;
      n = k / 48 - stream_delay[c];
      if (n < 0 || n >= card_samples[c]) return 1'b0;
    end
    if (j == 0 && pattern_on[c] != pattern_request[c]) begin
      pattern_on[c] = pattern_request[c];
      pattern_state[c] = 7'h7F;
      $fwrite(events_fd, "pattern %0d %0d %0d %0.4f\n", c, pattern_on[c], n, bit_time(c, k));
    end
    w = card_words[c][n];
    ring_mark[c][k%RingBits] = 1'b0;
    if (pattern_on[c]) begin
      bits = {5{pattern_state[c][6] ^ pattern_state[c][5]}};
      pattern_state[c] = {pattern_state[c][5:0], bits[0]};
    end else begin
      for (int p = 0; p < 4; p++) bits[p] = w[48*p+47-j];
      bits[4] = w[192+47-j];
      ring_mark[c][k%RingBits] = j == 0 && w[239:192] == FrameHop;
    end
    for (int p = 0; p < 5; p++)
      if (flips_pending[c][p] > 0) begin
        flips_pending[c][p]--;
        bits[p] = !bits[p];
        $fwrite(events_fd, "flip %0d %0d %0d %0d %0.4f\n", c, p, k, pattern_on[c], bit_time(c, k));
      end
    ring_bits[c][k%RingBits] = bits;
    ring_index[c][k%RingBits] = k;
    ring_sample[c][k%RingBits] = n;
    return 1'b1;
  endfunction

  function automatic logic pair_value(int c, int p, longint k);
    if (ring_index[c][k%RingBits] != k || !card_running[c]) return 1'b0;
    return ring_bits[c][k%RingBits][p] && (p < 4 || frame_running[c]);
  endfunction

  for (genvar c = 0; c < 2; c++) begin : g_card
    initial begin
      longint k, chosen;
      real t;
      card_clk[c] = 1'b0;
      card_frame[c] = 1'b0;
      card_data[c] = '0;
      wait (card_samples[c] > 0);
      k = 0;
      chosen = 0;
      forever begin
        t = bit_time(c, k);
        if (t < $realtime) begin
          k++;
          continue;
        end
        while (chosen <= k + BitsAhead) begin
          if (!choose_bits(c, chosen)) begin
            fail($sformatf("card %0d stimulus exhausted at sample %0d", c, chosen / 48));
            card_samples[c] = -1;
            wait (0);
          end
          chosen++;
        end
        #(t - $realtime);
        if (k % 48 == 0 && stop_request[c] > 0 && stop_start[c] < 0 && card_running[c] && ring_mark[c][k%RingBits])
          stop_start[c] = k + 48 * stop_after_marker[c];
        if (k == stop_start[c]) begin
          stop_start[c] = -1;
          card_running[c] = 1'b0;
          stop_end[c] = k + 48 * stop_request[c];
          $fwrite(events_fd, "stop %0d %0d %0d %0.4f %0d\n", c, stop_request[c], k, $realtime, stop_after_marker[c]);
          stop_request[c] = 0;
        end else if (k == stop_end[c]) begin
          card_running[c] = 1'b1;
          stop_end[c] = -1;
          $fwrite(events_fd, "resume %0d %0d %0.4f\n", c, k, $realtime);
        end
        for (int p = 0; p < 5; p++) if (!pair_moved[c][p]) drive_pair(c, p, pair_value(c, p, k));
        if (ring_mark[c][k%RingBits] && card_running[c] && frame_running[c])
          $fwrite(events_fd, "mark %0d %0d %0.4f\n", c, ring_sample[c][k%RingBits], $realtime);
        t = t + BitPeriod / 2.0;
        if (t > $realtime) #(t - $realtime);
        card_clk[c] = card_running[c] && (k % 2 == 0);
        k++;
      end
    end

  end

  // A process a pair runs only while the pair has a skew or jitter, because
  // an idle process waiting on its flag slows every time step.
  bit [4:0] pair_driven[2] = '{5'd0, 5'd0};

  task automatic drive_moved_pair(input int c, input int p);
    longint k;
    real t;
    k = longint'(($realtime - CardStart - card_skew[c] * SamplePeriod) / BitPeriod) - 8;
    if (k < 0) k = 0;
    while (pair_moved[c][p]) begin
      t = bit_time(c, k) + pair_skew[c][p] + pair_jitter[c][p] * (real'($urandom) / 4294967296.0 - 0.5);
      if (t < $realtime) begin
        k++;
        continue;
      end
      #(t - $realtime);
      if (pair_moved[c][p]) drive_pair(c, p, pair_value(c, p, k));
      k++;
    end
    pair_driven[c][p] = 1'b0;
  endtask

  task automatic start_moved_pair(input int c, input int p);
    fork
      drive_moved_pair(c, p);
    join_none
  endtask

  // Isolated bit errors, one every `spacing` ns, on the bit that the card
  // picks next.
  task automatic flip_later(input int c, input int p, input real delay, input int count, input real spacing);
    fork
      begin
        #(delay);
        for (int e = 0; e < count; e++) begin
          if (e > 0) #(spacing);
          flips_pending[c][p]++;
        end
      end
    join_none
  endtask

  // baseband receiver
  // Bits are taken on both edges of the forwarded clock. The first bit of a
  // word left the pins half a bit before the edge that sampled it.
  logic [47:0] bb_history[9];
  real bb_edge_time[48];
  bit bb_locked = 1'b0;
  int bb_bit = 0;
  int bb_edges = 0;
  int bb_bad_run = 0;
  longint bb_words = 0;
  longint bb_bad_words = 0;

  // While the receiver has no lock, every 48 edges are logged as a pattern
  // block: bits that break x^7 + x^6 + 1 against their own pair's last seven
  // bits, summed over the nine pairs, edges at which the nine pairs differ,
  // and the ones on the frame pair (a stopped link is all zero and breaks no
  // rule).
  int prbs_mismatches = 0;
  int prbs_unequal = 0;
  int prbs_ones = 0;

  always @(posedge bb_clk_p or negedge bb_clk_p) begin
    logic [47:0] frame;
    real first;
    for (int p = 0; p < 8; p++) bb_history[p] = {bb_history[p][46:0], bb_data_p[p]};
    bb_history[8] = {bb_history[8][46:0], bb_frame_p};
    bb_edge_time[bb_edges%48] = $realtime;
    bb_edges++;
    bb_bit++;

    for (int p = 0; p < 9; p++) prbs_mismatches += int'(bb_history[p][0] != (bb_history[p][6] ^ bb_history[p][7]));
    prbs_unequal += int'(bb_data_p != {8{bb_frame_p}});
    prbs_ones += int'(bb_frame_p);
    if (bb_edges % 48 == 0) begin
      if (!bb_locked)
        $fwrite(baseband_fd, "prbs %0.4f %0d %0d %0d\n", $realtime, prbs_mismatches, prbs_unequal, prbs_ones);
      prbs_mismatches = 0;
      prbs_unequal = 0;
      prbs_ones = 0;
    end

    frame = bb_history[8];
    if (!bb_locked && bb_edges >= 48 && (frame == FrameWord || frame == FrameHop)) begin
      bb_locked = 1'b1;
      bb_bit = 48;
      bb_bad_run = 0;
    end
    if (bb_locked && bb_bit == 48) begin
      bb_bit = 0;
      first = bb_edge_time[(bb_edges - 48) % 48] - BitPeriod / 2.0;
      if (frame == FrameWord || frame == FrameHop) begin
        bb_bad_run = 0;
        bb_words++;
        $fwrite(baseband_fd, "out %0.4f %0d %h%h%h%h%h%h%h%h\n", first, frame == FrameHop, bb_history[7],
                bb_history[6], bb_history[5], bb_history[4], bb_history[3], bb_history[2], bb_history[1],
                bb_history[0]);
      end else begin
        bb_bad_words++;
        bb_bad_run++;
        $fwrite(baseband_fd, "bad %0.4f %h\n", first, frame);
        if (bb_bad_run >= 2) bb_locked = 1'b0;
      end
    end
  end

  // event log from internal signals
  logic [31:0] window_start = '0;
  bit eigen_reset_pending = 1'b0;
  bit [4:0] reset_level = '0;
  int hop_ready_count = 0;

  always @(posedge `PROBE_CLK) begin
    logic [4:0] level;

    level = {`PROBE_RST_RX_B, `PROBE_RST_RX_A, `PROBE_RST_EIGEN, `PROBE_RST_CORE, `PROBE_RST_DEVICE};
    for (int r = 0; r < 5; r++)
      if (level[r] !== reset_level[r]) $fwrite(events_fd, "reset %0d %0d %0.4f\n", r, level[r], $realtime);
    reset_level = level;

    if (!`PROBE_RST_CORE && `PROBE_IN_VALID) begin
      if (`PROBE_IN_INDEX == 0) $fwrite(events_fd, "hop %0d %h %0.4f\n", `PROBE_IN_HOP, `PROBE_IN_MASK, $realtime);
      $fwrite(events_fd, "data %0d %0d %h %h %0.4f\n", `PROBE_IN_HOP, `PROBE_IN_INDEX, `PROBE_IN_MASK,
              `PROBE_IN_DATA, $realtime);
      for (int c = 0; c < 2; c++)
        if (`PROBE_IN_MASK[8*c] && `PROBE_IN_DATA[192*c+:192] == '0)
          $fwrite(events_fd, "zero %0d %0d %0d %0.4f\n", `PROBE_IN_HOP, `PROBE_IN_INDEX, c, $realtime);
    end

    if (!`PROBE_RST_CORE && `PROBE_HOP_READY) begin
      hop_ready_count++;
      if (`PROBE_WIN_FIRST) window_start = `PROBE_READY_HOP;
    end

    if (`PROBE_EIGEN_RESET_NOW) eigen_reset_pending = 1'b1;
    if (eigen_reset_pending && `PROBE_HOP_READY) begin
      $fwrite(events_fd, "eigen_reset %0d %0.4f\n", `PROBE_READY_HOP, $realtime);
      eigen_reset_pending = 1'b0;
    end
    if (`PROBE_RST_CORE) eigen_reset_pending = 1'b0;

    if (`PROBE_REQ_SYNC != `PROBE_REQ_LAST)
      $fwrite(events_fd, "request %0d %h %0d %0.4f\n", `PROBE_REQ_WRITE, `PROBE_REQ_ADDRESS, `PROBE_RST_CORE,
              $realtime);
    if (`PROBE_WRITE_STROBE)
      $fwrite(events_fd, "regwrite %h %h %0d %0d %0d %0.4f\n", `PROBE_REQ_ADDRESS, `PROBE_REQ_WDATA,
              `PROBE_WRITE_REJECTED, `PROBE_READY_HOP, `PROBE_WIN_NUMBER, $realtime);
  end

  // Window signals are presented with hop_ready and held until the next one,
  // so they are logged one clock later.
  always @(posedge `PROBE_CLK) begin
    if (!`PROBE_RST_CORE && `PROBE_HOP_READY) begin
      @(posedge `PROBE_CLK);
      if (`PROBE_WIN_FIRST)
        $fwrite(events_fd, "window %0d %0d %0d %0.4f\n", `PROBE_WIN_NUMBER, `PROBE_READY_HOP, `PROBE_WIN_ITERATIONS,
                $realtime);
    end
  end

`ifndef NETLIST
  // The window's forgetting shift comes with its first hop_ready, and the
  // accumulator's fresh slots are settled a few clocks later and held for the
  // hop. Both go out as labels, forget_WINDOW_SHIFT and fresh_WINDOW_BITS, so
  // that the log format stays as it is.
  always @(posedge `PROBE_CLK) begin
    if (!`PROBE_RST_CORE && `PROBE_HOP_READY) begin
      @(posedge `PROBE_CLK);
      if (`PROBE_WIN_FIRST) begin
        $fwrite(events_fd, "label forget_%0d_%0d %0.4f\n", `PROBE_WIN_NUMBER, `PROBE_WIN_FORGET, $realtime);
        repeat (8) @(posedge `PROBE_CLK);
        if (!`PROBE_RST_CORE)
          $fwrite(events_fd, "label fresh_%0d_%02h %0.4f\n", `PROBE_WIN_NUMBER, `PROBE_COV_FRESH, $realtime);
      end
    end
  end
`endif

  // No reader may take a vector from a corner-turn half once the analysis
  // banks have started to rewrite it with a later hop.
  logic [31:0] half_hop[2];
  bit half_ready[2] = '{1'b0, 1'b0};
  bit half_rewritten[2] = '{1'b0, 1'b0};
  int rewrite_reports = 0;

  always @(posedge `PROBE_CLK) begin
    if (`PROBE_RST_CORE) begin
      half_ready = '{1'b0, 1'b0};
      half_rewritten = '{1'b0, 1'b0};
    end else begin
      for (int r = 0; r < 2; r++)
        if ((r == 0 ? `PROBE_C_RD_EN : `PROBE_P_RD_EN) && rewrite_reports < 5) begin
          int h;
          h = r == 0 ? `PROBE_C_RD_HALF : `PROBE_P_RD_HALF;
          if (half_rewritten[h]) begin
            rewrite_reports++;
            fail($sformatf("corner-turn read port %s reads half %0d after hop %0d began rewriting it", r == 0 ? "C" : "P",
                           h, half_hop[h] + 2));
          end
        end
      if (`PROBE_HOP_READY) begin
        half_hop[`PROBE_READY_HALF] = `PROBE_READY_HOP;
        half_ready[`PROBE_READY_HALF] = 1'b1;
        half_rewritten[`PROBE_READY_HALF] = 1'b0;
      end
      // Any other hop in a ready half is a later one. A compare by size would
      // miss the rewrite across the hop number wrap.
      if (`PROBE_A_WE != 0 && half_ready[`PROBE_A_HOP[0]] && `PROBE_A_HOP != half_hop[`PROBE_A_HOP[0]])
        half_rewritten[`PROBE_A_HOP[0]] = 1'b1;
      if (`PROBE_B_WE != 0 && half_ready[`PROBE_B_HOP[0]] && `PROBE_B_HOP != half_hop[`PROBE_B_HOP[0]])
        half_rewritten[`PROBE_B_HOP[0]] = 1'b1;
    end
  end

  // hop number preset
  // The counter is moved once, in hop 7, so that the hop after the start-up
  // hops carries the preset number. Only its low three bits follow hop 7, as
  // they follow hop 2**32 - 1 at the wrap, so the design sees the jump as a
  // wrap and a test can reach the real one within a few hundred hops.
  logic [31:0] hop_preset = '0;
  bit hop_preset_armed = 1'b0;

  always @(negedge `PROBE_CLK)
    if (hop_preset_armed && !`PROBE_RST_CORE && `PROBE_HOP_COUNT == 32'd7) begin
      `PROBE_HOP_COUNT = hop_preset - 32'd1;
      hop_preset_armed = 1'b0;
      $fwrite(events_fd, "hop_preset %0d %0.4f\n", hop_preset, $realtime);
    end

  // every antenna invalid in a hop is zero at the projection output
  logic [15:0] hop_mask[int];
  int zero_reports = 0;

  always @(posedge `PROBE_CLK) begin
    if (`PROBE_RST_CORE) hop_mask.delete();
    else begin
      if (`PROBE_IN_VALID && `PROBE_IN_INDEX == 0) hop_mask[int'(`PROBE_IN_HOP)] = `PROBE_IN_MASK;
      if (`PROBE_Y_WE && hop_mask.exists(int'(`PROBE_Y_HOP)) && zero_reports < 5)
        for (int a = 0; a < 16; a++)
          if (!hop_mask[int'(`PROBE_Y_HOP)][a] && `PROBE_Y_VEC[36*a+:36] != '0) begin
            zero_reports++;
            fail($sformatf("projection output hop %0d band %0d antenna %0d is %h while the antenna is invalid",
                           `PROBE_Y_HOP, `PROBE_Y_BAND, a, `PROBE_Y_VEC[36*a+:36]));
            break;
          end
      if (`PROBE_IN_VALID && `PROBE_IN_INDEX == 0 && hop_mask.exists(int'(`PROBE_IN_HOP) - 16))
        hop_mask.delete(int'(`PROBE_IN_HOP) - 16);
    end
  end

  // Clocks from the last hop_ready to each eigen reset_now, logged as the
  // offset of the clock in which the crossing saw the command (two earlier).
  int clocks_since_hop = 0;
  logic [31:0] last_ready_hop = '0;

  always @(posedge `PROBE_CLK) begin
    if (`PROBE_RST_CORE) clocks_since_hop = 0;
    else if (`PROBE_HOP_READY) begin
      clocks_since_hop = 0;
      last_ready_hop = `PROBE_READY_HOP;
    end else clocks_since_hop++;
    if (!`PROBE_RST_CORE && `PROBE_EIGEN_RESET_NOW)
      $fwrite(events_fd, "eigen_command %0d %0d %0.4f\n", last_ready_hop, clocks_since_hop - 2, $realtime);
  end

  logic irq_seen = 1'b1;
  always @(irq_n)
    if (irq_n !== irq_seen) begin
      irq_seen = irq_n;
      $fwrite(events_fd, "irq %0d %0.4f\n", irq_n === 1'b0, $realtime);
    end

  // SPI master, mode 0
  real spi_half = 20.0;
  real spi_lead = 20.0;
  real spi_lag = 20.0;
  real spi_gap = 40.0;
  real spi_stall = 0.0;
  real spi_request_time;

  task automatic spi_begin();
    spi_cs_n = 1'b0;
  endtask

  // One bit: MOSI is set before the rising edge and MISO is taken at it.
  task automatic spi_bit(input logic out, output logic in, input bit first);
    spi_mosi = out;
    if (first) #(spi_lead);
    else #(spi_half);
    spi_sclk = 1'b1;
    in = spi_miso;
    #(spi_half);
    spi_sclk = 1'b0;
  endtask

  task automatic spi_end();
    #(spi_lag);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(spi_gap);
  endtask

  task automatic spi_stall_point();
    if (spi_stall > 0.0) #(spi_stall);
  endtask

  // A last word shorter than 32 bits is cut by raising cs_n.
  task automatic spi_write_burst(input logic [14:0] address, input logic [31:0] words[$], input int last_bits = 32);
    logic dummy;
    logic [15:0] header;
    header = {1'b0, address};
    spi_begin();
    for (int b = 15; b >= 0; b--) spi_bit(header[b], dummy, b == 15);
    foreach (words[w]) begin
      spi_stall_point();
      if (w == words.size() - 1 && last_bits < 32) begin
        for (int b = 31; b > 31 - last_bits; b--) spi_bit(words[w][b], dummy, 1'b0);
        $fwrite(events_fd, "cut_write %h %0d %0d %0.4f\n", address, words.size(), last_bits, $realtime);
      end else begin
        for (int b = 31; b >= 0; b--) spi_bit(words[w][b], dummy, 1'b0);
        $fwrite(spi_fd, "write %h %h %0.4f\n", address + 15'(w), words[w], $realtime);
      end
    end
    spi_end();
  endtask

  // A one-word write whose last rising SCLK edge comes 1 ns after the given
  // core clock edge counted from the next hop_ready, so the core takes the
  // request in a known clock.
  task automatic spi_write_at_hop(input logic [14:0] address, input logic [31:0] value, input int clocks);
    logic dummy;
    logic [15:0] header;
    real target;
    do @(posedge `PROBE_CLK); while (`PROBE_RST_CORE || !`PROBE_HOP_READY);
    target = $realtime + clocks * CorePeriod + 1.0;
    header = {1'b0, address};
    spi_begin();
    for (int b = 15; b >= 0; b--) spi_bit(header[b], dummy, b == 15);
    for (int b = 31; b >= 1; b--) spi_bit(value[b], dummy, 1'b0);
    spi_mosi = value[0];
    if ($realtime + spi_half > target) fail($sformatf("timed write: last edge due %0.1f ns ago", $realtime + spi_half - target));
    else #(target - $realtime);
    spi_sclk = 1'b1;
    #(spi_half);
    spi_sclk = 1'b0;
    $fwrite(spi_fd, "write %h %h %0.4f\n", address, value, $realtime);
    spi_end();
  endtask

  task automatic spi_read_burst(input logic [14:0] address, input int count, output logic [31:0] words[$]);
    logic in;
    logic [15:0] header;
    logic [31:0] word;
    header = {1'b1, address};
    words.delete();
    spi_begin();
    for (int b = 15; b >= 0; b--) begin
      if (b == 0 && header_hold_kind >= 0) begin
        spi_mosi = header[0];
        #(spi_half);
        hold_header();
        spi_sclk = 1'b1;
        #(spi_half);
        spi_sclk = 1'b0;
      end else begin
        spi_bit(header[b], in, b == 15);
      end
      if (b == 0) spi_request_time = $realtime;
    end
    spi_stall_point();
    for (int b = 0; b < 8; b++) begin
      spi_bit(1'b0, in, 1'b0);
      if (in !== 1'b0) fail($sformatf("spi_miso %b in turnaround clock %0d", in, b));
    end
    for (int w = 0; w < count; w++) begin
      if (w > 0) spi_stall_point();
      for (int b = 31; b >= 0; b--) begin
        spi_bit(1'b0, in, 1'b0);
        word[b] = in;
      end
      words.push_back(word);
    end
    spi_end();
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] value);
    logic [31:0] words[$];
    words.push_back(value);
    spi_write_burst(address, words);
  endtask

  task automatic spi_read(input string label, input logic [14:0] address, output logic [31:0] value);
    logic [31:0] words[$];
    real start;
    start = $realtime;
    spi_read_burst(address, 1, words);
    value = words[0];
    $fwrite(spi_fd, "read %s %h %h %0.4f %0.4f\n", label, address, value, start, spi_request_time);
  endtask

  // waits
  real wait_limit = 200000.0;

  task automatic wait_hops(input int count);
    int target;
    real start;
    target = hop_ready_count + count;
    start = $realtime;
    while (hop_ready_count < target) begin
      @(posedge `PROBE_CLK);
      if ($realtime - start > count * 192.0 * CorePeriod + wait_limit) begin
        fail($sformatf("%0d hops did not pass", count));
        break;
      end
    end
  endtask

  task automatic wait_window_position(input int position);
    real start;
    start = $realtime;
    forever begin
      @(posedge `PROBE_CLK);
      if (!`PROBE_RST_CORE && `PROBE_HOP_READY && `PROBE_READY_HOP - window_start == position && !`PROBE_WIN_FIRST)
        break;
      if ($realtime - start > 5000.0 * 192.0 * CorePeriod) begin
        fail($sformatf("window position %0d not reached", position));
        break;
      end
    end
  endtask

  task automatic wait_window(input int number);
    real start;
    start = $realtime;
    forever begin
      @(posedge `PROBE_CLK);
      if (!`PROBE_RST_CORE && `PROBE_HOP_READY && `PROBE_WIN_FIRST && `PROBE_WIN_NUMBER == 16'(number)) break;
      if ($realtime - start > 5000.0 * 192.0 * CorePeriod) begin
        fail($sformatf("window %0d not reached", number));
        break;
      end
    end
  endtask

  task automatic poll(input string label, input logic [14:0] address, input logic [31:0] mask,
                      input logic [31:0] expected, input real timeout);
    logic [31:0] value;
    real start;
    start = $realtime;
    forever begin
      spi_read(label, address, value);
      if ((value & mask) == expected) break;
      if ($realtime - start > timeout) begin
        fail($sformatf("poll %s: register %h reads %h, %h under mask %h expected", label, address, value,
                       expected, mask));
        break;
      end
      #(1000.0);
    end
  endtask

  // Loads the A-to-B offset that the receivers measured, as the management
  // processor does after power-up.
  task automatic calibrate();
    logic [31:0] status;
    poll("link_status", 15'h0020, 32'h0400_0000, 32'h0400_0000, 200000.0);
    spi_read("link_status", 15'h0020, status);
    spi_write(15'h000B, {1'b1, 21'd0, status[25:16]});
  endtask

  // reset followed by an access timed against its end
  real reset_duration = -1.0;
  real release_seen[5] = '{0.0, 0.0, 0.0, 0.0, 0.0};
  int header_hold_kind = -1;
  int header_hold_offset = 0;
  real header_hold_trigger;

  always @(negedge `PROBE_RST_CORE) begin
    release_seen[0] = $realtime;
    release_seen[1] = $realtime;
  end
  always @(negedge `PROBE_RST_EIGEN) release_seen[2] = $realtime;
  always @(negedge `PROBE_RST_RX_A) release_seen[3] = $realtime;
  always @(negedge `PROBE_RST_RX_B) release_seen[4] = $realtime;

  // Holds SCLK low before the last header bit of a read until the reset has
  // ended, then lets the request go so it reaches the core the given number
  // of core clocks later. A reset that ended before the hold is not waited for.
  task automatic hold_header();
    real start;
    start = $realtime;
    while (release_seen[header_hold_kind] <= header_hold_trigger) begin
      #(0.5);
      if ($realtime - start > 2.0e6) begin
        fail($sformatf("reset %0d never ended", header_hold_kind));
        break;
      end
    end
    if ($realtime - release_seen[header_hold_kind] < (header_hold_offset - 1.5) * CorePeriod)
      #((header_hold_offset - 1.5) * CorePeriod - ($realtime - release_seen[header_hold_kind]));
  endtask

  // Kinds: 0 device (rst_n), 1 core soft reset, 2 eigen, 3 link A, 4 link B.
  // For rst_n the read's request is placed against a release time measured on
  // the first call, so it can also land inside the reset (negative offset).
  task automatic reset_access(input int kind, input int offset, input string label, input logic [14:0] address);
    real trigger, frame_lead;
    logic [31:0] value;
    frame_lead = spi_lead + 15.0 * 2.0 * spi_half + 2.0 * CorePeriod;
    if (kind == 0) begin
      rst_n = 1'b0;
      #(2000.0);
      trigger = $realtime;
      if (reset_duration > 0.0) begin
        fork
          begin
            #(frame_lead - offset * CorePeriod - reset_duration);
            rst_n = 1'b1;
          end
          spi_read(label, address, value);
        join
      end else begin
        rst_n = 1'b1;
        while (release_seen[0] <= trigger) #(0.5);
        reset_duration = release_seen[0] - trigger;
        spi_read(label, address, value);
      end
    end else begin
      spi_write(15'h0002, 32'(1) << (kind - 1));
      header_hold_kind = kind;
      header_hold_offset = offset;
      header_hold_trigger = $realtime - 200.0;
      spi_read(label, address, value);
      header_hold_kind = -1;
    end
    $fwrite(events_fd, "reset_access %0d %0d %s %0.4f\n", kind, offset, label, $realtime);
  endtask

  // Starts or stops a card some time from now without holding up the
  // commands, so the change can fall inside an SPI frame.
  task automatic card_later(input int c, input bit running, input real delay);
    fork
      begin
        #(delay);
        card_running[c] = running;
        $fwrite(events_fd, "label card_%s_%0d %0.4f\n", c == 0 ? "A" : "B", running, $realtime);
      end
    join_none
  endtask

  // register file events, logged and kept as anchors for timed writes
`ifndef NETLIST
  `define PROBE_EV_FRAME_ERROR_A dut.registers.ev_frame_error_a
  `define PROBE_EV_UNSLOTTED dut.registers.ev_unslotted
  `define PROBE_EV_PRBS_A (dut.registers.ev_prbs_errors[39:0] != '0)
  `define PROBE_LINK_STATE dut.frontend.state
`endif

  // The register file judges a WINDOW_HOPS write against a window minimum
  // that it keeps beside ITERATIONS. It must equal window_min of the value
  // that ITERATIONS holds in every clock after the first device reset,
  // otherwise a write would be judged against the wrong bound.
`ifndef NETLIST
  bit window_min_seen = 1'b0;

  always @(posedge `PROBE_CLK) begin
    if (`PROBE_RST_DEVICE) begin
      window_min_seen = 1'b1;
    end else if (window_min_seen
                 && `PROBE_ITERATION_WINDOW_MIN !== 8'(nuller_pkg::window_min(int'(`PROBE_CFG_ITERATIONS)))) begin
      fail($sformatf("register file window minimum %0d, ITERATIONS %0d wants %0d", `PROBE_ITERATION_WINDOW_MIN,
                     `PROBE_CFG_ITERATIONS, nuller_pkg::window_min(int'(`PROBE_CFG_ITERATIONS))));
      window_min_seen = 1'b0;  // reported once
    end
  end
`endif

  real event_time[string];

  task automatic note_event(input string kind, input bit logged);
    event_time[kind] = $realtime;
    if (logged) $fwrite(events_fd, "event %s %0.4f\n", kind, $realtime);
  endtask

  always @(posedge `PROBE_CLK) begin
    if (!`PROBE_RST_CORE && `PROBE_IN_VALID && `PROBE_IN_INDEX == 0) note_event("hop", 1'b0);
    if (`PROBE_EV_FRAME_ERROR_A) note_event("frame_a", 1'b1);
    if (`PROBE_EV_UNSLOTTED) note_event("unslotted", 1'b1);
    if (`PROBE_EV_PRBS_A) note_event("prbs_a", 1'b1);
  end

  // link supervisor states as they change, in the RTL's numbering (0 DOWN, 1 RESTART, 2 LOCKING,
  // 3 LOCKED, 4 READY, 5 PATTERN)
  logic [1:0][2:0] link_state = '1;

  always @(posedge `PROBE_CLK)
    for (int c = 0; c < 2; c++)
      if (3'(`PROBE_LINK_STATE[c]) != link_state[c]) begin
        link_state[c] = 3'(`PROBE_LINK_STATE[c]);
        $fwrite(events_fd, "link_state %0d %0d %0.4f\n", c, link_state[c], $realtime);
      end

  // One-word write whose last rising SCLK edge is placed so that the write
  // commits about `offset` core clocks before the next event of `kind`,
  // predicted from the last one seen and its period in core clocks. The edge
  // falls half a core clock after a core edge so that the request is taken
  // in a defined clock.
  localparam real CommitClocks = 4.0;

  task automatic spi_write_timed(input logic [14:0] address, input logic [31:0] value, input string kind,
                                 input int period, input int offset);
    logic dummy;
    logic [47:0] frame;
    real start, target, edge_time, span;
    frame = {1'b0, address, value};
    span = spi_lead + 47.0 * 2.0 * spi_half;
    start = $realtime;
    while (!event_time.exists(kind)) begin
      @(posedge `PROBE_CLK);
      if ($realtime - start > wait_limit + period * CorePeriod) begin
        fail($sformatf("no %s event to time a write against", kind));
        return;
      end
    end
    target = event_time[kind];
    edge_time = target - (offset + CommitClocks - 0.5) * CorePeriod;
    while (edge_time - $realtime < span + 200.0) begin
      target += period * CorePeriod;
      edge_time += period * CorePeriod;
    end
    #(edge_time - span - $realtime);

    spi_begin();
    for (int b = 47; b >= 1; b--) spi_bit(frame[b], dummy, b == 47);
    spi_mosi = frame[0];
    #(edge_time - $realtime);
    spi_sclk = 1'b1;
    #(spi_half);
    spi_sclk = 1'b0;
    $fwrite(spi_fd, "write %h %h %0.4f\n", address, value, $realtime);
    $fwrite(events_fd, "timed_write %s %0d %h %h %0.4f %0.4f\n", kind, offset, address, value, target, edge_time);
    spi_end();
  endtask

  // command interpreter
  function automatic int tokens(input string line);
    int count;
    bit in_token;
    count = 0;
    in_token = 1'b0;
    for (int k = 0; k < line.len(); k++) begin
      if (line[k] == " " || line[k] == "\t" || line[k] == "\n") in_token = 1'b0;
      else if (!in_token) begin
        in_token = 1'b1;
        count++;
      end
    end
    return count;
  endfunction

  task automatic run_commands(input string name);
    int fd, got, line_number;
    string line, command, text;
    logic [31:0] a, b, c, d;
    logic [31:0] v[8];
    logic [31:0] words[$];
    logic [31:0] value;
    int count;
    int period, offset, bits;
    real delay, spacing;

    fd = $fopen(name, "r");
    if (fd == 0) $fatal(1, "cannot open %s", name);
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      got = $sscanf(line, "%s", command);
      if (got != 1 || command.substr(0, 0) == "#") continue;
      $fwrite(events_fd, "command %0d %0.4f %s", line_number, $realtime, line);

      if (command == "timing") begin
        got = $sscanf(line, "%s %d %d %d %d %d", command, a, b, c, d, count);
        if (got != 6) $fatal(1, "line %0d: timing LEAD LAG GAP STALL PERIOD", line_number);
        spi_lead = real'(a);
        spi_lag = real'(b);
        spi_gap = real'(c);
        spi_stall = real'(d);
        spi_half = real'(count) / 2.0;
      end else if (command == "write") begin
        got = $sscanf(line, "%s %h %h", command, a, b);
        if (got != 3) $fatal(1, "line %0d: write ADDR VALUE", line_number);
        spi_write(a[14:0], b);
      end else if (command == "write_at") begin
        got = $sscanf(line, "%s %h %h %d", command, a, b, count);
        if (got != 4) $fatal(1, "line %0d: write_at ADDR VALUE CLOCKS", line_number);
        spi_write_at_hop(a[14:0], b, count);
      end else if (command == "bwrite") begin
        got = $sscanf(line, "%s %h %d %h %h %h %h %h %h %h %h", command, a, count, v[0], v[1], v[2], v[3], v[4],
                      v[5], v[6], v[7]);
        if (tokens(line) != 3 + count || count < 1 || count > 8) $fatal(1, "line %0d: bwrite ADDR N V...", line_number);
        words.delete();
        for (int w = 0; w < count; w++) words.push_back(v[w]);
        spi_write_burst(a[14:0], words);
      end else if (command == "read") begin
        got = $sscanf(line, "%s %s %h", command, text, a);
        if (got != 3) $fatal(1, "line %0d: read LABEL ADDR", line_number);
        spi_read(text, a[14:0], value);
      end else if (command == "bread") begin
        got = $sscanf(line, "%s %s %h %d", command, text, a, count);
        if (got != 4 || count < 1) $fatal(1, "line %0d: bread LABEL ADDR N", line_number);
        spi_read_burst(a[14:0], count, words);
        foreach (words[w]) $fwrite(spi_fd, "read %s %h %h %0.4f %0.4f\n", text, a[14:0] + 15'(w), words[w], $realtime,
                                   spi_request_time);
      end else if (command == "poll") begin
        got = $sscanf(line, "%s %s %h %h %h %d", command, text, a, b, c, count);
        if (got != 6) $fatal(1, "line %0d: poll LABEL ADDR MASK VALUE TIMEOUT_US", line_number);
        poll(text, a[14:0], b, c, count * 1000.0);
      end else if (command == "calibrate") begin
        calibrate();
      end else if (command == "wait_ns") begin
        got = $sscanf(line, "%s %d", command, count);
        #(real'(count));
      end else if (command == "wait_hops") begin
        got = $sscanf(line, "%s %d", command, count);
        wait_hops(count);
      end else if (command == "wait_window") begin
        got = $sscanf(line, "%s %d", command, count);
        wait_window(count);
      end else if (command == "wait_window_pos") begin
        got = $sscanf(line, "%s %d", command, count);
        wait_window_position(count);
      end else if (command == "card") begin
        got = $sscanf(line, "%s %s %d", command, text, count);
        if (got != 3 || (text != "A" && text != "B")) $fatal(1, "line %0d: card A|B 0|1", line_number);
        card_running[text == "A" ? 0 : 1] = count != 0;
      end else if (command == "frame") begin
        got = $sscanf(line, "%s %s %d", command, text, count);
        if (got != 3 || (text != "A" && text != "B")) $fatal(1, "line %0d: frame A|B 0|1", line_number);
        frame_running[text == "A" ? 0 : 1] = count != 0;
      end else if (command == "skew") begin
        got = $sscanf(line, "%s %s %d", command, text, count);
        if (got != 3 || (text != "A" && text != "B")) $fatal(1, "line %0d: skew A|B SAMPLES", line_number);
        card_skew[text == "A" ? 0 : 1] = count;
        $fwrite(events_fd, "skew %s %0d %0.4f\n", text, count, $realtime);
      end else if (command == "pair_skew" || command == "pair_jitter") begin
        got = $sscanf(line, "%s %s %d %f", command, text, count, delay);
        if (got != 4 || (text != "A" && text != "B") || count < 0 || count > 4)
          $fatal(1, "line %0d: %s A|B PAIR NS", line_number, command);
        if (command == "pair_skew") pair_skew[text == "A" ? 0 : 1][count] = delay;
        else pair_jitter[text == "A" ? 0 : 1][count] = delay;
        c = text == "A" ? 0 : 1;
        pair_moved[c][count] = pair_skew[c][count] != 0.0 || pair_jitter[c][count] != 0.0;
        if (pair_moved[c][count] && !pair_driven[c][count]) begin
          pair_driven[c][count] = 1'b1;
          start_moved_pair(c, count);
        end
        for (int c = 0; c < 2; c++)
          for (int p = 0; p < 5; p++)
            if (pair_skew[c][p] + pair_jitter[c][p] / 2.0 > SkewLimit
                || pair_skew[c][p] - pair_jitter[c][p] / 2.0 < -SkewLimit
                || pair_jitter[c][p] > JitterLimit || pair_jitter[c][p] < 0.0)
              $fatal(1, "line %0d: pair %0d of card %0d outside the skew or jitter the testbench drives", line_number, p, c);
        $fwrite(events_fd, "%s %0d %0d %0.4f %0.4f\n", command, text == "A" ? 0 : 1, count, delay, $realtime);
      end else if (command == "shift" || command == "stop") begin
        offset = 0;
        if (tokens(line) == 4 && command == "stop") got = $sscanf(line, "%s %s %d %d", command, text, count, offset);
        else got = $sscanf(line, "%s %s %d", command, text, count);
        if (got != tokens(line) || (text != "A" && text != "B")
            || (command == "stop" && (count < 1 || offset < 0 || offset > 15)))
          $fatal(1, "line %0d: shift A|B SAMPLES or stop A|B SAMPLES [SAMPLES_AFTER_MARKER]", line_number);
        if (command == "shift") begin
          stream_pending[text == "A" ? 0 : 1] = count;
        end else begin
          stop_request[text == "A" ? 0 : 1] = count;
          stop_after_marker[text == "A" ? 0 : 1] = offset;
        end
      end else if (command == "pattern") begin
        got = $sscanf(line, "%s %s %d", command, text, count);
        if (got != 3 || (text != "A" && text != "B")) $fatal(1, "line %0d: pattern A|B 0|1", line_number);
        pattern_request[text == "A" ? 0 : 1] = count != 0;
      end else if (command == "flip") begin
        got = $sscanf(line, "%s %s %d %f %d %f", command, text, period, delay, count, spacing);
        if (got != 6 || (text != "A" && text != "B") || period < 0 || period > 4 || count < 1)
          $fatal(1, "line %0d: flip A|B PAIR DELAY_NS COUNT SPACING_NS", line_number);
        flip_later(text == "A" ? 0 : 1, period, delay, count, spacing);
      end else if (command == "rst_n") begin
        got = $sscanf(line, "%s %d", command, count);
        rst_n = 1'b0;
        #(real'(count));
        rst_n = 1'b1;
      end else if (command == "rst_n_hold") begin
        got = $sscanf(line, "%s %d", command, count);
        rst_n = count != 0;
      end else if (command == "trig") begin
        got = $sscanf(line, "%s %d", command, count);
        trig_in = 1'b1;
        #(real'(count));
        trig_in = 1'b0;
      end else if (command == "reset_access") begin
        got = $sscanf(line, "%s %d %d %s %h", command, count, a, text, b);
        if (got != 5) $fatal(1, "line %0d: reset_access KIND OFFSET LABEL ADDR", line_number);
        reset_access(count, int'(signed'(a)), text, b[14:0]);
      end else if (command == "card_at") begin
        got = $sscanf(line, "%s %s %d %d", command, text, count, a);
        if (got != 4 || (text != "A" && text != "B")) $fatal(1, "line %0d: card_at A|B 0|1 DELAY_NS", line_number);
        card_later(text == "A" ? 0 : 1, count != 0, real'(a));
      end else if (command == "wait_until_ns") begin
        got = $sscanf(line, "%s %d", command, count);
        if (got != 2) $fatal(1, "line %0d: wait_until_ns TIME", line_number);
        if (real'(count) > $realtime) #(real'(count) - $realtime);
      end else if (command == "twrite") begin
        got = $sscanf(line, "%s %h %h %s %d %d", command, a, b, text, period, offset);
        if (got != 6 || period < 1) $fatal(1, "line %0d: twrite ADDR VALUE EVENT PERIOD OFFSET", line_number);
        spi_write_timed(a[14:0], b, text, period, offset);
      end else if (command == "cutwrite") begin
        got = $sscanf(line, "%s %h %d %d %h %h %h %h %h %h %h %h", command, a, bits, count, v[0], v[1], v[2],
                      v[3], v[4], v[5], v[6], v[7]);
        if (tokens(line) != 4 + count || count < 1 || count > 8 || bits < 0 || bits > 31)
          $fatal(1, "line %0d: cutwrite ADDR BITS N V...", line_number);
        words.delete();
        for (int w = 0; w < count; w++) words.push_back(v[w]);
        spi_write_burst(a[14:0], words, bits);
      end else if (command == "hop_preset") begin
        got = $sscanf(line, "%s %h", command, a);
        if (got != 2 || a[2:0] != 3'd0 || a < 32'd16) $fatal(1, "line %0d: hop_preset HOP (a multiple of 8 above 8)", line_number);
        hop_preset = a;
        hop_preset_armed = 1'b1;
      end else if (command == "mark") begin
        got = $sscanf(line, "%s %s", command, text);
        $fwrite(events_fd, "label %s %0.4f\n", text, $realtime);
      end else if (command == "end") begin
        break;
      end else begin
        $fatal(1, "line %0d: unknown command %s", line_number, command);
      end
    end
    $fclose(fd);
  endtask

  // run
  real time_limit;
  real step_ps;

  initial begin
    if (!$value$plusargs("run=%s", run_dir)) $fatal(1, "+run=DIR missing");
    if (!$value$plusargs("limit_us=%f", time_limit)) time_limit = 3000.0;
    events_fd = $fopen({run_dir, "/events.log"}, "w");
    baseband_fd = $fopen({run_dir, "/baseband.log"}, "w");
    spi_fd = $fopen({run_dir, "/spi.log"}, "w");
    if (events_fd == 0 || baseband_fd == 0 || spi_fd == 0) $fatal(1, "cannot write logs in %s", run_dir);
    if ($value$plusargs("delayf_step_ps=%f", step_ps)) $fwrite(events_fd, "config delayf_step_ps %0.3f\n", step_ps);
    for (int c = 0; c < 2; c++)
      if ($value$plusargs(c == 0 ? "wander_a_ns=%f" : "wander_b_ns=%f", wander_amplitude[c]))
        $fwrite(events_fd, "config wander_ns %0d %0.3f\n", c, wander_amplitude[c]);
    load_card(0, "card_a.hex");
    load_card(1, "card_b.hex");

    #(200.0);
    rst_n = 1'b1;
    run_commands({run_dir, "/commands.txt"});

    $fwrite(events_fd, "finish %0.4f %0d %0d\n", $realtime, bb_words, bb_bad_words);
    $display("%0.3f ns finished: %0d baseband words, %0d bad, %0d errors", $realtime, bb_words, bb_bad_words, errors);
    $fclose(events_fd);
    $fclose(baseband_fd);
    $fclose(spi_fd);
    if (errors != 0) $fatal(1, "FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(1.0);
    #(time_limit * 1000.0);
    $fwrite(events_fd, "timeout %0.4f\n", $realtime);
    $fflush(events_fd);
    $fatal(1, "FAIL time-out at %0.1f us", time_limit);
  end

`ifdef MONITORS
  `include "monitors.svh"
`endif
endmodule
