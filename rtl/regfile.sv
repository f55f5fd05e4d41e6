// Register file and the core side of the SPI handshake. A toggle of the SPI
// request is seen through a two-flop synchronizer, the access is carried out
// and, for a read, the answer is registered before the acknowledge toggles.
// While the core is in reset the acknowledge follows the request with the
// error word, and on leaving reset the request level is resampled, so a
// request from before the reset is never replayed. Configuration registers
// sit on the device reset and keep their values through a core soft reset.
module regfile
  import nuller_pkg::*;
(
    input  logic          clk,
    input  logic          rst_device,
    input  logic          rst_core,

    // SPI bundle
    input  logic          req_toggle,
    input  logic          req_write,
    input  logic [14:0]   req_address,
    input  logic [31:0]   req_wdata,
    output logic          ack_toggle,
    output logic [31:0]   ack_rdata,
    output logic          ack_error,
    input  logic          error_toggle,

    // configuration
    output logic [11:0]   cfg_window_hops,
    output logic [3:0]    cfg_iterations,
    output logic [15:0]   cfg_thresh_on,
    output logic [15:0]   cfg_thresh_off,
    output logic [5:0]    cfg_floor_rank,
    output logic [31:0]   cfg_force_on,
    output logic [31:0]   cfg_force_off,
    output logic [15:0]   cfg_ant_enable,
    output logic [9:0]    cfg_ab_offset,
    output logic          cfg_ab_offset_valid,
    output logic [3:0]    cfg_forget_shift,
    output logic [31:0]   cfg_capture_ctrl,
    output logic [3:0]    cfg_capture_page,
    output logic          cfg_bb_pattern,

    // commands, one clock each
    output logic          cmd_core_reset,
    output logic          cmd_eigen_reset,
    output logic          cmd_link_a_reset,
    output logic          cmd_link_b_reset,
    output logic          cmd_capture_arm,
    output logic          cmd_capture_trigger,
    output logic [1:0]    cmd_pattern_on,
    output logic [1:0]    cmd_pattern_off,
    output logic [1:0]    cmd_train_start,
    output logic [1:0]    cmd_delay_set,
    output logic [2:0]    cmd_delay_pair,
    output logic [6:0]    cmd_delay_value,

    // status
    input  logic [31:0]   st_link,
    input  logic [31:0]   st_ant_valid,
    input  logic [31:0]   st_band_flagged,
    input  logic [31:0]   st_band_unslotted,
    input  logic [31:0]   st_noise_floor,
    input  logic [31:0]   st_window_count,
    input  logic [8*11-1:0] st_slots,
    input  logic [32*32-1:0] st_band_energy,
    input  logic [1:0]    st_capture_state,
    input  logic [31:0]   st_capture_trigger,
    input  logic [1:0]    st_train_ready,
    input  logic [63:0]   st_train,
    input  logic [319:0]  st_pair,
    input  logic [63:0]   st_map,
    output logic [4:0]    map_address,

    // capture memory, read by address
    output logic          cap_rd_en,
    output logic [10:0]   cap_rd_address,
    input  logic [23:0]   cap_rd_data,

    // events, one clock each
    input  logic          ev_slip_a,
    input  logic          ev_slip_b,
    input  logic          ev_clkloss_a,
    input  logic          ev_clkloss_b,
    input  logic          ev_frame_error_a,
    input  logic          ev_frame_error_b,
    input  logic          ev_late_solve,
    input  logic          ev_unslotted,
    input  logic          ev_new_band,
    input  logic          ev_ant_invalid,
    input  logic          ev_capture_done,
    input  logic [1:0]    ev_train_refused,
    input  logic [79:0]   ev_prbs_errors,

    output logic          irq
);

  localparam logic [31:0] ERROR_WORD = 32'hBAD0_BAD0;
  localparam logic [31:0] ID_WORD = 32'h4E55_4C4C;
  localparam logic [31:0] VERSION_WORD = 32'h0003_0000;
  localparam int COUNTERS = 10;

  // request synchronizer
  logic req_meta, req_sync, req_last;

  always_ff @(posedge clk) begin
    req_meta <= req_toggle;
    req_sync <= req_meta;
  end

  logic request;
  assign request = (req_sync != req_last) && !rst_core;

  // error words taken by the master, resampled on leaving reset like requests
  logic error_meta, error_sync;

  always_ff @(posedge clk) begin
    error_meta <= error_toggle;
    error_sync <= error_meta;
  end

  // access sequencer
  typedef enum logic [2:0] {IDLE, CAPTURE_WAIT, CAPTURE_HOLD, CAPTURE_SELECT, CAPTURE_TAKE, TRAIN_WAIT,
                            TRAIN_TAKE} state_t;
  state_t state;
  logic [31:0] read_word;
  logic        read_error;
  logic        write_strobe;
  logic        write_rejected;
  logic        capture_window;
  logic        capture_busy;
  logic        train_window;
  logic [31:0] train_block [16];
  logic        spi_error;
  logic        error_taken;

  assign capture_window = req_address[14:11] == 4'b0010;
  assign capture_busy   = st_capture_state == 2'd1 || st_capture_state == 2'd2;
  assign train_window   = req_address[14:8] == 7'd0 && req_address[7:0] >= 8'h60 && req_address[7:0] < 8'hD0;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      req_last   <= req_sync;
      ack_toggle <= req_sync;
      ack_rdata  <= ERROR_WORD;
      ack_error  <= 1'b1;
      state      <= IDLE;
      cap_rd_en  <= 1'b0;
    end else begin
      cap_rd_en <= 1'b0;
      case (state)
        IDLE: if (request) begin
          req_last <= req_sync;
          if (req_write) begin
            ack_toggle <= req_sync;
          end else if (capture_window && !capture_busy) begin
            cap_rd_en      <= 1'b1;
            cap_rd_address <= req_address[10:0];
            state          <= CAPTURE_WAIT;
          end else if (train_window) begin
            state          <= TRAIN_WAIT;
          end else begin
            ack_rdata  <= read_error ? ERROR_WORD : read_word;
            ack_error  <= read_error;
            ack_toggle <= req_sync;
          end
        end
        CAPTURE_WAIT: state <= CAPTURE_HOLD;
        CAPTURE_HOLD: state <= CAPTURE_SELECT;
        CAPTURE_SELECT: state <= CAPTURE_TAKE;
        CAPTURE_TAKE: begin
          ack_rdata  <= {8'd0, cap_rd_data};
          ack_error  <= 1'b0;
          ack_toggle <= req_last;
          state      <= IDLE;
        end
        TRAIN_WAIT: state <= TRAIN_TAKE;
        TRAIN_TAKE: begin
          ack_rdata  <= req_address[7:6] == 2'b10 ? st_map[32*req_address[5]+:32] : train_block[req_address[6:3]];
          ack_error  <= 1'b0;
          ack_toggle <= req_last;
          state      <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign write_strobe = request && state == IDLE && req_write;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      spi_error   <= 1'b0;
      error_taken <= error_sync;
    end else begin
      spi_error   <= error_sync != error_taken;
      error_taken <= error_sync;
    end
  end

  // read multiplexer
  logic [31:0] counter [COUNTERS];
  logic [5:0]  irq_enable;
  logic [5:0]  irq_status;

  always_comb begin
    read_word  = '0;
    read_error = 1'b0;
    case (req_address)
      15'h0000: read_word = ID_WORD;
      15'h0001: read_word = VERSION_WORD;
      15'h0003: read_word = {20'd0, cfg_window_hops};
      15'h0004: read_word = {28'd0, cfg_iterations};
      15'h0005: read_word = {16'd0, cfg_thresh_on};
      15'h0006: read_word = {16'd0, cfg_thresh_off};
      15'h0007: read_word = {26'd0, cfg_floor_rank};
      15'h0008: read_word = cfg_force_on;
      15'h0009: read_word = cfg_force_off;
      15'h000A: read_word = {16'd0, cfg_ant_enable};
      15'h000B: read_word = {cfg_ab_offset_valid, 21'd0, cfg_ab_offset};
      15'h000C: read_word = {28'd0, cfg_forget_shift};
      15'h000D: read_word = {26'd0, irq_enable};
      15'h000E: read_word = {26'd0, irq_status};
      15'h000F: read_word = cfg_capture_ctrl;
      15'h0010: read_word = {28'd0, cfg_capture_page};
      15'h0011: read_word = {30'd0, st_capture_state};
      15'h0012: read_word = st_capture_trigger;
      15'h0015: read_word = {31'd0, cfg_bb_pattern};
      15'h0020: read_word = st_link;
      15'h0021: read_word = st_ant_valid;
      15'h0022: read_word = st_band_flagged;
      15'h0023: read_word = st_band_unslotted;
      15'h0024: read_word = st_noise_floor;
      15'h0025: read_word = st_window_count;
      default: begin
        if (req_address[14:3] == 12'h005)
          read_word = {21'd0, st_slots[req_address[2:0]*11 +: 11]};
        else if (req_address[14:4] == 11'h003 && int'(req_address[3:0]) < COUNTERS)
          read_word = counter[req_address[3:0]];
        else if (req_address[14:5] == 10'h002)
          read_word = st_band_energy[req_address[4:0]*32 +: 32];
        else if (capture_window)
          read_error = 1'b1;
      end
    endcase
  end

  // configuration writes
  logic [11:0] window_request;
  logic [3:0]  iteration_request;
  // The shortest window that the current ITERATIONS allows, kept in a
  // register beside it and loaded in the same clock from the same value, so
  // that a WINDOW_HOPS write is judged by one 12-bit comparison instead of
  // through the window_min arithmetic on cfg_iterations. At most
  // window_min(15) = 155, so eight bits hold it.
  logic [7:0]  iteration_window_min;

  assign window_request    = req_wdata[11:0];
  assign iteration_request = req_wdata[3:0];

  // A delay write is judged apart from the range checks of the configuration
  // registers, so the training command's registers never wait for their
  // carry chains.
  logic delay_allowed;
  assign delay_allowed = st_train_ready[req_wdata[31]] && req_wdata[18:16] <= 3'd4;

  always_comb begin
    write_rejected = 1'b0;
    if (write_strobe) begin
      case (req_address)
        15'h0003: write_rejected = req_wdata[31:12] != 0 || window_request < {4'd0, iteration_window_min};
        15'h0004: write_rejected = req_wdata[31:4] != 0 || iteration_request == 0
                                  || 12'(window_min(int'(iteration_request))) > cfg_window_hops;
        15'h0007: write_rejected = req_wdata[31:6] != 0 || req_wdata[5:0] == 0
                                  || req_wdata[5:0] > 6'd32;
        15'h000C: write_rejected = req_wdata[31:4] != 0
                                  || req_wdata[3:0] < 4'(FORGET_SHIFT_MIN)
                                  || req_wdata[3:0] > 4'(FORGET_SHIFT_MAX);
        15'h0014: write_rejected = !delay_allowed;
        default: write_rejected = 1'b0;
      endcase
    end
  end

  // The check is registered and the write lands a clock later, because the
  // window and iteration comparisons and the request detection would
  // otherwise sit in front of every configuration, counter and interrupt
  // enable. Address and data are held until the next frame.
  logic write_accept, write_commit, write_refused;
  assign write_accept = write_strobe && !write_rejected;

  always_ff @(posedge clk) begin
    write_commit  <= write_accept;
    write_refused <= write_rejected;
  end

  always_ff @(posedge clk) begin
    if (rst_device) begin
      cfg_window_hops     <= 12'(WINDOW_DEFAULT);
      cfg_iterations      <= 4'(ITER_DEFAULT);
      iteration_window_min <= 8'(window_min(ITER_DEFAULT));
      cfg_thresh_on       <= 16'(THRESH_ON_DEFAULT);
      cfg_thresh_off      <= 16'(THRESH_OFF_DEFAULT);
      cfg_floor_rank      <= 6'(FLOOR_RANK_DEFAULT);
      cfg_force_on        <= '0;
      cfg_force_off       <= '0;
      cfg_ant_enable      <= '1;
      cfg_ab_offset       <= '0;
      cfg_ab_offset_valid <= 1'b0;
      cfg_forget_shift    <= 4'(FORGET_SHIFT_DEFAULT);
      cfg_capture_ctrl    <= '0;
      cfg_capture_page    <= '0;
      cfg_bb_pattern      <= 1'b0;
      irq_enable          <= '0;
    end else if (write_commit) begin
      case (req_address)
        15'h0003: cfg_window_hops <= window_request;
        15'h0004: begin
          cfg_iterations       <= iteration_request;
          iteration_window_min <= 8'(window_min(int'(iteration_request)));
        end
        15'h0005: cfg_thresh_on <= req_wdata[15:0];
        15'h0006: cfg_thresh_off <= req_wdata[15:0];
        15'h0007: cfg_floor_rank <= req_wdata[5:0];
        15'h0008: cfg_force_on <= req_wdata;
        15'h0009: cfg_force_off <= req_wdata;
        15'h000A: cfg_ant_enable <= req_wdata[15:0];
        15'h000B: begin
          cfg_ab_offset       <= req_wdata[9:0];
          cfg_ab_offset_valid <= req_wdata[31];
        end
        15'h000C: cfg_forget_shift <= req_wdata[3:0];
        15'h000D: irq_enable <= req_wdata[5:0];
        15'h000F: cfg_capture_ctrl <= req_wdata & 32'h07FF_001F;
        15'h0010: cfg_capture_page <= req_wdata[3:0];
        15'h0015: cfg_bb_pattern <= req_wdata[0];
        default: ;
      endcase
    end
  end

  // commands
  always_ff @(posedge clk) begin
    if (rst_core) begin
      {cmd_core_reset, cmd_eigen_reset, cmd_link_a_reset, cmd_link_b_reset,
       cmd_capture_arm, cmd_capture_trigger} <= '0;
    end else begin
      {cmd_core_reset, cmd_eigen_reset, cmd_link_a_reset, cmd_link_b_reset,
       cmd_capture_arm, cmd_capture_trigger} <= '0;
      // The core reset carries out the other actions itself. Issued beside
      // it, a link reset would start its restart a clock before the core
      // reset cuts it short and stop the edge clock without the divider
      // reset.
      if (write_strobe && req_address == 15'h0002) begin
        cmd_core_reset      <= req_wdata[0];
        cmd_eigen_reset     <= req_wdata[1] && !req_wdata[0];
        cmd_link_a_reset    <= req_wdata[2] && !req_wdata[0];
        cmd_link_b_reset    <= req_wdata[3] && !req_wdata[0];
        cmd_capture_arm     <= req_wdata[4] && !req_wdata[0];
        cmd_capture_trigger <= req_wdata[5] && !req_wdata[0];
      end
    end
  end

  // link training commands, one clock each. Pattern off wins over on in the
  // same write, and a start that comes with it is refused by the training
  // control, so it is counted.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      {cmd_pattern_on, cmd_pattern_off, cmd_train_start, cmd_delay_set} <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        cmd_pattern_on[c]  <= write_strobe && req_address == 15'h0013 && req_wdata[4*c] && !req_wdata[4*c+2];
        cmd_train_start[c] <= write_strobe && req_address == 15'h0013 && req_wdata[4*c+1];
        cmd_pattern_off[c] <= write_strobe && req_address == 15'h0013 && req_wdata[4*c+2];
        cmd_delay_set[c]   <= write_strobe && req_address == 15'h0014 && delay_allowed && req_wdata[31] == 1'(c);
      end
    end
  end

  always_ff @(posedge clk)
    if (rst_core) begin
      cmd_delay_pair  <= '0;
      cmd_delay_value <= '0;
    end else if (write_strobe && req_address == 15'h0014) begin
      cmd_delay_pair  <= req_wdata[18:16];
      cmd_delay_value <= req_wdata[6:0];
    end

  // counters: a clear and an increment in the same clock leave 1
  logic [COUNTERS-1:0] increment;
  assign increment = {spi_error, write_refused, ev_unslotted, ev_late_solve,
                      ev_frame_error_b, ev_frame_error_a, ev_clkloss_b, ev_clkloss_a,
                      ev_slip_b, ev_slip_a};

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (rst_core) begin
        counter[index] <= '0;
      end else if (write_commit && req_address == 15'(16'h0030 + index)) begin
        counter[index] <= {31'd0, increment[index]};
      end else if (increment[index] && counter[index] != '1) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // Training counters: a clear and an addition in the same clock leave the
  // amount added. The clear decodes are registered, so they act in the
  // commit clock like the other counters'.
  logic [31:0] refused_count [2];
  logic [31:0] prbs_count [2][5];
  logic [32:0] prbs_sum [2][5];
  logic [1:0]  refused_clear;
  logic [9:0]  prbs_clear;

  always_comb
    for (int c = 0; c < 2; c++)
      for (int p = 0; p < 5; p++)
        prbs_sum[c][p] = {1'b0, prbs_count[c][p]} + 33'(ev_prbs_errors[40*c+8*p+:8]);

  always_ff @(posedge clk)
    if (rst_core) begin
      refused_clear <= '0;
      prbs_clear <= '0;
    end else
      for (int c = 0; c < 2; c++) begin
        refused_clear[c] <= write_strobe && req_address == 15'('h0062 + c);
        for (int p = 0; p < 5; p++)
          prbs_clear[5*c+p] <= write_strobe && req_address == 15'('h00C0 + 8 * c + p);
      end

  always_ff @(posedge clk)
    for (int c = 0; c < 2; c++) begin
      if (rst_core)
        refused_count[c] <= '0;
      else if (refused_clear[c])
        refused_count[c] <= {31'd0, ev_train_refused[c]};
      else if (ev_train_refused[c] && refused_count[c] != '1)
        refused_count[c] <= refused_count[c] + 32'd1;

      for (int p = 0; p < 5; p++)
        if (rst_core)
          prbs_count[c][p] <= '0;
        else if (prbs_clear[5*c+p])
          prbs_count[c][p] <= 32'(ev_prbs_errors[40*c+8*p+:8]);
        else
          prbs_count[c][p] <= prbs_sum[c][p][32] ? '1 : prbs_sum[c][p][31:0];
    end

  // Training registers are answered two clocks after the request clock.
  // The request clock takes the addressed word of every block of eight,
  // which keeps these registers out of the main read multiplexer, and the
  // last clock picks the block. Address bits 6:3 tell the blocks apart (0x60
  // status and refusals, 0x68 and 0x70 pairs, 0xC0 and 0xC8 PRBS errors).
  // A map word is picked beside its trainer from the address of the request
  // clock, taken there into a register, and comes in through the status
  // register two clocks after the request clock, in time for TRAIN_TAKE.
  logic train_capture;
  assign train_capture = request && state == IDLE && !req_write && train_window;
  assign map_address = req_address[4:0];

  always_ff @(posedge clk)
    if (train_capture) begin
      for (int b = 0; b < 16; b++) train_block[b] <= '0;
      case (req_address[2:1])
        2'd0: train_block[12] <= st_train[32*req_address[0]+:32];
        2'd1: train_block[12] <= refused_count[req_address[0]];
        default: ;
      endcase
      if (req_address[2:0] < 3'd5) begin
        train_block[13] <= st_pair[32*req_address[2:0]+:32];
        train_block[14] <= st_pair[160+32*req_address[2:0]+:32];
        train_block[8]  <= prbs_count[0][req_address[2:0]];
        train_block[9]  <= prbs_count[1][req_address[2:0]];
      end
    end

  // interrupt: a new event wins over a clear of the same bit
  logic [5:0] irq_event;
  assign irq_event = {write_refused, ev_capture_done, ev_late_solve, ev_unslotted,
                      ev_new_band, ev_ant_invalid};

  always_ff @(posedge clk) begin
    if (rst_core) begin
      irq_status <= '0;
    end else begin
      if (write_commit && req_address == 15'h000E)
        irq_status <= (irq_status & ~req_wdata[5:0]) | irq_event;
      else
        irq_status <= irq_status | irq_event;
    end
  end

  // registered, so the open-drain enable cannot glitch when one bit clears
  // in the clock that another sets
  always_ff @(posedge clk)
    if (rst_core) irq <= 1'b0;
    else irq <= |(irq_status & irq_enable);

endmodule
