# Calorimeter back-end board

SystemVerilog image of a 24-channel liquid-argon calorimeter back-end board
on the LFE5U-85F, speed grade 8, CABGA554. The board receives three
560 Mb/s front-end links, computes every channel's energy in every 40 MHz
crossing with a Wiener filter banked by channel, gain and luminosity bin,
recovers clipped pulses with a template fit, and sends six-channel tower
sums on a four-lane output link exactly 16 crossings after a window's last
sample reached the pins. A covariance tracker chooses the luminosity bin,
a weight loader fills the shadow half of the coefficient RAMs from the
SDRAM library, and the SDRAM also holds a capture ring of two chosen
channels. The specification is in `doc/` (start at `doc/design.rst`).

## Running

The test command is

```
make test
```

which runs every check in CI and ends with a line `N passed, N failed`.
`.ci/run` checks that the tools are installed, installs pytest and runs
`make test`. It needs Yosys with `read_slang`, nextpnr-ecp5 with the Trellis
database, Verilator, Icarus Verilog and Python 3 with NumPy and PyYAML.

| Target | What it does | In CI |
| --- | --- | --- |
| `make test` | every check below marked yes | |
| `make lint` | Verilator `-Wall` and Yosys `read_slang` of `board_top` | yes |
| `make icarus-compile` | Icarus compile of the RTL and the primitive models | yes |
| `make synth-check` | synthesis with `synth_ecp5`, per-unit utilization against the budgets manual, nextpnr pack | yes |
| `make pins-check`, `make flow-selftest` | pin plan against the package data, flow scripts on bad inputs | yes |
| `make model-test` | pytest of the NumPy model | yes |
| `make core-unit core-mutants link-unit clocks-unit` | unit testbenches and their planted faults | yes |
| `make fit-tables-check fit-unit fit-mutants` | committed fit tables against a fresh generation, the fit testbench on three cases and a fit-domain reset, planted faults in the fit | yes |
| `make bin-core-unit bin-mutants` | covariance tracker, bin choice and weight loader against the model, planted faults | yes |
| `make sdram-check` | SDRAM model self-test with planted violations, SDRAM unit testbench, planted faults in the controller | yes |
| `make board-sim-selftest board-sim` | board testbench against the model's vectors, in Verilator | yes |
| `make planted-faults` | faults drawn into the RTL and the pin table, each must be caught | yes |
| `make vectors` | writes the test vectors of `tests/cases/` into `build/vectors/` | |
| `make fit-tables` | writes the power-up contents of the fit tables, `rtl/fit/*.mem`, from the model | no |
| `make model-stats`, `make model-stats-bins` | the two statistical results of the model, the tracker's statistic, thresholds and bin choice | no |
| `make model`, `make model-variants` | Murphi models of the register protocol and the SDRAM pipeline (rumur), and their broken variants | no |
| `make sdram-rate` | full-length capture run with a bin load and host reads, SDRAM efficiency and worst FIFO fill | no |
| `make board-sim-faults` | planted faults of the board cases, each must fail its case | no |
| `make pnr`, `make pnr-seeds`, `make full` | full-size place and route, four seeds side by side with one thread each, and `full` every result from a removed `build/flow/` | no |
| `make ooc-engine`, `make ooc-core`, `make ooc-link`, `make ooc-fit`, `make ooc-fit-request`, `make ooc-tracker`, `make ooc-sdram` | out-of-context timing of one unit | no |

Build outputs go to `build/`, which is never committed.

## Status

The last routed place-and-route figures come from run K (commit 6e07cfa
with the normalizer and core-register changes), before the template fit,
the tracker and the SDRAM unit were added. The whole design as landed was
placed at commit e649640 (run M) and did not finish routing
(`runs/pnr-full.md`). Simulation figures come from the landing commit's CI
run unless a line names another.

