# Baku-CDIST build: libraries, synthesis, layout, checks and sign-off
#
# Each stage is redone when the content of its inputs changes (scripts/stage.py),
# so a fresh checkout with a kept build/ folder rebuilds only what moved.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

include tools/tools.mk
include mk/model.mk

# Two grades build side by side from one checkout, each with its own design
# description, constraints, layout settings, build folder and sign-off
# configuration: GRADE=1100 (1.1 GHz, the default) or GRADE=1250 (1.25 GHz).
# A target with the grade's number appended (make signoff-1250) sets it.
GRADE ?= 1100
ifeq ($(GRADE),1100)
TAG         := cdist
DESIGN_JSON := design.json
FLOW_CONFIG := flow/config.mk
STAMP_TAG   :=
else ifeq ($(GRADE),1250)
TAG         := cdist_1250
DESIGN_JSON := design_$(GRADE).json
FLOW_CONFIG := flow/config_$(GRADE).mk
STAMP_TAG   := $(TAG)-
else
$(error GRADE is 1100 or 1250, not $(GRADE))
endif
SDC_FUNC     := constraints/$(TAG)_func.sdc
SDC_SHIFT    := constraints/$(TAG)_shift.sdc
SIGNOFF_TOML := signoff/$(TAG).toml
BUILD_TAG    := $(TAG)
FLOW_EXTRA   :=
SYNTH_NEEDS  :=

