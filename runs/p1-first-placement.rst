First placement
===============

The depth-8 netlist was placed on the 160.92 x 80.46 um die with the pins in
the plan's order, the macros in one row of mirrored pairs across the middle of
the west part, scan flops swapped in after the floorplan and nine chains
stitched after global placement.

At placement, with estimated wires, an ideal clock, 5 % OCV, the macros
derated by 10 % and the port budgets of the specification, setup and hold
met at the slow corner (``make timing-place``):

::

   tns max 0.00
   wns max 0.00
   worst slack max 68.96
   worst slack min 18.88
   Design area 6982 um^2 56% utilization.

This is within the 5 % of the period (45 ps) allowed for placed timing, with
room to spare, so no RTL change was needed for timing at this stage. The
placed design passed the floorplan and scan check (27 of 27: 2:1 die, 55.95 %
starting utilization, pin edges and order, macro orientations and keep-outs,
nine chains of 1,164 or 1,165 core flops and 75 APB flops, layers M2 to M7)
and the cell-list check (no off-list cell).
