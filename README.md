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
channels. Registers are reached over gigabit Ethernet with a UDP protocol
in sessions, and a flash updater with boot control keeps a golden and an
update image. The specification is in `doc/` (start at `doc/design.rst`).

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
| `make eth-unit`, `make session-unit`, `make hostlink-unit hostlink-mutants` | Ethernet unit, session unit, and the two together from the RGMII pins to the register buses with the UDP host model, planted faults | yes |
| `make events-unit events-mutants`, `make accept-unit accept-mutants` | event unit against the model's event stream, its independent testbench, planted faults | yes |
| `make flash-model-check flash-unit flashboot-unit` | SPI flash model with planted violations, flash updater and boot control with the model | yes |
| `make board-sim-selftest board-sim` | board testbench against the model's vectors, in Verilator | yes |
| `make planted-faults` | faults drawn into the RTL and the pin table, each must be caught | yes |
| `make vectors` | writes the test vectors of `tests/cases/` into `build/vectors/` | |
| `make fit-tables` | writes the power-up contents of the fit tables, `rtl/fit/*.mem`, from the model | no |
| `make model-stats`, `make model-stats-bins` | the two statistical results of the model, the tracker's statistic, thresholds and bin choice | no |
| `make model`, `make model-variants` | Murphi models of the register protocol and the SDRAM pipeline (rumur), and their broken variants | no |
| `make sdram-rate` | full-length capture run with a bin load and host reads, SDRAM efficiency and worst FIFO fill | no |
| `make board-sim-faults` | planted faults of the board cases, each must fail its case | no |
| `make pnr`, `make pnr-seeds`, `make full` | full-size place and route, four seeds side by side with one thread each, and `full` every result from a removed `build/flow/` | no |
| `make ooc-engine`, `make ooc-core`, `make ooc-link`, `make ooc-fit`, `make ooc-fit-request`, `make ooc-tracker`, `make ooc-sdram`, `make ooc-eth`, `make ooc-session`, `make ooc-events` | out-of-context timing of one unit | no |
| `make session-model` | Murphi model of the register protocol with the session-table rules, at reduced size, and its three broken variants | no |
| `make bitstreams` | golden and update bitstreams with their boot addresses and the flash layout, from a routed design | no |

Build outputs go to `build/`, which is never committed.

## Status

No routed place-and-route result exists for the design since the template
fit was added. The last run, run N (commit 486ba49, before the Ethernet,
session and flash units entered `board_top`), was placed on four seeds and
did not finish routing (`runs/pnr-full.md`). The last routed figures are
those of run K (commit 6e07cfa). Simulation figures come from the landing
commit's CI run unless a line names another.

