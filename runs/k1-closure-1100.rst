Release 1.2 layout at 1.1 GHz
=============================

Run k1 is the whole sign-off of the release 1.2 layout of the 1.1 GHz grade.
It built the tree of commit 0c93bb6 with ``make final views report-final
check-cells check-floorplan scan-sim xcheck`` (every own check first failing
on its bad input, then passing) and ran ``signoff run signoff/cdist.toml -j 8
--record`` (11.4 min)::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS cdist: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The layout is byte for byte that of run j2. Against release 1.1 (the layout
of run f6) it has spare cells, scan chains ordered by clock leaf after the
tree, a hold target of 16 ps, the floorplan of the 1.25 GHz grade with the APB
logic at its pins, and a threshold guard band of 20 ps. The RTL and the
synthesized netlist (27,134 cells) are those of release 1.1. The record of
run j2 gives the causes of the hold change.

The tree of commit 0daae08, whose 1.1 GHz inputs are those of 0c93bb6, was
built again from an empty build folder on another machine of the same kind
with the same commands, and ``signoff run signoff/cdist.toml -j 8 --record``
ended SIGNOFF PASS again with every figure of ``runs/signoff.csv`` unchanged.
Its layout pictures are byte for byte those of k1, and the ECO trial (run e1)
was applied and signed off again on that build.

.. list-table::
   :header-rows: 1

   * - Figure
     - v1.1 (f6)
     - k1
   * - setup, SS, TT, FF
     - +18.7, +201.7, +244.8 ps
     - +26.5, +185.1, +246.4 ps
   * - hold, FF and SS
     - +5.8, +26.9 ps
     - +14.1, +32.9 ps
   * - logic instances
     - 37,631
     - 36,042 (756 spare and tie cells)
   * - LVT, SLVT share of logic
     - 0.1 %, 0.1 %
     - 0.4 %, 0.2 %
   * - power on the workload, leakage at TT
     - 55.61 mW, 1.037 mW
     - 56.09 mW, 1.038 mW
   * - IR drop, VDD and VSS
     - 0.84 %, 0.91 %
     - 0.83 %, 0.92 %
   * - clock slew at TT
     - 32.5 ps
     - 28.3 ps
   * - ``clk_core`` skew, port skew at SS
     - 26.9 ps, 12.4 ps
     - 21.2 ps, 6.5 ps
   * - ``clk_core`` latency at SS
     - 317.6 ps
     - 293.8 ps
   * - hold buffers
     - 5,966
     - 3,112

The global router left 46 gcell edges over the adjusted capacity by 46
tracks, all with free tracks, and the detailed router ended with no
violation. The sign-off found no DRC violation in its windows and no routing
violation.

Worst paths
-----------

``make paths`` times the final database with the parasitics of this sign-off.
``scripts/compare_signoff.py`` then compares the worst slack of every
endpoint kind with the sign-off's and passed all 22 kinds, the largest
difference 0.09 ps::

   mode   check  kind         here  sign-off  difference    endpoint
   func   setup  all         26.43     26.50       -0.08    u_store.g_ring[0].credit_pulse$_SDFF_PP0_
   func   setup  input       40.11     40.19       -0.07    u_merge.out_data[123]$_SDFFE_PP0P_
   func   setup  output      70.97     70.93       +0.04    ch1_tx_data[26]
   func   hold   all         14.10     14.09       +0.01    g_channel[3].u_channel.rx_data_q[47]$_DFF_P_
   func   hold   register    14.81     14.78       +0.03    u_store.g_ring[3].credits[2]$_SDFF_PP0_
   func   hold   macro       15.83     15.90       -0.06    u_store.g_ring[2].u_ram_high.u_macro
   shift  setup  all        430.66    430.63       +0.03    u_regs.command_data[1]$_DFF_P_
   compare_signoff: 22 passed, 0 failed

