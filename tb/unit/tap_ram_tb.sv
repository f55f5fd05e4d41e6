// Tap RAM: behavioural model against the synthesized DP16KD branch, cycle by cycle
`timescale 1ns / 1ps

module tap_ram_tb;

  localparam int CYCLES = 100000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // narrow is the analysis bank's 24-bit word, wide the synthesis bank's 36
  logic        write_enable, read_enable;
  logic [8:0]  write_address, read_address;
  logic [35:0] write_data;
  logic [23:0] narrow_behavioural, narrow_netlist;
  logic [35:0] wide_behavioural, wide_netlist;

  fb_tap_ram #(.WIDTH(24)) narrow_ram (.clk, .write_enable, .write_address, .write_data(write_data[23:0]),
                                       .read_enable, .read_address, .read_data(narrow_behavioural));
  tap_ram_narrow narrow_block (.clk, .write_enable, .write_address, .write_data(write_data[23:0]),
                               .read_enable, .read_address, .read_data(narrow_netlist));
  fb_tap_ram #(.WIDTH(36)) wide_ram (.clk, .write_enable, .write_address, .write_data,
                                     .read_enable, .read_address, .read_data(wide_behavioural));
  tap_ram_wide wide_block (.clk, .write_enable, .write_address, .write_data,
                           .read_enable, .read_address, .read_data(wide_netlist));

  int compared = 0, reads = 0, writes = 0;
  int first_read = -1;

  task automatic fail(input string why);
    $display("FAIL tap_ram_tb: %s", why);
    $fatal(1);
  endtask

  initial begin
    write_enable = 1'b0;
    read_enable  = 1'b0;
    write_address = '0;
    read_address  = '0;
    write_data    = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      // Both blocks start from the all-zero contents, and the output is compared from two
      // clocks after the first read, once the latch and the register hold a read word.
      if (first_read >= 0 && cycle >= first_read + 2) begin
        if (narrow_netlist !== narrow_behavioural)
          fail($sformatf("cycle %0d: 24-bit block read %h, model %h", cycle, narrow_netlist, narrow_behavioural));
        if (wide_netlist !== wide_behavioural)
          fail($sformatf("cycle %0d: 36-bit block read %h, model %h", cycle, wide_netlist, wide_behavioural));
        compared++;
      end

      // Runs of one address stand in for fb_mac's lane reads, random ones for the rest. A read
      // never meets a write on one address, as in the banks.
      write_enable  = $urandom_range(2) != 0;
      write_address = 9'($urandom);
      write_data    = {4'($urandom), $urandom};
      read_enable   = $urandom_range(3) != 0;
      if ($urandom_range(3) == 0) read_address = 9'($urandom);
      else read_address = read_address + 9'd1;
      if (write_enable && read_enable && write_address == read_address) write_address = write_address + 9'd1;

      if (read_enable && first_read < 0) first_read = cycle;
      reads  += int'(read_enable);
      writes += int'(write_enable);
    end

    if (compared < CYCLES / 2) fail($sformatf("only %0d clocks compared", compared));
    $display("PASS tap_ram_tb: %0d clocks compared on both widths, %0d reads, %0d writes", compared, reads, writes);
    $finish;
  end

endmodule
