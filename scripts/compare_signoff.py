#!/usr/bin/env python3
"""Worst paths of make paths, or the hand-off SPEF, against the sign-off of the same layout."""

import argparse
import hashlib
import json
import os
import re
import sys

from path_summary import ReportError, read_report

SESSIONS = (("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold"))
AGREEMENT_PS = 1.0

# kinds that report_paths.tcl writes (kind_NAME.rpt), and the sign-off's items
# that hold the same worst path: "all" is every setup or hold check at a
# register or macro pin, whatever the path starts from
KINDS = {
    "setup": (("all", ("register", "input", "macro"), "setup"),
              ("output", ("output",), "output_setup"),
              ("recovery", ("recovery",), "recovery")),
    "hold": (("all", ("register", "input", "macro"), "hold"),
             ("output", ("output",), "output_hold")),
}
# kinds that the record does not tell apart, from the sign-off's own path table
PARTS = ("register", "input", "macro")
ITEM_SLACK = re.compile(r"^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns\b.*?, (\S+) to (\S+)$")


class CompareError(Exception):
    pass


def load_record(folder, layout):
    record_file = os.path.join(folder, "report.json")
    try:
        with open(record_file, encoding="utf-8") as handle:
            record = json.load(handle)
        inputs = record["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CompareError(f"{record_file}: no sign-off record ({error})")
    try:
        with open(layout, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        raise CompareError(f"{layout}: can't be read ({error.strerror})")
    # the record names the layout by its path in the build folder
    recorded = [value for key, value in inputs.items() if os.path.basename(key) == os.path.basename(layout)]
    if digest not in recorded:
        raise CompareError(f"{layout} is not the layout that {record_file} signed off")
    return record


def record_items(record, record_file):
    """item name: (slack in ps, startpoint, endpoint) of the sign-off's slack check"""
    try:
        items = record["checks"]["slack"]["items"]
    except (KeyError, TypeError):
        raise CompareError(f"{record_file}: no slack check")
    found = {}
    for item in items:
        match = ITEM_SLACK.match(item.get("text", ""))
        if match:
            found[item["name"]] = (float(match[1]) * 1000, match[2], match[3])
    return found


def signoff_parts(table_file):
    """(check role, kind): (slack in ps, startpoint, endpoint) from the sign-off's path table"""
    ports, macro_pins, slacks = set(), set(), []
    try:
        with open(table_file, encoding="utf-8") as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                if words[0] == "port":
                    ports.add(words[1])
                elif words[0] == "macro_pin":
                    macro_pins.add(words[1])
                elif words[0] == "slack":
                    slacks.append(words)
    except OSError as error:
        raise CompareError(f"{table_file}: can't be read ({error.strerror})")
    worst = {}
    for words in slacks:
        try:
            _, _, role, _, slack, end, start = words
            slack = float(slack) * 1000
        except ValueError:
            raise CompareError(f"{table_file}: unexpected slack line: {' '.join(words)}")
        if role not in ("setup", "hold") or end in ports:
            continue
        kind = "input" if start in ports else "macro" if end in macro_pins else "register"
        if (role, kind) not in worst or slack < worst[(role, kind)][0]:
            worst[(role, kind)] = (slack, start, end)
    if not slacks:
        raise CompareError(f"{table_file}: no slack lines")
    return worst


def own_kinds(folder):
    """kind: (slack in ps, startpoint, endpoint) from the kind_*.rpt of a session"""
    found = {}
    try:
        names = sorted(os.listdir(folder))
    except OSError as error:
        raise CompareError(f"{folder}: can't be read ({error.strerror})")
    for name in names:
        if match := re.fullmatch(r"kind_(\w+)\.rpt", name):
            path = min(read_report(os.path.join(folder, name)), key=lambda path: path.slack)
            found[match[1]] = (path.slack, path.start, path.end)
    if not found:
        raise CompareError(f"{folder}: no kind_*.rpt")
    return found


def compare_paths(options):
    record_file = os.path.join(options.signoff, "report.json")
    items = record_items(load_record(options.signoff, options.layout), record_file)
    rows, failed = [], 0
    for mode, corner, check in SESSIONS:
        session = f"{mode}_{corner}"
        ours = own_kinds(os.path.join(options.folder, session))
        parts = signoff_parts(os.path.join(options.signoff, "timing", mode, corner, "sta.tsv"))
        wanted = [(label, kinds, f"{item}/{mode}/{corner}", items.get(f"{item}/{mode}/{corner}"))
                  for label, kinds, item in KINDS[check]]
        wanted[1:1] = [(kind, (kind,), f"path table, {kind}", parts.get((check, kind))) for kind in PARTS]
        for label, kinds, source, theirs in wanted:
            here = [ours[kind] for kind in kinds if kind in ours]
            here = min(here) if here else None
            if here is None and theirs is None:
                continue
            if here is None or theirs is None:
                note = "missing here" if here is None else "missing at sign-off"
                failed += 1
            else:
                note = "" if abs(here[0] - theirs[0]) <= AGREEMENT_PS else "differs"
                if note:
                    failed += 1
                elif theirs[2] != here[2] and not theirs[2].startswith(here[2] + "/"):
                    note = "other endpoint"
            rows.append([mode, check, label, "-" if here is None else f"{here[0]:.2f}",
                         "-" if theirs is None else f"{theirs[0]:.2f}",
                         "-" if here is None or theirs is None else f"{here[0] - theirs[0]:+.2f}",
                         note, (here or theirs)[2], source])
    header = ["mode", "check", "kind", "here", "sign-off", "difference", "", "endpoint", "sign-off's figure"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = [f"Worst slack by endpoint kind against the sign-off ({options.signoff}), in ps,",
             f"setup at SS and hold at FF, each within {AGREEMENT_PS:g} ps", ""]
    for row in [header] + rows:
        cells = [cell.rjust(width) if column in (3, 4, 5) else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines += ["", f"compare_signoff: {len(rows) - failed} passed, {failed} failed"]
    return lines, failed


def compare_spef(options):
    try:
        load_record(options.signoff, options.layout)
    except CompareError as error:
        return [f"compare_signoff: not compared, {error}"], 0
    theirs_file = os.path.join(options.signoff, "parasitics", "SS.spef")
    texts = []
    for file_name in (options.spef, theirs_file):
        try:
            with open(file_name, encoding="utf-8") as handle:
                texts.append([(number, line) for number, line in enumerate(handle, 1) if not line.startswith("*DATE")])
        except OSError as error:
            raise CompareError(f"{file_name}: can't be read ({error.strerror})")
    if [line for _, line in texts[0]] != [line for _, line in texts[1]]:
        first = next((mine[0] for mine, theirs in zip(*texts) if mine[1] != theirs[1]), min(len(text) for text in texts) + 1)
        return [f"compare_signoff: {options.spef} differs from {theirs_file} from its line {first} on, the date aside"], 1
    return [f"compare_signoff: {options.spef} equals {theirs_file} but for its date"], 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    paths = commands.add_parser("paths", help="worst slack by endpoint kind of make paths")
    paths.add_argument("folder", help="folder with one subfolder a session (func_SS, func_FF, shift_SS, shift_FF)")
    paths.add_argument("-o", "--output")
    spef = commands.add_parser("spef", help="the hand-off SPEF, where the sign-off took this layout")
    spef.add_argument("spef")
    for command in (paths, spef):
        command.add_argument("--signoff", required=True, help="the sign-off's folder, with report.json")
        command.add_argument("--layout", required=True, help="the layout's DEF, as the sign-off took it")
    options = parser.parse_args()

    try:
        lines, failed = (compare_paths if options.command == "paths" else compare_spef)(options)
    except (CompareError, ReportError) as error:
        print(f"compare_signoff: {error}", file=sys.stderr)
        return 2
    text = "\n".join(lines) + "\n"
    if getattr(options, "output", None):
        with open(options.output, "w", encoding="utf-8") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
