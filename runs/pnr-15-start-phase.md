# Routed runs of the two-stage start phase

`make pnr` on a clone of d4cc844 with the change of 79fb9f7 applied
(card B's start phase divided by 48 and then by 12 in two registered
stages), with an empty `build/`, seeds 1 to 4 side by side, the regions
of d4cc844. The netlist is that of 79fb9f7, whose commit changes
`rtl/frontend.sv` only. The machine also ran two seeds of the second
release run (`runs/pnr-14-release-3.0-run2.md`) throughout.

| Seed | Core | Worst core setup slack | Eigen | nextpnr |
|---|---|---|---|---|
| 1 | 97.26 MHz | 0.568 ns | 86.45 MHz | 3,438 s |
| 2 | not routed | - | - | 23,779 arcs left after 7,630 s of routing when this record was written |
| 3 | 103.43 MHz | 1.182 ns | 82.60 MHz | 4,584 s |
| 4 | 94.52 MHz | 0.270 ns | 89.88 MHz | 6,371 s |

```
Info: Max frequency for clock              '$glbnet$clk_eigen': 86.45 MHz (PASS at 61.44 MHz)
Info: Max frequency for clock               '$glbnet$clk_core': 97.26 MHz (PASS at 92.17 MHz)
Info: 	        TRELLIS_COMB:   52838/  83640    63%
```

Seed 1 meets every clock with 0.568 ns of core setup slack, the first
seed since the trainers to keep the 0.5 ns aimed at (d4cc844 seed 1:
0.472 ns). The start phase is gone from the worst endpoints. No core
endpoint is under 0.5 ns and six are under 1 ns. The worst is the
detector's slot assignment again, from the rank flag `below_eight` into
the `work_band` enables (2.33 ns of logic and 7.95 ns of routing), with
the detector's 2,239 LUT4 spread from column 12 to 81. Next comes the
ITERATIONS range check into the register file's `write_commit` (0.750
ns, 3.78 ns of logic and 6.32 ns of routing).

Seed 3 keeps 1.182 ns (worst: a projection status bit into the register
file's read word) and no endpoint under 1 ns. Seed 4 keeps only 0.270 ns,
again on the detector's slot assignment (`scan_on` into the `work_band`
enables, 2.33 ns of logic and 8.25 ns of routing), so the 0.5 ns target
is still missed on one seed, and seed 2 had not finished. The detector's
slot logic, spread over 70 columns of the left region, is the remaining
limit; a region or placement bound of its own is the next step.

Crossings on seeds 1 and 3: every bit within its bound, tightest margin
8.70 and 8.47 ns. Hold without the clock network's skew: no violation,
`clk_core` tolerating 0.228 ns. The bitstreams pack, and `check_pnr.py 1
3` gives "committed seed 1 met, 1 of 1 other seeds met". These steps were
run by hand, as `make pnr` waits for every seed.

![placement of seed 1](pnr-15-placement-seed1.png)
