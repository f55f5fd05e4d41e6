// Band energy store of the detector: run accumulators on port A, finished runs on port B
module energy_ram (
  input  logic        clk,

  input  logic        acc_we,
  input  logic [4:0]  acc_addr,
  input  logic [50:0] acc_wdata,
  input  logic        acc_clear,
  output logic [50:0] acc_rdata,

  input  logic        run_we,
  input  logic [4:0]  run_addr,
  input  logic [50:0] run_wdata,
  input  logic        run_clear,
  output logic [50:0] run_rdata
);

  // A clear in a write's clock is dropped, so the write always lands. The
  // block's reset may stop a write in the same clock (Lattice's simulation
  // model of the MachXO2 block RAM does, and Yosys never maps a reset onto a
  // write), and the detector writes the first finished run after reset while
  // it still holds the clear.
  logic acc_reset, run_reset;

  assign acc_reset = acc_clear && !acc_we;
  assign run_reset = run_clear && !run_we;

`ifdef SYNTHESIS
  // Three 1024 x 18 blocks side by side, accumulators in words 0 to 31 and
  // finished runs in words 32 to 63. Both ports read through the block's
  // output register, so data comes two clocks after the address, and a clear
  // resets that register. A write leaves the read data unchanged. The data of
  // a read in a clear's clock is undefined, because the reset may also clear
  // the block's read latch.
  logic [53:0] acc_in, run_in, acc_out, run_out;
  logic [13:0] acc_word, run_word;

  assign acc_in    = {3'b000, acc_wdata};
  assign run_in    = {3'b000, run_wdata};
  assign acc_rdata = acc_out[50:0];
  assign run_rdata = run_out[50:0];
  // word address in bits 13:4, byte enables in 1:0
  assign acc_word  = {4'b0000, 1'b0, acc_addr, 4'b0011};
  assign run_word  = {4'b0000, 1'b1, run_addr, 4'b0011};

  for (genvar k = 0; k < 3; k++) begin : g_block
    logic [17:0] a_in, b_in, a_out, b_out;
    assign a_in = acc_in[18*k +: 18];
    assign b_in = run_in[18*k +: 18];
    assign acc_out[18*k +: 18] = a_out;
    assign run_out[18*k +: 18] = b_out;

    ebr #(.DATA_WIDTH(18), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG")) block (
      .clk,
      .enable_a(1'b1), .output_enable_a(1'b1), .write_a(acc_we), .reset_a(acc_reset),
      .address_a(acc_word), .data_in_a(a_in), .data_out_a(a_out),
      .enable_b(1'b1), .output_enable_b(1'b1), .write_b(run_we), .reset_b(run_reset),
      .address_b(run_word), .data_in_b(b_in), .data_out_b(b_out)
    );
  end
`else
  logic [50:0] acc_mem [32];
  logic [50:0] run_mem [32];
  logic [50:0] acc_latch, run_latch;

  always_ff @(posedge clk) begin
    if (acc_we) acc_mem[acc_addr] <= acc_wdata;
    else        acc_latch <= acc_mem[acc_addr];
    acc_rdata <= acc_reset ? '0 : acc_latch;

    if (run_we) run_mem[run_addr] <= run_wdata;
    else        run_latch <= run_mem[run_addr];
    run_rdata <= run_reset ? '0 : run_latch;
  end
`endif

endmodule
