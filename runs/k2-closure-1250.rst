Release 1.2 layout at 1.25 GHz
==============================

Run k2 was the whole sign-off of the first release 1.2 layout of the 1.25 GHz
grade. Its setup stayed under the grade's 22 ps guard band (section Open), and
run k3, with the input ports' hold ask lowered from 10 to 3 ps, replaced it
(``k3-closure-1250.rst``).
It built the tree of commit 05bdec4 with ``make final-1250 views-1250
report-final-1250 check-cells-1250 check-floorplan-1250 scan-sim-1250
xcheck-1250`` (every own check first failing on its bad input, then passing)
and ran ``signoff run signoff/cdist_1250.toml -j 8 --record`` (12.0 min)::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS cdist_1250: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The layout is byte for byte that of run j2. Against release 1.1 (the layout
of run h2) it has spare cells, scan chains ordered by clock leaf after the
tree, a hold target of 16 ps with 10 ps more on the input ports in the flow,
the APB logic at its pins and a threshold guard band of 22 ps. The RTL and the
synthesized netlist (27,215 cells) are those of release 1.1. The record of
run j2 gives the causes of the hold change.

.. list-table::
   :header-rows: 1

   * - Figure
     - v1.1 (h2)
     - k2
   * - setup, SS, TT, FF
     - +14.4, +104.6, +148.0 ps
     - +19.5, +104.2, +146.2 ps
   * - hold, FF and SS
     - +11.8, +43.4 ps
     - +14.7, +41.0 ps
   * - logic instances
     - 43,038
     - 36,749 (756 spare and tie cells)
   * - LVT, SLVT share of logic
     - 1.3 %, 0.6 %
     - 1.7 %, 1.1 %
   * - power on the workload, leakage at TT
     - 58.83 mW, 1.040 mW
     - 58.77 mW, 1.041 mW
   * - IR drop, VDD and VSS
     - 0.81 %, 0.95 %
     - 0.85 %, 0.97 %
   * - clock slew at TT
     - 34.3 ps
     - 32.6 ps
   * - ``clk_core`` skew, port skew at SS
     - 20.0 ps, 8.1 ps
     - 25.1 ps, 10.9 ps
   * - ``clk_core`` latency at SS
     - 309.9 ps
     - 317.3 ps
   * - hold buffers
     - 10,733
     - 3,808

The global router left 133 gcell edges over the adjusted capacity by 136
tracks (35 in run h2), all with free tracks, and the detailed router ended
with no violation. The sign-off found no DRC violation in its windows and no
routing violation.

Worst paths
-----------

``make paths-1250`` times the final database with the parasitics of this
sign-off. ``scripts/compare_signoff.py`` passed all 22 endpoint kinds, the
largest difference 0.12 ps. The output paths, which read 7.5 ps low in run h2,
now agree::

   mode   check  kind         here  sign-off  difference    endpoint
   func   setup  all         19.46     19.53       -0.07    g_channel[0].u_channel.rx_data_q[44]$_DFF_P_
   func   setup  register    24.69     24.59       +0.10    u_store.g_ring[1].first_kind[1]$_SDFFE_PP0P_
   func   setup  output      61.64     61.73       -0.10    ch1_link_up
   func   hold   all         14.72     14.71       +0.01    g_channel[2].u_channel.tx_data_q[102]$_SDFF_PP0_
   func   hold   input       20.98     20.97       +0.01    g_channel[3].u_channel.rx_data_q[76]$_DFF_P_
   func   hold   macro       17.74     17.86       -0.12    u_store.g_ring[0].u_ram_low.u_macro
   shift  setup  all        414.07    414.01       +0.06    u_regs.command_data[16]$_DFF_P_
   compare_signoff: 22 passed, 0 failed

