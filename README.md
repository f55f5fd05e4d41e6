# Spatial interference nuller

A 16-antenna spatial interference nuller for the receive path of an FDD
massive-MIMO radio unit, on one LFE5U-85F (CABGA554, speed grade 7). Two
LVDS front-end links bring in sixteen antennas of 7.68 MS/s; each antenna is
split into 32 bands by a 2x-oversampled filter bank; up to eight bands with
narrowband interference are flagged; each flagged band's 16x16 covariance
is accumulated with exponential forgetting (a time constant of 512 hops,
1.07 ms, at the default shift), its dominant eigenvector found by power iteration
and projected out; and the bands are rebuilt and sent to the baseband card
on an LVDS link. An SPI register port controls it and reads a 2,048-sample
IQ capture. Both front-end links can be trained: every data and frame
input has a DELAYF, a PRBS-7 scan finds each pair's eye and bit lag, and
per-pair error counters and a baseband pattern mode make every pair
testable in production. The core runs at 92.16 MHz and the pin-to-pin
latency is fixed at 200 samples (26.04 us). The RTL is SystemVerilog and
matches the Python model in `model/nuller` bit for bit.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | sizes, every data format and rounding, timing rules, latency, resets, performance scenarios and their arithmetic |
| `doc/interface.rst` | ports, link and SPI timing, register map, where requests meet and the test of each |
| `doc/microarchitecture.rst` | units, files and the signals between them |
| `doc/clocks_resets.rst` | clock and reset plan, every clock crossing with its routed delay, hold |
| `doc/pin_plan.rst` | pin and bank plan, generated port table |
| `doc/floorplan.rst` | floorplan regions, their use and the placement |
| `doc/link_io.rst` | receive and transmit links, their timing budgets, alignment, relock |
| `doc/io_timing.rst` | timing budgets of the SPI port, the reference clock and the control pins |
| `doc/eigen.rst` | eigen solver schedule and the eigen reset |
| `doc/design_review.rst` | the design review findings and what covers each |
| `runs/` | records of the runs that decided something |

## Test

CI runs this command from a clean checkout (`.ci/run` installs the tools
first):

<!-- test-command -->

    make test

It regenerates every generated file and compares it with the committed
copy, checks the constraints, lints the RTL, runs the model tests, the unit
testbenches, 57 top-level tests at the pins (Verilator) and the four-state
run (Icarus), synthesizes the whole design and packs it for the device,
checks every clock crossing in the netlist and runs the planted-fault
table. The full-size runs are outside CI:

| Command | What it does |
|---|---|
| `make pnr` | place and route on seeds 1 to 4 side by side, then per seed every endpoint's slack, every crossing bit against its bound, hold with the clock network, the clock check, the pin delays, the floorplan use, the placement's wire length and routing demand (`scripts/congestion.py`) and a placement picture; all in `build/pnr/` |
| `make perf` | full-size performance measurements in the model, record in `runs/perf-full.md` |
| `make long` | the full-length run (eight 1 ms windows at the stated rates) in Verilator, then the same logs with each planted wrong expectation |
| `make coverage` | line coverage of `rtl/` by all 80 top-level tests, and by the unit testbenches beside it |
| `make netlist` | the smoke test on the synthesized netlist at the pins |
| `make release` | all of the above and `make test`, with `-k` so that one failure hides no other |

Link training has 22 top-level tests. Seven run in CI: `train_skew`
(every pair of card A with its own skew within a unit interval and its own
jitter, card B trained during card A's scan, kept points judged against
the eyes the testbench built), `train_error_rate` (DR-20), `train_narrow_eye`
(DR-21), `train_abort` (DR-23), `train_refused`, `train_switch_order` (DR-24)
and `bb_pattern`. The others run in `make coverage` and `make release`:
`train_skew_step12`, `train_skew_step35`, `train_skew_card_b`,
`train_untrained_fails`, `train_frame_fail`, `train_repeat`, `train_resets`
and the eight `meet_train_*` tests of the interface document's meeting
table. The unit testbenches `train_decision` (2,449 maps against the
model), `prbs_checker`, `delayf` and `delayf_step12` run in CI, and
`make long` trains both cards with every pair skewed before its eight
windows. The three decision-edge tests `meet_config_decision_edge_off`,
`_rank` and `_force_off` run in CI.

Five top-level tests cover exponential forgetting, all in CI:
`forgetting_reassign` (DR-5), `forgetting_slot_keep` (DR-19),
`forgetting_card_loss`, `forgetting_shift` and `forgetting_resets`. Every
top-level test also recomputes each window's fresh slots from the model's
slot tables and masks, and compares the fresh slots that the RTL's
accumulator takes with the model's. Seven earlier tests changed meaning with the block
window gone. `slot_reassign`, `card_loss` and `dead_window` now check where
a slot starts fresh (a new band, a returning card, antennas enabled again),
and the history kept across a card loss or an empty window is what their
bit-exact comparison now judges. `spi_handshake` and `link_errors` wrote 0
to FORGET_SHIFT, which is now rejected, so they write a legal value and read
it back. `meet_reset_core_fast` also sweeps FORGET_SHIFT writes across the
end of a core reset, and the FORGET_SHIFT of 3 that
`meet_reset_core_contents` keeps across a core reset now sets the shift the
datapath uses.

Four tests in CI cover the receive lock rule and a core reset written with
other COMMAND bits. `link_marker_shift` moves card B's stream three samples
later at one of its hop markers while its clock runs on in phase, and
`link_short_stop` stops card A's clock and lines for 12, 24 and 36 core
clocks from a hop marker, and for 24 and 36 core clocks from inside a hop,
while its sampling runs on. In both the card must go invalid within two
hops, be valid again within 1 ms and stay valid, bit exact at the same
latency, and its CNT_FRAME_ERR must not count after the relock. No sample
of the moved or resumed stream may reach the datapath, so the model takes
nothing as the front end presented it except the zeros that end the hop in
which the card goes invalid. The moved stream counts exactly its two marker
errors. `reset_core_link_bits` writes COMMAND
0x01, 0x05, 0x09, 0x0D and 0x3F in turn and reads CNT_SLIP_A to
CNT_FRAME_ERR_B as 0 after each, and `meet_reset_core_contents` now reads
every counter after its 0x3F write too.

