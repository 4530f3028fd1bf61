#!/usr/bin/env python3
"""Holds a placed or routed DEF and the flow's settings to the floorplan and scan targets.

check_floorplan.py --def LAYOUT.def --config flow/config.mk --lef A.lef [--lef B.lef ...]

Checks the starting utilization (56 % of the core from the synthesized area,
read back from flow/outline.mk), the 2:1 die, the keep-out round each macro,
the pin edges and order, the macro orientations, the nine scan chains (eight on
clk_core, one on clk_apb, none through a synchronizer, each from scan_in[N]
to scan_out[N], through the buffers and inverters that hold repair puts on a
routed chain), the spare cells (every input on a spare tie cell, every output
open, each spare flop on the clk_core tree and off every chain) and the routing
layers. After a metal-only change, --eco names the spares that the patch took
and the cells that it retired: those may leave their tie cells, and each spare
flop taken is listed as a register off the chains, with the reason. A revision
built on every layer names its new registers with --on-chain, each of which
must be a scan flop on a chain, and its synthesis with --synth-area and
--cell-usage, from which the starting utilization on the fixed die is measured.
Prints one line a check and exits 1 when any fails or cannot be read.
"""
import argparse
import re
import sys

TARGET_UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 0.5
HALO_UM = 1.0
MACRO_SIZE = (8.360, 33.600)
CHAINS = 9
CORE_CHAINS = 8
SYNCHRONIZER = re.compile(r"(^|\.)u_[a-z_]+_(sync|monitor)\.")
SPARE = re.compile(r"^spare_\d+_")
REPEATERS = ("BUF", "INV")
REPEATER_DEPTH = 8
SPARE_TIE = re.compile(r"^spare_\d+_tie$")
OFF_CHAIN_REASON = ("a metal-only change can't stitch a flop into a chain, so it stays on the clk_core root "
                    "and functional patterns test it")


PINS = {}


