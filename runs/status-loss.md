# STATUS loss count at the end of eth_rst

The loss count of `STATUS` must count a `clock_lost` that is high when
`eth_rst` ends as one loss (protocols manual, Status datagrams).
`session_status` set its seen flag during `eth_rst`, so such a level was
taken as seen and only later rising edges counted. A relock after an
oscillator pause during a bunch-clock loss, or a power-up in which the local
PLL locks and `clock_lost` rises before the Ethernet PLL locks, then left
the count one short. The flag is now cleared during `eth_rst`, and the
level counts in the first cycle after it. The table is empty then, so no
datagram goes out for it.

The host-link testbench gained the case `lost_at_release`. `eth_rst` ends
with `clock_lost` high, four hosts open, and one loss follows. Every
`STATUS` of that loss must carry 2, and none may come before it. Icarus
Verilog 13 ran every line below.

| Run | lost_at_release |
|---|---|
| before (commit a2324b9) | 4 STATUS, each with a loss count of 1, 4 failures |
| mended | 4 STATUS, each with a loss count of 2, pass |
| mended, planted fault `loss_at_release_dropped` (the line before the mend) | fails at the first STATUS |

```
FAIL 35190666 lost_at_release: STATUS counts 1 losses, 2 made      (before)
PASS hostlink_tb lost_at_release                                 (mended)
```

With the mend in, `make hostlink-unit` passes its 19 cases,
`make hostlink-mutants` catches its 10 faults and 12 spoiled expectations,
`make session-unit` passes both seeds and its four planted faults, and the
24 board cases of `make board-sim` pass. Those board cases read no
`STATUS` loss count.

Not checked: the power-up order itself, with `eth_rst` high from time 0,
and the board-level sequence from the bunch-clock and oscillator pins. The
host-link testbench has no core, so `LOSS_COUNT` is not read in this case.
