Baku-CDIST releases
===================

Release 1.8
-----------

Release 1.8 is release 1.7 with one more mend of revision 1.4's RTL, built
again on every layer at 1.1 GHz (run m3, level ``cdist_rev14``), at
1.25 GHz (run b7, level ``cdist_1250_rev14``) and as the compact derivative
(run c4, level ``cdist_compact``), each on its release's die, pins, ports
and power straps (``runs/m3-die-enable-read.rst``).

* A read of ``DIE_ENABLE`` takes its enable bits from the register file's
  response register, as every other register does. Release 1.7 took them
  from the core's live register on the APB side, so a read that ended OKAY
  as a core reset began after edge E-3 returned bits that the reset was
  setting to 0xF (design review, R55). It now returns the value that the
  register held when the core served it (interface specification, section
  Resets).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz, m3 (release 1.7, m2)
     - 1.25 GHz, b7 (release 1.7, b6)
     - compact, c4 (release 1.7, c3)
   * - setup at SS, hold at FF
     - +26.7 and +13.8 ps (+23.6 and +12.8 ps)
     - +25.1 and +12.2 ps (+31.4 and +10.9 ps)
     - +33.4 and +14.0 ps (+26.6 and +11.8 ps)
   * - worst clock slew at SS, any tree pin
     - 58.85 ps (58.99 ps)
     - 58.90 ps (55.43 ps)
     - 58.97 ps (52.94 ps)
   * - synthesized cells
     - 28,017 (28,073)
     - 28,228 (28,286)
     - 24,367 (24,391)
   * - spares free
     - 702 of 702 (702)
     - 702 of 702 (702)
     - 559 of 559 (559)

Each level ends SIGNOFF PASS with the release bar (``signoff run ...
--release``): 30 checks passed at both grades and 29 for the derivative,
every goal met, every figure equal to the record, coverage at 99.1 % of
lines and 99.0 % of branches, and mutants and control mutants at 100 %.
Every own check and every hand-off view check passes on each layout, and
every tree pin stays within 60 ps of slew at SS.

.. list-table::
   :header-rows: 1

   * - Added or changed in 1.8
     - Where
   * - the read of ``DIE_ENABLE`` through the response register, the
       ``DIE_ENABLE`` sweep of ``apb_reset``, and three mutants (65 in all)
     - ``eco/die_enable_fixes.patch``,
       ``tests/cases/die_enable_fixes_mutants.txt``
   * - no crossing waiver of ``u_regs.die_enable``
     - ``signoff/cdist_rev14.toml``, ``cdist_1250_rev14.toml``,
       ``cdist_compact.toml``

Release 1.8 keeps the known limits of release 1.7, with these figures:

- At 1.1 GHz ``clk_core`` arrives about 21 ps later than in release 1.4
  (integration notes, section Release 1.8).
- The ``clk_core`` pin reads 58.85, 58.90 and 58.97 ps at SS at the three
  levels, 1 ps inside the limit, because it drives one root buffer behind
  the specification's port model.
- At 1.1 GHz the worst setup path at SS is the new read, from the held APB
  address to the response register under the crossing's bound of one core
  period (+26.7 ps).
- ``make hold-split`` was not run on the release 1.8 layouts, and ``make
  model-rev14`` was not run.

Release 1.7
-----------

Release 1.7 is revision 1.4 with two mends of its RTL, built on every layer
at 1.1 GHz (run m2, level ``cdist_rev14``), at 1.25 GHz (run b6, level
``cdist_1250_rev14``) and as the compact derivative (run c3, level
``cdist_compact``), each on its release's die, pins, ports and power straps.
It replaces releases 1.4, 1.5 and 1.6, which carried both faults (design
review, R51 and R52; ``runs/m2-mended-rev14.rst``).

* The APB slave takes the core reset through a plain two-flop synchronizer,
  drives its request only in REQUEST and ``apb_pslverr`` from its flip-flop.
  A core reset can no longer leave the request high and hang every later
  transfer, and a transfer ends with PSLVERR exactly when ``rst_core_n`` is
  low at one of the ``clk_apb`` edges P to E-3 (interface specification,
  section Resets).
