#!/usr/bin/env python3
# ============================================================================
# unit_power.py : sign-off power by unit, flops, clock and logic
# ============================================================================
"""Split the sign-off power of each instance among the design units: flops,
clock network shared by register clock pins, SRAMs, and logic shared by the
register and SRAM pins that it feeds."""

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_netlist  # noqa: E402
from flat_netlist import fail  # noqa: E402

flat_netlist.PROGRAM = "unit_power"

LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref",
                       "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode|fakediode)_\d+$")
TOLERANCE = 1e-3

PORTS_ROW = "(output ports)"
SPARES_ROW = "(spare cells)"
PHYSICAL_ROW = "(fill, tap, diodes)"
UNLOADED_ROW = "(logic with no load)"
INPUTS_ROW = "(input ports)"


# ----------------------------------------------------------------------------
# Logic shares
# ----------------------------------------------------------------------------
def logic_shares(netlist, cells, clock, kinds):
    """Share of each logic cell among units, by the register, SRAM and gate
    pins that its outputs reach, each load pin weighing the same."""
    shares = {}
    state = {}

    def endpoint(instance):
        unit = flat_netlist.unit_of(instance.name)
        if unit:
            return {unit: 1.0}
        if kinds[instance.name] == "spare":
            return {SPARES_ROW: 1.0}
        return None

    def outputs(instance):
        cell = cells[instance.cell]
        return [netlist.net(instance, pin) for pin, way in cell.directions.items()
                if way == "output" and netlist.net(instance, pin) is not None]

    output_ports = defaultdict(list)
    for name, (direction, _) in netlist.ports.items():
        if direction == "output":
            output_ports[netlist.resolve(name)].append(name)

    def all_loads(instance):
        found = []
        for net in outputs(instance):
            found.extend(netlist.loads.get(net, []))
            found.extend((None, port) for port in output_ports.get(net, []))
        return found

    # A cell that drives nothing (a dummy load, or a buffer for dummy loads)
    # follows the cell driving it
    sinkless = set()
    while True:
        found = {name for name, kind in kinds.items()
                 if kind == "logic" and name not in sinkless
                 and all(load is not None and load.name in sinkless
                         for load, _ in all_loads(netlist.instances[name]))}
        if not found:
            break
        sinkless |= found

    def loads_of(instance):
        return [(load, pin) for load, pin in all_loads(instance)
                if load is None or load.name not in sinkless]

    for start in sorted(name for name, kind in kinds.items() if kind == "logic" and name not in sinkless):
        if start in shares:
            continue
        if endpoint(netlist.instances[start]):
            shares[start] = endpoint(netlist.instances[start])
            continue
        stack = [(netlist.instances[start], None)]
        while stack:
            instance, pending = stack[-1]
            name = instance.name
            if pending is None:
                if state.get(name) == "open":
                    fail(f"{netlist.path}: combinational loop through {name}")
                state[name] = "open"
                pending = loads_of(instance)
                stack[-1] = (instance, pending)
            waiting = None
            for load, pin in pending:
                if load is not None and kinds.get(load.name) == "logic" and \
                        flat_netlist.unit_of(load.name) is None and load.name not in shares:
                    if state.get(load.name) == "open":
                        fail(f"{netlist.path}: combinational loop through {load.name}")
                    waiting = load
                    break
            if waiting is not None:
                stack.append((waiting, None))
                continue
            stack.pop()
            state[name] = "done"
            total = Counter()
            for load, pin in pending:
                if load is None:
                    total[PORTS_ROW] += 1.0
                elif kinds[load.name] == "logic" and flat_netlist.unit_of(load.name) is None:
                    for unit, part in shares[load.name].items():
                        total[unit] += part
                elif kinds[load.name] == "clock":
                    for unit, part in clock.below[load.name].items():
                        total[unit] += part / sum(clock.below[load.name].values())
                else:
                    unit = flat_netlist.unit_of(load.name)
                    if unit is None:
                        unit = SPARES_ROW if kinds[load.name] == "spare" else None
                    if unit is None:
                        fail(f"{netlist.path}: {load.name} ({kinds[load.name]}) is in no unit")
                    total[unit] += 1.0
            weight = sum(total.values())
            if not weight:
                fail(f"{netlist.path}: logic cell {name} has loads but no share")
            shares[name] = {unit: part / weight for unit, part in total.items()}

    for name in sinkless_order(netlist, cells, sinkless):
        instance = netlist.instances[name]
        if endpoint(instance):
            shares[name] = endpoint(instance)
            continue
        total = Counter()
        for pin, way in cells[instance.cell].directions.items():
            net = netlist.net(instance, pin) if way == "input" else None
            driver = netlist.driver(net) if net else None
            if driver is None:
                continue
            if driver[0] is None:
                total[INPUTS_ROW] += 1.0
            elif driver[0].name in shares:
                total.update(shares[driver[0].name])
            elif kinds[driver[0].name] == "clock":
                below = clock.below[driver[0].name]
                total.update({unit: count / sum(below.values()) for unit, count in below.items()})
            elif flat_netlist.unit_of(driver[0].name):
                total[flat_netlist.unit_of(driver[0].name)] += 1.0
        weight = sum(total.values())
        shares[name] = {unit: part / weight for unit, part in total.items()} if weight \
            else {UNLOADED_ROW: 1.0}
    return shares


