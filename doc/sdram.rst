SDRAM unit
==========

``sdram_unit`` drives the 256 Mbit x16 SDR SDRAM at 160 MHz. It writes the
raw samples of two chosen channels into a ring buffer, reads the weight
library for the weight loader in ``calo_core``, and gives the host single
word access through the register bus. Its registers and the three ports
sit in ``core_clk``, the controller in ``sdram_clk``, and every word that
crosses between them passes through a dual-clock FIFO or a request and
acknowledge handshake.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``sdram_unit``
     - ``core_clk``
     - registers, capture front end, host transfer engine and its buffer,
       loader port, the clock crossings
   * - ``sdram_fifo``
     - both
     - dual-clock FIFO with Gray pointers, used for capture, timestamps and
       loader data
   * - ``sdram_ram``
     - both
     - one DP16KD as 512 × 36 with its output register, inside the two
       large FIFOs
   * - ``sdram_ports``
     - ``sdram_clk``
     - the capture, host and loader requesters as the controller sees them
   * - ``sdram_ctrl``
     - ``sdram_clk``
     - initialization, refresh, the two-stage request pipeline, read return
   * - ``sdram_phy``
     - ``sdram_clk``
     - forwarded clock, output registers, data input registers

Address map
-----------

The SDRAM holds 2\ :sup:`24` words of 16 bits, addressed by a 24-bit word
address. Bits 23:22 select the bank, bits 21:9 the row and bits 8:0 the
column. The ring therefore fills banks 0 and 1, and the timestamp records
and the weight library share bank 2 on other rows, so capture and the
loader meet on a bank only at the block starts of the ring.

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0x000000 to 0x7FFFFF
     - ring, sample pair k at 2k (channel A) and 2k+1 (channel B)
   * - 0x800000 + 4i
     - timestamp record of ring block i
   * - 0x900000 + 0x10000·b
     - weight library, bin b, train position 0 (format in the weight loader)

A sample word holds the 14-bit link word in bits 13:0, 0 for channel A or
1 for channel B in bit 14, and 0 in bit 15. Block i is the 512 sample
words from 512i, that is 256 crossings. Its record holds the label of the
block's first pair in words 0 to 2, least significant word first,
and 0xA000 + 32·(channel B) + (channel A) in word 3. A block's record is
written right after its first pair.

Controller
----------

Initialization
~~~~~~~~~~~~~~

The command registers hold a NOP from configuration, so the first clock
edges at the pins carry no command. After ``sdram_rst`` the controller
drives NOP for ``INIT_WAIT`` cycles (16,384, 102.4 µs), then PRECHARGE ALL,
eight AUTO REFRESH commands tRFC apart, and LOAD MODE REGISTER with 0x030
(CAS latency 3, burst length 1, sequential). Single-word bursts are used because every requester moves one
word at a time. The SDRAM counts as initialized seven cycles later. CKE is
held high throughout. A reset after the first initialization skips the
power-up wait, so that a short loss of the local PLL does not also break
the refresh interval. The flag that tells the two apart keeps its power-up
value until the first initialization ends, and no reset clears it.

Request pipeline
~~~~~~~~~~~~~~~~

The controller follows the rules of the SDRAM request pipeline in the
protocols chapter: requesters, two stages, bank table bypass, stalls, grant
hold, fence and the priority refresh, urgent capture, host, loader,
capture. Stage B is a register that holds the command for one cycle, and
the output registers in the I/O cells put it on the pins one cycle later.

Stage A decides from registered lookups, so that only the choice, the go
of the chosen requester and the next state lie between registers. This puts
the bank table a few cycles behind the decisions. The table is written one
cycle after
stage B, and each requester's row is compared with the open row of every
bank in one register stage, then selected by its bank in a second. A
decision can therefore see the table as it was up to four cycles earlier.
The bypass of the rules is met by keeping the four cycles after every ACT,
PRE, PRECHARGE ALL and REF free of commands. The device timers already keep
the first two of these cycles free, so the quiet cycles add two cycles to
every ACT and every PRE, four to a row change. The timers are loaded three counts short to match the lag,
so every other wait ends on the same cycle as without it. In simulation
``sdram_ctrl`` also keeps an exact bank table, written at every decision,
and reports an error for any ACT, PRE, RD, WR or REF that disagrees with
it.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles, device
     - Cycles, controller
   * - ACT
     - RD or WR to that bank
     - 3 (tRCD)
     - 5
   * - PRE, PRECHARGE ALL
     - ACT or REF
     - 3 (tRP)
     - 5
   * - ACT
     - PRE of that bank
     - 7 (tRAS)
     - 7
   * - WR
     - PRE of that bank
     - 2 (tWR)
     - 2, to any bank
   * - RD
     - WR
     - 5 (CL + 2)
     - 5
   * - REF
     - any command
     - 10 (tRFC)
     - 10

