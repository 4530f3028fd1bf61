#!/usr/bin/env python3
"""Content stamps for the build stages.

stage.py fresh NAME INPUT...   exit 0 when NAME was last built from inputs of the same content
stage.py done NAME INPUT...    record the content of the inputs for NAME

An input is a file, a folder (every file below it), or a literal word (a setting).
"""
import hashlib
import os
import sys

STAMPS = os.path.join("build", "stamps")


def digest(inputs):
    total = hashlib.sha256()
    for item in inputs:
        total.update(item.encode() + b"\0")
        if os.path.isdir(item):
            for folder, _, files in sorted(os.walk(item)):
                for name in sorted(files):
                    path = os.path.join(folder, name)
                    total.update(path.encode() + b"\0")
                    with open(path, "rb") as handle:
                        total.update(hashlib.sha256(handle.read()).digest())
        elif os.path.isfile(item):
            with open(item, "rb") as handle:
                total.update(hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("fresh", "done"):
        sys.exit("usage: stage.py fresh|done NAME INPUT...")
    action, name, inputs = sys.argv[1], sys.argv[2], sys.argv[3:]
    path = os.path.join(STAMPS, name)
    value = digest(inputs)
    if action == "done":
        os.makedirs(STAMPS, exist_ok=True)
        with open(path, "w") as handle:
            handle.write(value + "\n")
        return
    try:
        with open(path) as handle:
            recorded = handle.read().strip()
    except FileNotFoundError:
        sys.exit(1)
    sys.exit(0 if recorded == value else 1)


if __name__ == "__main__":
    main()
