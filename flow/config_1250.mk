# Layout settings of cdist at 1.25 GHz: the 1.1 GHz grade's settings, with its
# own netlist and constraints; what differs is set below, with its reason
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SYNTH_NETLIST_FILES = $(CDIST_ROOT)/build/cdist_1250/synth/cdist.v
export SDC_FILE            = $(CDIST_ROOT)/constraints/cdist_1250_func.sdc

# Hold: a flat run at the top read hold inside a block 4 to 6 ps worse than
# the block alone, and the 1.1 GHz settings left +5.8 ps at FF. The repair
# aims 25 ps over the hold check so that about 20 ps stand at sign-off.
export HOLD_SLACK_MARGIN = 25

# Placement: regions hold the port registers at their pins and each channel
# behind its own strip during global placement, and are released after it
# (the second script also stitches the scan chains, as flow/config.mk does)
export PRE_GLOBAL_PLACE_TCL  = $(CDIST_ROOT)/flow/port_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(CDIST_ROOT)/flow/port_regions_end.tcl

# Floorplan: ring N's macro pair trades 132 nets with channel N, and the rings
# stood in channel order from the west, which pulled channel 3 (south-west pins)
# east and channel 0 (south-east pins) west. The west pairs now serve the
# channels on the west halves of the north and south edges (1 and 3), the east
# pairs those on the east halves (2 and 0).
export CDIST_RING_ORDER = 3 1 0 2

# Setup: repair aims 20 ps over the check, and hold repair keeps that much.
# Aimed at 0, hold buffers on the channels' input ports (whose registers now
# stand at the pins, with short wires) took up to 120 ps of the 300 ps inside,
# and routing left those paths 7 ps short.
export SETUP_SLACK_MARGIN = 20
