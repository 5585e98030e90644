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
locked) and then 5 µs, writes ``regs.txt``, and waits until ``led[2]`` is
high and ``led[3]`` low for 100 crossings in a row. A pass starts 2 µs
later. Alignment that does not come within 500 µs is a failure
(``+align_timeout_us=``).

Register frames
~~~~~~~~~~~~~~~

Each request frame carries up to 64 records of ``regs.txt`` to the
broadcast address from 02:10:11:12:13:14, with EtherType 0x88B5 and a
correct FCS. A request of fewer than six records is filled up with zero
records, which write ``BOARD_ID`` and so have no effect. Data changes a
quarter period after each edge of ``rgmii_rx_clk``.

The board holds one request, so the testbench sends the next one only after
the reply to the last has ended, and 1 µs later. A reply must come within
10 µs plus 0.2 µs per record. It must be addressed to the sender, come from
02:4C:41:00:00:01 with EtherType 0x88B5 and a good FCS, hold one record for
each record of the request with the address word copied and bit 30 clear,
and carry the written data for every write. A missing reply or a wrong
record is a failure.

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
     - ``smoke``
     - ``fit_rst`` forced for 1 µs a third into pass 0, with every word of
       the pass compared, then a second pass
   * - ``rst_sdram``
     - ``smoke``
     - ``sdram_rst`` forced for 1 µs a third into pass 0, with every word of
       the pass compared, then a second pass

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
within 5 µs of the release. In ``rst_core`` the request that writes and
reads ``SCRATCH`` is sent at the release and must be answered correctly.
Its records reach the register bus about 0.6 µs later, after the frame
itself, so this access is the first after the reset but not in its first
cycle. In ``rst_eth`` the frame sent during the reset must not be answered
within 3 µs or executed, so ``led[2]`` must stay high, and the frame sent
right after the release must be answered and retrain link 2, so ``led[2]``
must drop within 5 µs.

``rst_fit`` and ``rst_sdram`` expect no effect on the output link, because
the towers are made in ``core_clk`` and the specification names no other
outcome. A second pass runs once the links are aligned again, which shows
whether the board recovers from whatever the reset did.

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
     - 12 ``core_clk`` cycles, from 0.1 ns after an edge
     - 0.1 ns after a ``core_clk`` edge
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
     - 1 µs
     - at once
   * - ``rst_sdram``
     - ``board_tb.dut.u_clocks.sdram_rst``
     - 1 µs
     - at once

The outputs of ``u_clocks`` are forced rather than the inputs of the units,
because Icarus merges an input port with the net that drives it. A force
on ``g_link[1].u_link.link_hold`` therefore holds all three links, so one
link cannot be reset alone without an internal name inside ``link_rx``.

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

``board-sim`` and ``board-sim-all`` first build the vectors with
``make vectors``. The RTL list is every file under ``rtl/`` with
``rtl/board_pkg.sv`` first, and the primitive models under ``sim/ecp5/``.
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
     - 4000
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

A run ends with a table of counts and ``PASS case`` or ``FAIL case``, and
exit code 0 only on a pass. A mismatch, a missing or duplicated word, a
latency other than 16, a missing or unparsable vector file, a time-out
and a failed alignment all end in ``$fatal``.

Self-test
~~~~~~~~~

``board_ideal`` receives the links by their frame lane, decodes register
frames with their FCS and answers them, computes towers for high-gain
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
     - DR-8, clock-lost frame, running ``ol_clk``, relock without host
       action, and DR-6 in part (a 20 µs stop with bank 0 active)
     - pass
   * - ``relock``
     - a gap just above the loss limit and a restart at another phase
     - pass
   * - ``rst_core``, ``rst_link``, ``rst_eth``, ``rst_fit``
     - one clock domain reset alone in traffic, a transfer right after it
     - pass
   * - ``rst_sdram``
     - the SDRAM domain reset alone in traffic
     - pass since the clock monitor keeps its verdict through the reset
       (see results)
   * - template fit, successive clipped crossings
     - fit contexts when clipped channels arrive in successive crossings
     - planned, the template fit is not built
   * - ``link_stop``
     - a register read of a link whose clock has stopped is answered and
       shows the link not aligned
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
