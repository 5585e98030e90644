#!/usr/bin/env python3
import argparse
import json
import re
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

STANDARD_VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}
SIDE_BANKS = {2, 3, 6, 7}
COMPLEMENT = {"A": "B", "C": "D"}
CLOCK_FUNCTION = re.compile(r"^(PCLKT\d_\d|[UL][LR]C_GPLL\dT_IN)$")
DOC_BEGIN = ".. begin pin table"
DOC_END = ".. end pin table"


class PlanError(Exception):
    pass


def load_package(path):
    with open(path) as handle:
        iodb = json.load(handle)
    sites = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    by_site = {}
    for pin, loc in iodb["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        meta = sites[key]
        functions = meta.get("function", "")
        pins[pin] = {
            "bank": meta["bank"],
            "site": key,
            "pio": loc["pio"],
            "function": functions,
            "functions": functions.split("/") if functions else [],
        }
        by_site[key] = pin
    for info in pins.values():
        row, col, pio = info["site"]
        other = COMPLEMENT.get(pio)
        info["complement"] = by_site.get((row, col, other)) if other else None
    return pins


def parse_table(path):
    banks = {}
    clocks = {}
    groups = []
    ports = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            where = f"{path}:{number}"
            if fields[0] == "bank" and len(fields) == 3:
                banks[int(fields[1])] = fields[2]
            elif fields[0] == "clock" and len(fields) == 3:
                clocks[fields[1]] = float(fields[2])
            elif fields[0] == "group" and len(fields) >= 2:
                groups.append((" ".join(fields[1:]), []))
            elif fields[0] == "port" and len(fields) == 7:
                if not groups:
                    raise PlanError(f"{where}: port before any group")
                name, direction, standard, bank, pin, function = fields[1:]
                port = {
                    "name": name,
                    "dir": direction,
                    "standard": standard,
                    "bank": int(bank),
                    "pin": pin,
                    "function": function,
                    "where": where,
                }
                groups[-1][1].append(port)
                ports.append(port)
            else:
                raise PlanError(f"{where}: cannot parse '{line}'")
    return banks, clocks, groups, ports


def check_plan(pins, banks, clocks, ports):
    errors = []
    used = {}
    names = {}

    for port in ports:
        where, name, pin = port["where"], port["name"], port["pin"]

        if name in names:
            errors.append(f"{where}: port {name} already placed at {names[name]}")
        names[name] = where
        if port["dir"] not in ("in", "out", "inout"):
            errors.append(f"{where}: {name} has direction '{port['dir']}'")
        if port["standard"] not in STANDARD_VCCIO:
            errors.append(f"{where}: {name} has unknown standard {port['standard']}")
            continue

        info = pins.get(pin)
        if info is None:
            errors.append(f"{where}: pin {pin} is not a user I/O of {PACKAGE}")
            continue
        if info["bank"] != port["bank"]:
            errors.append(f"{where}: {name} on {pin} is in bank {info['bank']}, planned bank {port['bank']}")
        if port["function"] != "-" and port["function"] not in info["functions"]:
            errors.append(f"{where}: {name} needs {port['function']} but {pin} is '{info['function']}'")

        planned = banks.get(info["bank"])
        if planned is None:
            errors.append(f"{where}: bank {info['bank']} has no VCCIO in the plan")
        elif planned != STANDARD_VCCIO[port["standard"]]:
            errors.append(f"{where}: {name} is {port['standard']} in bank {info['bank']} at {planned} V")

        taken = [pin]
        if port["standard"] == "LVDS":
            if info["bank"] not in SIDE_BANKS:
                errors.append(f"{where}: LVDS port {name} is outside the left and right banks")
            if info["pio"] not in COMPLEMENT:
                errors.append(f"{where}: LVDS port {name} on {pin} is not a true pin (site {info['pio']})")
            elif port["dir"] != "in" and info["pio"] != "A":
                errors.append(f"{where}: LVDS output {name} on {pin} has no true LVDS driver (site {info['pio']})")
            if info["complement"]:
                taken.append(info["complement"])
        for site in taken:
            if site in used:
                errors.append(f"{where}: pin {site} for {name} is already used by {used[site]}")
            used[site] = name

    for clock in clocks:
        port = next((p for p in ports if p["name"] == clock), None)
        if port is None:
            errors.append(f"clock {clock} has no port entry")
        elif port["dir"] != "in" or not CLOCK_FUNCTION.match(port["function"]):
            errors.append(f"{port['where']}: clock {clock} must be an input on a PCLK or PLL input pin")
    return errors


def expand_netlist_ports(path, top):
    with open(path) as handle:
        netlist = json.load(handle)
    module = netlist["modules"].get(top)
    if module is None:
        raise PlanError(f"{path}: no module {top}")
    bits = {}
    for name, port in module["ports"].items():
        direction = {"input": "in", "output": "out", "inout": "inout"}[port["direction"]]
        width = len(port["bits"])
        if width == 1 and "offset" not in port:
            bits[name] = direction
            continue
        base = port.get("offset", 0)
        for index in range(width):
            bits[f"{name}[{base + index}]"] = direction
    return bits


def check_netlist(bits, ports):
    errors = []
    planned = {p["name"]: p for p in ports}
    for name, direction in sorted(bits.items()):
        port = planned.get(name)
        if port is None:
            errors.append(f"netlist port {name} has no pin")
        elif port["dir"] != direction:
            errors.append(f"netlist port {name} is {direction}, planned {port['dir']}")
    for name in sorted(planned):
        if name not in bits:
            errors.append(f"planned port {name} is not a port of the netlist")
    return errors


def render_lpf(table_path, clocks, groups):
    lines = [
        f"# generated by flow/pinplan.py from {table_path}, edit the table and not this file",
        "",
        "SYSCONFIG MASTER_SPI_PORT=DISABLE CONFIG_IOVOLTAGE=3.3;",
    ]
    for title, ports in groups:
        lines += ["", f"# {title.lower()}"]
        for port in ports:
            if port["name"] in clocks:
                lines.append(f'FREQUENCY PORT "{port["name"]}" {clocks[port["name"]]:g} MHZ;')
        for port in ports:
            lines.append(f'LOCATE COMP "{port["name"]}" SITE "{port["pin"]}";')
        for port in ports:
            lines.append(f'IOBUF PORT "{port["name"]}" IO_TYPE={port["standard"]};')
    return "\n".join(lines) + "\n"


def render_rst(pins, groups):
    rows = [("Port", "Dir", "Pin", "Bank", "Standard", "Complement", "Pin function")]
    for _, ports in groups:
        for port in ports:
            info = pins[port["pin"]]
            complement = info["complement"] if port["standard"] == "LVDS" else ""
            rows.append((
                f"``{port['name']}``", port["dir"], port["pin"], str(info["bank"]),
                port["standard"], complement or "", info["function"],
            ))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)

    def fmt(row):
        return "  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip()

    out = [rule, fmt(rows[0]), rule] + [fmt(r) for r in rows[1:]] + [rule]
    return "\n".join(out) + "\n"


