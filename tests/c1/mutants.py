#!/usr/bin/env python3
# ============================================================================
# mutants.py : mutants of the c1 RTL lines in a copy
# ============================================================================

import argparse
import shutil
import sys
from pathlib import Path

ID_VALUE = 0x494A0301

SET    = "count_valid & count_last & (span_total != 8'd0) & (span_total <= {5'd0, allowance})"
BIT    = "plane_ecc_used[plane] & ~stream_error"
HEADER = "{4'h1, ecc_bit, error_kind, plane, 4'd0, verdict, 2'd0, spare_count, 4'd0, retire_count}"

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


def set_mutants():
    terms = [
        ("count_valid", "1'b1"),
        ("count_valid", "~count_valid"),
        ("count_last", "1'b1"),
        ("count_last", "~count_last"),
        ("(span_total != 8'd0)", "1'b1"),
        ("(span_total <= {5'd0, allowance})", "1'b1"),
        ("!=", "=="),
        ("<=", "<"),
        ("<=", ">="),
        ("8'd0", "8'd1"),
        ("allowance", "3'd0"),
        ("allowance", "3'd7"),
        ("allowance", "(allowance - 3'd1)"),
        ("{5'd0, allowance}", "{5'd0, allowance} + 8'd1"),
    ]
    mutants = [(swap(SET, old, new), f"set: {old} -> {new}") for old, new in terms]
    for occurrence, place in ((1, "first"), (2, "second"), (3, "third")):
        mutants.append((swap(SET, "&", "|", occurrence), f"set: {place} & -> |"))
    return mutants


# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
# Each site is one expression of a changed line. The instrumented copy puts a
# chain of selects around it, so that +mutant=N picks mutation N and any other
# number leaves the expression as it is. An output connection cannot take an
# expression, so its site connects a new net and drives the old one from it
# at the end of the module.
SITES = [
    {
        "file": "rtl/apb_regs.sv",
        "line": "localparam logic [31:0] ID_VALUE = 32'h494A_0301;",
        "context": "read_value = ID_VALUE;",
        "expression": "ID_VALUE",
        "mutants": [(f"ID_VALUE ^ 32'h{1 << bit:08X}", f"ID bit {bit} flipped (0x{ID_VALUE ^ (1 << bit):08X})")
                    for bit in range(32)],
    },
    {
        "file": "rtl/lane_ecc_filter.sv",
        "line": "ecc_used <= 1'b0;",
        "occurrence": 1,
        "context": "if (!rst_n) begin\n            ecc_used <= 1'b0;",
        "expression": "1'b0",
        "mutants": [("1'b1", "reset value 1'b0 -> 1'b1")],
    },
    {
        "file": "rtl/lane_ecc_filter.sv",
        "line": "end else if (region_clear) begin",
        "occurrence": 3,
        "context": "end else if (region_clear) begin\n            ecc_used",
        "expression": "region_clear",
        "mutants": [("1'b0", "clear: region_clear -> 1'b0"), ("~region_clear", "clear: region_clear -> ~region_clear")],
    },
    {
        "file": "rtl/lane_ecc_filter.sv",
        "line": "ecc_used <= 1'b0;",
        "occurrence": 2,
        "context": "ecc_used <= 1'b0;\n        end else if (count_valid",
        "expression": "1'b0",
        "mutants": [("1'b1", "clear value 1'b0 -> 1'b1")],
    },
    {
        "file": "rtl/lane_ecc_filter.sv",
        "line": f"end else if ({SET}) begin",
        "context": f"end else if ({SET}) begin",
        "expression": SET,
        "mutants": set_mutants(),
    },
    {
        "file": "rtl/lane_ecc_filter.sv",
        "line": "ecc_used <= 1'b1;",
        "context": "ecc_used <= 1'b1;",
        "expression": "1'b1",
        "mutants": [("1'b0", "set value 1'b1 -> 1'b0")],
    },
    {
        "file": "rtl/plane_lane.sv",
        "line": ".ecc_used     (ecc_used)",
        "output": ("ecc_used", "logic mutant_ecc_used;", "mutant_ecc_used"),
        "mutants": [("1'b0", "lane output stuck at 0"), ("1'b1", "lane output stuck at 1"),
                    ("~mutant_ecc_used", "lane output inverted")],
    },
    {
        "file": "rtl/repair_analyzer.sv",
        "line": ".ecc_used        (plane_ecc_used[p])",
        "output": ("plane_ecc_used", "logic [3:0] mutant_plane_ecc_used;", "mutant_plane_ecc_used[p]"),
        "mutants": [("{mutant_plane_ecc_used[2:0], mutant_plane_ecc_used[3]}", "lanes' flags moved up a plane"),
                    ("{mutant_plane_ecc_used[3:1], 1'b0}", "lane 0's flag lost")],
    },
    {
        "file": "rtl/repair_analyzer.sv",
        "line": ".stream_error     (stream_error),",
        "context": ".stream_error     (stream_error),",
        "expression": "(stream_error)",
        "mutants": [("1'b0", "u_result.stream_error <- 1'b0"), ("1'b1", "u_result.stream_error <- 1'b1"),
                    ("error_kind", "u_result.stream_error <- error_kind")],
    },
    {
        "file": "rtl/repair_analyzer.sv",
        "line": ".plane_ecc_used   (plane_ecc_used),",
        "context": ".plane_ecc_used   (plane_ecc_used),",
        "expression": "(plane_ecc_used)",
        "mutants": [("4'h0", "u_result.plane_ecc_used <- 0"), ("4'hF", "u_result.plane_ecc_used <- 4'hF"),
                    ("{plane_ecc_used[0], plane_ecc_used[3:1]}", "u_result.plane_ecc_used <- rotated")],
    },
    {
        "file": "rtl/result_unit.sv",
        "line": f"assign ecc_bit = {BIT};",
        "context": f"assign ecc_bit = {BIT};",
        "expression": BIT,
        "mutants": [
            (swap(BIT, "plane_ecc_used[plane]", "1'b1"), "ecc_bit: flag -> 1'b1"),
            (swap(BIT, "plane_ecc_used[plane]", "1'b0"), "ecc_bit: flag -> 1'b0"),
            (swap(BIT, "plane_ecc_used[plane]", "plane_ecc_used[plane + 2'd1]"), "ecc_bit: next plane's flag"),
            (swap(BIT, "plane_ecc_used[plane]", "(|plane_ecc_used)"), "ecc_bit: any plane's flag"),
            (swap(BIT, "~stream_error", "1'b1"), "ecc_bit: ~stream_error -> 1'b1"),
            (swap(BIT, "~stream_error", "stream_error"), "ecc_bit: ~stream_error -> stream_error"),
            (swap(BIT, "~stream_error", "~error_kind"), "ecc_bit: ~stream_error -> ~error_kind"),
            (swap(BIT, "&", "|"), "ecc_bit: & -> |"),
            (swap(BIT, "&", "^"), "ecc_bit: & -> ^"),
        ],
    },
    {
        "file": "rtl/result_unit.sv",
        "line": f"push_data = {HEADER};",
        "context": f"push_data = {HEADER};",
        "expression": HEADER,
        "mutants": [
            (swap(HEADER, "ecc_bit", "1'b0"), "header: ecc_bit -> 1'b0"),
            (swap(HEADER, "ecc_bit", "1'b1"), "header: ecc_bit -> 1'b1"),
            (swap(HEADER, "ecc_bit", "~ecc_bit"), "header: ecc_bit -> ~ecc_bit"),
            (swap(HEADER, "ecc_bit, error_kind", "error_kind, ecc_bit"), "header: bits 27 and 26 exchanged"),
            (swap(HEADER, "ecc_bit, error_kind", "error_kind | ecc_bit, error_kind"), "header: bit 27 ORed with the error kind"),
        ],
    },
]

