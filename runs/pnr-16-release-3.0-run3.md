# Routed runs of release 3.0's third release run

`make pnr` inside `make release` on a clean clone of 8aa0de8
(`runs/release-3.0-run3.md`): the static placer, the regions of d4cc844
(left to column 80, centre 36 to 110, the register file in the control
region), seeds 1 to 4 side by side, nextpnr-ecp5 0.11.1 `--85k --package
CABGA554 --speed 7`, no allow-fail or allow-unconstrained option. The
machine ran the release's other checks beside them for the first 50
minutes, and otherwise only short report scripts.

All four seeds routed and meet every clock. `check_pnr.py 1 2 3 4` in the
target: "committed seed 1 met, 3 of 3 other seeds met". The target still
ends with an error, because the hold check cannot judge the clock
network's skew (known issue 1), as in every release run.

| Seed | Core | Worst core setup slack | Eigen | clk_rx_a slack | clk_rx_b slack | SPI | nextpnr |
|---|---|---|---|---|---|---|---|
| 1 | 102.30 MHz | 1.075 ns | 78.72 MHz | 2.703 ns | 1.937 ns | 100.56 MHz | 4,255 s |
| 2 | 99.17 MHz | 0.766 ns | 70.34 MHz | 2.604 ns | 2.285 ns | 96.43 MHz | 3,342 s |
| 3 | 94.95 MHz | 0.318 ns | 83.51 MHz | 2.970 ns | 2.180 ns | 119.19 MHz | 6,357 s |
| 4 | 108.25 MHz | 1.612 ns | 78.74 MHz | 1.947 ns | 2.381 ns | 113.79 MHz | 2,941 s |

```
Info: Max frequency for clock               '$glbnet$clk_core': 102.30 MHz (PASS at 92.17 MHz)
Info: Max frequency for clock               '$glbnet$clk_core': 99.17 MHz (PASS at 92.17 MHz)
Info: Max frequency for clock               '$glbnet$clk_core': 94.95 MHz (PASS at 92.17 MHz)
Info: Max frequency for clock               '$glbnet$clk_core': 108.25 MHz (PASS at 92.17 MHz)
Info: 	        TRELLIS_COMB:   52965/  83640    63%
```

Core setup slack by seed, ns:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 70437b3 (release 2.0) | 1.599 | 1.090 | 1.403 | 1.524 |
| d61bd14 (release 3.0, first run) | 0.166 | not routed | not routed | 0.088 |
| d4cc844 (second run) | 0.472 | 0.129 | not routed | not routed |
| 79fb9f7 (start phase in two stages, outside a release run) | 0.568 | not routed | 1.182 | 0.270 |
| 8aa0de8 (this run) | 1.075 | 0.766 | 0.318 | 1.612 |

## What changed since the second run

- 79fb9f7: card B's start phase divided in two registered stages
  (`runs/pnr-15-start-phase.md`).
- d314ee1, ef5e155: the band detector's slot-table enables come from
  flip-flops only. A held band found by the scan keeps its slot one clock
  later, the next free slot is kept as a registered one-hot, and the first
  SCAN clock has a register of its own, so the slot table's clear and the
  rank counters' load no longer decode the phase and the count. On
  79fb9f7 the slot assignment had set the worst core path on seeds 1 and 4
  with about 8 ns of routing.
- f6846c5, 8aa0de8: the tap map address is taken into an index register
  beside each card's map multiplexer, card B's inverted so that synthesis
  keeps the two apart. A router2 congestion map of 24bb392 had put the two
  low address bits at the top of the congested nets, at 2.5 times the
  next. 214254c lists the new crossing destination (ten bits).

The slot assignment is gone from the worst endpoints, and every seed
routed in 49 to 106 minutes; on every release-run netlist since the
trainers, two of the four seeds had stayed unrouted after two hours or
more.

Not kept: a floorplan box for the band detector (columns 52 to 84, rows
20 to 52) on d314ee1 and f6846c5. The static placer's strict legalisation
started about three minutes into each run and had not ended on any of the
eight seeds when they were stopped after 68 minutes (d314ee1) and 52
minutes (f6846c5); without the box it ends in under a minute. The cause
was not found; the box was taken out in ef5e155.

## What limits the core

Seed 3 misses the 0.5 ns target by 0.182 ns. Three core endpoints are
under 0.5 ns, all in the eigen crossing: the window number
(`detector.window_count`) compared with the pending set's window into the
enables of the active set's mask and bands (`eigen.active_mask`,
`eigen.active_band`), 1.92 ns of logic and 8.62 ns of routing from the
detector at the top of the left region to the crossing in the centre
region. 29 endpoints are under 1 ns. The same path is the worst of seed 2
(0.766 ns, 2.12 ns of logic and 7.96 ns of routing). Seed 1's worst is the
front end's card offset (`offset_q`) into the register file's read word (1.075 ns, 3.32
ns of logic and 6.45 ns of routing), seed 4's the projection's pass
control (1.612 ns). The window comparison is the next change: the window
number changes on the same edge on which the crossing's hop_ready rises,
so the comparison cannot simply move a clock earlier, and a change has to
keep the hand-over on the same hop.

## Other checks on all four seeds

Crossings: 2,842 bits in 48 crossings (2,896 at d4cc844: the tap map
address now ends at ten index registers), every bit within its bound,
tightest margin 8.45, 8.26, 7.99 and 7.32 ns on seeds 1 to 4 (core to
forwarded clock, reset). Hold without the clock network's skew: no
violation on any clock. The largest skew tolerated on `clk_core` is 0.228
ns on all four seeds (a covariance bank's write data from the other branch
of one spine, as in release 2.0); on `clk_eigen` 0.228 ns on seed 1 (a
solver RAM input on the same spine) and 0.394 ns on seeds 2 to 4; 0.394 ns
on every other clock. Use on seed 1: 52,965 of 83,640 TRELLIS_COMB (63%),
49,372 TRELLIS_FF, 146 DP16KD, 126 MULT18X18D. The four bitstreams pack.
The MISO register reaches its pin in 1.645 to 2.045 ns on seed 1 (1.439 to
1.809, 1.616 to 2.043 and 1.536 to 1.938 ns on seeds 2 to 4; 1.791 ns on
d4cc844 seed 1), and the DELAYF inputs carry the load values 11 and 29.

Floorplan use on seed 1 (`floorplan_use.py`): left region 25,785 LUT4 of
its units, centre 10,947, right 8,214, control 3,194; counting every cell
inside each region's columns, 65% of the left region's LUT4 sites and 75%
of the control region's. The detector spreads over columns 18 to 80
(median 72), the front end over 2 to 80.

![placement of seed 1](pnr-16-placement-seed1.png)
