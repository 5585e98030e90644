Testbench
=========

The board testbench drives ``board_top`` only through its pins and compares
every tower word and frame word at the output pins with ``towers.txt`` of a
vector folder, bit for bit. It is written from the interface manual, the
design manual and the vector format, not from the RTL. It runs in Icarus
Verilog with ``-g2012`` and in Verilator with ``--timing``, with a time unit
of 1 ps. CI runs every case in Verilator. Icarus, with its four-state
values, runs them in ``board-sim-all`` only, because a case takes it over
15 minutes since the filter multipliers became DSP primitives with
bit-wide ports.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Module
     - Function
   * - ``tb/board_tb.sv``
     - ``board_tb``
     - clocks, vector files, crossing sequencer, cases, comparison and
       the result table
   * - ``tb/board_link_driver.sv``
     - ``board_link_driver``
     - one front-end link: bit clock, frame lane and eight lanes
   * - ``tb/board_rgmii_host.sv``
     - ``board_rgmii_host``
     - RGMII receive clock, register requests and the check of their
       replies
   * - ``tb/board_ol_monitor.sv``
     - ``board_ol_monitor``
     - deserializer of the output link
   * - ``tb/sdram_model.sv``
     - ``sdram_model``
     - the SDRAM device on the board's SDRAM pins, shared with the SDRAM
       unit testbench
   * - ``tb/board_probe.sv``
     - ``board_probe``
     - second top level for runs against ``board_top``, which compares
       the register bus with ``regs.txt`` and locates the link words
   * - ``tb/board_ideal.sv``
     - ``board_ideal``
     - behavioural stand-in for ``board_top``, used by the self-test
   * - ``tb/board_handcase.py``
     -
     - hand-checkable vector folders, and a recomputation of
       ``towers.txt`` for folders without bank changes
   * - ``tb/board_selftest.py``
     -
     - runs against ``board_ideal``, including the planted faults
   * - ``tb/board_faults.py``
     -
     - board cases against copies of the RTL with one planted fault each,
       and against wrong stimuli

Clocks
~~~~~~

The bunch clock has a nominal period of 25 ns and a sinusoidal drift of
300 ppm with a period of 20 µs (``+drift_ppm=``, ``+drift_period_us=``).
Each period is chosen at its rising edge and rounded to an even number of
picoseconds. The oscillator runs 50 ppm below 25 MHz, and the RGMII
receive clock at 125 MHz, both unrelated to the bunch clock.

Front-end links
~~~~~~~~~~~~~~~

The front end runs on the bunch clock, so every word follows the period of
the crossing in which it is sent. At each rising edge a driver schedules
the 14 bits of the next word, each one fourteenth of that period long,
most significant bit first. The frame lane is high for the first seven
bits. The bit clock has its edges in the middle of the bits, a rising edge
in every even bit.

The last bit of the word of pin crossing J ends a fixed time after the
edge of crossing J, which stands for the cable delay and differs between
links.

.. list-table::
   :header-rows: 1

   * - Link
     - Last bit ends after the edge
     - Lane skew against the frame lane
   * - 0
     - 6.1 ns
     - +400 ps on lane 0, −400 ps on lane 7, others in between
   * - 1
     - 13.7 ns
     - within ±400 ps
   * - 2
     - 21.3 ns
     - within ±400 ps

With a bit of 1.79 ns and a skew of 0.4 ns, every last bit lies at least
3.3 ns inside its crossing, so the crossing of arrival is never in doubt.
Case ``dr17`` moves link 1 to 14.2 ns and link 2 to 24.0 ns, 1 ns before
the next bunch-clock edge. It moves link 0 to 24.393 ns, which centres its
last bit 1.5 ns before the next edge. All three last bits still lie wholly
inside their crossings.

``bcr`` and ``l1a`` change 1 ns after the rising edge and hold for the
whole crossing of their line.

Crossing sequencer
~~~~~~~~~~~~~~~~~~

The sequencer decides at each falling edge of the bunch clock what the
links carry two crossings later. Outside a pass every lane repeats its word
of line 0 with ``bcr`` and ``l1a`` low. A pass drives the lines of
``input.txt`` in order, one per crossing. For every pin crossing the
testbench records the line, the pass and whether the crossing is compared.

A case starts the bunch clock, waits for ``led[1:0]`` (local and bunch PLL
locked) and then 5 µs, writes ``regs.txt`` (every case but
``second_stop``), and waits until ``led[2]`` is high and ``led[3]`` low
for 100 crossings in a row. A pass starts 2 µs later. Alignment that does not come within 500 µs is a failure
(``+align_timeout_us=``).

SDRAM
~~~~~

The behavioural SDRAM model sits on the SDRAM pins. It checks every
command, timing, refresh interval and clock period of the data sheet and
counts each violation. The read round trip of the interface budget
(5.5 ns) is added to the model's output time, as in the SDRAM unit
testbench with ``READ_DELAY`` 8, so its bus turn-around checks are off.
Under Verilator the testbench drives ``sd_dq`` from the model's
``driven_bytes`` and ``dq_out``, because the model's own tristate driver
does not resolve below the top module.

The power-up wait is not shortened. The model asks for the data sheet's
100 µs and the controller waits its 16,384 cycles (102.4 µs), so the
SDRAM is initialized about 123 µs into a run, long before the
configuration ends. When LOCK rises, the local PLL model moves its outputs
from a random phase to the locked one, and ``sd_clk`` then has one pulse
of 1.1 ns (period 4.25 ns) 13 ns before ``sdram_rst`` ends. The data
sheets ask for a stable clock only from the start of the power-up wait.
The model therefore also counts its clock violations separately
(``clock_errors``), and a clock violation before the first command starts
its power-up wait again, so its 100 µs end about 2.4 µs before the
controller's first command. The testbench excuses the clock violations
counted between the rise of LOCK and the first release of ``sdram_rst``.
Every other violation fails the case whenever it is counted, among them a
command before the release or out of the initialization order.

In ``dr11``, ``rst_sdram``, ``bin_auto`` and ``dr6_loaded`` the weight
library that ``python3 -m model.calo.library --memh`` writes is loaded
into the model's memory by its back door (``poke``) before the run, at
0x900000 for bin 0. The image must hold a good checksum in every bin. In
``dr11`` and ``rst_sdram`` the ring words 0 to 131,071 and their timestamp
records are also filled with 0xDEAD. The ring and the records are read back
through the same back door (``peek``).

Register requests
~~~~~~~~~~~~~~~~~

The host is ``board_udp_host`` (section Host link testbench). It opens a
session before its first request and sends up to 64 records of
``regs.txt`` as the operations of one ``REQUEST``. It sends the next
request only after the reply to the last. A reply must come within 10 µs
plus 0.6 µs per record, because each register operation into ``core_clk``
takes about 0.45 µs. It must carry the session ID and sequence number of
the request, a result for each operation with its status done, and the
data read. A missing reply or a wrong result is a failure. The whole
configuration of about 8,000 writes takes about 3.6 ms, so the watchdog of
a case is 8 ms, and 10 ms and 12 ms for ``bin_auto`` and the ``dr6`` cases.

After the configuration, one request writes ``SCRATCH``, reads it back and
reads ``BOARD_ID`` (0x4C410001). The records of ``events.txt`` for one
crossing go into one request, which is started early enough for its FCS to
end while that crossing is driven, because records execute only after the
FCS.

Output link
~~~~~~~~~~~

The monitor samples the five lanes 1.042 ns after each edge of ``ol_clk``,
which is the middle of a bit at 480 Mb/s. A word ends on a falling-edge
sample. The word boundary is taken after four words in a row with the
header 110 and even parity at the same bit position, and it is given up
after two bad frame words in a row. For each word the monitor keeps the
pin crossing in which its first bit left, counted in rising edges of
``bunch_clk``.

The edge clock of the output link is stopped and moved from the bunch PLL
to the local PLL during a clock loss, and again at the relock, after which
the crossing alignment can pause ``ol_clk`` once more (interface manual,
Output link). In ``dr8``
``ol_clk`` stops from 0.21 to 0.57 µs after the last bunch-clock edge, and
the five lanes stay at a fixed level during the stop. The clock-lost frame
reaches the pins within a few nanoseconds of the start of the stop, so in
some runs one clock-lost frame leaves before it and in others none does.
When the clock returns, the word boundary is either where it was or two
bits (one ``ol_clk`` period) later, depending on the run, so a receiver
must find the boundary again from the header and parity of the frame
lane. The monitor, which gives up a boundary after two bad frame words
and takes one after four good ones, sees the clock-lost frame again at
most 0.15 µs after the clock returns (0.59 to 0.72 µs after the last
edge in the runs of record). Every word after that is the clock-lost
frame until the bunch PLL has locked again.

During every bunch-clock loss the testbench records the first pause of
``ol_clk`` longer than 20 ns. The clock-lost frame must be seen in a word
that starts after the pause, within 10 µs of the last bunch-clock edge,
and every word from then until ``led[1]`` shows the bunch PLL locked again
must be the clock-lost frame.

Comparison and latency
~~~~~~~~~~~~~~~~~~~~~~

A word whose first bit leaves in pin crossing P is compared with the line
driven in pin crossing P − 16. Every compared word must equal its line of
``towers.txt`` exactly. Every compared pin crossing must produce exactly one
word, so a missing word and a second word in one crossing are both
failures.

The latency of a word is found by searching the lines driven 10 to 22
crossings before it. Where exactly one of them matches, its distance is the
measured latency. The result gives the smallest and largest distance and
the number of words that gave one. A case fails if the latency is not 16 on
every such word, or if no word gave a distance at all.

A disturbance (a forced reset, a retrain or a clock stop) excludes the
crossings driven from 20 crossings before it until the end of that pass.
After recovery a new pass starts, and all of its words are compared again.
In ``rst_fit`` the excluded words are still compared in part: the frame
word must be exact, and so must every tower whose flag the model leaves
clear, because a tower without a clipped window holds no fit term.

Cases
-----

Each case is one run, selected by ``+case=`` with its folder in
``+vectors=``.

