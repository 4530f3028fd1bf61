Revision 1.3 as a metal-only ECO
================================

Runs e3 (1.1 GHz) and e4 (1.25 GHz) put revision 1.3, the ``DIE_ENABLE``
register (interface specification, section Die enable, revision 1.3), on the
released layouts of runs k1 and k3 with spare cells and metal alone. Each ran
``make eco PATCH=eco/die_enable.tcl`` (``make eco-1250 ...``), the own checks
on the patched layout (``make REV=13 report-final check-cells check-floorplan
scan-sim xcheck``) and ``signoff run signoff/cdist_eco.toml -j 8 --record``
(``cdist_1250_eco``), then ``make REV=13 views`` and ``make eco-paths``::

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        12 of 12 items passed
   e3: figures: ... power_mw=56.103 period_ns=0.909 setup_slack_ns=0.0238 hold_slack_ns=0.01367 ...
   SIGNOFF PASS cdist_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   e4: figures: ... power_mw=58.625 period_ns=0.8 setup_slack_ns=0.023166 hold_slack_ns=0.014371 ...
   SIGNOFF PASS cdist_1250_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both took the ECO stage, the patch and the revision's RTL of commit c4677d7,
which later commits leave as they are, on base layouts byte for byte those of
k1 and k3 (the 1.1 GHz base was built again from its committed files and gave
the DEF of SHA-256 89368ed1... once more).

What changed
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - e3, 1.1 GHz
     - e4, 1.25 GHz
   * - spares in use
     - 56: 10 NAND2, 4 NOR2, 9 AND2, 7 OR2, 8 AO22, 9 INV, 5 BUF, 4 DFF
     - 48: 10 NAND2, 4 NOR2, 5 AND2, 7 OR2, 8 AO22, 5 INV, 5 BUF, 4 DFF
   * - cells rewired, nets routed by the stage
     - 70, 102
     - 62, 87
   * - cells retired
     - 0
     - 0
   * - ``frozen``: added, removed, resized, moved, nets rerouted
     - 0, 0, 0, 0, 107
     - 0, 0, 0, 0, 97
   * - ``DIE_ENABLE`` flip-flops
     - ``spare_30_flop``, ``spare_42_flop``, ``spare_31_flop``,
       ``spare_43_flop`` (bits 0 to 3)
     - the same
   * - worst setup at SS, base to patched (goal: the guard band)
     - +26.5 to +23.8 ps (goal 20 ps)
     - +24.6 to +23.2 ps (goal 22 ps)
   * - worst hold at FF, base to patched (goal 10 ps)
     - +14.1 to +13.7 ps
     - +14.4 to +14.4 ps
   * - power on the workload
     - 56.1 to 56.1 mW
     - 58.6 to 58.6 mW
   * - static IR drop, worst rail
     - 0.92 %
     - 0.97 %

The stage's ``changes.txt`` lists each changed pin with its net before and
after, the nets routed again and the spares left in each cluster;
``spares.txt`` lists the spares in use with the net each drives. The rerouted
nets beyond the stage's list are untouched neighbours that the detailed
router moved. Every pin that the patch moved is a load of a register's tree
that it names: the D pins of none of the base's registers changed, only the
inputs of the gates in front of them. The four new flip-flops stand off the
scan chains, and the floorplan check names them (``PASS off_chain``).

