#!/usr/bin/env python3
# ============================================================================
# logic_text.py : RTL text without comments and check-only blocks
# ============================================================================

import re
import sys

BLOCK = re.compile(r"\balways(_ff|_comb|_latch)?\b")
ASSIGNMENT = re.compile(r"<=|(?<![=!<>])=(?!=)")


def block_end(text, start):
    # the block's statement, up to its matching end or its first semicolon
    words = re.compile(r"\bbegin\b|\bend\b|;")
    depth = 0
    for match in words.finditer(text, start):
        if match.group() == "begin":
            depth += 1
        elif match.group() == "end":
            depth -= 1
            if depth == 0:
                return match.end()
        elif depth == 0:
            return match.end()
    return len(text)


def logic_text(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    out = []
    position = 0
    for match in BLOCK.finditer(text):
        if match.start() < position:
            continue
        end = block_end(text, match.end())
        body = text[match.start():end]
        out.append(text[position:match.start()])
        # A block that assigns nothing holds only checks
        if ASSIGNMENT.search(body):
            out.append(body)
        position = end
    out.append(text[position:])
    return " ".join("".join(out).split())


if __name__ == "__main__":
    with open(sys.argv[1]) as handle:
        print(logic_text(handle.read()))