.. list-table::
   :header-rows: 1

   * - Case
     - Vectors
     - Sequence and checks
   * - ``smoke``
     - ``smoke``
     - one pass
   * - ``dr1``
     - ``dr1_gain_sweep``
     - one pass, channels swept through both gain switch points
   * - ``dr7``
     - ``dr7_full_rate``
     - one pass, distinct codes on every lane
   * - ``dr10``
     - ``dr10_bin_change``
     - one pass with the bank request of ``events.txt`` mid-train
   * - ``dr8``
     - ``smoke``
     - bunch clock stopped for 20 µs a third into pass 0, restarted 3.3 ns
       off its old phase, then a full pass without a register write
   * - ``relock``
     - ``smoke``
     - as ``dr8`` with a gap of 1.2 µs, just above the loss limit, and a
       restart 11.1 ns off phase
   * - ``link_stop``
     - ``smoke``
     - the front end of link 1 stopped a third into pass 0, a read of its
       ``LINK_STATUS`` 3 µs later, then a full pass after the restart
   * - ``rst_core``
     - ``smoke``
     - ``rst_loss`` forced for 12 ``core_clk`` cycles a third into pass 0,
       then a full pass
   * - ``rst_link``
     - ``smoke``
     - ``link_hold`` forced for 1 µs a third into pass 0, then a full pass
   * - ``rst_eth``
     - ``smoke``
     - ``eth_rst`` forced a third into pass 0, a retrain frame for link 2
       sent during the reset, and another in the first cycle after it
   * - ``rst_fit``
     - ``dr18_fit_overlap``
     - ``fit_rst`` forced at line 150 of pass 0 while the fits of crossings
       140 and 141 are in flight, released so that a read of the fit
       registers reaches the core in the first cycle after it, then a
       second pass
   * - ``rst_sdram``
     - ``dr7_full_rate``
     - capture running, a host read of 128 words started, ``sdram_rst``
       forced for 1 µs and released so that a read of ``CAPTURE_STATUS``
       reaches the SDRAM unit in the first cycle after it, then a host
       read, a freeze and the ring
   * - ``link_hold``
     - ``smoke``
     - for each link in turn, a hold through ``LINK_CTRL`` bit 3 a third
       into a pass, timed holds until a read of ``LINK_STATUS`` lands in
       the first cycle after the hold, then a full pass
   * - ``raw``
     - ``dr7_full_rate``
     - the raw-sample buffer armed, an accept on line 200, then reads of
       ``RAW_STATUS`` and 35 rows of ``RAW_SAMPLE``, and a release
   * - ``dr17``
     - ``smoke``
     - the three links at the arrival times above, a full pass,
       calibration of links 1 and 2, then six relocks after 1.2 µs gaps,
       each followed by a full pass
   * - ``dr6``
     - ``dr6_bank1_loss``
     - bank 1 loaded and requested in the configuration, the bunch clock
       stopped for 2 ms a third into pass 0, then a full pass without a
       register write
   * - ``dr6_loaded``
     - ``dr6_loaded``
     - bank 1 filled with bin 3 by the weight loader after a ``BIN_FORCE``
       write and swapped in before traffic, then as ``dr6``
   * - ``events``
     - ``smoke``
     - the event registers of ``events_regs.txt`` and the event destination
       set to the host, one pass with the L1As of the vectors, every event
       received over UDP compared with ``events_out.txt`` bit for bit, the
       timestamps by one common offset. ``+corrupt_event=1`` spoils one
       expected word and must fail the case
   * - ``bin_auto``
     - ``bin_auto``
     - automatic bin choice, the load of bin 0 and its swap before
       traffic, then one pass in which the pileup rises, the tracker moves
       to bin 1 and the loader fills the shadow half, with reads of the bin
       registers before and after the end of the load
   * - ``dr2``
     - ``dr2_clip_tower``
     - one pass with clipped pulses in tower 0, then the fit registers
   * - ``dr18``
     - ``dr18_fit_overlap``
     - one pass with clipped channels in successive crossings, deferred
       and dropped requests, then the fit registers
   * - ``dr11``
     - ``dr7_full_rate``
     - passes without end while capture runs, host reads, a weight load
       of bin 2 through ``BIN_FORCE``, a host freeze and its ring, then a
       release, a 1.2 µs stop of the bunch clock and the ring frozen by it
   * - ``second_stop``
     - ``smoke``
     - no configuration, then eight relocks, in each of which the bunch
       clock stops a second time inside the in-range wait, with the word
       boundary of the output link watched throughout
   * - ``crossing_labels``
     - ``dr2_clip_tower``
     - capture of channels 3 and 20, L1As added on lines 120, 150, 190
       and 230 at ``EVT_LATENCY`` 100, one pass, the fit registers, a
       freeze and its ring, then the event timestamps, a fit label and the
       capture crossing count compared by input crossing

In ``dr8`` and ``relock`` the first clock-lost frame (0xC81 with zero
towers) must leave the pins within 10 µs of the last bunch clock edge,
``led[3]`` must be set 20 µs after it in ``dr8``, and ``led[2]`` must drop
during the loss. ``ol_clk`` may pause for at most 0.5 µs during the loss,
which covers the 0.4 µs that the clock plan allows while the edge clock
moves to the local PLL. The board must then relock, retrain and deliver the
following pass with latency 16 on its own.

In ``link_stop`` the read must be answered within 20 µs. The record may
fail, and if it does not, ``LINK_STATUS`` must show the link not aligned.

In ``rst_core`` and ``rst_link``, ``led[2]`` must drop during the reset or
within 5 µs of the release. In ``rst_core`` a request is sent during the
reset that writes ``TOWER_SHIFT`` with its configured value, reads it back
and then writes and reads ``SCRATCH`` and reads ``BOARD_ID``. The reset is
released in the cycle in which the first record is on the register bus, so
the core takes the write in its first cycle out of reset, and the testbench
checks that cycle at the core's ports. Every record must be answered
correctly. In ``rst_eth`` the frame sent during the reset must not be
answered within 3 µs or executed, so ``led[2]`` must stay high, and the
frame sent right after the release must be answered and retrain link 2, so
``led[2]`` must drop within 5 µs.

In ``link_hold`` the read of all three ``LINK_STATUS`` registers 50 µs
into the hold, longer than a training, must show the held link not aligned
with its clock running and bit 3 set, and the other two links aligned.
Every output word during the hold must carry the link error bit and zero
towers. The hold is then replaced by a timed one of n cycles, followed in
the same request by a read of ``LINK_STATUS``. The testbench counts the
cycles from the first one after the link's reset request fell to the read
at the link's bus port, and corrects n by that count after the first
request and by one cycle after each later one. The read must come in the
first cycle within 16 requests. Every such read must answer with the link
not aligned and its clock running, and with bit 3 set only if it came
before the end of the reset. Record spacing
depends on the Ethernet and core clocks, so n is found by measurement
rather than fixed.

In ``raw`` the L1A bit of line 200 is set by the testbench, which leaves
the towers unchanged. The buffer is armed while the links repeat line 0,
512 crossings after alignment, so every row holds a known word.
``RAW_STATUS`` must show armed before the pass and frozen with arm clear
after it. Rows 8 before to 8 after the accepted row, every 32nd row back
to the oldest, and the rows of the first line of the pass and the crossing
before it are read for all 24 channels, and every word must equal the
link word driven in that pin crossing. The release must clear armed and
frozen.

In ``dr17`` the first pass must give latency 16 before the arrival phases
of links 1 and 2 are written to ``LINK_CAL_PHASE`` and bit 1 of
``LINK_CTRL`` is set. Every later pass must give latency 16 as well. Link 0
keeps bit 1 clear throughout, so its latency must hold at every relock
without calibration. The arrival phases of the three links after power-up
and after each relock are logged but not judged.

In ``dr6`` the model starts in bank 0 and swaps at window 3, so only the
windows that ``channels.txt`` gives as filtered with bank 1 are compared
(189 of 192). ``BANK_ACTIVE`` must read 1 before the loss, 1 ms into the
loss and after the pass that follows the relock, with ``SWAP_COUNT``
unchanged. The relock
wait and the PLL lock time are shortened as in every case, but the 2 ms
stop is simulated in full.

Bin changes
~~~~~~~~~~~

In ``bin_auto`` and ``dr6_loaded`` bank 1 is written only by the weight
loader, from the library image in the SDRAM model, so the configuration
writes the ``COEF`` entries of bank 0 alone. Both banks hold library
weights, quantized with the shifts that the four bins share. The load that
ends the configuration, after ``BIN_FORCE`` in ``dr6_loaded`` and the retry
of the chosen bin 0 in automatic mode in ``bin_auto``, runs while the links
repeat line 0. The testbench reads the bin registers every 5 µs until the
loader is idle and ``SWAP_COUNT`` is 1. ``LOAD_COUNT`` must then read 1,
``LOAD_ERRORS`` 0, ``BANK_ACTIVE`` 1, the active bin the loaded one, and
``LOAD_TIME`` must lie between 13,250 cycles (one word per cycle) and 50,637
cycles (the 31.4 M words/s of the load budget). The model takes this load
as complete before window 0, so it swaps to bank 1 at its first swap point,
window 3, where the board has swapped before traffic. Both halves hold
bin 0 in ``bin_auto``, so every window is compared there. ``dr6_loaded``
then runs as ``dr6`` with bin 3 in bank 1, and reads the bin registers
again after the relock.

The orbit of ``bin_auto`` has ten trains of 20 crossings with gaps of 8,
and one train of 1,068. The pileup rises from the rate of bin 0 to that of
bin 2 at line 2,712, the first crossing of orbit 2, in the gap after the
long train. ``TRACKER_PERIOD`` is 7, ``TRACKER_DWELL`` 1 and
``TRACKER_UP`` [0] 831, the geometric mean of the expected statistic at
the two rates (130 and 5,318). The other thresholds keep their power-up
values, so the tracker can move once, to bin 1. Pulses of up to 2,000
units are placed in the long train only, at least 40 crossings before its
end, so the gaps hold pileup alone. Line 0 carries the high-gain pedestal of
every channel, so the windows that the tracker counts before traffic add no
products. ``TRACKER_STAT`` must read 0 and the chosen bin 0 before the
pass.

The window at which the swap takes effect depends on the load time. A
load lasts at least 13,250 cycles (4,417 crossings) and, by the budget, at
most 0.42 ms (16,800 crossings). That spread is three times the largest
orbit of 4,096 crossings, and the pattern repeats every orbit, so no case
can keep one swap gap for every load time within these bounds. The case
file therefore gives a range of load times, 8,500 to 9,100 crossings around
the 26,521 cycles (8,840 crossings) measured on the RTL, the model takes the
swap from it, and the testbench checks that the board swapped exactly
there.

The board's tracker has counted an unknown number of line 0 windows before
traffic, so the vector writer runs the tracker model from every eighth
count of the period and every group, 128 start states, each up to an orbit
past the move of the run from count 0 and group 0, which covers the whole
case. Every start state must give the same single move. The load then ends
between the earliest decision plus 8,500 crossings and the latest decision
plus 80 (the statistic, the decision and the request) plus 9,100, windows
11,245 to 12,096. The writer refuses a case that has a swap point within 16
crossings of that range, and the model writes bin 1 into bank 0 and
requests it at the first window of the range, so it swaps at the first swap
point after it, window 12,207. ``meta.txt`` gives the range as a line
``load=FIRST,LAST,BIN``.

The testbench reads the bin registers twice more during the pass, timed by
the line that is being scheduled when the request's first record is on the
register bus. A read at a line no later than ``FIRST`` must show the load
running, chosen bin 1 and active bin 0. A read between ``LAST`` + 16 and the
model's swap window less 4 must show the load ended, the shadow half
holding bin 1 checked, ``BANK_REQUEST`` 0, ``BANK_ACTIVE`` still 1 and
``LOAD_COUNT`` 2. After the pass the active bin must be 1, ``BANK_ACTIVE``
0 and ``SWAP_COUNT`` 2. Every tower word of the pass is compared. Filtered
with bin 0 instead of bin 1, 316 of the 413 windows from the swap on would
give another word, and 19 of the 28 up to the next swap point, so a swap at
any other gap shows as mismatches.

In ``dr2`` and ``dr18`` the towers are compared like in every pass, and
then the registers of ``fit.txt`` are read: ``FIT_CTRL``, the four
counters, ``FIT_LATE_NEXT``, the last energy and time of every channel and
the late-fit table. Every value must equal the model's. The crossing
labels count from the release of ``rst_cfg``, so the labels are compared
after adding one offset, taken from the first nonzero label read.

Capture
~~~~~~~

``dr11`` and ``rst_sdram`` capture channel 3 (link 0) as channel A and
channel 20 (link 2) as channel B, and drive the passes back to back with
8 to 14 idle crossings between them. The idle gaps differ so that the
driven words never repeat with the period of a pass.

