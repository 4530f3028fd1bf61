#!/usr/bin/env python3
"""Run-time copy of a Liberty file in which each clock gate passes its clock
whatever its enables hold.

The kit's clock gates give their CLK-to-GCLK arc a 'when' condition on ENA and
SE. The open timer honours it under case analysis, so in shift mode, where
scan_en holds SE at 1, it passed no rising edge through the gates and left the
registers behind them untimed. The copy drops the 'when' of every timing group
of a clock gate's output pin whose related pin is CLK and whose condition is
the gate's enable, "(ENA) + (!ENA * SE)", and nothing else; the arcs for a
closed gate keep theirs. It fails on a file that holds a clock gate without
such an arc.

Usage: icg_clock_arcs.py IN.lib OUT.lib
"""

import re
import sys


def rewrite(text):
    lines = text.split("\n")
    out = []
    depth = 0
    cell = None          # (name, depth of its body) of the cell being read
    gate_pin = None      # depth of a clock gate's output pin body
    timing = None        # [depth of the body, index of its when line, related pin]
    gates, dropped = set(), 0
    for line in lines:
        stripped = line.strip()
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip().strip('"')
            if kind == "cell":
                cell = (name, depth + 1)
            elif kind == "pin" and cell and cell[0].startswith("ICG") and name == "GCLK":
                gate_pin = depth + 1
                gates.add(cell[0])
            elif kind == "timing" and gate_pin is not None:
                timing = [depth + 1, None, None]
        if timing is not None and depth == timing[0]:
            related = re.match(r'related_pin\s*:\s*"?(\w+)"?\s*;', stripped)
            if related:
                timing[2] = related.group(1)
            if re.match(r'when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;', stripped):
                timing[1] = len(out)
        out.append(line)
        depth += stripped.count("{") - stripped.count("}")
        if timing is not None and depth < timing[0]:
            if timing[2] == "CLK" and timing[1] is not None:
                out[timing[1]] = None
                dropped += 1
            timing = None
        if gate_pin is not None and depth < gate_pin:
            gate_pin = None
        if cell and depth < cell[1]:
            cell = None
    return "\n".join(line for line in out if line is not None), gates, dropped


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    if depth_error(text):
        sys.exit(f"icg_clock_arcs: {source}: braces do not balance")
    result, gates, dropped = rewrite(text)
    if dropped < len(gates):
        sys.exit(f"icg_clock_arcs: {source}: {len(gates)} clock gates but only {dropped} enabled CLK arcs")
    with open(target, "w") as handle:
        handle.write(result)
    print(f"icg_clock_arcs: {source}: {len(gates)} clock gates, {dropped} conditions dropped")


def depth_error(text):
    return text.count("{") != text.count("}")


if __name__ == "__main__":
    main()
