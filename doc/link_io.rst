Link I/O
========

The two front-end links and the baseband link use the x2 gearing DDR
registers of the ECP5 I/O cells. A pair carries 368.64 Mb/s against a
forwarded 184.32 MHz clock, and the gearing hands the fabric four bits per
pair on every 92.16 MHz clock, so a 48-bit sample period is exactly twelve
fabric clocks. Everything below is in ``rx_link``, ``link_receiver``,
``frontend``, ``tx_link`` and ``link_transmitter``, with the training
logic of each card in its rx domain (``link_prbs_checker``,
``link_train_decision`` and the trainer that drives them).

Receive structure
-----------------

Each card's forwarded clock enters on its PCLK pair and drives an ECLKSYNCB
and a CLKDIVF (DIV 2.0) in the clocking block. Card B's clock reaches its
ECLKSYNCB through the left edge-clock bridge (ECLKBRIDGECS), for the reason
given in ``clock_reset``. The ECLKSYNCB output is the card's edge clock
``rx_eclk`` and the CLKDIVF output is its fabric clock ``rx_clk``, a domain
of its own at 92.16 MHz. Five IDDRX2F cells, one per data pair and one for
the frame pair, sample on both edges of ``rx_eclk`` and present bits Q0
(oldest) to Q3 on ``rx_clk``. Every data and frame input passes a DELAYF on
its way from the pin to the IDDRX2F. Its DEL_VALUE, the load value, is 11
taps on card A and 29 taps on card B, the DELAYG tap counts of release 2.0
that the next section derives, so after rst_n the capture is release
2.0's. The card's trainer moves each delay with LOADN, MOVE and DIRECTION
from its own rx-domain registers, as the specification's link training
section describes, and restores the committed delays after every rx reset.
CFLAG is not used. ALIGNWD is tied low, because the word boundary is found
in the fabric.

The receiver shifts the bits of every pair into a 58-bit history, index 0
being the newest bit. Every clock it compares the frame pair's history at
all four bit offsets against both frame words, ``0xFFFFFF000000`` and the
hop marker ``0xFFFFFFFF0000``. The first match fixes the bit offset and the
word phase. The frame word is taken at index ``offset + 4`` and data pair
``p``'s word at ``offset + 4 - L_p``, ``L_p`` being its committed lag of -3
to +3 bits, which is why the history is seven bits longer than in release
2.0 and every word forms one rx clock later.
From then on a word is taken every twelve clocks, and the receiver needs 32
good frame words in a row, which include at least one marker, before it
declares lock. A bad word during that run sends it back to the search.

Once locked, the hop index runs on from the marker, and the receiver expects
the marker exactly when the index wraps to 0. A frame word that is not the
expected one counts as a frame error, and the data of that sample is still
written. Four bad frame words in a row drop the lock, and so do two marker
errors with no good marker between them. A marker error is a marker
missing where the index expects it or a marker where none is due. A stream
that moved by whole samples, after its framing restarted or after a clock
stop shorter than the loss threshold, shows its marker in the wrong sample
and gives only two isolated bad words a hop, a missing marker and a
misplaced one. Without the second rule it would stay locked with every
sample in the wrong slot. With it, the lock drops at the second of the
two, at most a hop after the move, and the samples written between the
move and the drop are in the wrong slots. Those that the core reads before
it sees the lock drop leave out of step (see the known issues in the
README). A single bad word of any kind (a flipped bit, a marker where none
is due, one missing marker) leaves the link locked. Errors on the data
pairs cannot be seen. A few frame errors are also counted when a card's
clock stops or returns, before the supervisor restarts the link. Their
number is not specified.

Each locked sample is written into the 16-slot elastic buffer at the slot
named by its hop index. A slot is 192 bits, antenna ``a`` of the card in bits
``24a + 23`` to ``24a``, I above Q. The buffer is distributed RAM (48
TRELLIS_DPR16X4 per card), written on ``rx_clk`` and read asynchronously
from the core. One clock after the write the receiver publishes the slot
number in Gray code. It publishes its lock flag only one sample after the
first write, so the core never sees the Gray index jump from its reset
value. The rx domain resets asynchronously, so the flags that cross into
the core are defined even before the card's clock has ever run.

Receive input timing
--------------------

nextpnr does not time the capture at the receive pins, because a pin is an
asynchronous start point for it, so the margin there rests on the budget
below. A bit lasts one unit interval, 1 / 368.64 Mb/s = 2.713 ns. The cards
send their clock centred in the data eye, half a bit after the data edges,
as our own transmitter does (see Forwarded clock below), so an ideal clock
edge sits 1.356 ns from the data edge before it and 1.356 ns from the one
after it. Every term of the budget takes from both sides. The setup side is
the time from the last data edge to the clock edge and the hold side the
time from the clock edge to the next data edge. Both clock edges capture
data and are treated alike.

