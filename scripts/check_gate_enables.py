#!/usr/bin/env python3
# ============================================================================
# check_gate_enables.py : test enables, chains and banks of clock gates
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

PROGRAM = "check-gate-enables"
LIBRARY = "sky130_fd_sc_hd__"

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "COUT_N", "SUM", "Z"}
MACRO_OUTPUT_PINS = {"sky130_sram_2kbyte_1rw1r_32x512_8": {"dout0", "dout1"}}
MACRO_CLOCK_PINS = {"sky130_sram_2kbyte_1rw1r_32x512_8": {"clk0", "clk1"}}

BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds"
                    r"|lpflow_clkbufkapwr)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv|lpflow_clkinvkapwr)_\d+$")
TEST_GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
PLAIN_GATE = re.compile(r"^sky130_fd_sc_hd__dlclkp_\d+$")
REGISTER = re.compile(r"^sky130_fd_sc_hd__(s?e?df\w+|dl[rx]\w+)_\d+$")
REGISTER_CLOCK_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")
IGNORED_PINS = {"DIODE", "VPWR", "VGND", "VPB", "VNB", "KAPWR"}

# ----------------------------------------------------------------------------
# Gates and units
# ----------------------------------------------------------------------------
# The RTL's clock-gate wrapper names its cell u_cell. Every other gate cell
# was inferred by synthesis, or copied by the layout. The layout's copy of a
# front-end gate that clocks the bank gates is named u_clock_gate_banks. c0's
# must-repair pass has a gate of its own beside the lane gate.
EXPLICIT_KINDS = [
    ("front end", re.compile(r"^g_lane\[\d+\]\.u_lane\.u_clock_gate(_banks)?\.u_cell$")),
    ("must-repair pass", re.compile(r"^g_lane\[\d+\]\.u_lane\.u_repair_gate(_banks)?\.u_cell$")),
    ("solver", re.compile(r"^g_solver\[\d+\]\.u_solver\.u_clock_gate\.u_cell$")),
    ("SRAM port", re.compile(r"\.u_clk[01]_gate\.u_cell$")),
]

# The explicit gates that an inferred gate may stand below
ABOVE_BANKS = ("front end", "must-repair pass")

UNIT = re.compile(r"^(g_lane\[\d+\]\.u_lane|g_solver\[\d+\]\.u_solver|[^.]+)\.")
GATED_UNITS = [re.compile(r"^g_lane\[\d+\]\.u_lane$"), re.compile(r"^(u_input|u_result|u_regs)$")]

