import argparse
import json
import os
import sys
import time

import numpy as np

from . import cases, datapath, fit, frontend, pulse, weights
from .frontend import CHANNELS

RESOLUTION_LIMIT = 1.02
CLIPPED_LIMIT = 0.02
ENERGY_LOW = 10.0
AMP_TOP = (1 << 19) - 1
EXTENDED_MULTIPLE = 5.0
DELAY_NS = 5.0
HISTORY = 6
RISE_LEVEL = 0.01


def sample_histories(calibration, bin_index, energies, channels, delays, rng, first=0, last=5):
    """
    words of window positions first..last for a pulse peaking at position 2 after `delays` ns,
    with the pileup of every crossing whose deposit reaches those positions
    """
    count = len(energies)
    positions = np.arange(first, last + 1)
    deposit_offsets = np.arange(first - pulse.KERNEL_LAST, last - pulse.KERNEL_FIRST + 1)
    response = pulse.shape((positions[None, :] - deposit_offsets[:, None]) * pulse.CROSSING_NS)
    deposits = frontend.pileup((count, len(deposit_offsets)), frontend.PILEUP_RATE[bin_index], rng)
    signal = deposits @ response
    times = (positions[None, :] - 2) * pulse.CROSSING_NS - delays[:, None]
    signal += energies[:, None] * pulse.shape(times)
    gain, code = frontend.digitize(signal, np.broadcast_to(channels[:, None], signal.shape), calibration, rng)
    return frontend.word(gain, code), times


def _bank_registers(calibration, bin_index):
    case = {"orbit": 64, "bcid_offset": 0, "tower_shift": 0, "trains": [], "bank_request": 0,
            "banks": [{"bin": bin_index}, {"bin": bin_index}]}
    coefficients = cases.bank_coefficients(case, calibration)
    regs = datapath.RegisterFile()
    for address, data in cases.register_writes(case, calibration, coefficients):
        regs.write(address, data)
    return regs, coefficients


def resolution(calibration, bin_index, count, rng):
    regs, coefficients = _bank_registers(calibration, bin_index)
    channels = rng.integers(0, CHANNELS, count)
    top = np.array([0.95 * calibration.clip_energy(c) for c in channels])
    energies = np.exp(rng.uniform(np.log(ENERGY_LOW), np.log(top)))
    words, _ = sample_histories(calibration, bin_index, energies, channels, np.zeros(count), rng)
    result = datapath.filter_windows(words, channels, np.zeros(count, dtype=np.int64), regs)

    a_double = coefficients["a_double"][0]
    peak_gain = result["peak_gain"]
    taps = a_double[channels[:, None], peak_gain[:, None], result["own"], np.arange(6)[None, :]]
    double = (taps * result["y"]).sum(axis=1)
    fixed = result["A"].astype(float)

    rows = []
    usable = ~result["clipped"] & ~result["error"]
    for gain in range(3):
        chosen = usable & (peak_gain == gain)
        sigma_fixed = float(np.std(fixed[chosen] - energies[chosen]))
        sigma_double = float(np.std(double[chosen] - energies[chosen]))
        rows.append({
            "bin": bin_index, "peak_gain": gain, "windows": int(chosen.sum()),
            "energy_min": float(energies[chosen].min()), "energy_max": float(energies[chosen].max()),
            "sigma_fixed": sigma_fixed, "sigma_double": sigma_double, "ratio": sigma_fixed / sigma_double,
            "pass": bool(sigma_fixed / sigma_double < RESOLUTION_LIMIT),
        })
    return rows


def _row(range_name, bin_index, clean, rise, values):
    rms = float(np.sqrt(np.mean(values ** 2))) if len(values) else float("nan")
    return {
        "range": range_name, "bin": bin_index, "clean": clean, "rise": rise, "pulses": int(len(values)),
        "mean": float(values.mean()) if len(values) else float("nan"), "rms": rms,
        "pass": bool(len(values) > 0 and rms < CLIPPED_LIMIT),
    }


