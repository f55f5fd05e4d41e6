# Routed runs of release 3.0's tenth release run

`make pnr` inside `make release` on a clean clone of 6c8b850
(`runs/release-3.0-run10.md`): the static placer, the regions of
ed34a7c, seeds 1 to 4 side by side, nextpnr-ecp5 0.11.1 `--85k --package
CABGA554 --speed 7`, no allow-fail option. nextpnr started at 10:14 UTC.
The ninth release run, a CI run and four placement-only runs shared the
machine (up to 15 busy cores of 15).

The wire lengths come from `congestion.py` on the same placements made
again without routing (nextpnr gives the same placement for the same
netlist, floorplan and seed, and on seeds 2 and 4 the routed netlists
give the same figures).

| Seed | HPWL (tile lengths) | Core | Worst core setup slack | Eigen slack | clk_rx_a slack | clk_rx_b slack | Routing |
|---|---|---|---|---|---|---|---|
| 1 | 655,672 | stopped | - | - | - | - | 27,349 arcs queued after 9,574 s |
| 2 | 643,365 | 108.40 MHz | 1.625 ns | 2.114 ns | 1.853 ns | 0.988 ns | 5,748 s |
| 3 | 583,189 | stopped | - | - | - | - | 57 arcs queued at 8,401 s, no later line |
| 4 | 677,068 | 89.90 MHz | -0.274 ns | 3.390 ns | 2.640 ns | 1.925 ns | 7,031 s |

```
seed 2: Info: Max frequency for clock               '$glbnet$clk_core': 108.40 MHz (PASS at 92.17 MHz)
seed 2: 88099 endpoints, 0 failing setup, worst setup slack 1.625 ns, worst hold slack 0.228 ns (no clock skew modelled)
seed 4: ERROR: Max frequency for clock               '$glbnet$clk_core': 89.90 MHz (FAIL at 92.17 MHz)
seed 4: 88099 endpoints, 1 failing setup, worst setup slack -0.274 ns, worst hold slack 0.228 ns (no clock skew modelled)
seed 3: Info:     704000 |   217187     478325 |  551   449 |        57|     607.48    8401.16|
seed 1: Info:    1007000 |   340924     659401 |  482   518 |     27349|      20.50    9574.07|
```

## Worst paths

```
seed 2, core: registers.cap_rd_address_TRELLIS_FF_Q_5 -> capture_unit.trig_meta_TRELLIS_FF_Q.M
              2.08 ns logic, 7.15 ns routing, slack 1.625 ns
seed 4, core: analysis_a.transform.out_pair_TRELLIS_FF_Q_2 -> analysis_a.out_hop_TRELLIS_FF_Q_1.CE
              1.08 ns logic, 10.04 ns routing, slack -0.274 ns
  out_pair (41,56) -> LUT (41,79) -> LUT (41,79) -> LUT (63,31) -> out_hop CE (35,73)
```

Seed 4's one failing endpoint is the first analysis bank's out_hop
enable, which the eleventh run's commit registers (see the release
record).

## Other checks on the routed seeds

Run by hand with the target's own scripts on seeds 2 and 4: crossings
2,857 bits in 48, every bit within its bound, tightest margin 7.55 ns
(seed 2, the forwarded clock's reset from the core) and 8.96 ns (seed 4,
card A's error toggle into the core); hold without the clock network's
skew: no violation, `clk_core` tolerating 0.228 ns on both, every other
clock 0.394 ns, not judged against a skew figure (known issue 1);
floorplan use on seed 2: left region 25,910 LUT4 of its units, centre
11,027, right 8,293, control 3,519. Use: 53,182 of 83,640 TRELLIS_COMB
(63%), 49,437 TRELLIS_FF, 146 DP16KD, 126 MULT18X18D.

Not run: every check of seeds 1 and 3, and `check_pnr.py`'s verdict over
the four seeds.

![placement of seed 2](pnr-24-placement-seed2.png)
