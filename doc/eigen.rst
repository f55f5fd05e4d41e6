Eigen solver and crossings
==========================

The eigen solver (``rtl/eigen_solver.sv``) runs at 61.44 MHz and turns each
window's covariance readout into one vector set. The crossing
(``rtl/eigen_crossing.sv``) carries the readout from the core into the eigen
domain and carries the vector sets back, and it also carries out the eigen
reset from the register file. The arithmetic is exactly the specification's
Eigen solver section, and the RTL matches ``model/nuller/eigen.py`` bit for bit.

Solver
------

The solver handles one slot at a time, in three steps that overlap across
slots:

1. Receive. The slot's 136 entries are written into one half of the raw
   buffer, in any order, while the largest masked diagonal ``D`` and its
   antenna ``j*`` are tracked as the words go by.
2. Scale. The entries are masked, rounded by ``e = max(0, bitlen(D) - 17)``
   and saturated to 18 bits, and written into one half of the mantissa
   buffer, one entry per clock. A slot with ``D <= 0`` skips this step and
   comes out with no vector.
3. Iterate. The start vector is loaded, ``N`` iterations run on the two
   complex MAC lanes, and the result is normalized and written to the vector
   store.

So while slot 3 iterates, slot 4 can be waiting in the mantissa buffer and
slots 5 and 6 can sit in the raw buffer. When everything is full the solver
stops taking FIFO words.

The two lanes share the iterate ``v``. Lane 0 works through rows 0 to 7 and
lane 1 through rows 8 to 15, and each lane spends 16 clocks on a row, so an
iteration takes 128 clocks plus 9 clocks to drain the pipeline and find ``f``. The drain is needed because
the rescale ``f = bitlen(mx) - 17`` depends on every component of ``u``. The
unscaled ``u`` (41 bits a part) is kept in a small ping-pong store, and the
next pass applies ``sat(rnd(u, f), 18)`` as it reads ``u`` back. The store
is LUT RAM, with one half written while the other is read. Below the
diagonal the lanes read the upper entry and flip the sign of its imaginary
part in the adder. The mantissa itself is never negated.

The start vector can hold a component that does not fit in 18 bits. When a
column ``j*`` entry has imaginary part ``-2**17``, its mirror below the
diagonal is ``+2**17``, which the model keeps exactly. The solver therefore
loads the column as it is stored, with a conjugate flag per component, and
applies the flag in the adder. A test case covers this corner at three
scales.

Normalization runs on lane 0. ``n2`` takes 16 clocks, the digit-by-digit
square root 20 clocks and the restoring divider 18 clocks. The divider
starts from a partial remainder of ``2**15``, because ``q >= 2**16``. That
bound holds because the largest part of every rescaled iterate has 17
magnitude bits. It follows that ``g`` is at most ``2**17``, and it equals
``2**17`` only when ``q = 2**16``. The multiplier cannot take ``2**17`` as
an operand, so that case is handled as ``v << 17`` in the output rounding.

Each slot keeps its output vector (1 EBR) and a flag per component that
tells whether the component is non-zero. The warm start is then taken when
the slot is not new, its last solve was valid and its vector has a non-zero
component inside the window mask. A failed solve (``D <= 0`` or a zero
iterate) clears the slot's valid state, which has the same effect as the
model's ``marked_new``. A header also clears the valid state of every slot
it marks unused.

.. list-table:: Solver resources
   :header-rows: 1

   * - Item
     - Size
     - Cells
   * - Raw entry buffer, two slots
     - 2 x 136 x 96 bits
     - 3 DP16KD
   * - Mantissa buffer, two copies (one per lane), two slots each
     - 2 x 136 x 36 bits
     - 2 DP16KD
   * - Previous vectors
     - 8 x 16 x 36 bits
     - 1 DP16KD
   * - Iterate store, one per lane, ping-pong
     - 2 x 16 x 83 bits
     - LUT RAM
   * - Two complex MAC lanes
     - 4 products of 18 x 18 each
     - 8 MULT18X18D

Solve time
----------

The iterate step takes ``107 + 137 N`` eigen clocks per slot with ``N``
iterations. That is 137 clocks per iteration, plus 107 clocks for the start
vector, the normalization, the output and the turnaround. It is under the
plain budget of ``128 (N + 1)`` clocks a slot for ``N <= 2``, and over it by
``9 N - 21`` clocks above that. The deadline that matters is
the set's arrival before the first hop of window ``k + 2``. That is
``W >= Wmin(N)`` hops after the readout of window ``k`` starts, and the
specification keeps 4 of those hops as margin. The first slot is solved
while the rest of the readout is still arriving, so the whole set finishes
well inside ``Wmin(N) - 4`` hops. The table below was measured in
``eigen_tb`` (``+paced``), with the readout delivering 48 words a hop into a
512-word FIFO, all eight slots used and cold.

