Link receiver
=============

Each of the three front-end links is received by one ``link_rx``. The unit
recovers the link clock from the bit clock, deserializes the frame lane and
the eight data lanes, trains the input delays and the word boundary on the
frame lane, and hands every crossing's eight words to ``core_clk`` through a
small FIFO at a fixed latency of four crossings.

Clocking and deserialization
----------------------------

The bit clock pad drives ``ECLKSYNCB`` (``STOP`` tied low) and gives the
280 MHz edge clock ``eclk``. ``CLKDIVF`` (DIV 2.0) divides it to the
140 MHz ``link_clk``. Its ``RST`` is ``link_hold``, so the division phase is
chosen again at every relock. ``ALIGNWD`` is tied low, because the word
boundary is found in the fabric.

Every lane and the frame lane pass through ``DELAYF`` (``USER_DEFINED``,
``DEL_VALUE`` 0) and ``IDDRX2F``, which delivers four bits per ``link_clk``
cycle. Training drives ``LOADN`` (all lanes), ``MOVE`` and ``DIRECTION``
(per lane). A step takes four cycles, because ``DIRECTION`` is set one
cycle before the one-cycle ``MOVE`` pulse and held through it.
``DIRECTION`` 0 adds a tap.

The figures below follow from the link rates.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - bit period
     - 1.786 ns (560 Mb/s)
   * - bits per crossing and per word
     - 14
   * - bits per ``link_clk`` cycle
     - 4
   * - ``link_clk`` cycles per crossing
     - 3.5, so two words per seven cycles
   * - third of a bit period, the step of the arrival measurement
     - 0.595 ns, 12 per ``link_clk`` cycle, 14 per ``core_clk`` cycle
   * - taps per bit period
     - 71.4 (25 ps per tap, assumed)
   * - taps per half bit, the largest lane skew
     - 36
   * - delay range
     - 128 taps, 3.2 ns, 1.8 bit periods

Training
--------

Training needs only the frame lane and runs in ``link_clk`` after every
release of the link domain reset.

1. The frame lane delay is stepped from tap 0 upwards. At each tap the
   lane is given 8 cycles to settle once all delays have reached their
   goal, then a 28-bit pattern (seven cycles, two frame words) is taken at
   a fixed phase of a free modulo-7 counter and compared with the next
   two periods. A tap is stable when all three agree.
2. An eye is a run of stable taps with the same pattern. A run ends at an
   unstable tap or where the pattern changes, which happens each time the
   sampling point crosses a bit boundary. The first run that is bounded by
   edges on both sides gives the centre tap, the mean of its first and
   last tap, and the sweep stops there.
3. If the sweep reaches tap 127 without such a run, the centre is placed
   36 taps from the one edge that was found (inside the open run), or at
   tap 64 if no edge was found.
4. The frame lane moves to the centre tap, and each data lane to the
   centre plus its signed ``LANE_OFFSET``, limited to 0 to 127.
5. The 4:14 gearbox keeps a count of unconsumed bits and emits a word
   whenever 14 or more have arrived. All nine lanes share the count and
   therefore cut their words on the frame lane's boundary. While the frame
   word (seven ones, then seven zeros) is wrong, the gearbox slips one bit
   and ignores the next two words. After 28 slips without a match,
   training starts again from step 1.
6. The link is aligned after 64 consecutive good frame words. It then
   keeps a sliding window of the last 64 frame checks and drops alignment
   at 4 errors in that window, which restarts training from step 1.

Because a bit period is 71 taps and the range is 128 taps, a clean eye
always shows both edges when its first edge lies at tap 56 or below. The
centre then lies between taps 36 and 92, which leaves 36 taps of offset
range on either side, enough for the half-bit skew allowed between lanes.
``LANE_OFFSET`` must be calibrated per board. Its sign is such that a lane
arriving later than the frame lane needs a negative offset (-1 tap per
25 ps of skew, assumed).

A sweep costs about 35 cycles per tap, so training takes about 33 µs in
simulation, well inside the 1 ms allowed for link training after a relock.

Word path and FIFO
------------------

Each emitted word of the eight lanes (112 bits) and a frame-error bit are
written to an 8-entry FIFO in LUT RAM (29 ``DPR16X4``). A block RAM port
of 36 bits could not move 112 bits per crossing in three ``core_clk``
reads. The write pointer crosses to ``core_clk`` in Gray code through two
registers. The read side uses a fixed read offset once aligned, so both
pointers advance once per crossing and the latency never changes while the
link stays aligned. The synchronized write pointer is used only as a
check. It is taken in phase 1 for the read of phase 2. When the entry
about to be read has not been written, or is about to be overwritten,
``aligned`` is dropped, bit 2 of ``LINK_STATUS`` is set and the link
retrains. The write pointer moves in Gray code at the edge that writes the
entry, so the check sees a write at most 33 ns after it (up to three
``core_clk`` cycles through the synchronizer and one for the phase-1
register).
With the core grid 2.08 ns after the bunch clock, the shortest time in
simulation from a write to the load of the same entry is 42 ns, and 35 ns
with the grid 5 ns before the bunch clock. The occupancy at the read is two
entries.

