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

<img src="doc/images/cdist_1250_layout.png" width="480" alt="Layout of run k3">

Run k3, the 1.25 GHz grade, by unit: ingress orange, hub yellow, channels 0-3 blue, green, cyan, violet, store red, merge magenta, APB lime, registers pink, buffers grey, spare cells white; macro pairs outlined, pins by group on the edge. The 1.1 GHz layout of run k1 is `doc/images/cdist_layout.png`.

## Status

**Release 1.2, both grades signed off: SIGNOFF PASS.** The release run
(`runs/v1.2-release.rst`) built the tree of commit fdd91dc from a clean
checkout: `make signoff` and `make signoff-1250` passed every own check and
ended SIGNOFF PASS with 29 checks passed each, record included, and `signoff
run ... --release` on the same build passed for both configurations (63 min
for the four at 8 cores). Each grade's layout is byte for byte that of its
closure run: k1 for 1.1 GHz (`runs/k1-closure-1100.rst`) and k3 for 1.25 GHz
(`runs/k3-closure-1250.rst`), whose `signoff run ... --record` ended SIGNOFF
PASS with 28 checks passed and 6 not applicable. Both grades keep the RTL,
die, pins and pin order of release 1.1 and add spare cells (54 clusters, 702
cells and 54 tie cells), scan chains ordered by clock-tree leaf, a hold target
of 16 ps, one floorplan with the APB logic at its pins, and a threshold guard
band of 20 ps at 1.1 GHz and 22 ps at 1.25 GHz, which both keep (+26.5 and
+24.6 ps). Worst hold at FF is +14.1 and +14.4 ps, so at least 10 ps stand in
both grades for what a flat run at a top can lose. Hold buffers fell from
5,966 to 3,112 and from 10,733 to 3,398 (`runs/j2-hold-by-cause.rst`). The
hand-off SPEF equals the sign-off's extraction, and `make paths` agrees with
the sign-off within 1 ps at every endpoint kind. The hand-off SDC, written in
the sign-off's timer, reads the sign-off's setup and hold in both grades and
modes. A metal-only ECO stage (`make eco`, `make eco-1250`) and a sign-off
configuration of an ECO for each grade (`signoff/cdist_eco.toml`,
`signoff/cdist_1250_eco.toml`) were proved on the released layouts: runs e1
(`runs/e1-eco-trial.rst`) and e2 (`runs/e2-eco-trial-1250.rst`) ended SIGNOFF
PASS with `frozen` passing and no cell added, removed, moved or resized; the
trials are not released. Later commits add the 1.25 GHz ECO configuration, its
trial patch and the CI step that reads it, and touch documents and run
records; no input of either released layout or of its sign-off changed.
Release 1.1 is recorded in `runs/v1.1-release.rst`. Nothing is open, so there
is no `tb/pending` or `signoff/pending`, and no check is waived.

Each grade's figures name the run and the commit whose tree it built: run k1
(commit 0c93bb6) for 1.1 GHz and run k3 (commit 0daae08) for 1.25 GHz; the
1.1 GHz grade was built again from 0daae08 with the same figures and
pictures. Paths and power that touch the macros rest on their typical-only
Liberty view and are estimates. The table is written from each run's reports
by `scripts/readme_figures.py` (`make readme-figures`), and its last column
names the check or script behind each row.

