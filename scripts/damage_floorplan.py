# ============================================================================
# damage_floorplan.py : one spare cell damage to a copy of a placed layout
# ============================================================================

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as check  # noqa: E402
import trace_chains  # noqa: E402


# ----------------------------------------------------------------------------
# Layout helpers
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, args):
        settings = check.read_geometry(args.geometry)
        self.tech, self.design, self.block = check.load(args)
        self.fp = check.Floorplan(self.block, settings)
        self.halo = round(float(settings["halo"]) * self.fp.dbu)
        self.limit = round(args.spare_distance * self.fp.dbu)
        self.clusters = check.spare_clusters(self.block)
        if not self.clusters:
            raise RuntimeError("the layout holds no spare cells")
        self.boxes = {index: check.cluster_box(members) for index, members in self.clusters.items()}
        self.logic = [check.centre_of(check.rect(inst.getBBox())) for inst in self.block.getInsts()
                      if check.cell_role(inst) == "cell" and inst.isPlaced()]
        row = self.block.getRows()[0].getSite()
        self.site_w, self.row_h = row.getWidth(), row.getHeight()
        self.used = [name for name in args.used_spares.split(",") if name]

    def first(self):
        return min(self.clusters)

    def member(self, index, kind, number=0):
        inst = self.block.findInst(f"spare_{index:02d}_{kind}_{number}")
        if inst is None:
            raise RuntimeError(f"cluster {index} has no {kind} {number}")
        return inst

    def tie_net(self, index):
        net = self.member(index, "conb").findITerm("LO").getNet()
        if net is None:
            raise RuntimeError(f"the tie cell of cluster {index} drives no net")
        return net

    def used_cell(self):
        """First used spare flop, as the scan cell that the chains trace."""
        if not self.used:
            raise RuntimeError("no used spare flop is named (--used-spares)")
        trace = trace_chains.Trace(self.block)
        cell = trace.cells.get(self.used[0])
        if cell is None or cell.mux is None:
            raise RuntimeError(f"{self.used[0]} is no spare scan cell on a chain")
        return trace, cell

    def worst(self, boxes):
        """Largest distance from a logic cell to the nearest of some boxes."""
        first, _, _ = check.nearest_clusters(self.logic, boxes)
        return int(first.max())

    def um(self, value):
        return self.fp.um(value)


# ----------------------------------------------------------------------------
# Damages
# ----------------------------------------------------------------------------
def cluster_removed(layout):
    # The cluster whose loss leaves some logic cell farthest from the others
    placed = sorted((index, box) for index, box in layout.boxes.items() if box)
    first, second, nearest = check.nearest_clusters(layout.logic, [box for _, box in placed])
    best = None
    for position, (index, _) in enumerate(placed):
        mine = nearest == position
        worst = max(int(second[mine].max()) if mine.any() else 0,
                    int(first[~mine].max()) if (~mine).any() else 0)
        if best is None or worst > best[0]:
            best = (worst, index)
    worst, index = best
    if worst <= layout.limit:
        raise RuntimeError(f"no single cluster leaves a cell beyond {layout.um(layout.limit):.0f} um")
    for inst, _ in layout.clusters[index]:
        odb.dbInst.destroy(inst)
    for tie in ("a", "b"):
        net = layout.block.findNet(f"spare_{index:02d}_tie_{tie}")
        if net is not None:
            odb.dbNet.destroy(net)
    return f"cluster {index} removed, farthest logic cell then {layout.um(worst):.1f} um away"


