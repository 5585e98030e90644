Interface
=========

This manual gives what is seen at the board's ports and registers. The
timing inside the device is in the design manual.

Ports
-----

Every differential pair is one port of the top level (``board_top``). The
port name is the true pin, and the complement takes the pair's other pin.
Pins and banks are given in the pin plan. Links 0 and 1 sit in bank 6 on
the left side, and link 2, the output link, the bunch clock and the trigger
inputs in bank 3 on the right side.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Standard
     - Function
   * - ``bunch_clk``
     - in
     - 1
     - LVDS
     - 40 MHz bunch clock, on the lower-right PLL input
   * - ``l1a``
     - in
     - 1
     - LVDS
     - level-1 accept, one crossing high per accept, stable in the window of
       ``TRIGGER_PHASE`` (Trigger inputs)
   * - ``bcr``
     - in
     - 1
     - LVDS
     - bunch counter reset, one crossing high per orbit, stable in the
       window of ``TRIGGER_PHASE`` (Trigger inputs)
   * - ``fe_bit_clk[n]``
     - in
     - 3
     - LVDS
     - bit clock of link n, 280 MHz, centred in the data eye
   * - ``fe_frame[n]``
     - in
     - 3
     - LVDS
     - frame lane of link n
   * - ``fe_lane[8n+m]``
     - in
     - 24
     - LVDS
     - lane m of link n, channel 8n+m
   * - ``ol_lane[k]``
     - out
     - 4
     - LVDS
     - output lane k, tower k
   * - ``ol_frame``
     - out
     - 1
     - LVDS
     - output frame lane
   * - ``ol_clk``
     - out
     - 1
     - LVDS
     - forwarded output clock, 240 MHz
   * - ``ref_osc``
     - in
     - 1
     - LVCMOS33
     - 25 MHz local oscillator
   * - ``rgmii_rx_clk``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - 6
     - LVCMOS33
     - RGMII receive
   * - ``rgmii_tx_clk``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - 6
     - LVCMOS33
     - RGMII transmit
   * - ``phy_mdc``, ``phy_mdio``, ``phy_reset_n``
     - out, inout, out
     - 3
     - LVCMOS33
     - PHY management and reset
   * - ``sd_clk``, ``sd_cke``, ``sd_cs_n``, ``sd_ras_n``, ``sd_cas_n``, ``sd_we_n``
     - out
     - 6
     - LVCMOS33
     - SDRAM clock and command
   * - ``sd_ba[1:0]``, ``sd_a[12:0]``, ``sd_dqm[1:0]``
     - out
     - 17
     - LVCMOS33
     - SDRAM bank, address and byte masks
   * - ``sd_dq[15:0]``
     - inout
     - 16
     - LVCMOS33
     - SDRAM data
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``
     - out, out, in
     - 3
     - LVCMOS33
     - configuration flash, clocked through ``USRMCLK``
   * - ``reboot_n``
     - out
     - 1
     - LVCMOS33
     - to PROGRAMN, low reloads the device
   * - ``led[3:0]``
     - out
     - 4
     - LVCMOS33
     - status: local PLL locked, bunch PLL locked, links aligned, clock lost;
       all off until the local PLL runs, because the lamps are registered in
       ``core_clk``

Front-end link
--------------

Each link carries one word per crossing on each of its eight lanes at
560 Mb/s. A word is 14 bits, sent most significant bit first: the gain in
bits 13 and 12 and the ADC code in bits 11 to 0.

.. list-table::
   :header-rows: 1

   * - Gain bits
     - Gain
   * - 00
     - high
   * - 01
     - medium
   * - 10
     - low
   * - 11
     - illegal, counted as a lane error

The bit clock runs at 280 MHz with its edges centred in the data bits, and
both edges carry data. The frame lane is high for the first seven bits of
every word and low for the last seven, so its rising edge marks the first
bit of a word. The lanes of one link may be skewed against the frame lane
by up to half a bit (0.89 ns), which training removes.

The front end sends one word per lane for every crossing and never pauses.
Training needs only the frame lane. A link is aligned when the frame word
has matched for 64 crossings in a row, and it drops alignment after 4 frame
errors within 64 crossings.

Latency
-------

Crossing j at the pins is the interval between the j-th and (j+1)-th
rising edges of ``bunch_clk`` at its pin. A window ends with the sample
whose last bit arrives at the pins in crossing j. The first bit of that
window's tower word leaves the output pins in crossing j+16, on every
power-up and relock. The output word boundary keeps one fixed offset from
the bunch clock edge.

Trigger inputs
--------------

