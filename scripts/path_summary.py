#!/usr/bin/env python3
"""Short summary of the worst timing paths that report_paths.tcl reported."""

import argparse
import os
import re
import sys
from dataclasses import dataclass, field

SESSIONS = ("func_SS", "func_FF", "shift_SS", "shift_FF")
INTERFACES = (("ingress", "ingress"), ("readback", "readback"), ("ch0", "channel 0"), ("ch1", "channel 1"),
              ("ch2", "channel 2"), ("ch3", "channel 3"), ("apb", "APB"))

NUMBER = r"-?\d+(?:\.\d+)?"
HEADER = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
HEADER_MORE = re.compile(r"^\s+\((.*)\)$")
GROUP = re.compile(r"^Path Group: (.+)$")
# a session with several corners names the path's corner; setup comes from the slow one
CORNER = re.compile(r"^Corner: (\S+)$")
TYPE = re.compile(r"^Path Type: (max|min)$")
COLUMNS = re.compile(r"^\s*Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")
POINT = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[\^v] )?\s*(\S.*)$")
CLOCK_PIN = re.compile(rf"^\s*{NUMBER}\s+[\^v] (\S+) \(\S+\)$")
TOTAL = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time)$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
KNOWN_STEPS = ("clock source latency", "clock network delay", "clock uncertainty", "clock reconvergence pessimism",
               "library ", "time borrowed", "time given")

UNITS = (
    (re.compile(r"^u_store\.g_ring\[(\d+)\]\.u_ram_(low|high)\."), lambda m: f"ram{m[1]}.{m[2]}"),
    (re.compile(r"^g_channel\[(\d+)\]\.u_channel\."), lambda m: f"ch{m[1]}"),
    (re.compile(r"^u_(core|apb)_reset_sync\."), lambda m: f"{m[1]}_reset_sync"),
    (re.compile(r"^u_apb\.u_core_reset_monitor\."), lambda m: "apb_reset_monitor"),
    (re.compile(r"^u_apb\.u_acknowledge_sync\."), lambda m: "apb_ack_sync"),
    (re.compile(r"^u_regs\.u_request_sync\."), lambda m: "regs_request_sync"),
    (re.compile(r"^u_(ingress|hub|store|merge|apb|regs)\."), lambda m: m[1]),
)
PLAIN_PINS = {"D", "Q", "QN", "CLK"}


class ReportError(Exception):
    pass


@dataclass
class Path:
    start: str = ""
    start_port: bool = False
    end: str = ""
    end_port: bool = False
    group: str = ""
    check: str = ""
    launch: list = field(default_factory=list)
    capture: list = field(default_factory=list)
    launch_edge: float = None
    launch_clock: str = ""
    capture_edge: float = None
    capture_clock: str = ""
    bound: float = None
    input_delay: float = None
    output_delay: float = None
    slack: float = None

    def start_pin(self):
        if self.start_port:
            return self.start
        own = [pin for pin in self.launch if pin.startswith(self.start + "/")]
        return own[-1] if own else self.start

    def end_pin(self):
        if not self.launch:
            raise ReportError(f"{self.start} to {self.end}: no data path")
        return self.launch[-1]

    def period(self):
        if self.bound is not None:
            return self.bound
        if self.capture_edge is None or self.launch_edge is None:
            raise ReportError(f"{self.start} to {self.end}: no clock edges")
        return self.capture_edge - self.launch_edge


