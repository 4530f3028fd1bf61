Baku-CDIST integration notes
============================

Baku-CDIST is a flat hard block, top module ``cdist``, that distributes
configuration packets from the front end to the master's configuration network
and the three interposer links, and returns readback frames to the front end.
It is closed in ASAP7 on the yield-approved cell list on the slow corner in
two grades, 1.1 GHz and 1.25 GHz, with the same ports, protocol and port
budgets in ns. Ports, packet formats, flit rules and registers are given in the
interface specification, and the internal structure and floorplan in the
plan. These notes list what the chip must supply, what it receives and which
hand-off view serves each step of integration. Both grades of release 1.2 are
signed off (SIGNOFF PASS, 28 checks passed and 6 not applicable in each).
Measured figures below are the 1.1 GHz grade's, from run k1, the whole
sign-off of the release 1.2 layout, unless a line names another run. Run k3 is
the same for the 1.25 GHz grade, and the next section gives what differs in
it. Runs f6 and h2 are the release 1.1 layouts of the two grades.

Grades
------

The two grades are the same RTL on the same die, with the same pins, supply
pins, scan chains, registers and spare cells. A chip picks one by the hand-off
views that it takes. Release 1.3 hands off the patched layouts of revision 1.3
(section Metal-only ECOs): ``build/cdist/eco/die_enable/views`` for 1.1 GHz
and ``build/cdist_1250/eco/die_enable/views`` for 1.25 GHz, which ``make
signoff`` and ``make signoff-1250`` write after the sign-off of each patched
layout (``make views REV=13``). The views of the release 1.2 bases stand in
``build/cdist/views`` and ``build/cdist_1250/views`` (``make views`` and
``make views-1250``). Both grades also share one floorplan, with each channel's logic
behind its own pins and the APB logic beside its pins, west of the macro row.
The faster grade synthesizes against 800 ps and has a few repair settings of
its own (the plan, section The 1.25 GHz grade), so its placement, clock tree
and hold buffers differ in detail.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 1.1 GHz, run k1
     - 1.25 GHz, run k3
   * - ``clk_core`` period
     - 909 ps
     - 800 ps
   * - worst setup slack at SS
     - +26.5 ps (``u_store``, ring 2's valid flag to ring 0's credit pulse)
     - +24.6 ps (``ch0_rx_data[42]`` into its register)
   * - worst hold slack at FF
     - +14.1 ps (``ch3_rx_data[47]`` into its register)
     - +14.4 ps (ring 3's read address into its low macro)
   * - ``clk_core`` insertion delay at SS, TT, FF (mean)
     - 304, 212, 161 ps
     - 329, 229, 173 ps
   * - ``clk_core`` skew at SS, TT, FF
     - 22.7, 15.6, 14.5 ps
     - 21.0, 21.2, 21.4 ps
   * - ``clk_apb`` insertion delay at SS, TT, FF (mean)
     - 133, 89, 64 ps
     - 123, 82, 59 ps
   * - port skew of ``clk_core`` at SS (sign-off)
     - 6.5 ps
     - 11.0 ps
   * - channel ports, used inside of the period less the budget
     - 251.1 to 338.0 ps of 409 ps
     - 229.5 to 275.4 ps of 300 ps
   * - front end, used inside
     - 262.8 to 288.4 ps of 544 ps, ``rbo_ready`` 503.9 ps
     - 254.7 to 284.2 ps of 435 ps, ``rbo_ready`` 400.2 ps
   * - power on the workload at TT, leakage
     - 56.1 mW, 1.04 mW
     - 58.6 mW, 1.04 mW
   * - static IR drop, VDD and VSS
     - 0.83 % and 0.92 %
     - 0.85 % and 0.97 %
   * - logic instances, LVT and SLVT share
     - 36,042, 0.4 % and 0.2 %
     - 36,340, 2.0 % and 1.0 %
   * - hold buffers
     - 3,112
     - 3,398

The channel and front-end figures come from ``make paths`` and ``make
paths-1250``, which time the finished layout with the sign-off's parasitics
and count each port delay from the reference register that the sign-off's
constraints name. In both runs every kind of endpoint agreed with the
sign-off's worst path within 1 ps (22 of 22 comparisons). At 1.25 GHz the worst
setup path is a channel 0 input at +24.6 ps, with register paths in the hub,
the merge, the register file and the channels within 4 ps of it, and the
other channels' inputs within 11 ps. Scan is the same in both grades: eight core chains of 1,159
or 1,160 flops and one APB chain of 76, on the same ports. The order of flops
in a chain follows each grade's clock tree and is given by that grade's scan
chain file.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Supply
   * - ``clk_core``
     - 1.1 GHz (909 ps), or 1.25 GHz (800 ps) in the faster grade, in
       functional mode, 100 MHz in scan shift
   * - ``clk_apb``
     - 100 MHz, asynchronous to ``clk_core``, also 100 MHz in scan shift
   * - ``rst_core_n``
     - active low, may be asserted asynchronously, low for at least 40 ns
   * - ``rst_apb_n``
     - active low, may be asserted asynchronously, low for at least 40 ns

The block's flops reset synchronously behind reset synchronizers, so both
clocks must run while their resets are low. The 40 ns minimum is four APB
periods. It lets the APB side see every core reset through its synchronizer,
and is 44 core cycles, far more than the core itself needs. Either reset may
be asserted alone or both together, in any order. Both reset inputs reach only
synchronizers, and the chip must bring each to them within one core period
(909 ps, or 800 ps in the faster grade), which the hand-off constraints state
as a maximum delay. Each domain is cleared through its own reset synchronizer.
The APB slave also watches ``rst_core_n``. In release 1.2 and revision 1.3 it
does so through a second reset synchronizer, whose output rises as soon as the
reset is asserted. Revision 1.4 uses a plain two-flop synchronizer instead,
which samples ``rst_core_n`` at ``clk_apb`` edges and is cleared to "core
running" by the APB reset.

A core reset alone clears the distributor and takes every link down, as below.
APB transfers that overlap it end with PSLVERR and have no effect. Because
revision 1.4 samples the reset at edges, a core reset that begins in the last
three ``clk_apb`` cycles of a transfer lets it end OKAY there, and the reset
then clears what a write set, as it clears every register. An APB
reset alone leaves traffic and every register as they are, and a transfer that
it cuts is served once the reset ends, so a master that holds the transfer
through the reset gets its response then (interface specification, section
Resets).

Each clock is built as one tree from its pin. The insertion delay below is the
clock arrival at the register clock pins without the on-chip variation
derates, and the skew is the spread between the earliest and the latest
register (``make report-final``, run k1). The 9,335 ``clk_core`` flops include
the 54 spare flops, which the tree serves like any other register. The eight
store macros arrive within the spread of the flops, close to their mean.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, mean (min to max)
     - Skew
     - Macros
   * - ``clk_core``
     - SS
     - 304.3 ps (295.3 to 317.9)
     - 22.7 ps
     - 300.7 to 309.2 ps
   * - ``clk_core``
     - TT
     - 212.2 ps (205.2 to 220.8)
     - 15.6 ps
     - 209.9 to 215.3 ps
   * - ``clk_core``
     - FF
     - 160.6 ps (152.2 to 166.8)
     - 14.5 ps
     - 158.8 to 162.9 ps
   * - ``clk_apb``
     - SS
     - 132.9 ps (130.5 to 135.0)
     - 4.5 ps
     -
   * - ``clk_apb``
     - TT
     - 88.5 ps (87.7 to 89.4)
     - 1.7 ps
     -
   * - ``clk_apb``
     - FF
     - 63.8 ps (63.0 to 64.2)
     - 1.3 ps
     -

The sign-off's clock check, which counts only the registers at the ports,
measured a mean arrival of 294, 206 and 156 ps for ``clk_core`` and 126, 85
and 61 ps for ``clk_apb`` at SS, TT and FF, a port skew of 6.5 ps at SS and a
clock-pin slew of 28.3 ps at TT (run k1).

Link state
----------

``chN_link_up`` is low while the core domain is in reset and for 32 core
cycles after, then high until the next core reset. Each die, or the
configuration network on channel 0, must do the following while its link is
low:

* drop every outbound credit it holds for the block,
* abandon any readback and any partial packet,
* send nothing on ``chN_rx_*`` and no pulse on ``chN_tx_credit``.

When the link rises the die gives its whole receive buffer as pulses on
``chN_tx_credit``, and the block gives 128 return credits on ``chN_rx_credit``,
one a cycle. A die acts on a packet only when its end flit is good, returns
readback frames only after a good end flit, and sends a start flit with the
command's tag ahead of them (interface specification, section Return flits
and readback).

