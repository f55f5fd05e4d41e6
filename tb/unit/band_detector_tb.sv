// Band detector testbench: band vectors on the projection's read grid, window control checked against the model
`timescale 1ns / 1ps

module band_detector_tb
  import nuller_pkg::*;
();

  localparam int W = 2 * BAND_BITS;
  localparam int MAX_HOPS = 512;
  localparam int MAX_DECISIONS = 64;
  // the front end presents a hop this many clocks before its hop_next, as in nuller_top
  localparam int INPUT_LEAD = 450;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  string vec_dir = "build/proj/det";
  int hops, decisions;

  logic [W-1:0]   x_mem   [MAX_HOPS * BANDS * ANTENNAS];
  logic [149:0]   hop_mem [MAX_HOPS];
  logic [127:0]   cfg_mem [MAX_HOPS];
  logic [31:0]    dec_mem [MAX_DECISIONS * (BANDS + 1)];

  task automatic fail(input string why);
    $display("FAIL band_detector_tb: %s", why);
    $fatal(1);
  endtask

  logic [149:0] load_buf [MAX_HOPS * BANDS * ANTENNAS];
  task automatic load(input string name, input int n);
    int fd, got, r;
    logic [149:0] value;
    fd = $fopen({vec_dir, "/", name}, "r");
    if (fd == 0) fail({"cannot open ", name});
    got = 0;
    while (!$feof(fd)) begin
      r = $fscanf(fd, "%h\n", value);
      if (r != 1) break;
      if (got < n) load_buf[got] = value;
      got++;
    end
    $fclose(fd);
    if (got != n) fail($sformatf("%s has %0d words, expected %0d", name, got, n));
  endtask

  initial begin
    int fd, r1, r2;
    void'($value$plusargs("vec=%s", vec_dir));
    fd = $fopen({vec_dir, "/det_count.hex"}, "r");
    if (fd == 0) fail("cannot open det_count.hex");
    r1 = $fscanf(fd, "%h\n", hops);
    r2 = $fscanf(fd, "%h\n", decisions);
    $fclose(fd);
    if (r1 != 1 || r2 != 1 || hops < 1 || hops > MAX_HOPS || decisions > MAX_DECISIONS)
      fail("bad counts");
    load("det_x.hex", hops * BANDS * ANTENNAS);
    for (int i = 0; i < hops * BANDS * ANTENNAS; i++) x_mem[i] = load_buf[i][W-1:0];
    load("det_hop.hex", hops);
    for (int i = 0; i < hops; i++) hop_mem[i] = load_buf[i];
    load("det_cfg.hex", hops);
    for (int i = 0; i < hops; i++) cfg_mem[i] = load_buf[i][127:0];
    load("det_dec.hex", decisions * (BANDS + 1));
    for (int i = 0; i < decisions * (BANDS + 1); i++) dec_mem[i] = load_buf[i][31:0];
  end

  logic                 hop_next;
  logic [31:0]          next_hop;
  logic                 input_hop_start;
  logic                 energy_rd;
  logic [4:0]           energy_band;
  logic [W*ANTENNAS-1:0] p_rd_vec;
  logic [127:0]         cfg;

  logic                 win_first, win_last;
  logic [15:0]          win_number, win_number_next;
  logic [3:0]           win_iterations, win_forget;
  logic [SLOTS-1:0]     slot_used, slot_new;
  logic [5*SLOTS-1:0]   slot_band;
  logic [BANDS-1:0]     band_flagged, band_unslotted;
  logic [31:0]          noise_floor, window_count;
  logic [32*BANDS-1:0]  band_energy;
  logic                 unslotted_event, new_band_event, decision_late;

  band_detector dut (
    .clk, .rst, .hop_next, .next_hop, .input_hop_start, .energy_rd, .energy_band, .p_rd_vec,
    .cfg_window_hops(cfg[123:112]), .cfg_iterations(cfg[107:104]), .cfg_forget_shift(cfg[111:108]),
    .cfg_thresh_on(cfg[103:88]), .cfg_thresh_off(cfg[87:72]), .cfg_floor_rank(cfg[69:64]),
    .cfg_force_on(cfg[63:32]), .cfg_force_off(cfg[31:0]),
    .win_first, .win_last, .win_number, .win_number_next, .win_iterations, .win_forget, .slot_used, .slot_new, .slot_band,
    .band_flagged, .band_unslotted, .noise_floor, .band_energy, .window_count,
    .unslotted_event, .new_band_event, .decision_late
  );

  // hops on the projection's energy read grid: band 3q + i at step 8 + 16q + 4i
  int errors = 0;
  int checked = 0;
  int boundaries = 0;

  // event pulses, compared once a hop
  int late = 0, unslotted_events = 0, new_band_events = 0;
  int unslotted_seen = 0, new_band_seen = 0;
  always_ff @(posedge clk) begin
    if (!rst && decision_late) late <= late + 1;
    if (!rst && unslotted_event) unslotted_events <= unslotted_events + 1;
    if (!rst && new_band_event) new_band_events <= new_band_events + 1;
  end

  task automatic compare(input int h);
    logic [149:0] e;
    e = hop_mem[h];
    if ({win_number, win_first, win_last, slot_used, slot_new, slot_band,
         band_flagged, band_unslotted} !== e[145:8] || win_iterations !== e[3:0]
        || win_forget !== e[149:146]) begin
      $display("hop %0d: window %0d first %b last %b used %b new %b bands %h flagged %h unslotted %h iter %0d shift %0d",
               h, win_number, win_first, win_last, slot_used, slot_new, slot_band,
               band_flagged, band_unslotted, win_iterations, win_forget);
      $display("   want window %0d first %b last %b used %b new %b bands %h flagged %h unslotted %h iter %0d shift %0d",
               e[145:130], e[129], e[128], e[127:120], e[119:112], e[111:72], e[71:40], e[39:8],
               e[3:0], e[149:146]);
      errors++;
    end
    if (unslotted_events - unslotted_seen != int'(e[5]) || new_band_events - new_band_seen != int'(e[4])) begin
      $display("hop %0d: %0d unslotted and %0d new band events, want %0d and %0d", h,
               unslotted_events - unslotted_seen, new_band_events - new_band_seen, e[5], e[4]);
      errors++;
    end
    unslotted_seen = unslotted_events;
    new_band_seen  = new_band_events;
    if (win_first) begin
      automatic int d = int'(win_number);
      if (noise_floor !== dec_mem[d * (BANDS + 1)]) begin
        $display("window %0d: floor %h want %h", d, noise_floor, dec_mem[d * (BANDS + 1)]);
        errors++;
      end
      for (int b = 0; b < BANDS; b++)
        if (d > 0 && band_energy[32*b +: 32] !== dec_mem[d * (BANDS + 1) + 1 + b]) begin
          $display("window %0d band %0d: energy %h want %h", d, b, band_energy[32*b +: 32],
                   dec_mem[d * (BANDS + 1) + 1 + b]);
          errors++;
        end
      boundaries++;
    end
    checked++;
  endtask

  // window numbering against its announcement, every clock
  // Each boundary must present the number that win_number_next held in the
  // clock before it, and inside a run the announcement is the present window
  // plus one. Before the first boundary after a reset both are 0.
  logic        reset_sampled = 1'b0, hop_sampled = 1'b0, in_run = 1'b0, numbering_on = 1'b0;
  logic [15:0] last_number, last_next;
  int          number_checks = 0, number_boundaries = 0, number_restarts = 0, number_resets = 0;

  int          number_errors = 0;

  task automatic number_error(input string what);
    if (number_errors++ < 10)
      $display("window numbering at %0t: %s (number %0d, next %0d, before them %0d and %0d)",
               $time, what, win_number, win_number_next, last_number, last_next);
    errors++;
  endtask

  always @(posedge clk) begin
    if (!numbering_on) begin
      // outputs are unknown until the first reset clock
    end else if (reset_sampled) begin
      if (win_number_next !== 16'd0 || win_number !== 16'd0)
        number_error("not 0 after a reset clock");
      in_run <= 1'b0;
      number_resets++;
    end else if (hop_sampled && win_first) begin
      if (win_number !== last_next)
        number_error("boundary presents another number than the one announced");
      if (win_number_next !== win_number + 16'd1)
        number_error("announcement after a boundary is not the window plus one");
      if (!in_run) begin
        if (win_number !== 16'd0) number_error("first boundary after a reset is not window 0");
        number_restarts++;
      end
      in_run <= 1'b1;
      number_boundaries++;
    end else begin
      if (win_number !== last_number || win_number_next !== last_next)
        number_error("numbering moved between boundaries");
      if (in_run ? win_number_next !== win_number + 16'd1 : win_number_next !== 16'd0)
        number_error(in_run ? "announcement is not the window plus one" : "announcement before the first boundary is not 0");
    end
    number_checks += int'(numbering_on);
    numbering_on  <= numbering_on || rst;
    reset_sampled <= rst;
    hop_sampled   <= hop_next && !rst;
    last_number   <= win_number;
    last_next     <= win_number_next;
  end

  // Outside three clocks either side of hop 0's input the overrides read
  // every band forced on, which window 0 must not see.
  logic [127:0] cfg_away;

  // The scenario runs twice, with a core reset between the passes in the
  // middle of a window, so the second pass restarts the window count from a
  // non-zero number and must match the model again.
  localparam int PASSES = 2;

  task automatic run_pass();
    cfg = cfg_away;
    hop_next = 1'b0; input_hop_start = 1'b0; energy_rd = 1'b0;
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (142) @(posedge clk);

    // hop 0 and the two after it enter the front end
    for (int c = -INPUT_LEAD - 8; c < 0; c++) begin
      cfg <= (c >= -INPUT_LEAD - 3 && c <= -INPUT_LEAD + 3) ? cfg_mem[0] : cfg_away;
      input_hop_start <= (c + INPUT_LEAD) % CLOCKS_PER_HOP == 0;
      @(posedge clk);
    end

    for (int h = 0; h < hops; h++) begin
      for (int c = 0; c < CLOCKS_PER_HOP; c++) begin
        int q, i, b, bb;
        if (c == CLOCKS_PER_HOP - 10 && h + 1 < hops) cfg <= cfg_mem[h + 1];
        hop_next  <= c == 0 && !$test$plusargs("stall");
        input_hop_start <= (c + INPUT_LEAD) % CLOCKS_PER_HOP == 0;
        next_hop  <= 32'(h);
        q = (c - 8) / 16;
        i = ((c - 8) % 16) / 4;
        b = 3 * q + i;
        energy_rd   <= c >= 8 && (c - 8) % 4 == 0 && i < 3 && b < BANDS;
        energy_band <= 5'(b);
        if (c == 3) compare(h);
        if (c >= 10 && (c - 10) % 4 == 0 && ((c - 10) % 16) / 4 < 3) begin
          bb = 3 * ((c - 10) / 16) + ((c - 10) % 16) / 4;
          if (bb < BANDS)
            for (int a = 0; a < ANTENNAS; a++)
              p_rd_vec[W*a +: W] <= x_mem[(h * BANDS + bb) * ANTENNAS + a];
        end
        @(posedge clk);
      end
    end
    hop_next <= 1'b0;
    input_hop_start <= 1'b0;
    energy_rd <= 1'b0;
    repeat (10) @(posedge clk);
    rst <= 1'b1;
  endtask

  initial begin
    hop_next = 1'b0; next_hop = '0; input_hop_start = 1'b0;
    energy_rd = 1'b0; energy_band = '0; p_rd_vec = '0;
    wait (hops > 0);
    cfg_away = {cfg_mem[0][127:64], 32'hFFFFFFFF, 32'h0};
    for (int pass = 0; pass < PASSES; pass++) begin
      if (pass > 0 && win_number_next === 16'd0)
        fail("the second pass would not start from a non-zero window announcement");
      run_pass();
    end
    repeat (2) @(posedge clk);
    if (checked != PASSES * hops) fail($sformatf("time-out: %0d of %0d hops checked", checked, PASSES * hops));
    if (boundaries != PASSES * decisions) fail($sformatf("%0d boundaries, want %0d", boundaries, PASSES * decisions));
    if (late != 0) fail($sformatf("%0d decisions late", late));
    if (number_restarts != PASSES || number_boundaries != PASSES * decisions || number_resets < PASSES * 10)
      fail($sformatf("window numbering saw %0d restarts, %0d boundaries and %0d reset clocks, want %0d, %0d and at least %0d",
                     number_restarts, number_boundaries, number_resets, PASSES, PASSES * decisions, PASSES * 10));
    if (errors != 0) fail($sformatf("%0d mismatches, %0d of them in window numbering", errors, number_errors));
    $display("PASS band_detector_tb: %0d passes of %0d hops, %0d decisions, %0d unslotted reports, %0d new band reports, window numbering checked on %0d clocks",
             PASSES, hops, decisions, unslotted_events, new_band_events, number_checks);
    $finish;
  end

  // nothing may stop the run from ending
  initial begin
    wait (hops > 0);
    repeat (PASSES * ((hops + 10) * CLOCKS_PER_HOP + INPUT_LEAD + 1000)) @(posedge clk);
    fail($sformatf("time-out after %0d of %0d hops", checked, PASSES * hops));
  end

endmodule