A frozen ring is judged from ``CAPTURE_STATUS``, ``FREEZE_ADDR``,
``FREEZE_XING_LO``, ``FREEZE_XING_HI`` and ``CAPTURE_WORDS``, read in one
request 200 crossings after the freeze:

* ``CAPTURE_STATUS`` must show frozen, not capturing, no overflow, and the
  loss bit only for a freeze by clock loss.
* ``FREEZE_ADDR`` must be a channel B word, and ``CAPTURE_WORDS`` must be
  ``FREEZE_ADDR`` + 1.
* Ring words 0 to ``FREEZE_ADDR`` must equal the words driven at the pins
  for exactly one first pin crossing p, pair k holding the words of pin
  crossing p + k with bit 14 set in the channel B word. Pairs taken after
  the last bunch-clock edge of a loss, and from its last three crossings,
  are not compared, and there may be at most 24 of them.
* The 64 words after ``FREEZE_ADDR`` must still hold 0xDEAD, where the
  ring was filled before the capture.
* The record of block i must hold the crossing count of pin crossing
  p + 256·i plus one offset, the same for every block, and 0xA000 +
  32·20 + 3 in word 3.
* ``FREEZE_XING`` must be the count of the newest pair by the same offset,
  and for a host freeze the newest pair must have been driven between 16
  crossings before the freeze request was sent and its reply.

In ``dr11`` a host read of 128 library words of bin 2 and one of ring words
0 to 127 follow the start of capture, each through ``HOST_ADDR``,
``HOST_CTRL``, polling of its busy bit every 2 µs and two requests that read
``HOST_BUF``. The library words must equal the image and the ring words the
model's memory. The write of ``BIN_FORCE`` then starts a load of bin 2, and
host reads of bin 3 are repeated until ``BIN_STATUS`` shows neither loading
nor waiting. ``LOAD_COUNT`` must have grown by one, ``LOAD_ERRORS`` must be
unchanged, ``BIN_STATUS`` bit 12 clear, and one half must hold bin 2. The
loaded weights replace those of the configuration, so no tower is compared
from the ``BIN_FORCE`` write on. The host freeze follows, the traffic stops,
the ring is filled with 0xDEAD again and released with run set, and the
bunch clock stops for 1.2 µs at line 200 of the next pass. After the relock
and one more pass the ring frozen by the loss is judged with the loss bit.

Resets of the SDRAM and fit domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``rst_sdram`` capture runs for 600 crossings, a host read of 128 words
is started, and ``sdram_rst`` is forced as soon as that request has been
answered, while the transfer (about 16 µs) still runs. While the reset is
held a
request is sent with a read of ``CAPTURE_STATUS``, a read of ``HOST_CTRL``,
a read of ``CAPTURE_CTRL`` and a write of ``HOST_CTRL``. The testbench
samples the ports 50 ps after every ``core_clk`` edge. A read before the
capture gives the number of cycles from the register bus (``bus_valid`` of
``u_regs``) to the unit's port, two since the decode is registered, and the
reset is released that number less one of cycles after the request's first
record is on the register bus. The read must be at the unit's bus port in
the first cycle in which ``sdram_rst`` is low there. ``CAPTURE_STATUS`` must show the port closed,
``HOST_CTRL`` must read 0x4 (the cut transfer aborted, not busy, not
refused), ``CAPTURE_CTRL`` must keep run and the two channels, and the
``HOST_CTRL`` write must fail. Once the port is open again,
``SDRAM_REFRESHES`` must be at most 8, a host read of 128 library words
must be right, and after 600 crossings a host freeze must give a ring that
starts after the reset at word 0. Every tower word is compared throughout.

In ``rst_fit`` the request sent during the reset reads ``FIT_CTRL``,
``FIT_KAPPA`` of channel 0 gain 0 and the four counters, and is timed in
the same way against ``fit_rst`` at the core's port, after a read of
``FIT_CTRL`` before the pass has measured the cycles to the core. ``FIT_CTRL`` and the κ
must read their configured values. The counters are shown but not judged.
The windows of the rest of the pass are compared in part, as described
under comparison, and the second pass in full.

Relocks with a second stop
~~~~~~~~~~~~~~~~~~~~~~~~~~

``second_stop`` leaves out the configuration, because it judges only the
frame lane, and compares no tower. Each relock stops the bunch clock for
1.2 to 2.0 µs, restarts it, and stops it again 4.0 to 10.3 µs after the
return. The window refills 2.6 µs after the return and the in-range wait
lasts the shortened 10 µs, so the second stop falls inside that wait. The
board then relocks and the links align. Stop lengths, restart phases and
the time of the second stop change from one relock to the next.

Every pause of ``ol_clk`` longer than 20 ns is counted, and every word
that the monitor delivers is judged against the interface manual, section
Output link:

* An ``ol_clk`` pause must lie between the last good word at the old
  boundary and the first at the new one. Across a pause of an edge-clock
  switch (300 ns or longer) the boundary must lie two bits later, and
  across a shorter pause of the crossing alignment an even number of bits
  away.
* A word that passes header and parity with the clock-lost bit set must be
  the clock-lost frame with zero towers.
* There must be at least two pauses per relock, one for each move of the
  edge clock.

A word during which ``ol_clk`` paused counts as neither good nor wrong.

Crossing numbers
~~~~~~~~~~~~~~~~

``crossing_labels`` holds the three counts of the events, fit and SDRAM
manuals to one number per input crossing. Each is taken less the pin
crossing of the words it belongs to:

.. list-table::
   :header-rows: 1

   * - Count
     - Taken from
     - Pin crossing
   * - event timestamp
     - each of the four events over UDP
     - that of its L1A line, less ``EVT_LATENCY`` and 3
   * - fit label
     - bits 27:16 of ``FIT_LAST_TIME`` of the first channel with a fit in
       time in ``fit.txt``, modulo 4,096
     - that of the line of its first clipped sample in ``fit.txt``
   * - capture crossing count
     - the block records of the frozen ring, placed as in ``dr11``
     - that of the ring's first pair

The event timestamps and the fit label must equal the capture count. The
capture channels are written one record ahead of the run bit, so that the
first pair does not depend on the crossing phase of the run write.

Forced signals
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Signal
     - Held
     - Released
   * - ``rst_core``
     - ``board_tb.dut.u_clocks.rst_loss``
     - from 0.1 ns after an edge until the first record of a request sent
       during the reset is on the bus, about 0.7 µs
     - 0.1 ns after the ``core_clk`` edge that puts the record on the bus
   * - ``rst_link``
     - ``board_tb.dut.u_clocks.link_hold``
     - 1 µs
     - at once
   * - ``rst_eth``
     - ``board_tb.dut.u_clocks.eth_rst``
     - one frame and 3 µs
     - 0.1 ns after an ``eth_clk`` edge, and the next frame starts at the
       following falling edge of ``rgmii_rx_clk``
   * - ``rst_fit``
     - ``board_tb.dut.u_clocks.fit_rst``
     - from line 150 for 1 µs and until the first record of a request sent
       during the reset is on the bus
     - 0.1 ns after the ``core_clk`` edge one cycle before the record
       reaches the core
   * - ``rst_sdram``
     - ``board_tb.dut.u_clocks.sdram_rst``
     - from 0.1 ns after an ``sdram_clk`` edge for 1 µs and until the first
       record of a request sent during the reset is on the bus
     - 0.1 ns after the ``core_clk`` edge one cycle before the record
       reaches the SDRAM unit

The outputs of ``u_clocks`` are forced rather than the inputs of the units,
because Icarus merges an input port with the net that drives it. Icarus
also rejects a force inside a task, so ``rst_fit`` and ``rst_sdram`` set a
flag that a process of its own turns into the force. One link
is reset alone through ``LINK_CTRL`` bit 3 instead (case ``link_hold``).

Against ``board_top`` the testbench also reads a few internal names, only
to time accesses: ``reset_request``, ``bus_valid`` and ``bus_write`` of
each ``link_rx``, ``rst_loss``, ``fit_rst`` and ``bus_valid`` of
``u_core``, ``sdram_rst`` and ``bus_valid`` of ``u_sdram``, and the
``bus_valid`` of ``board_top`` that the session unit drives. Against ``board_ideal`` these checks, the SDRAM
model and the cases ``dr11``, ``rst_sdram``, ``bin_auto`` and ``dr6_loaded``
are left out.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make board-sim``
     - every case in Verilator, six at a time (``TB_JOBS``)
   * - ``make board-sim-all``
     - every case in both simulators
   * - ``make board-sim-CASE``
     - one case in Icarus, log in ``build/tb/CASE.log``
   * - ``make board-vsim-CASE``
     - one case in Verilator, log in ``build/tb/vsim/CASE.log``
   * - ``make board-sim-selftest``
     - the testbench against ``board_ideal`` in Icarus
   * - ``make board-sim-verilator``
     - five of the self-test runs built with Verilator
   * - ``make board-sim-faults``
     - the planted faults of the board cases, two runs at a time, outside
       CI

``board-sim`` and ``board-sim-all`` first build the vectors with
``make vectors``. Every run starts in the top folder of the checkout,
because the RTL reads its table files by paths from there. The RTL list
is every file under ``rtl/`` with the packages first, ``rtl/board_pkg.sv``
ahead of the others, and the primitive models under ``sim/ecp5/``.
``board_top`` gets ``RELOCK_WAIT`` = 250 (10 µs of the oscillator instead of
1 ms), and the PLL model gets ``+pll_lock_us=20`` instead of 15 ms, so that a
relock fits in a short run.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Meaning
   * - ``+case=``
     -
     - case name, required
   * - ``+vectors=``
     -
     - vector folder, required
   * - ``+timeout_us=``
     - 4000, 8000 in ``dr6`` and ``dr6_loaded``, 6000 in ``bin_auto``
     - simulated time after which the run fails
   * - ``+align_timeout_us=``
     - 500
     - time allowed for alignment after power-up or recovery
   * - ``+drift_ppm=``, ``+drift_period_us=``
     - 300, 20
     - bunch clock drift
   * - ``+corrupt_line=``
     -
     - inverts the lowest bit of tower 3 in the expected word of one line,
       to see the check fail
   * - ``+loss_limit_us=``
     - 10
     - limit for the clock-lost frame after the last bunch-clock edge
   * - ``+dr17_relocks=``
     - 6
     - relocks in ``dr17``
   * - ``+dr17_no_calibration``
     -
     - leaves links 1 and 2 without calibration in ``dr17``
   * - ``+second_stop_relocks=``
     - 8
     - relocks in ``second_stop``
   * - ``+rst_core_late_release``, ``+rst_sdram_late_release``,
       ``+rst_fit_late_release``
     -
     - releases the reset in ``rst_core``, ``rst_sdram`` or ``rst_fit`` one
       cycle late, to see the check fail
   * - ``+library=``
     -
     - image of the weight library, required by ``dr11`` and ``rst_sdram``
       (``make`` passes ``build/tb/library.memh``)
   * - ``+plant_ring``, ``+plant_record``
     -
     - inverts ring word ``FREEZE_ADDR``/2, or flips bit 0 of the second word
       of record 0, before the ring is judged

A run ends with a table of counts and ``PASS case`` or ``FAIL case``, and
exit code 0 only on a pass. A mismatch, a missing or duplicated word, a
latency other than 16, a missing or unparsable vector file, a time-out
and a failed alignment all end in ``$fatal``.

