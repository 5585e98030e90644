#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time

STATES = re.compile(r"^\s*(\d+) states, (\d+) rules fired in (\d+)s\.\s*$")
STATUS_CLEAN = "No error found."
STATUS_ERRORS = re.compile(r"^\s*(\d+) error\(s\) found\.\s*$")
LIVENESS = re.compile(r'^\s*(liveness property ".*" violated):?\s*$')


def apply_settings(text, settings):
    for setting in settings:
        name, _, value = setting.partition("=")
        if not value:
            sys.exit(f"bad setting {setting!r}, expected NAME=VALUE")
        pattern = re.compile(rf"^(\s*{re.escape(name)}:\s*)[^;]+;", re.M)
        text, count = pattern.subn(lambda m: f"{m.group(1)}{value};", text)
        if count != 1:
            sys.exit(f"constant {name} found {count} times, expected once")
    return text


def parse(log):
    lines = log.splitlines()
    status = None
    states = None
    messages = []
    for index, line in enumerate(lines):
        if line.strip() == "Status:":
            following = [x for x in lines[index + 1:] if x.strip()]
            if following:
                status = following[0].strip()
        match = STATES.match(line)
        if match:
            states = tuple(int(x) for x in match.groups())
        if line.strip() == "The following is the error trace for the error:":
            following = [x for x in lines[index + 1:] if x.strip()]
            if following:
                messages.append(following[0].strip())
        match = LIVENESS.match(line)
        if match:
            messages.append(match.group(1))
    return status, states, messages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--set", action="append", default=[], dest="settings")
    parser.add_argument("--expect", help="text of the error the variant must raise")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    source = pathlib.Path(args.model).resolve()
    model = out / f"{args.name}.m"
    program = out / args.name
    log_file = out / f"{args.name}.log"

    model.write_text(apply_settings(source.read_text(), args.settings))

    # build
    for command in (
        ["rumur", "--deadlock-detection", "stuck", "--output", f"{program}.c", str(model)],
        ["cc", "-O2", "-mcx16", "-o", str(program), f"{program}.c", "-lpthread"],
    ):
        try:
            built = subprocess.run(command, capture_output=True, text=True)
        except FileNotFoundError:
            print(f"{args.name}: FAIL, {command[0]} not found")
            return 1
        if built.returncode != 0:
            print(f"{args.name}: FAIL, {command[0]} exited {built.returncode}")
            print(built.stdout + built.stderr)
            return 1

    # check
    start = time.monotonic()
    try:
        run = subprocess.run([str(program)], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired as timeout:
        log_file.write_text((timeout.stdout or b"").decode(errors="replace"))
        print(f"{args.name}: FAIL, timed out after {args.timeout} s")
        return 1
    wall = time.monotonic() - start
    log = run.stdout + run.stderr
    log_file.write_text(log)

    status, states, messages = parse(log)
    if states is None or status is None:
        print(f"{args.name}: FAIL, result not parsed (exit {run.returncode}), see {log_file}")
        return 1
    summary = f"{states[0]} states, {states[1]} rules, {wall:.1f} s"

    if args.expect is None:
        if run.returncode == 0 and status == STATUS_CLEAN and not messages:
            print(f"{args.name}: PASS, {summary}")
            return 0
        print(f"{args.name}: FAIL, {summary}, exit {run.returncode}, {status}")
        for message in messages:
            print(f"  {message}")
        return 1

    caught = [m for m in messages if args.expect in m]
    if run.returncode != 0 and STATUS_ERRORS.match(status) and caught:
        print(f"{args.name}: CAUGHT, {summary}, {caught[0]}")
        return 0
    print(f"{args.name}: FAIL, expected \"{args.expect}\", {summary}, {status}")
    for message in messages:
        print(f"  {message}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
