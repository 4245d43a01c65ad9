#!/usr/bin/env python3
# ============================================================================
# path_slack.py : worst slack of chosen paths in a sign-off run
# ============================================================================
"""Reads the timing tables of a sign-off output folder (timing/MODE/CORNER/
sta.tsv) and prints, for each mode and corner, the worst setup and hold slack
of the paths whose endpoint or startpoint matches a pattern of each group.
A group is NAME=PATTERN[,PATTERN...], with * as the only wildcard, or
NAME=@FILE with one pattern a line; a group that matches no path in a table
fails the run."""

import argparse
import re
import sys
from pathlib import Path


def compile_patterns(patterns):
    return re.compile("|".join("(?:" + re.escape(p).replace(r"\*", ".*") + ")$" for p in patterns))


def read_paths(table):
    paths = []
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            sys.exit(f"path_slack: unparsed line in {table}: {line}")
        paths.append((fields[2], float(fields[4]), fields[5], fields[6]))
    if not paths:
        sys.exit(f"path_slack: no slack lines in {table}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="sign-off output folder of one grade")
    parser.add_argument("groups", nargs="+", help="NAME=PATTERN[,PATTERN...] or NAME=@FILE")
    args = parser.parse_args()

    groups = []
    for group in args.groups:
        name, _, patterns = group.partition("=")
        if not patterns:
            sys.exit(f"path_slack: group {group} has no pattern")
        if patterns.startswith("@"):
            listed = Path(patterns[1:]).read_text().split()
            if not listed:
                sys.exit(f"path_slack: {patterns[1:]} lists no pattern")
            groups.append((name, listed))
        else:
            groups.append((name, patterns.split(",")))

    tables = sorted(args.folder.glob("timing/*/*/sta.tsv"))
    if not tables:
        sys.exit(f"path_slack: no timing tables in {args.folder}")
    status = 0
    for table in tables:
        mode, corner = table.parts[-3], table.parts[-2]
        paths = read_paths(table)
        for name, patterns in groups:
            matcher = compile_patterns(patterns)
            worst = {}
            for check, slack, endpoint, startpoint in paths:
                if matcher.match(endpoint) or matcher.match(startpoint):
                    if check not in worst or slack < worst[check][0]:
                        worst[check] = (slack, endpoint, startpoint)
            if not worst:
                print(f"{mode:6s} {corner:14s} {name:12s} FAIL no path matches")
                status = 1
                continue
            for check in sorted(worst):
                slack, endpoint, startpoint = worst[check]
                print(f"{mode:6s} {corner:14s} {name:12s} {check:6s} {slack:8.3f}  {startpoint} -> {endpoint}")
    sys.exit(status)


if __name__ == "__main__":
    main()