def sinkless_order(netlist, cells, sinkless):
    """Sinkless cells, each after the sinkless cell that drives it."""
    order, placed = [], set()
    remaining = sorted(sinkless)
    while remaining:
        left = []
        for name in remaining:
            instance = netlist.instances[name]
            sources = [netlist.driver(netlist.net(instance, pin))
                       for pin, way in cells[instance.cell].directions.items()
                       if way == "input" and netlist.net(instance, pin)]
            if any(source and source[0] is not None and source[0].name in sinkless
                   and source[0].name not in placed for source in sources):
                left.append(name)
            else:
                order.append(name)
                placed.add(name)
        if len(left) == len(remaining):
            fail(f"{netlist.path}: loop among cells that drive nothing, such as {left[0]}")
        remaining = left
    return order


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
COLUMNS = ["flops", "flop_internal", "flop_switching", "flop_leakage", "flop", "clock", "clock_leaf",
           "sram", "logic", "total"]


def classify(netlist, cells, clock, power):
    kinds = {}
    leaf_names = {instance.name for instance, _, _ in clock.leaves}
    for name, instance in netlist.instances.items():
        cell = cells[instance.cell]
        if name not in power:
            fail(f"{netlist.path}: instance {name} is not in the power table")
        if power[name][0] != instance.cell:
            fail(f"instance {name} is {instance.cell} in the netlist and {power[name][0]} "
                 f"in the power table")
        if name in clock.cells:
            kinds[name] = "clock"
        elif name.startswith("spare_"):
            kinds[name] = "spare"
        elif cell.sequential:
            if name not in leaf_names:
                fail(f"{netlist.path}: flop {name} has no clock from the clock ports")
            kinds[name] = "flop"
        elif cell.clock_pins and not cell.functions:
            kinds[name] = "sram"
        else:
            kinds[name] = "logic"
    for name, (cell, *_rest) in power.items():
        if name not in netlist.instances:
            if not PHYSICAL.search(cell):
                fail(f"power table instance {name} ({cell}) is not in the netlist")
            kinds[name] = "physical"
    return kinds


def unit_table(netlist, cells, clock, power, kinds):
    rows = defaultdict(lambda: dict.fromkeys(COLUMNS, 0.0))
    shares = logic_shares(netlist, cells, clock, kinds)
    leaf_cells = {parent for _, _, parent in clock.leaves if parent is not None}

    for name, kind in kinds.items():
        _, internal, switching, leakage, total = power[name]
        if kind == "flop":
            row = rows[flat_netlist.unit_of(name) or name]
            row["flops"] += 1
            row["flop_internal"] += internal
            row["flop_switching"] += switching
            row["flop_leakage"] += leakage
            row["flop"] += total
            row["total"] += total
        elif kind == "clock":
            below = clock.below[name]
            pins = sum(below.values())
            if not pins:
                fail(f"clock cell {name} has no register clock pin below it")
            for unit, count in below.items():
                rows[unit]["clock"] += total * count / pins
                rows[unit]["total"] += total * count / pins
                if name in leaf_cells:
                    rows[unit]["clock_leaf"] += total * count / pins
        elif kind == "sram":
            row = rows[flat_netlist.unit_of(name) or name]
            row["sram"] += total
            row["total"] += total
        elif kind == "spare":
            rows[SPARES_ROW]["logic"] += total
            rows[SPARES_ROW]["total"] += total
        elif kind == "physical":
            rows[PHYSICAL_ROW]["logic"] += total
            rows[PHYSICAL_ROW]["total"] += total
        else:
            for unit, part in shares[name].items():
                rows[unit]["logic"] += total * part
                rows[unit]["total"] += total * part

    for unit in rows:
        if unit.startswith("(") or flat_netlist.UNIT.match(unit + "."):
            continue
        fail(f"power row {unit} is neither a unit nor a known group")
    return dict(sorted(rows.items(), key=lambda item: flat_netlist.unit_order(item[0])))


def check_total(rows, power, path):
    expected = sum(values[4] for values in power.values())
    found = sum(row["total"] for row in rows.values())
    if abs(found - expected) > TOLERANCE * abs(expected):
        fail(f"unit rows add up to {found * 1e3:.4f} mW, but {path} sums to {expected * 1e3:.4f} mW")
    parts = sum(row["flop"] + row["clock"] + row["sram"] + row["logic"] for row in rows.values())
    if abs(parts - expected) > TOLERANCE * abs(expected):
        fail(f"unit columns add up to {parts * 1e3:.4f} mW, not {expected * 1e3:.4f} mW")
    return expected