``l1a`` and ``bcr`` are sampled once per crossing by a fabric register at
the ``core_clk`` edge that ends the cycle of phase p = ``TRIGGER_PHASE``
(core manual, Bank selection). In simulation that edge lies
ts = 8.33·(p+1) + 2.08 ns after the bunch-clock edge of the crossing. On
the device the input path and the clock path move the window in which the
pins must be stable. The figures below are assumed and must be replaced by
those of the routed design and the board.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - clock delay, the ``core_clk`` edge at the register after ts
     - 0 to 1.5 ns
     - assumed (input buffer of ``bunch_clk``, edge-clock and primary
       network insertion, clocks manual, Crossing phase)
   * - input delay, pin to sampling register
     - 1.0 to 2.5 ns
     - assumed (LVDS input buffer and route)
   * - register setup and hold
     - 0.2 ns, 0.2 ns
     - assumed

The pins must be stable from ts plus the shortest clock delay less the
longest input delay and the setup, to ts plus the longest clock delay less
the shortest input delay plus the hold, that is from ts − 2.7 ns to
ts + 0.7 ns. Times are given from the bunch-clock edge of the crossing
whose state is wanted.

.. list-table::
   :header-rows: 1

   * - ``TRIGGER_PHASE``
     - ts
     - Inputs stable (assumed figures)
   * - 0
     - 10.4 ns
     - 7.7 to 11.1 ns
   * - 1 (power-up)
     - 18.8 ns
     - 16.1 to 19.5 ns
   * - 2
     - 27.1 ns
     - 24.4 to 27.8 ns, that is 0.6 ns before to 2.8 ns after the next
       bunch-clock edge
   * - 3
     - none
     - the inputs are never sampled

Phase 2 suits only a source whose outputs change at least 2.8 ns after the
bunch-clock edge at the board's pins and hold until 0.6 ns before the
following one. With the figures of simulation (no delays) an input that
changes within 2.08 ns after the bunch-clock edge is taken from the next
crossing at phase 2.

Crossing labels
---------------

The board keeps one 64-bit crossing count, and every crossing number that
the host reads is a value of it.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of the count
     - Crossing
   * - event timestamp
     - 63:0
     - the window's reference crossing
   * - ``FIT_LAST_TIME`` and ``FIT_LATE`` word 1, bits 27:16
     - 11:0
     - the crossing c of the clipped sample
   * - capture record words 0 to 2, ``FREEZE_XING``
     - 47:0
     - the crossing of the pair

The label of a crossing is the count's value in the core crossing that
handles the crossing's link words, so a crossing carries the same label in
all three fields, and a host can match an event, a late fit and the
captured samples by label. The count advances once per crossing and is
cleared only by ``rst_cfg``. It goes on through a clock loss at the rate of
the local PLL, so the label of pin crossing j is j plus an offset that is
fixed from a lock until the next clock loss.

Output link
-----------

The output link sends one 12-bit word per crossing on each of its five
lanes at 480 Mb/s, most significant bit first, with all lanes' word
boundaries aligned. The forwarded clock ``ol_clk`` runs at 240 MHz with
its rising edge at the start of every even bit.

Lane k carries tower k as an unsigned 12-bit value. The frame lane carries
the frame word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:9
     - header
     - always 110
   * - 8
     - bcr
     - BCR was high in the input crossing of this word
   * - 7
     - clock lost
     - the bunch clock is lost, towers are zero
   * - 6
     - busy
     - all 16 derandomizer slots of the event builder are held
   * - 5
     - link error
     - a link is not aligned, or in the input crossing of this word a link
       had a frame error or a sample had an illegal gain
   * - 4:1
     - tower flags
     - bit 1+k is set when tower k saturated or one of its windows holds a
       clipped sample
   * - 0
     - parity
     - makes the number of ones in the 12 bits even

During a bunch-clock loss the frame word is 110 0 1 0 0 0000 and its
parity bit, and the towers are zero.

The busy bit does not belong to the window of its word. It is the state of
the derandomizer one ``core_clk`` cycle before the word is loaded into the
serializer, so it follows the accepts and the event builder and not the
towers.

At a bunch-clock loss the frame word changes to the clock-lost frame about
0.2 µs after the last bunch-clock edge. While the edge clock moves from the
bunch PLL to the local PLL, ``ol_clk`` stops for up to 0.4 µs and the lanes
stay at a fixed level. After the stop the word boundary can lie two bits
(one ``ol_clk`` period) later than before, so a receiver finds it again
from the header and parity of the frame word. The first whole word after
the stop leaves within 1 µs of the last bunch-clock edge.
The clock stops in the same way when the edge clock moves back at the
relock.

The crossing alignment that follows the relock can stop ``ol_clk`` once
more, about 0.3 µs after the first stop ends, for 0.2 to 0.25 µs with
``ol_clk`` and the lanes low. After this stop the word boundary lies at
its final position, which can be any even number of bits from the one
before, and the link resumes with a whole word. After power-up the link
starts in the same way, 0.2 µs after the core reset ends.