In every top-level RTL run the testbench also checks, each core clock
after the first device reset, that the register file's window minimum
(the register against which a WINDOW_HOPS write is judged) equals
`window_min` of the value ITERATIONS holds; the run fails otherwise.

`build/` is meant to be a link to a folder outside the checkout. Every stage
of `make synth` and `make pnr` is skipped only when the content of its
inputs is unchanged.

## Release 3.0

Release 3.0 is 3e8bf8f. Against release 2.0 it adds trainable front-end
links (below), a receive lock that two marker errors with no good marker
between them drop (so a stream moved by whole samples cannot stay locked
out of step), a link restart when a card's clock comes back from a pause
shorter than the loss time, a core reset that issues none of the other
commands of its COMMAND write, and the covariance FIFO's Gray write
pointer bounded by the core period. For layout it has wider floorplan
regions (ed34a7c), fewer sinks on nextpnr's device-wide constant nets
(6c8b850, floorplan document, Constant nets) and a registered first-pair
flag from each transform for the filter banks' per-hop enables
(3e8bf8f). Its release run, the eleventh of 3.0, `make release` on a
clean clone with an empty `build/` (`runs/release-3.0-run11.md`,
`runs/pnr-25-release-3.0-run11.md`), passes every check outside the
routed runs. Seeds 1 and 4 meet every clock with 0.775 and 1.571 ns of
core setup slack after 94 and 64 minutes of routing; seeds 2 and 3 were
still routing when they were stopped for landing. The release's timing
target, every clock and 0.5 ns of core slack on all four seeds, is
therefore not shown (known issue 2). The ten earlier release runs of 3.0
are recorded in `runs/release-3.0.md` and `runs/release-3.0-run2.md` to
`-run10.md`, each naming its routed-run record (the eighth and ninth
inside the seventh's and tenth's). The later commit 0430c12 adds the
transform testbench's check of the first-pair flag, and the commits after
it hold run records, documents and this README.

Since release 2.0 both front-end links are trainable and testable on the
boards. Every data and frame input has a DELAYF loaded with release 2.0's
tap count (11 on card A, 29 on card B), so an untrained link captures as
before. In pattern mode a card sends PRBS-7 on all five pairs, a scan of
all 128 taps with 1,024 bits a tap finds each pair's error-free taps, the
sample point is placed half a unit interval from the centre of a bounded
transition (or at the centre of an eye whose two edges are seen), each
data pair's bit lag is measured against the frame pair at its kept delay,
and the result is committed in the core and restored after every rx reset
(DR-21 to DR-23). A scan takes about 393 us. The supervisor has a pattern
state in which lock timeouts and slips do not restart the link (DR-20),
per-pair PRBS error counters run an error-rate test, a failed data pair's
two antennas are held invalid, and the baseband link has a pattern mode of
its own. The receiver forms each word one clock later to apply the lags and
the core reads one clock sooner, so the pin-to-pin latency is unchanged.
The registers are in the interface document (VERSION 0x00030000).

The management processor trains a card in five steps:

| Step | Action |
|---|---|
| 1 | Write LINK_TRAIN with the card's pattern-mode bit. The card's antennas go invalid from the next buffer read. |
| 2 | Switch the card to PRBS-7 over its own control path. |
| 3 | Write LINK_TRAIN with the card's training-start bit and poll TRAIN_STATUS until busy clears (under 1 ms). Read PAIR and MAP for the result. |
| 4 | For an error-rate test, clear PRBS_ERR, wait, and read PRBS_ERR. |
| 5 | Switch the card back to normal data, then write LINK_TRAIN with the card's pattern-off bit. The link relocks within 1 ms at the same latency. |

Met at release 3.0 (eleventh run, 3e8bf8f): every check of release 2.0
and the training tests, bit exact with the model (57 top-level tests in
CI and all 80 in the coverage build, 18 unit testbenches, the full-length
run with both cards trained first), 97.4% line coverage of the RTL by the
top-level testbench, the netlist smoke test, the four-state run, every
planted fault caught (17), the performance figures of release 2.0
unchanged, and on the seeds routed (seeds 1 and 4) every clock met with
at least 0.775 ns of core setup slack and every crossing bit within its
bound.

Open: the routed runs of seeds 2 and 3 of 3e8bf8f, which did not finish
within the run, so the release's timing target is not shown. The 45 dB
reconstruction bar is missed on the two neighbours of a flagged band
(31.3 dB). Hold against the clock network's skew is still not judged,
the I/O budgets rest on marked assumptions, the trained sample point is
off centre at tap steps far from the nominal 25 ps, thirteen RTL lines
are missed by the top-level tests and not waived, a seed takes one to
more than three hours to route, and CI takes about 30 minutes against
the 20 aimed at. The known issues give each.

## Status