| Requirement | Status |
| --- | --- |
| every port with its pin, bank and I/O standard | met, `doc/pins.rst`, checked in CI |
| main data path at full width (3 links, 24 channels, 8 engines, 48 coefficient RAMs, 96 multipliers, towers, output link) | built |
| template fit (two loop pipelines of seven contexts, launch rule, deferred queue, late-fit table) | built, bit for bit with the model on dr2_clip_tower, dr18_fit_overlap, clipped and a fit-domain reset (`make fit-unit`); 24,874 LUT against a budget of 5,000 in the synthesis of commit e649640 (known issue 2) |
| covariance tracker, automatic bin choice, weight loader with checksum and the DR-13 guard | built, 257 tracker periods bit for bit with the model, five loads and three swaps (`make bin-core-unit`) |
| SDRAM controller, capture ring with timestamp records and freeze, host access, loader port | built, every ring word, record and freeze field checked in `make sdram-check` |
| SDRAM efficiency with capture, a bin load and host reads at once | 0.783 useful words per cycle against 0.70, a bin loads in 280 µs against the budget's 420 µs, worst capture FIFO fill 43 of 511 entries (`make sdram-rate`, `runs/sdram-rate.md`) |
| latency exactly 16 crossings at the pins, also after a reset and a relock | met in simulation, every compared word in every board case, and in dr17 with two links at their phase boundaries over six relocks |
| clock-lost frame at the output pins within 10 µs | met in simulation, 0.20 µs after the last bunch clock edge, and re-found within 0.72 µs after the edge-clock switch (board cases dr8, relock, dr17, dr6) |
| relock and resume without host action | met in simulation with a shortened relock wait (10 µs instead of 1 ms) and PLL lock time; dr6 stops the bunch clock for 2 ms with bank 1 active |
| board cases | 19 board cases in Verilator pass in CI, among them dr1, dr2, dr6, dr7, dr8, dr10, dr11, dr17 and dr18 of the review table, link_hold and raw |
| each clock domain reset alone in traffic | pass for core, each link alone (`LINK_CTRL` bit 3), Ethernet, fit and SDRAM domains |
| model: fixed-point resolution within 2% of double precision, every bin | met, worst ratio 1.00056, and 1.00074 with the tracker's own bin choice (commit fb532ab, `runs/model-statistics.md`) |
| model: clipped pulses with three clean samples to 2% rms | met on the judged range, worst 0.208% (commit fb532ab) |
| Murphi models of the register protocol and the SDRAM pipeline | pass, with the urgent-capture release level in the SDRAM model, ten broken variants caught (`runs/murphi.md`) |
| every clock met in place and route, hold too | not met for the landed design: placed on four seeds at commit e649640 with nextpnr estimating `core_clk` at 66 to 72 MHz and `fit_clk` at 53 to 62 MHz before routing, and routing stopped unfinished (run M). Before the new units, run K met every clock on all four seeds, `core_clk` 126.9 to 145.3 MHz against 120 |
| units timed alone, a third above their clocks | engine 171.2 MHz against 160 and link receiver 198.3 MHz against 187 (met), tracker 180.2 to 193.2 MHz against 160 (met), SDRAM controller 188.6 to 206.7 MHz against 213 (missed), template fit 88.6 to 100.4 MHz in `fit_clk` against 107 and 150.3 MHz on the request side against 160 (missed, `runs/ooc-fit.md`) |
| time and quality, event builder with results latency buffer and derandomizer, UDP protocol with sessions, MAC status packet, flash updater, boot control | not built |

## Known issues

1. The whole design as landed does not meet timing and has no routed
   result. At commit e649640 (run M) the four seeds were placed with
   `core_clk` estimated at 66 to 72 MHz, `fit_clk` at 53 to 62 MHz and two
   link clocks near 100 MHz against 140, and routing was stopped after
   about 59 minutes of router1 with 129,696 overused arcs left on the best
   seed (149,000 to 154,000 on the others). Router2 on seeds 1 and 11 went
   from 55,714 and 60,032 overused wires at its fourth iteration to 67,201
   and 74,326 at its ninth and tenth, so it did not converge either. Run
   L on the larger fit of commit 98a246b was stopped in the same way. The placement is crowded around the links and the fit: the
   template fit is five times its LUT budget (known issue 2), and the
   link receivers and the normalizer are over theirs (known issue 11).
   Run K, before the new units, met every clock on four seeds with a
   `core_clk` margin of 5.8 to 21.1 %, against the third that the unit
   runs aim at.