| Requirement | Status |
| --- | --- |
| every port with its pin, bank and I/O standard | met, `doc/pins.rst`, checked in CI |
| main data path at full width (3 links, 24 channels, 8 engines, 48 coefficient RAMs, 96 multipliers, towers, output link) | built |
| template fit (two loop pipelines of seven contexts, launch rule, deferred queue, late-fit table) | built, bit for bit with the model (`make fit-unit`); 17,693 LUT against a budget of 5,000 in the synthesis of run N (known issue 2) |
| covariance tracker, automatic bin choice, weight loader with checksum and the DR-13 guard | built; at board level the tracker's move, the load from the SDRAM library and the swap in the gap give towers bit for bit with the model (board case bin_auto) |
| SDRAM controller, capture ring with timestamp records and freeze, host access, loader port | built, every ring word, record and freeze field checked in `make sdram-check` |
| SDRAM efficiency with capture, a bin load and host reads at once | 0.783 useful words per cycle against 0.70, a bin loads in 280 µs against the budget's 420 µs, worst capture FIFO fill 43 of 511 entries (`make sdram-rate`, `runs/sdram-rate.md`, earlier commit) |
| Ethernet: RGMII at 1 Gb/s, ARP, IPv4, ICMP echo, UDP, MDIO | built in `board_top`, `make eth-unit` and `make hostlink-unit`; every frame received with the PHY's receive data valid only 1.2 ns either side of each clock edge, for a clock insertion d of 1.5, 2.25 and 3.0 ns (`make eth-unit`); the receive budget closes over the assumed range of d with 0.05 ns at either end (known issue 35) |
| register protocol with sessions (DR-4, DR-19, DR-20) | built in `board_top`; each Murphi counterexample, loss, copies, reordering, two hosts, a full table, core reset and a stopped `core_clk` pass in `make hostlink-unit`; every board case reaches the registers over UDP |
| clock-loss status packet (DR-5) | built; status SFD 274 ns after the clock-loss edge in `eth_clk` against the derived 290 ns, frame in flight cut and resent, and every table entry served within 2.46 µs when a session host has been pushed out of the ARP cache (`make hostlink-unit`, case status_arp); a `clock_lost` still high when `eth_rst` ends counted as one loss in the `STATUS` loss count (case lost_at_release); the board case from the bunch-clock pins is not written |
| flash updater, golden region, calibration at power-up, boot control (DR-12) | built in `board_top`; unit cases with the SPI flash model (`make flash-unit flashboot-unit`); the board case dr12_boot is not written |
| time and quality, results buffer, derandomizer, event builder, event shipper (DR-3, DR-13) | built in `board_top`, bit for bit with the model's event stream alone (`make events-unit accept-unit`, the DR-3 burst at latency 493) and at board level in case events (two events of the smoke vectors over UDP); the fit results do not reach the events (known issue 5) |
| latency exactly 16 crossings at the pins, also after a reset and a relock | met in simulation, every compared word in every board case, in dr17 over six relocks with link 0 uncalibrated 1.5 ns before a bunch-clock edge, and in `make link-unit` for last bits centred 0.9 to 2.8 ns before and 0.9 to 2.0 ns after an edge, without calibration, over resets and relocks |
| clock-lost frame at the output pins within 10 µs | met in simulation, 0.20 µs after the last bunch clock edge, and re-found within 0.72 µs after the edge-clock switch (board cases dr8, relock, dr17, dr6) |
| relock and resume without host action | met in simulation with a shortened relock wait (10 µs instead of 1 ms) and PLL lock time; dr6 and dr6_loaded stop the bunch clock for 2 ms with bank 1 active, dr6_loaded with a bin loaded by the weight loader |
| board cases | 24 board cases in Verilator pass in CI, among them dr1, dr2, dr6, dr7, dr8, dr10, dr11, dr17, dr18, bin_auto, dr6_loaded, events, second_stop (the output word boundary across repeated stops at the relock) and crossing_labels (one crossing number in events, fit registers and capture) |
| each clock domain reset alone in traffic | pass for core, each link alone (`LINK_CTRL` bit 3), Ethernet, fit and SDRAM domains at board level, and the Ethernet receive domain in `make hostlink-unit` |
| model: fixed-point resolution within 2% of double precision, every bin | met, worst ratio 1.00056, and 1.00074 with the tracker's own bin choice (commit fb532ab, `runs/model-statistics.md`) |
| model: clipped pulses with three clean samples to 2% rms | met on the judged range, worst 0.208% (commit fb532ab) |
| Murphi models of the register protocol and the SDRAM pipeline | pass, with the session-table rules in a reduced model and thirteen broken variants caught (`runs/murphi.md`) |
| every clock met in place and route, hold too | not met: run N placed the design of commit 486ba49 on four seeds with `core_clk` estimated at 63.8 to 70.9 MHz and `fit_clk` at 53.0 to 55.7 MHz, and neither router1 nor router2 finished routing (known issue 1) |
| units timed alone, a third above their clocks | engine, link receiver, tracker, template fit in `fit_clk` (107.7 to 112.2 MHz against 107), Ethernet unit (173.4 to 186.4 MHz against 166.7, commit 19bf72b, `runs/ooc-eth.md`) and session unit (170.0 to 181.7 MHz) met; SDRAM controller 188.6 to 206.7 MHz against 213, fit request side 133.6 to 135.0 MHz against 160 and event unit 124.0 to 131.3 MHz against 160 missed |

## Known issues