<!-- figures begin -->
| Target | Specification | 1.1 GHz, run k1 (0c93bb6) | 1.25 GHz, run k3 (0daae08) | Check |
|---|---|---|---|---|
| Core clock, setup at SS with 5 % OCV | 909 ps or 800 ps, slack >= 0 | +26.5 ps (TT +185.1, FF +246.4) | +24.6 ps (TT +109.6, FF +151.0) | sign-off `slack` |
| Hold, every corner and mode | slack >= 0 | +14.1 ps at FF (SS +32.9) | +14.4 ps at FF (SS +39.8) | sign-off `slack` |
| Scan shift at 100 MHz | slack >= 0 | setup +430.6 ps at SS, hold +14.1 ps at FF | setup +415.0 ps at SS, hold +14.4 ps at FF | sign-off `slack` |
| Clock tree | built, slew <= 60 ps at TT, port skew within 5 % of the period | slew 28.3 ps, skew 21.2 ps, port skew 6.8 ps, latency 294 ps | slew 31.3 ps, skew 23.7 ps, port skew 11.3 ps, latency 318 ps | sign-off `clocks` |
| clk_core at the register clock pins, SS, TT, FF | reported | insertion 304, 212, 161 ps, skew 22.7, 15.6, 14.5 ps | insertion 329, 229, 173 ps, skew 21.0, 21.2, 21.4 ps | `scripts/report_final.tcl` (`make report-final`) |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass | pass | sign-off `electrical` |
| Static IR drop | <= 2 % per rail at 4 mW a macro | 0.83 % VDD, 0.92 % VSS | 0.85 % VDD, 0.97 % VSS | sign-off `ir` |
| DRC, LVS | no class beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| Die area | 12,947 to 12,948 um2 | 12,947.6 um2 | 12,947.6 um2 | sign-off `goals` |
| Write throughput | <= 16 cycles a frame | 16 | 16 | bench `workload` |
| Readback throughput | <= 16 cycles a frame | 16 | 16 | bench `workload` |
| Ingress beat to flit | <= 6 cycles | 4 | 4 | bench `workload` |
| Off-list instances in the routed netlist | 0 | 0 | 0 | `scripts/check_cells.py` (`make check-cells`) |
| SLVT share of logic instances | <= 25 % | 0.2 % (71 of 36,042) | 1.0 % (375 of 36,340) | `scripts/check_cells.py` (`make check-cells`) |
| Spare cells | about 1 to 2 % of logic instances, inputs tied, outputs open | 702 and 54 tie cells in 54 clusters, 1.9 % of 36,042 logic instances (2.1 % with the ties) | 702 and 54 tie cells in 54 clusters, 1.9 % of 36,340 logic instances (2.1 % with the ties) | `scripts/check_floorplan.py` (`spare_cells`), `scripts/check_cells.py` |
| LVT share of logic instances | only where a path needs it | 0.4 % (154 of 36,042) | 2.0 % (722 of 36,340) | `scripts/vt_mix.py` (`make vt-mix`) |
| Outline | 2:1 at 56 % starting utilization | 160.92 x 80.46 um, 55.95 % | the same | `scripts/check_floorplan.py` (`make check-floorplan`) |
| Scan | 8 core chains and 1 APB chain, none mixing clocks | 8 chains of 1,159 or 1,160 core flops, 1 of 76 APB flops; every flop but the 10 synchronizer flops and the 54 spare flops scanned | the same | `scripts/scan_chains.py` (`make scan-sim`), `scripts/check_floorplan.py`, sign-off `size` |
| Control outputs after reset | never unknown | none unknown, RTL and routed netlist | the same | `make xcheck` |
| Coverage, mutants | 90 % lines and branches; 85 % and 70 % of mutants | 98.9 % and 99.0 %; 93 % and 100 % | the same | sign-off `coverage`, `mutants` |
| Power on the workload, leakage at TT | reported | 56.1 mW (macros 39.4 mW), 1.04 mW | 58.6 mW (macros 39.9 mW), 1.04 mW | sign-off `power` |
<!-- figures end -->

At 1.1 GHz the worst setup paths are register paths in the store's credit
logic, the register file's response mux, the broadcast ready and the ingress
decode, all within 5 ps of +26.4 ps. At 1.25 GHz the worst is a channel 0
input at +24.6 ps, with register paths in the hub, the merge, the register
file and the channels within 4 ps. Each grade's run record in `runs/` lists
the worst paths, each port group against its budget, the die CRC loops and
the broadcast ready, the hold buffers by class, the spare cells and what
limits the clock. The design is flat, so flat timing across a hierarchy has
nothing to judge. The protocol models (`make model`) run outside CI, and
passed on the RTL's rules.

