Core data path
==============

The core (``calo_core``) turns the link words of the 24 channels into
tower words at the output pins, entirely in ``core_clk`` (120 MHz, three
cycles per crossing). Its arithmetic is the one given in the design
manual under "Arithmetic of the data path". The units are:

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Function
   * - ``core_regs``
     - ``u_regs``
     - core registers, pattern RAM port, weight-loader port
   * - ``bank_select``
     - ``u_bank``
     - BCR and L1A sampling, bunch counter, pattern RAM, swap rule, tag tree
   * - ``normalizer``
     - ``u_norm``
     - clip and error detection, pedestals, windows, channel select, peak
   * - ``wiener_engine``
     - ``g_engine[e].u_engine``
     - six coefficient RAMs, 12 multipliers, adder trees, shift, saturation
   * - ``core_delay``
     - ``u_delay``
     - delay line before the tower merge
   * - ``tower_sum``
     - ``u_tower``
     - tower sums, shift, clamp, tower flags
   * - ``out_link``
     - ``u_out``
     - frame word, serializers, forwarded clock
   * - ``raw_buffer``
     - ``u_raw``
     - raw-sample buffer of the last 512 crossings
   * - ``fit_request``, ``template_fit``, ``fit_regs``
     - ``u_fit_request``, ``u_fit``, ``u_fit_regs``
     - template fit, see the template fit manual
   * - ``bin_control``
     - ``u_bins``
     - covariance tracker, bin choice, weight loader, see the luminosity
       bins manual
   * - ``event_core``
     - ``u_events``
     - latency buffers, derandomizer, time, quality and event builder, see
       "Time, quality and events"

Pipeline
--------

Cycle C0 below is phase 0 of core crossing j+4, the first cycle in which
the link words of input crossing j are presented. At the end of C0 every
channel is normalized and shifted into its six-sample window. Each engine
then takes one of its three channels per cycle, the one whose slot equals
``xphase``. Slot 1 is therefore selected in C0+1, slot 2 in C0+2 and
slot 0 in C0+3, and the results leave in the same order.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Window j valid from
   * - normalize, window shift
     - 1
     - C0+1
   * - channel select, peak gain
     - 1
     - C0+2 (slot 1) to C0+4 (slot 0)
   * - coefficient address register
     - 1
     -
   * - RAM read
     - 1
     -
   * - RAM output register
     - 1
     -
   * - multiplier input register
     - 1
     -
   * - multiplier output register
     - 1
     -
   * - adder tree with the rounding term
     - 3
     -
   * - shift
     - 1
     -
   * - saturation
     - 1
     - C0+12 (slot 1) to C0+14 (slot 0)
   * - delay line
     - ``OUT_TRIM_CYCLES``, nominal 14
     - C0+26 to C0+28
   * - tower pair sum and slot accumulation
     - 2 after slot 0
     - C0+30
   * - round, shift, clamp and frame fields
     - 3
     - C0+33
   * - serializer load and first quarter register
     - 1
     - C0+34
   * - ODDRX2F capture and output (assumed)
     - 2
     - first bit at C0+36

With the nominal ``OUT_TRIM_CYCLES`` of 14 the first bit of the tower word
of window j leaves the serializer at C0+36, the start of core crossing
j+16. Together with the four crossings of the link receiver this meets the
latency contract of the design manual. ``OUT_TRIM_CYCLES`` is set at the
top level so that the total is exactly 16
crossings at the pins. The serializer loads its words in the cycle with
``xphase`` equal to (19 + ``OUT_TRIM_CYCLES``) mod 3, so the word boundary
moves with the trim. A trim of 0 or 1 replaces the delay line RAM with
a wire or a register, and a trim above 16 makes the line deeper. Only the
nominal trim has been simulated to the pins.

