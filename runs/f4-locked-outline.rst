Whole sign-off on the locked outline
====================================

Run f4 is the whole sign-off of the layout with the new power grid (run record
Power grid without M7 straps), on the die outline that the specification's
limits now fix at 160.92 x 80.46 µm. It was built from commit 8b2f7fb (the
new grid and the hand-off views) with ``make final views
report-final check-cells check-floorplan scan-sim xcheck`` and then ``signoff
run signoff/cdist.toml -j 8 --record``, which took 10 min 21 s. Every own check
passed, and the view checks, the scan shift and the X check first failed on
their bad inputs as they should. The sign-off ended::

   PASS  goals        5 of 5 items passed
   SIGNOFF PASS cdist: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The goals check holds ``die_area_um2`` (12,947.6) inside its bounds of 12,947
to 12,948. The record check had nothing to compare, since this run wrote
``runs/signoff.csv`` afresh.

.. list-table::
   :header-rows: 1

   * - Figure
     - f2
     - f4
   * - setup slack, SS
     - +49.9 ps
     - +105.6 ps
   * - hold slack, FF
     - +7.5 ps
     - +7.2 ps
   * - IR drop, worst rail
     - 0.98 %
     - 0.90 %
   * - power on the workload
     - 55.7 mW
     - 55.8 mW
   * - clock-pin slew, TT
     - 32.9 ps
     - 29.9 ps
   * - port skew
     - 9.0 ps
     - 15.8 ps
   * - logic instances after layout
     - 37,353
     - 38,109
   * - SLVT share
     - 0.5 %
     - 1.2 % (461)
   * - cell area
     - 6,220 µm²
     - 6,294 µm²
   * - wire length
     - 312,770 µm
     - 314,392 µm

Worst paths
-----------

``make paths`` timed the f4 database with the parasitics that the sign-off
extracted, one mode and corner a session. Its worst slacks agree with the
sign-off's to within 0.4 ps. Units come from the instance names. Setup at SS
in ``func``, ten worst endpoints:

::

   from     startpoint      to       endpoint       slack
   merge    skid_data[121]  merge    term[9]        105.2
   merge    skid_data[102]  merge    term[1]        107.5
   merge    skid_data[116]  merge    term[0]        108.0
   merge    skid_data[18]   merge    term[2]        108.0
   merge    skid_data[29]   merge    term[30]       108.0
   merge    skid_data[120]  merge    term[27]       109.7
   ingress  edge_data[9]    ingress  decode_q[130]  112.9
   merge    skid_data[9]    merge    term[3]        114.4
   ingress  edge_data[21]   ingress  ready_q        114.7
   merge    skid_data[98]   merge    term[12]       115.1

Hold at FF in ``func``, ten worst endpoints. Every one ends on a scan input,
because the scan flop's SI to CLK hold check stays in force with ``scan_en``
held low:

::

   from   startpoint              to     endpoint                      slack
   ch3    tx_data_q[80]           ch3    g_entry[3].data_q[27]/SI        7.2
   ch3    tx_data_q[107]          store  g_ring[0].stage_data[98]/SI     7.3
   ch1    rx_data_q[96]           store  g_ring[1].stage_data[116]/SI    7.9
   ch1    g_entry[2].data_q[111]  ch1    g_entry[6].data_q[111]/SI       8.1
   merge  out_data[94]            merge  skid_data[109]/SI               8.1
   merge  out_data[125]           merge  skid_data[113]/SI               8.3
   merge  out_data[110]           store  g_ring[0].count[7]/SI           8.4
   ch0    g_entry[7].data_q[7]    ch3    g_entry[5].data_q[79]/SI        8.5
   ch0    g_entry[1].data_q[72]   store  g_ring[2].stage_data[0]/SI      8.6
   ch1    tx_data_q[5]            ch1    g_entry[6].data_q[19]/SI        8.8

Each port group against its budget, setup at SS and hold at FF. "Used" is the
period less the budget and the setup slack, that is the part of the cycle
spent inside the block, with the clock skew to the reference register, the
setup time and the uncertainty:

::

   group              period  budget   setup   used  port             hold
   ingress inputs        909     365   263.8  280.2  ing_valid        18.9
   ingress outputs       909     365   219.4  324.6  ing_ready        75.0
   readback inputs       909     365   120.0  424.0  rbo_ready        25.9
   readback outputs      909     365   240.7  303.3  rbo_data[32]     35.5
   channel 0 inputs      909     500   135.6  273.4  ch0_rx_data[65]  17.6
   channel 0 outputs     909     500   122.0  287.0  ch0_tx_valid     32.1
   channel 1 inputs      909     500   120.3  288.7  ch1_rx_data[28]  19.4
   channel 1 outputs     909     500   119.4  289.6  ch1_tx_data[28]  43.0
   channel 2 inputs      909     500   132.0  277.0  ch2_rx_data[77]  18.9
   channel 2 outputs     909     500   149.6  259.4  ch2_link_up      24.7
   channel 3 inputs      909     500   129.1  279.9  ch3_rx_data[61]  12.1
   channel 3 outputs     909     500   120.2  288.8  ch3_tx_data[65]  42.1
   APB inputs          10000    4500  5311.1  188.9  apb_penable       9.6
   APB outputs         10000    4500  5217.5  282.5  apb_prdata[0]    51.4

The output rows read a few tens of picoseconds lower than the sign-off's own
port figures, because the timer of ``make paths`` takes the clock at an
output's reference register as a capture clock, with the opposite derate. The
input rows agree with the sign-off's within a picosecond.

Shift mode: the worst setup path at SS is the APB to core crossing, bounded at
909 ps, at +645.2 ps. The worst path on a chain is ``scan_out[8]`` at
+5,303 ps, and the worst hold at FF is the first of the hold paths above,
+7.2 ps.

What limits the clock
---------------------

Setup binds in the merge unit, from the skid register's data to the output
CRC terms (``term``), then in the ingress from the edge register to the header
decode and to ``ready_q``. Both are one cycle of XOR trees and multiplexers
over 128-bit words, with 105 to 115 ps to spare at 909 ps, so these paths alone
would allow about 810 ps (1.23 GHz) at SS. A faster clock would
first need the merge's CRC terms split over two stages, then the ingress
decode, and it would shrink every port's internal time with the period: the
readback input ``rbo_ready``, which drives the output register's hold enables
without a register, already uses 424 ps of its 544 ps, and would be the first
port to need its own register. Hold is set by the scan shift paths and the
hold margin of the flow, not by the clock.
