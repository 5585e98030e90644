# Out-of-context timing of the session unit

`session_unit` (with its bridge, status sender and RAM wrapper) was
synthesized and placed and routed alone on the LFE5U-85F-8, with every
clock constrained to 166.67 MHz, a third above the 125 MHz of `eth_clk`.
`core_clk` thus gets a constraint 4% tighter than the 160 MHz that a third
above 120 MHz would give, because `--freq` applies to both clocks and the
core side is small.

```
make ooc-session SESSION_SEED=n
  yosys -q -l build/session/ooc/synth.log -p "read_slang -D SYNTHESIS rtl/sdram/sdram_ram.sv <unit files> --top session_unit;
    synth_ecp5 -top session_unit -json build/session/ooc/session_unit.json; tee -q -o build/session/ooc/synth_stat.txt stat"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 166.67 --seed n \
    --json build/session/ooc/session_unit.json --report build/session/ooc/report.json -l build/session/ooc/pnr.log -q
```

Tools: Yosys 0.69, nextpnr-ecp5 0.11.1. `rtl/sdram/sdram_ram.sv` is read
only for its `DP16KD` declaration. The target fails when nextpnr fails or
either clock misses 166.67 MHz.

## Result

Commit 7da1adf, where each table entry keeps its host's MAC in LUT RAM,
meets both clocks on seeds 1 to 3:

```
seed 1: Max frequency for clock 'core_clk': 301.39 MHz (PASS at 166.67 MHz)
        Max frequency for clock  'eth_clk': 181.72 MHz (PASS at 166.67 MHz)
seed 2: Max frequency for clock 'core_clk': 268.89 MHz (PASS at 166.67 MHz)
        Max frequency for clock  'eth_clk': 175.28 MHz (PASS at 166.67 MHz)
seed 3: Max frequency for clock 'core_clk': 249.50 MHz (PASS at 166.67 MHz)
        Max frequency for clock  'eth_clk': 170.04 MHz (PASS at 166.67 MHz)
```

| Resource | Count |
|---|---|
| LUT4 | 3,878 |
| CCU2C | 532 |
| TRELLIS_FF | 3,259 |
| DP16KD | 5 |
| TRELLIS_DPR16X4 | 15 |

The five block RAMs are the request buffer and one reply cache of 512 words
per entry. Twelve of the LUT RAMs hold the four entries' MAC addresses.
Before the change (run 12 below, commit bf5ce51) the unit had 3,856 LUT4,
3,163 flip-flops and 3 LUT RAMs, 4,938 LUT4 with the carry cells in
nextpnr's count, and its worst `eth_clk` path on seed 3 ran from the
registered `expired` vector through the choice of the entry for an `OPEN`
into `evicted_id`.

## Runs

Each run changed the logic on the critical path that the run before it
reported, on seed 1 unless the row names seeds.

| Run | Change | `eth_clk` (MHz) | `core_clk` (MHz) |
|---|---|---|---|
| 1 | first run | 82.47 | 273.00 |
| 2 | eviction floor set two cycles after the `OPEN` from registered differences, the `NO_SESSION` floor test in a state of its own | 107.24 | 238.89 |
| 3 | request buffer and caches read through a second register | 136.35 | 250.13 |
| 4 | dispatch flags and the matched entry's fields registered a cycle ahead | 141.42 | 218.58 |
| 5 | message type flags taken with the first word | 126.41 | 284.09 |
| 6 | end of the operations registered | 127.28 | 236.63 |
| 7 | operation span decoded a cycle after the word | 124.33 | 257.93 |
| 8 | each operation's reply size counted down a cycle after its word | 131.73 | 261.57 |
| 9 | evicted ID taken without its increment, word count of the header compared with a count prepared at the first word (seeds 1, 2) | 142.55, 155.42 | 231.96, 249.63 |
| 10 | reply and outcome decided a cycle before the table writes, read multiplexer of the session registers split over its two cycles (seeds 1 to 3) | 165.04, 162.44, 164.28 | 274.73, 248.14, 233.75 |
| 11 | block RAMs instantiated with their output register (seeds 1 to 3) | 161.86, 164.47, 163.19 | 233.97, 232.99, 275.10 |
| 12 | every block RAM output goes to a register and nothing else (seeds 1 to 3) | 181.36, 175.41, 170.36 | 260.08, 262.81, 267.45 |

Runs 1 to 4 removed logic from the dispatch cycle, where a message is
matched against the table, and from the block RAM outputs. Runs 5 to 9
moved single long paths in turn and gained little, because seeds alone
move the result by up to 13 MHz. In run 10 every remaining path started at
a block RAM, whose clock-to-output is 4.26 ns in nextpnr's model. With the
output register of the `DP16KD` in use it is still 4.10 ns (run 11), so the
fix of run 12 was to let each RAM output drive only a fabric register, at a
cost of one cycle on every request word and every reply word.

## Not checked

The unit was timed alone, so the paths to the UDP stack, to the other
units of the `eth_clk` register port and to the core bus decode of
`board_top` are not timed here. The crossing between `eth_clk` and
`core_clk` is reported by nextpnr as a cross-domain path but is not
constrained, and the synchronizers' delays are not bounded (README, Known
issues). Hold was not examined beyond nextpnr completing without a
hold report.
