// Core/eigen crossings with unrelated clock phases: readout words, vector sets, late sets, sets
// arriving next to a window boundary and the eigen reset
`timescale 1ns / 1ps
module eigen_crossing_tb;
  import nuller_pkg::*;

  localparam int WINDOW_HOPS = 24;
  localparam int MAX_WINDOW  = 4096;

  // Window-edge cases: the set of window EDGE_FIRST + i reaches the core
  // edge_offset_of(i) clocks from the hop_ready of the first hop of its apply
  // window, with the toggle edge edge_phase_of(i) ns ahead of the core edge
  // that samples it.
  localparam int EDGE_FIRST = 40;
  localparam int EDGE_CASES = 15;
  localparam int EDGE_NONE  = 1000;
  localparam int WINDOWS    = EDGE_FIRST + EDGE_CASES + 3;

  function automatic int edge_offset_of(input int i);
    return i % 5 - 3;
  endfunction
  function automatic realtime edge_phase_of(input int i);
    return 0.4 + 5.0 * (i / 5);
  endfunction

  // clocks, the eigen period is not exactly 1.5 core periods so the phase slides
  localparam realtime CORE_HALF = 5.4253;
  localparam realtime EIG_HALF  = 8.1381;

  logic clk = 1'b0, eig_clk = 1'b0;
  realtime eig_phase;
  always #(CORE_HALF) clk = ~clk;

  // An edge case moves the eigen clock once. The low phase is stretched so
  // that the next rising edge lands at placed_edge_at, and that edge is
  // marked for the stand-in solver with placed_edge.
  realtime placed_edge_at = 0.0;
  bit      placed_edge = 1'b0;
  int      placement_errors = 0;

  initial begin
    int seed;
    realtime gap;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    eig_phase = ((seed * 7919) % 16276) / 1000.0;
    $display("eigen clock phase %0.3f ns", eig_phase);
    #(eig_phase);
    forever begin
      #(EIG_HALF) eig_clk = 1'b1;
      #(EIG_HALF) eig_clk = 1'b0;
      placed_edge = 1'b0;
      if (placed_edge_at > 0.0) begin
        gap = placed_edge_at - $realtime - EIG_HALF;
        if (gap < 0.0) begin
          $display("ERROR: eigen edge for %0.3f ns asked for too late, at %0.3f ns", placed_edge_at, $realtime);
          placement_errors++;
        end else
          #(gap);
        placed_edge_at = 0.0;
        placed_edge    = 1'b1;
      end
    end
  end

  logic         rst = 1'b1;
  logic         eig_reset_cmd = 1'b0, eig_reset;
  logic [107:0] ro_data;
  logic         ro_valid, ro_ready;
  logic         hop_ready = 1'b0, win_first = 1'b0;
  logic [15:0]  win_number = '0, win_number_next = '0;
  logic [7:0]   vec_valid;
  logic [39:0]  vec_band;
  logic [127:0] vec_mask;
  logic [2:0]   vec_rd_slot = '0;
  logic [3:0]   vec_rd_ant = '0;
  logic [35:0]  vec_rd_data;
  logic         late_solve;
  logic         eig_rst;
  logic [107:0] cov_data;
  logic         cov_valid, cov_ready;
  logic         store_ready;
  logic         vw_en = 1'b0;
  logic [2:0]   vw_slot;
  logic [3:0]   vw_ant;
  logic [35:0]  vw_data;
  logic         set_done = 1'b0;
  logic [7:0]   set_valid;
  logic [39:0]  set_band;
  logic [15:0]  set_window, set_mask;

  eigen_crossing dut (.*);

  // Stand-in for the clocking block's eigen reset synchronizer: asynchronous assertion from
  // eig_reset or the device reset, release after two eigen clocks.
  logic [1:0] eig_rst_sync = 2'b11;
  always @(posedge eig_clk or posedge eig_reset or posedge rst)
    if (eig_reset || rst) eig_rst_sync <= 2'b11;
    else eig_rst_sync <= {eig_rst_sync[0], 1'b0};
  assign eig_rst = eig_rst_sync[1];

  // set contents are a function of the window number
  function automatic logic [7:0] valid_of(input logic [15:0] w);
    return w[7:0] ^ 8'h5b;
  endfunction
  function automatic logic [39:0] band_of(input logic [15:0] w);
    logic [39:0] b;
    for (int s = 0; s < 8; s++) b[5*s +: 5] = 5'(w + 16'(3 * s));
    return b;
  endfunction
  function automatic logic [15:0] mask_of(input logic [15:0] w);
    return (w * 16'd40503) ^ 16'ha5c3;
  endfunction
  function automatic logic [35:0] data_of(input logic [15:0] w, input logic [6:0] index);
    return {w, 1'b1, index, 12'(w * 16'd7 + 16'(index))};
  endfunction

  //--------------------------------------------------------------------------------------------
  // core side: hops, windows and the readout sequencer

  int cycle = 0, hop_count = 0, hop_clock = 0, errors = 0;
  int readout_start [MAX_WINDOW];
  bit slow [MAX_WINDOW];
  bit skipped [MAX_WINDOW];
  int readout_length [MAX_WINDOW];
  int reset_effective [$];
  bit held [MAX_WINDOW];
  int edge_offset [MAX_WINDOW];

  logic        ro_busy = 1'b0;
  logic [15:0] ro_window;
  int          ro_index, ro_length;
  int          sequence_number = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    hop_ready <= 1'b0;
    if (!rst) begin
      hop_clock <= (hop_clock == CLOCKS_PER_HOP - 1) ? 0 : hop_clock + 1;
      if (hop_clock == CLOCKS_PER_HOP - 1) begin
        hop_ready  <= 1'b1;
        win_first  <= hop_count % WINDOW_HOPS == 0;
        win_number <= 16'(hop_count / WINDOW_HOPS);
        if (hop_count % WINDOW_HOPS == 0)
          win_number_next <= 16'(hop_count / WINDOW_HOPS + 1);
        hop_count  <= hop_count + 1;
      end
    end
  end

  // A readout starts at the hop_ready of a window's first hop, unless eig_reset is high then,
  // and eig_reset aborts one in progress.
  always @(posedge clk) begin
    if (eig_reset) begin
      ro_busy <= 1'b0;
      if (hop_ready && win_first && win_number != 0)
        readout_start[win_number - 1] <= -1;
    end else if (hop_ready && win_first && win_number != 0 && skipped[win_number - 1]) begin
      readout_start[win_number - 1] <= cycle;
    end else if (hop_ready && win_first && win_number != 0) begin
      ro_busy   <= 1'b1;
      ro_window <= win_number - 16'd1;
      ro_index  <= 0;
      ro_length <= readout_length[win_number - 1];
      readout_start[win_number - 1] <= cycle;
    end else if (ro_busy && ro_valid && ro_ready) begin
      ro_index <= ro_index + 1;
      sequence_number <= sequence_number + 1;
      if (ro_index == ro_length)
        ro_busy <= 1'b0;
    end
  end

  assign ro_valid = ro_busy;
  assign ro_data  = (ro_index == 0)
    ? {1'b1, 3'd0, 12'(ro_length), 4'd0, ro_window, 72'(sequence_number)}
    : {1'b0, 3'd0, 8'd0, 32'(ro_window), 64'(sequence_number)};

  // scoreboard of words in flight
  logic [107:0] in_flight [$];
  int words_pushed = 0, words_popped = 0, words_lost = 0;

  always @(posedge clk) begin
    if (ro_valid && ro_ready) begin
      in_flight.push_back(ro_data);
      words_pushed++;
    end
    if (dut.reset_now) begin
      words_lost += in_flight.size();
      in_flight.delete();
    end
  end

  //--------------------------------------------------------------------------------------------
  // eigen side: stand-in solver

  typedef enum logic [2:0] {S_RECEIVE, S_SOLVE, S_WRITE, S_DONE, S_HOLD} stand_t;
  stand_t      stand;
  logic [15:0] stand_window;
  int          stand_count, stand_length, stand_wait, write_index;
  logic [7:0]  pop_lfsr = 8'h4d;
  int          pause = 0;

  always @(posedge eig_clk) pop_lfsr <= {pop_lfsr[6:0], pop_lfsr[7] ^ pop_lfsr[5] ^ pop_lfsr[4] ^ pop_lfsr[3]};
  assign cov_ready = !eig_rst && stand == S_RECEIVE && pause == 0 && pop_lfsr[1:0] != 2'b00;

  always @(posedge eig_clk) begin
    if (cov_valid && cov_ready) begin
      words_popped++;
      if (in_flight.size() == 0) begin
        $display("ERROR: word %h popped with nothing in flight", cov_data);
        errors++;
      end else begin
        if (cov_data !== in_flight[0]) begin
          $display("ERROR: popped %h, expected %h", cov_data, in_flight[0]);
          errors++;
        end
        void'(in_flight.pop_front());
      end
    end
  end

  always @(posedge eig_clk) begin
    vw_en    <= 1'b0;
    set_done <= 1'b0;
    if (pause > 0) pause <= pause - 1;
    if (eig_rst) begin
      stand <= S_RECEIVE;
      stand_count <= 0;
      stand_length <= -1;
    end else
      case (stand)
        S_RECEIVE:
          if (cov_valid && cov_ready) begin
            if (cov_data[107]) begin
              stand_window <= cov_data[87:72];
              stand_length <= int'(cov_data[103:92]);
              stand_count  <= 0;
              if (cov_data[87:72] == 16'd7)
                pause <= 1500;
            end else if (stand_length >= 0) begin
              stand_count <= stand_count + 1;
              if (stand_count + 1 == stand_length) begin
                stand <= S_SOLVE;
                stand_wait <= slow[stand_window] ? WINDOW_HOPS * 128 * 5 / 4 : 300;
              end
            end
          end
        S_SOLVE:
          if (stand_wait == 0) begin
            stand <= S_WRITE;
            write_index <= 0;
          end else
            stand_wait <= stand_wait - 1;
        S_WRITE:
          if (store_ready) begin
            vw_en   <= 1'b1;
            vw_slot <= 3'(write_index / 16);
            vw_ant  <= 4'(write_index % 16);
            vw_data <= data_of(stand_window, 7'(write_index));
            write_index <= write_index + 1;
            if (write_index == 127) stand <= held[stand_window] ? S_HOLD : S_DONE;
          end
        S_HOLD:
          if (placed_edge) stand <= S_DONE;
        default: begin
          set_done   <= 1'b1;
          set_valid  <= valid_of(stand_window);
          set_band   <= band_of(stand_window);
          set_window <= stand_window;
          set_mask   <= mask_of(stand_window);
          stand_length <= -1;
          stand <= S_RECEIVE;
        end
      endcase
  end

  //--------------------------------------------------------------------------------------------
  // reference for the presented set

  int expected_active = -1;
  int lates_expected = 0, lates_seen = 0, hops_checked = 0, sets_applied = 0, reads_checked = 0;

  function automatic int latest_reset(input int t);
    int latest = -1;
    foreach (reset_effective[i]) if (reset_effective[i] <= t) latest = reset_effective[i];
    return latest;
  endfunction

  always @(posedge clk) begin
    if (late_solve) lates_seen++;
    if (hop_ready && !rst) begin
      int e, m, s;
      e = latest_reset(cycle);
      if (e == cycle || (e >= 0 && e > cycle - CLOCKS_PER_HOP))
        expected_active = -1;
      if (win_first && win_number >= 2) begin
        m = int'(win_number) - 2;
        s = readout_start[m];
        if (s >= 0 && s >= e && s < cycle) begin
          if (slow[m] || skipped[m] || (edge_offset[m] != EDGE_NONE && edge_offset[m] >= 0))
            lates_expected++;
          else begin
            expected_active = m;
            sets_applied++;
          end
        end
      end
    end
  end

  // outputs one clock after each hop_ready, and the read port every clock
  logic        hop_ready_d = 1'b0;
  logic        read_pending = 1'b0;
  logic [6:0]  read_index;
  int          read_window;
  // reads next to a hop_ready are not checked, because the reference changes there
  always @(posedge clk) begin
    hop_ready_d <= hop_ready;
    if (hop_ready_d && !rst) begin
      logic [7:0] want_valid;
      want_valid = (expected_active < 0) ? 8'd0 : valid_of(16'(expected_active));
      hops_checked++;
      if (vec_valid !== want_valid ||
          (expected_active >= 0 && (vec_band !== band_of(16'(expected_active)) ||
                                    vec_mask !== {8{mask_of(16'(expected_active))}}))) begin
        $display("ERROR: hop %0d window %0d: vec_valid %b, expected set %0d (%b)", hop_count - 1,
                 win_number, vec_valid, expected_active, want_valid);
        errors++;
      end
    end

    if (read_pending && read_window >= 0 && read_window == expected_active) begin
      reads_checked++;
      if (vec_rd_data !== data_of(16'(read_window), read_index)) begin
        $display("ERROR: store read %0d of set %0d gave %h", read_index, read_window, vec_rd_data);
        errors++;
      end
    end
    read_pending <= !hop_ready && !hop_ready_d && !rst;
    read_window  <= expected_active;
    read_index   <= {vec_rd_slot, vec_rd_ant};
    {vec_rd_slot, vec_rd_ant} <= {vec_rd_slot, vec_rd_ant} + 7'd37;
  end

  //--------------------------------------------------------------------------------------------
  // eigen resets, each relative to a hop_ready

  // Each command is seen by the crossing offset clocks after the hop_ready of the given hop
  // (negative is before it) and takes effect two clocks later.
  int reset_hop [$];
  int reset_offset [$];
  int first_hop_cycle = -1;

  always @(posedge clk) begin
    eig_reset_cmd <= 1'b0;
    if (hop_ready && first_hop_cycle < 0)
      first_hop_cycle <= cycle;
    if (first_hop_cycle >= 0 && reset_hop.size() > 0 &&
        cycle + 1 == first_hop_cycle + reset_hop[0] * CLOCKS_PER_HOP + reset_offset[0]) begin
      eig_reset_cmd <= 1'b1;
      reset_effective.push_back(cycle + 3);
      void'(reset_hop.pop_front());
      void'(reset_offset.pop_front());
    end
  end

  task automatic eigen_reset_at(input int window, input int hop, input int offset);
    reset_hop.push_back(window * WINDOW_HOPS + hop);
    reset_offset.push_back(offset);
  endtask

  //--------------------------------------------------------------------------------------------
  // window-edge cases

  // where each set's request reached the core, its arrival and its bank's release
  int  request_cycle [MAX_WINDOW], arrive_cycle [MAX_WINDOW], arrive_bank [MAX_WINDOW];
  int  boundary_cycle [MAX_WINDOW];
  int  release_cycle [2] = '{-1, -1};
  bit  request_waiting = 1'b0;
  logic [1:0] release_last = '0;
  int  late_cycle = -1;

  always @(posedge clk) begin
    request_waiting <= dut.req_sync != dut.req_seen;
    if (!rst && dut.req_sync != dut.req_seen && !request_waiting && dut.arrive_window < MAX_WINDOW)
      request_cycle[dut.arrive_window] = cycle;
    if (!rst && dut.arrive && dut.arrive_window < MAX_WINDOW) begin
      arrive_cycle[dut.arrive_window] = cycle;
      arrive_bank[dut.arrive_window]  = int'(dut.arrive_bank);
    end
    for (int b = 0; b < 2; b++)
      if (dut.release_toggle[b] != release_last[b]) release_cycle[b] = cycle;
    release_last <= dut.release_toggle;
    if (!rst && hop_ready && win_first)
      boundary_cycle[win_number] = cycle;
    if (late_solve)
      late_cycle = cycle;
  end

  int edge_checked = 0;

  task automatic edge_error(input int k, input string what);
    $display("ERROR: window-edge case, set %0d (offset %0d): %s", k, edge_offset[k], what);
    errors++;
  endtask

  // The request toggle moves three eigen edges after the placed edge, because
  // the stand-in raises set_done on the next edge and the crossing flips the
  // toggle a clock after it takes set_done. The core's first synchronizer
  // flop takes the toggle two core edges before the clock of arrival.
  initial begin
    int k, boundary, target;
    bit in_time, shown, late;
    string outcome;
    realtime last_edge, core_period, capture;
    for (int w = 0; w < MAX_WINDOW; w++) begin
      request_cycle[w]  = -1;
      arrive_cycle[w]   = -1;
      arrive_bank[w]    = -1;
      boundary_cycle[w] = -1;
    end
    wait (first_hop_cycle >= 0);
    @(posedge clk);
    last_edge = $realtime;
    @(posedge clk);
    core_period = $realtime - last_edge;

    for (int i = 0; i < EDGE_CASES; i++) begin
      k        = EDGE_FIRST + i;
      boundary = first_hop_cycle + (k + 2) * WINDOW_HOPS * CLOCKS_PER_HOP;
      target   = boundary + edge_offset[k];
      in_time  = edge_offset[k] < 0;

      // place the set
      while (cycle < target - 12) @(posedge clk);
      if (cycle != target - 12 || stand != S_HOLD || stand_window != 16'(k)) begin
        edge_error(k, $sformatf("set not held at clock %0d (stand-in in state %s for window %0d)",
                                cycle, stand.name(), stand_window));
        placement_errors++;
      end
      capture = $realtime + (target - 2 - cycle) * core_period - edge_phase_of(i);
      placed_edge_at = capture - 6.0 * EIG_HALF;

      // where it landed
      while (cycle < boundary + 5) @(posedge clk);
      if (boundary_cycle[k + 2] != boundary)
        edge_error(k, $sformatf("window %0d started in clock %0d, expected %0d", k + 2,
                                boundary_cycle[k + 2], boundary));
      if (request_cycle[k] != target) begin
        edge_error(k, $sformatf("request reached the core in clock %0d, intended %0d (boundary %0d)",
                                request_cycle[k], target, boundary));
        placement_errors++;
      end
      if (in_time && arrive_cycle[k] != target) begin
        edge_error(k, $sformatf("arrival in clock %0d, intended %0d", arrive_cycle[k], target));
        placement_errors++;
      end

      // outcome
      shown = vec_valid === valid_of(16'(k)) && vec_band === band_of(16'(k))
              && vec_mask === {8{mask_of(16'(k))}};
      late  = late_cycle > boundary && late_cycle <= boundary + 4;
      if (in_time && !shown) edge_error(k, $sformatf("set not presented in window %0d", k + 2));
      if (!in_time && shown) edge_error(k, $sformatf("late set presented in window %0d", k + 2));
      if (in_time && late) edge_error(k, "late_solve pulsed for a set that arrived in time");
      if (!in_time && !late) edge_error(k, "no late_solve for a set that arrived after its hop");
      if (!in_time && (arrive_cycle[k] < 0 || arrive_bank[k] < 0 || release_cycle[arrive_bank[k]] < arrive_cycle[k]
                       || release_cycle[arrive_bank[k]] > arrive_cycle[k] + 2))
        edge_error(k, $sformatf("late set arriving in clock %0d not released at once (bank %0d, last release in clock %0d)",
                                arrive_cycle[k], arrive_bank[k],
                                arrive_bank[k] < 0 ? -1 : release_cycle[arrive_bank[k]]));
      outcome = "neither presented nor late";
      if (shown) outcome = "presented";
      else if (late) outcome = "late";
      $display("window-edge set %0d: request in clock %0d, arrival %0d, toggle %0.1f ns ahead, %s",
               k, request_cycle[k] - boundary, arrive_cycle[k] - boundary, edge_phase_of(i), outcome);
      edge_checked++;
    end
  end

  initial begin
    for (int w = 0; w < MAX_WINDOW; w++) begin
      readout_start[w] = -1;
      slow[w] = 1'b0;
      skipped[w] = w == 35 || w >= WINDOWS - 2;
      readout_length[w] = 300;
      held[w] = w >= EDGE_FIRST && w < EDGE_FIRST + EDGE_CASES;
      edge_offset[w] = held[w] ? edge_offset_of(w - EDGE_FIRST) : EDGE_NONE;
    end
    readout_length[7] = 700;
    slow[4]  = 1'b1;
    slow[20] = 1'b1;
    slow[12] = 1'b1;
    repeat (5) @(posedge clk);
    rst <= 1'b0;

    // mid-readout, mid-solve, and around a window boundary
    eigen_reset_at(9, 0, 100);
    eigen_reset_at(14, 4, 10);
    eigen_reset_at(18, 0, -3);
    eigen_reset_at(22, 0, -2);
    eigen_reset_at(26, 0, -1);
    eigen_reset_at(30, 0, 0);
    eigen_reset_at(33, WINDOW_HOPS - 1, 0);

    while (cycle < (WINDOWS * WINDOW_HOPS + 2) * CLOCKS_PER_HOP) @(posedge clk);

    $display("%0d hops checked, %0d sets applied, %0d store reads, %0d late (%0d expected)",
             hops_checked, sets_applied, reads_checked, lates_seen, lates_expected);
    $display("%0d words pushed, %0d popped, %0d dropped by eigen resets, %0d in flight",
             words_pushed, words_popped, words_lost, in_flight.size());
    if (lates_seen != lates_expected) begin
      $display("ERROR: late count %0d, expected %0d", lates_seen, lates_expected);
      errors++;
    end
    if (in_flight.size() != 0 || words_pushed != words_popped + words_lost) begin
      $display("ERROR: words missing");
      errors++;
    end
    if (edge_checked != EDGE_CASES || placement_errors != 0) begin
      $display("ERROR: %0d of %0d window-edge cases placed and checked, %0d placement errors",
               edge_checked, EDGE_CASES, placement_errors);
      errors++;
    end
    if (sets_applied < 20 || reads_checked < 1000 || lates_expected < 2) begin
      $display("ERROR: the run exercised too little");
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "eigen_crossing_tb failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
