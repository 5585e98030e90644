# Calorimeter back-end board

SystemVerilog image of a 24-channel liquid-argon calorimeter back-end board
on the LFE5U-85F, speed grade 8, CABGA554. The board receives three
560 Mb/s front-end links, computes every channel's energy in every 40 MHz
crossing with a Wiener filter banked by channel, gain and luminosity bin,
and sends six-channel tower sums on a four-lane output link exactly 16
crossings after a window's last sample reached the pins. The specification
is in `doc/` (start at `doc/design.rst`).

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
| `make synth-check` | synthesis with `synth_ecp5`, per-unit utilization, nextpnr pack | yes |
| `make pins-check`, `make flow-selftest` | pin plan against the package data, flow scripts on bad inputs | yes |
| `make model-test` | pytest of the NumPy model | yes |
| `make core-unit core-mutants link-unit clocks-unit` | unit testbenches and their planted faults | yes |
| `make board-sim-selftest board-sim` | board testbench against the model's vectors, in Verilator | yes |
| `make planted-faults` | faults drawn into the RTL and the pin table, each must be caught | yes |
| `make vectors` | writes the test vectors of `tests/cases/` into `build/vectors/` | |
| `make model-stats` | the two statistical results of the model | no |
| `make model` | Murphi models of the register protocol and the SDRAM pipeline (rumur) | no |
| `make pnr`, `make pnr-seeds`, `make full` | full-size place and route, four seeds, every result | no |
| `make ooc-engine`, `make ooc-core`, `make ooc-link` | out-of-context timing of one unit | no |

Build outputs go to `build/`, which is never committed.

## Status

Place-and-route figures come from commit 08f6820 (`runs/pnr-full.md`), and
later commits changed no file under `rtl/` or `constraints/`. Simulation
figures come from the landing commit's CI run unless a line names another.

| Requirement | Status |
| --- | --- |
| every port with its pin, bank and I/O standard | met, `doc/pins.rst`, checked in CI |
| main data path at full width (3 links, 24 channels, 8 engines, 48 coefficient RAMs, 96 multipliers, towers, output link) | built, 23,202 LUTs, 61 DP16KD, 96 MULT18X18D after synthesis, with the 512-crossing raw-sample buffer |
| latency exactly 16 crossings at the pins, also after a reset and a relock | met in simulation, every compared word in every board case |
| clock-lost frame at the output pins within 10 µs | met in simulation, 0.20 µs after the last bunch clock edge (board case dr8 in the CI run of commit 8d7abc4) |
| relock and resume without host action | met in simulation with a shortened relock wait (10 µs instead of 1 ms) and PLL lock time |
| DR-1, DR-7, DR-8, DR-10 board cases | pass |
| each clock domain reset alone in traffic | pass for core, link, Ethernet, fit and SDRAM domains |
| model: fixed-point resolution within 2% of double precision, every bin | met, worst ratio 1.00056 (commit 5362e84, `runs/model-statistics.md`) |
| model: clipped pulses with three clean samples to 2% rms | met on the judged range, worst 0.208% (commit 5362e84) |
| Murphi models of the register protocol and the SDRAM pipeline | pass, nine broken variants caught (`runs/murphi.md`) |
| every clock met in place and route, hold too | met on the committed seed and on all three others, `core_clk` 120.1 to 131.7 MHz against 120 |
| engine and link receiver timed alone, a third above their clocks | met, engine 171.2 MHz against 160 (commit 85a208e, `runs/ooc-engine.md`), link 198.3 MHz against 187 (`runs/ooc-link.md`) |
| template fit, time and quality, event builder, SDRAM, UDP protocol, flash updater, covariance tracker | not built |

## Known issues

1. The `core_clk` margin in the full place and route is 0.1 % on seed 11
   and 7 to 10 % on the other three seeds, far less than the third that
   the unit-level runs aim at, and the units not yet built will take some
   of it. The worst paths are the register read selects and the
   normalizer's peak-gain selection (`runs/pnr-full.md`).
2. The template fit is not built. Clipped windows set the tower flag and
   carry the filter's amplitude. The cycle budget and the context count
   are specified in `doc/budgets.rst` but not checked by RTL.
