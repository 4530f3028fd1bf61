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
hand-off view serves each step of integration. Both grades are signed off
(SIGNOFF PASS). Measured figures below are the 1.1 GHz grade's, from run f6
recorded in runs/, unless a line names another run. Run f6 is the layout of
run f5 with low-threshold cells swapped back where slack allows, so clock,
scan and hold figures are those of f5. The next section gives
what differs in the 1.25 GHz grade (run h2).

Grades
------

The two grades are the same RTL on the same die, with the same pins, supply
pins, scan chains and registers. A chip picks one by the hand-off views that
it takes: ``build/cdist/views`` for 1.1 GHz and ``build/cdist_1250/views``
for 1.25 GHz (``make views`` and ``make views-1250``). The faster grade's
floorplan holds each channel's logic behind its own pins, so its clock tree
and hold buffering differ.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 1.1 GHz, run f6
     - 1.25 GHz, run h2
   * - ``clk_core`` period
     - 909 ps
     - 800 ps
   * - ``clk_core`` insertion delay at SS, TT, FF (mean)
     - 329, 231, 175 ps
     - 321, 225, 171 ps
   * - ``clk_core`` skew at SS, TT, FF
     - 27, 21, 18 ps
     - 20, 19, 18 ps
   * - ``clk_apb`` insertion delay at SS, TT, FF (mean)
     - 142, 95, 68 ps
     - 222, 156, 118 ps
   * - port skew of ``clk_core`` at SS (sign-off)
     - 12.6 ps
     - 8.1 ps
   * - channel ports, used inside of the period less the budget
     - 266 to 347 ps of 409 ps
     - 273 to 293 ps of 300 ps
   * - front end, used inside
     - 260 to 328 ps of 544 ps, ``rbo_ready`` 492 ps
     - 280 to 293 ps of 435 ps, ``rbo_ready`` 411 ps
   * - worst hold slack at FF
     - +5.8 ps (a scan shift path)
     - +11.8 ps (``ch0_rx_data[15]`` into its register)
   * - power on the workload at TT, leakage
     - 55.6 mW, 1.04 mW
     - 58.8 mW, 1.04 mW
   * - static IR drop, VDD and VSS
     - 0.84 % and 0.91 %
     - 0.81 % and 0.95 %
   * - logic instances, LVT and SLVT share
     - 37,631, 0.1 % and 0.1 %
     - 43,038, 1.3 % and 0.6 %

The APB logic of the faster grade stands east of the macro row, away from
its west-edge pins, so ``clk_apb`` reaches it about 80 ps later; the APB
ports have 4.5 ns of budget and keep over 5 ns of slack. The channel and
front-end figures are from ``make paths-1250`` against the sign-off's
parasitics, which reads outputs a few picoseconds pessimistic. Scan is the
same in both grades: eight core chains of 1,159 or 1,160 flops and one APB
chain of 76, on the same ports. The order of flops in a chain follows each
grade's placement and is given by that grade's scan chain file. The faster grade keeps 6 ps of hold beyond the 4 to 6 ps that a
flat run at the top can read worse than the block alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Supply
   * - ``clk_core``
     - 1.1 GHz (909 ps) in functional mode, 100 MHz in scan shift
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
the reset synchronizers, and the chip must bring each to them within one core
period (909 ps), which the hand-off constraints state as a maximum delay.

A core reset alone clears the distributor and takes every link down, as below.
APB transfers that overlap it end with PSLVERR and have no effect. An APB
reset alone leaves traffic and every register as they are, and a transfer that
it cuts is served once the reset ends, so a master that holds the transfer
through the reset gets its response then (interface specification, section
Resets).

Each clock is built as one tree from its pin. The insertion delay below is the
clock arrival at the register clock pins without the on-chip variation
derates, and the skew is the spread between the earliest and the latest
register. The eight store macros sit at the late end of the ``clk_core`` tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, mean (min to max)
     - Skew
     - Macros
   * - ``clk_core``
     - SS
     - 329 ps (315 to 342)
     - 27 ps
     - 326 to 337 ps
   * - ``clk_core``
     - TT
     - 231 ps (219 to 239)
     - 21 ps
     - 226 to 235 ps
   * - ``clk_core``
     - FF
     - 175 ps (165 to 183)
     - 18 ps
     - 170 to 179 ps
   * - ``clk_apb``
     - SS
     - 142 ps (140 to 144)
     - 4 ps
     -
   * - ``clk_apb``
     - TT
     - 95 ps (93 to 96)
     - 2 ps
     -
   * - ``clk_apb``
     - FF
     - 68 ps (67 to 70)
     - 2 ps
     -

