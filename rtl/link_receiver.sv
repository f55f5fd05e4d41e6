// Receive side of one front-end link, behind the IDDRX2F registers.
// The rx domain resets asynchronously, so the flags that cross into the core
// are defined even while the card's clock has never run.
// It finds the bit and word boundary by matching the frame pair against both
// frame words at all four bit offsets, needs a run of good words and a hop marker
// before it declares lock, and then writes every sample into the elastic-buffer
// slot named by its hop index. It drops the lock after four bad words in a row
// or a hop marker missing on two hops running. The write index leaves in Gray code and, with the
// lock flag, the clock toggle and the frame-error toggle, crosses into the core
// through two-flop synchronizers. Each data pair is shifted by its committed
// lag against the frame pair before it enters the history, and the receiver
// stays in its search while the trainer restores the delays.
module link_receiver
  import nuller_pkg::*;
(
    input  logic         rx_clk,
    input  logic         rx_rst,
    input  logic [19:0]  deser,
    input  logic [11:0]  lag,
    input  logic         restoring,
    input  logic         clk,
    input  logic         rst,
    input  logic [3:0]   rd_slot,
    output logic [191:0] rd_data,
    output logic [3:0]   write_index,
    output logic         locked,
    output logic         clock_toggle,
    output logic         frame_error
);
  localparam int GoodRun = 32;
  localparam int LossRun = 4;
  localparam logic [47:0] FrameWord = FRAME_WORD[47:0];
  localparam logic [47:0] FrameHop = FRAME_HOP[47:0];

  typedef enum logic [1:0] {
    SEARCH,
    VERIFY,
    LOCK
  } state_t;

  // bit history, 52 bits a pair, newest bit lowest
  // A data pair with lag L enters its history 3 - L bits late, taken from the
  // last six bits it brought, so its word sits at offset + 1 one clock after
  // the frame word has ended at offset. With every lag 0 this is the release
  // 2.0 word at offset, taken a clock later.
  logic [5*52-1:0] history;
  logic [4*6-1:0] tail;
  logic [15:0] aligned;

  function automatic logic [3:0] late(logic [2:0] pair_lag);
    logic [2:0] bits_late;
    bits_late = 3'd3 - pair_lag;
    return 4'(bits_late);
  endfunction

  always_comb
    for (int p = 0; p < 4; p++) begin
      logic [9:0] recent;
      recent = {tail[6*p+:6], deser[4*p], deser[4*p+1], deser[4*p+2], deser[4*p+3]};
      aligned[4*p+:4] = recent[late(lag[3*p+:3])+:4];
    end

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      history <= '0;
      tail <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        tail[6*p+:6] <= {tail[6*p+:2], deser[4*p], deser[4*p+1], deser[4*p+2], deser[4*p+3]};
        history[52*p+:52] <= {history[52*p+:48], aligned[4*p+:4]};
      end
      history[52*4+:52] <= {history[52*4+:48], deser[16], deser[17], deser[18], deser[19]};
    end

  // frame matches at the four bit offsets
  logic [3:0] match_word, match_hop;
  logic [1:0] offset;
  logic [3:0] beat;
  logic complete;
  logic [4*48-1:0] word;
  logic [3:0] write_slot;
  logic write_pending, lock_pending;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      match_word <= '0;
      match_hop <= '0;
      complete <= 1'b0;
      word <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        match_word[b] <= history[52*4+b+:48] == FrameWord;
        match_hop[b] <= history[52*4+b+:48] == FrameHop;
      end
      complete <= beat == 4'd0;
      if (complete)
        for (int p = 0; p < 4; p++) word[48*p+:48] <= history[52*p+32'(offset)+1+:48];
    end

  // alignment and lock
  state_t state;
  logic [5:0] run;
  logic [1:0] bad_run;
  logic marker_missed;
  logic [3:0] index;
  logic index_known;
  logic [1:0] writes;
  // The error toggle has no reset, so a relock does not flip it. The core
  // side takes its level as the starting point after each of its own resets.
  /* verilator lint_off PROCASSINIT */
  logic error_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic is_word, is_hop, expect_hop, good;
  logic [3:0] next_index;

  assign is_word = match_word[offset];
  assign is_hop = match_hop[offset];
  assign next_index = index + 4'd1;
  assign expect_hop = next_index == 4'd0;
  assign good = index_known ? (expect_hop ? is_hop : is_word) : (is_word || is_hop);

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      state <= SEARCH;
      offset <= 2'd0;
      beat <= 4'd0;
      run <= '0;
      bad_run <= '0;
      marker_missed <= 1'b0;
      index <= '0;
      index_known <= 1'b0;
    end else begin
      beat <= (beat == 4'd11) ? 4'd0 : beat + 4'd1;
      case (state)
        SEARCH:
        if (!restoring && |(match_word | match_hop)) begin
          // The match belongs to the history one clock back, whose word ended
          // there, so the beat restarts two counts on.
          for (int b = 3; b >= 0; b--)
            if (match_word[b] || match_hop[b]) offset <= 2'(b);
          beat <= 4'd2;
          run <= 6'd1;
          index <= '0;
          index_known <= |match_hop;
          state <= VERIFY;
        end

        VERIFY:
        if (complete) begin
          if (!good) begin
            state <= SEARCH;
          end else begin
            run <= run + 6'd1;
            index <= is_hop ? 4'd0 : next_index;
            if (is_hop) index_known <= 1'b1;
            if (run >= 6'(GoodRun - 1) && (index_known || is_hop)) state <= LOCK;
          end
        end

        // A stream that moved by whole samples gives only two isolated bad
        // words a hop, so a marker missing on two hops running drops the lock
        // as well as a run of bad words does.
        default:
        if (complete) begin
          index <= next_index;
          if (expect_hop) marker_missed <= !is_hop;
          if (good) begin
            bad_run <= '0;
          end else begin
            bad_run <= bad_run + 2'd1;
            if (bad_run == 2'(LossRun - 1) || (expect_hop && marker_missed)) begin
              state <= SEARCH;
              bad_run <= '0;
              marker_missed <= 1'b0;
              index_known <= 1'b0;
            end
          end
        end
      endcase
    end

  always_ff @(posedge rx_clk)
    if (state == LOCK && complete && !good) error_toggle <= !error_toggle;

  // elastic buffer
  logic write_enable;
  logic [191:0] write_data;
  logic [191:0] slots[16];

  // The word is taken in the clock of the frame decision, so the write and
  // everything published after it follow a clock later.
  assign write_enable = complete && state == LOCK;
  always_comb
    for (int p = 0; p < 4; p++) write_data[48*p+:48] = {word[48*p+:24], word[48*p+24+:24]};

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      write_slot <= '0;
      write_pending <= 1'b0;
      lock_pending <= 1'b0;
    end else begin
      write_slot <= next_index;
      write_pending <= write_enable;
      lock_pending <= state == LOCK;
    end

  always_ff @(posedge rx_clk) if (write_pending) slots[write_slot] <= write_data;

  assign rd_data = slots[rd_slot];

  // published index and lock
  // The lock flag is published one sample after the first write, so the core
  // never sees the jump of the Gray index from its reset value.
  logic [3:0] gray;
  logic published_locked;
  logic [2:0] divider;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      gray <= '0;
      writes <= '0;
      published_locked <= 1'b0;
      divider <= '0;
    end else begin
      divider <= divider + 3'd1;
      if (!lock_pending) begin
        writes <= '0;
        published_locked <= 1'b0;
      end else if (write_pending) begin
        gray <= write_slot ^ (write_slot >> 1);
        if (writes != 2'd2) writes <= writes + 2'd1;
        published_locked <= writes != 2'd0;
      end
    end

  // core side synchronizers
  (* async_reg = "true" *) logic [3:0] gray_meta, gray_sync;
  (* async_reg = "true" *) logic [2:0] flag_meta, flag_sync;
  logic error_previous;
  logic [1:0] settled;

  always_ff @(posedge clk)
    if (rst) begin
      gray_meta <= '0;
      gray_sync <= '0;
      flag_meta <= '0;
      flag_sync <= '0;
      error_previous <= 1'b0;
      settled <= '0;
      write_index <= '0;
      frame_error <= 1'b0;
    end else begin
      gray_meta <= gray;
      gray_sync <= gray_meta;
      flag_meta <= {error_toggle, divider[2], published_locked};
      flag_sync <= flag_meta;
      error_previous <= flag_sync[2];
      for (int k = 0; k < 4; k++) write_index[k] <= ^(gray_sync >> k);
      // flips count once the synchronizer has caught up after a reset
      if (settled != 2'd3) settled <= settled + 2'd1;
      frame_error <= flag_sync[2] != error_previous && settled == 2'd3;
    end

  assign locked = flag_sync[0];
  assign clock_toggle = flag_sync[1];
endmodule
