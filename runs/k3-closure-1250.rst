Release 1.2 layout at 1.25 GHz, port hold ask of 3 ps
=====================================================

Run k3 is the whole sign-off of the release 1.2 layout of the 1.25 GHz grade.
It replaces run k2, whose setup (+19.5 ps) stayed under the grade's 22 ps
threshold guard band. The only change from k2 is the input ports' hold ask in
the flow, ``CDIST_PORT_HOLD_PS``, 3 ps in place of 10 ps
(``flow/config_1250.mk``); the record of runs j2 to j6, section Port hold ask
at 1.25 GHz, gives the five asks that were tried. The layout is byte for byte
that of run j6.

It built the tree of commit 0daae08 into an empty build folder with ``make
final-1250 views-1250 report-final-1250 check-cells-1250
check-floorplan-1250 scan-sim-1250 xcheck-1250`` (every own check first
failing on its bad input, then passing) and ran ``signoff run
signoff/cdist_1250.toml -j 8 --record`` (12.5 min)::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  goals        5 of 5 items passed
   figures: ... power_mw=58.608 period_ns=0.8 setup_slack_ns=0.024599 hold_slack_ns=0.014391 ...
   SIGNOFF PASS cdist_1250: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Then ``make paths-1250 vt-mix-1250 hold-buffers-1250 views-1250
picture-1250``. The RTL and the synthesized netlist (27,215 cells) are those
of release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - v1.1 (h2)
     - k2
     - k3
   * - setup, SS, TT, FF
     - +14.4, +104.6, +148.0 ps
     - +19.5, +104.2, +146.2 ps
     - +24.6, +109.6, +151.0 ps
   * - hold, FF and SS
     - +11.8, +43.4 ps
     - +14.7, +41.0 ps
     - +14.4, +39.8 ps
   * - logic instances
     - 43,038
     - 36,749
     - 36,340 (756 spare and tie cells)
   * - LVT, SLVT share of logic
     - 1.3 %, 0.6 %
     - 1.7 %, 1.1 %
     - 2.0 %, 1.0 %
   * - power on the workload, leakage at TT
     - 58.83 mW, 1.040 mW
     - 58.77 mW, 1.041 mW
     - 58.61 mW, 1.040 mW
   * - IR drop, VDD and VSS
     - 0.81 %, 0.95 %
     - 0.85 %, 0.97 %
     - 0.85 %, 0.97 %
   * - clock slew at TT
     - 34.3 ps
     - 32.6 ps
     - 31.3 ps
   * - ``clk_core`` skew, port skew at SS
     - 20.0 ps, 8.1 ps
     - 25.1 ps, 10.9 ps
     - 23.7 ps, 11.0 ps
   * - ``clk_core`` latency at SS
     - 309.9 ps
     - 317.3 ps
     - 318 ps
   * - hold buffers
     - 10,733
     - 3,808
     - 3,398

The global router left 71 gcell edges over the adjusted capacity by 72
tracks, all with free tracks, and the detailed router ended with no
violation. The sign-off found no DRC violation in its windows and no routing
violation.

Worst paths
-----------

``make paths-1250`` times the final database with the parasitics of this
sign-off. ``scripts/compare_signoff.py`` passed all 22 endpoint kinds, the
largest difference 0.19 ps (shift setup)::

   mode   check  kind         here  sign-off  difference    endpoint
   func   setup  all         24.62     24.60       +0.03    g_channel[0].u_channel.rx_data_q[42]$_DFF_P_
   func   setup  register    26.95     27.04       -0.09    g_channel[2].u_channel.space_q$_SDFF_PP1_ (other endpoint)
   func   setup  output      60.31     60.35       -0.04    ch0_tx_data[113]
   func   hold   all         14.37     14.39       -0.02    u_store.g_ring[3].u_ram_low.u_macro
   func   hold   input       15.93     15.93       -0.01    g_channel[0].u_channel.rx_data_q[19]$_DFF_P_
   shift  setup  all        415.18    414.99       +0.19    u_regs.command_data[7]$_DFF_P_
   compare_signoff: 22 passed, 0 failed

