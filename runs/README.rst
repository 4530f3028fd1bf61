Runs
====

The RTL is frozen at the commit that recorded run f2, with the die outline
160.92 x 80.46 um (12,947.6 um2; core 158.76 x 78.30 um, 12,430.9 um2), which
the specification's limits now fix. A later RTL change needs a reason from a
report, a review or a failing test. The compact derivative (runs c1 and c2)
has an outline of its own, 151.20 x 75.60 um (11,430.7 um2), fixed by its
first synthesis at ``SKID_DEPTH`` 4. Revision 1.4's mends (runs m2, b6 and c3)
and its read of ``DIE_ENABLE`` through the response register (runs m3, b7
and c4) changed the RTL again, on the same outlines.

One row a run that decided something, failed ones too. Stage is the last stage
reached. Slack figures are at the slow corner (SS, 0.63 V, 100 C) with 5 % OCV
unless the record says otherwise; placement figures use estimated wires and an
ideal clock. Overflow is the global router's final count, DRC the detailed
router's markers. Area is standard-cell area plus macros (2,201.5 um2 at their
Liberty area) from synthesis, or the placed design area where marked.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - s1, SKID_DEPTH 4
     - synthesis
     - -2 (estimate)
     -
     -
     -
     -
     - 6,097
     - `first synthesis <s1-first-synthesis.rst>`_
   * - s1, SKID_DEPTH 8
     - synthesis
     - -2 (estimate)
     -
     -
     -
     -
     - 6,909
     - `first synthesis <s1-first-synthesis.rst>`_
   * - p1
     - placement
     - 0 (worst +69)
     - 0
     - +19
     -
     -
     - 6,982 placed
     - `first placement <p1-first-placement.rst>`_
   * - r1
     - detailed route
     -
     -
     -
     - 59
     - 953
     -
     - `macro pin access <r1-macro-pin-access.rst>`_
   * - r2
     - detailed route
     -
     -
     -
     - 81
     - 853
     -
     - `macro pin access <r1-macro-pin-access.rst>`_
   * - r3
     - detailed route
     -
     -
     -
     - 43
     - 659
     -
     - `macro pin access <r1-macro-pin-access.rst>`_
   * - r4
     - GDS
     -
     -
     -
     -
     - 0
     -
     - `macro pin access <r1-macro-pin-access.rst>`_
   * - f1
     - sign-off
     - +48.8 (SS)
     - 0
     - +4.95 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `first whole sign-off <f1-first-signoff.rst>`_
   * - r5
     - GDS
     - +66.3 (SS)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     -
     - `scan-enable slew <r5-scan-enable-slew.rst>`_
   * - r6
     - GDS
     - +103.7 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     -
     - `scan-enable slew <r5-scan-enable-slew.rst>`_
   * - r7
     - GDS
     - +49.9 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     -
     - `scan-enable slew <r5-scan-enable-slew.rst>`_
   * - f2
     - sign-off
     - +49.9 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `whole sign-off: pass <f2-signoff-pass.rst>`_
   * - f3
     - sign-off, clean checkout
     - +49.9 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `sign-off from a clean checkout <f3-clean-signoff.rst>`_
   * - g1a, g1b
     - floorplan (grid)
     -
     -
     -
     -
     -
     -
     - `power grid without M7 straps <g1-power-grid.rst>`_
   * - g1c
     - sign-off subset
     - +40.7 (SS)
     - 0
     - +7.2 (FF)
     - 0
     - 0
     -
     - `power grid without M7 straps <g1-power-grid.rst>`_
   * - g1d
     - sign-off subset
     - +105.6 (SS)
     - 0
     - +7.2 (FF)
     - 0
     - 0
     -
     - `power grid without M7 straps <g1-power-grid.rst>`_
   * - f4
     - sign-off
     - +105.6 (SS)
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `whole sign-off on the locked outline <f4-locked-outline.rst>`_
   * - f5
     - sign-off
     - +95.1 (SS)
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `every functional flop scanned <f5-scan-flags.rst>`_
   * - v1.0
     - release, clean checkout
     - +95.1 (SS)
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `release run 1.0 <v1.0-release.rst>`_
   * - h0, 1.25 GHz
     - sign-off subset
     - +26.2 (SS)
     - 0
     - +6.9 (FF)
     - 134
     - 0
     -
     - `start figures of the 1.25 GHz grade <h0-start-1250.rst>`_
   * - h1f, 1.25 GHz
     - sign-off subset
     - +13.4 (SS)
     - 0
     - +14.2 (FF)
     -
     - 0
     -
     - `port registers at their pins <h1-port-floorplan.rst>`_
   * - h2, 1.25 GHz
     - sign-off
     - +14.4 (SS)
     - 0
     - +11.8 (FF)
     -
     - 0
     - 12,947.6 die
     - `closure of the 1.25 GHz grade <h2-closure-1250.rst>`_
   * - f6
     - sign-off
     - +18.7 (SS)
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `threshold voltage by slack at 1.1 GHz <f6-vt-by-slack.rst>`_
   * - v1.1
     - release, clean checkout, both grades
     - +18.7 and +14.4 (SS)
     - 0
     - +5.8 and +11.8 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `release run 1.1 <v1.1-release.rst>`_
   * - j1, both grades
     - sign-off subset
     - +27.7 and +23.5 (SS)
     - 0
     - +11.1 and +13.8 (FF)
     - 0
     - 0
     -
     - `hold buffers by cause <j2-hold-by-cause.rst>`_
   * - j2, both grades
     - sign-off subset
     - +26.5 and +19.5 (SS)
     - 0
     - +14.1 and +14.7 (FF)
     - 0
     - 0
     -
     - `hold buffers by cause <j2-hold-by-cause.rst>`_
   * - k1
     - sign-off
     - +26.5 (SS)
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `release 1.2 layout at 1.1 GHz <k1-closure-1100.rst>`_
   * - k2, 1.25 GHz
     - sign-off
     - +19.5 (SS)
     - 0
     - +14.7 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `release 1.2 layout at 1.25 GHz <k2-closure-1250.rst>`_
   * - j3 to j6, 1.25 GHz
     - sign-off subset
     - +19.1, +24.5, +26.0, +24.6 (SS)
     - 0
     - +15.2, +7.3, +10.2, +14.4 (FF)
     - 0
     - 0
     -
     - `hold buffers by cause <j2-hold-by-cause.rst>`_ (port hold ask 4, 0, 2 and 3 ps)
   * - k3, 1.25 GHz
     - sign-off
     - +24.6 (SS)
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `release 1.2 layout at 1.25 GHz, port hold ask of 3 ps <k3-closure-1250.rst>`_
   * - e1, ECO on k1
     - sign-off
     - +26.5 (SS)
     - 0
     - +14.8 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `metal-only ECO trial <e1-eco-trial.rst>`_
   * - v1.2, both grades
     - release
     - +26.5 and +24.6 (SS)
     - 0
     - +14.1 and +14.4 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `release run 1.2 <v1.2-release.rst>`_
   * - e2, ECO on k3
     - sign-off
     - +26.2 (SS)
     - 0
     - +14.9 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `metal-only ECO trial at 1.25 GHz <e2-eco-trial-1250.rst>`_
   * - t1 to t8, revision 1.3 trials on k1
     - ECO, ``--only slack,electrical``
     - -252 to +19.6 (SS)
     -
     - +13.4 to +14.3 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `revision 1.3 as a metal-only ECO <e3-die-enable-eco.rst>`_
   * - e3, revision 1.3 on k1
     - sign-off
     - +23.8 (SS)
     - 0
     - +13.7 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `revision 1.3 as a metal-only ECO <e3-die-enable-eco.rst>`_
   * - e4, revision 1.3 on k3
     - sign-off
     - +23.2 (SS)
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `revision 1.3 as a metal-only ECO <e3-die-enable-eco.rst>`_
   * - v1.3, both grades
     - release
     - +26.5 and +24.6 (bases), +23.8 and +23.2 (patched) (SS)
     - 0
     - +14.1 and +14.4 (bases), +13.7 and +14.4 (patched) (FF)
     - 0
     - 0
     - 12,947.6 die
     - `release run 1.3 <v1.3-release.rst>`_
   * - a1, revision 1.3 on every layer, 1.1 GHz
     - sign-off
     - +24.2 (SS)
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `revision 1.3 built on every layer <a1-all-layer-rev13.rst>`_
   * - a2, revision 1.3 on every layer, 1.25 GHz
     - sign-off
     - +23.7 (SS)
     - 0
     - +14.3 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `revision 1.3 built on every layer <a1-all-layer-rev13.rst>`_
   * - e5, revision 1.4 on e3
     - sign-off
     - -141.8 (SS)
     - -2,290
     - +14.3 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `revision 1.4 as a metal-only ECO <e5-die-enable-fixes.rst>`_
   * - e6, revision 1.4 on e4
     - sign-off
     - -229.0 (SS)
     - -10,660
     - +14.5 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `revision 1.4 as a metal-only ECO <e5-die-enable-fixes.rst>`_
   * - v1.4 run, both grades
     - release run
     - +26.5 and +24.6 (bases), +23.8 and +23.2 (1.3), -141.8 and -229.0 (1.4) (SS)
     - 0, 0, -2,290 and -10,660
     - +14.1 and +14.4 (bases), +13.7 and +14.4 (1.3), +14.3 and +14.5 (1.4) (FF)
     - 0
     - 0
     - 12,947.6 die
     - `release run 1.4 <v1.4-release.rst>`_
   * - e7, revision 1.4 with push and skip registers on e3
     - sign-off
     - +20.4 (SS)
     - 0
     - +14.3 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `revision 1.4 with push and skip registers <e7-push-and-skip.rst>`_
   * - e8, revision 1.4 with push and skip registers on e4
     - sign-off
     - -84.8 (SS)
     - -420
     - +14.4 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `revision 1.4 with push and skip registers <e7-push-and-skip.rst>`_
   * - v1.4 run of e7 and e8, both grades
     - release run
     - +26.5 and +24.6 (bases), +23.8 and +23.2 (1.3), +20.4 and -84.8 (1.4) (SS)
     - 0, 0, 0 and -420
     - +14.1 and +14.4 (bases), +13.7 and +14.4 (1.3), +14.3 and +14.4 (1.4) (FF)
     - 0
     - 0
     - 12,947.6 die
     - `release run 1.4 of runs e7 and e8 <v1.4-release-2.rst>`_
   * - b1, 1.25 GHz, revision 1.4 on every layer
     - sign-off slack
     - +30.6 (SS)
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `revision 1.4 on every layer at 1.25 GHz, setup margins 30 ps <b1-rev14-all-layer-1250.rst>`_
   * - b2, 1.25 GHz
     - sign-off slack
     - +33.1 (SS)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `b1 with a port hold ask of 8 ps <b1-rev14-all-layer-1250.rst>`_
   * - b3, 1.25 GHz
     - sign-off
     - +33.3 (SS)
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `release 1.5 layout, hold repair after the tree keeps 24 ps of setup <b1-rev14-all-layer-1250.rst>`_
   * - b4, 1.25 GHz
     - sign-off slack
     - +31.2 (SS)
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `b3 with a port hold ask of 8 ps <b1-rev14-all-layer-1250.rst>`_
   * - b5, 1.25 GHz
     - sign-off slack
     - +29.7 (SS)
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 12,947.6 die
     - `hold repair after the tree keeps 26 ps, port ask 6 ps <b1-rev14-all-layer-1250.rst>`_
   * - v1.5 run of every released layout, both grades
     - release run
     - +26.5 and +24.6 (bases), +23.8 and +23.2 (1.3), +20.4 (1.4, 1.1 GHz), +33.3 (1.4, 1.25 GHz) (SS)
     - 0
     - +14.1 and +14.4 (bases), +13.7 and +14.4 (1.3), +14.3 and +10.8 (1.4) (FF)
     - 0
     - 0
     - 12,947.6 die
     - `release run 1.5 of every released layout <v1.5-release.rst>`_
   * - c1, compact derivative
     - placement
     - +2.6 (placed)
     - 0
     - +40.5 (placed)
     -
     -
     - 11,430.7 die
     - `first placement, spare grid at 15 x 12 um <c1-compact-first-pass.rst>`_
   * - c2, compact derivative
     - sign-off
     - +29.7 (SS)
     - 0
     - +14.7 (FF)
     - 43
     - 0
     - 11,430.7 die
     - `first full pass of the compact derivative <c1-compact-first-pass.rst>`_
   * - v1.6 run of every released layout and the compact derivative
     - release run
     - +26.5 and +24.6 (bases), +23.8 and +23.2 (1.3), +20.4 (1.4, 1.1 GHz), +33.3 (1.4, 1.25 GHz), +29.7 (compact) (SS)
     - 0
     - +14.1 and +14.4 (bases), +13.7 and +14.4 (1.3), +14.3 and +10.8 (1.4), +14.7 (compact) (FF)
     - 0
     - 0
     - 12,947.6 and 11,430.7 die
     - `release run 1.6 of every released layout <v1.6-release.rst>`_
   * - m1, 1.1 GHz, revision 1.4 on every layer, RTL as released, 4 threads
     - sign-off subset
     - +24.9 (SS)
     - 0
     - +8.7 (FF)
     -
     - 0
     - 12,947.6 die
     - `revision 1.4 mended <m2-mended-rev14.rst>`_
   * - m2, 1.1 GHz, revision 1.4 mended on every layer
     - sign-off
     - +23.6 (SS)
     - 0
     - +12.8 (FF)
     - 153
     - 0
     - 12,947.6 die
     - `revision 1.4 mended <m2-mended-rev14.rst>`_
   * - b6, 1.25 GHz, revision 1.4 mended on every layer
     - sign-off
     - +31.4 (SS)
     - 0
     - +10.9 (FF)
     - 102
     - 0
     - 12,947.6 die
     - `revision 1.4 mended <m2-mended-rev14.rst>`_
   * - c3, compact derivative, revision 1.4 mended
     - sign-off
     - +26.6 (SS)
     - 0
     - +11.8 (FF)
     - 78
     - 0
     - 11,430.7 die
     - `revision 1.4 mended <m2-mended-rev14.rst>`_
   * - m3, 1.1 GHz, DIE_ENABLE read through the response register
     - sign-off
     - +26.7 (SS)
     - 0
     - +13.8 (FF)
     - 73
     - 0
     - 12,947.6 die
     - `DIE_ENABLE read <m3-die-enable-read.rst>`_
   * - b7, 1.25 GHz, DIE_ENABLE read through the response register
     - sign-off
     - +25.1 (SS)
     - 0
     - +12.2 (FF)
     - 207
     - 0
     - 12,947.6 die
     - `DIE_ENABLE read <m3-die-enable-read.rst>`_
   * - c4, compact derivative, DIE_ENABLE read through the response register
     - sign-off
     - +33.4 (SS)
     - 0
     - +14.0 (FF)
     - 47
     - 0
     - 11,430.7 die
     - `DIE_ENABLE read <m3-die-enable-read.rst>`_
