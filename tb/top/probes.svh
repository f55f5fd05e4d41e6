// Internal signals of nuller_top that the testbench logs

// clocks and resets
`define PROBE_CLK dut.clk_core
`define PROBE_RST_DEVICE dut.rst_device_core
`define PROBE_RST_CORE dut.rst_core[0]
`define PROBE_RST_EIGEN dut.rst_eigen
`define PROBE_RST_RX_A dut.rst_rx_a
`define PROBE_RST_RX_B dut.rst_rx_b

// front end
`define PROBE_IN_VALID dut.in_valid[2]
`define PROBE_IN_INDEX dut.in_index[2]
`define PROBE_IN_HOP dut.in_hop[2]
`define PROBE_IN_MASK dut.in_mask[2]
`define PROBE_IN_DATA dut.in_data
`define PROBE_HOP_COUNT dut.frontend.hop_count

// window control at the first corner turn's hop_ready
`define PROBE_HOP_READY dut.hop_ready_copy[0]
`define PROBE_READY_HOP dut.ready_hop_copy[0]
`define PROBE_WIN_FIRST dut.win_first
`define PROBE_WIN_NUMBER dut.win_number
`define PROBE_WIN_ITERATIONS dut.win_iterations
`define PROBE_WIN_FORGET dut.win_forget

// eigen reset as the crossing carries it out
`define PROBE_EIGEN_RESET_NOW dut.eigen.reset_now

// register file side of the SPI handshake
`define PROBE_REQ_SYNC dut.registers.req_sync
`define PROBE_REQ_LAST dut.registers.req_last
`define PROBE_WRITE_STROBE (dut.registers.write_commit || dut.registers.write_refused)
`define PROBE_WRITE_REJECTED dut.registers.write_refused
`define PROBE_REQ_ADDRESS dut.registers.req_address
`define PROBE_REQ_WDATA dut.registers.req_wdata
`define PROBE_REQ_WRITE dut.registers.req_write
`define PROBE_CFG_ITERATIONS dut.registers.cfg_iterations
`define PROBE_ITERATION_WINDOW_MIN dut.registers.iteration_window_min

// corner-turn traffic and projection output for the assertions
`define PROBE_A_WE dut.a_we
`define PROBE_A_HOP dut.a_hop
`define PROBE_B_WE dut.b_we
`define PROBE_B_HOP dut.b_hop
`define PROBE_READY_HALF dut.ready_half_copy[0]
`define PROBE_C_RD_EN dut.c_rd_en
`define PROBE_C_RD_HALF dut.c_rd_half
`define PROBE_P_RD_EN dut.p_rd_en
`define PROBE_P_RD_HALF dut.p_rd_half
`define PROBE_Y_WE dut.y_we
`define PROBE_Y_HOP dut.y_hop
`define PROBE_Y_BAND dut.y_band
`define PROBE_Y_VEC dut.y_vec

// buffers and covariance activity for the full-length runs (monitors.svh)
`define PROBE_EIGEN_CLK dut.clk_eigen
`define PROBE_FE_READ dut.frontend.read_strobe
`define PROBE_FE_DISTANCE dut.frontend.distance
`define PROBE_FE_LOCKED dut.frontend.locked_state
`define PROBE_FE_STOPPING dut.frontend.stopping
`define PROBE_COV dut.covariance
`define PROBE_COV_FRESH dut.covariance.hop_fresh
`define PROBE_FIFO dut.eigen.readout_fifo
`define PROBE_CROSSING dut.eigen
`define PROBE_SOLVER dut.solver
`define PROBE_TX dut.transmitter.transmitter
`define PROBE_CAPTURE dut.capture_unit
`define PROBE_OUT_HOP_READY dut.out_hop_ready[2]
`define PROBE_OUT_READY_HOP dut.out_ready_hop[2]
`define PROBE_CT_RD_EN dut.ct_rd_en
`define PROBE_CT_RD_HALF dut.ct_rd_half
