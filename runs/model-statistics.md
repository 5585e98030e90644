# Model statistics

commit: 5362e84 (model and case files as committed there; `make model-stats` rerun on that commit gave the same figures). Rerun on commit fb532ab, which adds the fit schedule, the tracker and the library image to the model: every figure below unchanged, exit 0.

Command, from the top of the checkout:

    make model-stats

which runs `python3 -m model.calo.stats --json build/model/statistics.json` with 200,000 windows and 20,000 clipped pulses per bin, seed 2024. Python 3.11.7, NumPy 2.4.6, PyYAML 6.0.3. The run took 4.4 s and exited with 0. The definitions of both results and the judged energy range are in the model manual, section "Statistics". The range (clip energy to 524,287 units) was written there before this run.

## Result

Energy resolution, fixed point against double precision (lines from the report):

    bin  gain  windows  sigma_fixed  sigma_double  ratio    result
      0     0   110141        7.575         7.570  1.00056  pass
      0     1    44807       17.678        17.676  1.00010  pass
      3     0   110405       54.518        54.518  1.00001  pass
      3     2    44754      149.886       149.882  1.00003  pass

Every one of the twelve bin and gain rows is below 1.0006 against the limit of 1.02.

Clipped pulses, leading-edge fit, energies from the clip point to 524,287 units:

    range      bin  clean  rise  pulses  mean_error  rms_error  result
    amplitude    0      3     2   13433    -0.00003    0.00126  pass
    amplitude    0      3     3    6518    -0.00002    0.00067  pass
    amplitude    0      3   all   19951    -0.00003    0.00111  pass (0 of 19951 not fitted)
    amplitude    3      3     2   13292    -0.00001    0.00208  pass
    amplitude    3      3   all   19925    -0.00001    0.00175  pass (0 of 19925 not fitted)
    amplitude    3      5   all   19925    -0.00001    0.00175  pass (0 of 19925 not fitted)

"clean" is the number of clean samples before the first clipped one that the fit uses, and "rise" the number of those on the pulse's rise. The rows for 4 and 5 clean samples equal those for 3 in every bin, because the extra samples precede the pulse start and carry zero weight. The worst judged row is bin 3 with two rising samples, at 0.208% rms against 2%. Of the 20,000 pulses per bin, 49 to 75 did not clip, because a delayed peak fell between samples. The filter takes those, and they are not counted.

## Leading-edge fit, cause and fix

The fit before this run used every clean sample of the reference window, including those after the clipped run, because the CR-RC² pulse (τ = 15 ns, 29 ns peaking time) had one sample on its rise. A fit that needs the window's last sample starts in crossing j+5 and has 16 `fit_clk` cycles to the merge, against 18 for three dependent iterations, so it missed the tower deadline by 2 cycles (budgets manual, Template fit). The requirement also asks for the leading-edge samples alone.

The pulse is now a CR-RC⁵ response with τ = 21 ns (100.3 ns peaking time). A pulse whose peak sample clips keeps its samples at 0.819, 0.368 and 0.040 of the peak, and the fit uses only the up to five clean samples before the first clipped sample, from the normalizer's history. It reads one row of stored fit weights per iteration. Its start row comes from a 2,048-entry table addressed by bit fields of samples c-1 and c-2, so no divide precedes the first iteration. The start lies within 3.2 ns of the true time for noiseless pulses over the judged range.

A double-precision prototype of the leading-edge fit (noise of 3 × 10⁻⁴ of the clip level, 2,000 pulses) first tried CR-RC⁴ with τ = 22.5 ns (86 ns peaking time). There the sample three crossings before the peak is 0.7% of it, so the pulses above 1.25 times the clip energy, a third of the range, keep one sample above 1% of the peak, and the rms came to 1.9% to 2.9% even from a start within 3 ns of the true time. That shaping was dropped before any run of the model. The pileup kernel grew from 27 to 34 crossings with the longer pulse, and the gain-sweep case now spaces its pulses 32 filled crossings apart, because the undershoot lasts about 28 crossings.

| Quantity | Before (CR-RC², whole window) | After (CR-RC⁵, leading edge) |
|---|---|---|
| worst σ ratio, 12 bin and gain rows | 1.00112 | 1.00056 |
| clipped rms, all pulses, bins 0 to 3 | 0.058% to 0.066% | 0.111% to 0.175% |
| clipped rms, worst judged row | 0.118% (4 clean) | 0.208% (2 rising) |
| judged pulses not fitted | 0 | 0 |
| fit inputs | clean samples of the whole window | clean samples before the first clipped one |
| fit start | ratio search with a divide | table addressed by operand bits |
| fit finishes | 2 `fit_clk` cycles after the merge | within the 20 cycles of the budget |

## Misses and open points

