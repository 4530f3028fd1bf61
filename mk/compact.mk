# The compact derivative: revision 1.4's function at SKID_DEPTH 4 on a smaller
# die. Its RTL, bench and model are revision 1.4's copy with eco/compact.patch
# applied after eco/die_enable.patch and eco/die_enable_fixes.patch, which sets
# the default depth of cdist and the bench's FIFO depth to 4 and nothing else.

COMPACT_PATCH := eco/compact.patch
COMPACT_SRC   := $(BUILD)/compact/src
COMPACT_JSON  := eco/design_compact.json

.PHONY: compact-src
compact-src:
	@if $(STAGE) fresh compact-src $(REV13_PATCH) $(REV14_PATCH) $(COMPACT_PATCH) $(REV13_BASE); then echo "compact-src: up to date"; else \
	  rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC) && cp -r rtl tb model $(COMPACT_SRC)/ && \
	  for patch in $(REV13_PATCH) $(REV14_PATCH) $(COMPACT_PATCH); do \
	    patch -d $(COMPACT_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done && \
	  $(STAGE) done compact-src $(REV13_PATCH) $(REV14_PATCH) $(COMPACT_PATCH) $(REV13_BASE); fi

COMPACT_RTL   = $(shell python3 scripts/design_files.py rtl $(COMPACT_JSON))
COMPACT_BENCH = $(shell python3 scripts/design_files.py bench $(COMPACT_JSON))

# every run of a bench: $(1) folder, $(2) file list, $(3) the checked run's
# recipe (checked_sim, or checked_netlist_sim on a netlist), $(4) the design
# description that lists the runs. The list is written to $(1)/runs.txt first,
# and one that can't be written or holds no run fails before any simulation.
# Each run's verdict and time go to $(1)/verdicts.txt, and the whole passes only
# with a PASS for every listed run. The simulator gets no standard input, so
# that it can't eat the list of runs.
compact_bench_runs = python3 scripts/design_files.py runs $(4) > $(1)/runs.txt \
	  || { echo "bench runs: the runs of $(4) can't be listed"; exit 1; }; \
	listed=$$(grep -c . $(1)/runs.txt); \
	[ $$listed -gt 0 ] || { echo "bench runs: $(4) lists no run"; exit 1; }; \
	rm -f $(1)/verdicts.txt; touch $(1)/verdicts.txt; failed=0; \
	while read -r run; do \
	  [ -n "$$run" ] || continue; \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' '_-'); start=$$(date +%s.%N); \
	  if { $(call $(3),$(2),cdist_tb,$(1)/$$name.log,BENCH,$$run); } < /dev/null > $(1)/$$name.verdict 2>&1; \
	  then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); tail -3 $(1)/$$name.verdict; fi; \
	  awk -v run="$$run" -v verdict=$$verdict -v start=$$start -v end=$$(date +%s.%N) \
	    'BEGIN { printf "%-26s %s %5.1f s\n", run, verdict, end - start }' | tee -a $(1)/verdicts.txt; \
	done < $(1)/runs.txt; \
	passed=$$(grep -cE " PASS +[0-9.]+ s$$" $(1)/verdicts.txt); \
	echo "$$passed passed, $$failed failed, $$listed listed"; [ $$failed -eq 0 ] && [ $$passed -eq $$listed ]

# The twelve runs on the derivative's RTL, and the workload's figures. The
# folder is emptied first, so that no log of an earlier pass is read. A design
# description that lists no run (tests/cases/bench_no_runs.json) must fail
# first, before any simulation.
.PHONY: compact-bench
COMPACT_SIM := $(BUILD)/compact/sim
compact-bench: compact-src
	rm -rf $(COMPACT_SIM) && mkdir -p $(COMPACT_SIM)/no_runs
	@echo "compact-bench: tests/cases/bench_no_runs.json must fail before any run"
	! ( $(call compact_bench_runs,$(COMPACT_SIM)/no_runs,/dev/null,checked_sim,tests/cases/bench_no_runs.json) ) \
	  > $(COMPACT_SIM)/no_runs.log 2>&1
	grep "^bench runs: tests/cases/bench_no_runs.json lists no run$$" $(COMPACT_SIM)/no_runs.log
	test ! -e $(COMPACT_SIM)/no_runs/verdicts.txt
	printf '%s\n' $(SIM_MODELS) $(COMPACT_RTL) $(COMPACT_BENCH) > $(COMPACT_SIM)/files.f
	$(call compact_bench_runs,$(COMPACT_SIM),$(COMPACT_SIM)/files.f,checked_sim,$(COMPACT_JSON))
	grep "^FIGURE" $(COMPACT_SIM)/test-workload.log

# The stall run at depth 4 counts on the bench's FIFO depth line. A copy with
# only the RTL half of the compact patch, whose bench still expects eight
# entries, must fail it on the four flits that it still expects at die 2; the
# derivative's own copy must pass it.
.PHONY: compact-depth-check
COMPACT_DEPTH     := $(BUILD)/compact/depth_check
COMPACT_DEPTH_RUN := +test=stall +seed=2
compact-depth-check: compact-src
	rm -rf $(COMPACT_DEPTH) && mkdir -p $(COMPACT_DEPTH)/src
	cp -r rtl tb model $(COMPACT_DEPTH)/src/
	for patch in $(REV13_PATCH) $(REV14_PATCH); do \
	  patch -d $(COMPACT_DEPTH)/src -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	awk '/^diff / { keep = ($$NF ~ /^b\/rtl\//) } keep' $(COMPACT_PATCH) > $(COMPACT_DEPTH)/rtl_only.patch
	patch -d $(COMPACT_DEPTH)/src -p1 --no-backup-if-mismatch --quiet < $(COMPACT_DEPTH)/rtl_only.patch
	grep -q "^  parameter int SKID_DEPTH = 4$$" $(COMPACT_DEPTH)/src/rtl/cdist.sv
	grep -q "^  localparam int CHANNEL_FIFO_DEPTH = 8;$$" $(COMPACT_DEPTH)/src/tb/cdist_tb.sv
	printf '%s\n' $(SIM_MODELS) $(subst $(COMPACT_SRC)/,$(COMPACT_DEPTH)/src/,$(COMPACT_RTL) $(COMPACT_BENCH)) > $(COMPACT_DEPTH)/files.f
	@echo "compact-depth-check: $(COMPACT_DEPTH_RUN) must fail with the bench expecting eight entries"
	$(call checked_sim_fails,$(COMPACT_DEPTH)/files.f,cdist_tb,$(COMPACT_DEPTH)/bench8.log,BENCH,$(COMPACT_DEPTH_RUN))
	grep -m 1 "^ERROR" $(COMPACT_DEPTH)/bench8.log | grep "traffic did not drain: .* flits 0 0 4 0,"
	@echo "compact-depth-check: $(COMPACT_DEPTH_RUN) must pass with the compact patch whole"
	printf '%s\n' $(SIM_MODELS) $(COMPACT_RTL) $(COMPACT_BENCH) > $(COMPACT_DEPTH)/files4.f
	$(call checked_sim,$(COMPACT_DEPTH)/files4.f,cdist_tb,$(COMPACT_DEPTH)/bench4.log,BENCH,$(COMPACT_DEPTH_RUN))

# the APB split bench of revision 1.4 on the derivative's copy
.PHONY: compact-apb-split
compact-apb-split: compact-src
	$(call apb_split_checks,$(BUILD)/compact/apb_split,$(COMPACT_RTL),$(COMPACT_SRC)/model/cdist_ref_pkg.sv)

# The twelve runs on the derivative's synthesized netlist, with the kit's cell
# models and no delays. The netlist with ch0_tx_valid cut from its driver
# (tests/cases/gatesim_cut_output.sed) must fail the workload run first.
.PHONY: compact-gatesim-synth
COMPACT_GATESIM := $(BUILD)/compact/gatesim_synth
COMPACT_NETLIST := $(BUILD)/cdist_compact/synth/cdist.v
compact-gatesim-synth: compact-src
	$(MAKE) --no-print-directory REV=compact synth
	$(call need_netlist,$(COMPACT_NETLIST))
	$(cell_models)
	rm -rf $(COMPACT_GATESIM) && mkdir -p $(COMPACT_GATESIM)/cut
	sed -f tests/cases/gatesim_cut_output.sed $(COMPACT_NETLIST) > $(COMPACT_GATESIM)/cut/cdist.v
	! cmp -s $(COMPACT_NETLIST) $(COMPACT_GATESIM)/cut/cdist.v
	{ cat $(CELL_MODELS)/cells.f && printf '%s\n' sim/fakeregfile_128x64.sv $(COMPACT_GATESIM)/cut/cdist.v $(COMPACT_BENCH); } \
	  > $(COMPACT_GATESIM)/cut/files.f
	@echo "compact-gatesim-synth: the netlist with ch0_tx_valid cut must fail the workload run"
	$(call checked_netlist_sim_fails,$(COMPACT_GATESIM)/cut/files.f,cdist_tb,$(COMPACT_GATESIM)/cut/workload.log,BENCH,+test=workload)
	grep -m 1 "^ERROR" $(COMPACT_GATESIM)/cut/workload.log | grep "tx_valid 000z"
	{ cat $(CELL_MODELS)/cells.f && printf '%s\n' sim/fakeregfile_128x64.sv $(COMPACT_NETLIST) $(COMPACT_BENCH); } \
	  > $(COMPACT_GATESIM)/files.f
	$(call compact_bench_runs,$(COMPACT_GATESIM),$(COMPACT_GATESIM)/files.f,checked_netlist_sim,$(COMPACT_JSON))
	grep "^FIGURE" $(COMPACT_GATESIM)/test-workload.log

# Revision 1.4's mutants and the FIFO mutants at depth 4 on the derivative's
# copy (tests/cases/compact_fifo_mutants.txt), each of which must fail a run.
# The runner first reports a mutant that changes nothing as a survivor, and
# stops on a design description that lists no run. A mutant counts as caught
# only where a run of the bench ended BENCH FAIL, so that one that does not
# build (tests/cases/compact_mutant_unbuilt.txt) is never taken for a catch.
.PHONY: compact-mutants
COMPACT_MUTANTS = python3 scripts/rev13_mutants.py --src $(COMPACT_SRC) --design $(COMPACT_JSON) \
                  --models $(SIM_MODELS) --simulate "$(checked_simulate_template)"
# the catches of a runner's log $(1) whose --out folder is $(2)
compact_catches = awk '$$1 == "CAUGHT" { print $$2 }' $(1) | while read -r mutant; do \
	grep -qx "BENCH FAIL" $(2)/$$mutant/*.log || { echo "$$mutant: caught without a run that ended BENCH FAIL"; exit 1; }; done
COMPACT_MUTANT_LISTS := fixes:tests/cases/die_enable_fixes_mutants.txt fifo:tests/cases/compact_fifo_mutants.txt
compact-mutants: compact-src
	mkdir -p $(BUILD)/compact
	! $(COMPACT_MUTANTS) tests/cases/die_enable_mutant_null.txt --out $(BUILD)/compact/mutant_null > $(BUILD)/compact/mutant_null.log 2>&1
	grep "^SURVIVED m2 nothing but a space" $(BUILD)/compact/mutant_null.log
	! $(COMPACT_MUTANTS) tests/cases/die_enable_mutant_null.txt --design tests/cases/bench_no_runs.json \
	    --out $(BUILD)/compact/mutant_no_runs > $(BUILD)/compact/mutant_no_runs.log 2>&1
	grep "^rev13_mutants: tests/cases/bench_no_runs.json lists no bench run$$" $(BUILD)/compact/mutant_no_runs.log
	! { $(COMPACT_MUTANTS) tests/cases/compact_mutant_unbuilt.txt --out $(BUILD)/compact/mutant_unbuilt > $(BUILD)/compact/mutant_unbuilt.log 2>&1 && \
	    $(call compact_catches,$(BUILD)/compact/mutant_unbuilt.log,$(BUILD)/compact/mutant_unbuilt) >> $(BUILD)/compact/mutant_unbuilt.log 2>&1; }
	grep -E "^m2: caught without a run that ended BENCH FAIL|[1-9][0-9]* not made" $(BUILD)/compact/mutant_unbuilt.log
	failed=0; for entry in $(COMPACT_MUTANT_LISTS); do \
	  name=$${entry%%:*}; list=$${entry#*:}; \
	  $(COMPACT_MUTANTS) $$list --out $(BUILD)/compact/mutants_$$name | tee $(BUILD)/compact/mutants_$$name.log || failed=1; \
	  $(call compact_catches,$(BUILD)/compact/mutants_$$name.log,$(BUILD)/compact/mutants_$$name) || failed=1; \
	done; [ $$failed -eq 0 ]

# the derivative's whole pass: layout, own checks on the routed layout, the
# sign-off, and the hand-off views and reports that read its record
.PHONY: signoff-compact
signoff-compact:
	$(MAKE) --no-print-directory GRADE=1100 REV=compact final report-final clock-slew check-cells check-floorplan scan-sim xcheck hold-buffers
	$(call whole_signoff,signoff/cdist_compact.toml)
	$(MAKE) --no-print-directory GRADE=1100 REV=compact views vt-mix paths