The changed paths, from ``make eco-paths`` (setup at SS, hold at FF, in ps,
each layout with its own sign-off's parasitics; the open timer reads the
worst setup 0.7 ps below the sign-off's)::

   e3 (1.1 GHz)                              count  setup before  after  hold before  after
   spare_30_flop/D .. spare_43_flop/D            4          none  +166.3        none   +70.1
   u_apb.prdata[*]/D                             4        +673.2  +467.1       +48.6   +48.6
   u_apb.pslverr_q/D                             1        +651.4  +552.5       +48.5   +48.5
   u_ingress.decode_q[*]/D                       5         +30.7   +23.4       +28.1   +27.8
   u_ingress.error_q/D                           1         +33.8   +27.2       +70.3   +70.8
   u_ingress.g_skid[*].entry_q[*]/D             10         +51.8   +44.2       +20.5   +20.3
   u_ingress.packet_mask_q[*]/D                  4        +351.7  +344.8       +37.2   +37.2
   u_ingress.ready_q/D                           1         +30.2   +29.0       +83.2   +83.0

   e4 (1.25 GHz)
   spare_30_flop/D .. spare_43_flop/D            4          none   +71.8        none   +72.8
   u_apb.prdata[*]/D                             4        +571.0  +349.1       +49.4   +49.4
   u_apb.pslverr_q/D                             1        +559.2  +470.1       +48.0   +48.1
   u_ingress.decode_q[*]/D                       5         +28.7   +32.2       +27.0   +27.2
   u_ingress.error_q/D                           1         +44.6   +42.8       +68.9   +68.7
   u_ingress.g_skid[*].entry_q[*]/D             10         +39.2   +44.2       +39.9   +39.7
   u_ingress.packet_mask_q[*]/D                  4        +220.0  +219.4       +36.7   +36.7
   u_ingress.ready_q/D                           1         +28.8   +22.5       +90.1   +89.8

The worst setup of both patched layouts is now the header check, whose
compare of the mask with zero takes the cut mask through a spare gate and
whose CRC terms got new wires beside them. ``doc/images/cdist_eco_layout.png``
and ``cdist_1250_eco_layout.png`` ring the spares in use in red.

Cells and nets changed
----------------------

Copied from each run's ``spares.txt`` and ``changes.txt``. Each spare drives
the net ``eco_NAME`` of the patch's signal NAME.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Signal
     - e3, 1.1 GHz
     - e4, 1.25 GHz
   * - ``access_west``
     - ``spare_35_buf_1``
     - ``spare_35_buf_1``
   * - ``die_read``
     - ``spare_31_and2``
     - ``spare_31_and2``
   * - ``die_read_n``
     - ``spare_31_nand2_0``
     - ``spare_31_nand2_1``
   * - ``enable_0``
     - ``spare_30_inv_0``
     - ``spare_30_inv_0``
   * - ``enable_1``
     - ``spare_30_inv_1``
     - ``spare_30_inv_1``
   * - ``enable_2``
     - ``spare_42_inv_0``
     - ``spare_42_inv_1``
   * - ``enable_3``
     - ``spare_42_inv_1``
     - ``spare_42_inv_0``
   * - ``enable_east_0``
     - ``spare_34_inv_0``
     - not needed
   * - ``enable_east_1``
     - ``spare_34_inv_1``
     - not needed
   * - ``enable_east_2``
     - ``spare_46_inv_0``
     - not needed
   * - ``enable_east_3``
     - ``spare_46_inv_1``
     - not needed
   * - ``enable_far_0``
     - ``spare_30_buf_0``
     - ``spare_30_buf_0``
   * - ``enable_far_1``
     - ``spare_30_buf_1``
     - ``spare_30_buf_1``
   * - ``enable_far_2``
     - ``spare_42_buf_0``
     - ``spare_42_buf_1``
   * - ``enable_far_3``
     - ``spare_42_buf_1``
     - ``spare_42_buf_0``
   * - ``enable_n_0``
     - ``spare_30_flop``
     - ``spare_30_flop``
   * - ``enable_n_1``
     - ``spare_42_flop``
     - ``spare_42_flop``
   * - ``enable_n_2``
     - ``spare_31_flop``
     - ``spare_31_flop``
   * - ``enable_n_3``
     - ``spare_43_flop``
     - ``spare_43_flop``
   * - ``error_0``
     - ``spare_12_and2``
     - ``spare_12_and2``
   * - ``high_21``
     - ``spare_31_nor2``
     - ``spare_31_nor2``
   * - ``hold_n_0``
     - ``spare_30_ao22``
     - ``spare_30_ao22``
   * - ``hold_n_1``
     - ``spare_42_ao22``
     - ``spare_42_ao22``
   * - ``hold_n_2``
     - ``spare_31_ao22``
     - ``spare_31_ao22``
   * - ``hold_n_3``
     - ``spare_43_ao22``
     - ``spare_43_ao22``
   * - ``id``
     - ``spare_43_and2``
     - ``spare_43_and2``
   * - ``id_n``
     - ``spare_31_nand2_1``
     - ``spare_31_nand2_0``
   * - ``low``
     - ``spare_30_and2``
     - ``spare_30_and2``
   * - ``low_0345``
     - ``spare_30_nor2``
     - ``spare_30_nor2``
   * - ``low_03_n``
     - ``spare_30_nand2_1``
     - ``spare_30_nand2_0``
   * - ``low_21``
     - ``spare_42_and2``
     - ``spare_42_and2``
   * - ``low_45_n``
     - ``spare_30_nand2_0``
     - ``spare_30_nand2_1``
   * - ``low_6789``
     - ``spare_42_nor2``
     - ``spare_42_nor2``
   * - ``low_67_n``
     - ``spare_42_nand2_0``
     - ``spare_42_nand2_0``
   * - ``low_89_n``
     - ``spare_42_nand2_1``
     - ``spare_42_nand2_1``
   * - ``mask_0_0``
     - ``spare_38_or2``
     - ``spare_35_or2``
   * - ``mask_0_1``
     - ``spare_34_and2``
     - not needed
   * - ``mask_1_0``
     - ``spare_39_or2``
     - ``spare_47_or2``
   * - ``mask_1_1``
     - ``spare_46_and2``
     - not needed
   * - ``mask_2_0``
     - ``spare_50_or2``
     - ``spare_34_or2``
   * - ``mask_2_1``
     - ``spare_35_and2``
     - not needed
   * - ``mask_3_0``
     - ``spare_37_or2``
     - ``spare_36_or2``
   * - ``mask_3_1``
     - ``spare_33_and2``
     - not needed
   * - ``next_0``
     - ``spare_43_nand2_0``
     - ``spare_43_nand2_0``
   * - ``next_1``
     - ``spare_43_nand2_1``
     - ``spare_43_nand2_1``
   * - ``next_2``
     - ``spare_32_nand2_0``
     - ``spare_32_nand2_0``
   * - ``next_3``
     - ``spare_32_nand2_1``
     - ``spare_32_nand2_1``
   * - ``request_n``
     - ``spare_30_or2``
     - ``spare_30_or2``
   * - ``reset_n``
     - ``spare_35_inv_1``
     - ``spare_33_inv_0``
   * - ``response_0_0``
     - ``spare_12_ao22``
     - ``spare_12_ao22``
   * - ``response_1_0``
     - ``spare_31_or2``
     - ``spare_31_or2``
   * - ``response_1_0_extra``
     - ``spare_32_ao22``
     - ``spare_32_ao22``
   * - ``response_2_0``
     - ``spare_00_ao22``
     - ``spare_00_ao22``
   * - ``response_3_0``
     - ``spare_13_ao22``
     - ``spare_13_ao22``
   * - ``write``
     - ``spare_43_nor2``
     - ``spare_43_nor2``
   * - ``write_n``
     - ``spare_42_or2``
     - ``spare_42_or2``

Pins of the base's own cells that moved onto a patch net (a load of a mask
bit, of a response bit or of the response error):

