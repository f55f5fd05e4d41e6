Interface specification
=======================

The nuller has three LVDS links, an SPI register port and a few control
pins. Two front-end cards send eight antennas each, the baseband card
receives all sixteen, and a management processor sets the nuller up,
watches it and reads the IQ capture through the SPI port and ``irq_n``.
This document gives what is seen at those ports and registers, fully
enough to write a testbench from. The datapath arithmetic, the latency
and the reset effects are in the specification, the link budgets in the
link I/O document and the timing of the slow pins in the I/O timing
document.

Ports
-----

Pins and banks are in the pin and bank plan and in ``syn/nuller.lpf``.
Every LVDS port is a ``_p``/``_n`` pair in one bank.

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 14 52

   * - Port
     - Dir
     - Standard
     - Clock
     - Function and timing
   * - ref_clk
     - in
     - LVCMOS33
     - itself
     - 30.72 MHz reference into the PLL. Its jitter needs are in the I/O
       timing document.
   * - rst_n
     - in
     - LVCMOS33
     - none
     - Device reset, active low, asserted asynchronously and released
       through each domain's synchronizer. The minimum low time is in the
       I/O timing document.
   * - trig_in
     - in
     - LVCMOS33
     - none
     - Capture trigger on a rising edge, synchronized to the core clock.
       The minimum high and low times are in the I/O timing document.
   * - fea_clk, feb_clk
     - in
     - LVDS25
     - itself
     - 184.32 MHz forwarded clock of card A or B, its edges centred in the
       data eyes.
   * - fea_frame, feb_frame
     - in
     - LVDS25
     - fea_clk, feb_clk
     - Frame pattern, 368.64 Mb/s DDR, one 48-bit word per sample period.
   * - fea_data[3:0], feb_data[3:0]
     - in
     - LVDS25
     - fea_clk, feb_clk
     - Samples of antennas 0 to 7 (card A) and 8 to 15 (card B), 368.64
       Mb/s DDR, pair ``p`` carrying antennas ``8c + 2p`` and
       ``8c + 2p + 1``.
   * - bb_clk
     - out
     - LVDS25
     - itself
     - 184.32 MHz forwarded clock, edges centred in the data eyes, held
       low while the core is in reset.
   * - bb_frame
     - out
     - LVDS25
     - bb_clk
     - Frame pattern of the baseband link.
   * - bb_data[7:0]
     - out
     - LVDS25
     - bb_clk
     - Output samples, pair ``p`` carrying antennas ``2p`` and ``2p + 1``.
   * - spi_sclk
     - in
     - LVCMOS33
     - itself
     - SPI clock, mode 0, up to 25 MHz, low between frames.
   * - spi_cs_n
     - in
     - LVCMOS33
     - spi_sclk
     - Frame select, active low.
   * - spi_mosi
     - in
     - LVCMOS33
     - spi_sclk
     - Sampled on the rising edge of spi_sclk.
   * - spi_miso
     - out
     - LVCMOS33
     - spi_sclk
     - Changes on the falling edge of spi_sclk. Driven while cs_n is low
       and high impedance otherwise.
   * - irq_n
     - out
     - LVCMOS33
     - core
     - Interrupt, open drain, active low. It needs a pull-up on the board.

The setup and hold that the front-end cards must meet at our pins, and what
the baseband card receives, are in the link I/O document. MOSI setup and
hold, the MISO output delay and release, and the irq_n delays are in the
I/O timing document.

Link timing
-----------

All three links use the link format of the specification: 368.64 Mb/s DDR
against a forwarded 184.32 MHz clock, most significant bit first, two
antennas per data pair in each 48-bit sample period and a frame word per
sample period that marks the word boundary and, once every 16 samples, the
first sample of a hop. The front-end cards must put their hop markers on
the same sample.

Card B's hop marker may lead or lag card A's by up to six samples, wander
included. A card further out slips. The sample read is replaced by zero,
CNT_SLIP counts once and the link restarts. Card B's position against A
is measured whenever both cards are locked and shown in LINK_STATUS bits
25:16 in core clocks. The core aligns its hop count only once AB_OFFSET
bit 31 is set, so after power-up the management processor must load
AB_OFFSET, either with a value stored earlier or with the measured one.
Before that both links stay invalid and the baseband link carries no frame
words.

A receiver locks after 32 good frame words in a row. It drops lock after
four bad ones in a row, or after two marker errors with no good marker
between them, a marker error being a hop marker missing where the hop
index expects it or a marker where none is due. A stream that moved by
whole samples gives exactly such a pair, so it is caught within a hop. A
single bad word of any kind only counts. While the link is locked, every frame word other than the
expected one (the hop marker where the hop index expects it, the ordinary
word elsewhere) counts once in CNT_FRAME_ERR. A card's clock that stops or returns can
add frame errors as well, in a number that is not specified. A clock
whose toggle shows no edge for 48 core clocks (0.52 us), which a pause of
45 core clocks or more can do depending on its phase, is taken as lost. A
shorter pause is no loss when the card's lag behind the other card and
the pause add up to six samples or less. When they add up to more, the
card's read can leave its window during the pause, depending on its
phase, and that counts as a clock loss (the link I/O document, Read point
and slips). The card's sampling runs on through a pause. Once the pause has left the
clock toggle quiet for seven core clocks, which a pause of four core
clocks or more can do, the link restarts as soon as the clock is back, as
after a lost lock, and no sample of the resumed stream is read. A shorter
pause cuts bits out of the words, and the lock drops on the bad words. That card's antennas are
zero from the first sample read after the loss is detected and invalid
from the next hop, CNT_CLKLOSS counts once, and the other card keeps
flowing. When the clock returns the link relocks in about 9 to 11 us (the
link I/O document gives the sequence) and its antennas become valid at a
hop boundary, at the same latency as before. A lock attempt that has not
succeeded after 4,095 core clocks starts again.

The baseband link sends a frame word only with an output sample. Before
the first output after an alignment, and while the core is in reset, its
data and frame pairs are low. A core soft reset cuts the word being sent,
and it can also cut the last bits of the word before, because those bits
are still in the transmit gearing when the reset arrives. The baseband card
must discard both words, and the top-level tests leave them out when they
compare the output with the model. The hop marker sits on output sample
``y[16m + 15]``, and the latency from the front-end pins to the baseband
pins is the specification's 2,400 core clocks (2,399 to 2,401 measured at
the pins).

In pattern mode a front-end card must send the specification's PRBS-7
pattern with the same bit on all five of its data and frame pairs at the
same time, and keep its clock running. The baseband link carries the same
pattern on all nine of its pairs while BB_PATTERN is set. The link I/O
document gives the budget of a trained receiver.

SPI protocol
------------

The port runs in mode 0 at up to 25 MHz. A frame starts when cs_n falls
and ends when it rises. The first 16 bits are the header, most significant
bit first: bit 15 is 1 for a read and 0 for a write, and bits 14 to 0 are
the word address. A write then carries 32-bit data words, most significant
bit first, for consecutive addresses. A read has eight turnaround clocks,
during which spi_miso is 0, and then returns 32-bit words for consecutive
addresses for as long as the master keeps clocking. The address wraps
from 0x7FFF to 0x0000. spi_miso is 0 throughout a write frame.

.. list-table::
   :header-rows: 1

   * - Timing at the nuller's pins
     - Minimum
   * - spi_sclk period
     - 40 ns
   * - spi_sclk high and low
     - 20 ns each
   * - cs_n low to the first rising spi_sclk
     - 20 ns
   * - last falling spi_sclk to cs_n high
     - 20 ns
   * - cs_n high between frames
     - 40 ns

spi_sclk may stop low for any time between any two bits. cs_n high clears
only the port's bit counter and shift registers, so a frame can end after
any bit. A write word is carried out once its 32nd bit has been clocked in,
whatever cs_n does afterwards, and a word cut short by cs_n is dropped.

Each word is handed to the core as a request. The core sees it two to three
core clocks after the SCLK edge that made it, carries it out in that clock
(the request clock) and answers the port. A read header makes its request
on the 16th rising edge, and its answer must be back at the port seven
SCLK periods later (280 ns at 25 MHz) to be shifted out after the
turnaround. The core answers within eight core clocks (87 ns) of the edge,
five of them for a capture memory read, so a read is always answered in
time outside a reset. Each later word of a burst is fetched when the
master clocks the first bit of the word before, so a burst read fetches
one word past the last one the master takes. No register has a read side
effect, which makes that prefetch harmless.

A read returns the error word ``0xBAD0BAD0`` when its request reaches the
core during a device or core reset, or when the core has not answered by
the time its first bit is due, which cannot happen outside a reset at the
specified SCLK rate. After rst_n rises or PLL lock returns, the core is
held in its core reset until 34 core clocks later, and an access whose
request clock comes before then is treated as one in a device reset. A
read returns the error word and a write is dropped. A read of capture
memory while a capture is armed or running also returns the error word. CNT_SPI_ERROR counts an error word
when the master clocks out its first bit, so a prefetched error word that
is never shifted out is not counted.

A core soft reset holds the core in reset for 31 core clocks. The quickest
access after its COMMAND write is a read whose header ends 700 ns (64 core
clocks) after the write's last edge, with the shortest lag, cs_n gap and
lead. Its request reaches the core about 30 core clocks after the reset has
ended, so at the specified timing no access falls inside a core soft reset.

Register map
------------