def check_report(rows, path):
    """Compare the column totals with the kinds in the sign-off report. The
    configured SRAM power is in the report's macro figure but in no
    instance."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON: {error}")
    figures = report.get("checks", {}).get("power", {}).get("figures", {})
    values = {}
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        figure = figures.get(key)
        value = figure.get("value") if isinstance(figure, dict) else None
        if not isinstance(value, (int, float)):
            fail(f"{path}: power figure {key} is missing")
        values[key] = float(value)
    configured = values["power_mw"] - values["internal_power_mw"] - values["switching_power_mw"] \
        - values["leakage_power_mw"]
    pairs = [("flop", values["sequential_power_mw"]), ("clock", values["clock_power_mw"]),
             ("logic", values["combinational_power_mw"]),
             ("sram", values["macro_power_mw"] - configured)]
    for column, expected in pairs:
        found = sum(row[column] for row in rows.values()) * 1e3
        if abs(found - expected) > TOLERANCE * max(abs(expected), 1e-3):
            fail(f"{column} column adds up to {found:.4f} mW, but {path} gives {expected:.4f} mW")
    return configured


def write_table(path, rows, expected):
    with open(path, "w") as handle:
        handle.write("unit\tflops\tflop_mw\tflop_internal_mw\tflop_switching_mw\tflop_leakage_mw\t"
                     "clock_mw\tclock_leaf_mw\tsram_mw\tlogic_mw\ttotal_mw\n")
        sums = dict.fromkeys(COLUMNS, 0.0)
        for unit, row in list(rows.items()) + [("total", None)]:
            if row is None:
                row = sums
            else:
                for key in COLUMNS:
                    sums[key] += row[key]
            handle.write(f"{unit}\t{int(row['flops'])}\t{row['flop'] * 1e3:.4f}\t"
                         f"{row['flop_internal'] * 1e3:.4f}\t{row['flop_switching'] * 1e3:.4f}\t"
                         f"{row['flop_leakage'] * 1e3:.6f}\t{row['clock'] * 1e3:.4f}\t"
                         f"{row['clock_leaf'] * 1e3:.4f}\t{row['sram'] * 1e3:.4f}\t"
                         f"{row['logic'] * 1e3:.4f}\t{row['total'] * 1e3:.4f}\n")
        handle.write(f"instances.tsv\t\t\t\t\t\t\t\t\t\t{expected * 1e3:.4f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="final netlist (flat Verilog)")
    parser.add_argument("--power", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--liberty", action="append", default=[],
                        help=f"Liberty file, repeatable (default: {LIBERTY})")
    parser.add_argument("--macro-liberty", action="append", default=[],
                        help="Liberty of the SRAM macros")
    parser.add_argument("--clock", action="append", default=[],
                        help="clock input port, repeatable (default: clk and pclk)")
    parser.add_argument("--report", help="sign-off report.json to compare the columns with")
    parser.add_argument("--out", required=True, help="TSV to write")
    args = parser.parse_args()

    cells = flat_netlist.read_liberty((args.liberty or [LIBERTY]) + args.macro_liberty)
    netlist = flat_netlist.Netlist(args.netlist)
    netlist.bind(cells)
    power = flat_netlist.read_power(args.power)
    clock = flat_netlist.ClockNetwork(netlist, args.clock or ["clk", "pclk"])

    kinds = classify(netlist, cells, clock, power)
    rows = unit_table(netlist, cells, clock, power, kinds)
    expected = check_total(rows, power, args.power)
    configured = check_report(rows, args.report) if args.report else None
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write_table(args.out, rows, expected)

    print(f"{'unit':<24}{'flops':>7}{'flop mW':>10}{'clock mW':>10}{'SRAM mW':>10}{'logic mW':>10}"
          f"{'total mW':>10}")
    for unit, row in rows.items():
        print(f"{unit:<24}{int(row['flops']):>7}{row['flop'] * 1e3:>10.3f}{row['clock'] * 1e3:>10.3f}"
              f"{row['sram'] * 1e3:>10.3f}{row['logic'] * 1e3:>10.3f}{row['total'] * 1e3:>10.3f}")
    found = sum(row["total"] for row in rows.values())
    print(f"{'total':<24}{sum(int(row['flops']) for row in rows.values()):>7}"
          f"{sum(row['flop'] for row in rows.values()) * 1e3:>10.3f}"
          f"{sum(row['clock'] for row in rows.values()) * 1e3:>10.3f}"
          f"{sum(row['sram'] for row in rows.values()) * 1e3:>10.3f}"
          f"{sum(row['logic'] for row in rows.values()) * 1e3:>10.3f}{found * 1e3:>10.3f}")
    print(f"instances.tsv sums to {expected * 1e3:.3f} mW; rows differ by "
          f"{(found - expected) / expected * 100:+.4f}%")
    if configured is not None:
        print(f"the kinds of {args.report} match the columns; its configured SRAM power of "
              f"{configured:.3f} mW is in no instance and in no row")
    print("kinds: " + ", ".join(f"{kind} {count}" for kind, count in sorted(Counter(kinds.values()).items())))


if __name__ == "__main__":
    main()
