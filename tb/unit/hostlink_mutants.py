#!/usr/bin/env python3
"""Run hostlink_tb on the Ethernet and session RTL, or on broken copies of it, each of which must fail."""

import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys

CASES = ["ping", "arp", "regs", "block", "held_open", "no_session_id", "switch_at_open", "shared_session",
         "two_hosts", "table_full", "pending_taken", "core_reset", "core_stopped", "clock_lost", "status_bound", "status_arp",
         "lost_at_release", "eth_reset", "rx_reset"]

# name, file, [(text, replacement), ...], cases that must catch it; a text must occur exactly once
MUTANTS = [
    ("sequence_off_by_one", "session_unit.sv",
     [("expected[send_entry]    <= word2 + 32'd1;", "expected[send_entry]    <= word2 + 32'd2;")], ["regs"]),
    ("repeat_not_from_cache", "session_unit.sv",
     [("end else if (key_current && cache_ok) begin", "end else if (key_current && cache_ok && 1'b0) begin")],
     ["held_open", "switch_at_open"]),
    ("key_without_port", "session_unit.sv",
     [("key_ip[i] == source_ip && key_port[i] == source_port;", "key_ip[i] == source_ip;")], ["shared_session"]),
    ("bus_window_late", "session_bridge.sv",
     [("bus_wait >= WAIT_W'(BUS_STAGES + 1) &&", "bus_wait >= WAIT_W'(BUS_STAGES + 2) &&")], ["regs"]),
    ("ip_checksum_complement", "eth_tx_loader.sv",
     [("~(fold[15:0] + 16'(fold[16]))", "(fold[15:0] + 16'(fold[16]))")], ["ping"]),
    ("fcs_complement", "eth_mac_tx.sv",
     [("(bad_q ? crc[7:0] : ~crc[7:0])", "(bad_q ? ~crc[7:0] : crc[7:0])")], ["ping"]),
    ("hit_during_reset", "eth_net_regs.sv",
     [("stage_valid   <= reg_valid && in_range && mapped && !rst;", "stage_valid   <= reg_valid && in_range && mapped;"),
      ("reg_hit   <= stage_valid && !rst;", "reg_hit   <= stage_valid;")], ["eth_reset"]),
    ("read_side_not_reset", "eth_rx_reset.sv",
     [("assign read_reset = request || acknowledge_sync;", "assign read_reset = 1'b0;")], ["rx_reset"]),
    ("no_hold_after_cut", "eth_tx.sv",
     [("      hold        <= 1'b1;\n      hold_timer  <= 16'(STATUS_WAIT);",
       "      hold        <= 1'b0;\n      hold_timer  <= 16'(STATUS_WAIT);")], ["clock_lost"]),
    ("loss_at_release_dropped", "session_status.sv",
     [("lost_seen      <= 1'b0;", "lost_seen      <= 1'b1;")], ["lost_at_release"]),
]

# name, case, plusarg that spoils the testbench's own expectation, message that must appear
PLANTS = [
    ("echo_data", "ping", "+plant=echo", "echo reply does not match"),
    ("event_word", "arp", "+plant=event_word", "event word 0"),
    ("cached_reply", "held_open", "+plant=late_reply", "differs from the accepted one"),
    ("status_count", "clock_lost", "+plant=status_count", "STATUS counts 1 losses"),
    ("cut_bytes", "clock_lost", "+plant=cut_bytes", "after the cut differs"),
    ("rx_source_mac", "ping", "+tamper_frame=1 +tamper_byte=11", "source address"),
    ("rx_ip_length", "ping", "+tamper_frame=1 +tamper_byte=17", "IPv4 total length"),
    ("rx_ip_checksum", "ping", "+tamper_frame=1 +tamper_byte=19", "IPv4 header checksum"),
    ("rx_icmp_checksum", "ping", "+tamper_frame=1 +tamper_byte=50", "ICMP checksum"),
    ("rx_arp_operation", "arp", "+tamper_frame=1 +tamper_byte=21", "ARP operation"),
    ("rx_udp_length", "regs", "+tamper_frame=1 +tamper_byte=39", "UDP length"),
    ("rx_word_count", "regs", "+tamper_frame=1 +tamper_byte=45", "register message of"),
]

MODELS = ["sim/ecp5/DELAYG.v", "sim/ecp5/IDDRX1F.v", "sim/ecp5/ODDRX1F.v", "sim/ecp5/DP16KD.v"]
PACKAGES = ["rtl/board_pkg.sv", "rtl/eth/eth_pkg.sv"]
OTHERS = ["rtl/clocks/sync_level.sv"]
TESTBENCH = ["tb/board_udp_host.sv", "tb/unit/hostlink_units.sv", "tb/unit/hostlink_tb.sv"]
TIMEOUT = 120


def sources(root, folder):
    """Models, packages, the RTL of the stack and the session unit, a mutated copy in folder replacing its file."""
    files = [root / p for p in MODELS + PACKAGES]
    rtl = sorted((root / "rtl/eth").glob("*.sv")) + sorted((root / "rtl/regs").glob("session_*.sv"))
    rtl += [root / p for p in OTHERS]
    for path in rtl:
        if path in files:
            continue
        copy = folder / path.name
        files.append(copy if copy.exists() else path)
    return [str(f) for f in files] + [str(root / p) for p in TESTBENCH]