Front end
---------

The front end drives ``ing_*`` and takes ``rbo_*`` on ``clk_core``. A packet
cut by a core reset is lost, and the front end must send it again once
``ing_ready`` rises. After a bad header the block holds ``ing_ready`` low until
software clears ``STATUS.header_error``, and the front end must be flushed
before that clear, since the first beat accepted after it is taken as a
header. A readback output packet whose trailer has the aborted bit set is
incomplete, and its command can be sent again.

Credit buffers
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Direction
     - Size
   * - outbound (block to die)
     - The die's receive buffer, given as credits. The block counts credits
       in 8 bits, so at most 255 may be outstanding, and extra pulses are
       lost.
   * - return (die to block)
     - 128 flits per die, the block's ring. Each return flit of any kind uses
       one credit, and a die sends one only against a credit. A flit that
       arrives at a full ring is dropped and sets ``STATUS.store_overflow``.

To keep one flit a cycle, a die's outbound buffer must cover the credit round
trip, that is the die's own latency, the PHY in both directions and the
block's share. The block's share is not yet measured. On the return side the
block's 128 entries cover a round trip of up to 128 cycles at one flit a
cycle.

APB
---

The block is an AMBA 3 APB slave with a 12-bit byte address, a 4 KiB window.
The registers lie in its first 80 bytes, and any address that is not a
register ends with PSLVERR. A transfer takes at least four ``clk_apb``
cycles, because the registers live in the core domain. The register map is in the interface
specification, section Registers.

The APB slave and its synchronizers stand in the rows between the APB pins
and the west end of the macro row, in both grades. ``clk_apb`` reaches its 82 flops at a mean of 133, 89 and 64 ps at SS,
TT and FF in run k1, and 123, 82 and 59 ps in run k3 (``make report-final``).
The APB ports have 4.5 ns of budget each way and use at most 270 ps of the
rest (section Timing at the boundary).

Pins and power
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 63 10 15

   * - Edge
     - Pins, in order
     - Count
     - Layer
   * - north
     - ``ch1_*`` on the west half, ``ch2_*`` on the east half
     - 530
     - M5
   * - south
     - ``ch3_*`` on the west half, ``ch0_*`` on the east half
     - 530
     - M5
   * - west
     - from the north: ``ing_*``, clocks, resets and ``scan_*``, ``apb_*``,
       ``rbo_*``
     - 365
     - M4
   * - east
     - none
     - 0
     -

The supply pins are the block's M9 straps, VDD and VSS alternating, 1.6 µm
wide at a 10.8 µm pitch and running the full core height, 15 of each. The chip
connects to them on M9 or from above. Signals route on M2 to M7 and the grid
uses M1, M2, M5, M6 and M9, with via stacks from M6 to M9. The abstract
obstructs every layer up to M9 over the whole block, so no chip signal can
route over it.

On the bench's workload at TT the block draws 56.1 mW: 39.4 mW in the eight
macros, 2.9 mW in the clock tree, 6.1 mW in combinational logic and 7.6 mW in
registers, with 1.04 mW of leakage included in these (run k1). The static IR
drop inside the block, fed at its M9 pins with each macro at 4 mW, is 5.84 mV
(0.83 %) on VDD and 6.45 mV (0.92 %) on VSS at 0.7 V, within the
specification's 2 % a rail. The chip's own drop above those pins adds to it
and must be budgeted separately.

Timing at the boundary
----------------------

Port delays count from the mean clock arrival at the block's port registers,
with each input driven by ``BUFx2_ASAP7_75t_R`` and each output loaded with
5 fF. Every data port is registered at the block edge behind a buffer except
``rbo_ready``, which drives the readback output register's hold enables
directly, so the front end must launch it from a register. The budget is the
external part of the period, and the block's part is what it uses of the
rest, with the clock skew to the reference register, the setup time and the
uncertainty, from ``make paths`` at SS.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, in and out
     - Used inside at 1.1 GHz, inputs and outputs (run k1)
     - Used inside at 1.25 GHz, inputs and outputs (run k3)
   * - ``ing_*``
     - ``clk_core``
     - 365 ps
     - 270.2 ps and 262.8 ps
     - 275.6 ps and 254.7 ps
   * - ``rbo_*``
     - ``clk_core``
     - 365 ps
     - 503.9 ps (``rbo_ready``) and 288.4 ps
     - 400.2 ps (``rbo_ready``) and 284.2 ps
   * - ``ch0_*`` to ``ch3_*``
     - ``clk_core``
     - 500 ps
     - 251.1 to 285.3 ps and 291.0 to 338.0 ps
     - 265.1 to 275.4 ps and 229.5 to 239.7 ps
   * - ``apb_*``
     - ``clk_apb``
     - 4.5 ns
     - 189.5 ps and 247.1 ps
     - 207.4 ps and 265.6 ps

Each group has setup slack at SS and hold slack at FF. The smallest hold slack
at an input port is +14.1 ps at 1.1 GHz (``ch3_rx_data[47]``) and +15.9 ps at
1.25 GHz (``ch0_rx_data[19]``), and at an output port +42.8 and +42.4 ps
(``ch2_tx_data[61]`` and ``ch1_tx_data[52]``).

Margins for the top
-------------------

A top that times the block flat reads its inner paths a little worse than the
block's own sign-off, and the store macros' timing is only an estimate (section
Estimates). The block therefore keeps margin in setup and in hold beyond its
sign-off limits.

For setup the margin is set by the threshold swap after routing. It turns an
LVT or SLVT cell back to RVT, or SLVT to LVT, only where every path through it
keeps a guard band of setup, 8 ps more on port paths. The guard band is the
sum of three terms, rounded up:

.. list-table::
   :header-rows: 1

   * - Term
     - 1.1 GHz
     - 1.25 GHz
   * - spread between two extractions of one layout (release 1.1, runs f6
       and h2)
     - 8.5 ps
     - 10.8 ps
   * - loss of a flat run at the top
     - 6 ps
     - 6 ps
   * - the macros' typical-only view
     - 5 ps
     - 5 ps
   * - guard band
     - 20 ps
     - 22 ps

The swap times the layout with the router's own extraction, which reads more
wire capacitance than the sign-off's, so a path that the swap leaves at the
guard band ends above it at sign-off. At 1.1 GHz the sign-off keeps +26.5 ps
(run k1). At 1.25 GHz the channel input paths first came out of routing with
less setup than the guard band (+19.5 ps at sign-off, run k2), under the hold
buffers that the flow's port target had put there, and the swap cannot restore
that, since it only turns cells back where slack allows. With the input
ports' hold ask lowered from 10 to 3 ps the sign-off keeps +24.6 ps (run k3),
the full 22 ps and 2.6 ps more. A top that times the faster grade flat should
still look at the channel inputs first.

For hold, the sign-off keeps at least +10 ps at FF in both grades, for what a
flat run at the top can read worse than the block alone: +14.1 ps at 1.1 GHz
(run k1) and +14.4 ps at 1.25 GHz (run k3). Hold repair aims 16 ps in both
grades, and the faster grade's input ports ask 3 ps more in the flow. The
scan chains are ordered by clock tree leaf once the tree is built, so a hop
between two flops on one leaf needs no buffer. The hold buffers by the path
that they sit on (``make hold-buffers``), against release 1.1:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 GHz, run f6
     - 1.1 GHz, run k1
     - 1.25 GHz, run h2
     - 1.25 GHz, run k3
   * - scan hop
     - 3,717
     - 656
     - 8,099
     - 649
   * - input port
     - 1,568
     - 1,443
     - 1,861
     - 1,634
   * - output port
     - 0
     - 0
     - 4
     - 17
   * - macro input
     - 671
     - 803
     - 993
     - 802
   * - functional
     - 43
     - 236
     - 451
     - 309
   * - hold buffers in all
     - 5,966
     - 3,112
     - 10,733
     - 3,398
   * - their area
     - 480.0 µm²
     - 264.2 µm²
     - 901.3 µm²
     - 289.2 µm²
   * - scan hops with a buffer, of 9,344
     - 3,497
     - 633
     - 6,991
     - 639

A buffer that serves paths of two classes counts in both, so the classes add
up to a little more than the total. At 1.1 GHz more buffers now sit on macro
inputs and functional paths, since the hold target of that grade rose from 10
to 16 ps and its floorplan changed.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - high in shift mode, low in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chains 0 to 7, on ``clk_core``
   * - ``scan_in[8]``, ``scan_out[8]``
     - chain 8, on ``clk_apb``

