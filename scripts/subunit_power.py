#!/usr/bin/env python3
# ============================================================================
# subunit_power.py : sign-off clock and flop power by front-end sub-unit
# ============================================================================
"""Split the sign-off clock network and flop power of each front end among
its sub-units, the tree below the lane gates and their copies apart, with
the input stage and the result unit beside them."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_netlist  # noqa: E402
import subunit_activity  # noqa: E402
import unit_power  # noqa: E402
from flat_netlist import fail  # noqa: E402

flat_netlist.PROGRAM = "subunit-power"
subunit_activity.PROGRAM = "subunit-power"

# The layout's clock hook copies a lane gate that clocks bank gates
# (u_clock_gate_banks), and copies or halves bank gates (_copyN, _half). A
# sub-unit's own gate (c0's u_repair_gate) stands at the lane gate's level
# and counts as one.
LANE_GATE = re.compile(r"^(g_lane\[\d+\]\.u_lane)\.u_(clock|repair)_gate(_banks)?\.u_cell(_copy\d+|_half)*$")
SRAM_ROW = "SRAM ports"
TOLERANCE = unit_power.TOLERANCE


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
def register_rows(source):
    """Row of every RTL register of the traced units, by its path."""
    modules = subunit_activity.read_rtl(os.path.join(source, "rtl"))
    units = subunit_activity.top_units(modules)
    registers = []
    for scope, module, connections in units:
        subunit_activity.collect(modules, scope, module, connections, scope, registers,
                                 [("", modules[subunit_activity.TOP], {})])
    subunit_activity.assign_subunits(registers, modules, units)
    return {register.path: (register.unit, register.subunit) for register in registers}, units


def row_of(name, kind, rows_by_register, traced):
    """Row key of a register clock pin's instance."""
    unit = flat_netlist.unit_of(name)
    if unit not in traced:
        return unit or name
    if kind == "sram":
        return (unit, SRAM_ROW)
    base = re.sub(r"(\[\d+\])+$", "", re.sub(r"\$.*$", "", name))
    if base not in rows_by_register:
        fail(f"flop {name} of {unit} matches no RTL register")
    return rows_by_register[base]


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
def clock_tree(netlist, cells, clock, keys):
    """Parent of each clock cell and leaf, and the register pins below each
    clock cell counted by row key."""
    children = defaultdict(list)
    parent_of = {}
    for name, instance in clock.cells.items():
        cell = cells[instance.cell]
        if cell.clock_gate:
            pins = [pin for pin in cell.clock_pins if netlist.net(instance, pin)]
        else:
            pins = [flat_netlist.unary_pins(cell)[0]]
        if len(pins) != 1:
            fail(f"clock cell {name} has {len(pins)} clock inputs")
        driver = netlist.driver(netlist.net(instance, pins[0]))
        if driver is None:
            fail(f"clock cell {name} has no driver")
        parent = driver[0].name if driver[0] is not None else None
        if parent is not None and parent not in clock.cells:
            fail(f"clock cell {name} is driven by {parent}, which is no clock cell")
        children[parent].append(("cell", name))
        parent_of[name] = parent
    for instance, pin, parent in clock.leaves:
        children[parent].append(("pin", instance.name))

    below = {}

    def count(name):
        if name in below:
            return below[name]
        total = Counter()
        for kind, child in children[name]:
            total.update({keys[child]: 1} if kind == "pin" else count(child))
        below[name] = total
        return total

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 10000))
    for name in clock.cells:
        count(name)
    # A dummy load that balances the tree shares its driver's pins
    for name in clock.cells:
        if not below[name] and parent_of[name] is not None:
            below[name] = below[parent_of[name]]
    return children, below


def lane_gate_subtrees(children, clock):
    """Each clock cell strictly below a lane gate or its copy, with its
    front end, and the lane gates themselves."""
    gates = {name: LANE_GATE.match(name).group(1) for name in clock.cells if LANE_GATE.match(name)}
    if not gates:
        fail("no lane gate (g_lane[N].u_lane.u_clock_gate.u_cell) in the clock network")
    inside = {}
    pins = {}
    for gate, lane in gates.items():
        pending = [gate]
        while pending:
            name = pending.pop()
            for kind, child in children[name]:
                if kind == "pin":
                    pins[child] = lane
                    continue
                if child in gates:
                    fail(f"lane gate {child} is below lane gate {gate}")
                if child in inside:
                    fail(f"clock cell {child} is below two lane gates")
                inside[child] = lane
                pending.append(child)
    return gates, inside, pins


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
COLUMNS = ["flops", "flop_internal", "flop", "clock_below", "clock_own", "clock", "bank_gates"]


