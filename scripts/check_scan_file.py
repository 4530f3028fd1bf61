#!/usr/bin/env python3
"""Hold the hand-off scan chain file to the expected chains and to a trace of the netlist."""

import argparse
import re
import sys

from scan_chains import NetlistError, Netlist, clock_of, is_buffer, is_inverter, is_scan_flop


class ChainFileError(Exception):
    pass


def read_chain_file(path):
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ChainFileError(f"{path}: can't be read ({error})")
    declared = None
    chains = []
    chain = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if chain is None:
            if words[0] == "chains" and len(words) == 2 and declared is None:
                declared = int(words[1])
            elif words[0] == "chain" and len(words) == 2:
                chain = {"chain": int(words[1]), "flops": []}
            else:
                raise ChainFileError(f"{where}: '{line}' is not understood")
            continue
        if words[0] == "end" and len(words) == 1:
            chains.append(chain)
            chain = None
        elif words[0] in ("scan_in", "scan_out", "clock", "output") and len(words) == 2:
            chain[words[0]] = words[1]
        elif words[0] == "length" and len(words) == 2:
            chain["length"] = int(words[1])
        elif re.fullmatch(r"\d+", words[0]) and len(words) == 3 and words[1] in ("true", "inverted"):
            if int(words[0]) != len(chain["flops"]) + 1:
                raise ChainFileError(f"{where}: flop {words[0]} out of sequence")
            chain["flops"].append((words[2], words[1] == "inverted"))
        else:
            raise ChainFileError(f"{where}: '{line}' is not understood")
    if chain is not None:
        raise ChainFileError(f"{path}: chain {chain['chain']} has no end")
    if declared is None or declared != len(chains):
        raise ChainFileError(f"{path}: declares {declared} chains and lists {len(chains)}")
    return chains


def trace(netlist, index):
    """Flops of one chain from scan input to scan output, each with the
    parity of inverting stages ahead of it, and the parity at the output."""
    scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
    net = netlist.resolve(scan_out)
    stages = []
    while net != scan_in:
        if net not in netlist.driver:
            raise NetlistError(f"chain {index}: cut at net {net}")
        name, pin = netlist.driver[net]
        cell, nets = netlist.cells[name]
        if is_scan_flop(cell) and pin == "QN":
            stages.append((name, True))
            net = nets.get("SI")
        elif is_buffer(cell):
            net = nets.get("A")
        elif is_inverter(cell):
            stages.append((None, True))
            net = nets.get("A")
        else:
            raise NetlistError(f"chain {index}: passes through {name} ({cell})")
        if net is None:
            raise NetlistError(f"chain {index}: {name} has an open input")
        net = netlist.resolve(net)
    flops = []
    inversions = 0
    for name, _ in reversed(stages):
        if name is not None:
            flops.append((name, inversions % 2 == 1))
        inversions += 1
    return flops, inversions % 2 == 1


def expectations(words):
    """'0-7=clk_core:1159-1160' to {chain: (clock, shortest, longest)}."""
    expected = {}
    for word in words:
        found = re.fullmatch(r"(\d+)(?:-(\d+))?=(\w+):(\d+)(?:-(\d+))?", word)
        if not found:
            raise SystemExit(f"check_scan_file: cannot run: --expect {word} is not CHAINS=CLOCK:LENGTHS")
        first, last, clock, shortest, longest = found.groups()
        for chain in range(int(first), int(last or first) + 1):
            expected[chain] = (clock, int(shortest), int(longest or shortest))
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chain_file")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="cdist")
    parser.add_argument("--expect", action="append", default=[], metavar="CHAINS=CLOCK:LENGTHS",
                        help="for example 0-7=clk_core:1159-1160")
    args = parser.parse_args()
    expected = expectations(args.expect)

    try:
        chains = read_chain_file(args.chain_file)
        netlist = Netlist(args.netlist, args.top)
        ports = len(netlist.bits("scan_in"))
    except (ChainFileError, NetlistError, ValueError) as error:
        print(f"check_scan_file: cannot run: {error}")
        return 1

    results = []
    results.append((f"{len(chains)} chains in the file, {ports} scan inputs in the netlist, {len(expected)} expected",
                    [] if len(chains) == ports == len(expected) else ["chain count"]))
    clock_cache = {}
    seen = {}
    for chain in chains:
        index = chain["chain"]
        flops = chain["flops"]
        problems = []
        ends = (chain.get("scan_in"), chain.get("scan_out"))
        if ends != (f"scan_in[{index}]", f"scan_out[{index}]"):
            problems.append(f"runs from {ends[0]} to {ends[1]}")
        if chain.get("length") != len(flops):
            problems.append(f"states {chain.get('length')} flops and lists {len(flops)}")
        clock, shortest, longest = expected.get(index, (None, 0, -1))
        if chain.get("clock") != clock or not shortest <= len(flops) <= longest:
            lengths = f"{shortest}" if shortest == longest else f"{shortest} to {longest}"
            problems.append(f"expected {lengths} flops on {clock}")
        twice = [name for name, _ in flops if name in seen]
        if twice:
            problems.append(f"{len(twice)} flops are also on an earlier chain, {twice[0]} first")
        seen.update((name, index) for name, _ in flops)
        try:
            traced, output_inverted = trace(netlist, index)
            roots = [clock_of(netlist, netlist.cells[name][1].get("CLK"), clock_cache) for name, _ in traced]
        except NetlistError as error:
            problems.append(f"netlist: {error}")
        else:
            clocks = ",".join(sorted({("~" if inverted else "") + root for root, inverted in roots}))
            traced = [(name.lstrip("\\"), inverted) for name, inverted in traced]
            differ = next((position for position, (a, b) in enumerate(zip(flops, traced), 1) if a != b), None)
            if differ is None and len(flops) != len(traced):
                differ = min(len(flops), len(traced)) + 1
            polarity = "inverted" if output_inverted else "true"
            if differ is not None:
                problems.append(f"the netlist trace ({len(traced)} flops) differs at flop {differ}")
            if clocks != chain.get("clock"):
                problems.append(f"netlist clocks it by {clocks}")
            if chain.get("output") != polarity:
                problems.append(f"netlist output is {polarity}")
        results.append((f"chain {index}: {len(flops)} flops on {chain.get('clock')} from {ends[0]} to {ends[1]},"
                        f" output {chain.get('output')}", problems))

    scan_flops = {name.lstrip("\\") for name, (cell, _) in netlist.cells.items() if is_scan_flop(cell)}
    results.append((f"{len(seen)} of {len(scan_flops)} scan flops on a chain", [] if set(seen) == scan_flops else ["coverage"]))

    failed = 0
    for detail, problems in results:
        print(f"{'FAIL' if problems else 'PASS'} {detail}" + "".join(f"; {problem}" for problem in problems))
        failed += bool(problems)
    print(f"check_scan_file: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
