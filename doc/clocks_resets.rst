Clock and reset plan
====================

Every clock comes from the radio unit's 30.72 MHz reference, so the two
forwarded front-end clocks run at exactly the core frequency but with an
unknown phase that wanders slowly. One PLL (EHXPLLL, VCO 737.28 MHz from
30.72 x 6 x 4) makes the transmit and eigen clocks, and ``rtl/clock_reset.sv``
holds it, the edge-clock synchronizers, the dividers and the reset
synchronizers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Drives
   * - ``ref_clk``
     - 30.72 MHz
     - pin A24, URC_GPLL1T_IN (bank 1)
     - PLL only
   * - ``clk_tx_edge``
     - 184.32 MHz
     - PLL CLKOP (divider 4, feedback from CLKOP) through ECLKSYNCB
     - baseband data and frame ODDRX2F
   * - ``clk_core``
     - 92.16 MHz
     - CLKDIVF (divide by 2) of ``clk_tx_edge``
     - every core unit and the ODDRX2F SCLK, so the transmit gearing is on
       the core clock's own phase
   * - ``clk_tx90_edge``, ``clk_tx90``
     - 184.32 MHz, 92.16 MHz
     - PLL CLKOS (divider 4, 90 degrees) through its own ECLKSYNCB and
       CLKDIVF
     - the forwarded baseband clock's ODDRX2F, which puts its edges in
       the middle of the data eyes
   * - ``clk_eigen``
     - 61.44 MHz
     - PLL CLKOS2 (divider 12)
     - eigen solver and the eigen side of its crossings
   * - ``clk_rx_a_edge``, ``clk_rx_b_edge``
     - 184.32 MHz
     - forwarded clock pair on PCLKT7_1 (card A) or PCLKT6_1 (card B)
       through ECLKSYNCB, stopped by the front end during a relock
     - that card's IDDRX2F
   * - ``clk_rx_a``, ``clk_rx_b``
     - 92.16 MHz
     - CLKDIVF of the card's edge clock, reset by the front end during a
       relock
     - that card's deserializer, aligner, elastic-buffer write side,
       trainer and pattern checkers
   * - ``spi_sclk``
     - up to 25 MHz
     - pin A12 (PCLKT0_0)
     - SPI shift registers only

The constraints in ``syn/nuller.lpf`` give every clock its frequency, on
the pin for the pin clocks and on the net for the derived ones.

Crossings
---------

nextpnr's set_false_path has no effect, so every crossing is safe by
construction and its routed delays are checked against a bound of its own.
``syn/crossings.toml`` lists the crossings. Each entry names the registers
at both ends by their RTL names, the method and the bound, written in
periods of the clocks involved, and ``scripts/check_crossings.py`` checks
the design against it.

The check starts at every register, LUT RAM and block RAM output and every
input pin, follows the logic behind it, and stops at register and RAM
inputs. A path whose two ends are on different clocks is a crossing bit,
and it must match exactly one entry by clocks, by the register names at
both ends and by the pin it ends on. For a two-flop synchronizer that pin
is the data input of a flop whose output drives the second flop of the same
clock and nothing else. The check fails on a bit that matches no entry or
two, on an entry that matches nothing, and on a block RAM whose ports are on
two clocks that no entry lists. On the synthesized netlist this takes about
10 s, so it can run after ``make synth``. For example, with
``tests/cases/crossing_unsynchronized.patch`` applied to a copy of the tree,
the core's link state machine reads ``eig_alive`` without its synchronizer,
and the check of that copy's netlist fails with:

.. code-block:: text

   FAIL unlisted crossing: eigen.eig_alive (clk_eigen) -> eigen.link[0] pin DI (clk_core)

On a routed seed the routed netlist is classified in the same way, with the
names of the synthesized netlist, because nextpnr keeps one name per net.
Every bit is then timed from the seed's SDF: clock-to-out, logic and routing,
and the setup time at its end, all with nextpnr's slow delays. nextpnr has
no arc from the write clock of a LUT RAM to its output, so the check adds
the 0.823 ns that the installed Trellis timing database gives for grade 7.
The worst path of every clock pair must agree with the ``Max delay`` lines
of nextpnr's log within 0.02 ns, which shows that both analyses see the same
paths. Paths into ECLKSYNCB and CLKDIVF are the exception, because nextpnr
files them under ``<async>`` together with the output pins, so they only
must not exceed that line. A missing file, an SDF line or ``Max delay``
line that the script does not recognize, and a bit over its bound all fail
the seed. Each of these was tried on copies of seed 1 of ceb1a8c. On seed 1
of the release 2.0 run (commit 70437b3, ``make release``) a table with the
SPI bundle held to 9 ns fails with 10.03 ns against 9.00 ns. A seed takes
about 14 s.

Bounds
~~~~~~

A two-flop synchronizer is safe whatever the delay into it, but the design
counts on its latency. For example, the front end reads each elastic-buffer
slot half a sample (six core clocks) away from the clock on which the
synchronized write index changes, which holds only while the index takes a
steady two to three core clocks to arrive. Every bit into the first flop of
a synchronizer must therefore arrive within one period of its destination
clock. On a Gray bus the skew, the latest arrival of any bit less the
earliest arrival of any bit, must also stay under the shorter of the source
and destination periods, so that the destination only ever samples the old
or the new value. The source can change the bus in consecutive clocks of
its own (the covariance FIFO's write pointer moves on every push, 10.85 ns
apart), and the destination samples once in each of its clocks. The table
check refuses a Gray entry whose skew bound is longer than that.

