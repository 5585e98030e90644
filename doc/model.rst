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
-0.294 at 361 ns after the peak and has decayed below 10⁻⁴ of the peak 28
crossings after it. The sum of its samples over one pulse is close to zero,
so pileup shifts the baseline very little.

The sample of window position i is taken at ``(i - 2) · 25 ns - d`` from the
peak of a pulse in the reference crossing that is delayed by d. An in-time
pulse (d = 0) has its peak exactly on position 2, and its window reads
0.368, 0.819, 1, 0.857, 0.558 and 0.258. The samples one, two and three
crossings before the peak read 0.819, 0.368 and 0.040, and the sample four
crossings before it falls 0.3 ns ahead of the pulse start.

The shaping was chosen for the template fit, which may use only the clean
samples ahead of the first clipped one. With a peaking time near 100 ns, a
pulse whose peak sample clips still has three samples on its rise. The
fifth order keeps the rise free of a long foot and holds the undershoot at
-0.294, so that the 1000-count pedestal keeps the undershoot of any
unclipped low-gain pulse above code 0 (0.294 × 3095 = 911 counts). A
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
     - Statistic threshold to the next bin
   * - 0
     - 0.02
     - 16
     - 35.8
   * - 1
     - 0.1
     - 80
     - 160
   * - 2
     - 0.4
     - 320
     - 640
   * - 3
     - 1.6
     - 1280
     -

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
thresholds in the table above are the geometric means of adjacent bins.
These values assume pileup in every crossing. On the empty crossings
where the tracker measures, part of the pileup has decayed, and the
selector must scale its thresholds to the bunch pattern.

Bit-exact data path
-------------------

The data path model reads its configuration only from register writes,
exactly as the board receives them, and runs crossing by crossing. The
design manual leaves four points open, which the model settles as follows:

* A window whose six samples are all in error takes position 0 as its peak,
  with peak gain high. Its A and P are zero because every y is zero.
* Frame bit 5 (link error) is set when any of the 24 windows of the crossing
  is in error, so one illegal gain code sets it for six crossings. The links
  are assumed aligned and free of frame errors throughout a case.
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

The template fit recovers a pulse whose peak clipped in low gain. It runs on
the window of the pulse's reference crossing and uses every clean
(unclipped) sample of it. The clipped samples must form one run that covers
position 2 and leaves at least three clean samples. With this shape only
the sample at position 1 lies on the rising edge, and the sample at
position 0 precedes the pulse, so the falling-edge samples are needed to
separate amplitude and time. The fit solves ``u = A·f(t) + B·f'(t)`` with
the pedestal fixed, where u is the clean samples converted to energy units.
It then moves the time by ``Δt = -B/A`` and repeats, three times in all. The
amplitude of the third solution is the fitted energy.

Each iteration looks up f, f' and the inverse normal matrix at the table
step nearest to the current time and at the clean set. It forms
``Σ f·u`` and ``Σ f'·u``, multiplies them by the inverse matrix, and divides
B by A through a normalized reciprocal table and a multiply. The new time is
the table step's time plus Δt. A pulse can arrive several nanoseconds off
its nominal phase, and three iterations from zero do not converge that
far. The fit therefore starts from the step whose tabulated ratio of two
clean samples matches the measured ratio. The pair is chosen per clean
set, as the pair whose ratio changes monotonically over ±7.8 ns. Clean set
{0, 1, 5} has no such pair and starts from zero.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - time step
     - 25/64 ns, steps -32 to +32
   * - time register
     - steps with 8 fraction bits
   * - clean samples u
     - energy units with 2 fraction bits, from ``y · κ(c, g) >>> 8``
   * - κ(c, g)
     - round(1024 / G(c, g)), unsigned, at most 17 bits
   * - f table
     - f · 2^16, 18 bits signed
   * - f' table
     - f' (per step) · 2^22, 18 bits signed
   * - inverse normal matrix
     - four 18-bit mantissas, each with its own exponent
   * - reciprocal
     - 256 entries, round(2^17 / (1 + (i + 0.5)/256))
   * - start ratio
     - ratio · 2^12 per clean set, steps -20 to +20
   * - fitted energy
     - 24 bits signed, saturated to 20 bits where it replaces A

A step at which fewer than two clean samples see the pulse is marked invalid
in the table, and the fit gives up there. The entries of one inverse matrix
span several decades between steps and clean sets, so every entry keeps its
own exponent. With one exponent per entry position, the steps near the
table ends dictate the scale and the well-conditioned matrices lose their
precision.

The RTL does not contain the fit yet. The vectors therefore carry the filter
amplitude of a clipped window, with its tower flag set.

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
pattern of one orbit, ``BANK_REQUEST`` and then, for both banks, all 27
entries of each of the 48 coefficient RAMs as ``COEF_STAGE_A``,
``COEF_STAGE_P`` and ``COEF`` (data 0).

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
       points, pulses 24 crossings apart, pileup bin 0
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

Statistics
----------

``python3 -m model.calo.stats`` judges the two results in every luminosity
bin and exits with 1 if any judged row misses. Both results use isolated
pulses in the reference crossing of a window, with the pileup of the bin
from the 24 crossings before the window to its end, electronic noise and
the front-end gain selection.

Energy resolution. The pulses are in time, with energies log-uniform from
10 units to 0.95 of the channel's clip energy. The fixed-point energy is the
A of the bit-exact data path. The double-precision energy applies the
unquantized coefficients of the same bank to the same y values, without
rounding or saturation. The resolution σ is the standard deviation of the
energy minus the true energy, taken separately for each peak gain. The
result is met when ``σ_fixed / σ_double < 1.02`` for every bin and every
peak gain. Clipped windows are left out.

Clipped pulses. The energies are uniform from the channel's clip energy to
524,287 units (the top of the 20-bit A), and the delays are uniform within
±5 ns. Every window with a clipped sample and at least three clean samples
is fitted. The error is the fitted energy over the true energy, minus 1,
and its root mean square includes any bias. The result is met when that rms
is below 0.02 for every bin, for each clean-sample count and for all
together, and when every such window is fitted. The same fit is also run
from the clip energy to five times it, beyond the range of A. That range is
shown but not judged.

The deciding run used the default sizes (200,000 windows and 20,000
clipped pulses per bin, seed 2024) and is recorded in
``runs/model-statistics.md``.

.. list-table::
   :header-rows: 1

   * - Bin
     - σ ratio high
     - σ ratio medium
     - σ ratio low
     - Clipped rms, 5 clean
     - Clipped rms, 4 clean
     - Clipped rms, all
   * - 0
     - 1.00112
     - 1.00009
     - 1.00001
     - 0.051%
     - 0.102%
     - 0.058%
   * - 1
     - 1.00025
     - 1.00019
     - 1.00001
     - 0.050%
     - 0.100%
     - 0.057%
   * - 2
     - 1.00008
     - 1.00001
     - 1.00000
     - 0.051%
     - 0.105%
     - 0.059%
   * - 3
     - 1.00003
     - 1.00001
     - 1.00002
     - 0.057%
     - 0.118%
     - 0.066%

No pulse inside the amplitude range leaves only three clean samples,
because position 4 clips only above 6.25 times the clip energy. In the
extended range the clean set {0, 1, 5} misses, with an rms of 9.2% to 9.9%
in the four bins. Its one informative early sample and its small undershoot
sample do not let three iterations converge.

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
     - weight library, bin thresholds and fit tables in ``$(BUILD)/model/tables``