def subunit_table(netlist, cells, clock, power, kinds, rows_by_register, traced):
    keys = {}
    for instance, pin, parent in clock.leaves:
        keys[instance.name] = row_of(instance.name, kinds[instance.name], rows_by_register, traced)
    children, below = clock_tree(netlist, cells, clock, keys)
    gates, inside, gated_pins = lane_gate_subtrees(children, clock)

    rows = defaultdict(lambda: dict.fromkeys(COLUMNS, 0.0))
    lanes = set(gates.values())
    shared = defaultdict(list)
    notes = []
    for name, kind in kinds.items():
        if kind != "flop":
            continue
        key = keys.get(name)
        if key is None:
            fail(f"flop {name} has no clock pin in the clock network")
        _, internal, _, _, total = power[name]
        rows[key]["flops"] += 1
        rows[key]["flop_internal"] += internal
        rows[key]["flop"] += total
        lane_key = isinstance(key, tuple) and key[0] in lanes
        if lane_key and (name in gated_pins) != (key[1] != subunit_activity.FREE_CLOCK):
            notes.append(f"{name} ({key[1]}) is {'' if name in gated_pins else 'not '}below a lane gate")

    for name in clock.cells:
        total = power[name][4]
        counts = below[name]
        pins = sum(counts.values())
        if not pins:
            fail(f"clock cell {name} has no register clock pin below it")
        for key, number in counts.items():
            rows[key]["clock"] += total * number / pins
            if name in inside:
                if not (isinstance(key, tuple) and key[0] == inside[name]):
                    fail(f"clock cell {name} below a lane gate of {inside[name]} reaches {key}")
                rows[key]["clock_below"] += total * number / pins
        if len(counts) > 1 and name in inside and cells[netlist.instances[name].cell].clock_gate:
            shared[inside[name]].append((name, sorted(key[1] for key in counts)))
        if len(counts) == 1:
            key = next(iter(counts))
            rows[key]["clock_own"] += total
            if name in inside and cells[netlist.instances[name].cell].clock_gate:
                rows[key]["bank_gates"] += 1
        if name in gates:
            rows[(gates[name], "lane gates")]["clock_below"] += 0.0
            rows[(gates[name], "lane gates")]["clock_own"] += total
    return rows, notes, gates, inside, shared