- e3: ``_31150_/A1`` (net8300 to eco_mask_0_0), ``_31155_/A1`` (net1593 to eco_mask_1_0), ``_31158_/B1`` (net8308 to eco_mask_2_0), ``_31161_/B1`` (net4966 to eco_mask_3_0), ``_31181_/A`` (net8307 to eco_mask_2_1), ``_31181_/B`` (net4962 to eco_mask_1_1), ``_31181_/C`` (net5168 to eco_mask_0_1), ``_31181_/D`` (net1598 to eco_mask_3_1), ``_31203_/B2`` (net8300 to eco_mask_0_0), ``_31204_/B2`` (net1593 to eco_mask_1_0), ``_31205_/B2`` (net8308 to eco_mask_2_0), ``_31206_/B2`` (net4966 to eco_mask_3_0), ``_31398_/C`` (_13156_ to eco_response_0_0), ``_31401_/C`` (_13159_ to eco_response_1_0), ``_31404_/C`` (_13162_ to eco_response_2_0), ``_31407_/C`` (_13165_ to eco_response_3_0), ``_45462_/A2`` (net5064 to eco_error_0).
- e4: ``_29852_/A2`` (_11849_ to eco_error_0), ``_30490_/A`` (net4400 to eco_mask_1_0), ``_30490_/B`` (net1644 to eco_mask_0_0), ``_30490_/C`` (net1651 to eco_mask_3_0), ``_30490_/D`` (_11260_ to eco_mask_2_0), ``_30890_/A1`` (net1644 to eco_mask_0_0), ``_30893_/A2`` (net4400 to eco_mask_1_0), ``_30896_/A2`` (_11260_ to eco_mask_2_0), ``_30899_/A2`` (net1651 to eco_mask_3_0), ``_30950_/B2`` (net1644 to eco_mask_0_0), ``_30951_/B2`` (net4400 to eco_mask_1_0), ``_30952_/B2`` (_11260_ to eco_mask_2_0), ``_30953_/B2`` (net1651 to eco_mask_3_0), ``_31086_/C`` (_13232_ to eco_response_0_0), ``_31089_/C`` (_13235_ to eco_response_1_0), ``_31092_/C`` (_13238_ to eco_response_2_0), ``_31095_/A`` (_13241_ to eco_response_3_0).

