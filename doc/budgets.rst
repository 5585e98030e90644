Sizes and budgets
=================

The figures in this manual are derived from the requirements and the board
architecture. Where a derived figure differs from an estimate in either of
them, the arithmetic is given and the derived figure applies. Figures that
rest on a data sheet value or on a choice are listed under Assumed figures
at the end.

Device
------

.. list-table::
   :header-rows: 1

   * - Resource
     - Device
     - Budget
     - Use
   * - LUT4
     - 83,640
     - 47,900
     - 57%
   * - DP16KD (18 kbit)
     - 208
     - 158
     - 76%
   * - MULT18X18D
     - 156
     - 138
     - 88%
   * - EHXPLLL
     - 4
     - 3
     -
   * - User I/O
     - 259
     - 141
     - 54%

The three PLLs are the bunch PLL (240 MHz edge clock, 80 MHz ``fit_clk``
and a 40 MHz output that closes the feedback loop), the local PLL (240 MHz
and 160 MHz) and the Ethernet PLL (125 MHz and its 90° copy). The user I/O
count per bank is given in the pin plan.

Block RAM
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Requirements
     - Budget
     - Contents
   * - Link receiver
     - 3
     - 0
     - link FIFOs in LUT RAM
   * - Gain normalizer, latency buffer
     - 12
     - 12
     - raw samples, two channels per 512 × 36 word
   * - Wiener filter engines
     - 48
     - 48
     - coefficients, 8 engines × 6 positions, 512 × 36
   * - Bank selector, covariance tracker
     - 8
     - 3
     - bunch pattern (1), autocorrelation accumulators (2)
   * - Template fit
     - 6
     - 9
     - fit weights (8), reciprocal (1)
   * - Time, quality, event builder
     - 20
     - 68
     - results buffer (27), b, g, g′ (33), α and β (2), derandomizer (4),
       event FIFO (2)
   * - Tower sums, output link
     - 0
     - 0
     -
   * - SDRAM controller, capture
     - 6
     - 6
     - capture FIFO, loader FIFO, host read buffer
   * - MAC, UDP registers, flash updater, clock monitor
     - 12
     - 12
     - frame buffers, reply cache, flash page buffer
   * - Total
     - 115
     - 158
     -

A link delivers 8 × 14 = 112 bits per crossing. A DP16KD port is at most
36 bits wide, and three ``core_clk`` reads give 108 bits, so the link FIFO
cannot be a block RAM.

The raw-sample buffer holds 24 × 14 = 336 bits per crossing for 512
crossings. Two channels (28 bits) share one 512 × 36 word, which gives 12
DP16KD.

Each results-buffer row holds, per channel, A (20 bits), P (16 bits), the
peak gain (2 bits) and the clipped and error flags (2 bits), and one bank
bit for the crossing. That is 24 × 40 + 1 = 961 bits per crossing, or
961 × 512 = 492,032 bits, which needs at least 492,032 / 18,432 = 26.7
DP16KD. As 512 × 36 slices the row takes 27 of them (972 bits). The review
estimated 745 to 888 bits and 21 to 25 DP16KD with narrower fields. The
field widths of the design manual apply, so the buffer takes 27. The budget
has no separate field for the time of a fitted pulse. It takes the place of
P in the window that carries the fitted energy, because the fit holds the
pedestal fixed.

The time and quality tables hold b, g and g′ per channel (24), peak gain
(3), own gain (3) and sample (6) for each bank half (2) and train position
(4). That is 10,368 entries of 18 bits per table, which fills 11 RAMs in
the 1024 × 18 shape, and 33 for the three tables. The first release uses
one train position, which would fit in 9 RAMs. The upgrade may grow
coefficient storage by a tenth at most, which is 6 of the 57 RAMs that hold
weights in the first release, so the other 24 are provided now. The same
applies to α and β (24 channels × 3 gains × 2 halves × 4 positions = 576
pairs of 18 bits, 2 RAMs).