# REV=13-all: the patched RTL of revision 1.3 through the whole flow, as a later
# all-layer revision would build it, beside the base in a folder of its own
ifeq ($(REV),13-all)
BUILD_TAG    := $(TAG)_rev13
DESIGN_JSON  := eco/$(notdir $(DESIGN_JSON))
STAMP_TAG    := $(BUILD_TAG)-
SIGNOFF_TOML := signoff/$(BUILD_TAG).toml
FLOW_EXTRA    = SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/cdist.v
SYNTH_NEEDS  := rev13-src
endif
# REV=14-all: revision 1.4's RTL through the whole flow, each grade's all-layer
# respin (cdist_rev14 at 1.1 GHz, cdist_1250_rev14 at 1.25 GHz). Each has a
# settings file of its own that includes the grade's, so that no input of a
# released layout changes. Only the 1.25 GHz level runs the repair script of
# flow/rev14/ after the tree.
ifeq ($(REV),14-all)
GRADE_SUFFIX := $(patsubst cdist%,%,$(TAG))
BUILD_TAG    := $(TAG)_rev14
DESIGN_JSON  := eco/design$(GRADE_SUFFIX)_rev14.json
FLOW_CONFIG  := flow/config$(GRADE_SUFFIX)_rev14.mk
STAMP_TAG    := $(BUILD_TAG)-
SIGNOFF_TOML := signoff/$(BUILD_TAG).toml
FLOW_EXTRA    = SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/cdist.v
SYNTH_NEEDS  := rev14-src
FLOW_MORE    := $(if $(filter 1250,$(GRADE)),flow/config_1250.mk) $(sort $(wildcard flow/rev14/*.tcl))
endif
# REV=compact (GRADE=1100 only): the compact derivative, revision 1.4's RTL at
# SKID_DEPTH 4 on a die of its own, with its own settings and outline files
ifeq ($(REV),compact)
ifneq ($(GRADE),1100)
$(error REV=compact is built at GRADE=1100 only)
endif
BUILD_TAG    := cdist_compact
DESIGN_JSON  := eco/design_compact.json
FLOW_CONFIG  := flow/config_compact.mk
STAMP_TAG    := $(BUILD_TAG)-
SIGNOFF_TOML := signoff/$(BUILD_TAG).toml
FLOW_EXTRA    = SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/cdist.v
SYNTH_NEEDS  := compact-src
FLOW_MORE    := flow/outline_compact.mk $(sort $(wildcard flow/compact/*.tcl)) flow/rev14/clock_slew_repair.tcl
endif
# a grade's SDC with the 1.1 GHz file that it sources written in place, for a
# copy that stands in another folder: $(1) the grade's SDC, $(2) func or shift
flat_sdc = sed -e '/^source \[file join/r constraints/cdist_$(2).sdc' -e '/^source \[file join/d' $(1)

BUILD      := build
LIB_DIR    := $(BUILD)/lib
GRADE_DIR  := $(BUILD)/$(BUILD_TAG)
SYNTH_DIR  := $(GRADE_DIR)/synth
ORFS_DIR   := $(GRADE_DIR)/orfs
STAMPS     := $(BUILD)/stamps/$(STAMP_TAG)
RESULTS    := $(ORFS_DIR)/results/asap7/cdist/base
REPORTS    := $(ORFS_DIR)/reports/asap7/cdist/base
LOGS       := $(ORFS_DIR)/logs/asap7/cdist/base
PLACE_DIR  := $(GRADE_DIR)/place
STAGE      := python3 scripts/stage.py
KIT        := $(FLOW_HOME)/platforms/asap7

RTL_FILES   := $(shell python3 scripts/design_files.py rtl $(DESIGN_JSON))
BENCH_FILES := $(shell python3 scripts/design_files.py bench $(DESIGN_JSON))
SIM_MODELS  := sim/fakeregfile_128x64.sv sim/asap7_icg.sv
FLOW_FILES  := $(sort flow/config.mk $(FLOW_CONFIG) flow/outline.mk $(filter-out flow/eco.tcl,$(wildcard flow/*.tcl))) scripts/stage_paths.tcl $(FLOW_MORE)

# cells the flow may not add: no scan twin, scan cells (swapped in by script),
# clock gates (instantiated), fractional drives and the SRAM threshold
FLOW_DONT_USE := DFFHQx4_* DFFLQ* SDF* ICG* *xp*_ASAP7* *x1p*_ASAP7* *_SRAM

include mk/rev13.mk
include mk/rev14.mk
include mk/compact.mk

.PHONY: lib synth floorplan place cts groute route final paths-place views report-final clock-slew check-cells check-cells-place check-floorplan check-place timing-place picture-place \
        equivalence early sim bench model signoff ci clean own-checks-fail

# restricted libraries
lib:
	@if $(STAGE) fresh lib scripts/restrict_lib.py $(KIT)/lib/NLDM $(KIT)/lef; then echo "lib: up to date"; else \
	  python3 scripts/restrict_lib.py $(LIB_DIR) && $(STAGE) done lib scripts/restrict_lib.py $(KIT)/lib/NLDM $(KIT)/lef; fi

# synthesis at the slow corner
# Tool settings that reach a stage's result, as words and folders for its stamp:
# the tool's version and, for layout, the flow's command line without the
# checkout's path, the installed flow's scripts and the kit's platform files.
SYNTH_SETTINGS  = '$(SYNTHESIS_VERSION)'
LAYOUT_SETTINGS = '$(LAYOUT_VERSION)' '$(subst $(CURDIR)/,,$(FLOW) $(FLOW_EXTRA))' \
                  $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts $(KIT)

SYNTH_INPUTS = $(BUILD)/stamps/lib $(DESIGN_JSON) $(RTL_FILES) $(sort constraints/cdist_func.sdc $(SDC_FUNC)) tools/synth.tcl \
               $(SYNTH_SETTINGS)
synth: lib $(SYNTH_NEEDS)
	@if $(STAGE) fresh $(STAMP_TAG)synth $(SYNTH_INPUTS); then echo "synth $(GRADE): up to date"; else \
	  mkdir -p $(SYNTH_DIR) && python3 scripts/design_files.py rtl $(DESIGN_JSON) > $(SYNTH_DIR)/files.f && \
	  $(call synthesize,$(SYNTH_DIR),$(LIB_DIR),$(SDC_FUNC),$(SYNTH_DIR)/files.f) && \
	  $(STAGE) done $(STAMP_TAG)synth $(SYNTH_INPUTS); fi

# floorplan and placement
PLACE_INPUTS = $(STAMPS)synth $(SYNTH_DIR)/cdist.v $(sort constraints/cdist_func.sdc $(SDC_FUNC)) $(FLOW_FILES) $(LAYOUT_SETTINGS)
place: synth
	@if $(STAGE) fresh $(STAMP_TAG)place $(PLACE_INPUTS); then echo "place $(GRADE): up to date"; else \
	  rm -rf $(ORFS_DIR) $(foreach stage,cts groute route final,$(STAMPS)$(stage)) && mkdir -p $(RESULTS) && \
	  cp $(SYNTH_DIR)/cdist.v $(RESULTS)/1_2_yosys.v && $(call flat_sdc,$(SDC_FUNC),func) > $(RESULTS)/1_2_yosys.sdc && \
	  $(FLOW) $(FLOW_EXTRA) do-1_synth do-floorplan do-place && \
	  CDIST_ODB=$(RESULTS)/3_place.odb CDIST_OUT=$(PLACE_DIR) CDIST_NAME=cdist $(call layout_script,scripts/write_def.tcl) && \
	  $(STAGE) done $(STAMP_TAG)place $(PLACE_INPUTS); fi

# clock tree, routing and the finished layout
CTS_INPUTS = $(STAMPS)place
cts: place
	@if $(STAGE) fresh $(STAMP_TAG)cts $(CTS_INPUTS); then echo "cts $(GRADE): up to date"; else \
	  $(FLOW) $(FLOW_EXTRA) do-cts && $(STAGE) done $(STAMP_TAG)cts $(CTS_INPUTS); fi

# global route; its hook writes the setup paths at this stage into $(REPORTS)/paths_grt
GROUTE_DIR := $(GRADE_DIR)/groute
groute: cts
	@if $(STAGE) fresh $(STAMP_TAG)groute $(STAMPS)cts; then echo "groute $(GRADE): up to date"; else \
	  $(FLOW) $(FLOW_EXTRA) do-5_1_grt && $(STAGE) done $(STAMP_TAG)groute $(STAMPS)cts; fi
	mkdir -p $(GROUTE_DIR)
	python3 scripts/stage_summary.py $(REPORTS)/paths_grt --stage "global route ($(TAG))" -o $(GROUTE_DIR)/summary.txt > /dev/null
	head -30 $(GROUTE_DIR)/summary.txt

route: groute
	@if $(STAGE) fresh $(STAMP_TAG)route $(STAMPS)groute; then echo "route $(GRADE): up to date"; else \
	  $(FLOW) $(FLOW_EXTRA) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && $(STAGE) done $(STAMP_TAG)route $(STAMPS)groute; fi

FINAL_DIR := $(GRADE_DIR)/final
final: route
	@if $(STAGE) fresh $(STAMP_TAG)final $(STAMPS)route; then echo "final $(GRADE): up to date"; else \
	  $(FLOW) $(FLOW_EXTRA) do-finish do-gds && mkdir -p $(FINAL_DIR) && \
	  cp $(RESULTS)/6_final.def $(FINAL_DIR)/cdist.def && cp $(RESULTS)/6_final.gds $(FINAL_DIR)/cdist.gds && \
	  cp $(RESULTS)/6_final.v $(FINAL_DIR)/cdist.v && cp $(RESULTS)/6_final.sdc $(FINAL_DIR)/cdist.sdc && \
	  $(STAGE) done $(STAMP_TAG)final $(STAMPS)route; fi

# Metal-only ECO on a finished layout (PATCH=eco/NAME.tcl): the patch rewires spare
# cells in the base's final database and the touched nets are routed again. The
# flow's final report and GDS then run as the variant eco_NAME with the threshold
# swap off, because the swap resizes cells. ECO_BASE is the base's results folder.
ECO_BASE    ?= $(RESULTS)
ECO_DIR     ?= $(GRADE_DIR)/eco
ECO_NAME     = $(basename $(notdir $(PATCH)))
ECO_WORK     = $(ECO_DIR)/orfs
ECO_RESULTS  = $(ECO_WORK)/results/asap7/cdist/eco_$(ECO_NAME)
ECO_FINAL    = $(ECO_DIR)/$(ECO_NAME)
ECO_LOG      = $(ECO_WORK)/logs/asap7/cdist/eco_$(ECO_NAME)/6_report.log
ECO_FLOW     = $(FLOW) WORK_HOME=$(abspath $(ECO_WORK)) FLOW_VARIANT=eco_$(ECO_NAME) CDIST_VT_BY_SLACK=
.PHONY: eco
eco:
	@test -n "$(PATCH)" && test -f "$(PATCH)" || { echo "eco: give PATCH=eco/NAME.tcl"; exit 1; }
	@for file in 6_final.odb 6_final.sdc; do test -s $(ECO_BASE)/$$file || { echo "eco: $(ECO_BASE)/$$file is missing"; exit 1; }; done
	@echo "eco: tests/cases/eco_moves_cell.tcl moves a spare and must be refused"
	rm -rf $(ECO_WORK)/*/asap7/cdist/eco_bad && mkdir -p $(ECO_WORK)/results/asap7/cdist/eco_bad
	! CDIST_ECO_BASE=$(abspath $(ECO_BASE))/6_final.odb CDIST_ECO_PATCH=$(abspath tests/cases/eco_moves_cell.tcl) \
	  CDIST_ECO_CHANGES=$(abspath $(ECO_WORK))/bad_changes.txt CDIST_ECO_SPARES=$(abspath $(ECO_WORK))/bad_spares.txt \
	  $(FLOW) WORK_HOME=$(abspath $(ECO_WORK)) FLOW_VARIANT=eco_bad CDIST_VT_BY_SLACK= \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > $(ECO_WORK)/bad.log 2>&1
	grep -h "cells differ from the base" $(ECO_WORK)/bad.log
	rm -rf $(ECO_WORK)/*/asap7/cdist/eco_$(ECO_NAME) $(ECO_FINAL) && mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	CDIST_ECO_BASE=$(abspath $(ECO_BASE))/6_final.odb CDIST_ECO_PATCH=$(abspath $(PATCH)) CDIST_ECO_CHANGES=$(abspath $(ECO_FINAL))/changes.txt \
	  CDIST_ECO_SPARES=$(abspath $(ECO_FINAL))/spares.txt \
	  $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ECO_FLOW) do-6_report do-gds
	test -s $(ECO_LOG) && ! grep -q "^vt_by_slack:" $(ECO_LOG)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/cdist.def && cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/cdist.gds && \
	  cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/cdist.v && cp $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL)/cdist.sdc
	cat $(ECO_FINAL)/changes.txt

# utilization, clock insertion delay and skew of the finished layout, a corner a session
report-final: final
	for corner in SS TT FF; do \
	  CDIST_ODB=$(RESULTS)/6_final.odb CDIST_SDC=$(SDC_FUNC) CDIST_CORNER=$$corner CDIST_OUT=$(FINAL_DIR) \
	  CDIST_LIBS="$$(ls $(LIB_DIR)/*_$${corner}_*.lib) $(KIT)/lib/NLDM/fakeregfile_128x64.lib" \
	  $(call layout_script,scripts/report_final.tcl) > $(FINAL_DIR)/report_final_$$corner.log 2>&1 || { tail -20 $(FINAL_DIR)/report_final_$$corner.log; exit 1; }; \
	done
	cat $(FINAL_DIR)/final_report_SS.txt $(FINAL_DIR)/final_report_TT.txt $(FINAL_DIR)/final_report_FF.txt

# slew at every pin of both clock trees of the finished layout (buffers, clock gates,
# muxes, register and macro clock pins), one timer run a mode and corner, on parasitics
# extracted as the sign-off extracts them; a pin over the specification's clock-pin
# slew limit fails. The same reports must first fail against a limit of 10 ps.
CLOCK_SLEW_DIR    = $(FINAL_DIR)/clock_slew
CLOCK_SLEW_LIMIT := 60
.PHONY: clock-slew
clock-slew: final
	rm -rf $(CLOCK_SLEW_DIR) && mkdir -p $(CLOCK_SLEW_DIR)
	CDIST_LEFS="$(VIEWS_LEFS)" CDIST_DEF=$(FINAL_DIR)/cdist.def CDIST_OUT=$(CLOCK_SLEW_DIR)/cdist.spef \
	  openroad -threads $(TOOL_THREADS) -no_splash -no_init -exit scripts/extract_spef.tcl > $(CLOCK_SLEW_DIR)/extract.log 2>&1 \
	  || { tail -20 $(CLOCK_SLEW_DIR)/extract.log; exit 1; }
	for mode in func shift; do for corner in SS TT FF; do \
	  CDIST_ODB=$(RESULTS)/6_final.odb CDIST_SPEF=$(CLOCK_SLEW_DIR)/cdist.spef CDIST_SDC=constraints/$(TAG)_$$mode.sdc \
	  CDIST_MODE=$$mode CDIST_CORNER=$$corner CDIST_LIBS="$(call corner_libs,$${corner})" \
	  CDIST_OUT=$(CLOCK_SLEW_DIR)/slew_$${mode}_$$corner.tsv $(call layout_script,scripts/clock_slew.tcl) \
	    > $(CLOCK_SLEW_DIR)/slew_$${mode}_$$corner.log 2>&1 || { tail -20 $(CLOCK_SLEW_DIR)/slew_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@echo "clock-slew: the same reports against a limit of 10 ps must fail"
	! python3 scripts/clock_slew.py $(CLOCK_SLEW_DIR) --limit 10 > $(CLOCK_SLEW_DIR)/low_limit.txt
	grep "^FAIL func SS: [0-9]* pins over 10.0 ps" $(CLOCK_SLEW_DIR)/low_limit.txt
	python3 scripts/clock_slew.py $(CLOCK_SLEW_DIR) --limit $(CLOCK_SLEW_LIMIT) -o $(CLOCK_SLEW_DIR)/clock_slew.txt

# worst paths and port budgets of the finished layout with the sign-off's parasitics,
# setup at SS and hold at FF, one timing session a mode and corner. The port delays
# count from the reference registers that the sign-off's constraints name, and each
# kind of endpoint must agree with the sign-off's worst path within 1 ps.
PATHS_DIR     := $(GRADE_DIR)/paths
PATHS_SIGNOFF := $(BUILD)/signoff/$(TAG)
paths_signoff  = --signoff $(PATHS_SIGNOFF) --layout $(FINAL_DIR)/cdist.def
.PHONY: paths
paths: final
	@for session in func/SS shift/SS func/FF shift/FF; do \
	  for file in parasitics/$${session#*/}.spef timing/$$session/effective.sdc timing/$$session/sta.tsv; do \
	    test -s $(PATHS_SIGNOFF)/$$file || { echo "paths: $(PATHS_SIGNOFF)/$$file is missing, run the sign-off first"; exit 1; }; \
	  done; done
	rm -rf $(PATHS_DIR) && mkdir -p $(PATHS_DIR)
	for session in func:SS:max func:FF:min shift:SS:max shift:FF:min; do \
	  IFS=: read mode corner delay <<< "$$session"; \
	  CDIST_ODB=$(RESULTS)/6_final.odb CDIST_SDC=constraints/$(TAG)_$$mode.sdc CDIST_SPEF=$(PATHS_SIGNOFF)/parasitics/$$corner.spef \
	  CDIST_LIBS="$$(ls $(LIB_DIR)/*_$${corner}_*.lib) $(KIT)/lib/NLDM/fakeregfile_128x64.lib" CDIST_DELAY=$$delay \
	  CDIST_REFERENCES=$(PATHS_SIGNOFF)/timing/$$mode/$$corner/effective.sdc \
	  CDIST_OUT=$(PATHS_DIR)/$${mode}_$$corner $(call layout_script,scripts/report_paths.tcl) \
	    > $(PATHS_DIR)/$${mode}_$$corner.log 2>&1 || { tail -20 $(PATHS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done
	@echo "paths: the unreadable slack line of tests/cases/paths_bad_worst.rpt must fail"
	rm -rf $(PATHS_DIR)/bad && mkdir -p $(PATHS_DIR)/bad && cp -r $(PATHS_DIR)/func_SS $(PATHS_DIR)/func_FF $(PATHS_DIR)/shift_SS $(PATHS_DIR)/shift_FF $(PATHS_DIR)/bad/ && \
	  cp tests/cases/paths_bad_worst.rpt $(PATHS_DIR)/bad/func_SS/worst.rpt
	! python3 scripts/path_summary.py $(PATHS_DIR)/bad -o $(PATHS_DIR)/bad/summary.txt
	@echo "paths: the output path of tests/cases/paths_bad_output.rpt must differ from the sign-off's"
	rm -rf $(PATHS_DIR)/bad_kinds && for session in func_SS func_FF shift_SS shift_FF; do \
	  mkdir -p $(PATHS_DIR)/bad_kinds/$$session && cp $(PATHS_DIR)/$$session/kind_*.rpt $(PATHS_DIR)/bad_kinds/$$session/; done
	cp tests/cases/paths_bad_output.rpt $(PATHS_DIR)/bad_kinds/func_SS/kind_output.rpt
	python3 scripts/compare_signoff.py paths $(PATHS_DIR)/bad_kinds $(paths_signoff) > $(PATHS_DIR)/bad_kinds/compare.log 2>&1; \
	  test $$? -eq 1 || { cat $(PATHS_DIR)/bad_kinds/compare.log; exit 1; }
	grep -E "differs|^compare_signoff:" $(PATHS_DIR)/bad_kinds/compare.log
	grep -Eq "^func +setup +output .* differs" $(PATHS_DIR)/bad_kinds/compare.log
	python3 scripts/path_summary.py $(PATHS_DIR) -o $(PATHS_DIR)/summary.txt
	cat $(PATHS_DIR)/summary.txt
	python3 scripts/compare_signoff.py paths $(PATHS_DIR) $(paths_signoff) -o $(PATHS_DIR)/signoff.txt

# hand-off views: GDS, netlist, LEF, Liberty a corner, SPEF, SDC by mode and the scan
# chains; each check of the views first fails on its bad input in tests/cases
VIEWS_DIR     := $(GRADE_DIR)/views
VIEWS_LOGS     = $(VIEWS_DIR)/logs
VIEWS_CHAINS  := --expect 0-7=clk_core:1159-1160 --expect 8=clk_apb:76
VIEWS_OUTLINE := flow/outline.mk
VIEWS_SIGNOFF := $(BUILD)/signoff/$(TAG)
VIEWS_LEFS    := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach kind,L R SL SRAM,$(KIT)/lef/asap7sc7p5t_28_$(kind)_1x_220121a.lef) \
                 $(KIT)/lef/fakeregfile_128x64.lef
corner_libs    = $$(ls $(LIB_DIR)/*_$(1)_*.lib) $(KIT)/lib/NLDM/fakeregfile_128x64.lib
views_script   = $(call layout_script,$(1)) > $(VIEWS_LOGS)/$(2).log 2>&1 || { tail -20 $(VIEWS_LOGS)/$(2).log; exit 1; }
# the open timer's libraries at corner $(1), SS unless named: the clock gates' enabled clock
# arcs carry no condition (scripts/icg_clock_arcs.py), so that shift mode times the gated registers
TIMER_LIB_DIR  = $(VIEWS_LOGS)/lib
timer_libs     = $$(ls $(LIB_DIR)/*_$(or $(1),SS)_*.lib | grep -v _SEQ_) $$(ls $(TIMER_LIB_DIR)/*_SEQ_*_$(or $(1),SS)_*.lib) \
                 $(KIT)/lib/NLDM/fakeregfile_128x64.lib
# the hand-off SDC of mode $(1) written at corner $(2): cdist_func.sdc at SS, cdist_func_FF.sdc at FF
handoff_sdc    = cdist_$(1)$$(test $(2) = SS || echo _$(2)).sdc
# read-back of hand-off SDC $(1) alone on the hand-off SPEF with corner $(2)'s Liberty
read_alone     = CDIST_LEFS="$(VIEWS_LEFS)" CDIST_NETLIST=$(VIEWS_DIR)/cdist.v CDIST_SDC=$(1) CDIST_CORNER=$(2) \
                 CDIST_LIBS="$(call timer_libs,$(2))" CDIST_SPEF=$(VIEWS_DIR)/cdist.spef \
                 openroad -threads 4 -no_splash -no_init -exit scripts/check_sdc.tcl
# read-back of hand-off SDC $(1): alone at SS on the hand-off SPEF, or with corner $(2) against
# the sign-off's timing there on its own parasitics, $(3) naming every corner compared
read_back      = CDIST_LEFS="$(VIEWS_LEFS)" CDIST_NETLIST=$(VIEWS_DIR)/cdist.v CDIST_SDC=$(1) CDIST_CORNER=$(or $(2),SS) \
                 CDIST_LIBS="$(call timer_libs,$(2))" \
                 $(if $(2),CDIST_SIGNOFF=$(VIEWS_SIGNOFF) CDIST_DEF=$(FINAL_DIR)/cdist.def CDIST_CORNERS="$(3)",CDIST_SPEF=$(VIEWS_DIR)/cdist.spef) \
                 openroad -threads 4 -no_splash -no_init -exit scripts/check_sdc.tcl

# The SPEF is extracted as the sign-off extracts it, by the open extractor from the
# final DEF with the kit's LEFs, so that a top times the block on the parasitics that
# were signed off; the router's own extraction reads 7 to 10 % more wire capacitance.
# The hand-off SDC is written by the open timer that the sign-off runs, from the same
# DEF, so that each port delay counts from the register that the sign-off picks. The
# views follow the sign-off run, whose record both are compared with.
views: final
	mkdir -p $(VIEWS_LOGS)
	cp $(FINAL_DIR)/cdist.gds $(FINAL_DIR)/cdist.v $(VIEWS_DIR)/
	CDIST_LEFS="$(VIEWS_LEFS)" CDIST_DEF=$(FINAL_DIR)/cdist.def CDIST_OUT=$(VIEWS_DIR)/cdist.spef \
	  openroad -no_splash -no_init -exit scripts/extract_spef.tcl > $(VIEWS_LOGS)/extract.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/extract.log; exit 1; }
	python3 scripts/compare_signoff.py spef $(VIEWS_DIR)/cdist.spef --signoff $(VIEWS_SIGNOFF) --layout $(FINAL_DIR)/cdist.def
	$(call flat_sdc,$(SDC_FUNC),func) | grep -v set_driving_cell > $(VIEWS_LOGS)/model_func.sdc
	for corner in SS TT FF; do \
	  CDIST_ODB=$(RESULTS)/6_final.odb CDIST_SPEF=$(VIEWS_DIR)/cdist.spef CDIST_SDC=$(VIEWS_LOGS)/model_func.sdc \
	  CDIST_CORNER=$$corner CDIST_OUT=$(VIEWS_DIR) \
	  CDIST_LIBS="$(call corner_libs,$${corner})" $(call views_script,scripts/views.tcl,views_$$corner); \
	done
	@echo "views: tests/cases/icg_without_arc.lib must fail"
	mkdir -p $(TIMER_LIB_DIR) && rm -f $(TIMER_LIB_DIR)/*.lib
	! python3 scripts/icg_clock_arcs.py tests/cases/icg_without_arc.lib $(TIMER_LIB_DIR)/bad.lib.part 2>&1 | tee $(VIEWS_LOGS)/icg_bad.log
	grep -q "1 clock gates but only 0 enabled CLK arcs" $(VIEWS_LOGS)/icg_bad.log
	for library in $(LIB_DIR)/*_SEQ_*.lib; do \
	  python3 scripts/icg_clock_arcs.py $$library $(TIMER_LIB_DIR)/$$(basename $$library) || exit 1; \
	done
	for mode in func shift; do for corner in SS TT FF; do \
	  CDIST_LEFS="$(VIEWS_LEFS)" CDIST_DEF=$(FINAL_DIR)/cdist.def CDIST_SPEF=$(VIEWS_DIR)/cdist.spef CDIST_SDC=constraints/$(TAG)_$$mode.sdc \
	  CDIST_MODE=$$mode CDIST_CORNER=$$corner CDIST_LIBS="$(call timer_libs,$${corner})" CDIST_OUT=$(VIEWS_DIR)/$(call handoff_sdc,$$mode,$$corner) \
	  openroad -no_splash -no_init -exit scripts/handoff_sdc.tcl > $(VIEWS_LOGS)/sdc_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_LOGS)/sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
	CDIST_ODB=$(RESULTS)/6_final.odb CDIST_OUT=$(VIEWS_DIR)/cdist_scan_chains.txt \
	  $(call views_script,scripts/scan_chain_file.tcl,scan_chains)
	@echo "views: tests/cases/views_bad.sdc must fail the read-back"
	! $(call read_back,tests/cases/views_bad.sdc) > $(VIEWS_LOGS)/check_sdc_bad.log 2>&1
	grep -E "FAULT (standalone|constraints)|check_sdc:" $(VIEWS_LOGS)/check_sdc_bad.log
	grep -q "no_such_port" $(VIEWS_LOGS)/check_sdc_bad.log
	grep -q "output ports missing set_output_delay" $(VIEWS_LOGS)/check_sdc_bad.log
	@echo "views: the functional SDC without its reference registers must fail against the sign-off at FF"
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEWS_DIR)/cdist_func.sdc > $(VIEWS_LOGS)/no_reference.sdc
	! $(call read_back,$(VIEWS_LOGS)/no_reference.sdc,FF,SS TT FF) > $(VIEWS_LOGS)/check_sdc_bad_FF.log 2>&1
	grep -E "FAULT bound" $(VIEWS_LOGS)/check_sdc_bad_FF.log
	corners="SS TT FF"; for mode in func shift; do \
	  for corner in $$corners; do \
	    sdc=$(VIEWS_DIR)/$(call handoff_sdc,$$mode,$$corner); \
	    $(call read_alone,$$sdc,$${corner}) > $(VIEWS_LOGS)/check_sdc_$${mode}_$${corner}_alone.log 2>&1 \
	      || { grep -E "FAULT|check_sdc|Error" $(VIEWS_LOGS)/check_sdc_$${mode}_$${corner}_alone.log; exit 1; }; \
	    grep "check_sdc:" $(VIEWS_LOGS)/check_sdc_$${mode}_$${corner}_alone.log; \
	    $(call read_back,$$sdc,$${corner},$$corners) > $(VIEWS_LOGS)/check_sdc_$${mode}_$$corner.log 2>&1 \
	      || { grep -E "FAULT|check_sdc|Error" $(VIEWS_LOGS)/check_sdc_$${mode}_$$corner.log; exit 1; }; \
	    grep "check_sdc:" $(VIEWS_LOGS)/check_sdc_$${mode}_$$corner.log; \
	  done; \
	done
	@echo "views: tests/cases/abstract_bad.lef must fail"
	! python3 scripts/check_abstract.py tests/cases/abstract_bad.lef | tee $(VIEWS_LOGS)/check_abstract_bad.log
	grep -q "^check_abstract: [0-9]* passed, [1-9][0-9]* failed" $(VIEWS_LOGS)/check_abstract_bad.log
	python3 scripts/check_abstract.py $(VIEWS_DIR)/cdist.lef --netlist $(VIEWS_DIR)/cdist.v --outline $(VIEWS_OUTLINE)
	@echo "views: tests/cases/liberty_bad.lib must fail"
	! python3 scripts/check_liberty.py tests/cases/liberty_bad.lib | tee $(VIEWS_LOGS)/check_liberty_bad.log
	grep -q "^check_liberty: [0-9]* passed, [1-9][0-9]* failed" $(VIEWS_LOGS)/check_liberty_bad.log
	python3 scripts/check_liberty.py --netlist $(VIEWS_DIR)/cdist.v $(foreach corner,SS TT FF,$(VIEWS_DIR)/cdist_$(corner).lib)
	@echo "views: tests/cases/scan_chains_bad.txt must fail against tests/cases/scan_cut.v"
	! python3 scripts/check_scan_file.py tests/cases/scan_chains_bad.txt --netlist tests/cases/scan_cut.v --top scan_cut \
	    --expect 0=clk_core:3 | tee $(VIEWS_LOGS)/check_scan_file_bad.log
	grep -q "^check_scan_file: [0-9]* passed, [1-9][0-9]* failed" $(VIEWS_LOGS)/check_scan_file_bad.log
	python3 scripts/check_scan_file.py $(VIEWS_DIR)/cdist_scan_chains.txt --netlist $(VIEWS_DIR)/cdist.v $(VIEWS_CHAINS)
	ls -l $(VIEWS_DIR)

# own checks on the placed design
SS_LIBS  = $(wildcard $(LIB_DIR)/*_SS_*.lib) $(KIT)/lib/NLDM/fakeregfile_128x64.lib
ALL_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LIB_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT)/lef/fakeregfile_128x64.lef

check-place: place
	CDIST_ODB=$(RESULTS)/3_place.odb CDIST_SDC=$(SDC_FUNC) CDIST_LIBS="$(SS_LIBS)" \
	  $(call layout_script,scripts/check_place.tcl) > $(PLACE_DIR)/check_place.log 2>&1 || { grep -E "FAULT|check_place|Error" $(PLACE_DIR)/check_place.log | head -40; exit 1; }
	grep "check_place:" $(PLACE_DIR)/check_place.log

FLOORPLAN_DEF     := $(PLACE_DIR)/cdist.def
FLOORPLAN_ECO     :=
FLOORPLAN_CONFIGS := $(sort flow/config.mk $(FLOW_CONFIG))
FLOORPLAN_BAD     :=
FLOORPLAN_BAD_DIE :=
floorplan_check    = python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) $(foreach config,$(FLOORPLAN_CONFIGS),--config $(config)) \
                     $(foreach lef,$(ALL_LEFS),--lef $(lef))
check-floorplan: place
	$(if $(FLOORPLAN_BAD),! $(floorplan_check) $(FLOORPLAN_BAD) > $(dir $(FLOORPLAN_DEF))check_floorplan_bad.txt)
	$(if $(FLOORPLAN_BAD),grep "^FAIL revision_registers: .* is on no chain" $(dir $(FLOORPLAN_DEF))check_floorplan_bad.txt)
	$(if $(FLOORPLAN_BAD_DIE),! $(floorplan_check) $(FLOORPLAN_BAD_DIE) > $(dir $(FLOORPLAN_DEF))check_floorplan_bad_die.txt)
	$(if $(FLOORPLAN_BAD_DIE),grep "^FAIL die_outline: " $(dir $(FLOORPLAN_DEF))check_floorplan_bad_die.txt)
	$(floorplan_check) $(FLOORPLAN_ECO) | tee $(dir $(FLOORPLAN_DEF))check_floorplan.txt

check-cells-place: place
	python3 scripts/check_cells.py --approved $(LIB_DIR)/approved_cells.txt --macro fakeregfile_128x64 $(PLACE_DIR)/cdist.def

# the routed netlist, clock tree, hold and tie cells included
check-cells: final
	python3 scripts/check_cells.py --approved $(LIB_DIR)/approved_cells.txt --macro fakeregfile_128x64 $(FINAL_DIR)/cdist.def \
	  | tee $(FINAL_DIR)/check_cells.txt

# own simulation checks on a netlist, the routed one unless CHECK_NETLIST names another;
# each first shows that it fails on its bad input in tests/cases
CHECK_NETLIST ?= $(FINAL_DIR)/cdist.v
SCAN_DIR      := $(GRADE_DIR)/scan
CELL_MODELS   := $(BUILD)/cell_models
SCAN_CLOCKS   := --clock 0-7=clk_core --clock 8=clk_apb
XCHECK_DIR    := $(GRADE_DIR)/xcheck
XCHECK_RTL    := $(RTL_FILES)
need_netlist   = { test -s $(1) || { echo "$(1) is missing"; false; }; }
cell_models    = python3 scripts/cell_models.py $(KIT)/verilog/stdcell --out $(CELL_MODELS)

# scan shift: $(1) netlist, $(2) top, $(3) folder
scan_shift = $(call need_netlist,$(1)) && mkdir -p $(3) && \
	python3 scripts/scan_chains.py $(1) --top $(2) --out $(3) $(SCAN_CLOCKS) && \
	{ cat $(CELL_MODELS)/cells.f && printf '%s\n' sim/fakeregfile_128x64.sv $(1) tb/scan/cdist_scan_tb.sv; } > $(3)/files.f && \
	$(call scan_sim,$(3)/files.f,cdist_scan_tb,$(3),$(3)/scan.log)

.PHONY: scan-sim xcheck
scan-sim:
	$(cell_models)
	@echo "scan-sim: the cut chain of tests/cases/scan_cut.v must fail"
	! { $(call scan_shift,tests/cases/scan_cut.v,scan_cut,$(BUILD)/scan_cut); }
	grep -q "^SCAN FAIL" $(BUILD)/scan_cut/scan.log
	$(call scan_shift,$(CHECK_NETLIST),cdist,$(SCAN_DIR))

# Scan shift with the DIE_ENABLE write decode lined up before the last shift edge,
# then every spare flip-flop in use read at its reset value before the capture
# edge. Revision 1.3, whose shift can write the register, must fail first.
SCAN_DECODE_NETLIST ?= $(ECO_DIR)/die_enable_fixes/cdist.v
SCAN_DECODE_SPARES  ?= $(dir $(SCAN_DECODE_NETLIST))spares.txt
SCAN_DECODE_BAD     := $(ECO_DIR)/die_enable
SCAN_DECODE_DIR     := $(GRADE_DIR)/scan_decode
SCAN_DECODE_SET     := --set u_regs.access=1 --set u_apb.request_write=1 --set 'u_apb.request_address[9:0]=0x006' \
                       --set 'u_apb.request_data[3:0]=0x0' --probe eco_write=1
SCAN_DECODE_REV13   := --register DIE_ENABLE=eco_enable_n_:4:0xF
SCAN_DECODE_RESET   := $(SCAN_DECODE_REV13) \
                       --register PUSH=eco_hub_push_q_n_:4:0 --register SKIP=eco_hub_skip_q_n_:4:0xF \
                       --register USABLE=eco_hub_usable_q_n_:4:0 \
                       --register CUT=eco_hub_cut_q_n_:4:0 --register DROPPED=eco_hub_dropped_q_n_:4:0 \
                       --register MERGE_USABLE=eco_merge_usable_q_n_:4:0xF --register AFTER_END=eco_hub_after_end_q_n:1:1 \
                       --register HEADER=eco_hub_header_q_n:1:0 --register END=eco_hub_end_q_n:1:0 \
                       --register GOING_ON=eco_hub_going_on_q_n:1:0 --register WAIT=eco_merge_disabled_wait_q_n:1:0

# scan decode: $(1) netlist, $(2) spares list, $(3) folder, $(4) the spare registers and their reset values
scan_decode = $(call need_netlist,$(1)) && $(call need_netlist,$(2)) && rm -rf $(3) && mkdir -p $(3) && \
	python3 scripts/scan_chains.py $(1) --top cdist --out $(3) $(SCAN_CLOCKS) && \
	python3 scripts/scan_decode.py $(1) --top cdist --chains $(3)/scan_chains.json --spares $(2) \
	  --models $(CELL_MODELS)/cells.f --models sim/fakeregfile_128x64.sv $(SCAN_DECODE_SET) $(4) --out $(3) && \
	{ cat $(CELL_MODELS)/cells.f && printf '%s\n' sim/fakeregfile_128x64.sv $(3)/physical_cells.v $(1) tb/scan/cdist_scan_decode_tb.sv; } > $(3)/files.f && \
	$(call scan_sim,$(3)/files.f,cdist_scan_decode_tb,$(3),$(3)/scan_decode.log)

.PHONY: scan-decode
scan-decode:
	$(cell_models)
	@echo "scan-decode: revision 1.3 in $(SCAN_DECODE_BAD) must fail, its DIE_ENABLE written during shift"
	$(call need_netlist,$(SCAN_DECODE_BAD)/cdist.v)
	rm -rf $(SCAN_DECODE_DIR)/rev13
	! { $(call scan_decode,$(SCAN_DECODE_BAD)/cdist.v,$(SCAN_DECODE_BAD)/spares.txt,$(SCAN_DECODE_DIR)/rev13,$(SCAN_DECODE_REV13)); }
	grep -q "^load 0  decode: 16 register bits and 1 nets lined up before the last shift edge" $(SCAN_DECODE_DIR)/rev13/scan_decode.log
	grep "^load 0  DIE_ENABLE reads 0x0 before the capture edge, reset value 0xf  FAIL" $(SCAN_DECODE_DIR)/rev13/scan_decode.log
	$(call scan_decode,$(SCAN_DECODE_NETLIST),$(SCAN_DECODE_SPARES),$(SCAN_DECODE_DIR)/rev14,$(SCAN_DECODE_RESET))

xcheck:
	$(cell_models)
	mkdir -p $(XCHECK_DIR)/unreset $(XCHECK_DIR)/rtl $(XCHECK_DIR)/netlist
	@echo "xcheck: the unreset flop of tests/cases/xcheck_unreset.sv must fail"
	printf '%s\n' tests/cases/xcheck_unreset.sv tb/xcheck/cdist_xcheck_tb.sv > $(XCHECK_DIR)/unreset/files.f
	! $(call xcheck_sim,$(XCHECK_DIR)/unreset/files.f,cdist_xcheck_tb,$(XCHECK_DIR)/unreset/xcheck.log)
	grep -q "^XCHECK FAIL" $(XCHECK_DIR)/unreset/xcheck.log
	printf '%s\n' $(SIM_MODELS) $(XCHECK_RTL) tb/xcheck/cdist_xcheck_tb.sv > $(XCHECK_DIR)/rtl/files.f
	$(call xcheck_sim,$(XCHECK_DIR)/rtl/files.f,cdist_xcheck_tb,$(XCHECK_DIR)/rtl/xcheck.log)
	$(call need_netlist,$(CHECK_NETLIST))
	{ cat $(CELL_MODELS)/cells.f && printf '%s\n' sim/fakeregfile_128x64.sv $(CHECK_NETLIST) tb/xcheck/cdist_xcheck_tb.sv; } \
	  > $(XCHECK_DIR)/netlist/files.f
	$(call xcheck_sim,$(XCHECK_DIR)/netlist/files.f,cdist_xcheck_tb,$(XCHECK_DIR)/netlist/xcheck.log)

timing-place: place
	CDIST_ODB=$(RESULTS)/3_place.odb CDIST_SDC=$(SDC_FUNC) CDIST_LIBS="$(SS_LIBS)" CDIST_OUT=$(PLACE_DIR)/timing \
	  $(call layout_script,scripts/report_timing.tcl) > $(PLACE_DIR)/timing.log 2>&1
	cat $(PLACE_DIR)/timing/summary.rpt

# setup paths at placement by kind and port group; the summary first fails on a bad input
paths-place: place
	! python3 scripts/stage_summary.py tests/cases/stage_paths_bad --stage "bad case" > $(PLACE_DIR)/stage_summary_bad.log 2>&1
	grep -q "unexpected line" $(PLACE_DIR)/stage_summary_bad.log
	CDIST_ODB=$(RESULTS)/3_place.odb CDIST_SDC=$(SDC_FUNC) CDIST_LIBS="$(SS_LIBS)" CDIST_OUT=$(PLACE_DIR)/paths \
	  $(call layout_script,scripts/stage_paths.tcl) > $(PLACE_DIR)/paths.log 2>&1 || { tail -20 $(PLACE_DIR)/paths.log; exit 1; }
	python3 scripts/stage_summary.py $(PLACE_DIR)/paths --stage "placement ($(TAG))" -o $(PLACE_DIR)/paths/summary.txt > /dev/null
	head -30 $(PLACE_DIR)/paths/summary.txt

picture-place: place
	CDIST_DEF=$(PLACE_DIR)/cdist.def CDIST_LEFS="$(ALL_LEFS)" CDIST_PNG=$(PLACE_DIR)/cdist.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

# unit and routing pictures of the finished layout
.PHONY: picture
PICTURE_DIR := $(GRADE_DIR)/picture
PICTURE_TAG := $(TAG)
PICTURE_MARK :=
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
picture: final
	mkdir -p $(PICTURE_DIR)
	$(KLAYOUT_PYTHON) scripts/picture_units.py --def $(FINAL_DIR)/cdist.def $(foreach lef,$(ALL_LEFS),--lef $(lef)) \
	  --out $(PICTURE_DIR)/$(PICTURE_TAG)_layout.png --routed $(PICTURE_DIR)/$(PICTURE_TAG)_routed.png $(PICTURE_MARK) \
	  | tee $(PICTURE_DIR)/picture.log
	cp $(PICTURE_DIR)/$(PICTURE_TAG)_layout.png $(PICTURE_DIR)/$(PICTURE_TAG)_routed.png doc/images/

# logic cells by threshold voltage, with leakage and total power of the sign-off's
# workload run; the count first fails on tests/cases/vt_mix_bad.def
.PHONY: vt-mix
VT_MIX_SIGNOFF := $(BUILD)/signoff/$(TAG)
VT_MIX_OUT     := $(GRADE_DIR)/vt_mix.txt
vt-mix:
	! python3 scripts/vt_mix.py tests/cases/vt_mix_bad.def > $(GRADE_DIR)/vt_mix_bad.log 2>&1
	grep -q "can't be read" $(GRADE_DIR)/vt_mix_bad.log
	python3 scripts/vt_mix.py $(FINAL_DIR)/cdist.def --macro fakeregfile_128x64 --signoff $(VT_MIX_SIGNOFF)/report.json \
	  | tee $(VT_MIX_OUT)

# hold buffers of the routed netlist by the path they sit on, with their area;
# the count first fails on tests/cases/hold_buffers_bad.v
HOLD_LEFS := $(foreach vt,R L SL,--lef $(LIB_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --lef $(KIT)/lef/fakeregfile_128x64.lef
.PHONY: hold-buffers
hold-buffers:
	mkdir -p $(GRADE_DIR)
	! python3 scripts/hold_buffers.py tests/cases/hold_buffers_bad.v $(HOLD_LEFS) > $(GRADE_DIR)/hold_buffers_bad.log 2>&1
	grep -q "hold3 has no driver" $(GRADE_DIR)/hold_buffers_bad.log
	python3 scripts/hold_buffers.py $(FINAL_DIR)/cdist.v --def $(FINAL_DIR)/cdist.def $(HOLD_LEFS) --macro fakeregfile_128x64 \
	  -o $(GRADE_DIR)/hold_buffers.txt --json $(GRADE_DIR)/hold_buffers.json

# equivalence of the placed netlist with the RTL
equivalence: place
	$(call prove_equal,$(realpath $(GRADE_DIR))/equivalence,$(realpath $(GRADE_DIR))/place/cdist.v,$(SYNTH_DIR)/files.f,$(wildcard $(LIB_DIR)/*_SS_*.lib) $(KIT)/lib/NLDM/fakeregfile_128x64.lib,$(realpath $(SYNTH_DIR))/stages)

# sign-off's early checks on the placed layout
early: place
	signoff run $(SIGNOFF_TOML) --early $(PLACE_DIR)/cdist.def

# Simulation with the project's simulator. TEST names one run of the bench, and
# more plusargs may follow the test's name (TEST="broadcast +seed=1"). The log
# is named as mk/compact.mk names its bench logs, with + dropped, spaces as _
# and = as - (test-broadcast_seed-1.log), so that no plusarg becomes a file name.
TEST    ?= workload
SIM_RUN  = +test=$(strip $(TEST))
sim_log  = $(1)/$(subst =,-,$(subst $(space),_,$(subst +,,$(SIM_RUN)))).log
sim:
	mkdir -p $(GRADE_DIR)/sim
	printf '%s\n' $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(GRADE_DIR)/sim/files.f
	$(call checked_sim,$(GRADE_DIR)/sim/files.f,cdist_tb,$(call sim_log,$(GRADE_DIR)/sim),BENCH,$(SIM_RUN))

# each of the project's own checks fails on its bad input in tests/cases
K_LEF := $(KIT)/lef
own-checks-fail: lib place
	! python3 scripts/check_cells.py --approved $(LIB_DIR)/approved_cells.txt tests/cases/cell_check_bad.v
	! python3 scripts/restrict_lib.py $(BUILD)/restrict_lib_bad --kit tests/cases/restrict_lib_bad --flavours R --corners SS
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config tests/cases/config_bad.mk \
	    --outline tests/cases/outline_bad.mk --lef $(K_LEF)/asap7_tech_1x_201209.lef \
	    --lef $(LIB_DIR)/asap7sc7p5t_28_R_1x_220121a.lef --lef $(K_LEF)/fakeregfile_128x64.lef
	! python3 scripts/check_floorplan.py --def tests/cases/spare_connected.def --config flow/config.mk \
	    --lef $(K_LEF)/asap7_tech_1x_201209.lef --lef $(LIB_DIR)/asap7sc7p5t_28_R_1x_220121a.lef > $(GRADE_DIR)/spare_connected.log
	grep -q "^FAIL spare_cells: .*spare_00_buf_0/Y drives eco_net" $(GRADE_DIR)/spare_connected.log
	! python3 scripts/check_floorplan.py --def tests/cases/spare_connected.def --config flow/config.mk \
	    --lef $(K_LEF)/asap7_tech_1x_201209.lef --lef $(LIB_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	    --eco tests/cases/spares_wrong_net.txt > $(GRADE_DIR)/spares_wrong_net.log
	grep -q "^FAIL spare_cells: .*spare_00_buf_0 is listed as driving other_net" $(GRADE_DIR)/spares_wrong_net.log
	! python3 scripts/check_patch.py tests/cases/patch_drops_check.patch > $(GRADE_DIR)/patch_drops_check.log
	grep -q "^FAIL tb/cdist_tb.sv: .*flit sent while link_up is low" $(GRADE_DIR)/patch_drops_check.log
	! python3 scripts/check_patch.py --revision 1.4 tests/cases/patch_unnamed_change.patch > $(GRADE_DIR)/patch_unnamed_change.log
	grep -q "^FAIL " $(GRADE_DIR)/patch_unnamed_change.log
	! python3 scripts/check_patch.py --revision 1.4 tests/cases/patch_rule_seven.patch > $(GRADE_DIR)/patch_rule_seven.log
	grep -q "^FAIL tb/cdist_tb.sv: .*core_reset_between" $(GRADE_DIR)/patch_rule_seven.log
	sed 's/revision 1.4 rule 7/revision 1.4 rule 6/' tests/cases/patch_rule_seven.patch | python3 scripts/check_patch.py --revision 1.4 /dev/stdin
	! CDIST_ODB=$(RESULTS)/3_place.odb CDIST_SDC=tests/cases/place_bad.sdc CDIST_LIBS="$(SS_LIBS)" \
	    $(call layout_script,scripts/check_place.tcl) > $(GRADE_DIR)/check_place_bad.log 2>&1
	grep -q "no_such_port" $(GRADE_DIR)/check_place_bad.log
	! python3 scripts/hold_buffers.py tests/cases/hold_buffers_bad.v $(HOLD_LEFS) > $(GRADE_DIR)/hold_buffers_bad.log 2>&1
	grep -q "hold3 has no driver" $(GRADE_DIR)/hold_buffers_bad.log
	! python3 scripts/clock_slew.py tests/cases/clock_slew_over --corners SS --modes func > $(GRADE_DIR)/clock_slew_over.log
	grep -q "^FAIL func SS: 1 pin over 60.0 ps, worst 61.30 ps at u_store.g_ring\[1\].read_pointer\[5\]" $(GRADE_DIR)/clock_slew_over.log
	! python3 scripts/clock_slew.py tests/cases/clock_slew_unread --corners SS --modes func > $(GRADE_DIR)/clock_slew_unread.log
	grep -q "^FAIL func SS: .*can't read line 8" $(GRADE_DIR)/clock_slew_unread.log
	! CDIST_ODB=$(RESULTS)/3_place.odb CDIST_SPEF=$(GRADE_DIR)/no_such.spef CDIST_SDC=$(SDC_FUNC) CDIST_MODE=func CDIST_CORNER=SS \
	    CDIST_LIBS="$(SS_LIBS)" CDIST_OUT=$(GRADE_DIR)/clock_slew_no_spef.tsv \
	    $(call layout_script,scripts/clock_slew.tcl) > $(GRADE_DIR)/clock_slew_no_spef.log 2>&1
	grep -q "clock_slew: the parasitics .*no_such.spef are missing" $(GRADE_DIR)/clock_slew_no_spef.log
	! CDIST_ODB=$(RESULTS)/3_place.odb CDIST_SPEF=$(GRADE_DIR)/no_such.spef CDIST_SDC=$(SDC_FUNC) CDIST_MODE=func CDIST_CORNER=SS \
	    CDIST_LIBS="$(KIT)/lib/NLDM/fakeregfile_128x64.lib" CDIST_OUT=$(GRADE_DIR)/clock_slew_no_libs.tsv \
	    $(call layout_script,scripts/clock_slew.tcl) > $(GRADE_DIR)/clock_slew_no_libs.log 2>&1
	grep -q "clock_slew: no Liberty file of corner SS" $(GRADE_DIR)/clock_slew_no_libs.log
	@echo "own checks: each failed on its bad input"

ci:
	bash scripts/ci.sh

# Full SHA-256 of every released layout's DEF and GDS against its run
# (runs/layouts.sha256), once the layouts are built. The GDS is hashed with its
# dates set to zero. The comparison first passes a GDS that differs only in its
# dates and fails one with a rectangle moved by one database unit.
LAYOUT_HASH_DIR := $(BUILD)/layout_hash
.PHONY: layout-hashes layout-hashes-fail
layout-hashes-fail:
	rm -rf $(LAYOUT_HASH_DIR) && mkdir -p $(LAYOUT_HASH_DIR)
	python3 tests/cases/gds_pair.py $(LAYOUT_HASH_DIR)
	base=$$(python3 scripts/layout_hash.py digest $(LAYOUT_HASH_DIR)/base.gds | cut -d' ' -f1) && \
	  echo "redated $(LAYOUT_HASH_DIR)/redated.gds $$base" > $(LAYOUT_HASH_DIR)/redated.txt && \
	  echo "moved $(LAYOUT_HASH_DIR)/moved.gds $$base" > $(LAYOUT_HASH_DIR)/moved.txt
	python3 scripts/layout_hash.py check $(LAYOUT_HASH_DIR)/redated.txt
	! python3 scripts/layout_hash.py check $(LAYOUT_HASH_DIR)/moved.txt > $(LAYOUT_HASH_DIR)/moved.log
	grep "^FAIL moved .* differs from the run's" $(LAYOUT_HASH_DIR)/moved.log

layout-hashes: layout-hashes-fail
	python3 scripts/layout_hash.py check runs/layouts.sha256 | tee $(LAYOUT_HASH_DIR)/released.txt

# the README's figure table from both grades' reports, after make signoff, vt-mix and
# their -1250 twins; RUN_1100 and RUN_1250 name each grade's run and commit (f6:f8968cb),
# and CHECK=1 only compares. It first fails on tests/cases/readme_figures_bad.json.
.PHONY: readme-figures
README_FIGURES = python3 scripts/readme_figures.py --build $(BUILD) --run cdist=$(RUN_1100) --run cdist_1250=$(RUN_1250) \
                 $(if $(filter 13,$(REV)),$(foreach tag,cdist cdist_1250,$(call readme_eco,$(tag))))
# with REV=13, each grade's reports of the patched layout
readme_eco     = --signoff $(1)=$(BUILD)/signoff/$(1)_eco/report.json --cells $(1)=$(BUILD)/$(1)/eco/die_enable/check_cells.txt \
                 --vt-mix $(1)=$(BUILD)/$(1)/eco/die_enable/vt_mix.txt --floorplan $(1)=$(BUILD)/$(1)/eco/die_enable/check_floorplan.txt \
                 --scan $(1)=$(BUILD)/$(1)/eco/die_enable/scan --xcheck $(1)=$(BUILD)/$(1)/eco/die_enable/xcheck \
                 --clock $(1)=$(BUILD)/$(1)/eco/die_enable
readme-figures:
	@test -n "$(RUN_1100)" -a -n "$(RUN_1250)" || { echo "readme-figures: give RUN_1100=RUN:COMMIT and RUN_1250=RUN:COMMIT"; exit 1; }
	mkdir -p $(BUILD)/readme
	! $(README_FIGURES) --check --signoff cdist=tests/cases/readme_figures_bad.json > $(BUILD)/readme/bad.log 2>&1
	grep "readme_figures_bad.json" $(BUILD)/readme/bad.log
	grep -q "no figure clock_skew_ns" $(BUILD)/readme/bad.log
	grep -q "drop/VSS: .* can't be read" $(BUILD)/readme/bad.log
	$(README_FIGURES) $(if $(CHECK),--check)

# the whole sign-off of a grade: the base from the committed files with the project's
# own checks, the sign-off command and the hand-off views, whose SDC is compared with
# the sign-off's timing; then revision 1.3 on that base as a metal-only change, the
# same way, and revision 1.4 built on every layer
# One whole sign-off runs at a time, however many makes run side by side: each
# waits for the lock. SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
whole_signoff  = mkdir -p $(BUILD)/signoff && flock $(BUILD)/signoff/.whole.lock signoff run $(1) -j 8 $(SIGNOFF_FLAGS)
ECO_TOML := signoff/$(TAG)_eco.toml
ECO14_TOML := signoff/$(TAG)_eco14.toml
# make signoff signs off the grade's released configuration, revision 1.4
# built on every layer, after it has built release 1.2's layout of the grade,
# which that level's frozen check compares with. Release 1.2 and revision 1.3
# at the grade are superseded and sign off again with make signoff-base,
# outside make signoff and CI; their trees miss the 60 ps of clock slew at SS,
# so clock-slew comes last there.
signoff: final
	$(MAKE) --no-print-directory GRADE=$(GRADE) signoff-rev14-all

.PHONY: signoff-base
signoff-base: final report-final check-cells check-floorplan scan-sim xcheck
	$(call whole_signoff,$(SIGNOFF_TOML))
	$(MAKE) --no-print-directory GRADE=$(GRADE) views
	$(MAKE) --no-print-directory GRADE=$(GRADE) signoff-rev13
	$(MAKE) --no-print-directory GRADE=$(GRADE) clock-slew

.PHONY: signoff-rev13
signoff-rev13: rev13-synth
	$(MAKE) --no-print-directory GRADE=$(GRADE) eco PATCH=eco/die_enable.tcl
	$(MAKE) --no-print-directory GRADE=$(GRADE) REV=13 report-final check-cells check-floorplan scan-sim xcheck
	$(call whole_signoff,$(ECO_TOML))
	$(MAKE) --no-print-directory GRADE=$(GRADE) REV=13 views
	$(MAKE) --no-print-directory GRADE=$(GRADE) REV=13 clock-slew

# Revision 1.4 is built on every layer at both grades (REV=14-all). Its
# metal-only change missed setup at 1.25 GHz and left make there; the record of
# runs e7 and e8 names the commit that holds it. At 1.1 GHz it was released as
# 1.4 (run e7) and still builds on revision 1.3's layout with make
# signoff-rev14, outside make signoff and CI.
.PHONY: signoff-rev14 signoff-rev14-all
signoff-rev14: rev14-synth
	@test "$(GRADE)" = 1100 || { echo "signoff-rev14: revision 1.4 is a metal-only change at 1.1 GHz only"; exit 1; }
	$(MAKE) --no-print-directory GRADE=$(GRADE) eco PATCH=eco/die_enable_fixes.tcl ECO_BASE=$(ECO_DIR)/orfs/results/asap7/cdist/eco_die_enable
	$(MAKE) --no-print-directory GRADE=$(GRADE) REV=14 report-final check-cells check-floorplan scan-sim xcheck scan-decode
	$(call whole_signoff,$(ECO14_TOML))
	$(MAKE) --no-print-directory GRADE=$(GRADE) REV=14 views
	$(MAKE) --no-print-directory GRADE=$(GRADE) REV=14 clock-slew

signoff-rev14-all:
	$(MAKE) --no-print-directory GRADE=$(GRADE) REV=14-all final report-final clock-slew check-cells check-floorplan scan-sim xcheck
	$(call whole_signoff,signoff/$(TAG)_rev14.toml)
	$(MAKE) --no-print-directory GRADE=$(GRADE) REV=14-all views

clean:
	rm -rf $(BUILD)/cdist $(BUILD)/cdist_1250 $(BUILD)/cdist_rev14 $(BUILD)/cdist_1250_rev14 $(BUILD)/stamps

# Revision 1.3 (REV=13): the views, reports and own checks of the patched layout
# that make eco wrote, in its own folders. Nothing here is an input of a base
# stage, so the base is never rebuilt from the patched files.
ifeq ($(REV),13)
FINAL_DIR      := $(ECO_DIR)/die_enable
RESULTS        := $(ECO_DIR)/orfs/results/asap7/cdist/eco_die_enable
VIEWS_DIR      := $(FINAL_DIR)/views
VIEWS_SIGNOFF  := $(BUILD)/signoff/$(TAG)_eco
PATHS_DIR      := $(FINAL_DIR)/paths
PATHS_SIGNOFF  := $(BUILD)/signoff/$(TAG)_eco
PICTURE_DIR    := $(FINAL_DIR)/picture
XCHECK_DIR     := $(FINAL_DIR)/xcheck
SCAN_DIR       := $(FINAL_DIR)/scan
CHECK_NETLIST  := $(FINAL_DIR)/cdist.v
XCHECK_RTL     := $(shell python3 scripts/design_files.py rtl $(REV13_JSON))
FLOORPLAN_DEF  := $(FINAL_DIR)/cdist.def
FLOORPLAN_ECO  := --eco $(FINAL_DIR)/spares.txt
PICTURE_TAG    := $(TAG)_eco
PICTURE_MARK   := --mark $(FINAL_DIR)/spares.txt
VT_MIX_SIGNOFF := $(BUILD)/signoff/$(TAG)_eco
VT_MIX_OUT     := $(FINAL_DIR)/vt_mix.txt
endif

# Revision 1.4 (REV=14): the same for the second metal-only change, whose layout
# stands beside revision 1.3's; the picture rings in cyan the spares that it
# kept from revision 1.3
ifeq ($(REV),14)
FINAL_DIR      := $(ECO_DIR)/die_enable_fixes
RESULTS        := $(ECO_DIR)/orfs/results/asap7/cdist/eco_die_enable_fixes
VIEWS_DIR      := $(FINAL_DIR)/views
VIEWS_SIGNOFF  := $(BUILD)/signoff/$(TAG)_eco14
PATHS_DIR      := $(FINAL_DIR)/paths
PATHS_SIGNOFF  := $(BUILD)/signoff/$(TAG)_eco14
PICTURE_DIR    := $(FINAL_DIR)/picture
XCHECK_DIR     := $(FINAL_DIR)/xcheck
SCAN_DIR       := $(FINAL_DIR)/scan
CHECK_NETLIST  := $(FINAL_DIR)/cdist.v
XCHECK_RTL     := $(shell python3 scripts/design_files.py rtl $(REV14_JSON))
FLOORPLAN_DEF  := $(FINAL_DIR)/cdist.def
FLOORPLAN_ECO  := --eco $(FINAL_DIR)/spares.txt
PICTURE_TAG    := $(TAG)_eco14
PICTURE_MARK   := --mark $(FINAL_DIR)/spares.txt --earlier $(ECO_DIR)/die_enable/spares.txt
VT_MIX_SIGNOFF := $(BUILD)/signoff/$(TAG)_eco14
VT_MIX_OUT     := $(FINAL_DIR)/vt_mix.txt
endif

# Revision 1.4 on every layer (REV=14-all): the level's reports, views and own
# checks read its own sign-off, and the floorplan check runs on the routed
# layout, names the revisions' registers on the chains and measures the
# starting utilization from this level's synthesis on the fixed die
ifeq ($(REV),14-all)
VIEWS_SIGNOFF     := $(BUILD)/signoff/$(BUILD_TAG)
PATHS_SIGNOFF     := $(BUILD)/signoff/$(BUILD_TAG)
VT_MIX_SIGNOFF    := $(BUILD)/signoff/$(BUILD_TAG)
PICTURE_TAG       := $(BUILD_TAG)
VIEWS_CHAINS      := --expect 0-7=clk_core:1159-1160 --expect 8=clk_apb:76
FLOORPLAN_DEF     := $(FINAL_DIR)/cdist.def
FLOORPLAN_CONFIGS := flow/config.mk $(if $(filter 1250,$(GRADE)),flow/config_1250.mk) $(FLOW_CONFIG)
FLOORPLAN_ECO     := --on-chain eco/rev14_registers.txt --synth-area $(SYNTH_DIR)/area.rpt --cell-usage $(SYNTH_DIR)/cell_usage.rpt
FLOORPLAN_BAD     := --on-chain tests/cases/on_chain_bad.txt
endif

# The compact derivative (REV=compact): its reports, views and own checks read
# its own sign-off; the floorplan check runs on the routed layout with the
# derivative's outline file, names the revisions' registers on the chains and
# measures the starting utilization from its own synthesis on the die that its
# first synthesis sized (revision 1.4's mends came after that synthesis)
ifeq ($(REV),compact)
VIEWS_SIGNOFF     := $(BUILD)/signoff/$(BUILD_TAG)
PATHS_SIGNOFF     := $(BUILD)/signoff/$(BUILD_TAG)
VT_MIX_SIGNOFF    := $(BUILD)/signoff/$(BUILD_TAG)
PICTURE_TAG       := $(BUILD_TAG)
VIEWS_CHAINS      := --expect 0-7=clk_core:898-899 --expect 8=clk_apb:76
VIEWS_OUTLINE     := flow/outline_compact.mk
FLOORPLAN_DEF     := $(FINAL_DIR)/cdist.def
FLOORPLAN_CONFIGS := flow/config.mk $(FLOW_CONFIG)
FLOORPLAN_ECO     := --outline flow/outline_compact.mk --on-chain eco/rev14_registers.txt \
                     --synth-area $(SYNTH_DIR)/area.rpt --cell-usage $(SYNTH_DIR)/cell_usage.rpt
FLOORPLAN_BAD     := --outline flow/outline_compact.mk --on-chain tests/cases/on_chain_bad.txt
FLOORPLAN_BAD_DIE := --outline flow/outline.mk
endif

# the derivative's targets: make compact-place is make place REV=compact
compact-%:
	$(MAKE) --no-print-directory GRADE=1100 REV=compact $*

# slack at every endpoint that revision 1.3's spares reach, before and after, each
# layout timed with its own sign-off's parasitics and constraints, and with the clock
# gates' enabled arcs freed of their condition as in the views: setup at SS and hold
# at FF; the table first fails on tests/cases/eco_paths_bad.tsv
.PHONY: eco-paths
ECO_PATHS_NEW      ?= die_enable
ECO_PATHS_SIGNOFF  ?= $(TAG)_eco
ECO_PATHS_OLD_DEF  ?= $(GRADE_DIR)/final/cdist.def
ECO_PATHS_OLD_SIGN ?= $(TAG)
ifeq ($(REV),14)
ECO_PATHS_NEW      := die_enable_fixes
ECO_PATHS_SIGNOFF  := $(TAG)_eco14
ECO_PATHS_OLD_DEF  := $(ECO_DIR)/die_enable/cdist.def
ECO_PATHS_OLD_SIGN := $(TAG)_eco
endif
ECO_PATHS_DIR  = $(ECO_DIR)/$(ECO_PATHS_NEW)/paths
eco_paths_libs = $$(ls $(LIB_DIR)/*_$${corner}_*.lib | grep -v _SEQ_) $$(ls $(ECO_PATHS_DIR)/lib/*_SEQ_*_$${corner}_*.lib) \
                 $(KIT)/lib/NLDM/fakeregfile_128x64.lib
eco_paths_side = CDIST_LEFS="$(ALL_LEFS)" CDIST_LIBS="$(eco_paths_libs)" CDIST_DEF=$(1) \
                 CDIST_SPEF=$(2)/parasitics/$${corner}.spef CDIST_SDC=$(2)/timing/func/$${corner}/effective.sdc \
                 CDIST_DELAY=$${delay} CDIST_ENDPOINTS=$(ECO_PATHS_DIR)/endpoints.txt CDIST_OUT=$(ECO_PATHS_DIR)/$(3)_$${corner}.tsv
eco-paths:
	mkdir -p $(ECO_PATHS_DIR)/lib
	for library in $(LIB_DIR)/*_SEQ_*.lib; do \
	  python3 scripts/icg_clock_arcs.py $$library $(ECO_PATHS_DIR)/lib/$$(basename $$library) || exit 1; \
	done
	! python3 scripts/eco_paths.py --setup tests/cases/eco_paths_bad.tsv tests/cases/eco_paths_bad.tsv \
	    --hold tests/cases/eco_paths_bad.tsv tests/cases/eco_paths_bad.tsv > $(ECO_PATHS_DIR)/bad.log 2>&1
	grep -q "eco_paths_bad.tsv:2: 'slack' is no slack" $(ECO_PATHS_DIR)/bad.log
	for session in SS:max FF:min; do IFS=: read corner delay <<< "$$session"; \
	  CDIST_SPARES=$(ECO_DIR)/$(ECO_PATHS_NEW)/spares.txt $(call eco_paths_side,$(ECO_DIR)/$(ECO_PATHS_NEW)/cdist.def,$(BUILD)/signoff/$(ECO_PATHS_SIGNOFF),eco) \
	    $(call layout_script,scripts/eco_paths.tcl) > $(ECO_PATHS_DIR)/eco_$${corner}.log 2>&1 || { tail -5 $(ECO_PATHS_DIR)/eco_$${corner}.log; exit 1; }; \
	  $(call eco_paths_side,$(ECO_PATHS_OLD_DEF),$(BUILD)/signoff/$(ECO_PATHS_OLD_SIGN),base) \
	    $(call layout_script,scripts/eco_paths.tcl) > $(ECO_PATHS_DIR)/base_$${corner}.log 2>&1 || { tail -5 $(ECO_PATHS_DIR)/base_$${corner}.log; exit 1; }; \
	done
	python3 scripts/eco_paths.py --setup $(ECO_PATHS_DIR)/base_SS.tsv $(ECO_PATHS_DIR)/eco_SS.tsv \
	  --hold $(ECO_PATHS_DIR)/base_FF.tsv $(ECO_PATHS_DIR)/eco_FF.tsv -o $(ECO_PATHS_DIR)/table.txt

# Channel-input hold at FF, each path split into the reference register's clock
# arrival, the capture clock's arrival and the data delay. Every layout of HOLD_SPLIT
# (NAME=DEF,SIGNOFF_FOLDER) is timed alone with its own sign-off's parasitics and
# constraints. Its worst must match that sign-off's within 0.5 ps, its reference
# registers those of the sign-off's SDC, and its paths those of the sign-off's hold
# report, which must list at least one. The hand-made table and sign-off excerpt of
# tests/cases pass first, and each bad case beside them must fail with its message.
.PHONY: hold-split
HOLD_SPLIT_DIR  := $(GRADE_DIR)/hold_split
HOLD_SPLIT_CASE := tests/cases/hold_split_signoff
HOLD_SPLIT      ?= $(sort $(TAG)=$(BUILD)/$(TAG)/final/cdist.def,$(BUILD)/signoff/$(TAG) \
                   $(BUILD_TAG)=$(FINAL_DIR)/cdist.def,$(BUILD)/signoff/$(BUILD_TAG))
hold_split_libs = $$(ls $(LIB_DIR)/*_FF_*.lib | grep -v _SEQ_) $$(ls $(HOLD_SPLIT_DIR)/lib/*_SEQ_*_FF_*.lib) \
                  $(KIT)/lib/NLDM/fakeregfile_128x64.lib
hold-split:
	rm -rf $(HOLD_SPLIT_DIR) && mkdir -p $(HOLD_SPLIT_DIR)/lib
	for library in $(LIB_DIR)/*_SEQ_*_FF_*.lib; do \
	  python3 scripts/icg_clock_arcs.py $$library $(HOLD_SPLIT_DIR)/lib/$$(basename $$library) || exit 1; \
	done
	@echo "hold-split: the hand-made case of tests/cases must pass"
	python3 scripts/hold_split.py --layout case tests/cases/hold_split_table.tsv $(HOLD_SPLIT_CASE) > $(HOLD_SPLIT_DIR)/case.log
	@echo "hold-split: each bad case of tests/cases must fail"
	! python3 scripts/hold_split.py --layout sum tests/cases/hold_split_bad.tsv $(HOLD_SPLIT_CASE) > $(HOLD_SPLIT_DIR)/bad.log 2>&1
	grep "hold_split_bad.tsv:2: parts add up to 23.950 ps, not the slack 10.833 ps" $(HOLD_SPLIT_DIR)/bad.log
	! python3 scripts/hold_split.py --layout worst tests/cases/hold_split_bad_worst.tsv $(HOLD_SPLIT_CASE) > $(HOLD_SPLIT_DIR)/bad_worst.log 2>&1
	grep "^hold_split: worst: worst channel-input hold 11.53 ps, the sign-off's 10.83 ps" $(HOLD_SPLIT_DIR)/bad_worst.log
	! python3 scripts/hold_split.py --layout reference tests/cases/hold_split_bad_reference.tsv $(HOLD_SPLIT_CASE) \
	    > $(HOLD_SPLIT_DIR)/bad_reference.log 2>&1
	grep -F "hold_split: reference: ch0_rx_data[71] counts from u_merge.g_queue[1].entry[34]" $(HOLD_SPLIT_DIR)/bad_reference.log
	! python3 scripts/hold_split.py --layout report tests/cases/hold_split_bad_report.tsv $(HOLD_SPLIT_CASE) \
	    > $(HOLD_SPLIT_DIR)/bad_report.log 2>&1
	grep "rx_data_q\[4\].* capture_arrival 192.07 ps, hold.rpt 191.10 ps" $(HOLD_SPLIT_DIR)/bad_report.log
	cp -r $(HOLD_SPLIT_CASE) $(HOLD_SPLIT_DIR)/no_channel
	cp tests/cases/hold_split_no_channel.rpt $(HOLD_SPLIT_DIR)/no_channel/timing/func/FF/hold.rpt
	! python3 scripts/hold_split.py --layout no_channel tests/cases/hold_split_table.tsv $(HOLD_SPLIT_DIR)/no_channel \
	    > $(HOLD_SPLIT_DIR)/bad_no_channel.log 2>&1
	grep "hold.rpt lists no channel-input path to compare with" $(HOLD_SPLIT_DIR)/bad_no_channel.log
	layouts=""; for layout in $(HOLD_SPLIT); do \
	  name=$${layout%%=*}; files=$${layout#*=}; def=$${files%%,*}; signoff=$${files#*,}; \
	  for file in $$def $$signoff/parasitics/FF.spef $$signoff/timing/func/FF/effective.sdc $$signoff/timing/func/FF/sta.tsv \
	      $$signoff/timing/func/FF/hold.rpt; do \
	    test -s $$file || { echo "hold-split: $$file is missing"; exit 1; }; \
	  done; \
	  CDIST_LEFS="$(ALL_LEFS)" CDIST_LIBS="$(hold_split_libs)" CDIST_DEF=$$def CDIST_SPEF=$$signoff/parasitics/FF.spef \
	  CDIST_SDC=$$signoff/timing/func/FF/effective.sdc CDIST_OUT=$(HOLD_SPLIT_DIR)/$$name.tsv \
	    $(call layout_script,scripts/hold_split.tcl) > $(HOLD_SPLIT_DIR)/$$name.log 2>&1 || { tail -5 $(HOLD_SPLIT_DIR)/$$name.log; exit 1; }; \
	  layouts="$$layouts --layout $$name $(HOLD_SPLIT_DIR)/$$name.tsv $$signoff"; \
	done; \
	python3 scripts/hold_split.py $$layouts -o $(HOLD_SPLIT_DIR)/table.txt

# the same targets with the grade named: make signoff-1250, make place-1100
GRADE_TARGETS := synth floorplan place cts groute route final paths-place views report-final clock-slew paths picture picture-place \
                 check-cells check-cells-place check-floorplan check-place timing-place equivalence early vt-mix hold-buffers \
                 sim scan-sim xcheck own-checks-fail signoff signoff-base eco rev13-synth rev13-sim signoff-rev13 eco-paths hold-split \
                 rev14-synth rev14-sim signoff-rev14 signoff-rev14-all scan-decode
$(addsuffix -1100,$(GRADE_TARGETS)) $(addsuffix -1250,$(GRADE_TARGETS)):
	$(MAKE) --no-print-directory GRADE=$(lastword $(subst -, ,$@)) $(patsubst %-$(lastword $(subst -, ,$@)),%,$@)
.PHONY: $(addsuffix -1100,$(GRADE_TARGETS)) $(addsuffix -1250,$(GRADE_TARGETS))
