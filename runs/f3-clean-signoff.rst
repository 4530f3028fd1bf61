Whole sign-off from a clean checkout
====================================

``make signoff`` ran on a fresh clone of the commit that recorded run f2, with
an empty build folder: restricted libraries, synthesis, the flow to GDS, the
hand-off views, the final report, the project's own checks and the whole
sign-off command, in 12 min 6 s at 8 cores. Each own check first failed on
its bad input as it should (SCAN FAIL, XCHECK FAIL) and then passed on the
design (check_cells PASS, check_floorplan 27 of 27, SCAN PASS, XCHECK PASS on
RTL and netlist). The sign-off ended:

::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS cdist: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The record check compared this run's main figures with ``runs/signoff.csv``
from run f2 and found each within 2 %, so the layout rebuilds from the
committed files.