The word boundary moves only across these stops. A word that a stop cuts
is lost, and every whole word between the first clock-lost frame and the
end of the relock is the clock-lost frame.

Registers
---------

Registers are 32 bits wide at word addresses of 20 bits. Unused bits read
as zero. A read of an unmapped address, or of a unit held in reset, returns
an error. Every register in the table below sits in the ``core_clk``
domain, and those from 0x07000 to 0x07FFF sit in ``eth_clk`` (section
Register protocol). Configuration
registers are cleared only at power-up, status registers and counters of the
core also by the loss reset. The registers of the SDRAM unit take only the
power-up reset, so a ring frozen by a clock loss keeps its freeze record.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00000
     - ``BOARD_ID``
     - RO
     - 0x4C410001
   * - 0x00001
     - ``BOARD_STATUS``
     - RO
     - bit 0 local PLL locked, 1 bunch PLL locked, 2 Ethernet PLL locked,
       3 clock lost, 4 all links aligned, 5 output clock on local PLL
   * - 0x00002
     - ``LOSS_COUNT``
     - RO
     - clock-loss events since power-up
   * - 0x00003
     - ``SCRATCH``
     - RW
     - free
   * - 0x00004
     - ``ORBIT_LENGTH``
     - RW
     - crossings per orbit, bits 11:0, 3564 at power-up
   * - 0x00005
     - ``BCID_OFFSET``
     - RW
     - bits 11:0, see bank selection
   * - 0x00006
     - ``TRIGGER_PHASE``
     - RW
     - bits 1:0, the crossing phase at whose end ``bcr`` and ``l1a`` are
       sampled (Trigger inputs), 1 at power-up
   * - 0x00100 + 0x80·n
     - ``LINK_CTRL``
     - RW
     - bit 0 retrain (reads zero), 1 calibrated phase valid, 2 clear counters
       (reads zero), 3 hold link n's domain in reset, bits 15:8 hold count
       in ``core_clk`` cycles (reads the cycles left)
   * - 0x00101 + 0x80·n
     - ``LINK_STATUS``
     - RO
     - bit 0 aligned, 1 link clock running, 2 FIFO read error, 3 link domain
       reset requested, bits 14:8 frame-lane delay tap, bits 20:16 arrival
       phase, the bit period of its crossing at the pins in which the last
       bit of the word is centred (0 to 13), bits 26:24 presented crossing
       less the judged crossing of arrival
   * - 0x00102 + 0x80·n
     - ``LINK_CAL_PHASE``
     - RW
     - calibrated arrival phase in bit periods, bits 4:0 (0 to 13). A value
       above 13 must not be written, because the unwrap compares all five
       bits with the measured phase
   * - 0x00108 + 0x80·n + m
     - ``LANE_OFFSET``
     - RW
     - signed delay offset of lane m against the frame lane, bits 6:0
   * - 0x00110 + 0x80·n
     - ``FRAME_ERRORS``
     - RO
     - frame-word mismatches, saturating at 65,535
   * - 0x00118 + 0x80·n + m
     - ``LANE_ERRORS``
     - RO
     - illegal gain codes on lane m, saturating at 65,535
   * - 0x01000 + 4·c + g
     - ``PEDESTAL``
     - RW
     - pedestal of channel c at gain g, bits 11:0
   * - 0x01100 + g
     - ``SHIFT_A``
     - RW
     - right shift of the amplitude sum at peak gain g, bits 4:0
   * - 0x01104 + g
     - ``SHIFT_P``
     - RW
     - right shift of the pedestal sum at peak gain g, bits 4:0
   * - 0x01110
     - ``COEF_STAGE_A``
     - RW
     - amplitude weight for the next coefficient write, bits 17:0
   * - 0x01111
     - ``COEF_STAGE_P``
     - RW
     - pedestal weight for the next coefficient write, bits 17:0
   * - 0x01200
     - ``BANK_REQUEST``
     - RW
     - bit 0, the bank that the next swap selects
   * - 0x01201
     - ``BANK_ACTIVE``
     - RO
     - bit 0, the bank of the newest window
   * - 0x01202
     - ``SWAP_COUNT``
     - RO
     - swaps since power-up
   * - 0x01203
     - ``BIN_CTRL``
     - RW
     - bit 0 automatic bin choice by the covariance tracker
   * - 0x01204
     - ``BIN_FORCE``
     - RW
     - bits 1:0, a write requests a load of that bin into the shadow half
       and clears ``BIN_CTRL`` bit 0
   * - 0x01205
     - ``BIN_STATUS``
     - RO
     - bits 1:0 bin of the active half, 5:4 bin of the shadow half, 6 shadow
       half holds a checked bin, 8 loading, 9 waiting for the guard, 11:10
       the tracker's chosen bin, 12 the last load had a checksum error
   * - 0x01206
     - ``LOAD_COUNT``
     - RO
     - loads completed with a good checksum
   * - 0x01207
     - ``LOAD_ERRORS``
     - RO
     - loads with a bad checksum
   * - 0x01208
     - ``LOAD_TIME``
     - RO
     - ``core_clk`` cycles of the last load
   * - 0x01209
     - ``LOAD_GUARD``
     - RW
     - crossings after a swap before the old half may be written, 1632 at
       power-up
   * - 0x0120A
     - ``LOAD_BASE``
     - RW
     - bits 23:0, SDRAM address of bin 0, 0x900000 at power-up
   * - 0x01210
     - ``TRACKER_PERIOD``
     - RW
     - bits 4:0, a period ends after 2^n used windows, 14 at power-up
   * - 0x01211 + l − 1
     - ``TRACKER_WEIGHT``
     - RW
     - weight W_l of lag l = 1 to 5, bits 11:0, 584, 454, 299, 161 and 56
       at power-up
   * - 0x01216
     - ``TRACKER_DWELL``
     - RW
     - bits 7:0, periods that must agree on a move, 4 at power-up
   * - 0x01218 + b
     - ``TRACKER_UP``
     - RW
     - threshold from bin b to b+1, b = 0 to 2, 0xFFFFFFFF at power-up
   * - 0x0121C + b
     - ``TRACKER_DOWN``
     - RW
     - threshold from bin b+1 to b, b = 0 to 2, 0 at power-up
   * - 0x01220
     - ``TRACKER_STAT``
     - RO
     - the statistic of the last period, signed
   * - 0x01221
     - ``TRACKER_PERIODS``
     - RO
     - periods completed
   * - 0x01228 + l
     - ``TRACKER_ACF``
     - RO
     - autocorrelation at lag l = 0 to 5 of the last period, signed
   * - 0x01300
     - ``TOWER_SHIFT``
     - RW
     - right shift of the tower sums, bits 3:0
   * - 0x01400 + c
     - ``PEDESTAL_MEAN``
     - RO
     - mean of P of channel c over the last 256 windows whose reference
       crossing was empty and whose links were aligned, signed, bits 15:0, updated every 256 such windows
   * - 0x03000
     - ``RAW_CTRL``
     - RW
     - bit 0 arm: the next accept freezes the raw-sample buffer (reads
       zero once the buffer is frozen), bit 1 release: writing 1 restarts
       the buffer (reads zero)
   * - 0x03001
     - ``RAW_STATUS``
     - RO
     - bit 0 armed, bit 1 frozen, bits 24:16 buffer row of the accepted
       crossing
   * - 0x08000 + 32·r + c
     - ``RAW_SAMPLE``
     - RO
     - the 14-bit word of channel c in row r of the raw-sample buffer,
       bits 13:0, r from 0 to 511
   * - 0x04000
     - ``EVT_LATENCY``
     - RW
     - bits 8:0 the L1A latency in crossings, 100 at power-up, 14 to 493
       supported
   * - 0x04004 + g
     - ``EVT_SHIFT_B``
     - RW
     - bits 4:0 the shift of B for peak gain g, 0 at power-up
   * - 0x04010 + c
     - ``EVT_THRESHOLD``
     - RW
     - bits 19:0 the amplitude threshold of channel c, 100 at power-up
   * - 0x04040
     - ``EVT_ACCEPTS``
     - RO
     - accepts taken
   * - 0x04041
     - ``EVT_OVERFLOWS``
     - RO
     - accepts that found all 16 derandomizer slots held
   * - 0x04042
     - ``EVT_WRITTEN``
     - RO
     - events committed into the event FIFO
   * - 0x04043
     - ``EVT_FILL``
     - RO
     - bits 4:0 slots held now, bits 12:8 the most held after an accept
   * - 0x04044
     - ``EVT_LOST``
     - RO
     - accepts that found 32 tokens waiting
   * - 0x04045
     - ``EVT_TRIGGER``
     - RO
     - the next trigger number
   * - 0x04080
     - ``EVT_TABLE_ADDR``
     - RW
     - bits 10:0 entry, bit 12 half, bits 15:13 table (0 b, 1 g, 2 g′, 3 α,
       4 β)
   * - 0x04081
     - ``EVT_TABLE_DATA``
     - RW
     - the table entry at ``EVT_TABLE_ADDR``. A write advances bits 10:0 of
       the address. While the weight loader runs, and for a read unless the
       event builder is idle ("Time, quality and events", section
       "Tables"), the access gives no hit.
   * - 0x05000
     - ``FIT_CTRL``
     - RW
     - bit 0 enable, 1 at power-up
   * - 0x05001
     - ``FIT_LAUNCHED``
     - RO
     - fits launched in time
   * - 0x05002
     - ``FIT_DEFERRED``
     - RO
     - requests deferred
   * - 0x05003
     - ``FIT_DROPPED``
     - RO
     - requests dropped, with the deferred queue full or while the same
       channel still has a request in the queue
   * - 0x05004
     - ``FIT_UNFITTED``
     - RO
     - requests with fewer than three clean samples, with the fit
       disabled, or ended early
   * - 0x05100 + 4·c + g
     - ``FIT_KAPPA``
     - RW
     - rescale factor κ of channel c at gain g, bits 16:0
   * - 0x05200 + c
     - ``FIT_LAST_ENERGY``
     - RO
     - fitted energy of channel c's newest fit in time, signed, bits 23:0
   * - 0x05220 + c
     - ``FIT_LAST_TIME``
     - RO
     - bits 15:0 its time t4, bits 27:16 the low bits of the crossing of
       its first clipped sample
   * - 0x05005
     - ``FIT_LATE_NEXT``
     - RO
     - bits 2:0, the late-fit entry written next
   * - 0x05240 + 2·e
     - ``FIT_LATE`` word 0
     - RO
     - late-fit entry e = 0 to 7: bits 23:0 A3, bits 28:24 channel, bit 30
       the fit succeeded, bit 31 the entry is written
   * - 0x05241 + 2·e
     - ``FIT_LATE`` word 1
     - RO
     - late-fit entry e: bits 15:0 t4, bits 27:16 the low 12 bits of the
       crossing of its first clipped sample
   * - 0x05800 + i
     - ``FIT_TABLE_DATA``
     - RW
     - i = 0 to 5, bits 32i+31 to 32i of the table entry to write
   * - 0x05808
     - ``FIT_TABLE_WRITE``
     - RW
     - a write commits the data to entry bits 10:0 of table bits 13:12 (0
       weights, 1 start rows, 2 reciprocals) while the fit is disabled and
       idle, and gives no hit otherwise
   * - 0x06000
     - ``CAPTURE_CTRL``
     - RW
     - bit 0 run, bit 1 freeze (reads zero), bit 2 release (reads zero),
       bits 12:8 channel A, bits 20:16 channel B
   * - 0x06001
     - ``CAPTURE_STATUS``
     - RO
     - bit 0 SDRAM port open (initialized and out of reset), 1 capturing,
       2 frozen, 3 frozen by a clock loss, 4 capture FIFO overflow, 5 the
       frozen ring lacks words that were still queued when an SDRAM reset
       closed the port, bits 31:16 worst capture FIFO fill since the
       release
   * - 0x06002
     - ``FREEZE_ADDR``
     - RO
     - ring address of the last sample word written before the freeze
   * - 0x06003, 0x06004
     - ``FREEZE_XING_LO``, ``FREEZE_XING_HI``
     - RO
     - label of that sample's crossing, 48 bits (Crossing labels)
   * - 0x06008
     - ``HOST_ADDR``
     - RW
     - bits 23:0, first SDRAM word of the next host transfer
   * - 0x06009
     - ``HOST_CTRL``
     - RW
     - a write starts a transfer, bit 31 write (1) or read (0), bits 6:0
       the word count less one. Reads give bit 0 busy, bit 1 refused, bit 2
       aborted by an SDRAM reset
   * - 0x0600C
     - ``SDRAM_REFRESHES``
     - RO
     - REF commands of the refresh timer since the last ``sdram_rst``, not
       counting the eight of the initialization
   * - 0x0600D
     - ``CAPTURE_WORDS``
     - RO
     - sample words written since the release
   * - 0x06080 + i
     - ``HOST_BUF``
     - RW
     - word i of the host transfer, i = 0 to 127, bits 15:0
   * - 0x02000 + b
     - ``PATTERN``
     - RW
     - crossing b of the orbit, bit 0 filled, bits 2:1 train class
   * - 0x10000 + e·0x1000 + i·0x200 + a
     - ``COEF``
     - WO
     - writes the two staged weights into entry a of the coefficient RAM
       of engine e, sample position i

