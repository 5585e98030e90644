#!/usr/bin/env python3
import json
import re
import subprocess
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent
TABLE = FLOW / "pins.txt"
PYTHON = sys.executable

GOOD_LOG = """Info: Routing complete.
Info: Max frequency for clock               '$glbnet$u_clocks.core_clk': 131.50 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rx_clk$TRELLIS_IO_IN': 180.20 MHz (PASS at 125.00 MHz)
Info: Max delay posedge $glbnet$u_clocks.core_clk -> posedge $glbnet$rgmii_rx_clk$TRELLIS_IO_IN: 3.10 ns
0 warnings, 0 errors
Info: Program finished normally.
"""
GOOD_REPORT = {
    "fmax": {
        "$glbnet$u_clocks.core_clk": {"achieved": 131.5, "constraint": 120},
        "$glbnet$rgmii_rx_clk$TRELLIS_IO_IN": {"achieved": 180.2, "constraint": 125},
    },
    "utilization": {"TRELLIS_COMB": {"used": 10, "available": 83640}},
}
CLOCKS = "core_clk core_clk 120 2\nrgmii_rx_clk rgmii_rx_clk 125 1\n"
PLACEMENT = """cell,type,x,y,clocks
u_core.a_TRELLIS_FF_Q,TRELLIS_FF,10,12,$glbnet$u_clocks.core_clk
u_core.b_TRELLIS_FF_Q,TRELLIS_FF,11,12,$glbnet$u_clocks.core_clk
u_core.c_LUT4_Z,TRELLIS_COMB,11,12,
u_regs.rx_TRELLIS_FF_Q,TRELLIS_FF,40,3,$glbnet$rgmii_rx_clk$TRELLIS_IO_IN
"""

failures = []


def run(arguments, expect_ok, text, name):
    result = subprocess.run([PYTHON] + [str(a) for a in arguments], capture_output=True, text=True)
    output = result.stdout + result.stderr
    ok = (result.returncode == 0) == expect_ok and text in output
    print(f"{'ok  ' if ok else 'FAIL'} {name}")
    if not ok:
        failures.append(name)
        print(f"     exit {result.returncode}, expected '{text}' in:\n{output}")


FIELDS = {"dir": 2, "standard": 3, "bank": 4, "pin": 5, "function": 6}


def edited_table(folder, name, port, changes):
    lines = TABLE.read_text().splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 7 and fields[0] == "port" and fields[1] == port:
            for field, value in changes.items():
                if value is None:
                    fields = fields[:FIELDS[field]]
                else:
                    fields[FIELDS[field]] = value
            lines[index] = " ".join(fields)
            break
    else:
        raise SystemExit(f"selftest: port {port} not found in {TABLE}")
    path = folder / f"{name}.txt"
    path.write_text("\n".join(lines) + "\n")
    return path


def pinplan_cases(folder):
    pinplan = FLOW / "pinplan.py"
    run([pinplan, "--table", TABLE], True, "plan OK", "pin plan as committed")

    # W22 is a free C site and V1 a free A site, M3 the complement of a free pair
    cases = [
        ("pin used twice", "l1a", {"pin": "W25"}, "already used"),
        ("LVDS output on a C site", "ol_clk", {"pin": "W22"}, "no true LVDS driver"),
        ("LVDS on a complement pin", "fe_lane[4]", {"pin": "M3"}, "not a true pin"),
        ("pin in another bank", "fe_lane[16]", {"pin": "V1"}, "planned bank 3"),
        ("clock off a clock pin", "fe_bit_clk[2]", {"function": "-"}, "PCLK or PLL input"),
        ("wrong pin function", "fe_bit_clk[0]", {"pin": "K3"}, "needs PCLKT6_0"),
        ("standard against bank VCCIO", "reboot_n", {"standard": "LVDS"}, "at 3.3 V"),
        ("unparsable line", "led[3]", {"function": None}, "cannot parse"),
    ]
    for index, (name, port, changes, text) in enumerate(cases):
        table = edited_table(folder, f"pins_{index}", port, changes)
        run([pinplan, "--table", table], False, text, name)

    netlist = {"modules": {"board_top": {"ports": {"spare": {"direction": "input", "bits": [2]}}}}}
    (folder / "netlist.json").write_text(json.dumps(netlist))
    run([pinplan, "--table", TABLE, "--netlist", folder / "netlist.json"], False, "spare has no pin",
        "netlist port without a pin")

    stale = folder / "stale.lpf"
    subprocess.run([PYTHON, pinplan, "--table", TABLE, "--lpf", stale], check=True, capture_output=True)
    stale.write_text(stale.read_text().replace('SITE "W25"', 'SITE "W24"'))
    run([pinplan, "--table", TABLE, "--lpf", stale, "--check"], False, "out of date", "hand-edited LPF")


