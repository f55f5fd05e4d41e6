# Routed runs of release 3.0's eleventh release run

`make pnr` inside `make release` on a clean clone of 3e8bf8f
(`runs/release-3.0-run11.md`): the static placer, the regions of
ed34a7c, seeds 1 to 4 side by side, nextpnr-ecp5 0.11.1 `--85k --package
CABGA554 --speed 7`, no allow-fail option. nextpnr started at 12:53 UTC.
The release's other checks, the tenth and ninth runs' last seeds, a CI
run and two placement-only runs shared the machine.

Wire lengths are from `congestion.py` on the routed seeds 1 and 4 and on
seeds 2 and 3 placed again without routing (nextpnr's placer logged the
same wire length for them in both runs).

| Seed | HPWL (tile lengths) | Core | Worst core setup slack | Eigen slack | clk_rx_a slack | clk_rx_b slack | Routing |
|---|---|---|---|---|---|---|---|
| 1 | 609,543 | 99.26 MHz | 0.775 ns | 4.628 ns | 2.619 ns | 2.375 ns | 5,610 s |
| 2 | 635,652 | stopped | - | - | - | - | stopped after 7,813 s, 52,054 arcs queued |
| 3 | 641,116 | stopped | - | - | - | - | stopped after 8,086 s, 41,462 arcs queued |
| 4 | 593,837 | 107.77 MHz | 1.571 ns | 3.285 ns | 2.323 ns | 1.674 ns | 3,854 s |

```
seed 1: Info: Max frequency for clock               '$glbnet$clk_core': 99.26 MHz (PASS at 92.17 MHz)
seed 1: 88107 endpoints, 0 failing setup, worst setup slack 0.775 ns, worst hold slack 0.228 ns (no clock skew modelled)
seed 4: Info: Max frequency for clock               '$glbnet$clk_core': 107.77 MHz (PASS at 92.17 MHz)
seed 4: 88107 endpoints, 0 failing setup, worst setup slack 1.571 ns, worst hold slack 0.228 ns (no clock skew modelled)
seed 2: Info:     682000 |   213931     462872 |  460   540 |     52054|      18.88    7813.34|
seed 3: Info:     818000 |   270312     541695 |  423   570 |     41462|       7.91    8085.70|
```

(Router lines: iterations, re-routed and ripped-up arcs, delta, arcs
left in the router's queue, seconds for the last thousand iterations and
in all.)

Core setup slack by seed, ns:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 23ede0e (fourth run) | 1.094 | 1.268 | 1.431 | 1.197 |
| ed34a7c (seventh run) | 1.177 | 1.339 | 0.871 | not finished |
| 6c8b850 (tenth run) | stopped | 1.625 | stopped | -0.274 |
| 3e8bf8f (this run) | 0.775 | not finished | not finished | 1.571 |

## Worst paths

```
seed 1, core: registers.counter[3]_TRELLIS_FF_Q_12 -> registers.ack_rdata_TRELLIS_FF_Q_22.DI
              2.33 ns logic, 7.74 ns routing, slack 0.775 ns
seed 4, core: registers.counter[9]_TRELLIS_FF_Q_16 -> registers.ack_rdata_TRELLIS_FF_Q_18.DI
              2.54 ns logic, 6.74 ns routing, slack 1.571 ns
```

On both seeds the worst core path is the register file's read word, an
error counter through the read multiplexer into the acknowledge word, as
on seed 1 of 4af51aa (0.759 ns).

## Other checks on the routed seeds

Run by hand with the target's own scripts on seeds 1 and 4: crossings
2,857 bits in 48, every bit within its bound, tightest margin 8.12 ns
(seed 1) and 8.45 ns (seed 4), both on the forwarded clock's reset from
the core; hold without the clock network's skew: no violation,
`clk_core` tolerating 0.228 ns on both, `clk_eigen` 0.394 ns on seed 1
and 0.228 ns on seed 4, every other clock 0.394 ns, not judged against a
skew figure (known issue 1); pin delays and floorplan use written for
both (left region 25,897 LUT4 of its units, centre 11,010, right 8,286,
control 2,129 on seed 1). Use on seed 4: 53,194 of 83,640 TRELLIS_COMB
(63%), 49,441 TRELLIS_FF, 146 DP16KD, 126 MULT18X18D.

Not run: every check of seeds 2 and 3, and `check_pnr.py`'s verdict over
the four seeds.

![placement of seed 4](pnr-25-placement-seed4.png)