def clipped(calibration, tables, bin_index, count, rng, extended=False):
    """
    relative energy error of the leading-edge fit. energies run from the low-gain clip point to
    the top of A, or to five times the clip point when extended. every pulse is fitted with its
    last 3, 4 and 5 clean samples before the first clipped one.
    """
    range_name = "extended" if extended else "amplitude"
    regs, _ = _bank_registers(calibration, bin_index)
    channels = rng.integers(0, CHANNELS, count)
    clip = np.array([calibration.clip_energy(c) for c in channels])
    top = clip * EXTENDED_MULTIPLE if extended else np.full(count, float(AMP_TOP))
    energies = rng.uniform(clip, top)
    delays = rng.uniform(-DELAY_NS, DELAY_NS, count)
    words, times = sample_histories(calibration, bin_index, energies, channels, delays, rng, -HISTORY, 5)
    y, own, _, clipped_samples, error = datapath.normalize(words, channels, regs)
    first, clean = fit.leading_edge(clipped_samples, error)
    rising = pulse.shape(times) >= RISE_LEVEL

    rows = []
    for size in range(fit.MIN_CLEAN, fit.MAX_CLEAN + 1):
        chosen = np.flatnonzero((first >= 0) & (clean >= size))
        index = first[chosen, None] + fit.sample_offsets(size)[None, :]
        outcome = fit.fit(np.take_along_axis(y[chosen], index, 1), np.take_along_axis(own[chosen], index, 1),
                          channels[chosen], size, tables)
        rise = np.take_along_axis(rising[chosen], index, 1).sum(axis=1)
        ok = outcome["ok"]
        errors = outcome["energy"] / energies[chosen] - 1.0
        for value in sorted(set(rise[ok].tolist())):
            rows.append(_row(range_name, bin_index, size, value, errors[ok & (rise == value)]))
        total = _row(range_name, bin_index, size, "all", errors[ok])
        total["considered"] = int(len(chosen))
        total["not_fitted"] = int((~ok).sum())
        total["not_fitted_by_rise"] = {int(v): int(((~ok) & (rise == v)).sum()) for v in sorted(set(rise[~ok].tolist()))}
        total["pass"] = total["pass"] and total["not_fitted"] == 0
        rows.append(total)
    return rows


def judge(count, clipped_count, seed):
    rng = np.random.default_rng(seed)
    calibration = frontend.Calibration()
    tables = fit.Tables(calibration)
    report = {"seed": seed, "windows_per_bin": count, "clipped_per_bin": clipped_count, "resolution": [], "clipped": [], "extended": []}
    for bin_index in range(len(frontend.PILEUP_RATE)):
        report["resolution"] += resolution(calibration, bin_index, count, rng)
        report["clipped"] += clipped(calibration, tables, bin_index, clipped_count, rng)
        report["extended"] += clipped(calibration, tables, bin_index, clipped_count, rng, extended=True)
    # the extended range lies above the 20-bit amplitude and is shown, not judged
    report["pass"] = all(r["pass"] for r in report["resolution"] + report["clipped"])
    return report


def show(report):
    lines = ["bin  gain  windows  sigma_fixed  sigma_double  ratio    result"]
    for r in report["resolution"]:
        lines.append(f"{r['bin']:>3}  {r['peak_gain']:>4}  {r['windows']:>7}  {r['sigma_fixed']:>11.3f}  "
                     f"{r['sigma_double']:>12.3f}  {r['ratio']:.5f}  {'pass' if r['pass'] else 'MISS'}")
    lines.append("")
    lines.append("range      bin  clean  rise  pulses  mean_error  rms_error  result")
    for r in report["clipped"] + report["extended"]:
        verdict = "pass" if r["pass"] else "MISS"
        if "considered" in r:
            verdict += f" ({r['not_fitted']} of {r['considered']} not fitted)"
        lines.append(f"{r['range']:<9}  {r['bin']:>3}  {r['clean']:>5}  {str(r['rise']):>4}  {r['pulses']:>6}  "
                     f"{r['mean']:>10.5f}  {r['rms']:>9.5f}  {verdict}")
    lines.append("")
    lines.append(f"judged (resolution, clipped amplitude range): {'pass' if report['pass'] else 'MISS'}")
    lines.append("the extended range lies above the 20-bit amplitude and is not judged")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.calo.stats")
    parser.add_argument("--windows", type=int, default=200000, help="windows per bin for the resolution")
    parser.add_argument("--clipped", type=int, default=20000, help="clipped pulses per bin")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--json", help="write the figures to this file")
    args = parser.parse_args(argv)
    start = time.time()
    report = judge(args.windows, args.clipped, args.seed)
    report["seconds"] = round(time.time() - start, 1)
    print(show(report))
    if args.json:
        os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
        with open(args.json, "w") as out:
            json.dump(report, out, indent=1)
    return 0 if report["pass"] else 1


if __name__ == "__main__":
    sys.exit(main())
