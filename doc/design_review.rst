Baku-CDIST design review
========================

Before design work the plan was worked through with concrete cases: area and
pin counts against the floorplan, budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Each fault that could be
shown with a failing case is listed below with its fix, or the reason for none,
and the run that covers it. R11 to R13 came later, from the readback and
framing rules, and were handled the same way. R14 to R22 came from a review
of revision 1.3's die-enable rules and of the first draft of their fixes,
and are fixed by revision 1.4 as a metal-only change (interface
specification, section Die enable, revision 1.4). R23 to R27 came from a
review of revision 1.4 as made, and R28 to R32 from a review of the plan to
build the faster grade again on every layer from revision 1.4. R33 to R39
came from two reviews of the plan for the compact derivative, R40 to R44
from a review of release 1.5 as made, R45 to R50 from a review of the
derivative's first pass as made, R51 to R54 from a review of release 1.6
as made, and R55 from release 1.7's rule for a core reset late in a
transfer. Their runs are those of revision 1.4's
bench, on its RTL and on the routed netlist of each grade, the derivative's
bench at depth 4, or the layout runs named.
High severity means wrong data
under a good CRC, lost data or stopped traffic. Medium means a wrong result
that software can see, or a limit that is missed or not enforced.

Bench runs are named by the testbench's ``+test`` argument. The Status column
gives the runs that passed on the current RTL, or the record that holds the
result.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 23 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Die 1 is idle and the block holds 32 of its credits. A core reset
       alone clears the counter to zero, and die 1, which was not reset,
       sends no more, so every write to die 1 stalls and ``ing_ready`` stays
       low. On the return side die 2 still holds 78 unused store credits,
       gets 128 more after the reset, and overwrites beats not yet read,
       which then leave under a good output CRC.
     - high
     - New output ``chN_link_up``, low during a core reset and for 32 cycles
       after. While it is low the die drops its credits, any readback and any
       partial packet, and the block ignores ``chN_rx_*`` and
       ``chN_tx_credit``. Both credit loops start afresh when it rises.
     - ``core_reset`` (a core reset alone in mid-write and in mid-readback,
       the die models following the link rule, then full traffic and checked
       readbacks), and the end of ``rx_faults``.
     - passes (``core_reset``, ``rx_faults``)
   * - R2
     - A readback to die 1 with a bad trailer CRC enters the merge queue at
       its header. Die 1 discards it and returns nothing, the merge unit
       waits for ever, three more readbacks fill the queue and the hub stops
       all traffic. A die that returns 17 flits for one frame shifts every
       later readback by a beat under a good output CRC.
     - high
     - A queue slot is reserved at the header and the command is queued only
       on its good end flit, and a bad end frees the slot. The last flit of a
       frame is marked by its kind. An unexpected flit, a frame of the wrong
       length or the programmed time-out ends the output packet with an
       aborted trailer and drops the command, and every flit is still
       credited.
     - ``crc`` (readbacks with a bad trailer, then good traffic) and
       ``rx_faults`` (a die that returns 15 or 17 flits for a frame, and a
       die that returns nothing).
     - passes (``crc``, ``rx_faults``)
   * - R3
     - A one-frame write whose frame count takes a bit flip (0x0001 to
       0x2001) makes the framer forward the next 131,088 beats to die 1 as
       data, later packets included, and a data beat is later decoded as a
       header. Nothing reports the error.
     - high
     - A 32-bit header check in the header beat. A header that fails it, or
       has the reserved opcode, an empty die mask or a zero frame count,
       issues nothing, sets ``STATUS.header_error`` and holds ``ing_ready``
       low until software clears the error.
     - ``header``, with each kind of bad header, expecting nothing issued,
       ``ing_ready`` low, and traffic again after the clear.
     - passes (``header``)
   * - R4
     - With every port registered at its pin, the output register sees the
       previous cycle's ``rbo_ready``. It then loses or repeats a beat, or
       moves a beat every other cycle, 32 cycles a frame against 16.
     - high
     - ``rbo_ready`` alone drives logic directly, the hold enables of the
       output register and its skid entry. That path has 517 ps after the
       365 ps input delay.
     - ``workload``, ``readback_cycles_per_frame`` at 16 with ``rbo_ready``
       high. ``stall`` and ``random`` with random ``rbo_ready``, every beat
       exactly once. Placed timing of the ``rbo_ready`` path.
     - passes (``workload``, ``stall``, ``random``, and the sign-off slack
       check on the first routed layout)
   * - R5
     - A header and trailer around each frame address cost 18 cycles a frame
       for one die. Any figure taken over whole packets is 16 + 2/F cycles a
       frame for F frames, 18 for one frame, against the limit of 16.
     - high
     - One header and one trailer per readback packet. Both throughput
       figures are taken over the data phase of a long packet in steady
       state, and the packet overhead is reported apart.
     - ``workload``, figures ``write_cycles_per_frame`` (at most 16),
       ``readback_cycles_per_frame`` (at most 16) and
       ``ingress_to_flit_cycles`` (at most 6).
     - passes (``workload``, figures 16, 16 and 4)
   * - R6
     - Good packet P1 is followed by P2, which is corrupted and discarded by
       die 2, and P2 is sent again. The domain has taken in P1, the bad P2
       and P2, so a CRC check that expects P1 and P2 reports a mismatch for a
       die whose contents are right. A CRC-check packet with a bad trailer
       would also clear the domain.
     - medium
     - A running and a committed value per die, committed on a good end
       flit and restored on a bad one. Compare and clear happen only on the
       good trailer of a CRC-check packet.
     - ``crc``, with write, corrupted write, resend and CRC check, expecting
       a match, and a CRC check whose trailer is bad, expecting no change
       but ``STATUS.trailer_error`` and ``PACKETS``.
     - passes (``crc``)
   * - R7
     - The core completes an APB write and raises its acknowledge 0.5 ns
       before ``rst_core_n`` falls. The APB synchronizer catches the 0.9 ns
       acknowledge about 9 % of the time, so the transfer ends OKAY with the
       register already reset, or with PSLVERR, or is performed twice after
       a short reset.
     - medium
     - A transfer that overlaps a core reset in any cycle ends with PSLVERR
       and has no effect. The core acts only on requests raised after its
       reset ends. The minimum core reset is 40 ns, four APB periods.
     - ``apb_reset``, with APB reads and writes started in each cycle around
       a core reset of minimum length, expecting PSLVERR and no register
       change for every overlapping transfer and OKAY for the first one
       after. ``core_reset`` for an access in the first cycle after.
     - passes (``apb_reset``, ``core_reset``)
   * - R8
     - The kit's Verilog for ``fakeregfile_128x64`` has one clock and one
       address against the Liberty's two clocks and two ports, and ORs each
       write into the old word. Once a ring wraps, in a readback of nine
       frames, the ninth frame reads back ORed with the first.
     - medium
     - The RAM wrapper comes with our own model of the macro, with the
       Liberty's pins and plain writes, used in RTL and netlist simulation.
       The kit's file is never compiled.
     - ``rb_long`` (nine frames wrap a ring), on RTL and on the netlist.
     - passes (``rb_long``, and gate simulation on the first routed layout)
   * - R9
     - One ``ICGx1`` driving two macro clock pins (2 x 25 fF) gives about
       200 ps of transition at typical, and a net with two sinks gets no
       tree. The clock-pin slew limit is 60 ps.
     - medium
     - One clock gate per macro clock pin, sixteen in all, each beside its
       pin and sized for 60 ps.
     - The sign-off clock check on the routed layout, which holds the
       clock-pin slew to 60 ps at the typical corner, and ``make clock-slew``
       at every pin and corner (R54).
     - passes (sign-off clock check on the first routed layout, 27.5 ps at the
       typical corner; every tree pin within 60 ps at SS in releases 1.7 and 1.8)
   * - R10
     - The specification's cell limit of 100,000 lets synthesis hold up to
       150,000 logic cells, three times the first estimate of 50,000, before the
       size check fails.
     - medium
     - None. The limit is twice the estimate because synthesis settings
       alone can move the count by half. The count itself is held by setting
       ``SKID_DEPTH`` at the first synthesis and is reported against the
       estimate.
     - The run record First synthesis and the skid depth, instance count
       against the estimate.
     - recorded (first synthesis, 27,330 cells at ``SKID_DEPTH`` 8 against the
       first estimate of 50,000; the frozen RTL measures 27,134 synthesized
       cells and 37,631 logic instances after layout, run f5, which is the
       planned size)
   * - R11
     - A readback from die 1 is aborted (a frame of 17 flits) while the rest
       of its frames are still on their way. The next readback from die 1
       takes those frames as its own and sends them under a good output CRC.
     - high
     - Each die sends a start flit carrying the readback tag ahead of its
       frames. The merge unit reads a die's ring until it finds the start
       flit with the command's tag. After an abort it flushes the ring in
       the background and counts the start flits that the flush must pass,
       one for each aborted command whose start flit it had not taken from
       that die. The search on a die waits until its flush has ended. A
       flush that ended at a start flit with another tag failed in the
       readback protocol model after a tag wrap and after a second time-out
       on one die, and the counting flush passes the model (interface
       specification, section Readback commands).
     - ``rx_faults`` (each abort is followed by a readback from the same die
       while the aborted frames still arrive, expecting only its own frames)
       and the readback protocol model. ``rx_faults`` also holds the model's
       tag wrap after an abort and two time-outs before a die answers.
     - passes (``rx_faults``)
   * - R12
     - The readback time-out aborts a healthy command when ``rbo_ready`` is
       held low, since the ring fills and the die stops for lack of credits,
       or when the command's end flit waits in its channel for outbound
       credits and the die has not yet seen the command.
     - medium
     - The timer runs only while the merge unit waits on an empty ring with
       ``rbo_valid`` low and the channel's outbound path empty.
       Back-pressure stops it.
     - ``rb_long`` (output held far longer than a short time-out, no
       abort, and a readback whose end flit waits in its channel for
       outbound credits for ten time-outs), ``rx_faults`` (a silent die still
       times out) and the readback protocol model.
     - passes (``rb_long``, ``rx_faults``)
   * - R13
     - After a bad header ``ing_ready`` is low from the second cycle after
       the one in which the header is accepted, and the beat accepted
       meanwhile stays in the ingress. After the clear it is decoded as a
       header, which breaks the framing again.
     - high
     - Every beat accepted from the bad header on is discarded, and the
       first beat accepted after the clear takes effect is decoded as a
       header.
     - ``header`` (beats after a bad header that look like good headers,
       and a bad header inside back-to-back traffic, then the clear and good
       packets, expecting them issued and no second header error).
     - passes (``header``)
   * - R14
     - ``DIE_ENABLE`` = 0xB, a CRC check to die 2 alone, then a write to dies
       0 and 1. The cut mask of the check is zero, so its header is taken as
       bad, the framing is dropped and the write behind it is lost.
     - high
     - The header check judges the mask as it came in. A good header cut to
       no die is framed as usual, issues no flit and changes no CRC domain.
     - ``header`` (the check to die 2 alone, then the write arriving; a
       write and a readback cut to no die)
     - passes (``header``)
   * - R15
     - Die 3 gives no credits and ``DIE_ENABLE`` = 0x7. After a core reset
       the register is 0xF, a broadcast accepted at once fills channel 3 and
       holds the hub, and a later write can't release it.
     - high
     - The cut acts at the hub's issue decision, so the write that disables
       die 3 releases the waiting packet to the other dies.
     - ``core_reset +seed=3`` (two rounds of the case)
     - passes (``core_reset``)
   * - R16
     - Die 2 stops giving credits. A readback to 0x6 decoded before the
       disabling write waits in channel 2 for ever, the time-out never runs,
       and the readbacks behind it stop all traffic.
     - high
     - The hub stops waiting for a channel from the cycle its bit is
       cleared, and the merge aborts a command that waits on a disabled
       die's empty ring.
     - ``stall +seed=2`` (a readback and a broadcast write held and
       released by the write, and the cycle in which the hub stops waiting
       for a cleared die, against the cycle in which it cuts that die from
       a stream)
     - passes (``stall``)
   * - R17
     - The four ``DIE_ENABLE`` flip-flops clock on every shift edge and their
       write decode reads scanned flops, so random fill writes the register
       in about one pattern load in four.
     - medium
     - While ``scan_en`` is high every spare flip-flop of revisions 1.3 and
       1.4 loads its reset value at each edge.
     - ``make scan-decode`` (the decode lined up in the last shift cycles of
       every load; revision 1.3's layout fails it)
     - passes (``make scan-decode``, both grades)
   * - R18
     - A bit cleared and set again while a packet streams gives the die data
       and a good end flit without a header, and its CRC domain commits.
     - high
     - A channel cut from a packet stays cut to the packet's end, and is cut
       short, whatever its bit does meanwhile.
     - ``broadcast +seed=1`` (bits cleared and set again at four points of a
       64-frame write)
     - passes (``broadcast``)
   * - R19
     - A readback to dies 1 and 2 enters the queue with 0x6 after die 1 was
       disabled, so the merge waits on die 1 until the time-out and loses
       die 2's frame.
     - high
     - A command enters the queue with the channels that took its good end
       flit.
     - ``rb_long`` (die 1 disabled before the header issues and between
       header and end, and cleared and set again while the header waits)
     - passes (``rb_long``)
   * - R20
     - With ``RB_TIMEOUT`` = 0 a readback queued for a disabled die that
       gives no credits waits for ever.
     - high
     - The abort of R16 does not depend on the time-out.
     - ``rx_faults`` (the abort within a few cycles of the write)
     - passes (``rx_faults``)
   * - R21
     - The clear lands between the issue of a good end beat and its FIFO
       write, and the die's CRC domain commits a packet that the die never
       ends.
     - high
     - A beat issued before the write is pushed with its CRC update, and one
       not issued is cut. The die's committed value, which ``CHN_CRC``
       shows, stays that of its last good end flit. The running value keeps
       the beats the die took, which nothing reads before the core reset
       that the die needs.
     - ``crc`` (22 trials of the write, a cycle apart, across the last
       beats), ``broadcast +seed=1`` (``CH1_CRC`` after writes cut short
       after the header, the first frame and before the end flit)
     - passes (``crc``, ``broadcast``)
   * - R22
     - A readback cut to no die issues no flit, so it gets no slot and
       returns nothing.
     - medium
     - It reserves a slot at its header and returns a header with mask 0 and
       a trailer with no frames.
     - ``rb_long`` (good and bad trailers, queue full and empty, a write
       held behind a readback to no die that waits for a slot, and a
       readback to die 3 held by the slot that a readback to no die takes)
     - passes (``rb_long``)
   * - R23
     - The check that a readback cut to no die waits for a queue slot
       passes with that readback's slot reservation removed, because the
       readback to die 3 behind it waits for a slot anyway.
     - medium
     - The queue is arranged so that the no-die readback's own slot decides
       the check: three slots taken, a write to die 3 held behind it, and a
       readback to die 3 that must wait for the slot it holds.
     - ``rb_long``, and the mutant that drops the reservation in
       ``make rev14-mutants``
     - passes (``rb_long``, mutant caught)
   * - R24
     - No mutant changes the push or skip register's next value, so a push
       set one cycle late, or a skip register out of step with it, is
       judged by argument alone.
     - medium
     - Mutants of both next values (a cycle late, the complement skewed),
       and a bench check of the cycle in which the hub stops waiting for a
       cleared die against the cycle in which it cuts that die from a
       stream.
     - ``stall +seed=2``, and the new mutants in ``make rev14-mutants``
     - passes (``stall``, mutants caught)
   * - R25
     - The specification said that a die cut short has its CRC domain
       returned to its committed value, which the RTL does not do.
     - low
     - The specification says what the RTL does. The committed value,
       which ``CHN_CRC`` shows, stays that of the last good end flit, and
       the running value keeps the cut packet's beats until the core reset
       that the die needs (see R21).
     - ``broadcast +seed=1`` (``CH1_CRC`` read after packets cut short at
       three points)
     - passes (``broadcast``)
   * - R26
     - Die 1 is disabled while a readback to dies 0 and 1 streams die 0's
       frame, and enabled again as the merge unit reaches die 1's empty
       ring. The merge unit sees the write a cycle after the hub, so it
       still ends the readback and cuts die 1 short, but the hub has
       already sent die 1 the header of a readback that waited for the slot
       the end frees.
     - low
     - The specification decides the case. The command is aborted, the die
       is cut short and usable again only after a core reset, and it may
       have taken up to three beats from a header on.
     - ``rx_faults`` (the output released one cycle later in each of 16
       trials, across the cycle before the abort, with the flag, the status
       bit, the flits die 1 took and the other dies' traffic checked;
       trials 0 to 4 must abort with nothing sent to die 1, 5 to 7 must
       send it the held header and 8 to 15 must not abort, see R44)
     - passes (``rx_faults``)
   * - R27
     - The integration notes gave the first map's spare figures, and the
       verification plan said that functional patterns test what scan
       can't, though no run makes or grades a tester pattern.
     - medium
     - The notes give run e7's and e8's figures, and the plan states as a
       known limit of the metal-only revision 1.4 that scan does not
       exercise the flit pushes, the CRC-domain enables and the space test.
     - a reading of the integration notes and the verification plan
       against the record of runs e7 and e8
     - done (no run)
   * - R28
     - ``make signoff-1250`` still built and signed off the metal-only
       revision 1.4 at 1.25 GHz, which ends open and fails its release bar,
       so no release run could pass at every level.
     - high
     - Once the layout built on every layer signs off, the metal-only
       revision 1.4 at 1.25 GHz leaves make and the sign-off
       configurations. Its record names commit 47b19da, which holds it.
     - the release run of release 1.5, with every configuration at SIGNOFF
       PASS and its release bar passed
     - passes (release run of commit 7b58654, ``runs/v1.5-release.rst``:
       ``make signoff-1250`` signs off the all-layer layout, and all eight
       configurations pass their release bars)
   * - R29
     - Closing the new layout by changing the grade's settings or scripts
       would re-place the released 1.25 GHz layouts, which would then no
       longer match byte for byte.
     - high
     - The level has a settings file of its own that includes the grade's
       (``flow/config_1250_rev14.mk``) and hooks of its own
       (``flow/rev14/``). No input of a released layout changes.
     - the release run, which compares every released DEF's hash
     - passes (release run of commit 7b58654, ``runs/v1.5-release.rst``:
       every released DEF byte for byte, k3 and e4 included)
   * - R30
     - A new clock tree and power grid move ``clk_core``'s insertion delay
       and the top-level straps that the top was built against.
     - medium
     - ``[frozen]`` holds the outline, the pins, their order, the ports and
       the M8, M9 and V8 layers against release 1.2's layout. The mean
       ``clk_core`` insertion delay stays within 5 ps of that layout's at
       each corner, and the integration notes give what changed
       (``clk_apb``).
     - sign-off ``frozen``, ``make report-final`` at SS, TT and FF against
       run k3
     - passes (run b3: -1.3, +0.8 and +1.7 ps)
   * - R31
     - A base closed at 22 to 25 ps of setup leaves a later metal change no
       room, since such a change costs slack on paths it does not touch.
     - medium
     - The sign-off goal stays 22 ps and the closure aims at about 29 ps.
       The run record gives the room left and what limits it.
     - setup at SS of the new layout against 29 ps (record of runs b1 to
       b5)
     - passes (run b3: +33.3 ps)
   * - R32
     - Rule 5 of revision 1.4 and ``make scan-decode`` describe layouts
       whose revision registers sit on spares, and the floorplan check
       reported the die's utilization from the first synthesis at 1.1 GHz.
     - medium
     - Rule 5 and ``make scan-decode`` hold for the metal-only layouts.
       This layout's scan is judged by the chain check, which names the 33
       revision registers on the chains, and the scan shift simulation. Its
       starting utilization is measured from its own synthesis on the fixed
       die.
     - ``make check-floorplan``, ``make scan-sim`` (``GRADE=1250
       REV=14-all``)
     - passes (run b3: 33 registers on the chains, 56.17 %)
   * - R33
     - On a 150.66 x 75.33 um die the released macro row with its channels
       leaves 7,216.6 um2 of rows, and the released 6,204.8 um2 of
       standard cells would fill 86 % of them (71 % on the released die).
     - high
     - The derivative uses ``SKID_DEPTH`` 4, which the throughput does not
       depend on, and its die is sized at 56 % from its own first
       synthesis.
     - fill by region, global-route usage and overflow by layer at the
       first placement against run k1 (record of runs c1 and c2)
     - passes (run c2: every region within 3 points of k1's fill,
       overflow 43 against 739)
   * - R34
     - The plan counted 64.0 % starting utilization, where the
       requirements fix a 2:1 outline at 56 %.
     - medium
     - With R33's depth the outline is sized at 56 % of the derivative's
       own synthesis.
     - ``make compact-check-floorplan`` at 56 % on its own synthesized
       area
     - passes (run c2: 55.93 %)
   * - R35
     - Revision 1.4's bench fixes its FIFO depth at 8. In ``stall`` at
       depth 4 the last four flits wait at the hub, and the run fails on
       the flits that it still expects at die 2, on the RTL and on every
       depth-4 netlist.
     - high
     - ``eco/compact.patch`` sets the bench's FIFO depth to 4 with the
       design's.
     - ``make compact-depth-check`` (``stall`` fails with the RTL half of
       the patch alone and passes with all of it), ``make
       compact-gatesim-synth`` and the sign-off's ``gatesim`` on the
       routed netlist
     - passes (12 of 12 runs on the synthesized netlist, 24 of 24 on run
       c2's)
   * - R36
     - A depth set by the build never reaches the RTL checks. The bench,
       coverage and mutants would run at depth 8 and the ``rtl`` check
       would compare a depth-4 netlist with depth-8 RTL.
     - high
     - The derivative's copy of the RTL has 4 as the default of ``cdist``,
       set by the same patch, and its design file names that copy. ``ID``
       stays 0x43440003.
     - the sign-off's ``rtl`` check, ``make compact-equivalence`` on the
       placed netlist, ``workload`` at depth 4
     - passes (run c2; workload 16, 16 and 4 cycles)
   * - R37
     - A 20 ps setup goal leaves a later metal change no room, since one
       cost 7.1 ps on a path that it did not touch.
     - medium
     - The goal stays 20 ps, the closure aims at about 27 ps, and the run
       record gives the room left and what limits it.
     - setup at SS of the routed layout against 27 ps (record of runs c1
       and c2)
     - passes (run c2: +29.7 ps, 9.7 ps over the goal, limited by the
       store's paths across the macro row)
   * - R38
     - M6 and M8 run the same way, so M8 straps can't join the M6 straps.
     - medium
     - The M9 straps are pitched again for the derivative's core and
       joined to M6 by via stacks as released, and M8 carries no straps.
     - the sign-off's ``grid`` and ``ir`` checks at 4 mW per macro
     - passes (run c2: no unconnected pin, 0.92 % drop)
   * - R39
     - The plan made the core 2:1, which with the released margins gives a
       die 2.16 um off 2:1.
     - medium
     - The die is 2:1 by the project's outline rule, and its area is set
       only from the outline that the first synthesis gives.
     - ``make compact-check-floorplan`` (``die_aspect``, ``die_outline``
       and the starting utilization on ``flow/outline_compact.mk``)
     - passes (run c2: 151.20 x 75.60 um)
   * - R40
     - The revision mutant runner took any run that was not a clean pass,
       an elaboration error or a log with no verdict included, for a
       catch, and printed no failure message.
     - medium
     - A catch is a run that ends with the bench's FAIL verdict after an
       error line. Anything else is a mutant not made, which fails the
       runner. The runner prints each catch's run and first message, and
       the verification plan lists them.
     - ``make rev13-mutants`` and ``make rev14-mutants``, which first show
       the runner failing on ``tests/cases/die_enable_mutant_no_build.txt``
     - passes (43 of 43 and 17 of 17 caught, none not made)
   * - R41
     - The level's post-tree hook lowers hold repair's setup margin to
       24 ps, but the repair after global route still keeps 30 ps, while
       the settings comment and the record said 24 ps.
     - medium
     - The record and the settings comment say what each repair keeps,
       with the global-route repair's figures on the channel data inputs
       and the low-threshold cells on those paths. The derivative's
       settings give both repairs one margin.
     - b3's record, section Hold repair at global route
     - done (no run; b3 rebuilt byte for byte after the comment)
   * - R42
     - The record put b3's 0.8 ps of hold margin down to each port group's
       reference register, which no measurement showed.
     - medium
     - The five worst channel-input hold paths at FF of runs k3, b3, b4
       and b5 are split into the reference's arrival, the capture clock's
       arrival and the data delay, and the record, the release notes and
       the integration notes follow that table.
     - ``make hold-split``, which first fails on
       ``tests/cases/hold_split_bad.tsv``
     - each worst within 0.03 ps of its sign-off; since R48 the target
       fails on k3, whose hold report holds no channel-input path
   * - R43
     - The integration notes said scan tests the push set, the CRC-domain
       enables and the space test, though no run makes or grades a
       pattern.
     - low
     - The notes say the shift reaches these registers like any other and
       that no run makes or grades a pattern for them.
     - a reading of the integration notes against the runs
     - done (no run)
   * - R44
     - Each trial of a bit set just before a merge abort took its
       expected outcome from the design, so a merge copy that lags two
       cycles only moved where the outcomes fell.
     - low
     - The trials step one cycle at a time from the access phase, and the
       bench requires the specification's order of outcomes and at most
       three header trials.
     - ``rx_faults``, and a revision mutant whose merge copy lags one
       more cycle
     - passes (the mutant fails the phase at trial 8, where no abort is
       due)
   * - R45
     - The verification notes credited the revision mutants to a commit
       that is not in the history, and the first-pass record named the
       sign-off commit as the one that carried the bench's fixes.
     - medium
     - Both runners run again on a commit in the history, quoted with
       their summary lines, and the record names the sign-off's commit and
       the bench's commit as they are.
     - ``make rev13-mutants`` and ``make rev14-mutants`` on commit b8eb50b,
       the record of runs c1 and c2
     - passes (17 of 17 and 45 of 45 caught)
   * - R46
     - The derivative's mutant count was older than its list, and no run
       covered the set-before-abort mutants on the depth-4 copy.
     - medium
     - ``make compact-mutants`` runs at the commit that carries the final
       bench, and the notes and the README quote its count with that
       commit.
     - ``make compact-mutants`` on commit b8eb50b
     - passes (54 of 54: 45 revision and 9 FIFO mutants)
   * - R47
     - Layouts were called byte for byte where make had only found their
       stages up to date, and the stage stamps left out the tool settings.
     - low
     - The stamps take the tools' versions, the flow's command line, the
       installed flow's scripts and the kit's files, and the README says
       what each stage's stamp covers. Byte for byte is claimed only after a
       rebuild whose full SHA-256 was compared.
     - ``make layout-hashes`` after the release run rebuilt every layout,
       which first fails on a GDS with a rectangle moved
     - see the release 1.6 record
   * - R48
     - The hold-split check's bad case failed only its own arithmetic, and a
       hold report with no channel-input path passed with a note.
     - medium
     - One bad case for each claim (worst against the sign-off, reference
       register, agreement with the hold report), each failing with its
       own message, and a hold report with no channel-input path fails.
     - ``make hold-split``, with the cases of ``tests/cases``
     - passes on b3, k1, e3, e7 and both revision 1.3 all-layer layouts;
       fails on k3, e4 and c2, whose hold reports hold no channel-input
       path (verification plan, section Channel-input hold split)
   * - R49
     - The set-before-abort trials were held to an order and a bound, so an
       abort decided a cycle late or a window of one or two cycles passed.
     - medium
     - Trials 0 to 4 must abort with nothing sent, 5 to 7 must send the held
       header and 8 to 15 must not abort, from the specification's window
       and the trials' fixed anchor.
     - ``rx_faults``, and mutants 45 (abort a cycle late) and 46 (a
       two-cycle window)
     - passes (both mutants fail the phase, at trials 4 and 7)
   * - R50
     - The derivative's bench targets could pass with no run, since the run
       list came through a process substitution and the folder was never
       emptied.
     - low
     - The targets empty their folder, fail on an empty or failed run list
       and want a PASS for every listed run. ``make sim``, ``rev13-sim`` and
       ``rev14-sim`` want the run's PASS verdict.
     - ``make compact-bench`` and ``compact-mutants``, which first fail on
       ``tests/cases/bench_no_runs.json``
     - passes (12 of 12 runs)
   * - R51
     - Revision 1.4's APB slave took the core reset through a synchronizer
       that asserts asynchronously, so a reset falling within picoseconds of
       the edge at which the slave raised or held its request could leave
       the state in REJECT with the request high. The register file then
       never acknowledged, and every later transfer waited until an APB
       reset. ``apb_pslverr`` saw the same reset through one gate.
     - high
     - A plain two-flop synchronizer of ``rst_core_n`` in ``clk_apb``, a
       request that is high exactly in REQUEST and ``apb_pslverr`` from its
       flip-flop. The rule is stated by edges (interface specification,
       section Resets).
     - ``make rev14-apb-split`` and ``compact-apb-split`` (the released slave
       fails them first), ``apb_reset`` and ``core_reset`` under rule 6,
       mutants of the new slave
     - passes (24 of 24 split trials)
   * - R52
     - Revision 1.4's merge unit loaded a command only when idle, searched
       for its start flit only once it was open and issued the trailer only
       after the CRC pipeline had drained, so six cycles were lost at every
       command boundary (92 cycles for 72 beats of four one-frame readbacks).
     - medium
     - The next command loads as the trailer issues, each die's engine
       searches ahead once the active command has finished with that die,
       and the trailer takes the CRC with the pipeline's pending terms
       folded in.
     - ``workload`` (readback streams), mutants of the new merge logic
     - passes (1.00 cycles a beat)
   * - R53
     - The readback throughput figure counted only inside one long readback
       and left out command boundaries.
     - medium
     - The workload's readback streams give
       ``bench_readback_stream_cycles_per_beat``, held to 1.00 by a goal in
       each sign-off configuration that runs revision 1.4's bench.
     - ``workload``, sign-off ``goals``
     - passes (1.00 in runs m3, b7 and c4)
   * - R54
     - No script read the clock slew at the slow corner, which the plan
       claimed, and the sign-off holds 60 ps at TT only. Release 1.2's trees
       missed 60 ps at SS (71.07 ps at 1.1 GHz and 86.20 ps at 1.25 GHz).
     - medium
     - ``make clock-slew`` reads every pin of both trees at each corner and
       mode, in every sign-off target, and the trees of revision 1.4's
       layouts are mended after the tree is built
       (``flow/rev14/clock_slew_repair.tcl``).
     - ``make clock-slew``, with the cases of ``tests/cases``
     - passes on runs m3, b7 and c4 (58.85, 58.90 and 58.97 ps at SS); fails
       on the superseded k1, k3, e3 and e4
   * - R55
     - Release 1.7's APB slave lets a transfer end OKAY when a core reset
       first falls after edge E-3, but for a read of ``DIE_ENABLE`` it took
       bits [3:0] from the core's live register at the edge that registers
       PREADY, while that reset sets them to 0xF. With 0x5 written, such a
       read returned 0xF, and in silicon any mix of the two values or a
       metastable one could come back with OKAY.
     - medium
     - ``DIE_ENABLE`` is read through the register file's response register
       with every other register, and the APB slave takes no core value but
       that register, the acknowledge and its copy of the reset. The
       crossing waiver of ``u_regs.die_enable`` is gone.
     - ``apb_reset`` (the ``DIE_ENABLE`` sweep from E-3 to E-1), mutant 77
       of revision 1.4's list
     - passes
