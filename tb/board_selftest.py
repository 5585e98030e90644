#!/usr/bin/env python3
"""Runs the board testbench against board_ideal. Each planted fault must fail
with its own message, and the clean runs must pass."""

import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HAND = "+vectors=hand"

RUNS = [
    ("smoke", "+case=smoke " + HAND, None),
    ("dr8", "+case=dr8 " + HAND, None),
    ("relock", "+case=relock " + HAND, None),
    ("rst_core", "+case=rst_core " + HAND, None),
    ("rst_link", "+case=rst_link " + HAND, None),
    ("rst_eth", "+case=rst_eth " + HAND, None),
    ("rst_fit", "+case=rst_fit " + HAND, None),
    ("link_stop", "+case=link_stop " + HAND, None),
    ("corrupt", "+case=smoke +corrupt_line=40 " + HAND,
     "MISMATCH case smoke pass 0 crossing 40 "),
    ("late", "+case=smoke +ideal_extra_latency=1 " + HAND, "ERROR latency 17 to 17 crossings"),
    ("dark", "+case=dr8 +ideal_dark_loss " + HAND, "ERROR ol_clk stopped"),
    ("deaf", "+case=rst_eth +ideal_deaf_after_reset " + HAND,
     "ERROR led[2] did not drop within 5.0 us after the retrain frame"),
    ("reply", "+case=smoke +ideal_bad_reply " + HAND, "ERROR register reply 1: record 2 data"),
    ("short", "+case=smoke +vectors=hand_bad", "input.txt line 17: 25 fields, expected 26"),
    ("missing", "+case=smoke +vectors=absent", "missing vector file absent/meta.txt"),
    ("timeout", "+case=smoke +timeout_us=15 " + HAND, "ERROR time-out after 15 us"),
]


def run(args):
    return subprocess.run(["vvp", "-n", "ideal.vvp"] + args.split(),
                          capture_output=True, text=True, timeout=300)


def make_bad_folder():
    shutil.rmtree("hand_bad", ignore_errors=True)
    shutil.copytree("hand", "hand_bad")
    with open("hand_bad/input.txt") as handle:
        lines = handle.readlines()
    lines[17] = " ".join(lines[17].split()[:25]) + "\n"
    with open("hand_bad/input.txt", "w") as handle:
        handle.writelines(lines)


def main():
    make_bad_folder()
    failed = 0
    with ThreadPoolExecutor(max_workers=8) as pool:
        results = list(pool.map(run, [args for _, args, _ in RUNS]))
    for (name, args, message), result in zip(RUNS, results):
        log = result.stdout + result.stderr
        with open(f"{name}.log", "w") as handle:
            handle.write(log)
        if message is None:
            ok = result.returncode == 0 and any(
                line.startswith("PASS ") for line in log.splitlines())
            outcome = "passes" if ok else "does not pass"
        else:
            ok = result.returncode != 0 and message in log and "PASS" not in log
            outcome = "fails as planted" if ok else "planted fault not caught"
        print(f"{name:10s} {outcome}")
        failed += not ok
    print(f"{len(RUNS) - failed} of {len(RUNS)} self-test runs as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