The ECP5 and ECP5-5G Family Data Sheet gives the receiver's requirement at
the pins for exactly this structure (GDDRX2_RX.ECLK.Centered, clock on a
PCLK pin, ECLKSYNCB, IDDRX2F), and the technical note ECP5 and ECP5-5G
High-Speed I/O Interface (version 1.3) quotes it. A figure at the pins
already contains the insertion delay of the clock from its pin to the
IDDRX2F, but only for the structure it was measured on, and a centred
interface balances that insertion delay with a delay on every data input
(technical note, section 2, External Interface Description). Lattice's
DELAYG has a named mode for each case, and these are the tap counts that
nextpnr programs for them (nextpnr source, ``ecp5/pack.cc``,
``lookup_delay``):

.. list-table::
   :header-rows: 1

   * - DELAYG mode
     - Taps
     - Clock path it balances
   * - ECLK_CENTERED
     - 11
     - PCLK pin, ECLKSYNCB, edge clock (card A)
   * - ECLKBRIDGE_CENTERED
     - 29
     - the same through the edge-clock bridge (card B)

So the bridge costs card B 18 taps of insertion delay more than card A. We
have no characterised figure for the insertion delay itself. nextpnr's
routing model gives 0.25 ns from the pin to the first clock cell (the
ECLKSYNCB of card A, the bridge of card B), 0.05 ns from the bridge to card
B's ECLKSYNCB, 0.10 ns (card A) or 0.20 ns (card B) from the ECLKSYNCB to
the edge-clock buffer, and zero from there to every IDDRX2F. That is 0.35
ns for card A and 0.50 ns for card B, without the delays of the ECLKSYNCB
and the bridge themselves. nextpnr uses these figures for no check, and
neither do we.

Every assumed figure is listed here once.

.. list-table::
   :header-rows: 1

   * - Term
     - Assumed value
     - Source
   * - Data edges at the card's pins against its data edge clock
     - within 0.16 ns either way
     - ECP5 and ECP5-5G High-Speed I/O Interface, section 5.13.3, the
       GDDRX2_TX.Aligned example (tDIA and tDIB at 400 MHz, quoted from the
       data sheet's External Switching Characteristics)
   * - Placement of the forwarded clock edge at the card's pins (its 90
       degree PLL output, own edge clock and duty cycle)
     - within 0.10 ns either way
     - none read, to be confirmed by the front-end card's output budget
   * - Board and connector skew between any data or frame pair and the
       clock pair
     - within 0.10 ns either way
     - none read, the board's routing report is not part of the project
   * - Jitter between clock and data at the receive pins (both come from
       one PLL on the card)
     - 0.10 ns peak to peak, 0.05 ns a side
     - none read
   * - Receiver setup and hold at the pins, with the DELAYG of the table
       above
     - 0.32 ns each
     - ECP5 and ECP5-5G High-Speed I/O Interface, section 5.13.2, the
       GDDRX2_RX.ECLK.Centered example at 400 MHz (tSU and tHO quoted from
       the data sheet's External Switching Characteristics). We take it
       for speed grade 7 at 184.32 MHz, because the data sheet's table by
       speed grade is not among the documents the project could read.
   * - One DELAYG tap, used only in the two columns without a DELAYG
     - 25 ps
     - no ECP5 document read gives it (the data sheet's input delay figure
       was not available either). 25 ps is the step of Lattice's
       simulation models of the DELAYG of its CrossLink family and of the
       ECP5 DELAYF.

Without a DELAYG the data reach the IDDRX2F earlier than in the measured
structure by the whole delay of the missing taps, which moves the sampling
point towards the next data edge. The requirement at the pins then becomes
0.32 ns less that delay for setup and 0.32 ns plus that delay for hold. The
receivers had no DELAYG until this budget was drawn up, and the table gives
both states in nanoseconds.

.. list-table::
   :header-rows: 1

   * - Term
     - Card A, no DELAYG
     - Card B, no DELAYG
     - Either card with its DELAYG
   * - Half a unit interval
     - 1.356
     - 1.356
     - 1.356
   * - Transmitter data edges
     - -0.160
     - -0.160
     - -0.160
   * - Forwarded clock placement
     - -0.100
     - -0.100
     - -0.100
   * - Board skew
     - -0.100
     - -0.100
     - -0.100
   * - Jitter
     - -0.050
     - -0.050
     - -0.050
   * - Available at the pins, each side
     - 0.946
     - 0.946
     - 0.946
   * - Receiver setup at the pins
     - 0.045 (0.32 - 11 taps)
     - -0.405 (0.32 - 29 taps)
     - 0.320
   * - Receiver hold at the pins
     - 0.595 (0.32 + 11 taps)
     - 1.045 (0.32 + 29 taps)
     - 0.320
   * - Setup margin
     - 0.901
     - 1.351
     - 0.626
   * - Hold margin
     - 0.351
     - -0.099
     - 0.626

Card B did not close. Its hold margin is negative for any tap longer than
21.6 ps, because the bridge delays its clock further while nothing delays
its data. Card A closed with 0.35 ns of hold margin, but on a structure the
data sheet does not describe. Release 2.0 therefore put a DELAYG on every
data and frame input, 11 taps for card A and 29 for card B. That restores
the measured structure for both cards, so each gets the data sheet's 0.32
ns at the pins and 0.63 ns of margin on either side. The margin no longer
depends on the tap size, which only entered through the missing taps.
Release 3.0 replaces each DELAYG with a DELAYF loaded with the same count,
which keeps this budget for an untrained link as long as a DELAYF tap is a
DELAYG tap. We take that as assumed, because no document we read
describes the two delay lines.

The taps are given as DEL_VALUE with DEL_MODE ``USER_DEFINED``. read_slang
writes DEL_VALUE into the netlist even when an instance leaves it at its
default, and nextpnr then takes DEL_VALUE over the mode, so a named mode
alone would have been programmed as 0 taps. In the routed configuration of
release 2.0 the card A inputs carry ``IOLOGICA.DELAY.DEL_VALUE 0001011`` and
the card B inputs ``0011101``, against ``0000000`` for all of them before.
With the DELAYF the routed configuration of release 3.0 (commit d61bd14,
``make release``, seed 1, ``runs/pnr-11-release-3.0.md``) is the same:
``IOLOGICA.DELAY.DEL_VALUE 0001011`` on the five card A inputs (rows 17,
20, 35, 38 and 41) and ``0011101`` on the five card B inputs (rows 50, 53,
56, 71 and 74) of ``nuller.config``, which ``scripts/io_delays.py`` reports
as 11 and 29 taps. Seed 4 has the same values, and seeds 2 and 3 did not
finish routing. The ten transmit IOLOGIC cells keep ``0000000``.

We did not move card B off the bridge, because the left side's CLKDIV1 is
reached only from ECLK1 and nextpnr gives each bank's first edge clock ECLK0
(see ``clock_reset``). Release 3.0 instead trains the delays, which
removes the assumptions on the card's skew and clock placement (see Trained
budget below).

