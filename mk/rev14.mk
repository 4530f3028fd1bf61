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

# The APB slave with a core reset split across its flip-flops at a deciding
# edge (tb/apb_split): the write must end and a later read of ID must end
# OKAY. That bench reaches inside two copies of cdist, so it stands outside
# the design's bench and its netlist runs. The released slave of revision
# 1.4, put back into the copy by tests/cases/apb_split_released_slave.patch,
# must fail it first with a read of ID that never ends. That slave's
# die_enable input stays unconnected in the mended top, which no longer has
# the port, and the split bench reads no DIE_ENABLE.
# $(1) folder, $(2) the copy's RTL files, $(3) its model package
APB_SPLIT_TB := tb/apb_split/cdist_apb_split_tb.sv
define apb_split_checks
	rm -rf $(1) && mkdir -p $(1)/released/rtl
	cp rtl/cdist_apb.sv $(1)/released/rtl/
	patch -d $(1)/released -p1 --no-backup-if-mismatch --quiet < tests/cases/apb_split_released_slave.patch
	printf '%s\n' $(SIM_MODELS) $(foreach file,$(2),$(if $(filter %/cdist_apb.sv,$(file)),$(1)/released/rtl/cdist_apb.sv,$(file))) \
	  $(3) $(APB_SPLIT_TB) > $(1)/released.f
	@echo "apb-split: the released slave must fail"
	$(call checked_sim_fails,$(1)/released.f,cdist_apb_split_tb,$(1)/released.log,SPLIT,)
	grep -m 1 "^ERROR" $(1)/released.log | grep "the read of ID after the reset did not end within 200 clk_apb cycles"
	printf '%s\n' $(SIM_MODELS) $(2) $(3) $(APB_SPLIT_TB) > $(1)/files.f
	$(call checked_sim,$(1)/files.f,cdist_apb_split_tb,$(1)/split.log,SPLIT,)
endef

.PHONY: rev14-apb-split
rev14-apb-split: rev14-src
	$(call apb_split_checks,$(BUILD)/rev14/apb_split,$(shell python3 scripts/design_files.py rtl $(REV14_JSON)),$(REV14_SRC)/model/cdist_ref_pkg.sv)
