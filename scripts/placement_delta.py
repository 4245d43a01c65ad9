#!/usr/bin/env python3
# ============================================================================
# placement_delta.py : cells added, removed, resized and moved
# ============================================================================
"""Compare two placement tables written by placement_dump.tcl."""

import argparse
import re
import sys
from collections import Counter


def load(path):
    cells = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    sys.exit(f"placement_delta: {path}:{number}: unparsed line")
                name, master, x, y = fields
                cells[name] = (master, float(x), float(y))
    except OSError as error:
        sys.exit(f"placement_delta: {error}")
    if not cells:
        sys.exit(f"placement_delta: no cells in {path}")
    return cells


def kind(master):
    return re.sub(r"_\d+$", "", re.sub(r"^sky130_fd_sc_hd__", "", master))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = load(args.before)
    after = load(args.after)
    added = Counter(kind(cell[0]) for name, cell in after.items() if name not in before)
    removed = Counter(kind(cell[0]) for name, cell in before.items() if name not in after)
    resized = 0
    steps = []
    for name, (master, x, y) in after.items():
        if name not in before:
            continue
        master0, x0, y0 = before[name]
        resized += master != master0
        if (x, y) != (x0, y0):
            steps.append(abs(x - x0) + abs(y - y0))
    steps.sort()
    print(f"cells before {len(before)}, after {len(after)}")
    print(f"added {sum(added.values())}: " + ", ".join(f"{k} {v}" for k, v in added.most_common(8)))
    print(f"removed {sum(removed.values())}: " + ", ".join(f"{k} {v}" for k, v in removed.most_common(8)))
    print(f"resized {resized}")
    if steps:
        print(f"moved {len(steps)}: mean {sum(steps) / len(steps):.2f} um, "
              f"median {steps[len(steps) // 2]:.2f} um, largest {steps[-1]:.1f} um")
    else:
        print("moved 0")


if __name__ == "__main__":
    main()