.. list-table:: Set done, in hops of 128 eigen clocks after the readout starts
   :header-rows: 1

   * - N
     - Slot (clocks)
     - Set done
     - Wmin(N) - 4
     - Margin
   * - 1
     - 244
     - 25.3
     - 39
     - 13.7
   * - 2
     - 381
     - 27.0
     - 47
     - 20.0
   * - 4
     - 655
     - 44.5
     - 63
     - 18.5
   * - 8
     - 1,203
     - 78.6
     - 95
     - 16.4
   * - 12
     - 1,751
     - 112.7
     - 127
     - 14.3
   * - 15
     - 2,162
     - 138.6
     - 151
     - 12.4

The margin stays between 12.4 and 20.0 hops. At ``N = 1`` the 23-hop
readout sets the pace. Above ``N = 2`` the margin shrinks slowly, because
each iteration costs 137 clocks rather than 128. For large ``N`` the readout has to wait for the solver,
because the FIFO and the two double buffers hold fewer than eight slots.
The readout sequencer must therefore tolerate ``ro_ready`` staying low for
many hops.

Readout words
-------------

The readout words are the ones in the microarchitecture's table, with the
iteration count added to the header in bits 91:88. The accumulator puts in
the count in force for the window in which the readout runs. That is the
model's ``sampled.iterations`` (window ``k + 1`` for the readout of window
``k``), and it is the count that the window length is checked against.

The words of a window are the header and then every used slot in ascending
slot order. Each slot's 136 entries are contiguous, and their order within
the slot is free. Entry words outside that sequence are dropped. When the
window in which the readout would run is shorter than ``Wmin(N)``, the
accumulator sends no readout at all. The solver's warm-start state then
stays as it was, and the core counts the missing set as late. This is the
model's late-solve rule.

Hand-over to the core
---------------------

The vector store is one DP16KD with two banks, each holding 8 slots x 16
antennas. The solver writes a bank in the eigen domain and pulses
``set_done``. The crossing then latches the set's window number, mask,
valid bits and bands in the bank's own registers, and one eigen clock later
it flips the request toggle. It also records which bank was used. The core
synchronizes the toggle with two flops, so the bundled registers have been
stable for at least one eigen clock plus two core clocks when the core
copies them.

The core holds at most one pending set and one active set. The set from
window ``k`` becomes active at the ``hop_ready`` of the first hop of window
``k + 2``. If no set for ``k`` is pending then, ``late_solve`` pulses for one
clock and the active set stays. Whether the pending set is due is compared
a clock before that ``hop_ready``, against ``win_number_next`` and with a
set arriving in that clock included, into one register (``apply_due``).
The window number itself changes on the edge on which ``hop_ready``
rises, and a comparison with it that enabled the 65 registers of the
active set was the worst core path of seed 3 in the third release run of
3.0 (``runs/pnr-16-release-3.0-run3.md``). A set that arrives after its hop is
released at once and never shown. The presented outputs (``vec_valid``,
``vec_band``, ``vec_mask`` and the bank under ``vec_rd_*``) change only in
the clock after a ``hop_ready``. A bank is handed back through its own
release toggle, because a late set is released out of turn. The eigen side
writes only into a bank that is neither active nor pending (``store_ready``).

Eigen reset
-----------

The eigen reset bit is carried out through the core. Take ``c`` as the
core clock in which the crossing sees ``eig_reset_cmd``. Then:

* ``eig_reset`` is high for clock ``c + 1``. It resets the readout sequencer
  in the covariance accumulator, and the clocking block uses it to reset the
  eigen domain.
* In clock ``c + 2`` the FIFO write side, the pending set and both handshake
  toggles clear. The FIFO then refuses words (``ro_ready`` low) until the
  eigen reset has been seen to assert and release.
* The reset belongs to hop ``h``, the first hop whose ``hop_ready`` comes in
  clock ``c + 2`` or later. This is the hop at which the model applies an
  ``eigen_reset`` event.

The vectors become invalid at the ``hop_ready`` of hop ``h``, so every band
of hop ``h`` and later passes through. A readout that starts at a
``hop_ready`` in clock ``c + 2`` or later is solved, with every slot new. A
readout that starts earlier is lost. Let ``j`` be the window of hop ``h``.
The vectors return at the first hop of window ``j + 1`` when ``h`` is the
first hop of window ``j``, because the readout of window ``j - 1`` starts
at hop ``h``. Otherwise they return at the first hop of window ``j + 2``.
No late solve is counted for a set lost to the reset.

For example, take 480-hop windows with window 10 starting at hop 4,800. A
reset seen in clock ``c = t - 2``, where ``t`` is the clock of hop 4,800's
``hop_ready``, belongs to hop 4,800. Window 9's readout survives, and
vectors from window 9 are used from hop 5,280. A reset seen in clock
``t - 1`` belongs to hop 4,801. Window 9's readout is lost, and the
vectors return at hop 5,760.