def splice_doc(text, table):
    if DOC_BEGIN not in text or DOC_END not in text:
        raise PlanError(f"document has no '{DOC_BEGIN}' and '{DOC_END}' markers")
    head, rest = text.split(DOC_BEGIN, 1)
    _, tail = rest.split(DOC_END, 1)
    return f"{head}{DOC_BEGIN}\n\n{table}\n{DOC_END}{tail}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="flow/pins.txt")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--lpf", help="write the LPF here")
    parser.add_argument("--doc", help="refresh the pin table inside this document")
    parser.add_argument("--check", action="store_true",
                        help="compare --lpf and --doc with what would be written, change nothing")
    parser.add_argument("--netlist", help="yosys JSON whose top ports must match the table")
    parser.add_argument("--top", default="board_top")
    args = parser.parse_args()

    try:
        pins = load_package(args.iodb)
        banks, clocks, groups, ports = parse_table(args.table)
        errors = check_plan(pins, banks, clocks, ports)
        if args.netlist:
            errors += check_netlist(expand_netlist_ports(args.netlist, args.top), ports)
    except (OSError, KeyError, ValueError, PlanError) as error:
        print(f"pinplan: {error}", file=sys.stderr)
        return 1
    if errors:
        for error in errors:
            print(f"FAIL pinplan: {error}", file=sys.stderr)
        return 1

    outputs = []
    if args.lpf:
        outputs.append((args.lpf, lambda old: render_lpf(args.table, clocks, groups)))
    if args.doc:
        outputs.append((args.doc, lambda old: splice_doc(old, render_rst(pins, groups))))

    stale = []
    for path, render in outputs:
        try:
            with open(path) as handle:
                old = handle.read()
        except FileNotFoundError:
            if args.check or path == args.doc:
                print(f"pinplan: {path} is missing", file=sys.stderr)
                return 1
            old = ""
        try:
            new = render(old)
        except PlanError as error:
            print(f"pinplan: {path}: {error}", file=sys.stderr)
            return 1
        if new == old:
            continue
        if args.check:
            stale.append(path)
        else:
            with open(path, "w") as handle:
                handle.write(new)
    if stale:
        print(f"pinplan: out of date with {args.table}: {' '.join(stale)}", file=sys.stderr)
        return 1

    lvds = sum(p["standard"] == "LVDS" for p in ports)
    print(f"pinplan: {len(ports)} ports, {lvds} LVDS pairs, {len(clocks)} clocks, "
          f"{len({p['bank'] for p in ports})} banks, plan OK")
    return 0


if __name__ == "__main__":
    sys.exit(main())
