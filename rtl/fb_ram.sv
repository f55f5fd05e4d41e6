// Simple dual-port RAM with a registered read, inferred as block RAM
module fb_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_enable,
  input  logic                     read_zero,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  // Every user reads and writes one address in different clocks, so the read needs no
  // bypass of the write port. Without the attribute Yosys builds one in the fabric.
  (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

  // read_zero is the block's output reset, read_enable its read clock enable
  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
    if (read_zero)        read_data <= '0;
    else if (read_enable) read_data <= memory[read_address];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (write_enable && read_enable && !read_zero && write_address == read_address)
      $fatal(1, "fb_ram: address %0d read and written in one clock", read_address);
`endif

endmodule

// Tap RAM of fb_mac: 512 words read through the block's output register, two clocks.
// It sits in this file for the same reason as fb_delay below.
/* verilator lint_off DECLFILENAME */
module fb_tap_ram #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [8:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_enable,
  input  logic [8:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

`ifdef SYNTHESIS
  // Yosys never sets REGMODE, so the block is instantiated in its 512 x 36 mode with port A
  // writing and port B reading. The output register takes the clock to output from 5.05 to
  // 0.84 ns. The write goes on the byte enables with WEA held, as Yosys maps it.
  logic [35:0] data_in, data_out;

  assign data_in   = 36'(write_data);
  assign read_data = data_out[WIDTH-1:0];

  // word address in bits 13:5, byte enables in 3:0
  ebr #(.DATA_WIDTH(36), .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG")) block (
    .clk,
    .enable_a(1'b1), .output_enable_a(1'b1), .write_a(1'b1), .reset_a(1'b0),
    .address_a({write_address, 1'b0, {4{write_enable}}}),
    .data_in_a(data_in[17:0]), .data_out_a(data_out[17:0]),
    .enable_b(read_enable), .output_enable_b(1'b1), .write_b(1'b0), .reset_b(1'b0),
    .address_b({read_address, 5'b00000}),
    .data_in_b(data_in[35:18]), .data_out_b(data_out[35:18])
  );
`else
  // The block's contents start at zero from the bitstream, which keeps unknowns of words
  // never written out of a four-state run.
  logic [WIDTH-1:0] memory [512];
  logic [WIDTH-1:0] latch;

  initial for (int w = 0; w < 512; w++) memory[w] = '0;

  always_ff @(posedge clk) begin
    if (write_enable) memory[write_address] <= write_data;
    if (read_enable)  latch <= memory[read_address];
    read_data <= latch;
  end

  always_ff @(posedge clk)
    if (write_enable && read_enable && write_address == read_address)
      $fatal(1, "fb_tap_ram: address %0d read and written in one clock", read_address);
`endif

endmodule
/* verilator lint_on DECLFILENAME */

// Fixed delay of a word in registers, one clock or more. Delay lines stay out of LUT RAM,
// because LUTs are the scarcer resource of the device and a register chain costs none.
// It sits in this file because the file lists name one file per unit.
/* verilator lint_off DECLFILENAME */
module fb_delay #(
  parameter int WIDTH  = 36,
  parameter int CLOCKS = 8
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] stages [CLOCKS];

  always_ff @(posedge clk) begin
    stages[0] <= in_data;
    for (int d = 1; d < CLOCKS; d++) stages[d] <= stages[d-1];
  end

  assign out_data = stages[CLOCKS-1];

endmodule
/* verilator lint_on DECLFILENAME */
