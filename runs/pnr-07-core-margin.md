# Full-size place and route with the tap RAMs' output register, 7ffc686 and 4149c53

`make pnr` on the work tree at each commit (Yosys 0.69, nextpnr-ecp5 0.11.1, the static placer,
the four floorplan regions and router1, seeds 1 to 4 side by side), with no allow-fail or
allow-unconstrained option. The release run had every clock met but left the core only 0.327,
0.098, 0.947 and 0.577 ns of setup slack on seeds 1 to 4, limited on seeds 1 and 2 by a tap RAM
of analysis bank B read without its output register.

## First run, 7ffc686

7ffc686 holds the tap RAM change (897d3b2, `runs/ooc-tap-ram-register.md`), the MISO register
and its enable in the spi region (3fdbb65) and the release target's order (7ffc686). The 1,008
endpoints fed from a tap RAM or a coefficient RAM now have 3.556 ns of slack or more on every
seed, the least on seed 3 from a tap RAM of analysis bank A into its multiplier.

| Seed | clk_core (92.16) | clk_eigen (61.44) | clk_rx_a | clk_rx_b | spi_sclk (25) | nextpnr time |
|---|---|---|---|---|---|---|
| 1 | 99.55 | 87.10 | 154.58 | 141.80 | 100.08 | 47 min |
| 2 | 105.84 | 81.66 | 148.59 | 166.00 | 132.10 | 44 min |
| 3 | 104.00 | 88.17 | 152.98 | 135.45 | 101.54 | 35 min |
| 4 | 101.71 | 83.77 | 151.35 | 156.13 | 116.74 | 49 min |

`check_pnr.py`: "committed seed 1 met, 3 of 3 other seeds met". Every bitstream packs, and every
crossing bit is within its bound on every seed (tightest margin 6.31 ns, the forwarded clock's
reset on seed 2). The zero-skew hold slack of clk_core is 0.228 ns on seeds 1, 2 and 4 and
0.363 ns on seed 3, as in the release run, so hold is again reported and not judged. Use:
41,393 TRELLIS_COMB, 42,170 TRELLIS_FF, 146 DP16KD, 126 MULT18X18D.

The core endpoints with less than 1.6 ns of slack, from `scripts/pnr_endpoints.py`:

| Seed | Worst core slack (ns) | Endpoints under 1.6 ns, by unit pair |
|---|---|---|
| 1 | 0.805 | eigen crossing 53 (0.805), second corner turn 16 (1.105), capture 4 (1.315), projection 3 (1.474) |
| 2 | 1.402 | detector to eigen crossing 1 (1.402) |
| 3 | 1.235 | detector 8 (1.235), eigen crossing 21 (1.301) |
| 4 | 1.018 | eigen crossing 46 (1.018), second corner turn 3 (1.170), detector 5 (1.594) |

On seeds 1, 2 and 4 the worst path is the core side of the eigen hand-over. At a window
boundary it decides whether the pending vector set is stale, `$signed(win_number -
pending_window) >= 2`, a subtraction and a compare in carry chains, and the result reaches the
release toggles and, through logic that Yosys shares with the boundary enable, the active set's
enables (seed 1: 2.33 ns of logic, 7.71 ns of routing):

```
eigen.pending_window_TRELLIS_FF_Q.Q clk-to-q 0.46
$nextpnr_CCU2C_25$CCU2_COMB0.F logic 0.39
eigen.active_bank_TRELLIS_FF_Q_CE_LUT4_D.F logic 0.21
eigen.active_mask_TRELLIS_FF_Q_2.CE routing 1.31
```

On seed 3 it is the detector's slot assignment (`next_forced` through the slot table's write
enable into `work_band`), which is in the band detector and so outside this round. The second
corner turn's write data went through a four-way selection by its beat counter in front of
eight block RAMs, with 8.4 ns of routing.

## Second run, 4149c53

853f444 shifts the second corner turn's held vector down one antenna a beat, so each memory
takes a fixed word, as 92cad79 did for the analysis bank's tap RAM writes. 4149c53 makes
`endpoints.md` list every endpoint group under 1 ns of slack instead of only failing ones.

| Seed | clk_core (92.16) | clk_eigen (61.44) | clk_rx_a | clk_rx_b | spi_sclk (25) | nextpnr time |
|---|---|---|---|---|---|---|
| 1 | 93.48 | 82.43 | 145.84 | 154.20 | 110.62 | 34 min |
| 2 | 102.43 | 85.24 | 143.18 | 158.60 | 103.07 | 47 min |
| 3 | 105.61 | 78.44 | 125.63 | 158.13 | 105.20 | 32 min |
| 4 | 101.13 | 84.36 | 152.23 | 151.35 | 112.61 | 51 min |

