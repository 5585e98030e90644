Design review
=============

Each row is a fault shown on the board architecture by a concrete case,
with its fix and the test or run that covers it. DR-1 to DR-15 were found
on the architecture before design work, DR-16 to DR-20 in a second reading
of the plan, DR-21 on the model's fit rule, and DR-22 onwards in a review
of the specification of the template fit, the bin control and the SDRAM
unit. A row stays open until its
test exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 26 9 27 24 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - Each A came out in its own peak gain's counts. With a gain ratio of
       10, a pulse just below the high-gain switch point adds about 4,000 to
       its tower and a slightly larger one about 400.
     - serious
     - The coefficient also carries the calibration c(channel, peak gain),
       and a shift per peak gain follows the sum, so every A is in one
       20-bit energy unit.
     - board testbench case dr1 (vectors dr1_gain_sweep), one channel swept through both switch points
     - pass
   * - DR-2
     - A fit needs 33 to 45 products per pulse and 8 multipliers give 16 per
       crossing, so a second clipped channel of a tower in the same crossing
       misses the merge.
     - serious
     - Two loop pipelines with 32 multipliers and 14 contexts, fit weights
       per time step, up to 6 launches per crossing, and a saturated tower
       beyond that (see DR-18).
     - fit unit testbench fit_core_tb and board case dr2 on the vectors of
       dr2_clip_tower, 1, 2 and 6 clipped channels of one tower at N = 3
       and N = 5, and 12 in one crossing, towers bit for bit at the pins in
       crossing j+16
     - pass, the fit misses its size and timing budgets
   * - DR-3
     - An accept with 24 channels takes 54 crossings on 4 multipliers. At an
       L1A latency of 100 crossings the ninth accept of a burst reads a
       window that the 512-crossing buffer has overwritten, and nothing
       shows it.
     - serious
     - Window and results are copied into the derandomizer at the accept.
     - board testbench case dr3_accept_burst, 16 L1As in consecutive
       crossings at an L1A latency of 493, then Poisson accepts at 200 kHz
     - open, the event unit passes accept_tb with the burst at latency 493
       and Poisson accepts (``make accept-unit``), and is not connected in
       ``board_top``
   * - DR-4
     - A late duplicate of a sector erase runs again after the next request.
       Two hosts that start at the same sequence number share one reply
       cache, and the second host's write never runs.
     - serious
     - Sessions keyed by IP address and port and opened explicitly,
       execution only at the expected number, the last reply cached per
       session, an out-of-sequence reply otherwise.
     - Murphi model of the register protocol with loss, duplication, reordering and two hosts (passes), host-link testbench cases with loss, copies, reordering and two hosts from the RGMII pins (``make hostlink-unit``), board case dr4_register_faults (not written)
     - fixed, the board reaches every register through this protocol
   * - DR-5
     - A maximum-length frame in flight delays the status packet to about
       13.4 µs after the loss.
     - serious
     - The MAC ends the frame with a bad FCS, sends the status packet and
       resends the cut datagram. At most 11 sessions are open.
     - board testbench case dr5_eth_flag, stop 100 ns into a maximum-length
       frame and a 5% frequency step, status SFD within 10 µs
     - fixed in the Ethernet and session units, status SFD 274 ns after the
       loss edge in ``eth_clk`` with the frame in flight cut and resent
       (``make hostlink-unit``), the board case from the bunch-clock pins is
       not written
   * - DR-6
     - A full core reset on a loss clears the bank, registers, delay
       offsets, trigger number and timestamp, and silences the output link.
     - serious
     - Two reset classes. Only pipelines, pointers and alignment take the
       loss reset, and the frame generator runs through the loss.
     - board testbench case dr6, a 2 ms stop with bank 1 active and
       non-default weights, towers of bank 1 after the relock without a
       register write
     - pass, with the relock wait and the PLL lock time shortened
   * - DR-7
     - A link carries 112 bits per crossing and three reads of a 36-bit
       DP16KD port give 108.
     - serious
     - The link FIFO is in LUT RAM.
     - unit test link_rx_tb, board testbench case dr7 (vectors dr7_full_rate) with distinct codes on every lane
     - pass
   * - DR-8
     - If ECLKBRIDGECS cannot switch between the PLLs, the output link stops
       and cannot carry the flag.
     - serious
     - The first place and route proves the switch. The alternative is DCSC
       on the primary network with an ODDRX1F serializer.
     - full place and route (the bridge packs, places and routes), board testbench case dr8, clock-lost frame 0.20 µs after the last bunch edge in the CI run of commit 8d7abc4
     - pass
   * - DR-9
     - The results latency buffer alone needs more block RAM than its whole
       unit was given.
     - moderate
     - Memory re-derived per unit in the budgets manual, 158 of 208 DP16KD
       with 27 for the results buffer.
     - DP16KD count per unit from synthesis against the budgets manual
     - open, 61 DP16KD for the units built so far
   * - DR-10
     - The bank tag was set at the window end, so the last bunches of a
       train were filtered with the new bin.
     - moderate
     - The tag belongs to the reference crossing, and the swap starts at the
       first window whose reference crossing is empty.
     - board testbench case dr10 (vectors dr10_bin_change), bank request mid-train
     - pass
   * - DR-11
     - One 16-bit word per captured sample leaves 2 spare bits, too few to
       place the sample in the orbit.
     - moderate
     - A timestamp record every 512 samples, and the freeze records the last
       address and its crossing.
     - SDRAM unit testbench sdram_unit_tb (every ring word, timestamp
       record and freeze field at full rate with a load and host reads),
       board testbench case dr11_capture
     - pass in the unit testbench and in board case dr11
   * - DR-12
     - An update that loads but hangs never reboots. A boot record cleared
       only with bunch clock and host drops a good update started without
       them.
     - moderate
     - The update carries boot address 0 and a ``ref_clk`` watchdog, and
       healthy needs neither bunch clock nor host.
     - board testbench case dr12_boot with the SPI flash model
     - fixed in the flash unit, the three boot cases pass with the SPI
       flash model (``make flash-unit flashboot-unit``), the board case is
       not written
   * - DR-13
     - A bin forced just after a swap overwrites the old half's b, g and g′
       while queued accepts still use it.
     - moderate
     - The loader writes a half only when no window in the latency buffers
       or the derandomizer carries its tag.
     - bin testbench bin_core_tb (a forced bin right after a swap waits
       for ``LOAD_GUARD``), board testbench case dr13_swap_accepts with
       queued accepts
     - open, the derandomizer's tags reach the guard in accept_tb only,
       because the event unit is not connected in ``board_top``
   * - DR-14
     - ``sdram_clk`` is four cycles of the nominal crossing but not locked to
       the bunch clock.
     - decision
     - None needed. Refresh and the weight library then survive a loss of
       the bunch clock.
     - clock-crossing list of the release place and route, every
       ``sdram_clk`` crossing through a dual-clock FIFO
     - open, every ``sdram_clk`` data crossing goes through a dual-clock
       FIFO or a handshake (SDRAM unit manual), the routed delays are not
       bounded
   * - DR-15
     - Sampled at 25 MHz, 35, 40 and 60 MHz all alias to 10 MHz, so the
       monitor cannot check frequency.
     - moderate
     - A divide-by-8 prescaler on the bunch-clock pad, its periods timed in
       ``sdram_clk``.
     - unit test clock_monitor_tb, 35, 39.5, 40.5 and 60 MHz and a 1.2 µs gap
     - pass
   * - DR-16
     - No bunch PLL output marks where a crossing starts, so after a relock
       the divided clock and crossing counter can settle half a crossing
       from where they were, and the latency changes.
     - serious
     - A 40 MHz PLL output closes the feedback loop and is sampled after
       each lock to set the CLKDIVF and crossing phases.
     - unit test clock_align_tb, nine locks from random PLL and CLKDIVF start states, and board testbench cases dr8 and relock at exactly 16 crossings
     - pass
   * - DR-17
     - A link whose words arrive near a crossing boundary can be measured
       one crossing apart at two relocks, and its latency moves by a whole
       crossing.
     - serious
     - The arrival of the last bit is placed against the core crossing grid
       to 0.6 ns by a Johnson-count vernier, independent of the CLKDIVF
       start phase, and judged at the pins. A calibrated arrival phase per
       link can be kept in configuration, and the measured phase is then
       unwrapped to the value nearest to it.
     - unit test link_rx_tb with sweeps from 2.8 ns before to 2.0 ns after a
       bunch-clock edge over resets and relocks, and board case dr17 with
       link 0 uncalibrated 1.5 ns before an edge and two calibrated links,
       six relocks at exactly 16 crossings
     - pass
   * - DR-18
     - A fit holds its context for about 11 crossings. Channels 0 to 5 clip
       in crossing n and take all six contexts, channel 6 clips in n+1, and
       no context is free before its deadline.
     - serious
     - Two loop pipelines of 7 contexts with 32 multipliers, a launch rule
       and selection order, a deferred queue, and defined tower and event
       results when every slot is busy (budgets manual, Template fit).
     - fit unit testbench fit_core_tb and board case dr18 on the vectors of
       dr18_fit_overlap, 6 clipped in n and 1 in n+1 at N = 3, then 6 and 6
       in consecutive crossings, towers bit for bit against the model, and
       model tests of the slot outcomes
     - pass, the fit misses its size and timing budgets
   * - DR-19
     - A register access to a link whose clock has stopped never completes,
       and the register bus hangs.
     - serious
     - A link-clock monitor on a running clock holds the link domain in
       reset, and the access is answered with an error. The link's
       registers live in ``core_clk``, so no access waits on ``link_clk``.
     - unit test link_rx_tb (bit clock stopped for 3 µs), board testbench case link_stop, a read of the stopped link's LINK_STATUS answered with the link not aligned
     - pass over UDP, board case link_stop through the session bridge, and
       core reset and a stopped ``core_clk`` in ``make hostlink-unit``
   * - DR-20
     - A delayed copy of a session-open request resets the expected
       sequence number, and an old command executes twice.
     - serious
     - The board chooses a session ID, returns it in each open reply and
       requires it in every request.
     - Murphi model of the register protocol, broken variant held_open caught and the fixed model passing, host-link case held_open from the RGMII pins (``make hostlink-unit``), board case dr20_stale_open (not written)
     - fixed
   * - DR-21
     - The model fits the whole reference window, using clean samples after
       the clipped run, because its pulse has one rising-edge sample. The
       fit then starts at the window's end and has 16 cycles against the 18
       that three dependent iterations need, so the tower misses its
       deadline.
     - serious
     - The fit is built to the requirements' leading-edge rule, which leaves
       20 cycles. The model's fit and pulse shape must follow that rule and
       still meet the 2% clipped-pulse result.
     - model statistics with leading-edge fits (commit 5362e84, every bin
       within 0.21% rms), fit unit testbench on dr18_fit_overlap with the
       last slot writing in cycle 20
     - pass
   * - DR-22
     - An unaligned link sends zero codes, which enter the tracker as clean
       high-gain samples near -1000. With link 0 down, about a third of
       the 16,384 windows of a period give products of 10⁶, STAT reaches
       about 2·10⁶ against 29,668 for bin 3, and the automatic choice
       climbs to bin 3.
     - serious
     - The tracker takes a window only after every link has been aligned
       for seven crossings, and the pedestal monitor, which has the same
       exposure, after ten.
     - unit test bin_align_tb, link 0 unaligned for 600 crossings, no
       period ends and no pedestal mean is latched, then STAT zero; fails
       on copies without either gate
     - pass
   * - DR-23
     - In automatic mode a load with a bad checksum is not retried. When
       STAT stays between the thresholds after the failed load, no new
       move is proposed and the active half keeps the old bin.
     - moderate
     - Request the chosen bin again after the guard while it differs from
       the bin of the active half.
     - bin testbench bin_core_tb, automatic load of bin 1 with a corrupted
       word, retried at a later period end and swapped in; fails on a
       loader without the retry
     - pass
   * - DR-24
     - The fitted energy is saturated to 20 bits in the tower, so a
       600,000-unit pulse (2.06 times the clip energy, five clean samples)
       enters as 524,287, 12.6% low, and looks like a pulse that was not
       fitted.
     - moderate
     - Carry A3 at 24 bits into the tower sum and mark a pulse that was not
       fitted only by the forced flag.
     - model statistics judged up to 2.72 times the clip energy, board case
       with a 600,000-unit pulse at a large ``TOWER_SHIFT``
     - open, the judged range ends at the 20-bit amplitude
   * - DR-25
     - A host write of ring words to a frozen ring, followed in the same
       frame by a release, lets the transfer write ring words after capture
       has restarted, against the rule that ring writes are refused while
       capture runs.
     - moderate
     - Refuse a release, or the run bit, while a host transfer that writes
       the ring is busy.
     - SDRAM unit testbench, 128-word ring write to the frozen ring with
       the release, and separately the run bit, in the next register
       access, SDRAM bus monitor and ring read-back; fails on a copy
       without the hold
     - pass
   * - DR-26
     - The template fit synthesizes to about 30,000 LUT against 5,000,
       which takes the design to about 71% of the device against the 57%
       of the budget.
     - moderate
     - Operands held in RAM instead of registers with 24-to-1
       multiplexers, both ports of each table RAM used for reads.
     - per-unit budget table of ``make synth-check``
     - open, see the README
   * - DR-27
     - ``fit_rst`` alone still assigns launch slots and counts the fits in
       ``FIT_LAUNCHED``. Their windows then carry nothing instead of the
       forced 4095.
     - minor
     - Treat requests during ``fit_rst`` as not fitted.
     - fit unit testbench, a clip inside a fit-domain reset
     - open
   * - DR-28
     - A ``TRACKER_PERIOD`` above 23 lets the 48-bit sums wrap, after
       8,392,706 windows of full-scale products.
     - minor
     - A period above 23 acts as 23.
     - model test of the period limit
     - fixed, the RTL limit is not simulated
   * - DR-29
     - A freeze with entries still in the capture FIFO, followed within
       0.6 µs by ``sdram_rst``, loses the newest words while the freeze
       record still points at them, and no status bit shows it.
     - minor
     - A status bit for an SDRAM reset with the ring frozen or entries
       pending, cleared at the release.
     - SDRAM unit testbench, a freeze with queued entries and an SDRAM
       reset sets ``CAPTURE_STATUS`` bit 5, and a drained one does not
     - fixed
   * - DR-30
     - The fit's hand-over into the tower sum rests on the assumed ODDRX2F
       latency. One cycle more would move the merge by a cycle and leave
       4.17 ns for a transfer budgeted at 12.5 ns.
     - minor
     - Take any output latency change after the tower stage.
     - board testbench with a three-cycle ODDRX2F model
     - open
   * - DR-31
     - ``FIT_DROPPED`` counts drops of a channel that still has a queued
       request in the template fit manual, and only drops with the queue
       full in the interface manual.
     - minor
     - One definition in the interface manual.
     - fit unit testbench
     - fixed in the interface manual
   * - DR-32
     - The interface manual gives no outcome for a ``BIN_FORCE`` write and
       a tracker move in one cycle, ``FIT_KAPPA`` writes while fits run,
       and ``LOAD_BASE`` writes during a load.
     - minor
     - Rows in "Requests on one register or memory".
     - register testbench cases
     - open
