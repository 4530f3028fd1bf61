# The machine's synthesis, layout, simulation and equivalence tools, as make recipes.
# The project's Makefile includes this file and names none of the tools itself.

SYNTHESIS_TOOL   ?= gatesyn
LAYOUT_TOOL      ?= $(shell command -v laypnr)
SIMULATOR        ?= poppy
EQUIVALENCE_TOOL ?= eqcheck
TOOL_THREADS     ?= 8
SIM_THREADS      ?= 4

# versions, for the stage stamps
SYNTHESIS_VERSION := $(shell $(SYNTHESIS_TOOL) --version 2>/dev/null)
LAYOUT_VERSION    := $(shell $(LAYOUT_TOOL) -version 2>/dev/null)

# synthesis: $(1) output folder, $(2) restricted library folder, $(3) SDC, $(4) file list
synthesize = mkdir -p $(1) && { $(SYNTHESIS_TOOL) --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; false; }; } && { grep -E "FLOW-040|FLOW-044|FLOW-046" $(1)/synth.log || true; }

# the OpenROAD flow scripts, run by the layout tool, on the grade's settings and folder
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(CURDIR)/$(ORFS_DIR) \
	OPENROAD_EXE=$(LAYOUT_TOOL) \
	NUM_CORES=$(TOOL_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

# a layout script run alone: $(1) script, then its words as environment
layout_script = $(LAYOUT_TOOL) -exit -no_init -threads $(TOOL_THREADS) $(1)

# one simulator run as a command, with {files}, {top} and {plusargs} for a script to fill in
simulate_template = $(SIMULATOR) sim -f {files} --top {top} --seed 1 \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) {plusargs}

# simulation: $(1) file list, $(2) top, $(3) plusargs, $(4) log
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3) > $(4) 2>&1; status=$$?; tail -3 $(4); exit $$status

# a self-checking run whose verdict line must read "$(4) PASS": $(1) file list, $(2) top, $(3) log,
# $(4) verdict word, $(5) more options. A time-out, a crash or a missing verdict line fails the run.
SIM_TIME_LIMIT ?= 600
checked_sim = { rm -f $(3); timeout $(SIM_TIME_LIMIT) $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps $(5) > $(3) 2>&1; status=$$?; \
	tail -n 25 $(3); verdict=$$(grep -E '^$(4) (PASS|FAIL)$$' $(3) | tail -n 1); \
	if [ $$status -eq 124 ]; then echo "$(2): stopped after $(SIM_TIME_LIMIT) s"; \
	elif [ $$status -ne 0 ]; then echo "$(2): the simulator ended with status $$status"; \
	elif [ -z "$$verdict" ]; then echo "$(2): no $(4) verdict in $(3)"; fi; \
	[ $$status -eq 0 ] && [ "$$verdict" = "$(4) PASS" ]; }

# a self-checking run that must fail: the simulator ends normally and the verdict line reads "$(4) FAIL",
# with the arguments of checked_sim. A time-out, a crash or a missing verdict line is not that failure.
checked_sim_fails = { rm -f $(3); timeout $(SIM_TIME_LIMIT) $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps $(5) > $(3) 2>&1; status=$$?; \
	tail -n 5 $(3); verdict=$$(grep -E '^$(4) (PASS|FAIL)$$' $(3) | tail -n 1); \
	if [ $$status -eq 124 ]; then echo "$(2): stopped after $(SIM_TIME_LIMIT) s"; \
	elif [ $$status -ne 0 ]; then echo "$(2): the simulator ended with status $$status"; \
	elif [ -z "$$verdict" ]; then echo "$(2): no $(4) verdict in $(3)"; \
	elif [ "$$verdict" != "$(4) FAIL" ]; then echo "$(2): $(3) ends $$verdict where a failure was expected"; fi; \
	[ $$status -eq 0 ] && [ "$$verdict" = "$(4) FAIL" ]; }

# simulate_template with the thread cap and time limit of checked_sim
checked_simulate_template = timeout $(SIM_TIME_LIMIT) $(SIMULATOR) sim -f {files} --top {top} --seed 1 \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps {plusargs}

# the same two on a netlist, cell models without timing
checked_netlist_sim       = $(call checked_sim,$(1),$(2),$(3),$(4),-nospecify $(5))
checked_netlist_sim_fails = $(call checked_sim_fails,$(1),$(2),$(3),$(4),-nospecify $(5))

# scan shift through a netlist, cell models without timing: $(1) file list, $(2) top,
# $(3) folder of the generated includes, $(4) log
scan_sim = $(call checked_sim,$(1),$(2),$(4),SCAN,-nospecify +incdir+$(3))

# unknown control outputs after reset, from the simulator's unknown start: $(1) file list, $(2) top, $(3) log
xcheck_sim = $(call checked_sim,$(1),$(2),$(3),XCHECK,-nospecify)

# equivalence of a netlist with the RTL: $(1) work folder (a real path), $(2) netlist,
# $(3) RTL file list, $(4) Liberty files, $(5) synthesis stages folder.
# The checker refuses inputs behind a link or in its own folder, so all go one folder down.
define prove_equal
	rm -rf $(1) && mkdir -p $(1)/in/lib
	cp $(4) $(1)/in/lib/
	$(SYNTHESIS_TOOL) ref --top cdist $(foreach lib,$(4),--lib $(lib)) --remove-port scan_out \
		-o $(1)/in/ref.v --findings $(1)/in/ref.found $$(cat $(3)) > $(1)/ref.log 2>&1 || { tail $(1)/ref.log; exit 1; }
	python3 scripts/drop_ports.py $(2) cdist scan_out > $(1)/in/net.v
	cp -r $(5) $(1)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'cdist'" \
		"verilog_design2_top: 'cdist'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'in/lib/$(notdir $(lib))'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['clk_core', 'clk_apb']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['in/stages']" \
		"threads: $(TOOL_THREADS)" \
		"budget_wall_s: 1500" \
		"report_json: report.json" \
		"log_file: eqcheck.log" > $(1)/job.yaml
	cd $(1) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -15 $(1)/run.log; exit $$status
endef

comma := ,
empty :=
space := $(empty) $(empty)

# every tool that the build calls is installed
.PHONY: tools-present
tools-present:
	@for program in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATOR) $(EQUIVALENCE_TOOL) signoff openroad verilator; do \
	  command -v $$program > /dev/null || { echo "$$program is not installed"; exit 1; }; done