def pnr_case(folder, name, log, report, rc, expect_ok, text, clocks=CLOCKS, placement=PLACEMENT):
    case = folder / name.replace(" ", "_")
    case.mkdir(exist_ok=True)
    (case / "pnr.log").write_text(log)
    (case / "rc").write_text(f"{rc}\n")
    (case / "clocks.txt").write_text(clocks)
    for stale in ("report.json", "placement.csv"):
        (case / stale).unlink(missing_ok=True)
    if report is not None:
        (case / "report.json").write_text(json.dumps(report))
    if placement is not None:
        (case / "placement.csv").write_text(placement)
    run([FLOW / "report.py", "pnr", "--log", case / "pnr.log", "--report", case / "report.json",
         "--rc", case / "rc", "--clocks", case / "clocks.txt", "--placement", case / "placement.csv",
         "--seed", 1, "--out", case / "summary.txt", "--json", case / "summary.json"], expect_ok, text, name)


def report_cases(folder):
    pnr_case(folder, "clean run", GOOD_LOG, GOOD_REPORT, 0, True, "seed 1: PASS")

    pnr_case(folder, "unparsable Fmax line", GOOD_LOG.replace("131.50 MHz (PASS", "131.50 MHz (OK"),
             GOOD_REPORT, 0, False, "cannot parse")
    pnr_case(folder, "routing incomplete", GOOD_LOG.replace("Info: Routing complete.\n", ""),
             GOOD_REPORT, 0, False, "routing did not complete")
    pnr_case(folder, "report without fmax", GOOD_LOG, {"utilization": GOOD_REPORT["utilization"]},
             0, False, "no 'fmax' section")
    pnr_case(folder, "report missing", GOOD_LOG, None, 0, False, "is missing")
    hold = GOOD_LOG.replace("0 warnings", "Info: 2 Hold/min time violations (showing 10 worst paths):\n"
                            "ERROR: Hold/min time violation for clock 'core_clk':\n0 warnings")
    pnr_case(folder, "hold violation", hold, GOOD_REPORT, 1, False, "2 hold violations")
    slow = json.loads(json.dumps(GOOD_REPORT))
    slow["fmax"]["$glbnet$u_clocks.core_clk"]["achieved"] = 110.0
    pnr_case(folder, "clock below target", GOOD_LOG, slow, 0, False, "target 120 MHz")
    unconstrained = json.loads(json.dumps(GOOD_REPORT))
    unconstrained["fmax"]["$glbnet$u_clocks.core_clk"]["constraint"] = 12.0
    pnr_case(folder, "clock timed at a default", GOOD_LOG, unconstrained, 0, False, "timed at 12 MHz")
    stray = json.loads(json.dumps(GOOD_REPORT))
    stray["fmax"]["$glbnet$stray_clk"] = {"achieved": 300.0, "constraint": 12.0}
    pnr_case(folder, "clock not in the target list", GOOD_LOG, stray, 0, False, "matches 0 entries")

    idle = GOOD_LOG.replace("Info: Routing complete.\n",
                            "Info:     Derived frequency constraint of 80.0 MHz for net fit_clk\n"
                            "Info: Routing complete.\n")
    idle_clocks = CLOCKS + "fit_clk fit_clk 80 0\n"
    pnr_case(folder, "clock without timed paths", idle, GOOD_REPORT, 0, True, "no timed paths",
             clocks=idle_clocks)
    pnr_case(folder, "clock neither constrained nor timed", GOOD_LOG, GOOD_REPORT, 0, False,
             "no timing result for clock fit_clk", clocks=idle_clocks)
    pnr_case(folder, "built clock without timed paths", idle, GOOD_REPORT, 0, False,
             "clock fit_clk has no timed paths", clocks=CLOCKS + "fit_clk fit_clk 80 1\n")
    pnr_case(folder, "clock timing only a synchronizer", GOOD_LOG, GOOD_REPORT, 0, False,
             "clock rgmii_rx_clk drives 1 sequential cells", clocks=CLOCKS.replace("125 1", "125 50"))
    pnr_case(folder, "placement dump missing", GOOD_LOG, GOOD_REPORT, 0, False, "placement.csv is missing",
             placement=None)
    pnr_case(folder, "placement dump of the old format", GOOD_LOG, GOOD_REPORT, 0, False, "unexpected header",
             placement="cell,type,x,y\nu_core.a,TRELLIS_FF,1,1\n")
    pnr_case(folder, "clock list without cell minimum", GOOD_LOG, GOOD_REPORT, 0, False,
             "expected 'label pattern MHz cells'", clocks=CLOCKS.replace(" 2\n", "\n"))

    (folder / "empty.json").write_text(json.dumps({"modules": {}}))
    run([FLOW / "report.py", "synth", "--netlist", folder / "empty.json", "--hier", folder / "empty.json",
         "--out", folder / "utilization.txt"], False, "no module board_top", "netlist without top")