1. The design does not meet timing and has no routed result since the
   template fit was added. Run N (commit 486ba49, 47,110 LUT, 56 % of the
   device) placed four seeds with `core_clk` estimated at 63.8 to 70.9 MHz,
   `fit_clk` at 53.0 to 55.7 MHz and the clocks of links 0 and 2 at 113.7
   to 155.1 MHz against 140. Router1 still had 125,331 to
   189,310 arcs to route when it was stopped (after 136 minutes on seeds 1
   and 11), router2 diverged after
   its fifth iteration on two seeds, and a lower placement density and
   wide-LUT synthesis changed nothing (`runs/pnr-full.md`). Runs L, M
   and N with the fit at 29,708, 24,874 and 17,693 LUT and two routers
   have all missed, so the cause is the routing demand
   around the links and the fit rather than the fit's LUT count alone. The
   best routed result remains run K, before the new units, which met every
   clock on four seeds with `core_clk` at 126.9 to 145.3 MHz. The Ethernet,
   session, flash and event units entered `board_top` after run N, which
   takes the design to 66,748 LUT (80 %) in the synthesis of this
   landing's CI run, and were not placed.
2. The template fit synthesizes to 17,693 LUT (run N), 14 DP16KD and 34
   MULT18X18D against the budget's 5,000, 9 and 32. The four operand
   records of 77 bits, taken at one fit phase 1 edge from 24 channels, are
   5,480 LUT4 of it and cannot shrink without relaxing the boundary
   transfer rule of the budgets manual. The weights table needs 11 DP16KD
   for its 189-bit row, and the time step two multipliers per pipeline.
3. The template fit meets 107 MHz out of context in `fit_clk` (107.7 to
   112.2 MHz on seeds 1 to 3), but the request side reaches only 133.6 to
   135.0 MHz against 160, and about 120 MHz when every input is
   registered, because the phase 0 path from the link word to the request
   count has no margin over `core_clk`. The 12.5 ns transfers between
   `core_clk` and `fit_clk` are not timed by any run (`runs/ooc-fit.md`).
4. The SDRAM controller misses its out-of-context target of 213 MHz,
   reaching 188.6 to 206.7 MHz on seeds 1 to 3 (`runs/ooc-sdram.md`),
   limited by the host address into the read-ready logic and the refresh
   request into the chip select. The controller adds two quiet cycles to
   every row change and picks its requester from the flags of the cycle
   before, for timing; the Murphi model does not carry these two cycle
   details.
5. The event unit (results buffer, derandomizer, time and quality, event
   builder, event FIFO and shipper) is in `board_top`, but the fit results
   do not reach it, because they carry no target window and up to four
   arrive per crossing, so a clipped window always reports 524,287. The
   board case events compares only the two events of the smoke vectors
   (no overflow, no clipped window, no bank 1, the busy bit never set),
   takes about 5 minutes, and aligns the timestamps by one common offset.
   The shipper's flush time is fixed at 1,250 cycles and its counters have
   no register, and its power-up reset needs `eth_clk` running during
   `rst_cfg`. core_top_tb now drains the event FIFO and sends an L1A every
   97 crossings instead of 17. The unit synthesizes to 10,798 LUT and 6
   MULT18X18D against 5,000 and 4, which takes the design to 66,748 LUT
   (80 % of the device). It keeps its own 10-DP16KD sample buffer,
   because `raw_buffer` stops while the host has frozen it, takes a fixed 75 crossings per event, gives 494 and not 493
   as the longest L1A latency by its own arithmetic, and misses its
   out-of-context target (124.0 to 131.3 MHz against 160). The board cases
   dr3_accept_burst, dr5_eth_flag from the bunch-clock pins, dr12_boot,
   dr13_swap_accepts, dr20_stale_open, dr4_register_faults, DR-19 over UDP
   and flash over UDP exist only as unit cases (`make hostlink-unit`,
   `make accept-unit`, `make flashboot-unit`), not as board cases, and the
   full-length 200 kHz Ethernet run is not done.
