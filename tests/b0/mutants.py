#!/usr/bin/env python3
# ============================================================================
# mutants.py : mutants of the b0 RTL lines in a copy
# ============================================================================

import argparse
import shutil
import sys
from pathlib import Path

ID_VALUE = 0x494A0200

LIST_CLOCK_ENABLE = "list_write_en | list_rd_active"
LANE0_ACTIVE = "solver_list_rd_active[0] & ~plane3_active"
LANE3_ACTIVE = "solver_list_rd_active[0] & plane3_active"

SELECT = """
    // Mutant select
    int mutant = 0;
    initial void'($value$plusargs("mutant=%d", mutant));
"""


def swap(text, old, new, occurrence=1):
    """text with the given occurrence of old replaced by new."""
    position = -1
    for _ in range(occurrence):
        position = text.find(old, position + 1)
        if position < 0:
            raise ValueError(f"no occurrence {occurrence} of {old!r} in {text!r}")
    return text[:position] + new + text[position + len(old):]


def stuck(name):
    return [("1'b0", f"{name} stuck at 0"), ("1'b1", f"{name} stuck at 1")]


# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
# Each site is one expression of a changed line. The instrumented copy puts
# a chain of selects around it, so that +mutant=N picks mutation N and any
# other number leaves the expression as it is. A site in sram_512x32 acts in
# both SRAMs of every lane, and the direct branch of solver_dispatch is
# built only with LANES = 4 (the top smoke test and the four-solver test).
SITES = [
    {
        "file": "rtl/plane_lane.sv",
        "line": ".p0_clk_en (count_p0_en),",
        "context": ".p0_clk_en (count_p0_en),",
        "expression": "(count_p0_en)",
        "mutants": stuck("count port 0 gate enable"),
    },
    {
        "file": "rtl/sram_512x32.sv",
        "line": ".enable      (p1_en),",
        "context": ".enable      (p1_en),",
        "expression": "(p1_en)",
        "mutants": stuck("count port 1 gate enable"),
    },
    {
        "file": "rtl/plane_lane.sv",
        "line": ".p0_clk_en (list_p0_clk_en),",
        "context": ".p0_clk_en (list_p0_clk_en),",
        "expression": "(list_p0_clk_en)",
        "mutants": stuck("list port 0 gate enable"),
    },
    {
        "file": "rtl/plane_lane.sv",
        "line": f"assign list_p0_clk_en   = {LIST_CLOCK_ENABLE};",
        "context": f"assign list_p0_clk_en   = {LIST_CLOCK_ENABLE};",
        "expression": LIST_CLOCK_ENABLE,
        "mutants": [
            (swap(LIST_CLOCK_ENABLE, "list_write_en", "1'b0"), "list_write_en -> 1'b0"),
            (swap(LIST_CLOCK_ENABLE, "list_write_en", "1'b1"), "list_write_en -> 1'b1"),
            (swap(LIST_CLOCK_ENABLE, "list_write_en", "~list_write_en"), "list_write_en -> ~list_write_en"),
            (swap(LIST_CLOCK_ENABLE, "list_rd_active", "1'b0"), "list_rd_active -> 1'b0"),
            (swap(LIST_CLOCK_ENABLE, "list_rd_active", "1'b1"), "list_rd_active -> 1'b1"),
            (swap(LIST_CLOCK_ENABLE, "list_rd_active", "~list_rd_active"), "list_rd_active -> ~list_rd_active"),
            (swap(LIST_CLOCK_ENABLE, "|", "&"), "| -> &"),
            (swap(LIST_CLOCK_ENABLE, "|", "^"), "| -> ^"),
        ],
    },
    {
        "file": "rtl/lane_solver.sv",
        "line": "assign list_rd_active = searching;",
        "context": "assign list_rd_active = searching;",
        "expression": "searching",
        "mutants": [
            ("1'b0", "list_rd_active <- 1'b0"),
            ("1'b1", "list_rd_active <- 1'b1"),
            ("~searching", "list_rd_active <- ~searching"),
            ("loading", "list_rd_active <- loading"),
        ],
    },
    {
        "file": "rtl/solver_dispatch.sv",
        "line": "assign lane_list_rd_active = solver_list_rd_active;",
        "context": "assign lane_list_rd_active = solver_list_rd_active;",
        "expression": "solver_list_rd_active",
        "mutants": [
            ("4'h0", "direct: all lanes stuck at 0"),
            ("4'hF", "direct: all lanes stuck at 1"),
            *[(f"solver_list_rd_active & 4'h{0xF ^ (1 << lane):X}", f"direct: lane {lane} stuck at 0")
              for lane in range(4)],
            ("{solver_list_rd_active[2:0], solver_list_rd_active[3]}", "direct: lanes rotated by one"),
        ],
    },
    {
        "file": "rtl/solver_dispatch.sv",
        "line": f"assign lane_list_rd_active[0]   = {LANE0_ACTIVE};",
        "context": f"assign lane_list_rd_active[0]   = {LANE0_ACTIVE};",
        "expression": LANE0_ACTIVE,
        "mutants": [
            ("1'b0", "shared: lane 0 stuck at 0"),
            ("1'b1", "shared: lane 0 stuck at 1"),
            (swap(LANE0_ACTIVE, "~plane3_active", "1'b1"), "shared: lane 0 without ~plane3_active"),
            (swap(LANE0_ACTIVE, "~plane3_active", "plane3_active"), "shared: lane 0 ~plane3_active -> plane3_active"),
            (swap(LANE0_ACTIVE, "&", "|"), "shared: lane 0 & -> |"),
            (swap(LANE0_ACTIVE, "[0]", "[1]"), "shared: lane 0 from solver 1"),
        ],
    },
    {
        "file": "rtl/solver_dispatch.sv",
        "line": "assign lane_list_rd_active[2:1] = solver_list_rd_active[2:1];",
        "context": "assign lane_list_rd_active[2:1] = solver_list_rd_active[2:1];",
        "expression": "solver_list_rd_active[2:1]",
        "mutants": [
            ("2'b00", "shared: lanes 1 and 2 stuck at 0"),
            ("2'b11", "shared: lanes 1 and 2 stuck at 1"),
            ("{solver_list_rd_active[2], 1'b0}", "shared: lane 1 stuck at 0"),
            ("{1'b0, solver_list_rd_active[1]}", "shared: lane 2 stuck at 0"),
            ("{solver_list_rd_active[1], solver_list_rd_active[2]}", "shared: lanes 1 and 2 exchanged"),
        ],
    },
    {
        "file": "rtl/solver_dispatch.sv",
        "line": f"assign lane_list_rd_active[3]   = {LANE3_ACTIVE};",
        "context": f"assign lane_list_rd_active[3]   = {LANE3_ACTIVE};",
        "expression": LANE3_ACTIVE,
        "mutants": [
            ("1'b0", "shared: lane 3 stuck at 0"),
            ("1'b1", "shared: lane 3 stuck at 1"),
            (swap(LANE3_ACTIVE, "plane3_active", "1'b1"), "shared: lane 3 without plane3_active"),
            (swap(LANE3_ACTIVE, "plane3_active", "~plane3_active"), "shared: lane 3 plane3_active -> ~plane3_active"),
            (swap(LANE3_ACTIVE, "&", "|"), "shared: lane 3 & -> |"),
            (swap(LANE3_ACTIVE, "[0]", "[1]"), "shared: lane 3 from solver 1"),
        ],
    },
    {
        "file": "rtl/sram_512x32.sv",
        "line": "assign clk1      = 1'b0;",
        "context": "assign clk1      = 1'b0;",
        "expression": "1'b0",
        "mutants": [("clk", "unused port 1 clock pin <- clk")],
    },
    {
        "file": "rtl/sram_512x32.sv",
        "line": "assign p1_select = 1'b0;",
        "context": "assign p1_select = 1'b0;",
        "expression": "1'b0",
        "mutants": [("1'b1", "unused port 1 select <- 1'b1")],
    },
    {
        "file": "rtl/sram_512x32.sv",
        "line": ".csb1   (~p1_select),",
        "context": ".csb1   (~p1_select),",
        "expression": "~p1_select",
        "mutants": [
            ("1'b0", "csb1 stuck at 0"),
            ("1'b1", "csb1 stuck at 1"),
            ("p1_select", "csb1 <- p1_select"),
        ],
    },
    {
        "file": "rtl/sram_512x32.sv",
        "line": "p1_read_pending <= p1_select;",
        "context": "p1_read_pending <= p1_select;",
        "expression": "p1_select",
        "mutants": [
            ("1'b0", "p1_read_pending <- 1'b0"),
            ("1'b1", "p1_read_pending <- 1'b1"),
            ("~p1_select", "p1_read_pending <- ~p1_select"),
        ],
    },
    {
        "file": "rtl/apb_regs.sv",
        "line": "localparam logic [31:0] ID_VALUE = 32'h494A_0200;",
        "context": "read_value = ID_VALUE;",
        "expression": "ID_VALUE",
        "mutants": [(f"ID_VALUE ^ 32'h{1 << bit:08X}", f"ID bit {bit} flipped (0x{ID_VALUE ^ (1 << bit):08X})")
                    for bit in range(32)],
    },
]

