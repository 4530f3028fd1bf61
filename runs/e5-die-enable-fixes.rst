Revision 1.4 as a metal-only ECO
================================

Runs e7 and e8 replaced this map of the revision with push and skip
registers and signed off the 1.1 GHz grade (the record of runs e7 and e8,
revision 1.4 with push and skip registers). This record stays as it was
written: its figures are those of runs e5 and e6, and the scripts it names
have changed since.

Runs e5 (1.1 GHz) and e6 (1.25 GHz) put revision 1.4, the die-enable fixes
(interface specification, section Die enable, revision 1.4), on the revision
1.3 layouts of runs e3 and e4 with spare cells and metal alone. Both took the
ECO inputs of commit b02b2c4. Each ran ``make eco PATCH=eco/die_enable_fixes.tcl
ECO_BASE=...`` on its grade's revision 1.3 database, the own checks on the
patched layout (``make REV=14 report-final check-cells check-floorplan
scan-sim xcheck scan-decode``), ``signoff run signoff/cdist_eco14.toml -j 8
--record`` (``cdist_1250_eco14``), and then ``make REV=14 views``, ``make REV=14
eco-paths`` and ``make REV=14 picture``::

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   e5: FAIL  slack    setup/func/SS: -0.1418 ns (at least 0), spare_35_flop/QN to
       g_channel[1].u_channel.g_entry[7].u_entry_gate.u_icg/ENA; 69 of 19452 endpoints miss
   e5: FAIL  electrical  slew/func/SS and slew/shift/SS: 3 pins over; worst spare_08_nand2_1/A 0.363 ns
   e5: SIGNOFF FAIL cdist_eco14 (not signed off): 26 passed; failed: slack, electrical, goals
   e6: OPEN  slack    setup/func/SS: -0.22901 ns, spare_36_flop/QN to spare_18_flop/D; 254 of 19452 endpoints miss
   e6: OPEN  electrical  slew/func/SS and slew/shift/SS: 6 pins over; worst spare_16_nor2/B 0.391 ns
   e6: SIGNOFF OPEN cdist_1250_eco14 (not signed off): 26 passed; open: slack, electrical, goals

Everything but timing passes in both grades: no cell added, removed, moved or
resized, equivalence with the resynthesized revision 1.4 RTL and the check
against that RTL, the bench on the synthesized and the routed netlists,
coverage, mutants, DRC, LVS, IR drop and every own check. Setup at SS and the
slew at a few spare inputs are missed in both grades. The 1.1 GHz grade has no
pending row, so ``cdist_eco14`` fails; the faster grade's misses are in
``tb/pending`` under ``cdist_1250_eco14``.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - e5, 1.1 GHz
     - e6, 1.25 GHz
   * - spares taken by revision 1.4
     - 292: 36 NAND2, 39 NOR2, 20 AND2, 15 OR2, 19 AO22, 12 AOI21, 22 XOR2,
       38 INV, 66 BUF, 25 flip-flops
     - 287: 36 NAND2, 39 NOR2, 20 AND2, 18 OR2, 19 AO22, 12 AOI21, 20 XOR2,
       40 INV, 58 BUF, 25 flip-flops
   * - revision 1.3's spares given back (its mask cuts) and kept
     - 6 (3 AND2, 2 INV, 1 NAND2), 50
     - 4 (2 OR2, 1 INV, 1 NAND2), 44
   * - spares in use and left, of 702
     - 342, 360
     - 331, 371
   * - cells rewired, nets routed by the stage (``changes.txt``)
     - 372, 442
     - 371, 416
   * - ``frozen``: added, removed, resized, moved, nets rerouted
     - 0, 0, 0, 0, 508
     - 0, 0, 0, 0, 491
   * - worst setup at SS, revision 1.3 to 1.4 (goal)
     - +23.8 to -141.8 ps (20 ps)
     - +23.2 to -229.0 ps (22 ps)
   * - setup at TT and FF
     - +182.3, +244.7 ps
     - +100.1, +150.7 ps
   * - worst hold at FF, revision 1.3 to 1.4 (goal 10 ps)
     - +13.7 to +14.3 ps
     - +14.4 to +14.5 ps
   * - scan shift at SS, setup
     - +164.8 ps
     - +115.3 ps
   * - inputs over the 320 ps slew limit at SS
     - 3, worst 363 ps
     - 6, worst 391 ps
   * - power on the workload, leakage at TT
     - 56.0 mW, 1.04 mW
     - 58.5 mW, 1.04 mW
   * - static IR drop, worst rail
     - 0.92 %
     - 0.97 %
   * - coverage of lines and branches, mutants (all, control)
     - 98.9 %, 99.0 %; 96.7 %, 100 %
     - 98.9 %, 99.0 %; 93.3 %, 100 %

