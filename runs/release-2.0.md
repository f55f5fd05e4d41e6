# Release run of 2.0, commit 70437b3

Release 2.0 adds exponential forgetting to the covariance accumulator and
reads the filter banks' window-tap block RAMs through the DP16KD output
register. The release commit was cloned into an empty folder, `build/` was
linked to an empty folder outside the clone, and the release target ran
there on a freshly installed machine:

    git clone <repository> rel && cd rel && git checkout 70437b3
    ln -s /var/cache/nuller-build/rel-build build
    make release

`make release` now runs `make synth` first, then `make -k pnr` in the
background and `make -k release-checks` (`test perf long coverage netlist`)
beside it, so the four routed runs start as soon as the netlist exists. It
started at 20:20:22 UTC and ended at 21:20:19 UTC (60 min) with exit status
2, because `make pnr` fails while
hold is not judged (below). Synthesis took 1 min 45 s and the four seeds started right after it;
the other checks finished after about 28 minutes, and the last seed finished routing at 21:17.

## Results

| Target | Figure | Result |
|---|---|---|
| Generated files | 5 of 5 current | pass |
| Constraints | `check_constraints.py` | pass |
| Lint | Verilator `--lint-only -Wall`, no warning | pass |
| Model tests | 376 passed (`-m "not slow"`) | pass |
| Unit testbenches | 14 of 14 bit exact with the model | pass |
| Top-level tests, CI set | 43 of 43 bit exact at the pins | pass |
| Four-state run (Icarus) | no X or Z on 80 control outputs of `nuller_top` and 90 unit signals after reset | pass |
| Synthesis | 25,386 LUT4, 6,487 CCU2C, 703 DPR16X4 (about 39,766 LUTs), 44,529 FF, 146 of 208 DP16KD, 126 of 156 MULT18X18D | pass |
| Pack | `nextpnr-ecp5 --pack-only` | pass |
| Crossings in the netlist | 1,780 bits in 29 of 29 crossings, each ending at its synchronizer or bundled register | pass |
| Planted faults | 10 of 10 caught (F002 to F011; F001 is recorded as equivalent) | pass |
| `make perf` | every bar met, figures in `runs/perf-full.md` | pass |
| `make long` | `long_windows` bit exact, 61,417 baseband words; 6 of 6 planted expectations caught | pass |
| `make coverage` | top level 2,641 of 2,722 lines, 97.0% (99.8% without the 76 waived); unit testbenches 2,250 of 2,345, 95.9% | pass |
| `make netlist` | smoke test bit exact at the pins on the synthesized netlist, 4,746 words, latency 2,400.224 to 2,400.685 core clocks as on the RTL, one fresh slot start as the model's fresh rule gives | pass |
| `make pnr`, clocks | every clock met on all four seeds; core 108.10 / 102.46 / 105.85 / 107.23 MHz, eigen 85.41 / 80.83 / 83.55 / 87.83 MHz; "committed seed 1 met, 3 of 3 other seeds met" (`runs/pnr-08-release-2.0.md`) | pass |
| `make pnr`, core setup margin | worst core setup slack 1.599 / 1.090 / 1.403 / 1.524 ns, at least 0.5 ns on every seed (release 1.0: 0.327 / 0.098 / 0.947 / 0.577 ns) | pass |
| `make pnr`, bitstreams | every seed packs | pass |
| `make pnr`, crossings | 1,780 bits in 29 crossings within their bounds on every seed, tightest margin 8.48 / 6.43 / 8.80 / 7.06 ns | pass |
| `make pnr`, hold | no violation printed by nextpnr; with the clock network's skew not judged, largest skew tolerated 0.363 / 0.228 / 0.228 / 0.228 ns on `clk_core` and 0.394 ns on every other clock | not judged, fails the target |
| `make pnr`, pin delays, floorplan use, placement pictures | written for every seed; MISO register and enable inside the spi region | pass |

## Performance against release 1.0

