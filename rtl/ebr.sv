// DP16KD block RAM with its pins gathered into buses, for the blocks we instantiate by hand
module ebr #(
  parameter int    DATA_WIDTH = 18,
  parameter        REGMODE_A  = "NOREG",
  parameter        REGMODE_B  = "NOREG"
) (
  input  logic        clk,
  input  logic        enable_a,
  input  logic        output_enable_a,
  input  logic        write_a,
  input  logic        reset_a,
  input  logic [13:0] address_a,
  input  logic [17:0] data_in_a,
  output logic [17:0] data_out_a,
  input  logic        enable_b,
  input  logic        output_enable_b,
  input  logic        write_b,
  input  logic        reset_b,
  input  logic [13:0] address_b,
  input  logic [17:0] data_in_b,
  output logic [17:0] data_out_b
);

  DP16KD #(
    .DATA_WIDTH_A(DATA_WIDTH),
    .DATA_WIDTH_B(DATA_WIDTH),
    .REGMODE_A(REGMODE_A),
    .REGMODE_B(REGMODE_B),
    .RESETMODE("SYNC"),
    .ASYNC_RESET_RELEASE("SYNC"),
    .CSDECODE_A("0b000"),
    .CSDECODE_B("0b000"),
    .WRITEMODE_A("NORMAL"),
    .WRITEMODE_B("NORMAL"),
    .GSR("DISABLED")
  ) block (
    .CLKA(clk), .CEA(enable_a), .OCEA(output_enable_a), .WEA(write_a), .RSTA(reset_a),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
    .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]),
    .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
    .ADA1(address_a[1]), .ADA0(address_a[0]),
    .DIA17(data_in_a[17]), .DIA16(data_in_a[16]), .DIA15(data_in_a[15]), .DIA14(data_in_a[14]),
    .DIA13(data_in_a[13]), .DIA12(data_in_a[12]), .DIA11(data_in_a[11]), .DIA10(data_in_a[10]),
    .DIA9(data_in_a[9]), .DIA8(data_in_a[8]), .DIA7(data_in_a[7]), .DIA6(data_in_a[6]),
    .DIA5(data_in_a[5]), .DIA4(data_in_a[4]), .DIA3(data_in_a[3]), .DIA2(data_in_a[2]),
    .DIA1(data_in_a[1]), .DIA0(data_in_a[0]),
    .DOA17(data_out_a[17]), .DOA16(data_out_a[16]), .DOA15(data_out_a[15]), .DOA14(data_out_a[14]),
    .DOA13(data_out_a[13]), .DOA12(data_out_a[12]), .DOA11(data_out_a[11]), .DOA10(data_out_a[10]),
    .DOA9(data_out_a[9]), .DOA8(data_out_a[8]), .DOA7(data_out_a[7]), .DOA6(data_out_a[6]),
    .DOA5(data_out_a[5]), .DOA4(data_out_a[4]), .DOA3(data_out_a[3]), .DOA2(data_out_a[2]),
    .DOA1(data_out_a[1]), .DOA0(data_out_a[0]),
    .CLKB(clk), .CEB(enable_b), .OCEB(output_enable_b), .WEB(write_b), .RSTB(reset_b),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
    .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]),
    .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
    .ADB1(address_b[1]), .ADB0(address_b[0]),
    .DIB17(data_in_b[17]), .DIB16(data_in_b[16]), .DIB15(data_in_b[15]), .DIB14(data_in_b[14]),
    .DIB13(data_in_b[13]), .DIB12(data_in_b[12]), .DIB11(data_in_b[11]), .DIB10(data_in_b[10]),
    .DIB9(data_in_b[9]), .DIB8(data_in_b[8]), .DIB7(data_in_b[7]), .DIB6(data_in_b[6]),
    .DIB5(data_in_b[5]), .DIB4(data_in_b[4]), .DIB3(data_in_b[3]), .DIB2(data_in_b[2]),
    .DIB1(data_in_b[1]), .DIB0(data_in_b[0]),
    .DOB17(data_out_b[17]), .DOB16(data_out_b[16]), .DOB15(data_out_b[15]), .DOB14(data_out_b[14]),
    .DOB13(data_out_b[13]), .DOB12(data_out_b[12]), .DOB11(data_out_b[11]), .DOB10(data_out_b[10]),
    .DOB9(data_out_b[9]), .DOB8(data_out_b[8]), .DOB7(data_out_b[7]), .DOB6(data_out_b[6]),
    .DOB5(data_out_b[5]), .DOB4(data_out_b[4]), .DOB3(data_out_b[3]), .DOB2(data_out_b[2]),
    .DOB1(data_out_b[1]), .DOB0(data_out_b[0])
  );

endmodule