6. The Ethernet unit (6,426 LUT in the synthesis of `board_top`), the
   session unit (4,914) and the flash unit (1,036) together are more than
   twice the 5,500 LUT that the size estimate gives to the MAC, the UDP
   registers, the flash updater and the clock monitor. Most of the
   Ethernet unit's flip-flops hold 238-bit job descriptors and 336-bit
   headers.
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
    SDRAM FIFOs and handshakes, the Ethernet frame buffer, the session
    bridge, the flash calibration and the `core_clk` to `fit_clk` transfers
    are synchronized or phase-scheduled, but their routed delays are not
    bounded by a constraint, because nextpnr-ecp5 has no working
    false-path or maximum-delay constraint.
15. Coverage of the RTL lines by the testbench, a smoke test on the
    synthesized netlist and a four-state run showing no unknown control
    output after reset are not done. Of the full-length rate runs only the
    SDRAM run exists. The board cases run in Icarus only in
    `make board-sim-all`, outside CI, because one case takes Icarus 12 to
    16 minutes. bin_auto and dr6_loaded passed in Icarus before the
    registers moved to UDP, and no case has been run in Icarus since.
16. Each link takes its calibrated arrival phase from a flash sector once
   after power-up. The board testbench has no flash model and drives MISO
   high, so this path is checked only in the flash unit cases, and a
   board case that writes the sector, powers up and relocks is not
   written.
17. The output link pauses for up to 0.4 µs while its edge clock moves
    between the PLLs through ECLKBRIDGECS, and at the relock once more for
    0.20 to 0.25 µs while the crossing alignment slips `CLKDIVF`. The
    lanes stay low or at a fixed level during a pause. After the switch
    pause the word boundary can be two bits (one `ol_clk` period) later,
    and after the alignment pause any even number of bits away, so a
    receiver must find it again. Cases dr8, relock, dr17 and dr6 check
    that the clock-lost frame is back within 10 µs of the last bunch-clock
    edge (0.72 µs at most) and is held until the bunch PLL has locked
    again, and second_stop that the boundary moves only across a pause.
18. The read in the first cycle after a link hold (`link_hold` case) is
    found by measurement: the hold count is corrected from request to
    request, and the case needed 7, 3 and 4 requests for links 0, 1 and 2.
19. Open findings of the review: DR-24, DR-27 (`fit_rst` alone still
   assigns launch slots), DR-30 and DR-32 (`doc/design_review.rst`).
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
24. In the board testbench the SDRAM model counts two clock violations
    from a 1.1 ns `sd_clk` pulse 13 ns before `sdram_rst` ends, when the
    local PLL model moves to its locked phase. Clock violations between
    LOCK and the first release of `sdram_rst` are reported but do not fail
    a case, because data sheets require a stable clock only from the start
    of the power-up wait, and the model starts that wait again after them.
    Every other violation fails the case. Whether the ECP5 PLL output
    glitches at lock is not known. dr11 compares no towers after its
    weight load, because the library's weights differ from the configured
    ones, and rst_fit does not judge the fit counters or the flagged towers
    during the reset.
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
   The Ethernet, session and SDRAM units each carry their own wrapper of
   the same 512 × 36 block RAM, and the planted-fault lists of the event,
   host-link and flash testbenches also match exact RTL lines.
28. A register operation into `core_clk` takes about 0.45 µs through the
   session unit and its bridge, four times the raw-frame path it replaced,
   so the 8,000 writes of a board configuration take 3.6 ms. The register
   port takes at least five cycles per word, and a sustained flood fills
   the receive buffer, which counts the frames it drops.
29. The session protocol restarts its ID counter and floor at 1 when the
   FPGA is configured again, so a request that ran before the
   reconfiguration can run again. A write that times out in the bridge can
   still execute when `core_clk` returns. The session-table rules are
   model-checked only at one request per session and one copy, with no
   table smaller than the number of hosts, no wrap and no status
   datagrams.
30. The ARP cache of four entries never ages, so an event destination
   pushed out of it waits for ARP again. An event whose cache entry is
   replaced in the few cycles before its grant is sent to a zero MAC or to
   the MAC of the new entry, because the lookup's hit and its MAC are
   taken in different cycles. IPv4 options are refused, there is no
   gateway, and VLAN-tagged frames are dropped. The block RAMs of the
   Ethernet unit set the output register on both ports for 36-bit reads,
   which our DP16KD model does not distinguish. ARP cache replacement is
   tested only in the host-link case status_arp. A cut in the preamble or
   FCS and sequence-number wrap are not tested.
