# SDRAM rate with capture, a bin load and host block reads

`make sdram-rate` builds `tb/unit/sdram_unit_tb.sv` with the SDRAM unit and
the SDRAM model in Verilator 5.046 and runs it with `+scenario=rate`. After
initialization and a few host accesses, capture starts at full rate, the
loader reads all 13,250 words of bin 1 with `load_word_ready` held high, and
the host reads 128-word blocks of bin 2 back to back until one orbit (3,564
crossings) has passed and the load has ended. `sdram_clk` runs 100 ppm slow
against 160 MHz. The target fails unless the load window reaches 0.70 useful
words per cycle and the bin load ends within 420 µs. The runs were made on
commit 6e07cfa with the SDRAM unit of this landing, each in 0.2 s after an
11 s build.

## Single urgent threshold

The first full-length run passed every data check but reached 0.672 words
per cycle, and the bin load took 501 µs against the 420 µs of the budget:

    RATE load window 81986 sdram_clk cycles, 41310 writes, 13762 reads, 0.6717 words per cycle
    RATE bin load of 13250 words in 500.5 us
    sdram-rate: FAIL, 0.6717 words per cycle, below 0.70

The loader outranked capture below `URGENT`, so the capture FIFO stayed at
about 64 words. Each time the level fell one word below, the loader took
the bus for about two reads, and the next write waited for the read to
write timer. The bus turned round every 12 cycles or so with four idle
cycles each time, which caps the efficiency at two thirds.

## Urgent state with a release level

Capture now stays urgent from `URGENT` (64 words) until the FIFO holds
fewer than `RELEASE` (32 words). A command trace of 4,000 cycles in the
middle of the load shows 23 periods of about 174 cycles, each an urgent
burst of about 88 writes and about 51 loader reads, with 29 idle cycles
(the turnaround, one host word on another row of the loader's bank, which
closes and reopens both rows, and the share of refresh and row changes).

    RATE load window 48850 sdram_clk cycles, 24611 writes, 13634 reads, 0.7829 words per cycle
    RATE bin load of 13250 words in 279.9 us
    RATE host words read 740, slowest 128-word transfer 135.4 us
    RATE worst capture FIFO fill 43 entries
    sdram-rate: 0.7829 words per cycle, bin load 279.9 us

The release level was chosen from four runs of the same scenario on a copy
of the ports. A lower release lengthens the period, which helps the loader
and slows host words by the same ratio, and a release of 0 never ends the
urgent state.

| `RELEASE` (words) | Words per cycle | Bin load | Slowest 128-word host transfer | Worst fill (entries) |
|---|---|---|---|---|
| single threshold (before) | 0.672 | 500.5 µs | 136.6 µs | 45 |
| 48 | 0.768 | 300.5 µs | 136.9 µs | 41 |
| 32 (chosen) | 0.778 | 290.7 µs | 128.4 µs | 39 |
| 16 | 0.820 | 248.6 µs | 183.6 µs | 40 |
| 0 | host transfer did not end within 300 µs | | | |

The chosen run above was repeated after the level comparison moved one
register stage ahead for timing, which gives the figures of the final
logic:

| Figure | Derived | Before | After | Budget |
|---|---|---|---|---|
| useful words per `sdram_clk` cycle during the load | 0.75 | 0.672 | 0.783 | 0.70 |
| loader rate | 44 M words/s | 26.5 M words/s | 47.3 M words/s | 31.4 M words/s with the host |
| bin load of 13,250 words | 300 µs | 501 µs | 280 µs | 420 µs |
| slowest 128-word host transfer during the load | about 130 µs | 137 µs | 135 µs | |
| worst capture FIFO fill | at most 49 entries | 45 entries | 43 entries | 512 entries |

The derivation is in the protocols chapter (Bus efficiency). Capture keeps
its rate in every run, no pair is dropped, and every ring word and record
matches the link inputs. The targets check was seen to fail on the single
threshold (above), with the bin load limit set to 200 µs (`bin load 279.9
us, above 200`), and on a log without the rate lines.

Not checked here: the bus turn-around and the read window with board
delays, which the unit testbench covers in Icarus. The rate run holds
`load_word_ready` high, while the CI runs drop it a quarter of the time. A
host write into the bin that the loader is reading is not run, as its
outcome is free. Host reads of the ring during a load are fenced in the
same way but were not timed.
