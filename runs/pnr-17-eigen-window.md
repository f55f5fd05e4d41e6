# Routed runs of the eigen crossing's comparison a clock ahead

`make pnr` on a clone of 6f0eb28 with an empty `build/`, seeds 1 to 4
side by side, the regions of d4cc844, outside a release run. 6f0eb28 is
8aa0de8 (`runs/pnr-16-release-3.0-run3.md`) with the eigen crossing's
set-apply comparison made a clock ahead into one register (`apply_due`),
against the window number that the band detector gives for the next
boundary (`win_number_next`). The routed runs started at 18:56 UTC,
beside a CI run, the top-level simulations and the unit testbenches for
the first 15 minutes. This record was written at 20:43 UTC, when only
seed 2 had finished, and the runs were stopped then.

| Seed | Core | Worst core setup slack | Eigen | clk_rx_a slack | clk_rx_b slack | SPI | nextpnr |
|---|---|---|---|---|---|---|---|
| 1 | not routed | - | - | - | - | - | 17,075 arcs left after 5,645 s of routing |
| 2 | 93.90 MHz | 0.200 ns | 81.60 MHz | 1.740 ns | 2.306 ns | 119.13 MHz | 4,485 s |
| 3 | not routed | - | - | - | - | - | 9,881 arcs left after 5,717 s of routing |
| 4 | not routed | - | - | - | - | - | 166 arcs left after 5,461 s of routing, about 130 to 370 arcs for the last 800 s |

```
Info: Max frequency for clock               '$glbnet$clk_core': 93.90 MHz (PASS at 92.17 MHz)
```

On seed 2 the eigen crossing's apply paths are no longer near the limit:
the worst path into `apply_due` keeps 3.757 ns and the active set's
enables at least 6.311 ns (8aa0de8 seed 2: 0.766 ns on those enables).
The seed still misses the 0.5 ns target, on four endpoints of a path seen
before on d4cc844 (`runs/pnr-14-release-3.0-run2.md`): a copy of the core
reset (`clocks.core_reset_copies`) into the clock enables of card A's
committed-delay registers in the training control, with 1.71 ns of logic
and 8.94 ns of routing. Nineteen core endpoints are under 1 ns. That path
is the next to look at; its logic was not read for this record.

The crossing check of `make pnr` was not run on this clone's routed
seeds: the clone is of 6f0eb28, whose crossing table did not yet list
`apply_due` (bf6002b adds it), and the target runs its checks only after
every seed has finished.
