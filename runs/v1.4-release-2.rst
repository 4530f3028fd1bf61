Release run 1.4, runs e7 and e8
===============================

The release run built commit 2f5d93c from a clean clone, with an empty build
folder, the specification's lock folder in place and the installed tools
alone. After the restricted libraries, ``make signoff`` (1.1 GHz) and ``make
signoff-1250`` (1.25 GHz) ran side by side from 21:37. Each took the base
through synthesis, the flow to GDS, its own checks, the whole sign-off with
its record compared and the hand-off views, then revision 1.3 the same way on
the base's database, and then revision 1.4 on revision 1.3's: the revision's
synthesis, the ECO stage, the own checks (``make scan-decode`` included), the
whole sign-off of ``cdist_eco14`` (``cdist_1250_eco14``) with its record
compared, and the hand-off views. Both ended with status 0 at 22:50; at
1.25 GHz the revision 1.4 sign-off ended SIGNOFF OPEN on the rows of
``tb/pending``, and the make went on to its views.

Then ``signoff run ... --release -j 8`` ran for each of the six
configurations on the same build, each into a folder of its own, two at a
time, from 22:51 to 23:35; the whole run took 118 min from 21:37.

Every own check first failed on its bad input and then passed, on all six
layouts:

- The ECO stage refused the moved spare, in each of the four ECO runs.
- The floorplan check passed 29 of 29 on each base's placement and 30 of 30
  on each patched layout; its spare check found 56 and 48 spares in use by
  revision 1.3 and 329 and 326 by revision 1.4, with its four tied-off
  cells.
- check_cells passed with 0 off-list instances.
- SCAN PASS and XCHECK PASS on RTL and netlist, and SCAN DECODE PASS on both
  revision 1.4 layouts after SCAN DECODE FAIL on revision 1.3's.
- Each hand-off SPEF equalled the sign-off's extraction but for its date.
- Each of the 18 hand-off SDCs a grade (three layouts, two modes, three
  corners) read back clean at its corner and agreed with the sign-off there
  to 0.000 ps.
- check_abstract passed 16 of 16, check_liberty 23 of 23 and check_scan_file
  11 of 11 on every layout.

The sign-off runs::

   SIGNOFF PASS cdist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_eco14: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_1250_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN cdist_1250_eco14 (not signed off): 28 passed; open: slack, goals; not applicable: antenna, rebuilt, levels, faults

   --release, each into build/signoff/release-NAME:
   SIGNOFF PASS cdist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_eco14: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_1250_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL cdist_1250_eco14 (not signed off): 28 passed; failed: slack, goals; not applicable: antenna, rebuilt, levels, faults

A release admits no pending row, so ``cdist_1250_eco14``, open in the plain
run, fails under ``--release``.

The routed DEFs are byte for byte those of their runs: SHA-256
``89368ed1...`` (k1) and ``235e3243...`` (k3) for the bases, ``8048df21...``
(e3) and ``05a02ed1...`` (e4) for revision 1.3, and ``f1da9195...`` (e7) and
``f1f94e53...`` (e8) for revision 1.4. Every recorded figure equals
``runs/signoff.csv`` (``record`` passed in all six sign-offs).

Release 1.4 is revision 1.4 at 1.1 GHz: ``cdist_eco14`` passes the release
bar. At 1.25 GHz revision 1.4 stays open on setup at SS (-84.8 ps) and its
goal, so that grade's release stays 1.3, which passes its release bar
again, as release 1.2 does in both grades. Not applicable, as the sign-off
printed: ``frozen`` in a base, ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no view is committed), ``levels`` (the macros are not hardened
blocks of this project) and ``faults`` (no planted fault is listed).
