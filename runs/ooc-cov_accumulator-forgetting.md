# Out-of-context timing: covariance accumulator with forgetting

Work tree on e3dd8e8. The unit was placed and routed alone exactly as in the first record,
`syn/ooc.sh cov_accumulator 123 <seed> rtl/fb_mult.sv rtl/cov_lane.sv rtl/cov_accumulator.sv`
on seeds 1, 2 and 3, with the target of 123 MHz. The block-window version was run again the same
way at 72ee535 and gave the figures of the first record to the hundredth, so the two rows below
come from the same tools.

The forgetting update puts a shift of the old entry by the window's `f`, a 48-bit subtract and
the existing product add into every lane, per part. We gave the shift a stage of its own (stage
5), and split each 48-bit carry into 24-bit halves over two stages as the old add was split: the
low half of `R - (R >>> f)` in stage 6, its high half beside the low half of the product add in
stage 7, and the high half of the product add with the write in stage 8. So that the 74 bits of
product sums need not wait an extra stage, the bank is now read in stage 2 instead of 3 and the
vector copies a stage later, and the products arrive just as the difference needs them. The
write moved from stage 7 to stage 8, one clock later, which puts the last write of a hop at
clock 33 after `hop_ready`, ten clocks before the readout's earliest bank read at 43.

The first version met the target on all three seeds, so nothing had to be fixed. The worst path
is still the block RAM's clock-to-output into the register that holds the old entry (seed 1):

```
Info:   clk-to-q  5.05  5.05 Source g_lane[1].lane.bank.0.2.DOB2
Info:    routing  1.81  6.85 Net g_lane[1].lane.bank_q[92] (58,46) -> (60,61)
Info:      setup  0.00  6.85 Source g_lane[1].lane.acc4_TRELLIS_FF_Q_93.M
Info: 5.05 ns logic, 1.81 ns routing
```

To see how close the new stages come, seed 1 was routed once more with `--sdf` and `--write` and
every endpoint was timed with `scripts/pnr_endpoints.py` (15,980 endpoints, worst setup slack
1.276 ns, none failing). The shift is the worst of the new stages, at 5.96 ns with 2.17 ns of
slack. It has four LUT levels, and 4.67 ns of it is routing, most of it from the four `f` flops of
a lane that each drive 96 shift muxes. The two subtract stages have at least 3.46 ns of slack
and the two add stages at least 4.47 ns.

| Version | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | DP16KD | MULT18X18D | Fmax seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|---|---|---|
| Block window, 72ee535 | 1,959 | 587 | 4,817 | 4,374 | 243 | 18 | 24 | 151.15 | 148.46 | 149.99 |
| Forgetting, e3dd8e8 | 4,864 | 887 | 8,418 | 6,721 | 243 | 18 | 24 | 145.90 | 146.43 | 149.95 |

Fmax is in MHz after routing. Forgetting costs 2,905 LUT4 and 300 CCU2C, which is 3,601 packed
LUTs over six lanes against the architecture's estimate of about 3,000, and 2,347 flops. The
shifters take 2,266 of the LUT4s by cell name in the netlist, about 190 per part and lane. The RAM and multiplier counts do
not change. With the rest of the unit, 8,418 packed LUTs stay inside the requirements' 9,000
for the covariance accumulator, with little to spare.

## Not checked

As in the first record, the synthesized netlist was not simulated, and hold and the unit's port
paths are not judged out of context. The unit has not yet been placed with the rest of the
design, where the shift's fanout of `f` and the longer bank read path may weigh more than here.
