# Out-of-context timing of one link receiver

One `link_rx` was synthesized and placed and routed alone on the
LFE5U-85F-8 with `link_clk` constrained to 187 MHz (a third above 140 MHz)
and `core_clk` to 160 MHz, to find the long paths of the training and
gearbox logic before the three links are placed in their banks.

```
make ooc-link
  yosys -q -l build/link/ooc/synth.log flow/ooc_link.ys   (read_slang, synth_ecp5)
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed 1 \
    --json build/link/ooc/link_rx.json --pre-pack flow/ooc_link.py \
    --report build/link/ooc/report.json -l build/link/ooc/pnr.log
```

Tools: Yosys 0.69, nextpnr-ecp5 0.11. Seeds 2 to 5 were run by hand with
the same command and `--seed n`. The target fails the run when either clock
misses its constraint.

## Stand-ins for the I/O primitives

The first run read the real primitives and stopped in packing:

```
ERROR: DELAYF 'g_deser[8].u_delay' must be connected directly to top level input or output
```

An out-of-context design has no I/O cells, so `DELAYF` and `IDDRX2F` cannot
be placed. `flow/ooc_link.v` therefore replaces `ECLKSYNCB`, `CLKDIVF` and
`DELAYF` by wires and `IDDRX2F` by a 4-bit shift register in `SCLK`. The
link clock is then the `bit_clk_pad` port, and nextpnr reports it under that
name. The fabric logic is the same as on the board.

## Runs

The first fabric run missed both clocks. Each following row removes the
critical path that the previous row reported. Run 4 changed no logic and
shows how far the placement alone moves the result.

| Run | Change | `link_clk` (MHz) | `core_clk` (MHz) |
|---|---|---|---|
| 1 | first fabric run | 83.82 | 156.45 |
| 2 | lane tap goals registered | 142.47 | 141.66 |
| 3 | gearbox bit count held as a register, read offset in two stages | 190.48 | 201.69 |
| 4 | lint clean-up only, same logic | 166.86 | 184.23 |
| 5 | frame check, FIFO read check and word load enable registered | 185.19 | 229.25 |
| 6 | arrival phase from a 32-entry table instead of arithmetic | 164.12 | 227.38 |
| 7 | `aligned` from the state register, registered count-full flag | 177.24 | 214.64 |
| 8 | per-lane settled flags in a second stage | 187.30 | 210.30 |
| 9 | word register loaded only on emit, one 112-bit stage removed | 183.55 | 226.24 |
| 10 | goal clamp from the sum bits, drop decided a cycle after the count | 198.29 | 229.15 |
| 11 | FIFO written from the word stage, Gray pointer moved at the write | 197.32 | 226.40 |
| 12 | eye centre and one-edge fallback registered | 209.25 | 210.75 |
| 13 | sweep settles 8 cycles and compares two periods per tap | 198.29 | 214.92 |
| 14 | arrival placed by the Johnson vernier (commit c3eadcf), first version | 164.9 to 211.6 on seeds 1 to 5 | 205.3 to 220.9 |
| 15 | gearbox word select and emit flag registered, frame-error window cleared outside the aligned state | 225.43 | 232.61 |

Run 1 went from the frame-lane goal through the 9-bit offset adder, the
clamp and the goal comparison into `DIRECTION`, through three carry chains.
Run 2 went from the slip request through the bit-count adder into the
select of all nine 14-bit word multiplexers, and on the core side from the
arrival phase through the unwrap and the lag into the read offset. Most of
runs 4 to 9 were limited by the training state machine, whose enables spread
over the die in an out-of-context placement:

```
Info:    routing  2.15  4.07 Net u_align.edge_seen_LUT4_C_1_Z_LUT4_Z_C[1] (15,13) -> (43,3)
Info:    routing  1.27  5.52 Net u_align.skip_words_..._Z[1] (43,3) -> (19,4)
Info:      setup  0.00  5.99 Source u_align.aligned_TRELLIS_FF_Q.CE
```

Each of these changes adds at most a cycle to training. Run 11 came from
the unit testbench rather than from timing. With the core grid 5 ns ahead of
the bunch clock the read check (the Gray pointer through its synchronizer)
did not yet see the entry being read and retrained in a loop, so the write moved
one `link_clk` stage earlier and the pointer now moves with the write. Seed 3
of run 11 missed by 0.28 MHz in the sweep's one-edge fallback, which run 12
registers. Run 13 only shortens training (from about 45 µs to 33 µs in
simulation), so that the unit testbench fits its CI time. `make link-unit`
passed after every change that touched the RTL.

## Result

Run 15, commit c3eadcf, where the arrival is placed by the Johnson vernier
of the link manual (Latency and arrival phase). Seed 1 is `make ooc-link`,
seeds 2 to 5 were run by hand.

| Seed | `link_clk` (MHz) | `core_clk` (MHz) |
|---|---|---|
| 1 | 225.43 | 232.61 |
| 2 | 249.5 | 217.2 |
| 3 | 241.4 | 220.8 |
| 4 | 228.6 | 210.7 |
| 5 | 226.2 | 235.8 |

| Resource | Count |
|---|---|
| LUT4 (logic) | 1,212 |
| CCU2C (two LUTs each) | 270 |
| TRELLIS_DPR16X4 (link FIFO) | 29 |
| TRELLIS_FF | 1,165 |
| TRELLIS_COMB after packing | 2,176 |

The first version of the vernier missed `link_clk` on three of five seeds.
Its worst paths ran through the gearbox's word select and into the
frame-error window, which run 15 registers and clears outside the aligned
state. The worst `link_clk` path of seed 1 is now a training enable, from
the sweep tap into the frame-lane goal (1.24 ns of logic, 3.19 ns of
routing), and the worst `core_clk` path an error counter enable (1.12 ns of
logic, 3.18 ns of routing):

```
Info:   clk-to-q  0.40  0.40 Source u_align.sweep_tap_TRELLIS_FF_Q_1.Q
Info:                          Sink u_align.frame_goal_TRELLIS_FF_Q_3.CE
Info:   clk-to-q  0.40  0.40 Source lane_errors_TRELLIS_FF_Q_46.Q
Info:                          Sink lane_errors_TRELLIS_FF_Q_60.CE
Info: Max frequency for clock 'bit_clk_pad': 225.43 MHz (PASS at 187.02 MHz)
Info: Max frequency for clock    'core_clk': 232.61 MHz (PASS at 160.00 MHz)
```

Run 13 (commit bf5ce51, before the vernier) gave 198.3 to 221.3 MHz in
`link_clk` and 194.9 to 216.2 MHz in `core_clk` over the five seeds, with
1,402 LUT4 and 1,066 flip-flops. The stand-in clock ports carry global
clocks, and there are no cross-clock paths in the report, because the two
clocks are unrelated and nextpnr does not time between them.

## Not checked

- The `eclk` capture in `IDDRX2F`, the `DELAYF` range and the edge-clock
  insertion delay are not in this run. They need the full design with its
  pins.
- The clock crossings (FIFO read, Gray pointer, quasi-static offsets and
  alignment result) are not bounded here.
- At 2,012 LUT4 including carry and RAM LUTs, one link is above the 1,200
  LUTs per link of the size estimate in the requirements (3,600 for three).
