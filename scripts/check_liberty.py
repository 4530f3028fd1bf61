#!/usr/bin/env python3
"""Hold the hand-off Liberty views to the port timing of the block."""
import argparse
import fnmatch
import re
import sys

from scan_chains import Netlist, NetlistError

# clocks that each port is timed against; the first pattern that matches wins
PORT_CLOCKS = [
    ("clk_core", "clock"),
    ("clk_apb", "clock"),
    ("rst_core_n", "reset"),
    ("rst_apb_n", "reset"),
    ("scan_en", ("clk_core", "clk_apb")),
    ("scan_in[[]8]", ("clk_apb",)),
    ("scan_out[[]8]", ("clk_apb",)),
    ("apb_*", ("clk_apb",)),
    ("ing_*", ("clk_core",)),
    ("rbo_*", ("clk_core",)),
    ("ch[0-3]_*", ("clk_core",)),
    ("scan_*", ("clk_core",)),
]
INPUT_CHECKS = {"setup_rising", "hold_rising"}
OUTPUT_ARCS = {"rising_edge"}
RESET_CHECKS = {"recovery_rising", "removal_rising"}
LATENCY_ARCS = {"min_clock_tree_path", "max_clock_tree_path"}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(path):
    try:
        text = open(path, encoding="utf-8").read()
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(f"{path}: can't be read ({error})")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}: unbalanced '}}'")
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[name] = " ".join(token.strip('"') for token in tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(name, args)
                position = close + 2 if after == ";" else close + 1
        else:
            raise LibertyError(f"{path}: '{name} {following}' is not understood")
    if len(stack) != 1:
        raise LibertyError(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def cell_pins(library, name):
    cells = library.find("cell")
    if [cell.args for cell in cells] != [[name]]:
        raise LibertyError(f"cells {[cell.args for cell in cells]}, want only {name}")
    pins = {}
    for group in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
        arcs = [(timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"), timing)
                for timing in group.find("timing")]
        pins[group.args[0]] = {
            "direction": group.attributes.get("direction", ""),
            "clock": group.attributes.get("clock", "false") == "true",
            "arcs": arcs,
        }
    return pins


def rule(port):
    for pattern, clocks in PORT_CLOCKS:
        if fnmatch.fnmatchcase(port, pattern):
            return clocks
    return None


def first_value(timing, table):
    for group in timing.find(table):
        values = group.attributes.get("values")
        if values:
            return float(values[0].split(",")[0])
    return None


def check_library(path, cell, ports, unread, check):
    library = parse(path)
    pins = cell_pins(library, cell)
    label = path.rsplit("/", 1)[-1]

    if ports:
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        turned = sorted(name for name in set(ports) & set(pins) if pins[name]["direction"] != ports[name])
        check(f"{label} pins_match_netlist", not missing and not extra and not turned,
              f"{len(ports)} ports; {len(missing)} without a pin {missing[:3]}, {len(extra)} pins without a port "
              f"{extra[:3]}, {len(turned)} with another direction {turned[:3]}")

    faults = {"clocks": [], "inputs": [], "outputs": [], "resets": [], "unread": [], "unknown": []}
    counts = {key: 0 for key in faults}
    latency = {}
    bare = 0
    for name, pin in sorted(pins.items()):
        clocks = rule(name)
        arcs = {(related, kind) for related, kind, _ in pin["arcs"]}
        if clocks is None:
            counts["unknown"] += 1
            faults["unknown"].append(name)
        elif clocks == "clock":
            counts["clocks"] += 1
            kinds = {kind for _, kind, _ in pin["arcs"]}
            if not pin["clock"] or pin["direction"] != "input" or not LATENCY_ARCS <= kinds:
                faults["clocks"].append(f"{name} (clock {pin['clock']}, arcs {sorted(kinds)})")
            latency[name] = next((first_value(timing, "cell_rise") for _, kind, timing in pin["arcs"]
                                  if kind == "max_clock_tree_path"), None)
        elif clocks == "reset":
            counts["resets"] += 1
            bare += not arcs
            if any(kind not in RESET_CHECKS for _, kind in arcs):
                faults["resets"].append(f"{name} {sorted(kind for _, kind in arcs)}")
        elif name in unread:
            counts["unread"] += 1
            if arcs:
                faults["unread"].append(name)
        else:
            direction = pin["direction"]
            need = INPUT_CHECKS if direction == "input" else OUTPUT_ARCS
            want = {(clock, kind) for clock in clocks for kind in need}
            key = "inputs" if direction == "input" else "outputs"
            counts[key] += 1
            if direction not in ("input", "output") or arcs != want:
                lacking = sorted(want - arcs)
                more = sorted(arcs - want)
                faults[key].append(f"{name}" + (f" lacks {lacking}" if lacking else "") + (f" has {more}" if more else ""))

    check(f"{label} clocks", counts["clocks"] == 2 and not faults["clocks"],
          f"{counts['clocks']} clock pins with insertion delay arcs {faults['clocks'][:3]}")
    check(f"{label} inputs", counts["inputs"] and not faults["inputs"],
          f"{counts['inputs']} data inputs with setup and hold against their clock, "
          f"{len(faults['inputs'])} without {faults['inputs'][:3]}")
    check(f"{label} outputs", counts["outputs"] and not faults["outputs"],
          f"{counts['outputs']} data outputs with clock-to-output arcs against their clock, "
          f"{len(faults['outputs'])} without {faults['outputs'][:3]}")
    check(f"{label} resets", counts["resets"] == 2 and not faults["resets"],
          f"{counts['resets']} resets with recovery and removal checks only, {bare} of them without any arc "
          f"{faults['resets'][:3]}")
    check(f"{label} unread", not faults["unread"],
          f"{counts['unread']} inputs that drive nothing in the netlist, {len(faults['unread'])} with arcs")
    check(f"{label} known", not faults["unknown"], f"{len(faults['unknown'])} pins that no rule names {faults['unknown'][:3]}")
    return latency


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+", help="views from the slow corner to the fast one")
    parser.add_argument("--cell", default="cdist")
    parser.add_argument("--netlist", help="hand-off netlist whose ports the pins must match")
    args = parser.parse_args()

    ports, unread = {}, set()
    results = []

    def check(name, ok, detail):
        results.append((name, ok, detail))

    try:
        if args.netlist:
            netlist = Netlist(args.netlist, args.cell)
            read = {net for _, nets in netlist.cells.values() for net in nets.values() if net is not None}
            read |= set(netlist.alias.values())
            for direction, name, _ in netlist.ports:
                for bit in netlist.bits(name):
                    ports[bit] = direction
                    if direction == "input" and bit not in read:
                        unread.add(bit)
        latencies = [check_library(path, args.cell, ports, unread, check) for path in args.liberty]
    except (LibertyError, NetlistError, ValueError) as error:
        print(f"check_liberty: cannot run: {error}")
        return 1

    # One corner a session: a slower corner has the longer insertion delay
    if len(latencies) > 1:
        for clock in sorted(latencies[0]):
            values = [latency.get(clock) for latency in latencies]
            falling = None not in values and all(a > b for a, b in zip(values, values[1:]))
            check(f"latency {clock}", falling, "falls from the first view to the last: "
                  + ", ".join("none" if value is None else f"{value:g}" for value in values))

    failed = 0
    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += not ok
    print(f"check_liberty: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