A coefficient entry holds the amplitude weight in bits 35:18 and the
pedestal weight in bits 17:0, both signed. Its address a is {bank, train
position (2 bits, zero in this release), slot (2 bits), peak gain (2 bits),
own gain (2 bits)}, bank being bit 8. Engine e serves channels 3e, 3e+1 and
3e+2 in slots 0, 1 and 2. Sample position 0 is the oldest sample of the
window and 5 the newest. A write reaches the RAM through the same port that
the weight loader uses.

Raw-sample buffer
-----------------

The raw-sample buffer holds the link words of all 24 channels for the
last 512 crossings, one row per input crossing, row r+1 after row r and
row 0 after row 511. A row holds the words as they arrived, before the
pedestal subtraction. The host can freeze the buffer at an accept and read
it. The event builder keeps its own sample rows, so a frozen buffer does not
change the events.

After ``RAW_CTRL`` bit 0 is set, the first input crossing with ``l1a``
high is the accepted crossing. The buffer goes on writing for 8 more
crossings and then stops, so it holds the 503 crossings before the
accepted one, the accepted one and the 8 after it. ``RAW_STATUS`` gives
the row of the accepted crossing. Writing ``RAW_CTRL`` bit 1 restarts the
writes and clears the frozen state. The loss reset also clears it.

