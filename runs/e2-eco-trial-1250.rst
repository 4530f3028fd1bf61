Metal-only ECO trial on the 1.25 GHz grade
==========================================

The trial patch is no longer in ``eco/``, which holds only what make builds:
``eco/hold_worst_1250.tcl`` is in commit c532e98 and earlier
(``git show c532e98:eco/hold_worst_1250.tcl``).
It was signed off with the configurations of release 1.2, which took the
base's synthesized netlist as the reference.

Run e2 proves the ECO stage and the faster grade's ECO sign-off configuration
(``signoff/cdist_1250_eco.toml``) on the layout of run k3, the released
1.25 GHz layout. The patch ``eco/hold_worst_1250.tcl`` puts a spare buffer
pair in front of the three pins with the least hold at FF in the sign-off's
path table of k3, read unrounded as the record of run e1 advises: the read
address ``raddr_in[4]`` of ring 3's low macro (+14.39 ps) and the scan inputs
of ``tx_data_q[49]`` in channel 3 (+14.64 ps) and ``tx_data_q[102]`` in
channel 2 (+14.79 ps). It was applied with ``make eco-1250
PATCH=eco/hold_worst_1250.tcl`` (19 s) and signed off with ``signoff run
signoff/cdist_1250_eco.toml -j 8 --record`` (about 13 min)::

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   figures: ... power_mw=58.61 period_ns=0.8 setup_slack_ns=0.026197 hold_slack_ns=0.014916 ...
   SIGNOFF PASS cdist_1250_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

The trial is not released. Its record rows in ``runs/signoff.csv`` carry the
name ``cdist_1250_eco``.

What changed
------------

The stage took the nearest cluster with both buffers free for each pin, moved
the buffers' pins off the cluster's tie net and routed the touched nets again;
before that it refused ``tests/cases/eco_moves_cell.tcl``. From its
``changes.txt``::

   u_store.g_ring[3].u_ram_low.u_macro/raddr_in[4]    _10544_   spare_14_buf_1_y
   g_channel[3].u_channel.tx_data_q[49]/SI            _01625_   spare_01_buf_1_y
   g_channel[2].u_channel.tx_data_q[102]/SI           _01530_   spare_50_buf_1_y
   spare_14_buf_0/A, spare_01_buf_0/A, spare_50_buf_0/A   from their tie nets to the three source nets
   spare_14_buf_1/A, spare_01_buf_1/A, spare_50_buf_1/A   from their tie nets to the pairs' middle nets
   12 nets routed again: the three source nets, the three tie nets and the six new nets

The sign-off's ``frozen`` check compared the result with k3's final DEF on
base layers, pins, pin order, outline, placement, clock tree, ports and logic:
``cells_added 0``, ``cells_removed 0``, ``cells_resized 0``, ``cells_moved
0``, ``nets_rerouted 15``. A comparison of the nets sections of the two DEFs
that the check wrote gives the three beyond the stage's list: ``_09595_``,
``_20586_`` and ``_20822_``, untouched nets that the detailed router moved to
make room. The clock tree kept every wire. ``equiv`` proved the layout against
the base's synthesized netlist.

Timing
------

The endpoint figures come from the open timer on each DEF with the
sign-off's parasitics of that layout and the grade's functional constraints,
set up as ``scripts/handoff_sdc.tcl`` sets them; the worst figures are the
sign-off's.

.. list-table::
   :header-rows: 1

   * - Slack, func mode
     - k3
     - e2
   * - ``raddr_in[4]`` of ring 3's low macro, hold at FF
     - +14.39 ps
     - +73.82 ps
   * - ``tx_data_q[49]/SI`` of channel 3, hold at FF
     - +14.64 ps
     - +47.41 ps
   * - ``tx_data_q[102]/SI`` of channel 2, hold at FF
     - +14.79 ps
     - +41.89 ps
   * - the same three, setup at SS
     - +467.5, +672.5, +673.6 ps
     - +345.8, +599.5, +613.7 ps
   * - worst hold at FF
     - +14.39 ps
     - +14.92 ps (``ch3_rx_data[67]``)
   * - worst setup at SS
     - +24.60 ps
     - +26.20 ps
   * - power on the workload
     - 58.61 mW
     - 58.61 mW

The nearest free cluster to the macro lies at its lower-left corner, well away
from the address pin, so that pair added 59 ps of hold and cost 122 ps of
setup on a path that has hundreds to spare. The worst hold now sits on an
input port of channel 3. The worst setup, still on the channel 0 input
``rx_data_q[42]``, rose by 1.6 ps although the patch does not touch that path.
Port delays count from a reference register's clock arrival, which the
rerouted nets may have moved; this was not traced.

Not checked
-----------

Only ``buffer_pair`` was exercised, as in run e1. The stage chooses a cluster
by distance from the cell's origin, which for a macro is its corner, not the
pin; a patch on a macro pin far from that corner gets a longer detour than it
needs. The scan shift simulation was not run on the patched netlist, whose
chains keep their order with two buffer pairs on scan hops.
