Baku-CDIST verification
=======================

The block is verified by one self-checking testbench, ``tb/cdist_tb.sv``
(module ``cdist_tb``), written from the interface specification alone. It
instantiates ``cdist`` with its default ``SKID_DEPTH``, drives every port and
checks every output against a reference model of the specification, the
package ``cdist_ref_pkg`` in ``model/cdist_ref_pkg.sv``. The model decodes
each beat accepted at the ingress as the block must, and from it predicts the
flits of every channel, the per-die CRC domains, the registers and each
readback output packet. It holds the CRC-32 function, the header check, the
packet builders and the frame contents that the dies should hold.

Testbench
---------

Around the block sit four die models, one per channel. Each keeps a flit
buffer behind the outbound credits and returns a credit for every flit it
drains. It stores the frames of every write whose end flit is good, and
answers every readback whose end flit is good with a start flit and its
frames, sending only while it holds return credits. A die follows the link
rule of the specification: while ``chN_link_up`` is low it drops its credits,
its partial packet and its pending readbacks, and after the rise it gives its
buffer as credit pulses. Buffer size, drain rate, send rate and the delay
before each answer are set per run, so credits run out and dies answer in any
order.

A front-end driver sends the packets that a run queues, with optional gaps in
``ing_valid``, and after a bad header it flushes the rest of that packet as
software is expected to. A consumer takes the readback output with
``rbo_ready`` high in a set share of cycles, or held low for a set time. An
APB master makes one transfer at a time and starts each at a falling edge of
``clk_apb``. When an APB reset cuts a transfer, the master normally drops it,
but where a run asks, it holds ``apb_psel`` and ``apb_penable`` high through
the reset and waits for the block to serve the transfer afterwards.

``clk_core`` runs at the period given by ``+period_ns`` (0.909 ns when it is
absent) and ``clk_apb`` at 10 ns, offset so that no two edges meet. Both resets
are held low for their minimum of 40 ns at the start of every run. Inputs
change at falling clock edges and outputs are sampled there, so the bench runs
unchanged on the RTL and on netlists without delays. A watchdog ends a run
after 200 us of simulated time, and a run stops early after 40 errors. The
last line of every run is ``BENCH PASS`` or ``BENCH FAIL``.

A readback can be told to misbehave at the die. The fault travels in the
reserved bits [63:48] of the readback header, which the block forwards
unchanged, and the output header does not carry them.

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - [51:48]
     - dies that commit the fault
   * - [55:52]
     - frame in which it happens
   * - [59:56]
     - fault: 1 a frame of 15 flits, 2 a frame of 17 flits, 3 no answer, 4 a
       pause before the frame, 5 a kind 3 flit, 6 no frames from that one
       on, 7 three stray data flits ahead of the start flit
   * - [63:60]
     - pause, in units of 128 cycles

Checks
------

.. list-table::
   :header-rows: 1

   * - Interface
     - What is checked
   * - ``chN_tx_*``
     - Every flit equals the model's next flit for that channel, kind and all
       128 bits, so order, tags, reserved bits and end kinds are exact. No
       flit is sent without a credit in hand or while ``chN_link_up`` is low.
   * - ``chN_link_up``, credits
     - All four rise together, 32 to 38 cycles after ``rst_core_n`` rises,
       and stay high until the next core reset. No return credit is given
       while the link is low, a die never holds more than 128 return
       credits, and at rest every die holds exactly 128.
   * - ``rbo_*``
     - ``rbo_valid``, ``rbo_data`` and ``rbo_last`` hold while ``rbo_valid``
       is high and ``rbo_ready`` is low. Each output
       packet belongs to the next readback with a good trailer, and its
       header, its frames in frame-address and channel order, its trailer
       CRC and its aborted bit are exact. An aborted packet must be a proper
       prefix of the full packet.
   * - ``ing_*``
     - After a bad header ``ing_ready`` is low from the third cycle after
       the one in which the header is accepted, so at most two more beats
       are accepted, and stays low until software writes 1 to
       ``STATUS.header_error``. The next beat accepted is decoded as a
       header.
   * - APB
     - A transfer with a core reset between the rise of ``apb_psel`` and
       its last cycle must end with PSLVERR, and a transfer with no core
       reset anywhere in its cycles must end OKAY on a listed register. An
       unlisted address always gives PSLVERR. From the second ``clk_apb``
       rising edge of an APB reset until the reset ends, ``apb_pready`` and
       ``apb_pslverr`` are low, because a transfer cut by the reset is served
       only after it. Revision 1.4's bench holds the outcome to the edges P
       to E-3 instead (below).
   * - Registers
     - At rest every register equals the model, ``CHN_CREDIT`` included,
       whose outbound count must equal the die's own count.
   * - Reset
     - While ``rst_core_n`` is low, from the second cycle on, ``ing_ready``,
       ``rbo_valid``, every ``chN_tx_valid``, ``chN_rx_credit`` and
       ``chN_link_up`` are low. No control output is unknown after the first
       reset.

The bad-header check is a cycle looser than the specification, which has
``ing_ready`` low from the second cycle after the one in which the header is
accepted and so lets at most one more beat in. A block that let a second beat
in would still pass, so the bench does not hold the block to that bound.

A few points of the specification leave room, and the bench reads them as
follows. The APB outputs are registered, so in the base bench a core
reset that begins in the last cycle of a transfer, or ends in the half cycle
before ``apb_psel`` rises, may give either response. A write that ends OKAY
after the reset must then have taken effect, and one that ends with PSLVERR
must not. A die that never answers a readback leaves its flush owing a start
flit, so the bench applies a core reset before it sends that die another
readback. In case (a) below the pause lies between one and two time-outs, so
that the second command's own wait for its start flit stays short.

Runs
----