The read data are loaded into ``word``, ``gain_error`` and ``frame_error``
at the edge that ends phase 2 and held for the three cycles of the next
crossing. ``gain_error[m]`` is set when bits 13:12 of lane m are 11.
``frame_error`` is set when that crossing's frame word was wrong. While
``aligned`` is low these outputs are zero and carry no data.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Meaning
   * - ``word[m]``
     - ``core_clk``
     - 14-bit word of lane m, valid while ``aligned`` is high
   * - ``gain_error[m]``
     - ``core_clk``
     - gain code 11 in ``word[m]``
   * - ``frame_error``
     - ``core_clk``
     - the frame word of the same crossing did not match
   * - ``aligned``
     - ``core_clk``
     - the words are valid and meet the latency below

Latency and arrival phase
-------------------------

The eight words whose last bits are centred at the pins in crossing j are
presented from phase 0 of core crossing j+4. The unit places the last bit
of the word that completes alignment against the core crossing grid to a
fraction of a bit period, refers that place to the pins, and sets the FIFO
read offset from the crossing in which it falls.

The core side runs a 3-bit Johnson count over the six ``core_clk`` cycles
of two crossings (000, 001, 011, 111, 110, 100), with 000 in phase 0 of an
even crossing. One bit changes per ``core_clk`` edge, and the edges are
8.33 ns apart, more than a ``link_clk`` cycle. Each bit therefore passes
through its own two-register synchronizer, and every sample in ``link_clk``
is the old or the new state. The link side restarts a cycle count ``since``
when it sees 000 and adds up the values of ``since`` at which it first sees
the other five states. The six ``core_clk`` edges fall on offsets 0, 2, 4,
6, 8 and 10 thirds into a ``link_clk`` cycle, so this sum s (10 to 15)
changes by one for every two thirds that the core grid moves against
``link_clk``. The 3-bit crossing count, in Gray code through its own
synchronizer, is taken where 011 is first seen, at least 14 thirds from its
own change. When 100 is seen, the sum, the crossing and a count ``age`` of
the cycles since the 000 that began the sum are kept together, so a
metastable sample can move the count and the sum only together.

For the word that completes alignment, its last bit was sampled

``Δ = 3 · (4 · age − left) + 34 − 2 · s`` (thirds of a bit period)

after the start of the even crossing, where ``age`` is taken while the
gearbox output holds the word and ``left`` is the number of bits that the
gearbox received after the word's last bit. The constant holds the
latencies of ``IDDRX2F`` and of the synchronizers, and places Δ at the
centre of the two thirds that s allows, so Δ is within one third (0.60 ns)
of the true offset. A different ``CLKDIVF`` start phase moves ``link_clk``
by six thirds, a whole number of steps, and leaves Δ unchanged. A
metastable sample only chooses between two neighbouring steps.

The sampling edge lies the frame lane's delay (``centre_tap`` × 25 ps,
assumed) after the centre of the bit at the pins. With ``ARRIVAL_OFFSET``
(A, ps) the start of the core crossing after the bunch-clock edge, the
centre of the last bit lies

``F = Δ · 0.595 ns − centre_tap · 25 ps + A``

after the bunch-clock edge of the even crossing. With
``P = floor(F / 1.786 ns)``, the judged crossing is the even crossing plus
``floor(P / 14)``, and the arrival phase is ``P mod 14``, the bit period
of that crossing in which the last bit is centred. The unit computes F in
units of 1/42 ps and compares the delay in whole taps, so only Δ and the
eye centre (one tap) add error, 0.62 ns in all. A word whose last bit is
centred at least half a bit period (0.893 ns) from a bunch-clock edge, so
that the whole bit lies inside one crossing, is therefore judged into that
crossing at every alignment, with or without calibration. A last bit that
spans an edge can be judged into either crossing.

The read offset makes the entry of that word appear in

``presented crossing = x − u + 4``

where x is the judged crossing and u is zero without calibration.

Calibration
~~~~~~~~~~~

