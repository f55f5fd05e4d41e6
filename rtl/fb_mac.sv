// Prototype dot products of the filter banks on six time-shared complex multiply-accumulate
// lanes. Lane k of group g owns tap RAM (g, k), which holds antennas k, k + 3 and k + 6 of the
// hops the bank gives that group, so each lane reads its own RAM and no multiplexer sits in
// front of the multipliers. Each start begins a 12-clock period of three 4-clock slots, one
// antenna of each lane a slot (lane 2 idles in the last), and in step i of a slot every lane
// of group g takes age 2i + (g xor odd_first), so one coefficient serves the whole group.
// Lane k runs k clocks behind lane 0, which lets the three sums of a slot leave one a clock
// straight from the adders. The tap RAMs read through the block's output register, so a word
// reaches its multiplier two clocks after its address.
module fb_mac
  import nuller_pkg::*;
#(
  parameter int DATA_BITS = 12,
  parameter int TAG_BITS  = 4,
  parameter int SUM_BITS  = DATA_BITS + COEF_BITS + 2
) (
  input  logic                          clk,
  input  logic                          rst,
  // tap RAM writes, one word per group and clock, at row write_row + antenna / 3
  input  logic [1:0]                    write_enable,
  input  logic [2:0]                    write_antenna,
  input  logic [2*5-1:0]                write_row,
  input  logic [3:0]                    write_index,
  input  logic [2*2*DATA_BITS-1:0]      write_data,
  // period, with everything but tag held from the clock after start to the end of the period
  input  logic                          start,
  input  logic [TAG_BITS-1:0]           tag,
  input  logic [3:0]                    read_index,
  input  logic [3:0]                    coef_index,
  input  logic                          odd_first,
  input  logic [7:0]                    live,
  input  logic [2*4*5-1:0]              row_base,
  output logic                          sum_valid,
  output logic [2:0]                    sum_antenna,
  output logic [TAG_BITS-1:0]           sum_tag,
  output logic signed [SUM_BITS-1:0]    even_re,
  output logic signed [SUM_BITS-1:0]    even_im,
  output logic signed [SUM_BITS-1:0]    odd_re,
  output logic signed [SUM_BITS-1:0]    odd_im
);

  localparam int WORD_BITS    = 2 * DATA_BITS;
  localparam int PRODUCT_BITS = COEF_BITS + DATA_BITS;

  // period counter
  logic                reading;
  logic [3:0]          count;
  logic [1:0]          slot, step;
  logic [TAG_BITS-1:0] held_tag;

  assign slot = count[3:2];
  assign step = count[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      count   <= '0;
    end else if (start) begin
      reading <= 1'b1;
      count   <= '0;
    end else if (reading) begin
      reading <= count != 4'd11;
      count   <= count + 4'd1;
    end
    if (start) held_tag <= tag;
  end

  // write lane antenna mod 3 at row antenna / 3
  logic [1:0] write_lane, write_slot;

  always_comb begin
    case (write_antenna)
      3'd0, 3'd1, 3'd2: write_slot = 2'd0;
      3'd3, 3'd4, 3'd5: write_slot = 2'd1;
      default:          write_slot = 2'd2;
    endcase
    write_lane = 2'(write_antenna - {write_slot, 1'b0} - {1'b0, write_slot});
  end

  // lane 0 of each group: age, RAM address, coefficient address
  logic [4:0] base [2][4];
  logic [2:0] age [2];
  logic [8:0] address [2];
  logic       enable [2];
  logic       zero [2];
  logic [6:0] coef_address [2];

  always_comb
    for (int g = 0; g < 2; g++)
      for (int i = 0; i < 4; i++) base[g][i] = row_base[5*(4*g + i) +: 5];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      age[g]          = {step, 1'(g) ^ odd_first};
      address[g]      = {base[g][step] + {3'd0, slot}, read_index};
      enable[g]       = reading;
      zero[g]         = reading && !live[age[g]];
      coef_address[g] = {age[g], coef_index};
    end
  end

  // coefficients, one per group
  logic [COEF_BITS-1:0] group_coef [2];

  fb_coef coefficients (
    .clk,
    .address_a(coef_address[0]), .address_b(coef_address[1]),
    .coef_a(group_coef[0]), .coef_b(group_coef[1])
  );

  // An age that is not live gets a zero coefficient, because its tap RAM words are stale
  // after a reset. The RAM's own output reset is left alone, since with the output register
  // on it may also clear the block's read latch.
  logic                 zero_held [2];
  logic [COEF_BITS-1:0] coef_held [2];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      zero_held[g] <= zero[g];
      coef_held[g] <= zero_held[g] ? '0 : group_coef[g];
    end
  end

  // lanes 1 and 2 repeat lane 0 one and two clocks later
  logic [8:0]           address_delay [2][2];
  logic                 enable_delay [2][2];
  logic [COEF_BITS-1:0] coef_delay [2][2];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      address_delay[g][0] <= address[g];
      enable_delay[g][0]  <= enable[g];
      coef_delay[g][0]    <= coef_held[g];
      address_delay[g][1] <= address_delay[g][0];
      enable_delay[g][1]  <= enable_delay[g][0];
      coef_delay[g][1]    <= coef_delay[g][0];
    end
  end

  // Step control. valid_pipe[d] and last_pipe[d] are a read and a step 3 read of lane 0
  // d + 1 clocks ago. The product of lane k reaches its adder at d = k + 3, and the adder
  // output of a step 3 product is the sum of the slot.
  logic [5:0]          valid_pipe, last_pipe;
  logic [1:0]          slot_pipe [6];
  logic [TAG_BITS-1:0] tag_pipe [6];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:0], reading};
      last_pipe  <= {last_pipe[4:0], reading && step == 2'd3};
    end
    slot_pipe[0] <= slot;
    tag_pipe[0]  <= held_tag;
    for (int d = 1; d < 6; d++) begin
      slot_pipe[d] <= slot_pipe[d-1];
      tag_pipe[d]  <= tag_pipe[d-1];
    end
  end

  // Tap RAMs, products and sums. The accumulator clears on the step 3 product and whenever
  // no product comes, so a slot starts from zero without a multiplexer in front of the
  // adder, and the slot's sum is taken from the adder output.
  logic signed [SUM_BITS-1:0] total_re [2][3], total_im [2][3];

  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar k = 0; k < 3; k++) begin : g_lane
      logic [8:0]                     lane_address;
      logic                           lane_enable;
      logic [COEF_BITS-1:0]           lane_coef;
      logic [WORD_BITS-1:0]           word;
      logic signed [PRODUCT_BITS-1:0] product_re, product_im;

      if (k == 0) begin : g_first
        assign lane_address = address[g];
        assign lane_enable  = enable[g];
        assign lane_coef    = coef_held[g];
      end else begin : g_later
        assign lane_address = address_delay[g][k-1];
        assign lane_enable  = enable_delay[g][k-1];
        assign lane_coef    = coef_delay[g][k-1];
      end

      fb_tap_ram #(.WIDTH(WORD_BITS)) taps (
        .clk,
        .write_enable(write_enable[g] && write_lane == 2'(k)),
        .write_address({write_row[5*g +: 5] + {3'd0, write_slot}, write_index}),
        .write_data(write_data[WORD_BITS*g +: WORD_BITS]),
        .read_enable(lane_enable),
        .read_address(lane_address),
        .read_data(word)
      );

      fb_mult #(.A_WIDTH(COEF_BITS), .B_WIDTH(DATA_BITS)) real_part (
        .clk, .a(lane_coef), .b(word[WORD_BITS-1:DATA_BITS]), .p(product_re));
      fb_mult #(.A_WIDTH(COEF_BITS), .B_WIDTH(DATA_BITS)) imag_part (
        .clk, .a(lane_coef), .b(word[DATA_BITS-1:0]), .p(product_im));

      logic signed [SUM_BITS-1:0] acc_re, acc_im;

      assign total_re[g][k] = acc_re + SUM_BITS'(product_re);
      assign total_im[g][k] = acc_im + SUM_BITS'(product_im);

      always_ff @(posedge clk) begin
        if (last_pipe[k+3] || !valid_pipe[k+3]) begin
          acc_re <= '0;
          acc_im <= '0;
        end else begin
          acc_re <= total_re[g][k];
          acc_im <= total_im[g][k];
        end
      end
    end
  end

  // one lane finishes a clock
  logic       finishing;
  logic [1:0] finish_lane;
  logic [1:0] finish_slot;
  logic [3:0] finish_antenna;

  always_comb begin
    finishing   = 1'b0;
    finish_lane = '0;
    for (int k = 0; k < 3; k++)
      if (last_pipe[k+3]) begin
        finishing   = 1'b1;
        finish_lane = 2'(k);
      end
    finish_slot    = slot_pipe[3 + int'(finish_lane)];
    finish_antenna = {1'b0, finish_slot, 1'b0} + {2'b00, finish_slot} + {2'b00, finish_lane};
  end

  always_ff @(posedge clk) begin
    if (rst) sum_valid <= 1'b0;
    else     sum_valid <= finishing && finish_antenna < 4'd8;
    sum_antenna <= finish_antenna[2:0];
    sum_tag     <= tag_pipe[3 + int'(finish_lane)];
    even_re     <= total_re[0][finish_lane];
    even_im     <= total_im[0][finish_lane];
    odd_re      <= total_re[1][finish_lane];
    odd_im      <= total_im[1][finish_lane];
  end

endmodule
