#!/usr/bin/env python3
"""Spare cells by cluster after two metal-only revisions, as a reStructuredText
table: those of the earlier revision still in use, those it took that the later
one gave back, those the later one took and those left. Reads each revision's
spares.txt and the later one's changes.txt."""
import argparse
import re
import sys
from collections import Counter, defaultdict


def used(path):
    """Cluster to a count of kinds in use, from a spares.txt."""
    clusters = defaultdict(Counter)
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "retired":
                continue
            match = re.fullmatch(r"(spare_\d+)_([a-z0-9]+?)(_\d)?", words[1]) if words[0] == "used" else None
            if not match:
                raise ValueError(f"{path}:{number}: can't read {line.strip()!r}")
            clusters[match.group(1)][match.group(2)] += 1
    if not clusters:
        raise ValueError(f"{path}: no spare in use")
    return clusters


def left(path):
    """Cluster to the count of spares left, from the block at the end of a changes.txt."""
    clusters = {}
    inside = False
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("spares left by cluster:"):
                inside = True
                clusters = {}
                continue
            if inside and line.strip():
                match = re.fullmatch(r"\s+(spare_\d+)\s+(\d+)(\s+[a-z0-9 ]+)?\s*", line)
                if not match:
                    raise ValueError(f"{path}:{number}: can't read {line.strip()!r}")
                clusters[match.group(1)] = int(match.group(2))
    if not inside:
        raise ValueError(f"{path}: no 'spares left by cluster' block")
    return clusters


def summary(counter):
    return ", ".join(f"{count} {kind}" for kind, count in sorted(counter.items())) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--earlier", required=True, help="the earlier revision's spares.txt")
    parser.add_argument("--later", required=True, help="the later revision's spares.txt")
    parser.add_argument("--changes", required=True, help="the later revision's changes.txt")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    try:
        earlier = used(args.earlier)
        later = used(args.later)
        remaining = left(args.changes)
    except (OSError, ValueError) as error:
        print(f"spare_clusters: {error}", file=sys.stderr)
        return 1
    clusters = sorted(set(earlier) | set(later) | set(remaining), key=lambda name: int(name.split("_")[1]))
    print(".. list-table::" + (f" {args.title}" if args.title else ""))
    print("   :header-rows: 1")
    print("")
    print("   * - Cluster")
    print("     - Revision 1.3, kept")
    print("     - Revision 1.3, given back")
    print("     - Revision 1.4")
    print("     - Left")
    for cluster in clusters:
        # the later list holds the earlier revision's spares that it kept
        kept = earlier[cluster] & later[cluster]
        given_back = earlier[cluster] - later[cluster]
        new = later[cluster] - earlier[cluster]
        print(f"   * - {cluster}")
        print(f"     - {summary(kept)}")
        print(f"     - {summary(given_back)}")
        print(f"     - {summary(new)}")
        print(f"     - {remaining.get(cluster, 0)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
