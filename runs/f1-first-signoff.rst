First whole sign-off run
========================

The whole sign-off command ran on the first routed layout (run r4 with the
depth-8 RTL of that time), in both modes and at SS, TT and FF, in 11 min 49 s
at 8 cores. It ended SIGNOFF FAIL with 24 checks passed and five failed:

::

   FAIL  structure    fail unread_input: 10 unread inputs not listed under [[allow]]
                      what = "unread_input": apb_paddr[0], apb_paddr[1], apb_pwdata[24] ...
   FAIL  coverage     fail branches: 88.462 % (at least 90), 253 of 286 covered
   FAIL  mutants      fail all: 70 % (at least 85), 21 of 30 caught
   FAIL  sdc          fail input_delay/func: scan_in[0] ...: no [[timing.port]] gives input_ns
   ERROR record       runs/signoff.csv has no row for cdist

Causes and fixes:

- structure: the APB byte-address bits and write-data bits 31:24 have no
  reader, as the interface specification says (word addresses, no writable
  bit above 23). They are now listed under ``[[allow]]`` with that reason.
- coverage and mutants: the run started while ``design.json`` still named the
  workload as the bench's only run. With all twelve runs, coverage reached 96 %
  of lines and the mutant check passed (``--only coverage,mutants``), with
  seven survivors that get better tests.
- sdc: the scan ports had delays in the SDC but no budget in the configuration.
  ``signoff/cdist.toml`` now gives chains 0 to 7 the front end's 365 ps and
  chain 8 the APB budget; ``--only sdc`` then passed 23 of 23.
- record: ``runs/signoff.csv`` is written by a run with ``--record``, once the
  RTL is frozen.

Figures of this run (all estimates where paths or power touch the macros,
whose Liberty is typical only):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS / TT / FF (func)
     - +48.8 / +202.8 / +246.3 ps
   * - hold slack, SS / TT / FF
     - +20.0 / +12.4 / +4.95 ps
   * - clock latency, skew, port skew (SS)
     - 301 ps, 31 ps, 14 ps
   * - clock-pin slew (TT)
     - 27.5 ps
   * - power on the workload
     - 55.7 mW (macros 39.4 mW)
   * - static IR drop
     - 0.98 % (6.8 mV)
   * - utilization after layout
     - 69.3 %
   * - DRC
     - 0 judged markers; 25,103 in the 15 rules that stock blocks break
   * - router markers
     - 0

Checks that passed: lock, size, placement, grid, design, crossings, lvs,
bench, equiv, gatesim, corners, power, routing, rtl, ir, drc, macros,
parasitics, slack, electrical, constrained, clocks, exceptions, goals.
