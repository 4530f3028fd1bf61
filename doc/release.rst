Baku-CDIST releases
===================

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
  (run k3). No own check compares the FF figures.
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