Bundled data must settle before the first register that can use it samples
it. We count from the clock edge that launches the data, take the routed
delay of its toggle as zero, which can only add time, and count the
destination edges that the handshake needs:

- SPI to core. ``req_address``, ``req_wdata`` and ``req_write`` change on the
  SCLK edge that toggles ``req_toggle``. The core's first flop can take the
  toggle on the next core edge, the second one clock later, and the
  register file acts on the edge after that, so the bundle has two core
  periods (21.70 ns). It then stays put until the next toggle, at least the
  eight SCLK periods of a read turnaround (320 ns) later, while the core's
  last use of it, the configuration write, comes about five core clocks
  after the toggle.
- Core to SPI. ``ack_rdata`` and ``ack_error`` change on the core edge that
  toggles ``ack_toggle``. The SPI side takes the toggle on two rising SCLK
  edges and loads its shift register on the next falling edge, so the read
  word has one and a half SCLK periods (60 ns at 25 MHz).
- Eigen to core. The solver writes the window number, mask, valid bits and
  bands of a vector set into ``meta_*`` and sets ``handed_bank`` on the
  clock of ``set_done``, and toggles ``req_toggle`` one eigen clock later.
  ``arrive_stale`` samples the window number on every core clock and is used
  on the clock after the synchronizer's second flop, so the set has one
  eigen and one core period (27.13 ns). The ``pending_*`` registers load a
  clock later and get the same bound, and so does ``apply_due``, which
  takes the arriving set's window in that same clock (from 6f0eb28).

The other bounds come from the sequences around them:

- Elastic buffer. A slot is read only while the synchronized write index is
  at least two slots ahead of it (``WindowLow``), so the slot was written at
  least two samples, 24 receive clocks (260.42 ns), before the read.
- Relock. In ``RESTART`` the front end stops the card's edge clock for 48
  core clocks and resets the divider and the receive domain from clock 16
  to clock 31. A delay under 16 core clocks (173.61 ns) on the stop and on
  the resets keeps the reset inside the stop at both ends, with room for the
  few edge clocks that ECLKSYNCB takes to stop, which nextpnr does not model.
- Eigen reset. The core side waits until it has seen the eigen side go into
  reset and come out again (``LINK_WAIT_LOW``, ``LINK_WAIT_HIGH``), so the
  handshake does not depend on the delay. We bound it by one eigen period so
  that ``rst_eigen`` is released two to three eigen clocks after the stretch
  ends, as the reset table says.
- Forwarded clock. The ODDRX2F of the clock pair sends a constant 1010
  pattern and takes the transmitter's copy of the core reset. Where its
  release lands does not change the pattern, so it needs no bound of its
  own, and we hold it to one ``clk_tx90`` period like a synchronizer input.
- Block RAM. The covariance FIFO and the vector store cross inside the RAM,
  from a write on port A to a read on port B, which nextpnr does not time.
  They are checked for structure only, and their handshakes keep write and
  read apart: a FIFO word is read no earlier than two eigen clocks
  (32.55 ns) after its write, once the write pointer has passed the
  synchronizer, and a vector bank is read no earlier than one eigen and two
  core clocks (37.98 ns) after its last write, when the core has taken the
  set.
- Training command, core to rx. The core sets ``train_cmd_kind``,
  ``train_cmd_pair`` and ``train_cmd_delay`` no later than the edge that
  flips ``train_cmd_toggle`` and holds them until the command's result
  toggle returns. The rx side takes the toggle on two rx edges and uses the
  bundle on the edge after, so the bundle has two rx periods (21.70 ns).
- Training result, rx to core. ``train_result`` changes on the rx edge that
  flips ``train_result_toggle`` and is held until the next command arrives.
  The core takes the toggle on two core edges and commits on the edge
  after, so the result has two core periods (21.70 ns). ``train_map`` is
  written only during a scan, which ends before the result toggle flips,
  and the core reads it only once that toggle has been taken, so it gets
  the same bound.
- Error counts, rx to core. The rx side writes ``err_count`` a clock before
  it flips ``err_toggle``, and only when ``err_ack_toggle`` shows the last
  bundle taken. The core adds the counts on the edge after its
  synchronizer's second flop, so they too have two core periods (21.70 ns),
  the rx clock before the toggle only adding time.
- Committed values, core to rx. ``committed_delay`` and ``committed_lag``
  change only in the core clock that commits a result, while the rx side
  is idle after sending it. The rx side reads the delays at a restore,
  which starts after an rx reset of at least 16 core clocks, and during
  the next command, which needs another SPI write. The receiver uses the
  lags only once it searches for lock after the next restart. The
  sequence would allow 16 core clocks (173.61 ns), as for the relock
  drives, but ``syn/crossings.toml`` holds them to one core and one rx
  period (21.70 ns), the bound of the command bundle.
