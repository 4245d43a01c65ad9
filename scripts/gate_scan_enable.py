#!/usr/bin/env python3
# ============================================================================
# gate_scan_enable.py : test enable of inferred clock gates to scan_en
# ============================================================================
"""Connects the test enable (SCE) of every clock gate that synthesis
inferred to the scan_en port. Synthesis ties it low. The gates of the RTL's
clock-gate wrapper (instances named u_cell) keep test_mode."""

import argparse
import re
import sys

GATE_CELL = re.compile(r"^(\s*)(sky130_fd_sc_hd__sdlclkp_\d+)\s+(\\\S+\s|\S+)\s*\($", re.M)
PORT_PIN = re.compile(r"\.SCE\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="scan_en")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if not re.search(r"^\s*input\s+%s\s*;" % re.escape(args.port), text, re.M):
        sys.exit(f"gate_scan_enable: the netlist has no input {args.port}")

    pieces = []
    position = 0
    inferred = 0
    explicit = 0
    for match in GATE_CELL.finditer(text):
        name = match.group(3).strip()
        end = text.find(");", match.end())
        if end < 0:
            sys.exit(f"gate_scan_enable: instance {name} does not end")
        if name.lstrip("\\").endswith(".u_cell"):
            explicit += 1
            continue
        body = text[match.end():end]
        pins = PORT_PIN.findall(body)
        if len(pins) != 1:
            sys.exit(f"gate_scan_enable: instance {name} has {len(pins)} SCE connections")
        pieces.append(text[position:match.end()])
        pieces.append(PORT_PIN.sub(f".SCE({args.port})", body))
        position = end
        inferred += 1
    pieces.append(text[position:])

    if inferred == 0:
        sys.exit("gate_scan_enable: no inferred clock gate found")
    open(args.output, "w").write("".join(pieces))
    print(f"gate_scan_enable: {inferred} inferred gates to {args.port}, {explicit} wrapper gates left")


if __name__ == "__main__":
    main()
