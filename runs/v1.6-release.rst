Release run 1.6, the compact derivative and every released layout
=================================================================

The release run built commit 8f3759c from a clean clone, with an empty build
folder, the specification's lock folder in place and the installed tools
alone. Later commits change documents only. After the restricted libraries,
three makes ran side by side from 11:13, each sign-off with
``SIGNOFF_FLAGS=--release`` so that every whole sign-off applied the release
bar:

- ``make signoff`` (1.1 GHz): the base k1 through synthesis, the flow to GDS,
  its own checks, the sign-off and the hand-off views, then revision 1.3 (e3)
  and revision 1.4 (e7) as metal-only changes the same way.
- ``make signoff-1250``: the base k3 and revision 1.3 (e4) the same way, then
  revision 1.4 built on every layer (b3).
- ``make signoff-compact``: the derivative c2 through synthesis, the flow to
  GDS, its own checks on the routed layout, the sign-off, the views, the
  threshold mix and the path summary.

A fourth stream built the two all-layer references of revision 1.3 (a1 and
a2, ``make final REV=13-all`` in each grade) and signed them off with
``--release``. Every whole sign-off waited for the lock in
``build/signoff``, so only one ran at a time, while layouts, own checks and
views went on beside it. The last make ended at 13:52, and ``make
layout-hashes`` closed the run at 13:53, 160 minutes in all.

The sign-off runs, each with the release bar::

   SIGNOFF PASS cdist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_eco14: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_1250_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_1250_rev14: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_rev13: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_1250_rev13: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In every one ``record`` compared 18 of 18 figures with ``runs/signoff.csv``
and passed. The derivative's, from its log::

   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   PASS  slack        42 of 42 items passed, 512 s
   PASS  mutants      2 of 2 items passed, 722 s
   figures: ... synth_cells=23598 die_area_um2=11431 core_area_um2=10945 ... power_mw=55.2
            period_ns=0.909 setup_slack_ns=0.029663 hold_slack_ns=0.014715 ...

Its goals now include the die area of the locked limits, 11,430 to 11,431
um2, against the routed layout's 11,430.72 um2.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
     - Mutants, control
   * - ``cdist`` (k1)
     - +26.5 ps
     - +14.1 ps
     - 93.3 %, 100 %
   * - ``cdist_eco`` (e3)
     - +23.8 ps
     - +13.7 ps
     - 93.3 %, 100 %
   * - ``cdist_eco14`` (e7)
     - +20.4 ps
     - +14.3 ps
     - 96.7 %, 100 %
   * - ``cdist_1250`` (k3)
     - +24.6 ps
     - +14.4 ps
     - 93.3 %, 100 %
   * - ``cdist_1250_eco`` (e4)
     - +23.2 ps
     - +14.4 ps
     - 93.3 %, 100 %
   * - ``cdist_1250_rev14`` (b3)
     - +33.3 ps
     - +10.8 ps
     - 96.7 %, 100 %
   * - ``cdist_rev13`` (a1)
     - +24.2 ps
     - +10.3 ps
     - 93.3 %, 100 %
   * - ``cdist_1250_rev13`` (a2)
     - +23.7 ps
     - +14.3 ps
     - 93.3 %, 100 %
   * - ``cdist_compact`` (c2)
     - +29.7 ps
     - +14.7 ps
     - 96.7 %, 100 %

The revision 1.4 configurations ran the bench with the set-before-abort
trials held to exact trial numbers, on the RTL and on the routed netlists
(gatesim 24 of 24 in each). Their one mutant survivor is the merge's
command-open term that no port can show (verification plan, section Not
covered).

Every own check first failed on its bad input and then passed on the seven
layouts of the makes (a1 and a2 were only built and signed off):

- The ECO stage refused the moved spare in each of the three ECO runs.
- The floorplan check passed 31 of 31 on each base's placement, 32 of 32 on
  each patched layout, on b3 and on the derivative, where it also failed the
  released outline file (``die_outline``) and the bad chain list first.
- ``check_cells`` passed with 0 off-list instances on each of them. The
  derivative has 77 SLVT instances of 32,130 (0.2 %).
