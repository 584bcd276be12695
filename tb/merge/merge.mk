# ============================================================================
# merge.mk : write-through merge test of the top
# ============================================================================

# The top and bank RTL of the design that VARIANT selects, with its array
# macro model. The lists are expanded when the rule runs, because the top's
# list is set in flow/top/top.mk.
MERGE_DIR    = $(BUILD)/checks/merge
MERGE_RTL   ?= $(TOP_RTL) $(filter-out rtl/common/%,$(BANK_RTL))
MERGE_MODELS = model/$(ARRAY_MACRO).sv model/cells/ICGx1_ASAP7_75t_R.v
MERGE_BENCH  = tb/merge/svc_merge_tb.sv
MERGE_SEED  ?= 1

# The summary and verdict are printed. A log without a verdict, from a failed
# build or a crash, is shown by its last lines and fails too.
.PHONY: check-merge
check-merge:
	@mkdir -p $(MERGE_DIR)
	@printf '%s\n' $(MERGE_RTL) $(MERGE_MODELS) $(MERGE_BENCH) > $(MERGE_DIR)/merge.f
	@$(call sim_run,$(MERGE_DIR)/merge.f,svc_merge_tb,$(MERGE_SEED),) > $(MERGE_DIR)/merge.log 2>&1; status=$$?; \
	grep -E '^merge: (error|case)' $(MERGE_DIR)/merge.log | head -12; \
	if grep -q '^MERGE TEST ' $(MERGE_DIR)/merge.log; then \
	  grep -E '^(merge summary|MERGE TEST )' $(MERGE_DIR)/merge.log; \
	else \
	  tail -8 $(MERGE_DIR)/merge.log; \
	  echo "MERGE TEST FAIL: no verdict in $(MERGE_DIR)/merge.log"; \
	fi; \
	echo "merge: simulator exit $$status, log $(MERGE_DIR)/merge.log"; \
	test $$status -eq 0 && grep -q '^MERGE TEST PASS' $(MERGE_DIR)/merge.log
