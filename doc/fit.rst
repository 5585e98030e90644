Template fit
============

The template fit recovers the energy of a pulse that clips in low gain
from its clean leading-edge samples, with the arithmetic of the model
manual under "Template fit". It is split between the two clocks of the
bunch PLL. The request side (``fit_request``) and the registers
(``fit_regs``) run in ``core_clk`` inside ``calo_core``. The fit itself
(``template_fit``) runs in ``fit_clk`` at 80 MHz, two cycles per crossing,
and holds two loop pipelines (``fit_loop``) of seven contexts each. The
results join the tower sums at their rounding step, so the tower word of
window j still leaves the pins in crossing j+16.

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Clock
     - Function
   * - ``fit_request``
     - ``u_fit_request``
     - ``core_clk``
     - request detection, operand records, slot assignment, deferred
       queue, start rows of both launches, forced windows
   * - ``template_fit``
     - ``u_fit``
     - ``fit_clk``
     - operand capture, weights and reciprocal tables, two loop pipelines,
       tower terms and lanes, finished fits
   * - ``fit_loop``
     - ``u_fit.g_loop[p].u_loop``
     - ``fit_clk``
     - rescale, seven-step loop, gain factors
   * - ``fit_regs``
     - ``u_fit_regs``
     - ``core_clk``
     - fit registers, counters, last fits, late-fit table, table write port

Requests
--------

A request is detected in phase 0 of core crossing c+4, from the link word
of crossing c and from the window before its shift, which then holds
samples c-6 to c-1. Channel ch requests when sample c is clipped (low gain,
code 4095) and sample c-1 is not. N counts the clean samples from c-1
backwards, at most five. A request with N of at least 3 while
``FIT_CTRL`` bit 0 is set is eligible. Any other request is not fitted.
Requests are made only once the windows have been refilled after a loss
reset, six crossings after its release.

An eligible request loads the channel's operand record at the boundary
into crossing c+5, the capture crossing x. The record holds samples c-5 to
c-1 with their own gains and N. It is loaded again only by the channel's
next eligible request, which comes at least four crossings later, because
that request needs three clean samples after the clipped sample c. The
start-table address of the request (``request_start``) is formed from
samples c-1 and c-2 and loaded into a register of the channel at the
phase 0 edge of crossing c+4, while the window still holds them in
positions 5 and 4. A channel that requests is never queued or kept for an
offset 2 launch in the same crossing, so no address that a launch still
needs is overwritten.

Slots are assigned over the three phases of crossing c+4 and loaded into
the slot registers at the boundary, so they are held for the whole capture
crossing. Every step that does not depend on the link word of crossing c is
done one edge earlier, so that no phase holds more than a count, a compare
or a one-hot selection.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered
   * - boundary into c+4
     - window conditions of every channel (sample c-1 not clipped, three
       clean samples, window filled, channel not blocked), free slots of
       crossing c+5 and their ranks
   * - phase 0
     - eligible requests, their number n, the requests below every group of
       four channels and below each channel within its group, the bounds
       that n and the ranks are compared with, the start addresses of the
       eligible requests
   * - phase 1
     - one-hot choice of the channel of every slot and every queue entry,
       the slots that take queue entries with the one-hot channel and the
       crossing of the entry that each takes, the pops and additions of the
       queue, the queue entries that stay
   * - boundary into c+5
     - slots with their one-hot channels, start rows, queue, blocked
       channels

The bounds depend only on the free slots and the queue length, which are
known from the boundary on. A queue cleared by ``rst_loss`` or ``fit_held``
at the phase 0 edge is taken as empty by phase 1.

The eligible requests take the free slots first, in ascending channel
order, and then the deferred queue, oldest first. The slots are tried in
the order (d, p) = (0,0), (0,1), (1,0), (1,1), (2,0), (2,1). Slot (d, p) of
capture crossing x launches pipeline p at fit cycle L = 2x + d, where fit
cycle 2x starts at the boundary of core crossing x. It is free when pipeline
p has no launch at L, L-7 or L-14. A history of launches per pipeline
(15 bits, two new bits per crossing) gives these tests directly. The free
slots are formed from the history as it will be after the boundary and
registered there with their ranks.

