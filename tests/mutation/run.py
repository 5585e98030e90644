#!/usr/bin/env python3
"""Plant every live fault of the table in a copy of the tree, one at a time,
and fail unless the named check catches each of them."""

import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

from operators import apply

ROOT = pathlib.Path(__file__).resolve().parents[2]
TABLE = pathlib.Path(__file__).with_name("faults.tsv")


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard"],
                             cwd=ROOT, capture_output=True, text=True, check=True)
    return [name for name in listing.stdout.splitlines() if (ROOT / name).is_file()]


def plant(row, workdir):
    fault_id, name, operator, target, _, text = row
    copy = pathlib.Path(workdir) / f"fault{fault_id}"
    for file in tracked_files():
        destination = copy / file
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / file, destination)

    # the fault follows its line by content, so a moved line keeps its fault
    path = copy / name
    lines = path.read_text().splitlines(keepends=True)
    matches = [index for index, line in enumerate(lines) if line.strip() == text]
    if len(matches) != 1:
        return fault_id, "error", f"line found {len(matches)} times in {name}: {text}"
    lines[matches[0]] = apply(name, lines[matches[0]], operator)
    path.write_text("".join(lines))

    # The check runs as if started by hand, so that it stops at its first
    # failure, even when make test runs with -k.
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    result = subprocess.run(["make", "--no-print-directory", f"BUILD={copy}/build", target],
                            cwd=copy, capture_output=True, text=True, timeout=900, env=environment)
    log = result.stdout + result.stderr
    (copy / "check.log").write_text(log)

    # A copy that does not build, or a tool that is missing, proves nothing,
    # so a fault counts as caught only when the check itself reports FAIL.
    broken = re.search(r"syntax error|error: |command not found|No rule to make target|Traceback", log)
    if result.returncode == 0:
        verdict = "MISSED"
    elif broken or not re.search(r"\bFAIL\b", log):
        verdict = "error"
    else:
        verdict = "caught"
    return fault_id, verdict, f"{name} {operator} -> make {target}"


def main():
    rows = [line.split("\t") for line in TABLE.read_text().splitlines()
            if line and not line.startswith("#")]
    live = [row for row in rows if row[4] == "live"]
    if len(live) < 3:
        sys.exit(f"only {len(live)} live faults in the table, at least 3 are needed")

    workdir = tempfile.mkdtemp(prefix="faults-", dir=sys.argv[1] if len(sys.argv) > 1 else None)
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for fault_id, verdict, detail in pool.map(lambda row: plant(row, workdir), live):
            print(f"fault {fault_id}: {verdict} ({detail})")
            failed += verdict != "caught"
    for row in rows:
        if row[4] != "live":
            print(f"fault {row[0]}: listed as {row[4]}, not planted")
    if failed:
        sys.exit(f"{failed} of {len(live)} planted faults were not caught")
    print(f"all {len(live)} planted faults caught")


if __name__ == "__main__":
    main()
