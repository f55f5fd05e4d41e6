// Buffer fills, covariance updates and link clock runs, written to monitor.log

int monitor_fd = 0;

initial begin
  #(0.1);
  monitor_fd = $fopen({run_dir, "/monitor.log"}, "w");
  if (monitor_fd == 0) $fatal(1, "cannot write %s/monitor.log", run_dir);
  for (int c = 0; c < 2; c++)
    $fwrite(monitor_fd, "wander %0d %0.4f %0.4f\n", c, wander_amplitude[c], wander_period[c]);
end

// fill statistics
localparam int ELASTIC_A = 0, ELASTIC_B = 1, COV_QUEUE = 2, READOUT_FIFO = 3, RAW_BUFFER = 4,
               SCALED_BUFFER = 5, VECTOR_BANKS = 6, TX_BUFFER = 7, CAPTURE_BUFFER = 8, BUFFERS = 9;
string buffer_name[BUFFERS] = '{"elastic_a", "elastic_b", "cov_queue", "readout_fifo", "raw_buffer",
                                "scaled_buffer", "vector_banks", "tx_buffer", "capture_buffer"};
int buffer_depth[BUFFERS] = '{16, 16, 16, 512, 2, 2, 2, 16, 2048};
int fill_min[BUFFERS] = '{BUFFERS{1 << 30}};
int fill_max[BUFFERS] = '{BUFFERS{-1}};
longint fill_samples[BUFFERS] = '{BUFFERS{0}};
int overflows[BUFFERS] = '{BUFFERS{0}};
int underflows[BUFFERS] = '{BUFFERS{0}};
int mismatches[BUFFERS] = '{BUFFERS{0}};

function automatic void note_fill(int b, int fill);
  if (fill < fill_min[b]) fill_min[b] = fill;
  if (fill > fill_max[b]) fill_max[b] = fill;
  fill_samples[b]++;
endfunction

// front-end elastic buffers
// The fill is the synchronized write index less the slot about to be read.
// Reads of a card whose clock has been quiet for seven clocks are left out,
// because that card is being declared lost.
always @(posedge `PROBE_CLK)
  if (!`PROBE_RST_CORE && `PROBE_FE_READ)
    for (int c = 0; c < 2; c++)
      if (`PROBE_FE_LOCKED[c] && !`PROBE_FE_STOPPING[c]) begin
        note_fill(ELASTIC_A + c, int'(`PROBE_FE_DISTANCE[c]));
        if (`PROBE_FE_DISTANCE[c] > 4'd14) overflows[ELASTIC_A + c]++;
        if (`PROBE_FE_DISTANCE[c] < 4'd2) underflows[ELASTIC_A + c]++;
      end

// covariance output queue, shadowed and compared with its own count
int queue_fill = 0;

always @(posedge `PROBE_CLK) begin
  if (`PROBE_RST_CORE || `PROBE_COV.eig_reset) begin
    queue_fill = 0;
  end else begin
    if (queue_fill != int'(`PROBE_COV.queued)) mismatches[COV_QUEUE]++;
    if (`PROBE_COV.take && queue_fill == 0) underflows[COV_QUEUE]++;
    queue_fill += int'(`PROBE_COV.flight_valid[3]) - int'(`PROBE_COV.take);
    if (queue_fill > buffer_depth[COV_QUEUE]) overflows[COV_QUEUE]++;
    note_fill(COV_QUEUE, queue_fill);
  end
end

// core-to-eigen FIFO, from the true binary pointers of both sides
function automatic int readout_fill();
  return int'((`PROBE_FIFO.wbin - `PROBE_FIFO.rbin) & 10'h3FF);
endfunction

longint fifo_blocked = 0;

always @(posedge `PROBE_CLK)
  if (!`PROBE_FIFO.wrst) begin
    note_fill(READOUT_FIFO, readout_fill());
    if (`PROBE_FIFO.push && readout_fill() >= buffer_depth[READOUT_FIFO]) overflows[READOUT_FIFO]++;
    if (`PROBE_FIFO.wvalid && !`PROBE_FIFO.wready) fifo_blocked++;
  end

always @(posedge `PROBE_EIGEN_CLK)
  if (!`PROBE_FIFO.rrst) begin
    note_fill(READOUT_FIFO, readout_fill());
    if (`PROBE_FIFO.fetch && readout_fill() == 0) underflows[READOUT_FIFO]++;
    if (readout_fill() > buffer_depth[READOUT_FIFO]) overflows[READOUT_FIFO]++;
  end

