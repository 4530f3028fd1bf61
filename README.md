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

![Routed layout](doc/images/cdist_layout.png)

## Status

**Signed off: SIGNOFF PASS.** `make signoff` on a clean checkout of commit
4658b87 rebuilt everything to GDS, passed the project's own checks and ended
SIGNOFF PASS with 29 checks passed and none open, its figures within 2 % of
`runs/signoff.csv` (run f3, 12 min 6 s at 8 cores). The figures below are
from run f2 on the same commit. No item is open, so there is no
`signoff/pending`. The RTL is frozen, with the die outline 160.92 x 80.46 um
(12,947.6 um2). Paths and power that touch the macros rest on their
typical-only Liberty view and are estimates.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, setup at SS with 5 % OCV | 909 ps, slack >= 0 | +49.9 ps (TT +202.5, FF +251.2) | sign-off `slack` |
| Hold, every corner and mode | slack >= 0 | +7.5 ps at FF (SS +24.9) | sign-off `slack` |
| Scan shift at 100 MHz | slack >= 0 | setup +647.7 ps at SS, hold +7.5 ps at FF | sign-off `slack` |
| Clock tree | built, slew <= 60 ps at TT, port skew <= 30 ps | slew 32.9 ps, skew 16.7 ps, port skew 9.0 ps, latency 312 ps | sign-off `clocks` |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass | sign-off `electrical` |
| Static IR drop | <= 2 % per rail at 4 mW a macro | 0.98 % (6.85 mV) | sign-off `ir` |
| DRC, LVS | no class beyond a stock block's | pass | sign-off `drc`, `lvs` |
| Write throughput | <= 16 cycles a frame | 16 | bench `workload` |
| Readback throughput | <= 16 cycles a frame | 16 | bench `workload` |
| Ingress beat to flit | <= 6 cycles | 4 | bench `workload` |
| Off-list instances in the routed netlist | 0 | 0 | `make check-cells` |
| SLVT share of logic instances | <= 25 % | 0.5 % (174 of 37,353) | `make check-cells` |
| Outline | 2:1 at 56 % starting utilization | 160.92 x 80.46 um, 55.95 % | `make check-floorplan` |
| Scan | 8 core chains and 1 APB chain, none mixing clocks | 1,159 or 1,160 core flops a chain, 76 APB flops; every chain shifts | `make check-floorplan`, `make scan-sim` |
| Control outputs after reset | never unknown | none unknown, RTL and routed netlist | `make xcheck` |
| Coverage, mutants | 90 % lines and branches; 85 % and 70 % of mutants | 98.9 % and 99.0 %; 93 % and 100 % | sign-off `coverage`, `mutants` |
| Power on the workload | reported | 55.7 mW (macros 39.4 mW) | sign-off `power` |

The design is flat, so flat timing across a hierarchy has nothing to judge.
The protocol models (`make model`) run outside CI, and passed on the frozen
RTL's rules.

## Building

    make place        # restricted libraries, synthesis, floorplan and placement
    make final        # clock tree, routing and GDS in build/cdist/final
    make ci           # the checks that every landing runs
    make views        # hand-off views: GDS, LEF, Liberty a corner, SPEF, netlist, SDC
    make signoff      # everything from the committed files, own checks, the whole sign-off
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
