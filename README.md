# Baku-CDIST

Baku-CDIST is the configuration distributor on the master die of a four-die
FPGA stack. It takes configuration packets from the front end as a 128-bit
valid/ready stream, checks their CRC-32, decodes each header and sends the
frames over four credit-based 128-bit channels: three interposer links to the
secondary dies and the master's own configuration network. Readback frames
come back on the same channels into a reorder store of eight
`fakeregfile_128x64` macros, and a merge unit returns them in frame-address
order with their own CRC. Control and status use APB.

The block comes in two grades, built side by side from one checkout: the
1.1 GHz design (909 ps) and a faster grade at 1.25 GHz (800 ps), both at the
slow corner (SS, 0.63 V, 100 C), flat, in ASAP7 on a restricted cell list, on
the same 160.92 x 80.46 um die. They share the RTL and every other target;
the faster grade has its own constraints, floorplan and flow settings.

Revision 1.3 adds the `DIE_ENABLE` register, which takes a secondary die out
of every packet's die mask (interface specification, section Die enable,
revision 1.3). It is made as a metal-only ECO on each grade's release 1.2
layout: the base's RTL, bench, model and scripts stay as they are, the
revision's RTL, bench and model changes are `eco/die_enable.patch`, which make
applies to a copy, and `eco/die_enable.tcl` maps the changed logic onto the
base's spare cells.

