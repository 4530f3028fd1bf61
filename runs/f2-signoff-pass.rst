Whole sign-off: pass
====================

The whole sign-off command ran on layout r7 (the frozen RTL, with the scan
ports buffered and the scan enable repaired), in both modes at SS, TT and FF,
with ``--record``, in 12 min 37 s at 8 cores, after the project's own checks
on the same layout (``make final views report-final check-cells
check-floorplan scan-sim xcheck``). It ended:

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  sdc          23 of 23 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS cdist: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Figures (estimates where a path or the power touches the macros, whose Liberty
is typical only):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - +49.9 ps
     - +202.5 ps
     - +251.2 ps
   * - hold slack, func
     - +24.9 ps
     - +14.7 ps
     - +7.5 ps
   * - setup slack, shift
     - +647.7 ps
     -
     -

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock latency, skew, port skew
     - 312 ps, 16.7 ps, 9.0 ps
   * - clock-pin slew at TT
     - 32.9 ps (limit 60)
   * - static IR drop
     - 0.98 % (6.85 mV, limit 2 %)
   * - power on the workload
     - 55.7 mW, of which macros 39.4 mW
   * - utilization after layout
     - 68.7 %
   * - placed logic cells, registers
     - 37,353, 9,363
   * - DRC
     - 0 judged markers; 25,147 in rules that stock blocks break
   * - coverage
     - 98.9 % lines, 99.0 % branches
   * - mutants caught
     - 93 % of 30, 100 % of 20 in control logic

The project's own checks on the same layout: 0 off-list cells and 174 SLVT
cells (0.5 % of 37,353), the floorplan and scan targets (27 of 27), every
chain shifting (SCAN PASS), no unknown control output after reset on RTL and
netlist (XCHECK PASS). The block is flat, so flat timing across a hierarchy
has nothing to judge.
