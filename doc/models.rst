Protocol models
===============

Two Murphi models check the protocols of the block.
``model/readback.m`` follows the readback messages from the hub through the
dies and the return store to the readback output. ``model/issue_pipe.m``
follows the broadcast issue pipeline of the write path cycle by cycle. Both
are checked with rumur (Debian package ``rumur``) by ``make model``, which
runs outside CI and installs nothing. Each model checks in under five minutes
on four threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time
     - Result
   * - ``model/readback.m``
     - 5,968,771
     - 107 s
     - no error, no deadlock, liveness holds
   * - ``model/issue_pipe.m``
     - 146,181
     - 73 s
     - no error, no deadlock, liveness holds

Most of the run time goes into the liveness proof. Exploring the states
alone takes 33 s and 15 s.

Readback model
--------------

The model holds the readback part of the hub, an outbound path per channel,
two dies, the receive register and ring of each die, the merge unit with its
start-flit search, its aborts and the background flush, and the link state.
Messages are taken one at a time in any order, so every interleaving of the
units is covered. A message that its receiver does not expect in its state
(an end flit without a header, a write to a full ring, a credit beyond the
ring size) is an error.

Sizes are cut to the smallest at which requests collide.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - dies
     - 4
     - 2
   * - queue slots
     - 4
     - 1, so a second readback header waits for a slot
   * - command records
     - not limited
     - 2, reused once nothing of a command is left
   * - readback tag
     - 8 bits
     - 2 values, so the tag wraps
   * - frames a command
     - up to 65,535
     - 1 or 2
   * - flits a frame
     - 16
     - 2
   * - ring entries a die
     - 128
     - 2, less than one start flit and frame
   * - outbound path
     - skid FIFO and launch register
     - one flit
   * - core resets
     - any number
     - at most one a run

The readback packet's end flit is good or bad at random, and the time-out is
an event that may fire whenever its count runs, that is, while the merge unit
waits on an empty ring, the output register is empty and the channel has no
outbound flit waiting. One start state has the time-out switched off, so a
readback that nothing will ever complete shows up as a deadlock there.
A die may send one frame a flit short or a flit long once in a run.

The model checks:

* ownership: a ring entry is written only into a free place of a credited
  ring, and read only after it is written, and return credits held by the
  die, in the receive register and in the ring always add up to the ring
  size while the link is up,
* data: every beat sent to the output belongs to the command being output
  and to the frame and die that the sequencer expects, in frame-address and
  channel order,
* order: the queue holds committed commands in issue order, and the merge
  unit serves its head,
* no loss: the flush never discards an entry of a reserved or queued
  command, and the start-flit search never discards anything,
* deadlock freedom, with rumur's default deadlock check, and a liveness
  property that from every state the queue, the merge unit and all rings
  can drain.

The search never discarding an entry is stronger than the specification asks.
It holds because the dies of the model never break the return order, so with
a correct flush every entry that an aborted command leaves behind is removed
before the next command looks at the ring.

Decisions
~~~~~~~~~

The flush ends by counting start flits, not by comparing tags. Each die keeps
the number of start flits that its flush must still pass. An abort adds one
for every addressed die whose start flit the merge unit has not yet taken,
and turns the flush on for every addressed die. The flush discards and
credits the ring head unless it is a start flit with the count at zero, and a
start flit that it discards takes one from the count. Because a die returns
readbacks in the order of their good end flits, the entries of a ring always
belong to commands in queue order, so the count is exact. The model reaches a
count of two, when a second command times out on a die that has not yet
answered the first.

The start-flit search of a die waits until the flush of that die has ended.
Otherwise the search, and not the flush, would find the leftovers of an
aborted command and flag them as ``STATUS.rx_error``.

A queue slot is freed when the merge unit sends the command's trailer,
good or aborted.

Each die returns readbacks in the order of their good end flits, with one
start flit each. It holds one more readback packet while it returns another,
and takes no outbound flit while that place is taken. This is the die
behaviour that the specification expects, written down as the model uses it.

The link rises only after every die has seen it low and every receive
register is empty. In the design this means that the 32 cycles of
``chN_link_up`` low after a core reset must cover the die's reaction and the
link latency in both directions.

The time-out counts while the awaited start flit sits in the channel's
receive register, because only the ring is looked at. With the counting flush
this does no harm, and the model keeps that behaviour.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

Write and CRC-check packets, packet CRCs and the output CRC, the APB side
and the cycle timing of the merge unit are not modelled. Dies 2 and 3, a
second queue slot and more than two live commands are cut for run time. The
store advertises the whole ring in one step when a die sees the link rise,
where the design sends 128 pulses one a cycle. The die faults are limited to
one frame a flit short or long. A die that sends a kind 3 flit, drops a frame
or never answers a readback is not modelled. With the counting flush, a die
that skips a whole readback shifts the count, and every later readback to it
ends by time-out until a core reset.

