#!/usr/bin/env python3
# ============================================================================
# compare_cases.py : eco1 case files against the drop's
# ============================================================================

import sys
from pathlib import Path

HEADER_WORDS = 24
REPAIRED     = 1
STREAM_ERROR = 6
ERR_KIND     = 1 << 3
FAILED       = 1 << 4
KIND_BIT     = 1 << 26


def data_lines(lines):
    return [index for index, line in enumerate(lines) if line and not line.startswith("//")]


def under_eco1(text):
    """The drop's case file as eco1 must write it, and what changed."""
    lines = text.split("\n")
    places = data_lines(lines)
    words = [int(lines[index], 16) for index in places]
    records = words[5]
    status = words[17]
    reasons = []

    # FAILED
    verdicts = [(words[8] >> (4 * plane)) & 0xF for plane in range(4)]
    if any(verdict != REPAIRED for verdict in verdicts):
        words[17] |= FAILED
        reasons.append("FAILED in STATUS")

    # Error kind in the headers of STREAM_ERROR maps
    first = HEADER_WORDS + records
    for data in range(first + 1, len(words), 2):
        word = words[data]
        if word >> 28 == 1 and (word >> 16) & 0xF == STREAM_ERROR and status & ERR_KIND:
            words[data] |= KIND_BIT
            if "bit 26 in map headers" not in reasons:
                reasons.append("bit 26 in map headers")

    for index, word in zip(places, words):
        lines[index] = f"{word:08x}"
    return "\n".join(lines), reasons


def main(argv):
    if len(argv) != 3:
        print(f"usage: {argv[0]} DROP_CASES ECO1_CASES", file=sys.stderr)
        return 2
    drop_dir, eco1_dir = Path(argv[1]), Path(argv[2])
    drop_names = sorted(path.name for path in drop_dir.iterdir())
    eco1_names = sorted(path.name for path in eco1_dir.iterdir())
    if not drop_names or drop_names != eco1_names:
        print(f"compare_cases: the case folders differ: {sorted(set(drop_names) ^ set(eco1_names))}"
              " or are empty", file=sys.stderr)
        return 1

    failures = 0
    unchanged = 0
    for name in drop_names:
        drop_text = (drop_dir / name).read_text()
        eco1_text = (eco1_dir / name).read_text()
        if name.endswith(".mem"):
            expected, reasons = under_eco1(drop_text)
        else:
            expected, reasons = drop_text, []
        if eco1_text != expected:
            print(f"compare_cases: {name} is not the drop's file with FAILED and bit 26 added",
                  file=sys.stderr)
            failures += 1
        elif reasons:
            print(f"changed   {name:<18} {', '.join(reasons)}")
        else:
            unchanged += 1

    print(f"compare_cases: {unchanged} of {len(drop_names)} files byte for byte as in the drop")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
