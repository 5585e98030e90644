#!/usr/bin/env python3
"""Draw new fault rows and append them to the fault table."""

import argparse
import pathlib
import random
import sys

from operators import applicable

TABLE = pathlib.Path(__file__).with_name("faults.tsv")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--target", required=True, help="make target that must catch the fault")
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    rows = TABLE.read_text().splitlines() if TABLE.exists() else []
    next_id = 1 + max((int(row.split("\t")[0]) for row in rows if row and not row.startswith("#")),
                      default=0)

    candidates = []
    for name in args.files:
        lines = pathlib.Path(name).read_text().splitlines()
        for text in lines:
            for operator in applicable(name, text):
                if lines.count(text) == 1:
                    candidates.append((name, operator, text.strip()))
    if not candidates:
        sys.exit("no line of the given files takes a fault operator")

    chooser = random.Random(args.seed)
    with TABLE.open("a") as table:
        for _ in range(args.count):
            name, operator, text = chooser.choice(candidates)
            table.write(f"{next_id}\t{name}\t{operator}\t{args.target}\tlive\t{text}\n")
            print(f"{next_id} {name} {operator}: {text}")
            next_id += 1


if __name__ == "__main__":
    main()
