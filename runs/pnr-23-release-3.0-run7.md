# Routed runs of release 3.0's seventh release run

`make pnr` inside `make release` on a clean clone of ed34a7c
(`runs/release-3.0-run7.md`): the static placer, the wider regions of
ed34a7c (left 0 to 88, centre 30 to 116, right 50 to 126), seeds 1 to 4
side by side, nextpnr-ecp5 0.11.1 `--85k --package CABGA554 --speed 7`,
no allow-fail or allow-unconstrained option. nextpnr started at about
06:00 UTC. The release's other checks shared the machine until 06:50,
and from 07:05 a second release run, a CI run and placement experiments
shared it too (up to 14 busy cores of 15).

The placements are those of the placement-only runs of the same regions
in `runs/pnr-22-routing-demand.md`: nextpnr's placer logged the same wire
length on all four seeds, and `congestion.py` on the routed seeds 1, 2
and 3 gives the same 600,350, 615,694 and 619,290 tile lengths. Seed 4,
with the most wire, is the one that did not finish.

| Seed | HPWL (tile lengths) | Core | Worst core setup slack | Eigen slack | clk_rx_a slack | clk_rx_b slack | Routing | nextpnr |
|---|---|---|---|---|---|---|---|---|
| 1 | 600,350 | 103.38 MHz | 1.177 ns | 4.804 ns | 2.552 ns | 2.104 ns | 6,299 s | 7,450 s |
| 2 | 615,694 | 105.14 MHz | 1.339 ns | 4.125 ns | 2.759 ns | 0.465 ns | 5,608 s | 6,711 s |
| 3 | 619,290 | 100.21 MHz | 0.871 ns | 4.604 ns | 2.722 ns | 1.782 ns | 10,189 s | 11,387 s |
| 4 | 672,812 | not finished | - | - | - | - | stopped after 11,283 s, 33,273 arcs left | - |

```
seed 1: Info: Max frequency for clock               '$glbnet$clk_core': 103.38 MHz (PASS at 92.17 MHz)
seed 1: 88099 endpoints, 0 failing setup, worst setup slack 1.177 ns, worst hold slack 0.228 ns (no clock skew modelled)
seed 2: Info: Max frequency for clock               '$glbnet$clk_core': 105.14 MHz (PASS at 92.17 MHz)
seed 2: 88099 endpoints, 0 failing setup, worst setup slack 1.339 ns, worst hold slack 0.363 ns (no clock skew modelled)
seed 2: 6192 endpoints, 0 failing setup, worst setup slack 0.465 ns, worst hold slack 0.394 ns (no clock skew modelled)   [clk_rx_b]
seed 3: Info: Max frequency for clock               '$glbnet$clk_core': 100.21 MHz (PASS at 92.17 MHz)
seed 3: 88099 endpoints, 0 failing setup, worst setup slack 0.871 ns, worst hold slack 0.363 ns (no clock skew modelled)
seed 1: Info: 	        TRELLIS_COMB:   52985/  83640    63%
seed 3: Info:     969318 |   337291     623536 |  127   185 |         0|      36.30   10189.47|
seed 4: Info:     956000 |   334067     615305 |  421   579 |     33273|      12.50   11282.74|
```

(Router lines: iterations, re-routed and ripped-up arcs, delta, arcs
left in the router's queue, seconds for the last thousand iterations and
in all.)

Core setup slack by seed, ns:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 23ede0e (fourth run) | 1.094 | 1.268 | 1.431 | 1.197 |
| b6921ff (fifth run) | not finished | not finished | 0.488 | 1.496 |
| 4af51aa (sixth run) | 0.759 | not finished | not finished | not finished |
| ed34a7c (this run) | 1.177 | 1.339 | 0.871 | not finished |

## Worst paths

```
seed 1, core: frontend.g_training[1].training.map_index_TRELLIS_FF_Q -> frontend.g_training[1].training.map_word_TRELLIS_FF_Q_4.DI
              1.292 ns logic, 8.381 ns routing, slack 1.177 ns
seed 1, core: registers.counter[6]_TRELLIS_FF_Q_28 -> registers.ack_rdata_TRELLIS_FF_Q_5.DI
              2.332 ns logic, 7.071 ns routing, slack 1.447 ns
seed 2, core: detector.window_count_TRELLIS_FF_Q_6 -> eigen.release_toggle_TRELLIS_FF_Q_1.DI
              3.179 ns logic, 6.332 ns routing, slack 1.339 ns
seed 3, core: analysis_a.transform.out_pair_TRELLIS_FF_Q_2 -> analysis_a.out_hop_TRELLIS_FF_Q_1.CE
              1.084 ns logic, 8.895 ns routing, slack 0.871 ns
seed 2, clk_rx_b: frontend.link_b.trainer.bits_TRELLIS_FF_Q_4 -> frontend.link_b.trainer.ack_meta_..._LUT4_D_Z_LU.DI
              2.332 ns logic, 8.053 ns routing, slack 0.465 ns
```

Seed 1's worst core path is card B's tap map read word (the map index
register to the registered map word, through the 20-word multiplexer),
with 8.4 ns of routing. Seed 3's is the first analysis bank's hop
output enable, 8.9 ns of routing. Seed 2's receive clock of card B keeps 0.465 ns
on a trainer path with 8.1 ns of routing; the release's 0.5 ns margin is
a core clock target, and every receive clock is met.

## Other checks on the routed seeds

Run by hand with the target's own scripts on seeds 1, 2 and 3: crossings
2,856 bits in 48, every bit within its bound, tightest margin 6.92 ns
(seed 1) and 7.41 ns (seed 2) on the forwarded clock's reset from the
core, 8.44 ns (seed 3) on card B's lock, clock and error flags; hold without the clock network's skew: no violation, `clk_core`
tolerating 0.228 ns on seed 1 (limited by the covariance lane's write
data into its block RAM, same spine) and 0.363 ns on seeds 2 and 3, and
every other clock 0.394 ns, not judged against
a skew figure (known issue 1); pin delays as in the sixth run (for
example the baseband outputs 1.231 to 1.241 ns from the register's clock
pin); floorplan use: left region 25,787 LUT4 of its units in 59,160
sites, centre 11,000, right 8,210, control 3,344 on seed 1, with six
constrained cells just outside the spi and control regions (seed 3:
twelve, three of the spi region and nine of the control region). Use: 52,985 of 83,640
TRELLIS_COMB (63%), 49,437 TRELLIS_FF (59%), 146 DP16KD (70%), 126
MULT18X18D (80%).

Not run: every check of the seeds that did not finish, and
`check_pnr.py`'s verdict over the four seeds.

![placement of seed 1](pnr-23-placement-seed1.png)
