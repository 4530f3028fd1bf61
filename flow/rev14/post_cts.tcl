# Repair after the clock tree for revision 1.4 on every layer: the grade's
# steps, with hold repair allowed to spend setup down to its own margin
source [file join [file dirname [info script]] .. scan_reorder.tcl]

set ::clock_tree_built 1
source $::env(CDIST_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_slew_repair.tcl]

repair_design_helper

# Setup repair aims at the level's margin (30 ps). Hold repair then keeps
# only CDIST_HOLD_SETUP_MARGIN of setup: at 30 ps it left the late-clocked
# channel data registers 3 to 9 ps short of the hold target, because each
# hold buffer there would have cut a port path under 30 ps.
repair_timing_helper -setup
set ::env(SETUP_SLACK_MARGIN) $::env(CDIST_HOLD_SETUP_MARGIN)
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
