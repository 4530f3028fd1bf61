Revision 1.4 with push and skip registers
=========================================

Runs e7 (1.1 GHz) and e8 (1.25 GHz) put revision 1.4 (interface
specification, section Die enable, revision 1.4) on the revision 1.3 layouts
of runs e3 and e4 again, with a new map of its hub onto the spares. Runs e5
and e6 had put a gate into the issue decision and brought an allow bit from
the channels' corners (the record of runs e5 and e6, section Why setup is
missed). Here the RTL holds the push set itself in a register, and its
complement in a second one for the space test, so the issue decision keeps
the gates it had. The behaviour is that of e5: the bench, the models and
every rule are unchanged.

Run e8 is a missed approach. With release 1.5 the 1.25 GHz grade is built
on every layer from revision 1.4 instead (record of runs b1 to b5), and the
metal-only revision 1.4 at 1.25 GHz left make and the sign-off
configurations with its two pending rows. Commit 47b19da holds it:
``signoff/cdist_1250_eco14.toml``, ``eco/design14_1250.json``, its rows of
``tb/pending`` and a ``make signoff-1250`` that builds it. Its best figure
stays -84.8 ps of setup at SS.

Both runs took the ECO inputs of commit ff2e1ff. Each ran ``make eco
PATCH=eco/die_enable_fixes.tcl ECO_BASE=...`` on its grade's revision 1.3
database with the make's thread count, the own checks on the patched layout
(``make REV=14 report-final check-cells check-floorplan scan-sim xcheck
scan-decode``), ``signoff run signoff/cdist_eco14.toml -j 8 --record``
(``cdist_1250_eco14``), and then ``make REV=14 views``, ``make REV=14
eco-paths`` and ``make REV=14 picture``::

   e7: PASS  frozen       10 of 10 items passed
   e7: PASS  electrical   13 of 13 items passed
   e7: PASS  slack        42 of 42 items passed
   e7: PASS  equiv        6 of 6 items passed
   e7: PASS  gatesim      24 of 24 items passed
   e7: PASS  goals        12 of 12 items passed
   e7: SIGNOFF PASS cdist_eco14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   e8: OPEN  slack        setup/func/SS: -0.084775 ns (at least 0), g_channel[2].u_channel.space_q/QN
       to spare_20_flop/D; 10 of 19456 endpoints miss [open: the row of tb/pending]
   e8: OPEN  goals        setup_slack_func_SS_ns: -0.084775 (at least 0.022)
   e8: SIGNOFF OPEN cdist_1250_eco14 (not signed off): 27 passed; open: slack, goals

The 1.1 GHz grade signs off revision 1.4 with every goal met: no cell
added, removed, moved or resized, setup at SS +20.4 ps against the goal of
20 ps, hold at FF +14.3 ps. At 1.25 GHz everything passes but setup at SS and
its goal, which ``tb/pending`` holds under ``cdist_1250_eco14``; the slew
misses of e6 are gone, and their rows with them.

The design
----------

The RTL change is in the hub alone (``eco/die_enable_fixes.patch``). The
allow register of e5, whose AND with the mask gave the push set, becomes
``push_q``, the push set, with the same next value as that AND had: a header
loaded behind an end flit takes the incoming mask's usable channels, a later
beat keeps the push set, a waiting header adds the mask's usable channels,
and the push set clears when an end flit leaves with no beat behind it; all
of it gated by the usable bits and cleared by reset or scan. ``skip_q``
holds the complement from the same next value, and the space test reads it.
The rest of the hub, the merge, the registers and the APB slave are as in
e5. The bench's twelve runs pass on the new RTL, and ``make rev14-mutants``
catches all 35 mutants, of which the six that named the allow register now
name the push and skip registers with the same intent.

``eco/die_enable_fixes.tcl`` maps the push set so:

- a push flip-flop beside each bit of the broadcast mask register takes over
  every load of that register's output, so the flit pushes, the CRC domains,
  the check results and the readback command see the push set through the
  mask's own buffers;
- a skip flip-flop beside the gate where each mask bit meets its channel's
  space flag drives that gate's input alone, straight from its QN, without
  the inverter the mask went through; the issue decision, whose worst path
  had +29.0 ps in revision 1.3, keeps +25.5 ps at 1.1 GHz
  (``u_ingress.ready_q``);
- the next value comes from two AO22 gates a channel by the drivers of the
  broadcast register's load enable and next valid bit: one selects the loaded
  or the waiting value with the load enable, the other that or the value
  with no beat behind with the valid flag, whose two selects are already
  gated by reset or scan; all terms before them are early and carry the
  usable bit. The next value and its complement then go out to the two
  flip-flops over spare buffers;
