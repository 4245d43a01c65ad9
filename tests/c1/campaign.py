#!/usr/bin/env python3
# ============================================================================
# campaign.py : runs and verdicts of the c1 mutants
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

BENCH = "repair_analyzer_tb"
SMOKE = "top_smoke_tb"
PROBE = "ecc_flag_probe"
PROBE_RUN = "+test=ecc_flag +seed=19"
SETTINGS = Path("signoff") / "common" / "repair_analyzer.toml"
PROBE_LINE = re.compile(r"PROBE core resets (\d+), with an ECC use flag set (\d+), probe errors (\d+)")


def read_table(path):
    mutants = {}
    for row in path.read_text().splitlines():
        number, file, line, mutation, kind, note = row.split("\t")
        mutants[int(number)] = {"where": f"{file}:{line}", "mutation": mutation, "kind": kind, "note": note}
    return mutants


# The runs of design.json, then those of sign-off's extra bench of the same
# testbench, where c1's own run ecc_flag is listed
def bench_runs(copy, binaries):
    listed = json.loads((copy / "design.json").read_text())["bench"]["plusargs"]
    with (copy / SETTINGS).open("rb") as handle:
        benches = tomllib.load(handle).get("extra_bench", [])
    listed += [plusargs for bench in benches if bench.get("top") == BENCH for plusargs in bench["plusargs"]]
    runs = []
    for plusargs in listed:
        words = dict(word.lstrip("+").split("=", 1) for word in plusargs.split())
        name = words["test"] + (f"/{words['seed']}" if "seed" in words else "")
        runs.append((name, [str(binaries / BENCH), *plusargs.split(), "+period_ns=12"], judge_bench))
    runs.append(("top_smoke", [str(binaries / SMOKE)], judge_smoke))
    runs.append(("flag_probe", [str(binaries / PROBE), *PROBE_RUN.split(), "+period_ns=12"], judge_probe))
    return runs


# ----------------------------------------------------------------------------
# Log verdicts
# ----------------------------------------------------------------------------
# A run passes, is caught by a check, ends in a time-out, or cannot be read.
# The testbench's watchdog is a time-out in simulated time, so a run whose
# only error is the watchdog counts as a time-out and not as a check.
def judge_bench(status, text):
    lines = text.splitlines()
    errors = [line for line in lines if line.startswith("ERROR ")]
    checks = [line for line in errors if "watchdog expired" not in line]
    verdicts = [line for line in lines if not line.startswith("- ")]
    last = verdicts[-1] if verdicts else ""
    if status == 0 and last == "BENCH PASS" and not errors and "%Error" not in text:
        return "pass", ""
    if "BENCH FAIL" in text and checks:
        return "caught", checks[0]
    if "BENCH FAIL" in text and errors:
        return "timeout", "watchdog expired in simulated time"
    return "error", f"exit code {status}, last line {last!r}"


# The probe runs ecc_flag with the bench's own checks, and must see a core
# reset that found a flag set and cleared it
def judge_probe(status, text):
    counts = PROBE_LINE.search(text)
    result, detail = judge_bench(status, PROBE_LINE.sub("", text).replace("\n\n", "\n"))
    if result == "error" and not counts:
        return result, detail
    if counts and int(counts.group(3)):
        return "caught", next(line for line in text.splitlines() if line.startswith("ERROR ") and "probe:" in line)
    if result != "pass":
        return result, detail
    if not counts:
        return "error", "no probe line"
    if int(counts.group(2)) == 0:
        return "caught", "no core reset found an ECC use flag set"
    return "pass", ""


def judge_smoke(status, text):
    mismatches = [line for line in text.splitlines() if line.startswith("MISMATCH")]
    if status == 0 and "smoke test PASSED" in text and not mismatches:
        return "pass", ""
    if mismatches:
        return "caught", mismatches[0]
    if "smoke test timed out" in text:
        return "timeout", "watchdog expired in simulated time"
    return "error", f"exit code {status}"


