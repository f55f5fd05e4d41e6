// Front end: both link receivers, link supervision, hop alignment and validity.
// Each card has a supervisor that watches its clock toggle, runs the ECLKSYNCB
// stop and CLKDIVF reset sequence to relock, and checks the synchronized write
// index at every slot read. After a core reset the hop counter aligns once, to
// card A or to card B shifted by the calibrated offset, and the core then reads
// slot i of both buffers eight and a half samples after card A's marker.
// A card in pattern mode sits in a supervisor state of its own, where only a
// clock loss restarts the link, and its training control runs beside it.
module frontend
  import nuller_pkg::*;
#(
    parameter int COPIES = 1
) (
    input  logic         clk,
    input  logic         rst,
    // The same core reset, from copies of their own for the two cards'
    // training controls: the copy that drives the rest of the front end
    // reaches too far to feed their committed-delay enables in one clock.
    input  logic [1:0]   rst_training,
    input  logic         rst_device,

    // front-end pins, LVDS25 true sides
    input  logic [3:0]   fea_data_p,
    input  logic         fea_frame_p,
    input  logic [3:0]   feb_data_p,
    input  logic         feb_frame_p,

    // card clocks, index 0 card A and 1 card B
    input  logic [1:0]   rx_eclk,
    input  logic [1:0]   rx_clk,
    input  logic [1:0]   rx_rst,
    output logic [1:0]   rx_eclk_stop,
    output logic [1:0]   rx_div_reset,

    // register file
    input  logic [15:0]  ant_enable,
    input  logic [31:0]  ab_offset,
    input  logic [1:0]   link_reset,
    output logic [31:0]  link_status,
    output logic [1:0]   slip_event,
    output logic [1:0]   clock_loss_event,
    output logic [1:0]   frame_error_event,

    // link training, commands one clock each
    input  logic [1:0]   pattern_on,
    input  logic [1:0]   pattern_off,
    input  logic [1:0]   train_start,
    input  logic [1:0]   delay_set,
    input  logic [2:0]   delay_pair,
    input  logic [6:0]   delay_value,
    input  logic [4:0]   map_address,
    output logic [1:0]   train_ready,
    output logic [1:0]   train_refused,
    output logic [63:0]  train_status,
    output logic [319:0] pair_status,
    output logic [63:0]  map_word,
    output logic [79:0]  prbs_errors,

    // to the analysis banks, hop control in one copy per consumer
    output logic [COPIES-1:0]        in_valid,
    output logic [COPIES-1:0][3:0]   in_index,
    output logic [COPIES-1:0][31:0]  in_hop,
    output logic [383:0]             in_data,
    output logic [COPIES-1:0][15:0]  in_mask
);
  // Slot 0 is read ReadDelay clocks after card A's index 0 reaches the core,
  // about half a sample past the read point, so the synchronizer's one-clock
  // jitter never moves the index seen at a read. The receiver publishes its
  // index a clock after it forms the word, which the clock taken off here
  // makes up, so the latency at the pins is that of release 2.0.
  localparam int ReadDelay = READ_POINT_SAMPLES * CLOCKS_PER_SAMPLE + CLOCKS_PER_SAMPLE / 2 - 1;
  localparam int StartPhase = CLOCKS_PER_HOP + 1 - ReadDelay;
  localparam int WindowLow = 2;
  localparam int WindowHigh = 14;
  localparam int LossClocks = 48;
  localparam int StopClocks = 7;
  localparam int PresentEdges = 8;
  localparam int LockTimeout = 4095;
  // DELAYF load values, the taps of Lattice's centered modes
  localparam int LoadTapsA = 11;
  localparam int LoadTapsB = 29;

  typedef enum logic [2:0] {
    DOWN,
    RESTART,
    LOCKING,
    LOCKED,
    READY,
    PATTERN
  } link_state_t;

  // receivers
  logic [1:0][3:0] rd_slot_card;
  logic [1:0][191:0] rd_data;
  logic [1:0][3:0] write_index;
  logic [1:0] rx_locked, clock_toggle, frame_error;
  logic [3:0] read_slot, data_slot;

  assign rd_slot_card = {data_slot, data_slot};

  // training crossings, index 0 card A and 1 card B
  logic [1:0] cmd_toggle, err_ack_toggle, result_toggle, result_frame_failed, result_ui_measured, err_toggle;
  logic [1:0][1:0] cmd_kind;
  logic [1:0][2:0] cmd_pair;
  logic [1:0][6:0] cmd_delay;
  logic [1:0][34:0] committed_delay, result_kept;
  logic [1:0][11:0] committed_lag, result_lag;
  logic [1:0][39:0] result_width, err_count;
  logic [1:0][4:0] result_passed;
  logic [1:0][9:0] result_reason;
  logic [1:0][8:0] result_ui_half;
  logic [1:0][639:0] train_map;
  // the core keeps its own copy of the command kind
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][1:0] result_kind;
  /* verilator lint_on UNUSEDSIGNAL */

  rx_link #(
      .DELAY_TAPS(LoadTapsA)
  ) link_a (
      .rx_eclk(rx_eclk[0]),
      .rx_clk(rx_clk[0]),
      .rx_rst(rx_rst[0]),
      .data_p(fea_data_p),
      .frame_p(fea_frame_p),
      .clk,
      .rst,
      .rd_slot(rd_slot_card[0]),
      .rd_data(rd_data[0]),
      .write_index(write_index[0]),
      .locked(rx_locked[0]),
      .clock_toggle(clock_toggle[0]),
      .frame_error(frame_error[0]),
      .train_cmd_toggle(cmd_toggle[0]),
      .train_cmd_kind(cmd_kind[0]),
      .train_cmd_pair(cmd_pair[0]),
      .train_cmd_delay(cmd_delay[0]),
      .committed_delay(committed_delay[0]),
      .committed_lag(committed_lag[0]),
      .err_ack_toggle(err_ack_toggle[0]),
      .train_result_toggle(result_toggle[0]),
      .train_result_kind(result_kind[0]),
      .train_result_kept(result_kept[0]),
      .train_result_width(result_width[0]),
      .train_result_passed(result_passed[0]),
      .train_result_reason(result_reason[0]),
      .train_result_lag(result_lag[0]),
      .train_result_frame_failed(result_frame_failed[0]),
      .train_result_ui_measured(result_ui_measured[0]),
      .train_result_ui_half(result_ui_half[0]),
      .train_map(train_map[0]),
      .err_toggle(err_toggle[0]),
      .err_count(err_count[0])
  );

  rx_link #(
      .DELAY_TAPS(LoadTapsB)
  ) link_b (
      .rx_eclk(rx_eclk[1]),
      .rx_clk(rx_clk[1]),
      .rx_rst(rx_rst[1]),
      .data_p(feb_data_p),
      .frame_p(feb_frame_p),
      .clk,
      .rst,
      .rd_slot(rd_slot_card[1]),
      .rd_data(rd_data[1]),
      .write_index(write_index[1]),
      .locked(rx_locked[1]),
      .clock_toggle(clock_toggle[1]),
      .frame_error(frame_error[1]),
      .train_cmd_toggle(cmd_toggle[1]),
      .train_cmd_kind(cmd_kind[1]),
      .train_cmd_pair(cmd_pair[1]),
      .train_cmd_delay(cmd_delay[1]),
      .committed_delay(committed_delay[1]),
      .committed_lag(committed_lag[1]),
      .err_ack_toggle(err_ack_toggle[1]),
      .train_result_toggle(result_toggle[1]),
      .train_result_kind(result_kind[1]),
      .train_result_kept(result_kept[1]),
      .train_result_width(result_width[1]),
      .train_result_passed(result_passed[1]),
      .train_result_reason(result_reason[1]),
      .train_result_lag(result_lag[1]),
      .train_result_frame_failed(result_frame_failed[1]),
      .train_result_ui_measured(result_ui_measured[1]),
      .train_result_ui_half(result_ui_half[1]),
      .train_map(train_map[1]),
      .err_toggle(err_toggle[1]),
      .err_count(err_count[1])
  );

  assign frame_error_event = frame_error;

  logic [31:0] offset_q;
  logic unused_offset_bits;
  assign unused_offset_bits = ^offset_q[30:10];

  // hop index events
  logic [1:0][3:0] index_previous;
  logic [1:0] index_zero;

  always_ff @(posedge clk)
    if (rst) index_previous <= '0;
    else index_previous <= write_index;

  for (genvar c = 0; c < 2; c++) begin : g_event
    assign index_zero[c] = rx_locked[c] && write_index[c] == 4'd0 && index_previous[c] == 4'd15;
  end

  // read sequencer
  logic aligned, reading;
  logic [3:0] sample_clock;
  logic read_strobe, read_first;
  logic [7:0] start_b;
  logic [3:0] start_b_slot, start_b_clock;

  // Card B's start phase follows AB_OFFSET, which is quasi-static, so it is
  // computed over four registered stages behind a local copy of the
  // register, and the valid bit passes the same stages so that it never
  // arrives ahead of its phase. The division by twelve takes two stages,
  // first by 48 and then by 12, to keep each short.
  logic signed [11:0] phase_part;
  logic [3:0]         offset_valid;
  logic [1:0]         start_quarter;
  logic [5:0]         start_rest;

  always_ff @(posedge clk) offset_q <= ab_offset;

  always_ff @(posedge clk)
    if (rst) begin
      phase_part <= '0;
      offset_valid <= '0;
      start_b <= '0;
      start_quarter <= '0;
      start_rest <= '0;
      start_b_slot <= '0;
      start_b_clock <= '0;
    end else begin
      phase_part <= wrap_twice(12'(signed'(StartPhase)) + 12'(signed'(offset_q[9:0])));
      offset_valid <= {offset_valid[2:0], offset_q[31]};
      start_b <= 8'(wrap_twice(phase_part));

      start_quarter <= '0;
      start_rest <= start_b[5:0];
      for (int k = 1; k < 4; k++)
        if (start_b >= 8'(k * 4 * CLOCKS_PER_SAMPLE)) begin
          start_quarter <= 2'(k);
          start_rest <= 6'(start_b - 8'(k * 4 * CLOCKS_PER_SAMPLE));
        end

      start_b_slot <= {start_quarter, 2'd0};
      start_b_clock <= start_rest[3:0];
      for (int k = 1; k < 4; k++)
        if (start_rest >= 6'(k * CLOCKS_PER_SAMPLE)) begin
          start_b_slot <= {start_quarter, 2'(k)};
          start_b_clock <= 4'(start_rest - 6'(k * CLOCKS_PER_SAMPLE));
        end
    end

  link_state_t [1:0] state;
  logic [1:0] locked_state;

  for (genvar c = 0; c < 2; c++) begin : g_locked
    assign locked_state[c] = state[c] == LOCKED || state[c] == READY;
  end

  always_ff @(posedge clk)
    if (rst) begin
      aligned <= 1'b0;
      reading <= 1'b0;
      sample_clock <= '0;
      read_slot <= '0;
      read_strobe <= 1'b0;
      read_first <= 1'b0;
    end else begin
      // reads start with a whole hop
      if (aligned && sample_clock == 4'd0 && read_slot == 4'd0) reading <= 1'b1;
      read_strobe <= aligned && sample_clock == 4'd0 && (reading || read_slot == 4'd0);
      read_first <= aligned && sample_clock == 4'd0 && read_slot == 4'd0;
      sample_clock <= (sample_clock == 4'(CLOCKS_PER_SAMPLE - 1)) ? 4'd0 : sample_clock + 4'd1;
      if (sample_clock == 4'(CLOCKS_PER_SAMPLE - 1)) read_slot <= read_slot + 4'd1;
      if (!aligned && offset_valid[3]) begin
        if (locked_state[0]) begin
          if (index_zero[0]) begin
            aligned <= 1'b1;
            read_slot <= 4'(StartPhase / CLOCKS_PER_SAMPLE);
            sample_clock <= 4'(StartPhase % CLOCKS_PER_SAMPLE);
          end
        end else if (locked_state[1] && index_zero[1]) begin
          aligned <= 1'b1;
          read_slot <= start_b_slot;
          sample_clock <= start_b_clock;
        end
      end
    end

  // link supervisors
  logic [1:0][3:0] distance;
  logic [1:0] in_window, slip, stopping, clock_lost, hop_valid, live, clock_seen, seen_unlocked, paused;
  logic [1:0][5:0] silence;
  logic [1:0][4:0] settle;
  logic [1:0][3:0] edges;
  logic [1:0][11:0] timer;
  logic [1:0] toggle_previous;
  logic [1:0] pattern_mode, mode_next;
  logic data_strobe, data_first;
  logic [383:0] sample;

  // The supervisors and the sample selects take their own copies of the read
  // strobes and window flags. With shared copies Yosys merged the READY and
  // window terms of the live flag into the 384 sample selects, which put the
  // flag's next state behind the slot read logic.
  logic [1:0] strobe_copy, first_copy;
  logic [1:0][1:0] window_copy;

  fanout_reg #(.COPIES(2), .HAS_RESET(1)) strobe_copies (
      .clk, .reset(rst), .enable(1'b1), .d(read_strobe), .q(strobe_copy));
  fanout_reg #(.COPIES(2), .HAS_RESET(1)) first_copies (
      .clk, .reset(rst), .enable(1'b1), .d(read_first), .q(first_copy));

  always_ff @(posedge clk)
    if (rst) begin
      data_slot <= '0;
      data_strobe <= 1'b0;
      data_first <= 1'b0;
    end else begin
      data_slot <= read_slot;
      data_strobe <= read_strobe;
      data_first <= read_first;
    end

  for (genvar c = 0; c < 2; c++) begin : g_card
    // The index is checked one clock ahead of the buffer read to keep the
    // compare out of the supervisor's next-state logic.
    assign distance[c] = write_index[c] - read_slot;

    fanout_reg #(.COPIES(2), .HAS_RESET(1)) window_copies (
        .clk, .reset(rst), .enable(1'b1),
        .d(distance[c] >= 4'(WindowLow) && distance[c] <= 4'(WindowHigh)), .q(window_copy[c]));
    assign in_window[c] = window_copy[c][0];
    assign slip[c] = strobe_copy[0] && locked_state[c] && !in_window[c];
    assign stopping[c] = silence[c] >= 6'(StopClocks);
    assign clock_lost[c] = silence[c] >= 6'(LossClocks);
    assign mode_next[c] = !pattern_off[c] && (pattern_on[c] || pattern_mode[c]);

    always_ff @(posedge clk)
      if (rst) begin
        state[c] <= DOWN;
        silence[c] <= '0;
        edges[c] <= '0;
        timer[c] <= '0;
        toggle_previous[c] <= 1'b0;
        clock_seen[c] <= 1'b0;
        seen_unlocked[c] <= 1'b0;
        paused[c] <= 1'b0;
        hop_valid[c] <= 1'b0;
        live[c] <= 1'b0;
        settle[c] <= '0;
        slip_event[c] <= 1'b0;
        clock_loss_event[c] <= 1'b0;
        pattern_mode[c] <= 1'b0;
        sample[192*c+:192] <= '0;
      end else begin
        slip_event[c] <= 1'b0;
        clock_loss_event[c] <= 1'b0;

        // clock presence
        toggle_previous[c] <= clock_toggle[c];
        if (clock_toggle[c] != toggle_previous[c]) begin
          silence[c] <= '0;
          clock_seen[c] <= 1'b1;
          if (edges[c] != 4'(PresentEdges)) edges[c] <= edges[c] + 4'd1;
        end else if (!clock_lost[c]) begin
          silence[c] <= silence[c] + 6'd1;
        end
        if (clock_lost[c]) edges[c] <= '0;
        paused[c] <= (state[c] == LOCKED || state[c] == READY) && (paused[c] || stopping[c]);

        // slot reads
        if (strobe_copy[0]) begin
          if (first_copy[0]) begin
            hop_valid[c] <= state[c] == READY && in_window[c];
            live[c] <= state[c] == READY && in_window[c];
          end else if (!in_window[c]) begin
            live[c] <= 1'b0;
          end
        end
        if (strobe_copy[1])
          sample[192*c+:192] <= (window_copy[c][1] && (first_copy[1] ? state[c] == READY : live[c])) ? rd_data[c] : '0;

        timer[c] <= timer[c] + 12'd1;
        case (state[c])
          DOWN:
          if (edges[c] == 4'(PresentEdges)) begin
            state[c] <= RESTART;
            timer[c] <= '0;
          end

          RESTART: begin
            silence[c] <= '0;
            clock_seen[c] <= 1'b0;
            seen_unlocked[c] <= 1'b0;
            if (timer[c] == 12'd47) begin
              state[c] <= mode_next[c] ? PATTERN : LOCKING;
              timer[c] <= '0;
            end
          end

          LOCKING: begin
            settle[c] <= '0;
            if (!rx_locked[c]) seen_unlocked[c] <= 1'b1;
            if (seen_unlocked[c] && rx_locked[c]) state[c] <= LOCKED;
            else if (timer[c] == 12'(LockTimeout)) begin
              state[c] <= RESTART;
              timer[c] <= '0;
            end
          end

          // The pattern never holds a frame word, so lock, timeouts and
          // slips mean nothing here. Only a clock loss leaves.
          PATTERN: ;

          // A clock that pauses for less than the loss time comes back with
          // the card's sampling run on, so the stream resumes whole samples
          // ahead of the receiver's index. We restart the link as soon as the
          // clock is back, before any of those samples is read.
          default:
          if (!rx_locked[c] || slip[c] || (paused[c] && clock_toggle[c] != toggle_previous[c])) begin
            state[c] <= RESTART;
            timer[c] <= '0;
            live[c] <= 1'b0;
            slip_event[c] <= slip[c];
          end else if (strobe_copy[0] && in_window[c] && state[c] == LOCKED) begin
            // A full hop of in-window reads after lock, so every slot that a
            // valid hop reads was written since the lock.
            settle[c] <= settle[c] + 5'd1;
            if (settle[c] == 5'd16) state[c] <= READY;
          end
        endcase

        // pattern mode from the register file
        pattern_mode[c] <= mode_next[c];
        if (pattern_off[c] && state[c] == PATTERN) begin
          state[c] <= RESTART;
          timer[c] <= '0;
        end else if (pattern_on[c] && !pattern_off[c] && state[c] != DOWN && state[c] != RESTART) begin
          state[c] <= PATTERN;
          live[c] <= 1'b0;
        end

        // Clock loss wins over every other transition. A card that lags the read
        // point slips within a sample of its clock stopping, long before the
        // timeout, so a slip seen while the toggle has been quiet for StopClocks
        // is taken as the clock loss it is.
        if (state[c] != DOWN && state[c] != RESTART && (clock_lost[c] || (slip[c] && stopping[c]))) begin
          state[c] <= DOWN;
          live[c] <= 1'b0;
          slip_event[c] <= 1'b0;
          clock_loss_event[c] <= clock_seen[c];
        end

        // link reset from the register file restarts any state
        if (link_reset[c]) begin
          state[c] <= RESTART;
          timer[c] <= '0;
          live[c] <= 1'b0;
        end
      end

    // Stop the edge clock for the whole sequence and reset the divider in the
    // middle of it, so the divider restarts while its input is quiet. Both
    // come from registers, one clock after the state, because they reach a
    // clock stop and asynchronous resets.
    always_ff @(posedge clk)
      if (rst) begin
        rx_eclk_stop[c] <= 1'b0;
        rx_div_reset[c] <= 1'b0;
      end else begin
        rx_eclk_stop[c] <= state[c] == RESTART;
        rx_div_reset[c] <= state[c] == RESTART && timer[c] >= 12'd16 && timer[c] < 12'd32;
      end
  end

  // training control
  logic [1:0] in_pattern, in_restart;
  logic [1:0][3:0] held_invalid;

  for (genvar c = 0; c < 2; c++) begin : g_pattern
    assign in_pattern[c] = state[c] == PATTERN;
    assign in_restart[c] = state[c] == RESTART;
  end

  for (genvar c = 0; c < 2; c++) begin : g_training
    link_training #(
        .LOAD_DELAY(c == 0 ? LoadTapsA : LoadTapsB),
        .INVERT_INDEX(c == 1)
    ) training (
        .clk,
        .rst_device,
        .rst(rst_training[c]),
        .pattern_mode(pattern_mode[c] && !pattern_off[c]),
        .in_pattern(in_pattern[c]),
        .in_restart(in_restart[c]),
        .start(train_start[c]),
        .delay_set(delay_set[c]),
        .delay_pair,
        .delay_value,
        .map_address,
        .cmd_toggle(cmd_toggle[c]),
        .cmd_kind(cmd_kind[c]),
        .cmd_pair(cmd_pair[c]),
        .cmd_delay(cmd_delay[c]),
        .committed_delay(committed_delay[c]),
        .committed_lag(committed_lag[c]),
        .err_ack_toggle(err_ack_toggle[c]),
        .result_toggle(result_toggle[c]),
        .result_kept(result_kept[c]),
        .result_width(result_width[c]),
        .result_passed(result_passed[c]),
        .result_reason(result_reason[c]),
        .result_lag(result_lag[c]),
        .result_frame_failed(result_frame_failed[c]),
        .result_ui_measured(result_ui_measured[c]),
        .result_ui_half(result_ui_half[c]),
        .err_toggle(err_toggle[c]),
        .err_count(err_count[c]),
        .map(train_map[c]),
        .ready(train_ready[c]),
        .refused(train_refused[c]),
        .status(train_status[32*c+:32]),
        .pair_status(pair_status[160*c+:160]),
        .map_word(map_word[32*c+:32]),
        .held_invalid(held_invalid[c]),
        .errors(prbs_errors[40*c+:40])
    );
  end

  // A-to-B offset measurement
  logic [7:0] stamp, stamp_a;
  logic stamp_a_valid;
  logic [9:0] measured;
  logic measured_valid;
  logic [7:0] difference;

  assign difference = index_zero[0] ? 8'd0 :
      (stamp >= stamp_a) ? stamp - stamp_a : stamp + 8'(CLOCKS_PER_HOP) - stamp_a;

  always_ff @(posedge clk)
    if (rst) begin
      stamp <= '0;
      stamp_a <= '0;
      stamp_a_valid <= 1'b0;
      measured <= '0;
      measured_valid <= 1'b0;
    end else begin
      stamp <= (stamp == 8'(CLOCKS_PER_HOP - 1)) ? 8'd0 : stamp + 8'd1;
      if (!locked_state[0] || !locked_state[1]) begin
        stamp_a_valid <= 1'b0;
        measured_valid <= 1'b0;
      end else begin
        if (index_zero[0]) begin
          stamp_a <= stamp;
          stamp_a_valid <= 1'b1;
        end
        if (index_zero[1] && (stamp_a_valid || index_zero[0])) begin
          measured <= (difference >= 8'(CLOCKS_PER_HOP / 2)) ?
              10'(difference) - 10'(CLOCKS_PER_HOP) : 10'(difference);
          measured_valid <= 1'b1;
        end
      end
    end

  // outputs to the analysis banks
  logic [15:0] enable_hop;
  logic [15:0] mask;
  logic [15:0] held_antennas;

  // a data pair that failed training holds its two antennas out like a
  // cleared enable bit
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_held
    assign held_antennas[a] = held_invalid[a / BANK_ANTENNAS][(a % BANK_ANTENNAS) / 2];
  end

  always_ff @(posedge clk)
    if (rst) enable_hop <= '0;
    else if (data_strobe && data_first) enable_hop <= ant_enable & ~held_antennas;

  assign mask = {{8{hop_valid[1]}}, {8{hop_valid[0]}}} & enable_hop;

  logic data_valid;
  logic [3:0] data_index;
  logic first_hop_pending;

  logic [31:0] hop_count, hop_next;
  logic        hop_step;

  // Hops 0 to 7 mark the start after alignment, where the filter banks'
  // history is still empty and the detector's windows start, so the counter
  // goes from 2**32 - 1 on to 8, which keeps the low three bits in sequence.
  assign hop_next = first_hop_pending ? 32'd0 : (&hop_count) ? 32'd8 : hop_count + 32'd1;
  assign hop_step = data_valid && data_index == 4'd0;

  always_ff @(posedge clk)
    if (rst) begin
      data_valid <= 1'b0;
      data_index <= '0;
      hop_count <= '0;
      in_data <= '0;
    end else begin
      data_valid <= data_strobe;
      data_index <= data_slot;
      if (data_valid)
        for (int a = 0; a < ANTENNAS; a++)
          in_data[24*a+:24] <= mask[a] ? sample[24*a+:24] : 24'd0;
      if (hop_step) hop_count <= hop_next;
    end

  // Both banks would otherwise share one copy of their identical hop control,
  // and the logic behind it, across the left half of the die.
  fanout_reg #(.COPIES(COPIES), .HAS_RESET(1)) valid_copies (
      .clk, .reset(rst), .enable(1'b1), .d(data_valid), .q(in_valid));
  fanout_reg #(.COPIES(COPIES), .WIDTH(4), .HAS_ENABLE(1), .HAS_RESET(1)) index_copies (
      .clk, .reset(rst), .enable(data_valid), .d(data_index), .q(in_index));
  fanout_reg #(.COPIES(COPIES), .WIDTH(16), .HAS_ENABLE(1), .HAS_RESET(1)) mask_copies (
      .clk, .reset(rst), .enable(data_valid), .d(mask), .q(in_mask));
  fanout_reg #(.COPIES(COPIES), .WIDTH(32), .HAS_ENABLE(1), .HAS_RESET(1)) hop_copies (
      .clk, .reset(rst), .enable(hop_step), .d(hop_next), .q(in_hop));

  always_ff @(posedge clk)
    if (rst) first_hop_pending <= 1'b1;
    else if (data_valid && data_index == 4'd0) first_hop_pending <= 1'b0;

  // status
  assign link_status = {5'd0, measured_valid, measured, 7'd0, aligned, in_pattern[1], hop_valid[1], locked_state[1],
                        state[1] != DOWN, in_pattern[0], hop_valid[0], locked_state[0], state[0] != DOWN};

  // half of the wrap into 0 to 191, which takes up to four corrections
  function automatic logic signed [11:0] wrap_twice(input logic signed [11:0] value);
    logic signed [11:0] v;
    v = value;
    for (int k = 0; k < 2; k++)
      if (v < 0) v = v + 12'sd192;
      else if (v >= 12'sd192) v = v - 12'sd192;
    return v;
  endfunction
endmodule
