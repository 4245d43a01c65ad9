#!/usr/bin/env python3
# ============================================================================
# power_table.py : sign-off power by kind, runs side by side
# ============================================================================
"""Power by kind from one or more sign-off reports, one column a run."""

import argparse
import json
import os
import sys

KINDS = [
    ("total", "power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
]


def fail(message):
    sys.exit(f"power_table: {message}")


def read_run(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON: {error}")

    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        fail(f"{path}: no power check")
    figures = power.get("figures", {})
    values = {}
    for _, key in KINDS + [("workload", "workload_ns")]:
        figure = figures.get(key)
        value = figure.get("value") if isinstance(figure, dict) else None
        if not isinstance(value, (int, float)):
            fail(f"{path}: power figure {key} is missing")
        values[key] = float(value)
    name = report.get("name") or os.path.basename(os.path.dirname(os.path.abspath(path)))
    return name, power.get("status", "?"), values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="report.json of a sign-off run")
    parser.add_argument("--label", action="append", default=[],
                        help="column heading, once a report (default: the run's name)")
    parser.add_argument("--csv", help="write the table here too")
    args = parser.parse_args()
    if args.label and len(args.label) != len(args.reports):
        fail("give one --label a report, or none")

    runs = [read_run(path) for path in args.reports]
    labels = args.label or [name for name, _, _ in runs]

    width = max(len(label) for label in labels + ["combinational"]) + 2
    print(f"{'mW':<15}" + "".join(f"{label:>{width}}" for label in labels))
    for kind, key in KINDS:
        print(f"{kind:<15}" + "".join(f"{values[key]:>{width}.3f}" for _, _, values in runs))
    # The configured macro power is in the macro kind but in no component
    print(f"{'kinds sum':<15}" + "".join(f"{sum(v[k] for _, k in KINDS[1:5]):>{width}.3f}"
                                        for _, _, v in runs))
    print(f"{'macro_mw added':<15}" + "".join(f"{v['power_mw'] - sum(v[k] for _, k in KINDS[5:]):>{width}.3f}"
                                             for _, _, v in runs))
    print(f"{'workload us':<15}" + "".join(f"{values['workload_ns'] / 1000:>{width}.3f}"
                                          for _, _, values in runs))
    print(f"{'check':<15}" + "".join(f"{status:>{width}}" for _, status, _ in runs))

    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("kind," + ",".join(labels) + "\n")
            for kind, key in KINDS:
                handle.write(kind + "," + ",".join(f"{v[key]:.6f}" for _, _, v in runs) + "\n")


if __name__ == "__main__":
    main()
