#!/usr/bin/env python3
"""One timing path in two layouts, stage by stage, with each net's parasitics and routed wires."""
import argparse
import re
import sys
from collections import defaultdict

PIN_LINE = re.compile(r"^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)\s*$")
TOTAL_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)\s*$")
ARRIVAL_LINE = re.compile(r"^\s*(-?[\d.]+)\s+data arrival time\s*$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")


def fail(message):
    sys.exit(f"path_parasitics: {message}")


def read_path(name):
    """Stages of a full_clock_expanded report with input pins, nets, slews and caps (ns, fF)."""
    with open(name) as file:
        lines = file.read().splitlines()
    start = next((line.split()[1] for line in lines if line.startswith("Startpoint:")), None)
    if start is None:
        fail(f"{name}: no Startpoint line")
    stages, extras, part, slack, arrival = [], {}, "launch", None, None
    for number, line in enumerate(lines, 1):
        if ARRIVAL_LINE.match(line) and arrival is None:
            arrival = float(ARRIVAL_LINE.match(line).group(1))
            part = "capture"
            continue
        if match := SLACK_LINE.match(line):
            slack = float(match.group(1))
            continue
        if match := TOTAL_LINE.match(line):
            extras[match.group(3)] = float(match.group(1))
            continue
        if match := NET_LINE.match(line):
            if not stages or stages[-1]["net"] is not None:
                fail(f"{name}:{number}: a net line without its driver")
            stages[-1]["net"] = match.group(1)
            continue
        match = PIN_LINE.match(line)
        if not match:
            continue
        fanout, cap, slew, delay, time, _, pin, cell = match.groups()
        if fanout is not None:
            if part == "launch" and pin.startswith(start + "/"):
                part = "data"
            stages.append({"part": part, "pin": pin, "cell": cell, "fanout": int(fanout), "cap": float(cap),
                           "slew": float(slew), "delay": float(delay), "time": float(time), "net": None,
                           "wire": None, "load_slew": None, "load": None})
        elif stages and stages[-1]["wire"] is None:
            stages[-1].update(wire=float(delay), load_slew=float(slew), load=pin)
    if slack is None or arrival is None or not stages:
        fail(f"{name}: no complete path (slack, arrival or stages missing)")
    for stage in stages:
        if stage["net"] is None:
            fail(f"{name}: {stage['pin']} has no net line; report with -fields net")
    return {"stages": stages, "extras": extras, "slack": slack, "arrival": arrival}


def read_spef(name, nets):
    """Total, ground and coupling capacitance (fF), resistance (ohm) and coupling by neighbour of the given nets."""
    names, owner, sections = {}, {}, {}
    current = section = None
    with open(name) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line.strip():
                    index, value = line.split(None, 1)
                    names[index] = value.strip().replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, index, total = line.split()
                current = names.get(index, index)
                sections[current] = {"total": float(total) * 1000, "ground": 0.0, "coupling": 0.0,
                                     "resistance": 0.0, "neighbours": defaultdict(float), "raw": []}
                section = "net"
                continue
            if current is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            elif section == "conn" and line.startswith(("*I", "*P")):
                owner[line.split()[1]] = current
            elif section == "cap" and current in nets:
                sections[current]["raw"].append(line.split())
            elif section == "res" and current in nets:
                fields = line.split()
                if len(fields) == 4:
                    sections[current]["resistance"] += float(fields[3])
    if not names:
        fail(f"{name}: no *NAME_MAP")
    result = {}
    for net in nets:
        if net not in sections:
            fail(f"{name}: net {net} is not in the SPEF")
        data = sections[net]
        for fields in data.pop("raw"):
            if len(fields) == 3:
                data["ground"] += float(fields[2]) * 1000
            elif len(fields) == 4:
                value = float(fields[3]) * 1000
                data["coupling"] += value
                for node in fields[1:3]:
                    other = node_net(node, names, owner)
                    if other != net:
                        data["neighbours"][other] += value
        result[net] = data
    return result


