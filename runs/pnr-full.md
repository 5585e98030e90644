# Full place and route of board_top

Every run below placed and routed the whole `board_top` on the
LFE5U-85F-8 in CABGA554 with the committed constraints, one nextpnr-ecp5
0.11 process per seed and `--threads 4`. The netlist of each run came from
`synth_ecp5 -nowidelut` of the commit named. Fmax figures are nextpnr's
routed values unless a line says otherwise.

## Placer and router

The netlist of run A (register read-back not yet built, so 48 multipliers)
was run three ways on seed 1.

| Placer, router | core_clk MHz | Result |
| --- | --- | --- |
| static, router1 | | routing made no progress after 40 minutes, 67,000 arcs left, stopped |
| static, router2 | 84.3 | routed |
| heap, router1 | 91.3 | routed in about 15 minutes |

The next netlist gave 60.8 MHz with static and router2 and 93.2 MHz with
heap and router1, so the flow now uses the analytic placer.

## Worst core_clk paths and their fixes

| Run | Commit | core_clk MHz | Worst path | Fix in the next commit |
| --- | --- | --- | --- | --- |
| A | working tree before 321bf02 | 91.3 | register address decode shared by all units across the die, 9.1 ns of routing in 11.0 ns | registered bus and reset copies per unit |
| B | 4fdd725 | 83.8 | the same decode again, the registered copies merged back into one by synthesis | copies that carry only their own unit's requests, FD1S3AX reset copies |
| C | 6c388da | 93.2 | the core's single-cycle read mux over registers spread over the die, 9.1 ns of routing in 10.7 ns | two-stage core read |
| D | 839916e | 91.8 (seed 11: 90.7) | pedestal read mux over the 72 pedestal registers beside their channels | LUT-RAM copy for pedestal read-back |
| E | ef8d588 | 71.6 (seed 11: 72.8) | pedestal-mean channel split into engine and slot by a divide by three, built as a divider | table instead of the divide |
| F | 4a0e6d3 | 104.9 (seeds 11, 23, 37: 106.0, 100.2, 89.3) | one crossing-phase register driving every engine's window pick across the die (seeds 1, 11), the pedestal write decode (seed 23), a link's register write decode (seed 37) | local phase copies, registered write decode |
| G | 534c46e | 100.7 (seeds 11, 23, 37: 114.2, 106.8, 116.7) | on every seed a multiplier operand register in the fabric, a route of up to 65 columns to the MULT18X18D and its 3.1 ns multiply | multipliers instantiated with their input and output registers |
| H | 85a208e | 134.6 (seeds 11, 23, 37: 132.1, 135.6, 134.2), met on every seed | the normalizer's peak-gain pick, 7.4 ns | none needed |
| I | 25b9c72, raw-sample buffer added | 100.5 (seeds 11, 23, 37: 96.4, 99.9, 101.3) | the buffer's block RAM (4.26 ns clock-to-output) into a six-level channel select | RAM output registered before the select |
| J | 08f6820 | 131.6 (seeds 11, 23, 37: 120.1, 128.5, 131.7), met on every seed | seed 11: the pedestal-mean read select, 8.3 ns | none made |

Other clocks in the same runs:

| Run | eth_clk MHz | link_clk 0 / 1 / 2 MHz | Note |
| --- | --- | --- | --- |
| B | 117.5 | 172.3 / 163.6 / 163.9 | record LUT RAM read in the issue decision |
| C | 146.6 | 170.8 / 174.6 / 170.2 | issue decision from a registered record |
| D | 136.4 | 167.7 / 157.2 / 156.4 | |
| E | 124.1 | 141.9 / 154.3 / 124.8 | reply end compare before the CRC, link trainer's pattern compare |
| F | 145.8 | 166.0 / 184.0 / 177.0 | seed 1 |
| G | 148.6 | 169.9 / 202.6 / 185.4 | seed 1 |
| H | 136.2 | 187.7 / 197.6 / 185.3 | seed 1 |
| J | 142.0 | 189.7 / 201.9 / 194.3 | seed 1 |

Excerpt of run C (seed 1):

