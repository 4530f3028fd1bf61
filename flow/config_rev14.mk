# Layout settings of revision 1.4 built on every layer at 1.1 GHz: the grade's
# settings, with the revision's netlist. The grade's file stays as released,
# so that the released 1.1 GHz layouts keep building byte for byte.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SYNTH_NETLIST_FILES = $(CDIST_ROOT)/build/cdist_rev14/synth/cdist.v

# Setup and hold: the grade's margins as released (repair aims 0 ps over the
# setup check, the threshold swap keeps 20 ps, hold repair aims 16 ps). The
# margins of the 1.25 GHz level were set from that grade's goal of 22 ps and
# its runs, and its hold repair after the tree keeps less setup than the
# setup repair aims at. Here both repairs keep the same 0 ps, so the grade's
# post-tree script serves as it is.