3. Not built, with their ports tied off: the time, quality and event
   builder with the results latency buffer and the derandomizer, the
   covariance tracker and
   automatic bin choice, the SDRAM controller with capture ring and weight
   loader, the UDP register protocol with sessions, the MAC status packet
   of DR-5, the flash updater and boot control. The `l1a` input serves
   only the freeze of the raw-sample buffer until the event builder
   exists.
4. Registers are reached over raw Ethernet frames (`doc/interface.rst`),
   not the UDP protocol with sessions that the Murphi model checks.
5. The bank plan departs from the architecture (links 0 and 1 in bank 6,
   link 2 in bank 3) because nextpnr-ecp5 0.11 binds each CLKDIVF to the
   edge clock of the same index (`runs/pnr-first.md`).
6. The board testbench shortens the relock wait to 10 µs and the PLL lock
   time to 20 µs. The 1 ms wait and the 15 ms lock time are not simulated.
   The PLL lock time is an assumed figure.
7. DR-6 is covered only in part: the board case stops the bunch clock for
   20 µs with bank 0 active, not 2 ms with bank 1.
8. A link domain cannot be reset alone from the testbench without forcing
   a signal inside `link_rx`. `link_hold` forced at `u_clocks` holds all
   three links.
9. The ECP5 primitive latencies in the simulation models (IDDRX2F, ODDRX2F,
   DELAYF taps) are assumed figures. The exact 16 crossings at the pins
   rests on them.
10. The model's fit recovers pulses only up to about 2.7 times the clip
    energy, where a pulse still has two rising samples. Above that, 55% of
    pulses in the extended range (up to five times the clip energy, above
    the 20-bit amplitude) are not fitted. The judged range ends at the
    20-bit amplitude.
11. The link receiver uses about 1,900 LUTs per link against the
    requirements' estimate of 1,200.
12. The normalizer uses about 4,900 LUTs against the requirements'
    estimate of 3,000 for the normalizer and the latency buffer together.
13. Planted fault 3 (clock monitor, partial first period) is listed as
    equivalent under the specification and is not planted.
14. Hold is taken as met when nextpnr completes routing and prints no hold
    violation. nextpnr's hold analysis for ECP5 was not checked further.
15. The clock crossings of the link FIFO and the register handshake are
    synchronized, but their routed delays are not bounded by a constraint,
    because nextpnr-ecp5 has no working false-path or maximum-delay
    constraint.
16. Coverage of the RTL lines by the testbench, a smoke test on the
    synthesized netlist, a four-state run showing no unknown control
    output after reset, and full-length Verilator rate runs are not done.
    The board cases run in Icarus only in `make board-sim-all`, outside CI,
    because one case takes Icarus about 12 minutes since the multipliers
    became DSP primitives.
17. The calibrated arrival phase of each link (`LINK_CAL_PHASE`) is a
    configuration register. It survives every relock but not a power
    cycle, until the flash updater can keep it.
18. The template fit's start-time table needs one DP16KD more than the
    block RAM budget in `doc/budgets.rst` gives the fit (10 rather than 9).
19. The arrival-phase unwrap (DR-17) is checked in the link unit
    testbench only. No board case puts a link's arrival at a crossing
    boundary.
20. The delay line before the tower merge is 14 `core_clk` cycles rather
    than the 18 that the latency budget plans, because the engine
    pipeline and the tower sum take 4 cycles more, so the template fit
    will have 4 cycles less slack.
21. The output link pauses for 0.36 µs (board case dr8) while its edge
    clock is stopped and moved from the bunch PLL to the local PLL
    through ECLKBRIDGECS. The clock-lost frame leaves the pins 0.20 µs
    after the last bunch clock edge and the link runs on from the local
    PLL, but the link is not free of gaps.
22. `RAW_SAMPLE` reads, which answer two cycles after the other core
    registers, are checked in the core unit testbench only. No board case
    reads the raw-sample buffer through the register frames.
23. At board level the register access after a forced core reset reaches
    the bus about 0.6 µs after the release, after its request frame, not
    in the first cycle. The first-cycle access after each reset is checked
    in the unit testbenches of the link receiver, the register path and
    the board registers.