# ----------------------------------------------------------------------------
# Reasons
# ----------------------------------------------------------------------------
# A mutant that ends a run in a time-out counts as caught only if it is
# listed here with the reason, which the runner prints. None is listed.
TIMEOUTS = {}

# Equivalent mutants, with the reason. None is listed: the reset value,
# which no map can show, is caught by the flag probe.
EQUIVALENT = {}


def numbered():
    """Every mutant as (number, site, replacement, mutation), from 1."""
    number = 0
    for site in SITES:
        for replacement, mutation in site["mutants"]:
            number += 1
            yield number, site, replacement, mutation


def line_number(text, line, occurrence=1):
    hits = [index + 1 for index, text_line in enumerate(text.split("\n")) if text_line.strip() == line]
    if len(hits) < occurrence:
        raise ValueError(f"{len(hits)} lines read {line!r}")
    return hits[occurrence - 1]


def chain_of(site, expression):
    return "".join(f"(mutant == {number}) ? ({replacement}) : "
                   for number, entry, replacement, _ in numbered() if entry is site) + f"({expression})"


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
        line = line_number(text, site["line"], site.get("occurrence", 1))
        key = (site["file"], mutation)
        note = EQUIVALENT.get(key, TIMEOUTS.get(key, ""))
        kind = "equivalent" if key in EQUIVALENT else "timeout" if key in TIMEOUTS else "-"
        rows.append("\t".join([str(number), site["file"], str(line), mutation, kind, note]))
    (target / "mutants.tsv").write_text("\n".join(rows) + "\n")

    # Selects
    for file in sorted({site["file"] for site in SITES}):
        text = (target / file).read_text()
        if text.count("\n);\n") < 1 or text.count("\nendmodule") != 1:
            raise ValueError(f"{file}: no end of the port list or of the module")
        declarations = ""
        tail = ""
        for site in (site for site in SITES if site["file"] == file):
            if "output" in site:
                driven, declaration, net = site["output"]
                line = site["line"]
                if text.count(line) != 1:
                    raise ValueError(f"{file}: {line!r} is not found exactly once")
                port = line.split("(")[0]
                text = text.replace(line, f"{port}({net})")
                declarations += f"    {declaration}\n"
                whole = declaration.split()[-1].rstrip(";")
                tail += f"    assign {driven} = {chain_of(site, whole)};\n"
                continue
            context, expression = site["context"], site["expression"]
            if text.count(context) != 1 or context.count(expression) != 1:
                raise ValueError(f"{file}: {context!r} is not found exactly once")
            text = text.replace(context, context.replace(expression, f"({chain_of(site, expression)})"))
        text = text.replace("\n);\n", "\n);\n" + SELECT + declarations, 1)
        text = text.replace("\nendmodule", "\n" + tail + "\nendmodule")
        (target / file).write_text(text)
    return len(rows)


def main():
    parser = argparse.ArgumentParser(description="Instrumented copy of the c1 sources")
    parser.add_argument("source", type=Path, help="c1 copy of the sources (eco/c1/apply.sh)")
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
