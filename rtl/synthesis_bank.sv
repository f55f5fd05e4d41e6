// Synthesis filter bank for eight antennas. On hop_ready it reads bands i and i + 16 of
// each antenna on the two read lanes, transforms them and writes the rotated result z into
// the tap RAMs of fb_mac, the lower half of z to group 0 and the upper half to group 1.
// Every 12 clocks fb_mac forms one output sample of all eight antennas, the even ages from
// the lower halves and the odd ages from the upper halves.
module synthesis_bank
  import nuller_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         hop_ready,
  input  logic [31:0]  ready_hop,
  output logic [1:0]   rd_en,
  output logic         rd_half,
  output logic [5:0]   rd_ant,
  output logic [9:0]   rd_band,
  input  logic [71:0]  rd_data,
  output logic         out_valid,
  output logic [3:0]   out_index,
  output logic [191:0] out_data
);

  // read pass: 8 antennas x 16 pairs
  logic        reading;
  logic [6:0]  read_count;
  logic [31:0] read_hop;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading    <= 1'b0;
      read_count <= '0;
    end else if (hop_ready) begin
      reading    <= 1'b1;
      read_count <= '0;
    end else if (reading) begin
      reading    <= read_count != 7'd127;
      read_count <= read_count + 7'd1;
    end
    if (hop_ready) read_hop <= ready_hop;
  end

  assign rd_en   = {2{reading}};
  assign rd_half = read_hop[0];
  assign rd_ant  = {2{read_count[6:4]}};
  assign rd_band = {1'b1, read_count[3:0], 1'b0, read_count[3:0]};

  // transform, fed two clocks after each read
  logic [1:0]  data_valid;
  logic        fft_valid, fft_first;
  logic [3:0]  fft_pair;
  logic [35:0] fft_lo, fft_hi;

  always_ff @(posedge clk) begin
    if (rst) data_valid <= '0;
    else     data_valid <= {data_valid[0], reading};
  end

  fft32 #(.HALVING(SYNTHESIS_HALVING)) transform (
    .clk, .rst,
    .in_valid(data_valid[1]), .in_lo(rd_data[35:0]), .in_hi(rd_data[71:36]),
    .out_valid(fft_valid), .out_first(fft_first), .out_pair(fft_pair), .out_lo(fft_lo), .out_hi(fft_hi)
  );

  function automatic logic [3:0] bitrev4(input logic [3:0] k);
    return {k[0], k[1], k[2], k[3]};
  endfunction

  // z[t] = Z[t + 1], so Z[u] is written at t = u - 1 and Z[u + 16] at t = u + 15. Every pair
  // holds one word of each half at the same t mod 16, so both are written in the same clock,
  // the lower half (t < 16) to tap group 0 and the upper half to group 1.
  logic [2:0]  write_antenna, write_antenna_d;
  logic [31:0] write_hop;
  logic [4:0]  write_row9, write_row10;
  logic        write_valid;
  logic [3:0]  write_band;
  logic [35:0] write_lower, write_upper;
  logic        z_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_antenna <= '0;
      write_valid   <= 1'b0;
      z_done        <= 1'b0;
    end else begin
      if (fft_valid && fft_pair == 4'd15) write_antenna <= write_antenna + 3'd1;
      write_valid <= fft_valid;
      z_done      <= fft_valid && fft_pair == 4'd15 && write_antenna == 3'd7;
    end
    // fft_first is fft_valid with fft_pair 0 from one register
    if (fft_first && write_antenna == 3'd0) begin
      write_hop   <= read_hop;
      write_row9  <= read_hop == 32'd0 || write_row9 == 5'd24 ? 5'd0 : write_row9 + 5'd3;
      write_row10 <= read_hop == 32'd0 || write_row10 == 5'd27 ? 5'd0 : write_row10 + 5'd3;
    end
    write_antenna_d <= write_antenna;
    write_band      <= bitrev4(fft_pair) - 4'd1;
    write_lower     <= fft_pair == 4'd0 ? fft_hi : fft_lo;
    write_upper     <= fft_pair == 4'd0 ? fft_lo : fft_hi;
  end

  // The hop slots hold only for consecutive hops. Only the low three bits
  // step by one where the hop number follows 2**32 - 1 with 8.
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && fft_valid && fft_pair == 4'd0 && write_antenna == 3'd0 && read_hop != 32'd0 &&
        read_hop[2:0] != write_hop[2:0] + 3'd1)
      $fatal(1, "synthesis_bank: hop %0d follows hop %0d, so the hop slots no longer match", read_hop, write_hop);
`endif

  // Output sequence: 16 samples of 12 clocks. It starts SEND_WAIT clocks after the last z
  // write, which keeps the first output 257 clocks after hop_ready.
  localparam int SEND_WAIT = 65;

  logic        send_start;
  logic [2:0]  send_hop, out_hop;
  logic        send_high, out_high;
  logic [4:0]  send_row9, out_row9, send_row10, out_row10;
  logic        sending;
  logic [3:0]  send_sample;
  logic [3:0]  send_clock;

  fb_wait #(.CLOCKS(SEND_WAIT)) send_wait (.clk, .rst, .trigger(z_done), .done(send_start));

  always_ff @(posedge clk) begin
    if (rst) begin
      sending     <= 1'b0;
      send_sample <= '0;
      send_clock  <= '0;
    end else begin
      if (send_start) begin
        sending     <= 1'b1;
        send_sample <= '0;
        send_clock  <= '0;
      end else if (sending) begin
        send_clock <= send_clock == 4'd11 ? 4'd0 : send_clock + 4'd1;
        if (send_clock == 4'd11) begin
          send_sample <= send_sample + 4'd1;
          sending     <= send_sample != 4'd15;
        end
      end
    end
    if (z_done) begin
      send_hop  <= write_hop[2:0];
      send_high <= write_hop[31:3] != 29'd0;
      send_row9  <= write_row9;
      send_row10 <= write_row10;
    end
    if (send_start) begin
      out_hop   <= send_hop;
      out_high  <= send_high;
      out_row9  <= send_row9;
      out_row10 <= send_row10;
    end
  end

  // One overlap-add period per output sample, starting in clock SUM_CLOCK of the sample. The
  // period of the last sample runs into the next hop, so the hop's rows are taken per period.
  localparam logic [3:0] SUM_CLOCK = 4'd6;

  logic        sum_start;
  logic [3:0]  sum_sample;
  logic [7:0]  sum_live;
  logic [39:0] sum_rows;

  assign sum_start = sending && send_clock == SUM_CLOCK;

  always_ff @(posedge clk) begin
    if (sum_start) begin
      sum_sample <= send_sample;
      for (int j = 0; j < 8; j++) sum_live[j] <= out_high || out_hop >= 3'(j);
      for (int i = 0; i < 4; i++) begin
        logic [5:0] row9, row10;
        row9  = 6'(out_row9) - 6'(6*i);
        row10 = 6'(out_row10) - 6'(6*i + 3);
        sum_rows[5*i +: 5]       <= row9[5] ? 5'(row9 + 6'd27) : row9[4:0];
        sum_rows[5*(4 + i) +: 5] <= row10[5] ? 5'(row10 + 6'd30) : row10[4:0];
      end
    end
  end

  // Tap RAMs in fb_mac, lane k holding antennas k, k + 3 and k + 6 at rows 3 slot + antenna
  // / 3. A hop is written while the last period of the hop before last still reads, so the
  // lower halves (even ages up to 6) have 9 hops live and group 0 keeps hop h in slot h mod
  // 9, and the upper halves (odd ages up to 7) have 10 live and group 1 uses h mod 10. The
  // slot counts restart on hop 0, and hops are consecutive after it.
  logic               sum_valid;
  logic [2:0]         sum_antenna;
  logic [3:0]         sum_tag;
  logic signed [37:0] even_re, even_im, odd_re, odd_im;

  fb_mac #(.DATA_BITS(BAND_BITS), .TAG_BITS(4)) overlap_add (
    .clk, .rst,
    .write_enable({2{write_valid}}), .write_antenna(write_antenna_d),
    .write_row({write_row10, write_row9}), .write_index(write_band),
    .write_data({write_upper, write_lower}),
    .start(sum_start), .tag(send_sample),
    .read_index(sum_sample), .coef_index(sum_sample),
    .odd_first(1'b0), .live(sum_live), .row_base(sum_rows),
    .sum_valid, .sum_antenna, .sum_tag, .even_re, .even_im, .odd_re, .odd_im
  );

  // add the halves, round, saturate
  function automatic logic signed [18:0] output_round(input logic signed [38:0] value);
    return 19'((value + (39'sd1 <<< (OUTPUT_SHIFT - 1))) >>> OUTPUT_SHIFT);
  endfunction

  function automatic logic signed [11:0] output_sat(input logic signed [18:0] value);
    if (value > 19'sd2047) return 12'sd2047;
    if (value < -19'sd2048) return -12'sd2048;
    return value[11:0];
  endfunction

  logic [2:0]         total_valid;
  logic [2:0]         total_antenna [3];
  logic [3:0]         total_sample [3];
  logic signed [38:0] total_re, total_im;
  logic signed [18:0] rounded_re, rounded_im;
  logic [23:0]        y;

  always_ff @(posedge clk) begin
    if (rst) total_valid <= '0;
    else     total_valid <= {total_valid[1:0], sum_valid};
    total_antenna[0] <= sum_antenna;
    total_sample[0]  <= sum_tag;
    for (int d = 1; d < 3; d++) begin
      total_antenna[d] <= total_antenna[d-1];
      total_sample[d]  <= total_sample[d-1];
    end

    total_re   <= 39'(even_re) + 39'(odd_re);
    total_im   <= 39'(even_im) + 39'(odd_im);
    rounded_re <= output_round(total_re);
    rounded_im <= output_round(total_im);
    y          <= {output_sat(rounded_re), output_sat(rounded_im)};
  end

  // collect the eight antennas, then present them together
  logic [167:0] collect;
  logic         last;

  assign last = total_valid[2] && total_antenna[2] == 3'd7;

  always_ff @(posedge clk) begin
    // one compare per slot, because an indexed part-select here became a multiplier
    for (int a = 0; a < 7; a++)
      if (total_valid[2] && total_antenna[2] == 3'(a)) collect[24*a +: 24] <= y;
    if (rst) out_valid <= 1'b0;
    else     out_valid <= last;
    if (last) begin
      out_index <= total_sample[2];
      out_data  <= {y, collect};
    end
  end

endmodule