These come from ``make report-final``. The sign-off's clock check, which
counts only the registers at the ports, measured a mean arrival of 318, 223
and 170 ps for ``clk_core`` and 136, 90 and 66 ps for ``clk_apb`` at SS, TT
and FF, a port skew of 12.6 ps and a clock-pin slew of 32.5 ps at TT.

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

On the bench's workload at TT the block draws 55.6 mW: 39.4 mW in the eight
macros, 2.7 mW in the clock tree, 5.9 mW in combinational logic, 7.6 mW in
registers and 1.0 mW of leakage. The static IR drop inside the block, fed at
its M9 pins with each macro at 4 mW, is 5.9 mV (0.84 %) on VDD and 6.3 mV
(0.91 %) on VSS at 0.7 V, within the specification's 2 % a rail. The chip's
own drop above those pins adds to it and must be budgeted separately.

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
     - Used inside, inputs
     - Used inside, outputs
   * - ``ing_*``
     - ``clk_core``
     - 365 ps
     - 260 ps
     - 312 ps
   * - ``rbo_*``
     - ``clk_core``
     - 365 ps
     - 492 ps (``rbo_ready``)
     - 328 ps
   * - ``ch0_*`` to ``ch3_*``
     - ``clk_core``
     - 500 ps
     - 266 to 298 ps
     - 322 to 347 ps
   * - ``apb_*``
     - ``clk_apb``
     - 4.5 ns
     - 176 ps
     - 268 ps

Each group has setup slack at SS and hold slack at FF, and the smallest hold
slack at a port is 9.3 ps (``apb_pwdata[7]``). Inside the block the worst hold
slack is +5.8 ps at FF, on scan shift paths into a channel's FIFO, so a flat
timing run at the top, which can read hold a few picoseconds worse than the
block alone, should look at those paths first. The output figures are a few
tens of picoseconds pessimistic against the sign-off's, as the run record of
f4 explains.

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
flops, 9,353 scan flops in all. Each scan flop's output is
inverted, and repair buffers and inverters sit on some chains, so a chain's
output is its input delayed by its length and inverted or not. The chain file
of the hand-off views gives each chain's ports, clock, length and output
polarity and its flops in shift order, each marked true or inverted. ``make
scan-sim`` shifts through every chain of the routed netlist.

Not scanned are the 10 flops of the reset synchronizers and of the
synchronizer stages between the two clocks, and the eight macros. Scan therefore does not test those
flops, the macros' arrays, the logic whose only load is a macro input
(address, write data and enables) or the logic between a macro's read data
and the next scan flop. A functional test through APB writes and readbacks, or
a memory test, must cover them. ``scan_en`` also opens the macros' clock
gates, so the store's contents are lost after a shift.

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
     - ``scripts/views.tcl``
     - parasitics of the routed block, one extraction for all corners, since
       ASAP7 has one set of RC rules
   * - ``cdist_func.sdc``, ``cdist_shift.sdc``
     - ``scripts/handoff_sdc.tcl``
     - standalone constraints of each mode, with every port delay resolved to
       a register clock pin of the netlist; read back with the netlist,
       Liberty and SPEF only (``scripts/check_sdc.tcl``)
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
macro's views arrive. The hand-off SPEF comes from the project's extraction
and reads about 9 % more wire capacitance than the sign-off's, so timing on
the hand-off views is a few picoseconds more pessimistic than the sign-off.
The hand-off SDC's header states the worst setup with that SPEF at SS
(release run v1.1):
+10.2 ps against the sign-off's +18.7 ps at 1.1 GHz, and +3.6 ps against
+14.4 ps at 1.25 GHz. Both are positive, but a top that times the faster
grade with the hand-off SPEF has little setup left inside the block.
