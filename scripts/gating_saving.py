#!/usr/bin/env python3
# ============================================================================
# gating_saving.py : power saved by the trial clock gates
# ============================================================================
"""Estimate what the clock gates of a trial netlist save on b0: for each
gated flop, its clock-driven internal power and its share of the clock leaf,
times the share of clock edges in which its bank holds, less the gates' own
power."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_netlist  # noqa: E402
import load_duty  # noqa: E402
from flat_netlist import fail  # noqa: E402

flat_netlist.PROGRAM = "gating_saving"

LIBERTY = load_duty.LIBERTY
GATE_NAME = re.compile(r"^clockgate\$_\d+$")

# Clock pin energies are read at one slew because they change by under 3%
# across the tables
CLOCK_SLEW_NS = 0.1


def gated_flops(trial, cells):
    """Flops behind each inferred gate of the trial netlist."""
    gates = {}
    for name, instance in trial.instances.items():
        if not GATE_NAME.match(name):
            continue
        cell = cells[instance.cell]
        if not cell.clock_gate:
            fail(f"{trial.path}: {name} is {instance.cell}, not a clock gate")
        output = [pin for pin, way in cell.directions.items() if way == "output"][0]
        pending, flops = [trial.net(instance, output)], []
        if pending[0] is None:
            fail(f"{trial.path}: gate {name} drives nothing")
        while pending:
            net = pending.pop()
            for load, pin in trial.loads.get(net, []):
                load_cell = cells[load.cell]
                if load_cell.sequential and pin in load_cell.clock_pins:
                    flops.append(load.name)
                elif flat_netlist.unary_pins(load_cell):
                    pending.append(trial.net(load, flat_netlist.unary_pins(load_cell)[1]))
                else:
                    fail(f"{trial.path}: gate {name} reaches {load.name}.{pin}, not a flop clock")
        if not flops:
            fail(f"{trial.path}: gate {name} has no flops")
        gates[name] = (instance.cell, flops)
    if not gates:
        fail(f"{trial.path}: no instance named like clockgate$_N")
    return gates


def pin_rate(activity, key):
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="b0 final netlist (flat Verilog)")
    parser.add_argument("--power", required=True, help="b0 sign-off power/instances.tsv")
    parser.add_argument("--activity", required=True, help="b0 sign-off activity.tcl")
    parser.add_argument("--trial", required=True, help="gated trial netlist of c0")
    parser.add_argument("--liberty", default=LIBERTY, help="standard cell Liberty at tt")
    parser.add_argument("--macro-liberty", action="append", default=[],
                        help="Liberty of the SRAM macros")
    parser.add_argument("--clock", action="append", default=[],
                        help="clock input port, repeatable (default: clk and pclk)")
    parser.add_argument("--out", required=True, help="TSV to write")
    args = parser.parse_args()

    cells = flat_netlist.read_liberty([args.liberty] + args.macro_liberty)
    energy = flat_netlist.LibertyEnergy(args.liberty)
    netlist = flat_netlist.Netlist(args.netlist)
    netlist.bind(cells)
    power = flat_netlist.read_power(args.power)
    activity = flat_netlist.read_activity(args.activity)
    clock = flat_netlist.ClockNetwork(netlist, args.clock or ["clk", "pclk"])
    trial = flat_netlist.Netlist(args.trial)
    trial.bind(cells)

    gates = gated_flops(trial, cells)
    bits = {bit["flop"]: bit for bit in load_duty.analyse(netlist, cells, activity)}
    leaf_of = {instance.name: parent for instance, _, parent in clock.leaves}
    root_rate = {port: pin_rate(activity, port)[0] / 2 for port in set(clock.root.values())}

    # Per gated flop
    rows = defaultdict(lambda: defaultdict(float))
    clock_energy = {}
    for gate, (gate_cell, flops) in sorted(gates.items()):
        gate_rows = []
        for flop in flops:
            if flop not in netlist.instances:
                fail(f"gated flop {flop} of {gate} is not in {netlist.path}")
            if flop not in power:
                fail(f"gated flop {flop} is not in {args.power}")
            instance = netlist.instances[flop]
            if instance.cell not in clock_energy:
                clock_energy[instance.cell] = sum(energy.energy(instance.cell, "CLK", CLOCK_SLEW_NS))
            cycles = pin_rate(activity, f"{flop}.CLK")[0] / 2
            internal = power[flop][1]
            clock_internal = min(internal, cycles * clock_energy[instance.cell])
            leaf = leaf_of.get(flop)
            if leaf is None:
                fail(f"gated flop {flop} has no clock leaf cell in {netlist.path}")
            leaf_share = power[leaf][4] / clock.pins_on[leaf]
            bit = bits.get(flop)
            if bit is None or "bank" not in bit:
                hold_time = hold_edge = 0.0
                select_rate = 0.0
            else:
                hold_time = bit["hold_share"][0]
                # A flop behind a unit gate loads only in the cycles it is
                # clocked, so its loads are counted against its own edges
                loads = (1.0 - hold_time) * root_rate[clock.root[flop]]
                hold_edge = max(0.0, 1.0 - loads / cycles) if cycles else 0.0
                select_rate = max(pin_rate(activity, load_duty.driver_key(netlist, net))[0]
                                  for net, _ in bit["bank"] if not net.startswith("'"))
            unit = flat_netlist.unit_of(flop)
            row = rows[unit]
            row["bits"] += 1
            row["unknown"] += 0 if bit is not None and "bank" in bit else 1
            row["flop_internal"] += internal
            row["clock_internal"] += clock_internal
            row["leaf"] += leaf_share
            row["saved_time"] += (clock_internal + leaf_share) * hold_time
            row["saved_edge"] += (clock_internal + leaf_share) * hold_edge
            gate_rows.append((unit, cycles, hold_time, hold_edge, select_rate,
                              cells[instance.cell].capacitance.get("CLK", 0.0) * energy.farad))

        # The gate's own power at its enable duty
        units = {unit for unit, *_ in gate_rows}
        if len(units) != 1:
            fail(f"gate {gate} serves flops of {', '.join(sorted(units))}")
        unit = units.pop()
        cycles = sum(row[1] for row in gate_rows) / len(gate_rows)
        load = sum(row[5] for row in gate_rows)
        enable_time = 1.0 - sum(row[2] for row in gate_rows) / len(gate_rows)
        enable_edge = 1.0 - sum(row[3] for row in gate_rows) / len(gate_rows)
        select_rate = sum(row[4] for row in gate_rows) / len(gate_rows)
        clock_pin = sum(energy.energy(gate_cell, "CLK", CLOCK_SLEW_NS))
        pulse = sum(energy.energy(gate_cell, "GCLK", CLOCK_SLEW_NS, load))
        enable_pin = sum(energy.energy(gate_cell, "GATE", CLOCK_SLEW_NS)) / 2
        enable_wire = cells[gate_cell].capacitance.get("GATE", 0.0) * energy.farad * energy.supply ** 2 / 2
        fixed = cycles * clock_pin + select_rate * (enable_pin + enable_wire) + energy.leakage(gate_cell)
        rows[unit]["gates"] += 1
        rows[unit]["gate_time"] += fixed + cycles * enable_time * pulse
        rows[unit]["gate_edge"] += fixed + cycles * enable_edge * pulse
        rows[unit]["enable_time"] += enable_time * len(gate_rows)
        rows[unit]["enable_edge"] += enable_edge * len(gate_rows)

    order = sorted(rows, key=flat_netlist.unit_order)
    total = defaultdict(float)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    columns = ["gates", "bits", "unknown", "flop_internal", "clock_internal", "leaf", "saved_time",
               "gate_time", "saved_edge", "gate_edge"]
    with open(args.out, "w") as handle:
        handle.write("unit\tgates\tgated_bits\tnot_understood\tflop_internal_mw\tclock_internal_mw\t"
                     "leaf_mw\tload_duty_time\tsaved_time_mw\tgates_time_mw\tnet_time_mw\t"
                     "load_duty_edges\tsaved_edges_mw\tgates_edges_mw\tnet_edges_mw\n")
        for unit in order + ["total"]:
            row = total if unit == "total" else rows[unit]
            if unit != "total":
                for key in columns + ["enable_time", "enable_edge"]:
                    total[key] += row[key]
            handle.write(f"{unit}\t{int(row['gates'])}\t{int(row['bits'])}\t{int(row['unknown'])}\t"
                         f"{row['flop_internal'] * 1e3:.4f}\t{row['clock_internal'] * 1e3:.4f}\t"
                         f"{row['leaf'] * 1e3:.4f}\t{row['enable_time'] / row['bits']:.4f}\t"
                         f"{row['saved_time'] * 1e3:.4f}\t{row['gate_time'] * 1e3:.4f}\t"
                         f"{(row['saved_time'] - row['gate_time']) * 1e3:.4f}\t"
                         f"{row['enable_edge'] / row['bits']:.4f}\t{row['saved_edge'] * 1e3:.4f}\t"
                         f"{row['gate_edge'] * 1e3:.4f}\t"
                         f"{(row['saved_edge'] - row['gate_edge']) * 1e3:.4f}\n")

    print(f"{'unit':<22}{'gates':>6}{'bits':>6}{'clk int mW':>11}{'leaf mW':>9}"
          f"{'saved mW':>10}{'gates mW':>10}{'net mW':>9}")
    for unit in order + ["total"]:
        row = total if unit == "total" else rows[unit]
        print(f"{unit:<22}{int(row['gates']):>6}{int(row['bits']):>6}{row['clock_internal'] * 1e3:>11.3f}"
              f"{row['leaf'] * 1e3:>9.3f}{row['saved_edge'] * 1e3:>10.3f}{row['gate_edge'] * 1e3:>10.3f}"
              f"{(row['saved_edge'] - row['gate_edge']) * 1e3:>9.3f}")
    print(f"{len(gates)} gates; the figures above count clock edges, {args.out} has the time basis too")


if __name__ == "__main__":
    main()
