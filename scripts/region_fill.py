#!/usr/bin/env python3
"""Cell fill of a placed or routed DEF by floorplan region around the macro row."""

import argparse
import sys

from check_floorplan import read_def, read_lef_sizes

FILLERS = ("FILLER", "DECAP")


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--margin", type=float, default=1.08, help="core margin in um")
    parser.add_argument("--name", default="", help="run name for the table")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    die, components, _, _ = read_def(args.def_path)
    core = (die[0] + args.margin, die[1] + args.margin, die[2] - args.margin, die[3] - args.margin)

    macros, cells = [], []
    for name, (master, _, x, y, _) in components.items():
        if master not in sizes:
            sys.exit(f"region_fill: cannot run: {name} is a {master}, which no LEF gives")
        width, height = sizes[master]
        box = (x, y, x + width, y + height)
        if classes[master] == "BLOCK":
            macros.append(box)
        elif not master.startswith(FILLERS):
            cells.append(box)
    if not macros:
        sys.exit(f"region_fill: cannot run: {args.def_path} has no macro row")
    if not cells:
        sys.exit(f"region_fill: cannot run: {args.def_path} has no placed cells")

    row = (min(b[0] for b in macros), min(b[1] for b in macros), max(b[2] for b in macros), max(b[3] for b in macros))
    regions = [
        ("west of the row", (core[0], core[1], row[0], core[3])),
        ("band above the row", (row[0], row[3], row[2], core[3])),
        ("band below the row", (row[0], core[1], row[2], row[1])),
        ("east of the row", (row[2], core[1], core[2], core[3])),
        ("pair channels", row),
    ]
    print(f"region fill {args.name}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"macro row ({row[0]:.2f} {row[1]:.2f}) to ({row[2]:.2f} {row[3]:.2f}) um, {len(cells)} cells")
    print(f"{'region':<20} {'width':>7} {'height':>7} {'free um2':>9} {'cells um2':>9} {'fill':>6}")
    total_free = total_cells = 0.0
    for label, box in regions:
        free = overlap(box, box) - sum(overlap(box, macro) for macro in macros)
        used = sum(overlap(box, cell) for cell in cells)
        if free <= 0:
            sys.exit(f"region_fill: cannot run: region '{label}' has no free area")
        total_free += free
        total_cells += used
        print(f"{label:<20} {box[2] - box[0]:7.2f} {box[3] - box[1]:7.2f} {free:9.1f} {used:9.1f} {100 * used / free:5.1f}%")
    print(f"{'core':<20} {core[2] - core[0]:7.2f} {core[3] - core[1]:7.2f} {total_free:9.1f} {total_cells:9.1f} "
          f"{100 * total_cells / total_free:5.1f}%")


if __name__ == "__main__":
    main()
