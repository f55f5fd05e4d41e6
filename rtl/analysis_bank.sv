// Analysis filter bank for eight antennas. Samples are kept per hop in the six tap RAMs of
// fb_mac, and once index n of hop m is written, fb_mac forms the pair w[15 - n], w[31 - n]
// of every antenna within 12 clocks. The pairs wait in a window buffer, and after index 15
// the transform reads one pair a clock, 128 clocks a hop. Transform outputs go to two lane
// buffers and leave on lane 0 (antennas 0 to 3) and lane 1 (4 to 7).
module analysis_bank
  import nuller_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [3:0]   in_index,
  input  logic [31:0]  in_hop,
  input  logic [191:0] in_data,
  input  logic [15:0]  in_mask,
  output logic [1:0]   ct_we,
  output logic [5:0]   ct_ant,
  output logic [9:0]   ct_band,
  output logic [71:0]  ct_data,
  output logic [31:0]  ct_hop,
  output logic [15:0]  ct_mask,
  output logic         hop_done
);

  // input hold and serial write, one antenna a clock
  logic [191:0] hold_data;
  logic [31:0]  hold_hop;
  logic         hold_started;
  logic [15:0]  hold_mask;
  logic [3:0]   hold_index;
  logic         writing;
  logic [2:0]   write_antenna;
  logic [7:0]   bank_mask;

  assign bank_mask = in_mask[8*BANK +: 8];

  always_ff @(posedge clk) begin
    if (rst) begin
      writing       <= 1'b0;
      write_antenna <= '0;
    end else if (in_valid) begin
      writing       <= 1'b1;
      write_antenna <= '0;
    end else if (writing) begin
      writing       <= write_antenna != 3'd7;
      write_antenna <= write_antenna + 3'd1;
    end
    // the held samples shift down one antenna a write, so the tap RAMs always
    // take the bottom word instead of an eight-way selection
    if (writing) hold_data <= hold_data >> 24;
    if (in_valid) begin
      for (int a = 0; a < 8; a++) hold_data[24*a +: 24] <= bank_mask[a] ? in_data[24*a +: 24] : 24'd0;
      hold_hop   <= in_hop;
      // past the first eight hops, whose older history is still empty
      hold_started <= in_hop[31:3] != 29'd0;
      hold_mask  <= in_mask;
      hold_index <= in_index;
    end
  end

  // Tap RAMs in fb_mac: group g holds the hops of parity g, lane k antennas k, k + 3 and
  // k + 6, at rows 4 hop[2:1] + antenna / 3 and the sample index as the low address bits.
  logic [1:0] tap_write_enable;

  assign tap_write_enable = writing ? (hold_hop[0] ? 2'b10 : 2'b01) : 2'b00;

  // window sums: once index n is in, one 12-clock period forms pair 15 - n of every antenna
  logic        window_start;
  logic [3:0]  window_index;
  logic        window_odd;
  logic [7:0]  window_live;
  logic [39:0] window_rows;
  logic [31:0] last_hop;
  logic [15:0] last_mask;

  logic        last_take;

  // Both strobes are registered from the clock before, because they enable
  // registers all over the bank. hold_index only changes with in_valid.
  always_ff @(posedge clk) begin
    window_start <= !rst && !in_valid && writing && write_antenna == 3'd6;
    last_take    <= !rst && !in_valid && writing && write_antenna == 3'd6 && hold_index == 4'd15;
  end

  // Age j = 2i + (g xor hop[0]) of group g is hop h - j, whose row base is 4 (h - j)[2:1].
  always_ff @(posedge clk) begin
    if (window_start) begin
      window_index <= hold_index;
      window_odd   <= hold_hop[0];
      for (int j = 0; j < 8; j++) window_live[j] <= hold_started || hold_hop[2:0] >= 3'(j);
      for (int g = 0; g < 2; g++)
        for (int i = 0; i < 4; i++)
          window_rows[5*(4*g + i) +: 5] <= {1'b0, 2'((hold_hop[2:0] - 3'(2*i) - 3'(1'(g) ^ hold_hop[0])) >> 1), 2'b00};
    end
    if (last_take) begin
      last_hop  <= hold_hop;
      last_mask <= hold_mask;
    end
  end

  logic               sum_valid;
  logic [2:0]         sum_antenna;
  logic [4:0]         sum_tag;
  logic signed [31:0] even_re, even_im, odd_re, odd_im;

  fb_mac #(.DATA_BITS(SAMPLE_BITS), .TAG_BITS(5)) window (
    .clk, .rst,
    .write_enable(tap_write_enable), .write_antenna,
    .write_row({2{1'b0, hold_hop[2:1], 2'b00}}), .write_index(hold_index),
    .write_data({2{hold_data[23:0]}}),
    .start(window_start), .tag({hold_hop[0], hold_index}),
    .read_index(window_index), .coef_index(4'd15 - window_index),
    .odd_first(window_odd), .live(window_live), .row_base(window_rows),
    .sum_valid, .sum_antenna, .sum_tag, .even_re, .even_im, .odd_re, .odd_im
  );

  // round, then saturate a clock later
  function automatic logic signed [20:0] window_round(input logic signed [31:0] value);
    return 21'((value + (32'sd1 <<< (WINDOW_SHIFT - 1))) >>> WINDOW_SHIFT);
  endfunction

  function automatic logic signed [17:0] window_sat(input logic signed [20:0] value);
    if (value > 21'sd131071) return 18'sd131071;
    if (value < -21'sd131072) return -18'sd131072;
    return value[17:0];
  endfunction

  logic               round_valid, w_valid;
  logic [7:0]         round_address, w_address;
  logic signed [20:0] even_re1, even_im1, odd_re1, odd_im1;
  logic [35:0]        w_lo, w_hi;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
      w_valid     <= 1'b0;
    end else begin
      round_valid <= sum_valid;
      w_valid     <= round_valid;
    end

    round_address <= {sum_tag[4], sum_antenna, 4'd15 - sum_tag[3:0]};
    even_re1      <= window_round(even_re);
    even_im1      <= window_round(even_im);
    odd_re1       <= window_round(odd_re);
    odd_im1       <= window_round(odd_im);

    // the group of the hop's own parity holds the even taps, which form w[i]
    w_address <= round_address;
    w_lo      <= round_address[7] ? {window_sat(odd_re1), window_sat(odd_im1)}
                                  : {window_sat(even_re1), window_sat(even_im1)};
    w_hi      <= round_address[7] ? {window_sat(even_re1), window_sat(even_im1)}
                                  : {window_sat(odd_re1), window_sat(odd_im1)};
  end

  // Window buffers, double buffered by hop parity. The pass of a hop may start once pair 0
  // of antenna 0 is in, and every later antenna has its pair 0 in before the pass reaches it.
  // It waits PASS_WAIT clocks more, which keeps the first lane write 124 clocks after index
  // 15, and still ends before the hop after next writes the same half. The first transform
  // output of a hop comes 114 clocks after last_hop is taken, so out_hop can take it there.
  localparam int PASS_WAIT = 69;

  logic        pass_ready, pass_start;
  logic        passing, pass_read;
  logic [6:0]  pass_count;
  logic        pass_parity;
  logic [2:0]  pass_antenna;
  logic [3:0]  pass_pair;
  logic [35:0] pass_lo, pass_hi;

  assign pass_ready   = w_valid && w_address[6:0] == 7'd0;
  assign pass_antenna = {pass_count[4], pass_count[6:5]};
  assign pass_pair    = pass_count[3:0];

  fb_wait #(.CLOCKS(PASS_WAIT)) pass_wait (.clk, .rst, .trigger(pass_ready), .done(pass_start));

  always_ff @(posedge clk) begin
    if (rst) begin
      passing    <= 1'b0;
      pass_read  <= 1'b0;
      pass_count <= '0;
    end else begin
      pass_read <= passing;
      if (pass_start) begin
        passing    <= 1'b1;
        pass_count <= '0;
      end else if (passing) begin
        passing    <= pass_count != 7'd127;
        pass_count <= pass_count + 7'd1;
      end
    end
    if (pass_start) pass_parity <= last_hop[0];
  end

  fb_ram #(.WIDTH(36), .DEPTH(256)) lo_buffer (
    .clk, .write_enable(w_valid), .write_address(w_address), .write_data(w_lo),
    .read_enable(passing), .read_zero(1'b0),
    .read_address({pass_parity, pass_antenna, pass_pair}), .read_data(pass_lo)
  );

  fb_ram #(.WIDTH(36), .DEPTH(256)) hi_buffer (
    .clk, .write_enable(w_valid), .write_address(w_address), .write_data(w_hi),
    .read_enable(passing), .read_zero(1'b0),
    .read_address({pass_parity, pass_antenna, pass_pair}), .read_data(pass_hi)
  );

  // transform
  logic        fft_valid, fft_first;
  logic [3:0]  fft_pair;
  logic [35:0] fft_lo, fft_hi;

  fft32 #(.HALVING(ANALYSIS_HALVING)) transform (
    .clk, .rst,
    .in_valid(pass_read), .in_lo(pass_lo), .in_hi(pass_hi),
    .out_valid(fft_valid), .out_first(fft_first), .out_pair(fft_pair), .out_lo(fft_lo), .out_hi(fft_hi)
  );

  // Transform n of a hop is antenna {n[0], n[2:1]}, so the lanes take turns and each
  // lane buffer is written 16 clocks and drained 32 clocks in every 32.
  logic [2:0]  out_count;
  logic [31:0] out_hop;
  logic [15:0] out_mask;
  logic [2:0]  out_antenna;

  assign out_antenna = {out_count[0], out_count[2:1]};

  always_ff @(posedge clk) begin
    if (rst) out_count <= '0;
    else if (fft_valid && fft_pair == 4'd15) out_count <= out_count + 3'd1;
    // fft_first is fft_valid with fft_pair 0 from one register, so the enable of these 48
    // registers, which sit beside the units that read them, is one LUT from registers
    if (fft_first && out_count == 3'd0) begin
      out_hop  <= last_hop;
      out_mask <= last_mask;
    end
  end

  function automatic logic [3:0] bitrev4(input logic [3:0] k);
    return {k[0], k[1], k[2], k[3]};
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [35:0] even_slot [16];
    logic [35:0] odd_slot [16];
    logic        draining;
    logic [4:0]  drain_position;
    logic [2:0]  drain_antenna;
    logic [35:0] drain_data;

    // position 2k is band bitrev4(k), position 2k + 1 is band bitrev4(k) + 16
    always_ff @(posedge clk) begin
      if (fft_valid && out_count[0] == 1'(lane)) begin
        even_slot[fft_pair] <= fft_lo;
        odd_slot[fft_pair]  <= fft_hi;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        draining       <= 1'b0;
        drain_position <= '0;
      end else if (fft_first && out_count[0] == 1'(lane)) begin
        draining       <= 1'b1;
        drain_position <= '0;
        drain_antenna  <= out_antenna;
      end else if (draining) begin
        draining       <= drain_position != 5'd31;
        drain_position <= drain_position + 5'd1;
      end
    end

    assign drain_data = drain_position[0] ? odd_slot[drain_position[4:1]] : even_slot[drain_position[4:1]];

    always_ff @(posedge clk) begin
      if (rst) ct_we[lane] <= 1'b0;
      else     ct_we[lane] <= draining;
      ct_ant[3*lane +: 3]   <= drain_antenna;
      ct_band[5*lane +: 5]  <= {drain_position[0], bitrev4(drain_position[4:1])};
      ct_data[36*lane +: 36] <= out_mask[8*BANK + int'(drain_antenna)] ? drain_data : 36'd0;
    end

  end

  // the last write of a hop is antenna 7, band 31
  always_ff @(posedge clk) begin
    if (rst) hop_done <= 1'b0;
    else     hop_done <= ct_we[1] && ct_ant[5:3] == 3'd7 && ct_band[9:5] == 5'd31;
  end

  assign ct_hop  = out_hop;
  assign ct_mask = out_mask;

endmodule
