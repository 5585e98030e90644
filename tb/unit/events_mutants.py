#!/usr/bin/env python3
"""Planted faults in copies of rtl/events and of the weight loader, each of which
its testbench must catch with the expected kind of error."""

import os
import pathlib
import re
import shutil
import subprocess
import sys

# the kinds of error line that a fault must produce
EVENT_WORD = r"^ERROR event \d+ \(trigger \d+\) word \d+: "
COMMIT = r"^ERROR event \d+ committed in crossing "
HEADER = r"^ERROR datagram \d+ header "
TABLE_WRITE = r"^ERROR table write \d+: "

FAULTS = [
    ("event_quality.sv", "slope_part[k] <= 24'((wide_p[k] + 46'sd2097152) >>> 22);",
     "slope_part[k] <= 24'((wide_p[k] + 46'sd2097152) >>> 21);", "g' term of the residual doubled", EVENT_WORD),
    ("event_core.sv", "{event_bank, {channel, 1'b0} + {2'd0, channel} + {5'd0, fetch_peak}};",
     "{!event_bank, {channel, 1'b0} + {2'd0, channel} + {5'd0, fetch_peak}};", "alpha and beta of the other half", EVENT_WORD),
    ("event_core.sv", "row_ram[crossing[8:0] - 9'd3] <= row_data;",
     "row_ram[crossing[8:0]] <= row_data;", "rows written in their own crossing", EVENT_WORD),
    ("event_core.sv", "assign accept_full   = accept_token && in_use != 5'(SLOTS_D);",
     "assign accept_full   = accept_token && in_use != 5'(SLOTS_D - 1);", "derandomizer of 15", COMMIT),
    ("event_core.sv", "fit_nearby[c] <= fit_held[c] && 12'(copy_label - fit_held_request[c]) <= 12'd5;",
     "fit_nearby[c] <= fit_held[c] && 12'(copy_label - fit_held_request[c]) <= 12'd4;", "fit run one window short", EVENT_WORD),
    ("event_core.sv", "if (rst_cfg || rst_loss)\n      clock_lost_flag <= 1'b1;",
     "if (rst_cfg)\n      clock_lost_flag <= 1'b1;", "clock-lost status kept through a loss reset", EVENT_WORD),
    ("event_shipper.sv", "sequence_number <= sequence_number + 32'd1;",
     "sequence_number <= sequence_number + 32'd2;", "datagram sequence skips", HEADER),
    ("event_shipper.sv", "      sequence_number <= '0;\n", "      if (rst_power)\n        sequence_number <= '0;\n",
     "sequence number kept through eth_rst", HEADER),
    ("event_quality.sv", "time_shift <= 6'd13 + 6'(s2_exponent);",
     "time_shift <= 6'd12 + 6'(s2_exponent);", "time scaled by two", EVENT_WORD),
]

# faults in the weight loader's table port, caught by events_loader_tb
LOADER_FAULTS = [
    ("table_data   <= limit_word[1] ? {{6{word[1]}}, word[1:0], table_low} : {word[7:0], table_low};",
     "table_data   <= limit_word[1] ? {{6{word[1]}}, word[1:0], table_low} : {8'd0, table_low};",
     "alpha without bits 23:16", TABLE_WRITE),
    ("table_select <= (word_in_entry == 4'd5) ? 3'd0 : (word_in_entry == 4'd7) ? 3'd1 : 3'd2;",
     "table_select <= (word_in_entry == 4'd5) ? 3'd0 : (word_in_entry == 4'd7) ? 3'd2 : 3'd1;", "g and g' swapped", TABLE_WRITE),
]


