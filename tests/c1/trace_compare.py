#!/usr/bin/env python3
# ============================================================================
# trace_compare.py : c0 and c1 bench traces compared cycle for cycle
# ============================================================================

import argparse
import importlib.util
import re
import sys
import tomllib
from itertools import zip_longest
from pathlib import Path

# Trace reading and bench logs as for b0 against eco1
_spec = importlib.util.spec_from_file_location("b0_compare", Path(__file__).resolve().parents[1] / "b0" / "compare.py")
b0 = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(b0)

TRACE = "bench_trace.txt"
ECC_BIT = 1 << 27
HEADER = 0x1
CASE_LINE = re.compile(r"CASE (\S+)/\d+: ready ")
ID_ADDRESSES = ("000", "001", "002", "003")
SHOWN_DIFFERENCES = 5
SETTINGS = Path("signoff") / "common" / "repair_analyzer.toml"
BENCH_TOP = "repair_analyzer_tb"


def header_word(text):
    return text[0] in "0123456789abcdef" and int(text[0], 16) == HEADER


# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------
# The runs of design.json, then those of sign-off's extra bench of the same
# testbench, where c1's own run ecc_flag is listed. A source tree without the
# sign-off settings stops the check.
def bench_runs(design):
    runs = b0.bench_runs(design)
    settings = Path(design).parent / SETTINGS
    try:
        with settings.open("rb") as handle:
            benches = tomllib.load(handle).get("extra_bench", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SystemExit(f"compare: cannot read the extra bench of {settings}: {error}")
    for bench in benches:
        if bench.get("top") != BENCH_TOP:
            continue
        for plusargs in bench["plusargs"]:
            words = dict(word.lstrip("+").split("=", 1) for word in plusargs.split())
            runs.append((words["test"] + (f".{words['seed']}" if "seed" in words else ""), plusargs))
    if len({name for name, _ in runs}) != len(runs):
        raise SystemExit(f"compare: two bench runs of {design} and {settings} share a name")
    return runs


def list_runs(arguments):
    for name, plusargs in bench_runs(arguments.design):
        print(f"{name}\t{plusargs}")
    return 0


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
# Headers with bit 27 in each c1 case file, which the bench sends once per run
# of the case, rotated or not
def flagged_headers(cases):
    counts = {}
    for path in sorted(Path(cases).glob("*.mem")):
        words = [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]
        first = 24 + words[5]
        counts[path.stem] = sum(1 for data in words[first + 1::2] if data >> 28 == HEADER and data & ECC_BIT)
    return counts


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# Only two differences are allowed. An ID read gives each revision's ID, and
# prdata holds it until the next access. A header word on res_data may carry
# bit 27 in c1, whether it is taken or waits in the port register.
def compare_run(first, second, ids):
    figures = {"clk": 0, "pclk": 0, "words": 0, "reads": 0, "id_reads": 0, "id_held": 0,
               "bit27": 0, "bit27_held": 0}
    differences = []
    id_values = tuple(f"{value:08x}" for value in ids)
    last_was_id_read = False
    problem = None

    try:
        for one, other in zip_longest(b0.read_trace(first), b0.read_trace(second)):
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
                # fail_ready res_valid res_ready res_last res_data
                taken = fields[1:3] == ("1", "1")
                if taken:
                    figures["words"] += 1
                data, other_data = fields[4], other[2][4]
                flagged = False
                if fields[:4] == other[2][:4] and data != other_data and "x" not in data + other_data \
                        and "z" not in data + other_data and header_word(data) and header_word(other_data):
                    flagged = int(data, 16) ^ int(other_data, 16) == ECC_BIT and not int(data, 16) & ECC_BIT
                if flagged:
                    figures["bit27" if taken else "bit27_held"] += 1
                elif fields != other[2]:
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
                id_read = pwrite == "0" and paddr in ID_ADDRESSES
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
    except b0.TraceError as error:
        problem = str(error)

    return figures, differences, problem


# A bench run that only the second revision has
def own_run(folder, label):
    problems = []
    plain = b0.bench_lines(folder, "plain", problems)
    traced = b0.bench_lines(folder, "traced", problems)
    notes = [f"{label} {problem}" for problem in problems]
    if not problems and plain != traced:
        notes.append(f"{label}: the traced bench prints other lines than the bench alone")
    taken = 0
    try:
        for clock, _, fields, _ in b0.read_trace(folder / TRACE):
            if clock == "clk" and fields[1:3] == ("1", "1") and header_word(fields[4]) \
                    and "x" not in fields[4] and int(fields[4], 16) & ECC_BIT:
                taken += 1
    except b0.TraceError as error:
        notes.append(str(error))
    return taken, traced or [], notes


def cases_run(lines):
    return [match.group(1) for match in map(CASE_LINE.match, lines) if match]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def compare(arguments):
    ids = (int(arguments.first_id, 0), int(arguments.second_id, 0))
    runs = bench_runs(arguments.design[0])
    second_runs = bench_runs(arguments.design[1])
    if not runs:
        print("compare: no bench runs listed")
        return 1
    if second_runs[:len(runs)] != runs:
        print("compare: the second revision does not list the first one's bench runs first, unchanged")
        return 1
    extra = second_runs[len(runs):]
    flagged = flagged_headers(arguments.cases)

    first_label, second_label = arguments.labels
    print(f"compare: {first_label} against {second_label}, {len(runs)} runs, "
          f"ID 0x{ids[0]:08x} against 0x{ids[1]:08x}")
    print()
    columns = "{:<18} {:>10} {:>10} {:>7} {:>6} {:>9} {:>8} {:>7} {:>8} {:>12}  {}"
    print(columns.format("run", "clk", "pclk", "words", "reads", "ID reads", "ID held", "bit 27", "27 held",
                         "differences", "result"))
    keys = ("clk", "pclk", "words", "reads", "id_reads", "id_held", "bit27", "bit27_held", "differences")
    totals = dict.fromkeys(keys, 0)
    failed = 0
    with_bit = []

    for name, _ in runs:
        first = Path(arguments.first_runs) / name
        second = Path(arguments.second_runs) / name
        notes = []
        for folder, label in ((first, first_label), (second, second_label)):
            problems = []
            plain = b0.bench_lines(folder, "plain", problems)
            traced = b0.bench_lines(folder, "traced", problems)
            notes += [f"{label} {problem}" for problem in problems]
            if not problems and plain != traced:
                notes.append(f"{label}: the traced bench prints other lines than the bench alone")
        lines = b0.bench_lines(second, "traced", notes) or []
        if not notes and b0.bench_lines(first, "traced", notes) != lines:
            notes.append("the bench prints other lines in the two revisions")
        figures, differences, problem = compare_run(first / TRACE, second / TRACE, ids)
        if problem:
            notes.append(problem)
        elif figures["clk"] == 0 or figures["pclk"] == 0:
            notes.append("no cycle compared on one of the clocks")

        # Bit 27 exactly in the headers that the run's cases flag
        names = cases_run(lines)
        wanted = sum(flagged.get(case, 0) for case in names)
        if not problem and figures["bit27"] != wanted:
            notes.append(f"bit 27 in {figures['bit27']} headers taken, the cases run give {wanted}")
        if figures["bit27"]:
            with_bit.append((name, figures["bit27"], sorted({case for case in names if flagged.get(case)})))

        count = len(notes) + len(differences)
        failed += bool(count)
        figures["differences"] = len(differences)
        print(columns.format(name, *(figures[key] for key in keys), "FAIL" if count else "match"))
        for difference in differences[:SHOWN_DIFFERENCES]:
            print(f"    {difference}")
        if len(differences) > SHOWN_DIFFERENCES:
            print(f"    and {len(differences) - SHOWN_DIFFERENCES} more")
        for note in notes:
            print(f"    {note}")
        for key in totals:
            totals[key] += figures[key]

    print(columns.format("total", *(totals[key] for key in keys), ""))
    print()

    # Runs of the second revision alone, which must pass
    extra_failed = 0
    for name, _ in extra:
        taken, lines, notes = own_run(Path(arguments.second_runs) / name, second_label)
        names = cases_run(lines)
        wanted = sum(flagged.get(case, 0) for case in names)
        if not notes and taken != wanted:
            notes.append(f"bit 27 in {taken} headers taken, the cases run give {wanted}")
        extra_failed += bool(notes)
        print(f"{second_label} alone: {name:<18} {len(names)} cases, bit 27 in {taken} headers  "
              f"{'FAIL' if notes else 'pass'}")
        for note in notes:
            print(f"    {note}")
        if taken:
            with_bit.append((name, taken, sorted({case for case in names if flagged.get(case)})))
    if extra:
        print()

    print("bit 27 = 1:")
    for name, count, cases in with_bit:
        print(f"    {name:<18} {count:>4} headers, cases {', '.join(cases)}")
    if not with_bit:
        print("    in no run")
    print()
    print(f"{len(runs) - failed} passed, {failed} failed; {len(extra) - extra_failed} of {len(extra)} "
          f"{second_label} runs passed")
    return 1 if failed or extra_failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("runs", help="list the bench runs, extra bench included, as name and plusargs")
    listing.add_argument("design")
    listing.set_defaults(action=list_runs)

    comparing = commands.add_parser("compare", help="compare the traces of every run")
    comparing.add_argument("first_runs")
    comparing.add_argument("second_runs")
    comparing.add_argument("--design", nargs=2, required=True, metavar=("FIRST", "SECOND"))
    comparing.add_argument("--cases", required=True, help="case folder of the second revision")
    comparing.add_argument("--labels", nargs=2, default=("c0", "c1"))
    comparing.add_argument("--first-id", default="0x494A0300")
    comparing.add_argument("--second-id", default="0x494A0301")
    comparing.set_defaults(action=compare)

    arguments = parser.parse_args()
    return arguments.action(arguments)


if __name__ == "__main__":
    sys.exit(main())
