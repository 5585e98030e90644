# SDRAM rate with capture, a bin load and host block reads

`make sdram-rate` builds `tb/unit/sdram_unit_tb.sv` with the SDRAM unit and
the SDRAM model in Verilator 5.046 and runs it with `+scenario=rate`. After
initialization and a few host accesses, capture starts at full rate, the
loader reads all 13,250 words of bin 1 with `load_word_ready` held high, and
the host reads 128-word blocks of bin 2 back to back until one orbit (3,564
crossings) has passed and the load has ended. `sdram_clk` runs 100 ppm slow
against 160 MHz. The run was made on commit 6e07cfa with the SDRAM unit and
testbench of this landing, and took 0.6 s after an 11 s build.

    RATE orbit window 514.4 us, 82311 sdram_clk cycles, 41472 writes, 13762 reads, 0.6710 words per cycle
    RATE load window 82042 sdram_clk cycles, 41338 writes, 13762 reads, 0.6716 words per cycle
    RATE bin load of 13250 words in 500.8 us
    RATE host words read 868, slowest 128-word transfer 136.6 us
    RATE worst capture FIFO fill 46 entries
    rate run: 41192 ring words and 81 records checked, worst capture FIFO fill 46

The same scenario in Icarus 13 (`vvp -n build/sdram-tb/unit.vvp
+scenario=rate`, 21 s) gives the same figures and passes every check.

| Figure | Derived | Measured | Budget |
|---|---|---|---|
| useful words per `sdram_clk` cycle during the load | 0.667 | 0.672 | 0.70 |
| loader rate | 26.7 M words/s | 26.5 M words/s | 31.4 M words/s with the host |
| bin load of 13,250 words | 497 µs | 501 µs | 420 µs |
| 128-word host transfer during the load | about 100 µs | 75 µs mean, 137 µs worst | about 30 µs |
| worst capture FIFO fill | 40 to 48 entries | 46 entries (92 words) | 83 words |

Capture keeps its rate. No pair is dropped, every ring word and record
matches the link inputs, and the FIFO never holds more than 46 of its 512
entries. The loader and the host get less than the budget gives them. The
loader outranks capture below `URGENT`, so the FIFO level stays at about 64
words and the bus turns from read to write every 12 cycles or so, with
four idle cycles each time. This caps the efficiency at two thirds. Every
host word is fenced behind the capture words queued at its acceptance,
about 64 words that drain at half a word per cycle, so a host word takes
about 0.8 µs while the loader runs. The worst fill exceeds the 83 words of
the protocol chapter, which counts the device figures only, because the
controller's quiet cycles and the timestamp records lengthen the longest
wait.

The Verilator run ends in FAIL although every data check passes. The model
reports a LOAD MODE REGISTER with CAS latency code 0 at the first `sd_clk`
edge (7.55 ns), inside the power-up wait. The output registers of the
command pins power up at 0 and take their reset value only at the first
`sdram_clk` edge, so with CKE high the device sees `cs_n`, `ras_n`, `cas_n`
and `we_n` low at its first edge. Icarus shows these pins as unknown at that
edge, which the model ignores until the pins are first known, so the Icarus
runs pass. A copy of the controller with `cmd_cs_n` given a power-up value
of 1 passes the same run with the same figures (0.6717 words per cycle,
501 µs, worst fill 45 entries).

| Run | Model violations | Result |
|---|---|---|
| Verilator, controller as landed | 3, all at 7.55 ns | FAIL |
| Verilator, `cmd_cs_n` powering up at 1 (copy only) | 0 | PASS |
| Icarus, controller as landed | 0 | PASS |

Not checked here: the bus turn-around and the read window with board
delays, which the unit testbench covers in Icarus because two-state values
can show neither contention nor the unknown read window. The rate run
holds `load_word_ready` high, while the CI runs drop it a quarter of the
time. A host write into the bin that the loader is reading is not run, as
its outcome is free.
