Release run 1.4
===============

The release run built commit 0438ea3 from a clean clone, with an empty build
folder, the specification's lock folder in place and the installed tools
alone. After the restricted libraries, ``make signoff`` (1.1 GHz) and ``make
signoff-1250`` (1.25 GHz) ran side by side from 16:45. Each took the base
through synthesis, the flow to GDS, its own checks, the whole sign-off with
its record compared and the hand-off views, then revision 1.3 the same way on
the base's database, and then revision 1.4 on revision 1.3's: the revision's
synthesis, the ECO stage, the own checks (``make scan-decode`` included), the
whole sign-off of ``cdist_eco14`` (``cdist_1250_eco14``) with its record
compared, and the hand-off views. Both ended with status 2 at 17:44:

- ``make signoff`` stopped at the failed sign-off of ``cdist_eco14``, so the
  run then wrote that layout's views with ``make REV=14 views``, which passed
  every check (17:49).
- ``make signoff-1250`` reached the views of ``cdist_1250_eco14`` after its
  sign-off ended SIGNOFF OPEN, and stopped where the hand-off SDC failed its
  read-back at FF: the reference registers are 2.450 ps apart, over 2 ps, as
  in run e6.

Then ``signoff run ... --release -j 8`` ran for each of the six
configurations on the same build, each into a folder of its own, two at a
time, from 17:49 to 18:37, 112 min for the whole run.

Every own check first failed on its bad input and then passed, on all six
layouts, except the 1.25 GHz revision 1.4 hand-off SDC:

- The ECO stage refused the moved spare, in each of the four ECO runs.
- The floorplan check passed 29 of 29 on each base's placement and 30 of 30
  on each patched layout.
- check_cells passed with 0 off-list instances.
- SCAN PASS and XCHECK PASS on RTL and netlist, and SCAN DECODE PASS on both
  revision 1.4 layouts after SCAN DECODE FAIL on revision 1.3's.
- Each hand-off SPEF equalled the sign-off's extraction but for its date.
- check_abstract passed 16 of 16, check_liberty 23 of 23 and check_scan_file
  11 of 11 on every layout whose views were made.

The sign-off runs::

   SIGNOFF PASS cdist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL cdist_eco14 (not signed off): 27 passed; failed: slack, electrical, goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_1250_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN cdist_1250_eco14 (not signed off): 27 passed; open: slack, electrical, goals; not applicable: antenna, rebuilt, levels, faults

   --release, each into build/signoff/release-NAME:
   SIGNOFF PASS cdist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL cdist_eco14 (not signed off): 27 passed; failed: slack, electrical, goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_1250_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL cdist_1250_eco14 (not signed off): 27 passed; failed: slack, electrical, goals; not applicable: antenna, rebuilt, levels, faults

A release admits no pending row, so ``cdist_1250_eco14``, open in the plain
run, fails under ``--release``.

The routed DEFs are byte for byte those of their runs: SHA-256
``89368ed1...`` (k1) and ``235e3243...`` (k3) for the bases, ``8048df21...``
(e3) and ``05a02ed1...`` (e4) for revision 1.3, and ``63f560d7...`` (e5) and
``804bf4a4...`` (e6) for revision 1.4. Every recorded figure equals
``runs/signoff.csv`` (``record`` passed 18 of 18 in all six sign-offs).

Releases 1.2 and 1.3 rebuild and stay signed off. Revision 1.4 is not
released: ``cdist_eco14`` fails on setup at SS (-141.8 ps), the slew at three
spare inputs and the setup goal, with no pending row that could admit them;
``cdist_1250_eco14`` stays open on the rows of ``tb/pending`` (setup
-229.0 ps, its goal, and the slew at six spare inputs), and its hand-off SDC
fails the project's read-back at FF. Run e5's record gives the causes. Not
applicable, as the sign-off printed: ``frozen`` in a base, ``antenna`` (the
kit has no antenna rules), ``rebuilt`` (no view is committed), ``levels``
(the macros are not hardened blocks of this project) and ``faults`` (no
planted fault is listed).