- Extended range (clip energy to five times it, above the 20-bit amplitude and not judged): 11,170, 11,051, 11,265 and 11,096 of about 20,000 pulses in bins 0 to 3 are not fitted. These are the pulses above 2.72 times the clip energy, where only one clean sample lies on the rise and every weights row is invalid. The fitted ones reach 0.114% to 0.178% rms.
- Pulses above about 1.22 times the clip energy keep two rising samples, not three. They pass at 0.126% to 0.208% rms, and the rows for three rising samples pass at 0.067% to 0.070%.
- The resolution runs use in-time pulses only. Off-phase pulses are exercised only by the clipped-pulse runs.
- Time, quality and event records are modelled bit-exactly and unit-tested, but no vector file carries them.

# Luminosity bins and the tracker's choice

Command, from the top of the checkout:

    make model-stats-bins

which runs `python3 -m model.calo.bin_stats --json build/model/bin_statistics.json` with seed 2024, periods of 2^14 windows and 200,000 pulses per rate. It ran on commit 6e07cfa with the tracker, library and bin statistics modules of this change added, took 105 s and exited with 0, and again on commit fb532ab, where they are committed, with the same figures in 106 s. `make model-stats` was rerun on the same tree, took 4.3 s, exited with 0 and gave every figure of the section above unchanged (worst σ ratio 1.00056, worst clipped row 0.208%).

## Result

The statistic on empty crossings of the nominal 3,564-crossing orbit, 24 periods per bin (lines from the report):

    bin  rate   expected       mean    sigma     low    high  margin_up  margin_down
      0  0.02       58.3       57.3      4.7      50      75       27.4            -
      1  0.1       370.5      368.3     10.2     345     388       88.5         24.6
      2  0.4      2669.0     2688.0     52.4    2546    2755      178.1         36.4
      3  1.6     29668.3    29793.8    265.0   29159   30207          -         87.6
    UP [185, 1273, 12024]  DOWN [117, 777, 6585]

Resolution with the tracker's choice, high gain (the full table has every gain and the three midpoint rates):

    rate    chosen  gain  windows  sigma_fixed  sigma_double  ratio    fixed bin 0..3 sigma          result
    0.0200       0     0   109676        7.557         7.552  1.00074    7.557   7.860   8.348   9.162  pass
    0.1000       1     0   109897       14.661        14.658  1.00020   15.088  14.661  14.806  15.235  pass
    0.4000       2     0   109844       27.803        27.803  1.00002   29.375  27.983  27.803  27.943  pass
    1.6000       3     0   110192       54.602        54.601  1.00002   58.301  55.346  54.737  54.602  pass

The tracker chose the bin of each of the four rates and the lower neighbour at each midpoint. All 21 rows of rate and gain are within 1.00074 of double precision against the limit of 1.02, with the weights taken from the library image and the shifts that the four bins share.

## Thresholds, cause and fix

The thresholds in the model manual were the geometric means of ν·E[e²] for adjacent bins, 35.8, 160 and 640 counts², which assume pileup in every crossing. The tracker measures only where the reference crossing is empty. There part of the pileup has decayed, and because its products are not corrected for the mean, the square of the baseline shift after a train enters as well. On the nominal orbit the expected statistic of bin 3 is 1.45 times the stationary value and that of bin 0 0.23 times. With the old thresholds bin 1 would have read as bin 0, and bin 2 would have sat 4% above its threshold.

The expected statistic is now computed from the pattern, with the covariance and the baseline term summed over the filled crossings that reach each empty window, and it agrees with the simulated tracker within 2% in every bin. The thresholds lie around the geometric means of these levels with a hysteresis band of a quarter of the log spacing each way.

| Quantity | Before | After |
|---|---|---|
| basis of the thresholds | pileup in every crossing | empty crossings of the pattern in use |
| statistic, bin 0 to 3 (in STAT units, 16 per count²) | 256, 1,280, 5,120, 20,480 | 58, 371, 2,669, 29,668 on the nominal orbit |
| thresholds up | 573, 2,560, 10,240 | 185, 1,273, 12,024 |
| thresholds down | same as up | 117, 777, 6,585 |
| smallest margin, σ of one period | not simulated | 24.6 (bin 1 to its down threshold) |
| resolution with the tracker's choice | not run | worst ratio 1.00074 |

## Misses and open points

- Every tracker run uses a steady deposit rate. A rate that changes within a period, a pattern change and a loss reset in mid-period were not simulated.
- The nominal orbit only resembles a standard filling scheme. A host must compute its thresholds for the real pattern (`tracker.expected_statistic`).
- The test orbit of the bin testbench uses periods of 2^7 windows, where one period spreads by about 14%, so its bin choice in that testbench rests on the wide spacing of the levels, not on these margins.
- α of the quality limit does not fit the 18-bit signed library word of the interface manual. The image stores bits 23:16 in its second word.