// solver slot buffers and the vector store banks, in slots and banks
always @(posedge `PROBE_EIGEN_CLK)
  if (!`PROBE_RST_EIGEN) begin
    note_fill(RAW_BUFFER, $countones(`PROBE_SOLVER.raw_full));
    note_fill(SCALED_BUFFER, $countones(`PROBE_SOLVER.a_full));
    note_fill(VECTOR_BANKS, $countones(`PROBE_CROSSING.bank_busy));
    if (`PROBE_SOLVER.entry_take && `PROBE_SOLVER.raw_full[`PROBE_SOLVER.rx_half]) overflows[RAW_BUFFER]++;
    if (`PROBE_CROSSING.vw_en && `PROBE_CROSSING.bank_busy[`PROBE_CROSSING.write_bank]) overflows[VECTOR_BANKS]++;
  end

// transmit buffer, shadowed and compared with its pointers
int tx_fill = 0;

always @(posedge `PROBE_CLK) begin
  if (`PROBE_RST_CORE) begin
    tx_fill = 0;
  end else begin
    if (4'(tx_fill) != 4'(`PROBE_TX.write_pointer - `PROBE_TX.read_pointer)) mismatches[TX_BUFFER]++;
    if (`PROBE_TX.emit && tx_fill == 0) underflows[TX_BUFFER]++;
    tx_fill += int'(`PROBE_TX.out_valid[0]) - int'(`PROBE_TX.emit);
    if (tx_fill > buffer_depth[TX_BUFFER]) overflows[TX_BUFFER]++;
    note_fill(TX_BUFFER, tx_fill);
  end
end

// capture buffer: samples held since the last arm
int capture_written = 0;
logic [1:0] capture_state_last = 2'd0;

always @(posedge `PROBE_CLK) begin
  if (`PROBE_RST_CORE) begin
    capture_written = 0;
  end else begin
    if (`PROBE_CAPTURE.write_enable) capture_written++;
    if (`PROBE_CAPTURE.state != capture_state_last) begin
      if (`PROBE_CAPTURE.state == 2'd1) capture_written = 0;
      if (`PROBE_CAPTURE.state == 2'd3) begin
        $fwrite(monitor_fd, "capture_stop %0d %0.4f\n", capture_written, $realtime);
        if (capture_written < buffer_depth[CAPTURE_BUFFER]) underflows[CAPTURE_BUFFER]++;
      end
    end
    capture_state_last = `PROBE_CAPTURE.state;
    if (`PROBE_CAPTURE.state == 2'd1 || `PROBE_CAPTURE.state == 2'd2)
      note_fill(CAPTURE_BUFFER, capture_written < buffer_depth[CAPTURE_BUFFER] ?
                                capture_written : buffer_depth[CAPTURE_BUFFER]);
  end
end

// corner turns
// One record per hop and turn: first and last write, hand-over, first and
// last read of its half, written when the next hop takes the half.
longint turn_hop[2][2] = '{'{-1, -1}, '{-1, -1}};
real turn_first_write[2][2], turn_last_write[2][2], turn_ready[2][2], turn_first_read[2][2], turn_last_read[2][2];
int turn_reads[2][2];
int turn_stray[2] = '{0, 0};

function automatic void turn_close(int t, int h);
  if (turn_hop[t][h] >= 0)
    $fwrite(monitor_fd, "turn %0d %0d %0.4f %0.4f %0.4f %0.4f %0.4f %0d\n", t, turn_hop[t][h], turn_first_write[t][h],
            turn_last_write[t][h], turn_ready[t][h], turn_first_read[t][h], turn_last_read[t][h], turn_reads[t][h]);
  turn_hop[t][h] = -1;
endfunction

function automatic void turn_write(int t, longint hop);
  int h;
  h = int'(hop & 1);
  if (turn_hop[t][h] != hop) begin
    turn_close(t, h);
    turn_hop[t][h] = hop;
    turn_first_write[t][h] = $realtime;
    turn_ready[t][h] = -1.0;
    turn_first_read[t][h] = -1.0;
    turn_last_read[t][h] = -1.0;
    turn_reads[t][h] = 0;
  end
  turn_last_write[t][h] = $realtime;
endfunction

function automatic void turn_handover(int t, longint hop);
  int h;
  h = int'(hop & 1);
  if (turn_hop[t][h] == hop) turn_ready[t][h] = $realtime;
  else turn_stray[t]++;
endfunction

function automatic void turn_read(int t, int h);
  if (turn_hop[t][h] < 0) begin
    turn_stray[t]++;
    return;
  end
  if (turn_first_read[t][h] < 0.0) turn_first_read[t][h] = $realtime;
  turn_last_read[t][h] = $realtime;
  turn_reads[t][h]++;
endfunction

always @(posedge `PROBE_CLK)
  if (`PROBE_RST_CORE) begin
    for (int t = 0; t < 2; t++)
      for (int h = 0; h < 2; h++) turn_close(t, h);
  end else begin
    if (`PROBE_A_WE != 0) turn_write(0, longint'(`PROBE_A_HOP));
    if (`PROBE_B_WE != 0) turn_write(0, longint'(`PROBE_B_HOP));
    if (`PROBE_HOP_READY) turn_handover(0, longint'(`PROBE_READY_HOP));
    if (`PROBE_C_RD_EN) turn_read(0, int'(`PROBE_C_RD_HALF));
    if (`PROBE_P_RD_EN) turn_read(0, int'(`PROBE_P_RD_HALF));

    if (`PROBE_Y_WE) turn_write(1, longint'(`PROBE_Y_HOP));
    if (`PROBE_OUT_HOP_READY) turn_handover(1, longint'(`PROBE_OUT_READY_HOP));
    for (int l = 0; l < 4; l++)
      if (`PROBE_CT_RD_EN[l]) turn_read(1, int'(`PROBE_CT_RD_HALF[l]));
  end

