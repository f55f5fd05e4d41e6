# Routed run of the receive lock rule (0b8b56d)

`make release -j2` on a clean clone of 0b8b56d with an empty `build/`,
started at 15:56 UTC. 0b8b56d is release 3.0 (23ede0e) with three
changes of behaviour and no change at the pins:

- the receiver drops its lock on two marker errors with no good marker
  between them, so a stream moved by whole samples no longer stays locked
  with every sample in the wrong slot;
- the supervisor restarts a link whose clock comes back from a pause
  shorter than the loss time, before any sample of the resumed stream is
  read;
- a COMMAND write with bit 0 issues no other command, so a core reset
  written with the link reset bits leaves no frame errors in the counters
  it clears.

The crossing table bounds the covariance FIFO's Gray write pointer by the
core period (10.85 ns) instead of the eigen period.

The tests written for the earlier form of the lock rule still stood in
0b8b56d, so its link unit testbench, two top-level tests and the planted
faults' baseline failed in this run, and its checks outside `make pnr`
were stopped after 30 minutes. Those tests were brought to the rule in
7994628, with no change to `rtl/`, `syn/`, `scripts/` or the Makefile,
and `make -k release-checks -j2` on a clean clone of fd6ded7 (16:26 to
17:16 UTC) passed every check: 454 model tests, 18 of 18 unit
testbenches, 57 of 57 top-level tests in the CI set, the four-state run,
synthesis and pack, 2,844 crossing bits in 48 of 48 crossings, 17 of 17
planted faults, `make perf` with every figure as before (the 45 dB bar
next to a flagged band missed at 31.3 dB, as recorded), `make long` bit
exact over 61,417 words with the latency unchanged across its relock and
7 of 7 planted expectations caught, `make coverage` with all 80 top-level
tests passing (top level 97.4%, 3,335 of 3,424 lines; units 91.5%) and
the netlist smoke test bit exact over 4,746 words.

## Routed results

| Seed | Core | Worst core setup slack | Eigen | clk_rx_a slack | clk_rx_b slack | nextpnr |
|---|---|---|---|---|---|---|
| 1 | 95.42 MHz | 0.370 ns | 82.98 MHz | 2.417 ns | 1.895 ns | 6,762 s |
| 2 | stopped | - | - | - | - | stopped after 6,840 s |
| 3 | 99.12 MHz | 0.761 ns | 70.42 MHz | 1.973 ns | 1.254 ns | 10,596 s |
| 4 | 103.86 MHz | 1.222 ns | 83.21 MHz | 2.227 ns | 1.540 ns | 5,041 s |

```
seed 1: Info: Max frequency for clock '$glbnet$clk_core': 95.42 MHz (PASS at 92.17 MHz)
seed 3: Info: Max frequency for clock '$glbnet$clk_core': 99.12 MHz (PASS at 92.17 MHz)
seed 4: Info: Max frequency for clock '$glbnet$clk_core': 103.86 MHz (PASS at 92.17 MHz)
seed 1: 88047 endpoints, 0 failing setup, worst setup slack 0.370 ns, worst hold slack 0.228 ns (no clock skew modelled)
```

Every clock is met on the seeds that routed, but seed 1 keeps 0.370 ns of
core setup slack against the 0.5 ns aimed at. Seed 2 still had 77,617
overused wires after 114 minutes and was stopped once seed 1's result had
led to the change below, to leave the machine to the next layout.

## What limits the core

Seeds 1 and 4 have the same worst core path, which did not limit any seed
of 23ede0e: the detector's sequencer count through the start and phase
decode into the enable of the 32-bit threshold register.

```
seed 1: Source detector.count_TRELLIS_FF_Q_2.Q
        Net detector.thresh_TRELLIS_FF_Q_1_LSR (77,19) -> (33,51)  3.81 ns
        2.06 ns logic, 8.42 ns routing
seed 4: Source detector.count_TRELLIS_FF_Q.Q
        Net detector.thresh_TRELLIS_FF_Q_CE (63,14) -> (56,48)  2.65 ns
        2.06 ns logic, 7.57 ns routing
```

Seed 3 keeps 0.761 ns, limited by the detector's squaring input
(`quad` to a MULT18X18D's A input, 1.15 ns of logic and a 4.84 ns route
from column 72 to the multiplier at column 53, row 10).

The detector's RTL is that of 23ede0e. Its logic is placed differently
here, and a threshold bit sat 44 columns from the decode that drives its
enable. b6921ff loads and shifts the threshold from registers set a clock
ahead, with the configuration sampled in the same clock as before, so the
enable comes straight from a flip-flop.

## Other checks

Crossings on seeds 1, 3 and 4, against the table with the tightened Gray
bound: every bit within its bound, tightest margin 8.79, 8.36 and 8.79 ns. The
covariance FIFO's write pointer (10 bits) arrives within 1.72 ns on seed
1 with 0.85 ns of skew, 10.00 ns inside the new bound. Hold without the clock
network's skew: `clk_core` tolerates 0.228 ns on seeds 1 and 4 and 0.363
ns on seed 3, every other clock 0.394 ns. The hold, pin-delay and floorplan steps of `make pnr` did
not run, because the target waits for all four seeds.

![placement of seed 1](pnr-19-placement-seed1.png)