An eligible request that finds no free slot joins the deferred queue of
eight entries if there is room and is dropped otherwise. The queue is a ring
read from its head, and each entry keeps its channel as a one-hot mask
(``queue_select``) and its crossing. The operands and the start address
stay in the channel's registers. A queued request launches in a later
crossing in a slot that the crossing's own requests left free. Its result
goes to the late-fit table only.

A channel is blocked while it has an entry in the queue, and also for the
crossing after its queued entry took an offset 2 slot, because that record
is read one crossing late. A new eligible request of a blocked channel is
dropped, counted in ``FIT_DROPPED`` and forced like any dropped request,
because loading its record would overwrite the operands of the queued one.
The blocked channels are registered at the boundary from the entries that
stay in the queue and the entries that an offset 2 slot takes. The entries
added at the same boundary are left out, because their channels cannot make
an eligible request in the next three crossings.

Loop pipeline
-------------

Each pipeline has 17 multipliers: five for the rescale, ten for the weight
products and two for B times the reciprocal. The fit needs a 28-bit B
times a 17-bit reciprocal, which one MULT18X18D cannot form exactly, so the
fit uses 34 multipliers instead of the 32 of the budget. A context moves
one step per cycle and comes back to step 1 every seven cycles, which is
the rule that a launch blocks L+7 and L+14. The context state travels
along with the data in seven registers (``stage0`` to ``stage6``). The
rescale and divide multipliers keep their input registers inside the
block. The product multipliers take u and the weights row from fabric
registers (``stage1``, ``weights_q``), because u is formed in the same cycle
as the rescale product. No multiplier has an output register, so that the
first adder level and the sum of the time update fit into the cycle of the
product.

.. list-table::
   :header-rows: 1

   * - Cycle after L
     - Step
     - Registered at the end of the cycle
   * - 0
     - launch: record selected, samples aligned to N, κ of each sample
       read from the per-gain LUT RAMs
     - rescale multiplier inputs, weights row address, ``stage0``
   * - 1
     - u = round(y·κ >>> 12) from the rescale products, weights row out of
       the DP16KD
     - ``weights_q``, ``stage1`` with u and the exponents
   * - 2
     - ten products, first level of each adder tree with its rounding term
     - ``part_a``, ``part_b``
   * - 3
     - rest of the adder trees, shift by the row exponents
     - ``shifted_a``, ``shifted_b``
   * - 4
     - saturate A to 24 bits and B to 28, leading one e of A and the 8 bits
       j below it
     - reciprocal RAM address, ``stage4`` with A and -B, ``exponent_q``
   * - 5
     - reciprocal out of the DP16KD, -B shifted left by 22 - e
     - divide multiplier inputs, clamp flags
   * - 6
     - two products and their sum with the current row
     - ``update``
   * - 7
     - clamp, next row and time
     - weights row address, ``stage0`` of the next iteration
   * - 8 to 14
     - second iteration
     -
   * - 15 to 17
     - third iteration up to its sums
     -
   * - 18
     - A3 saturated to 20 bits, target window, tower term
     - tower term registers, or the wait register if L is odd
   * - 19 to 21
     - t4
     - finished-fit registers at the next fit phase 1 edge