Addresses are word addresses. Bits outside the listed fields read 0 and
are ignored on a write. Unused addresses read 0 and ignore writes, and so
do writes to read-only registers. The access types are:

- RW: reads back what was last accepted.
- RO: written by the hardware only.
- W1C: a bit written as 1 is cleared.
- W: write only, reads 0.
- CLR: any write clears the register, whatever the data.
- Pulse: each bit written as 1 acts once, and the register reads 0.

The Reset column gives the value after a device reset (rst_n or loss of PLL
lock). A core soft reset leaves the RW registers as they are and returns
every other register to its reset value, except TRAIN_STATUS, PAIR and MAP,
which only rst_n resets (see Link training below). The Takes effect column
says when the datapath first uses a written value. The reference points
(request clock, commit clock, window boundary) are defined under "Where
requests meet".

.. list-table::
   :header-rows: 1
   :widths: 10 15 7 11 32 25

   * - Address
     - Name
     - Access
     - Reset
     - Fields
     - Takes effect
   * - 0x0000
     - ID
     - RO
     - 0x4E554C4C
     - 31:0 constant
     -
   * - 0x0001
     - VERSION
     - RO
     - 0x00030000
     - 31:16 major, 15:0 minor
     -
   * - 0x0002
     - COMMAND
     - Pulse
     - 0
     - 0 core soft reset, 1 eigen reset, 2 link A reset, 3 link B reset,
       4 capture arm, 5 capture trigger
     - the clock after the request clock
   * - 0x0003
     - WINDOW_HOPS
     - RW
     - 480
     - 11:0 window length in hops
     - next window boundary
   * - 0x0004
     - ITERATIONS
     - RW
     - 4
     - 3:0 power iterations
     - next window boundary
   * - 0x0005
     - THRESH_ON
     - RW
     - 160
     - 15:0 flag-on ratio, four fraction bits
     - next decision
   * - 0x0006
     - THRESH_OFF
     - RW
     - 64
     - 15:0 flag-off ratio, four fraction bits
     - next decision
   * - 0x0007
     - FLOOR_RANK
     - RW
     - 16
     - 5:0 floor rank, 1 to 32
     - next decision
   * - 0x0008
     - FORCE_ON
     - RW
     - 0
     - 31:0 one bit per band
     - next decision
   * - 0x0009
     - FORCE_OFF
     - RW
     - 0
     - 31:0 one bit per band, wins over FORCE_ON
     - next decision
   * - 0x000A
     - ANT_ENABLE
     - RW
     - 0xFFFF
     - 15:0 one bit per antenna
     - next hop
   * - 0x000B
     - AB_OFFSET
     - RW
     - 0
     - 31 calibrated, 9:0 card B marker minus card A marker in core
       clocks, signed
     - next alignment
   * - 0x000C
     - FORGET_SHIFT
     - RW
     - 9
     - 3:0 covariance forgetting shift ``f``, 1 to 11
     - next window boundary
   * - 0x000D
     - IRQ_ENABLE
     - RW
     - 0
     - 5:0 one bit per IRQ_STATUS bit
     - at once
   * - 0x000E
     - IRQ_STATUS
     - W1C
     - 0
     - 0 antenna invalid, 1 new flagged band, 2 unslotted band, 3 late
       work, 4 capture done, 5 rejected write
     - at once
   * - 0x000F
     - CAPTURE_CTRL
     - RW
     - 0
     - 0 source (0 input, 1 output), 1 register trigger enable,
       2 trig_in enable, 3 new-band trigger enable, 4 unslotted-band
       trigger enable, 26:16 pre-trigger count
     - at once
   * - 0x0010
     - CAPTURE_PAGE
     - RW
     - 0
     - 3:0 antenna shown in the capture window
     - next capture memory read
   * - 0x0011
     - CAPTURE_STATUS
     - RO
     - 0
     - 1:0 state (0 idle, 1 armed, 2 running, 3 stopped)
     -
   * - 0x0012
     - CAPTURE_TRIGGER
     - RO
     - 0
     - 31:0 sample number of the trigger sample
     -
   * - 0x0013
     - LINK_TRAIN
     - Pulse
     - 0
     - 0 card A pattern mode on, 1 card A training start, 2 card A pattern
       mode off, 4 to 6 the same for card B
     - the clock after the request clock
   * - 0x0014
     - LINK_DELAY_SET
     - W, reads 0
     - 0
     - 31 card (0 A, 1 B), 18:16 pair (0 to 3 data, 4 frame), 6:0 delay in
       taps
     - the clock after the request clock
   * - 0x0015
     - BB_PATTERN
     - RW
     - 0
     - 0 baseband pattern mode
     - next word boundary of the baseband link
   * - 0x0020
     - LINK_STATUS
     - RO
     - 0
     - 0 A clock seen, 1 A locked, 2 A valid, 4 B clock seen, 5 B locked,
       6 B valid, 8 aligned, 25:16 measured offset (signed), 26 measured
       offset valid
     -
   * - 0x0021
     - ANT_VALID
     - RO
     - 0
     - 15:0 valid in the current hop, 31:16 valid but not yet nulled
     -
   * - 0x0022
     - BAND_FLAGGED
     - RO
     - 0
     - 31:0 candidates of the current window
     -
   * - 0x0023
     - BAND_UNSLOTTED
     - RO
     - 0
     - 31:0 candidates without a slot in the current window
     -
   * - 0x0024
     - NOISE_FLOOR
     - RO
     - 0
     - 31:0 floor of the latest decision, bits 50:19
     -
   * - 0x0025
     - WINDOW_COUNT
     - RO
     - 0
     - 31:0 number of the current window, 0 for the first after alignment
     -
   * - 0x0028 to 0x002F
     - SLOT_0 to SLOT_7
     - RO
     - 0
     - 4:0 band, 8 occupied, 9 nulled, 10 new in this window
     -
   * - 0x0030
     - CNT_SLIP_A
     - CLR
     - 0
     - 31:0 slips of link A
     - commit clock
   * - 0x0031
     - CNT_SLIP_B
     - CLR
     - 0
     - 31:0 slips of link B
     - commit clock
   * - 0x0032
     - CNT_CLKLOSS_A
     - CLR
     - 0
     - 31:0 clock losses of card A
     - commit clock
   * - 0x0033
     - CNT_CLKLOSS_B
     - CLR
     - 0
     - 31:0 clock losses of card B
     - commit clock
   * - 0x0034
     - CNT_FRAME_ERR_A
     - CLR
     - 0
     - 31:0 frame errors of link A
     - commit clock
   * - 0x0035
     - CNT_FRAME_ERR_B
     - CLR
     - 0
     - 31:0 frame errors of link B
     - commit clock
   * - 0x0036
     - CNT_LATE_SOLVE
     - CLR
     - 0
     - 31:0 work not finished in time
     - commit clock
   * - 0x0037
     - CNT_UNSLOTTED
     - CLR
     - 0
     - 31:0 decisions with at least one unslotted band
     - commit clock
   * - 0x0038
     - CNT_REJECTED
     - CLR
     - 0
     - 31:0 rejected register writes
     - commit clock
   * - 0x0039
     - CNT_SPI_ERROR
     - CLR
     - 0
     - 31:0 error words whose first bit was clocked out
     - commit clock
   * - 0x0040 to 0x005F
     - BAND_ENERGY_0 to 31
     - RO
     - 0
     - 31:0 energy of the band over the latest decision's run, bits 50:19
     -
   * - 0x0060, 0x0061
     - TRAIN_STATUS_A, TRAIN_STATUS_B
     - RO
     - 0, rst_n only
     - 0 pattern mode, 1 busy, 2 done, 3 passed, 4 frame failed, 5
       aborted, 6 manual delay in use, 7 unit interval measured, 12:8 pairs
       passed (bit ``8 + p``), 19:16 data pairs held invalid, 28:20 unit
       interval in half taps, 31:29 accepted training starts modulo 8
     -
   * - 0x0062, 0x0063
     - CNT_TRAIN_REFUSED_A, CNT_TRAIN_REFUSED_B
     - CLR
     - 0
     - 31:0 refused training starts
     - commit clock
   * - 0x0068 to 0x006C, 0x0070 to 0x0074
     - PAIR_A_0 to PAIR_A_4, PAIR_B_0 to PAIR_B_4
     - RO
     - load value, rst_n only
     - 6:0 committed delay in taps, 10:8 committed lag (signed), 23:16 eye
       width in taps, 24 passed, 26:25 reason (0 ok, 1 narrow, 2 dead,
       3 lag), 27 held invalid. Pair 4 is the frame pair.
     -
   * - ``0x0080 + 32c + 4p + w``
     - MAP_c_p_w (``c`` 0 or 1, ``p`` 0 to 4, ``w`` 0 to 3)
     - RO
     - 0
     - bit ``k``: tap ``32w + k`` of pair ``p`` of card ``c`` error free in
       the last completed scan
     -
   * - 0x00C0 to 0x00C4, 0x00C8 to 0x00CC
     - PRBS_ERR_A_0 to 4, PRBS_ERR_B_0 to 4
     - CLR
     - 0
     - 31:0 PRBS errors of the pair
     - commit clock
   * - 0x1000 to 0x17FF
     - CAPTURE_WINDOW
     - RO
     - undefined
     - 23:12 I and 11:0 Q of sample ``address - 0x1000`` of the antenna
       in CAPTURE_PAGE
     -

Configuration
~~~~~~~~~~~~~