Figures come from the run and commit named beside them. "Release run" is
the eleventh `make release` of 3.0, on 3e8bf8f (`runs/release-3.0-run11.md`,
`runs/pnr-25-release-3.0-run11.md`), of which seeds 1 and 4 routed in time;
the tenth, on 6c8b850, is in `runs/release-3.0-run10.md` and
`runs/pnr-24-release-3.0-run10.md`, the seventh, on ed34a7c, in
`runs/release-3.0-run7.md` and `runs/pnr-23-release-3.0-run7.md`, the
sixth, on 4af51aa, is in `runs/release-3.0-run6.md` and
`runs/pnr-21-release-3.0-run6.md`, the fifth, on b6921ff, is in `runs/release-3.0-run5.md` and
`runs/pnr-20-release-3.0-run5.md`, the fourth, on 23ede0e, in
`runs/release-3.0-run4.md` and `runs/pnr-18-release-3.0-run4.md`, and the
first three, on d61bd14, d4cc844 and 8aa0de8, in `runs/release-3.0.md`,
`runs/release-3.0-run2.md`, `runs/release-3.0-run3.md` and their
routed-run records. Figures outside the routed runs are the same in all
of them unless given beside them. Where a figure changed since release 2.0
(70437b3, `runs/release-2.0.md`), the release 2.0 figure follows it as
"2.0:".

