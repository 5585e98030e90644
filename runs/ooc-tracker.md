# Out-of-context timing of the tracker and loader

`bin_control` (covariance tracker, weight loader and their registers) was
placed and routed alone on the LFE5U-85F-8 at 160 MHz, a third above its
120 MHz `core_clk`, before it joins `calo_core`.

```
make ooc-tracker
  yosys -q -c flow/ooc_tracker.tcl          (read_slang -D SYNTHESIS, synth_ecp5 -nowidelut)
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 160 --seed 1 ...
```

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1. The runs were made on the working
tree before the unit was committed, so they name no commit. Runs 1 to 11
are intermediate states of the RTL described below, and run 12 is the RTL
as handed over. Seeds 2 and 3 were run by hand with the same nextpnr
command on the netlist of the run.

## Runs

The first run missed by almost half. Its worst path was the whole bin
decision in one cycle, from the chosen bin through the threshold select,
the 33-bit compare and the dwell count back to the chosen bin:

```
Info:   clk-to-q  0.40  0.40 Source u_tracker.chosen_TRELLIS_FF_Q_1.Q
Info:      setup  0.00 11.24 Source u_tracker.chosen_TRELLIS_FF_Q_1.CE
ERROR: Max frequency for clock 'clk': 88.98 MHz (FAIL at 160.00 MHz)
```

The decision runs once per period, so it was split into steps of one
cycle each. The following runs each removed the worst path that the
previous one showed:

| Run | Fmax (MHz) | Worst path | Change for the next run |
|---|---|---|---|
| 1 | 88.98 | bin decision in one cycle | thresholds, compares and dwell count in separate cycles |
| 2 | 132.87 | weight bit picked by lag and bit index, into the reset of 48 addend flops | weights shift left so the bit in use is bit 11, the gating moves into the adder |
| 3 | 154.20 | 32-bit checksum compare into the enables of the load results | compare registered, results applied one cycle later |
| 4 | 152.02 | shift enable decoded from the stage and count, 352 flops | shift enable is a register |
| 5 | 161.11 | Horner adder with its doubling select and the shift and clear after it | shift moved to a separate result register, clear folded into the first step |
| 6 | 160.46 | STAT saturation, a 33-bit reduction into the select | range checks registered a cycle ahead |
| 7 | 163.43 | end-of-period flag to the 288 sum flops | saturation removed (see below), one end flag per lag |
| 8 | 161.39 | SDRAM word into the nested entry counters | every word registered on arrival |
| 9 | 163.24 | guard compare into the arming and the request register | guard compare registered |
| 10 | 159.39 | dwell count increment, compare and update in one cycle | next count registered a cycle ahead |
| 11 | 188.86 | accumulator add of the sums | a load takes words only after its acknowledge (function), Icarus-compatible forms of three statements |
| 12 | 193.05 | period register through the minimum of 7 to the register of 2^P − 1 | |

The saturation of STAT and ACF was removed in run 8 because it can never
act. Samples are at most 4095 in magnitude, so ACF_l stays within 2^24 and
STAT within 5 · 4095 · 2^16, both inside 32 bits for every period.

Runs 11 and 12 meet 160 MHz on all three seeds:

```
Info: Max frequency for clock 'clk': 193.05 MHz (PASS at 160.00 MHz)
```

| Run | Seed | Fmax (MHz) | Target |
|---|---|---|---|
| 11 | 1 | 188.86 | 160 |
| 11 | 2 | 184.60 | 160 |
| 11 | 3 | 189.68 | 160 |
| 12 | 1 | 193.05 | 160 |
| 12 | 2 | 193.24 | 160 |
| 12 | 3 | 180.15 | 160 |

The worst path of run 11 was the 48-bit add of a product to its sum,
after the used flag that gates all six products. In run 12 it is the
configuration path from `TRACKER_PERIOD` to the registered 2^P − 1,
which changes only on a register write:

```
Info:   clk-to-q  0.40  0.40 Source period_TRELLIS_FF_Q_4.Q
Info:      logic  0.18  1.03 Source u_tracker.period_used_LUT4_Z_D_LUT4_Z.F
Info: Max frequency for clock 'clk': 193.05 MHz (PASS at 160.00 MHz)
```

## Resources

| Run | LUT4 | CCU2C | FF | MULT18X18D | DP16KD |
|---|---|---|---|---|---|
| 1 | 3,268 | 428 | 1,995 | 6 | 0 |
| 12 | 2,946 | 382 | 2,236 | 6 | 0 |

Synthesized with its hierarchy kept (the second pass of the script), run 12
gives the tracker 2,150 LUT4 and 285 CCU2C, the loader 138 and 99, and the
register block 607 LUT4. With each CCU2C counted as two LUT4, the flattened
unit uses about 3,710 LUT4 against the 4,500 that the budget gives the bank
selector and the tracker together.

## Not checked

The unit was not placed with the rest of the core, so the routes from the
normalizer's select registers (eight engines across the die) into the
group select and from the loader to the 48 coefficient RAMs are timed
only in the board place and route, which has not been run with the unit.
Hold was not examined. The statistic engine was checked only in the smoke
simulation, not by a formal proof of its cycle count.
