#!/usr/bin/env python3
# ============================================================================
# supply_sources.py : sign-off feed points at the met5 strap ends
# ============================================================================
"""Print the [power] sources of the sign-off configuration from a DEF."""

import argparse
import re
import sys


def strap_ends(text, net):
    start, end = text.find("\nPINS"), text.find("END PINS")
    if start < 0 or end < 0:
        raise SystemExit("supply_sources: the DEF has no PINS section")
    pins = text[start:end]
    match = re.search(r"- %s \+ NET %s .*?;\n(?=    - |\Z)" % (net, net), pins, re.S)
    if match is None:
        raise SystemExit(f"supply_sources: no pin of {net}")
    block = match.group(0)
    origin_x, origin_y = map(int, re.search(r"FIXED \( (-?\d+) (-?\d+) \)", block).groups())
    ends = set()
    for x0, y0, x1, y1 in re.findall(r"LAYER met5 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
        x0, y0, x1, y1 = map(int, (x0, y0, x1, y1))
        # Each strap is a pin over its whole length and a square at either end
        if x1 - x0 == y1 - y0:
            ends.add(((x0 + x1) // 2 + origin_x, (y0 + y1) // 2 + origin_y))
    return sorted(ends, key=lambda end: (end[1], end[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    for net in ("VDD", "VSS"):
        ends = strap_ends(text, net)
        if not ends:
            print(f"supply_sources: {net} has no strap ends", file=sys.stderr)
            return 1
        points = [f'["met5", {x / units:7.2f}, {y / units:7.2f}]' for x, y in ends]
        print(f"sources.{net} = [")
        for start in range(0, len(points), 2):
            print("    " + ", ".join(points[start:start + 2]) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
