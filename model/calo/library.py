import argparse
import os
import sys

import numpy as np

from . import events, frontend, weights
from .frontend import CHANNELS, GAINS

BASE = 0x900000
BIN_STRIDE = 0x10000
POSITION_STRIDE = 0x4000
BINS = 4
POSITIONS = 1
WINDOW = 6

ENTRIES = CHANNELS * GAINS * GAINS * WINDOW
ENTRY_WORDS = 10
LIMIT_BASE = ENTRIES * ENTRY_WORDS
CHECKSUM_ADDRESS = LIMIT_BASE + 4 * CHANNELS * GAINS
BLOCK_WORDS = CHECKSUM_ADDRESS + 2
FIELDS = ("a", "p", "b", "g", "h")
WEIGHT_MAX = (1 << 17) - 1


def entry_index(channel, peak_gain, own_gain, position):
    return ((channel * GAINS + peak_gain) * GAINS + own_gain) * WINDOW + position


def address(bin_index, position=0, base=BASE):
    return base + bin_index * BIN_STRIDE + position * POSITION_STRIDE


def split(value):
    """18-bit signed value as two words: bits 15:0, then bits 17:16 sign-extended"""
    value = int(value)
    if not -(1 << 17) <= value <= WEIGHT_MAX:
        raise ValueError(f"{value} does not fit 18 bits signed")
    return value & 0xFFFF, (value >> 16) & 0xFFFF


def split_unsigned(value):
    """alpha is 24 bits unsigned and takes bits 23:16 in its second word"""
    value = int(value)
    if not 0 <= value < 1 << 24:
        raise ValueError(f"{value} does not fit 24 bits unsigned")
    return value & 0xFFFF, value >> 16


def join(low, high):
    value = (int(high) << 16) | int(low)
    return value - (1 << 32) if value & (1 << 31) else value


def checksum(words):
    return int(np.asarray(words[:CHECKSUM_ADDRESS], dtype=np.int64).sum()) & 0xFFFFFFFF


class Library:
    def __init__(self, calibration=None):
        calibration = calibration or frontend.Calibration()
        sets = [weights.bank_weights(calibration, bin_index) for bin_index in range(BINS)]

        # every bin shares the SHIFT_A and SHIFT_P registers, so one shift must fit all four
        self.shift_a = weights.choose_shifts(*[s[0] for s in sets])
        self.shift_p = weights.choose_shifts(*[s[2] for s in sets])
        self.a = [weights.quantize(s[0], self.shift_a) for s in sets]
        self.p = [weights.quantize(s[2], self.shift_p) for s in sets]
        self.a_double = [s[0] for s in sets]

        quality = events.TimeQuality(calibration, range(BINS))
        self.shift_b = quality.shift_b
        self.b = quality.b
        self.g = quality.g
        self.h = quality.h
        self.alpha = quality.alpha
        self.beta = quality.beta

    def fields(self, bin_index, channel, peak_gain, own_gain, position):
        # the peak sample has the lowest gain of its window, so a finer peak than own gain never occurs
        if own_gain > peak_gain:
            return (0,) * len(FIELDS)
        return (self.a[bin_index][channel, peak_gain, own_gain, position],
                self.p[bin_index][channel, peak_gain, own_gain, position],
                self.b[bin_index][channel, peak_gain, own_gain, position],
                self.g[channel, own_gain, position],
                self.h[channel, own_gain, position])

    def block(self, bin_index, position=0):
        if position >= POSITIONS:
            raise ValueError("only train position 0 exists in this release")
        words = np.zeros(BLOCK_WORDS, dtype=np.int64)
        for channel in range(CHANNELS):
            for peak_gain in range(GAINS):
                for own_gain in range(GAINS):
                    for sample in range(WINDOW):
                        start = entry_index(channel, peak_gain, own_gain, sample) * ENTRY_WORDS
                        values = self.fields(bin_index, channel, peak_gain, own_gain, sample)
                        for field, value in enumerate(values):
                            words[start + 2 * field:start + 2 * field + 2] = split(value)
        for channel in range(CHANNELS):
            for gain in range(GAINS):
                start = LIMIT_BASE + 4 * (GAINS * channel + gain)
                words[start:start + 2] = split_unsigned(self.alpha[bin_index, channel, gain])
                words[start + 2:start + 4] = split(self.beta[channel, gain])
        total = checksum(words)
        words[CHECKSUM_ADDRESS] = total & 0xFFFF
        words[CHECKSUM_ADDRESS + 1] = total >> 16
        return words


def decode(words):
    """fields of one position block, [channel, peak gain, own gain, position]"""
    words = np.asarray(words, dtype=np.int64)
    if len(words) != BLOCK_WORDS:
        raise ValueError(f"a block has {BLOCK_WORDS} words, not {len(words)}")
    entries = words[:LIMIT_BASE].reshape(CHANNELS, GAINS, GAINS, WINDOW, len(FIELDS), 2)
    values = entries[..., 0] | (entries[..., 1] << 16)
    values = np.where(values >= 1 << 31, values - (1 << 32), values)
    limits = words[LIMIT_BASE:CHECKSUM_ADDRESS].reshape(CHANNELS, GAINS, 4)
    out = {name: values[..., index] for index, name in enumerate(FIELDS)}
    out["alpha"] = limits[..., 0] | (limits[..., 1] << 16)
    beta = limits[..., 2] | (limits[..., 3] << 16)
    out["beta"] = np.where(beta >= 1 << 31, beta - (1 << 32), beta)
    out["checksum"] = int(words[CHECKSUM_ADDRESS] | (words[CHECKSUM_ADDRESS + 1] << 16))
    out["checksum_good"] = out["checksum"] == checksum(words)
    return out


def write_memh(path, library, bins=range(BINS)):
    """$readmemh image, word addresses relative to the base of bin 0"""
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as out:
        out.write("// python3 -m model.calo.library, addresses from LOAD_BASE\n")
        for bin_index in bins:
            out.write(f"@{address(bin_index, base=0):05x}\n")
            out.writelines(f"{int(word):04x}\n" for word in library.block(bin_index))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.calo.library")
    parser.add_argument("--memh", required=True, help="image file for $readmemh")
    args = parser.parse_args(argv)
    library = Library()
    write_memh(args.memh, library)
    print(f"{args.memh}: {BINS} bins of {BLOCK_WORDS} words, SHIFT_A {library.shift_a.tolist()}, "
          f"SHIFT_P {library.shift_p.tolist()}, SHIFT_B {library.shift_b.tolist()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
