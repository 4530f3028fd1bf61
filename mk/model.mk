# Protocol models, checked with rumur outside CI

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300

# models that must pass
MODEL_GOOD := readback issue_pipe

# broken variants that must fail, each with the message it must fail on
MODEL_BROKEN := readback_flush_by_tag readback_flush_by_tag_window readback_no_flush \
                readback_keep_credits \
                issue_pipe_flag_ignores_flight issue_pipe_flag_spare_entry \
                issue_pipe_bypass_busy_fifo
model_expect_readback_flush_by_tag := flush discards a live command
model_expect_readback_flush_by_tag_window := flush discards a live command
model_expect_readback_no_flush := search discards an entry
model_expect_readback_keep_credits := invariant "return credits conserved" failed
model_expect_issue_pipe_flag_ignores_flight := skid FIFO overflow
model_expect_issue_pipe_flag_spare_entry := invariant "one beat a cycle while credits are plentiful" failed
model_expect_issue_pipe_bypass_busy_fifo := flit lost, repeated or out of order

.PHONY: model model-good model-broken

model: model-good model-broken

# The verifier exits 0 only when it has explored every state, so a
# time-out, a crash or any error fails the target.
model-good:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in $(MODEL_GOOD); do \
	  rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$name.c model/$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  start=$$(date +%s); \
	  if ! timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -v 'states explored' $(MODEL_BUILD)/$$name.log | tail -40; \
	    echo "model: $$name FAILED (see $(MODEL_BUILD)/$$name.log)"; exit 1; \
	  fi; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$name.log || { echo "model: $$name gave no result"; exit 1; }; \
	  echo "model: $$name passed, $$(grep -o '[0-9]* states' $(MODEL_BUILD)/$$name.log | tail -1)," \
	    "$$(( $$(date +%s) - start )) s"; \
	done

# A broken variant passes this target only when its verifier stops with
# the expected error.
model-broken:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@set -e; $(foreach name,$(MODEL_BROKEN), \
	  rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(name).c tests/cases/$(name).m; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$(name) $(MODEL_BUILD)/$(name).c -lpthread; \
	  status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(name) > $(MODEL_BUILD)/$(name).log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -qF '$(model_expect_$(name))' $(MODEL_BUILD)/$(name).log; then \
	    echo "model: $(name) did not fail as expected (exit $$status)"; exit 1; \
	  fi; \
	  echo 'model: $(name) fails as expected: $(model_expect_$(name))';)

# Revision 1.4 models, from the revision's sources that rev14-src makes.
# MODEL_REV14_SRC may point at another copy of them.
MODEL_REV14_SRC ?= $(BUILD)/rev14/src/model
MODEL_REV14_BUILD = $(MODEL_BUILD)/rev14
MODEL_REV14 := readback_rev14 issue_pipe_rev14

MODEL_REV14_BROKEN := readback_rev14_decode_mask readback_rev14_abort_needs_timeout \
                      readback_rev14_empty_no_slot \
                      issue_pipe_rev14_enable_gate issue_pipe_rev14_cut_not_kept \
                      issue_pipe_rev14_late_cut issue_pipe_rev14_commit_header \
                      issue_pipe_rev14_wait_mask
model_expect_readback_rev14_decode_mask := invariant "a queued command names only dies that took its end flit" failed
model_expect_readback_rev14_abort_needs_timeout := deadlock
model_expect_readback_rev14_empty_no_slot := invariant "every readback under way holds one queue slot" failed
model_expect_issue_pipe_rev14_enable_gate := beat pushed to a channel that lacks the header
model_expect_issue_pipe_rev14_cut_not_kept := beat pushed to a channel that lacks the header or was out of use
model_expect_issue_pipe_rev14_late_cut := beat pushed to a channel that lacks the header or was out of use
model_expect_issue_pipe_rev14_commit_header := CRC domain commits a packet the die did not receive completely
model_expect_issue_pipe_rev14_wait_mask := hub stuck with every die without credits disabled

.PHONY: model-rev14 model-rev14-good model-rev14-broken

model-rev14: model-rev14-good model-rev14-broken

model-rev14-good:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@[ -d $(MODEL_REV14_SRC) ] || { echo "model: no $(MODEL_REV14_SRC), run make rev14-src first"; exit 1; }
	@mkdir -p $(MODEL_REV14_BUILD)
	@set -e; for name in $(MODEL_REV14); do \
	  rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_REV14_BUILD)/$$name.c $(MODEL_REV14_SRC)/$$name.m; \
	  cc -O2 -mcx16 -o $(MODEL_REV14_BUILD)/$$name $(MODEL_REV14_BUILD)/$$name.c -lpthread; \
	  start=$$(date +%s); \
	  if ! timeout $(MODEL_SECONDS) $(MODEL_REV14_BUILD)/$$name > $(MODEL_REV14_BUILD)/$$name.log 2>&1; then \
	    grep -v 'states explored' $(MODEL_REV14_BUILD)/$$name.log | tail -40; \
	    echo "model: rev14 $$name FAILED (see $(MODEL_REV14_BUILD)/$$name.log)"; exit 1; \
	  fi; \
	  grep -q 'No error found' $(MODEL_REV14_BUILD)/$$name.log || { echo "model: rev14 $$name gave no result"; exit 1; }; \
	  echo "model: rev14 $$name passed, $$(grep -o '[0-9]* states' $(MODEL_REV14_BUILD)/$$name.log | tail -1)," \
	    "$$(( $$(date +%s) - start )) s"; \
	done

model-rev14-broken:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_REV14_BUILD)
	@set -e; $(foreach name,$(MODEL_REV14_BROKEN), \
	  rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_REV14_BUILD)/$(name).c tests/cases/$(name).m; \
	  cc -O2 -mcx16 -o $(MODEL_REV14_BUILD)/$(name) $(MODEL_REV14_BUILD)/$(name).c -lpthread; \
	  status=0; timeout $(MODEL_SECONDS) $(MODEL_REV14_BUILD)/$(name) > $(MODEL_REV14_BUILD)/$(name).log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -qF '$(model_expect_$(name))' $(MODEL_REV14_BUILD)/$(name).log; then \
	    echo "model: $(name) did not fail as expected (exit $$status)"; exit 1; \
	  fi; \
	  echo 'model: $(name) fails as expected: $(model_expect_$(name))';)
