Baku-CDIST interface
====================

Baku-CDIST takes configuration packets from the front end, checks them and
sends their frames to four channels, then returns readback frames to the front
end in frame-address order. This page gives everything that is seen at the
ports and in the registers. Internal structure is in the plan.

Channel 0 is the master die's own configuration network. Channels 1, 2 and 3
are the interposer links to dies 1, 2 and 3. Bit N of a die mask addresses
channel N.

The page describes release 1.2 and revisions 1.3 and 1.4. Revision 1.3 adds
the ``DIE_ENABLE`` register, so that a stack can be built or run with a
secondary die left unconfigured (section Die enable, revision 1.3). Revision
1.4 moves the cut from the ingress to the hub, so that a disabled die can
neither stop the ingress nor hold the hub, and adds the cut-short flags
(section Die enable, revision 1.4). Everything else is the same in all
three. The compact derivative is revision 1.4 with a shallower channel FIFO
(section Compact derivative).

Ports
-----

All data ports are registered at the block edge, with at most a buffer
between the pin and its flip-flop. The exception is ``rbo_ready``, which
drives the hold enable of the readback output register directly. In release
1.2 and revision 1.3 ``apb_pslverr`` is a second one, the registered error
ORed with a core reset that starts in the last cycle of a transfer. Revision
1.4 drives ``apb_pslverr`` straight from its flip-flop (section Resets).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 909 ps (1.1 GHz grade) or 800 ps (1.25 GHz grade)
   * - ``clk_apb``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - APB domain reset, active low
   * - ``ing_valid``
     - in
     - 1
     - core
     - ingress beat valid
   * - ``ing_ready``
     - out
     - 1
     - core
     - ingress beat accepted when both are high
   * - ``ing_data``
     - in
     - 128
     - core
     - ingress beat
   * - ``rbo_valid``
     - out
     - 1
     - core
     - readback output beat valid
   * - ``rbo_ready``
     - in
     - 1
     - core
     - front end takes the beat when both are high
   * - ``rbo_data``
     - out
     - 128
     - core
     - readback output beat
   * - ``rbo_last``
     - out
     - 1
     - core
     - high on the trailer beat of an output packet
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB
     - APB (AMBA 3) control
   * - ``apb_paddr``
     - in
     - 12
     - APB
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - APB
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - APB
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - APB
     - transfer end and error
   * - ``chN_tx_valid``
     - out
     - 1
     - core
     - outbound flit valid (N = 0 to 3)
   * - ``chN_tx_kind``
     - out
     - 2
     - core
     - outbound flit kind
   * - ``chN_tx_data``
     - out
     - 128
     - core
     - outbound flit payload
   * - ``chN_tx_credit``
     - in
     - 1
     - core
     - one outbound credit returned by the die
   * - ``chN_link_up``
     - out
     - 1
     - core
     - the block's side of channel N is out of reset
   * - ``chN_rx_valid``
     - in
     - 1
     - core
     - return flit valid
   * - ``chN_rx_kind``
     - in
     - 2
     - core
     - return flit kind
   * - ``chN_rx_data``
     - in
     - 128
     - core
     - return flit payload
   * - ``chN_rx_credit``
     - out
     - 1
     - core
     - one return credit given to the die
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 9
     - both
     - scan chain inputs; chains 0 to 7 in ``clk_core``, chain 8 in ``clk_apb``
   * - ``scan_out``
     - out
     - 9
     - both
     - scan chain outputs, tied low in the RTL and stitched after placement

Every flit port is a single-cycle transfer: a flit is present in each cycle in
which its valid is high, and the receiver must take it. Flow control is by
credits only. Each credit port carries one credit in each cycle in which it is
high.

CRC-32
------

Every CRC in the block (packet trailer, header check, per-die domains and the
readback output) is the same function. It uses the IEEE 802.3 polynomial
0x04C11DB7, takes a 128-bit beat most significant bit first, starts from
0xFFFFFFFF, and has no bit reflection and no final inversion. In C-like
terms, one beat ``d`` updates the state ``c`` like this::

   for (i = 127; i >= 0; i--) {
       feedback = c[31] ^ d[i];
       c = (c << 1) ^ (feedback ? 0x04C11DB7 : 0);
   }