Both clocks shift at 100 MHz, with ``scan_en`` high. Chains 0 to 7 hold 1,159
or 1,160 flops each on ``clk_core``, and chain 8 holds the 76 ``clk_apb``
flops, 9,353 scan flops in all (release 1.5 at 1.25 GHz: 1,163 or 1,164,
9,386 in all). Each scan flop's output is
inverted, and repair buffers and inverters sit on some chains, so a chain's
output is its input delayed by its length and inverted or not. The chain file
of the hand-off views gives each chain's ports, clock, length and output
polarity and its flops in shift order, each marked true or inverted. ``make
scan-sim`` shifts through every chain of the routed netlist.

Not scanned are the 10 flops of the reset synchronizers and of the
synchronizer stages between the two clocks, the 54 spare flops and the eight
macros. Scan therefore does not test those flops, the macros' arrays, the
logic whose only load is a macro input (address, write data and enables) or
the logic between a macro's read data and the next scan flop. A functional
test through APB writes and readbacks, or a memory test, must cover them.
``scan_en`` also opens the macros' clock gates, so the store's contents are
lost after a shift.

Spare cells
-----------

Both grades carry the same spare cells for metal-only changes: 54 clusters on
a grid of 12 columns by 7 rows, 13.2 x 11.2 µm apart, with the grid points on
the macro row and its 3 µm halo left out. Each cluster holds 13 RVT cells at
x1 or x2 and a ``TIELOx1`` that ties every input of them.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - Count
     - Typical use
   * - ``DFFHQNx1``
     - 1
     - a register bit behind an APB decode, or a counter bit
   * - ``NAND2x1``
     - 2
     - address decode and an enable
   * - ``NOR2x1``
     - 1
     - address decode
   * - ``AND2x2``
     - 1
     - an enable or a mask on a channel's valid or credit
   * - ``OR2x2``
     - 1
     - a second term into a flag or an error
   * - ``AO22x1``
     - 1
     - a 2:1 mux on a data bit, with an inverter on its select
   * - ``XOR2x1``
     - 1
     - a counter bit or a CRC tap
   * - ``AOI21x1``
     - 1
     - a set or clear term in front of the flop
   * - ``INVx1``
     - 2
     - the mux select and the flop's QN polarity
   * - ``BUFx2``
     - 2
     - a pair for a hold fix or a load split

That makes 702 spare cells and 54 tie cells. The 756 are 2.1 % of the logic
instances in both grades (756 of 36,042 in run k1 and of 36,340 in run k3,
``make check-cells``). The mix follows the changes that this block is likely
to need, such as a register bit, a decode term, a flag, a mux on a data bit or
a hold fix, and the cells are RVT at x1 or x2 only. A spare must not add
leakage, nor a drive that the path it joins was never sized for. The count
follows from the pitch. Every point of the core lies within half a grid cell's
diagonal, 8.7 µm, of a grid point, so outside the macro row about one cluster
stands within 9 µm of every cell, and the logic in the macro channels uses the
clusters just north and south of the row.

The cells are named by cluster and kind (``spare_03_buf_0``, with the tie cell
``spare_03_tie`` on net ``spare_03_tie_net``). Every output is open. The spare
flops hang on the ``clk_core`` root net, so the clock tree takes them as sinks
and a change needs no new clock wire. They stay off every scan chain, because
a tied flop holds nothing to test and joining the chains would change the
chain lengths and the scan chain file that pattern tools read. A register
built from a spare in an ECO is therefore not scanned, and its test must come
from a functional pattern, or from a later base that takes the change into its
RTL. The floorplan check (``make check-floorplan``) enforces all of this in
its ``spare_cells`` line: every input on its own cluster's tie net, every
output open, each flop on ``clk_core`` and on no chain.

Hand-off views
--------------

