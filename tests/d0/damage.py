#!/usr/bin/env python3
# ============================================================================
# damage.py : damaged d0 copies for the region compare
# ============================================================================

import argparse
import shutil
import sys
from pathlib import Path

FILE = "rtl/result_unit.sv"

# Each damage is a list of (text, replacement), every text found exactly once
DAMAGES = {
    # Bit 0 of the node count word of every map of plane 3
    "bit": [
        ("push_data = {4'h2, 4'd0, node_count};",
         "push_data = {4'h2, 4'd0, node_count ^ {23'd0, plane == 2'd3}};"),
    ],
    # Maps in plane order 0, 1, 3, 2
    "order": [
        ("if (plane == 2'd3) begin\n                            state      <= IDLE;",
         "if (plane == 2'd2) begin\n                            state      <= IDLE;"),
        ("plane <= plane + 2'd1;",
         "plane <= (plane == 2'd1) ? 2'd3 : (plane == 2'd3) ? 2'd2 : plane + 2'd1;"),
    ],
}


def damage(source, target, kind):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target, symlinks=True)
    path = target / FILE
    text = path.read_text()
    for old, new in DAMAGES[kind]:
        if text.count(old) != 1:
            raise ValueError(f"{FILE}: {old!r} is not found exactly once")
        text = text.replace(old, new)
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Damaged copy of the d0 sources")
    parser.add_argument("source", type=Path, help="d0 copy of the sources (eco/d0/apply.sh)")
    parser.add_argument("target", type=Path, help="folder of the damaged copy")
    parser.add_argument("kind", choices=sorted(DAMAGES))
    args = parser.parse_args()
    try:
        damage(args.source, args.target, args.kind)
    except (OSError, ValueError) as error:
        print(f"damage: {error}", file=sys.stderr)
        return 1
    print(f"damage: {args.kind} in {args.target / FILE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
