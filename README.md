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
(interface specification, section Die enable, revision 1.4). Its RTL, bench
and model changes are `eco/die_enable_fixes.patch`, applied after revision
1.3's patch. Revision 1.4 also mends two faults that releases 1.4 to 1.6
carried (design review, R51 and R52). The APB slave now takes the core reset
through a plain two-flop synchronizer, so that a reset can no longer leave
its request high and hang every later transfer, and its outcome around a
core reset is fixed by the `clk_apb` edges at which `rst_core_n` is low
(interface specification, section Resets). The merge unit now moves a
command's header, frames, trailer and the next command's header at one a
cycle while frames wait (section Readback output). Its register file also
answers `DIE_ENABLE` through its response register, so a read that ends OKAY
as a core reset begins returns the value that the register held (design
review, R55). Release 1.8 builds revision 1.4 on every layer at both grades
and as the compact derivative, each on its released die, pins and power
straps.

<img src="doc/images/cdist_rev14_layout.png" width="480" alt="Layout of run m3">

Run m3, revision 1.4 built on every layer at 1.1 GHz (release 1.8), by unit:
ingress orange, hub yellow, channels 0-3 blue, green, cyan, violet, store
red, merge magenta, APB lime, registers pink, buffers grey, spare cells white
(all 702 free); macro pairs outlined, pins by group on the edge. Runs b7
(1.25 GHz) and c4 (the compact derivative) are
`doc/images/cdist_1250_rev14_layout.png` and `cdist_compact_layout.png`.
Release 1.7's pictures of runs m2, b6 and c3 have the same names at commit
9677949. The other superseded layouts keep their pictures: run e7 (metal-only revision 1.4,
release 1.4) `cdist_eco14_layout.png`, run e8 `cdist_1250_eco14_layout.png`,
the revision 1.3 layouts of runs e3 and e4 `cdist_eco_layout.png` and
`cdist_1250_eco_layout.png`, and the release 1.2 bases of runs k1 and k3
`cdist_layout.png` and `cdist_1250_layout.png`.

## Status

**Release 1.8, revision 1.4 with `DIE_ENABLE` read through the response
register, at 1.1 GHz (run m3), at 1.25 GHz (run b7) and as the compact
derivative (run c4): SIGNOFF PASS, release bar passed at all three levels.**

Each level is built on every layer from revision 1.4's RTL, in its own
folder, on the outline, pins and M8 and M9 straps of its release:
`cdist_rev14` (`make final REV=14-all`, frozen against release 1.2's
layout k1), `cdist_1250_rev14` (`make final GRADE=1250 REV=14-all`, frozen
against k3) and `cdist_compact` (`make compact-final`, on its own 151.20 x
75.60 um die, which its limits hold as a goal). `make signoff`, `make
signoff-1250` and `make signoff-compact` build and sign off the three, each
with its own checks, views and whole sign-off. `signoff run
signoff/cdist_rev14.toml --release`, `cdist_1250_rev14.toml --release` and
`cdist_compact.toml --release` end SIGNOFF PASS with 30, 30 and 29 checks
passed, every goal met and every figure equal to the record: setup at SS
+26.7, +25.1 and +33.4 ps against goals of 20, 22 and 20 ps, hold at FF
+13.8, +12.2 and +14.0 ps against 10 ps, the die goals, and the readback
stream at 1.00 cycles a beat. `frozen` holds each grade's outline, pins,
pin order, ports and M8, M9 and V8 to release 1.2's layout (k1, k3),
`equiv` proves each layout equal to the RTL synthesized with the level's
constraints, and the bench passes on the RTL and on the routed netlist (24
of 24, at 0.8 ns for the 1.25 GHz level), with mutants and control mutants
at 100 %. Every own check passes on each routed layout: cell list,
floorplan and scan, scan shift, X check, clock slew, and the hand-off views
with their checks, and `make layout-hashes` finds all ten released DEF and
GDS files equal to `runs/layouts.sha256`.

Every tree meets 60 ps of slew at every pin at SS, which `make clock-slew`
reads at each corner and mode after each tree is mended by
`flow/rev14/clock_slew_repair.tcl` (worst at SS 58.85, 58.90 and 58.97 ps,
each the `clk_core` pin). The bench times the readback output across
command boundaries (`bench_readback_stream_cycles_per_beat`, held to 1.00
by a goal of each configuration), runs at 0.8 ns for the 1.25 GHz level,
reads `DIE_ENABLE` back with a core reset falling between E-3 and E-1, and
its 65 revision mutants are caught (`make rev14-mutants`, and `make
compact-mutants` with the 9 FIFO mutants). `make rev14-apb-split` and `make
compact-apb-split` show the APB slave taking a core reset at one edge in
state and request, and fail on the released slave first. The run records
are `runs/m3-die-enable-read.rst` and, for the mends of release 1.7,
`runs/m2-mended-rev14.rst`.

