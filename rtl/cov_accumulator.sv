// Covariance accumulator with exponential forgetting. Every hop we fetch the
// band vector of each used slot from read port C of the corner turn on a fixed
// schedule and copy it into small vector RAMs in the six MAC lanes, which turn
// every entry R of the slot into R - (R >>> f) + x_i conj(x_j) in a
// read-modify-write of their own EBR banks. Lane n runs n clocks behind lane 0,
// so the idle clocks of the six banks are consecutive and the finished half of
// the previous window is read out in entry order, one word a clock, between them.
module cov_accumulator
  import nuller_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              hop_ready,
  // Only the parity of the hop number is needed, to pick the corner turn half.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                       ready_hop,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ANTENNAS-1:0]               ready_mask,

  input  logic                              win_first,
  input  logic                              win_last,
  input  logic [15:0]                       win_number,
  input  logic [3:0]                        win_iterations,
  input  logic [11:0]                       win_hops,
  input  logic [3:0]                        win_forget,
  input  logic [SLOTS-1:0]                  slot_used,
  input  logic [SLOTS-1:0]                  slot_new,
  input  logic [5*SLOTS-1:0]                slot_band,

  output logic                              rd_en,
  output logic                              rd_half,
  output logic [4:0]                        rd_band,
  input  logic [2*BAND_BITS*ANTENNAS-1:0]   rd_vec,

  output logic                              ro_valid,
  output logic [107:0]                      ro_data,
  input  logic                              ro_ready,
  input  logic                              eig_reset,

  output logic                              ro_start,
  output logic                              ro_done,
  output logic                              ro_error
);

  localparam int STEPS = COV_CLOCKS_PER_SLOT + 1;
  localparam int SAMPLE = 2 * BAND_BITS;
  localparam int QUEUE_DEPTH = 16;

  // Schedule points in clocks after hop_ready. A slot's vector is read at
  // 2 + 24s, written into the lane RAMs at 5 + 24s to 20 + 24s, and lane n
  // reads it at 25 + n + 24s to 47 + n + 24s, before slot s + 2 overwrites it
  // from 53 + 24s. The last read of port C is at clock 170, inside the 176
  // clocks the corner turn allows. The previous hop writes its last entry at
  // clock 33 and this hop its first at clock 31. An unfinished readout is
  // stopped at 22, before the first write into its half, and a new one starts
  // at 40, so its first bank read at 43 comes after the last write.
  localparam logic [4:0] MAC_START_STEP = 5'd20;
  localparam logic [2:0] KICK_SLOT = 3'd1;
  localparam logic [4:0] KICK_STEP = 5'd14;

  // hop context
  logic                  hop_half;
  logic [ANTENNAS-1:0]   hop_mask;
  logic                  hop_first, hop_last;
  logic [15:0]           hop_number;
  logic [3:0]            hop_iterations;
  logic [3:0]            hop_forget;
  logic [SLOTS-1:0]      hop_used, hop_new;
  logic [5*SLOTS-1:0]    hop_band;

  always_ff @(posedge clk) begin
    if (rst) begin
      hop_half <= 1'b0;
      hop_mask <= '0;
      hop_first <= 1'b0;
      hop_last <= 1'b0;
      hop_number <= '0;
      hop_iterations <= '0;
      hop_forget <= 4'(FORGET_SHIFT_DEFAULT);
      hop_used <= '0;
      hop_new <= '0;
      hop_band <= '0;
    end else if (hop_ready) begin
      hop_half <= ready_hop[0];
      hop_mask <= ready_mask;
      hop_first <= win_first;
      hop_last <= win_last;
      hop_number <= win_number;
      hop_iterations <= win_iterations;
      hop_forget <= win_forget;
      hop_used <= slot_used;
      hop_new <= slot_new;
      hop_band <= slot_band;
    end
  end

  // fetch schedule
  logic       fetch_run;
  logic [2:0] fetch_slot;
  logic [4:0] fetch_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_run <= 1'b0;
      fetch_slot <= '0;
      fetch_step <= '0;
    end else if (hop_ready) begin
      fetch_run <= 1'b1;
      fetch_slot <= '0;
      fetch_step <= '0;
    end else if (fetch_run) begin
      if (fetch_step == 5'(STEPS - 1)) begin
        fetch_step <= '0;
        fetch_slot <= fetch_slot + 3'd1;
        if (fetch_slot == 3'(SLOTS - 1))
          fetch_run <= 1'b0;
      end else begin
        fetch_step <= fetch_step + 5'd1;
      end
    end
  end

  logic mac_start, kick;
  logic fetched1, fetched2;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= 1'b0;
      fetched1 <= 1'b0;
      fetched2 <= 1'b0;
      mac_start <= 1'b0;
      kick <= 1'b0;
    end else begin
      rd_en <= fetch_run && fetch_step == '0 && hop_used[fetch_slot];
      fetched1 <= rd_en;
      fetched2 <= fetched1;
      mac_start <= fetch_run && fetch_slot == '0 && fetch_step == MAC_START_STEP;
      kick <= fetch_run && fetch_slot == KICK_SLOT && fetch_step == KICK_STEP;
    end
    rd_half <= hop_half;
    rd_band <= hop_band[5 * fetch_slot +: 5];
  end

  // vector hold and copy into the lane RAMs
  logic [2*BAND_BITS*ANTENNAS-1:0] vec_hold;
  logic                            vec_we;
  logic [3:0]                      vec_antenna;
  logic                            vec_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      vec_we <= 1'b0;
      vec_antenna <= '0;
      vec_parity <= 1'b0;
    end else if (fetched2) begin
      vec_we <= 1'b1;
      vec_antenna <= '0;
      vec_parity <= fetch_slot[0];
    end else if (vec_we) begin
      vec_antenna <= vec_antenna + 4'd1;
      if (vec_antenna == 4'(ANTENNAS - 1))
        vec_we <= 1'b0;
    end

    if (fetched2)
      vec_hold <= rd_vec;
    else if (vec_we)
      vec_hold <= vec_hold >> SAMPLE;
  end

  // window mask and fresh slots
  // A used slot starts from zero in the window's first hop when the detector
  // marks it new or when an antenna left out of the ending window's mask is
  // back. mask_run is reset to zero, so the first window after a reset is
  // fresh throughout. The flags are taken a clock after hop_ready, well before
  // mask_run moves on at mac_start.
  logic                context_ready;
  logic [SLOTS-1:0]    hop_fresh;
  logic [ANTENNAS-1:0] mask_run, mask_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      context_ready <= 1'b0;
      hop_fresh <= '0;
    end else begin
      context_ready <= hop_ready;
      if (context_ready)
        hop_fresh <= hop_first ? hop_new | {SLOTS{|(hop_mask & ~mask_run)}} : '0;
    end
  end

  // lanes, each started one clock after the one before
  logic [COV_LANES-1:0]  lane_start;
  logic [COV_LANES-1:0]  lane_busy;
  logic [2*ACC_BITS-1:0] lane_data [COV_LANES];
  logic [8:0]            ro_addr;

  always_ff @(posedge clk) begin
    if (rst)
      lane_start[COV_LANES-1:1] <= '0;
    else
      lane_start[COV_LANES-1:1] <= lane_start[COV_LANES-2:0];
  end

  assign lane_start[0] = mac_start;

  for (genvar n = 0; n < COV_LANES; n++) begin : g_lane
    cov_lane #(.LANE(n)) lane (
      .clk      (clk),
      .rst      (rst),
      .start    (lane_start[n]),
      .used     (hop_used),
      .first    (hop_first),
      .fresh    (hop_fresh),
      .half     (hop_number[0]),
      .forget   (hop_forget),
      .vec_we   (vec_we),
      .vec_addr ({vec_parity, vec_antenna}),
      .vec_data (vec_hold[SAMPLE-1:0]),
      .busy     (lane_busy[n]),
      .ro_addr  (ro_addr),
      .ro_data  (lane_data[n])
    );
  end

  // finished window
  // A readout belongs to the hop_ready of the first hop of the next window. An
  // eigen reset in that clock or later drops it, one before keeps it, and it is
  // not sent at all when that window is too short for its iteration count.
  logic                window_open;
  logic                ro_pending, ro_claimed;
  logic [15:0]         done_number;
  logic [ANTENNAS-1:0] done_mask;
  logic [SLOTS-1:0]    done_used;
  logic [7*SLOTS-1:0]  done_slots;
  logic                seq_active;
  logic                abandon;
  logic                long_enough;

  assign mask_now = hop_first ? hop_mask : (mask_run & hop_mask);
  assign abandon = mac_start && hop_first && seq_active && !eig_reset;
  assign long_enough = 32'(win_hops) >= 32'(window_min(int'(win_iterations)));

  always_ff @(posedge clk) begin
    if (rst) begin
      window_open <= 1'b0;
      mask_run <= '0;
      ro_pending <= 1'b0;
      ro_claimed <= 1'b0;
      done_number <= '0;
      done_mask <= '0;
      done_used <= '0;
      done_slots <= '0;
      ro_error <= 1'b0;
    end else begin
      if (hop_ready && win_first) begin
        ro_claimed <= ro_pending && long_enough && !eig_reset;
        ro_pending <= 1'b0;
      end else if (eig_reset || kick) begin
        ro_claimed <= 1'b0;
      end

      if (mac_start) begin
        mask_run <= mask_now;
        if (hop_first)
          window_open <= 1'b1;
        if (hop_last && (hop_first || window_open)) begin
          ro_pending <= 1'b1;
          done_number <= hop_number;
          done_mask <= mask_now;
          done_used <= hop_used;
          for (int s = 0; s < SLOTS; s++)
            done_slots[7 * s +: 7] <= {hop_used[s], hop_new[s], hop_band[5 * s +: 5]};
        end
      end

      if (abandon)
        ro_error <= 1'b1;
    end
  end

  // readout sequencer
  logic                header_pending;
  logic [2:0]          ro_slot;
  logic [7:0]          ro_entry;
  logic [2:0]          ro_lane;
  logic [4:0]          ro_step;
  logic [SLOTS-1:0]    ro_used;
  logic                ro_half;
  logic [15:0]         ro_number;
  logic [3:0]          ro_iterations;
  logic [ANTENNAS-1:0] ro_mask;
  logic [7*SLOTS-1:0]  ro_slots;
  logic                ro_busy;
  logic [4:0]          outstanding;
  logic                credit, issue_header, issue_read, take, begin_readout;
  logic                more_slots;
  logic [2:0]          next_slot;
  logic [2:0]          lowest_slot;

  always_comb begin
    more_slots = 1'b0;
    next_slot = ro_slot;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (ro_used[s] && 3'(s) > ro_slot) begin
        more_slots = 1'b1;
        next_slot = 3'(s);
      end
    end
    lowest_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (done_used[s])
        lowest_slot = 3'(s);
  end

  assign credit = outstanding < 5'(QUEUE_DEPTH);
  assign issue_header = seq_active && header_pending && credit && !eig_reset && !abandon;
  assign issue_read = seq_active && !header_pending && credit && !lane_busy[ro_lane]
                      && !eig_reset && !abandon;
  assign take = ro_valid && ro_ready;
  assign begin_readout = kick && ro_claimed && !eig_reset;
  assign ro_addr = {ro_half, ro_slot, ro_step};

  always_ff @(posedge clk) begin
    if (rst || eig_reset) begin
      seq_active <= 1'b0;
      header_pending <= 1'b0;
      ro_busy <= 1'b0;
      ro_start <= 1'b0;
      ro_done <= 1'b0;
      ro_slot <= '0;
      ro_entry <= '0;
      ro_lane <= '0;
      ro_step <= '0;
      ro_used <= '0;
      ro_half <= 1'b0;
      ro_number <= '0;
      ro_iterations <= '0;
      ro_mask <= '0;
      ro_slots <= '0;
    end else begin
      ro_start <= begin_readout;
      ro_done <= 1'b0;

      if (begin_readout) begin
        seq_active <= 1'b1;
        header_pending <= 1'b1;
        ro_busy <= 1'b1;
        ro_slot <= lowest_slot;
        ro_entry <= '0;
        ro_lane <= '0;
        ro_step <= '0;
        ro_used <= done_used;
        ro_half <= done_number[0];
        ro_number <= done_number;
        ro_iterations <= hop_iterations;
        ro_mask <= done_mask;
        ro_slots <= done_slots;
      end else if (abandon) begin
        seq_active <= 1'b0;
        ro_busy <= 1'b0;
      end else if (issue_header) begin
        header_pending <= 1'b0;
        if (ro_used == '0)
          seq_active <= 1'b0;
      end else if (issue_read) begin
        if (ro_entry == 8'(ENTRIES - 1)) begin
          ro_entry <= '0;
          ro_lane <= '0;
          ro_step <= '0;
          ro_slot <= next_slot;
          if (!more_slots)
            seq_active <= 1'b0;
        end else begin
          ro_entry <= ro_entry + 8'd1;
          if (ro_lane == 3'(COV_LANES - 1)) begin
            ro_lane <= '0;
            ro_step <= ro_step + 5'd1;
          end else begin
            ro_lane <= ro_lane + 3'd1;
          end
        end
      end else if (ro_busy && !seq_active && outstanding == '0) begin
        ro_busy <= 1'b0;
        ro_done <= 1'b1;
      end
    end
  end

  // words in flight through the bank read
  logic [3:1]  flight_valid, flight_header;
  logic [2:0]  flight_lane [1:3];
  logic [2:0]  flight_slot [1:3];
  logic [7:0]  flight_entry [1:3];

  always_ff @(posedge clk) begin
    if (rst || eig_reset) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[2:1], issue_header || issue_read};
    end
    flight_header <= {flight_header[2:1], issue_header};
    flight_lane[1] <= ro_lane;
    flight_slot[1] <= ro_slot;
    flight_entry[1] <= ro_entry;
    for (int k = 2; k <= 3; k++) begin
      flight_lane[k] <= flight_lane[k-1];
      flight_slot[k] <= flight_slot[k-1];
      flight_entry[k] <= flight_entry[k-1];
    end
  end

  // output queue
  logic [107:0] queue [QUEUE_DEPTH];
  logic [3:0]   write_ptr, read_ptr;
  logic [4:0]   queued;
  logic [107:0] word;

  assign word = flight_header[3] ? {1'b1, 15'd0, ro_iterations, ro_number, ro_mask, ro_slots}
                                 : {1'b0, flight_slot[3], flight_entry[3],
                                    lane_data[flight_lane[3]]};

  always_ff @(posedge clk) begin
    if (flight_valid[3])
      queue[write_ptr] <= word;
  end

  always_ff @(posedge clk) begin
    if (rst || eig_reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      queued <= '0;
      outstanding <= '0;
    end else begin
      if (flight_valid[3])
        write_ptr <= write_ptr + 4'd1;
      if (take)
        read_ptr <= read_ptr + 4'd1;
      queued <= queued + 5'(flight_valid[3]) - 5'(take);
      outstanding <= outstanding + 5'(issue_header || issue_read) - 5'(take);
    end
  end

  assign ro_valid = queued != '0;
  assign ro_data = queue[read_ptr];

endmodule
