#!/usr/bin/env python3
# ============================================================================
# outline.py : die and core from the placed cell area
# ============================================================================

import argparse
import math


# Lengths in nanometres, so that every snap is exact
def nm(value):
    return round(value * 1000)


def um(value):
    return value / 1000.0


def top_error(top, grid, offset):
    error = top % grid - offset
    if error > grid / 2:
        error -= grid
    return abs(error)


# Spine width and the open area of each half, as the floorplan's geometry
# places the SRAM columns on the site grid; the list SRAMs' keep-outs reach
# into it
def spine_halves(args, x0, core_w, y0, y1, south, north, site_w, sram_w, sram_h):
    edge, column, halo = nm(args.edge_channel), nm(args.column_channel), nm(args.halo)
    x1 = x0 + core_w
    west_count = x0 + -(-edge // site_w) * site_w
    west_list = x0 + -(-(west_count + sram_w + column - x0) // site_w) * site_w
    east_count = x0 + ((x1 - edge - sram_w - x0) // site_w) * site_w
    east_list = x0 + ((east_count - column - sram_w - x0) // site_w) * site_w
    width = east_list - (west_list + sram_w)
    middle = (south + sram_h + north) // 2
    keepout = 2 * um(halo) * um(sram_h + 2 * halo)
    return (width, um(width) * um(middle - y0) - keepout, um(width) * um(y1 - middle) - keepout)


def main():
    parser = argparse.ArgumentParser(description="Derive the outline from a measured cell area.")
    parser.add_argument("--base-area", type=float, required=True,
                        help="standard-cell area of the placed base, taps included, um2")
    parser.add_argument("--growth", type=float, default=1.08, help="drop area over base area")
    parser.add_argument("--target", type=float, default=46.0, help="drop utilization, percent")
    parser.add_argument("--sram", type=float, nargs=2, default=(416.54, 683.1),
                        metavar=("WIDTH", "HEIGHT"), help="turned SRAM footprint, um")
    parser.add_argument("--srams", type=int, default=8)
    parser.add_argument("--aspect", type=float, default=1.5, help="die width over height")
    parser.add_argument("--site", type=float, nargs=2, default=(0.46, 2.72), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--margin-sites", type=int, default=30, help="core margin east and west")
    parser.add_argument("--margin-rows", type=int, default=5, help="core margin north and south")
    parser.add_argument("--channel", type=float, default=30.0, help="north and south SRAM margins, um")
    parser.add_argument("--row-channel", type=float, default=60.0, help="channel between the SRAM rows, um")
    parser.add_argument("--top-grid", type=float, nargs=3, default=(6.9, 0.8, 0.7),
                        metavar=("GRID", "OFFSET", "TOLERANCE"), help="SRAM top-edge rule, um")
    parser.add_argument("--spine-used", type=float, nargs=2, metavar=("SOUTH", "NORTH"),
                        help="cell area placed in each half of the spine, um2; the outline then grows "
                             "until both halves meet --spine-max")
    parser.add_argument("--spine-max", type=float, default=60.0, help="spine density budget, percent")
    parser.add_argument("--edge-channel", type=float, default=20.0, help="edge channel, um")
    parser.add_argument("--column-channel", type=float, default=100.0, help="column channel, um")
    parser.add_argument("--halo", type=float, default=5.0, help="SRAM keep-out, um")
    args = parser.parse_args()

    site_w, row_h = nm(args.site[0]), nm(args.site[1])
    sram_w, sram_h = nm(args.sram[0]), nm(args.sram[1])
    margin_x = args.margin_sites * site_w
    margin_y = args.margin_rows * row_h

    # ------------------------------------------------------------------------
    # Areas
    # ------------------------------------------------------------------------
    drop = args.base_area * args.growth
    free = drop / (args.target / 100.0)
    srams = args.srams * args.sram[0] * args.sram[1]
    core = free + srams
    print(f"base cells       {args.base_area:12,.0f} um2")
    print(f"drop cells       {drop:12,.0f} um2   base x {args.growth}")
    print(f"free area        {free:12,.0f} um2   drop / {args.target / 100.0:.2f}")
    print(f"SRAM footprints  {srams:12,.0f} um2   {args.srams} x {args.sram[0]} x {args.sram[1]}")
    print(f"core needed      {core:12,.0f} um2   free + SRAMs")

    # ------------------------------------------------------------------------
    # Die at the aspect ratio
    # ------------------------------------------------------------------------
    # (aspect H - 2 mx)(H - 2 my) = core, solved for the die height H
    mx, my = um(2 * margin_x), um(2 * margin_y)
    a, b, c = args.aspect, -(mx + args.aspect * my), mx * my - core
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    print(f"die height       {height:12.2f} um     exact, at {args.aspect}:1 with margins "
          f"{um(margin_x):.2f} and {um(margin_y):.2f} um")

    # Whole rows, rounded up until the snapped core holds the area
    grid, offset, tolerance = (nm(value) for value in args.top_grid)
    channel_rows = -(-nm(args.channel) // row_h)
    rows = math.ceil(nm(height) / row_h)
    while True:
        die_h = rows * row_h
        die_w = nm(um(die_h) * args.aspect)
        sites = (die_w - 2 * margin_x) // site_w
        core_w = sites * site_w

        # South margin grows by whole rows until the south SRAM top meets the grid rule
        chosen = None
        for extra in range(0, math.ceil(grid / row_h) + 3):
            y0 = margin_y + extra * row_h
            y1 = die_h - margin_y
            core_h = y1 - y0
            south = y0 + channel_rows * row_h
            north = y0 + ((core_h - nm(args.channel) - sram_h) // row_h) * row_h
            errors = [top_error(south + sram_h, grid, offset), top_error(north + sram_h, grid, offset)]
            if errors[0] <= tolerance:
                chosen = (y0, y1, south, north, errors)
                break
        if chosen is None:
            raise SystemExit("outline: no south margin of a few rows meets the SRAM top rule")
        y0, y1, south, north, errors = chosen
        area = um(core_w) * um(y1 - y0)
        halves = spine_halves(args, margin_x, core_w, y0, y1, south, north, site_w, sram_w, sram_h)
        spine_ok = args.spine_used is None or all(
            used <= free * args.spine_max / 100.0 for used, free in zip(args.spine_used, halves[1:]))
        if area >= core and spine_ok:
            break
        rows += 1

    # Two SRAM rows with their channels must fit, or the groups need another arrangement
    needed = 2 * args.channel + args.row_channel + 2 * args.sram[1]
    if um(y1 - y0) < needed:
        raise SystemExit(f"outline: core of {um(y1 - y0):.2f} um is shorter than the {needed:.2f} um "
                         f"that two SRAM rows need")

    x0 = margin_x
    print(f"die              {um(die_w):.2f} x {um(die_h):.2f} um ({rows} rows), "
          f"{um(die_w) * um(die_h):,.0f} um2")
    print(f"core             {um(core_w):.2f} x {um(y1 - y0):.2f} um ({sites} sites, "
          f"{(y1 - y0) // row_h} rows), {area:,.0f} um2")
    print(f"drop utilization {100.0 * drop / (area - srams):.2f}%   "
          f"base {100.0 * args.base_area / (area - srams):.2f}%")
    print(f"base bound       {args.target / args.growth:.2f}%   target / {args.growth}")
    if args.spine_used is not None:
        width, south_free, north_free = halves
        for name, used, free in zip(("south", "north"), args.spine_used, (south_free, north_free)):
            print(f"spine {name} half  {100.0 * used / free:5.1f}%   {used:,.0f} of {free:,.0f} um2, "
                  f"{um(width):.2f} um wide (budget {args.spine_max:.0f}%)")
    print(f"SRAM tops        south row at {um(south):.2f}, top error {um(errors[0]):.2f} um; "
          f"north row at {um(north):.2f}, top error {um(errors[1]):.2f} um"
          + ("" if errors[1] <= tolerance else " (the floorplan slides this row)"))
    print()
    print(f"export DIE_AREA  = 0 0 {um(die_w):.2f} {um(die_h):.2f}")
    print(f"export CORE_AREA = {um(x0):.2f} {um(y0):.2f} {um(x0 + core_w):.2f} {um(y1):.2f}")


if __name__ == "__main__":
    main()