The ODDRX2F latency is an assumed figure: data taken at a rising SCLK edge
leaves from the next rising SCLK edge, D0 first, with one bit per ECLK
edge. The model in ``sim/ecp5/ODDRX2F.v`` implements exactly this. Pad
delays are not included.

Against the architecture's budget the engines deliver the last slot two
cycles later and the tower stage needs six cycles instead of three, so the
delay line is 14 cycles (4⅔ crossings) rather than 18. The template fit
therefore has 4 ``core_clk`` cycles less slack before the merge than the
architecture assumed.

Normalizer
----------

Each link word is split into gain (bits 13:12) and code (bits 11:0). A
sample is in error when its gain code is 11 or its lane reports a gain
error. An error sample enters the window as 0 with gain high, and a legal
sample as the code minus ``PEDESTAL`` of its channel and gain (13 bits,
signed). A sample is clipped when its gain is low and its code is 4095.

The window flags are ORs over the six positions: clipped over the clipped
samples, and error over the error samples and the frame errors of the
channel's link. After a loss reset the windows are refilled for six
crossings before their results are marked valid.

The peak gain is the largest gain code among the legal samples, which is
the lowest gain, and is high when every sample is in error. Because the
tie rules of the design manual select among samples of one gain, they do
not change the peak gain. The peak position is still computed by those
rules and leaves the normalizer two cycles after the window
(``sel_peak_pos``). It has no reader yet, so synthesis removes it until the
event path uses it.

The peak gain, the clipped flag and the error flag of every window are kept
in registers of their own, updated with the window shift, so the select
stage reduces nothing over the six positions. Slot 1 is selected straight
from its window in the cycle after the shift. The windows of slots 2 and 0
have not changed for a cycle when they are selected, so they are taken
into a hold register of the engine one cycle earlier, and every select is a
single two-way multiplexer. The hold register is cleared with the windows
by the loss reset, so the select outputs are the same in every cycle,
during the reset too.

Filter engine
-------------

Engine e serves channels 3e to 3e+2. Its six coefficient RAMs (512 × 36,
one DP16KD each) are read at {bank, 00, slot, peak gain, own gain}. Each
RAM has its own address register, fed from the select stage, so the late
peak gain and bank bit drive only one register level inside the engine.
The A and P weights then pass through a fabric output register and a
multiplier input register, and the 12 products through an output
register. The rounding term of the selected ``SHIFT_A`` or ``SHIFT_P``
enters the adder tree as a seventh addend, so rounding costs no extra
stage. Sums are 35 bits wide and cannot overflow.

Yosys maps the RAM without its output register (REGMODE NOREG) and the
multiplier as combinational, so these registers are fabric flip-flops next
to the blocks. The multiplier itself, 3.07 ns, is then the critical path
of the engine.

The coefficient write port (write enable, engine, position, entry, 36-bit
entry) is registered once in ``core_regs`` and once per engine, so an
entry changes two cycles after the ``COEF`` write that commits it. The
weight loader in ``bin_control`` shares the port through a multiplexer in
front of the per-engine registers, and a host ``COEF`` write that arrives
while the loader writes fails.

Bank selection
--------------

``bcr_pad`` and ``l1a_pad`` are sampled at the ``core_clk`` edge that ends
the cycle whose ``xphase`` equals ``TRIGGER_PHASE`` (p). That edge lies
8.33·(p+1) + 2.08 ns after the bunch-clock edge of crossing c at the PLL
input, so phase 0 samples at 10.4 ns, phase 1 at 18.8 ns and phase 2 at
2.08 ns after the next bunch-clock edge. The value sampled in core crossing
c is taken to be the pad state of input crossing c, which holds while the
inputs are stable in the window that the interface manual gives for p
(Trigger inputs). With phase 2 an input that changes within about 2 ns
after the bunch-clock edge is taken from the next crossing. A
``TRIGGER_PHASE`` of 3 never samples. Both samples pass through a line of
three registers that shifts at phase 0, so ``bcr_link`` and ``l1a_link``
give the input crossing whose link words are presented in phase 0.