Self-test
~~~~~~~~~

``board_ideal`` has no UDP stack, so the self-test builds the testbench
with the raw-frame host ``board_rgmii_host`` in place of ``board_udp_host``
(macro ``BOARD_HOST``), and the UDP host is checked by the host-link
testbench instead. ``board_ideal`` receives the links by their frame lane,
decodes raw register frames (EtherType 0x88B5) with their FCS and answers
them, computes towers for high-gain
windows of bank 0, and sends them with latency 16. It flags a clock loss after 1 µs and keeps
``ol_clk`` running from a free clock. Its planted faults are switched by
plusargs, and each must make the testbench fail with its own message.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Expected message
   * - ``corrupt``
     - expected word of crossing 40 corrupted
     - ``MISMATCH case smoke pass 0 crossing 40``
   * - ``late``
     - towers one crossing late
     - ``latency 17 to 17 crossings``
   * - ``dark``
     - output link silent during a clock loss
     - ``ol_clk stopped``
   * - ``deaf``
     - register frames ignored after an Ethernet reset
     - ``led[2] did not drop``
   * - ``reply``
     - one data bit wrong in every reply
     - ``register reply 1: record 2 data``
   * - ``missing``
     - vector folder absent
     - ``missing vector file``
   * - ``timeout``
     - run limit of 15 µs
     - ``time-out after 15 us``

The self-test also recomputes ``towers.txt`` of the smoke folder with
``tb/board_handcase.py --check``.

Planted faults of the board cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/board_faults.py`` copies ``rtl/`` into the build folder, makes one
edit in the copy, builds it with Verilator and runs one case, or runs a
case of the clean build with a wrong stimulus. An edit whose pattern is
not found exactly once is an error. Each run must fail with its message.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Case
     - Expected message
   * - ``hold_ignored``
     - ``link_rx`` ignores the host hold
     - ``link_hold``
     - ``LINK_STATUS of held link 0``
   * - ``raw_short``
     - the raw-sample buffer stops 7 rows after the accept
     - ``raw``
     - ``MISMATCH raw row``
   * - ``loss_lapse``
     - the clock-lost flag of the output link drops for one cycle in every
       129
     - ``dr8``
     - ``words other than the clock-lost frame before the relock``
   * - ``bank_lost``
     - the loss reset returns the active bank to 0, the request stays
     - ``dr6``
     - ``the bank was not kept``
   * - ``bank_reset``
     - the loss reset clears the active bank and ``SWAP_COUNT``
     - ``dr6``
     - ``during the loss``
   * - ``late_release``
     - ``+rst_core_late_release``
     - ``rst_core``
     - ``first record at the core -1 cycles after its loss reset``
   * - ``loss_limit``
     - ``+loss_limit_us=0.5``
     - ``dr8``
     - ``clock-lost frame seen again only``
   * - ``fit_dropped``
     - ``FIT_DROPPED`` never counts
     - ``dr18``
     - ``fit registers differ from the model``
   * - ``sdram_no_quiet``
     - the controller's stage A ignores the quiet cycles after ACT, PRE
       and REF
     - ``dr11``
     - ``sdram_ctrl: ACT of requester``, the controller's own bank-table
       check, which stops the run before the ACT reaches the model
   * - ``slow_refresh``
     - the refresh interval doubled to 2,496 cycles
     - ``dr11``
     - ``violations reported by the SDRAM model``
   * - ``sdram_early_precharge``
     - the power-up wait of the controller ends at a count of 1 or less, so
       the count of 0 left by configuration issues PRECHARGE ALL in the
       cycles before ``sdram_rst`` is first asserted
     - ``smoke``
     - ``violations reported by the SDRAM model``
   * - ``freeze_xing``
     - ``FREEZE_XING_LO`` reads one more than the count
     - ``dr11``
     - ``FREEZE_XING``
   * - ``ring_word``
     - ``+plant_ring``
     - ``dr11``
     - ``matches the driven words from 0 pin crossings``
   * - ``ring_record``
     - ``+plant_record``
     - ``dr11``
     - ``ring words or records wrong``
   * - ``sdram_late``
     - ``+rst_sdram_late_release``
     - ``rst_sdram``
     - ``first record at the SDRAM unit -1 cycles after its reset``
   * - ``fit_late``
     - ``+rst_fit_late_release``
     - ``rst_fit``
     - ``first record at the core -1 cycles after the fit reset``
   * - ``fit_reset_tower``
     - ``+corrupt_line=200``, tower 3 has no flag in that window
     - ``rst_fit``
     - ``unflagged tower during the fit reset``
   * - ``dr2_tower``, ``dr18_tower``
     - ``+corrupt_line=84`` and ``+corrupt_line=141``
     - ``dr2``, ``dr18``
     - ``MISMATCH case dr2 pass 0 crossing 84``, and the same for
       ``dr18`` at 141
   * - ``load_active_half``
     - the loader writes the active half
     - ``bin_auto``
     - ``MISMATCH case bin_auto pass 0``
   * - ``swap_train_start``
     - the swap takes effect at the first filled crossing after a gap
     - ``bin_auto``
     - ``MISMATCH case bin_auto pass 0``
   * - ``load_half_zero``
     - the loader writes every entry into half 0
     - ``dr6_loaded``
     - ``MISMATCH case dr6_loaded pass 0``
   * - ``loss_request``
     - the loss reset clears the loader's request and the state of both
       halves
     - ``dr6_loaded``
     - ``the bank was not kept``, with mismatches in the pass after the
       relock

``dr17`` carries no planted fault. Its three links keep their latency
without calibration, so neither a missing unwrap nor a missing calibration
can show there. The unwrap is covered by the run ``link_no_unwrap`` and the
calibration by the calibrated case of the unit testbench (link manual,
Verification).

Test plan
---------

.. list-table::
   :header-rows: 1

   * - Case
     - Covers
     - Status
   * - ``smoke``
     - towers, frame words, BCR bit and latency at the pins
     - pass
   * - ``dr1``
     - DR-1, gain switch points in the towers
     - pass
   * - ``dr7``
     - DR-7, full link rate with distinct codes
     - pass
   * - ``dr10``
     - DR-10, bank swap after a request mid-train
     - pass
   * - ``dr8``
     - DR-8, clock-lost frame, its return after the pause of ``ol_clk``
       and its hold until the relock, relock without host action
     - pass
   * - ``dr6``
     - DR-6, a 2 ms stop with bank 1 active and its own weights, then
       towers of bank 1 without a register write
     - pass
   * - ``dr6_loaded``
     - DR-6 with bank 1 written only by the weight loader, a 2 ms stop and
       towers of the loaded bin after the relock
     - pass
   * - ``bin_auto``
     - automatic bin change end to end: tracker move, load from the SDRAM
       library into the shadow half, swap at the model's gap, towers of the
       new bin
     - pass
   * - ``dr17``
     - DR-17, two links calibrated near a bunch-clock edge and in mid
       crossing, six relocks at latency 16, and one link 1.5 ns before a
       bunch-clock edge at latency 16 without calibration
     - pass
   * - ``relock``
     - a gap just above the loss limit and a restart at another phase
     - pass
   * - ``rst_core``, ``rst_link``, ``rst_eth``
     - one clock domain reset alone in traffic, a transfer right after it,
       in the first cycle after the reset for ``rst_core`` and ``rst_eth``
     - pass
   * - ``rst_fit``
     - the fit domain reset alone with fits in flight, a read of the fit
       registers in the first cycle after it, frame words and unflagged
       towers through it, then a full pass
     - pass
   * - ``link_hold``
     - each link domain reset alone through a register in traffic, a read
       of its registers in the first cycle after, towers after realignment
     - pass
   * - ``raw``
     - raw-sample buffer through the register frames: arm, accept, freeze,
       rows against the link words, release
     - pass
   * - ``rst_sdram``
     - the SDRAM domain reset alone in mid-capture and mid-transfer, the
       register access in the first cycle after it, the ring restarted at
       word 0, towers unchanged throughout
     - pass
   * - ``dr2``
     - DR-2, clipped windows in a tower, fitted, forced and unfitted, with
       the fit registers
     - pass
   * - ``dr18``
     - DR-18, clipped channels in successive crossings, the last slot that
       meets the deadline, deferred and dropped requests
     - pass
   * - ``dr11``
     - DR-11, capture of two channels at full rate with traffic, host
       reads and a weight load, host freeze and clock-loss freeze against
       the driven words, the records and the freeze registers
     - pass
   * - ``link_stop``
     - a register read of a link whose clock has stopped is answered and
       shows the link not aligned
     - pass
   * - ``second_stop``
     - output link at relocks with a second stop in the in-range wait:
       clock-lost frame only, word boundary moved only across an
       ``ol_clk`` pause, two bits later across a switch pause and by an
       even number of bits across an alignment pause
     - pass
   * - ``crossing_labels``
     - one crossing number for the event timestamp, the fit label and the
       capture crossing count
     - pass
   * - register access to a stopped link through the UDP protocol
     - a register access to a link whose clock has stopped returns an
       error and does not hang
     - planned, the UDP register protocol and its handshake into each
       domain are not built
   * - delayed session-open duplicate
     - a delayed duplicate of a session-open request does not execute an
       old command again
     - planned, the UDP register protocol is not built

Results
-------

Every case was run against the RTL in both simulators with the vectors of
``make vectors``. The counts below are from Icarus, and Verilator gave the
same outcome in every case and the same counts in all but ``rst_sdram``.

.. list-table::
   :header-rows: 1

   * - Case
     - Words compared
     - Mismatches
     - Latency
     - Words giving a latency
     - Result
   * - ``smoke``
     - 288
     - 0
     - 16
     - 206
     - pass
   * - ``dr1``
     - 512
     - 0
     - 16
     - 99
     - pass
   * - ``dr7``
     - 256
     - 0
     - 16
     - 165
     - pass
   * - ``dr10``
     - 384
     - 0
     - 16
     - 350
     - pass
   * - ``dr8``
     - 365
     - 0
     - 16
     - 256
     - pass
   * - ``relock``
     - 365
     - 0
     - 16
     - 256
     - pass
   * - ``link_stop``
     - 365
     - 0
     - 16
     - 256
     - pass
   * - ``rst_core``
     - 365
     - 0
     - 16
     - 256
     - pass
   * - ``rst_link``
     - 365
     - 0
     - 16
     - 256
     - pass
   * - ``rst_eth``
     - 513
     - 0
     - 16
     - 363
     - pass
   * - ``rst_fit``
     - 576
     - 0
     - 16
     - 412
     - pass
   * - ``rst_sdram``
     - 562
     - 189, and 14 words missing
     - 16
     - 264
     - fail, then pass after the fix below

In ``dr8`` the first clock-lost frame left the pins 0.56 µs after the last
bunch clock edge, and ``ol_clk`` paused for 0.36 µs while the edge clock
moved to the local PLL. The output word starts 2.08 ns after the bunch
clock edge in every case. In ``link_stop`` the read of ``LINK_STATUS`` was
answered without a failed record and gave 0x050D4704, which has the aligned
bit clear.

In ``rst_sdram`` Verilator counted 191 mismatches where Icarus counted 189.
About 0.1 µs after ``sdram_rst`` was forced, ``led[3]`` rose and the output
link sent the clock-lost frame with zero towers, although the bunch clock
ran on. The clock monitor times the bunch clock in ``sdram_clk``, so its
reset was taken for a clock loss. The monitor now keeps its last verdict
through a reset of its domain until its window has filled again, and the
design manual states this outcome. After that change (commit 839916e) the
case passed in Verilator with 0 mismatches and latency 16 on all 412 words
that gave one, and it runs in ``board-sim``.

