Release run 1.1
===============

The release run built commit 0e41eeb from a clean clone, with an empty build
folder and the installed tools alone, for both grades in turn: ``make
signoff`` (1.1 GHz) and ``make signoff-1250`` (1.25 GHz), each the restricted
libraries, synthesis, the flow to GDS, the hand-off views with their checks,
the final report, the cell, floorplan and scan checks, the scan shift, the X
check and the whole sign-off with its record; then ``signoff run
signoff/cdist.toml --release -j 8`` and ``signoff run signoff/cdist_1250.toml
--release -j 8`` on the same build. The four steps took 47 min at 8 cores
(11.6, 13.7, 10.6 and 11.0 min).

Every own check first failed on its bad input and then passed, in both grades
(check_sdc with 5 faults in the bad case and a clean read-back of both modes,
check_abstract 16 of 16, check_liberty 23 of 23, check_scan_file 11 of 11,
check_cells PASS, check_floorplan 28 of 28, SCAN PASS, XCHECK PASS on RTL and
netlist). All four sign-off runs ended with the record compared::

   PASS  lock         3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS cdist: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

   SIGNOFF PASS cdist_1250: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The routed DEF of each grade is byte for byte that of its closure run, f6 for
1.1 GHz and h2 for 1.25 GHz, and every figure equals ``runs/signoff.csv``.
Nothing is open, and no check is waived. Not applicable, as the sign-off
printed: ``frozen`` (nothing is frozen), ``antenna`` (the kit has no antenna
rules), ``rebuilt`` (no view is committed), ``levels`` (the macros are not
hardened blocks of this project) and ``faults`` (no planted fault is listed).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.25 GHz
   * - period
     - 909 ps
     - 800 ps
   * - setup, SS
     - +18.7 ps
     - +14.4 ps
   * - hold, FF
     - +5.8 ps
     - +11.8 ps
   * - power on the workload, leakage at TT
     - 55.6 mW, 1.037 mW
     - 58.8 mW, 1.040 mW
   * - logic instances, LVT and SLVT share
     - 37,631, 0.1 % and 0.1 %
     - 43,038, 1.3 % and 0.6 %
   * - synthesized cells
     - 27,134
     - 27,215
   * - die area
     - 12,947.6 um2
     - 12,947.6 um2

``make paths`` and ``make paths-1250`` on the release build, with the
parasitics that these sign-off runs extracted, agree with the sign-off::

   1.1 GHz            here  sign-off  difference
   setup, func, SS    18.72     18.70       +0.02
   hold, func, FF      5.86      5.85       +0.02

   1.25 GHz           here  sign-off  difference
   setup, func, SS     6.87     14.38       -7.51  differs
   hold, func, FF     13.29     11.81       +1.49

At 1.25 GHz the path script's worst setup path is an output
(``ch3_tx_data[14]``), which its timer reads lower than the sign-off does, as
the record of run h2 explains; the sign-off's own worst is the ingress decode.
The worst paths, port groups, known risks, shift paths and what limits the
clock are in the records of f6 and h2, whose layouts these are.

The hand-off SDC of each grade states its worst setup with the hand-off SPEF
at SS: +10.19 ps at 1.1 GHz and +3.62 ps at 1.25 GHz, below the sign-off's
because the project's extraction reads about 9 % more wire capacitance.
