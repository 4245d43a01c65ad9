#!/usr/bin/env python3
# ============================================================================
# gate_campaign.py : runs and verdicts of the must-repair gate mutants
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

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "b0"))
from campaign import judge_bench, judge_lanes4, judge_smoke  # noqa: E402
from gate_mutants import CHECKS  # noqa: E402

BENCH = "pass_gate_bound"
SMOKE = "top_smoke_tb"
LANES4 = "repair_analyzer_lanes4_tb"
FRONTEND = "plane_lane_tb"

# A failed check must not end the run, so that the testbenches' own checks
# still report. MUTANT_RUN_ARGS raises the simulator's error limit.
RUN_ARGS = os.environ.get("MUTANT_RUN_ARGS", "").split()

CHECK_LINE = re.compile("(" + "|".join(re.escape(prefix) for prefix in CHECKS) + r").*$")
CHECK_LINES_KEPT = 20

# A run whose RTL checks fire in every cycle can write millions of lines and
# outlast the time limit on a loaded machine (mutant 19 on the four-solver
# test), so it is stopped once they have fired this often; the checks that
# fired decide it.
CHECK_LINES_STOP = 100000


def read_table(path):
    mutants = {}
    for row in path.read_text().splitlines():
        number, file, line, mutation, kind, expect, note = row.split("\t")
        mutants[int(number)] = {"where": f"{file}:{line}", "mutation": mutation, "kind": kind,
                                "expect": expect, "note": note}
    return mutants


def judge_frontend(status, lines):
    errors = [line for line in lines if line.startswith("ERROR ")]
    if status == 0 and any(line.startswith("PASS: ") for line in lines) and not errors:
        return "pass", ""
    if errors:
        return "fail", errors[0]
    return "error", f"exit code {status}"


