Compact derivative: first synthesis and first full pass
======================================================

The compact derivative is revision 1.4's function at ``SKID_DEPTH`` 4, at
1.1 GHz, on a die sized from its own first synthesis. Level ``cdist_compact``
builds with ``make compact-final`` (``make final REV=compact``) into
``build/cdist_compact``. Its RTL is revision 1.4's copy with
``eco/compact.patch`` applied after both revision patches, which sets the
default depth of ``cdist`` and the bench's FIFO depth to 4 and nothing else.
Its settings file, ``flow/config_compact.mk``, includes the 1.1 GHz grade's
and adds the outline file and the derivative's own power-grid and spare-grid
scripts (``flow/compact/``), so no input of a released layout changed.

Run c1 was the first placement. Run c2 is the first full pass, taken to GDS
and through a whole sign-off. Its first sign-off failed only ``record``, which
has no row to compare before a run writes one. The second ran on commit b383a7a
with ``--record`` and passed whole. That commit changed only the
verification notes. The bench it ran is the one with the set-before-abort
fix, which came in commit f57d035::

   signoff run signoff/cdist_compact.toml -j 8 --record
   PASS  slack        42 of 42 items passed, 323 s
   PASS  gatesim      24 of 24 items passed, 678 s
   PASS  ir           2 of 2 items passed, 695 s
   PASS  mutants      2 of 2 items passed, 762 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=23598 die_area_um2=11431 ... setup_slack_ns=0.029663 hold_slack_ns=0.014715 ...
   SIGNOFF PASS cdist_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed on the first pass, so ``tb/pending`` holds no row for the
derivative. The layout is built from commit e9fadcb's files; later commits
changed no input of it, and ``make compact-final`` reports every stage up to
date.

First synthesis and the outline
-------------------------------

``make compact-synth`` synthesizes the derivative's RTL with the 1.1 GHz
constraints. Against the released depth-8 synthesis (run k1's netlist) and
revision 1.4's synthesis at 1.1 GHz (the reference of run e7):

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Registers
     - Area (um2)
     - Estimated clock miss
   * - k1, depth 8, revision 1.2
     - 27,142 (27,134 by the sign-off)
     - 9,363
     - 6,874.5
     - 1 ps
   * - e7 reference, depth 8, revision 1.4
     - 27,305 (27,297)
     - 9,396
     - 6,892.8
     - 2 ps
   * - c2, depth 4, revision 1.4
     - 23,606 (23,598)
     - 7,304
     - 6,075.7
     - 2 ps

The area is the synthesis report's total with the macros at their Liberty
area. Four FIFO entries a channel fewer take 2,092 registers out, 2,080 of
them the entries' 130 bits.

``scripts/outline.py`` sizes the 2:1 die at 56 % from this synthesis
(3,874.2 um2 of standard cells and 2,247.2 um2 of macros at their LEF size),
with the released core margin of 1.08 um and the 0.27 um row grid, and wrote
``flow/outline_compact.mk``:

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Core area (um2)
     - Starting utilization
   * - released grades (k1)
     - 160.92 x 80.46
     - 12,947.62
     - 158.76 x 78.30
     - 12,430.91
     - 55.95 %
   * - compact (c2)
     - 151.20 x 75.60
     - 11,430.72
     - 149.04 x 73.44
     - 10,945.50
     - 55.93 %

The die is 11.7 % smaller than the released one. The floorplan check
(``make compact-check-floorplan``) checks the die against this outline file
(``die_outline``, which fails on the released outline), its 2:1 aspect, and
the starting utilization of this synthesis on this outline (55.93 %, within
0.5 % of 56 %). The outline stays fixed from here on.

Floorplan
---------

The floorplan follows the released one. The pin plan, the port regions, the
macro row and the scan stitching are the released scripts, which take the
die's size from the database. The macro row keeps its released place (9 um
from the west edge, four pairs in ring order 3, 1, 0, 2, 11 um pair
channels), because the first placement filled each region as run k1 did:

.. list-table:: Cell fill by region at placement (``scripts/region_fill.py``)
   :header-rows: 1

   * - Region
     - k1 width x height (um)
     - k1 fill
     - c2 width x height (um)
     - c2 fill
   * - west of the row
     - 7.9 x 78.3
     - 49.9 %
     - 7.9 x 73.4
     - 47.2 %
   * - band above the row
     - 115.3 x 22.3
     - 65.3 %
     - 115.3 x 19.9
     - 67.5 %
   * - band below the row
     - 115.3 x 22.4
     - 66.2 %
     - 115.3 x 20.0
     - 66.7 %
   * - east of the row
     - 35.5 x 78.3
     - 73.2 %
     - 25.8 x 73.4
     - 73.0 %
   * - pair channels
     - 115.3 x 33.6
     - 3.8 %
     - 115.3 x 33.6
     - 3.8 %
   * - core
     - 158.8 x 78.3
     - 56.9 %
     - 149.0 x 73.4
     - 55.2 %

