// Core side of one card's link training. A start or a delay write is taken
// only while the card's supervisor is in its pattern state and no command is
// running, and goes to the rx domain as a toggle behind its bundle. The
// result comes back the same way, and the core commits the delays and lags
// it keeps, so the trainer can restore them after every rx reset. The
// toggles restart with the rx domain, in RESTART, and the committed values
// and status follow the device reset only.
module link_training #(
    parameter int LOAD_DELAY = 11,
    // 1 keeps the map index inverted (see the map word below)
    parameter bit INVERT_INDEX = 1'b0
) (
    input  logic          clk,
    input  logic          rst_device,
    input  logic          rst,

    // supervisor
    input  logic          pattern_mode,
    input  logic          in_pattern,
    input  logic          in_restart,

    // register file, one clock each
    input  logic          start,
    input  logic          delay_set,
    input  logic [2:0]    delay_pair,
    input  logic [6:0]    delay_value,
    input  logic [4:0]    map_address,

    // to the rx domain
    output logic          cmd_toggle,
    output logic [1:0]    cmd_kind,
    output logic [2:0]    cmd_pair,
    output logic [6:0]    cmd_delay,
    output logic [34:0]   committed_delay,
    output logic [11:0]   committed_lag,
    output logic          err_ack_toggle,

    // from the rx domain
    input  logic          result_toggle,
    input  logic [34:0]   result_kept,
    input  logic [39:0]   result_width,
    input  logic [4:0]    result_passed,
    input  logic [9:0]    result_reason,
    input  logic [11:0]   result_lag,
    input  logic          result_frame_failed,
    input  logic          result_ui_measured,
    input  logic [8:0]    result_ui_half,
    input  logic          err_toggle,
    input  logic [39:0]   err_count,
    input  logic [639:0]  map,

    // status
    output logic          ready,
    output logic          refused,
    output logic [31:0]   status,
    output logic [159:0]  pair_status,
    output logic [31:0]   map_word,
    output logic [3:0]    held_invalid,
    output logic [39:0]   errors
);
  localparam logic [1:0] KindScan = 2'd0;
  localparam logic [1:0] KindDelay = 2'd1;

  // The rx side's flops restart in the same RESTART, so neither side sees a
  // change that the other did not make.
  logic toggle_reset;
  assign toggle_reset = rst_device || in_restart;

  // result and error synchronizers
  (* async_reg = "true" *) logic result_meta, result_sync;
  (* async_reg = "true" *) logic error_meta, error_sync;
  logic result_seen;
  logic result_arrived, bundle_ready;

  always_ff @(posedge clk)
    if (toggle_reset) begin
      result_meta <= 1'b0;
      result_sync <= 1'b0;
      result_seen <= 1'b0;
      error_meta <= 1'b0;
      error_sync <= 1'b0;
      err_ack_toggle <= 1'b0;
    end else begin
      result_meta <= result_toggle;
      result_sync <= result_meta;
      result_seen <= result_sync;
      error_meta <= err_toggle;
      error_sync <= error_meta;
      err_ack_toggle <= error_sync;
    end

  assign result_arrived = result_sync != result_seen;
  assign bundle_ready = error_sync != err_ack_toggle;

  // command acceptance
  logic busy, can_take, accept, launch;
  assign can_take = pattern_mode && in_pattern && !busy && !rst;
  assign accept = (start || delay_set) && can_take;

  always_ff @(posedge clk)
    if (rst_device) begin
      cmd_kind <= KindScan;
      cmd_pair <= '0;
      cmd_delay <= '0;
    end else if (accept) begin
      cmd_kind <= start ? KindScan : KindDelay;
      cmd_pair <= delay_pair;
      cmd_delay <= delay_value;
    end

  // The toggle follows its bundle by one clock. A command whose supervisor
  // left the pattern state in between is aborted below and never sent.
  always_ff @(posedge clk)
    if (rst) launch <= 1'b0;
    else launch <= accept;

  always_ff @(posedge clk)
    if (toggle_reset) cmd_toggle <= 1'b0;
    else if (launch && in_pattern && !rst) cmd_toggle <= !cmd_toggle;

  always_ff @(posedge clk)
    if (rst) begin
      refused <= 1'b0;
      ready <= 1'b0;
      errors <= '0;
    end else begin
      refused <= start && !can_take;
      ready <= can_take && !start && !delay_set;
      errors <= (bundle_ready && pattern_mode && !busy) ? err_count : '0;
    end

  // state, status and committed values
  logic done, passed, frame_failed, aborted, ui_measured;
  logic [4:0] manual, pairs_passed;
  logic manual_any, map_valid;
  logic [8:0] ui_half;
  logic [2:0] starts;
  logic [39:0] width;
  logic [9:0] reason;

  always_ff @(posedge clk)
    if (rst_device) begin
      busy <= 1'b0;
      done <= 1'b0;
      passed <= 1'b0;
      frame_failed <= 1'b0;
      aborted <= 1'b0;
      ui_measured <= 1'b0;
      ui_half <= '0;
      starts <= '0;
      map_valid <= 1'b0;
      manual <= '0;
      pairs_passed <= '0;
      width <= '0;
      reason <= '0;
      held_invalid <= '0;
      committed_lag <= '0;
      committed_delay <= {5{7'(LOAD_DELAY)}};
    end else if (busy && (rst || !in_pattern)) begin
      busy <= 1'b0;
      aborted <= 1'b1;
    end else if (accept) begin
      busy <= 1'b1;
      done <= 1'b0;
      passed <= 1'b0;
      frame_failed <= 1'b0;
      aborted <= 1'b0;
      if (start) begin
        map_valid <= 1'b0;
        starts <= starts + 3'd1;
      end
    end else if (delay_set && !rst) begin
      // a delay write that the register file took just as the card left
      // the pattern state
      done <= 1'b0;
      passed <= 1'b0;
      frame_failed <= 1'b0;
      aborted <= 1'b1;
    end else if (busy && result_arrived) begin
      busy <= 1'b0;
      done <= 1'b1;
      if (cmd_kind == KindDelay) begin
        for (int p = 0; p < 5; p++)
          if (cmd_pair == 3'(p)) begin
            committed_delay[7*p+:7] <= cmd_delay;
            manual[p] <= 1'b1;
          end
      end else begin
        map_valid <= 1'b1;
        passed <= !result_frame_failed;
        frame_failed <= result_frame_failed;
        ui_measured <= result_ui_measured;
        ui_half <= result_ui_half;
        pairs_passed <= result_passed;
        width <= result_width;
        reason <= result_reason;

        // A failed frame pair leaves the card as it was, and a failed data
        // pair keeps its old delay and lag with its antennas held invalid.
        if (!result_frame_failed) begin
          committed_delay[28+:7] <= result_kept[28+:7];
          manual[4] <= 1'b0;
          for (int p = 0; p < 4; p++)
            if (result_passed[p]) begin
              committed_delay[7*p+:7] <= result_kept[7*p+:7];
              committed_lag[3*p+:3] <= result_lag[3*p+:3];
              held_invalid[p] <= 1'b0;
              manual[p] <= 1'b0;
            end else begin
              held_invalid[p] <= 1'b1;
            end
        end
      end
    end

  // The map word is picked here, beside the trainer's map, so one word a
  // card crosses the die. Its inputs come from the rx domain and from the
  // SPI address, both still while a read can use them, so only map_valid is
  // timed on the core clock. The address is taken into a register of its
  // own beside the multiplexer, so only five wires come from the register
  // file instead of an address net to every multiplexer input (the two most
  // congested nets of the die). The register file gives the address in the
  // request clock and takes the word two clocks later, so the word is still
  // ready in time. One card keeps the index inverted: with equal inputs,
  // synthesis would merge the two cards' index registers into one that
  // drives both multiplexers.
  localparam logic [4:0] INDEX_SENSE = {5{INVERT_INDEX}};
  logic [31:0] map_words [32];
  logic [4:0]  map_index;

  always_comb
    for (int w = 0; w < 32; w++) map_words[w] = w < 20 ? map[32*w+:32] : '0;

  always_ff @(posedge clk) begin
    map_index <= map_address ^ INDEX_SENSE;
    map_word  <= map_valid ? map_words[map_index ^ INDEX_SENSE] : '0;
  end

  always_ff @(posedge clk)
    if (rst_device) manual_any <= 1'b0;
    else manual_any <= |manual;

  assign status = {starts, ui_half, held_invalid, 3'd0, pairs_passed, ui_measured, manual_any,
                   aborted, frame_failed, passed, done, busy, pattern_mode};

  for (genvar p = 0; p < 4; p++) begin : g_data_pair
    assign pair_status[32*p+:32] = {4'd0, held_invalid[p], reason[2*p+:2], pairs_passed[p], width[8*p+:8],
                                    5'd0, committed_lag[3*p+:3], 1'b0, committed_delay[7*p+:7]};
  end

  assign pair_status[128+:32] = {5'd0, reason[8+:2], pairs_passed[4], width[32+:8], 9'd0,
                                 committed_delay[28+:7]};
endmodule
