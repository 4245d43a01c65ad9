#!/usr/bin/env python3
# ============================================================================
# gate_enable_slack.py : slack of the register-bank gates' enables
# ============================================================================
"""Worst setup and hold slack at the enable pins of the clock gates that
synthesis made, from a sign-off run's timing tables (timing/MODE/CORNER/
sta.tsv), by corner. The gates of the RTL's wrapper (u_cell) are left out,
but for the sub-unit gates (u_repair_gate), which are a class of their own
with --subunit."""

import argparse
import os
import re
import sys

SUBUNIT = re.compile(r"\.u_repair_gate(_banks)?\.u_cell/GATE$")


def fail(message):
    sys.exit(f"gate_enable_slack: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", help="sign-off output folder of one grade")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "ff_n40C_1v95"])
    parser.add_argument("--subunit", action="store_true", help="report the sub-unit gates too")
    args = parser.parse_args()
    classes = ["bank"] + (["sub-unit"] if args.subunit else [])

    for corner in args.corners:
        path = os.path.join(args.signoff_dir, "timing", args.mode, corner, "sta.tsv")
        if not os.path.isfile(path):
            fail(f"no timing table {path}")
        worst = {(kind, check): None for kind in classes for check in ("setup", "hold")}
        gates = {key: set() for key in worst}
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6 or fields[2] not in ("setup", "hold"):
                continue
            pin = fields[5]
            if not pin.endswith("/GATE"):
                continue
            if SUBUNIT.search(pin):
                kind = "sub-unit"
            elif ".u_cell/" in pin:
                continue
            else:
                kind = "bank"
            key = (kind, fields[2])
            if key not in worst:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: unparsed slack {fields[4]!r}")
            gates[key].add(pin)
            if worst[key] is None or slack < worst[key][0]:
                worst[key] = (slack, pin, fields[6] if len(fields) > 6 else "")
        for kind, check in worst:
            if worst[(kind, check)] is None:
                fail(f"no {check} check at a {kind} gate's enable in {path}")
            slack, pin, start = worst[(kind, check)]
            print(f"{corner} {kind:8s} {check:5s} {len(gates[(kind, check)]):4d} gates  "
                  f"worst {slack:+.3f} ns at {pin} from {start}")

if __name__ == "__main__":
    main()