The derandomizer keeps 16 events. The raw window of one event is 12 words
of 28 bits for each of the 6 samples, so 16 events take 1,152 words, 3
RAMs of 512 × 36. The results row of one event is 27 words of 36 bits, so
16 events take 432 words, 1 RAM. The event FIFO of 2 RAMs holds 4,608
bytes, 22 events with every channel kept.

The fit tables are sized in Template fit. As built, the weights table
takes 11 DP16KD rather than 8, because each pipeline reads a 189-bit row
every cycle and a port of the 1024 × 18 shape gives 18 bits, and with the
reciprocal table and two start-table blocks (one per pair of reads at the
boundary) the fit uses 14. The bank selector keeps the bunch
pattern (4,096 × 3 bits in the 4096 × 4 shape) and the autocorrelation
accumulators (24 channels × 6 lags × 40 bits). The train class of the
upgrade already lives in the pattern. The SDRAM and MAC figures are the
requirements' estimates and are not derived here.

Multipliers
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Requirements
     - Budget
     - Basis
   * - Wiener filter engines
     - 96
     - 96
     - A and P over six samples, one channel per cycle, 12 per engine
   * - Bank selector, covariance tracker
     - 6
     - 6
     - lags 0 to 5 of one channel per cycle
   * - Template fit
     - 8
     - 32
     - two loop pipelines of 16, see Template fit
   * - Time, quality, event builder
     - 4
     - 4
     - see Accepts
   * - Total
     - 114
     - 138
     -

The architecture expected 14 to 24 multipliers for the fit. The cycle count
below needs 32, which is within the device. The built fit uses 34, because
the time step needs the 28-bit B times the 17-bit reciprocal exactly,
which takes two MULT18X18D per pipeline once B is aligned to 33 bits.
The covariance tracker keeps its six lag sums over all channels in
registers, so it uses no block RAM.

Logic
~~~~~

The LUT figures are the requirements' estimates and are replaced by
synthesis figures as units are built. Only the template fit is raised, from
3,500 to an estimated 5,000, for its second loop pipeline and 14 contexts.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
   * - Link receiver, align, frame check (3)
     - 3,600
   * - Gain normalizer, latency buffer
     - 3,000
   * - Wiener filter engines (8)
     - 17,600
   * - Bank selector, covariance tracker
     - 4,500
   * - Saturated-pulse template fit
     - 5,000
   * - Time, quality, event builder
     - 5,000
   * - Tower sums, output link
     - 1,200
   * - SDRAM controller, capture
     - 2,500
   * - MAC, UDP registers, flash updater, clock monitor
     - 5,500
   * - Total
     - 47,900

Latency
-------

The latency runs from the last bit of a window's last sample at the input
pins, in crossing j, to the first bit of that window's tower word at the
output pins, in crossing j+16. It is the same on every power-up and relock.
Core crossing c starts at a fixed offset after bunch clock edge c, and that
offset is called δ below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Crossings
     - ``core_clk`` cycles
     - Ends at
   * - IDDRX2F, 4:14 gearbox, word alignment, frame check
     - 2
     - 6
     -
   * - Link FIFO, pointer synchronizer, arrival-phase read delay
     - 2
     - 6
     - phase 0 of core crossing j+4
   * - Normalizer, window, peak
     - 1
     - 3
     - phase 0 of j+5
   * - Coefficient read, multiply, adder tree, shift
     - 3
     - 9
     - phase 0 of j+8
   * - Delay line
     - 6
     - 18
     - phase 0 of j+14, the merge
   * - Clipped-pulse merge, tower sum, shift and clamp, frame word
     - 1
     - 3
     - phase 0 of j+15, serializer load
   * - Serializer and output buffer
     - 1
     - 3
     - first bit in pin crossing j+16
   * - Total
     - 16
     - 48
     -

The first two rows are the link receiver's 4 crossings and the rest the
core's 12, as in the latency contract of the design manual. The link stages
run in ``link_clk`` (3.5 cycles per crossing), and their cycle counts are
given in ``core_clk`` for comparison.

An engine serves slot s from phase s of crossing j+5. Each slot takes one
cycle each for the address, the RAM output register, the multiplier input
and output registers, three adder levels, and the round, shift and
saturation, which is 8 cycles. Slot 2 thus ends at cycle 9, the start of
j+8. An engine that finishes earlier leaves the difference to the delay
line, which always fills the total to 12 crossings.

