#!/usr/bin/env python3
# ============================================================================
# spare_sites.py : spare cluster centres by the distance rule
# ============================================================================
"""Reads the floorplan's areas from a file and writes one cluster centre a
line. Every point of the core outside the keep-outs is sampled, and clusters
are chosen greedily until every sample lies within the radius of one,
counted along the axes. Each step takes the open sample that the fewest
centres can reach, and of those centres the one that covers the most open
samples, so that the edges of the areas are covered first. A cluster that
the others make redundant is then dropped.

Input lines (um):
    core X0 Y0 X1 Y1
    keepout X0 Y0 X1 Y1       no cells (SRAMs with their halos)
    nocluster X0 Y0 X1 Y1     cells, but no cluster centre (crossings, mouths)
    region NAME X0 Y0 X1 Y1   names a cluster by the first region holding it
Output lines:
    cluster X Y REGION
"""

import argparse
import sys


def inside(rect, x, y, margin=0.0):
    x0, y0, x1, y1 = rect
    return x0 - margin <= x < x1 + margin and y0 - margin <= y < y1 + margin


def read_areas(path):
    areas = {"core": None, "keepout": [], "nocluster": [], "region": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "core" and len(words) == 5:
                    areas["core"] = tuple(float(w) for w in words[1:])
                elif kind in ("keepout", "nocluster") and len(words) == 5:
                    areas[kind].append(tuple(float(w) for w in words[1:]))
                elif kind == "region" and len(words) == 6:
                    areas["region"].append((words[1], tuple(float(w) for w in words[2:])))
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f"spare_sites: {path}:{number}: unreadable line: {line.strip()}")
    if areas["core"] is None:
        sys.exit(f"spare_sites: {path} gives no core")
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("areas")
    parser.add_argument("--radius", type=float, required=True, help="um, along the axes")
    parser.add_argument("--step", type=float, default=10.0, help="sample pitch (um)")
    parser.add_argument("--clearance", type=float, default=3.0,
                        help="least distance of a centre from a keep-out or the core edge (um)")
    args = parser.parse_args()

    areas = read_areas(args.areas)
    x0, y0, x1, y1 = areas["core"]
    step = args.step
    reach = int(args.radius // step)

    # ------------------------------------------------------------------------
    # Samples and candidate centres on one grid
    # ------------------------------------------------------------------------
    columns = int((x1 - x0) // step)
    rows = int((y1 - y0) // step)
    samples = set()
    candidates = []
    for j in range(rows):
        y = y0 + (j + 0.5) * step
        for i in range(columns):
            x = x0 + (i + 0.5) * step
            if any(inside(rect, x, y) for rect in areas["keepout"]):
                continue
            samples.add((i, j))
            if any(inside(rect, x, y, args.clearance) for rect in areas["keepout"]):
                continue
            if not inside((x0, y0, x1, y1), x, y, -args.clearance):
                continue
            if any(inside(rect, x, y) for rect in areas["nocluster"]):
                continue
            candidates.append((i, j))
    if not samples:
        sys.exit("spare_sites: no free area in the core")

    offsets = [(di, dj) for di in range(-reach, reach + 1)
               for dj in range(-(reach - abs(di)), reach - abs(di) + 1)]

    candidate_set = set(candidates)

    def covered_by(cell):
        i, j = cell
        return [(i + di, j + dj) for di, dj in offsets if (i + di, j + dj) in samples]

    def reached_from(sample):
        i, j = sample
        return [(i + di, j + dj) for di, dj in offsets if (i + di, j + dj) in candidate_set]

    # ------------------------------------------------------------------------
    # Greedy cover
    # ------------------------------------------------------------------------
    gain = {cell: len(covered_by(cell)) for cell in candidates}
    reach_count = {sample: len(reached_from(sample)) for sample in samples}
    open_samples = set(samples)
    chosen = []
    while open_samples:
        hardest = min(open_samples, key=lambda sample: (reach_count[sample], sample[1], sample[0]))
        options = reached_from(hardest)
        if not options:
            i, j = hardest
            sys.exit(f"spare_sites: no centre reaches the sample at "
                     f"({x0 + (i + 0.5) * step:.1f}, {y0 + (j + 0.5) * step:.1f})")
        best = max(options, key=lambda cell: (gain[cell], -cell[1], -cell[0]))
        chosen.append(best)
        for sample in covered_by(best):
            if sample not in open_samples:
                continue
            open_samples.discard(sample)
            si, sj = sample
            for di, dj in offsets:
                other = (si + di, sj + dj)
                if other in candidate_set:
                    gain[other] -= 1

    # Clusters that the others make redundant, last chosen first
    count = {}
    for cell in chosen:
        for sample in covered_by(cell):
            count[sample] = count.get(sample, 0) + 1
    kept = []
    for cell in reversed(chosen):
        mine = covered_by(cell)
        if all(count[sample] > 1 for sample in mine):
            for sample in mine:
                count[sample] -= 1
        else:
            kept.append(cell)
    kept.sort(key=lambda cell: (cell[1], cell[0]))

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------
    for i, j in kept:
        x = x0 + (i + 0.5) * step
        y = y0 + (j + 0.5) * step
        region = next((name for name, rect in areas["region"] if inside(rect, x, y)), "other")
        print(f"cluster {x:.2f} {y:.2f} {region}")
    print(f"spare_sites: {len(kept)} clusters ({len(chosen)} before pruning) cover "
          f"{len(samples)} samples within {args.radius:g} um", file=sys.stderr)


if __name__ == "__main__":
    main()