From `runs/perf-full.md` of this run and of release 1.0 (fe19a3b, block
window). Only the bars' figures that changed are listed; `runs/perf-full.md`
holds the full before-and-after table.

| Figure | Release 1.0 | Release 2.0 |
|---|---|---|
| Reconstruction error, unflagged bands not next to a flagged band, -26 dBFS | 49.0 dB | 49.3 dB |
| Same, two bands away | 50.5 dB | 50.6 dB |
| Same at -40 dBFS, two bands away | 39.9 dB | 39.8 dB |
| Suppression over the grid, worst of 100 | 28.6 dB | 27.6 dB |
| Suppression at the worst geometry, wanted 0 to 15 dB | 31.6 dB | 31.4 dB |
| Wanted-signal loss in the worst nulled band | 1.96 dB | 1.95 dB |
| Card loss and return, worst block on the remaining card, mid-window | 45.3 dB | 44.8 dB |
| Card loss and return at window boundaries | 45.5 dB | 46.0 dB |

Three figures are new with forgetting. A band that stays flagged through a
direction change keeps its slot and never starts fresh, and the new
direction is suppressed by 3.0, 3.0, 11.1, 21.0, 29.9 and 37.3 dB in
windows `k` to `k + 5`, so it is nulled to 25 dB from window `k + 4`. A
slot freed by a 40 dB interferer and taken by a 30 dB one starts fresh and
is nulled to 45.4 dB in window 5, two windows after the assignment;
without the fresh start the first window nulled to 25 dB would be window
7. The returning card is nulled again at 45.9 dB (mid-window) and 45.8 dB
(at window boundaries).

## Full-length run

`long_windows`, eight windows of 1 ms at the default settings with all
sixteen antennas and forgetting at the default shift (the case is
described in `runs/full-length.md`):

| Figure | Measured | Needed |
|---|---|---|
| Card A samples per antenna in | 7,680,001.639 and 7,680,000.462 S/s | 7.68 MS/s within the wander's 1.982 and 0.945 ppm |
| Card A bits per pair | 368,640,079 and 368,640,053 b/s | 368.64 Mb/s within the same |
| Card B samples per antenna and bits per pair | 7,680,002.783 S/s, 368,640,133 b/s | within 0.748 ppm |
| Baseband samples per antenna out | 7,679,999.843 S/s | the reference's rate, within 0.01 ppm |
| Baseband bits per pair | 368,639,992.451 b/s | likewise |
| Covariance updates | 5.6667 a core clock with eight slots (hops 480 to 3839) | 5.6667 |
| Latency, card A antennas, before and after the relock | 2,400.224 to 2,400.689 and 2,400.229 to 2,400.699 core clocks, 2,400.4540 with the wander taken out both times | unchanged |
| Latency, card B antennas | 2,400.036 to 2,400.593 and 2,400.041 to 2,400.603, 2,400.3120 both times | unchanged |
| Card A valid after its clock returned | 9.46 us | within 1 ms |
| Elastic buffers A and B | 8 of 16 throughout | no overflow or underflow |
| Other buffers | covariance queue 1 of 16, readout FIFO 153 of 512, raw and scaled vector buffers 2 of 2, vector banks 2 of 2, transmit buffer 3 of 16, capture 2,048 of 2,048, corner turns 2 of 2 | no overflow or underflow |

Every antenna's output matches its own input 200 samples earlier before and
after the relock. Band 20, reported unslotted in window 3, takes slot 0 in
window 4 with a fresh start and is nulled in windows 6 to 8.

## Coverage by file

Files under 90% are the butterfly (72.2%, 100% without the 20 waived lines
of its constant functions), the 32-point transform (87.5%, 100% without 4)
and the covariance lane (87.9%, 100% without 11). Five lines are missed and
not waived: `frontend.sv` 459 (the negative wrap of a sample index),
`fb_ram.sv` 23 (the output reset of the tap RAM model, which every
instance now ties low), `band_detector.sv` 134 (a branch of the slot-new
clear) and `eigen_solver.sv` 645 and 646 (a solve with no length). The
waived lines and their reasons are in `tb/top/coverage_waivers.txt`, and
the full table is printed by `make coverage`.

