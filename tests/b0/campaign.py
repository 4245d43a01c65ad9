#!/usr/bin/env python3
# ============================================================================
# campaign.py : runs and verdicts of the b0 mutants
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import textwrap
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

BENCH = "repair_analyzer_tb"
SMOKE = "top_smoke_tb"
LANES4 = "repair_analyzer_lanes4_tb"

# A failed gate check must not end the run, so that the testbench's own
# checks still report. The simulator's run options that raise its error
# limit come from MUTANT_RUN_ARGS.
RUN_ARGS = os.environ.get("MUTANT_RUN_ARGS", "").split()

GATE_CHECK = re.compile(r"(sram_512x32: .*)$")
GATE_LINES_KEPT = 20


def read_table(path):
    mutants = {}
    for row in path.read_text().splitlines():
        number, file, line, mutation, kind, expect, note = row.split("\t")
        mutants[int(number)] = {"where": f"{file}:{line}", "mutation": mutation, "kind": kind,
                                "expect": expect, "note": note}
    return mutants


def runs_of(copy, binaries):
    runs = []
    for plusargs in json.loads((copy / "design.json").read_text())["bench"]["plusargs"]:
        words = dict(word.lstrip("+").split("=", 1) for word in plusargs.split())
        name = words["test"] + (f"/{words['seed']}" if "seed" in words else "")
        runs.append((name, [str(binaries / BENCH), *plusargs.split(), "+period_ns=12"], judge_bench))
    runs.append(("top_smoke", [str(binaries / SMOKE)], judge_smoke))
    runs.append(("lanes4", [str(binaries / LANES4)], judge_lanes4))
    return runs


# ----------------------------------------------------------------------------
# Log verdicts
# ----------------------------------------------------------------------------
# Each judge gives the end of a run (pass, fail, watchdog or error) and the
# first failed check of the testbench. The watchdog is a time-out in
# simulated time and not a check. The gate check is read apart from these.
def judge_bench(status, lines):
    errors = [line for line in lines if line.startswith("ERROR ")]
    checks = [line for line in errors if "watchdog expired" not in line]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    last = verdicts[-1] if verdicts else ""
    if status == 0 and last == "BENCH PASS" and not errors:
        return "pass", ""
    if last.startswith("BENCH FAIL") and checks:
        return "fail", checks[0]
    if last.startswith("BENCH FAIL") and errors:
        return "watchdog", "watchdog expired in simulated time"
    return "error", f"exit code {status}, verdict {last!r}"


def judge_smoke(status, lines):
    mismatches = [line for line in lines if line.startswith("MISMATCH")]
    if status == 0 and "smoke test PASSED" in lines and not mismatches:
        return "pass", ""
    if mismatches and any("smoke test FAILED" in line for line in lines):
        return "fail", mismatches[0]
    if any("smoke test timed out" in line for line in lines):
        return "watchdog", "watchdog expired in simulated time"
    return "error", f"exit code {status}"


def judge_lanes4(status, lines):
    errors = [line for line in lines if line.startswith("ERROR ")]
    checks = [line for line in errors if "watchdog expired" not in line]
    verdicts = [line for line in lines if line.startswith("LANES4 ")]
    last = verdicts[-1] if verdicts else ""
    if status == 0 and last == "LANES4 PASS" and not errors:
        return "pass", ""
    if last == "LANES4 FAIL" and checks:
        return "fail", checks[0]
    if last == "LANES4 FAIL" and errors:
        return "watchdog", "watchdog expired in simulated time"
    return "error", f"exit code {status}, verdict {last!r}"