A write to WINDOW_HOPS, ITERATIONS, FLOOR_RANK or FORGET_SHIFT is checked
against the register file's current values and rejected if it is out of
range. The
register then keeps its value, IRQ_STATUS bit 5 is set and CNT_REJECTED
counts once. The rules are:

- WINDOW_HOPS must lie from ``Wmin(ITERATIONS)`` to 4,095.
- ITERATIONS must lie from 1 to 15 with ``Wmin(ITERATIONS)`` no more than
  WINDOW_HOPS.
- FLOOR_RANK must lie from 1 to 32.
- FORGET_SHIFT must lie from 1 to 11. A larger shift could overflow the
  48-bit covariance accumulators (see the specification's covariance
  accumulator section).

``Wmin(N) = 23 + 8 (N + 1) + 4`` hops is derived in the specification, so
the shortest window is 43 hops with one iteration and 67 with the default
four. LINK_DELAY_SET is rejected in the same way under the conditions
given in Link training below. Other registers accept every value. A write
with bits set outside its fields is rejected only for these four
registers.

WINDOW_HOPS, ITERATIONS and FORGET_SHIFT are sampled at the window
boundary, and a solve of window ``k`` uses the iteration count of window
``k + 1``. Every hop of a window updates the covariance with that window's
forgetting shift. The
thresholds, the floor rank and the overrides are sampled when the detector
starts its decision for the next window, 391 core clocks before that
window's boundary. A write to one of them reaches that decision when its
request clock is 395 or more clocks before the boundary, and the decision
after it otherwise. ANT_ENABLE is sampled once per hop. An antenna whose
enable bit is 0 is invalid in the same way as one on a lost card. Its
samples are zero, it leaves the covariance, and it is zero at the
projection output. AB_OFFSET is used only while the core waits to align after a
device or core reset. CAPTURE_CTRL is read by the capture in every clock
and must only be written while the capture is idle or stopped.

The decision for window 0 is made from zero energies while hop 0 passes
through the analysis banks. It samples the same five registers three core
clocks after the front end reads the first sample of hop 0, the read that
samples ANT_ENABLE for hop 0, and about 450 core clocks before the first
boundary. A write that sets ANT_ENABLE for hop 0 therefore also applies to
window 0, so bands forced on before alignment, or between a core reset and
the realignment, hold slots from hop 0.

Status
~~~~~~

LINK_STATUS bit 0 (4 for card B) is set while the card's supervisor has
seen the clock and is not in its down state, bit 1 (5) while the receiver
is locked, and bit 2 (6) while the card is valid in the current hop. Bit 8
is set once the core has aligned. Bits 25:16 hold the last measured
arrival of card B's hop marker minus card A's, in core clocks from -96 to
95, and bit 26 says the measurement is current (both cards locked).

LINK_STATUS bit 0 (4) stays set while the card is in pattern mode and
its clock runs, and bits 1 and 2 (5 and 6) are clear, because the receiver
does not lock on the pattern.

ANT_VALID bits 15:0 are the valid mask of the hop the front end is
presenting, the AND of link validity and ANT_ENABLE, with the antennas of
data pairs held invalid by a failed training cleared. Bits 31:16 mark the
antennas that are valid but left out of the vector of a nulled slot, so
they are not yet nulled. With no slot nulled they read 0. They clear once every set in use was computed from a window
in which those antennas were valid throughout, at most three windows after
they return.

BAND_FLAGGED, BAND_UNSLOTTED, WINDOW_COUNT and SLOT_0 to SLOT_7 change at
the window boundary. A slot is occupied when it holds a band in the current
window, nulled when the projection uses a valid vector computed for that
band, and new when it holds a band it did not hold in the window before.
BAND_ENERGY and NOISE_FLOOR already describe the decision for the next
window. The band energies are written band by band in the hop before that
decision starts. A NOISE_FLOOR read shows the new floor when its request
clock is 170 or more core clocks after the decision starts (221 before the
boundary), and the old floor up to 169.

Counters are 32 bits, count once per event and stop at 0xFFFFFFFF.
CNT_LATE_SOLVE counts late solves, late detector decisions and covariance
readouts overtaken by the next window. None of them can occur with the
window lengths and iteration counts that the register file accepts, so the
counter stays at 0 in operation.

Interrupts
~~~~~~~~~~

Each IRQ_STATUS bit is set by its event and stays set until it is cleared
by writing 1 or by a reset. The status bits are set whatever IRQ_ENABLE
holds. irq_n is driven low while any bit is set together with its enable
bit. It comes from a register, one core clock after IRQ_STATUS or
IRQ_ENABLE changes, so it cannot glitch.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set by
   * - 0 antenna invalid
     - a hop boundary at which an antenna that was valid in the hop before
       is invalid (clock loss, slip, link reset or an ANT_ENABLE bit
       cleared). An antenna that stays invalid does not set it again.
   * - 1 new flagged band
     - a window boundary whose decision has a candidate that was not a
       candidate in the decision before, forced bands included
   * - 2 unslotted band
     - every window boundary whose decision leaves a candidate without a
       slot
   * - 3 late work
     - every increment of CNT_LATE_SOLVE
   * - 4 capture done
     - the capture reaching the stopped state
   * - 5 rejected write
     - every rejected write, in the clock CNT_REJECTED counts it

Capture
~~~~~~~

An arm (COMMAND bit 4) clears the capture's sample count and starts
writing the selected stream of all sixteen antennas into a circular buffer
of 2,048 samples. Once the pre-trigger count ``P`` of samples has been
written since the arm, the capture accepts a trigger from any enabled
source: a COMMAND bit 5 write, a rising edge on trig_in, a new flagged band
or an unslotted band (IRQ_STATUS bits 1 and 2 events). The first sample
that reaches the capture after the trigger is the trigger sample. It is
stored at position ``P``, the capture runs on for ``2,047 - P`` samples
and then stops, sets IRQ_STATUS bit 4 and shows state 3. A trigger that
arrives before ``P`` samples are in is held until they are. With
``P = 2,047`` the capture stops on the trigger sample.

CAPTURE_TRIGGER gives the trigger sample's number. For the input stream it
is ``16 h + i`` for index ``i`` of hop ``h`` in the core numbering, and for
the output stream it is ``n`` of output sample ``y[n]``, both modulo
``2**32``. Capture memory address ``0x1000 + j`` then holds position ``j``
of the antenna in CAPTURE_PAGE, so position ``P`` is the trigger sample.
The input stream is captured after the validity zeroing. Memory reads
return the error word while the capture is armed or running, and contents
that are not defined before the first capture after a reset.

Link training
~~~~~~~~~~~~~

The specification's link training section gives the scan, the decision
and the order of the management processor's accesses. Each card has its
own training state, registers and counters, and the two cards never wait
for each other.

A LINK_TRAIN write acts in the clock after its request clock. Pattern off
wins over pattern on and over a training start of the same card in one
write. Pattern on and a training start in one write turn the mode on
first, so the start is refused unless the supervisor was already in
PATTERN. A training start is accepted only while the card is in pattern
mode, its supervisor is in PATTERN and no command of that card is in
progress. Otherwise CNT_TRAIN_REFUSED of the card counts it and nothing
else changes. IRQ_STATUS is not set by a refused start.

A LINK_DELAY_SET write is accepted under the same conditions and with a
pair number of 0 to 4. It starts a delay command for that pair. Otherwise
it is rejected: IRQ_STATUS bit 5 is set and CNT_REJECTED counts once.

TRAIN_STATUS changes in the clock a command is accepted: bit 1 (busy) is
set and bits 2 to 5 clear. An accepted training start also counts in bits
31:29 and makes every MAP register of the card read 0 until a scan
completes. When the command's result reaches the core, bit 1 clears and bit
2 (done) is set. Every completed scan updates bits 7, 12:8 and 28:20, PAIR
bits 26:16 and the maps. A scan whose frame pair passed also sets bit 3 and
commits, which updates PAIR bits 10:0 and 27 and TRAIN_STATUS bits 19:16.
One whose frame pair failed sets bit 4 and commits nothing. A delay command
sets bit 6 and writes the pair's delay into PAIR bits 6:0, and leaves the
maps and the scan fields as they were. Bit 6 clears when a later scan
commits delays, or at rst_n. A command that ends early (clock loss, link
reset, pattern off or core reset while it runs) sets bit 5 (aborted),
clears bit 1, leaves bit 2 clear and commits nothing. Bit 0 follows the card's pattern mode.

TRAIN_STATUS, PAIR and MAP keep their values through a core reset. A core
reset still ends pattern mode, so bit 0 clears, and a command in progress
ends as aborted. After rst_n TRAIN_STATUS reads 0, PAIR_A_p reads 11 and
PAIR_B_p 29 (the load values, lag 0, nothing held invalid), and the MAP
registers read 0.

PAIR bits 10:8 hold the committed lag as a signed number, -3 to +3. Bits
23:16, 24 and 26:25 describe the pair in the last completed scan, bit 27
and bits 6:0 and 10:8 the committed state. A data pair with bit 27 set has
its two antennas invalid whatever the link does. Bit 27 of the frame pair
reads 0.

MAP_c_p_w holds 32 taps of one pair, tap ``32w + k`` in bit ``k``, so a
pair's whole map is four consecutive words and a card's is twenty. The
maps are written by the scan only and read 0 while a training runs and
until a scan completes. A pair stuck at either level has no error-free tap
and fails as dead. A pair stuck low would meet the pattern's recurrence,
so the checker also counts a zero that follows seven zeros as a mismatch
(specification, Checker).

