#!/usr/bin/env python3
"""Writes three small GDS streams for the layout hash's bad case: base.gds, the
same layout with other dates (redated.gds), and with one rectangle moved by a
database unit (moved.gds)."""
import struct
import sys


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def stream(date, shift):
    dates = struct.pack(">12H", *date)
    points = [(0, 0), (100, 0), (100, 50 + shift), (0, 50 + shift), (0, 0)]
    return b"".join([
        record(0x00, 0x02, struct.pack(">H", 600)),
        record(0x01, 0x02, dates),
        record(0x02, 0x06, b"CASE"),
        record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7f03944b82fa09b5a54")),
        record(0x05, 0x02, dates),
        record(0x06, 0x06, b"TOP\0"),
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">H", 10)),
        record(0x0E, 0x02, struct.pack(">H", 0)),
        record(0x10, 0x03, b"".join(struct.pack(">ii", x, y) for x, y in points)),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


folder = sys.argv[1]
for name, date, shift in (("base", (2026, 1, 1, 0, 0, 0) * 2, 0), ("redated", (2026, 6, 30, 12, 30, 5) * 2, 0),
                          ("moved", (2026, 1, 1, 0, 0, 0) * 2, 1)):
    with open(f"{folder}/{name}.gds", "wb") as handle:
        handle.write(stream(date, shift))
