#!/usr/bin/env python3
"""Holds a revision's patch of the bench and model to additions.

check_patch.py PATCH

Every line that the patch takes out of a file under tb/ or model/ must be the
ID value or the bench's list of unlisted addresses, which a revision changes
by definition; any other removed or changed line of the bench or model fails,
so that every check of the released bench stays. Prints one line a file and
exits 1 on a fault or a patch that can't be read.
"""
import re
import sys

GUARDED = re.compile(r"^(tb|model)/")
ALLOWED = [
    re.compile(r"^\s*localparam bit \[31:0\] ID_VALUE = 32'h[0-9A-Fa-f]{8};\s*$"),
    re.compile(r"^\s*bit \[11:0\] unlisted\[\d+\] = '\{[0-9A-Fa-f' ,h]+\};\s*$"),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_patch.py PATCH")
    try:
        lines = open(sys.argv[1], encoding="utf-8").read().splitlines()
    except OSError as error:
        sys.exit(f"check_patch: {error}")
    files = {}
    current = None
    for number, line in enumerate(lines, 1):
        if line.startswith("diff ") or line.startswith("--- "):
            continue
        if line.startswith("+++ "):
            match = re.match(r"^\+\+\+ b/(\S+)", line)
            if not match:
                sys.exit(f"check_patch: {sys.argv[1]}:{number}: '{line}' can't be read")
            current = match.group(1)
            files[current] = {"added": 0, "removed": [], "faults": []}
            continue
        if current is None:
            sys.exit(f"check_patch: {sys.argv[1]}:{number}: a line outside any file")
        if line.startswith("@@") or line.startswith(" ") or line == "" or line.startswith("\\"):
            continue
        if line.startswith("+"):
            files[current]["added"] += 1
        elif line.startswith("-"):
            files[current]["removed"].append(line[1:])
            if GUARDED.match(current) and not any(pattern.match(line[1:]) for pattern in ALLOWED):
                files[current]["faults"].append(f"line {number}: '{line[1:].strip()[:60]}'")
        else:
            sys.exit(f"check_patch: {sys.argv[1]}:{number}: '{line[:40]}' can't be read")
    if not any(GUARDED.match(name) for name in files):
        sys.exit(f"check_patch: {sys.argv[1]} changes no file of the bench or model")
    failed = 0
    for name, change in sorted(files.items()):
        if not GUARDED.match(name):
            continue
        ok = not change["faults"]
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {change['added']} lines added, {len(change['removed'])} removed"
              + (f", of which {len(change['faults'])} are neither the ID value nor the unlisted addresses: "
                 + "; ".join(change["faults"][:3]) if change["faults"] else ""))
    print(f"check_patch: {len([n for n in files if GUARDED.match(n)]) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
