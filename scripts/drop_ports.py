#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports turned into plain wires.

drop_ports.py NETLIST TOP PORT... > COPY

Equivalence with the RTL is proved in functional mode, where the scan outputs
that layout adds are not compared; the copy keeps their drivers as wires.
"""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST TOP PORT...")
    path, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(path).read()
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top} in {path}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {', '.join(missing)} not among the ports of {top}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
