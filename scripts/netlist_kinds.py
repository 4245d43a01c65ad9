#!/usr/bin/env python3
# ============================================================================
# netlist_kinds.py : netlist cells by kind and by type
# ============================================================================
"""Cells of flat netlists (Verilog) or placed layouts (DEF) by kind and by
type, side by side, with the sign-off size check's two counts."""

import argparse
import re
import sys
from collections import Counter

KINDS = [
    ("sequential", re.compile(r"__(s?dfx|s?dfr|s?dfs|s?dfb|s?edf|sedf|dl[xr]|dlrt|ebufn_never)")),
    ("clock gates", re.compile(r"__s?dlclkp")),
    ("buffers", re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf\w+|dlygate\w+|dlymetal\w+|probe_p|probec_p)_\d+$")),
    ("inverters", re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")),
    ("ties", re.compile(r"__conb_")),
    ("macros", re.compile(r"^(?!sky130_fd_sc_)")),
    ("fill", re.compile(r"__fill_\d+$")),
    ("tap", re.compile(r"__tap\w*$")),
    ("decap", re.compile(r"__decap_\d+$")),
    ("diode", re.compile(r"__diode_\d+$")),
]
PHYSICAL = ("fill", "tap", "decap", "diode")
ORDER = ["sequential", "clock gates", "buffers", "inverters", "ties", "combinational", "macros"] + list(PHYSICAL)

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
SPARE = re.compile(r"^spare_\d+_")
SPARE_TIE = re.compile(r"^spare_\d+_tie_\w+$")


def fail(message):
    sys.exit(f"netlist_kinds: {message}")


def kind_of(cell):
    for kind, pattern in KINDS:
        if pattern.search(cell):
            return kind
    return "combinational"


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_verilog(path, text):
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules; a flat netlist holds one")
    cells = []
    for match in INSTANCE.finditer(text):
        cell, instance = match.group(1), match.group(2).lstrip("\\")
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"):
            continue
        if not cell.startswith("sky130_"):
            fail(f"{path}: instance {instance} of {cell}, outside the kit")
        end = text.find(");", match.end())
        if end < 0:
            fail(f"{path}: instance {instance} is not closed")
        nets = re.findall(r"\.\w+\s*\(\s*([^()]*?)\s*\)", text[match.end():end])
        cells.append((cell, instance, [net.lstrip("\\") for net in nets]))
    return cells


def read_def(path, text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    cells = [(cell, instance.lstrip("\\"), None)
             for instance, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)]
    if len(cells) != int(section.group(1)):
        fail(f"{path}: COMPONENTS gives {section.group(1)} cells, {len(cells)} read")
    return cells


def read_cells(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    cells = read_def(path, text) if path.endswith(".def") else read_verilog(path, text)
    if not cells:
        fail(f"{path}: no cells")
    return cells


# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
def count(cells):
    types = Counter(cell for cell, _, _ in cells)
    kinds = Counter()
    for cell, number in types.items():
        kinds[kind_of(cell)] += number

    # A spare is in use once a pin reaches a net other than its cluster's ties
    spares = [(cell, nets) for cell, instance, nets in cells if SPARE.match(instance)]
    kinds["spare_* cells"] = len(spares)
    if cells[0][2] is not None:
        kinds["spare_* in use"] = sum(
            1 for cell, nets in spares
            if kind_of(cell) != "ties" and any(not SPARE_TIE.match(net) for net in nets))

    # The size check counts every mapped cell but macros, and logic_cells
    # leaves out buffers and ties as well
    physical = sum(kinds[kind] for kind in PHYSICAL)
    kinds["synth_cells"] = len(cells) - kinds["macros"] - physical
    kinds["logic_cells"] = kinds["synth_cells"] - kinds["buffers"] - kinds["ties"]
    kinds["all cells"] = len(cells)
    return types, kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="flat Verilog netlist or DEF")
    parser.add_argument("--label", action="append", default=[], help="column heading, once a netlist")
    parser.add_argument("--types", action="store_true",
                        help="also each cell type whose count differs between the first and last netlist")
    args = parser.parse_args()
    if args.label and len(args.label) != len(args.netlists):
        fail("give one --label a netlist, or none")
    labels = args.label or args.netlists

    counts = [count(read_cells(path)) for path in args.netlists]
    width = max(12, max(len(label) for label in labels) + 2)
    delta = len(counts) == 2

    def row(name, values):
        line = f"{name:<18}" + "".join(f"{value:>{width}}" for value in values)
        if delta and all(isinstance(value, int) for value in values):
            line += f"{values[-1] - values[0]:>+9}"
        print(line)

    print(f"{'kind':<18}" + "".join(f"{label:>{width}}" for label in labels) +
          (f"{'change':>9}" if delta else ""))
    for kind in ORDER + ["all cells", "spare_* cells", "spare_* in use", "synth_cells", "logic_cells"]:
        # A DEF has no connections, so its spares in use are not known
        if kind == "spare_* in use" and all(kind not in kinds for _, kinds in counts):
            continue
        row(kind, [kinds.get(kind, "-") if kind == "spare_* in use" else kinds[kind] for _, kinds in counts])

    if args.types:
        first, last = counts[0][0], counts[-1][0]
        print()
        print(f"{'type':<34}{'kind':<15}" + "".join(f"{label:>{width}}" for label in labels) +
              (f"{'change':>9}" if delta else ""))
        shown = [cell for cell in sorted(set(first) | set(last), key=lambda c: (kind_of(c), c))
                 if first[cell] != last[cell] or len(counts) == 1]
        if not shown:
            print("no cell type differs")
        for cell in shown:
            values = [types[cell] for types, _ in counts]
            print(f"{cell.replace('sky130_fd_sc_hd__', ''):<34}{kind_of(cell):<15}" +
                  "".join(f"{value:>{width}}" for value in values) +
                  (f"{values[-1] - values[0]:>+9}" if delta else ""))


if __name__ == "__main__":
    main()
