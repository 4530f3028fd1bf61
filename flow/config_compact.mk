# Layout settings of the compact derivative: the 1.1 GHz grade's settings, with
# the derivative's netlist, its own outline and its own floorplan scripts; what
# differs is set below, with its reason. The grade's files stay as released,
# so that the released layouts keep building byte for byte.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SYNTH_NETLIST_FILES = $(CDIST_ROOT)/build/cdist_compact/synth/cdist.v

# Outline: a 2:1 die at 56 % starting utilization of the derivative's own
# first synthesis, fixed by it (scripts/outline.py)
include $(CDIST_ROOT)/flow/outline_compact.mk

# Setup: the goal is 20 ps at SS, and the closure aims at about 27 ps, so that
# a later metal change has room (one cost 7.1 ps on a path it did not touch at
# 1.1 GHz). The threshold swap keeps low thresholds on every path under 27 ps.
# Repair aims 10 ps over the check after the tree and at global route alike;
# hold repair at both stages keeps the same 10 ps of setup, since both read
# this one setting (flow/post_cts.tcl sets no margin of its own).
export SETUP_SLACK_MARGIN    = 10
export CDIST_VT_SETUP_MARGIN = 27

# Floorplan scripts of its own where the derivative's core asks for another
# figure: the M9 straps' offset and the spare grid's pitch
export PDN_TCL               = $(CDIST_ROOT)/flow/compact/pdn.tcl
export POST_GLOBAL_PLACE_TCL = $(CDIST_ROOT)/flow/compact/port_regions_end.tcl

# Clock tree: slew at the slow corner mended after the tree is built
# (flow/rev14/clock_slew_repair.tcl), before the repairs that follow it
export POST_CTS_TCL          = $(CDIST_ROOT)/flow/compact/post_cts.tcl
