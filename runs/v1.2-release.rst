Release run 1.2
===============

The release run built commit fdd91dc from a clean clone, with an empty build
folder, the specification's lock folder in place and the installed tools
alone, for both grades in turn: ``make signoff`` (1.1 GHz) and ``make
signoff-1250`` (1.25 GHz), each the restricted libraries, synthesis, the flow
to GDS, the hand-off views with their checks, the final report, the cell,
floorplan and scan checks, the scan shift, the X check and the whole sign-off
with its record compared; then ``signoff run signoff/cdist.toml --release -j 8``
and ``signoff run signoff/cdist_1250.toml --release -j 8`` on the same build,
each into a folder of its own. The four steps took 63 min at 8 cores (19.1,
17.0, 12.9 and 13.6 min). Later commits add the 1.25 GHz grade's ECO sign-off
configuration, its trial patch (run e2) and a CI step that reads it, and touch
documents and run records; no input of either layout or of its sign-off
changed.

Every own check first failed on its bad input and then passed, in both grades:
check_sdc with 5 faults in the bad case and a clean read-back of both modes,
the clock-gate Liberty copy refusing its bad case, check_abstract 16 of 16
(7 of 15 on the bad case), check_liberty 23 of 23 (1 of 6), check_scan_file 11
of 11 (2 of 3), check_cells PASS, check_floorplan 29 of 29, SCAN PASS, XCHECK
PASS on RTL and netlist. All four sign-off runs passed::

   PASS  lock         3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS cdist: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

   SIGNOFF PASS cdist_1250: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The routed DEF of each grade is byte for byte that of its closure run (SHA-256
``89368ed1...`` for k1 at 1.1 GHz and ``235e3243...`` for k3 at 1.25 GHz), and
every recorded figure equals ``runs/signoff.csv``. Nothing is open, and no
check is waived. Not applicable, as the sign-off printed: ``frozen`` (nothing
is frozen in a base layout), ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no view is committed), ``levels`` (the macros are not hardened
blocks of this project) and ``faults`` (no planted fault is listed). The ECO
trial of run e1 is not part of the release.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.25 GHz
   * - period
     - 909 ps
     - 800 ps
   * - setup, SS
     - +26.5 ps
     - +24.6 ps
   * - hold, FF
     - +14.1 ps
     - +14.4 ps
   * - power on the workload at TT
     - 56.1 mW
     - 58.6 mW
   * - synthesized cells
     - 27,134
     - 27,215
   * - standard-cell area
     - 6,133.4 um2
     - 6,163.9 um2
   * - die area
     - 12,947.6 um2
     - 12,947.6 um2

After the sign-off, ``make views paths`` and ``make views-1250 paths-1250``
on the release build set the hand-off views and the path reports beside the
sign-off of the same layout. The hand-off SPEF equals the sign-off's
extraction but for its date in both grades, and the hand-off SDC reads the
sign-off's setup and hold::

   check_sdc: mode func at SS, hand-off setup 26.50 ps and hold 32.91 ps, sign-off 26.50 and 32.91 ps, difference -0.00 and +0.00 ps
   check_sdc: mode shift at SS, hand-off setup 430.63 ps and hold 32.91 ps, sign-off 430.63 and 32.91 ps, difference -0.00 and +0.00 ps
   check_sdc: mode func at SS, hand-off setup 24.60 ps and hold 39.85 ps, sign-off 24.60 and 39.85 ps, difference +0.00 and +0.00 ps
   check_sdc: mode shift at SS, hand-off setup 414.99 ps and hold 39.85 ps, sign-off 414.99 and 39.85 ps, difference +0.00 and +0.00 ps

``scripts/compare_signoff.py`` passed 22 of 22 endpoint kinds in each grade,
the largest difference 0.09 ps at 1.1 GHz and 0.19 ps at 1.25 GHz. The worst
paths, port groups, known risks, hold buffers by class, spare cells, threshold
mix, clock tree and pictures are in the records of k1 and k3, whose layouts
these are.
