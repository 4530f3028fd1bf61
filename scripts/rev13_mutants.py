#!/usr/bin/env python3
"""Runs the patched bench on mutants of a revision's new logic.

rev13_mutants.py MUTANTS --src build/rev13/src --design eco/design.json --out DIR --simulate TEMPLATE [--models F ...]

Revision 1.3 runs it on build/rev13/src with eco/design.json, revision 1.4 on
build/rev14/src with eco/design14.json; the design file must name every RTL
and bench file inside --src.

MUTANTS holds a mutant a line (file, text, replacement and what it breaks,
tab-separated). Each is made in a copy of the patched sources, where its text
must occur exactly once, and the bench's runs go through the simulator
command TEMPLATE, with {files}, {top} and {plusargs} filled in, until one
fails. A run passes as the sign-off judges a bench run: the simulator ends
with 0 and the last line is BENCH PASS, with no BENCH FAIL before it. A mutant that every
run passes survives. Prints a line a mutant and exits 1 when any survives or
can't be made.
"""
import argparse
import json
import shlex
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutants")
    parser.add_argument("--src", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    src = Path(arguments.src)
    prefix = str(src) + "/"
    rtl = [name[len(prefix):] for name in design["files"] if name.startswith(prefix)]
    bench = [name[len(prefix):] for name in design["bench"]["files"] if name.startswith(prefix)]
    if len(rtl) != len(design["files"]) or len(bench) != len(design["bench"]["files"]):
        sys.exit(f"rev13_mutants: {arguments.design} names files outside {src}")
    runs = design["bench"]["plusargs"]

    mutants = []
    for number, line in enumerate(Path(arguments.mutants).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"rev13_mutants: {arguments.mutants}:{number}: '{line[:60]}' can't be read")
        mutants.append((number, *fields))
    if not mutants:
        sys.exit(f"rev13_mutants: {arguments.mutants} holds no mutant")

    out = Path(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    survivors = faults = 0
    for number, name, text, replacement, what in mutants:
        folder = out / f"m{number}"
        shutil.copytree(src, folder)
        target = folder / name
        source = target.read_text()
        if source.count(text) != 1:
            print(f"FAULT m{number} {what}: '{text}' occurs {source.count(text)} times in {name}")
            faults += 1
            continue
        target.write_text(source.replace(text, replacement))
        files = folder / "files.f"
        files.write_text("\n".join([*arguments.models, *(str(folder / f) for f in rtl + bench)]) + "\n")
        caught = None
        for run in runs:
            log = folder / (run.replace("+", "").replace(" ", "_").replace("=", "-") + ".log")
            command = shlex.split(arguments.simulate.format(files=files, top="cdist_tb", plusargs=run))
            with open(log, "w") as handle:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
            lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
            passed = status == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
            if not passed:
                caught = run
                break
        if caught:
            print(f"CAUGHT m{number} {what}: by {caught}")
        else:
            print(f"SURVIVED m{number} {what}: every run passes")
            survivors += 1
    print(f"rev13_mutants: {len(mutants) - survivors - faults} caught, {survivors} survived, {faults} not made")
    sys.exit(1 if survivors or faults else 0)


if __name__ == "__main__":
    main()
