Microarchitecture
=================

The core is a chain of hop-synchronous units. The front end presents one
sample of all sixteen antennas every 12 core clocks, and every later unit
starts its work for a hop on a pulse from the unit before it. All of those
pulses are periodic with fixed offsets, so the latency follows from the
units' pipeline depths, and the transmitter pads it to the figure of the
specification. This document fixes the signals between the units so that
each can be built and timed on its own.

Conventions
-----------

Signals are active high unless they end in ``_n``. A complex band sample
is 36 bits, the real part in bits 35:18 and the imaginary part in 17:0. An
antenna sample is 24 bits, I in 23:12 and Q in 11:0. A vector of sixteen
band samples has antenna ``a`` in bits ``36a + 35`` to ``36a``. Every unit
in the core domain has ``clk`` and a synchronous active-high ``rst``, which
the clock and reset block releases synchronously. Constants come from
``nuller_pkg``, which ``scripts/gen_pkg.py`` generates from the model's
constants.

Units and files
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module (file)
     - Clock
   * - Clocks and resets
     - ``clock_reset`` (``rtl/clock_reset.sv``), ``reset_sync``
       (``rtl/reset_sync.sv``), ``fanout_reg`` (``rtl/fanout_reg.sv``, register
       copies used across the design)
     - all
   * - Front end: two receivers, elastic buffers, alignment, validity
     - ``frontend`` (``rtl/frontend.sv``), ``rx_link`` (``rtl/rx_link.sv``)
     - rx_a, rx_b, core
   * - Analysis bank, one per eight antennas
     - ``analysis_bank`` (``rtl/analysis_bank.sv``)
     - core
   * - 32-point transform and the banks' parts
     - ``fft32`` and ``fb_wait`` (``rtl/fft32.sv``), ``fb_mac``, ``fb_mult``,
       ``fb_coef``, ``fb_butterfly``, ``fb_reorder``, ``fb_ram``, ``fb_tap_ram``
       and ``fb_delay`` (``rtl/fb_*.sv``)
     - core
   * - Antenna-to-band corner turn
     - ``corner_turn_in`` (``rtl/corner_turn_in.sv``)
     - core
   * - Energy detector, band flagger and window control
     - ``band_detector`` (``rtl/band_detector.sv``), ``energy_ram``
       (``rtl/energy_ram.sv``, the band energies in block RAM)
     - core
   * - Covariance accumulator
     - ``cov_accumulator`` (``rtl/cov_accumulator.sv``)
     - core
   * - Core-to-eigen and eigen-to-core crossings
     - ``eigen_crossing`` (``rtl/eigen_crossing.sv``)
     - core, eigen
   * - Eigen solver
     - ``eigen_solver`` (``rtl/eigen_solver.sv``)
     - eigen
   * - Projection
     - ``projection`` (``rtl/projection.sv``)
     - core
   * - Band-to-antenna corner turn
     - ``corner_turn_out`` (``rtl/corner_turn_out.sv``)
     - core
   * - Synthesis bank, one per eight antennas
     - ``synthesis_bank`` (``rtl/synthesis_bank.sv``)
     - core
   * - Baseband transmitter
     - ``tx_link`` (``rtl/tx_link.sv``)
     - core, tx_eclk
   * - SPI port, register file, capture
     - ``spi_port``, ``regfile``, ``capture`` (``rtl/spi_port.sv``,
       ``rtl/regfile.sv``, ``rtl/capture.sv``)
     - spi, core
   * - Block RAMs instantiated by hand (tap RAMs and band energies), each
       a DP16KD with its ports gathered into buses. No instance writes
       through a port in a clock in which that port's reset is high,
       because the primitive may drop such a write
     - ``ebr`` (``rtl/ebr.sv``)
     - core
   * - Top level
     - ``nuller_top`` (``rtl/nuller_top.sv``)
     -

