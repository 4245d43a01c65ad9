#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : global route congestion drawn over the die
# ============================================================================
"""Global router's congestion report drawn over the die as an SVG.

Usage: congestion_map.py REPORT DEF SRAM_LEF OUT.svg [WIDTH]

Each crowded gcell is drawn at its worst usage over capacity, yellow just over
100% and red from 200%.
"""

import re
import sys


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_report(path):
    cells = {}
    entry = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("violation type:"):
                entry = {"kind": line.split(":", 1)[1].strip()}
            elif line.startswith("comment:"):
                m = re.search(r"capacity:(\d+)\s+usage:(\d+)", line)
                if not m or entry is None:
                    fail(f"unparsed line in {path}: {line}")
                entry["capacity"] = int(m.group(1))
                entry["usage"] = int(m.group(2))
            elif line.startswith("bbox ="):
                m = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
                if not m or entry is None or "usage" not in entry:
                    fail(f"unparsed line in {path}: {line}")
                box = tuple(float(v) for v in m.groups())
                ratio = entry["usage"] / max(entry["capacity"], 1)
                cells[box] = max(cells.get(box, 0.0), ratio)
                entry = None
            elif line.startswith("srcs:") or not line:
                continue
            else:
                fail(f"unparsed line in {path}: {line}")
    if entry is not None:
        fail(f"{path} ends inside an entry")
    return cells


def read_lef_size(path):
    with open(path) as handle:
        for line in handle:
            m = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if m:
                return float(m.group(1)), float(m.group(2))
    fail(f"no SIZE in {path}")


def read_def(path, macro, size):
    units = None
    die = None
    macros = []
    pattern = re.compile(r"-\s+\S+\s+" + re.escape(macro) +
                         r"\b.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    text = open(path).read()
    m = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not m:
        fail(f"no units in {path}")
    units = float(m.group(1))
    m = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not m:
        fail(f"no die area in {path}")
    die = tuple(float(v) / units for v in m.groups())
    components = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not components:
        fail(f"no components in {path}")
    for statement in components.group(1).split(";"):
        m = pattern.search(" ".join(statement.split()))
        if m:
            x, y = float(m.group(1)) / units, float(m.group(2)) / units
            w, h = size
            if m.group(3) in ("R90", "R270", "MXR90", "MYR90", "W", "E", "FW", "FE"):
                w, h = h, w
            macros.append((x, y, x + w, y + h))
    return die, macros


def colour(ratio):
    # 1.0 yellow to 2.0 red
    share = min(max(ratio - 1.0, 0.0), 1.0)
    green = int(230 * (1.0 - share))
    return f"rgb(255,{green},0)"


def main():
    if len(sys.argv) not in (5, 6):
        fail(__doc__.strip().splitlines()[2])
    report, def_path, lef, out = sys.argv[1:5]
    width = int(sys.argv[5]) if len(sys.argv) == 6 else 800
    macro = re.sub(r"\.lef$", "", lef.rsplit("/", 1)[-1])
    cells = read_report(report)
    die, macros = read_def(def_path, macro, read_lef_size(lef))
    if not macros:
        fail(f"no instance of {macro} in {def_path}")
    x0, y0, x1, y1 = die
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))

    def rect(box, style):
        bx0, by0, bx1, by1 = box
        return (f'<rect x="{(bx0 - x0) * scale:.2f}" y="{(y1 - by1) * scale:.2f}" '
                f'width="{(bx1 - bx0) * scale:.2f}" height="{(by1 - by0) * scale:.2f}" {style}/>')

    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}">',
             rect(die, 'fill="white" stroke="black" stroke-width="2"')]
    for box in macros:
        parts.append(rect(box, 'fill="rgb(225,225,225)" stroke="rgb(120,120,120)" stroke-width="1"'))
    for box, ratio in sorted(cells.items(), key=lambda item: item[1]):
        parts.append(rect(box, f'fill="{colour(ratio)}" stroke="none"'))
    parts.append("</svg>")
    with open(out, "w") as handle:
        handle.write("\n".join(parts) + "\n")
    worst = max(cells.values()) if cells else 0.0
    print(f"congestion_map: {len(cells)} gcells over capacity, worst {100 * worst:.0f}%, "
          f"{len(macros)} macros, {width}x{height} px")


if __name__ == "__main__":
    main()
