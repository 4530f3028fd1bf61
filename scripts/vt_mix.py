#!/usr/bin/env python3
"""Logic cells of a DEF by threshold voltage, with leakage and total power from a sign-off record."""

import argparse
import hashlib
import json
import os
import re
import sys

from check_cells import KIT_CELL, PHYSICAL_PREFIXES, InputError, read_text

FLAVOURS = ("R", "L", "SL")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAME = re.compile(r"[^\s;()+-][^\s;()]*")
PLACEMENT = re.compile(r"\(\s*-?\d+\s+-?\d+\s*\)\s+F?[NSEW]")
PLACEMENT_KEYWORDS = {"PLACED", "FIXED", "COVER"}
OTHER_KEYWORDS = {"UNPLACED", "SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "EEQMASTER",
                  "GENERATE", "FOREIGN", "MASKSHIFT", "PROPERTY"}
POWER_FIGURES = ("power_mw", "leakage_power_mw")


def components(path):
    """Yield (line, name, master) of each component, after checking its statement."""
    lines = read_text(path).splitlines()
    start = next((number for number, line in enumerate(lines)
                  if re.match(r"\s*COMPONENTS\b", line)), None)
    if start is None:
        raise InputError(f"{path}: no COMPONENTS section")
    match = re.fullmatch(r"\s*COMPONENTS\s+(\d+)\s*;\s*", lines[start])
    if not match:
        raise InputError(f"{path}:{start + 1}: '{lines[start].strip()}' can't be read")
    declared = int(match.group(1))

    found = 0
    statement = ""
    first = None
    for number in range(start + 1, len(lines)):
        line = lines[number].strip()
        if not statement and re.fullmatch(r"END\s+COMPONENTS", line):
            if found != declared:
                raise InputError(f"{path}: COMPONENTS declares {declared} and holds {found}")
            return
        if not line or line.startswith("#"):
            continue
        if not statement:
            first = number + 1
        statement += " " + line
        if not line.endswith(";"):
            continue
        found += 1
        yield (first, *read_component(path, first, statement.strip()[:-1]))
        statement = ""
    raise InputError(f"{path}: the COMPONENTS section is never ended")


def read_component(path, line, statement):
    words = statement.split()
    if len(words) < 3 or words[0] != "-" or not NAME.fullmatch(words[1]) or not NAME.fullmatch(words[2]):
        raise InputError(f"{path}:{line}: component '{statement[:60]}' can't be read")
    options = " ".join(words[3:])
    if options and not options.startswith("+"):
        raise InputError(f"{path}:{line}: component {words[1]}: '{options[:40]}' can't be read")
    for option in filter(None, (part.strip() for part in options.split("+"))):
        keyword, _, rest = option.partition(" ")
        if keyword in PLACEMENT_KEYWORDS:
            if not PLACEMENT.fullmatch(rest.strip()):
                raise InputError(f"{path}:{line}: component {words[1]}: placement '{option}' can't be read")
        elif keyword not in OTHER_KEYWORDS:
            raise InputError(f"{path}:{line}: component {words[1]}: '+ {keyword}' is no component option")
    return words[1], words[2]


def read_record(path):
    try:
        record = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    figures = record.get("figures") if isinstance(record, dict) else None
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures")
    power = {}
    for name in POWER_FIGURES:
        value = figures.get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise InputError(f"{path}: no figure {name}")
        power[name] = float(value)
    return power


def check_layout(record_path, design):
    """The record's power belongs to this DEF only if the sign-off read it."""
    try:
        with open(record_path, encoding="utf-8") as handle:
            inputs = json.load(handle).get("inputs", {})
        with open(design, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except (OSError, ValueError, AttributeError) as error:
        raise InputError(f"{record_path}: no input digests ({error})")
    if inputs.get(os.path.normpath(design)) != digest:
        raise InputError(f"{design} is not the layout that {record_path} judged")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF, optionally gzipped")
    parser.add_argument("--signoff", help="sign-off record (report.json) with power_mw and leakage_power_mw")
    parser.add_argument("--macro", action="append", default=[], help="master that is a macro and not counted")
    options = parser.parse_args()

    counts = dict.fromkeys(FLAVOURS, 0)
    physical = 0
    macros = 0
    try:
        for line, name, master in components(options.design):
            if master in options.macro:
                macros += 1
            elif not KIT_CELL.search(master):
                raise InputError(f"{options.design}:{line}: {name} is a {master}, neither a kit cell nor a named macro")
            elif master.startswith(PHYSICAL_PREFIXES):
                physical += 1
            elif FLAVOUR.search(master):
                counts[FLAVOUR.search(master).group(1)] += 1
            else:
                raise InputError(f"{options.design}:{line}: {name} is a {master}, of no threshold R, L or SL")
        logic = sum(counts.values())
        if not logic:
            raise InputError(f"{options.design}: no logic instances")
        power = read_record(options.signoff) if options.signoff else None
        if power:
            check_layout(options.signoff, options.design)
    except InputError as error:
        print(f"vt_mix: FAIL, {error}")
        sys.exit(2)

    print(f"vt_mix: {options.design}")
    print("  threshold      instances    share")
    for flavour in FLAVOURS:
        print(f"  {flavour:<13} {counts[flavour]:>10} {100.0 * counts[flavour] / logic:>7.1f} %")
    print(f"  logic         {logic:>10}")
    print(f"  physical-only {physical:>10}   (not counted)")
    print(f"  macros        {macros:>10}   (not counted)")
    if power:
        print(f"  leakage power {power['leakage_power_mw']:>10.4f} mW   ({options.signoff})")
        print(f"  total power   {power['power_mw']:>10.4f} mW")


if __name__ == "__main__":
    main()
