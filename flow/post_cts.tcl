# Repair after the clock tree, with port budgets that follow the built tree

# scan hops within a clock leaf first, before any repair sees them
source [file join [file dirname [info script]] scan_reorder.tcl]

# the SDC counts port delays from the mean clock arrival once the tree exists
set ::clock_tree_built 1
source $::env(CDIST_SDC)
estimate_parasitics -placement

# slew and capacitance first: the tree and legalization move loads, and the
# scan enable's tree sat within 4 % of the slew limit after placement
repair_design_helper

# setup first, then hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