Each run is selected by ``+test=NAME`` and, where it draws random traffic,
``+seed=N``. Together the twelve runs take under three seconds of simulation
on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Run
     - What it checks
     - Finding or case
   * - ``workload``
     - A sustained mix of broadcast writes to all dies, writes to random
       masks, readbacks of one to four dies and CRC checks, with ample credits
       and ``rbo_ready`` high. Prints the three figures below.
     - R4, R5
   * - ``broadcast +seed=1``
     - Writes to every die mask (one, two, three and four dies),
       back-to-back packets of each opcode, four readbacks back to back, and
       readbacks of one and several dies answered in reverse and forward
       channel order, checking the merge order.
     -
   * - ``stall +seed=2``
     - Dies with one to four buffer entries and slow drains, a die that stops
       returning credits inside a broadcast write (``ing_ready`` must fall),
       all four readback slots taken with the output stopped (exactly four
       headers leave, and a write behind the fifth waits), and ring wrap
       with random ``rbo_ready``, every beat exactly once. Once die 2's
       credits come back, it must see a flit in every cycle to the end of the
       write.
     - R4, the protocol model's skid FIFO case
   * - ``header``
     - Each kind of bad header (check, reserved opcode, empty mask, zero
       count for a write and for a readback), followed by beats that look
       like good headers and accepted while ``ing_ready`` falls. Nothing is
       issued, the error holds until cleared, then traffic resumes. Also a
       bad header inside traffic with gaps, good headers with reserved bits
       set, a CRC check of count 0, and a bad trailer that keeps the framing.
     - R3, R13, case (c)
   * - ``crc``
     - Write, corrupted write, resend and CRC check expecting a match. A CRC
       check with a bad trailer changes nothing but ``STATUS.trailer_error``
       and ``PACKETS``. A check over three dies with
       one match, ``CRC_RESULT`` clearing, and readbacks with bad trailers
       followed by good ones, so that every slot must have been freed.
     - R2, R6
   * - ``rx_faults``
     - Frames of 15 and 17 flits, a kind 3 flit, a start flit inside the
       frames and stray flits before the start flit, each followed by a good
       readback from the same die, and a silent die, followed by a core
       reset and a good readback. Two readbacks of two frames to each die,
       the first paused past the time-out. A die that answers only after the
       time-out, whose late start flit and frames must be flushed with no
       ``rx_error`` and no entry left in the ring. Two readbacks to each die
       that both time out before it answers either, with the first answer
       swept over 16 cycles across the second time-out. A tag wrap: a
       readback to die 0 aborted after all its entries were taken, 255
       readbacks with a bad trailer, then a readback to die 0 with the same
       tag, which must come out whole, with the time-out at its reset value
       and off. A time-out swept over 16 cycles around the arrival of die 1's
       start flit, and one on die 0 while die 1's start flit is being taken.
       A die that ignores its return credits overflows its ring, then a core
       reset restores both credit loops.
     - R1, R2, R11, R12, case (a), the protocol model's flush cases
   * - ``rb_long``
     - Nine frames from one die (its ring wraps), 20 frames with the output
       held for 15 time-outs twice, a readback whose end flit waits for
       outbound credits longer than the time-out, a time-out of one cycle set
       once every answer is in the rings, which must not fire (the end flit
       is held back by a write and three CRC checks that use all 24 of the
       die's credits), and long
       readbacks of two and four dies with random ``rbo_ready``.
     - R8, R12, case (b)
   * - ``core_reset +seed=3``
     - A core reset alone in mid-write, in mid-readback with the output half
       sent, with readbacks queued and dies answering, three frames into a
       write of 8,193 frames (the fewest with more than 131,072 data beats),
       and during a header error, with dies sending noise while the link is
       low. Each is followed by full traffic, checked readbacks and registers
       at their reset values. A packet and an APB transfer waiting in the first cycle after
       the reset ends.
     - R1, R7
   * - ``apb_reset``
     - A core reset of minimum length started at 41 offsets, 2.5 ns apart,
       around an APB read or write, so that its start and its end fall in
       every cycle of the transfer and of its handshake into the core. An
       access right after a core reset, an APB reset alone in each cycle of
       a transfer with traffic running, an APB reset in each half cycle of a
       write that the master holds through it (the write must end OKAY after
       the reset and take effect), an access in the first cycle after an APB
       reset, and both resets together at 40 ns and 70 ns.
     - R7
   * - ``reset_random +seed=4``
     - Twenty resets, core, APB or both, mostly of minimum length, at random
       times in random traffic and with an APB transfer on its way, each
       followed by an access in the first cycle after and a full check.
     - R1, R7
   * - ``regs``
     - Reset values, ignored address bits [1:0], field widths, read-only
       registers, unlisted addresses, the outbound count saturating at 255,
       return ring entries, 262 readbacks so that the tag wraps, frame
       addresses wrapping at 24 bits, and ``RB_TIMEOUT`` off and then set
       while a command waits for a silent die, followed by a core reset.
     -
   * - ``random +seed=5``
     - Random packets of every opcode with bad trailers, random dies, gaps and
       ``rbo_ready``, readback faults now and then and a bad header, checked
       in twelve rounds.
     - R2, R11

Figures
-------

The ``workload`` run prints three figures, which the specification's goals
hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit
   * - ``write_cycles_per_frame``
     - Inside a 16-frame broadcast write, the cycles from the first data beat
       to the last, both counted, divided by 16. Taken at the ingress and at
       every channel, and the largest is printed.
     - 16
   * - ``readback_cycles_per_frame``
     - Inside a four-die readback of four frames and a one-die readback of
       eight, the cycles from the first frame beat at the output to the last,
       both counted, divided by the frames sent (frame count times dies). The
       larger is printed.
     - 16
   * - ``ingress_to_flit_cycles``
     - The largest number of ``clk_core`` edges, over the whole run, from
       the one at which a data beat is accepted at ``ing_*`` to the first at
       which its flit is valid at ``chN_tx_*``. A beat counts only if no
       channel ran out of credit and the readback queue was not full between
       its acceptance and its flit, and if its channel had emptied since the
       last such stall.
     - 6

Header and trailer beats are packet overhead and are left out of both
throughput figures.

Revision 1.3
------------

Revision 1.3 adds the die enable (interface specification, section Die
enable, revision 1.3). Its bench and model are those of release 1.2 with
additions only, so every check above still holds. The model keeps
``DIE_ENABLE``, cuts each header's mask with the value it holds when the
header is accepted, takes a mask cut to zero as an empty mask, and still
expects the header beat as it came in as the header flit's payload. It
expects ``ID`` to read 0x43440002, and the ``regs`` run tries 0x058 in place
of 0x018 among the unlisted addresses.

The runs stay the same twelve. Six of them end with a phase of their own,
after the release 1.2 phases, which so see the same traffic as before. The
model takes a write to ``DIE_ENABLE`` when the transfer has ended, so these
phases send no header while such a write is on its way, except in the sweep
below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Phase for the die enable
   * - ``regs``
     - The reset value 0xF, reserved bits (a write of 0xFFFFFFF0 reads 0,
       all ones read 0xF), ignored address bits [1:0], each channel's bit
       alone, a read that ends OKAY and leaves every other register as the
       model has it, the value kept through an APB reset and back at 0xF
       after a core reset, then traffic to all four dies.
   * - ``broadcast +seed=1``
     - Every enable value from 1 to 14, each with a broadcast write, readback
       and CRC check and a write and readback to a random mask that shares a
       channel with it. Flits, the uncut header payload included, and output
       packets, with the cut die mask and only the enabled dies' frames in
       channel order, are exact. A readback cut to dies 0, 2 and 3 while the
       dies answer in reverse channel order.
   * - ``header``
     - A mask that names only disabled channels, for a write, a readback and
       a CRC check, followed by beats that look like good headers. Nothing is
       issued and the error holds until it is cleared. The traffic queued
       behind is then cut and goes through, and the readback after it shows
       that the dropped one took no tag. Then ``DIE_ENABLE`` = 0, where a
       broadcast header is dropped, and recovery once 0xF is written back.
   * - ``crc``
     - A broadcast write and two CRC checks, one with a bad trailer, with die
       2 disabled. ``CRC_RESULT`` shows dies 0, 1 and 3 checked and matching
       and die 2 unchecked. A later check of die 2 against 0xFFFFFFFF shows
       that its domain took nothing.
   * - ``stall +seed=2``
     - ``DIE_ENABLE`` written from 0xF to 0x5 while a 16-frame broadcast
       write is under way. That packet reaches all four dies, the packets
       sent after the write only dies 0 and 2.

       Eight sweeps of a write from 0xF to 0x7 through a stream of CRC checks
       to dies 0 and 3 with bad trailers, one header every two cycles, each
       at another phase to the APB clock. Channel 3 must carry a whole
       prefix of the stream. The first header cut must be accepted no earlier
       than the rise of ``apb_psel``, and the last one kept no later than the
       rise of ``apb_pready``. Such checks change no register, so the flits
       that the model still holds for channel 3 afterwards are the cut ones
       and are dropped.

       Die 3 giving no credits after a core reset, with ``DIE_ENABLE`` =
       0x7. Broadcast writes, a readback and a CRC check must drain within
       3,000 cycles with no flit on channel 3.

       With the readback queue full and the output held, a fifth readback
       to dies 0 and 3 waits at the hub while a write drops die 3. It keeps
       die 3, and the packets sent after the write wait behind it and are
       cut.
   * - ``rx_faults``
     - A readback to die 1 that times out, with die 1 disabled before its
       late answer comes. The answer must still be flushed, leaving the ring
       empty and all 128 return credits with the die. Then a broadcast
       readback without die 1, and readbacks with die 1 enabled again, which
       must come out whole.

The edge at which a write to ``DIE_ENABLE`` takes effect can't be seen at the
ports, so no run can place a header exactly on it. The sweep bounds the edge
by the transfer and checks that the stream switches once. That a header
accepted at that very edge takes the new value rests on the register and the
ingress edge register being loaded by the same ``clk_core`` edge.

Scan and revision 1.3
~~~~~~~~~~~~~~~~~~~~~

In the patched layouts of revision 1.3 the four ``DIE_ENABLE`` flip-flops are
spare flip-flops on the ``clk_core`` root, and they sit on no scan chain: a
metal-only change can't stitch them into one, and the chains, their lengths
and the scan chain file stay those of release 1.2. The floorplan check names
them in its ``off_chain`` line (``spare_30_flop`` to ``spare_43_flop`` in both
grades, with the net each drives).

Everything else that the revision adds hangs between scanned registers: the
address decode and the write strobe between ``u_apb.request_*`` and
``u_regs.access`` on one side and the new flip-flops on the other, the
readback between the response and the APB slave's ``prdata`` and
``pslverr_q``, and the mask cut between ``u_ingress.edge_data[3:0]`` and the
skid, decode and packet mask registers and the header check. A pattern of one
capture cycle therefore reaches all of it but for two groups:

* the flip-flops' next-state logic (the write multiplexers, the reset gates
  and the write strobe behind ``u_regs.access``), whose faults only the
  unscanned flip-flops capture, and
