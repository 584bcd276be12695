# ============================================================================
# model.mk : protocol model runs, outside continuous integration
# ============================================================================

MODEL_DIR   := model/murphi
MODEL_BUILD ?= $(BUILD)/murphi
MODEL_RUN   := $(MODEL_DIR)/run_model.sh

# Queues of depth 1 reach the full-queue cases within two requests.
SHALLOW     := WAKE_DEPTH=1 WT_DEPTH=1 TRANSIT_DEPTH=1

# Both addresses take every op of the 1.0 mix, with no semaphore and no
# traffic of other rows.
FULL_MIX    := SEMAPHORE=false OTHER_WAKES=0 OTHER_WRITES=0

# Release (ADD 1), INSTALL and ACQUIRE only. With STORE and WAIT_NE as well
# the run exceeds five minutes on one core.
ACQUIRE_REQUESTS := FIRST_REQUEST=2 LAST_REQUEST=4

.PHONY: model model-mutants

model:
	$(MODEL_RUN) $(MODEL_DIR)/svc_messages.m $(MODEL_BUILD)
	$(MODEL_RUN) $(MODEL_DIR)/svc_messages.m $(MODEL_BUILD) $(FULL_MIX)
	$(MODEL_RUN) $(MODEL_DIR)/svc_pipeline.m $(MODEL_BUILD)
	$(MODEL_RUN) $(MODEL_DIR)/svc_pipeline.m $(MODEL_BUILD) $(SHALLOW)
	$(MODEL_RUN) $(MODEL_DIR)/svc_pipeline.m $(MODEL_BUILD) $(ACQUIRE_REQUESTS)
	$(MODEL_RUN) $(MODEL_DIR)/svc_pipeline.m $(MODEL_BUILD) $(ACQUIRE_REQUESTS) $(SHALLOW)

# Each design rule switched off must give a counterexample.
model-mutants:
	$(MODEL_RUN) --expect-fail $(MODEL_DIR)/svc_messages.m $(MODEL_BUILD) $(FULL_MIX) REPLACE_GUARD=false
	$(MODEL_RUN) --expect-fail $(MODEL_DIR)/svc_messages.m $(MODEL_BUILD) $(FULL_MIX) L2_ORDERED=false
	$(MODEL_RUN) --expect-fail $(MODEL_DIR)/svc_messages.m $(MODEL_BUILD) $(FULL_MIX) INSTALL_QUIET=false
	$(MODEL_RUN) --expect-fail $(MODEL_DIR)/svc_messages.m $(MODEL_BUILD) $(FULL_MIX) KEEP_EARLY=false
	$(MODEL_RUN) --expect-fail $(MODEL_DIR)/svc_messages.m $(MODEL_BUILD) ACQUIRE_REISSUE=false
	$(MODEL_RUN) --expect-fail $(MODEL_DIR)/svc_messages.m $(MODEL_BUILD) KEEP_EARLY_ACQUIRE=false
	$(MODEL_RUN) --expect-fail $(MODEL_DIR)/svc_messages.m $(MODEL_BUILD) L2_CAS_ACQUIRE=false
	$(MODEL_RUN) --expect-fail $(MODEL_DIR)/svc_pipeline.m $(MODEL_BUILD) BYPASS_RESULT=false
	$(MODEL_RUN) --expect-fail $(MODEL_DIR)/svc_pipeline.m $(MODEL_BUILD) FORWARD_ROW=false
	$(MODEL_RUN) --expect-fail $(MODEL_DIR)/svc_pipeline.m $(MODEL_BUILD) SAME_ROW_READ=false
	$(MODEL_RUN) --expect-fail $(MODEL_DIR)/svc_pipeline.m $(MODEL_BUILD) NEXT_QUEUE_VIEW=false
	$(MODEL_RUN) --expect-fail $(MODEL_DIR)/svc_pipeline.m $(MODEL_BUILD) NEXT_QUEUE_VIEW=false $(SHALLOW)
	$(MODEL_RUN) --expect-fail $(MODEL_DIR)/svc_pipeline.m $(MODEL_BUILD) $(ACQUIRE_REQUESTS) BYPASS_RESULT=false
	$(MODEL_RUN) --expect-fail $(MODEL_DIR)/svc_pipeline.m $(MODEL_BUILD) $(ACQUIRE_REQUESTS) NEXT_QUEUE_VIEW=false $(SHALLOW)
