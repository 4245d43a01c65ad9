# ============================================================================
# check_floorplan.py : placed layout against the floorplan targets
# ============================================================================

import argparse
import os
import re
import sys

import numpy
import odb
from openroad import Design, Tech

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import trace_chains  # noqa: E402

GEOMETRY = os.path.join(HERE, "..", "flow", "floorplan", "geometry.tcl")
CONFIG = os.path.join(HERE, "..", "flow", "config.mk")

APB_PORTS = ("psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr")
TEST_PORTS = ("scan_en", "test_mode", "scan_in", "scan_out")
TURNED = ("R90", "R270", "MXR90", "MYR90")
SUPPLY_NETS = ("VDD", "VSS")

# Spare cell clusters: instance names, and the cells of one cluster
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
SPARE_LIBRARY = "sky130_fd_sc_hd__"
SPARE_CLUSTER = {"nand2_2": 2, "nor2_2": 2, "inv_2": 2, "and2_2": 1, "or2_2": 1, "a21oi_2": 1,
                 "o21ai_2": 1, "xor2_2": 1, "mux2_2": 1, "buf_4": 1, "diode_2": 1, "dfrtp_2": 1,
                 "conb_1": 2}
SPARE_TIE = "conb_1"

# Items that the check judges with --only scan
SCAN_ITEMS = ("placed", "scan chains", "full scan", "used spares on scan", "spare flops off scan")


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = []

    def figure(self, name, text):
        print(f"      {name:<28} {text}")

    def judge(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {text}")
        if not ok:
            self.failed.append(name)
        return ok

    def section(self, title):
        print()
        print(f"--- {title}")


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def read_geometry(path):
    """Floorplan settings: the 'variable NAME VALUE' lines of geometry.tcl."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*variable\s+(\w+)\s+(\S.*?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    needed = ("sram_master", "sram_pattern", "edge_channel", "column_channel",
              "row_channel", "margin", "halo", "top_grid", "top_offset")
    missing = [name for name in needed if name not in settings]
    if missing:
        raise RuntimeError(f"{path} does not set {', '.join(missing)}")
    return settings


def read_make(path):
    """Simple assignments of a make file, the last one of each name winning."""
    values = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*?)\s*$", line)
            if not match:
                continue
            name, kind, value = match.groups()
            if kind == "?=" and name in values:
                continue
            values[name] = value
    return values


# ----------------------------------------------------------------------------
# Geometry helpers (database units)
# ----------------------------------------------------------------------------
def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def union_area(boxes, clip):
    boxes = [(max(b[0], clip[0]), max(b[1], clip[1]), min(b[2], clip[2]), min(b[3], clip[3]))
             for b in boxes]
    boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def overlap(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    if dx <= 0 or dy <= 0:
        return 0
    return dx * dy


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def side_of(inner, outer):
    """Side of box outer that the centre of box inner points to."""
    cx = (inner[0] + inner[2]) / 2 - (outer[0] + outer[2]) / 2
    cy = (inner[1] + inner[3]) / 2 - (outer[1] + outer[3]) / 2
    if abs(cx) > abs(cy):
        return "east" if cx > 0 else "west"
    return "north" if cy > 0 else "south"


def pins_box(inst, pattern):
    boxes = [rect(iterm.getBBox()) for iterm in inst.getITerms()
             if re.match(pattern, iterm.getMTerm().getName())]
    if not boxes:
        raise RuntimeError(f"{inst.getName()} has no pin matching {pattern}")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def cell_role(inst):
    """Standard cell as logic ("cell"), "tap" or "spare"; None for macros,
    fill and decaps."""
    master = inst.getMaster()
    kind = master.getType()
    if master.isBlock() or not kind.startswith("CORE") or kind == "CORE_SPACER" \
            or "decap" in master.getName():
        return None
    if SPARE_NAME.match(inst.getName()):
        return "spare"
    if kind == "CORE_WELLTAP":
        return "tap"
    return "cell"


def load(args):
    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    for lib in args.lib:
        tech.readLiberty(lib)
    design = Design(tech)
    if args.odb:
        design.readDb(args.odb)
    else:
        design.readDef(args.def_file)
    block = design.getBlock()
    if block is None:
        raise RuntimeError("no block in the layout")
    # The database lives as long as its design and technology objects
    return tech, design, block


class Floorplan:
    """SRAM groups and regions measured from the placed SRAMs."""

    def __init__(self, block, settings):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.core = rect(block.getCoreArea())
        self.die = rect(block.getDieArea())
        pattern = re.compile(settings["sram_pattern"])
        self.srams = []
        for inst in block.getInsts():
            if inst.getMaster().getName() != settings["sram_master"]:
                continue
            match = pattern.search(inst.getName())
            if not match:
                raise RuntimeError(f"SRAM {inst.getName()} names no plane and role")
            self.srams.append((inst, int(match.group(1)), match.group(2)))
        mid_x = (self.core[0] + self.core[2]) / 2
        mid_y = (self.core[1] + self.core[3]) / 2
        self.boxes = {inst.getName(): rect(inst.getBBox()) for inst, _, _ in self.srams}
        west = [rect(inst.getBBox()) for inst, _, _ in self.srams
                if (rect(inst.getBBox())[0] + rect(inst.getBBox())[2]) / 2 < mid_x]
        east = [rect(inst.getBBox()) for inst, _, _ in self.srams
                if (rect(inst.getBBox())[0] + rect(inst.getBBox())[2]) / 2 >= mid_x]
        south = [b for b in west + east if (b[1] + b[3]) / 2 < mid_y]
        north = [b for b in west + east if (b[1] + b[3]) / 2 >= mid_y]
        if not (west and east and south and north):
            raise RuntimeError("the SRAMs do not stand in west and east groups of two rows")
        self.spine = (max(b[2] for b in west), self.core[1], min(b[0] for b in east), self.core[3])
        self.row_mid = (max(b[3] for b in south) + min(b[1] for b in north)) // 2
        self.west, self.east, self.south, self.north = west, east, south, north
        self.slots = {(plane, role): rect(inst.getBBox()) for inst, plane, role in self.srams}

    def crossings(self):
        """Crossings of each column channel with the channel between the rows."""
        low = max(b[3] for b in self.south)
        high = min(b[1] for b in self.north)
        boxes = []
        for planes in ((0, 2), (1, 3)):
            inner = [self.slots[(plane, "list")] for plane in planes if (plane, "list") in self.slots]
            outer = [self.slots[(plane, "count")] for plane in planes if (plane, "count") in self.slots]
            if not inner or not outer:
                raise RuntimeError(f"planes {planes[0]} and {planes[1]} lack a count or list SRAM")
            if planes[0] == 0:
                boxes.append((min(b[2] for b in outer), low, max(b[0] for b in inner), high))
            else:
                boxes.append((min(b[2] for b in inner), low, max(b[0] for b in outer), high))
        return boxes

    def region_of(self, x, y):
        """Name of the floorplan region that holds a point."""
        if self.spine[0] <= x < self.spine[2]:
            return "spine"
        if y < min(b[1] for b in self.south):
            return "south margin"
        if y >= max(b[3] for b in self.north):
            return "north margin"
        side = "west" if x < self.spine[0] else "east"
        if max(b[3] for b in self.south) <= y < min(b[1] for b in self.north):
            if any(box[0] <= x < box[2] for box in self.crossings()):
                return "crossing"
            return f"row channel {side}"
        plane = (0 if side == "west" else 1) + (0 if y < self.row_mid else 2)
        count = self.slots[(plane, "count")]
        inner = self.slots[(plane, "list")]
        if count[0] <= x < count[2] or inner[0] <= x < inner[2]:
            return "over an SRAM"
        if min(count[2], inner[2]) <= x < max(count[0], inner[0]):
            return f"column channel of plane {plane}"
        return f"edge channel of plane {plane}"

    def um(self, value):
        return value / self.dbu

    def um2(self, value):
        return value / self.dbu / self.dbu

    def quadrant(self, plane):
        x0, y0, x1, y1 = self.core
        low, high = (x0, self.spine[0]) if plane % 2 == 0 else (self.spine[2], x1)
        bottom, top = (y0, self.row_mid) if plane < 2 else (self.row_mid, y1)
        return (low, bottom, high, top)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_utilization(report, fp, cells, args):
    report.section("Utilization")
    core_area = area(fp.core)
    sram_area = sum(overlap(box, fp.core) for box in fp.boxes.values())
    cell_area = sum(area(box) for box, kind in cells if kind != "spare")
    spare_area = sum(area(box) for box, kind in cells if kind == "spare")
    spares = sum(1 for _, kind in cells if kind == "spare")
    taps = sum(area(box) for box, kind in cells if kind == "tap")
    free = core_area - sram_area
    util = 100.0 * cell_area / free
    report.figure("core", f"{fp.um2(core_area):,.0f} um2 "
                  f"({fp.um(fp.core[2] - fp.core[0]):.2f} x {fp.um(fp.core[3] - fp.core[1]):.2f} um)")
    report.figure("SRAM footprints", f"{fp.um2(sram_area):,.0f} um2 in {len(fp.boxes)} SRAMs")
    report.figure("standard cells", f"{fp.um2(cell_area):,.0f} um2 in {len(cells) - spares} cells, "
                  f"taps {fp.um2(taps):,.0f} um2, fill and spares excluded")
    report.figure("spare cells", f"{fp.um2(spare_area):,.0f} um2 in {spares} cells")

    # Spares are placed cells but no logic, so the bounds judge the
    # utilization without them
    report.judge("utilization", args.util_min <= util <= args.util_max,
                 f"{util:.2f}% of {fp.um2(free):,.0f} um2 without spares "
                 f"(bounds {args.util_min:.1f}% to {args.util_max:.1f}%)")
    report.figure("utilization with spares", f"{100.0 * (cell_area + spare_area) / free:.2f}% of "
                  f"{fp.um2(free):,.0f} um2")

    # Placement blockages keep logic out of part of that area, so the density
    # of the logic over what stays open is given beside the utilization
    blocked = union_area([rect(blockage.getBBox()) for blockage in fp.block.getBlockages()], fp.core)
    report.figure("open to logic", f"{100.0 * cell_area / (free - blocked):.2f}% of "
                  f"{fp.um2(free - blocked):,.0f} um2, placement blockages "
                  f"{fp.um2(blocked):,.0f} um2 left out")


def region_density(fp, cells, region, halo):
    taken = sum(overlap(grow(box, halo), region) for box in fp.boxes.values())
    free = area(region) - taken
    used = sum(overlap(box, region) for box, _ in cells)
    return used, free


def channel_boxes(fp, plane):
    """Edge, column, row and margin channels of one plane."""
    x0, y0, x1, y1 = fp.quadrant(plane)
    pair = [fp.boxes[inst.getName()] for inst, p, _ in fp.srams if p == plane]
    left = min(box[0] for box in pair)
    right = max(box[2] for box in pair)
    bottom = min(box[1] for box in pair)
    top = max(box[3] for box in pair)
    inner = sorted(pair)
    if plane % 2 == 0:
        edge = (x0, bottom, left, top)
    else:
        edge = (right, bottom, x1, top)
    column = (inner[0][2], bottom, inner[1][0], top)
    if plane < 2:
        rows, margin = (x0, top, x1, y1), (x0, y0, x1, bottom)
    else:
        rows, margin = (x0, y0, x1, bottom), (x0, top, x1, y1)
    return {"edge": edge, "column": column, "between rows": rows, "margin": margin}


def check_density(report, fp, cells, halo, args):
    report.section("Density after placement")
    used, free = region_density(fp, cells, fp.spine, halo)
    report.judge("spine", free > 0 and 100.0 * used / free <= args.spine_max,
                 f"{100.0 * used / free:.1f}% ({fp.um2(used):,.0f} of {fp.um2(free):,.0f} um2, "
                 f"{fp.um(fp.spine[2] - fp.spine[0]):.2f} um wide, limit {args.spine_max:.0f}%)")
    if args.spine_halves == "yes":
        x0, y0, x1, y1 = fp.spine
        for name, half in (("south", (x0, y0, x1, fp.row_mid)), ("north", (x0, fp.row_mid, x1, y1))):
            used, free = region_density(fp, cells, half, halo)
            report.judge(f"spine {name} half", free > 0 and 100.0 * used / free <= args.spine_max,
                         f"{100.0 * used / free:.1f}% ({fp.um2(used):,.0f} of {fp.um2(free):,.0f} um2, "
                         f"limit {args.spine_max:.0f}%)")
    for plane in range(4):
        used, free = region_density(fp, cells, fp.quadrant(plane), halo)
        pieces = []
        for name, box in channel_boxes(fp, plane).items():
            part_used, part_free = region_density(fp, cells, box, halo)
            if part_free > 0:
                pieces.append(f"{name} {100.0 * part_used / part_free:.0f}%")
        report.figure(f"channels of plane {plane}",
                      f"{100.0 * used / free:.1f}% ({fp.um2(used):,.0f} of {fp.um2(free):,.0f} um2; "
                      + ", ".join(pieces) + ")")


def spine_quarter(fp, plane):
    x0, y0, x1, y1 = fp.spine
    middle = (x0 + x1) // 2
    low, high = (x0, middle) if plane % 2 == 0 else (middle, x1)
    bottom, top = (y0, fp.row_mid) if plane < 2 else (fp.row_mid, y1)
    return (low, bottom, high, top)


def check_solvers(report, fp, logic, args):
    report.section("Solvers")
    pattern = re.compile(r"^g_solver\W+(\d)\W")
    shares = {}
    for box, inst in logic:
        match = pattern.match(inst.getName())
        if match:
            plane = int(match.group(1))
            inside, total = shares.get(plane, (0, 0))
            shares[plane] = (inside + overlap(box, spine_quarter(fp, plane)), total + area(box))
    report.judge("solver count", sorted(shares) == list(range(args.solvers)),
                 f"{len(shares)} solvers found, {args.solvers} expected")
    names = ("southwest", "southeast", "northwest", "northeast")
    for plane in range(args.solvers):
        inside, total = shares.get(plane, (0, 0))
        share = 100.0 * inside / total if total else 0.0
        report.judge(f"solver {plane} quarter", share >= args.solver_share,
                     f"{share:.1f}% of {fp.um2(total):,.0f} um2 in the spine's {names[plane]} quarter "
                     f"(at least {args.solver_share:.0f}%)")


def check_outline(report, fp, args):
    report.section("Outline")
    x0, y0, x1, y1 = fp.die
    width, height = fp.um(x1 - x0), fp.um(y1 - y0)
    ratio = width / height if height else 0.0
    report.judge("outline", (x0, y0) == (0, 0) and abs(ratio - args.aspect) <= 0.005 * args.aspect,
                 f"die {width:.2f} x {height:.2f} um, {width * height:,.0f} um2, "
                 f"{ratio:.4f}:1 (aimed {args.aspect}:1)")
    report.figure("core", f"({fp.um(fp.core[0]):.2f}, {fp.um(fp.core[1]):.2f}) to "
                  f"({fp.um(fp.core[2]):.2f}, {fp.um(fp.core[3]):.2f}) um, "
                  f"{len({row.getOrigin()[1] for row in fp.block.getRows()})} rows")


def check_keepouts(report, fp, cells, halo):
    report.section("Keep-outs")
    for inst, plane, role in sorted(fp.srams, key=lambda s: (s[1], s[2])):
        box = fp.boxes[inst.getName()]
        keep = grow(box, halo)
        inside = sum(1 for cell, _ in cells if overlap(cell, keep) > 0)
        offsets = inst.getHalo()
        if offsets is None:
            widths = "no halo"
            halo_ok = False
        else:
            values = (offsets.xMin(), offsets.yMin(), offsets.xMax(), offsets.yMax())
            widths = "halo " + " ".join(f"{fp.um(v):.2f}" for v in values) + " um"
            halo_ok = min(values) >= halo
        report.judge(f"plane {plane} {role} keep-out", inside == 0 and halo_ok,
                     f"{inside} cells within {fp.um(halo):.2f} um, {widths}")


def port_side(fp, box):
    x0, y0, x1, y1 = fp.die
    distances = {"west": box[0] - x0, "east": x1 - box[2], "south": box[1] - y0, "north": y1 - box[3]}
    side = min(distances, key=distances.get)
    return side if distances[side] <= 0 else None


def check_pins(report, fp, args):
    report.section("Pins")
    corner = args.corner * fp.dbu
    row_low = max(b[3] for b in fp.west if (b[1] + b[3]) / 2 < fp.row_mid)
    row_high = min(b[1] for b in fp.west if (b[1] + b[3]) / 2 >= fp.row_mid)
    groups = {}
    problems = []
    for bterm in fp.block.getBTerms():
        name = bterm.getName()
        net = bterm.getNet()
        if net is not None and net.isSpecial():
            continue
        boxes = [(rect(box), box.getTechLayer().getName()) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            problems.append(f"{name} unplaced")
            continue
        box, layer = boxes[0]
        side = port_side(fp, box)
        base = re.sub(r"\[\d+\]$", "", name)
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if base.startswith("fail_"):
            group, ok = "fail stream", side == "south" and fp.spine[0] <= cx <= fp.spine[2]
            want = "south, over the spine"
        elif base.startswith("res_"):
            group, ok = "result stream", side == "north" and fp.spine[0] <= cx <= fp.spine[2]
            want = "north, over the spine"
        elif base in APB_PORTS:
            group, ok, want = "APB", side == "north", "north"
        elif base in ("pclk", "presetn"):
            group, ok, want = "APB clock and reset", side == "north", "north"
        elif base in ("clk", "rst_n"):
            near = (side == "north" and fp.die[2] - cx <= corner) or \
                   (side == "east" and fp.die[3] - cy <= corner)
            group, ok, want = "core clock and reset", near, f"within {args.corner:.0f} um of the northeast corner"
        elif base in TEST_PORTS:
            group, ok = "test", side == "west" and row_low <= cy <= row_high
            want = "west, between the SRAM rows"
        else:
            group, ok, want = "unknown", False, "a known port"
        if layer not in ("met2", "met3"):
            problems.append(f"{name} on {layer}")
        if not ok:
            problems.append(f"{name} on {side} at ({fp.um(cx):.2f}, {fp.um(cy):.2f}), wants {want}")
        groups.setdefault(group, []).append((name, side, cx, cy))

    for group, ports in sorted(groups.items()):
        sides = sorted(set(str(side) for _, side, _, _ in ports))
        along = [cx if side in ("north", "south") else cy for _, side, cx, cy in ports]
        report.figure(group, f"{len(ports)} ports on {'/'.join(sides)}, "
                      f"{fp.um(min(along)):.2f} to {fp.um(max(along)):.2f} um along the edge")

    # Bits of each bus in order along the edge
    buses = {}
    for group, ports in groups.items():
        for name, side, cx, cy in ports:
            match = re.match(r"(.*)\[(\d+)\]$", name)
            if match:
                position = cx if side in ("north", "south") else cy
                buses.setdefault(match.group(1), []).append((int(match.group(2)), position))
    disordered = []
    for bus, bits in buses.items():
        positions = [position for _, position in sorted(bits)]
        steps = [b - a for a, b in zip(positions, positions[1:])]
        if not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
            disordered.append(bus)
    report.judge("bus order", not disordered,
                 f"{len(buses)} buses, " + (f"out of order: {', '.join(sorted(disordered))}"
                                            if disordered else "each in bit order"))
    report.judge("pin sides", not problems,
                 "every port on its side" if not problems else f"{len(problems)} misplaced")
    for problem in problems:
        print(f"        {problem}")

    # Supply pins
    for net_name in SUPPLY_NETS:
        net = fp.block.findNet(net_name)
        edges = set()
        wrong = 0
        count = 0
        if net is not None:
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    for box in bpin.getBoxes():
                        count += 1
                        box_rect = rect(box)
                        layer = box.getTechLayer().getName()
                        touches = [edge for edge, hit in (("west", box_rect[0] <= fp.die[0]),
                                                          ("east", box_rect[2] >= fp.die[2])) if hit]
                        if layer != "met5" or not touches or box_rect[1] <= fp.die[1] or box_rect[3] >= fp.die[3]:
                            wrong += 1
                        edges.update(touches)
        report.judge(f"supply pins {net_name}", count > 0 and wrong == 0 and edges == {"west", "east"},
                     f"{count} shapes, {wrong} off met5 or away from the east and west edges, "
                     f"edges: {'/'.join(sorted(edges)) or 'none'}")


def check_srams(report, fp, settings):
    report.section("SRAMs")
    site = fp.block.getRows()[0].getSite()
    site_w, row_h = site.getWidth(), site.getHeight()
    grid = fp.block.getDataBase().getTech().getManufacturingGrid() or 1
    report.judge("SRAM count", len(fp.srams) == 8, f"{len(fp.srams)} of {settings['sram_master']}")
    seen = set()
    for inst, plane, role in sorted(fp.srams, key=lambda s: (s[1], s[2])):
        box = rect(inst.getBBox())
        side = "west" if plane % 2 == 0 else "east"
        row = "south" if plane < 2 else "north"
        spine_side = "east" if side == "west" else "west"
        toward_rows = "north" if row == "south" else "south"
        others = [rect(other.getBBox()) for other, p, r in fp.srams if p == plane and r != role]
        group_ok = (box in fp.west if side == "west" else box in fp.east) and \
                   (box in fp.south if row == "south" else box in fp.north)
        inner = bool(others) and ((box[0] > others[0][0]) == (side == "west"))
        role_ok = inner if role == "list" else (bool(others) and not inner)
        data = side_of(pins_box(inst, r"^dout0"), box)
        control = side_of(pins_box(inst, r"^(csb0|web0|clk0)$"), box)
        orient = inst.getOrient()
        on_grid = (box[0] - fp.core[0]) % site_w == 0 and (box[1] - fp.core[1]) % row_h == 0 \
            and box[0] % grid == 0 and box[1] % grid == 0
        top = fp.um(box[3]) % float(settings["top_grid"])
        ok = group_ok and role_ok and orient in TURNED and data == spine_side \
            and control == toward_rows and on_grid and inst.isFixed() and (plane, role) not in seen
        seen.add((plane, role))
        report.judge(f"plane {plane} {role}", ok,
                     f"{row}{side} {'inner' if inner else 'outer'}, {orient}, data {data}, "
                     f"control {control}, at ({fp.um(box[0]):.2f}, {fp.um(box[1]):.2f}), "
                     f"{'on' if on_grid else 'off'} the placement grid, "
                     f"{'fixed' if inst.isFixed() else 'movable'}, top {top:.2f} um over the "
                     f"{settings['top_grid']} um grid")


def check_channels(report, fp, settings):
    report.section("Channels")
    x0, y0, x1, y1 = fp.core
    widths = []
    for name, group in (("west", fp.west), ("east", fp.east)):
        columns = sorted(set((b[0], b[2]) for b in group))
        rows = sorted(set((b[1], b[3]) for b in group))
        outer = columns[0] if name == "west" else columns[-1]
        edge = outer[0] - x0 if name == "west" else x1 - outer[1]
        widths.append((f"{name} edge", edge, float(settings["edge_channel"])))
        widths.append((f"{name} column", columns[-1][0] - columns[0][1], float(settings["column_channel"])))
        widths.append((f"{name} between rows", rows[-1][0] - rows[0][1], float(settings["row_channel"])))
        widths.append((f"{name} south margin", rows[0][0] - y0, float(settings["margin"])))
        widths.append((f"{name} north margin", y1 - rows[-1][1], float(settings["margin"])))
    for name, width, minimum in widths:
        report.judge(f"channel {name}", fp.um(width) >= minimum - 1e-6,
                     f"{fp.um(width):.2f} um (minimum {minimum:.2f})")
    report.figure("spine", f"{fp.um(fp.spine[2] - fp.spine[0]):.2f} um")


def via_layers(sbox):
    via = sbox.getTechVia() or sbox.getBlockVia()
    if via is None:
        return None
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


def check_supply(report, fp):
    report.section("SRAM supply strips")
    vias = {net: [] for net in SUPPLY_NETS}
    for net_name in SUPPLY_NETS:
        net = fp.block.findNet(net_name)
        if net is None:
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia() and via_layers(sbox) == ("met4", "met5"):
                    vias[net_name].append(rect(sbox))
    for inst, plane, role in sorted(fp.srams, key=lambda s: (s[1], s[2])):
        strips = 0
        reached = 0
        missing = []
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            net_name = net.getName() if net else "none"
            for mpin in mterm.getMPins():
                for geometry in mpin.getGeometry():
                    if geometry.getTechLayer() is None or geometry.getTechLayer().getName() != "met4":
                        continue
                    strip = placed(inst, geometry)
                    strips += 1
                    long_x = strip[2] - strip[0] >= strip[3] - strip[1]
                    length = (strip[2] - strip[0]) if long_x else (strip[3] - strip[1])
                    quarter = length // 4
                    if long_x:
                        ends = [(strip[0], strip[1], strip[0] + quarter, strip[3]),
                                (strip[2] - quarter, strip[1], strip[2], strip[3])]
                    else:
                        ends = [(strip[0], strip[1], strip[2], strip[1] + quarter),
                                (strip[0], strip[3] - quarter, strip[2], strip[3])]
                    hits = [sum(1 for via in vias.get(net_name, []) if overlap(via, end) > 0) for end in ends]
                    if all(hits):
                        reached += 1
                    else:
                        direction = "east-west" if long_x else "north-south"
                        missing.append(f"{mterm.getName()} {direction} strip at "
                                       f"({fp.um(strip[0]):.2f}, {fp.um(strip[1]):.2f})")
        report.judge(f"plane {plane} {role} supply", strips > 0 and reached == strips,
                     f"{reached} of {strips} met4 strips reached by vias near both ends")
        for line in missing:
            print(f"        {line}")


def placed(inst, geometry):
    """Master rectangle moved to where the instance puts it."""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    orient = inst.getOrient()
    maps = {
        "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x),
        "R180": lambda x, y: (-x, -y), "R270": lambda x, y: (y, -x),
        "MY": lambda x, y: (-x, y), "MX": lambda x, y: (x, -y),
        "MYR90": lambda x, y: (-y, -x), "MXR90": lambda x, y: (y, x),
    }
    move = maps[orient]
    corners = [move(geometry.xMin(), geometry.yMin()), move(geometry.xMax(), geometry.yMax())]
    outline = [move(0, 0), move(width, height)]
    box = rect(inst.getBBox())
    shift_x = box[0] - min(p[0] for p in outline)
    shift_y = box[1] - min(p[1] for p in outline)
    return (min(p[0] for p in corners) + shift_x, min(p[1] for p in corners) + shift_y,
            max(p[0] for p in corners) + shift_x, max(p[1] for p in corners) + shift_y)


def check_layers(report, fp, args):
    report.section("Layers")
    settings = {}
    sources = []
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "sky130hd", "config.mk")
    for path in (platform, args.config):
        if os.path.exists(path):
            settings.update(read_make(path))
            sources.append(path)
        elif path == args.config:
            raise RuntimeError(f"flow settings {path} not found")
    low = settings.get("MIN_ROUTING_LAYER", "unset")
    high = settings.get("MAX_ROUTING_LAYER", "unset")
    report.judge("signal layers", (low, high) == ("met1", "met4"),
                 f"{low} to {high} (from {', '.join(sources)})")

    shapes = {}
    for net_name in SUPPLY_NETS:
        net = fp.block.findNet(net_name)
        if net is None:
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    continue
                key = (sbox.getWireShapeType(), sbox.getTechLayer().getName())
                shapes[key] = shapes.get(key, 0) + 1
    report.figure("supply shapes", ", ".join(f"{kind.lower()} {layer} {count}"
                                             for (kind, layer), count in sorted(shapes.items())))
    straps = {layer for (kind, layer) in shapes if kind in ("STRIPE", "RING", "NONE")}
    rails = {layer for (kind, layer) in shapes if kind == "FOLLOWPIN"}
    # Via stacks from the rails to met4 carry small patches on met2 and met3
    patches = {layer for (kind, layer) in shapes if kind == "DRCFILL"}
    others = {kind for (kind, layer) in shapes} - {"STRIPE", "RING", "NONE", "FOLLOWPIN", "DRCFILL"}
    report.judge("grid layers", straps == {"met4", "met5"} and rails <= {"met1"}
                 and patches <= {"met2", "met3"} and not others,
                 f"straps on {', '.join(sorted(straps)) or 'none'}, "
                 f"rails on {', '.join(sorted(rails)) or 'none'}")

    routed = {}
    for net in fp.block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        step = decoder.next()
        while step != odb.dbWireDecoder.END_DECODE:
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                        odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                routed[layer] = routed.get(layer, 0) + 1
            step = decoder.next()
    outside = [layer for layer in routed if layer not in ("met1", "met2", "met3", "met4")]
    report.judge("signal wires", not outside,
                 "wire paths on " + ", ".join(f"{layer} {count}" for layer, count in sorted(routed.items()))
                 if routed else "none routed yet")


def is_scan_flop(master):
    return trace_chains.is_scan_flop(master)


def trace_scan(report, fp, args):
    report.section("Scan chains")
    if args.scan == "no":
        report.figure("scan", "not judged: the layout is given as one before scan insertion")
        return None

    def centre(box):
        return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    trace = trace_chains.Trace(fp.block)
    for index, _, members, end in trace.chains:
        points = [centre(fp.block.findBTerm(f"scan_in[{index}]").getBBox())]
        points += [centre(cell.flop.getBBox()) for cell in members]
        points.append(centre(fp.block.findBTerm(end).getBBox()))
        stitched = sum(distance(a, b) for a, b in zip(points, points[1:]))
        spares = sum(1 for cell in members if cell.mux is not None)
        report.figure(f"chain {index}", f"scan_in[{index}] -> {len(members)} flops -> {end}, "
                      + (f"{spares} of them spare scan cells, " if spares else "")
                      + f"first flop {fp.um(distance(points[0], points[1])):.0f} um from the pin, "
                      f"stitched {fp.um(stitched):,.0f} um")

    scan_flops = sum(1 for inst in fp.block.getInsts() if is_scan_flop(inst.getMaster()))
    spares = len(trace.spare_cells())
    report.figure("scan flops", f"{scan_flops} in the layout, {len(trace.cells) - spares} on chains"
                  + (f", and {spares} spare scan cells" if spares else ""))
    ends = {end for _, _, _, end in trace.chains}
    report.judge("scan chains", len(trace.chains) == 8 and len(ends) == 8 and not trace.problems,
                 f"{len(trace.chains)} of 8 traced from scan_in to scan_out")
    for problem in trace.problems:
        print(f"        {problem}")

    flops, problems = trace_chains.full_scan(fp.block, trace)
    report.judge("full scan", flops > 0 and not problems,
                 f"{flops - len(problems)} of {flops} storage cells outside the spares are scan flops on a chain")
    show(problems)
    return trace


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
SPARE_REGIONS = ["spine", "south margin", "north margin", "row channel west", "row channel east"] \
    + [f"column channel of plane {plane}" for plane in range(4)] \
    + [f"edge channel of plane {plane}" for plane in range(4)]


def spare_clusters(block):
    """Spare instances by cluster index: {index: [(inst, kind)]}."""
    clusters = {}
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if match:
            clusters.setdefault(int(match.group(1)), []).append((inst, match.group(2)))
    return clusters


def cell_name(inst):
    master = inst.getMaster().getName()
    return master[len(SPARE_LIBRARY):] if master.startswith(SPARE_LIBRARY) else master


def cluster_box(members):
    boxes = [rect(inst.getBBox()) for inst, _ in members if inst.isPlaced()]
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def nearest_clusters(centres, boxes):
    """Distance along the axes from each centre to the nearest and second
    nearest box, with the index of the nearest, in arrays."""
    points = numpy.array(centres, dtype=numpy.int64).reshape(-1, 2)
    spans = numpy.array(boxes, dtype=numpy.int64).reshape(-1, 4)
    first = numpy.full(len(points), numpy.iinfo(numpy.int64).max, dtype=numpy.int64)
    second = first.copy()
    nearest = numpy.full(len(points), -1, dtype=numpy.int64)
    for start in range(0, len(points), 4096):
        x = points[start:start + 4096, 0:1]
        y = points[start:start + 4096, 1:2]
        dx = numpy.maximum(numpy.maximum(spans[:, 0] - x, x - spans[:, 2]), 0)
        dy = numpy.maximum(numpy.maximum(spans[:, 1] - y, y - spans[:, 3]), 0)
        distance = dx + dy
        if distance.shape[1] == 0:
            continue
        order = numpy.argsort(distance, axis=1)[:, :2]
        rows = numpy.arange(len(distance))
        nearest[start:start + 4096] = order[:, 0]
        first[start:start + 4096] = distance[rows, order[:, 0]]
        if distance.shape[1] > 1:
            second[start:start + 4096] = distance[rows, order[:, 1]]
    return first, second, nearest


def centre_of(box):
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


class InstanceGrid:
    """Placed instances by the tiles of a coarse grid, for overlap queries."""

    def __init__(self, block, tile):
        self.tile = tile
        self.tiles = {}
        for inst in block.getInsts():
            if not inst.isPlaced() or inst.getMaster().getType() == "CORE_SPACER":
                continue
            self.add(inst, rect(inst.getBBox()))

    def keys(self, box):
        for i in range(box[0] // self.tile, (box[2] - 1) // self.tile + 1):
            for j in range(box[1] // self.tile, (box[3] - 1) // self.tile + 1):
                yield (i, j)

    def add(self, inst, box):
        for key in self.keys(box):
            self.tiles.setdefault(key, []).append((box, inst))

    def overlapping(self, box):
        found = {}
        for key in self.keys(box):
            for other, inst in self.tiles.get(key, []):
                if overlap(other, box) > 0:
                    found[inst.getName()] = inst
        return list(found.values())


def side_sites(block, inst):
    """The site left and right of an instance, or None where no row has one."""
    site = block.getRows()[0].getSite().getWidth()
    box = rect(inst.getBBox())
    sides = [(box[0] - site, box[1], box[0], box[3]), (box[2], box[1], box[2] + site, box[3])]
    rows = [rect(row.getBBox()) for row in block.getRows()]
    return [side if any(row[0] <= side[0] and side[2] <= row[2] and row[1] <= side[1] < row[3]
                        for row in rows) else None for side in sides]


def check_spares(report, fp, logic, trace, args):
    report.section("Spare cells")
    if args.spares == "no":
        report.figure("spares", "not judged: the layout is given as one without spare cells")
        return
    block = fp.block
    clusters = spare_clusters(block)
    boxes = {index: cluster_box(members) for index, members in clusters.items()}
    spares = [inst for members in clusters.values() for inst, _ in members]

    # Clusters by region and cells by kind
    regions = {}
    for index, box in boxes.items():
        name = fp.region_of(*centre_of(box)) if box else "unplaced"
        regions[name] = regions.get(name, 0) + 1
    for name in SPARE_REGIONS + sorted(set(regions) - set(SPARE_REGIONS)):
        count = regions.get(name, 0)
        report.figure(name, f"{count} cluster{'' if count == 1 else 's'}")
    kinds = {}
    for inst in spares:
        kinds[cell_name(inst)] = kinds.get(cell_name(inst), 0) + 1
    report.figure("spare cells", f"{len(spares)} in {len(clusters)} clusters")
    report.figure("by kind", ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none")

    # Contents
    problems = []
    for index, members in sorted(clusters.items()):
        counts = {}
        misnamed = []
        for inst, kind in members:
            name = cell_name(inst)
            counts[name] = counts.get(name, 0) + 1
            if re.sub(r"_\d+$", "", name) != kind:
                misnamed.append(f"{inst.getName()} is {name}")
        missing = [f"{cell} {count - counts.get(cell, 0)}" for cell, count in sorted(SPARE_CLUSTER.items())
                   if counts.get(cell, 0) < count]
        extra = [f"{cell} {count - SPARE_CLUSTER.get(cell, 0)}" for cell, count in sorted(counts.items())
                 if count > SPARE_CLUSTER.get(cell, 0)]
        if missing or extra or misnamed:
            problems.append(f"cluster {index}: " + "; ".join(
                part for part in (("missing " + ", ".join(missing)) if missing else "",
                                  ("extra " + ", ".join(extra)) if extra else "",
                                  ", ".join(misnamed)) if part))
    size = sum(SPARE_CLUSTER.values())
    report.judge("spare clusters complete", len(clusters) > 0 and not problems,
                 f"{len(clusters) - len(problems)} of {len(clusters)} clusters hold their {size} cells")
    show(problems)

    loose = [f"{inst.getName()} {inst.getPlacementStatus()}" for inst in spares
             if not inst.isPlaced() or not inst.isFixed()]
    report.judge("spares placed and fixed", len(spares) > 0 and not loose,
                 f"{len(spares) - len(loose)} of {len(spares)} fixed in place")
    show(loose)

    # Crossings
    crossings = fp.crossings()
    inside = [f"cluster {index} at ({fp.um(box[0]):.2f}, {fp.um(box[1]):.2f}) to "
              f"({fp.um(box[2]):.2f}, {fp.um(box[3]):.2f})"
              for index, box in sorted(boxes.items())
              if box and any(overlap(box, crossing) > 0 for crossing in crossings)]
    report.judge("spares clear of crossings", len(clusters) > 0 and not inside,
                 f"{len(inside)} of {len(clusters)} clusters overlap the {len(crossings)} crossings of a column channel "
                 f"and the channel between the rows")
    show(inside)

    # Ties
    problems = []
    inputs = 0
    outputs = 0
    untied = 0
    for index, members in sorted(clusters.items()):
        for inst, _ in members:
            tie_cell = cell_name(inst) == SPARE_TIE
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pin = f"{inst.getName()}/{mterm.getName()}"
                if mterm.getIoType() == "OUTPUT":
                    if not tie_cell and net is not None:
                        outputs += 1
                        problems.append(f"{pin} drives {net.getName()}")
                    continue
                inputs += 1
                if net is None:
                    untied += 1
                    problems.append(f"{pin} is open")
                    continue
                drivers = [other.getInst() for other in net.getITerms() if other.isOutputSignal()]
                owners = [SPARE_NAME.match(driver.getName()) for driver in drivers]
                if len(drivers) != 1 or net.getBTerms() or cell_name(drivers[0]) != SPARE_TIE \
                        or not owners[0] or int(owners[0].group(1)) != index:
                    untied += 1
                    source = ", ".join(driver.getName() for driver in drivers) or "no cell"
                    problems.append(f"{pin} is on {net.getName()}, driven by {source}"
                                    + (" and a port" if net.getBTerms() else ""))
    report.judge("spare ties", inputs > 0 and not problems,
                 f"{inputs - untied} of {inputs} inputs on a tie cell of their own "
                 f"cluster, {outputs} outputs connected")
    show(problems)

    # Free sites beside the tie cells
    grid = InstanceGrid(block, 20 * fp.dbu)
    ties = [inst for inst in spares if cell_name(inst) == SPARE_TIE and inst.isPlaced()]
    problems = []
    for inst in ties:
        for side, box in zip(("left", "right"), side_sites(block, inst)):
            if box is None:
                problems.append(f"{inst.getName()} has no site on its {side}")
                continue
            others = [other.getName() for other in grid.overlapping(box) if other.getName() != inst.getName()]
            if others:
                problems.append(f"{inst.getName()}: {', '.join(others)} on the site to its {side}")
    report.judge("tie cell free sites", len(ties) > 0 and not problems,
                 f"{len(ties)} tie cells, {len(problems)} sides taken")
    show(problems)

    # Distance from logic to the nearest cluster
    placed = sorted((index, box) for index, box in boxes.items() if box)
    limit = args.spare_distance
    if placed and logic:
        first, _, nearest = nearest_clusters([centre_of(box) for box, _ in logic], [box for _, box in placed])
        worst = int(numpy.argmax(first))
        index, box = placed[int(nearest[worst])]
        far = fp.um(int(first[worst]))
        report.judge("spare distance", far <= limit + 1e-6,
                     f"largest {far:.1f} um from {len(logic)} logic cells to the nearest of "
                     f"{len(placed)} clusters (limit {limit:.0f} um)")
        x, y = centre_of(logic[worst][0])
        report.figure("farthest cell", f"{logic[worst][1].getName()} at ({fp.um(x):.2f}, {fp.um(y):.2f}), "
                      f"cluster {index} at ({fp.um(box[0]):.2f}, {fp.um(box[1]):.2f}) in "
                      f"{fp.region_of(*centre_of(box))}")
    else:
        report.judge("spare distance", False, f"{len(logic)} logic cells, {len(placed)} placed clusters")

    check_spare_flops(report, fp, trace or trace_chains.Trace(block, chains=0), args)


def check_spare_flops(report, fp, trace, args):
    """Used spare flops scan cells on a chain, every other one out of scan."""
    block = fp.block
    used = [name for name in args.used_spares.split(",") if name]
    if used:
        problems = trace_chains.used_spares(block, trace, used)
        report.judge("used spares on scan", not problems,
                     f"{len(used) - len(problems)} of {len(used)} used spare flops are scan cells on a chain, "
                     f"each behind its cluster's mux2 with S on scan_en")
        show(problems)
    else:
        report.figure("used spares", "none named")

    flops, nets, problems = trace_chains.spare_flops_in_scan(block, trace, set(used))
    report.judge("spare flops off scan", not problems,
                 f"{len(problems)} of {len(flops) - len(used)} {'other ' if used else ''}spare flops in scan "
                 f"({len(nets)} scan nets, {len(trace.cells)} {'cells' if used else 'flops'} on chains)")
    show(problems)


def show(problems, limit=10):
    for problem in problems[:limit]:
        print(f"        {problem}")
    if len(problems) > limit:
        print(f"        and {len(problems) - limit} more")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")
    sram_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref",
                            "sky130_sram_macros", "lef", "sky130_sram_2kbyte_1rw1r_32x512_8.lef")
    parser = argparse.ArgumentParser(description="Check a placed layout against the floorplan.")
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--def", dest="def_file", help="placed DEF")
    layout.add_argument("--odb", help="placed OpenROAD database")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files (default: the platform's and the SRAM's)")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files (optional)")
    parser.add_argument("--config", default=CONFIG, help="flow settings (config.mk)")
    parser.add_argument("--geometry", default=GEOMETRY, help="floorplan settings (geometry.tcl)")
    parser.add_argument("--util-max", type=float, required=True, help="highest utilization, percent")
    parser.add_argument("--util-min", type=float, default=0.0, help="lowest utilization, percent")
    parser.add_argument("--spine-max", type=float, default=60.0, help="highest spine density, percent")
    parser.add_argument("--spine-halves", choices=("yes", "no"), default="no",
                        help="whether the spine's south and north halves are judged on their own")
    parser.add_argument("--solvers", type=int, default=0,
                        help="solvers kept in the spine's quarter beside their plane's list SRAM")
    parser.add_argument("--solver-share", type=float, default=90.0,
                        help="least share of a solver's cell area inside its quarter, percent")
    parser.add_argument("--aspect", type=float, default=0.0, help="die width over height, 0 to skip")
    parser.add_argument("--corner", type=float, default=100.0,
                        help="greatest distance of clk and rst_n from the northeast corner, um")
    parser.add_argument("--scan", choices=("yes", "no"), required=True,
                        help="whether the layout must hold the eight scan chains")
    parser.add_argument("--spares", choices=("yes", "no"), required=True,
                        help="whether the layout must hold the spare cell clusters")
    parser.add_argument("--spare-distance", type=float, default=150.0,
                        help="greatest distance of a logic cell from a spare cluster, um along the axes")
    parser.add_argument("--used-spares", default="",
                        help="spare flops made scan cells in metal, separated by commas")
    parser.add_argument("--only", choices=("scan",),
                        help="judge the scan chains and the spare flops alone (a routed layout)")
    args = parser.parse_args()
    if not args.lef:
        args.lef = [os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
                    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"), sram_lef]

    report = Report()
    try:
        settings = read_geometry(args.geometry)
        tech, design, block = load(args)
        fp = Floorplan(block, settings)
        halo = round(float(settings["halo"]) * fp.dbu)

        cells = []
        logic = []
        unplaced = 0
        for inst in block.getInsts():
            role = cell_role(inst)
            if role is None:
                continue
            if not inst.isPlaced():
                unplaced += 1
                continue
            if role == "cell":
                logic.append((rect(inst.getBBox()), inst))
            cells.append((rect(inst.getBBox()), role))
        print(f"Layout  {args.def_file or args.odb}")
        print(f"Design  {block.getName()}, {len(cells)} placed cells, {len(fp.srams)} SRAMs")
        report.judge("placed", unplaced == 0 and len(cells) > 0,
                     f"{len(cells)} standard cells placed, {unplaced} unplaced")

        if args.only == "scan":
            if args.scan == "no" or args.spares == "no":
                raise RuntimeError("--only scan needs --scan yes and --spares yes")
            trace = trace_scan(report, fp, args)
            report.section("Spare flops")
            check_spare_flops(report, fp, trace, args)
            finish(report)

        if args.aspect:
            check_outline(report, fp, args)
        check_utilization(report, fp, cells, args)
        check_density(report, fp, [cell for cell in cells if cell[1] != "spare"], halo, args)
        if args.solvers:
            check_solvers(report, fp, logic, args)
        check_keepouts(report, fp, cells, halo)
        check_srams(report, fp, settings)
        check_channels(report, fp, settings)
        check_pins(report, fp, args)
        check_supply(report, fp)
        check_layers(report, fp, args)
        trace = trace_scan(report, fp, args)
        check_spares(report, fp, logic, trace, args)
    except Exception as error:
        print(f"FAIL  check could not run: {type(error).__name__}: {error}")
        sys.exit(2)
    finish(report)


def finish(report):
    print()
    if report.failed:
        print(f"check_floorplan: {len(report.failed)} failed: {', '.join(report.failed)}")
        sys.exit(1)
    print("check_floorplan: all passed")
    sys.exit(0)


if __name__ == "__main__":
    main()