Front end to analysis banks
---------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``in_valid``
     - 1
     - one sample period of all antennas, every 12th clock once aligned
   * - ``in_index``
     - 4
     - hop index of the sample, 0 on the marker sample
   * - ``in_hop``
     - 32
     - core hop number, counted from 0 at alignment
   * - ``in_data``
     - 384
     - sixteen antenna samples, zero for invalid antennas
   * - ``in_mask``
     - 16
     - valid mask of the current hop, constant from index 0 to 15

Each analysis bank and the top level get their own register copy of
``in_valid``, ``in_index``, ``in_hop`` and ``in_mask``. With one shared copy
Yosys merged the two banks' identical sequencers into one, which then drove
both banks across the left half of the die.

Analysis banks to the first corner turn
---------------------------------------

Each bank has two write lanes. Lane 0 carries the bank's antennas 0 to 3
and lane 1 antennas 4 to 7, so no antenna is written twice in a clock. A
lane writes at most once a clock. Band samples of antennas invalid in the
hop are written as zero.

.. list-table::
   :header-rows: 1

   * - Signal (per bank)
     - Width
     - Meaning
   * - ``ct_we``
     - 2
     - write enable per lane
   * - ``ct_ant``
     - 2 x 3
     - antenna within the bank, per lane
   * - ``ct_band``
     - 2 x 5
     - band, per lane
   * - ``ct_data``
     - 2 x 36
     - band sample, per lane
   * - ``ct_hop``
     - 32
     - hop number of the writes, which picks the half
   * - ``ct_mask``
     - 16
     - valid mask of that hop
   * - ``hop_done``
     - 1
     - pulse after the bank's last write of the hop

The corner turn raises ``hop_ready`` for one clock when both banks have
finished a hop, with ``ready_hop`` and ``ready_mask`` held until the next
pulse. It has two read ports, C for the covariance accumulator and P for
the projection. Each takes ``rd_en``, ``rd_half`` and ``rd_band`` and
returns the 576-bit band vector ``rd_vec`` exactly two clocks later. A
reader must finish with a half within 176 clocks of its ``hop_ready``,
because the banks begin to rewrite it after that.

Window control
--------------

The band detector owns window numbering and the slot table. With every
``hop_ready`` for hop ``h`` it presents, until the next pulse:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``win_first``
     - 1
     - hop ``h`` is the first of its window
   * - ``win_last``
     - 1
     - hop ``h`` is the last of its window
   * - ``win_number``
     - 16
     - window number of hop ``h``
   * - ``win_number_next``
     - 16
     - window number that the next window boundary will present (0
       before the first boundary after reset); it changes with
       ``win_number``, so it is known a clock before the ``hop_ready``
       of a window's first hop
   * - ``win_iterations``
     - 4
     - iteration count in force for the window
   * - ``win_hops``
     - 12
     - window length in force for the window
   * - ``win_forget``
     - 4
     - forgetting shift ``f`` in force for the window
   * - ``slot_used``
     - 8
     - slot holds a band in the window
   * - ``slot_new``
     - 8
     - slot holds a band it did not hold in the previous window
   * - ``slot_band``
     - 8 x 5
     - band of each slot

The detector reads the band vectors through the projection's port P: the
projection reads all 32 bands of every hop, and the detector takes
``rd_vec`` and the band number from that read.

The decision for window 0 starts on ``input_hop_start``, the front end's
``in_valid`` with ``in_index`` 0, the first time it comes after the
detector's reset. That is hop 0 entering the core, about 450 clocks before
its ``hop_next``. The result is ready 342 clocks after ``input_hop_start``,
which leaves 108 clocks before the first boundary.

Covariance accumulator
----------------------

