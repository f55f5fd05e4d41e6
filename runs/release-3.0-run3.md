# Third release run of 3.0, commit 8aa0de8

The second release run (d4cc844, `runs/release-3.0-run2.md`) met every
clock on two seeds with 0.472 and 0.129 ns of core setup slack and left
two seeds unrouted. 8aa0de8 is d4cc844 with timing changes and no change
of behaviour at the pins: card B's start phase in two registered stages
(79fb9f7), the band detector's slot-table enables and first SCAN clock
from flip-flops (d314ee1, ef5e155), and the tap map address taken into an
index register beside each card's multiplexer (f6846c5, 8aa0de8, with the
crossing table in 214254c). The commit was cloned into an empty folder,
`build/` was linked to an empty folder outside the clone, and the release
target ran there:

    git clone <repository> src && cd src
    ln -s /var/cache/nuller-build/rel37/build build
    make release -j2

It started at 16:48:06 UTC and ended at 18:40:22 UTC with exit status 2.
Every check outside `make pnr` had passed by about 17:46. `make pnr`
routed all four seeds (`runs/pnr-16-release-3.0-run3.md`) and fails, as
in every release run, on the hold check, which cannot judge the clock
network's skew (known issue 1).

Two earlier starts on d314ee1 and f6846c5 were stopped: with a floorplan
box for the detector the placer's legalisation did not end (see the
routed-run record), and on f6846c5 the netlist crossing check failed on
the five unlisted bits of the new map index (fixed in 214254c, which is
how the check should behave).

## Results

| Target | Figure | Result |
|---|---|---|
| Generated files, constraints, lint | 5 generated files current; 30 ports, 9 clocks | pass |
| Model tests | 454 passed (`-m "not slow"`) | pass |
| Unit testbenches | 18 of 18 | pass |
| Top-level tests, CI set | 53 of 53 bit exact at the pins | pass |
| Four-state run (Icarus) | no X or Z on 92 control outputs of `nuller_top`; 103 signals watched, none that should toggle stayed still | pass |
| Synthesis | 31,721 LUT4, 7,087 CCU2C, 703 DPR16X4 (about 47,301 LUTs), 49,372 FF, 146 DP16KD, 126 MULT18X18D | pass |
| Pack | `nextpnr-ecp5 --pack-only` | pass |
| Crossings in the netlist | 2,842 bits in 48 of 48 crossings (2,896 at d4cc844; the tap map address now ends at ten index registers) | pass |
| Planted faults | 17 of 17 caught | pass |
| `make perf` | figures identical to release 2.0 and d4cc844 (only the header of `runs/perf-full.md` changes); the 45 dB bar next to a flagged band missed at 31.3 and 31.5 dB, as recorded | pass, with the known miss |
| `make long` | both cards trained with every pair skewed, then 61,417 baseband words bit exact, latency 2,399.225 to 2,399.700 core clocks, relock at the same latency (2,399.4549 and 2,399.3130 with the wander taken out, before and after), card A valid 9.46 us after its clock returned, 5.6667 covariance updates a clock; 7 of 7 planted expectations caught | pass |
| `make coverage` | all 77 top-level tests pass; top level 3,325 of 3,414 lines, 97.4% (99.6% without the 76 waived); unit testbenches 2,700 of 2,965, 91.1% | pass |
| `make netlist` | smoke test bit exact at the pins, 4,746 words, latency 2,400.224 to 2,400.685 core clocks | pass |
| `make pnr`, clocks | every clock met on all four seeds: core 102.30, 99.17, 94.95 and 108.25 MHz, eigen 78.72, 70.34, 83.51 and 78.74 MHz; "committed seed 1 met, 3 of 3 other seeds met" | pass |
| `make pnr`, core setup margin | 1.075, 0.766, 0.318 and 1.612 ns against 0.5 ns on every seed | fail (seed 3) |
| `make pnr`, crossings and hold | every crossing bit within its bound on all four seeds (tightest 7.32 ns); no hold violation with the global clocks taken as skew free; hold with the clock network's skew not judged, `clk_core` tolerating 0.228 ns | pass, hold not judged |
| `make pnr`, bitstreams | all four pack | pass |

## Against release 2.0 and the second run

| Figure | 70437b3 (2.0) | d4cc844 (3.0, second run) | 8aa0de8 (this run) |
|---|---|---|---|
| TRELLIS_COMB after packing (seed 1) | 44,962 | 52,999 (63%) | 52,965 (63%) |
| Core, routed, seeds 1 to 4 | 108.10 / 102.46 / 105.85 / 107.23 MHz | 96.36 / 93.27 / - / - MHz | 102.30 / 99.17 / 94.95 / 108.25 MHz |
| Worst core setup slack | 1.599 / 1.090 / 1.403 / 1.524 ns | 0.472 / 0.129 / - / - ns | 1.075 / 0.766 / 0.318 / 1.612 ns |
| Seeds routed | 4 | 2 | 4 |
| Routing time a seed (nextpnr) | 42 to 51 min | 71 and 118 min, two unfinished after 145 min | 49 to 106 min |
| Crossings | 1,780 bits in 29 | 2,896 bits in 48 | 2,842 bits in 48 |
| Tightest crossing margin | 6.43 ns | 7.86 ns | 7.32 ns |

## What failed or was not checked

- The core's 0.5 ns of setup margin is missed on seed 3 (0.318 ns). The
  three endpoints under it are the eigen crossing's set-apply enables,
  fed from the detector's window number across the die.
- `make pnr` ends with an error because hold with the clock network's
  skew is not judged (known issue 1), as in every release run.
- As before, the training tests judge kept points against eyes built from
  assumed figures, and the routed netlist is not simulated.
