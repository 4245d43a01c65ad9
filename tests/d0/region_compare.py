#!/usr/bin/env python3
# ============================================================================
# region_compare.py : c1 and d0 bench traces compared region by region
# ============================================================================

import argparse
import importlib.util
import re
import sys
from pathlib import Path

# Run lists and bench logs as for c1 against c0
_spec = importlib.util.spec_from_file_location("c1_compare", Path(__file__).resolve().parents[1] / "c1" / "trace_compare.py")
c1 = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(c1)
b0 = c1.b0

TRACE = "region_trace.txt"
HEADER = [
    "trace clk rst_n test_mode fail_valid fail_ready res_valid res_ready res_last res_data",
    "trace pclk presetn psel penable pwrite paddr pwdata pready pslverr prdata",
]
BIT = "[01xzXZ]"
HEX = "[0-9a-fxzXZ]"
CLK_LINE = re.compile(rf"clk (\d+) ({BIT}) ({BIT}) ({BIT}) ({BIT}) ({BIT}) ({BIT}) ({BIT}) ({HEX}{{8}})")
PCLK_LINE = re.compile(rf"pclk (\d+) ({BIT}) ({BIT}) ({BIT}) ({BIT}) ({HEX}{{3}}) ({HEX}{{8}}) ({BIT}) ({BIT}) ({HEX}{{8}})")
END_LINE = re.compile(r"end clk (\d+) pclk (\d+)")
VERDICT_LINE = re.compile(r"BENCH (PASS)$|BENCH (FAIL): (\d+) check\(s\) failed in run \S+$")
CASE_NAME = re.compile(r"CASE (\S+?):? ")

# Maps of a region, word addresses of three registers
MAPS    = 4
CTRL    = 0x1
STATUS  = 0x8
ID_WORD = 0x0

SHOWN_DIFFERENCES = 5


def word_address(text):
    return int(text, 16) >> 2 if re.fullmatch("[0-9a-f]+", text) else None


def bit_zero_set(text):
    return text[-1] in "0123456789abcdef" and bool(int(text[-1], 16) & 1)


def bit_zero_clear(text):
    return text[-1] in "0123456789abcdef" and not int(text[-1], 16) & 1


# ----------------------------------------------------------------------------
# Traces
# ----------------------------------------------------------------------------
# Records are (clock, cycle, fields). The trace must open with its header,
# number each clock's cycles from 1 without a gap and close with an end line
# whose counts match.
def read_trace(path):
    if not path.is_file():
        raise b0.TraceError(f"missing trace {path}")
    counts = {"clk": 0, "pclk": 0}
    ended = False
    with open(path) as trace:
        for number, text in enumerate(trace, 1):
            if not text.endswith("\n"):
                raise b0.TraceError(f"{path}:{number}: cut short in line {text!r}")
            text = text[:-1]
            if number <= len(HEADER):
                if text != HEADER[number - 1]:
                    raise b0.TraceError(f"{path}:{number}: not the trace header: {text!r}")
                continue
            if ended:
                raise b0.TraceError(f"{path}:{number}: line after the end line")
            match = CLK_LINE.fullmatch(text) or PCLK_LINE.fullmatch(text)
            if match:
                clock = text.split()[0]
                cycle = int(match.group(1))
                counts[clock] += 1
                if cycle != counts[clock]:
                    raise b0.TraceError(f"{path}:{number}: {clock} cycle {cycle}, expected {counts[clock]}")
                yield clock, cycle, match.groups()[1:]
                continue
            match = END_LINE.fullmatch(text)
            if not match:
                raise b0.TraceError(f"{path}:{number}: unparsed line {text!r}")
            if (int(match.group(1)), int(match.group(2))) != (counts["clk"], counts["pclk"]):
                raise b0.TraceError(f"{path}:{number}: end line counts differ from the trace's")
            ended = True
    if not ended:
        raise b0.TraceError(f"{path}: truncated, no end line after {counts['clk']} clk and "
                            f"{counts['pclk']} pclk cycles")


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# A region opens with a START, a completed CTRL write with bit 0 set and no
# PSLVERR, and lasts until the next START. Region 0 is everything before the
# first START. A region is complete once the last words of all four maps
# have been taken, and cut when rst_n falls outside test mode before that.
# Its cycles are counted from the first rise of fail_ready, and each counted
# cycle records the bench's inputs: fail_valid, res_ready and the core reset.
#
# The accesses compared at the end of a complete region run from the first
# STATUS read with BUSY low after its last word to the next START. The polls
# before that read and the reads made while the region runs depend on when
# its maps leave. A region with a core reset has no accesses compared,
# because the bench's steps after a reset follow the reset and not the
# region. Region 0 has every access compared.
class Region:
    def __init__(self, index, cycle):
        self.index = index
        self.start = cycle
        self.words = []
        self.word_cycles = []
        self.inputs = []
        self.rise = False
        self.maps = 0
        self.complete = index == 0
        self.cut = False
        self.resets = 0
        self.accesses = []
        self.id_reads = []
        self.settle = 0 if index == 0 else None

    def end_accesses(self):
        if self.index and (self.resets or self.settle is None):
            return []
        return self.accesses[self.settle:]