The budget leaves out inter-symbol interference on the board and any
difference between speed grades in the receiver figure. The DELAYG taps
and the clock's insertion delay both vary with process, voltage and
temperature, and the data sheet figure covers that only for the measured
structure, which is why we keep to it.

The two figures that the data sheet should settle, the grade 7 setup and
hold of the X2 receive interface and the tap step, are still the assumed
ones above, because the data sheet's tables could not be read. The
untrained margins therefore stay at 0.63 ns. With the delays at their load
values the tap step drops out, and the budget closes for any grade 7
receiver figure up to 0.946 ns of setup and of hold. A grade 7 figure above
the technical note's 0.32 ns takes margin one for one.

The routed design of release 3.0 agrees with the structure the budget
assumes. In commit d61bd14, ``make release``, seed 1
(``runs/pnr-11-release-3.0.md``), ``scripts/io_delays.py`` reads these from
the routed netlist and SDF, and seed 4, the only other seed that routed,
gives the same. Every entry is as in release 2.0 (70437b3, seeds 1 to 4,
``runs/pnr-08-release-2.0.md``):

.. list-table::
   :header-rows: 1

   * - Card
     - Clock pin (row)
     - Edge clock
     - IDDRX2F rows
     - DEL_VALUE
   * - A
     - K4, PCLKT7_1 (44)
     - bank 7 ECLK0
     - 17, 20, 35, 38 and the frame pair at 41
     - 11 taps on all five
   * - B
     - H3, PCLKT6_1 (47)
     - bank 6 ECLK1, through the bridge
     - 50 (frame), 53, 56, 71, 74
     - 29 taps on all five

nextpnr's own model of these paths is a fixed 0.250 ns from the clock pin
to the ECLKSYNCB or bridge, 0.050 ns from each data pin to its IOLOGIC and
zero along the edge clock, so it says nothing about the skew between rows.
That skew is what the data sheet figure covers for a bank's own pins.

We checked what nextpnr makes of the edge clocks on a routed test design
holding ``clock_reset``, both ``rx_link`` and ``tx_link`` on the design's
own pins and constraints (``nextpnr-ecp5 --85k --package CABGA554 --speed 7
--seed 1``). It places and routes the bridge without a warning:

