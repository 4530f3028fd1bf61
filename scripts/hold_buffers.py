#!/usr/bin/env python3
"""Hold buffers of a routed netlist by the class of path they sit on, with their area."""

import argparse
import bisect
import json
import re
import sys
from collections import Counter, defaultdict

from check_cells import KIT_CELL, InputError, read_text
from vt_mix import components

HOLD = re.compile(r"hold\d+$")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG)")
SCAN_FLOP = re.compile(r"SDFH")
FLOP_OUTPUTS = {"Q", "QN"}
DEFAULT_LEFS = [f"build/lib/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
CLASSES = ("scan hop", "input port", "output port", "macro", "functional")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"\d*'")
IDENTIFIER = re.compile(r"\\|[A-Za-z_]")
KEYWORDS = {"module", "macromodule", "reg", "tri", "supply0", "supply1", "always", "initial", "generate",
            "parameter", "localparam", "defparam", "function", "task", "begin", "specify"}


# LEF masters

def read_lef(path, masters):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    found = 0
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if not size:
            raise InputError(f"{path}: macro {name} has no SIZE")
        pins = {}
        widths = Counter()
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
            direction = re.search(r"^\s*DIRECTION\s+(INPUT|OUTPUT|INOUT)\b", pin.group(2), re.M)
            if not direction:
                raise InputError(f"{path}: pin {pin.group(1)} of {name} has no DIRECTION")
            base = pin.group(1).split("[")[0]
            pins[base] = direction.group(1)
            widths[base] += 1
        if not pins:
            raise InputError(f"{path}: macro {name} has no pins")
        masters[name] = (float(size.group(1)) * float(size.group(2)), pins, widths)
        found += 1
    if not found:
        raise InputError(f"{path}: no MACRO")


# netlist

