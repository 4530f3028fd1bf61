Release run 1.5, run b3 and every released layout
==================================================

The release run built commit 7b58654 from a clean clone, with an empty build
folder, the specification's lock folder in place and the installed tools
alone. The commits up to 47d176c changed documents only; later ones add the
compact derivative and the fixes that the review of release 1.5 asked for,
and the released layouts still build byte for byte (record of runs c1 and
c2, section Released layouts). After the restricted libraries,
``make signoff`` (1.1 GHz) and ``make signoff-1250`` (1.25 GHz) ran side by
side from 03:03. At 1.1 GHz the make took the base through synthesis, the
flow to GDS, its own checks, the whole sign-off with its record compared and
the hand-off views, then revision 1.3 and revision 1.4 as metal-only changes
the same way. At 1.25 GHz it did the same for the base and revision 1.3, and
then built revision 1.4 on every layer (``signoff-rev14-all``): synthesis,
the whole flow, the own checks, the whole sign-off of ``cdist_1250_rev14``
with its record compared, and the hand-off views. The metal-only revision
1.4 at 1.25 GHz is no longer built. Both makes ended with status 0 at 04:39.
The two all-layer references of revision 1.3 (runs a1 and a2, ``make final
REV=13-all`` in each grade) were then built from the same checkout, so that
every sign-off configuration could be judged.

Then ``signoff run ... --release -j 8`` ran for each of the eight
configurations on the same build, each into a folder of its own, two at a
time, from 04:42 to 05:51; the whole run took 169 min from 03:03.

Every own check first failed on its bad input and then passed, on all six
layouts of the makes:

- The ECO stage refused the moved spare in each of the three ECO runs.
- The floorplan check passed 30 of 30 on each base's placement and 31 of 31
  on each patched layout and on the all-layer layout, where it named the 33
  revision registers on the chains after failing on
  ``tests/cases/on_chain_bad.txt``.
- check_cells passed with 0 off-list instances.
- SCAN PASS and XCHECK PASS on RTL and netlist, and SCAN DECODE PASS on the
  revision 1.4 layout at 1.1 GHz after SCAN DECODE FAIL on revision 1.3's.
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
   SIGNOFF PASS cdist_1250_rev14: 30 passed; not applicable: antenna, rebuilt, levels, faults

   --release, each into build/signoff/release-NAME:
   SIGNOFF PASS cdist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_eco14: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_1250_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_1250_rev14: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_rev13: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_1250_rev13: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The routed DEFs are byte for byte those of their runs: SHA-256
``89368ed1...`` (k1) and ``235e3243...`` (k3) for the bases, ``8048df21...``
(e3) and ``05a02ed1...`` (e4) for revision 1.3, ``f1da9195...`` (e7) for
revision 1.4 at 1.1 GHz, ``2e82a65e...`` (b3) for revision 1.4 on every layer
at 1.25 GHz, and ``f32326e9...`` (a1) and ``221a386c...`` (a2) for the
all-layer references of revision 1.3. Every recorded figure equals
``runs/signoff.csv`` (``record`` passed in every sign-off).

With the final bench of revision 1.4, the sign-off's mutant check lists one
survivor in ``cdist_eco14`` and ``cdist_1250_rev14`` (96.7 %, against 93.3 %
in run b3's own sign-off), the merge's command-open term that no port can
show (verification plan, section Not covered).

Every configuration passes its release bar, so the release run passes at
every level. Release 1.5 is the 1.25 GHz grade at revision 1.4 on every
layer (run b3). The 1.1 GHz grade stays at release 1.4 (run e7), and
releases 1.2 and 1.3 of both grades pass their bars again, as do the two
all-layer references of revision 1.3, which are not released. Not applicable, as the sign-off printed: ``frozen`` in a
base, ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no view is
committed), ``levels`` (the macros are not hardened blocks of this project)
and ``faults`` (no planted fault is listed).

Not run here: ``make paths``, ``make eco-paths``, the pictures, ``make
vt-mix`` and ``make hold-buffers``, whose figures come from the runs' own
records; the protocol models (``make model``), which run outside the release.
