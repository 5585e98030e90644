# Out-of-context timing of the SDRAM unit

`sdram_unit` was synthesized and placed and routed alone on the
LFE5U-85F-8 with `sdram_clk` constrained to 213.33 MHz and `core_clk` to
160 MHz, a third above their clocks on the board, to find the long paths
of the request pipeline before the unit is placed with the rest.

```
make ooc-sdram SDRAM_SEED=n
  yosys -q -l build/sdram/ooc/synth.log -c flow/ooc_sdram.tcl   (read_slang, synth_ecp5 -nowidelut)
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed n \
    --json build/sdram/ooc/sdram_unit.json --pre-pack flow/ooc_sdram.py \
    --report build/sdram/ooc/report.json -l build/sdram/ooc/pnr.log -q
```

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1. The target fails when nextpnr fails
or either clock misses its constraint. `SDRAM_OOC_MHZ` and `CORE_OOC_MHZ`
override the two constraints.

## Stand-ins

An out-of-context design has no I/O cells, so `flow/ooc_sdram.v` replaces
`ODDRX1F` and `IDDRX1F` by fabric flip-flops and wraps the unit in
`sdram_ooc`, which turns the `sd_dq` tristate into plain outputs. The paths
into and out of the I/O registers are therefore timed only on the board.
The block RAMs are real.

## Runs

Each run changed the logic on the critical path that the run before it
reported. Of the 35 runs on seed 1, the table keeps those whose change
moved the result most. Seeds alone move `sdram_clk` by up to 9 MHz, which is
as much as most single changes gained.

| Run | Change | `sdram_clk` (MHz) | `core_clk` (MHz) |
|---|---|---|---|
| 1 | first run, FIFO read data straight from the block RAM | 116.66 | |
| 2 | FIFO head register behind the block RAM | 142.69 | 161.21 |
| 3 | stage A from registered lookups, bank table written from stage B | 144.89 | 172.71 |
| 4 | fence as a target count, met by equality | 154.15 | 171.35 |
| 6 | loader credit counted in three register stages | 164.47 | 168.41 |
| 8 | port-open flag registered, loader accept without the count compare | 172.59 | 178.54 |
| 10 | stage B decode taken out of the decision | 172.12 | 187.02 |
| 11 | RAM read only into an empty stage, flag for stored words registered | 183.18 | 184.54 |
| 14 | bank table a cycle after stage B, four quiet cycles | 173.94 | 167.59 |
| 15 | FIFO RAMs instantiated with the output register | 176.74 | 174.64 |
| 16 | priority order from the request flags of the cycle before | 201.53 | 168.63 |
| 19 | second word of the capture queue in one LUT | 190.19 | 175.07 |
| 22 | hold flag from explicit start and end terms | 199.68 | 186.12 |
| 25 | Gray to binary in two register stages | 187.83 | 171.20 |
| 26 | record words read from the timestamp FIFO head | 187.34 | 171.97 |
| 27 | channel B taken in phase 1 through the multiplexer of channel A | 201.29 | 154.85 |
| 28 | FIFO full flag and the block-start flag registered | 200.28 | 178.48 |
| 30 | ports' next states as a choice between two prepared terms, kept as nets | 194.78 | 175.75 |
| 31 | host transfer start decided a cycle after its register write | 199.60 | 149.84 |
| 32 | two output registers between the loader FIFO and `load_word_ready` | 182.82 | 165.73 |
| 33 | capture multiplexer in two register stages (see In board_top) | 189.18 | 164.77 |
| 34 | urgent state of capture with a release level | 188.86 | 168.78 |
| 35 | level compared with `URGENT` and `RELEASE` a cycle ahead of the urgent flag | 206.74 | 170.01 |