PRBS_ERR counts the errors of the pair's checker while the card is in
pattern mode and no command runs, and stops at 0xFFFFFFFF. Any write
clears it, and an add in the commit clock or later is kept. A core reset
clears it.

When a card switches to its pattern, CNT_FRAME_ERR of that card counts 4.
These are the bad frame words that the receiver sees before it drops its
lock. Nothing else is counted in the pattern state apart from a clock
loss, which still counts in CNT_CLKLOSS.

BB_PATTERN bit 0 switches the baseband link to the test pattern at the
next word boundary and back at the word boundary after it clears. Like
every RW register it keeps its value through a core reset. While the core
is in reset the baseband pairs are low, as for normal data, and the
pattern's generator keeps running, so after the reset the pattern goes on
from wherever the generator is and the baseband card's checker must find
it again.

Where requests meet
-------------------

The tables below give the outcome wherever two requests can reach one
register, one unit or one resource in the same clock or in an order that
the master does not control. Times are in core clocks and use these
reference points:

- The request clock of an access is the core clock in which the register
  file carries it out, as described under SPI protocol.
- A read returns the register as it stood in its request clock. Status
  registers show their unit's state one core clock earlier.
- A write is checked in its request clock and lands in the clock after,
  the commit clock. A configuration register reaches the datapath two core
  clocks after that. A COMMAND write acts in the clock after its request
  clock.
- The window boundary is the core clock in which the detector starts a new
  window. WINDOW_COUNT shows the new number from two core clocks later.
  Window position ``p`` is the hop that starts ``p`` hops (``192 p`` core
  clocks) after the boundary.

The Test column names the top-level test (``tests/cases/top_*.json``) and
what in it checks the row. Every top-level test also compares every output
sample with the model, checks the latency and reads CNT_LATE_SOLVE as 0 at
its end. "In part" says which part of the outcome the test checks, and
"none" means that no test checks the outcome yet.

SPI port and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Requests
     - Outcome
     - Test
   * - A write, then a read of the same address in the next frame with the
       shortest timing (20 ns lead and lag, 40 ns cs_n high, 25 MHz)
     - The read returns the written value, because the write commits about
       four core clocks after its last edge and the read's request clock
       comes 16 SCLK periods later.
     - top_spi_handshake: ``thresh_on`` reads 0x000000AB, ``burst_irq``
       and ``burst_capture`` read back two-word burst writes
   * - A burst read whose prefetched word is a counter or a capture memory
       word that the master never shifts out
     - Nothing changes, because no register has a read side effect.
     - top_burst_prefetch: CNT_REJECTED reads 3 before and after a burst
       over 0x0035 to 0x0037, and 0x1004 reads the same before and after a
       burst over 0x1001 to 0x1003
   * - An error word that is prefetched and never shifted out
     - CNT_SPI_ERROR counts only error words whose first bit the master
       clocks out, so the prefetched word is not counted.
     - top_capture: a single read of 0x1000 while armed returns
       0xBAD0BAD0 (its prefetch of 0x1001 is also an error word) and
       CNT_SPI_ERROR then reads 1
   * - cs_n rises during a write word, before its 32nd rising SCLK edge
       (for example a two-word burst to 0x0005 cut after 20 bits of the
       second word)
     - The cut word is dropped and the register keeps the first word. The
       words before it in the burst land normally.
     - top_meet_spi_cut_word: two-word bursts to 0x0005 cut after 20, 31 and
       1 bits of the second word keep the first word and leave 0x0006 at
       0x40. A single word cut after 31 bits and a header alone change
       nothing, the next burst lands and CNT_REJECTED reads 0
   * - SPI write to a read-only address that the hardware updates
       (LINK_STATUS, ANT_VALID, BAND_FLAGGED, SLOT_0 to SLOT_7,
       CAPTURE_STATUS, CAPTURE_TRIGGER, BAND_ENERGY)
     - The write is ignored and not counted as rejected. The register
       keeps showing the hardware's value.
     - top_meet_spi_read_only: all ones and then all zeros written to each
       listed register (SLOT and BAND_ENERGY as bursts) leave it reading as
       before, LINK_STATUS compared without bits 25:16. CNT_REJECTED reads 0
       and IRQ_STATUS bit 5 stays clear
   * - A burst read of SLOT_0 to SLOT_7, or of BAND_FLAGGED and
       BAND_UNSLOTTED, that spans a window boundary
     - Each word is read in its own request clock, so every word is
       consistent but words before and after the boundary come from
       different windows. A master that needs one window reads
       WINDOW_COUNT before and after the burst and repeats it if the count
       changed.
     - top_meet_spi_window_burst: SLOT bursts across the boundaries of
       windows 4 and 5 (bands 4 and 27 released and bands 13 and 30 taken at
       window 4) and BAND_FLAGGED and BAND_UNSLOTTED bursts across those of
       windows 6 and 7 (band 20 unslotted, then slotted). Each word matches
       the model's window at its request clock, either one within four clocks
       of the boundary, and each of these bursts shows both windows.
       WINDOW_COUNT read around them changes, and around four mid-window
       bursts it does not
   * - A burst read of BAND_ENERGY_0 to 31 in the hop before a decision
       starts
     - The energies are written band by band during that hop, so the
       burst can return some bands of the new run and some of the old.
       A NOISE_FLOOR read whose request clock is 170 or more clocks after
       the decision starts shows the new floor.
     - top_meet_spi_energy_burst: four bursts read bands 3, 12, 20 and 29 in
       the hop before a decision. Words requested before that hop match the
       old run in the model, words after the decision starts the new run, and
       each burst returns both. NOISE_FLOOR, read once a window from 103 to
       243 clocks after the decision starts, shows the old floor up to 169
       clocks and the new one from 170
   * - Counter clear (any write to 0x0030 to 0x0039) and an increment of
       the same counter. Stimulus: single frame errors on card A's frame
       pair, with CNT_FRAME_ERR_A cleared by writes whose last SCLK edge
       is stepped by one core clock across the error
     - An increment in the commit clock or after it is kept, so the
       counter reads 1. An increment before the commit clock is cleared,
       so it reads 0.
     - top_meet_spi_counter_clear: 28 clears of CNT_FRAME_ERR_A stepped one
       core clock at a time across single frame errors. Each is followed by a
       read of 1 when the error came in the commit clock or later and 0 when
       it came earlier
   * - WINDOW_HOPS and ITERATIONS writes checked against each other
     - Each write is checked against the other register's current value,
       so a new pair that is only valid together must be written in the
       order that keeps every step valid (a longer window before more
       iterations).
     - top_window_limits: ITERATIONS 3 with WINDOW_HOPS 51 is rejected and
       ITERATIONS reads 2

