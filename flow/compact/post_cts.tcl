# Repair after the clock tree for the compact derivative: the grade's steps,
# with the tree's slew at the slow corner mended first as for revision 1.4 on
# every layer
source [file join [file dirname [info script]] .. scan_reorder.tcl]

set ::clock_tree_built 1
source $::env(CDIST_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] .. rev14 clock_slew_repair.tcl]

repair_design_helper

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
