Power grid without M7 straps
============================

The grid of runs f1 to f3 joined the M6 straps to an M8 and M9 mesh through
0.544 µm M7 straps at the mesh pitch of 10.8 µm. The script said this was
because the grid generator cannot stack a via from M6 to M8 across an empty
M7, yet the same script joins M2 to M5 across M3 and M4. The M7 straps take
about a tenth of the M7 tracks over the macro row, where every north-south
signal crosses, so we tried the grid without them.

Each grid was built in a scratch copy of the tree from the same synthesized
netlist, and taken through the flow to GDS at 8 threads. Timing at global
route is the flow's repair after global routing (worst setup slack at SS with
estimated parasitics, before and after repair). Sign-off figures come from
``signoff run --only grid,electrical,slack,ir,drc`` on each layout.

g1a, M6 joined straight to M8. The grid stops at the floorplan. M6 and M8
both run horizontally in ASAP7, so no M6 strap crosses an M8 strap and not
one via is made. That, and not a stacking rule, is the real reason. M2 and M5
cross, which is why that join works::

   [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (159.8400, 79.3890) on M6 for nets: VDD, VSS
   [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 2459 cell and 8 block pins.
   [ERROR PDN-0179] Unable to repair all channels.

g1b, M6 joined to the vertical M9 straps, M8 straps kept. The grid stops in
the same way: the generator builds no stack across a layer that carries the
grid's own straps.

g1c, M6 joined to M9 with no M8 straps. The stacks are built (one at each
crossing of an M6 and an M9 strap of the same net) and the layout routes with
no violation, but the deck rejects the stacks' M7 pads, which are the full
1.6 µm width of the M9 strap, and the default V6 cut spacing::

   fail rule/M7.W.2: 115 of 'Max. horizontal width of M7 : 640nm'
   fail rule/V6.S.1-2-3: 3160 of 'Min. spacing between V6 : 45nm'

g1d, as g1c with two cut columns and the V6 cut pitch of the old M6 to M7
join (``-cut_pitch {0.34 0.08} -max_columns 2``). Each M7 pad is now 0.628 x
0.288 µm, and the layout passes DRC. It frees M7, lowers the drop on both
rails and routes no worse, so it is the grid from now on (``flow/pdn.tcl``).
M8 carries no power straps.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - M7 routing resource
     - Edges over capacity at global route
     - Setup at global route (ps)
     - Routing violations
     - Setup SS / hold FF (ps)
     - IR drop VDD / VSS
     - DRC
   * - f2
     - M7 straps, M8/M9 mesh
     - 307,080
     - 37
     - +17.0 / +40.8
     - 0
     - +49.9 / +7.5
     - 0.88 % / 0.98 %
     - pass
   * - g1a
     - M6 to M8
     - stops at the grid
     -
     -
     -
     -
     -
     -
   * - g1b
     - M6 to M9, M8 straps
     - stops at the grid
     -
     -
     -
     -
     -
     -
   * - g1c
     - M6 to M9 stacks
     - 332,136
     - 55
     - -3.3 / +33.7
     - 0
     - +40.7 / +7.2
     - 0.57 % / 0.61 %
     - 2 rules fail
   * - g1d
     - M6 to M9 stacks, 2 columns
     - 342,984 (+11.7 %)
     - 79
     - +3.6 / +86.7
     - 0
     - +105.6 / +7.2
     - 0.84 % / 0.90 %
     - pass

The routing resource is the global router's count of M7 track segments before
its derating. The edges over capacity are over the derated capacity, and the
router reported that every one of them still had free tracks, in each run
that reached global routing. M7 carries 12,558
µm of signal wire in g1d against 14,268 µm in f2.

The drop is lower in g1d than in f2 because M6 now reaches M9 at every
crossing, every 5.4 µm along each M9 strap, where it used to reach M8 only at
the M7 straps. g1c drops less still, having more cuts a stack, but its pads
break the width rule. The setup gain in g1d is more than the freed tracks
explain. Part of it is the usual spread between two placements of the same
netlist, so we count on the margin only as the whole sign-off of the new
layout measures it (run f4).

Not run on these scratch layouts: power, LVS and the function checks, which
the grid does not touch. The DRC deck ran on 36 of the die's 153 windows, as
every sign-off run does.