Configuration and the datapath
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Requests
     - Outcome
     - Test
   * - WINDOW_HOPS or ITERATIONS write and the window boundary
     - Both are sampled in the boundary clock. A write whose request clock
       is at least four core clocks before the boundary sets the next
       window, and a later one the window after. A write at window
       positions 1 to ``W - 4`` is always in time for the next boundary.
     - top_window_limits: WINDOW_HOPS 51 written at position 20 of window
       1, and the window starts and iteration counts match the model,
       which applies it from window 2. top_meet_config_iterations, in
       part: ITERATIONS written at positions 1, 30 and ``W - 4`` and
       WINDOW_HOPS at 1 and ``W - 4`` each set the next window, in the
       RTL and in the model. A write after ``W - 4`` and the four-clock
       limit are not tested
   * - FORGET_SHIFT write and the window boundary
     - FORGET_SHIFT is sampled in the boundary clock with WINDOW_HOPS and
       ITERATIONS, under the same four-clock rule. Every hop of the window
       uses the shift in force at its start, and a new shift makes no slot
       fresh.
     - top_forgetting_shift: 1, 11 and 9 written at positions 1, 30 and
       ``W - 4`` each set the next window, so windows 0 to 5 use 9, 9, 9,
       1, 11 and 9. 6 requested four clocks before the boundary of window 7
       is in force from window 7, and 8 requested three clocks before that
       of window 8 from window 9. The shift that the RTL gives each window
       matches the model, and the outputs are bit exact
   * - FORGET_SHIFT write of 0 or 12 to 15, or with bits set above bit 3
     - Rejected. The register keeps its value, IRQ_STATUS bit 5 is set,
       CNT_REJECTED counts once and the shift in force does not change.
     - top_forgetting_shift: 0, 12, 15, 0x15 and 0x80000003 each leave 9,
       set bit 5 again after it was cleared and count CNT_REJECTED up from
       1 to 5, and a 4 written after them is taken at the next boundary
   * - FORGET_SHIFT write whose request clock falls in a core or device
       reset
     - Dropped, like any write. A core reset keeps the value held before
       it, and the next alignment uses it from its first window. A device
       reset returns FORGET_SHIFT to 9.
     - top_meet_reset_core_fast, in part, SCLK out of specification:
       writes of 1 to 10 over a held 11 that reach the core before the core
       reset ends read back 11, and later ones read back their value. That
       test nulls nothing, so the shift the datapath then uses is not
       observed. top_forgetting_resets: 7 reads back after link, eigen and
       core resets and the windows after the core reset use it bit exact
       with the model, rst_n returns 7 and then 3 to 9, and a write of 6
       while rst_n is held low reads back 9
   * - THRESH_ON, THRESH_OFF, FLOOR_RANK, FORCE_ON or FORCE_OFF write and
       the decision for the next window
     - The detector samples all five when its decision starts, 391 core
       clocks before the boundary (seven clocks before window position
       ``W - 2`` starts). A write whose request clock is 395 or more clocks
       before the boundary applies to the next window, and a later one to
       the window after. Stimulus: each register but FORCE_ON written so
       that a band with an interferer (band 5 at 30 dB, band 20 at 15 dB)
       becomes a candidate or stops being one, requested 395 and 394 clocks
       before a boundary.
     - In part, FORCE_ON only by hop position. In each test below the band
       changes in BAND_FLAGGED and in the model at the window given, the
       model nulls a new candidate from the first hop two windows later and
       a dropped band through the window before it drops and in no hop
       after. top_meet_config_decision_edge: with THRESH_ON at 0xFFFF, a
       write of 200.0 requested 395 clocks before the boundary of window 2
       makes band 5 a candidate from window 2, and a write of 10.0
       requested 394 clocks before the boundary of window 3 makes band 20
       one from window 4. top_meet_config_decision_edge_rank: with
       FLOOR_RANK at 32 nothing is flagged, 31 requested 395 clocks before
       the boundary of window 2 makes band 5 a candidate from window 2, and
       16 requested 394 clocks before the boundary of window 3 makes band
       20 one from window 4. top_meet_config_decision_edge_off: with both
       bands candidates from window 1 and THRESH_ON at 0xFFFF, a THRESH_OFF
       of 100.0 requested 395 clocks before the boundary of window 4 drops
       band 20 from window 4, and 0xFFFF requested 394 clocks before the
       boundary of window 5 drops band 5 from window 6.
       top_meet_config_decision_edge_force_off: the same with FORCE_OFF
       bit 20, then bits 20 and 5. top_meet_config_decision: FORCE_ON of
       an empty band written at ``W - 4`` shows in BAND_FLAGGED from the
       next boundary, and one written at ``W - 2`` or ``W - 1`` one window
       later
   * - FORCE_ON on a band that the detector also flags
     - The band is a candidate and ranks as forced. No new-band event is
       raised if it was a candidate at the previous decision.
     - top_adjacent_bands: bands 8 to 15 forced with the interferer in
       band 11, all eight slots nulled and bit exact with the model
   * - FORCE_ON on a band that the detector does not flag
     - The band is a candidate from the next decision and takes a slot
       before every unforced band. The new-band event (IRQ_STATUS bit 1)
       is raised at the boundary where it first becomes a candidate.
     - top_adjacent_bands and top_slot_reassign: forced bands nulled, bit
       exact with the model. The event: top_meet_config_decision, where
       IRQ_STATUS bit 1 is still clear at ``W - 2`` after the write, set
       after the boundary at which the band first becomes a candidate,
       and not set again at the boundary after
   * - FORCE_ON written before alignment, or after a core reset and before
       the realignment
     - Window 0 is decided from zero energies with the new value, so the
       forced bands take the slots by band number from hop 0, all marked
       new. A ninth forced band is unslotted, and the decision raises the
       new-band and unslotted-band events at the first boundary.
     - top_meet_config_nine_forced: slots of windows 0 to 2 and
       BAND_UNSLOTTED. top_meet_config_forced_realign: bands 12 and 13 hold
       slots 0 and 1 in window 0 after a core reset with card A absent,
       IRQ_STATUS bit 1 is set, and both are holders in window 1
   * - FORCE_OFF on a band that the detector flags (an interferer 30 dB
       above the noise in band 5, FORCE_OFF bit 5 written in mid-window)
     - From the next decision the band is not a candidate. Its slot is free
       from the next boundary, the band passes through from the first hop
       of that window, and BAND_FLAGGED bit 5 reads 0.
     - top_meet_config_force_off: with band 5 nulled in window 3, FORCE_OFF
       written at position 30 leaves BAND_FLAGGED and BAND_UNSLOTTED at 0 and
       no slot holding band 5 from window 4. The model nulls every hop of
       window 3 and none of windows 4 and 5, bit exact at the pins
   * - FORCE_ON and FORCE_OFF both set for one band
     - FORCE_OFF wins. The band is never a candidate, whatever its energy.
     - top_meet_config_force_both: bands 5 (with the interferer) and 20 are
       no candidates and hold no slot in windows 1 and 3, and no hop is
       nulled through window 3. Once FORCE_OFF is cleared both are candidates
       from window 4 and every hop of window 6 is nulled
   * - More than eight candidates, forced or not
     - Slots go first to forced bands that already hold one, then to
       other forced bands, then to unforced holders, then by energy
       (largest first) and band number (smallest first). The rest appear
       in BAND_UNSLOTTED, increment CNT_UNSLOTTED once per decision and
       set IRQ_STATUS bit 2.
     - top_slot_reassign: seven forced bands and two interferers,
       BAND_UNSLOTTED reads only bit 26 and CNT_UNSLOTTED at least 1.
       Nine forced bands: top_meet_config_nine_forced, bands 2 to 10
       forced with the interferer in band 10. Bands 2 to 9 hold the
       slots in windows 0 to 2 (window 0 is decided from zero energies,
       so by band number), BAND_UNSLOTTED reads 0x400, CNT_UNSLOTTED
       counts 3 over three decisions and IRQ_STATUS bit 2 is set
   * - A band leaves its slot and another band takes it at one boundary
     - The slot starts fresh, so nothing of the old band's covariance is
       left. The new band passes through until a vector computed for it
       arrives two windows later, then it is nulled.
     - top_slot_reassign: bit exact with the model, which shows at least
       two new slot assignments and slot 7 fresh in window 4.
       top_forgetting_reassign: band 5, 40 dB above the noise, leaves slot
       7 to band 20, 30 dB above it, at window 5. The slot is fresh in the
       model, SLOT_7 reads new, then held, then nulled in windows 5 to 7,
       and band 20's interferer is at most 3 dB down at the pins in window
       6 and at least 25 dB in window 7
   * - A band becomes a candidate next to flagged bands while the slots are
       full, and a holder clears at a later decision
     - Holders rank before every other unforced candidate, so the new band
       is unslotted until a slot is free and then takes it, fresh. No band
       that stays a candidate changes slot or loses its null.
     - top_forgetting_slot_keep: band 12 (33 dB) starts between bands 11
       and 13 as band 11 clears, with five forced bands and bands 9 and 13
       (31 and 32 dB) holding the other slots. Band 12 is unslotted in
       window 4 and takes band 11's slot, the only fresh one, in window 5.
       SLOT_0 to SLOT_7 read in every window match the model and show no
       band moving, and bands 9 and 13 are nulled in every hop of windows 3
       to 7
   * - ANT_ENABLE write and the hop boundary
     - The front end samples ANT_ENABLE once per hop, when it reads the
       hop's first sample from the elastic buffers. A write whose request
       clock is at least four clocks before that read sets the mask of
       that hop, and a later one the mask of the next. Stimulus: clear bit
       0 in mid-window and check that the logged hop masks change at one
       hop boundary and IRQ_STATUS bit 0 is set.
     - top_meet_config_ant_enable, in part: writes that clear and set bit 0,
       stepped one core clock at a time across a hop's first sample, each
       change the logged hop masks at one hop boundary with a single switch
       point between that hop and the next, and IRQ_STATUS bit 0 is set. The
       four-clock figure is not checked
   * - AB_OFFSET write and the alignment
     - The core aligns only while bit 31 is set and only once after each
       device or core reset. A write after the alignment changes nothing
       until the next core reset.
     - top_card_skew: LINK_STATUS bits 2, 6 and 8 read 0 before the
       offset is loaded, and a core reset with card A absent aligns to
       card B at the same latency. Late write: top_meet_config_ab_offset,
       in part. Bit 31 cleared after the alignment changes nothing
       (LINK_STATUS bits 2, 6 and 8 stay set), and after a core reset with
       bit 31 clear, bit 8 stays 0 until the offset is loaded again. The
       test's second late write reloads the calibrated offset, so a wrong
       offset is not tested

