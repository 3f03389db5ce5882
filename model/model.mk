# ============================================================================
# model.mk
# Murphi protocol models, checked with rumur
# ============================================================================

MODEL_SOURCE := model
MODEL_BUILD  := $(abspath build/model)
MODEL_NAMES  := bdc_messages bdc_messages_idle bdc_pipeline

# rumur options and the verifier's compile line
MODEL_RUMUR_FLAGS := --threads 4 --deadlock-detection stuck
MODEL_CFLAGS      := -O2 -mcx16 -pthread
MODEL_TIME_LIMIT  := 300

# deliberately broken variants, each applied by sed to one model
MODEL_FAULTS := \
  bdc_messages:m_reset_keeps_entries \
  bdc_messages:f_reset_drops_owed_beats \
  bdc_messages:split_done_count_zero \
  bdc_messages:split_end_never_sent \
  bdc_messages:port_open_in_reset \
  bdc_messages:reset_keeps_second \
  bdc_messages:second_beat_after_reset \
  bdc_pipeline:s1_no_priority \
  bdc_pipeline:pending_on_arrival \
  bdc_pipeline:split_no_bubble \
  bdc_pipeline:claim_not_held \
  bdc_pipeline:engine_behind_write \
  bdc_pipeline:port_no_write_bubble \
  bdc_pipeline:claim_always_held \
  bdc_pipeline:record_no_bubble \
  bdc_pipeline:split_done_never_sent \
  bdc_pipeline:channel_stalls

.PHONY: model model-faults

# ---------------------------------------------------------------- verifiers
$(MODEL_BUILD)/%: $(MODEL_SOURCE)/%.m
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur $(MODEL_RUMUR_FLAGS) $(abspath $<) --output $@.c
	cc $(MODEL_CFLAGS) $@.c -o $@

# the message model's return-to-idle run, with resets disabled
$(MODEL_BUILD)/bdc_messages_idle.m: $(MODEL_SOURCE)/bdc_messages.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  RESET_RUN : true;/  RESET_RUN : false;/' $< > $@
	@! cmp -s $< $@ || { echo "model: RESET_RUN not found"; exit 1; }

$(MODEL_BUILD)/bdc_messages_idle: $(MODEL_BUILD)/bdc_messages_idle.m
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	rumur $(MODEL_RUMUR_FLAGS) $< --output $@.c
	cc $(MODEL_CFLAGS) $@.c -o $@

# ---------------------------------------------------------------- checks
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  code=0; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1 || code=$$?; \
	  if [ $$code -eq 0 ] && grep -q "No error found" $$log; then \
	    echo "model $$name: PASS, $$(grep 'states,' $$log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "model $$name: FAIL (exit $$code), see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# A fault passes here only when its sed changes the model and the checker
# then reports an error. The recipes run under the Makefile's -e, so a
# verifier's exit status is caught with || rather than read from $?.
model-faults:
	@command -v rumur >/dev/null || { echo "model-faults: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/faults
	@status=0; \
	for pair in $(MODEL_FAULTS); do \
	  name=$${pair%%:*}; \
	  fault=$${pair##*:}; \
	  base=$(MODEL_BUILD)/faults/$$fault; \
	  sed -f $(MODEL_SOURCE)/faults/$$fault.sed $(MODEL_SOURCE)/$$name.m > $$base.m; \
	  if cmp -s $(MODEL_SOURCE)/$$name.m $$base.m; then \
	    echo "fault $$fault: FAIL, patch does not apply"; \
	    status=1; \
	    continue; \
	  fi; \
	  if ! rumur $(MODEL_RUMUR_FLAGS) $$base.m --output $$base.c > $$base.gen.log 2>&1 \
	     || ! cc $(MODEL_CFLAGS) $$base.c -o $$base; then \
	    echo "fault $$fault: FAIL, variant does not build"; \
	    status=1; \
	    continue; \
	  fi; \
	  code=0; \
	  timeout $(MODEL_TIME_LIMIT) $$base > $$base.log 2>&1 || code=$$?; \
	  if [ $$code -eq 1 ] && grep -q "error trace for" $$base.log; then \
	    echo "fault $$fault: caught, $$(grep -A2 'error trace for' $$base.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "fault $$fault: FAIL, not caught (exit $$code)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
