# Sixth release run of 3.0, commit 4af51aa

4af51aa is the fifth run's b6921ff with one timing change and no change
of behaviour or at the pins: the register file keeps the shortest window
that ITERATIONS allows in a register loaded beside ITERATIONS in the same
clock from the same value, so a WINDOW_HOPS write is judged by one 12-bit
comparison instead of through the `window_min` arithmetic on
`cfg_iterations`. That check was the worst core path of both seeds the
fifth run routed (0.488 ns on seed 3, `runs/pnr-20-release-3.0-run5.md`).
A check in the top-level testbench, in every RTL run, fails when the
register and `window_min(ITERATIONS)` disagree after the first device
reset; it failed on a wrong reset value (`window_limits`) and on a wrong
load (`window_limits`, `meet_config_iterations`) before the commit.

The commit was cloned into an empty folder, `build/` was linked to an
empty folder outside the clone, and the release target ran there:

    git clone <repository> src && cd src
    ln -s /var/cache/nuller-build/rel44/build build
    make release -j2

It started at 21:52:09 UTC. Every check outside `make pnr` had passed
by about 23:13. Of the four routed seeds, seed 1 finished at 23:53.
Seeds 2 and 3 got under 200 overused wires after about 2.5 h of routing
and seed 4 under 3,000 after about 3.5 h; all three were still routing
when the run was stopped at 02:47 UTC, before landing (`runs/pnr-21-release-3.0-run6.md`), so the target did not end and
has no exit status.

## Results

| Target | Figure | Result |
|---|---|---|
| Generated files, constraints, crossing table, lint | 5 generated files current; 30 ports, 9 clocks; 48 crossings, the Gray skew rule refusing the planted table | pass |
| Model tests | 454 passed (`-m "not slow"`) | pass |
| Unit testbenches | 18 of 18 | pass |
| Top-level tests, CI set | 57 of 57 bit exact at the pins, each with the window-minimum check | pass |
| Four-state run (Icarus) | no X or Z on 92 control outputs of `nuller_top`, 103 signals watched | pass |
| Synthesis | 31,781 LUT4, 7,073 CCU2C, 703 DPR16X4 (about 47,333 LUTs), 49,437 FF, 146 DP16KD, 126 MULT18X18D (b6921ff: 31,788, 7,080, 703, 49,429) | pass |
| Pack | `nextpnr-ecp5 --pack-only` | pass |
| Crossings in the netlist | 2,856 bits in 48 of 48 crossings (b6921ff: 2,844); the 12 more are all in the SPI request's address and data crossing (1,552 bits against 1,540), whose data now also loads the window-minimum register | pass |
| Planted faults | 17 of 17 caught | pass |
| `make perf` | every figure as at b6921ff (only the header line of `runs/perf-full.md` changes); the 45 dB bar next to a flagged band missed at 31.3 and 31.5 dB, as recorded | pass, with the known miss |
| `make long` | both cards trained with every pair skewed, then 61,417 baseband words bit exact, latency 2,399.225 to 2,399.700 core clocks, relock at the same latency (2,399.4549 and 2,399.3130 with the wander taken out), card A valid 9.46 us after its clock returned, card A busy 394 us and card B 433 us; 7 of 7 planted expectations caught | pass |
| `make coverage` | all 80 top-level tests pass; top level 3,346 of 3,435 lines, 97.4% (99.6% without the 76 waived); unit testbenches 2,731 of 2,984, 91.5% | pass |
| `make netlist` | smoke test bit exact at the pins over 4,746 words | pass |
| `make pnr`, seed 1 | every clock met, core 99.10 MHz, 0.759 ns of core setup slack through the register file's read word; crossings within bounds (tightest 7.40 ns); no hold violation with the global clocks skew free, `clk_core` tolerating 0.228 ns | pass |
| `make pnr`, seeds 2, 3 and 4 | not finished: after about 4.3 h of routing, 33, 250 and 2,017 overused wires left, each thousand router1 iterations taking 80 to 1,700 s at the end | not shown |

## Against the fifth run

| Figure | b6921ff (fifth run) | 4af51aa (this run) |
|---|---|---|
| Core, routed, seeds 1 to 4 | not finished / not finished / 96.51 / 106.91 MHz | 99.10 MHz / not finished / not finished / not finished |
| Worst core setup slack | - / - / 0.488 / 1.496 ns | 0.759 / - / - / - |
| Register file's write check | worst core path of seeds 3 and 4 (3.80 ns of logic) | not among the worst paths of the seeds routed |
| nextpnr a seed | 152 and 116 min on seeds 3 and 4, seeds 1 and 2 unfinished after about 138 min | 116 min on seed 1, seeds 2 to 4 unfinished after about 258 min of routing |
| Crossings | 2,844 bits in 48 | 2,856 bits in 48 |

## What failed or was not checked

- Seeds 2, 3 and 4 did not finish routing within the run, so the release's
  timing target (every clock and 0.5 ns of core setup slack on all four
  seeds) is not shown for 4af51aa, and the target's verdict over the four
  seeds, its hold check and its per-seed reports did not run. The figures
  of seed 1 were taken by running the target's scripts on it by hand. Why router1 spends hours on the last hundred or thousand
  overused wires was not found (README known issue 2).
- The window-minimum register is checked by the testbench in every RTL
  run; it is not proven for every sequence of writes.
- CI: `.ci/run` from a clean clone of 4af51aa with an empty HOME passed in
  1,796 s (29 min 56 s), beside this run's routed seeds and its last
  checks.
- As before, the training tests judge kept points against eyes built from
  assumed figures, and the routed netlist is not simulated.
