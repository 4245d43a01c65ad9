#!/usr/bin/env python3
# ============================================================================
# mcon_merge.py : routed mcon that merge with a cell's own into a long one
# ============================================================================
"""Finds each li1-to-met1 via of the routing whose mcon overlaps an mcon of
the cell below it without covering it, so that the two merge into one cut
longer than the kit allows (ct.1_b, 0.17 um). The router sees no fault
there, because both belong to the same pin. Such a via lands on a pin that
the cell already brings up to met1, so its cut is taken out and its met1
stays as a patch over the pin's met1, which the wire then meets; the met1
keeps the shape that the router checked. A via whose met1 meets no met1 of
the pin stops the script. Writes the DEF so changed and one line for each
via; exits 1 when a via could not be taken out or a file could not be read.
With --check it writes no DEF and exits 1 when it finds any such via.
"""

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db


def fail(message):
    print(f"mcon_merge: FAIL, {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_gds_mcon(paths):
    """Each cell's own mcon rects, in um, from the cell library's GDS: the
    LEF leaves some out (sdfstp_1 shows one of the two under SET_B)."""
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
                rects.append((box.left, box.bottom, box.right, box.top))
                shapes.next()
            if rects:
                found[cell.name] = rects
    if not found:
        fail("no cell with an mcon in the GDS files")
    return found


def read_lef(paths):
    """Vias with their mcon and met1 rects, and cells with their mcon rects
    (pins and obstructions) and each pin's met1 rects, in um."""
    vias = {}
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"\nVIA (\S+)[^\n]*\n(.*?)\nEND \1\b", text, re.S):
            name, body = match.groups()
            rects = defaultdict(list)
            layer = None
            for line in body.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    rects[layer].append(tuple(float(w) for w in words[1:5]))
            if rects.get("mcon") and rects.get("met1"):
                vias[name] = rects
        for match in re.finditer(r"\nMACRO (\S+)\n(.*?)\nEND \1\n", text, re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            mcon, pins = [], defaultdict(list)
            for part in re.finditer(r"\n  (PIN (\S+)|OBS)\n(.*?)\n  END\b", body, re.S):
                pin = part.group(2)
                layer = None
                for line in part.group(3).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        rect = tuple(float(w) for w in words[1:5])
                        if layer == "mcon":
                            mcon.append(rect)
                        elif layer == "met1" and pin:
                            pins[pin].append(rect)
            if mcon and size:
                cells[name] = (float(size.group(1)), float(size.group(2)), mcon, pins)
    if not vias or not cells:
        fail("no li1-to-met1 via or no cell with an mcon in the LEF files")
    return vias, cells


def place(rect, width, height, x, y, orient):
    """A cell's rect at its DEF place and orientation."""
    x0, y0, x1, y1 = rect
    if orient in ("N", "R0"):
        box = (x0, y0, x1, y1)
    elif orient in ("FS", "MX"):
        box = (x0, height - y1, x1, height - y0)
    elif orient in ("FN", "MY"):
        box = (width - x1, y0, width - x0, y1)
    elif orient in ("S", "R180"):
        box = (width - x1, height - y1, width - x0, height - y0)
    else:
        return None
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def same(a, b):
    return all(abs(p - q) < 1e-6 for p, q in zip(a, b))


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_in")
    parser.add_argument("def_out", nargs="?")
    parser.add_argument("--check", action="store_true", help="only report, and fail on any merged via")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, then cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell library GDS")
    args = parser.parse_args()
    if not args.check and not args.def_out:
        parser.error("the DEF to write is missing")

    vias, cells = read_lef(args.lef)
    for name, rects in read_gds_mcon(args.gds).items():
        if name in cells:
            width, height, mcon, pins = cells[name]
            cells[name] = (width, height, rects, pins)
    try:
        lines = open(args.def_in).readlines()
    except OSError as error:
        fail(f"cannot read {args.def_in}: {error}")
    units = next((int(m.group(1)) for m in (re.match(r"UNITS DISTANCE MICRONS (\d+)", l) for l in lines) if m), None)
    if not units:
        fail("the DEF gives no units")

    # Cells that hold an mcon, binned by 10 um
    bins = defaultdict(list)
    in_components = False
    placed = 0
    for line in lines:
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not match or match.group(2) not in cells:
            continue
        name, master, x, y, orient = match.groups()
        width, height, mcon, pins = cells[master]
        x, y = int(x) / units, int(y) / units
        placed += 1
        for bx in range(int(x // 10), int((x + width) // 10) + 1):
            for by in range(int(y // 10), int((y + height) // 10) + 1):
                bins[(bx, by)].append((name, master, x, y, orient))
    if placed == 0:
        fail("no placed cell with an mcon in the DEF")

    # Vias of the nets' wiring, each checked against the cells beneath
    out = []
    removed = []
    in_nets = False
    net = None
    connections = set()
    via_line = re.compile(r"^(\s*)(NEW|\+ ROUTED) li1 \( (-?\d+) (-?\d+) \) (\S+)\s*(;?)\s*$")
    for line in lines:
        if line.startswith("NETS"):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if in_nets:
            head = re.match(r"\s*- (\S+)", line)
            if head:
                net = head.group(1)
                connections = set()
            connections.update(re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0] if "+" in line else line))
            match = via_line.match(line)
            if match and match.group(5) in vias:
                indent, word, x, y, via, end = match.groups()
                x, y = int(x) / units, int(y) / units
                shape = vias[via]
                cut = [(r[0] + x, r[1] + y, r[2] + x, r[3] + y) for r in shape["mcon"]]
                pad = [(r[0] + x, r[1] + y, r[2] + x, r[3] + y) for r in shape["met1"]]
                found = None
                for name, master, cx, cy, orient in bins[(int(x // 10), int(y // 10))]:
                    width, height, mcon, pins = cells[master]
                    for rect in mcon:
                        box = place(rect, width, height, cx, cy, orient)
                        if box and any(overlap(box, c) and not same(box, c) for c in cut):
                            found = (name, master, cx, cy, orient, box)
                if found:
                    name, master, cx, cy, orient, box = found
                    width, height, mcon, pins = cells[master]
                    joined = [pin for inst, pin in connections if inst == name]
                    met1 = [place(r, width, height, cx, cy, orient) for pin in joined for r in pins.get(pin, [])]
                    if not any(m and overlap(m, p) for m in met1 for p in pad):
                        fail(f"{via} of {net} at ({x:.3f}, {y:.3f}) merges with an mcon of {name} "
                             f"and its met1 meets no met1 of the pin")
                    removed.append(f"{net} {via} ({x:.3f}, {y:.3f}) on {name} ({master})")
                    # The via's met1 stays as a patch, so the met1 keeps its
                    # shape, and the wire meets the pin's met1 there
                    patch = " ".join(str(round(v * units)) for v in shape["met1"][0])
                    line = (f"{indent}{word} met1 ( {round(x * units)} "
                            f"{round(y * units)} ) RECT ( {patch} ){' ' + end if end else ''}\n")
        out.append(line)

    if args.check:
        for entry in removed:
            print(f"mcon_merge: merged mcon on {entry}")
        if removed:
            fail(f"{len(removed)} routed mcon merge with a cell's own, {placed} cells with an mcon checked")
        print(f"mcon_merge: 0 routed mcon merge with a cell's own, {placed} cells with an mcon checked")
        return

    with open(args.def_out, "w") as handle:
        handle.writelines(out)
    for entry in removed:
        print(f"mcon_merge: cut taken out of {entry}")
    print(f"mcon_merge: {len(removed)} via cuts taken out, {placed} cells with an mcon checked")


if __name__ == "__main__":
    main()
