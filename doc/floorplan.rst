Floorplan
=========

The datapath runs from the front-end links on the left side of the die to
the baseband link on the right, and the units are placed in that order.
``syn/floorplan.py`` runs as nextpnr's pre-place script and constrains
the logic, LUT RAM, block RAM and multipliers of each unit to one of five
regions. Three of them cover every row and a range of columns, and they
overlap. The fourth is a small box at the top of the die for the SPI port,
next to its pins in bank 0, and the fifth a larger box around it for the
register file. Cells with fixed sites (PLL, edge-clock cells, clock buffers
and I/O logic) are left free. The capture buffer, clock and reset logic and
the top-level register stages have no region. Their configuration and status buses pass two register stages in
the top level, and so do the capture buffer's input streams, so the placer
can put them wherever there is room.

The device
----------

The LFE5U-85F has logic in columns 2 to 124 and rows 2 to 93. Block RAM and
multipliers are not columns on this device but rows across the whole die,
with sites at fixed columns in each row. nextpnr's device database gives:

.. list-table::
   :header-rows: 1

   * - Site
     - Rows
     - Sites a row
     - Device
   * - DP16KD
     - 22, 46, 70, 82
     - 52
     - 208
   * - MULT18X18D
     - 10, 34, 58
     - 52
     - 156
   * - TRELLIS_COMB (LUT4) and TRELLIS_FF
     - the other rows
     -
     - 83,640 each

A region defined by columns therefore gets a share of every block RAM and
multiplier row.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Units
     - DP16KD sites
     - MULT18X18D sites
   * - left
     - 0 to 88
     - front end with both link trainers, both analysis banks,
       antenna-to-band corner turn, band detector, covariance accumulator
     - 148, at 37 columns from 4 to 87
     - 114, at 38 columns from 4 to 88
   * - centre
     - 30 to 116
     - projection, eigen solver and its crossings
     - 152, at 38 columns from 31 to 116
     - 114, at 38 columns from 31 to 115
   * - right
     - 50 to 126
     - band-to-antenna corner turn, both synthesis banks, transmitter
     - 124, at 31 columns from 51 to 120
     - 93, at 31 columns from 50 to 119
   * - spi
     - 44 to 76, rows 0 to 12 only
     - SPI port, with the MISO register and its output enable
     - none
     - 14, at 14 columns from 44 to 74, all in row 10
   * - control
     - 40 to 80, rows 0 to 28 only
     - register file
     - 18, at 18 columns from 40 to 80, all in row 22
     - 18, at 18 columns from 40 to 79, all in row 10

Use on the committed seed
-------------------------

The routed run is seed 1 of ``make release`` on a clean clone of ed34a7c
(``runs/pnr-23-release-3.0-run7.md``). ``scripts/floorplan_use.py``
counts the cells of each region's own units against the sites the region
holds:

.. list-table::
   :header-rows: 1

   * - Region
     - LUT4
     - FF
     - DP16KD
     - MULT18X18D
   * - left
     - 25,787 of 59,160
     - 25,649 of 59,160
     - 71 of 148
     - 68 of 114
   * - centre
     - 11,000 of 59,160
     - 7,420 of 59,160
     - 10 of 152
     - 22 of 114
   * - right
     - 8,210 of 51,000
     - 10,031 of 51,000
     - 22 of 124
     - 36 of 93
   * - spi
     - 72 of 2,640
     - 159 of 2,640
     - none
     - 0 of 14
   * - control
     - 3,344 of 8,200
     - 1,133 of 8,200
     - 0 of 18
     - 0 of 18

Because the regions overlap and one unit with block RAM (the capture
buffer) has none, the sites inside a region are shared. Counting every
cell that sits there:

.. list-table::
   :header-rows: 1

   * - Region
     - LUT4
     - FF
     - DP16KD
     - MULT18X18D
   * - left
     - 64%
     - 61%
     - 72%
     - 78%
   * - centre
     - 64%
     - 62%
     - 71%
     - 81%
   * - right
     - 62%
     - 61%
     - 73%
     - 82%
   * - spi
     - 64%
     - 62%
     - none
     - 7%
   * - control
     - 68%
     - 62%
     - 39%
     - 28%

The units without a region settled here:

.. list-table::
   :header-rows: 1

   * - Unit
     - Columns (median)
     - Rows (median)
     - Block RAM
   * - capture buffer
     - 6 to 120 (68)
     - 15 to 73 (48)
     - 43