For a last bit that spans a bunch-clock edge, the judged crossing rests on
where the core grid lies within its two-third step, and two alignments can
differ by a crossing. Once the latency at the pins has been seen to be
right, the host writes the reported arrival phase to ``LINK_CAL_PHASE`` and
sets bit 1 of ``LINK_CTRL``. Both are configuration registers and are kept
through the loss reset. At every later alignment the measured phase is
unwrapped to the value nearest the calibrated one,

``u = −1`` if the measured phase exceeds the calibrated one by more than 7,
``u = +1`` if it is lower by more than 7, and ``u = 0`` otherwise.

The reported phase is the whole-bit part of the same F that sets the judged
crossing, so writing it back keeps the crossing that was judged, and a later
alignment keeps it while the word moves by less than 7 bit periods. A
change of the calibration takes effect at the next alignment.

Choice of ARRIVAL_OFFSET
~~~~~~~~~~~~~~~~~~~~~~~~

``ARRIVAL_OFFSET`` is the offset D, in picoseconds, between a bunch-clock
edge at the pins and the start of the core crossing, as seen by the link
unit. With the primitive models of this unit (no insertion delay) it equals
D, 2083 at the 2.083 ns of the clock unit. On the device it also holds the
difference between the insertion delay of the bit clock to the
``IDDRX2F`` cells and that of the lanes, and the offset between
``link_clk`` and ``core_clk`` at the synchronizers. These are fixed by
placement. The value must lie within ±51 ns, because the arithmetic in
1/42 ps is done in 32 bits at elaboration.

The rule was checked in simulation of the unit at D = −5, 2.083, 3, 12 and
20 ns, with the last bit moved across a bunch-clock edge. The judged
crossing changed within one third of a bit period of the edge, and at the
same arrival for both ``CLKDIVF`` phases.

Clock monitor and resets
------------------------

Configuration and status registers live in ``core_clk``, and no register
access waits for ``link_clk``. ``link_clk`` drives a 2-bit free-running
counter whose upper bit changes every 14.3 ns. ``core_clk`` samples it
through two registers. After 12 cycles (100 ns) without a change the link
clock is taken as stopped. It is taken as running again after 255 cycles
(2.1 µs) of changes.

The link domain reset is a level from ``core_clk``, synchronized into
``link_clk``, and stretched by 15 ``core_clk`` cycles after its cause
ends. While it is asserted ``aligned`` and the outputs are zero and the
core side discards its alignment result. A result is taken again only
after the link side has been seen unaligned, so a link that was aligned
when its clock stopped cannot pass a stale result.

.. list-table::
   :header-rows: 1

   * - Event
     - Link domain
     - Core side
   * - ``rst_cfg``
     - reset, then training
     - configuration cleared, counters cleared
   * - ``rst_loss``
     - reset, then training
     - counters cleared, configuration kept
   * - ``link_hold``
     - ``CLKDIVF`` and ``IDDRX2F`` held, reset until the clock has run for
       2.1 µs
     - ``aligned`` low
   * - link clock stops
     - reset when it runs again, until it has run for 2.1 µs
     - ``aligned`` low within about 100 ns
   * - ``LINK_CTRL`` bit 0
     - reset for 16 ``core_clk`` cycles, then training
     - ``aligned`` low
   * - ``LINK_CTRL`` bit 3
     - reset while the hold lasts, then training
     - ``aligned`` low, ``LINK_STATUS`` bit 3 set
   * - 4 frame errors in 64 crossings
     - training restarts
     - ``aligned`` low until the new result is taken
   * - FIFO read check fails
     - reset, then training
     - ``aligned`` low, ``LINK_STATUS`` bit 2 set

``LINK_CTRL`` bit 3 holds one link domain in reset from the register bus,
with the outcome of a stopped link clock. The hold lasts while the bit is
set. A write that sets the bit with a nonzero count in bits 15:8 holds the
domain for that many ``core_clk`` cycles, after which the bit clears
itself. The hold is not stretched, so the reset request drops in the cycle
after the hold ends, and a register access can be timed against that
cycle. Every write to ``LINK_CTRL`` also sets bit 1 from its data, so a
hold of a calibrated link must carry bit 1.

``LANE_OFFSET`` reaches ``link_clk`` as a quasi-static value. Each write
toggles a flag that is synchronized into ``link_clk``, and the link side
copies all offsets when it sees the flag change and while it is in reset.
The alignment result (entry, crossing, phase, centre tap) is held stable by
the link side while it reports aligned, and the core side copies it on the
rising edge of the synchronized ``aligned``.

Registers
---------

