# Out-of-context timing of the template fit

`template_fit` (two loop pipelines, the weights and reciprocal tables, the
tower lanes) was placed and routed alone on the LFE5U-85F-8 at 107 MHz, a
third above its 80 MHz `fit_clk`. The loop has seven steps by the slot rule
of the specification, so work could only be moved between steps, never
spread over more cycles. The request side (`fit_request`) runs in
`core_clk` and was run alone in the same way at 160 MHz, a third above
120 MHz.

```
make ooc-fit
  yosys read_slang -D SYNTHESIS ... --top template_fit; script flow/ooc_fit.ys
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 107 --seed 1 ...
```

The request side was run by hand with the same two tools, `--top
fit_request` and `--freq 160`. Tools: Yosys 0.69, nextpnr-ecp5 0.11. Every
change was checked against the model before its run, with a loop
testbench of 600 fits from `model.calo.fit` and with the fit unit cases
`dr2_clip_tower`, `dr18_fit_overlap`, `clipped` and the `fit_rst` case.

## Fit domain

The first RTL met 39.8 MHz. Its worst path ran from the third sum through
the shift and saturation of A3 into four chained additions of the tower
accumulators, all in cycle 18:

```
Info:   clk-to-q  0.40  0.40 Source g_loop[0].u_loop.stage3_TRELLIS_FF_Q_1.Q
...
Info:                          Sink g_tower[3].g_window[1].sum_LUT4_Z_16_D_CCU2C_B0_COUT_...
ERROR: Max frequency for clock 'fit_clk': 39.82 MHz (FAIL at 107.00 MHz)
```

The terms now wait in registers for a crossing and go into one lane each,
and the core takes the lanes and the waiting terms together. The same run
moved the gain factors into one LUT RAM per gain, because the indexed read
had been built from flip-flops. Each later run removed the path that the
one before reported:

| Run | Change | Fmax (MHz) | Worst path after the change |
|---|---|---|---|
| 1 | first RTL | 39.82 | A3 into chained accumulator adds |
| 2 | terms held, one lane per term, κ in LUT RAM | 78.59 | time update, two carry chains and two multiplexers into the weights address |
| 3 | divide multipliers without output register, sum in step 6 | 77.78 | offset 2 launch, fit-held channel through the 24:1 record multiplexer |
| 4 | offset 2 slot presented by the core as the next crossing's first launch | 89.41 | lane read, add and write back in one cycle |
| 5 | lane entry read at the phase 0 edge | 85.51 | shift below the leading one and reciprocal LUT RAM read |
| 6 | shift by the multiple of 8 moved to step 4 | 93.52 | remaining shift and LUT RAM read |
| 7 | first adder level in step 2, shift in step 3, reciprocal back in a DP16KD | 91.08 | start-row DP16KD output into the weights address |
| 8 | start rows of the middle launches read in `core_clk` | 92.14 | rescale product, rounding, long routes to two product multipliers |
| 9 | u and the weights row registered in the fabric | 106.38 | weights row through a multiplier into the first adder level |
| 10 | weights into the multiplier input registers, u in ten copies | 70.54 | weights RAM output through a LUT and the multiplier, timed as one path for a reason not found |
| 11 | weights back in the fabric, u copies kept | 93.55 | same path as run 9 with longer routes |
| 12 | run 9 without the read enable on port A of the tables | 102.65 | same path as run 9 |
| 13 | run 9 again, the landed RTL | 106.38 | same as run 9 |

Runs 10 to 12 were reverted. Seeds 2 and 3 of run 9 gave 99.08 and
105.03 MHz, each limited by the same step 2 path. The landed RTL misses
107 MHz by 0.06 ns and is 33% above the 80 MHz clock:

```
Info:   clk-to-q  0.40  0.40 Source g_loop[0].u_loop.weights_q_TRELLIS_FF_Q_179.Q
Info:    routing  1.77  2.17 Net g_loop[0].u_loop.product_a[179] (31,14) -> (31,34)
Info:      logic  3.07  5.23 Source g_loop[0].u_loop.g_product[9].u_mult.u_mult.P3
Info:    routing  2.27  7.50 Net g_loop[0].u_loop.product[327] (31,34) -> (21,16)
Info:      setup  0.00  9.40 Source g_loop[0].u_loop.part_b_TRELLIS_FF_Q_110.M
ERROR: Max frequency for clock 'fit_clk': 106.38 MHz (FAIL at 107.00 MHz)
```

Routing takes 4.0 ns of the 9.4 ns, so the placement of the registers
beside the product multipliers decides the last margin.

| Run 13 | Count |
|---|---|
| LUT4 (Yosys) | 18,442 |
| TRELLIS_COMB (nextpnr) | 20,220 |
| TRELLIS_FF | 7,471 |
| DP16KD | 24 |
| MULT18X18D | 34 |
| DPR16X4 | 60 |

## Request side

The first request side met 27.06 MHz at 160 MHz, because the assignment
counted the requests below each channel, the free slots and the queue
places in chains of adders within phase 1. Each later run moved work to an
earlier phase:

| Run | Change | Fmax (MHz) | Worst path after the change |
|---|---|---|---|
| 1 | first RTL | 27.06 | phase 1 counts, slot choice and queue update in one chain |
| 2 | counts as trees, choices in phase 2 | 66.63 | queue pops and places into the queue at the boundary |
| 3 | queue pops and additions in phase 1 | 61.60 | count, pops, kept and additions in a row within phase 1 |
| 4 | counts of groups of four channels in phase 0 | 90.07 | sum of the groups into the pops |
| 5 | counts of groups of eight in phase 0, one difference d for pops and additions | 97.20 | free slots through the slot choice into the start-row address |
| 6 | slot choices as one-hot picks in phase 1 | 89.81 | kept entries through the rank match into the new queue entries |
| 7 | queue places as one-hot picks in phase 1 | 95.57 | group counts through d and the kept entries into the queue places |

The last run uses 8,019 LUT4, 3,257 flip-flops and 4 DP16KD:

```
Info:   clk-to-q  0.40  0.40 Source octet_q_TRELLIS_FF_Q_1.Q
...
Info:                          Sink place_q_TRELLIS_FF_Q_45.M
ERROR: Max frequency for clock 'clk': 95.57 MHz (FAIL at 160.00 MHz)
```

## Not met and not checked

107 MHz is not met in the fit domain on any of seeds 1 to 3. The request
side meets neither 160 MHz nor the 120 MHz of `core_clk` out of context
(10.46 ns against 8.33 ns), so the board's `core_clk` will not close with
it until phase 1 of the assignment is split further.

The paths from the `core_clk` registers into the fit (record
multiplexers, κ read, rescale inputs, weights address of the first launch)
and from the lanes into `fit_sum` are inputs and outputs here and are not
timed. They have 12.5 ns each on the board, where nextpnr-ecp5 gives no
way to state that relation. Hold was not examined.

Yosys maps the weights table once per read port (22 DP16KD for a 768 ×
192 table) and each start-table copy twice, and the LUT4 counts are far
above the 5,000 of the budgets manual. Most of the fit domain's LUT4 lie
in the four 24-to-1 record multiplexers and the four lanes of 32 entries.
