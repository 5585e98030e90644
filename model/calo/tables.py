import argparse
import os
import sys

import numpy as np

from . import events, fit, frontend, weights


def _write(path, header, rows):
    with open(path, "w") as out:
        out.write("# " + header + "\n")
        for row in rows:
            out.write(" ".join(str(int(v)) if isinstance(v, (int, np.integer)) else f"{v:.9g}" for v in row) + "\n")


def write(folder):
    os.makedirs(folder, exist_ok=True)
    calibration = frontend.Calibration()

    # weight library, one line per bin, channel, peak gain, own gain
    rows = []
    for bin_index in range(len(frontend.PILEUP_RATE)):
        a, b, p = weights.bank_weights(calibration, bin_index)
        for channel in range(frontend.CHANNELS):
            for peak_gain in range(3):
                for own_gain in range(peak_gain + 1):
                    rows.append([bin_index, channel, peak_gain, own_gain, *a[channel, peak_gain, own_gain],
                                 *b[channel, peak_gain, own_gain], *p[channel, peak_gain, own_gain]])
    _write(os.path.join(folder, "weights.txt"), "bin channel peak_gain own_gain a0..a5 b0..b5 p0..p5 (double)", rows)

    thresholds, expected = weights.bin_thresholds()
    rho = weights.autocorrelation_shape()
    _write(os.path.join(folder, "bins.txt"), "bin pileup_rate expected_statistic threshold_to_next",
           [[b, frontend.PILEUP_RATE[b], expected[b], thresholds[b] if b < len(thresholds) else 0.0] for b in range(len(expected))])
    _write(os.path.join(folder, "autocorrelation.txt"), "lag shape_autocorrelation", [[lag, rho[lag]] for lag in range(len(rho))])

    tables = fit.Tables(calibration)
    rows = []
    for clean in range(fit.MIN_CLEAN, fit.MAX_CLEAN + 1):
        for row in range(fit.STEPS):
            rows.append([clean, row, int(tables.valid[clean][row]), *tables.exponents[clean][row],
                         *tables.weights[clean][row, 0], *tables.weights[clean][row, 1]])
    _write(os.path.join(folder, "fit_weights.txt"), "clean row valid exponent_a exponent_b wa.. wb.. (oldest sample first)", rows)
    _write(os.path.join(folder, "fit_start.txt"), "address start_row", [[a, r] for a, r in enumerate(tables.start)])
    _write(os.path.join(folder, "fit_reciprocal.txt"), "index reciprocal", [[i, r] for i, r in enumerate(tables.reciprocal)])
    _write(os.path.join(folder, "fit_kappa.txt"), "channel kappa_high kappa_medium kappa_low",
           [[c, *tables.kappa[c]] for c in range(frontend.CHANNELS)])

    quality = events.TimeQuality(calibration, range(len(frontend.PILEUP_RATE)))
    rows = []
    for bin_index in range(len(frontend.PILEUP_RATE)):
        for channel in range(frontend.CHANNELS):
            for peak_gain in range(3):
                for own_gain in range(peak_gain + 1):
                    rows.append([bin_index, channel, peak_gain, own_gain, *quality.b[bin_index][channel, peak_gain, own_gain]])
    _write(os.path.join(folder, "time_b.txt"), "bin channel peak_gain own_gain b0..b5 (shift_b " +
           " ".join(str(int(v)) for v in quality.shift_b) + ")", rows)
    _write(os.path.join(folder, "quality_g.txt"), "channel own_gain g0..g5 h0..h5",
           [[c, g, *quality.g[c, g], *quality.h[c, g]] for c in range(frontend.CHANNELS) for g in range(3)])
    _write(os.path.join(folder, "quality_limit.txt"), "bin channel peak_gain alpha beta",
           [[b, c, g, quality.alpha[b, c, g], quality.beta[c, g]] for b in range(len(frontend.PILEUP_RATE))
            for c in range(frontend.CHANNELS) for g in range(3)])


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.calo.tables")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    write(args.out)
    print(f"{args.out}: tables written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
