DIE_ENABLE read through the response register: runs m3, b7 and c4
=================================================================

Release 1.7's APB slave lets a transfer end OKAY when a core reset first
falls after edge E-3 (interface specification, section Resets). For a read
of ``DIE_ENABLE`` it ORed bits [3:0] of the core's live register into
``prdata`` at the edge that registers PREADY, and a core reset sets that
register to 0xF at the first ``clk_core`` edge after ``rst_core_n`` falls.
A reset falling between E-3 and E-1 therefore reached those four flip-flops
as they sampled, across the clocks (design review, R55). The other bits
come from the register file's response register, which is not reset and
stands still while the acknowledge is high.

The fix is in revision 1.4's RTL (``eco/die_enable_fixes.patch``). The
register file ORs ``die_enable`` into its response with the cut-short flags,
decoded from the held APB address as the write already was, and answers the
address without error. The APB slave loses its ``die_enable`` input and
takes nothing from the core but the response register, the acknowledge and
its own synchronized copy of the reset. The crossing waiver of
``u_regs.die_enable`` left the three sign-off configurations, and
``crossings`` finds 8 crossing groups where it found 9.

The test is a sweep in ``apb_reset``: ``DIE_ENABLE`` is written with 0x5 and
read with a core reset falling 0.3 ns before E-3 and at eleven points from
E-3 + 0.2 ns to E-1 - 0.2 ns. On release 1.7's RTL every one of the eleven
reads ended OKAY with 0xF::

   ERROR cycle 21868: DIE_ENABLE read 0000000f with a core reset at E-3+0.20 ns, expected 00000005
   ...
   ERROR cycle 26323: DIE_ENABLE read 0000000f with a core reset at E-3+19.80 ns, expected 00000005
   BENCH FAIL

On the mended RTL every run of the bench passes, at 0.909 and 0.8 ns and on
the derivative, and ``make rev14-mutants`` catches all 65 mutants, among
them mutant 77, which puts the live read back and which only this sweep
catches.

Layouts
-------

The change moves a 4-bit AND-OR from the APB slave's ``prdata`` input to
the register file's response input, at the far side of the die. The 702
spares of each grade (559 in the derivative) would have allowed a
metal-only change, but each level would then need an ECO script of its own,
and its layout would no longer be the one that the flow builds from the
committed RTL. Since every level of release 1.7 is built on every layer,
the three levels were built again from the same settings, on their released
outlines, pins and straps, at 8 threads:

* m3: 1.1 GHz, level ``cdist_rev14``, after m2,
* b7: 1.25 GHz, level ``cdist_1250_rev14``, after b6,
* c4: the compact derivative, level ``cdist_compact``, after c3.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (goal)
     - Hold at FF (goal)
     - Worst clock slew at SS
     - Synthesized cells
     - Before (run: setup, hold, slew, cells)
   * - m3
     - +26.7 ps (20)
     - +13.8 ps (10)
     - 58.85 ps
     - 28,017
     - m2: +23.6, +12.8, 58.99 ps, 28,073
   * - b7
     - +25.1 ps (22)
     - +12.2 ps (10)
     - 58.90 ps
     - 28,228
     - b6: +31.4, +10.9, 55.43 ps, 28,286
   * - c4
     - +33.4 ps (20)
     - +14.0 ps (10)
     - 58.97 ps
     - 24,367
     - c3: +26.6, +11.8, 52.94 ps, 24,391

At 1.1 GHz the worst setup path at SS is now the new read itself, from the
held APB address (``u_apb.request_address[1]``, by the APB pins on the west
edge) to ``u_regs.response_data[3]`` by the hub, under the crossing's bound
of one core period::

   setup/func/SS 0.026674 ns, u_apb.request_address[1]$_DFF_P_/QN to u_regs.response_data[3]$_DFF_P_/D

At 1.25 GHz the same path has +45.0 ps, under a bound of 0.8 ns, and the
worst path is a channel input (``ch1_rx_data[24]``, +25.1 ps). In the
derivative it has +159.5 ps, and the worst path runs from the merge unit's
CRC state to its output register (+33.4 ps).
The worst clock slew of every level is now the ``clk_core`` pin, which
drives only the root buffer, so its slew is the specification's port model
(a BUFx2 into 5 fF) and that buffer's input. It is 1 ps inside the limit at
all three levels, where b6 and c3 had 4.6 and 7.1 ps to spare. The cause of
that difference between the trees was not looked into. Global routing ended
with 73, 207 and 47 tracks of overflow, and detailed routing finished each
layout with no violation.

Sign-off
--------

Each level was first signed off once with ``--record``, which renewed its
rows in ``runs/signoff.csv`` (wire length and cell counts moved by more
than 2 %), and then with the release bar, one whole sign-off at a time,
through ``make signoff-rev14-all``, ``make signoff-rev14-all-1250`` and
``make signoff-compact`` with ``SIGNOFF_FLAGS=--release``::

   signoff run signoff/cdist_rev14.toml -j 8 --release
   SIGNOFF PASS cdist_rev14: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/cdist_1250_rev14.toml -j 8 --release
   SIGNOFF PASS cdist_1250_rev14: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/cdist_compact.toml -j 8 --release
   SIGNOFF PASS cdist_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In each, the bench passes 16 of 16 and the routed netlist 24 of 24 (at
0.8 ns for the 1.25 GHz level), coverage is 99.1 % of lines and 99.0 % of
branches, mutants and control mutants are caught at 100 %, every goal holds
and every figure equals the record. ``make clock-slew``, ``check-cells``,
``check-floorplan``, ``scan-sim``, ``xcheck`` and the hand-off views with
their checks pass on each layout.

``make vt-mix`` and ``make paths`` ran on m3 and b7 after their sign-offs
(``make signoff-compact`` runs both for c4), and ``paths`` agrees with each
sign-off's worst path of every kind within 1 ps (22 of 22).

``make layout-hashes`` compares the ten DEF and GDS files of k1, k3, m3, b7
and c4 with ``runs/layouts.sha256``. A fresh clone of commit b9b758d with an
empty build folder rebuilt m3, b7 and c4 (``make final REV=14-all``, with
``GRADE=1250``, and ``make GRADE=1100 REV=compact final``, from the
restricted libraries on) with the same DEF and GDS, byte for byte. Not run on these layouts: ``make
hold-split``, and ``make signoff-base``, which signs off the superseded
levels. The release 1.7 layouts m2, b6 and c3 build from commit 9677949,
with their hashes in the record of release 1.7 (``m2-mended-rev14.rst``).
