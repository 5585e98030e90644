#!/usr/bin/env python3
import argparse
import json
import re
import sys

DEVICE = {"LUT": 83640, "FF": 83640, "DP16KD": 208, "MULT18X18D": 156}
COLUMNS = ["LUT", "LUT4", "CCU2C", "DPR16X4", "FF", "DP16KD", "MULT18X18D"]
FF_TYPES = {"TRELLIS_FF"}
CONSTRAINT_TOLERANCE = 0.005

# nextpnr prints a clock that misses its target with an ERROR prefix
FMAX = re.compile(r"^(?:Info|ERROR): Max frequency for clock\s+'(?P<clock>[^']+)': (?P<achieved>[\d.]+) MHz "
                  r"\((?P<state>PASS|FAIL) at (?P<target>[\d.]+) MHz\)$")
CROSSING = re.compile(r"^Info: Max delay (?P<start>.+?)\s+-> (?P<end>.+?)\s*: (?P<delay>[\d.]+) ns$")
DERIVED = re.compile(r"^Info:\s+Derived frequency constraint of (?P<mhz>[\d.]+) MHz for net (?P<net>\S+)$")
HOLD_COUNT = re.compile(r"^Info: (?P<count>\d+) Hold/min time violations")
TOTALS = re.compile(r"^(?P<warnings>\d+) warnings, (?P<errors>\d+) errors$")


class ReportError(Exception):
    pass


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except FileNotFoundError:
        raise ReportError(f"{what} {path} is missing")
    except json.JSONDecodeError as error:
        raise ReportError(f"{what} {path} cannot be parsed: {error}")


def need(mapping, key, where):
    if key not in mapping:
        raise ReportError(f"{where} has no '{key}' section")
    return mapping[key]


# synthesis utilization

def count_cells(cells):
    counts = dict.fromkeys(COLUMNS, 0)
    for cell in cells:
        kind = cell["type"]
        if kind == "LUT4":
            counts["LUT4"] += 1
        elif kind == "CCU2C":
            counts["CCU2C"] += 1
        elif kind == "TRELLIS_DPR16X4":
            counts["DPR16X4"] += 1
        elif kind in FF_TYPES:
            counts["FF"] += 1
        elif kind in ("DP16KD", "MULT18X18D"):
            counts[kind] += 1
    counts["LUT"] = counts["LUT4"] + 2 * counts["CCU2C"]
    return counts


def add(total, part):
    for key in COLUMNS:
        total[key] += part[key]


def hierarchy_rows(netlist, top, depth):
    modules = need(netlist, "modules", "hierarchical netlist")
    if top not in modules:
        raise ReportError(f"hierarchical netlist has no module {top}")

    def is_unit(kind):
        module = modules.get(kind)
        return module is not None and not module.get("attributes", {}).get("blackbox")

    totals = {}

    def total_of(name):
        if name in totals:
            return totals[name]
        cells = need(modules[name], "cells", f"module {name}").values()
        result = count_cells(c for c in cells if not is_unit(c["type"]))
        for cell in cells:
            if is_unit(cell["type"]):
                add(result, total_of(cell["type"]))
        totals[name] = result
        return result

    rows = []

    def walk(module, path, level):
        for instance, cell in sorted(modules[module]["cells"].items()):
            if not is_unit(cell["type"]):
                continue
            name = f"{path}.{instance}" if path else instance
            rows.append((level, name, total_of(cell["type"])))
            if level + 1 < depth:
                walk(cell["type"], name, level + 1)

    walk(top, "", 0)
    own = count_cells(c for c in modules[top]["cells"].values() if not is_unit(c["type"]))
    rows.append((0, f"{top} glue", own))
    return rows, total_of(top)