tRRD (12 ns) and tRC (60 ns) need no timer of their own, because an ACT is
always followed by at least four quiet cycles and tRAS plus tRP is 62.5 ns.

The order of stage A is taken from the request flags of the cycle before,
which saves a LUT level. A requester whose last word has just been issued
can therefore be chosen once more, and that cycle issues nothing, the same
as a chosen request that waits for a timer. The grant hold is exact, so
the choice never moves away from a requester between its PRE or ACT and
its column command. A requester that withdraws its request while it holds
the grant (only at a port reset) releases it.

``sdram_ports`` keeps the urgent flag of capture. The FIFO level is
compared with ``URGENT`` (64 words, 32 entries) and ``RELEASE`` (32 words,
16 entries) in one register stage, and the flag follows in the next, so the
comparisons stay off the path from the pointer subtraction. The flag is
set at ``URGENT`` and cleared below ``RELEASE``.

In simulation ``sdram_ctrl`` also checks the grant hold. Once a requester
has fired PRE or ACT, no other requester may fire before the column command
or REF that it opened for, unless the holder has withdrawn its request. A
breach stops the run.

A requester whose row or bank changes waits two cycles until the row
comparison has caught up. Capture changes row every 512 words and twice
around each timestamp record, the loader every 512 words, and the host at
every request.

Refresh
~~~~~~~

A timer requests a refresh every 1,248 cycles (7.8 µs). The refresh
closes every open bank with PRECHARGE ALL, holding the grant, and then
issues REF. ``SDRAM_REFRESHES`` counts the REF commands of this timer since
the last ``sdram_rst``. The eight REF commands of the initialization are
not counted.

Read return
~~~~~~~~~~~

Every RD enters a tag shift register of ``READ_DELAY`` stages together with
its requester. The data reach the controller's input register in the cycle
the tag leaves the shift register. ``board_top`` sets ``READ_DELAY`` to 8,
derived below. A simulation with no board delays sees the data one cycle
earlier and needs 7, the default of ``sdram_unit``.

Capture
-------

In every crossing in which capture runs, the words of channel A and channel
B are taken from ``link_word`` through one multiplexer, channel A in phases
0 and 1 and channel B one cycle later, because the link words stay in place
for the whole crossing. The lane and the link are selected in two register
stages, as the link words come from both sides of the die. The channel
numbers and the run state are both taken at the ``core_clk`` edge that
starts the crossing, so a ``CAPTURE_CTRL`` write that takes effect at that
edge changes both from the next crossing on. The pair is pushed in phase 0
of the next crossing as one entry into the capture FIFO (512 entries, one
DP16KD in its 512 × 36 shape). Entry bits 13:0 hold channel A, 27:14
channel B, 28 marks the first entry after a release and 29 the first pair
of a block. The first pair of a block also pushes its label and the two
channel numbers into an eight-entry timestamp FIFO in LUT RAM.

The capture FIFO holds 511 crossings, because its full flag is registered
and comes one entry early. Capture waits longest when the level has just
reached ``URGENT`` and a refresh falls due right before a block start, so
that it must also open the next ring row and the record row in bank 2.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - push to the order of stage A (pointer synchronizer, Gray decoding,
       comparison, urgent flag, order register)
     - about 7
   * - read to write timer after the last loader read
     - 4
   * - rest of tRAS before PRECHARGE ALL
     - 7
   * - PRECHARGE ALL to REF, with the quiet cycles
     - 5
   * - REF to the next command (tRFC)
     - 10
   * - capture ACT to WR, with the row comparison wait
     - 7
   * - next ring row, PRE and ACT with the waits
     - 14
   * - record row in bank 2, PRE and ACT with the waits
     - 14
   * - total
     - 68