* The merge unit loads the next command as the trailer issues, finds each
  die's start flit ahead once the command before has finished with that die,
  and folds the CRC pipeline into the trailer, so header, frames, trailer and
  the next header move at one a cycle. Four queued one-frame readbacks to one
  die take 72 cycles for 72 beats, where releases 1.4 to 1.6 took 92.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz, m2 (release 1.4, e7)
     - 1.25 GHz, b6 (release 1.5, b3)
     - compact, c3 (release 1.6, c2)
   * - setup at SS, hold at FF
     - +23.6 and +12.8 ps (+20.4 and +14.3 ps)
     - +31.4 and +10.9 ps (+33.3 and +10.8 ps)
     - +26.6 and +11.8 ps (+29.7 and +14.7 ps)
   * - readback stream, cycles a beat
     - 1.00 (1.28 to 2.00)
     - 1.00 (1.28 to 2.00)
     - 1.00 (1.28 to 2.00)
   * - worst clock slew at SS, any tree pin
     - 58.99 ps (not measured)
     - 55.43 ps (not measured)
     - 52.94 ps (not measured)
   * - synthesized cells
     - 28,073 (27,297)
     - 28,286 (27,403)
     - 24,391 (23,598)
   * - spares free
     - 702 of 702 (373)
     - 702 of 702 (702)
     - 559 of 559 (559)

Each level ends SIGNOFF PASS with the release bar (``signoff run ...
--release``): 30 checks passed at both grades and 29 for the derivative,
every goal met, the readback stream at 1.00 cycles a beat among them, every
figure equal to the record, coverage at 99.1 % of lines and 99.0 % of
branches, and mutants and control mutants at 100 %. ``frozen`` holds each
grade's die, pins, pin order, ports and straps to release 1.2's layout, and
the derivative's die is its locked goal (11,430.72 um2). Every own check and
every hand-off view check passes on each layout, and every tree pin stays
within 60 ps of slew at SS (``runs/m2-mended-rev14.rst``).

.. list-table::
   :header-rows: 1

   * - Added or changed in 1.7
     - Where
   * - the mended APB slave and merge unit, the bench's APB rule 6, the
       readback streams, the search-ahead and flush phases, the run at
       0.8 ns for the 1.25 GHz level, and 17 mutants (62 in all)
     - ``eco/die_enable_fixes.patch``, ``eco/design_1250_rev14.json``,
       ``tests/cases/die_enable_fixes_mutants.txt``,
       ``scripts/check_patch.py``
   * - the APB split bench and its bad case
     - ``tb/apb_split/``, ``tests/cases/apb_split_released_slave.patch``,
       ``make rev14-apb-split``, ``make compact-apb-split``
   * - revision 1.4 on every layer at 1.1 GHz
     - ``flow/config_rev14.mk``, ``eco/design_rev14.json``,
       ``signoff/cdist_rev14.toml``, ``make final REV=14-all``
   * - the clock slew at every tree pin, each corner and mode, and the
       repair after the tree
     - ``scripts/clock_slew.tcl``, ``scripts/clock_slew.py``, ``make
       clock-slew``, ``flow/rev14/clock_slew_repair.tcl``,
       ``flow/compact/post_cts.tcl``
   * - the readback stream goal of each revision 1.4 configuration
     - ``signoff/cdist_rev14.toml``, ``cdist_1250_rev14.toml``,
       ``cdist_compact.toml``
   * - ``make signoff`` signs off revision 1.4 on every layer, ``make
       signoff-base`` the superseded releases 1.2 and 1.3
     - ``Makefile``

Release 1.7 has these known limits:

- ``ID`` reads 0x43440003 as in releases 1.4 to 1.6, so software can't tell
  the mended RTL from the released one by its registers.
- At 1.1 GHz ``clk_core`` arrives about 20 ps later than in release 1.4,
  since the tree is built again (integration notes, section Release 1.7).
- The ``clk_core`` pin of run m2 reads 58.99 ps at SS, 1 ps inside the limit.
  It drives one root buffer, so its slew comes from the specification's
  port model (a BUFx2 into 5 fF) and that buffer's input.
- The superseded layouts of releases 1.2 and 1.3 (runs k1, k3, e3 and e4)
  miss 60 ps of clock slew at SS (71.07 and 86.20 ps), and ``make
  signoff-base`` fails there on ``clock-slew``. The metal-only layout of
  release 1.4 (run e7) builds only at commit a226404.
- The workload does not exercise the FIFO depth, and the protocol models run
  at depth 2, as in release 1.6. The bench's bad-header check is a cycle
  looser than the specification (verification plan).
- The protocol models were not brought up to the mends. The revision 1.4
  readback model still begins a die's start-flit search only once its
  command is open and flushes every die of an aborted command, and ``make
  model-rev14`` was not run for this release.
- ``make hold-split`` compares channel-input hold only where a sign-off's
  hold report lists such a path; it was not run on the release 1.7 layouts.

Release 1.6
-----------