The bunch counter runs two crossings ahead of the link words. It is zero
in the crossing whose BCR was sampled and wraps after ``ORBIT_LENGTH`` - 1
(an ``ORBIT_LENGTH`` of 0 counts 4096). The reference crossing
r = (BCID - 3 - ``BCID_OFFSET``) mod ``ORBIT_LENGTH`` is exact for every
``BCID_OFFSET`` below ``ORBIT_LENGTH`` with an orbit of at least 3
crossings. ``PATTERN`` is read at r in phase 0, and in phase 1 of the same
crossing the swap rule is applied. When ``BANK_REQUEST`` differs from the
active bank, the reference crossing is empty and that of the previous
window was filled, the active bank takes the request and ``SWAP_COUNT``
counts. ``BANK_ACTIVE`` shows the bank of the newest window, about one
crossing before that window reaches the engines.

The active bank reaches the 48 RAM address registers through a tree of
one root, two branch and eight leaf registers, one leaf per engine. The
copies are marked keep so that synthesis does not merge them. Each leaf
holds the tag of window j in exactly the three cycles in which the engine
forms the addresses of window j, so the tag travels with the window and a
swap never splits one window between banks. Both halves stay in every
RAM, so the swap itself needs no write.

Tower sums and output link
--------------------------

The delay line holds the A results, the clipped flags, valid and slot of
the lead engine, and the per-crossing status (BCR, link error, unaligned).
It is a LUT-RAM circular buffer whose output is forced to zero until it
has been refilled after a loss reset.

For each tower the two engines' results of one slot are added, and the
three slots are accumulated in the order 1, 2, 0. A window that holds a
clipped sample adds nothing of its own amplitude. The partial sum of window
j is complete at phase 0 of core crossing j+14, and the template fit's
total for that window and tower, sampled at the same crossing boundary,
joins it at the rounding step, so the fit needs no extra cycle in the
tower path (template fit manual). The sum is rounded, shifted by
``TOWER_SHIFT``, clamped to 0 to 4095 and flagged when it exceeds 4095 or
a window of the tower is clipped. A tower that the fit marks as forced
reads 4095 with its flag, whatever its sum. The link error bit of
window j is set when any link was unaligned in crossing j, a link had a
frame error in crossing j, or a sample of crossing j had a gain error.
While any link is unaligned the towers and tower flags of that window are
zero.

The output link loads the four towers and the frame word once per
crossing and sends them most significant bit first, four bits per
``core_clk`` cycle, through one ODDRX2F per lane (SCLK ``core_clk``, ECLK
``eclk``). ``ol_clk`` is an ODDRX2F with the pattern 1, 0, 1, 0, so its
rising edge falls at the start of every even bit. Whenever the copy of
``xphase`` breaks its sequence, ``ol_clk`` and the lanes are held low until
a whole word can follow (clocks manual, Output serializers). The
serializers have no reset, and ``clock_lost`` is applied at the load. While it is
asserted the frame word is 0xC81 and the towers are zero, even when the
pipelines are held in the loss reset. The busy bit of the frame word is
the derandomizer's ``busy`` output of ``event_core``, registered once in
``out_link``. During a loss reset without
``clock_lost`` the towers are zero and the link error bit is set.

Pedestal monitor
----------------

The pedestal monitor in ``calo_core`` averages P of every channel over the
windows whose reference crossing is empty. The flag is the one that bank
selection reads from ``PATTERN`` for the swap rule, bit 0 of
``pattern_ref`` in ``u_bank``. It is held from phase 1 of crossing j+3 to
phase 0 of crossing j+4, and the P results of window j leave the engines
in crossing j+8 (slots 1, 2 and 0 in phases 0, 1 and 2). The flag is
therefore taken at phase 2 into a line of five registers that shifts once
per crossing. ``bank_select`` has no port for the flag, so ``calo_core``
reads it through the hierarchy. Yosys ``read_slang``, Verilator and Icarus
Verilog accept the reference, and it breaks if the register is renamed.

