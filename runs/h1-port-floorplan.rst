Port registers at their pins (1.25 GHz)
=======================================

In the 1.0 layout channel 3's logic lay in the south middle and east, away
from its south-west pins, and mixed with channel 0's. The cause is the store:
ring N's macro pair trades 132 nets with channel N, and the pairs stood in
ring order from the west, so channel 0 (south-east pins) was pulled west and
channel 3 (south-west pins) east. Channel 1 and 2 traded places the same way
in the north.

Two changes in the floorplan scripts of the 1.25 GHz grade fix it:

* ``flow/macros.tcl`` takes the pairs' order from ``CDIST_RING_ORDER``
  (default ``0 1 2 3``, so the 1.1 GHz floorplan is unchanged). The grade sets
  ``3 1 0 2``, so the two west pairs serve the channels with pins on the west
  halves of the north and south edges, and the two east pairs the others.
* ``flow/port_regions.tcl`` (before global placement) finds every port's
  register by tracing the port's net, and fences those registers in a strip
  along their pins, filled to half its free rows. Behind each channel's strip a
  band takes the rest of that channel's logic, at the core's mean density. The
  ingress and readback registers get strips on the west edge. Cells without a
  unit in their name join the unit that most of their neighbours belong to.
  ``flow/port_regions_end.tcl`` stitches the scan chains and then releases the
  regions, so that repair and clock-tree buffers may go anywhere.

Attempts
--------

Each row is a placement of the 1.0 RTL at 800 ps (``make place-1250
paths-place-1250``), all at 8 threads except h1b (4 threads, a separate
checkout). Worst slack is at SS with estimated wires and an ideal clock.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Worst setup (ps)
     - Worst port group (ps)
     - What the picture showed
   * - h0
     - 1.0 floorplan
     - +21.2
     - +34.6, ``ch2_link_up``
     - channel 3 in the south-east, channel 0 in the south middle
   * - h1a
     - ring order ``1 3 2 0``
     - -2.5, ``ch1_tx_data``
     - -2.5
     - channels 3 and 0 at their pins, channel 1 pulled to the north-east
   * - h1b
     - strips and channel bands, ring order unchanged
     - -49.5, ingress ``ready_q``
     - +78.2
     - channels at their pins, ingress and merge squeezed into 8 um bands
   * - h1c
     - strips only, ring order ``1 3 2 0``
     - -25.8, merge to ring 0
     - +62.2
     - ring 0's logic at the east edge, far from the merge
   * - h1d
     - strips only, ring order ``3 1 0 2``
     - +34.5
     - +81.1
     - channels 1 and 3 in the middle of their bands, mixed with the hub
   * - h1e
     - strips and channel bands, ring order ``3 1 0 2``
     - -6.6, merge ``term``
     - +70.6, ``rbo_ready``
     - every channel behind its own pins, front end at the west edge

h1d had the best placement slack, but only its port registers sat at the
pins: the channels' logic stayed in the middle of the north and south bands.
h1e is what the floorplan asks for, and its placement miss is in the merge
unit, which repair after the tree closes. Its regions, from the placement log:

.. code-block:: text

   port_ch0   ( 80.60  1.08) to (158.80  3.78) um, cells 103.7 um2 in 210.6 um2 of free rows (49 %)
   port_ch3   (  2.12  1.08) to ( 80.32  3.78) um, cells 103.6 um2 in 210.7 um2 of free rows (49 %)
   body_ch0   ( 80.60  3.78) to (158.80 14.04) um, cells 550.7 um2 in 800.7 um2 of free rows (69 %)
   body_ch3   (  6.26  3.78) to ( 80.32 14.58) um, cells 546.0 um2 in 798.1 um2 of free rows (68 %)
   2677.9 um2 of cells left outside the regions, in 3800.8 um2 of free rows (70 %)

Routed
------

Routed with the hold margin of run t1 (25 ps) and timed by the sign-off's
``slack`` and ``electrical`` groups, h1e missed setup by 6.9 ps on
``ch0_rx_data[41]`` to ``g_channel[0].u_channel.rx_data_q[41]``. The
register now stands at its pin, so the wire is short and hold repair had put
three buffers (123 ps) on the input, leaving 203 ps of the 300 ps budget for
the rest. Run h1f adds a setup margin of 20 ps, which setup repair aims for and
hold repair keeps:

.. list-table::
   :header-rows: 1

   * - Figure
     - t1 (1.0 floorplan)
     - h1e
     - h1f
   * - setup, SS
     - +24.2 ps
     - -6.9 ps
     - +13.4 ps
   * - hold, FF
     - +13.6 ps
     - +13.3 ps
     - +14.2 ps
   * - worst setup path
     - merge timeout counter
     - ``ch0_rx_data[41]``
     - ``ch0_rx_data[29]``
   * - logic instances
     - 43,490
     - 43,729
     - 43,639

h1f's placement is the same twice over (the DEF's checksum repeats), and the
1.1 GHz layout rebuilt with the new scripts is byte for byte that of run f5.
The layout picture of h1f is ``doc/images/cdist_1250_layout.png``.