- Toggles, core to rx. ``train_cmd_toggle`` and ``err_ack_toggle`` are
  single bits into two-flop synchronizers and get one rx period (10.85 ns),
  as ``train_result_toggle`` and ``err_toggle`` get one core period the
  other way.
- Inputs. ``rst_n``, the PLL lock, ``trig_in``, ``spi_cs_n`` and
  ``spi_mosi`` have no clock, so they are classified but not bounded.
  ``rst_n`` and the lock reach only reset synchronizers, ``trig_in`` only its
  two-flop synchronizer, ``spi_cs_n`` only the asynchronous clears of the
  SPI frame logic, and ``spi_mosi`` only registers on SCLK, which the
  interface timing covers.

Routed figures
~~~~~~~~~~~~~~

The routed run is that of release 3.0, commit d61bd14, ``make release``
(``runs/pnr-11-release-3.0.md``). Only seeds 1 and 4 finished routing.
Seeds 2 and 3 were stopped after about two hours with arcs still
unrouted, so they have no figures. The table is seed 1 as printed by
``check_crossings.py --rst``, without the eighteen rows of the link
training, which follow below for both seeds. Seed 4 passes as well. The
tightest margins are 8.25 ns on seed 1, on the SPI bundle, and 9.17 ns on
seed 4, on card B's lock, clock and error flags (release 2.0: 6.43 to 8.80
ns on the four seeds, all on the forwarded clock's reset). Bits counts the
crossing's destination pins, or its RAM blocks for a block RAM. The skew
column is filled for Gray and bundled crossings, and only the Gray buses
have a skew bound. The bounds and margins are those of the current table,
whose skew bound on the covariance FIFO's write pointer is the core period.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Method
     - Bits
     - Worst delay (ns)
     - Bus skew (ns)
     - Bound (ns)
     - Margin (ns)
   * - rx A to core, write index
     - Gray index, two-flop synchronizer
     - 4
     - 1.54
     - 0.44
     - 10.85, skew 10.85
     - 9.31
   * - rx A to core, lock, clock and error flags
     - level and toggles, two-flop synchronizer
     - 3
     - 1.54
     - -
     - 10.85
     - 9.31
   * - rx A to core, samples
     - elastic buffer in LUT RAM, slip window
     - 192
     - 3.05
     - -
     - 260.42
     - 257.37
   * - rx B to core, write index
     - Gray index, two-flop synchronizer
     - 4
     - 1.86
     - 0.82
     - 10.85, skew 10.85
     - 8.99
   * - rx B to core, lock, clock and error flags
     - level and toggles, two-flop synchronizer
     - 3
     - 1.88
     - -
     - 10.85
     - 8.97
   * - rx B to core, samples
     - elastic buffer in LUT RAM, slip window
     - 192
     - 3.53
     - -
     - 260.42
     - 256.89
   * - core to rx A, relock
     - divider and domain reset inside the edge-clock stop
     - 3
     - 2.85
     - -
     - 173.61
     - 170.76
   * - core to rx A edge clock, relock
     - ECLKSYNCB stop
     - 1
     - 5.50
     - -
     - 173.61
     - 168.11
   * - core to rx B, relock
     - divider and domain reset inside the edge-clock stop
     - 3
     - 2.83
     - -
     - 173.61
     - 170.78
   * - core to rx B edge clock, relock
     - ECLKSYNCB stop
     - 1
     - 4.74
     - -
     - 173.61
     - 168.87
   * - core to eigen, covariance words
     - dual-clock FIFO, block RAM
     - 3
     - -
     - -
     - 32.55
     - -
   * - core to eigen, FIFO write pointer
     - Gray pointer, two-flop synchronizer
     - 10
     - 1.63
     - 0.78
     - 16.28, skew 10.85
     - 10.07
   * - eigen to core, FIFO read pointer
     - Gray pointer, two-flop synchronizer
     - 10
     - 1.56
     - 0.71
     - 10.85, skew 10.85
     - 9.29
   * - eigen to core, vector store
     - double-buffered block RAM, bank handshake
     - 1
     - -
     - -
     - 37.98
     - -
   * - eigen to core, set request
     - toggle, two-flop synchronizer
     - 1
     - 1.80
     - -
     - 10.85
     - 9.05
   * - eigen to core, set description
     - bundled with the request toggle
     - 99
     - 6.12
     - 5.19
     - 27.13
     - 21.01
   * - core to eigen, bank release
     - toggle per bank, two-flop synchronizer
     - 2
     - 1.59
     - -
     - 16.28
     - 14.68
   * - eigen to core, eigen side alive
     - level, two-flop synchronizer
     - 1
     - 1.09
     - -
     - 10.85
     - 9.76
   * - core to eigen, eigen reset
     - reset synchronizer
     - 2
     - 2.23
     - -
     - 16.28
     - 14.05
   * - core to forwarded clock, reset
     - ODDRX2F reset, constant pattern
     - 1
     - 2.35
     - -
     - 10.85
     - 8.50
   * - SPI to core, request
     - toggle, two-flop synchronizer
     - 1
     - 1.53
     - -
     - 10.85
     - 9.32
   * - SPI to core, address and data
     - bundled with the request toggle
     - 1655
     - 13.46
     - 12.51
     - 21.70
     - 8.25
   * - SPI to core, error word taken
     - toggle, two-flop synchronizer
     - 1
     - 0.90
     - -
     - 10.85
     - 9.95
   * - core to SPI, acknowledge
     - toggle, two-flop synchronizer
     - 1
     - 1.34
     - -
     - 40.00
     - 38.66
   * - core to SPI, read word
     - bundled with the acknowledge toggle
     - 33
     - 2.09
     - 1.08
     - 60.00
     - 57.91
   * - trig_in
     - two-flop synchronizer
     - 1
     - 5.50
     - -
     - -
     - -
   * - rst_n and PLL lock
     - reset synchronizers
     - 8
     - 9.82
     - -
     - -
     - -
   * - spi_cs_n
     - asynchronous clear of the frame position and shift registers
     - 91
     - 2.60
     - -
     - -
     - -
   * - spi_mosi
     - sampled on SCLK, interface timing
     - 5
     - 2.10
     - -
     - -
     - -

