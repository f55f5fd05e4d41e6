# Full-size place and route of release 2.0, commit 70437b3

`make pnr` as part of `make release` on a clean clone of 70437b3
(`runs/release-2.0.md`): the static placer, the four floorplan regions
(left, centre, right and spi), router1, seeds 1 to 4 side by side. The
committed seed is 1.

Two changes since release 1.0 reach the routed design. The covariance lanes
now forget exponentially, which adds the shift and subtract to every lane's
read-modify-write. Out of context it cost 3,601 packed LUTs
(`runs/ooc-cov_accumulator-forgetting.md`), and in this run the
accumulator takes 8,094 LUT4 on seed 1. The window-tap block RAMs of the filter banks now use the
DP16KD output register, so the path that limited release 1.0 (5.05 ns
clock-to-output, then 5.4 ns of routing into a multiplier) starts at a
0.84 ns register. The MISO register and its output enable are now held in
the spi region.

![placement of 70437b3, seed 1](pnr-08-placement-seed1.png)

## Clocks on every seed

Routed figures, MHz, from the final "Max frequency" lines of each
`pnr.log` as `scripts/check_pnr.py` prints them (the constraint in brackets):

| Seed | clk_core (92.16) | clk_eigen (61.44) | clk_rx_a (92.16) | clk_rx_b (92.16) | spi_sclk (25) | Result | nextpnr time (router1) |
|---|---|---|---|---|---|---|---|
| 1 | 108.10 | 85.41 | 166.14 | 149.57 | 111.09 | met | 55 min (43.7 min) |
| 2 | 102.46 | 80.83 | 171.00 | 155.71 | 107.20 | met | 45 min (35.0 min) |
| 3 | 105.85 | 83.55 | 173.07 | 150.13 | 98.81 | met | 53 min (43.6 min) |
| 4 | 107.23 | 87.83 | 159.03 | 155.88 | 102.67 | met | 44 min (35.3 min) |

`check_pnr.py`: "committed seed 1 met, 3 of 3 other seeds met", with no
allow-fail or allow-unconstrained option. The bitstream of every seed
packs. The placement estimates for the core (86.80, 85.22, 80.92 and
85.74 MHz) again fell short of the routed result.

Worst setup slack per clock from `scripts/pnr_endpoints.py`, ns:

| Seed | clk_core | clk_eigen | clk_rx_a | clk_rx_b | spi_sclk |
|---|---|---|---|---|---|
| 1 | 1.599 | 4.568 | 4.831 | 4.164 | 15.499 |
| 2 | 1.090 | 3.905 | 5.002 | 4.428 | 15.336 |
| 3 | 1.403 | 4.307 | 5.072 | 4.189 | 14.940 |
| 4 | 1.524 | 4.890 | 4.562 | 4.435 | 15.130 |

Against release 1.0 (`runs/pnr-06-release.md`), the core's worst slack is
now above 0.5 ns on every seed:

| Seed | clk_core, 1.0 | clk_core, 2.0 | Core slack, 1.0 | Core slack, 2.0 |
|---|---|---|---|---|
| 1 | 95.03 MHz | 108.10 MHz | 0.327 ns | 1.599 ns |
| 2 | 93.01 MHz | 102.46 MHz | 0.098 ns | 1.090 ns |
| 3 | 100.98 MHz | 105.85 MHz | 0.947 ns | 1.403 ns |
| 4 | 97.34 MHz | 107.23 MHz | 0.577 ns | 1.524 ns |

## What limits the core now

No core endpoint fails, so `endpoints.md` lists no groups. To see what
limits the core, `pnr_endpoints.py --json` was run again on the release
run's routed files and the core endpoints were grouped by source and
destination unit. Only 6, 17, 24 and 10 of the 85,303 core
endpoints have less than 2 ns of slack on seeds 1 to 4:

| Seed | Worst group | Slack (ns) | Logic, routing (ns) | Next groups (slack, ns) |
|---|---|---|---|---|
| 1 | detector, slot assignment (`next_forced` to the `work_band` enables) | 1.599 | 2.33, 6.92 | synthesis_b row reset 1.994, registers 2.113 |
| 2 | detector, the same path | 1.090 | 2.12, 7.64 | registers to the capture buffer's read register 1.340, synthesis_b row reset 1.828 |
| 3 | synthesis_b, `read_hop` to the `write_row9` reset | 1.403 | 1.65, 7.80 | detector to eigen 1.775, projector 1.831 |
| 4 | frontend, `link_b.locked` to `read_slot` | 1.524 | 1.92, 7.41 | synthesis_b row reset 1.589, detector to eigen 1.876 |

All four are control paths of seven to nine LUT levels or with one long
route, for example on seed 3:

    Info:      logic  0.21  3.31 Source synthesis_b.transform.out_valid_LUT4_C_Z_LUT4_C_Z_LUT4_Z.F
    Info:    routing  5.04  8.35 Net synthesis_b.write_row10_TRELLIS_FF_Q_LSR_LUT4_Z_B[2] (90,18) -> (118,80)
    Info:      setup  0.36  9.45 Source synthesis_b.write_row9_TRELLIS_FF_Q_4.LSR
    Info: 1.65 ns logic, 7.80 ns routing

