// Unit testbench of the covariance accumulator against the covariance model
`timescale 1ns / 1ps

module cov_accumulator_tb;
  import nuller_pkg::*;

  localparam int VECTOR_BITS_ALL = 2 * BAND_BITS * ANTENNAS;
  localparam int FIRST_HOP_CYCLE = 40;
  localparam int DEADLINE = 176;
  localparam int MAX_HOPS = 2048;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_PRESETS = 8 * ENTRIES;
  localparam int PRESET_LEAD = 8;
  localparam int TIMEOUT_HOPS = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic                        hop_ready = 1'b0;
  logic [31:0]                 ready_hop = '0;
  logic [ANTENNAS-1:0]         ready_mask = '0;
  logic                        win_first = 1'b0, win_last = 1'b0;
  logic [15:0]                 win_number = '0;
  logic [3:0]                  win_iterations = '0;
  logic [3:0]                  win_forget = '0;
  logic [11:0]                 win_hops = '0;
  logic [SLOTS-1:0]            slot_used = '0, slot_new = '0;
  logic [5*SLOTS-1:0]          slot_band = '0;
  logic                        rd_en, rd_half;
  logic [4:0]                  rd_band;
  logic [VECTOR_BITS_ALL-1:0]  rd_vec = '0;
  logic                        ro_valid, ro_ready = 1'b1;
  logic [107:0]                ro_data;
  logic                        eig_reset = 1'b0;
  logic                        ro_start, ro_done, ro_error;

  cov_accumulator dut (.*);

  // stimulus and expected files
  string dir;
  int    hop_count, word_count, start_count, done_count;
  logic [15:0]  hop_mask_in [MAX_HOPS];
  logic         hop_first_in [MAX_HOPS], hop_last_in [MAX_HOPS];
  logic [15:0]  hop_number_in [MAX_HOPS];
  logic [3:0]   hop_iterations_in [MAX_HOPS];
  logic [3:0]   hop_forget_in [MAX_HOPS];
  int           hop_start [MAX_HOPS + 1];
  logic [11:0]  hop_length_in [MAX_HOPS];
  logic [7:0]   hop_used_in [MAX_HOPS], hop_new_in [MAX_HOPS];
  logic [39:0]  hop_band_in [MAX_HOPS];
  logic [1:0]   hop_ready_mode [MAX_HOPS];
  int           hop_reset_cycle [MAX_HOPS];
  logic         hop_error [MAX_HOPS];
  logic [VECTOR_BITS_ALL-1:0] vectors [MAX_HOPS * BANDS];
  logic [1:0]   expected_tag [MAX_WORDS];
  logic [107:0] expected_word [MAX_WORDS];
  int           preset_count;
  int           preset_hop [MAX_PRESETS];
  int           preset_lane [MAX_PRESETS];
  int           preset_address [MAX_PRESETS];
  logic [2*ACC_BITS-1:0] preset_value [MAX_PRESETS];

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL t=%0t: %s", $time, message);
    if (failures >= 10)
      $fatal(1, "too many failures");
  endtask

  task automatic load_files();
    int fd, n;
    logic [63:0] f [15];
    logic [63:0] re, im;
    logic [VECTOR_BITS_ALL-1:0] vector;
    logic [3:0] tag;
    logic [107:0] word;

    if (!$value$plusargs("dir=%s", dir))
      dir = "build/cov";

    fd = $fopen({dir, "/hops.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/hops.hex", dir);
    n = $fscanf(fd, "%h\n", hop_count);
    if (n != 1 || hop_count < 1 || hop_count > MAX_HOPS) $fatal(1, "bad hop count");
    for (int h = 0; h < hop_count; h++) begin
      n = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", f[0], f[1], f[2], f[3],
                  f[4], f[5], f[6], f[7], f[8], f[9], f[10], f[11], f[12], f[13], f[14]);
      if (n != 15 || f[0] != 64'(h)) $fatal(1, "hops.hex short or malformed at hop %0d", h);
      hop_mask_in[h] = f[1][15:0];
      hop_first_in[h] = f[2][0];
      hop_last_in[h] = f[3][0];
      hop_number_in[h] = f[4][15:0];
      hop_used_in[h] = f[5][7:0];
      hop_new_in[h] = f[6][7:0];
      hop_band_in[h] = f[7][39:0];
      hop_ready_mode[h] = f[8][1:0];
      hop_reset_cycle[h] = int'(f[9]);
      hop_error[h] = f[10][0];
      hop_iterations_in[h] = f[11][3:0];
      hop_length_in[h] = f[12][11:0];
      hop_forget_in[h] = f[13][3:0];
      // a gap before the hop leaves room for a preset of the store
      hop_start[h] = (h == 0 ? FIRST_HOP_CYCLE : hop_start[h - 1] + CLOCKS_PER_HOP) + int'(f[14]);
    end
    $fclose(fd);
    hop_start[hop_count] = hop_start[hop_count - 1] + CLOCKS_PER_HOP;

    fd = $fopen({dir, "/preset.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/preset.hex", dir);
    n = $fscanf(fd, "%h\n", preset_count);
    if (n != 1 || preset_count < 0 || preset_count > MAX_PRESETS) $fatal(1, "bad preset count");
    for (int i = 0; i < preset_count; i++) begin
      n = $fscanf(fd, "%h %h %h %h %h\n", f[0], f[1], f[2], re, im);
      if (n != 5) $fatal(1, "preset.hex short at word %0d", i);
      preset_hop[i] = int'(f[0]);
      preset_lane[i] = int'(f[1]);
      preset_address[i] = int'(f[2]);
      preset_value[i] = {re[ACC_BITS-1:0], im[ACC_BITS-1:0]};
    end
    $fclose(fd);

    fd = $fopen({dir, "/vectors.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/vectors.hex", dir);
    for (int i = 0; i < hop_count * BANDS; i++) begin
      n = $fscanf(fd, "%h\n", vector);
      if (n != 1) $fatal(1, "vectors.hex short at line %0d", i);
      vectors[i] = vector;
    end
    $fclose(fd);

    fd = $fopen({dir, "/expected.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/expected.hex", dir);
    n = $fscanf(fd, "%h %h %h\n", word_count, start_count, done_count);
    if (n != 3 || word_count < 1 || word_count > MAX_WORDS) $fatal(1, "bad expected count");
    for (int i = 0; i < word_count; i++) begin
      n = $fscanf(fd, "%h %h\n", tag, word);
      if (n != 2) $fatal(1, "expected.hex short at word %0d", i);
      expected_tag[i] = tag[1:0];
      expected_word[i] = word;
    end
    $fclose(fd);
    $display("loaded %0d hops, %0d expected words", hop_count, word_count);
  endtask

  // hop timing
  int cycle = 0;
  int hop_index = -1;
  int last_ready_cycle = -1000;
  logic last_half = 1'b0;
  logic [1:0] ready_mode = 2'd0;
  logic loaded = 1'b0;

  // behavioural corner turn, port C
  logic [VECTOR_BITS_ALL-1:0] turn [2][BANDS];
  logic [VECTOR_BITS_ALL-1:0] read_pipe;
  int reads_this_hop = 0;

  function automatic int start_of(input int h);
    return hop_start[h];
  endfunction

  int next_hop;
  assign next_hop = hop_index + 1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    hop_ready <= 1'b0;
    eig_reset <= 1'b0;

    // win_forget is only valid with hop_ready, so it carries another shift in between
    if (hop_ready)
      win_forget <= 4'($urandom_range(15, 0));

    if (loaded) begin
      // hop h is written into its half just before its hop_ready
      if (next_hop >= 0 && next_hop < hop_count && cycle == start_of(next_hop) - 1) begin
        for (int b = 0; b < BANDS; b++)
          turn[next_hop % 2][b] <= vectors[next_hop * BANDS + b];
        hop_ready <= 1'b1;
        ready_hop <= 32'(next_hop);
        ready_mask <= hop_mask_in[next_hop];
        win_first <= hop_first_in[next_hop];
        win_last <= hop_last_in[next_hop];
        win_number <= hop_number_in[next_hop];
        win_iterations <= hop_iterations_in[next_hop];
        win_forget <= hop_forget_in[next_hop];
        win_hops <= hop_length_in[next_hop];
        slot_used <= hop_used_in[next_hop];
        slot_new <= hop_new_in[next_hop];
        slot_band <= hop_band_in[next_hop];
        ready_mode <= hop_ready_mode[next_hop];
      end

      // the next hop of the same parity starts to overwrite it
      if (hop_index >= 0 && cycle == start_of(hop_index) + DEADLINE - 1)
        for (int b = 0; b < BANDS; b++)
          turn[hop_index % 2][b] <= {ANTENNAS{18'h2AAAA, 18'(b)}};

      // eigen reset in clock hop_ready + field - 1 of its hop
      for (int q = hop_index; q <= hop_index + 1; q++)
        if (q >= 0 && q < hop_count && hop_reset_cycle[q] != 0
            && cycle == start_of(q) + hop_reset_cycle[q] - 2)
          eig_reset <= 1'b1;
    end

    if (rd_en)
      read_pipe <= turn[rd_half][rd_band];
    rd_vec <= read_pipe;
  end

  // store preset, between the last write of one window and the first touch of the next
  task automatic preset_word(input int lane, input int address, input logic [2*ACC_BITS-1:0] value);
    case (lane)
      0: dut.g_lane[0].lane.bank[address] = value;
      1: dut.g_lane[1].lane.bank[address] = value;
      2: dut.g_lane[2].lane.bank[address] = value;
      3: dut.g_lane[3].lane.bank[address] = value;
      4: dut.g_lane[4].lane.bank[address] = value;
      5: dut.g_lane[5].lane.bank[address] = value;
      default: $fatal(1, "preset of lane %0d", lane);
    endcase
  endtask

  int presets_written = 0;

  always @(negedge clk) begin
    while (loaded && presets_written < preset_count
           && cycle == start_of(preset_hop[presets_written]) - PRESET_LEAD) begin
      preset_word(preset_lane[presets_written], preset_address[presets_written],
                  preset_value[presets_written]);
      presets_written++;
    end
  end

  // DR-10: every read within the deadline of its hop_ready, from its half
  always @(posedge clk) begin
    if (hop_ready) begin
      if (hop_index >= 0 && reads_this_hop != $countones(hop_used_in[hop_index]))
        fail($sformatf("hop %0d: %0d reads for %0d used slots", hop_index, reads_this_hop,
                       $countones(hop_used_in[hop_index])));
      if (cycle - last_ready_cycle < CLOCKS_PER_HOP)
        fail("hop_ready closer than one hop");
      last_ready_cycle <= cycle;
      last_half <= ready_hop[0];
      hop_index <= int'(ready_hop);
      reads_this_hop <= 0;
    end else if (rd_en) begin
      reads_this_hop <= reads_this_hop + 1;
      if (cycle - last_ready_cycle >= DEADLINE)
        fail($sformatf("vector read %0d clocks after hop_ready", cycle - last_ready_cycle));
      if (rd_half != last_half)
        fail("vector read from the wrong half");
    end
    if (hop_ready && rd_en)
      fail("vector read in the hop_ready clock");
  end

  // readout handshake
  always @(posedge clk) begin
    case (ready_mode)
      2'd0: ro_ready <= 1'b1;
      2'd1: ro_ready <= 1'($urandom_range(1, 0));
      default: ro_ready <= 1'b0;
    endcase
  end

  // readout comparison
  int  expected_index = 0;
  int  compared = 0;
  int  window_tag = 0;
  int  window_number = -1;
  int  starts_seen = 0, dones_seen = 0;
  int  start_cycle = 0;
  int  longest_readout = 0;
  logic in_window = 1'b0;

  function automatic int next_header(input int from);
    int i = from;
    while (i < word_count && !expected_word[i][107])
      i++;
    return i;
  endfunction

  // every complete window seen, the rest cut short
  function automatic logic finished();
    int i = expected_index;
    while (i < word_count && expected_tag[i] == 2'd1)
      i = next_header(i + 1);
    return i >= word_count;
  endfunction

  always @(posedge clk) begin
    if (!rst && ro_valid && ro_ready) begin
      if (ro_data[107]) begin
        // windows cut short by an eigen reset or an overrun may end early or be absent
        if (in_window && window_tag == 1 && !expected_word[expected_index][107])
          expected_index = next_header(expected_index);
        while (expected_index < word_count && expected_tag[expected_index] == 2'd1
               && expected_word[expected_index] != ro_data)
          expected_index = next_header(expected_index + 1);
        if (expected_index >= word_count)
          fail($sformatf("header %h after the end of the expected words", ro_data));
        else if (expected_word[expected_index] != ro_data)
          fail($sformatf("header %h, expected %h", ro_data, expected_word[expected_index]));
        window_tag = int'(expected_tag[expected_index]);
        window_number = int'(ro_data[87:72]);
        in_window = 1'b1;
      end else if (expected_index >= word_count || expected_word[expected_index][107]) begin
        fail($sformatf("entry %h where none was expected", ro_data));
      end else if (expected_word[expected_index] != ro_data) begin
        fail($sformatf("window %0d slot %0d entry %0d (word %0d): re %h im %h, expected slot %0d entry %0d re %h im %h",
                       window_number, ro_data[106:104], ro_data[103:96], expected_index,
                       ro_data[95:48], ro_data[47:0], expected_word[expected_index][106:104],
                       expected_word[expected_index][103:96], expected_word[expected_index][95:48],
                       expected_word[expected_index][47:0]));
      end
      expected_index++;
      compared++;
    end

    if (ro_start) begin
      starts_seen++;
      start_cycle = cycle;
    end
    if (ro_done) begin
      dones_seen++;
      if (window_tag == 2 && cycle - start_cycle > longest_readout)
        longest_readout = cycle - start_cycle;
      if (window_tag == 2 && cycle - start_cycle > READOUT_HOPS * CLOCKS_PER_HOP)
        fail($sformatf("readout took %0d clocks", cycle - start_cycle));
    end

    // sticky error, checked at the end of every hop
    if (loaded && hop_index >= 0 && cycle == last_ready_cycle + CLOCKS_PER_HOP - 1
        && ro_error != hop_error[hop_index])
      fail($sformatf("hop %0d: ro_error %0d, expected %0d", hop_index, ro_error,
                     hop_error[hop_index]));
  end

  // run
  initial begin
    load_files();
    repeat (5) @(posedge clk);
    rst = 1'b0;
    loaded = 1'b1;
    @(posedge clk);
    if ((^{rd_en, ro_valid, ro_start, ro_done, ro_error}) === 1'bx)
      fail($sformatf("unknown control output after reset: %b", {rd_en, ro_valid, ro_start, ro_done, ro_error}));

    while (cycle < start_of(hop_count))
      @(posedge clk);

    // the last readout may still be draining, so allow it a few hops
    while (!finished()) begin
      @(posedge clk);
      if (cycle > start_of(hop_count) + TIMEOUT_HOPS * CLOCKS_PER_HOP) begin
        fail($sformatf("time-out with the readout at word %0d of %0d", expected_index,
                       word_count));
        break;
      end
    end
    repeat (2 * CLOCKS_PER_HOP) @(posedge clk);
    if (expected_index < word_count && !finished())
      fail($sformatf("readout stopped at word %0d of %0d", expected_index, word_count));
    if (starts_seen != start_count)
      fail($sformatf("%0d readouts started, expected %0d", starts_seen, start_count));
    if (dones_seen != done_count)
      fail($sformatf("%0d readouts done, expected %0d", dones_seen, done_count));
    if (ro_valid)
      fail("words left in the queue");
    if (presets_written != preset_count)
      fail($sformatf("%0d of %0d preset words written", presets_written, preset_count));

    if (failures == 0)
      $display("PASS: %0d readout words compared, %0d readouts, %0d complete, longest %0d clocks",
               compared, starts_seen, dones_seen, longest_readout);
    else
      $fatal(1, "%0d failures", failures);
    $finish;
  end

endmodule
