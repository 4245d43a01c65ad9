#!/usr/bin/env python3
# ============================================================================
# eco_splice.py : touched nets and new fill into the start's DEF
# ============================================================================
"""Writes the start's DEF with the nets routed again taken from the routing
session's DEF, new nets added, each tap's pin and wires added to the net
that it branches from, and the fill on the changed layers taken out, to be
made again from the result. Every other line of the start is kept as it
is, so the wires of untouched nets and the fill of other layers stay byte
for byte."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"eco_splice: {message}")


def section(lines, name):
    """Index of the section's header and of its END line."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    if start is None:
        fail(f"no {name} section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}")), None)
    if end is None:
        fail(f"{name} section has no end")
    return start, end


def entries(lines, start, end):
    """Entries of a section as (name, lines), in order."""
    found = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            current = [match.group(1), [line]]
            found.append(current)
        elif current is None:
            fail(f"line outside an entry: {line.rstrip()}")
        else:
            current[1].append(line)
    for name, body in found:
        if not body[-1].rstrip().endswith(";"):
            fail(f"entry {name} does not end with ';'")
    return found


def fill_layer(body):
    match = re.search(r"LAYER (\S+)", body[0])
    if not match:
        fail(f"fill entry without a layer: {body[0].rstrip()}")
    return match.group(1)


def def_name(name):
    """The database's name as the DEF writes it, brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def connections(body):
    """The (INSTANCE PIN) pairs of a net entry, up to its first '+'."""
    head = "".join(body).split("+", 1)[0]
    return re.findall(r"\( (\S+) (\S+) \)", head)


def add_branch(body, extra, wiring):
    """A net entry with more pins and the wires of a branch added."""
    lines = list(body)
    first = lines[0].rstrip("\n")
    pins = "".join(f" ( {inst} {pin} )" for inst, pin in extra)
    if "+" in first:
        head, tail = first.split("+", 1)
        first = f"{head.rstrip()}{pins} +{tail}"
    else:
        first = first + pins
    lines[0] = first + "\n"
    if not wiring:
        fail(f"a branch of {body[0].split()[1]} has no wires")
    last = lines[-1].rstrip()
    if not last.endswith(";"):
        fail(f"entry {body[0].split()[1]} does not end with ';'")
    if not any("ROUTED" in line for line in lines):
        fail(f"net {body[0].split()[1]} had no wires to branch from")
    lines[-1] = last[:-1].rstrip() + "\n"
    for number, line in enumerate(wiring):
        line = line.replace("+ ROUTED", "NEW", 1)
        lines.append(line if number < len(wiring) - 1 else line.rstrip().rstrip(";").rstrip() + " ;\n")
    return lines


SEGMENT = re.compile(r"^\s*(?:\+ ROUTED|NEW) (met\d) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)\s*;?\s*$")


def segments(lines):
    """Straight two-point segments of wiring lines: (layer, x0, y0, x1, y1)."""
    found = []
    for line in lines:
        match = SEGMENT.match(line)
        if match:
            layer, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            found.append((layer, int(x0), int(y0), int(x1), int(y1)))
    return found


def inside(segment, other):
    """A segment that lies on another of the same layer and line."""
    layer, x0, y0, x1, y1 = segment
    o_layer, ox0, oy0, ox1, oy1 = other
    if layer != o_layer:
        return False
    if x0 == x1 == ox0 == ox1:
        return min(oy0, oy1) <= min(y0, y1) and max(y0, y1) <= max(oy0, oy1)
    if y0 == y1 == oy0 == oy1:
        return min(ox0, ox1) <= min(x0, x1) and max(x0, x1) <= max(ox0, ox1)
    return False


def trimmed(wiring, parent):
    """A tap's wiring less the segments that lie on the parent's own: the
    tap's pin was that segment, and the router may run along it."""
    own = segments(parent)
    kept = []
    for line in wiring:
        found = segments([line])
        if found and any(inside(found[0], other) for other in own):
            continue
        kept.append(line)
    return kept


def wiring_of(body):
    """The wiring lines of a net entry, from its first ROUTED on."""
    for number, line in enumerate(body):
        if "+ ROUTED" in line:
            first = "      " + line[line.index("+ ROUTED"):]
            return [first] + body[number + 1:]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("routed")
    parser.add_argument("touched", help="the routing session's list of routed nets and taps")
    parser.add_argument("out")
    parser.add_argument("--layers", nargs="+", required=True, help="layers whose fill is taken out")
    args = parser.parse_args()

    with open(args.start) as handle:
        start = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    whole, taps = [], []
    with open(args.touched) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 2 and words[0] == "net":
                whole.append(def_name(words[1]))
            elif len(words) == 5 and words[0] == "tap":
                taps.append((words[1], def_name(words[2])))
            elif words:
                fail(f"{args.touched}:{number}: unreadable line: {line.strip()}")
    if not whole and not taps:
        fail("nothing was routed")

    # ------------------------------------------------------------------------
    # Nets
    # ------------------------------------------------------------------------
    net_start, net_end = section(start, "NETS")
    start_nets = entries(start, net_start, net_end)
    r_start, r_end = section(routed, "NETS")
    routed_nets = {name: body for name, body in entries(routed, r_start, r_end)}

    for name in whole + [tap for tap, _ in taps]:
        if name not in routed_nets:
            fail(f"net {name} is missing from the routed DEF")
        if not any("ROUTED" in line for line in routed_nets[name]):
            fail(f"net {name} was left without wires")

    branches = {}
    for tap, net in taps:
        pins = [pair for pair in connections(routed_nets[tap]) if pair[0] != "PIN"]
        branches.setdefault(net, []).append((pins, wiring_of(routed_nets[tap])))

    nets = []
    replaced = extended = 0
    known = set()
    for name, body in start_nets:
        known.add(name)
        if name in whole:
            nets.extend(routed_nets[name])
            replaced += 1
        elif name in branches:
            for pins, wiring in branches[name]:
                body = add_branch(body, pins, trimmed(wiring, body))
            nets.extend(body)
            extended += 1
        else:
            nets.extend(body)
    missing = [name for name in branches if name not in known]
    if missing:
        fail(f"tapped nets missing from the start: {missing[:5]}")
    added = [name for name in whole if name not in known]
    for name in added:
        nets.extend(routed_nets[name])
    count = len(start_nets) + len(added)

    # ------------------------------------------------------------------------
    # Fill
    # ------------------------------------------------------------------------
    fill_start, fill_end = section(start, "FILLS")
    kept = [body for _, body in entries(start, fill_start, fill_end) if fill_layer(body) not in args.layers]
    removed = len(entries(start, fill_start, fill_end)) - len(kept)
    fills = [line for body in kept for line in body]

    # ------------------------------------------------------------------------
    # Output, the nets' section last as in the start
    # ------------------------------------------------------------------------
    if not fill_end < net_start:
        fail("FILLS does not come before NETS")
    out = (start[:fill_start] + [f"FILLS {len(kept)} ;\n"] + fills
           + start[fill_end:net_start] + [f"NETS {count} ;\n"] + nets + start[net_end:])
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"eco_splice: {replaced} nets routed again, {len(added)} added, {extended} extended by "
          f"{len(taps)} taps; fill {len(kept)} kept, {removed} removed from {' '.join(args.layers)}")


if __name__ == "__main__":
    main()
