#!/usr/bin/env python3
"""Prints a file list of a design description (rtl or bench), or its bench runs a line each.

design_files.py [rtl|bench|runs] [DESIGN.json]   (default: rtl of design.json)
"""
import json
import sys

kind = sys.argv[1] if len(sys.argv) > 1 else "rtl"
design = json.load(open(sys.argv[2] if len(sys.argv) > 2 else "design.json"))
if kind == "rtl":
    files = design["files"]
elif kind == "bench":
    files = design["bench"]["files"]
elif kind == "runs":
    files = design["bench"]["plusargs"]
else:
    sys.exit(f"unknown list {kind}")
print("\n".join(files))
