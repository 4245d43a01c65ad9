#!/usr/bin/env python3
# ============================================================================
# gate_mutants.py : mutants of the must-repair clock gate in a copy
# ============================================================================

import argparse
import shutil
import sys
from pathlib import Path

LANE_ENABLE = "start_q | repair_start | repair_request"
PASS_REQUEST = "issuing | read_en | read_wait[0] | read_wait[1] | done"

SELECT = """
    // Mutant select
    int mutant = 0;
    initial void'($value$plusargs("mutant=%d", mutant));
"""

# Names of the checks, by the start of their messages
CHECKS = {
    "lane_must_repair: ": "pass clock check (lane_must_repair)",
    "plane_lane: ": "gate check (plane_lane)",
    "sram_512x32: ": "SRAM gate check (sram_512x32)",
    "pass_gate_bound: ": "shut-cycle bound (pass_gate_bound)",
}


def swap(text, old, new, occurrence=1):
    """text with the given occurrence of old replaced by new."""
    position = -1
    for _ in range(occurrence):
        position = text.find(old, position + 1)
        if position < 0:
            raise ValueError(f"no occurrence {occurrence} of {old!r} in {text!r}")
    return text[:position] + new + text[position + len(old):]


def terms(expression, names, label):
    """Each term of an OR dropped and stuck at 1."""
    mutants = []
    for name in names:
        mutants.append((swap(expression, name, "1'b0"), f"{label}: {name} dropped"))
        mutants.append((swap(expression, name, "1'b1"), f"{label}: {name} stuck at 1"))
    return mutants


# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
# Each site is one expression of a line that the change adds. The context
# must occur exactly once in its file and hold the expression exactly once.
# The instrumented copy puts a chain of selects around the expression, so
# that +mutant=N picks mutation N and any other number leaves it as it is.
# A context that holds another site's context comes first.
SITES = [
    {
        "file": "rtl/plane_lane.sv",
        "context": f"assign repair_clock_enable = {LANE_ENABLE};",
        "expression": LANE_ENABLE,
        "mutants": [
            *terms(LANE_ENABLE, ["start_q", "repair_start", "repair_request"], "gate enable"),
            ("1'b0", "gate enable stuck at 0"),
            ("1'b1", "gate enable stuck at 1"),
            (swap(LANE_ENABLE, "|", "&", 1), "gate enable: first | -> &"),
            (swap(LANE_ENABLE, "|", "&", 2), "gate enable: second | -> &"),
        ],
    },
    {
        "file": "rtl/plane_lane.sv",
        "context": "clock_gate u_repair_gate (\n        .clk         (clk),",
        "expression": "(clk)",
        "mutants": [("lane_clk", "gate clock pin <- lane_clk")],
    },
    {
        "file": "rtl/plane_lane.sv",
        "context": ".enable      (repair_clock_enable),\n        .test_enable (test_mode),",
        "expression": "(test_mode)",
        "mutants": [("1'b0", "gate test enable tied 0"), ("1'b1", "gate test enable tied 1")],
    },
    {
        "file": "rtl/plane_lane.sv",
        "context": ".enable      (repair_clock_enable),",
        "expression": "(repair_clock_enable)",
        "mutants": [("1'b0", "gate enable pin tied 0"), ("1'b1", "gate enable pin tied 1 (gate open)")],
    },
    {
        "file": "rtl/plane_lane.sv",
        "context": ".clk            (repair_clk),",
        "expression": "(repair_clk)",
        "mutants": [
            ("1'b0", "pass clock held low"),
            ("clk", "pass clock <- clk (gate bypassed)"),
            ("lane_clk", "pass clock <- lane_clk (b0's clock)"),
        ],
    },
    {
        "file": "rtl/lane_must_repair.sv",
        "context": f"assign clock_request = {PASS_REQUEST};",
        "expression": PASS_REQUEST,
        "mutants": [
            *terms(PASS_REQUEST, ["issuing", "read_en", "read_wait[0]", "read_wait[1]", "done"], "request"),
            ("1'b0", "request stuck at 0"),
            ("1'b1", "request stuck at 1"),
        ],
    },
    {
        "file": "rtl/lane_must_repair.sv",
        "context": "always_ff @(posedge lane_clk) begin\n        read_addr <=",
        "expression": "lane_clk",
        "mutants": [("clk", "read_addr on the pass clock")],
    },
]

# ----------------------------------------------------------------------------
# Reasons
# ----------------------------------------------------------------------------
EQUIVALENT = {
    ("rtl/plane_lane.sv", "gate clock pin <- lane_clk"):
        "equivalent, because the gate then passes only edges of the lane clock, and the pass asks for its "
        "clock only while the lane is active, when the lane clock runs in every cycle",
    ("rtl/lane_must_repair.sv", "read_addr on the pass clock"):
        "equivalent at every port and SRAM access, because read_addr then misses only the lane clock edge of "
        "region_start after a reset (its b0 twin loads TABLE_BASE there), and the count SRAM takes the "
        "write address until the pass starts, one cycle after the region clear has opened the gate",
}