Interrupts
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Requests
     - Outcome
     - Test
   * - An enabled event
     - Its IRQ_STATUS bit is set in the clock after the event and irq_n is
       asserted one clock later. The pin timing is in the I/O timing
       document.
     - top_window_limits: a rejected write with IRQ_ENABLE bit 5 set
       asserts irq_n and IRQ_STATUS reads bit 5
   * - Write-1-to-clear of an IRQ_STATUS bit and a new event on that bit
     - An event in the commit clock or later leaves the bit set, and irq_n
       stays asserted if the bit is enabled. An earlier event is cleared
       with the bit.
     - top_meet_irq_unslotted: the bit 2 clear stepped one core clock at a
       time across the unslotted-band event. The bit reads set when the event
       came in the commit clock or later and clear otherwise, and irq_n
       follows it with the bit enabled
   * - Write-1-to-clear of the last enabled set bit
     - irq_n is released. Bits that are set but not enabled stay set.
     - top_meet_irq_enable: with bits 0 and 5 enabled and set, irq_n stays
       asserted after bit 5 is cleared and is released after bit 0. Bit 1,
       set but not enabled, still reads 1
   * - An event while its IRQ_ENABLE bit is 0, then IRQ_ENABLE set
     - The status bit is set at the event and irq_n stays released. irq_n
       is asserted once the enable is written, and released again by
       clearing either the status bit or the enable bit.
     - top_meet_irq_enable: a rejected write with IRQ_ENABLE at 0 sets bit 5
       and irq_n stays released. Enabling it asserts irq_n, clearing the
       enable releases it, enabling again asserts it and a write-1-to-clear
       releases it
   * - Clear of bit 0 (antenna invalid) while the antenna stays invalid
     - The bit stays clear. It is set only when an antenna turns from
       valid to invalid at a hop boundary (card loss, slip, link reset or
       an ANT_ENABLE bit cleared).
     - top_meet_irq_antenna: the bit stays clear with irq_n released for 30
       hops with antenna 0 disabled and for 40 hops with card B away.
       Re-enabling and card B's return set nothing, and a link B reset sets
       the bit again. A slip is not tested
   * - Clear of bit 2 (unslotted band) while a ninth band stays flagged
     - The bit is set again at the next window boundary, because every
       decision with an unslotted band raises the event.
     - top_meet_irq_unslotted: bit 2 cleared in mid-window reads 0 with irq_n
       released, and reads 1 with irq_n asserted one hop after the next
       boundary
   * - Core soft reset with bits set and enabled
     - IRQ_STATUS clears and irq_n is released. IRQ_ENABLE keeps its
       value.
     - top_meet_irq_core_reset: IRQ_STATUS reads 0x23 with irq_n asserted
       before the reset, and 0 with irq_n released on the first access after
       it and on the next read. IRQ_ENABLE still reads 0x23

Links and antennas
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Requests
     - Outcome
     - Test
   * - Card A's clock stops in mid-window while a band is nulled, and
       returns 100 hops later
     - Card A's antennas are zero from the first sample read after the
       loss is detected and invalid from the next hop, card B keeps flowing and the null holds
       on it. CNT_CLKLOSS_A counts 1. After relock the antennas are valid
       and shown as not yet nulled until the first vector set computed
       from a window in which they were valid throughout.
     - top_card_loss: ANT_VALID reads 0xFF00 in bits 15 to 0 while card A
       is away, 0x00FF in both halves after relock and 0xFFFF in bits 15
       to 0 with bits 31 to 16 clear 300 hops later. CNT_CLKLOSS_A reads
       1, invalid antennas are zero at the projection output
   * - Card A lost in window ``k`` and back in window ``k + 1``
     - The loss makes nothing fresh. Window ``k + 2`` is the first whose
       mask holds card A again, so every used slot starts fresh there. Card
       B keeps its null throughout. Card A is nulled by the set of window
       ``k - 1`` for the rest of window ``k + 1``, passes through in
       windows ``k + 2`` and ``k + 3``, where ANT_VALID bits 31:16 show it
       as not yet nulled, and is nulled from window ``k + 4``.
     - top_forgetting_card_loss, with 64-hop windows (lost at position 29
       of window 3, back at position 14 of window 4): no slot fresh in
       windows 3, 4, 6 and 7 and slot 0 fresh in window 5 in the model,
       ANT_VALID 0x0000FFFF in window 4, 0x00FFFFFF in windows 5 and 6 and
       0x0000FFFF in windows 7 and 8. At the pins card B's interferer is at
       least 25 dB down in each of windows 3 to 8, and card A's at least
       25 dB down after its return in window 4 and in window 7 and at most
       3 dB in window 6
   * - ANT_ENABLE bit cleared and a card loss on the same antennas
     - An antenna is valid only while its link is valid and its enable
       bit is set, so ANT_VALID shows it invalid if either applies.
       IRQ_STATUS bit 0 is set once, at the hop boundary where the first
       of the two removes it. A card that returns leaves disabled antennas
       invalid, and an enable written while the card is away has no effect
       until it returns. CNT_CLKLOSS counts the loss in every case.
     - top_meet_link_enable_loss: card A disabled and then stopped, card B
       stopped and then disabled. ANT_VALID shows the antennas invalid
       throughout, and IRQ_STATUS bit 0 is set only by the first of the two.
       An enable written while card A is away has no effect until it returns,
       each card comes back with its disabled antennas invalid (0xFFF0,
       0x00FF), and CNT_CLKLOSS_A and CNT_CLKLOSS_B read 1
   * - Link reset (COMMAND bit 2 or 3) while the link is valid
     - The link restarts at once. That card's samples are zero from the
       next sample and its antennas invalid from the next hop, and it
       relocks at the same latency. No slip or clock loss is counted, and
       CNT_FRAME_ERR of that link does not change (for example, it reads 1
       before and after the reset when one frame error came before it).
     - top_resets: link A and link B resets in mid-traffic, bit exact with
       the model through the relock. Counters:
       top_meet_link_reset_counters, where CNT_FRAME_ERR_A reads 1, 3
       and 4 before and after three resets of link A, CNT_FRAME_ERR_B
       reads 2 before and after a reset of link B, and the slip and
       clock-loss counters read 0
   * - Link reset and a card loss
     - If the loss was detected first (48 core clocks without a clock
       toggle), CNT_CLKLOSS counts 1 and the reset restarts the link,
       which returns to down about 96 core clocks later without a second
       count. If the reset comes first, the loss is counted only if the
       clock still toggled after the restart's first 48 core clocks.
       Either way LINK_STATUS bit 0 (or 4) reads 1 until the link is down
       again.
     - top_meet_link_reset_loss, in part: link A reset at 12 points from 110
       core clocks before card A's clock stops to 200 after. CNT_CLKLOSS_A
       reads 1 when the reset is more than 48 clocks from the stop and 0 when
       it is closer (points within 8 clocks of 48 are not judged).
       LINK_STATUS bit 0 reads 1 just after the reset and 0 8 us later, and
       the return to down is not timed
   * - Link reset while the link is relocking (after a clock loss or a
       slip, before LINK_STATUS shows it valid)
     - The relock starts again from the beginning. The antennas become
       valid no earlier than one full relock after the reset.
     - top_meet_link_reset_relock: link A reset at seven points from about
       2 to 8 us into a relock after a clock loss. After each, the card
       becomes valid no sooner than a full relock less one hop, the full
       relock being measured on two resets of the valid link. A relock
       after a slip is not tested
   * - A slip and a clock loss on one card. Stimulus: card B six samples
       late (at the edge of the tolerated skew) stops its clock, so it
       slips within a sample
     - A slip seen after seven core clocks without a clock toggle is taken
       as the clock loss. CNT_CLKLOSS_B counts 1 and CNT_SLIP_B does not
       change.
     - top_meet_link_slip_loss: card B stops its clock at 24 phases one core
       clock apart, and every time CNT_CLKLOSS_B reads 1 and CNT_SLIP_B 0.
       Whether each stop slipped first is not observed
   * - A card's stream moves by whole samples while its clock runs on in
       phase, within the tolerated skew (card B's framing restarted three
       samples later at one of its hop markers)
     - The lock drops at the second marker error, the misplaced marker
       three samples after the missing one (see Link timing). The card is
       invalid until it has relocked on its markers within 1 ms, and then
       its samples leave on their own hop index at the same latency. No
       slip or clock loss is counted.
     - top_link_marker_shift: card B is invalid within two hops, valid
       again within 1 ms and from then on, and all sixteen antennas are bit
       exact at the same latency, with nothing flagged. No sample of the
       moved stream reaches the datapath. In the hop in which the card goes
       invalid its samples are the stimulus until they turn zero for the
       rest of the hop. CNT_FRAME_ERR_B reads 2 (the two marker errors) and
       still 2 30 hops later, and the slip and clock-loss counters read 0.
       A move inside a hop is tested only in the link unit testbench
   * - A card's clock and lines stop for less than 45 core clocks while its
       sampling runs on, so its stream resumes whole samples ahead of the
       receiver's hop index, and the card's lag behind the other card and
       the pause add up to no more than six samples
     - No clock loss is counted. The supervisor restarts the link when the
       clock is back, and the card relocks as for a moved stream.
     - top_link_short_stop: card A stops for 12, 24 and 36 core clocks from
       the word boundary of a hop marker, for 24 core clocks from the fifth
       sample after a marker and for 36 core clocks from the fourteenth,
       across the next marker. After each stop the card is invalid within
       two hops, valid again within 1 ms and from then on, and bit exact at
       the same latency, and no sample of the resumed stream reaches the
       datapath, as above. CNT_FRAME_ERR_A does not change between two
       reads 20 hops apart after the relock, and CNT_CLKLOSS_A and
       CNT_SLIP_A read 0. The number of frame errors at each stop is not
       checked. A pause shorter than a sample is not tested, because the
       testbench stops a card for whole samples only
   * - Core reset while card A is absent
     - The core aligns to card B shifted by AB_OFFSET. Card A returns at
       the same sample mapping and latency.
     - top_card_skew: two alignments, latency within one core clock plus
       the offset error across the core reset

