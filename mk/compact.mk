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

# every run of the derivative's bench: $(1) folder, $(2) file list, $(3) more
# simulator options. Each run's verdict and time go to $(1)/verdicts.txt, and
# one failed run fails the whole. The simulator gets no standard input, so that
# it can't eat the list of runs.
compact_bench_runs = rm -f $(1)/verdicts.txt; failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' '_-'); start=$$(date +%s.%N); \
	  if { $(call checked_sim,$(2),cdist_tb,$(1)/$$name.log,BENCH,$(3) $$run); } < /dev/null > $(1)/$$name.verdict 2>&1; \
	  then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); tail -3 $(1)/$$name.verdict; fi; \
	  awk -v run="$$run" -v verdict=$$verdict -v start=$$start -v end=$$(date +%s.%N) \
	    'BEGIN { printf "%-26s %s %5.1f s\n", run, verdict, end - start }' | tee -a $(1)/verdicts.txt; \
	done < <(python3 scripts/design_files.py runs $(COMPACT_JSON)); \
	echo "$$(grep -c " PASS " $(1)/verdicts.txt) passed, $$failed failed"; [ $$failed -eq 0 ]

# the twelve runs on the derivative's RTL, and the workload's figures
.PHONY: compact-bench
COMPACT_SIM := $(BUILD)/compact/sim
compact-bench: compact-src
	mkdir -p $(COMPACT_SIM)
	printf '%s\n' $(SIM_MODELS) $(COMPACT_RTL) $(COMPACT_BENCH) > $(COMPACT_SIM)/files.f
	$(call compact_bench_runs,$(COMPACT_SIM),$(COMPACT_SIM)/files.f)
	grep "^FIGURE" $(COMPACT_SIM)/test-workload.log
