Baku-CDIST plan
===============

Baku-CDIST is the configuration distributor on the master die of the four-die
FPGA stack. It takes configuration packets from the front end as a 128-bit
valid/ready stream, checks their CRC-32, decodes each header and sends the
frame data as flits to four channels. Channels 1 to 3 are the interposer links
to the secondary dies, and channel 0 is the master's own configuration
network. Readback flits return on the same channels into a reorder store of
eight 128x64 macros, and a merge unit returns the frames to the front end in
frame-address order under a CRC of its own. Control and status go over APB.
The block is closed in ASAP7 on the yield-approved cell list at 1.1 GHz on the
slow corner. At ``SKID_DEPTH`` 8 it holds 27,134 synthesized cells and, after
layout, 36,042 logic instances besides the macros, 756 of them spare cells
(run k1, the sign-off of release 1.2 at 1.1 GHz). What is seen at
the ports and in the registers is given in the interface specification, and
this plan describes what lies behind them and how it is laid out.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Unit (instance)
     - Contents
     - Placed
   * - ``cdist_ingress`` (``u_ingress``)
     - edge register, packet framing, header decoder, packet CRC check, skid
       buffer behind a registered ``ing_ready``
     - by the ``ing_*`` pins
   * - ``cdist_crc32_d128``
     - CRC-32 next state for 128 data bits, split into a data term and a
       32-bit state term
     - inside its users
   * - ``cdist_hub`` (``u_hub``)
     - broadcast register, issue decision, per-die CRC domains, readback tag
       and command issue
     - die centre
   * - ``cdist_channel`` (``g_channel[N].u_channel``)
     - skid FIFO of ``SKID_DEPTH`` entries, outbound credit counter,
       frame-address counter, link timer, launch register, receive register
     - FIFO and counter with the hub, launch and receive registers along the
       channel's pins
   * - ``cdist_store`` (``u_store``)
     - four rings of 128 beats, each a pair of macros holding the high and
       low halves of a beat, write pointers, return credits
     - macro group west of the hub
   * - ``cdist_merge`` (``u_merge``)
     - four-entry readback queue, frame-address-order sequencer, start-flit
       search and flush, time-out, output CRC, output register and skid entry
     - between the macros and the ``rbo_*`` pins
   * - ``cdist_apb`` (``u_apb``)
     - APB slave in ``clk_apb``, four-phase request and acknowledge to the
       register file
     - by the ``apb_*`` pins
   * - ``cdist_regs`` (``u_regs``)
     - register file in ``clk_core``
     - near the APB slave
   * - wrappers
     - ``cdist_ram_128x64`` (one ``fakeregfile_128x64`` and a clock gate for
       each of its clock pins), ``cdist_clock_gate`` (``ICGx2``),
       ``cdist_sync`` (two-flop synchronizer), ``cdist_reset_sync``
       (``u_core_reset_sync``, ``u_apb_reset_sync``)
     - beside what they serve

Write path
----------

A write moves one beat a cycle from the ingress to every addressed channel
while each has credit. The table follows one data beat. Cycle 1 is the cycle in
which ``ing_valid`` and ``ing_ready`` are both high, and a register named in a
row is loaded at the end of that cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Work
     - Place
   * - 1
     - beat into the edge register, framing counts it
     - west edge
   * - 2
     - header decode, CRC data term
     - ingress
   * - 3
     - broadcast register
     - hub, die centre
   * - 4
     - issue decision, per-die CRC update, FIFO write, or bypass into the
       launch register when the FIFO is empty and a credit is held
     - hub to the channel's edge
   * - 5
     - flit valid at ``chN_tx_*``
     - channel edge

With a credit and nothing queued ahead the FIFO is empty, so the beat bypasses
it and its flit is valid in cycle 5. The interface specification counts edges
from the one that accepts the beat, at the end of cycle 1, to the first at
which the flit is valid, at the end of cycle 5. That is 4 of the 6 that it
allows, and two are left for a later fix.