The merge takes the fitted amplitude at phase 0 of core crossing j+14. The
merge, the six-input tower sum, and the shift and clamp then take one cycle
each, so the 24 amplitudes of the crossing must reach the merge in parallel.
A tower sum that accumulates engine slots one cycle at a time after the merge
is too slow, and a merge placed earlier than j+14 takes cycles from the fit.

The serializer row includes the wait from the core crossing to the pin
crossing. The word is loaded at phase 0 of core crossing j+15, so δ plus the
delay from that edge to the first bit at the pins must be at least 25 ns and
less than 50 ns. At the input, the last bit of a word arrives anywhere in
pin crossing j, so the link path has between 75 ns + δ and 100 ns + δ to
reach core crossing j+4. The per-link read delay takes up the difference.

The latency is fixed only if the crossing phase is found again after every
lock. A 40 MHz output of the bunch PLL closes its feedback loop and is
sampled after each lock to set the CLKDIVF and crossing phases. Each link's
read delay follows from the arrival of the last bit, placed against the
core crossing grid to 0.6 ns and judged at the pins (link manual, Latency
and arrival phase), so a word whose last bit lies inside a crossing keeps
that crossing at every lock. A calibrated arrival phase can also be held in
configuration (``LINK_CAL_PHASE``), and the measured phase is then
unwrapped to the value nearest to it.

Template fit
------------

Deadline
~~~~~~~~

A fit starts when the first clipped sample of a pulse leaves the
normalizer. If that sample arrived in crossing c, its operands are held by
the core for the whole of core crossing c+5. The fitted energy goes to
window r+3, where r is the crossing nearest the fitted time, limited to c−1
to c+2. Sample c−1 is clean and sample c is clipped, so the pulse peaks
after c−1, and the earliest window that can take the energy is c+2. Its
merge is at the start of core crossing c+16, which leaves 11 crossings, or
22 ``fit_clk`` cycles.

``core_clk`` and ``fit_clk`` come from the same PLL and both start a
crossing at the same edge. A transfer between them is launched at one
crossing boundary or ``fit_clk`` phase 1 and captured 12.5 ns later, never
at an edge that the other side shares. The core launches the operands at
the start of c+5 and the fit captures them at fit phase 1 of c+5 (cycle 0
below). The fit writes its result into a per-channel hand-back register
only on a fit phase 1 edge, and the core samples these registers at the
start of every crossing, so a result written at cycle 20 (fit phase 1 of
c+15) reaches the merge at the start of c+16. Each hand-over costs one fit
cycle, and 20 cycles remain for the computation.

Cycle count
~~~~~~~~~~~

Each step below takes one ``fit_clk`` cycle (12.5 ns). The rescale reads
the per-channel gain factor from LUT RAM into a multiplier without input
registers, and every table lookup is a DP16KD read registered at the
multiplier input.

The architecture's form solves the normal equations with a stored inverse
matrix. With N clean samples it needs 2N products for Σyf and Σyf′, 4 for
the matrix, and 1 for the division, 2N+5 per iteration. Its loop is eight
steps: table read, products, adder trees, matrix products, sums and
normalization, reciprocal read, division product, and time update with the
next table address. After the rescale in cycle 1, the third iteration's
amplitude A3 is ready at cycle 21 and is written at cycle 22. That is two
cycles past the deadline, so this form fails.