## Hand-off views

`make views` writes every view of the 1.1 GHz layout from its routed database
into `build/cdist/views`, and `make views-1250` those of the 1.25 GHz layout
into `build/cdist_1250/views`, with the same names. Each checks every view,
after showing that the check fails on a bad input in `tests/cases`. The integration notes (`doc/integration.rst`)
say which view serves each step of integration and what the timing model
leaves out.

| View | Path | Written by |
|---|---|---|
| GDS | `build/cdist/views/cdist.gds` | the flow's GDS merge |
| scan-inserted netlist | `build/cdist/views/cdist.v` | the flow |
| LEF abstract | `build/cdist/views/cdist.lef` | `scripts/views.tcl`, checked by `scripts/check_abstract.py` |
| Liberty at SS, TT, FF | `build/cdist/views/cdist_SS.lib`, `cdist_TT.lib`, `cdist_FF.lib` | `scripts/views.tcl`, one session a corner, checked by `scripts/check_liberty.py` |
| SPEF | `build/cdist/views/cdist.spef` | `scripts/extract_spef.tcl`, extracted as the sign-off extracts; `make views` after a sign-off finds it equal to the sign-off's own |
| SDC, functional and shift | `build/cdist/views/cdist_func.sdc`, `cdist_shift.sdc` | `scripts/handoff_sdc.tcl`, read back by `scripts/check_sdc.tcl`, both in the sign-off's timer |
| scan chain file | `build/cdist/views/cdist_scan_chains.txt` | `scripts/scan_chain_file.tcl`, checked by `scripts/check_scan_file.py` |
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
    make signoff      # everything from the committed files, own checks, the whole sign-off
    make paths        # worst paths and port budgets, after a sign-off run
    make vt-mix       # logic cells by threshold voltage, leakage and power, after a sign-off run
    make hold-buffers # hold buffers of the routed netlist by the path they sit on
    make picture      # the layout pictures in doc/images
    make eco PATCH=eco/NAME.tcl   # a metal-only change on the finished layout, in build/cdist/eco/NAME
    make readme-figures RUN_1100=RUN:COMMIT RUN_1250=RUN:COMMIT   # the figure table below, from the runs' reports
    make model        # the protocol models (outside CI)

The test command that CI runs is **`make ci`**. It runs the sign-off command's
function checks (lock, design, bench, mutants), the flow through placement,
the placed-design gates (constraints that match nothing, unconstrained
endpoints, macro legality, supply connections), the floorplan, scan and spare
cell check, the cell-list check, equivalence of the placed netlist with the RTL, the
sign-off command's early checks on the placed DEF, and shows that each of the
project's own checks fails on its bad input, and reads the ECO sign-off
configuration; then the same for the 1.25 GHz grade, with its design and bench
checks, its placement path summary and its ECO sign-off configuration.

`build/` is best a link to a folder under `/var/cache`; stages are redone when
the content of their inputs changes.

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
| `tb/`, `model/` | the self-checking bench and the reference model; the protocol models for `make model` |
| `constraints/` | SDC by mode: `cdist_func.sdc`, `cdist_shift.sdc`, and the 1.25 GHz grade's `cdist_1250_*.sdc`, which source them |
| `flow/` | flow settings by grade (`config.mk`, `config_1250.mk`) and scripts: outline, pins, macros, placement regions, spare cells, power grid, scan stitching and its order by clock leaf, repair after the tree, threshold swap, the metal-only ECO stage |
| `eco/` | patches for the ECO stage (the trials of runs e1 and e2) |
| `scripts/` | library restriction, own checks, outline, timing and picture scripts |
| `design.json`, `design_1250.json` | each grade's design description: sources, clocks, bench runs, flow settings |
| `signoff/` | the sign-off configuration of each grade, that of an ECO of each grade, and the specification's locked limits |
| `doc/` | the plan (specification), interface, integration notes, design review |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | everything that names the machine's tools |
