# ============================================================================
# flat_netlist.py : flat netlist, Liberty pins, activity and power readers
# ============================================================================
"""Readers shared by the power breakdown scripts. Each reader stops the
script with a message on anything it cannot parse."""

import re
import sys
from collections import Counter, defaultdict

UNIT = re.compile(r"^(g_lane\[\d+\]\.u_lane|g_solver\[\d+\]\.u_solver|u_input|u_result|u_regs"
                  r"|u_cfg_sync|u_status_sync|u_dispatch|u_clk_reset_sync|u_pclk_reset_sync)\.")
UNIT_ORDER = ["g_lane", "g_solver", "u_input", "u_result", "u_regs", "u_cfg_sync", "u_status_sync",
              "u_dispatch", "u_clk_reset_sync", "u_pclk_reset_sync"]

PROGRAM = "flat_netlist"


def fail(message):
    sys.exit(f"{PROGRAM}: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else None


def unit_order(unit):
    """Sort key: lanes, solvers, then the other units in design order, then
    rows that are not units."""
    base = re.sub(r"\[.*$", "", unit)
    index = re.search(r"\[(\d+)\]", unit)
    rank = UNIT_ORDER.index(base) if base in UNIT_ORDER else len(UNIT_ORDER)
    return rank, int(index.group(1)) if index else 0, unit


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.capacitance = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False


LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))',
                           re.S)


def liberty_groups(text, path):
    """Depth and words of each group head and each statement, in file order."""
    position, depth, length = 0, 0, len(text)
    words = []
    while position < length:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            fail(f"{path}: cannot parse Liberty near offset {position}")
        position = match.end()
        comment, string, punct, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None or word is not None:
            words.append(string if string is not None else word)
        elif punct == "{":
            yield depth, "group", words
            words = []
            depth += 1
        elif punct == "}":
            depth -= 1
            words = []
        elif punct == ";":
            yield depth, "statement", words
            words = []
        else:
            words.append(punct)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        cell, pin_stack, found = None, [], 0
        for depth, kind, words in liberty_groups(text, path):
            while pin_stack and pin_stack[-1][0] >= depth:
                pin_stack.pop()
            if cell is not None and depth <= cell[0]:
                cell = None
            if kind == "group" and len(words) >= 3 and words[1] == "(":
                head, argument = words[0], words[2].strip('"')
                if head == "cell":
                    cell = (depth, Cell(argument))
                    cells[argument] = cell[1]
                    found += 1
                elif cell and head in ("pin", "bus") and depth == cell[0] + 1:
                    pin_stack.append((depth, argument))
                elif cell and head in ("ff", "latch", "ff_bank", "latch_bank") and depth == cell[0] + 1:
                    cell[1].sequential = True
            elif kind == "statement" and cell and len(words) >= 3 and words[1] == ":":
                attribute, value = words[0], words[2].strip('"')
                if attribute == "clock_gating_integrated_cell" and depth == cell[0] + 1:
                    cell[1].clock_gate = True
                elif pin_stack and depth == pin_stack[-1][0] + 1:
                    pin = re.sub(r"\[.*$", "", pin_stack[-1][1])
                    if attribute == "direction":
                        cell[1].directions[pin] = value
                    elif attribute == "clock" and value == "true":
                        cell[1].clock_pins.add(pin)
                    elif attribute == "function":
                        cell[1].functions[pin] = value
                    elif attribute == "capacitance":
                        try:
                            cell[1].capacitance[pin] = float(value)
                        except ValueError:
                            fail(f"{path}: capacitance of {cell[1].name}/{pin} is not a number")
        if not found:
            fail(f"{path}: no cell groups")
    return cells


def group_text(text, header, path, start=0):
    """Body of the first group whose head matches header, from start."""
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
    fail(f"{path}: group {header} is not closed")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def interpolate(axis, values, point):
    """Linear in one axis, held flat past either end."""
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = min(max((point - low) / (high - low), 0.0), 1.0)
            return values[index] + share * (values[index + 1] - values[index])