The 25 new flip-flops are, per channel, the allow bit, the usable bit, the
dropped bit and the cut-short flag, the merge's copy of the usable bit, and
the hub's header, end flit, after-end and going-on bits and the merge's wait
flag. With revision 1.3's four they stand off the scan chains, and the
floorplan check names all 29 in its ``off_chain`` line. ``make scan-decode``
passes on both layouts after failing on revision 1.3's, where ``DIE_ENABLE``
reads 0x0 at capture.

Why setup is missed
-------------------

Two cones carry the misses, and they are the same in both grades.

The issue decision. Rule 2 makes the hub stop waiting for the space of a
channel that a beat no longer goes to, so a gate joins each channel's space
flag and allow bit ahead of the space test. In revision 1.3 that cone had
+29.0 ps at 1.1 GHz (``u_hub.broadcast_mask_q[2]`` to ``u_ingress.ready_q``,
``make eco-paths``). The smallest spare gate beside the space flag, an AND2,
costs 59 ps and its wire another 20 ps, so ``u_ingress.ready_q`` falls to
-18.8 ps. No gate can go there within the guard band. The space test can't
drop the allow bit either: a die enabled again in the middle of a packet takes
no beat of it, and a hub that waited for its space would stall as in R15.

The allow bit's next value. It depends on the broadcast register's load enable
and next valid bit, which the issue decision settles about 0.40 ns after the
clock edge at the hub (0.69 ns arrival with 0.31 ns of clock insertion). The
allow flip-flop must stand beside its channel's space flag for the first
cone, and the channels lie at the corners of the die, on the far side of the
macro row from the hub. Spare buffers take 0.3 to 0.4 ns to get there, and
the two AO22 and the NOR2 that form the next value 0.15 to 0.2 ns. The
flip-flops' own clock arrives some 50 ps before the hub's. In e5 these paths
end at -92.5 ps (``spare_06_flop``, channel 3) and -83.2 ps
(``spare_20_flop``). The mask side of the push set takes the allow bit
through spare buffers from the same flip-flop, which costs the channels' FIFO
write enables most: ``g_channel[1].u_channel.g_entry[7]`` falls from +42.2 to
-141.8 ps, the worst endpoint of e5. At 1.25 GHz the flip-flops' next values
are the worst, down to -229.0 ps (``spare_18_flop``, channel 3's allow bit).

Three attempts went into the trials below, each a full ECO on revision 1.3's
layout followed by the sign-off's ``slack``, ``electrical`` and ``equiv``
checks. The first trials replaced the mask
register's loads with a push register at the hub, which put the whole cut in
the issue decision's cone. The next set the allow flip-flops beside the space
flags and gated the space flags there. The last, from about t14p on, gated
each load of the mask where it stands, brought the late terms over chains of
buffers, moved the valid flag to the last multiplexer and split the hub's
buffers by channel pair. Clones of the allow flip-flop beside the mask
register gave the best figures (t14r), but the check against the RTL found no
partner for them and then could not pair what they feed, so e5 and e6 go
without them. The logs of the trials before t14c were not kept.

.. list-table::
   :header-rows: 1

   * - Trials
     - worst setup at SS, 1.1 GHz
     - worst setup at SS, 1.25 GHz
   * - t14c to t14o
     - -618.4 to -68.6 ps (best t14f)
     - -707.1 to -191.5 ps (best t14f)
   * - t14p to t14x, the last attempt, with clones
     - -186.3 to -85.8 ps (best t14r)
     - -345.5 to -153.8 ps (best t14r)
   * - e5, e6, without clones
     - -141.8 ps
     - -229.0 ps

None comes within 60 ps of zero at 1.1 GHz. What the two cones need is a
change of the base cells, such as a stronger gate at each space flag or the
allow logic placed in the hub beside a copy of the space test, and neither
can be made in metal.

The slew misses are on the long spare wires of the same ways: an INV or
NAND2 input at the end of a single-strength spare's wire across the macro
row (363 ps at 1.1 GHz, 391 ps at 1.25 GHz, against 320 ps).

The check against the RTL
-------------------------

The first full sign-off of e5 failed ``rtl`` on 6,690 registers, with
``equiv`` passing. The spare flip-flops' output nets then took the names of
the RTL registers (``u_hub.allow_q[2]``), and each such net carries the
register's complement, since the spare flip-flops have only QN. The check
took the net for the register. With the nets named for the complement
(``eco_hub_allow_q_n_2``), the same layout passes ``rtl`` 7 of 7. The RTL's
readback command register also kept its base name (``u_hub.rb_cmd_mask``),
so that it pairs with the layout's, and the queue takes ``rb_cmd_channels``,
its AND with the push set. An extra run of the equivalence tool outside make
proved the routed netlist of e5 equal to the revision 1.4 RTL, registers free.

Changed paths
-------------

``make eco-paths REV=14`` times every endpoint that the revision's spares
reach on both layouts, revision 1.3 against revision 1.4, each with its own
sign-off's parasitics and constraints. The groups that lost most, setup at SS
and hold at FF in ps:

.. list-table::
   :header-rows: 1

   * - Endpoints (e5, 1.1 GHz)
     - count
     - setup, 1.3 to 1.4
     - hold, 1.3 to 1.4
   * - ``g_channel[*].u_channel.g_entry[*].u_entry_gate.u_icg/ENA``
     - 32
     - +42.2 to -141.8
     - +112.1 to +112.4
   * - ``g_channel[*].u_channel.fifo_count_q[*]/D``
     - 16
     - +90.3 to -68.4
     - +65.0 to +65.0
   * - ``g_channel[*].u_channel.space_q/D``
     - 4
     - +94.2 to -64.4
     - +60.5 to +60.5
   * - ``g_channel[*].u_channel.credits_q[*]/D``
     - 32
     - +84.6 to -63.2
     - +59.6 to +59.6
   * - ``u_merge.timeout_count[*]/D``
     - 24
     - +42.0 to -38.4
     - +48.5 to +48.6
   * - ``u_store.g_ring[*].credit_pulse/D``
     - 4
     - +26.4 to -36.3
     - +71.2 to +71.7
   * - ``u_hub.running_q[*]/D``
     - 128
     - +55.4 to -27.0
     - +38.2 to +38.1
   * - ``u_ingress.ready_q/D``
     - 1
     - +29.0 to -18.8
     - +83.0 to +84.1
   * - the allow flip-flops (new)
     - 4
     - -92.5 to -5.0
     - +86.1 to +151.0

.. list-table::
   :header-rows: 1

   * - Endpoints (e6, 1.25 GHz)
     - count
     - setup, 1.3 to 1.4
     - hold, 1.3 to 1.4
   * - the allow flip-flops (new)
     - 4
     - -229.2 to -112.3
     - +103.9 to +150.4
   * - ``u_store.g_ring[*].count[*]/D``
     - 32
     - +28.4 to -124.4
     - +49.3 to +49.3
   * - ``u_merge.owed_starts[*]/D``
     - 16
     - +33.9 to -107.7
     - +45.7 to +45.8
   * - ``u_store.g_ring[*].credit_pulse/D``
     - 4
     - +32.2 to -101.0
     - +69.2 to +69.4
   * - ``u_merge.frames_left[*]/D``
     - 16
     - +40.3 to -65.4
     - +41.2 to +41.5
   * - ``u_hub.running_q[*]/D``
     - 128
     - +45.1 to -61.7
     - +42.6 to +42.6
   * - ``g_channel[*].u_channel.space_q/D``
     - 4
     - +26.8 to -52.1
     - +67.0 to +66.9
   * - ``u_ingress.ready_q/D``
     - 1
     - +22.5 to -45.5
     - +89.8 to +90.5

At 1.25 GHz the merge unit costs nearly as much as the hub. Its wait on a
disabled die taps ``u_merge.current_die``, and the paths from that register
to the store's ring counters, credit pulses and the merge's own start counts
(down to -124.6 ps at ``u_store.g_ring[3].count[4]``) lost the most.

The whole tables are ``build/cdist/eco/die_enable_fixes/paths/table.txt``
and its 1.25 GHz twin. Hold is untouched in both grades. The picture
``doc/images/cdist_eco14_layout.png`` (``cdist_1250_eco14_layout.png``) rings
revision 1.4's spares red and revision 1.3's kept spares cyan: the channel
corners, the hub east of the macro row, and the long ways between them.

Spares by cluster
-----------------

Written by ``scripts/spare_clusters.py`` from each run's ``spares.txt`` and
``changes.txt`` (``--earlier`` revision 1.3's list). A cluster holds 13
spares.

1.1 GHz, run e5:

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
     - 1 nor2
     - 12
   * - spare_02
     - none
     - none
     - 1 or2
     - 12
   * - spare_03
     - none
     - none
     - 1 buf, 1 nor2
     - 11
   * - spare_04
     - none
     - none
     - 1 nor2
     - 12
   * - spare_05
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 1 buf, 1 flop, 2 inv, 2 nand2, 1 nor2
     - 3
   * - spare_06
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2
     - 1
   * - spare_07
     - none
     - none
     - 1 and2, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2
     - 4
   * - spare_08
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 xor2
     - 1
   * - spare_09
     - none
     - none
     - 1 and2, 1 buf, 2 inv, 1 nand2, 1 nor2
     - 7
   * - spare_10
     - none
     - none
     - 1 and2, 1 ao22, 1 flop, 2 inv, 1 nor2, 1 or2
     - 6
   * - spare_11
     - none
     - none
     - 1 buf, 1 nor2
     - 11
   * - spare_12
     - 1 and2, 1 ao22
     - none
     - 1 nor2
     - 10
   * - spare_13
     - 1 ao22
     - none
     - 1 nor2, 1 or2
     - 10
   * - spare_14
     - none
     - none
     - 1 buf, 1 or2
     - 11
   * - spare_15
     - none
     - none
     - 1 buf, 1 xor2
     - 11
   * - spare_16
     - none
     - none
     - 1 nor2, 1 xor2
     - 11
   * - spare_17
     - none
     - none
     - 1 and2, 2 buf, 1 flop, 2 nand2, 1 nor2
     - 6
   * - spare_18
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 xor2
     - 1
   * - spare_19
     - none
     - none
     - 1 and2, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 1
   * - spare_20
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 0
   * - spare_21
     - none
     - none
     - 1 and2, 1 ao22, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 1
   * - spare_22
     - none
     - none
     - 1 and2, 1 ao22, 1 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 2
   * - spare_23
     - none
     - none
     - 1 flop, 1 nor2
     - 11
   * - spare_24
     - none
     - none
     - 1 and2, 2 buf, 1 flop, 1 inv, 1 nand2, 1 nor2, 1 or2, 1 xor2
     - 4
   * - spare_25
     - none
     - none
     - 1 buf, 1 nor2
     - 11
   * - spare_26
     - none
     - none
     - 1 and2, 2 buf, 1 inv, 1 nor2, 1 or2, 1 xor2
     - 6
   * - spare_27
     - none
     - none
     - none
     - 13
   * - spare_28
     - none
     - none
     - 2 buf
     - 11
   * - spare_29
     - none
     - none
     - 2 buf
     - 11
   * - spare_30
     - 1 and2, 1 ao22, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2
     - none
     - 1 xor2
     - 1
   * - spare_31
     - 1 and2, 1 ao22, 1 flop, 1 nand2, 1 nor2, 1 or2
     - 1 nand2
     - 1 buf, 1 xor2
     - 5
   * - spare_32
     - 1 ao22, 2 nand2
     - none
     - 1 nor2, 1 or2, 1 xor2
     - 7
   * - spare_33
     - none
     - 1 and2
     - 2 buf, 1 flop, 1 nor2, 1 xor2
     - 8
   * - spare_34
     - 2 inv
     - 1 and2
     - 1 aoi21, 2 buf, 1 flop, 2 nand2, 1 nor2
     - 4
   * - spare_35
     - 1 and2, 1 buf, 1 inv
     - none
     - 1 ao22, 1 aoi21, 1 buf, 1 flop, 1 inv, 2 nand2, 1 nor2, 1 or2
     - 1
   * - spare_36
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2
     - 1
   * - spare_37
     - 1 or2
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 xor2
     - 0
   * - spare_38
     - 1 or2
     - none
     - 1 and2, 1 ao22, 2 buf, 1 flop, 2 inv, 1 nor2, 1 xor2
     - 3
   * - spare_39
     - 1 or2
     - none
     - 1 and2, 1 ao22, 2 buf, 1 flop, 1 inv, 1 nor2, 1 xor2
     - 4
   * - spare_40
     - none
     - none
     - 1 ao22, 2 buf
     - 10
   * - spare_41
     - none
     - none
     - 2 buf
     - 11
   * - spare_42
     - 1 and2, 1 ao22, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2
     - none
     - 1 xor2
     - 1
   * - spare_43
     - 1 and2, 1 ao22, 1 flop, 2 nand2, 1 nor2
     - none
     - 1 xor2
     - 6
   * - spare_44
     - none
     - none
     - 1 nor2, 1 xor2
     - 11
   * - spare_45
     - none
     - none
     - 1 nor2
     - 12
   * - spare_46
     - none
     - 1 and2, 2 inv
     - 2 buf, 1 flop, 1 nor2
     - 9
   * - spare_47
     - none
     - none
     - 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 xor2
     - 2
   * - spare_48
     - none
     - none
     - 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 1
   * - spare_49
     - none
     - none
     - 1 and2, 1 ao22, 2 buf, 1 flop, 2 nand2, 1 nor2
     - 5
   * - spare_50
     - 1 or2
     - none
     - 1 and2, 1 ao22, 2 buf, 1 flop, 2 inv, 1 nor2
     - 4
   * - spare_51
     - none
     - none
     - 1 ao22, 2 buf, 1 nor2
     - 9
   * - spare_52
     - none
     - none
     - 2 buf
     - 11
   * - spare_53
     - none
     - none
     - 2 buf
     - 11

1.25 GHz, run e6:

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
     - 1 nor2
     - 12
   * - spare_02
     - none
     - none
     - 1 buf, 1 or2
     - 11
   * - spare_03
     - none
     - none
     - 1 nor2
     - 12
   * - spare_04
     - none
     - none
     - 1 nor2
     - 12
   * - spare_05
     - none
     - none
     - 2 buf, 1 flop, 2 nand2, 1 nor2, 1 xor2
     - 6
   * - spare_06
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 1 flop, 2 inv, 2 nand2, 1 nor2
     - 4
   * - spare_07
     - none
     - none
     - 1 and2, 1 ao22, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2
     - 2
   * - spare_08
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 0
   * - spare_09
     - none
     - none
     - 1 and2, 1 ao22, 1 buf, 1 flop, 2 inv, 2 nand2, 1 nor2
     - 4
   * - spare_10
     - none
     - none
     - 1 and2, 1 buf, 1 inv, 1 nor2
     - 9
   * - spare_11
     - none
     - none
     - 1 buf, 1 nor2
     - 11
   * - spare_12
     - 1 and2, 1 ao22
     - none
     - 1 nor2
     - 10
   * - spare_13
     - 1 ao22
     - none
     - 1 nor2, 1 or2
     - 10
   * - spare_14
     - none
     - none
     - 1 buf, 1 or2
     - 11
   * - spare_15
     - none
     - none
     - 1 nor2
     - 12
   * - spare_16
     - none
     - none
     - 1 flop, 1 nand2, 1 nor2
     - 10
   * - spare_17
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 1 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 1
   * - spare_18
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 0
   * - spare_19
     - none
     - none
     - 1 and2, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 1
   * - spare_20
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 0
   * - spare_21
     - none
     - none
     - 1 and2, 1 ao22, 1 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2, 1 xor2
     - 2
   * - spare_22
     - none
     - none
     - 1 and2, 1 buf, 1 flop, 2 inv, 1 nand2, 1 nor2, 1 xor2
     - 5
   * - spare_23
     - none
     - none
     - 1 nor2
     - 12
   * - spare_24
     - none
     - none
     - 1 and2, 1 buf, 1 flop, 1 inv, 1 nor2
     - 8
   * - spare_25
     - none
     - none
     - none
     - 13
   * - spare_26
     - none
     - none
     - 2 buf, 1 nor2, 1 or2, 1 xor2
     - 8
   * - spare_27
     - none
     - none
     - none
     - 13
   * - spare_28
     - none
     - none
     - 2 buf, 1 or2, 1 xor2
     - 9
   * - spare_29
     - none
     - none
     - 1 buf
     - 12
   * - spare_30
     - 1 and2, 1 ao22, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2
     - none
     - 1 xor2
     - 1
   * - spare_31
     - 1 and2, 1 ao22, 1 flop, 1 nand2, 1 nor2, 1 or2
     - 1 nand2
     - 1 buf, 1 xor2
     - 5
   * - spare_32
     - 1 ao22, 2 nand2
     - none
     - 1 nor2, 1 or2, 1 xor2
     - 7
   * - spare_33
     - none
     - 1 inv
     - 2 buf, 1 nor2, 1 xor2
     - 9
   * - spare_34
     - none
     - 1 or2
     - 2 buf, 1 flop, 1 inv, 1 nor2
     - 8
   * - spare_35
     - 1 buf, 1 or2
     - none
     - 1 and2, 1 ao22, 1 aoi21, 1 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 xor2
     - 0
   * - spare_36
     - 1 or2
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2
     - 1
   * - spare_37
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2
     - 1
   * - spare_38
     - none
     - none
     - 1 and2, 1 ao22, 2 buf, 1 flop, 2 inv, 1 nor2, 1 or2
     - 4
   * - spare_39
     - none
     - none
     - 1 and2, 1 ao22, 2 buf, 1 flop, 1 inv, 1 nor2, 1 or2, 1 xor2
     - 4
   * - spare_40
     - none
     - none
     - 1 ao22, 2 buf
     - 10
   * - spare_41
     - none
     - none
     - 2 buf
     - 11
   * - spare_42
     - 1 and2, 1 ao22, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2
     - none
     - 1 xor2
     - 1
   * - spare_43
     - 1 and2, 1 ao22, 1 flop, 2 nand2, 1 nor2
     - none
     - 1 xor2
     - 6
   * - spare_44
     - none
     - none
     - 1 nor2
     - 12
   * - spare_45
     - none
     - none
     - 1 flop, 1 nor2, 1 xor2
     - 10
   * - spare_46
     - none
     - none
     - 2 buf, 1 flop, 2 nand2, 1 nor2, 1 xor2
     - 6
   * - spare_47
     - none
     - 1 or2
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2
     - 2
   * - spare_48
     - none
     - none
     - 1 and2, 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2, 1 or2
     - 1
   * - spare_49
     - none
     - none
     - 1 ao22, 1 aoi21, 2 buf, 1 flop, 2 inv, 2 nand2, 1 nor2
     - 3
   * - spare_50
     - none
     - none
     - 1 and2, 1 ao22, 2 buf, 1 flop, 2 inv, 1 nor2, 1 or2
     - 4
   * - spare_51
     - none
     - none
     - 1 ao22, 2 buf, 1 nor2
     - 9
   * - spare_52
     - none
     - none
     - 2 buf
     - 11
   * - spare_53
     - none
     - none
     - none
     - 13

Own checks and hand-off views
-----------------------------

On both patched layouts check_cells finds 0 off-list instances, the floorplan
check passes 30 of 30, the scan shift and the X check pass on RTL and
netlist, and ``make scan-decode`` passes. Each first failed on its bad
input. ``make REV=14 views`` wrote the hand-off views of both layouts, and
the SPEF equals the sign-off's extraction but for its date. At 1.1 GHz the
hand-off SDC reads back within its bound at SS, TT and FF in both modes (the
largest difference is 1.08 ps, TT setup), and every view check passes. The
views of e5 were made by hand after its failed sign-off, since ``make
signoff-rev14`` stops there.

At 1.25 GHz the views check fails at FF::

   check_sdc: mode func at FF on build/signoff/cdist_1250_eco14/parasitics/FF.spef, setup hand-off
     153.182 ps, sign-off 150.731 ps, difference +2.451 ps, bound 2.461 ps
   FAULT reference: g_channel[1].u_channel.g_entry[1].data_q[38]$_DFF_P_/CLK and
     g_channel[1].u_channel.link_timer_q[2]$_SDFFE_PP0P_/CLK are 2.450 ps apart for setup at FF, over 2 ps

The hand-off SDC keeps the reference register that the sign-off picks at SS,
the one nearest the mean clock arrival there, while at FF the sign-off picks
another, and the two now arrive 2.45 ps apart at FF against the 2 ps that the
check allows. The port timing of the
hand-off SDC agrees with the sign-off within that gap. In revision 1.3's
layout the sign-off picked registers only 0.58 ps apart, so the revision's
change of the layout moved the pick. The check and its limit were left as
they are, so the 1.25 GHz revision 1.4 views stand as failed.

Not met or not run
------------------

- Setup at SS and the slew limit at a few spare inputs, in both grades, as
  above. At 1.1 GHz this is a miss with no pending row; at 1.25 GHz it is
  in ``tb/pending``.
- The hand-off SDC of e6 fails the views check at FF (reference registers
  2.45 ps apart, over 2 ps), so ``make signoff-1250`` stops there.
- ``record``: the first run of each configuration wrote its rows to
  ``runs/signoff.csv``, so nothing was compared.
- The trials' figures come from the sign-off's ``slack`` and ``electrical``
  checks alone.