def parse_block(lines, where):
    path = Path()
    side = "header"
    for line in lines:
        if not line.strip() or RULE.match(line) or COLUMNS.match(line):
            continue
        if side == "header":
            if match := HEADER.match(line):
                role = match[1]
                describe = match[3] or ""
                setattr(path, "start" if role == "Startpoint" else "end", match[2])
                port = describe.startswith(("input port", "output port"))
                setattr(path, "start_port" if role == "Startpoint" else "end_port", port)
                continue
            if HEADER_MORE.match(line):
                continue
            if match := GROUP.match(line):
                path.group = match[1]
                continue

            if match := TYPE.match(line):
                path.check = match[1]
                side = "launch"
                continue
            raise ReportError(f"{where}: unexpected header line: {line.strip()}")
        if (match := CORNER.match(line)) and side == "launch" and not path.launch:
            if match[1] not in ("slow", "fast"):
                raise ReportError(f"{where}: unknown corner {match[1]}")
            continue
        if match := SLACK.match(line):
            path.slack = float(match[1])
            side = "done"
            continue
        if match := TOTAL.match(line):
            if match[2] == "data arrival time" and side == "launch":
                side = "capture"
            elif match[2] == "data required time" and side == "capture":
                side = "summary"
            continue
        if (match := CLOCK_PIN.match(line)) and side == "capture":
            path.capture.append(match[1])
            continue
        match = POINT.match(line)
        if side in ("summary", "done") or not match:
            raise ReportError(f"{where}: unexpected line: {line.strip()}")
        delay, time, text = float(match[1]), float(match[2]), match[3]
        if edge := CLOCK_EDGE.match(text):
            if side == "launch":
                path.launch_edge, path.launch_clock = time, edge[1]
            else:
                path.capture_edge, path.capture_clock = time, edge[1]
        elif text == "input external delay":
            path.input_delay = delay
        elif text == "output external delay":
            path.output_delay = -delay
        elif text in ("max_delay", "min_delay"):
            path.bound = delay
        elif pin := PIN.match(text):
            (path.launch if side == "launch" else path.capture).append(pin[1])
        elif not text.startswith(KNOWN_STEPS):
            raise ReportError(f"{where}: unexpected line: {line.strip()}")
    missing = [name for name in ("start", "end", "group", "check", "slack") if getattr(path, name) in ("", None)]
    if missing:
        raise ReportError(f"{where}: path without {', '.join(missing)}")
    return path


def read_report(file_name):
    try:
        with open(file_name, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"{file_name}: can't be read ({error.strerror})")
    if not text.strip() or text.strip() == "No paths found.":
        raise ReportError(f"{file_name}: no paths")
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    if blocks[0].strip():
        raise ReportError(f"{file_name}: unexpected text before the first path: {blocks[0].strip().splitlines()[0]}")
    return [parse_block(block.splitlines(), f"{file_name}, path {number}")
            for number, block in enumerate(blocks[1:], 1)]


def unit_and_name(pin, port):
    if port:
        return re.sub(r"\[\d+\]$", "", pin), pin
    instance, _, pin_name = pin.rpartition("/") if "/" in pin else (pin, "", "")
    unit, rest = "top", instance
    for pattern, label in UNITS:
        if match := pattern.match(instance):
            unit, rest = label(match), instance[match.end():]
            break
    rest = re.sub(r"\$_[A-Za-z0-9_]*$", "", rest).replace(".u_icg", "")
    if pin_name and (pin_name not in PLAIN_PINS or unit.startswith("ram")):
        rest += "/" + pin_name
    return unit, rest


def path_row(path):
    start_unit, start = unit_and_name(path.start_pin(), path.start_port)
    end_unit, end = unit_and_name(path.end_pin(), path.end_port)
    return [start_unit, start, end_unit, end, f"{path.slack:.1f}"]


def worst(paths):
    return min(paths, key=lambda path: path.slack)


def worst_endpoints(paths, count):
    chosen, seen = [], set()
    for path in sorted(paths, key=lambda path: path.slack):
        if path.end_pin() not in seen:
            seen.add(path.end_pin())
            chosen.append(path)
    return chosen[:count]


def read_references(folder):
    """clock: (register clock pin, early, late) that the port delays of a session count from"""
    file_name = os.path.join(folder, "references.txt")
    references = {}
    try:
        with open(file_name, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                try:
                    references[words[0]] = (words[1], float(words[2]), float(words[3]))
                except (IndexError, ValueError):
                    raise ReportError(f"{file_name}, line {number}: unexpected line: {line.strip()}")
    except OSError as error:
        raise ReportError(f"{file_name}: can't be read ({error.strerror})")
    return references


def table(header, rows, right=()):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).rjust(width) if column in right else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def short_reference(pin):
    unit, name = unit_and_name(pin.rsplit("/", 1)[0], False)
    return f"{unit} {name}"