The accumulator keeps the window control signals and ``ready_mask`` of
every ``hop_ready`` for the whole hop. It fetches the vector of each used
slot through port C on a fixed schedule and copies it into six lanes. Lane
``n`` owns the entries with ``e mod 6 = n`` and their bank, and starts ``n``
clocks after lane 0. Every step of a lane takes one entry through this
pipeline:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - step counter and pair table
   * - 1
     - vector and bank addresses
   * - 2
     - bank read address, or the readout's when no step holds the port
   * - 3
     - operands from the vector copies, bank output
   * - 4
     - old entry ``R``, cleared for a fresh slot, operands in the multipliers
   * - 5
     - products and ``R >>> f``
   * - 6
     - product sums and the low 24 bits of ``R - (R >>> f)``
   * - 7
     - its high 24 bits and the low 24 bits of the product add
   * - 8
     - high 24 bits of the product add, write into the bank

The bank output goes straight into the stage 4 register, and a fresh slot
clears that register through its synchronous reset, so the EBR output path
has no logic. An entry is read in stage 2 and written six clocks later, and
it is not read again for a hop, so nothing is forwarded. In the first hop
of a window the read address has the parity of the window that has just
ended and the write address that of the new window. The shift ``f`` travels
with the step, because the next hop's start loads a new value while the
last steps of a hop are still in the pipeline.

A slot is fresh in the first hop of a window when ``slot_new`` marks it or
when ``ready_mask`` of that hop holds an antenna that the ending window's
mask left out. The accumulator takes both a clock after ``hop_ready``,
before the window mask moves on. The mask is cleared by a reset, so after
a reset every used slot starts fresh.

Counted in clocks after ``hop_ready``, the first write of a hop is at clock
31 and the last write of the previous hop at clock 33. A readout of a
finished window starts at clock 40 of the next window's first hop and reads
the banks from clock 43 at the earliest. A readout that is still running
when the window after that starts is stopped at clock 22, before the first
write into its half.

Covariance readout to the eigen domain
--------------------------------------

The readout writes at most one 108-bit word a core clock into the
crossing's FIFO. A window's readout starts with one header word and then
carries the entries of every used slot, slots in ascending order and each
slot's entries together. An eigen reset wins over a readout start, and the
readout tolerates ``ro_ready`` low for many hops.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Fields
   * - Header
     - 107 = 1
     - 91:88 iteration count in force for the window in which the readout
       runs, 87:72 window number, 71:56 window mask, 55:0 eight slots of
       ``{used, new, band[4:0]}`` with slot 0 in 6:0
   * - Entry
     - 107 = 0
     - 106:104 slot, 103:96 entry number, 95:48 real part, 47:0 imaginary
       part

Vectors to the core
-------------------

The eigen domain hands over one vector set per window through a
double-buffered vector store and a toggle. The core side presents, for the
projection, the set in force for the current hop:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``vec_valid``
     - 8
     - slot has a valid vector
   * - ``vec_band``
     - 8 x 5
     - band it was computed for
   * - ``vec_mask``
     - 16 per slot
     - window mask it was computed with
   * - ``vec_rd_slot``, ``vec_rd_ant``
     - 3, 4
     - read address from the projection
   * - ``vec_rd_data``
     - 36
     - component, one clock after the address

A set computed from window ``k`` is presented from the ``hop_ready`` of the
first hop of window ``k + 2``.

Projection to the second corner turn
------------------------------------

The projection writes one 576-bit band vector ``y_vec`` per ``y_we`` with
``y_band`` and ``y_hop``, all 32 bands of every hop, and pulses
``y_done`` after band 31. The second corner turn raises its own
``hop_ready`` and gives each synthesis bank a read port by antenna and
band with a two-clock latency. ``hop_ready`` and ``ready_hop`` come in one
register copy per synthesis bank and one for the top level, for the same
reason as the front end's hop control.

Synthesis banks to the transmitter
----------------------------------

Each synthesis bank presents one output sample of its eight antennas every
12 clocks with ``out_valid``, ``out_index`` (0 on ``y[16m + 15]``) and
``out_data`` (192 bits). The transmitter delays the stream by a fixed
number of clocks so that the pin-to-pin latency is exactly 2,400 core
clocks, and sends the hop marker with ``out_index`` 0.
