# Routed runs of release 3.0's fifth release run

`make pnr` inside `make release` on a clean clone of b6921ff
(`runs/release-3.0-run5.md`): the static placer, the regions of d4cc844,
seeds 1 to 4 side by side, nextpnr-ecp5 0.11.1 `--85k --package CABGA554
--speed 7`, no allow-fail or allow-unconstrained option. Routing started
at about 18:35 UTC. The release's other checks shared the machine for the
first hour, and seeds 1 and 3 of the lock-rule layout (`runs/pnr-19-lock-rule.md`)
for the first twenty minutes.

Seeds 4 and 3 routed in 6,955 and 9,094 s of nextpnr and meet every
clock. Seed 4 keeps 1.496 ns of core setup slack, seed 3 0.488 ns, 12 ps
short of the 0.5 ns aimed at. Seeds 1 and 2 had not finished at 20:53
UTC, about 2 h 15 min into routing, and were stopped at landing, seed 1
with 58,097 overused wires left and seed 2 with 1,314. So the
target of the release, every clock and 0.5 ns of core slack on all four
seeds with all four reported, is not shown for b6921ff, and
`check_pnr.py`, the hold check and the per-seed reports of the target
did not run. The figures of seeds 3 and 4 below were taken by running
the target's scripts on them by hand.

| Seed | Core | Worst core setup slack | Eigen | clk_rx_a slack | clk_rx_b slack | nextpnr |
|---|---|---|---|---|---|---|
| 1 | not finished | - | - | - | - | stopped after about 8,300 s |
| 2 | not finished | - | - | - | - | stopped after about 8,300 s |
| 3 | 96.51 MHz | 0.488 ns | 82.30 MHz | 3.093 ns | 1.621 ns | 9,094 s |
| 4 | 106.91 MHz | 1.496 ns | 83.02 MHz | 2.372 ns | 1.337 ns | 6,955 s |

```
seed 1: Info:     866000 |   297010     564839 |  346   654 |     64024|      15.87    7689.68|
seed 3: Info: Max frequency for clock '$glbnet$clk_core': 96.51 MHz (PASS at 92.17 MHz)
seed 3: 88083 endpoints, 0 failing setup, worst setup slack 0.488 ns, worst hold slack 0.228 ns (no clock skew modelled)
seed 4: Info: Max frequency for clock '$glbnet$clk_core': 106.91 MHz (PASS at 92.17 MHz)
seed 4: 88083 endpoints, 0 failing setup, worst setup slack 1.496 ns, worst hold slack 0.228 ns (no clock skew modelled)
seed 4: Info: 	        TRELLIS_COMB:   53014/  83640    63%
```

Core setup slack by seed, ns:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 23ede0e (fourth run) | 1.094 | 1.268 | 1.431 | 1.197 |
| 0b8b56d (lock rule, outside a release run) | 0.370 | stopped | 0.761 | 1.222 |
| b6921ff (this run) | not finished | not finished | 0.488 | 1.496 |

## What limits the core

The detector's threshold enable, the worst path of seeds 1 and 4 of
0b8b56d, no longer appears among the worst paths. The worst core path of seeds 3 and 4
is the register file's write check, as on two of 23ede0e's extra seeds
(seed 3: 3.80 ns of logic and 6.56 ns of routing, 0.488 ns; seed 4):

```
Source registers.cfg_iterations_TRELLIS_FF_Q_1.Q
Net registers.write_accept (57,15) -> (57,15)
Sink registers.write_commit_TRELLIS_FF_Q.DI
3.78 ns logic, 5.58 ns routing
```

The write check compares a write against the other configuration values
before it is refused. It was named in the fourth run as the next path to
shorten and was not changed here. Whether the threshold change restores
seed 1's margin is not known, because seed 1 did not finish.

## Other checks

Seeds 3 and 4: crossings 2,844 bits in 48, every bit within its bound
against the table with the tightened Gray bound, tightest margin 8.48 and
7.73 ns (the forwarded clock's reset). Hold without the clock network's skew: no
violation, `clk_core` tolerates 0.228 ns and every other clock 0.394 ns.
Use: 53,014 of 83,640 TRELLIS_COMB (63%), 49,429 TRELLIS_FF, 146 DP16KD,
126 MULT18X18D. Floorplan use: left region 25,711 LUT4 of its units,
centre 11,060, right 8,226, control 3,548.

Not run: the hold and crossing checks, pin delays and floorplan use of
seeds 1 and 2, pin delays and floorplan use of seed 3, and `check_pnr.py`'s verdict over the four seeds.

![placement of seed 4](pnr-20-placement-seed4.png)
