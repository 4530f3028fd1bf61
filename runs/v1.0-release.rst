Release run 1.0
===============

The release run built commit c6a110a from a clean clone, with an empty build
folder and the installed tools alone: ``make signoff`` (restricted libraries,
synthesis, the flow to GDS, the hand-off views with their checks, the final
report, the cell, floorplan and scan checks, the scan shift, the X check and
the whole sign-off), then ``signoff run signoff/cdist.toml --release -j 8`` on
the same build. Both took 22 min 1 s together at 8 cores. Every own check
first failed on its bad input and then passed (check_sdc, check_abstract 16
of 16, check_liberty 23 of 23, check_scan_file 11 of 11, check_cells PASS,
check_floorplan 28 of 28, SCAN PASS, XCHECK PASS on RTL and netlist). Both
sign-off runs ended::

   PASS  goals        5 of 5 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS cdist: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The routed DEF is identical, byte for byte, to that of run f5, and every
figure equals ``runs/signoff.csv``: setup +95.1 ps at SS, hold +5.8 ps at FF,
IR drop 0.91 %, power 55.7 mW, die area 12,947.6 µm² inside the goal of
12,947 to 12,948 µm². Nothing is open, and no check is waived.

Not applicable, as the sign-off printed: ``frozen`` (nothing is frozen),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no view is committed),
``levels`` (the macros are not hardened blocks of this project) and
``faults`` (no planted fault is listed).

Worst paths
-----------

``make paths`` on the release build, with the parasitics that this sign-off
extracted. Its worst slacks agree with the sign-off's within 0.2 ps. Setup at
SS in ``func``, ten worst endpoints:

::

   from       startpoint       to       endpoint          slack
   merge      skid_data[121]   merge    term[9]            94.9
   ch3        frame_addr_q[0]  ch3      frame_addr_q[23]   95.1
   merge      skid_data[82]    merge    term[0]           100.0
   regs       packet_count[1]  regs     packet_count[29]  100.2
   regs       packet_count[1]  regs     packet_count[30]  101.3
   rbo_ready  rbo_ready        merge    out_data[123]     103.5
   merge      skid_data[50]    merge    term[1]           104.9
   ingress    edge_data[103]   ingress  decode_q[149]     106.5
   ch3        frame_addr_q[0]  ch3      frame_addr_q[22]  108.2
   rbo_ready  rbo_ready        merge    out_data[114]     108.3

Hold at FF in ``func``, ten worst endpoints. Each ends on a scan input,
because the scan flop's SI to CLK hold check stays in force with ``scan_en``
low, and the same paths are the shift mode's worst hold:

::

   from   startpoint             to       endpoint                  slack
   ch3    g_entry[3].data_q[29]  ch3      g_entry[7].data_q[14]/SI    5.9
   regs   command_address[8]     ingress  edge_data[118]/SI           6.9
   ch0    g_entry[4].data_q[2]   ch0      g_entry[3].data_q[2]/SI     7.9
   ch1    g_entry[0].data_q[81]  ch1      g_entry[4].data_q[89]/SI    8.0
   ch0    g_entry[6].data_q[23]  ch0      g_entry[5].data_q[3]/SI     8.3
   ch1    g_entry[5].data_q[68]  ch1      g_entry[7].data_q[64]/SI    8.4
   ch1    g_entry[0].data_q[78]  ch1      g_entry[7].data_q[27]/SI    8.5
   ch1    g_entry[6].data_q[22]  ch1      g_entry[2].data_q[26]/SI    8.5
   ch1    g_entry[6].data_q[69]  ch1      g_entry[4].data_q[69]/SI    8.6
   merge  out_data[126]          merge    skid_data[89]/SI            8.7

Each port group against its budget: setup at SS, hold at FF. "Used" is the
period less the budget and the setup slack, the part of the cycle spent
inside the block with the clock skew to the reference register, the setup
time and the uncertainty. The output rows read a few tens of picoseconds
lower than the sign-off's own port figures (the run record of f4 gives the
reason), and the input rows agree with them within a picosecond.

::

   group              period  budget   setup   used  port              register                       hold
   ingress inputs        909     365   284.1  259.9  ing_data[3]       ingress edge_data[3]           15.6
   ingress outputs       909     365   232.4  311.6  ing_ready         ingress ready_q                63.8
   readback inputs       909     365   103.5  440.5  rbo_ready         merge out_data[123]            18.0
   readback outputs      909     365   215.8  328.2  rbo_data[1]       merge out_data[1]              50.1
   channel 0 inputs      909     500   133.4  275.6  ch0_rx_valid      ch0 rx_valid_q                 17.3
   channel 0 outputs     909     500   130.2  278.8  ch0_link_up       ch0 link_up_q                  34.5
   channel 1 inputs      909     500   143.6  265.4  ch1_rx_data[80]   ch1 rx_data_q[80]              11.8
   channel 1 outputs     909     500   112.3  296.7  ch1_tx_data[102]  ch1 tx_data_q[102]             31.9
   channel 2 inputs      909     500   128.5  280.5  ch2_rx_data[73]   ch2 rx_data_q[73]              11.5
   channel 2 outputs     909     500   141.8  267.2  ch2_link_up       ch2 link_up_q                  35.6
   channel 3 inputs      909     500   111.3  297.7  ch3_rx_data[6]    ch3 rx_data_q[6]               15.0
   channel 3 outputs     909     500   114.1  294.9  ch3_tx_data[21]   ch3 tx_data_q[21]              35.1
   APB inputs          10000    4500  5323.8  176.2  apb_pwdata[7]     apb request_data[7]             9.3
   APB outputs         10000    4500  5232.4  267.6  apb_pslverr       apb_reset_monitor released[1]  54.6

Shift mode: the worst setup path at SS is the APB to core crossing, bounded at
909 ps, at +692.7 ps, and the worst on a chain is ``scan_out[8]`` at
+5,320 ps. The worst hold at FF is +5.9 ps, the first hold path above.

What limits the clock
---------------------

Four kinds of path share the last 15 ps of setup margin at SS. The merge
unit's output CRC terms (``skid_data`` to ``term``) are one cycle of XOR trees
over a 128-bit beat. Channel 3's 24-bit frame address and the register file's
32-bit packet count are incrementers whose carry crosses the whole word. The
readback input ``rbo_ready``, which drives the output register's hold enables
without a register of its own, uses 441 ps of the 544 ps that its 365 ps
budget leaves. These paths alone would allow about 815 ps (1.23 GHz) at SS. A
faster clock would first need the CRC terms split over two cycles, the two
counters split into a registered low part and a carried high part, and a
register on ``rbo_ready``, which would add a cycle to the readback output's
stall response; the port budgets, fixed in picoseconds, would then take a
larger share of each cycle. Hold is set by the scan shift paths and the
flow's hold margin, not by the clock.
