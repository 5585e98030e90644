Pins and banks
==============

The board uses the LFE5U-85F in the CABGA554 package. Every port of
``board_top`` is placed on a fixed pin, and the constraint file
``constraints/board.lpf`` is generated from the assignment table
``flow/pins.txt`` by ``flow/pinplan.py``. The table is the only file that is
edited by hand. ``make pins`` rewrites the constraint file and the pin table
at the end of this chapter, and ``make pins-check`` fails when either no
longer matches the table.

Bank plan
---------

The differential links sit in the left and right banks, which run at
2.5 V. Everything single-ended runs at 3.3 V in the top, bottom and
configuration banks.

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Contents
     - Pins used
   * - 6
     - left
     - 2.5 V
     - front-end links 0 and 1
     - 40 of 48
   * - 3
     - right
     - 2.5 V
     - front-end link 2, output link, bunch clock, L1A and BCR
     - 38 of 48
   * - 0
     - top
     - 3.3 V
     - RGMII, PHY management and reset, 25 MHz oscillator
     - 16 of 32
   * - 1
     - top
     - 3.3 V
     - SDRAM
     - 39 of 40
   * - 4
     - bottom
     - 3.3 V
     - reboot output, status LEDs
     - 5 of 14
   * - 8
     - configuration
     - 3.3 V
     - SPI flash after configuration
     - 3 of 13

Banks 2 and 7 are not used. Their VCCIO is free for the board, and 2.5 V
keeps them available for LVDS.

Each link uses one edge clock and one CLKDIVF of its side. nextpnr-ecp5
0.11 gives the first edge clock it promotes in a bank the index 0, and
places a CLKDIVF on the divider of the same index without checking
whether that divider is taken. With one link in each of banks 7 and 6,
or link 2 in bank 2 beside the output link in bank 3, two edge clocks of
index 0 claim the same divider and packing stops with "failed to route
bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI". Neither a LOCATE in the
constraint file nor a BEL attribute on the CLKDIVF moves it. When both
links of the left side share bank 6, they take edge clocks 0 and 1 of
that bank and the two left dividers. On the right side, the output link
edge clock comes through ECLKBRIDGECS and takes edge clock 0 of bank 3,
and link 2 in the same bank takes edge clock 1 and the second right
divider.

The SDRAM needs 39 pins and fits in bank 1, so no SDRAM pin is placed in
bank 0. The only spare pin of bank 1 is A25.
In total 141 of the 259 user pins are used.

Placement rules
---------------

``flow/pinplan.py`` reads the package pins, banks and pin functions from
the Trellis database (``iodb.json`` of the LFE5U-85F, package CABGA554)
and refuses a table that breaks any of the following rules.

- A differential pair is one port on its true pin. The true pin is site A of
  an A/B pair or site C of a C/D pair, and the complement is the other site
  of the pair. The complement is reserved and cannot carry another port.
- An LVDS output is placed on an A site only, because the true LVDS driver
  is connected to the A/B pair alone ("ECP5 and ECP5-5G sysIO Usage Guide",
  section "sysIO Buffer Overview"). LVDS inputs may use A or C sites.
- LVDS is placed only in the left and right banks (2, 3, 6 and 7), and every I/O standard must
  match the planned VCCIO of its bank (LVDS at 2.5 V, LVCMOS33 at 3.3 V).
- Each clock input sits on a pin with a dedicated clock function, named in
  the table and checked against the pin function in the database. The bit
  clock of a link uses a PCLK pin of its own bank (PCLKT6_0, PCLKT6_1 and
  PCLKT3_0), the bunch clock the lower-right PLL input (LRC_GPLL0T_IN),
  the oscillator the upper-left PLL input (ULC_GPLL1T_IN) and the RGMII
  receive clock PCLKT0_0.
- No pin and no port is used twice.

When a netlist is given (``--netlist``), the tool also checks that every
bit of every top-level port has exactly one entry with the right direction,
and that the table has no entry for a port that does not exist. The
``pack`` target runs this check on the synthesized netlist before nextpnr,
and nextpnr itself refuses an unplaced I/O because the flow never passes
``--lpf-allow-unconstrained``.

Each link keeps its bit clock, frame and eight lanes inside one bank, so
that one edge clock and one CLKDIVF of that side serve the whole link. The
six output pairs occupy the A sites of rows 71 to 86 of bank 3. The lower
PLL input pair of bank 6 (W2, W3) is left free.