# Mutants that a named check must catch, whatever the testbenches do
ASSERTED = {
    ("rtl/plane_lane.sv", "gate enable: start_q dropped"): "plane_lane: ",
    ("rtl/plane_lane.sv", "gate enable: repair_start dropped"): "plane_lane: ",
    ("rtl/plane_lane.sv", "gate enable: repair_request dropped"): "plane_lane: ",
    ("rtl/plane_lane.sv", "gate enable stuck at 0"): "plane_lane: ",
    ("rtl/plane_lane.sv", "gate enable: first | -> &"): "plane_lane: ",
    ("rtl/plane_lane.sv", "gate enable: second | -> &"): "plane_lane: ",
    ("rtl/plane_lane.sv", "gate enable pin tied 0"): "plane_lane: ",
    ("rtl/plane_lane.sv", "gate test enable tied 0"): "plane_lane: ",
    ("rtl/lane_must_repair.sv", "request: issuing dropped"): "lane_must_repair: ",
    ("rtl/lane_must_repair.sv", "request: read_en dropped"): "lane_must_repair: ",
    ("rtl/lane_must_repair.sv", "request: read_wait[0] dropped"): "lane_must_repair: ",
    ("rtl/lane_must_repair.sv", "request: read_wait[1] dropped"): "lane_must_repair: ",
    ("rtl/lane_must_repair.sv", "request: done dropped"): "lane_must_repair: ",
    ("rtl/lane_must_repair.sv", "request stuck at 0"): "lane_must_repair: ",
    # Every register of the pass loads only in a cycle with a clock request
    # or the lane's start or region clear, which the pass clock check holds
    # to. An edge in any other cycle reloads the value each register holds,
    # so a gate that opens more often changes no register, and only the bound
    # on its open cycles in the workload sees it.
    ("rtl/plane_lane.sv", "gate enable: start_q stuck at 1"): "pass_gate_bound: ",
    ("rtl/plane_lane.sv", "gate enable: repair_start stuck at 1"): "pass_gate_bound: ",
    ("rtl/plane_lane.sv", "gate enable: repair_request stuck at 1"): "pass_gate_bound: ",
    ("rtl/plane_lane.sv", "gate enable stuck at 1"): "pass_gate_bound: ",
    ("rtl/plane_lane.sv", "gate enable pin tied 1 (gate open)"): "pass_gate_bound: ",
    ("rtl/plane_lane.sv", "gate test enable tied 1"): "pass_gate_bound: ",
    ("rtl/plane_lane.sv", "pass clock <- clk (gate bypassed)"): "pass_gate_bound: ",
    ("rtl/plane_lane.sv", "pass clock <- lane_clk (b0's clock)"): "pass_gate_bound: ",
    ("rtl/lane_must_repair.sv", "request: issuing stuck at 1"): "pass_gate_bound: ",
    ("rtl/lane_must_repair.sv", "request: read_en stuck at 1"): "pass_gate_bound: ",
    ("rtl/lane_must_repair.sv", "request: read_wait[0] stuck at 1"): "pass_gate_bound: ",
    ("rtl/lane_must_repair.sv", "request: read_wait[1] stuck at 1"): "pass_gate_bound: ",
    ("rtl/lane_must_repair.sv", "request: done stuck at 1"): "pass_gate_bound: ",
    ("rtl/lane_must_repair.sv", "request stuck at 1"): "pass_gate_bound: ",
}


def numbered():
    """Every mutant as (number, site, replacement, mutation), from 1."""
    number = 0
    for site in SITES:
        for replacement, mutation in site["mutants"]:
            number += 1
            yield number, site, replacement, mutation


def line_of(text, site):
    """Line number of the site's expression."""
    position = text.find(site["context"])
    position += site["context"].find(site["expression"])
    return text.count("\n", 0, position) + 1


def instrument(source, target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for item in ("rtl", "tb", "tests", "design.json"):
        if (source / item).is_dir():
            shutil.copytree(source / item, target / item)
        else:
            shutil.copy(source / item, target / item)

    # Mutant table
    keys = [(site["file"], mutation) for _, site, _, mutation in numbered()]
    if len(set(keys)) != len(keys):
        raise ValueError("two mutants of one file carry the same name")
    for key in {**EQUIVALENT, **ASSERTED}:
        if key not in keys:
            raise ValueError(f"no mutant {key} for its listed reason or check")
    for key, prefix in ASSERTED.items():
        if prefix not in CHECKS:
            raise ValueError(f"{key}: no check with messages {prefix!r}")
    rows = []
    for number, site, replacement, mutation in numbered():
        text = (source / site["file"]).read_text()
        if text.count(site["context"]) != 1 or site["context"].count(site["expression"]) != 1:
            raise ValueError(f"{site['file']}: {site['context']!r} is not found exactly once")
        key = (site["file"], mutation)
        kind = "equivalent" if key in EQUIVALENT else "-"
        rows.append("\t".join([str(number), site["file"], str(line_of(text, site)), mutation, kind,
                               ASSERTED.get(key, "-"), EQUIVALENT.get(key, "")]))
    (target / "mutants.tsv").write_text("\n".join(rows) + "\n")

    # Selects
    for file in sorted({site["file"] for site in SITES}):
        text = (target / file).read_text()
        if text.count("\n);\n") != 1:
            raise ValueError(f"{file}: no single end of the port list")
        text = text.replace("\n);\n", "\n);\n" + SELECT, 1)
        for site in (site for site in SITES if site["file"] == file):
            context, expression = site["context"], site["expression"]
            if text.count(context) != 1:
                raise ValueError(f"{file}: {context!r} is not found exactly once in the copy")
            chain = "".join(f"(mutant == {number}) ? ({replacement}) : "
                            for number, entry, replacement, _ in numbered() if entry is site)
            text = text.replace(context, context.replace(expression, f"({chain}({expression}))"))
        (target / file).write_text(text)
    return len(rows)


def main():
    parser = argparse.ArgumentParser(description="Instrumented copy of c0's sources with the gate mutants")
    parser.add_argument("source", type=Path, help="c0 sources with the must-repair gate")
    parser.add_argument("target", type=Path, help="folder of the instrumented copy")
    args = parser.parse_args()
    try:
        count = instrument(args.source, args.target)
    except (OSError, ValueError) as error:
        print(f"gate-mutants: {error}", file=sys.stderr)
        return 1
    print(f"gate-mutants: {count} mutants in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