.. code-block:: text

   Info: Promoted 'clk_rx_a_edge' to bank 7 ECLK0.
   Info: Promoted 'clk_rx_b_edge' to bank 6 ECLK1.
   Info: Promoted 'clk_tx90_edge' to bank 3 ECLK0.
   Info: Promoted 'clk_tx_edge' to bank 3 ECLK1.
   Info:     trying dedicated routing for edge clock source clocks.feb_clk_bridged

The edge clocks get a derived 184.3 MHz constraint but no timing domain, so
no Max frequency line and no path report names them. The Trellis timing
database that nextpnr reads gives the IDDRX2F a setup of 0.365 ns and a
hold of 0.055 ns from its data input to ECLK at grade 7, but nextpnr never
applies them, because the path starts at a pin.

Trained budget
--------------

The budget above is the untrained one. It holds while the delays are at
their load values, which is the state after rst_n and before a card has
been trained. A scan measures, on every pair, where the capture fails as
the delay moves, so the terms that are fixed offsets between that pair's
data and its capturing clock edge drop out: the board and connector skew,
the placement of the card's forwarded clock, the clock's insertion delay
to the IDDRX2F (card B's bridge included) and the static offset of the
receiver's setup and hold. What remains is what the scan cannot see or
what changes after it:

- jitter, of which 1,024 bits a tap show only the part that occurs in
  them. A tap counts as good after 1,024 bits without a mismatch, which
  shows an error rate below about 3e-3 with 95% confidence, so the edges
  of a good run lie near that error rate and the tail beyond is not seen,
- quantization, because the kept point is a whole tap and every run end is
  known only to the tap,
- drift of the delays and of the clock's insertion delay with temperature
  and voltage after training,
- the decision's placement error where the unit interval in taps is not
  measured, given in the specification's Placement section.

The table below keeps the untrained budget's assumptions about the card,
so that the two can be compared. The transmitter's data edge term is kept
whole, because the technical note's figure does not split the card's fixed
skew between pairs, which training removes, from what moves from bit to
bit. The jitter term is kept whole as well, as though the scan had seen
none of it. The receiver costs only its own capture window once the point
is centred in it: the Trellis timing database gives the IDDRX2F a setup of
0.365 ns and a hold of 0.055 ns at grade 7, 0.21 ns a side. The first row
is the specification's placement bound, the worst distance from the kept
point to the nearer transition centre over every phase of the eye, with
the quantization included.

.. list-table::
   :header-rows: 1

   * - Term, each side (ns)
     - 25 ps a tap (nominal)
     - 12.5 ps
     - 35 ps
     - Source
   * - Kept point to the nearer transition centre
     - 1.325
     - 0.663
     - 0.789 (1.321 with a whole eye or a measured unit interval)
     - specification, Placement
   * - Transmitter data edges
     - -0.160
     - -0.160
     - -0.160
     - as in the untrained budget
   * - Jitter
     - -0.050
     - -0.050
     - -0.050
     - assumed, as in the untrained budget
   * - Receiver capture window, half
     - -0.210
     - -0.210
     - -0.210
     - Trellis timing database, grade 7, IDDRX2F
   * - Drift after training
     - -0.100
     - -0.100
     - -0.100
     - assumed, none read
   * - Margin
     - 0.805
     - 0.143
     - 0.269 (0.801)
     -
   * - Untrained margin, fixed taps
     - 0.626
     - 0.626
     - 0.626
     - the budget above

At the nominal step training gains 0.18 ns a side over the fixed taps, and
the margin no longer rests on the assumed board skew, clock placement and
insertion delay or on the data sheet's receiver figure. It rests on the
tap step instead. A scan at 12.5 ps covers less than a unit interval, so no
card can measure one, and the kept point lands about a quarter of a unit
interval from the transition, 0.14 ns of margin against the fixed taps'
0.626 ns. At 35 ps a card usually sees a whole eye and keeps 0.80 ns, but
an edge pair on a card that measured no unit interval keeps 0.27 ns. The
real step is therefore the figure this budget needs most. A scan shows it
whenever a pair has two bounded failing runs (TRAIN_STATUS bit 7 with bits
28:20, the unit interval in half taps).

A pair that only just passes has a quarter of a unit interval of good
taps, 0.339 ns either side of its point at the true step. Half a tap, the
assumed drift and the jitter term leave it 0.176 ns. PRBS-7 repeats eight
times in 1,024 bits, so a transmitter edge that depends on the pattern
shows at every tap and is already outside the good run. If the card's
edges also moved at random by the full 0.16 ns, only 0.016 ns would be
left.

The drift term is the weakest. The DELAYF of a pair trained to tap 127
holds 3.2 ns of delay line and the clock path its own insertion delay, and
no ECP5 figure for how either moves with temperature and voltage was
available.

Delay control timing
--------------------

nextpnr does not time the paths from the fabric to the DELAYF control
inputs. The data path through a DELAYF starts at a pin, which nextpnr
treats as an asynchronous start point, and LOADN, MOVE and DIRECTION are
static between moves. The paths are safe by construction:

- the trainer drives MOVE, DIRECTION and LOADN only from registers of the
  rx domain, so no decode glitch reaches them,
- a move is a one-clock pulse on MOVE that acts on its falling edge, and
  DIRECTION is set a clock before MOVE rises and held until the clock after
  it falls, so it is settled for a whole rx clock (10.85 ns) on either side
  of that edge whatever the routed delays,
- no data is used while a delay settles. Every move of a scan is followed
  by 8 rx clocks (86.8 ns) before any bit is counted, and the receiver
  searches only after the restore has ended.

Each of the 30 control pins is driven straight from a trainer register
over one routed net, whose delay is an ``INTERCONNECT`` line of the seed's
``routed.sdf``. In the routed run of release 3.0 (commit d61bd14, ``make
release``, ``runs/pnr-11-release-3.0.md``) the longest is on seed 1, from
``frontend.link_b.trainer.delay_move`` to the MOVE pin of
``feb_data_p[3]``: 4.697 ns, or 5.157 ns with the register's 0.460 ns
clock-to-output. Seed 4, the only other seed that routed, has its longest
on the same pin, 4.797 ns. Both are well inside the 10.85 ns that the
sequence leaves. The SDF gives the three pins only nextpnr's fixed 0.100
ns of setup against the rx clock, and the Trellis timing database has no
figure for the delay line's control inputs, so no setup is added.

Read point and slips
--------------------

After alignment the core reads slot ``i`` of both buffers 103 core clocks
after card A's index ``i`` first shows in the core, that is eight samples
and seven clocks later. Release 2.0 used 104, but the receiver now forms
each word one clock later to make room for the lags, so the read lands at
the same time as before. The synchronized write index is checked one clock
before each read. For a card that is in step with A, the index seen at the
read of slot ``i`` is ``i + 8``. A card that lags A by ``s`` samples shows
``i + 8 - s``, and one that leads shows ``i + 8 + s``.

A read is good when the distance ``d = (index - i) mod 16`` lies in 2 to 14.
That gives the tolerated skew of six samples either way, wander included:

.. list-table::
   :header-rows: 1

   * - Skew of the card against A
     - ``d`` at the read
     - Result
   * - 0
     - 8
     - good
   * - 6 late or 6 early
     - 2 or 14
     - good
   * - 7 late
     - 1
     - slip (slot still holds the right sample, but the next read would not)
   * - 7 early
     - 15
     - slip (slot not yet written in this round)
   * - 8 either way
     - 0
     - slip (cannot tell written from overwritten)

At a good read the slot was written at least two samples (24 core clocks)
before and will not be rewritten for at least two samples, so the RAM output
is stable for the read. The check is made seven clocks after the index
changes and five before its next change, so the one-clock jitter of the
synchronizer and a few nanoseconds of wander never move it.

A read outside the window is a slip. The sample is replaced by zero, the
card's samples stay zero for the rest of the hop, the slip counter event is
raised, and the link is restarted. A card that keeps a skew beyond six
samples slips again after every relock, about once every 5 us.

Antenna validity
----------------

A card is valid in a hop when its supervisor was ready (locked, with
seventeen in-window reads since it locked) and the read of slot 0 was good.
After an alignment both cards are therefore invalid in hops 0 and 1 and
valid from hop 2, because the supervisor is ready only after seventeen
in-window reads. ``in_mask`` is
that bit for the card's eight antennas ANDed with ANT_ENABLE, both sampled at
the read of slot 0 and held for the hop. Invalid antennas are zero. A card
whose clock stops or that slips in the middle of a hop keeps its mask bit
until the hop ends, but its samples are zero from the read that found the
fault, so no stale sample ever reaches the analysis banks.

Clock loss and relock
---------------------

Each receiver divides ``rx_clk`` by eight and sends the toggle through a
two-flop synchronizer, so the core sees an edge every 4 rx clocks (43 ns)
while the clock runs. The core's supervisor declares the clock lost after 48
core clocks (0.52 us) without an edge of the toggle. The toggle can stay
quiet up to about three core clocks longer than the clock pauses at the
pins, so a pause of 45 core clocks or more can be taken as a loss,
depending on its phase. A card that lags the read point by a few samples slips within a sample of its clock stopping, before the timeout
can expire, so a slip seen while the toggle has been quiet for seven core
clocks is also counted as a clock loss and not as a slip.

A clock that pauses and comes back before the loss time is no loss,
unless the card's read leaves its window during the pause: a late card
whose lag and pause add up to more than six samples can slip while the
toggle is quiet, depending on the pause's phase, and that slip counts as a
clock loss, as above. Otherwise the
card's sampling ran on, so its stream resumes ahead of the receiver's
index. A pause that leaves the toggle quiet for seven core clocks (the
toggle normally changes every four, so a pause of four core clocks or more
can do that, depending on its phase) makes the supervisor restart the link
at the first toggle edge after it. The resumed
samples are read at least two and a half samples after they are written,
well after the restart has taken the card's antennas down, so none of
them leaves.

The supervisor then waits for eight toggle edges and runs the relock
sequence. It is the same after a slip, a lost lock, a clock pause, a lock
attempt that timed out and a link reset from COMMAND (which restarts it at any point).

.. list-table::
   :header-rows: 1

   * - Step
     - Core clocks
     - Time
   * - Clock present again (8 toggle edges)
     - about 35
     - 0.4 us
   * - ``rx_eclk_stop`` high. ``rx_div_reset`` high in clocks 16 to 31 of
       the 48, which also holds the rx domain in reset
     - 48
     - 0.52 us
   * - Committed delays restored (LOADN, then at most 116 moves on card A)
     - up to 233
     - up to 2.5 us
   * - Bit and word search, then 32 good frame words
     - about 400
     - 4.3 us
   * - Lock published after two writes, synchronized into the core
     - about 30
     - 0.3 us
   * - Seventeen in-window reads after lock, so every slot a valid hop reads
       was written since the lock, then the next slot 0 read
     - up to 396
     - up to 4.3 us
   * - Total
     - under 1,143
     - under 12.4 us

In release 2.0, without the restore, the link testbench measured 8.6 to
11.2 us from a clock's return to the card being valid again, the longest
after a change of skew. The worst case of release 3.0, card A trained to
tap 127 so that the restore takes 116 moves, was not measured, because no
test of the release run keeps a tap above 86. The relocks that were
measured with a restore (commit d61bd14, ``make release``) are:

.. list-table::
   :header-rows: 1

   * - Test
     - Relock after
     - Highest committed tap of card A (moves)
     - Card valid again
   * - full-length run
     - a clock stop of 100 hops in normal operation
     - 86 (75)
     - 9.46 us after the clock returned
   * - ``train_abort``
     - a scan cut by a 40 us clock stop, then the pattern-off write
     - 85 (74)
     - 11.1 us after the card went back to normal data
   * - ``train_abort``
     - a scan cut by a link reset, then the pattern-off write
     - 85 (74)
     - 12.8 us after the card went back to normal data

Only the first row follows the sequence of the table above from the
clock's return. In the other two the card is switched back to normal data
before the pattern-off write, whose SPI frame is inside the figure.

A lock attempt that has not succeeded after 4,095 core clocks (44 us)
starts the sequence again. The 1 ms limit of the specification leaves
room for many attempts.

Alignment after a core reset
----------------------------

The core's hop counter aligns once after every core reset, and only while
AB_OFFSET bit 31 is set. Without it nothing is read, ``in_valid`` stays low
and both cards stay invalid. With card A locked, the core waits for A's index
0 and places the read of slot 0 103 clocks later. With only card B locked, it
waits for B's index 0 and places the read ``103 - offset`` clocks later,
``offset`` being the signed value in AB_OFFSET bits 9:0. The first read after
alignment is slot 0, which is hop 0 of ``in_hop``. Both cards are invalid
in hops 0 and 1 and valid from hop 2 (see Antenna validity).

The offset is measured whenever both cards are locked, as the core clock of
B's index 0 minus that of A's, wrapped to -96 to 95, and shown in LINK_STATUS
bits 25:16 with bit 26. Because both indices pass through the same kind of
synchronizer, the measurement and the alignment carry the same delay.

The phase of the reads after a core reset can differ from the phase before
it by one core clock (the synchronizer's jitter at the alignment event), plus
the error of the calibrated offset when the alignment was to card B. The
offset error is itself one core clock of measurement plus the wander of the
two cards between calibration and use. A link that drops and relocks after
alignment writes the same indices into the same slots and is read at the same
time, so its latency does not move.

In the testbench, card B lags A by four samples (the measured offset is 49
core clocks) and both clocks wander by 2 to 3 ns. Three realignments (to A,
to B with A absent, and to A after an uncalibrated reset) moved the latency by
0.002 to 0.005 ns, less than a core clock, against bounds of 17.4 ns and
32.2 ns.

Latency
-------

From the first bit of a sample of card A at its pins to its ``in_valid`` the
testbench measured 1,355.5 ns, 124.9 core clocks, of which the fraction is
card A's phase against the core. The transmitter adds ``DELAY_CLOCKS + 1.5``
core clocks from the clock edge that takes ``out_valid`` to the first bit at
the baseband pins (25.5 clocks with the testbench's ``DELAY_CLOCKS`` of 24).
The 1.5 clocks are the shift-register load and the ODDRX2F of the primitive
model. The integration sets ``DELAY_CLOCKS`` (3 to 180) so that the total is
2,400 core clocks.

Transmit structure
------------------

``link_transmitter`` writes each sample of the two synthesis banks into a
16-entry buffer (distributed RAM, 99 TRELLIS_DPR16X4) together with the core
clock at which it is due, ``DELAY_CLOCKS`` later. The two banks must present
their samples in the same clock, and bank 0's ``out_valid`` and
``out_index`` time both. When a sample is due it is loaded into nine 48-bit
shift registers, eight data pairs and the frame pair, with the hop marker
when ``out_index`` is 0. Each core clock four bits per pair go to an
ODDRX2F, most significant bit first. With no sample due the pairs run out to
zero, which a receiver sees as frame errors.

The core clock is the CLKDIVF output of the transmit edge clock, so the
ODDRX2F cells take their data straight from core flops.

Forwarded clock
---------------

The baseband clock must be centred in the data eye, a quarter period
(1.356 ns) after the data edges. We take it from a second PLL output at 90
degrees with its own ECLKSYNCB and CLKDIVF, and send it through an ODDRX2F
with the constant pattern 1, 0, 1, 0. The PLL runs its VCO at 737.28 MHz
(CLKI_DIV 1, CLKFB_DIV 6, CLKOP_DIV 4 as feedback), so the 90 degree output
is CLKOS_DIV 4 with CLKOS_CPHASE 4, exactly one VCO period behind CLKOP.

The alternative was an output delay cell on the clock pair. Its steps are not
calibrated, so a quarter period made of many steps would drift with process,
voltage and temperature, while the PLL phase is a whole VCO period and holds.
The clock pair also goes through the same kind of register and buffer as the
data, so only the PLL phase separates them. nextpnr-ecp5 places EHXPLLL with
its static phase parameters, ECLKSYNCB, CLKDIVF, ODDRX2F and IDDRX2F, and the
bank has the two edge clocks that the 0 and 90 degree paths need. The cost is
one more PLL output and a second edge clock in bank 3.

Transmit output timing
----------------------

The baseband card sees the same structure that our receivers expect of the
front-end cards, so this budget mirrors the receive one. Every pair leaves
through an ODDRX2F and an LVDS output buffer. The data and frame ODDRX2F
run on ``clk_tx_edge`` and the clock ODDRX2F on ``clk_tx90_edge``, which
is one VCO period (1.356 ns, a quarter of the 184.32 MHz period) later. An
ideal clock edge therefore sits 1.356 ns after the data edge before it and
1.356 ns before the one after it, and every term below takes from both
sides.

In the routed design of release 3.0, commit d61bd14, ``make release``,
seed 1 (``runs/pnr-11-release-3.0.md``), the placement is as
``scripts/io_delays.py`` reads it from the routed netlist, the same as in
release 2.0:

.. list-table::
   :header-rows: 1

   * - Pairs
     - Rows of bank 3 (column 126)
     - Edge clock
   * - ``bb_data_p[0]`` to ``[3]``
     - 47, 50, 53, 56
     - ECLK1 (``clk_tx_edge``)
   * - ``bb_frame_p``
     - 74
     - ECLK1
   * - ``bb_data_p[4]`` to ``[7]``
     - 77, 80, 83, 86
     - ECLK1
   * - ``bb_clk_p``
     - 71
     - ECLK0 (``clk_tx90_edge``)

Both edge clocks start at the bank's ECLKSYNCB cells next to row 47 and run
along the bank on two parallel spines. nextpnr gives both paths the same delays
(0.150 ns from the PLL to the ECLKSYNCB, 0.100 ns to the edge-clock buffer,
zero to every IOLOGIC and 0.100 ns from the IOLOGIC to the pin), so its
model shows no skew at all. The Trellis database gives the ODDRX2F 1.131 to
1.141 ns from ECLK to its output and the LVDS output buffer 1.011 to 1.013
ns, the same cell on every pair, and nextpnr applies neither. The skew that
does exist is along the spine, up to 24 rows between ``bb_data_p[0]`` and
the clock pair, and the data sheet covers it for pins of one bank on one
edge clock (the GDDRX2_TX.Aligned figure below). What it does not cover is
the second edge clock and the PLL phase between CLKOP and CLKOS, which we
assume.

.. list-table::
   :header-rows: 1

   * - Term, each side
     - ns
     - Source
   * - Half a unit interval
     - 1.356
     -
   * - Data edges against a clock from the same edge clock
     - -0.160
     - ECP5 and ECP5-5G High-Speed I/O Interface, section 5.13.3, the
       GDDRX2_TX.Aligned example (tDIA and tDIB at 400 MHz, quoted from the
       data sheet's External Switching Characteristics)
   * - CLKOS against CLKOP (static phase and duty cycle) and the second
       ECLKSYNCB
     - -0.100
     - assumed, the data sheet's PLL phase figure was not available
   * - Board and connector skew to the baseband card
     - -0.100
     - assumed, as on the receive side
   * - Jitter between clock and data (one VCO drives both)
     - -0.050
     - assumed, as on the receive side
   * - Available at the baseband card's pins
     - 0.946
     -
   * - Receiver setup and hold
     - -0.320
     - assumed. The interface specification states none, so we take a
       receiver like ours (GDDRX2_RX.ECLK.Centered, technical note section
       5.13.2)
   * - Margin
     - 0.626
     -

The two transmitter terms, data edges and clock placement, are what the
receive budget assumes of each front-end card, so the baseband card gets
what our own receivers need. The budget closes for a baseband receiver that
needs up to 0.946 ns of setup and of hold.

The clock ODDRX2F is reset from the core and clocked by ``clk_tx90``, whose
CLKDIVF starts on either ECLK edge. With the constant pattern 1, 0, 1, 0 a
one-bit offset in its gearing only inverts the forwarded clock. Its edges
stay in the same place, and the baseband card finds the word boundary from
the frame pair, so the offset changes nothing. The ODDRX2F data inputs come
from core flops and are timed by nextpnr on ``clk_core``.

Clocks and resets the links expect
----------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Source
     - Requirement
   * - ``clk``
     - CLKDIVF of ``tx_eclk``
     - 92.16 MHz core clock, the ODDRX2F SCLK
   * - ``rst``
     - core reset synchronizer
     - synchronous release on ``clk``
   * - ``tx_eclk``
     - PLL CLKOP (184.32 MHz) through ECLKSYNCB
     - data ODDRX2F ECLK
   * - ``tx_eclk90``, ``tx_sclk90``
     - PLL CLKOS (184.32 MHz, 90 degrees) through ECLKSYNCB and CLKDIVF
     - forwarded clock ODDRX2F
   * - ``rx_eclk[c]``
     - card clock pin through ECLKSYNCB, STOP from ``rx_eclk_stop[c]``
     - IDDRX2F ECLK
   * - ``rx_clk[c]``
     - CLKDIVF of ``rx_eclk[c]``, RST from ``rx_div_reset[c]``
     - IDDRX2F SCLK and the card's domain
   * - ``rx_rst[c]``
     - rx reset synchronizer, asserted asynchronously by ``rx_div_reset[c]``
       or the device reset, released after two ``rx_clk[c]`` edges
     - must still be asserted when ``rx_clk[c]`` restarts after a relock

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Method
     - Bound
   * - rx write index to core
     - Gray code from a flop, two-flop synchronizer, changes once per 12 rx
       clocks
     - bus skew under one core period (10.85 ns), checked on every routed
       seed (clock and reset plan, Crossings)
   * - rx buffer data to core
     - read by slot only when the index check passed
     - slot stable for two samples either side of the read
   * - rx lock flag, clock toggle, frame-error toggle to core
     - two-flop synchronizers, each level held at least four rx clocks
     - single bits
   * - core training command to rx
     - toggle through a two-flop synchronizer, kind, pair and delay
       bundled with it
     - bundle stable from before the toggle until the result returns
   * - core committed delays and lags to rx
     - quasi-static, changed only when a result is committed
     - never changed during an rx reset or a restore
   * - rx training result and maps to core
     - bundled behind a toggle, two-flop synchronizer in the core
     - held until the next command
   * - rx error counts to core
     - bundled behind a toggle, acknowledged by a toggle back
     - held until acknowledged
   * - trainer to DELAYF control inputs
     - rx registers, same domain
     - not timed by nextpnr (see Delay control timing)
   * - core ``rx_eclk_stop``, ``rx_div_reset`` to the clocking block
     - levels held 48 and 16 core clocks
     - quasi-static
   * - core to baseband pins
     - none needed, ``clk`` is the ODDRX2F SCLK
     - same clock
   * - forwarded clock ODDRX2F
     - constant data
     - none