SDRAM contents
--------------

The SDRAM holds 16 M words of 16 bits. The host reaches any word through
``HOST_ADDR``, ``HOST_CTRL`` and ``HOST_BUF``.

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0x000000 to 0x7FFFFF
     - capture ring, one pair of sample words per crossing
   * - 0x800000 + 4·i
     - timestamp record of ring block i, i from 0 to 16,383
   * - 0x900000 + 0x10000·b + 0x4000·p
     - weight library of bin b (0 to 3) and train position p (0 in this
       release)

The pair of crossing k of a capture sits at words 2k (channel A) and 2k+1
(channel B), counted from the last release. A sample word holds the link
word in bits 13:0, 0 for channel A or 1 for channel B in bit 14, and zero
in bit 15. Block i is the 512 sample words from 512·i, 256 crossings. Its
timestamp record is written with the block's first pair and holds the
label of that pair's crossing (48 bits in words 0 to 2, least significant
first) and 0xA000 + 32·B + A in word 3, where A and B are the two captured
channels. A ``CAPTURE_CTRL`` write that sets bit 0 and new channels
together starts the ring with a pair of the new channels, and the record
of block 0 names them.

A library block of one bin and train position holds 1,296 entries of
10 words. Entry n = ((3·c + g)·3 + o)·6 + i, for channel c, peak gain g,
own gain o and sample position i (0 oldest), starts at word 10·n and holds
the weights a, p, b, g and g′. Each weight is 18 bits signed and takes two
words, bits 15:0 first and then bits 17:16 sign-extended. The α and β
of channel c and gain g follow at word 12,960 + 4·(3·c + g), two words
each. α is 24 bits unsigned, bits 15:0 first and then bits 23:16, and β
is 18 bits signed like the weights. Words 13,248 and 13,249 hold the checksum, the sum modulo 2^32
of words 0 to 13,247 taken as unsigned, least significant word first.