Setup at SS, the ten worst endpoints::

   from         startpoint             to     endpoint           slack
   ch0_rx_data  ch0_rx_data[42]        ch0    rx_data_q[42]       24.6
   hub          broadcast_opcode_q[0]  ch2    space_q             27.0
   merge        timeout_count[3]       merge  timeout_count[23]   27.0
   ch0_rx_data  ch0_rx_data[104]       ch0    rx_data_q[104]      27.4
   regs         command_address[8]     regs   response_data[16]   28.1
   merge        timeout_count[1]       merge  timeout_hit         28.4
   ch2          frame_addr_q[0]        ch2    frame_addr_q[22]    28.5
   ch2          frame_addr_q[0]        ch2    frame_addr_q[23]    28.5
   ch0_rx_data  ch0_rx_data[53]        ch0    rx_data_q[53]       28.6
   ch3          frame_addr_q[1]        ch3    frame_addr_q[23]    28.6

Hold at FF, the ten worst endpoints::

   from   startpoint                 to        endpoint             slack
   store  g_ring[3].read_pointer[4]  ram3.low  u_macro/raddr_in[4]   14.4
   ch3    tx_data_q[71]              ch3       tx_data_q[49]/SI      14.7
   ch2    tx_data_q[104]             ch2       tx_data_q[102]/SI     14.8
   ch3    tx_data_q[108]             ch3       tx_data_q[106]/SI     15.3
   ch3    tx_data_q[43]              ch3       tx_data_q[46]/SI      15.4
   ch1    tx_data_q[52]              ch1       tx_data_q[62]/SI      15.5
   ch3    tx_data_q[102]             ch3       tx_data_q[103]/SI     15.5
   ch3    tx_data_q[119]             ch3       tx_data_q[108]/SI     15.6
   ch2    tx_data_q[85]              ch2       tx_data_q[88]/SI      15.6
   ch3    tx_data_q[10]              ch3       tx_data_q[126]/SI     15.7

Every port group against its budget (setup at SS, hold at FF). At 800 ps the
links leave 300 ps inside the block and the front end 435 ps::

   group              period  budget   setup   used  port              register                hold
   ingress inputs        800     365   159.4  275.6  ing_data[72]      ingress edge_data[72]   23.9
   ingress outputs       800     365   180.3  254.7  ing_ready         ingress ready_q         77.4
   readback inputs       800     365    34.8  400.2  rbo_ready         merge out_data[109]     35.6
   readback outputs      800     365   150.8  284.2  rbo_valid         merge out_valid         55.5
   channel 0 inputs      800     500    24.6  275.4  ch0_rx_data[42]   ch0 rx_data_q[42]       15.9
   channel 0 outputs     800     500    60.3  239.7  ch0_tx_data[113]  ch0 tx_data_q[113]      46.2
   channel 1 inputs      800     500    34.9  265.1  ch1_rx_data[62]   ch1 rx_data_q[62]       17.8
   channel 1 outputs     800     500    70.5  229.5  ch1_link_up       ch1 link_up_q           42.4
   channel 2 inputs      800     500    32.3  267.7  ch2_rx_data[74]   ch2 rx_data_q[74]       19.7
   channel 2 outputs     800     500    70.1  229.9  ch2_tx_data[80]   ch2 tx_data_q[80]       43.4
   channel 3 inputs      800     500    30.4  269.6  ch3_rx_data[92]   ch3 rx_data_q[92]       16.1
   channel 3 outputs     800     500    67.3  232.7  ch3_tx_data[16]   ch3 tx_data_q[16]       47.2
   APB inputs          10000    4500  5292.6  207.4  apb_paddr[7]      apb request_address[5]  19.1
   APB outputs         10000    4500  5234.4  265.6  apb_pslverr       apb pready              57.0