```
Info: Max frequency for clock '$glbnet$rgmii_rx_clk$TRELLIS_IO_IN': 182.38 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$sdram_clk': 281.69 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock                    '$glbnet$eth_clk': 146.56 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock                   '$glbnet$core_clk': 93.15 MHz (FAIL at 120.02 MHz)
```

Excerpt of the worst path of run D:

```
Info:   clk-to-q  0.40  0.40 Source unit_addr_TRELLIS_FF_Q_63.Q
Info:    routing  2.49  2.89 Net unit_addr[23] (48,21) -> (20,45)
...
Info:      setup  0.00  10.89 Source u_core.u_regs.table_q_TRELLIS_FF_Q_4.DI
Info: 1.84 ns logic, 9.06 ns routing
```

Run G, all four seeds (`make pnr-seeds`, `flow/report.py seeds`):

```
clock           target      seed 1     seed 11     seed 23     seed 37
core_clk           120      100.72      114.21      106.77      116.71
eth_clk            125      148.57      148.85      143.20      141.42
link_clk_0         140      169.89      159.95      165.78      171.12
link_clk_1         140      202.59      173.01      182.05      202.43
link_clk_2         140      185.36      179.31      178.67      178.60
rgmii_rx_clk       125      169.69      175.87      166.86      171.73
sdram_clk          160      304.23      305.72      312.50      298.60
hold                             0           0           0           0
```

Worst path of run G, seed 1:

```
Info:   clk-to-q  0.40  0.40 Source u_core.g_engine[2].u_engine.g_pos[0].mult_y_TRELLIS_FF_Q_8.Q
Info:    routing  3.27  3.66 Net u_core.g_engine[2].u_engine.g_pos[0].mult_y[8] (40,35) -> (105,34)
...
Info: 3.46 ns logic, 6.47 ns routing
```

## Run H

Run H met every clock on all four seeds, with no hold violation and with
nextpnr's own exit status 0 (the flow passes no option that lets a missed
clock through). `fit_clk` carries nextpnr's derived 80 MHz constraint but
drives no register until the template fit is built, so it has no timed
paths. The raw-sample buffer was added after it (runs I and J below).

```
make pnr-seeds          # flow/seed holds 1
clock           target      seed 1     seed 11     seed 23     seed 37
bunch_clk           40      839.63      839.63      839.63      839.63
core_clk           120      134.57      132.07      135.59      134.16
eth_clk            125      136.20      127.26      135.19      148.74
fit_clk             80    no paths    no paths    no paths    no paths
link_clk_0         140      187.69      181.95      173.31      189.72
link_clk_1         140      197.55      183.25      184.67      198.69
link_clk_2         140      185.25      184.37      187.20      186.46
ref_clk             25       95.84       79.00       94.97       81.33
rgmii_rx_clk       125      181.79      151.06      156.74      187.23
sdram_clk          160      301.39      306.84      291.38      312.11
hold                             0           0           0           0
result                        PASS        PASS        PASS        PASS

committed seed 1 met, 3 of 3 other seeds met
```

Utilization of seed 1:

| Resource | Used | Device | Use |
| --- | --- | --- | --- |
| TRELLIS_COMB (LUT4 and carry halves) | 25,832 | 83,640 | 31 % |
| TRELLIS_FF | 20,851 | 83,640 | 25 % |
| DP16KD | 51 | 208 | 25 % |
| MULT18X18D | 96 | 156 | 62 % |
| EHXPLLL | 3 | 4 | 75 % |
| CLKDIVF | 4 | 4 | 100 % |
| ECLKBRIDGECS | 1 | 2 | 50 % |
| TRELLIS_IO | 102 | 365 | 28 % |

Per unit, from the hierarchical synthesis of the same commit (`make synth`,
`LUT` counts a LUT4 as one, a CCU2C as two and a DPR16X4 as four):