def node_net(node, names, owner):
    if node in owner:
        return owner[node]
    index = node.split(":")[0]
    return names.get(index, index)


def read_def(name):
    """Routed wires of every net: a set of (layer, points or via or patch) pieces."""
    wires, current, layer = {}, None, None
    inside = False
    with open(name) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1].replace("\\", "")
                wires[current] = set()
            if current is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*?)\s*;?$", text)
            if match:
                layer, rest = match.groups()
                groups = [group.split() for group in re.findall(r"\(([^)]*)\)", rest)]
                tail = " ".join(re.sub(r"\(.*?\)", " ", rest).split())
                if "RECT" in tail:
                    points, patch = groups[:1], tuple(groups[1]) if len(groups) > 1 else ()
                else:
                    points, patch = groups[:2], ()
                resolved, last = [], None
                for point in points:
                    x = last[0] if point[0] == "*" and last else point[0]
                    y = last[1] if point[1] == "*" and last else point[1]
                    last = (x, y)
                    resolved.append((int(x), int(y)))
                wires[current].add((layer, tuple(resolved), tail, patch))
            if text.endswith(";"):
                current = None
    if not wires:
        fail(f"{name}: no NETS section")
    return wires


def length(pieces):
    by_layer, vias = defaultdict(float), 0
    for layer, points, tail, _ in pieces:
        if len(points) == 2:
            (x1, y1), (x2, y2) = points
            by_layer[layer] += (abs(x2 - x1) + abs(y2 - y1)) / 1000
        elif tail and "RECT" not in tail:
            vias += 1
    return sum(by_layer.values()), vias, by_layer


def extent(piece, margin):
    xs = [x for x, _ in piece[1]]
    ys = [y for _, y in piece[1]]
    return min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin


def takers(net, before, after, margin=60):
    """Nets whose new wires overlap or touch, on the same layer, a wire that this net lost."""
    lost = [piece for piece in before[net] - after[net] if piece[1]]
    found = set()
    for other, pieces in after.items():
        if other == net:
            continue
        for piece in pieces - before.get(other, set()):
            if not piece[1]:
                continue
            x1, y1, x2, y2 = extent(piece, 0)
            for gone in lost:
                if gone[0] != piece[0]:
                    continue
                a1, b1, a2, b2 = extent(gone, margin)
                if x1 <= a2 and a1 <= x2 and y1 <= b2 and b1 <= y2:
                    found.add(other)
                    break
    return sorted(found)


