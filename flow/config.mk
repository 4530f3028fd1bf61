# Layout settings of cdist, by stage of the flow
export DESIGN_NAME     = cdist
export DESIGN_NICKNAME = cdist
export PLATFORM        = asap7

CDIST_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CDIST_LIB  ?= $(CDIST_ROOT)/build/lib
KIT        := $(FLOW_HOME)/platforms/asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(CDIST_ROOT)/build/cdist/synth/cdist.v
export SDC_FILE            = $(CDIST_ROOT)/constraints/cdist_func.sdc
export CDIST_SDC           = $(SDC_FILE)
export CDIST_FLOW          = 1

# Restricted libraries: the slow corner times setup, the fast one hold
export ASAP7_USE_VT      = RVT
export CORNER            = WC
RESTRICTED_SS = $(sort $(wildcard $(CDIST_LIB)/asap7sc7p5t_*_RVT_SS_*.lib) $(wildcard $(CDIST_LIB)/asap7sc7p5t_*_LVT_SS_*.lib) $(wildcard $(CDIST_LIB)/asap7sc7p5t_*_SLVT_SS_*.lib))
RESTRICTED_FF = $(sort $(wildcard $(CDIST_LIB)/asap7sc7p5t_*_RVT_FF_*.lib) $(wildcard $(CDIST_LIB)/asap7sc7p5t_*_LVT_FF_*.lib) $(wildcard $(CDIST_LIB)/asap7sc7p5t_*_SLVT_FF_*.lib))
RESTRICTED_TT = $(sort $(wildcard $(CDIST_LIB)/asap7sc7p5t_*_RVT_TT_*.lib) $(wildcard $(CDIST_LIB)/asap7sc7p5t_*_LVT_TT_*.lib) $(wildcard $(CDIST_LIB)/asap7sc7p5t_*_SLVT_TT_*.lib))
export WC_NLDM_LIB_FILES  = $(RESTRICTED_SS)
export BC_NLDM_LIB_FILES  = $(RESTRICTED_FF)
export TC_NLDM_LIB_FILES  = $(RESTRICTED_TT)
export WC_NLDM_DFF_LIB_FILE = $(filter %SEQ_RVT_SS_nldm_220123.lib,$(RESTRICTED_SS))
export BC_NLDM_DFF_LIB_FILE = $(filter %SEQ_RVT_FF_nldm_220123.lib,$(RESTRICTED_FF))
export TC_NLDM_DFF_LIB_FILE = $(filter %SEQ_RVT_TT_nldm_220123.lib,$(RESTRICTED_TT))
export SC_LEF            = $(CDIST_LIB)/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LEFS   = $(CDIST_LIB)/asap7sc7p5t_28_L_1x_220121a.lef \
                           $(CDIST_LIB)/asap7sc7p5t_28_SL_1x_220121a.lef \
                           $(KIT)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS   = $(KIT)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(RESTRICTED_SS) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(RESTRICTED_FF) $(ADDITIONAL_LIBS)
export ADDITIONAL_GDS    = $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds \
                           $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
export GDS_ALLOW_EMPTY   = fakeregfile.*
FILL_MASTERS = FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ \
               DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_
export FILL_CELLS        = $(foreach flavour,R L SL,$(addsuffix $(flavour),$(FILL_MASTERS)))
export TAP_CELL_NAME     = TAPCELL_ASAP7_75t_R

# Floorplan: a 2:1 die from the first synthesis at 56 % utilization (flow/outline.mk)
include $(CDIST_ROOT)/flow/outline.mk
export FOOTPRINT_TCL       = $(CDIST_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(CDIST_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 3.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(CDIST_ROOT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL  = $(CDIST_ROOT)/flow/scan_swap.tcl

# Routing layers: signals M1 to M7, power on M8 and M9
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Floorplan: ring N's macro pair trades 132 nets with channel N, and the rings
# stood in channel order from the west, which pulled channel 3 (south-west pins)
# east and channel 0 (south-east pins) west. The west pairs now serve the
# channels on the west halves of the north and south edges (1 and 3), the east
# pairs those on the east halves (2 and 0).
export CDIST_RING_ORDER = 3 1 0 2

# Placement: regions hold the port registers at their pins, each channel
# behind its own strip and the APB logic at its pins during global placement,
# and are released after it. The second script also stitches the scan chains
# and adds the spare cells.
export PLACE_DENSITY           = 0.62
export PRE_GLOBAL_PLACE_TCL    = $(CDIST_ROOT)/flow/port_regions.tcl
export POST_GLOBAL_PLACE_TCL   = $(CDIST_ROOT)/flow/port_regions_end.tcl
export TNS_END_PERCENT         = 100

# repair_design aims 10 % under the slew and capacitance limits, for what
# later stages add
export SLEW_MARGIN             = 10
export CAP_MARGIN              = 10
export SKIP_REPORT_METRICS     = 1

# Clock tree and repair after it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CDIST_ROOT)/flow/post_cts.tcl
export SETUP_SLACK_MARGIN     = 0

# Hold: the sign-off must keep 10 ps at FF in every grade, for what a flat run
# at the top can lose (4 to 6 ps). Registers and scan hops came out about 4 ps
# under the flow's target at sign-off (run f6), so the repair aims 16 ps. A
# scan hop inside one clock leaf keeps about 23 ps without a buffer
# (flow/scan_reorder.tcl), so the target costs buffers only on hops between
# leaves. Input ports may ask for more (CDIST_PORT_HOLD_PS, read by the SDC in
# the flow only); at 1.1 GHz they came out within 1 ps of the target.
export HOLD_SLACK_MARGIN      = 16
export CDIST_PORT_HOLD_PS     = 0

# Global route: its hook writes the stage's setup paths for scripts/stage_summary.py
export POST_GLOBAL_ROUTE_TCL = $(CDIST_ROOT)/scripts/stage_paths.tcl

# Threshold voltage by slack on the routed layout (flow/pre_final_report.tcl):
# every LVT and SLVT cell whose paths keep the guard band of setup (8 ps more
# on port paths) and lose no hold below the hold target goes back to RVT, or
# SLVT to LVT, so that low thresholds stand only where a path needs them. The
# guard band is the setup that the block owes its top: the spread between two
# extractions of the same layout (8.5 ps at 1.1 GHz, run f6), a flat run's loss
# at the top (6 ps) and a share for the macros' typical-only view (5 ps, half
# of what their 10 % derate adds on the worst macro path), rounded up.
export CDIST_VT_BY_SLACK      = $(CDIST_ROOT)/flow/vt_by_slack.tcl
export CDIST_VT_SETUP_MARGIN  = 20
export CDIST_VT_HOLD_MARGIN   = 16

# Finishing: filler cells fill every row; ASAP7 has no metal density rule to fill for
export USE_FILL = 0
export PRE_FINAL_REPORT_TCL = $(CDIST_ROOT)/flow/pre_final_report.tcl
