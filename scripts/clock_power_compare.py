#!/usr/bin/env python3
# ============================================================================
# clock_power_compare.py : clock power classes of two layouts side by side
# ============================================================================
"""Compare the tables of clock_power_classes.tcl for two layouts: power,
capacitance and activity by class, the gated leaves by unit, and the gates
held shut in one layout whose twin in the other toggles."""

import argparse
import csv
import re
import sys

CLASS_COLUMNS = ["label", "clock", "class", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                 "nets", "cap_pf", "wire_cap_pf", "pin_cap_pf", "flop_sinks", "sram_sinks", "zero_rate_nets",
                 "rate_min_mhz", "rate_median_mhz", "rate_mean_mhz", "rate_max_mhz", "cap_weighted_share"]
GATE_COLUMNS = ["label", "gate", "cell", "clock", "level", "parent_gate", "gate_rate", "gate_duty", "sce_rate",
                "sce_duty", "clk_rate", "gclk_rate", "gclk_duty", "open_share", "registers", "first_register",
                "leaf_cells", "gclk_cap_pf", "leaf_cap_pf", "gate_mw", "leaf_mw"]
TEXT = {"label", "clock", "class", "gate", "cell", "parent_gate", "first_register"}
KINDS = [
    ("lane", re.compile(r"u_lane\.u_clock_gate(_banks)?\.u_cell$")),
    ("repair", re.compile(r"u_lane\.u_repair_gate(_banks)?\.u_cell$")),
    ("solver", re.compile(r"u_solver\.u_clock_gate\.u_cell$")),
    ("sram", re.compile(r"u_clk[01]_gate\.u_cell$")),
    ("bank", re.compile(r"^clockgate\$_\d+(_copy\d+|_half)?$")),
]
UNIT = re.compile(r"^g_(lane|solver)\[(\d+)\]")


def fail(message):
    sys.exit(f"clock_power_compare: {message}")


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != columns:
                fail(f"{path}: columns {reader.fieldnames} are not {columns}")
            rows = []
            for number, row in enumerate(reader, start=2):
                if None in row or None in row.values():
                    fail(f"{path}:{number}: line does not parse")
                for key, value in row.items():
                    if key not in TEXT:
                        try:
                            row[key] = float(value)
                        except ValueError:
                            fail(f"{path}:{number}: {key} '{value}' is not a number")
                rows.append(row)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows:
        fail(f"{path}: no rows")
    labels = {row["label"] for row in rows}
    if len(labels) != 1:
        fail(f"{path}: labels {sorted(labels)} in one table")
    return rows


def kind_of(name):
    for kind, pattern in KINDS:
        if pattern.search(name):
            return kind
    return "other"


def unit_of(gate):
    for name in (gate["gate"], gate["first_register"]):
        match = UNIT.match(name)
        if match:
            return f"{'front end' if match.group(1) == 'lane' else 'solver'} {match.group(2)}"
    return "central"


def gate_key(gate):
    """Gates named by the RTL keep their names; synthesis numbers the bank
    gates afresh, so a bank gate is known by its first register."""
    if kind_of(gate["gate"]) == "bank":
        return ("bank", gate["first_register"])
    return ("named", gate["gate"])


def class_table(first, second):
    a_label, b_label = first[0]["label"], second[0]["label"]
    b_rows = {(row["clock"], row["class"]): row for row in second}
    a_keys = [(row["clock"], row["class"]) for row in first]
    if set(a_keys) != set(b_rows):
        fail(f"the class rows of {a_label} and {b_label} differ")
    print(f"Clock network by class, {a_label} against {b_label} (mW, pF; share: cap-weighted toggle rate "
          f"over the clock's)")
    print(f"{'clock':<5} {'class':<24} {'mW ' + a_label:>9} {'mW ' + b_label:>9} {'delta':>8} "
          f"{'cells':>11} {'cap pF':>15} {'share':>13} {'flops':>11} {'srams':>7}")
    totals = [0.0, 0.0]
    for row in first:
        other = b_rows[(row["clock"], row["class"])]
        in_clock = not row["class"].startswith("flop")
        if in_clock:
            totals[0] += row["total_mw"]
            totals[1] += other["total_mw"]
        print(f"{row['clock']:<5} {row['class']:<24} {row['total_mw']:9.4f} {other['total_mw']:9.4f} "
              f"{row['total_mw'] - other['total_mw']:+8.4f} {row['cells']:5.0f}/{other['cells']:<5.0f} "
              f"{row['cap_pf']:7.3f}/{other['cap_pf']:<7.3f} "
              f"{row['cap_weighted_share']:6.4f}/{other['cap_weighted_share']:<6.4f} "
              f"{row['flop_sinks']:5.0f}/{other['flop_sinks']:<5.0f} {row['sram_sinks']:3.0f}/{other['sram_sinks']:<3.0f}")
    print(f"{'':<5} {'clock network':<24} {totals[0]:9.4f} {totals[1]:9.4f} {totals[0] - totals[1]:+8.4f}")
    print("flop_* rows are flops' internal power (sequential), not in the clock network's sum")
    return totals