Clock inputs
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Pin
     - Pin function
   * - ``bunch_clk``
     - 40 MHz
     - W25
     - LRC_GPLL0T_IN
   * - ``fe_bit_clk[0]``
     - 280 MHz
     - H2
     - PCLKT6_0
   * - ``fe_bit_clk[1]``
     - 280 MHz
     - H3
     - PCLKT6_1
   * - ``fe_bit_clk[2]``
     - 280 MHz
     - H25
     - PCLKT3_0
   * - ``ref_osc``
     - 25 MHz
     - A2
     - ULC_GPLL1T_IN
   * - ``rgmii_rx_clk``
     - 125 MHz
     - A12
     - PCLKT0_0

The constraint file gives these frequencies as FREQUENCY PORT lines.
nextpnr derives the clocks behind the PLLs and clock dividers from them.

Configuration pins
------------------

The flash keeps its configuration connection. The chip select is on the
CSSPIN pin (AA2), data out on MOSI (AE2) and data in on MISO (AD2). The
flash clock has no port, because after configuration it is driven through
``USRMCLK`` onto the dedicated MCLK pin. The constraint file sets
``MASTER_SPI_PORT=DISABLE`` so that the SPI pins pass to the user logic
after configuration (nextpnr warns that ``USRMCLK`` does not work with the
port enabled), and ``CONFIG_IOVOLTAGE=3.3`` for bank 8.

Differential inputs are terminated on the board. The constraint file sets
no on-chip termination, drive strength or slew rate, so the tool defaults
apply.

Pin table
---------

The complement column gives the pin that carries the inverted side of a
differential pair.

.. begin pin table

