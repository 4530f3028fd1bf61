Release run 1.3
===============

The release run built commit dd0ee09 from a clean clone, with an empty build
folder, the specification's lock folder in place and the installed tools
alone. After the restricted libraries, ``make signoff`` (1.1 GHz) and ``make
signoff-1250`` (1.25 GHz) ran side by side. Each took the base through
synthesis, the flow to GDS, the final report, the cell, floorplan and scan
checks, the scan shift, the X check, the whole sign-off with its record
compared and the hand-off views. It then took revision 1.3 through the
patched RTL's synthesis, the ECO stage on the base's database (which first
refused ``tests/cases/eco_moves_cell.tcl``), the same own checks on the
patched layout, the whole sign-off of ``cdist_eco`` (``cdist_1250_eco``) with
its record compared, and the patched layout's hand-off views. Both ended with
status 0 after 32 min. Then ``signoff run ... --release -j 8`` ran for each of
the four configurations on the same build, each into a folder of its own, two
at a time: ``cdist`` and ``cdist_eco`` took 9.8 and 10.0 min, and
``cdist_1250`` and ``cdist_1250_eco`` 10.7 and 9.7 min after them, 53 min for
the whole run. Later commits add a trial patch of the stage's tie-off, the
mutant runner of the revision's logic and its CI step, and touch documents and
run records. No input of any layout or of its sign-off changed.

Every own check first failed on its bad input and then passed, in both grades
and on both layouts of each:

- The ECO stage refused the moved spare.
- The floorplan check passed 29 of 29 on each base's placement and 30 of 30
  on each patched layout, where ``off_chain`` named the four ``DIE_ENABLE``
  flip-flops.
- check_cells passed with 0 off-list instances.
- SCAN PASS and XCHECK PASS on RTL and netlist.
- The hand-off SPEF equalled the sign-off's extraction but for its date.
- check_sdc passed alone and at SS, TT and FF against the sign-off in both
  modes, and the SDC without its reference registers failed at FF.
- check_abstract passed 16 of 16, check_liberty 23 of 23 and check_scan_file
  11 of 11.

All eight sign-off runs passed::

   SIGNOFF PASS cdist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_1250_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   --release, each into build/signoff/release-NAME:
   SIGNOFF PASS cdist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdist_1250_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The routed DEF of each base is byte for byte that of its closure run (SHA-256
``89368ed1...`` for k1 and ``235e3243...`` for k3), and each patched layout is
byte for byte that of runs e3 and e4 (``8048df21...`` at 1.1 GHz and
``05a02ed1...`` at 1.25 GHz). Every recorded figure equals
``runs/signoff.csv``. Nothing is open, and no check is waived. Not
applicable, as the sign-off printed: ``frozen`` in a base (nothing is frozen
there), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no view is
committed), ``levels`` (the macros are not hardened blocks of this project)
and ``faults`` (no planted fault is listed).

Release 1.3 is the patched layouts. Their hand-off views are in
``build/cdist/eco/die_enable/views`` and
``build/cdist_1250/eco/die_enable/views``.