class LibertyEnergy:
    """Internal energy of a pin's transitions and a cell's leakage, in
    joules and watts, from one Liberty file."""

    def __init__(self, path):
        self.path = path
        self.text = re.sub(r"\\\n", " ", read_text(path))
        cap = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*\"?(\w+)\"?\s*\)", self.text)
        volt = re.search(r'voltage_unit\s*:\s*"?([\d.]+)(\w+)"?', self.text)
        leak = re.search(r'leakage_power_unit\s*:\s*"?([\d.]+)(\w+)"?', self.text)
        farads = {"ff": 1e-15, "pf": 1e-12}
        volts = {"v": 1.0, "mv": 1e-3}
        watts = {"w": 1.0, "mw": 1e-3, "uw": 1e-6, "nw": 1e-9, "pw": 1e-12}
        if not cap or not volt or not leak or cap.group(2).lower() not in farads \
                or volt.group(2).lower() not in volts or leak.group(2).lower() not in watts:
            fail(f"{path}: capacitance, voltage or leakage unit not found")
        self.farad = float(cap.group(1)) * farads[cap.group(2).lower()]
        self.joule = self.farad * (float(volt.group(1)) * volts[volt.group(2).lower()]) ** 2
        self.watt = float(leak.group(1)) * watts[leak.group(2).lower()]
        supply = re.search(r"nom_voltage\s*:\s*([\d.]+)", self.text)
        if not supply:
            fail(f"{path}: no nom_voltage")
        self.supply = float(supply.group(1)) * volts[volt.group(2).lower()]
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            body = group_text(self.text, rf'\bcell\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{', self.path)
            if body is None:
                fail(f"{self.path}: no cell {name}")
            self.cells[name] = body
        return self.cells[name]

    def leakage(self, name):
        match = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", self.cell(name))
        if not match:
            fail(f"{self.path}: {name} has no cell_leakage_power")
        return float(match.group(1)) * self.watt

    def energy(self, name, pin, slew, load=0.0):
        """Energy of a rising and of a falling transition of a pin, at an
        input slew in ns and an output load in farads."""
        body = group_text(self.cell(name), rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', self.path)
        if body is None:
            fail(f"{self.path}: {name} has no pin {pin}")
        groups, start = [], 0
        while True:
            group = group_text(body, r"\binternal_power\s*\(\s*\)\s*\{", self.path, start)
            if group is None:
                break
            groups.append(group)
            start = body.index(group) + len(group)
        if not groups:
            fail(f"{self.path}: {name}/{pin} has no internal power")
        totals = []
        for edge in ("rise_power", "fall_power"):
            found = []
            for group in groups:
                table = group_text(group, rf"\b{edge}\s*\([^)]*\)\s*\{{", self.path)
                if table is None:
                    continue
                first = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table)
                second = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", table)
                values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
                if not first or not values:
                    fail(f"{self.path}: {name}/{pin} {edge} has no index_1 or values")
                slews, grid = numbers(first.group(1)), numbers(values.group(1))
                if second:
                    loads = numbers(second.group(1))
                    if len(grid) != len(slews) * len(loads):
                        fail(f"{self.path}: {name}/{pin} {edge} table is not {len(slews)} by {len(loads)}")
                    rows = [interpolate(loads, grid[row * len(loads):(row + 1) * len(loads)],
                                        load / self.farad) for row in range(len(slews))]
                else:
                    if len(grid) != len(slews):
                        fail(f"{self.path}: {name}/{pin} {edge} table is not {len(slews)} long")
                    rows = grid
                found.append(interpolate(slews, rows, slew))
            if not found:
                fail(f"{self.path}: {name}/{pin} has no {edge}")
            # Conditions on other pins are averaged
            totals.append(sum(found) / len(found) * self.joule)
        return tuple(totals)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


COMMENT, BLOCK, ESCAPED, NAME, SELECT, SIZED, NUMBER, MARK = range(1, 9)
VERILOG_TOKEN = re.compile(r"\s*(?:(//[^\n]*)|(/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)"
                           r"|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)"
                           r"|([().,;{}=]))", re.S)