Before the multipliers became DSP primitives (commit 85a208e) a case took
about 5.5 minutes in Icarus, and since then the smoke case took 12 minutes
28 seconds. In Verilator a case takes 30 to 50 seconds on one core. Most of the time goes
into the 125 register frames of the configuration, each of which waits
for its reply.

The cases ``link_hold``, ``raw``, ``dr17`` and ``dr6``, and ``rst_core``
with the release timed to the first record, were run in Verilator only
(``make board-sim``), on a tree that already held parts of the template fit
and the SDRAM unit.

.. list-table::
   :header-rows: 1

   * - Case
     - Words compared
     - Mismatches
     - Latency
     - Words giving a latency
     - Result
   * - ``link_hold``
     - 1095
     - 0
     - 16
     - 768
     - pass
   * - ``raw``
     - 256
     - 0
     - 16
     - 165
     - fail, 573 of 840 ``RAW_SAMPLE`` reads failed and 3 returned other
       data
   * - ``dr17``
     - 2478
     - 0
     - 16
     - 1742
     - pass
   * - ``dr6``
     - 231
     - 0
     - 16
     - 159
     - pass
   * - ``rst_core``
     - 365
     - 0
     - 16
     - 256
     - pass

In ``link_hold`` the read of ``LINK_STATUS`` landed in the first cycle
after the hold at the 7th, 3rd and 4th request for links 0, 1 and 2. The
first request (11 cycles) landed 2 or 3 cycles late, and later ones
alternated between one cycle early and one cycle late before landing,
because the spacing of two records varies by up to two ``core_clk``
cycles. During each hold all 2,124 or so output words carried the link
error bit and zero towers.

In ``raw`` the buffer accepted line 200 in row 191. The reads of rows 128
to 255 lie at 0x05000 to 0x05FFF, where the template fit's registers are
decoded, and rows 384 to 391 at the SDRAM unit's 0x06000 to 0x060FF, so
these reads fail or return fit registers. Every read outside these rows
returned the driven word. Before the fit registers were decoded the case
passed with the accepted row at 372 (840 words, none wrong). In a copy
with ``RAW_SAMPLE`` moved to 0x08000 + 32·r + c it passed again, and with
the buffer stopping 7 rows after the accept it failed on the 24 words of
the eighth row.

In ``dr17`` the arrival phases after power-up and the six relocks were
1 1 13 1 1 1 13 for link 1 and 5 7 5 7 7 7 5 for link 2. Without
calibration the same case gave 358 mismatches and latencies of 15 to 19
crossings.

In ``dr6`` every word from the first clock-lost frame until the bunch PLL
had locked again, 2,033 µs after the last edge, was the clock-lost frame
(81,284 words). ``BANK_ACTIVE`` read 1 and ``SWAP_COUNT`` 1 before the
loss, 1 ms into it and after the pass that followed the relock.

``make board-sim-faults`` caught 8 of its 9 runs. ``raw_short`` was not
caught, because the eighth row after the accept (row 199) lies in the
address range of the fit registers, so its read fails in the clean case as
well. In the copy with ``RAW_SAMPLE`` at 0x08000 the same fault was caught.

The cases with the SDRAM model on the pins were run in Verilator with
``make board-sim`` on a tree based on commit 226e978. All 19 cases passed, and in every
one the model counted two violations before ``sdram_rst`` ended at
20.043 µs (the short ``sd_clk`` pulse above) and none after it. The counts
of the cases that were there before did not change.

.. list-table::
   :header-rows: 1

   * - Case
     - Words compared
     - Mismatches
     - Latency
     - Words giving a latency
     - Result
   * - ``dr2``
     - 256
     - 0
     - 16
     - 140
     - pass
   * - ``dr18``
     - 256
     - 0
     - 16
     - 120
     - pass
   * - ``dr11``
     - 6,039
     - 0
     - 16
     - 3,891
     - pass
   * - ``rst_fit``
     - 387, and 125 in part
     - 0
     - 16
     - 188
     - pass
   * - ``rst_sdram``
     - 4,864
     - 0
     - 16
     - 3,135
     - pass

In ``dr2`` and ``dr18`` all 70 fit registers of ``fit.txt`` read the
model's values, with the crossing labels 816 ahead of the vector lines.

In ``dr11`` the load of bin 2 took 31,544 ``core_clk`` cycles (263 µs)
while capture ran and two host reads of bin 3 were made, and left bin 2
in the active half. The host freeze gave ``FREEZE_ADDR`` 0x9809, so 38,922
ring words in 77 blocks were checked, and the worst capture FIFO fill was
41 entries. The freeze by the 1.2 µs clock stop gave 602 ring words, of
which the last three pairs came after the last bunch-clock edge and were
not compared. ``CAPTURE_STATUS`` read 0x0007000D after the relock.

In ``rst_sdram`` the read of ``CAPTURE_STATUS`` reached the unit in the
first cycle after the reset and read 0x00090000, ``HOST_CTRL`` read 0x4
and the ``HOST_CTRL`` write failed. ``SDRAM_REFRESHES`` read 0 right after
the port had opened again. The ring frozen afterwards began with
the words of the pin crossing 91 crossings after the reset.

In ``rst_fit`` the read reached the core in the first cycle after the
reset. The counters then read 39 launched, 16 deferred and 6 dropped,
where the model counts 37, 17 and 7 over the whole pass, because requests
during the reset are counted as launched. In the 125 windows compared in
part no frame word and no unflagged tower differed, and 5 flagged towers
differed from the model, so fits were in flight and were abandoned.

``rst_sdram`` also passed in Icarus (``vvp`` of ``build/tb/board.vvp``,
16 minutes), with the same counts and the ring restarting 92 crossings
after the reset. There the SDRAM model counted no violation at all, not
even before ``sdram_rst`` ended.

``make board-sim-faults`` then caught all 20 of its runs, the 11 of the
fit, capture and reset checks among them, and ``raw_short`` as well, now
that ``RAW_SAMPLE`` lies at 0x08000. ``sdram_no_quiet`` was first expected
to end with the SDRAM model's report, but the controller's own bank-table
check stops the run at the first ACT to an open bank, before the model can
report it. The model's check was then seen to fail with ``slow_refresh``
(``refresh overdue, 9 refreshes owed`` at 255.8 µs).

On a later tree, based on commit e649640 with the register decode
registered in ``board_top``, 16 of the 19 cases passed. ``raw`` failed
with all 840 ``RAW_SAMPLE`` reads failed, ``dr17`` with towers of link 2
one crossing late in pass 0, and ``dr11`` with a host-frozen ring of
39,180 words that matches the driven words from no pin crossing, its
first pair holding 0x1438 and 0x5438. The ring frozen by the clock loss in
the same run was right.

The cases ``bin_auto`` and ``dr6_loaded`` were run on a tree based on
commit f9ff07e. ``make board-sim`` passed all 21 cases, in 12 minutes 9
seconds with four jobs (``TB_JOBS=4``). The two cases took 100 and 93
seconds on one core.

.. list-table::
   :header-rows: 1

   * - Case
     - Words compared
     - Mismatches
     - Latency
     - Words giving a latency
     - Result
   * - ``bin_auto``
     - 12,620
     - 0
     - 16
     - 10,806
     - pass
   * - ``dr6_loaded``
     - 231
     - 0
     - 16
     - 203
     - pass

Every load took 26,521 cycles (221 µs), the load at the end of the
configuration in both cases and the load of bin 1 in the pass of
``bin_auto``. That is one word every two cycles, with no other requester at
the SDRAM, and lies within the budget of 50,637 cycles. A first version of
``bin_auto`` took the SDRAM at 70% of 160 M words/s as the bound, a load of
4,417 to 4,733 crossings, and failed, because its pass ended before the
board swapped and its read after the load found the load still running.
The case then got the load time range of its file.

In ``bin_auto`` the read during the load reached the bus at line 11,129
and gave ``BIN_STATUS`` 0x500, and the read after it at line 12,146 gave
0x450 with ``BANK_REQUEST`` 0, ``BANK_ACTIVE`` 1 and ``LOAD_COUNT`` 2. After
the pass ``BIN_STATUS`` read 0x441, ``BANK_ACTIVE`` 0 and ``SWAP_COUNT``
2, after 40 tracker periods. In ``dr6_loaded`` ``BIN_STATUS`` read 3 after
the relock, with ``BANK_ACTIVE`` 1 and ``SWAP_COUNT`` 1.

Both cases also passed in Icarus (``make board-sim-bin_auto`` and
``make board-sim-dr6_loaded``, 37 and 34 minutes) with the same counts.
There ``LOAD_TIME`` read 26,522 cycles, and ``TRACKER_STAT`` differed from
the Verilator run at the same period count, because the tracker began the
pass from another count of line 0 windows, the uncertainty that the vector
writer covers with its start states.

``make board-sim-faults`` on the same tree caught all 24 of its runs in
34 minutes, the four rows for these cases among them.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
   * - ``load_active_half``
     - no swap before traffic, then 6,315 mismatches from line 2,903, where
       the load of bin 1 starts to overwrite the active half
   * - ``swap_train_start``
     - 2 mismatches, at windows 12,207 and 12,214, the only ones of the 8
       windows before the next train start whose towers differ between
       bins 0 and 1
   * - ``load_half_zero``
     - 199 mismatches from window 3, with bank 1 holding zeros
   * - ``loss_request``
     - ``BANK_ACTIVE`` 0 and ``SWAP_COUNT`` 2 after the relock, and 163
       mismatches in the pass after it

With the SDRAM check excusing only the clock violations between LOCK and
the release of ``sdram_rst``, ``smoke``, ``rst_sdram`` and ``dr11`` passed
in Verilator on a tree based on commit bf5ce51. Each excused the two clock
violations at 20.030 and 20.034 µs and counted no other. The fault
``sdram_early_precharge`` failed ``smoke`` with one violation, a PRECHARGE
ALL at 0.303 µs (``command inside the power-up wait``), issued in the
first cycles of ``sdram_clk`` before ``sdram_rst`` was first asserted.

The cases ``second_stop`` and ``crossing_labels`` were run in Verilator
(``make board-vsim-second_stop`` and ``make board-vsim-crossing_labels``),
``second_stop`` at commit c1d0469 and ``crossing_labels`` at commit
ac8fe12, and both pass.

In ``second_stop`` (742 µs simulated, about 30 s on one core) ``ol_clk``
paused 22 times in 8 relocks, for 200 to 365 ns each: the two edge-clock
switches of every relock and, in 6 of them, the alignment pause. The
monitor's word boundary moved 9 times, each across a pause, and no word
with the clock-lost bit differed from the clock-lost frame.

.. code-block:: text

   742431530 8 relocks: 22 pauses of ol_clk, 9 word boundary moves, 0 of them wrong, 0 words with the clock-lost bit that are not the clock-lost frame

Before the output-link mend the same case found 8 moves with no pause of
their own, less than 0.7 µs after the pause of the move back to the bunch
PLL, by 2, 4 or 8 bits, in relocks 3, 4, 5, 6 and 8, and a run of 16
relocks made by hand found one spliced word, 0xCA0 with zero towers, which
passes header and parity.

