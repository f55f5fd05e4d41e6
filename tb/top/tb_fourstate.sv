// Four-state run of nuller_top: no X or Z on a control output after reset (Icarus)
`timescale 1ns / 1fs
module tb_fourstate;
  localparam real RefHalf = 1000.0 / 30.72 / 2.0;
  localparam real BitPeriod = 1000.0 / 368.64;
  localparam real CardStart = 700.0;
  localparam logic [47:0] FrameWord = 48'hFFFFFF000000;
  localparam logic [47:0] FrameHop = 48'hFFFFFFFF0000;

  reg ref_clk = 1'b0;
  reg rst_n = 1'b1;
  reg spi_sclk = 1'b0;
  reg spi_cs_n = 1'b1;
  reg spi_mosi = 1'b0;
  reg [1:0] card_clk = 2'b00;
  reg [1:0] card_frame = 2'b00;
  reg [3:0] card_data [2];
  wire spi_miso, irq_n, bb_clk_p, bb_frame_p;
  wire irq_pin;
  wire [7:0] bb_data_p;
  integer errors = 0;

  // irq_n is open drain, so the board's pull-up is modelled. An unknown level
  // stays unknown.
  assign irq_pin = irq_n === 1'bz ? 1'b1 : irq_n;

  always #(RefHalf) ref_clk = !ref_clk;

  nuller_top dut (
      .ref_clk(ref_clk),
      .rst_n(rst_n),
      .trig_in(1'b0),
      .fea_clk_p(card_clk[0]),
      .fea_frame_p(card_frame[0]),
      .fea_data_p(card_data[0]),
      .feb_clk_p(card_clk[1]),
      .feb_frame_p(card_frame[1]),
      .feb_data_p(card_data[1]),
      .bb_clk_p(bb_clk_p),
      .bb_frame_p(bb_frame_p),
      .bb_data_p(bb_data_p),
      .spi_sclk(spi_sclk),
      .spi_cs_n(spi_cs_n),
      .spi_mosi(spi_mosi),
      .spi_miso(spi_miso),
      .irq_n(irq_n)
  );

  // front-end cards
  // Samples from an LFSR in the link format, the hop marker on every
  // sixteenth sample. Fixed delays keep system calls out of the bit loop,
  // which would otherwise take a good part of the run time.
  reg [1:0] card_running = 2'b11;
  integer card_sample [2];
  integer frame_flip_sample [2];

  genvar c;
  generate
    for (c = 0; c < 2; c = c + 1) begin : g_card
      initial begin : run
        integer j, p;
        reg [47:0] frame;
        reg [191:0] data;
        reg [31:0] lfsr;
        lfsr = 32'h1234_5678 + c;
        card_sample[c] = -1;
        frame_flip_sample[c] = -1;
        card_data[c] = 4'd0;
        #(CardStart + (c == 0 ? 0.37 : 1.91));
        forever begin
          card_sample[c] = card_sample[c] + 1;
          for (p = 0; p < 192; p = p + 1) begin
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            data[p] = lfsr[0];
          end
          frame = card_sample[c] % 16 == 0 ? FrameHop : FrameWord;
          if (card_sample[c] == frame_flip_sample[c]) frame = frame ^ 48'h000100000000;
          for (j = 0; j < 48; j = j + 1) begin
            if (card_running[c]) begin
              for (p = 0; p < 4; p = p + 1) card_data[c][p] = data[48*p+47-j];
              card_frame[c] = frame[47-j];
            end else begin
              card_data[c] = 4'd0;
              card_frame[c] = 1'b0;
            end
            #(BitPeriod / 2.0);
            card_clk[c] = card_running[c] && j % 2 == 0;
            #(BitPeriod / 2.0);
          end
        end
      end
    end
  endgenerate

  // pins
  // Every change of a control pin is checked once the core has first left
  // reset. spi_miso is driven only while cs_n is low.
  reg pins_checked = 1'b0;

  task pin_error(input [8*12-1:0] name, input value);
    begin
      errors = errors + 1;
      if (errors <= 20) $display("%0.1f ns ERROR pin %0s is %b", $realtime, name, value);
    end
  endtask

  always @(bb_clk_p or pins_checked)
    if (pins_checked && (bb_clk_p === 1'bx || bb_clk_p === 1'bz)) pin_error("bb_clk_p", bb_clk_p);
  always @(bb_frame_p or pins_checked)
    if (pins_checked && (bb_frame_p === 1'bx || bb_frame_p === 1'bz)) pin_error("bb_frame_p", bb_frame_p);
  always @(irq_pin or pins_checked)
    if (pins_checked && irq_pin === 1'bx) pin_error("irq_n", irq_pin);
  always @(posedge spi_sclk or negedge spi_sclk)
    if (!spi_cs_n && (spi_miso === 1'bx || spi_miso === 1'bz)) pin_error("spi_miso", spi_miso);
  always @(spi_miso)
    if (!spi_cs_n && spi_miso === 1'bx) pin_error("spi_miso", spi_miso);

  // signals between units
  // Each domain's signals are sampled together at the falling edge of its
  // clock while the domain is out of reset. X or Z in any bit is an error, and
  // a bit seen both 0 and 1 counts as toggled. Read addresses and sample
  // indices have no reset, so they are checked only with their enable.
  `define CORE_SIGNALS \
    `ITEM(pll_locked) `ITEM(rst_device_core) `ITEM(rst_core) `ITEM(rst_eigen) `ITEM(rst_rx_a) \
    `ITEM(rst_rx_b) `ITEM(rst_tx) `ITEM(rx_eclk_stop) `ITEM(rx_div_reset) \
    `ITEM(cmd_core_reset) `ITEM(cmd_eigen_reset) `ITEM(cmd_link_a_reset) `ITEM(cmd_link_b_reset) \
    `ITEM(cmd_capture_arm) `ITEM(cmd_capture_trigger) `ITEM(eig_reset) \
    `ITEM(reg_cfg_ab_offset_valid) `ITEM(cfg_ab_offset_valid) \
    `ITEM(slip_event) `ITEM(clock_loss_event) `ITEM(frame_error_event) \
    `ITEM(in_valid) `ITEM(in_index) `ITEM(in_mask) \
    `ITEM(a_we) `ITEM(b_we) `ITEM(a_done) `ITEM(b_done) \
    `ITEM(hop_next) `ITEM(hop_ready_copy) `ITEM(ready_hop_copy) `ITEM(ready_half_copy) `ITEM(ready_mask_copy) \
    `ITEM(c_rd_en) `ITEM(c_rd_half) `ITEM(p_rd_en) `QUALIFIED(p_rd_half, dut.p_rd_en) \
    `ITEM(win_first) `ITEM(win_last) `ITEM(slot_used) `ITEM(slot_new) \
    `ITEM(unslotted_event) `ITEM(new_band_event) `ITEM(decision_late) `ITEM(energy_rd) \
    `ITEM(ro_valid) `ITEM(ro_ready) `ITEM(ro_start) `ITEM(ro_done) `ITEM(ro_error) \
    `ITEM(vec_valid) `ITEM(late_solve) \
    `ITEM(y_we) `ITEM(y_done) `ITEM(vec_in_use) \
    `ITEM(out_hop_ready) `ITEM(out_ready_hop) `ITEM(out_ready_half) \
    `ITEM(ct_rd_en) `QUALIFIED(ct_rd_half, dut.ct_rd_en) `ITEM(sa_rd_en) `ITEM(sb_rd_en) \
    `ITEM(out_valid) `QUALIFIED(out_index, {{4{dut.out_valid[1]}}, {4{dut.out_valid[0]}}}) \
    `ITEM(req_toggle) `ITEM(req_write) `ITEM(req_address) `ITEM(req_wdata) \
    `ITEM(ack_toggle) `ITEM(ack_error) `ITEM(ack_rdata) `ITEM(error_toggle) `ITEM(miso_oe) `ITEM(irq) \
    `ITEM(cap_rd_en) `ITEM(capture_state) `ITEM(capture_done) `ITEM(cap_in_valid) `ITEM(cap_out_valid) \
    `ITEM(antenna_lost) `ITEM(ant_valid_status) `ITEM(latest_hop) `ITEM(late_work) `ITEM(readout_error_seen) \
    `ITEM(cmd_pattern_on) `ITEM(cmd_pattern_off) `ITEM(cmd_train_start) `ITEM(cmd_delay_set) \
    `QUALIFIED(cmd_delay_pair, {3{|dut.cmd_delay_set}}) `QUALIFIED(cmd_delay_value, {7{|dut.cmd_delay_set}}) \
    `ITEM(train_ready) `ITEM(train_refused) `ITEM(map_address) `ITEM(prbs_errors) `ITEM(status_train_ready) \
    `ITEM(train_refused_event) `ITEM(prbs_error_event)

  `define EIGEN_SIGNALS \
    `ITEM(cov_valid) `ITEM(cov_ready) `ITEM(store_ready) `ITEM(vw_en) `ITEM(set_done) `ITEM(set_valid)

  // Not toggled by this run: the resets and lock, which hold still while the
  // domain is checked, a slip, which needs skew beyond the tolerance, late
  // work, which a window the register file accepts never causes, a finished
  // capture, which takes 2,048 samples, and link training, which this run
  // never writes.
  `define QUIET_SIGNALS \
    `ITEM(pll_locked) `ITEM(rst_device_core) `ITEM(rst_core) `ITEM(rst_tx) `ITEM(slip_event) \
    `ITEM(decision_late) `ITEM(ro_error) `ITEM(late_solve) `ITEM(late_work) `ITEM(readout_error_seen) \
    `ITEM(capture_done) `ITEM(cap_rd_en) \
    `ITEM(cmd_pattern_on) `ITEM(cmd_pattern_off) `ITEM(cmd_train_start) `ITEM(cmd_delay_set) \
    `ITEM(cmd_delay_pair) `ITEM(cmd_delay_value) `ITEM(train_ready) `ITEM(train_refused) \
    `ITEM(prbs_errors) `ITEM(status_train_ready) `ITEM(train_refused_event) `ITEM(prbs_error_event)

  // name table
  localparam int Signals = 128;
  reg [8*24-1:0] signal_name [Signals];
  integer signal_low [Signals];
  integer signal_width [Signals];
  reg signal_eigen [Signals];
  reg signal_quiet [Signals];
  integer unknown_count [Signals];
  integer signals = 0;
  integer slot, offset;

  task add_signal(input [8*24-1:0] name, input integer width, input eigen);
    begin
      signal_name[signals] = name;
      signal_width[signals] = width;
      signal_eigen[signals] = eigen;
      signal_quiet[signals] = 1'b0;
      unknown_count[signals] = 0;
      signals = signals + 1;
    end
  endtask

  task mark_quiet(input [8*24-1:0] name);
    integer n, found;
    begin
      found = 0;
      for (n = 0; n < signals; n = n + 1)
        if (signal_name[n] == name) begin
          signal_quiet[n] = 1'b1;
          found = 1;
        end
      if (!found) $fatal(1, "FAIL %0s is listed as quiet but not watched", name);
    end
  endtask

  integer domain;

  initial begin
    `define ITEM(path) add_signal(`"path`", $bits(dut.path), 1'b0);
    `define QUALIFIED(path, enable) `ITEM(path)
    `CORE_SIGNALS
    `undef ITEM
    `define ITEM(path) add_signal(`"path`", $bits(dut.path), 1'b1);
    `EIGEN_SIGNALS
    `undef ITEM
    `define ITEM(path) mark_quiet(`"path`");
    `QUIET_SIGNALS
    `undef ITEM
    `undef QUALIFIED
    for (domain = 0; domain < 2; domain = domain + 1) begin
      offset = 1;
      for (slot = signals - 1; slot >= 0; slot = slot - 1)
        if (signal_eigen[slot] == domain[0]) begin
          signal_low[slot] = offset;
          offset = offset + signal_width[slot];
        end
    end
  end

  reg core_checked = 1'b0;
  reg [2047:0] seen_zero [2];
  reg [2047:0] seen_one [2];
  integer samples [2];
  integer unknown_reports = 0;

  initial
    for (domain = 0; domain < 2; domain = domain + 1) begin
      seen_zero[domain] = 0;
      seen_one[domain] = 0;
      samples[domain] = 0;
    end

  task report_unknown(input eigen, input [2047:0] word);
    integer n, b;
    reg bad;
    begin
      for (n = 0; n < signals; n = n + 1)
        if (signal_eigen[n] == eigen) begin
          bad = 1'b0;
          for (b = 0; b < signal_width[n]; b = b + 1)
            if (word[signal_low[n] + b] === 1'bx || word[signal_low[n] + b] === 1'bz) bad = 1'b1;
          if (bad) begin
            unknown_count[n] = unknown_count[n] + 1;
            unknown_reports = unknown_reports + 1;
            if (unknown_reports <= 20) $display("%0.1f ns ERROR %0s is %0b", $realtime, signal_name[n],
                                                word[signal_low[n]+:128] & ((128'd1 << signal_width[n]) - 128'd1));
          end
        end
    end
  endtask

  // The list is packed first signal uppermost above a spare bit 0, so the
  // offsets are counted from the end of the list.
  `define ITEM(path) dut.path,
  `define QUALIFIED(path, enable) (dut.path & (enable)),

  task take_sample(input eigen, input [2047:0] word);
    begin
      samples[eigen] = samples[eigen] + 1;
      seen_zero[eigen] = seen_zero[eigen] | ~word;
      seen_one[eigen] = seen_one[eigen] | word;
      if ((^word) === 1'bx) begin
        errors = errors + 1;
        report_unknown(eigen, word);
      end
    end
  endtask

  always @(negedge dut.clk_core)
    if (core_checked && dut.rst_core === '0) take_sample(1'b0, {`CORE_SIGNALS 1'b0});

  always @(negedge dut.clk_eigen)
    if (core_checked && dut.rst_eigen === 1'b0) take_sample(1'b1, {`EIGEN_SIGNALS 1'b0});

  `undef ITEM
  `undef QUALIFIED

  // SPI master, mode 0 at 25 MHz
  task spi_frame(input [15:0] header, input [31:0] data, input is_read, output [31:0] value);
    integer b, count;
    reg [55:0] bits;
    begin
      bits = is_read ? {header, 40'd0} : {header, data, 8'd0};
      count = is_read ? 56 : 48;
      spi_cs_n = 1'b0;
      for (b = 0; b < count; b = b + 1) begin
        spi_mosi = bits[55-b];
        #20 spi_sclk = 1'b1;
        if (b >= 24) value[55-b] = spi_miso;
        #20 spi_sclk = 1'b0;
      end
      #20 spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #40;
    end
  endtask

  task spi_write(input [14:0] address, input [31:0] data);
    reg [31:0] unused;
    spi_frame({1'b0, address}, data, 1'b0, unused);
  endtask

  task spi_read(input [14:0] address, output [31:0] value);
    spi_frame({1'b1, address}, 32'd0, 1'b1, value);
  endtask

  task expect_read(input [14:0] address, input [31:0] mask, input [31:0] expected);
    reg [31:0] value;
    begin
      spi_read(address, value);
      if ((value & mask) !== expected) begin
        errors = errors + 1;
        $display("%0.1f ns ERROR register %h reads %h, %h under mask %h expected", $realtime, address, value,
                 expected, mask);
      end
    end
  endtask

  task poll(input [14:0] address, input [31:0] mask, input [31:0] expected, output [31:0] value);
    integer tries;
    begin
      tries = 0;
      spi_read(address, value);
      while ((value & mask) !== expected && tries < 100) begin
        spi_read(address, value);
        tries = tries + 1;
      end
      if ((value & mask) !== expected) begin
        errors = errors + 1;
        $display("%0.1f ns ERROR register %h still reads %h", $realtime, address, value);
      end
    end
  endtask

  // window log
  always @(posedge dut.clk_core)
    if (dut.hop_ready_copy[0] && dut.win_first)
      $display("%0.1f ns window %0d from hop %0d, slots %b, vectors %b", $realtime, dut.win_number,
               dut.ready_hop_copy[0], dut.slot_used, dut.vec_valid);

  // run
  reg [31:0] value;
  integer n, b, toggled, hops;
  integer missed = 0;

  initial begin
    // a reset pulse that spans the PLL lock, as a board supervisor gives
    #100 rst_n = 1'b0;
    #2000 rst_n = 1'b1;
    wait (dut.rst_core === '0);
    @(negedge dut.clk_core);
    pins_checked = 1'b1;
    core_checked = 1'b1;

    // shortest window with one iteration before the first window starts
    spi_write(15'h0004, 32'd1);
    spi_write(15'h0003, 32'd43);

    // Both cards start within a few nanoseconds of each other, so an A-to-B
    // offset of zero is written without waiting for the measurement.
    spi_write(15'h000B, 32'h80000000);
    poll(15'h0020, 32'h00000100, 32'h00000100, value);
    $display("%0.1f ns aligned", $realtime);

    // nine bands forced on, so one is left without a slot
    spi_write(15'h0008, 32'h000001FF);

    // a rejected write asserts irq_n, and clearing the status releases it
    spi_write(15'h000D, 32'h0000003F);
    spi_write(15'h0003, 32'd5);
    #500;
    if (irq_pin !== 1'b0) begin
      errors = errors + 1;
      $display("%0.1f ns ERROR irq_n not asserted after a rejected write", $realtime);
    end
    spi_write(15'h000E, 32'h0000003F);

    // a capture window read while armed gives the error word
    spi_write(15'h000F, 32'h00000002);
    spi_write(15'h0002, 32'h00000010);
    expect_read(15'h1000, 32'hFFFFFFFF, 32'hBAD0BAD0);
    spi_write(15'h0002, 32'h00000020);

    // a frame error on card A and a clock loss on card B once window 1 has
    // ended, so the first vector set still comes from window 1
    wait (dut.win_number == 16'd2);
    frame_flip_sample[0] = card_sample[0] + 4;
    card_running[1] = 1'b0;
    #1500 card_running[1] = 1'b1;

    // until that set is in use
    hops = 0;
    while (dut.vec_in_use === 8'd0 && hops < 60) begin
      @(posedge dut.hop_ready_copy[0]);
      hops = hops + 1;
    end
    $display("%0.1f ns vectors in use", $realtime);

    // eigen reset and both link resets, then a core soft reset
    spi_write(15'h0002, 32'h0000000E);
    spi_write(15'h0002, 32'h00000001);
    wait (dut.rst_core !== '0);
    wait (dut.rst_core === '0);
    repeat (200) @(posedge dut.clk_core);
    expect_read(15'h0000, 32'hFFFFFFFF, 32'h4E554C4C);

    // every signal with its toggled bits
    $display("%0d core and %0d eigen clocks checked after reset", samples[0], samples[1]);
    $display("  %-24s %5s %8s %8s", "signal", "bits", "toggled", "unknown");
    for (n = 0; n < signals; n = n + 1) begin
      toggled = 0;
      for (b = signal_low[n]; b < signal_low[n] + signal_width[n]; b = b + 1)
        if (seen_zero[signal_eigen[n]][b] === 1'b1 && seen_one[signal_eigen[n]][b] === 1'b1) toggled = toggled + 1;
      $display("  %-24s %5d %8d %8d%0s", signal_name[n], signal_width[n], toggled, unknown_count[n],
               toggled == 0 ? (signal_quiet[n] ? " quiet" : " MISSED") : "");
      if (toggled == 0 && !signal_quiet[n]) missed = missed + 1;
    end
    $display("%0d signals watched, %0d expected to toggle did not", signals, missed);
    errors = errors + missed;
    if (samples[0] == 0 || samples[1] == 0) begin
      errors = errors + 1;
      $display("ERROR a domain was never checked");
    end
    if (errors != 0) $fatal(1, "FAIL %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "FAIL time-out");
  end
endmodule