Issue pipeline model
--------------------

The model takes one rule firing for each ``clk_core`` cycle. Its state is the
broadcast register, the registered space flag of each channel, the beat in
flight from the hub to each channel, the skid FIFO of each channel at
``SKID_DEPTH`` = 2, the launch register at the pins, the outbound credit
count, and a die with a two-entry buffer. The inputs of a cycle are a new
beat with a random die mask, whether a readback queue slot is free, and per
die a credit pulse and a buffer entry freed.

The pipeline has only the stalls and the bypass that the plan states. A beat
in the broadcast register is issued when every addressed channel's space
flag is set, and a readback header also waits for a queue slot. The beat in
flight is written into the FIFO in the next cycle, or goes straight into the
launch register when the FIFO is empty and the count is not zero. The launch
register is loaded only when the count is not zero, and the count goes down
at the load.

The space flag of a channel is registered as::

   space = fifo_entries_next + beat_issued_this_cycle <= SKID_DEPTH - 1

so it counts the beat in flight. With the FIFO empty and credits present the
beat in flight bypasses the FIFO, and the flag stays set, so a beat goes out
every cycle.

The model checks that the FIFO never overflows or reads empty, that each die
receives its beats exactly once and in issue order (beats carry a sequence
number per channel), that the credit count never goes below zero or above the
die's buffer, and that credits are conserved between the count, the launch
register and the die. In a second start state credits are plentiful (the
die frees an entry and returns its credit in the cycle the flit arrives), and
the invariant that no beat ever waits in the broadcast register there shows
that one beat a cycle is sustained. Liveness holds: every issued beat can
reach its die.

The same model at ``SKID_DEPTH`` = 3 passes as well, and at ``SKID_DEPTH`` =
1 it fails the throughput invariant because the flag then allows a beat only
every other cycle. Two entries are the smallest depth that keeps one beat a
cycle.

The model leaves out the data path, the per-die CRC domains, the
frame-address counter, channels 2 and 3, and the link state, and its credit
counter is two entries deep instead of 8 bits.

Findings
--------

The issue pipeline as planned passed at once. The readback model found two
faults in the specification's flush rule, which ended the flush at the first
start flit whose tag differs from the aborted command's. A flush that passes
a window of aborted tags, widened by each further abort on the die, removes
the second fault but not the first, and fails the model in the same way. Any
rule that compares tags fails the first fault, because the tag of a later
readback can equal the aborted one. The rule in Decisions above replaces it,
and the interface specification states it in its section Readback commands.

.. list-table::
   :header-rows: 1

   * - Finding
     - Trace
     - Effect
   * - the flush eats a readback whose tag wrapped onto the aborted one
     - readback A to die 0 is aborted after every entry of die 0 was taken,
       so die 0's flush waits on an empty ring; the tag wraps; readback C to
       die 0 gets A's tag and the flush discards C's start flit
     - C never completes with the time-out off, and is aborted with
       ``rx_timeout`` otherwise, though die 0 answered correctly
   * - a second abort replaces the first flush
     - readback A to die 0 times out while its start flit is in the receive
       register; readback B to die 0 times out while it waits for the
       flush; the flush now waits for a tag other than B's and stops at A's
       start flit
     - A's entries stay in the ring, so the next search flags
       ``rx_error``, and with a wrapped tag takes A's frames as its own

Broken variants
---------------

Each model is shown to fail on a deliberately broken variant. The variants
are kept in ``tests/cases/`` and every one of them must fail. ``make model``
checks that each fails with the error listed.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Must fail with
   * - ``readback_flush_by_tag.m``
     - flush ended at the first start flit with another tag
     - flush discards a live command's entry
   * - ``readback_flush_by_tag_window.m``
     - flush passes a window of aborted tags
     - flush discards a live command's entry
   * - ``readback_no_flush.m``
     - no background flush
     - search discards an entry
   * - ``readback_keep_credits.m``
     - a die keeps its return credits over a link drop
     - invariant "return credits conserved"
   * - ``issue_pipe_flag_ignores_flight.m``
     - space flag ignores the beat in flight
     - skid FIFO overflow
   * - ``issue_pipe_flag_spare_entry.m``
     - space flag keeps a spare FIFO entry
     - invariant "one beat a cycle while credits are plentiful"
   * - ``issue_pipe_bypass_busy_fifo.m``
     - the beat in flight bypasses a FIFO that holds beats
     - flit lost, repeated or out of order

Testbench cases
---------------

