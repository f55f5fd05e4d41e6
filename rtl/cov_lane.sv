// One MAC lane of the covariance accumulator. It owns the entries e with
// e mod 6 = LANE and a bank of three EBRs (512 words of 96 bits, 256 per window
// half). Every step forms x_i conj(x_j) on four multipliers and turns the old
// entry R into R - (R >>> f) + x_i conj(x_j), reading the bank in stage 2 and
// writing it back in stage 8. The first hop of a window reads the half of the
// window that has just ended, a fresh slot starts from zero, and the same entry
// comes back only a hop later, so the pipeline needs no forwarding.
module cov_lane
  import nuller_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      start,
  input  logic [SLOTS-1:0]          used,
  input  logic                      first,
  input  logic [SLOTS-1:0]          fresh,
  input  logic                      half,
  input  logic [3:0]                forget,

  input  logic                      vec_we,
  input  logic [4:0]                vec_addr,
  input  logic [2*BAND_BITS-1:0]    vec_data,

  output logic                      busy,
  input  logic [8:0]                ro_addr,
  output logic [2*ACC_BITS-1:0]     ro_data
);

  localparam int STEPS = COV_CLOCKS_PER_SLOT + 1;
  localparam int SUM_BITS = 2 * BAND_BITS + 1;
  localparam int HALF_BITS = ACC_BITS / 2;

  // (i, j) of every step, {i, j} in 8 bits
  function automatic logic [8*COV_CLOCKS_PER_SLOT-1:0] pair_table(input int lane_index);
    logic [8*COV_CLOCKS_PER_SLOT-1:0] table_bits;
    int entry;
    table_bits = '0;
    for (int i = 0; i < ANTENNAS; i++) begin
      for (int j = i; j < ANTENNAS; j++) begin
        entry = i * ANTENNAS - i * (i - 1) / 2 + (j - i);
        if (entry % COV_LANES == lane_index)
          table_bits[8 * (entry / COV_LANES) +: 8] = {i[3:0], j[3:0]};
      end
    end
    return table_bits;
  endfunction

  localparam logic [8*COV_CLOCKS_PER_SLOT-1:0] PAIRS = pair_table(LANE);
  localparam int LANE_STEPS = (ENTRIES - LANE + COV_LANES - 1) / COV_LANES;

  // schedule and context
  logic                 run;
  logic [2:0]           slot;
  logic [4:0]           step;
  logic [SLOTS-1:0]     lane_used, lane_fresh;
  logic                 lane_first;
  logic                 lane_half;
  logic [3:0]           lane_forget;

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      slot <= '0;
      step <= '0;
      lane_used <= '0;
      lane_fresh <= '0;
      lane_first <= 1'b0;
      lane_half <= 1'b0;
      lane_forget <= 4'(FORGET_SHIFT_DEFAULT);
    end else if (start) begin
      run <= 1'b1;
      slot <= '0;
      step <= '0;
      lane_used <= used;
      lane_fresh <= fresh;
      lane_first <= first;
      lane_half <= half;
      lane_forget <= forget;
    end else if (run) begin
      if (step == 5'(STEPS - 1)) begin
        step <= '0;
        slot <= slot + 3'd1;
        if (slot == 3'(SLOTS - 1))
          run <= 1'b0;
      end else begin
        step <= step + 5'd1;
      end
    end
  end

  logic       op0;
  logic [7:0] pair0;

  assign op0 = run && step < 5'(LANE_STEPS) && lane_used[slot];
  assign pair0 = (step < 5'(COV_CLOCKS_PER_SLOT)) ? PAIRS[8 * step +: 8] : 8'd0;

  // step control down the pipeline
  // The shift goes with the step, because the next hop's start loads a new one
  // while the last steps of this hop are still in flight.
  logic [8:1] op;
  logic       fresh_step [1:3];
  logic [3:0] forget_step [1:4];
  logic [8:0] acc_addr [1:8];

  always_ff @(posedge clk) begin
    if (rst)
      op <= '0;
    else
      op <= {op[7:1], op0};
    fresh_step[1] <= lane_fresh[slot];
    forget_step[1] <= lane_forget;
    acc_addr[1] <= {lane_half, slot, step};
    for (int k = 2; k <= 3; k++)
      fresh_step[k] <= fresh_step[k-1];
    for (int k = 2; k <= 4; k++)
      forget_step[k] <= forget_step[k-1];
    for (int k = 2; k <= 8; k++)
      acc_addr[k] <= acc_addr[k-1];
  end

  // stage 1: vector addresses, bank read address
  // The first hop of a window reads the finished half and writes its own.
  logic [4:0] addr_i1, addr_j1;
  logic [8:0] read_addr1;

  always_ff @(posedge clk) begin
    addr_i1 <= {slot[0], pair0[7:4]};
    addr_j1 <= {slot[0], pair0[3:0]};
    read_addr1 <= {lane_half ^ lane_first, slot, step};
  end

  // stage 2: the bank read port goes to the readout when no step holds it
  logic [4:0] addr_i2, addr_j2;
  logic [8:0] bank_addr2;

  always_ff @(posedge clk) begin
    addr_i2 <= addr_i1;
    addr_j2 <= addr_j1;
    bank_addr2 <= op[1] ? read_addr1 : ro_addr;
  end

  assign busy = op[1];

  // The bank is written and read through separate ports, and a read never meets
  // a write to its own word, so the read-during-write behaviour never matters.
  (* no_rw_check *)
  logic [2*ACC_BITS-1:0] bank [512];
  logic [2*ACC_BITS-1:0] bank_q;
  logic                  write8;
  logic [8:0]            write_addr8;
  logic [2*ACC_BITS-1:0] write_data8;

  always_ff @(posedge clk) begin
    bank_q <= bank[bank_addr2];
    if (write8)
      bank[write_addr8] <= write_data8;
  end

  // vector copies, one per operand, written together
  logic [2*BAND_BITS-1:0] vector_i [2*ANTENNAS];
  logic [2*BAND_BITS-1:0] vector_j [2*ANTENNAS];

  always_ff @(posedge clk) begin
    if (vec_we) begin
      vector_i[vec_addr] <= vec_data;
      vector_j[vec_addr] <= vec_data;
    end
  end

  // stage 3: operands
  logic [2*BAND_BITS-1:0] x_i3, x_j3;

  always_ff @(posedge clk) begin
    x_i3 <= vector_i[addr_i2];
    x_j3 <= vector_j[addr_j2];
  end

  // stage 4: old entry, operands inside the multipliers
  // A fresh slot clears the old value with the flop's own reset, which keeps
  // the EBR output path free of logic.
  logic [2*ACC_BITS-1:0] acc4;

  always_ff @(posedge clk) begin
    if (op[3] && fresh_step[3])
      acc4 <= '0;
    else
      acc4 <= bank_q;
  end

  assign ro_data = acc4;

  // products, ready in stage 5
  logic signed [BAND_BITS-1:0]   ir, ii, jr, ji;
  logic signed [2*BAND_BITS-1:0] prod_rr, prod_ii, prod_ir, prod_ri;

  assign ir = x_i3[2*BAND_BITS-1:BAND_BITS];
  assign ii = x_i3[BAND_BITS-1:0];
  assign jr = x_j3[2*BAND_BITS-1:BAND_BITS];
  assign ji = x_j3[BAND_BITS-1:0];

  fb_mult mult_rr (.clk(clk), .a(ir), .b(jr), .p(prod_rr));
  fb_mult mult_ii (.clk(clk), .a(ii), .b(ji), .p(prod_ii));
  fb_mult mult_ir (.clk(clk), .a(ii), .b(jr), .p(prod_ir));
  fb_mult mult_ri (.clk(clk), .a(ir), .b(ji), .p(prod_ri));

  // Each part (0 imaginary, 1 real) goes through the shift, the subtract and
  // the add of the product, with every 48-bit carry split into 24-bit halves
  // over two stages.
  logic signed [SUM_BITS-1:0] sum6 [2];

  always_ff @(posedge clk) begin
    sum6[1] <= SUM_BITS'(prod_rr) + SUM_BITS'(prod_ii);
    sum6[0] <= SUM_BITS'(prod_ir) - SUM_BITS'(prod_ri);
  end

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [ACC_BITS-1:0] old4;
    logic [ACC_BITS-1:0]        add6;

    assign old4 = acc4[ACC_BITS*part +: ACC_BITS];
    assign add6 = ACC_BITS'(sum6[part]);

    // stage 5: forgetting shift
    logic [ACC_BITS-1:0] old5, shifted5;

    always_ff @(posedge clk) begin
      old5 <= old4;
      shifted5 <= old4 >>> forget_step[4];
    end

    // stage 6: low half of R - (R >>> f)
    logic [HALF_BITS:0]   diff_low6;
    logic [HALF_BITS-1:0] old_high6, shifted_high6;

    always_ff @(posedge clk) begin
      diff_low6 <= {1'b0, old5[HALF_BITS-1:0]} + {1'b0, ~shifted5[HALF_BITS-1:0]} + 1'b1;
      old_high6 <= old5[ACC_BITS-1:HALF_BITS];
      shifted_high6 <= shifted5[ACC_BITS-1:HALF_BITS];
    end

    // stage 7: its high half, low half of the product add
    logic [HALF_BITS-1:0] diff_high7, add_high7;
    logic [HALF_BITS:0]   new_low7;

    always_ff @(posedge clk) begin
      diff_high7 <= old_high6 + ~shifted_high6 + HALF_BITS'(diff_low6[HALF_BITS]);
      new_low7 <= {1'b0, diff_low6[HALF_BITS-1:0]} + {1'b0, add6[HALF_BITS-1:0]};
      add_high7 <= add6[ACC_BITS-1:HALF_BITS];
    end

    // stage 8: high half of the product add, write back
    always_ff @(posedge clk)
      write_data8[ACC_BITS*part +: ACC_BITS] <= {diff_high7 + add_high7 + HALF_BITS'(new_low7[HALF_BITS]),
                                                 new_low7[HALF_BITS-1:0]};
  end

  assign write8 = op[8];
  assign write_addr8 = acc_addr[8];

endmodule
