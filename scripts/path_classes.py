#!/usr/bin/env python3
"""Failing setup endpoints by class of path, from endpoint_slack.tcl's report.

Each class is named by where its paths start and end. An endpoint that fits
no class is counted as 'other' and listed, so that none goes unseen. The
script fails on a line that it cannot read, and on an empty or missing
report unless --allow-empty is given (a report that has no endpoint under its
bound is written with no lines).
"""

import argparse
import re
import sys

# (class, start pattern, end pattern), first match wins
CLASSES = [
    ("configuration into the lanes", r"^u_cfg_sync\.", r""),
    ("SRAM port-1 read", r"u_[a-z]+_sram\.u_macro/", r""),
    ("solver loop", r"\.u_solver\.", r"(\.u_solver\.|u_list_sram\.u_macro/)"),
    ("count unit's marks", r"\.u_count\.", r"\.u_count\."),
    ("compressor's decision", r"", r"\.u_compressor\."),
    ("ECC filter", r"", r"\.u_ecc_filter\."),
    ("result unit's capture", r"", r"^u_result\."),
]


def classify(start, end):
    for name, start_re, end_re in CLASSES:
        if re.search(start_re, start) and re.search(end_re, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--allow-empty", action="store_true")
    args = parser.parse_args()

    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"ERROR: {error}")
        return 1
    if not lines and not args.allow_empty:
        print(f"ERROR: {args.report} is empty")
        return 1

    table = {}
    others = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            slack = float(fields[0])
            start, end = fields[1], fields[2]
            if len(fields) != 3:
                raise ValueError
        except (ValueError, IndexError):
            print(f"ERROR: {args.report}:{number}: cannot read '{line}'")
            return 1
        name = classify(start, end)
        entry = table.setdefault(name, {"count": 0, "wns": 0.0, "tns": 0.0, "worst": ""})
        entry["count"] += 1
        entry["tns"] += min(slack, 0.0)
        if entry["count"] == 1 or slack < entry["wns"]:
            entry["wns"] = slack
            entry["worst"] = f"{start} -> {end}"
        if name == "other":
            others.append(line)

    order = [name for name, _, _ in CLASSES] + ["other"]
    print(f"{'class':32s} {'endpoints':>9s} {'wns_ns':>8s} {'tns_ns':>9s}  worst path")
    total = 0
    for name in order:
        if name in table:
            e = table[name]
            total += e["count"]
            print(f"{name:32s} {e['count']:9d} {e['wns']:8.3f} {e['tns']:9.2f}  {e['worst']}")
    print(f"{'all':32s} {total:9d}")
    for line in others:
        print(f"other: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
