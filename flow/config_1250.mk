# Layout settings of cdist at 1.25 GHz: the 1.1 GHz grade's settings, with its
# own netlist and constraints; what differs is set below, with its reason
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SYNTH_NETLIST_FILES = $(CDIST_ROOT)/build/cdist_1250/synth/cdist.v
export SDC_FILE            = $(CDIST_ROOT)/constraints/cdist_1250_func.sdc

# Hold: input ports ask 3 ps more than the registers. The channel inputs sit
# between the hold and the setup of their ports: each hold buffer there costs
# about three times its FF delay at SS. Sign-off (setup at SS, hold at FF) for
# the ask: 10 ps +19.5/+14.7 (run k2), 4 ps +19.1/+15.2 (j3), 0 ps +24.5/+7.3
# (j4), 2 ps +26.0/+10.2 (j5), 3 ps +24.6/+14.4 (j6).
export CDIST_PORT_HOLD_PS = 3

# Threshold guard band: the extractions differed by 10.8 ps at 1.25 GHz (run
# h2), with the same 6 ps and 5 ps as at 1.1 GHz.
export CDIST_VT_SETUP_MARGIN = 22

# Setup: repair aims 20 ps over the check, and hold repair keeps that much.
# Aimed at 0, hold buffers on the channels' input ports (whose registers now
# stand at the pins, with short wires) took up to 120 ps of the 300 ps inside,
# and routing left those paths 7 ps short.
export SETUP_SLACK_MARGIN = 20