* the enable inputs of the mask cuts and of the readback gates, which the
  flip-flops drive. A pattern finds them at the value the flip-flops held,
  0xF after a core reset, so a fault that needs an enable at 0 is not set up.

Both groups are covered by functional patterns over APB and the front end,
as the bench's revision 1.3 phases run them. The ``regs`` phase writes and
reads back each enable bit alone, which exercises every write multiplexer,
the write strobe, the reset gate (a core reset returns 0xF) and every readback
gate. The ``header``, ``crc`` and ``broadcast`` phases send headers whose
masks the enables cut, to zero too, which exercises every mask cut with its
enable at 0 and at 1. A tester needs no new scan pattern for them, and a
later all-layer revision that takes the register into its RTL puts it on a
chain again.

Revision 1.4
------------

Revision 1.4 moves the cut to the hub (interface specification, section Die
enable, revision 1.4). Its bench and model are those of revision 1.3 with
additions, the ID value and the checks whose outcome the revision changes.
Each such check carries a comment ``// revision 1.4 rule N`` on the changed
line, and ``scripts/check_patch.py --revision 1.4`` holds the patch to that.
The model cuts each beat as the hub issues it: a header goes to ``mask &
usable``, a later beat to the header's channels that are still usable, a
channel that drops out of a packet under way is cut short, and a readback
command keeps the channels that took its good end flit. It takes a
``DIE_ENABLE`` write when the transfer ends, so every new phase either pauses
the front end around the write, holds the hub with a full channel, or checks
only that what each die received is consistent.

A channel whose cut can't be placed on a cycle is checked for consistency: its
flits must be a prefix of the model's, and ``cut_short``, ``CHN_CRC`` and
``CHN_FRAME`` must match the last flit that the die took. The phases of
revision 1.3 that changed are named with their rule: in ``header`` a mask
that names only disabled dies is now a good header; in ``stall`` the write of
0x5 during a broadcast cuts dies 1 and 3 short, the sweep may cut a check's
end flit from its header, and the fifth readback waiting for a slot goes to
die 0 alone; in ``rx_faults`` disabling die 1 during its readback is an abort
under rule 3. Each of these ends with a core reset, so the phases after it
start from a usable stack.

The table gives the run that tests each finding of the design review that
revision 1.4 fixes or decides (R14 to R26). The sign-off runs the same twelve runs on
each grade's routed netlist as well.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Phase for revision 1.4
   * - ``header``
     - R14: with ``DIE_ENABLE`` = 0xB a CRC check to die 2 alone is
       framed and checked with nothing issued and ``CRC_RESULT`` unchanged,
       and the write to dies 0 and 1 behind it arrives. A write and a
       readback cut to no die, followed by traffic to enabled dies.
   * - ``core_reset +seed=3``
     - R15, in two rounds: die 3 gives no credits, a broadcast header
       comes in the first cycles after a core reset and waits at the hub, and
       the write of 0x7 releases it to dies 0 to 2.
   * - ``stall +seed=2``
     - R16: die 2 stops giving credits, a readback to mask 0x6 and a
       broadcast write are held by it and released by clearing bit 2, and the
       packets to die 2 alone pass its full channel afterwards. The cycle in
       which the hub stops waiting for a cleared die 3 must be the one in
       which it cuts die 3 from a stream, both timed from the aborted trailer
       of a readback that waits on die 3. A data beat that waited for
       channel 2 issues into a pause of the front end, and the rest of the
       write must still reach every die. In 12 trials a cycle apart, die 2's
       credits return while bit 1 is cleared, and in the trial where die 1
       takes the waiting beat and nothing after it, die 1 must still be cut
       short.
   * - ``broadcast +seed=1``
     - R18: the 64-frame write to dies 1 and 2, bits cleared and set
       again before its header, after it, after the first frame and before the
       end, every flit each die takes and its CRC domain checked. A channel
       enabled again after a cut stays out until a core reset, and works
       after one. After each cut ``CH1_CRC`` still holds the committed value
       from before the packet (R21).
   * - ``rb_long``
     - R19 and R22: a readback to dies 1 and 2 with die 1 disabled
       before the header issues and between header and end, die 2's frames
       whole, then a core reset and a correct readback to die 1. A readback
       cut to no die with a good and a bad trailer, with the queue full and
       empty: one output packet of a header with mask 0 and a trailer for the
       good one, none for the bad one, and the slot freed in both. With the
       queue full a write behind it must wait, and with three slots taken a
       readback to die 3 behind it must wait for the slot it holds. Bit 1
       cleared and set again while the readback's header waits for a slot,
       with the readback expected whole from both dies.
   * - ``rx_faults``
     - R20: with ``RB_TIMEOUT`` = 0 and die 1 giving no credits, a
       readback to dies 0 and 1 is aborted within a few cycles of the write
       that disables die 1, and later traffic to the other dies goes through.
       A die disabled with all its frames in its ring still gives a whole
       readback, and a die cut short while its readback is queued is aborted
       when the merge reaches it. R26: die 1 set again as the merge reaches
       its empty ring, in 16 trials that each release the output one cycle
       later against the write. Trials 0 to 4 must end with an abort and
       nothing sent to die 1, trials 5 to 7 with an abort and the header of
       the readback that the abort lets out sent to die 1 alone, and trials
       8 to 15 with no abort, as worked out below.
   * - ``crc``
     - R21: 22 trials of the disabling write, one cycle apart, across
       the last beats of a packet, four with bad trailers. Every end flit
       that a die takes matches its CRC domain's commit.
   * - ``regs``
     - ``cut_short`` is read-only, survives an APB reset, stays set when the
       enable bit is set again, and is cleared by a core reset. ``ID`` reads
       0x43440003.

The set-before-abort trials count ``clk_core`` edges from the first one
after the first rising ``clk_apb`` edge at which the write's ``apb_psel``
and ``apb_penable`` are both high (edge 0). The register takes the write at
edge 3 (interface specification, section Die enable, revision 1.4). Trial N
raises ``rbo_ready`` in cycle N - 18, while
the output holds the readback's header and the first two beats of die 0's
frame. The merge takes the other 14 beats one a cycle from edge N - 17 and
reaches die 1's empty ring at edge N - 3. The write lands a cycle after that
edge in trial 5, at it in trial 6 and a cycle before it in trial 7, which
are the three cycles in which the specification still has the merge abort
after the hub has taken die 1 back. The abort frees the slot of the held
readback, whose header then issues in the last of those cycles and goes to
die 1 alone. In trials 0 to 4 the write lands later, so the abort comes with
die 1 still out at the hub, and in trials 8 to 15 the merge already sees
die 1 usable and does not abort. The bench sets the release ahead as a
cycle number and works out edge 0 from the APB edge at which it makes the
write, so every trial falls on its own cycle whatever the phase of the two
clocks and whatever the order in which the simulator wakes its processes.
The model takes the held readback in the step that checks the first
readback's output packet, so its command is queued before the output can
reach it however fast the output moves. A whole first readback shows that
the second write has taken effect, so the model takes that write there,
before the transfer ends, and an aborted one cuts die 1 short.