- SCAN PASS and XCHECK PASS on each of them after the bad cases, and SCAN
  DECODE PASS on revision 1.4 at 1.1 GHz after SCAN DECODE FAIL on revision
  1.3's.
- Each hand-off SPEF equalled its sign-off's extraction but for its date.
- Every hand-off SDC (two modes and three corners a layout, 42 in all) read
  back clean at its corner and agreed with the sign-off there.
- ``check_abstract`` passed 16 of 16, ``check_liberty`` 23 of 23 and
  ``check_scan_file`` 11 of 11 on each of them. The derivative's abstract
  was judged against its own outline file.
- ``make compact-paths`` agreed with the sign-off on every kind of path (22
  of 22) after failing on its bad report.

The derivative's own reports: mean ``clk_core`` insertion at the flops
308.5, 216.7 and 164.7 ps at SS, TT and FF with a skew of 18.8, 15.8 and
16.4 ps, ``clk_apb`` 136.6 ps at SS; 3,390 hold buffers (297.5 um2), 1,702
of them on input ports and 1,016 at the macros; thresholds R 99.1 %, L 0.7 %
and SL 0.2 %, leakage 1.04 mW; static IR drop 0.92 % (sign-off ``ir``).

``make layout-hashes`` first passed a GDS that differs only in its dates and
failed one with a rectangle moved, then compared every released layout with
``runs/layouts.sha256``::

   same k1 build/cdist/final/cdist.def 89368ed1b02f61b1c9c3241daf38b9165ad387b2c09285464f618ac183275433
   same k3 build/cdist_1250/final/cdist.def 235e3243f1b5760726d4d04694944ab735d77f7ce502277b0e2a857f05590076
   same e3 build/cdist/eco/die_enable/cdist.def 8048df2123b9217fb43ed2333cbc3c1d789969b48774a494bdb062386d2b0c1e
   same e4 build/cdist_1250/eco/die_enable/cdist.def 05a02ed1712d900c54b7a6a8f77742ab1892b1cf696b7eae78c2ef6df4cc6842
   same e7 build/cdist/eco/die_enable_fixes/cdist.def f1da9195226518b65f64434a528521407699dcb7593d6cd10c258e1c1e00e532
   same b3 build/cdist_1250_rev14/final/cdist.def 2e82a65ec765bb3f2fa98c8abfd76c4e6f1605b57169ca79e05da773f6df7021
   same a1 build/cdist_rev13/final/cdist.def f32326e94c8a1c3cf86531dce95c15fbe4b67262fb8b7a2076a6161705437ca2
   same a2 build/cdist_1250_rev13/final/cdist.def 221a386c79853b1fffc667690d2e3db55db7150a3a7d2898923a2cf689a002a6
   same c2 build/cdist_compact/final/cdist.def ab96c470bd3bb25f643f0ca6b12e338debc62db94ba0a12849b6331b26df3f4c
   layout_hash: 18 of 18 layout files equal their runs

The GDS lines are left out above; each of the nine GDS files equals its
recorded hash with the header dates set to zero. Every DEF hash is the one
that its run recorded, so all nine layouts came out of make byte for byte.
The same nine had been rebuilt once before, in the working build folder,
after the stage stamps took the tool settings, with the same hashes, which is
where ``runs/layouts.sha256`` comes from.

Every configuration passes its release bar, so the release run passes at
every level. Release 1.6 is the compact derivative (run c2). The 1.1 GHz
grade stays at release 1.4 (run e7) and the 1.25 GHz grade at release 1.5
(run b3), and releases 1.2 and 1.3 of both grades and the two all-layer
references of revision 1.3 pass their bars again. Not applicable, as the
sign-off printed: ``frozen`` in the bases, the all-layer references and the
derivative, ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no view
is committed), ``levels`` (the macros are not hardened blocks of this
project) and ``faults`` (no planted fault is listed).

Not run here: ``make paths`` and ``make eco-paths`` of the released levels,
the pictures, ``make vt-mix`` and ``make hold-buffers`` of the released
levels, whose figures come from the runs' own records; ``make hold-split``,
which fails on k3, e4 and c2 because their sign-off hold reports list no
channel-input path (verification plan, section Channel-input hold split);
and the protocol models (``make model``), which run outside the release.
