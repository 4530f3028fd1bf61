#!/usr/bin/env python3
"""Channel-input hold of several layouts, each path split into its clock and data parts, against each layout's sign-off."""
import argparse
import re
import sys

COLUMNS = ["port", "endpoint", "reference", "input_delay", "reference_arrival", "capture_arrival",
           "data_delay", "hold_check", "slack", "cells"]
TIMES = COLUMNS[4:9]
CHANNEL_PORT = re.compile(r"^ch[0-3]_")
MIN_DELAY = re.compile(r"^set_input_delay \S+ -clock \[get_clocks \{\S+\}\] -min .*-reference_pin \[get_pins \{([^}]+)\}\] \[get_ports \{([^}]+)\}\]$")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# parts that add up to the slack may differ from it by rounding alone
SUM_TOLERANCE = 0.05
# the sign-off's own timer against this one
SIGNOFF_TOLERANCE = 0.5


def fail(message):
    sys.exit(f"hold_split: {message}")


def read_paths(name):
    """Rows of the timing script's table, worst first; times in ps."""
    try:
        with open(name) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"{name}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{name}:1: header is not {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{name}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        for column in TIMES:
            try:
                row[column] = float(row[column])
            except ValueError:
                fail(f"{name}:{number}: {column} '{row[column]}' is no number")
        try:
            row["input_delay"] = float(row["input_delay"]) * 1000.0
        except ValueError:
            fail(f"{name}:{number}: input_delay '{row['input_delay']}' is no number")
        if not CHANNEL_PORT.match(row["port"]):
            fail(f"{name}:{number}: {row['port']} is no channel input")
        parts = row["reference_arrival"] + row["input_delay"] + row["data_delay"] - row["capture_arrival"] - row["hold_check"]
        if abs(parts - row["slack"]) > SUM_TOLERANCE:
            fail(f"{name}:{number}: parts add up to {parts:.3f} ps, not the slack {row['slack']:.3f} ps")
        row["cells"] = [cell.rsplit(":", 1) for cell in row["cells"].split(",") if cell]
        for cell in row["cells"]:
            if len(cell) != 2 or not THRESHOLD.search(cell[1]):
                fail(f"{name}:{number}: cell '{':'.join(cell)}' has no known threshold")
        rows.append(row)
    if len(rows) < 5:
        fail(f"{name}: {len(rows)} paths, fewer than five")
    return sorted(rows, key=lambda row: row["slack"])


def read_signoff(folder):
    """The sign-off's FF functional timing: references by port, channel-input hold slacks and reported paths."""
    base = f"{folder}/timing/func/FF"
    references = {}
    try:
        with open(f"{base}/effective.sdc") as file:
            for line in file:
                if match := MIN_DELAY.match(line.strip()):
                    references[match.group(2)] = match.group(1)
        slacks = {}
        with open(f"{base}/sta.tsv") as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if fields[:3] == ["slack", "min", "hold"] and len(fields) > 6 and CHANNEL_PORT.match(fields[6]):
                    slacks[fields[5]] = float(fields[4]) * 1000.0
        with open(f"{base}/hold.rpt") as file:
            report = file.read()
    except OSError as error:
        fail(f"{error.filename}: {error.strerror}")
    if not references:
        fail(f"{base}/effective.sdc: no hold-side input delay with a reference pin")
    if not slacks:
        fail(f"{base}/sta.tsv: no hold slack of a path from a channel input")
    return references, slacks, reported_paths(report, f"{base}/hold.rpt")


def reported_paths(report, name):
    """Channel-input paths in a hold report: endpoint to reference arrival, capture arrival and slack, in ps."""
    paths = {}
    for block in report.split("Startpoint: ")[1:]:
        port = block.split()[0]
        if not CHANNEL_PORT.match(port):
            continue
        endpoint = re.search(r"^Endpoint: (\S+)", block, re.M)
        launch, _, capture = block.partition("input external delay")
        reference = re.findall(r"(-?[\d.]+) \^ \S+/CLK \(", launch)
        slack = re.search(r"(-?[\d.]+)\s+slack \(", capture)
        if not endpoint or not reference or not slack:
            fail(f"{name}: the path from {port} is not understood")
        register = re.search(rf"(-?[\d.]+) \^ {re.escape(endpoint.group(1))}/CLK \(", capture)
        if not register:
            fail(f"{name}: the path from {port} shows no clock at {endpoint.group(1)}")
        paths[f"{endpoint.group(1)}/D"] = {
            "reference_arrival": float(reference[-1]) * 1000.0,
            "capture_arrival": float(register.group(1)) * 1000.0,
            "slack": float(slack.group(1)) * 1000.0,
        }
    return paths