``make views`` writes every view from the routed database into
``build/cdist/views`` and checks it. Each check first fails on a bad input in
``tests/cases``, and then runs on the view.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - View
     - Written by
     - Contents and check
   * - ``cdist.gds``
     - the flow
     - the routed block, with the store macros as empty cells
       (``fakeregfile_128x64`` has no layout in the kit)
   * - ``cdist.v``
     - the flow
     - scan-inserted Verilog netlist of the routed block
   * - ``cdist.lef``
     - ``scripts/views.tcl``
     - abstract: every signal pin on its planned edge and layer, the clocks
       marked as clocks, VDD and VSS on M9, every layer obstructed
       (``scripts/check_abstract.py``)
   * - ``cdist_SS.lib``, ``cdist_TT.lib``, ``cdist_FF.lib``
     - ``scripts/views.tcl``
     - timing model, one session a corner (``scripts/check_liberty.py``)
   * - ``cdist.spef``
     - ``scripts/extract_spef.tcl``
     - parasitics of the routed block, extracted as the sign-off extracts
       them (the open extractor on the final DEF with the kit's LEFs), one
       extraction for all corners, since ASAP7 has one set of RC rules;
       compared with the sign-off's own file when a sign-off of the layout
       exists (``scripts/compare_signoff.py``)
   * - ``cdist_func.sdc``, ``cdist_shift.sdc`` (SS), and
       ``cdist_func_TT.sdc``, ``cdist_func_FF.sdc``, ``cdist_shift_TT.sdc``,
       ``cdist_shift_FF.sdc``
     - ``scripts/handoff_sdc.tcl``
     - standalone constraints of each mode at each corner, with every port
       delay resolved to the register clock pin that the sign-off picks at
       that corner, written in a session of its own and read back in the
       sign-off's timer with the netlist, that corner's Liberty and the SPEF
       only, and against the sign-off at that corner
       (``scripts/check_sdc.tcl``)
   * - ``cdist_scan_chains.txt``
     - ``scripts/scan_chain_file.tcl``
     - the chains in shift order (``scripts/check_scan_file.py``)

The timing model is written from the parasitics of the routed block and the
functional constraints without their driving cells, so that no port arc counts
a driver that the chip supplies itself. It keeps the clock pins with their
insertion delay, the setup and hold arcs of each input against its clock, the
clock-to-output arcs of each output and the minimum period. ``scan_en`` keeps
setup and hold arcs against both clocks, as the layout flow leaves it free. It
leaves out the paths between registers inside the block, which the block's own
sign-off covers, the on-chip variation derates, which the chip applies to the
block's arcs as to its own cells, the crossing exceptions, which act only
inside, and arcs on the two resets, which the chip bounds by a maximum delay
instead. It carries no power data, and there is no model of the shift mode.
The ten inputs that drive nothing (``apb_paddr[1:0]``, ``apb_pwdata[31:24]``)
have no arcs.

.. list-table::
   :header-rows: 1

   * - Integration step
     - Views
   * - floorplan, placement and routing at the top
     - ``cdist.lef``
   * - timing at the top with the block as a model
     - ``cdist_SS.lib``, ``cdist_TT.lib``, ``cdist_FF.lib``
   * - flat timing, or timing the block alone
     - ``cdist.v``, ``cdist.spef``, ``cdist_func.sdc``, ``cdist_shift.sdc``
       and their twins at TT and FF
   * - GDS merge, DRC and LVS
     - ``cdist.gds``, ``cdist.v``, and the store macro's own layout
   * - scan insertion at the top and pattern generation
     - ``cdist.v``, ``cdist_scan_chains.txt``, ``cdist_shift.sdc``
   * - power and IR drop at the top
     - ``cdist.lef`` for the supply pins, and the power and drop figures above

Estimates
---------

The store macro has only a typical Liberty view. Timing through it takes a
10 % derate each way at every corner, its power is the typical view's, and the
IR drop assumes 4 mW a macro. Paths that touch the macros, the power figure
and the drop are therefore estimates, and must be checked again when the real
macro's views arrive.

The hand-off SPEF equals the sign-off's own extraction of the same layout but
for its date, in both grades (runs k1 and k3), so a top that times the block
with the hand-off views sees the parasitics that were signed off. The header
of each hand-off SDC states the worst setup and hold at SS with the netlist,
that SPEF and the SDC alone, and ``make views`` reads the SDC back with these
views and holds the slack to the header's.

``make views`` then times each mode again at every corner that the sign-off
times, SS, TT and FF for setup and hold alike, in one session a corner, with
that corner's libraries and the sign-off's own parasitics of that corner, and
sets the worst setup and hold beside the sign-off's. ASAP7 has one set of RC
rules, so the sign-off's three parasitics files hold one extraction, and the
hand-off SPEF equals each of them but for its date. The figures below, in ps,
are those of runs k1 (1.1 GHz) and k3 (1.25 GHz).

.. list-table::
   :header-rows: 1

   * - Grade, mode and corner
     - Setup, hand-off
     - Setup, sign-off
     - Setup, difference
     - Hold, hand-off
     - Hold, sign-off
     - Hold, difference
   * - 1.1 GHz, ``func``, SS
     - +26.50
     - +26.50
     - 0.00
     - +32.91
     - +32.91
     - 0.00
   * - 1.1 GHz, ``func``, TT
     - +183.59
     - +185.09
     - -1.50
     - +20.53
     - +19.21
     - +1.32
   * - 1.1 GHz, ``func``, FF
     - +245.96
     - +246.41
     - -0.45
     - +13.71
     - +14.09
     - -0.38
   * - 1.1 GHz, ``shift``, SS
     - +430.63
     - +430.63
     - 0.00
     - +32.91
     - +32.91
     - 0.00
   * - 1.1 GHz, ``shift``, TT
     - +599.73
     - +599.73
     - 0.00
     - +20.53
     - +19.21
     - +1.32
   * - 1.1 GHz, ``shift``, FF
     - +691.91
     - +691.91
     - 0.00
     - +13.71
     - +14.09
     - -0.38
   * - 1.25 GHz, ``func``, SS
     - +24.60
     - +24.60
     - 0.00
     - +39.85
     - +39.85
     - 0.00
   * - 1.25 GHz, ``func``, TT
     - +109.62
     - +109.59
     - +0.03
     - +24.63
     - +24.63
     - 0.00
   * - 1.25 GHz, ``func``, FF
     - +151.23
     - +151.02
     - +0.21
     - +14.39
     - +14.39
     - 0.00
   * - 1.25 GHz, ``shift``, SS
     - +414.99
     - +414.99
     - 0.00
     - +39.85
     - +39.85
     - 0.00
   * - 1.25 GHz, ``shift``, TT
     - +547.42
     - +547.42
     - 0.00
     - +24.63
     - +24.63
     - 0.00
   * - 1.25 GHz, ``shift``, FF
     - +622.40
     - +622.40
     - 0.00
     - +14.39
     - +14.39
     - 0.00

The patched layouts of revision 1.3 read back the same way (runs e3 and e4,
``make views REV=13``). At SS both modes equal the sign-off. At TT and FF the
differences, in ps, stay within the gap between the two reference registers:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``func`` setup TT, FF
     - ``func`` hold TT, FF
     - ``shift`` setup TT, FF
     - ``shift`` hold TT, FF
   * - 1.1 GHz, run e3
     - +0.14, +0.99
     - +1.38, +1.05
     - 0.00, 0.00
     - +1.38, +1.05
   * - 1.25 GHz, run e4
     - -0.25, +0.39
     - 0.00, 0.00
     - 0.00, 0.00
     - 0.00, 0.00

At 1.1 GHz the hand-off SDC so reads hold at FF of +14.72 ps where the
sign-off reads +13.67 ps. A top that times the block with the hand-off views
should keep 1.1 ps of hold margin at FF for it.

Each port delay counts from the register nearest the clock's mean arrival,
and the hand-off SDC names that register as its ``-reference_pin``. The SDC is
written in the timer that the sign-off runs, so it names the sign-off's
register; written in the layout tool's timer, it named another, and the faster
grade read 1.48 ps more functional setup than the sign-off (run k3). A top
that times the block in OpenSTA with the kit's Liberty should free the clock
gates' enabled clock arcs of their condition, as ``scripts/icg_clock_arcs.py``
does for the read-back at every corner: with it, a gate whose scan enable is
held at 1 passes no clock, and shift mode leaves the gated registers untimed.

The SDC is written at SS, and there the two readings agree. The sign-off picks
its reference registers again at TT and at FF, while the hand-off SDC keeps
those of SS, so at those corners every port path moves by the gap between the
two registers' clock arrivals, the late arrival for setup and the early one
for hold. Where the worst path starts or ends at a port, the difference in the
table equals that gap to within 0.01 ps, and where it runs between registers,
as for shift setup, the two readings agree. The largest gap is at 1.1 GHz and
TT, where the sign-off counts the ``clk_core`` ports from
``g_channel[0].u_channel.g_entry[0].data_q[109]``. The clock reaches the
hand-off SDC's ``u_merge.skid_data[81]`` 1.32 ps later on the early arrival
and 1.49 ps sooner on the late one, so the worst hold, at input
``ch3_rx_data[47]``, reads 1.32 ps more, and the worst setup, at output
``ch1_tx_data[26]``, 1.50 ps less.

The read-back fails when a difference passes its bound. At SS the bound is
0.011 ps, the rounding of the header. At TT and FF it is the widest gap between
the two files' reference registers of a clock plus 0.011 ps, and the gap
itself may not pass 2 ps, a quarter of the 8 ps hold uncertainty. In the
measured runs the gaps are at most 1.49 ps for setup and 1.32 ps for hold. The
read-back also fails when the sign-off's record lacks the setup or hold figure
of a corner that it times, and when the sign-off's parasitics or timed
constraints of that corner are missing. Before the views' own SDCs, it must
fail on the functional SDC with its reference registers removed, which reads
144 ps less hold than the sign-off at FF in run k1. On a layout without a
sign-off of its own, as when ``make signoff`` writes the views ahead of the
sign-off run, the comparison says so and states no difference.

Metal-only ECOs
---------------

A metal-only ECO rewires spare cells of a signed-off base and keeps every
cell where it is, so only the metal and via masks change. Revision 1.3 is
made so on the release 1.2 layout of each grade.

The ECO stage
~~~~~~~~~~~~~

``make eco PATCH=eco/NAME.tcl`` (``make eco-1250`` for the faster grade) reads
the base's final database and sources the patch in a scope of its own. The
patch names registers as the RTL and the timing reports do
(``u_apb.request_address[3]``), the spare kit by function and the register
pins it changes. It never names a gate or net that synthesis or the flow
named, so one patch serves both grades. The stage offers these commands.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Command
     - What it does
   * - ``register_pin``, ``register_net``
     - a register's pin, or the net on it
   * - ``register_tap REGISTER PIN PARITY FUNCTION [PINS]``
     - a net of the register's buffer and inverter tree that carries its
       output (parity 0) or complement (1), the one whose driver lies
       nearest to a free spare of the function (and from there to the pins).
       It taps the register's own pin only when no buffer follows, so a patch
       never loads the weak root of a large tree such as the core reset.
   * - ``loads_reaching REGISTER PIN PATTERNS [STRICT]``
     - the loads of a register's output, seen through buffers and
       inverters, whose fan-out ends only at register pins that match the
       patterns. Strict, a load that also reaches other registers stops the
       patch, because metal alone can't split a shared gate.
   * - ``loads_fed_only_by REGISTER PIN REGISTERS``
     - the loads on gates whose every input comes from the given registers,
       such as a compare of a field with a constant
   * - ``cluster_near PINS``
     - the spare cluster nearest to the pins, for ``-near``, so that a group
       of gates fills that cluster and then its neighbours
   * - ``spare_gate NAME FUNCTION INPUTS [-loads PINS] [-output NET] [-near PINS]``
     - takes the free spare of the function nearest to the centre of the
       pins it will join (its inputs' drivers and its loads, or ``-near``),
       by the spare's centre and not its origin, wires it, and moves the
       loads onto its output ``eco_NAME``. Functions are those of the kit
       (section Spare cells): ``flop``, ``nand2``, ``nor2``, ``and2``,
       ``or2``, ``ao22``, ``xor2``, ``aoi21``, ``inv`` and ``buf``.
   * - ``eco_net``, ``move_pin``
     - a new net of the patch, and a pin moved onto a net
   * - ``buffer_pair REGISTER PIN``
     - two spare buffers in front of a register pin, for hold

After the patch, a cell that has lost every load is cut off its nets, with
its inputs on the nearest spare tie net, so that it loads nothing and can
serve as a spare. The stage then refuses the change if any cell was added,
removed, moved, resized or turned, and routes again only the nets whose pins
changed. It first shows that it refuses ``tests/cases/eco_moves_cell.tcl``.
Any routing or antenna violation fails it. The final report and GDS then run
with the threshold swap off, since the swap resizes cells. The layout goes to
``build/cdist/eco/NAME`` (``build/cdist_1250/eco/NAME``) with
``changes.txt`` (the changed pins, the rerouted nets and the spares left in
each cluster) and ``spares.txt`` (the spares in use, with the net each
drives, and the retired cells).

``signoff/cdist_eco.toml`` and ``signoff/cdist_1250_eco.toml`` sign off the
patched layout of each grade. Each takes the grade's locked limits and the
settings that all configurations share (``signoff/cdist_common.toml``), the
patched copy's design description (``eco/design.json``,
``eco/design_1250.json``) with its bench, and the patched RTL synthesized with
the grade's constraints as the reference for ``equiv``. Its ``[frozen]``
section compares the layout with the base's final DEF and keeps
``base_layers``, ``pins``, ``pin_order``, ``outline``, ``placement``,
``clock_tree`` and ``ports``, with the power grid layers M8, M9 and V8. Its
goals are no cell added, removed, moved or resized, setup at SS at least the
grade's guard band (20 or 22 ps) and hold at FF at least 10 ps in both modes.

Revision 1.3 as made
~~~~~~~~~~~~~~~~~~~~

The revision's RTL (``eco/die_enable.patch``) is written for the spare kit.
``DIE_ENABLE`` is four flip-flops in ``u_regs`` on the ungated ``clk_core``
with a synchronous reset to 1 and the write as a multiplexer. It is written
in the access cycle from the command that the APB slave holds
(``u_apb.request_*``), which the existing qualified crossing covers, rather
than from the register file's captured copy. That copy feeds the read
multiplexer, the register file's slowest paths, and the first trials loaded
it (run record ``runs/e3-die-enable-eco.rst``). For the same reason the APB
slave answers the revision itself. It ORs ``DIE_ENABLE`` into the response
when its held address is 0x018, clears ``PSLVERR`` there, and turns the ID's
version bits from 01 to 10, all in ``clk_apb``. ``DIE_ENABLE`` so crosses into
``clk_apb`` as held data taken on the synchronized acknowledge (a
``qualified`` crossing of its own in each configuration). The die mask is cut
in the ingress edge stage, where the header check and the packet's mask take
it.

``eco/die_enable.tcl`` maps these cones onto the spares:

* the decode of the held address (0x018 and the ID), the write strobe, the
  four flip-flops with their write multiplexers and reset gates, in the spare
  cluster nearest to the APB slave's command registers and its neighbours.
  The access strobe and the core reset come in from their trees where these
  pass nearest to a free spare;
* the readback gates beside the APB slave's ``prdata`` and ``pslverr_q``,
  on the loads of each response bit that reach only those flops;
* each mask cut beside its loads. For each of the four mask bits, the loads
  that reach only the skid's, the decode register's and the packet's mask
  fields, and the compare of the mask with zero (found as the gate fed by the
  four mask bits alone that reaches only the drop flags, the error and
  ready), take the cut mask from a spare OR2 (or AND2 for an inverted load)
  on the net that now drives them. The CRC terms and the data fields keep
  the raw header. The enables reach the cuts on spare buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off of the patched layout)
     - 1.1 GHz, run e3
     - 1.25 GHz, run e4
   * - verdict
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - spares in use (``spares.txt``)
     - 56: 10 NAND2, 4 NOR2, 9 AND2, 7 OR2, 8 AO22, 9 INV, 5 BUF, 4 flip-flops
     - 48: 10 NAND2, 4 NOR2, 5 AND2, 7 OR2, 8 AO22, 5 INV, 5 BUF, 4 flip-flops
   * - cells rewired, nets routed again (``changes.txt``)
     - 70 cells (56 spares and 14 cells whose input moved), 102 nets
     - 62 cells (48 spares and 14 cells whose input moved), 87 nets
   * - cells retired
     - 0
     - 0
   * - ``frozen``: cells added, removed, resized, moved
     - 0, 0, 0, 0, with 107 nets rerouted
     - 0, 0, 0, 0, with 97 nets rerouted
   * - worst setup at SS, base to patched
     - +26.5 to +23.8 ps (``u_ingress.edge_data[45]`` to ``decode_q[168]``)
     - +24.6 to +23.2 ps (``u_ingress.edge_data[4]`` to ``ready_q``)
   * - worst hold at FF, base to patched
     - +14.1 to +13.7 ps (``ch3_rx_data[47]``, a path that the revision does not touch)
     - +14.4 to +14.4 ps
   * - power on the workload
     - 56.1 to 56.1 mW
     - 58.6 to 58.6 mW

