# Fifth release run of 3.0, commit b6921ff

b6921ff is release 3.0's fourth run (23ede0e) with three changes of
behaviour, a tighter crossing bound and one timing change, and no change
at the pins:

- The receiver drops its lock on two marker errors with no good marker
  between them (a marker missing where its hop index expects one, or a
  marker where none is due), as well as on four bad words in a row. On
  23ede0e a card whose stream moved by whole samples with its clock
  running stayed locked for good and delivered its antennas out of step,
  counting two frame errors a hop (8c205ed, after 44b4e56).
- The front end's supervisor restarts a link whose clock comes back from
  a pause shorter than the 48-clock loss time, so that no sample of a
  stream that resumed whole samples ahead is read (0b8b56d).
- A COMMAND write with bit 0 set issues none of the other commands. On
  23ede0e the link resets of 0x05, 0x09, 0x0D and 0x3F started a restart
  a clock before the core reset reached the front end and left frame
  errors in the counters the core reset had cleared (44b4e56).
- The covariance FIFO's Gray write pointer is bounded by the core period,
  and the table check refuses any Gray entry bounded by more than the
  shorter of its two periods (44b4e56).
- The detector's threshold register is loaded and shifted from registers
  set a clock ahead (b6921ff), because the lock-rule layout kept 0.370 ns
  on seed 1 through that enable (`runs/pnr-19-lock-rule.md`).

The commit was cloned into an empty folder, `build/` was linked to an
empty folder outside the clone, and the release target ran there:

    git clone <repository> src && cd src
    ln -s /var/cache/nuller-build/rel43/build build
    make release -j2

It started at 18:10:41 UTC. Every check outside `make pnr` had passed
by about 19:20. Of the four routed seeds, seeds 3 and 4 had finished
when the run was stopped at landing, after about 2 h 15 min of routing
(`runs/pnr-20-release-3.0-run5.md`), so the target did not end and has no
exit status.

## Results

| Target | Figure | Result |
|---|---|---|
| Generated files, constraints, crossing table, lint | 5 generated files current; 30 ports, 9 clocks; 48 crossings, the Gray skew rule refusing the planted table | pass |
| Model tests | 454 passed (`-m "not slow"`) | pass |
| Unit testbenches | 18 of 18, the link testbench with the lock-rule cases | pass |
| Top-level tests, CI set | 57 of 57 bit exact at the pins (53 at 23ede0e), among them `link_marker_shift`, `link_short_stop`, `reset_core_link_bits` and `meet_reset_core_contents` | pass |
| Four-state run (Icarus) | no X or Z on 92 control outputs of `nuller_top`, 103 signals watched | pass |
| Synthesis | 31,788 LUT4, 7,080 CCU2C, 703 DPR16X4 (about 47,354 LUTs), 49,429 FF, 146 DP16KD, 126 MULT18X18D | pass |
| Pack | `nextpnr-ecp5 --pack-only` | pass |
| Crossings in the netlist | 2,844 bits in 48 of 48 crossings (2,843 at 23ede0e) | pass |
| Planted faults | 17 of 17 caught | pass |
| `make perf` | every figure as at 23ede0e (only the header of `runs/perf-full.md` changes); the 45 dB bar next to a flagged band missed at 31.3 and 31.5 dB, as recorded | pass, with the known miss |
| `make long` | both cards trained with every pair skewed, then 61,417 baseband words bit exact, latency 2,399.225 to 2,399.700 core clocks, relock at the same latency (2,399.4549 and 2,399.3130 with the wander taken out), card A valid 9.46 us after its clock returned, card A busy 394 us and card B 433 us; 7 of 7 planted expectations caught | pass |
| `make coverage` | all 80 top-level tests pass; top level 3,344 of 3,433 lines, 97.4% (99.6% without the 76 waived); unit testbenches 2,731 of 2,984, 91.5% | pass |
| `make netlist` | smoke test bit exact at the pins over 4,746 words | pass |
| `make pnr`, seed 4 | every clock met, core 106.91 MHz, 1.496 ns of core setup slack; crossings within bounds (tightest 7.73 ns); no hold violation with the global clocks skew free, `clk_core` tolerating 0.228 ns | pass |
| `make pnr`, seed 3 | every clock met, core 96.51 MHz, 0.488 ns of core setup slack through the register file's write check, 12 ps under the 0.5 ns aimed at; crossings within bounds (tightest 8.48 ns) | clocks pass, margin missed |
| `make pnr`, seeds 1 and 2 | not finished after about 8,300 s of nextpnr each (58,097 and 1,314 overused wires left) | not shown |

## Against the fourth run

| Figure | 23ede0e (fourth run) | 0b8b56d (lock rule, outside a release) | b6921ff (this run) |
|---|---|---|---|
| Core, routed, seeds 1 to 4 | 102.50 / 104.36 / 106.17 / 103.59 MHz | 95.42 / stopped / 99.12 / 103.86 MHz | not finished / not finished / 96.51 / 106.91 MHz |
| Worst core setup slack | 1.094 / 1.268 / 1.431 / 1.197 ns | 0.370 / - / 0.761 / 1.222 ns | - / - / 0.488 / 1.496 ns |
| nextpnr a seed | 121 to 214 min | 84 to 177 min, seed 2 stopped | 152 and 116 min on seeds 3 and 4, seeds 1 and 2 unfinished after about 138 min |
| Crossings | 2,843 bits in 48 | 2,844 bits in 48 | 2,844 bits in 48 |

## What failed or was not checked

- Seed 3 keeps 0.488 ns of core setup slack, under the 0.5 ns aimed at,
  through the register file's write check. Seeds 1 and 2 did not finish
  routing within the run, so the release's timing target (every clock and
  0.5 ns of core setup slack on all four seeds) is missed on seed 3 and
  not shown on seeds 1 and 2 for b6921ff, and the target's verdict over the four
  seeds, its hold check and the per-seed reports did not run. The cause of
  the long routing was not looked at (README known issue 2).
- The CI run of this stop is from a clean clone of bfd2bdc, whose RTL is
  that of 0b8b56d, not b6921ff; the CI set of b6921ff passed inside this
  release run.
- As before, the training tests judge kept points against eyes built from
  assumed figures, and the routed netlist is not simulated.