A window counts only when every link has been aligned for at least ten
crossings at its slot-1 result, because an unaligned link delivers zero
codes that the pedestal subtraction turns into samples near minus the
pedestal. The condition is taken with the slot-1 result and held for the
window's other two slots, so a window counts for all three slots or for
none.

Each channel has a 24-bit sum, to which every valid P result of an empty
window is added, sign-extended. A window counter advances at slot 0, the
last result of a window. One cycle after the slot-0 result of the 256th
window every channel latches bits 23:8 of its sum, which is sum >>> 8,
into ``PEDESTAL_MEAN`` and its sum restarts. The slot-1 result of the next
window can arrive in that same cycle and is added to the cleared sum.
256 values of 16 bits cannot overflow the sum, so the mean is exact,
rounded toward minus infinity.

``rst_loss`` clears the sums, the counter and the latched means, and the
windows refilled after a loss reset are not valid, so they are not
counted. ``PEDESTAL_MEAN`` therefore reads zero until 256 empty windows
have passed after power-up or a loss reset, which takes at least 6.4 µs
and 256 / f crossings when a fraction f of the orbit is empty.

Raw-sample buffer
-----------------

The buffer (``raw_buffer``) keeps the 24 link words of each input crossing
as they arrive, before the pedestal subtraction. A row of 336 bits is
written once per crossing into a 512-row block RAM, which Yosys maps to
10 DP16KD.

In phase 0 of core crossing j+4 the link words of input crossing j, the
row index and ``l1a_link`` are captured into registers, and the row is
written from these registers at the end of phase 1, so the RAM inputs are
driven only by flip-flops. The row index then advances by one modulo 512.

Once armed, the buffer accepts the first crossing whose row is written with
its L1A sample set. Because the L1A of input crossing j is tested when row
j is written, in crossing j+4, an L1A up to four crossings before the arm
can be accepted. The accepted row is latched for ``RAW_STATUS`` and eight
more rows are written. After the eighth the buffer is frozen, ``RAW_CTRL``
bit 0 (armed) returns to zero and no further row is written. An arm while
frozen is ignored, and writing ``RAW_CTRL`` with bit 0 clear before the
accept disarms. A release (``RAW_CTRL`` bit 1) clears armed and frozen, and
writing resumes at the row after the last one written. ``rst_loss`` clears
armed and frozen and restarts the writes at row 0 with the first input
crossing captured after the reset. The accepted row keeps its value through
a release and is cleared by ``rst_loss``. The RAM contents are never
cleared.

.. list-table::
   :header-rows: 1

   * - Event
     - Input crossing
     - Core cycle
   * - link words and L1A sample captured
     - j
     - phase 0 of crossing j+4
   * - row j written, accept or freeze decided
     - j
     - phase 1 of crossing j+4
   * - last row written after an accept at j
     - j+8
     - phase 1 of crossing j+12

``RAW_SAMPLE`` reads address the RAM directly from ``bus_addr`` in the
request cycle, like ``PATTERN``. In the next cycle the registered channel
number is registered again with the RAM output, the select of the 14-bit
word follows in the third cycle, and ``core_regs`` answers in the fourth
cycle after the request, two cycles after the other core registers. Channels 24 to 31 give no hit, and writes
to ``RAW_SAMPLE`` hit but are ignored. A read of the row that is written
in the same cycle returns either the old or the new word.

Registers
---------

