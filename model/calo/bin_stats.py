import argparse
import json
import os
import sys
import time

import numpy as np

from . import datapath, frontend, library, pulse, regmap, stats, tracker, weights
from .frontend import CHANNELS, GAINS

PERIOD_BITS = 14
SETTLE_PERIODS = 16
SPREAD_PERIODS = 24
SPACINGS = {2: 16.0, 4: 4.0, 8: 2.0}


def levels(pattern, calibration):
    gain = float(np.sqrt((calibration.gain[:, frontend.HIGH] ** 2).mean()))
    return [tracker.expected_statistic(pattern, rate, gain)[0] for rate in frontend.PILEUP_RATE]


def separation(pattern, calibration, rng, periods=SPREAD_PERIODS):
    """expected and simulated STAT per bin, and the margin of every bin to its thresholds"""
    expected = levels(pattern, calibration)
    up, down = tracker.thresholds(expected)
    rows = []
    for bin_index, rate in enumerate(frontend.PILEUP_RATE):
        values, _ = tracker.simulate(pattern, rate, periods, PERIOD_BITS, calibration, rng)
        sigma = float(values.std())
        row = {"bin": bin_index, "rate": float(rate), "expected": expected[bin_index], "mean": float(values.mean()),
               "sigma": sigma, "low": int(values.min()), "high": int(values.max()), "periods": len(values)}
        # margins in standard deviations of one period, to the threshold that would move the bin away
        row["margin_up"] = float((up[bin_index] - values.mean()) / sigma) if bin_index < 3 else None
        row["margin_down"] = float((values.mean() - down[bin_index - 1]) / sigma) if bin_index > 0 else None
        rows.append(row)
    return rows, up, down


def resolution_loss(calibration, spacing, rates):
    """
    relative increase of the amplitude noise, high gain of a nominal channel, when the weights of the
    nearest bin of a ladder with the given spacing serve the pileup of each rate
    """
    ladder = frontend.PILEUP_RATE[0] * spacing ** np.arange(int(np.ceil(np.log(80.0) / np.log(spacing))) + 1)
    white = (frontend.NOISE_COUNTS[frontend.HIGH] ** 2 + 1.0 / 12.0) * np.eye(6)

    def covariance(rate):
        return white + weights.pileup_covariance(rate)

    def sigma(row, rate):
        return float(np.sqrt(row @ covariance(rate) @ row))

    rows = [weights.optimal_filter(covariance(rate))[0] for rate in ladder]
    losses = []
    for rate in rates:
        # the bin whose statistic lies nearest on a log scale, as the thresholds choose
        nearest = int(np.argmin(np.abs(np.log(ladder / rate))))
        best = sigma(weights.optimal_filter(covariance(rate))[0], rate)
        losses.append(sigma(rows[nearest], rate) / best - 1.0)
    return np.array(losses)


def library_registers(lib, bin_index, calibration):
    regs = datapath.RegisterFile()
    regs.pedestal[:, :3] = calibration.pedestal
    regs.shift_a[:3] = lib.shift_a
    regs.shift_p[:3] = lib.shift_p
    for engine in range(regmap.ENGINES):
        for slot in range(regmap.SLOTS):
            channel = regmap.SLOTS * engine + slot
            for peak_gain in range(GAINS):
                for own_gain in range(GAINS):
                    entry = regmap.coef_entry(0, slot, peak_gain, own_gain)
                    regs.coef_a[engine, :, entry] = lib.a[bin_index][channel, peak_gain, own_gain]
                    regs.coef_p[engine, :, entry] = lib.p[bin_index][channel, peak_gain, own_gain]
    return regs


def pulse_windows(calibration, rate, count, rng):
    """in-time pulses with the pileup of `rate` in every crossing, as the statistics judge makes them"""
    channels = rng.integers(0, CHANNELS, count)
    top = np.array([0.95 * calibration.clip_energy(c) for c in channels])
    energies = np.exp(rng.uniform(np.log(stats.ENERGY_LOW), np.log(top)))
    positions = np.arange(6)
    offsets = np.arange(-pulse.KERNEL_LAST, 5 - pulse.KERNEL_FIRST + 1)
    response = pulse.shape((positions[None, :] - offsets[:, None]) * pulse.CROSSING_NS)
    signal = frontend.pileup((count, len(offsets)), rate, rng) @ response
    signal += energies[:, None] * pulse.shape((positions[None, :] - 2) * pulse.CROSSING_NS)
    gain, code = frontend.digitize(signal, np.broadcast_to(channels[:, None], signal.shape), calibration, rng)
    return frontend.word(gain, code), channels, energies


def chosen_bin(pattern, rate, calibration, up, down, rng):
    t = tracker.Tracker()
    t.period = PERIOD_BITS
    t.up = [int(v) for v in up]
    t.down = [int(v) for v in down]
    empty = int((np.asarray(pattern) == 0).sum())
    crossings = int(np.ceil((SETTLE_PERIODS + 0.5) * (1 << PERIOD_BITS) / 3.0 * len(pattern) / empty))
    words = tracker.stream(pattern, np.full(crossings, rate), crossings, calibration, rng)
    bcr = (np.arange(crossings) % len(pattern) == 0).astype(np.int64)
    tracker.run(words, bcr, tracker.registers(calibration, pattern), t)
    return t.chosen, [h["chosen"] for h in t.history]


