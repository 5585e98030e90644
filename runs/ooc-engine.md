# Out-of-context timing of the filter engine and the core

One `wiener_engine` (six coefficient RAMs, 12 multipliers) was placed and
routed alone on the LFE5U-85F-8 at 160 MHz, a third above its 120 MHz
clock, to check the late coefficient address and the multiplier paths
before the engines are spread over the die. The whole `calo_core` was then
run the same way at its own 120 MHz.

```
make ooc-engine
  yosys -q -s flow/ooc_engine.ys        (read_slang -D SYNTHESIS, synth_ecp5)
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 160 --seed 1 ...
make ooc-core
  yosys -q -c flow/ooc_engine.tcl
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 120 --seed 1 ...
```

Tools: Yosys 0.69, nextpnr-ecp5 0.11. Seeds 2 and 3 of the engine were
run by hand with the same command.

## Engine

The first run met 160 MHz, but its critical path showed a fault in the
RTL rather than a timing problem:

```
Info:   clk-to-q  0.40  0.40 Source g_pos[5].mult_y_TRELLIS_FF_Q_2.Q
Info:    routing  1.57  1.97 Net g_pos[0].mult_y[3] (56,9) -> (40,10)
Info:                          Sink g_pos[3].mult_a_MULT18X18D_A9.B3
Info: Max frequency for clock 'clk': 169.06 MHz (PASS at 160.00 MHz)
```

The multiplier operand registers of all six positions had been merged,
because each took the whole sample array and so kept sample 0. The
register now takes its own position's sample. The fix was made before the
testbench existed, and the testbench catches the fault when it is planted
again (mutant `engine_one_sample`). With the fix, the worst path is the
combinational multiplier between its fabric input and output registers:

```
Info:   clk-to-q  0.40  0.40 Source g_pos[0].mult_y_TRELLIS_FF_Q_11.Q
Info:    routing  1.15  1.54 Net g_pos[0].mult_y[12] (59,11) -> (62,10)
Info:      logic  3.07  4.61 Source g_pos[0].mult_a_MULT18X18D_A9.P26
Info:    routing  1.08  5.69 Net g_pos[0].mult_a_MULT18X18D_A9_P9[26] (62,10) -> (62,11)
Info: Max frequency for clock 'clk': 175.81 MHz (PASS at 160.00 MHz)
```

| Run | Seed | Fmax (MHz) | Target | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| operand registers merged (faulty RTL) | 1 | 169.06 | 160 | 1,530 | 1,723 | 6 | 12 |
| fixed | 1 | 175.81 | 160 | 1,538 | 1,983 | 6 | 12 |
| fixed | 2 | 173.79 | 160 | 1,538 | 1,983 | 6 | 12 |
| fixed | 3 | 172.12 | 160 | 1,538 | 1,983 | 6 | 12 |

LUT4 counts the 1,018 logic LUTs and the 520 LUTs of 260 CCU2C carry
cells, as nextpnr reports them before packing. Yosys leaves the RAM
output register and the multiplier registers in the fabric, so the
multiplier's 3.07 ns sets the limit. No further change was needed.

## Multipliers with their registers inside the block

The full place and route showed the multiplier's fabric operand registers
placed up to 65 columns from their MULT18X18D, so the engine now
instantiates each multiplier with its input and output registers on CLK0
(`engine_multiplier`). The engine was run again alone with the same
command on commit 85a208e:

| Run | Seed | Fmax (MHz) | Target | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| registers inside the block | 1 | 171.17 | 160 | 1,005 | 1,317 | 6 | 12 |

The multiplier no longer appears in the worst path. The limit is now the
block RAM's clock-to-output of 4.26 ns into the fabric output register:

```
Info:   clk-to-q  4.26  4.26 Source g_pos[3].ram.0.0.DOB12
Info:    routing  1.28  5.54 Net g_pos[3].ram.0.0_DOB12[1] (49,22) -> (48,8)
Info:      setup  0.00  5.84 Source g_pos[3].ram_q_TRELLIS_FF_Q_30.DI
Info: Max frequency for clock 'clk': 171.17 MHz (PASS at 160.00 MHz)
```

## Whole core

The first core run failed in packing, because an ODDRX2F must drive a
pad and an out-of-context design has none:

```
ERROR: ODDRX2F 'u_out.u_oddr_clk' Q output must be connected only to a top level output
```

The second run deleted the ODDRX2F cells after synthesis. The data path
then had no loads and synthesis removed it (1 DP16KD and no MULT18X18D
were placed), so its 149.84 MHz says nothing and is not used. The script
now reads a one-flop stand-in for ODDRX2F in this run only, which keeps
every lane loaded.

| Run | Seed | Fmax (MHz) | Target | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| ODDRX2F kept | 1 | packing failed | 120 | | | | |
| ODDRX2F deleted, data path removed | 1 | 149.84 (invalid) | 120 | 1,869 | 1,589 | 1 | 0 |
| one-flop stand-in | 1 | 140.55 | 120 | 10,476 | 13,970 | 49 | 48 |

The worst path of the core is again a multiplier, now with longer routes
because the placer put its operand and product registers 16 rows away from
the DSP:

```
Info:   clk-to-q  0.40  0.40 Source g_engine[7].u_engine.g_pos[3].mult_y_TRELLIS_FF_Q_2.Q
Info:    routing  1.80  2.20 Net g_engine[7].u_engine.g_pos[3].mult_y[2] (83,26) -> (83,10)
Info:      logic  3.07  5.27 Source g_engine[7].u_engine.g_pos[3].mult_y_MULT18X18D_B9.P2
Info:    routing  1.85  7.11 Net g_engine[7].u_engine.g_pos[3].mult_y_MULT18X18D_B9_P9[2] (83,10) -> (83,28)
Info: Max frequency for clock 'core_clk': 140.55 MHz (PASS at 120.00 MHz)
```

The flattened core places 48 multipliers, not 96, because the P sums have
no reader until the event path exists and are removed with their
multipliers. The engine run above keeps them, since its outputs are ports.

## Not checked

The paths from the serializer quarter registers into the ODDRX2F and the
ODDRX2F latency were not timed here. They are timed only in the board
place and route. Hold was not examined. The engines were not placed at the
positions that the architecture plans for them (one DSP row per engine).
