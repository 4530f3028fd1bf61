#!/usr/bin/env python3
"""Holds a revision's patch of the bench and model to additions.

check_patch.py [--revision R] PATCH

Every line that the patch takes out of a file under tb/ or model/ must be the
ID value or the bench's list of unlisted addresses, which a revision changes
by definition; any other removed or changed line of the bench or model fails,
so that every check of the released bench stays. Prints one line a file and
exits 1 on a fault or a patch that can't be read.

A revision whose rules change what some checks expect names it with
--revision R. A removed line may then also stand in a change (a run of removed
and added lines with no context line between, inside one hunk) that adds a
line carrying the marker "// revision R rule N", N from 1 to 6, so that every
changed check names the rule that changes it. The protocol models under model/
write it as a comment of their own language, "-- revision R rule N".
"""
import re
import sys

GUARDED = re.compile(r"^(tb|model)/")
ALLOWED = [
    re.compile(r"^\s*localparam bit \[31:0\] ID_VALUE = 32'h[0-9A-Fa-f]{8};\s*$"),
    re.compile(r"^\s*bit \[11:0\] unlisted\[\d+\] = '\{[0-9A-Fa-f' ,h]+\};\s*$"),
]


def marker_pattern(revision):
    return re.compile(r"(//|--)\s*revision " + re.escape(revision) + r" rule [1-6]\b")


def main():
    arguments = sys.argv[1:]
    revision = None
    if len(arguments) == 3 and arguments[0] == "--revision" and re.fullmatch(r"\d+\.\d+", arguments[1]):
        revision = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 1:
        sys.exit("usage: check_patch.py [--revision R] PATCH")
    path = arguments[0]
    marker = marker_pattern(revision) if revision else None
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        sys.exit(f"check_patch: {error}")

    files = {}
    current = None
    change = {"removed": [], "marked": False}

    # a change ends at a context line, a hunk or a file
    def close_change():
        for number, text in change["removed"]:
            if any(pattern.match(text) for pattern in ALLOWED):
                continue
            if change["marked"]:
                files[current]["named"] += 1
                continue
            files[current]["faults"].append(f"line {number}: '{text.strip()[:60]}'")
        change["removed"] = []
        change["marked"] = False

    for number, line in enumerate(lines, 1):
        if line.startswith("diff ") or line.startswith("--- "):
            if current is not None:
                close_change()
            continue
        if line.startswith("+++ "):
            match = re.match(r"^\+\+\+ b/(\S+)", line)
            if not match:
                sys.exit(f"check_patch: {path}:{number}: '{line}' can't be read")
            current = match.group(1)
            files[current] = {"added": 0, "removed": 0, "named": 0, "faults": []}
            continue
        if current is None:
            sys.exit(f"check_patch: {path}:{number}: a line outside any file")
        if line.startswith("@@") or line.startswith(" ") or line == "":
            close_change()
            continue
        if line.startswith("\\"):
            continue
        if line.startswith("+"):
            files[current]["added"] += 1
            if marker and GUARDED.match(current) and marker.search(line):
                change["marked"] = True
        elif line.startswith("-"):
            files[current]["removed"] += 1
            if GUARDED.match(current):
                change["removed"].append((number, line[1:]))
        else:
            sys.exit(f"check_patch: {path}:{number}: '{line[:40]}' can't be read")
    if current is not None:
        close_change()
    if not any(GUARDED.match(name) for name in files):
        sys.exit(f"check_patch: {path} changes no file of the bench or model")

    failed = 0
    allowed = ("the ID value, the unlisted addresses nor in a named change" if revision
               else "the ID value nor the unlisted addresses")
    for name, change_of_file in sorted(files.items()):
        if not GUARDED.match(name):
            continue
        ok = not change_of_file["faults"]
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {change_of_file['added']} lines added, "
              f"{change_of_file['removed']} removed"
              + (f", {change_of_file['named']} of them in changes that name a revision {revision} rule"
                 if revision else "")
              + (f", of which {len(change_of_file['faults'])} are neither {allowed}: "
                 + "; ".join(change_of_file["faults"][:3]) if change_of_file["faults"] else ""))
    print(f"check_patch: {len([n for n in files if GUARDED.match(n)]) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
