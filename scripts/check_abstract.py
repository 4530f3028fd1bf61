#!/usr/bin/env python3
"""Hold the hand-off LEF abstract to the pin plan, the supply pins and the obstructions."""
import argparse
import re
import sys

from scan_chains import Netlist, NetlistError

# pin plan of flow/pins.tcl, west groups from the north
CHANNEL_PLACES = {"1": ("north", "west"), "2": ("north", "east"), "3": ("south", "west"), "0": ("south", "east")}
CHANNEL_LAYER = "M5"
WEST_LAYER = "M4"
WEST_GROUPS = [("ing_",), ("clk_", "rst_", "scan_"), ("apb_",), ("rbo_",)]
CLOCKS = {"clk_core", "clk_apb"}
# supplies on the top layer, every metal obstructed over the core
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
OBSTRUCTED = [f"M{level}" for level in range(1, 10)]
TOLERANCE = 0.001


class AbstractError(Exception):
    pass


def read_lef(path, macro):
    try:
        text = open(path, encoding="utf-8").read()
    except (OSError, UnicodeDecodeError) as error:
        raise AbstractError(f"{path}: can't be read ({error})")
    found = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not found:
        raise AbstractError(f"{path}: no MACRO {macro}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise AbstractError(f"{path}: MACRO {macro} has no SIZE")
    pins = {}
    for name, block in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"USE\s+(\w+)", block)
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes(block),
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = {}
    for layer, rect in shapes(obstruction.group(1) if obstruction else ""):
        obstructions.setdefault(layer, []).append(rect)
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def shapes(block):
    """(layer, (x0, y0, x1, y1)) for each RECT; any other geometry is refused."""
    found = []
    layer = None
    words = block.replace(";", " ; ").split()
    position = 0
    while position < len(words):
        word = words[position]
        if word == "LAYER":
            layer = words[position + 1]
            position += 2
        elif word == "RECT":
            numbers = words[position + 1:position + 5]
            if layer is None or words[position + 5:position + 6] != [";"]:
                raise AbstractError(f"RECT {' '.join(numbers)} is not understood")
            x0, y0, x1, y1 = map(float, numbers)
            found.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            position += 6
        elif word in ("POLYGON", "VIA", "PATH", "ITERATE"):
            raise AbstractError(f"{word} shapes are not read")
        else:
            position += 1
    return found


