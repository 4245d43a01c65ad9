#!/usr/bin/env python3
# ============================================================================
# mutants.py : mutants of the eco1 RTL lines in a copy
# ============================================================================

import argparse
import shutil
import sys
from pathlib import Path

ID_VALUE = 0x494A0101

FAILED = "status_done & ~busy & (status_verdict != 16'h1111)"
STATUS = "{27'd0, failed, status_error_kind, status_stream_error, status_done & ~busy, busy}"
HEADER = "{4'h1, 1'b0, error_kind, plane, 4'd0, verdict, 2'd0, spare_count, 4'd0, retire_count}"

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


def failed_mutants():
    terms = [
        ("status_done", "1'b1"),
        ("status_done", "1'b0"),
        ("status_done", "~status_done"),
        ("~busy", "1'b1"),
        ("~busy", "1'b0"),
        ("~busy", "busy"),
        ("(status_verdict != 16'h1111)", "1'b1"),
        ("(status_verdict != 16'h1111)", "1'b0"),
        ("!=", "=="),
        ("!=", ">"),
        ("!=", "<"),
    ]
    mutants = [(swap(FAILED, old, new), f"{old} -> {new}") for old, new in terms]
    for occurrence, place in ((1, "first"), (2, "second")):
        for operator in ("|", "^"):
            mutants.append((swap(FAILED, "&", operator, occurrence), f"{place} & -> {operator}"))
    for bit in range(16):
        constant = f"16'h{0x1111 ^ (1 << bit):04X}"
        mutants.append((swap(FAILED, "16'h1111", constant), f"16'h1111 bit {bit} flipped ({constant})"))
    return mutants


# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
# Each site is one expression of a changed line. The instrumented copy puts
# a chain of selects around it, so that +mutant=N picks mutation N and any
# other number leaves the expression as it is. The line reported is the
# changed line, which for the ID is its constant and not the read below it.
SITES = [
    {
        "file": "rtl/apb_regs.sv",
        "line": "localparam logic [31:0] ID_VALUE = 32'h494A_0101;",
        "context": "read_value = ID_VALUE;",
        "expression": "ID_VALUE",
        "mutants": [(f"ID_VALUE ^ 32'h{1 << bit:08X}", f"ID bit {bit} flipped (0x{ID_VALUE ^ (1 << bit):08X})")
                    for bit in range(32)],
    },
    {
        "file": "rtl/apb_regs.sv",
        "line": f"assign failed = {FAILED};",
        "context": f"assign failed = {FAILED};",
        "expression": FAILED,
        "mutants": failed_mutants(),
    },
    {
        "file": "rtl/apb_regs.sv",
        "line": f"read_value = {STATUS};",
        "context": f"read_value = {STATUS};",
        "expression": STATUS,
        "mutants": [
            (swap(STATUS, "failed", "1'b0"), "failed -> 1'b0"),
            (swap(STATUS, "failed", "1'b1"), "failed -> 1'b1"),
            (swap(STATUS, "failed", "~failed"), "failed -> ~failed"),
            (swap(STATUS, "27'd0, failed", "26'd0, failed, 1'b0"), "failed in bit 5, bit 4 at 0"),
            (swap(STATUS, "failed, status_error_kind", "status_error_kind, failed"),
             "failed and ERR_KIND exchanged (bits 4 and 3)"),
            (swap(STATUS, "27'd0", "27'd1"), "27'd0 -> 27'd1 (bit 5 set)"),
        ],
    },
    {
        "file": "rtl/result_unit.sv",
        "line": f"push_data = {HEADER};",
        "context": f"push_data = {HEADER};",
        "expression": HEADER,
        "mutants": [
            (swap(HEADER, "error_kind", "1'b0"), "error_kind -> 1'b0"),
            (swap(HEADER, "error_kind", "1'b1"), "error_kind -> 1'b1"),
            (swap(HEADER, "error_kind", "~error_kind"), "error_kind -> ~error_kind"),
            (swap(HEADER, "1'b0, error_kind", "error_kind, 1'b0"), "error_kind in bit 27, bit 26 at 0"),
            (swap(HEADER, "error_kind, plane,", "plane[1], error_kind, plane[0],"),
             "error_kind and plane[1] exchanged (bits 26 and 25)"),
            (swap(HEADER, "1'b0, error_kind", "1'b1, error_kind"), "bit 27 1'b0 -> 1'b1"),
        ],
    },
    {
        "file": "rtl/repair_analyzer.sv",
        "line": ".error_kind       (error_kind),",
        "context": ".error_kind       (error_kind),",
        "expression": "(error_kind)",
        "mutants": [
            ("1'b0", "u_result.error_kind <- 1'b0"),
            ("1'b1", "u_result.error_kind <- 1'b1"),
            ("~error_kind", "u_result.error_kind <- ~error_kind"),
            ("stream_error", "u_result.error_kind <- stream_error"),
        ],
    },
]

# ----------------------------------------------------------------------------
# Reasons
# ----------------------------------------------------------------------------
# A mutant that ends a run in a time-out counts as caught only if it is
# listed here with the reason, which the runner prints. None is listed.
TIMEOUTS = {}

# Equivalent mutants, with the reason. A final verdict is never 0 (SOLVE),
# because a solver reaches DONE with REPAIRED, NO_REPAIR, ABORTED or a
# non-zero verdict of the front end. DONE rises after the result unit has
# taken all four verdicts and falls a cycle before they clear.
EQUIVALENT = {
    ("rtl/apb_regs.sv", "!= -> >"):
        "equivalent, because every verdict is 1 to 6 while DONE reads 1, and on such a "
        "VERDICT > 16'h1111 and != 16'h1111 agree",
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
    for key in {**EQUIVALENT, **TIMEOUTS}:
        if key not in keys:
            raise ValueError(f"no mutant {key} for its listed reason")
    rows = []
    for number, site, replacement, mutation in numbered():
        text = (source / site["file"]).read_text()
        line = line_number(text, site["line"])
        key = (site["file"], mutation)
        note = EQUIVALENT.get(key, TIMEOUTS.get(key, ""))
        kind = "equivalent" if key in EQUIVALENT else "timeout" if key in TIMEOUTS else "-"
        rows.append("\t".join([str(number), site["file"], str(line), mutation, kind, note]))
    (target / "mutants.tsv").write_text("\n".join(rows) + "\n")

    # Selects
    for file in sorted({site["file"] for site in SITES}):
        text = (target / file).read_text()
        if text.count("\n);\n") < 1:
            raise ValueError(f"{file}: no end of the port list")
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
    parser = argparse.ArgumentParser(description="Instrumented copy of the eco1 sources")
    parser.add_argument("source", type=Path, help="eco1 copy of the sources (eco/eco1/apply.sh)")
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
