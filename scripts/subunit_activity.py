#!/usr/bin/env python3
# ============================================================================
# subunit_activity.py : front-end sub-unit loads and gate cycles on the workload
# ============================================================================
"""Run the power workload with every register of the front ends, the input
stage and the result unit traced, and count per sub-unit the flops and the
clk cycles in which any of its registers takes a new value. Each clock gate
named by its enable gets its shut cycles beside the loads of the registers
behind it."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

PROGRAM = "subunit-activity"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = os.path.join(ROOT, "tests", "c0", "subunit_trace.sv")
SIMULATOR = os.environ.get("MUTANT_SIM", os.path.join(ROOT, "tools", "mutant_sim.sh"))
TOP = "repair_analyzer"
TRACE = "subunit_trace.txt"

FREE_CLOCK = "free clock"
LANE_SUBUNITS = [
    ("a", "input and control"),
    ("b", "compressor"),
    ("c", "count unit"),
    ("d", "block table"),
    ("e", "delay line"),
    ("f", "list writer"),
    ("g", "must-repair pass"),
]
SUBUNIT_OF_MODULE = {
    "plane_lane": "input and control",
    "lane_compressor": "compressor",
    "lane_count": "count unit",
    "lane_ecc_filter": "delay line",
    "lane_list": "list writer",
    "lane_must_repair": "must-repair pass",
}
# The block table's own registers inside lane_count
BLOCK_TABLE = {"table_pending", "table_pending_flag", "table_pending_rel"}
# Capture registers of the SRAM wrappers must be on the free clock
FREE_MODULES = {"sram_512x32"}
SINGLE_UNITS = {"fail_input": "input stage", "result_unit": "result unit"}

KEYWORDS = {"if", "else", "begin", "end", "case", "endcase", "for", "default", "int", "unique", "priority"}


def fail(message):
    sys.exit(f"{PROGRAM}: {message}")


# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = set()
        self.registers = {}
        self.instances = {}


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def balanced(text, start, opening, closing):
    """Index just past the group that opens at start."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == opening:
            depth += 1
        elif text[position] == closing:
            depth -= 1
            if depth == 0:
                return position + 1
    return None


def block_end(text, start, path):
    """Index past the statement or begin-end block that starts at start."""
    match = re.compile(r"\s*begin\b").match(text, start)
    if not match:
        end = text.find(";", start)
        if end < 0:
            fail(f"{path}: always_ff without a statement")
        return end + 1
    depth = 0
    for word in re.compile(r"\b(begin|end)\b").finditer(text, start):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return word.end()
    fail(f"{path}: always_ff block is not closed")


TARGET = re.compile(r"(?:(?<=;)|(?<=:)|(?<=\bbegin)|(?<=\belse)|(?<=\)))\s*"
                    r"(\{[^{}]*\}|[A-Za-z_]\w*)\s*((?:\[[^\]]*\]\s*)*)<=")
ALWAYS_FF = re.compile(r"\balways_ff\s*@\s*\(\s*posedge\s+(\w+)[^)]*\)")
INSTANCE = re.compile(r"(?m)^[ \t]*(\w+)")


def read_rtl(folder):
    modules = {}
    paths = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".sv"))
    if not paths:
        fail(f"no .sv files in {folder}")
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1), path)
            body = match.group(2)
            header = body[:body.find(";", balanced(body, body.find("("), "(", ")") or 0)]
            module.ports = set(re.findall(r"\b(?:input|output|inout)\s+(?:logic|wire|bit)?\s*"
                                          r"(?:\[[^\]]*\]\s*)*(\w+)", header))
            for always in ALWAYS_FF.finditer(body):
                statement = body[always.end():block_end(body, always.end(), path)]
                for target in TARGET.finditer(statement):
                    names = re.findall(r"[A-Za-z_]\w*", target.group(1))
                    for name in names:
                        if name in KEYWORDS:
                            fail(f"{path}: cannot read the target of {target.group(0)!r}")
                        clock = module.registers.setdefault(name, always.group(1))
                        if clock != always.group(1):
                            fail(f"{path}: {module.name}.{name} is set on {clock} and on {always.group(1)}")
            modules[module.name] = module
    # Instances of modules defined in the folder, with named connections
    for module in modules.values():
        with open(module.path) as handle:
            text = strip_comments(handle.read())
        body = re.search(rf"\bmodule\s+{module.name}\b(.*?)\bendmodule\b", text, re.S).group(1)
        for match in INSTANCE.finditer(body):
            if match.group(1) not in modules:
                continue
            position = match.end()
            parameters = re.compile(r"\s*#\s*\(").match(body, position)
            if parameters:
                position = balanced(body, parameters.end() - 1, "(", ")")
            named = re.compile(r"\s*(\w+)\s*\(").match(body, position)
            if not named:
                continue
            close = balanced(body, named.end() - 1, "(", ")")
            connections = {}
            for port in re.finditer(r"\.(\w+)\s*\(", body[named.end():close]):
                start = named.end() + port.end() - 1
                connections[port.group(1)] = body[start + 1:balanced(body, start, "(", ")") - 1].strip()
            module.instances[named.group(1)] = (match.group(1), connections)
    return modules