Eigen domain
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Requests
     - Outcome
     - Test
   * - Eigen reset (COMMAND bit 1) during a covariance readout or a solve
     - From the next hop every band passes through. The vector set being
       computed is dropped, and nulling returns at the hand-over of the
       first window whose readout starts after the reset. A reset whose
       request clock is two or more core clocks before the boundary into
       window ``j`` keeps the readout of window ``j - 1``, and nulling
       returns in window ``j + 1``. One whose request clock is one clock
       before that boundary or later loses it, and nulling returns in
       window ``j + 2``.
     - top_eigen_reset: resets at position 10 of window 3 and position 35
       of window 6, pass-through and return bit exact with the model
   * - Eigen reset and the late-solve counter
     - A set lost to the reset is not counted as late.
     - top_eigen_reset: CNT_LATE_SOLVE reads 0 after both resets
   * - Eigen reset in the first hop of a window, where a new vector set
       is applied (COMMAND bit 1 written so that it lands at window
       position 0)
     - The reset wins. The new set is used for that one hop at most (not
       at all if the reset takes effect in the clock the set would be
       applied), and every band passes through from the next hop.
     - top_meet_eigen_boundary: 13 eigen resets swept over 24 core clocks
       around the first hop of a window. A reset that takes effect in that
       hop leaves the new set unused, one that takes effect in the next hop
       lets it be used for the first hop only, and every band passes through
       for 64 hops after the reset, bit exact with the model
   * - Eigen reset and an SPI access
     - The register port is not affected.
     - top_resets: ID read as the first access after the eigen reset
   * - ITERATIONS write and a solve in progress
     - The solve of window ``k`` uses the count in force in window
       ``k + 1``, sampled at its boundary.
     - top_meet_eigen_iterations: ITERATIONS alternated between 3 and 1 by
       writes at window positions 24, 32, 44 and 56, bit exact with the
       model, which applies each count to the solve of the window before

Capture
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Requests
     - Outcome
     - Test
   * - Arm while idle or stopped
     - The capture is armed and starts writing. Capture memory reads
       return the error word until it stops again.
     - top_capture: a second capture armed after the first is read back
       and matches the model
   * - Arm while armed or running
     - Ignored. The capture goes on as before.
     - top_meet_capture_triggers, in part: a second arm 140 hops into an
       armed capture leaves it armed, and a trigger after it is taken at
       once, so the pre-trigger count did not restart. The memory words match
       the model. An arm while running is not tested
   * - Arm and trigger in one COMMAND write (0x00000030)
     - The capture arms and takes the trigger, held until the pre-trigger
       count has been written, as for a trigger after the arm.
     - top_meet_capture_triggers: 0x30 with a pre-trigger count of 1,900
       stops the capture with CAPTURE_TRIGGER 1,900 samples after the sample
       presented at the write, to within three samples
   * - Trigger while idle, running or stopped
     - Ignored.
     - top_meet_capture_triggers: while idle, a register trigger and a
       trig_in pulse leave CAPTURE_STATUS and CAPTURE_TRIGGER at 0. While
       running, a second register trigger about 16 samples after the first
       does not move CAPTURE_TRIGGER. While stopped, a register trigger and
       trig_in leave the state at 3 and CAPTURE_TRIGGER unchanged
   * - Trigger before the pre-trigger count ``P`` has been written since
       the arm (for example P = 2,000 and a register trigger one hop after
       the arm)
     - Held, and taken with the first sample after ``P`` samples have been
       written. CAPTURE_TRIGGER reports that sample.
     - top_meet_capture_triggers: a register trigger five hops after the arm,
       with the pre-trigger count raised from 100 to 1,900 in between, is
       held, and CAPTURE_TRIGGER is 1,900 samples after the arm's sample, to
       within three samples. The 0x30 write above is held in the same way
   * - Trigger from a source whose CAPTURE_CTRL enable bit is 0
     - Ignored.
     - top_meet_capture_triggers: with only trig_in enabled, a register
       trigger leaves CAPTURE_STATUS at 1, and the trig_in pulse that follows
       sets CAPTURE_TRIGGER to its own sample, to within three samples
   * - Several triggers while armed
     - The first one taken decides the trigger sample. Later ones are
       ignored.
     - top_meet_capture_triggers, in part: of a register trigger, a trig_in
       pulse and a second register trigger, the first sets CAPTURE_TRIGGER.
       The later two reach a running capture, and the trig_in pulse falls
       within a sample of the first, so triggers held together before ``P``
       is reached are not tested
   * - Capture memory read while armed or running
     - Returns the error word and increments CNT_SPI_ERROR.
     - top_capture: ``while_armed`` reads 0xBAD0BAD0 and CNT_SPI_ERROR
       reads 1. While running: top_meet_capture_triggers, a read between
       two CAPTURE_STATUS reads of 2 returns 0xBAD0BAD0 and CNT_SPI_ERROR
       then reads 1
   * - CAPTURE_CTRL write while armed or running
     - Takes effect at once, because the capture does not hold its
       settings at the arm. A new source mixes the two streams and a new
       ``P`` moves the trigger position. CAPTURE_CTRL must only be
       written while the capture is idle or stopped.
     - top_meet_capture_triggers: the pre-trigger count raised from 100 to
       1,900 while armed moves the trigger to 1,900 samples after the arm. A
       source change from input to output 40 hops into a running capture
       leaves position 100 matching the input stream and position 1,800 the
       output stream, whose numbering is taken from a second, plain output
       capture
   * - CAPTURE_PAGE write between capture memory reads
     - Each read shows the antenna selected in its request clock.
     - top_capture: antennas 3 and 12 of one capture read back with a
       CAPTURE_PAGE write between the bursts
   * - Capture memory read while idle (no capture since the last reset)
     - Returns memory contents that are not defined, not the error word.
     - top_meet_capture_triggers: four words read before any capture are not
       the error word, and CNT_SPI_ERROR reads 0
   * - Core soft reset during a capture
     - The capture returns to idle and CAPTURE_TRIGGER to 0. The memory
       contents are not defined afterwards.
     - top_meet_reset_core_contents: CAPTURE_STATUS reads 2 and
       CAPTURE_TRIGGER a sample number before the reset, and both read 0
       after it

Link training
~~~~~~~~~~~~~

