#!/usr/bin/env python3
# ============================================================================
# compare.py : bench traces of two revisions compared cycle for cycle
# ============================================================================

import argparse
import json
import re
import sys
from itertools import zip_longest
from pathlib import Path

TRACE = "bench_trace.txt"
HEADER = [
    "trace clk fail_ready res_valid res_ready res_last res_data",
    "trace pclk psel penable pwrite paddr pready pslverr prdata",
]
CLK_LINE = re.compile(r"clk (\d+) ([01xz]) ([01xz]) ([01xz]) ([01xz]) ([0-9a-fxz]{8})")
PCLK_LINE = re.compile(r"pclk (\d+) ([01xz]) ([01xz]) ([01xz]) ([0-9a-fxz]{3}) ([01xz]) ([01xz]) ([0-9a-fxz]{8})")
END_LINE = re.compile(r"end clk (\d+) pclk (\d+)")
SHOWN_DIFFERENCES = 5


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------
# Runs are named from their plusargs: "random +seed=17" becomes random.17
def bench_runs(design):
    runs = []
    for plusargs in json.loads(Path(design).read_text())["bench"]["plusargs"]:
        words = dict(word.lstrip("+").split("=", 1) for word in plusargs.split())
        name = words["test"] + (f".{words['seed']}" if "seed" in words else "")
        runs.append((name, plusargs))
    if len({name for name, _ in runs}) != len(runs):
        raise SystemExit(f"compare: two bench runs of {design} share a name")
    return runs


def list_runs(arguments):
    for name, plusargs in bench_runs(arguments.design):
        print(f"{name}\t{plusargs}")
    return 0


# ----------------------------------------------------------------------------
# Bench logs
# ----------------------------------------------------------------------------
# The simulator's own report lines start with a dash. A run that did not
# pass gives a problem line, and its trace is still compared.
def bench_lines(folder, kind, problems):
    log = folder / f"{kind}.log"
    status = folder / f"{kind}.status"
    if not log.is_file() or not status.is_file():
        problems.append(f"{kind} bench: no log or exit status in {folder}")
        return None
    code = status.read_text().strip()
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    last = lines[-1] if lines else ""
    if code != "0" or last != "BENCH PASS" or "%Error" in text or \
            any(line.startswith(("ERROR", "BENCH FAIL")) for line in lines):
        problems.append(f"{kind} bench: exit status {code}, last line {last!r} ({log})")
    return lines


# ----------------------------------------------------------------------------
# Traces
# ----------------------------------------------------------------------------
# Records are (clock, cycle, fields, text). A trace must open with the header,
# number each clock's cycles from 1 without a gap, and close with the end
# line, whose counts match, so a run that stopped early leaves no valid trace.
def read_trace(path):
    if not path.is_file():
        raise TraceError(f"missing trace {path}")
    counts = {"clk": 0, "pclk": 0}
    ended = False
    with open(path) as trace:
        for number, text in enumerate(trace, 1):
            if not text.endswith("\n"):
                raise TraceError(f"{path}:{number}: cut short in line {text!r}")
            text = text[:-1]
            if number <= len(HEADER):
                if text != HEADER[number - 1]:
                    raise TraceError(f"{path}:{number}: not the trace header: {text!r}")
                continue
            if ended:
                raise TraceError(f"{path}:{number}: line after the end line")
            match = CLK_LINE.fullmatch(text) or PCLK_LINE.fullmatch(text)
            if match:
                clock = text.split()[0]
                cycle = int(match.group(1))
                counts[clock] += 1
                if cycle != counts[clock]:
                    raise TraceError(f"{path}:{number}: {clock} cycle {cycle}, expected {counts[clock]}")
                yield clock, cycle, match.groups()[1:], text
                continue
            match = END_LINE.fullmatch(text)
            if not match:
                raise TraceError(f"{path}:{number}: unparsed line {text!r}")
            if (int(match.group(1)), int(match.group(2))) != (counts["clk"], counts["pclk"]):
                raise TraceError(f"{path}:{number}: end line counts differ from the trace's "
                                 f"({counts['clk']} clk, {counts['pclk']} pclk)")
            ended = True
    if not ended:
        raise TraceError(f"{path}: truncated, no end line after {counts['clk']} clk and "
                         f"{counts['pclk']} pclk cycles")


