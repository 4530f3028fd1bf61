#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write the shift bench's chain table."""

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
KIT_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rdata_out"}
BENCH_CLOCKS = ("clk_core", "clk_apb")
BENCH_RESETS = ("rst_core_n", "rst_apb_n")


class NetlistError(Exception):
    pass


# netlist reading

def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)
    tokens = []
    for token in TOKEN.findall(text):
        tokens.append(token)
        if token == ";" or (token == "endmodule" and len(tokens) == 1):
            yield tokens
            tokens = []


def net_name(tokens):
    """One bit named by an identifier and an optional constant select."""
    if len(tokens) == 1:
        return tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return f"{tokens[0]}[{tokens[2]}]"
    return None


def split_connections(tokens, where):
    """Pin to token list for '( .A(x), .B(y[3]) )'."""
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise NetlistError(f"{where}: connections are not by name")
        pin = tokens[position + 1]
        depth = 0
        end = position + 2
        while True:
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = tokens[position + 3:end]
        position = end + 1
    return pins


class Netlist:
    def __init__(self, path, top):
        try:
            text = Path(path).read_text(encoding="utf-8")
        except (OSError, UnicodeDecodeError) as error:
            raise NetlistError(f"{path}: can't be read ({error})")
        self.ports = []
        self.cells = {}
        self.driver = {}
        self.alias = {}
        inside = False
        found = False
        for tokens in statements(text):
            head = tokens[0]
            if head == "module":
                inside = tokens[1] == top
                found = found or inside
                continue
            if head == "endmodule":
                inside = False
                continue
            if not inside:
                continue
            if head in ("input", "output", "inout"):
                self.add_ports(head, tokens[1:-1])
            elif head in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif head == "assign":
                equals = tokens.index("=")
                target = net_name(tokens[1:equals])
                source = net_name(tokens[equals + 1:-1])
                if target is not None and source is not None:
                    self.alias[target] = source
            else:
                self.add_cell(path, tokens)
        if not found:
            raise NetlistError(f"{path}: no module {top}")
        if not self.cells:
            raise NetlistError(f"{path}: module {top} holds no cells")

    def add_ports(self, direction, tokens):
        width = None
        names = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "[":
                close = tokens.index("]", position)
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                width = (msb, lsb)
                position = close + 1
                continue
            if token not in (",", "logic", "wire", "reg"):
                names.append(token)
            position += 1
        for name in names:
            self.ports.append((direction, name, width))

    def add_cell(self, path, tokens):
        if "(" not in tokens or tokens[-2] != ")":
            raise NetlistError(f"{path}: statement '{' '.join(tokens[:6])}' is not understood")
        open_at = tokens.index("(")
        if open_at != 2:
            raise NetlistError(f"{path}: instance '{' '.join(tokens[:6])}' has parameters or no name")
        cell, name = tokens[0], tokens[1]
        pins = split_connections(tokens[3:-2], f"{path}: {name}")
        nets = {}
        for pin, expression in pins.items():
            net = net_name(expression) if expression else None
            nets[pin] = net
            if pin in OUTPUT_PINS and net is not None:
                if net in self.driver:
                    raise NetlistError(f"{path}: net {net} has two drivers, {self.driver[net][0]} and {name}")
                self.driver[net] = (name, pin)
        self.cells[name] = (cell, nets)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def port(self, name):
        for direction, port, width in self.ports:
            if port == name:
                return direction, width
        return None, None

    def bits(self, name):
        direction, width = self.port(name)
        if direction is None:
            raise NetlistError(f"no port {name}")
        if width is None:
            return [name]
        low, high = min(width), max(width)
        return [f"{name}[{bit}]" for bit in range(low, high + 1)]


# cell kinds

def base_cell(cell):
    return KIT_SUFFIX.sub("", cell)


def is_scan_flop(cell):
    return base_cell(cell).startswith("SDF")


def is_buffer(cell):
    return re.match(r"(BUFx|HB\d)", base_cell(cell)) is not None


def is_inverter(cell):
    return re.match(r"(INVx|CKINVDCx)", base_cell(cell)) is not None


def is_clock_gate(cell):
    return base_cell(cell).startswith("ICG")


# tracing

def clock_of(netlist, net, cache):
    """The clock port behind a net and whether it arrives inverted, through buffers and gates."""
    path = []
    inverted = False
    while True:
        if net is None:
            raise NetlistError("a clock pin or clock cell input is open")
        net = netlist.resolve(net)
        if any(net == step for step, _ in path):
            raise NetlistError(f"clock net {net} is on a loop")
        if net in cache:
            root, flipped = cache[net]
            result = (root, flipped ^ inverted)
            break
        path.append((net, inverted))
        if netlist.port(net.split("[")[0])[0] == "input":
            result = (net, inverted)
            break
        if net not in netlist.driver:
            raise NetlistError(f"clock net {net} has no driver")
        name, pin = netlist.driver[net]
        cell, nets = netlist.cells[name]
        if is_buffer(cell):
            net = nets.get("A")
        elif is_inverter(cell):
            net = nets.get("A")
            inverted = not inverted
        elif is_clock_gate(cell):
            net = nets.get("CLK")
        else:
            raise NetlistError(f"clock net passes through {name} ({cell})")
    for step, flipped in path:
        cache[step] = (result[0], result[1] ^ flipped)
    return result