The known risks, the die CRC loops in the hub and the broadcast ready from the
channels' space flags::

   risk             check  from   startpoint               to       endpoint          slack
   die CRC loop     setup  ch2    space_q                  hub      running_q[19]      45.1
   die CRC loop     hold   store  g_ring[2].first_kind[0]  hub      running_q[40]/SI   21.0
   broadcast ready  setup  ch2    space_q                  ingress  ready_q            32.6
   broadcast ready  hold   ch1    space_q                  ch1      credits_q[7]/SI    23.9

Scan shift, the worst path of the mode and the worst path into a scan input
or out at a scan output::

   check  corner  scope  from     startpoint                 to        endpoint              slack
   setup  SS      mode   apb      request_data[7]            regs      command_data[7]       415.2
   setup  SS      chain  scan_in  scan_in[8]                 apb       prdata[0]/SI         5309.5
   hold   FF      mode   store    g_ring[3].read_pointer[4]  ram3.low  u_macro/raddr_in[4]    14.4
   hold   FF      chain  ch3      tx_data_q[71]              ch3       tx_data_q[49]/SI       14.7

The worst shift path is still the APB-to-register-file crossing, with 415.0 ps
of its 800 ps bound.

What limits the clock
---------------------

The channel 0 inputs still lead, now at +24.6 ps, with register paths in the
hub, the merge's time-out counter, the register file's response mux and the
channels' frame address counters within 4 ps. The worst input path holds
three hold buffers, as in k2, but two are BUFx2 and the group keeps 15.9 ps
of hold at FF against 22.2 ps in k2::

    843.390  843.390 ^ input external delay
     29.891  873.281 ^ ch0_rx_data[42] (in)
     48.854  922.135 ^ input102/Y (BUFx2_ASAP7_75t_R)
     30.472  952.607 ^ hold7671/Y (BUFx2_ASAP7_75t_R)
     32.764  985.371 ^ hold7672/Y (BUFx4_ASAP7_75t_R)
     25.956 1011.327 ^ hold9306/Y (BUFx2_ASAP7_75t_R)
             24.625   slack (MET)

The input ports use 265 to 275 ps of their 300 ps. ``rbo_ready`` keeps
+34.8 ps (400.2 of 435 ps), the broadcast ready +32.6 ps and the die CRC loops
+45.1 ps.

Hold buffers
------------

``make hold-buffers-1250`` (``scripts/hold_buffers.py`` on the routed
netlist)::

   class                           buffers   area um2    paths
   scan hop                            649      48.19      639
   input port                         1634     149.39      694
     at the pin, before any buffer      315
   output port                          17       1.24       17
   macro                               802      65.61      501
   functional                          309      25.88      279
   distinct buffers                   3398     289.24
     in more than one class             13

   scan hops                          9344
     with hold buffers                 639

Release 1.1 had 10,733 (901.3 um2), 8,099 of them on scan hops; k2 had 3,808
(318.1 um2), 1,993 of them on input ports. The smaller ask took 359 buffers
off the input ports.

Spare cells
-----------

The spare grid is that of the 1.1 GHz grade: 54 clusters of 13 RVT cells and
a tie cell on a 12 x 7 grid of 13.2 x 11.2 um (``flow/spares.tcl``), 702
spare cells (54 flops) and 54 tie cells, 1.9 % of the logic instances::

   spares: 54 clusters of 13 cells on a 12 x 7 grid (13.2 x 11.2 um), 702 cells and 54 tie cells
   PASS spare_cells: 702 spare cells (54 flops) in 54 clusters, 0 faults []

   check_cells: build/cdist_1250/final/cdist.def
     logic instances   36340
     SLVT              375 (1.0 %, limit 25 %)
     spare cells       756 (in the logic instances, tie cells included)
   check_cells: PASS

Threshold voltage and power
---------------------------

``flow/vt_by_slack.tcl`` keeps a guard band of 22 ps of setup (30 ps on port
paths) and hold above the 16 ps target. Its log in the final report::

   vt_by_slack: setup margin 22 ps (8 ps more on port paths), hold margin 16 ps, batches of 200
   vt_by_slack: before, worst setup (slow) 22.86 ps, worst hold (fast) 13.52 ps
   vt_by_slack: 4076 cells swapped in 2244 rounds, 31.1 s
   vt_by_slack: before    R   31302 ( 86.1 %)  L    3812 ( 10.5 %)  SL   1226 (  3.4 %)
   vt_by_slack: after     R   35243 ( 97.0 %)  L     722 (  2.0 %)  SL    375 (  1.0 %)
   vt_by_slack: worst setup (slow) 22.86 ps before, 22.01 ps after