2. The template fit synthesizes to 24,874 LUT (LUT4 plus two per carry
   cell, in the synthesis of the whole design at commit e649640), 14
   DP16KD and 34 MULT18X18D against the budget's 5,000, 9 and 32, which
   takes the whole design to 54,252 LUT (65% of the device, budget
   47,900). Most of the LUTs lie in the two loop pipelines, the per-window
   result lanes and their totals, the four 24-to-1 operand multiplexers of
   the fit domain, and the queue and slot selection of the request side
   (`runs/ooc-fit.md`). The weights table needs 11 DP16KD because each
   pipeline reads a 189-bit row every cycle, and the time step needs two
   multipliers per pipeline for the 28-bit B times the 17-bit reciprocal.
3. The template fit misses its out-of-context targets: the fit domain
   reaches 88.6 to 100.4 MHz against 107 (limited by the path from the
   stage-1 registers through a product multiplier into the first adder
   level), and the request side 150.3 MHz against 160 (the count of new
   requests in phase 0). The 12.5 ns transfers between `core_clk` and
   `fit_clk` are not timed by any run.
4. The SDRAM controller misses its out-of-context target of 213 MHz,
   reaching 188.6 to 206.7 MHz on seeds 1 to 3 (`runs/ooc-sdram.md`),
   limited by the host address into the read-ready logic and the refresh
   request into the chip select. The controller adds two quiet cycles to
   every row change and picks its requester from the flags of the cycle
   before, for timing; the Murphi model does not carry these two cycle
   details.
5. Not built, with their ports tied off: time and quality, the event
   builder with the results latency buffer and the derandomizer, the UDP
   register protocol with sessions, the MAC status packet of DR-5, the
   flash updater and boot control. The weight loader checksums the b, g,
   g′, α and β words of a bin but stores them nowhere until their tables
   exist, loads train position 0 only, and its derandomizer guard input is
   tied to zero. The `l1a` input serves only the freeze of the raw-sample
   buffer.
6. Registers are reached over raw Ethernet frames (`doc/interface.rst`),
   not the UDP protocol with sessions that the Murphi model checks.
7. The bank plan departs from the architecture (links 0 and 1 in bank 6,
   link 2 in bank 3) because nextpnr-ecp5 0.11 binds each CLKDIVF to the
   edge clock of the same index (`runs/pnr-first.md`).
8. The board testbench shortens the relock wait to 10 µs and the PLL lock
   time to 20 µs. The 1 ms wait and the 15 ms lock time are not simulated.
   The PLL lock time is an assumed figure. Case dr6 simulates its 2 ms
   stop in full.
9. The ECP5 primitive latencies in the simulation models (IDDRX2F, ODDRX2F,
   DELAYF taps, DP16KD) and the SDRAM interface timing budget (output and
   input delays, board flight, device figures, `READ_DELAY` 8) are assumed
   figures. The exact 16 crossings at the pins rests on the first, and the
   SDRAM read capture on the second. The fit's hand-over into the tower
   sum rests on the ODDRX2F latency (DR-30).
10. The model's fit recovers pulses only up to about 2.7 times the clip
    energy, where a pulse still has two rising samples, and the tower takes
    the fitted energy saturated to 20 bits, so a fitted pulse above
    524,287 units enters 12.6% low at twice the clip energy (DR-24). The
    judged range ends at the 20-bit amplitude.
11. The link receiver uses about 1,900 LUTs per link and the normalizer
    about 4,900 against the requirements' estimates of 1,200 and 3,000.
12. Planted fault 3 (clock monitor, partial first period) is listed as
    equivalent under the specification and is not planted.
13. Hold is taken as met when nextpnr completes routing and prints no hold
    violation. nextpnr's hold analysis for ECP5 was not checked further.
14. The clock crossings of the link FIFO, the register handshake, the
    SDRAM FIFOs and handshakes and the `core_clk` to `fit_clk` transfers
    are synchronized or phase-scheduled, but their routed delays are not
    bounded by a constraint, because nextpnr-ecp5 has no working
    false-path or maximum-delay constraint.
