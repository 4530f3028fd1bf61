Baku-CDIST releases
===================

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