| Unit | LUT | FF | DP16KD | MULT18X18D |
| --- | --- | --- | --- | --- |
| link receiver, each of 3 | 1,914 | 1,187 | 0 | 0 |
| filter engine, each of 8 | 1,152 | 1,317 | 6 | 12 |
| normalizer | 4,972 | 3,744 | 0 | 0 |
| core registers and pedestal copy | 685 | 1,263 | 1 | 0 |
| tower sums | 1,005 | 576 | 0 | 0 |
| bank selection | 168 | 79 | 1 | 0 |
| delay line and output link | 62 | 244 | 0 | 0 |
| register path | 944 | 830 | 1 | 0 |
| clocks and resets | 298 | 263 | 0 | 0 |
| whole design, flattened | 22,887 | 20,851 | 51 | 96 |

The worst `core_clk` path of seed 1 is the normalizer's selection of the
peak gain, 1.65 ns of logic and 5.78 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source u_core.u_norm.phase_TRELLIS_FF_Q_11.Q
...
Info:      setup  0.00  7.43 Source u_core.u_norm.sel_peak_gain_TRELLIS_FF_Q_2.DI
Info: 1.65 ns logic, 5.78 ns routing
```

Routed delays of the clock crossings, seed 1 (each is a synchronizer or a
Gray-coded FIFO pointer in the RTL, none is constrained):

```
posedge core_clk -> posedge eth_clk: 3.15 ns
posedge eth_clk -> posedge core_clk: 1.52 ns
posedge link_clk[0..2] -> posedge core_clk: 1.18, 1.36, 1.10 ns
posedge core_clk -> posedge link_clk[0..2]: 1.22, 1.26, 1.16 ns
posedge rgmii_rx_clk -> posedge eth_clk: 6.87 ns
posedge ref_clk -> posedge link_clk[0..2]: 4.97, 5.40, 3.24 ns
```

![placement of run J, seed 1](pnr-placement.png)

The picture shows the placement of run J, seed 1: links in blue, core in green,
register path in orange, clocks in yellow, block RAM in magenta and
multipliers in red. The analytic placer packs the design into the left two
thirds of the die, away from bank 3 on the right.

## Runs I and J, the raw-sample buffer

Run I added the 512-crossing raw-sample buffer (10 DP16KD) and missed
`core_clk` on every seed, through the buffer's read path:

```
Info:   clk-to-q  4.26  4.26 Source u_core.u_raw.rows.0.1.DOB10
...
Info:      setup  0.00  9.95 Source u_core.u_raw.read_word_TRELLIS_FF_Q_8.DI
Info: 5.34 ns logic, 4.61 ns routing
```

Run J registers the RAM output before the channel select. It met every
clock on all four seeds with nextpnr's exit status 0 and no hold
violation. These are the figures of the landed design, and later commits
changed no file under `rtl/` or `constraints/`.

```
make pnr-seeds          # flow/seed holds 1, commit 08f6820
clock           target      seed 1     seed 11     seed 23     seed 37
bunch_clk           40      844.59      743.49      839.63      839.63
core_clk           120      131.63      120.12      128.49      131.73
eth_clk            125      141.98      145.52      146.09      132.38
fit_clk             80    no paths    no paths    no paths    no paths
link_clk_0         140      189.68      157.41      171.94      172.09
link_clk_1         140      201.86      180.38      186.29      210.08
link_clk_2         140      194.25      193.27      181.16      198.73
ref_clk             25      145.90       74.42       75.06      104.55
rgmii_rx_clk       125      183.69      171.50      169.87      183.28
sdram_clk          160      307.41      307.98      304.88      305.90
hold                             0           0           0           0
result                        PASS        PASS        PASS        PASS

committed seed 1 met, 3 of 3 other seeds met
```

Utilization of run J, seed 1: 26,159 TRELLIS_COMB, 21,597 TRELLIS_FF,
61 DP16KD, 96 MULT18X18D, 3 EHXPLLL, 102 TRELLIS_IO. Per unit the table of
run H holds, and the raw-sample buffer adds 304 LUT, 732 FF and 10 DP16KD
(flattened total 23,202 LUT, 21,597 FF, 61 DP16KD, 96 MULT18X18D).

## Not checked

The core_clk margin of run J is 0.1 % on seed 11 and 7 to 10 % on the
other seeds, far below the third that the unit-level runs aim at, so the
full device will need more when the units that are not yet built are
added. The placement picture is of run H. Hold is taken as met because routing
completed and nextpnr printed no hold violation. The bitstream was not
packed in these runs.