class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.header_ports = set()
        self.ports = {}
        self.buses = {}
        self.declared = set()
        self.instances = {}
        self.alias = {}
        self.connections = []

    def where(self, offset):
        return f"{self.path}:{bisect.bisect_right(self.newlines, offset) + 1}"

    def read(self):
        text = read_text(self.path)
        text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group()), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.newlines = [match.start() for match in re.finditer("\n", text)]

        module = None
        tokens = []
        start = 0
        for match in TOKEN.finditer(text):
            token = match.group()
            if not tokens:
                start = match.start()
            tokens.append(token)
            if token == "endmodule" and len(tokens) == 1:
                if module is None:
                    raise InputError(f"{self.where(start)}: endmodule without module")
                module = False
                tokens = []
            elif token == ";":
                if module is None:
                    if tokens[0] != "module":
                        raise InputError(f"{self.where(start)}: '{' '.join(tokens[:6])}' outside a module")
                    module = self.header(start, tokens)
                elif module is False:
                    raise InputError(f"{self.where(start)}: a second module; only a flat netlist is read")
                else:
                    self.statement(start, tokens)
                tokens = []
        if tokens:
            raise InputError(f"{self.where(start)}: statement '{' '.join(tokens[:6])}' is never ended")
        if module is None:
            raise InputError(f"{self.path}: no module")
        if module is not False:
            raise InputError(f"{self.path}: module {module} is never ended")
        if not self.instances:
            raise InputError(f"{self.path}: no instances")
        missing = self.header_ports - self.declared
        if missing:
            raise InputError(f"{self.path}: port {sorted(missing)[0]} has no direction")
        self.connect()

    # module name ( a , b ) ;
    def header(self, start, tokens):
        names = tokens[3:-2]
        if len(tokens) < 5 or not IDENTIFIER.match(tokens[1]) or tokens[2] != "(" or tokens[-2] != ")" \
                or names[1::2] != [","] * (len(names) // 2) or not all(map(IDENTIFIER.match, names[::2])):
            raise InputError(f"{self.where(start)}: module header '{' '.join(tokens[:6])}' can't be read")
        self.header_ports = {name.lstrip("\\") for name in names[::2]}
        return tokens[1]

    def statement(self, start, tokens):
        head = tokens[0]
        try:
            if head in ("input", "output", "inout", "wire"):
                self.declaration(start, tokens)
            elif head == "assign":
                self.assignment(start, tokens)
            elif IDENTIFIER.match(head) and head not in KEYWORDS:
                self.instance(start, tokens)
            else:
                self.fail(start, tokens)
        except IndexError:
            self.fail(start, tokens)

    def fail(self, start, tokens):
        raise InputError(f"{self.where(start)}: '{' '.join(tokens[:8])}' can't be read")

    # input [7:0] a, b ;
    def declaration(self, start, tokens):
        index = 1
        bits = None
        if tokens[index] == "[":
            if tokens[index + 2] != ":" or tokens[index + 4] != "]" \
                    or not tokens[index + 1].isdigit() or not tokens[index + 3].isdigit():
                self.fail(start, tokens)
            high, low = int(tokens[index + 1]), int(tokens[index + 3])
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
            index += 5
        names = tokens[index:-1]
        if not names or names[1::2] != [","] * (len(names) // 2) or len(names) % 2 == 0:
            self.fail(start, tokens)
        for name in names[::2]:
            if not IDENTIFIER.match(name):
                self.fail(start, tokens)
            name = name.lstrip("\\")
            if bits is not None:
                self.buses[name] = bits
            self.declared.add(name)
            if tokens[0] != "wire":
                if tokens[0] == "inout":
                    raise InputError(f"{self.where(start)}: inout port {name} can't be followed")
                for bit in self.bits_of(name):
                    self.ports[bit] = tokens[0]

    def bits_of(self, name):
        if name in self.buses:
            return [f"{name}[{bit}]" for bit in self.buses[name]]
        return [name]

    # net, net[3], 1'b0 or a concatenation, most significant bit first
    def expression(self, start, tokens, index):
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while True:
                more, index = self.expression(start, tokens, index)
                bits += more
                if tokens[index] == "}":
                    return bits, index + 1
                if tokens[index] != ",":
                    self.fail(start, tokens)
                index += 1
        if CONSTANT.match(token):
            width = int(token.split("'")[0] or 1)
            return [None] * width, index + 1
        if not IDENTIFIER.match(token):
            self.fail(start, tokens)
        name = token.lstrip("\\")
        if name not in self.declared and name not in self.buses:
            raise InputError(f"{self.where(start)}: net {name} is not declared")
        if tokens[index + 1] == "[":
            if not tokens[index + 2].isdigit() or tokens[index + 3] != "]":
                self.fail(start, tokens)
            bit = f"{name}[{tokens[index + 2]}]"
            if name not in self.buses or int(tokens[index + 2]) not in self.buses[name]:
                raise InputError(f"{self.where(start)}: {bit} is outside its declaration")
            return [bit], index + 4
        return self.bits_of(name), index + 1

    # assign a = b ;
    def assignment(self, start, tokens):
        target, index = self.expression(start, tokens, 1)
        if tokens[index] != "=":
            self.fail(start, tokens)
        source, index = self.expression(start, tokens, index + 1)
        if index != len(tokens) - 1 or len(target) != len(source) or None in target:
            self.fail(start, tokens)
        for left, right in zip(target, source):
            if left in self.alias:
                raise InputError(f"{self.where(start)}: {left} is assigned twice")
            if right is None:
                raise InputError(f"{self.where(start)}: {left} is assigned a constant, which can't be followed")
            self.alias[left] = right

    # MASTER name ( .PIN ( net ) , ... ) ;
    def instance(self, start, tokens):
        master, name = tokens[0], tokens[1]
        if master not in self.masters:
            raise InputError(f"{self.where(start)}: master {master} is in none of the LEFs read (--lef)")
        if not IDENTIFIER.match(name) or tokens[2] != "(" or tokens[-2] != ")":
            self.fail(start, tokens)
        name = name.lstrip("\\")
        if name in self.instances:
            raise InputError(f"{self.where(start)}: instance {name} appears twice")
        pins = self.masters[master][1]
        self.instances[name] = (master, start)
        index = 3
        while index < len(tokens) - 2:
            if tokens[index] != "." or tokens[index + 2] != "(":
                self.fail(start, tokens)
            pin = tokens[index + 1]
            if pin not in pins:
                raise InputError(f"{self.where(start)}: {name} ({master}) has no pin {pin}")
            index += 3
            bits = []
            if tokens[index] != ")":
                bits, index = self.expression(start, tokens, index)
            if tokens[index] != ")":
                self.fail(start, tokens)
            index += 1
            if tokens[index] == ",":
                index += 1
            elif index != len(tokens) - 2:
                self.fail(start, tokens)
            direction = pins[pin]
            if bits and len(bits) != self.masters[master][2][pin]:
                raise InputError(f"{self.where(start)}: {name}/{pin} is {self.masters[master][2][pin]} bits wide and meets {len(bits)}")
            if direction == "INOUT" and any(bits):
                raise InputError(f"{self.where(start)}: inout pin {name}/{pin} can't be followed")
            for position, bit in enumerate(bits):
                if bit is not None:
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    self.connections.append((bit, name, label, direction == "OUTPUT"))

    def root(self, net):
        seen = set()
        while net in self.alias:
            if net in seen:
                raise InputError(f"{self.path}: assignments around {net} form a loop")
            seen.add(net)
            net = self.alias[net]
        return net

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        for bit, direction in self.ports.items():
            net = self.root(bit)
            if direction == "input":
                self.driver[net] = ("port", bit)
            else:
                self.loads[net].append(("port", bit))
        for bit, instance, pin, output in self.connections:
            net = self.root(bit)
            self.pin_net[instance, pin] = net
            if output:
                if net in self.driver:
                    raise InputError(f"{self.path}: net {net} has two drivers, {'/'.join(self.driver[net])} and {instance}/{pin}")
                self.driver[net] = (instance, pin)
            else:
                self.loads[net].append((instance, pin))
        del self.connections


# hold chains

class Survey:
    def __init__(self, netlist, macros):
        self.netlist = netlist
        self.macros = set(macros)
        self.cells = {}
        self.ends = {}
        self.holds = {}
        for name, (master, start) in netlist.instances.items():
            if master not in self.macros and not KIT_CELL.search(master):
                raise InputError(f"{netlist.where(start)}: {name} is a {master}, neither a kit cell nor a named macro")
            if not HOLD.match(name):
                continue
            cell = self.through(name)
            if cell is None:
                raise InputError(f"{netlist.where(start)}: {name} ({master}) is not a buffer")
            nets = [netlist.pin_net.get((name, pin)) for pin in cell]
            if None in nets:
                raise InputError(f"{netlist.where(start)}: {name} has an unconnected pin")
            self.holds[name] = tuple(nets)
        if not self.holds:
            raise InputError(f"{netlist.path}: no hold buffers (instances hold<N>)")

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def through(self, instance):
        """Input and output pin of a buffer or inverter, None for any other cell."""
        master = self.master(instance)
        if master not in self.cells:
            pins = self.netlist.masters[master][1]
            inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
            outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
            plain = len(inputs) == 1 and len(outputs) == 1 and master not in self.macros \
                and not SEQUENTIAL.match(master) and not master.startswith("TIE")
            self.cells[master] = (inputs[0], outputs[0]) if plain else None
        return self.cells[master]

    def backward(self, net):
        """Driver of a net behind any buffers and inverters, with the hold and other cells passed."""
        holds = 0
        others = 0
        seen = set()
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                return driver, holds, others
            cell = self.through(driver[0])
            if cell is None:
                return driver, holds, others
            if driver[0] in seen:
                raise InputError(f"{self.netlist.path}: buffers around {driver[0]} form a loop")
            seen.add(driver[0])
            if driver[0] in self.holds:
                holds += 1
            else:
                others += 1
            net = self.netlist.pin_net.get((driver[0], cell[0]))

    def forward(self, net, trail=frozenset()):
        """Loads of a net beyond any buffers and inverters."""
        if net in self.ends:
            return self.ends[net]
        if net in trail:
            raise InputError(f"{self.netlist.path}: buffers around net {net} form a loop")
        ends = []
        for load in self.netlist.loads.get(net, []):
            cell = None if load[0] == "port" else self.through(load[0])
            following = cell and self.netlist.pin_net.get((load[0], cell[1]))
            if following:
                ends += self.forward(following, trail | {net})
            elif not cell:
                ends.append(load)
        self.ends[net] = ends
        return ends

    def is_flop_output(self, end):
        return end[0] != "port" and end[1] in FLOP_OUTPUTS and SEQUENTIAL.match(self.master(end[0]))

    def is_scan_input(self, end):
        return end[0] != "port" and end[1] == "SI" and SCAN_FLOP.match(self.master(end[0]))

    def is_macro(self, end):
        return end[0] != "port" and self.master(end[0]) in self.macros

    def classify(self, driver, load):
        if self.is_flop_output(driver) and self.is_scan_input(load):
            return "scan hop"
        if driver[0] == "port":
            return "input port"
        if load[0] == "port":
            return "output port"
        if self.is_macro(driver) or self.is_macro(load):
            return "macro"
        return "functional"


def unit_of(*instances):
    for instance in instances:
        if instance != "port" and "." in instance:
            return instance.split(".")[0]
    return "(top level)"


def survey(netlist, masters, macros):
    holds = Survey(netlist, macros)
    classes = defaultdict(set)
    paths = defaultdict(set)
    units = defaultdict(set)
    logic = set()
    ports = set()
    at_pin = set()
    for name, (source, sink) in holds.holds.items():
        start = netlist.instances[name][1]
        driver, _, others = holds.backward(source)
        if driver is None:
            raise InputError(f"{netlist.where(start)}: {name} has no driver")
        loads = holds.forward(sink)
        if not loads:
            raise InputError(f"{netlist.where(start)}: {name} drives no load")
        for load in loads:
            kind = holds.classify(driver, load)
            classes[kind].add(name)
            paths[kind].add((driver, load))
            if kind == "input port":
                ports.add(driver[1])
                if not others:
                    at_pin.add(name)
            elif kind == "functional":
                units[unit_of(load[0], driver[0])].add(name)
                if not SEQUENTIAL.match(holds.master(load[0])):
                    logic.add(name)
    shared = Counter()
    for kind in CLASSES:
        for name in classes[kind]:
            shared[name] += 1

    # scan hops, with hold buffers or without
    hops = 0
    buffered = 0
    plain = 0
    for name, (master, start) in netlist.instances.items():
        if SCAN_FLOP.match(master) and (name, "SI") in netlist.pin_net:
            driver, passed, others = holds.backward(netlist.pin_net[name, "SI"])
            if driver and holds.is_flop_output(driver):
                hops += 1
                buffered += passed > 0
                plain += others > 0

    by_master = Counter(holds.master(name) for name in holds.holds)
    return {
        "netlist": netlist.path,
        "hold_buffers": len(holds.holds),
        "area_um2": round(sum(count * masters[master][0] for master, count in by_master.items()), 4),
        "classes": {kind: {"buffers": len(classes[kind]),
                           "area_um2": round(sum(masters[holds.master(name)][0] for name in classes[kind]), 4),
                           "paths": len(paths[kind])}
                    for kind in CLASSES},
        "input_port_at_pin": len(at_pin),
        "functional_units": {unit: len(names) for unit, names in sorted(units.items())},
        "functional_into_logic": len(logic),
        "serving_several_classes": sum(count > 1 for count in shared.values()),
        "scan_hops": hops,
        "scan_hops_with_hold": buffered,
        "scan_hops_through_plain_buffer": plain,
        "input_ports_with_hold": len(ports),
        "masters": {master: {"count": count, "area_um2": round(count * masters[master][0], 4)}
                    for master, count in sorted(by_master.items())},
    }


def check_layout(path, netlist):
    placed = {name: master for _, name, master in components(path) if HOLD.match(name)}
    listed = {name: master for name, (master, _) in netlist.instances.items() if HOLD.match(name)}
    differ = sorted(set(placed.items()) ^ set(listed.items()))
    if differ:
        raise InputError(f"{path}: {len(differ)} hold buffers differ from the netlist, the first {' '.join(differ[0])}")


def table(result):
    lines = [f"hold buffers: {result['netlist']}"]
    if "layout" in result:
        lines.append(f"  the same hold buffers as {result['layout']}")
    lines += ["  class                           buffers   area um2    paths"]
    row = "  {:<30} {:>8} {:>10} {:>8}"
    for kind in CLASSES:
        entry = result["classes"][kind]
        lines.append(row.format(kind, entry["buffers"], f"{entry['area_um2']:.2f}", entry["paths"]))
        if kind == "input port":
            lines.append(row.format("  at the pin, before any buffer", result["input_port_at_pin"], "", ""))
        if kind == "functional":
            for unit, count in result["functional_units"].items():
                lines.append(row.format(f"  {unit}", count, "", ""))
            lines.append(row.format("  into logic, not a flop", result["functional_into_logic"], "", ""))
    lines.append(row.format("distinct buffers", result["hold_buffers"], f"{result['area_um2']:.2f}", ""))
    lines.append(row.format("  in more than one class", result["serving_several_classes"], "", ""))
    lines.append("")
    lines.append(row.format("scan hops", result["scan_hops"], "", ""))
    lines.append(row.format("  with hold buffers", result["scan_hops_with_hold"], "", ""))
    lines.append(row.format("  through a plain buffer", result["scan_hops_through_plain_buffer"], "", ""))
    lines.append(row.format("input ports with hold buffers", result["input_ports_with_hold"], "", ""))
    lines.append("")
    lines.append("  master                          buffers   area um2")
    for master, entry in result["masters"].items():
        lines.append(row.format(master, entry["count"], f"{entry['area_um2']:.2f}", ""))
    return "".join(line.rstrip() + "\n" for line in lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate netlist of the routed design")
    parser.add_argument("--lef", action="append", help="cell or macro LEF (default: the three kit libraries in build/lib)")
    parser.add_argument("--macro", action="append", default=[], help="master that is a macro")
    parser.add_argument("--def", dest="layout", help="DEF of the same layout, whose hold buffers must match")
    parser.add_argument("-o", "--output", help="text table, also written here")
    parser.add_argument("--json", help="figures as JSON")
    options = parser.parse_args()

    try:
        masters = {}
        for path in options.lef or DEFAULT_LEFS:
            read_lef(path, masters)
        netlist = Netlist(options.netlist, masters)
        netlist.read()
        result = survey(netlist, masters, options.macro)
        if options.layout:
            check_layout(options.layout, netlist)
            result["layout"] = options.layout
    except InputError as error:
        print(f"hold_buffers: FAIL, {error}")
        sys.exit(2)

    text = table(result)
    sys.stdout.write(text)
    if options.output:
        with open(options.output, "w", encoding="utf-8") as handle:
            handle.write(text)
    if options.json:
        with open(options.json, "w", encoding="utf-8") as handle:
            json.dump(result, handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()