def budget_cases(folder):
    # the unit is found by the folder of its source, relative to the working directory
    folder = folder.resolve()
    source = folder / "rtl" / "fit"
    source.mkdir(parents=True, exist_ok=True)
    (source / "template_fit.sv").write_text("module template_fit (input clk);\nendmodule\n")

    lut = {"type": "LUT4", "connections": {}}
    ram = {"type": "DP16KD", "connections": {}}
    fit_cells = {f"lut{i}": lut for i in range(7)}
    fit_cells["ram"] = ram
    hier = {"modules": {
        "board_top": {"cells": {"u_fit": {"type": "template_fit$board_top.u_fit"}, "glue": lut}},
        "template_fit$board_top.u_fit": {"cells": fit_cells},
    }}
    (folder / "hier.json").write_text(json.dumps(hier))
    flat_cells = dict(fit_cells)
    flat_cells["glue"] = lut
    (folder / "flat.json").write_text(json.dumps({"modules": {"board_top": {"cells": flat_cells}}}))
    budgets = (FLOW.parent / "doc" / "budgets.rst").read_text()

    def budget_run(name, doc, expect_ok, text):
        (folder / "budgets.rst").write_text(doc)
        (folder / "budget.txt").unlink(missing_ok=True)
        result = subprocess.run([PYTHON, FLOW / "report.py", "synth", "--netlist", "flat.json", "--hier", "hier.json",
                                 "--out", "budget.txt", "--budgets", "budgets.rst",
                                 "--sources", "rtl/fit/template_fit.sv"], capture_output=True, text=True, cwd=folder)
        output = result.stdout + result.stderr
        if (folder / "budget.txt").exists():
            output += (folder / "budget.txt").read_text()
        ok = (result.returncode == 0) == expect_ok and re.search(text, output) is not None
        print(f"{'ok  ' if ok else 'FAIL'} {name}")
        if not ok:
            failures.append(name)
            print(f"     exit {result.returncode}, expected '{text}' in:\n{output}")

    budget_run("unit within its budget", budgets, True, r"template fit +7 +\d+ +1 +\d+ +0 +\d+  within")
    tight = re.sub(r"(   \* - Saturated-pulse template fit\n     - )[\d,]+", r"\g<1>5", budgets)
    budget_run("unit over its budget", tight, True, r"template fit +7 +5 .*over in LUT")
    budget_run("unit not built", budgets, True, r"SDRAM unit +- +\d+ .*not built")
    budget_run("budget row missing", budgets.replace("   * - Saturated-pulse template fit\n", "   * - Fit\n"),
               False, "has no budget for 'Saturated-pulse template fit'")
    budget_run("budget table missing", budgets.replace("Multipliers\n~~~~~~~~~~~", "Products\n~~~~~~~~"),
               False, "has no 'Multipliers' section")


def results_cases(folder):
    results = folder / "results"
    results.mkdir(exist_ok=True)
    (results / "first").write_text("pass\n")
    run([FLOW / "results.py", results, "first"], True, "1 passed, 0 failed", "all results present")
    run([FLOW / "results.py", results, "first", "second"], False, "1 passed, 1 failed", "missing result")


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    pinplan_cases(folder)
    report_cases(folder)
    budget_cases(folder)
    results_cases(folder)
    print(f"selftest: {len(failures)} of the flow checks did not behave as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