The SPI bundle now reaches 1,655 destination pins (1,103 in release 2.0),
since the register file gained the training registers, and its worst
delay grew from 10.03 to 13.46 ns.

These are nextpnr's delays with no clock skew. Every fabric clock is global
and nextpnr gives a global net no delay (see Hold), so the difference
between the clock-tree delays of two domains is not in the figures. The
smallest margin on either seed, 8.25 ns, covers it even if the two trees
differ by the full 2 ns spread of the clock network that the I/O timing
document assumes.

The eigen reset flag and the relock drives reach asynchronous resets and
the ECLKSYNCB stop input, so each comes from a register of its own
(``eigen_reset_core`` in ``rtl/clock_reset.sv``, ``rx_eclk_stop`` and
``rx_div_reset`` in ``rtl/frontend.sv``) and no decode glitch can reach
them. The relock drives follow the front end's state one core clock late.
The stop and the divider reset move together, so the sequence under Bounds
is unchanged.

The link training adds nine crossings a card. The table gives each for
cards A and B together, from the same run, with the worse card's delay on
each seed and the smallest margin of either card on either seed. Every
bit is within its bound on both seeds.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Method
     - Bits a card
     - Bound (ns)
     - Worst delay (ns), seeds 1 / 4
     - Smallest margin (ns)
   * - core to rx A and B, training command toggle
     - toggle, two-flop synchronizer
     - 1
     - 10.85
     - 1.46 / 1.41
     - 9.39
   * - core to rx A and B, training command kind, pair and delay
     - bundled with the command toggle, a clock ahead of it
     - 11
     - 21.70
     - 2.16 / 2.36
     - 19.34
   * - core to rx A and B, committed delays and lags
     - quasi-static, changed only with a result, taken at a command or after an rx reset
     - 47
     - 21.70
     - 2.00 / 1.87
     - 19.70
   * - core to rx A and B, error acknowledge
     - toggle, two-flop synchronizer
     - 1
     - 10.85
     - 1.87 / 1.61
     - 8.98
   * - rx A and B to core, training result toggle
     - toggle, two-flop synchronizer
     - 1
     - 10.85
     - 2.20 / 1.54
     - 8.65
   * - rx A and B to core, training result
     - bundled with the result toggle, a clock ahead of it
     - 174
     - 21.70
     - 3.97 / 3.36
     - 17.73
   * - rx A and B to core, tap maps
     - written only in a scan, read only while the map is valid
     - 96
     - 21.70
     - 5.00 / 4.73
     - 16.70
   * - rx A and B to core, error toggle
     - toggle, two-flop synchronizer
     - 1
     - 10.85
     - 1.73 / 1.46
     - 9.12
   * - rx A and B to core, PRBS error counts
     - bundled with the error toggle, a clock ahead of it
     - 40
     - 21.70
     - 2.92 / 3.37
     - 18.33

The tap map address is one more crossing, SPI to core, bundled with the
request toggle like the other SPI address bits: from 8aa0de8 it ends at
five index registers beside each card's map multiplexer (ten bits; card
B's index is kept inverted so that synthesis keeps the two apart), taken
on the edge on which the register file acts on the request, so its bound
is the SPI bundle's two core periods (21.70 ns). In the third release run
(``runs/pnr-16-release-3.0-run3.md``) its worst delay is 4.18, 5.46, 4.48
and 3.96 ns on seeds 1 to 4. The crossing came with 2906cf1, which picks
each card's map word beside its trainer: on d61bd14, the run of the
tables above, the register file picked the word, so the maps crossed as
96 bits a card and there was no address crossing. Since 2906cf1 the maps
cross as 32 bits a card.

The trainer's MOVE, DIRECTION and LOADN stay in the rx domain and are not
crossings. The link I/O document says why their paths to the DELAYF need
no timing of their own.

Not checked here: the IDDRX2F capture of the receive pins, which the input
timing budget in the link I/O document covers, and the write-to-read timing
inside the two dual-clock block RAMs.

Resets
------

Each domain has a synchronizer with asynchronous assertion and synchronous
release (``rtl/reset_sync.sv``). rst_n and loss of PLL lock reset every
domain. The specification gives what a reset of each domain alone does.

