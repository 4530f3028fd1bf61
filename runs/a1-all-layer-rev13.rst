Revision 1.3 built on every layer
=================================

Runs a1 (1.1 GHz) and a2 (1.25 GHz) take revision 1.3's patched RTL through
the whole flow as a later all-layer revision would build it. They use the
same settings, floorplan, constraints and spare grid as the release 1.2 bases
(``make final REV=13-all``, ``make final-1250 REV=13-all``, into
``build/cdist_rev13`` and ``build/cdist_1250_rev13``). Each was signed off
with ``signoff run signoff/cdist_rev13.toml -j 8 --record``
(``cdist_1250_rev13``)::

   SIGNOFF PASS cdist_rev13: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cdist_1250_rev13: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first sign-off of a1 failed only ``record``, since ``runs/signoff.csv`` had
no row for the configuration yet. The run with ``--record`` wrote the rows.
These references are not released. They show what the metal-only change
costs against a layout that takes the revision into its base.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.1 GHz, all layers (a1)
     - 1.1 GHz, metal only (e3)
     - 1.25 GHz, all layers (a2)
     - 1.25 GHz, metal only (e4)
   * - setup at SS
     - +24.2 ps (``u_merge`` time-out count)
     - +23.8 ps (ingress header check)
     - +23.7 ps (``ch2_rx_data[71]``)
     - +23.2 ps (ingress header check)
   * - hold at FF
     - +10.3 ps (``ch1_rx_kind[1]``)
     - +13.7 ps
     - +14.3 ps (a skid scan hop)
     - +14.4 ps
   * - scan shift setup at SS
     - +440.4 ps
     - +166.6 ps
     - +268.8 ps
     - +72.1 ps
   * - placed cells
     - 36,538
     - 36,042
     - 36,201
     - 36,340
   * - standard cell area
     - 6,187.6 µm²
     - 6,133.4 µm²
     - 6,143.3 µm²
     - 6,163.9 µm²
   * - wire length
     - 317,482 µm
     - 309,041 µm
     - 324,462 µm
     - 321,492 µm
   * - power on the workload
     - 56.3 mW
     - 56.1 mW
     - 58.6 mW
     - 58.6 mW
   * - ``clk_core`` skew, latency
     - 21.1, 301.8 ps
     - 21.3, 293.9 ps
     - 23.2, 305.4 ps
     - 23.7, 318.3 ps
   * - static IR drop, worst rail
     - 0.92 %
     - 0.92 %
     - 0.97 %
     - 0.97 %

Synthesis of the patched RTL gave 27,128 cells at 1.1 GHz and 27,410 at
1.25 GHz, 6 fewer and 195 more than the bases' synthesis. From there on the
flow takes another path through placement, the tree and repair, so the
differences from the patched layouts are mostly the flow's own. The
all-layer layouts come out better in setup by less than half a picosecond.
At 1.1 GHz a1's worst hold at FF is an input port path at +10.3 ps, 3.4 ps
below e3's, which the flow's repair (aiming at 16 ps) left there. In shift
mode the worst setup of the patched layouts is the write of ``DIE_ENABLE``
from the held APB command, in the crossing bound of one core period (+166.6
and +72.1 ps), where the all-layer layouts have hundreds of picoseconds. The
scan chains of a1 take the four ``u_regs.die_enable`` flip-flops: the
floorplan check on a1's final DEF, run by hand, passed 29 of 29 with 9,357
scan flops on the chains, 4 more than the base.

What was not run: the other own checks and the hand-off views of a1 and a2,
and the floorplan check on a2, since neither reference is released.
