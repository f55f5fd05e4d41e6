# Filter banks out of context with the tap RAMs' output register, 7ffc686

The worst core path of the release run on seeds 1 and 2 (`runs/pnr-06-release.md`) was a tap
RAM of analysis bank B read without its output register. The DP16KD then takes 5.05 ns from its
clock to DOB, and the multiplier it feeds sat 41 columns away, so 5.4 to 5.8 ns of routing left
0.098 ns of slack on seed 2. The units alone showed the same kind of path: the synthesis bank's
tap RAMs and, in the analysis bank, the coefficient RAM, whose output fed lane 0's multipliers
directly. Nothing in the placement keeps a block RAM beside its multiplier, so we took the block's
clock to output out of the path instead.

## Change

897d3b2 reads every tap RAM through the DP16KD output register (REGMODE OUTREG, 0.84 ns clock to
output in the grade-7 timing database). Yosys never sets REGMODE, so `fb_tap_ram` instantiates
the block in its 512 x 36 mode through `ebr`, which now also carries the energy RAM's pin map.
With the output register on, the block's reset may also clear its read latch, so the tap RAMs no
longer zero the ages that are not live. The coefficient of those ages is zeroed instead, in a
fabric register after the coefficient RAM, which takes that RAM's 5.05 ns out of the multiplier
path as well. A product with a zero coefficient is zero, so no output bit changes.

A word now reaches its multiplier one clock later. `PASS_WAIT` (analysis) and `SEND_WAIT`
(synthesis) each lose that clock, so the banks still print 124 clocks from index 15 to the first
lane write and 257 clocks from hop_ready to the first output, and the pin-to-pin latency stays at
2,400 core clocks. The 37 CI top-level tests give 2,400.224 to 2,400.686 core clocks at the pins
and are bit exact, the unit testbenches pass in Verilator and, for both banks, in Icarus, and the
four-state run passes. The new unit testbench `tap_ram` compares the synthesized block with the
behavioural model at 24 and 36 bits. It failed with REGMODE set back to NOREG (the block read a
clock early) and with one data bit of port B moved.

## Runs

`syn/ooc.sh <bank> 123 <seed> syn/ecp5_cells.sv rtl/ebr.sv rtl/fb_mult.sv rtl/fb_ram.sv
rtl/fb_coef.sv rtl/fb_mac.sv rtl/fb_butterfly.sv rtl/fb_reorder.sv rtl/fft32.sv rtl/<bank>.sv`
on seeds 1, 2 and 3 side by side, bank 0. The rows before are the same command on an export of
621aefd (without `rtl/ebr.sv`), run on the same machine and tools, since the figures of
`runs/ooc-filter_banks.md` came from an older Yosys.

| Bank | Commit | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Fmax seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|---|---|---|
| analysis | 621aefd, before | 1,617 | 787 | 3,685 | 4,147 | 9 | 18 | 133.01 | 129.80 | 134.25 |
| analysis | 7ffc686 | 1,554 | 769 | 3,578 | 4,190 | 9 | 18 | 136.87 | 140.59 | 142.73 |
| synthesis | 621aefd, before | 1,636 | 854 | 3,670 | 4,361 | 7 | 18 | 132.94 | 130.26 | 132.91 |
| synthesis | 7ffc686 | 1,643 | 854 | 3,677 | 4,403 | 7 | 18 | 137.06 | 136.67 | 142.11 |

Fmax is in MHz after routing, against 123 MHz, a third above the core clock. Every run meets it.
Before, the worst path of analysis seed 3 and synthesis seeds 1 and 3 was a block RAM read
straight into a multiplier:

```
Info:   clk-to-q  5.05  5.05 Source window.coefficients.table_rom.0.0.DOB5
Info:    routing  2.34  7.39 Net window.group_coef[5] (55,46) -> (62,58)
Info:      setup  0.06  7.45 Source window.g_group[1].g_lane[0].real_part.multiplier.A5
Info:   clk-to-q  4.85  4.85 Source overlap_add.g_group[0].g_lane[2].taps.memory.0.0.DOA5
Info:    routing  2.61  7.46 Net overlap_add.g_group[0].g_lane[2].word[5] (75,46) -> (88,58)
Info:      setup  0.06  7.52 Source overlap_add.g_group[0].g_lane[2].imag_part.multiplier.B5
```

Now every seed of both banks ends in the transform, from a stage 2 or 3 butterfly input through
its two carry chains (7.01 to 7.32 ns, about 3.4 ns of it logic):

```
Info:   clk-to-q  0.46  0.46 Source transform.g_stage[2].butterfly.ti1_TRELLIS_FF_Q_14.Q
Info: 3.48 ns logic, 3.82 ns routing
```

A working tree with the same bank logic but the DP16KD pin map inside `fb_tap_ram` gave 138.14,
133.87 and 138.83 MHz for the analysis bank, so about 4 MHz of the spread above is placement.

## Not checked

Bank 1 of either kind was not run alone (`ooc.sh` sets no parameter). It differs only in which
mask bits it reads. Hold and the port paths are not reported by these runs. The DP16KD model
behind `tap_ram` is our reading of the memory guide, as for the energy RAM, and the 36-bit
mode's byte enables follow the mapping Yosys itself uses, with WEA held high.
