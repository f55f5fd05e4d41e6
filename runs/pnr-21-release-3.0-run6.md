# Routed runs of release 3.0's sixth release run

`make pnr` inside `make release` on a clean clone of 4af51aa
(`runs/release-3.0-run6.md`): the static placer, the regions of d4cc844,
seeds 1 to 4 side by side, nextpnr-ecp5 0.11.1 `--85k --package CABGA554
--speed 7`, no allow-fail or allow-unconstrained option. nextpnr started at
21:57 UTC. The release's other checks shared the machine until about
23:13, and a CI run from about 22:48 to 23:18.

Seed 1 routed in 6,953 s of nextpnr and meets every clock with 0.759 ns
of core setup slack. Seeds 2 and 3 got under 200 overused wires after
about 2.5 h of routing and then stayed between about 30 and 540 for
about two hours, each thousand router iterations taking 20 to 1,700 s
against 3 to 20 s earlier; seed 4 went from 3,947 to 2,017 overused wires
in its last half hour. All three were stopped at 02:47 UTC, after about
4.3 h of routing, so the target of
the release, every clock and 0.5 ns of core slack on all four seeds with
all four reported, is not shown for 4af51aa, and `check_pnr.py`, the
hold check and the per-seed reports of the target did not run. The
figures below were taken by running the target's scripts on the seeds
that routed, by hand.

| Seed | Core | Worst core setup slack | Eigen slack | clk_rx_a slack | clk_rx_b slack | nextpnr |
|---|---|---|---|---|---|---|
| 1 | 99.10 MHz | 0.759 ns | 4.677 ns | 2.317 ns | 1.886 ns | 6,953 s |
| 2 | not finished | - | - | - | - | stopped after 15,505 s of routing, 33 overused wires left |
| 3 | not finished | - | - | - | - | stopped after 15,352 s of routing, 250 overused wires left |
| 4 | not finished | - | - | - | - | stopped after 15,853 s of routing, 2,017 overused wires left |

```
seed 1: Info: Max frequency for clock '$glbnet$clk_core': 99.10 MHz (PASS at 92.17 MHz)
seed 1: 88099 endpoints, 0 failing setup, worst setup slack 0.759 ns, worst hold slack 0.228 ns (no clock skew modelled)
seed 1: Info: 	        TRELLIS_COMB:   52985/  83640    63%
seed 2: Info:     952000 |   330972     612539 |  618   382 |        33|    1655.62   15505.45|
seed 3: Info:    1026000 |   372577     644943 |  518   482 |       250|     212.58   15352.02|
seed 4: Info:    1262000 |   470787     782962 |  555   422 |      2017|      82.57   15853.51|
```

(Router lines: iterations, re-routed and ripped-up arcs, delta, overused
wires remaining, seconds for the last thousand iterations and in all.)

Core setup slack by seed, ns:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 23ede0e (fourth run) | 1.094 | 1.268 | 1.431 | 1.197 |
| 0b8b56d (lock rule, outside a release run) | 0.370 | stopped | 0.761 | 1.222 |
| b6921ff (fifth run) | not finished | not finished | 0.488 | 1.496 |
| 4af51aa (this run) | 0.759 | not finished | not finished | not finished |

## What limits the core

The register file's write check, the worst path of both routed seeds of
the fifth run, is no longer among the worst paths. Seed 1's worst core
path is the register file's read word, from an event counter through the
read multiplexer into the acknowledge word (7 LUT levels):

```
Source registers.counter[8]_TRELLIS_FF_Q_28.Q
Sink   registers.ack_rdata_TRELLIS_FF_Q_4.DI
1.916 ns logic, 8.175 ns routing, slack 0.759 ns
```

The next endpoints of seed 1 are card B's start phase in the front end
(1.282 ns, 3.43 ns of logic) and card A's committed-delay enables from the
supervisor state (1.595 ns, 7.34 ns of routing).

## Routing time

Seed 1's routed wires, counted per block of 8 by 8 tiles, run from 0.1 to
10.1 thousand; the busiest blocks (9.4 to 10.1 thousand) lie in columns 48
to 80, where the left, centre and control regions overlap, but no block
stands far above the rest. What makes router1 spend hours on the last
hundred or thousand overused wires of seeds 2 to 4 was not found; nextpnr's router1
does not log which wires they are.

## Other checks

Seed 1: crossings 2,856 bits in 48, every bit within its bound against
the table with the Gray bound of the shorter period, tightest margin 7.40
ns (the forwarded clock's reset). Hold without the clock network's skew:
no violation, `clk_core` tolerates 0.228 ns and every other clock 0.394
ns. Use: 52,985 of 83,640 TRELLIS_COMB (63%), 49,437 TRELLIS_FF, 146
DP16KD, 126 MULT18X18D. Floorplan use: left region 25,787 LUT4 of its
units, centre 11,000, right 8,210, control 3,344; one constrained cell of
the centre, three of the SPI region and three of the control region sit
outside their regions.

Not run: every check of seeds 2, 3 and 4, and `check_pnr.py`'s verdict over
the four seeds.

![placement of seed 1](pnr-21-placement-seed1.png)