15. Coverage of the RTL lines by the testbench, a smoke test on the
    synthesized netlist and a four-state run showing no unknown control
    output after reset are not done. Of the full-length rate runs only the
    SDRAM run exists. The board cases run in Icarus only in
    `make board-sim-all`, outside CI, because one case takes Icarus 12 to
    16 minutes; of the cases added in this release only link_hold and
    rst_sdram were run in Icarus.
16. The calibrated arrival phase of each link (`LINK_CAL_PHASE`) is a
    configuration register. It survives every relock but not a power
    cycle, until the flash updater can keep it.
17. The output link pauses for up to 0.4 µs while its edge clock moves
    between the PLLs through ECLKBRIDGECS. The lanes stay at a fixed level
    during the pause, and after it the word boundary is sometimes two bits
    (one `ol_clk` period) later than before, so a receiver must find it
    again. Cases dr8, relock, dr17 and dr6 check that the clock-lost frame
    is back within 10 µs of the last bunch-clock edge (0.72 µs at most) and
    is held until the bunch PLL has locked again.
18. The read in the first cycle after a link hold (`link_hold` case) is
    found by measurement: the hold count is corrected from request to
    request, and the case needed 7, 3 and 4 requests for links 0, 1 and 2.
19. Open findings of the review of the new units: DR-24, DR-27 (`fit_rst`
    alone still assigns launch slots), DR-29, DR-30 and DR-32
    (`doc/design_review.rst`).
20. The fit's request side drops a new request of a channel that still has
    a request in the deferred queue (counted in `FIT_DROPPED`), a rule the
    budgets manual does not have. No unit case makes a channel request
    again while its queued entry is pending, or right after its entry took
    an offset-2 slot, and two faults planted there were caught only by a
    comparison test that is not committed. The fit table write port and
    the order of late-fit entries are checked only by tests outside the
    repository.
21. The tracker model does not time the serial forming of STAT, so it
    keeps a period that ends within P + 66 cycles before a loss reset,
    which the board drops; the bin testbench keeps its loss reset away
    from period ends. The `TRACKER_PERIOD` limit of 23 is checked in the
    model only. The tracker runs use steady deposit rates; a host must
    derive thresholds for its real bunch pattern.
22. SDRAM host transfers take up to 135 µs for 128 words during a bin
    load, because each host word waits behind the capture words fenced
    ahead of it. The worst capture FIFO fill (43 entries) comes from one
    run, not from a proof of the bound.
23. `make model-variants`: the register-protocol variants no_session_id
    and shared_session sometimes report a different assertion first, so
    the target can fail on them although the broken model is caught.
24. In the board testbench the SDRAM model counts two violations from a
    1.1 ns `sd_clk` pulse 13 ns before `sdram_rst` ends, when the local PLL
    model moves to its locked phase. They are reported but do not fail a
    case, because data sheets require a stable clock only from the start
    of the power-up wait. Whether the ECP5 PLL output glitches at lock is
    not known. dr11 compares no towers after its weight load, because the
    library's weights differ from the configured ones, and rst_fit does
    not judge the fit counters or the flagged towers during the reset.
25. A register decode stage in `board_top` that removed the decode from
    the worst `core_clk` paths of run K made the board cases raw, dr17 and
    dr11 fail (RAW_SAMPLE answers fell outside the master's window) and
    was taken out again. The place-and-route runs of commit e649640 carry
    it.
26. `make model-tables` still writes the stationary bin thresholds
    (`bins.txt`), which assume pileup in every crossing; the thresholds
    that the tracker needs for a bunch pattern come from
    `tracker.expected_statistic` (`make model-stats-bins`).
27. The multiplier wrapper of the fit repeats most of the engine's, the
    unit testbenches each carry their own copy of the shared clock grid,
    and the planted-fault scripts of the fit, the bins and the SDRAM unit
    match exact RTL lines, so a rewritten line makes them fail until their
    text is updated. The DP16KD black box for synthesis sits in
    `rtl/sdram/sdram_ram.sv` rather than in `rtl/primitives_bb.sv`.