In ``crossing_labels`` (3,691 µs simulated) the towers and the 70 fit
registers matched the model, and the frozen ring of 3,094 words and 7
records was placed. Taken less the pin crossing, the three counts agree:

.. code-block:: text

   crossing numbers less the pin crossing: event timestamps -834 -834 -834 -834, fit label -834, capture count -834

Before the single crossing count they gave -834, -835 and -836.

Case ``dr17`` was run in Verilator (``make board-vsim-dr17``, 4,226 µs
simulated, about 3 minutes on one core) on a tree based on commit c3eadcf,
with the arrival measured by the Johnson vernier. It passed with 2,478
words compared, no mismatch and a latency of 16 crossings over 1,742
words. The arrival phase after power-up and after each of the six relocks
was 13 for link 0, 7 for link 1 and 13 for link 2. With
``+dr17_no_calibration`` the case passed with the same counts and phases.


Unit testbenches of the event path and the flash
------------------------------------------------

``accept_tb`` and ``flashboot_tb`` are written from the events manual, the
flash manual and the event model (``model/calo/event_stream.py``), and
touch the RTL only at its ports. Both run in Icarus Verilog.

Event path
~~~~~~~~~~

``accept_tb`` drives ``event_core``, ``event_fifo`` and ``event_shipper``
as ``calo_core`` and the UDP stack would. ``tb/unit/accept_vectors.py``
writes the stimulus and the expected bytes of two cases into
``build/accept/vectors``. Its samples and engine results are synthetic
(pulses of the model's shape in every channel, A of the pulse energy plus
noise, the peak gain as the lowest gain of the window), and the expected
events and their commit crossings come from the model's ``Stream`` with
the model's tables of bins 0 and 2. The first loss reset of the model,
crossings 0 to 9, stands for the power-up, so that the first event carries
status bit 5.

Crossing 0 is the first crossing after ``rst_cfg``. In phase 1 of crossing
x the testbench presents the sample row of crossing x − 3, and random data
in phases 0 and 2, so a row taken in another phase shows as a wrong event.
The L1A of crossing x is held through the whole crossing, as ``l1a_link``
is. The results of window x − 4 come in slots 1, 2 and 0 in phases 0, 1
and 2, with ``result_flags`` bit 0 clipped and bit 1 error, the order that
``calo_core`` uses. Fit results come in phase 2, at most one per crossing.
Register requests are eight cycles apart, closer than the register master
issues them.

The loader port is driven by a stand-in for the weight loader. It loads
b, g and g′ of half 0 before traffic, then half 1 during traffic. After
the swap it writes bin 3 into half 0, with g and g′ halved and α zero so
that any entry read too late changes the event, limits first and weights
from the last channel down. It writes an entry of a half only in cycles in
which ``derand_tags`` has that half clear, so an early clear of a tag
corrupts an event that still waits. The host writes the registers and the
limits of half 0. The UDP client grants a request after 0 to 7 cycles and
is ready three cycles in four.

.. list-table::
   :header-rows: 1

   * - Case
     - L
     - Crossings
     - Contents
   * - ``long``
     - 493
     - 13,100
     - the burst of DR-3 (16 L1As in consecutive crossings with every
       channel kept, at 2,100) and two more, Poisson accepts at 200 kHz, a
       swap to half 1 at window 4,500 with 20 accepts of half 0 queued and
       the rewrite of half 0 after them (DR-13), the swap back at window
       7,600, the destination set to 0 from crossing 8,200 and ``eth_rst``
       from 8,800 to 9,200 with events in the FIFO, 36 L1As in consecutive
       crossings at 9,900 (overflow headers and lost accepts), ``rst_loss``
       from 11,500 to 11,505 with the five accepts of 11,400 in the
       derandomizer, an L1A during it and one whose window lies before it
   * - ``short``
     - 14
     - 4,700
     - a burst of 16 at 2,100 and 3 more, Poisson accepts, ``rst_loss``
       from 3,800 to 3,803 with L1As during and after it

In every accepted window one channel has A equal to its threshold or one
above it, alternately, and every seventh window has a channel at the
20-bit limits. The windows after the burst have small, nearly in-time
pulses in six channels, so that Q covers its range below saturation.
Every third window has a clipped channel. Its fit is given in the crossing
before the copy or a few crossings earlier and aimed at the window, aimed
at the window before it, given in the copy's first crossing, or not given
at all.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - event bytes
     - every byte of every event against the model, in trigger order
   * - commits
     - the committed pointer moves once per event, by its length, in the
       model's crossing (one offset, fixed by the first commit, of 0 to 2
       cycles after phase 2)
   * - ``busy``
     - in phase 1 of every crossing, asserted exactly when 16 full events
       lie between their accept and their commit
   * - ``derand_tags``
     - the half of every full event between its accept and its commit is
       marked
   * - datagrams
     - sequence numbers from 0 without a gap, the restart bit in the first
       datagram after power-up and after ``eth_rst``, format 1, the event
       count, at most 1,464 bytes of events, ``tx_bytes`` and ``tx_last``
       against the words, request fields stable until the grant, source
       port 0x4C42, no datagram closed while the next event was complete
       and fitted, unless its first event had waited ``flush_cycles``
   * - ``eth_rst``
     - ``tx_request`` and ``tx_valid`` low, the events committed before its
       end dropped as one block, the later ones sent
   * - registers
     - no answer in ``rst_cfg``, power-up values, a write to a read-only
       register ignored, ``EVT_TABLE_ADDR`` reading 0 after a write of
       0x0800 and 0xF7FF after one of 0xFFFFFFFF (bit 11 and bits 31:16
       unused), ``EVT_TABLE_DATA`` refused while the loader runs,
       ``EVT_TRIGGER`` and ``EVT_FILL`` read in the first cycle after
       ``rst_loss``, every counter and ``events_sent`` and
       ``datagrams_sent`` at the end
   * - tables
     - a sample of the entries of every table and half read back while the
       builder is idle, and no answer to a read in the middle of a build

Flash updater and boot control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flashboot_tb`` holds a golden and an update instance of ``flash_unit``
on one ``flash_model`` and stands in for configuration. The golden image
is loaded at power-up with its configuration values only (no
``ref_rst``). When the loaded image pulls ``reboot_n`` low, the testbench
checks that the flash is idle and deselected, holds that image in both
resets, and 4 µs later loads the update after the golden image, or the
golden image again when the first update page lacks its signature, which
stands for a failed load. ``eth_rst`` ends 2 µs after each load. The
watchdog is shortened to 5,000 cycles (200 µs), ``REBOOT_WAIT`` to 1,500,
``BUSY_LIMIT`` to 12,500, the page program to 8 µs and the sector erase to
30 µs.

.. list-table::
   :header-rows: 1

   * - Step
     - Checks
   * - power-up without an update
     - calibration at every start (link 0 at phase 5, link 1 at 13, link 2
       with a bad complement), three marks, three fallbacks, the golden
       image stays with the fallback bit and no further reboot
   * - updater
     - identification, status, write enable latch, erase and program
       refused at 0x000000, 0x3FFFFF and at addresses above 24 bits, codes
       0 and 7 refused, none of them reaching the flash, erase and program
       at 0x400000 accepted, a program at 0x4001F0 writing page 0x400100
       from its start, read back of both pages, no answer on
       ``FLASH_COMMAND`` and ``FLASH_BUFFER`` during a program
   * - ``eth_rst`` in an erase poll
     - no answer to requests in the cycle before it, in it and in its last
       cycle, a read of the page buffer in the first cycle after it, status,
       counts and address cleared, start-up only after the flash is ready
   * - calibration
     - a blank sector and then a sector with a wrong marker, a wrong link
       number and a valid phase 0
   * - good update
     - a wrong reboot key ignored, one mark, the update erases the record
       with no register access, no reboot within twice the watchdog,
       ``HEALTHY`` and a frozen watchdog count
   * - reboot during an erase
     - no command taken while the reboot waits, ``reboot_n`` only after the
       erase
   * - hung updates
     - reboot 5,000 to 5,016 cycles after configuration for attempts 1 and
       3, and 6,500 to 6,516 without the Ethernet PLL for attempt 2, then
       three marks and the golden image stays
   * - ``ref_rst`` alone
     - golden: a read in the first cycle after it, a reboot request then
       dropped, the record read again without a mark. Update: the record
       erased again and the watchdog stopped below its limit
   * - power cycle
     - an empty record and a blank calibration sector with no register
       access at all: one mark, the update healthy, the record erased
   * - ``eth_rst`` alone in the update
     - a read in the first cycle after it, still ``HEALTHY``, start-up again
   * - identification of zeros
     - the update loaded with MISO held low from its configuration to its
       reboot: start-up done with the identification failed,
       ``BOOT_STATUS`` bit 7 set and bits 5 and 15 clear, a reboot by the
       watchdog, then a good update with bit 7 clear

At every start-up, a link without a valid calibration word must give
``cal_phase`` 0. The flash manual makes ``cal_phase`` the power-up value
of ``LINK_CAL_PHASE``, and the link manual has that register cleared at
power-up. A wrong phase is reported once per link and counted at every
start-up.

The flash manual gives no tolerance for the watchdog. The testbench allows
16 ``ref_clk`` cycles after the count ends, and the RTL takes 7.8, so an
error of a few cycles in the count would pass.

Frozen ring status bit
~~~~~~~~~~~~~~~~~~~~~~

``sdram_unit_tb`` checks bit 5 of ``CAPTURE_STATUS`` after its SDRAM
reset case. The testbench stops ``sdram_clk`` for 12 crossings, so that
about 12 pairs wait in the capture FIFO, freezes the ring, and asserts
``sdram_rst`` 0.1 µs later. It then requires missing words in the ring up
to ``FREEZE_ADDR``, bit 5 set until the release and clear after it. A
freeze left to drain for 80 crossings before the reset must leave the ring
complete and bit 5 clear.

First pair of a capture
~~~~~~~~~~~~~~~~~~~~~~~

Three runs of ``sdram_unit_tb`` with ``+scenario=first_pair`` and
``+phase=`` 0, 1 and 2 start a capture with one ``CAPTURE_CTRL`` write
that sets the run bit and new channels. The write reaches the unit's port
at the ``core_clk`` edge that sees ``xphase`` at the given phase. It is
made three times in each run: after power-up (channels 0 and 0 before, 4
and 19 written), after a release that keeps 4 and 19 (11 and 2 written),
and together with the release bit (23 and 8 written). Each capture runs for
300 crossings and is frozen. Pair 1 fixes the input crossing, and ring
words 0 and 1 must hold the words of the crossing before it from the new
channels A and B, and word 3 of record 0 must be 0xA000 + 32·B + A. When
these hold, the whole ring and its records are checked as in the main
run.

Planted faults
~~~~~~~~~~~~~~

``tb/unit/accept_mutants.py`` runs the two testbenches on copies of the RTL
with one fault each (``accept_tb`` on the ``short`` case), and then with
faults planted in their own stimulus or expected values. A fault is caught
when the run fails a check that the unmutated design passes, so checks
that already fail are listed and not counted.

