Revision 1.4 mended: runs m1, m2, b6 and c3
============================================

Releases 1.4 to 1.6 carry two faults of revision 1.4's RTL (design review,
R51 and R52). The APB slave took the core reset through a synchronizer that
asserts asynchronously, so a reset falling within picoseconds of the edge at
which the slave raised or held its request could leave the state in REJECT
with the request high, and every later transfer then waited for good. The
merge unit lost six cycles at each command boundary, so four queued
one-frame readbacks to one die took 92 cycles for their 72 beats. Both
mends are in ``eco/die_enable_fixes.patch``: a plain two-flop synchronizer
of ``rst_core_n`` in ``clk_apb`` with the request high exactly in REQUEST
and ``apb_pslverr`` from its flip-flop, and a merge unit that loads the
next command as the trailer issues, searches for start flits ahead and
folds the CRC pipeline's pending terms into the trailer.

The mends reach every released configuration, and the merge change is far
beyond the 373 spares that the metal-only revision 1.4 (run e7) left at
1.1 GHz. Every level is therefore built again on every layer, on its
released outline, pins and power straps:

* m1 and m2: revision 1.4 at 1.1 GHz, level ``cdist_rev14``, new, with its
  frozen check against run k1 (``make final REV=14-all``),
* b6: revision 1.4 at 1.25 GHz, level ``cdist_1250_rev14``, after run b3,
* c3: the compact derivative, level ``cdist_compact``, after run c2.

Run m1 was the level's first layout, built with the RTL as released in 1.4
and 4 threads to try its settings. Runs m2, b6 and c3 are the released
layouts, built from the mended RTL at 8 threads. The metal-only run e7 left
``make signoff``. Its ECO script ``eco/die_enable_fixes.tcl`` and
configuration ``signoff/cdist_eco14.toml`` stay in the tree and build the
release 1.4 layout at commit a226404, whose patch still holds the RTL as
released.

Clock slew at the slow corner
-----------------------------

``make clock-slew`` is new. It reads the slew at every pin of both trees, at
SS, TT and FF in each mode, on the routed layout with parasitics extracted
as the sign-off extracts, and fails over 60 ps. On the first builds every
register and macro clock pin met 60 ps, but other pins of the tree did not
at SS:

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst pin at SS
     - Pins over 60 ps
     - Cause
   * - k1 (release 1.2, 1.1 GHz)
     - 71.07 ps, ``u_apb.u_command_gate.u_icg/CLK``
     - 3
     - the ``clk_apb`` pin net drives the APB command gate and the root
       buffer 15 um away, behind the SDC's BUFx2 and 5 fF port model
   * - k3 (release 1.2, 1.25 GHz)
     - 86.20 ps, the same pin
     - 11
     - the same, and eight ``clk_core`` buffer inputs behind the ingress
       skid gate and the hub's broadcast gate (61.6 to 74.4 ps)
   * - b6 before the repair
     - 88.13 ps, ``clkbuf_0_clk_apb/A``
     - 21
     - the same two causes
   * - c3 before the repair
     - 86.12 ps, ``clkbuf_1_0__f_clk_apb/A``
     - 13
     - four ``clk_apb`` buffers on the pin net, and leaf buffers behind a
       BUFx8 (72 to 76 ps)

``flow/rev14/clock_slew_repair.tcl`` runs after the tree in each of the three
levels. It gives each clock pin that drives more than one load a BUFx8 of its
own beside the pin, and steps up every tree buffer whose loads see more than
50 ps by the placement estimate, up to six rounds. On b6 it buffered
``clk_apb`` and stepped up seven buffers, and one trunk net stayed at 51.9 ps
by the estimate behind a BUFx24. After routing:

.. list-table::
   :header-rows: 1

   * - Run
     - SS
     - TT
     - FF
     - Worst register or macro clock pin at SS
   * - m2
     - 58.99 ps (the ``clk_core`` pin)
     - 46.73 ps
     - 42.90 ps
     - 38.18 ps
   * - b6
     - 55.43 ps
     - 42.91 ps
     - 39.40 ps
     - 38.15 ps
   * - c3
     - 52.94 ps
     - 42.33 ps
     - 38.90 ps
     - 38.35 ps

The ``clk_core`` pin of m2 is 1 ps inside the limit. It drives only the root
buffer, so its slew is the SDC's port model (a BUFx2 into 5 fF) and that
buffer's input. The superseded layouts of releases 1.2 and 1.3 (k1, k3, e3
and e4) keep their trees and miss the limit as above. They sign off with
``make signoff-base``, outside ``make signoff``, where ``clock-slew`` fails
last.

Run m1, the first layout at 1.1 GHz
-----------------------------------