``make eco-paths`` (``make eco-paths-1250``) times every endpoint that the
spares reach, before and after, each layout with its own sign-off's
parasitics and constraints. It reads setup 0.7 ps below the sign-off at the
worst endpoint, so its figures compare the two layouts, and the sign-off's
stand for the margins. Setup at SS and hold at FF, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoints
     - 1.1 GHz (e3), setup
     - 1.1 GHz (e3), hold
     - 1.25 GHz (e4), setup
     - 1.25 GHz (e4), hold
   * - the four new flip-flops (unused before)
     - +166.3
     - +70.1
     - +71.8
     - +72.8
   * - ``u_apb.prdata[3:0]``
     - +673.2 to +467.1
     - +48.6 to +48.6
     - +571.0 to +349.1
     - +49.4 to +49.4
   * - ``u_apb.pslverr_q``
     - +651.4 to +552.5
     - +48.5 to +48.5
     - +559.2 to +470.1
     - +48.0 to +48.1
   * - ingress decode register, mask and drop bits
     - +30.7 to +23.4
     - +28.1 to +27.8
     - +28.7 to +32.2
     - +27.0 to +27.2
   * - ingress skid entries, mask and drop bits
     - +51.8 to +44.2
     - +20.5 to +20.3
     - +39.2 to +44.2
     - +39.9 to +39.7
   * - ``u_ingress.packet_mask_q``
     - +351.7 to +344.8
     - +37.2 to +37.2
     - +220.0 to +219.4
     - +36.7 to +36.7
   * - ``u_ingress.error_q``
     - +33.8 to +27.2
     - +70.3 to +70.8
     - +44.6 to +42.8
     - +68.9 to +68.7
   * - ``u_ingress.ready_q``
     - +30.2 to +29.0
     - +83.2 to +83.0
     - +28.8 to +22.5
     - +90.1 to +89.8

The header check loses most, 6 to 7 ps, because the compare of the mask with
zero now takes the cut mask through a spare gate, and new wires run past its
CRC terms north of the macro row. The paths into the APB slave give up
hundreds of picoseconds that their 10 ns clock does not need. Nothing else
moved by more than the router's reroute of its neighbours.

Spares left
~~~~~~~~~~~

Revision 1.3 takes 56 spares in the 1.1 GHz grade and 48 in the 1.25 GHz
grade (the faster grade's compare of the mask with zero takes the mask
inverted, so it needs no AND2 and inverter for it), so 646 and 654 are left.
Both grades took the same clusters for the decode, the write and the
flip-flops, the four nearest to the APB slave: ``spare_30`` and ``spare_42``
keep an AOI21 and an XOR2, ``spare_31`` six cells and ``spare_43`` seven, and
none of the four keeps a flip-flop, an AO22, a NAND2 or a NOR2. The readback
took one or two cells of ``spare_00``, ``spare_12`` and ``spare_13`` west of
the macro row, and the mask cuts one to three cells in each of a few clusters
north of it. 38 clusters in the 1.1 GHz grade and 41 in the 1.25 GHz grade
are untouched. The next change near the APB slave finds its flip-flops in
``spare_00``, ``spare_12``, ``spare_13`` and ``spare_32``, each 12 to 25 µm
further away, which a path in ``clk_apb`` or a crossing bounded by the core
period can afford. ``changes.txt`` lists what is left in every cluster.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Cluster
     - Left at 1.1 GHz (run e3)
     - Left at 1.25 GHz (run e4)
   * - ``spare_30``, ``spare_42``
     - AOI21, XOR2
     - AOI21, XOR2
   * - ``spare_31``
     - AOI21, 2 BUF, 2 INV, XOR2
     - AOI21, 2 BUF, 2 INV, XOR2
   * - ``spare_43``
     - AOI21, 2 BUF, 2 INV, OR2, XOR2
     - AOI21, 2 BUF, 2 INV, OR2, XOR2
   * - ``spare_32``
     - 10 (no AO22, no NAND2)
     - 10 (no AO22, no NAND2)
   * - ``spare_12``
     - 11 (no AND2, no AO22)
     - 11 (no AND2, no AO22)
   * - ``spare_00``, ``spare_13``
     - 12 each (no AO22)
     - 12 each (no AO22)
   * - ``spare_33``, ``34``, ``35``, ``37``, ``38``, ``39``, ``46`` and
       ``50`` (1.1 GHz); ``spare_33`` to ``36`` and ``47`` (1.25 GHz)
     - 10 to 12 each, the mask cuts and the enables' buffers
     - 11 or 12 each, the mask cuts and the enables' buffers
   * - all others
     - 13 each (38 clusters)
     - 13 each (41 clusters)

