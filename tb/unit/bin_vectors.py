#!/usr/bin/env python3
"""Input, expected tracker periods and weight library for bin_core_tb."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..")))

from model.calo import frontend, library, tracker  # noqa: E402

CROSSINGS = 40000
SEED = 31
PERIOD_BITS = 7
DWELL = 3
GUARD = 150
LEVEL_BIN = 2
OTHER_GAIN_RATE = 0.001
ERROR_RATE = 0.0003

# loss reset over crossings LOSS_FROM to LOSS_TO - 1, in a train so that no visit is cut, and a BCR
# in the crossing after it
LOSS_FROM = 24008
LOSS_TO = 24014


def gain_codes(words, calibration, rng):
    """
    single medium- and low-gain samples near the pedestal, so that windows address every own-gain
    entry without a pulse, whose undershoot would swamp the statistic
    """
    for gain, rate in ((frontend.MEDIUM, OTHER_GAIN_RATE), (frontend.LOW, OTHER_GAIN_RATE)):
        chosen = rng.random(words.shape) < rate
        channels = np.nonzero(chosen)[1]
        codes = calibration.pedestal[channels, gain] + rng.integers(-40, 300, len(channels))
        words[chosen] = (gain << 12) | codes
    errors = rng.random(words.shape) < ERROR_RATE
    words[errors] = (frontend.ILLEGAL << 12) | rng.integers(0, 4096, int(errors.sum()))


def build(folder):
    os.makedirs(folder, exist_ok=True)
    calibration = frontend.Calibration()
    rng = np.random.default_rng(SEED)
    pattern = tracker.short_pattern()
    rate = frontend.PILEUP_RATE[LEVEL_BIN]

    words = tracker.stream(pattern, np.full(CROSSINGS, rate), CROSSINGS, calibration, rng)
    gain_codes(words, calibration, rng)
    bcr = (np.arange(CROSSINGS) % len(pattern) == 0).astype(np.int64)
    bcr[LOSS_TO + 1] = 1

    model = tracker.Tracker()
    model.period = PERIOD_BITS
    tracker.run(words, bcr, tracker.registers(calibration, pattern), model, losses=[(LOSS_FROM - 8, LOSS_TO)])

    # the statistic of a period is formed in the 2^7 + 66 cycles after it ends and a loss reset drops it
    late = [row["crossing"] for row in model.history if LOSS_FROM - 40 <= row["crossing"] < LOSS_FROM]
    if late:
        raise SystemExit(f"a period ends at window {late[0]}, too close to the loss reset at {LOSS_FROM}")

    gain = float(np.sqrt((calibration.gain[:, frontend.HIGH] ** 2).mean()))
    levels = [tracker.expected_statistic(pattern, r, gain)[0] for r in frontend.PILEUP_RATE]
    up, down = tracker.thresholds(levels)
    lib = library.Library(calibration)
    library.write_memh(os.path.join(folder, "library.memh"), lib)

    with open(os.path.join(folder, "input.memh"), "w") as out:
        out.writelines(f"{int(w):04x}\n" for w in words.ravel())
    with open(os.path.join(folder, "periods.memh"), "w") as out:
        for row in model.history:
            values = [row["crossing"], row["stat"], *row["acf"]]
            out.writelines(f"{v & 0xFFFFFFFF:08x}\n" for v in values)

    settings = [*calibration.pedestal.ravel(), *lib.shift_a, *lib.shift_p, *up, *down, *pattern]
    with open(os.path.join(folder, "settings.memh"), "w") as out:
        out.writelines(f"{int(v) & 0xFFFFFFFF:08x}\n" for v in settings)
    params = [
        f"localparam int CROSSINGS = {CROSSINGS};",
        f"localparam int PERIODS = {len(model.history)};",
        f"localparam int ORBIT = {len(pattern)};",
        f"localparam int PERIOD_BITS = {PERIOD_BITS};",
        f"localparam int DWELL = {DWELL};",
        f"localparam int GUARD = {GUARD};",
        f"localparam int LEVEL = {int(round(levels[LEVEL_BIN]))};",
        f"localparam int LOSS_FROM = {LOSS_FROM};",
        f"localparam int LOSS_TO = {LOSS_TO};",
    ]
    with open(os.path.join(folder, "bin_core_params.svh"), "w") as out:
        out.write("// tb/unit/bin_vectors.py\n" + "\n".join(params) + "\n")
    return model, levels, up, down


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()
    model, levels, up, down = build(args.folder)
    chosen = [row["chosen"] for row in model.history]
    stats = np.array([row["stat"] for row in model.history])
    print(f"{args.folder}: {CROSSINGS} crossings, {len(model.history)} periods, STAT {stats.min()} to {stats.max()} "
          f"(expected {levels[LEVEL_BIN]:.0f}), UP {up.tolist()}, DOWN {down.tolist()}, "
          f"chosen bin at power-up thresholds {max(chosen)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