The core reset reaches about 5,000 registers in every part of the die, so
its last register is copied once per unit, and once more for each card's
training control (``rtl/fanout_reg.sv``). All
copies take the same input on the same clock, so every unit enters and
leaves reset on the same edge as with one register. The copies are
instantiated as ``TRELLIS_FF`` primitives in synthesis, because Yosys merges
identical registers back into one.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released
   * - ``rst_device_core``
     - rst_n low or PLL not locked
     - two core clocks after both clear
   * - ``rst_core``
     - device reset, or the core soft reset bit for 31 core clocks
     - one core clock after its source, in seventeen register copies, one
       per unit, one for the top level and one for each card's training
       control
   * - ``rst_eigen``
     - device reset, core reset, or the eigen reset pulse from the
       crossing, stretched to 31 core clocks
     - two eigen clocks after its source clears
   * - ``rst_rx_a``, ``rst_rx_b``
     - device reset or the card's divider reset during a relock
     - two clocks of the card's own divided clock after its source clears,
       so it is still asserted when the clock restarts
   * - SPI domain
     - none
     - cs_n high clears the bit counter and shift registers, and the core
       side resamples the request level on leaving reset

Link training keeps its results outside every reset but the device reset,
and every rx reset ends with the restore of the committed delays. The
table gives what each reset alone does to it.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 18 15 15

   * - Reset
     - Command in progress
     - Pattern mode
     - Committed delays, lags, held-invalid flags
     - Status, PAIR, maps
     - PRBS_ERR, CNT_TRAIN_REFUSED
   * - rst_n, PLL lock lost
     - gone, both toggles reset
     - off on both cards, BB_PATTERN 0
     - load values (11, 29), lag 0, nothing held
     - status 0, PAIR at the load values, maps read 0
     - 0
   * - Core soft reset
     - ends as aborted, nothing committed
     - off on both cards, BB_PATTERN kept
     - kept, restored after the links' restart
     - kept, aborted set where a command ran, bit 0 clear
     - 0
   * - Link reset, from COMMAND
     - that card's ends as aborted
     - kept, back to PATTERN after RESTART
     - kept, restored
     - kept, aborted set where a command ran
     - kept, counts not yet handed over lost
   * - Clock loss
     - that card's ends as aborted
     - kept, back to PATTERN once the clock returns
     - kept, restored
     - kept, aborted set where a command ran
     - kept, counts not yet handed over lost
   * - Slip
     - none runs, because commands run only in PATTERN, where a slip
       resets nothing
     - off, since a slip restarts only a card in normal operation
     - kept, restored after the restart
     - kept
     - kept
   * - Eigen reset
     - not affected
     - not affected
     - not affected
     - not affected
     - not affected

The core resets the training command toggle, its result synchronizer and
last-seen flop and the error acknowledge toggle with the device reset and
while the card's supervisor is in RESTART, when the rx domain is in reset
too, and never on the core soft reset alone. Both ends of each toggle
therefore leave reset equal. A core soft reset still reaches them, because
it restarts both links.

Hold
----

Every fabric clock of the design runs on the ECP5 primary clock network, so
hold on our clocks depends on how far apart two registers of one clock see
the same edge. We take that skew from the data sheet, add it to nextpnr's
zero-skew hold slack at every register endpoint, and check that every
clock pin is really fed through the primary network, because only then
does the data sheet's figure apply. ``scripts/check_hold.py`` does this on
the routed runs.

Skew of the primary clock network
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A global clock leaves its DCC, passes the mid mux of its side and the
centre mux, which drives one clock line per quadrant. In each quadrant the
line feeds three spines (one per tap column), each spine drives the
branches left and right of its tap in every row of the quadrant, and a
branch drives the clock wire of every tile it covers. In a logic tile a
per-slice mux takes the tile clock to the slice. Project Trellis documents this structure (Project
Trellis documentation, Global Routing) and its database gives the
quadrants, taps and spines of the LFE5U-85F (``globals.json``). Every
clock net's ``ROUTING`` in nextpnr's netlist names these wires, so each
clock pin can be traced back to its DCC. For example, on seed 1 of the
release 2.0 run a slice in tile X84/Y57 on ``clk_core`` is reached through
``G_CLKO_RDCC1``, mid mux wire ``G_HPFW0100``, quadrant line ``G_LRPCLK5``,
spine X77/Y70, the right branch of tap column 78 in row 57, and tile wire
``CLK0``.

Two sources could give the skew between a launch and a capture register:

- the Trellis timing database. For grade 7 it has delay classes for the
  general routing and the slice only (``interconnect.json``, 368 classes),
  and none for a wire or pip of the global network. nextpnr-ecp5 0.11.1
  therefore gives every global net a route delay of zero, and its
  maintainers confirm that the ECP5 database has no such delays (pull
  request "Add clock skew and hold time checks" of YosysHQ/nextpnr). No
  register gets a clock arrival of its own from this source, so the two
  sources cannot be compared either;
- the ECP5 and ECP5-5G Family Data Sheet, External Switching
  Characteristics, which gives the primary clock skew within a device for
  each speed grade (and the edge clock skew within a bank). This bounds
  the skew between any two registers of one primary clock wherever they
  are placed.