The fit uses stored fit weights instead. For each time step and clean-sample
count the table holds the weights of A and B over the clean samples, so
each iteration is A = Σ w_A·y and B = Σ w_B·y, the form of equation (6) in
"Structure and operation algorithm of the data collection module of the
Super c-tau factory electromagnetic calorimeter", section 3. It is the same
least-squares solution at that time step, with 2N+1 products per iteration
and a seven-step loop. The same section gives three iterations as
sufficient.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - operands captured
   * - 1
     - samples rescaled to one energy unit (N products), weights read at
       the start time t1
   * - 2
     - products y·w_A and y·w_B (2N)
   * - 3
     - adder trees give A1 and B1
   * - 4
     - A1 normalized, reciprocal address
   * - 5
     - reciprocal read
   * - 6
     - B1 times reciprocal (1 product)
   * - 7
     - t2 = t1 − B1/A1, weights address
   * - 8 to 14
     - second iteration, giving t3
   * - 15 to 17
     - weights read at t3, products, adder trees give A3
   * - 18
     - A3 and window r+3 written to the hand-back register
   * - 18 to 21
     - normalization, reciprocal and product give t4 = t3 − B3/A3 for the
       event record

The window is chosen from t3, because t4 is ready after the deadline. The
start time t1 must be known at cycle 0. It is a fixed value per clean-sample
count, or a lookup addressed directly by the captured operands. An estimate
that needs a division or a table search does not fit.

A fit that also uses the clean samples after the clipped run, as the model
now does for its pulse shape, must wait for the last sample of window j. It
starts in core crossing j+5 and must deliver at the merge of the same
window, in j+14. That leaves 9 crossings, or 16 cycles after the two
hand-overs, against the 18 that the stored-weights form needs. Such a fit
misses the deadline by 2 cycles, even with the rescale moved into the core.
The requirements ask for a fit from the leading-edge samples, and this
budget keeps that rule.

A fit uses N + 3·2N + 3 = 7N + 3 products (24 to 38 for N = 3 to 5) and
holds its context from cycle 0 to cycle 21, 11 crossings.

Loop pipelines and contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A loop pipeline has the seven loop steps as stages and holds one context in
each, so it runs up to 7 fits at once. It has 5 multipliers for the rescale,
10 for the products of N = 5, and 1 for the division, 16 in all. A fit
launched at cycle s uses stage k of its pipeline at cycles s + k + 7i for
i = 0, 1, 2. Two fits therefore collide only if they are launched 7 or 14
cycles apart in the same pipeline.

A fit launched d cycles after its capture writes at cycle 18 + d, and a
write that would fall on a crossing boundary waits one cycle. Launch offsets
d = 0, 1 and 2 all write by cycle 20, so each pipeline takes up to 3 fits
per crossing.

The fit has 2 pipelines, 32 multipliers and 14 contexts. It starts up to 6
fits per crossing, keeps up to 14 in flight, and sustains 4 fits in 3
crossings. The weights table (time steps of 1/64 crossing over 4 crossings,
256 rows per clean-sample count, N = 3 to 5, 36 bits per sample) takes 8
DP16KD, and the reciprocal table 1 more. Each pipeline reads
both through its own port.

Selection order
~~~~~~~~~~~~~~~

A fit request is a channel whose sample leaving the normalizer is the first
clipped sample of a run, with N clean samples just before it (N at most 5).
Requests are assigned once per crossing, at capture, in this order:

1. requests of the crossing, in ascending channel number
2. deferred requests, oldest first

Each takes the first free launch slot in the order (offset 0, pipeline 0),
(0, 1), (1, 0), (1, 1), (2, 0), (2, 1). A slot is free if its pipeline
launched nothing at that cycle, 7 cycles earlier or 14 cycles earlier. A
request of the crossing that finds no free slot joins the deferred queue of
8 entries. A deferred request has no tower deadline and launches in any
crossing where a slot is left free. When the queue is full the request is
dropped and counted. The result of a deferred fit goes into a late-fit table
of 8 entries, keyed by channel and crossing c.

.. list-table::
   :header-rows: 1

   * - Case
     - Tower
     - Event record
   * - fitted in time
     - A3 in window r+3
     - A3 and t4
   * - deferred
     - 524,287 in window c+3, tower word 4095
     - the late fit's A3 and t4 if it is in the late-fit table when the
       accept copy is made, otherwise 524,287
   * - queue full, or N below 3
     - 524,287 in window c+3, tower word 4095
     - 524,287

In every case the other windows that hold clipped samples of the run carry
zero, and every such window carries the clipped flag. 524,287 is the
largest 20-bit amplitude, and with the clipped flag it marks a pulse that
was not fitted in time. The tower word is forced to 4095 because a large
``TOWER_SHIFT`` could otherwise bring the sum below it.