The time update is exact without a wide multiplier. With e the leading
one of A and s = 9 + e, the model forms Δ = round(-B·R[j] >>> s). The fit
shifts -B left by 22 - e first, so the binary point of the product is at
bit 31 for every e. The shifted value fits in 33 bits unless
\|B\| ≥ 2^(e+10), and in that case \|Δ\| ≥ 2^17, so the new time is clamped
to 0 or 255·256 by the sign of -B alone. The 33 bits are split into a
signed high part of 16 bits and an unsigned low part of 17 bits, one
product each. The rounding of Δ (2^13 at the low product's bit 17) and of
the next row (2^21) are added with the current row at bit 22, so the row
is the sum shifted by 22 and clamped to 0 to 255, and the time is the sum
shifted by 14, less 128, clamped to 0 to 65280. An A of zero or less uses
e = 0 and j = 0, as the model's max(A, 1) does.

Launches and deadline
~~~~~~~~~~~~~~~~~~~~~

Each pipeline launches at most one fit per fit cycle. The request side
presents two launches per pipeline and crossing. The first launch is the
offset 0 slot of the crossing, or the offset 2 slot of the crossing before,
which falls in the same fit cycle and which the slot rule never assigns
together with it. The middle launch is the offset 1 slot. The fit takes the
first launch straight into the pipeline at the fit phase 1 edge, the end of
the phase 0 cycle, and holds the middle launch from that edge for the phase
1 cycle. An offset 2 slot is thus presented one crossing after its
assignment, and its record is read from the channel's record register then.
The record cannot have changed, because the channel is blocked for that
crossing. The request side registers the channel of each launch also as a
one-hot mask (``first_select``, ``mid_select``), and the fit selects the
records with these masks, so it decodes no channel number.

The start row of the first launch must address the weights table at the
capture edge itself, so both start rows are read in ``core_clk``. Two copies
of the start table, one for the first and one for the middle launches, are
read at the boundary through both ports of one DP16KD each, and their
outputs (``first_row``, ``mid_row``) are captured with the other operands.
Each start address is selected from the channels' ``request_start``
registers with the one-hot channel of its slot. The one-hot channel of an
offset 2 slot is kept in ``kept_select`` for the first launch of the next
crossing.

A fit launched at L writes its tower term at the fit phase 1 edge after
cycle L+18, which is the end of cycle L+18 for an even L and of cycle L+19
for an odd L. The latest is an offset 2 launch, L = 2x + 2, whose term is
registered at the end of fit cycle 2x+20, the fit phase 1 edge of core
crossing c+15. The core takes the window total at the boundary into c+16,
and window c+2 is rounded in that crossing, so every fit launched in time
meets the earliest window it can target.

Tower terms
-----------

A fit launched in time gives one term: sat20(A3) for window
w = c + 2 + min((k3 + 32) >>> 6, 3) when it succeeded, or a forced mark for
window c+3 when it ended early. A fit phase 1 edge takes up to four terms,
a new one from each pipeline, whose amplitude came in the cycle before, and
a waiting one from each pipeline, whose amplitude came a cycle earlier and
waited in ``wait_*``. Each term position has its own lane, a ring of 32
entries (four towers by eight windows, window number modulo 8) in LUT RAM.
A new term is held in ``held_term_*`` for a crossing. Its lane entry is read
into ``current`` at the phase 0 edge and written back with the term added at
the next fit phase 1 edge. A waiting term is read from its lane in the
phase 0 cycle and written back with the term added at the fit phase 1 edge
that ends it, because its registers are stable for the whole cycle. The
total of a window is the sum of its four lane entries and of the held new
terms that target it. It is formed from fit registers and taken by
``calo_core`` at the boundary before the window is rounded, so a term is
counted exactly once whether it is still held or already in its lane. The
entries of that window are cleared at the following fit phase 1 edge. No
term can target a window whose entries are being cleared, because a term
always targets a window after the one just taken.

Each lane keeps one copy of its ring (``update_ram``) for the read of a
term's entry, and one copy per tower (``total_ram``) for the total, and a
term is written into both. Every entry has a flag (``written``) that is set
by a write and cleared with the entry, because a LUT RAM cannot clear 32
entries at once. The tower copies have 16 entries, of which the upper eight
are never written and hold zero. An entry whose flag is clear is read from
its zero twin, so the sum needs no masking gates.

Window w is rounded in the core crossing whose label is w+10. Labels are
values of the board's crossing count (clocks manual, Crossing count), which
``fit_request`` takes from ``calo_core`` as ``crossing``.

Requests that are not fitted (N below 3 or fit disabled), deferred or
dropped mark window c+3 of their tower in a 16-entry ring in
``fit_request``, which is read at the same boundary. In ``tower_sum`` a
window with a clipped sample adds nothing of its own filter amplitude, the
fit total is added at the rounding step, and a marked tower is sent as 4095
with its flag set. The link error and unaligned rules apply as before.

Boundary transfers
------------------

Every transfer between the two clocks is launched at a crossing boundary
in ``core_clk`` or at a fit phase 1 edge in ``fit_clk`` and captured by the
other side at its next such edge, 12.5 ns later. A record register is read
by the first launch of the next crossing when it belongs to an offset 2
slot, 37.5 ns after its boundary, and it cannot change in between.

.. list-table::
   :header-rows: 1

   * - Launched by
     - Register
     - Captured by
   * - ``core_clk`` at the boundary (``fit_xphase`` = 2 before the edge)
     - ``u_fit_request.first_valid``, ``first_channel``,
       ``first_crossing``, ``first_late``, ``first_second``, ``first_row``,
       ``first_select``, ``mid_row``, ``mid_select``, and ``slot_valid``,
       ``slot_channel``, ``slot_crossing``, ``slot_late``, whose slot 2 + p
       is the middle launch of pipeline p
     - ``u_fit.hold_valid``, ``hold_late``, ``hold_channel``,
       ``hold_crossing``, ``hold_row``, ``hold_record``, and the rescale
       multiplier inputs, the weights RAM address and ``stage0`` of each
       loop, at the fit phase 1 edge
   * - ``core_clk`` at the boundary
     - ``u_fit_request.request``
     - as above, through the record multiplexers
   * - ``core_clk`` at the boundary
     - ``u_fit_regs.kappa_we``, ``kappa_channel``, ``kappa_gain``,
       ``kappa_data``, ``table_we``, ``table_select``, ``table_addr``,
       ``table_data``, and bits 2:0 of ``crossing_count``
     - the κ LUT RAMs, the weights and reciprocal tables and the lane clear,
       at the fit phase 1 edge
   * - ``fit_clk`` at the fit phase 1 edge (``fit_phase`` = 0 before the edge)
     - ``u_fit.held_term_*``, and ``update_ram``, ``total_ram`` and
       ``written`` of every lane
     - ``fit_sum``, ``fit_forced`` in ``calo_core`` at the boundary, through
       the combinational total
   * - ``fit_clk`` at the fit phase 1 edge
     - ``u_fit.result_valid``, ``result_ok``, ``result_late``,
       ``result_channel``, ``result_crossing``, ``result_energy``,
       ``result_time``
     - ``u_fit_regs.taken_*`` at the boundary

The multiplier input and ``stage0`` registers of the loops also load at
the phase 0 edge, from ``hold_*`` inside ``fit_clk``. ``fit_rst`` reaches
``core_clk`` through three registers (``fit_rst_sync``). The paths from the
core registers above into the fit include the record multiplexers and the
κ LUT RAM reads, and the path to ``fit_sum`` includes the sum of the lanes.
Each has 12.5 ns, and none of them is timed by the out-of-context run.

Registers
---------

The registers take ``rst_cfg`` only. Reads answer in the second cycle after
``bus_valid``, like the other core registers, and writes to read-only
registers hit and are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x05000
     - ``FIT_CTRL``
     - RW
     - bit 0 enable, 1 at power-up
   * - 0x05001
     - ``FIT_LAUNCHED``
     - RO
     - requests launched in time
   * - 0x05002
     - ``FIT_DEFERRED``
     - RO
     - requests that joined the deferred queue
   * - 0x05003
     - ``FIT_DROPPED``
     - RO
     - requests dropped with the queue full or their channel blocked
   * - 0x05004
     - ``FIT_UNFITTED``
     - RO
     - requests with N below 3 or the fit disabled, and fits launched in
       time that ended early
   * - 0x05005
     - ``FIT_LATE_NEXT``
     - RO
     - bits 2:0 the late-fit entry written next
   * - 0x05100 + 4·c + g
     - ``FIT_KAPPA``
     - RW
     - κ(c, g), bits 16:0, 0 at power-up
   * - 0x05200 + c
     - ``FIT_LAST_ENERGY``
     - RO
     - A3 of channel c's newest successful fit in time, 24 bits sign-extended
   * - 0x05220 + c
     - ``FIT_LAST_TIME``
     - RO
     - bits 15:0 its t4, bits 27:16 the low 12 bits of its crossing label c
   * - 0x05240 + 2·e
     - ``FIT_LATE`` word 0
     - RO
     - entry e: bits 23:0 A3, bits 28:24 channel, bit 30 the fit succeeded,
       bit 31 the entry is written
   * - 0x05241 + 2·e
     - ``FIT_LATE`` word 1
     - RO
     - entry e: bits 15:0 t4, bits 27:16 the low 12 bits of c
   * - 0x05800 + i
     - ``FIT_TABLE_DATA``
     - RW
     - i = 0 to 5, bits 32i+31 to 32i of the entry to write
   * - 0x05808
     - ``FIT_TABLE_WRITE``
     - RW
     - a write commits the data to bits 10:0 of table bits 13:12, reads
       return the last commit

The late-fit table is a ring of eight entries written in the order the fits
finish. A new entry replaces the oldest one.

A κ write reaches the fit within 96 crossings (2.4 µs). The register copy
answers reads, and a second copy is swept into the fit's LUT RAMs one entry
per crossing.

Table write port
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Table (bits 13:12)
     - Entries
     - Data
   * - 0, weights
     - 768, address (N-3)·256 + row
     - 192 bits in the layout of ``rtl/fit/fit_weights.mem``
   * - 1, start rows
     - 2048
     - bits 7:0
   * - 2, reciprocals
     - 256
     - bits 16:0

A commit hits only while ``FIT_CTRL`` bit 0 is clear, no slot has been
assigned for 16 crossings, ``fit_rst`` is not asserted and no earlier commit
is waiting. Otherwise it gives no hit and nothing is written. A start row
is written into both copies in the cycle after the commit. A weights or
reciprocal entry is carried to ``fit_clk`` at the next boundary, so at most
one commit is accepted per crossing.

All tables power up from ``rtl/fit/fit_start.mem``,
``fit_reciprocal.mem`` and ``fit_weights.mem``, which the model writes with
``make fit-tables``. The start table has two copies in ``core_clk`` and the
other tables one each in ``fit_clk``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``fit_rst`` alone
     - Every fit in flight is abandoned, the waiting and held terms, the lanes
       and the finished-fit registers are cleared, and no launch is taken
       while it is asserted. The windows of those fits carry nothing of the
       fit and keep their clipped flag. Three ``core_clk`` cycles later the
       request side clears the slots, the launch history and the deferred
       queue and holds them clear until the release, so requests made
       meanwhile find free slots and are counted as launched but are not
       fitted. The registers, κ and the tables are kept, and the table write
       port refuses commits. ``fit_rst`` must last at least one crossing,
       because a shorter pulse can end before the boundary and leave queue
       entries counted before the clear.
   * - ``rst_loss``
     - It is asserted with ``fit_rst``. The request side, its records
       aside, the forced-window ring and the taken totals are cleared, and
       requests start again six crossings after the release. The counters,
       the last fits and the late-fit table are kept.
   * - ``rst_cfg``
     - Every register returns to its power-up value. The tables keep their
       contents.

Resources
---------

The figures come from Yosys ``synth_ecp5`` of each module alone, the fit
domain by ``make ooc-fit``, the request side by ``make ooc-fit-request``
and the registers by the same commands with ``--top fit_regs``. The budgets
manual plans 32 multipliers, 9 or 10 DP16KD and 5,000 LUT4 for the fit.

.. list-table::
   :header-rows: 1

   * - Module
     - LUT4
     - Carry cells
     - Flip-flops
     - DP16KD
     - MULT18X18D
     - LUT RAM (DPR16X4)
   * - ``template_fit``
     - 10,490
     - 612
     - 3,818
     - 12
     - 34
     - 204
   * - ``fit_request``
     - 4,950
     - 178
     - 3,902
     - 2
     - 0
     - 0
   * - ``fit_regs``
     - 1,241
     - 69
     - 1,017
     - 0
     - 0
     - 162
   * - Total
     - 16,681
     - 859
     - 8,737
     - 14
     - 34
     - 366
   * - Budget
     - 5,000
     -
     -
     - 9 or 10
     - 32
     -

The two extra multipliers form the 28-bit B times the reciprocal. The
tables are written only while no fit runs, so they carry the
``no_rw_check`` attribute, which lets Yosys serve both read ports from the
two ports of one set of DP16KD. The weights table then needs 11 DP16KD in
the 1024 × 18 shape, the reciprocal table one and the start table two, one
per pair of reads at the boundary, which is four more than the budget. The
last fits and the late-fit table of ``fit_regs`` are LUT RAMs, and so are
the lanes, which take 144 DPR16X4.

About half of the LUT4 of ``template_fit`` (5,480) are the four record
multiplexers, which select 77-bit records from 24 channels for the two first
and the two middle launches at one fit phase 1 edge, and 3,200 are the two
loop pipelines. Most of ``fit_request`` is the slot and queue choice and the
selection of the start addresses. The out-of-context timing is recorded in
the run record "Out-of-context timing of the template fit".
