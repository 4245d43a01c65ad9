#!/usr/bin/env python3
# ============================================================================
# spare_overlay.py : spare clusters drawn over a picture of the layout
# ============================================================================
"""Reads the spare cells (spare_NN_*) of a placed DEF, finds the die's edges
in a picture of the layout (the first and last pixels that are not black on
a row and a column through the core), and writes the picture with a ring at
each cluster's centre, by ImageMagick. With --cells, each instance whose
name matches the pattern gets a ring of its own instead. Stops when the DEF
holds no such cell or the die's edges are not found."""

import argparse
import re
import subprocess
import sys


def fail(message):
    sys.exit(f"spare_overlay: {message}")


def lit(image, crop):
    """Positions along a one-pixel row or column that are not black."""
    try:
        text = subprocess.run(["magick", image, "-crop", crop, "txt:-"], check=True,
                              capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read {image}: {error}")
    found = []
    for line in text.splitlines()[1:]:
        match = re.match(r"(\d+),(\d+):.*#([0-9A-Fa-f]{6})", line)
        if match and match.group(3) != "000000":
            found.append((int(match.group(1)), int(match.group(2))))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("out")
    parser.add_argument("--radius", type=float, default=6.0, help="ring radius in pixels")
    parser.add_argument("--cells", help="a ring at each instance whose name matches this pattern")
    args = parser.parse_args()

    text = open(args.def_file).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        fail("the DEF gives no die area")
    x0, y0, x1, y1 = (int(value) for value in die.groups())

    try:
        size = subprocess.run(["magick", "identify", "-format", "%w %h", args.image], check=True,
                              capture_output=True, text=True).stdout.split()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read {args.image}: {error}")
    width, height = int(size[0]), int(size[1])

    # A row through the north SRAMs and a column through the east ones,
    # away from the pins outside the die
    row = [x for x, _ in lit(args.image, f"{width}x1+0+{height * 3 // 10}")]
    column = [y for _, y in lit(args.image, f"1x{height}+{width * 3 // 4}+0")]
    if not row or not column:
        fail("the die's edges are not found in the picture")
    left, right, top, bottom = min(row), max(row), min(column), max(column)
    scale_x = (right - left) / (x1 - x0)
    scale_y = (bottom - top) / (y1 - y0)

    clusters = {}
    if args.cells:
        pattern = re.compile(args.cells)
        for match in re.finditer(r"\n\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text):
            if pattern.search(match.group(1)):
                clusters[len(clusters)] = [(int(match.group(2)), int(match.group(3)))]
        if not clusters:
            fail(f"no cell matching {args.cells} in the DEF")
    else:
        for match in re.finditer(r"\n\s*- spare_(\d+)_\S+ \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text):
            index, x, y = int(match.group(1)), int(match.group(2)), int(match.group(3))
            clusters.setdefault(index, []).append((x, y))
        if not clusters:
            fail("no spare cell in the DEF")

    rings = []
    for index in sorted(clusters):
        points = clusters[index]
        px = left + (sum(x for x, _ in points) / len(points) - x0) * scale_x
        py = bottom - (sum(y for _, y in points) / len(points) - y0) * scale_y
        rings.append(f"circle {px:.1f},{py:.1f} {px + args.radius:.1f},{py:.1f}")
    try:
        subprocess.run(["magick", args.image, "-fill", "none", "-stroke", "#00e5ff", "-strokewidth", "2",
                        "-draw", " ".join(rings), "-colors", "64", "-strip", args.out], check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot write {args.out}: {error}")
    print(f"spare_overlay: {len(clusters)} {'cells' if args.cells else 'clusters'} on {args.out}, die at ({left}, {top}) to ({right}, {bottom})")


if __name__ == "__main__":
    main()