Setup at SS, the ten worst endpoints::

   from     startpoint           to       endpoint                   slack
   store    g_ring[2].valid      store    g_ring[0].credit_pulse      26.4
   regs     command_address[9]   regs     response_data[22]           27.3
   hub      broadcast_mask_q[2]  ingress  ready_q                     30.2
   ingress  edge_data[48]        ingress  decode_q[168]               30.7
   store    g_ring[2].valid      store    g_ring[3].read_pointer[6]   31.3
   merge    skid_data[116]       merge    term[0]                     32.6
   regs     command_address[9]   regs     response_data[7]            32.7
   merge    state[1]             store    g_ring[1].credit_pulse      33.4
   merge    skid_data[115]       merge    term[30]                    33.6
   ingress  edge_data[81]        ingress  error_q                     33.8

Hold at FF, the ten worst endpoints::

   from         startpoint                 to     endpoint                 slack
   ch3_rx_data  ch3_rx_data[47]            ch3    rx_data_q[47]             14.1
   ch3_rx_data  ch3_rx_data[56]            ch3    rx_data_q[56]             14.8
   store        g_ring[0].stage_data[120]  store  g_ring[3].credits[2]/SI   14.8
   ch3_rx_data  ch3_rx_data[2]             ch3    rx_data_q[2]              14.8
   ch0_rx_data  ch0_rx_data[67]            ch0    rx_data_q[67]             14.9
   ch3_rx_data  ch3_rx_data[29]            ch3    rx_data_q[29]             15.0
   ch0          tx_data_q[22]              ch0    tx_data_q[38]/SI          15.3
   ch2          tx_data_q[67]              ch2    tx_data_q[68]/SI          15.3
   ch3_rx_data  ch3_rx_data[8]             ch3    rx_data_q[8]              15.4
   ch3_rx_data  ch3_rx_data[10]            ch3    rx_data_q[10]             15.4

Every port group against its budget (setup at SS, hold at FF). At 909 ps the
links leave 409 ps inside the block and the front end 544 ps::

   group              period  budget   setup   used  port             register                       hold
   ingress inputs        909     365   273.8  270.2  ing_data[2]      ingress edge_data[2]           19.8
   ingress outputs       909     365   281.2  262.8  ing_ready        ingress ready_q                86.7
   readback inputs       909     365    40.1  503.9  rbo_ready        merge out_data[123]            25.9
   readback outputs      909     365   255.6  288.4  rbo_valid        merge out_valid                58.6
   channel 0 inputs      909     500   123.7  285.3  ch0_rx_data[91]  ch0 rx_data_q[91]              14.9
   channel 0 outputs     909     500   118.0  291.0  ch0_tx_valid     ch0 tx_valid_q                 48.2
   channel 1 inputs      909     500   145.1  263.9  ch1_rx_data[17]  ch1 rx_data_q[17]              16.5
   channel 1 outputs     909     500    71.0  338.0  ch1_tx_data[26]  ch1 tx_data_q[26]              42.9
   channel 2 inputs      909     500   125.0  284.0  ch2_rx_data[47]  ch2 rx_data_q[47]              25.6
   channel 2 outputs     909     500   112.9  296.1  ch2_tx_valid     ch2 tx_valid_q                 42.8
   channel 3 inputs      909     500   157.9  251.1  ch3_rx_data[66]  ch3 rx_data_q[66]              14.1
   channel 3 outputs     909     500    87.9  321.1  ch3_tx_data[9]   ch3 tx_data_q[9]               47.6
   APB inputs          10000    4500  5310.5  189.5  apb_pwdata[3]    apb request_data[3]            15.4
   APB outputs         10000    4500  5252.9  247.1  apb_pslverr      apb_reset_monitor released[1]  55.9

