#!/usr/bin/env python3
"""Hold a netlist or DEF to the approved cell list and to the SLVT share."""

import argparse
import gzip
import re
import sys
from collections import Counter

PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
SLVT_SUFFIX = "_ASAP7_75t_SL"

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\"[^\"]*\"|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam", "genvar", "integer"}
BEHAVIOUR = {"always", "always_ff", "always_comb", "initial", "generate", "function", "task", "begin"}


class InputError(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", encoding="utf-8") as handle:
                return handle.read()
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise InputError(f"{path}: can't be read ({error})")


def read_list(path):
    cells = set()
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if not re.fullmatch(r"\w+", line):
            raise InputError(f"{path}:{number}: '{line}' is not a cell name")
        cells.add(line)
    if not cells:
        raise InputError(f"{path}: no cells listed")
    return cells


# Verilog

def verilog_statements(path, text):
    """Yield (line, tokens) for each statement of each module, with module and endmodule as their own."""
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    tokens = []
    line = 1
    for number, row in enumerate(text.split("\n"), 1):
        if row.lstrip().startswith("`"):
            continue
        for token in VERILOG_TOKEN.findall(row):
            if not tokens:
                line = number
            tokens.append(token)
            if token == ";":
                yield line, tokens
                tokens = []
            elif token == "endmodule" and len(tokens) == 1:
                yield line, tokens
                tokens = []
    if tokens:
        raise InputError(f"{path}:{line}: statement '{' '.join(tokens[:6])}' is never ended")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_verilog(path, top):
    modules = {}
    current = None
    for line, tokens in verilog_statements(path, read_text(path)):
        head = tokens[0]
        if head in ("module", "macromodule"):
            if current is not None:
                raise InputError(f"{path}:{line}: module inside module {current}")
            current = name_of(tokens[1])
            modules[current] = Counter()
            continue
        if head == "endmodule":
            if current is None:
                raise InputError(f"{path}:{line}: endmodule without module")
            current = None
            continue
        if current is None:
            raise InputError(f"{path}:{line}: statement outside a module: '{' '.join(tokens[:6])}'")
        if head in DECLARATIONS:
            continue
        if head in BEHAVIOUR or head.startswith("$"):
            raise InputError(f"{path}:{line}: '{head}' is not structural Verilog")

        # MASTER [#(...)] NAME [range] ( ... ) ;
        index = 1
        if tokens[index] == "#":
            depth = 0
            for index in range(2, len(tokens)):
                depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                if depth == 0:
                    break
            index += 1
        if (index + 1 >= len(tokens) or not re.match(r"\\|[A-Za-z_]", tokens[index])
                or tokens[-1] != ";" or tokens[-2] != ")"):
            raise InputError(f"{path}:{line}: statement '{' '.join(tokens[:6])}' can't be read")
        following = tokens[index + 1]
        if following == "[":
            following = tokens[tokens.index("]", index) + 1]
        if following != "(":
            raise InputError(f"{path}:{line}: statement '{' '.join(tokens[:6])}' can't be read")
        modules[current][name_of(head)] += 1
        if tokens[index].lstrip("\\").startswith("spare_"):
            SPARES[current] += 1
    if current is not None:
        raise InputError(f"{path}: module {current} is never ended")
    if not modules:
        raise InputError(f"{path}: no module")

    if top is None:
        used = {master for counts in modules.values() for master in counts}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise InputError(f"{path}: {len(tops)} top modules ({' '.join(tops[:4])}); name one with --top")
        top = tops[0]
    if top not in modules:
        raise InputError(f"{path}: no module {top}")

    # leaf cells of the flattened hierarchy
    masters = Counter()
    pending = [(top, 1, (top,))]
    while pending:
        module, copies, path_above = pending.pop()
        for master, count in modules[module].items():
            if master in modules:
                if master in path_above:
                    raise InputError(f"{path}: module {master} instantiates itself")
                pending.append((master, copies * count, path_above + (master,)))
            else:
                masters[master] += copies * count
    return masters


# spare cells by module (None for a DEF), by instance name
SPARES = Counter()


# DEF

def read_def(path):
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    masters = Counter()
    found = 0
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: component '{' '.join(words[:4])}' can't be read")
        masters[words[2]] += 1
        if words[1].lstrip("\\").startswith("spare_"):
            SPARES[None] += 1
        found += 1
    if found != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} and holds {found}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or DEF (.def), optionally gzipped")
    parser.add_argument("--approved", required=True, help="approved cell list, one name a line")
    parser.add_argument("--macro", action="append", default=[], help="master that is a macro and not counted")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="largest SLVT share of logic instances, percent")
    options = parser.parse_args()

    try:
        approved = read_list(options.approved)
        design = options.design[:-3] if options.design.endswith(".gz") else options.design
        if design.endswith(".def"):
            masters = read_def(options.design)
        elif design.endswith((".v", ".sv")):
            masters = read_verilog(options.design, options.top)
        else:
            raise InputError(f"{options.design}: neither a .v netlist nor a .def")

        unknown = sorted(master for master in masters
                         if master not in options.macro and not KIT_CELL.search(master))
        if unknown:
            raise InputError(f"{options.design}: masters that are neither kit cells nor named macros: {' '.join(unknown[:8])}")
    except InputError as error:
        print(f"check_cells: FAIL, {error}")
        sys.exit(2)

    macros = sum(count for master, count in masters.items() if master in options.macro)
    physical = Counter({master: count for master, count in masters.items()
                        if master not in options.macro and master.startswith(PHYSICAL_PREFIXES)})
    logic = Counter({master: count for master, count in masters.items()
                     if master not in options.macro and not master.startswith(PHYSICAL_PREFIXES)})
    off_list = Counter({master: count for master, count in (logic + physical).items() if master not in approved})
    logic_total = sum(logic.values())
    slvt = sum(count for master, count in logic.items() if master.endswith(SLVT_SUFFIX))
    share = 100.0 * slvt / logic_total if logic_total else 0.0

    print(f"check_cells: {options.design}")
    print(f"  logic instances   {logic_total}")
    print(f"  off the list      {sum(off_list.values())}")
    print(f"  SLVT              {slvt} ({share:.1f} %, limit {options.slvt_limit:g} %)")
    print(f"  spare cells       {sum(SPARES.values())} (in the logic instances, tie cells included)")
    print(f"  physical-only     {sum(physical.values())} (not in the share)")
    print(f"  macros            {macros} (not counted)")
    for master, count in sorted(off_list.items(), key=lambda item: (-item[1], item[0])):
        print(f"  off the list: {master} x{count}")

    failures = []
    if logic_total == 0:
        failures.append("no logic instances")
    if off_list:
        failures.append(f"{sum(off_list.values())} instances off the list")
    if share > options.slvt_limit:
        failures.append(f"SLVT share {share:.1f} % over {options.slvt_limit:g} %")
    if failures:
        print("check_cells: FAIL, " + ", ".join(failures))
        sys.exit(1)
    print("check_cells: PASS")


if __name__ == "__main__":
    main()
