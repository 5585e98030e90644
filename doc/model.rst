Model
=====

The model is a Python package (``model/calo``) that uses NumPy and PyYAML
only. It generates calorimeter pulses with pileup and noise, derives the
filter weights and the template-fit tables, runs a bit-exact copy of the
data path that produces the testbench vectors, and judges the two
statistical results that the board must show. The data path follows the
design manual, section "Arithmetic of the data path", operation for
operation. Every random quantity is drawn from a seeded generator, so a
case file or a statistics run gives the same numbers on every host.

Pulse shape
-----------

The pulse is the response of a CR-RC⁵ shaper (``H(s) = sτ/(1+sτ)⁶``,
τ = 21 ns) to a triangular ionization current that falls linearly to zero
over a drift time of 450 ns. The response is computed in closed form from
the step and ramp responses of the shaper, and its derivative likewise, so
the model holds no sampled shape. The shaped pulse peaks 100.3 ns after the
current starts and is normalized to a peak of 1. Its undershoot reaches
-0.294 at 361 ns after the peak and has decayed to 2.5 × 10⁻⁴ of the peak
28 crossings after it, where the pileup kernel ends. The sum of its samples over one pulse is close to zero,
so pileup shifts the baseline very little.

The sample of window position i is taken at ``(i - 2) · 25 ns - d`` from the
peak of a pulse in the reference crossing that is delayed by d. An in-time
pulse (d = 0) has its peak exactly on position 2, and its window reads
0.368, 0.819, 1, 0.857, 0.558 and 0.258. The samples one, two and three
crossings before the peak read 0.819, 0.368 and 0.040. The sample four
crossings before it is taken 0.3 ns after the current starts, where the
pulse is still below 10⁻¹⁰.

The shaping was chosen for the template fit, which may use only the clean
samples ahead of the first clipped one. With a peaking time near 100 ns, a
pulse whose peak sample clips still has three samples on its rise. At that
peaking time the fourth order gives an undershoot of -0.343 and the sixth
order leaves 0.032 of the peak on the third sample before it, against
-0.294 and 0.040 for the fifth. With -0.294 the 1000-count pedestal keeps
the undershoot of any unclipped low-gain pulse above code 0
(0.294 × 3095 = 911 counts). A
CR-RC² shaper with τ = 15 ns, used before, peaks 29 ns after the start and
leaves only one sample on the rise.

Front end
---------

A channel has three gains with a gain ratio near 10 between neighbours. The
energy unit is one count of a nominal high-gain channel. The per-channel
calibration is drawn once from seed 1 and is shared by all cases and runs.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - high gain
     - 1 count per unit, spread 3% rms between channels
   * - medium and low gain
     - each 0.1 of the next higher gain, spread 2% rms
   * - pedestals
     - 1000 counts ± 40, per channel and gain
   * - electronic noise
     - 2.0, 1.2 and 1.0 counts rms in high, medium and low gain, white
   * - gain switch
     - the highest gain whose analog code lies within 0 to 3900
   * - ADC
     - rounded to 12 bits, clipped to 0 and 4095

The front end selects the gain of every sample on its own. A pulse leaves
high gain near 2,900 units and medium gain near 29,000 units, and its peak
sample clips in low gain between 290,700 and 327,400 units, depending on
the channel.

Pileup consists of minimum-bias deposits. The number of deposits in a
channel in each filled crossing is Poisson-distributed, and each deposit
has an exponential energy of mean 20 units and the same shape as a signal
pulse. The four luminosity bins differ only in the mean number of deposits.

.. list-table::
   :header-rows: 1

   * - Bin
     - Deposits per filled crossing
     - Pileup variance ν·E[e²] (units²)
   * - 0
     - 0.02
     - 16
   * - 1
     - 0.1
     - 80
   * - 2
     - 0.4
     - 320
   * - 3
     - 1.6
     - 1280

Filter weights
--------------