- the hub's four flip-flops take their next values from NAND multiplexers
  with selects of their own, and every late term drives a few pins at most,
  through buffers where it fans out;
- the stage estimates the base's timing first (slow corner, wires extracted
  from the routed database, the via resistances of the sign-off's
  extraction for this estimate only) and taps each register that the
  revision reads, and the reset, on the net of its tree whose paths have the
  most room, through a spare beside that net's driver; the merge's command
  mask is tapped on its own output, where the estimate was too kind;
- where a cut-short flag joins a response bit that an inverter drives, a
  NAND takes the inverter's input beside the response register, and the
  inverter is tied off (the four retired cells of the floorplan check).

What changed
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - e7, 1.1 GHz
     - e8, 1.25 GHz
   * - spares taken by revision 1.4
     - 281: 24 NAND2, 19 NOR2, 31 AND2, 11 OR2, 16 AO22, 23 AOI21,
       32 XOR2, 37 INV, 59 BUF, 29 flip-flops
     - 282: 25 NAND2, 18 NOR2, 31 AND2, 15 OR2, 15 AO22, 24 AOI21,
       30 XOR2, 37 INV, 58 BUF, 29 flip-flops
   * - revision 1.3's spares given back and kept
     - 8 (3 AND2, 5 INV), 48
     - 4 (3 OR2, 1 NAND2), 44
   * - spares in use and left, of 702; base cells tied off
     - 329, 373; 4
     - 326, 376; 4
   * - cells rewired, nets routed by the stage (``changes.txt``)
     - 346, 414
     - 340, 398
   * - ``frozen``: added, removed, resized, moved, nets rerouted
     - 0, 0, 0, 0, 478
     - 0, 0, 0, 0, 465
   * - worst setup at SS: revision 1.3, e5/e6, e7/e8 (goal)
     - +23.8, -141.8, +20.4 ps (20 ps)
     - +23.2, -229.0, -84.8 ps (22 ps)
   * - setup at TT and FF
     - +182.6, +244.8 ps
     - +107.5, +150.1 ps
   * - worst hold at FF (goal 10 ps), in both modes
     - +14.3 ps
     - +14.4 ps
   * - scan shift at SS, setup
     - +229.3 ps
     - +170.2 ps
   * - inputs over the 320 ps slew limit
     - 0
     - 0
   * - power on the workload, leakage at TT
     - 56.0 mW, 1.04 mW
     - 58.5 mW, 1.04 mW
   * - static IR drop, worst rail
     - 0.92 %
     - 0.97 %
   * - coverage of lines and branches, mutants (all, control)
     - 98.9 %, 99.0 %; 96.7 %, 100 %
     - 98.9 %, 99.0 %; 93.3 %, 100 %

The 29 new flip-flops are, per channel, the push bit, the skip bit, the
usable bit, the dropped bit and the cut-short flag, the merge's copy of the
usable bit, and the hub's header, end flit, after-end and going-on bits and
the merge's wait flag. With revision 1.3's four they stand off the scan
chains, and the floorplan check names all 33 in its ``off_chain`` line.

What limits the 1.25 GHz grade
------------------------------

The worst paths of e8 all end at the spare flip-flops: the push set's next
value needs the load enable, which the issue decision settles 0.72 ns after
the clock edge at this grade, and the valid flag, 0.78 ns, which the reset
reaches late. From there two AO22 stages, an inverter and the buffers across
the macro row to the skip flip-flops beside the space test take the rest of
the 0.8 ns cycle, and the path closes through the space test itself, since
the skip set feeds the issue decision that sets the load enable. The three
attempts in ``tb/pending`` (allow flip-flops at the space flags, run e6; a
push register beside the mask register, trials ua to uc; push and skip
registers on one-hot selects, trials ud to um and run e8) moved the miss from
-229.0 to -84.8 ps. Base paths of the faster grade keep at least +14.2 ps
(``u_merge.owed_starts[11]`` and ``u_store.g_ring[3].count[4]``, from the
merge's current die), under that grade's goal of 22 ps.

Trials
------

Each trial was a full ECO on revision 1.3's layout at four threads followed
by the sign-off's ``slack`` and ``electrical`` checks (``--only
slack,electrical``); a probe of the sign-off's own parasitics and constraints
listed every endpoint under +20 ps. Runs e7 and e8 rebuilt the last trial at
the make's thread count and came out with the same figures.