def read_outline(path):
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        raise AbstractError(str(error))
    areas = {}
    for name in ("DIE_AREA", "CORE_AREA"):
        found = re.search(rf"{name}\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text)
        if not found:
            raise AbstractError(f"{path} has no {name}")
        areas[name] = tuple(map(float, found.groups()))
    return areas["DIE_AREA"], areas["CORE_AREA"]


def covered_area(rects, box):
    """Area of box covered by the union of rects."""
    bx0, by0, bx1, by1 = box
    clipped = [(max(x0, bx0), max(y0, by0), min(x1, bx1), min(y1, by1)) for x0, y0, x1, y1 in rects]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({x for r in clipped for x in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in clipped if r[0] <= left and r[2] >= right)
        height, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                height += high - low
                top = high
            elif high > top:
                height += high - top
                top = high
        area += height * (right - left)
    return area


def planned(port):
    found = re.match(r"ch(\d)_", port)
    if found and found.group(1) in CHANNEL_PLACES:
        edge, half = CHANNEL_PLACES[found.group(1)]
        return edge, half, CHANNEL_LAYER
    return "west", None, WEST_LAYER


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    edges = []
    if abs(y1 - height) < TOLERANCE:
        edges.append("north")
    if abs(y0) < TOLERANCE:
        edges.append("south")
    if abs(x0) < TOLERANCE:
        edges.append("west")
    if abs(x1 - width) < TOLERANCE:
        edges.append("east")
    return edges[0] if len(edges) == 1 else "inside" if not edges else "corner"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lef")
    parser.add_argument("--macro", default="cdist")
    parser.add_argument("--outline", default="flow/outline.mk")
    parser.add_argument("--netlist", help="hand-off netlist whose ports the pins must match")
    args = parser.parse_args()

    try:
        (width, height), pins, obstructions = read_lef(args.lef, args.macro)
        die, core = read_outline(args.outline)
        ports = {}
        if args.netlist:
            netlist = Netlist(args.netlist, args.macro)
            for direction, name, _ in netlist.ports:
                for bit in netlist.bits(name):
                    ports[bit] = direction.upper()
    except (AbstractError, NetlistError) as error:
        print(f"check_abstract: cannot run: {error}")
        return 1

    results = []

    def check(name, ok, detail):
        results.append((name, ok, detail))

    die_size = (die[2] - die[0], die[3] - die[1])
    check("size", abs(width - die_size[0]) < TOLERANCE and abs(height - die_size[1]) < TOLERANCE,
          f"{width} x {height} um, die {die_size[0]:.3f} x {die_size[1]:.3f} um")

    # signal pins
    signals = {name: pin for name, pin in pins.items() if name not in SUPPLIES}
    misplaced, wrong_use = [], []
    west = {}
    for name, pin in sorted(signals.items()):
        layers = {layer for layer, _ in pin["shapes"]}
        edge, half, layer = planned(name)
        got = {edge_of(rect, width, height) for _, rect in pin["shapes"]}
        if not pin["shapes"]:
            misplaced.append(f"{name} has no shape")
        elif layers != {layer}:
            misplaced.append(f"{name} on {','.join(sorted(layers))}, planned {layer}")
        elif got != {edge}:
            misplaced.append(f"{name} on the {','.join(sorted(got))} edge, planned {edge}")
        elif half:
            middle = [(rect[0] + rect[2]) / 2 for _, rect in pin["shapes"]]
            if any((x < width / 2) != (half == "west") for x in middle):
                misplaced.append(f"{name} not in the {half} half")
        if edge == "west" and pin["shapes"]:
            west[name] = [(rect[1] + rect[3]) / 2 for _, rect in pin["shapes"]]
        use = "CLOCK" if name in CLOCKS else "SIGNAL"
        if pin["use"] != use:
            wrong_use.append(f"{name} USE {pin['use']}")
    check("pin_places", signals and not misplaced,
          f"{len(signals)} signal pins, {len(misplaced)} off their planned edge or layer {misplaced[:5]}")
    check("pin_use", not wrong_use, f"clocks USE CLOCK, others USE SIGNAL {wrong_use[:3]}")

    spans = []
    for group in WEST_GROUPS:
        ys = [y for name, values in west.items() if name.startswith(group) for y in values]
        spans.append((min(ys), max(ys)) if ys else None)
    ordered = all(spans) and all(spans[i][0] > spans[i + 1][1] for i in range(len(spans) - 1))
    check("west_order", ordered, "ingress above clocks, resets and scan, above APB, above readback output")

    if args.netlist:
        missing = sorted(set(ports) - set(signals))
        extra = sorted(set(signals) - set(ports))
        turned = sorted(name for name in set(ports) & set(signals) if signals[name]["direction"] != ports[name])
        check("pins_match_netlist", not missing and not extra and not turned,
              f"{len(ports)} ports; {len(missing)} without a pin {missing[:3]}, {len(extra)} pins without a port "
              f"{extra[:3]}, {len(turned)} with another direction {turned[:3]}")

    # supply pins
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        check(f"supply {name}", pin is not None and pin["use"] == use and layers == [SUPPLY_LAYER],
              f"USE {pin['use']} on {','.join(layers) or 'nothing'}, want USE {use} on {SUPPLY_LAYER}"
              if pin else "no pin")

    # obstructions over the core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    for layer in OBSTRUCTED:
        share = covered_area(obstructions.get(layer, []), core) / core_area
        check(f"obstruction {layer}", share > 1 - 1e-9, f"{100 * share:.2f} % of the core")

    failed = 0
    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += not ok
    print(f"check_abstract: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