The register file, with the training registers and error counters, had
3,194 LUT4 on 8aa0de8. On 23ede0e 2,137 LUT4 carried its names and 4,519
LUT4 top-level names after flattening, and on ed34a7c 3,344 and 3,287, so
the split between the two moves from one netlist to the next. Without a region it spread from column 7 to 77 and down to row
57 in release 3.0's first run (d61bd14, ``runs/pnr-11-release-3.0.md``),
and its read word and range checks carried 6 to 8 ns of routing
(``runs/pnr-12-delay-write.md``). In the control region it sits in columns
39 to 79 and rows 2 to 28. On 4af51aa its read word, from an event
counter through the read multiplexer into the acknowledge word, ended seed
1's worst core path at 0.759 ns of slack, 8.18 ns of it routing
(``runs/pnr-21-release-3.0-run6.md``); on seed 1 of ed34a7c the same kind
of path keeps 1.447 ns, behind card B's tap map read word (1.177 ns, 8.38
ns of routing, ``runs/pnr-23-release-3.0-run7.md``). The SPI port sits in
columns 44 to 63 and rows 3 to 17.

On seed 1 of ed34a7c six constrained cells sit just outside their regions,
three of the control region and three of the spi region. We take them
to have been displaced by the placer's refinement, which checks the region
only of the cell it moves (``runs/pnr-09-hold-skew.md``), but did not
confirm it for these cells. On 8aa0de8 there were nineteen, sixteen of the
register file and three of the SPI port.

