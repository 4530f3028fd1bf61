Closure of the 1.25 GHz grade
=============================

Run h2 is the first whole sign-off of ``signoff/cdist_1250.toml``. It built the
tree of commit a6fddfd with ``make final-1250 views-1250 report-final-1250
check-cells-1250 check-floorplan-1250 scan-sim-1250 xcheck-1250`` (every own
check passing, each first failing on its bad input) and then ran ``signoff run
signoff/cdist_1250.toml -j 8 --record`` (11.5 min)::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS cdist_1250: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The layout is the RTL of release 1.0 (no path called for a change, run h0)
with the floorplan of run h1f, hold repair aimed 25 ps over the check, setup
repair aimed 20 ps over it, and the threshold swap by slack after routing.
The synthesized netlist of the 1.1 GHz grade, and its whole layout, rebuilt
from this tree byte for byte as in run f5.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.25 GHz, run h2
     - 1.1 GHz, run f5
   * - setup, SS
     - +14.4 ps at 800 ps
     - +95.1 ps at 909 ps
   * - hold, FF
     - +11.8 ps
     - +5.8 ps
   * - logic instances (LVT, SLVT)
     - 43,038 (1.3 %, 0.6 %)
     - 37,631 (4.5 %, 0.7 %)
   * - power on the workload, leakage
     - 58.8 mW, 1.040 mW
     - 55.7 mW, 1.041 mW
   * - IR drop, VDD and VSS
     - 0.81 % and 0.95 %
     - 0.84 % and 0.91 %
   * - clock slew at TT, port skew at SS
     - 34.3 ps, 8.1 ps
     - 32.5 ps, 12.6 ps

Worst paths
-----------

``make paths-1250`` times the final database with the sign-off's parasitics,
one mode and corner a session. It agrees with the sign-off within 1.5 ps
except on outputs, where its timer takes the reference register's clock as a
capture clock and reads up to 7.5 ps lower, so its worst setup path is an
output that the sign-off puts at +41.7 ps::

   worst slack         here  sign-off  difference
   setup, func, SS     6.87     14.38       -7.51  differs
   hold, func, FF     13.29     11.81       +1.49
   setup, shift, SS  538.38    538.39       -0.01
   hold, shift, FF    13.29     11.81       +1.49

Setup at SS, the ten worst endpoints::

   from     startpoint          to           endpoint           slack
   ch3      tx_data_q[14]       ch3_tx_data  ch3_tx_data[14]      6.9
   ch3      tx_data_q[31]       ch3_tx_data  ch3_tx_data[31]      9.2
   ch3      tx_data_q[15]       ch3_tx_data  ch3_tx_data[15]     10.0
   ch3      tx_data_q[22]       ch3_tx_data  ch3_tx_data[22]     11.1
   ch3      tx_data_q[9]        ch3_tx_data  ch3_tx_data[9]      12.8
   ch3      tx_data_q[17]       ch3_tx_data  ch3_tx_data[17]     13.9
   ch3      tx_data_q[28]       ch3_tx_data  ch3_tx_data[28]     14.0
   ingress  edge_data[25]       ingress      decode_q[168]       14.1
   regs     command_address[2]  regs         response_data[22]   14.4
   ch3      tx_data_q[16]       ch3_tx_data  ch3_tx_data[16]     15.3

Hold at FF, the ten worst endpoints::

   from         startpoint              to       endpoint            slack
   ch0_rx_data  ch0_rx_data[15]         ch0      rx_data_q[15]        13.3
   ch3_rx_data  ch3_rx_data[82]         ch3      rx_data_q[82]        17.6
   ch3_rx_data  ch3_rx_data[78]         ch3      rx_data_q[78]        17.7
   ch0_rx_data  ch0_rx_data[70]         ch0      rx_data_q[70]        19.0
   ch2          g_entry[6].data_q[13]   ch2      frame_addr_q[2]/SI   19.2
   ch3_rx_data  ch3_rx_data[23]         ch3      rx_data_q[23]        19.5
   ch3_rx_data  ch3_rx_data[68]         ch3      rx_data_q[68]        19.9
   ch3_rx_data  ch3_rx_data[67]         ch3      rx_data_q[67]        20.1
   ch3_rx_data  ch3_rx_data[72]         ch3      rx_data_q[72]        20.4
   ingress      g_skid[1].entry_q[145]  ingress  data_left_q[5]/SI    20.4