# ----------------------------------------------------------------------------
# Reasons
# ----------------------------------------------------------------------------
# The list SRAM's port-0 gate takes a superset of its select (P0_EXACT = 0).
# Any mutant that only widens that superset opens the gate in more cycles
# with csb0 high, in which the macro neither reads nor writes. It costs
# power and breaks no stated property, so it is listed as equivalent.
SUPERSET = ("equivalent, because the list gate only opens in more cycles, all with csb0 high, so it costs power "
            "and breaks no stated property")

EQUIVALENT = {
    ("rtl/plane_lane.sv", "list port 0 gate enable stuck at 1"): SUPERSET,
    ("rtl/plane_lane.sv", "list_write_en -> 1'b1"): SUPERSET,
    ("rtl/plane_lane.sv", "list_rd_active -> 1'b1"): SUPERSET,
    ("rtl/lane_solver.sv", "list_rd_active <- 1'b1"): SUPERSET,
    ("rtl/solver_dispatch.sv", "direct: all lanes stuck at 1"): SUPERSET,
    ("rtl/solver_dispatch.sv", "shared: lane 0 stuck at 1"): SUPERSET,
    ("rtl/solver_dispatch.sv", "shared: lane 0 without ~plane3_active"): SUPERSET,
    ("rtl/solver_dispatch.sv", "shared: lane 0 & -> |"): SUPERSET,
    ("rtl/solver_dispatch.sv", "shared: lanes 1 and 2 stuck at 1"): SUPERSET,
    ("rtl/solver_dispatch.sv", "shared: lane 3 stuck at 1"): SUPERSET,
    ("rtl/solver_dispatch.sv", "shared: lane 3 without plane3_active"): SUPERSET,
    ("rtl/solver_dispatch.sv", "shared: lane 3 & -> |"): SUPERSET,
    ("rtl/plane_lane.sv", "| -> ^"):
        "equivalent, because a lane writes its list only while it streams, before it offers its job, and the "
        "solver searches the list only after taking that job, and the next region starts only after this one "
        "has ended. The two terms are never high together, and on such inputs | and ^ agree",
    ("rtl/sram_512x32.sv", "unused port 1 select <- 1'b1"):
        "equivalent, because the list SRAM's port 1 clock pin is tied low, so the macro never samples csb1, "
        "and the p1_rdata that the pending bit then loads is left unconnected",
    ("rtl/sram_512x32.sv", "csb1 stuck at 0"):
        "equivalent, because the macro samples csb1 only at a rising clk1. Outside test mode the count SRAM's "
        "clk1 rises only after a cycle with p1_en high, when ~p1_select is 0 as well, and the list SRAM's clk1 "
        "never rises. The extra reads of test mode are never loaded, because p1_read_pending follows p1_select",
    ("rtl/sram_512x32.sv", "p1_read_pending <- 1'b1"):
        "equivalent, because outside test mode clk1 rises only in read cycles, so dout1 changes only after a "
        "read and p1_rdata reloads the value it holds. In test mode clk1 runs in every cycle, and the count "
        "stage takes read_data in the cycle after its capture, before a later edge can change dout1",
}