Release 1.6 is the compact derivative (level ``cdist_compact``, run c2,
``runs/c1-compact-first-pass.rst``): revision 1.4's function at 1.1 GHz with
``SKID_DEPTH`` 4 on a die of its own, 151.20 x 75.60 um (11,430.72 um2), 11.7 %
less than the released grades. The specification's limits hold that outline
as a goal. A channel whose die holds its credits takes 4 flits before the hub
waits, not 8, and everything else that software sees is revision 1.4's
(``ID`` 0x43440003). The 1.1 GHz grade stays at release 1.4 and the 1.25 GHz
grade at release 1.5. The release run (``runs/v1.6-release.rst``) built the
derivative from a clean checkout, and its sign-off with the release bar ends
SIGNOFF PASS with 29 checks passed, the die goal and the record compared.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.4 (e7)
     - release 1.6 (c2)
   * - die
     - 160.92 x 80.46 um
     - 151.20 x 75.60 um
   * - setup at SS (goal 20 ps)
     - +20.4 ps
     - +29.7 ps
   * - hold at FF (goal 10 ps)
     - +14.3 ps
     - +14.7 ps
   * - mean ``clk_core`` insertion at SS, TT, FF
     - 304.8 ps (SS), 212.2 and 160.6 ps (k1)
     - 308.5, 216.7 and 164.7 ps
   * - power on the workload, static IR drop
     - 56.0 mW, 0.92 %
     - 55.2 mW, 0.92 %
   * - logic instances after layout, and cells of the level's RTL
       synthesized alone
     - 36,042 and 27,297
     - 32,130 and 23,598
   * - spares free
     - 373 of 702
     - 559 of 559, in 43 clusters
   * - channel FIFO depth
     - 8 flits
     - 4 flits

Every view is new for a top: the die, the pin positions along each edge, the
fourteen M9 strap pairs 1.92 um in from the core's edges, the clock insertion
and the scan chains (902 or 903 flops on each core chain, with the 33
revision registers on them). The integration notes (section The compact
derivative) give each of them against release 1.4.

.. list-table::
   :header-rows: 1

   * - Added or changed in 1.6
     - Where
   * - the derivative's patch, design description, settings, outline, grid
       and spare scripts, and sign-off configuration with the locked limits
     - ``eco/compact.patch``, ``eco/design_compact.json``,
       ``flow/config_compact.mk``, ``flow/outline_compact.mk``,
       ``flow/compact/``, ``signoff/cdist_compact.toml``
   * - its targets, views and own checks (``make signoff-compact``,
       ``compact-bench``, ``compact-depth-check``, ``compact-gatesim-synth``,
       ``compact-mutants``)
     - ``mk/compact.mk``, ``Makefile`` (``REV=compact``)
   * - the abstract check against the level's own outline
     - ``Makefile`` (``VIEWS_OUTLINE``)
   * - revision 1.4's set-before-abort trials held to exact trial numbers,
       and two mutants (45 in all)
     - ``eco/die_enable_fixes.patch``,
       ``tests/cases/die_enable_fixes_mutants.txt``, interface
       specification (section Die enable, revision 1.4)
   * - stage stamps with the tool settings, and the full SHA-256 of every
       released layout
     - ``scripts/stage.py`` inputs in the ``Makefile``,
       ``scripts/layout_hash.py``, ``runs/layouts.sha256``
   * - bench targets that fail on an empty run list, and the hold split's
       bad cases
     - ``mk/compact.mk``, ``scripts/hold_split.py``, ``tests/cases/``

Release 1.6 has these known limits:

- The workload does not exercise the FIFO depth (one credit stall cycle at
  either depth), and only ``stall`` sees a FIFO made three deep.
- The protocol models run at depth 2. A depth-4 run of the issue-pipeline
  model did not finish in 20 minutes.
- A later metal change has 9.7 ps of setup over the goal. The store's read
  schedule across the macro row limits it, since its capture clock arrives
  43.5 ps before its launch clock.
- ``make hold-split`` fails on this layout, because its sign-off's hold report
  lists no channel-input path to compare the split with. Its worst
  channel-input hold agrees with the sign-off's within 0.08 ps.
- The revision registers are ordinary scan flip-flops, so rule 5 of revision
  1.4 and ``make scan-decode`` do not apply, as in release 1.5.

Release 1.5
-----------