Every register below takes ``rst_cfg`` only, except ``PEDESTAL_MEAN``,
``RAW_CTRL`` and ``RAW_STATUS``, which take ``rst_loss``. The pipelines, the bunch
counter and the swap history take ``rst_loss``. The active bank and
``SWAP_COUNT`` are kept through a loss.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Notes
   * - 0x00004
     - ``ORBIT_LENGTH``
     - 3564
     - 0 counts 4096
   * - 0x00005
     - ``BCID_OFFSET``
     - 0
     - must be below ``ORBIT_LENGTH``
   * - 0x00006
     - ``TRIGGER_PHASE``
     - 1
     - 3 never samples
   * - 0x01000 + 4·c + g
     - ``PEDESTAL``
     - 0
     - g = 3 and c above 23 are unmapped
   * - 0x01100 + g, 0x01104 + g
     - ``SHIFT_A``, ``SHIFT_P``
     - 0
     - g = 3 is unmapped
   * - 0x01110, 0x01111
     - ``COEF_STAGE_A``, ``COEF_STAGE_P``
     - 0
     - read back
   * - 0x01200
     - ``BANK_REQUEST``
     - 0
     -
   * - 0x01201
     - ``BANK_ACTIVE``
     - 0
     - writes are ignored
   * - 0x01202
     - ``SWAP_COUNT``
     - 0
     - 32 bits, wraps, writes are ignored
   * - 0x01300
     - ``TOWER_SHIFT``
     - 0
     -
   * - 0x01400 + c
     - ``PEDESTAL_MEAN``
     - 0
     - c above 23 is unmapped, writes are ignored
   * - 0x02000 + b
     - ``PATTERN``
     - not cleared
     - block RAM, zero after configuration
   * - 0x03000
     - ``RAW_CTRL``
     - 0
     - bit 0 reads armed, bit 1 reads zero
   * - 0x03001
     - ``RAW_STATUS``
     - 0
     - writes are ignored
   * - 0x08000 + 32·r + c
     - ``RAW_SAMPLE``
     - not cleared
     - block RAM, c above 23 is unmapped, writes are ignored
   * - 0x10000 + ...
     - ``COEF``
     - not cleared
     - reads return zero, position 6 and 7 are unmapped

``PATTERN`` and the coefficient RAMs are block RAM, which comes up zero
after configuration but is not cleared by ``rst_cfg``.

``calo_core`` answers a register access in the second cycle after
``bus_valid`` (``RAW_SAMPLE`` in the fourth), one cycle later than the
other units. The first cycle decodes the address, reads the pedestal copy
and the shift registers, and samples every status input (``BANK_REQUEST``,
which the weight loader also sets, ``SWAP_COUNT``, ``BANK_ACTIVE``, the
raw-buffer status and the 24 pedestal means) into
registers beside the read logic. The second cycle picks the fixed register
or the pedestal mean through a one-hot select and combines the groups. The
``PATTERN`` RAM output arrives 4.1 ns into that cycle and is added at the
last LUT level. A configuration register is read in the second cycle,
which gives the same value as the first because only the bus writes it and
the bus carries one access per cycle. A single-cycle read mux over the
whole core was the worst ``core_clk`` path of the first routed runs, and
the pedestal-mean select across the die the worst of run J.

Resources
---------

The counts below come from Yosys ``synth_ecp5`` with the hierarchy kept.
LUTs count LUT4 cells plus two per CCU2C carry cell.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - FF
     - DP16KD
     - MULT18X18D
   * - ``wiener_engine`` (each of 8)
     - 1,532
     - 1,983
     - 6
     - 12
   * - ``normalizer``
     - 4,965
     - 3,707
     - 0
     - 0
   * - ``bank_select``
     - 187
     - 79
     - 1
     - 0
   * - ``core_regs``
     - 1,300
     - 1,047
     - 0
     - 0
   * - ``core_delay`` (44 TRELLIS_DPR16X4)
     - 20
     - 183
     - 0
     - 0
   * - ``tower_sum``
     - 1,230
     - 576
     - 0
     - 0
   * - ``out_link``
     - 47
     - 61
     - 0
     - 0
   * - ``raw_buffer``
     - 436
     - 377
     - 10
     - 0