.. list-table::
   :header-rows: 1

   * - Trials
     - What changed
     - worst setup at SS, 1.1 / 1.25 GHz
   * - ua to uc
     - push register beside the mask register, fed from late selects relayed
       to each channel; then the skip register beside the space test
     - -224.4 / -382.1 to -329.6 / -416.1 ps
   * - ud to uf
     - one-hot selects, reset applied by the selects, buffers on every term
       that fans out
     - -275.3 / -731.9 to -134.0 / -157.1 ps
   * - ug to uj
     - late gates by the hub, placed before the other gates, taps before
       the selects, NAND response path
     - -56.7 / -172.4 to -31.6 / -139.4 ps
   * - uk to um
     - hub flip-flops on NAND multiplexers, the estimate in the library's
       unit of time, the command mask tapped on its own output, a buffer on
       the going-on bit
     - +18.4 / -89.2 to +20.4 / -84.8 ps

Changed paths
-------------

``make eco-paths REV=14`` times every endpoint that the revision's spares
reach on both layouts, revision 1.3 against revision 1.4, each with its own
sign-off's parasitics and constraints. The whole tables are
``build/cdist/eco/die_enable_fixes/paths/table.txt`` and its 1.25 GHz twin;
the groups that lost most are:

.. list-table::
   :header-rows: 1

   * - Endpoints (e7, 1.1 GHz)
     - count
     - setup, 1.3 to 1.4
     - hold, 1.3 to 1.4
   * - ``u_store.g_ring[*].credit_pulse/D``
     - 4
     - +26.4 to +21.3
     - +71.2 to +71.3
   * - ``u_ingress.ready_q/D``
     - 1
     - +29.0 to +25.5
     - +83.0 to +83.6
   * - ``u_store.g_ring[*].read_pointer[*]/D``
     - 28
     - +31.5 to +29.2
     - +45.5 to +45.5
   * - ``u_ingress.packet_crc_q[*]/D``
     - 32
     - +43.1 to +40.4
     - +40.6 to +40.6
   * - ``u_merge.timeout_count[*]/D``
     - 24
     - +42.0 to +41.8
     - +48.5 to +48.5
   * - ``g_channel[*].u_channel.g_entry[*].u_entry_gate.u_icg/ENA``
     - 32
     - +42.2 to +43.4
     - +112.1 to +112.3
   * - ``u_hub.running_q[*]/D``
     - 128
     - +55.4 to +54.9
     - +38.2 to +37.7
   * - ``u_store.g_ring[*].count[*]/D``
     - 32
     - +69.0 to +69.3
     - +52.2 to +52.2
   * - the spare flip-flops (new)
     - 33
     - +35.7 to +415.3
     - +54.7 to +167.7

.. list-table::
   :header-rows: 1

   * - Endpoints (e8, 1.25 GHz)
     - count
     - setup, 1.3 to 1.4
     - hold, 1.3 to 1.4
   * - ``u_merge.owed_starts[*]/D``
     - 16
     - +33.9 to +14.2
     - +45.7 to +45.8
   * - ``u_store.g_ring[*].count[*]/D``
     - 32
     - +28.4 to +14.2
     - +49.3 to +49.3
   * - ``u_store.g_ring[*].first_kind[*]/D``
     - 8
     - +29.9 to +22.8
     - +36.5 to +36.6
   * - ``u_ingress.ready_q/D``
     - 1
     - +22.5 to +23.1
     - +89.8 to +90.0
   * - ``u_store.g_ring[*].credit_pulse/D``
     - 4
     - +32.2 to +23.7
     - +69.2 to +69.7
   * - ``g_channel[*].u_channel.space_q/D``
     - 4
     - +26.8 to +26.0
     - +67.0 to +67.0
   * - ``u_store.g_ring[*].u_ram_low.u_read_gate.u_icg/ENA``
     - 4
     - +32.2 to +26.0
     - +145.8 to +146.5
   * - ``u_merge.g_queue[*].entry[*]/D``
     - 16
     - +569.1 to +26.1
     - +28.2 to +82.8
   * - the spare flip-flops (new)
     - 33
     - -85.2 to +133.3
     - +38.4 to +182.2

