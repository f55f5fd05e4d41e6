# Fourth release run of 3.0, commit 23ede0e

The third release run (8aa0de8, `runs/release-3.0-run3.md`) routed all
four seeds and met every clock, with 0.318 ns of core setup slack on seed
3 against the 0.5 ns target. 23ede0e is 8aa0de8 with two timing changes
and no change of behaviour at the pins: the eigen crossing compares the
pending set's window with the detector's number for the next window a
clock ahead, into one register (6f0eb28, with its unit testbench in
bbd538a and the crossing table in bf6002b), and each card's training
control takes the core reset from a register copy of its own (23ede0e).
The commit was cloned into an empty folder, `build/` was linked to an
empty folder outside the clone, and the release target ran there:

    git clone <repository> src && cd src
    ln -s /var/cache/nuller-build/rel38/build build
    make release -j2

It started at 21:40:17 UTC and ended at 01:26:43 UTC with exit status 2.
Every check outside `make pnr` had passed by about 23:13. `make pnr`
routed all four seeds (`runs/pnr-18-release-3.0-run4.md`) and fails, as
in every release run, on the hold check, which cannot judge the clock
network's skew (known issue 1).

## Results

| Target | Figure | Result |
|---|---|---|
| Generated files, constraints, lint | 5 generated files current; 30 ports, 9 clocks | pass |
| Model tests | 454 passed (`-m "not slow"`) | pass |
| Unit testbenches | 18 of 18 | pass |
| Top-level tests, CI set | 53 of 53 bit exact at the pins | pass |
| Four-state run (Icarus) | no X or Z on 92 control outputs of `nuller_top` | pass |
| Synthesis | 31,732 LUT4, 7,084 CCU2C, 703 DPR16X4 (about 47,306 LUTs), 49,391 FF, 146 DP16KD, 126 MULT18X18D | pass |
| Pack | `nextpnr-ecp5 --pack-only` | pass |
| Crossings in the netlist | 2,843 bits in 48 of 48 crossings (2,842 at 8aa0de8; `apply_due` is the new destination) | pass |
| Planted faults | 17 of 17 caught | pass |
| `make perf` | figures identical to release 2.0 and 8aa0de8 (only the header of `runs/perf-full.md` changes); the 45 dB bar next to a flagged band missed at 31.3 and 31.5 dB, as recorded | pass, with the known miss |
| `make long` | both cards trained with every pair skewed, then 61,417 baseband words bit exact, latency 2,399.225 to 2,399.700 core clocks, relock at the same latency (2,399.4549 and 2,399.3130 with the wander taken out), 5.6667 covariance updates a clock, card A busy 394 us and card B 433 us; 7 of 7 planted expectations caught | pass |
| `make coverage` | all 77 top-level tests pass; top level 3,329 of 3,418 lines, 97.4% (99.6% without the 76 waived); unit testbenches 2,704 of 2,969, 91.1% | pass |
| `make netlist` | smoke test bit exact at the pins, latency 2,400.224 to 2,400.685 core clocks | pass |
| `make pnr`, clocks | every clock met on all four seeds: core 102.50, 104.36, 106.17 and 103.59 MHz, eigen 82.58, 74.50, 67.58 and 74.98 MHz; "committed seed 1 met, 3 of 3 other seeds met" | pass |
| `make pnr`, core setup margin | 1.094, 1.268, 1.431 and 1.197 ns against 0.5 ns on every seed, no core endpoint under 1 ns | pass |
| `make pnr`, crossings and hold | every crossing bit within its bound on all four seeds (tightest 8.48 ns); no hold violation with the global clocks taken as skew free; hold with the clock network's skew not judged, `clk_core` tolerating 0.228 ns | pass, hold not judged |
| `make pnr`, bitstreams | all four pack | pass |

## Against release 2.0 and the third run

| Figure | 70437b3 (2.0) | 8aa0de8 (3.0, third run) | 23ede0e (this run) |
|---|---|---|---|
| TRELLIS_COMB after packing (seed 1) | 44,962 | 52,965 (63%) | 52,970 (63%) |
| Core, routed, seeds 1 to 4 | 108.10 / 102.46 / 105.85 / 107.23 MHz | 102.30 / 99.17 / 94.95 / 108.25 MHz | 102.50 / 104.36 / 106.17 / 103.59 MHz |
| Worst core setup slack | 1.599 / 1.090 / 1.403 / 1.524 ns | 1.075 / 0.766 / 0.318 / 1.612 ns | 1.094 / 1.268 / 1.431 / 1.197 ns |
| Seeds routed | 4 | 4 | 4 |
| Routing time a seed (nextpnr) | 42 to 51 min | 49 to 106 min | 121 to 214 min, on a busier machine |
| Crossings | 1,780 bits in 29 | 2,842 bits in 48 | 2,843 bits in 48 |
| Tightest crossing margin | 6.43 ns | 7.32 ns | 8.48 ns |

## What failed or was not checked

- `make pnr` ends with an error because hold with the clock network's
  skew is not judged (known issue 1), as in every release run. That is
  the only failing step, and the reason for exit status 2.
- Each seed took two to three and a half hours of nextpnr, about twice
  the third run's time, partly because the machine was shared (see the
  routed-run record).
- The window-edge cases of the eigen crossing's unit testbench and the
  detector's window number check (3c4dc16) came after this commit and are
  not part of this run; they pass on main with the same RTL.
- As before, the training tests judge kept points against eyes built from
  assumed figures, and the routed netlist is not simulated.
