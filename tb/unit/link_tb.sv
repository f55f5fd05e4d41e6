// Unit testbench for frontend and tx_link with the ECP5 primitive models
`timescale 1ns / 1fs
module link_tb;
  import nuller_pkg::*;

  localparam int Samples = 8192;
  localparam real BitPeriod = 1000.0 / 368.64;
  localparam real SamplePeriod = 48.0 * BitPeriod;
  localparam real CorePeriod = 1000.0 / 92.16;
  localparam real RefHalf = 1000.0 / 30.72 / 2.0;
  localparam real CardStart = 500.0;
  localparam int TxDelay = 24;
  localparam int EITHER = 2;

  // vectors
  logic [191:0] card_samples[2][Samples];
  logic [239:0] card_words[2][Samples];
  logic [431:0] tx_words[Samples];
  logic [431:0] scratch[$];
  string vectors;

  task automatic read_file(input string name);
    int fd, count, got;
    logic [431:0] value;
    scratch.delete();
    fd = $fopen({vectors, "/", name}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/%s", vectors, name);
    got = $fscanf(fd, "%d\n", count);
    if (got != 1) $fatal(1, "%s: no line count", name);
    while (!$feof(fd)) begin
      got = $fscanf(fd, "%h\n", value);
      if (got == 1) scratch.push_back(value);
    end
    $fclose(fd);
    if (scratch.size() != count || count < Samples)
      $fatal(1, "%s: %0d lines of %0d, %0d needed", name, scratch.size(), count, Samples);
  endtask

  initial begin
    logic [431:0] line;
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "+vectors=DIR missing");
    for (int c = 0; c < 2; c++) begin
      read_file(c == 0 ? "card_a_samples.hex" : "card_b_samples.hex");
      for (int n = 0; n < Samples; n++) begin
        line = scratch[n];
        card_samples[c][n] = line[191:0];
      end
      read_file(c == 0 ? "card_a_words.hex" : "card_b_words.hex");
      for (int n = 0; n < Samples; n++) begin
        line = scratch[n];
        card_words[c][n] = line[239:0];
      end
    end
    read_file("tx_words.hex");
    for (int n = 0; n < Samples; n++) tx_words[n] = scratch[n];
  end

  // reference, PLL and core clocking
  logic ref_clk = 1'b0;
  always #(RefHalf) ref_clk = !ref_clk;

  logic pll_op, pll_os, pll_lock;
  logic tx_stop = 1'b1;
  logic tx_div_reset = 1'b1;
  logic tx_eclk, tx_eclk90, tx_sclk90, clk;

  EHXPLLL #(
      .CLKI_DIV(1),
      .CLKFB_DIV(6),
      .CLKOP_DIV(4),
      .CLKOP_CPHASE(3),
      .CLKOS_DIV(4),
      .CLKOS_CPHASE(4),
      .CLKOS_ENABLE("ENABLED"),
      .FEEDBK_PATH("CLKOP")
  ) pll (
      .CLKI(ref_clk),
      .CLKFB(pll_op),
      .PHASESEL1(1'b0),
      .PHASESEL0(1'b0),
      .PHASEDIR(1'b0),
      .PHASESTEP(1'b0),
      .PHASELOADREG(1'b0),
      .STDBY(1'b0),
      .PLLWAKESYNC(1'b0),
      .RST(1'b0),
      .ENCLKOP(1'b1),
      .ENCLKOS(1'b1),
      .ENCLKOS2(1'b0),
      .ENCLKOS3(1'b0),
      .CLKOP(pll_op),
      .CLKOS(pll_os),
      .CLKOS2(),
      .CLKOS3(),
      .LOCK(pll_lock),
      .INTLOCK(),
      .REFCLK(),
      .CLKINTFB()
  );

  ECLKSYNCB tx_sync (.ECLKI(pll_op), .STOP(tx_stop), .ECLKO(tx_eclk));
  CLKDIVF tx_div (.CLKI(tx_eclk), .RST(tx_div_reset), .ALIGNWD(1'b0), .CDIVX(clk));
  ECLKSYNCB tx_sync90 (.ECLKI(pll_os), .STOP(tx_stop), .ECLKO(tx_eclk90));
  CLKDIVF tx_div90 (.CLKI(tx_eclk90), .RST(tx_div_reset), .ALIGNWD(1'b0), .CDIVX(tx_sclk90));

  initial begin
    wait (pll_lock);
    #20 tx_div_reset = 1'b0;
    #20 tx_stop = 1'b0;
  end

  // front-end cards
  logic [1:0] card_clk, card_frame;
  logic [1:0][3:0] card_data;
  bit [1:0] card_running;
  int card_skew[2];
  real wander_amplitude[2] = '{3.0, 2.0};
  real wander_period[2] = '{37000.0, 53000.0};
  longint error_first[2] = '{-1, -1};
  int error_count[2] = '{0, 0};
  int error_stride = 37;

  function automatic real bit_time(int c, longint k);
    real t;
    t = k * BitPeriod;
    return CardStart + card_skew[c] * SamplePeriod + t
        + wander_amplitude[c] * $sin(2.0 * 3.14159265358979 * t / wander_period[c]);
  endfunction

  function automatic real nominal_time(int c, longint n);
    return CardStart + card_skew[c] * SamplePeriod + n * SamplePeriod;
  endfunction

  function automatic bit frame_error_at(int c, longint n);
    return error_first[c] >= 0 && n >= error_first[c] && (n - error_first[c]) % error_stride == 0
        && (n - error_first[c]) / error_stride < error_count[c];
  endfunction

  // whole-sample displacement of a card's stream and single frame-word faults
  // From word shift_from on, the card sends sample n - shift_after in word n
  // (shift_before until then), and its clock runs on in phase.
  longint shift_from[2] = '{0, 0};
  int shift_before[2] = '{0, 0};
  int shift_after[2] = '{0, 0};
  logic [47:0] frame_fault[longint];

  function automatic int wrap_sample(longint m);
    return int'(((m % Samples) + Samples) % Samples);
  endfunction

  function automatic longint sample_of(int c, longint n);
    return n - (n >= shift_from[c] ? shift_after[c] : shift_before[c]);
  endfunction

  function automatic logic [239:0] pin_word(int c, longint n);
    logic [239:0] w;
    w = card_words[c][wrap_sample(sample_of(c, n))];
    if (frame_error_at(c, n)) w[202] = !w[202];
    if (frame_fault.exists(2 * n + c)) w[239:192] = frame_fault[2*n+c];
    return w;
  endfunction

  for (genvar c = 0; c < 2; c++) begin : g_card
    initial begin
      longint k, n, word_number;
      int j;
      real t;
      logic [239:0] w;
      card_clk[c] = 1'b0;
      card_frame[c] = 1'b0;
      card_data[c] = '0;
      k = 0;
      word_number = -1;
      forever begin
        t = bit_time(c, k);
        if (t < $realtime) begin
          k++;
          continue;
        end
        #(t - $realtime);
        n = k / 48;
        j = int'(k % 48);
        if (n != word_number) begin
          w = pin_word(c, n);
          word_number = n;
        end
        if (card_running[c]) begin
          for (int p = 0; p < 4; p++) card_data[c][p] = w[48*p+47-j];
          card_frame[c] = w[192+47-j];
        end else begin
          card_data[c] = '0;
          card_frame[c] = 1'b0;
        end
        t = t + BitPeriod / 2.0;
        if (t > $realtime) #(t - $realtime);
        card_clk[c] = card_running[c] && (k % 2 == 0);
        k++;
      end
    end
  end

  // card clocking, as the clocking block will build it
  logic rst = 1'b1;
  logic tx_rst = 1'b1;
  logic device_reset = 1'b0;

  initial #1 device_reset = 1'b1;
  logic [1:0] rx_eclk, rx_clk, rx_eclk_stop, rx_div_reset;
  logic [1:0] rx_rst;

  for (genvar c = 0; c < 2; c++) begin : g_rx_clocking
    ECLKSYNCB sync (.ECLKI(card_clk[c]), .STOP(rx_eclk_stop[c]), .ECLKO(rx_eclk[c]));
    CLKDIVF div (.CLKI(rx_eclk[c]), .RST(rx_div_reset[c]), .ALIGNWD(1'b0), .CDIVX(rx_clk[c]));
    logic [1:0] reset_sync;
    always @(posedge rx_clk[c] or posedge rx_div_reset[c] or posedge device_reset)
      if (rx_div_reset[c] || device_reset) reset_sync <= 2'b11;
      else reset_sync <= {reset_sync[0], 1'b0};
    assign rx_rst[c] = reset_sync[1];
  end

  // devices under test
  logic [15:0] ant_enable = 16'hFFFF;
  logic [31:0] ab_offset = '0;
  logic [1:0] link_reset = '0;
  logic [31:0] link_status;
  logic [1:0] slip_event, clock_loss_event, frame_error_event;
  logic in_valid;
  logic [3:0] in_index;
  logic [31:0] in_hop;
  logic [383:0] in_data;
  logic [15:0] in_mask;

  frontend dut (
      .clk,
      .rst,
      .rst_training({2{rst}}),
      .fea_data_p(card_data[0]),
      .fea_frame_p(card_frame[0]),
      .feb_data_p(card_data[1]),
      .feb_frame_p(card_frame[1]),
      .rx_eclk,
      .rx_clk,
      .rx_rst,
      .rx_eclk_stop,
      .rx_div_reset,
      .ant_enable,
      .ab_offset,
      .link_reset,
      .link_status,
      .slip_event,
      .clock_loss_event,
      .frame_error_event,
      .in_valid,
      .in_index,
      .in_hop,
      .in_data,
      .in_mask
  );

  logic [1:0] out_valid = '0;
  logic [7:0] out_index = '0;
  logic [383:0] out_data = '0;
  logic [7:0] bb_data_p;
  logic bb_frame_p, bb_clk_p;

  tx_link #(
      .DELAY_CLOCKS(TxDelay)
  ) tx (
      .clk,
      .rst(tx_rst),
      .tx_eclk,
      .tx_eclk90,
      .tx_sclk90,
      .out_valid,
      .out_index,
      .out_data,
      .bb_data_p,
      .bb_frame_p,
      .bb_clk_p
  );

  // bookkeeping
  int errors = 0;
  int checked = 0;
  int expect_valid[2] = '{EITHER, EITHER};
  bit allow_zero[2] = '{1'b1, 1'b1};
  int slips[2] = '{0, 0};
  int losses[2] = '{0, 0};
  int frame_errors[2] = '{0, 0};
  int presented = 0;
  int checked_card[2] = '{0, 0};
  bit shift_window[2] = '{1'b0, 1'b0};

  function automatic real magnitude(input real x);
    return x < 0.0 ? -x : x;
  endfunction

  task automatic fail(input string message, input bit show = 1'b0);
    errors++;
    if (errors <= 20 || show) $display("%t ERROR %s", $realtime, message);
  endtask

  // a failed case is always shown, however many sample errors came before
  task automatic miss(input string message);
    fail(message, 1'b1);
  endtask

  always @(posedge clk)
    for (int c = 0; c < 2; c++) begin
      if (slip_event[c]) slips[c]++;
      if (clock_loss_event[c]) losses[c]++;
      if (frame_error_event[c]) frame_errors[c]++;
    end

  // lock drops as the front end sees them, LINK_STATUS bits 1 and 5
  int drops[2] = '{0, 0};
  real drop_time[2] = '{0.0, 0.0};
  bit [1:0] lock_previous = '0;

  always @(posedge clk)
    for (int c = 0; c < 2; c++) begin
      if (lock_previous[c] && !link_status[4*c+1]) begin
        drops[c]++;
        drop_time[c] = $realtime;
      end
      lock_previous[c] = link_status[4*c+1];
    end

  // no unknown control output once out of reset
  always @(posedge clk) begin
    if (!rst && $isunknown({in_valid, in_index, in_hop, in_mask, link_status, slip_event, clock_loss_event,
                            frame_error_event, rx_eclk_stop, rx_div_reset}))
      fail("unknown control output from frontend");
    if (!tx_rst && $isunknown({bb_data_p, bb_frame_p, bb_clk_p})) fail("unknown baseband pin");
  end

  // sample checks
  real latency_reference = -1.0;
  real latency_current;
  real latency_bound;
  bit new_alignment = 1'b1;
  longint hop_base;

  always @(posedge clk)
    if (!rst && in_valid) begin
      real t, latency;
      longint n, estimate;
      logic [191:0] got, want, displaced;
      presented++;
      t = $realtime;

      // The first sample after an alignment picks n among the candidates with
      // the right index. Later samples must follow at a fixed latency.
      if (new_alignment) begin
        estimate = longint'($floor((t - CardStart) / SamplePeriod)) - 18;
        n = estimate;
        while (n % 16 != in_index) n++;
        latency_current = t - nominal_time(0, n);
        hop_base = n - 16 * longint'(in_hop) - in_index;
        if (in_hop != 0 || in_index != 0) fail($sformatf("first sample is hop %0d index %0d", in_hop, in_index));
        if (latency_reference < 0.0) begin
          latency_reference = latency_current;
          $display("%t latency reference %0.3f ns (%0.2f core clocks)", $realtime, latency_reference,
                   latency_reference / CorePeriod);
        end else begin
          $display("%t realigned, latency moved by %0.3f ns, bound %0.3f ns", $realtime,
                   latency_current - latency_reference, latency_bound);
          if (magnitude(latency_current - latency_reference) > latency_bound) fail("latency changed");
        end
        new_alignment = 1'b0;
      end
      n = longint'($floor((t - latency_current - CardStart) / SamplePeriod + 0.5));
      latency = t - nominal_time(0, n);

      // The reference clock's half period is rounded to the femtosecond, so
      // the core drifts against the cards by about 20 ppb (0.01 ns in 0.5 ms).
      // The expected latency therefore follows it from sample to sample.
      if (magnitude(latency - latency_current) > 0.01) fail($sformatf("latency %0.3f ns", latency));
      else latency_current = latency;
      if (n % 16 != in_index) fail($sformatf("index %0d for sample %0d", in_index, n));
      if (n - hop_base != 16 * longint'(in_hop) + in_index) fail($sformatf("hop %0d for sample %0d", in_hop, n));

      for (int c = 0; c < 2; c++) begin
        got = in_data[192*c+:192];
        want = card_samples[c][n%Samples];
        if (expect_valid[c] != EITHER && in_mask[8*c+:8] != (expect_valid[c] ? 8'hFF : 8'h00))
          fail($sformatf("card %0d mask %02x", c, in_mask[8*c+:8]));

        // Until the receiver sees the displacement it writes the new stream
        // at its old hop index, so sample n's slot holds the displaced one.
        displaced = card_samples[c][wrap_sample(n - shift_after[c] + shift_before[c])];
        for (int a = 0; a < 8; a++)
          if (!in_mask[8*c+a]) begin
            want[24*a+:24] = '0;
            displaced[24*a+:24] = '0;
          end
        if (got != want && !(allow_zero[c] && got == '0) && !(shift_window[c] && got == displaced))
          fail($sformatf("card %0d sample %0d: got %h want %h", c, n, got, want));
        if (in_mask[8*c] && got == want) begin
          checked++;
          checked_card[c]++;
        end
      end
    end

  // transmitter stimulus
  real sent_time[$];

  initial begin
    longint m;
    wait (!tx_rst);
    m = 0;
    // Stimulus changes on the falling edge, so no simulator can order it
    // against the clock edge that the CLKDIVF model makes in its NBA region.
    forever begin
      @(negedge clk);
      out_valid <= 2'b11;
      out_index <= {2{4'(m % 16)}};
      out_data <= {card_samples[1][m%Samples], card_samples[0][m%Samples]};
      @(posedge clk) sent_time.push_back($realtime);
      m++;
      @(negedge clk) out_valid <= 2'b00;
      repeat (10) @(negedge clk);
    end
  end

  // baseband pins back to words
  logic [9*48-1:0] rx_history;
  bit tx_locked = 1'b0;
  int tx_bit = 0;
  longint tx_words_checked = 0;
  real tx_latency = -1.0;

  always @(posedge bb_clk_p or negedge bb_clk_p) begin
    for (int p = 0; p < 8; p++) rx_history[48*p+:48] = {rx_history[48*p+:47], bb_data_p[p]};
    rx_history[48*8+:48] = {rx_history[48*8+:47], bb_frame_p};
    tx_bit++;
    if (!tx_locked && rx_history[48*8+:48] == FRAME_HOP[47:0]) begin
      tx_locked = 1'b1;
      tx_bit = 48;
    end
    if (tx_locked && tx_bit == 48) begin
      real latency;
      tx_bit = 0;
      if (rx_history != tx_words[tx_words_checked%Samples])
        fail($sformatf("transmit word %0d: got %h want %h", tx_words_checked, rx_history,
                       tx_words[tx_words_checked%Samples]));
      latency = $realtime - sent_time[tx_words_checked];
      if (tx_latency < 0.0) begin
        tx_latency = latency;
        $display("%t transmit latency %0.3f ns from out_valid to the last bit's clock edge", $realtime,
                 tx_latency);
      end else if (magnitude(latency - tx_latency) > 0.01) begin
        fail($sformatf("transmit latency %0.3f ns", latency));
      end
      tx_words_checked++;
    end
  end

  // scenario helpers
  task automatic wait_ns(input real ns);
    #(ns);
  endtask

  task automatic wait_status(input int bit_number, input real timeout, output real elapsed);
    real start;
    start = $realtime;
    while (!link_status[bit_number]) begin
      @(posedge clk);
      if ($realtime - start > timeout) begin
        fail($sformatf("LINK_STATUS bit %0d not set within %0.0f ns", bit_number, timeout));
        break;
      end
    end
    elapsed = $realtime - start;
  endtask

  task automatic core_reset();
    @(negedge clk) rst <= 1'b1;
    allow_zero = '{1'b1, 1'b1};
    expect_valid = '{EITHER, EITHER};
    repeat (8) @(negedge clk);
    new_alignment = 1'b1;
    rst <= 1'b0;
  endtask

  task automatic stop_card(input int c);
    expect_valid[c] = EITHER;
    allow_zero[c] = 1'b1;
    card_running[c] = 1'b0;
  endtask

  task automatic start_card_and_wait(input int c, input string what);
    real elapsed;
    expect_valid[c] = EITHER;
    card_running[c] = 1'b1;
    wait_status(c == 0 ? 2 : 6, 1.0e6, elapsed);
    $display("%t card %0d %s: valid again after %0.2f us", $realtime, c, what, elapsed / 1000.0);
    @(posedge clk);
    wait (in_valid && in_index == 0);
    @(posedge clk);
    expect_valid[c] = 1;
    allow_zero[c] = 1'b0;
  endtask

  task automatic settle(input int c);
    real elapsed;
    wait_status(c == 0 ? 2 : 6, 100000.0, elapsed);
    wait (in_valid && in_index == 0);
    @(posedge clk);
    expect_valid[c] = 1;
    allow_zero[c] = 1'b0;
  endtask

  task automatic load_offset();
    real elapsed;
    wait_status(26, 100000.0, elapsed);
    ab_offset = {1'b1, 21'd0, link_status[25:16]};
    $display("%t measured A-to-B offset %0d core clocks, loaded", $realtime, $signed(link_status[25:16]));
  endtask

  // receive lock rule
  localparam logic [47:0] FrameWord = FRAME_WORD[47:0];
  localparam logic [47:0] FrameHop = FRAME_HOP[47:0];
  localparam logic [47:0] FlippedWord = FrameWord ^ 48'h400;

  // From the last bit of a frame word at the pins to LINK_STATUS the
  // receiver and its synchronizers take about ten core clocks, so a drop
  // decided on that word must show within two more sample periods. The next
  // marker that could be judged is sixteen samples later.
  localparam real DropAllowance = 2.0 * SamplePeriod;

  int faults_sent;
  int case_errors;
  int mark_errors[2], mark_drops[2], mark_slips[2], mark_checked[2];
  real mark_time;

  task automatic wait_until(input real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  function automatic longint word_now(int c);
    return longint'($floor(($realtime - CardStart) / SamplePeriod)) - card_skew[c];
  endfunction

  function automatic real word_end(int c, longint n);
    return bit_time(c, 48 * (n + 1));
  endfunction

  // first word at or after n where the locked receiver expects a hop marker
  function automatic longint next_marker(int c, longint n);
    while (sample_of(c, n) % 16 != 0) n++;
    return n;
  endfunction

  function automatic void mark();
    faults_sent = 0;
    mark_time = $realtime;
    for (int c = 0; c < 2; c++) begin
      mark_errors[c] = frame_errors[c];
      mark_drops[c] = drops[c];
      mark_slips[c] = slips[c];
      mark_checked[c] = checked_card[c];
    end
  endfunction

  task automatic fault(input int c, input longint n, input logic [47:0] frame);
    frame_fault[2*n+c] = frame;
    faults_sent++;
  endtask

  // both links stayed locked, card c counted every bad word once and its
  // samples kept arriving bit exact
  task automatic judge_kept(input int c, input string what);
    int samples;
    samples = int'(($realtime - mark_time) / SamplePeriod);
    $display("%t card %0d %s: %0d frame errors of %0d sent, %0d drops, %0d of about %0d samples exact", $realtime,
             c, what, frame_errors[c] - mark_errors[c], faults_sent, drops[c] - mark_drops[c],
             checked_card[c] - mark_checked[c], samples);
    if (frame_errors[c] - mark_errors[c] != faults_sent)
      miss($sformatf("card %0d %s: %0d frame errors counted, %0d sent", c, what, frame_errors[c] - mark_errors[c],
                     faults_sent));
    for (int other = 0; other < 2; other++)
      if (drops[other] != mark_drops[other]) miss($sformatf("card %0d %s: card %0d lost lock", c, what, other));
    if (slips[c] != mark_slips[c]) miss($sformatf("card %0d %s: slip", c, what));
    if (checked_card[c] - mark_checked[c] < samples - 2)
      miss($sformatf("card %0d %s: only %0d of %0d samples delivered exact", c, what,
                     checked_card[c] - mark_checked[c], samples));

    // a card that lost its lock is let relock before the next case
    if (drops[c] != mark_drops[c]) begin
      expect_valid[c] = EITHER;
      allow_zero[c] = 1'b1;
      settle(c);
    end
  endtask

  // Card c's lock must drop after the end of word first and within the
  // allowance after it. A lock that holds is counted as a miss, and the link
  // is then restarted from the register so that the next case starts clean.
  task automatic wait_drop(input int c, input longint first, input string what);
    real earliest;
    earliest = word_end(c, first);
    while (drops[c] == mark_drops[c] && $realtime < earliest + DropAllowance) @(posedge clk);
    if (drops[c] == mark_drops[c]) begin
      miss($sformatf("card %0d %s: still locked %0.1f ns after word %0d ended", c, what, $realtime - earliest,
                     first));
      @(negedge clk) link_reset[c] <= 1'b1;
      @(negedge clk) link_reset[c] <= 1'b0;
    end else begin
      $display("%t card %0d %s: lock dropped %0.1f ns after word %0d ended", $realtime, c, what,
               drop_time[c] - earliest, first);
      if (drop_time[c] < earliest) miss($sformatf("card %0d %s: lock dropped before word %0d ended", c, what, first));
    end
  endtask

  // Card c relocks and is bit exact at the old latency for two hops, while
  // the other card flows on untouched.
  task automatic relock(input int c, input string what);
    real start, elapsed;
    start = $realtime;
    case_errors = frame_errors[c] - mark_errors[c];
    while (link_status[c == 0 ? 2 : 6] && $realtime - start < 3.0 * 16.0 * SamplePeriod) @(posedge clk);
    if (link_status[c == 0 ? 2 : 6]) miss($sformatf("card %0d %s: still valid three hops on", c, what));
    wait_status(c == 0 ? 2 : 6, 100000.0, elapsed);
    wait (in_valid && in_index == 0);
    @(posedge clk);
    expect_valid[c] = 1;
    allow_zero[c] = 1'b0;
    shift_window[c] = 1'b0;
    $display("%t card %0d %s: valid again %0.2f us later", $realtime, c, what, ($realtime - start) / 1000.0);
    if (drops[1-c] != mark_drops[1-c]) miss($sformatf("card %0d %s: card %0d lost lock", c, what, 1 - c));
    if (slips[c] != mark_slips[c]) miss($sformatf("card %0d %s: slip", c, what));
    if (frame_errors[c] - mark_errors[c] != case_errors)
      miss($sformatf("card %0d %s: %0d frame errors counted while it relocked", c, what,
                     frame_errors[c] - mark_errors[c] - case_errors));
    mark();
    wait_ns(2.0 * 16.0 * SamplePeriod);
    if (checked_card[c] - mark_checked[c] < 30)
      miss($sformatf("card %0d %s: %0d samples exact after the relock", c, what, checked_card[c] - mark_checked[c]));
    for (int other = 0; other < 2; other++)
      if (drops[other] != mark_drops[other])
        miss($sformatf("card %0d %s: card %0d lost lock after the relock", c, what, other));
    if (slips[c] != mark_slips[c]) miss($sformatf("card %0d %s: slip after the relock", c, what));
    if (frame_errors[c] != mark_errors[c])
      miss($sformatf("card %0d %s: %0d frame errors after the relock", c, what, frame_errors[c] - mark_errors[c]));
  endtask

  // Card c's lock must drop at the end of word last, with errors frame errors
  // counted by the drop, and the card must then relock.
  task automatic judge_dropped(input int c, input longint last, input int errors, input string what);
    expect_valid[c] = EITHER;
    allow_zero[c] = 1'b1;
    wait_drop(c, last, what);
    relock(c, what);
    if (case_errors != errors)
      miss($sformatf("card %0d %s: %0d frame errors counted by the drop, %0d expected", c, what, case_errors, errors));
  endtask

  // a case starts with fresh counts a few words ahead, at a hop marker
  function automatic longint begin_case(input int c);
    mark();
    return next_marker(c, word_now(c) + 8);
  endfunction

  task automatic judge_kept_at(input int c, input longint last, input string what);
    wait_until(word_end(c, last));
    judge_kept(c, what);
  endtask

  task automatic isolated_words(input int c);
    longint h;

    // flipped frame bits and markers out of place, each alone
    h = begin_case(c);
    fault(c, h + 3, FlippedWord);
    fault(c, h + 9, FrameHop);
    fault(c, h + 21, FrameHop);
    fault(c, h + 28, FlippedWord);
    judge_kept_at(c, h + 48, "lone flipped bits and markers out of place");

    // one missing marker
    h = begin_case(c);
    fault(c, h, FrameWord);
    judge_kept_at(c, h + 48, "one missing marker");

    // missing markers on alternate hops, correct in between
    h = begin_case(c);
    for (int k = 0; k < 4; k++) fault(c, h + 32 * k, FrameWord);
    judge_kept_at(c, h + 128, "markers missing on alternate hops");

    // a missing marker with flipped bits around the next one
    h = begin_case(c);
    fault(c, h, FrameWord);
    fault(c, h + 1, FlippedWord);
    fault(c, h + 15, FlippedWord);
    fault(c, h + 17, FlippedWord);
    judge_kept_at(c, h + 48, "a missing marker and flipped bits beside the next one");

    // marker errors of both kinds, a good marker between them
    h = begin_case(c);
    fault(c, h + 9, FrameHop);
    fault(c, h + 32, FrameWord);
    judge_kept_at(c, h + 64, "a marker out of place, a good one, then a missing one");

    h = begin_case(c);
    fault(c, h, FrameWord);
    fault(c, h + 21, FrameHop);
    judge_kept_at(c, h + 48, "a missing marker, a good one, then one out of place");
  endtask

  // Two marker errors with no good marker between them. The lock must drop
  // at the second, and every bad word up to it counts once.
  task automatic paired_marker_errors(input int c);
    longint h;

    h = begin_case(c);
    fault(c, h + 5, FrameHop);
    fault(c, h + 11, FrameHop);
    judge_dropped(c, h + 11, 2, "two markers out of place in one hop");

    h = begin_case(c);
    fault(c, h, FrameWord);
    fault(c, h + 1, FlippedWord);
    fault(c, h + 15, FrameHop);
    judge_dropped(c, h + 15, 3, "a missing marker, then one out of place before the next");

    h = begin_case(c);
    fault(c, h + 9, FrameHop);
    fault(c, h + 16, FrameWord);
    judge_dropped(c, h + 16, 2, "a marker out of place, then the next one missing");
  endtask

  // runs of flipped frame bits, away from the markers
  task automatic bad_runs(input int c);
    longint h;
    for (int length = 2; length <= 4; length++) begin
      h = begin_case(c);
      for (int k = 0; k < length; k++) fault(c, h + 5 + k, FlippedWord);
      if (length < 4) begin
        wait_until(word_end(c, h + 32));
        judge_kept(c, $sformatf("%0d flipped frame bits in a row", length));
      end else begin
        judge_dropped(c, h + 8, 4, "four flipped frame bits in a row");
      end
    end
  endtask

  // first word at or after n that holds a marker error for a receiver still
  // indexed on the stream before the move
  function automatic longint next_marker_error(int c, longint n);
    while ((((n - shift_before[c]) % 16 == 0) == (sample_of(c, n) % 16 == 0))) n++;
    return n;
  endfunction

  // Card c's stream moves to sample displacement target from the word at
  // hop position phase on. From there every expected marker is missing and
  // every marker the card sends is out of place, so the lock must drop at
  // the second of these marker errors, and both count as frame errors.
  task automatic displace(input int c, input int target, input int phase);
    longint from, first, second;
    string what;
    if (target > shift_after[c]) what = $sformatf("moved %0d samples later", target - shift_after[c]);
    else what = $sformatf("moved %0d samples earlier", shift_after[c] - target);
    from = begin_case(c) + phase;
    shift_before[c] = shift_after[c];
    shift_from[c] = from;
    shift_after[c] = target;
    first = next_marker_error(c, from);
    second = next_marker_error(c, first + 1);
    $display("%t card %0d %s at word %0d: marker errors at words %0d and %0d", $realtime, c, what, from, first,
             second);
    shift_window[c] = 1'b1;
    judge_dropped(c, second, 2, what);
    shift_before[c] = shift_after[c];
  endtask

  // scenarios
  bit short_run;
  int skews[4] = '{6, -6, 7, -7};
  // Card A sits at the read point and B four samples behind it, so both
  // stay inside the six-sample window after every move.
  int moves_a[10] = '{1, 0, 3, 0, 6, 0, -1, 0, -3, 0};
  int moves_b[4] = '{1, 0, -3, 0};
  real elapsed;
  int count;

  initial begin
    short_run = $test$plusargs("short");
    card_skew = '{0, 4};
    card_running = 2'b11;
    latency_bound = CorePeriod + 2.0 * wander_amplitude[0] + 0.5;
    wait (!tx_stop);
    repeat (20) @(negedge clk);
    rst <= 1'b0;
    tx_rst <= 1'b0;
    device_reset <= 1'b0;

    // without the calibrated offset nothing aligns
    wait_ns(40000.0);
    if (presented != 0) fail("samples presented before AB_OFFSET was calibrated");
    if (link_status[8]) fail("aligned before AB_OFFSET was calibrated");
    if (!link_status[1] || !link_status[5]) fail("links not locked after 40 us");
    if (!link_status[26]) fail("no offset measured");
    if ($signed(link_status[25:16]) < 46 || $signed(link_status[25:16]) > 50)
      fail($sformatf("measured offset %0d, 48 expected", $signed(link_status[25:16])));
    load_offset();
    settle(0);
    settle(1);
    $display("%t aligned to card A, both cards valid", $realtime);
    wait_ns(20000.0);

    if (!short_run) begin
      // clock stop and return of each card
      for (int c = 0; c < 2; c++) begin
        count = losses[c];
        stop_card(c);
        wait_ns(15000.0);
        if (link_status[c == 0 ? 2 : 6]) fail("stopped card still valid");
        expect_valid[c] = 0;
        start_card_and_wait(c, "clock returned");
        if (losses[c] != count + 1) fail($sformatf("card %0d clock losses %0d", c, losses[c] - count));
        wait_ns(20000.0);
      end
      if (slips[0] != 0 || slips[1] != 0) fail("slips during clock stops");

      // core reset with card A present
      core_reset();
      expect_valid = '{EITHER, EITHER};
      settle(0);
      settle(1);
      wait_ns(20000.0);

      // core reset with card A absent aligns to B and the offset
      stop_card(0);
      wait_ns(10000.0);
      expect_valid[0] = 0;
      latency_bound = 2.0 * CorePeriod + 2.0 * (wander_amplitude[0] + wander_amplitude[1]) + 0.5;
      core_reset();
      expect_valid[0] = 0;
      settle(1);
      $display("%t aligned to card B", $realtime);
      wait_ns(20000.0);
      start_card_and_wait(0, "returned after a core reset on card B");
      wait_ns(20000.0);

      // without the calibrated bit a core reset leaves everything invalid
      ab_offset[31] = 1'b0;
      latency_bound = CorePeriod + 2.0 * wander_amplitude[0] + 0.5;
      core_reset();
      count = presented;
      wait_ns(40000.0);
      if (presented != count) fail("samples presented after a core reset without the calibrated bit");
      if (link_status[2] || link_status[6]) fail("links valid without the calibrated bit");
      ab_offset[31] = 1'b1;
      settle(0);
      settle(1);
      wait_ns(10000.0);

      // frame-pair bit errors
      count = frame_errors[0];
      error_count[0] = 6;
      error_first[0] = longint'(($realtime - CardStart) / SamplePeriod) + 100;
      wait_ns((100 + 6 * error_stride + 50) * SamplePeriod);
      if (frame_errors[0] - count != 6) fail($sformatf("%0d frame errors counted, 6 sent", frame_errors[0] - count));
      if (!link_status[2]) fail("card A dropped on frame errors");
      $display("%t frame errors counted %0d of 6", $realtime, frame_errors[0] - count);

      // skew of card B against A: six each way holds, seven slips
      begin
        for (int s = 0; s < 4; s++) begin
          count = slips[1];
          stop_card(1);
          wait_ns(10000.0);
          card_skew[1] = skews[s];
          if (skews[s] > -7 && skews[s] < 7) begin
            start_card_and_wait(1, $sformatf("skew %0d samples", skews[s]));
            wait_ns(20000.0);
            if (slips[1] != count) fail($sformatf("slip at skew %0d", skews[s]));
          end else begin
            expect_valid[1] = 0;
            card_running[1] = 1'b1;
            wait_ns(60000.0);
            $display("%t skew %0d samples: %0d slips, B valid %0d", $realtime, skews[s], slips[1] - count,
                     link_status[6]);
            if (slips[1] == count) fail($sformatf("no slip at skew %0d", skews[s]));
          end
        end
        stop_card(1);
        wait_ns(10000.0);
        card_skew[1] = 4;
        start_card_and_wait(1, "skew back to 4 samples");
        wait_ns(20000.0);
      end
    end

    // receive lock rule
    for (int c = 0; c < 2; c++) isolated_words(c);
    for (int c = 0; c < 2; c++) bad_runs(c);
    for (int c = 0; c < 2; c++) paired_marker_errors(c);
    foreach (moves_a[i]) displace(0, moves_a[i], (5 * i) % 16);
    foreach (moves_b[i]) displace(1, moves_b[i], (7 * i + 2) % 16);

    $display("slips %0d %0d, clock losses %0d %0d, frame errors %0d %0d, lock drops %0d %0d", slips[0], slips[1],
             losses[0], losses[1], frame_errors[0], frame_errors[1], drops[0], drops[1]);
    $display("samples checked %0d, transmit words checked %0d", checked, tx_words_checked);
    if (checked < (short_run ? 200 : 4000)) fail("too few samples checked");
    if (tx_words_checked < (short_run ? 200 : 2000)) fail("too few transmit words checked");
    if (errors != 0) $fatal(1, "FAIL %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #(2.0e6);
    $fatal(1, "FAIL time-out");
  end
endmodule
