# Routed runs with the register file's region

`make release` on a clean clone of 24bb392, which puts the register file
in a region of its own (`control`, columns 40 to 80, rows 0 to 28, around
the SPI port) and keeps the detector's rank-under-eight flags beside its
rank counters. The same netlist carries 2906cf1 (the tap map word picked
beside each trainer). Release checks outside the routed runs all passed
(454 model tests, 18 unit testbenches, 53 top-level tests, coverage 97.4%,
netlist smoke test, 17 planted faults). The routed runs used seeds 1 to 4
side by side, with release 2.0's other regions.

| Seed | Core | Worst core setup slack | Eigen | nextpnr |
|---|---|---|---|---|
| 1 | 89.77 MHz (fails) | -0.290 ns | 88.42 MHz | 11,773 s |
| 2 | not routed | - | - | stopped after 13,058 s of routing, 68,343 arcs left |
| 3 | not routed | - | - | stopped after 12,990 s of routing, 20,502 arcs left |
| 4 | not routed | - | - | stopped after 13,068 s of routing, 23,207 arcs left |

```
ERROR: Max frequency for clock               '$glbnet$clk_core': 89.77 MHz (FAIL at 92.17 MHz)
Info: 	        TRELLIS_COMB:   52999/  83640    63%
```

Seed 1 fails by one endpoint: card B's training control in the core, from
the `busy` flag of its trainer at X26/Y73 through `train_status[33]` (4.18
ns of routing) to the control's logic at X44/Y19, where the region had
pulled the register side, and on to the `manual` enable (1.92 ns of logic,
9.22 ns of routing). The register file itself now sits in columns 39 to 82
and rows 2 to 30 (3,395 LUT4) and none of its paths is among the worst.

Seeds 2 to 4 were stopped because seed 1 had already failed and their
queues were falling by a few hundred arcs a minute.

## Where the router spends its time

To find the congestion, seed 1 of the same netlist was placed again and
routed with router2 and `--router2-heatmap` for five iterations. Summed
over the die in blocks of 8 x 8 tiles, the overused wires gather in columns
32 to 72 and rows 32 to 88, where the left and centre regions overlap (800
to 1,500 per block against 100 to 700 in columns 0 to 31 and under 200
right of column 96). By unit, the covariance lanes (6,038), card B's
receiver (4,044), the trainers' tap maps (2,955), card A's receiver
(2,529) and the analysis banks lead, and `map_address`, five nets from the
register file to both trainers, carries 1,080 on its own. Two router2 runs
of seeds 2 and 4 kept 36,000 to 39,000 overused wires from the fifth to the
ninth iteration and were stopped, so router2 is no way out.

The LUT use of seed 2 of 64d9b0a (`runs/pnr-12-delay-write.md`) in the
same blocks showed the centre region's units pressed against its right
edge: 71 to 88% of the LUT sites used in columns 88 to 95, against 40 to
60% right of column 96. d4cc844 widens the left region to column 80 and
the centre region to column 110 (`runs/pnr-14-release-3.0-run2.md`).
