# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================
# Included by the Makefile after tools/tools.mk. The checks read what the
# flows have built and fail on anything missing: none of them builds a stage.

include tools/sim.mk tools/equiv.mk

CHECKS_DIR   ?= $(BUILD)/checks
SIGNOFF_DIR  ?= $(BUILD)/signoff
KIT_VERILOG  := $(PLATFORM_DIR)/verilog/stdcell

.PHONY: checks ci-checks check-flat-timing check-scan check-xprop check-targets check-targets-layout check-equiv \
        check-floorplan-targets check-macro-clocks

# Every check runs, whatever the others give, and the target fails if one
# does. CI runs the flow through global placement first.
CHECKS_MAKEFILES ?= Makefile
checks_make       = $(MAKE) --no-print-directory -k $(addprefix -f ,$(CHECKS_MAKEFILES))

checks:
	@$(checks_make) check-flat-timing check-scan check-xprop check-targets check-macro-clocks

ci-checks:
	@$(checks_make) check-equiv check-floorplan-targets

# ============================================================================
# Equivalence of the CI flow's last netlist
# ============================================================================
# The CI flow ends with the bank after global placement, its scan chains
# stitched.
check-equiv:
	@EQUIV_TOP=$(BANK) EQUIV_DIR=$(CHECKS_DIR)/equiv EQUIV_DB=$(if $(EQUIV_NETLIST),,$(BANK_DIR)/4_global.odb) EQUIV_NETLIST=$(EQUIV_NETLIST) \
	EQUIV_RTL="$(BANK_RTL)" EQUIV_LIBS="$(LIBS_SS)" EQUIV_CLOCKS="clk ring_clk" \
	EQUIV_SCAN_EN=scan_en EQUIV_SCAN_OUT=scan_out EQUIV_WALL_S=$(EQUIV_WALL_S) PNR_RUN="$(PNR_RUN)" \
	SYNTH_TOP=$(BANK) SYNTH_RESETS="rst ring_rst" SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(LIBS_SS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SYNTH_RTL="$(BANK_RTL)" \
	SYNTH_SDC=$(BANK_SDC_FUNC) SYNTH_SDC_DIR=/opt/signoff \
	  $(EQUIV_RUN)

# ============================================================================
# Array clock pins behind their gates
# ============================================================================
# The routed bank: each macro clock pin through buffers alone to a clock gate
# that serves it alone.
MACRO_CLOCKS_DB ?= $(BANK_TARGET_DB)

check-macro-clocks:
	@mkdir -p $(CHECKS_DIR)
	@INPUT_DB=$(MACRO_CLOCKS_DB) MACRO=$(ARRAY_MACRO) $(PNR_RUN) -log $(CHECKS_DIR)/macro_clocks.log \
	  scripts/macro_clocks.tcl < /dev/null > /dev/null; status=$$?; \
	grep -h -E '^(PASS|FAIL)' $(CHECKS_DIR)/macro_clocks.log || echo "FAIL  check-macro-clocks  no verdict in $(CHECKS_DIR)/macro_clocks.log"; \
	test $$status -eq 0 && grep -q '^PASS  check-macro-clocks' $(CHECKS_DIR)/macro_clocks.log

# ============================================================================
# Unknown control outputs after reset
# ============================================================================
# The RTL from three seeds, then the synthesized netlists from one, whose
# cell models are written as for the scan check.
XPROP_DIR     := $(CHECKS_DIR)/xprop
XPROP_RTL     ?= $(TOP_RTL) $(filter-out rtl/common/%,$(BANK_RTL))
XPROP_MODELS  := model/$(ARRAY_MACRO).sv model/cells/ICGx1_ASAP7_75t_R.v
XPROP_BENCH   := tb/xprop/svc_xprop_tb.sv
XPROP_SEEDS   ?= 1 2 3
XPROP_BANK_NETLIST ?= $(BANK_NETLIST)
XPROP_TOP_NETLIST  ?= $(TOP_NETLIST)
XPROP_NETLISTS     ?= $(XPROP_BANK_NETLIST) $(XPROP_TOP_NETLIST)

# The netlist run binds the bench's clock gate probe into every ICG cell that
# has a model, and passes the ICG count of each netlist for the bench to match.
xprop_icg_count = $$(grep -cE '^\s*ICG\w+\s' $(1) || true)

# xprop_judge: run name, log, simulator exit status
define xprop_judge
figure=$$(grep -h '^xprop: [0-9]* core' $(2) | sed 's/^xprop: //'); \
if [ $(3) -eq 0 ] && grep -q '^XPROP PASS' $(2) && [ -n "$$figure" ]; then \
  echo "PASS  check-xprop  $(1): $$figure"; \
else \
  grep -m3 -E 'xprop: unknown|rror' $(2); \
  echo "FAIL  check-xprop  $(1): exit $(3), $${figure:-no summary line} (see $(2))"; status=1; \
fi
endef

check-xprop:
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(XPROP_RTL) $(XPROP_MODELS) $(XPROP_BENCH) > $(XPROP_DIR)/rtl.f
	@status=0; \
	for seed in $(XPROP_SEEDS); do \
	  $(call sim_run,$(XPROP_DIR)/rtl.f,svc_xprop_tb,$$seed,+seed=$$seed) > $(XPROP_DIR)/rtl_seed$$seed.log 2>&1; \
	  run=$$?; $(call xprop_judge,RTL,$(XPROP_DIR)/rtl_seed$$seed.log,$$run); \
	done; \
	if python3 scripts/sim_cells.py --kit $(KIT_VERILOG) --model model/cells/ICGx1_ASAP7_75t_R.v \
	     --macro $(ARRAY_MACRO) --macro $(BANK) --out $(XPROP_DIR)/cells.v $(XPROP_NETLISTS) \
	     > $(XPROP_DIR)/cells.log 2>&1; then \
	  sed -n 's/^ *module \(ICG[A-Za-z0-9_]*\).*/bind \1 svc_xprop_gate_probe u_xprop_probe (.clk(CLK), .enable(ENA), .gated_clk(GCLK));/p' \
	    $(XPROP_DIR)/cells.v > $(XPROP_DIR)/gate_binds.sv; \
	  printf '%s\n' $(XPROP_DIR)/cells.v model/$(ARRAY_MACRO).sv $(XPROP_NETLISTS) $(XPROP_BENCH) \
	    $(XPROP_DIR)/gate_binds.sv > $(XPROP_DIR)/netlist.f; \
	  gates="+bank_gates=$(call xprop_icg_count,$(XPROP_BANK_NETLIST)) +top_gates=$(call xprop_icg_count,$(XPROP_TOP_NETLIST))"; \
	  if [ -s $(XPROP_DIR)/gate_binds.sv ]; then \
	    $(call sim_netlist_run,$(XPROP_DIR)/netlist.f,svc_xprop_tb,1,$(call sim_define,XPROP_NETLIST) +seed=1 $$gates) \
	      > $(XPROP_DIR)/netlist.log 2>&1; \
	    run=$$?; \
	  else \
	    echo "xprop: no ICG cell model in $(XPROP_DIR)/cells.v" > $(XPROP_DIR)/netlist.log; run=1; \
	  fi; \
	  $(call xprop_judge,synthesized netlists,$(XPROP_DIR)/netlist.log,$$run); \
	else \
	  cat $(XPROP_DIR)/cells.log; echo "FAIL  check-xprop  synthesized netlists: no cell models or netlists"; status=1; \
	fi; \
	exit $$status

# ============================================================================
# Scan shift through every chain
# ============================================================================
# Each level's stitched netlist: the routed one once it exists, else one
# written from the placed database.
SCAN_DIR      := $(CHECKS_DIR)/scan
SCAN_MODELS   := model/$(ARRAY_MACRO).sv
SCAN_BENCH    := tb/scan/svc_scan_tb.sv
SCAN_SEED     ?= 1
BANK_CHAINS_LOG ?= $(BANK_DIR)/4_global.log
TOP_CHAINS_LOG  ?= $(TOP_LOGS)/4_place.log

# scan_netlist: routed netlist, placed database, netlist to use
define scan_netlist
if [ -s $(1) ]; then \
  ln -sf $(abspath $(1)) $(3); echo "scan: $(notdir $(3)) is the routed netlist $(1)"; \
elif [ -s $(2) ]; then \
  rm -f $(3); \
  INPUT_DB=$(2) OUTPUT_NETLIST=$(3) $(PNR_RUN) -log $(3:.v=.log) scripts/write_netlist.tcl < /dev/null > /dev/null \
    || { echo "FAIL  check-scan  netlist not written from $(2)"; exit 1; }; \
  echo "scan: $(notdir $(3)) written from the placed database $(2), no routed netlist yet"; \
else \
  echo "FAIL  check-scan  neither $(1) nor $(2) exists"; exit 1; \
fi
endef

# scan_run: level, netlists, chain report arguments, simulator arguments
define scan_run
python3 scripts/sim_cells.py --kit $(KIT_VERILOG) --model model/cells/ICGx1_ASAP7_75t_R.v \
  --macro $(ARRAY_MACRO) --out $(SCAN_DIR)/$(1)_cells.v $(2) > $(SCAN_DIR)/$(1)_cells.log 2>&1 \
  || { cat $(SCAN_DIR)/$(1)_cells.log; echo "FAIL  check-scan  $(1): cell models"; exit 1; }; \
lengths=$$(python3 scripts/scan_lengths.py $(3)) || { echo "FAIL  check-scan  $(1): no chain report"; exit 1; }; \
printf '%s\n' $(SCAN_DIR)/$(1)_cells.v $(SCAN_MODELS) $(2) $(SCAN_BENCH) > $(SCAN_DIR)/$(1).f; \
$(call sim_netlist_run,$(SCAN_DIR)/$(1).f,svc_scan_tb,$(SCAN_SEED),$(4) +seed=$(SCAN_SEED) $$lengths) \
  > $(SCAN_DIR)/$(1).log 2>&1; status=$$?; \
figure=$$(grep -h '^scan: [0-9]* chains' $(SCAN_DIR)/$(1).log | sed 's/^scan: //'); \
if [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/$(1).log && [ -n "$$figure" ]; then \
  echo "PASS  check-scan  $(1): $$figure"; \
else \
  grep -E '^(ERROR|FATAL|scan: chain .*(delays|does not))|rror' $(SCAN_DIR)/$(1).log | head -8; \
  echo "FAIL  check-scan  $(1): exit $$status, $${figure:-no summary line} (see $(SCAN_DIR)/$(1).log)"; exit 1; \
fi
endef

.PHONY: check-scan-bank check-scan-top
check-scan: check-scan-bank check-scan-top

check-scan-bank:
	@mkdir -p $(SCAN_DIR)
	@$(call scan_netlist,$(BANK_FINAL)/$(BANK).v,$(BANK_DIR)/5_place.odb,$(SCAN_DIR)/$(BANK).v)
	@$(call scan_run,$(BANK),$(SCAN_DIR)/$(BANK).v,--bank-log $(BANK_CHAINS_LOG),)

check-scan-top: check-scan-bank
	@$(call scan_netlist,$(TOP_DIR)/final/$(TOP).v,$(TOP_DIR)/4_place.odb,$(SCAN_DIR)/$(TOP).v)
	@$(call scan_run,$(TOP),$(SCAN_DIR)/$(BANK).v $(SCAN_DIR)/$(TOP).v,--bank-log $(BANK_CHAINS_LOG) --top-log $(TOP_CHAINS_LOG),$(call sim_define,SCAN_TOP))

# ============================================================================
# Targets that sign-off does not measure
# ============================================================================
# Each level is judged on its latest stage's database.
latest_db      = $(lastword $(sort $(wildcard $(1)/[0-9]_*.odb)))
BANK_TARGET_DB ?= $(call latest_db,$(BANK_DIR))
TOP_TARGET_DB  ?= $(call latest_db,$(TOP_DIR))

# An ECO's list of the spare gates it used, for each level.
BANK_SPARES_USED ?=
TOP_SPARES_USED  ?=

# targets_db: level, database, stage, script (check_targets.tcl if none),
# list of used spares (none if empty)
define targets_db
if [ -z "$(2)" ] || [ ! -s "$(2)" ]; then \
  echo "FAIL  check-targets  $(1): no database '$(2)'"; exit 1; \
fi; \
LEVEL=$(1) STAGE=$(3) INPUT_DB=$(2) SPARES_USED=$(5) HOLD_LIMITS="$(HOLD_LIMITS_$(1))" PENDING_VARIANT=$(VARIANT) $(PNR_RUN) -log $(CHECKS_DIR)/targets/$(1)_$(3).log \
  $(or $(4),scripts/check_targets.tcl) < /dev/null > /dev/null; status=$$?; \
grep -h 'check-targets' $(CHECKS_DIR)/targets/$(1)_$(3).log; \
if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CHECKS_DIR)/targets/$(1)_$(3).log; then \
  echo "FAIL  check-targets  $(1): the script stopped (see $(CHECKS_DIR)/targets/$(1)_$(3).log)"; \
fi; \
echo "      check-targets  $(1) read from $(2)"; \
exit $$status
endef

# slvt_block: bank log, top log. The block's share counts eight banks (the
# top's bank instances) beside the top's own cells, against the limit of the
# bank's line.
define slvt_block
cat $(1) $(2) 2> /dev/null | awk '/check-targets  slvt  / && match($$0, /(bank|top): [0-9]+ of [0-9]+ cells/) { \
       split(substr($$0, RSTART, RLENGTH), field, /[: ]+/); slvt[field[1]] = field[2]; cells[field[1]] = field[4] } \
     /check-targets  slvt  *top:/ && match($$0, /[0-9]+ bank instances/) { banks = substr($$0, RSTART) + 0 } \
     /check-targets  slvt  *bank:/ && match($$0, /limit [0-9.]+%/) { limit = substr($$0, RSTART + 6) + 0 } \
     END { \
       if (!("bank" in cells) || !("top" in cells) || !banks || !limit) { \
         print "FAIL  check-targets  slvt         block: no SLVT line of both levels (see $(1) and $(2))"; exit 1 } \
       block = banks * slvt["bank"] + slvt["top"]; total = banks * cells["bank"] + cells["top"]; share = 100.0 * block / total; \
       printf "%-5s check-targets  slvt         block: %d of %d cells SLVT, %.2f%%, limit %g%% (%d x bank %d of %d, top %d of %d)\n", \
         share <= limit ? "PASS" : "FAIL", block, total, share, limit, banks, slvt["bank"], cells["bank"], slvt["top"], cells["top"]; \
       exit share > limit }'
endef

check-targets:
	@status=0; \
	$(checks_make) check-targets-layout || status=1; \
	$(checks_make) check-targets-hold check-targets-clock || status=1; \
	PENDING_VARIANT=$(VARIANT) python3 scripts/targets_signoff.py --signoff $(SIGNOFF_DIR) --route-log $(TOP_LOGS)/6_global_route.log \
	  $(BANK) $(TOP) || status=1; \
	exit $$status

# The layout's targets alone, without the sign-off figures, for a planted
# fault that sign-off runs while its own report is not yet written.
check-targets-layout:
	@mkdir -p $(CHECKS_DIR)/targets
	@rm -f $(CHECKS_DIR)/targets/bank_final.log $(CHECKS_DIR)/targets/top_final.log
	@status=0; \
	( $(call targets_db,bank,$(BANK_TARGET_DB),final,,$(BANK_SPARES_USED)) ) || status=1; \
	( $(call targets_db,top,$(TOP_TARGET_DB),final,,$(TOP_SPARES_USED)) ) || status=1; \
	$(call slvt_block,$(CHECKS_DIR)/targets/bank_final.log,$(CHECKS_DIR)/targets/top_final.log) || status=1; \
	exit $$status

# Edges over capacity at the end of the top's global route, alone, for a
# planted fault.
.PHONY: check-targets-overflow
check-targets-overflow:
	@PENDING_VARIANT=$(VARIANT) python3 scripts/targets_signoff.py --signoff $(SIGNOFF_DIR) \
	  --route-log $(TOP_LOGS)/6_global_route.log

# Hold repair cells of each level by class.
.PHONY: check-targets-hold check-targets-clock
check-targets-hold:
	@mkdir -p $(CHECKS_DIR)/targets
	@status=0; \
	( $(call targets_db,bank,$(BANK_TARGET_DB),hold,scripts/hold_cells.tcl) ) || status=1; \
	( $(call targets_db,top,$(TOP_TARGET_DB),hold,scripts/hold_cells.tcl) ) || status=1; \
	exit $$status

# Skew of clk at SS, with both levels' routed netlists and parasitics read
# flat.
check-targets-clock:
	@mkdir -p $(CHECKS_DIR)
	@$(flat_env) scripts/flat_timing.sh clock

# The CI flow places the bank only.
check-floorplan-targets:
	@mkdir -p $(CHECKS_DIR)/targets
	@$(call targets_db,bank,$(BANK_DIR)/4_global.odb,placed)

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================
flat_env = PNR_RUN="$(PNR_RUN)" TOP=$(TOP) BANK=$(BANK) CHECKS_DIR=$(CHECKS_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) \
           VIEWS_DIR=$(HANDOFF_DIR) BANK_DB=$(call latest_db,$(BANK_DIR)) TOP_DB=$(call latest_db,$(TOP_DIR)) \
           LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LIBS_ESTIMATE="$(LIBS_SS) $(TOP_BANK_LIB)" \
           SDC=$(TOP_SDC_FUNC) SDC_SHIFT=$(TOP_SDC_SHIFT) MACRO=$(ARRAY_MACRO) PLATFORM_DIR=$(PLATFORM_DIR)

check-flat-timing:
	@$(flat_env) scripts/flat_timing.sh