Revision 1.4 also mends the APB slave's answer to a core reset, and the
bench checks marked ``// revision 1.4 rule 6`` hold it to the mended rule.
The bench records the time of every rising ``clk_apb`` edge. For each
transfer, P is the last edge before ``apb_psel`` rises and E the edge at
which the master takes ``apb_pready``. A transfer on a listed register must
end with PSLVERR, and have no effect, exactly when ``rst_core_n`` is low at
one of the edges from P to E-3. A change of ``rst_core_n`` within 20 ps of
an edge may count at that edge or not. When the APB side was in reset after
P, because the master held the transfer through an APB reset or began it
while the reset was still being released, the window begins at the third
edge after ``rst_apb_n`` rises. A write that ends OKAY is taken by the model
unless a core reset began after E-3, which clears it again.

Every run also requires ``apb_pready`` and ``apb_pslverr`` to change only
within 1 ns after a rising ``clk_apb`` edge, because the mended slave drives
both from flip-flops. The sweep of ``apb_reset`` gains four points at which
the core reset begins between the edge that raises ``apb_pready`` and E,
1.5, 4.0, 6.5 and 9.0 ns after that edge.

Next, ``apb_reset`` writes ``DIE_ENABLE`` with 0x5 and reads it back with a
core reset of minimum length falling 0.3 ns before E-3, where the read must
end with PSLVERR, and at eleven points from 0.2 ns after E-3 to 0.2 ns
before E-1, 1.96 ns apart. It places each reset from the read's own edge P,
with E = P+6 taken from a read of ``DIE_ENABLE`` just before. Every read
that ends OKAY must return exactly 0x00000005, the value that the register
held when the core served it, and after each reset the register must read
0xF again. Revision 1.4 as released in 1.7 took the four enable bits from
the core's live register at the edge that registers PREADY, and its run
fails at all eleven points with 0xF::

   ERROR cycle 21868: DIE_ENABLE read 0000000f with a core reset at E-3+0.20 ns, expected 00000005
   ERROR cycle 26323: DIE_ENABLE read 0000000f with a core reset at E-3+19.80 ns, expected 00000005

The RTL now reads ``DIE_ENABLE`` through the register file's response
register, and the run passes at 0.909 and 0.8 ns and on the derivative.

The mended slave passes every run. On revision 1.4 as released in 1.4 to
1.6, ``apb_reset`` fails these checks, and the other eleven runs pass them.
The released slave rejects a transfer as soon
as it sees the reset, so the 19 sweep points whose reset begins between
P+1 and E (from P+10.37 ns to P+54.0 ns) end with PSLVERR at E = P+4 to
P+7, with ``rst_core_n`` high at every edge of the window. Its error output
is ORed with the reset, so at the last four points ``apb_pslverr`` rises
1.5, 4.0, 6.5 and 9.0 ns after the edge. The run passes once the slave
meets the rule.

The ``workload`` run of revision 1.4 also times the readback output across
command boundaries, where the output must move one beat a cycle (interface
specification, section Readback output). With ``rbo_ready`` held low, four
one-frame readbacks fill the queue and every die answers into its ring.
``rbo_ready`` is then held high, and every cycle from the stream's first
beat to its last is counted. The run prints the beats and cycles of each of
three streams, and the worst ratio as ``FIGURE
readback_stream_cycles_per_beat`` (``bench_readback_stream_cycles_per_beat``
in the sign-off, whose configurations of revision 1.4 hold it to 1.00 by a
goal). It fails above 1.00. Every output packet is still checked whole, and
the three figures before it are unchanged. The mended merge unit moves all
three streams at one beat a cycle (72, 168 and 8 cycles).

.. list-table::
   :header-rows: 1

   * - Stream of four readbacks
     - Beats
     - Cycles, revision 1.4 as released in 1.4 to 1.6
     - Cycles a beat
   * - to die 0
     - 72
     - 92
     - 1.28
   * - to masks 0x3, 0x7, 0x6 and 0xD
     - 168
     - 188
     - 1.12
   * - to die 0 with ``DIE_ENABLE`` = 0xE, so cut to no die
     - 8
     - 16
     - 2.00

The merge unit as released in 1.4 to 1.6 leaves idle cycles at every command boundary, so
``workload`` fails on it with a figure of 2.00 and no other error, at
``SKID_DEPTH`` 8 and on the compact derivative's copy at 4.

The stream does not show when the search ahead runs, so ``rx_faults`` ends
with two phases that time it (interface specification, section Readback
commands). In the first, readback A to a die that never answers waits with
``RB_TIMEOUT`` = 400, and the start flit of readback B to another die comes
200 cycles into that wait. Only an entry taken for A restarts A's count, so
A must end 400 to 408 cycles after the later of its header leaving the
output and its end flit leaving the channel (the block takes 403), and B
must come out whole. In the second, readback A to dies 0 and 1 waits about
1,000 cycles for die 1's last frame, and readback B to die 0 has three stray
entries ahead of its start flit. The search on die 0 starts once A has taken
its last frame from it, so while A still waits ``CH0_CREDIT`` must count
B's 32 frame entries alone in the ring and ``STATUS.rx_error`` must be set.
A merge whose search ahead restarts the active command's time-out ends A at
607 cycles, and one that starts the search only at A's trailer still holds
36 entries with ``rx_error`` clear. These were mutants 69 and 70, which
passed every run before, and with both phases ``make rev14-mutants`` ends
with ``rev13_mutants: 61 caught, 0 survived, 0 not made``.

