# Routing demand of the placements, and wider regions

Placement only (`nextpnr-ecp5 --85k --package CABGA554 --speed 7
--placer static --no-route`, nextpnr 0.11.1, the LPF and a pre-place
floorplan script) of the netlist of 4af51aa, which `make synth` rebuilt
with the same cell counts as the sixth release run of 3.0 (31,781 LUT4,
7,073 CCU2C, 703 DPR16X4, 49,437 FF, 146 DP16KD, 126 MULT18X18D). Each
placement was written out and measured with `scripts/congestion.py`: the
half-perimeter wire length (HPWL) of every net that the fabric routes,
global clocks and edge clocks left out, and the RUDY estimate of routing
demand per tile (each net's HPWL spread evenly over its bounding box).
Nothing in this record was routed except where it says so. Seeds and
floorplans ran side by side on one machine, up to 17 at a time.

## The four seeds of 4af51aa against their routing

The regions of d4cc844 (left 0 to 80, centre 36 to 110, right 56 to 126),
seeds 1 to 4, against the sixth release run's routing of the same netlist
(`runs/pnr-21-release-3.0-run6.md`):

| Seed | HPWL (tile lengths) | RUDY per tile, 95th percentile | RUDY per 8x8 block, 90th percentile | Routing in the sixth release run |
|---|---|---|---|---|
| 1 | 617,694 | 136.4 | 7,137 | routed, 6,953 s of nextpnr in all |
| 2 | 629,372 | 138.2 | 7,560 | 33 overused wires after about 4.3 h |
| 3 | 650,704 | 147.1 | 7,723 | 250 overused wires after about 4.3 h |
| 4 | 680,892 | 149.4 | 8,255 | 2,017 overused wires after about 4.3 h |

The wire length orders the seeds exactly as their routing did, with a
steep step between seed 1 and seed 2 (1.9% more wire, more than twice the
routing time and not finished). The placements were checked to be those
of the release run only through the cell counts and the ordering; nextpnr
is deterministic for the same inputs and seed.

Where the wire length goes (seed 1 / seed 4):

| Net length (HPWL, tiles) | Nets, seed 1 | Share of HPWL, seed 1 | Nets, seed 4 | Share of HPWL, seed 4 |
|---|---|---|---|---|
| 0 to 5 | 97,892 | 17.5% | 96,892 | 15.4% |
| 6 to 10 | 12,069 | 14.8% | 11,469 | 12.8% |
| 11 to 20 | 8,288 | 19.7% | 7,973 | 17.3% |
| 21 to 40 | 4,925 | 22.8% | 6,377 | 26.7% |
| over 40 | 2,656 | 25.2% | 3,119 | 27.8% |

Seed 4's extra 63,000 tile lengths are nearly all in nets longer than 20
tiles. On seed 1, 86% of the wire length is in nets inside one unit, and
nets with a single load carry 47% of it. The multipliers (80% of the
device's) and block RAM (70%) of each unit are spread along their rows:
on seed 1 analysis bank A's multipliers span columns 4 to 59, the
covariance accumulator's 5 to 58 and the projection's 62 to 109, and
the capture buffer's 43 block RAMs columns 4 to 118, 30 of them in the
block RAM row 46, which is full (51 of 52 sites). The columns right of 80
hold 54 multiplier sites against 58 multipliers of the centre and right
units.

The seeds differ most in the arrangement of the centre and right units:
on seed 1 the first synthesis bank sits at the top right (rows 5 to 61),
the solver in the middle (rows 25 to 68) and the projection at the bottom
(rows 39 to 91); on seed 4 the projection sits in the middle (rows 18 to
85), the solver at the bottom (rows 23 to 91) and the first synthesis bank
spreads over rows 7 to 87.

## Floorplans placed on the same netlist

HPWL in tile lengths. Rows with a final figure ran to the end of
placement; the others were stopped during the placer's refinement, and
the figure is the last one nextpnr's placer logged (its own HPWL, which
ends within 0.1% of this script's on the finished runs).

| Floorplan | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| regions of d4cc844 (as released) | 617,694 | 629,372 | 650,704 | 680,892 |
| left 0 to 88, centre 30 to 116, right 50 to 126 (wider) | 600,350 | 615,694 | 619,290 | 672,812 |
| as released, without timing-driven placement (`--no-tmdriv`) | 610,565 | 665,948 | 765,823 | 644,878 |
| as released, capture buffer in columns 36 to 126 | 672,571 | 663,265 | 635,599 | 665,547 |
| as released, capture buffer out of rows 40 to 52 | 670,043 (stopped) | 677,904 (stopped) | 677,700 (stopped) | 686,511 |
| wider, projection in rows 36 to 95 and solver in rows 16 to 80 | 611,701 (stopped) | 651,804 (stopped) | 643,674 (stopped) | 643,164 |
| the same, first synthesis bank in rows 0 to 66, second in 8 to 80 | 658,047 (stopped) | 662,092 (stopped) | 666,483 (stopped) | 637,711 (stopped) |
| one box per unit from seed 1's placement (2nd to 98th percentile and every block RAM and multiplier, 4 tiles of margin) | 660,524 (stopped) | legalisation not ended after 15 min, stopped | the same | the same |
| as released, transmitter in columns 96 to 126, rows 24 to 95 | 660,760 (stopped) | 651,273 (stopped) | 690,249 (stopped) | 676,225 (stopped) |
| wider, transmitter as above | 657,648 (stopped) | 692,715 (stopped) | 684,733 (stopped) | 717,990 (stopped) |

Only the wider regions gave less wire on every seed: 2.8, 2.2, 4.8 and
1.2% less, and a lower 90th percentile of block demand on three seeds
and the same on seed 1. Their seed 4 still has more wire than seed 2 of
the released regions, which did not route in 4.3 h, so the wider regions
alone are not expected to bring every seed under the routing time of seed
1; they are the floorplan of the next release run because no other
floorplan placed did better on all four seeds. Every floorplan that
confined a unit further gave more wire.

The analytical (HeAP) placer was also started on the released regions:
after about 30 minutes three seeds had not logged a first iteration and
seed 4's legalised wire length was 967,276 at its twelfth iteration and
721,155 in refinement, so it was stopped.

Not done: routing any of these placements to the end (the routed result
of the wider regions is the next release run), and a check that
`congestion.py`'s estimate matches routed wire use tile by tile.
`congestion.py` was seen to fail on a synthesized netlist without
placement ("cells without a placement").

## Where the router spends its last hours

Seed 2 of the released regions was placed and routed again to the end of
the time available, with router1's debug output (`--debug-router`)
streamed through a filter that counted, every two minutes, the arcs
routed by net, the tiles of their sinks and the wires ripped up. The
router's progress column counts the arcs left in its queue (the sixth
release run's records call them overused wires, which they are not).
The queue fell to 5,325 arcs after 7,033 s of routing and to 902 after
7,970 s; from there each thousand arcs took 22 to 160 s against 2 to 12 s
before, and 240 arcs were left after 8,836 s.

Of the 10,669 arcs routed after the queue fell under about 1,000, 10.2%
belonged to the device-wide constant-zero net (`$PACKER_GND_NET`, 2,454
arcs from one driver) and 1.5% to the constant-one net, more than to any
other net; then card B's receive reset (6.3%), the covariance
accumulator's core reset copy (3.1%) and the projection's pass enable
(2.9%). Their sinks lay mostly in the multiplier rows (rows 56 to 59
and 32 to 35 lead), and among the wires ripped up most often are a
multiplier's clock enable input (`X32/Y34/JCE1`) and the routing beside
it. The constant nets reach 8 static control pins of each multiplier
block (CE0, CE1, CLK1, RST0, SIGNEDA, SIGNEDB, SOURCEA and SOURCEB, 121
to 126 blocks each), so about 990 arcs of two nets run from one site each
into the three multiplier rows; the block RAMs have none (nextpnr sets
their static pins in the configuration).

## Local constant drivers for the multipliers (7b08808), not kept

7b08808 drove each multiplier block's eight static control pins from two
LUTs of its own and CLK1 from the block's clock. Its release run (a clean
clone, `make release`) was stopped about 55 minutes after it started: on all four seeds
the static placer's first strict legalisation, of the 342 block RAM,
multiplier and other fixed-function cells, had not ended (it takes
seconds with the shared constants). The likely cause is that the two
multipliers of a DSP block share their clock, clock-enable and reset
pins: with a pair of LUTs per multiplier no two multipliers had the same
control nets. A variant that drives only SIGNEDA/B and SOURCEA/B from the
local LUTs and leaves CE0, CE1, CLK1 and RST0 on the constants was placed
without routing on the same four seeds: it legalised and placed
normally, with 619,663, 659,078, 611,618 and 648,407 tile lengths of
HPWL (the wider regions without it: 600,350, 615,694, 619,290 and
672,812). It was not routed. The change was taken out again, so the
multipliers still hang from the shared constant nets.
