#!/usr/bin/env python3
"""Write the restricted ASAP7 Liberty and LEF views, and the approved cell list, from the installed kit."""

import argparse
import concurrent.futures
import gzip
import os
import re
import sys

FAMILIES = [
    ("AO", "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA", "211120", ".lib.gz"),
    ("SEQ", "220123", ".lib"),
    ("SIMPLE", "211120", ".lib.gz"),
]
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LEF_NAME = "asap7sc7p5t_28_{flavour}_1x_220121a.lef"

PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
COMPOUND = re.compile(r"^(A\d*O|O\d*A)")
FRACTIONAL = re.compile(r"xp(\d+)")
MAX_COMPOUND_INPUTS = 4

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{};]|"|/\*', re.S)
HEADER = re.compile(r"^([A-Za-z_][\w.]*)\s*\((.*)\)$", re.S)
ATTRIBUTE = re.compile(r"^([A-Za-z_][\w.]*)\s*:\s*(.*?)$", re.S)
COMPLEX = re.compile(r"^([A-Za-z_][\w.]*)\s*\((.*)\)$", re.S)
COMMENT = re.compile(r"/\*.*?\*/", re.S)


class KitError(Exception):
    pass


def base_name(cell):
    return cell.split("_ASAP7_")[0]


def is_physical(cell):
    return base_name(cell).startswith(PHYSICAL_PREFIXES)


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def clean(fragment):
    return COMMENT.sub(" ", fragment).replace("\\\n", " ").strip()


def split_lines(fragment):
    return [line.strip() for line in clean(fragment).split("\n") if line.strip()]


def read_header(fragment):
    """Split a group's header from simple attributes before it that end at a newline instead of a semicolon."""
    whole = clean(fragment)
    parsed = HEADER.match(whole)
    if parsed and "\n" not in whole:
        return [], parsed
    lines = split_lines(fragment)
    for split in range(len(lines)):
        before = lines[:split]
        parsed = HEADER.match(" ".join(lines[split:]))
        if parsed and all(ATTRIBUTE.match(line) for line in before):
            return [ATTRIBUTE.match(line) for line in before], parsed
    return None, None


def read_statement(fragment):
    """Attributes of one statement, or of several where a newline ended all but the last; None if unreadable."""
    whole = clean(fragment)
    if not whole:
        return []
    single = ATTRIBUTE.match(whole) if "\n" not in whole else None
    if single or COMPLEX.match(whole):
        return [single] if single else []
    lines = split_lines(fragment)
    if all(ATTRIBUTE.match(line) or COMPLEX.match(line) for line in lines):
        return [ATTRIBUTE.match(line) for line in lines if ATTRIBUTE.match(line)]
    return None


def group_names(arguments):
    return [name.strip().strip('"') for name in arguments.split(",") if name.strip()]


# Liberty scan

def apply_attribute(stack, attribute):
    """Note the attributes that decide a cell: a clock gate's marker and each pin's direction."""
    key, value = attribute.group(1), attribute.group(2).strip().strip('"')
    if len(stack) == 2 and stack[1]["kind"] == "cell" and key == "clock_gating_integrated_cell":
        stack[1]["gate"] = True
    if len(stack) == 3 and stack[1]["kind"] == "cell" and stack[2]["kind"] == "pin" and key == "direction":
        stack[2]["direction"] = value

