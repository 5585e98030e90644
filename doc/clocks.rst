Clocks and resets
=================

Three PLLs make every clock of the board. The bunch PLL follows the 40 MHz
bunch clock, the local PLL and the Ethernet PLL run from the 25 MHz
oscillator. ``core_clk`` and the output link run from either the bunch PLL or
the local PLL, so they never stop, and every unit that works at the crossing
rate takes its clock together with a crossing phase.

Clock plan
----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``eclk``
     - 240 MHz
     - bunch PLL ``CLKOP`` or local PLL ``CLKOP`` through ``ECLKBRIDGECS``
       and ``ECLKSYNCB``, bank 3 edge clock 0
   * - ``core_clk``
     - 120 MHz
     - ``CLKDIVF`` (DIV 2.0) of ``eclk``
   * - ``fit_clk``
     - 80 MHz
     - bunch PLL ``CLKOS``
   * - ``sdram_clk``
     - 160 MHz
     - local PLL ``CLKOS``
   * - ``eth_clk``, ``eth_clk90``
     - 125 MHz
     - Ethernet PLL ``CLKOP`` and ``CLKOS``, the latter 90° late
   * - ``ref_clk``
     - 25 MHz
     - ``ref_osc`` through ``DCCA`` onto the primary network

.. list-table::
   :header-rows: 1

   * - PLL
     - Site
     - Input
     - CLKI_DIV
     - CLKFB_DIV
     - Outputs (DIV, CPHASE)
     - Feedback
   * - bunch
     - lower right
     - ``bunch_clk`` pin W25
     - 1
     - 1
     - OP 240 MHz (2, 2), OS 80 MHz (6, 6), OS2 40 MHz (12, 11)
     - ``CLKOS2``
   * - local
     - upper right
     - ``ref_clk``
     - 5
     - 48
     - OP 240 MHz (2, 1), OS 160 MHz (3, 2)
     - ``CLKOP``
   * - Ethernet
     - upper left
     - ``ref_osc`` pin A2
     - 1
     - 5
     - OP 125 MHz (4, 3), OS 125 MHz (4, 4)
     - ``CLKOP``

The bunch and local VCOs run at 480 MHz and the Ethernet VCO at 500 MHz,
where one VCO cycle (2 ns) is the 90° step. The PLL sites are set by ``BEL``
attributes in ``clock_reset``. A ``CPHASE`` of DIV − 1 is taken as 0°, and
each step above it delays the output by one VCO cycle. The phase relations
below depend only on differences of ``CPHASE`` between outputs whose
dividers divide 12, so they hold under either reading of the
``CPHASE`` origin.

A pack, place and route of the bunch and local PLLs with the bridge and an
``ODDRX2F`` output on pin P23 was accepted by nextpnr-ecp5 0.11. It placed
the bunch PLL at ``EHXPLL_LR``, the local PLL at ``EHXPLL_UR``,
``ECLKBRIDGECS0``, ``BRGECLKSYNC0`` and ``CLKDIV0`` on the right side, and
ecppack packed the result.

Crossing phase
--------------

The 240 MHz and 80 MHz outputs repeat every 12.5 ns, half a crossing, so
nothing in their waveforms marks the start of a crossing. A ``CLKDIVF``
aligned against them can settle half a crossing away from the last lock,
and the tower word would then leave after 15.5 or 16.5 crossings. The
bunch PLL therefore has a 40 MHz output that closes its feedback loop. Its
rising edge meets the bunch clock at the PLL input, and the other two
outputs lag it by one VCO cycle (2.08 ns).