def simulate(copy, logs, limit_s, mutant, run):
    name, command, judge = run
    log = logs / f"m{mutant}.{name.replace('/', '.')}.log"
    lines = []
    gate = []
    gate_count = 0
    try:
        process = subprocess.Popen([*command, *RUN_ARGS, f"+mutant={mutant}"], cwd=copy, text=True,
                                   errors="replace", stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    except OSError as error:
        return {"end": "error", "detail": str(error), "gate": [], "gate_count": 0}
    expired = threading.Event()

    def stop():
        expired.set()
        process.kill()

    timer = threading.Timer(limit_s, stop)
    timer.start()

    # The gate check can fail in every cycle, so the log keeps its first
    # lines and a count of the rest.
    with process.stdout:
        for line in process.stdout:
            line = line.rstrip("\n")
            hit = GATE_CHECK.search(line)
            if hit:
                gate_count += 1
                if hit.group(1) not in gate:
                    gate.append(hit.group(1))
                if gate_count > GATE_LINES_KEPT:
                    continue
            lines.append(line)
    status = process.wait()
    timer.cancel()
    if gate_count > GATE_LINES_KEPT:
        lines.append(f"campaign: {gate_count - GATE_LINES_KEPT} more lines of the gate check left out")
    log.write_text("\n".join(lines) + "\n")

    if expired.is_set():
        return {"end": "timeout", "detail": f"no end after {limit_s} s", "gate": gate, "gate_count": gate_count}
    end, detail = judge(status, lines)
    return {"end": end, "detail": detail, "gate": gate, "gate_count": gate_count}


def caught_by(result):
    """What a run that ended and was read caught: the gate check, the bench, or both."""
    if result["end"] not in ("pass", "fail", "watchdog"):
        return ""
    gate = result["gate_count"] > 0
    bench = result["end"] == "fail"
    return "both" if gate and bench else "assertion" if gate else "bench" if bench else ""


# ----------------------------------------------------------------------------
# Campaign
# ----------------------------------------------------------------------------
def verdict_of(mutant, runs, outcome):
    """The mutant's verdict, how it was caught, the runs that caught it and notes."""
    caught = [(run[0], caught_by(result)) for run, result in zip(runs, outcome) if caught_by(result)]
    unread = [(run[0], result["detail"]) for run, result in zip(runs, outcome) if result["end"] == "error"]
    timed_out = [(run[0], result["detail"]) for run, result in zip(runs, outcome)
                 if result["end"] == "timeout" or (result["end"] == "watchdog" and not caught_by(result))]
    kinds = {kind for _, kind in caught}
    by = "both" if "both" in kinds or kinds == {"assertion", "bench"} else kinds.pop() if kinds else "-"
    notes = []
    if unread:
        notes += [f"{name} cannot be read: {detail}" for name, detail in unread]
        return "NOT RUN", by, caught, notes
    if timed_out and mutant["kind"] != "timeout":
        notes += [f"{name} timed out ({detail}) and no reason is given" for name, detail in timed_out]
        return "NOT RUN", by, caught, notes
    if timed_out:
        caught += [(f"{name} (time-out)", "bench") for name, _ in timed_out]
        notes.append(f"time-out counted as caught: {mutant['note']}")
        by = "both" if by in ("assertion", "both") else "bench"
    if not caught:
        if mutant["kind"] == "equivalent":
            return "equivalent", by, caught, [mutant["note"]]
        return "SURVIVED", by, caught, notes
    if mutant["kind"] == "equivalent":
        return "NOT RUN", by, caught, notes + ["listed as equivalent, yet caught"]
    if mutant["expect"] == "assertion" and by not in ("assertion", "both"):
        return "NO ASSERT", by, caught, notes + ["the gate assertion must catch this mutant and did not"]
    messages = sorted({line for result in outcome for line in result["gate"]})
    return "caught", by, caught, notes + [f"gate check: {line}" for line in messages]


def campaign(copy, binaries, logs, jobs, limit_s, mutants, selected):
    runs = runs_of(copy, binaries)
    logs.mkdir(parents=True, exist_ok=True)
    begin = time.monotonic()

    # Unmutated copy
    with ThreadPoolExecutor(jobs) as pool:
        base = list(pool.map(lambda run: simulate(copy, logs, limit_s, 0, run), runs))
    broken = [f"{run[0]} ({result['end']}: {result['detail'] or result['gate']})"
              for run, result in zip(runs, base) if result["end"] != "pass" or result["gate_count"]]
    if broken:
        print(f"b0-mutants: the unmutated copy fails {len(broken)} of {len(runs)} runs:")
        for line in broken:
            print(f"    {line}")
        return 1
    print(f"b0-mutants: unmutated copy passes {len(runs)} runs in {time.monotonic() - begin:.1f} s, "
          f"without a gate check failure")

    # Mutants
    start = time.monotonic()
    pairs = [(number, run) for number in selected for run in runs]
    with ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(lambda pair: simulate(copy, logs, limit_s, *pair), pairs))
    elapsed = time.monotonic() - start

    # Verdicts
    counts = dict.fromkeys(["caught", "SURVIVED", "equivalent", "NOT RUN", "NO ASSERT"], 0)
    ways = dict.fromkeys(["assertion", "bench", "both"], 0)
    rows = []
    print(f"\n{'No.':>4}  {'Line':<26} {'Mutation':<46} {'Result':<10} {'Caught by':<9}  Runs")
    for index, number in enumerate(selected):
        mutant = mutants[number]
        outcome = results[index * len(runs):(index + 1) * len(runs)]
        verdict, by, caught, notes = verdict_of(mutant, runs, outcome)
        counts[verdict] += 1
        if verdict == "caught":
            ways[by] += 1
        print(f"{number:>4}  {mutant['where']:<26} {mutant['mutation']:<46} {verdict:<10} {by:<9}  "
              f"{len(caught)} of {len(runs)}")
        if caught:
            listing = ", ".join(f"{name} ({kind})" for name, kind in caught)
            print(textwrap.fill(listing, width=110, initial_indent=" " * 6, subsequent_indent=" " * 6))
        for note in notes:
            print(textwrap.fill(note, width=110, initial_indent=" " * 6, subsequent_indent=" " * 8))
        rows.append("\t".join([str(number), mutant["where"], mutant["mutation"], verdict, by,
                               ", ".join(f"{name} ({kind})" for name, kind in caught)]))
    (logs.parent / "results.tsv").write_text("\n".join(rows) + "\n")

    total = time.monotonic() - begin
    print(f"\nb0-mutants: {len(selected)} mutants, {counts['caught']} caught ({ways['assertion']} by the gate "
          f"assertion alone, {ways['bench']} by the testbenches alone, {ways['both']} by both), "
          f"{counts['equivalent']} equivalent, {counts['SURVIVED']} survived, {counts['NOT RUN']} not run, "
          f"{counts['NO ASSERT']} missed by the assertion")
    print(f"b0-mutants: {len(pairs)} runs on {jobs} threads in {elapsed:.1f} s, {total:.1f} s with the "
          f"unmutated copy")
    failed = counts["SURVIVED"] + counts["NOT RUN"] + counts["NO ASSERT"]
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Runs every mutant of the table on every run")
    parser.add_argument("--copy", type=Path, required=True, help="instrumented copy (mutants.py)")
    parser.add_argument("--bin", type=Path, required=True, help="folder of the testbench executables")
    parser.add_argument("--logs", type=Path, required=True, help="folder of the run logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("mutant", nargs="*", help="mutant numbers, all when none is given")
    args = parser.parse_args()
    args.copy, args.bin, args.logs = args.copy.resolve(), args.bin.resolve(), args.logs.resolve()

    table = args.copy / "mutants.tsv"
    try:
        mutants = read_table(table)
        limit_s = int(json.loads((args.copy / "design.json").read_text())["bench"]["seconds"])
    except (OSError, ValueError, KeyError) as error:
        print(f"b0-mutants: cannot read {table} or the bench settings: {error}")
        return 1
    if not mutants:
        print(f"b0-mutants: {table} holds no mutant")
        return 1
    for file in (BENCH, SMOKE, LANES4):
        if not (args.bin / file).is_file():
            print(f"b0-mutants: no executable {args.bin / file}")
            return 1

    selected = sorted(mutants)
    if args.mutant:
        unknown = [word for word in args.mutant if not word.isdigit() or int(word) not in mutants]
        if unknown:
            print(f"b0-mutants: no mutant {', '.join(unknown)} in {table} (1 to {max(mutants)})")
            return 1
        selected = sorted({int(word) for word in args.mutant})
    return campaign(args.copy, args.bin, args.logs, args.jobs, limit_s, mutants, selected)


if __name__ == "__main__":
    sys.exit(main())
