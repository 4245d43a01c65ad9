#!/usr/bin/env python3
# ============================================================================
# mutants.py : mutants of the d0 RTL lines in a copy
# ============================================================================

import argparse
import shutil
import sys
from pathlib import Path

ID_VALUE = 0x494A0400
C1_ID_VALUE = 0x494A0301

SELECT = """
    // Mutant select
    int mutant = 0;
    initial void'($value$plusargs("mutant=%d", mutant));
"""

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
# A site with an expression is instrumented as for c1: a chain of selects
# around it, so that +mutant=N picks mutation N in one shared build. A
# parameter default is fixed at elaboration, so each of its mutations is a
# build of its own, a variant of the copy with the default rewritten.
SITES = [
    {
        "file": "rtl/apb_regs.sv",
        "line": "localparam logic [31:0] ID_VALUE = 32'h494A_0400;",
        "context": "read_value = ID_VALUE;",
        "expression": "ID_VALUE",
        "mutants": [(f"ID_VALUE ^ 32'h{1 << bit:08X}", f"ID bit {bit} flipped (0x{ID_VALUE ^ (1 << bit):08X})")
                    for bit in range(32)] + [("32'h494A_0301", f"ID of c1 (0x{C1_ID_VALUE:08X})")],
    },
    {
        "file": "rtl/repair_analyzer.sv",
        "line": "parameter int LANES = 4",
        "parameter": "LANES",
        "mutants": [("3", "LANES default 4 -> 3"), ("2", "LANES default 4 -> 2"), ("5", "LANES default 4 -> 5")],
    },
]

# ----------------------------------------------------------------------------
# Reasons
# ----------------------------------------------------------------------------
# A mutant that ends a run in a time-out counts as caught only if it is
# listed here with the reason, which the runner prints.
TIMEOUTS = {
    ("rtl/repair_analyzer.sv", "LANES default 4 -> 2"):
        "two solvers leave plane 2 without one, so its map never comes. The progress limit of "
        "nodes_long allows for the long search of plane 0, and the watchdog ends the run first.",
}

# Equivalent mutants, with the reason. None is listed: three solvers give
# the same words as four but not in the same time, so that mutant is not
# equivalent even where no check sees the difference.
EQUIVALENT = {}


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


def chain_of(site, expression):
    return "".join(f"(mutant == {number}) ? ({replacement}) : "
                   for number, entry, replacement, _ in numbered() if entry is site) + f"({expression})"


def variant_name(site, replacement):
    return f"{site['parameter'].lower()}_{replacement}"


def instrument(source, target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for item in ("rtl", "tb", "tests", "design.json", "signoff"):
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
        build = variant_name(site, replacement) if "parameter" in site else "shared"
        rows.append("\t".join([str(number), site["file"], str(line), mutation, build, kind, note]))
    (target / "mutants.tsv").write_text("\n".join(rows) + "\n")

    # Selects
    for file in sorted({site["file"] for site in SITES if "expression" in site}):
        text = (target / file).read_text()
        if text.count("\n);\n") < 1:
            raise ValueError(f"{file}: no end of the port list")
        for site in (site for site in SITES if site["file"] == file and "expression" in site):
            context, expression = site["context"], site["expression"]
            if text.count(context) != 1 or context.count(expression) != 1:
                raise ValueError(f"{file}: {context!r} is not found exactly once")
            text = text.replace(context, context.replace(expression, f"({chain_of(site, expression)})"))
        text = text.replace("\n);\n", "\n);\n" + SELECT, 1)
        (target / file).write_text(text)

    # Variants, each with the instrumented RTL and one parameter default
    # rewritten
    variants = target / "variants"
    for _, site, replacement, _ in numbered():
        if "parameter" not in site:
            continue
        folder = variants / variant_name(site, replacement)
        shutil.copytree(target / "rtl", folder / "rtl")
        text = (folder / site["file"]).read_text()
        if text.count(site["line"]) != 1:
            raise ValueError(f"{site['file']}: {site['line']!r} is not found exactly once")
        mutated = site["line"].rsplit("= ", 1)[0] + f"= {replacement}"
        (folder / site["file"]).write_text(text.replace(site["line"], mutated))
    return len(rows)


def main():
    parser = argparse.ArgumentParser(description="Instrumented copy of the d0 sources")
    parser.add_argument("source", type=Path, help="d0 copy of the sources (eco/d0/apply.sh)")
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
