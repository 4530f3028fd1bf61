# Revision 1.3, the die-enable register, as a metal-only change of release 1.2.
# The base's RTL, bench and model stay as they are; the revision is
# eco/die_enable.patch, applied here to a copy that both grades share.

REV13_PATCH := eco/die_enable.patch
REV13_SRC   := $(BUILD)/rev13/src
REV13_BASE  := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv model/*.sv))
REV13_JSON  := eco/$(notdir $(DESIGN_JSON))
REV13_SYNTH := $(GRADE_DIR)/rev13/synth

.PHONY: rev13-src rev13-synth rev13-sim
rev13-src:
	@if $(STAGE) fresh rev13-src $(REV13_PATCH) $(REV13_BASE); then echo "rev13-src: up to date"; else \
	  rm -rf $(REV13_SRC) && mkdir -p $(REV13_SRC) && cp -r rtl tb model $(REV13_SRC)/ && \
	  patch -d $(REV13_SRC) -p1 --no-backup-if-mismatch --quiet < $(REV13_PATCH) && \
	  $(STAGE) done rev13-src $(REV13_PATCH) $(REV13_BASE); fi

# synthesis of the patched RTL, the reference of the patched layout's equivalence
REV13_SYNTH_INPUTS = $(BUILD)/stamps/lib $(BUILD)/stamps/rev13-src $(REV13_JSON) \
                     $(sort constraints/cdist_func.sdc $(SDC_FUNC)) tools/synth.tcl $(SYNTH_SETTINGS)
rev13-synth: lib rev13-src
	@if $(STAGE) fresh $(STAMP_TAG)rev13-synth $(REV13_SYNTH_INPUTS); then echo "rev13-synth $(GRADE): up to date"; else \
	  mkdir -p $(REV13_SYNTH) && python3 scripts/design_files.py rtl $(REV13_JSON) > $(REV13_SYNTH)/files.f && \
	  $(call synthesize,$(REV13_SYNTH),$(LIB_DIR),$(SDC_FUNC),$(REV13_SYNTH)/files.f) && \
	  $(STAGE) done $(STAMP_TAG)rev13-synth $(REV13_SYNTH_INPUTS); fi

# one run of the patched bench (TEST names it, as for make sim)
rev13-sim: rev13-src
	mkdir -p $(GRADE_DIR)/rev13/sim
	printf '%s\n' $(SIM_MODELS) $$(python3 scripts/design_files.py rtl $(REV13_JSON)) \
	  $$(python3 scripts/design_files.py bench $(REV13_JSON)) > $(GRADE_DIR)/rev13/sim/files.f
	$(call checked_sim,$(GRADE_DIR)/rev13/sim/files.f,cdist_tb,$(call sim_log,$(GRADE_DIR)/rev13/sim),BENCH,$(SIM_RUN))

# the patched bench on mutants of the revision's new logic, each of which must
# fail a run (tests/cases/die_enable_mutants.txt); the runner first reports a
# mutant that changes nothing as a survivor and one that does not compile as
# not made
.PHONY: rev13-mutants
REV13_MUTANTS = python3 scripts/rev13_mutants.py --src $(REV13_SRC) --design eco/design.json \
                --models $(SIM_MODELS) --simulate "$(simulate_template)" \
                --time-limit $(SIM_TIME_LIMIT)
rev13-mutants: rev13-src
	mkdir -p $(BUILD)/rev13
	! $(REV13_MUTANTS) tests/cases/die_enable_mutant_null.txt --out $(BUILD)/rev13/mutant_null > $(BUILD)/rev13/mutant_null.log 2>&1
	grep "^SURVIVED m2 nothing but a space" $(BUILD)/rev13/mutant_null.log
	! $(REV13_MUTANTS) tests/cases/die_enable_mutant_no_build.txt --out $(BUILD)/rev13/mutant_no_build > $(BUILD)/rev13/mutant_no_build.log 2>&1
	grep "^NOT MADE m2 a register file that does not compile" $(BUILD)/rev13/mutant_no_build.log
	$(REV13_MUTANTS) tests/cases/die_enable_mutants.txt --out $(BUILD)/rev13/mutants