The known risks, the die CRC loops in the hub and the broadcast ready from the
channels' space flags::

   risk             check  from   startpoint           to       endpoint          slack
   die CRC loop     setup  hub    broadcast_mask_q[3]  hub      running_q[55]      55.5
   die CRC loop     hold   store  g_ring[1].use_third  hub      running_q[20]/SI   25.3
   broadcast ready  setup  ch3    space_q              ingress  ready_q            48.5
   broadcast ready  hold   ch2    space_q              ch1      credits_q[2]/SI    23.6

Scan shift, the worst path of the mode and the worst path into a scan input
or out at a scan output::

   check  corner  scope  from         startpoint                 to     endpoint                  slack
   setup  SS      mode   apb          request_data[1]            regs   command_data[1]           430.7
   setup  SS      chain  scan_in      scan_in[8]                 apb    prdata[0]/SI             5315.4
   hold   FF      mode   ch3_rx_data  ch3_rx_data[47]            ch3    rx_data_q[47]              14.1
   hold   FF      chain  store        g_ring[0].stage_data[120]  store  g_ring[3].credits[2]/SI    14.8

The worst shift path is now the APB-to-register-file crossing, which runs
from the APB region at the west edge to the register file east of the macro
row. It keeps 430.6 ps of its 909 ps bound.

What limits the clock
---------------------

Five unit pairs sit within 7 ps of each other, all logic inside one cycle:
the store's credit pulse and read pointers (``g_ring[2].valid``, +26.4 ps),
the register file's response mux (``command_address`` to ``response_data``,
+27.3 ps), the hub's broadcast mask into the ingress ``ready_q`` (+30.2 ps),
the ingress decode (+30.7 ps) and the merge's terms (+32.6 ps). The threshold
swap has turned every cell on them to RVT that the 20 ps guard band allows, so
these figures say what RVT reaches with that margin, not a hard limit. The
ports are far from their budgets. The channels use 251 to 338 ps of 409 ps and
``rbo_ready`` 504 ps of 544 ps (+40.1 ps), the closest port.

Hold buffers
------------

``make hold-buffers`` (``scripts/hold_buffers.py`` on the routed netlist)::

   class                           buffers   area um2    paths
   scan hop                            656      48.99      633
   input port                         1443     131.99      687
     at the pin, before any buffer      346
   output port                           0       0.00        0
   macro                               803      67.40      509
   functional                          236      18.17      427
   distinct buffers                   3112     264.22
     in more than one class             26

   scan hops                          9344
     with hold buffers                 633

Release 1.1 had 5,966 (480.0 um2), 3,717 of them on scan hops. The 16 ps
target buffers more register and macro paths than the 10 ps target did
(functional 43 to 236, macro 671 to 803).

Spare cells
-----------

``flow/spares.tcl`` places 54 clusters after global placement, each of 13 RVT
cells and a tie cell, on a 12 x 7 grid of 13.2 x 11.2 um. The 30 grid points
on the macro row, its halo and its channels are left out. That makes 702
spare cells (54 flops) and 54 tie cells, 1.9 % of the logic instances. Every
input is on the tie cell, every output open, and the flops are on the
``clk_core`` root and off every chain. The spare flops are the 54 more
``clk_core`` sinks in the final report (9,335 against 9,281).

::

   PASS spare_cells: 702 spare cells (54 flops) in 54 clusters, 0 faults []
   check_floorplan: 29 passed, 0 failed

   check_cells: build/cdist/final/cdist.def
     logic instances   36042
     SLVT              71 (0.2 %, limit 25 %)
     spare cells       756 (in the logic instances, tie cells included)
   check_cells: PASS

Threshold voltage and power
---------------------------

``flow/vt_by_slack.tcl`` now keeps a guard band of 20 ps of setup (28 ps on
port paths) and hold above the 16 ps target. Its log in the final report::

   vt_by_slack: setup margin 20 ps (8 ps more on port paths), hold margin 16 ps, batches of 200
   vt_by_slack: 2297 cells swapped in 703 rounds, 10.8 s
   vt_by_slack: before    R   33544 ( 93.1 %)  L    2062 (  5.7 %)  SL    436 (  1.2 %)
   vt_by_slack: after     R   35817 ( 99.4 %)  L     154 (  0.4 %)  SL     71 (  0.2 %)
   vt_by_slack: worst setup (slow) 60.94 ps before, 20.08 ps after
   vt_by_slack: worst hold (fast) 14.01 ps before, 14.01 ps after

