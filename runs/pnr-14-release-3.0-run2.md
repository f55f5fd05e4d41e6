# Routed runs of release 3.0's second release run

`make pnr` inside `make release` on a clean clone of d4cc844
(`runs/release-3.0-run2.md`): the static placer, the left region widened to
column 80 and the centre region to column 110, the register file in the
control region, seeds 1 to 4 side by side, nextpnr-ecp5 0.11.1 `--85k
--package CABGA554 --speed 7`, no allow-fail or allow-unconstrained
option. The machine also ran the release's other checks for the first 50
minutes and the routed runs of 24bb392 (`runs/pnr-13-register-region.md`)
throughout.

Seeds 1 and 2 routed and meet every clock ("committed seed 1 met, 1 of 1
other seeds met" from `check_pnr.py 1 2`, run by hand). Seeds 3 and 4 were
still routing when this record was last updated (below). `make pnr` runs
its endpoint, crossing, hold and clock steps only once every seed has a
report, so these were run by hand on seeds 1 and 2 with the same scripts
and arguments, as were the pin delays (`io_delays.py`).

| Seed | Core | Worst core setup slack | Eigen | clk_rx_a slack | clk_rx_b slack | SPI | nextpnr |
|---|---|---|---|---|---|---|---|
| 1 | 96.36 MHz | 0.472 ns | 65.61 MHz | 2.489 ns | 2.152 ns | 118.68 MHz | 7,079 s |
| 2 | 93.27 MHz | 0.129 ns | 79.97 MHz | 2.635 ns | 2.472 ns | 113.40 MHz | 4,270 s |
| 3 | not routed | - | - | - | - | - | 54,862 arcs left after 8,727 s of routing |
| 4 | not routed | - | - | - | - | - | 33,789 arcs left after 8,719 s of routing |

```
Info: Max frequency for clock               '$glbnet$clk_core': 96.36 MHz (PASS at 92.17 MHz)
Info: Max frequency for clock               '$glbnet$clk_core': 93.27 MHz (PASS at 92.17 MHz)
```

Before and after, core setup slack by seed:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 70437b3 (release 2.0) | 1.599 | 1.090 | 1.403 | 1.524 |
| d61bd14 (release 3.0, first run) | 0.166 | not routed | not routed | 0.088 |
| 64d9b0a (delay write judged alone) | 0.288 | -0.193 | 1.408 | not routed |
| 24bb392 (register file region) | -0.290 | not routed | not routed | not routed |
| d4cc844 (wider regions) | 0.472 | 0.129 | not routed | not routed |

## What limits the core

On both routed seeds exactly one core endpoint has less than 0.5 ns: card
B's start phase in the front end, from `start_b` through the fifteen-way
comparison that divides it by twelve into `start_b_clock` (seed 1: 3.45
ns of logic and 6.93 ns of routing over about 13 levels; seed 2: 3.18 and
7.54 ns). The next endpoints are the training control's committed delay
and manual flags, enabled through the core reset copy, at 0.965 ns (seed
1) and 0.807 ns (seed 2). 79fb9f7 divides the start phase in two
registered stages; every top-level and unit test passes on it, and its
routed runs started at 12:27 UTC.

The register file, which set the limit on 64d9b0a, has no path among the
worst since it has its own region. Seed 2 routed in 71 minutes; the same
seed of 24bb392, with the narrower regions, was still 68,343 arcs short
after 3.6 hours.

## Other checks on seeds 1 and 2

Crossings: 2,896 bits in 48 crossings, every bit within its bound,
tightest margin 8.22 ns (seed 1, rx B to core, write index) and 7.86 ns
(seed 2, core to forwarded clock, reset). Hold without the clock network's
skew: no violation. The largest skew tolerated on `clk_core` is 0.228 ns
on both seeds (a covariance bank's write data from the other branch of
one spine, as in release 2.0), 0.394 ns on every other clock. Use:
52,999 of 83,640 TRELLIS_COMB (63%), 49,323 TRELLIS_FF, 146 DP16KD, 126
MULT18X18D. The bitstreams pack. The MISO register reaches its pin in
1.423 to 1.791 ns on seed 1 (1.884 ns at d61bd14), inside the SPI budget
of the I/O timing document, and the DELAYF inputs carry the load values
11 and 29 on release 2.0's pins.

![placement of seed 1](pnr-14-placement-seed1.png)
