// Core <-> eigen crossings: the covariance readout FIFO, the double-buffered vector store with
// its request toggle and release count, and the register-driven eigen reset. The core applies
// the set computed from window k at the hop_ready of the first hop of window k + 2, whatever
// the crossing delays, and counts a late solve when no set for k has arrived by then. The
// presented set only changes at a hop_ready, so the projection sees one set for a whole hop.
module eigen_crossing
  import nuller_pkg::*;
(
  // core domain
  input  logic          clk,
  input  logic          rst,
  input  logic          eig_reset_cmd,
  output logic          eig_reset,

  input  logic [107:0]  ro_data,
  input  logic          ro_valid,
  output logic          ro_ready,

  input  logic          hop_ready,
  input  logic          win_first,
  input  logic [15:0]   win_number,
  input  logic [15:0]   win_number_next,

  output logic [7:0]    vec_valid,
  output logic [39:0]   vec_band,
  output logic [127:0]  vec_mask,
  input  logic [2:0]    vec_rd_slot,
  input  logic [3:0]    vec_rd_ant,
  output logic [35:0]   vec_rd_data,
  output logic          late_solve,

  // eigen domain
  input  logic          eig_clk,
  input  logic          eig_rst,

  output logic [107:0]  cov_data,
  output logic          cov_valid,
  input  logic          cov_ready,

  output logic          store_ready,
  input  logic          vw_en,
  input  logic [2:0]    vw_slot,
  input  logic [3:0]    vw_ant,
  input  logic [35:0]   vw_data,
  input  logic          set_done,
  input  logic [7:0]    set_valid,
  input  logic [39:0]   set_band,
  input  logic [15:0]   set_window,
  input  logic [15:0]   set_mask
);

  //--------------------------------------------------------------------------------------------
  // eigen reset through the core

  // The command resets the readout sequencer one clock later (eig_reset) and everything on the
  // core side one clock after that (reset_now), so a readout that starts at a hop_ready two or
  // more clocks after the command survives, as the model's reset "at hop h" requires.
  logic reset_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      eig_reset <= 1'b0;
      reset_now <= 1'b0;
    end else begin
      eig_reset <= eig_reset_cmd;
      reset_now <= eig_reset;
    end
  end

  // The eigen side is usable only after its reset has been seen to assert and release, so
  // stale toggles and pointers from before the reset are never taken.
  typedef enum logic [1:0] {LINK_WAIT_LOW, LINK_WAIT_HIGH, LINK_UP} link_t;

  link_t link;
  logic  eig_alive, alive_sync, link_up;

  always_ff @(posedge eig_clk) begin
    if (eig_rst)
      eig_alive <= 1'b0;
    else
      eig_alive <= 1'b1;
  end

  cdc_sync sync_alive (.clk(clk), .rst(rst), .d(eig_alive), .q(alive_sync));

  always_ff @(posedge clk) begin
    if (rst || reset_now)
      link <= LINK_WAIT_LOW;
    else
      case (link)
        LINK_WAIT_LOW:  if (!alive_sync) link <= LINK_WAIT_HIGH;
        LINK_WAIT_HIGH: if (alive_sync) link <= LINK_UP;
        default:        link <= LINK_UP;
      endcase
  end

  assign link_up = link == LINK_UP;

  //--------------------------------------------------------------------------------------------
  // covariance readout FIFO

  logic fifo_wrst, fifo_wready;

  assign fifo_wrst = rst || reset_now || !link_up;
  assign ro_ready  = fifo_wready;

  cdc_fifo #(.WIDTH(108), .ADDR_BITS(9)) readout_fifo (
    .wclk(clk), .wrst(fifo_wrst), .wdata(ro_data), .wvalid(ro_valid), .wready(fifo_wready),
    .rclk(eig_clk), .rrst(eig_rst), .rdata(cov_data), .rvalid(cov_valid), .rready(cov_ready)
  );

  //--------------------------------------------------------------------------------------------
  // vector store, written in the eigen domain and read by the projection

  logic [35:0] store [256];
  logic        write_bank, active_bank;

  always_ff @(posedge eig_clk) begin
    if (vw_en)
      store[{write_bank, vw_slot, vw_ant}] <= vw_data;
  end

  always_ff @(posedge clk) begin
    vec_rd_data <= store[{active_bank, vec_rd_slot, vec_rd_ant}];
  end

  //--------------------------------------------------------------------------------------------
  // hand-over, eigen side

  logic [15:0] meta_window [2];
  logic [15:0] meta_mask [2];
  logic [7:0]  meta_valid [2];
  logic [39:0] meta_band [2];
  logic        req_toggle, req_raise, handed_bank;
  logic [1:0]  bank_busy, release_toggle, release_sync, release_seen, released;

  // Each bank has its own release toggle, because a late set is released out of order. One
  // bank cannot be released twice within a solve, so a toggle per bank is never too fast.
  cdc_sync #(.WIDTH(2)) sync_release (
    .clk(eig_clk), .rst(eig_rst), .d(release_toggle), .q(release_sync)
  );

  assign released    = release_sync ^ release_seen;
  assign store_ready = !bank_busy[write_bank];

  always_ff @(posedge eig_clk) begin
    if (eig_rst) begin
      write_bank   <= 1'b0;
      handed_bank  <= 1'b0;
      bank_busy    <= '0;
      req_toggle   <= 1'b0;
      req_raise    <= 1'b0;
      release_seen <= '0;
    end else begin
      release_seen <= release_sync;
      bank_busy    <= (bank_busy & ~released) | (set_done ? 2'b01 << write_bank : 2'b00);
      req_raise    <= set_done;
      if (req_raise)
        req_toggle <= !req_toggle;
      if (set_done)
        handed_bank <= write_bank;
      else if (bank_busy[write_bank] && !bank_busy[!write_bank])
        write_bank <= !write_bank;
    end
  end

  // bundled with the toggle, held until the core releases the bank
  always_ff @(posedge eig_clk) begin
    if (set_done) begin
      meta_window[write_bank] <= set_window;
      meta_mask[write_bank]   <= set_mask;
      meta_valid[write_bank]  <= set_valid;
      meta_band[write_bank]   <= set_band;
    end
  end

  //--------------------------------------------------------------------------------------------
  // hand-over, core side

  logic        req_sync, req_seen, arrive, arrive_bank;
  logic        pending_valid, pending_bank;
  logic [15:0] pending_window, pending_mask;
  logic [7:0]  pending_set_valid;
  logic [39:0] pending_band;
  logic        active_valid;
  logic [15:0] active_mask;
  logic [7:0]  active_set_valid;
  logic [39:0] active_band;
  logic        drop_armed, seen_first, due_valid;
  logic [15:0] current_window, arrive_window;
  // Windows in which the pending set and the due set would be applied, kept
  // beside them so that the boundary compares two registers, not a difference
  logic [15:0] pending_apply, due_apply;
  logic        current_known;
  logic        handover_rst;

  // Whether the pending set is due at the next window boundary, from a
  // register. The window number changes on the edge on which hop_ready
  // rises, so the comparison is made a clock ahead against the number the
  // detector will take there, with a set arriving in that clock included.
  // Only its value at a window's first hop_ready is used.
  logic [15:0] apply_next;
  logic        apply_due;

  assign handover_rst = rst || reset_now || !link_up;

  cdc_sync sync_req (.clk(clk), .rst(handover_rst), .d(req_toggle), .q(req_sync));

  // An arrival waits out a hop_ready clock, so at most one bank is released
  // per clock, and the clock after it, because whether the arriving set is
  // already stale is compared a clock ahead from the bundled window number.
  logic hop_ready_q, arrive_stale;

  assign arrive        = req_sync != req_seen && !hop_ready && !hop_ready_q;
  assign arrive_bank   = handed_bank;
  assign arrive_window = meta_window[arrive_bank];

  always_ff @(posedge clk) begin
    hop_ready_q  <= hop_ready;
    arrive_stale <= current_known && $signed(current_window - arrive_window) >= 16'sd2;
  end

  assign apply_next = arrive && !arrive_stale ? arrive_window + 16'd2 : pending_apply;

  always_ff @(posedge clk) apply_due <= apply_next == win_number_next;

  always_ff @(posedge clk) begin
    late_solve <= 1'b0;

    if (handover_rst)
      req_seen <= 1'b0;
    else if (arrive)
      req_seen <= req_sync;

    if (rst) begin
      release_toggle <= '0;
      pending_valid  <= 1'b0;
      active_valid   <= 1'b0;
      active_bank    <= 1'b0;
      drop_armed     <= 1'b0;
      seen_first     <= 1'b0;
      due_valid      <= 1'b0;
      current_known  <= 1'b0;
      current_window <= '0;
    end else if (reset_now) begin
      release_toggle <= '0;
      pending_valid  <= 1'b0;
      due_valid      <= 1'b0;
      if (hop_ready) begin
        active_valid   <= 1'b0;
        current_window <= win_number;
        current_known  <= 1'b1;
        if (win_first) begin
          seen_first <= 1'b1;
          if (seen_first) begin
            due_valid  <= 1'b1;
            due_apply  <= win_number + 16'd1;
          end
        end
      end else
        drop_armed <= 1'b1;
    end else begin
      // set arrival
      if (arrive) begin
        if (arrive_stale)
          release_toggle[arrive_bank] <= !release_toggle[arrive_bank];
        else begin
          if (pending_valid)
            release_toggle[pending_bank] <= !release_toggle[pending_bank];
          pending_valid     <= 1'b1;
          pending_bank      <= arrive_bank;
          pending_window    <= arrive_window;
          pending_apply     <= arrive_window + 16'd2;
          pending_mask      <= meta_mask[arrive_bank];
          pending_set_valid <= meta_valid[arrive_bank];
          pending_band      <= meta_band[arrive_bank];
        end
      end

      // hop boundary
      if (hop_ready) begin
        current_window <= win_number;
        current_known  <= 1'b1;
        if (drop_armed) begin
          active_valid <= 1'b0;
          drop_armed   <= 1'b0;
        end
        if (win_first) begin
          seen_first <= 1'b1;
          if (pending_valid && apply_due) begin
            active_valid     <= 1'b1;
            active_bank      <= pending_bank;
            active_mask      <= pending_mask;
            active_set_valid <= pending_set_valid;
            active_band      <= pending_band;
            pending_valid    <= 1'b0;
            if (active_valid && !drop_armed)
              release_toggle[active_bank] <= !release_toggle[active_bank];
          end else begin
            if (due_valid && due_apply == win_number)
              late_solve <= 1'b1;
            if (pending_valid && $signed(win_number - pending_window) >= 16'sd2) begin
              pending_valid  <= 1'b0;
              release_toggle[pending_bank] <= !release_toggle[pending_bank];
            end
          end
          due_valid  <= seen_first;
          due_apply  <= win_number + 16'd1;
        end
      end
    end
  end

  assign vec_valid = active_valid ? active_set_valid : 8'd0;
  assign vec_band  = active_band;
  assign vec_mask  = {8{active_mask}};

endmodule