Release 1.5 is the 1.25 GHz grade at revision 1.4, built again on every layer
from the RTL released at 1.1 GHz (level ``cdist_1250_rev14``, run b3,
``runs/b1-rev14-all-layer-1250.rst``). The metal-only revision 1.4 missed
setup at this grade by 84.8 ps (run e8), so the grade's release stayed 1.3
until now. The die, the pins and their order, the ports and the power straps
on M8 and M9 are those of release 1.2 at 1.25 GHz, and the sign-off holds
them to that layout. Cells, the clock tree and the signal routing are new.
The 1.1 GHz grade stays at release 1.4. Run b3 signs off with SIGNOFF PASS,
29 checks passed and every goal met. The release run built commit 7b58654
from a clean checkout (``runs/v1.5-release.rst``). It rebuilt every released
layout byte for byte, with the two all-layer references of revision 1.3, and
passed the release bar of all eight sign-off configurations, so it passes at
every level.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3 (k3, e4)
     - missed metal-only 1.4 (e8)
     - release 1.5 (b3)
   * - setup at SS (goal 22 ps)
     - +24.6, +23.2 ps
     - -84.8 ps
     - +33.3 ps
   * - hold at FF (goal 10 ps)
     - +14.4, +14.4 ps
     - +14.4 ps
     - +10.8 ps
   * - mean ``clk_core`` insertion at SS, TT, FF
     - 328.9, 229.2, 173.3 ps (k3)
     - as e4
     - 327.6, 230.0, 175.0 ps
   * - mean ``clk_apb`` insertion at SS, TT, FF
     - 122.8, 81.9, 59.3 ps (k3)
     - as e4
     - 133.2, 88.7, 64.0 ps
   * - power on the workload
     - 58.6 mW
     - 58.5 mW
     - 58.8 mW
   * - spares in use, of 702
     - 0, 48
     - 326
     - 0

For a user of the faster grade, every view changes (GDS, netlist, LEF,
Liberty, SPEF, hand-off SDC and scan chain file) while the pins, the die and
the straps stay. The scan chains are longer by the 33 revision registers
(1,163 or 1,164 flops on each core chain). The integration notes (section
Release 1.5 at 1.25 GHz) give what the top must time again.

.. list-table::
   :header-rows: 1

   * - Added or changed in 1.5
     - Where
   * - the level's settings over the grade's, with its own repair after the
       clock tree, so that no input of a released layout changes
     - ``flow/config_1250_rev14.mk``, ``flow/rev14/post_cts.tcl``,
       ``eco/design_1250_rev14.json``, ``Makefile`` (``REV=14-all``,
       ``signoff-rev14-all``)
   * - the sign-off configuration, frozen on release 1.2's outline, pins,
       ports and top straps, with the grade's revision goals
     - ``signoff/cdist_1250_rev14.toml``
   * - the floorplan check names the revision registers on the chains, checks
       the chains' balance and measures the starting utilization from the
       level's own synthesis
     - ``scripts/check_floorplan.py``, ``eco/rev14_registers.txt``,
       ``tests/cases/on_chain_bad.txt``
   * - the metal-only revision 1.4 at 1.25 GHz left make and the sign-off
       configurations; commit 47b19da holds it
     - ``signoff/cdist_1250_eco14.toml``, ``eco/design14_1250.json`` and its
       ``tb/pending`` rows removed
   * - revision 1.4's bench: the no-die readback's own slot, the cycle in
       which a cleared die stops being waited for, ``CHN_CRC`` after a cut,
       a bit set again just before an abort; seven new mutants
     - ``eco/die_enable_fixes.patch``,
       ``tests/cases/die_enable_fixes_mutants.txt``
   * - run e7's worst path traced, and the ECO stage's tap estimate against
       the sign-off
     - ``runs/e7-push-and-skip.rst``, ``doc/integration.rst``,
       ``scripts/path_stages.tcl``, ``scripts/path_parasitics.py``

Release 1.5 has these known limits:

- Hold at FF keeps 10.8 ps on the channel data inputs, 0.8 ps over the goal.
  Their registers capture 25 to 33 ps after the reference register that
  their input delay counts from, and an input buffer with at most two hold
  buffers covers that. A later change that delays their capture clock or
  speeds their input path (a larger or lower-threshold input buffer, a hold
  buffer taken out) uses the room. Wire added on their inputs adds hold and
  costs setup, of which they keep 34.3 ps. The record of runs b1 to b5
  (section Hold of the channel inputs) splits the five worst paths of runs
  k3, b3, b4 and b5. Setup keeps 11.3 ps over its goal.
- ``clk_apb`` arrives up to 10.4 ps later than in release 1.3, so a top that
  balanced its APB clock to release 1.3's figures must time the APB interface
  again.
- Rule 5 of revision 1.4 (the spare flip-flops reset while ``scan_en`` is
  high) and ``make scan-decode`` belong to the metal-only layouts. Here the
  33 revision registers are on the chains, and scan is judged by the chain
  check and the scan shift simulation.

The 1.25 GHz grade's release 1.3 keeps the known limits R14 to R17 listed
under release 1.3 below. Release 1.5 fixes them at that grade.