def scan_liberty(path, text, restricted=False):
    """Return the library's cells, each with its span, input pins and sequential kind."""
    stack = []
    cells = []
    libraries = 0
    mark = 0
    for match in TOKEN.finditer(text):
        token = match.group()
        start = match.start()

        if token.startswith("/*"):
            if token == "/*":
                raise KitError(f"{path}:{line_of(text, start)}: comment is never closed")
            if not text[mark:start].strip():
                mark = match.end()
            continue

        if token.startswith('"'):
            if token == '"':
                raise KitError(f"{path}:{line_of(text, start)}: string is never closed")
            continue

        if token == "{":
            header = clean(text[mark:start])
            attributes, parsed = read_header(text[mark:start])
            if not parsed:
                raise KitError(f"{path}:{line_of(text, start)}: group header '{header[:60]}' can't be read")
            for attribute in attributes:
                apply_attribute(stack, attribute)
            kind, arguments = parsed.group(1), parsed.group(2)
            depth = len(stack)
            if depth == 0:
                if kind != "library":
                    raise KitError(f"{path}:{line_of(text, start)}: top-level group is '{kind}', not a library")
                libraries += 1
            record = {"kind": kind, "arguments": arguments, "start": mark}
            heads = list(re.finditer(r"\b" + re.escape(kind) + r"\s*\(", text[mark:start]))
            if heads:
                record["start"] = mark + heads[-1].start()
            if kind == "cell":
                if depth != 1:
                    raise KitError(f"{path}:{line_of(text, start)}: cell group inside '{stack[-1]['kind']}'")
                names = group_names(arguments)
                if len(names) != 1 or not re.fullmatch(r"[\w]+", names[0]):
                    raise KitError(f"{path}:{line_of(text, start)}: cell group without a single name: '{header[:60]}'")
                record.update(name=names[0], inputs=[], outputs=[], latch=False, flop=False, gate=False, line=line_of(text, start))
            elif depth == 2 and stack[-1]["kind"] == "cell":
                cell = stack[-1]
                if kind in ("bus", "bundle"):
                    raise KitError(f"{path}:{cell['line']}: cell {cell['name']} has a {kind}, whose inputs are not counted")
                if kind == "latch":
                    cell["latch"] = True
                if kind in ("ff", "ff_bank"):
                    cell["flop"] = True
                if kind == "pin":
                    record.update(names=group_names(arguments), direction=None)
                    if not record["names"]:
                        raise KitError(f"{path}:{line_of(text, start)}: pin group without a name in cell {cell['name']}")
            stack.append(record)
            mark = match.end()
            continue

        if token == "}":
            if not stack:
                raise KitError(f"{path}:{line_of(text, start)}: closing brace without a group")
            record = stack.pop()
            depth = len(stack)
            if record["kind"] == "pin" and depth == 2 and stack[-1]["kind"] == "cell":
                cell = stack[-1]
                if record["direction"] is None:
                    raise KitError(f"{path}:{line_of(text, start)}: pin {record['names'][0]} of cell {cell['name']} has no direction")
                if record["direction"] == "input":
                    cell["inputs"].extend(record["names"])
                elif record["direction"] in ("output", "inout"):
                    cell["outputs"].extend(record["names"])
            if record["kind"] == "cell":
                record["end"] = match.end()
                cells.append(record)
            mark = match.end()
            continue

        # a statement ends; only those of a cell or of its pins matter
        if len(stack) in (2, 3) and stack[1]["kind"] == "cell":
            attributes = read_statement(text[mark:start])
            if attributes is None:
                raise KitError(f"{path}:{line_of(text, start)}: statement '{clean(text[mark:start])[:60]}' can't be read")
            for attribute in attributes:
                apply_attribute(stack, attribute)
        mark = match.end()

    if stack:
        raise KitError(f"{path}: group '{stack[-1]['kind']}' opened at line {line_of(text, stack[-1]['start'])} is never closed")
    if libraries != 1:
        raise KitError(f"{path}: holds {libraries} library groups, expected one")
    if clean(text[mark:]):
        raise KitError(f"{path}: text after the library group")
    if not cells and not restricted:
        raise KitError(f"{path}: no cells")
    for cell in cells:
        if not cell["outputs"] and not is_physical(cell["name"]):
            raise KitError(f"{path}:{cell['line']}: cell {cell['name']} has no output pin")
    return cells


def reasons_for(cell):
    """Removal reasons of one Liberty cell; empty when it is approved."""
    name = cell["name"]
    if is_physical(name):
        return []
    base = base_name(name)
    reasons = []
    drive = FRACTIONAL.search(base)
    if drive:
        reasons.append(f"fractional_drive_xp{drive.group(1)}")
    if COMPOUND.match(base) and len(cell["inputs"]) > MAX_COMPOUND_INPUTS:
        reasons.append(f"compound_{len(cell['inputs'])}_inputs")
    if cell["latch"] and not cell["gate"]:
        reasons.append("latch")
    return reasons


