// Core/eigen crossings with unrelated clock phases: readout words, vector sets, late sets and
// the eigen reset
`timescale 1ns / 1ps
module eigen_crossing_tb;
  import nuller_pkg::*;

  localparam int WINDOW_HOPS = 24;
  localparam int WINDOWS     = 40;
  localparam int MAX_WINDOW  = 4096;

  // clocks, the eigen period is not exactly 1.5 core periods so the phase slides
  logic clk = 1'b0, eig_clk = 1'b0;
  realtime eig_phase;
  always #5.4253 clk = ~clk;
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    eig_phase = ((seed * 7919) % 16276) / 1000.0;
    $display("eigen clock phase %0.3f ns", eig_phase);
    #(eig_phase);
    forever #8.1381 eig_clk = ~eig_clk;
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

  typedef enum logic [1:0] {S_RECEIVE, S_SOLVE, S_WRITE, S_DONE} stand_t;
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
            if (write_index == 127) stand <= S_DONE;
          end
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
          if (slow[m] || skipped[m]) lates_expected++;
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

  initial begin
    for (int w = 0; w < MAX_WINDOW; w++) begin
      readout_start[w] = -1;
      slow[w] = 1'b0;
      skipped[w] = w == 35 || w >= WINDOWS - 2;
      readout_length[w] = 300;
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