The level's settings file includes the grade's and sets only its netlist.
With the RTL as released, ``signoff run ... --only slack,electrical`` gave
setup at SS +24.9 ps and hold at FF +8.7 ps, against goals of 20 and 10 ps::

   ch3_rx_data[71] -> g_channel[3] rx_data_q   hold +8.7 ps at FF
   reference register clocked at 152.0 ps, capture register at 179.4 ps,
   51.3 ps of data delay through the input buffer and one hold buffer

This is the late-capture pattern of the channel inputs that the 1.25 GHz
grade answers with 3 ps more hold on its input ports in the flow. The flow's
own estimate put hold at +12.3 ps, 3.6 ps above the sign-off's. The level
now asks for the same 3 ps (``CDIST_PORT_HOLD_PS`` in
``flow/config_rev14.mk``) and uses the revision's post-tree script with the
clock-slew step.

Runs m2, b6 and c3
------------------

Quick checks on the routed layouts (``--only slack,electrical``):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (goal)
     - Hold at FF (goal)
     - Before (run, setup and hold)
   * - m2
     - +23.6 ps (20)
     - +12.8 ps (10)
     - e7: +20.4 and +14.3 ps; m1: +24.9 and +8.7 ps
   * - b6
     - +31.4 ps (22)
     - +10.9 ps (10)
     - b3: +33.3 and +10.8 ps
   * - c3
     - +26.6 ps (20)
     - +11.8 ps (10)
     - c2: +29.7 and +14.7 ps

The mends cost 881 synthesized cells at 1.25 GHz (28,286 against b3's
27,403), mostly the CRC fold and the merge's search ahead, and 3.3 % more
wire. The first whole sign-off of b6 passed every check but ``record``, whose
figures moved more than 2 % from run b3's (wire length 331,462 um against
320,813 um, and the cell count). Each level was then signed off once with
``--record``, which renewed its rows in ``runs/signoff.csv``.

Global routing ended with 153, 102 and 78 tracks of overflow in the final
congestion report (run k1 ends with 739 in the same report), and detailed
routing then finished each layout with no violation.

Sign-off
--------

After the record runs, each level was signed off with the release bar, one
whole sign-off at a time, through ``make signoff-rev14-all``, ``make
signoff-rev14-all-1250`` and ``make signoff-compact`` with
``SIGNOFF_FLAGS=--release``, which also ran every own check on the routed
layout and wrote and checked the hand-off views::

   signoff run signoff/cdist_rev14.toml -j 8 --release
   SIGNOFF PASS cdist_rev14: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/cdist_1250_rev14.toml -j 8 --release
   SIGNOFF PASS cdist_1250_rev14: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/cdist_compact.toml -j 8 --release
   SIGNOFF PASS cdist_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In each, the bench passes 16 of 16 and the routed netlist 24 of 24 (at
0.8 ns for the 1.25 GHz level), coverage is 99.1 % of lines and 99.0 % of
branches, mutants and control mutants are caught at 100 %, every goal holds
(the readback stream at 1.00 cycles a beat among them) and every figure
equals the record. The first record runs had left control mutants at 95 %,
with one survivor in the merge's time-out (``current_valid`` stuck at 0 in
``waiting``), which the flush phase of ``rx_faults`` now catches.

``make layout-hashes`` compares the ten DEF and GDS files of k1, k3, m2, b6
and c3 with ``runs/layouts.sha256``, and all ten are equal. Run b6's final
stage was run twice, and the second gave the same DEF and GDS.

``make vt-mix`` and ``make paths`` ran on m2 and b6 after their sign-offs
(``make signoff-compact`` runs both for c3), and ``paths`` agrees with each
sign-off's worst path of every kind within 1 ps (22 of 22). Not run on
these layouts: ``make hold-split``, whose bases' hold reports list no
channel-input path, and ``make signoff-base``, which signs off the
superseded levels.

The release 1.7 layouts build from commit 9677949, and their full SHA-256
were these (``runs/layouts.sha256`` at that commit)::

   m2 build/cdist_rev14/final/cdist.def 333242c1e534a6b1198c718cab3ab49a2dd5a4cf9705c93e89558325a0f71887
   m2 build/cdist_rev14/final/cdist.gds a0f68880f394e50b9e60087a51c3578291a2adbce6bd77f46b9f54f4837307fc
   b6 build/cdist_1250_rev14/final/cdist.def 336a6822df9c45c634549aa689b9782bd395b2ea51878944ab45b01ea67640f8
   b6 build/cdist_1250_rev14/final/cdist.gds 076fb882029a73f6789dacfb17f6ebcff1cb2c9096f7e26b8aeb28b61eb4ee95
   c3 build/cdist_compact/final/cdist.def ff9ad8db7125776158cc88ce7441c130f8df4d3d172b1327baf8cc96f03418aa
   c3 build/cdist_compact/final/cdist.gds 587384c3195f74a4b9efdbbc988cea86d4c8ed7dc9a30dfa157380874a706d95