Register protocol
-----------------

Registers are reached by the register protocol over UDP, sent to port
0x4C41 of the board's IP address (protocols manual, section Register
protocol). A ``REQUEST`` carries a sequence of operations, and its
``REPLY`` carries one result for each, in the same order. Each operation
starts with an operation word, and a write is followed by its data word.

.. list-table::
   :header-rows: 1

   * - Operation word bits
     - Meaning
   * - 31:28
     - 1 write, 2 read, 3 block read, other codes refuse the request
   * - 27:20
     - words of a block read less one (up to 256 words), zero for a read
       or a write
   * - 19:0
     - register address, the first of a block read

A block read reads consecutive addresses, one access each, and the
address wraps from 0xFFFFF to 0. A result starts with a result word, which
holds the status in bits 31:28 and bits 27:0 of the operation word, and is
followed by one data word for a read and by one data word per address for
a block read. A write has no data word in its result. The data words keep
their count when the operation fails, so the size of a reply follows from
the request alone. A request whose reply would exceed 368 words (1,472
bytes) is refused whole.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
     - Data words
   * - 0
     - done
     - the values read
   * - 1
     - no unit answered the address
     - zero from the failed word on
   * - 2
     - the ``core_clk`` domain is in reset, nothing was written
     - zero from the failed word on
   * - 3
     - no answer from ``core_clk`` within the time-out, and the write can
       still take place when ``core_clk`` returns
     - zero from the failed word on
   * - 4
     - ``core_clk`` has not yet answered an earlier access that timed out,
       nothing was written
     - zero
   * - 5
     - not executed, because an earlier operation of the request failed
     - zero

Operations execute in order, one access at a time. The first access that
fails ends the request, and every later operation is returned with status
5. A failed block read stops at its failed word.

