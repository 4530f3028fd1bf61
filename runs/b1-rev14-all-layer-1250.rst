Revision 1.4 on every layer at 1.25 GHz
=======================================

In metal, revision 1.4 met its goals at 1.1 GHz (run e7) but missed setup at
1.25 GHz by 84.8 ps (run e8), because the push set's next value needs the
hub's late load enable and valid flag and has to cross the macro row on spare
buffers. Runs b1 to b5 build the faster grade again on every layer from
revision 1.4's RTL, as a block team respins a product whose metal fix missed.
The level is ``cdist_1250_rev14``: the RTL released at 1.1 GHz (both
revisions' patches applied to a copy), synthesized with the grade's
constraints and taken through the grade's whole flow into
``build/cdist_1250_rev14`` (``make final GRADE=1250 REV=14-all``). Its
settings file, ``flow/config_1250_rev14.mk``, includes the grade's and sets
only what differs, so no input of a released layout changed: both bases and
both revision 1.3 layouts still come out of make up to date.

Run b3 is the layout that is signed off and released as 1.5::

   signoff run signoff/cdist_1250_rev14.toml -j 8 --record
   PASS  frozen       7 of 7 items passed, 134 s
   PASS  slack        42 of 42 items passed, 427 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... synth_cells=27403 ... setup_slack_ns=0.033281 hold_slack_ns=0.010848 ...
   SIGNOFF PASS cdist_1250_rev14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` only wrote the level's rows into ``runs/signoff.csv`` on this
first run; the release run compares them. This sign-off ran the bench of
commit 3044793. Its mutant check listed a survivor in the hub's end bit (a
beat that waited at the hub taken for an end flit), which the revision's
bench now makes fail on purpose (commit 7b0f09e); the release run's sign-off
of the same layout lists only the merge's command-open survivor (96.7 % of
mutants caught, against 93.3 % here).

Synthesis and floorplan
-----------------------

Synthesis gave 27,403 cells (the sign-off's count), 188 more than the grade's
base (27,215) and the same as the metal-only layouts' reference netlist of
revision 1.4. Its area, with the macros at their LEF size, fills 56.17 % of
the fixed core; the die was sized at 55.95 % from the first synthesis at
1.1 GHz (``make check-floorplan GRADE=1250 REV=14-all``, which measures it
from this level's own synthesis). The die, the pins and their order, the
macro rows and the power grid are the grade's own, so the ``[frozen]`` table
holds the outline, the pins, their order, the ports and the M8, M9 and V8
layers against release 1.2's layout (run k3), and passes.

The 33 registers that revisions 1.3 and 1.4 add (``eco/rev14_registers.txt``:
``DIE_ENABLE``, the hub's push, skip, usable, dropped, cut and framing
registers and the merge's copy of the usable bits and its wait flag) are
ordinary scan flip-flops here. The eight core chains hold 1,163 or 1,164
flops each, and the floorplan check names all 33 on them
(``revision_registers``); it first fails on ``tests/cases/on_chain_bad.txt``,
which names a synchronizer stage. Only the 10 synchronizer flops and the 54
spare flops stay off the chains. The spare grid is the grade's: 702 spares and
54 tie cells in 54 clusters, 1.9 % of the 37,017 logic instances (2.0 % with
the ties), none in use.

Closure
-------

The goal is 22 ps of setup at SS, the grade's guard band, and the closure aims
at about 29 ps so that a later metal change of this layout has room. Run e7
lost 7.1 ps on a path that it did not touch, and run e8 took untouched base
paths from +33.9 to +14.2 ps. Setup repair therefore aims 30 ps over the
check (``SETUP_SLACK_MARGIN``, 20 in the grade) and the threshold swap keeps
low thresholds on every path under 30 ps (``CDIST_VT_SETUP_MARGIN``, 22 in the
grade).

Run b1 took the grade's settings with those two margins. Setup came out at
+30.6 ps, but hold at FF fell to +6.9 ps on the channel data inputs
(``ch0_rx_data[16]`` and four more under 10 ps). The tree clocks those
registers late, and the flow's hold repair, which keeps the setup margin, left
them short::

   repair_timing -setup_margin 30 -hold_margin 16 -repair_tns 100 -hold -verbose
       final |      94 |    3028 |            0 |    +3.1% |   7.898 |   0.000 | g_channel\[3\].u_channel.rx_data_q\[76\]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Run b2 asked the input ports for 8 ps more hold instead of 3
(``CDIST_PORT_HOLD_PS``). The repair stopped at the same setup limit, 2.9 ps
short of its target, and the sign-off read +8.7 ps. Run b3 let hold repair
after the tree keep 24 ps of setup instead of 30, in a post-tree script of the
level's own (``flow/rev14/post_cts.tcl``, the grade's steps with
``CDIST_HOLD_SETUP_MARGIN``). That repair reached its target everywhere
(16.0 ps by its estimate). The flow's hold repair after global route is not
part of that script and still keeps the 30 ps of ``SETUP_SLACK_MARGIN``, so
in run b3 it left the channel data inputs under its target again (section
Hold repair at global route). The sign-off gave +33.3 ps of setup and
+10.8 ps of hold. Runs b4 and b5 tried to buy more hold on top of that with a
larger port ask, and both came out worse.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings beyond the grade's
     - Setup at SS
     - Hold at FF
   * - b1
     - setup and threshold margins 30 ps
     - +30.6 ps
     - +6.9 ps
   * - b2
     - b1, port hold ask 8 ps
     - +33.1 ps
     - +8.7 ps
   * - b3
     - b1, hold repair after the tree keeps 24 ps of setup
     - +33.3 ps
     - +10.8 ps
   * - b4
     - b3, port hold ask 8 ps
     - +31.2 ps
     - +9.6 ps
   * - b5
     - b1, hold repair after the tree keeps 26 ps, port ask 6 ps
     - +29.7 ps
     - +4.2 ps

All figures are the sign-off's, from ``--only slack,electrical`` for b1, b2,
b4 and b5 and from the whole run for b3. The sign-off read the channel inputs
up to 10 ps below the flow's estimate, so a larger port ask bought nothing
that the sign-off could see. Every ``clk_core`` input counts from one
reference register in each layout, and those of b4 and b5 arrive 1.8 and
1.3 ps later than b3's, which gives hold rather than takes it. Both lost
their hold on the capture side, on channel 0 registers that the tree clocks
late and that kept less data delay than in b3 (section Hold of the channel
inputs). Run b3 was built again from the committed settings and gave the
same DEF byte for byte (SHA-256 ``2e82a65e...``).

Hold repair at global route
---------------------------

Each repair keeps a margin of setup that its hold buffers may not cut into.
In run b3 the setup repairs aim 30 ps over the check, hold repair after the
tree keeps 24 ps, and hold repair after global route keeps 30 ps, because
the flow runs it with the settings file's ``SETUP_SLACK_MARGIN`` and the
post-tree script's lower margin ends with that script. Both hold repairs aim
16 ps over the check. Their figures, by the flow's own estimate:

.. list-table::
   :header-rows: 1

   * - Hold repair of run b3
     - after the tree (``4_1_cts.log``)
     - after global route (``5_1_grt.log``)
   * - setup that it keeps
     - 24 ps
     - 30 ps
   * - endpoints under 16 ps at the start, worst
     - 1,801, -32.4 ps (``g_channel[3]``, ``rx_data_q[127]``)
     - 511, -3.7 ps (a store macro's read address)
   * - hold buffers inserted, cells resized
     - 3,030, 103
     - 690, 772
   * - worst at the end
     - +16.0 ps, target reached
     - +6.7 ps (``g_channel[1]``, ``rx_data_q[81]``), target missed
   * - endpoints under 16 ps at the last pass
     - 0
     - 4

The wire estimate at global route and the setup repair before it took 511
endpoints back under the target. The repair brought most of them to it, but
it stalled on the channel data inputs: the worst stayed at +4.0 ps
(``g_channel[0]``, ``rx_data_q[13]``) from its 9th pass to its 34th and
ended at +6.7 ps::

   repair_timing -setup_margin 30 -hold_margin 16 -repair_tns 100 -verbose
   [INFO RSZ-0046] Found 511 endpoints with hold violations.
           9 |     197 |     283 |            0 |    +0.3% |   4.042 |   0.000 | g_channel\[0\].u_channel.rx_data_q\[13\]$_DFF_P_/D
       final |     772 |     690 |            0 |    +0.7% |   6.703 |   0.000 | g_channel\[1\].u_channel.rx_data_q\[81\]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   29.004 |       -1.0 |      2 | g_channel\[0\].u_channel.rx_data_q\[17\]$_DFF_P_/D
   [INFO RSZ-0046] Found 4 endpoints with hold violations.

The log gives no reason for each endpoint, but the setup pass that follows
shows the limit. Two endpoints stood under the 30 ps that this repair keeps,
the worst a channel data register at 29.0 ps (``g_channel[0]``,
``rx_data_q[17]``), and the three hold passes after it found 24, 4 and 4
endpoints under the target and only resized cells, inserting no buffer. A
hold buffer on those paths would have cut their setup further under the
margin, which the repair does not allow, so it refused them. The sign-off
gave the channel inputs +10.8 ps of hold at FF and 34.3 ps or more of setup
at SS.

Setup repair sped some of these paths with low-threshold cells. On the 528
paths from the channel inputs of the routed layout, ``make hold-split``
finds 78 LVT and SLVT cells on 77 paths, 38 input buffers and 40 buffers
that repair put on the port nets, against a single LVT cell in run k3:

.. list-table::
   :header-rows: 1

   * - Run
     - Cells on the channel-input paths
     - LVT
     - SLVT
     - Paths with either
   * - k3
     - 1,843
     - 1
     - 0
     - 1
   * - b3
     - 1,833
     - 46
     - 32
     - 77

None of them sits on the five worst hold paths, which are RVT throughout
(section Hold of the channel inputs). Each of the 77 paths also carries two
to four hold buffers and keeps +17.2 ps or more, as ``ch0_rx_data[13]``,
whose SLVT input buffer comes with three hold buffers and +22.2 ps.

Against the grade's release layouts
-----------------------------------

Run k3 is release 1.2 of the grade (and, with metal only, 1.3); run e8 is
the metal-only revision 1.4 that missed. Sign-off figures of each run:

.. list-table::
   :header-rows: 1

   * - Figure
     - k3 (release 1.2)
     - e8 (metal only, 1.4)
     - b3 (every layer, 1.4)
   * - verdict
     - PASS
     - OPEN
     - PASS
   * - setup at SS, TT, FF
     - +24.6, +109.6, +151.0 ps
     - -84.8, +107.5, +150.1 ps
     - +33.3, +113.0, +151.5 ps
   * - hold at FF, at SS
     - +14.4, +39.8 ps
     - +14.4, +40.2 ps
     - +10.8, +36.9 ps
   * - scan shift setup at SS, hold at FF
     - +415.0, +14.4 ps
     - +170.2, +14.4 ps
     - +50.7, +10.8 ps
   * - synthesized cells, registers
     - 27,215, 9,363
     - 27,403, 9,396
     - 27,403, 9,396
   * - placed cells, standard cell area
     - 36,340, 6,163.9 um2
     - 36,340, 6,163.9 um2
     - 37,017, 6,235.5 um2
   * - utilization (core)
     - 68.2 %
     - 68.2 %
     - 68.8 %
   * - wire length, vias
     - 319,308 um, 365,493
     - 330,458 um, 372,175
     - 320,813 um, 367,457
   * - power on the workload, leakage
     - 58.6 mW, 1.04 mW
     - 58.5 mW, 1.04 mW
     - 58.8 mW, 1.04 mW
   * - static IR drop, worst rail
     - 0.97 %
     - 0.97 %
     - 0.98 %
   * - spares in use, left of 702
     - 0, 702
     - 326, 376
     - 0, 702
   * - ``clk_core`` skew, port skew, clock slew
     - 23.7, 11.3, 31.3 ps
     - 25.4, 11.6, 31.4 ps
     - 26.0, 12.1, 35.1 ps
   * - hold buffers (``make hold-buffers``)
     - 3,398 (289 um2)
     - as k3
     - 3,755 (314 um2)
   * - LVT and SLVT share (``make vt-mix``)
     - 2.0 %, 1.0 %
     - as k3
     - 2.1 %, 1.3 %

The project's clock report (``make report-final``) gives the mean
``clk_core`` insertion delay at the register clock pins. It stays within 2 ps
of run k3's at every corner, inside the 5 ps that the top may take without
timing the block again. ``clk_apb`` comes out 4.7 to 10.4 ps later, which the
integration notes give for the top to time again:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - k3 mean (skew)
     - b3 mean (skew)
     - change
   * - ``clk_core`` SS
     - 328.9 ps (21.0)
     - 327.6 ps (23.4)
     - -1.3 ps
   * - ``clk_core`` TT
     - 229.2 ps (21.2)
     - 230.0 ps (18.9)
     - +0.8 ps
   * - ``clk_core`` FF
     - 173.3 ps (21.4)
     - 175.0 ps (18.6)
     - +1.7 ps
   * - ``clk_apb`` SS, TT, FF
     - 122.8, 81.9, 59.3 ps
     - 133.2, 88.7, 64.0 ps
     - +10.4, +6.8, +4.7 ps

Worst paths and room for a metal change
---------------------------------------

Setup at SS, functional mode, from the sign-off's report::

   0.0333 u_regs.command_address[5]$_DFF_P_ u_regs.response_data[22]$_DFF_P_
   0.0343 ch2_rx_data[101] g_channel[2].u_channel.rx_data_q[101]$_DFF_P_
   0.0346 u_ingress.edge_data[79]$_DFF_P_ u_ingress.ready_q$_SDFF_PP0_
   0.0348 ch2_rx_data[104] g_channel[2].u_channel.rx_data_q[104]$_DFF_P_

The register read decode, the channel data inputs and the ingress ready are
within 1.5 ps of each other. The push set, which limited run e8, is no
longer near the top: the push and skip registers' inputs keep +85.4 ps, and
the paths that the skip register starts (the space test into the channels'
credit counters) +44.1 ps. The
layout keeps 11.3 ps over the 22 ps goal for a later metal change, 4.3 ps more
than the 29 ps that the closure aimed at. Hold is the tighter side: five
channel data inputs keep 10.8 to 12.3 ps at FF, 0.8 to 2.3 ps over the 10 ps
that the block owes its top (next section). In shift mode the worst setup
at SS is the APB request address into the register read data, a crossing
bounded by one core period, at +50.7 ps (+170.2 ps in e8; in k3 the worst
shift path was another, at +415.0 ps). It meets the goal, and we did not
trace it further.

Hold of the channel inputs
--------------------------

The hold-side input delay of every ``clk_core`` input is 0 ps, counted from
the clock of one register that the sign-off picks for the layout and corner,
so all port groups share it. ``make hold-split GRADE=1250 REV=14-all`` times
each layout in a timing run of its own with its own sign-off's FF parasitics
and effective SDC, and splits every path from a channel input into the
reference register's early clock arrival, the capturing register's clock
arrival and the data delay from the port to D. The slack is the reference
plus the data delay, less the capture arrival and the check (8 ps of
uncertainty and the library hold time). Runs b4 and b5 were added on the
command line (``HOLD_SPLIT``) from their trial folders. For every layout the
worst path equals the sign-off's within 0.03 ps, and the channel-input paths
of the sign-off's hold report agree in reference, capture and slack (k3's
report lists none, so there it is compared with the sign-off's slack table).

.. list-table::
   :header-rows: 1

   * - Run
     - Reference register at FF
     - Its early clock arrival
     - Worst channel-input hold
   * - k3
     - ``u_merge.g_queue[1].entry[34]``
     - 156.2 ps
     - +15.9 ps
   * - b3
     - ``u_regs.u_request_sync.q``
     - 158.2 ps
     - +10.8 ps
   * - b4
     - ``u_store.g_ring[3].stage_data[109]``
     - 160.0 ps
     - +9.6 ps
   * - b5
     - ``g_channel[1].u_channel.g_entry[1].data_q[65]``
     - 159.5 ps
     - +4.2 ps

The five worst channel-input paths of each layout at FF in functional mode,
in ps, as ``make hold-split`` writes them (the last column counts LVT and
SLVT cells among the data path's cells)::

   layout  port                ref capture   data  check  slack  low-Vt cells
   k3      ch0_rx_data[19]   156.2   180.1   55.7   15.9  +15.9  0 of 3
   k3      ch3_rx_data[67]   156.2   178.4   53.6   15.3  +16.1  0 of 2
   k3      ch3_rx_data[64]   156.2   178.0   54.6   15.5  +17.3  0 of 2
   k3      ch1_rx_kind[0]    156.2   181.9   58.5   14.9  +17.8  0 of 3
   k3      ch0_rx_data[64]   156.2   179.6   57.5   15.7  +18.5  0 of 3
   b3      ch3_rx_data[64]   158.2   183.7   51.3   15.0  +10.8  0 of 1
   b3      ch0_rx_data[4]    158.2   191.1   59.9   16.1  +11.0  0 of 3
   b3      ch0_rx_data[71]   158.2   184.9   53.9   15.7  +11.5  0 of 2
   b3      ch0_rx_data[60]   158.2   184.9   54.6   16.0  +11.9  0 of 3
   b3      ch0_rx_data[21]   158.2   189.2   58.8   15.5  +12.3  0 of 3
   b4      ch0_rx_data[14]   160.0   192.2   57.6   15.8   +9.6  0 of 3
   b4      ch0_rx_data[5]    160.0   192.9   58.5   16.0   +9.7  0 of 3
   b4      ch0_rx_data[1]    160.0   192.9   58.7   16.0   +9.8  0 of 3
   b4      ch0_rx_data[56]   160.0   185.9   51.6   14.8  +10.9  0 of 2
   b4      ch0_rx_data[22]   160.0   192.7   59.6   16.0  +10.9  0 of 3
   b5      ch0_rx_data[13]   159.5   191.8   51.6   15.0   +4.2  0 of 2
   b5      ch0_rx_data[11]   159.5   191.7   52.1   15.1   +4.8  0 of 2
   b5      ch0_rx_data[27]   159.5   192.0   58.1   15.8   +9.7  0 of 3
   b5      ch0_rx_data[0]    159.5   198.1   64.3   15.5  +10.2  0 of 3
   b5      ch3_rx_data[49]   159.5   188.9   55.4   15.0  +11.0  0 of 3

The reference explains none of the loss. It moved by 2.0 ps from k3 to b3,
and by 1.8 and 1.3 ps more in b4 and b5, each time later, which launches the
port data later and adds hold. The 6.6 ps between b3 and b5 lie on the
capture side. b5's worst path, ``ch0_rx_data[13]``, has the same data delay
as b3's worst (51.6 against 51.3 ps) and a reference 1.2 ps later, but its
capture clock comes 8.2 ps later. The same port in b3 keeps +22.2 ps, with
its register clocked at 189.2 ps behind an SLVT input buffer and three hold
buffers (68.6 ps), where b5 has an RVT input buffer and one hold buffer. In b4
the worst port, ``ch0_rx_data[14]``, is captured 2.5 ps later than in b3 with
5.0 ps less data delay.

Against k3, the new tree clocks the input registers of channels 0 and 3
later (a mean of 185.3 and 185.1 ps in b3, up to 195.6 ps, against 182.7 and
178.0 ps, over all 132 paths of each channel in the make's per-layout
tables), while the reference arrives only 2.0 ps later. The data delay
must cover the capture clock's lead over the reference, 25 to 33 ps on b3's
five worst paths against 22 to 26 ps on k3's, and the paths that kept a
short data path set the hold: b3's worst, ``ch3_rx_data[64]``, has its input
buffer alone (51.3 ps), where k3 adds a hold buffer (54.6 ps). None of the 20
paths holds an LVT or SLVT cell.

So the 0.8 ps that b3 keeps over the goal is used by a later capture clock
at these registers, an earlier clock at the reference register, or a faster
input path (a larger or lower-threshold input buffer, a hold buffer taken
out). Wire added on their input nets adds data delay and so adds hold, at
the cost of setup, of which the channel inputs keep 34.3 ps or more at SS.

Checks on the layout
--------------------

- ``make check-cells``: 0 off-list instances, SLVT 464 of 37,017 (1.3 %).
- ``make check-floorplan`` on the routed layout: 31 passed, 0 failed, with
  ``revision_registers`` and ``scan_balance`` (1,163 to 1,164 flops); it first
  failed on ``tests/cases/on_chain_bad.txt``.
- ``make scan-sim``: all nine chains shift, 1,163 or 1,164 core flops and 76
  APB flops; it first failed on ``tests/cases/scan_cut.v``.
- ``make xcheck``: no control output unknown after reset, RTL and routed
  netlist; it first failed on ``tests/cases/xcheck_unreset.sv``.
- ``make views``: GDS, netlist, LEF, Liberty at SS, TT and FF, the SPEF equal
  to the sign-off's extraction, a hand-off SDC for each mode and corner, each
  read back alone and against the sign-off at its corner, and the scan chain
  file; every check first failed on its bad input.
- ``make scan-decode`` and rule 5 of revision 1.4 belong to layouts whose
  revision registers sit on spares. This layout has none in use, so its scan
  is judged by the chain check and the scan shift simulation.

Layout picture: ``doc/images/cdist_1250_rev14_layout.png`` (by unit) and
``cdist_1250_rev14_routed.png`` (``make picture GRADE=1250 REV=14-all``).

Not met or not run
------------------

- Hold at FF keeps 0.8 ps over its goal. Three further attempts at more hold
  (b2, b4, b5) did not get past the setup limit of the late-clocked channel
  inputs, and b4 and b5 left late-clocked channel 0 registers with less data
  delay than b3. Their reference registers, 1.8 and 1.3 ps later than b3's,
  gave hold rather than took it.
- The flow's hold estimate on the channel inputs read up to 10 ps above the
  sign-off in these runs; it was not brought closer.
- ``make paths`` and ``make eco-paths`` were not run on this layout. ``make
  hold-split`` was, on this layout, k3, b4 and b5, at FF in functional mode
  only.
- No ECO was made on it. Its room for one is the figure above, not a trial.