Setup at SS, the ten worst endpoints::

   from         startpoint        to   endpoint        slack
   ch0_rx_data  ch0_rx_data[44]   ch0  rx_data_q[44]    19.5
   ch0_rx_data  ch0_rx_data[66]   ch0  rx_data_q[66]    19.6
   ch0_rx_data  ch0_rx_data[95]   ch0  rx_data_q[95]    20.5
   ch0_rx_data  ch0_rx_data[70]   ch0  rx_data_q[70]    20.6
   ch0_rx_data  ch0_rx_data[93]   ch0  rx_data_q[93]    20.7
   ch0_rx_data  ch0_rx_data[99]   ch0  rx_data_q[99]    21.2
   ch0_rx_data  ch0_rx_data[117]  ch0  rx_data_q[117]   21.2
   ch0_rx_data  ch0_rx_data[121]  ch0  rx_data_q[121]   21.2
   ch0_rx_data  ch0_rx_data[43]   ch0  rx_data_q[43]    21.3
   ch0_rx_data  ch0_rx_data[109]  ch0  rx_data_q[109]   21.3

Hold at FF, the ten worst endpoints::

   from     startpoint              to       endpoint           slack
   ch2      tx_data_q[104]          ch2      tx_data_q[102]/SI   14.7
   ch3      rx_data_q[75]           ch3      tx_data_q[70]/SI    15.4
   ingress  edge_data[49]           ingress  edge_data[47]/SI    15.5
   ch3      tx_data_q[11]           ch3      tx_data_q[117]/SI   15.5
   ch1      g_entry[5].data_q[114]  ch1      rx_data_q[25]/SI    15.5
   ingress  edge_data[53]           ingress  edge_data[31]/SI    15.6
   ch3      tx_data_q[119]          ch3      tx_data_q[108]/SI   15.7
   ch1      tx_data_q[26]           ch1      tx_data_q[31]/SI    15.7
   ingress  edge_data[84]           ingress  edge_data[80]/SI    15.8
   ch3      tx_data_q[13]           ch3      tx_data_q[22]/SI    15.8

Every port group against its budget (setup at SS, hold at FF). At 800 ps the
links leave 300 ps inside the block and the front end 435 ps::

   group              period  budget   setup   used  port              register                hold
   ingress inputs        800     365   163.3  271.7  ing_valid         ingress edge_valid_pin  29.1
   ingress outputs       800     365   190.9  244.1  ing_ready         ingress ready_q         73.1
   readback inputs       800     365    34.5  400.5  rbo_ready         merge out_data[103]     38.9
   readback outputs      800     365   145.3  289.7  rbo_valid         merge out_valid         57.2
   channel 0 inputs      800     500    19.5  280.5  ch0_rx_data[44]   ch0 rx_data_q[44]       22.2
   channel 0 outputs     800     500    66.2  233.8  ch0_tx_data[97]   ch0 tx_data_q[97]       46.5
   channel 1 inputs      800     500    26.4  273.6  ch1_rx_data[90]   ch1 rx_data_q[90]       22.5
   channel 1 outputs     800     500    61.6  238.4  ch1_link_up       ch1 link_up_q           50.9
   channel 2 inputs      800     500    22.4  277.6  ch2_rx_data[108]  ch2 rx_data_q[108]      25.8
   channel 2 outputs     800     500    64.4  235.6  ch2_tx_kind[1]    ch2 tx_kind_q[1]        44.1
   channel 3 inputs      800     500    21.4  278.6  ch3_rx_data[85]   ch3 rx_data_q[85]       21.0
   channel 3 outputs     800     500    68.2  231.8  ch3_tx_data[13]   ch3 tx_data_q[13]       47.2
   APB inputs          10000    4500  5275.0  225.0  apb_pwdata[8]     apb request_data[8]     25.5
   APB outputs         10000    4500  5230.1  269.9  apb_pslverr       apb pready              56.6

The known risks, the die CRC loops in the hub and the broadcast ready from the
channels' space flags::

   risk             check  from   startpoint               to       endpoint          slack
   die CRC loop     setup  hub    broadcast_mask_q[2]      hub      running_q[95]      42.3
   die CRC loop     hold   store  g_ring[2].first_kind[0]  hub      running_q[40]/SI   21.1
   broadcast ready  setup  ch2    space_q                  ingress  ready_q            61.7
   broadcast ready  hold   ch1    space_q                  ch1      credits_q[7]/SI    24.2

