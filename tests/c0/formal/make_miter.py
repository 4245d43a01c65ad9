#!/usr/bin/env python3
# ============================================================================
# make_miter.py : register-correspondence miter of two front-end copies
# ============================================================================

import argparse
import json
import sys

TAGS = ("b0", "c0")


def fail(message):
    print(f"make_miter: {message}", file=sys.stderr)
    sys.exit(1)


def label(name):
    return name.replace(".", "__")


def vector(width):
    return f"[{width - 1}:0] " if width > 1 else ""


class Side:
    def __init__(self, tag, summary):
        self.tag = tag
        self.summary = summary
        self.used = {}

    def port_width(self, port):
        for group in ("outputs", "inputs"):
            if port in self.summary[group]:
                return self.summary[group][port]
        for register in self.summary["registers"].values():
            if register["port"] == port:
                return register["width"]
        for stand_in in self.summary["stand_ins"].values():
            for pin in stand_in["pins"].values():
                if pin["port"] == port:
                    return pin["width"]
        return None

    def use(self, port, width):
        self.used[port] = width
        return f"{self.tag}__{port}"

    def resolve(self, path, widths):
        # an output port, a register, a gate's load enable, or any named wire
        if path in self.summary["outputs"]:
            return self.use(path, self.summary["outputs"][path])
        if path in self.summary["registers"]:
            register = self.summary["registers"][path]
            return self.use(register["port"], register["width"])
        if path in self.summary["gates"]:
            return self.use(self.summary["gates"][path], 1)
        if path in self.summary["wires"]:
            port = self.summary["wires"][path]
            return self.use(port, widths[port])
        fail(f"{self.tag} has no signal {path}")