Word addresses are 0x00100 + 0x80·n plus the offset below. Every other
address in the block is unmapped and gives no ``bus_hit``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - ``LINK_CTRL``
     - RW
     - bit 0 retrain (reads 0), bit 1 calibrated phase valid, bit 2 clear
       counters (reads 0), bit 3 hold, bits 15:8 hold count in ``core_clk``
       cycles (reads the cycles left)
   * - 0x01
     - ``LINK_STATUS``
     - RO
     - bit 0 aligned, bit 1 link clock running, bit 2 FIFO read error,
       bit 3 link domain reset requested, bits 14:8 centre tap of the
       frame lane, bits 20:16 arrival phase (0 to 13), bits 26:24
       presented crossing minus judged crossing
   * - 0x02
     - ``LINK_CAL_PHASE``
     - RW
     - calibrated arrival phase, bits 4:0 (0 to 13). A value above 13 must
       not be written, because the unwrap compares all five bits with the
       measured phase
   * - 0x08 + m
     - ``LANE_OFFSET``
     - RW
     - signed tap offset of lane m against the frame lane, bits 6:0
   * - 0x10
     - ``FRAME_ERRORS``
     - RO
     - presented crossings with a wrong frame word, saturating at 65,535
   * - 0x18 + m
     - ``LANE_ERRORS``
     - RO
     - presented words of lane m with gain code 11, saturating at 65,535

The counters count only while ``aligned`` is high. ``rst_cfg`` clears
``LINK_CTRL`` bits 1 and 3, the hold count, ``LINK_CAL_PHASE`` and
``LANE_OFFSET``. The hold is kept through ``rst_loss``. ``rst_loss``
and ``LINK_CTRL`` bit 2 clear the counters and bit 2 of ``LINK_STATUS``.

Primitive models
----------------

The simulation models in ``sim/ecp5`` carry the real port and parameter
names. Their timing is assumed, not taken from silicon.

.. list-table::
   :header-rows: 1

   * - Model
     - Behaviour (assumed figures)
   * - ``ECLKSYNCB``
     - ``ECLKO`` follows ``ECLKI``. ``STOP`` is taken on the falling edge
       and gates the clock low.
   * - ``CLKDIVF``
     - DIV 2.0 and 3.5. After each release of ``RST`` the output starts in
       a random division phase, drawn with ``$urandom`` from
       ``+clkdivf_seed=<n>`` and the instance path. Each rising edge of
       ``ALIGNWD`` slips the output by one ``CLKI`` cycle.
   * - ``DELAYF``
     - transport delay of 25 ps per tap, 128 taps. ``LOADN`` low loads
       ``DEL_VALUE``. A rising edge of ``MOVE`` steps one tap, up when
       ``DIRECTION`` is 0, and stops at the ends. ``CFLAG`` is high at the
       end of the range in the current direction.
   * - ``IDDRX2F``
     - ``D`` is taken on both edges of ``ECLK``. ``Q0`` is the oldest bit
       and ``Q3`` the newest. The four bits are latched at the falling
       ``ECLK`` edge inside the high half of ``SCLK`` and appear at the
       next rising edge of ``SCLK``, 1.5 ``ECLK`` cycles after the newest
       bit was taken. ``ALIGNWD`` is not modelled.

Verification
------------

``tb/unit/link_rx_tb.sv`` (Icarus Verilog) drives one link's serial
waveforms at 560 Mb/s on a generated crossing grid, in which the core
crossing starts D after the bunch-clock edge at the pins. The bit clock is
centred in the frame lane's bits with a random offset of up to ±0.3 ns,
each data lane has a random skew of up to ±0.85 ns, the arrival phase is
random between 4 and 21 ns after the bunch-clock edge, and each lane
carries a distinct word per crossing. Every ``core_clk`` cycle in which
``aligned`` is high checks all eight words, ``gain_error`` and
``frame_error`` against the words of pin crossing c − 4.

Near a bunch-clock edge the testbench places the last bit of every word by
its centre, a signed distance from the edge. Every point lies at least half
a bit period (0.893 ns) from the edge, so the last bit lies wholly inside
one pin crossing c, and the words must be presented in core crossing c + 4
at every alignment, without calibration. Each such alignment is judged over 20
crossings as right, early or late.

The calibrated case then writes the phase of such an alignment to
``LINK_CAL_PHASE`` and sets bit 1 of ``LINK_CTRL``. Every calibrated relock
must report that phase and present the same crossing. To exercise the
unwrap the front end is switched off, all lanes and the bit clock are moved
by two bit periods, and the link aligns again when the front end returns.
A last bit centred 1 ns before the pin boundary (phase 13) moves 2.57 ns
past it into pin crossing c + 1 (phase 1), and one centred 1 ns after the
boundary (phase 0), calibrated afresh, moves 2.57 ns before it into pin
crossing c − 1 (phase 12). The testbench numbers the words as before, so
the calibrated crossing c + 4 is still the one expected. After each move
the measured phase must lie more than 7 from the calibrated one, and the
alignment and three relocks must present crossing c + 4.