# ----------------------------------------------------------------------------
# Units and sub-units
# ----------------------------------------------------------------------------
class Register:
    def __init__(self, path, module, name, unit, clock):
        self.path = path
        self.module = module
        self.name = name
        self.unit = unit
        self.clock = clock
        self.subunit = None
        self.width = None


def top_units(modules):
    """Instance path and module of each front end, the input stage and the
    result unit, with their connections in the top."""
    top = modules.get(TOP)
    if top is None:
        fail(f"no module {TOP} in the RTL")
    with open(top.path) as handle:
        text = strip_comments(handle.read())
    loop = re.search(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*0\s*;\s*\w+\s*<\s*(\d+)\s*;[^)]*\)\s*"
                     r"begin\s*:\s*(\w+)\s*plane_lane\s+(\w+)", text)
    if not loop:
        fail(f"{top.path}: no generate loop of plane_lane found")
    units = []
    connections = top.instances[loop.group(4)][1]
    for lane in range(int(loop.group(2))):
        units.append((f"{loop.group(3)}[{lane}].{loop.group(4)}", "plane_lane", connections))
    for module in SINGLE_UNITS:
        found = [(name, links) for name, (kind, links) in top.instances.items() if kind == module]
        if len(found) != 1:
            fail(f"{top.path}: {len(found)} instances of {module}, expected 1")
        units.append((found[0][0], module, found[0][1]))
    return units


def net_of(expression):
    return expression if re.fullmatch(r"[A-Za-z_]\w*", expression or "") else None


def collect(modules, scope, module_name, connections, unit, found, trail):
    """Registers below scope. A register's clock is the net, with the scope
    that declares it, reached by following clock ports up to the top."""
    module = modules[module_name]

    def clock_of(net):
        for level_scope, level_module, level_links in reversed(trail + [(scope, module, connections)]):
            if not level_scope or net not in level_module.ports:
                return level_scope, net
            net = net_of(level_links.get(net))
            if net is None:
                fail(f"a clock port of {level_scope} is not connected to a net")
        fail(f"clock of {scope} not found")

    for name, clock in sorted(module.registers.items()):
        found.append(Register(f"{scope}.{name}", module_name, name, unit, clock_of(clock)))
    for instance, (child, links) in sorted(module.instances.items()):
        collect(modules, f"{scope}.{instance}", child, links, unit, found,
                trail + [(scope, module, connections)])


def gate_of(modules, scope_modules, enable):
    """Clock gate whose enable is the given signal: its instance path and the
    clock net it drives, with that net's scope."""
    scope, _, signal = enable.rpartition(".")
    module = scope_modules.get(scope)
    if module is None:
        fail(f"gate enable {enable}: {scope or 'the top'} is no traced scope")
    gates = [(name, links) for name, (kind, links) in modules[module].instances.items()
             if kind == "clock_gate" and net_of(links.get("enable")) == signal]
    if len(gates) != 1:
        fail(f"gate enable {enable}: {len(gates)} clock gates of {module} take {signal} as enable")
    name, links = gates[0]
    output = net_of(links.get("gated_clk"))
    if output is None:
        fail(f"gate enable {enable}: gate {scope}.{name} drives no named net")
    return f"{scope}.{name}", (scope, output)