The worst setup of e7, +20.4 ps, is a base path that the revision does not
reach (``u_regs.command_address[9]`` to ``u_regs.response_data[22]``, +27.5
ps in revision 1.3 by the sign-off of e3). None of its cells or pins changed.
Its loss of 7.1 ps comes from three of its nets that the router moved beside
the new wires and from coupling on its launch clock (section Why the worst
base path lost 7.1 ps). Of the paths
that the spares reach, the store's credit pulses lost most, through the tap
on the merge's command mask. At 1.25 GHz the spare flip-flops are the worst
endpoints (down to -85.2 ps by this timing, -84.8 ps by the sign-off).

The picture ``doc/images/cdist_eco14_layout.png``
(``cdist_1250_eco14_layout.png``) rings revision 1.4's spares red and
revision 1.3's kept spares cyan: the hub east of the macro row, the skip
flip-flops by the space test north and south of it, and the merge.

Spares by cluster
-----------------

Written by ``scripts/spare_clusters.py`` from each run's ``spares.txt`` and
``changes.txt`` (``--earlier`` revision 1.3's list). A cluster holds 13
spares.

1.1 GHz, run e7:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Revision 1.3, kept
     - Revision 1.3, given back
     - Revision 1.4
     - Left
   * - spare_00
     - 1 ao22
     - none
     - none
     - 12
   * - spare_01
     - none
     - none
     - none
     - 13
   * - spare_02
     - none
     - none
     - none
     - 13
   * - spare_03
     - none
     - none
     - none
     - 13
   * - spare_04
     - none
     - none
     - none
     - 13
   * - spare_05
     - none
     - none
     - 1 and2
     - 12
   * - spare_06
     - none
     - none
     - 1 and2, 1 buf
     - 11
   * - spare_07
     - none
     - none
     - 1 and2, 1 buf, 1 flop, 1 inv, 1 xor2
     - 8
   * - spare_08
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 xor2
     - 2
   * - spare_09
     - none
     - none
     - 1 and2, 1 buf, 1 flop, 2 inv, 1 xor2
     - 7
   * - spare_10
     - none
     - none
     - 1 and2
     - 12
   * - spare_11
     - none
     - none
     - none
     - 13
   * - spare_12
     - 1 and2, 1 ao22
     - none
     - 1 or2
     - 10
   * - spare_13
     - 1 ao22
     - none
     - none
     - 12
   * - spare_14
     - none
     - none
     - none
     - 13
   * - spare_15
     - none
     - none
     - 1 buf
     - 12
   * - spare_16
     - none
     - none
     - 1 and2
     - 12
   * - spare_17
     - none
     - none
     - 1 and2, 2 buf
     - 10
   * - spare_18
     - none
     - none
     - 1 and2, 2 buf, 1 flop, 1 xor2
     - 8
   * - spare_19
     - none
     - none
     - 1 and2, 1 ao22, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 1
   * - spare_20
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 0
   * - spare_21
     - none
     - none
     - 1 and2, 2 buf, 1 flop, 2 inv, 2 nand2, 1 xor2
     - 4
   * - spare_22
     - none
     - none
     - 1 and2, 1 buf, 1 flop, 1 xor2
     - 9
   * - spare_23
     - none
     - none
     - 1 and2
     - 12
   * - spare_24
     - none
     - none
     - 1 and2, 1 buf, 1 flop, 1 xor2
     - 9
   * - spare_25
     - none
     - none
     - none
     - 13
   * - spare_26
     - none
     - none
     - 1 and2, 1 aoi21, 2 buf, 1 flop, 2 inv, 1 xor2
     - 5
   * - spare_27
     - none
     - none
     - 2 buf, 1 flop, 1 xor2
     - 9
   * - spare_28
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 1 nor2, 1 xor2
     - 5
   * - spare_29
     - none
     - none
     - 1 and2, 1 aoi21, 2 buf, 1 flop, 1 xor2
     - 7
   * - spare_30
     - 1 and2, 1 ao22, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2
     - none
     - 1 aoi21, 1 xor2
     - 0
   * - spare_31
     - 1 and2, 1 ao22, 1 flop, 2 nand2, 1 nor2, 1 or2
     - none
     - 1 aoi21, 1 buf, 1 xor2
     - 3
   * - spare_32
     - 1 ao22, 2 nand2
     - none
     - 1 nor2, 1 or2
     - 8
   * - spare_33
     - none
     - 1 and2
     - 1 buf, 1 inv, 1 xor2
     - 10
   * - spare_34
     - none
     - 1 and2, 2 inv
     - 2 buf, 1 flop, 1 xor2
     - 9
   * - spare_35
     - 1 and2, 1 buf
     - 1 inv
     - 1 aoi21, 1 buf, 1 flop, 1 nor2, 1 xor2
     - 6
   * - spare_36
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 1 nand2, 1 nor2, 1 or2, 1 xor2
     - 1
   * - spare_37
     - 1 or2
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 xor2
     - 0
   * - spare_38
     - 1 or2
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 xor2
     - 0
   * - spare_39
     - 1 or2
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2
     - 1
   * - spare_40
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 1 nor2, 1 or2
     - 3
   * - spare_41
     - none
     - none
     - 1 and2, 1 aoi21, 2 buf, 1 flop, 1 nor2
     - 7
   * - spare_42
     - 1 and2, 1 ao22, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2
     - none
     - 1 aoi21, 1 xor2
     - 0
   * - spare_43
     - 1 and2, 1 ao22, 1 flop, 2 nand2, 1 nor2
     - none
     - 1 or2, 1 xor2
     - 5
   * - spare_44
     - none
     - none
     - 1 ao22, 1 xor2
     - 11
   * - spare_45
     - none
     - none
     - 1 xor2
     - 12
   * - spare_46
     - none
     - 1 and2, 2 inv
     - 1 aoi21, 2 buf, 1 flop, 1 nor2, 1 xor2
     - 7
   * - spare_47
     - none
     - none
     - 1 and2, 1 aoi21, 2 buf, 1 flop, 2 inv, 1 nor2, 1 xor2
     - 4
   * - spare_48
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 1 nand2, 1 nor2, 1 or2, 1 xor2
     - 1
   * - spare_49
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 0
   * - spare_50
     - 1 or2
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 xor2
     - 0
   * - spare_51
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 0
   * - spare_52
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2
     - 1
   * - spare_53
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 1 inv, 1 nor2, 1 xor2
     - 4

1.25 GHz, run e8:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Revision 1.3, kept
     - Revision 1.3, given back
     - Revision 1.4
     - Left
   * - spare_00
     - 1 ao22
     - none
     - 1 or2
     - 11
   * - spare_01
     - none
     - none
     - none
     - 13
   * - spare_02
     - none
     - none
     - none
     - 13
   * - spare_03
     - none
     - none
     - none
     - 13
   * - spare_04
     - none
     - none
     - none
     - 13
   * - spare_05
     - none
     - none
     - 1 and2
     - 12
   * - spare_06
     - none
     - none
     - 1 and2, 1 buf
     - 11
   * - spare_07
     - none
     - none
     - 1 and2, 2 buf, 1 flop
     - 9
   * - spare_08
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 xor2
     - 2
   * - spare_09
     - none
     - none
     - 1 and2, 1 buf, 1 flop, 1 inv, 1 xor2
     - 8
   * - spare_10
     - none
     - none
     - 1 and2
     - 12
   * - spare_11
     - none
     - none
     - none
     - 13
   * - spare_12
     - 1 and2, 1 ao22
     - none
     - 1 aoi21, 1 nand2, 1 or2
     - 8
   * - spare_13
     - 1 ao22
     - none
     - 1 or2
     - 11
   * - spare_14
     - none
     - none
     - none
     - 13
   * - spare_15
     - none
     - none
     - 2 buf
     - 11
   * - spare_16
     - none
     - none
     - 1 and2, 1 buf
     - 11
   * - spare_17
     - none
     - none
     - 1 and2, 2 buf, 1 flop, 1 inv, 1 xor2
     - 7
   * - spare_18
     - none
     - none
     - 1 and2, 2 buf, 1 flop, 1 xor2
     - 8
   * - spare_19
     - none
     - none
     - 1 and2, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 or2, 1 xor2
     - 2
   * - spare_20
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 0
   * - spare_21
     - none
     - none
     - 1 and2, 1 ao22, 2 buf, 1 flop, 2 inv, 2 nand2, 1 xor2
     - 3
   * - spare_22
     - none
     - none
     - 1 and2, 1 buf, 1 flop, 1 inv, 1 xor2
     - 8
   * - spare_23
     - none
     - none
     - 1 and2
     - 12
   * - spare_24
     - none
     - none
     - 1 and2, 1 aoi21, 1 buf, 1 flop, 1 nor2, 1 xor2
     - 7
   * - spare_25
     - none
     - none
     - 1 xor2
     - 12
   * - spare_26
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 1 nor2, 1 xor2
     - 3
   * - spare_27
     - none
     - none
     - 2 buf, 1 flop
     - 10
   * - spare_28
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 1 nand2, 1 nor2, 1 or2, 1 xor2
     - 1
   * - spare_29
     - none
     - none
     - 1 and2, 1 aoi21, 2 buf, 1 flop, 1 nor2, 1 xor2
     - 6
   * - spare_30
     - 1 and2, 1 ao22, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2
     - none
     - 1 aoi21, 1 xor2
     - 0
   * - spare_31
     - 1 and2, 1 ao22, 1 flop, 1 nand2, 1 nor2, 1 or2
     - 1 nand2
     - 1 buf, 1 xor2
     - 5
   * - spare_32
     - 1 ao22, 2 nand2
     - none
     - 1 nor2
     - 9
   * - spare_33
     - 1 inv
     - none
     - 1 inv, 1 xor2
     - 10
   * - spare_34
     - none
     - 1 or2
     - 1 aoi21, 2 buf, 1 flop, 1 xor2
     - 8
   * - spare_35
     - 1 buf
     - 1 or2
     - 1 and2, 1 aoi21, 1 buf, 1 flop, 2 inv, 1 nor2, 1 xor2
     - 4
   * - spare_36
     - 1 or2
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 1 nand2, 1 nor2, 1 xor2
     - 1
   * - spare_37
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 0
   * - spare_38
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 0
   * - spare_39
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 0
   * - spare_40
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 1 nand2, 1 nor2, 1 or2
     - 2
   * - spare_41
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop
     - 7
   * - spare_42
     - 1 and2, 1 ao22, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2
     - none
     - 1 aoi21, 1 xor2
     - 0
   * - spare_43
     - 1 and2, 1 ao22, 1 flop, 2 nand2, 1 nor2
     - none
     - 1 or2, 1 xor2
     - 5
   * - spare_44
     - none
     - none
     - none
     - 13
   * - spare_45
     - none
     - none
     - 1 xor2
     - 12
   * - spare_46
     - none
     - none
     - 1 xor2
     - 12
   * - spare_47
     - none
     - 1 or2
     - 1 and2, 1 aoi21, 2 buf, 1 flop, 1 nor2, 1 xor2
     - 6
   * - spare_48
     - none
     - none
     - 1 and2, 1 aoi21, 2 buf, 1 flop, 2 inv, 1 nand2, 1 nor2, 1 or2, 1 xor2
     - 2
   * - spare_49
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 0
   * - spare_50
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 0
   * - spare_51
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2
     - 1
   * - spare_52
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 1 inv, 1 nor2
     - 5
   * - spare_53
     - none
     - none
     - 1 buf, 1 flop
     - 11

Own checks and hand-off views
-----------------------------

On both patched layouts check_cells finds 0 off-list instances, the floorplan
check passes, the scan shift and the X check pass on RTL and netlist, and
``make scan-decode`` passes with the push and skip registers among the 33
spare flip-flops checked at reset before capture. Each first failed on its
bad input.

``make REV=14 views`` first failed on both layouts: the hand-off SDC of each
mode kept the reference register that the sign-off picks at SS, and at FF
(1.1 GHz, 3.53 ps) or TT (1.25 GHz, 4.06 ps) the sign-off picks another whose
clock arrives further off than the 2 ps that the read-back allows. The views
now hold a hand-off SDC for each mode and corner (``cdist_func.sdc`` at SS,
``cdist_func_TT.sdc``, ``cdist_func_FF.sdc`` and the same for shift), each
written by the timer in a session of its own at its corner and read back at
that corner, alone on the hand-off SPEF and against the sign-off. Every
read-back then agrees with the sign-off to 0.000 ps, and every view check
passes in both grades.

Not met or not run
------------------

- Setup at SS at 1.25 GHz, -84.8 ps, and its goal, in ``tb/pending``.
- ``record``: the runs with ``--record`` wrote their rows to
  ``runs/signoff.csv``, so nothing was compared.
- The trials' figures come from the sign-off's ``slack`` and ``electrical``
  checks alone; the equivalence, the check against the RTL and the bench on
  the netlist ran in e7 and e8 only.

Why the worst base path lost 7.1 ps
-----------------------------------

The worst setup path of e7 at SS runs from ``u_regs.command_address[9]`` to
``u_regs.response_data[22]`` through the same twelve cells as in revision 1.3.
The sign-off gives it +27.5 ps in e3 and +20.4 ps in e7 (0.027486 and 0.020355
ns in each sign-off's ``sta.tsv``). We timed the path again in both layouts,
each from its own DEF with its own sign-off's SS parasitics, constraints as
read (``timing/func/SS/effective.sdc``) and Liberty copies, and got both
figures to the last digit. We then compared the two reports stage by stage,
with each net's parasitics from the two SPEFs and its routed wires from the
two DEFs::

   # CDIST_LEFS and CDIST_LIBS as the sign-off's layout/export.tcl and
   # timing/func/SS/sta.tcl list them
   CDIST_DEF=build/cdist/eco/die_enable/cdist.def \
     CDIST_SPEF=build/signoff/cdist_eco/parasitics/SS.spef \
     CDIST_SDC=build/signoff/cdist_eco/timing/func/SS/effective.sdc \
     CDIST_FROM='u_regs.command_address[9]$_DFF_P_/CLK' \
     CDIST_TO='u_regs.response_data[22]$_DFF_P_/D' CDIST_OUT=e3 \
     openroad -no_splash -no_init -threads 4 -exit scripts/path_stages.tcl
   # the same for e7 with die_enable_fixes/cdist.def and signoff/cdist_eco14
   python3 scripts/path_parasitics.py \
     --before e3/path.rpt build/signoff/cdist_eco/parasitics/SS.spef \
       build/cdist/eco/die_enable/cdist.def \
     --after e7/path.rpt build/signoff/cdist_eco14/parasitics/SS.spef \
       build/cdist/eco/die_enable_fixes/cdist.def \
     --changes build/cdist/eco/die_enable_fixes/changes.txt

Three nets of the data path were rerouted, although the ECO stage changed
none of their pins and none is among the 414 nets that ``changes.txt`` lists
as routed again. By our count from the two DEFs and ``changes.txt``, the 478
nets that ``frozen`` counts as rerouted are 287 new nets, 109 base nets whose
pins the stage moved, 18 nets it removed, and 64 base nets that the router
moved out of the way of the new wires. All three of this path's lie north of
the macro row around x = 88 µm, y = 65 to 67 µm, where the hub's new nets
run:

- ``net2923``, the output of ``rebuffer2923``, came down from M7 at x = 88.21
  µm to y = 65.6 µm. ``eco_neither``, the hub's NOR of the after-end and end
  bits on ``spare_50_nor2``, now runs on that M7 track from y = 65.6 µm
  north, so ``net2923`` leaves M7 at 65.1 µm, steps 0.4 µm east on M6 and
  comes back west on M4. It gained 2.0 µm of wire, three vias, 100 Ω and
  0.50 fF, of which 0.24 fF is coupling to the new nets
  ``eco_ring_empty_3_n`` and ``eco_cut_true_2``.
- ``_13265_``, from the NAND2 ``_31506_`` to ``rebuffer2923``, lost pieces of
  its M2 and M3 wires next to the buffer to ``_13279_`` and ``net1941``, base
  nets that the router moved in the same place. It gained 0.2 µm, three vias,
  59 Ω and 0.06 fF.
- ``_13605_``, from the AND4 ``_31844_`` to ``_31851_``, ran straight along
  M6 at y = 67.02 µm from x = 81.6 to 96.3 µm. ``eco_keep_0``, channel 0's
  keep gate on ``spare_36_nor2``, now crosses that track at x = 87.8 µm, and
  the net hops over it on M5 and M7. It gained 1.0 µm, four vias, 58 Ω and
  0.25 fF.

The launch clock arrives 1.1 ps later as well. ``clknet_0__09914_``, the
clock of the command registers behind their gate, kept its route, but
``_13660_`` now runs beside it with 0.90 fF of coupling. That net fed the
retired inverter ``_31900_`` and now goes to the AOI21 of ``spare_30``, so
the stage routed it again. ``_13664_``, which went the same way from
``_31904_`` to ``spare_42``, took 0.38 fF away. The capture clock goes
through the response registers' own gate, so pessimism removal does not take
this back (14.8 ps in both).

Setup at SS, e3 to e7, each with its own sign-off's parasitics. Load is the
driver's total load with pins, slew is at the driver, the wire delay runs to
the next pin on the path, and the change is that of the arrival at the driver:

.. list-table::
   :header-rows: 1

   * - Stage, driver and net
     - load (fF)
     - slew (ps)
     - cell delay (ps)
     - wire delay (ps)
     - arrival change (ps)
   * - launch clock, ``clkbuf_0__09914_``, ``clknet_0__09914_``
     - 25.11 to 25.66
     - 41.8 to 42.6
     - 37.2 to 37.4
     - 8.6 to 9.1
     - +0.3
   * - launch clock, ``clkbuf_leaf_0__09914_``
     - 4.24
     - 28.1
     - 44.4 to 44.7
     - 1.1
     - +1.2
   * - ``command_address[9]/QN``, ``_29177_`` (AND4), ``_31500_`` (AND4)
     - 1.30, 13.69 to 13.71, 2.77
     - 38.2, 61.0, 27.0
     - 91.1 to 91.2, 43.9, 34.0
     - 0.1, 9.5, 0.2
     - +1.2
   * - ``_31506_`` (NAND2), ``_13265_``
     - 2.72 to 2.78
     - 55.5 to 56.2
     - 37.7 to 38.1
     - 0.6 to 0.7
     - +1.6
   * - ``rebuffer2923``, ``net2923``
     - 13.62 to 14.12
     - 75.8 to 79.5
     - 66.2 to 66.4
     - 6.5 to 8.5
     - +1.9
   * - ``_31507_`` (OR3)
     - 5.59
     - 47.7 to 47.8
     - 58.7 to 59.7
     - 1.7
     - +4.9
   * - ``rebuffer3098``, ``_31841_`` (OA22)
     - 11.11, 8.18 to 8.21
     - 60.9, 71.0 to 71.2
     - 60.4, 74.4 to 74.5
     - 0.8, 5.1
     - +5.0
   * - ``_31844_`` (AND4), ``_13605_``
     - 6.16 to 6.40
     - 101.4 to 105.1
     - 99.9 to 101.5
     - 2.4 to 2.7
     - +6.7
   * - ``_31851_`` (OAI21)
     - 0.61
     - 31.5 to 32.1
     - 30.8 to 31.3
     - 0.0
     - +7.4
   * - ``_31852_`` (OR4), ``_31856_`` (OR2)
     - 1.83, 13.87 to 13.80
     - 36.1, 87.4 to 87.0
     - 74.0 to 74.1, 77.1 to 77.0
     - 0.4, 10.3
     - +7.3
   * - arrival at ``response_data[22]/D``; required time
     -
     -
     -
     -
     - 1107.0 to 1114.3; 1134.5 to 1134.7
   * - slack
     -
     -
     -
     -
     - +27.5 to +20.4 (-7.1)

The nets whose parasitics changed, from the SPEFs (capacitance without the
pins) and the DEFs:

.. list-table::
   :header-rows: 1

   * - Net
     - route
     - wire (µm), vias
     - R (Ω)
     - ground, coupling (fF)
     - what moved
   * - ``net2923``
     - rerouted
     - 61.96 to 63.95, 37 to 40
     - 1450 to 1550
     - 6.84 to 6.97, 2.23 to 2.60
     - ``eco_neither`` on its M7 track
   * - ``_13605_``
     - rerouted
     - 28.50 to 29.52, 12 to 16
     - 640 to 698
     - 2.96 to 3.12, 2.03 to 2.11
     - ``eco_keep_0`` across its M6 track
   * - ``_13265_``
     - rerouted
     - 7.38 to 7.56, 11 to 14
     - 419 to 478
     - 0.77 to 0.80, 0.27 to 0.30
     - base nets moved beside it
   * - ``clknet_0__09914_``
     - same
     - 147.08, 44
     - 2441
     - 10.71 to 10.97, 10.39 to 10.68
     - ``_13660_`` routed beside it

Of the 7.3 ps that the arrival lost, ``net2923`` and the OR3 behind it take
3.0 ps, ``_13605_`` with the slower edge into the OAI21 2.4 ps, the launch
clock 1.2 ps up to the register's output, and ``_13265_`` with the buffer
behind it 0.7 ps. The other stages add up to nothing, and the required time
gained 0.1 ps, mostly from a shorter setup time. So the ECO costs slack on
base paths that it does not touch wherever the router moves base nets to
make room for the new wires, and ``frozen`` counts those nets among the
rerouted ones without telling them apart. A later metal change around the hub
should expect the same.

``scripts/path_stages.tcl`` fails on a pin that the layout lacks (``pin
u_regs.command_address[9]$_DFF_Q_/CLK: 0 found``), on an empty pin list and
without a path or pin list. ``scripts/path_parasitics.py`` fails on two
reports of different paths (``the paths differ at stage 5``), on a report cut
short before its slack (``no complete path``) and on a ``--changes`` file
without the list of nets routed again. We saw each of these fail once.

We did not trace the 1.25 GHz grade, where base endpoints such as
``u_merge.owed_starts[*]`` lost up to 19.7 ps (+33.9 to +14.2 ps). The same
two scripts apply there.