The P sums feed the pedestal monitor, so all 96 multipliers are kept. A
flattened ``synth_ecp5`` of ``calo_core`` gives 11,966 LUT4, 2,435 CCU2C,
20,885 FF, 49 DP16KD and 96 MULT18X18D without the raw-sample buffer,
which adds 10 DP16KD. The peak position has no reader yet and is
removed.

Verification
------------

``make core-unit`` runs three self-checking testbenches under Icarus
Verilog, each against a reference written in the testbench from the
design manual. ``core_engine_tb`` drives one engine with random weights
and windows under eight shift sets, plus rounding probes at every shift
and full-scale windows that saturate both ways. It checks A, P, the side
fields and the latency of every result. ``core_top_tb`` configures the
whole core over the register bus and runs 520 crossings. It checks every
channel result at the engine outputs, every peak position, and the tower
and frame words deserialized at the pins in crossing j+16. It covers
illegal gains, frame errors, clipped samples, equal codes for the tie
rule, four bank requests in trains and gaps, an unaligned link, a clock
loss with the loss reset, and register read-back.

``core_raw_tb`` drives link words that encode channel and input crossing
and reads the raw-sample buffer once per cycle over the register bus. It
checks rows of the running buffer, ignores L1As while disarmed, arms, and
checks the accepted row in ``RAW_STATUS`` and all 512 rows of the frozen
buffer (503 crossings before the accept, the accept and 8 after), again
after 200 more crossings. It also checks an arm while frozen, unmapped
channels, the release with the rows that follow it, a second accept at row
507 so that the eight rows after it wrap, and the loss reset, which clears
armed and frozen and restarts the writes at row 0.

``reg_pedestal_tb``, run by ``make clocks-unit``, checks the pedestal
monitor. It drives 2,000 crossings of high-gain codes into ``calo_core``
with random P weights, an orbit of 60 crossings with a random pattern
and a loss reset, and reads all 24 ``PEDESTAL_MEAN`` registers every 40
crossings. The means are computed in the testbench from the design
manual's arithmetic and bank selection rules, and every P result is
checked at the engine outputs as well. Reads within a crossing of a latch
are not compared. Three planted faults (flag one crossing early, mean
shifted by 7, no loss reset of the sums and means) each make it fail.

``make core-mutants`` runs both testbenches on copies of the RTL with one
planted fault each, among them rounding, saturation, address order,
latency, the swap rule, parity, the tie rule, frame-error handling and
a buffer that freezes one crossing early.
Every one must make its testbench fail.

Bin selection testbench
~~~~~~~~~~~~~~~~~~~~~~~

``bin_core_tb`` drives ``calo_core`` with up to 40,000 crossings of high-gain
noise that carries the pileup of bin 2 on the 100-crossing test orbit.
Single medium-gain and low-gain samples near the pedestal (each at a rate
of 10⁻³ per sample) and illegal gain codes (3·10⁻⁴) make windows that the
tracker must not use and that address every own-gain entry of the
coefficient RAMs. ``tb/unit/bin_vectors.py`` writes the input, the STAT and
ACF values of every period from the tracker model (``TRACKER_PERIOD`` 7),
the thresholds of the test orbit and the library image.

The testbench serves every load request from the image, with an
acknowledge delay of 0 to 6 cycles and a stall in one word cycle of ten.
It reads ``TRACKER_PERIODS`` once per crossing. At each new period it
reads ``TRACKER_STAT``, the six ``TRACKER_ACF`` values and ``BIN_STATUS``
and compares them with the model and with its own copy of the bin
decision. A and P of every window are checked at the engine outputs
against a reference filter that uses the weights of the bin held by the
window's bank half. That record follows the loads that the testbench has
served, and a window tagged with a half that is being loaded or holds a
bad load fails. A bank change must fall on the first window whose
reference crossing is empty after a filled one.

