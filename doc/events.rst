Time, quality and events
========================

On each trigger accept the board copies the accepted window and its filter
results into a derandomizer, forms the time and the quality sum of every
channel with four multipliers, keeps the channels above their thresholds
and writes the event into a dual-clock event FIFO. A shipper in ``eth_clk``
packs the events into UDP datagrams for the host. The arithmetic and the
event format are those of the model manual, section "Time, quality and
event records", and the unit follows them bit for bit.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``event_core``
     - ``core_clk``
     - sample and results latency buffers, accepts, derandomizer, copy,
       builder, registers, write side of the event FIFO
   * - ``event_quality``
     - ``core_clk``
     - B, t, residuals, Q and the quality flag of one channel per eight
       cycles, inside ``event_core``
   * - ``event_tables``
     - ``core_clk``
     - b, g, g′, α and β of both bank halves, inside ``event_core``
   * - ``event_fifo``
     - both
     - 1,024 words of 32 bits and the two pointer synchronizers
   * - ``event_shipper``
     - ``eth_clk``
     - datagrams through UDP client 2

``event_core`` sits in ``calo_core`` (instance ``u_events``), and
``event_fifo`` and ``event_shipper`` sit in ``board_top`` beside the
Ethernet unit (``u_event_fifo``, ``u_event_shipper``).

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Connected to
   * - ``row_sample``, ``row_gain``
     - window position 2 of the normalizer (``win_sample``, ``win_gain``),
       ``row_valid`` tied high
   * - ``l1a``
     - ``l1a_link`` of ``bank_select``, taken at phase 0 into a register.
       ``l1a_link`` moves to the next crossing at the phase 0 edge, so
       without the register the unit would take in phase 1 the L1A of the
       crossing after its own.
   * - ``result_amp``, ``result_peak_gain``, ``result_flags``
     - outputs of the eight filter engines, with valid, slot and bank
       taken from engine 0
   * - ``fit_*``
     - tied to zero, see Limits of this release
   * - ``load_busy``, ``table_*``
     - weight loader, through ports of ``bin_control``
   * - ``derand_tags``
     - guard of the weight loader in ``bin_control``
   * - ``busy``
     - ``out_link``, bit 6 of the frame word
   * - ``bus_*``
     - core register bus, the answer ORed with the other units of
       ``calo_core``
   * - ``fifo_*``
     - ``calo_core`` ports ``evt_fifo_*``, write side of ``event_fifo``
   * - shipper ``fifo_*``
     - read side of ``event_fifo`` in ``eth_clk``
   * - shipper ``tx_*``
     - UDP client 2 of ``eth_unit``
   * - shipper ``dest_ip``, ``dest_port``
     - ``EVENT_IP`` and ``EVENT_PORT`` of the network registers
   * - shipper ``flush_cycles``
     - 1,250 ``eth_clk`` cycles (10 µs, 400 crossings)
   * - shipper ``datagrams_sent``, ``events_sent``
     - not read, no network register holds them yet

``event_core`` and the write side of ``event_fifo`` take the core's own
copies of ``rst_cfg`` and ``rst_loss``. The shipper takes ``eth_rst`` as its
reset and, as its power-up reset, ``rst_cfg`` brought into ``eth_clk``
through three flip-flops, so that its read pointer is cleared with the
write pointer.

Latency buffers
---------------

Crossing x below is the crossing whose phase 0 presents the link words of
input crossing x, and x is its label (clocks manual, Crossing count). The
unit takes the board's crossing count from ``calo_core`` (``crossing``) and
keeps none of its own. The timestamp of an event is the label of the
window's reference crossing.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Row
     - Written
     - Width
   * - samples
     - y and own gain of the 24 channels of input crossing r
     - phase 1 of crossing r+3, from window position 2 of the normalizer
     - 360 bits
   * - results
     - A, peak gain, clipped and error of the 24 channels of window w, and
       its bank tag
     - phase 0 of crossing w+5, after the slot-0 result of crossing w+4
     - 577 bits