Addresses 0x07000 to 0x07FFF are served in ``eth_clk`` on the local
register port, without a crossing. The session unit raises
``eth_reg_valid`` for one cycle with ``eth_reg_write``, ``eth_reg_addr``
and ``eth_reg_wdata``, and every unit answers ``eth_reg_hit`` and
``eth_reg_rdata`` from registers exactly in the second cycle after it. The
answers are ORed, and a unit that does not hit drives zero. Every other
address is reached through a four-phase request and acknowledge handshake
into ``core_clk``, where the ``core_clk`` side of the bus behaves as before:
``bus_valid`` for one cycle, and ``bus_hit`` with ``bus_rdata`` taken in
the first cycle from four to six after it in which a unit has answered, or
no answer after six. The ``eth_clk`` side answers an access with status 2
at once while ``rst_cfg`` is seen asserted through its synchronizer. An
access that gets no acknowledge within 128 ``eth_clk`` cycles (1.02 µs)
ends with status 3. This is longer than the 0.4 µs pause of ``core_clk``
while the edge clock changes PLL, so the pause causes no time-out. The
timed-out request stays raised, so its address and data stay stable for a
late ``core_clk``, and accesses to ``core_clk`` end with status 4 at once
until ``core_clk`` acknowledges it or ``rst_cfg`` clears the responder. A
stopped ``core_clk`` thus never holds up the protocol.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - request at the expected number, every access answered
     - every operation executes once, in order, and one ``REPLY`` is sent
   * - ``rst_cfg`` asserted when an access starts
     - status 2 at once, nothing reaches ``core_clk``
   * - ``rst_cfg`` asserted while an access is in flight
     - status 2, and a write may have reached its register just before
       the reset cleared it
   * - request raised before a core reset
     - never served, the responder waits for it to drop first
   * - ``core_clk`` stopped during an access
     - status 3 after 1.02 µs, status 4 for later accesses to
       ``core_clk``, and the timed-out access executes once when
       ``core_clk`` returns
   * - request refused whole
     - nothing executes, a ``REPLY`` with status 1 or 2 and no results

The network registers from 0x07000 to 0x070FF are given in the Ethernet
manual, section Registers, and the flash updater and boot registers from
0x07200 to 0x072FF, the flash page buffer from 0x07400 to 0x0743F and the
boot status from 0x07800 in the flash manual. The event unit's registers
from 0x04000 sit in ``core_clk`` and are given in the event unit manual.

The session registers sit in ``eth_clk``. Counters are 32 bits wide, wrap,
and are cleared by ``eth_rst`` only. The floor and the counter of IDs are
described in the protocols manual, section Register protocol.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x07100
     - ``SESSION_OPENS``
     - RO
     - ``OPEN`` messages answered with an ID
   * - 0x07101
     - ``SESSION_REQUESTS``
     - RO
     - requests executed
   * - 0x07102
     - ``SESSION_REPEATS``
     - RO
     - requests answered from a reply cache
   * - 0x07103
     - ``SESSION_OUT_OF_SEQUENCE``
     - RO
     - ``OUT_OF_SEQUENCE`` replies
   * - 0x07104
     - ``SESSION_NO_SESSION``
     - RO
     - ``NO_SESSION`` replies
   * - 0x07105
     - ``SESSION_TABLE_FULL``
     - RO
     - ``OPEN_REPLY`` messages with status 1
   * - 0x07106
     - ``SESSION_CLOSES``
     - RO
     - ``CLOSE`` messages that closed a current or pending ID
   * - 0x07107
     - ``SESSION_EVICTIONS``
     - RO
     - idle sessions evicted for an ``OPEN``
   * - 0x07108
     - ``SESSION_DROPPED``
     - RO
     - datagrams dropped as malformed
   * - 0x07109
     - ``SESSION_REFUSED``
     - RO
     - requests refused whole
   * - 0x0710A
     - ``SESSION_TIMEOUTS``
     - RO
     - accesses to ``core_clk`` ended with status 3
   * - 0x0710B
     - ``SESSION_STATUS_SENT``
     - RO
     - ``STATUS`` datagrams sent
   * - 0x0710C
     - ``SESSION_NEXT_ID``
     - RO
     - next session ID to be issued
   * - 0x0710D
     - ``SESSION_ID_FLOOR``
     - RO
     - ID floor
   * - 0x0710E
     - ``SESSION_IDLE_LIMIT``
     - RW
     - bits 15:0, idle seconds after which a session can be evicted, 60
       after ``eth_rst``
   * - 0x0710F
     - ``SESSION_BRIDGE``
     - RO
     - bit 0 ``rst_cfg`` seen asserted, 1 a timed-out access to
       ``core_clk`` not yet acknowledged
   * - 0x07140 + 8n + k
     - ``SESSION_ENTRY``
     - RO
     - entry n from 0 to 3, field k: 0 flags (bit 0 current session, 1
       pending ID, 2 reply cached, 3 entry used), 1 IP address, 2 UDP port,
       3 current ID, 4 expected number, 5 pending ID, 6 first number, 7
       idle seconds

Writes to the read-only session registers are answered and ignored. Other
addresses from 0x07100 to 0x071FF are not answered.