def build(root, folder):
    result = subprocess.run(["iverilog", "-g2012", "-s", "hostlink_tb", "-o", str(folder / "hostlink.vvp"),
                             *sources(root, folder)], capture_output=True, text=True)
    if result.returncode != 0:
        return "does not build\n" + result.stderr[-2000:]
    return ""


def run_case(folder, name, plusarg=None):
    log = folder / f"{name}.log"
    try:
        run = subprocess.run(["vvp", "-n", str(folder / "hostlink.vvp"), f"+case={name}"] + (plusarg.split() if plusarg else []),
                             capture_output=True, text=True, timeout=TIMEOUT, cwd=folder)
        text = run.stdout + run.stderr
        code = run.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") + "\nFAIL time-out of the simulator run\n"
        code = -1
    log.write_text(text)
    passed = code == 0 and f"PASS hostlink_tb {name}" in text and "FAIL" not in text
    first = next((line.strip() for line in text.splitlines() if "FAIL" in line or "ERROR" in line), "")
    return passed, first


def run_cases(root, folder, cases, jobs, plusarg=None):
    folder.mkdir(parents=True, exist_ok=True)
    problem = build(root, folder)
    if problem:
        return {name: (False, problem) for name in cases}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        verdicts = list(pool.map(lambda name: run_case(folder, name, plusarg), cases))
    return dict(zip(cases, verdicts))


def unit(root, work, jobs):
    verdicts = run_cases(root, work / "unit", CASES, jobs)
    failed = 0
    for name in CASES:
        passed, first = verdicts[name]
        print(f"{name:16s} {'pass' if passed else 'FAIL ' + first}")
        failed += not passed
    if failed:
        print(f"FAIL hostlink-unit: {failed} of {len(CASES)} cases failed")
        return 1
    print(f"PASS hostlink-unit: {len(CASES)} cases")
    return 0


def mutate(root, work, mutant):
    name, target, edits, cases = mutant
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    matches = list((root / "rtl").glob(f"*/{target}"))
    if len(matches) != 1:
        return f"{target} found {len(matches)} times"
    body = matches[0].read_text()
    for text, replacement in edits:
        if body.count(text) != 1:
            return f"the text to replace occurs {body.count(text)} times: {text}"
        body = body.replace(text, replacement)
    (folder / target).write_text(body)
    verdicts = run_cases(root, folder, cases, 1, "+stop_on_fail")
    caught = [f"{case}: {first}" for case, (passed, first) in verdicts.items() if not passed]
    if any("does not build" in line for line in caught):
        return caught[0]
    return "caught by " + caught[0] if caught else "SURVIVED"


def mutants(root, work, jobs):
    if not MUTANTS:
        print("FAIL hostlink mutants: no planted faults listed")
        return 1
    needed = sorted({case for mutant in MUTANTS for case in mutant[3]} | {plant[1] for plant in PLANTS},
                    key=CASES.index)
    baseline = run_cases(root, work / "unmutated", needed, jobs)
    failed = [name for name, (passed, _) in baseline.items() if not passed]
    if failed:
        print(f"FAIL hostlink mutants: cases {', '.join(failed)} fail on the unmutated RTL, no fault is judged")
        return 1
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        verdicts = list(pool.map(lambda mutant: mutate(root, work, mutant), MUTANTS))
        planted = list(pool.map(lambda plant: spoil(work, plant), PLANTS))
    missed = 0
    for mutant, verdict in zip(MUTANTS + PLANTS, verdicts + planted):
        print(f"{mutant[0]:32s} {verdict}")
        missed += not verdict.startswith("caught")
    if missed:
        print(f"FAIL hostlink mutants: {missed} of {len(MUTANTS) + len(PLANTS)} not caught")
        return 1
    print(f"PASS hostlink mutants: all {len(MUTANTS)} faults and {len(PLANTS)} spoiled expectations caught")
    return 0


def spoil(work, plant):
    """A clean build with one expectation spoiled must fail with the check's own message."""
    name, case, plusarg, message = plant
    folder = work / "unmutated" / name
    folder.mkdir(parents=True, exist_ok=True)
    shutil.copy(work / "unmutated" / "hostlink.vvp", folder / "hostlink.vvp")
    passed, _ = run_case(folder, case, plusarg)
    text = (folder / f"{case}.log").read_text()
    line = next((line.strip() for line in text.splitlines() if message in line), "")
    if passed or not line:
        return f"SURVIVED, no line with '{message}'"
    return "caught: " + line


def main():
    arguments = sys.argv[1:]
    unit_mode = "--unit" in arguments
    arguments = [a for a in arguments if a != "--unit"]
    root = pathlib.Path(arguments[0]).resolve()
    work = pathlib.Path(arguments[1]).resolve()
    jobs = int(os.environ.get("HOSTLINK_JOBS", "3"))
    return unit(root, work, jobs) if unit_mode else mutants(root, work, jobs)


if __name__ == "__main__":
    sys.exit(main())
