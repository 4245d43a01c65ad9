#!/usr/bin/env python3
# ============================================================================
# prepare_copy.py : one front-end copy ready for the miter
# ============================================================================

import argparse
import json
import re
import sys

FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$dffe": "$dffe", "$adffe": "$adffe"}
STATE_CELLS = ("$sdff", "$aldff", "$dffsr", "$dlatch", "$adlatch", "$sr", "$mem", "$ff")
LOADS = {"$aldff": "$adff", "$aldffe": "$adffe"}


def fail(message):
    print(f"prepare_copy: {message}", file=sys.stderr)
    sys.exit(1)


def port_name(kind, name):
    return kind + "__" + re.sub(r"[^A-Za-z0-9_]", "_", name.replace(".", "__"))


class Copy:
    def __init__(self, design, top):
        if top not in design["modules"]:
            fail(f"no module {top} in the netlist")
        self.module = design["modules"][top]
        self.cells = self.module["cells"]
        self.ports = self.module["ports"]
        self.netnames = self.module["netnames"]
        self.next_bit = 2 + max(
            [b for p in self.ports.values() for b in p["bits"] if isinstance(b, int)]
            + [b for n in self.netnames.values() for b in n["bits"] if isinstance(b, int)]
            + [b for c in self.cells.values() for s in c["connections"].values() for b in s if isinstance(b, int)]
        )
        self.counter = 0

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_cell(self, kind, inputs, width=1):
        self.counter += 1
        name = f"$formal${kind[1:]}${self.counter}"
        y = self.new_bits(width)
        params = {"Y_WIDTH": width}
        connections = {"Y": y}
        directions = {"Y": "output"}
        for port, sig in inputs.items():
            params[f"{port}_SIGNED"] = 0
            params[f"{port}_WIDTH"] = len(sig)
            connections[port] = sig
            directions[port] = "input"
        self.cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": {k: format(v, "032b") for k, v in params.items()},
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }
        return y

    def add_port(self, name, direction, bits):
        if name in self.ports:
            fail(f"port {name} exists already")
        self.ports[name] = {"direction": direction, "bits": bits}

    def readers(self):
        uses = {}
        for name, cell in self.cells.items():
            for port, sig in cell["connections"].items():
                if cell.get("port_directions", {}).get(port, "input") != "output":
                    for bit in sig:
                        uses.setdefault(bit, []).append((name, port))
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for bit in port["bits"]:
                    uses.setdefault(bit, []).append(("port", name))
        return uses


# ----------------------------------------------------------------------------
# Asynchronous loads of a constant as resets
# ----------------------------------------------------------------------------

def loads_to_resets(copy):
    for name, cell in copy.cells.items():
        if cell["type"] not in LOADS:
            continue
        conn = cell["connections"]
        value = conn.pop("AD")
        if not all(isinstance(b, str) for b in value):
            fail(f"{name} loads a signal asynchronously")
        params = cell["parameters"]
        params["ARST_POLARITY"] = params.pop("ALOAD_POLARITY")
        params["ARST_VALUE"] = "".join(reversed(value))
        conn["ARST"] = conn.pop("ALOAD")
        directions = cell.get("port_directions", {})
        directions.pop("AD", None)
        directions["ARST"] = directions.pop("ALOAD", "input")
        cell["type"] = LOADS[cell["type"]]


# ----------------------------------------------------------------------------
# Clock gates to load enables
# ----------------------------------------------------------------------------