The allowance is the data sheet's primary clock skew for grade 7. The
grade 7 figure was not at hand when the check was written, because the
copies of the data sheet that we could search hold no switching table, so
``check_hold.py`` takes it as a required argument (``--allowance``, in ns)
and has no default. Hold is not judged until that figure is read from the
data sheet and entered. The results below are therefore given as the
largest skew each clock tolerates, which is its worst zero-skew hold slack.

The allowance is pessimistic for registers in one tile, which share the
whole route down to the tile clock wire. No figure exists for the last
stage either (the database has a class for the slice-internal pip but none
for the tile clock mux), so the check applies the same allowance to them.

Hold at every endpoint
~~~~~~~~~~~~~~~~~~~~~~

``scripts/pnr_endpoints.py`` recomputes every endpoint from nextpnr's SDF
with the minimum of each delay triple for hold, and records the launch
register of the earliest path. ``check_hold.py`` takes the same-edge
endpoints of each clock (the 67 ``spi_sclk`` paths between opposite edges
have half a period of hold margin and are left out) and computes

   hold slack = zero-skew hold slack - allowance

Two figures of the timing database replace nextpnr's own where they are
worse: the IDDRX2F clock-to-output (0.403 ns in the database, 0.500 ns in
nextpnr), which launches the receive data into the fabric, and the ODDRX2F
data setup (0.103 ns against 0.100 ns). The ODDRX2F data hold is 0 ns in
both.

The results below are from the routed run of release 3.0, commit d61bd14,
``make release``, seeds 1 and 4 (``runs/pnr-11-release-3.0.md``), the only
two seeds of that run that routed. ``make pnr`` did not reach its own
``check_hold.py`` step, because seeds 2 and 3 were stopped, so the figures
come from ``check_hold.py`` of the same commit run on the two seeds' routed
files without an allowance. Endpoints are the same on both seeds. The clock
domains of the receivers now hold the trainers, so their endpoints grew
from 2,355 to 6,189, and the core's from 85,303 to 87,632. The last two
columns show which endpoints miss for two trial allowances. They come from
``check_hold.py --allowance 0.394`` and ``--allowance 0.45`` on the same
routed files and show where the figure matters, not a judgement. The
skew that ``clk_core`` tolerated in release 2.0 (70437b3, seeds 1 to 4,
``runs/pnr-08-release-2.0.md``) is in brackets. Every other clock
tolerated 0.394 ns on every seed then too.

.. list-table::
   :header-rows: 1

   * - Clock
     - Endpoints
     - Largest skew tolerated (ns), seeds 1 / 4
     - Limited by
     - Missed at 0.394 ns
     - Missed at 0.45 ns
   * - ``clk_core``
     - 87,632
     - 0.394 / 0.228 (0.363 / 0.228 / 0.228 / 0.228)
     - one tile on seed 1, block RAM inputs on one spine on seed 4
     - 0 / 5
     - 2,839 / 2,833
   * - ``clk_eigen``
     - 6,175
     - 0.394 on both seeds
     - one tile
     - 0
     - 95 / 99
   * - ``clk_rx_a``
     - 6,189
     - 0.394 on both seeds
     - one tile
     - 0
     - 137 / 142
   * - ``clk_rx_b``
     - 6,189
     - 0.394 on both seeds
     - one tile
     - 0
     - 147 / 119
   * - ``spi_sclk``
     - 277
     - 0.394 on both seeds
     - one tile
     - 0
     - 28 / 17

With an allowance of 0.228 ns or less every clock meets hold on both
seeds. Between 0.228 and 0.394 ns only five block RAM inputs of
``clk_core`` on seed 4 miss. On seed 1 no block RAM input comes below
0.394 ns, so ``clk_core`` is limited by two registers of one tile, as
every other clock is, and between the rows of one spine it tolerates
0.402 ns. The endpoints that miss fall into two groups:

- a register in the logic row next to a block RAM row driving a RAM input
  with 77 ps of routing. The two clock pins sit on different branches of
  one spine. A write data pin needs 0.228 ns of hold against the
  register's 0.379 ns clock-to-Q and the 77 ps, which leaves 0.228 ns, and
  an address pin needs 0.093 ns and leaves 0.363 ns. These are the first
  to miss, the five of seed 4 at 0.394 ns: two write data pins of the
  covariance lanes, and address pins of a synthesis bank's tap memory, an
  analysis bank's window-tap RAM and the band-to-antenna corner turn. The
  endpoints that set the ``clk_core`` figure are:

  .. list-table::
     :header-rows: 1

     * - Seed
       - Tolerated (ns)
       - Limiting endpoint
     * - 1
       - 0.394
       - ``synthesis_a.transform.g_stage[0].g_buffer.buffer.line.stages[0]``,
         one shift-register stage into the M input of the next in the
         same tile, and equally a few others of that kind
     * - 4
       - 0.228
       - ``covariance.g_lane[4].lane.write_data8`` into ``bank.0.2`` DIB3,
         and equally ``covariance.g_lane[1].lane.write_data8`` into
         ``bank.0.1`` DIB11