In VCO cycles from the bunch clock edge, the 40 MHz output is high from 0 to
6, the 240 MHz rising edges fall on odd cycles and ``core_clk`` rises either
on cycles 1, 5 and 9 or on cycles 3, 7 and 11, depending on the division
phase of ``CLKDIVF``. ``core_clk`` samples the 40 MHz output as data, and
the three samples of a crossing tell the two cases apart.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` edges (VCO cycles)
     - Samples
     - Action
   * - 1, 5, 9
     - high, high, low
     - none, phase 0 is the edge at cycle 1
   * - 3, 7, 11
     - high, low, low
     - hold ``xphase`` for one cycle, load it with 0 at the next mark, then
       pulse ``ALIGNWD``, which slips ``CLKDIVF`` by one ``eclk`` cycle

The mark is the first high sample that follows a low one. On the wrong
grid it falls one ``eclk`` cycle after the edge that carries phase 2, and
the slip adds a second cycle, so counting from 0 at the mark is right
after the slip. ``ALIGNWD`` rises five cycles after the load. The aligner
then waits 16 cycles, samples again and loads 2 into ``xphase`` at the
mark, which changes nothing after a slip. On the right grid this load is
the only step. The aligner then checks the grid for 24 cycles before it
reports done.

``fit_clk`` rises on cycles 1 and 7 and samples the 40 MHz output in the
same way. The edge that sees it high is phase 0 of ``fit_phase``, which is
loaded while ``fit_rst`` is asserted and toggles freely afterwards.

Core crossing c therefore starts at the ``core_clk`` edge one VCO cycle,
2.08 ns, after the rising edge of crossing c of the bunch clock at the
bunch PLL input, and ``fit_clk`` phase 0 falls on the same edge. The
2.08 ns hold in simulation, where the primitives have no delay. On the
device the offset also holds the input buffer delay of ``bunch_clk`` and
the difference between the insertion delays of the edge-clock path and of
the primary network that carries the 40 MHz feedback. All of these are
fixed by placement, so the offset is the same on every power-up and relock.

Every 40 MHz edge lies one VCO cycle from the nearest possible ``core_clk``
and ``fit_clk`` edge. The sample is therefore right as long as the routed
skew between the 40 MHz net at the sampling register and the sampling
clock, plus setup or hold, stays below 2.08 ns.

Crossing count
~~~~~~~~~~~~~~

``calo_core`` keeps the crossing count (``crossing_count``, 64 bits) that
labels crossings in every unit (interface manual, Crossing labels). It
advances at the ``core_clk`` edge that ends phase 2 of ``xphase``. Input
crossing x is the crossing whose link words are presented in phase 0 while
the count holds x, and x is its label. The event unit, the fit request
side and the SDRAM unit take the count in ``core_clk`` with no register
stage of their own, and each gives the data of an input crossing the value
that the count holds while those words are presented.

When the aligner loads ``xphase`` after a lock, one crossing can be a
cycle shorter or longer, and the count steps with ``xphase`` through it.
Every unit is held in ``rst_loss`` then. The local copies of the phase
(``bank_phase`` and ``out_phase`` in ``calo_core``, ``phase`` in
``fit_request``) are loaded with the successor of ``xphase`` while
``rst_loss`` is asserted, so they trail ``xphase`` for one cycle after the
load and agree with it again long before the aligner reports done. The
release of ``rst_loss`` therefore finds every phase and the count in step.

Output serializers
------------------

The ODDRX2F serializers of the output link take ``core_clk`` as SCLK and
``eclk`` as ECLK. Any event that changes the relation of the two clocks
while ``eclk`` runs makes the lanes repeat or drop bits and moves the word
boundary. A load or hold of ``xphase`` moves it by four or eight bits. Each
of these events happens only while ``ol_clk`` is stopped.

.. list-table::
   :header-rows: 1

   * - Event
     - When
     - ``ol_clk``
   * - change of the bridge ``SEL``
     - switch sequence
     - ``eclk`` stopped by ``ECLKSYNCB``
   * - runt pulse of the bridge
     - only at a change of ``SEL``
     - ``eclk`` stopped by ``ECLKSYNCB``
   * - ``CLKDIVF`` reset
     - switch sequence
     - ``eclk`` stopped by ``ECLKSYNCB``
   * - ``ALIGNWD`` slip
     - crossing alignment, wrong grid
     - held low by ``out_link``
   * - hold or load of ``xphase``
     - crossing alignment, ``rst_cfg``
     - held low by ``out_link``

The slip is not done while ``eclk`` is stopped, because a stop removes a
number of ``eclk`` cycles that ``ref_clk`` sets, and ``ref_clk`` is
unrelated to the bunch clock. The grid after such a stop would be as random
as before it. ``out_link`` instead holds ``ol_clk`` and its lanes low
whenever its copy of ``xphase`` breaks the sequence 0, 1, 2, and resumes
with a whole word at least 24 cycles after the last break. The aligner holds
``xphase`` for one cycle before the slip for this reason. The copy in
``calo_core`` follows ``xphase`` while ``rst_loss`` is asserted, which
covers the whole alignment.

Resets
------

Every reset is synchronous and active high, and each domain has its own
synchronizer of three registers. The sequencer registers in ``ref_clk``
start from their initial values, which form the power-on reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Asserted
     - Released
   * - ``rst_cfg``
     - ``core_clk``
     - from power-up
     - when the local PLL is locked and ``eclk`` runs from it
   * - ``rst_loss``
     - ``core_clk``
     - with ``rst_cfg`` and at every clock loss
     - when the crossing phase is aligned after a lock
   * - ``fit_rst``
     - ``fit_clk``
     - as ``rst_loss``
     - as ``rst_loss``
   * - ``sdram_rst``
     - ``sdram_clk``
     - while the local PLL is unlocked
     - at lock
   * - ``eth_rst``
     - ``eth_clk``
     - while the Ethernet PLL is unlocked
     - at lock
   * - ``link_hold``
     - none, level
     - as ``rst_loss``
     - as ``rst_loss``

``clock_lost`` and the lamp registers run on ``core_clk``, which starts
when the local PLL locks, about 11 µs after configuration. Until then they
hold their configuration value of zero, so the lamps are off and ``led[3]``
does not yet show the loss. ``clock_lost`` is high from the first
``core_clk`` cycles until the first lock, and during every loss.
``LOSS_COUNT`` counts its rising edges, so a board that powers up without
the bunch clock counts no loss. ``rst_cfg`` clears ``LOSS_COUNT`` and
``SCRATCH``.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Mechanism
   * - ``bunch_clk`` pad
     - ``sdram_clk``
     - prescaler bit 2 (5 MHz)
     - two registers and an edge detector
   * - ``sdram_clk``
     - ``ref_clk``
     - bunch clock in range
     - two registers, level from a register
   * - PLL ``LOCK``
     - ``ref_clk``, ``core_clk``
     - lock status
     - two registers
   * - ``ref_clk``
     - ``core_clk``, ``fit_clk``
     - ``cfg_hold``, ``loss_hold``
     - reset synchronizers
   * - ``ref_clk``
     - ``core_clk``
     - clock lost, edge-clock selection, alignment request
     - two registers, levels
   * - ``core_clk``
     - ``ref_clk``
     - alignment done
     - two registers, level
   * - ``ref_clk``
     - ``ECLKSYNCB``, ``ECLKBRIDGECS``, ``CLKDIVF``, bunch PLL
     - ``STOP``, ``SEL``, ``RST``
     - changed only in the switch sequence, three ``ref_clk`` cycles apart
   * - bunch PLL 40 MHz
     - ``core_clk``, ``fit_clk``
     - crossing mark
     - same PLL, sampled 2.08 ns from its edges, then one more register
   * - ``core_clk``
     - ``fit_clk``
     - fit launches, operand records, table writes, ``crossing_count``
       bits 2:0
     - same PLL, launched at the crossing boundary and captured at the
       next fit phase 1 edge, 12.5 ns later (fit manual, Boundary
       transfers)
   * - ``fit_clk``
     - ``core_clk``
     - window totals and finished fits
     - same PLL, launched at a fit phase 1 edge and captured at the next
       crossing boundary, 12.5 ns later
   * - ``fit_clk``
     - ``core_clk``
     - ``fit_rst``
     - three registers (``fit_rst_sync``), level
   * - ``ref_clk``
     - link receivers
     - ``link_hold``
     - level, synchronized in each receiver
   * - ``rgmii_rx_clk``
     - ``eth_clk``
     - received frames and the release pointer of the frame buffer
     - frame count and release pointer in Gray code through two registers
       (Ethernet manual)
   * - ``eth_clk``
     - ``core_clk``
     - register request and acknowledge, read flag, address, data, result,
       read data
     - four-phase handshake, the data are stable while the request or
       the acknowledge is high
   * - ``core_clk``
     - ``eth_clk``
     - ``rst_cfg``
     - two registers
   * - ``eth_clk``
     - ``rgmii_rx_clk``
     - ``eth_rst``
     - reset synchronizer

Clock monitor
-------------

A three-bit prescaler clocked from the ``bunch_clk`` pad divides by 8, and
its top bit is timed in ``sdram_clk``. Sampling the bunch clock itself at
25 MHz would alias. A nominal prescaler period is 200 ns, or 32
``sdram_clk`` cycles. The monitor keeps the sum of the last 12 periods,
which span 96 bunch periods or 2.4 µs, and is 384 cycles at 40 MHz.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``LOSS_GAP``
     - 160
     - ``sdram_clk`` cycles without a prescaler edge that make a gap (1 µs)
   * - ``WINDOW_MIN``
     - 366
     - smallest sum in range, 384 / 1.05, so 42.0 MHz
   * - ``WINDOW_MAX``
     - 404
     - largest sum in range, 384 / 0.95, so 37.9 MHz
   * - ``RELOCK_WAIT``
     - 25,000
     - ``ref_clk`` cycles in range before a relock starts (1 ms)
   * - ``LOCK_TIMEOUT``
     - 500,000
     - ``ref_clk`` cycles allowed for the bunch PLL to lock (20 ms)
   * - ``ALIGN_TIMEOUT``
     - 2,500
     - ``ref_clk`` cycles allowed for the crossing alignment (100 µs)

The bunch clock is in range when the window holds 12 periods after the
last reset or gap, there is no gap, and the sum lies within the limits. A
sum is quantized to one ``sdram_clk`` cycle, 0.26% of the window, so 39.5
and 40.5 MHz (sums of 389 and 379) stay in range and 35 and 60 MHz (439
and 256) do not. The sequencer also treats a drop of the bunch PLL ``LOCK``
as a loss.

Clock loss
----------

On a loss the sequencer raises ``link_hold`` and the clock-lost flag, stops
``eclk``, holds ``CLKDIVF`` in reset, switches the bridge to the local PLL,
releases ``CLKDIVF`` and starts ``eclk`` again, three ``ref_clk`` cycles
per step. Stopping ``eclk`` first keeps the bridge and the ``CLKDIVF`` reset
from cutting a ``core_clk`` pulse. It then holds the bunch PLL in reset.
Configuration registers keep their values because only ``rst_loss`` is
asserted.

.. list-table::
   :header-rows: 1

   * - Step
     - After a stop
     - After a 5% step
   * - loss seen in ``sdram_clk``
     - 1.0 µs
     - 2.6 µs
   * - ``link_hold`` and the flag in ``ref_clk``, three cycles
     - 1.12 µs
     - 2.72 µs
   * - ``rst_loss`` and ``clock_lost`` in ``core_clk``
     - 1.15 µs
     - 2.75 µs
   * - ``eclk`` on the local PLL, three steps of three cycles
     - 1.52 µs
     - 3.12 µs

The stop is counted from the last bunch clock edge and the step from the
change of frequency, the latter for a step just outside the window limits.
The output link then sends the clock-lost frame after the delay of its own
pipeline, well inside the 10 µs budget. In simulation the flags follow
within 0.16 µs and ``eclk`` switches within 0.57 µs, because the PLL model
drops ``LOCK`` at once. ``core_clk`` stops for at most 0.4 µs during the
switch. Until the switch a faster bunch clock runs ``core_clk`` fast by the
same ratio, so a 60 MHz input gives 180 MHz for about 0.5 µs while the core
is held in ``rst_loss``.

Relock
------

The relock needs no host action.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - window refilled after the bunch clock returns, 13 prescaler periods
     - 2.6 µs
   * - in range without a break (``RELOCK_WAIT``), bunch PLL held in reset
     - 1 ms
   * - bunch PLL lock (assumed)
     - 15 ms
   * - ``eclk`` back to the bunch PLL
     - 0.4 µs
   * - crossing alignment, at most one slip
     - 1 µs
   * - ``link_hold`` and ``rst_loss`` released, link training
     - 1 ms
   * - wait for BCR, one orbit of up to 4,095 crossings
     - 0.1 ms
   * - Total
     - 17.1 ms

The bunch PLL is held in reset for the whole in-range wait, which covers a
reset pulse of 1 ms (assumed). The margin to 50 ms is 32.9 ms. If the PLL
does not lock within ``LOCK_TIMEOUT``, the sequence starts again from the
in-range wait, and the second attempt still ends by 38.1 ms. A loss during
the relock also starts the sequence again.

Assumed figures
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - bunch PLL lock time
     - 15 ms
     - device data sheet maximum, assumed
   * - bunch PLL reset pulse
     - 1 ms
     - assumed
   * - origin of ``CPHASE``
     - DIV − 1 is 0°
     - assumed, the design does not depend on it
   * - edge-clock and primary-network insertion delays
     - fixed by placement
     - assumed, not yet taken from a routed design
   * - link training after ``link_hold``
     - 1 ms
     - link receiver budget

Register path
-------------

Registers are reached over UDP through ``eth_unit`` and ``session_unit``
(Ethernet and Protocols chapters). The receive pads are sampled by
``IDDRX1F`` in ``rgmii_rx_clk``, and a frame enters ``eth_clk`` only after
its FCS has passed. The session unit executes each operation through the
bridge into ``core_clk``, a four-phase handshake whose ``core_clk`` side
issues one bus access and takes ``bus_hit`` and ``bus_rdata`` in the first
cycle from four to six after ``bus_valid`` in which a unit has answered, or
after six. The top level registers the request once on its way to each
unit and the combined answer once on its way back, and the core answers one
cycle later than the other units, whose answers are delayed to match.
``RAW_SAMPLE`` answers two cycles later still. An operation into
``core_clk`` takes about 0.45 µs from the session unit, and one that gets
no acknowledge within 128 ``eth_clk`` cycles ends with a time-out.

Simulation models
-----------------

The ``EHXPLLL`` model measures every PFD period and runs ``CLKFB_DIV`` times
the feedback divider VCO cycles in it, so it follows a drifting input. At
each acquisition it draws the states of the input, feedback and output
dividers with ``$urandom``. The output dividers share one state, as they
are released together in the device, so only the feedback loop fixes the
outputs against ``CLKI``. ``LOCK`` rises ``SIM_LOCK_US`` after the input
settles, 15,000 µs by default, and ``+pll_lock_us=`` shortens it. An input
period that moves by more than 2%, or a missing edge, drops ``LOCK``, and
the outputs then run on at the last frequency. ``+pll_seed=`` seeds the
draws. ``ECLKBRIDGECS`` is a plain multiplexer, so a change of ``SEL`` with
``eclk`` running shows up as a runt pulse.

Verification
------------

``make clocks-unit`` runs the unit testbenches in Icarus Verilog. Each run
with a planted fault must end in FAIL. The ``reply_`` and ``pedestal_``
faults are single-line edits that ``sed`` makes to a copy of the RTL, and
each run must also show the named check failing.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - ``align``
     - power-up and 8 relocks at random gaps, phases and drifts of up to
       40 ppm, every crossing start of ``core_clk`` and ``fit_clk`` at
       2.083 ns ± 0.05 ns after the bunch edge, ``LOSS_COUNT``
     - 3,600 crossings of each pass
   * - ``align_seed2``
     - as ``align`` with other seeds for the testbench, the PLL and
       ``CLKDIVF``
     - pass
   * - ``align_bad_feedback``
     - bunch PLL fed back from ``CLKOP`` with ``CLKFB_DIV`` 6
     - offsets of 4.2 to 20.8 ns, fails
   * - ``align_no_slip``
     - ``ALIGNWD`` never pulsed
     - offset 6.25 ns after some locks, fails
   * - ``monitor``
     - 39.5, 40 and 40.5 MHz give no flag, 35 and 60 MHz flag within
       2.7 µs, a 1.2 µs gap and a stop flag within 1.05 µs
     - pass
   * - ``monitor_wide_window``, ``monitor_long_gap``
     - ``WINDOW_MAX`` 450, ``LOSS_GAP`` 400
     - fail
   * - ``relock``
     - stop, 35 MHz and 60 MHz, flags within 10 µs, ``eclk`` on the local
       PLL, no runt and no stop of ``core_clk`` above 1 µs, no relock while
       out of range, PLL reset held for ``RELOCK_WAIT``, configuration kept
     - pass
   * - ``relock_short_wait``
     - ``RELOCK_WAIT`` of 100 against an expected 1,000
     - fails
   * - ``frame``
     - good frames of 1, 3 and 64 records, reads of ``BOARD_ID``, a write
       then read of ``SCRATCH``, failed reads and address words, bad FCS,
       65 records, other EtherType, unmapped address, a request during a
       reply of 64 records, core and Ethernet resets during transfers, core
       reset ending 0 to 23 cycles around a frame, Ethernet reset ending
       near a frame start. Every reply is deserialized at the pads and its
       header, records, padding and FCS (CRC-32 computed in the testbench)
       are checked.
     - 87 replies, pass
   * - ``frame_bad_limit``
     - record limit of 65
     - fails
   * - ``reply_read_data``
     - write data returned for reads
     - read of ``BOARD_ID`` and of ``SCRATCH`` fail
   * - ``reply_fail_flag``
     - bit 30 not set in failed records
     - failed read fails
   * - ``reply_fcs``
     - FCS not inverted
     - FCS check fails
   * - ``reply_padding``
     - payload padded to 40 bytes
     - padding check fails
   * - ``reply_overlap``
     - receiver released when the reply starts
     - dropped request check fails
   * - ``pedestal``
     - ``PEDESTAL_MEAN`` of ``calo_core`` against a testbench reference, see
       the core manual
     - pass
   * - ``pedestal_flag_early``, ``pedestal_mean_shift``,
       ``pedestal_loss_kept``
     - reference flag one crossing early, mean shifted by 7, sums and
       means kept through a loss reset
     - fail
   * - ``board``
     - every board register, no hit during reset, access in the first
       cycle after reset
     - pass
   * - ``board_bad_reset``
     - reset ignored
     - fails

The relock runs use ``RELOCK_WAIT`` of 1,000 and a lock time of 20 µs. The
1 ms wait and 15 ms lock were not simulated, nor were ``LOCK_TIMEOUT``,
``ALIGN_TIMEOUT`` and a loss in the middle of a relock. Six further seeds of
``align`` (54 locks) were run by hand, all at 2.083 ns.

The board case ``second_stop`` (testbench manual, Relocks with a second
stop) repeats relocks in which the bunch clock stops again inside the
in-range wait, and holds the output link to its pauses at the moves of the
edge clock.