def cut_span(text, start, end):
    """Widen a group's span to whole lines where nothing else shares them."""
    line_start = text.rfind("\n", 0, start) + 1
    if not text[line_start:start].strip():
        start = line_start
    line_end = text.find("\n", end)
    if line_end < 0:
        line_end = len(text)
    if not text[end:line_end].strip():
        end = min(line_end + 1, len(text))
    return start, end


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", encoding="utf-8") as handle:
                return handle.read()
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise KitError(f"{path}: can't be read ({error})")


def restrict_liberty(source, target):
    text = read_text(source)
    cells = scan_liberty(source, text)

    verdicts = {}
    pieces = []
    position = 0
    removed = 0
    for cell in cells:
        reasons = reasons_for(cell)
        verdicts[cell["name"]] = (reasons, len(cell["inputs"]))
        if reasons:
            start, end = cut_span(text, cell["start"], cell["end"])
            pieces.append(text[position:start])
            position = end
            removed += 1
    pieces.append(text[position:])

    note = (f"/* Restricted copy of {os.path.basename(source)}, written by scripts/restrict_lib.py: "
            f"{removed} of {len(cells)} cells removed. */\n")
    restricted = note + "".join(pieces)

    kept = scan_liberty(target, restricted, restricted=True)
    if len(kept) != len(cells) - removed:
        raise KitError(f"{target}: {len(kept)} cells after restriction, expected {len(cells) - removed}")

    with open(target + ".part", "w", encoding="utf-8") as handle:
        handle.write(restricted)
    return source, verdicts


# LEF

