# Layout settings of cdist at 1.25 GHz: the 1.1 GHz grade's settings, with its
# own netlist and constraints; what differs is set below, with its reason
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SYNTH_NETLIST_FILES = $(CDIST_ROOT)/build/cdist_1250/synth/cdist.v
export SDC_FILE            = $(CDIST_ROOT)/constraints/cdist_1250_func.sdc

# Hold: input ports came out 13 ps under the flow's target at sign-off (run
# h2, 25 ps aimed, 11.8 ps read), where the setup margin below limits how much
# delay repair may add, so they ask 10 ps more than the registers.
export CDIST_PORT_HOLD_PS = 10

# Threshold guard band: the extractions differed by 10.8 ps at 1.25 GHz (run
# h2), with the same 6 ps and 5 ps as at 1.1 GHz.
export CDIST_VT_SETUP_MARGIN = 22

# Setup: repair aims 20 ps over the check, and hold repair keeps that much.
# Aimed at 0, hold buffers on the channels' input ports (whose registers now
# stand at the pins, with short wires) took up to 120 ps of the 300 ps inside,
# and routing left those paths 7 ps short.
export SETUP_SLACK_MARGIN = 20
