# ============================================================================
# cases.mk : generated case lists rebuilt and compared
# ============================================================================

BUILD            ?= build
CASES_DIR        ?= $(BUILD)/cases
CASES_GENERATORS ?= tests/generators
CASES_REFERENCE  ?= tests/cases

# Case lists written by a generator of the same name. Every other file in
# tests/cases is kept by hand.
GENERATED_CASES := \
  acquire_distances \
  acquire_meet \
  acquire_values \
  acquire_wake_full \
  acquire_wt_full \
  busy_wake \
  hot_flag \
  install_hit_queued \
  pipeline_c10_free_entry \
  pipeline_c6_bypass \
  pipeline_c7_forward_row \
  pipeline_c8_same_row_read \
  pipeline_c9_next_queue_view \
  replace_beside_hot \
  ring_reset_access \
  transit_fill \
  wt_entries

.PHONY: check-cases

# A missing generator, a generator that fails or writes nothing, and any
# byte of difference all fail the check.
check-cases:
	@mkdir -p $(CASES_DIR); \
	status=0; \
	for name in $(GENERATED_CASES); do \
	  generator=$(CASES_GENERATORS)/$$name.py; \
	  output=$(CASES_DIR)/$$name.hex; \
	  log=$(CASES_DIR)/$$name.log; \
	  rm -f $$output; \
	  if [ ! -f $$generator ]; then \
	    echo "FAIL  check-cases  $$name.hex: no generator $$generator"; status=1; \
	  elif ! python3 -B $$generator $$output > $$log 2>&1; then \
	    tail -n 5 $$log; echo "FAIL  check-cases  $$name.hex: $$generator failed"; status=1; \
	  elif difference=$$(cmp $$output $(CASES_REFERENCE)/$$name.hex 2>&1); then \
	    echo "PASS  check-cases  $$name.hex"; \
	  else \
	    echo "FAIL  check-cases  $$name.hex: $$difference"; status=1; \
	  fi; \
	done; \
	exit $$status