# A mutant that ends a run in a time-out counts as caught only if it is
# listed here with the reason, which the runner prints. None is listed.
TIMEOUTS = {}

# Mutants that the gate assertion itself must catch. The runner fails if one
# of them is caught by the testbenches alone.
ASSERTED = {
    ("rtl/plane_lane.sv", "count port 0 gate enable stuck at 0"),
    ("rtl/plane_lane.sv", "count port 0 gate enable stuck at 1"),
    ("rtl/sram_512x32.sv", "count port 1 gate enable stuck at 1"),
    ("rtl/plane_lane.sv", "list port 0 gate enable stuck at 0"),
    ("rtl/sram_512x32.sv", "unused port 1 clock pin <- clk"),
}


def numbered():
    """Every mutant as (number, site, replacement, mutation), from 1."""
    number = 0
    for site in SITES:
        for replacement, mutation in site["mutants"]:
            number += 1
            yield number, site, replacement, mutation


def line_number(text, line):
    hits = [index + 1 for index, text_line in enumerate(text.split("\n")) if text_line.strip() == line]
    if len(hits) != 1:
        raise ValueError(f"{len(hits)} lines read {line!r}")
    return hits[0]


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
    for key in {**EQUIVALENT, **TIMEOUTS, **dict.fromkeys(ASSERTED)}:
        if key not in keys:
            raise ValueError(f"no mutant {key} for its listed reason")
    rows = []
    for number, site, replacement, mutation in numbered():
        text = (source / site["file"]).read_text()
        line = line_number(text, site["line"])
        key = (site["file"], mutation)
        note = EQUIVALENT.get(key, TIMEOUTS.get(key, ""))
        kind = "equivalent" if key in EQUIVALENT else "timeout" if key in TIMEOUTS else "-"
        expect = "assertion" if key in ASSERTED else "-"
        rows.append("\t".join([str(number), site["file"], str(line), mutation, kind, expect, note]))
    (target / "mutants.tsv").write_text("\n".join(rows) + "\n")

    # Selects
    for file in sorted({site["file"] for site in SITES}):
        text = (target / file).read_text()
        if text.count("\n);\n") != 1:
            raise ValueError(f"{file}: no single end of the port list")
        text = text.replace("\n);\n", "\n);\n" + SELECT, 1)
        for site in (site for site in SITES if site["file"] == file):
            context, expression = site["context"], site["expression"]
            if text.count(context) != 1 or context.count(expression) != 1:
                raise ValueError(f"{file}: {context!r} is not found exactly once")
            chain = "".join(f"(mutant == {number}) ? ({replacement}) : "
                            for number, entry, replacement, _ in numbered() if entry is site)
            text = text.replace(context, context.replace(expression, f"({chain}({expression}))"))
        (target / file).write_text(text)
    return len(rows)


def main():
    parser = argparse.ArgumentParser(description="Instrumented copy of the b0 sources")
    parser.add_argument("source", type=Path, help="b0 copy of the sources (eco/b0/apply.sh)")
    parser.add_argument("target", type=Path, help="folder of the instrumented copy")
    args = parser.parse_args()
    try:
        count = instrument(args.source, args.target)
    except (OSError, ValueError) as error:
        print(f"mutants: {error}", file=sys.stderr)
        return 1
    print(f"mutants: {count} mutants in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
