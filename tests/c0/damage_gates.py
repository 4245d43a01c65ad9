#!/usr/bin/env python3
# ============================================================================
# damage_gates.py : netlist copy with one clock gate damaged
# ============================================================================

import argparse
import re
import sys

DAMAGES = ("inferred-sce", "explicit-sce", "chain", "gate-high")

GATE = re.compile(r"^[ \t]*sky130_fd_sc_hd__sdlclkp_\d+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def fail(message):
    sys.exit(f"damage_gates: {message}")


def pin_span(text, start, end, pin):
    match = re.compile(r"\.%s\s*\(\s*([^()]*?)\s*\)" % pin).search(text, start, end)
    if not match:
        fail(f"no {pin} connection in the gate at offset {start}")
    return match.start(1), match.end(1), match.group(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--damage", choices=DAMAGES, required=True)
parser.add_argument("--gate", help="gate to damage; by default the first of its kind")
parser.add_argument("--behind", help="for chain: the inferred gate whose GCLK clocks the damaged one")
args = parser.parse_args()

text = open(args.netlist).read()

# Gate statements, which end at the first ");"
gates = {}
order = []
for match in GATE.finditer(text):
    name = match.group(1).lstrip("\\")
    end = text.find(");", match.end())
    if end < 0:
        fail(f"the statement of {name} does not end")
    gates[name] = (match.end(), end)
    order.append(name)
explicit = [name for name in order if name.endswith(".u_cell")]
inferred = [name for name in order if not name.endswith(".u_cell")]


def pick(candidates, wanted, kind):
    if wanted is not None:
        if wanted not in candidates:
            fail(f"no {kind} gate {wanted}")
        return wanted
    if not candidates:
        fail(f"no {kind} gate in {args.netlist}")
    return candidates[0]


# ----------------------------------------------------------------------------
# Damages
# ----------------------------------------------------------------------------
if args.damage == "inferred-sce":
    gate = pick(inferred, args.gate, "inferred")
    start, end, old = pin_span(text, *gates[gate], "SCE")
    new = "test_mode"
    print(f"damage_gates: {args.damage}: SCE of {gate} moved from {old} to test_mode")
    print(f"expect: (a) SCE of {gate} comes from port test_mode, not scan_en")
elif args.damage == "explicit-sce":
    gate = pick(explicit, args.gate, "explicit")
    start, end, old = pin_span(text, *gates[gate], "SCE")
    new = "scan_en"
    print(f"damage_gates: {args.damage}: SCE of {gate} moved from {old} to scan_en")
    print(f"expect: (a) SCE of {gate} comes from port scan_en, not test_mode")
elif args.damage == "chain":
    gate = pick(inferred, args.gate, "inferred")
    leader = pick([name for name in inferred if name != gate], args.behind, "inferred")
    new = pin_span(text, *gates[leader], "GCLK")[2]
    start, end, old = pin_span(text, *gates[gate], "CLK")
    print(f"damage_gates: {args.damage}: CLK of {gate} moved from {old} to {new}, the GCLK of {leader}")
    print(f"expect: (b) inferred gate {gate} is chained behind inferred gate {leader}")
else:
    gate = pick(inferred, args.gate, "inferred")
    start, end, old = pin_span(text, *gates[gate], "GATE")
    new = "1'b1"
    print(f"damage_gates: {args.damage}: GATE of {gate} moved from {old} to 1'b1")

if new == old:
    fail(f"{args.damage} changes nothing at {gate}")
with open(args.output, "w") as handle:
    handle.write(text[:start] + new + text[end:])