The two counterexamples and three more hazards that the models check are
also cases in runs of the top-level testbench (Baku-CDIST verification,
section Runs). The bench checks every flit, credit and output beat in these
cases as in any other, so the table gives only the stimulus and what each
case adds.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Case
     - Run
     - Stimulus and expected result
   * - tag wrap after an abort
     - ``rx_faults``
     - Readback A of one frame to die 0, whose die model marks flit 15 of the
       frame as the last one, so A ends aborted with ``rx_error`` after every
       entry of die 0 was taken. Then 255 readbacks to die 1 with a bad
       trailer CRC, which move the tag on without any return, and readback C
       to die 0, which gets A's tag and a correct return. The case runs first
       with ``RB_TIMEOUT`` at its reset value and then at 0. In both, C must
       come out complete with a good trailer within 4,000 cycles, and
       ``STATUS`` must read ``trailer_error`` and ``rx_error`` with
       ``rx_timeout`` clear. The earlier merge unit, whose flush passed a
       window of aborted tags, fails both, because its flush discards C's
       start flit and frames.
   * - two time-outs before a die answers
     - ``rx_faults``
     - With ``RB_TIMEOUT`` at 100, two readbacks of one frame to one die,
       which answers each 200 to 215 cycles late, so that the first answer
       arrives around the second time-out. A third readback to that die is
       answered at once. Both first readbacks must end aborted, the third
       complete, ``rx_error`` must stay clear, and the register check after
       the sweep must read 0 ring entries in every ``CHN_CREDIT``. Each die
       is swept in turn.
   * - time-out as the start flit arrives
     - ``rx_faults``
     - With ``RB_TIMEOUT`` at 8, a readback of two frames to die 1, which
       answers after a delay swept from 0 to 15 cycles, each followed by a
       readback to die 1 answered at once. The first may end complete
       or aborted with ``rx_timeout`` (the bench fails if the sweep gives
       only one outcome), the second must be complete, and ``rx_error`` must
       stay clear. A second sweep lets die 0 time out on a readback to dies
       0 and 1 while die 1's start flit is taken before, in or after the
       abort cycle, and the next readback to both dies must be complete.
   * - link drop with return credits held
     - ``core_reset``
     - A core reset of minimum length while dies 1 and 2 return a readback
       of eight frames and die 2 still holds unused return credits, and a
       core reset of 45 ns while die 3 returns queued readbacks with the
       output held. The
       die models drop their credits while the link is low. After the link
       rises, readbacks of eight frames from the same dies wrap their rings.
       ``STATUS.store_overflow`` must stay clear, no die may hold more than
       128 return credits, and every frame must come out once.
   * - skid FIFO fill and release
     - ``stall``
     - A broadcast write of six frames while die 2, with an eight-entry
       buffer, withholds its credits until the broadcast stalls and
       ``ing_ready`` has been low for most of 600 cycles. The die then
       returns one credit a cycle, some in the same cycles as flits. Every
       flit must reach each die once and in order, die 2 must never receive
       a flit without a credit, and from the first flit after the release
       to the end of the write die 2 must see a flit in every cycle.

Revision 1.4
------------

Revision 1.4 gates the hub with ``DIE_ENABLE`` and lets software take a
faulty die out of use. Its models are the two models above, extended into
``model/readback_rev14.m`` and ``model/issue_pipe_rev14.m`` of the revision's
patched copy, so that the released models stay as they are. ``make
model-rev14`` checks them from the revision's sources, which ``make
rev14-src`` makes (``MODEL_REV14_SRC`` may point at another copy).
The target then checks that every broken variant listed below fails.

The models predate the mends of release 1.7 and were not brought up to them.
``readback_rev14.m`` still begins a die's start-flit search only once its
command is open, where the merge unit now searches ahead, and still flushes
every die of an aborted command, where a die whose frames were all taken is
now left alone. The APB slave is not modelled. ``make model-rev14`` was not
run on the mended sources.

What the models add
~~~~~~~~~~~~~~~~~~~

Both models now hold the four enable bits, the ``cut_short`` flags and the
hub's ``sent`` bits, the per-channel record of which channels took the
header of the packet under way. Software may set or clear any enable bit
between any two steps, so a bit can be cleared and set again inside a
packet, before its header or between packets. A header goes to the usable
channels of its mask, every later beat to the channels that took the header
and are still usable, and a beat waits only for the channels it is pushed
to. A channel that took the header and is found not usable is cut short and
stays out until a core reset.

The issue pipeline model now carries packets of a header, any number of data
beats and an end beat, and its dies check that every data or end flit
follows a header. A ghost record per channel checks that no beat goes to a
channel that lacks the header or was out of use during the packet, and that
a good end commits the CRC domain of a channel only when the channel took
every beat of the packet. Die 1 may give no credits at all.

The readback model now reserves a queue slot for every readback header,
also one pushed to no die, queues the command with the channels that took
its good end flit, and frees the slot on a bad end. A command with no die
gives its header and then its trailer. The merge unit aborts as a time-out
does when the die it waits on has an empty ring and is not usable, whether
the time-out is on or off, and cuts that die short. One die may give no
credits (it takes no outbound flit) or never answer (it takes its flits and
drops every readback).