Three paths set this pipeline. The first is the broadcast ready, which must
combine the state of all four channels. The hub therefore decides from
per-channel space flags that are registered and already count the beat pushed
in the cycle before, so the loop stays inside the hub and a FIFO of two
entries still takes a beat every cycle. The stop reaches ``ing_ready`` through
a register, and the ingress skid buffer keeps the beats accepted meanwhile.

The second is the CRC. Each die's CRC domain is a one-cycle loop that takes in
128 bits a cycle. Only the 32-bit state term stays inside the loop. The data
term (128 bits folded into 32) is registered in cycle 2 and shared by the
packet check and all four die domains, since they all see the same beats. Each
bit of the state term is an XOR of at most 32 state bits, five levels of
two-input XOR, followed by the XOR with the data term and the select for
commit, restore and clear.

The third is the distance to the pins. Launch registers sit at the pins, so
the 128-bit buses go from the hub to the edges in cycle 4 with nothing after
the FIFO's read mux and the bypass select. The farthest channel pin is about
half the width plus half the height from the centre, some 137 µm on the
estimated outline, and that cycle carries only buffered wire.

Readback path
-------------

Each channel's receive register at the pins takes a return flit. The store
stages it beside the macros and writes it one cycle later into that die's ring,
64 bits into each macro of the pair. A ring holds 128 beats, or eight frames.
The store keeps the kind of every entry in flops, so the merge unit sees the
kind at the head of a ring without a macro read. Every entry that the merge
unit reads out or discards returns one credit on ``chN_rx_credit``.

The merge unit serves the readback queue in order. For each command it sends a
header beat, then the frames by frame address and, within one address, by
channel order, and ends with a trailer that carries the output CRC. While one
die streams, an engine per die finds the command's start flit in its own ring,
or flushes that ring after an abort. In revision 1.4 the engine looks ahead:
once the active command has taken its last frame from a die, that die's
engine finds the start flit of the next queued command that names it. It
reads the start flit in one cycle and consumes it in the next whatever its
tag, so only the found flag waits on the macro's data. The next command loads
as the trailer issues, and the trailer leaves right behind the last data beat
with the two terms still in the output CRC pipeline folded into its CRC.
Header, frames, trailer and the next header then follow at one a cycle while
frames wait. Release 1.2 and revision 1.3 lose six cycles at each command
boundary (one before the header, three while the search runs after it and
two before the trailer). A macro returns read
data in the cycle after the read, into its own output register, so the
sequencer reads one cycle ahead of the beat it needs. Aborts, the flush and the
time-out behave as the interface specification gives them in section Readback
commands. The time-out counter runs only while the merge unit waits on an
empty ring with ``rbo_valid`` low and the channel's outbound path empty (no
flit in its FIFO or launch register), so back-pressure never aborts a command.

The output register drives ``rbo_valid``, ``rbo_data`` and ``rbo_last`` and has
one skid entry behind it. ``rbo_ready`` is the one input that is not
registered at its pin. It drives the hold enables of the output register and
the skid entry directly, which lets a beat leave every cycle without losing
one on a stall. Everything ahead of the skid entry sees only registered state.
The ``rbo_ready`` path has 517 ps inside the block (see Timing budgets), and it
carries only a buffer tree to the hold selects of some 260 flops.

Credits and link state
----------------------

The credit and link rules are given bit by bit in the interface specification,
sections Outbound credits, Link state and channel reset, and Return flits and
readback. Inside the block each channel keeps an 8-bit outbound credit counter
beside its FIFO, and a flit is loaded into the launch register only against a
credit, so every flit in that register is sent in its cycle. Each channel has
its own link timer, which holds ``chN_link_up`` low until 32 cycles after the
core reset ends. The receive register's contents count only if the link was
up in the cycle they were sampled, so flits and credit pulses from a die that
has not yet restarted never reach the store or the counter. After link-up the
store gives the die its 128 return credits, one a cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk_core``
     - 909 ps (1.1 GHz)
     - 10 ns
     - everything except the APB slave
   * - ``clk_apb``
     - 10 ns, asynchronous to ``clk_core``
     - 10 ns
     - APB slave, its synchronizers, scan chain 8

