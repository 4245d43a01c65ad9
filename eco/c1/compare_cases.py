#!/usr/bin/env python3
# ============================================================================
# compare_cases.py : c1 case files against c0's
# ============================================================================

import sys
from pathlib import Path

HEADER_WORDS   = 24
WORDS          = 72
WORDS_PER_SPAN = 4
STREAM_ERR     = 1 << 2
ECC_BIT        = 1 << 27

# c1 adds these cases, and its README names four stream-error cases
NEW_CASES = ("ecc_a7_edge", "ecc_exact", "ecc_one_block", "ecc_err_rot", "ecc_err_ord")
README_C0 = "two stream-error cases"
README_C1 = "four stream-error cases"


def data_lines(lines):
    return [index for index, line in enumerate(lines) if line and not line.startswith("//")]


def ecc_planes(words):
    """Planes with a span of 1 to ALLOWANCE fails, from the fail records."""
    allowance = words[7] & 0x7
    records = words[HEADER_WORDS:HEADER_WORDS + words[5]]
    spans = {}
    for record in records:
        plane, rel, group = record >> 30, (record >> 16) & 0x7F, record & 0xFFF
        key = (plane, rel, group // (32 * WORDS_PER_SPAN))
        spans[key] = spans.get(key, 0) + 1
    return {plane for (plane, _, _), count in spans.items() if count <= allowance}


def expected_words(text):
    """The case's words with bit 27 set as c1 must set it, and those planes."""
    lines = text.split("\n")
    places = data_lines(lines)
    words = [int(lines[index], 16) for index in places]
    planes = set() if words[17] & STREAM_ERR else ecc_planes(words)
    first = HEADER_WORDS + words[5]
    for data in range(first + 1, len(words), 2):
        word = words[data]
        if word >> 28 == 1 and (word >> 24) & 0x3 in planes:
            words[data] |= ECC_BIT
    for index, word in zip(places, words):
        lines[index] = f"{word:08x}"
    return "\n".join(lines), sorted(planes)


def header_bits(text):
    lines = text.split("\n")
    words = [int(lines[index], 16) for index in data_lines(lines)]
    first = HEADER_WORDS + words[5]
    return [(words[data] >> 24) & 0x3 for data in range(first + 1, len(words), 2)
            if words[data] >> 28 == 1 and words[data] & ECC_BIT]


def readme_as_c0(text):
    lines = [line for line in text.split("\n") if line.split(" ", 1)[0] not in NEW_CASES]
    return "\n".join(lines).replace(README_C1, README_C0)


def main(argv):
    if len(argv) != 3:
        print(f"usage: {argv[0]} C0_CASES C1_CASES", file=sys.stderr)
        return 2
    c0_dir, c1_dir = Path(argv[1]), Path(argv[2])
    c0_names = sorted(path.name for path in c0_dir.iterdir())
    c1_names = sorted(path.name for path in c1_dir.iterdir())
    added = sorted(f"{name}.mem" for name in NEW_CASES)
    if not c0_names or c1_names != sorted(c0_names + added):
        print(f"compare_cases: the c1 folder should hold c0's files and {', '.join(added)}",
              file=sys.stderr)
        return 1

    failures = 0
    unchanged = 0
    for name in c1_names:
        c1_text = (c1_dir / name).read_text()
        if name == "README.rst":
            if readme_as_c0(c1_text) != (c0_dir / name).read_text():
                print("compare_cases: README.rst differs from c0's beyond the rows of the new cases",
                      file=sys.stderr)
                failures += 1
            else:
                unchanged += 1
            continue
        if name in added:
            # A new case must agree with the span rule on its own records
            expected, planes = expected_words(c1_text)
            bits = sorted(set(header_bits(c1_text)))
            if bits != planes:
                print(f"compare_cases: {name} sets bit 27 on planes {bits}, the spans give {planes}",
                      file=sys.stderr)
                failures += 1
            else:
                print(f"new       {name:<18} bit 27 on planes {planes if planes else 'none'}")
            continue
        expected, planes = expected_words((c0_dir / name).read_text())
        if c1_text != expected:
            print(f"compare_cases: {name} is not c0's file with bit 27 on planes {planes}", file=sys.stderr)
            failures += 1
        elif planes:
            print(f"changed   {name:<18} bit 27 on planes {planes}")
        else:
            unchanged += 1

    print(f"compare_cases: {unchanged} of {len(c0_names)} c0 files byte for byte as in c0")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