Spares left in each cluster that the patch touched, of 13 (``changes.txt``
gives the functions left in every cluster):

- e3: ``spare_00`` 12, ``spare_12`` 11, ``spare_13`` 12, ``spare_30`` 2, ``spare_31`` 6, ``spare_32`` 10, ``spare_33`` 12, ``spare_34`` 10, ``spare_35`` 10, ``spare_37`` 12, ``spare_38`` 12, ``spare_39`` 12, ``spare_42`` 2, ``spare_43`` 7, ``spare_46`` 10, ``spare_50`` 12; the other 38 clusters keep all 13.
- e4: ``spare_00`` 12, ``spare_12`` 11, ``spare_13`` 12, ``spare_30`` 2, ``spare_31`` 6, ``spare_32`` 10, ``spare_33`` 12, ``spare_34`` 12, ``spare_35`` 11, ``spare_36`` 12, ``spare_42`` 2, ``spare_43`` 7, ``spare_47`` 12; the other 41 clusters keep all 13.

Nets of the base routed again by the stage, beside the patch's own nets and
the spare tie nets that the spares left:

- e3: 56 patch nets, 16 tie nets and 30 nets of the base: ``_01160_``, ``_01161_``, ``_01162_``, ``_01163_``, ``_01164_``, ``_01165_``, ``_01166_``, ``_01167_``, ``_01168_``, ``_01169_``, ``_06094_``, ``_06095_``, ``_06096_``, ``_06097_``, ``_09305_``, ``_09350_``, ``_13156_``, ``_13159_``, ``_13162_``, ``_13165_``, ``net1593``, ``net1598``, ``net3291``, ``net4962``, ``net4966``, ``net5064``, ``net5168``, ``net8300``, ``net8307``, ``net8308``.
- e4: 48 patch nets, 13 tie nets and 26 nets of the base: ``_01160_``, ``_01161_``, ``_01162_``, ``_01163_``, ``_01164_``, ``_01165_``, ``_01166_``, ``_01167_``, ``_01168_``, ``_01169_``, ``_06094_``, ``_06095_``, ``_06096_``, ``_06097_``, ``_09350_``, ``_11260_``, ``_11849_``, ``_12950_``, ``_13232_``, ``_13235_``, ``_13238_``, ``_13241_``, ``net1644``, ``net1651``, ``net4061``, ``net4400``.