Both hold 512 rows. A sample row is written three crossings after its own
crossing because its copy is the limit on the L1A latency, and window
position 2 already holds it then.

An L1A sampled in crossing x (``l1a_link``) accepts window w = x − L, where
L is ``EVT_LATENCY``. The copy of an accept starts in phase 0 of crossing
x+1 at the earliest and reads sample row w−5 in its first cycle. Copies
follow each other every two crossings. In a burst of 16 L1As in
consecutive crossings from crossing x0, the last copy therefore starts in
crossing x0+31 and reads row w−5 of window w = x0+15−L, which is
overwritten in phase 1 of crossing w+510. The read comes first while
x0+31 ≤ x0+525−L, that is, for L ≤ 494. The results row of window w is
written in crossing w+5 and read one crossing after the L1A, so the unit
alone needs L ≥ 5. The board supports the latency range of the budgets
manual, section "Accepts", 14 to 493 crossings.

Accepts and the derandomizer
----------------------------

An accept is taken only when the sample rows of its whole window were
written after the last loss reset, that is, when at least L + 6 rows have
been written since it. Any other L1A is ignored and not counted. Every
accept takes the next trigger number and joins a queue of 32 tokens in
trigger order. A token holds the trigger number, the window's crossing and
whether it has a derandomizer slot.

.. list-table::
   :header-rows: 1

   * - State at the accept (phase 1)
     - Result
   * - fewer than 16 events hold a slot
     - the token takes the next of the 16 slots in turn and its copy is
       queued
   * - 16 events hold a slot
     - overflow: ``EVT_OVERFLOWS`` counts, and the token is sent as a
       16-byte header with status bit 0, status bits 1 to 4 zero and an
       empty mask
   * - 32 tokens wait
     - lost: ``EVT_LOST`` counts, the trigger number is used and nothing
       is sent

An event holds its slot from the accept until the builder has committed
it. While all 16 slots are held, ``busy`` is asserted for the busy bit of
the output frame. Tokens are built in trigger order, so an overflow
header waits behind the events accepted before it.

Copy
~~~~

The copy is decided in phase 2, also in the last cycle of the copy before,
and runs six cycles from the next phase 0. Cycle i reads sample row w−5+i,
and each row enters the slot's snapshot RAM in the cycle after its read.
The results row is read in cycle 0 and registered twice, and in cycle 2 it
is written, with the fit fields resolved, into the slot's results snapshot.

Fits
~~~~

The fit port gives, at most one result per crossing and only in phase 2,
the channel, the window that received the fitted energy, the crossing c of
the clipped sample, A3 saturated to 20 bits and the time of the record.
The unit keeps the newest result of each channel. A clipped window w of
channel ch takes:

* the fitted A and t with the fitted and time-valid flags, when the kept
  result of ch aimed at w,
* A = 0, when the kept result came from a clipped sample of window w
  (w − c from 0 to 5) and aimed at another window,
* A = 524,287 and status bit 4 otherwise.

The window labels are compared in their low 12 bits, in copy cycle 1,
and the kept values are taken in cycle 2. A result given in crossing a is
seen by a copy that starts in crossing a+1 or later, because results are
taken in phase 2 only and so never change between the two cycles. The
model lets a fit result arrive 17 crossings after its clipped sample c
(``FIT_ARRIVAL``), so the copy of window c+2 sees it for L of 15 or more.
That delay is an assumption, because the port is not yet connected to the
template fit (see Limits of this release). The loss reset clears the kept
results.

Builder
-------

The builder decides in phase 2 to start the head token in the next
crossing. A token with a slot may start once its copy has ended, three
crossings after the copy started, and a header token one crossing after
its accept. The builder also needs room for a full event (52 words) in the
event FIFO. A full event takes exactly 75 crossings (225 cycles) and a
header 2 crossings, each ending with the commit in phase 2 of its last
crossing. The next decision comes in the crossing after a commit.

The 24 channels pass in order through five frames of eight cycles, a new
channel in every frame, whether or not they are kept. The fetch frame reads
the channel's snapshot fields, the six sample rows and the table words at
entry ((3c + peak gain) · 3 + own gain) · 6 + i. The four frames of
``event_quality`` follow.