def check_rows(rows, unit_rows):
    """Each unit's flop and clock sums against unit_power's split."""
    for unit, row in unit_rows.items():
        mine = [value for key, value in rows.items()
                if (key[0] if isinstance(key, tuple) else key) == unit]
        for column in ("flops", "flop", "clock"):
            found = sum(value[column] for value in mine)
            expected = row[column]
            if abs(found - expected) > TOLERANCE * max(abs(expected), 1e-9):
                fail(f"{unit}: sub-unit {column} adds up to {found * (1 if column == 'flops' else 1e3):.4f}, "
                     f"unit split gives {expected * (1 if column == 'flops' else 1e3):.4f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", help="sign-off folder of one grade (layout/, power/, report.json)")
    parser.add_argument("--netlist", help="final netlist (default SIGNOFF/layout/final.v)")
    parser.add_argument("--power", help="power/instances.tsv (default under SIGNOFF)")
    parser.add_argument("--macro-liberty", action="append", default=[],
                        help="Liberty of the SRAM macros (default SIGNOFF/power/macro0.lib)")
    parser.add_argument("--report", help="sign-off report.json (default under SIGNOFF)")
    parser.add_argument("--liberty", action="append", default=[], help="cell Liberty, repeatable")
    parser.add_argument("--source", required=True, help="source folder whose rtl/ names the registers")
    parser.add_argument("--out", required=True, help="TSV to write")
    args = parser.parse_args()

    def input_path(given, *parts):
        path = given or (os.path.join(args.signoff, *parts) if args.signoff else None)
        if path is None:
            fail(f"give --signoff or --{parts[-1].split('.')[0]}")
        if not os.path.isfile(path):
            fail(f"no file {path}")
        return path

    netlist_path = input_path(args.netlist, "layout", "final.v")
    power_path = input_path(args.power, "power", "instances.tsv")
    macros = args.macro_liberty or [input_path(None, "power", "macro0.lib")]
    report = input_path(args.report, "report.json")

    rows_by_register, units = register_rows(args.source)
    traced = {scope for scope, _, _ in units}

    cells = flat_netlist.read_liberty((args.liberty or [unit_power.LIBERTY]) + macros)
    netlist = flat_netlist.Netlist(netlist_path)
    netlist.bind(cells)
    power = flat_netlist.read_power(power_path)
    clock = flat_netlist.ClockNetwork(netlist, ["clk", "pclk"])

    # The unit split's own checks: every instance in both, sums to the total
    kinds = unit_power.classify(netlist, cells, clock, power)
    unit_rows = unit_power.unit_table(netlist, cells, clock, power, kinds)
    expected = unit_power.check_total(unit_rows, power, power_path)
    unit_power.check_report(unit_rows, report)

    rows, notes, gates, inside, shared = subunit_table(netlist, cells, clock, power, kinds, rows_by_register, traced)
    check_rows(rows, unit_rows)
    clock_total = sum(row["clock"] for row in unit_rows.values())
    found = sum(row["clock"] for row in rows.values())
    if abs(found - clock_total) > TOLERANCE * clock_total:
        fail(f"sub-unit clock adds up to {found * 1e3:.4f} mW, not {clock_total * 1e3:.4f} mW")

    order = [name for _, name in subunit_activity.LANE_SUBUNITS] + \
        [subunit_activity.FREE_CLOCK, SRAM_ROW, "lane gates"]
    listed = []
    for scope, module, _ in units:
        if module == "plane_lane":
            listed += [(scope, name) for name in order]
        else:
            listed += [(scope, subunit_activity.SINGLE_UNITS[module])]
    for key in listed:
        if key not in rows:
            fail(f"no flop or clock pin of {key[0]} {key[1]} in the netlist")

    with open(args.out, "w") as handle:
        handle.write(f"# {netlist_path}: lane gates {len(gates)}, clock cells below them {len(inside)}\n")
        handle.write("unit\tsubunit\tflops\tclock_below_lane_gates_mw\tclock_own_cells_mw\tclock_all_mw\t"
                     "bank_gates\tflop_internal_mw\tflop_mw\n")
        for key in listed:
            row = rows[key]
            handle.write(f"{key[0]}\t{key[1]}\t{int(row['flops'])}\t{row['clock_below'] * 1e3:.4f}\t"
                         f"{row['clock_own'] * 1e3:.4f}\t{row['clock'] * 1e3:.4f}\t{int(row['bank_gates'])}\t"
                         f"{row['flop_internal'] * 1e3:.4f}\t{row['flop'] * 1e3:.4f}\n")

    print(f"{netlist_path}: {len(gates)} lane gates and copies, {len(inside)} clock cells below them")
    print(f"instances.tsv sums to {expected * 1e3:.3f} mW, clock network {clock_total * 1e3:.3f} mW")
    print()
    print(f"{'unit':<18}{'sub-unit':<19}{'flops':>6}{'below gate':>11}{'own cells':>10}{'all clock':>10}"
          f"{'banks':>6}{'flop int':>9}{'flop':>8}")
    lane_sums = defaultdict(Counter)
    lanes = set(gates.values())
    for key in listed:
        row = rows[key]
        if key[1] != "lane gates":
            lane_sums[key[0]].update({"below": row["clock_below"]})
        below_text = f"{row['clock_below'] * 1e3:>11.3f}" if key[0] in lanes else f"{'-':>11}"
        print(f"{key[0]:<18}{key[1]:<19}{int(row['flops']):>6}{below_text}"
              f"{row['clock_own'] * 1e3:>10.3f}{row['clock'] * 1e3:>10.3f}{int(row['bank_gates']):>6}"
              f"{row['flop_internal'] * 1e3:>9.3f}{row['flop'] * 1e3:>8.3f}")
    print()
    for scope, sums in lane_sums.items():
        if scope in lanes:
            print(f"{scope}: below the lane gates {sums['below'] * 1e3:.3f} mW of the unit's clock "
                  f"{unit_rows[scope]['clock'] * 1e3:.3f} mW")
    for lane in sorted(shared):
        print(f"{lane}: {len(shared[lane])} bank gates below the lane gates clock more than one sub-unit: "
              + ", ".join(f"{name} ({' and '.join(keys)})" for name, keys in shared[lane]))
    if notes:
        print("\nflops off their expected clock:")
        for note in notes[:20]:
            print(f"  {note}")
        fail(f"{len(notes)} flops are off their expected clock")
    print(f"\nwritten {args.out}")


if __name__ == "__main__":
    main()
