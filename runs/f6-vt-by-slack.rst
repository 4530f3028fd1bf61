Threshold voltage by slack at 1.1 GHz
=====================================

The threshold swap by slack (``flow/vt_by_slack.tcl``, run h2) now runs in
both grades, so that LVT and SLVT cells stand only where a path needs them.
The 1.1 GHz layout of run f5 is otherwise unchanged: the swap runs in the
final report's hook on the routed database, keeps every footprint and every
wire, and leaves the clock tree alone. Run f6 built the tree with the setting
in ``flow/config.mk`` (``make final views report-final check-cells
check-floorplan scan-sim xcheck``, every own check passing) and ran ``signoff
run signoff/cdist.toml -j 8 --record`` (15 min)::

   SIGNOFF PASS cdist: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The hook's log::

   vt_by_slack: 1920 cells swapped in 266 rounds, 4.6 s
   vt_by_slack: before    R   35655 ( 94.7 %)  L    1703 (  4.5 %)  SL    273 (  0.7 %)
   vt_by_slack: after     R   37563 ( 99.8 %)  L      42 (  0.1 %)  SL     26 (  0.1 %)
   vt_by_slack: worst setup (slow) 86.95 ps before, 10.19 ps after
   vt_by_slack: worst hold (fast) 7.01 ps before, 7.01 ps after

.. list-table::
   :header-rows: 1

   * - Figure
     - f5
     - f6
   * - setup, SS
     - +95.1 ps
     - +18.7 ps
   * - hold, FF
     - +5.8 ps
     - +5.8 ps
   * - LVT, SLVT share of logic
     - 4.5 %, 0.7 %
     - 0.1 %, 0.1 %
   * - leakage at TT
     - 1.041 mW
     - 1.037 mW
   * - power on the workload
     - 55.68 mW
     - 55.61 mW
   * - IR drop, VDD and VSS
     - 0.84 %, 0.91 %
     - 0.84 %, 0.91 %
   * - ``clk_core`` port skew at SS
     - 12.6 ps
     - 12.4 ps

The swap gives back 76 ps of setup for 3.5 uW of leakage: the eight macros
leak about 1.03 mW of the total, and the logic's share at TT is a few
microwatts. Setup at SS keeps 18.7 ps, with the 10 % derate on the macros'
typical view inside it. ``make paths`` agrees with the sign-off within
0.02 ps. Setup at SS, the ten worst endpoints::

   from     startpoint               to       endpoint                     slack
   ch3      credits_q[0]             ch3      g_entry[6].u_entry_gate/ENA   18.7
   store    g_ring[2].first_kind[0]  store    g_ring[0].read_pointer[6]     19.2
   ch2      credits_q[1]             ch2      g_entry[2].u_entry_gate/ENA   19.2
   ch3      credits_q[0]             ch3      g_entry[7].u_entry_gate/ENA   19.2
   merge    state[1]                 store    g_ring[1].credit_pulse        19.9
   ingress  edge_data[38]            ingress  decode_q[168]                 22.1
   ingress  edge_data[38]            ingress  ready_q                       22.2
   ch2      credits_q[1]             ch2      g_entry[1].u_entry_gate/ENA   23.5
   ch2      credits_q[1]             ch2      g_entry[3].u_entry_gate/ENA   24.2
   hub      broadcast_mask_q[3]      ch1      g_entry[7].u_entry_gate/ENA   25.8

The channels' entry clock-gate enables, which hang on the credit count, the
store's read pointers and the ingress decode now lead, all within 7 ps. With
the swap they hold as many RVT cells as 10 ps of margin allows, so the
numbers say what RVT alone reaches, not what limits the clock. The hold
paths, the clock tree and the scan chains are those of f5.