31. The flash figures (identification 0xEF4018 of a 16 MiB part, 64 KiB
   erase within 2 s, page program within 3 ms) are assumed, the start-up
   check accepts only a 16 MiB part, the PROGRAMN pulse may be shorter than
   the device minimum, no golden jump table is written, and the MISO round
   trip is not timed. A hung update reboots only after about 5 s, and an
   `eth_rst` in a page program can leave a partly written page, so the
   host must read every page back. `make bitstreams` was not run to the
   end, because the design does not route.
32. bin_auto rests on a measured load time of 8,840 crossings (the case
   accepts 8,500 to 9,100), not on a derived bound. The loader receives one
   word every two cycles, about 60 M words/s, within the load budget. The
   fault that swaps at the first filled crossing is caught by two windows
   only, and the model tries the tracker's unknown start count at every
   eighth value. The event quality check is weakly exercised (most records
   of the long unit case saturate Q), and no planted fault covers β.
33. The link calibration and its unwrap are exercised only in the unit
   testbench, which moves the lanes two bit periods through a clock stop
   after calibrating, in both directions. The threshold of the unwrap
   (more than 7) is not probed, a calibration kept through `rst_loss` is
   not exercised in the calibrated case, and no board case writes
   `LINK_CAL_PHASE`, because dr17 keeps its latency with or without
   calibration.
34. The self-test of the board testbench (`make board-sim-selftest`) runs
   against the behavioural `board_ideal`, which has no UDP stack, with the
   raw-frame host `board_rgmii_host` in place of `board_udp_host`. The UDP
   host's own checks are seen to fail only in `make hostlink-mutants`.
35. The RGMII receive budget (Ethernet manual, Interface timing) closes
   over the whole assumed range of the clock's primary-network insertion
   d (1.5 to 3.0 ns) with only 0.05 ns left at either end. The receive
   pads pass a fixed `DELAYG` of 90 taps, 2.25 ns at the assumed 25 ps a
   tap, and any error of that tap figure beyond about 2 % uses up the
   remainder at one end of the range. That the insertion and the taps move
   together with process, voltage and temperature is argued, not shown.
   d is assumed, and no routed figure of the clock path exists. The
   simulation models d as a delay of `rgmii_rx_clk` inside `eth_unit`.
36. The link receiver's placement of the last bit to 0.6 ns (link manual,
   Latency and arrival phase) rests on the primitive models (IDDRX2F
   latency, 25 ps taps, no insertion delay); on the device
   `ARRIVAL_OFFSET` must also absorb the insertion delays of the bit clock
   and the lanes, which are not known, and only 0.27 ns of the half bit is
   left for them. Metastability of the Johnson-count synchronizers is
   argued in that section, not simulated. Nothing checks at elaboration
   that `ARRIVAL_OFFSET` lies within the ±51 ns that the arithmetic allows.
37. The 64-bit crossing count goes from `calo_core` to the event unit and
   to the SDRAM unit without a register stage of its own, and its routed
   delay is not known, because the design has not been placed since it was
   added. The output link's pause relies on `calo_core`'s copy of
   `xphase` following the aligner during `rst_loss`, and its `QUIET` of 4
   cycles leaves two cycles over the assumed one-cycle `ODDRX2F` latency
   of the model.
38. The Ethernet unit testbench sets `rgmii_rx_clk` 60 ppm slow, but
   Icarus rounds its half period to 4.000 ns at the 1 ps precision, so
   the receive clock keeps one phase against `eth_clk` and the receive
   domain crossing is never exercised at a drifting phase there.
39. Icarus 13 gives `$isunknown` of a concatenation as 1 whatever its
   bits, so the SDRAM model's test of known command pins
   (`tb/sdram_model.sv`) never passes under Icarus and unknown command
   pins count as NOP in the Icarus runs of `make sdram-check`. Verilator,
   which runs one unit case of `sdram-check` and every board case, has no
   unknown values, so no run flags unknown SDRAM command pins.