def unit_table(first, second):
    a_label, b_label = first[0]["label"], second[0]["label"]

    def gather(gates):
        units = {}
        for gate in gates:
            entry = units.setdefault((gate["clock"], unit_of(gate)), dict.fromkeys(
                ["gates", "registers", "leaf_cap", "switched_cap", "gate_mw", "leaf_mw"], 0.0))
            entry["gates"] += 1
            entry["registers"] += gate["registers"]
            entry["leaf_cap"] += gate["leaf_cap_pf"] + gate["gclk_cap_pf"]
            entry["switched_cap"] += (gate["leaf_cap_pf"] + gate["gclk_cap_pf"]) * gate["open_share"]
            entry["gate_mw"] += gate["gate_mw"]
            entry["leaf_mw"] += gate["leaf_mw"]
        return units

    a_units, b_units = gather(first), gather(second)
    print()
    print(f"Gates and their leaves by unit, {a_label}/{b_label} (cap: gate output and leaf nets; "
          f"open: cap-weighted open share)")
    print(f"{'clock':<5} {'unit':<12} {'gates':>9} {'registers':>11} {'cap pF':>15} {'open':>13} "
          f"{'gates+leaves mW':>17} {'delta':>8}")
    for key in sorted(set(a_units) | set(b_units)):
        empty = dict.fromkeys(["gates", "registers", "leaf_cap", "switched_cap", "gate_mw", "leaf_mw"], 0.0)
        a, b = a_units.get(key, empty), b_units.get(key, empty)
        a_open = a["switched_cap"] / a["leaf_cap"] if a["leaf_cap"] else 0.0
        b_open = b["switched_cap"] / b["leaf_cap"] if b["leaf_cap"] else 0.0
        a_mw, b_mw = a["gate_mw"] + a["leaf_mw"], b["gate_mw"] + b["leaf_mw"]
        print(f"{key[0]:<5} {key[1]:<12} {a['gates']:4.0f}/{b['gates']:<4.0f} {a['registers']:5.0f}/"
              f"{b['registers']:<5.0f} {a['leaf_cap']:7.3f}/{b['leaf_cap']:<7.3f} {a_open:6.4f}/{b_open:<6.4f} "
              f"{a_mw:8.4f}/{b_mw:<8.4f} {a_mw - b_mw:+8.4f}")


def shut_gates(index):
    return [gate for gates in index.values() for gate in gates if gate["gclk_rate"] == 0]


def gate_checks(first, second):
    a_label, b_label = first[0]["label"], second[0]["label"]
    faults = 0
    print()
    for gates in (first, second):
        shut = [gate for gate in gates if gate["gclk_rate"] == 0]
        still = [gate for gate in gates if gate["gate_rate"] == 0]
        with_registers = sum(1 for gate in shut if gate["registers"] > 0)
        print(f"{gates[0]['label']}: {len(gates)} gates, {len(shut)} held shut ({with_registers} with registers "
              f"of their own, {sum(gate['registers'] for gate in shut):.0f} registers), {len(still)} with an "
              f"enable that never changes")
        active_test = [gate["gate"] for gate in gates if gate["sce_rate"] or gate["sce_duty"]]
        if active_test:
            print(f"FAULT: {gates[0]['label']}: test enable active on {len(active_test)} gates, "
                  f"such as {active_test[0]}")
            faults += 1

    def index(gates):
        found = {}
        for gate in gates:
            found.setdefault(gate_key(gate), []).append(gate)
        return found

    a_index, b_index = index(first), index(second)
    matched = set(a_index) & set(b_index)
    print(f"gates matched by name or first register: {len(matched)} keys; {len(set(a_index) - matched)} only in "
          f"{a_label}, {len(set(b_index) - matched)} only in {b_label}")
    for label, one, other in ((a_label, a_index, b_index), (b_label, b_index, a_index)):
        alone = [gate for key in sorted(set(one) - matched) for gate in one[key] if gate["gclk_rate"] == 0]
        groups = sorted({re.sub(r"\[\d+\]", "[]", re.sub(r"\$_.*", "", gate["first_register"])) for gate in shut_gates(one)})
        print(f"{label}: held shut without a twin: {len(alone)}; registers behind the held-shut gates: "
              f"{', '.join(groups) or 'none'}")
        for key in sorted(matched):
            shut = [gate for gate in one[key] if gate["gclk_rate"] == 0]
            toggling = [gate for gate in other[key] if gate["gclk_rate"] > 0]
            if shut and toggling:
                print(f"FAULT: {label}: {shut[0]['gate']} is held shut, its twin {toggling[0]['gate']} toggles")
                faults += 1
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--classes", nargs=2, required=True, metavar="TSV", help="class tables of two layouts")
    parser.add_argument("--gates", nargs=2, required=True, metavar="TSV", help="gate tables of the same two")
    args = parser.parse_args()

    classes = [read_table(path, CLASS_COLUMNS) for path in args.classes]
    gates = [read_table(path, GATE_COLUMNS) for path in args.gates]
    for table, gate_table in zip(classes, gates):
        if table[0]["label"] != gate_table[0]["label"]:
            fail(f"class table {table[0]['label']} is paired with gate table {gate_table[0]['label']}")

    class_table(*classes)
    unit_table(*gates)
    faults = gate_checks(*gates)
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
