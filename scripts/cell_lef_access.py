#!/usr/bin/env python3
# ============================================================================
# cell_lef_access.py : cell LEF with met1-only access to some pins
# ============================================================================
"""Writes a copy of the cell LEF in which a pin loses its li1 and mcon
shapes, which join the cell's obstructions, wherever the cell's GDS holds an
mcon on that li1 that the LEF leaves out and the pin has met1 of its own.
The router then reaches such a pin only on met1, and never drops an mcon
beside the hidden one. Prints one line for each pin changed; exits 1 when a
file can't be read or when no pin is changed.
"""

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"cell_lef_access: FAIL, {message}")
    sys.exit(1)


def gds_mcon(paths):
    found = {}
    for path in paths:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
        index = layout.find_layer(67, 44)
        if index is None:
            continue
        for cell in layout.each_cell():
            rects = []
            shapes = cell.begin_shapes_rec(index)
            while not shapes.at_end():
                box = shapes.shape().dbbox().transformed(shapes.dtrans())
                rects.append(tuple(round(v, 3) for v in (box.left, box.bottom, box.right, box.top)))
                shapes.next()
            found[cell.name] = rects
    if not found:
        fail("no cell with an mcon in the GDS files")
    return found


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
RECT = re.compile(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;")


def parse_macro(lines):
    """Ports of each pin as (start, end, [(layer, rect)]), the mcon rects of
    the whole macro, and the line of its OBS keyword or its END."""
    pins = {}
    mcon = []
    obs_line = None
    end_line = len(lines) - 1
    pin = None
    port = None
    layer = None
    in_obs = False
    for number, line in enumerate(lines):
        word = line.split()
        if not word:
            continue
        if word[0] == "PIN":
            pin = word[1]
            pins[pin] = []
        elif word[0] == "PORT" and pin:
            port = [number, None, []]
        elif word[0] == "END" and port is not None and len(word) == 1:
            port[1] = number
            pins[pin].append(port)
            port = None
        elif word[0] == "END" and pin and len(word) == 2 and word[1] == pin:
            pin = None
        elif word[0] == "OBS":
            in_obs = True
            obs_line = number
        elif word[0] == "LAYER":
            layer = word[1]
        match = RECT.match(line)
        if match:
            rect = tuple(round(float(v), 3) for v in match.groups())
            if layer == "mcon":
                mcon.append(rect)
            if port is not None:
                port[2].append((layer, rect))
    return pins, mcon, obs_line, end_line, in_obs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--gds", nargs="+", required=True, help="cell library GDS")
    args = parser.parse_args()

    hidden = gds_mcon(args.gds)
    try:
        text = open(args.lef_in).read().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read {args.lef_in}: {error}")

    out = []
    changed = []
    index = 0
    while index < len(text):
        head = re.match(r"MACRO (\S+)", text[index])
        if not head:
            out.append(text[index])
            index += 1
            continue
        name = head.group(1)
        end = next((i for i in range(index, len(text)) if text[i].strip() == f"END {name}"), None)
        if end is None:
            fail(f"macro {name} has no END")
        lines = text[index:end + 1]
        pins, listed, obs_line, end_line, has_obs = parse_macro(lines)
        unlisted = [r for r in hidden.get(name, []) if r not in listed]
        dropped_lines = set()
        moved = []
        for pin, ports in pins.items():
            li1 = [r for port in ports for layer, r in port[2] if layer == "li1"]
            met1 = [r for port in ports for layer, r in port[2] if layer == "met1"]
            if not met1 or not any(overlap(h, r) for h in unlisted for r in li1):
                continue
            for start, stop, shapes in ports:
                if any(layer not in ("li1", "mcon") for layer, _ in shapes):
                    if any(layer in ("li1", "mcon") for layer, _ in shapes):
                        fail(f"{name} {pin}: a port mixes li1 and met1")
                    continue
                dropped_lines.update(range(start, stop + 1))
                moved.extend(shapes)
            changed.append(f"{name} {pin}")
        if not moved:
            out.extend(lines)
            index = end + 1
            continue
        block = []
        for layer in ("li1", "mcon"):
            rects = [r for l, r in moved if l == layer]
            if rects:
                block.append(f"      LAYER {layer} ;\n")
                block.extend(f"        RECT {r[0]:.3f} {r[1]:.3f} {r[2]:.3f} {r[3]:.3f} ;\n" for r in rects)
        for number, line in enumerate(lines):
            if number in dropped_lines:
                continue
            if has_obs and number == obs_line:
                out.append(line)
                out.extend(block)
                continue
            if not has_obs and number == end_line:
                out.append("  OBS\n")
                out.extend(block)
                out.append("  END\n")
            out.append(line)
        index = end + 1

    if not changed:
        fail("no pin has an unlisted mcon under its li1")
    with open(args.lef_out, "w") as handle:
        handle.writelines(out)
    for entry in changed:
        print(f"cell_lef_access: {entry} reached on met1 only")
    print(f"cell_lef_access: {len(changed)} pins changed")


if __name__ == "__main__":
    main()