- direct transfers from a register to the M input of a register in the
  same tile (shift registers, synchronizer stages and pipeline copies),
  from 0.394 ns up. They set the figure of every other clock on both
  seeds, and of ``clk_core`` on seed 1: a synthesis bank's transform
  buffer on ``clk_core``, the eigen crossing's synchronizers and the
  solver's pipeline copies on ``clk_eigen``, the receivers' bit history
  and the trainers' decision, result and checker registers on
  ``clk_rx_a`` and ``clk_rx_b``, and the SPI shift registers on
  ``spi_sclk``. Most endpoints that miss at 0.45 ns
  are of this kind, for example 2,438 and 2,407 of those of ``clk_core``.

The 36 ODDRX2F data inputs fed from the core are far from both groups
(below).

Holding the block RAM feeders out of the rows above the block RAM rows
raised the skew that ``clk_core`` tolerates on the release 2.0 netlist to
0.394 ns (0.391 ns on one seed, ``runs/pnr-09-hold-skew.md``), but it was
not kept for release 3.0, because with the link trainers its first form
left only 0.313 ns of core setup slack on seed 4
(``runs/pnr-10-training-first.md``).

Gearing of the DDR I/O cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edge clocks and ``clk_tx90`` get no timing domain in nextpnr. Their
routes carry only nextpnr's fixed placeholder delays in the SDF (zero from
each edge-clock buffer to every I/O cell, see the link I/O document), and
the ECLKSYNCB, CLKDIVF and ECLKBRIDGECS have no cell delay at all. The
table gives each relation, its figure and where the figure comes from.
Setup and hold of the ODDRX2F data are from the routed run of release 3.0
(commit d61bd14, ``make release``, seeds 1 / 4,
``runs/pnr-11-release-3.0.md``), with release 2.0's seeds 1 / 2 / 3 / 4 in
brackets.

.. list-table::
   :header-rows: 1

   * - Relation
     - Setup
     - Hold
     - Source
   * - core register to ODDRX2F data (``TXDATA``), both on ``clk_core``
     - 6.043 / 6.208 ns slack (7.187 / 5.787 / 5.898 / 6.233)
     - 1.715 / 1.612 ns zero-skew slack, less the allowance (1.687 /
       2.335 / 1.979 / 1.481)
     - routed delays from the SDF, cell figures 0.103 ns setup and 0 ns
       hold (Trellis database, grade 7, ODDRX2F)
   * - ``clk_tx_edge`` to ``clk_core`` inside the ODDRX2F, and
       ``clk_tx90_edge`` to ``clk_tx90``
     - 0 ns required
     - 0 ns required
     - Trellis database (ECLK against CLK). The phase at the cell is not
       computed, because the insertion delay of the primary network is
       known to neither source
   * - ``clk_rx_*_edge`` to the IDDRX2F data input
     - 0.365 ns at the cell
     - 0.055 ns at the cell
     - Trellis database. The pin-to-cell and clock insertion delays are in
       neither source, so the receive budget in the link I/O document
       covers this capture, on assumed figures
   * - IDDRX2F output to the fabric, on ``clk_rx_a`` and ``clk_rx_b``
     - timed by nextpnr
     - in the ``clk_rx`` rows above
     - clock-to-output 0.403 ns (Trellis database)
   * - ECLK minimum pulse width
     - 1.425 ns (ODDRX2F), 1.524 ns (IDDRX2F) against 2.713 ns
     -
     - Trellis database
   * - ECLKSYNCB, CLKDIVF, ECLKBRIDGECS
     - none
     - none
     - no figure in the database or the SDF

Because the phase between an edge clock and its divided clock cannot be
computed, the check verifies the structure that the gearing relies on
instead. Every ODDRX2F and IDDRX2F must take its ECLK from an ECLKSYNCB,
and its SCLK through a DCC from the CLKDIVF on that same edge clock. On
both routed seeds of release 3.0, as on every seed of release 2.0, this
holds for all 20 cells: nine data
ODDRX2F on ``tx_sync`` and ``tx_divider``, the forwarded clock's ODDRX2F on
``tx90_sync`` and ``tx90_divider``, and five IDDRX2F per card.

Not judged
~~~~~~~~~~

- Hold on any clock, until the data sheet's grade 7 primary clock skew is
  entered as the allowance.
- The skew of registers within one tile, which the allowance overstates
  and no database figure covers.
- The phase of each edge clock against its divided clock at the I/O cell,
  and the edge clock skew between the data and forwarded-clock ODDRX2F of
  bank 3 (the transmit budget in the link I/O document).
- The IDDRX2F capture at the pins, covered only by the receive budget.
- Paths between clocks, which are the crossings above.

What the check does
~~~~~~~~~~~~~~~~~~~

