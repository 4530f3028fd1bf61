# Revision 1.4, the die-enable fixes, as a second metal-only change on revision
# 1.3. Its RTL, bench and model changes are eco/die_enable_fixes.patch, applied
# after eco/die_enable.patch to a copy that both grades share.

REV14_PATCH := eco/die_enable_fixes.patch
REV14_SRC   := $(BUILD)/rev14/src
REV14_JSON  := eco/design14.json
REV14_SYNTH := $(GRADE_DIR)/rev14/synth

.PHONY: rev14-src rev14-synth rev14-sim rev14-mutants
rev14-src:
	@if $(STAGE) fresh rev14-src $(REV13_PATCH) $(REV14_PATCH) $(REV13_BASE); then echo "rev14-src: up to date"; else \
	  rm -rf $(REV14_SRC) && mkdir -p $(REV14_SRC) && cp -r rtl tb model $(REV14_SRC)/ && \
	  patch -d $(REV14_SRC) -p1 --no-backup-if-mismatch --quiet < $(REV13_PATCH) && \
	  patch -d $(REV14_SRC) -p1 --no-backup-if-mismatch --quiet < $(REV14_PATCH) && \
	  $(STAGE) done rev14-src $(REV13_PATCH) $(REV14_PATCH) $(REV13_BASE); fi

# synthesis of the revision's RTL, the reference of its layout's equivalence
REV14_SYNTH_INPUTS = $(BUILD)/stamps/lib $(BUILD)/stamps/rev14-src $(REV14_JSON) \
                     $(sort constraints/cdist_func.sdc $(SDC_FUNC)) tools/synth.tcl $(SYNTH_SETTINGS)
rev14-synth: lib rev14-src
	@if $(STAGE) fresh $(STAMP_TAG)rev14-synth $(REV14_SYNTH_INPUTS); then echo "rev14-synth $(GRADE): up to date"; else \
	  mkdir -p $(REV14_SYNTH) && python3 scripts/design_files.py rtl $(REV14_JSON) > $(REV14_SYNTH)/files.f && \
	  $(call synthesize,$(REV14_SYNTH),$(LIB_DIR),$(SDC_FUNC),$(REV14_SYNTH)/files.f) && \
	  $(STAGE) done $(STAMP_TAG)rev14-synth $(REV14_SYNTH_INPUTS); fi

# one run of the revision's bench (TEST names it, as for make sim)
REV14_SIM = $(GRADE_DIR)/rev14/sim
rev14-sim: rev14-src
	mkdir -p $(REV14_SIM)
	printf '%s\n' $(SIM_MODELS) $$(python3 scripts/design_files.py rtl $(REV14_JSON)) \
	  $$(python3 scripts/design_files.py bench $(REV14_JSON)) > $(REV14_SIM)/files.f
	$(call checked_sim,$(REV14_SIM)/files.f,cdist_tb,$(call sim_log,$(REV14_SIM)),BENCH,$(SIM_RUN))

# the revision's bench on mutants of its new logic, each of which must fail a
# run (tests/cases/die_enable_fixes_mutants.txt); the runner first reports a
# mutant that changes nothing as a survivor and one that does not compile as
# not made
REV14_MUTANTS = python3 scripts/rev13_mutants.py --src $(REV14_SRC) --design eco/design14.json \
                --models $(SIM_MODELS) --simulate "$(simulate_template)" \
                --time-limit $(SIM_TIME_LIMIT)
rev14-mutants: rev14-src
	mkdir -p $(BUILD)/rev14
	! $(REV14_MUTANTS) tests/cases/die_enable_mutant_null.txt --out $(BUILD)/rev14/mutant_null > $(BUILD)/rev14/mutant_null.log 2>&1
	grep "^SURVIVED m2 nothing but a space" $(BUILD)/rev14/mutant_null.log
	! $(REV14_MUTANTS) tests/cases/die_enable_mutant_no_build.txt --out $(BUILD)/rev14/mutant_no_build > $(BUILD)/rev14/mutant_no_build.log 2>&1
	grep "^NOT MADE m2 a register file that does not compile" $(BUILD)/rev14/mutant_no_build.log
	$(REV14_MUTANTS) tests/cases/die_enable_fixes_mutants.txt --out $(BUILD)/rev14/mutants