def restrict_lef(source, target, removed):
    text = read_text(source)
    lines = text.splitlines(keepends=True)
    macros = []
    output = []
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == ["MACRO"]:
            if len(words) != 2:
                raise KitError(f"{source}:{index + 1}: MACRO line can't be read")
            name = words[1]
            end = index + 1
            while end < len(lines) and lines[end].split() != ["END", name]:
                if lines[end].split()[:1] == ["MACRO"]:
                    raise KitError(f"{source}:{index + 1}: macro {name} is not closed before line {end + 1}")
                end += 1
            if end == len(lines):
                raise KitError(f"{source}:{index + 1}: macro {name} is never closed")
            macros.append(name)
            if name in removed:
                index = end + 1
                if index < len(lines) and not lines[index].strip():
                    index += 1
                continue
            output.extend(lines[index:end + 1])
            index = end + 1
            continue
        output.append(lines[index])
        index += 1

    if not any(line.split() == ["END", "LIBRARY"] for line in lines):
        raise KitError(f"{source}: no END LIBRARY")
    if not macros:
        raise KitError(f"{source}: no macros")
    note = f"# Restricted copy of {os.path.basename(source)}, written by scripts/restrict_lib.py.\n"
    with open(target + ".part", "w", encoding="utf-8") as handle:
        handle.write(note + "".join(output))
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for the restricted views and the cell lists")
    parser.add_argument("--kit", help="ASAP7 platform folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--flavours", nargs="+", default=["R", "L", "SL"], choices=sorted(VT_NAMES))
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], choices=["SS", "TT", "FF"])
    parser.add_argument("-j", "--jobs", type=int, default=4)
    options = parser.parse_args()

    kit = options.kit
    if kit is None:
        if "FLOW_HOME" not in os.environ:
            sys.exit("restrict_lib: FLOW_HOME is not set and no --kit was given")
        kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # inputs
    liberty = []
    for flavour in options.flavours:
        for corner in options.corners:
            for family, date, suffix in FAMILIES:
                name = f"asap7sc7p5t_{family}_{VT_NAMES[flavour]}_{corner}_nldm_{date}{suffix}"
                liberty.append((flavour, corner, os.path.join(kit, "lib", "NLDM", name)))
    lefs = {flavour: os.path.join(kit, "lef", LEF_NAME.format(flavour=flavour)) for flavour in options.flavours}
    missing = [path for _, _, path in liberty if not os.path.isfile(path)]
    missing += [path for path in lefs.values() if not os.path.isfile(path)]
    if missing:
        sys.exit("restrict_lib: missing input\n  " + "\n  ".join(missing))

    os.makedirs(options.out, exist_ok=True)
    approved_path = os.path.join(options.out, "approved_cells.txt")
    removed_path = os.path.join(options.out, "removed_cells.txt")
    for stale in (approved_path, removed_path):
        if os.path.exists(stale):
            os.remove(stale)

    def target_of(path):
        name = os.path.basename(path)
        return os.path.join(options.out, name[:-3] if name.endswith(".gz") else name)

    parts = []
    try:
        # Liberty, in parallel
        verdicts = {}
        with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, min(options.jobs, 4))) as pool:
            jobs = {pool.submit(restrict_liberty, path, target_of(path)): (flavour, corner)
                    for flavour, corner, path in liberty}
            errors = []
            for job, (flavour, corner) in jobs.items():
                try:
                    source, found = job.result()
                except KitError as error:
                    errors.append(str(error))
                    continue
                parts.append(target_of(source))
                for cell, verdict in found.items():
                    if cell in verdicts.get((flavour, corner), {}):
                        raise KitError(f"{source}: cell {cell} is also in another {corner} library")
                    verdicts.setdefault((flavour, corner), {})[cell] = verdict
            if errors:
                raise KitError("\n  ".join(errors))

        # every corner of a flavour must agree
        decisions = {}
        for flavour in options.flavours:
            first = options.corners[0]
            reference = verdicts[(flavour, first)]
            for corner in options.corners[1:]:
                other = verdicts[(flavour, corner)]
                if set(other) != set(reference):
                    difference = sorted(set(other) ^ set(reference))
                    raise KitError(f"{flavour} flavour: {corner} and {first} libraries hold other cells: {' '.join(difference[:8])}")
                for cell in reference:
                    if other[cell] != reference[cell]:
                        raise KitError(f"cell {cell}: {corner} and {first} libraries disagree ({other[cell]} against {reference[cell]})")
            decisions.update(reference)

        # LEF, and its agreement with Liberty
        removed = {cell for cell, (reasons, _) in decisions.items() if reasons}
        approved = []
        for flavour, path in lefs.items():
            target = target_of(path)
            macros = restrict_lef(path, target, removed)
            parts.append(target)
            logic = {cell for cell in macros if not is_physical(cell)}
            in_liberty = {cell for (f, _), found in verdicts.items() if f == flavour for cell in found}
            if logic != in_liberty:
                difference = sorted(logic ^ in_liberty)
                raise KitError(f"{path}: macros and {flavour} Liberty cells differ: {' '.join(difference[:8])}")
            approved.extend(cell for cell in macros if cell not in removed)
    except KitError as error:
        for path in [path for _, _, path in liberty] + list(lefs.values()):
            if os.path.exists(target_of(path) + ".part"):
                os.remove(target_of(path) + ".part")
        sys.exit(f"restrict_lib: {error}")

    for part in parts:
        os.replace(part + ".part", part)

    # cell lists
    source = os.path.abspath(kit)
    with open(approved_path, "w", encoding="utf-8") as handle:
        handle.write(f"# Approved cells, written by scripts/restrict_lib.py from {source}\n")
        handle.writelines(cell + "\n" for cell in sorted(approved))
    with open(removed_path, "w", encoding="utf-8") as handle:
        handle.write(f"# Removed cells and the reasons, written by scripts/restrict_lib.py from {source}\n")
        for cell in sorted(removed):
            reasons = decisions[cell][0]
            handle.write(f"{cell} {' '.join(reasons)}\n")

    # summary
    tally = {}
    for cell in removed:
        reasons = decisions[cell][0]
        for reason in reasons:
            key = re.sub(r"_xp\d+$|_\d+_inputs$", "", reason)
            tally[key] = tally.get(key, 0) + 1
    physical = sum(1 for cell in approved if is_physical(cell))
    print(f"restrict_lib: {len(liberty)} Liberty files and {len(lefs)} LEFs written to {options.out}")
    print(f"  approved  {len(approved)} cells ({len(approved) - physical} logic, {physical} physical-only)")
    print(f"  removed   {len(removed)} cells")
    for key in ("fractional_drive", "compound", "latch"):
        print(f"    {key:18s}{tally.get(key, 0)}")
    overlap = sum(1 for cell in removed if len(decisions[cell][0]) > 1)
    print(f"    with two reasons  {overlap}")


if __name__ == "__main__":
    main()