.. list-table::
   :header-rows: 1

   * - Phase
     - Checks
   * - power-up
     - register values of the tracker and the loader
   * - climb, automatic choice off
     - chosen bin moves 0, 1, 2 after three periods each, no load
   * - ``BIN_FORCE`` 2
     - ``BIN_CTRL`` cleared, loading bit, address and count of the
       request, ``LOAD_COUNT``, ``LOAD_TIME``, swap to half 1
   * - ``BIN_FORCE`` 0 right after the swap, one word of bin 0 corrupted
     - waits for ``LOAD_GUARD`` (150 crossings) with bit 9, a ``COEF``
       write fails during the load and hits after it, ``LOAD_ERRORS``,
       bit 12, no swap for three orbits, no retry with automatic choice off
   * - automatic choice, one word of bin 1 corrupted
     - ``LOAD_BASE`` moved to 0xA00000, thresholds moved so that bin 2
       proposes bin 1. The first load of bin 1 fails (``LOAD_ERRORS``, bit
       12, no swap) and the word is repaired after it. STAT stays between
       the thresholds, and the load is retried at the end of the first or
       second period after the failure (2 to 40 crossings after the last
       window of that period). The retry passes, half 0 is swapped in, and
       no further load follows while bin 1 is active
   * - loss reset in a train
     - access in the first cycle after it, periods, bins and load counters
       kept, statistics of the next five periods
   * - ``BIN_FORCE`` 3, then 2 and 0 during its load
     - bin 0 is loaded next and bin 2 never, no window uses a half while
       it is written, swap to bin 0, ``BIN_STATUS``
   * - configuration reset in traffic
     - no hit while it lasts, power-up values from its first free cycle

``make bin-mutants`` runs the testbench on copies of the RTL with one
planted fault each. It first runs the unchanged design, which must pass.

.. list-table::
   :header-rows: 1

   * - Fault
     - First failing check
   * - lag 2 takes the sample of lag 3
     - ``TRACKER_STAT`` of period 1
   * - visit flag of the window one crossing early
     - ``TRACKER_STAT`` of period 1
   * - dwell compared with > instead of ≥
     - chosen bin after period 3
   * - loss reset keeps the sums
     - ``TRACKER_STAT`` of the first period after the reset
   * - checksum result ignored
     - ``LOAD_ERRORS`` after the bad load
   * - ``LOAD_COUNT`` kept through a configuration reset
     - ``LOAD_COUNT`` after the reset
   * - the oldest waiting request wins
     - the bin of the load after two requests
   * - guard ignored
     - ``BIN_STATUS`` while the load should wait
   * - ``COEF`` writes not refused during a load
     - the ``COEF`` write during the load
   * - peak and own gain swapped in the entry address
     - A of the first window after the swap
   * - a failed load is not retried
     - the retry after the failed automatic load
   * - the retry ignores a bin that a half already holds checked
     - the first automatic load, which reloads bin 2 instead of loading bin 1
   * - the retry also runs with automatic choice off
     - a load during the climb with automatic choice off

``make bin-align-unit`` runs ``bin_align_tb``, which holds link 0
unaligned for 600 crossings with zero codes against pedestals of 1000 and
checks that no tracker period ends and that ``PEDESTAL_MEAN`` of channel 0
stays zero, then aligns it and checks that periods end with STAT and ACF
zero. It runs again on two copies of ``calo_core``, one without the
tracker's alignment gate and one without the pedestal monitor's, and must
fail on both.

``make bin-core-unit`` builds and runs the testbench in Verilator, with
its C++ compiled without optimization, which takes about 15 s to build and
5 s to run. ``make bin-core-icarus`` runs the same testbench in Icarus
Verilog in about 3 minutes. ``make bin-core-bringup`` runs only the
reference filter and the engine probe, with half 0 written over the bus.
Towers at the output pins are not checked by this testbench.