Release 1.4
-----------

Revision 1.4 fixes R14 to R22 of the design review, the four faults of
release 1.3 below and five more that a review of the fixes' first draft found
(interface specification, section Die enable, revision 1.4; ``ID`` reads
0x43440003). It is made as a second metal-only ECO on the revision 1.3 layout
of each grade, on 281 spares at 1.1 GHz and 282 at 1.25 GHz. The hub holds
the push set in a register a cycle ahead, and its complement in a second one
beside the space test, so the issue decision gains no gate. Run e7 signs off
the 1.1 GHz grade, SIGNOFF PASS with 29 checks passed and every goal met
(setup at SS +20.4 ps, hold at FF +14.3 ps); run e8 ends SIGNOFF OPEN at
1.25 GHz on setup at SS, -84.8 ps, and its goal, the two rows of
``tb/pending`` (``runs/e7-push-and-skip.rst``). The first map of the
revision, runs e5 and e6, missed setup by 141.8 and 229.0 ps
(``runs/e5-die-enable-fixes.rst``); the release run of commit 0438ea3
(``runs/v1.4-release.rst``) ended on them and released nothing. The
release run of commit 2f5d93c (``runs/v1.4-release-2.rst``) rebuilt all six
layouts byte for byte from a clean checkout and passed the release bar for
both bases, both revision 1.3 layouts and revision 1.4 at 1.1 GHz. Release
1.4 is therefore revision 1.4 at 1.1 GHz. At 1.25 GHz ``cdist_1250_eco14``
failed the release bar, which admits no pending row, so that grade's release
stayed 1.3, with the known limits listed below, until release 1.5.

.. list-table::
   :header-rows: 1

   * - Added or changed in revision 1.4
     - Where
   * - the revision's RTL, bench and model as a second patch, held to
       additions and to checks that name one of its rules
     - ``eco/die_enable_fixes.patch``, ``mk/rev14.mk``, ``eco/design14.json``,
       ``eco/design14_1250.json``, ``scripts/check_patch.py``
   * - the revision mapped onto the spares that revision 1.3 left, with new
       ECO stage commands (spares given back, chains of buffers, taps on
       ports and trees, loads taken over)
     - ``eco/die_enable_fixes.tcl``, ``flow/eco.tcl``
   * - sign-off configurations frozen on revision 1.3's layout, with the
       goals of revision 1.3 and pending rows for the faster grade
     - ``signoff/cdist_eco14.toml``, ``signoff/cdist_1250_eco14.toml``,
       ``tb/pending``
   * - the scan shift with the ``DIE_ENABLE`` write decode lined up
     - ``make scan-decode``, ``scripts/scan_decode.py``,
       ``tb/scan/cdist_scan_decode_tb.sv``
   * - mutants of the new logic, protocol models of the new rules
     - ``make rev14-mutants``, ``make model-rev14``
   * - spares by cluster across two revisions, pictures with both
       revisions' spares marked
     - ``scripts/spare_clusters.py``, ``make picture REV=14``
   * - the release 1.2 hold trials left ``eco/``; their records name commit
       c532e98
     - ``runs/e1-eco-trial.rst``, ``runs/e2-eco-trial-1250.rst``
   * - the ECO stage's estimate of the base's timing, which picks the net
       of each tap; NAND, NOR and OR gates on whichever spare kind is nearest
     - ``eco/die_enable_fixes.tcl``
   * - a hand-off SDC for each mode and corner, each written and read back at
       its corner
     - ``Makefile`` (``views``), ``scripts/handoff_sdc.tcl``,
       ``scripts/check_sdc.tcl``

Release 1.3
-----------

