// Energy detector and band flagger. We square the projection's energy reads on
// eight multipliers and sum each band over a window-length run of hops that
// ends two hops before the next window. After a run a sequencer ranks the 32
// energies on eight comparators fed from one read port, takes the floor and
// the candidates, and walks the ranking once to build the slot table that is
// applied at the next window boundary.
module band_detector
  import nuller_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  input  logic                               hop_next,
  // The hop number itself is not needed since windows restart only after reset.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                        next_hop,
  /* verilator lint_on UNUSEDSIGNAL */
  // the front end presents the first sample of a hop
  input  logic                               input_hop_start,

  input  logic                               energy_rd,
  input  logic [4:0]                         energy_band,
  input  logic [2*BAND_BITS*ANTENNAS-1:0]    p_rd_vec,

  input  logic [11:0]                        cfg_window_hops,
  input  logic [3:0]                         cfg_iterations,
  input  logic [3:0]                         cfg_forget_shift,
  input  logic [15:0]                        cfg_thresh_on,
  input  logic [15:0]                        cfg_thresh_off,
  input  logic [5:0]                         cfg_floor_rank,
  input  logic [BANDS-1:0]                   cfg_force_on,
  input  logic [BANDS-1:0]                   cfg_force_off,

  output logic                               win_first,
  output logic                               win_last,
  output logic [15:0]                        win_number,
  // the window number after the next boundary
  output logic [15:0]                        win_number_next,
  output logic [3:0]                         win_iterations,
  output logic [11:0]                        win_hops,
  output logic [3:0]                         win_forget,
  output logic [SLOTS-1:0]                   slot_used,
  output logic [SLOTS-1:0]                   slot_new,
  output logic [5*SLOTS-1:0]                 slot_band,

  output logic [BANDS-1:0]                   band_flagged,
  output logic [BANDS-1:0]                   band_unslotted,
  output logic [31:0]                        noise_floor,
  output logic [32*BANDS-1:0]                band_energy,
  output logic [31:0]                        window_count,
  output logic                               unslotted_event,
  output logic                               new_band_event,
  output logic                               decision_late
);

  localparam int W     = 2 * BAND_BITS;
  localparam int EW    = 51;
  localparam int LANES = 8;

  // window control
  logic [11:0] hops_left;
  logic        run_first, run_last;
  logic        started;
  logic        restart, boundary;

  // The hop number is 0 only at the first hop after alignment, when the
  // detector has just left reset, so a restart is the first hop it sees. The
  // boundary is armed a clock ahead, because hop_next enables the slot table
  // and the window state all over the unit.
  logic armed;

  assign restart  = !started;
  assign boundary = hop_next && armed;

  always_ff @(posedge clk)
    if (rst) armed <= 1'b1;
    else     armed <= !started || win_last;
  assign win_number = window_count[15:0];

  // decision results, stable from the end of a decision to the boundary
  logic [SLOTS-1:0]   work_used, work_new;
  logic [4:0]         work_band [SLOTS];
  logic [BANDS-1:0]   cand_bits, unslotted_bits;
  logic               new_any, unslotted_any;
  logic               decided;

  always_ff @(posedge clk) begin
    if (hop_next) hops_left <= boundary ? cfg_window_hops : hops_left - 12'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started         <= 1'b0;
      win_first       <= 1'b0;
      win_last        <= 1'b0;
      window_count    <= '0;
      win_number_next <= '0;
      win_iterations  <= 4'(ITER_DEFAULT);
      win_hops        <= 12'(WINDOW_DEFAULT);
      win_forget      <= 4'(FORGET_SHIFT_DEFAULT);
      slot_used       <= '0;
      slot_new        <= '0;
      slot_band       <= '0;
      band_flagged    <= '0;
      band_unslotted  <= '0;
      run_first       <= 1'b0;
      run_last        <= 1'b0;
      unslotted_event <= 1'b0;
      new_band_event  <= 1'b0;
      decision_late   <= 1'b0;
    end else begin
      unslotted_event <= 1'b0;
      new_band_event  <= 1'b0;
      decision_late   <= 1'b0;
      if (hop_next) begin
        started <= 1'b1;
        if (boundary) begin
          win_iterations <= cfg_iterations;
          win_hops       <= cfg_window_hops;
          win_forget     <= cfg_forget_shift;
          window_count   <= restart ? 32'd0 : window_count + 32'd1;
          win_number_next <= restart ? 16'd1 : window_count[15:0] + 16'd2;
          win_first      <= 1'b1;
          win_last       <= cfg_window_hops == 12'd1;
          run_first      <= restart;
          run_last       <= cfg_window_hops == 12'd3;
          decision_late  <= !decided;

          // a late decision leaves the table as it was, with no slot new
          if (decided) begin
            slot_used       <= work_used;
            slot_new        <= work_new;
            for (int s = 0; s < SLOTS; s++) slot_band[5*s +: 5] <= work_band[s];
            band_flagged    <= cand_bits;
            band_unslotted  <= unslotted_bits;
            unslotted_event <= unslotted_any;
            new_band_event  <= new_any;
          end else begin
            slot_new <= '0;
          end
        end else begin
          win_first <= 1'b0;
          win_last  <= hops_left == 12'd2;
          run_first <= hops_left == 12'd3;
          run_last  <= hops_left == 12'd4;
        end
      end
    end
  end

  // band power of each energy read
  // take[n] is energy_rd n + 1 clocks late. The vector lands with take[1], its
  // first quad goes straight to the multipliers and the other three are held.
  logic [11:0]      take;
  logic [1:0]       quad;
  logic [3*4*W-1:0] held_quads;
  logic [4*W-1:0]   quad_bits;
  logic [4:0]       read_band;

  always_ff @(posedge clk) begin
    if (rst) take <= '0;
    else     take <= {take[10:0], energy_rd};
    if (take[0])           quad <= 2'd0;
    else if (quad != 2'd3) quad <= quad + 2'd1;
    if (take[1])   held_quads <= p_rd_vec[4*W +: 3*4*W];
    if (energy_rd) read_band  <= energy_band;
  end

  always_comb begin
    case (quad)
      2'd0:    quad_bits = p_rd_vec[0 +: 4*W];
      2'd1:    quad_bits = held_quads[0*4*W +: 4*W];
      2'd2:    quad_bits = held_quads[1*4*W +: 4*W];
      default: quad_bits = held_quads[2*4*W +: 4*W];
    endcase
  end

  logic signed [BAND_BITS-1:0]   sq_op [8];
  logic signed [2*BAND_BITS-1:0] sq    [8];

  for (genvar i = 0; i < 4; i++) begin : g_operand
    assign sq_op[2*i]     = quad_bits[W*i + BAND_BITS +: BAND_BITS];
    assign sq_op[2*i + 1] = quad_bits[W*i +: BAND_BITS];
  end

  for (genvar i = 0; i < 8; i++) begin : g_square
    fb_mult square (.clk, .a(sq_op[i]), .b(sq_op[i]), .p(sq[i]));
  end

  // a square of an 18-bit value fits in 35 bits
  logic [35:0] sum4 [4];
  logic [36:0] sum2 [2];
  logic [37:0] sum1;
  logic [38:0] power;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) sum4[i] <= 36'(sq[2*i][34:0]) + 36'(sq[2*i + 1][34:0]);
    for (int i = 0; i < 2; i++) sum2[i] <= 37'(sum4[2*i]) + 37'(sum4[2*i + 1]);
    sum1  <= 38'(sum2[0]) + 38'(sum2[1]);
    power <= take[6] ? 39'(sum1) : power + 39'(sum1);
  end

  // band tags follow the vector: {band, run first, run last}
  logic [6:0] tag_capture, tag_sum, tag_update;

  always_ff @(posedge clk) begin
    if (take[1]) tag_capture <= {read_band, run_first, run_last};
    if (take[4]) tag_sum     <= tag_capture;
    if (take[7]) tag_update  <= tag_sum;
  end

  // Run accumulators in block RAM. The old sum is read two clocks before the
  // add, or cleared in the RAM's output register on the first hop of a run,
  // and the new one is written a clock after the add. Reads, clears and
  // writes of bands four or more clocks apart never meet on the port.
  logic [EW-1:0] e_old, e_new;
  logic [31:0]   e_snap [BANDS];
  logic [4:0]    u_band;
  logic          u_first, u_last, update;
  logic          run_done;

  assign u_band  = tag_update[6:2];
  assign u_first = tag_update[1];
  assign u_last  = tag_update[0];
  assign update  = take[11];

  always_ff @(posedge clk) begin
    e_new <= e_old + EW'(power);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < BANDS; b++) e_snap[b] <= '0;
      run_done <= 1'b0;
    end else begin
      if (update && u_last) e_snap[u_band] <= e_new[50:19];
      run_done <= update && u_last && u_band == 5'd31;
    end
  end

  for (genvar b = 0; b < BANDS; b++) begin : g_energy
    assign band_energy[32*b +: 32] = e_snap[b];
  end

  // decision sequencer
  typedef enum logic [2:0] {IDLE, ORDER, PRODUCT, CANDIDATE, SCAN, ASSIGN} phase_t;
  phase_t      phase;
  logic        scan_first;
  logic [7:0]  count;
  logic [2:0]  round;
  logic        off_pass;
  logic        zero_run;
  logic        initial_wait, initial_run;
  logic        start;

  assign start = initial_run || run_done;

  // settings sampled at the start
  logic [31:0]      thresh;
  logic [4:0]       floor_index;
  logic [BANDS-1:0] force_on, force_off;

  // The finished run is on the RAM's second port, and every phase reads it
  // two clocks after the address. A cleared output stands for the all-zero
  // run before window 0.
  logic [4:0]    stream_addr;
  logic [EW-1:0] stream;
  logic [1:0]    stream_zero;
  logic [4:0]    floor_band;

  always_comb begin
    case (phase)
      ORDER:   stream_addr = count[4:0] + {round[1:0], 3'b000};
      PRODUCT: stream_addr = floor_band;
      default: stream_addr = count[4:0];
    endcase
  end

  energy_ram energy (
    .clk,
    .acc_we(update), .acc_addr(u_band), .acc_wdata(e_new),
    .acc_clear(take[9] && u_first), .acc_rdata(e_old),
    .run_we(update && u_last), .run_addr(update && u_last ? u_band : stream_addr),
    .run_wdata(e_new), .run_clear(zero_run), .run_rdata(stream)
  );

  always_ff @(posedge clk) begin
    stream_zero <= {stream_zero[0], stream_addr == 5'd0};
  end

  // Ranking. Lane l takes band 8r + l as its pivot when the stream shows it
  // and counts the bands below it, in (energy, reversed band) order, over the
  // next 32 values. Rounds are 40 clocks apart, so the lanes finish one after
  // the other and their positions go to the order table one a clock. A lane's
  // above flag stays set until the stream wraps to band 0, and it lets an
  // equal energy from a higher band count as below the pivot.
  logic [EW-1:0]    pivot      [LANES];
  logic [LANES-1:0] above;
  logic [LANES-1:0] load_early, load, load_late;
  logic [LANES-1:0] below;
  logic [4:0]       position   [LANES];
  logic [1:0]       rank_valid;
  logic [2:0]       rank_lane [2];
  logic [1:0]       rank_round [2];
  logic             order_we;
  logic [4:0]       order_addr, order_data;
  logic [4:0]       order_mem  [BANDS];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      load_early[l] <= phase == ORDER && round < 3'd4 && count[5:0] == 6'(l);
    load      <= load_early;
    load_late <= load;
    rank_valid[0] <= phase == ORDER && ((count[5:0] >= 6'd34 && round < 3'd4) ||
                                        (count[5:0] <= 6'd1 && round != 3'd0));
    rank_lane[0]  <= count[2:0] - 3'd2;
    rank_round[0] <= count[5:0] >= 6'd34 ? round[1:0] : round[1:0] - 2'd1;
    rank_valid[1] <= rank_valid[0];
    rank_lane[1]  <= rank_lane[0];
    rank_round[1] <= rank_round[0];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_ff @(posedge clk) begin
      below[l] <= {stream, 1'b0} < {pivot[l], above[l] && !stream_zero[1]};
      if (load[l]) begin
        pivot[l] <= stream;
        above[l] <= 1'b1;
      end else begin
        above[l] <= above[l] && !stream_zero[1];
      end
      position[l] <= load_late[l] ? 5'd0 : position[l] + 5'(below[l]);
    end
  end

  always_ff @(posedge clk) begin
    order_we   <= rank_valid[1];
    order_addr <= position[rank_lane[1]];
    order_data <= {rank_round[1], rank_lane[1]};
    if (order_we) order_mem[order_addr] <= order_data;
    if (order_we && order_addr == floor_index) floor_band <= order_data;
  end

  // Threshold product F * T, formed LSB first. The high part stays in
  // product_high and the low bits shift into product_low, which keeps bits
  // 15:4 only. The addend is cleared through the register's reset when the
  // threshold bit is zero.
  logic [EW-1:0] addend;
  logic [EW-1:0] product_high;
  logic [11:0]   product_low;
  logic [EW:0]   product_sum;
  logic          product_big;
  logic [EW-1:0] product_cut;

  assign product_sum = {1'b0, product_high} + {1'b0, addend};
  // 16 E > F T is E > (F T) >> 4
  assign product_big = |product_high[50:39];
  assign product_cut = {product_high[38:0], product_low};

  always_ff @(posedge clk) begin
    if (thresh[0]) addend <= stream;
    else           addend <= '0;
    if (phase == PRODUCT && count == 8'd0) begin
      product_high <= '0;
    end else if (phase == PRODUCT && count >= 8'd3 && count <= 8'd18) begin
      product_high <= product_sum[EW:1];
      product_low  <= {product_sum[0], product_low[11:1]};
    end
  end

  // candidates, one band a clock, each pass settling the bands of its own threshold
  logic [2:0]       cand_valid;
  logic [4:0]       cand_band [3];
  logic             cand_above;
  logic             cand_flagged, cand_on, cand_off;
  logic [SLOTS-1:0] match;
  logic [2:0]       match_slot;
  logic             held;
  logic [2:0]       held_slot;
  logic             settle, candidate;

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      match[s] = slot_used[s] && slot_band[5*s +: 5] == cand_band[1];
    // a band holds at most one slot, so its slot number is an OR
    match_slot = '0;
    for (int s = 0; s < SLOTS; s++)
      if (match[s]) match_slot = match_slot | 3'(s);
  end

  always_ff @(posedge clk) begin
    cand_valid   <= {cand_valid[1:0], phase == CANDIDATE && count < 8'd32};
    cand_band[0] <= count[4:0];
    cand_band[1] <= cand_band[0];
    cand_band[2] <= cand_band[1];
    cand_flagged <= band_flagged[cand_band[1]];
    cand_on      <= force_on[cand_band[1]];
    cand_off     <= force_off[cand_band[1]];
    held         <= |match;
    held_slot    <= match_slot;
    cand_above   <= !product_big && product_cut < stream;
  end

  assign settle    = cand_valid[2] && cand_flagged == off_pass;
  assign candidate = !cand_off && (cand_on || cand_above);

  // rank walk from the top of the order: forced holders, other forced bands,
  // other holders, then the rest
  logic [1:0]       scan_valid;
  logic [4:0]       scan_band, scan_band_late;
  logic [5:0]       scan_class;
  logic             scan_cand, scan_on, scan_held;
  logic [2:0]       scan_slot;
  logic [5:0]       ncand, nforced, nforced_held, nheld;
  logic [5:0]       next_forced_held, next_forced, next_held, next_other;
  logic [2:0]       rank;
  logic [3:0]       below_eight;
  logic             scan_take, selected;

  assign {scan_cand, scan_on, scan_held, scan_slot} = scan_class;
  assign scan_take = phase == SCAN && scan_valid[1];
  always_comb begin
    case ({scan_on, scan_held})
      2'b11:   rank = next_forced_held[2:0];
      2'b10:   rank = next_forced[2:0];
      2'b01:   rank = next_held[2:0];
      default: rank = next_other[2:0];
    endcase
  end
  // Whether each rank counter is under 8 is kept beside it, so the slot
  // enables wait for one multiplexer instead of a comparison of the rank.
  assign selected  = below_eight[{scan_on, scan_held}];

  // band classes {selected, candidate, forced, held, slot}, written as bands settle
  logic [6:0] class_mem [BANDS];
  logic       class_we;
  logic [4:0] class_waddr, class_raddr;
  logic [6:0] class_wdata, class_rd;
  logic [1:0] class_rd_late;

  always_comb begin
    class_we    = settle;
    class_waddr = cand_band[2];
    class_wdata = {1'b0, candidate, cand_on, held, held_slot};
    if (phase == SCAN) begin
      class_we    = scan_take;
      class_waddr = scan_band_late;
      class_wdata = {scan_cand && selected, scan_class};
    end
  end

  assign class_raddr = phase == SCAN ? scan_band : count[4:0];
  assign class_rd    = class_mem[class_raddr];

  // selected bands by rank {new, band}, then free slots in rank order
  logic [5:0]       new_mem [SLOTS];
  logic [5:0]       entry;
  logic             entry_valid;
  logic [SLOTS-1:0] take_slot;
  logic [4:0]       slot_data;

  // The slot table's enables come from flip-flops only. A held band found by
  // the scan keeps its slot one clock later (keep_slot, keep_band); the last
  // of these lands in the first clock of ASSIGN, before the first entry. The
  // free slots are taken lowest first, so the next one is kept as a one-hot
  // (next_free) among the slots still open, loaded in that first clock.
  logic [SLOTS-1:0] keep_slot, open_slots, next_free, open_start, open_after;
  logic [4:0]       keep_band;
  logic             assign_take;

  assign assign_take = entry_valid && entry[5];
  assign open_start  = ~(work_used | keep_slot);
  assign open_after  = open_slots & ~next_free;
  assign take_slot   = keep_slot | (assign_take ? next_free : '0);
  assign slot_data   = assign_take ? entry[4:0] : keep_band;

  always_ff @(posedge clk) begin
    if (rst) begin
      keep_slot  <= '0;
      open_slots <= '0;
      next_free  <= '0;
    end else begin
      keep_slot <= '0;
      if (scan_take && scan_cand && selected && scan_held) keep_slot[scan_slot] <= 1'b1;
      if (phase == ASSIGN && count == 8'd0) begin
        open_slots <= open_start;
        next_free  <= open_start & (~open_start + SLOTS'(1));
      end else if (assign_take) begin
        open_slots <= open_after;
        next_free  <= open_after & (~open_after + SLOTS'(1));
      end
    end
    keep_band <= scan_band_late;
  end

  always_ff @(posedge clk) begin
    if (class_we) class_mem[class_waddr] <= class_wdata;
    class_rd_late <= class_rd[6:5];

    scan_valid     <= {scan_valid[0], phase == SCAN && count < 8'd32};
    scan_band      <= order_mem[~count[4:0]];
    scan_band_late <= scan_band;
    scan_class     <= class_rd[5:0];
    if (scan_take && scan_cand && selected) new_mem[rank] <= {!scan_held, scan_band_late};

    entry       <= new_mem[count[2:0]];
    entry_valid <= phase == ASSIGN && count < 8'd8 && 6'(count) < ncand;

    if (scan_first) begin
      work_used <= '0;
      work_new  <= '0;
      for (int s = 0; s < SLOTS; s++) work_band[s] <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++)
        if (take_slot[s]) begin
          work_used[s] <= 1'b1;
          work_new[s]  <= assign_take;
          work_band[s] <= slot_data;
        end
    end

    // each candidate pass turns the bits once round
    if (settle)             cand_bits <= {candidate, cand_bits[31:1]};
    else if (cand_valid[2]) cand_bits <= {cand_bits[0], cand_bits[31:1]};
    if (phase == ASSIGN && count >= 8'd1 && count <= 8'd32)
      unslotted_bits <= {class_rd_late == 2'b01, unslotted_bits[31:1]};
  end

  // Window 0 is decided when hop 0 enters the front end, about 450 clocks
  // before its boundary, with the settings of that clock. A decision at reset
  // would miss every write made before alignment.
  always_ff @(posedge clk) begin
    if (rst) begin
      initial_wait <= 1'b1;
      initial_run  <= 1'b0;
    end else begin
      initial_run <= initial_wait && input_hop_start;
      if (input_hop_start) initial_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase       <= IDLE;
      count       <= '0;
      round       <= '0;
      off_pass    <= 1'b0;
      zero_run    <= 1'b1;
      decided     <= 1'b0;
      noise_floor <= '0;
      scan_first  <= 1'b0;
    end else begin
      if (boundary) decided <= 1'b0;
      count <= count + 8'd1;
      // the first SCAN clock, from a register: it clears the slot table and
      // the rank counters
      scan_first <= phase == CANDIDATE && count == 8'd34 && off_pass;

      case (phase)
        IDLE: begin
          if (start) begin
            phase     <= ORDER;
            count     <= '0;
            round     <= '0;
            off_pass  <= 1'b0;
            zero_run  <= initial_run;
          end
        end

        ORDER: begin
          if (count[5:0] == 6'd39) begin
            count <= '0;
            round <= round + 3'd1;
          end
          if (round == 3'd4 && count[5:0] == 6'd4) begin
            phase <= PRODUCT;
            count <= '0;
          end
        end

        PRODUCT: begin
          if (count == 8'd2 && !off_pass) noise_floor <= stream[50:19];
          if (count == 8'd18) begin
            phase <= CANDIDATE;
            count <= '0;
          end
        end

        CANDIDATE: begin
          if (count == 8'd34) begin
            if (off_pass) phase <= SCAN;
            else          phase <= PRODUCT;
            off_pass <= 1'b1;
            count    <= '0;
          end
        end

        SCAN: begin
          if (count == 8'd33) begin
            phase <= ASSIGN;
            count <= '0;
          end
        end

        ASSIGN: begin
          if (count == 8'd32) begin
            decided <= 1'b1;
            phase   <= IDLE;
          end
        end

        default: phase <= IDLE;
      endcase
    end
  end

  // Threshold register. Its load and shift come from flip-flops a clock
  // ahead, with the value sampled in the start clock, because its enable
  // from the sequencer was a core critical path across the detector.
  logic        thresh_load, thresh_shift;
  logic [31:0] thresh_sampled;

  always_ff @(posedge clk) begin
    if (rst) begin
      thresh_load  <= 1'b0;
      thresh_shift <= 1'b0;
    end else begin
      thresh_load  <= phase == IDLE && start;
      thresh_shift <= phase == PRODUCT && count >= 8'd1 && count <= 8'd16;
    end
    thresh_sampled <= {cfg_thresh_off, cfg_thresh_on};
  end

  always_ff @(posedge clk) begin
    if (thresh_load)       thresh <= thresh_sampled;
    else if (thresh_shift) thresh <= thresh >> 1;
  end

  // settings, counts and walk counters
  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      floor_index   <= 5'(cfg_floor_rank - 6'd1);
      force_on      <= cfg_force_on;
      force_off     <= cfg_force_off;
      ncand         <= '0;
      nforced       <= '0;
      nforced_held  <= '0;
      nheld         <= '0;
      new_any       <= 1'b0;
      unslotted_any <= 1'b0;
    end else begin
      if (settle && candidate) begin
        ncand <= ncand + 6'd1;
        if (cand_on)          nforced      <= nforced + 6'd1;
        if (cand_on && held)  nforced_held <= nforced_held + 6'd1;
        if (!cand_on && held) nheld        <= nheld + 6'd1;
        if (!cand_flagged)    new_any      <= 1'b1;
      end
      if (scan_take && scan_cand && !selected) unslotted_any <= 1'b1;
    end

    if (scan_first) begin
      next_forced_held <= '0;
      next_forced      <= nforced_held;
      next_held        <= nforced;
      next_other       <= nforced + nheld;
      below_eight      <= {1'b1, nforced_held < 6'd8, nforced < 6'd8, nforced + nheld < 6'd8};
    end else if (scan_take && scan_cand) begin
      case ({scan_on, scan_held})
        2'b11:   next_forced_held <= next_forced_held + 6'd1;
        2'b10:   next_forced      <= next_forced + 6'd1;
        2'b01:   next_held        <= next_held + 6'd1;
        default: next_other       <= next_other + 6'd1;
      endcase
      case ({scan_on, scan_held})
        2'b11:   below_eight[3] <= next_forced_held < 6'd7;
        2'b10:   below_eight[2] <= next_forced < 6'd7;
        2'b01:   below_eight[1] <= next_held < 6'd7;
        default: below_eight[0] <= next_other < 6'd7;
      endcase
    end
  end

endmodule