Revision 1.4 fixes nine faults of revision 1.3's rules (design review, R14
to R22): the cut moves to the hub's issue decision, a channel cut from a
packet stays out until a core reset and is flagged in `DIE_ENABLE[29:26]`,
a readback keeps the channels that took its end flit, the merge aborts a
wait on a disabled die, and the spare flip-flops reset during scan
(interface specification, section Die enable, revision 1.4). It is a second
metal-only ECO on each grade's revision 1.3 layout: `eco/die_enable_fixes.patch`
changes the RTL, bench and model after revision 1.3's patch, and
`eco/die_enable_fixes.tcl` maps the change onto the spares that revision 1.3
left. At 1.25 GHz that map missed setup, so the faster grade is built again
on every layer from revision 1.4's RTL (level `cdist_1250_rev14`, `make final
GRADE=1250 REV=14-all`), with a settings file of its own over the grade's,
on the same die, pins and power straps.

<img src="doc/images/cdist_1250_rev14_layout.png" width="480" alt="Layout of run b3">

Run b3, revision 1.4 built on every layer at 1.25 GHz (release 1.5), by unit:
ingress orange, hub yellow, channels 0-3 blue, green, cyan, violet, store red,
merge magenta, APB lime, registers pink, buffers grey, spare cells white (all
702 free); macro pairs outlined, pins by group on the edge.

<img src="doc/images/cdist_eco14_layout.png" width="480" alt="Layout of run e7">

Run e7, revision 1.4 on the 1.1 GHz grade (release 1.4), by unit: ingress orange, hub yellow, channels 0-3 blue, green, cyan, violet, store red, merge magenta, APB lime, registers pink, buffers grey, spare cells white, the 281 spares that revision 1.4 took ringed red and the 48 of revision 1.3 that it kept cyan; macro pairs outlined, pins by group on the edge. Run e8 (1.25 GHz, the missed metal-only approach) is `doc/images/cdist_1250_eco14_layout.png`, the revision 1.3 layouts of runs e3 and e4 are `cdist_eco_layout.png` and `cdist_1250_eco_layout.png`, and the release 1.2 bases of runs k1 and k3 `cdist_layout.png` and `cdist_1250_layout.png`.

## Status

**Release 1.6, the compact derivative (level `cdist_compact`): SIGNOFF PASS,
release bar passed (run c2, release run of commit 8f3759c).**
Revision 1.4's function at `SKID_DEPTH` 4 (`eco/compact.patch`, `make
compact-final`) on a 2:1 die sized at 56 % from its own first synthesis:
151.20 x 75.60 um (11,430.72 um2), 11.7 % less than the released grades, with
23,598 synthesized cells and 32,130 logic instances after layout. The
specification's limits hold that outline as a goal (11,430 to 11,431 um2).
`signoff run signoff/cdist_compact.toml --release` ends SIGNOFF PASS with 29
checks passed, every goal met (setup at SS +29.7 ps against a goal of 20 ps
and an aim of about 27 ps, hold at FF +14.7 ps, the die area) and 18 of 18
figures equal to the record (static IR drop 0.92 %, 559 free spares in 43
clusters). Every own check on the routed layout passes: cell list (SLVT
0.2 %), floorplan and scan (32 of 32), scan shift, X check, and the hand-off
views with their checks (`make signoff-compact`; integration notes, section
The compact derivative). The bench passes at depth 4 on the RTL and both
netlists, `make compact-depth-check` shows the stall run failing without the
bench's depth line, and `make compact-mutants` catches all 54 revision and
FIFO mutants on commit b8eb50b. The protocol models run at depth 2 only, and
`make hold-split` fails on this layout because its sign-off's hold report
lists no channel-input path. The release run of commit 8f3759c from a clean
checkout (`runs/v1.6-release.rst`, 160 min) signed off all nine
configurations with the release bar, one sign-off at a time, and rebuilt
every released layout, the derivative's included, with the full SHA-256 of
each DEF and GDS equal to `runs/layouts.sha256`. Later commits change
documents only. The record of the derivative's first pass is
`runs/c1-compact-first-pass.rst`.

<img src="doc/images/cdist_compact_layout.png" width="480" alt="Layout of run c2">

Run c2, the compact derivative (release 1.6), by unit in the colours of run
b3's picture above.

**Release 1.5, revision 1.4 built on every layer at 1.25 GHz: SIGNOFF PASS,
release bar passed at every level (run b3, commit 3044793), again in the
release run of 1.6.** `signoff run signoff/cdist_1250_rev14.toml` ends
SIGNOFF PASS with 29 checks passed and every goal met: setup at SS +33.3 ps
(goal 22 ps, aim about 29 ps), hold at FF +10.8 ps (goal 10 ps), scan shift
setup +50.7 ps; `frozen` holds the outline, pins, pin order, ports and the M8,
M9 and V8 straps to release 1.2's layout of the grade (run k3); `equiv`
proves the layout against revision 1.4's RTL synthesized with the grade's
constraints, and the bench passes on the routed netlist (24 of 24). The mean
`clk_core` insertion delay stays within 2 ps of run k3's at SS, TT and FF;
`clk_apb` arrives 4.7 to 10.4 ps later, which the integration notes give. The
33 revision registers are ordinary scan flip-flops on the eight core chains
(1,163 or 1,164 flops each), which the floorplan check names; its starting
utilization, from its own synthesis on the fixed die, is 56.17 %. Every own
check and every hand-off view check passes. Runs b1, b2, b4 and b5 are the
closure's other attempts (`runs/b1-rev14-all-layer-1250.rst`). The release
run of commit 7b58654 from a clean checkout (`runs/v1.5-release.rst`, 169
min) signed off every level with `make signoff` and `make signoff-1250`,
rebuilt all eight layouts byte for byte (the six released ones and the two
all-layer references of revision 1.3), passed every own check and every
hand-off view check, and passed `signoff run ... --release` for all eight
sign-off configurations. Later commits add the compact derivative, the
channel-input hold split of run b3, and fixes to revision 1.4's bench and
mutant runner. The release run of 1.6 rebuilt the layouts of runs k1, k3,
e3, e4, e7 and b3 from a clean checkout with their full SHA-256 equal to
their runs', and passed every configuration's release bar again. The metal-only
revision 1.4 at 1.25 GHz (run e8, SIGNOFF OPEN at -84.8 ps of setup) left
make and the sign-off configurations with this level; commit 47b19da holds
it, and it stays a missed approach (`runs/e7-push-and-skip.rst`).

**Release 1.4, revision 1.4 at 1.1 GHz: SIGNOFF PASS, release bar passed.
At 1.25 GHz the metal-only revision 1.4 missed setup at SS, and that grade's
release stayed 1.3 until release 1.5.** Runs e7 (1.1 GHz) and e8 (1.25 GHz) put it on the
revision 1.3 layouts with the ECO inputs of commit ff2e1ff
(`runs/e7-push-and-skip.rst`). The hub holds the push set in a register a
cycle ahead, and its complement in a second one beside the space test, so
neither the issue decision nor the loads of the mask gain a gate; the bench,
models and rules are those of runs e5 and e6. `signoff run
signoff/cdist_eco14.toml` ends SIGNOFF PASS (29 checks passed, every goal
met): `frozen` passes (no cell added, removed, moved or resized), `equiv`
proves the layout against the resynthesized revision 1.4 RTL, `rtl` passes
against that RTL, the bench passes on the routed netlist (24 of 24), and
setup at SS is +20.4 ps against the goal of 20 ps, hold at FF +14.3 ps.
`signoff/cdist_1250_eco14.toml` (commit 47b19da) ended SIGNOFF OPEN
(27 passed) on two pending rows: setup at SS was -84.8 ps (from -229.0 ps in
run e6),
limited by the push set's next value, which needs the hub's late load
enable and valid flag and reaches the skip flip-flops across the macro row.
Every own check passes on both layouts, `make scan-decode` included, and
the hand-off views of both are written and pass every check, now with a
hand-off SDC for each mode and corner. Runs e5 and e6
(`runs/e5-die-enable-fixes.rst`) are the first map of the revision, which
missed setup by 141.8 and 229.0 ps. The release run of commit 2f5d93c from a
clean checkout (`runs/v1.4-release-2.rst`) rebuilt all six layouts byte for
byte, passed every own check and every hand-off view check on them, and
passed `signoff run ... --release` for five configurations: both bases, both
revision 1.3 layouts and revision 1.4 at 1.1 GHz. `cdist_1250_eco14` failed
the release bar, which admits no pending row. The earlier release run of
commit 0438ea3 (`runs/v1.4-release.rst`) ended on runs e5 and e6.

**Release 1.3, both grades signed off on their patched layouts: SIGNOFF
PASS.** The release run (`runs/v1.3-release.rst`) built the tree of commit
dd0ee09 from a clean checkout: `make signoff` and `make signoff-1250` signed
off each release 1.2 base and then its patched layout, every own check
passed, and `signoff run ... --release` passed for all four configurations
(29 checks passed for each base, 30 for each patched layout, record included;
53 min at 8 cores). The patched layouts are byte for byte those of runs e3
and e4. Runs e3 (1.1 GHz) and e4 (1.25 GHz) put the revision on the release
1.2 layouts of runs k1 and k3 with spare cells and metal alone
(`runs/e3-die-enable-eco.rst`). `signoff run signoff/cdist_eco.toml` and
`signoff/cdist_1250_eco.toml` ended SIGNOFF PASS with 29 checks passed each,
with `frozen` passing (no cell added, removed, moved or resized, only metal
and vias changed), `equiv` proving each patched layout against the patched
RTL synthesized with the grade's constraints, `rtl` against the patched RTL,
and the goals met: setup at SS +23.8 ps (guard band 20 ps) and +23.2 ps
(guard band 22 ps), hold at FF +13.7 and +14.4 ps (at least 10 ps). The
revision takes 56 and 48 of the 702 spare cells, and the four `DIE_ENABLE`
flip-flops stand off the scan chains, as the floorplan check states with the
reason. Every own check passes on the patched layouts, and their hand-off
views are written and checked, the hand-off SDC now against the sign-off at
every corner it times. The patched copy's bench, coverage and mutants pass in
CI. Each grade's patched RTL was also taken through the whole flow as a later
all-layer revision would build it (`runs/a1-all-layer-rev13.rst`); that
reference is not released.

Release 1.2 stays signed off (`runs/v1.2-release.rst`): `make signoff` still
builds and signs off each base first, byte for byte the layouts of runs k1 and
k3, and then revision 1.3, byte for byte the layouts of runs e3 and e4, before
revision 1.4 (metal only at 1.1 GHz, every layer at 1.25 GHz). Every release
keeps nothing open, `tb/pending` is empty, and no check is waived.

The figures below are those of release 1.3's patched layouts, each naming
its run and the commit whose ECO inputs it built: run e3 and run e4, both from commit
c4677d7, on the bases of runs k1 (commit 0c93bb6) and k3 (commit 0daae08).
Paths and power that touch the macros rest on their typical-only Liberty view
and are estimates. The table is written from each run's reports by
`scripts/readme_figures.py` (`make readme-figures REV=13`), and its last
column names the check or script behind each row.

<!-- figures begin -->
| Target | Specification | 1.1 GHz, run e3 (c4677d7) | 1.25 GHz, run e4 (c4677d7) | Check |
|---|---|---|---|---|
| Core clock, setup at SS with 5 % OCV | 909 ps or 800 ps, slack >= 0 | +23.8 ps (TT +182.5, FF +245.3) | +23.2 ps (TT +109.8, FF +150.8) | sign-off `slack` |
| Hold, every corner and mode | slack >= 0 | +13.7 ps at FF (SS +31.6) | +14.4 ps at FF (SS +39.7) | sign-off `slack` |
| Scan shift at 100 MHz | slack >= 0 | setup +166.6 ps at SS, hold +13.7 ps at FF | setup +72.1 ps at SS, hold +14.4 ps at FF | sign-off `slack` |
| Clock tree | built, slew <= 60 ps at TT, port skew within 5 % of the period | slew 28.3 ps, skew 21.3 ps, port skew 6.9 ps, latency 294 ps | slew 31.3 ps, skew 23.7 ps, port skew 11.3 ps, latency 318 ps | sign-off `clocks` |
| clk_core at the register clock pins, SS, TT, FF | reported | insertion 304, 212, 161 ps, skew 23.0, 15.6, 14.5 ps | insertion 329, 229, 173 ps, skew 20.9, 21.1, 21.4 ps | `scripts/report_final.tcl` (`make report-final`) |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass | pass | sign-off `electrical` |
| Static IR drop | <= 2 % per rail at 4 mW a macro | 0.83 % VDD, 0.92 % VSS | 0.85 % VDD, 0.97 % VSS | sign-off `ir` |
| DRC, LVS | no class beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| Die area | 12,947 to 12,948 um2 | 12,947.6 um2 | 12,947.6 um2 | sign-off `goals` |
| Write throughput | <= 16 cycles a frame | 16 | 16 | bench `workload` |
| Readback throughput | <= 16 cycles a frame | 16 | 16 | bench `workload` |
| Ingress beat to flit | <= 6 cycles | 4 | 4 | bench `workload` |
| Off-list instances in the routed netlist | 0 | 0 | 0 | `scripts/check_cells.py` (`make check-cells`) |
| SLVT share of logic instances | <= 25 % | 0.2 % (71 of 36,042) | 1.0 % (375 of 36,340) | `scripts/check_cells.py` (`make check-cells`) |
| Spare cells | about 1 to 2 % of logic instances, inputs tied, outputs open | 702 and 54 tie cells in 54 clusters, 1.9 % of 36,042 logic instances (2.1 % with the ties); 56 in use by revision 1.3, 646 left | 702 and 54 tie cells in 54 clusters, 1.9 % of 36,340 logic instances (2.1 % with the ties); 48 in use by revision 1.3, 654 left | `scripts/check_floorplan.py` (`spare_cells`), `scripts/check_cells.py` |
| LVT share of logic instances | only where a path needs it | 0.4 % (154 of 36,042) | 2.0 % (722 of 36,340) | `scripts/vt_mix.py` (`make vt-mix`) |
| Outline | 2:1 at 56 % starting utilization | 160.92 x 80.46 um, 55.95 % | the same | `scripts/check_floorplan.py` (`make check-floorplan`) |
| Scan | 8 core chains and 1 APB chain, none mixing clocks | 8 chains of 1,159 or 1,160 core flops, 1 of 76 APB flops; every flop but the 10 synchronizer flops and the 54 spare flops scanned, 4 of these holding DIE_ENABLE | the same | `scripts/scan_chains.py` (`make scan-sim`), `scripts/check_floorplan.py`, sign-off `size` |
| Control outputs after reset | never unknown | none unknown, RTL and routed netlist | the same | `make xcheck` |
| Coverage, mutants | 90 % lines and branches; 85 % and 70 % of mutants | 98.9 % and 99.0 %; 93 % and 100 % | the same | sign-off `coverage`, `mutants` |
| Power on the workload, leakage at TT | reported | 56.1 mW (macros 39.4 mW), 1.04 mW | 58.6 mW (macros 39.9 mW), 1.04 mW | sign-off `power` |
<!-- figures end -->

Revision 1.4 against the same targets: run e7 (release 1.4) on the layout of
e3 with the ECO inputs of commit ff2e1ff, run b3 (release 1.5) built on every
layer from commit 3044793, run e8, the missed metal-only approach at
1.25 GHz (commit ff2e1ff, held by 47b19da), and the compact derivative's run
c2 (release 1.6, layout from commit e9fadcb, figures from the release run of
commit 8f3759c):

| Target | 1.1 GHz, run e7 | 1.25 GHz, run b3 | 1.25 GHz, run e8 (missed) | Compact, run c2 (release 1.6) | Check |
|---|---|---|---|---|---|
| Setup at SS (goal +20 or +22 ps) | +20.4 ps (TT +182.6, FF +244.8) | +33.3 ps (TT +113.0, FF +151.5) | -84.8 ps, 10 endpoints (TT +107.5, FF +150.1) | +29.7 ps (TT +183.8, FF +236.5) | sign-off `slack`, `goals` |
| Hold at FF (goal +10 ps) | +14.3 ps | +10.8 ps | +14.4 ps | +14.7 ps | sign-off `slack`, `goals` |
| Scan shift setup at SS | +229.3 ps | +50.7 ps | +170.2 ps | +137.0 ps | sign-off `slack` |
| Slew at SS (320 ps) | pass | pass | pass | pass | sign-off `electrical` |
| Frozen against | revision 1.3 layout e3: 0 cells added, removed, moved, resized | release 1.2 layout k3: outline, pins, pin order, ports, M8, M9, V8 | e4: 0 cells changed | nothing; the die area goal instead, 11,430.72 um2 (11,430 to 11,431) | sign-off `frozen` |
| Spares in use, left of 702 | 329, 373 | 0, 702 | 326, 376 | 0, 559 of 559 | `scripts/spare_clusters.py`, `scripts/check_floorplan.py` |
| Equivalence, RTL check, bench on netlists | pass | pass | pass | pass | sign-off `equiv`, `rtl`, `gatesim` |
| Coverage, mutants | 98.9 % and 99.0 %; 96.7 % and 100 % | 98.9 % and 99.0 %; 96.7 % and 100 % (release run of 7b58654) | 98.9 % and 99.0 %; 93.3 % and 100 % | 98.9 % and 99.0 %; 96.7 % and 100 % (release run of 8f3759c) | sign-off `coverage`, `mutants` |
| Power on the workload, IR drop | 56.0 mW, 0.92 % | 58.8 mW, 0.98 % | 58.5 mW, 0.97 % | 55.2 mW, 0.92 % | sign-off `power`, `ir` |
| clk_core mean insertion at SS, TT, FF | as e3 | 327.6, 230.0, 175.0 ps (k3 328.9, 229.2, 173.3) | as e4 | 308.5, 216.7, 164.7 ps | `scripts/report_final.tcl` |
| Off-list instances, SLVT share | 0, as e3 | 0, 1.3 % (464 of 37,017) | 0, as e4 | 0, 0.2 % (77 of 32,130) | `scripts/check_cells.py` |
| Scan | spare flip-flops at reset at capture: pass | 33 revision registers on the core chains, every chain shifts | spare flip-flops at reset at capture: pass | 33 revision registers on the core chains (902 or 903 flops), every chain shifts | `make scan-decode`; `scripts/check_floorplan.py`, `make scan-sim` |

In both of release 1.3's patched layouts the worst setup path is the ingress header check,
whose compare of the die mask with zero now takes the cut mask through a
spare gate: +23.8 ps at 1.1 GHz (base +26.5 ps elsewhere) and +23.2 ps at
1.25 GHz (base +24.6 ps). The run record lists every endpoint that the
spares reach, before and after (`make eco-paths`). The release 1.2 records in
`runs/` list each base's worst paths, port groups against their budgets, the
die CRC loops and the broadcast ready, the hold buffers by class, the spare
cells and what limits the clock. The design is flat, so flat timing across a
hierarchy has nothing to judge. The protocol models (`make model`) run
outside CI, and passed on the RTL's rules; `make model-rev14` runs their
revision 1.4 copies on the patched sources. No model covers revision 1.3.

## Hand-off views

`make signoff-1250` writes the views of release 1.5, revision 1.4 built on
every layer at 1.25 GHz, into `build/cdist_1250_rev14/views` after its
sign-off (`make views GRADE=1250 REV=14-all`).
`make signoff` writes every view of the revision 1.3 layout of the 1.1 GHz
grade from its routed database into `build/cdist/eco/die_enable/views`, and
`make signoff-1250` those of the 1.25 GHz grade into
`build/cdist_1250/eco/die_enable/views`, after the sign-off of each patched
layout (`make views REV=13`); those of each release 1.2 base go to
`build/cdist/views` and `build/cdist_1250/views`. Revision 1.4's metal-only views go to
`build/cdist/eco/die_enable_fixes/views` (`make views REV=14`), at 1.1 GHz
only.
Each run checks every view,
after showing that the check fails on a bad input in `tests/cases`. The
integration notes (`doc/integration.rst`) say which view serves each step of
integration and what the timing model leaves out.

| View | Path (1.1 GHz, revision 1.3) | Written by |
|---|---|---|
| GDS | `build/cdist/eco/die_enable/views/cdist.gds` | the flow's GDS merge after the ECO stage |
| scan-inserted netlist | `.../views/cdist.v` | the ECO stage |
| LEF abstract | `.../views/cdist.lef` | `scripts/views.tcl`, checked by `scripts/check_abstract.py` |
| Liberty at SS, TT, FF | `.../views/cdist_SS.lib`, `cdist_TT.lib`, `cdist_FF.lib` | `scripts/views.tcl`, one session a corner, checked by `scripts/check_liberty.py` |
| SPEF | `.../views/cdist.spef` | `scripts/extract_spef.tcl`, extracted as the sign-off extracts and found equal to the sign-off's own |
| SDC, functional and shift, a file a corner | `.../views/cdist_func.sdc` (SS), `cdist_func_TT.sdc`, `cdist_func_FF.sdc`, and the same for `cdist_shift` | `scripts/handoff_sdc.tcl`, one session a corner, each read back by `scripts/check_sdc.tcl` at its corner alone and against the sign-off, both in the sign-off's timer |
| scan chain file | `.../views/cdist_scan_chains.txt` | `scripts/scan_chain_file.tcl`, checked by `scripts/check_scan_file.py` |
| library restriction | `build/lib` | `scripts/restrict_lib.py` |
| cell-list check | | `scripts/check_cells.py` (`make check-cells`) |

`doc/release.rst` lists what each release contains and its known limits.

## Building

Targets build the 1.1 GHz grade; the same target with `-1250` appended (or
`GRADE=1250`) builds the 1.25 GHz grade into `build/cdist_1250`, and `-1100`
names the 1.1 GHz grade.

    make place        # restricted libraries, synthesis, floorplan and placement
    make paths-place  # setup paths at placement by unit and port group
    make groute       # clock tree and global route, with the same path summary
    make final        # detailed routing and GDS in build/cdist/final
    make ci           # the checks that every landing runs
    make views        # hand-off views and their checks
    make report-final # clock insertion delay and skew a corner
    make clock-slew   # slew at every pin of both clock trees at each corner and mode; fails over 60 ps
    make signoff      # everything from the committed files: the base with its own checks, sign-off and
                      # views, then revision 1.3 as a metal-only ECO with its own checks, sign-off and
                      # views, and revision 1.4 built on every layer (signoff-rev14-all); make
                      # signoff-1250 does the same at 1.25 GHz
    make signoff-rev13 # revision 1.3 alone, on a base built before
    make signoff-rev14 # revision 1.4 as the metal-only ECO of release 1.4, on revision 1.3's layout
                      # (1.1 GHz, outside make signoff and CI)
    make signoff-rev14-all   # revision 1.4 on every layer: layout, own checks, sign-off, views
                      # (signoff-rev14-all-1250 at 1.25 GHz)
    make final REV=14-all   # that layout alone, in build/cdist_rev14 (GRADE=1250: build/cdist_1250_rev14;
                      # also report-final, clock-slew, check-cells, check-floorplan, scan-sim, xcheck, views,
                      # picture, vt-mix, hold-buffers)
    make rev14-src rev14-synth rev14-sim rev14-mutants   # revision 1.4's patched copy, its synthesis,
                      # one run of its bench (TEST=) and the mutants of its new logic
    make rev14-apb-split compact-apb-split   # the APB slave with a core reset split across its flip-flops
                      # at a deciding edge, on revision 1.4's copy and the compact one, after the released
                      # slave must fail it
    make scan-decode  # scan shift with the DIE_ENABLE write decode lined up, spare flip-flops at reset at capture
    make rev13-src    # the revision's patched copy of the RTL, bench and model in build/rev13/src
    make rev13-synth  # synthesis of the patched RTL, the patched layout's equivalence reference
    make eco-paths    # every endpoint that the revision's spares reach, before and after, after both sign-offs
                      # (REV=14: revision 1.3 against 1.4)
    make final REV=13-all   # the patched RTL through the whole flow, the all-layer reference
    make hold-split GRADE=1250 REV=14-all   # channel-input hold at FF split into reference clock, capture
                      # clock and data delay, base and level against their sign-offs (more: HOLD_SPLIT=NAME=DEF,SIGNOFF ...);
                      # fails on the base k3, whose sign-off hold report holds no channel-input path to compare
    make layout-hashes # full SHA-256 of every released layout's DEF and GDS against runs/layouts.sha256
    make paths        # worst paths and port budgets, after a sign-off run
    make vt-mix       # logic cells by threshold voltage, leakage and power, after a sign-off run
    make hold-buffers # hold buffers of the routed netlist by the path they sit on
    make picture      # the layout pictures in doc/images
    make eco PATCH=eco/NAME.tcl   # a metal-only change on the finished layout, in build/cdist/eco/NAME
    make views REV=13 # (and report-final, clock-slew, check-cells, check-floorplan, scan-sim, xcheck, picture, vt-mix)
                      # on the patched layout in build/cdist/eco/die_enable; REV=14 on die_enable_fixes
    make readme-figures REV=13 RUN_1100=RUN:COMMIT RUN_1250=RUN:COMMIT   # the figure table above, from the patched layouts' reports
    make model        # the protocol models (outside CI); make model-rev14 their revision 1.4 copies
    make compact-final   # the compact derivative (REV=compact, SKID_DEPTH 4) in build/cdist_compact; any
                      # target with compact- in front runs at REV=compact (compact-check-floorplan, ...)
    make signoff-compact # its layout, own checks on the routed layout, sign-off, views, vt-mix and paths
                      # (SIGNOFF_FLAGS=--release on any sign-off target applies the release bars)
    make compact-bench compact-depth-check compact-gatesim-synth compact-mutants   # its bench at depth 4 on
                      # the RTL, the stall run without the bench's depth line, the bench on the synthesized
                      # netlist, and the revision and FIFO mutants

The test command that CI runs is **`make ci`**. It runs the sign-off command's
function checks (lock, design, bench, mutants), the flow through placement,
the placed-design gates (constraints that match nothing, unconstrained
endpoints, macro legality, supply connections), the floorplan, scan and spare
cell check, the cell-list check, equivalence of the placed netlist with the RTL, the
sign-off command's early checks on the placed DEF, and shows that each of the
project's own checks fails on its bad input, and reads the ECO sign-off
configuration. For revision 1.3 it holds the patch's changes of the bench and
model to additions (`scripts/check_patch.py`), applies the patch to a copy and
runs the sign-off command's design, bench, coverage and mutants checks on it,
and the same for revision 1.4, whose patch may also change the checks that
name one of its rules (`--revision 1.4`), with `make rev14-mutants`.
Then it runs the same for the 1.25 GHz grade, with its design and bench
checks, its placement path summary and its ECO and all-layer sign-off
configurations, and places revision 1.4 built on every layer at each grade
with its placement, floorplan, cell-list, equivalence and early checks.
Last comes the compact derivative: its bench at depth 4, the depth check and
its mutants, the sign-off command's function checks on its copy, the bench on
its synthesized netlist, and its placement with the same checks.

`build/` is best a link to a folder under `/var/cache`. A stage is redone when
the content of its inputs changes (`scripts/stage.py`), whatever their dates.
Synthesis takes the RTL of the design description, the constraints, the
synthesis script, the restricted libraries and the synthesis tool's version.
Placement, on which the clock tree, both routes and the finished layout hang,
takes the synthesized netlist, the constraints, every settings file and flow
script of the level, the layout tool's version, the flow's whole command
line (threads, the cells it may not add, the settings file and any extra
netlist) without the checkout's path, and the installed flow's scripts and
the kit's platform files. The restricted libraries take the kit's Liberty and
LEF files. The ECO stage (`make eco`) has no stamp and is always run again.
Nothing else reaches a layout: the Makefile's other recipes only copy the
results, and the own checks read them. `make layout-hashes` compares the full
SHA-256 of every released layout's DEF and GDS with `runs/layouts.sha256`.

## Requirements

- The sign-off command `signoff` (1.6d); only its SIGNOFF PASS is sign-off.
- The machine's synthesis, layout, simulation and equivalence tools, named
  with their versions and steps in `tools/README.rst`.
- OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD,
  KLayout, Verilator, Python 3, and Rumur for `make model`.

## Layout of the repository

| Path | Holds |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `sim/` | our model of the macro (Liberty pins, plain writes) and of the clock-gate cell for our own runs |
| `tb/`, `model/` | the self-checking bench and the reference model; the protocol models for `make model`; the scan benches; the APB split bench of revision 1.4 (`tb/apb_split`); `tb/pending`, the open sign-off items |
| `constraints/` | SDC by mode: `cdist_func.sdc`, `cdist_shift.sdc`, and the 1.25 GHz grade's `cdist_1250_*.sdc`, which source them |
| `flow/` | flow settings by grade (`config.mk`, `config_1250.mk`, and `config_rev14.mk` and `config_1250_rev14.mk` with `flow/rev14/` for revision 1.4 on every layer at each grade, its clock-slew repair included, `config_compact.mk` with `outline_compact.mk` and `flow/compact/` for the compact derivative) and scripts: outline, pins, macros, placement regions, spare cells, power grid, scan stitching and its order by clock leaf, repair after the tree, threshold swap, the metal-only ECO stage |
| `eco/` | revisions 1.3 and 1.4: the patches of the RTL, bench and model (`die_enable.patch`, `die_enable_fixes.patch`), the patched copies' design descriptions (`design_rev14.json` and `design_1250_rev14.json` for revision 1.4 on every layer) and the ECO stage's patches (`die_enable.tcl`, `die_enable_fixes.tcl`, which no released layout needs now); the compact derivative's patch and design description (`compact.patch`, `design_compact.json`) |
| `scripts/` | library restriction, own checks, outline, timing and picture scripts |
| `design.json`, `design_1250.json` | each grade's design description: sources, clocks, bench runs, flow settings |
| `signoff/` | the sign-off configuration of each grade, of its revision 1.3 ECO (`*_eco.toml`), of revision 1.4 (`cdist_rev14.toml` and `cdist_1250_rev14.toml` on every layer, and `cdist_eco14.toml`, the metal-only change of release 1.4) of each grade's revision 1.3 all-layer reference (`*_rev13.toml`) and of the compact derivative (`cdist_compact.toml`), what they share (`cdist_common.toml`), and the specification's locked limits |
| `doc/` | the plan (specification), interface, integration notes, design review, verification plan, releases |
| `mk/` | make includes: the protocol models, the revisions' patched copies and the compact derivative |
| `runs/` | the run table, the records of runs that decided something, the sign-off record (`signoff.csv`) and the released layouts' SHA-256 (`layouts.sha256`) |
| `tools/` | everything that names the machine's tools |