Up to 34 words arrive in that time, so the FIFO needs ``URGENT`` + 34 = 98
words (49 entries) and has 462 entries of margin. The chain of the
protocols chapter, a host row change in the capture bank, is about 12
cycles shorter in the controller. The urgent flag only keeps capture
ahead for longer, so ``RELEASE`` does not enter the bound. The full-length
run (``make sdram-rate``) sees at most 43 entries.

Capture runs while ``CAPTURE_CTRL`` bit 0 is set, the ring is not frozen,
the SDRAM port is open and ``rst_loss`` is low. A pair that finds the FIFO
full is dropped and sets the overflow bit. The pair of input crossing x
carries its label x, bits 47:0 of the board's crossing count (clocks
manual, Crossing count), which the unit takes from ``calo_core`` in the
phase 0 that presents the pair's words.

In ``sdram_clk`` each entry becomes two one-word writes, followed by the
four record words when it starts a block. The pair index restarts at 0 with
the first entry after a release, so the ring restarts at word 0.
``CAPTURE_WORDS`` counts the sample words written since then.

A write of ``CAPTURE_CTRL`` bit 1 freezes the ring, and so does
``clock_lost`` while capture runs, which also sets the loss bit. Words
already in the FIFO are still written. ``FREEZE_ADDR`` and the
``FREEZE_XING`` registers give the ring address and the label of the
newest pair pushed, so they stay fixed while the ring is frozen. A
write of bit 2 releases the ring and clears the frozen, loss and overflow
bits and the worst fill. A release while ``clock_lost`` is still high
freezes a running capture again at once. A release, or a write that sets
the run bit, made while a host transfer that writes ring words is busy
takes effect when that transfer ends, so the transfer never meets running
capture on the ring. While a release or a run bit waits, ``CAPTURE_CTRL``
reads the run bit as 0 and ``CAPTURE_STATUS`` still shows the ring frozen.
The channels and the freeze bit of the same write take effect at once, and
a later write that clears the run bit also drops a waiting run. The hold
begins in the cycle that accepts the transfer, one cycle after the
``HOST_CTRL`` write, so a release written in that cycle waits as well. A
transfer cut by an SDRAM reset ends the hold.

Host access
-----------

A write of ``HOST_CTRL`` starts a transfer of 1 to 128 words between
``HOST_BUF`` and the SDRAM, from the word address in ``HOST_ADDR`` upwards
(modulo 2\ :sup:`24`). The engine moves one word per handshake. It sets
the address, the direction and for a write the data, raises its request,
and waits for the acknowledge, which carries the read data. The controller
accepts the request at the third ``sdram_clk`` edge, one more than the
capture FIFO pointer takes, and fences it behind every capture entry it
has seen. A host read of the ring therefore returns the last word pushed
before the ``HOST_CTRL`` write, or a later one. Each word costs about
0.13 µs, mostly in the synchronizers of the handshake, so 128 words take
about 16 µs. While a bin load runs, a host word waits for the next urgent
burst of capture to meet its fence, which comes once per swing of the
capture FIFO between ``URGENT`` and ``RELEASE`` (about 1 µs), so 128 words
take up to about 130 µs.

A transfer is refused, and sets ``HOST_CTRL`` bit 1, when it would write a
word of the ring (0x000000 to 0x7FFFFF, counting the wrap past 0xFFFFFF)
while capture runs, or when it starts while another one is busy. Bit 1
stays set until the next transfer starts. ``HOST_BUF`` can be read and
written during a transfer, and the order against the engine's own accesses
is free.

Loader port
-----------

``calo_core`` raises ``load_req`` with an address and a word count. The
port answers with one ``load_ack`` pulse and then delivers exactly
``load_count`` words in address order on ``load_word`` with valid and
ready. It gives no acknowledge while the SDRAM port is closed. The request
crosses into ``sdram_clk`` with a four-phase handshake. The loader requester
then issues one read per word, each only while the loader FIFO (512 words,
one DP16KD) has room for it and for every read in flight. The room is
counted three cycles late, so 16 words are kept spare. Two registers after
the FIFO drive ``load_word`` and ``load_word_valid``, so that
``load_word_ready`` reaches no further than their enables.