A third phase checks that the time-out stands still while a flush clears
the ring that the next command waits on. With ``rbo_ready`` held low,
readback A of four frames to die 2, whose first frame carries a kind 3 flit
in its sixth place, and readback B of one frame behind it wait whole in die
2's ring (65 and 17 entries), with ``RB_TIMEOUT`` = 20. Once the output
moves, A aborts at the bad flit and the flush discards A's other 58 entries
one a cycle while B waits on die 2 with the output empty. The ring is not
empty, so B's count must not run, and B must come out whole with
``STATUS.rx_error`` alone set (its first frame beat leaves 61 cycles after
A's trailer, at ``SKID_DEPTH`` 8 and 4). A merge whose count ignores the
ring's head aborts B after its header. That is mutant 74, caught by
``rx_faults``, and ``make rev14-mutants`` now ends with ``rev13_mutants: 62
caught, 0 survived, 0 not made``. The whole run passes at the default clock
and at ``+period_ns=0.8``.

A core reset that changes within the aperture of a ``clk_apb`` edge may be
taken by some of the slave's flip-flops at that edge and missed by others.
No simulation of one copy shows that, so ``tb/apb_split`` runs two copies of
``cdist`` side by side, driven alike except for ``rst_core_n``, which falls
10 ps before a deciding edge in one copy and 10 ps after it in the other,
and stays low 40 ns. The deciding edges are the edge at which the request
rises (the slave leaves IDLE for REQUEST) and each edge at which it stays
high (the slave waits in REQUEST for the acknowledge), read from an
undisturbed write to ``RB_TIMEOUT`` at each of four phases of ``clk_core``.
Just after the edge the bench deposits the request flop
(``u_apb.request``) of one copy into the other, by a force and a release,
and goes on with that copy alone. It is done both ways: the state flops
(``u_apb.state``) as when the reset is seen with the request as when it is
missed, and the reverse. The write must end, and a read of ``ID`` set up
three edges after the reset ends must end OKAY with the ID value, each
within 200 ``clk_apb`` cycles. ``make rev14-apb-split`` runs it on
revision 1.4's copy and ``make compact-apb-split`` on the compact
derivative's. Each first requires the bench to fail on the same copy with
the released slave of revision 1.4 put back
(``tests/cases/apb_split_released_slave.patch``).

Both targets pass on the mended slave, 24 of 24 trials, since its state
and request take the reset at the same edge. On revision 1.4 as released in
1.4 to 1.6 both fail: in 12 of the 24 trials, at
each deciding edge and phase, the state is REJECT while the request stays
high, the write ends with PSLVERR and the read of ID never ends, because the
register file acts only on a request raised after its reset has ended, and
this one never falls. The other 12,
with the request taken from the copy that saw the reset, pass.

``make rev14-mutants`` runs 65 mutants of the revision's new logic, each of
which a run of the bench must fail. The first 45 are those of revision 1.4
as released in 1.4 to 1.6, mutants 58 to 74 those of the mended merge unit
and APB slave, and mutants 75 to 77 those of the read of ``DIE_ENABLE``
through the response register. Mutant 77 puts back the read of the live
register on the APB side, and only the ``DIE_ENABLE`` sweep of
``apb_reset`` catches it. A mutant is caught only by a run that
reaches the bench and fails it, so the log must end with the bench's FAIL
verdict after one of its ``ERROR`` lines. A build or elaboration error, a
crash, a run stopped at the time limit or a log with no verdict leaves the
mutant not made, and the runner then fails as it does on a survivor. Before
the list, the runner must report a null mutant, which changes only a space,
as a survivor, and a mutant with a syntax error in the register file as not
made. ``make rev13-mutants`` runs revision 1.3's 17 mutants the same way.
On commit b8eb50b, before the mends, both runners ended with every mutant
caught (45 and 17), and on the mended revision ``make rev14-mutants`` ends
with every mutant caught too::

   make rev14-mutants   rev13_mutants: 65 caught, 0 survived, 0 not made
   make rev13-mutants   rev13_mutants: 17 caught, 0 survived, 0 not made (b8eb50b)

The table at the end of this section gives the run and the message that
caught each of the first 45 on commit b8eb50b. Mutants 53 to 56 now break
the same bits of the mended read. Mutant 53 is now first caught by a read
of ``CH1_CRC`` that shows the cut-short flags (``broadcast +seed=1``), and
the other three by the messages in the table. For mutants 58 to 77 the
paragraphs above name the run and check that catch them, and the runner's
log gives each message.

Some mutants survive every run and are left out of the list on purpose.
The reset values of the header, end, going-on, dropped and usable bits and
of the merge's wait flag are written again in the first cycle after a
reset, before any beat or readback uses them. The scan terms
of the resets show only in the scan test below. Dropping the load term of
the end-beat issue is redundant with the other terms.

A first draft of the list let one real mutant through: a channel cleared and
set again while a readback header waits for a queue slot was left out of the
packet, and no run had the header wait through both writes. ``rb_long`` now
does, and expects the readback whole from both dies.

The review of revision 1.4 as made added six. A skip register that keeps
waiting a cycle for a channel leaving the push set passed every run, since
the sweep bounds when beats enter the ingress and not when they issue at
the hub. The write's own cycle can't be seen at the ports, so ``stall`` now
times the end of the wait against the cut of a stream, each from the
trailer of a readback that the merge ends a fixed cycle after the hub acts.
A push register that drops a cleared channel a cycle late was already
caught by the sweep's ``cut_short`` check. A readback cut to no die that
takes no queue slot is now caught by the readback to die 3 that must wait
for its slot, where before that readback waited for a slot of its own. An
abort that cuts short only a die the hub already holds disabled passed
every run, and ``rx_faults`` now catches it. The sixth shows the running
value in ``CHN_CRC``.

The sign-off's mutant check listed one more survivor, an end bit that is set
for any beat that has waited a cycle at the hub. When that beat issues with
the ingress empty, the hub clears the push set and the rest of the packet
goes to no die. When the next beat is already behind it, the false end drops
the going-on bit for a cycle and hides the cut of a die whose enable falls in
that very cycle. In our RTL runs the random phase of ``stall`` already fails
on the first case, but only because its gaps happen to meet a wait there.
``stall`` now makes both cases on purpose, and its 12 trials fail unless one
of them lands on the cycle of the issue. With that bench the sign-off's
mutant check on revision 1.4 at 1.25 GHz (``--only mutants``) lists only the
merge's command-open survivor, one of the two that no port can show (section
Not covered).

A review of release 1.5 found two faults in this verification. The runner
counted every run that did not pass as a catch, a mutant that did not build
included, and printed no failure message. And the set-before-abort phase of
``rx_faults`` took each trial's expected outcome from what the design did,
asking only that each of the three outcomes come up once. A merge that sees
the write two cycles after the hub, and so aborts over four cycles of the
write, passed it with four trials that sent die 1 the header. The phase then
held the trials to the specification's order of outcomes and to at most three
header trials, and that mutant failed its fourth header trial. The trials
were also counted from the rise of ``apb_psel``. Because the APB clock
drifts against the core clock, 16 or 17 core cycles lay between that rise
and the first APB edge at which ``apb_psel`` and ``apb_penable`` are both
high, so a trial could meet the write
at the same cycle as the one before it, or skip a cycle. Each trial then
counted from the first core edge after that APB edge.

The order and the bound still let two faults of the merge through, and both
passed every run. A merge that decides its abort a cycle late, in the second
cycle of its wait, moves the header trials to 4 to 6, and one that sees the
write in the same cycle as the hub narrows them to 5 and 6. The trials are
now held to the numbers worked out above, with a message of its own for
each expected outcome, and mutants 45 and 46 are these two faults. Mutant
44 now fails at trial 8, which sends the held header where no abort is due.
The first one or two trials also released the output later than their
number said, because the bench can't wait a negative number of cycles from
the rise of ``apb_psel``, and every release rested on the order in which
the simulator woke two processes at one edge. The release set ahead as a
cycle number removes both.

