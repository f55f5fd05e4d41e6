// Self-checking testbench of fft32 against the model's transform
`timescale 1ns / 1ps

module fft32_tb #(
  parameter int HALVING = 31
);

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic        in_valid;
  logic [35:0] in_lo, in_hi;
  logic        out_valid, out_first;
  logic [3:0]  out_pair;
  logic [35:0] out_lo, out_hi;

  fft32 #(.HALVING(HALVING)) dut (.*);

  // vector files
  string       folder;
  int          stimulus_count, expected_count;
  int          gap_list[$];
  logic [35:0] lo_list[$], hi_list[$], expected[$];

  task automatic open_counted(input string name, output int handle, output int count);
    handle = $fopen({folder, "/", name}, "r");
    if (handle == 0) $fatal(1, "cannot open %s/%s", folder, name);
    if ($fscanf(handle, "%d\n", count) != 1) $fatal(1, "%s has no count line", name);
  endtask

  initial begin
    int handle, gap;
    logic [35:0] lo, hi, value;
    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "missing +vectors=<folder>");

    open_counted("fft_stimulus.txt", handle, stimulus_count);
    while ($fscanf(handle, "%h %h %h\n", gap, lo, hi) == 3) begin
      gap_list.push_back(gap);
      lo_list.push_back(lo);
      hi_list.push_back(hi);
    end
    $fclose(handle);
    if (lo_list.size() != stimulus_count || stimulus_count == 0 || stimulus_count % 16 != 0)
      $fatal(1, "stimulus holds %0d pairs, its header says %0d", lo_list.size(), stimulus_count);

    open_counted("fft_expected.txt", handle, expected_count);
    while ($fscanf(handle, "%h\n", value) == 1) expected.push_back(value);
    $fclose(handle);
    if (expected.size() != expected_count || expected_count != 2 * stimulus_count)
      $fatal(1, "expected file holds %0d words, needs %0d", expected.size(), 2 * stimulus_count);
  end

  // drive
  initial begin
    in_valid = 1'b0;
    in_lo = '0;
    in_hi = '0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    for (int n = 0; n < stimulus_count; n++) begin
      repeat (gap_list[n]) begin
        in_valid <= 1'b0;
        @(posedge clk);
      end
      in_valid <= 1'b1;
      in_lo    <= lo_list[n];
      in_hi    <= hi_list[n];
      @(posedge clk);
    end
    in_valid <= 1'b0;
  end

  // check
  function automatic int bitrev4(input logic [3:0] k);
    return {28'd0, k[0], k[1], k[2], k[3]};
  endfunction

  int transforms_done = 0;
  int errors = 0;
  int pairs_seen = 0;
  int first_in = -1, first_out = -1, cycle = 0;
  int firsts_seen = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (out_first !== (out_valid && out_pair == 4'd0)) begin
        errors++;
        if (errors < 20) $error("cycle %0d: out_first %b with out_valid %b, pair %0d", cycle, out_first, out_valid, out_pair);
      end
      if (out_first) firsts_seen++;
    end
    if (in_valid && first_in < 0) first_in <= cycle;
    if (out_valid) begin
      int base, band;
      if (first_out < 0) first_out <= cycle;
      if (out_pair != 4'(pairs_seen)) begin
        $error("transform %0d: pair %0d arrived as pair %0d", transforms_done, pairs_seen, out_pair);
        errors++;
      end
      base = 32 * transforms_done;
      band = bitrev4(out_pair);
      if (base + band + 16 >= expected.size()) $fatal(1, "more output than expected");
      if (out_lo !== expected[base + band]) begin
        errors++;
        if (errors < 20) $error("transform %0d band %0d: got %h, model %h", transforms_done, band, out_lo, expected[base + band]);
      end
      if (out_hi !== expected[base + band + 16]) begin
        errors++;
        if (errors < 20) $error("transform %0d band %0d: got %h, model %h", transforms_done, band + 16, out_hi, expected[base + band + 16]);
      end
      if (pairs_seen == 15) begin
        pairs_seen = 0;
        transforms_done++;
      end else begin
        pairs_seen++;
      end
    end
  end

  // finish
  initial begin
    int limit;
    wait (stimulus_count > 0);
    limit = 40 * stimulus_count + 1000;
    fork
      wait (transforms_done == stimulus_count / 16);
      begin
        repeat (limit) @(posedge clk);
        $fatal(1, "time-out: %0d of %0d transforms out", transforms_done, stimulus_count / 16);
      end
    join_any
    repeat (20) @(posedge clk);
    if (out_valid) $fatal(1, "output after the last transform");
    if (firsts_seen != transforms_done)
      $fatal(1, "FAIL: out_first on %0d clocks for %0d transforms", firsts_seen, transforms_done);
    if (errors != 0) $fatal(1, "FAIL: %0d mismatches", errors);
    $display("PASS fft32 HALVING=%b: %0d transforms bit exact, latency %0d clocks", 5'(HALVING), transforms_done, first_out - first_in);
    $finish;
  end

endmodule
