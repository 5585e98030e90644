#!/usr/bin/env python3
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        print("usage: results.py RESULTS_DIR TARGET...", file=sys.stderr)
        return 2
    folder = Path(sys.argv[1])
    targets = sys.argv[2:]
    passed = failed = 0
    for target in targets:
        path = folder / target
        state = path.read_text().strip() if path.exists() else "missing"
        if state == "pass":
            passed += 1
        else:
            failed += 1
        print(f"{target}: {state}")
    if not targets:
        failed += 1
        print("no check targets")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