.. list-table::
   :header-rows: 1

   * - Frame cycle
     - Narrow multipliers (18 × 16)
     - Wide multipliers (28 × 18)
   * - 0, 1, 2
     - b·y, two samples per cycle, channel k
     - A·g, two samples per cycle, channel k
   * - 3
     - a², channel k
     - B·g′ of samples 0 and 1, channel k−1
   * - 4, 5
     - r² of samples 0 to 3, channel k−2
     - B·g′ of samples 2 to 5, channel k−1
   * - 6
     - r² of samples 4 and 5, channel k−2
     - −B·R and β·a², channel k−1
   * - 7
     - idle
     - idle

Narrow products arrive two cycles after their operands. A wide product is
formed from the products of the low 17 and the high 11 bits of its first
operand, which are added in a third cycle. In the first frame the rounding
term of B is added in cycle 5, B is shifted in cycle 6 and saturated as it
moves on, and y − A·g is formed for the residuals. Each residual follows one
cycle after its B·g′ product. In the third frame the sums of t and of the
limit are formed in cycle 1, t is shifted in cycle 2 and saturated in
cycle 3, and the record leaves in cycle 2 of the fifth frame. β enters the
wide multiplier as β >> 1, and a² is added back for an odd β, so that the
18-bit unsigned β fits a signed operand.

A kept channel's record is written into the FIFO as two words after the
16-byte header position, and the header follows the last record, so the
mask and the status are complete when it is written. The commit then moves
the write pointer over the whole event. The status bits are those of the
model manual. Bits 2 to 4 are taken over all 24 channels of the window, and
bit 5 is set on the first event committed after ``rst_cfg`` or
``rst_loss``.

Tables
------

Each of b, g and g′ is a RAM of 4,096 × 18 bits at {half, entry}, of which
2 × 1,296 entries are used. α (24 bits) and β (18 bits) are RAMs of 256
entries at {half, 3c + g}. The tables hold train position 0.

The weight loader writes the shadow half while it loads a bin, b, g and g′
at words 10n+5, 10n+7 and 10n+9 of entry n and α and β at the second word
of each pair, and ``bin_control`` passes these writes and the loader's
busy state to ``event_core``. The derandomizer reports to the loader's guard
(``derand_tags``) the bank tag of every slot from its copy to its commit,
and both halves while a copy is queued or running, so a half is never
written while an event that uses it waits.

The host reaches every entry through ``EVT_TABLE_ADDR`` and
``EVT_TABLE_DATA``. A write of ``EVT_TABLE_DATA`` writes the entry and
advances bits 10:0 of the address. While the loader runs, accesses to
``EVT_TABLE_DATA`` give no hit and change nothing. A read returns the entry
at the address, b, g and g′ sign-extended to 24 bits. It is served through
the builder's read port, because a second port for the host would make
every table RAM true dual-port and double its blocks. A read therefore
gives no hit unless the builder has been idle and the address unchanged in
the cycle of the request and the three before.

Event FIFO
----------

The FIFO holds 1,024 words of 32 bits, big-endian as the event bytes. The
builder writes the words of an event above the committed pointer and
moves it at the commit. The committed pointer crosses into ``eth_clk``
through a copy that follows it one word per cycle, and the read pointer
crosses back as it advances, so every crossing pointer changes in one Gray
bit at a time. The shipper takes an event only when all of its words lie
below the crossed pointer.

Shipper
-------

The shipper reads the mask of the next event from its fourth word, and
adds whole events to a datagram while the events fit 1,464 bytes. It
requests the datagram from UDP client 2 when the next event does not fit,
or when ``flush_cycles`` ``eth_clk`` cycles have passed since its first
event and no further event is complete. While the destination address or
port is 0 nothing is requested, and the events wait in the FIFO, so the
builder stops once the FIFO is full and the derandomizer then overflows.

