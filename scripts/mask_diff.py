#!/usr/bin/env python3
# ============================================================================
# mask_diff.py : layers that differ between two GDS files
# ============================================================================
"""Compares two layouts layer by layer: for every layer and datatype in
either file, the area and number of polygons of their XOR over the flat top
cell. Prints one line a layer and a last line that names the changed
layers; exits 1 when a layer that --allow leaves out differs, and stops
when a file cannot be read."""

import argparse
import sys

import klayout.db as db


def load(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"mask_diff: cannot read {path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"mask_diff: {path} has no cell {top}")
    return layout, cell


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("top")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="layers (LAYER/DATATYPE) that may differ; any other must not")
    args = parser.parse_args()

    before, before_top = load(args.before, args.top)
    after, after_top = load(args.after, args.top)
    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in layout.layer_infos()})
    if not keys:
        sys.exit("mask_diff: no layers")

    shape_store = db.DeepShapeStore()
    changed = []
    for layer, datatype in keys:
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), shape_store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        count = difference.count()
        name = f"{layer}/{datatype}"
        print(f"{name:8s} {'differs' if count else 'same':8s} {count:8d} polygons  {area:12.3f} um2")
        if count:
            changed.append(name)

    print(f"mask_diff: changed {' '.join(changed) if changed else 'none'}")
    broken = [name for name in changed if name not in args.allow]
    if broken:
        print(f"mask_diff: FAIL, layers outside --allow differ: {' '.join(broken)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