# The sync_2ff instances sit in the two crossings
UNGATED_KINDS = [
    ("synchronizer", re.compile(r"(^|\.)u_(ack|req)_sync\.")),
    ("solver", re.compile(r"^g_solver")),
    ("dispatch", re.compile(r"^u_dispatch\.")),
    ("reset synchronizer", re.compile(r"^u_(clk|pclk)_reset_sync\.")),
    ("crossing", re.compile(r"^u_(cfg|status)_sync\.")),
]


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    length = len(text)
    match_at = TOKEN.match
    while position < length:
        match = match_at(text, position)
        if not match:
            raise ParseError(f"line {line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
                kind = "name" if SIMPLE_NAME.match(value) else "escaped"
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return tokens


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)

    # Escaped names keep their backslash, so \a[3] is not bit 3 of a
    def bits(self, kind, name, select):
        key = name if kind == "name" else "\\" + name
        if select is None:
            select = self.vectors.get(name)
            if select is None:
                return [key]
        high, low = select
        step = -1 if high >= low else 1
        return [f"{key}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0
        self.netlist = Netlist()

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", -1)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise ParseError("the netlist ends inside a statement")
        if expected is not None and token[1] != expected:
            raise ParseError(f"line {token[2]}: expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def number(self):
        kind, value, line = self.take()
        if kind != "number":
            raise ParseError(f"line {line}: expected a number, found {value!r}")
        return int(value)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def parse(self):
        netlist = self.netlist
        while self.peek()[0] != "end":
            kind, value, line = self.take()
            if value != "module":
                raise ParseError(f"line {line}: expected a module, found {value!r}")
            if netlist.module is not None:
                raise ParseError(f"line {line}: a second module, where the check reads one flat module")
            netlist.module = self.take()[1]
            self.header()
            self.body()
        if netlist.module is None:
            raise ParseError("no module found")
        return netlist

    def header(self):
        if self.peek()[1] == "#":
            raise ParseError(f"line {self.peek()[2]}: module parameters are not read")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value, line = self.peek()
                if value in ("input", "output", "inout"):
                    self.take()
                    self.declaration(value, ("wire",), (",", ")"))
                    continue
                self.take()
                if value == "," or kind in ("name", "escaped"):
                    continue
                raise ParseError(f"line {line}: unexpected {value!r} in the port list")
            self.take(")")
        self.take(";")

    # Names of one declaration, up to the first of the closing symbols
    def declaration(self, direction, skipped, closing):
        netlist = self.netlist
        while self.peek()[1] in skipped:
            self.take()
        vector = self.range() if self.peek()[1] == "[" else None
        while True:
            kind, value, line = self.take()
            if kind not in ("name", "escaped"):
                raise ParseError(f"line {line}: expected a net name, found {value!r}")
            if vector is not None:
                netlist.vectors[value] = vector
            if direction is not None:
                netlist.ports[value] = direction
                if direction in ("input", "inout"):
                    for bit in netlist.bits(kind, value, None):
                        netlist.drivers[bit].append(("port", value))
            if self.peek()[1] == "=":
                raise ParseError(f"line {line}: a net with an initial value is not read")
            if self.peek()[1] == "," and self.peek(1)[1] not in ("input", "output", "inout"):
                self.take()
                continue
            if self.peek()[1] in closing:
                if self.peek()[1] != ")":
                    self.take()
                return
            raise ParseError(f"line {self.peek()[2]}: unexpected {self.peek()[1]!r} in a declaration")

    def body(self):
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout"):
                self.take()
                self.declaration(value, ("wire", "reg"), (";",))
            elif value in ("wire", "tri", "supply0", "supply1", "wor", "wand"):
                self.take()
                self.declaration(None, ("signed",), (";",))
            elif value == "assign":
                self.take()
                self.assignment()
            elif kind == "name" and value not in ("always", "initial", "reg", "function", "task",
                                                    "generate", "parameter", "localparam", "defparam"):
                self.instance()
            else:
                raise ParseError(f"line {line}: statement {value!r} is not read")

    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take()
            bits = []
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            while True:
                bits += self.expression()
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if kind == "constant":
            self.take()
            return constant_bits(value, line)
        if kind in ("name", "escaped"):
            self.take()
            select = None
            if self.peek()[1] == "[":
                self.take("[")
                high = self.number()
                low = high
                if self.peek()[1] == ":":
                    self.take(":")
                    low = self.number()
                self.take("]")
                select = (high, low)
            return self.netlist.bits(kind, value, select)
        raise ParseError(f"line {line}: cannot read the expression at {value!r}")

    def assignment(self):
        netlist = self.netlist
        while True:
            line = self.peek()[2]
            targets = self.expression()
            self.take("=")
            sources = self.expression()
            if len(targets) != len(sources):
                raise ParseError(f"line {line}: an assignment of {len(sources)} bits to {len(targets)}")
            for target, source in zip(targets, sources):
                netlist.drivers[target].append(("assign", source))
                netlist.loads[source].append(("assign", target))
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(";")
            return

    def instance(self):
        netlist = self.netlist
        cell = self.take()[1]
        if self.peek()[1] == "#":
            raise ParseError(f"line {self.peek()[2]}: parameters of {cell} are not read")
        kind, name, line = self.take()
        if kind not in ("name", "escaped"):
            raise ParseError(f"line {line}: expected an instance name after {cell}, found {name!r}")
        if self.peek()[1] == "[":
            raise ParseError(f"line {line}: instance array {name} is not read")
        if name in netlist.instances:
            raise ParseError(f"line {line}: instance {name} is declared twice")
        instance = Instance(name, cell)
        outputs = self.output_pins(cell, line)
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise ParseError(f"line {self.peek()[2]}: {name} connects by position, which is not read")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            instance.pins[pin] = bits
            role = netlist.drivers if pin in outputs else netlist.loads
            for bit in bits:
                role[bit].append((instance, pin))
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        netlist.instances[name] = instance

    @staticmethod
    def output_pins(cell, line):
        if cell.startswith(LIBRARY):
            return OUTPUT_PINS
        if cell in MACRO_OUTPUT_PINS:
            return MACRO_OUTPUT_PINS[cell]
        raise ParseError(f"line {line}: cell {cell} is neither a kit cell nor a known macro")


def constant_bits(text, line):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise ParseError(f"line {line}: constant {text} holds unknown bits")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
    return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
def single_pin(instance, pin):
    bits = instance.pins.get(pin)
    if not bits:
        return None
    if len(bits) != 1:
        raise ParseError(f"pin {pin} of {instance.name} has {len(bits)} bits")
    return bits[0]


def explicit_kind(name):
    if not name.endswith(".u_cell"):
        return None
    for kind, pattern in EXPLICIT_KINDS:
        if pattern.search(name):
            return kind
    return "unknown"


class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.gates = {}
        for instance in netlist.instances.values():
            if TEST_GATE.match(instance.cell) or PLAIN_GATE.match(instance.cell):
                self.gates[instance.name] = instance
        self.clock_memo = {}

    def gate_kind(self, instance):
        if PLAIN_GATE.match(instance.cell):
            return "plain"
        return explicit_kind(instance.name) or "inferred"

    def driver(self, net):
        drivers = self.netlist.drivers.get(net, [])
        if len(drivers) > 1:
            raise ParseError(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    # Back through buffers, inverters and assignments. The result is the
    # source and the number of inversions on the way.
    def source(self, net):
        inversions = 0
        seen = set()
        while True:
            if net.startswith("1'b"):
                return ("constant", net[3:]), inversions
            if net in seen:
                raise ParseError(f"net {net} lies on a loop of buffers")
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                return ("undriven", net), inversions
            if driver[0] == "port":
                return ("port", driver[1]), inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                inversions += bool(INVERTER.match(instance.cell))
                net = single_pin(instance, "A")
                if net is None:
                    return ("undriven", f"{instance.name}/A"), inversions
                continue
            return ("cell", instance, pin), inversions

    # Clock sources through gates: the root and the gates from the root down
    def clock_chain(self, net):
        if net in self.clock_memo:
            return self.clock_memo[net]
        self.clock_memo[net] = None
        source, inversions = self.source(net)
        chain = (source, [], inversions)
        if source[0] == "cell" and source[1].name in self.gates and source[2] == "GCLK":
            gate = source[1]
            upstream = single_pin(gate, "CLK")
            if upstream is None:
                chain = (("undriven", f"{gate.name}/CLK"), [gate], inversions)
            else:
                above = self.clock_chain(upstream)
                if above is None:
                    raise ParseError(f"clock of {gate.name} runs in a loop")
                chain = (above[0], above[1] + [gate], above[2] + inversions)
        self.clock_memo[net] = chain
        return chain

    # Forward through buffers, inverters and assignments to the clock sinks
    def sinks(self, net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.netlist.loads.get(net, []):
                if load[0] == "assign":
                    stack.append(load[1])
                    continue
                instance, pin = load
                if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                    for output in ("X", "Y"):
                        following = single_pin(instance, output)
                        if following is not None:
                            stack.append(following)
                    continue
                found.append((instance, pin))
            if self.netlist.ports.get(net.split("[")[0]) == "output":
                found.append((None, net))
        return found


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else "top"


def sink_text(instance, pin):
    if instance is None:
        return f"output port {pin}"
    return f"{instance.name}/{pin} ({instance.cell})"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Check:
    def __init__(self, design, scan_port, test_port, clock_ports):
        self.design = design
        self.scan_port = scan_port
        self.test_port = test_port
        self.clock_ports = clock_ports
        self.violations = []
        self.unresolved = []
        self.gated = {}
        self.inverted = []
        self.sram_clocks = 0
        self.clock_places = defaultdict(int)
        self.explicit = {}

    def violation(self, rule, text):
        self.violations.append((rule, text))

    def enable(self, gate, port):
        net = single_pin(gate, "SCE")
        if net is None:
            self.unresolved.append(f"SCE of {gate.name} is not connected")
            return
        source, inversions = self.design.source(net)
        if source[0] == "undriven":
            self.unresolved.append(f"SCE of {gate.name} leads to {source[1]}, which nothing drives")
        elif source[0] == "constant":
            self.violation("a", f"SCE of {gate.name} is tied to {source[1]}, not {port}")
        elif source[0] == "cell":
            self.violation("a", f"SCE of {gate.name} comes from {source[1].name}/{source[2]} "
                                f"({source[1].cell}), not {port}")
        elif source[1] != port:
            self.violation("a", f"SCE of {gate.name} comes from port {source[1]}, not {port}")
        elif inversions % 2:
            self.violation("a", f"SCE of {gate.name} comes from {port} through an odd number "
                                f"of inverters ({inversions})")

    def clock(self, gate):
        net = single_pin(gate, "CLK")
        if net is None:
            self.unresolved.append(f"CLK of {gate.name} is not connected")
            return
        root, chain, inversions = self.design.clock_chain(net)
        if root[0] == "undriven":
            self.unresolved.append(f"clock of {gate.name} leads to {root[1]}, which nothing drives")
        elif root[0] != "port" or root[1] not in self.clock_ports:
            what = f"port {root[1]}" if root[0] == "port" else \
                f"{root[1].name}/{root[2]} ({root[1].cell})" if root[0] == "cell" else f"constant {root[1]}"
            self.violation("b", f"clock of {gate.name} comes from {what}, not a clock port")
        for upstream in chain:
            kind = self.design.gate_kind(upstream)
            if kind not in ABOVE_BANKS or len(chain) > 1:
                self.violation("b", f"inferred gate {gate.name} is chained behind {kind} gate {upstream.name}")
        if inversions % 2:
            self.inverted.append(gate.name)
        if root[0] == "port":
            place = f"behind a {self.design.gate_kind(chain[0])} gate" if chain else f"on {root[1]}"
            self.clock_places[place] += 1

    # Every register sees at most a front-end or must-repair gate and then an
    # inferred one
    def register_gates(self):
        seen = defaultdict(int)
        for instance in self.design.netlist.instances.values():
            if not REGISTER.match(instance.cell):
                continue
            pins = [pin for pin in REGISTER_CLOCK_PINS if instance.pins.get(pin)]
            if len(pins) != 1:
                continue
            chain = self.design.clock_chain(single_pin(instance, pins[0]))[1]
            kinds = [self.design.gate_kind(gate) for gate in chain]
            if len(chain) <= 1 or (len(kinds) == 2 and kinds[0] in ABOVE_BANKS and kinds[1] == "inferred"):
                continue
            seen[" > ".join(f"{gate.name} ({kind})" for gate, kind in zip(chain, kinds))] += 1
        for path, count in seen.items():
            self.violation("b", f"{count} registers see {path.count(' > ') + 1} gates: {path}")

    def banks(self, gate):
        net = single_pin(gate, "GCLK")
        if net is None:
            self.unresolved.append(f"GCLK of {gate.name} is not connected")
            return
        registers = []
        for instance, pin in self.design.sinks(net):
            if instance is not None and REGISTER.match(instance.cell) and pin in REGISTER_CLOCK_PINS:
                registers.append(instance.name)
            elif instance is not None and instance.name in self.design.gates and pin == "CLK":
                continue
            elif instance is not None and pin in IGNORED_PINS:
                continue
            else:
                self.violation("c", f"inferred gate {gate.name} drives {sink_text(instance, pin)}, not a register")
        if not registers:
            self.violation("c", f"inferred gate {gate.name} drives no register")
        self.gated[gate.name] = registers
        for name in registers:
            for kind, pattern in UNGATED_KINDS:
                if pattern.search(name):
                    self.violation("c", f"inferred gate {gate.name} drives {name} ({kind})")
                    break
            else:
                if not any(pattern.match(unit_of(name)) for pattern in GATED_UNITS):
                    self.violation("c", f"inferred gate {gate.name} drives {name} (unit {unit_of(name)})")

    # An SRAM port gate drives its macro's clock pin and nothing else
    def sram_port(self, gate):
        net = single_pin(gate, "GCLK")
        sinks = self.design.sinks(net) if net else []
        macros = [instance for instance, pin in sinks
                  if instance is not None and pin in MACRO_CLOCK_PINS.get(instance.cell, ())]
        others = [sink_text(instance, pin) for instance, pin in sinks
                  if instance not in macros and not (instance is not None and pin in IGNORED_PINS)]
        if not macros:
            self.violation("b", f"SRAM port gate {gate.name} drives no SRAM clock pin")
        for other in others:
            self.violation("b", f"SRAM port gate {gate.name} also drives {other}")
        self.sram_clocks += len(macros)

    def run(self):
        netlist = self.design.netlist
        for port in (self.scan_port, self.test_port, *self.clock_ports):
            if netlist.ports.get(port) != "input":
                self.unresolved.append(f"the netlist has no input port {port}")
        if self.unresolved:
            return

        explicit = defaultdict(list)
        inferred = []
        for name, gate in sorted(self.design.gates.items()):
            kind = self.design.gate_kind(gate)
            if kind == "plain":
                self.violation("a", f"gate {name} ({gate.cell}) has no test enable")
            elif kind == "unknown":
                self.unresolved.append(f"gate {name} is named as a wrapper's cell but of no known kind")
            elif kind == "inferred":
                inferred.append(gate)
            else:
                explicit[kind].append(gate)
        if not inferred:
            self.unresolved.append("no inferred clock gate found")
        if not explicit:
            self.unresolved.append("no explicit clock gate found")

        for gate in inferred:
            self.enable(gate, self.scan_port)
            self.clock(gate)
            self.banks(gate)
        for kind, gates in explicit.items():
            for gate in gates:
                self.enable(gate, self.test_port)
                if kind == "SRAM port":
                    self.sram_port(gate)
        self.register_gates()
        self.explicit = explicit


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def unit_order(unit):
    match = re.match(r"^(g_lane|g_solver)\[(\d+)\]", unit)
    if match:
        return (0 if match.group(1) == "g_lane" else 1, int(match.group(2)), unit)
    return (2, 0, unit)


def report(check, netlist_path, lines):
    print_line = lines.append
    design = check.design
    print_line(f"{PROGRAM}: {netlist_path}")
    print_line(f"{PROGRAM}: {len(design.netlist.instances)} instances, {len(design.gates)} clock gates")
    print_line("")

    units = defaultdict(lambda: {"gates": 0, "flops": 0, "banks": [], "explicit": defaultdict(int)})
    spanning = []
    for gate, registers in check.gated.items():
        if not registers:
            continue
        counts = defaultdict(int)
        for name in registers:
            counts[unit_of(name)] += 1
        if len(counts) > 1:
            spanning.append(f"{gate} drives registers of {', '.join(sorted(counts))}")
        unit = max(counts, key=counts.get)
        units[unit]["gates"] += 1
        units[unit]["flops"] += len(registers)
        units[unit]["banks"].append(len(registers))
    for kind, gates in check.explicit.items():
        for gate in gates:
            units[unit_of(gate.name)]["explicit"][kind] += 1

    columns = "{:<22} {:>8} {:>7} {:>9} {:>9}  {}"
    print_line(columns.format("unit", "inferred", "gated", "smallest", "largest", "explicit gates"))
    print_line(columns.format("", "gates", "flops", "bank", "bank", ""))
    total = {"gates": 0, "flops": 0, "banks": [], "explicit": defaultdict(int)}
    for unit in sorted(units, key=unit_order):
        row = units[unit]
        explicit = ", ".join(f"{count} {kind}" for kind, count in sorted(row["explicit"].items())) or "none"
        print_line(columns.format(unit, row["gates"], row["flops"], min(row["banks"], default="-"),
                                  max(row["banks"], default="-"), explicit))
        total["gates"] += row["gates"]
        total["flops"] += row["flops"]
        total["banks"] += row["banks"]
        for kind, count in row["explicit"].items():
            total["explicit"][kind] += count
    explicit = ", ".join(f"{count} {kind}" for kind, count in sorted(total["explicit"].items())) or "none"
    print_line(columns.format("total", total["gates"], total["flops"], min(total["banks"], default="-"),
                              max(total["banks"], default="-"), explicit))
    print_line("")

    if check.clock_places:
        places = ", ".join(f"{count} {place}" for place, count in sorted(check.clock_places.items()))
        print_line(f"note: inferred gates {places}")
    for text in spanning:
        print_line(f"note: {text}")
    if check.inverted:
        print_line(f"note: {len(check.inverted)} inferred gates take an inverted clock, such as {check.inverted[0]}")
    if check.sram_clocks:
        print_line(f"note: the SRAM port gates drive {check.sram_clocks} SRAM clock pins")

    for rule, text in check.violations:
        print_line(f"VIOLATION ({rule}) {text}")
    for text in check.unresolved:
        print_line(f"UNRESOLVED {text}")
    by_rule = defaultdict(int)
    for rule, _ in check.violations:
        by_rule[rule] += 1
    summary = ", ".join(f"({rule}) {by_rule[rule]}" for rule in "abc")
    if check.violations or check.unresolved:
        print_line(f"{PROGRAM}: FAIL, violations {summary}, unresolved {len(check.unresolved)}")
    else:
        print_line(f"{PROGRAM}: PASS, violations {summary}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--clocks", default="clk,pclk", help="clock input ports, comma separated")
    args = parser.parse_args()

    lines = []
    status = 0
    try:
        with open(args.netlist) as handle:
            text = handle.read()
        netlist = Parser(tokenize(text)).parse()
        check = Check(Design(netlist), args.scan_enable, args.test_mode, args.clocks.split(","))
        check.run()
        report(check, args.netlist, lines)
        status = 2 if check.unresolved else 1 if check.violations else 0
    except OSError as error:
        lines.append(f"{PROGRAM}: cannot read {args.netlist}: {error.strerror}")
        lines.append(f"{PROGRAM}: FAIL")
        status = 2
    except ParseError as error:
        lines.append(f"{PROGRAM}: {args.netlist}: {error}")
        lines.append(f"{PROGRAM}: FAIL")
        status = 2

    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