def fail(message):
    sys.exit(f"check_floorplan: cannot run: {message}")


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(str(error))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
                classes[name] = kind.group(1) if kind else ""
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                PINS.setdefault(name, {})[pin] = direction.group(1) if direction else ""
    if not sizes:
        fail("no LEF macro sizes read")
    return sizes, classes


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not found:
        fail(f"DEF has no {name} section")
    return found.group(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components[name.replace("\\", "")] = (master, status, float(x) / units, float(y) / units, orient)
    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        where = re.search(r"(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        if name and where:
            pins[name.group(1).replace("\\", "")] = (float(where.group(2)) / units, float(where.group(3)) / units,
                                                    layer.group(1) if layer else "", special)
    nets = {}
    for entry in section(text, "NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        ends = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        nets[name.group(1).replace("\\", "")] = ends
    return die, components, pins, nets


def read_eco(path):
    used, retired = {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "used" and len(words) == 4:
            used[words[1]] = (words[2], words[3])
        elif words[0] == "retired" and len(words) == 3:
            retired[words[1]] = words[2]
        else:
            fail(f"{path}:{number}: '{line}' can't be read")
    if not used:
        fail(f"{path} names no spare in use")
    return used, retired


def read_outline(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    core = re.search(r"CORE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text)
    cells = re.search(r"standard cells ([\d.]+) um2, (\d+) macros ([\d.]+) um2", text)
    if not core or not cells:
        fail(f"{path} lacks CORE_AREA or the synthesized areas")
    die = re.search(r"DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", text)
    if not die:
        fail(f"{path} lacks DIE_AREA")
    x0, y0, x1, y1 = map(float, core.groups())
    return (x0, y0, x1, y1), float(cells.group(1)) + float(cells.group(3)), tuple(map(float, die.groups()))


def read_synth_area(area_path, usage_path):
    try:
        area_text, usage = open(area_path).read(), open(usage_path).read()
    except OSError as error:
        fail(str(error))
    total = re.search(r"^area\s+([0-9.]+)", area_text, re.M)
    macro = re.search(r"^\s*(\d+)\s+([0-9.]+)\s+fakeregfile_128x64\s*$", usage, re.M)
    if not total or not macro:
        fail(f"{area_path} or {usage_path} lacks the total area or the macros")
    return float(total.group(1)) - float(macro.group(2)) + int(macro.group(1)) * MACRO_SIZE[0] * MACRO_SIZE[1]


def read_names(path):
    try:
        names = [line.split("#")[0].strip() for line in open(path)]
    except OSError as error:
        fail(str(error))
    names = [name for name in names if name]
    if not names:
        fail(f"{path} names no register")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", action="append", required=True,
                        help="layout settings, in the order the flow reads them; the last setting counts")
    parser.add_argument("--outline", default="flow/outline.mk")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--eco", help="spares in use and retired cells, as the ECO stage lists them")
    parser.add_argument("--on-chain", help="registers that must stand on a scan chain, one name a line")
    parser.add_argument("--synth-area", help="this netlist's synthesis area report, for a fixed die")
    parser.add_argument("--cell-usage", help="this netlist's synthesis cell usage, with --synth-area")
    parser.add_argument("--first-synthesis", action="store_true",
                        help="with --synth-area: the outline was sized from this synthesis, at the target utilization")
    args = parser.parse_args()
    if bool(args.synth_area) != bool(args.cell_usage):
        fail("--synth-area and --cell-usage go together")
    used, retired = read_eco(args.eco) if args.eco else ({}, {})

    sizes, classes = read_lef_sizes(args.lef)
    die, components, pins, nets = read_def(args.def_path)
    config = "\n".join(open(path).read() for path in args.config)
    results = []

    def check(name, ok, detail):
        results.append((name, ok, detail))

    # outline and starting utilization
    core, synthesized, outline_die = read_outline(args.outline)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    starting = 100 * synthesized / core_area
    width, height = die[2] - die[0], die[3] - die[1]
    check("die_aspect", abs(width - 2 * height) < 0.06, f"die {width:.3f} x {height:.3f} um")
    check("die_outline", all(abs(a - b) < 0.0005 for a, b in zip(die, outline_die)),
          f"die ({die[0]:.3f} {die[1]:.3f}) to ({die[2]:.3f} {die[3]:.3f}) um, {args.outline} gives "
          f"({outline_die[0]:.3f} {outline_die[1]:.3f}) to ({outline_die[2]:.3f} {outline_die[3]:.3f})")
    if args.synth_area and args.first_synthesis:
        # the die was sized from this very synthesis, so the outline's figure
        # must be this netlist's and stand at the target
        measured_area = read_synth_area(args.synth_area, args.cell_usage)
        measured = 100 * measured_area / core_area
        check("starting_utilization", abs(measured - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE
              and abs(measured_area - synthesized) < 0.1,
              f"{measured:.2f} % of the core from this netlist's synthesized area {measured_area:.1f} um2 "
              f"(target {TARGET_UTILIZATION} %; {args.outline} was sized from {synthesized:.1f} um2)")
    elif args.synth_area:
        # the die stands as sized from the first synthesis, so this netlist's
        # figure is measured on it and reported
        measured = 100 * read_synth_area(args.synth_area, args.cell_usage) / core_area
        check("starting_utilization", True,
              f"{measured:.2f} % of the fixed core from this netlist's synthesized area (measured; the die was "
              f"sized at {starting:.2f} % from the first synthesis)")
    else:
        check("starting_utilization", abs(starting - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"{starting:.2f} % of the core from the synthesized area (target {TARGET_UTILIZATION} %)")
    placed_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in components.values()
                      if m in sizes and classes.get(m) != "CORE WELLTAP" and not m.startswith(("TAPCELL", "FILLER", "DECAP")))
    check("placed_utilization", True, f"{100 * placed_area / core_area:.2f} % of the core after placement (reported)")

    # macros: orientation, fixed, keep-out
    macros = {n: c for n, c in components.items() if classes.get(c[0]) == "BLOCK"}
    check("macro_count", len(macros) == 8, f"{len(macros)} macros")
    for name, (master, status, x, y, orient) in sorted(macros.items()):
        want = "FN" if "u_ram_high" in name else "N"
        check(f"macro_orientation {name}", orient == want and status == "FIXED", f"{orient} {status}, want {want} FIXED")
    boxes = []
    for name, (master, status, x, y, orient) in macros.items():
        w, h = sizes[master]
        boxes.append((x - HALO_UM + 0.001, y - HALO_UM + 0.001, x + w + HALO_UM - 0.001, y + h + HALO_UM - 0.001))
    intruders = []
    for name, (master, status, x, y, orient) in components.items():
        if name in macros or master not in sizes:
            continue
        w, h = sizes[master]
        for bx0, by0, bx1, by1 in boxes:
            if x < bx1 and x + w > bx0 and y < by1 and y + h > by0:
                intruders.append(name)
                break
    check("macro_keepout", not intruders, f"{len(intruders)} cells within {HALO_UM} um of a macro {intruders[:3]}")

    # pins on their edges, in the plan's order
    def edge_of(x, y):
        if abs(y - die[3]) < 0.5:
            return "north"
        if abs(y - die[1]) < 0.5:
            return "south"
        if abs(x - die[0]) < 0.5:
            return "west"
        if abs(x - die[2]) < 0.5:
            return "east"
        return "inside"

    def expected(port):
        found = re.match(r"ch(\d)_", port)
        if found:
            channel = int(found.group(1))
            return {1: ("north", "west"), 2: ("north", "east"), 3: ("south", "west"), 0: ("south", "east")}[channel]
        return ("west", None)

    wrong = []
    for port, (x, y, layer, special) in pins.items():
        if special or port in ("VDD", "VSS"):
            continue
        edge, half = expected(re.sub(r"\[.*", "", port))
        got = edge_of(x, y)
        if got != edge:
            wrong.append(f"{port} on {got}")
        elif half == "west" and x > width / 2 or half == "east" and x < width / 2:
            wrong.append(f"{port} in the wrong half")
    check("pin_edges", not wrong and pins, f"{len(pins)} pins, {len(wrong)} misplaced {wrong[:3]}")

    def lowest(prefix):
        ys = [y for p, (x, y, *_) in pins.items() if p.startswith(prefix)]
        return (min(ys), max(ys)) if ys else (None, None)

    order = [lowest(p) for p in ("ing_", "clk_", "apb_", "rbo_")]
    ok = all(a[0] is not None for a in order) and all(order[i][0] > order[i + 1][1] for i in range(3))
    check("west_order", ok, "ingress above clocks above APB above readback output")

    # routing layers
    max_layer = ([None] + list(re.finditer(r"MAX_ROUTING_LAYER\s*=\s*(\S+)", config)))[-1]
    min_layer = ([None] + list(re.finditer(r"MIN_ROUTING_LAYER\s*=\s*(\S+)", config)))[-1]
    check("routing_layers", bool(max_layer and max_layer.group(1) == "M7" and min_layer),
          f"signal layers {min_layer.group(1) if min_layer else '?'} to {max_layer.group(1) if max_layer else '?'}")
    high_pins = [p for p, (x, y, layer, special) in pins.items() if not special and layer in ("M8", "M9")]
    check("signal_pins_below_M8", not high_pins, f"{len(high_pins)} signal pins on M8 or M9")

    # scan chains
    by_pin = {}
    for net, ends in nets.items():
        for inst, pin in ends:
            by_pin[(inst, pin)] = net
    net_ends = nets

    def clock_port(inst, depth=0):
        net = by_pin.get((inst, "CLK"))
        while net is not None and depth < 16:
            ends = net_ends.get(net, [])
            for a, b in ends:
                if a == "PIN":
                    return b
            drivers = [(a, b) for a, b in ends if b in ("GCLK", "Y")]
            if not drivers:
                return None
            driver = drivers[0][0]
            net = by_pin.get((driver, "CLK")) or by_pin.get((driver, "A"))
            depth += 1
        return None

    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
    visited = set()
    lengths = {}
    for chain in range(CHAINS):
        net = by_pin.get(("PIN", f"scan_in[{chain}]"))
        length, clocks, broken = 0, set(), ""
        while net is not None:
            # the next scan input, on this net or behind buffers and inverters,
            # which the router's hold repair puts on a routed chain
            loads, frontier = [], [net]
            for _ in range(REPEATER_DEPTH):
                loads = [a for n in frontier for a, b in net_ends.get(n, []) if b == "SI"]
                if loads:
                    break
                frontier = [by_pin.get((a, "Y")) for n in frontier for a, b in net_ends.get(n, [])
                            if b == "A" and components.get(a, ("",))[0].startswith(REPEATERS)]
                frontier = [n for n in frontier if n is not None]
            if not loads:
                break
            if len(loads) > 1:
                broken = f"net {net} feeds {len(loads)} scan inputs"
                break
            inst = loads[0]
            if inst in visited:
                broken = f"{inst} is in two chains"
                break
            visited.add(inst)
            if SYNCHRONIZER.search(inst):
                broken = f"{inst} is a synchronizer stage"
            clocks.add(clock_port(inst))
            length += 1
            net = by_pin.get((inst, "QN"))
        ends_right, frontier = False, [net] if net is not None else []
        for _ in range(REPEATER_DEPTH):
            if any(("PIN", f"scan_out[{chain}]") in net_ends.get(n, []) for n in frontier):
                ends_right = True
                break
            frontier = [by_pin.get((a, "Y")) for n in frontier for a, b in net_ends.get(n, [])
                        if b == "A" and components.get(a, ("",))[0].startswith(REPEATERS)]
            frontier = [n for n in frontier if n is not None]
        lengths[chain] = length
        want_clock = "clk_core" if chain < CORE_CHAINS else "clk_apb"
        ok = length > 0 and ends_right and clocks == {want_clock} and not broken
        check(f"scan_chain {chain}", ok, f"{length} flops on {sorted(map(str, clocks))}, "
              f"{'ends at' if ends_right else 'does not end at'} scan_out[{chain}] {broken}")
    check("scan_coverage", visited == scan_flops, f"{len(visited)} of {len(scan_flops)} scan flops on a chain")
    core_lengths = [lengths.get(chain, 0) for chain in range(CORE_CHAINS)]
    check("scan_balance", max(core_lengths) - min(core_lengths) <= 1,
          f"clk_core chains of {min(core_lengths)} to {max(core_lengths)} flops")
    if args.on_chain:
        faults, found = [], []
        for name in read_names(args.on_chain):
            matches = [n for n in components if n == name or n.startswith(name + "$")]
            if len(matches) != 1:
                faults.append(f"{name} matches {len(matches)} cells")
            elif matches[0] not in visited:
                faults.append(f"{name} ({components[matches[0]][0]}) is on no chain")
            else:
                found.append(name)
        check("revision_registers", not faults,
              f"{len(found)} registers of the revisions on the chains: {', '.join(found)}; "
              f"{len(faults)} faults {faults[:3]}")
    plain = sorted(n for n, c in components.items()
                   if c[0].startswith("DFF") and not SYNCHRONIZER.search(n) and not SPARE.search(n))
    check("scan_replaced", not plain, f"{len(plain)} flops outside the synchronizers and spares are not scan flops {plain[:4]}")

    # spare cells: inputs on their cluster's tie cell, outputs open, flops on
    # the clk_core tree and off the chains
    spares = sorted(n for n in components if SPARE.search(n) and not SPARE_TIE.search(n))
    ties = {n for n in components if SPARE_TIE.search(n)}
    tie_nets = {by_pin.get((tie, "L")) for tie in ties} - {None}
    faults = []
    spare_flops = 0
    off_chain = []
    for name in sorted(set(used) - set(spares)):
        faults.append(f"{name} is listed in use but is no spare cell")
    for name in sorted(retired):
        if name not in components or SPARE.search(name):
            faults.append(f"{name} is listed as retired but is no cell of the base")
    for inst in spares:
        master = components[inst][0]
        if master not in PINS:
            faults.append(f"{inst} ({master}) has no LEF pins")
            continue
        outputs = set()
        for pin, direction in PINS[master].items():
            net = by_pin.get((inst, pin))
            if pin == "CLK":
                spare_flops += 1
                if clock_port(inst) != "clk_core":
                    faults.append(f"{inst}/CLK is not on the clk_core tree")
            elif direction == "OUTPUT":
                if net is not None:
                    outputs.add(net)
                    if inst not in used:
                        faults.append(f"{inst}/{pin} drives {net}")
            elif net not in tie_nets and inst not in used:
                faults.append(f"{inst}/{pin} is on {net}, not a spare tie")
        if inst in used and used[inst][1] not in outputs:
            faults.append(f"{inst} is listed as driving {used[inst][1]}, but drives {sorted(outputs) or 'nothing'}")
        if inst in visited:
            faults.append(f"{inst} is on a scan chain")
        elif inst in used and "CLK" in PINS[master]:
            off_chain.append(f"{inst} ({used[inst][1]})")
    for net in tie_nets:
        strangers = [f"{a}/{b}" for a, b in net_ends.get(net, []) if not SPARE.search(a) and a not in retired]
        if strangers:
            faults.append(f"spare tie net {net} also reaches {strangers[:3]}")
    for name in sorted(retired):
        driven = [net for (inst, pin), net in by_pin.items()
                  if inst == name and PINS.get(components.get(name, ("",))[0], {}).get(pin) == "OUTPUT"]
        if driven:
            faults.append(f"retired {name} still drives {driven[:2]}")
    check("spare_cells", bool(spares) and not faults,
          f"{len(spares)} spare cells ({spare_flops} flops) in {len(ties)} clusters, {len(used)} in use, "
          f"{len(retired)} cells retired, {len(faults)} faults {faults[:3]}")
    if args.eco:
        check("off_chain", not faults, f"{len(off_chain)} spare flops in use stand off every chain, "
              f"because {OFF_CHAIN_REASON}: {', '.join(off_chain) or 'none'}")

    failed = 0
    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += not ok
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
