Baku-CDIST integration notes
============================

Baku-CDIST is a flat hard block, top module ``cdist``, that distributes
configuration packets from the front end to the master's configuration network
and the three interposer links, and returns readback frames to the front end.
It is closed in ASAP7 on the yield-approved cell list at 1.1 GHz on the slow
corner. Ports, packet formats, flit rules and registers are given in the
interface specification, and the internal structure and floorplan in the
plan. These notes list what the chip must supply and what it receives. The
block is signed off (SIGNOFF PASS, run f2, with run f3 repeating it from a
clean checkout). Measured figures below come from run f2, recorded in runs/.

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
be asserted alone or both together, in any order.

A core reset alone clears the distributor and takes every link down, as below.
APB transfers that overlap it end with PSLVERR and have no effect. An APB
reset alone leaves traffic and every register as they are, and a transfer that
it cuts is served once the reset ends, so a master that holds the transfer
through the reset gets its response then (interface specification, section
Resets).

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
register ends with PSLVERR. A transfer takes at least four ``clk_apb`` cycles, because the
registers live in the core domain. The register map is in the interface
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

The block's supply pins are the VDD and VSS straps of its M9 mesh, and the
chip's grid connects to them from above. The block uses every layer up to M9,
so no chip signal can route over it. Static IR drop inside the block is held to
2 % per rail from its M9 pins, with 4 mW per macro. The chip's own drop above
those pins adds to it and must be budgeted separately.

Timing at the boundary
----------------------

Port delays count from the mean clock arrival at the block's port registers,
with each input driven by ``BUFx2_ASAP7_75t_R`` and each output loaded with
5 fF. Every data port is registered at the block edge behind a buffer except
``rbo_ready``, which drives the readback output register's hold enables
directly, so the front end must launch it from a register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``ing_*``, ``rbo_*``
     - ``clk_core``
     - 365 ps
   * - ``chN_*``
     - ``clk_core``
     - 500 ps
   * - ``apb_*``
     - ``clk_apb``
     - 4.5 ns

The clock latency from each clock pin to the registers is in the block's
Liberty views. On the first routed layout the mean arrival at the registers of
``clk_core`` was 301 ps at SS, 211 ps at TT and 160 ps at FF, and of
``clk_apb`` 149, 100 and 73 ps.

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

Both clocks shift at 100 MHz. The macros are not scanned, and because
``scan_en`` opens their clock gates, the store's contents are lost after a
shift. Synchronizer flops are not in any chain. In run f2 chains 0 to 7 hold
1,159 or 1,160 flops and chain 8 holds 76. Each scan flop's output
is inverted, and repair buffers and inverters sit on some chains, so a chain's
output is its input delayed by its length and inverted or not; ``make
scan-sim`` traces both from the netlist and shifts through every chain.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - View
     - Contents
     - Corners or modes
   * - GDS
     - the routed block, with the reorder-store macros as empty cells
       (``fakeregfile_128x64`` has no layout in the kit)
     -
   * - LEF
     - abstract with pins and obstructions
     -
   * - Liberty
     - timing model of the block, one file per corner
     - SS 0.63 V 100 °C, TT 0.7 V 25 °C, FF 0.77 V 0 °C
   * - netlist
     - scan-inserted Verilog of the routed block
     -
   * - SPEF
     - extracted parasitics, one file per corner
     - as for Liberty
   * - SDC
     - clocks, port delays, drivers and loads, one file per mode
     - ``func``, ``shift``
