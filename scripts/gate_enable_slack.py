#!/usr/bin/env python3
# ============================================================================
# gate_enable_slack.py : slack of the register-bank gates' enables
# ============================================================================
"""Worst setup and hold slack at the enable pins of the clock gates that
synthesis made, from a sign-off run's timing tables (timing/MODE/CORNER/
sta.tsv), by corner. The gates of the RTL's wrapper (u_cell) are left out."""

import argparse
import os
import sys


def fail(message):
    sys.exit(f"gate_enable_slack: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", help="sign-off output folder of one grade")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "ff_n40C_1v95"])
    args = parser.parse_args()

    for corner in args.corners:
        path = os.path.join(args.signoff_dir, "timing", args.mode, corner, "sta.tsv")
        if not os.path.isfile(path):
            fail(f"no timing table {path}")
        worst = {"setup": None, "hold": None}
        gates = {"setup": set(), "hold": set()}
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6 or fields[2] not in worst:
                continue
            pin = fields[5]
            if not pin.endswith("/GATE") or ".u_cell/" in pin:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: unparsed slack {fields[4]!r}")
            check = fields[2]
            gates[check].add(pin)
            if worst[check] is None or slack < worst[check][0]:
                worst[check] = (slack, pin, fields[6] if len(fields) > 6 else "")
        for check in ("setup", "hold"):
            if worst[check] is None:
                fail(f"no {check} check at a bank gate's enable in {path}")
            slack, pin, start = worst[check]
            print(f"{corner} {check:5s} {len(gates[check]):4d} gates  worst {slack:+.3f} ns at {pin} from {start}")


if __name__ == "__main__":
    main()