# A trace that cannot be read to its end still gives the regions before the
# fault, so that a run that stopped early shows where the words parted.
def regions_of(path):
    regions = [Region(0, 0)]
    try:
        read_regions(path, regions)
    except b0.TraceError as error:
        return regions, str(error)
    return regions, None


def read_regions(path, regions):
    in_reset = False
    for clock, cycle, fields in read_trace(path):
        region = regions[-1]
        if clock == "clk":
            rst_n, test_mode, fail_valid, fail_ready, res_valid, res_ready, res_last, res_data = fields
            asserted = rst_n != "1" and test_mode != "1"
            if asserted and not in_reset:
                region.resets += 1
                if not region.complete:
                    region.cut = True
            in_reset = asserted
            region.rise |= fail_ready == "1" and not asserted
            if region.rise:
                region.inputs.append(fail_valid + res_ready + ("1" if asserted else "0"))
            if not asserted and res_valid == "1" and res_ready == "1":
                region.words.append((res_data, res_last))
                region.word_cycles.append(len(region.inputs) - 1)
                if res_last == "1":
                    region.maps += 1
                    if region.maps == MAPS and not region.cut:
                        region.complete = True
            continue

        _, psel, penable, pwrite, paddr, pwdata, pready, pslverr, prdata = fields
        if not psel == penable == pready == "1":
            continue
        address = word_address(paddr)
        if pwrite == "1":
            if address == CTRL and pslverr == "0" and bit_zero_set(pwdata):
                regions.append(Region(len(regions), cycle))
            else:
                region.accesses.append(("write", paddr, pwdata, pslverr))
            continue
        if region.settle is None and region.complete and address == STATUS and pslverr == "0" \
                and bit_zero_clear(prdata):
            region.settle = len(region.accesses)
        region.accesses.append(("read", paddr, prdata, pslverr))
        if address == ID_WORD:
            region.id_reads.append((prdata, pslverr))


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# Every ID read must give the revision's ID. Every word that both revisions
# sent in a region must agree, in order. A complete region must have the
# same words in both, and the same accesses at its end, ID reads aside. A cut region may end with
# more words in either: after the first region whose maps left sooner in d0,
# the bench's random gaps and back-pressure, drawn in every cycle, meet the
# two revisions' regions in other cycles.
#
# While the two have seen the same inputs in every counted cycle, d0 must
# have sent each of c1's words no later than c1. Its solvers 0 to 2 serve
# planes 0 to 2 as in c1 and its solver 3 starts plane 3 when the plane's job
# is ready, where c1 waits until map 0 has been taken as well. The searches
# are the same, so no map can leave later. A cut region with the same inputs
# up to the reset therefore has all of c1's words in d0, and possibly more.
def compare_regions(first, second, ids, labels):
    figures = {"regions": 0, "cut": 0, "words": 0, "reads": 0, "id_reads": 0, "sooner": 0}
    differences = []
    id_values = tuple(f"{value:08x}" for value in ids)
    if len(first) != len(second):
        differences.append(f"{len(first) - 1} regions against {len(second) - 1}")

    for one, other in zip(first, second):
        where = f"region {one.index}" + (f" (START at pclk {one.start} and {other.start})" if one.index else "")
        figures["regions"] += one.index > 0
        figures["id_reads"] += len(one.id_reads)
        for region, label, value in zip((one, other), labels, id_values):
            wrong = [data for data, pslverr in region.id_reads if (data, pslverr) != (value, "0")]
            if wrong:
                differences.append(f"{where}: {label} reads ID 0x{wrong[0]}, expected 0x{value}")
            if not (region.complete or region.cut):
                differences.append(f"{where}: the {label} trace ends with the region neither complete nor cut")
            elif region.index and not region.resets and region.settle is None:
                differences.append(f"{where}: no STATUS read with BUSY low after {label}'s last word")

        # Words
        figures["words"] += len(one.words)
        figures["cut"] += one.cut or other.cut
        difference = word_difference(one.words, other.words)
        if difference:
            differences.append(f"{where}: {difference}")
        elif one.complete and other.complete and len(one.words) != len(other.words):
            differences.append(f"{where}: {len(one.words)} words against {len(other.words)}")
        same = next((cycle for cycle, pair in enumerate(zip(one.inputs, other.inputs)) if pair[0] != pair[1]),
                    min(len(one.inputs), len(other.inputs)))
        for number, cycle in enumerate(one.word_cycles):
            if 0 <= cycle < same and (number >= len(other.words) or other.word_cycles[number] > cycle):
                later = f"in cycle {other.word_cycles[number]}" if number < len(other.words) else "not at all"
                differences.append(f"{where}: {labels[1]} sent word {number} {later}, {labels[0]} in cycle "
                                   f"{cycle} with the same inputs")
                break
        if one.complete and other.complete and one.words and other.words \
                and other.word_cycles[-1] < one.word_cycles[-1]:
            figures["sooner"] += 1

        # Accesses at the end
        ends, other_ends = one.end_accesses(), other.end_accesses()
        if len(ends) != len(other_ends):
            differences.append(f"{where}: {len(ends)} accesses at the end against {len(other_ends)}")
        for number, (access, other_access) in enumerate(zip(ends, other_ends)):
            kind, paddr, data, pslverr = access
            if access[:2] == other_access[:2] and kind == "read" and word_address(paddr) == ID_WORD:
                continue
            figures["reads"] += kind == "read"
            if access != other_access:
                differences.append(f"{where}: access {number} at the end: {' '.join(access)} against "
                                   f"{' '.join(other_access)}")
    return figures, differences