// covariance updates
// Each lane's hop runs from its start pulse, and its write-back strobe comes
// eight clocks after the step that issued it, so a lane's count is cut there.
localparam int LANES = 6;
localparam int WRITE_DELAY = 8;
logic [LANES-1:0] lane_start_line[WRITE_DELAY + 1];
logic [LANES-1:0] lane_write;
int lane_count[LANES] = '{LANES{0}};
int lane_finished[LANES] = '{LANES{0}};
bit lane_open[LANES] = '{LANES{1'b0}};
longint cov_hops[$];
logic [7:0] cov_used[$];
longint latest_cov_hop = 0;
longint updates_total = 0;

for (genvar n = 0; n < LANES; n++) begin : g_lane_probe
  assign lane_write[n] = `PROBE_COV.g_lane[n].lane.write8;
end

always @(posedge `PROBE_CLK) begin
  if (`PROBE_RST_CORE) begin
    cov_hops.delete();
    cov_used.delete();
    lane_open = '{LANES{1'b0}};
    for (int k = 0; k <= WRITE_DELAY; k++) lane_start_line[k] = '0;
  end else begin
    if (`PROBE_HOP_READY) latest_cov_hop = longint'(`PROBE_READY_HOP);
    lane_start_line[0] = `PROBE_COV.lane_start;
    if (`PROBE_COV.lane_start[0]) begin
      cov_hops.push_back(latest_cov_hop);
      cov_used.push_back(`PROBE_COV.hop_used);
    end
    for (int n = 0; n < LANES; n++) begin
      if (lane_start_line[WRITE_DELAY][n]) begin
        lane_finished[n] = lane_open[n] ? lane_count[n] : 0;
        lane_count[n] = 0;
      end
      if (lane_write[n]) begin
        lane_count[n]++;
        updates_total++;
      end
    end
    if (lane_start_line[WRITE_DELAY][LANES-1]) begin
      if (lane_open[LANES-1] && cov_hops.size() > 0) begin
        int total;
        total = 0;
        for (int n = 0; n < LANES; n++) total += lane_finished[n];
        $fwrite(monitor_fd, "cov %0d %0d %h %0.4f\n", cov_hops.pop_front(), total, cov_used.pop_front(), $realtime);
      end
      lane_open = '{LANES{1'b1}};
    end
    for (int k = WRITE_DELAY; k > 0; k--) lane_start_line[k] = lane_start_line[k-1];
  end
end

// covariance readouts of finished windows
always @(posedge `PROBE_CLK)
  if (!`PROBE_RST_CORE) begin
    if (`PROBE_COV.ro_start) $fwrite(monitor_fd, "readout start %0.4f\n", $realtime);
    if (`PROBE_COV.ro_done) $fwrite(monitor_fd, "readout done %0.4f\n", $realtime);
    if (`PROBE_COV.abandon) $fwrite(monitor_fd, "readout abandoned %0.4f\n", $realtime);
  end

// link clock runs, one record per unbroken run of edges (0 card A, 1 card B, 2 baseband)
longint clock_edges[3] = '{0, 0, 0};
real clock_first[3], clock_last[3];

function automatic void clock_edge(int k);
  if (monitor_fd == 0) return;
  if (clock_edges[k] > 0 && $realtime - clock_last[k] > 4.0 * BitPeriod) clock_flush(k);
  if (clock_edges[k] == 0) clock_first[k] = $realtime;
  clock_edges[k]++;
  clock_last[k] = $realtime;
endfunction

function automatic void clock_flush(int k);
  if (clock_edges[k] > 0)
    $fwrite(monitor_fd, "clock_run %0d %0d %0.4f %0.4f\n", k, clock_edges[k], clock_first[k], clock_last[k]);
  clock_edges[k] = 0;
endfunction

always @(posedge card_clk[0] or negedge card_clk[0]) clock_edge(0);
always @(posedge card_clk[1] or negedge card_clk[1]) clock_edge(1);
always @(posedge bb_clk_p or negedge bb_clk_p) clock_edge(2);

final begin
  if (monitor_fd != 0) begin
    for (int k = 0; k < 3; k++) clock_flush(k);
    for (int t = 0; t < 2; t++) begin
      for (int h = 0; h < 2; h++) turn_close(t, h);
      $fwrite(monitor_fd, "turn_stray %0d %0d\n", t, turn_stray[t]);
    end
    for (int b = 0; b < BUFFERS; b++)
      $fwrite(monitor_fd, "fill %s %0d %0d %0d %0d %0d %0d %0d\n", buffer_name[b], buffer_depth[b], fill_min[b],
              fill_max[b], fill_samples[b], overflows[b], underflows[b], mismatches[b]);
    $fwrite(monitor_fd, "fifo_blocked %0d\n", fifo_blocked);
    $fwrite(monitor_fd, "updates_total %0d %0.4f\n", updates_total, $realtime);
    $fwrite(monitor_fd, "monitor_end %0.4f\n", $realtime);
    $fclose(monitor_fd);
  end
end