Registers
---------

Every register sits in ``core_clk`` and answers in the second cycle after
its request. Configuration and status take ``rst_cfg`` only. The frozen ring
and its status must survive the loss reset that follows a clock loss.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x06000
     - ``CAPTURE_CTRL``
     - RW
     - bit 0 run (power-up 0), bit 1 freeze (write 1, reads 0), bit 2
       release (write 1, reads 0), bits 12:8 channel A, bits 20:16
       channel B (channels 24 to 31 give zero words)
   * - 0x06001
     - ``CAPTURE_STATUS``
     - RO
     - bit 0 SDRAM port open, 1 capturing, 2 frozen, 3 frozen by clock
       loss, 4 capture FIFO overflow, 5 frozen ring incomplete, bits 31:16
       worst FIFO fill in entries since release
   * - 0x06002
     - ``FREEZE_ADDR``
     - RO
     - ring address of the newest sample word pushed, bits 22:0
   * - 0x06003
     - ``FREEZE_XING_LO``
     - RO
     - label of that word, bits 31:0
   * - 0x06004
     - ``FREEZE_XING_HI``
     - RO
     - label bits 47:32 in bits 15:0
   * - 0x06008
     - ``HOST_ADDR``
     - RW
     - bits 23:0, first word address of the next transfer
   * - 0x06009
     - ``HOST_CTRL``
     - RW
     - write: bit 31 = 1 write, 0 read, bits 6:0 words − 1. Read: bit 0
       busy, bit 1 refused, bit 2 aborted by an SDRAM reset. A write while
       the port is closed fails.
   * - 0x0600C
     - ``SDRAM_REFRESHES``
     - RO
     - REF commands of the refresh timer since the last ``sdram_rst``
   * - 0x0600D
     - ``CAPTURE_WORDS``
     - RO
     - sample words written since release
   * - 0x06080 + i
     - ``HOST_BUF``
     - RW
     - word i of the transfer, bits 15:0, i from 0 to 127

``SDRAM_REFRESHES`` and ``CAPTURE_WORDS`` are copied from ``sdram_clk`` by a
toggle handshake and are at most about ten cycles old.

Resets
------

The SDRAM port is open while the SDRAM is initialized and ``core_clk`` is
out of ``rst_cfg``. ``CAPTURE_STATUS`` bit 0 shows it. The port closes at
once when either side enters reset, stays closed for at least 16 cycles,
and clears both sides of its FIFOs only after ``core_clk`` has seen it
close.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``sdram_rst`` alone
     - The controller and its requesters restart, and the SDRAM is
       initialized again. Words still in the FIFOs are lost. Registers keep
       answering, except that a ``HOST_CTRL`` write fails. A host transfer
       in progress ends at once with bit 2 set. Capture pushes nothing
       while the port is closed, without counting an overflow, and starts
       the ring again at word 0 once it opens, keeping the freeze, loss and
       overflow bits. If the port closes while the ring is frozen and
       the capture FIFO still holds entries, those words never reach the
       ring although ``FREEZE_ADDR`` counts them, and bit 5 of
       ``CAPTURE_STATUS`` is set until the release. The FIFO level is seen
       through the pointer synchronizers, so the bit can also be set when
       the last entries were written just before the port closed. The
       loader port keeps its request and asks again for
       the words not yet delivered, so ``calo_core`` still receives exactly
       the words it asked for, in order. ``SDRAM_REFRESHES`` and
       ``CAPTURE_WORDS`` restart from 0. The SDRAM contents are kept,
       unless the reset outlasts the device's refresh period.
   * - ``rst_cfg``
     - Power-up only. Every register returns to its power-up value and the
       port closes and opens again.
   * - ``rst_loss``
     - Capture pushes nothing while it is asserted. Nothing else changes.
   * - ``clock_lost``
     - A running capture freezes with the loss bit set.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Mechanism
   * - ``core_clk``
     - ``sdram_clk``
     - capture entries, timestamp entries
     - dual-clock FIFOs, Gray pointers through two registers
   * - ``sdram_clk``
     - ``core_clk``
     - loader words
     - dual-clock FIFO, Gray pointers through two registers
   * - ``core_clk``
     - ``sdram_clk``
     - host request with address, direction and data
     - four-phase handshake, request through three registers, fields
       stable while it is high
   * - ``sdram_clk``
     - ``core_clk``
     - host acknowledge with read data
     - same handshake, acknowledge through two registers
   * - ``core_clk``
     - ``sdram_clk``
     - loader request with address and count, acknowledge back
     - four-phase handshake, two registers each way
   * - ``sdram_clk``
     - ``core_clk``
     - ``SDRAM_REFRESHES``, ``CAPTURE_WORDS``
     - toggle handshake, copies stable while the toggle differs
   * - ``sdram_clk``, ``core_clk``
     - ``core_clk``, ``sdram_clk``
     - port open, ``core_clk`` out of reset
     - levels through two registers