def synth_summary(args):
    flat = load_json(args.netlist, "netlist")
    flat_modules = need(flat, "modules", "netlist")
    if args.top not in flat_modules:
        raise ReportError(f"netlist has no module {args.top}")
    flat_total = count_cells(need(flat_modules[args.top], "cells", args.top).values())
    if flat_total["LUT"] == 0:
        raise ReportError("netlist has no LUTs, synthesis result is empty")

    rows, hier_total = hierarchy_rows(load_json(args.hier, "hierarchical netlist"), args.top, args.depth)

    width = max([len("  " * level + name) for level, name, _ in rows] + [24])
    header = f"{'unit':<{width}}" + "".join(f"{c:>11}" for c in COLUMNS)
    lines = [header]
    for level, name, counts in rows:
        lines.append(f"{'  ' * level + name:<{width}}" + "".join(f"{counts[c]:>11}" for c in COLUMNS))
    lines.append(f"{'hierarchical sum':<{width}}" + "".join(f"{hier_total[c]:>11}" for c in COLUMNS))
    lines.append(f"{'total':<{width}}" + "".join(f"{flat_total[c]:>11}" for c in COLUMNS))
    device = "".join(f"{DEVICE.get(c, ''):>11}" for c in COLUMNS)
    lines.append(f"{'device':<{width}}{device}")
    used = "".join(f"{(f'{100 * flat_total[c] / DEVICE[c]:.0f}%' if c in DEVICE else ''):>11}" for c in COLUMNS)
    lines.append(f"{'use':<{width}}{used}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


# place and route

def read_clock_targets(path):
    targets = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3:
                raise ReportError(f"{path}:{number}: expected 'label pattern MHz'")
            targets.append((fields[0], re.compile(fields[1]), float(fields[2])))
    if not targets:
        raise ReportError(f"{path} lists no clocks")
    return targets


def parse_log(path):
    try:
        with open(path, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except FileNotFoundError:
        raise ReportError(f"log {path} is missing")

    result = {"errors": [], "fmax": {}, "crossings": [], "hold": None, "routed": False, "finished": False,
              "totals": None, "problems": [], "derived": {}}
    routed_at = None
    for index, line in enumerate(lines):
        if line.startswith("ERROR:") or line.startswith("Error:"):
            result["errors"].append(line)
        if line == "Info: Routing complete.":
            routed_at = index
        if line == "Info: Program finished normally.":
            result["finished"] = True
        match = TOTALS.match(line)
        if match:
            result["totals"] = (int(match["warnings"]), int(match["errors"]))
        match = DERIVED.match(line)
        if match:
            result["derived"][match["net"]] = float(match["mhz"])

    if routed_at is None:
        result["problems"].append("routing did not complete")
        return result
    result["routed"] = True

    hold = 0
    for line in lines[routed_at:]:
        if "Max frequency for" in line:
            match = FMAX.match(line)
            if match is None:
                if "->" in line:
                    continue
                raise ReportError(f"cannot parse '{line}'")
            result["fmax"][match["clock"]] = {
                "achieved": float(match["achieved"]),
                "constraint": float(match["target"]),
                "state": match["state"],
            }
        elif line.startswith("Info: Max delay"):
            match = CROSSING.match(line)
            if match is None:
                raise ReportError(f"cannot parse '{line}'")
            result["crossings"].append((match["start"].strip(), match["end"].strip(), float(match["delay"])))
        elif "Hold/min time violation" in line:
            match = HOLD_COUNT.match(line)
            if match:
                hold = max(hold, int(match["count"]))
            elif not line.startswith(("ERROR:", "Warning:")):
                raise ReportError(f"cannot parse '{line}'")
            else:
                hold = max(hold, 1)
    result["hold"] = hold
    if not result["fmax"]:
        result["problems"].append("no Fmax lines after routing")
    return result


def pnr_summary(args):
    targets = read_clock_targets(args.clocks)
    log = parse_log(args.log)
    problems = list(log["problems"])

    try:
        with open(args.rc) as handle:
            rc = int(handle.read().strip())
    except (OSError, ValueError):
        raise ReportError(f"exit status file {args.rc} is missing or unreadable")
    if rc != 0:
        problems.append(f"nextpnr exited with status {rc}")
    for line in log["errors"][:5]:
        problems.append(line)

    utilization = {}
    fmax = log["fmax"]
    try:
        report = load_json(args.report, "report")
        report_fmax = need(report, "fmax", "report")
        utilization = need(report, "utilization", "report")
        for clock, entry in report_fmax.items():
            fmax.setdefault(clock, {"state": "?"})
            fmax[clock]["achieved"] = float(need(entry, "achieved", f"fmax of {clock}"))
            fmax[clock]["constraint"] = float(need(entry, "constraint", f"fmax of {clock}"))
    except ReportError as error:
        problems.append(str(error))

    clocks = []
    seen = set()
    for clock, entry in sorted(fmax.items()):
        labels = [(label, target) for label, pattern, target in targets if pattern.search(clock)]
        if len(labels) != 1:
            problems.append(f"clock {clock} matches {len(labels)} entries of {args.clocks}")
            label, target = "?", entry["constraint"]
        else:
            label, target = labels[0]
            seen.add(label)
        if abs(entry["constraint"] - target) > CONSTRAINT_TOLERANCE * target:
            problems.append(f"clock {clock} was timed at {entry['constraint']:g} MHz, target {target:g} MHz")
        met = entry["achieved"] >= target
        if not met:
            problems.append(f"clock {clock} reaches {entry['achieved']:.2f} MHz, target {target:g} MHz")
        clocks.append({"label": label, "net": clock, "target": target, "achieved": entry["achieved"], "met": met})
    # A clock whose net nextpnr constrained at its target but which reaches
    # no register gets no Fmax line. It is listed as having no timed paths.
    for label, pattern, target in targets:
        if label in seen or not log["routed"]:
            continue
        nets = [net for net, mhz in log["derived"].items()
                if pattern.search(net) and abs(mhz - target) <= CONSTRAINT_TOLERANCE * target]
        if nets:
            clocks.append({"label": label, "net": nets[0], "target": target, "achieved": None, "met": True})
        else:
            problems.append(f"no timing result for clock {label}")

    if log["hold"] is None:
        problems.append("hold not checked, routing did not complete")
    elif log["hold"]:
        problems.append(f"{log['hold']} hold violations")

    summary = {
        "seed": args.seed,
        "pass": not problems,
        "problems": problems,
        "clocks": clocks,
        "hold_violations": log["hold"],
        "crossings": log["crossings"],
        "utilization": {k: v for k, v in sorted(utilization.items()) if v.get("used")},
    }

    lines = [f"seed {args.seed}: {'PASS' if summary['pass'] else 'FAIL'}", "",
             f"{'clock':<14}{'target MHz':>12}{'Fmax MHz':>12}  result  net"]
    for clock in sorted(clocks, key=lambda c: c["label"]):
        if clock["achieved"] is None:
            lines.append(f"{clock['label']:<14}{clock['target']:>12g}{'-':>12}  no timed paths  {clock['net']}")
            continue
        lines.append(f"{clock['label']:<14}{clock['target']:>12g}{clock['achieved']:>12.2f}  "
                     f"{'met   ' if clock['met'] else 'missed'}  {clock['net']}")
    hold = "not checked" if log["hold"] is None else f"{log['hold']} violations"
    lines += ["", f"hold: {hold}", "", f"{'resource':<16}{'used':>8}{'available':>11}{'use':>7}"]
    for name, entry in summary["utilization"].items():
        lines.append(f"{name:<16}{entry['used']:>8}{entry['available']:>11}"
                     f"{100 * entry['used'] / max(entry['available'], 1):>6.0f}%")
    if log["crossings"]:
        lines += ["", "clock crossings, routed max delay:"]
        lines += [f"  {start} -> {end}: {delay:.2f} ns" for start, end, delay in log["crossings"]]
    if problems:
        lines += ["", "problems:"] + [f"  {p}" for p in problems]

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.json, "w") as out:
        json.dump(summary, out, indent=1)
    print("\n".join(lines))
    return 0 if summary["pass"] else 1


def verdict(args):
    summary = load_json(args.summary, "summary")
    if need(summary, "pass", args.summary) is not True:
        for problem in summary.get("problems", []):
            print(f"report: {problem}", file=sys.stderr)
        return 1
    return 0


def seeds(args):
    runs = []
    for path in args.summaries:
        try:
            runs.append(load_json(path, "summary"))
        except ReportError as error:
            print(f"report: {error}", file=sys.stderr)
            runs.append({"seed": path, "pass": False, "clocks": [], "hold_violations": None,
                         "problems": [str(error)]})

    labels = sorted({c["label"] for run in runs for c in run["clocks"]})
    lines = [f"{'clock':<14}{'target':>8}" + "".join(f"{'seed ' + str(run['seed']):>12}" for run in runs)]
    for label in labels:
        targets = [c["target"] for run in runs for c in run["clocks"] if c["label"] == label]
        row = f"{label:<14}{targets[0]:>8g}"
        for run in runs:
            values = [c["achieved"] for c in run["clocks"] if c["label"] == label]
            if values and None in values:
                row += f"{'no paths':>12}"
            else:
                row += f"{min(values):>12.2f}" if values else f"{'-':>12}"
        lines.append(row)
    lines.append(f"{'hold':<22}" + "".join(
        f"{('-' if r['hold_violations'] is None else r['hold_violations']):>12}" for r in runs))
    lines.append(f"{'result':<22}" + "".join(f"{('PASS' if r['pass'] else 'FAIL'):>12}" for r in runs))

    committed = [r for r in runs if str(r["seed"]) == str(args.committed)]
    others = [r for r in runs if str(r["seed"]) != str(args.committed)]
    ok = bool(committed) and committed[0]["pass"] and any(r["pass"] for r in others)
    lines += ["", f"committed seed {args.committed} {'met' if committed and committed[0]['pass'] else 'failed'}, "
              f"{sum(r['pass'] for r in others)} of {len(others)} other seeds met"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)

    synth = modes.add_parser("synth")
    synth.add_argument("--netlist", required=True)
    synth.add_argument("--hier", required=True)
    synth.add_argument("--top", default="board_top")
    synth.add_argument("--depth", type=int, default=3)
    synth.add_argument("--out", required=True)

    pnr = modes.add_parser("pnr")
    pnr.add_argument("--log", required=True)
    pnr.add_argument("--report", required=True)
    pnr.add_argument("--rc", required=True)
    pnr.add_argument("--clocks", required=True)
    pnr.add_argument("--seed", required=True)
    pnr.add_argument("--out", required=True)
    pnr.add_argument("--json", required=True)

    check = modes.add_parser("verdict")
    check.add_argument("summary")

    compare = modes.add_parser("seeds")
    compare.add_argument("--committed", required=True)
    compare.add_argument("--out", required=True)
    compare.add_argument("summaries", nargs="+")

    args = parser.parse_args()
    handlers = {"synth": synth_summary, "pnr": pnr_summary, "verdict": verdict, "seeds": seeds}
    try:
        return handlers[args.mode](args)
    except ReportError as error:
        print(f"report: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