Every port group against its budget (setup at SS, hold at FF). At 800 ps the
links leave 300 ps inside the block and the front end 435 ps::

   group              period  budget   setup   used  port              register                hold
   ingress inputs        800     365   142.7  292.3  ing_data[112]     ingress edge_data[112]  27.2
   ingress outputs       800     365   155.0  280.0  ing_ready         ingress ready_q         60.1
   readback inputs       800     365    24.3  410.7  rbo_ready         merge out_data[111]     28.5
   readback outputs      800     365   142.3  292.7  rbo_valid         merge out_valid         34.1
   channel 0 inputs      800     500    19.1  280.9  ch0_rx_data[6]    ch0 rx_data_q[6]        13.3
   channel 0 outputs     800     500    26.7  273.3  ch0_tx_valid      ch0 tx_valid_q          34.5
   channel 1 inputs      800     500    22.4  277.6  ch1_rx_data[78]   ch1 rx_data_q[78]       23.8
   channel 1 outputs     800     500    15.8  284.2  ch1_tx_data[28]   ch1 tx_data_q[28]       34.3
   channel 2 inputs      800     500    23.4  276.6  ch2_rx_data[115]  ch2 rx_data_q[115]      22.3
   channel 2 outputs     800     500    26.3  273.7  ch2_tx_data[95]   ch2 tx_data_q[95]       30.4
   channel 3 inputs      800     500    21.0  279.0  ch3_rx_data[32]   ch3 rx_data_q[32]       17.6
   channel 3 outputs     800     500     6.9  293.1  ch3_tx_data[14]   ch3 tx_data_q[14]       30.1
   APB inputs          10000    4500  5108.5  391.5  apb_psel          apb psel_q              33.0
   APB outputs         10000    4500  5100.1  399.9  apb_pslverr       apb pready              76.9

The known risks, the die CRC loops in the hub and the broadcast ready from the
channels' space flags::

   risk             check  from   startpoint                   to       endpoint            slack
   die CRC loop     setup  hub    running_q[56]                hub      running_q[59]        58.3
   die CRC loop     hold   store  g_ring[0].kind_table[92][0]  hub      running_q[91]/SI     23.4
   broadcast ready  setup  ch1    space_q                      ingress  ready_q              23.8
   broadcast ready  hold   ch2    space_q                      ch2      fifo_count_q[3]/SI   23.6

Scan shift, the worst path of the mode and the worst path into a scan input
or out at a scan output::

   check  corner  scope  from         startpoint             to        endpoint             slack
   setup  SS      mode   regs         response_error         apb       pslverr_q            538.4
   setup  SS      chain  apb          request_data[8]        scan_out  scan_out[8]         5085.6
   hold   FF      mode   ch0_rx_data  ch0_rx_data[15]        ch0       rx_data_q[15]         13.3
   hold   FF      chain  ch2          g_entry[6].data_q[13]  ch2       frame_addr_q[2]/SI    19.2

What limits the clock
---------------------

