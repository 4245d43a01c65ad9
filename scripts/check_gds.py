#!/usr/bin/env python3
# ============================================================================
# check_gds.py : hand-off GDS read back in KLayout
# ============================================================================
"""Read the hand-off GDS and check its top cell, outline and metal fill.

Every layer in the fill step's rules must hold fill shapes on the datatype
that the merge's layer map gives it, unless it is named with --empty.
Exit 1 is a fault in the GDS, exit 2 a check that could not run.
"""

import argparse
import json
import re
import sys

import klayout.db as db


def rule_layers(path):
    with open(path) as handle:
        rules = json.load(handle)
    names = []
    for key, rule in rules["layers"].items():
        if "names" in rule:
            names.extend(rule["names"])
        else:
            names.append(rule.get("name", key))
    if not names:
        raise ValueError(f"{path} names no layer")
    return names


def fill_map(path):
    with open(path) as handle:
        text = handle.read()
    numbers = {}
    for name, layer, datatype in re.findall(r"'(\w+)\.FILL\s*:\s*(\d+)/(\d+)'", text):
        number = (int(layer), int(datatype))
        if numbers.setdefault(name, number) != number:
            raise ValueError(f"{path} maps {name} fill to both "
                             f"{numbers[name][0]}/{numbers[name][1]} and {layer}/{datatype}")
    return numbers


def count_shapes(layout, top, number):
    index = layout.find_layer(*number)
    if index is None:
        return 0
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--use-fill", required=True, help="the flow's USE_FILL")
    parser.add_argument("--fill-rules", required=True, metavar="JSON",
                        help="the fill step's rules (the flow's FILL_CONFIG)")
    parser.add_argument("--layer-map", required=True, metavar="LYT",
                        help="the technology file of the GDS merge")
    parser.add_argument("--empty", nargs="*", default=[], metavar="LAYER",
                        help="layers that the rules leave without fill")
    args = parser.parse_args()

    # Fill rules and layer map
    if args.use_fill not in ("0", "1"):
        raise ValueError(f"the flow's USE_FILL is '{args.use_fill}', not 0 or 1")
    if not args.fill_rules:
        raise ValueError("the flow gives no FILL_CONFIG")
    filled_layers = rule_layers(args.fill_rules)
    numbers = fill_map(args.layer_map)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAULT: the GDS does not read: {error}")
        print("views gds: FAIL")
        return 1

    faults = []
    top = layout.cell(args.top)
    if top is None:
        faults.append(f"no cell {args.top}")
    else:
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [args.top]:
            faults.append(f"top cells {tops}, not {args.top} alone")
        box = top.dbbox()
        print(f"gds         {args.top}, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")
        if abs(box.width() - args.die[0]) > 0.005 or abs(box.height() - args.die[1]) > 0.005:
            faults.append(f"the outline is {box.width():.2f} x {box.height():.2f} um, "
                          f"the die {args.die[0]:.2f} x {args.die[1]:.2f} um")

        # Fill by layer
        print(f"fill        rules {args.fill_rules}: {' '.join(filled_layers)}"
              f"{'' if args.use_fill == '1' else ', unused (USE_FILL 0)'}")
        for name in sorted(set(numbers) | set(filled_layers) | set(args.empty)):
            if name not in numbers:
                print(f"fill        {name:<5}  no layer map entry")
                faults.append(f"the layer map {args.layer_map} gives no datatype for {name} fill")
                continue
            count = count_shapes(layout, top, numbers[name])
            if name not in filled_layers:
                note = "not in the fill rules, none demanded"
            elif args.use_fill != "1":
                note = "fill step off, none demanded"
            elif name in args.empty:
                note = "left empty by the rules"
                if count:
                    faults.append(f"{name} holds {count} fill shapes, but is listed as left empty by the rules")
            elif count:
                note = ""
            else:
                note = "NONE"
                faults.append(f"no fill on {name} ({numbers[name][0]}/{numbers[name][1]}), "
                              f"which the fill rules fill")
            print(f"fill        {name:<5}  {numbers[name][0]}/{numbers[name][1]}  {count:>7}  {note}".rstrip())

    for fault in faults:
        print(f"FAULT: {fault}")
    print(f"views gds: {'FAIL' if faults else 'pass'}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"ERROR: {error}")
        sys.exit(2)