The table comes from ``make rev14-mutants`` on commit b8eb50b (66 s with 4
simulator threads) and follows the order of the list. Against the earlier
bench only mutant 25 is now first caught by another message, the
set-before-abort trial 5, where it used to fail on an output header later in
``rx_faults``. The line is the mutant's line in
``tests/cases/die_enable_fixes_mutants.txt``, and the run is the first that
fails it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 14 42

   * - Line
     - Unit
     - What the mutant breaks
     - Run
     - First failure message
   * - 13
     - hub
     - cut_short and the push set kept through a core reset
     - ``workload``
     - ``unknown control output: ing_ready 1 rbo_valid 0 tx_valid xxxx link_up 1111 rx_credit 0000``
   * - 14
     - hub
     - the first beat after a core reset is not taken as a header
     - ``workload``
     - ``ch1 flit kind 0 data 0000000000000000814f000300002f0a, expected kind 0 data 000000000000000023f200100010000f``
   * - 15
     - hub
     - the channels of the last mask are cut short by a core reset
     - ``workload``
     - ``traffic did not drain: front end 0, framing FRAMING_HEADER, flits 412 464 464 526, readbacks 0, dies idle 1, output 0 beats``
   * - 16
     - hub
     - die 1 cut short out of a core reset
     - ``workload``
     - ``traffic did not drain: front end 0, framing FRAMING_HEADER, flits 0 464 0 0, readbacks 0, dies idle 1, output 0 beats``
   * - 17
     - hub
     - a packet behind a bad end flit is not taken as a header
     - ``stall +seed=2``
     - ``ch1 unexpected flit kind 0 data 00000000000000008375000200001708``
   * - 18
     - hub
     - a channel cleared while a header waits is cut short
     - ``stall +seed=2``
     - ``DIE_ENABLE reads 20000007, expected 00000007``
   * - 19
     - hub
     - a bad end flit does not end the packet
     - ``crc``
     - ``commit sweep 18: DIE_ENABLE 20000007, but die 3 took every packet whole``
   * - 20
     - hub
     - a beat that waited at the hub is taken for an end flit as it issues
     - ``stall +seed=2``
     - ``ch3 flit kind 0 data 00000000000000007d4b000200003b08, expected kind 1 data 3bfc459ea286b8c6f3592a50e713243c``
   * - 21
     - hub
     - an end beat with nothing behind it does not end the packet
     - ``crc``
     - ``commit sweep 7: DIE_ENABLE 20000007, but die 3 took every packet whole``
   * - 22
     - hub
     - a channel cleared at the header is cut short
     - ``stall +seed=2``
     - ``DIE_ENABLE reads 20000007, expected 00000007``
   * - 23
     - hub
     - a channel cleared as the end beat issues is cut short
     - ``crc``
     - ``commit sweep 7: DIE_ENABLE 20000007, but die 3 took every packet whole``
   * - 24
     - hub
     - a channel enabled again mid-packet takes the rest of it
     - ``broadcast +seed=1``
     - ``ch1 unexpected flit kind 1 data a225af23ab001c3f5e1fc6d147dcf9c8``
   * - 25
     - hub
     - a channel enabled while a header waits does not take it
     - ``rx_faults``
     - ``set before abort 5: aborted with nothing sent to die 1, expected an abort with the held header sent to die 1 in the window (trials 5 to 7)``
   * - 26
     - hub
     - a channel cleared between packets is cut short
     - ``broadcast +seed=1``
     - ``DIE_ENABLE reads 10000001, expected 00000001``
   * - 27
     - hub
     - flits pushed to channels outside the mask
     - ``workload``
     - ``ch0 unexpected flit kind 0 data 0000000000000000814f000300002f0a``
   * - 28
     - hub
     - the push set drops a channel that is no longer usable a cycle late
     - ``stall +seed=2``
     - ``sweep 0: DIE_ENABLE 20000007, but die 3 took every packet whole``
   * - 29
     - hub
     - the hub waits a cycle longer for a channel that is no longer usable
     - ``stall +seed=2``
     - ``the hub stopped waiting for die 3 1 cycle after the cycle in which it cut die 3 from a stream``
   * - 30
     - hub
     - the hub waits a cycle longer for every channel that leaves the push set
     - ``stall +seed=2``
     - ``the hub stopped waiting for die 3 1 cycle after the cycle in which it cut die 3 from a stream``
   * - 31
     - hub
     - the hub waits for channels it does not push to
     - ``stall +seed=2``
     - ``traffic did not drain beside the channels 0100``
   * - 32
     - hub
     - flits pushed to the raw mask
     - ``broadcast +seed=1``
     - ``ch1 unexpected flit kind 0 data 0000000000000000706a00020001040f``
   * - 33
     - hub
     - CRC domains follow the raw mask
     - ``broadcast +seed=1``
     - ``register 034 reads 982c9e1e, expected dd9adc5f``
   * - 34
     - hub
     - CRC_RESULT.checked set for channels not pushed
     - ``broadcast +seed=1``
     - ``register 010 reads 00000002, expected 00000000``
   * - 35
     - hub
     - CHN_CRC of a die cut short shows its running value
     - ``broadcast +seed=1``
     - ``enables written after the first frame: CH1_CRC 899b3cbc after a packet cut short, expected the committed 2bb8316d, not the running value``
   * - 36
     - hub
     - queue mask from the header's push set alone
     - ``rx_faults``
     - ``output header 00000000000000000004000100060412, expected 00000000000000000004000100060410``
   * - 37
     - hub
     - no write cuts a channel short
     - ``broadcast +seed=1``
     - ``enables written after the header reads 0000000f, expected 0800000f``
   * - 38
     - hub
     - a channel left out of the header is cut short
     - ``workload``
     - ``unknown control output: ing_ready 1 rbo_valid 0 tx_valid xxxx link_up 1111 rx_credit 0000``
   * - 39
     - hub
     - cut_short not held
     - ``broadcast +seed=1``
     - ``enables written after the header reads 0000000f, expected 0800000f``
   * - 40
     - hub
     - a readback ended by a disabled die leaves it usable
     - ``stall +seed=2``
     - ``die 3 disabled with its channel full reads 00000007, expected 20000007``
   * - 41
     - hub
     - an abort cuts short only a die that the hub already holds not usable
     - ``rx_faults``
     - ``output header 00000000000000000004000100060412, expected 00000000000000000004000100060410``
   * - 42
     - hub
     - a channel cut short is usable again once enabled
     - ``broadcast +seed=1``
     - ``ch1 unexpected flit kind 0 data 0000000000000000375e000100110406``
   * - 43
     - merge
     - the merge never sees a die that is not usable
     - ``stall +seed=2``
     - ``readback tag 0 not aborted``
   * - 44
     - merge
     - the merge sees a DIE_ENABLE write two cycles after the hub, so a bit set again aborts over four cycles
     - ``rx_faults``
     - ``set before abort 8: aborted with the held header sent to die 1, expected no abort after the window (trials 8 to 15)``
   * - 45
     - merge
     - the merge decides its abort a cycle late, in the second cycle of the wait, so the three cycles in which a bit set again still aborts come a cycle later
     - ``rx_faults``
     - ``set before abort 4: aborted with the held header sent to die 1, expected an abort with nothing sent to die 1 before the window (trials 0 to 4)``
   * - 46
     - merge
     - the merge sees a DIE_ENABLE write in the same cycle as the hub, so a bit set again aborts over two cycles
     - ``rx_faults``
     - ``set before abort 7: not aborted, expected an abort with the held header sent to die 1 in the window (trials 5 to 7)``
   * - 47
     - merge
     - a disabled die's frames in the ring are aborted
     - ``rx_faults``
     - ``readback tag 1 aborted after 3 beats``
   * - 48
     - merge
     - a die disabled after its readback ended is cut short
     - ``broadcast +seed=1``
     - ``readback tag 14 aborted after 1 beats``
   * - 49
     - merge
     - the abort cuts every die short
     - ``stall +seed=2``
     - ``traffic did not drain beside the channels 1000``
   * - 50
     - merge
     - a wait on a disabled die does not end
     - ``stall +seed=2``
     - ``readback tag 0 not aborted``
   * - 51
     - merge
     - a command with no die never ends
     - ``stall +seed=2``
     - ``traffic did not drain beside the channels 0100``
   * - 52
     - merge
     - a readback cut to no die takes no queue slot
     - ``rb_long``
     - ``a readback to die 3 passed the queue slot held by a readback to no die``
   * - 53
     - regs
     - cut_short read at every address
     - ``broadcast +seed=1``
     - ``register 000 reads 4b440003, expected 43440003``
   * - 54
     - regs
     - cut_short read in bits [28:25]
     - ``broadcast +seed=1``
     - ``enables written after the header reads 0400000f, expected 0800000f``
   * - 55
     - regs
     - cut_short read in reverse die order
     - ``broadcast +seed=1``
     - ``enables written after the header reads 1000000f, expected 0800000f``
   * - 56
     - apb
     - ID reads 0x43440002
     - ``workload``
     - ``register 000 reads 43440002, expected 43440003``
   * - 57
     - ingress
     - a header to disabled dies alone is bad
     - ``stall +seed=2``
     - ``traffic did not drain beside the channels 0100``