In the case that sized the fit, channels 0 to 5 clip in crossing n and
launch at offsets 0, 1 and 2 in both pipelines. Channel 6 clips in crossing
n+1 after three clean samples. Its offset 0 is the cycle taken by channels
4 and 5. Offset 1 is free in pipeline 0, and its write at cycle 19 waits
for cycle 20, so it meets its deadline exactly. With six contexts, none would be free for channel 6
until the fits of crossing n end about 11 crossings later, and its fit could
not finish in time. When 6 channels clip in crossing n and 6 more in n+1, 4
of the second group launch in time and 2 are deferred.

A design with its own path per channel, as in "Prototype of a digital
spectrometric tract for the GABRIELA detector and first tests", section
Conclusions and prospects, needs no priority rule. Here the multipliers are
shared, and 24 paths would need 384 of them.

SDRAM
-----

.. list-table::
   :header-rows: 1

   * - Traffic
     - M words/s
   * - Peak, 16 bits at 160 MHz
     - 160
   * - Available at 70% efficiency
     - 112
   * - Capture, two channels at 40 MHz
     - 80
   * - Timestamp records, 4 words per 512 samples
     - 0.6
   * - Left for the weight loader and the host
     - 31.4

Refresh comes first, then capture while it is urgent (from 64 words in its
FIFO until fewer than 32 remain), then the host, the loader, and capture
below the urgent level. With capture, a bin load and host block reads
together the full-length run (``make sdram-rate``) reaches 0.78 useful
words per cycle and loads a bin in 280 µs. While the ring is
frozen, capture stops and the host may use the whole 112 M words/s.

One bin of the library holds a, p, b, g and g′ for 24 channels × 3 peak
gains × 3 own gains × 6 samples, 6,480 values of 18 bits in two words each,
plus α and β for 24 channels × 3 gains (288 words) and a checksum (2
words). That is 13,250 words for one train position, and 53,000 words for
the four positions of the upgrade.

At 31.4 M words/s a bin loads in 0.42 ms (1.69 ms with four positions),
which is 4.7 orbits of 3,564 crossings (89.1 µs each). A gap between trains
is a small part of one orbit, so a load can never fit inside it. The loader
fills the shadow half while the active half serves the trains, and only the
swap waits for a gap. It needs one empty crossing.

After a swap, the old half is still referenced until the last window with
its tag has left the 512-crossing buffers and the derandomizer, at most 512
+ 16 × 70 = 1,632 crossings (41 µs). A bin change can therefore follow the
previous one after about 0.55 ms, and a request made sooner waits.

The capture FIFO holds 512 crossings (12.8 µs) of both channels. The
longest stall of the capture stream is one loader or host burst plus a
refresh, well under 1 µs.

Ethernet
--------

An event carries a header of 16 bytes (32-bit trigger number, 64-bit
timestamp, 24-bit channel mask, 8 bits of status) and 8 bytes per kept
channel, which is 208 bytes with all 24 channels kept. A 64-bit event time
count is also what "Prototype of a digital spectrometric tract for the
GABRIELA detector and first tests", section Program architecture, uses.

A datagram has an 8-byte header and up to 1,464 bytes of events within the
1,472-byte UDP payload of a 1,500-byte MTU, so it holds 7 full events
(1,456 bytes). On the wire it takes 1,456 + 8 + 28 (IP and UDP) + 18
(Ethernet header and FCS) + 20 (preamble and gap) = 1,530 bytes, 12.24 µs.
One full event thus costs 1.75 µs (70 crossings) of the link, and at 200 kHz
the event stream uses 35% of 1 Gb/s.

Accepts
-------

For each kept channel the accept costs 27 products: 6 for B, 6 each for
A·g, B·g′ and the squared residuals of Q, and one each for t = −B/A, A² and
β·A². This is the form of "Structure and operation algorithm of the data
collection module of the Super c-tau factory electromagnetic calorimeter",
section 3. An accept with all 24 channels costs 648 products. The unit's 4
multipliers give 12 products per crossing, so such an accept takes 54
crossings (1.35 µs). Accepts at 200 kHz arrive every 200 crossings on
average, and the unit is busy 27% of the time.

