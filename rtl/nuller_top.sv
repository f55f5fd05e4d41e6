// Top level of the nuller: pins, clocks and the datapath chain from the two
// front-end links through analysis, covariance, eigen solver, projection and
// synthesis to the baseband link, with the SPI register port and capture.
module nuller_top
  import nuller_pkg::*;
(
    input  logic       ref_clk,
    input  logic       rst_n,
    input  logic       trig_in,

    input  logic       fea_clk_p,
    input  logic       fea_frame_p,
    input  logic [3:0] fea_data_p,
    input  logic       feb_clk_p,
    input  logic       feb_frame_p,
    input  logic [3:0] feb_data_p,

    output logic       bb_clk_p,
    output logic       bb_frame_p,
    output logic [7:0] bb_data_p,

    input  logic       spi_sclk,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       irq_n
);

  // clocks and resets
  logic clk_core, clk_eigen, clk_tx_edge, clk_tx90_edge, clk_tx90;
  logic clk_rx_a_edge, clk_rx_a, clk_rx_b_edge, clk_rx_b;
  // core reset copies, one per unit
  localparam int RESET_TOP = 0, RESET_FRONTEND = 1, RESET_ANALYSIS_A = 2, RESET_ANALYSIS_B = 3,
                 RESET_TURN_IN = 4, RESET_DETECTOR = 5, RESET_COVARIANCE = 6, RESET_EIGEN = 7,
                 RESET_PROJECTOR = 8, RESET_TURN_OUT = 9, RESET_SYNTHESIS_A = 10, RESET_SYNTHESIS_B = 11,
                 RESET_TRANSMITTER = 12, RESET_CAPTURE = 13, RESET_REGISTERS = 14,
                 RESET_TRAINING_A = 15, RESET_TRAINING_B = 16, RESET_COPIES = 17;
  logic [RESET_COPIES-1:0] rst_core;
  logic rst_device_core, rst_eigen, rst_rx_a, rst_rx_b;
  // the lock reaches the datapath through the device reset; the transmit
  // gearing resets with the core and only its pattern generator with rst_tx
  /* verilator lint_off UNUSEDSIGNAL */
  logic pll_locked;
  /* verilator lint_on UNUSEDSIGNAL */
  logic rst_tx;
  logic [1:0] rx_eclk_stop, rx_div_reset;
  logic cmd_core_reset, cmd_eigen_reset, cmd_link_a_reset, cmd_link_b_reset;
  logic cmd_capture_arm, cmd_capture_trigger;
  logic [1:0] cmd_pattern_on, cmd_pattern_off, cmd_train_start, cmd_delay_set;
  logic [2:0] cmd_delay_pair;
  logic [6:0] cmd_delay_value;
  logic eig_reset;

  clock_reset #(.CORE_RESET_COPIES(RESET_COPIES)) clocks (
      .ref_clk(ref_clk),
      .rst_n(rst_n),
      .fea_clk(fea_clk_p),
      .feb_clk(feb_clk_p),
      .core_reset_request(cmd_core_reset),
      .eigen_reset_request(eig_reset),
      .rx_a_stop(rx_eclk_stop[0]),
      .rx_a_divider_reset(rx_div_reset[0]),
      .rx_b_stop(rx_eclk_stop[1]),
      .rx_b_divider_reset(rx_div_reset[1]),
      .clk_core(clk_core),
      .clk_eigen(clk_eigen),
      .clk_tx_edge(clk_tx_edge),
      .clk_tx90_edge(clk_tx90_edge),
      .clk_tx90(clk_tx90),
      .clk_rx_a_edge(clk_rx_a_edge),
      .clk_rx_a(clk_rx_a),
      .clk_rx_b_edge(clk_rx_b_edge),
      .clk_rx_b(clk_rx_b),
      .pll_locked(pll_locked),
      .rst_device_core(rst_device_core),
      .rst_core(rst_core),
      .rst_eigen(rst_eigen),
      .rst_rx_a(rst_rx_a),
      .rst_rx_b(rst_rx_b),
      .rst_tx(rst_tx)
  );

  // Configuration leaves the register file through two register stages so
  // the placer can spread it over the die. Every setting is sampled at a hop
  // or window boundary, so two clocks of delay change nothing.
  logic [11:0] reg_cfg_window_hops;
  logic [3:0]  reg_cfg_iterations;
  logic [15:0] reg_cfg_thresh_on, reg_cfg_thresh_off;
  logic [5:0]  reg_cfg_floor_rank;
  logic [31:0] reg_cfg_force_on, reg_cfg_force_off;
  logic [15:0] reg_cfg_ant_enable;
  logic [9:0]  reg_cfg_ab_offset;
  logic        reg_cfg_ab_offset_valid;
  logic [3:0]  reg_cfg_forget_shift;
  logic        reg_cfg_bb_pattern;
  logic [149:0] cfg_stage [2];
  always_ff @(posedge clk_core) begin
    cfg_stage[0] <= {reg_cfg_window_hops, reg_cfg_iterations, reg_cfg_thresh_on, reg_cfg_thresh_off,
                     reg_cfg_floor_rank, reg_cfg_force_on, reg_cfg_force_off, reg_cfg_ant_enable,
                     reg_cfg_ab_offset, reg_cfg_ab_offset_valid, reg_cfg_forget_shift, reg_cfg_bb_pattern};
    cfg_stage[1] <= cfg_stage[0];
  end

  logic [11:0] cfg_window_hops;
  logic [3:0]  cfg_iterations;
  logic [15:0] cfg_thresh_on, cfg_thresh_off;
  logic [5:0]  cfg_floor_rank;
  logic [31:0] cfg_force_on, cfg_force_off;
  logic [15:0] cfg_ant_enable;
  logic [9:0]  cfg_ab_offset;
  logic        cfg_ab_offset_valid;
  logic [3:0]  cfg_forget_shift;
  logic        cfg_bb_pattern;
  logic [31:0] cfg_capture_ctrl;
  logic [3:0]  cfg_capture_page;
  assign {cfg_window_hops, cfg_iterations, cfg_thresh_on, cfg_thresh_off, cfg_floor_rank, cfg_force_on,
          cfg_force_off, cfg_ant_enable, cfg_ab_offset, cfg_ab_offset_valid, cfg_forget_shift,
          cfg_bb_pattern} = cfg_stage[1];

  // front end
  logic [31:0]  link_status;
  logic [1:0]   slip_event, clock_loss_event, frame_error_event;
  // hop control copies: analysis bank A, analysis bank B, top level
  logic [2:0]        in_valid;
  logic [2:0][3:0]   in_index;
  logic [2:0][31:0]  in_hop;
  logic [383:0] in_data;
  logic [2:0][15:0] in_mask;
  logic [1:0]    train_ready, train_refused;
  logic [63:0]   train_status, map_word;
  logic [319:0]  pair_status;
  logic [4:0]    map_address;
  logic [79:0]   prbs_errors;

  frontend #(.COPIES(3)) frontend (
      .clk(clk_core),
      .rst(rst_core[RESET_FRONTEND]),
      .rst_training({rst_core[RESET_TRAINING_B], rst_core[RESET_TRAINING_A]}),
      .rst_device(rst_device_core),
      .fea_data_p(fea_data_p),
      .fea_frame_p(fea_frame_p),
      .feb_data_p(feb_data_p),
      .feb_frame_p(feb_frame_p),
      .rx_eclk({clk_rx_b_edge, clk_rx_a_edge}),
      .rx_clk({clk_rx_b, clk_rx_a}),
      .rx_rst({rst_rx_b, rst_rx_a}),
      .rx_eclk_stop(rx_eclk_stop),
      .rx_div_reset(rx_div_reset),
      .ant_enable(cfg_ant_enable),
      .ab_offset({cfg_ab_offset_valid, 21'd0, cfg_ab_offset}),
      .link_reset({cmd_link_b_reset, cmd_link_a_reset}),
      .link_status(link_status),
      .slip_event(slip_event),
      .clock_loss_event(clock_loss_event),
      .frame_error_event(frame_error_event),
      .pattern_on(cmd_pattern_on),
      .pattern_off(cmd_pattern_off),
      .train_start(cmd_train_start),
      .delay_set(cmd_delay_set),
      .delay_pair(cmd_delay_pair),
      .delay_value(cmd_delay_value),
      .map_address(map_address),
      .train_ready(train_ready),
      .train_refused(train_refused),
      .train_status(train_status),
      .pair_status(pair_status),
      .map_word(map_word),
      .prbs_errors(prbs_errors),
      .in_valid(in_valid),
      .in_index(in_index),
      .in_hop(in_hop),
      .in_data(in_data),
      .in_mask(in_mask)
  );

  // analysis banks
  logic [1:0]  a_we, b_we;
  logic [5:0]  a_ant, b_ant;
  logic [9:0]  a_band, b_band;
  logic [71:0] a_data, b_data;
  logic [31:0] a_hop, b_hop;
  logic [15:0] a_mask, b_mask;
  logic        a_done, b_done;

  analysis_bank #(.BANK(0)) analysis_a (
      .clk(clk_core), .rst(rst_core[RESET_ANALYSIS_A]),
      .in_valid(in_valid[0]), .in_index(in_index[0]), .in_hop(in_hop[0]),
      .in_data(in_data[191:0]), .in_mask(in_mask[0]),
      .ct_we(a_we), .ct_ant(a_ant), .ct_band(a_band), .ct_data(a_data),
      .ct_hop(a_hop), .ct_mask(a_mask), .hop_done(a_done)
  );

  analysis_bank #(.BANK(1)) analysis_b (
      .clk(clk_core), .rst(rst_core[RESET_ANALYSIS_B]),
      .in_valid(in_valid[1]), .in_index(in_index[1]), .in_hop(in_hop[1]),
      .in_data(in_data[383:192]), .in_mask(in_mask[1]),
      .ct_we(b_we), .ct_ant(b_ant), .ct_band(b_band), .ct_data(b_data),
      .ct_hop(b_hop), .ct_mask(b_mask), .hop_done(b_done)
  );

  // antenna-to-band corner turn
  localparam int VECTOR_WIDTH = 2 * BAND_BITS * ANTENNAS;
  logic                    hop_next;
  logic [31:0]             next_hop;
  // hand-over copies: covariance, eigen crossing, projection
  localparam int READY_COVARIANCE = 0, READY_EIGEN = 1, READY_PROJECTOR = 2;
  logic [2:0]              hop_ready_copy;
  logic [2:0][31:0]        ready_hop_copy;
  logic [2:0]              ready_half_copy;
  logic [2:0][15:0]        ready_mask_copy;

  logic                    c_rd_en, c_rd_half, p_rd_en, p_rd_half;
  logic [4:0]              c_rd_band, p_rd_band;
  logic [VECTOR_WIDTH-1:0] c_rd_vec, p_rd_vec;

  corner_turn_in #(.COPIES(3)) turn_in (
      .clk(clk_core), .rst(rst_core[RESET_TURN_IN]),
      .a_we(a_we), .a_ant(a_ant), .a_band(a_band), .a_data(a_data),
      .a_hop(a_hop), .a_mask(a_mask), .a_done(a_done),
      .b_we(b_we), .b_ant(b_ant), .b_band(b_band), .b_data(b_data),
      .b_hop(b_hop), .b_mask(b_mask), .b_done(b_done),
      .hop_next(hop_next), .next_hop(next_hop),
      .hop_ready(hop_ready_copy), .ready_hop(ready_hop_copy), .ready_half(ready_half_copy),
      .ready_mask(ready_mask_copy),
      .c_rd_en(c_rd_en), .c_rd_half(c_rd_half), .c_rd_band(c_rd_band), .c_rd_vec(c_rd_vec),
      .p_rd_en(p_rd_en), .p_rd_half(p_rd_half), .p_rd_band(p_rd_band), .p_rd_vec(p_rd_vec)
  );

  // detector and window control
  logic              win_first, win_last;
  logic [15:0]       win_number, win_number_next;
  logic [3:0]        win_iterations;
  logic [11:0]       win_hops;
  logic [3:0]        win_forget;
  logic [SLOTS-1:0]  slot_used, slot_new;
  logic [5*SLOTS-1:0] slot_band;
  logic [31:0]       band_flagged, band_unslotted, noise_floor, window_count;
  logic [32*32-1:0]  band_energy;
  logic              unslotted_event, new_band_event, decision_late;
  logic              energy_rd;
  logic [4:0]        energy_band;

  band_detector detector (
      .clk(clk_core), .rst(rst_core[RESET_DETECTOR]),
      .hop_next(hop_next), .next_hop(next_hop),
      .input_hop_start(in_valid[2] && in_index[2] == 4'd0),
      .energy_rd(energy_rd), .energy_band(energy_band), .p_rd_vec(p_rd_vec),
      .cfg_window_hops(cfg_window_hops), .cfg_iterations(cfg_iterations),
      .cfg_forget_shift(cfg_forget_shift),
      .cfg_thresh_on(cfg_thresh_on), .cfg_thresh_off(cfg_thresh_off),
      .cfg_floor_rank(cfg_floor_rank), .cfg_force_on(cfg_force_on), .cfg_force_off(cfg_force_off),
      .win_first(win_first), .win_last(win_last), .win_number(win_number),
      .win_number_next(win_number_next),
      .win_iterations(win_iterations), .win_hops(win_hops), .win_forget(win_forget),
      .slot_used(slot_used), .slot_new(slot_new), .slot_band(slot_band),
      .band_flagged(band_flagged), .band_unslotted(band_unslotted),
      .noise_floor(noise_floor), .band_energy(band_energy), .window_count(window_count),
      .unslotted_event(unslotted_event), .new_band_event(new_band_event),
      .decision_late(decision_late)
  );

  // covariance accumulator
  logic         ro_valid, ro_ready;
  logic [107:0] ro_data;
  logic         ro_error;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         ro_start, ro_done;
  /* verilator lint_on UNUSEDSIGNAL */

  cov_accumulator covariance (
      .clk(clk_core), .rst(rst_core[RESET_COVARIANCE]),
      .hop_ready(hop_ready_copy[READY_COVARIANCE]), .ready_hop(ready_hop_copy[READY_COVARIANCE]),
      .ready_mask(ready_mask_copy[READY_COVARIANCE]),
      .win_first(win_first), .win_last(win_last), .win_number(win_number),
      .win_iterations(win_iterations), .win_hops(win_hops), .win_forget(win_forget),
      .slot_used(slot_used), .slot_new(slot_new), .slot_band(slot_band),
      .rd_en(c_rd_en), .rd_half(c_rd_half), .rd_band(c_rd_band), .rd_vec(c_rd_vec),
      .ro_valid(ro_valid), .ro_data(ro_data), .ro_ready(ro_ready),
      .eig_reset(eig_reset),
      .ro_start(ro_start), .ro_done(ro_done), .ro_error(ro_error)
  );

  // eigen crossing and solver
  logic [SLOTS-1:0]          vec_valid;
  logic [5*SLOTS-1:0]        vec_band;
  logic [ANTENNAS*SLOTS-1:0] vec_mask;
  logic [2:0]                vec_rd_slot;
  logic [3:0]                vec_rd_ant;
  logic [2*VECTOR_BITS-1:0]  vec_rd_data;
  logic                      late_solve;
  logic [107:0]              cov_data;
  logic                      cov_valid, cov_ready, store_ready;
  logic                      vw_en, set_done;
  logic [2:0]                vw_slot;
  logic [3:0]                vw_ant;
  logic [35:0]               vw_data;
  logic [7:0]                set_valid;
  logic [39:0]               set_band;
  logic [15:0]               set_window, set_mask;

  eigen_crossing eigen (
      .clk(clk_core), .rst(rst_core[RESET_EIGEN]),
      .eig_reset_cmd(cmd_eigen_reset), .eig_reset(eig_reset),
      .ro_data(ro_data), .ro_valid(ro_valid), .ro_ready(ro_ready),
      .hop_ready(hop_ready_copy[READY_EIGEN]), .win_first(win_first), .win_number(win_number),
      .win_number_next(win_number_next),
      .vec_valid(vec_valid), .vec_band(vec_band), .vec_mask(vec_mask),
      .vec_rd_slot(vec_rd_slot), .vec_rd_ant(vec_rd_ant), .vec_rd_data(vec_rd_data),
      .late_solve(late_solve),
      .eig_clk(clk_eigen), .eig_rst(rst_eigen),
      .cov_data(cov_data), .cov_valid(cov_valid), .cov_ready(cov_ready),
      .store_ready(store_ready),
      .vw_en(vw_en), .vw_slot(vw_slot), .vw_ant(vw_ant), .vw_data(vw_data),
      .set_done(set_done), .set_valid(set_valid), .set_band(set_band),
      .set_window(set_window), .set_mask(set_mask)
  );

  eigen_solver solver (
      .clk(clk_eigen), .rst(rst_eigen),
      .cov_data(cov_data), .cov_valid(cov_valid), .cov_ready(cov_ready),
      .store_ready(store_ready),
      .vw_en(vw_en), .vw_slot(vw_slot), .vw_ant(vw_ant), .vw_data(vw_data),
      .set_done(set_done), .set_valid(set_valid), .set_band(set_band),
      .set_window(set_window), .set_mask(set_mask)
  );

  // projection
  logic                    y_we, y_done;
  logic [4:0]              y_band;
  logic [31:0]             y_hop;
  logic [VECTOR_WIDTH-1:0] y_vec;
  logic [SLOTS-1:0]        vec_in_use;

  projection projector (
      .clk(clk_core), .rst(rst_core[RESET_PROJECTOR]),
      .hop_ready(hop_ready_copy[READY_PROJECTOR]), .ready_hop(ready_hop_copy[READY_PROJECTOR]),
      .ready_half(ready_half_copy[READY_PROJECTOR]), .ready_mask(ready_mask_copy[READY_PROJECTOR]),
      .slot_used(slot_used), .slot_band(slot_band),
      .vec_valid(vec_valid), .vec_band(vec_band), .vec_mask(vec_mask),
      .vec_rd_slot(vec_rd_slot), .vec_rd_ant(vec_rd_ant), .vec_rd_data(vec_rd_data),
      .p_rd_en(p_rd_en), .p_rd_half(p_rd_half), .p_rd_band(p_rd_band), .p_rd_vec(p_rd_vec),
      .energy_rd(energy_rd), .energy_band(energy_band),
      .y_we(y_we), .y_band(y_band), .y_hop(y_hop), .y_vec(y_vec), .y_done(y_done),
      .vec_in_use(vec_in_use)
  );

  // band-to-antenna corner turn
  // hop hand-over copies: synthesis bank A, synthesis bank B, top level
  logic [2:0]       out_hop_ready;
  logic [2:0][31:0] out_ready_hop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        out_ready_half;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  ct_rd_en, ct_rd_half;
  logic [11:0] ct_rd_ant;
  logic [19:0] ct_rd_band;
  logic [143:0] ct_rd_data;

  corner_turn_out #(.COPIES(3)) turn_out (
      .clk(clk_core), .rst(rst_core[RESET_TURN_OUT]),
      .y_we(y_we), .y_band(y_band), .y_hop(y_hop), .y_vec(y_vec), .y_done(y_done),
      .hop_ready(out_hop_ready), .ready_hop(out_ready_hop), .ready_half(out_ready_half),
      .rd_en(ct_rd_en), .rd_half(ct_rd_half), .rd_ant(ct_rd_ant), .rd_band(ct_rd_band),
      .rd_data(ct_rd_data)
  );

  // synthesis banks, one read port per lane of four antennas
  logic [1:0]   sa_rd_en, sb_rd_en;
  logic         sa_rd_half, sb_rd_half;
  logic [5:0]   sa_rd_ant, sb_rd_ant;
  logic [9:0]   sa_rd_band, sb_rd_band;
  logic [1:0]   out_valid;
  logic [7:0]   out_index;
  logic [383:0] out_data;

  assign ct_rd_en   = {sb_rd_en, sa_rd_en};
  assign ct_rd_half = {{2{sb_rd_half}}, {2{sa_rd_half}}};
  assign ct_rd_ant  = {sb_rd_ant, sa_rd_ant};
  assign ct_rd_band = {sb_rd_band, sa_rd_band};

  synthesis_bank synthesis_a (
      .clk(clk_core), .rst(rst_core[RESET_SYNTHESIS_A]),
      .hop_ready(out_hop_ready[0]), .ready_hop(out_ready_hop[0]),
      .rd_en(sa_rd_en), .rd_half(sa_rd_half), .rd_ant(sa_rd_ant), .rd_band(sa_rd_band),
      .rd_data(ct_rd_data[71:0]),
      .out_valid(out_valid[0]), .out_index(out_index[3:0]), .out_data(out_data[191:0])
  );

  synthesis_bank synthesis_b (
      .clk(clk_core), .rst(rst_core[RESET_SYNTHESIS_B]),
      .hop_ready(out_hop_ready[1]), .ready_hop(out_ready_hop[1]),
      .rd_en(sb_rd_en), .rd_half(sb_rd_half), .rd_ant(sb_rd_ant), .rd_band(sb_rd_band),
      .rd_data(ct_rd_data[143:72]),
      .out_valid(out_valid[1]), .out_index(out_index[7:4]), .out_data(out_data[383:192])
  );

  // baseband transmitter
  tx_link #(.DELAY_CLOCKS(29)) transmitter (
      .clk(clk_core), .rst(rst_core[RESET_TRANSMITTER]), .rst_pattern(rst_tx), .pattern(cfg_bb_pattern),
      .tx_eclk(clk_tx_edge), .tx_eclk90(clk_tx90_edge), .tx_sclk90(clk_tx90),
      .out_valid(out_valid), .out_index(out_index), .out_data(out_data),
      .bb_data_p(bb_data_p), .bb_frame_p(bb_frame_p), .bb_clk_p(bb_clk_p)
  );

  // SPI register port
  logic        req_toggle, req_write, ack_toggle;
  logic [14:0] req_address;
  logic [31:0] req_wdata, ack_rdata;
  logic        miso, miso_oe, error_toggle, ack_error;

  spi_port spi (
      .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
      .spi_miso(miso), .spi_miso_oe(miso_oe),
      .req_toggle(req_toggle), .req_write(req_write), .req_address(req_address),
      .req_wdata(req_wdata), .ack_toggle(ack_toggle), .ack_rdata(ack_rdata),
      .ack_error(ack_error), .error_toggle(error_toggle)
  );

  assign spi_miso = miso_oe ? miso : 1'bz;

  // status views
  logic [15:0] excluded;
  logic [15:0] previous_mask;
  logic        antenna_lost;
  logic [8*11-1:0] slot_status;

  always_comb begin
    excluded = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (vec_in_use[slot]) excluded |= ~vec_mask[slot*ANTENNAS +: ANTENNAS];
    for (int slot = 0; slot < SLOTS; slot++)
      slot_status[slot*11 +: 11] = {slot_new[slot], vec_in_use[slot], slot_used[slot], 3'd0,
                                    slot_band[slot*5 +: 5]};
  end

  logic [31:0] ant_valid_status;
  always_ff @(posedge clk_core) ant_valid_status <= {in_mask[2] & excluded, in_mask[2]};

  always_ff @(posedge clk_core) begin
    antenna_lost <= 1'b0;
    if (rst_core[RESET_TOP]) begin
      previous_mask <= '0;
    end else if (in_valid[2] && in_index[2] == 4'd0) begin
      previous_mask <= in_mask[2];
      antenna_lost  <= |(previous_mask & ~in_mask[2]);
    end
  end

  // capture
  logic        cap_rd_en;
  logic [10:0] cap_rd_address;
  logic [23:0] cap_rd_data;
  logic [1:0]  capture_state;
  logic [31:0] capture_trigger;
  logic        capture_done;

  // Output sample numbers. The synthesis banks start a hop's sixteen outputs
  // 242 clocks after its hop_ready, when the next hop_ready has already come,
  // so a block takes the hop number of the hand-over before the latest one.
  logic [31:0] latest_hop, previous_hop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] synthesis_hop;
  /* verilator lint_on UNUSEDSIGNAL */
  always_ff @(posedge clk_core) begin
    if (rst_core[RESET_TOP]) begin
      latest_hop    <= '0;
      previous_hop  <= '0;
      synthesis_hop <= '0;
    end else begin
      if (out_hop_ready[2]) begin
        latest_hop   <= out_ready_hop[2];
        previous_hop <= latest_hop;
      end
      if (out_valid[0] && out_index[3:0] == 4'd0)
        synthesis_hop <= previous_hop;
    end
  end

  // Both streams reach the capture buffer through two register stages,
  // because the input stream comes from the left side of the die and the
  // output stream from the right. Sample numbers travel with the data.
  logic [1:0]   cap_in_valid, cap_out_valid;
  logic [31:0]  cap_in_sample [2];
  logic [31:0]  cap_out_sample [2];
  logic [383:0] cap_in_data [2];
  logic [383:0] cap_out_data [2];
  always_ff @(posedge clk_core) begin
    cap_in_valid      <= {cap_in_valid[0], in_valid[2]};
    cap_in_sample[0]  <= {in_hop[2][27:0], in_index[2]};
    cap_in_sample[1]  <= cap_in_sample[0];
    cap_in_data[0]    <= in_data;
    cap_in_data[1]    <= cap_in_data[0];
    cap_out_valid     <= {cap_out_valid[0], out_valid[0]};
    cap_out_sample[0] <= {(out_index[3:0] == 4'd0 ? previous_hop[27:0] : synthesis_hop[27:0]), 4'd15}
                         + 32'(out_index[3:0]);
    cap_out_sample[1] <= cap_out_sample[0];
    cap_out_data[0]   <= out_data;
    cap_out_data[1]   <= cap_out_data[0];
  end

  capture capture_unit (
      .clk(clk_core), .rst(rst_core[RESET_CAPTURE]),
      .cfg_capture_ctrl(cfg_capture_ctrl), .cfg_capture_page(cfg_capture_page),
      .cmd_arm(cmd_capture_arm), .cmd_trigger(cmd_capture_trigger),
      .trig_in(trig_in), .ev_new_band(new_band_event), .ev_unslotted(unslotted_event),
      .in_valid(cap_in_valid[1]), .in_sample(cap_in_sample[1]), .in_data(cap_in_data[1]),
      .out_valid(cap_out_valid[1]), .out_sample(cap_out_sample[1]), .out_data(cap_out_data[1]),
      .rd_en(cap_rd_en), .rd_address(cap_rd_address), .rd_data(cap_rd_data),
      .state(capture_state), .trigger_sample(capture_trigger), .done(capture_done)
  );

  // Work not finished in time: a late solve, a late detector decision or a
  // covariance readout overtaken by the next window. Only the first can occur
  // with a window the register file accepts.
  logic late_work, readout_error_seen;
  always_ff @(posedge clk_core) begin
    if (rst_core[RESET_TOP]) begin
      late_work          <= 1'b0;
      readout_error_seen <= 1'b0;
    end else begin
      late_work          <= late_solve || decision_late || (ro_error && !readout_error_seen);
      readout_error_seen <= ro_error;
    end
  end

  // Status reaches the register file through a register of its own, so no
  // path runs from a unit across the die into the read multiplexer.
  logic [31:0]      status_link, status_flagged, status_unslotted, status_floor, status_windows;
  logic [31:0]      status_trigger;
  logic [8*11-1:0]  status_slots;
  logic [32*32-1:0] status_energy;
  logic [1:0]       status_capture;
  logic [1:0]       status_train_ready, train_refused_event;
  logic [63:0]      status_train, status_map;
  logic [319:0]     status_pair;
  logic [79:0]      prbs_error_event;
  always_ff @(posedge clk_core) begin
    status_train_ready  <= train_ready;
    status_map          <= map_word;
    status_train        <= train_status;
    status_pair         <= pair_status;
    train_refused_event <= train_refused;
    prbs_error_event    <= prbs_errors;
    status_link      <= link_status;
    status_flagged   <= band_flagged;
    status_unslotted <= band_unslotted;
    status_floor     <= noise_floor;
    status_windows   <= window_count;
    status_slots     <= slot_status;
    status_energy    <= band_energy;
    status_capture   <= capture_state;
    status_trigger   <= capture_trigger;
  end

  // register file
  logic irq;

  regfile registers (
      .clk(clk_core), .rst_device(rst_device_core), .rst_core(rst_core[RESET_REGISTERS]),
      .req_toggle(req_toggle), .req_write(req_write), .req_address(req_address),
      .req_wdata(req_wdata), .ack_toggle(ack_toggle), .ack_rdata(ack_rdata),
      .ack_error(ack_error), .error_toggle(error_toggle),
      .cfg_window_hops(reg_cfg_window_hops), .cfg_iterations(reg_cfg_iterations),
      .cfg_thresh_on(reg_cfg_thresh_on), .cfg_thresh_off(reg_cfg_thresh_off),
      .cfg_floor_rank(reg_cfg_floor_rank), .cfg_force_on(reg_cfg_force_on), .cfg_force_off(reg_cfg_force_off),
      .cfg_ant_enable(reg_cfg_ant_enable), .cfg_ab_offset(reg_cfg_ab_offset),
      .cfg_ab_offset_valid(reg_cfg_ab_offset_valid), .cfg_forget_shift(reg_cfg_forget_shift),
      .cfg_capture_ctrl(cfg_capture_ctrl), .cfg_capture_page(cfg_capture_page),
      .cfg_bb_pattern(reg_cfg_bb_pattern),
      .cmd_core_reset(cmd_core_reset), .cmd_eigen_reset(cmd_eigen_reset),
      .cmd_link_a_reset(cmd_link_a_reset), .cmd_link_b_reset(cmd_link_b_reset),
      .cmd_capture_arm(cmd_capture_arm), .cmd_capture_trigger(cmd_capture_trigger),
      .cmd_pattern_on(cmd_pattern_on), .cmd_pattern_off(cmd_pattern_off), .cmd_train_start(cmd_train_start),
      .cmd_delay_set(cmd_delay_set), .cmd_delay_pair(cmd_delay_pair), .cmd_delay_value(cmd_delay_value),
      .st_link(status_link), .st_ant_valid(ant_valid_status),
      .st_band_flagged(status_flagged), .st_band_unslotted(status_unslotted),
      .st_noise_floor(status_floor), .st_window_count(status_windows),
      .st_slots(status_slots), .st_band_energy(status_energy),
      .st_capture_state(status_capture), .st_capture_trigger(status_trigger),
      .st_train_ready(status_train_ready), .st_train(status_train), .st_pair(status_pair),
      .st_map(status_map), .map_address(map_address),
      .cap_rd_en(cap_rd_en), .cap_rd_address(cap_rd_address), .cap_rd_data(cap_rd_data),
      .ev_slip_a(slip_event[0]), .ev_slip_b(slip_event[1]),
      .ev_clkloss_a(clock_loss_event[0]), .ev_clkloss_b(clock_loss_event[1]),
      .ev_frame_error_a(frame_error_event[0]), .ev_frame_error_b(frame_error_event[1]),
      .ev_late_solve(late_work), .ev_unslotted(unslotted_event), .ev_new_band(new_band_event),
      .ev_ant_invalid(antenna_lost), .ev_capture_done(capture_done),
      .ev_train_refused(train_refused_event), .ev_prbs_errors(prbs_error_event),
      .irq(irq)
  );

  assign irq_n = irq ? 1'b0 : 1'bz;

endmodule