Release 1.3 is revision 1.3, the ``DIE_ENABLE`` register at 0x018, made as a
metal-only ECO on the release 1.2 layout of each grade. A secondary die left
unconfigured no longer holds a broadcast: every header's die mask is cut to
the enabled channels, a header cut to no channel is a header error, and
``ID`` reads 0x43440002 (interface specification, section Die enable,
revision 1.3). The base layers of both grades are those of release 1.2, byte
for byte. Only metal and vias change, on 56 spare cells at 1.1 GHz and 48 at
1.25 GHz. Runs e3 and e4 signed off the patched layouts, SIGNOFF PASS with
29 checks passed each, with ``frozen`` passing and the goals met
(``runs/e3-die-enable-eco.rst``). The release run built commit dd0ee09 from a
clean checkout and passed ``make signoff`` and ``make signoff-1250``, which
sign off each base and then its patched layout, and the release bars of all
four configurations, with each patched layout byte for byte that of e3 and e4
(``runs/v1.3-release.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz, run k1 to run e3
     - 1.25 GHz, run k3 to run e4
   * - setup slack at SS (guard band)
     - +26.5 to +23.8 ps (20 ps)
     - +24.6 to +23.2 ps (22 ps)
   * - hold slack at FF (aim 10 ps)
     - +14.1 to +13.7 ps
     - +14.4 to +14.4 ps
   * - spare cells in use, of 702
     - 0 to 56
     - 0 to 48
   * - cells added, removed, moved or resized
     - 0
     - 0
   * - power on the workload at TT
     - 56.1 to 56.1 mW
     - 58.6 to 58.6 mW

.. list-table::
   :header-rows: 1

   * - Added or changed in 1.3
     - Where
   * - the revision's RTL, bench and model as one patch that make applies to
       a copy, held to additions in the bench and model
     - ``eco/die_enable.patch``, ``mk/rev13.mk``, ``eco/design.json``,
       ``eco/design_1250.json``, ``scripts/check_patch.py``
   * - the revision mapped onto the spares by register and pin names that
       both grades share
     - ``eco/die_enable.tcl``
   * - ECO stage commands: a spare taken by function beside the pins it
       joins, taps on a register's tree, loads split by what they reach, a
       group kept in one cluster and its neighbours, cells left without loads
       tied off, and the list of spares in use
     - ``flow/eco.tcl``
   * - ``make signoff`` signs off the base and then the patched layout, each
       with its own checks and hand-off views
     - ``Makefile`` (``signoff-rev13``, ``REV=13``)
   * - sign-off configurations of the patched layouts (frozen base,
       ``DIE_ENABLE`` crossing, goals) and of the all-layer references, with
       what all configurations share in one file
     - ``signoff/cdist_eco.toml``, ``signoff/cdist_1250_eco.toml``,
       ``signoff/cdist_rev13.toml``, ``signoff/cdist_1250_rev13.toml``,
       ``signoff/cdist_common.toml``
   * - the floorplan check on routed layouts, naming the spare flip-flops in
       use as off-chain with the reason
     - ``scripts/check_floorplan.py``
   * - the hand-off SDC read back at SS, TT and FF against the sign-off
     - ``scripts/check_sdc.tcl``, ``make views``
   * - the endpoints that a metal-only change reaches, timed before and after
     - ``make eco-paths``, ``scripts/eco_paths.tcl``, ``scripts/eco_paths.py``
   * - pictures with the spares in use ringed
     - ``scripts/picture_units.py``, ``make picture REV=13``

The integration notes give the register, the ECO as made and the spares left.
Release 1.3 has these known limits of its own, besides those of release 1.2
below:

- The four ``DIE_ENABLE`` flip-flops are on no scan chain. Their next-state
  logic and the enable inputs of the mask cuts and readback gates are tested
  by functional patterns, not by scan (the verification plan, section Scan
  and revision 1.3).
- ``DIE_ENABLE`` reads back and the ``ID`` changes on the APB side, which the
  revision's RTL chose so that the core's read multiplexer stays untouched.
  A later all-layer revision may move both into the register file.
- The clusters nearest to the APB slave are nearly used up. A further change
  there takes its spares 12 to 25 µm further away.
- The open timer of ``make eco-paths`` reads the worst setup 0.7 ps below the
  sign-off's, so its table compares layouts and the sign-off's figures stand
  for the margins.

A review of revision 1.3's rules, after the release, found four faults that
a stack meets in use (design review, R14 to R17). They are known limits of
release 1.3, and revision 1.4 fixes them:

- R14: a packet for disabled dies alone, a CRC check say, has its mask cut
  to zero, so its header is taken as bad. The framing is dropped, the packet
  behind it is lost, and the ingress waits for software.
- R15: after a core reset ``DIE_ENABLE`` is 0xF. A broadcast accepted at once
  that names a die giving no credits fills that die's channel and holds the
  hub, and no later write releases it, since the packet keeps its mask.
- R16: a die that stops giving credits holds a readback or broadcast decoded
  before the disabling write, the readback time-out never runs, and the
  commands behind it stop all traffic.
- R17: the four flip-flops clock on every shift edge and their write decode
  reads scanned flops, so random fill writes the register in about one
  pattern load in four, and a pattern that expects a cut with 0xF fails on a
  good part.

Release 1.2
-----------

Release 1.2 keeps the RTL, the die and the ports of both grades and changes
their layout and hand-off. Both grades now share one floorplan, carry 54
clusters of spare cells for metal-only changes, order their scan chains by
clock tree leaf after the tree and keep more setup and hold for the top. The
hand-off SPEF and the path reports now agree with the sign-off. Runs k1
(1.1 GHz) and k3 (1.25 GHz) are the whole sign-off of the release 1.2
layouts, both SIGNOFF PASS with 28 checks passed. The release run built
commit fdd91dc from a clean checkout and passed ``make signoff`` and ``make
signoff-1250`` (29 checks passed each, record included) and the release bars
of both configurations, with each layout byte for byte that of k1 and k3
(``runs/v1.2-release.rst``). A metal-only ECO stage and
its sign-off configuration come with the release, and a trial ECO on the
1.1 GHz layout signed off with its layout frozen against the base (run e1,
SIGNOFF PASS with 29 checks passed). After the release run, the faster grade
got its own ECO sign-off configuration, proved by a trial on the released
1.25 GHz layout (run e2, SIGNOFF PASS with 29 checks passed); it changes no
released file.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz, run f6 to run k1
     - 1.25 GHz, run h2 to run k3
   * - setup slack at SS
     - +18.7 to +26.5 ps
     - +14.4 to +24.6 ps
   * - hold slack at FF
     - +5.8 to +14.1 ps
     - +11.8 to +14.4 ps
   * - hold buffers
     - 5,966 to 3,112
     - 10,733 to 3,398
   * - logic instances, spare cells included
     - 37,631 to 36,042
     - 43,038 to 36,340
   * - power on the workload at TT
     - 55.6 to 56.1 mW
     - 58.8 to 58.6 mW
   * - mean ``clk_apb`` arrival at the APB port registers, SS (sign-off)
     - 136 to 126 ps
     - 216 to 118 ps

.. list-table::
   :header-rows: 1

   * - Added or changed in 1.2
     - Where
   * - spare cells: 54 clusters of 13 RVT cells and a tie cell on a grid that
       skips the macro row, checked by the floorplan check and counted by the
       cell-list check
     - ``flow/spares.tcl``, ``scripts/check_floorplan.py``,
       ``scripts/check_cells.py``
   * - scan chains ordered again by clock tree leaf after the tree, with the
       same lengths and ports
     - ``flow/scan_reorder.tcl``, run from ``flow/post_cts.tcl``
   * - hold repair aims 16 ps in both grades, and input ports may ask more in
       the flow (3 ps at 1.25 GHz)
     - ``flow/config.mk``, ``flow/config_1250.mk``,
       ``constraints/cdist_func.sdc``
   * - one floorplan for both grades: macro pairs in ring order 3, 1, 0, 2,
       port strips and channel bands during global placement, the APB logic
       in the rows west of the macro row, which now starts 9 µm from the west
       edge
     - ``flow/config.mk``, ``flow/port_regions.tcl``, ``flow/macros.tcl``
   * - threshold swap with a guard band of 20 ps at 1.1 GHz and 22 ps at
       1.25 GHz
     - ``flow/config.mk``, ``flow/config_1250.mk``
   * - hand-off SPEF extracted as the sign-off extracts it, and the hand-off
       SDC written and read back in the sign-off's timer, with its setup and
       hold stated beside the sign-off's (equal in both grades and modes)
     - ``scripts/extract_spef.tcl``, ``scripts/handoff_sdc.tcl``,
       ``scripts/check_sdc.tcl``, ``scripts/icg_clock_arcs.py``, ``make views``
   * - path reports that count port delays from the sign-off's reference
       registers, compared with the sign-off by endpoint kind
     - ``make paths``, ``scripts/compare_signoff.py``
   * - hold buffers counted by the path they sit on
     - ``make hold-buffers``, ``scripts/hold_buffers.py``
   * - the README's figure table written from the run's reports
     - ``make readme-figures``, ``scripts/readme_figures.py``
   * - metal-only ECO stage, the ECO sign-off configuration of each grade and
       a trial patch for each
     - ``make eco``, ``flow/eco.tcl``, ``signoff/cdist_eco.toml``,
       ``signoff/cdist_1250_eco.toml``, ``eco/hold_channel_inputs.tcl``,
       ``eco/hold_worst_1250.tcl``

The integration notes give the figures of both grades and the ECO procedure.
Release 1.2 has these known limits of its own, besides those of release 1.0
below:

- The hand-off SDC states the slack at SS, where it names the sign-off's
  reference registers. At FF the sign-off picks them again, so hold at FF
  from the hand-off views can differ a little: timed at FF in the sign-off's
  timer, the 1.1 GHz hand-off SDC reads +13.71 ps of hold against the
  sign-off's +14.09 ps (run k1), and the 1.25 GHz one +14.39 ps, equal to it
  (run k3). Release 1.3 compares every corner in ``make views``.
- Worst hold at FF at 1.25 GHz (+14.4 ps, run k3) is a read address into a
  store macro, whose timing view is typical only.
- The ECO stage offers only the hold buffer pair as a patch command, so a
  functional change writes its own connections, and none was tried.
- Spare flops are on no scan chain, so a register built from one in an ECO is
  tested only by functional patterns.

Release 1.1
-----------

Release 1.1 adds the faster grade of the same block: the same RTL, ports and
die, closed at 1.25 GHz (800 ps) at the slow corner with every other target
of the 1.1 GHz design. Release 1.1 carries both grades, each built and
signed off from one clean checkout. The 1.1 GHz design keeps its RTL, floorplan
and routing, and now runs the threshold swap by slack after routing as the
faster grade does (run f6): 0.1 % LVT and 0.1 % SLVT of its logic cells, setup
+18.7 ps at SS, leakage 1.037 mW.

.. list-table::
   :header-rows: 1

   * - Added in 1.1
     - Where
   * - the grade's design description, constraints (the 1.1 GHz files with an
       800 ps period), sign-off configuration and the specification's limits
     - ``design_1250.json``, ``constraints/cdist_1250_*.sdc``,
       ``signoff/cdist_1250.toml``, ``signoff/cdist_1250.limits.toml``
   * - the grade's flow settings: macro pairs ordered by their channels' pins,
       placement regions that hold port registers and channels at their pins,
       hold and setup repair targets
     - ``flow/config_1250.mk``, ``flow/port_regions.tcl``,
       ``flow/port_regions_end.tcl``
   * - threshold voltage by slack after routing, in both grades
     - ``flow/vt_by_slack.tcl``, run from ``flow/pre_final_report.tcl``
   * - make targets for either grade (``make signoff-1250``), each grade in its
       own build folder
     - ``Makefile``
   * - setup paths by unit and port group at placement and global route, and
       the threshold mix with leakage and power
     - ``make paths-place``, ``make groute``, ``make vt-mix``
   * - hand-off views of the 1.25 GHz grade, with the same checks
     - ``make views-1250``, into ``build/cdist_1250/views``

