#!/usr/bin/env python3
"""Prints a file list of design.json: rtl, bench or all."""
import json
import sys

design = json.load(open("design.json"))
kind = sys.argv[1] if len(sys.argv) > 1 else "rtl"
if kind == "rtl":
    files = design["files"]
elif kind == "bench":
    files = design["bench"]["files"]
else:
    sys.exit(f"unknown list {kind}")
print("\n".join(files))
