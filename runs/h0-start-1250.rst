Start figures of the 1.25 GHz grade
===================================

The faster grade starts from the 1.1 GHz design as released: the same RTL,
the same layout settings and floorplan, with the core clock at 800 ps in both
the synthesis constraints and the layout's. Run h0 built the tree of commit
2e68f5d with ``make place-1250 groute-1250 paths-place-1250``. Synthesis
met its own estimate of 800 ps with 1 ps to spare (27,223 cells, 9,363
registers, against 27,134 at 909 ps).

``scripts/stage_paths.tcl`` reports the setup paths of a stage at SS in the
functional mode, and ``scripts/stage_summary.py`` counts the clk_core
endpoints within 100 ps of failing by the unit that launches and the unit
that captures. At placement the wires are estimated and the clock is ideal.
The global-route figures are taken after the flow's repair at that stage, with
global-route parasitics and the built tree.

Worst setup paths by kind
-------------------------

At placement, 90 endpoints lie within 100 ps and none fails::

   from             to                endpoints  failing  worst  worst endpoint
   merge            merge                    21        0   21.2  timeout_count[23]
   ch2              port ch2_link_up          1        0   34.6  ch2_link_up
   ch3              ch3                      21        0   41.2  tx_data_q[116]
   regs             regs                      5        0   41.3  packet_count[30]
   ingress          ingress                  14        0   49.4  decode_q[168]
   core_reset_sync  ch3                       8        0   77.2  tx_data_q[106]
   ch1              ch1                       4        0   79.9  tx_data_q[3]
   ch0              port ch0_link_up          1        0   82.4  ch0_link_up

At global route, 1,620 endpoints lie within 100 ps and none fails::

   from                to                  endpoints  failing  worst  worst endpoint
   ingress             ingress                   110        0   14.4  decode_q[146]
   merge               merge                      40        0   14.4  timeout_hit
   ch2                 ch2                        90        0   16.5  g_entry[7].u_entry_gate/ENA
   ch1                 ch1                        13        0   16.9  g_entry[4].u_entry_gate/ENA
   hub                 ch0                         6        0   17.2  credits_q[3]
   ch0                 ch0                        27        0   19.0  g_entry[7].u_entry_gate/ENA
   ch3                 ch3                        73        0   21.2  g_entry[7].u_entry_gate/ENA
   regs                regs                       11        0   22.1  response_data[22]
   ch3                 port ch3_tx_data          127        0   23.6  ch3_tx_data[0]
   ch3                 merge                       2        0   24.1  timeout_count[9]

The merge unit's timeout counter leads at placement, then channel 3's output
registers behind its FIFO-empty flag. After the tree and the repair at global
route, the ingress decode (``edge_data`` to ``decode_q``) and the timeout
counter lead together, then the channels' entry clock-gate enables, which
hang on the credit count, and the channel output registers.

Port groups
-----------

At 800 ps the links leave 300 ps inside the block and the front end 435 ps.
"Used" is the part of the period taken inside the block, with the skew to the
reference register, setup time and uncertainty.

Placement::

   group              period  budget  inside   used   slack  port              register
   ingress inputs        800     365     435  252.2   182.8  ing_data[68]      ingress edge_data[68]
   ingress outputs       800     365     435  264.9   170.1  ing_ready         ingress ready_q
   readback inputs       800     365     435  323.0   112.0  rbo_ready         merge out_data[12]
   readback outputs      800     365     435  274.0   161.0  rbo_data[4]       merge out_data[4]
   channel 0 inputs      800     500     300  168.8   131.2  ch0_rx_valid      ch0 rx_valid_q
   channel 0 outputs     800     500     300  217.6    82.4  ch0_link_up       ch0 link_up_q
   channel 1 inputs      800     500     300  156.1   143.9  ch1_rx_data[123]  ch1 rx_data_q[123]
   channel 1 outputs     800     500     300  207.9    92.1  ch1_tx_data[38]   ch1 tx_data_q[38]
   channel 2 inputs      800     500     300  143.8   156.2  ch2_rx_data[19]   ch2 rx_data_q[19]
   channel 2 outputs     800     500     300  265.4    34.6  ch2_link_up       ch2 link_up_q
   channel 3 inputs      800     500     300  184.2   115.8  ch3_rx_data[9]    ch3 rx_data_q[9]
   channel 3 outputs     800     500     300  206.0    94.0  ch3_tx_data[115]  ch3 tx_data_q[115]
   APB inputs          10000    4500    5500  163.5  5336.5  apb_penable       apb penable_q
   APB outputs         10000    4500    5500  298.8  5201.2  apb_pslverr       apb pready