The bands above and below the row lose 2.4 um of height each, and the
channels' logic loses half its FIFO entries, so the bands fill as before.
The east side loses 9.7 um of width with the store's write side, the hub and
the registers, and fills as before too. After routing the same regions read
72.7 %, 72.5 % and 77.4 % (k1: 70.6 %, 70.3 % and 76.6 %).

The power grid is the released one (``flow/compact/pdn.tcl``) with the M9
straps pitched again for the narrower core: fourteen VDD and VSS pairs at
10.8 um, 1.92 um in from both core edges, joined to the M6 straps by via
stacks as released. M8 carries no straps. The sign-off's ``grid`` check finds
no unconnected cell or macro pin, and static IR drop at 4 mW per macro is
0.92 % (6.47 mV), against 0.92 % in run k1.

The spare grid (``flow/compact/spares.tcl``) keeps the released cluster but
a pitch of its own. At the released 13 x 11 um pitch, about 50 clusters would
fit, over 2 % of the logic. Run c1 tried 15 x 12 um and got 26 clusters,
338 cells, 1.1 %. Run c2 uses 15 x 11 um: 43 clusters of 13 cells, 559 spares
and 43 tie cells, 1.7 % of the 32,130 logic instances (1.9 % with the ties),
none in use. Run k1 has 702 spares in 54 clusters, 1.9 %.

The 33 registers of revisions 1.3 and 1.4 are ordinary scan flip-flops on the
eight core chains, which hold 902 or 903 flops each. The floorplan check
names all 33 on the chains and passes with 32 of 32 items.

First placement and global route
--------------------------------

Placed timing at SS (``make compact-timing-place``, with the scan flops, the
clock gates, 5 % OCV and the setup uncertainty, ideal clock) is +2.6 ps,
against +27.1 ps for run k1 with the same script. The path is the merge's
read-out time-out compare (``timeout_count`` to ``timeout_hit``), a chain of
fourteen AND-OR gates, nearly all RVT, that repair later shortens; no path misses, well
inside 5 % of the period.

Global routing after the clock tree uses a third of each layer as run k1
did, and overflows far less:

.. list-table:: Global route, final congestion report
   :header-rows: 1

   * - Layer
     - k1 usage
     - k1 overflow
     - c2 usage
     - c2 overflow
   * - M2
     - 28.1 %
     - 156
     - 28.1 %
     - 6
   * - M3
     - 29.4 %
     - 0
     - 30.1 %
     - 0
   * - M4
     - 48.4 %
     - 222
     - 48.5 %
     - 19
   * - M5
     - 21.7 %
     - 1
     - 23.0 %
     - 0
   * - M6
     - 54.6 %
     - 360
     - 52.9 %
     - 18
   * - M7
     - 23.0 %
     - 0
     - 25.0 %
     - 0
   * - total
     - 33.2 %
     - 739
     - 33.7 %
     - 43

The tightest area is at the same place in both, just below the pin edge of
the first pair's low-half macro, at 101 % of what detailed routing can fill in c2
(111 % in k1). Setup at global route was +25.4 ps by the flow's estimate
(merge to merge), so detailed routing started with no overflow to speak of
and timing met.

First full pass
---------------

Scan insertion, the clock tree, repair, routing and the GDS ran in one make
call at 8 threads. Repair aims 10 ps over the setup check after the tree and
at global route alike, and hold repair at both stages keeps those 10 ps,
since both read the one ``SETUP_SLACK_MARGIN``. The threshold swap keeps low
thresholds on paths under 27 ps, the closure's aim.

.. list-table:: Sign-off figures, setup at SS and hold at FF
   :header-rows: 1

   * - Figure
     - k1
     - e7
     - c2
   * - setup, func (ps)
     - +26.5
     - +20.4
     - +29.7
   * - hold, func (ps)
     - +14.1
     - +14.3
     - +14.7
   * - setup, shift (ps)
     - +430.6
     - +229.3
     - +137.0
   * - hold, shift (ps)
     - +14.1
     - +14.3
     - +14.7
   * - logic instances
     - 36,042
     - 36,042
     - 32,130
   * - cell area (um2)
     - 6,133.4
     - 6,133.4
     - 5,144.1
   * - utilization (sign-off)
     - 68.0 %
     - 68.0 %
     - 68.1 %
   * - wire length (um)
     - 306,834
     - 317,489
     - 270,302
   * - power, TT (mW)
     - 56.09
     - 56.02
     - 55.20
   * - leakage (mW)
     - 1.038
     - 1.038
     - 1.037
   * - static IR drop
     - 0.92 %
     - 0.92 %
     - 0.92 %
   * - hold buffers
     - 3,112 (264.2 um2)
     - as k1
     - 3,390 (297.5 um2)
   * - SLVT, LVT share
     - 0.2 %, 0.4 %
     - 0.2 %, 0.4 %
     - 0.2 %, 0.7 %