Test
~~~~

The four ``DIE_ENABLE`` flip-flops are spares on the ``clk_core`` root and
stay off the scan chains, whose lengths and file are those of release 1.2.
The floorplan check on the patched layout names them as off-chain with the
reason (``off_chain``). Scan reaches the rest of the revision's logic from
scanned registers but for the flip-flops' next-state logic and the enable
inputs of the mask cuts and readback gates, which functional patterns test
(the verification plan, section Scan and revision 1.3).

Revision 1.4 as made
~~~~~~~~~~~~~~~~~~~~

Revision 1.4 moves the die-enable cut from the ingress to the hub's issue
decision (interface specification, section Die enable, revision 1.4). Its
RTL (``eco/die_enable_fixes.patch``, applied after revision 1.3's patch) keeps
the header check on the mask as it came in, and gives the hub a push set a
cycle ahead: per channel a push bit, which a header takes from the usable
channels of its mask and each later beat from the channels that took the
header and are still usable, a skip bit that holds its complement for the
space test of the issue decision, a registered usable bit (enabled and not
cut short), a dropped bit and the cut-short flag, and for the hub as a whole
four bits that say whether the broadcast register holds a valid header, a
valid end flit or a beat after an end flit, and whether the packet goes on.
The flits, the CRC domains, the check results and the readback command take
the push set, and the space test takes the skip set. The merge keeps its own
copy of the usable channels and a wait flag that aborts a command waiting on
the empty ring of a die that is not usable, and steps a command with no die
from its data state to its trailer. ``DIE_ENABLE`` is read from the core's
response register like every other register, with the cut-short flags in
bits [29:26], and the APB slave answers ``ID`` 0x43440003. Every spare flip-flop of revisions 1.3 and 1.4
takes its reset value while ``scan_en`` is high.

``eco/die_enable_fixes.tcl`` maps this onto the spares that revision 1.3 left,
on each grade's revision 1.3 database. It first returns revision 1.3's mask
cuts in the ingress to the kit and puts their loads back on the mask. Each
push flip-flop stands beside its bit of the broadcast mask register and takes
over every load of that register's output, so that the flits, the CRC
domains and the readback command gain no gate. Each skip flip-flop stands
beside the gate where its mask bit meets the channel's space flag and drives
that gate's input alone, without the inverter that the mask went through, so
that the issue decision gains no gate either. Both take their next value
from gates beside the drivers of the broadcast register's load enable and
next valid bit, which reach them over spare buffers; the hub's four
flip-flops stand there too. The stage first times the base at the slow
corner and taps each register that the revision reads, and the reset, on the
net of its tree whose paths have the most room by that timing, through a
spare beside that net's driver. That timing saw no wires (section Tap
estimate against the sign-off).
The merge's flip-flops stand beside the loads of its time-out flag, and the
flag read joins the response register's input beside that register. Each
spare flip-flop's output net is named for the complement of the RTL register
it holds (``eco_hub_push_q_n_2`` holds the complement of
``u_hub.push_q[2]``).