def simulate(work, binary, compile_command, vectors, top):
    """Build and run one testbench, and return its verdict and its log."""
    build = subprocess.run(compile_command, capture_output=True, text=True)
    if build.returncode != 0:
        (pathlib.Path(work) / "build.log").write_text(build.stdout + build.stderr)
        return "does not build", ""
    try:
        result = subprocess.run(["vvp", "-n", binary, f"+vectors={vectors}"], capture_output=True, text=True,
                                timeout=600)
    except subprocess.TimeoutExpired:
        return "time-out", ""
    log = result.stdout + result.stderr
    (pathlib.Path(work) / "run.log").write_text(log)
    lines = log.splitlines()
    if result.returncode == 0 and f"PASS {top}" in lines:
        return "pass", log
    if any(line.startswith(f"FAIL {top}: ") for line in lines):
        return "fail", log
    return "no verdict", log


def run(root, work, vectors, rtl_dir):
    sources = [os.path.join(root, "rtl/board_pkg.sv")] + [
        os.path.join(rtl_dir, name) for name in
        ("event_quality.sv", "event_tables.sv", "event_core.sv", "event_fifo.sv", "event_shipper.sv")]
    binary = os.path.join(work, "events.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "events_tb"] + sources + \
              [os.path.join(root, "tb/unit/events_tb.sv")]
    return simulate(work, binary, command, vectors, "events_tb")


def run_loader(root, work, vectors, loader):
    binary = os.path.join(work, "loader.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "events_loader_tb", os.path.join(root, "rtl/board_pkg.sv"),
               loader, os.path.join(root, "tb/unit/events_loader_tb.sv")]
    return simulate(work, binary, command, vectors, "events_loader_tb")


# A fault is caught only when its run ends in FAIL and prints the expected
# kind of error line. A build failure, a time-out or a run without a verdict
# counts as missed.
def judge(label, outcome, pattern):
    verdict, log = outcome
    expected = [line for line in log.splitlines() if re.search(pattern, line)]
    caught = verdict == "fail" and bool(expected)
    if caught:
        print(f"{label}: caught, {expected[0]}")
    elif verdict == "fail":
        print(f"{label}: MISSED, fails without an error line matching {pattern}")
    else:
        print(f"{label}: MISSED, {verdict}")
    return caught


def plant(text, before, after):
    if text.count(before) != 1:
        return None
    return text.replace(before, after)


def main():
    root, work, vectors = sys.argv[1:4]
    os.makedirs(work, exist_ok=True)
    verdict, _ = run(root, work, vectors, os.path.join(root, "rtl/events"))
    if verdict != "pass":
        print(f"FAIL events mutants: the unchanged design gives {verdict}")
        return 1
    missed = 0
    for index, (name, before, after, label, pattern) in enumerate(FAULTS):
        folder = os.path.join(work, f"fault{index}")
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(os.path.join(root, "rtl/events"), folder)
        path = os.path.join(folder, name)
        text = plant(open(path).read(), before, after)
        if text is None:
            print(f"fault {index} ({label}): MISSED, line not found once in {name}")
            missed += 1
            continue
        open(path, "w").write(text)
        missed += not judge(f"fault {index} ({label})", run(root, folder, vectors, folder), pattern)

    loader = os.path.join(root, "rtl/core/weight_loader.sv")
    verdict, _ = run_loader(root, work, vectors, loader)
    if verdict != "pass":
        print(f"FAIL events mutants: the unchanged weight loader gives {verdict}")
        return 1
    for index, (before, after, label, pattern) in enumerate(LOADER_FAULTS):
        folder = os.path.join(work, f"loader{index}")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        text = plant(open(loader).read(), before, after)
        if text is None:
            print(f"loader fault {index} ({label}): MISSED, line not found once")
            missed += 1
            continue
        path = os.path.join(folder, "weight_loader.sv")
        open(path, "w").write(text)
        missed += not judge(f"loader fault {index} ({label})", run_loader(root, folder, vectors, path), pattern)

    total = len(FAULTS) + len(LOADER_FAULTS)
    if missed:
        print(f"FAIL events mutants: {missed} of {total} faults not caught")
        return 1
    print(f"PASS events mutants: all {total} faults caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
