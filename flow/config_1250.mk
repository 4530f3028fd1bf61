# Layout settings of cdist at 1.25 GHz: the 1.1 GHz grade's settings, with its
# own netlist and constraints; what differs is set below, with its reason
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SYNTH_NETLIST_FILES = $(CDIST_ROOT)/build/cdist_1250/synth/cdist.v
export SDC_FILE            = $(CDIST_ROOT)/constraints/cdist_1250_func.sdc

# Hold: a flat run at the top read hold inside a block 4 to 6 ps worse than
# the block alone, and the 1.1 GHz settings left +5.8 ps at FF. The repair
# aims 25 ps over the hold check so that about 20 ps stand at sign-off.
export HOLD_SLACK_MARGIN = 25
