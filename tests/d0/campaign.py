#!/usr/bin/env python3
# ============================================================================
# campaign.py : runs and verdicts of the d0 mutants
# ============================================================================

import argparse
import importlib.util
import json
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Log verdicts of the bench and of the top smoke test as for c1
_spec = importlib.util.spec_from_file_location("c1_campaign", Path(__file__).resolve().parents[1] / "c1" / "campaign.py")
c1 = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(c1)

BENCH = "repair_analyzer_tb"
SMOKE = "top_smoke_tb"
LANES4 = "repair_analyzer_lanes4_tb"
EXECUTABLES = (BENCH, SMOKE, LANES4)
SHARED = "shared"

# Folder of executables of each mutant, from the table
mutant_builds = {}


def read_table(path):
    mutants = {}
    for row in path.read_text().splitlines():
        number, file, line, mutation, build, kind, note = row.split("\t")
        mutants[int(number)] = {"where": f"{file}:{line}", "mutation": mutation, "build": build, "kind": kind,
                                "note": note}
    return mutants


# The bench runs of design.json and of sign-off's extra bench, the top smoke
# test and the four-solver test. Commands name the executable only, and
# each mutant's folder of executables is put in front.
def test_runs(copy):
    runs = [(name, [BENCH, *plusargs.split(), "+period_ns=12"], c1.judge_bench)
            for name, plusargs in bench_runs(copy)]
    runs.append(("top_smoke", [SMOKE], c1.judge_smoke))
    runs.append(("lanes4", [LANES4], judge_lanes4))
    return runs


def bench_runs(copy):
    listed = json.loads((copy / "design.json").read_text())["bench"]["plusargs"]
    with (copy / c1.SETTINGS).open("rb") as handle:
        benches = c1.tomllib.load(handle).get("extra_bench", [])
    listed += [plusargs for bench in benches if bench.get("top") == BENCH for plusargs in bench["plusargs"]]
    runs = []
    for plusargs in listed:
        words = dict(word.lstrip("+").split("=", 1) for word in plusargs.split())
        runs.append((words["test"] + (f"/{words['seed']}" if "seed" in words else ""), plusargs))
    return runs


def judge_lanes4(status, text):
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    errors = [line for line in lines if line.startswith("ERROR ")]
    checks = [line for line in errors if "watchdog expired" not in line]
    last = lines[-1] if lines else ""
    if status == 0 and last == "LANES4 PASS" and not errors:
        return "pass", ""
    if "LANES4 FAIL" in lines and checks:
        return "caught", checks[0]
    if "LANES4 FAIL" in lines and errors:
        return "timeout", "watchdog expired in simulated time"
    return "error", f"exit code {status}, last line {last!r}"


def simulate(copy, binaries, logs, limit_s, mutant, run):
    name, command, judge = run
    folder = binaries / (SHARED if mutant == 0 else mutant_builds[mutant])
    return c1.simulate(copy, logs, limit_s, mutant, (name, [str(folder / command[0]), *command[1:]], judge))


