# Layout settings of revision 1.4 built on every layer at 1.1 GHz: the grade's
# settings, with the revision's netlist. The grade's file stays as released,
# so that the released 1.1 GHz layouts keep building byte for byte.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SYNTH_NETLIST_FILES = $(CDIST_ROOT)/build/cdist_rev14/synth/cdist.v

# Setup and hold: the grade's margins as released (repair aims 0 ps over the
# setup check, the threshold swap keeps 20 ps, hold repair aims 16 ps). Hold
# repair after the tree keeps the same 0 ps of setup as the setup repair.
export CDIST_HOLD_SETUP_MARGIN = 0

# The tree's slew at the slow corner is mended after the tree is built, as at
# 1.25 GHz (flow/rev14/post_cts.tcl with flow/rev14/clock_slew_repair.tcl).
export POST_CTS_TCL = $(CDIST_ROOT)/flow/rev14/post_cts.tcl

# Channel inputs ask for 3 ps more hold, as at 1.25 GHz: the first layout of
# this level left ch3_rx_data[71] at +8.7 ps at FF against the goal of 10 ps,
# with its capture register clocked 27 ps after the reference register and the
# flow's estimate 3.6 ps above the sign-off's reading.
export CDIST_PORT_HOLD_PS = 3