Open and known limits: nothing is open, `tb/pending` is empty and no check is
waived. The release notes list the known limits: `ID` still reads
0x43440003, `clk_core` at 1.1 GHz arrives about 21 ps later than in release
1.4 because its tree is built again, the `clk_core` pin reads 58.85 to
58.97 ps at SS at every level (the port model's share, 1 ps inside the
limit), global routing ended with 73, 207 and 47 tracks of overflow that
detailed routing cleared with no violation, and the limits of release 1.6
(the workload does not exercise the FIFO depth, the protocol models run at
depth 2, the bad-header check of the bench is a cycle looser than the
specification). The protocol models (`make model`, `make model-rev14`) run
outside CI and were not brought up to the mends: `model/readback_rev14.m`
still begins a die's start-flit search only once its command is open and
flushes every die of an aborted command, and `make model-rev14` was not run
for releases 1.7 and 1.8.

Release 1.8 against the targets, from the release sign-offs of the files of
commit b9b758d. Later commits change documents, pictures and run records only. Paths and power that
touch the macros rest on their typical-only Liberty view and are estimates.

| Target | Specification | 1.1 GHz, run m3 | 1.25 GHz, run b7 | Compact, run c4 | Check |
|---|---|---|---|---|---|
| Setup at SS with 5 % OCV (goal) | slack >= 0 (20 ps, 22 ps at 1.25 GHz) | +26.7 ps (TT +187.3, FF +249.3) | +25.1 ps (TT +110.7, FF +152.0) | +33.4 ps (TT +189.0, FF +249.9) | sign-off `slack`, `goals` |
| Hold, every corner and mode (goal) | slack >= 0 (10 ps at FF) | +13.8 ps at FF (SS +39.1) | +12.2 ps at FF (SS +36.4) | +14.0 ps at FF (SS +41.8) | sign-off `slack`, `goals` |
| Scan shift at 100 MHz | slack >= 0 | setup +26.7 ps at SS (the APB crossing's bound of one core period), hold +13.8 ps at FF | setup +44.9 ps, hold +12.2 ps | setup +159.5 ps, hold +14.0 ps | sign-off `slack` |
| Clock slew at every tree pin, SS, TT, FF | <= 60 ps (the plan's, at every corner) | 58.85 (the clk_core pin), 41.34, 37.10 ps | 58.90, 46.61, 43.94 ps | 58.97, 45.79, 43.32 ps | `make clock-slew` |
| Clock tree | built, clock-pin slew <= 60 ps at TT, port skew within 5 % of the period | slew 33.8 ps, skew 28.9 ps, port skew 12.5 ps, latency 317 ps | slew 29.5 ps, skew 23.0 ps, port skew 8.5 ps, latency 316 ps | slew 30.2 ps, skew 23.2 ps, port skew 8.8 ps, latency 298 ps | sign-off `clocks` |
| clk_core mean insertion at SS, TT, FF | reported | 325.9, 228.9, 174.2 ps | 325.7, 229.8, 175.3 ps | 308.3, 215.1, 162.6 ps | `make report-final` |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass | pass | pass | sign-off `electrical` |
| Static IR drop | <= 2 % per rail at 4 mW a macro | 0.83 % VDD, 0.90 % VSS | 0.96 % VDD, 0.90 % VSS | 0.88 % VDD, 0.89 % VSS | sign-off `ir` |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | sign-off `drc`, `lvs` |
| Die | 12,947 to 12,948 um2; compact 11,430 to 11,431 um2 | 160.92 x 80.46 um, frozen against k1 | the same, frozen against k3 | 151.20 x 75.60 um, 11,430.72 um2 | sign-off `frozen`, `goals` |
| Write throughput | <= 16 cycles a frame | 16 | 16 | 16 | bench `workload` |
| Readback throughput, one long readback | <= 16 cycles a frame | 16 | 16 | 16 | bench `workload` |
| Readback stream of queued one-frame readbacks | one beat a cycle (1.00 cycles a beat) | 1.00 | 1.00 (at 0.8 ns) | 1.00 | bench `workload`, sign-off `goals` |
| Ingress beat to flit | <= 6 cycles | 4 | 4 | 4 | bench `workload` |
| Off-list instances, SLVT share | 0, <= 25 % | 0, 1.0 % (390 of 37,949) | 0, 2.7 % (1,015 of 37,171) | 0, 0.8 % (279 of 33,171) | `make check-cells` |
| Spare cells | about 1 to 2 % of logic instances | 702 in 54 clusters, all free | 702 in 54 clusters, all free | 559 in 43 clusters, all free | `scripts/check_floorplan.py` |
| Starting utilization | 56 % when the die was sized | 56.67 % on the fixed core (55.95 % at sizing) | 56.89 % (55.95 %) | 56.89 % (55.93 %) | `make check-floorplan` |
| Scan | 8 core chains and 1 APB chain, none mixing clocks | 1,159 or 1,160 core flops a chain, 76 on chain 8, 33 revision registers on the core chains | the same | 898 or 899 core flops a chain, 76 on chain 8 | `make scan-sim`, `scripts/check_floorplan.py` |
| Equivalence, RTL, bench on netlists | pass | pass | pass (bench at 0.8 ns) | pass | sign-off `equiv`, `rtl`, `gatesim` |
| Coverage, mutants | 90 % lines and branches; 85 % and 70 % of mutants | 99.1 % and 99.0 %; 100 % and 100 % | the same | the same | sign-off `coverage`, `mutants` |
| Power on the workload, leakage at TT | reported | 53.0 mW (macros 37.8 mW), 1.04 mW | 55.4 mW (macros 38.0 mW), 1.05 mW | 52.3 mW (macros 37.8 mW), 1.04 mW | sign-off `power` |

### Earlier releases

Release 1.7 (runs m2, b6 and c3) reads `DIE_ENABLE` on the APB side from
the core's live register. Its layouts build and sign off with `make
signoff`, `signoff-1250` and `signoff-compact` at commit 9677949, and its
run record (`runs/m2-mended-rev14.rst`) gives their sign-off and hashes.
The metal-only revision 1.4 (release 1.4, run e7) and the layouts of
releases 1.5 and 1.6 (runs b3 and c2) carry the unmended RTL and left `make
signoff`. `eco/die_enable_fixes.tcl` and `signoff/cdist_eco14.toml` build
and sign off run e7 at commit a226404, whose revision 1.4 patch holds the
RTL as released then; the release record of 1.6 (`runs/v1.6-release.rst`)
gives their last sign-off. Releases 1.2 and 1.3 (runs k1, k3, e3 and e4)
are superseded too. `make signoff` still builds k1 and k3, byte for byte,
because the all-layer levels' frozen checks compare with them, and `make
signoff-base` (with `-1250`) signs them and revision 1.3 off again, outside
`make signoff` and CI. Their trees miss 60 ps of clock slew at SS (71.07 ps
at 1.1 GHz and 86.20 ps at 1.25 GHz, on the `clk_apb` pin net and, at
1.25 GHz, eight gated `clk_core` branches), so `clock-slew` fails last
there. The release records in `runs/` (`v1.2-release.rst` to
`v1.6-release.rst`) give each earlier release's sign-off.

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

## Hand-off views

`make signoff` writes the views of release 1.8 at 1.1 GHz into
`build/cdist_rev14/views` after the level's sign-off (`make views
REV=14-all`), `make signoff-1250` those at 1.25 GHz into
`build/cdist_1250_rev14/views`, and `make signoff-compact` the derivative's
into `build/cdist_compact/views`. `make signoff-base` writes those of the
superseded release 1.2 bases (`build/cdist/views`, `build/cdist_1250/views`)
and of revision 1.3 (`build/cdist/eco/die_enable/views`, `make views
REV=13`). Each run checks every view, after showing that the check fails on
a bad input in `tests/cases`. The integration notes (`doc/integration.rst`)
say which view serves each step of integration and what the timing model
leaves out.

| View | Path (1.1 GHz, release 1.8) | Written by |
|---|---|---|
| GDS | `build/cdist_rev14/views/cdist.gds` | the flow's GDS merge |
| scan-inserted netlist | `.../views/cdist.v` | the flow's final stage |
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
    make signoff      # everything from the committed files: release 1.2's layout of the grade, which the
                      # frozen check compares with, then revision 1.4 built on every layer with its own
                      # checks, sign-off and views (signoff-rev14-all); make signoff-1250 does the same
                      # at 1.25 GHz
    make signoff-base # the superseded release 1.2 base and revision 1.3 as a metal-only ECO, each with its
                      # own checks, sign-off and views (outside make signoff and CI; clock-slew fails there)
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
function checks (lock, design, bench, mutants) on the base, the flow through
placement, the placed-design gates (constraints that match nothing,
unconstrained endpoints, macro legality, supply connections), the floorplan,
scan and spare cell check, the cell-list check, equivalence of the placed
netlist with the RTL, the sign-off command's early checks on the placed DEF,
and shows that each of the project's own checks fails on its bad input. For
revision 1.3 it holds the patch's changes of the bench and model to additions
(`scripts/check_patch.py`) and applies the patch to a copy. For revision 1.4,
whose patch may also change the checks that name one of its rules
(`--revision 1.4`), it runs the sign-off command's design, bench, coverage
and mutants checks on the copy, `make rev14-mutants` and `make
rev14-apb-split`. It places revision 1.4 built on every layer at each grade,
with its placement, floorplan, cell-list, equivalence and early checks, and
runs the 1.25 GHz grade's base with its design and bench checks and its
placement path summary. Last comes the compact derivative: its bench at
depth 4, the depth check, its mutants and its APB split bench, the sign-off
command's function checks on its copy, the bench on its synthesized netlist,
and its placement with the same checks.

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
