// Signed multiply with registered operands and product, two clocks
module fb_mult #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] p
);

`ifdef SYNTHESIS
  // Yosys does not pack fabric registers into MULT18X18D, and the unregistered multiplier
  // with routing on both sides missed 123 MHz, so the block is instantiated with its
  // input and output registers on.
  logic [17:0] a_wide, b_wide;
  logic [35:0] product;

  // SIGNEDA/B and SOURCEA/B are per-multiplier pins; each block drives them
  // from two LUTs of its own, placed beside it, instead of from nextpnr's two
  // device-wide constant nets, whose routing into the multiplier rows is what
  // the router spends its longest passes on. CE, CLK and RST are shared by
  // the two multipliers of a DSP slice, so they stay on nets common to all
  // blocks: CE0, CE1 and RST0 on the constants, CLK1 on the block's clock,
  // which none of its registers selects.
  (* keep *) logic tie_low, tie_high;
  (* keep *) LUT4 #(.INIT(16'h0000)) tie_low_lut  (.A(1'b0), .B(1'b0), .C(1'b0), .D(1'b0), .Z(tie_low));
  (* keep *) LUT4 #(.INIT(16'hFFFF)) tie_high_lut (.A(1'b0), .B(1'b0), .C(1'b0), .D(1'b0), .Z(tie_high));

  assign a_wide = 18'(a);
  assign b_wide = 18'(b);
  assign p      = product[A_WIDTH+B_WIDTH-1:0];

  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"),
    .REG_INPUTB_CLK("CLK0"),
    .REG_OUTPUT_CLK("CLK0")
  ) multiplier (
    .A17(a_wide[17]), .A16(a_wide[16]), .A15(a_wide[15]), .A14(a_wide[14]), .A13(a_wide[13]), .A12(a_wide[12]),
    .A11(a_wide[11]), .A10(a_wide[10]), .A9(a_wide[9]), .A8(a_wide[8]), .A7(a_wide[7]), .A6(a_wide[6]),
    .A5(a_wide[5]), .A4(a_wide[4]), .A3(a_wide[3]), .A2(a_wide[2]), .A1(a_wide[1]), .A0(a_wide[0]),
    .B17(b_wide[17]), .B16(b_wide[16]), .B15(b_wide[15]), .B14(b_wide[14]), .B13(b_wide[13]), .B12(b_wide[12]),
    .B11(b_wide[11]), .B10(b_wide[10]), .B9(b_wide[9]), .B8(b_wide[8]), .B7(b_wide[7]), .B6(b_wide[6]),
    .B5(b_wide[5]), .B4(b_wide[4]), .B3(b_wide[3]), .B2(b_wide[2]), .B1(b_wide[1]), .B0(b_wide[0]),
    .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0), .C11(1'b0), .C10(1'b0), .C9(1'b0),
    .C8(1'b0), .C7(1'b0), .C6(1'b0), .C5(1'b0), .C4(1'b0), .C3(1'b0), .C2(1'b0), .C1(1'b0), .C0(1'b0),
    .SIGNEDA(tie_high), .SIGNEDB(tie_high), .SOURCEA(tie_low), .SOURCEB(tie_low),
    .CLK0(clk), .CLK1(clk), .CLK2(1'b0), .CLK3(1'b0),
    .CE0(1'b1), .CE1(1'b0), .CE2(1'b0), .CE3(1'b0),
    .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
    .P35(product[35]), .P34(product[34]), .P33(product[33]), .P32(product[32]), .P31(product[31]), .P30(product[30]),
    .P29(product[29]), .P28(product[28]), .P27(product[27]), .P26(product[26]), .P25(product[25]), .P24(product[24]),
    .P23(product[23]), .P22(product[22]), .P21(product[21]), .P20(product[20]), .P19(product[19]), .P18(product[18]),
    .P17(product[17]), .P16(product[16]), .P15(product[15]), .P14(product[14]), .P13(product[13]), .P12(product[12]),
    .P11(product[11]), .P10(product[10]), .P9(product[9]), .P8(product[8]), .P7(product[7]), .P6(product[6]),
    .P5(product[5]), .P4(product[4]), .P3(product[3]), .P2(product[2]), .P1(product[1]), .P0(product[0])
  );
`else
  logic signed [A_WIDTH-1:0] a_held;
  logic signed [B_WIDTH-1:0] b_held;

  always_ff @(posedge clk) begin
    a_held <= a;
    b_held <= b;
    p      <= a_held * b_held;
  end
`endif

endmodule

`ifdef SYNTHESIS
// Port and parameter declaration of the ECP5 multiplier block for the SystemVerilog
// front end, which does not see the cell library. Yosys keeps it as a black box.
(* blackbox *)
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_OUTPUT_CLK = "NONE"
) (
  input  logic A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  logic B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  logic C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  logic SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  logic CLK0, CLK1, CLK2, CLK3, CE0, CE1, CE2, CE3, RST0, RST1, RST2, RST3,
  output logic P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
  output logic P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);
endmodule
`endif
