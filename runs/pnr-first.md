# First place and route of board_top

The first full run used the RTL as it stood when `board_top` first
synthesized. At that point the template fit, the SDRAM controller, the MAC
transmit side and the event builder had no bodies yet, so the design holds
about a third of the planned logic.

```
make synth pack
make pnr        # seed 1, static placer
```

## Packing stopped on the edge clock dividers

With the bank plan of the architecture (link 0 in bank 7, link 1 in
bank 6, link 2 in bank 2, output link in bank 3), packing stopped:

```
Info: Promoted 'eclk' to bank 3 ECLK0.
Info: Promoted 'g_link[0].u_link.eclk' to bank 7 ECLK0.
Info: Promoted 'g_link[1].u_link.eclk' to bank 6 ECLK0.
Info: Promoted 'g_link[2].u_link.eclk' to bank 2 ECLK0.
ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI
```

nextpnr-ecp5 0.11 gives the first edge clock of every bank the index 0 and
puts a CLKDIVF on the divider with the same index, without checking that
the divider is free. Two links on one side in two banks therefore claim
the same divider. A `LOCATE COMP` on the CLKDIVF and a `BEL` attribute on
it were both tried and both are overwritten by the packer. A two-link test
design showed the same failure for banks 7 and 6, and passed when both
links were in bank 7, where they took edge clocks 0 and 1.

The pin plan was changed so that links 0 and 1 share bank 6 and link 2
shares bank 3 with the output link. The output link edge clock comes
through ECLKBRIDGECS and takes edge clock 0 of bank 3, and link 2 takes
edge clock 1.

| Bank plan | Pack |
| --- | --- |
| links in banks 7, 6 and 2, output link in bank 3 | fails, `failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI` |
| links 0 and 1 in bank 6, link 2 and output link in bank 3 | passes, edge clocks bank 6 ECLK0 and ECLK1, bank 3 ECLK0 and ECLK1 |

The run also showed that the output edge clock switch (ECLKBRIDGECS
between the bunch PLL and the local PLL) packs and places.

## Utilization after packing

| Resource | Used | Device | Use |
| --- | --- | --- | --- |
| TRELLIS_COMB | 16,569 | 83,640 | 19 % |
| TRELLIS_FF | 17,391 | 83,640 | 20 % |
| DP16KD | 49 | 208 | 23 % |
| MULT18X18D | 48 | 156 | 30 % |
| EHXPLLL | 3 | 4 | 75 % |

The hierarchical synthesis counts 96 multipliers in the eight filter
engines, and the flattened netlist keeps 48. The pedestal products, whose
sums reach no output yet, are removed when the design is flattened.

## Timing estimate after placement

The static placer took 44 s. The estimate that nextpnr prints after
placement:

```
Info: Max frequency for clock  '$glbnet$g_link[2].u_link.link_clk': 99.40 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock  '$glbnet$g_link[1].u_link.link_clk': 102.82 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock  '$glbnet$g_link[0].u_link.link_clk': 112.03 MHz (FAIL at 140.02 MHz)
Info: Max frequency for clock                   '$glbnet$core_clk': 78.34 MHz (FAIL at 120.02 MHz)
```

| Clock | Target MHz | Estimate after placement, MHz |
| --- | --- | --- |
| core_clk | 120 | 78.3 |
| link_clk 0 | 140 | 112.0 |
| link_clk 1 | 140 | 102.8 |
| link_clk 2 | 140 | 99.4 |
| sdram_clk | 160 | 292.8 |
| eth_clk | 125 | 155.7 |
| rgmii_rx_clk | 125 | 129.7 |
| ref_clk | 25 | 127.1 |
| bunch_clk (prescaler) | 40 | 991.1 |

The core and link clocks miss their targets by 35 % and 20 to 30 % before
routing. fit_clk has no timed path yet.

## Not checked

Routing of 79,760 arcs was still running when this record was written, so
routed Fmax, hold and the placement picture are not recorded here. Only
seed 1 was run. The inout ports `phy_mdio` and `sd_dq` were driven with a
constant high impedance in the `board_top` of that time, which `read_slang`
reads as undefined and turns the ports into outputs. This run used a copy
with the enable as a named signal. `board_top` has since been changed in
the same way.
