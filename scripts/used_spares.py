#!/usr/bin/env python3
# ============================================================================
# used_spares.py : spare cells that a layout's nets use
# ============================================================================
"""Lists, one a line, each spare cell (spare_NN_*) of a DEF with a pin on a
net other than its cluster's tie nets: the cells that a metal-only change
took into use. Exits 1 when there is none."""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: used_spares.py DEF")
    text = open(sys.argv[1]).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("used_spares: the DEF has no NETS section")
    used = set()
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        if re.match(r"spare_\d+_tie_", name):
            continue
        header = entry.split("+", 1)[0]
        for cell in re.findall(r"\( (spare_\d+_[a-z0-9]+_\d+) \S+ \)", header):
            if "_conb_" not in cell:
                used.add(cell)
    if not used:
        sys.exit("used_spares: no spare cell in use")
    print("\n".join(sorted(used)))


if __name__ == "__main__":
    main()