The slower server behind the derandomizer is the Ethernet, at 70 crossings
per full event, 35% busy. For Poisson accepts at 200 kHz and a
70-crossing service, the chance that an accept finds 16 events waiting is
about 7 × 10⁻¹³. The 16 events are there for bursts. At the accept, the copy
reads the six samples of the window from the raw buffer in 2 crossings and
the results row in one read.

Let L be the number of crossings from the end of the copied window (crossing
j) to its L1A at the pins. The results of window j are written at the end
of core crossing j+14, and the copy starts one crossing after the L1A, so L
must be at least 14. The raw sample of crossing j−5 is overwritten at core
crossing j+512. In a burst of 16 L1As in consecutive crossings, the last
copy ends L + 18 crossings after its window, so L must be at most 493. The
board supports an L1A latency of 14 to 493 crossings.

Clock loss and relock
---------------------

The clock monitor times the periods of the bunch clock divided by 8 (200
ns) in ``sdram_clk``. Times below are counted from the last bunch clock
edge, or from a frequency step.

.. list-table::
   :header-rows: 1

   * - Step
     - After a stop
     - After a 5% step
   * - loss detected, by a 1 µs gap or by a 5% error in the 12 periods of
       a sliding 2.5 µs window
     - 1.02 µs
     - 2.73 µs
   * - flag in ``eth_clk``, frame in flight ended with a bad FCS
     - 1.08 µs
     - 2.79 µs
   * - edge clock on the local PLL, loss reset, clock-lost frame at the
       output pins
     - 1.2 µs
     - 2.9 µs
   * - interframe gap and preamble, SFD of the first status packet at the
       RGMII pins
     - 1.24 µs
     - 2.95 µs

Behind a maximum-length frame that is not cut (1,538 bytes with gap,
12.3 µs), the status packet's SFD would come at about 13.4 µs, so the cut
is needed. Each further open session adds one 64-byte status packet with
its gap and preamble, 0.672 µs. After a frequency step the packet of the
k-th session starts by 2.95 + 0.672·(k−1) µs, so at most 11 sessions may be
open.

When the bunch clock returns, the board resumes without host action.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - bunch clock in range without a break
     - 1 ms
   * - bunch PLL reset
     - 1 ms
   * - bunch PLL lock
     - 15 ms
   * - edge clock back to the bunch PLL, 40 MHz output sampled, CLKDIVF
       and crossing phase aligned
     - 0.01 ms
   * - link training, all links at once
     - 1 ms
   * - wait for BCR, orbit of up to 4,095 crossings
     - 0.1 ms
   * - pipelines refilled, first tower of a full window
     - 0.001 ms
   * - Total
     - 18.1 ms

The margin to 50 ms is 31.9 ms. The training budget of 1 ms covers a sweep
of 128 DELAYF taps at 64 crossings each (0.21 ms), up to 14 gearbox slips of
64 crossings (22 µs) and 64 matched crossings. A loss during the relock
starts the sequence again.

Assumed figures
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - EHXPLLL lock time
     - 15 ms
     - device data sheet maximum, assumed
   * - EHXPLLL reset pulse
     - 1 ms
     - assumed
   * - ECLKBRIDGECS switch, including the flag's synchronizers
     - 0.1 µs
     - assumed
   * - front end sends frame words again
     - within the 1 ms in-range wait
     - assumed
   * - DP16KD read registered at a multiplier input, LUT-RAM read into an
       unregistered multiplier, normalization of a 20-bit amplitude
     - one 12.5 ns cycle each
     - assumed, to be confirmed by place and route
   * - fit table resolution
     - 1/64 crossing, 4 crossings of range
     - chosen
   * - event record
     - 16-byte header, 8 bytes per channel
     - chosen
   * - timestamp record in the capture ring
     - 4 words per 512 samples
     - chosen
   * - library word format
     - one 18-bit value in two 16-bit words
     - chosen
