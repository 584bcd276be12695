# ============================================================================
# mutants.mk : mutants that the sign-off draw leaves out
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
        check-mutant-ring-capture check-mutant-ring-capture-shows check-mutant-gates

check-mutants:
	@$(MAKE) --no-print-directory -k check-mutant-settings-seen check-mutant-settings-fault \
	  check-mutant-ring-capture check-mutant-ring-capture-shows check-mutant-gates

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

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------
# Each mutant moves one gate enable: held high, held low, taken from the wrong
# stage's valid, or swapped between the read and write gates of one macro.
# Every run of the bench goes over the mutated RTL with the activity probe
# bound in, and a mutant of the array or its forward register also goes
# through the array lockstep. The unmutated RTL must pass all three first,
# with all 17 probes of each of the 8 banks reporting in every run. A run or
# lockstep that ends without its verdict fails the check.
# A gate held high loads only data that no reader takes, so the bench cannot
# see it and only the probe, which counts an edge without its stage's valid,
# catches it. A derivative's make file sets its design file, mutants, array
# binds, probe count and any hold check of the lockstep.
GATE_DESIGN  ?= design.json
GATE_MUTANTS ?= word_gate_open read_gate_open read_gate_late_valid row_gate_early_valid result_gate_shut \
                array_write_gate_open array_read_gate_shut array_gates_swapped forward_gate_shut
GATE_DIR     := $(MUTANTS_DIR)/gates
GATE_MODELS  := model/$(ARRAY_MACRO).sv model/cells/ICGx1_ASAP7_75t_R.v
GATE_PROBE   := $(MUTANT_SRC)/svc_gate_activity.sv
GATE_PROBES  ?= 136

# Array binds of another wrapper replace those of the probe file, which name
# the 3.1 wrapper's clocks.
GATE_ARRAY_BINDS ?=
ifneq ($(strip $(GATE_ARRAY_BINDS)),)
GATE_PROBE   := $(GATE_DIR)/svc_gate_activity_bank.sv $(GATE_ARRAY_BINDS)
endif

$(GATE_DIR)/svc_gate_activity_bank.sv: $(MUTANT_SRC)/svc_gate_activity.sv
	@mkdir -p $(@D)
	@sed '/^bind svc_array /,/);$$/d' $< > $@

# A hold check joins the lockstep where set. Read data that change in a cycle
# without a read fail the lockstep, and a run without its one report is not
# judged.
GATE_HOLD_CHECK ?=

# gate_hold_verdict: name
define gate_hold_verdict
changes=$$(awk '/^array hold: .* cycles /{n += $$NF} END {print n + 0}' $(GATE_DIR)/$(1)/array.log); \
idle=$$(awk '/^array hold: .* cycles /{n += $$(NF-2)} END {print n + 0}' $(GATE_DIR)/$(1)/array.log); \
if [ $$(grep -c '^array hold: .* cycles ' $(GATE_DIR)/$(1)/array.log) -ne 1 ]; then \
  lockstep="$$lockstep, hold check without report"; broken=$$((broken + 1)); \
elif [ $$changes -gt 0 ]; then \
  [ "$$lockstep" = pass ] && lockstep=fail; \
  lockstep="$$lockstep, read data changed in $$changes of $$idle cycles without a read"; \
fi
endef