The window-tap paths now have 4.117, 4.603, 3.753 and 3.638 ns of slack,
for example on seed 1:

    analysis_b.window.g_group[0].g_lane[2].taps.block.block.DOB5 clk-to-q 0.84
    analysis_b.window.g_group[0].g_lane[2].real_part.multiplier.B14 routing 5.83

The forgetting lanes are not near the limit. The worst endpoint inside a
covariance lane (bank output into the fourth accumulator stage) has 2.879,
2.972, 2.571 and 3.630 ns of slack on seeds 1 to 4, and the accumulator's
readout count (`outstanding`) 2.670, 1.992, 2.718 and 2.140 ns.

## Utilization

Seed 1, from nextpnr's report (the same on every seed), against release
1.0 and the estimates in the requirements:

| Resource | Used | Device | Release 1.0 | Estimate |
|---|---|---|---|---|
| TRELLIS_COMB | 44,962 | 83,640 (53%) | 41,357 | 53,000 LUTs (`check_synth.py` counts about 39,766) |
| TRELLIS_FF | 44,529 | 83,640 (53%) | 42,004 | |
| TRELLIS_RAMW (LUT RAM) | 703 | 10,455 | 703 | |
| DP16KD | 146 | 208 (70%) | 146 | 138 |
| MULT18X18D | 126 | 156 (80%) | 126 | 114 |
| IOLOGIC | 20 | 224 | 20 | |
| TRELLIS_IO | 30 | 365 | 30 | |
| DCCA | 6 | 56 | 6 | |
| EHXPLLL | 1 | 4 | 1 | |

## Floorplan

From `scripts/floorplan_use.py` on seed 1, every cell counted in the
region's columns and rows:

| Region | LUT4 | FF | DP16KD | MULT18X18D | Constrained cells outside |
|---|---|---|---|---|---|
| left | 57% | 58% | 73% | 81% | 0 |
| centre | 63% | 62% | 83% | 82% | 0 |
| right | 51% | 51% | 72% | 80% | 0 |
| spi | 54% | 59% | none | 21% | 14 |

The MISO register (`miso_TRELLIS_FF_Q`) sits at X50/Y7 and the enable LUT
(`miso_oe_LUT4_Z`) at X56/Y2, both inside the spi region. The 14 cells
outside are register-file decode LUTs named after `spi.req_write`, in
columns 41 to 50 and rows 13 to 17, as in release 1.0 (21 there). The
covariance accumulator grew to 8,094 LUT4 and still fits the left region.

## Hold

nextpnr printed no hold violation on any seed, and it takes every global
clock as skew free. `scripts/check_hold.py` (no allowance, because there is
no grade-7 primary clock skew figure) reports the largest skew each clock
tolerates and exits "hold not judged":

| Clock | Endpoints | Largest skew tolerated, seeds 1 / 2 / 3 / 4 (ns) | Limiting endpoints |
|---|---|---|---|
| clk_core | 85,303 | 0.363 / 0.228 / 0.228 / 0.228 | block RAM inputs fed from the next spine branch: seed 1 `covariance.g_lane[4].lane.bank_addr2` into `bank.0.0` ADB6, seed 2 `detector.e_new` into `detector.energy` DIB5, seed 3 `synthesis_a.write_lower` into an overlap-add tap memory DIB7, seed 4 `covariance.g_lane[2].lane.write_data8` into `bank.0.0` DIB1 |
| clk_eigen | 6,175 | 0.394 on every seed | one tile (solver pipeline copies) |
| clk_rx_a | 2,355 | 0.394 on every seed | one tile (aligner history) |
| clk_rx_b | 2,355 | 0.394 on every seed | one tile (aligner history) |
| spi_sclk | 277 | 0.394 on every seed | one tile (SPI shift register) |

Release 1.0 tolerated 0.228 ns on `clk_core` on seeds 1, 3 and 4 (0.363 ns
on seed 2) and 0.228 to 0.394 ns on `clk_eigen`, so no clock tolerates less
than it did, and `clk_eigen` is now limited only by registers in one tile.

Between registers in other quadrants every clock tolerates at least
0.402 ns. With trial allowances (`check_hold.py --allowance=0.394` and
`0.45` on the same files, not a judgement) clk_core misses 2 / 9 / 4 / 3
endpoints at 0.394 ns, all fed from the other branch of one spine, and no other
clock misses any. At 0.45 ns every clock misses, clk_core at 2,962 / 2,952
/ 2,996 / 2,981 endpoints. The 36 ODDRX2F data
inputs fed from the core have 1.481 to 2.335 ns of zero-skew hold slack and
5.787 to 7.187 ns of setup slack.

## Crossings

`scripts/check_crossings.py` on each seed's routed netlist: 1,780 bits in
29 crossings, every bit ending at its synchronizer or at a bundled register
whose enable is synchronized, every routed delay within its bound. PASS on
all four seeds. The tightest margin is again the forwarded clock's reset
(core to `clk_tx90`): 8.48, 6.43, 8.80 and 7.06 ns on seeds 1 to 4. The
table of every crossing of seed 1 is in the clock plan.

## What failed or was not checked

- `make pnr` exits with an error because `check_hold.py` is given no
  primary clock skew allowance and so reports "hold not judged". Every
  other step passed on every seed. Hold is not judged until the grade-7
  figure is entered.
- nextpnr does not time the edge clocks, `clk_tx90` or the IDDRX2F capture;
  the link I/O document budgets them from the Trellis database's primitive
  figures.
- No routed netlist was simulated.