The swap times with the layout tool's extraction, which reads about 9 % more
wire capacitance than the sign-off's. The swap stopped at 20.1 ps by its own
timing, and the sign-off reads +26.5 ps. ``make vt-mix``:

.. list-table::
   :header-rows: 1

   * - Run
     - RVT
     - LVT
     - SLVT
     - Leakage
     - Total power
     - Clock power
   * - v1.1 (f6)
     - 37,563 (99.8 %)
     - 42 (0.1 %)
     - 26 (0.1 %)
     - 1.037 mW
     - 55.61 mW
     - 2.67 mW
   * - k1
     - 35,817 (99.4 %)
     - 154 (0.4 %)
     - 71 (0.2 %)
     - 1.038 mW
     - 56.09 mW
     - 2.91 mW

The wider guard band keeps 157 more low-threshold cells, for 0.2 uW of
leakage. Total power rose 0.48 mW, of which 0.24 mW is clock power. The tree
has 595 clock buffers against 553 in release 1.1 and 490 in the 1.25 GHz
grade of this release.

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
     - 315.0, 329.1, 341.6
     - 26.5
     - 331.4
     - 142.3
   * - SS, k1
     - 295.3, 304.3, 317.9
     - 22.7
     - 304.4
     - 132.9
   * - TT, k1
     - 205.2, 212.2, 220.8
     - 15.6
     - 212.5
     - 88.5
   * - FF, k1
     - 152.2, 160.6, 166.8
     - 14.5
     - 160.8
     - 63.8

Hand-off views
--------------

``make views`` wrote and checked every view (check_sdc with 5 faults in the
bad case, check_abstract 16 of 16, check_liberty 23 of 23, check_scan_file 11
of 11). The hand-off SPEF is now the sign-off's extraction, and the SDC
read-back agrees with the sign-off within 0.24 ps::

   check_sdc: mode func at SS, hand-off setup 26.43 ps and hold 33.15 ps, sign-off 26.50 and 32.91 ps, difference -0.07 and +0.24 ps
   check_sdc: mode shift at SS, hand-off setup 430.66 ps and hold 33.15 ps, sign-off 430.63 and 32.91 ps, difference +0.03 and +0.24 ps

In release 1.1 the hand-off SDC read +10.19 ps against the sign-off's
+18.7 ps. After this run the hand-off SDC moved to the sign-off's timer (the
k3 record, section Hand-off views); ``make views`` on this layout then reads
the sign-off's figures exactly::

   check_sdc: mode func at SS, hand-off setup 26.50 ps and hold 32.91 ps, sign-off 26.50 and 32.91 ps, difference -0.00 and +0.00 ps
   check_sdc: mode shift at SS, hand-off setup 430.63 ps and hold 32.91 ps, sign-off 430.63 and 32.91 ps, difference -0.00 and +0.00 ps
 The scan chains are eight of 1,159 or 1,160 flops and one APB chain
of 76, and the scan shift simulation passed on the routed netlist.

.. image:: ../doc/images/cdist_layout.png

Spare cells are drawn white.

Open
----

* Worst hold at FF (+14.1 ps, an input port) is 1.9 ps under the flow's
  16 ps target. It keeps the 10 ps that the grade needs.
* The rise in clock power and the larger tree were not traced.
* The hand-off SDC of this run named a different ``clk_core`` reference
  register for the port delays (``g_channel[3].u_channel.tx_valid_q``) than
  the sign-off (``u_merge.skid_data[81]``), and read within 0.24 ps of it.
  Since the SDC is written in the sign-off's timer it names the sign-off's
  register.