def assign_subunits(registers, modules, units):
    lane_clock = {}
    for scope, module, _ in units:
        if module != "plane_lane":
            continue
        gates = [(name, links) for name, (kind, links) in modules[module].instances.items()
                 if kind == "clock_gate" and name == "u_clock_gate"]
        if len(gates) != 1:
            fail("plane_lane has no lane gate u_clock_gate")
        lane_clock[scope] = (scope, net_of(gates[0][1].get("gated_clk")))
    free = ("", "clk")
    unit_modules = {scope: module for scope, module, _ in units}
    notes = []
    for register in registers:
        lane = register.unit in lane_clock
        if register.module in FREE_MODULES or (lane and register.clock == free):
            register.subunit = FREE_CLOCK
            if register.clock != free:
                fail(f"{register.path} is on {register.clock[1]}, not on the free clock")
            continue
        if not lane:
            register.subunit = SINGLE_UNITS[unit_modules[register.unit]]
            if register.clock != free:
                notes.append(f"{register.path} is on {register.clock[1]} of {register.clock[0]}")
            continue
        subunit = SUBUNIT_OF_MODULE.get(register.module)
        if subunit is None:
            fail(f"{register.path}: module {register.module} belongs to no sub-unit")
        if register.module == "lane_count" and register.name in BLOCK_TABLE:
            subunit = "block table"
        register.subunit = subunit
        if register.clock != lane_clock[register.unit]:
            notes.append(f"{register.path} ({subunit}) is on {register.clock[1]}, not the lane clock")
    # One note for all front ends
    notes = list(dict.fromkeys(re.sub(r"^(\w+)\[\d+\]", r"\1[*]", note) for note in notes))
    return lane_clock, notes


def expand_lanes(pattern, lanes):
    if "[*]" not in pattern:
        return [pattern]
    found = []
    for index, scope in enumerate(lanes):
        candidate = pattern.replace("[*]", f"[{index}]", 1)
        if candidate.startswith(scope + "."):
            found.append(candidate)
    if not found:
        fail(f"gate enable {pattern} matches no front end")
    return found


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def write_probes(folder, registers, enables):
    with open(os.path.join(folder, "subunit_counts.svh"), "w") as handle:
        handle.write(f"localparam int REGISTER_COUNT = {len(registers)};\n")
        handle.write(f"localparam int ENABLE_COUNT = {len(enables)};\n")
    with open(os.path.join(folder, "subunit_probes.svh"), "w") as handle:
        for index, register in enumerate(registers):
            handle.write(f"`SUBUNIT_REGISTER({index}, {register.path})\n")
        for index, enable in enumerate(enables):
            handle.write(f"`SUBUNIT_ENABLE({index}, {enable})\n")