Both clocks enter in the middle of the west edge. The core clock drives one
balanced tree over the whole die. Port registers lie on the north, south and
west edges, and the clock at every register on a port path must arrive within
the port-skew limit of the mean arrival, which on ASAP7 is 5 % of the period
(45 ps) or 30 ps. A tree per edge could drift apart from the others across the
corners, so we build one tree and aim at the tighter 30 ps. The APB tree is
small and local to the APB slave.

Each macro clock pin (``wclk`` and ``rclk`` of eight macros, sixteen pins) has
its own clock gate inside the RAM wrapper, placed beside the pin and open only
for that macro's writes or reads. A gate shared by two pins would drive 50 fF
with no tree behind it, an estimated 200 ps transition at typical, far above
the 60 ps clock-pin slew limit. Register banks that load together (FIFO
entries, the store's staging registers) are gated through ``cdist_clock_gate``
too. Every gate's test enable is ``scan_en``. The tree is built to meet 60 ps
at every pin at the slow corner. The tree builder sizes for the typical
corner, so after it each clock pin that drives more than one load gets a
buffer of its own beside the pin, and every tree buffer whose loads see more
than 50 ps at SS by the placement estimate is stepped up a size
(``flow/rev14/clock_slew_repair.tcl``, in every level of releases 1.7 and 1.8).
``make clock-slew`` reads the slew at every pin of both trees (buffers,
gates, muxes and register and macro clock pins) on the final layout at each
corner and mode, and fails over 60 ps. The trees of releases 1.2 and 1.3,
built before that step, miss it at SS (71.07 ps at 1.1 GHz and 86.20 ps at
1.25 GHz).

The macro clock pins are one gate deeper than the flops, and the macro inputs
need 50 ps of hold (55 ps derated). The tree must therefore balance the gated
pins with the flops that drive the macros, or hold repair lands on about 640
macro inputs (write enable, write address and data, read enable and read
address of eight macros).

Signals cross between the clocks only at the register interface. The APB slave
raises a request that reaches the core through a ``cdist_sync``, and the
acknowledge comes back through another. Address, write data and read data are
held still by the handshake while they are sampled, so they cross without
synchronizers. The APB side also takes the core reset through its own reset
synchronizer, and rejects every transfer that overlaps a core reset.

Each reset is asserted asynchronously and released by ``cdist_reset_sync``
after two edges of its own clock. That is the only module with an asynchronous
reset. Every other flop resets synchronously from its domain's synchronized
reset, because the ASAP7 scan flops have no asynchronous reset and every flop
outside the synchronizers is scanned. A synchronous reset acts only on clock
edges, so both clocks must run while a reset is asserted. The core outputs
named in the interface specification, section Resets, fall at the first core
edge after ``rst_core_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_core_n``
     - 40 ns (4 ``clk_apb`` periods, 44 ``clk_core`` cycles)
     - the APB side samples it through a two-flop synchronizer and must see
       every core reset
   * - ``rst_apb_n``
     - 40 ns
     - clears the APB slave and its synchronizers

The core reset is asynchronous to ``clk_apb``. It can begin just after an APB
edge, and the first edge that it spans can leave the first flop of the
synchronizer metastable, to settle at the old value. A pulse that spans two
APB periods is seen in every case, and four periods leave two of margin. On the
core side 40 ns is 44 cycles, far more than the core needs, since one edge
under reset clears every core flop and two more release the synchronizer. The
APB reset needs only a few APB edges for the same reason, and is given the
same figure.

Timing budgets
--------------

Setup is timed at the slow corner (SS, 0.63 V, 100 °C), and hold at the slow
and fast (FF, 0.77 V, 0 °C) corners, in both modes. On-chip variation is 5 %,
early and late, on cells and nets. The macros have only a typical Liberty
view, so they are derated 10 %, and every figure that rests on a macro path is
an estimate. Setup uncertainty is 27 ps and hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 32 12 14 14 28

   * - Ports
     - Clock
     - Outside
     - Inside
     - Inside path
   * - ``ing_valid``, ``ing_data``
     - core
     - 365 ps
     - 517 ps
     - pin buffer, wire, edge register
   * - ``ing_ready``, ``rbo_valid``, ``rbo_data``, ``rbo_last``
     - core
     - 365 ps
     - 517 ps
     - clock to output, buffer, wire
   * - ``rbo_ready``
     - core
     - 365 ps
     - 517 ps
     - buffer tree to the output register's hold selects
   * - ``chN_*``, both directions
     - core
     - 500 ps
     - 382 ps
     - launch or receive register at the pin
   * - ``apb_*``
     - APB
     - 4.5 ns
     - 5.47 ns
     - registered at the APB slave

The inside budget is the period less the outside delay and the setup
uncertainty, so 909 - 365 - 27 = 517 ps at the front end and 909 - 500 - 27 =
382 ps at the links. Port delays count from the mean clock arrival at the port
registers, so a register clocked up to 30 ps early loses that much, and the
late derate takes 5 % of what remains. For ``rbo_ready`` that still leaves
about 460 ps, which is why this one input can stay unregistered.

The 1.25 GHz grade keeps the outside delays in ns, so at 800 ps its inside
budgets are 408 ps at the front end and 273 ps at the links. ``rbo_ready``
used 406 ps of its 435 ps (before uncertainty) at global route in run h0, so
it still needs no register, and the channel registers stand at their pins.

A macro's read data appears 218 ps after ``rclk`` in its typical view, 240 ps
derated, which leaves about 640 ps (909 - 240 - 27) for wire and logic to the
next register. Its inputs need 50 ps of setup. These figures are estimates.

Floorplan
---------

The die is a 2:1 rectangle at 56 % starting utilization, counted as the
standard-cell area plus the macro area over the core area. It was sized from
the first synthesis (``scripts/outline.py`` writes ``flow/outline.mk``) and is
fixed at RTL freeze. The core keeps a margin of four rows (1.08 µm) inside the
die on every side. For a core of area A and margin m, the die height H solves
(2H - 2m)(H - 2m) = A, rounded to the 0.27 µm row.

.. list-table::
   :header-rows: 1

   * - Quantity
     - First estimate
     - First synthesis
   * - ``SKID_DEPTH``
     - 4
     - 8
   * - synthesized cells
     - 50,000
     - 27,330
   * - standard-cell area
     - 7,000 µm²
     - 4,708 µm²
   * - macro area (8 x 8.36 x 33.6 µm)
     - 2,247 µm²
     - 2,247 µm²
   * - core area (sum / 0.56)
     - 16,513 µm²
     - 12,431 µm²
   * - core width x height
     - 182 x 91 µm
     - 158.76 x 78.30 µm
   * - die width x height
     -
     - 160.92 x 80.46 µm

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 20

   * - Edge
     - Groups in order
     - Pins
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
     - from the north: ``ing_*``, then clocks, resets and ``scan_*``, then
       ``apb_*``, then ``rbo_*``
     - 365
     - M4
   * - east
     - none
     - 0
     -

Each channel has 265 pins: 131 for the outbound flit (valid, kind, data), 131
for the return flit, and ``chN_tx_credit``, ``chN_rx_credit`` and
``chN_link_up``. They run west to east as ``tx_valid``, ``tx_kind``,
``tx_data``, ``tx_credit``, ``link_up``, ``rx_valid``, ``rx_kind``,
``rx_data``, ``rx_credit``, each bus lowest bit first, spread evenly over the
half edge less 3 µm at the corner and 1 µm at the middle. That is one pin in
0.29 µm, or one in six M5 tracks. The west edge holds ``ing_*`` (130),
``rbo_*`` (131), ``apb_*`` (81), ``scan_*`` (19) and the two clocks and two
resets over 74.5 µm, one pin in 0.20 µm, or one in four M4 tracks.
``flow/pins.tcl`` places every pin by name and fails if any port is left.

Placement
~~~~~~~~~

Both grades use the same floorplan. The eight macros stand in one row across
the middle of the die's west part, from x = 9 µm, a pair per die. A macro's
pins are all on one vertical edge on M4 (the west edge in R0). In each pair
the high half is mirrored (MY), so that its pins face east, and the low half
stays R0 with its pins facing west, so both pin edges face an 11 µm channel
between them that takes the pair's 424 pin connections. Pairs stand back to
back, 1.5 µm apart, where neither macro has pins. The row is 115 µm wide and
33.6 µm tall, which leaves 22 µm above and below it for the channel registers
at the north and south edges and for the traffic that crosses the row.

Ring N's macro pair trades 132 nets with channel N. In ring order the pairs
pulled channel 3 (south-west pins) east and channel 0 (south-east pins) west,
so the pairs stand in the order of rings 3, 1, 0 and 2 from the west, which
puts the two west pairs under the channels with pins on the west halves (1
and 3).

Each pin edge sits at a fixed phase of the M3 and M5 tracks, which line up
every 144 nm: 18 nm for an R0 macro and 98 nm for a mirrored one, both
multiples of the 54 nm site. At other phases the router left hundreds of M4
spacing faults at the pins (the run record on macro pin access). Each channel
carries a soft placement blockage, so global placement keeps logic out and the
pin connections leave at the channel's mouths; the rows keep 3 µm (x) and
1 µm (y) from every macro. ``flow/macros.tcl`` finds the macros by instance
name (``u_store.g_ring[N].u_ram_high.u_macro`` and ``u_ram_low``) and fails on
any other.

During global placement only, ``flow/port_regions.tcl`` fences each port's
register in a strip along its pins, the rest of each channel in a band behind
its strip at the core's mean density, and the APB slave in the rows between
the APB pins and the west end of the macro row. The row starts 9 µm from the
west edge, 3 µm further east than in release 1.1, so that those rows hold the
APB logic. Left free, the placer had moved it east of the macro row, and in
the faster grade the sign-off's mean ``clk_apb`` arrival at the APB port
registers fell from 216 ps (run h2) to 118 ps (run k3) at SS once it stood at
its pins. The regions are released after global placement. The ingress then
spreads along the north side of the macro row and the merge unit along its
south side, and the hub, the register file and the store's shared logic stand
east of the row. The run record on port registers compares six floorplans.

Signals route on M2 to M7. The grid has M1 and M2 rails along the rows, M5
straps (5.4 µm pitch), M6 straps, and M9 straps (10.8 µm pitch, 1.6 µm wide)
that are the block's supply pins. M6 and M8 both run horizontally in ASAP7,
so they cannot be joined by a via without a vertical M7 shape between them.
Each M6 strap is therefore joined straight to every M9 strap of its net that it
crosses, by a via stack whose M7 and M8 pads are 0.628 x 0.288 µm. M7 carries
no straps, which leaves it 11.7 % more routing resource than a grid with M7
straps at the M9 pitch, and M8 carries no power at all. The run record Power
grid without M7 straps compares the grids. The macros block M1 to M4 and have their supply rails on M4, so they join the grid
through three pairs of M5 straps each, kept 1.5 µm clear of both vertical edges
to leave the pin stubs open. Static IR drop must stay within 2 % per rail
(14 mV at 0.7 V) with 4 mW per macro, 32 mW for the eight macros.

.. image:: images/cdist_routed.png
   :width: 100%

The routed 1.1 GHz layout, with each signal wire in the colour of the unit
that owns its net and the clock nets grey (``make picture``). The store's
wires cross the macro row in the channels between the mirrored pairs.

Spare cells
~~~~~~~~~~~

``flow/spares.tcl`` adds spare cells after global placement, so that a later
fix can be made in metal only. The clusters stand on a grid of 12 columns by 7
rows over the core, 13.2 x 11.2 µm apart, and a grid point is left out where
its cluster would overlap a macro, its 3 µm halo or a macro channel. That
leaves 54 clusters. Every point of the core lies within half a grid cell's
diagonal of a grid point, sqrt(6.6² + 5.6²) = 8.7 µm, so outside the macro row
a cluster stands within about 9 µm of every cell.

A cluster is two rows of cells, 13 RVT cells at x1 or x2 and a ``TIELOx1``:
a ``DFFHQNx1``, two ``NAND2x1``, a ``NOR2x1``, an ``AND2x2``, an ``OR2x2``, an
``AO22x1``, an ``XOR2x1``, an ``AOI21x1``, two ``INVx1`` and two ``BUFx2``.
That is enough for a register bit with its decode and a set or clear term, a
mux on a data bit, a counter bit, or a buffer pair for hold. RVT at low drive
adds little leakage while unused, and drives no harder than a path it joins
was sized for. The 702 cells and 54 tie cells are 2.1 % of the logic instances
(756 of 36,042, run k1).

Every input is on the cluster's tie cell and every output is open. The spare
flops are connected to the ``clk_core`` root net before the clock tree, so the
tree takes them as sinks, and they are on no scan chain. Every spare but the
flop is marked dont_touch, so that repair leaves it alone. The flop stays
free, because the clock tree builder stops at a flop that may not be touched,
and it has no timing path to repair. The floorplan check's
``spare_cells`` line verifies the ties, the open outputs and the flops' clock
and chains on the placed design.

The 1.25 GHz grade
~~~~~~~~~~~~~~~~~~

The faster grade is the same RTL on the same die, with the core clock at
800 ps and every other target unchanged. Synthesis and layout run from their
own settings (``design_1250.json``, ``constraints/cdist_1250_*.sdc``, which
source the 1.1 GHz files with the shorter period, and ``flow/config_1250.mk``,
which includes ``flow/config.mk``), into ``build/cdist_1250``. No path at
800 ps called for an RTL change (run h0), so both grades synthesize the same
sources. Since release 1.2 both grades have the same floorplan, and the grade
changes only these flow settings:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Setting
     - 1.1 GHz
     - 1.25 GHz
   * - setup repair target
     - 0 ps
     - 20 ps, which hold repair keeps
   * - hold repair target on input ports, in the flow only
     - 16 ps, as on registers
     - 19 ps
   * - threshold swap guard band
     - 20 ps
     - 22 ps

.. image:: images/cdist_1250_layout.png
   :width: 100%

The 1.25 GHz layout of run k3 by unit (``make picture-1250``), on the floorplan of both
grades: each channel behind its own pins, the ingress north and the merge unit
south of the macro row, the APB slave west of it, and the hub, the register
file and the store's shared logic east of it. The white marks are the spare
clusters.

Hold repair
-----------

The sign-off must keep at least 10 ps of hold at FF in each grade, because a
flat run at the top can read a path's hold a few picoseconds worse than the
block alone. The flow's estimate of hold comes out above the routed
sign-off's, so hold repair aims 16 ps over the check in both grades. In the
faster grade the setup target of 20 ps limits how much delay repair may add,
and its input ports came out short of the target, so there they ask 3 ps more
(``CDIST_PORT_HOLD_PS``, which the SDC reads only when the flow runs it). An
ask of 10 ps put so many hold buffers on the channel inputs that their setup
fell under the guard band (run k2); asks of 0, 2, 3 and 4 ps were tried, and
3 ps is the one that kept both margins (runs j3 to j6). The sign-off keeps
+14.1 ps at 1.1 GHz (run k1, an input of channel 3) and +14.4 ps at 1.25 GHz
(run k3, a read address into a store macro).

Scan hops set the buffer count. A hop from one flop's QN to the next flop's SI
has about 23 ps of hold at FF when both flops share a clock tree leaf, and
loses the skew between the leaves when they do not. ``flow/scan_reorder.tcl``
therefore orders each chain again once the tree is built: the flops are
grouped by the leaf net on their clock pin, the groups are visited in a
serpentine by their centres, and the flops inside a group by nearest
neighbour. A target of 16 ps then costs buffers only on hops between leaves.
633 of the 9,344 hops have a hold buffer at 1.1 GHz (run k1) and 639 at
1.25 GHz (run k3), against 3,497 and 6,991 in release 1.1 (runs f6 and h2),
and the hold buffers fell from 5,966 to 3,112 and from 10,733 to 3,398.

Threshold swap
--------------

Synthesis and repair may use LVT, and repair SLVT, wherever a path needs it.
After routing, ``flow/vt_by_slack.tcl`` turns every LVT and SLVT cell back to
RVT (or SLVT to LVT) wherever all of its paths keep a guard band of setup, 8 ps
more on port paths, and none loses hold below the 16 ps target, so that low
thresholds stand only where a path needs them.

The guard band is the setup that the block owes its top, in three terms. Two
extractions of one layout read setup 8.5 ps apart at 1.1 GHz and 10.8 ps
apart at 1.25 GHz (release 1.1, runs f6 and h2). A flat run at the top can
lose 6 ps. The macros' typical-only view takes 5 ps, half of what their 10 %
derate adds on the worst macro path. The sums, 19.5 and 21.8 ps, are rounded
up to 20 ps at 1.1 GHz and 22 ps at 1.25 GHz.

The swap times the layout with the router's own extraction, which reads more
wire capacitance than the sign-off's, so the sign-off ends above the guard
band where the swap could reach it: +26.5 ps at 1.1 GHz (run k1), with 0.4 %
LVT and 0.2 % SLVT of the logic instances, and +24.6 ps at 1.25 GHz (run k3),
with 2.0 % LVT and 1.0 % SLVT. The swap can only give setup back where a path
has it: with a port hold ask of 10 ps the faster grade's channel inputs came
out of routing under the guard band, and the sign-off kept +19.5 ps (run k2).

Cell list
---------

The approved list is derived at build time by a script that removes, from the
installed ASAP7 Liberty and LEF, every logic cell of fractional drive (xp2,
xp25, xp33, xp5, xp67 and xp75), every AND-OR or OR-AND compound with more than
four inputs, and every latch except the integrated clock gates. It only
removes, so the stock rule decks still apply, and physical-only cells (tap,
fill and decap) stay. Of 636 cells in the three thresholds, 366 are approved
(336 logic, 30 physical-only) and 270 removed. Synthesis, repair, the clock
tree and hold repair see only the restricted libraries. Synthesis maps to RVT
and LVT, and only layout repair may use SLVT. A check script counts off-list
instances in the routed netlist, including clock tree, hold and tie cells, and
counts SLVT instances against all logic instances, physical-only cells and
macros excluded.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Result
   * - off-list instances
     - 0
     - 0
   * - SLVT share of logic instances
     - 25 %
     - 0.2 % (71 of 36,042) at 1.1 GHz, run k1; 1.0 % (375 of 36,340) at
       1.25 GHz, run k3

Scan
----

Scan uses the ASAP7 mux-D scan flop ``SDFHxN``, which has the D, CLK and QN of
``DFFHQNxN`` plus SE and SI. ``flow/scan_swap.tcl`` swaps every plain flop for
its scan twin of the same drive and threshold after the floorplan.
``flow/scan_stitch.tcl`` stitches the chains after global placement in a
serpentine over 10 µm vertical bands, and ``flow/scan_reorder.tcl`` orders
them again by clock tree leaf once the tree is built (section Hold repair),
with the same lengths and ports. Chains 0 to 7 hold the ``clk_core`` flops in
eight chains of 1,159 or 1,160 flops, and chain 8 holds the 76 ``clk_apb``
flops (run k1). No chain mixes clocks, because the approved list has no latch to serve
as a lock-up latch. Synchronizer stages and the reset synchronizers stay plain
flops outside the chains, so no chain passes through a crossing or ends on a
synchronizer's first stage. Since QN feeds the next SI, the data inverts at
each stage. The macros and the spare flops are not scanned. In shift mode both clocks run at 10 ns
with ``scan_en`` high, which also opens every clock gate, so the macros are
clocked and their contents are lost.

Sizing
------

``SKID_DEPTH`` sets the depth of each channel's FIFO. It is the lever on the
instance count, since the throughput holds at any depth from 2 up. At the
first synthesis it was set to the value from 2 to 8 that brings the instance
count nearest the first estimate of 50,000, and written as the default of
``cdist``, never overridden. Depth 4 gave 23,728 cells and depth 8 gave
27,330, so the depth is 8. The estimate was high because the block is mostly
registers and wide multiplexers, and no logic is added to reach a size.

The planned size is what the frozen RTL measures at depth 8 (run f5): 27,134
synthesized cells, and after layout 37,631 logic instances (scan, clock tree,
repair and hold buffers included) and 32,630 physical-only cells. The
specification's cell limit of 100,000 is twice the first estimate, because
synthesis settings alone can move the count by half, and it is not the sizing
target.

The compact derivative takes the other end of that choice for die cost. At
depth 4 with revision 1.4's logic its first synthesis gives 23,598 cells
(7,304 registers, 2,092 fewer than revision 1.4 at depth 8), and its 2:1 die
is sized from that synthesis at 56 %: 151.20 x 75.60 um (11,430.72 um2), with
a 149.04 x 73.44 um core at 55.93 %. That is 11.7 % less die than the
released grades. After layout it holds 32,130 logic instances and 26,243
physical-only cells (run c2). Its cell limit of 48,000 is twice the depth-4
estimate of 24,000, for the same reason as above. The outline is fixed by
that first synthesis in ``flow/outline_compact.mk`` and does not move with
later changes. The specification's limits hold it as a goal, a die area of
11,430 to 11,431 um2, which the sign-off judges from the routed layout.

Resetting one domain
--------------------

A core reset alone clears every core register, the readback queue, the rings,
the CRC domains and the readback tag, and holds every ``chN_link_up`` low until
32 cycles after the reset ends. Each die sees its link go down, drops its
credits and any readback or partial packet, and restarts both credit loops when
the link comes up. The APB slave keeps running. In revision 1.4 it brings
``rst_core_n`` in through a plain two-flop synchronizer, so its state, its
request and ``apb_pslverr`` all take a core reset at the same ``clk_apb``
edge, two edges after the one at which ``rst_core_n`` is sampled low. The
state machine reads that copy at every edge from the second after P (the last
edge before ``apb_psel`` rises) to the one that registers PREADY, a cycle
before the master's last edge E, so a transfer ends with PSLVERR exactly when
``rst_core_n`` is low at one of the edges P to E-3 (interface specification,
section Resets). The request is high exactly while the slave waits for the
acknowledge, and the slave lowers it within three edges of the reset's fall,
inside the 40 ns minimum. The register file takes a request only on a rising
edge seen after its reset, so a request raised before the reset is ignored.
The outcome of every transfer is therefore fixed by the edges at which
``rst_core_n`` is low, and a core reset can't leave a request that nothing
lowers. Every value that the slave returns comes from the register file's
response register, which is loaded as the core serves the transfer and has
no reset, so a core reset that begins after E-3 changes no bit that the
slave takes, ``DIE_ENABLE`` included. Release 1.2 and revision 1.3 asserted the slave's copy of the reset
asynchronously, which let the state and the request take one edge
differently and hang the slave.

An APB reset alone clears the APB slave and its synchronizers. Traffic and
every register are untouched, because all registers live in the core domain. A
transfer cut by the reset is served again once the reset ends, because the
slave also starts on an access phase whose setup phase it missed; a write
whose request had already reached the register file may so take effect twice.
The request is a level that the APB reset can only lower, so the reset never
starts a transfer in the core.