def threshold(master):
    return THRESHOLD.search(master).group(1)


def check_layout(name, rows, folder):
    """Fails where the layout's table differs from its sign-off; returns the lines of its checks."""
    references, slacks, reported = read_signoff(folder)
    for row in rows:
        if references.get(row["port"]) != row["reference"]:
            fail(f"{name}: {row['port']} counts from {row['reference']}, the sign-off from {references.get(row['port'])}")
    worst_port = min(slacks, key=slacks.get)
    worst = slacks[worst_port]
    if abs(rows[0]["slack"] - worst) > SIGNOFF_TOLERANCE:
        fail(f"{name}: worst channel-input hold {rows[0]['slack']:.2f} ps, the sign-off's {worst:.2f} ps at {worst_port}")
    lines = [f"{name}: worst {rows[0]['slack']:.2f} ps, the sign-off's {worst:.2f} ps (sta.tsv), {len(rows)} paths"]
    by_endpoint = {row["endpoint"]: row for row in rows}
    for endpoint, path in reported.items():
        row = by_endpoint.get(endpoint)
        if row is None:
            fail(f"{name}: hold.rpt reports {endpoint}, which no row names")
        for column, value in path.items():
            if abs(row[column] - value) > SIGNOFF_TOLERANCE:
                fail(f"{name}: {endpoint} {column} {row[column]:.2f} ps, hold.rpt {value:.2f} ps")
    # A report without a channel-input path leaves the split unchecked, so it fails.
    if not reported:
        fail(f"{name}: {folder}/timing/func/FF/hold.rpt lists no channel-input path to compare with")
    first = min(reported.values(), key=lambda path: path["slack"])
    lines.append(f"{name}: hold.rpt worst channel input {first['slack']:.2f} ps; its {len(reported)} channel-input paths "
                 "agree in reference, capture and slack")
    return lines


def table(layouts):
    head = f"{'layout':<7} {'port':<16} {'ref':>6} {'capture':>7} {'data':>6} {'check':>6} {'slack':>6}  low-Vt cells"
    lines = [head, "-" * len(head)]
    for name, rows in layouts:
        for row in rows[:5]:
            low = [master for _, master in row["cells"] if threshold(master) != "R"]
            lines.append(f"{name:<7} {row['port']:<16} {row['reference_arrival']:6.1f} {row['capture_arrival']:7.1f} "
                         f"{row['data_delay']:6.1f} {row['hold_check']:6.1f} {row['slack']:+6.1f}  {len(low)} of {len(row['cells'])}")
    lines.append("")
    for name, rows in layouts:
        references = sorted({row["reference"].removesuffix("/CLK") for row in rows})
        lines.append(f"{name}: ref is the early clock arrival at {', '.join(references)}")
    delays = sorted({row["input_delay"] for _, rows in layouts for row in rows})
    lines.append(f"hold-side input delay {delays[0]:.1f} to {delays[-1]:.1f} ps, added to ref")
    lines.append("")
    lines.append(f"{'layout':<7} {'paths':>5} {'cells':>6} {'LVT':>4} {'SLVT':>5} {'paths with LVT or SLVT':>23}")
    for name, rows in layouts:
        cells = {instance: master for row in rows for instance, master in row["cells"]}
        masters = [threshold(master) for master in cells.values()]
        low_paths = sum(any(threshold(master) != "R" for _, master in row["cells"]) for row in rows)
        lines.append(f"{name:<7} {len(rows):>5} {len(masters):>6} {masters.count('L'):>4} {masters.count('SL'):>5} {low_paths:>23}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs=3, action="append", metavar=("NAME", "TABLE", "SIGNOFF"), required=True,
                        help="a layout's name, the timing script's table and its sign-off folder")
    parser.add_argument("-o", "--output", help="write the table here as well")
    arguments = parser.parse_args()

    layouts = [(name, read_paths(paths)) for name, paths, _ in arguments.layout]
    checks = []
    for (name, rows), (_, _, folder) in zip(layouts, arguments.layout):
        checks += check_layout(name, rows, folder)
    text = "\n".join(table(layouts) + [""] + checks) + "\n"
    print(text, end="")
    if arguments.output:
        with open(arguments.output, "w") as file:
            file.write(text)


if __name__ == "__main__":
    main()