| Target | Bar | Figure | Met | Run, commit |
|---|---|---|---|---|
| Every clock on the LFE5U-85F | 92.16 MHz core, every clock met on the committed seed and at least one other, all four reported, no allow-fail option | 3e8bf8f: seeds 1 (the committed seed) and 4 met, core 99.26 and 107.77 MHz, eigen at least 3.285 ns of slack against 61.44 MHz, receive clocks at least 1.674 ns, SPI met; seeds 2 and 3 not finished when the run was stopped. 6c8b850: seed 2 met (108.40 MHz), seed 4 failed (89.90 MHz), seeds 1 and 3 stopped. ed34a7c: seeds 1 to 3 met, core 103.38, 105.14 and 100.21 MHz, seed 4 not finished. 23ede0e: all four met, core 102.50, 104.36, 106.17 and 103.59 MHz (2.0: 108.10, 102.46, 105.85, 107.23 MHz) | not shown for 3e8bf8f, known issue 2 | release run, 3e8bf8f; tenth, 6c8b850; seventh, ed34a7c; fourth, 23ede0e |
| Core setup margin | 0.5 ns or more on every seed | 3e8bf8f: 0.775 and 1.571 ns on seeds 1 and 4 (the register file's read word on both), seeds 2 and 3 not finished. 6c8b850: 1.625 ns on seed 2, -0.274 ns on seed 4 (the first analysis bank's hop enable, registered in 3e8bf8f). ed34a7c: 1.177, 1.339 and 0.871 ns on seeds 1 to 3, seed 4 not finished. 23ede0e: 1.094, 1.268, 1.431 and 1.197 ns (2.0: 1.599, 1.090, 1.403, 1.524 ns) | not shown for 3e8bf8f, known issue 2 | release run, 3e8bf8f; tenth, 6c8b850; seventh, ed34a7c; fourth, 23ede0e |
| Hold, nextpnr | no violation | none on seeds 1 and 4 of 3e8bf8f, with the global clocks taken as skew free (6c8b850: none on seeds 2 and 4; ed34a7c: none on seeds 1 to 3; 23ede0e: none on all four) | yes on the seeds routed | release run, 3e8bf8f |
| Hold with the clock network's skew | met on every clock with the data sheet's skew | not judged: no grade-7 skew figure at hand. Largest skew tolerated on `clk_core` 0.228 ns on seeds 1 and 4 of 3e8bf8f, `clk_eigen` 0.394 and 0.228 ns, 0.394 ns on every other clock (ed34a7c: `clk_core` 0.228, 0.363 and 0.363 ns on seeds 1 to 3; 23ede0e: 0.228 ns on all four) | not judged | release run, 3e8bf8f |
| Clock crossings | every bit synchronized and bounded in the routed delays | 2,857 bits in 48 crossings (ed34a7c: 2,856; 23ede0e: 2,843; 2.0: 1,780 in 29), against the table whose Gray buses are bounded by the shorter of their two periods, every bit at its synchronizer or bundled register and within its bound on seeds 1 and 4 of 3e8bf8f (tightest margins 8.12 and 8.45 ns); 6c8b850 on seeds 2 and 4 (7.55 and 8.96 ns); ed34a7c on seeds 1 to 3 (6.92, 7.41 and 8.44 ns) | yes on the seeds routed | release run, 3e8bf8f |
| External interfaces | a timing budget for each, assumed figures marked | receive and transmit links (the receive link untrained and trained), SPI port, reference clock, reset, trigger and interrupt pins | yes, on marked assumptions | `doc/link_io.rst`, `doc/io_timing.rst` |
| Every unit alone, out of context | about 123 MHz (eigen solver about 82 MHz) | every unit meets on seeds 1 to 3; the receive link with its trainer 146.5, 144.1 and 142.4 MHz | yes | `runs/ooc-*.md`; `runs/ooc-link-trainer.md`, 717fda3 |
| Pin-to-pin latency | under 30 us, equal on all antennas, unchanged by relocks | 200 samples, 26.04 us; 2,399.225 to 2,399.700 core clocks at the pins in the full-length run, unchanged across its relock (2,399.4549 and 2,399.3130 core clocks with the wander taken out on the two cards, before and after; 2.0: 2,400.4540 and 2,400.3120, see known issue 31) | yes | release run `make long`, 3e8bf8f |
| RTL bit exact with the model | every output sample | 57 top-level tests bit exact at the pins in CI (23ede0e: 53; 2.0: 43) and all 80 in the coverage build (23ede0e: 77; 2.0: 52), 18 unit testbenches (2.0: 14), 61,417 words of the full-length run | yes | release run, 3e8bf8f |
| Full-length run at the stated rates | 7.68 MS/s per antenna, 368.64 Mb/s per pair, 5.7 covariance updates a core clock | both cards trained with every pair skewed, then eight 1 ms windows bit exact; card rates within the wander's allowance, baseband rates within 0.01 ppm of the reference, 5.6667 updates a clock with eight slots against 5.6667 needed, no buffer over- or underflow | yes | release run `make long`, 3e8bf8f |
| Relock after a clock loss | within 1 ms, same latency | card valid 9.46 us after its clock returned, on the committed delays, latency unchanged | yes | release run `make long`, 3e8bf8f |
| Link training | every pair's kept point within the decision rule's bound of the eye centre, lags right, card back at the same latency and bit exact | met in `train_skew` (25 ps) and on card B, in `train_skew_step12` and `_step35`, and on all ten pairs of the full-length run (in the full-length run at 25 ps every kept tap is at most 0.71 taps from its eye centre on card A and 1.00 on card B, against bounds of 1.10 and 1.43 taps) | yes | release run `make coverage` and `make long`, 3e8bf8f |
| Scan time | well under 1 ms | 394 us from the start write to busy clearing on card A (polled about once a microsecond); card B, read only after card A's results, clears within 433 us; the specification's worst case is 400.1 us | yes | release run `make long`, 3e8bf8f |
| Untrained link | as release 2.0 | load values 11 and 29 reproduce release 2.0's words at the pins on every existing test; a skew the load values cannot capture gives errors untrained and is recovered by training (`train_untrained_fails`) | yes | release run, 3e8bf8f |
| DR-20 to DR-24 | a test each | `train_error_rate`, `train_narrow_eye`, `train_frame_fail`, `train_skew*`, `train_abort`, `train_refused`, `train_repeat`, `train_switch_order`, the unit testbench of the decision | yes | release run, 3e8bf8f |
| Receive budget after training | margin each side | 0.805 ns at the nominal 25 ps step, 0.143 ns at 12.5 ps, 0.269 ns at 35 ps (0.801 ns with a whole eye), against 0.626 ns with the fixed taps | see known issue 27 | `doc/link_io.rst`, trained budget |
| Reconstruction error, no band flagged | 45 dB below the signal, noise at -26 dBFS | 89.2 dB | yes | `make perf`, release run and 1001a80 |
| Reconstruction error, unflagged bands not next to a flagged band | 45 dB, noise at -26 dBFS | 49.3 dB worst: 50.6 dB two bands away, 49.3 dB three or more away | yes | `make perf`, release run and 1001a80 |
| Reconstruction error next to a flagged band | 45 dB, noise at -26 dBFS | 31.3 dB (31.5 dB with two bands flagged) | no, known issue 7 | `make perf`, release run and 1001a80 |
| Same at -40 dBFS noise | reported | 36.3 dB (two away 39.8 dB), under the 37.0 dB output rounding floor | - | `make perf`, release run |
| Mean output error of a changed band | within the specification's bounds, 0.005 LSB over all antennas and 0.02 LSB per antenna | +0.0002 and +0.0006 LSB | yes | `runs/output-offset.md`, cdff1e9; model test in CI |
| Suppression of one interferer 30 dB above noise, wanted 0 to 15 dB per-band SNR | 25 dB | 27.6 dB worst over 100 geometries, 31.4 dB at the worst geometry | yes | `make perf`, release run |
| Wanted-signal loss over the carrier, 30 degrees or more from the interferer | 1 dB | 0.90 dB worst (eight nulled bands), 0.21 dB at 15 dB wanted | yes | `make perf`, release run |
| Wanted-signal loss in the worst nulled band | reported | 1.95 dB | - | `make perf`, release run |
| New interferer flagged | within 2 ms of onset | 1.04 ms worst of 24 onsets | yes | `make perf`, release run |
| Ninth interfering band | reported, not nulled | reported, passes through, counted | yes | `make perf` and top-level `slot_reassign`, release run |
| Card loss and return with an interferer | 25 dB on the remaining antennas, invalid antennas zero | 44.8 dB worst block mid-window, 46.0 dB at window boundaries, lost card all zero | yes | `make perf` and top-level `card_loss`, `forgetting_card_loss`, release run |
| Direction change in a band that stays flagged | reported (no bar) | same slot, no fresh start; new direction 11.1, 21.0 and 29.9 dB in windows `k + 2` to `k + 4`, nulled to 25 dB from `k + 4` | - | `make perf` and top-level `forgetting_slot_keep`, release run |
| Freed slot taken by another band | nulled from its first hand-over (DR-5) | starts fresh, 45.4 dB in window 5, two windows after the assignment | yes | `make perf` and top-level `forgetting_reassign`, release run |
| Line coverage of the RTL by the top-level testbench | 90% | 97.4% (3,350 of 3,439 lines; 99.6% without the 76 waived); unit testbenches 91.5% (2,735 of 2,988) (23ede0e: 97.4%, units 91.1%) (2.0: 97.0%, 2,641 of 2,722; units 95.9%) | yes | release run `make coverage`, 3e8bf8f |
| Smoke test on the synthesized netlist | bit exact at the pins, fails on a bad netlist | bit exact, 4,746 words, without the accumulator's internal-probe checks; fails with one output LUT inverted | yes | release run `make netlist`, 3e8bf8f; failure shown in `runs/netlist-smoke.md`, c341e0a |
| Four-state run (Icarus) | no X or Z on a control output after reset | none on 92 control signals of the top level (d61bd14: 94; 2.0: 80), 103 watched signals (d61bd14: 104; 2.0: 90) and the pins; fails with the reset of `cfg_ab_offset_valid` removed | yes | release run, 3e8bf8f; failure in `runs/release-2.0.md`, 1571828 |
| Planted faults | every one caught | 17 of 17 (2.0: 10 of 10), among them three in the trainer, two in the supervisor's pattern state and training control and two in the receive constraints; one more row recorded as equivalent | yes | release run, 3e8bf8f |
| Resources | the device | 53,194 of 83,640 logic cells (TRELLIS_COMB, 63%; 236 of them the multipliers' constant drivers), 49,441 FF, 146 of 208 DP16KD, 126 of 156 MULT18X18D (ed34a7c: 52,985 cells, 49,437 FF; b6921ff: 53,014 cells, 49,429 FF; 23ede0e: 52,970 cells, 49,391 FF; 2.0: 44,962 cells, 44,529 FF) | yes | release run, seed 4, 3e8bf8f |
| CI time | about 20 minutes, at most 180 | 31 min 46 s from a clean clone of 0430c12 with an empty HOME beside the release run's last checks and routed seeds; 30 min 2 s from a clean clone of 6c8b850 with an empty HOME beside two release runs; 33 min 34 s from a clean clone of ed34a7c with an empty HOME while the release run's routed seeds, a second release run and placement runs shared the machine; 29 min 56 s from a clean clone of 4af51aa with an empty HOME beside a release run's routed seeds; 32 min 57 s from a clean clone of bfd2bdc with an empty HOME while three routed runs shared the machine (454 model tests, 18 unit testbenches, 57 top-level tests, the four-state run and 17 planted faults); 33 min 11 s from a clean clone of c443ee9 with an empty HOME on an otherwise idle machine (by the build folder's file times: unit testbenches 2 min, top-level tests and the four-state run 10 min, synthesis 6 min, planted faults 14 min); 39 min 52 s from a clean clone of 4776c87 while the release run's checks and six routed runs shared the machine; 13 min 16 s from a clean clone of 4f1529c (febffd4: 14 min 17 s beside eight routed runs): 454 model tests, 18 unit testbenches, 53 top-level tests, the four-state run and 17 planted faults (2.0: 6 min 50 s) | under 180 minutes; over the 20 aimed at, known issue 33 | `.ci/run`, 0430c12, bfd2bdc and c443ee9 |

