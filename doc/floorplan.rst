Floorplan
=========

The datapath runs from the front-end links on the left side of the die to
the baseband link on the right, and the units are placed in that order.
``syn/floorplan.py`` runs as nextpnr's pre-place script and constrains
the logic, LUT RAM, block RAM and multipliers of each unit to one of four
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
     - 0 to 72
     - front end with both link trainers, both analysis banks,
       antenna-to-band corner turn, band detector, covariance accumulator
     - 120, at 30 columns from 4 to 71
     - 90, at 30 columns from 4 to 70
   * - centre
     - 36 to 96
     - projection, eigen solver and its crossings
     - 104, at 26 columns from 37 to 96
     - 78, at 26 columns from 36 to 96
   * - right
     - 56 to 126
     - band-to-antenna corner turn, both synthesis banks, transmitter
     - 112, at 28 columns from 58 to 120
     - 84, at 28 columns from 58 to 119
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

The routed run is that of release 3.0, commit d61bd14, ``make release``,
seed 1 (``runs/pnr-11-release-3.0.md``). ``scripts/floorplan_use.py``
counts the cells of each region's own units against the sites the region
holds, with release 2.0 (70437b3, seed 1, ``runs/pnr-08-release-2.0.md``)
in brackets where the figure changed:

.. list-table::
   :header-rows: 1

   * - Region
     - LUT4
     - FF
     - DP16KD
     - MULT18X18D
   * - left
     - 24,737 of 48,280 (19,810)
     - 25,478 of 48,280 (21,726)
     - 71 of 120
     - 68 of 90
   * - centre
     - 10,905 of 41,480 (10,964)
     - 7,419 of 41,480
     - 10 of 104
     - 22 of 78
   * - right
     - 8,231 of 46,920 (8,173)
     - 10,031 of 46,920 (10,015)
     - 22 of 112
     - 36 of 84
   * - spi
     - 70 of 2,640 (88)
     - 159 of 2,640
     - none
     - 0 of 14

Because the regions overlap and four units have none, the sites inside a
region are shared. Counting every cell that sits there:

.. list-table::
   :header-rows: 1

   * - Region
     - LUT4
     - FF
     - DP16KD
     - MULT18X18D
   * - left
     - 68% (57%)
     - 63% (58%)
     - 69% (73%)
     - 82% (81%)
   * - centre
     - 70% (63%)
     - 63% (62%)
     - 75% (83%)
     - 77% (82%)
   * - right
     - 60% (51%)
     - 57% (51%)
     - 72%
     - 77% (80%)
   * - spi
     - 68% (54%)
     - 50% (59%)
     - none
     - 29% (21%)

The units without a region settled here:

.. list-table::
   :header-rows: 1

   * - Unit
     - Columns (median)
     - Rows (median)
     - Block RAM
   * - capture buffer
     - 55 to 106 (80)
     - 18 to 93 (48)
     - 43
   * - register file
     - 7 to 77 (45)
     - 2 to 57 (9)
     - 0

The register file now also holds the training registers, tap maps and
error counters, 3,127 LUT4 against 665 in release 2.0. It still centres at
the top of the die next to the SPI port, but spreads from column 7 to 77,
and the SPI request bundle into it now has the longest routed delay of any
crossing (13.46 ns against 10.03 ns in release 2.0, see the clock and
reset plan, Crossings). The SPI port itself sits in columns 49 to 71 and rows 2 to 12.
The MISO register is at X57/Y9 and its output enable LUT at X56/Y2, both
inside the spi region (on seed 4, the only other seed that routed, at
X55/Y11 and X56/Y2). The I/O timing document gives what the MISO path
costs.

Every constrained cell of the centre, right and spi regions sits inside its
region. Nine LUTs of the left region's units sit just outside it, in
columns 73 to 76: eight named after the receivers' ``frame_error`` nets,
in rows 11 to 17, and one of the detector at X73/Y8. We take them to have
been displaced by the placer's refinement, which checks the region only of
the cell it moves (``runs/pnr-09-hold-skew.md``), but did not confirm it
for these cells. On seed 4 every constrained cell is inside its region. In
release 2.0 every constrained cell of the left, centre and right regions
was inside, and 14 LUTs named after the SPI port's ``req_write`` net, in
fact the register file's address decode, sat just outside the spi region.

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
no run record derives them. The left region carries the most logic of its
own: the front end, both analysis banks, the detector and the covariance
accumulator, with 24,737 LUT4 and 68 multipliers. The front end with its
two link trainers has 7,825 LUT4 (2,924 in release 2.0) and the covariance
accumulator 8,093, and the region's LUT4 sites are 68% used against 57% in
release 2.0 and 51% in release 1.0. Its multiplier sites are 82% used once
the units of the other regions in the overlap are counted. The centre
region has 70% of its LUT4, 75% of its block RAM and 77% of its
multipliers in use, but its own units take only 10 of those block RAMs and
22 of the multipliers. The capture buffer has 39 block RAMs there, and the
left and right units in the overlaps take the rest. No region is short of
sites. The overlaps (columns 36 to 72 between left and centre, 56 to 96
between centre and right) are there so that a unit near a boundary can use
block RAM and multiplier sites on both sides of it.

The spi region spans the columns of the port's pins (56 to 65 in row 0)
with room on either side, and its ten logic rows hold 2,640 LUT4 sites,
far more than the 70 LUT4 and 159 FF of the port. It overlaps the top of
the other three regions, and their units and the port together fill 68%
of its LUT4 and 50% of its FF sites. Before it existed the port followed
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

The three regions stayed, and the failing paths were fixed in the RTL
instead. Within a region the static placer spreads each unit over the
whole area, as ``runs/pnr-03-endpoints.md`` found. On seed 1 of d61bd14
the two analysis banks still cover columns 2 to 72 and rows 10 to 93
between them.

Placement
---------

The picture is seed 1 of release 2.0 (70437b3). ``make pnr`` draws the
same picture of every routed seed (``placement.png`` in the seed's
folder), so that of release 3.0 comes with its run.

.. image:: ../runs/pnr-08-placement-seed1.png
   :alt: Placement of 70437b3, seed 1, one colour per unit

Column 0 is on the left and row 0 at the top, four pixels a tile
(``scripts/placement_png.py``). The colours are: front end red, analysis
banks green, antenna-to-band corner turn yellow, detector orange,
covariance accumulator blue, eigen crossing purple, eigen solver violet,
projection cyan, band-to-antenna corner turn magenta, synthesis banks
olive, transmitter teal, capture buffer brown, register file dark red, SPI
port cream, clock logic white and the top-level register stages grey. The
dark horizontal lines are the block RAM and multiplier rows.
