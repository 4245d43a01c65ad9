#!/usr/bin/env python3
# ============================================================================
# cell_counts.py : synthesized cells by unit
# ============================================================================

import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+)_\d+$")
TIE = re.compile(r"__conb_")
REGISTER = re.compile(r"__(s?df|s?edf|sedf)")
MACRO = re.compile(r"^sky130_sram_")


def read_report(path):
    cells = defaultdict(dict)
    children = defaultdict(dict)
    module = None
    in_children = False
    for line in open(path):
        header = re.match(r"^=== (.+) ===", line)
        if header:
            module = header.group(1)
            in_children = False
            if " " in module:
                module = None
            continue
        if module is None:
            continue
        if re.match(r"^\s+\d+\s+-\s+submodules", line):
            in_children = True
            continue
        row = re.match(r"^\s+(\d+)\s+(\S+)\s+(\S+)\s*$", line)
        if not row:
            continue
        count, area, name = int(row.group(1)), row.group(2), row.group(3)
        if in_children and area == "-":
            children[module][name] = count
        elif area != "-" and name.startswith("sky130"):
            cells[module][name] = count
    return cells, children


# Logic cells leave out buffers and ties, as the sign-off's size figure does
def main():
    report, top = sys.argv[1], sys.argv[2]
    cells, children = read_report(report)
    if top not in cells and top not in children:
        sys.exit(f"cell_counts: {top} is not in {report}")

    instances = defaultdict(int)
    pending = [(top, 1)]
    while pending:
        module, count = pending.pop()
        instances[module] += count
        for child, times in children.get(module, {}).items():
            pending.append((child, count * times))

    units = defaultdict(lambda: defaultdict(int))
    for module, count in instances.items():
        unit = units[module.split("$")[0]]
        unit["instances"] += count
        for name, number in cells.get(module, {}).items():
            total = number * count
            if MACRO.search(name):
                unit["macros"] += total
            elif BUFFER.search(name):
                unit["buffers"] += total
            elif TIE.search(name):
                unit["ties"] += total
            else:
                unit["logic"] += total
                if REGISTER.search(name):
                    unit["registers"] += total

    columns = ["instances", "logic", "registers", "buffers", "ties", "macros"]
    print(f"{'unit':<24}" + "".join(f"{c:>11}" for c in columns) + f"{'per instance':>14}")
    totals = defaultdict(int)
    for name in sorted(units, key=lambda n: -units[n]["logic"]):
        unit = units[name]
        each = unit["logic"] / unit["instances"]
        print(f"{name:<24}" + "".join(f"{unit[c]:>11}" for c in columns) + f"{each:>14.0f}")
        for c in columns[1:]:
            totals[c] += unit[c]
    print(f"{'total':<24}{'':>11}" + "".join(f"{totals[c]:>11}" for c in columns[1:]))


if __name__ == "__main__":
    main()