R17 is a scan case. ``make scan-decode`` shifts a pattern through every
chain of the patched netlist that lines up the ``DIE_ENABLE`` write decode
(``u_regs.access``, ``u_apb.request_write``, the address 0x006 and data 0) in
the last shift cycles, drops ``scan_en`` and checks that ``DIE_ENABLE`` reads
0xF and every other spare flip-flop of the revisions its reset value before
the capture edge. It first runs on the layout of revision 1.3, where it must
fail with ``DIE_ENABLE reads 0x0 before the capture edge``.

Scan and revision 1.4
~~~~~~~~~~~~~~~~~~~~~

Revision 1.4 takes more spare flip-flops, and none of them is on a chain
either: per channel the hub's push and skip bits, its copy of the enable, the
dropped bit and the cut-short flag, the merge's copy of the usable dies, and for the
hub as a whole the bits that say whether the broadcast register holds a valid
header, a valid end flit or one after an end flit, whether the packet goes on,
and the merge's wait flag. The floorplan check names every one of them in its
``off_chain`` line. While ``scan_en`` is high each of them, and the four
``DIE_ENABLE`` bits of revision 1.3, loads its reset value at every edge
(interface specification, section Die enable, revision 1.4), so the random
fill of a shift can no longer write ``DIE_ENABLE`` through the scanned decode
(R17), and every capture starts from the same state.

The cost is coverage, and it is a known limit of the metal-only revision
1.4. At capture every push bit is 0 and every skip bit 1, so the push set is
empty: the space test of the issue decision skips every channel, and the
loads of the push set (the flit pushes, the CRC domains' enables, the checks
and the readback command mask) see no channel pushed. On the metal-only
layouts of runs e7 and e8 scan therefore does not exercise the flit pushes,
the CRC-domain enables or the space test, and the faults of the spare
flip-flops' next-state logic reach only those unscanned flip-flops. No run
makes a tester pattern for this logic or grades one. The bench's revision 1.4
phases drive it in simulation, which verifies the function and says nothing
of its manufacturing faults. ``make scan-decode`` shows that the scan reset works;
it is no test of the logic behind it.

Revision 1.4 on every layer at 1.25 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 builds the faster grade again from revision 1.4's RTL, so the
same bench, models and mutants judge its function. The sign-off runs the
twelve bench runs on the RTL and on the routed netlist of run b3, proves the
layout equal to the RTL synthesized with the grade's constraints, and checks
coverage and mutants as for every level.

Every run in this level's design description carries ``+period_ns=0.8``, so
its ``bench`` and ``gatesim`` checks run ``clk_core`` at the grade's 0.8 ns
and not at the bench's default. The ``bench`` and ``gatesim`` checks of the
release 1.8 sign-off pass there (``runs/m3-die-enable-read.rst``).

Here the 33 revision registers are ordinary scan flip-flops on the eight core
chains, so their reset while ``scan_en`` is high has no effect in shift and
``make scan-decode`` does not apply. This layout's scan is judged by the
floorplan check, which names the 33 registers on the chains and holds the
core chains to within one flop of each other, and by ``make scan-sim``, which
shifts through all nine chains of the routed netlist. The loss of the
metal-only layouts above does not arise: scan reaches the push set, the
CRC-domain enables and the space test like the rest of the core logic. As for
every layout, no run makes or grades a tester pattern.

Compact derivative at SKID_DEPTH 4
----------------------------------

The compact derivative (level ``cdist_compact``) is revision 1.4 with the
default ``SKID_DEPTH`` of ``cdist`` set to 4, so each channel's skid FIFO
holds four flits where the released levels hold eight. Its RTL, bench and
model are the copy that ``make compact-src`` makes, in which
``eco/compact.patch`` changes only that default and the bench's
``CHANNEL_FIFO_DEPTH``. The bench still instantiates ``cdist`` with its
default, so it runs the block at depth 4 without overriding a parameter. The
phases of ``stall`` that fill a channel whose die holds its credits count the
flits that the channel can take from ``CHANNEL_FIFO_DEPTH``. Every other
check is revision 1.4's.

Every run passes at depth 4, on the RTL and on the netlist that ``make
synth REV=compact`` writes. ``make compact-bench`` runs the bench on the RTL
in the four-state simulator, and ``make compact-gatesim-synth`` runs it on the
netlist with the kit's cell models, without delays and from an unknown start.
The sign-off's ``bench`` and ``gatesim`` checks run the same twelve runs in
Verilator (``signoff run signoff/cdist_compact.toml --only design,bench`` and
``--only gatesim``), the netlist from three random starts and from all ones.

Both make targets list the runs from the design description into
``runs.txt`` before the first run, in a folder that they empty first, so that
no log of an earlier pass is read. A list that can't be written or holds no
run fails at once, and the target passes only when the count of ``PASS``
verdicts equals the count of listed runs. ``make compact-bench`` first shows
this on ``tests/cases/bench_no_runs.json``, which lists no run and must fail
with ``lists no run`` before any simulation starts. The mutant runner stops
on the same file in ``make compact-mutants``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Netlist
     - Sign-off, RTL
     - Sign-off, netlist
   * - ``workload``
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``broadcast +seed=1``
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``stall +seed=2``
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``header``
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``crc``
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``rx_faults``
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``rb_long``
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``core_reset +seed=3``
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``apb_reset``
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``reset_random +seed=4``
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``regs``
     - PASS
     - PASS
     - PASS
     - PASS
   * - ``random +seed=5``
     - PASS
     - PASS
     - PASS
     - PASS

The sign-off's ``gatesim`` check runs the twelve runs on the synthesized
netlist and again on the routed one. Before the first layout it failed for
want of the routed netlist, with its twelve synthesized items passing. On
run c2's layout it passes 24 of 24 (record of runs c1 and c2).

The workload run prints the same figures on the RTL and on the netlist, and
the sign-off's ``bench`` check reads the same three. The depth-8 column is
the workload run of revision 1.4's own copy (``build/rev14/src``) in the
four-state simulator.

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 4
     - Depth 8 (revision 1.4)
     - Limit
   * - ``write_cycles_per_frame``
     - 16.00
     - 16.00
     - 16
   * - ``readback_cycles_per_frame``
     - 16.00
     - 16.00
     - 16
   * - ``ingress_to_flit_cycles``
     - 4
     - 4
     - 6

Note that these figures say little about the depth. The workload's dies
return credits fast enough that the run counts one credit or queue stall
cycle at either depth, so the skid FIFO is hardly used, and the write figure
sits exactly on its limit at both depths.

Depth check
~~~~~~~~~~~

``make compact-depth-check`` shows that the bench's depth line is needed. It
builds a copy with only the RTL half of ``eco/compact.patch``, so that the
block runs at depth 4 while the bench still expects eight entries, and runs
``stall +seed=2`` on it. That run must end with ``BENCH FAIL``, and its first
error must be ``traffic did not drain`` with four flits still due at die 2,
the four entries that the bench expected the full channel to hold::

   ERROR cycle 85333: traffic did not drain: front end 0, framing FRAMING_HEADER, flits 0 0 4 0, ...

