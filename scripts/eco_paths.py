#!/usr/bin/env python3
"""Before-and-after table of the endpoints that a metal-only change reaches.

eco_paths.py --setup BASE.tsv ECO.tsv --hold BASE.tsv ECO.tsv [-o TABLE]

Each file holds a pin and its slack in ps (or 'unconstrained') a line, as
scripts/eco_paths.tcl writes them for the base and the patched layout at the
same pins. Endpoints are grouped by name with the bit indices taken out, and
each group gives its count and its worst slack before and after. Exits 2 when
a file can't be read or the two sides differ in their pins.
"""
import argparse
import re
import sys


def read(path):
    values = {}
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        sys.exit(f"eco_paths: {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split("\t")
        if len(words) != 2:
            sys.exit(f"eco_paths: {path}:{number}: '{line}' can't be read")
        if words[1] == "unconstrained":
            values[words[0]] = None
            continue
        try:
            values[words[0]] = float(words[1])
        except ValueError:
            sys.exit(f"eco_paths: {path}:{number}: '{words[1]}' is no slack")
    if not values:
        sys.exit(f"eco_paths: {path} holds no endpoint")
    return values


def group(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_\w+", "", name))


def worst(values):
    known = [value for value in values if value is not None]
    return f"{min(known):+.1f}" if known else "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", nargs=2, required=True, metavar=("BASE", "ECO"))
    parser.add_argument("--hold", nargs=2, required=True, metavar=("BASE", "ECO"))
    parser.add_argument("-o", "--output")
    arguments = parser.parse_args()

    sides = {}
    for kind in ("setup", "hold"):
        base, eco = (read(path) for path in getattr(arguments, kind))
        if set(base) != set(eco):
            sys.exit(f"eco_paths: the {kind} files differ in their pins, such as {sorted(set(base) ^ set(eco))[0]}")
        sides[kind] = (base, eco)

    groups = {}
    for name in sides["setup"][0]:
        groups.setdefault(group(name), []).append(name)
    lines = [f"{'endpoints':52s} {'count':>5s} {'setup before':>13s} {'after':>8s} {'hold before':>12s} {'after':>8s}"]
    for key in sorted(groups):
        names = groups[key]
        row = [f"{key:52s} {len(names):5d}"]
        for kind, width in (("setup", 13), ("hold", 12)):
            base, eco = sides[kind]
            row.append(f"{worst(base[name] for name in names):>{width}s} {worst(eco[name] for name in names):>8s}")
        lines.append(" ".join(row))
    for kind in ("setup", "hold"):
        base, eco = sides[kind]
        known = [(value, name) for name, value in eco.items() if value is not None]
        value, name = min(known)
        lines.append(f"worst {kind} after the change: {value:+.1f} ps at {name} (before: "
                     f"{'none' if base[name] is None else format(base[name], '+.1f')} ps)")
    text = "\n".join(lines) + "\n"
    if arguments.output:
        open(arguments.output, "w", encoding="utf-8").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