## What failed or was not checked

- `make pnr` exits with an error because `check_hold.py` is given no
  primary clock skew allowance and so reports "hold not judged". Every
  other step of the target passed on every seed. No grade-7 skew figure
  was available (the clock plan, Hold). This is the only failing target.
- nextpnr does not time the edge clocks, `clk_tx90` or the IDDRX2F capture;
  the link I/O document budgets them from the database's figures.
- No routed netlist was simulated. The netlist smoke test leaves out the
  checks that read the accumulator's internal probes, because the
  synthesized netlist has no such signals.
- The unit out-of-context runs were not repeated on this commit; their
  records name the commits they ran on. The covariance accumulator with
  forgetting ran alone on 3 seeds (`runs/ooc-cov_accumulator-forgetting.md`).

## The four-state run on a bad copy

The four-state run must fail when a control register loses its reset.
`tests/cases/fourstate_no_reset.patch` removes the reset of
`cfg_ab_offset_valid` in the register file. The patch of release 1.0 no
longer applied, because the line after it now resets FORGET_SHIFT to its
default, and was brought up to date in 1571828. On a copy of the file with
the patch applied,

    mkdir -p build/fs-bad && cp rtl/regfile.sv build/fs-bad/
    patch build/fs-bad/regfile.sv tests/cases/fourstate_no_reset.patch
    bash tb/top/run_icarus.sh build/fs-bad

fails with 548 errors, from the first clock after reset until the
testbench writes AB_OFFSET:

    2566.2 ns ERROR cfg_ab_offset_valid is x
      reg_cfg_ab_offset_valid      1        0      544 MISSED
      cfg_ab_offset_valid          1        0      546 MISSED
    FATAL: tb/top/tb_fourstate.sv:422: FAIL 548 errors
    FAIL fourstate

The register file of 1571828 is that of 70437b3, and the same run on the
committed file passes in the release run.

## Repeat on the final commit

Commits after 70437b3 change only documents, run records, the four-state
run's bad-copy patch and `.ci/run` (no RTL, model, test, script or
constraint file). To have every release check on the final commit as well,
`make release -j2` ran again on a clean clone of 03746bf with an empty
`build/` on this machine (a different machine from the first run). It
started at 22:22:32 UTC and ended at 23:19:08 UTC (57 min) with exit
status 2, again only because `make pnr` reports hold as not judged. The
other checks ended about 25 minutes in; the four seeds routed in 3,082,
2,532, 2,981 and 2,546 s.

Every figure of the tables above came out the same: 376 model tests, 14 of
14 unit testbenches, 43 of 43 top-level tests, the four-state run, 10 of 10
planted faults caught, `make perf` with every bar met and a
`runs/perf-full.md` that differs from the committed one only in its commit
line and run time (6.2 instead of 6.0 minutes), `make long` bit exact over
61,417 words with 6 of 6 planted expectations caught, coverage 2,641 of
2,722 top-level lines (97.0%) and 2,250 of 2,345 unit lines (95.9%), the
netlist smoke test bit exact over 4,746 words, and on seeds 1 to 4 core
108.10 / 102.46 / 105.85 / 107.23 MHz, eigen 85.41 / 80.83 / 83.55 / 87.83
MHz, core setup slack 1.599 / 1.090 / 1.403 / 1.524 ns, largest skew
tolerated on `clk_core` 0.363 / 0.228 / 0.228 / 0.228 ns (0.394 ns on every
other clock), crossings within their bounds with tightest margins 8.48 /
6.43 / 8.80 / 7.06 ns, every bitstream packed, and "committed seed 1 met,
3 of 3 other seeds met".