.. list-table::
   :header-rows: 1

   * - Fault
     - First new failure
   * - overflow header without status bit 0
     - bytes of the first overflow header
   * - ``busy`` at 15 slots
     - ``busy`` with 15 slots held
   * - no tag while a copy is queued
     - ``derand_tags`` clear while an event of half 0 waits
   * - status bit 5 never set
     - bytes of the first event
   * - datagram sequence number advanced by 2
     - second datagram header
   * - restart bit kept
     - restart bit of the second datagram
   * - erase bound one byte low
     - erase at 0x3FFFFF not refused
   * - program bound one byte low
     - program at 0x3FFFFF not refused
   * - watchdog ten cycles early
     - reboot time of the first hung update
   * - a fourth attempt
     - a fourth reboot while the golden image should stay
   * - calibration complement not checked
     - calibration of link 2 at the first start-up

.. list-table::
   :header-rows: 1

   * - ``+plant=``
     - Fault
     - First failure
   * - ``row_phase``
     - sample rows presented in phase 2
     - bytes of the first event
   * - ``fit_late``
     - every fit one crossing later
     - a fitted record of the burst
   * - ``commit_shift``
     - expected commit of event 3 one crossing later
     - commit crossing of event 3
   * - ``lose_datagram``
     - the client drops the second datagram
     - sequence number of the third
   * - ``timestamp``
     - one expected timestamp changed
     - bytes of the first event
   * - ``no_guard``
     - the loader stand-in rewrites half 0 without waiting for its tag
       (``long`` case)
     - bytes of a queued event of half 0
   * - ``calibration``
     - link 2 expected valid
     - calibration at the first start-up
   * - ``late_sample``
     - the answer taken one cycle late
     - the first register read
   * - ``golden_byte``
     - a golden byte changed at the back door
     - golden region check
   * - ``watchdog_window``
     - the first hung update expected 20 cycles later
     - its reboot time

Running
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Time
   * - ``make accept-unit``
     - both cases of ``accept_tb``
     - 35 s with the vectors
   * - ``make flashboot-unit``
     - ``flashboot_tb``
     - 12 s
   * - ``make accept-mutants``
     - the planted faults above
     - 47 s with three jobs, and about 160 s while a check fails on the
       unmodified design, because the faulty copies then run to their end
   * - ``make sdram-check``
     - the SDRAM unit testbench with the frozen ring case and the three
       first-pair runs
     - about 8 minutes with two jobs, of which the first-pair runs take 7
       to 10 s each

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Accepts
     - Events and headers
     - Lost
     - Fits
     - Compared
     - Result
   * - ``long``
     - 119
     - 89 and 22
     - 4
     - 23
     - 100 events in 6 datagrams, 11 dropped by ``eth_rst``, 6,283 checks
     - pass
   * - ``short``
     - 32
     - 24 and 3
     - 0
     - 6
     - 27 events in 4 datagrams, 3,237 checks
     - pass
   * - ``flashboot_tb``
     -
     -
     -
     -
     - 14 loads, 12 reboots, 772 flash commands, 72,469 checks
     - pass

The other four accepts of ``long`` were dropped by the loss reset. Every
commit was seen one cycle after phase 2 of the model's crossing. The loader
stand-in rewrote half 0 from crossing 6,188 to 7,547, after the last event
of half 0 had committed. In ``flashboot_tb`` the hung updates rebooted
5,007.8 ``ref_clk`` cycles after configuration, and 6,505.8 without the
Ethernet PLL. The reboot asked during an erase came 0.77 µs after the
erase ended, and the start-up after ``eth_rst`` in an erase poll ended
5.5 µs after the flash was ready. A write of the page buffer in the cycle
before ``eth_rst`` got no hit and was still carried out, an outcome that the
flash manual does not state.

The checks of ``EVT_TABLE_ADDR``, of the calibration phase without a valid
word, of the identification of zeros and of the first pair fail on a tree
based on commit bf5ce51 (``make accept-unit``, ``make flashboot-unit`` and
the runs ``first_pair_0`` to ``first_pair_2`` of ``make sdram-check``).
There both ``accept_tb`` cases fail only the two
``EVT_TABLE_ADDR`` reads, which return 0x800 and 0xFFFF. ``flashboot_tb``
gives phase 7 for link 2 (bad complement) from the first start-up, 31 for
every link after the blank sector, 4 and 9 for links 0 and 1 (wrong
marker and link number), and ``BOOT_STATUS`` 0x00007004 with the
identification of zeros, bit 7 clear. The first-pair runs pass with the
write in phases 0 and 1 and fail all three captures with the write in
phase 2:

.. code-block:: text

   after power-up, write in phase 2: ring words 0 and 1 are 012c 412c, expected 092c 672c (channels 4 and 19)
   after power-up, write in phase 2: record 0 word 3 is a000, expected a264
   after a release, write in phase 2: ring words 0 and 1 are 0924 6724, expected 1724 4524 (channels 11 and 2)

``make accept-mutants`` still caught every fault there, with these checks
listed as known failures of the unmutated design.

Host link testbench
-------------------

``tb/unit/hostlink_tb.sv`` joins ``eth_unit`` and ``session_unit`` as the
board does and drives them from the RGMII pins with the UDP host model
``board_udp_host``. Two register units stand in for the rest of the board,
and a client stub sends event datagrams as client 2. The testbench is
written from the Ethernet manual, the protocols manual (section Register
protocol) and the interface manual (section Register protocol), and from
the port lists of the two modules. It reads one internal name,
``rx_rst`` of ``eth_unit``, only to time a frame at the end of a receive
reset.

``eth_clk`` runs at 125 MHz with ``eth_clk90``, ``core_clk`` at 120 MHz and
the host's ``rgmii_rx_clk`` at 125 MHz, all three at unrelated phases.
``session_unit`` has ``BUS_STAGES`` = 3, as the register bus has in
``board_top``, and a second of 1,250 cycles (10 µs) so that sessions age
within a run. A case runs in Icarus Verilog in 1 to 6 s.

Host model
~~~~~~~~~~

``tb/board_udp_host.sv`` sends frames on the RGMII receive pins and takes
the board's frames from the transmit pins. A byte goes out as two nibbles,
the low one before the rising edge of ``rgmii_rx_clk``, each changing a
quarter period after an edge, and ``rgmii_rx_ctl`` stays high over both
edges of every byte, so no receive error is signalled. Frames leave one at
a time with seven 0x55 bytes, the SFD, the FCS and a gap of 12 bytes. The
model speaks ARP, IPv4, ICMP echo and UDP, and answers the board's ARP
requests for any of its identities.

The model has six host identities, each with its own MAC, IP address, UDP
port and protocol state. Two identities with the same IP address must also
share the MAC, as two programs on one machine do. Each identity follows the
host rules of the protocols manual: an ``OPEN`` with a new token and the
first number, the first ``OPEN_REPLY`` with that token, one outstanding
request, the same message again after ``timeout_us`` (100 µs unless a case
sets it), and a new ``OPEN`` at the outstanding number after ``NO_SESSION``
with status 0. ``NO_SESSION`` with status 1 ends the request with
``outcome_unknown`` set, and the testbench settles it. An
``OUT_OF_SEQUENCE`` for the outstanding request, or any message that no
rule expects, is a host error and ends the request.

The task API is that of ``board_rgmii_host``, so ``board_tb`` can use the
new model by changing the module name of its instance.

.. list-table::
   :header-rows: 1

   * - Task or variable
     - Function
   * - ``add(addr, data)``
     - queues a record: bit 31 of the address word set is a read (operation
       code 2), clear a write of the data word (code 1)
   * - ``add_block(addr, count)``, ``add_operation(word, with_data, data)``
     - queues a block read (code 3) or an operation word as it is
   * - ``send()``, ``busy``
     - hands the records to identity ``identity`` (``use_identity``) and
       returns once its request has left the pins
   * - ``wait_reply(limit_us, ok)``, ``reply_done``
     - waits for the reply of the last ``send``, resends and new sessions
       included
   * - ``wait_identity(id, limit_us, ok)``
     - the same for one identity
   * - ``read_data[n]``, ``reply_addr[n]``
     - one entry per write and per word read, in order: the value read or
       the data written, and the address with bit 30 set when it failed
   * - ``result_status[id][n]``, ``reply_status[id]``
     - the status of each result and of the ``REPLY``
   * - ``replies``, ``reply_errors``, ``records_failed``, ``failure_allowed``
     - as in ``board_rgmii_host``, ``reply_errors`` counting every host
       error
   * - ``open_session``, ``close_session``
     - an ``OPEN`` or ``CLOSE`` on its own
   * - ``ping``, ``arp_request``
     - an echo request or an ARP request, with the check of the answer

Fault controls act on the next messages of one type (0x01 ``OPEN``, 0x02
``REQUEST``, 0x82 ``REPLY`` and so on), counted down as they are used.

.. list-table::
   :header-rows: 1

   * - Control
     - Effect
   * - ``drop_next[type]``
     - the host's message is not sent
   * - ``copy_next[type]``
     - a second copy follows the message
   * - ``hold_copy_next[type]``
     - a copy is held back until ``release_held`` or ``release_held_type``
   * - ``delay_next[type]``
     - the message itself is held back in the same way
   * - ``lose_next[type]``
     - the board's message is ignored as if lost
   * - ``hold_in_next[type]``
     - the board's message is taken only at ``release_held_in``
   * - ``transmit_paused``
     - frames wait in their slots, and the first leaves at the next falling
       edge after the release
   * - ``host_ip``, ``host_port``, ``host_mac``, ``next_sequence``
     - the identities and the first number of their next session

Every frame from the board is checked, and a malformed one is a host error:
preamble and SFD, FCS, 64 to 1,518 bytes, a gap of at least 12 cycles, no
transmit error, the board's source MAC, ARP or IPv4, IPv4 version, header
length, total length against the frame, header checksum, no fragment, the
board's source address, UDP length and a non-zero UDP checksum, the ICMP
checksum, the ARP fields, the destination identity, and for a register
message a length of whole words that agrees with its word count. A
``REPLY`` must have the size that the request implies, echo bits 27:0 of
every operation word, and carry status 5 and zero data after a failed
operation. A late copy of a ``REPLY`` must equal the one accepted for its
session and number. A frame with a bad FCS is counted and kept whatever its
length, since a cut can leave fewer than 64 bytes, and is a host error
beyond ``fcs_errors_allowed``. The frame sent again must repeat every
byte that the cut frame carried. It is the next one with the cut frame's
IPv4 identification, or, when the cut came before that field, the next
datagram of the general loader (identification below 0x8000).
Event datagrams from port 0x4C42 and ``STATUS`` messages go into queues
with their SFD times.

Register units
~~~~~~~~~~~~~~

``hostlink_core_unit`` answers on the ``core_clk`` bus a fixed number of
cycles after ``bus_valid``, so both edges of the master's window are tried,
and ``hostlink_eth_unit`` answers on the ``eth_clk`` port in the second
cycle. Both log every write and count every FIFO pop.

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
     - Answer
   * - 0x00000, 0x00003
     - ``BOARD_ID``, ``SCRATCH``
     - cycle 4
   * - 0x01000 to 0x010FF
     - read and write memory
     - cycle 4
   * - 0x04010
     - FIFO, a read pops 1, 2, 3 and on
     - cycle 4
   * - 0x04021, 0x04023, 0x04022, 0x04020
     - fixed words
     - cycle 3, 5, 6 and 7
   * - 0x06080 to 0x060FF
     - ``HOST_BUF`` memory
     - cycle 5
   * - 0x08000 to 0x0BFFF
     - a pattern of the address
     - cycle 6
   * - 0x07200, 0x07201, 0x07800
     - ``eth_clk`` control, FIFO from 0x50000001, status 0xB0070001
     - second cycle
   * - 0x07400 to 0x0743F
     - ``eth_clk`` page buffer
     - second cycle