The weights are the generalized least-squares (Wiener) solution for the
amplitude A, the time term B and the pedestal P of the model
``y = A·f + B·f' + P``, where f and f' are the pulse shape and its
derivative at the six sample times of an in-time pulse. With the window
covariance C and the design matrix H = [f, f', 1] the weight rows are
``(Hᵀ C⁻¹ H)⁻¹ Hᵀ C⁻¹``, so A ignores the pedestal and small time shifts,
and P ignores the pulse. The covariance is, in units²,

``C = (σ_g² + 1/12) / G(c, g)² · I + ν·E[e²] · Σ_k f(t_i - 25k) f(t_j - 25k)``

for channel c read at peak gain g, where the sum runs over every crossing k
from which a deposit reaches the window. The weights are therefore derived
per channel, peak gain and bin.

A coefficient RAM entry for own gain g_i holds the weight divided by
G(c, g_i). This equals the weight times the off-gain rescale
r(g_i → g_peak) = G(c, g_peak)/G(c, g_i) times the energy calibration
c(c, g_peak) = 1/G(c, g_peak), so A leaves the engine in energy units for
every peak gain. The peak sample has the lowest gain of the window, so an
entry whose own gain is below its peak gain can never be addressed. Such
entries are written as zero.

Each coefficient is rounded to 18 bits signed after scaling by
``2^SHIFT_A[g]`` (``2^SHIFT_P[g]`` for P). The shift of a peak gain is the
largest one that keeps every entry of that peak gain in both banks within
±131,071. The amplitude shifts come out at 16, 13 and 10 for high, medium
and low peak gain. The entry of a low-gain sample under a low-gain peak is
about 100 times the weight, and it sets the low-gain shift.

A bank of a case holds the weights of one bin, optionally multiplied by a
scale. The scale is used only by the bank-change case, so that a window
filtered with the wrong bank shows in its tower.

Bank selector statistic
-----------------------

White electronic noise enters the autocorrelation of high-gain samples only
at lag 0, so the statistic uses lags 1 to 5:

``S = Σ_l ρ_l R_l / Σ_l ρ_l²``

where R_l is the measured autocorrelation in counts² and ρ_l the
autocorrelation of the sampled shape (3.598, 2.795, 1.840, 0.990 and
0.347 for lags 1 to 5). For stationary pileup S estimates ν·E[e²]·G². The
tracker measures this statistic on empty crossings, where it differs from
the stationary value. Its thresholds are derived in the section "Statistic
on empty crossings".

Covariance tracker
------------------

The tracker model (``model/calo/tracker.py``) follows the covariance
tracker of the luminosity bin manual, section "Covariance tracker", bit for bit:
visits, groups, used windows, the 48-bit sums, the end of a period, STAT,
ACF and the bin decision with its dwell count. It reads the same
normalized windows and reference-crossing flags as the data path model,
so a visit is a window whose reference crossing is empty in ``PATTERN``.

A loss reset clears the sums, the count, the group and the dwell count
before a given window. The model does not time the serial forming of
STAT, so it keeps the result of a period that ends just before a loss
reset, which the board drops. The bin testbench keeps its loss reset away
from the end of a period for this reason.

With the power-up weights STAT is 16 times the pileup statistic S of the
section "Bank selector statistic", in counts².

Statistic on empty crossings
----------------------------

The tracker measures on empty crossings, where part of the pileup has
decayed, and its products are not corrected for the mean. A sample of
crossing t sees a deposit of crossing k through the pulse value f(t-k),
and deposits arrive only in filled crossings (F_k = 1). With ν deposits of
mean energy μ per filled crossing, the expected product of a window is

``E[y_s·y_t] = G²·(2νμ²·Σ_k F_k f(s-k) f(t-k) + ν²μ²·Σ_k F_k f(s-k)·Σ_k F_k f(t-k))``

The first term is the pileup covariance and the second the square of the
baseline shift, which the undershoot makes negative after a train. The
expected STAT is the mean of ``Σ_l W_l·E[y_5·y_(5-l)] / 2^8`` over the
empty crossings of the orbit, with G the rms high gain of the 24 channels
(1.0036). White noise reaches lag 0 only and does not enter STAT. Because
of the baseline term the statistic grows faster than the deposit rate,
and it depends on the bunch pattern, so the thresholds must be derived for
the pattern in use. ``tracker.expected_statistic`` computes the expected
STAT for any pattern.

The nominal orbit of the model has 3,564 crossings: 39 trains of 72
filled crossings in batches of three or four, 8 empty crossings between
the trains of a batch, 38 between batches and an abort gap of 152, which
leaves 756 empty crossings. The short test orbit of the bin testbench has
100 crossings with trains at 0 to 19, 28 to 47, 56 to 75 and 92 to 99.

The table compares the expected STAT with 24 simulated periods of 2^14
windows per bin (0.64 ms each on the nominal orbit). σ is the spread of
one period.

.. list-table::
   :header-rows: 1

   * - Bin
     - Deposits per filled crossing
     - Expected STAT, nominal orbit
     - Simulated mean
     - σ
     - Range
     - Expected STAT, test orbit
   * - 0
     - 0.02
     - 58.3
     - 57.3
     - 4.7
     - 50 to 75
     - 106.8
   * - 1
     - 0.1
     - 370.5
     - 368.3
     - 10.2
     - 345 to 388
     - 674.9
   * - 2
     - 0.4
     - 2,669
     - 2,688
     - 52.4
     - 2,546 to 2,755
     - 4,811
   * - 3
     - 1.6
     - 29,668
     - 29,794
     - 265
     - 29,159 to 30,207
     - 53,019

Thresholds
----------

Each pair of thresholds lies around the geometric mean of the expected
STAT of two adjacent bins. On a log scale ``TRACKER_UP`` is a quarter of
the way from there toward the upper bin and ``TRACKER_DOWN`` a quarter of
the way toward the lower one, so a rate near the midpoint does not move
the bin back and forth.

.. list-table::
   :header-rows: 1

   * - Bins
     - ``TRACKER_UP``, nominal orbit
     - ``TRACKER_DOWN``, nominal orbit
     - ``TRACKER_UP``, test orbit
     - ``TRACKER_DOWN``, test orbit
   * - 0 and 1
     - 185
     - 117
     - 338
     - 213
   * - 1 and 2
     - 1,273
     - 777
     - 2,303
     - 1,410
   * - 2 and 3
     - 12,024
     - 6,585
     - 21,557
     - 11,831

On the nominal orbit the nearest threshold is 27 σ of one period from the
mean of bin 0 (``TRACKER_UP[0]``) and 25 σ from that of bin 1
(``TRACKER_DOWN[0]``). The other margins are larger. A move needs four
periods at the power-up dwell, 2.6 ms on the nominal orbit.

Number of bins
--------------

The loss of a bin ladder is the increase of the amplitude noise of a
nominal high-gain channel when the weights of the nearest bin serve the
pileup of the true rate, against the weights derived for that rate. The
worst loss over rates from 0.02 to 1.6 deposits per filled crossing is:

.. list-table::
   :header-rows: 1

   * - Bins
     - Rate spacing
     - Worst loss
   * - 2
     - 16
     - 2.24%
   * - 4
     - 4
     - 0.72%
   * - 8
     - 2
     - 0.18%

Four bins keep the loss below 1% over the whole range. Eight would save
another 0.5% for twice the library and twice the loads, and two would
lose 2.2%. At the rate midpoints of the four bins the loss is 0.40%,
0.08% and 0.04%.

Resolution with the tracker's choice
------------------------------------

For each of the four bin rates and the three geometric midpoints between
them, the tracker runs 16 periods on the nominal orbit from bin 0 with
the thresholds above and the power-up dwell. Its final bin then filters
200,000 in-time pulses with the pileup of that rate in every crossing,
generated and judged as in the section "Statistics", with the weights of
the library image and its shared shifts. Every other bin filters the same
pulses for comparison.

.. list-table::
   :header-rows: 1

   * - Deposits per filled crossing
     - Chosen bin
     - σ ratio high
     - σ ratio medium
     - σ ratio low
     - σ high, chosen bin
     - σ high, bins 0 to 3
   * - 0.02
     - 0
     - 1.00074
     - 1.00011
     - 1.00003
     - 7.557
     - 7.557, 7.860, 8.348, 9.162
   * - 0.045
     - 0
     - 1.00038
     - 1.00021
     - 1.00004
     - 10.426
     - 10.426, 10.401, 10.727, 11.353
   * - 0.1
     - 1
     - 1.00020
     - 1.00005
     - 1.00005
     - 14.661
     - 15.088, 14.661, 14.806, 15.235
   * - 0.2
     - 1
     - 1.00010
     - 1.00008
     - 1.00004
     - 20.143
     - 20.964, 20.143, 20.141, 20.424
   * - 0.4
     - 2
     - 1.00002
     - 1.00002
     - 1.00000
     - 27.803
     - 29.375, 27.983, 27.803, 27.943
   * - 0.8
     - 2
     - 1.00000
     - 1.00001
     - 1.00005
     - 38.898
     - 41.340, 39.281, 38.898, 38.894
   * - 1.6
     - 3
     - 1.00002
     - 0.99999
     - 1.00010
     - 54.602
     - 58.301, 55.346, 54.737, 54.602

The tracker chooses the bin of each of the four rates, and the lower
neighbour at each midpoint because the statistic grows faster than the
rate. With its choice the fixed-point resolution stays within 1.00074 of
double precision in every row, against the limit of 1.02. A fixed bin 0
at the rate of bin 3 widens the high-gain resolution by 6.8%. σ is in
energy units and the ratios are fixed point over double precision.

Weight library image
--------------------

``model/calo/library.py`` writes the library blocks in the layout of the
interface manual, section "SDRAM contents". All four bins share
``SHIFT_A`` and ``SHIFT_P``, which are not registers of a bank half, so
the a and p weights are quantized with shifts chosen over the four bins
together. These are 16, 13 and 10 for high, medium and low peak gain for
both. The b weights use ``SHIFT_B`` of 7, 6 and 4, and g and g′ are the
same for every peak gain. An entry whose own gain is below its peak gain
can never be addressed and holds zero in all five weights.

α is 24 bits unsigned in the model and reaches 300,509, which 18 bits
signed cannot hold. Its second word therefore carries bits 23:16 of α.
β fits 18 bits and is stored as the interface manual gives.

``python3 -m model.calo.library --memh FILE`` writes the four blocks of
train position 0 as a ``$readmemh`` image, with word addresses counted
from ``LOAD_BASE``.

Bit-exact data path
-------------------

The data path model reads its configuration only from register writes,
exactly as the board receives them, and runs crossing by crossing. The
design manual leaves four points open, which the model settles as follows:

* A window whose six samples are all in error takes position 0 as its peak,
  with peak gain high. Its A and P are zero because every y is zero.
* Frame bit 5 (link error) is set when a sample of the window's newest
  crossing is in error, as the design manual states for the tower sums, so
  one illegal gain code sets it in one crossing only. The links are assumed
  aligned and free of frame errors throughout a case.
* Frame bits 4 to 1 carry the flags of towers 3 to 0, tower 0 in bit 1.
* A register write in ``events.txt`` at crossing n takes effect from the
  window of crossing n. The case checker refuses a ``BANK_REQUEST`` write
  within 16 crossings of a swap point, so a delay of a few crossings in the
  board cannot change the result. No other register may be written during
  traffic.

The model starts with active bank 0 and the bunch counter at 0. Every case
has ``bcr`` high in crossing 0 and at the start of every orbit, and writes
``BANK_REQUEST`` = 0 before traffic.

Template fit
------------

The template fit recovers a pulse whose peak clipped in low gain from its
unclipped leading-edge samples. These are the N clean samples just before
the first clipped sample c of a run (N at most 5), taken from the
normalizer's sample history, so they can lie in crossings before the
window. A sample is clean if it is neither clipped nor in error. A run with
fewer than three clean samples before it is not fitted. Nothing after
sample c enters the fit, so the fit can start when sample c leaves the
normalizer.

The fit solves ``u = A·f(t) + B·f'(t)`` with the pedestal fixed, where u is
the clean samples converted to energy and t is the time of the peak after
sample c. It then moves the time by ``Δt = -B/A`` and repeats, three times
in all. Each iteration reads one row of stored fit weights, the rows of
``(FᵀF)⁻¹Fᵀ`` for the shape F = [f, f'] at the row's time and clean-sample
count, and forms ``A = Σ w_A·u`` and ``B = Σ w_B·u``. A sample that lies
before the pulse start has f = f' = 0 and a weight of zero, so fits with
N = 3, 4 and 5 of an isolated pulse give the same result.

Every operation is exact in integers, in this order:

1. ``u_i = round(y_i · κ(c, g_i) >>> 12)``, in units of 4 energy units
   (18 bits signed).
2. The start row is read from the start table at the address
   ``{g(c-2), clamp(y(c-2), 0, 4095)[11:7], clamp(y(c-1), 0, 4095)[11:8]}``
   (11 bits), and the time register T is that row with 8 fraction bits.
3. Each iteration takes row ``k = min((T + 128) >>> 8, 255)``. An invalid
   row ends the fit. Otherwise
   ``A = sat24(round(Σ m_A,i·u_i >>> e_A))`` and
   ``B = sat28(round(Σ m_B,i·u_i >>> e_B))`` with the row's mantissas and
   exponents. A of zero or less ends the fit.
4. ``Δ = round(-B · R[j] >>> (17 + e - 8))``, where e is the position of the
   leading one of A and j the 8 bits below it, and
   ``T = clamp(k·256 + Δ, 0, 255·256)``.

The third iteration's A is the fitted energy, in energy units. Its row k3
gives the time t3, which chooses the window that receives the energy, and
the T after the third update is t4, which goes to the event record. The
window is r + 3, with ``r - c = min((k3 + 32) >>> 6, 3) - 1``, which is
the crossing nearest t3 limited to c-1 to c+2.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - time row
     - 25/64 ns, rows 0 to 255 for t = -25 ns to +74.6 ns after sample c
   * - time register T
     - rows with 8 fraction bits, 16 bits unsigned
   * - κ(c, g)
     - round(1024 / G(c, g)), unsigned, at most 17 bits
   * - fit weights
     - per clean-sample count (3 to 5) and row, two 18-bit signed mantissas
       per sample (oldest first), and one exponent each for A and B, from 0
       to 15
   * - start table
     - 2,048 entries of an 8-bit row
   * - reciprocal R
     - 256 entries, round(2^17 / (1 + (j + 0.5)/256))
   * - fitted energy
     - 24 bits signed, saturated to 20 bits where it replaces A

A row is valid when the condition number of FᵀF is below 10⁶ and both
exponents are at least 0. Rows 0 to 165 (t up to 39.5 ns) are valid for
every clean-sample count. Beyond that fewer than two clean samples see the
pulse. This happens once sample c lies two crossings before the peak,
above 2.7 times the clip energy.

The start table holds, for the centre of each address cell, the row whose
ratio of the shape at samples c-2 and c-1 matches the ratio of the two
samples in energy, taken with the nominal gains 1, 0.1 and 0.01 and with
sample c-1 in low gain. Only rows where sample c-1 reads above 0.05 of the
peak are searched. The address takes raw bit fields of the operands, so
the lookup needs no divide and can be made as the operands are captured.
For noiseless pulses from the clip energy to 1.7 times it and delays
within ±5 ns, the start lies within 3.2 ns of the true time. In a
double-precision check, three iterations started 4 ns from the true time
gave the same energy spread as three started at it. Sample c-1 is in low gain for every pulse
up to 25 times the clip energy, because it reads at least 0.040 of the
peak.

Schedule
~~~~~~~~

The data path model runs the fit schedule of the budgets manual, section
"Template fit", counted in fit cycles. Fit cycle 2x begins at the boundary
of core crossing x, so the end of an even cycle is a fit phase 1 edge.

A channel requests a fit in input crossing c when its sample c is clipped
and sample c-1 is not. N counts the clean samples back from c-1, at most 5,
and the operands are the y and own gains of those samples. Requests are
assigned once, at the capture in core crossing x = c+5: first the requests
of crossing c in ascending channel number, then the deferred queue, oldest
first. Each takes the first free launch slot (d, p) in the order (0, 0),
(0, 1), (1, 0), (1, 1), (2, 0), (2, 1), where d is the launch offset and p
the loop pipeline. The slot launches at cycle L = 2x + d and is free when
pipeline p has no launch at L, L-7 or L-14, because a fit occupies each
loop stage at three cycles 7 apart. Offset 2 of one capture and offset 0 of
the next fall on the same cycle.

A fit writes its tower term at the end of cycle L+18, or of L+19 when L is
odd, so every fit launched at its capture writes by the end of cycle
2x+20. That edge is fit phase 1 of core crossing c+15, the last write that
reaches the merge of window c+2. The fit finishes (t4) at the end of cycle
L+22, or of L+21 when L is odd.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Condition
     - Tower contribution
     - Counted in
   * - fitted in time
     - a slot is free, every row valid and every A above zero
     - sat20(A3) in window c+2+min((k3+32)>>6, 3)
     - ``FIT_LAUNCHED``
   * - ended early
     - a slot is free, an invalid row or an A of zero or less
     - 524,287 in window c+3, word forced to 4095
     - ``FIT_LAUNCHED``, ``FIT_UNFITTED``
   * - not fitted
     - N below 3, or ``FIT_CTRL`` bit 0 clear
     - 524,287 in window c+3, word forced to 4095
     - ``FIT_UNFITTED``
   * - deferred
     - no free slot, fewer than 8 requests queued
     - 524,287 in window c+3, word forced to 4095
     - ``FIT_DEFERRED``
   * - dropped
     - no free slot and the queue full, or the channel blocked
     - 524,287 in window c+3, word forced to 4095
     - ``FIT_DROPPED``

A deferred request keeps its operands in the channel's record and launches
at a later capture, in a slot left free by that capture's own requests.
The channel is blocked while its request is queued, and for the capture
after the queued request took an offset 2 slot, because that launch reads
the record one crossing late. A new request of a blocked channel with N of
at least 3 is dropped. The fit of a deferred request never reaches a
tower. Its A3, t4 and success go to the late-fit table, a ring of 8 entries
written in the order the fits finish, with the earlier launch and then
pipeline 0 first among fits that finish on the same edge.
``FIT_LAST_ENERGY`` and ``FIT_LAST_TIME`` hold the newest successful fit in
time of each channel, in the same order.

Tower sums
~~~~~~~~~~

A window that holds a clipped sample contributes none of its own filter
amplitude. The tower of window w is the sum of the filter amplitudes of
its unclipped windows and of every fit contribution aimed at window w of
one of its channels. It is then rounded, shifted and clamped as before.
A tower that received 524,287 is forced to 4095. The tower flag is set as
before, and always where a fit contribution lands, because windows c+2 to
c+5 all hold sample c. Every other window of a clipped run carries zero
with the flag.

Two requests of one channel can aim at the same window, so a tower window
can receive more than six fit contributions, and eight results of 524,287
exceed the 23-bit signed tower sum of the design manual. The model adds
without a width limit, and no case puts more than six fit contributions
into one tower window.

Resets
~~~~~~

The vectors of a case have no resets. For the test of ``fit_rst`` alone,
the model takes a range of core crossings in which ``fit_rst`` is asserted
(``--fit-reset FIRST,LAST`` of the vector writer) and applies the template
fit manual, section "Resets". Core crossing w+14 takes the fit total of
window w, so a tower term whose window w has w+14 after FIRST is lost, and
its window carries zero with the clipped flag. A fit that finishes at or
after the fit phase 1 edge of FIRST reaches neither the late-fit table nor
``FIT_LAST_*``. The marks of requests that were not fitted, deferred or
dropped are kept. The deferred queue is emptied and the pipelines start
free. A request captured within the range counts as launched (N of at
least 3) or not fitted and contributes no term. The reset test keeps its
range away from such requests, because the request side sees ``fit_rst``
three ``core_clk`` cycles late.

Time, quality and event records
-------------------------------

On an accept, the time, the quality sum and the event record of every
channel are formed from the accepted window (samples y, own gains, A, peak
gain, bank and flags). The RTL of this unit is built to these rules.

The time term uses b weights, stored like a and p per channel, peak gain,
own gain and position, as 18-bit signed values scaled by
``2^SHIFT_B[peak gain]``:

``SB = Σ b_i·y_i`` and ``B = sat28(round(SB >>> SHIFT_B[g]))``

B is in energy units times 1/64 crossing. The b weights are the second row
of the filter solution (see Filter weights), divided by 25/64 ns. The
shifts follow the rule of the amplitude shifts and come out at 7, 6 and 4
for high, medium and low peak gain.

The time ``t = -B/A`` is formed only for A > 0, by the reciprocal of the
template fit:

``t = sat16(round(-B · R[j] >>> (17 + e - 4)))``

with e and j taken from A as in the fit. t is in units of 1/1024 crossing
(24.4 ps) and counts positive for a late pulse. It is valid if A > 0 and
the result was not saturated. For A ≤ 0, t is 0 and not valid; a
saturated result is sent saturated and not valid.

The quality sum is the residual form of equation (7) of "Structure and
operation algorithm of the data collection module of the Super c-tau
factory electromagnetic calorimeter", section 3, in counts of each sample's
own gain:

``r_i = sat16(y_i - round(g_i·A >>> 16) - round(g'_i·B >>> 22))``

``Q = min(Σ r_i², 2^32 - 1)``

where ``g_i = round(f_i · G(c, g_i) · 2^16)`` and
``g'_i = round(f'_i · 25/64 · G(c, g_i) · 2^22)`` are 18-bit signed values
for an in-time pulse, stored per channel, own gain and position (the same
for every peak gain). The pedestal term of equation (7) is left out,
because the normalizer has already subtracted the stored pedestal and the
six products it would need are not in the budget. A baseline shift
therefore raises Q.

The quality flag is set when

``Q > α(c, g) + round(β(c, g) · a² >>> 24)``, with
``a = min(|A| >>> s_g, 8191)`` and s_g = 0, 3 and 7 for high, medium and
low peak gain.

α is 24 bits and β 18 bits, both unsigned, per channel and peak gain, and
α also per bank half. The model sets α to nine times the expected noise
sum of six samples (electronic noise at the peak gain and the pileup of the
half's bin), in counts of the next finer gain, because the samples beside
a peak can be one gain finer. It sets β so that β·A² is the Q of a pulse
whose shape departs by 1% rms.

A channel is kept when A exceeds its 20-bit threshold (100 units in the
model) or its window is clipped. A clipped window carries the fitted
energy with the fitted and time-valid flags if the fit assigned its energy
to this window, zero if the fit chose another window of the run, and
524,287 if no fit result was in time. Its Q is not formed, and its time is
t4 measured from the window's reference crossing.

An event is a 16-byte header and one 8-byte record per kept channel in
ascending channel order. Every field is big-endian.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 3
     - trigger number, counting accepts from 0
   * - 4 to 11
     - timestamp, the input crossing count of the window's reference
       crossing
   * - 12 to 14
     - channel mask, bit c for channel c (channel 0 in the last bit of
       byte 14)
   * - 15
     - status

.. list-table::
   :header-rows: 1

   * - Status bit
     - Meaning
   * - 0
     - derandomizer overflow, the event is sent as a header with an empty
       mask and status bits 1 to 4 zero
   * - 1
     - bank half of the window
   * - 2
     - a window of the event is in error
   * - 3
     - a window of the event is clipped
   * - 4
     - a clipped window carries 524,287 because no fit result was in time
   * - 5
     - the bunch clock was lost since the previous event
   * - 6, 7
     - zero

.. list-table::
   :header-rows: 1

   * - Record bits
     - Field
   * - 63 to 59
     - channel
   * - 58, 57
     - peak gain
   * - 56
     - quality flag
   * - 55
     - clipped
   * - 54
     - error
   * - 53
     - fitted (A and t from the template fit)
   * - 52
     - time valid
   * - 51 to 36
     - t, signed, 1/1024 crossing
   * - 35 to 16
     - A, signed, energy units
   * - 15 to 0
     - Q, saturated to 65,535

The record's bit 63 is the first bit of its first byte.

Test vectors
------------

A case file in ``tests/cases/`` is the source of a vector folder. The
folder is generated by

``python3 -m model.calo.vectors --case tests/cases/NAME.yaml --out build/vectors/NAME``

in the format of the verification manual, section "Test vectors". Every
number, including the values in ``meta.txt``, is hexadecimal. The command
``python3 -m model.calo.vectors --check build/vectors/NAME`` reads a folder
back, reruns the data path from ``regs.txt``, ``events.txt`` and
``input.txt`` alone, and counts the lines of ``towers.txt`` and
``channels.txt`` that differ. ``make vectors`` builds every case into
``$(BUILD)/vectors`` and checks it.

``regs.txt`` writes ``ORBIT_LENGTH``, ``BCID_OFFSET``, ``TRIGGER_PHASE``
(1), the 72 pedestals, ``SHIFT_A``, ``SHIFT_P``, ``TOWER_SHIFT``, the
pattern of one orbit, ``BANK_REQUEST``, the 72 values of ``FIT_KAPPA``
(``round(1024 / G(c, g))`` of the calibration), ``FIT_CTRL`` (1 unless the
case sets ``fit_enable: 0``) and then, for both banks, all 27 entries of
each of the 48 coefficient RAMs as ``COEF_STAGE_A``, ``COEF_STAGE_P`` and
``COEF`` (data 0).

``fit.txt`` holds one ``ADDR DATA`` line per fit register that a testbench
reads after the run, in address order: ``FIT_CTRL``, the four counters,
``FIT_LATE_NEXT``, ``FIT_LAST_ENERGY`` and ``FIT_LAST_TIME`` of every
channel (zero for a channel without a fit in time) and the 16 words of
``FIT_LATE``. The crossing label in ``FIT_LAST_TIME`` and ``FIT_LATE`` is
the input crossing of the case, so a testbench adds the board's crossing
count at input crossing 0. A folder written with ``--fit-reset`` has a line
``fit_reset=FIRST,LAST`` in ``meta.txt``.

.. list-table::
   :header-rows: 1

   * - Case
     - Crossings
     - Orbit
     - Contents
   * - ``smoke``
     - 288
     - 96
     - random pulses from 50 to 250,000 units at every gain, pileup bin 1,
       three trains per orbit, random L1A
   * - ``dr1_gain_sweep``
     - 512
     - 64
     - channel 9 swept from 1,000 to 250,000 units through both switch
       points, pulses 32 filled crossings apart so that the undershoot of
       one has ended before the next, pileup bin 0
   * - ``dr7_full_rate``
     - 256
     - 128
     - every lane carries its channel in the low five code bits and a
       bit-reversed crossing count above them, gains rotating every 8
       crossings
   * - ``dr10_bin_change``
     - 384
     - 128
     - ``BANK_REQUEST`` written at crossings 30 and 222, in the middle of
       trains, bank 1 holding bin 3 at 1.5 times the energy scale, one
       pulse in every filled crossing on channels 0, 7, 14 and 21 in turn,
       ``BCID_OFFSET`` 2
   * - ``clipped``
     - 192
     - 64
     - low-gain pulses from 0.9 to 3 times the clip energy, one crossing with
       four of them in different towers
   * - ``lane_errors``
     - 192
     - 64
     - random pulses and five illegal gain codes, two on consecutive
       crossings of one lane
   * - ``dr2_clip_tower``
     - 256
     - 64
     - one, two and six clipped channels in tower 0 with five clean
       samples, the same with three (an illegal gain code four crossings
       before the clip), one request with two, and twelve channels clipped
       in crossing 230, six of them deferred
   * - ``dr18_fit_overlap``
     - 256
     - 64
     - channels 0 to 5 clipped in crossing 40 and channel 6 in 41 with
       three clean samples, six and six in crossings 76 and 77, twelve and
       twelve in crossings 140 and 141 (six dropped with the queue full),
       twelve and four in crossings 200 and 201, and channel 11 again in
       207 while still queued (dropped) beside channel 16 (deferred)

Statistics
----------

``python3 -m model.calo.stats`` judges the two results in every luminosity
bin and exits with 1 if any judged row misses. Both results use isolated
pulses peaking on position 2 of a window, with the pileup of the bin from
every crossing whose deposit reaches the samples, electronic noise and the
front-end gain selection.

Energy resolution. The pulses are in time, with energies log-uniform from
10 units to 0.95 of the channel's clip energy. The fixed-point energy is the
A of the bit-exact data path. The double-precision energy applies the
unquantized coefficients of the same bank to the same y values, without
rounding or saturation. The resolution σ is the standard deviation of the
energy minus the true energy, taken separately for each peak gain. The
result is met when ``σ_fixed / σ_double < 1.02`` for every bin and every
peak gain. Clipped windows are left out.

Clipped pulses. The judged energies run from the channel's clip energy to
524,287 units. The fitted energy is reported in the 20-bit A of the towers
and the event record, whose top is 524,287, so a pulse above that cannot
be reported whatever the fit does, and the clip energy (290,700 to 327,400
units) is where the fit takes over from the filter. The energies are
uniform over that range, which is 1.60 to 1.80 times the clip energy at
the top, and the delays are uniform within ±5 ns. Each pulse is generated
with the samples of crossings -6 to 5 around its window. It is fitted three
times, with the last 3, 4 and 5 clean samples before its first clipped
sample, as if an earlier clipped run or error sample had cut the history.
The error is the fitted energy over the true energy, minus 1, and its root
mean square includes any bias. The result is met when that rms is below
0.02 in every bin for each clean-sample count, and when every such pulse is
fitted. Rows are also shown by the number of the fitted samples that lie
on the rise (noiseless pulse at least 1% of its peak), and each of those
rows must also stay below 0.02. The same fit is run from the clip energy to
five times it, beyond the range of A. That range is shown but not judged,
and its misses are listed.

Within the judged range the first clipped sample is the peak sample or the
one before it. A pulse up to about 1.22 times the clip energy (1.13 to 1.35
with the delay) keeps three rising samples before its clip, at 0.82, 0.37
and 0.04 of the peak. Above that it keeps two, at 0.37 and 0.04, with the
pulse start and the baseline before them. Above 2.72 times the clip energy
only one rising sample is left and the fit gives up.

The deciding run used the default sizes (200,000 windows and 20,000
clipped pulses per bin, seed 2024) and is recorded in
``runs/model-statistics.md``. The rms of the clipped pulses is the same for
3, 4 and 5 clean samples, so one column stands for all three.

.. list-table::
   :header-rows: 1

   * - Bin
     - σ ratio high
     - σ ratio medium
     - σ ratio low
     - Clipped rms, 3 rising
     - Clipped rms, 2 rising
     - Clipped rms, all
   * - 0
     - 1.00056
     - 1.00010
     - 1.00001
     - 0.067%
     - 0.126%
     - 0.111%
   * - 1
     - 1.00020
     - 1.00011
     - 1.00000
     - 0.068%
     - 0.131%
     - 0.114%
   * - 2
     - 1.00007
     - 1.00005
     - 1.00001
     - 0.068%
     - 0.151%
     - 0.130%
   * - 3
     - 1.00001
     - 1.00002
     - 1.00003
     - 0.070%
     - 0.208%
     - 0.175%

Every judged row passes and every judged pulse was fitted. In the
extended range 55.3% to 56.4% of the pulses are not fitted in every bin. These
are the pulses above 2.72 times the clip energy, with one rising sample.
The fitted ones stay below 0.19% rms.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make model-test``
     - unit tests in ``tests/model``, part of ``make test``
   * - ``make vectors``
     - every case into ``$(BUILD)/vectors/NAME``, each checked by rerun
   * - ``make model-stats``
     - the full statistics judge, figures in ``$(BUILD)/model/statistics.json``
   * - ``make model-tables``
     - weight library, bin thresholds, fit tables and time and quality
       tables in ``$(BUILD)/model/tables``
   * - ``make model-stats-bins``
     - statistic on empty crossings, thresholds, bin ladder loss and
       resolution with the tracker's choice, figures in
       ``$(BUILD)/model/bin_statistics.json`` (seed 2024, about 2 minutes)
   * - ``make bin-vectors``
     - input, expected periods, settings and library image of the bin
       testbench in ``$(BUILD)/bins/vectors``
   * - ``make fit-tables``
     - the power-up contents of the fit tables, ``rtl/fit/*.mem``, from
       ``python3 -m model.calo.fit_rom``. ``make fit-tables-check`` (in
       ``make test``) fails when the committed files differ from a fresh
       generation.
