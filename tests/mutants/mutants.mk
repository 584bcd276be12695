# ============================================================================
# mutants.mk : proofs for the mutants that the bench cannot catch
# ============================================================================
# Included by the Makefile after checks.mk, which brings the equivalence
# checker's settings. Each mutant is a patch on a copy of rtl/ in the build
# folder, never on rtl/ itself.

include tools/mutant_equiv.mk

MUTANTS_DIR   ?= $(BUILD)/mutants
MUTANT_SRC    := tests/mutants

MUTANT_BANK_RTL := rtl/common/svc_pkg.sv rtl/common/svc_sync.sv rtl/common/svc_clock_gate.sv \
                   rtl/bank/svc_array.sv rtl/bank/svc_atomic.sv rtl/bank/svc_bank_input.sv \
                   rtl/bank/svc_bank_pipe.sv rtl/bank/svc_sweep.sv rtl/bank/svc_wake_queue.sv \
                   rtl/bank/svc_wt_queue.sv rtl/bank/svc_bank_ring.sv rtl/bank/svc_bank.sv
MUTANT_RING_RTL := rtl/common/svc_sync.sv rtl/common/svc_clock_gate.sv rtl/top/svc_tap.sv \
                   rtl/bank/svc_bank_ring.sv

MUTANT_QUIET_HARNESS := $(MUTANT_SRC)/svc_proof_clocks.sv $(MUTANT_SRC)/svc_bank_quiet.sv
MUTANT_RING_HARNESS  := $(MUTANT_SRC)/svc_proof_clocks.sv $(MUTANT_SRC)/svc_ring_path.sv

.PHONY: check-mutants check-mutant-settings-seen check-mutant-settings-fault \
        check-mutant-ring-capture check-mutant-ring-capture-shows

check-mutants:
	@$(MAKE) --no-print-directory -k check-mutant-settings-seen check-mutant-settings-fault \
	  check-mutant-ring-capture check-mutant-ring-capture-shows

# ----------------------------------------------------------------------------
# Mutated copies of rtl/
# ----------------------------------------------------------------------------
$(MUTANTS_DIR)/%/rtl.done: $(MUTANT_SRC)/%.patch $(wildcard rtl/*/*.sv)
	@rm -rf $(MUTANTS_DIR)/$* && mkdir -p $(MUTANTS_DIR)/$*
	@cp -r rtl $(MUTANTS_DIR)/$*/rtl
	@patch -s -p1 -d $(MUTANTS_DIR)/$* < $<
	@touch $@

# mutant_check: check name, patch name, harness top, RTL list, harness files,
# parameters, reset ticks, expected verdict
mutant_check = MUTANT_CHECK=$(1) MUTANT_TOP=$(3) MUTANT_DIR=$(MUTANTS_DIR)/$(2)/$(1) \
	MUTANT_GOLDEN="$(4) $(5)" MUTANT_CANDIDATE="$(addprefix $(MUTANTS_DIR)/$(2)/,$(4)) $(5)" \
	MUTANT_LIBS="$(LIBS_SS)" MUTANT_PARAMS="$(6)" MUTANT_RESET_CYCLES=$(7) MUTANT_EXPECT=$(8) \
	MUTANT_WALL_S=$(MUTANT_WALL_S) $(MUTANT_EQUIV_RUN)

# ----------------------------------------------------------------------------
# Settings seen register set by reset
# ----------------------------------------------------------------------------
# The whole bank with both clocks free, and requests held off for 8 core
# cycles after each core reset, as the top's ports are until the sweep ends.
check-mutant-settings-seen: $(MUTANTS_DIR)/settings_seen_set/rtl.done
	@$(call mutant_check,$@,settings_seen_set,svc_bank_quiet,$(MUTANT_BANK_RTL),$(MUTANT_QUIET_HARNESS),RATIO=0 QUIET=8,8,equivalent)

# A lost reload after the core reset must show in the same set-up.
check-mutant-settings-fault: $(MUTANTS_DIR)/settings_reload_lost/rtl.done
	@$(call mutant_check,$@,settings_reload_lost,svc_bank_quiet,$(MUTANT_BANK_RTL),$(MUTANT_QUIET_HARNESS),RATIO=0 QUIET=8,8,different)

# ----------------------------------------------------------------------------
# Ring-side acknowledge capture stage set by reset
# ----------------------------------------------------------------------------
# The TAP and one bank segment, with at least 8 core edges between ring
# edges. Without core resets after the first no difference is expected.
check-mutant-ring-capture: $(MUTANTS_DIR)/ring_capture_set/rtl.done
	@$(call mutant_check,$@,ring_capture_set,svc_ring_path,$(MUTANT_RING_RTL),$(MUTANT_RING_HARNESS),RATIO=8 CORE_RESETS=0,8,equivalent)

# With core resets free it shows, in a counter read that straddles one.
check-mutant-ring-capture-shows: $(MUTANTS_DIR)/ring_capture_set/rtl.done
	@$(call mutant_check,$@,ring_capture_set,svc_ring_path,$(MUTANT_RING_RTL),$(MUTANT_RING_HARNESS),RATIO=8 CORE_RESETS=1,8,different)