A time-out or a crash of the simulator fails the target, and is never taken
for the expected failure. The same run on the derivative's copy must then
pass.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The sign-off's coverage and mutant checks pass on the derivative's copy.
The figures are those of the release 1.8 sign-off of run c4
(``signoff run signoff/cdist_compact.toml --release``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 4
     - Bar
   * - lines
     - 99.09 % (652 of 658)
     - 90 %
   * - branches
     - 99.03 % (307 of 310)
     - 90 %
   * - mutants over all modules
     - 30 of 30 (100 %)
     - 26 of 30
   * - mutants in control logic
     - 20 of 20 (100 %)
     - 14 of 20

The lines and branches left are three arms of the APB slave's state machine:
a core reset seen while a transfer is pending, the acknowledge still high
there, and the default state. Two more mutants were proved equivalent and
replaced.

``make compact-mutants`` runs revision 1.4's mutants on the derivative's
copy and nine mutants of the channel's skid FIFO at depth 4
(``tests/cases/compact_fifo_mutants.txt``), after the null mutant. On commit
b8eb50b, which carries the set-before-abort bench, it caught all 54, the
revision's 45 and the nine FIFO mutants::

   rev13_mutants: 45 caught, 0 survived, 0 not made
   rev13_mutants: 9 caught, 0 survived, 0 not made

On the current RTL it catches all 74, the revision's 65 and the nine FIFO
mutants. Mutants 44 to 46 fail the same set-before-abort trials on the derivative's
copy as on revision 1.4's. A mutant counts as caught only when a run ended ``BENCH FAIL``,
so that one that does not build is never taken for a catch. Each FIFO mutant
is first caught by ``stall +seed=2``. A one-off run of every FIFO mutant
through all twelve runs found these runs failing:

.. list-table::
   :header-rows: 1

   * - FIFO mutant
     - Runs that fail
   * - write or read pointer wraps one entry early
     - ``stall``, ``core_reset``, ``reset_random``, ``random``
   * - write or read pointer wraps to entry 1
     - ``stall``, ``core_reset``, ``reset_random``, ``random``
   * - full count one high
     - ``stall``, ``core_reset``, ``reset_random``
   * - space test one entry late, or from the count a cycle late
     - ``stall``, ``core_reset``, ``reset_random``
   * - full count one low, or space test one entry early
     - ``stall``

The last row holds the mutants that make the FIFO three entries deep. They
lose no flit and break no order, and only the ``stall`` phases that count on
``CHANNEL_FIFO_DEPTH`` see them. A pointer that skips its wrap test has no
mutant, because at depth 4 the two-bit pointer wraps by itself.

Models at depth 4
~~~~~~~~~~~~~~~~~

The protocol models hold the skid FIFO at ``SKID_DEPTH`` = 2 (protocol
models, section Issue pipeline model). Their space rule is written for any
depth, and two entries are the smallest depth that keeps one beat a cycle,
so the models cover the derivative's rules but not its depth.

A one-off run of revision 1.4's issue-pipeline model with ``SKID_DEPTH`` =
4, in a copy of the model that is not kept, on four threads and with a limit
of 20 minutes, did not finish. The limit stopped it after 35.5 million
states, against 3.6 million for the whole state space at depth 2, and no
error had been found up to then. That run proves nothing, so the depth-4 model
is not part of ``make model-rev14``, and the derivative's depth is judged by
the bench and its mutants alone.

Channel-input hold split
------------------------

``make hold-split`` times the hold paths from the channel inputs of each
layout at FF, on its own sign-off's parasitics and effective SDC, and splits
each path into the reference register's clock arrival, the capture clock's
arrival and the data delay. The split is only worth reading where it agrees
with the sign-off, so each layout must pass three comparisons. Its worst path
must lie within 0.5 ps of the sign-off's worst channel-input hold slack, each
port must count from the register that the sign-off's SDC names with
``-reference_pin``, and every channel-input path of the sign-off's hold report
must agree with its row in reference, capture and slack within 0.5 ps. A hold
report that lists no channel-input path leaves the last comparison without a
path, so it fails.

Before it times a layout, the target runs a table and a sign-off excerpt made
by hand (``tests/cases/hold_split_table.tsv`` and ``hold_split_signoff``),
which must pass, and then one bad case per check, each of which must fail
with its own message.

.. list-table::
   :header-rows: 1

   * - Case
     - What it changes
     - Message
   * - ``hold_split_bad.tsv``
     - a reference arrival, so that the parts miss the slack
     - ``parts add up to 23.950 ps, not the slack 10.833 ps``
   * - ``hold_split_bad_worst.tsv``
     - every reference arrival and slack 0.7 ps higher
     - ``worst channel-input hold 11.53 ps, the sign-off's 10.83 ps``
   * - ``hold_split_bad_reference.tsv``
     - one port's reference register
     - ``ch0_rx_data[71] counts from u_merge.g_queue[1].entry[34]...``
   * - ``hold_split_bad_report.tsv``
     - one path's capture arrival and data delay, 1 ps each
     - ``capture_arrival 192.07 ps, hold.rpt 191.10 ps``
   * - ``hold_split_no_channel.rpt``
     - the hold report, with a register path and an APB path only
     - ``hold.rpt lists no channel-input path to compare with``

We ran the target as described here on the sign-off folders of
``build/signoff``, with ``HOLD_SPLIT`` naming each layout and its folder. It
passes on b3 (``cdist_1250_rev14``, worst +10.83 ps against the sign-off's
value of +10.85 ps), k1 (``cdist``), e3 (``cdist_eco``), e7
(``cdist_eco14``), ``cdist_1250_eco14``, ``cdist_rev13`` and
``cdist_1250_rev13``, each worst within 0.06 ps of its sign-off's. It fails on k3 (``cdist_1250``), e4
(``cdist_1250_eco``) and c2 (``cdist_compact``), although their worst paths
lie within 0.08 ps of the sign-off's, because their hold reports list ten
paths from APB and scan inputs and from registers and none from a channel
input. So ``make hold-split GRADE=1250 REV=14-all``, which pairs k3 with b3,
now fails on k3. The split of k3 in the record Revision 1.4 on every layer at
1.25 GHz (section Hold of the channel inputs) was compared with the sign-off's
slack table only.

Running
-------

The bench is built with Verilator from the project's root, with the
simulation models of the macro and the clock gate ahead of the RTL and the
bench after it, in the order of ``design.json``::

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
       --top-module cdist_tb sim/*.sv RTL_FILES \
       model/cdist_ref_pkg.sv tb/cdist_tb.sv
   obj_dir/Vcdist_tb +test=rx_faults

The same files run in the four-state simulator through ``make sim
TEST=NAME`` (see ``tools/README.rst``). The bench sets its own time scale, so
it needs no option for it there. A run's other plusargs follow the test's
name, as in ``make rev14-sim TEST="broadcast +seed=1"``, and ``make
rev13-sim`` and ``make rev14-sim`` take the same form. The log is named after
the whole run with ``+`` dropped, spaces as ``_`` and ``=`` as ``-``
(``test-broadcast_seed-1.log``), as the compact derivative's bench targets
name theirs, so that no plusarg ends up in a file name.

Not covered
-----------

* A sticky bit set by hardware in the cycle in which software clears it. The
  bench can't place an APB write on a chosen core cycle.
* A readback header taking a slot in the cycle after a command ends, and the
  ``PACKETS`` count wrapping.
* ``SKID_DEPTH`` other than the default of each level (8, and 4 in the
  compact derivative), which the bench never overrides.
* Scan shift, which has its own simulation, and the findings that the bench
  can't see: R9 (clock slew at the macro clock pins) and R10 (instance
  count).
* The cycle in which the merge unit starts to look for a command's start
  flit. The specification bounds neither the gap between an output header and
  its first frame beat nor the cycle in which a start flit is credited, so a
  search that starts only once the header has left changes nothing that the
  bench may judge.

Two internal changes can't reach any port in functional mode, so no test can
show them. With either one made, the port traces of all twelve runs stay the
same, cycle for cycle. The sign-off mutant check can't prove this within its
depth and lists them as survivors.

* A reserved-opcode header taken as a CRC-check header where the hub keeps
  ``expected_crc``. The ingress drops every header that is not good, so no
  header with opcode 3 ever reaches the hub while ``scan_en`` is low. Even
  if one did, the value is read only at the end flit of a CRC-check packet,
  and the header issued just before that end flit is always the packet's own.
* Extra reads of a ring head while the merge unit reads and compares a start
  flit's tag. Until that start flit is taken, no entry of the ring is
  consumed and no write can reach the head, so each extra read loads the
  macro's output register with the start flit that it already holds.