Interface timing
----------------

``sd_clk`` leaves through an ``ODDRX1F`` with D0 = 0 and D1 = 1, so it is
``sdram_clk`` inverted and delayed like every other output. Commands,
addresses, byte masks and write data leave through ``ODDRX1F`` cells with
both inputs equal, which makes them output registers in the I/O cells. The
data enable comes from a fabric register clocked at the same edge. Each
``sd_dq`` input goes to an ``IDDRX1F``, and the controller takes the sample
of the falling edge.

The figures marked assumed must be checked against the chosen SDRAM's data
sheet, the board layout and the device timing model.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - clock period T
     - 6.25 ns
     - ``sdram_clk``
   * - tAC, tOH at CL 3
     - 5.4 ns, 2.5 ns
     - assumed, 166 MHz grade
   * - tIS, tIH
     - 1.5 ns, 0.8 ns
     - assumed, 166 MHz grade
   * - tHZ
     - 5.4 ns
     - assumed, 166 MHz grade
   * - output register to pad, ``tout``
     - 3.5 ns
     - assumed
   * - pad to input register, ``tin``
     - 1.0 ns
     - assumed
   * - input register setup and hold
     - 0.3 ns, 0.5 ns
     - assumed
   * - skew between any two outputs
     - 0.3 ns
     - assumed
   * - board flight each way, ``f``
     - 0.5 ns
     - assumed

Commands and write data change ``tout`` after a rising edge of
``sdram_clk``, and ``sd_clk`` rises ``tout`` after the falling edge. The
clock insertion delay is the same for all these I/O cells. The SDRAM thus
sees setup and hold of T/2 − skew = 2.83 ns, 1.33 ns more than tIS and
2.03 ns more than tIH.

A read issued at the rising edge at which the RD leaves the output
register is sampled by the device at T/2 + ``tout`` + ``f``. Its data are
valid at the input register from T/2 + ``tout`` + 2T + tAC + 2\ ``f`` +
``tin`` = 26.53 ns until T/2 + ``tout`` + 3T + tOH + 2\ ``f`` + ``tin`` =
29.88 ns. The falling edge at 4.5T = 28.13 ns lies inside with 1.30 ns of
setup and 1.25 ns of hold margin after the register's own figures, so the
sum of ``tout``, the flights and ``tin`` may differ from the assumed 5.5 ns
by ±1.25 ns. The ``IDDRX1F`` hands the sample over at 5T, and the
controller's input register takes it at 6T. Counted from the stage B
register, one cycle earlier, that is ``READ_DELAY`` = 8. With no board
delays the window lies one cycle earlier and ``READ_DELAY`` is 7.

A write follows a read by five cycles. The SDRAM releases the data bus
tHZ after the third edge after the RD, 3T + 5.4 ns = 24.15 ns after the RD
edge at its pins. The FPGA starts to drive half a cycle before the SDRAM
samples the WR, 5T − T/2 = 28.13 ns after that edge, which leaves 3.98 ns
less two flights.

Resources
---------

Synthesis of ``board_top`` (``make synth``, per-unit table) gives the SDRAM
unit 2,349 LUT4 (carry cells counted as two), 1,927 flip-flops and 3 DP16KD
(capture FIFO, loader FIFO, host buffer), against the budget's 2,500 LUT4
and 6 DP16KD. The command and
data registers sit in the I/O cells of bank 1. About 900 LUT4 of the unit
are in ``core_clk``, largely the channel selection, the 48-bit crossing
count and its copies, the register read path and the host engine.