``check_hold.py --allowance NS [--runs DIR] SEED...`` reads each seed's
``routed.json``, ``routed.sdf``, ``report.json`` and ``endpoints.md`` once,
three seeds at a time. It reports for each clock the endpoints checked, the
worst slack without and with the allowance, the three endpoints with the
least slack, and the failing endpoints grouped by unit with the worst path
of each group and how the two clock pins are related (same tile, branch,
spine or quadrant). A seed fails on a
missed endpoint, a missing or unreadable file, a clock pin whose route
cannot be traced to its DCC, a wire of a clock route that is not on the
primary network, an endpoint count per clock that differs from
``endpoints.md``, or a gearing structure other than the one above. The
whole check fails without an allowance, and when the installed timing
database has gained a class for the global network, because its figures
would then replace the allowance. It was run on copies of seed 1 of
ceb1a8c with one branch driver of ``clk_core`` cut from the route, with one
slice clock fed from a general routing wire, with one endpoint count
changed, without the SDF, and with a database that had a global class
added, and failed on each.
On the release 2.0 run an allowance of 0.229 ns fails on ``clk_core`` on
seeds 2, 3 and 4, while seed 1, whose tightest endpoint tolerates
0.363 ns, passes. On the release 3.0 run an allowance of 0.394 ns fails on
seed 4 with the five block RAM inputs above and passes on seed 1.

What nextpnr checks
~~~~~~~~~~~~~~~~~~~

nextpnr-ecp5 0.11.1 checks hold after routing, at every register input
whose path starts at a register of the same clock or of a related one. Two
clocks are related when a single net drives both through combinational
cells only. When every such path meets hold it prints nothing about hold.
Otherwise it prints a count and one line for each of the ten worst paths,
for example:

.. code-block:: text

   Info: 1 Hold/min time violations (showing 10 worst paths):
   ERROR: Hold/min time violation for path 'posedge clk2' -> 'posedge clk$TRELLIS_IO_IN':

The hold slack is the earliest arrival (launch clock delay, clock-to-Q and
routing) less the capture clock delay and the hold time. Each clock delay
is the routed delay of the net into that register's clock pin, and on the
ECP5 nextpnr gives every net on the global network a routed delay of zero.
All our fabric clocks are global, so their skew is taken as zero and a path
could only fail if its hold time exceeded clock-to-Q plus routing. The
largest hold time in the grade 7 timing database is 0.357 ns (DP16KD),
against a slice clock-to-Q of at least 0.378 ns, so on our clocks the check
cannot fail. Routing counts with the same slow delays as for setup, because
there is no fast corner. The hold margin of the global clocks therefore
rests on the device's clock tree and not on any figure of the tool.

nextpnr does not check hold on:

- paths between unrelated clocks, which are all our crossings, each safe by
  construction (see Crossings);
- paths that start at a pin, which include the IDDRX2F capture that the
  receive input budget in the link I/O document covers;
- the edge clocks, which get no timing domain;
- related clocks, correctly. 0.11.1 applies the clock-to-clock delay with
  its sign reversed, so it reports false violations where the launch clock
  is the late one and misses real ones where the capture clock is late.
  The design has no related clocks, which the log shows by having no
  ``Clock to clock delay`` line.

We read nextpnr's source as stored in the YosysHQ/nextpnr repository:
``common/kernel/timing.cc`` (``walk_forward``, ``walk_backward`` and
``get_min_delay_violations`` of ``TimingAnalyser``, and ``timing_analysis``,
which turns the clock skew on), ``common/kernel/timing_log.cc``
(``log_crit_paths``, which prints the violations) and
``common/kernel/context.cc`` (``getNetinfoRouteDelay``, which returns zero
for a global net on the ECP5). The pull requests "Add clock skew and hold
time checks" and "timing: Fix sign of related clock-to-clock delay" explain
the last two points. The stored copies are of the main branch and not of the
0.11.1 tag, so we ran small designs through the installed 0.11.1 to confirm
what it does (``synth_ecp5``, then ``nextpnr-ecp5 --85k --package CABGA554
--speed 7 --freq 200 --lpf-allow-unconstrained --seed 1``):

.. list-table::
   :header-rows: 1

   * - Test design
     - Clock network
     - What nextpnr printed
   * - 64-bit shift register
     - global
     - no hold line and no clock skew in the path report
   * - the same with ``--no-promote-globals``
     - fabric routing
     - ``clk-skew 0.47`` in the path report, no hold line
   * - ``clk2`` made from ``clk`` by four LUTs, one register path from
       ``clk`` to ``clk2`` and one back
     - fabric routing
     - one violation, on the path from ``clk2`` to ``clk``. Summed from
       nextpnr's own routed delays, that path has +2.7 ns of hold slack,
       while the path from ``clk`` to ``clk2``, whose capture clock comes
       3.1 ns after its launch clock, has -2.4 ns and was not reported.

``scripts/check_pnr.py`` reports hold for every clock on every seed, from
the part of ``pnr.log`` after routing. A clock with fabric paths gets the
nextpnr violation line that names it as the capture clock, or "no hold/min
violation printed" with the network it is on. The edge clocks,
``clk_tx90``, the crossings and the receive pins are listed as "not checked
by the tool". A seed fails on any violation line, on a count that does not
match the lines listed, on a hold line the script does not understand, on a
``Clock to clock delay`` line, and when the log ends before routing or has
no timing report after it. The whole check fails when the installed
nextpnr is not 0.11.1, because the lines above describe that release. The
script was tried on logs with each of these faults and failed on every one.
Its earlier pattern for hold lines matched nothing that nextpnr prints, so
a violation had only shown up as an error somewhere in the log.
