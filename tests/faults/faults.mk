# ============================================================================
# faults.mk : planted faults that the own checks must catch
# ============================================================================

FAULTS_DIR := $(BUILD)/faults

.PHONY: check-faults check-array-fault

check-faults: check-array-fault

# ----------------------------------------------------------------------------
# Array wrapper without same-row forwarding
# ----------------------------------------------------------------------------
# The tracked files are copied from the working tree, so the fault is tried on
# the bench and wrapper as they stand. The catch must be the bench's mismatch
# verdict: a build error or a crash of the copy counts as a miss.
ARRAY_FAULT_DIR   := $(FAULTS_DIR)/array_no_forward
ARRAY_FAULT_PATCH ?= tests/faults/array_no_forward.patch
ARRAY_FAULT_WORDS := ARRAY LOCKSTEP FAIL: read data differs from the model

check-array-fault:
	@rm -rf $(ARRAY_FAULT_DIR)
	@mkdir -p $(ARRAY_FAULT_DIR)/project
	@git ls-files -z | xargs -0 cp --parents -t $(ARRAY_FAULT_DIR)/project
	@patch -s -p1 -d $(ARRAY_FAULT_DIR)/project < $(ARRAY_FAULT_PATCH)
	@log=$(ARRAY_FAULT_DIR)/ci_array.log; \
	if $(MAKE) --no-print-directory -C $(ARRAY_FAULT_DIR)/project ci-array \
	     BUILD=$(abspath $(ARRAY_FAULT_DIR))/build > $$log 2>&1; then \
	  cat $$log; \
	  echo "FAIL  check-array-fault  ci-array passed on the wrapper without same-row forwarding"; exit 1; \
	elif grep -q "^$(ARRAY_FAULT_WORDS)" $$log; then \
	  count=$$(grep -m1 '^  mismatches' $$log | awk '{print $$2}'); \
	  echo "PASS  check-array-fault  expected failure of ci-array, $$count mismatches: $(ARRAY_FAULT_WORDS)"; \
	else \
	  tail -5 $$log; \
	  echo "FAIL  check-array-fault  ci-array failed without '$(ARRAY_FAULT_WORDS)' (see $$log)"; exit 1; \
	fi