Scan shift, the worst path of the mode and the worst path into a scan input
or out at a scan output::

   check  corner  scope  from     startpoint        to    endpoint            slack
   setup  SS      mode   apb      request_data[16]  regs  command_data[16]    414.1
   setup  SS      chain  scan_in  scan_in[8]        apb   prdata[0]/SI       5302.7
   hold   FF      mode   ch2      tx_data_q[104]    ch2   tx_data_q[102]/SI    14.7
   hold   FF      chain  ch2      tx_data_q[104]    ch2   tx_data_q[102]/SI    14.7

The worst shift path is the APB-to-register-file crossing, from the APB region
at the west edge to the register file east of the macro row. It keeps
414.0 ps of its 800 ps bound.

What limits the clock
---------------------

The channels' input ports. All ten worst setup endpoints are channel 0 inputs,
and every channel's input group uses 274 to 281 ps of its 300 ps. Each
``rx_data_q`` stands at its pin, so what the path holds is the port buffer and
the hold buffers that the flow's 26 ps port target puts on a short wire. On
the worst path they are three BUFx4 of about 41 ps each::

   0.5000    0.8420 v input external delay
   0.0210    0.8630 v ch0_rx_data[44] (in)
   0.0418    0.9048 v input104/Y (BUFx2_ASAP7_75t_R)
   0.0407    0.9456 v hold7049/Y (BUFx4_ASAP7_75t_R)
   0.0408    0.9864 v hold7050/Y (BUFx4_ASAP7_75t_R)
   0.0407    1.0271 v hold7051/Y (BUFx4_ASAP7_75t_R)
             0.0195   slack (MET)