Run 1 went from the capture FIFO's block RAM output (4.26 ns
clock-to-output without its output register) through the word generator.
Yosys infers DP16KD without the output register, so run 15 instantiates it
with `REGMODE_B` "OUTREG", which brings the clock-to-output to 0.72 ns.
Runs 3 to 13 moved the decision of stage A onto registered flags and took
the bank table, the fence, the credit and the ports' next states out of
the loop from the choice to the next choice. Run 14 cost two cycles per row
change in exchange for a bank table update that no longer follows the
command decode in the same cycle. Run 16 saved the priority level at the
price of one idle cycle after each served request that no longer asks.

Run 27 saved 266 LUT4 by sharing one 24-to-1 multiplexer between the two
channels. Runs 31 and 32 took out `core_clk` paths that in this run go
through the unplaced ports of the wrapper, from the register bus into the
host engine and from `load_word_valid` through the loader's ready back into
the block RAM's output enable. On the board the second of these runs
through `calo_core`.

Run 34 added the urgent state that the protocols chapter now gives
capture. On seeds 2 and 3 it fell to 183.32 and 186.39 MHz, and the
critical path ran from the synchronized write pointer of the capture FIFO
through the level subtraction and both comparisons into the urgent flag,
two carry chains and 5.5 ns in all. Run 35 registers the two comparisons and
lets the flag follow a cycle later, which takes the path out.

The logic before and after the urgent state, each with three seeds (run 33
repeated with the same tools gives the same figures):

| Seed | `sdram_clk`, run 33 (MHz) | `core_clk`, run 33 (MHz) | `sdram_clk`, run 35 (MHz) | `core_clk`, run 35 (MHz) |
|---|---|---|---|---|
| 1 | 189.18 | 164.77 | 206.74 | 170.01 |
| 2 | 192.46 | 170.10 | 199.96 | 171.61 |
| 3 | 201.90 | 169.09 | 188.61 | 169.89 |

```
ERROR: Max frequency for clock 'sdram_clk': 206.74 MHz (FAIL at 213.36 MHz)
Info: Max frequency for clock  'core_clk': 170.01 MHz (PASS at 160.00 MHz)
```

The run 33 netlist at the board's own clocks (`SDRAM_OOC_MHZ=160
CORE_OOC_MHZ=120`, seed 1) passes, 189.18 and 164.77 MHz, so the check was
seen to pass and to fail.

## In board_top

One place and route of the whole design, the committed RTL with the SDRAM
unit added, ran on seed 1 with the flow's synthesis and the board
constraints (`nextpnr-ecp5 ... --seed 1 --placer heap --threads 2`, the
`pnr` command of the flow with two threads). It met every clock:

```
Info: Max frequency for clock                  '$glbnet$sdram_clk': 183.42 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock                   '$glbnet$core_clk': 129.57 MHz (PASS at 120.02 MHz)
```

The run before it failed `core_clk` at 105.44 MHz. Its critical path went
from `xphase` through the channel choice into the 24-to-1 multiplexer of
the capture samples, 9.48 ns with 7.83 ns of routing, because the link
words come from both sides of the die. The multiplexer now selects the lane
and the link in two register stages with a registered channel number, and
the pair is pushed one crossing later. The `ODDRX1F` and `IDDRX1F` cells of
the 39 SDRAM pins were placed in the I/O logic of their pins (50 SIOLOGIC
cells in use in all).

## Result and what is left

`sdram_clk` misses 213 MHz by 3 to 12 % and meets 160 MHz with 18 to 29 %
margin. The mean of the three seeds rose from 194.5 to 198.4 MHz, while the
worst seed stayed at 189 MHz. `core_clk` meets 160 MHz on every seed. The
last critical paths spend most of their time in routing. On seed 1 the path runs from the host address through the
row comparison into `ready_read`, on seed 3 from `refresh_due` through the
refresh go and the choice into the chip select.

Resources of run 35 (Yosys statistics): 1,606 LUT4, 240 CCU2C, 1,647
flip-flops and 3 DP16KD, against 1,615 LUT4, 237 CCU2C and 1,645
flip-flops for run 33.