Global route::

   group              period  budget  inside   used   slack  port              register
   ingress inputs        800     365     435  299.4   135.6  ing_data[88]      ingress edge_data[88]
   ingress outputs       800     365     435  303.2   131.8  ing_ready         ingress ready_q
   readback inputs       800     365     435  406.2    28.8  rbo_ready         merge out_data[55]
   readback outputs      800     365     435  305.9   129.1  rbo_data[42]      merge out_data[42]
   channel 0 inputs      800     500     300  259.5    40.5  ch0_rx_data[114]  ch0 rx_data_q[114]
   channel 0 outputs     800     500     300  270.9    29.1  ch0_link_up       ch0 link_up_q
   channel 1 inputs      800     500     300  264.0    36.0  ch1_rx_data[127]  ch1 rx_data_q[127]
   channel 1 outputs     800     500     300  273.1    26.9  ch1_tx_data[65]   ch1 tx_data_q[65]
   channel 2 inputs      800     500     300  253.8    46.2  ch2_rx_data[19]   ch2 rx_data_q[19]
   channel 2 outputs     800     500     300  259.2    40.8  ch2_tx_data[54]   ch2 tx_data_q[54]
   channel 3 inputs      800     500     300  262.7    37.3  ch3_rx_data[9]    ch3 rx_data_q[9]
   channel 3 outputs     800     500     300  276.4    23.6  ch3_tx_data[0]    ch3 tx_data_q[0]
   APB inputs          10000    4500    5500  198.0  5302.0  apb_pwdata[11]    apb request_data[11]
   APB outputs         10000    4500    5500  345.0  5155.0  apb_pslverr       apb pready

The channel groups use 254 to 276 ps of their 300 ps at global route, and
``rbo_ready`` 406 ps of 435.

Known risks
-----------

The die CRC loops (each die's ``running_q`` in the hub) and the broadcast ready
(from a channel's ``space_q`` through the hub's issue decision) at placement::

   risk             from  startpoint     to       endpoint       slack
   die CRC loop     hub   running_q[16]  hub      running_q[15]  116.4
   broadcast ready  ch1   space_q        ingress  ready_q        112.8

and at global route::

   risk             from  startpoint     to   endpoint                     slack
   die CRC loop     hub   running_q[34]  hub  running_q[56]                 83.2
   broadcast ready  ch2   space_q        ch2  g_entry[7].u_entry_gate/ENA   21.4

Sign-off subset
---------------

The same layout was routed (``make final-1250``: global-route overflow 134
tracks on the adjusted capacity, all with free tracks, and no detailed-route
violation) and timed with ``signoff run signoff/cdist_1250.toml --only
slack,electrical,clocks``::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.8 setup_slack_ns=0.026238 hold_slack_ns=0.006949

.. list-table::
   :header-rows: 1

   * - Check
     - Worst path
     - Slack
   * - setup, SS
     - ``u_merge.timeout_count[1]`` to ``u_merge.timeout_hit``
     - +26.2 ps
   * - output setup, SS
     - ``g_channel[0].u_channel.link_up_q`` to ``ch0_link_up``
     - +62.6 ps
   * - hold, FF
     - ``g_channel[2]`` entry data to a ``g_channel[1]`` scan input
     - +6.9 ps

No path report at either stage, nor the routed layout, calls for an RTL
change: every path meets 800 ps with the 1.0 RTL. The hold margin is as thin
as the 1.1 GHz design's, and the channel logic is still spread as in 1.0, so
the grade's closure works on the floorplan, the hold margin and the threshold
mix.
