#!/usr/bin/env python3
# ============================================================================
# check_gds.py : hand-off GDS read back in KLayout
# ============================================================================
"""Read the hand-off GDS and check its top cell, outline and metal fill.

Exit 1 is a fault in the GDS, exit 2 a check that could not run.
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--fill", nargs="+", required=True, metavar="LAYER/DATATYPE")
    args = parser.parse_args()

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

        # Fill on any of the metals; the kit's rules leave some without
        filled = []
        for name in args.fill:
            number, datatype = (int(part) for part in name.split("/"))
            index = layout.find_layer(number, datatype)
            if index is not None and not top.begin_shapes_rec(index).at_end():
                filled.append(name)
        print(f"fill        on {' '.join(filled) if filled else 'no layer'}")
        if not filled:
            faults.append(f"no fill on {' '.join(args.fill)}")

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
