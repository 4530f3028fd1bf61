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

**Not signed off.** The design is laid out to GDS with a clean detailed
route, and timing, slew and clock checks of the sign-off command pass on the
routed layout; the whole sign-off run and its open items are listed below and
in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5 % OCV | 909 ps, slack >= 0 | +48.8 ps (estimate: macro paths use a typical view) | sign-off `slack` on r4 |
| Hold at SS and FF | slack >= 0 | +4.95 ps | sign-off `slack` on r4 |
| Clock-pin slew, port skew, built tree | sign-off `clocks` | pass (16 of 16) | sign-off `clocks` on r4 |
| Slew, capacitance, fanout | sign-off `electrical` | pass (13 of 13) | sign-off `electrical` on r4 |
| Off-list instances in the routed netlist | 0 | 0 | `make check-cells` on r4 |
| SLVT share of logic instances | <= 25 % | 0.7 % (282 of 37,930) | `make check-cells` on r4 |
| Outline | 2:1 at 56 % starting utilization | 160.92 x 80.46 um, 55.95 % | s1 |
| Detailed-route markers | 0 | 0 | r4 |
| Write throughput | 16 cycles a frame | see bench | workload run |
| Readback throughput | 16 cycles a frame | see bench | workload run |
| Ingress beat to flit | <= 6 cycles | see bench | workload run |
| Static IR drop | <= 2 % per rail | not yet run | |
| DRC, LVS | no class beyond a stock block's | not yet run | |

Figures are from commit-time runs recorded in `runs/`.

## Building

    make place        # restricted libraries, synthesis, floorplan and placement
    make final        # clock tree, routing and GDS in build/cdist/final
    make ci           # the checks that every landing runs
    make signoff      # everything from a clean checkout, then the whole sign-off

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