``crc(beats)`` below means this update applied to each beat in order, starting
from 0xFFFFFFFF. For example, ``crc()`` of no beats is 0xFFFFFFFF, and
``crc(128'h0)`` is 0x552D22C8.

Packets at the ingress
----------------------

A packet is a header beat, then data beats (write packets only), then one
trailer beat. Packets follow each other with no gap required.

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - ``die_mask``
     - channels addressed; must not be zero
   * - [5:4]
     - ``opcode``
     - 0 write, 1 readback, 2 CRC check, 3 reserved (an error)
   * - [7:6]
     - reserved
     - forwarded unchanged, otherwise ignored
   * - [31:8]
     - ``frame_addr``
     - first frame address
   * - [47:32]
     - ``frame_count``
     - number of frames; must not be zero for write and readback, ignored for
       CRC check
   * - [63:48]
     - reserved
     - forwarded unchanged, otherwise ignored
   * - [95:64]
     - ``expected_crc``
     - CRC check only: the value each addressed die's committed CRC must have
   * - [127:96]
     - ``header_check``
     - ``crc({32'h0, header[95:0]})``

A write packet has ``16 * frame_count`` data beats. Readback and CRC-check
packets have none. The trailer beat holds ``crc`` of every earlier beat of the
packet, the header included, in bits [31:0]; bits [127:32] are ignored.

A header is good when its check matches, its opcode is not 3, its die mask is
not zero, and its frame count is not zero for a write or readback. A header
that is not good loses the framing, because its length cannot be trusted. The
block then:

* issues nothing from that header,
* sets ``STATUS.header_error``,
* holds ``ing_ready`` low from the second cycle after the one in which the
  bad header is accepted, so at most one more beat is accepted, and discards
  every beat accepted from the bad header on, that one included,
* resumes when software writes 1 to ``STATUS.header_error``. The first beat
  accepted after that write takes effect is decoded as a header.

Software is expected to flush the front end before it clears the error.

A trailer whose CRC does not match sets ``STATUS.trailer_error``. The framing
is still known, so traffic goes on; the packet's end flits are marked bad, so
the dies discard it.

Outbound flits
--------------

Each packet is sent to every addressed channel as a header flit, the data
flits and an end flit, in that order and with no other packet's flits between
them. Packets leave each channel in ingress order.

.. list-table::
   :header-rows: 1

   * - ``chN_tx_kind``
     - Flit
     - ``chN_tx_data``
   * - 0
     - header
     - the header beat, with bits [103:96] replaced by the readback tag (zero
       for other opcodes) and bits [127:104] by zero
   * - 1
     - data
     - the data beat unchanged
   * - 2
     - end, good
     - the trailer beat unchanged
   * - 3
     - end, bad
     - the trailer beat unchanged

A die acts on a packet only when its end flit is good.

The readback tag is an 8-bit count of readback headers issued since the core
reset, starting at 0 and wrapping.

A write moves one data beat a cycle to every addressed channel while each has
credit, that is 16 cycles a frame. Header and trailer beats are packet
overhead, one cycle each. When the channel has credit and nothing queued
ahead of it, a data beat's flit is valid at ``chN_tx_*`` at most 6 cycles
after the beat is accepted at ``ing_*``, counted in ``clk_core`` edges from
the one at which the beat is accepted to the first at which its flit is
valid. The block takes 4 on this path, where the flit bypasses the channel's
FIFO.

Outbound credits
----------------

Each channel counts the credits that its die has given. The count is 8 bits
wide and is 0 when ``chN_link_up`` rises. Each flit sent uses one credit, and a
flit is sent only when the count is not zero. A credit pulse and a flit in the
same cycle leave the count unchanged. A die must not give more than 255
credits beyond those used; the count saturates at 255 and extra pulses are
lost.

Each channel holds a FIFO of ``SKID_DEPTH`` flits ahead of its launch
register, 8 in the released grades. A channel whose die gives no credit
takes that many flits of a packet before the hub waits on it, and a packet
to that die then holds the ingress until credit comes or, from revision 1.4,
the die is disabled.

Link state and channel reset
----------------------------

``chN_link_up`` is low while the core domain is in reset and for 32
``clk_core`` cycles after the internal core reset ends. It then stays high
until the next core reset. While it is low:

* the block sends no flit and no credit on channel N, and ignores
  ``chN_rx_*`` and ``chN_tx_credit``,
* the die must drop the credits it holds for the block, abandon any readback
  and any partial packet, and send nothing.

After it rises, the die gives its buffer as credit pulses on ``chN_tx_credit``
and the block gives the 128 entries of that die's return store as 128 pulses
on ``chN_rx_credit``, one a cycle. A core reset alone therefore starts both
credit loops afresh.

Return flits and readback
-------------------------

A die that has received a readback header flit followed by a good end flit
returns, in order:

* one start flit, kind 0, with the header flit's tag in bits [7:0] and zero
  elsewhere,
* ``frame_count`` frames in ascending frame-address order, 16 flits each,
  kind 1 for the first 15 and kind 2 for the last.

.. list-table::
   :header-rows: 1

   * - ``chN_rx_kind``
     - Flit
   * - 0
     - start of a readback, tag in bits [7:0]
   * - 1
     - frame data
   * - 2
     - last data flit of a frame
   * - 3
     - reserved, never sent

Each return flit, of any kind, uses one return credit. The block keeps a
128-entry ring for each die and gives one credit back for each entry that the
merge unit reads out or discards. A flit that arrives at a full ring (the die
ignored its credits) is dropped and sets ``STATUS.store_overflow``.

Readback commands
-----------------

Readback commands wait in a four-entry queue. A slot is reserved when the
readback header flit is issued, and the command enters the queue when its good
end flit is issued. A bad end releases the slot. While all four slots are
taken, a readback header waits at the hub and holds back all traffic behind
it.

The merge unit serves the queue in order. For each command it sends one
output packet:

#. a header beat (below),
#. for each frame address from ``frame_addr`` to ``frame_addr +
   frame_count - 1`` in turn, that frame from every addressed die in channel
   order, 16 beats each, the return flits' payload unchanged,
#. one trailer beat, with ``rbo_last`` high.

Output header beat: [3:0] die mask, [5:4] = 1, [31:8] frame address, [47:32]
frame count, [55:48] tag, all other bits zero.

Output trailer beat: [31:0] ``crc`` of every earlier beat of the output packet
(header included), [32] aborted, all other bits zero.

Before it takes the first frame of a command from a die, the merge unit reads
that die's ring until it finds the start flit with the command's tag. Every
entry read on the way is discarded, credited, and sets ``STATUS.rx_error``.
In revision 1.4 this search runs ahead, while the command before is still
under way, as soon as that command has taken its last frame from the die or
if it does not name the die.

The command is aborted, and its packet ends at once with a trailer whose
aborted bit is set, when:

* a frame's kind 2 flit comes before its 16th flit, or its 16th flit is
  kind 1 (``STATUS.rx_error``); the flit is consumed,
* a start flit comes where frame data is expected, in a frame's 16th place
  too (``STATUS.rx_error``); the start flit stays in the ring for the next
  command,
* a kind 3 flit comes (``STATUS.rx_error``); it is consumed,
* the time-out below expires (``STATUS.rx_timeout``).

After an abort, the ring of each die that the aborted command addresses is
flushed in the background. In revision 1.4 a die from which the command had
already taken its last frame is left alone, since its ring holds only later
returns. Each die keeps a count of the start flits that its
flush must still pass. The abort adds one to the count of each addressed die
whose start flit for the aborted command the merge unit had not yet taken, and
nothing for a die whose start flit was taken. The flush discards and credits
the entries at the head of the ring. It stops at a start flit found while the
count is zero and leaves that flit in the ring. A start flit found while the
count is above zero is discarded and takes one from the count. The flush does
not set ``STATUS.rx_error``. The merge unit begins the search on a die only
after that die's flush has ended.

A die returns readbacks in the order of their good end flits, so the count is
exact and tags play no part in the flush. Frames of aborted commands that are
still on their way are removed, and the next command sees only its own frames.
For example, when two readbacks to die 1 time out before die 1 has answered
either, the count of die 1 is two. The flush then passes both returns and
stops at the start flit of the next readback to die 1. A die that never
answers a readback leaves its count one too high. Its next return is then
flushed as well, and each later readback to that die ends by time-out until a
core reset. The count holds up to 15. More than 15 readbacks to one die that
time out before it answers any of them are outside this specification and need
a core reset.

The time-out counts ``clk_core`` cycles in which the merge unit waits for an
entry from a die's ring while that ring is empty, ``rbo_valid`` is low, and
that channel has no outbound flit waiting (so the command's end flit has left
the block). Any entry taken for the command restarts the
count. When the count is at or above a nonzero ``RB_TIMEOUT`` the command is
aborted, so a write of a nonzero value at or below the count already reached
aborts the waiting command one cycle after the new value applies.
``RB_TIMEOUT`` = 0 turns the time-out off. Back-pressure on ``rbo_ready`` or
on a channel's outbound credits stops the count and never aborts a command.

Readback output
---------------

``rbo_valid`` with ``rbo_ready`` moves one beat. The block holds
``rbo_valid``, ``rbo_data`` and ``rbo_last`` while ``rbo_valid`` is high and
``rbo_ready`` is low. With ``rbo_ready`` held high and frames waiting in the
rings, the output moves one beat a cycle, 16 cycles a frame. In revision 1.4
header and trailer beats move at one a cycle too, and so does the step from
one command to the next: a command's header, its frames, its trailer and the
next command's header follow one another in consecutive cycles, for any
number of frames and dies and for a command cut to no die. For example, four
queued one-frame readbacks to one die whose returns wait in its ring leave
the block as 72 beats in 72 cycles. Release 1.2 and revision 1.3 lose six
cycles at each command boundary, so the same four take 92 cycles.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read as zero and
ignore writes. A read or write of an unlisted address ends with PSLVERR and
has no effect. Every transfer takes at least four ``clk_apb`` cycles, because
the registers live in the core domain.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43440001 (1.2), 0x43440002 (1.3), 0x43440003 (1.4)
     - block identifier and version
   * - 0x004
     - ``STATUS``
     - RW1C
     - 0
     - [0] ``header_error``, [1] ``trailer_error``, [2] ``rx_error``,
       [3] ``rx_timeout``, [4] ``store_overflow``
   * - 0x008
     - ``LINK``
     - RO
     - 0
     - [3:0] ``chN_link_up``
   * - 0x00C
     - ``RB_TIMEOUT``
     - RW
     - 0x010000
     - [23:0] readback time-out in ``clk_core`` cycles, 0 is off
   * - 0x010
     - ``CRC_RESULT``
     - RW1C on [3:0]
     - 0
     - [3:0] ``checked``: a CRC check ended for die N (sticky);
       [7:4] ``match``: the last check of die N matched
   * - 0x014
     - ``PACKETS``
     - RO
     - 0
     - [31:0] packets whose trailer was checked, good or bad, wrapping
   * - 0x018
     - ``DIE_ENABLE``
     - RW
     - 0x0000000F
     - [3:0] bit N enables channel N (revision 1.3, unlisted in 1.2);
       [29:26] ``cut_short``, bit 26 + N for channel N, read-only, 0 after a
       core reset (revision 1.4)
   * - 0x020 + 4N
     - ``CHN_FRAME``
     - RO
     - 0
     - [23:0] channel N's frame-address counter
   * - 0x030 + 4N
     - ``CHN_CRC``
     - RO
     - 0xFFFFFFFF
     - channel N's committed CRC
   * - 0x040 + 4N
     - ``CHN_CREDIT``
     - RO
     - 0
     - [7:0] outbound credits held, [23:16] entries in die N's return ring

Where a hardware event and a software write meet on one register in one
cycle, the hardware event wins: a sticky bit that is set and cleared in one
cycle stays set, and a count that is bumped while it is read gives the value
before the bump.

Die enable, revision 1.3
------------------------

``DIE_ENABLE`` names the channels that packets may use. Bit N enables channel
N, and bits [31:4] are reserved. A core reset sets it to 0x0000000F, and an
APB reset leaves it. Release 1.2 behaves as if it always held 0xF.

When a header is decoded, its die mask is ANDed with ``DIE_ENABLE``. The
result is the packet's die mask for every later step. It names the channels
that get the header, data and end flits and that the broadcast waits for, the
CRC domains that take the data and are checked, the bits of ``CRC_RESULT``
that a check sets, the rings that the readback command reads, the merge
order, and the die mask of the output header beat. The header flit's payload
is still the header beat as it came in, with only the readback tag and bits
[127:104] replaced, so its bits [3:0] keep the front end's mask. The header
check and the trailer CRC cover the beats as sent.

A header is good only if its mask after the cut is not zero. A header that
names only disabled channels, and every header while ``DIE_ENABLE`` is 0, is
therefore treated like a header with an empty mask. It issues nothing, takes
no readback tag and no queue slot, sets ``STATUS.header_error`` and holds the
ingress until software clears the error (section Packets at the ingress).

A header is decoded in the ``clk_core`` cycle after the rising edge at which
it is accepted at ``ing_*``, and it takes the value that ``DIE_ENABLE`` holds
in that cycle. A write to ``DIE_ENABLE`` takes effect at one ``clk_core``
rising edge, which lies after ``apb_psel`` rises and before ``apb_pready``
rises. So a header accepted at that edge or later is cut with the new value,
and a header accepted before it keeps the old one, even while it still waits
in the ingress, at the hub or for a readback queue slot. A packet under way
keeps its mask to its end flit, and a readback keeps it to the end of its
output packet. Software that needs a packet cut with a new value waits for
the end of the write before it sends the header.

A disabled channel otherwise works as before. Its link state, its credits in
both directions, its return ring and its flush all go on, and flits already
queued for it are still sent. A broadcast whose mask is cut to other channels
does not wait for the disabled channel, even when that die gives no credits.
Once the packets decoded before the write have left, the frame-address counter
and the CRC domain of a disabled channel keep their values, because no later
packet reaches them.

Die enable, revision 1.4
------------------------

Revision 1.4 keeps the register of revision 1.3 and changes where it acts.
The header check judges the die mask as it came in, as release 1.2 did, so a
header whose mask is zero is still a header error, and a header that names
only disabled dies is a good header. The hub cuts each beat as it issues it.
Where this section differs from the one of revision 1.3, this section holds.

A channel is usable while its ``DIE_ENABLE`` bit is set and its
``cut_short`` flag is clear. When a header issues at the hub, it goes to the
usable channels of its mask, and so do the packet's tag, queue slot and
framing. Each later beat of the packet goes to those of the header's
channels that are still usable. The broadcast waits only for the channels
that it sends the beat to, every per-channel effect follows the same set
(CRC domains, frame-address counters, ``CRC_RESULT``), and flits already in
a channel's FIFO are still sent as its credits allow.

A packet whose header is cut to no channel is a packet to no die. It keeps
its framing by its opcode and frame count, issues nothing and changes no CRC
domain, and its beats leave the hub at one a cycle. Its trailer is checked
as usual. A readback cut to no die still takes a readback tag and a queue
slot when its header issues, enters the queue on a good trailer and frees the
slot on a bad one. Its output packet is a header beat with die mask zero and
its tag, count and address, and then the trailer, with the aborted bit clear
and the CRC of the header beat alone.

A readback command enters the merge queue with the channels that took its
good end flit. While the merge waits for frames from a die whose ring is
empty and which is not usable, it ends the command at once, as a time-out
would: the trailer's aborted bit and ``STATUS.rx_timeout`` are set, and every
die of the command that has not answered yet gets a flush, whatever
``RB_TIMEOUT`` holds, 0 included.

A channel that took a packet's header and is not usable before the packet's
end flit issues has been cut short. It gets no further beat of that packet,
even if its bit is set again before the packet ends. Its ``cut_short`` flag
is set, and so is the flag of a die whose readback the merge ended as above.
While the flag is set the channel is not usable, whatever its enable bit
holds, because the die may hold a partial packet and its flush count may be
wrong. Only a core reset clears the flag. It also takes the links down and
up, so the die drops the partial packet, and it clears the flush counts.
A packet cut short does not end in the die's CRC domain the way a bad end
flit does. The committed value, which ``CHN_CRC`` shows, stays that of the
die's last good end flit, and the running value keeps the data beats of the
cut packet that the die took. Nothing reads the running value before the
core reset that the die needs, and that reset sets both values to
0xFFFFFFFF.

The hub issues with the new value from the cycle that begins at the second
``clk_core`` edge after the one at which the register takes the write, and
the merge unit acts on it a cycle later still. A beat accepted at an edge
issues, when the hub does not hold it, in the cycle that begins two edges
later, so the first beat to get the new value is the one accepted at the edge
at which the register takes the write. All of this lies between the
rising edges of ``apb_psel`` and ``apb_pready``. A beat that
issues before then is sent, with its CRC update, as usual. A ``cut_short``
flag is set two cycles after the beat that its die missed is at the hub.

The APB slave raises its request to the core at the first rising
``clk_apb`` edge at which ``apb_psel`` and ``apb_penable`` are both high. The
register takes the write at the fourth ``clk_core`` rising edge after that
one. Two edges bring the request through the synchronizer, the third captures
the command and the fourth loads the register, which holds the new value from
the cycle that this edge begins. If the synchronizer misses the request at
the first edge, the write lands a cycle later.

Since the merge unit sees a write a cycle after the hub, a bit set again
just as the merge unit comes to wait on that die's empty ring can reach the
hub first. When the register takes the write in the cycle before the merge
unit reaches the ring, in that cycle or in the one after, the merge unit
still ends the command as above and the die is cut short. The hub has then
taken the die back already and keeps it until the flag reaches it, for
three, two or one cycles. In those cycles the die gets every beat that
issues to it from the next header on, so at most three beats. A readback or
CRC check whose two beats both issue in them reaches the die whole and
counts as sent to it, and anything else stays a partial packet in the die.
Either way the die is usable again only after a core reset, which drops
what it holds.

The merge unit reaches a die's ring in the cycle after it takes the last beat
of the die before it in the frame. While ``rbo_ready`` is low, the output
register and the two stages behind it fill up, so the block holds up to two
beats of the command behind the one at ``rbo_data``, and the merge unit then
takes no more from the rings. It takes the next beat in the cycle that begins
at the first ``clk_core`` edge at which ``rbo_ready`` is high, and one in
every later cycle while ``rbo_ready`` stays high and the ring holds the
beats. For example, when the output holds a readback's header and the first
two beats of its first die's frame, the merge unit reaches the next die's
ring in the cycle that begins 14 edges after the first edge at which
``rbo_ready`` is high.

After a core reset ``DIE_ENABLE`` is 0xF, so a packet naming a die that gives
no credits can wait at the hub. The write that disables the die releases it.
Software writes ``DIE_ENABLE`` after every core reset, before it starts the
front end.

While ``scan_en`` is high, every flip-flop that revisions 1.3 and 1.4 take
from the spare cells loads its reset value at each ``clk_core`` edge, so every
capture starts from ``DIE_ENABLE`` = 0xF, no channel cut short and an empty
push set. This holds for the metal-only layouts, whose revision registers sit
on spares off the scan chains. In the 1.25 GHz layout built on every layer
from revision 1.4 (release 1.5) the same 33 registers are ordinary scan
flip-flops on the core chains. The shift loads them like any other register,
so a capture starts from what the pattern put there, and the term that
resets them while ``scan_en`` is high has no effect a tester can see.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome (revision 1.4)
   * - bit cleared while a header waits at the hub
     - the header goes to the other channels, and the cleared one is not
       cut short
   * - bit cleared and set again before the header issues
     - the header goes to that channel
   * - bit set again while a packet is under way whose header the channel
       did not get
     - the channel gets nothing of that packet, and is used from the next
       header on
   * - bit cleared, and perhaps set again, after the channel took the header
     - the channel is cut short and stays out until a core reset
   * - bit cleared between packets
     - the channel is not cut short and comes back when the bit is set
   * - end flit issued in the cycle before the write reaches the hub
     - the end flit is sent and the CRC domain commits
   * - bit set again within a cycle of the merge unit reaching that die's
       empty ring
     - the command is aborted and the channel is cut short and stays out
       until a core reset, after taking up to three beats from a header on

Per-die CRC domains
-------------------

Each channel keeps a running and a committed CRC, both 0xFFFFFFFF after a
core reset. The running value takes in every data beat sent to the die. A good
end flit copies running to committed, and a bad one copies committed back to
running. A packet cut short on the die copies neither way, so the running
value keeps its data beats until the next core reset (section Die enable,
revision 1.4). Header and trailer beats are not taken in.

A CRC-check packet with a good trailer compares, for each addressed die, the
committed value with ``expected_crc``, sets ``CRC_RESULT.checked[N]``, writes
the result to ``CRC_RESULT.match[N]``, and sets both values of that die back to
0xFFFFFFFF. A CRC-check packet with a bad trailer changes nothing but
``STATUS.trailer_error`` and ``PACKETS``. ``CHN_CRC`` and ``CRC_RESULT``
change when the hub issues the end flit, which may be before the flit leaves
the channel's FIFO.

The frame-address counter of channel N is loaded with ``frame_addr`` when a
write header flit is sent on it and counts up by one after every 16th data
flit.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer
in their own domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_core_n``
     - 40 ns (4 ``clk_apb`` periods)
     - the APB side must see every core reset, through its two-stage
       synchronizer, in every case
   * - ``rst_apb_n``
     - 40 ns (4 ``clk_apb`` periods)
     - clears the APB state and its synchronizers

From the first ``clk_core`` edge after ``rst_core_n`` falls until the internal
core reset ends, ``ing_ready``, ``rbo_valid``, every ``chN_tx_valid``,
``chN_rx_credit`` and ``chN_link_up`` are low. Both clocks must run during a
reset, because every flip-flop but the synchronizers resets synchronously. ``ing_ready``
and ``rbo_valid`` may rise in the first cycle after the internal core reset
ends. A core reset clears every register, the queue and the rings.

A core reset alone leaves the APB domain running. The APB slave samples
``rst_core_n`` at every rising ``clk_apb`` edge, and the outcome of a
transfer is fixed by the edges at which it is low. Count the rising edges,
and let P be the last one before ``apb_psel`` rises and E the one at which
the master takes ``apb_pready`` high. A transfer to a listed register ends
with PSLVERR and has no effect exactly when ``rst_core_n`` is low at one of
the edges P to E-3. Otherwise it ends OKAY, and a write then takes effect
until a core reset that begins after edge E-3 clears it. A read that ends
OKAY returns the value that the register held when the core served it, even
if such a reset changes the register before the read ends. As with any
asynchronous input, a change of ``rst_core_n`` within about 20 ps of an edge
may count at that edge or not. The 40 ns minimum lets the slave lower a
request that it raised before it saw the reset while the core is still in
reset, so the core acts only on requests raised after its reset has ended.

For example, a core reset that first falls in the last two cycles of a
write lets the write end OKAY, and the reset then clears the register that
the write has just set. A read of ``DIE_ENABLE`` in the same place ends OKAY
with the value written before, not the 0xF that the reset loads.

An APB reset alone does not disturb traffic or any register, because every
register lives in the core domain. A transfer cut by an APB reset, with
``apb_psel`` and ``apb_penable`` held high through it, is served once the
reset ends, and so is a transfer whose setup phase came while the APB side
was still in reset. A write cut by the reset may so take effect twice. The
window of such a transfer begins at the third rising edge after
``rst_apb_n`` rises, where the slave first samples ``rst_core_n`` again, and
ends at E-3 as above.

Release 1.2 and revision 1.3 take the core reset into the APB slave through
a synchronizer that asserts asynchronously. There a transfer that overlaps a
core reset in any cycle, from its setup phase to its end, ends with PSLVERR.
A core reset that falls within a few picoseconds of the edge at which the
slave raises its request, or of one at which it waits for the acknowledge,
can leave the request high through the reset, and every later transfer then
waits for ``apb_pready`` until an APB reset.

Compact derivative
------------------

The compact derivative is a smaller die of the 1.1 GHz grade, first
released as 1.6 and, with revision 1.4's mends, in releases 1.7 and 1.8, on a die of
151.20 x 75.60 um with the pins on the same edges and in the same order as
the released grades. It carries revision 1.4's function with
``SKID_DEPTH`` 4, set as the default of ``cdist``. ``ID`` reads 0x43440003, and the ports, registers, packets,
flits, credits, throughput and latency are those of revision 1.4. The one
difference that a user sees is the buffering. A channel whose die holds its
credits takes 4 flits into its FIFO before the hub waits on it, not 8. For
example, while die 2 gives no credit, a broadcast of two-flit packets to dies
0 to 2 leaves two packets in die 2's FIFO before the hub waits, where the
released grades leave four.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - credit pulse and flit sent in one cycle on one channel
     - the count is unchanged
   * - software clears a sticky bit as hardware sets it
     - the bit stays set
   * - a store write and a merge read of one ring entry
     - cannot meet: an entry is read only in a cycle after the one in which
       it was written, and written only after it was read and credited
   * - a readback header while all four queue slots are taken
     - the header waits at the hub, and every later beat waits behind it
   * - a readback header and a queued command's end in one cycle
     - the freed slot can be taken in the next cycle
   * - two dies' frames for one frame address
     - channel order, whatever order they arrived in
   * - frames of one die arrive before another's
     - the merge order is unchanged; early frames wait in their ring
   * - APB write to ``RB_TIMEOUT`` while a command waits
     - the new value applies from the next cycle, and a nonzero value at or
       below the count already reached aborts the command one cycle after
       that
   * - header accepted at the edge at which a ``DIE_ENABLE`` write takes
       effect (revision 1.3)
     - the header is cut with the new value
   * - ``DIE_ENABLE`` written while a packet is under way or its header
       waits at the hub (revision 1.3)
     - the packet keeps the mask it was decoded with