# gate_mutant_run: name, folder that holds its rtl/
define gate_mutant_run
mkdir -p $(GATE_DIR)/$(1); \
sed "s|^rtl/|$(2)/rtl/|" $(GATE_DIR)/design.f > $(GATE_DIR)/$(1)/bench.f; \
printf '%s\n' $(GATE_MODELS) $(GATE_PROBE) >> $(GATE_DIR)/$(1)/bench.f; \
runs=0; failed=0; broken=0; unprobed=0; extra=0; missing=0; \
while read -r args; do \
  runs=$$((runs + 1)); log=$(GATE_DIR)/$(1)/run$$runs.log; \
  $(call sim_run,$(GATE_DIR)/$(1)/bench.f,svc_tb,1,$$args) > $$log 2>&1; \
  if grep -q '^BENCH FAIL' $$log; then failed=$$((failed + 1)); \
  elif ! grep -q '^BENCH PASS' $$log; then broken=$$((broken + 1)); fi; \
  [ $$(grep -c '^gate activity: .* cycles ' $$log) -eq $(GATE_PROBES) ] || unprobed=$$((unprobed + 1)); \
  extra=$$((extra + $$(awk '/^gate activity: .* cycles /{n += $$(NF-2)} END {print n + 0}' $$log))); \
  missing=$$((missing + $$(awk '/^gate activity: .* cycles /{n += $$NF} END {print n + 0}' $$log))); \
done < $(GATE_DIR)/runs.txt; \
lockstep="not run"; \
case $(1) in original|array_*|forward_*) \
  { grep -v '^//' $(ARRAY_LOCKSTEP) | sed "s|^rtl/|$(2)/rtl/|"; printf '%s\n' $(strip $(ARRAY_EXTRA) $(GATE_HOLD_CHECK)); } \
    > $(GATE_DIR)/$(1)/array.f; \
  $(call sim_run,$(GATE_DIR)/$(1)/array.f,svc_array_lockstep_tb,1,+seed=1) > $(GATE_DIR)/$(1)/array.log 2>&1; \
  if grep -q '^ARRAY LOCKSTEP PASS' $(GATE_DIR)/$(1)/array.log; then lockstep=pass; \
  elif grep -q '^ARRAY LOCKSTEP FAIL: read data differs' $(GATE_DIR)/$(1)/array.log; then \
    lockstep="fail, $$(grep -m1 '^  mismatches' $(GATE_DIR)/$(1)/array.log | awk '{print $$2}') mismatches"; \
  else lockstep="without verdict"; broken=$$((broken + 1)); fi$(if $(GATE_HOLD_CHECK),; $(call gate_hold_verdict,$(1))) ;; \
esac; \
summary="bench $$failed of $$runs runs failed, $$broken without verdict, $$unprobed short of probes, probe $$extra extra and $$missing missing edges, lockstep $$lockstep"
endef

check-mutant-gates: $(GATE_MUTANTS:%=$(MUTANTS_DIR)/%/rtl.done) $(GATE_PROBE)
	@mkdir -p $(GATE_DIR)
	@python3 -c 'import json; design = json.load(open("$(GATE_DESIGN)")); print("\n".join(design["files"] + design["bench"]["files"]))' \
	  > $(GATE_DIR)/design.f
	@python3 -c 'import json; print("\n".join(json.load(open("$(GATE_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(GATE_DIR)/runs.txt
	@status=0; \
	$(call gate_mutant_run,original,.); \
	if [ $$failed -eq 0 ] && [ $$broken -eq 0 ] && [ $$unprobed -eq 0 ] && [ $$extra -eq 0 ] && [ $$missing -eq 0 ] \
	   && [ "$$lockstep" = pass ]; then \
	  echo "PASS  check-mutant-gates  original: $$summary"; \
	else \
	  echo "FAIL  check-mutant-gates  original: $$summary"; status=1; \
	fi; \
	for mutant in $(GATE_MUTANTS); do \
	  $(call gate_mutant_run,$$mutant,$(MUTANTS_DIR)/$$mutant); \
	  if [ $$broken -gt 0 ]; then \
	    echo "FAIL  check-mutant-gates  $$mutant not judged: $$summary"; status=1; \
	  elif [ $$failed -gt 0 ] || [ $$extra -gt 0 ] || [ $$missing -gt 0 ] || [ "$${lockstep%%,*}" = fail ]; then \
	    echo "PASS  check-mutant-gates  $$mutant caught: $$summary"; \
	  else \
	    echo "FAIL  check-mutant-gates  $$mutant survived: $$summary"; status=1; \
	  fi; \
	done; \
	exit $$status