Every write of the testbench carries data of its own, so the ledger of
writes and pops that the replies report can be matched with the units'
logs at the end of a case. Each acknowledged write must appear at its unit
exactly once, no other write may appear, and the values popped must run
1, 2, 3 without a gap or a repeat. The core unit also counts accesses made
during ``rst_cfg`` and accesses that overlap, and both must stay zero.
Where a lost session leaves an outcome unknown, the testbench looks for
the request's first write in the logs, which stands for the host's read of
the board's state, and sends the request again only if it did not run.

Cases
~~~~~

Each case is one run, selected with ``+case=``.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus and checks
   * - ``ping``
     - echo requests of 32 and 1,000 data bytes from two identities,
       answered byte for byte
   * - ``arp``
     - the host's ARP request answered with the board's MAC. An event
       datagram to an identity the board has not heard from makes it send
       an ARP request, and the datagram then arrives word for word
   * - ``regs``
     - writes and reads in both domains, answers in cycles 4, 5 and 6
       taken, cycles 3 and 7 and unmapped addresses failed with status 1
       and the operations behind them not executed (status 5). Requests
       refused whole: a reply beyond 1,472 bytes (status 1), an unknown
       operation code and a write without its data word (status 2), and a
       reply of exactly 1,472 bytes executed
   * - ``block``
     - block reads of 256 raw-pattern words, of the 64-word page buffer
       after 64 writes, and of 128 ``HOST_BUF`` words with a read behind
   * - ``held_open``
     - a copy of the ``OPEN`` and of request 0 (a pop) held back and
       released after request 0 ran. The ``OPEN_REPLY`` is ignored, the
       copy of request 0 gets the cached ``REPLY``, and
       ``SESSION_REPEATS`` reads 1
   * - ``no_session_id``
     - copies of requests 0 and 1 held back, the next session opened at 0
       without a ``CLOSE``, one copy released before and one after its
       request 0. Both copies are answered and neither runs
   * - ``switch_at_open``
     - a copy of the ``OPEN`` held back, the ``REPLY`` to request 1 lost,
       the copy released while request 1 waits for its time-out. The
       repeat gets the cached ``REPLY``
   * - ``shared_session``
     - hosts on one IP address with different ports, both from number 0.
       Host 1's ``REPLY`` to request 1 lost, host 0 opens and runs a
       request, host 1 repeats request 1 and gets the cached ``REPLY``
   * - ``two_hosts``
     - hosts on two IP addresses with one port, both from number 17, six
       rounds of a write and two pops each, sent at the same time
   * - ``table_full``
     - four sessions, a fifth ``OPEN`` refused with status 1, a ``CLOSE``
       that makes room, then a session left idle beyond
       ``SESSION_IDLE_LIMIT`` (2 s) evicted by a sixth host, whose next
       request gets ``NO_SESSION`` with status 1 and runs once after the
       outcome is settled. ``SESSION_EVICTIONS`` and
       ``SESSION_TABLE_FULL`` read 1
   * - ``pending_taken``
     - three sessions and an ``OPEN`` without a request. A fifth key's
       ``OPEN`` takes the entry that holds only the pending ID, the
       pending host's request gets ``NO_SESSION`` with status 0, opens
       again after a ``CLOSE`` has made room and runs once. A ``CLOSE``
       with a pending ID frees its entry, and ``SESSION_CLOSES`` reads 3
   * - ``core_reset``
     - ``rst_cfg`` held: a core read fails with status 2, the write behind
       it is not executed, ``eth_clk`` registers still answer and
       ``SESSION_BRIDGE`` bit 0 is set. A core access works after the
       release
   * - ``core_stopped``
     - ``core_clk`` stopped: a write fails with status 3, the next core
       read with status 4 at once, ``eth_clk`` registers answer and
       ``SESSION_BRIDGE`` bit 1 is set. When ``core_clk`` runs again the
       timed-out write takes place exactly once, the bit clears, and
       ``SESSION_TIMEOUTS`` reads 1
   * - ``clock_lost``
     - four sessions open, ``clock_lost`` raised 2 µs into a ``REPLY`` of
       357 words (1,428 bytes), in its payload, and after its fall 100 ns
       into the next such reply, in its header. Each time one frame is cut
       with a bad FCS, four ``STATUS`` messages follow with the session
       ID, the count of losses and the time of the loss, then the cut
       frame again byte for byte, and the reply's data are right. Each
       status SFD must come within 7.2 µs of the edge (the specification's
       10 µs less the 2.8 µs that the flag may take)
   * - ``status_bound``
     - ``clock_lost`` with the status SFD times checked against the bound
       derived below
   * - ``status_arp``
     - hosts 0 to 2 run a request each and host 3 only opens, then host 4's
       ARP request for the board is answered and takes the ARP cache entry
       of host 0. At the ``clock_lost`` edge, with the line idle, exactly
       one ``STATUS`` must reach each of hosts 0 to 3 at its own MAC within
       7.2 µs, with the contents checked as in ``clock_lost``, and every
       ARP request of the board must be for one of them. After the fall,
       an echo request of host 4 and a write and read of host 1 must be
       answered within 200 µs
   * - ``lost_at_release``
     - ``eth_rst`` ends with ``clock_lost`` high, four hosts open, and
       ``clock_lost`` falls and rises once. No ``STATUS`` may come before
       that rise, and after it exactly one reaches each host, with the
       contents checked as in ``clock_lost`` and a loss count of 2
   * - ``eth_reset``
     - ``eth_rst`` for 40 cycles while a request is on the pins, in a
       stream of requests. No grant, ``tx_ready``, ``rx_valid``, register
       hit or ``eth_reg_valid`` after its first cycle. ``NET_IP`` read on
       the local port in its middle and in its last cycle without an
       answer, and in the first cycle after it with one. A ping whose
       first nibble is at the first ``rgmii_rx_clk`` edge after the
       receive domain's reset answered, and the lost request settled from
       ``NO_SESSION`` status 1 and run once
   * - ``rx_reset``
     - ``NET_CTRL`` bit 1 set on the local port while a request is on the
       pins, ``NET_STATUS`` bit 0 read during the hold, a ping during the
       hold not answered, the ping at the first edge after the release
       answered, and the lost request sent again after its time-out and
       run once

The local register port of ``eth_unit`` is shared between the session unit
and the testbench, which raises its own ``reg_valid`` only in a cycle in
which the session unit's is low and keeps the answer from the session
unit.

The status bound follows the Ethernet manual, section Clock loss. With a
status client that raises its request r = 2 cycles after the edge and a
payload of n = 4 words, the first SFD is at the pins (r + 29) cycles and
2 ns after the ``clock_lost`` edge, 250 ns. Each further ``STATUS`` follows
a whole minimum frame with its preamble and gap (84 bytes, 672 ns) later.
The protocols manual does not give r for the session unit.

Running and planted faults
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hostlink-unit`` runs every case, three at a time, and fails when one
of them does not end in ``PASS``. ``make hostlink-mutants`` first runs the
cases it needs on the RTL as it stands, and judges nothing if one of them
fails. It then runs each planted fault of ``tb/unit/hostlink_mutants.py``
on a copy of one RTL file, where it must fail one of its cases, and runs
the clean build with one expectation of the testbench spoiled, where the
named check must fail with its message. A text to replace that is not
found exactly once is an error. A faulty copy stops at its first failed
check (``+stop_on_fail``). Both targets are in CI, and take 20 to 35 s
and 45 to 55 s with three cores. ``+start_ps=`` moves the start of a run against the clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Cases
   * - ``sequence_off_by_one``
     - the expected number advances by 2
     - ``regs``
   * - ``repeat_not_from_cache``
     - a repeat is not answered from the reply cache
     - ``held_open``, ``switch_at_open``
   * - ``key_without_port``
     - the session key compares the IP address only
     - ``shared_session``
   * - ``bus_window_late``
     - the ``core_clk`` window starts a cycle late
     - ``regs``
   * - ``ip_checksum_complement``
     - the IPv4 header checksum is sent uncomplemented
     - ``ping``
   * - ``fcs_complement``
     - the FCS is sent uncomplemented, and a cut one complemented
     - ``ping``
   * - ``no_hold_after_cut``
     - the general slots are not held after a clock loss
     - ``clock_lost``
   * - ``loss_at_release_dropped``
     - a ``clock_lost`` level at the end of ``eth_rst`` is taken as seen
     - ``lost_at_release``
   * - ``hit_during_reset``
     - the network registers answer during ``eth_rst``
     - ``eth_reset``
   * - ``read_side_not_reset``
     - the read side of the frame buffer is never held in reset
     - ``rx_reset``
   * - ``echo_data``, ``event_word``, ``cached_reply``, ``status_count``,
       ``cut_bytes``
     - the testbench's expectation of the echo data, an event word, a
       cached ``REPLY``, the loss count of ``STATUS`` or the bytes of the
       cut frame spoiled (``+plant=``)
     - ``ping``, ``arp``, ``held_open``, ``clock_lost``
   * - ``rx_source_mac``, ``rx_ip_length``, ``rx_ip_checksum``,
       ``rx_icmp_checksum``, ``rx_arp_operation``, ``rx_udp_length``,
       ``rx_word_count``
     - one bit of the first received frame flipped and its FCS mended
       (``+tamper_frame=``, ``+tamper_byte=``), so that the named header
       check fails
     - ``ping``, ``arp``, ``regs``

Results
~~~~~~~

``make hostlink-unit`` passes all 19 of its cases in Icarus Verilog. In
``status_bound`` every ``STATUS`` SFD lies within the bound of the Ethernet
manual (Clock loss), and in ``status_arp``, with host 0 pushed out of the
ARP cache, the four SFDs came 276.6, 1,004.6, 1,732.6 and 2,460.6 ns after
the edge, against 7.2 µs.

.. list-table::
   :header-rows: 1

   * - Status message
     - SFD after the edge, cut in the payload
     - Cut in the header
     - Bound
   * - 0
     - 274 ns
     - 278 ns
     - 290 ns
   * - 1
     - 1,002 ns
     - 1,006 ns
     - 1,026 ns
   * - 2
     - 1,730 ns
     - 1,734 ns
     - 1,762 ns
   * - 3
     - 2,458 ns
     - 2,462 ns
     - 2,498 ns

The cut in the payload left a frame of 460 bytes and the cut in the header
one of 23 bytes, both with the complemented FCS, and each cut frame came
again whole after the four ``STATUS`` messages. In ``eth_reset`` the
``NET_IP`` read hit in the first cycle after the reset, the ping at the
first edge after the receive domain's reset was answered, and the request
lost on the pins got ``NO_SESSION`` with status 1, was found not to have
run and ran once after a new ``OPEN``. In ``rx_reset`` the lost request
ran once after one time-out. In ``lost_at_release`` each of the four
``STATUS`` messages carried a loss count of 2. ``make hostlink-mutants`` caught all ten
planted faults and all 12 spoiled expectations. ``status_arp`` and
``status_bound`` also passed with the start of the run moved by 1.0, 4.3
and 7.7 ns (``+start_ps=``), a sweep run once outside CI.

Not covered: frame buffer overflow, ARP time-outs, a status round started
again by a loss during it, wrap of sequence numbers and IDs, and the
host's read of the board's state after ``NO_SESSION`` with status
1, for which the testbench looks at the units' logs.