def simulate(copy, logs, limit_s, mutant, run):
    name, command, judge = run
    log = logs / f"m{mutant}.{name.replace('/', '.')}.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run([*command, f"+mutant={mutant}"], cwd=copy, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=limit_s)
        return judge(result.returncode, log.read_text(errors="replace"))
    except subprocess.TimeoutExpired:
        return "timeout", f"no end after {limit_s} s"
    except OSError as error:
        return "error", str(error)


def campaign(copy, binaries, logs, jobs, limit_s, mutants, selected):
    try:
        runs = bench_runs(copy, binaries)
    except (OSError, ValueError, KeyError) as error:
        print(f"c1-mutants: cannot read the bench runs of {copy}: {error}")
        return 1
    logs.mkdir(parents=True, exist_ok=True)
    begin = time.monotonic()

    # Unmutated copy
    with ThreadPoolExecutor(jobs) as pool:
        base = list(pool.map(lambda run: simulate(copy, logs, limit_s, 0, run), runs))
    broken = [f"{run[0]} ({result}: {detail})" for run, (result, detail) in zip(runs, base) if result != "pass"]
    if broken:
        print(f"c1-mutants: the unmutated copy fails {len(broken)} of {len(runs)} runs:")
        for line in broken:
            print(f"    {line}")
        return 1
    print(f"c1-mutants: unmutated copy passes {len(runs)} runs in {time.monotonic() - begin:.1f} s")

    # Mutants
    start = time.monotonic()
    pairs = [(number, run) for number in selected for run in runs]
    with ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(lambda pair: simulate(copy, logs, limit_s, *pair), pairs))
    elapsed = time.monotonic() - start

    # Verdicts
    counts = {"caught": 0, "SURVIVED": 0, "equivalent": 0, "NOT RUN": 0}
    rows = []
    print(f"\n{'No.':>4}  {'Line':<27} {'Mutation':<46} {'Result':<11} Runs that catch it")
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
        print(f"{number:>4}  {mutant['where']:<27} {mutant['mutation']:<46} {verdict:<11} "
              f"{len(caught)}: {', '.join(caught) if caught else '-'}")
        for note in notes:
            print(f"{'':>6}{note}")
        rows.append("\t".join([str(number), mutant["where"], mutant["mutation"], verdict, ", ".join(caught)]))
    (logs.parent / "results.tsv").write_text("\n".join(rows) + "\n")

    total = time.monotonic() - begin
    print(f"\nc1-mutants: {len(selected)} mutants, {counts['caught']} caught, {counts['SURVIVED']} survived, "
          f"{counts['equivalent']} equivalent, {counts['NOT RUN']} not run")
    print(f"c1-mutants: {len(pairs)} runs on {jobs} threads in {elapsed:.1f} s, {total:.1f} s with the "
          f"unmutated copy")
    return 0 if counts["SURVIVED"] == 0 and counts["NOT RUN"] == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Runs every mutant of the table on every run")
    parser.add_argument("--copy", type=Path, required=True, help="instrumented copy (mutants.py)")
    parser.add_argument("--bin", type=Path, required=True, help="folder of the testbench executables")
    parser.add_argument("--logs", type=Path, required=True, help="folder of the run logs")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("mutant", nargs="*", help="mutant numbers, all when none is given")
    args = parser.parse_args()

    table = args.copy / "mutants.tsv"
    try:
        mutants = read_table(table)
        limit_s = int(json.loads((args.copy / "design.json").read_text())["bench"]["seconds"])
    except (OSError, ValueError, KeyError) as error:
        print(f"c1-mutants: cannot read {table} or the bench settings: {error}")
        return 1
    if not mutants:
        print(f"c1-mutants: {table} holds no mutant")
        return 1
    for file in (BENCH, SMOKE, PROBE):
        if not (args.bin / file).is_file():
            print(f"c1-mutants: no executable {args.bin / file}")
            return 1

    selected = sorted(mutants)
    if args.mutant:
        unknown = [word for word in args.mutant if not word.isdigit() or int(word) not in mutants]
        if unknown:
            print(f"c1-mutants: no mutant {', '.join(unknown)} in {table} (1 to {max(mutants)})")
            return 1
        selected = sorted({int(word) for word in args.mutant})
    return campaign(args.copy, args.bin, args.logs, args.jobs, limit_s, mutants, selected)


if __name__ == "__main__":
    sys.exit(main())