def main():
    parser = argparse.ArgumentParser(description="Write the miter of a b0 and a c0 front-end copy.")
    parser.add_argument("--b0", required=True, help="summary of b0's copy")
    parser.add_argument("--c0", required=True, help="summary of c0's copy")
    parser.add_argument("--b0-netlist", required=True)
    parser.add_argument("--c0-netlist", required=True)
    parser.add_argument("--checkers", required=True, help="netlist of the checker modules")
    parser.add_argument("--checker", action="append", default=[], help="checker module to instantiate")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True)
    parser.add_argument("--properties", required=True)
    args = parser.parse_args()

    sides = {}
    widths = {}
    for tag in TAGS:
        with open(getattr(args, tag)) as handle:
            sides[tag] = Side(tag, json.load(handle))
        with open(getattr(args, f"{tag}_netlist")) as handle:
            netlist = json.load(handle)["modules"][sides[tag].summary["module"]]
        widths[tag] = {n: len(p["bits"]) for n, p in netlist["ports"].items()}
    b0, c0 = sides["b0"], sides["c0"]

    # ------------------------------------------------------------------------
    # Shared inputs
    # ------------------------------------------------------------------------

    if b0.summary["inputs"] != c0.summary["inputs"]:
        fail("the copies differ in their inputs")
    inputs = dict(b0.summary["inputs"])
    free = {}
    for tag, side in sides.items():
        for cell, stand_in in side.summary["stand_ins"].items():
            for pin in stand_in["pins"].values():
                if pin["direction"] == "output":
                    free.setdefault(pin["port"], {})[tag] = pin["width"]
    for port, found in free.items():
        if set(found) != set(TAGS) or found["b0"] != found["c0"]:
            fail(f"stand-in pin {port} is not in both copies with one width")
        inputs[port] = found["b0"]

    # ------------------------------------------------------------------------
    # Twins
    # ------------------------------------------------------------------------

    b0_registers = b0.summary["registers"]
    c0_registers = c0.summary["registers"]
    unmatched = sorted(set(b0_registers) ^ set(c0_registers))
    if unmatched:
        fail("registers without a twin: " + ", ".join(unmatched))
    properties = {}
    checks = []
    covers = []
    initial = []
    for name in sorted(b0_registers):
        one, two = b0_registers[name], c0_registers[name]
        if one["width"] != two["width"]:
            fail(f"register {name} is {one['width']} bits in b0 and {two['width']} in c0")
        left = b0.use(one["port"], one["width"])
        right = c0.use(two["port"], two["width"])
        moved = one["gates"] != two["gates"]
        properties[f"eq__{label(name)}"] = {
            "register": name,
            "group": "moved" if moved else "kept",
            "b0_gates": one["gates"],
            "c0_gates": two["gates"],
        }
        checks.append((f"eq__{label(name)}", f"{left} == {right}"))
        initial.append(f"{left} == {right}")

    for port, width in sorted(b0.summary["outputs"].items()):
        if c0.summary["outputs"].get(port) != width:
            fail(f"output {port} differs between the copies")
        checks.append((f"out__{port}", f"{b0.use(port, width)} == {c0.use(port, width)}"))
        properties[f"out__{port}"] = {"output": port}

    for cell, stand_in in sorted(b0.summary["stand_ins"].items()):
        for pin_name, pin in sorted(stand_in["pins"].items()):
            if pin["direction"] == "output":
                continue
            if c0.port_width(pin["port"]) != pin["width"]:
                fail(f"stand-in pin {cell}.{pin_name} differs between the copies")
            name = f"pin__{cell}__{pin_name}"
            checks.append((name, f"{b0.use(pin['port'], pin['width'])} == {c0.use(pin['port'], pin['width'])}"))
            properties[name] = {"stand_in": cell, "pin": pin_name}

    # A gate that c0 adds may open only while the gate of its registers' b0
    # twins is open
    for gate, port in sorted(c0.summary["gates"].items()):
        if gate in b0.summary["gates"]:
            continue
        twins = {tuple(b0_registers[n]["gates"]) for n, r in c0_registers.items()
                 if r["gates"] == [gate]}
        if len(twins) != 1 or len(next(iter(twins))) != 1 or not next(iter(twins))[0]:
            print(f"make_miter: no enable invariant for {gate}, its registers' twins are behind {sorted(twins)}")
            continue
        (outer,) = next(iter(twins))
        (outer_gate,) = outer.split()
        name = f"gate__{gate}__within__{outer_gate}"
        outer_enable = b0.resolve(outer_gate, widths["b0"])
        enable = c0.resolve(gate, widths["c0"])
        checks.append((name, f"{outer_enable} || !{enable}"))
        properties[name] = {"gate": gate, "within": outer_gate}
        covers.append((f"gate__{gate}__shut", f"{outer_enable} && !{enable}"))

    # ------------------------------------------------------------------------
    # Checkers
    # ------------------------------------------------------------------------

    with open(args.checkers) as handle:
        checker_modules = json.load(handle)["modules"]
    nets = {}
    instances = []
    for checker in args.checker:
        if checker not in checker_modules:
            fail(f"no checker module {checker}")
        for port, info in checker_modules[checker]["ports"].items():
            if info["direction"] == "output":
                nets[port] = len(info["bits"])
    for checker in args.checker:
        connections = []
        for port, info in checker_modules[checker]["ports"].items():
            width = len(info["bits"])
            tag = port.split("__", 1)[0]
            if tag in sides and "__" in port:
                path = port.split("__", 1)[1].replace("__", ".")
                signal = sides[tag].resolve(path, widths[tag])
                found = sides[tag].used[signal[len(tag) + 2:]]
            elif port in inputs:
                signal, found = port, inputs[port]
            elif port in nets:
                signal, found = port, nets[port]
            else:
                fail(f"checker {checker}: nothing drives {port}")
            if found != width:
                fail(f"checker {checker}: {port} is {width} bits, its signal {found}")
            connections.append((port, signal))
        instances.append((checker, connections))

    # ------------------------------------------------------------------------
    # Miter
    # ------------------------------------------------------------------------

    lines = [
        "// " + "=" * 76,
        "// lane_miter.sv : b0 and c0 front ends on shared inputs (made by make_miter.py)",
        "// " + "=" * 76,
        "",
        "module lane_miter (",
    ]
    ports = [f"    input  logic {vector(w)}{n}" for n, w in inputs.items()]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")
    for tag, side in sides.items():
        for port, width in sorted(side.used.items()):
            lines.append(f"    logic {vector(width)}{tag}__{port};")
    for net, width in sorted(nets.items()):
        lines.append(f"    logic {vector(width)}{net};")
    lines.append("")
    for tag, side in sides.items():
        lines.append(f"    {side.summary['module']} u_{tag} (")
        pins = [f"        .{n} ({n})" for n in inputs]
        pins += [f"        .{p} ({tag}__{p})" for p in sorted(side.used)]
        lines.append(",\n".join(pins))
        lines.append("    );")
        lines.append("")
    for checker, connections in instances:
        lines.append(f"    {checker} u_{checker} (")
        lines.append(",\n".join(f"        .{p} ({s})" for p, s in connections))
        lines.append("    );")
        lines.append("")
    lines.append("    // Twins start equal, registers without reset included")
    lines.append("    always_comb begin")
    lines.append("        if ($initstate) begin")
    for condition in initial:
        lines.append(f"            assume ({condition});")
    lines.append("        end")
    lines.append("    end")
    lines.append("")
    lines.append("    always_comb begin")
    for name, condition in checks:
        lines.append(f"        {name}: assert ({condition});")
    for name, condition in covers:
        lines.append(f"        {name}: cover ({condition});")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.properties, "w") as handle:
        json.dump(properties, handle, indent=1, sort_keys=True)

    moved = sorted(p["register"] for p in properties.values() if p.get("group") == "moved")
    print(f"make_miter: {len(b0_registers)} twin registers, "
          f"{sum(b0_registers[n]['width'] for n in b0_registers)} bits a copy, "
          f"{len(moved)} on a gate that differs from b0's: {', '.join(moved) or 'none'}")
    print(f"make_miter: {len(checks)} assertions, {len(free)} shared read-data inputs")


if __name__ == "__main__":
    main()