By the layout tool's extraction the worst path stood at the guard band after
the swap (22.0 ps); the sign-off reads +24.6 ps. ``make vt-mix-1250``:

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
   * - k3
     - 35,243 (97.0 %)
     - 722 (2.0 %)
     - 375 (1.0 %)
     - 1.040 mW
     - 58.61 mW
     - 2.95 mW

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
   * - SS, k3
     - 319.5, 328.9, 340.5
     - 21.0
     - 331.2
     - 122.8
   * - TT, k3
     - 219.1, 229.2, 240.3
     - 21.2
     - 229.5
     - 81.9
   * - FF, k3
     - 162.6, 173.3, 184.0
     - 21.4
     - 172.5
     - 59.3

The port skew at SS, 11.0 ps, is within its 40 ps limit.

Hand-off views
--------------

``make views-1250`` wrote and checked every view (check_sdc with 5 faults in
the bad case, check_abstract, check_liberty and check_scan_file passing). The
hand-off SPEF equals the sign-off's extraction but for its date, and the SDC
read-back::

   check_sdc: mode func at SS, hand-off setup 26.08 ps and hold 40.17 ps, sign-off 24.60 and 39.85 ps, difference +1.48 and +0.32 ps
   check_sdc: mode shift at SS, hand-off setup 415.18 ps and hold 40.17 ps, sign-off 414.99 and 39.85 ps, difference +0.19 and +0.32 ps

In functional mode the hand-off SDC reads setup 1.48 ps above the sign-off.
The worst path is an input port, and the hand-off SDC counts the port delays
from the ``clk_core`` register nearest the mean arrival in the layout tool's
timing, where the sign-off picks ``g_channel[0].u_channel.g_entry[0].data_q[82]``
(343.4 ps late at SS). The open timer, given the same layout, the hand-off SPEF
and the hand-off SDC, read +26.11 ps on the same endpoint, so the difference
lay in the reference register, not in the timer. The path reports, which take
the sign-off's reference registers, agree within 0.2 ps.

After this run, the hand-off SDC and its read-back moved to the sign-off's
timer, on the final DEF, with a run-time copy of the restricted libraries whose
clock gates pass their clock when enabled (``scripts/icg_clock_arcs.py``;
without it that timer left the gated registers untimed in shift mode and read
+540.5 ps). In the sign-off's timer the constraints pick
``g_entry[0].data_q[82]`` as the sign-off does, and ``make views-1250`` on the
same layout reads the sign-off's figures exactly::

   check_sdc: mode func at SS, hand-off setup 24.60 ps and hold 39.85 ps, sign-off 24.60 and 39.85 ps, difference +0.00 and +0.00 ps
   check_sdc: mode shift at SS, hand-off setup 414.99 ps and hold 39.85 ps, sign-off 414.99 and 39.85 ps, difference +0.00 and +0.00 ps

The release run builds the views in that form. The scan chains are
eight of 1,159 or 1,160 flops and one APB chain of 76, and the scan shift
simulation passed on the routed netlist.

.. image:: ../doc/images/cdist_1250_layout.png

Spare cells are drawn white.

Open
----

* The hand-off SDC of this run read functional setup 1.48 ps above the
  sign-off, because its port delays counted from another reference register.
  Written in the sign-off's timer since, it reads the sign-off's figures.
  check_sdc states a difference but does not bound it.
* Worst hold at FF (+14.4 ps, a read address into ring 3's low macro, whose
  view is typical only) is 1.6 ps under the flow's 16 ps target. It keeps the
  10 ps that the grade needs.
* The 17 hold buffers counted on output port paths (none at 1.1 GHz) were not
  traced.
