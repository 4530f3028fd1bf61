Hold buffers by cause
=====================

The release 1.1 layouts (runs f6 and h2, released as v1.1) carry 5,966 hold
buffers at 1.1 GHz and 10,733 at 1.25 GHz. ``scripts/hold_buffers.py`` puts
most of them on scan hops (3,717 and 8,099), where 3,497 and 6,991 of the
9,344 hops have at least one. Runs j1 and j2 tested three causes of that
count together with the other layout changes of release 1.2 (spare cells, the
port-at-pin floorplan in both grades, the APB logic at its pins and the
threshold swap's guard band), in both grades.

Causes
------

The scan chains were stitched by location before the clock tree was built, so
most hops joined flops on different clock leaves and took the skew between
them. A hop inside one leaf needs no buffer. The first path of the 1.25 GHz
sign-off's hold report at FF is such a hop, with both flops on
``clkbuf_leaf_2__09915_``::

   Startpoint: u_apb.request_address[1]$_DFF_P_
   Endpoint: u_apb.request_address[5]$_DFF_P_
                       0.0067    0.0001    0.1028 ^ u_apb.request_address[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.3213    0.0166    0.0350    0.1378 v u_apb.request_address[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                       0.0167    0.0001    0.1379 v u_apb.request_address[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                           0.0230   slack (MET)

Hold repair then had one target for every endpoint class. At 1.25 GHz it was
25 ps, above the 23 ps that a hop in one leaf keeps, so nearly every hop got a
buffer whatever its order.

The flow's hold estimate did not land where the sign-off reads it. At
1.25 GHz the 25 ps target ended at +11.8 ps on an input port
(``ch0_rx_data[15]``), where the 20 ps setup margin limits how much delay hold
repair may add. At 1.1 GHz registers and scan hops came out about 4 ps under
the 10 ps target (+5.8 ps).

Fix
---

* ``flow/scan_reorder.tcl`` stitches the chains again after the clock tree,
  grouped by the leaf net on each clock pin. The chains keep their lengths and
  ports.
* ``HOLD_SLACK_MARGIN`` is 16 ps in ``flow/config.mk``, which the 1.25 GHz
  grade inherits, so that only hops between leaves need a buffer.
* Input ports ask for 10 ps more at 1.25 GHz (``CDIST_PORT_HOLD_PS`` in
  ``flow/config_1250.mk``). ``constraints/cdist_func.sdc`` reads it only when
  the flow runs it, so the sign-off and hand-off constraints are unchanged.

Runs
----

j1 and j2 built both grades with these settings and then ran ``signoff run
signoff/cdist.toml --only slack,electrical`` (and the same for
``signoff/cdist_1250.toml``) into ``build/signoff/j1_1100``, ``j1_1250``,
``j2_1100`` and ``j2_1250``. The flow logs of the two runs are the same up to
global placement. They differ in the spare grid, which ``flow/spares.tcl``
places right after it::

   j1  spares: 28 clusters of 13 cells on a 10 x 6 grid (15.9 x 13.1 um), 364 cells and 28 tie cells
   j2  spares: 54 clusters of 13 cells on a 12 x 7 grid (13.2 x 11.2 um), 702 cells and 54 tie cells

Every sign-off subset passed. The lines of j2::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   figures: period_ns=0.909 setup_slack_ns=0.026504 hold_slack_ns=0.014086
   SIGNOFF PARTIAL cdist (not signed off): 2 passed; not run: ...

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   figures: period_ns=0.8 setup_slack_ns=0.019528 hold_slack_ns=0.014715
   SIGNOFF PARTIAL cdist_1250 (not signed off): 2 passed; not run: ...

j2 kept the denser grid, which the spare cells were sized for (no cell more
than about 9 um from a cluster outside the macro row), at a cost of 1.2 ps of
setup at 1.1 GHz and 4.0 ps at 1.25 GHz against j1. Its layouts are byte
for byte those of runs k1 and k2, the whole sign-offs of release 1.2, so the
after figures below come from k1 and k2 where the subset has none.

.. list-table:: Slack at the sign-off
   :header-rows: 1

   * - Figure
     - v1.1
     - j1
     - j2
   * - 1.1 GHz, setup at SS
     - +18.7 ps
     - +27.7 ps
     - +26.5 ps
   * - 1.1 GHz, hold at FF
     - +5.8 ps
     - +11.1 ps
     - +14.1 ps
   * - 1.1 GHz, worst hold endpoint
     - ``g_entry[7].data_q[14]/SI``, scan hop
     - ``ch1_rx_kind[0]``, input
     - ``ch3_rx_data[47]``, input
   * - 1.25 GHz, setup at SS
     - +14.4 ps
     - +23.5 ps
     - +19.5 ps
   * - 1.25 GHz, hold at FF
     - +11.8 ps
     - +13.8 ps
     - +14.7 ps
   * - 1.25 GHz, worst hold endpoint
     - ``ch0_rx_data[15]``, input
     - ``g_entry[0].data_q[106]/SI``, scan hop
     - ``tx_data_q[102]/SI``, scan hop

Hold buffers
------------

The counts are those of ``scripts/hold_buffers.py`` on each routed netlist
(``make hold-buffers`` and ``make hold-buffers-1250``), and for j1 at 1.1 GHz
of the same script on the netlist kept from that run. A buffer that sits on
two classes of path is counted in both, so the classes add up to more than the
distinct total.

.. list-table:: Hold buffers at 1.1 GHz
   :header-rows: 1

   * - Class
     - v1.1 (f6)
     - j1
     - j2, k1
   * - scan hop
     - 3,717
     - 647
     - 656
   * - input port
     - 1,568
     - 1,545
     - 1,443
   * - macro
     - 671
     - 923
     - 803
   * - functional
     - 43
     - 107
     - 236
   * - distinct
     - 5,966
     - 3,192
     - 3,112
   * - area
     - 480.0 um2
     - 277.7 um2
     - 264.2 um2
   * - scan hops with a buffer
     - 3,497 of 9,344
     - 631
     - 633

.. list-table:: Hold buffers at 1.25 GHz
   :header-rows: 1

   * - Class
     - v1.1 (h2)
     - j2, k2
     - k3
   * - scan hop
     - 8,099
     - 655
     - 649
   * - input port
     - 1,861
     - 1,993
     - 1,634
   * - output port
     - 4
     - 48
     - 17
   * - macro
     - 993
     - 789
     - 802
   * - functional
     - 451
     - 334
     - 309
   * - distinct
     - 10,733
     - 3,808
     - 3,398
   * - area
     - 901.3 um2
     - 318.1 um2
     - 289.2 um2
   * - scan hops with a buffer
     - 6,991 of 9,344
     - 641
     - 639

The chain order takes about 3,000 buffers off the scan hops at 1.1 GHz and
7,400 at 1.25 GHz. At 1.1 GHz the target rose from 10 to 16 ps, so register
and macro paths that kept between 10 and 16 ps now get a buffer (functional
43 to 236, macro 671 to 803). At 1.25 GHz the input ports aim 26 ps instead of
25 ps and took 132 more buffers. j1 at 1.25 GHz left 3,709 hold buffers by the
flow's own count (71, 3,264 and 374 at the three repair steps).

Power and hold
--------------

Power is that of the whole sign-offs (k1, k2, k3) on the bench's workload at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz, v1.1
     - 1.1 GHz, k1
     - 1.25 GHz, v1.1
     - 1.25 GHz, k2
     - 1.25 GHz, k3
   * - standard-cell area (sign-off)
     - 6,257.5 um2
     - 6,133.4 um2
     - 6,703.3 um2
     - 6,199.9 um2
     - 6,163.9 um2
   * - total power
     - 55.61 mW
     - 56.09 mW
     - 58.83 mW
     - 58.77 mW
     - 58.61 mW
   * - leakage
     - 1.037 mW
     - 1.038 mW
     - 1.040 mW
     - 1.041 mW
     - 1.040 mW
   * - clock power
     - 2.67 mW
     - 2.91 mW
     - 2.90 mW
     - 2.95 mW
     - 2.95 mW
   * - hold buffer area
     - 480.0 um2
     - 264.2 um2
     - 901.3 um2
     - 318.1 um2
     - 289.2 um2
   * - worst hold at FF
     - +5.8 ps
     - +14.1 ps
     - +11.8 ps
     - +14.7 ps
     - +14.4 ps

Total power hardly follows the buffer count. It fell 0.06 mW at 1.25 GHz for
6,925 fewer buffers and rose 0.48 mW at 1.1 GHz for 2,854 fewer, half of it
clock power, so other changes of the release weigh more than the buffers.
Leakage is nearly all in the macros in both grades. Hold at FF now keeps 14
to 15 ps in both grades, so 8 to 9 ps stand after the 4 to 6 ps that a flat
run at the top can lose.

Floorplan
---------

The 1.1 GHz grade now takes the floorplan of the faster grade (ring order
3 1 0 2, port strips and channel bands). The APB logic gets a region in the
rows west of the macro row, beside its pins, and the macro row now starts 9 um
from the west edge so that those rows hold it. ``flow/port_regions.tcl``
reports the region during global placement::

   1.1 GHz   port_regions: port_apb       (  1.08 30.64) to (  5.99 49.39) um, cells   43.5 um2 in   88.1 um2 of free rows (49 %)
   1.25 GHz  port_regions: port_apb       (  1.08 30.64) to (  5.99 49.12) um, cells   43.4 um2 in   86.8 um2 of free rows (50 %)

The ``clk_apb`` tree now serves flops gathered at the west edge near its pin.
Insertion delay at SS, the mean over the 82 flops in the final report (the
integration notes, section Grades, give the before figures):

.. list-table::
   :header-rows: 1

   * - Grade
     - v1.1
     - j2, k1 and k2
   * - 1.1 GHz
     - 142.3 ps
     - 132.9 ps
   * - 1.25 GHz
     - 222.1 ps
     - 122.1 ps

The APB-to-register-file crossing now spans the die, from the APB region at
the west edge to the register file east of the macro row. In shift mode, where
this crossing is bounded by one core period, it became the worst setup path
of the mode in both grades (it was the register file's ``response_error``
into ``pslverr_q``)::

   grade     run   endpoint                  slack   bound
   1.1 GHz   v1.1  u_apb.pslverr_q           671.7   909
   1.1 GHz   j1    u_regs.command_data[7]    466.7   909
   1.1 GHz   j2    u_regs.command_data[1]    430.6   909
   1.25 GHz  v1.1  u_apb.pslverr_q           538.4   800
   1.25 GHz  j1    u_regs.command_data[16]   408.9   800
   1.25 GHz  j2    u_regs.command_data[16]   414.0   800

In j2 the data arrives at 413 ps at 1.1 GHz and 339 ps at 1.25 GHz (the
flop and three inverters), well inside the bound but no longer short.

Port hold ask at 1.25 GHz
-------------------------

Run k2 (the j2 layout at 1.25 GHz) kept +19.5 ps of setup at SS, 2.5 ps under
the 22 ps threshold guard band of the grade. Its ten worst setup endpoints
were all channel input registers, behind three BUFx4 hold buffers each, which
the flow's 26 ps port target (16 ps and the 10 ps ask) had put there, while the
ports read 21.0 ps of hold at FF. Runs j3 to j6 built the 1.25 GHz grade with
smaller asks (``CDIST_PORT_HOLD_PS`` in ``flow/config_1250.mk``), each from
the same netlist and settings otherwise, and ran ``signoff run
signoff/cdist_1250.toml --only slack,electrical`` into a folder of its own.
Every subset passed both checks:

.. list-table::
   :header-rows: 1

   * - Run
     - Port ask
     - Setup at SS
     - Hold at FF
   * - k2
     - 10 ps
     - +19.5 ps
     - +14.7 ps
   * - j3
     - 4 ps
     - +19.1 ps
     - +15.2 ps
   * - j4
     - 0 ps
     - +24.5 ps
     - +7.3 ps
   * - j5
     - 2 ps
     - +26.0 ps
     - +10.2 ps
   * - j6
     - 3 ps
     - +24.6 ps
     - +14.4 ps

Setup does not follow the ask in order: j3, at 4 ps, read less than k2. Each
ask changes the placement from the first timing-driven step on, so the worst
path moves with it. Hold falls under the 10 ps that the grade keeps without an
ask (j4) and only just holds it at 2 ps (j5). The ask of 3 ps (j6) is the one
run that keeps both the 22 ps guard band and 10 ps of hold, and became the
grade's setting; run k3 is the whole sign-off of its layout. Only the verdicts
and figures above were kept from j3 to j6: their report folders were not
kept, so their worst endpoints are not given here.

Open and unchecked
------------------

* j1 and j2 ran only slack and electrical. Power, clocks, IR drop and the
  rest come from the whole runs k1 and k2 on the j2 layouts.
* No netlist of j1 at 1.25 GHz was kept, so its hold buffers have no classes.
  The final reports and SPEF kept with the j1 netlist at 1.1 GHz are the
  release 1.1 files (same checksums), so no clock figure of j1 is given.
* The flow of j1 at 1.25 GHz ended repair after global route with "Unable to
  repair all setup violations" by its own estimate. Its sign-off read
  +23.5 ps.
* Worst hold stays under the 16 ps target at the sign-off in both grades
  (14.1 and 14.7 ps), so the flow's estimate still reads 1 to 2 ps high on
  registers, scan hops and the 1.1 GHz input ports. At 1.25 GHz the input
  ports, aimed at 26 ps, read 21.0 ps.
* The clock trees changed more than the spare grid explains. At 1.25 GHz j1
  had 451 leaves and j2 355 (454 and 450 at 1.1 GHz). Power at 1.1 GHz rose
  0.48 mW (clock power 0.24 mW of it) though the hold buffers nearly halved.
  Neither was traced.
