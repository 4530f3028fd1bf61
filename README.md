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

<img src="doc/images/cdist_1250_layout.png" width="480" alt="Layout of run h2">

Run h2, the 1.25 GHz grade, by unit: ingress orange, hub yellow, channels 0-3 blue, green, cyan, violet, store red, merge magenta, APB lime, registers pink, buffers grey; macro pairs outlined, pins by group on the edge. The 1.1 GHz layout is `doc/images/cdist_layout.png`.

## Status

**Release 1.1, both grades signed off: SIGNOFF PASS.** The release run
(`runs/v1.1-release.rst`) built the tree of commit 0e41eeb from a clean
checkout: `make signoff` and `make signoff-1250` passed every own check and
ended SIGNOFF PASS with 29 checks passed each, record included, and `signoff
run ... --release` on the same build passed for both configurations (47 min
for the four at 8 cores). Each grade's layout is byte for byte that of its
closure run, f6 for 1.1 GHz and h2 for 1.25 GHz. The 1.1 GHz design was
released as 1.0 (commit c6a110a); since then its layout has changed only by
the threshold swap by slack, which both grades now run after routing. Later
commits touch only documents, run records and pictures. Nothing is open, so
there is no `tb/pending` or `signoff/pending`, and no check is waived.

Each grade's figures name the run and the commit whose tree it built: run f6
(commit f8968cb) for 1.1 GHz and run h2 (commit a6fddfd) for 1.25 GHz. Clock,
scan and hold figures of f6 equal those of f5, since the swap moves no cell
and no wire. Paths and power that touch the macros rest on their typical-only
Liberty view and are estimates. The table is written from each run's reports
by `scripts/readme_figures.py` (`make readme-figures`), and its last column
names the check or script behind each row.

<!-- figures begin -->
| Target | Specification | 1.1 GHz, run f6 (f8968cb) | 1.25 GHz, run h2 (a6fddfd) | Check |
|---|---|---|---|---|
| Core clock, setup at SS with 5 % OCV | 909 ps or 800 ps, slack >= 0 | +18.7 ps (TT +201.7, FF +244.8) | +14.4 ps (TT +104.6, FF +148.0) | sign-off `slack` |
| Hold, every corner and mode | slack >= 0 | +5.8 ps at FF (SS +26.9) | +11.8 ps at FF (SS +43.4) | sign-off `slack` |
| Scan shift at 100 MHz | slack >= 0 | setup +671.7 ps at SS, hold +5.8 ps at FF | setup +538.4 ps at SS, hold +11.8 ps at FF | sign-off `slack` |
| Clock tree | built, slew <= 60 ps at TT, port skew within 5 % of the period | slew 32.5 ps, skew 26.9 ps, port skew 12.4 ps, latency 318 ps | slew 34.3 ps, skew 20.0 ps, port skew 8.1 ps, latency 310 ps | sign-off `clocks` |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass | pass | sign-off `electrical` |
| Static IR drop | <= 2 % per rail at 4 mW a macro | 0.84 % VDD, 0.91 % VSS | 0.81 % VDD, 0.95 % VSS | sign-off `ir` |
| DRC, LVS | no class beyond a stock block's | pass | pass | sign-off `drc`, `lvs` |
| Die area | 12,947 to 12,948 um2 | 12,947.6 um2 | 12,947.6 um2 | sign-off `goals` |
| Write throughput | <= 16 cycles a frame | 16 | 16 | bench `workload` |
| Readback throughput | <= 16 cycles a frame | 16 | 16 | bench `workload` |
| Ingress beat to flit | <= 6 cycles | 4 | 4 | bench `workload` |
| Off-list instances in the routed netlist | 0 | 0 | 0 | `scripts/check_cells.py` (`make check-cells`) |
| SLVT share of logic instances | <= 25 % | 0.1 % (26 of 37,631) | 0.6 % (271 of 43,038) | `scripts/check_cells.py` (`make check-cells`) |
| LVT share of logic instances | only where a path needs it | 0.1 % (42 of 37,631) | 1.3 % (546 of 43,038) | `scripts/vt_mix.py` (`make vt-mix`) |
| Outline | 2:1 at 56 % starting utilization | 160.92 x 80.46 um, 55.95 % | the same | `scripts/check_floorplan.py` (`make check-floorplan`) |
| Scan | 8 core chains and 1 APB chain, none mixing clocks | 8 chains of 1,159 or 1,160 core flops, 1 of 76 APB flops; every flop but the 10 synchronizer flops scanned | the same | `scripts/scan_chains.py` (`make scan-sim`), `scripts/check_floorplan.py`, sign-off `size` |
| Control outputs after reset | never unknown | none unknown, RTL and routed netlist | the same | `make xcheck` |
| Coverage, mutants | 90 % lines and branches; 85 % and 70 % of mutants | 98.9 % and 99.0 %; 93 % and 100 % | the same | sign-off `coverage`, `mutants` |
| Power on the workload, leakage at TT | reported | 55.6 mW (macros 39.4 mW), 1.04 mW | 58.8 mW (macros 39.9 mW), 1.04 mW | sign-off `power` |
<!-- figures end -->

At 1.1 GHz the worst setup paths, after the swap, are the channels' entry
clock-gate enables, the store's read pointers and the ingress decode, all
within 7 ps. At 1.25 GHz they are the ingress decode and the register
file's response mux, with the channel input ports and `rbo_ready` within
25 ps of them. Each grade's run record in `runs/` lists the worst paths, each
port group against its budget, the die CRC loops and the broadcast ready, and
what limits the clock. The design is flat, so flat timing across a hierarchy
has nothing to judge; the 1.25 GHz grade keeps 6 ps of hold beyond the 4 to
6 ps that a flat run at a top can lose. The protocol models (`make model`)
run outside CI, and passed on the RTL's rules.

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
| SPEF | `build/cdist/views/cdist.spef` | `scripts/views.tcl` |
| SDC, functional and shift | `build/cdist/views/cdist_func.sdc`, `cdist_shift.sdc` | `scripts/handoff_sdc.tcl`, read back by `scripts/check_sdc.tcl` |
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
    make picture      # the layout pictures in doc/images
    make model        # the protocol models (outside CI)

The test command that CI runs is **`make ci`**. It runs the sign-off command's
function checks (lock, design, bench, mutants), the flow through placement,
the placed-design gates (constraints that match nothing, unconstrained
endpoints, macro legality, supply connections), the floorplan and scan check,
the cell-list check, equivalence of the placed netlist with the RTL, the
sign-off command's early checks on the placed DEF, and shows that each of the
project's own checks fails on its bad input; then the same for the 1.25 GHz
grade, with its design and bench checks and its placement path summary.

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
| `flow/` | flow settings by grade (`config.mk`, `config_1250.mk`) and scripts: outline, pins, macros, placement regions, power grid, scan, repair after the tree, threshold swap |
| `scripts/` | library restriction, own checks, outline, timing and picture scripts |
| `design.json`, `design_1250.json` | each grade's design description: sources, clocks, bench runs, flow settings |
| `signoff/` | the sign-off configuration of each grade and the specification's locked limits |
| `doc/` | the plan (specification), interface, integration notes, design review |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | everything that names the machine's tools |