To repeat the count on another routed design (it asks nextpnr-ecp5 for the
device's sites, so the tool must be installed):

.. code-block:: text

   python3 scripts/floorplan_use.py build/pnr/seed1/routed.json

Why the boundaries sit where they do
------------------------------------

The order of the regions follows the pins, which the pilot boards fix:
front-end links on the left (banks 6 and 7), baseband link on the right
(bank 3). The projection takes the centre because its band vectors arrive
from the analysis side and leave for the synthesis side, and the paths
across the die have their own pipeline registers. The eigen solver shares
the centre.

The column values were set by hand when the regions were introduced, and
widened once in release 3.0. The left region carries the most logic of its
own: the front end, both analysis banks, the detector and the covariance
accumulator, with 25,750 LUT4 and 68 multipliers. The front end with its
two link trainers has 8,818 LUT4 (2,924 in release 2.0) and the covariance
accumulator 8,092. With the trainers the design fills 63% of the device's
LUT4 sites against 54% in release 2.0, and the routing took 70 minutes to
over three hours a seed instead of 42 to 51 minutes. A congestion map of
router2 (``runs/pnr-13-register-region.md``) put the overused wires where
the left and centre regions overlapped, and the centre region's units sat
against its right edge at column 96 with 71 to 88% of the LUT sites there
in use, against 40 to 60% to the right of it. So the left region now ends
at column 80 (was 72) and the centre region at column 110 (was 96), and
the projection and solver moved right (solver median column 103). On the
same netlist the seed that had routed slowest finished in 71 minutes
instead of staying unrouted after more than three hours.

The routing time follows the placement's wire length closely. Placed
again without routing, the four seeds of 4af51aa have a half-perimeter
wire length (``scripts/congestion.py``) of 617,694, 629,372, 650,704 and
680,892 tile lengths, in the same order as their routing in the sixth
release run of 3.0: seed 1 routed in under two hours, seeds 2, 3 and 4
kept 33, 250 and 2,017 overused wires after about 4.3 hours
(``runs/pnr-22-routing-demand.md``). Nearly all of the difference between
seeds lies in nets longer than 20 tiles, and 86% of the wire length is
inside one unit: with 80% of the multipliers and 70% of the block RAM in
use, a unit's multipliers and block RAM sit far apart in their rows. Of
eight floorplans placed on the same netlist, only wider regions gave
less wire on every seed (2.8, 2.2, 4.8 and 1.2% less), so the left region
now ends at column 88 (was 80), the centre region spans columns 30 to 116
(was 36 to 110) and the right region starts at column 50 (was 56). A
region for the capture buffer, for the transmitter next to its pins, per
unit boxes taken from the best seed, or rows for the projection, solver
and synthesis banks each gave more wire. The overlaps (columns 30 to 88
between left and centre, 50 to 116 between centre and right) let a unit
near a boundary use block RAM and multiplier sites on both sides of it.

The control region covers the top of the die from column 40 to 80 and
down to row 28, around the SPI port. It holds the register file's 3,395
LUT4 at 41% of its LUT4 sites, leaving room for the front end and detector
cells that share it.

The spi region spans the columns of the port's pins (56 to 65 in row 0)
with room on either side, and its ten logic rows hold 2,640 LUT4 sites,
far more than the 72 LUT4 and 159 FF of the port. It overlaps the top of
the other regions, and their units and the port together fill 71%
of its LUT4 and 60% of its FF sites. Before it existed the port followed
the register file down to rows 66 to 81 (ceb1a8c,
``runs/pnr-05-closed.md``).

Before these runs, three other floorplans were placed (seed 1, placement
only) with the netlist of the parent of 3b70a31, in which the smaller units
had just been merged:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Result
     - Record
   * - no regions, static placer
     - 66.73 MHz estimated, 1,070 failing endpoints, the projection spread
       from column 3 to 103
     - ``runs/pnr-05-closed.md``
   * - no regions, HeAP placer
     - 57.45 MHz estimated
     - ``runs/pnr-05-closed.md``
   * - one tight region per unit, sized to its block RAM and multiplier
       rows
     - no legal placement within 40 minutes with the static placer, a
       carry chain that HeAP could not place
     - ``runs/pnr-05-closed.md``
   * - the three regions, routed, on ceb1a8c
     - every clock met on all four seeds
     - ``runs/pnr-05-closed.md``
   * - the three regions and the spi region, routed, on fe19a3b
     - every clock met on all four seeds
     - ``runs/pnr-06-release.md``
   * - the same with the MISO register and its enable held in the spi
       region, routed, on 70437b3
     - every clock met on all four seeds
     - ``runs/pnr-08-release-2.0.md``
   * - block RAM feeders held out of the rows above the block RAM rows, on
       the release 2.0 netlist (173cef3, b1c1f94)
     - every clock met on all four seeds, ``clk_core`` tolerating 0.391 ns
       of clock skew or more, at least 0.821 ns of core setup slack
     - ``runs/pnr-09-hold-skew.md``
   * - the same with the link trainers (d3a02af)
     - 0.313 ns of core setup slack on seed 4, seeds 1 to 3 not routed
       after 80 minutes, so not kept
     - ``runs/pnr-10-training-first.md``
   * - the regions of 70437b3 with the link trainers, routed, on d61bd14
     - every clock met on seeds 1 and 4, with 0.166 and 0.088 ns of core
       setup slack, seeds 2 and 3 stopped after about two hours of
       routing
     - ``runs/pnr-11-release-3.0.md``
   * - the same, register file in the control region, on 24bb392
     - seed 1 fails by 0.290 ns (card B's training control), seeds 2 to
       4 stopped after about 3.6 hours of routing
     - ``runs/pnr-13-register-region.md``
   * - left region to column 80, centre region to column 110, on d4cc844
     - every clock met on seeds 1 and 2 with 0.472 and 0.129 ns of core
       setup slack, seed 2 routed in 71 minutes
     - ``runs/pnr-14-release-3.0-run2.md``
   * - a box for the band detector (columns 52 to 84, rows 20 to 52), on
       d314ee1 and f6846c5
     - the static placer's strict legalisation did not end on any of the
       four seeds (stopped after 68 and 52 minutes, where it otherwise
       takes seconds), so the box was taken out again
     - ``runs/pnr-16-release-3.0-run3.md``
   * - the regions of d4cc844 with the detector's slot enables from
       flip-flops and the tap map address registered beside each card, on
       8aa0de8
     - every clock met on all four seeds with 1.075, 0.766, 0.318 and
       1.612 ns of core setup slack, every seed routed in 49 to 106
       minutes
     - ``runs/pnr-16-release-3.0-run3.md``
   * - the same regions with the eigen crossing's apply comparison a clock
       ahead and a core reset copy for each card's training control, on
       23ede0e
     - every clock met on all four seeds with 1.094, 1.268, 1.431 and
       1.197 ns of core setup slack, 121 to 214 minutes of routing a seed
       on a shared machine
     - ``runs/pnr-18-release-3.0-run4.md``
   * - left region to column 88, centre 30 to 116, right from column 50,
       placed without routing on the netlist of 4af51aa
     - 2.8, 2.2, 4.8 and 1.2% less wire than the regions of d4cc844 on
       seeds 1 to 4 (600,350 to 672,812 tile lengths); routed on ed34a7c,
       seeds 1 to 3 met every clock with 1.177, 1.339 and 0.871 ns of core
       setup slack in 93 to 170 minutes of routing, seed 4 was unfinished
       after 3.1 hours
     - ``runs/pnr-22-routing-demand.md``, ``runs/pnr-23-release-3.0-run7.md``
   * - the same regions with fewer constant-net sinks, on 6c8b850
     - seed 4 routed in 117 minutes with about the wire of ed34a7c's
       unfinished seed 4, but missed the core clock by 0.274 ns on the
       first analysis bank's hop enable; seed 2 met every clock with
       1.625 ns of core setup slack
     - ``runs/pnr-24-release-3.0-run10.md``
   * - the same with the filter banks' per-hop enables from a registered
       first-pair flag, on 3e8bf8f
     - seeds 1 and 4 met every clock with 0.775 and 1.571 ns of core
       setup slack in 94 and 64 minutes of routing, seeds 2 and 3 (the
       most wire) unfinished when stopped
     - ``runs/pnr-25-release-3.0-run11.md``

The regions otherwise stayed, and the failing paths were fixed in the RTL
instead. Within a region the static placer spreads each unit over the
whole area, as ``runs/pnr-03-endpoints.md`` found. On seed 1 of ed34a7c
the two analysis banks cover columns 3 to 87 and rows 9 to 93 between
them.

Constant nets
-------------

nextpnr-ecp5 drives every input tied to 0 or 1 from one LUT each, so its
two constant nets reach every part of the die. On ed34a7c they had 2,332
routed sinks, and with router1's debug output on seed 2 of 4af51aa the
constant-zero net led the arcs rerouted in the last hours of routing, its
sinks in the multiplier rows (``runs/pnr-22-routing-demand.md``). Two
measures leave 1,439 on seed 2 of 6c8b850:

- Each multiplier block of ``fb_mult`` drives SIGNEDA/B and SOURCEA/B from
  two LUTs of its own (``tie_high_lut``, ``tie_low_lut``), which the placer
  puts beside it. That takes 472 sinks off. CE0, CE1 and RST0 stay on the
  constant nets, because the two multipliers of a DSP slice share them.
  With a pair of LUTs per block for those pins too, no two blocks had the
  same nets on them and the static placer's legalisation did not end on
  any seed (7b08808). CLK1 is tied to the block's clock, which none of its
  registers selects, but nextpnr then routes CLK2 from the constant-zero
  net instead, so that gains nothing.
- A carry chain whose carry-in is the constant 0 starts with a feed-in
  cell that nextpnr's packer adds, whose first half passes its A input,
  tied to the constant-zero net, into the carry. The floorplan script sets
  the INIT of those 429 halves to 0 and frees A. In the CCU2C the
  carry-out of a half is the carry-in where its LUT4 is 1 and its LUT2
  (the low four INIT bits) where it is 0, so with every bit 0 the
  carry-out is 0 for any input, as it was with A at 0. The 255 feed-ins
  of a carry-in of 1 keep their route, since no INIT gives a carry of 1
  whichever level an unrouted input reads. The script fails the run if it
  finds no such feed-in, so a change of the packer's naming cannot leave
  them unseen.

What is left on the constant nets is the multipliers' CE0, CE1, RST0 and
CLK2 (124 each), the unused address inputs of the LUT RAMs (505), the
feed-ins of a carry-in of 1 and a few flip-flop and clock-cell pins. The
effect on routing is in ``runs/release-3.0-run10.md``: seed 4, with about
as much wire as ed34a7c's seed 4, routed in 117 minutes instead of
staying unfinished after 3.1 hours.

Placement
---------

The picture is seed 1 of ed34a7c. ``make pnr`` draws the same picture of
every routed seed (``placement.png`` in the seed's folder).

.. image:: ../runs/pnr-23-placement-seed1.png
   :alt: Placement of ed34a7c, seed 1, one colour per unit

Column 0 is on the left and row 0 at the top, four pixels a tile
(``scripts/placement_png.py``). The colours are: front end red, analysis
banks green, antenna-to-band corner turn yellow, detector orange,
covariance accumulator blue, eigen crossing purple, eigen solver violet,
projection cyan, band-to-antenna corner turn magenta, synthesis banks
olive, transmitter teal, capture buffer brown, register file dark red, SPI
port cream, clock logic white and the top-level register stages grey. The
dark horizontal lines are the block RAM and multiplier rows.