Three kinds of path now sit within 25 ps of each other. The ingress decode
(``edge_data`` to ``decode_q``, the sign-off's worst at +14.4 ps) and the
register file's response mux (+14.4 ps in the path report) are logic depth in
one cycle. The channels'
input ports use 277 to 281 ps of their 300 ps: each ``rx_data_q`` stands at
its pin, and what the path holds is the port buffer and the hold buffers that
the 25 ps hold target puts on a short wire. ``rbo_ready`` uses 411 ps of its
435 ps. The die CRC loops keep 58 ps and the broadcast ready 24 ps. A faster
clock would first need the hold buffers off the input ports (a smaller hold
target there), then a pipeline stage in the ingress decode and a registered
``rbo_ready``.

Hold margin
-----------

The 1.1 GHz settings leave +5.8 ps at FF, and a flat run at a top reads hold
inside a block 4 to 6 ps worse than the block alone. The faster grade's hold
repair aims 25 ps over the check, which leaves +11.8 ps at the sign-off
(``ch0_rx_data[15]`` into its register), so 6 ps stand after the flat loss. It
costs about 10,700 hold buffers (6,860 after the tree and 3,776 at global route)
against 4,784 at 1.1 GHz.

Threshold voltage
-----------------

``flow/vt_by_slack.tcl`` runs in the final report's hook on the routed
database, with the sign-off's extraction settings. It swaps each LVT and SLVT
logic cell to RVT (or SLVT to LVT) in batches, most slack first, and keeps a
swap where the cell and its drivers keep 10 ps of setup (18 ps on port paths)
and lose no hold below 10 ps. Clock tree cells are left alone, since their
delay moves the skew and the mean arrival that the port budgets count from.
The hook's log::

   vt_by_slack: 4538 cells swapped in 1712 rounds, 17.3 s
   vt_by_slack: before    R   37844 ( 87.9 %)  L    3704 (  8.6 %)  SL   1490 (  3.5 %)
   vt_by_slack: after     R   42221 ( 98.1 %)  L     546 (  1.3 %)  SL    271 (  0.6 %)
   vt_by_slack: worst setup (slow) 19.65 ps before, 10.12 ps after
   vt_by_slack: worst hold (fast) 11.12 ps before, 11.12 ps after

``make vt-mix`` and ``make vt-mix-1250`` count the logic cells by threshold
and take leakage (at TT, the sign-off's power corner) and total power on the
bench's workload from each grade's sign-off record:

.. list-table::
   :header-rows: 1

   * - Grade
     - RVT
     - LVT
     - SLVT
     - Leakage
     - Total power
   * - 1.1 GHz (f5)
     - 35,655 (94.7 %)
     - 1,703 (4.5 %)
     - 273 (0.7 %)
     - 1.041 mW
     - 55.7 mW
   * - 1.25 GHz (h2)
     - 42,221 (98.1 %)
     - 546 (1.3 %)
     - 271 (0.6 %)
     - 1.040 mW
     - 58.8 mW

The faster grade has 14 % more logic cells, nearly all hold buffers in RVT,
and fewer low-threshold cells, because only it has the swap. Leakage is
almost the same in both: the eight macros leak about 1.03 mW of it, and the
logic's share is a few microwatts at TT. The 3.1 mW more in total is the
clock rate (switching and internal power of the logic and the clock tree
scale with it, 1.25 against 1.1 GHz) and the hold buffers. The same swap on a copy
of the 1.1 GHz layout gave back 3.5 uW of leakage and took its setup slack
from +95.1 to +18.7 ps. Run f6 then made the swap part of both grades, so the
1.1 GHz grade now has 0.1 % LVT and 0.1 % SLVT (42 and 26 cells), 1.037 mW of
leakage and 55.6 mW in all. With the swap in both, the faster grade's larger
low-threshold share (1.3 % and 0.6 %) is what its 800 ps paths need.

Hand-off views
--------------

``make views-1250`` wrote and checked every view of this layout in
``build/cdist_1250/views``, each check first failing on its bad input in
tests/cases (the SDC read-back with 5 faults, the abstract, the Liberty and
the scan chain file). The hand-off SDC states the grade's 800 ps and the port
budgets in ns. The scan chains are those of the 1.1 GHz grade in length:
eight core chains of 1,159 or 1,160 flops and one APB chain of 76, and the
scan shift simulation passed on the routed netlist.