Software must write ``DIE_ENABLE`` after every core reset, before it starts
the front end. A core reset sets the register to 0xF, so a packet that names
a die that gives no credits waits at the hub until the write that disables
the die releases it. A die whose packet was cut short, or whose readback the
merge aborted, stays out of every packet until the next core reset, whatever
its enable bit says; its bit in ``DIE_ENABLE[29:26]`` tells software so.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off of the revision 1.4 layout)
     - 1.1 GHz, run e7
     - 1.25 GHz, run e8
   * - verdict
     - SIGNOFF PASS, 29 checks passed, every goal met
     - SIGNOFF OPEN, 27 checks passed; slack and goals open
   * - spares taken, given back by revision 1.3, in use, left
     - 281, 8, 329, 373
     - 282, 4, 326, 376
   * - ``frozen``: cells added, removed, resized, moved
     - 0, 0, 0, 0, with 478 nets rerouted
     - 0, 0, 0, 0, with 465 nets rerouted
   * - worst setup at SS, revision 1.3 to 1.4
     - +23.8 to +20.4 ps
     - +23.2 to -84.8 ps (the skip flip-flops' next value)
   * - worst hold at FF
     - +13.7 to +14.3 ps
     - +14.4 to +14.4 ps
   * - power on the workload
     - 56.1 to 56.0 mW
     - 58.6 to 58.5 mW

The revision's hand-off views are written from these layouts and checked as
release 1.3's are, and pass every check in both grades. Their hand-off SDC
comes a file a mode and corner (``cdist_func.sdc`` at SS, ``cdist_func_TT.sdc``
and ``cdist_func_FF.sdc``, and the same for shift), each with its port delays
counted from the register that the sign-off picks at that corner, so a top
timing the block at a corner takes that corner's file. The 1.25 GHz layout
of run e8 carries negative setup slack inside the block and is not shipped:
revision 1.4 at 1.25 GHz is built on every layer instead (section Release
1.5 at 1.25 GHz). The run record gives the changed paths and the cause.

Tap estimate against the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage logs the room it found at each tap, the worst setup slack through
the tapped pin as it timed the base, for example::

   eco: active_n_0         taps u_merge.active_mask\[0\]$_DFF_P_/QN, 185 ps by the estimate

We took the 17 such lines of run e7's stage log and compared each with the
worst setup slack at SS of all paths through the same pin (the timer's
``slack_max`` of the pin), in the layout of run e7 with the sign-off's SS
parasitics, constraints as read and Liberty (``cdist_eco14``).
``scripts/path_stages.tcl`` timed it from the layout's DEF with
``CDIST_PINS`` naming the 17 pins. Run e7 carries the taps, so its figure
holds the spares' loads and the new paths through them. We give run e3's figure as well, the revision 1.3 layout that
the stage timed, with its own sign-off's parasitics (``cdist_eco``). The error
is the estimate less the e7 figure. Setup at SS, in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 12 12 14

   * - Tap
     - Tapped pin
     - Estimate
     - e3 sign-off
     - e7 sign-off
     - Error
   * - ``reset_apb``
     - ``rebuffer3270/Y``
     - 320
     - +76.7
     - +74.7
     - +245.3
   * - ``reset_hub``
     - ``rebuffer5431/Y``
     - 501
     - +369.2
     - +116.4
     - +384.6
   * - ``state_1``
     - ``_28465_/Y``
     - 111
     - +31.2
     - +22.0
     - +89.0
   * - ``state_n_0``
     - ``_28484_/Y``
     - 123
     - +42.1
     - +33.4
     - +89.6
   * - ``current_die_0``
     - ``_28682_/Y``
     - 493
     - +385.8
     - +200.0
     - +293.0
   * - ``ring_empty_0``
     - ``_28685_/Y``
     - 216
     - +76.3
     - +64.6
     - +151.4
   * - ``active_n_0``
     - ``u_merge.active_mask[0]/QN``
     - 185
     - +37.3
     - +21.2
     - +163.8
   * - ``current_die_1``
     - ``_28441_/Y``
     - 322
     - +85.4
     - +78.3
     - +243.7
   * - ``ring_empty_1``
     - ``_28532_/Y``
     - 210
     - +98.4
     - +83.1
     - +126.9
   * - ``active_n_1``
     - ``u_merge.active_mask[1]/QN``
     - 154
     - +60.2
     - +39.9
     - +114.1
   * - ``current_die_2``
     - ``_28834_/Y``
     - 395
     - +308.9
     - +258.2
     - +136.8
   * - ``ring_empty_2``
     - ``_28496_/Y``
     - 558
     - +422.7
     - +155.5
     - +402.5
   * - ``active_n_2``
     - ``u_merge.active_mask[2]/QN``
     - 205
     - +67.5
     - +36.1
     - +168.9
   * - ``current_die_3``
     - ``rebuffer5034/Y``
     - 607
     - +578.9
     - +154.6
     - +452.4
   * - ``ring_empty_3``
     - ``_28984_/Y``
     - 256
     - +131.4
     - +110.3
     - +145.7
   * - ``active_n_3``
     - ``u_merge.active_mask[3]/QN``
     - 203
     - +73.7
     - +42.1
     - +160.9
   * - ``reset_merge``
     - ``rebuffer5406/Y``
     - 280
     - +60.5
     - +58.7
     - +221.3
   * - all 17 taps
     -
     -
     -
     -
     - mean +211.2, least +89.0, most +452.4

The estimate gave every tap more room than the e7 sign-off, 89 to 452 ps
more and 211 ps on average with a standard deviation of 112 ps, so it is no
margin. Against the sign-off of the e3 layout that it timed it is still 28 to
243 ps high (131 ps on average), because it saw no wires. The stage runs
``extract_parasitics`` but never writes the result with ``write_spef`` and
reads it back with ``read_spef``, and the e3 layout timed with no parasitics
at all (``CDIST_SPEF=none``) matches ten estimates within the log's rounding
and the other seven within 1.3 to 23 ps. The stage took those seven after the
patch had changed parts of the netlist, and we did not trace them further. The
rest of the error, from e3 to e7, is the revision's own cost at the taps
(``reset_hub`` falls from +369.2 to +116.4 ps). Until the stage times with
its extraction, a tap is judged by the sign-off's parasitics, as the trials
judged the command mask.

Spares left after revision 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 1.4 leaves 373 of the 702 spares at 1.1 GHz (run e7) and 376 at
1.25 GHz (run e8), but few of them beside the channels' space flags, the hub
and the merge. At 1.1 GHz 16 clusters keep three cells or fewer, eight of
them none, and at 1.25 GHz 17 do, again eight with none. What is left in those
clusters is mostly a NAND2, NOR2, OR2 or XOR2, and no flip-flop. Of the 54
spare flip-flops 21 are left in each grade, and seven clusters are untouched.
The record of runs e7 and e8 (section Spares by cluster) lists every cluster
with what each revision took and what is left (``scripts/spare_clusters.py``).

Test under revision 1.4
~~~~~~~~~~~~~~~~~~~~~~~

The 29 new flip-flops stand off the scan chains with revision 1.3's four,
and the floorplan check names all 33 (``off_chain``) in runs e7 and e8. While
``scan_en`` is high each loads its reset value, so a capture starts from the
same state whatever the shift put into the register decode. ``make
scan-decode`` reads all 33 at their reset values before the capture edge.
The push set is then empty at capture, so scan sees every channel as one with
space and none pushed. On the metal-only layouts of revision 1.4 scan so
leaves the flit pushes, the CRC-domain enables and the space test
unexercised, and it captures nothing of the spare flip-flops' next-state
logic. This is a known limit of the metal-only revision. No run makes or
grades a tester pattern for that logic (the verification plan, section Scan
and revision 1.4).

Release 1.5 at 1.25 GHz
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is the 1.25 GHz grade built again on every layer from revision
1.4's RTL, the RTL released at 1.1 GHz (run b3, level ``cdist_1250_rev14``).
Its function is revision 1.4's (``ID`` reads 0x43440003), so software writes
``DIE_ENABLE`` after every core reset, as above. The die, the pins and their
order, the ports and the power straps on M8 and M9 are those of release 1.2 at
1.25 GHz, and the sign-off holds them to that layout. Every cell is placed and
routed again, so a top replaces all the block's views:

.. list-table::
   :header-rows: 1

   * - View or figure
     - Release 1.5 against release 1.3 at 1.25 GHz
   * - GDS, netlist, SPEF
     - new, from run b3
   * - LEF abstract
     - new; the same outline, pins and power straps
   * - Liberty at SS, TT and FF, hand-off SDC by mode and corner
     - new, from run b3
   * - scan chain file
     - new; chains 0 to 7 hold 1,163 or 1,164 flops, 9,386 scan flops in all
       with chain 8's 76, the 33 revision registers on the core chains
   * - mean ``clk_core`` insertion at SS, TT and FF
     - 327.6, 230.0 and 175.0 ps, within 2 ps of release 1.3's
   * - mean ``clk_apb`` insertion at SS, TT and FF
     - 133.2, 88.7 and 64.0 ps, 10.4, 6.8 and 4.7 ps later than release 1.3's
   * - setup at SS, hold at FF, inside the block
     - +33.3 ps and +10.8 ps (goals 22 and 10 ps)
   * - spare cells
     - 702 in 54 clusters, all free

The top balances ``clk_core`` to the published figures and needs no change
for it. ``clk_apb`` arrives up to 10.4 ps later than before, so a top that
balanced its APB clock to release 1.3's figures must time the APB
interface again. Hold at FF inside the block keeps 10.8 ps, of which the top
may take the 4 to 6 ps that flat timing costs. The channel inputs keep the
least. Their hold-side input delay (0 ps) counts from the clock of one
register, ``u_regs.u_request_sync.q`` in the hand-off SDC at FF, whose early
arrival is 158.2 ps, and their registers capture 25 to 33 ps after it, so
the five worst rest on 51 to 60 ps of data delay from the port. A top whose
launch clock for the channel data reaches its flops earlier than that uses
the room, less its own clock-to-output and link delay, while wire on those
nets adds hold. Such a top should time the channel inputs flat. The
record of runs b1 to b5 gives the closure, the worst paths and this split.

In this layout the revision registers are ordinary scan flip-flops, so
``make scan-decode`` and the reset of the spare flip-flops during shift
belong to the metal-only layouts alone. The shift reaches the 33 revision
registers, the push and skip registers among them, like any other core flop,
but no run makes or grades a tester pattern for the push set, the
CRC-domain enables or the space test, nor for any other logic of the block
(verification plan, section Revision 1.4 on every layer at 1.25 GHz).

The compact derivative
~~~~~~~~~~~~~~~~~~~~~~

The compact derivative is a smaller die for the high-volume master: revision
1.4's function at 1.1 GHz with ``SKID_DEPTH`` 4 (level ``cdist_compact``,
run c2, release 1.6). ``make signoff-compact`` writes its views into
``build/cdist_compact/views`` after its sign-off, the same set as for the
released levels (GDS, LEF, Liberty at SS, TT and FF, the scan-inserted
netlist, SPEF, SDC for each mode and corner and the scan chain file), and
checks each of them. ``ID`` reads 0x43440003 as in release 1.4, and the
registers, packets, flits, credits and throughput are revision 1.4's, so
software is the same, ``DIE_ENABLE`` after every core reset included.

The one difference that a user sees is the buffering. A channel whose die
holds its credits takes 4 flits into its FIFO before the hub waits on it,
not 8. A broadcast to such a die and others therefore stalls the ingress 4
flits sooner, and disabling the die releases the hub as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative (run c2)
     - Release 1.4 at 1.1 GHz
   * - die
     - 151.20 x 75.60 um, 11,430.72 um2
     - 160.92 x 80.46 um, 12,947.62 um2
   * - pins
     - the same edges and order, spread over the shorter edges
     - as released
   * - supply pins
     - fourteen VDD and VSS strap pairs on M9 at a 10.8 um pitch, 1.92 um
       in from the core's edges
     - fifteen pairs at 10.8 um, 2.0 um in
   * - mean ``clk_core`` insertion at SS, TT and FF
     - 308.5, 216.7 and 164.7 ps
     - 304.8, 212.2 and 160.6 ps (run e7 at SS, k1 at TT and FF)
   * - mean ``clk_apb`` insertion at SS
     - 136.6 ps
     - 132.9 ps
   * - setup at SS, hold at FF, inside the block
     - +29.7 ps and +14.7 ps (goals 20 and 10 ps)
     - +20.4 ps and +14.3 ps (run e7)
   * - room for a later metal change
     - 9.7 ps over the setup goal
     - 0.4 ps (run e7)
   * - ``clk_core`` latency in the Liberty view at SS, TT and FF
     - 273.2, 195.5 and 153.2 ps
     - 273.3, 192.8 and 149.0 ps (run e7)
   * - power at TT, static IR drop at 4 mW per macro
     - 55.2 mW, 0.92 %
     - 56.0 mW, 0.92 %
   * - scan chains
     - chains 0 to 7 of 902 or 903 flops, chain 8 of 76, the 33 revision
       registers on the core chains
     - 1,159 or 1,160 flops, revision registers on spares
   * - spare cells
     - 559 in 43 clusters, all free
     - 702 in 54 clusters, 373 left by revision 1.4's patch (run e7)

