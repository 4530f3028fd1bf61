# Baku-CDIST

Baku-CDIST is the configuration distributor on the master die of a four-die
FPGA stack. It takes configuration packets from the front end as a 128-bit
valid/ready stream, checks their CRC-32, decodes each header and sends the
frames over four credit-based 128-bit channels: three interposer links to the
secondary dies and the master's own configuration network. Readback frames
come back on the same channels into a reorder store of eight
`fakeregfile_128x64` macros, and a merge unit returns them in frame-address
order with their own CRC. Control and status use APB.

The block is implemented in ASAP7 on a restricted cell list at 1.1 GHz
(909 ps) at the slow corner (SS, 0.63 V, 100 C), flat, on a 160.92 x 80.46 um
die.

![Layout of run f5](doc/images/cdist_layout.png)

Run f5 by unit: ingress orange, hub yellow, channels 0-3 blue, green, cyan, violet, store red, merge magenta, APB lime, registers pink, buffers grey; macro pairs outlined, pins by group on the edge.

## Status

**Release 1.0, signed off: SIGNOFF PASS.** The release run
(`runs/v1.0-release.rst`) built the tree of commit c6a110a from a clean
checkout: `make signoff` passed every own check and ended SIGNOFF PASS with 29
checks passed, record included, and `signoff run signoff/cdist.toml
--release` on the same build ended SIGNOFF PASS too (22 min together at 8
cores). Nothing is open, so there is no `signoff/pending`, and no check is
waived. Later commits touch only documents and run records.

The figures below are from run f5 (commit f1e94b1), whose layout the release
run rebuilt byte for byte, with every figure equal. Paths and power that touch
the macros rest on their typical-only Liberty view and are estimates. The RTL
is frozen, and the die outline is the
specification's fixed 160.92 x 80.46 um (12,947.6 um2).

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, setup at SS with 5 % OCV | 909 ps, slack >= 0 | +95.1 ps (TT +204.0, FF +254.2) | sign-off `slack` |
| Hold, every corner and mode | slack >= 0 | +5.8 ps at FF (SS +21.8) | sign-off `slack` |
| Scan shift at 100 MHz | slack >= 0 | setup +692.7 ps at SS, hold +5.8 ps at FF | sign-off `slack` |
| Clock tree | built, slew <= 60 ps at TT, port skew <= 30 ps | slew 32.5 ps, skew 27.0 ps, port skew 12.6 ps, latency 318 ps | sign-off `clocks` |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass | sign-off `electrical` |
| Static IR drop | <= 2 % per rail at 4 mW a macro | 0.84 % VDD, 0.91 % VSS | sign-off `ir` |
| DRC, LVS | no class beyond a stock block's | pass | sign-off `drc`, `lvs` |
| Die area | 12,947 to 12,948 um2 | 12,947.6 um2 (160.92 x 80.46 um) | sign-off `goals` |
| Write throughput | <= 16 cycles a frame | 16 | bench `workload` |
| Readback throughput | <= 16 cycles a frame | 16 | bench `workload` |
| Ingress beat to flit | <= 6 cycles | 4 | bench `workload` |
| Off-list instances in the routed netlist | 0 | 0 | `make check-cells` |
| SLVT share of logic instances | <= 25 % | 0.7 % (273 of 37,631) | `make check-cells` |
| Outline | 2:1 at 56 % starting utilization | 160.92 x 80.46 um, 55.95 % | `make check-floorplan` |
| Scan | 8 core chains and 1 APB chain, none mixing clocks | 1,159 or 1,160 core flops a chain, 76 APB flops; every flop but the 10 synchronizer flops scanned; every chain shifts | `make check-floorplan`, `make scan-sim` |
| Control outputs after reset | never unknown | none unknown, RTL and routed netlist | `make xcheck` |
| Coverage, mutants | 90 % lines and branches; 85 % and 70 % of mutants | 98.9 % and 99.0 %; 93 % and 100 % | sign-off `coverage`, `mutants` |
| Power on the workload | reported | 55.7 mW (macros 39.4 mW) | sign-off `power` |

The worst setup paths are the merge unit's output CRC terms, then the
ingress decode; the release run's record in `runs/` lists the worst paths,
each port group against its budget, and what limits the clock. The design is
flat, so flat timing across a hierarchy has nothing to judge. The protocol
models (`make model`) run outside CI, and passed on the frozen RTL's rules.

## Hand-off views

`make views` writes every view from the routed database into
`build/cdist/views` and checks each one, after showing that the check fails on
a bad input in `tests/cases`. The integration notes (`doc/integration.rst`)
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

`doc/release.rst` lists what release 1.0 contains and its known limits.

## Building

    make place        # restricted libraries, synthesis, floorplan and placement
    make final        # clock tree, routing and GDS in build/cdist/final
    make ci           # the checks that every landing runs
    make views        # hand-off views and their checks
    make report-final # clock insertion delay and skew a corner
    make signoff      # everything from the committed files, own checks, the whole sign-off
    make paths        # worst paths and port budgets, after a sign-off run
    make picture      # the layout pictures in doc/images
    make model        # the protocol models (outside CI)

The test command that CI runs is **`make ci`**. It runs the sign-off command's
function checks (lock, design, bench, mutants), the flow through placement,
the placed-design gates (constraints that match nothing, unconstrained
endpoints, macro legality, supply connections), the floorplan and scan check,
the cell-list check, equivalence of the placed netlist with the RTL, the
sign-off command's early checks on the placed DEF, and shows that each of the
project's own checks fails on its bad input.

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
| `constraints/` | SDC by mode: `cdist_func.sdc`, `cdist_shift.sdc` |
| `flow/` | flow settings and scripts: outline, pins, macros, power grid, scan, repair after the tree |
| `scripts/` | library restriction, own checks, outline, timing and picture scripts |
| `signoff/` | the sign-off configuration, the specification's locked limits, open items |
| `doc/` | the plan (specification), interface, integration notes, design review |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | everything that names the machine's tools |