def simulate(source, build, registers, enables, plusargs, jobs, timeout):
    probes = os.path.join(build, "probes")
    os.makedirs(probes, exist_ok=True)
    write_probes(probes, registers, enables)
    files = sorted(os.path.join(source, "rtl", name) for name in os.listdir(os.path.join(source, "rtl"))
                   if name.endswith(".sv"))
    models = os.path.join(source, "tb", "models")
    files += sorted(os.path.join(models, name) for name in os.listdir(models) if name.endswith(".v"))
    files += [os.path.join(source, "tb", "repair_analyzer_tb.sv"), HARNESS]
    binaries = os.path.join(build, "bin")
    environment = dict(os.environ, MUTANT_BUILD_JOBS=str(jobs), MUTANT_BUILD_ARGS=f"-I{probes}")
    result = subprocess.run([SIMULATOR, "subunit_trace", binaries] + files, env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-3000:])
        fail(f"the traced bench was not built ({SIMULATOR} exit {result.returncode})")

    run = os.path.join(build, "run")
    shutil.rmtree(run, ignore_errors=True)
    os.makedirs(run)
    os.symlink(os.path.join(os.path.abspath(source), "tests"), os.path.join(run, "tests"))
    log = os.path.join(run, "bench.log")
    try:
        with open(log, "w") as handle:
            status = subprocess.run([os.path.join(binaries, "subunit_trace")] + plusargs, cwd=run,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the bench ran past {timeout} s, see {log}")
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    # The simulator's own report lines start with a dash
    last = [line for line in lines if not line.startswith("- ")][-1:] or [""]
    if status != 0 or last[0] != "BENCH PASS" or any(
            "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines):
        sys.stdout.write("\n".join(lines[-10:]) + "\n")
        fail(f"the bench run {' '.join(plusargs)} did not pass (exit {status}), see {log}")
    return os.path.join(run, TRACE)


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
REGISTER_LINE = re.compile(r"register (\d+) (\S+) (\d+)$")
ENABLE_LINE = re.compile(r"enable (\d+) (\S+)$")
CYCLE_LINE = re.compile(r"clk (\d+) ([0-9a-fxzXZ]+) ([01xz]+)$")
END_LINE = re.compile(r"end clk (\d+)$")


def read_trace(path, registers, enables):
    """Cycles, each register's set of load cycles and each enable's list of
    values by cycle."""
    if not os.path.isfile(path):
        fail(f"no trace {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "trace clk loads enables":
        fail(f"{path}:1: not a sub-unit trace")
    names, widths, enable_names = {}, {}, {}
    loads = [0] * len(registers)
    levels = [[] for _ in enables]
    cycles, ended = 0, None
    for number, line in enumerate(lines[1:], 2):
        if ended is not None:
            fail(f"{path}:{number}: line after the end line")
        match = CYCLE_LINE.match(line)
        if match:
            cycle = int(match.group(1))
            if cycle != cycles + 1:
                fail(f"{path}:{number}: cycle {cycle} follows cycle {cycles}")
            cycles = cycle
            if re.search(r"[xzXZ]", match.group(2)):
                fail(f"{path}:{number}: unknown load bits")
            mask = int(match.group(2), 16)
            if mask >> len(registers):
                fail(f"{path}:{number}: more load bits than registers")
            bits = match.group(3)
            if len(bits) != len(enables):
                fail(f"{path}:{number}: {len(bits)} enable bits, expected {len(enables)}")
            for index in range(len(enables)):
                levels[index].append(bits[len(enables) - 1 - index])
            index = 0
            while mask:
                if mask & 1:
                    loads[index] |= 1 << (cycle - 1)
                mask >>= 1
                index += 1
            continue
        match = REGISTER_LINE.match(line)
        if match:
            names[int(match.group(1))] = match.group(2)
            widths[int(match.group(1))] = int(match.group(3))
            continue
        match = ENABLE_LINE.match(line)
        if match:
            enable_names[int(match.group(1))] = match.group(2)
            continue
        match = END_LINE.match(line)
        if match:
            ended = int(match.group(1))
            continue
        fail(f"{path}:{number}: cannot parse: {line[:80]}")
    if ended is None:
        fail(f"{path}: no end line, the trace is cut short")
    if ended != cycles:
        fail(f"{path}: end line gives {ended} cycles, the trace holds {cycles}")
    if not cycles:
        fail(f"{path}: no cycles")
    for index, register in enumerate(registers):
        if names.get(index) != register.path:
            fail(f"{path}: register {index} is {names.get(index)}, expected {register.path}")
        register.width = widths[index]
    for index, enable in enumerate(enables):
        if enable_names.get(index) != enable:
            fail(f"{path}: enable {index} is {enable_names.get(index)}, expected {enable}")
    return cycles, loads, levels


# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------
FLOP = re.compile(r"^\s*(sky130_fd_sc_hd__(?:s?e?df\w+|dl[rx]\w+))\s+\\?(\S+)\s*\(", re.M)


def netlist_flops(path, registers, units):
    """Flops of the netlist by register, and any flop of a traced unit that
    matches no RTL register."""
    with open(path) as handle:
        text = handle.read()
    by_path = {register.path: register for register in registers}
    scopes = [scope + "." for scope, _, _ in units]
    counts = defaultdict(int)
    strays = []
    for match in FLOP.finditer(text):
        name = re.sub(r"\$.*$", "", match.group(2))
        if not any(name.startswith(scope) for scope in scopes):
            continue
        base = re.sub(r"(\[\d+\])+$", "", name)
        if base in by_path:
            counts[base] += 1
        else:
            strays.append(name)
    if not counts:
        fail(f"{path}: no flop of the traced units")
    return counts, strays


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def union(registers, loads, index_of):
    mask = 0
    for register in registers:
        mask |= loads[index_of[register.path]]
    return mask


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True, help="source folder with rtl/, tb/ and tests/cases")
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--gate", action="append", default=[],
                        help="enable of a clock gate to count, repeatable; g_lane[*] stands for every front end")
    parser.add_argument("--gates", help="file of gate enables, one a line")
    parser.add_argument("--plusargs", default="+verilator+seed+1 +test=workload",
                        help="plusargs of the bench run (sign-off's power workload)")
    parser.add_argument("--period-ns", default="12", help="clk period of the run")
    parser.add_argument("--trace", help="read this trace instead of running the bench")
    parser.add_argument("--netlist", help="synthesized netlist to count the flops of each register in")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("--out", help="TSV to write (default BUILD/subunit_activity.tsv)")
    args = parser.parse_args()

    rtl = os.path.join(args.source, "rtl")
    if not os.path.isdir(rtl):
        fail(f"no rtl folder in {args.source}")
    modules = read_rtl(rtl)
    units = top_units(modules)

    registers = []
    for scope, module, connections in units:
        collect(modules, scope, module, connections, scope, registers, [("", modules[TOP], {})])
    lane_clock, notes = assign_subunits(registers, modules, units)

    order = [name for _, name in LANE_SUBUNITS] + [FREE_CLOCK]
    for scope in lane_clock:
        for name in order:
            if not any(r.unit == scope and r.subunit == name for r in registers):
                fail(f"sub-unit {name} of {scope} has no registers")
    for scope, module, _ in units:
        if module in SINGLE_UNITS and not any(r.unit == scope for r in registers):
            fail(f"{scope} has no registers")

    # Gates: test_mode first, then each front end's lane gate, then the named ones
    gate_lines = list(args.gate)
    if args.gates:
        if not os.path.isfile(args.gates):
            fail(f"no gate list {args.gates}")
        with open(args.gates) as handle:
            gate_lines += [line.split("#")[0].strip() for line in handle if line.split("#")[0].strip()]
    scope_modules = {scope: module for scope, module, _ in units}
    for register in registers:
        scope, _, _ = register.path.rpartition(".")
        scope_modules.setdefault(scope, register.module)
    lane_enables = {}
    for scope in lane_clock:
        links = modules["plane_lane"].instances["u_clock_gate"][1]
        lane_enables[scope] = f"{scope}.{net_of(links.get('enable'))}"
    gates = []
    for line in gate_lines:
        for enable in expand_lanes(line, list(lane_clock)):
            instance, clock = gate_of(modules, scope_modules, enable)
            behind = [r for r in registers if r.clock == clock]
            if not behind:
                fail(f"gate {instance} clocks no traced register")
            gates.append((instance, enable, behind))
    enables = ["test_mode"] + list(lane_enables.values()) + [enable for _, enable, _ in gates]

    os.makedirs(args.build, exist_ok=True)
    plusargs = args.plusargs.split() + [f"+period_ns={args.period_ns}"]
    trace = args.trace or simulate(args.source, args.build, registers, enables, plusargs,
                                   args.jobs, args.timeout)
    cycles, loads, levels = read_trace(trace, registers, enables)
    index_of = {register.path: index for index, register in enumerate(registers)}
    test_mode = levels[0]

    synthesized, strays = (netlist_flops(args.netlist, registers, units) if args.netlist else (None, []))
    if strays:
        fail(f"{args.netlist}: {len(strays)} flops of traced units match no RTL register, such as "
             + ", ".join(strays[:3]))
    trimmed = []
    for register in registers if synthesized is not None else []:
        if synthesized.get(register.path, 0) > register.width:
            fail(f"{args.netlist}: {synthesized[register.path]} flops of {register.path}, "
                 f"which has {register.width} bits")
        if synthesized.get(register.path, 0) < register.width:
            trimmed.append(f"{register.path} {synthesized.get(register.path, 0)} of {register.width}")
    trimmed = list(dict.fromkeys(re.sub(r"^(\w+)\[\d+\]", r"\1[*]", line) for line in trimmed))

    # Rows
    rows = []
    for scope, module, _ in units:
        names = order if module == "plane_lane" else [SINGLE_UNITS[module]]
        for name in names:
            members = [r for r in registers if r.unit == scope and r.subunit == name]
            mask = union(members, loads, index_of)
            flops = sum(r.width for r in members)
            netlist = sum(synthesized.get(r.path, 0) for r in members) if synthesized is not None else None
            rows.append((scope, name, flops, netlist, bin(mask).count("1")))
    lane_runs = {}
    for scope, enable in lane_enables.items():
        level = levels[enables.index(enable)]
        lane_runs[scope] = sum(1 for value, test in zip(level, test_mode) if value == "1" or test == "1")

    out = args.out or os.path.join(args.build, "subunit_activity.tsv")
    with open(out, "w") as handle:
        handle.write(f"# {' '.join(plusargs)}, {cycles} clk cycles\n")
        handle.write("unit\tsubunit\tflops_rtl\tflops_netlist\tload_cycles\tshare\n")
        for scope, name, flops, netlist, count in rows:
            handle.write(f"{scope}\t{name}\t{flops}\t{'' if netlist is None else netlist}\t{count}\t"
                         f"{count / cycles:.6f}\n")
        handle.write("\ngate\tenable\tregisters\tflops\tshut_cycles\topen_cycles\tlane_clock_cycles\t"
                     "open_lane_stopped\tload_cycles\tloads_while_shut\n")
        gate_rows = []
        for instance, enable, behind in gates:
            level = levels[enables.index(enable)]
            lane = next((scope for scope in lane_clock if instance.startswith(scope + ".")), None)
            running = levels[enables.index(lane_enables[lane])] if lane else ["1"] * cycles
            if any(value not in "01" for value in level):
                fail(f"enable {enable} is unknown in {sum(v not in '01' for v in level)} cycles")
            shut = [value == "0" and test == "0" for value, test in zip(level, test_mode)]
            mask = union(behind, loads, index_of)
            loaded = [bool(mask >> cycle & 1) for cycle in range(cycles)]
            lane_cycles = sum(1 for value, test in zip(running, test_mode) if value == "1" or test == "1")
            stopped_open = sum(1 for value, shut_now, test in zip(running, shut, test_mode)
                               if not shut_now and value == "0" and test == "0")
            row = (instance, enable, len(behind), sum(r.width for r in behind), sum(shut),
                   cycles - sum(shut), lane_cycles, stopped_open, sum(loaded),
                   sum(1 for a, b in zip(loaded, shut) if a and b))
            gate_rows.append(row)
            handle.write("\t".join(str(value) for value in row) + "\n")

    # Report
    print(f"{' '.join(plusargs)}: {cycles} clk cycles, source {args.source}")
    print()
    print(f"{'unit':<20}{'sub-unit':<20}{'flops':>7}{'netlist':>9}{'load cycles':>13}{'share':>9}")
    for scope, name, flops, netlist, count in rows:
        print(f"{scope:<20}{name:<20}{flops:>7}{'' if netlist is None else netlist:>9}{count:>13}"
              f"{count / cycles * 100:>8.2f}%")
    print()
    print(f"{'front end':<20}{'lane clock cycles':>18}{'share':>9}")
    for scope, count in lane_runs.items():
        print(f"{scope:<20}{count:>18}{count / cycles * 100:>8.2f}%")
    if gate_rows:
        print()
        print(f"{'gate':<34}{'flops':>6}{'shut':>8}{'open':>7}{'lane clock':>11}{'open, lane off':>15}"
              f"{'loads':>7}{'loads shut':>11}")
        for instance, enable, count, flops, shut, opened, lane, stopped, loaded, wrong in gate_rows:
            print(f"{instance:<34}{flops:>6}{shut:>8}{opened:>7}{lane:>11}{stopped:>15}{loaded:>7}{wrong:>11}")
    if trimmed:
        print()
        print("registers with fewer flops in the netlist than bits in the RTL:")
        for line in trimmed:
            print(f"  {line}")
    if notes:
        print()
        print("registers off their sub-unit's usual clock:")
        for note in notes:
            print(f"  {note}")
    print(f"\nwritten {out}")


if __name__ == "__main__":
    main()
