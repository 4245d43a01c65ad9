#!/usr/bin/env python3
# ============================================================================
# break_link.py : netlist copy with one scan link broken
# ============================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chain_list")
parser.add_argument("output")
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--position", type=int, required=True, help="flop index along the chain")
parser.add_argument("--mode", choices=("tie", "swap"), required=True,
                    help="tie the flop's SCD low, or swap it with the next flop's")
args = parser.parse_args()

# Chain members, with the list's escapes taken off
members = {}
chain = None
with open(args.chain_list) as chain_file:
    for line in chain_file:
        if line.startswith("chain "):
            chain = int(line.split()[1])
            members[chain] = []
        elif line.strip():
            members[chain].append(re.sub(r"\\(.)", r"\1", line.strip()))

targets = members[args.chain][args.position:args.position + (2 if args.mode == "swap" else 1)]

# Instance statements of the netlist, which end at the first ");"
text = open(args.netlist).read()
spans = {}
for match in re.finditer(r"^ *sky130_fd_sc_hd__sdf\w+ +\\?(\S+) +\(.*?\);", text, re.M | re.S):
    if match.group(1) in targets:
        scd = re.search(r"\.SCD\(([^()]*)\)", match.group(0))
        spans[match.group(1)] = (match.start(0) + scd.start(1), match.start(0) + scd.end(1))
missing = [name for name in targets if name not in spans]
if missing:
    raise SystemExit(f"not in the netlist: {missing}")

if args.mode == "tie":
    edits = {spans[targets[0]]: "1'b0"}
else:
    first, second = (spans[name] for name in targets)
    edits = {first: text[second[0]:second[1]], second: text[first[0]:first[1]]}

for (begin, end), net in sorted(edits.items(), reverse=True):
    print(f"{text[begin:end].strip()} -> {net.strip()}")
    text = text[:begin] + net + text[end:]
open(args.output, "w").write(text)
