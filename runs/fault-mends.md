# Runs that found and closed eleven faults

Each fault below was first shown by a testbench case on the design of
commit bf5ce51, then mended, and the same case was run again on the mended
tree. Icarus Verilog 13 ran the unit testbenches and Verilator 5.046 the
board cases. The last column comes from the CI trial of the landing commit
unless it names another run.

## Ethernet transmit after a clock loss

The general transmit slots were held after a clock loss until the status
client had no request left. A status request to a host pushed out of the
four-entry ARP cache waited for an ARP request, which only a general slot
could send, so nothing left the pins until `eth_rst`. The session table now
keeps each host's MAC and the status and reply clients send to it without
address resolution.

| Run | Host-link case status_arp |
|---|---|
| bf5ce51 | no frame after the `clock_lost` edge, 0 of 4 STATUS, no echo, no reply, 9 failures |
| trial: general frames released while the status request is unresolved | each ARP answer pushed out the next host, 4th STATUS 9.33 µs after the edge, beyond 7.2 µs |
| mended (commit 7da1adf) | STATUS SFDs at 276.6, 1,004.6, 1,732.6 and 2,460.6 ns, echo and request answered |

```
FAIL             75422666 status_arp: no frame left the pins within 55 us of the clock_lost edge
PASS hostlink_tb status_arp
```

A reply to a host outside the cache had the same pattern: in a scratch
case it waited 3 ms behind the next register datagram and was dropped.
The scratch case was not kept.

## Link words near a bunch-clock edge

The arrival was measured against the core crossing grid to one `link_clk`
cycle, and the `CLKDIVF` start phase moved it by two bits. A Johnson-count
vernier now places it to 0.6 ns for either start phase (link manual,
Latency and arrival phase).

| Run | Result |
|---|---|
| bf5ce51, link-unit sweeps at D = 3 ns | late crossings from −2.8 to −0.9 ns and early ones from +0.9 to +2.0 ns, on some alignments |
| bf5ce51, dr17 with link 0 uncalibrated 1.5 ns before an edge | 491 mismatches, latency 16 to 17 after relock 4 |
| mended (commit 38d0a08), four sweeps, link_grid3, link_grid12 | pass, every alignment in its crossing |
| mended, dr17 | 0 mismatches, latency 16/16 over 1,742 words, phases 13, 7, 13 at every relock |

The first version of the vernier missed the out-of-context `link_clk`
target on three of five seeds (164.9 to 211.6 MHz against 187). Registering
the gearbox word select and emit flag brought it to 225.4 to 249.5 MHz
(`runs/ooc-link.md`, run 15).

## Capture's first pair

A `CAPTURE_CTRL` write on the phase 2 edge changed the run bit after the
next crossing's channels were taken, so pair 0 and record 0 came from the
old channels. The run state is now copied with the channels.

| Run | sdram-check first_pair_2 |
|---|---|
| bf5ce51 | `ring words 0 and 1 are 012c 412c, expected 092c 672c`, `record 0 word 3 is a000, expected a264` |
| mended | pass in all three phases |

## One crossing, one number

The event unit, the fit request side and the SDRAM unit each had their own
crossing counter, stepping at different phases. `calo_core` now keeps one
64-bit count.

| Run | Board case crossing_labels, less the pin crossing |
|---|---|
| bf5ce51 | event timestamps −834, fit label −835, capture count −836 |
| mended (commit ac8fe12) | −834 in all three |

## Output link at the relock

The crossing alignment slipped `CLKDIVF` with `ol_clk` running, and the
serializers sent two bits twice. `out_link` now pauses around every break
of the crossing phase, and the aligner holds the phase before the slip.

| Run | Board case second_stop, 8 relocks |
|---|---|
| bf5ce51 | 16 pauses, 13 boundary moves, 8 without a pause, in relocks 3, 4, 5, 6 and 8 |
| bf5ce51, 16 relocks by hand | wrong moves in 13 relocks, one spliced word 0xCA0 passing header and parity |
| mended (commit c1d0469) | 22 pauses, 9 moves, each across a pause |

The first rule of the case (two bits later across any pause) flagged 4
moves of four bits across the new alignment pause of the mended design.
The interface manual gives that pause an even move, and the case follows
it.

## Three register and flash faults

| Fault | Check | bf5ce51 | mended |
|---|---|---|---|
| `LINK_CAL_PHASE` from an erased calibration word | flashboot_tb | 31 on all links, 7 on link 2 with a bad complement | 0 |
| `EVT_TABLE_ADDR` bit 11 | accept_tb | reads 0x800 after 0x800, 0xFFFF after 0xFFFFFFFF | 0 and 0xF7FF |
| `BOOT_STATUS` bit 7 in the update image | flashboot_tb | 0x7004, bit 7 clear | bit 7 set |

`FIT_TABLE_WRITE` kept bit 11 in the same way and was mended with it, shown
by a throw-away bench only.

## Checks that were weaker than stated

| Check | Before | After |
|---|---|---|
| SDRAM violations before the first release of `sdram_rst` | every one excused; the planted fault sdram_early_precharge passed smoke | only clock violations between LOCK and the release excused; smoke fails on the fault with `command inside the power-up wait` |
| events-mutants | not in CI; a fault counted as caught whenever its run had no PASS line | in CI; caught only with the expected kind of ERROR, 11 of 11 |
| planted-faults | any failing make run counted as caught | caught only with the check's own FAIL and no build or tool error, 4 of 4 |

## Not checked

The vernier's metastability is argued, not simulated. The board fault
sdram_early_precharge runs in `make board-sim-faults`, outside CI, and was
run once by hand. The harness that counted the output-link slips before
the mend was a scratch bench and is not committed.