How the patch got there
-----------------------

The patch was judged by ``--only slack,electrical`` on trial layouts in
``build/cdist/eco_try`` (t1 to t9) and ``build/cdist_1250/eco_try`` (u9).
``equiv``, ``rtl`` and ``frozen`` passed from the first trial, so the mapping
was right from the start; the trials were about where the logic stands.

.. list-table::
   :header-rows: 1
   :widths: 8 52 12 28

   * - Trial
     - Change
     - Worst setup
     - Finding
   * - t1
     - readback ORed into the D pins of the register file's
       ``response_data[3:0]`` and ``response_error``, write decoded from
       the captured command, reset tapped at its synchronizer, each gate in
       the spare nearest to all pins of its nets
     - -252 ps
     - an x1 NAND2 drove a 34 fF select across the die (0.53 ns slew);
       gates alternated between the clusters north and south of the macro
       row
   * - t2
     - groups anchored at the command registers
     - -251 ps
     - 405 endpoints missed: a 17 fF wire on the reset synchronizer's own
       output slowed every reset path by 31 ps
   * - t3
     - spare buffers drive every wire that crosses the die
     - -172 ps
     - slew passed; the readback crossed the die twice
   * - t4
     - decode split by the two groups of address registers, each side's
       term sent on one buffered wire
     - -37.8 ps
     - a gate on the read multiplexer's D pins costs about 100 ps there
       (``response_data[0]``: +63 to -38 ps), and taps on the captured
       address slowed other read paths (``response_data[7]``: +32 to
       -35 ps)
   * - t5
     - RTL: ``DIE_ENABLE`` written from the APB slave's held command and
       read back on the APB side; a crossing check on the synthesized
       netlist passed first
     - +4.3 ps
     - the read multiplexer is untouched; the reset tap on the synchronizer
       output cost the reset paths 31 ps
   * - t6
     - the tap taken from the reset tree's buffers, never its root
     - +7.3 ps
     - the nearest buffer had no spare near it: 17 fF more on an INVx6
   * - t7
     - the tap taken where the tree passes nearest to a free spare
     - +19.6 ps
     - 0.4 ps short of the guard band: the register group sat among the
       ingress's CRC terms north of the macro row, whose nets gained
       coupling (``_11242_``: 5.18 to 6.21 fF)
   * - t8
     - the register group anchored at the APB registers' centre
     - -65.3 ps
     - the centre lies between the north and south clusters, so the group
       split 56 µm apart
   * - t9, u9
     - the group anchored at the cluster nearest to the APB registers, and
       filled outwards from there
     - +23.8, +23.2 ps
     - both grades above their guard bands; this is ``eco/die_enable.tcl``

Runs e3 and e4 are t9 and u9 made again by ``make eco`` into the grade's own
ECO folder, with the same figures.

What failed or was not run
--------------------------

- A first development run of the own checks on the patched layout made the
  1.1 GHz base synthesize again and clear its layout results, because the
  patched RTL list had replaced an input of the base's synthesis stage. The
  Makefile was mended (the patched list now feeds only the unknown check) and
  the base was built again from its committed files, to the same DEF.
- The floorplan check stopped tracing scan chains at the first inverter on a
  routed layout (hold repair adds them). It now follows buffers and
  inverters, and passes on the final DEFs of both bases and both patched
  layouts.
- ``make eco-paths`` first timed hold at FF with the capacitances of the
  sign-off's constraints taken as pF, which put 5 pF on every port, and
  read hold of -830 ps into ``prdata``. It now reads them as the sign-off
  writes them.
- The whole sign-off of the all-layer references and the release run are
  recorded in ``runs/a1-all-layer-rev13.rst`` and ``runs/v1.3-release.rst``.