def cluster_in_crossing(layout):
    fp = layout.fp
    block = layout.block
    grid = check.InstanceGrid(block, 20 * fp.dbu)
    keepouts = [check.grow(box, layout.halo) for box in fp.boxes.values()]
    crossings = fp.crossings()

    def gap(box, crossing):
        return abs(check.centre_of(box)[0] - check.centre_of(crossing)[0]) + \
            abs(check.centre_of(box)[1] - check.centre_of(crossing)[1])

    # Clusters nearest a crossing first, each tried at the offsets that keep
    # its rows' orientation and put its whole box inside the crossing
    order = sorted((min(gap(box, crossing) for crossing in crossings), index)
                   for index, box in layout.boxes.items()
                   if box and not any(check.overlap(box, crossing) > 0 for crossing in crossings))
    for _, index in order[:8]:
        box = layout.boxes[index]
        members = layout.clusters[index]
        names = {inst.getName() for inst, _ in members}
        crossing = min(crossings, key=lambda crossing: gap(box, crossing))
        pitch = 2 * layout.row_h
        offsets = []
        for dy in range((crossing[1] - box[1]) // pitch * pitch, crossing[3] - box[1], pitch):
            for dx in range((crossing[0] - box[0]) // layout.site_w * layout.site_w,
                            crossing[2] - box[0], layout.site_w):
                moved = (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)
                if moved[0] >= crossing[0] and moved[2] <= crossing[2] and \
                        moved[1] >= crossing[1] and moved[3] <= crossing[3]:
                    offsets.append((abs(dx) + abs(dy), dx, dy))
        offsets.sort()

        others = [other for key, other in layout.boxes.items() if other and key != index]
        for _, dx, dy in offsets:
            moved = (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)
            if any(check.overlap(moved, keepout) > 0 for keepout in keepouts):
                continue
            clear = True
            for inst, kind in members:
                if kind != "conb":
                    continue
                for side in check.side_sites(block, inst):
                    side = (side[0] + dx, side[1] + dy, side[2] + dx, side[3] + dy) if side else None
                    if side is None or any(other.getName() not in names for other in grid.overlapping(side)):
                        clear = False
            if not clear:
                continue
            if layout.worst(others + [moved]) > layout.limit:
                break
            # A fixed instance may not be moved, so each is released and fixed again
            for inst, _ in members:
                status = inst.getPlacementStatus()
                x, y = inst.getLocation()
                inst.setPlacementStatus("PLACED")
                inst.setLocation(x + dx, y + dy)
                inst.setPlacementStatus(status)
            return (f"cluster {index} moved by ({layout.um(dx):.2f}, {layout.um(dy):.2f}) um into the "
                    f"crossing at ({layout.um(crossing[0]):.2f}, {layout.um(crossing[1]):.2f})")
    raise RuntimeError("no cluster near a crossing fits inside it")


def input_open(layout):
    inst = layout.member(layout.first(), "and2")
    inst.findITerm("A").disconnect()
    return f"{inst.getName()}/A left open"


def input_foreign_tie(layout):
    index, other = sorted(layout.clusters)[:2]
    inst = layout.member(index, "or2")
    net = layout.tie_net(other)
    inst.findITerm("A").connect(net)
    return f"{inst.getName()}/A tied to {net.getName()} of cluster {other}"


def flop_on_scan_net(layout):
    port = layout.block.findBTerm("scan_en")
    if port is None or port.getNet() is None:
        raise RuntimeError("the layout has no scan_en net")
    inst = layout.member(layout.first(), "dfrtp")
    inst.findITerm("D").connect(port.getNet())
    return f"{inst.getName()}/D joined to {port.getNet().getName()}"


def flop_scan_swapped(layout):
    # A scan flop has more pins, so it replaces the spare flop under its name
    # with every input on the cluster's tie, as the flow would have tied it
    old = layout.member(layout.first(), "dfrtp")
    name = old.getName()
    master = layout.block.getDataBase().findMaster(check.SPARE_LIBRARY + "sdfrtp_2")
    net = old.findITerm("D").getNet()
    x, y = old.getLocation()
    orient = old.getOrient()
    odb.dbInst.destroy(old)
    new = odb.dbInst.create(layout.block, master, name)
    new.setOrient(orient)
    new.setLocation(x, y)
    new.setPlacementStatus("FIRM")
    for iterm in new.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getIoType() == "INPUT" and mterm.getSigType() not in ("POWER", "GROUND"):
            iterm.connect(net)
    return f"{name} swapped to {master.getName()}, inputs on {net.getName()}"


def conb_abutted(layout):
    tie = layout.member(layout.first(), "conb")
    box = check.rect(tie.getBBox())
    candidates = []
    for inst in layout.block.getInsts():
        if check.cell_role(inst) != "cell" or not inst.isPlaced() or inst.findITerm("CLK") is not None:
            continue
        width = inst.getMaster().getWidth()
        if width > 8 * layout.site_w:
            continue
        x, y = check.centre_of(check.rect(inst.getBBox()))
        candidates.append((abs(x - box[0]) + abs(y - box[1]), inst.getName()))
    if not candidates:
        raise RuntimeError("no logic cell to move")
    inst = layout.block.findInst(min(candidates)[1])
    inst.setOrient(tie.getOrient())
    inst.setLocation(box[0] - inst.getMaster().getWidth(), box[1])
    return f"{inst.getName()} moved against the west side of {tie.getName()}"


def spare_unfixed(layout):
    inst = layout.member(layout.first(), "xor2")
    inst.setPlacementStatus("PLACED")
    return f"{inst.getName()} left movable"


def cluster_short(layout):
    inst = layout.member(layout.first(), "xor2")
    name = inst.getName()
    odb.dbInst.destroy(inst)
    return f"{name} removed"


def successor(trace, cell):
    """Scan input of the cell after a given one on its chain."""
    members = next(members for index, _, members, _ in trace.chains if index == cell.chain)
    if cell.position + 1 >= len(members):
        raise RuntimeError(f"{cell.name} is the last cell of chain {cell.chain}")
    after = members[cell.position + 1]
    return after.mux.findITerm("A1") if after.mux is not None else after.flop.findITerm("SCD")


def used_spare_bypassed(layout):
    trace, cell = layout.used_cell()
    scan_input = successor(trace, cell)
    net = cell.mux.findITerm("A1").getNet()
    scan_input.connect(net)
    return (f"{scan_input.getInst().getName()}/{scan_input.getMTerm().getName()} moved to {net.getName()}, "
            f"ahead of {cell.name}")


def used_spare_unhooked(layout):
    _, cell = layout.used_cell()
    net = layout.tie_net(trace_chains.spare_of(cell.flop)[0])
    cell.mux.findITerm("A1").connect(net)
    return f"{cell.mux.getName()}/A1 tied to {net.getName()}"


def used_spare_select_low(layout):
    _, cell = layout.used_cell()
    net = layout.tie_net(trace_chains.spare_of(cell.flop)[0])
    cell.mux.findITerm("S").connect(net)
    return f"{cell.mux.getName()}/S tied to {net.getName()}"


def unused_spare_on_chain(layout):
    # An unused cluster's mux2 and flop spliced in behind the nearest scan
    # flop that has a successor, as a used spare would be
    block = layout.block
    trace = trace_chains.Trace(block)
    lasts = {members[-1].name for _, _, members, _ in trace.chains if members}
    hosts = [cell for cell in trace.cells.values() if cell.mux is None and cell.name not in lasts]
    used = {trace_chains.spare_of(block.findInst(name))[0] for name in layout.used if block.findInst(name)}
    index = next((index for index in sorted(layout.clusters) if index not in used), None)
    if index is None or not hosts:
        raise RuntimeError("no unused cluster or no scan flop to splice it behind")
    mux = layout.member(index, "mux2")
    flop = layout.member(index, "dfrtp")
    spot = check.centre_of(check.rect(flop.getBBox()))
    host = min(hosts, key=lambda cell: abs(check.centre_of(check.rect(cell.flop.getBBox()))[0] - spot[0])
               + abs(check.centre_of(check.rect(cell.flop.getBBox()))[1] - spot[1]))
    scan_input = successor(trace, host)
    data = odb.dbNet.create(block, f"spare_{index:02d}_scan_d")
    output = odb.dbNet.create(block, f"spare_{index:02d}_scan_q")
    mux.findITerm("A1").connect(host.flop.findITerm("Q").getNet())
    mux.findITerm("S").connect(host.flop.findITerm("SCE").getNet())
    mux.findITerm("X").connect(data)
    flop.findITerm("D").connect(data)
    flop.findITerm("CLK").connect(host.flop.findITerm("CLK").getNet())
    flop.findITerm("Q").connect(output)
    scan_input.connect(output)
    return f"{flop.getName()} behind {mux.getName()} spliced in after {host.name} on chain {host.chain}"


def solver_out_of_quarter(layout):
    quarter = check.spine_quarter(layout.fp, 0)
    shift = round(200.0 * layout.fp.dbu) // layout.row_h * layout.row_h
    margin = round(5.0 * layout.fp.dbu)
    spares = [check.rect(inst.getBBox()) for members in layout.clusters.values() for inst, _ in members]
    moved = 0
    for inst in layout.block.getInsts():
        if not inst.getName().startswith("g_solver\\[0\\]") or inst.isFixed():
            continue
        box = check.rect(inst.getBBox())
        if not quarter[3] - shift <= box[1] < quarter[3]:
            continue
        target = (box[0] - margin, box[1] + shift - margin, box[2] + margin, box[3] + shift + margin)
        if any(check.overlap(target, spare) for spare in spares):
            continue
        x, y = inst.getLocation()
        inst.setLocation(x, y + shift)
        moved += 1
    return f"{moved} of solver 0's cells in the top {layout.um(shift):.2f} um of its quarter moved north by as much"


def die_widened(layout):
    box = layout.block.getDieArea()
    width = round(100.0 * layout.fp.dbu)
    layout.block.setDieArea(odb.Rect(box.xMin(), box.yMin(), box.xMax() + width, box.yMax()))
    return f"die 100 um wider, the core and the pins where they were"


# Checks that each damage must fail, in the order the check reports them
DAMAGES = {
    "cluster-removed":       (cluster_removed, ["spare distance"]),
    "cluster-in-crossing":   (cluster_in_crossing, ["spares clear of crossings"]),
    "input-open":            (input_open, ["spare ties"]),
    "input-foreign-tie":     (input_foreign_tie, ["spare ties"]),
    "flop-on-scan-net":      (flop_on_scan_net, ["spare ties", "spare flops off scan"]),
    "flop-scan-swapped":     (flop_scan_swapped, ["spare clusters complete", "spare flops off scan"]),
    "conb-abutted":          (conb_abutted, ["tie cell free sites"]),
    "spare-unfixed":         (spare_unfixed, ["spares placed and fixed"]),
    "cluster-short":         (cluster_short, ["spare clusters complete"]),
    "used-spare-bypassed":   (used_spare_bypassed, ["scan chains", "full scan", "used spares on scan"]),
    "used-spare-unhooked":   (used_spare_unhooked, ["scan chains", "full scan", "used spares on scan"]),
    "used-spare-select-low": (used_spare_select_low, ["scan chains", "used spares on scan"]),
    "unused-spare-on-chain": (unused_spare_on_chain, ["spare ties", "spare flops off scan"]),
    "solver-out-of-quarter": (solver_out_of_quarter, ["solver 0 quarter"]),
    "die-widened":           (die_widened, ["outline", "pin sides", "supply pins VDD", "supply pins VSS"]),
}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")
    sram_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref",
                            "sky130_sram_macros", "lef", "sky130_sram_2kbyte_1rw1r_32x512_8.lef")
    parser = argparse.ArgumentParser(description="Write a placed layout with one spare cell damage.")
    parser.add_argument("damage", choices=sorted(DAMAGES))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--out", required=True, help="damaged DEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files (default: the platform's and the SRAM's)")
    parser.add_argument("--geometry", default=check.GEOMETRY, help="floorplan settings (geometry.tcl)")
    parser.add_argument("--spare-distance", type=float, default=150.0,
                        help="greatest distance of a logic cell from a spare cluster, um along the axes")
    parser.add_argument("--used-spares", default="",
                        help="spare flops made scan cells in metal, separated by commas")
    parser.add_argument("--only", choices=("scan",),
                        help="expect the failures of the check's scan items alone")
    args = parser.parse_args()
    args.odb = None
    args.lib = []
    if not args.lef:
        args.lef = [os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
                    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"), sram_lef]

    damage, expected = DAMAGES[args.damage]
    if args.only == "scan":
        expected = [name for name in expected if name in check.SCAN_ITEMS]
    try:
        layout = Layout(args)
        text = damage(layout)
        odb.write_def(layout.block, args.out)
    except Exception as error:
        print(f"damage_floorplan: {args.damage} not made: {type(error).__name__}: {error}")
        sys.exit(2)
    print(f"damage_floorplan: {args.damage}: {text}")
    print(f"expect: {', '.join(expected)}")


if __name__ == "__main__":
    main()