def verilog_tokens(text, path):
    position, length = 0, len(text)
    while position < length:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot parse netlist: {text[position:position + 60]!r}")
        position = match.end()
        if match.lastindex in (COMMENT, BLOCK):
            continue
        yield match.lastindex, match.group(match.lastindex), match.start(match.lastindex)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.cells = None
        self._parse(read_text(path))

    def _parse(self, text):
        tokens = list(verilog_tokens(text, self.path))
        index, count = 0, len(tokens)

        def where(position):
            return f"{self.path}:{text.count(chr(10), 0, tokens[min(position, count - 1)][2]) + 1}"

        def peek():
            if index >= count:
                fail(f"{self.path}: netlist ends early")
            return tokens[index]

        def take(expected=None):
            nonlocal index
            token = peek()
            if expected and token[1] != expected:
                fail(f"{where(index)}: expected {expected!r}, found {token[1]!r}")
            index += 1
            return token

        def net_name():
            kind, value, _ = take()
            if kind == ESCAPED:
                return value[1:]
            if kind != NAME:
                fail(f"{where(index - 1)}: expected a net, found {value!r}")
            if peek()[0] == SELECT:
                value += re.sub(r"\s", "", take()[1])
            return value

        def expression():
            if peek()[1] == "{":
                take("{")
                nets = [net_name()]
                while peek()[1] == ",":
                    take(",")
                    nets.append(net_name())
                take("}")
                return nets
            if peek()[1] == ")":
                return None
            if peek()[0] in (SIZED, NUMBER):
                return "'" + take()[1]
            return net_name()

        take("module")
        take()
        while take()[1] != ";":
            pass
        while index < count:
            kind, word, _ = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = None
                if peek()[0] == SELECT:
                    width = take()[1]
                names = [net_name()]
                while peek()[1] == ",":
                    take(",")
                    names.append(net_name())
                take(";")
                if word != "wire":
                    for name in names:
                        if width is None:
                            self.ports[name] = (word, None)
                            continue
                        bounds = [int(bound) for bound in re.findall(r"\d+", width)]
                        for bit in range(min(bounds), max(bounds) + 1):
                            self.ports[f"{name}[{bit}]"] = (word, width)
                continue
            if word == "assign":
                left = net_name()
                take("=")
                right = expression()
                take(";")
                if not isinstance(right, str):
                    fail(f"{where(index - 1)}: assign of {left} is not a single net")
                self.aliases[left] = right
                continue
            if kind not in (ESCAPED, NAME):
                fail(f"{where(index - 1)}: unexpected {word!r}")
            name = take()[1]
            name = name[1:] if name.startswith("\\") else name
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                pins[pin] = expression()
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            if name in self.instances:
                fail(f"{self.path}: instance {name} is declared twice")
            self.instances[name] = Instance(name, word, pins)
        else:
            fail(f"{self.path}: no endmodule")
        if not self.instances:
            fail(f"{self.path}: no instances")

    def bind(self, cells):
        """Resolve pin directions from the Liberty cells and index each net's
        driver and loads. An assign makes its left net the right net."""
        self.cells = cells
        for instance in self.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                fail(f"{self.path}: no Liberty cell {instance.cell} for {instance.name}")
            for pin, net in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    fail(f"{self.path}: {instance.cell} has no pin {pin} ({instance.name})")
                for one in (net if isinstance(net, list) else [net]):
                    if one is None or one.startswith("'"):
                        continue
                    one = self.resolve(one)
                    if direction == "output":
                        if one in self.drivers:
                            fail(f"{self.path}: net {one} has two drivers")
                        self.drivers[one] = (instance, pin)
                    else:
                        self.loads[one].append((instance, pin))
        for name, (direction, _) in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(name, (None, name))

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 100:
                fail(f"{self.path}: assign loop at {net}")
        return net

    def net(self, instance, pin):
        net = instance.pins.get(pin)
        if net is None or isinstance(net, list) or net.startswith("'"):
            return None
        return self.resolve(net)

    def driver(self, net):
        return self.drivers.get(self.resolve(net))


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
def unary_pins(cell):
    """Input and output pin of a buffer or inverter, else None."""
    inputs = [pin for pin, way in cell.directions.items() if way == "input"]
    outputs = [pin for pin, way in cell.directions.items() if way == "output"]
    if cell.sequential or cell.clock_gate or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell.functions.get(outputs[0], "").replace(" ", "")
    if function.strip("()!") != inputs[0]:
        return None
    return inputs[0], outputs[0]