In the sweep runs all nine lanes are
placed alike, without skew, and the bit clock parity is fixed. Each point
starts with both resets and the hold released as at power-up, followed by
at least three relocks through ``link_hold``, and by up to three more until
``link_clk`` has started in both phases that the parity allows. The log
gives for every alignment the arrival phase of ``LINK_STATUS`` and the bit
period, modulo 4 from the first bit of a word, in which ``link_clk`` rises.

``make link-unit`` runs the testbench in the runs below, which are
independent and can run side by side. The ``ARRIVAL_OFFSET`` of the runs
with D = 3 ns is set in one place in ``mk/link.mk``.

.. list-table::
   :header-rows: 1

   * - Run
     - D
     - ``ARRIVAL_OFFSET``
     - Cases, seed
     - Expected
   * - ``link_grid3``
     - 3 ns
     - 3000
     - all, 1
     - PASS
   * - ``link_grid12``
     - 12 ns
     - 12000
     - last bit near the pin boundary and the calibrated case only, 2
     - PASS
   * - ``link_sweep1_even``
     - 3 ns
     - 3000
     - sweep at −2.8, −2.0, −1.2, +0.9, +1.4 and −6.0 ns, parity 0, 3
     - PASS
   * - ``link_sweep1_odd``
     - 3 ns
     - 3000
     - the same points, parity 1, 7
     - PASS
   * - ``link_sweep2_even``
     - 3 ns
     - 3000
     - sweep at −2.4, −1.6, −0.9, +1.2, +2.0 and +12.5 ns, parity 0, 5
     - PASS
   * - ``link_sweep2_odd``
     - 3 ns
     - 3000
     - the same points, parity 1, 6
     - PASS
   * - ``link_bad_offset``
     - 3 ns
     - 28000
     - all, 1
     - FAIL (latency one crossing off)
   * - ``link_no_unwrap``
     - 12 ns
     - 12000
     - as ``link_grid12``, with the unwrap removed from ``link_rx``
     - FAIL (calibrated crossing not kept across the phase wrap)

.. list-table::
   :header-rows: 1

   * - Case
     - Check
   * - register access in the first cycle after reset, unmapped address
     - reset value, no ``bus_hit``
   * - traffic with gain and frame errors
     - every word, ``LANE_ERRORS`` and ``FRAME_ERRORS`` against the
       presented errors, no drop at 3 frame errors in 64 crossings
   * - 4 frame errors in 64 crossings
     - alignment drops and returns
   * - ``rst_loss`` alone in mid-traffic
     - counters cleared, ``LANE_OFFSET`` kept, retraining
   * - ``LINK_CTRL`` bit 0
     - alignment drops and returns
   * - bit clock stopped for 3 µs with ``core_clk`` running
     - ``aligned`` low within 1 µs, clock reported stopped, retraining
   * - relock through ``link_hold``
     - new ``CLKDIVF`` phase, same presentation crossing
   * - last bit centred 1 ns before the pin boundary, an alignment and six
       relocks without calibration
     - the right crossing at every alignment
   * - the same after calibration with the phase of a right alignment, six
       relocks
     - the calibrated phase and the right crossing at every alignment
   * - calibrated at phase 13, lanes moved two bit periods later, an
       alignment and three relocks
     - the calibrated crossing at every alignment, the phase more than 7
       from the calibrated one
   * - calibrated at phase 0, lanes moved two bit periods earlier, an
       alignment and three relocks
     - the calibrated crossing at every alignment, the phase more than 7
       from the calibrated one
   * - sweep, at each point a reset and three to six relocks without
       calibration
     - the right crossing at every alignment

Two board cases of the testbench manual cover this unit at the pins. In
``link_hold`` each link in turn is held through ``LINK_CTRL`` bit 3 in
traffic while the other two stay aligned, and a read of its
``LINK_STATUS`` reaches the unit in the first cycle after the hold. In
``dr17`` the last bit of link 1 ends 14.2 ns and that of link 2 24.0 ns
after a bunch-clock edge, and both links are calibrated. Link 0 is left
without calibration with its last bit centred 1.5 ns before a bunch-clock
edge. Six relocks must keep the latency at 16 crossings on all three links.
Every one of these last bits lies wholly inside its crossing, so the three
links keep their latency without calibration, and the unwrap is exercised
only by the calibrated case of the unit testbench. The unit testbench does
not exercise the hold.
