# Layout settings of revision 1.4 built on every layer at 1.25 GHz: the
# grade's settings, with the revision's netlist; what differs is set below,
# with its reason. The grade's file stays as released, so that the released
# 1.25 GHz layouts keep building byte for byte.
include $(dir $(lastword $(MAKEFILE_LIST)))config_1250.mk

export SYNTH_NETLIST_FILES = $(CDIST_ROOT)/build/cdist_1250_rev14/synth/cdist.v

# Setup: the level's sign-off goal is 22 ps at SS, and its closure aims at
# about 29 ps, so that a later metal change of this layout has room (a metal
# change cost 7.1 ps on a path it did not touch at 1.1 GHz, and took untouched
# paths from +33.9 to +14.2 ps at this grade). Repair aims 30 ps over the check
# and the threshold swap keeps low thresholds on every path under 30 ps.
export SETUP_SLACK_MARGIN    = 30
export CDIST_VT_SETUP_MARGIN = 30

# Hold repair after the tree keeps 24 ps of setup rather than 30: held to 30,
# it left the channel data registers that the tree clocks late 3 to 9 ps
# under their hold target, and the sign-off read +6.9 ps at FF (run b1).
# Asking the input ports for more hold instead (8 ps, run b2) did not get
# past the same setup limit. Hold repair after global route still keeps the
# 30 ps of SETUP_SLACK_MARGIN, since the lower margin holds inside the
# post-tree script alone. In run b3 it stopped at +6.7 ps on the channel data
# inputs, under its 16 ps target.
export POST_CTS_TCL            = $(CDIST_ROOT)/flow/rev14/post_cts.tcl
export CDIST_HOLD_SETUP_MARGIN = 24
