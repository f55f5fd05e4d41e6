// 32-point radix-2 DIF transform with 18-bit saturation in every stage and a rounded halving
// in the stages that HALVING selects. A transform enters as pairs (d[i], d[i + 16]), i = 0 to
// 15, on 16 consecutive clocks, and a delay commutator between stages pairs the outputs for
// the next span, so transforms can follow back to back or with any gap. Output pair k
// carries X[bitrev4(k)] in out_lo and X[bitrev4(k) + 16] in out_hi, 32 clocks after input
// pair k. out_first is out_valid with out_pair 0, from a register of its own, so that a
// user's per-transform enable needs no decode of out_pair.
module fft32
  import nuller_pkg::*;
#(
  parameter int HALVING = ANALYSIS_HALVING  // bit s set: stage s halves its sum and difference
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [35:0] in_lo,
  input  logic [35:0] in_hi,
  output logic        out_valid,
  output logic        out_first,
  output logic [3:0]  out_pair,
  output logic [35:0] out_lo,
  output logic [35:0] out_hi
);

  // input pairs
  logic        valid0;
  logic [3:0]  count, index0;
  logic [35:0] lo0, hi0;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid0 <= 1'b0;
      count  <= '0;
    end else begin
      valid0 <= in_valid;
      if (in_valid) count <= count + 4'd1;
    end
    index0 <= count;
    lo0    <= in_lo;
    hi0    <= in_hi;
  end

  // stages
  function automatic int twiddles_of(input int stage);
    return stage < 2 ? 0 : stage == 2 ? 1 : 2;
  endfunction

  function automatic int product_delay(input int stage);
    return twiddles_of(stage) == 0 ? 5 : twiddles_of(stage) == 1 ? 7 : 1;
  endfunction

  logic        stage_valid [5];
  logic [3:0]  stage_index [5];
  logic [35:0] stage_a [5];
  logic [35:0] stage_c [5];
  logic        read_valid [5];
  logic [3:0]  read_index [5];
  logic [35:0] read_a [5];
  logic [35:0] read_c [5];

  assign read_valid[0] = valid0;
  assign read_index[0] = index0;
  assign read_a[0]     = lo0;
  assign read_c[0]     = hi0;

  for (genvar s = 0; s < FFT_STAGES; s++) begin : g_stage
    fb_butterfly #(
      .STAGE(s),
      .HALVE(HALVING[s]),
      .TWIDDLES(twiddles_of(s)),
      .PRODUCT_DELAY(product_delay(s))
    ) butterfly (
      .clk, .rst,
      .in_valid(read_valid[s]), .in_index(read_index[s]), .in_a(read_a[s]), .in_c(read_c[s]),
      .out_valid(stage_valid[s]), .out_index(stage_index[s]), .out_a(stage_a[s]), .out_c(stage_c[s])
    );

    if (s < FFT_STAGES - 1) begin : g_buffer
      fb_reorder #(.STAGE(s + 1), .PRODUCT_DELAY(product_delay(s))) buffer (
        .clk, .rst,
        .in_valid(stage_valid[s]), .in_index(stage_index[s]), .in_a(stage_a[s]), .in_c(stage_c[s]),
        .out_valid(read_valid[s+1]), .out_index(read_index[s+1]), .out_a(read_a[s+1]), .out_c(read_c[s+1])
      );
    end
  end

  // the last stage pairs neighbours, so only its sum waits for the product
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= stage_valid[4];
      out_first <= stage_valid[4] && stage_index[4] == 4'd0;
    end
    out_pair <= stage_index[4];
    out_lo   <= stage_a[4];
  end

  assign out_hi = stage_c[4];

endmodule

// Start pulse held back by a fixed number of clocks, for the banks that keep their port
// timing while the transform takes fewer clocks. A new trigger restarts the count. It sits
// in this file because the file lists name one file per unit.
/* verilator lint_off DECLFILENAME */
module fb_wait #(
  parameter int CLOCKS = 66
) (
  input  logic clk,
  input  logic rst,
  input  logic trigger,
  output logic done
);

  logic                       waiting;
  logic [$clog2(CLOCKS)-1:0]  count;

  // done is a register, so the count runs to one below the wait
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
      count   <= '0;
      done    <= 1'b0;
    end else begin
      done <= waiting && count == '0;
      if (trigger) begin
        waiting <= 1'b1;
        count   <= $clog2(CLOCKS)'(CLOCKS - 2);
      end else if (waiting) begin
        waiting <= count != '0;
        count   <= count - 1'b1;
      end
    end
  end

endmodule
/* verilator lint_on DECLFILENAME */