def is_register_clock(cell, pin):
    return pin in cell.clock_pins and not cell.clock_gate


class ClockNetwork:
    """Buffers, inverters and gates from the clock ports to the clock pins of
    flops and SRAMs. Each cell keeps a count of the register clock pins
    below it by unit, and each register pin the cell that drives it."""

    def __init__(self, netlist, ports):
        cells = netlist.cells
        self.cells = {}
        self.leaves = []
        self.root = {}
        children = defaultdict(list)
        dummies = {}
        for port in ports:
            if port not in netlist.ports or netlist.ports[port][0] != "input":
                fail(f"{netlist.path}: no clock input port {port}")
            pending = [(port, None)]
            while pending:
                net, parent = pending.pop()
                loads = netlist.loads.get(net, [])
                if not loads:
                    fail(f"{netlist.path}: clock net {net} has no loads")
                for instance, pin in loads:
                    cell = cells[instance.cell]
                    if not [name for name, way in cell.directions.items() if way == "output"]:
                        # An antenna diode on a clock wire loads it and drives nothing
                        continue
                    if cell.clock_gate and pin in cell.clock_pins:
                        output = [name for name, way in cell.directions.items() if way == "output"][0]
                    elif unary_pins(cell):
                        output = unary_pins(cell)[1]
                    elif is_register_clock(cell, pin):
                        self.leaves.append((instance, pin, parent))
                        self.root[instance.name] = port
                        if parent is not None:
                            children[parent].append(("pin", instance))
                        continue
                    else:
                        fail(f"{netlist.path}: clock from {port} reaches {instance.name}.{pin}, "
                             f"which is not a register clock pin")
                    if instance.name in self.cells:
                        fail(f"{netlist.path}: clock cell {instance.name} is reached twice")
                    self.cells[instance.name] = instance
                    self.root[instance.name] = port
                    if parent is not None:
                        children[parent].append(("cell", instance))
                    out_net = netlist.net(instance, output)
                    if out_net is None:
                        # A dummy load that balances the tree shares its driver's pins
                        if parent is None:
                            fail(f"{netlist.path}: clock cell {instance.name} drives nothing")
                        dummies[instance.name] = parent
                        continue
                    pending.append((out_net, instance.name))

        # Register pins below each cell, by unit
        self.below = {}

        def count(name):
            if name in self.below:
                return self.below[name]
            total = Counter()
            for kind, instance in children[name]:
                if kind == "pin":
                    total[unit_of(instance.name) or instance.name] += 1
                else:
                    total.update(count(instance.name))
            self.below[name] = total
            return total

        sys.setrecursionlimit(max(sys.getrecursionlimit(), 10000))
        for name in self.cells:
            if name not in dummies:
                count(name)
        for name, parent in dummies.items():
            self.below[name] = self.below[parent]
        self.pins_on = {name: sum(1 for kind, _ in children[name] if kind == "pin")
                        for name in self.cells}


# ----------------------------------------------------------------------------
# Sign-off power and activity
# ----------------------------------------------------------------------------
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    """Per-instance power in watts: internal, switching, leakage, total."""
    power = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != POWER_HEADER:
        fail(f"{path}:1: header is not {' '.join(POWER_HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: expected 6 fields: {line[:80]}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: cannot parse: {line[:80]}")
        # The table is written in single precision in places, so compare to 1 ppm
        if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
            fail(f"{path}:{number}: components do not add up to total_w")
        if fields[0] in power:
            fail(f"{path}:{number}: instance {fields[0]} listed twice")
        power[fields[0]] = (fields[1], *values)
    if not power:
        fail(f"{path}: no instances")
    return power


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggles per second and share of time at 1, keyed by pin or port."""
    activity = {}
    lines = read_text(path).splitlines()
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        # The loop that applies the table ends the file
        if line.startswith("foreach "):
            if any(ACTIVITY_LINE.match(rest) for rest in lines[number:]):
                fail(f"{path}:{number}: activity set after the loop that applies it")
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot parse: {line[:80]}")
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: cannot parse: {line[:80]}")
        if rate < 0 or not 0.0 <= duty <= 1.0:
            fail(f"{path}:{number}: activity out of range: {line[:80]}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if not activity:
        fail(f"{path}: no activity")
    return activity