The models check, in addition to the checks above:

* no die takes a data or end flit of a packet whose header it did not get,
  and no beat goes to a channel after it was out of use during the packet,
* a CRC domain commits only packets that its die received whole,
* a queued command names only dies that took its good end flit,
* every readback under way holds exactly one queue slot, and the queue is
  entered only with a slot,
* once every faulty die is out of use and software stops writing, the hub
  and the merge unit drain.

Rumur's liveness proof did not finish on the extended issue pipeline model
within five minutes, so the last check is made in two other ways. In the issue pipeline model a rule fires in
every state in which the die without credits is out of use. It runs the
cycles in which the ingress ends its packet and offers nothing more and the
other die drains at once, and asserts that the hub and that die's channel are
then empty. In the readback model software may settle once the faulty die
is out of use. It then writes no more, resets nothing and starts no readback,
and may resume only after the hub, the queue and the merge unit are empty,
so that any state in which nothing moves before that is reported as a
deadlock.

Sizes
~~~~~

The models are cut further than the release models to keep each check well
under the five minutes of the target.

.. list-table::
   :header-rows: 1

   * - Item
     - Release model
     - Revision 1.4 model
   * - readback: frames a command
     - 1 or 2
     - 1
   * - readback: frame length faults
     - one a run
     - none
   * - readback: faulty dies
     - none
     - at most one, of either kind
   * - issue pipeline: sequence numbers
     - 4 values
     - 2 values, with the flit kind carried as well
   * - issue pipeline: readback queue slot
     - free or not in every cycle
     - left out, the readback model checks it

A one-off run of the readback model with two queue slots passed as well,
with 39,558,792 states in 267 s, too close to the limit for the target.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time
     - Result
   * - ``readback.m``
     - 10,920,728
     - 58 s
     - no error, no deadlock
   * - ``issue_pipe.m``
     - 3,600,340
     - 89 s
     - no error, hub drains

These are the model-rev14 run of 26 December 2026, on four threads. Each
broken variant below fails within a second.

Broken variants
~~~~~~~~~~~~~~~

Each variant follows a reading of the revision's rules that the models
showed to be wrong.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Must fail with
   * - ``issue_pipe_rev14_enable_gate.m``
     - every beat goes to the channels of the packet's mask enabled in its
       cycle, with no ``sent`` bits and no cut
     - beat pushed to a channel that lacks the header
   * - ``issue_pipe_rev14_cut_not_kept.m``
     - a channel is usable whenever its bit is set
     - beat pushed to a channel that lacks the header or was out of use
   * - ``issue_pipe_rev14_late_cut.m``
     - ``cut_short`` is set in the cycle after the packet's next beat
     - beat pushed to a channel that lacks the header or was out of use
   * - ``issue_pipe_rev14_commit_header.m``
     - a good end commits the CRC domain of every channel that took the header
     - CRC domain commits a packet the die did not receive completely
   * - ``issue_pipe_rev14_wait_mask.m``
     - a beat waits for every channel of its mask
     - hub stuck with every die without credits disabled
   * - ``readback_rev14_decode_mask.m``
     - the queued command keeps the channels its header went to
     - invariant "a queued command names only dies that took its end flit"
   * - ``readback_rev14_abort_needs_timeout.m``
     - the abort on a die out of use needs the time-out on
     - deadlock
   * - ``readback_rev14_empty_no_slot.m``
     - a readback pushed to no die takes no queue slot
     - invariant "every readback under way holds one queue slot"

Findings
~~~~~~~~

The rules as built passed. Two points in them need care.

The rules let ``cut_short[N]`` be set as late as the cycle after the
packet's next beat is at the hub. That is too late. If channel N's bit is
cleared while a data beat issues and set again in the next cycle, the next
beat is pushed to N before the flag is set, so die N misses a beat, and
if that beat is the end, N's CRC domain commits the packet without it
(``issue_pipe_rev14_late_cut.m``). The flag has to take effect for the
first beat after a cycle in which N was not usable, which is what the
models do.

The merge unit's abort on a die out of use cuts that die short even when it
was disabled between packets, where the hub does not cut it. Clearing a bit
for a moment while a queued readback waits on that die's empty ring aborts
the readback and keeps a healthy die out until a core reset.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The models leave out ``scan_en``, the register read path of ``cut_short``,
the readback tag count at the broadcast register, bad end beats in the issue
pipeline, and channels 2 and 3. The abort on a die out of use happens in the
step in which the condition holds, where the design aborts one cycle later.
The flush count of a faulty die stays at one, because that die never
returns anything to flush. A die that gives only some credits, or answers
only some readbacks, is not modelled, and neither are two faulty dies at
once.