The pins keep their edges, layers, groups and order, and each group is
spread over the shorter edge. Their centres along the edge, from the LEF
views of runs c2 and k1 (release 1.4 keeps k1's pins):

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Compact derivative
     - Release 1.4
   * - channel 1 transmit, ``ch1_link_up``, receive
     - north
     - 3.13 to 38.51, 38.80, 39.08 to 74.46 um
     - 3.13 to 40.96, 41.24, 41.53 to 79.31 um
   * - channel 2 transmit, ``ch2_link_up``, receive
     - north
     - 76.72 to 112.14, 112.38, 112.67 to 148.04 um
     - 81.61 to 119.39, 119.68, 119.96 to 157.79 um
   * - channel 3 transmit, ``ch3_link_up``, receive
     - south
     - 3.13 to 38.51, 38.80, 39.08 to 74.46 um
     - 3.13 to 40.96, 41.24, 41.53 to 79.31 um
   * - channel 0 transmit, ``ch0_link_up``, receive
     - south
     - 76.72 to 112.14, 112.38, 112.67 to 148.04 um
     - 81.61 to 119.39, 119.68, 119.96 to 157.79 um
   * - readback output, APB, scan, resets, clocks, ingress (bottom to top)
     - west
     - 3.08 to 72.49 um
     - 3.08 to 77.34 um

The room for a later metal change is limited by the store's read schedule
across the macro row (ring 2's ``first_kind`` to ring 3's
``read_pointer``), whose capture clock arrives 43.5 ps before its launch
clock. A change that adds logic on those paths has the least room, and one
on the channels or the hub has more. The spare cells sit on a 15 x 11 um
grid, 559 of them in 43 clusters, all free, each cluster with the same
kinds as in the released layouts.

Because the die, the pin positions and the straps differ, the derivative
needs its own interposer footprint and top-level grid. Its revision registers
are ordinary scan flip-flops, so rule 5 of revision 1.4 and ``make
scan-decode`` do not apply to it, as for release 1.5. The record of runs c1
and c2 gives the floorplan, the first pass and what limits its timing.

Release 1.2 trials
~~~~~~~~~~~~~~~~~~

Two trial patches proved the stage on the release 1.2 layouts with hold
fixes: ``eco/hold_channel_inputs.tcl`` (run e1, 1.1 GHz) put spare buffer
pairs in front of two channel 3 input registers, and
``eco/hold_worst_1250.tcl`` (run e2, 1.25 GHz) in front of the three pins with
the least hold. Both ended SIGNOFF PASS with ``frozen`` passing, and their
records are ``runs/e1-eco-trial.rst`` and ``runs/e2-eco-trial-1250.rst``. They
were signed off with the configurations of release 1.2, which took the base's
synthesized netlist as the reference. The ECO configurations now sign off
revisions 1.3 and 1.4, so the two patches left ``eco/`` with release 1.4,
and commit c532e98 is the last that holds them. ``buffer_pair`` now picks the
cluster nearest to the register pin, not to the cell's origin, which in run
e2 sent a macro pin's pair the long way round.

Release 1.7
-----------

Release 1.7 is revision 1.4 with two mends (design review, R51 and R52), built
on every layer at 1.1 GHz (run m2, level ``cdist_rev14``), at 1.25 GHz (run
b6, level ``cdist_1250_rev14``) and as the compact derivative (run c3, level
``cdist_compact``). Each level keeps its release's die, pins and their order,
ports and M8 and M9 straps, so the LEF abstract has the same outline and pins,
and every other view is new. ``ID`` still reads 0x43440003. Software sees two
changes.

* An APB transfer ends with PSLVERR, and has no effect, exactly when
  ``rst_core_n`` is low at one of the ``clk_apb`` edges from the last one
  before ``apb_psel`` rises to the third before the edge at which the master
  takes ``apb_pready`` (interface specification, section Resets). A core
  reset that begins in a transfer's last two cycles lets it end OKAY, and a
  write so ended is then cleared by the reset. ``apb_pslverr`` is a plain
  register output, and no core reset can hang the slave any more.
* The readback output moves header, frames, trailer and the next header at one
  beat a cycle while frames wait in the rings. A front end that took the
  output's idle cycles at command boundaries for granted must accept a beat in
  every cycle that ``rbo_ready`` is high.

For a top the clock trees are new. The ``clk_apb`` pin now drives one buffer
beside the pin, and the tree meets 60 ps of slew at every pin at SS, TT and
FF (``make clock-slew``). The mean insertion at the register clock pins, from
``make report-final``, against the release each level replaces:

.. list-table::
   :header-rows: 1

   * - Level
     - ``clk_core`` at SS, TT and FF
     - ``clk_apb`` at SS, TT and FF
     - Setup at SS, hold at FF (goals)
   * - 1.1 GHz, run m2
     - 325.3, 229.5 and 175.2 ps; 20.5, 17.3 and 14.6 ps later than release
       1.4 (304.8 ps at SS in run e7, 212.2 and 160.6 ps in run k1)
     - 140.4, 95.5 and 70.1 ps; 7.5 ps later at SS than release 1.4
     - +23.6 and +12.8 ps (20 and 10 ps)
   * - 1.25 GHz, run b6
     - 322.0, 226.1 and 172.0 ps; 5.6, 3.9 and 3.0 ps earlier than release
       1.5 (run b3)
     - 140.6, 95.8 and 70.6 ps; 7.4, 7.1 and 6.6 ps later
     - +31.4 and +10.9 ps (22 and 10 ps)
   * - compact, run c3
     - 304.0, 211.1 and 159.2 ps; 4.5, 5.6 and 5.5 ps earlier than release
       1.6 (run c2)
     - 154.9, 105.0 and 76.8 ps; 18.3 ps later at SS
     - +26.6 and +11.8 ps (20 and 10 ps)

At 1.1 GHz ``clk_core`` arrives about 20 ps later than in release 1.4,
whose metal-only change kept release 1.2's tree, so a top built against
release 1.4 should balance its core clock to the new figures. At the other
two levels it arrives 3 to 6 ps earlier. ``clk_apb`` arrives up to 18 ps later, which a
10 ns APB interface absorbs, but a top that balanced the APB clock to the
earlier figures should time the APB interface again. The hand-off Liberty
views carry the new latencies (the ``max_clock_tree_path`` of ``clk_core``
at SS, TT and FF is 296.0, 213.6 and 167.6 ps in run m2 and 294.9, 211.4 and
164.1 ps in run b6).

Each level's scan chain file is new. The core chains hold 1,159 or 1,160
flops at both grades and 898 or 899 in the derivative, 76 on chain 8, with
the 33 revision registers on the core chains, because the mended merge unit
has 32 flip-flops fewer. No spare cell is in use, so each level keeps all of
its spares for a later metal change (702 in 54 clusters, 559 in 43 in the
derivative).

Release 1.8
-----------

Release 1.8 is release 1.7 with ``DIE_ENABLE`` read through the register
file's response register (design review, R55), built again on every layer at
1.1 GHz (run m3), at 1.25 GHz (run b7) and as the compact derivative (run
c4), on the same dies, pins and their order, ports and straps. The LEF
abstract keeps its outline and pins, and every other view is new. ``ID``
still reads 0x43440003. Software sees one change: a read of ``DIE_ENABLE``
that ends OKAY while a core reset begins after edge E-3 returns the value
written before the reset, where release 1.7 could return 0xF or a mix of the
two (interface specification, section Resets).

The clock trees are built again. The mean insertion at the register clock
pins, from ``make report-final``, against release 1.7:

.. list-table::
   :header-rows: 1

   * - Level
     - ``clk_core`` at SS, TT and FF
     - ``clk_apb`` at SS, TT and FF
     - Setup at SS, hold at FF (goals)
   * - 1.1 GHz, run m3
     - 325.9, 228.9 and 174.2 ps; 0.6 ps later at SS than run m2, and 21.1
       ps later than release 1.4 (run e7)
     - 140.7, 95.9 and 70.7 ps
     - +26.7 and +13.8 ps (20 and 10 ps)
   * - 1.25 GHz, run b7
     - 325.7, 229.8 and 175.3 ps; 3.7, 3.7 and 3.3 ps later than run b6
     - 139.6, 94.9 and 69.7 ps
     - +25.1 and +12.2 ps (22 and 10 ps)
   * - compact, run c4
     - 308.3, 215.1 and 162.6 ps; 4.3, 4.0 and 3.4 ps later than run c3
     - 139.2, 94.6 and 69.5 ps; 15.7 ps earlier at SS than run c3
     - +33.4 and +14.0 ps (20 and 10 ps)

``clk_core`` moves by at most 4.3 ps against release 1.7, but a top
balanced to release 1.7's figures should still time its interface to the
block again. The hand-off Liberty views
carry the new latencies (the ``max_clock_tree_path`` of ``clk_core`` at SS,
TT and FF is 296.9, 215.0 and 169.2 ps in run m3 and 294.4, 215.1 and
169.8 ps in run b7). The scan chain files are new, with the same chain
lengths as release 1.7, and every spare cell is free at each level.
