#!/usr/bin/env python3
"""Small hand-checkable vector folders for the board testbench.

The arithmetic follows the design manual, "Arithmetic of the data path",
for windows without gain switching. It also recomputes towers.txt of any
vector folder with --check, as a second opinion on the model.
"""

import argparse
import os
import random
import sys

GAIN_HIGH, GAIN_MEDIUM, GAIN_LOW, GAIN_ILLEGAL = 0, 1, 2, 3


def sat(value, bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def shift_round(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Registers:
    def __init__(self):
        self.pedestal = {}
        self.shift_a = [0, 0, 0, 0]
        self.shift_p = [0, 0, 0, 0]
        self.stage_a = 0
        self.stage_p = 0
        self.coef = {}
        self.tower_shift = 0
        self.bank_request = 0

    def write(self, addr, data):
        if 0x01000 <= addr < 0x01000 + 4 * 24:
            self.pedestal[addr - 0x01000] = data & 0xFFF
        elif 0x01100 <= addr < 0x01104:
            self.shift_a[addr - 0x01100] = data & 0x1F
        elif 0x01104 <= addr < 0x01108:
            self.shift_p[addr - 0x01104] = data & 0x1F
        elif addr == 0x01110:
            self.stage_a = signed(data, 18)
        elif addr == 0x01111:
            self.stage_p = signed(data, 18)
        elif addr == 0x01200:
            self.bank_request = data & 1
        elif addr == 0x01300:
            self.tower_shift = data & 0xF
        elif 0x10000 <= addr < 0x18000:
            self.coef[addr - 0x10000] = (self.stage_a, self.stage_p)


def channel_result(regs, channel, samples, bank):
    """samples: six 14-bit words, oldest first. Returns A, clipped, error."""
    gains = [(w >> 12) & 3 for w in samples]
    codes = [w & 0xFFF for w in samples]
    error = any(g == GAIN_ILLEGAL for g in gains)
    clipped = any(g == GAIN_LOW and c == 0xFFF for g, c in zip(gains, codes))
    y = []
    own = []
    for g, c in zip(gains, codes):
        if g == GAIN_ILLEGAL:
            y.append(0)
            own.append(GAIN_HIGH)
        else:
            y.append(signed(c - regs.pedestal.get(4 * channel + g, 0), 13))
            own.append(g)

    # peak: lowest gain, then largest code, then lowest position
    rank = {GAIN_LOW: 0, GAIN_MEDIUM: 1, GAIN_HIGH: 2}
    legal = [i for i in range(6) if gains[i] != GAIN_ILLEGAL] or list(range(6))
    peak = min(legal, key=lambda i: (rank.get(own[i], 2), -codes[i], i))
    peak_gain = own[peak]

    engine, slot = channel // 3, channel % 3
    total_a = 0
    for i in range(6):
        entry = (bank << 8) | (slot << 4) | (peak_gain << 2) | own[i]
        a, _ = regs.coef.get(engine * 0x1000 + i * 0x200 + entry, (0, 0))
        total_a += a * y[i]
    amplitude = sat(shift_round(total_a, regs.shift_a[peak_gain]), 20)
    return amplitude, clipped, error


def towers_for(regs, lines):
    out = []
    history = [lines[0]] * 5
    for line in lines:
        history = (history + [line])[-6:]
        bcr = line[0]
        error_any = False
        words = [0, 0, 0, 0]
        flags = 0
        for k in range(4):
            total = 0
            clipped_any = False
            for c in range(6 * k, 6 * k + 6):
                amplitude, clipped, error = channel_result(
                    regs, c, [h[2 + c] for h in history], 0)
                total += amplitude
                clipped_any |= clipped
                error_any |= error
            value = shift_round(total, regs.tower_shift)
            words[k] = max(0, min(4095, value))
            if value > 4095 or clipped_any:
                flags |= 1 << k
        frame = (0b110 << 9) | (bcr << 8) | (int(error_any) << 5) | (flags << 1)
        frame |= bin(frame).count("1") & 1
        out.append([frame] + words)
    return out


def read_folder(folder):
    def rows(name):
        with open(os.path.join(folder, name)) as handle:
            return [[int(x, 16) for x in line.split()] for line in handle if line.strip()]
    regs = Registers()
    for addr, data in rows("regs.txt"):
        regs.write(addr, data)
    return regs, rows("input.txt"), rows("towers.txt"), rows("events.txt")


def make_case(kind, crossings, orbit, seed):
    rng = random.Random(seed)
    writes = [(0x00004, orbit), (0x00005, 0), (0x01300, 0)]
    for g in range(3):
        writes += [(0x01100 + g, 0), (0x01104 + g, 0)]
    for c in range(24):
        for g in range(3):
            writes.append((0x01000 + 4 * c + g, 0x100 if c == 0 else 0x080 + c))

    # coefficients for high-gain windows of bank 0
    writes += [(0x01110, 0), (0x01111, 0)]
    nonzero = {} if kind == "zero" else {(0, 0, 5): 1, (2, 1, 5): 2, (5, 2, 3): 1}
    for e in range(8):
        for i in range(6):
            for slot in range(3):
                addr = 0x10000 + e * 0x1000 + i * 0x200 + (slot << 4)
                weight = nonzero.get((e, slot, i), 0)
                if weight:
                    writes += [(0x01110, weight & 0x3FFFF), (addr, 0), (0x01110, 0)]
                else:
                    writes.append((addr, 0))

    lines = []
    for j in range(crossings):
        bcr = int(j % orbit == 7)
        words = []
        for c in range(24):
            if kind == "zero":
                code = 0x080 + c
            elif c == 0:
                code = 0x0C0 + (j * 37) % 0xF40
            else:
                code = rng.randrange(0x000, 0x1000)
            words.append(code)
        lines.append([bcr, 0] + words)

    regs = Registers()
    for addr, data in writes:
        regs.write(addr, data)
    return writes, lines, towers_for(regs, lines)


def write_folder(folder, writes, lines, towers, orbit, seed):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "meta.txt"), "w") as handle:
        handle.write(f"crossings={len(lines):x}\norbit={orbit:x}\nseed={seed:x}\n")
    with open(os.path.join(folder, "regs.txt"), "w") as handle:
        for addr, data in writes:
            handle.write(f"{addr:05x} {data & 0xFFFFFFFF:08x}\n")
    open(os.path.join(folder, "events.txt"), "w").close()
    with open(os.path.join(folder, "input.txt"), "w") as handle:
        for line in lines:
            handle.write(" ".join([f"{line[0]:x}", f"{line[1]:x}"] +
                                  [f"{w:04x}" for w in line[2:]]) + "\n")
    with open(os.path.join(folder, "towers.txt"), "w") as handle:
        for row in towers:
            handle.write(" ".join(f"{w:03x}" for w in row) + "\n")
    open(os.path.join(folder, "channels.txt"), "w").close()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--kind", choices=["zero", "ramp"], default="ramp")
    parser.add_argument("--crossings", type=int, default=300)
    parser.add_argument("--orbit", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check", action="store_true",
                        help="recompute towers.txt of an existing folder")
    args = parser.parse_args()

    if args.check:
        regs, lines, towers, events = read_folder(args.folder)
        if events:
            print("events present, not checked")
            return 1
        computed = towers_for(regs, lines)
        bad = [j for j in range(len(lines)) if computed[j] != towers[j]]
        for j in bad[:10]:
            print(f"crossing {j}: towers.txt {towers[j]} recomputed {computed[j]}")
        print(f"{len(lines)} crossings, {len(bad)} differ")
        return 1 if bad or not lines else 0

    writes, lines, towers = make_case(args.kind, args.crossings, args.orbit, args.seed)
    write_folder(args.folder, writes, lines, towers, args.orbit, args.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
