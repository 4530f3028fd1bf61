#!/usr/bin/env python3
"""Setup paths of a layout stage by kind: what stage_paths.tcl wrote, in short.

stage_summary.py FOLDER --stage NAME [-o SUMMARY]

Counts the clk_core endpoints near failing by the unit that launches and the
unit that captures, gives the worst of each kind, the ten worst endpoints and
each port group's worst setup path against its budget. Any line it can't read
fails the run.
"""

import argparse
import collections
import os
import re
import sys

from path_summary import INTERFACES, ReportError, path_row, read_report, table, unit_and_name, worst, worst_endpoints

ROW = re.compile(r"^(\S+)\t(\S+)\t(-?\d+(?:\.\d+)?)$")


def read_endpoints(file_name):
    try:
        with open(file_name, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{file_name}: can't be read ({error.strerror})")
    if not lines or not lines[0].startswith("# startpoint"):
        raise ReportError(f"{file_name}: no header line")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        match = ROW.match(line)
        if not match:
            raise ReportError(f"{file_name}, line {number}: unexpected line: {line.strip()}")
        rows.append((match[1], match[2], float(match[3])))
    return rows


def side(pin):
    # a port has no instance part; a register pin is instance/pin
    if "/" not in pin:
        return "port " + unit_and_name(pin, True)[0]
    return unit_and_name(pin, False)[0]


def kinds_section(rows):
    kinds = collections.defaultdict(list)
    for start, end, slack in rows:
        kinds[(side(start), side(end))].append((slack, start, end))
    ordered = sorted(kinds.items(), key=lambda item: min(item[1])[0])
    table_rows = []
    for (start_unit, end_unit), paths in ordered:
        slack, start, end = min(paths)
        failing = sum(1 for path in paths if path[0] < 0)
        _, end_name = unit_and_name(end, "/" not in end)
        table_rows.append([start_unit, end_unit, str(len(paths)), str(failing), f"{slack:.1f}", end_name])
    return table(["from", "to", "endpoints", "failing", "worst", "worst endpoint"], table_rows, right=(2, 3, 4))


def port_rows(reports):
    rows = []
    for interface, label in INTERFACES:
        for direction in ("in", "out"):
            setup = worst(reports[f"port_{interface}_{direction}"])
            budget = setup.input_delay if direction == "in" else setup.output_delay
            if budget is None:
                raise ReportError(f"{label} {direction}puts: the worst setup path has no port delay")
            period = setup.period()
            inside = setup.end_pin() if direction == "in" else setup.start_pin()
            inside_unit, inside_name = unit_and_name(inside, False)
            port = setup.start if direction == "in" else setup.end
            rows.append([f"{label} {direction}puts", f"{period:.0f}", f"{budget:.0f}", f"{period - budget:.0f}",
                         f"{period - budget - setup.slack:.1f}", f"{setup.slack:.1f}", port,
                         f"{inside_unit} {inside_name}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the folder that stage_paths.tcl wrote")
    parser.add_argument("--stage", required=True, help="the stage's name, for the title")
    parser.add_argument("-o", "--output")
    options = parser.parse_args()
    try:
        names = ["worst", "risk_die_crc", "risk_broadcast_ready"] + [f"port_{interface}_{direction}" for interface, _ in INTERFACES
                             for direction in ("in", "out")]
        reports = {name: read_report(os.path.join(options.folder, f"{name}.rpt")) for name in names}
        rows = read_endpoints(os.path.join(options.folder, "endpoints.tsv"))
        if not rows:
            raise ReportError(f"{options.folder}/endpoints.tsv: no endpoint near failing")
        lines = [f"Setup at SS, functional mode, at {options.stage}; slack in ps", ""]
        lines += [f"clk_core endpoints near failing, by the unit that launches and the one that captures "
                  f"({len(rows)} endpoints, {sum(1 for row in rows if row[2] < 0)} failing)", ""]
        lines += kinds_section(rows)
        lines += ["", "Ten worst endpoints of every path group", ""]
        lines += table(["from", "startpoint", "to", "endpoint", "slack"],
                       [path_row(path) for path in worst_endpoints(reports["worst"], 10)], right=(4,))
        lines += ["", "Known risks: the worst path into a die's CRC-32 register in the hub, and from a channel's",
                  "space flag through the broadcast ready", ""]
        lines += table(["risk", "from", "startpoint", "to", "endpoint", "slack"],
                       [["die CRC loop"] + path_row(worst(reports["risk_die_crc"])),
                        ["broadcast ready"] + path_row(worst(reports["risk_broadcast_ready"]))], right=(5,))
        lines += ["", "Port groups: the worst setup path of each against its budget; inside = period - budget,",
                  "used = inside - slack (the block's part, with skew to the reference register, setup and uncertainty)",
                  ""]
        lines += table(["group", "period", "budget", "inside", "used", "slack", "port", "register"],
                       port_rows(reports), right=(1, 2, 3, 4, 5))
    except ReportError as error:
        print(f"stage_summary: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    if options.output:
        with open(options.output, "w", encoding="utf-8") as handle:
            handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
