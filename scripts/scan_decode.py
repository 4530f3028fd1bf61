#!/usr/bin/env python3
"""Write the scan decode bench's includes: the shift-in bits that line up a register
write decode on the chains in the last shift cycle, and the spare flip-flops in use
with the values that they must hold before the capture edge."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import Netlist, NetlistError, is_buffer, is_inverter  # noqa: E402

SETTING = re.compile(r"^([\w.]+)(?:\[(\d+)(?::(\d+))?\])?=(0x[0-9a-fA-F]+|0b[01]+|\d+)$")
REGISTER = re.compile(r"^(\w+)=(\S+?):(\d+):(0x[0-9a-fA-F]+|\d+)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


# options

def register_bits(words):
    """Register bit name to the value that the logic must see, from NAME[MSB:LSB]=VALUE."""
    bits = {}
    for word in words:
        match = SETTING.match(word)
        if not match:
            raise ValueError(f"--set {word}: give NAME=VALUE or NAME[MSB:LSB]=VALUE")
        name, msb, lsb, value = match.groups()
        value = int(value, 0)
        if msb is None:
            indices = [None]
        else:
            low, high = sorted((int(msb), int(lsb if lsb is not None else msb)))
            indices = list(range(low, high + 1))
        if value >> len(indices):
            raise ValueError(f"--set {word}: {value:#x} does not fit in {len(indices)} bits")
        for position, index in enumerate(indices):
            bits[name if index is None else f"{name}[{index}]"] = (value >> position) & 1
    return bits


def probe_values(words):
    probes = []
    for word in words:
        net, _, value = word.partition("=")
        if value not in ("0", "1") or not net:
            raise ValueError(f"--probe {word}: give NET=0 or NET=1")
        probes.append((net, int(value)))
    return probes


# netlist

def register_of(instance):
    """Register bit that a flop instance holds, from names like \\u_apb.request_data[0]$_DFF_P_."""
    return instance.lstrip("\\").split("$", 1)[0]


def reference(net):
    """Hierarchical reference to a net of the DUT. A name such as
    u_hub.cut_q[2] is a bit of the escaped bus \\u_hub.cut_q in the netlist."""
    name = net.lstrip("\\")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return f"dut.{name}"
    match = re.fullmatch(r"(.+?) ?\[(\d+)\]", name)
    if match:
        return f"dut.\\{match.group(1)} [{match.group(2)}]"
    return f"dut.\\{name} "


def chain_parities(netlist, chain):
    """For each flop, the parity of the inversions from scan_in to its stored state."""
    flops = chain["flops"]
    parities = []
    inversions = 0
    for position, flop in enumerate(flops):
        net = netlist.resolve(netlist.cells[flop][1].get("SI"))
        while True:
            if position == 0 and net == chain["scan_in"]:
                break
            if net not in netlist.driver:
                raise NetlistError(f"chain {chain['chain']}: {flop} SI net {net} has no driver")
            name, pin = netlist.driver[net]
            if position > 0 and name == flops[position - 1] and pin == "QN":
                inversions += 1
                break
            cell, nets = netlist.cells[name]
            if is_inverter(cell):
                inversions += 1
            elif not is_buffer(cell):
                raise NetlistError(f"chain {chain['chain']}: {flop} SI is reached from {name} ({cell}),"
                                   " which the chain table does not list before it")
            net = netlist.resolve(nets.get("A"))
        parities.append(inversions & 1)

    # the output's polarity agrees with the chain table
    net = netlist.resolve(chain["scan_out"])
    after = 0
    while True:
        name, pin = netlist.driver[net]
        if name == flops[-1] and pin == "QN":
            break
        cell, nets = netlist.cells[name]
        after += is_inverter(cell)
        net = netlist.resolve(nets.get("A"))
    if bool((parities[-1] + 1 + after) & 1) != chain["inverted"]:
        raise NetlistError(f"chain {chain['chain']}: traced polarity disagrees with the chain table")
    return parities


def defined_modules(lists):
    """Module names of the cell models, from file lists and model files."""
    modules = set()
    for path in lists:
        path = Path(path)
        files = [path] if path.suffix in (".v", ".sv") else [
            Path(line.strip()) for line in path.read_text(encoding="utf-8").splitlines() if line.strip()]
        for model in files:
            text = model.read_text(encoding="utf-8", errors="replace")
            modules.update(re.findall(r"^\s*(?:module|primitive)\s+\\?(\w+)", text, flags=re.M))
    return modules


def physical_stubs(netlist, modules):
    """Empty modules for unconnected physical cells that have no model, such as filler of
    another threshold; any other cell without a model stops the run."""
    stubs = set()
    for name, (cell, nets) in netlist.cells.items():
        if cell in modules:
            continue
        if PHYSICAL.match(cell) and not any(nets.values()):
            stubs.add(cell)
        else:
            raise NetlistError(f"{name} is a {cell}, which has no model")
    return sorted(stubs)


# spares

def read_spares(path):
    spares = []
    for number, line in enumerate(Path(path).read_text(encoding="utf-8").splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "used":
            if len(words) != 4:
                raise ValueError(f"{path}:{number}: expected 'used INSTANCE MASTER NET'")
            spares.append(tuple(words[1:]))
    if not spares:
        raise ValueError(f"{path}: no spare cell in use")
    return spares


def register_bit(prefix, width, net):
    """The bit of a register that a QN net holds: PREFIX then the bit, with a
    closing bracket where the prefix opens one, or the bare name of a
    one-bit register."""
    if width == 1 and net == prefix:
        return 0
    match = re.fullmatch(re.escape(prefix) + r"(\d+)" + (r"\]" if prefix.endswith("[") else ""), net)
    if match and int(match.group(1)) < width:
        return int(match.group(1))
    return None


def plain_name(net):
    """A net name without the escape of a Verilog identifier, so that the
    netlist's \\u_hub.cut_q [2] and the spares list's u_hub.cut_q[2] agree."""
    return net.lstrip("\\").replace(" ", "") if net else net


def spare_flops(netlist, spares, registers, cleared):
    """Spare flops in use with the QN value each must show at reset."""
    flops = []
    for instance, master, net in spares:
        if instance not in netlist.cells:
            raise NetlistError(f"spare {instance} is not in the netlist")
        cell, nets = netlist.cells[instance]
        if cell != master:
            raise NetlistError(f"spare {instance} is a {cell} in the netlist, listed as {master}")
        if not re.match(r"DFF", cell):
            continue
        if plain_name(netlist.resolve(nets.get("QN"))) != plain_name(netlist.resolve(net)):
            raise NetlistError(f"spare flop {instance} drives {nets.get('QN')}, listed as {net}")
        expected = None
        for register, (prefix, width, reset) in registers.items():
            bit = register_bit(prefix, width, net)
            if bit is not None:
                expected = 1 - ((reset >> bit) & 1)
        if expected is None and any(fnmatch.fnmatchcase(net, pattern) for pattern in cleared):
            expected = 1
        if expected is None:
            raise NetlistError(f"spare flop {instance} drives {net}, whose reset value is not known")
        flops.append((instance, net, expected))
    for register, (prefix, width, _) in registers.items():
        found = {register_bit(prefix, width, net) for _, net, _ in flops}
        missing = [f"{prefix}{bit}" for bit in range(width) if bit not in found]
        if missing:
            raise NetlistError(f"{register}: no spare flop drives {', '.join(missing)}")
    return flops


# bench include

def sv_list(values):
    return "'{" + ", ".join(values) + "}"


def concatenation(nets):
    """Bit i of the result is nets[i]."""
    return "{" + ", ".join(reference(net) for net in reversed(nets)) + "}"


def write_include(path, forced, decode, probes, flops, registers):
    lines = [
        "// Generated by scripts/scan_decode.py from the netlist and the spares list; rewritten on every run",
        "",
        "// shift-in bits, by chain and by the flop that holds them before the last shift edge",
        f"localparam int FORCED = {len(forced)};",
        f"localparam int FORCED_CHAIN [FORCED] = {sv_list(str(chain) for chain, _, _ in forced)};",
        f"localparam int FORCED_DEPTH [FORCED] = {sv_list(str(depth) for _, depth, _ in forced)};",
        f"localparam bit FORCED_BIT [FORCED] = {sv_list(str(bit) for _, _, bit in forced)};",
        "",
        "// decode registers as the logic reads them, the complement of QN",
        f"localparam int DECODE = {len(decode)};",
        f"localparam string DECODE_NAME [DECODE] = {sv_list(json.dumps(name) for name, _, _ in decode)};",
        f"localparam bit DECODE_VALUE [DECODE] = {sv_list(str(value) for _, _, value in decode)};",
        f"wire [DECODE-1:0] decode_qn = {concatenation([net for _, net, _ in decode])};",
        "",
        "// decode nets of the logic",
        f"localparam int PROBES = {len(probes)};",
        f"localparam string PROBE_NAME [PROBES] = {sv_list(json.dumps(net) for net, _ in probes)};",
        f"localparam bit PROBE_VALUE [PROBES] = {sv_list(str(value) for _, value in probes)};",
        f"wire [PROBES-1:0] probe = {concatenation([net for net, _ in probes])};",
        "",
        "// spare flip-flops in use and the QN of their reset value",
        f"localparam int SPARES = {len(flops)};",
        f"localparam string SPARE_NAME [SPARES] = {sv_list(json.dumps(name) for name, _, _ in flops)};",
        f"localparam string SPARE_NET [SPARES] = {sv_list(json.dumps(net) for _, net, _ in flops)};",
        f"localparam bit SPARE_QN [SPARES] = {sv_list(str(value) for _, _, value in flops)};",
        f"wire [SPARES-1:0] spare_qn = {concatenation([net for _, net, _ in flops])};",
        "",
        "// registers held by spare flip-flops, read through QN",
        f"localparam int REGISTERS = {len(registers)};",
        f"localparam string REGISTER_NAME [REGISTERS] = {sv_list(json.dumps(name) for name in registers)};",
        f"localparam int REGISTER_WIDTH [REGISTERS] = {sv_list(str(width) for _, width, _ in registers.values())};",
        f"localparam logic [63:0] REGISTER_RESET [REGISTERS] = {sv_list(str(reset) for _, _, reset in registers.values())};",
    ]
    for index, (prefix, width, _) in enumerate(registers.values()):
        if width == 1 and not prefix.endswith("["):
            nets = [prefix]
        else:
            nets = [f"{prefix}{bit}" + ("]" if prefix.endswith("[") else "") for bit in range(width)]
        lines.append(f"wire [{width - 1}:0] register_{index} = ~{concatenation(nets)};")
    lines += ["", "function automatic logic [63:0] register_value(int index);"]
    lines.append("  case (index)")
    for index in range(len(registers)):
        lines.append(f"    {index}: return 64'(register_{index});")
    lines += ["    default: return 'x;", "  endcase", "endfunction"]
    path.write_text("\n".join(lines) + "\n", encoding="utf-8")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="cdist")
    parser.add_argument("--chains", required=True, help="the chain table of scripts/scan_chains.py (JSON)")
    parser.add_argument("--spares", required=True, help="the layout's list of spare cells in use")
    parser.add_argument("--models", action="append", default=[], help="cell model file list or model file")
    parser.add_argument("--set", action="append", default=[], metavar="REGISTER=VALUE",
                        help="register value that the logic must see before the last shift edge")
    parser.add_argument("--probe", action="append", default=[], metavar="NET=VALUE",
                        help="net of the logic that must then hold this value")
    parser.add_argument("--register", action="append", default=[], metavar="NAME=PREFIX:WIDTH:RESET",
                        help="register on spare flops whose QN nets PREFIX0.. hold its complement")
    parser.add_argument("--cleared", action="append", default=[], metavar="PATTERN",
                        help="QN nets of spare flops whose value resets to 0")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        bits = register_bits(args.set)
        probes = probe_values(args.probe)
        registers = {}
        for word in args.register:
            match = REGISTER.match(word)
            if not match:
                raise ValueError(f"--register {word}: give NAME=PREFIX:WIDTH:RESET")
            name, prefix, width, reset = match.groups()
            if not 0 < int(width) <= 64:
                raise ValueError(f"--register {word}: width is 1 to 64")
            registers[name] = (prefix, int(width), int(reset, 0))
        if not bits or not registers:
            raise ValueError("give at least one --set and one --register")

        netlist = Netlist(args.netlist, args.top)
        chains = json.loads(Path(args.chains).read_text(encoding="utf-8"))
        flops = spare_flops(netlist, read_spares(args.spares), registers, args.cleared)
        stubs = physical_stubs(netlist, defined_modules(args.models)) if args.models else []
        for net, _ in probes:
            if net not in netlist.driver:
                raise NetlistError(f"probe net {net} has no driver in the netlist")

        # where each decode register sits on the chains
        places = {}
        for chain in chains:
            for depth, flop in enumerate(chain["flops"]):
                register = register_of(flop)
                if register in bits:
                    if register in places:
                        raise NetlistError(f"register {register} is held by two scan flops")
                    places[register] = (chain, depth, flop)
        missing = sorted(set(bits) - set(places))
        if missing:
            raise NetlistError(f"on no chain: {', '.join(missing)}")

        parities = {}
        forced = []
        decode = []
        for register in sorted(places, key=lambda name: (places[name][0]["chain"], places[name][1])):
            chain, depth, flop = places[register]
            if chain["chain"] not in parities:
                parities[chain["chain"]] = chain_parities(netlist, chain)
            value = bits[register]
            forced.append((chain["chain"], depth, value ^ parities[chain["chain"]][depth]))
            decode.append((register, netlist.cells[flop][1]["QN"], value))
    except (NetlistError, ValueError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"scan_decode: {error}")
        print("scan_decode: FAIL")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_include(out / "scan_decode.svh", forced, decode, probes, flops, registers)
    stub_text = "".join(f"module {cell} ();\nendmodule\n" for cell in stubs)
    (out / "physical_cells.v").write_text(
        "// Generated by scripts/scan_decode.py: physical cells of the netlist without a model\n" + stub_text,
        encoding="utf-8")

    print(f"{'register':<28} {'chain':>5} {'flop':>5}  value  shifted in")
    for (register, _, value), (chain, depth, bit) in zip(decode, forced):
        print(f"{register:<28} {chain:>5} {depth:>5}  {value:>5}  {bit:>10}")
    print(f"spare flops: {len(flops)}, physical cells without a model: {len(stubs)}")
    print("scan_decode: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
