#!/usr/bin/env python3
# ============================================================================
# sram_duty.py : SRAM port select duty and clock-pin power
# ============================================================================
"""Select duty and clock pulses of each SRAM port on a sign-off workload, and
the clock-pin power that the SRAM's Liberty view gives them."""

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

CELL = "sky130_sram_2kbyte_1rw1r_32x512_8"
PORTS = (0, 1)
LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref",
                       "sky130_sram_macros", "lib", f"{CELL}_TT_1p8V_25C.lib")

SET_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
STATE_BIT = re.compile(r"^g_solver\[(\d+)\]\.u_solver\.state\[([01])\]\S*\.Q$")
SOLVER_GATE = re.compile(r"^g_solver\[(\d+)\]\.u_solver\.u_clock_gate\.u_cell\.GATE$")
LIST_WRITE = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.u_list\.write_en\S*\.Q$")


def fail(message):
    sys.exit(f"sram_duty: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
def read_activity(path):
    """Toggles per second and static probability, keyed by pin or port."""
    activity = {}
    lines = read_text(path).splitlines()
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        # The file ends with the loop that applies the table
        if line.startswith("foreach "):
            if any(SET_LINE.match(rest) for rest in lines[number:]):
                fail(f"{path}:{number}: activity set after the loop that applies it")
            break
        match = SET_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot parse: {line[:80]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            rate, probability = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: cannot parse: {line[:80]}")
        if rate < 0 or not 0.0 <= probability <= 1.0:
            fail(f"{path}:{number}: activity out of range: {line[:80]}")
        activity[name] = (rate, probability)
    if not activity:
        fail(f"{path}: no activity")
    return activity


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"


def read_macros(path, cell):
    """Instance name and the nets on its clock and select pins."""
    text = read_text(path)
    macros = []
    for start in re.finditer(rf"^\s*{re.escape(cell)}\s+{IDENTIFIER}\s*\(", text, re.M):
        instance = start.group(1).lstrip("\\")
        end = text.find(");", start.end())
        if end < 0:
            fail(f"{path}: instance {instance} is not closed")
        body = text[start.end():end]
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).lstrip("\\")
        for port in PORTS:
            for name in (f"csb{port}", f"clk{port}"):
                if name not in pins or not pins[name] or pins[name].startswith("{"):
                    fail(f"{path}: {instance} has no single net on {name}")
        macros.append((instance, pins))
    if not macros:
        fail(f"{path}: no instance of {cell}")
    return sorted(macros)


def pin_activity(activity, instance, pin, net):
    for key in (f"{instance}.{pin}", net):
        if key in activity:
            return activity[key]
    fail(f"activity file lists neither pin {instance}.{pin} nor its net {net}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def group_body(text, header, start=0):
    """Text between the braces of the first group matching header."""
    match = re.compile(header).search(text, start)
    if not match:
        return None
    depth, index = 0, text.index("{", match.end() - 1)
    for position in range(index, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[index + 1:position]
    fail(f"Liberty group {header} is not closed")


def energy_unit(text, path):
    """Joules per Liberty energy unit: capacitance unit times volts squared."""
    cap = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    volt = re.search(r'voltage_unit\s*:\s*"?([\d.]+)(\w+)"?', text)
    farads = {"ff": 1e-15, "pf": 1e-12}
    volts = {"v": 1.0, "mv": 1e-3}
    if not cap or not volt or cap.group(2).lower() not in farads or volt.group(2).lower() not in volts:
        fail(f"{path}: capacitance or voltage unit not found")
    return float(cap.group(1)) * farads[cap.group(2).lower()] * \
        (float(volt.group(1)) * volts[volt.group(2).lower()]) ** 2


def clock_energy(path, cell):
    """Energy of one rising and one falling edge at each clock pin, for the
    port selected and not selected, in joules."""
    text = re.sub(r"\\\n", " ", read_text(path))
    body = group_body(text, rf"cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{")
    if body is None:
        fail(f"{path}: no cell {cell}")
    unit = energy_unit(text, path)
    energy = {}
    for port in PORTS:
        pin = group_body(body, rf"pin\s*\(\s*\"?clk{port}\"?\s*\)\s*\{{")
        if pin is None:
            fail(f"{path}: {cell} has no pin clk{port}")
        cases = defaultdict(list)
        position = 0
        while True:
            match = re.compile(r"internal_power\s*\(\s*\)\s*\{").search(pin, position)
            if not match:
                break
            group = group_body(pin, r"internal_power\s*\(\s*\)\s*\{", match.start())
            position = match.end()
            when = re.search(r'when\s*:\s*"([^"]*)"', group)
            edges = []
            for edge in ("rise_power", "fall_power"):
                table = group_body(group, rf"{edge}\s*\([^)]*\)\s*\{{")
                values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', table or "")
                numbers = values.group(1).replace(",", " ").split() if values else []
                if len(numbers) != 1:
                    fail(f"{path}: clk{port} {edge} is not a scalar")
                edges.append(float(numbers[0]) * unit)
            condition = when.group(1).replace(" ", "") if when else ""
            selected = re.search(rf"(^|&)!csb{port}($|&)", condition) is not None
            deselected = re.search(rf"(^|&)csb{port}($|&)", condition) is not None
            for state, holds in (("selected", selected or not deselected),
                                 ("idle", deselected or not selected)):
                if holds:
                    cases[state].append(sum(edges))
        if not cases["selected"] or not cases["idle"]:
            fail(f"{path}: clk{port} has no internal power for every select state")
        energy[port] = {state: sum(values) / len(values) for state, values in cases.items()}
    return energy


# ----------------------------------------------------------------------------
# Solver search cycles
# ----------------------------------------------------------------------------
def solver_search(activity, frequency, lanes):
    """Share of cycles that each solver spends in SEARCH, with the list writes
    of the lanes that it serves.

    The state register reads IDLE 0, LOAD 1, SEARCH 2, DONE 3, and the solver's
    clock gate opens in LOAD and SEARCH and for one accept and one release
    cycle a job. Every job raises and drops state[1] once, so
        P(state[0]) = LOAD + DONE
        P(state[1]) = SEARCH + DONE
        P(enable)   = LOAD + SEARCH + rate(state[1]) / f"""
    bits, gates, writes = defaultdict(dict), {}, {}
    for name, value in activity.items():
        if match := STATE_BIT.match(name):
            bits[int(match.group(1))][int(match.group(2))] = value
        elif match := SOLVER_GATE.match(name):
            gates[int(match.group(1))] = value
        elif match := LIST_WRITE.match(name):
            writes[int(match.group(1))] = value[1]
    solvers = sorted(gates)
    if not solvers or any(len(bits[s]) != 2 for s in solvers) or sorted(writes) != list(range(lanes)):
        fail("activity file lacks a solver state bit, clock gate enable or list write register")

    # Planes beyond the solver count share solver 0
    rows = []
    for solver in solvers:
        served = [solver] + ([lane for lane in range(len(solvers), lanes)] if solver == 0 else [])
        state0, state1, enable = bits[solver][0][1], bits[solver][1][1], gates[solver][1]
        handover = bits[solver][1][0] / frequency
        search = (state1 + enable - handover - state0) / 2
        load = (state0 + enable - handover - state1) / 2
        jobs = bits[solver][1][0] / 2
        rows.append({"solver": solver, "lanes": served, "jobs_per_s": jobs,
                     "load": load, "search": search, "done": state1 - search,
                     "writes": sum(writes[lane] for lane in served)})
    return rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff_dir", help="sign-off output folder of one grade")
    parser.add_argument("netlist", help="final netlist (Verilog)")
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--cell", default=CELL)
    parser.add_argument("--period", type=float, help="clk period in ns (default: from the activity of clk)")
    parser.add_argument("--csv", help="write the table here too")
    parser.add_argument("--b0", action="store_true",
                        help="add the clock pulses of gated ports: selects, list writes and solver search")
    args = parser.parse_args()

    activity_path = os.path.join(args.signoff_dir, "activity", "activity.tcl")
    activity = read_activity(activity_path)
    macros = read_macros(args.netlist, args.cell)
    energy = clock_energy(args.liberty, args.cell)

    if args.period:
        frequency = 1e9 / args.period
    elif "clk" in activity:
        frequency = activity["clk"][0] / 2
    else:
        fail(f"{activity_path}: no activity of clk, and no --period")
    if frequency <= 0:
        fail("clk frequency is zero")

    # Port table
    rows = []
    for instance, pins in macros:
        for port in PORTS:
            csb_net, clk_net = pins[f"csb{port}"], pins[f"clk{port}"]
            duty = 1.0 - pin_activity(activity, instance, f"csb{port}", csb_net)[1]
            pulses = pin_activity(activity, instance, f"clk{port}", clk_net)[0] / (2 * frequency)
            selected = min(duty, pulses)
            power = frequency * (selected * energy[port]["selected"]
                                 + (pulses - selected) * energy[port]["idle"])
            rows.append({"instance": instance, "port": port, "csb_net": csb_net, "clk_net": clk_net,
                         "select_duty": duty, "pulse_share": pulses,
                         "energy_pj": energy[port]["selected"] * 1e12, "clock_mw": power * 1e3})

    print(f"clk {frequency / 1e6:.3f} MHz, SRAM clock pin energy a pulse (rise and fall): " +
          ", ".join(f"clk{p} {energy[p]['selected'] * 1e12:.4f} pJ selected, "
                    f"{energy[p]['idle'] * 1e12:.4f} pJ idle" for p in PORTS))
    print()
    width = max(len(row["instance"]) for row in rows)
    net_width = max(len(row[key]) for row in rows for key in ("csb_net", "clk_net"))
    print(f"{'instance':<{width}}  port  {'csb net':<{net_width}}  {'clk net':<{net_width}}"
          f"  {'select %':>9}  {'pulses %':>9}  {'clock mW':>9}")
    for row in rows:
        print(f"{row['instance']:<{width}}  {row['port']:>4}  {row['csb_net']:<{net_width}}"
              f"  {row['clk_net']:<{net_width}}  {row['select_duty'] * 100:9.3f}"
              f"  {row['pulse_share'] * 100:9.3f}  {row['clock_mw']:9.4f}")
    total = sum(row["clock_mw"] for row in rows)
    print(f"{'total':<{width}}  {'':>4}  {'':<{net_width}}  {'':<{net_width}}  {'':>9}  {'':>9}  {total:9.4f}")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)

    if not args.b0:
        return

    # Gated ports
    lanes = len({re.match(r"g_lane\[(\d+)\]", row["instance"]).group(1)
                 for row in rows if row["instance"].startswith("g_lane[")})
    cycles = None
    report = os.path.join(args.signoff_dir, "report.json")
    if os.path.exists(report):
        try:
            cycles = json.load(open(report))["checks"]["power"]["figures"]["workload_ns"]["value"] * 1e-9 * frequency
        except (ValueError, KeyError, TypeError):
            fail(f"{report}: no workload_ns in the power check")
    solvers = solver_search(activity, frequency, lanes)

    print()
    print("solver  lanes   LOAD %  SEARCH %   DONE %  list writes %" +
          ("  jobs  SEARCH cycles  write cycles" if cycles else ""))
    for row in solvers:
        print(f"{row['solver']:>6}  {'+'.join(map(str, row['lanes'])):>5}"
              f"  {row['load'] * 100:7.3f}  {row['search'] * 100:8.3f}  {row['done'] * 100:7.3f}"
              f"  {row['writes'] * 100:13.3f}" +
              (f"  {row['jobs_per_s'] * cycles / frequency:4.0f}  {row['search'] * cycles:13.0f}"
               f"  {row['writes'] * cycles:12.0f}" if cycles else ""))

    groups = {
        "count port 0 (exact select)": [r for r in rows if "u_count_sram" in r["instance"] and r["port"] == 0],
        "count port 1 (exact select)": [r for r in rows if "u_count_sram" in r["instance"] and r["port"] == 1],
        "list port 0 (writes, search)": [r for r in rows if "u_list_sram" in r["instance"] and r["port"] == 0],
        "list port 1 (tied low)": [r for r in rows if "u_list_sram" in r["instance"] and r["port"] == 1],
    }
    print()
    print(f"{'ports':<30}  {'now: pulses':>11}  {'mW':>8}  {'gated: pulses':>13}  {'mW':>8}")
    gated_total = 0.0
    for label, members in groups.items():
        if not members:
            fail(f"no SRAM port for {label}")
        port = members[0]["port"]
        now = sum(r["pulse_share"] for r in members)
        if label.startswith("count"):
            gated = sum(r["select_duty"] for r in members)
        elif label.startswith("list port 0"):
            gated = sum(row["search"] + row["writes"] for row in solvers)
        else:
            gated = 0.0
        # Selected cycles are pulsed cycles in both cases
        selects = sum(r["select_duty"] for r in members)
        gated_mw = frequency * (selects * energy[port]["selected"]
                                + (gated - selects) * energy[port]["idle"]) * 1e3
        gated_total += gated_mw
        print(f"{label:<30}  {now:11.4f}  {sum(r['clock_mw'] for r in members):8.4f}"
              f"  {gated:13.4f}  {gated_mw:8.4f}")
    print(f"{'total':<30}  {'':>11}  {total:8.4f}  {'':>13}  {gated_total:8.4f}")
    print(f"clock pin power saved: {total - gated_total:.4f} mW")


if __name__ == "__main__":
    main()