# ----------------------------------------------------------------------------
# Comparison of one run
# ----------------------------------------------------------------------------
# prdata is a register that keeps the last read's data until the next setup
# phase, so the ID difference also shows in the idle cycles after an ID read.
# Those cycles are allowed and counted apart, and only while the last access
# that completed was an ID read with both values as expected.
def compare_run(first, second, ids):
    figures = {"clk": 0, "pclk": 0, "words": 0, "reads": 0, "id_reads": 0, "id_held": 0}
    differences = []
    id_values = tuple(f"{value:08x}" for value in ids)
    last_was_id_read = False
    problem = None

    try:
        for one, other in zip_longest(read_trace(first), read_trace(second)):
            if one is None or other is None:
                present = one or other
                side = "first" if other is None else "second"
                differences.append(f"only the {side} trace goes on, at {present[0]} cycle {present[1]}")
                break
            if one[:2] != other[:2]:
                differences.append(f"traces out of step: {one[3]!r} against {other[3]!r}")
                break

            clock, cycle, fields, text = one
            figures[clock] += 1
            if clock == "clk":
                if fields[1:3] == ("1", "1"):
                    figures["words"] += 1
                if fields != other[2]:
                    differences.append(f"clk {cycle}: {text!r} against {other[3]!r}")
                continue

            # pclk: psel penable pwrite paddr pready pslverr prdata
            if fields[:6] != other[2][:6]:
                differences.append(f"pclk {cycle}: {text!r} against {other[3]!r}")
                continue
            psel, penable, pwrite, paddr, pready, _, prdata = fields
            other_prdata = other[2][6]
            id_data = (prdata, other_prdata) == id_values
            if psel == penable == pready == "1":
                id_read = pwrite == "0" and paddr in ("000", "001", "002", "003")
                last_was_id_read = id_read
                if pwrite == "0":
                    figures["reads"] += 1
                if id_read:
                    figures["id_reads"] += 1
                    if not id_data:
                        differences.append(f"pclk {cycle}: ID read at 0x{paddr} gives 0x{prdata} and "
                                           f"0x{other_prdata}, expected 0x{ids[0]:08x} and 0x{ids[1]:08x}")
                    continue
            if prdata != other_prdata:
                if last_was_id_read and id_data:
                    figures["id_held"] += 1
                else:
                    differences.append(f"pclk {cycle}: {text!r} against {other[3]!r}")
    except TraceError as error:
        problem = str(error)

    return figures, differences, problem


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def compare(arguments):
    ids = (int(arguments.first_id, 0), int(arguments.second_id, 0))
    runs = bench_runs(arguments.design[0])
    if bench_runs(arguments.design[1]) != runs:
        print("compare: the two revisions list different bench runs")
        return 1
    if not runs:
        print("compare: no bench runs listed")
        return 1

    first_label, second_label = arguments.labels
    print(f"compare: {first_label} against {second_label}, {len(runs)} runs, "
          f"ID 0x{ids[0]:08x} against 0x{ids[1]:08x}")
    print()
    columns = "{:<14} {:>10} {:>10} {:>7} {:>6} {:>9} {:>8} {:>12}  {}"
    print(columns.format("run", "clk", "pclk", "words", "reads", "ID reads", "ID held", "differences", "result"))
    totals = dict.fromkeys(("clk", "pclk", "words", "reads", "id_reads", "id_held", "differences"), 0)
    failed = 0

    for name, _ in runs:
        first = Path(arguments.first_runs) / name
        second = Path(arguments.second_runs) / name
        notes = []
        for folder, label in ((first, first_label), (second, second_label)):
            problems = []
            plain = bench_lines(folder, "plain", problems)
            traced = bench_lines(folder, "traced", problems)
            notes += [f"{label} {problem}" for problem in problems]
            if not problems and plain != traced:
                notes.append(f"{label}: the traced bench prints other lines than the bench alone")
        if not notes and bench_lines(first, "traced", notes) != bench_lines(second, "traced", notes):
            notes.append("the bench prints other lines in the two revisions")
        figures, differences, problem = compare_run(first / TRACE, second / TRACE, ids)
        if problem:
            notes.append(problem)
        elif figures["clk"] == 0 or figures["pclk"] == 0:
            notes.append("no cycle compared on one of the clocks")
        count = len(notes) + len(differences)
        failed += bool(count)
        figures["differences"] = len(differences)
        print(columns.format(name, figures["clk"], figures["pclk"], figures["words"], figures["reads"],
                             figures["id_reads"], figures["id_held"], len(differences),
                             "FAIL" if count else "match"))
        for difference in differences[:SHOWN_DIFFERENCES]:
            print(f"    {difference}")
        if len(differences) > SHOWN_DIFFERENCES:
            print(f"    and {len(differences) - SHOWN_DIFFERENCES} more")
        for note in notes:
            print(f"    {note}")
        for key in totals:
            totals[key] += figures[key]

    print(columns.format("total", totals["clk"], totals["pclk"], totals["words"], totals["reads"],
                         totals["id_reads"], totals["id_held"], totals["differences"], ""))
    print()
    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("runs", help="list the bench runs as name and plusargs")
    listing.add_argument("design")
    listing.set_defaults(action=list_runs)

    comparing = commands.add_parser("compare", help="compare the traces of every run")
    comparing.add_argument("first_runs")
    comparing.add_argument("second_runs")
    comparing.add_argument("--design", nargs=2, required=True, metavar=("FIRST", "SECOND"))
    comparing.add_argument("--labels", nargs=2, default=("eco1", "b0"))
    comparing.add_argument("--first-id", default="0x494A0101")
    comparing.add_argument("--second-id", default="0x494A0200")
    comparing.set_defaults(action=compare)

    arguments = parser.parse_args()
    return arguments.action(arguments)


if __name__ == "__main__":
    sys.exit(main())