Of the power, 39.4 mW is the eight macros in every layout. The derivative
has 3,900 fewer logic instances and 12 % less wire, for 0.9 mW less.

``clk_core`` insertion delay and skew at the flops, by ``make
compact-report-final``:

.. list-table::
   :header-rows: 1

   * - Corner
     - k1 mean (ps)
     - k1 skew (ps)
     - c2 mean (ps)
     - c2 skew (ps)
   * - SS
     - 304.3
     - 22.7
     - 308.5
     - 18.8
   * - TT
     - 212.2
     - 15.6
     - 216.7
     - 15.8
   * - FF
     - 160.6
     - 14.5
     - 164.7
     - 16.4

The macros are clocked within 0.1 ps of the flops' mean at FF and 2.7 ps at
SS. ``clk_apb`` reaches its 82 flops at 136.6 ps (SS), 3.7 ps after k1.

Hold buffers are 278 more than k1's. Input ports take 1,702 (k1: 1,443) and
the macro inputs 1,016 (803), while the scan hops take 553 (656) and
functional paths 145 (236) (``make compact-hold-buffers``).

The own checks on the routed layout all pass: ``make compact-check-cells``
(0 off-list instances, 77 SLVT, 0.2 %), the floorplan and scan check (32 of
32), ``make compact-scan-sim`` (SCAN PASS through all nine chains), ``make
compact-xcheck`` (XCHECK PASS on the RTL and the routed netlist), ``make
compact-vt-mix`` and ``make compact-paths`` (each endpoint kind within 0.2 ps
of the sign-off).

Worst paths and the room for a later change
-------------------------------------------

.. list-table:: Setup at SS, func (``make compact-paths``)
   :header-rows: 1

   * - From
     - To
     - Slack (ps)
   * - store ``g_ring[2].first_kind[0]``
     - store ``g_ring[3].read_pointer[6]``
     - +29.7
   * - store ``g_ring[2].first_kind[0]``
     - store ``g_ring[1].credit_pulse``
     - +32.8
   * - ch1 ``frame_addr_q[0]``
     - ch1 ``frame_addr_q[22]``
     - +33.4
   * - merge ``active_mask[0]``
     - store ``g_ring[0].credit_pulse``
     - +35.7
   * - merge ``timeout_count[1]``
     - merge ``timeout_hit``
     - +36.5
   * - ingress ``edge_data[6]``
     - ingress ``ready_q``
     - +37.2

The worst path runs from ring 2's read state, in the east pair, to ring 3's
read pointer, in the west pair, through 18 cells of the store's read
schedule. Its capture register sits on a leaf that the tree reaches 43.5 ps
before the launch register's, of which 14.5 ps come back as reconvergence
pessimism, so the skew across the row costs it about 29 ps. The next paths
are the store's credit pulses across the rings, a channel's frame address
increment and the merge's time-out compare, all within 8 ps.

The closure aims at about 27 ps of setup, and this pass is 2.7 ps over that
aim, 9.7 ps over the 20 ps goal. The room for a later metal change is
therefore 9.7 ps, limited by the store's paths across the macro row; run e7
lost 7.1 ps on a path that it did not touch. Hold at FF has 4.7 ps over its
10 ps goal, on a macro write-data input and the ingress scan hops. Shift
setup is +137.0 ps, on the APB request address into the register read data
(one core period, as in run b3).

Released layouts
----------------

No input of a released layout changed, except a comment in run b3's settings
file. After it, ``make final GRADE=1250 REV=14-all`` built b3 again and the
DEF came out byte for byte (SHA-256 2e82a65e...); ``make final`` and ``make
final-1250`` report every stage of k1 and k3 up to date, and ``make eco``
rebuilt e3, e4 and e7 byte for byte (8048df21..., 05a02ed1... and
f1da9195...). k1 and k3 were not rebuilt then, so their hashes above were
those of the release 1.5 run and not a new comparison. The release run of 1.6
rebuilt all of them, c2 included, from a clean checkout and compared the
full SHA-256 of each DEF and GDS (``runs/v1.6-release.rst``).

What was not run
----------------

No views were written for this layout in this pass, and the outline was not
yet a goal in the limits; release 1.6 added both (``runs/v1.6-release.rst``).
The protocol models were not run at depth 4 (verification plan, section
Models at depth 4).
