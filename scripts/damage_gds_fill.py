#!/usr/bin/env python3
# ============================================================================
# damage_gds_fill.py : one layer's fill taken out of a GDS
# ============================================================================
"""Delete every shape on one layer/datatype of a GDS, in every cell.

The file is written to a new name and moved over the old one. Exit 1 when
the layer holds no shape, so that the damage never passes unnoticed.
"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("layer", metavar="LAYER/DATATYPE")
    args = parser.parse_args()
    number, datatype = (int(part) for part in args.layer.split("/"))

    layout = db.Layout()
    layout.read(args.gds)
    index = layout.find_layer(number, datatype)
    deleted = 0
    if index is not None:
        for cell in layout.each_cell():
            deleted += cell.shapes(index).size()
            cell.shapes(index).clear()
    if not deleted:
        print(f"damage_gds_fill.py: no shape on {args.layer} in {args.gds}", file=sys.stderr)
        return 1

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.gds + ".tmp", options)
    os.replace(args.gds + ".tmp", args.gds)
    print(f"damage_gds_fill.py: {deleted} shapes deleted on {args.layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