def convert_gates(copy, gate_type, gate_ports):
    clk_port, enable_port, test_port, out_port = gate_ports
    gates = {n: c for n, c in copy.cells.items() if c["type"] == gate_type}

    # gated clock bit -> (gate name, its clock bit, its load enable bit)
    gated = {}
    for name, cell in gates.items():
        conn = cell["connections"]
        for port in gate_ports:
            if len(conn.get(port, [])) != 1:
                fail(f"gate {name}: port {port} is not one bit")
        load = copy.add_cell("$or", {"A": conn[enable_port], "B": conn[test_port]})
        gated[conn[out_port][0]] = (name, conn[clk_port][0], load[0])

    def resolve(bit, seen=()):
        if bit not in gated:
            return bit, [], []
        name, clock, load = gated[bit]
        if name in seen:
            fail(f"gate loop through {name}")
        root, loads, chain = resolve(clock, seen + (name,))
        return root, loads + [load], chain + [name]

    # Only registers and other gates may take a gated clock
    uses = copy.readers()
    for bit, (name, _, _) in gated.items():
        for user, port in uses.get(bit, []):
            cell = copy.cells.get(user)
            if cell is None:
                fail(f"gated clock of {name} drives port {port}")
            if cell["type"] in FLOPS and port == "CLK":
                continue
            if cell["type"] == gate_type and port == clk_port:
                continue
            fail(f"gated clock of {name} drives {user} ({cell['type']}) at {port}")

    behind = {}
    for name, cell in list(copy.cells.items()):
        if cell["type"] not in FLOPS:
            continue
        conn = cell["connections"]
        root, loads, chain = resolve(conn["CLK"][0])
        if not chain:
            continue
        params = cell["parameters"]
        if int(params["CLK_POLARITY"], 2) != 1:
            fail(f"{name} takes a gated clock on its falling edge")
        enable = loads[0]
        for load in loads[1:]:
            enable = copy.add_cell("$and", {"A": [enable], "B": [load]})[0]
        if "EN" in conn:
            own = conn["EN"]
            if int(params["EN_POLARITY"], 2) != 1:
                own = copy.add_cell("$not", {"A": own})
            enable = copy.add_cell("$and", {"A": [enable], "B": own})[0]
        cell["type"] = FLOPS[cell["type"]]
        params["EN_POLARITY"] = "1"
        conn["EN"] = [enable]
        conn["CLK"] = [root]
        cell.setdefault("port_directions", {})["EN"] = "input"
        behind[name] = chain

    for name, cell in gates.items():
        port = port_name("gate", name)
        _, _, load = gated[cell["connections"][out_port][0]]
        copy.add_port(port, "output", [load])
        del copy.cells[name]
    return behind, {name: port_name("gate", name) for name in gates}, set(gated)


# ----------------------------------------------------------------------------
# Stand-ins to free inputs and outputs
# ----------------------------------------------------------------------------

def evert_stand_ins(copy, stand_in_types):
    everted = {}
    for name, cell in list(copy.cells.items()):
        base = cell["type"].split("\\")[-1]
        if base not in stand_in_types:
            continue
        directions = cell.get("port_directions")
        if not directions:
            fail(f"stand-in {name} has no port directions")
        pins = {}
        for port, sig in sorted(cell["connections"].items()):
            if not sig:
                continue
            if directions[port] == "output":
                if not all(isinstance(b, int) for b in sig):
                    fail(f"stand-in {name} output {port} is tied to a constant")
                exposed = port_name("free", f"{name}.{port}")
                copy.add_port(exposed, "input", sig)
            else:
                exposed = port_name("pin", f"{name}.{port}")
                copy.add_port(exposed, "output", copy.add_cell("$pos", {"A": sig}, len(sig)))
            pins[port] = {"port": exposed, "direction": directions[port], "width": len(sig)}
        everted[name] = {"type": base, "pins": pins}
        del copy.cells[name]
    return everted


# ----------------------------------------------------------------------------
# Registers and wires as outputs
# ----------------------------------------------------------------------------

def scope_of(cell_name):
    name = cell_name[len("$flatten"):] if cell_name.startswith("$flatten") else cell_name
    name = name.replace("\\", "")
    if ".$" in name:
        return name[: name.rindex(".$")]
    return ""