The grades differ in clock, floorplan, hold margin and threshold mix; the
integration notes, section Grades, give the figures that a chip needs. The
1.25 GHz grade adds no known limit of its own: its hold margin covers a flat
run at the top, and the limits below hold for both grades.

Release 1.0
-----------

Release 1.0 is the signed-off Baku-CDIST block: the frozen RTL, closed in
ASAP7 on the yield-approved cell list at 1.1 GHz (909 ps) at the slow corner,
on the fixed 160.92 x 80.46 µm die. The release run built it from a clean
checkout with ``make signoff`` and then ran the sign-off command with its
release bars. The README names the run, the commit it built and its figures.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, top module ``cdist``, ``SKID_DEPTH`` 8
     - ``rtl/``
   * - testbench, reference model and protocol models
     - ``tb/``, ``model/``
   * - constraints of the functional and scan shift modes
     - ``constraints/``
   * - flow settings and scripts, floorplan, power grid, scan
     - ``flow/``
   * - library restriction script and cell-list check
     - ``scripts/restrict_lib.py``, ``scripts/check_cells.py``
   * - hand-off views: GDS, LEF, Liberty at SS, TT and FF, SPEF, scan-inserted
       netlist, SDC of each mode, scan chain file
     - ``make views``, into ``build/cdist/views``
   * - specification, integration notes, design review, verification
     - ``doc/``
   * - run records and the sign-off figures
     - ``runs/``

Every view is rebuilt from the committed files and the installed tools, and
none is committed. The integration notes say which view serves each step of
integration.

Known limits
~~~~~~~~~~~~

- The store macro ``fakeregfile_128x64`` has only a typical Liberty view and
  no layout. Timing through it carries a 10 % derate, its power is the typical
  view's, the IR drop assumes 4 mW a macro, and the GDS holds it as an empty
  cell. These figures are estimates until the real macro's views arrive.
- The scan shift simulation and the X check after reset run on the netlist
  with zero delay. Shift timing rests on the sign-off's shift mode.
- No automatic test pattern generation was run, so no fault coverage is
  given. The synchronizer flops, the macros and the logic that only a macro
  observes or controls are outside the chains.
- The DRC deck ran on 36 of the die's 153 windows, as every sign-off run
  does, and ASAP7 has no LVS deck: the sign-off traced the GDS's metal and
  vias to the cells' pins without extracting devices.
- The timing model leaves out on-chip variation, internal paths, the
  crossing exceptions and the resets, and carries no power data.
- The block's share of each channel's credit round trip is not measured.
- The protocol models (``make model``) run outside CI.