Requests on one register or memory
----------------------------------

The session unit handles one request at a time, in the order in which the
datagrams arrive, and makes one access at a time, so host accesses never
meet each other and the requests of two hosts interleave only as whole
requests. Where a host access meets the board's own use of a register or
memory, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - ``COEF`` entry
     - host write and an engine read of the same entry in one cycle
     - the read returns the old weights. A window whose positions are read
       across the write can mix old and new weights, so weights are written
       only into the bank that is not active.
   * - ``BANK_REQUEST``
     - host write and a swap in the same window
     - the order is free, and a request that misses the swap is served at
       the next empty crossing that follows a train
   * - ``PATTERN`` entry
     - host write and the bank selection's read of the same crossing
     - the order is free
   * - ``FRAME_ERRORS``, ``LANE_ERRORS``
     - clear through ``LINK_CTRL`` and an error in the same cycle
     - the clear wins and that error is not counted
   * - ``PEDESTAL``
     - host write and the normalizer's use
     - the new value is used a few cycles after the bus write, and a
       window can hold samples normalized with the old and the new value
   * - ``LINK_CAL_PHASE``
     - host write while the link is aligned
     - the value is used at the next alignment
   * - ``PEDESTAL_MEAN``
     - host read and the latch of a new mean
     - the read returns the old or the new mean, the order is free
   * - ``HOST_BUF``
     - host register access and the transfer engine on one word
     - the order is free
   * - ``CAPTURE_CTRL``
     - host write and the start of a crossing
     - the run bit and the channels of the write take effect together, from
       the same crossing on
   * - ``EVT_LATENCY``
     - host write and an L1A in the same crossing
     - the order is free, and the accept uses the old or the new latency
       for both its window and its row test
   * - SDRAM ring
     - host write and running capture
     - the transfer is refused (``HOST_CTRL`` bit 1) and nothing is written
   * - SDRAM ring
     - host read and running capture, one address
     - the read returns the last word captured before the ``HOST_CTRL``
       write, or a later one
   * - SDRAM library
     - host write and a load of the same bin
     - the order is free, the loader reads the old or the new word and the
       checksum shows a mixture
   * - ``COEF`` entry
     - host write while the weight loader writes
     - the host write fails

Resets of one domain
--------------------

Every clock domain can be reset alone, and no port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Domain and reset
     - Outcome
   * - ``core_clk``, ``rst_loss``
     - The pipelines, the link FIFO read pointers and the alignment state
       are cleared, and the links retrain. Towers are zero with the link
       error bit set until every link is aligned again. Configuration,
       the active bank, the coefficient RAMs and the bunch pattern are
       kept. The register port stays open, because the registers take only
       ``rst_cfg``, and status registers read their reset values.
   * - ``core_clk``, ``rst_cfg``
     - Power-up only. Every register returns to its reset value. Accesses
       made meanwhile fail with status 2, and the first access after the
       release executes.
   * - ``link_clk[n]``, ``link_hold``, a stopped bit clock or ``LINK_CTRL``
       bit 3
     - Link n drops alignment and retrains when its clock runs and the hold
       has ended. Its registers stay reachable in ``core_clk`` and report
       the link not aligned. Towers are zero with the link error bit set
       meanwhile. A hold set with a count in bits 15:8 ends that many
       ``core_clk`` cycles after the write, and the reset request of the
       link domain drops in the next cycle.
   * - ``fit_clk``, ``fit_rst``
     - Fits in flight are abandoned. Their windows carry zero with the
       clipped flag, and requests made meanwhile are not fitted (template
       fit manual, section Resets).
   * - ``sdram_clk``, ``sdram_rst``
     - The bunch-clock monitor restarts its window and keeps its last
       verdict until the window has filled again (2.5 µs), so a running
       bunch clock is not flagged as lost. The SDRAM controller restarts
       and initializes the SDRAM again without the power-up wait. The SDRAM
       registers keep answering, but a ``HOST_CTRL`` write fails until the
       port is open again (``CAPTURE_STATUS`` bit 0). A host transfer in
       progress ends with ``HOST_CTRL`` bit 2 set. Capture pauses and
       restarts the ring at word 0 with its freeze and status bits kept.
       The weight loader port delivers the words of its request in full
       and in order once the SDRAM is ready again.
   * - ``eth_clk`` and ``rgmii_rx_clk``, ``eth_rst``
     - The session table is emptied and the session counters are cleared,
       while the ID counter is kept and the floor raised (protocols
       manual, section Register protocol). A request under execution is
       abandoned without a reply. An access in flight to ``core_clk`` ends
       on the ``core_clk`` side, so no unit sees half a transfer. Datagrams
       that arrive during the reset are dropped, and a datagram offered in
       the first cycle after the release is taken and answered.