def port_section(reports, references):
    rows = []
    for interface, label in INTERFACES:
        for direction in ("in", "out"):
            setup = worst(reports["func_SS"][f"port_{interface}_{direction}"])
            hold = worst(reports["func_FF"][f"port_{interface}_{direction}"])
            # the report's port delay holds the late arrival at the reference register
            clock = setup.launch_clock if direction == "in" else setup.capture_clock
            late = references["func_SS"].get(clock, ("", 0.0, 0.0))[2]
            if direction == "in" and setup.input_delay is not None:
                budget = setup.input_delay - late
            elif direction == "out" and setup.output_delay is not None:
                budget = setup.output_delay + late
            else:
                raise ReportError(f"{label} {direction}puts: the worst setup path has no port delay")
            period = setup.period()
            inside = setup.end_pin() if direction == "in" else setup.start_pin()
            inside_unit, inside_name = unit_and_name(inside, False)
            port = setup.start if direction == "in" else setup.end
            rows.append([f"{label} {direction}puts", f"{period:.0f}", f"{budget:.0f}", f"{setup.slack:.1f}",
                         f"{period - budget - setup.slack:.1f}", port, f"{inside_unit} {inside_name}",
                         f"{hold.slack:.1f}"])
    lines = ["Port groups, func: setup at SS against the port delay (budget), hold at FF against 0 ps",
             "used = period - budget - setup slack, the part of the period taken inside the block,",
             "with the skew to the reference register, setup time and uncertainty",
             ""]
    lines += table(["group", "period", "budget", "setup", "used", "port", "register", "hold"], rows,
                   right=(1, 2, 3, 4, 7))
    lines += ["", "Port delays count from the clock at the reference register that the sign-off picked,",
              "late for setup and early for hold, as the sign-off times them:"]
    for session, corner, side in (("func_SS", "SS", 2), ("func_FF", "FF", 1)):
        for clock, reference in sorted(references[session].items()):
            lines.append(f"  {clock} at {corner}: {short_reference(reference[0])}, {reference[side]:.1f} ps")
    return lines


def shift_section(reports):
    rows = []
    for check, session in (("setup", "shift_SS"), ("hold", "shift_FF")):
        corner = session.split("_")[1]
        rows.append([check, corner, "mode"] + path_row(worst(reports[session]["worst"])))
        rows.append([check, corner, "chain"] + path_row(worst(reports[session]["shift"])))
    lines = ["Shift mode: worst path of the mode, and worst path into a scan input or out at scan_out", ""]
    return lines + table(["check", "corner", "scope", "from", "startpoint", "to", "endpoint", "slack"], rows,
                         right=(7,))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with one subfolder a session (func_SS, func_FF, shift_SS, shift_FF)")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    try:
        reports = {}
        for session in SESSIONS:
            names = ["worst", "shift"] + (["risk_die_crc", "risk_broadcast_ready"] if session.startswith("func") else []) + [f"port_{interface}_{direction}" for interface, _ in INTERFACES
                                          for direction in ("in", "out")]
            reports[session] = {name: read_report(os.path.join(options.folder, session, f"{name}.rpt"))
                                for name in names}
        references = {session: read_references(os.path.join(options.folder, session))
                      for session in ("func_SS", "func_FF")}

        lines = ["Timing paths of the finished layout with the sign-off parasitics, slack in ps", ""]
        lines += ["Setup, func, SS: ten worst endpoints", ""]
        lines += table(["from", "startpoint", "to", "endpoint", "slack"],
                       [path_row(path) for path in worst_endpoints(reports["func_SS"]["worst"], 10)], right=(4,))
        lines += ["", "Hold, func, FF: ten worst endpoints", ""]
        lines += table(["from", "startpoint", "to", "endpoint", "slack"],
                       [path_row(path) for path in worst_endpoints(reports["func_FF"]["worst"], 10)], right=(4,))
        lines += ["", "Known risks, func: the worst path into a die's CRC-32 register in the hub, and from a",
                  "channel's space flag through the broadcast ready; setup at SS, hold at FF", ""]
        lines += table(["risk", "check", "from", "startpoint", "to", "endpoint", "slack"],
                       [[label, check] + path_row(worst(reports[session][name]))
                        for label, name in (("die CRC loop", "risk_die_crc"), ("broadcast ready", "risk_broadcast_ready"))
                        for check, session in (("setup", "func_SS"), ("hold", "func_FF"))], right=(6,))
        lines += [""] + port_section(reports, references)
        lines += [""] + shift_section(reports)
    except ReportError as error:
        print(f"path_summary: {error}", file=sys.stderr)
        return 1

    partial = options.output + ".part"
    with open(partial, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(partial, options.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