## Known issues

Each entry gives the figure, the cause and what was tried.

1. **Hold is not judged against the clock network's skew.** nextpnr-ecp5
   0.11.1 gives every global clock net zero delay, so its hold check (met on
   every clock of all four routed seeds of the release run) cannot see skew.
   `scripts/check_hold.py` adds an allowance for the primary clock network's
   skew to each endpoint's zero-skew hold slack and traces every clock pin
   back to its DCC, but the allowance must be the data sheet's grade-7
   primary clock skew, and neither source at hand gives it: the Trellis
   timing database has no delay class for any global wire or pip, and no
   copy of the ECP5 and ECP5-5G Family Data Sheet that we could search holds
   its switching tables. Hold is therefore reported as the largest skew each
   clock tolerates: on `clk_core` 0.228 ns on all four seeds (a covariance
   bank's write data fed from the other branch of one spine) and 0.394 ns
   on every other clock (release run, `runs/pnr-18-release-3.0-run4.md`;
   on 8aa0de8 `clk_eigen` 0.228 ns on seed 1, a solver RAM input on the
   same spine; on d61bd14 `clk_core` 0.394 ns on seed 1 and 0.228 ns on
   seed 4). A floorplan that keeps every register
   driving a block RAM input out of the row above a block RAM row raised
   `clk_core` to 0.394, 0.391, 0.394 and 0.394 ns on the release 2.0
   netlist with at least 0.821 ns of core slack (`runs/pnr-09-hold-skew.md`),
   but with the trainers its first form left 0.313 ns of core slack on
   seed 4 (`runs/pnr-10-training-first.md`), so release 3.0 does not use
   it. With the figure, `make pnr HOLD_SKEW_NS=<figure>` judges every
   endpoint.
2. **Routing does not finish on every seed, so the release's timing
   target is not shown for 3e8bf8f.** The target is every clock and 0.5
   ns of core setup slack on all four seeds, all four reported. In the
   release run of 3e8bf8f (`runs/pnr-25-release-3.0-run11.md`) seeds 1
   and 4 routed in 94 and 64 minutes and keep 0.775 and 1.571 ns (worst:
   the register file's read word, 7.7 ns of routing on seed 1); seeds 2
   and 3 were stopped for landing after 2.2 hours of routing with 52,054
   and 41,462 arcs still queued. The routing time follows the
   placement's half-perimeter wire length (`runs/pnr-22-routing-demand.md`)
   and the number of sinks on nextpnr's two device-wide constant nets.
   With router1's debug output on a slow seed of 4af51aa the constant-zero
   net led the arcs rerouted in the last hours. 6c8b850 took 893 of its
   2,332 routed sinks off (each multiplier's sign and source pins from
   LUTs of its own, and the carry feed-ins of a constant 0 with INIT 0 and
   no input, floorplan document, Constant nets), and its seed 4, with
   about the wire of ed34a7c's seed 4 that was unfinished after 3.1 hours,
   routed in 117 minutes (`runs/release-3.0-run10.md`). The placements
   still differ by seed: 593,837 to 641,116 tile lengths on 3e8bf8f,
   where the two seeds with the most wire are the unfinished ones. What
   stays on the constant nets is each multiplier's CE0, CE1, RST0 and
   CLK2, which the two multipliers of a DSP slice share (local drivers
   for them left the static placer's legalisation without end, 7b08808),
   the LUT RAMs' unused address inputs and the feed-ins of a carry-in of
   1. The last run that routed all four seeds, 23ede0e, met the target
   (1.094 to 1.431 ns, `runs/pnr-18-release-3.0-run4.md`). Five release
   runs since (b6921ff, 4af51aa, ed34a7c, 6c8b850, 3e8bf8f), each after a
   different mend (the defects' fixes, the register file's write check,
   wider regions, fewer constant sinks, the filter banks' registered
   enables), left at least one seed unfinished, and 6c8b850 also missed
   the core clock by 0.274 ns on seed 4.
3. **I/O budgets rest partly on assumed figures.** The global clock network
   delay (assumed 1.0 to 3.0 ns), the board's flight times, the SPI
   master's setup and clock-to-output, the DELAYF step, the cards' and the
   baseband card's clock placement and the jitter terms are assumed and
   marked as such in the link I/O and I/O timing documents, because no
   routed or documented figure was available. The PLL's own table (input
   jitter tolerance, lock time, output jitter) was not read. nextpnr does
   not time the IDDRX2F and ODDRX2F gearing on the edge clocks or
   `clk_tx90`; those relations are budgeted from the Trellis database's
   primitive figures. The SPI budget rests on the
   assumed clock network (up to 3.0 ns) and board flight times; without
   them the port would reach 47.1 MHz instead of 32.0 MHz for a 5 ns
   master (d61bd14, seed 1). The MISO register and its output enable
   are held in the `spi` region by the floorplan script, but that did not
   shorten the register-to-pin route: 1.884 ns on seed 1 of d61bd14
   against 1.671 ns at release 1.0, so at 25 MHz a 5 ns master had 4.4 ns
   of margin instead of 4.6 ns. In the release run it is 1.913 ns on seed
   1 (2.090, 2.303 and 1.630 ns on seeds 2 to 4; 2.045 ns on seed 1 of
   8aa0de8), which takes up to a further 0.42 ns from that margin on seed
   3; the I/O timing document's budget still quotes d61bd14.
4. **The prototype's design search is not reproducible across
   floating-point environments.** `scripts/gen_prototype.py --search` (40
   random starts, BFGS and 1,000 reweighted Levenberg-Marquardt steps with
   the taps rounded at every step) ends at other taps when NumPy or its
   BLAS rounds differently: on the release machine (NumPy 2.4.6) design 2
   came out with a worst image of -72.2 dB instead of the committed taps'
   -76.4 dB. The committed taps are kept in `scripts/prototype_taps.json`,
   and the generator writes the model and RTL files from that record, which
   reproduces them byte for byte.
5. **Prototype margin.** The committed near-perfect-reconstruction
   prototype leaves the worst image of a flagged band 76.4 dB down, 1.4 dB
   inside the 75 dB that the 45 dB bar needs, and its stopband near three
   band spacings is only 37.9 dB down, so an interferer more than about
   48 dB above the noise also flags the bands three away. A 144-tap design
   reaches 80.4 dB and 71.1 dB but costs 2.08 us of latency and a larger
   bank, and gains 0.5 dB at the bar's level, so it was not taken
   (`runs/prototype-designs.md`).
6. **Reconstruction at low input level.** Once any band is changed the
   12-bit output rounding sits 37.0 dB below a noise-only band at -40 dBFS
   noise, so the 45 dB bar is measured at -26 dBFS (51.0 dB floor), as the
   specification states. At -40 dBFS the worst unflagged band not next to
   a flagged one is 36.3 dB (release run's `make perf`).
7. **Reconstruction next to a flagged band: 45 dB bar missed.** The
   45 dB reconstruction bar applies to every unflagged band. It is met with
   nothing flagged and on unflagged bands not next to a flagged band, and
   missed on the two neighbours of a flagged band: 31.3 dB at -26 dBFS
   (best figure, release 2.0 and release 3.0 `make perf`; the 144-tap
   design reaches 31.8 dB). The cause is the wide crossover of a 2x
   oversampled bank with the prototype length that the 30 us latency limit
   allows: a neighbour carries part of the flagged band's projection (about
   -29 dB in floating point), as the specification derives (DR-8).
8. **Wanted-signal loss inside a nulled band: 1.95 dB** (reported, DR-7;
   1.96 dB at release 1.0).
   No rank-one null on this panel meets 1 dB inside a nulled band at the
   worst geometry. The 1 dB bar holds over the carrier's full band.
9. **Strong wanted signals.** With the floor on the median band, an
   interferer 30 dB above noise is no longer flagged automatically once the
   wanted signal is 20 dB (band edge) or 25 dB (band centre) above noise in
   its band: suppression is 0 dB there. Force-on still nulls such a band.
   At 20 dB and band centre the suppression is 26.0 dB (release run). DR-14 predicts the
   eigenvector tilt that limits these levels in any case.
10. **Estimates exceeded.** Multipliers: 18 per filter bank (estimate 16),
    14 in the projection (12) and 8 in the detector (6). The antenna-to-band
    corner turn takes 32 EBR and the detector 3 that no estimate line
    holds. The logic (about 47,400 LUTs with the link trainers, 39,800 at
    release 2.0) is under the 53,000 estimated.
11. **Null delay after a direction change.** With forgetting, an
    interferer that changes direction in a band that stays flagged is
    nulled to 25 dB from window `k + 4` (4 to 5 ms at the default window
    and shift) instead of `k + 2` with the block window. The model gives
    11.1, 21.0 and 29.9 dB in windows `k + 2` to `k + 4` (`make perf`).
    No requirement bounds this delay. A smaller FORGET_SHIFT shortens it
    at the cost of noise averaging.
12. **Coverage gaps.** 89 of the 3,387 RTL lines are not reached by the
    top-level tests (release run). 76 are waived with a reason each in
    `tb/top/coverage_waivers.txt`: constant functions evaluated at
    elaboration, branches that end in a return (which Verilator 5.046 does
    not count), defaults of case statements over every named state, the end
    of a hop schedule that the next hop always cuts short, and late work
    that only settings the register file rejects can cause. Thirteen are
    missed and not waived. Eight are in the trainers: the dead-pair branch
    of the decision (`link_train_decision.sv` lines 199, 200 and 243 to
    245; no top-level test gives a pair no good tap, the unit testbench
    does), its clamp of a point that falls outside the range (line 258,
    which no 128-tap map can reach, as the model tests show), and a data
    pair whose lag is not found (`link_trainer.sv` lines 381 and 382). Five
    are as in release 2.0: the negative wrap of the front end's sample
    index (`frontend.sv` line 616), the output reset of the tap RAM model,
    which every instance ties low since the tap RAMs read through the
    output register (`fb_ram.sv` line 23), a branch of the detector's
    slot-new clear (`band_detector.sv` line 134) and the solver's
    empty-length branch (`eigen_solver.sv` lines 645 and 646).
13. **Interface rows.** Every row of the interface document's tables of
    where requests meet names its test, but several are covered in part
    (the document says which part). The detector's decision starts 391 core
    clocks before the window boundary. `meet_config_decision_edge`
    requests THRESH_ON writes 395 and 394 clocks before a boundary, the
    last request clock that reaches that decision and the first that does
    not, and checks which decision each reaches.
    `meet_config_decision_edge_off`, `_rank` and `_force_off` do the same
    for THRESH_OFF, FLOOR_RANK and FORCE_OFF. NOISE_FLOOR reads show the
    new floor from 170 clocks after it. FORCE_ON is tested at hop
    positions only.
14. **Netlist smoke test only.** The synthesized netlist runs the smoke case
    only, with Yosys's models of the logic cells and our own models of
    DP16KD, MULT18X18D and the clock and I/O primitives. It leaves out the
    checks that read the covariance accumulator's internal probes (fresh
    slots and shift), because the netlist has no such signals, so at the
    netlist the accumulator is judged by the output samples alone. It is
    not in CI (about 8 minutes); `make release` runs it. The routed netlist
    is not simulated.
15. **Primitive models.** The IDDRX2F, ODDRX2F, CLKDIVF, ECLKSYNCB,
    ECLKBRIDGECS, EHXPLLL, DELAYF, DP16KD and MULT18X18D models in
    `tb/ecp5` were written from the ECP5 documentation. The DELAYF model
    takes the step from `+delayf_step_ps` (25 ps by default, the same on
    every tap and pin), moves one tap on MOVE's falling edge with no
    latency or glitch, and loads DEL_VALUE while LOADN is low. Their internal
    latencies are assumptions, ALIGNWD is not modelled, and the PLL model
    has static phase only. The DP16KD's synchronous reset is our reading of
    the documentation.
16. **Model scope.** The model does not model core soft resets, link relock
    timing or the "valid but not yet nulled" status bits; the top-level
    testbench takes those hops from the RTL's own front end and checks the
    presented samples against the stimulus. The model always decides at a
    window boundary; the RTL keeps the old slot table when a decision is
    late, which happens only with windows of two hops or fewer, below what
    the register file accepts.
17. **Hop number wrap.** The hop number follows 2**32 - 1 with 8 so that no
    window restarts there. The test `hop_wrap` reaches the wrap through a
    testbench-only preset of the hop counter; no run counts up to it.
18. **Reset of data ports.** Datapath registers have no reset, so data
    outputs such as the projection's `y_vec` and read addresses keep their
    last value through a core reset until the next hop; their strobes are
    cleared, as the specification's reset table states.
19. **Out-of-context runs.** The unit runs of `runs/ooc-*.md` are from
    the commits each record names; the later changes to the units were
    judged by the full-device runs only. The covariance accumulator with
    forgetting (`runs/ooc-cov_accumulator-forgetting.md`) and the filter
    banks with the tap RAMs' output register (`runs/ooc-tap-ram-register.md`)
    were timed alone before release 2.0.
20. **Icarus.** Fixed in dd9c95b: the band detector's unit testbench
    declared a loop variable `automatic`, which Icarus refused, and now
    builds and passes in Icarus as in Verilator. CI runs every unit
    testbench in Verilator only.

21. **A returning card is not nulled for two windows.** A card lost in
    window `k` and back in window `k + 1` passes unnulled in windows
    `k + 2` and `k + 3`, whose vector sets come from windows that left it
    out, and is nulled again from `k + 4` (about 2 ms at the default
    window). The block window behaved the same, and ANT_VALID bits 31:16
    show it. In `forgetting_card_loss` the remaining card keeps 29.2 dB in
    window `k + 1` against the 25 dB bar.
22. **Where the bars are measured under forgetting.** The suppression and
    loss bars are measured in window 3 with the vectors of window 1, whose
    covariance holds only the 480 hops since the slot's fresh start, not
    the settled average. The worst suppression over the grid moved from
    28.6 to 27.6 dB (`runs/perf-full.md`).
23. **Covariance lane timing that has no margin by design.** Lane 5 reads
    the last operand of a slot's vector one to two clocks before the next
    slot's vector overwrites that half of the lane's vector RAM. The
    schedule is fixed and every test runs it, but any extra delay on that
    path breaks it.
24. **Forgetting shift outside 1 to 11.** The lanes' shifter takes any
    4-bit value, so 0 and 12 to 15 are kept out only by the register
    file's check. The model raises an error where the 48-bit accumulator
    would wrap, so it cannot stand in for a wrapped result.
25. **What the covariance unit testbench does not judge.** It drives the
    detector's slot-new flags itself, so the agreement between detector
    and accumulator is judged only at the top level (every top-level test
    compares the accumulator's fresh slots with the model's). Some windows
    of the unit testbench are checked only through the readout of a later
    window (a blocked readout, an eigen reset at the first hop).
26. **First access after link, eigen and core resets.** At the specified
    SPI timing an access reaches the core 11 to 12 (link), 28 (eigen) and
    30 (core) clocks after the reset ends, so only rst_n and the core
    reset with SCLK out of specification are hit in the first clock.

27. **Trained sample point away from the nominal tap step.** The rules place
    the sample point half a unit interval from a transition, and the unit
    interval can be measured only where a pair shows two bounded
    transitions: never at a 12.5 ps step, seldom at 25 ps. Otherwise the
    nominal 25 ps step stands in, so at other steps the point sits half the
    estimate's error off centre. The trained margin each side is 0.805 ns at
    25 ps, 0.143 ns at 12.5 ps and 0.269 ns at 35 ps (0.801 ns where a whole
    eye is seen), against 0.626 ns with the fixed taps (link I/O document,
    trained budget, with 0.1 ns of assumed drift). `train_skew_step12` and
    `train_skew_step35` judge the kept points by the rule's own bound, about
    56 taps at 12.5 ps. No ECP5 document we read gives the DELAYF step.
28. **Testbench eyes rest on assumed figures.** The IDDRX2F model gives a
    random bit for a data edge from 0.1 ns before to 0.1 ns after a
    sampling edge, and the DELAYF model moves 25 ps a tap (12.5 and 35 ps
    in two tests), with no insertion delay on the forwarded clocks. The eye
    centres that the training tests judge against follow from these, not
    from the device. Skews are fixed for a whole run, so drift after
    training is not exercised, and the DELAYF model has no delay at tap 0
    and no glitch on a move.
29. **What the training tests do not reach.** No unit testbench drives the
    rx trainer or the core's training control; their moves, restore and
    commit are judged at the top level only. A result and an abort in the
    same clock is not tested. A training start cannot reach the core in
    the same clock as a link reset over one SPI port, so
    `meet_train_link_reset` steps the start through the RESTART that
    follows it, with SCLK out of specification. Error counts during the
    delay restore after a link reset are not judged. `train_switch_order`
    judges the hop in which the card goes down. The decision's clamp
    branches and a data pair without a lag are not reached at the top
    level (the unit testbench reaches the first, nothing the second), and
    a dead pair is tested in the unit testbench only.
30. **Switching a card to its pattern counts up to four frame errors.**
    The bad frame words before the receiver drops its lock are counted in
    CNT_FRAME_ERR, as in any loss of framing. No test reads the counter
    around the switch.
31. **Latency between alignments.** The pin-to-pin latency with the wander
    taken out settles at one of two values one core clock apart after an
    alignment, depending on the receive gearing's phase when the core
    aligns (2,399.4549 core clocks on card A in this release's full-length
    run, which cycles the links through pattern mode before aligning,
    against 2,400.4540 in release 2.0's), within the specification's 2,399
    to 2,401. It does not change across relocks after an alignment.
32. **What the eigen crossing's tests around a window boundary do not
    reach.** The crossing's unit testbench now places fifteen sets whose
    request reaches the core 3, 2 and 1 clocks before their apply window's
    first `hop_ready`, in that clock and in the next (each at three eigen
    clock phases), and fails with the arrival bypass removed from
    `apply_next`; the band detector's testbench checks `win_number_next`
    against `win_number` on every clock across a core reset, and fails on
    a detector announcing the window plus one instead of plus two (3c4dc16).
    Still not reached: the crossing never sees a core reset mid-run, so it
    never sees the numbering restart from 0; the crossing testbench drives
    `win_number_next` itself, and the top level has no assertion tying the
    detector's output to the crossing, while the late-solve count and the
    stale drop still compare with `win_number`. An arrival in the hop_ready
    clock or the one after is held off by design, so "released at once" is
    checked as within two clocks of the arrival.

33. **CI takes longer than the 20 minutes aimed at.** `.ci/run` from a
    clean clone of c443ee9 with an empty HOME passed in 33 min 11 s on an
    otherwise idle machine, from bfd2bdc, with four more top-level
    tests, in 32 min 57 s beside three routed runs, from 4af51aa in
    29 min 56 s beside a release run's routed seeds, from ed34a7c in
    33 min 34 s beside two release runs, and from 0430c12 in 31 min 46 s
    beside a release run, against 13 min 16 s
    from 4f1529c earlier. The
    planted faults, which run one at a time with their baselines, took 14
    of those minutes, the top-level tests and the four-state run 10 and
    synthesis 6. Why the same steps took less at 4f1529c was not found;
    running the faults side by side is the obvious saving. The run stays
    well inside the 180-minute limit.
34. **A stream moved inside a hop can leave some samples out of step.** A
    receiver finds a stream that moved by whole samples with its clock
    running (the card's framing restarted) only at the second marker error,
    so the samples written between the move and that error sit in the
    wrong slots, and those the core reads before it sees the lock drop
    reach the datapath with the card valid. The frame words between two
    markers are all alike, so no rule can see such a move sooner. A move
    at a marker, three samples later (`link_marker_shift`), leaves none. A
    move in mid-hop is tested only in the link unit testbench (14 phases),
    which accepts the moved sample or zero between the move and the drop,
    so how many such samples reach the pins is not measured. A clock pause
    is not affected, because the supervisor restarts the link as soon as
    the clock is back.
35. **What the pause restart is not tested on.** The testbench stops a
    card for whole samples only, so a pause under a sample, and the pauses
    of four to six core clocks that leave the toggle quiet for seven
    clocks in some phases and not in others, are not simulated.
36. **The link unit testbench's other modes.** Its full-length mode (the
    default without `+short`) runs in no make target, and it does not
    build under Icarus, because `fanout_reg` is missing from its source
    list. CI runs it in Verilator with `+short`.
37. **The VERSION register does not tell the 3.0 layouts apart.** Both
    23ede0e and 0b8b56d read 0x00030000, although 0b8b56d changes the
    receive lock rule, the pause restart and the COMMAND bits with a core
    reset.

## Tools

Yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046,
Icarus Verilog 13 and Python 3.11 with NumPy, as installed on the build
machine. `.ci/run` installs pytest and NumPy from PyPI (with
`--break-system-packages` where the Python on PATH is the system's, which
refuses pip, and from Debian's packages if that fails too), stops with a
message if the Python still lacks them, and installs from Debian's packages
any tool that is missing.