def expose_registers(copy, behind, clock_bit):
    public = {n: w for n, w in copy.netnames.items() if not w.get("hide_name")}
    holders = {}
    for name, wire in public.items():
        for bit in wire["bits"]:
            if isinstance(bit, int):
                holders.setdefault(bit, set()).add(name)

    # proc names a register's next state $0\NAME, which gives the register
    next_state = {}
    for name, wire in copy.netnames.items():
        match = re.search(r"\$0(?:\$lookahead)?\\([A-Za-z_]\w*)", name)
        if match:
            for bit in wire["bits"]:
                next_state[bit] = match.group(1)

    groups = {}
    for name, cell in copy.cells.items():
        kind = cell["type"]
        if kind.startswith(STATE_CELLS):
            fail(f"{name} is a {kind}, which the miter does not handle")
        if not kind.startswith("$"):
            fail(f"{name} is an instance of {kind}, which is neither a gate nor a stand-in")
        if kind not in FLOPS.values() and kind not in FLOPS:
            continue
        if cell["connections"]["CLK"] != [clock_bit]:
            fail(f"{name} is on a clock other than the free clock")
        scope = scope_of(name)
        q = cell["connections"]["Q"]
        hints = {next_state.get(b) for b in cell["connections"]["D"]} - {None}
        driver = re.fullmatch(r"\$driver\$([\w.]+)(\[\d+\])*", name)
        chosen = None
        if driver:
            hint = driver.group(1)
            scope = hint.rsplit(".", 1)[0] if "." in hint else ""
        elif len(hints) == 1:
            hint = (scope + "." if scope else "") + hints.pop()
        else:
            hint = None
        if hint in public and set(q) <= set(public[hint]["bits"]):
            chosen = hint
        if chosen is None:
            candidates = set().union(*(holders.get(b, set()) for b in q))
            if not candidates:
                fail(f"register {name} has no public name")
            chosen = min(candidates, key=lambda n: ((n.rsplit(".", 1)[0] if "." in n else "") != scope,
                                                    -len(set(q) & set(public[n]["bits"])),
                                                    len(public[n]["bits"]), n.count("."), n))
        wire_bits = public[chosen]["bits"]
        group = groups.setdefault(chosen, {"bits": [], "gates": set(), "reset": set()})
        for bit in q:
            index = wire_bits.index(bit) if bit in wire_bits else len(wire_bits) + len(group["bits"])
            group["bits"].append((index, bit))
        group["gates"].add(" ".join(behind.get(name, [])))
        group["reset"].add("ARST" in cell["connections"])

    registers = {}
    for name, group in sorted(groups.items()):
        bits = [b for _, b in sorted(group["bits"])]
        port = port_name("reg", name)
        copy.add_port(port, "output", bits)
        registers[name] = {
            "port": port,
            "width": len(bits),
            "gates": sorted(group["gates"]),
            "reset": sorted(group["reset"]),
        }
    return registers


def expose_wires(copy, clocks):
    wires = {}
    for name, wire in sorted(copy.netnames.items()):
        if wire.get("hide_name") or name in copy.ports:
            continue
        if not all(isinstance(b, int) and b not in clocks for b in wire["bits"]):
            continue
        port = port_name("wire", name)
        copy.add_port(port, "output", wire["bits"])
        wires[name] = port
    return wires


def main():
    parser = argparse.ArgumentParser(description="Turn a flattened front end into a miter copy.")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--gate-type", default="clock_gate")
    parser.add_argument("--gate-ports", default="clk,enable,test_enable,gated_clk")
    parser.add_argument("--stand-in", action="append", default=[])
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    copy = Copy(design, args.top)
    if args.clock not in copy.ports:
        fail(f"no clock port {args.clock}")
    clock_bit = copy.ports[args.clock]["bits"][0]
    inputs = sorted(n for n, p in copy.ports.items() if p["direction"] == "input")
    outputs = sorted(n for n, p in copy.ports.items() if p["direction"] == "output")

    loads_to_resets(copy)
    everted = evert_stand_ins(copy, set(args.stand_in))
    behind, gates, clocks = convert_gates(copy, args.gate_type, args.gate_ports.split(","))
    registers = expose_registers(copy, behind, clock_bit)
    wires = expose_wires(copy, clocks)

    # The flattened copy is left with the boxes of the removed cells only
    name = f"{args.prefix}_{args.top}"
    design["modules"] = {name: copy.module}
    with open(args.out, "w") as handle:
        json.dump(design, handle)

    summary = {
        "module": name,
        "inputs": {n: len(copy.ports[n]["bits"]) for n in inputs},
        "outputs": {n: len(copy.ports[n]["bits"]) for n in outputs},
        "gates": gates,
        "stand_ins": everted,
        "registers": registers,
        "wires": wires,
    }
    with open(args.map, "w") as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)

    gated = sum(1 for r in registers.values() if r["gates"] != [""])
    print(f"prepare_copy: {name}: {len(registers)} registers "
          f"({sum(r['width'] for r in registers.values())} bits), {gated} behind gates, "
          f"{len(gates)} gates, {len(everted)} stand-ins")


if __name__ == "__main__":
    main()
