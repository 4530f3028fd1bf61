Metal-only ECO trial on the 1.1 GHz grade
=========================================

The trial patch is no longer in ``eco/``, which holds only what make builds:
``eco/hold_channel_inputs.tcl`` is in commit c532e98 and earlier
(``git show c532e98:eco/hold_channel_inputs.tcl``).
It was signed off with the configurations of release 1.2, which took the
base's synthesized netlist as the reference.

Run e1 proves the ECO stage on the layout of run k1. The patch
``eco/hold_channel_inputs.tcl`` puts a spare buffer pair in front of two of
the three registers with the least hold at FF in k1, all three behind channel
3's input ports: ``rx_data_q[47]`` (+14.09 ps) and ``rx_data_q[2]`` (+14.81
ps). The patch was written from the rounded path summary, where
``rx_data_q[56]`` (+14.77 ps) reads the same as ``rx_data_q[2]``, so the third
was left and is now the block's worst. It was applied with ``make eco PATCH=eco/hold_channel_inputs.tcl``
(16 s at 4 threads) and signed off with ``signoff run signoff/cdist_eco.toml
-j 8 --record`` (about 12 min)::

   PASS  frozen       11 of 11 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   SIGNOFF PASS cdist_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

The trial is not released. Its record rows in ``runs/signoff.csv`` carry the
name ``cdist_eco``.

The stage and the sign-off were run again on the 1.1 GHz layout built anew from
commit 0daae08 (the k1 record, first section): the same six cells and eight
nets changed (20 s), and the sign-off again ended SIGNOFF PASS with 29 checks
passed, ``frozen`` 11 of 11, the same figures (hold +14.77 ps, setup
+26.50 ps, 56.09 mW) and the recorded rows of this rerun.

What changed
------------

The stage took the nearest cluster with both buffers free for each register,
moved the buffers' pins off the cluster's tie net, and routed the eight
touched nets again. It checked before routing that every cell kept its
master, place and orientation; before this run it refused
``tests/cases/eco_moves_cell.tcl``, which moves ``spare_00_nor2`` by 216 nm::

   # 6 cells and 8 nets
   g_channel[3].u_channel.rx_data_q[2]$_DFF_P_/D    net7570           spare_02_buf_1_y
   g_channel[3].u_channel.rx_data_q[47]$_DFF_P_/D   net7644           spare_03_buf_1_y
   spare_02_buf_0/A                                 spare_02_tie_net  net7570
   spare_02_buf_1/Y                                 -                 spare_02_buf_1_y
   spare_03_buf_0/A                                 spare_03_tie_net  net7644
   spare_03_buf_1/Y                                 -                 spare_03_buf_1_y
   (and the pair's middle nets spare_02_buf_0_y, spare_03_buf_0_y)

The detailed router reported no violation and no antenna fault. The sign-off's
``frozen`` check compared the result with k1's final DEF on base layers,
pins, pin order, outline, placement, clock tree, ports and logic:
``cells_added 0``, ``cells_removed 0``, ``cells_resized 0``, ``cells_moved
0``, ``nets_rerouted 8``. ``equiv`` proved the layout against the same
synthesized netlist, since two buffers change no function.

Timing
------

.. list-table::
   :header-rows: 1

   * - Slack, func mode
     - k1
     - e1
   * - ``rx_data_q[47]`` of channel 3, hold at FF
     - +14.1 ps
     - +40.0 ps
   * - ``rx_data_q[2]`` of channel 3, hold at FF
     - +14.8 ps
     - +41.5 ps
   * - the same two, setup at SS
     - +191.2 and +189.7 ps
     - +132.9 and +130.2 ps
   * - worst hold at FF
     - +14.1 ps
     - +14.8 ps (``ch3_rx_data[56]``)
   * - worst setup at SS
     - +26.5 ps
     - +26.5 ps
   * - power on the workload
     - 56.09 mW
     - 56.09 mW

Each pair adds about 26 ps of hold at FF and costs about 59 ps of setup at
SS, for two BUFx2 and a detour of 4 to 6 um to the cluster and back. The
block's worst hold rose only from +14.1 to +14.8 ps, because it now sits on
the next port of the same group. A fix for the whole group would need more
pairs than the clusters near channel 3's pins hold (each cluster has one).

Not checked
-----------

The trial exercises one patch command, ``buffer_pair``. A functional patch
(gates and a flop from the clusters) and the 1.25 GHz grade, which has no ECO
configuration of its own, were not tried.
