# Second release run of 3.0, commit d4cc844

The first release run of 3.0 (d61bd14, `runs/release-3.0.md`) missed the
core's setup margin and left two seeds unrouted. d4cc844 is d61bd14 with
four timing changes and no change of behaviour: the delay write judged on
its own (64d9b0a), the tap map word picked beside each trainer (2906cf1),
the register file in a region of its own and the detector's rank flags
kept beside its counters (24bb392), and wider left and centre regions
(d4cc844). It also carries the detector's new rank-boundary vectors. The
commit was cloned into an empty folder, `build/` was linked to an empty
folder outside the clone, and the release target ran there:

    git clone <repository> src && cd src
    ln -s /var/cache/nuller-build/rel32/build build
    make release -j2

It started at 09:51:11 UTC. Every check outside `make pnr` had passed
about 50 minutes later. Seeds 1 and 2 finished routing after 118 and 71
minutes, and seeds 3 and 4 were still routing when this record was last
updated, so the target had not ended (`runs/pnr-14-release-3.0-run2.md`).

## Results

| Target | Figure | Result |
|---|---|---|
| Generated files, constraints, lint | as at d61bd14 | pass |
| Model tests | 454 passed (`-m "not slow"`) | pass |
| Unit testbenches | 18 of 18, the band detector with 32 decisions (21 at d61bd14) | pass |
| Top-level tests, CI set | 53 of 53 bit exact at the pins | pass |
| Four-state run (Icarus) | no X or Z on 92 control outputs of `nuller_top` (94 at d61bd14; the map-valid flags now stay inside the training control) | pass |
| Synthesis | 31,681 LUT4, 7,104 CCU2C, 703 DPR16X4 (about 47,295 LUTs), 49,323 FF, 146 DP16KD, 126 MULT18X18D | pass |
| Pack | `nextpnr-ecp5 --pack-only` | pass |
| Crossings in the netlist | 2,896 bits in 48 of 48 crossings (3,076 in 47 at d61bd14: the tap maps cross as 32 bits a card instead of 96, and the tap map address is listed as a crossing of its own) | pass |
| Planted faults | 17 of 17 caught | pass |
| `make perf` | figures identical to release 2.0 and d61bd14; the 45 dB bar next to a flagged band missed at 31.3 and 31.5 dB, as recorded | pass, with the known miss |
| `make long` | both cards trained with every pair skewed, then 61,417 baseband words bit exact, relock at the same latency, the same kept taps, lags and scan times as at d61bd14; 7 of 7 planted expectations caught | pass |
| `make coverage` | top level 3,305 of 3,394 lines, 97.4% (99.6% without the 76 waived); unit testbenches 2,680 of 2,945, 91.0% | pass |
| `make netlist` | smoke test bit exact at the pins, 4,746 words, latency 2,400.224 to 2,400.685 core clocks | pass |
| `make pnr`, clocks | every clock met on seeds 1 and 2: core 96.36 and 93.27 MHz, eigen 65.61 and 79.97 MHz; "committed seed 1 met, 1 of 1 other seeds met"; seeds 3 and 4 not reported | fail (two seeds not reported) |
| `make pnr`, core setup margin | 0.472 ns (seed 1) and 0.129 ns (seed 2) against 0.5 ns | fail |
| `make pnr`, crossings and hold | within bounds on seeds 1 and 2 (tightest 8.22 and 7.86 ns); hold with the clock network's skew not judged, `clk_core` tolerating 0.228 ns | pass on the routed seeds, hold not judged |
| `make pnr`, bitstreams | seeds 1 and 2 pack | pass on the routed seeds |

## Against the first run

| Figure | d61bd14 | d4cc844 |
|---|---|---|
| TRELLIS_COMB after packing (seed 1) | 53,043 (63%) | 52,999 (63%) |
| Core, routed | 93.60 / - / - / 92.92 MHz | 96.36 / 93.27 / - / - MHz |
| Worst core setup slack | 0.166 / - / - / 0.088 ns | 0.472 / 0.129 / - / - ns |
| Worst core path | delay write through the range checks; detector slot enables | card B's start phase (one endpoint under 0.5 ns on each seed) |
| Routing time a seed | 98 and 120 min, two seeds unfinished at 124 min | 118 and 71 min, two seeds unfinished after 145 min |
| Crossings | 3,076 bits in 47 | 2,896 bits in 48 |

## What failed or was not checked

- The core's 0.5 ns of setup margin is missed on both routed seeds. The
  only endpoint under it is card B's start phase, a fifteen-way
  comparison behind a quasi-static register; 79fb9f7 splits it into two
  stages and passes every top-level and unit test, but the release run
  does not contain it.
- Seeds 3 and 4 had not finished routing, so four reported seeds are
  missed again.
- The pin delays, crossings, hold and clock checks of seeds 1 and 2 were
  run by hand with `make pnr`'s scripts, since the target runs them only
  once every seed has a report. Hold with the clock network's skew is not
  judged, as at release 2.0.
- As at d61bd14, the training tests judge kept points against eyes built
  from assumed figures, and the routed netlist is not simulated.