.. list-table::
   :header-rows: 1

   * - Datagram bytes
     - Field
   * - 0 to 3
     - sequence number, 0 for the first datagram after a reset of the
       shipper
   * - 4, 5
     - number of events
   * - 6
     - format, 1
   * - 7
     - bit 0 set in the first datagram after a reset of the shipper
   * - 8 onward
     - the events, whole and in trigger order

The UDP source port is 0x4C42. The payload is at most 1,472 bytes, seven
events with every channel kept.

Ports
-----

.. list-table::
   :header-rows: 1

   * - ``event_core`` port
     - Direction
     - Meaning
   * - ``crossing``
     - in
     - the board's crossing count, x in crossing x
   * - ``row_valid``, ``row_sample``, ``row_gain``, ``l1a``
     - in
     - in phase 1 of crossing x, the samples of crossing x−3 and the L1A
       of crossing x
   * - ``result_*``
     - in
     - engine outputs of window w in crossing w+4, slots 1, 2 and 0 in
       phases 0, 1 and 2
   * - ``fit_*``
     - in
     - one fit result in phase 2 of a crossing, see Fits
   * - ``load_busy``, ``table_*``
     - in
     - weight loader busy and table writes
   * - ``bus_*``
     - both
     - core register bus, answer in the second cycle after ``bus_valid``
   * - ``fifo_we``, ``fifo_waddr``, ``fifo_wdata``, ``fifo_committed``
     - out
     - FIFO writes and committed pointer
   * - ``fifo_released``
     - in
     - read pointer synchronized into ``core_clk``
   * - ``busy``, ``derand_tags``
     - out
     - all slots held, bank tags for the loader guard

.. list-table::
   :header-rows: 1

   * - ``event_shipper`` port
     - Direction
     - Meaning
   * - ``dest_ip``, ``dest_port``, ``flush_cycles``
     - in
     - settings of the network registers
   * - ``fifo_raddr``, ``fifo_rdata``, ``fifo_committed``, ``fifo_released``
     - both
     - FIFO read side
   * - ``tx_*``
     - both
     - UDP client interface, client 2
   * - ``datagrams_sent``, ``events_sent``
     - out
     - counters for the network registers

Registers
---------

The registers sit in ``core_clk``, take ``rst_cfg`` only and answer in the
second cycle after ``bus_valid``. Writes to read-only registers hit and
are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x04000
     - ``EVT_LATENCY``
     - RW
     - bits 8:0 the L1A latency L, 100 at power-up, 14 to 493 supported
   * - 0x04004 + g
     - ``EVT_SHIFT_B``
     - RW
     - bits 4:0 the shift of B for peak gain g, 0 at power-up
   * - 0x04010 + c
     - ``EVT_THRESHOLD``
     - RW
     - bits 19:0 the threshold of channel c, 100 at power-up
   * - 0x04040
     - ``EVT_ACCEPTS``
     - RO
     - accepts taken
   * - 0x04041
     - ``EVT_OVERFLOWS``
     - RO
     - accepts that found 16 slots held
   * - 0x04042
     - ``EVT_WRITTEN``
     - RO
     - events committed into the FIFO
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
     - the entry at ``EVT_TABLE_ADDR``, see Tables

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_cfg`` (power-up)
     - registers, counters, trigger number and FIFO write pointer cleared.
       No register answers while it is asserted.
   * - ``rst_loss`` alone
     - tokens, slots, copies, kept fit results and the event being built
       are dropped, its words stay above the committed pointer and are
       overwritten. No accept, sample row, results row or fit result is
       taken. Registers answer. The trigger number, the counters, the
       tables and the committed events in the FIFO are kept, and the
       shipper goes on sending them. The next event committed has status
       bit 5.
   * - ``eth_rst`` alone
     - the shipper drops the datagram in progress, lowers ``tx_request``
       and ``tx_valid``, and drops every committed event one word per
       cycle until the reset has ended and the FIFO is empty. Its sequence
       number and counters restart at 0. The core side sees the read
       pointer advance as in traffic, and the builder goes on.
   * - power-up reset of the shipper
     - the read pointer is cleared, to match the write pointer cleared by
       ``rst_cfg``. Both are asserted together.

