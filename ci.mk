# ============================================================================
# ci.mk : checks of every landing
# ============================================================================
# Each step runs whatever the others give, and the summary line counts them.
# The function check measures coverage and draws mutants.

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
CI_DIR       := $(BUILD)/ci
CI_STEPS     := check-macro-corners check-cases ci-function ci-function-bank check-merge ci-array ci-flow-bank check-bank ci-checks ci-early-bank ci-early-top

# The derivative on the 64x64 register file: its bench, lockstep, bank flow
# with equivalence and early sign-off, without mutants.
CI_VARIANTS      := 64x64
CI_VARIANT_STEPS := ci-bench check-merge ci-array ci-flow-bank check-bank ci-checks ci-early-bank ci-early-top

.PHONY: ci ci-bench $(CI_STEPS)

ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	for variant in $(CI_VARIANTS); do \
	  for step in $(CI_VARIANT_STEPS); do \
	    if $(MAKE) --no-print-directory VARIANT=$$variant $$step; then \
	      passed=$$((passed + 1)); echo "ci: $$variant $$step passed"; \
	    else \
	      failed=$$((failed + 1)); echo "ci: $$variant $$step FAILED"; \
	    fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants of the top's bench
# ----------------------------------------------------------------------------
ci-function:
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/ci_function

# The same on the bank's configuration, with the bank's mutants drawn from its
# own RTL.
ci-function-bank:
	$(SIGNOFF) run $(BANK_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/ci_function_bank

# The bench alone, on the top's configuration.
ci-bench:
	$(SIGNOFF) run $(TOP_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_bench

# ----------------------------------------------------------------------------
# Array wrapper against the withdrawn array
# ----------------------------------------------------------------------------
# The bench's summary and verdict are printed. A log without them, from a
# failed build or a crash, is shown by its last lines and fails too.
# The wrapper gates each macro clock, so the clock gate and the cell's model
# join the locked list of sources.
ARRAY_SEED ?= 1
ARRAY_EXTRA := rtl/common/svc_clock_gate.sv model/cells/ICGx1_ASAP7_75t_R.v

ci-array:
	@mkdir -p $(CI_DIR)
	@{ grep -v '^//' $(ARRAY_LOCKSTEP); printf '%s\n' $(ARRAY_EXTRA); } > $(CI_DIR)/array_lockstep.f
	@$(call sim_run,$(CI_DIR)/array_lockstep.f,svc_array_lockstep_tb,$(ARRAY_SEED),+seed=$(ARRAY_SEED)) \
	  > $(CI_DIR)/array_lockstep.log 2>&1; status=$$?; \
	if grep -q "^array lockstep summary" $(CI_DIR)/array_lockstep.log; then \
	  sed -n '/^array lockstep summary/,/^ARRAY LOCKSTEP/p' $(CI_DIR)/array_lockstep.log; \
	else \
	  tail -5 $(CI_DIR)/array_lockstep.log; \
	  echo "ARRAY LOCKSTEP FAIL: no summary in $(CI_DIR)/array_lockstep.log"; \
	fi; \
	test $$status -eq 0 && grep -q "^ARRAY LOCKSTEP PASS" $(CI_DIR)/array_lockstep.log

# ----------------------------------------------------------------------------
# Constraints and taps of both levels before routing
# ----------------------------------------------------------------------------
# The bank is judged on its placed DEF. The top is judged on its synthesized
# netlist, which needs the bank's views, so the bank is taken through routing
# first; that takes under a minute.
ci-early-bank: $(BANK_DIR)/5_place.odb
	$(SIGNOFF) run $(BANK_CONFIG) --early $(BANK_DIR)/5_place.def -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/ci_early_bank

ci-early-top: views-bank
	$(MAKE) --no-print-directory synth-top
	$(SIGNOFF) run $(TOP_CONFIG) --early $(TOP_NETLIST) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/ci_early_top

# ============================================================================
# Full sign-off, outside CI
# ============================================================================
# Every level from its sources to GDS, then the sign-off command on the bank
# and on the top, one at a time, then the project's own checks. Each step runs
# whatever the others give, and the target fails if one did.
# Release 3.1 first, then each derivative in its own build folder.
SIGNOFF_STEPS    := signoff-build signoff-bank signoff-top checks
SIGNOFF_VARIANTS := 64x64

.PHONY: signoff signoff-build signoff-bank signoff-top

signoff:
	@passed=0; failed=0; \
	for variant in 3.1 $(SIGNOFF_VARIANTS); do \
	  for step in $(SIGNOFF_STEPS); do \
	    if $(MAKE) --no-print-directory VARIANT=$${variant#3.1} $$step; then \
	      passed=$$((passed + 1)); echo "signoff: $$variant $$step passed"; \
	    else \
	      failed=$$((failed + 1)); echo "signoff: $$variant $$step FAILED"; \
	    fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The hand-off views come before sign-off, whose planted flat-timing fault
# reads them.
signoff-build:
	$(MAKE) --no-print-directory gds-bank views-bank power-bank
	$(MAKE) --no-print-directory gds-top
	$(MAKE) --no-print-directory views

# The release bars: every check, and nothing may stay open.
SIGNOFF_RELEASE ?= --release

signoff-bank:
	$(SIGNOFF) run $(BANK_CONFIG) $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/svc_bank

signoff-top:
	$(SIGNOFF) run $(TOP_CONFIG) $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/svc_top

# ============================================================================
# Pictures for the documents
# ============================================================================
# Small copies of the routed layouts' pictures, committed under doc/img.
IMAGE_CONVERT ?= convert

.PHONY: pictures
pictures: doc/img/svc_top.png doc/img/svc_bank.png doc/img/svc_bank_placed.png

doc/img/svc_top.png: $(TOP_DIR)/$(TOP)_routed.png
	$(IMAGE_CONVERT) $< -resize 640x -colors 64 $@

doc/img/svc_bank.png: $(BANK_DIR)/$(BANK)_routed.png
	$(IMAGE_CONVERT) $< -resize 480x -colors 64 $@

# The placed bank, with its spare groups marked.
doc/img/svc_bank_placed.png: $(BANK_DIR)/$(BANK)_placed.png
	$(IMAGE_CONVERT) $< -resize 480x -colors 64 $@

# The derivative's bank at its global route, with the congestion hatched.
.PHONY: pictures-64x64
pictures-64x64:
	$(MAKE) --no-print-directory VARIANT=64x64 doc/img/svc_bank_64x64_congestion.png doc/img/svc_top_64x64.png

doc/img/svc_bank_64x64_congestion.png: $(BANK_DIR)/$(BANK)_congestion.png
	$(IMAGE_CONVERT) $< -resize 640x -colors 64 $@

doc/img/svc_top_64x64.png: $(TOP_DIR)/$(TOP)_routed.png
	$(IMAGE_CONVERT) $< -resize 640x -colors 64 $@