# The first word that differs where both sides sent one, if any
def word_difference(words, other_words):
    for number, (word, other_word) in enumerate(zip(words, other_words)):
        if word != other_word:
            return f"word {number} is 0x{word[0]} last {word[1]} against 0x{other_word[0]} last {other_word[1]}"
    return None


# Verdict line and the number of failed checks
def bench_verdict(lines):
    for line in reversed(lines or []):
        match = VERDICT_LINE.fullmatch(line)
        if match:
            return ("PASS", 0) if match.group(1) else ("FAIL", int(match.group(3)))
    return ("none", None)


def case_names(lines):
    return [match.group(1) for match in map(CASE_NAME.match, lines or []) if match]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def compare(arguments):
    ids = (int(arguments.first_id, 0), int(arguments.second_id, 0))
    runs = c1.bench_runs(arguments.design[0])
    if not runs:
        print("compare: no bench runs listed")
        return 1
    if c1.bench_runs(arguments.design[1]) != runs:
        print("compare: the two revisions list different bench runs")
        return 1

    first_label, second_label = arguments.labels
    print(f"compare: {first_label} against {second_label}, {len(runs)} runs, region by region, "
          f"ID 0x{ids[0]:08x} against 0x{ids[1]:08x}")
    print()
    columns = "{:<15} {:>7} {:>4} {:>6} {:>6} {:>8} {:>6} {:>9} {:>9} {:>15}  {}"
    print(columns.format("run", "regions", "cut", "words", "reads", "ID reads", "sooner",
                         first_label.split("-")[0] + " clk", second_label.split("-")[0] + " clk", "bench", "result"))
    keys = ("regions", "cut", "words", "reads", "id_reads", "sooner")
    totals = dict.fromkeys(keys, 0)
    failed = 0

    for name, _ in runs:
        folders = (Path(arguments.first_runs) / name, Path(arguments.second_runs) / name)
        notes = []
        lines = []
        for folder, label in zip(folders, (first_label, second_label)):
            problems = []
            plain = b0.bench_lines(folder, "plain", problems)
            traced = b0.bench_lines(folder, "traced", problems)
            notes += [f"{label} {problem}" for problem in problems]
            if not problems and plain != traced:
                notes.append(f"{label}: the traced bench prints other lines than the bench alone")
            lines.append(traced)
        verdicts = [bench_verdict(side) for side in lines]
        if verdicts[0] != verdicts[1]:
            notes.append(f"bench verdicts differ: {' '.join(map(str, verdicts[0]))} against "
                         f"{' '.join(map(str, verdicts[1]))}")
        elif case_names(lines[0]) != case_names(lines[1]):
            notes.append("the bench reports other cases in the two revisions")

        parsed = [regions_of(folder / TRACE) for folder in folders]
        figures, differences = compare_regions(*(regions for regions, _ in parsed), ids, arguments.labels)
        problems = [problem for _, problem in parsed if problem]
        notes += problems
        cycles = ["-", "-"] if problems else [str(trace_cycles(folder / TRACE)) for folder in folders]
        if not problems and figures["regions"] == 0:
            notes.append("no region in the run")

        count = len(notes) + len(differences)
        failed += bool(count)
        bench = "/".join(f"{verdict} {checks}" if checks is not None else verdict for verdict, checks in verdicts)
        print(columns.format(name, *(figures[key] for key in keys), *cycles, bench, "FAIL" if count else "match"))
        for difference in differences[:SHOWN_DIFFERENCES]:
            print(f"    {difference}")
        if len(differences) > SHOWN_DIFFERENCES:
            print(f"    and {len(differences) - SHOWN_DIFFERENCES} more")
        for note in notes:
            print(f"    {note}")
        for key in keys:
            totals[key] += figures[key]

    print(columns.format("total", *(totals[key] for key in keys), "", "", "", ""))
    print()
    print("sooner: complete regions whose last word d0 sent in an earlier cycle than c1, counted from the rise "
          "of fail_ready")
    print()
    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


def trace_cycles(path):
    with open(path, "rb") as trace:
        trace.seek(max(0, path.stat().st_size - 200))
        last = trace.read().decode(errors="replace").splitlines()[-1]
    return int(END_LINE.fullmatch(last).group(1))


def list_runs(arguments):
    for name, plusargs in c1.bench_runs(arguments.design):
        print(f"{name}\t{plusargs}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("runs", help="list the bench runs, extra bench included, as name and plusargs")
    listing.add_argument("design")
    listing.set_defaults(action=list_runs)

    comparing = commands.add_parser("compare", help="compare the traces of every run region by region")
    comparing.add_argument("first_runs")
    comparing.add_argument("second_runs")
    comparing.add_argument("--design", nargs=2, required=True, metavar=("FIRST", "SECOND"))
    comparing.add_argument("--labels", nargs=2, default=("c1", "d0"))
    comparing.add_argument("--first-id", default="0x494A0301")
    comparing.add_argument("--second-id", default="0x494A0400")
    comparing.set_defaults(action=compare)

    arguments = parser.parse_args()
    return arguments.action(arguments)


if __name__ == "__main__":
    sys.exit(main())