Resources
---------

The counts come from Yosys ``synth_ecp5`` of each module alone
(``make ooc-events`` for ``event_core``), and LUT counts LUT4 cells plus
two per CCU2C carry cell. The LUT RAMs of the results snapshot and the
token queue are TRELLIS_DPR16X4 cells and are not in the LUT figure.

.. list-table::
   :header-rows: 1

   * - Module
     - LUT
     - FF
     - DPR16X4
     - DP16KD
     - MULT18X18D
   * - ``event_core`` with ``event_quality`` and ``event_tables``
     - 10,333 (8,231 LUT4, 1,051 CCU2C)
     - 10,134
     - 306
     - 52
     - 6
   * - ``event_fifo``
     - 75
     - 77
     - 0
     - 2
     - 0
   * - ``event_shipper``
     - 609
     - 223
     - 8
     - 0
     - 0
   * - Total
     - 11,017
     - 10,434
     - 314
     - 54
     - 6
   * - Budget ("Sizes and budgets")
     - 5,000
     -
     -
     - 68
     - 4

The block RAMs are the sample rows (10), the results rows (17), the
derandomizer's sample snapshots (10), b, g and g′ (4 each), α and β (1
each), the reciprocal (1) and the event FIFO (2). They stay within the
budget, which counted 27 results RAMs with P and 33 table RAMs for four
train positions. The unit keeps no P and one train position, and instead
keeps its own sample rows, because ``raw_buffer`` stops writing while the
host has frozen it and its one read port serves ``RAW_SAMPLE``.

The multipliers are two of 18 × 16 and two of 28 × 18. Each wide one takes
two MULT18X18D, so the four multipliers of the budget take six blocks.

The logic is twice the budget. A synthesis with the hierarchy kept puts
6,569 LUT4 and 631 CCU2C in ``event_core`` itself, 1,812 LUT4 and 445
CCU2C in ``event_quality`` and 197 LUT4 in ``event_tables``. The unit meets
120 MHz alone on three seeds but not the 160 MHz of its out-of-context
target (123.98 to 131.25 MHz, "Out-of-context timing of the event unit").

Verification
------------

``make events-unit`` runs two testbenches under Icarus Verilog in about 15
s. ``tb/unit/events_vectors.py`` writes their inputs. For ``events_tb`` it
builds a 4,000-crossing case with the data path model and the event model
(``model/calo/event_stream.py``). The testbench drives ``event_core``,
``event_fifo`` and ``event_shipper`` with the case's sample rows, engine
results and fit results, and serves UDP client 2 with a grant after 0 to 7
cycles and a ready three cycles in four. It checks every byte of every
event and every datagram header, the crossing of every commit against the
model, the counters at the end, register and table read-back, that no
register answers during ``rst_cfg``, and that the builder never waits for
FIFO space.

.. list-table::
   :header-rows: 1

   * - Part of the case
     - Crossings
   * - 16 L1As in consecutive crossings at L = 493, every window with
       pulses in all channels
     - 520 to 535
   * - two more L1As, overflow headers
     - 540, 541
   * - Poisson accepts at 200 kHz
     - 550 to 3,400 and after 3,900
   * - windows c+2 to c+5 of a fitted pulse (fitted, zero), windows
       beyond the reach of a fit (524,287), windows with an illegal gain
     - spread between 1,700 and 2,700
   * - bank swap to half 1
     - 1,030
   * - ``eth_rst`` alone for 300 cycles, with events in the FIFO
     - from 2,300
   * - ``rst_loss``, an L1A during it, one for a window before it, reads
       during it and in the first cycle after it
     - 3,400 to 3,405

Events committed before the end of the Ethernet reset may be missing from
the datagrams, every other event must arrive, and the first datagram after
the reset must carry sequence number 0 and the restart flag. The UDP
client port must stay idle while ``eth_rst`` is asserted.

