# Tenth release run of 3.0, commit 6c8b850

6c8b850 takes sinks off nextpnr's two device-wide constant nets. Each
multiplier block drives SIGNEDA/B and SOURCEA/B from two LUTs of its own
and CLK1 from its own clock, and the floorplan script gives the 429 carry
feed-ins of a constant-0 carry-in INIT 0 and frees their A input
(floorplan document, Constant nets). On seed 2 the routed constant sinks
are 1,439 against 2,332 on ed34a7c: 472 sign and source pins and 429
feed-ins fewer, while nextpnr routes each multiplier's CLK2 from the
constant-zero net once CLK1 is on the clock, so that measure gains
nothing. On seed 2 of 4af51aa the
constant-zero net had led the arcs rerouted in the last hours of routing
(`runs/pnr-22-routing-demand.md`). The datapath RTL is that of ed34a7c.

The commit was cloned into an empty folder, `build/` was linked to an
empty folder outside the clone, and the release target ran there:

    git clone <repository> src && cd src
    ln -s /var/cache/nuller-build/rel50/build build
    make release -j2

It started at 10:08:28 UTC, beside the ninth run (below), and nextpnr
at 10:14. Every check outside `make pnr` passed. Seed 2 finished at 12:10
and met every clock, seed 4 finished at 12:33 with one core endpoint
failing. Seeds 1 and 3
were stopped at 13:15, once seed 4's miss had been fixed in RTL
(3e8bf8f) and the eleventh run of that commit had started. The target's
scripts for the routed seeds were run on seeds 2 and 4 by hand
(`runs/pnr-24-release-3.0-run10.md`).

## Results

| Target | Figure | Result |
|---|---|---|
| Generated files, constraints, crossing table, lint | 5 generated files current, 48 crossings | pass |
| Model tests | 454 passed (`-m "not slow"`) | pass |
| Unit testbenches | 18 of 18 | pass |
| Top-level tests, CI set | 57 of 57 bit exact at the pins | pass |
| Synthesis | 31,978 LUT4 (236 of them the multipliers' constant drivers), 7,073 CCU2C, 703 DPR16X4, 49,437 FF, 146 DP16KD, 126 MULT18X18D | pass |
| Crossings in the netlist | 2,857 bits in 48 of 48 crossings | pass |
| Planted faults | 17 of 17 caught | pass |
| `make perf` | figures as at ed34a7c, the 45 dB bar next to a flagged band missed as recorded | pass, with the known miss |
| `make long` | 61,417 baseband words bit exact, latency 2,399.225 to 2,399.700 core clocks; 7 of 7 planted expectations caught | pass |
| `make coverage` | all 80 top-level tests pass; 97.4% of the top level's lines, units 91.5% | pass |
| `make netlist` | smoke test bit exact at the pins over 4,746 words, with the LUT constant drivers in the netlist | pass |
| `make pnr`, seed 2 | every clock met, core 108.40 MHz, 1.625 ns of core setup slack; crossings within bounds (tightest margin 7.55 ns); 5,748 s of routing | pass |
| `make pnr`, seed 4 | core 89.90 MHz, one endpoint at -0.274 ns (the first analysis bank's out_hop enable); other clocks met; 7,031 s of routing | fail |
| `make pnr`, seeds 1 and 3 | stopped at 13:15; seed 1 had 27,349 arcs queued after 9,574 s of routing, seed 3 had 57 queued at 8,401 s and logged no further line in the 20 minutes before the stop | not shown |

## What changed in routing

| Figure | ed34a7c (seventh run) | 6c8b850 (this run) |
|---|---|---|
| Routed sinks on the constant nets (seed 2) | 2,332 | 1,439 |
| Placement wire length (HPWL), seeds 1 to 4 | 600,350 / 615,694 / 619,290 / 672,812 | 655,672 / 643,365 / 583,189 / 677,068 |
| Routing, seeds 1 to 4 | 105 / 93 / 170 min / unfinished after 3.1 h | stopped after 160 min / 96 min / stopped with 57 arcs left / 117 min |

The seed with the most wire, seed 4, routed in 117 minutes against more
than 3.1 hours for ed34a7c's seed 4 with nearly the same wire length, so
fewer constant sinks help the router beyond what the wire length shows.
The placements changed with the netlist, and seed 1 drew 9% more wire
than before. Seed 3 reached 57 queued arcs in 140 minutes and then
slowed to more than 600 s per thousand iterations, a tail like those of
the earlier unfinished seeds.

## Seed 4's miss

The only failing endpoint was the enable of the first analysis bank's
hop index and mask registers (48 flip-flops), decoded in four LUTs from
the transform's pair count with 10.04 ns of routing. The registers sit
beside the units that read them, and the last LUT was placed among them
(63,31), far from the bank. The same path limited seed 3 of ed34a7c
(0.871 ns). 3e8bf8f gives the transform a registered first-pair flag, so
the enable is one LUT from registers, and the synthesis banks take their
per-hop enable from it as well.

## Ninth release run, 8d529df, beside it

8d529df has the files of ed34a7c outside the run records and documents.
Its release run, on a clean clone from 10:00 UTC, passed every check
outside `make pnr`, and nextpnr logged the same placement wire length on
all four seeds as the seventh run. Seeds 1, 2 and 3 routed with the same
results (core 103.38, 105.14 and 100.21 MHz), seed 3 in the same 969,318
router iterations, so nextpnr's results repeat for the same netlist,
floorplan and seed. Seed 4 was stopped at 12:47 after 8,432
s of routing with 55,079 arcs queued, against 49,170 at 8,928 s in the
seventh run.

## What failed or was not checked

- Seed 4 misses the core clock by 0.274 ns, and seeds 1 and 3 were
  stopped, so the release target is not met by this run.
- `check_pnr.py`'s verdict over the four seeds did not run.
- Hold with the clock network's skew is not judged, as before.
- CI: `.ci/run` from a clean clone of 6c8b850 with an empty HOME passed in
  1,802 s (30 min 2 s), beside this run and the ninth.
