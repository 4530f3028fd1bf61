#!/usr/bin/env python3
"""Runs the patched bench on mutants of a revision's new logic.

rev13_mutants.py MUTANTS --src build/rev13/src --design eco/design.json --out DIR --simulate TEMPLATE
                 [--models F ...] [--time-limit SECONDS]

Revision 1.3 runs it on build/rev13/src with eco/design.json, revision 1.4 on
build/rev14/src with eco/design14.json; the design file must name every RTL
and bench file inside --src.

MUTANTS holds a mutant a line (file, text, replacement and what it breaks,
tab-separated). Each is made in a copy of the patched sources, where its text
must occur exactly once, and the bench's runs go through the simulator
command TEMPLATE, with {files}, {top} and {plusargs} filled in, until one
fails. A run passes when the simulator ends with 0 and the last line is
BENCH PASS, with no BENCH FAIL before it, and fails when the simulator ends
with 0, the last line is BENCH FAIL and an ERROR line of the bench comes
before it. Anything else (a build or elaboration error, a crash, a time-out,
no verdict, or a FAIL with no ERROR line) means the mutant was not made, and
its later runs are not tried. A mutant is caught by its first failing run,
printed with that run's first ERROR line, and survives when every run passes.
Exits 1 when any mutant survives or is not made.
"""
import argparse
import json
import os
import re
import shlex
import shutil
import signal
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
    parser.add_argument("--time-limit", type=float, default=600.0)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    src = Path(arguments.src)
    prefix = str(src) + "/"
    rtl = [name[len(prefix):] for name in design["files"] if name.startswith(prefix)]
    bench = [name[len(prefix):] for name in design["bench"]["files"] if name.startswith(prefix)]
    if len(rtl) != len(design["files"]) or len(bench) != len(design["bench"]["files"]):
        sys.exit(f"rev13_mutants: {arguments.design} names files outside {src}")
    runs = [run for run in design["bench"]["plusargs"] if run.strip()]
    if not runs:
        sys.exit(f"rev13_mutants: {arguments.design} lists no bench run")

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
    caught = survivors = faults = 0
    for number, name, text, replacement, what in mutants:
        folder = out / f"m{number}"
        shutil.copytree(src, folder)
        target = folder / name
        source = target.read_text()
        if source.count(text) != 1:
            print(f"NOT MADE m{number} {what}: '{text}' occurs {source.count(text)} times in {name}")
            faults += 1
            continue
        target.write_text(source.replace(text, replacement))
        files = folder / "files.f"
        files.write_text("\n".join([*arguments.models, *(str(folder / f) for f in rtl + bench)]) + "\n")
        outcome = None
        for run in runs:
            log = folder / (run.replace("+", "").replace(" ", "_").replace("=", "-") + ".log")
            verdict, detail = judge(arguments.simulate.format(files=files, top="cdist_tb", plusargs=run), log,
                                    arguments.time_limit)
            if verdict != "pass":
                outcome = (verdict, run, detail)
                break

        if outcome is None:
            print(f"SURVIVED m{number} {what}: every run passes")
            survivors += 1
        elif outcome[0] == "fail":
            print(f"CAUGHT m{number} {what}: {outcome[1]}, {outcome[2]}")
            caught += 1
        else:
            print(f"NOT MADE m{number} {what}: {outcome[1]}, {outcome[2]}")
            faults += 1
    print(f"rev13_mutants: {caught} caught, {survivors} survived, {faults} not made")
    sys.exit(1 if survivors or faults else 0)


def judge(command, log, time_limit):
    """One bench run: ("pass", ""), ("fail", first ERROR line) or ("not made", reason)."""
    with open(log, "w") as handle:
        process = subprocess.Popen(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=time_limit)
        except subprocess.TimeoutExpired:
            # stop the whole group, so that no child of the simulator runs on
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "not made", f"stopped after {time_limit:g} s ({log})"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    if status != 0:
        return "not made", f"the simulator ended with status {status} ({log})"
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if not verdicts or lines[-1] != verdicts[-1]:
        return "not made", f"no bench verdict at the end of {log}"
    if verdicts[-1] == "BENCH PASS":
        if "BENCH FAIL" in verdicts:
            return "not made", f"BENCH PASS after BENCH FAIL in {log}"
        return "pass", ""
    for line in lines:
        found = re.match(r"ERROR (cycle \d+): (.*)", line)
        if found:
            return "fail", f"{found.group(1)}: {found.group(2)}"
        if line == "BENCH FAIL":
            break
    return "not made", f"BENCH FAIL with no ERROR line in {log}"


if __name__ == "__main__":
    main()
