# Routed runs of release 3.0's fourth release run

`make pnr` inside `make release` on a clean clone of 23ede0e
(`runs/release-3.0-run4.md`): the static placer, the regions of d4cc844
(left to column 80, centre 36 to 110, the register file in the control
region), seeds 1 to 4 side by side, nextpnr-ecp5 0.11.1 `--85k --package
CABGA554 --speed 7`, no allow-fail or allow-unconstrained option. The
release's other checks and a CI run from another clean clone shared the
machine with them for the first 90 minutes, and two more seeds of the
same netlist (below) for the first two and a half hours.

All four seeds routed and meet every clock, and every seed keeps more than
1 ns of core setup slack. `check_pnr.py 1 2 3 4` in the target: "committed
seed 1 met, 3 of 3 other seeds met". The target still ends with an error,
because the hold check cannot judge the clock network's skew (known issue
1), as in every release run.

| Seed | Core | Worst core setup slack | Eigen | clk_rx_a slack | clk_rx_b slack | SPI | nextpnr |
|---|---|---|---|---|---|---|---|
| 1 | 102.50 MHz | 1.094 ns | 82.58 MHz | 2.664 ns | 1.712 ns | 121.62 MHz | 9,692 s |
| 2 | 104.36 MHz | 1.268 ns | 74.50 MHz | 2.359 ns | 1.836 ns | 121.48 MHz | 7,282 s |
| 3 | 106.17 MHz | 1.431 ns | 67.58 MHz | 2.277 ns | 1.933 ns | 106.72 MHz | 9,487 s |
| 4 | 103.59 MHz | 1.197 ns | 74.98 MHz | 2.540 ns | 2.187 ns | 97.24 MHz | 12,821 s |

```
Info: Max frequency for clock               '$glbnet$clk_core': 102.50 MHz (PASS at 92.17 MHz)
Info: Max frequency for clock               '$glbnet$clk_core': 104.36 MHz (PASS at 92.17 MHz)
Info: Max frequency for clock               '$glbnet$clk_core': 106.17 MHz (PASS at 92.17 MHz)
Info: Max frequency for clock               '$glbnet$clk_core': 103.59 MHz (PASS at 92.17 MHz)
Info: 	        TRELLIS_COMB:   52970/  83640    63%
committed seed 1 met, 3 of 3 other seeds met
```

Core setup slack by seed, ns:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 70437b3 (release 2.0) | 1.599 | 1.090 | 1.403 | 1.524 |
| d61bd14 (release 3.0, first run) | 0.166 | not routed | not routed | 0.088 |
| d4cc844 (second run) | 0.472 | 0.129 | not routed | not routed |
| 8aa0de8 (third run) | 1.075 | 0.766 | 0.318 | 1.612 |
| 6f0eb28 (eigen window a clock ahead, outside a release run) | not routed | 0.200 | not routed | not routed |
| 23ede0e (this run) | 1.094 | 1.268 | 1.431 | 1.197 |

## What changed since the third run

- 6f0eb28: the eigen crossing decides whether the pending set is due a
  clock before the window's first `hop_ready`, into one register
  (`apply_due`), against the number the detector will take at the
  boundary (`win_number_next`). On 8aa0de8 the comparison with the window
  number itself enabled the 65 registers of the active set and was the
  worst core path of seeds 2 and 3 (0.766 and 0.318 ns). On 6f0eb28 seed 2
  those paths kept 3.757 ns or more (`runs/pnr-17-eigen-window.md`).
- 23ede0e: each card's training control takes the core reset from a
  register copy of its own (seventeen copies in all). On 6f0eb28 seed 2
  the front end's copy, which spans the whole left region, fed card A's
  committed-delay enables with 8.94 ns of routing and left 0.200 ns.

## What limits the core now

No core endpoint is under 1 ns on any seed. The worst path of each seed:

| Seed | Slack | From | To | Logic | Routing |
|---|---|---|---|---|---|
| 1 | 1.094 ns | register file, `cfg_iterations` | register file, `write_refused` | 3.80 ns | 5.95 ns |
| 2 | 1.268 ns | detector status, `status_energy` | register file, `ack_rdata` | 2.33 ns | 7.25 ns |
| 3 | 1.431 ns | covariance lane, `busy` | covariance, `outstanding` | 2.35 ns | 7.07 ns |
| 4 | 1.197 ns | detector, `win_iterations` | covariance, `ro_claimed` | 3.15 ns | 6.50 ns |

The register file's write check (a write compared against the other
configuration values before it is refused) has the most logic of these
and would be the next to shorten.

## Routing time

Every seed routed, but slower than in the third run: 121 to 214 minutes
of nextpnr a seed, against 49 to 106 minutes on 8aa0de8 and 42 to 51 at
release 2.0. For most of that the machine also ran the release checks, a
CI run and the two extra seeds below, eight to ten jobs on fifteen cores,
so part of the difference is load; the third run had the machine to
itself after its first 50 minutes. Seed 4 took its last 48 minutes to
route its last 33,000 arcs. The cause was not looked at further.

## Two more seeds of the same netlist

Outside the release target, the release's netlist was placed and routed
on seeds 5 and 6 in a second clone of 23ede0e, to see the next limits
earlier. Both meet every clock: core 102.77 and 98.96 MHz, 1.120 and
0.745 ns of core setup slack, eigen 76.73 and 82.08 MHz, in 7,528 and
9,183 s. The worst path of both is the register file's write check
(`cfg_iterations` to `write_refused`, 3.80 and 3.77 ns of logic). These
seeds are not part of the release's four.

## Other checks on all four seeds

Crossings: 2,843 bits in 48 crossings (2,842 on 8aa0de8; `apply_due` is
the new destination in the eigen set description), every bit within its
bound, tightest margin 8.62, 8.48, 8.54 and 8.73 ns on seeds 1 to 4
(8aa0de8: 8.45, 8.26, 7.99 and 7.32 ns). Hold without the clock network's
skew: no violation on any clock. The largest skew tolerated on `clk_core`
is 0.228 ns on all four seeds (a covariance bank's write data from the
other branch of one spine, as before); on `clk_eigen` 0.394 ns on all four
seeds (8aa0de8: 0.228 ns on seed 1); 0.394 ns on every other clock. Use:
52,970 of 83,640 TRELLIS_COMB (63%), 49,391 TRELLIS_FF, 146 DP16KD, 126
MULT18X18D. The four bitstreams pack. The MISO register reaches its pin
in 1.544 to 1.913 ns on seed 1 (1.675 to 2.090, 1.849 to 2.303 and 1.292
to 1.630 ns on seeds 2 to 4), and the DELAYF inputs carry the load values
11 and 29.

Floorplan use on seed 1 (`floorplan_use.py`): left region 25,748 LUT4 of
its units, centre 11,005, right 8,208, control 2,137; counting every cell
inside each region's columns, 65% of the left region's LUT4 sites and 71%
of the control region's. The detector spreads over columns 30 to 80
(median 70), the front end over 2 to 80.

![placement of seed 1](pnr-18-placement-seed1.png)