Behind the ports come ``rbo_ready`` (400.5 of 435 ps, +34.5 ps), the worst
register path (the store's ``first_kind``, +24.6 ps), the die CRC loops
(+42.3 ps) and the broadcast ready (+61.7 ps). The ingress decode, the worst
path of run h2, is no longer among the ten. The input ports read 21.0 ps of
hold at FF, 11 ps over what the grade needs, so a smaller port target is the
first step to a faster clock.

Hold buffers
------------

``make hold-buffers-1250`` (``scripts/hold_buffers.py`` on the routed
netlist)::

   class                           buffers   area um2    paths
   scan hop                            655      48.45      641
   input port                         1993     175.44      695
     at the pin, before any buffer      363
   output port                          48       3.50       48
   macro                               789      64.40      500
   functional                          334      27.18      444
   distinct buffers                   3808     318.08
     in more than one class             11

   scan hops                          9344
     with hold buffers                 641

Release 1.1 had 10,733 (901.3 um2), 8,099 of them on scan hops. The input
ports now aim 26 ps instead of 25 ps and hold 132 more buffers.

Spare cells
-----------

The spare grid is that of the 1.1 GHz grade: 54 clusters of 13 RVT cells and
a tie cell on a 12 x 7 grid of 13.2 x 11.2 um (``flow/spares.tcl``), 702
spare cells (54 flops) and 54 tie cells, 1.9 % of the logic instances. The
spare flops are the 54 more ``clk_core`` sinks in the final report (9,335
against 9,281).

::

   PASS spare_cells: 702 spare cells (54 flops) in 54 clusters, 0 faults []
   check_floorplan: 29 passed, 0 failed

   check_cells: build/cdist_1250/final/cdist.def
     logic instances   36749
     SLVT              409 (1.1 %, limit 25 %)
     spare cells       756 (in the logic instances, tie cells included)
   check_cells: PASS

Threshold voltage and power
---------------------------

``flow/vt_by_slack.tcl`` keeps a guard band of 22 ps of setup (30 ps on port
paths) and hold above the 16 ps target. Its log in the final report::

   vt_by_slack: setup margin 22 ps (8 ps more on port paths), hold margin 16 ps, batches of 200
   vt_by_slack: 4583 cells swapped in 2249 rounds, 25.7 s
   vt_by_slack: before    R   31314 ( 85.2 %)  L    3780 ( 10.3 %)  SL   1655 (  4.5 %)
   vt_by_slack: after     R   35717 ( 97.2 %)  L     623 (  1.7 %)  SL    409 (  1.1 %)
   vt_by_slack: worst setup (slow) 17.23 ps before, 17.23 ps after
   vt_by_slack: worst hold (fast) 10.42 ps before, 10.42 ps after

Unlike at 1.1 GHz, the worst path was already under the guard band when the
swap began (17.2 ps by the layout tool's extraction, which reads about 9 %
more wire capacitance than the sign-off's), so the swap left it alone and
changed cells on other paths. The sign-off reads +19.5 ps, which is above the
swap's own figure but 2.5 ps under the 22 ps guard band. The hold line is
timed with the flow's constraints, which ask 10 ps more on the input ports,
so it is not the sign-off's figure (+14.7 ps). ``make vt-mix-1250``:

.. list-table::
   :header-rows: 1

   * - Run
     - RVT
     - LVT
     - SLVT
     - Leakage
     - Total power
     - Clock power
   * - v1.1 (h2)
     - 42,221 (98.1 %)
     - 546 (1.3 %)
     - 271 (0.6 %)
     - 1.040 mW
     - 58.83 mW
     - 2.90 mW
   * - k2
     - 35,717 (97.2 %)
     - 623 (1.7 %)
     - 409 (1.1 %)
     - 1.041 mW
     - 58.77 mW
     - 2.95 mW

The share of low-threshold cells rises both because there are 6,289 fewer
logic instances and because 215 more cells are LVT or SLVT, for 0.7 uW of
leakage. Total power is 0.06 mW lower with 6,925 fewer hold buffers.

Clock tree
----------

From the final reports (``clk_core`` flops, then the macros' and
``clk_apb``'s mean arrival), in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` min, mean, max
     - skew
     - macros
     - ``clk_apb``
   * - SS, v1.1
     - 312.5, 321.0, 332.6
     - 20.2
     - 318.8
     - 222.1
   * - SS, k2
     - 318.5, 328.3, 341.8
     - 23.3
     - 331.0
     - 122.1
   * - TT, k2
     - 218.1, 228.6, 241.2
     - 23.2
     - 229.0
     - 81.5
   * - FF, k2
     - 161.5, 172.6, 185.0
     - 23.5
     - 172.0
     - 59.0

``clk_apb`` lost 100 ps of insertion delay with its flops at the west edge.
The ``clk_core`` skew grew by 3 ps at SS and 5 ps at FF (18.4 ps in run h2).
The port skew at SS, 10.9 ps, is within its 40 ps limit.

Hand-off views
--------------

``make views-1250`` wrote and checked every view (check_sdc with 5 faults in
the bad case, check_abstract 16 of 16, check_liberty 23 of 23,
check_scan_file 11 of 11). The hand-off SPEF is now the sign-off's
extraction, and the SDC read-back::

   check_sdc: mode func at SS, hand-off setup 18.08 ps and hold 40.99 ps, sign-off 19.53 and 41.00 ps, difference -1.45 and -0.01 ps
   check_sdc: mode shift at SS, hand-off setup 414.07 ps and hold 40.99 ps, sign-off 414.01 and 41.00 ps, difference +0.06 and -0.01 ps

In release 1.1 the hand-off SDC read +3.62 ps against the sign-off's
+14.4 ps. The worst path of this grade is an input port, and the hand-off
SDC counts the port delays from a different ``clk_core`` register
(``g_channel[2].u_channel.g_entry[7].data_q[10]``) than the sign-off
(``u_store.g_ring[0].stage_data[36]``, 341.9 ps at SS). That is the likely
source of the 1.45 ps left in functional mode, but the two arrivals were not
compared. The scan chains are eight of 1,159 or
1,160 flops and one APB chain of 76, and the scan shift simulation passed on
the routed netlist.

.. image:: ../doc/images/cdist_1250_layout.png

Spare cells are drawn white.

Open
----

* Setup at SS (+19.5 ps) is under the 22 ps guard band that the threshold
  swap keeps. The swap could not reach the channel input paths, which were
  under it before any swap.
* Worst hold at FF (+14.7 ps, a scan hop) is 1.3 ps under the flow's 16 ps
  target. It keeps the 10 ps that the grade needs.
* The hand-off SDC differs from the sign-off by 1.45 ps in functional setup.
  check_sdc states the difference but does not bound it, while the path
  reports are held to 1 ps.
* The larger ``clk_core`` skew, the 48 hold buffers counted on output port
  paths (4 in run h2) and the larger global-route excess were not traced.