def routed_nets(changes):
    routed, inside = set(), False
    with open(changes) as file:
        for line in file:
            if line.startswith("nets routed again:"):
                inside = True
                continue
            if inside:
                if not line.strip():
                    break
                routed.add(line.strip().replace("\\", ""))
    if not routed:
        fail(f"{changes}: no 'nets routed again' list")
    return routed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs=3, required=True, metavar=("REPORT", "SPEF", "DEF"))
    parser.add_argument("--after", nargs=3, required=True, metavar=("REPORT", "SPEF", "DEF"))
    parser.add_argument("--changes", help="the later layout's changes.txt, to mark nets that the ECO stage routed")
    parser.add_argument("-o", "--output")
    options = parser.parse_args()

    paths = [read_path(options.before[0]), read_path(options.after[0])]
    pins = [[stage["pin"] for stage in path["stages"]] for path in paths]
    if pins[0] != pins[1]:
        at = next(i for i, (a, b) in enumerate(zip(pins[0] + [None], pins[1] + [None])) if a != b)
        fail(f"the paths differ at stage {at + 1}: {(pins[0] + [None])[at]} against {(pins[1] + [None])[at]}")
    cells = [[stage["cell"] for stage in path["stages"]] for path in paths]
    if cells[0] != cells[1]:
        fail("the paths have the same pins on different cells")

    nets = sorted({stage["net"] for stage in paths[0]["stages"]})
    parasitics = [read_spef(options.before[1], nets), read_spef(options.after[1], nets)]
    wires = [read_def(options.before[2]), read_def(options.after[2])]
    for net in nets:
        for side, layout in zip(("before", "after"), wires):
            if net not in layout:
                fail(f"net {net} is not in the {side} DEF")
    routed = routed_nets(options.changes) if options.changes else set()

    out = []
    ps = lambda value: f"{value * 1000:.1f}"
    out.append("Stages (ps and fF, before -> after)")
    out.append(f"{'part':8} {'driver':40} {'net':24} {'cap':>15} {'slew':>13} {'cell':>13} {'wire':>11} {'arrival':>8}")
    for old, new in zip(paths[0]["stages"], paths[1]["stages"]):
        wire_old = old["wire"] if old["wire"] is not None else 0.0
        wire_new = new["wire"] if new["wire"] is not None else 0.0
        out.append(f"{old['part']:8} {old['pin']:40} {old['net']:24} "
                   f"{old['cap']:6.2f} -> {new['cap']:6.2f} {ps(old['slew']):>5} -> {ps(new['slew']):>5} "
                   f"{ps(old['delay']):>5} -> {ps(new['delay']):>5} {ps(wire_old):>4} -> {ps(wire_new):>4} "
                   f"{(new['time'] - old['time']) * 1000:+8.1f}")
    for name in ("clock uncertainty", "clock reconvergence pessimism", "library setup time"):
        old, new = paths[0]["extras"].get(name), paths[1]["extras"].get(name)
        if old is not None and new is not None:
            out.append(f"{name:50} {ps(old)} -> {ps(new)}")
    out.append(f"{'data arrival':50} {ps(paths[0]['arrival'])} -> {ps(paths[1]['arrival'])}")
    out.append(f"{'slack':50} {ps(paths[0]['slack'])} -> {ps(paths[1]['slack'])} "
               f"({(paths[1]['slack'] - paths[0]['slack']) * 1000:+.1f})")

    out.append("")
    out.append("Nets (SPEF without pins, fF and ohm; wire in um; before -> after)")
    for net in nets:
        old, new = parasitics[0][net], parasitics[1][net]
        same = wires[0][net] == wires[1][net]
        length_old, vias_old, _ = length(wires[0][net])
        length_new, vias_new, _ = length(wires[1][net])
        mark = " routed by the ECO stage" if net in routed else ""
        out.append(f"{net:24} total {old['total']:6.2f} -> {new['total']:6.2f}  ground {old['ground']:6.2f} -> "
                   f"{new['ground']:6.2f}  coupling {old['coupling']:6.2f} -> {new['coupling']:6.2f}  "
                   f"R {old['resistance']:7.1f} -> {new['resistance']:7.1f}  wire {length_old:6.2f} -> {length_new:6.2f}  "
                   f"vias {vias_old} -> {vias_new}  {'same route' if same else 'REROUTED'}{mark}")
        changes = []
        for other in set(old["neighbours"]) | set(new["neighbours"]):
            before, after = old["neighbours"].get(other, 0.0), new["neighbours"].get(other, 0.0)
            if abs(after - before) >= 0.05:
                changes.append((after - before, other, before, after))
        for delta, other, before, after in sorted(changes, reverse=True, key=lambda item: abs(item[0])):
            note = " (routed by the ECO stage)" if other in routed else (" (new net)" if other not in wires[0] else "")
            out.append(f"    coupling to {other:30} {before:5.2f} -> {after:5.2f} fF ({delta:+.2f}){note}")
        if not same:
            found = takers(net, wires[0], wires[1])
            out.append(f"    new wires of other nets where it moved: {' '.join(found) if found else 'none'}")

    text = "\n".join(out) + "\n"
    if options.output:
        with open(options.output, "w") as file:
            file.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