def resolution(calibration, lib, rates, up, down, pattern, count, rng):
    """per rate: the tracker's bin, fixed point against double with its weights, and every fixed bin"""
    registers = [library_registers(lib, b, calibration) for b in range(tracker.BINS)]
    rows = []
    for rate in rates:
        chosen, history = chosen_bin(pattern, rate, calibration, up, down, rng)
        words, channels, energies = pulse_windows(calibration, rate, count, rng)
        banks = np.zeros(count, dtype=np.int64)
        results = [datapath.filter_windows(words, channels, banks, regs) for regs in registers]
        usable = ~results[0]["clipped"] & ~results[0]["error"]
        peak_gain = results[0]["peak_gain"]
        for gain in range(GAINS):
            chosen_windows = usable & (peak_gain == gain)
            truth = energies[chosen_windows]
            fixed = [float(np.std(r["A"][chosen_windows] - truth)) for r in results]
            result = results[chosen]
            taps = lib.a_double[chosen][channels[:, None], peak_gain[:, None], result["own"], np.arange(6)[None, :]]
            double = (taps * result["y"]).sum(axis=1)[chosen_windows]
            sigma_double = float(np.std(double - truth))
            rows.append({
                "rate": float(rate), "chosen": chosen, "history": history, "peak_gain": gain,
                "windows": int(chosen_windows.sum()), "sigma_fixed": fixed[chosen], "sigma_double": sigma_double,
                "ratio": fixed[chosen] / sigma_double, "fixed_bins": fixed,
                "pass": bool(fixed[chosen] / sigma_double < stats.RESOLUTION_LIMIT),
            })
    return rows


def judge(count, seed):
    rng = np.random.default_rng(seed)
    calibration = frontend.Calibration()
    lib = library.Library(calibration)
    nominal = tracker.nominal_pattern()
    report = {"seed": seed, "windows_per_rate": count, "period_bits": PERIOD_BITS}

    report["nominal"], up, down = separation(nominal, calibration, rng)
    report["up"], report["down"] = up.tolist(), down.tolist()
    test_rows, test_up, test_down = separation(tracker.short_pattern(), calibration, rng, periods=8)
    report["test"] = test_rows
    report["test_up"], report["test_down"] = test_up.tolist(), test_down.tolist()

    bins = frontend.PILEUP_RATE
    middles = np.sqrt(bins[:-1] * bins[1:])
    grid = np.geomspace(bins[0], bins[-1], 61)
    report["loss"] = {str(n): {"worst": float(resolution_loss(calibration, spacing, grid).max())}
                      for n, spacing in SPACINGS.items()}
    report["loss_at_middles"] = resolution_loss(calibration, 4.0, middles).tolist()

    rates = sorted(list(bins) + list(middles))
    report["resolution"] = resolution(calibration, lib, rates, up, down, nominal, count, rng)
    expected_bins = {float(r): [b] for b, r in enumerate(bins)}
    expected_bins.update({float(r): [b, b + 1] for b, r in enumerate(middles)})
    report["choice_pass"] = all(row["chosen"] in expected_bins[row["rate"]] for row in report["resolution"])
    report["pass"] = report["choice_pass"] and all(row["pass"] for row in report["resolution"])
    return report


def show(report):
    lines = [f"statistic on empty crossings, nominal orbit, periods of 2^{report['period_bits']} windows",
             "bin  rate   expected       mean    sigma     low    high  margin_up  margin_down"]
    for name in ("nominal", "test"):
        if name == "test":
            lines.append("")
            lines.append(f"test orbit of 100 crossings, periods of 2^{report['period_bits']} windows")
        for r in report[name]:
            up = f"{r['margin_up']:9.1f}" if r["margin_up"] is not None else "        -"
            down = f"{r['margin_down']:11.1f}" if r["margin_down"] is not None else "          -"
            lines.append(f"{r['bin']:>3}  {r['rate']:<5} {r['expected']:>9.1f}  {r['mean']:>9.1f}  {r['sigma']:>7.1f}  "
                         f"{r['low']:>6}  {r['high']:>6}  {up}  {down}")
        key = "" if name == "nominal" else "test_"
        lines.append(f"UP {report[key + 'up']}  DOWN {report[key + 'down']}")
    lines.append("")
    lines.append("bins  spacing  worst loss of amplitude noise, high gain, rates 0.02 to 1.6")
    for n, spacing in SPACINGS.items():
        lines.append(f"{n:>4}  {spacing:>7}  {100 * report['loss'][str(n)]['worst']:.2f}%")
    lines.append("loss at the midpoints of the four bins: " +
                 ", ".join(f"{100 * v:.2f}%" for v in report["loss_at_middles"]))
    lines.append("")
    lines.append("rate    chosen  gain  windows  sigma_fixed  sigma_double  ratio    fixed bin 0..3 sigma          result")
    for r in report["resolution"]:
        fixed = " ".join(f"{v:7.3f}" for v in r["fixed_bins"])
        lines.append(f"{r['rate']:<7.4f} {r['chosen']:>6}  {r['peak_gain']:>4}  {r['windows']:>7}  {r['sigma_fixed']:>11.3f}  "
                     f"{r['sigma_double']:>12.3f}  {r['ratio']:.5f}  {fixed}  {'pass' if r['pass'] else 'MISS'}")
    lines.append("")
    lines.append(f"tracker's choice at every rate: {'pass' if report['choice_pass'] else 'MISS'}")
    lines.append(f"judged (resolution with the tracker's choice, bin choice): {'pass' if report['pass'] else 'MISS'}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.calo.bin_stats")
    parser.add_argument("--windows", type=int, default=200000, help="pulses per rate for the resolution")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--json", help="write the figures to this file")
    args = parser.parse_args(argv)
    start = time.time()
    report = judge(args.windows, args.seed)
    report["seconds"] = round(time.time() - start, 1)
    print(show(report))
    print(f"{report['seconds']} s")
    if args.json:
        os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
        with open(args.json, "w") as out:
            json.dump(report, out, indent=1)
    return 0 if report["pass"] else 1


if __name__ == "__main__":
    sys.exit(main())