=================  =====  ====  ====  ========  ==========  ========================
Port               Dir    Pin   Bank  Standard  Complement  Pin function
=================  =====  ====  ====  ========  ==========  ========================
``bunch_clk``      in     W25   3     LVDS      W24         LRC_GPLL0T_IN
``l1a``            in     V26   3     LVDS      U25
``bcr``            in     U26   3     LVDS      T26
``fe_bit_clk[0]``  in     H2    6     LVDS      H1          PCLKT6_0
``fe_frame[0]``    in     K2    6     LVDS      J1          GR_PCLK6_0
``fe_lane[0]``     in     K3    6     LVDS      L3          GR_PCLK6_1
``fe_lane[1]``     in     L2    6     LVDS      M1
``fe_lane[2]``     in     K1    6     LVDS      L1
``fe_lane[3]``     in     N1    6     LVDS      N2
``fe_lane[4]``     in     N3    6     LVDS      M3
``fe_lane[5]``     in     P4    6     LVDS      P5
``fe_lane[6]``     in     P6    6     LVDS      N4
``fe_lane[7]``     in     R4    6     LVDS      T5
``fe_bit_clk[1]``  in     H3    6     LVDS      J3          PCLKT6_1
``fe_frame[1]``    in     R6    6     LVDS      T4
``fe_lane[8]``     in     V4    6     LVDS      U5
``fe_lane[9]``     in     U6    6     LVDS      U4
``fe_lane[10]``    in     W4    6     LVDS      V6
``fe_lane[11]``    in     W5    6     LVDS      W6
``fe_lane[12]``    in     T3    6     LVDS      U3
``fe_lane[13]``    in     R3    6     LVDS      P3
``fe_lane[14]``    in     P2    6     LVDS      P1
``fe_lane[15]``    in     T2    6     LVDS      R1
``fe_bit_clk[2]``  in     H25   3     LVDS      H26         PCLKT3_0
``fe_frame[2]``    in     H24   3     LVDS      J24         PCLKT3_1
``fe_lane[16]``    in     K25   3     LVDS      J26         GR_PCLK3_0
``fe_lane[17]``    in     K24   3     LVDS      L24         GR_PCLK3_1
``fe_lane[18]``    in     L25   3     LVDS      M26
``fe_lane[19]``    in     K26   3     LVDS      L26
``fe_lane[20]``    in     N26   3     LVDS      N25
``fe_lane[21]``    in     N24   3     LVDS      M24
``fe_lane[22]``    in     P21   3     LVDS      N23
``fe_lane[23]``    in     R21   3     LVDS      T23
``ol_lane[0]``     out    P23   3     LVDS      P22
``ol_lane[1]``     out    R23   3     LVDS      T22
``ol_lane[2]``     out    V23   3     LVDS      U22
``ol_lane[3]``     out    W23   3     LVDS      V21
``ol_frame``       out    T24   3     LVDS      U24
``ol_clk``         out    P25   3     LVDS      P26
``ref_osc``        in     A2    0     LVCMOS33              ULC_GPLL1T_IN
``rgmii_rx_clk``   in     A12   0     LVCMOS33              PCLKT0_0
``rgmii_rx_ctl``   in     A13   0     LVCMOS33              PCLKC0_0
``rgmii_rxd[0]``   in     E11   0     LVCMOS33              PCLKT0_1
``rgmii_rxd[1]``   in     D11   0     LVCMOS33              PCLKC0_1
``rgmii_rxd[2]``   in     C11   0     LVCMOS33              GR_PCLK0_1
``rgmii_rxd[3]``   in     B11   0     LVCMOS33              GR_PCLK0_0
``rgmii_tx_clk``   out    A10   0     LVCMOS33
``rgmii_tx_ctl``   out    A11   0     LVCMOS33
``rgmii_txd[0]``   out    C10   0     LVCMOS33
``rgmii_txd[1]``   out    B10   0     LVCMOS33
``rgmii_txd[2]``   out    E10   0     LVCMOS33
``rgmii_txd[3]``   out    D10   0     LVCMOS33
``phy_mdc``        out    D9    0     LVCMOS33
``phy_mdio``       inout  C9    0     LVCMOS33
``phy_reset_n``    out    E8    0     LVCMOS33
``sd_clk``         out    D17   1     LVCMOS33
``sd_cke``         out    E17   1     LVCMOS33
``sd_cs_n``        out    C18   1     LVCMOS33
``sd_ras_n``       out    D18   1     LVCMOS33
``sd_cas_n``       out    E19   1     LVCMOS33
``sd_we_n``        out    D19   1     LVCMOS33
``sd_ba[0]``       out    C19   1     LVCMOS33
``sd_ba[1]``       out    B19   1     LVCMOS33
``sd_a[0]``        out    A18   1     LVCMOS33
``sd_a[1]``        out    A19   1     LVCMOS33
``sd_a[2]``        out    A21   1     LVCMOS33
``sd_a[3]``        out    A22   1     LVCMOS33
``sd_a[4]``        out    B21   1     LVCMOS33
``sd_a[5]``        out    C21   1     LVCMOS33
``sd_a[6]``        out    D21   1     LVCMOS33
``sd_a[7]``        out    E21   1     LVCMOS33
``sd_a[8]``        out    C22   1     LVCMOS33
``sd_a[9]``        out    D22   1     LVCMOS33
``sd_a[10]``       out    A23   1     LVCMOS33
``sd_a[11]``       out    B23   1     LVCMOS33
``sd_a[12]``       out    A24   1     LVCMOS33              URC_GPLL1T_IN
``sd_dqm[0]``      out    B17   1     LVCMOS33
``sd_dqm[1]``      out    C17   1     LVCMOS33
``sd_dq[0]``       inout  E13   1     LVCMOS33              PCLKT1_1
``sd_dq[1]``       inout  E14   1     LVCMOS33              PCLKC1_1
``sd_dq[2]``       inout  D13   1     LVCMOS33              PCLKT1_0
``sd_dq[3]``       inout  D14   1     LVCMOS33              PCLKC1_0
``sd_dq[4]``       inout  C13   1     LVCMOS33              GR_PCLK1_0
``sd_dq[5]``       inout  C14   1     LVCMOS33              GR_PCLK1_1
``sd_dq[6]``       inout  B13   1     LVCMOS33
``sd_dq[7]``       inout  B14   1     LVCMOS33
``sd_dq[8]``       inout  A14   1     LVCMOS33
``sd_dq[9]``       inout  A15   1     LVCMOS33
``sd_dq[10]``      inout  D16   1     LVCMOS33
``sd_dq[11]``      inout  E16   1     LVCMOS33
``sd_dq[12]``      inout  B16   1     LVCMOS33
``sd_dq[13]``      inout  C16   1     LVCMOS33
``sd_dq[14]``      inout  A16   1     LVCMOS33
``sd_dq[15]``      inout  A17   1     LVCMOS33
``flash_cs_n``     out    AA2   8     LVCMOS33              HOLDN/DI/BUSY/CSSPIN/CEN
``flash_mosi``     out    AE2   8     LVCMOS33              D0/MOSI/IO0
``flash_miso``     in     AD2   8     LVCMOS33              D1/MISO/IO1
``reboot_n``       out    AA22  4     LVCMOS33
``led[0]``         out    AB24  4     LVCMOS33
``led[1]``         out    AA24  4     LVCMOS33
``led[2]``         out    AB25  4     LVCMOS33
``led[3]``         out    AA25  4     LVCMOS33
=================  =====  ====  ====  ========  ==========  ========================

.. end pin table