Every training that these tests run to its end is judged in the same way.
The map read back must agree with the eyes that the testbench built, PAIR
and TRAIN_STATUS must equal the model's decision and commit on that map,
and every kept point must lie within the distance of its eye centre that
the decision rule allows for its case.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Requests
     - Outcome
     - Test
   * - Training start while a scan or a delay command of the same card
       runs
     - Refused. CNT_TRAIN_REFUSED counts once, TRAIN_STATUS bits 31:29 do
       not count it, and the command in progress ends as it would have
       without the start.
     - top_meet_train_start_busy, in part: starts 60 and 160 us into a scan
       of card A are both refused. CNT_TRAIN_REFUSED_A reads 2 and
       TRAIN_STATUS shows busy with one start counted, and the scan is
       judged when it ends. A start during a delay command is not tested
   * - Training start while the card has no clock (supervisor in DOWN) or
       while its rx domain is in reset (RESTART), with pattern mode on
     - Refused and counted, and the crossing is not touched. Pattern mode
       stays on, the supervisor goes to PATTERN once the clock is back and
       RESTART has ended, and a start after that is accepted.
     - top_train_refused: pattern on written while card A's clock is
       stopped sets TRAIN_STATUS bit 0, and a start then is refused and
       counted with LINK_STATUS bits 2:0 clear. A start after the clock's
       return is taken and judged. top_meet_train_link_reset: starts
       stepped across the return of card A's clock are refused and counted
       when the logged supervisor state is DOWN or RESTART and taken when
       it is PATTERN. Starts less than three core clocks from a state
       change are not judged. The crossing itself is not observed
   * - Training start without pattern mode
     - Refused and counted. The link and its antennas are not affected.
     - top_train_refused: a start in normal operation is refused,
       CNT_TRAIN_REFUSED_A reads 1, TRAIN_STATUS shows neither busy nor a
       start, and card A stays bit exact
   * - Pattern on and training start in one write (0x3), or pattern off
       written with either of them (0x5 to 0x7)
     - With 0x3 the mode turns on first, so the start is refused and
       counted unless the supervisor was already in PATTERN. Pattern off
       wins over both: the mode ends, and a start in the same write is
       refused and counted.
     - top_meet_train_same_write: 0x3 in normal operation turns pattern
       mode on and its start is refused and counted. 0x3 with the
       supervisor already in PATTERN starts a scan, which is judged. 0x7,
       then 0x5 and 0x6 (each after a pattern-on write) end pattern mode,
       and CNT_TRAIN_REFUSED_A counts the starts of 0x7 and 0x6
   * - Pattern off while a scan runs
     - The scan ends as aborted. Nothing is committed and the maps read 0.
       The supervisor goes through RESTART to LOCKING, the restore puts
       every pair at its committed delay, and once the card sends normal
       data the link relocks within 1 ms at the same latency.
     - top_meet_train_off_scan, in part: pattern off 150 us into card A's
       second scan ends it aborted with pattern mode off. PAIR reads the
       values of the first training and the maps read 0. Switched back
       right after the write, the card is valid within 1 ms and bit exact.
       The supervisor's path and the restore are seen only through that
       relock
   * - Clock loss, link reset or core reset while a scan runs
     - The scan ends as aborted with the committed values kept. After a
       clock loss or link reset the supervisor returns to PATTERN. A core
       reset also ends pattern mode, so the link relocks with the committed
       delays within 1 ms.
     - top_train_abort, in part: a 40 us stop of card A's clock, a link A
       reset and a core reset, each 150 us into a scan. Each scan ends
       aborted, PAIR reads the committed delays, lags and held-invalid
       flags it read before the scan, and the maps read 0. Pattern mode
       stays on after the clock stop and the link reset and is off after
       the core reset, and the card is valid within 1 ms of its return to
       normal data. The supervisor state after the abort is not read.
       top_train_resets repeats the link and core resets in a scan (see
       Resets and accesses for the read after each)
   * - Training start and a link reset (COMMAND bit 2 or 3) of the same
       card, with the start's request clock before, during or after the
       restart
     - A start before the reset is accepted and ended as aborted by it. A
       start whose request clock falls while the supervisor is in RESTART
       is refused and counted. A start once the supervisor is back in
       PATTERN is accepted and completes, and no second scan follows.
     - top_meet_train_link_reset, in part: over one SPI port a start cannot
       share a clock with a link reset, so SCLK runs at 250 MHz (outside
       the interface timing) to bring them close. A start written just
       before a link A reset is taken and ends aborted. A start that
       follows a link reset at 13 gaps from 5 ns to 0.7 us steps its
       request clock through the RESTART. Starts in RESTART are refused
       and counted and those in PATTERN are taken, by the logged supervisor
       state, and starts less than three core clocks from a state change
       are not judged. A last start 0.7 us after a reset completes and is
       judged, and TRAIN_STATUS reads the same 50 us later, so no second
       scan followed
   * - A result and an abort of the same command in the same core clock
     - The abort wins. TRAIN_STATUS shows aborted and nothing is committed.
     - none
   * - LINK_DELAY_SET outside pattern mode, with the supervisor not in
       PATTERN, while a command of the card runs, or with pair 5 to 7
     - Rejected. IRQ_STATUS bit 5 is set, CNT_REJECTED counts once and no
       delay moves. Inside pattern mode and with no command running the
       write is accepted: TRAIN_STATUS shows busy, then done with bit 6,
       and PAIR bits 6:0 read the written delay.
     - top_meet_train_delay_set, in part: writes in normal operation, with
       pair 5 and during a scan are rejected and CNT_REJECTED reads 1, 2
       and 3. After the first, IRQ_STATUS bit 5 is set and PAIR_A_0 still
       reads 11. In the pattern state tap 13 on pair 0 is taken
       (TRAIN_STATUS done with bit 6, PAIR_A_0 reads 13), the training that
       follows clears bit 6, and tap 3 on pair 2 after it reads back with
       bit 6 set. A write for card B, not in pattern mode, leaves PAIR_B_4
       at 29. A write with the mode on and the supervisor out of PATTERN is
       not tested, and the busy bit of a delay command is not read
   * - LINK_DELAY_SET in pattern mode and a loss of the card's clock around
       the write
     - A write whose request clock comes two or more core clocks after the
       supervisor left PATTERN is rejected and counted. A write taken as
       the supervisor leaves PATTERN, or a delay command still running when
       the clock stops, ends as aborted and commits nothing. A command that
       completes before the clock stops ends as done with the delay
       committed. The supervisor returns to PATTERN once the clock is back.
     - top_meet_train_delay_clock_loss: card A's clock stop stepped 3 ns
       at a time across the request clock and one core clock at a time
       across the command, TRAIN_STATUS_A, CNT_REJECTED and PAIR_A_p judged
       after each point against the clocks in which the clock stopped and
       the supervisor left PATTERN
   * - PRBS_ERR clear (any write) and an add to the same counter
     - As for the other counters, an add in the commit clock or later is
       kept and an earlier one is cleared.
     - top_meet_train_counter_clear: 28 clears of PRBS_ERR_A_1 whose last
       SCLK edge is stepped one core clock at a time across single bit
       errors on data pair 1 in pattern mode. Each is followed by a read of
       1 when the add came in the commit clock or later and 0 when it came
       earlier
   * - Errors while a command runs or outside pattern mode
     - Acknowledged and not added. PRBS_ERR keeps its value.
     - top_train_error_rate: PRBS_ERR cleared before a second scan reads 0
       after it, and cleared after the return to normal data reads 0
       120 hops later
   * - BB_PATTERN write whose request clock falls in a core reset
     - Dropped, like any write. BB_PATTERN keeps the value it had before
       the reset, and the baseband link carries data or pattern by it once
       the reset has ended.
     - top_meet_train_bb_pattern_reset, in part, with SCLK at 250 MHz as
       in top_meet_reset_core_fast, because at the specified timing no
       write reaches the core before a core reset ends. A write of 1
       follows a core reset at 12 gaps from 5 to 200 ns. Those that reach
       the core in the reset read back 0 and leave data on the baseband
       pins, and later ones land and the nine pairs carry PRBS-7 until the
       bit is cleared. The value held before each reset is 0. A held 1 is
       kept through a core reset in top_bb_pattern
   * - BB_PATTERN set and cleared in mid-traffic
     - The baseband pairs switch at a word boundary. When the bit clears,
       output samples resume on the right hop index at the same latency.
     - top_bb_pattern, in part: BB_PATTERN set for 40 us. Every 48-bit
       block at the baseband pins from the sixth word after the write to
       the clearing write is PRBS-7 with all nine pairs equal, and no
       pattern appears while the bit is clear. From three samples after
       the clearing write every output sample arrives, bit exact on its hop
       index and at the same latency. The boundary of the switch into the
       pattern is not observed
   * - Training of card A while card B is trained or flows
     - The cards are independent. A start of one card never refuses,
       aborts or delays the other, and card B's samples stay bit exact.
     - top_train_skew, in part: card B is put in pattern mode and started
       20 us into card A's scan. Neither start is refused, card B shows
       busy at once, both trainings are judged, and card B is bit exact
       until its own pattern mode. The single-card training tests keep the
       other card bit exact throughout. Whether one card's scan delays the
       other's is not measured

Resets and accesses
~~~~~~~~~~~~~~~~~~~

An access at the specified SPI timing cannot fall inside a core soft reset
(see SPI protocol), so the rows for a read or write during a core reset are
tested with SCLK out of specification. top_meet_reset_core_fast runs reads
at 100 MHz and writes at 250 MHz with 5 ns lead, lag and gap.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Requests
     - Outcome
     - Test
   * - A read whose request clock falls in a device or core reset
     - Returns the error word. CNT_SPI_ERROR counts it if the master
       clocks out its first bit after the reset has ended. Within two core
       clocks of the end either can happen.
     - top_spi_handshake: ``during_rst_n`` and a read timed one clock
       before the end of rst_n return 0xBAD0BAD0. Core soft reset:
       top_meet_reset_core_fast, SCLK out of specification. Reads that
       reach the core before the reset ends return 0xBAD0BAD0, and later
       ones with a stall before the turnaround return VERSION.
       CNT_SPI_ERROR reads 1 when the error word's first
       bit leaves two or more clocks after the end and 0 when it leaves
       two or more clocks before
   * - A write whose request clock falls in a device or core reset
     - Dropped. It is not carried out when the reset ends.
     - top_spi_handshake: THRESH_ON written while rst_n is held low reads
       0xA0 afterwards. Core soft reset: top_meet_reset_core_fast, SCLK
       out of specification. CAPTURE_PAGE and FORGET_SHIFT writes that
       reach the core before the reset ends are dropped and later ones land
   * - An access whose request clock is the first or second clock after a
       reset ends
     - Carried out normally.
     - In part. top_spi_handshake: reads timed to reach the core in the
       clock the device reset ends and the clock after return VERSION, and
       top_resets and top_train_resets time a read to the first clock after
       rst_n. After link, eigen and core resets a read at the specified
       SCLK reaches the core 11 to 12, 28 to 30 and 30 to 31 clocks after
       the reset ends at the earliest, so the first two clocks are not
       reached. Those reads in top_resets and top_train_resets return
       their values
   * - Core soft reset and the register contents
     - The configuration registers and IRQ_ENABLE keep their values. The
       counters, IRQ_STATUS and the capture state clear.
     - top_resets and top_card_skew: the 64-hop window and two iterations
       written before the core reset stay in force, window by window as
       in the model. top_forgetting_resets: FORGET_SHIFT 7 stays in force
       and reads back after the core reset. Counters and IRQ_STATUS:
       top_meet_reset_core_contents, where CNT_FRAME_ERR_A, CNT_REJECTED
       and CNT_SPI_ERROR read 1 before and 0 after, IRQ_STATUS reads 0
       with irq_n released, and the nine RW registers read back keep
       their values, IRQ_ENABLE and AB_OFFSET among them
   * - COMMAND write with bit 0 (core soft reset) and other bits set
     - The core reset covers every other action. The eigen and link resets
       are carried out as part of it, and an arm or trigger is lost. The
       other bits of the write are not issued on their own, so the counters
       read 0 after it as after a plain core reset.
     - top_meet_reset_core_contents, in part: 0x3F while armed leaves
       CAPTURE_STATUS and CAPTURE_TRIGGER at 0 and both links restart within
       a hop of the core reset, and 0x31 while idle leaves CAPTURE_STATUS at
       0 150 hops later. Once the core has realigned and both cards are
       valid again, CNT_SLIP_A to CNT_SPI_ERROR read 0 20 hops after the 0x3F
       write. top_reset_core_link_bits: 0x01, 0x05, 0x09, 0x0D and 0x3F
       written in turn with both cards valid and nothing flagged. Each
       realigns with the AB_OFFSET kept through the reset, CNT_SLIP_A to
       CNT_FRAME_ERR_B read 0 20 hops later, and every alignment is bit
       exact at the same latency. A plain core reset restarts the links in
       the same way and resets the eigen domain, so those bits are not told
       apart
   * - Link or eigen reset and an SPI access
     - The register port is not affected.
     - top_resets: ID and VERSION read right after each link and eigen
       reset. top_forgetting_resets: FORGET_SHIFT reads 7 right after each
