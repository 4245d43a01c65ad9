#!/usr/bin/env python3
# ============================================================================
# gds_pins.py : pin shapes copied to the drawing datatype
# ============================================================================
"""Copy the pin shapes of the top cell to the metal's drawing datatype.

The stream writer puts pins on datatype 16 only. The kit's DRC deck and the
wires of a parent reach metal on datatype 20, so each pin shape is drawn there
too.
"""

import argparse
import sys

import klayout.db as db

# li1 and met1 to met5: (layer, pin datatype, drawing datatype)
LAYERS = [(67, 16, 20), (68, 16, 20), (69, 16, 20), (70, 16, 20), (71, 16, 20), (72, 16, 20)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()

    copied = 0
    for number, pin, drawing in LAYERS:
        source = layout.find_layer(number, pin)
        if source is None:
            continue
        target = layout.layer(number, drawing)
        shapes = top.shapes(source)
        copied += shapes.size()
        top.shapes(target).insert(shapes)

    if copied == 0:
        print(f"gds_pins: no pin shapes in {top.name}", file=sys.stderr)
        return 1
    layout.write(args.target)
    print(f"gds_pins: {copied} pin shapes of {top.name} copied to datatype 20")
    return 0


if __name__ == "__main__":
    sys.exit(main())