# The front-end test runs one lane on its own, with regions of one block
# that no bench run has. Its stimulus comes from the lane's reference model.
def runs_of(copy, binaries, frontend):
    runs = []
    for plusargs in json.loads((copy / "design.json").read_text())["bench"]["plusargs"]:
        words = dict(word.lstrip("+").split("=", 1) for word in plusargs.split())
        name = words["test"] + (f"/{words['seed']}" if "seed" in words else "")
        runs.append((name, [str(binaries / BENCH), *plusargs.split(), "+period_ns=12"], judge_bench))
    runs.append(("top_smoke", [str(binaries / SMOKE)], judge_smoke))
    runs.append(("lanes4", [str(binaries / LANES4)], judge_lanes4))
    runs.append(("frontend", [str(binaries / FRONTEND), f"+stim={frontend / 'stim.mem'}",
                              f"+expect={frontend / 'expect.mem'}"], judge_frontend))
    return runs


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# The judges of the b0 campaign give the end of a run: pass, fail (a check
# of the testbench), watchdog (the testbench's time-out in simulated time,
# which here counts as a hang and so as a catch) or error. The checks of the
# RTL are read apart from these, by the start of their messages.
def simulate(copy, logs, limit_s, mutant, run):
    name, command, judge = run
    log = logs / f"m{mutant}.{name.replace('/', '.')}.log"
    lines = []
    checks = set()
    count = 0
    try:
        process = subprocess.Popen([*command, *RUN_ARGS, f"+mutant={mutant}"], cwd=copy, text=True,
                                   errors="replace", stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    except OSError as error:
        return {"end": "error", "detail": str(error), "checks": set()}
    expired = threading.Event()
    flooded = False

    def stop():
        expired.set()
        process.kill()

    timer = threading.Timer(limit_s, stop)
    timer.start()
    with process.stdout:
        for line in process.stdout:
            line = line.rstrip("\n")
            hit = CHECK_LINE.search(line)
            if hit:
                count += 1
                checks.add(hit.group(0))
                if count >= CHECK_LINES_STOP and not flooded:
                    flooded = True
                    process.kill()
                if count > CHECK_LINES_KEPT:
                    continue
            lines.append(line)
    status = process.wait()
    timer.cancel()
    if count > CHECK_LINES_KEPT:
        lines.append(f"gate-mutants: {count - CHECK_LINES_KEPT} more lines of the RTL checks left out")
    log.write_text("\n".join(lines) + "\n")

    if flooded:
        return {"end": "stopped", "detail": f"stopped after {CHECK_LINES_STOP} lines of the RTL checks",
                "checks": checks}
    if expired.is_set():
        return {"end": "timeout", "detail": f"no end after {limit_s} s", "checks": checks}
    end, detail = judge(status, lines)
    return {"end": end, "detail": detail, "checks": checks}


# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
def verdict_of(mutant, runs, outcome):
    """Verdict, the checks that fired, the runs whose testbench failed or hung, and notes."""
    unread = [(run[0], result["detail"]) for run, result in zip(runs, outcome)
              if result["end"] in ("error", "timeout")]
    messages = sorted(set().union(*(result["checks"] for result in outcome)))
    bench = [f"{run[0]}" + (" (hang)" if result["end"] == "watchdog" else "")
             for run, result in zip(runs, outcome) if result["end"] in ("fail", "watchdog")]
    notes = []
    if unread:
        return "NOT RUN", messages, bench, [f"{name} cannot be read: {detail}" for name, detail in unread]
    caught = bool(messages or bench)
    if mutant["kind"] == "equivalent":
        if caught:
            return "NOT RUN", messages, bench, ["listed as equivalent, yet caught"]
        return "equivalent", messages, bench, [mutant["note"]]
    if not caught:
        return "SURVIVED", messages, bench, notes
    if mutant["expect"] != "-" and not any(line.startswith(mutant["expect"]) for line in messages):
        return "NO ASSERT", messages, bench, [f"the {CHECKS[mutant['expect']]} must catch this mutant and did not"]
    return "caught", messages, bench, notes


def by_of(messages, bench):
    names = sorted({CHECKS[prefix] for prefix in CHECKS for line in messages if line.startswith(prefix)})
    parts = names + ([f"bench ({len(bench)} runs)"] if bench else [])
    return " + ".join(parts) if parts else "nothing"


def campaign(copy, binaries, frontend, logs, jobs, limit_s, mutants, selected):
    runs = runs_of(copy, binaries, frontend)
    logs.mkdir(parents=True, exist_ok=True)
    begin = time.monotonic()

    # Unmutated copy
    with ThreadPoolExecutor(jobs) as pool:
        base = list(pool.map(lambda run: simulate(copy, logs, limit_s, 0, run), runs))
    broken = [f"{run[0]} ({result['end']}: {result['detail'] or sorted(result['checks'])})"
              for run, result in zip(runs, base) if result["end"] != "pass" or result["checks"]]
    if broken:
        print(f"gate-mutants: the unmutated copy fails {len(broken)} of {len(runs)} runs:")
        for line in broken:
            print(f"    {line}")
        return 1
    print(f"gate-mutants: unmutated copy passes {len(runs)} runs in {time.monotonic() - begin:.1f} s, "
          f"without a check failure")

    # Mutants
    start = time.monotonic()
    pairs = [(number, run) for number in selected for run in runs]
    with ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(lambda pair: simulate(copy, logs, limit_s, *pair), pairs))
    elapsed = time.monotonic() - start

    counts = dict.fromkeys(["caught", "SURVIVED", "equivalent", "NOT RUN", "NO ASSERT"], 0)
    rows = []
    print(f"\n{'No.':>4}  {'Line':<29} {'Mutation':<42} {'Result':<10}  Caught by")
    for index, number in enumerate(selected):
        mutant = mutants[number]
        outcome = results[index * len(runs):(index + 1) * len(runs)]
        verdict, messages, bench, notes = verdict_of(mutant, runs, outcome)
        counts[verdict] += 1
        by = by_of(messages, bench)
        print(f"{number:>4}  {mutant['where']:<29} {mutant['mutation']:<42} {verdict:<10}  {by}")
        for line in messages:
            print(textwrap.fill(line, width=110, initial_indent=" " * 6, subsequent_indent=" " * 8))
        if bench:
            print(textwrap.fill("bench: " + ", ".join(bench), width=110, initial_indent=" " * 6,
                                subsequent_indent=" " * 8))
        for note in notes:
            print(textwrap.fill(note, width=110, initial_indent=" " * 6, subsequent_indent=" " * 8))
        rows.append("\t".join([str(number), mutant["where"], mutant["mutation"], verdict, by,
                               "; ".join(messages), ", ".join(bench)]))
    (logs.parent / "results.tsv").write_text("\n".join(rows) + "\n")

    print(f"\ngate-mutants: {len(selected)} mutants, {counts['caught']} caught, {counts['equivalent']} equivalent, "
          f"{counts['SURVIVED']} survived, {counts['NOT RUN']} not run, {counts['NO ASSERT']} missed by their check")
    print(f"gate-mutants: {len(pairs)} runs on {jobs} threads in {elapsed:.1f} s, "
          f"{time.monotonic() - begin:.1f} s with the unmutated copy")
    failed = counts["SURVIVED"] + counts["NOT RUN"] + counts["NO ASSERT"]
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Runs every gate mutant of the table on every run")
    parser.add_argument("--copy", type=Path, required=True, help="instrumented copy (gate_mutants.py)")
    parser.add_argument("--bin", type=Path, required=True, help="folder of the testbench executables")
    parser.add_argument("--frontend", type=Path, required=True, help="folder of the front-end test's stimulus")
    parser.add_argument("--logs", type=Path, required=True, help="folder of the run logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("mutant", nargs="*", help="mutant numbers, all when none is given")
    args = parser.parse_args()
    args.copy, args.bin, args.logs = args.copy.resolve(), args.bin.resolve(), args.logs.resolve()
    args.frontend = args.frontend.resolve()

    table = args.copy / "mutants.tsv"
    try:
        mutants = read_table(table)
        limit_s = int(json.loads((args.copy / "design.json").read_text())["bench"]["seconds"])
    except (OSError, ValueError, KeyError) as error:
        print(f"gate-mutants: cannot read {table} or the bench settings: {error}")
        return 1
    if not mutants:
        print(f"gate-mutants: {table} holds no mutant")
        return 1
    for file in (BENCH, SMOKE, LANES4, FRONTEND):
        if not (args.bin / file).is_file():
            print(f"gate-mutants: no executable {args.bin / file}")
            return 1
    for file in ("stim.mem", "expect.mem"):
        if not (args.frontend / file).is_file():
            print(f"gate-mutants: no front-end stimulus {args.frontend / file}")
            return 1

    selected = sorted(mutants)
    if args.mutant:
        unknown = [word for word in args.mutant if not word.isdigit() or int(word) not in mutants]
        if unknown:
            print(f"gate-mutants: no mutant {', '.join(unknown)} in {table} (1 to {max(mutants)})")
            return 1
        selected = sorted({int(word) for word in args.mutant})
    return campaign(args.copy, args.bin, args.frontend, args.logs, args.jobs, limit_s, mutants, selected)


if __name__ == "__main__":
    sys.exit(main())