``events_loader_tb`` feeds the library block of bin 2 written by the
library model through ``weight_loader`` with a stall in one word cycle of
five, and checks each of its 4,032 table writes (table, half, entry, data)
and the checksum result.

``make events-mutants`` runs the testbenches on copies of the RTL with one
planted fault each. A fault is caught only when its testbench ends in FAIL
and prints an error of the listed kind: an event word that differs from the
model, an event committed in another crossing than the model's, a datagram
header, or a table write of the loader. A fault whose line is not found
exactly once in its file, or whose run does not build, times out or ends
without a verdict, counts as missed and fails the target. The target is in
CI and takes about 90 s on one core.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - Error
   * - g′ term of the residual doubled
     - q of the records
     - event word
   * - α and β read from the other half
     - quality flag of an event in half 1
     - event word
   * - sample rows written in their own crossing
     - every event of the burst at L = 493 and most later ones
     - event word
   * - derandomizer of 15
     - commit crossings and the overflow count
     - commit crossing
   * - fit run one window short
     - A of the window five after the clipped sample
     - event word
   * - status bit 5 not set by a loss reset
     - first event after the reset
     - event word
   * - datagram sequence number advanced by 2
     - second datagram header
     - datagram header
   * - sequence number cleared at power-up only, kept through ``eth_rst``
     - first datagram after the Ethernet reset
     - datagram header
   * - time scaled by two
     - t of the records
     - event word
   * - α of the loader without bits 23:16
     - α writes of ``events_loader_tb``
     - table write
   * - g and g′ of the loader swapped
     - g writes of ``events_loader_tb``
     - table write

Two faults were tried and not caught, and were replaced: a β term of the
quality limit four times too large, because no record of the case has its
Q that close to the limit, and a loader that takes β as α, because every β
of the tested bin fits 16 bits. The β term of the RTL and the upper bits of β
are therefore covered by no planted fault.

The board case ``events`` (``make board-vsim-events``) runs the smoke
vectors, which hold two accepts, through the whole board. After the configuration of the other cases
the testbench writes the registers and tables of ``events_regs.txt``,
leaving out the tables of a half that no window uses, and sets
``EVENT_IP`` and ``EVENT_PORT`` to the host. Every event that arrives over
UDP is compared with ``events_out.txt`` bit for bit, except that the
timestamps must differ from the model's by one offset for every event,
because the board counts crossings from its power-up reset and the model
from the first line of the vectors. The case also checks the sequence
number, format and restart flag of each datagram, its destination, and
that no event is missing or extra. With ``+corrupt_event=n`` the last word
of expected event n is changed, and the case must fail.

``accept_tb`` writes 0x0800 and 0xFFFFFFFF to ``EVT_TABLE_ADDR`` and
must read 0 and 0xF7FF back, since bit 11 and bits 31:16 are unused. The
board case ``crossing_labels`` takes the timestamps of four events, a
label of ``FIT_LAST_TIME`` and the capture crossing count of the same
input crossings, and requires one number (testbench manual, Crossing
numbers).

The model is tested by ``tests/model/test_events_stream.py`` (accept rule,
the timing of one event, a burst that overflows, a loss reset, the fit
rule, datagram packing and the table writes).

Limits of this release
----------------------

* The fit port is tied to zero, so every clipped window is recorded with
  A = 524,287 and status bit 4. The results of ``fit_regs`` carry the
  channel, the crossing of the clipped sample, A3 and the time, but not
  the time step k3 from which the fit manual (section "Tower terms")
  derives the target window, and up to four results arrive in one
  crossing against the port's one. The model's event vectors
  (``events_out.txt``) are written without fit input to match.
* ``rst_cfg`` must be asserted together with the shipper's power-up
  reset, because each clears its own FIFO pointer. In the board the
  shipper's reset follows ``rst_cfg`` through a synchronizer, which needs
  ``eth_clk`` running while ``rst_cfg`` is asserted.
* A builder that waits for FIFO space, which happens only while the host
  link is held or no event destination is set, shifts the later commits
  from the model's crossings.
* No network register reads the shipper's counters, and the flush time is
  fixed.