def trace_chain(netlist, index, scan_in, scan_out, claimed):
    """Walk from a scan output back to its scan input, listing flops from input to output."""
    net = netlist.resolve(scan_out)
    flops = []
    inverters = 0
    buffers = 0
    while net != scan_in:
        if netlist.port(net.split("[")[0])[0] == "input":
            raise NetlistError(f"chain {index}: reaches input {net} instead of {scan_in}")
        if net not in netlist.driver:
            raise NetlistError(f"chain {index}: cut at net {net}, which has no driver"
                               + (f" (after {len(flops)} flops from the output)" if flops else ""))
        name, pin = netlist.driver[net]
        cell, nets = netlist.cells[name]
        if name in claimed:
            raise NetlistError(f"chain {index}: {name} is already on chain {claimed[name]}")
        claimed[name] = index
        if is_scan_flop(cell) and pin == "QN":
            flops.append(name)
            net = nets.get("SI")
        elif is_buffer(cell):
            buffers += 1
            net = nets.get("A")
        elif is_inverter(cell):
            inverters += 1
            net = nets.get("A")
        else:
            raise NetlistError(f"chain {index}: net {net} is driven by {name} ({cell}, pin {pin}),"
                               " which is neither a scan flop nor a buffer")
        if net is None:
            raise NetlistError(f"chain {index}: {name} has an open input")
        net = netlist.resolve(net)
    if not flops:
        raise NetlistError(f"chain {index}: no flops between {scan_in} and {scan_out}")
    flops.reverse()
    return flops, buffers, inverters


def expected_clocks(words):
    expected = {}
    for word in words:
        chains, _, clock = word.partition("=")
        first, _, last = chains.partition("-")
        for chain in range(int(first), int(last or first) + 1):
            expected[chain] = clock
    return expected


# bench include

def sv_list(values):
    return "'{" + ", ".join(values) + "}"


def write_includes(folder, netlist, top, chains):
    generated = "// Generated by scripts/scan_chains.py from the netlist; rewritten on every run"
    table = [
        generated,
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LENGTH [CHAINS] = {sv_list(str(chain['length']) for chain in chains)};",
        f"localparam bit INVERTED [CHAINS] = {sv_list(str(int(chain['inverted'])) for chain in chains)};",
        f"localparam string CLOCK [CHAINS] = {sv_list(json.dumps(chain['clock']) for chain in chains)};",
        f"localparam int LONGEST = {max(chain['length'] for chain in chains)};",
    ]
    (folder / "scan_chains.svh").write_text("\n".join(table) + "\n", encoding="utf-8")

    connections = []
    for direction, name, width in netlist.ports:
        if name in BENCH_CLOCKS + BENCH_RESETS + ("scan_en", "scan_in", "scan_out"):
            connections.append(f"  .{name}({name})")
        elif direction == "input":
            connections.append(f"  .{name}('0)")
        else:
            connections.append(f"  .{name}()")
    instance = [generated, f"{top} dut (", ",\n".join(connections), ");"]
    (folder / "scan_dut.svh").write_text("\n".join(instance) + "\n", encoding="utf-8")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="cdist")
    parser.add_argument("--out", required=True, help="folder for the bench include and the chain list")
    parser.add_argument("--clock", action="append", default=[], metavar="CHAINS=PORT",
                        help="expected clock of chains, for example 0-7=clk_core")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
        inputs = netlist.bits("scan_in")
        outputs = netlist.bits("scan_out")
        if len(inputs) != len(outputs):
            raise NetlistError(f"{len(inputs)} scan inputs but {len(outputs)} scan outputs")
        expected = expected_clocks(args.clock)

        chains = []
        claimed = {}
        clock_cache = {}
        problems = []
        for index, (scan_in, scan_out) in enumerate(zip(inputs, outputs)):
            flops, buffers, inverters = trace_chain(netlist, index, scan_in, scan_out, claimed)
            clocks = {}
            for flop in flops:
                root, inverted = clock_of(netlist, netlist.cells[flop][1].get("CLK"), clock_cache)
                clocks.setdefault(("~" if inverted else "") + root, []).append(flop)
            clock = " ".join(sorted(clocks))
            if len(clocks) > 1:
                problems.append(f"chain {index}: flops on more than one clock ({clock})")
            if index in expected and clock != expected[index]:
                problems.append(f"chain {index}: clocked by {clock}, expected {expected[index]}")
            chains.append({
                "chain": index, "scan_in": scan_in, "scan_out": scan_out, "clock": clock,
                "length": len(flops), "buffers": buffers, "inverters": inverters,
                "inverted": (len(flops) + inverters) % 2 == 1, "flops": flops,
            })

        unchained = sorted(name for name, (cell, _) in netlist.cells.items()
                           if is_scan_flop(cell) and name not in claimed)
    except (NetlistError, ValueError, IndexError) as error:
        print(f"scan_chains: {error}")
        print("scan_chains: FAIL")
        return 1

    print(f"{'chain':>5}  {'clock':<10} {'flops':>6} {'buffers':>8} {'inverters':>10}  output")
    for chain in chains:
        polarity = "inverted" if chain["inverted"] else "true"
        print(f"{chain['chain']:>5}  {chain['clock']:<10} {chain['length']:>6} {chain['buffers']:>8}"
              f" {chain['inverters']:>10}  {polarity}")
    total = sum(chain["length"] for chain in chains)
    print(f"scan flops on chains: {total}, off every chain: {len(unchained)}")
    for name in unchained[:20]:
        problems.append(f"scan flop {name} is on no chain")
    if len(unchained) > 20:
        problems.append(f"and {len(unchained) - 20} more scan flops on no chain")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_includes(out, netlist, args.top, chains)
    (out / "scan_chains.json").write_text(json.dumps(chains, indent=1) + "\n", encoding="utf-8")

    for problem in problems:
        print(f"scan_chains: {problem}")
    print(f"scan_chains: {'FAIL' if problems else 'pass'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
