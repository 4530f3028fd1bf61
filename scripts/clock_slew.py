#!/usr/bin/env python3
"""Judge the clock slew that scripts/clock_slew.tcl read at each corner and mode.

Reads FOLDER/slew_MODE_CORNER.tsv for every mode and corner asked for, writes a
short report and ends with a PASS or FAIL line. It fails where a pin is over
the limit, a report is missing, a line can't be read, a report holds no
register or macro clock pin of a clock, or the reports hold different pins.

Usage: clock_slew.py FOLDER [--limit PS] [--corners SS TT FF] [--modes func shift]
                     [--name NAME] [-o REPORT]
"""

import argparse
import re
import sys
from pathlib import Path

CLOCKS = ("clk_core", "clk_apb")
KINDS = ("port", "buffer", "gate", "logic", "register", "macro")
SINKS = ("register", "macro")
HEADER = "clock\tkind\tcell\tpin\tslew_ps"
LISTED = 24


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def read_report(path, mode, corner):
    """Rows (clock, kind, cell, pin, slew) of one report, or raise ValueError."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    title = f"# clock slew, corner {corner}, mode {mode}"
    if len(lines) < 3 or lines[0] != title:
        raise ValueError(f"{path}: line 1 is not '{title}'")
    if lines[1] != HEADER:
        raise ValueError(f"{path}: line 2 is not the column header")
    trailer = re.fullmatch(r"# pins (\d+)", lines[-1])
    if not trailer:
        raise ValueError(f"{path}: the last line is not '# pins N', so the file may be cut short")
    rows = []
    for number, line in enumerate(lines[2:-1], start=3):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in CLOCKS or fields[1] not in KINDS or not fields[3]:
            raise ValueError(f"{path}: can't read line {number}: {line!r}")
        try:
            slew = float(fields[4])
        except ValueError:
            raise ValueError(f"{path}: can't read the slew on line {number}: {line!r}") from None
        if not slew > 0:
            raise ValueError(f"{path}: line {number} gives no slew: {line!r}")
        rows.append((fields[0], fields[1], fields[2], fields[3], slew))
    if int(trailer.group(1)) != len(rows):
        raise ValueError(f"{path}: {len(rows)} rows where the last line counts {trailer.group(1)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--limit", type=float, default=60.0)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--name", default=None)
    parser.add_argument("-o", "--output", type=Path)
    args = parser.parse_args()

    name = args.name or str(args.folder)
    report = [f"Clock slew of {name}, every pin of clk_core and clk_apb, limit {args.limit:.1f} ps", ""]
    failures = []
    reports = {}
    for mode in args.modes:
        for corner in args.corners:
            path = args.folder / f"slew_{mode}_{corner}.tsv"
            try:
                rows = read_report(path, mode, corner)
            except ValueError as error:
                failures.append(f"FAIL {mode} {corner}: {error}")
                continue
            for clock in CLOCKS:
                if not any(row[0] == clock and row[1] in SINKS for row in rows):
                    failures.append(f"FAIL {mode} {corner}: {path} holds no register or macro clock pin of {clock}")
            reports[(mode, corner)] = rows

    # one table row a mode and corner
    report.append(f"{'mode':<6} {'corner':<6} {'pins':>6} {'over':>5} {'worst_ps':>9} {'sinks_ps':>9}  worst pin")
    over_all = []
    for (mode, corner), rows in reports.items():
        worst = max(rows, key=lambda row: row[4])
        sinks = [row[4] for row in rows if row[1] in SINKS]
        over = [row for row in rows if row[4] > args.limit]
        over_all += [(mode, corner, row) for row in over]
        if over:
            failures.append(f"FAIL {mode} {corner}: {counted(len(over), 'pin')} over {args.limit:.1f} ps, worst "
                            f"{worst[4]:.2f} ps at {worst[3]} ({worst[0]} {worst[1]})")
        report.append(f"{mode:<6} {corner:<6} {len(rows):>6} {len(over):>5} {worst[4]:>9.2f} "
                      f"{max(sinks, default=0):>9.2f}  {worst[3]} ({worst[0]} {worst[1]} {worst[2]})")
    report.append("")
    report.append("sinks_ps is the worst register or macro clock pin.")

    # every report holds the same pins
    if reports:
        first_key, first_rows = next(iter(reports.items()))
        first_pins = {(row[0], row[3]) for row in first_rows}
        kinds = {kind: sum(1 for row in first_rows if row[1] == kind) for kind in KINDS}
        report.append("Pins a report: " + ", ".join(f"{kind} {count}" for kind, count in kinds.items()) + ".")
        for key, rows in reports.items():
            pins = {(row[0], row[3]) for row in rows}
            if pins != first_pins:
                failures.append(f"FAIL {key[0]} {key[1]}: {len(pins ^ first_pins)} pins differ from "
                                f"those of {first_key[0]} {first_key[1]}")

    # the worst pins over the limit
    if over_all:
        shown = sorted(over_all, key=lambda item: -item[2][4])[:LISTED]
        report += ["", f"Over {args.limit:.1f} ps, {len(shown)} worst of {len(over_all)}:"]
        for mode, corner, row in shown:
            report.append(f"  {mode:<6} {corner:<3} {row[4]:>7.2f}  {row[3]} ({row[0]} {row[1]} {row[2]})")

    report.append("")
    if failures:
        report += failures
        report.append(f"FAIL clock_slew: {counted(len(failures), 'failure')}")
    else:
        pins = sum(len(rows) for rows in reports.values())
        worst_mode, worst_corner = max(reports, key=lambda key: max(row[4] for row in reports[key]))
        worst = max(row[4] for row in reports[(worst_mode, worst_corner)])
        report.append(f"PASS clock_slew: {counted(pins, 'pin')} in {counted(len(reports), 'report')} within {args.limit:.1f} ps, "
                      f"worst {worst:.2f} ps ({worst_mode} {worst_corner})")
    text = "\n".join(report) + "\n"
    if args.output:
        args.output.write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