`check_pnr.py` again: "committed seed 1 met, 3 of 3 other seeds met". Every crossing bit is
within its bound (tightest margin 6.87 ns, seed 1), every bitstream packs, and the zero-skew hold
slack of clk_core is 0.228 ns on every seed. The second corner turn's memory inputs now have
4.574 ns of slack or more, and the eigen hand-over falls under 1.6 ns on no seed. But seed 1 lost
margin to paths elsewhere, which moved with the placement:

| Seed | Worst core slack (ns) | Endpoints under 1.6 ns, by unit pair |
|---|---|---|
| 1 | 0.152 | front end 1 (0.152), register file 2 (0.643), synthesis bank B 10 (0.779), detector 5 (1.339) |
| 2 | 1.087 | detector 3 (1.087), register file 2 (1.581) |
| 3 | 1.381 | register file 2 (1.381), front end 4 (1.558) |
| 4 | 0.962 | synthesis bank B 10 (0.962), analysis bank B 1 (1.590) |

Seed 1 now ends in card B's start phase in the front end: `start_b`, a quasi-static value, is
divided by 12 into slot and clock in one stage, fifteen compares and subtractions in a priority
chain (3.45 ns of logic, 7.25 ns of routing). The same path limited seed 3 of fe1d5a4
(`runs/pnr-05-closed.md`). Splitting that division over one more registered stage, with the
valid bit one stage longer, is the fix. The register file path (`cfg_iterations` into
`write_refused`) is in `rtl/regfile.sv`, which the forgetting change is editing. Synthesis bank
B's path is `read_hop` into the synchronous reset of its row counters (1.65 ns of logic, 8.42 ns
of routing).

![placement of 4149c53, seed 1, drawn by scripts/placement_png.py](pnr-07-placement-seed1.png)

## Before and after

| Run | Worst core setup slack, seeds 1 / 2 / 3 / 4 (ns) | Core Fmax (MHz) | Limited by |
|---|---|---|---|
| fe19a3b, release | 0.327 / 0.098 / 0.947 / 0.577 | 95.03 / 93.01 / 100.98 / 97.34 | tap RAM of analysis bank B into its multiplier (seeds 1, 2) |
| 7ffc686 | 0.805 / 1.402 / 1.235 / 1.018 | 99.55 / 105.84 / 104.00 / 101.71 | eigen hand-over staleness compare (1, 2, 4), detector slot assignment (3) |
| 4149c53 | 0.152 / 1.087 / 1.381 / 0.962 | 93.48 / 102.43 / 105.61 / 101.13 | front end start phase (1), detector (2), register file (3), synthesis bank B row reset (4) |

The tap RAM change is what took the release run's limit away: its 1,008 endpoints went from
0.098 ns to at least 3.556 ns on every seed of both runs. The two runs give the same netlist but
for the second corner turn, and their worst core slack moved by up to 0.65 ns a seed, so the
figures beyond the removed path are as much placement as design. The 0.5 ns aim held on every
seed of 7ffc686 and on three of four of 4149c53.

## MISO register

The floorplan use report lists `miso` and `miso_oe` as members of the spi region. On 7ffc686 the
register sits at X54/Y8, X49/Y8, X52/Y4 and X48/Y8 on seeds 1 to 4 and the enable LUT at X56/Y2,
all inside the region, and on 4149c53 at X52/Y8, X53/Y8, X50/Y8 and X50/Y7. `io_delays.py` gives the register's clock pin to the MISO pin as 1.790,
1.962, 1.779 and 2.039 ns (slow corner), against 1.671, 1.833, 1.798 and 1.938 ns in the release
run, and cs_n to the output enable as 2.377 ns on seed 1 against 2.524 ns. On 4149c53 the
register to pin is 2.016, 1.815, 1.840 and 1.721 ns. The I/O timing
document keeps the release run's figures and says they are to be measured again.

## What failed or was not checked

- `make pnr` exits non-zero on both runs because hold is not judged (no grade-7 skew figure),
  as in the release run. Everything else it checks passed.
- Seed 1 of 4149c53 has 0.152 ns, under the 0.5 ns aim. Its front-end path is not changed here,
  and no third run was made.
- The eigen hand-over compare was the limit on three seeds of 7ffc686 and is not changed here. Taking the
  staleness decision a clock ahead needs the window number and any arrival in the clock before
  the boundary, and that hand-over has its own tests; it is the next change for margin.
- The detector and register file paths are in `rtl/band_detector.sv` and `rtl/regfile.sv`, which
  the forgetting change is editing.
- The routed netlists were not simulated. The synthesized netlist of 7ffc686 passes the smoke
  test at the pins (`make netlist`, 4,746 words bit exact).

## What release 2.0 took

Release 2.0 takes the tap RAM change, the MISO region and the release order (7ffc686), merged
with the forgetting change, and leaves out 853f444 and 4149c53. The second corner turn change
gave no margin that the placement noise did not swamp, and seed 1 fell to 0.152 ns with it. The
routed runs of release 2.0 are in `runs/pnr-08-release-2.0.md`.