def campaign(copy, binaries, logs, jobs, limit_s, mutants, selected):
    try:
        runs = test_runs(copy)
    except (OSError, ValueError, KeyError) as error:
        print(f"d0-mutants: cannot read the bench runs of {copy}: {error}")
        return 1
    logs.mkdir(parents=True, exist_ok=True)
    begin = time.monotonic()

    # Unmutated copy
    with ThreadPoolExecutor(jobs) as pool:
        base = list(pool.map(lambda run: simulate(copy, binaries, logs, limit_s, 0, run), runs))
    broken = [f"{run[0]} ({result}: {detail})" for run, (result, detail) in zip(runs, base) if result != "pass"]
    if broken:
        print(f"d0-mutants: the unmutated copy fails {len(broken)} of {len(runs)} runs:")
        for line in broken:
            print(f"    {line}")
        return 1
    print(f"d0-mutants: unmutated copy passes {len(runs)} runs in {time.monotonic() - begin:.1f} s")

    # Mutants
    start = time.monotonic()
    pairs = [(number, run) for number in selected for run in runs]
    with ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(lambda pair: simulate(copy, binaries, logs, limit_s, *pair), pairs))
    elapsed = time.monotonic() - start

    # Verdicts
    counts = {"caught": 0, "SURVIVED": 0, "equivalent": 0, "NOT RUN": 0}
    rows = []
    print(f"\n{'No.':>4}  {'Line':<26} {'Mutation':<32} {'Result':<11} Runs that catch it")
    for index, number in enumerate(selected):
        mutant = mutants[number]
        outcome = results[index * len(runs):(index + 1) * len(runs)]
        caught = [run[0] for run, (result, _) in zip(runs, outcome) if result == "caught"]
        timed_out = [(run[0], detail) for run, (result, detail) in zip(runs, outcome) if result == "timeout"]
        errors = [(run[0], detail) for run, (result, detail) in zip(runs, outcome) if result == "error"]
        notes = []
        if errors:
            verdict = "NOT RUN"
            notes += [f"{name} cannot be read: {detail}" for name, detail in errors]
        elif timed_out and mutant["kind"] != "timeout":
            verdict = "NOT RUN"
            notes += [f"{name} timed out ({detail}) and no reason is given" for name, detail in timed_out]
        elif caught or timed_out:
            verdict = "caught"
            caught += [f"{name} (time-out)" for name, _ in timed_out]
            if timed_out:
                notes.append(f"time-out counted as caught: {mutant['note']}")
            if mutant["kind"] == "equivalent":
                verdict = "NOT RUN"
                notes.append("listed as equivalent, yet caught")
        elif mutant["kind"] == "equivalent":
            verdict = "equivalent"
            notes.append(mutant["note"])
        else:
            verdict = "SURVIVED"
        counts[verdict] += 1
        shown = ", ".join(caught[:4]) + (f" and {len(caught) - 4} more" if len(caught) > 4 else "")
        print(f"{number:>4}  {mutant['where']:<26} {mutant['mutation']:<32} {verdict:<11} "
              f"{len(caught)}: {shown or '-'}")
        for note in notes:
            print(f"{'':>6}{note}")
        rows.append("\t".join([str(number), mutant["where"], mutant["mutation"], verdict, ", ".join(caught)]))
    (logs.parent / "results.tsv").write_text("\n".join(rows) + "\n")

    total = time.monotonic() - begin
    print(f"\nd0-mutants: {len(selected)} mutants, {counts['caught']} caught, {counts['SURVIVED']} survived, "
          f"{counts['equivalent']} equivalent, {counts['NOT RUN']} not run")
    print(f"d0-mutants: {len(pairs)} runs on {jobs} threads in {elapsed:.1f} s, {total:.1f} s with the "
          f"unmutated copy")
    return 0 if counts["SURVIVED"] == 0 and counts["NOT RUN"] == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Runs every mutant of the table on every run")
    parser.add_argument("--copy", type=Path, required=True, help="instrumented copy (mutants.py)")
    parser.add_argument("--bin", type=Path, required=True,
                        help="folder with a folder of executables for each build")
    parser.add_argument("--logs", type=Path, required=True, help="folder of the run logs")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("mutant", nargs="*", help="mutant numbers, all when none is given")
    args = parser.parse_args()

    table = args.copy / "mutants.tsv"
    try:
        mutants = read_table(table)
        limit_s = int(json.loads((args.copy / "design.json").read_text())["bench"]["seconds"])
    except (OSError, ValueError, KeyError) as error:
        print(f"d0-mutants: cannot read {table} or the bench settings: {error}")
        return 1
    if not mutants:
        print(f"d0-mutants: {table} holds no mutant")
        return 1
    mutant_builds.update({number: mutant["build"] for number, mutant in mutants.items()})
    for build in sorted({SHARED, *mutant_builds.values()}):
        for file in EXECUTABLES:
            if not (args.bin / build / file).is_file():
                print(f"d0-mutants: no executable {args.bin / build / file}")
                return 1

    selected = sorted(mutants)
    if args.mutant:
        unknown = [word for word in args.mutant if not word.isdigit() or int(word) not in mutants]
        if unknown:
            print(f"d0-mutants: no mutant {', '.join(unknown)} in {table} (1 to {max(mutants)})")
            return 1
        selected = sorted({int(word) for word in args.mutant})
    return campaign(args.copy, args.bin, args.logs, args.jobs, limit_s, mutants, selected)


if __name__ == "__main__":
    sys.exit(main())