The eigen domain's reset synchronizer is in the clocking block. It must
assert ``eig_rst`` asynchronously while ``eig_reset``, the core reset or the
device reset is high, and it must release it synchronously to ``eig_clk`` at
least two eigen clocks later. The solver and the eigen side of the crossing
use ``eig_rst`` as a synchronous reset.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Method
     - Bound for the routed design
   * - Readout FIFO write pointer, core to eigen
     - 10-bit Gray pointer from a flop, two-flop synchronizer
     - skew between the bits under one eigen period (16.3 ns)
   * - Readout FIFO read pointer, eigen to core
     - 10-bit Gray pointer from a flop, two-flop synchronizer
     - skew under one core period (10.9 ns)
   * - Readout FIFO data
     - DP16KD written on ``clk``, read on ``eig_clk``
     - none, because a word is read only after its pointer has been synchronized
   * - Vector set request, eigen to core
     - toggle, two-flop synchronizer
     - single bit
   * - Set registers and bank number, eigen to core
     - bundled with the request
     - data path under two core periods (21.7 ns) plus one eigen period
   * - Vector store data
     - DP16KD written on ``eig_clk``, read on ``clk``
     - none, because a bank is read only after its set has been applied
   * - Bank release, core to eigen
     - one toggle per bank, two-flop synchronizer
     - single bits
   * - Eigen domain alive, eigen to core
     - level, two-flop synchronizer
     - single bit
   * - ``eig_reset`` to the eigen reset synchronizer
     - asynchronous assertion in the clocking block
     - pulse of one core clock

The iteration count has no crossing of its own, because it travels in the
header word. nextpnr does not apply false paths, so these bounds are checked
against the cross-domain paths in its report (see the out-of-context run
record).

Ports
-----

.. list-table:: ``eigen_solver``
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - 1
     - eigen clock and ``eig_rst``
   * - ``cov_data``, ``cov_valid``, ``cov_ready``
     - 108, 1, 1
     - readout words from the FIFO, taken when valid and ready
   * - ``store_ready``
     - 1
     - the write bank is free
   * - ``vw_en``, ``vw_slot``, ``vw_ant``, ``vw_data``
     - 1, 3, 4, 36
     - vector component write
   * - ``set_done``
     - 1
     - one-clock pulse when the set is complete
   * - ``set_valid``, ``set_band``, ``set_window``, ``set_mask``
     - 8, 40, 16, 16
     - the set's fields, valid with ``set_done``

.. list-table:: ``eigen_crossing``, core side
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - 1
     - core clock and reset
   * - ``eig_reset_cmd``
     - 1
     - eigen reset pulse from the register file
   * - ``eig_reset``
     - 1
     - reset pulse to the readout sequencer and the clocking block
   * - ``ro_data``, ``ro_valid``, ``ro_ready``
     - 108, 1, 1
     - readout words
   * - ``hop_ready``, ``win_first``, ``win_number``
     - 1, 1, 16
     - hop pulse and window fields from the band detector
   * - ``win_number_next``
     - 16
     - the window number of the next boundary, from the band detector
   * - ``vec_valid``, ``vec_band``, ``vec_mask``
     - 8, 40, 128
     - the set in force, the mask repeated per slot
   * - ``vec_rd_slot``, ``vec_rd_ant``, ``vec_rd_data``
     - 3, 4, 36
     - component read, data one clock after the address
   * - ``late_solve``
     - 1
     - one-clock pulse per late set, for CNT_LATE_SOLVE

The eigen side (``eig_clk``, ``eig_rst``, ``cov_*``, ``store_ready``,
``vw_*``, ``set_*``) connects straight to the solver.

Verification
------------

``tb/unit/eigen_vectors.py`` builds windows of readout words and asks the
model's ``solve_window`` for the sets, carrying the warm-start state from
window to window as the datapath does. The cases are rank-one covariances
with noise at scales from ``2**8`` to ``2**46``, warm starts with changing
masks and new flags, a zero matrix, a masked-out diagonal, single-antenna
matrices (including ``D = 1`` and ``g = 2**17``), an empty window, unused
slots, a zero iterate from a warm start orthogonal to a rank-one ``R``,
non-definite entries that saturate, the ``+2**17`` conjugate corner, and
``N`` = 1 and 15. ``tb/unit/eigen_tb.sv`` compares every vector component,
the valid bits, bands, window and mask. It does this with random FIFO
bubbles and random store stalls, and it fails on a mismatch, on a missing
or short file, and on a time-out.

``tb/unit/eigen_crossing_tb.sv`` runs both clocks with a sliding phase. It
drives 24-hop windows and a readout sequencer, and it uses a stand-in solver
with fast and slow solves. It checks the following:

* every pushed word is popped once and in order, except words dropped by
  an eigen reset;
* the FIFO fills and holds off the readout;
* the presented set and the store contents at every hop follow the rules
  above;
* each late set and skipped readout pulses ``late_solve`` exactly once;
* seven eigen resets (mid-readout, mid-solve, and two, one and zero clocks
  around a window's first ``hop_ready``) behave as described above.
* fifteen sets placed so that their request reaches the core 3, 2 and 1
  clocks before the first ``hop_ready`` of their apply window, in that
  clock and in the next, each at three eigen clock phases, are presented
  from that window's first hop when they arrive in time and are otherwise
  counted late and released at once. A set that lands on another clock
  fails the run.

``tb/unit/band_detector_tb.sv`` checks ``win_number_next`` against
``win_number`` on every clock over two passes with a core reset between
them: both are 0 out of reset, each boundary presents the number announced
in the clock before, and inside a run the announced number is the window
plus one.
