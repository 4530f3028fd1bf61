#!/usr/bin/env python3
"""Write the README's figure table from the reports of one run a grade."""

import argparse
import difflib
import hashlib
import json
import math
import re
import sys
from pathlib import Path

GRADES = {"cdist": "1.1 GHz", "cdist_1250": "1.25 GHz"}
BEGIN = "<!-- figures begin -->"
END = "<!-- figures end -->"
CORNERS = ("SS", "TT", "FF")

# where each report lies in a build folder, by grade tag
REPORTS = {
    "signoff": "signoff/{tag}/report.json",
    "cells": "{tag}/final/check_cells.txt",
    "vt_mix": "{tag}/vt_mix.txt",
    "floorplan": "{tag}/place/check_floorplan.txt",
    "scan": "{tag}/scan",
    "xcheck": "{tag}/xcheck",
    "clock": "{tag}/final",
}


class FigureError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text(encoding="utf-8")
    except OSError as error:
        raise FigureError(f"{path}: {error.strerror or error}")
    except UnicodeDecodeError as error:
        raise FigureError(f"{path}: not text ({error.reason})")


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise FigureError(f"{where}: '{text}' is no number")
    if not math.isfinite(value):
        raise FigureError(f"{where}: '{text}' is no finite number")
    return value


class Run:
    """The reports of one grade's run, each read once on first use."""

    def __init__(self, tag, paths):
        self.tag = tag
        self.paths = paths
        self.loaded = {}

    def load(self, kind, reader):
        if kind not in self.loaded:
            try:
                self.loaded[kind] = (reader(self.paths[kind]), None)
            except FigureError as error:
                self.loaded[kind] = (None, error)
        value, error = self.loaded[kind]
        if error:
            raise error
        return value

    # sign-off record
    def report(self):
        return self.load("signoff", self.read_report)

    def read_report(self, path):
        try:
            report = json.loads(read_text(path))
        except json.JSONDecodeError as error:
            raise FigureError(f"{path}: not JSON ({error})")
        if not isinstance(report, dict) or not isinstance(report.get("figures"), dict) \
                or not isinstance(report.get("checks"), dict):
            raise FigureError(f"{path}: no figures or checks")
        # a grade's configuration, or that of its metal-only revision
        if report.get("name") not in (self.tag, f"{self.tag}_eco"):
            raise FigureError(f"{path}: judged {report.get('name')!r}, not {self.tag} or {self.tag}_eco")
        return report

    def figure(self, name):
        value = self.report()["figures"].get(name)
        where = f"{self.paths['signoff']}: figure {name}"
        if value is None:
            raise FigureError(f"{self.paths['signoff']}: no figure {name}")
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise FigureError(f"{where}: {value!r} is no number")
        return number(value, where)

    def status(self, name):
        report = self.report()
        check = report["checks"].get(name)
        if name in (report.get("not_run") or []) or not isinstance(check, dict):
            raise FigureError(f"{self.paths['signoff']}: check {name} did not run")
        if check.get("status") not in ("pass", "fail"):
            raise FigureError(f"{self.paths['signoff']}: check {name} has status {check.get('status')!r}")
        return check["status"]

    def item(self, check, name):
        self.status(check)
        for item in self.report()["checks"][check].get("items") or []:
            if isinstance(item, dict) and item.get("name") == name:
                return str(item.get("text", ""))
        raise FigureError(f"{self.paths['signoff']}: check {check} has no item {name}")

    def slacks(self, kind, mode):
        return {corner: self.figure(f"{kind}_slack_{mode}_{corner}_ns") for corner in CORNERS}

    # the project's own clock report, a file a corner
    def clock(self, corner):
        return self.load("clock", self.read_clocks)[corner]

    def read_clocks(self, folder):
        return {corner: self.read_clock(Path(folder) / f"final_report_{corner}.txt") for corner in CORNERS}

    def read_clock(self, path):
        text = read_text(path)
        found = re.search(r"^clk_core\s+flops\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", text, re.M)
        if not found:
            raise FigureError(f"{path}: no clk_core flops line")
        return {"mean": number(found.group(3), f"{path}: mean"), "skew": number(found.group(5), f"{path}: skew")}

    # own checks, read from what they print
    def cells(self):
        return self.load("cells", self.read_cells)

    def read_cells(self, path):
        text = read_text(path)
        found = {}
        for key, pattern in (("logic", r"^\s+logic instances\s+(\S+)$"),
                             ("off_list", r"^\s+off the list\s+(\S+)$"),
                             ("slvt", r"^\s+SLVT\s+(\S+) \((\S+) %"),
                             ("spares", r"^\s+spare cells\s+(\S+) "),
                             ("verdict", r"^check_cells: (PASS|FAIL)"),
                             ("design", r"^check_cells: (\S+\.def(?:\.gz)?)$")):
            match = re.search(pattern, text, re.M)
            if not match:
                raise FigureError(f"{path}: no line for {key.replace('_', ' ')}")
            found[key] = match.groups()
        return {
            "design": found["design"][0],
            "logic": int(number(found["logic"][0], f"{path}: logic instances")),
            "off_list": int(number(found["off_list"][0], f"{path}: off the list")),
            "slvt": int(number(found["slvt"][0], f"{path}: SLVT")),
            "slvt_share": number(found["slvt"][1], f"{path}: SLVT share"),
            "spares": int(number(found["spares"][0], f"{path}: spare cells")),
        }

    def vt_mix(self):
        return self.load("vt_mix", self.read_vt_mix)

    def read_vt_mix(self, path):
        text = read_text(path)
        if re.search(r"^vt_mix: FAIL", text, re.M):
            raise FigureError(f"{path}: the count failed")
        mix = {}
        for flavour, count, share in re.findall(r"^\s+(R|L|SL)\s+(\S+)\s+(\S+) %$", text, re.M):
            mix[flavour] = (int(number(count, f"{path}: {flavour}")), number(share, f"{path}: {flavour} share"))
        logic = re.search(r"^\s+logic\s+(\S+)$", text, re.M)
        if set(mix) != {"R", "L", "SL"} or not logic:
            raise FigureError(f"{path}: no line for each threshold and the logic total")
        mix["logic"] = int(number(logic.group(1), f"{path}: logic"))
        for label, name in (("leakage power", "leakage_power_mw"), ("total power", "power_mw")):
            stated = re.search(rf"^\s+{label}\s+(\S+) mW", text, re.M)
            if not stated:
                raise FigureError(f"{path}: no {label}, so it was counted without the sign-off record")
            mix[name] = number(stated.group(1), f"{path}: {label}")
        return mix

    def floorplan(self, name):
        lines = self.load("floorplan", self.read_floorplan)
        if name not in lines:
            raise FigureError(f"{self.paths['floorplan']}: no line for {name}")
        return lines[name]

    def read_floorplan(self, path):
        text = read_text(path)
        if not re.search(r"^check_floorplan: \d+ passed, \d+ failed$", text, re.M):
            raise FigureError(f"{path}: the check did not finish")
        return {name: (verdict == "PASS", detail)
                for verdict, name, detail in re.findall(r"^(PASS|FAIL) ([^:]+): (.*)$", text, re.M)}

    def chains(self):
        return self.load("scan", self.read_chains)

    def read_chains(self, folder):
        path = Path(folder) / "scan_chains.json"
        try:
            chains = json.loads(read_text(path))
        except json.JSONDecodeError as error:
            raise FigureError(f"{path}: not JSON ({error})")
        if not isinstance(chains, list) or not chains:
            raise FigureError(f"{path}: no chains")
        for chain in chains:
            if not isinstance(chain, dict) or not isinstance(chain.get("length"), int) \
                    or chain.get("clock") not in ("clk_core", "clk_apb"):
                raise FigureError(f"{path}: chain {chain.get('chain') if isinstance(chain, dict) else chain} "
                                  "has no length or no single clock")
        return chains

    def ties(self):
        """The own checks must have read the layout that the sign-off judged."""
        cells, mix = self.cells(), self.vt_mix()
        placed = int(self.figure("placed_cells"))
        if not mix["logic"] == cells["logic"] == placed:
            raise FigureError(f"{self.paths['vt_mix']}, {self.paths['cells']} and {self.paths['signoff']} count "
                              f"{mix['logic']}, {cells['logic']} and {placed} logic instances")
        try:
            with open(cells["design"], "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
        except OSError as error:
            raise FigureError(f"{self.paths['cells']}: its layout {cells['design']} can't be read ({error.strerror})")
        if digest not in self.report().get("inputs", {}).values():
            raise FigureError(f"{self.paths['cells']}: its layout {cells['design']} is not the one that "
                              f"{self.paths['signoff']} judged")

        # vt_mix.py states the record's power only once the DEF matched the record
        for name in ("leakage_power_mw", "power_mw"):
            if abs(mix[name] - self.figure(name)) > 5e-5:
                raise FigureError(f"{self.paths['vt_mix']}: {name} {mix[name]} is not that of {self.paths['signoff']}, "
                                  "so it counted another layout")

    def verdict(self, kind, name, word):
        """The last verdict line of a self-checking simulation's log."""
        path = Path(self.paths[kind]) / name
        found = re.findall(rf"^{word} (PASS|FAIL)$", read_text(path), re.M)
        if not found:
            raise FigureError(f"{path}: no {word} verdict")
        return found[-1] == "PASS"


# formats

def ps(slack_ns):
    return f"{1000 * slack_ns:+.1f}"


def count(value):
    return f"{int(value)}" if float(value).is_integer() else f"{value:.1f}"


def lengths(values):
    values = sorted(set(values))
    if len(values) == 1:
        return f"{values[0]:,}"
    if len(values) == 2 and values[1] == values[0] + 1:
        return f"{values[0]:,} or {values[1]:,}"
    return f"{values[0]:,} to {values[-1]:,}"


def status_word(run, *checks):
    return "pass" if all(run.status(check) == "pass" for check in checks) else "fail"


# rows

def core_setup(run):
    run.status("slack")
    slacks = run.slacks("setup", "func")
    return f"{ps(slacks['SS'])} ps (TT {ps(slacks['TT'])}, FF {ps(slacks['FF'])})"


def hold(run):
    run.status("slack")
    worst = {}
    for mode in ("func", "shift"):
        for corner, slack in run.slacks("hold", mode).items():
            worst[corner] = min(slack, worst.get(corner, slack))
    corner = min(worst, key=worst.get)
    other = "SS" if corner != "SS" else "FF"
    return f"{ps(worst[corner])} ps at {corner} ({other} {ps(worst[other])})"


def scan_shift(run):
    run.status("slack")
    setups = run.slacks("setup", "shift")
    holds = run.slacks("hold", "shift")
    setup = min(setups, key=setups.get)
    hold = min(holds, key=holds.get)
    return f"setup {ps(setups[setup])} ps at {setup}, hold {ps(holds[hold])} ps at {hold}"


def clock_tree(run):
    run.status("clocks")
    return (f"slew {run.figure('clock_slew_ps'):.1f} ps, skew {1000 * run.figure('clock_skew_ns'):.1f} ps, "
            f"port skew {1000 * run.figure('port_skew_ns'):.1f} ps, "
            f"latency {1000 * run.figure('clock_latency_ns'):.0f} ps")


def ir_drop(run):
    drops = []
    for rail in ("VDD", "VSS"):
        text = run.item("ir", f"drop/{rail}")
        match = re.match(r"(\S+) % ", text)
        where = f"{run.paths['signoff']}: check ir, item drop/{rail}"
        if not match:
            raise FigureError(f"{where}: '{text[:40]}' can't be read")
        drops.append(f"{number(match.group(1), where):.2f} % {rail}")
    return ", ".join(drops)


def die_area(run):
    run.status("goals")
    return f"{run.figure('die_area_um2'):,.1f} um2"


def bench(name):
    def row(run):
        run.status("bench")
        run.status("goals")
        return count(run.figure(name))
    return row


def clock_insertion(run):
    figures = [run.clock(corner) for corner in CORNERS]
    return ("insertion " + ", ".join(f"{figure['mean']:.0f}" for figure in figures) + " ps, skew "
            + ", ".join(f"{figure['skew']:.1f}" for figure in figures) + " ps")


def off_list(run):
    return f"{run.cells()['off_list']:,}"


def slvt_share(run):
    cells = run.cells()
    return f"{cells['slvt_share']:.1f} % ({cells['slvt']:,} of {cells['logic']:,})"


def spare_cells(run):
    cells = run.cells()
    spares_ok, spares = run.floorplan("spare_cells")
    found = re.match(r"(\d+) spare cells \((\d+) flops\) in (\d+) clusters", spares)
    if not spares_ok or not found:
        raise FigureError(f"{run.paths['floorplan']}: the spare cells fail or can't be read: '{spares}'")
    count, _, clusters = (int(value) for value in found.groups())
    text = (f"{count:,} and {cells['spares'] - count} tie cells in {clusters} clusters, "
            f"{100.0 * count / cells['logic']:.1f} % of {cells['logic']:,} logic instances "
            f"({100.0 * cells['spares'] / cells['logic']:.1f} % with the ties)")
    used = re.search(r", (\d+) in use, (\d+) cells retired", spares)
    if used:
        text += f"; {used.group(1)} in use by revision 1.3, {count - int(used.group(1))} left"
    return text


def lvt_share(run):
    mix = run.vt_mix()
    lvt, share = mix["L"]
    return f"{share:.1f} % ({lvt:,} of {mix['logic']:,})"


def outline(run):
    _, die = run.floorplan("die_aspect")
    _, start = run.floorplan("starting_utilization")
    size = re.fullmatch(r"die (\S+) x (\S+) um", die)
    share = re.match(r"(\S+) % ", start)
    if not size or not share:
        raise FigureError(f"{run.paths['floorplan']}: '{die}' or '{start}' can't be read")
    width, height = (number(value, f"{run.paths['floorplan']}: die") for value in size.groups())
    return f"{width:.2f} x {height:.2f} um, {number(share.group(1), run.paths['floorplan']):.2f} %"


def scan(run):
    chains = run.chains()
    core = [chain["length"] for chain in chains if chain["clock"] == "clk_core"]
    apb = [chain["length"] for chain in chains if chain["clock"] == "clk_apb"]
    if not core or not apb:
        raise FigureError(f"{run.paths['scan']}: no core chain or no APB chain")
    unscanned = int(run.figure("registers")) - sum(core) - sum(apb)
    in_use = 0
    try:
        off_chain_ok, off_chain = run.floorplan("off_chain")
    except FigureError:
        off_chain_ok, off_chain = True, None
    if off_chain is not None:
        found = re.match(r"(\d+) spare flops in use stand off every chain", off_chain)
        if not off_chain_ok or not found:
            raise FigureError(f"{run.paths['floorplan']}: the spare flops in use fail or can't be read: '{off_chain}'")
        in_use = int(found.group(1))
        unscanned -= in_use
    synchronizers, _ = run.floorplan("scan_replaced")
    if unscanned < 0 or not synchronizers:
        raise FigureError(f"{run.paths['scan']}: {unscanned} flops left off the chains, "
                          "or flops other than the synchronizers are not scan flops")
    spares_ok, spares = run.floorplan("spare_cells")
    spare_flops = re.search(r"\((\d+) flops\)", spares)
    if not spares_ok or not spare_flops:
        raise FigureError(f"{run.paths['floorplan']}: the spare cells fail or their flops can't be read: '{spares}'")
    text = (f"{len(core)} chains of {lengths(core)} core flops, {len(apb)} of {lengths(apb)} APB flops; "
            f"every flop but the {unscanned} synchronizer flops and the {spare_flops.group(1)} spare flops scanned")
    if in_use:
        text += f", {in_use} of these holding DIE_ENABLE"
    if not run.verdict("scan", "scan.log", "SCAN"):
        text += "; the shift fails"
    return text


def xcheck(run):
    unknown = [where for folder, where in (("rtl", "RTL"), ("netlist", "routed netlist"))
               if not run.verdict("xcheck", f"{folder}/xcheck.log", "XCHECK")]
    if unknown:
        return "unknown outputs in the " + " and the ".join(unknown)
    return "none unknown, RTL and routed netlist"


def coverage(run):
    run.status("coverage")
    run.status("mutants")
    return (f"{run.figure('lines_percent'):.1f} % and {run.figure('branches_percent'):.1f} %; "
            f"{run.figure('mutants_percent'):.0f} % and {run.figure('control_mutants_percent'):.0f} %")


def power(run):
    run.status("power")
    return (f"{run.figure('power_mw'):.1f} mW (macros {run.figure('macro_power_mw'):.1f} mW), "
            f"{run.figure('leakage_power_mw'):.2f} mW")


# target, specification, figure, check or script, and whether a second grade
# with the same figure reads "the same"
ROWS = (
    ("Core clock, setup at SS with 5 % OCV", "909 ps or 800 ps, slack >= 0", core_setup, "sign-off `slack`", False),
    ("Hold, every corner and mode", "slack >= 0", hold, "sign-off `slack`", False),
    ("Scan shift at 100 MHz", "slack >= 0", scan_shift, "sign-off `slack`", False),
    ("Clock tree", "built, slew <= 60 ps at TT, port skew within 5 % of the period", clock_tree,
     "sign-off `clocks`", False),
    ("clk_core at the register clock pins, SS, TT, FF", "reported", clock_insertion,
     "`scripts/report_final.tcl` (`make report-final`)", False),
    ("Slew, capacitance, port buffers", "Liberty and SDC limits", lambda run: status_word(run, "electrical"),
     "sign-off `electrical`", False),
    ("Static IR drop", "<= 2 % per rail at 4 mW a macro", ir_drop, "sign-off `ir`", False),
    ("DRC, LVS", "no class beyond a stock block's", lambda run: status_word(run, "drc", "lvs"),
     "sign-off `drc`, `lvs`", False),
    ("Die area", "12,947 to 12,948 um2", die_area, "sign-off `goals`", False),
    ("Write throughput", "<= 16 cycles a frame", bench("bench_write_cycles_per_frame"), "bench `workload`", False),
    ("Readback throughput", "<= 16 cycles a frame", bench("bench_readback_cycles_per_frame"), "bench `workload`",
     False),
    ("Ingress beat to flit", "<= 6 cycles", bench("bench_ingress_to_flit_cycles"), "bench `workload`", False),
    ("Off-list instances in the routed netlist", "0", off_list, "`scripts/check_cells.py` (`make check-cells`)", False),
    ("SLVT share of logic instances", "<= 25 %", slvt_share, "`scripts/check_cells.py` (`make check-cells`)", False),
    ("Spare cells", "about 1 to 2 % of logic instances, inputs tied, outputs open", spare_cells,
     "`scripts/check_floorplan.py` (`spare_cells`), `scripts/check_cells.py`", False),
    ("LVT share of logic instances", "only where a path needs it", lvt_share, "`scripts/vt_mix.py` (`make vt-mix`)",
     False),
    ("Outline", "2:1 at 56 % starting utilization", outline,
     "`scripts/check_floorplan.py` (`make check-floorplan`)", True),
    ("Scan", "8 core chains and 1 APB chain, none mixing clocks", scan,
     "`scripts/scan_chains.py` (`make scan-sim`), `scripts/check_floorplan.py`, sign-off `size`", True),
    ("Control outputs after reset", "never unknown", xcheck, "`make xcheck`", True),
    ("Coverage, mutants", "90 % lines and branches; 85 % and 70 % of mutants", coverage,
     "sign-off `coverage`, `mutants`", True),
    ("Power on the workload, leakage at TT", "reported", power, "sign-off `power`", False),
)


def table(runs, names):
    errors = []
    header = ["Target", "Specification"]
    header += [f"{GRADES[tag]}, run {names[tag][0]} ({names[tag][1]})" for tag in runs]
    lines = ["| " + " | ".join(header + ["Check"]) + " |", "|" + "---|" * (len(header) + 1)]
    for target, specification, figure, check, same in ROWS:
        cells = []
        for run in runs.values():
            try:
                cells.append(figure(run))
            except FigureError as error:
                if str(error) not in errors:
                    errors.append(str(error))
                cells.append(None)
        if same and None not in cells:
            cells = cells[:1] + ["the same" if cell == cells[0] else cell for cell in cells[1:]]
        lines.append("| " + " | ".join([target, specification] + [str(cell) for cell in cells] + [check]) + " |")

    # only whole figures can be matched with one another
    if not errors:
        for run in runs.values():
            try:
                run.ties()
            except FigureError as error:
                errors.append(str(error))
    return "\n".join(lines), errors


def grade_option(text, kind):
    tag, equals, value = text.partition("=")
    if tag not in GRADES or not equals or not value:
        raise argparse.ArgumentTypeError(f"{kind} wants TAG=VALUE, TAG one of {', '.join(GRADES)}, not '{text}'")
    return tag, value


def run_name(text):
    tag, value = grade_option(text, "--run")
    match = re.fullmatch(r"(\w[\w.-]*):([0-9a-f]{7,40})", value)
    if not match:
        raise argparse.ArgumentTypeError(f"--run wants TAG=RUN:COMMIT (cdist=f6:f8968cb), not '{text}'")
    return tag, match.groups()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", type=run_name, action="append", default=[], required=True, metavar="TAG=RUN:COMMIT",
                        help="a grade's run and the commit it built, for example cdist=f6:f8968cb; one for each grade")
    parser.add_argument("--build", default="build", help="build folder that holds both grades' reports")
    for kind, where in REPORTS.items():
        parser.add_argument(f"--{kind.replace('_', '-')}", dest=kind, action="append", default=[], metavar="TAG=PATH",
                            type=lambda text, kind=kind: grade_option(text, f"--{kind}"),
                            help=f"in place of BUILD/{where.format(tag='TAG')}")
    parser.add_argument("--readme", default="README.md")
    parser.add_argument("--check", action="store_true",
                        help="compare the README's table with the reports and write nothing")
    options = parser.parse_args()

    names = dict(options.run)
    missing = [tag for tag in GRADES if tag not in names]
    if missing:
        parser.error(f"no --run for {', '.join(missing)}")
    runs = {}
    for tag in GRADES:
        paths = {kind: str(Path(options.build) / where.format(tag=tag)) for kind, where in REPORTS.items()}
        paths.update((kind, path) for kind in REPORTS for grade, path in getattr(options, kind) if grade == tag)
        runs[tag] = Run(tag, paths)

    figures, errors = table(runs, names)
    if errors:
        for error in errors:
            print(f"readme_figures: {error}")
        print("readme_figures: FAIL, the table needs every figure, read from one layout a grade, "
              f"so {options.readme} is left as it was")
        return 2

    try:
        text = Path(options.readme).read_text(encoding="utf-8")
    except OSError as error:
        print(f"readme_figures: FAIL, {error}")
        return 2
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        print(f"readme_figures: FAIL, {options.readme} has not exactly one '{BEGIN}' before one '{END}'")
        return 2
    head, rest = text.split(BEGIN)
    old, tail = rest.split(END)
    new = f"\n{figures}\n"
    if old == new:
        print(f"readme_figures: {options.readme} matches the reports")
        return 0
    if options.check:
        sys.stdout.writelines(difflib.unified_diff(old.splitlines(True), new.splitlines(True),
                                                   f"{options.readme} (table)", "reports"))
        print(f"readme_figures: FAIL, the table of {options.readme} differs from the reports")
        return 1
    Path(options.readme).write_text(head + BEGIN + new + END + tail, encoding="utf-8")
    print(f"readme_figures: {options.readme} table written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
