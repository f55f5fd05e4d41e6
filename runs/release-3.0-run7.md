# Seventh release run of 3.0, commit ed34a7c

ed34a7c is the sixth run's 4af51aa with the floorplan regions widened (left
to column 88, centre 30 to 116, right from column 50), `make pnr`
reporting each seed's wire length with `scripts/congestion.py`, and
documents and records. The RTL is that of 4af51aa. The regions were
chosen from eight floorplans placed without routing on the 4af51aa
netlist, the only one with less wire on all four seeds
(`runs/pnr-22-routing-demand.md`).

The commit was cloned into an empty folder, `build/` was linked to an
empty folder outside the clone, and the release target ran there:

    git clone <repository> src && cd src
    ln -s /var/cache/nuller-build/rel47/build build
    make release -j2

It started at 05:54:15 UTC. Every check outside `make pnr` had passed by
06:50. Seed 2 finished routing at 07:51 and seed 1 at 08:04, seed 3 at 09:09. Seed 4 was stopped at 09:26,
before landing, with 33,273 arcs left in the router's queue after 11,283 s
of routing, so the target did not end and has no exit status. The
target's scripts for the routed seeds (endpoints, crossings, hold, pin
delays, floorplan use, wire length, placement picture) were run on seeds
1, 2 and 3 by hand; `check_pnr.py`, which judges the four seeds together,
did not run (`runs/pnr-23-release-3.0-run7.md`).

## Results

| Target | Figure | Result |
|---|---|---|
| Generated files, constraints, crossing table, lint | 5 generated files current; 48 crossings, the Gray skew rule refusing the planted table | pass |
| Model tests | 454 passed (`-m "not slow"`) | pass |
| Unit testbenches | 18 of 18 | pass |
| Top-level tests, CI set | 57 of 57 bit exact at the pins, each with the window-minimum check | pass |
| Four-state run (Icarus) | no X or Z on 92 control outputs of `nuller_top`, 103 signals watched | pass |
| Synthesis | 31,781 LUT4, 7,073 CCU2C, 703 DPR16X4 (about 47,333 LUTs), 49,437 FF, 146 DP16KD, 126 MULT18X18D, the same as 4af51aa | pass |
| Pack | `nextpnr-ecp5 --pack-only` | pass |
| Crossings in the netlist | 2,856 bits in 48 of 48 crossings | pass |
| Planted faults | 17 of 17 caught | pass |
| `make perf` | every figure as at 4af51aa (only the header line of `runs/perf-full.md` changes); the 45 dB bar next to a flagged band missed at 31.3 and 31.5 dB, as recorded | pass, with the known miss |
| `make long` | both cards trained with every pair skewed, then 61,417 baseband words bit exact, latency 2,399.225 to 2,399.700 core clocks, relock at the same latency (2,399.4549 and 2,399.3130 with the wander taken out), card A busy 394 us and card B 433 us; 7 of 7 planted expectations caught | pass |
| `make coverage` | all 80 top-level tests pass; top level 3,346 of 3,435 lines, 97.4% (99.6% without the 76 waived); unit testbenches 2,731 of 2,984, 91.5% | pass |
| `make netlist` | smoke test bit exact at the pins over 4,746 words | pass |
| `make pnr`, seed 1 | every clock met, core 103.38 MHz, 1.177 ns of core setup slack (card B's tap map read word); crossings within bounds (tightest margin 6.92 ns); no hold violation with the global clocks skew free, `clk_core` tolerating 0.228 ns; 7,450 s of nextpnr | pass |
| `make pnr`, seed 2 | every clock met, core 105.14 MHz, 1.339 ns of core setup slack (the detector's window count into the eigen crossing's release toggle), `clk_rx_b` 0.465 ns; crossings within bounds (tightest margin 7.41 ns); no hold violation with the global clocks skew free; 6,711 s of nextpnr | pass |
| `make pnr`, seed 3 | every clock met, core 100.21 MHz, 0.871 ns of core setup slack (the first analysis bank's hop output enable); crossings within bounds (tightest margin 8.44 ns); no hold violation with the global clocks skew free; 11,387 s of nextpnr | pass |
| `make pnr`, seed 4 | not finished: 33,273 arcs left in the router's queue after 11,283 s of routing (3.1 h), 12.5 s per thousand iterations at the end | not shown |

## Against the sixth run

| Figure | 4af51aa (sixth run) | ed34a7c (this run) |
|---|---|---|
| Placement wire length (HPWL), seeds 1 to 4 | 617,694 / 629,372 / 650,704 / 680,892 | 600,350 / 615,694 / 619,290 / 672,812 |
| Routing, seeds 1 to 4 | about 95 min / unfinished after about 4.3 h / the same / the same | 105 min / 93 min / 170 min / unfinished after 3.1 h |
| Core setup slack | 0.759 / - / - / - ns | 1.177 / 1.339 / 0.871 / - ns |

## What failed or was not checked

- Seed 4 did not finish routing within the run, so the release's timing target (every clock and 0.5 ns of
  core setup slack on all four seeds) is not shown for ed34a7c, and
  `check_pnr.py`'s verdict over the four seeds did not run.
- Hold with the clock network's skew is not judged (no grade-7 skew
  figure), as before.
- CI: `.ci/run` from a clean clone of ed34a7c with an empty HOME passed in
  2,014 s (33 min 34 s), beside this run's routed seeds and an experiment's.
- As before, the training tests judge kept points against eyes built from
  assumed figures, and the routed netlist is not simulated.

## Eighth release run, 7b08808, stopped

7b08808 gave each multiplier block local constant drivers. Its release
run, on a clean clone from 07:05 UTC, was stopped at about 08:00 with
its four seeds still in the static placer's first legalisation of the 342
fixed-function cells, which takes seconds otherwise. The checks that had
ended by then passed (454 model tests, 18 unit testbenches, 57 top-level
tests, 17 of 17 planted faults, `make long` with 7 of 7 planted
expectations caught); `make coverage` and `make netlist` were cut off by
the stop. The change was taken out in 1fddea0 (`runs/pnr-22-routing-demand.md`). Nothing else of that run is recorded.
