# Eleventh release run of 3.0, commit 3e8bf8f

3e8bf8f is 6c8b850 (fewer sinks on nextpnr's constant nets,
`runs/release-3.0-run10.md`) with the transform's registered first-pair
flag. The analysis banks take their hop index and mask enable and their
lane drain start from it, and the synthesis banks their per-hop enable,
instead of decoding the pair count. That enable was the only failing
endpoint of the tenth run (seed 4, -0.274 ns, 10.0 ns of routing) and
the worst path of seed 3 of ed34a7c (0.871 ns).

The commit was cloned into an empty folder, `build/` was linked to an
empty folder outside the clone, and the release target ran there:

    git clone <repository> src && cd src
    ln -s /var/cache/nuller-build/rel51/build build
    make release -j2

It started at 12:46:59 UTC and nextpnr at 12:53. Every check outside
`make pnr` had passed by 13:44. Seed 4 finished at 14:16 and seed 1 at
14:47, both meeting every clock. Seeds 2 and 3 were stopped for landing at
15:25, with 52,054 and 41,462 arcs in the router's queue after 7,813 and
8,086 s of routing, so the target did not end and has no exit status. The target's scripts
for the routed seeds were run on seeds 1 and 4 by hand
(`runs/pnr-25-release-3.0-run11.md`).

## Results

| Target | Figure | Result |
|---|---|---|
| Generated files, constraints, crossing table, lint | 5 generated files current, 48 crossings | pass |
| Model tests | 454 passed (`-m "not slow"`) | pass |
| Unit testbenches | 18 of 18 | pass |
| Top-level tests, CI set | 57 of 57 bit exact at the pins | pass |
| Synthesis | 31,990 LUT4, 7,073 CCU2C, 703 DPR16X4, 49,441 FF (four first-pair flags more), 146 DP16KD, 126 MULT18X18D | pass |
| Crossings in the netlist | 2,857 bits in 48 of 48 crossings | pass |
| Planted faults | 17 of 17 caught | pass |
| `make perf` | figures as at ed34a7c, the 45 dB bar next to a flagged band missed at 31.3 and 31.5 dB, as recorded | pass, with the known miss |
| `make long` | both cards trained, 61,417 baseband words bit exact, latency 2,399.225 to 2,399.700 core clocks, card A busy 394 us and card B 433 us; 7 of 7 planted expectations caught | pass |
| `make coverage` | all 80 top-level tests pass; top level 3,350 of 3,439 lines, 97.4% (99.6% without the 76 waived); unit testbenches 2,735 of 2,988, 91.5% | pass |
| `make netlist` | smoke test bit exact at the pins over 4,746 words | pass |
| `make pnr`, seed 1 | every clock met, core 99.26 MHz, 0.775 ns of core setup slack (the register file's read word); crossings within bounds (tightest margin 8.12 ns); no hold violation with the global clocks skew free; 5,610 s of routing | pass |
| `make pnr`, seed 4 | every clock met, core 107.77 MHz, 1.571 ns of core setup slack (the register file's read word); crossings within bounds (tightest margin 8.45 ns); no hold violation with the global clocks skew free; 3,854 s of routing | pass |
| `make pnr`, seeds 2 and 3 | stopped for landing with 52,054 and 41,462 arcs queued after 7,813 and 8,086 s of routing | not shown |

## Against the earlier runs

| Figure | ed34a7c (seventh run) | 6c8b850 (tenth run) | 3e8bf8f (this run) |
|---|---|---|---|
| Placement wire length, seeds 1 to 4 | 600,350 / 615,694 / 619,290 / 672,812 | 655,672 / 643,365 / 583,189 / 677,068 | 609,543 / 635,652 / 641,116 / 593,837 |
| Routing, seeds 1 to 4 | 105 / 93 / 170 min / unfinished after 3.1 h | stopped / 96 min / stopped / 117 min | 94 min / stopped / stopped / 64 min |
| Core setup slack | 1.177 / 1.339 / 0.871 / - ns | - / 1.625 / - / -0.274 ns | 0.775 / - / - / 1.571 ns |

The analysis bank's enable no longer shows among the worst paths; on
both routed seeds the worst core path is the register file's read word
(counter to the acknowledge word), with 6.7 to 7.7 ns of routing.

## What failed or was not checked

- Seeds 2 and 3 did not finish routing within the session, so the
  release's timing target (every clock and 0.5 ns of core setup slack on
  all four seeds) is not shown for 3e8bf8f, and `check_pnr.py`'s verdict
  over the four seeds did not run.
- Hold with the clock network's skew is not judged, as before.
- CI: `.ci/run` from a clean clone of 0430c12 (3e8bf8f with the fft32
  testbench's check of the first-pair flag) with an empty HOME passed in
  1,906 s (31 min 46 s), beside this run's routed seeds.
- The fft32 testbench's check of the flag came after this commit and so
  did not run in this release run; it ran in CI on 0430c12 and was seen
  to fail on a planted fault (a flag that follows the valid alone).
- As before, the training tests judge kept points against eyes built from
  assumed figures, and the routed netlist is not simulated.
