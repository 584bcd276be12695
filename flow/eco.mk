# ============================================================================
# eco.mk : the ACQUIRE change as an ECO on the routed 1.0 bank
# ============================================================================
# The 1.0 sources stay as they are. The patches in eco/ are applied to a copy
# of rtl/, model/ and tb/ in the build folder, and the ECO bank is made from
# the routed 1.0 bank database by flow/bank/eco.tcl.

ECO_DIR      ?= $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_SOURCES   = $(sort $(wildcard rtl/*/*.sv model/*.sv model/cells/*.v tb/*.sv tb/*/*.sv))

.PHONY: eco-src

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
$(ECO_DIR)/src.stamp: FORCE
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@

eco-src: $(ECO_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the patched bank
# ----------------------------------------------------------------------------
# The same script and settings as the 1.0 bank, on the patched copy. Its
# netlist is what the ECO bank is proved against.
ECO_BANK_DIR     ?= $(BUILD)/svc_bank_eco
ECO_BANK_RTL     := $(addprefix $(ECO_SRC)/,$(BANK_RTL))
ECO_BANK_NETLIST := $(ECO_BANK_DIR)/synth/$(BANK).v

.PHONY: synth-bank-eco
synth-bank-eco: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory BANK_DIR=$(ECO_BANK_DIR) BANK_RTL="$(ECO_BANK_RTL)" synth-bank

# The checks' own make runs with BANK_DIR set to the ECO bank, where the
# Makefile's bank rules name the same files: those runs leave these out.
ifndef ECO_CHECKS_RUN

# ----------------------------------------------------------------------------
# ECO on the routed 1.0 bank
# ----------------------------------------------------------------------------
# Starts from the routed 1.0 database, which make route-bank rebuilds from
# the 1.0 sources.
ECO_BANK_START := $(BANK_DIR)/8_route.odb
ECO_BANK_DB    := $(ECO_BANK_DIR)/9_eco.odb
ECO_BANK_FINAL := $(ECO_BANK_DIR)/final

$(ECO_BANK_DIR)/eco.stamp: FORCE | $(ECO_BANK_START)
	$(call content_stamp,$(ECO_BANK_START) flow/bank/eco.tcl $(PLACE_SCRIPTS) $(ROUTE_SETTINGS) $(BANK_SDC_ALL) \
	  $(BANK_SDC_FLOW),$(PNR_DONT_USE) $(LIBS_FF))

$(ECO_BANK_DB) $(ECO_BANK_FINAL)/$(BANK).def $(ECO_BANK_FINAL)/$(BANK).v &: $(ECO_BANK_DIR)/eco.stamp
	@mkdir -p $(ECO_BANK_FINAL)
	INPUT_DB=$(ECO_BANK_START) OUTPUT_DB=$(ECO_BANK_DB) ECO_DIR=$(ECO_BANK_DIR) \
	OUTPUT_DEF=$(ECO_BANK_FINAL)/$(BANK).def OUTPUT_NETLIST=$(ECO_BANK_FINAL)/$(BANK).v $(bank_env) $(late_env) \
	  $(PNR_RUN) -log $(ECO_BANK_DIR)/9_eco.log flow/bank/eco.tcl < /dev/null > /dev/null
	$(LOG_CHECK) $(ECO_BANK_DIR)/9_eco.log
	@sed -n '1,/^$$/p' $(ECO_BANK_DIR)/eco_route.rpt

.PHONY: eco-bank
eco-bank: $(ECO_BANK_DB)

# ----------------------------------------------------------------------------
# GDS of the ECO bank
# ----------------------------------------------------------------------------
$(ECO_BANK_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(ECO_BANK_FINAL)

$(ECO_BANK_FINAL)/$(BANK).gds: $(ECO_BANK_FINAL)/$(BANK).def $(ECO_BANK_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_EMPTY)' $(STREAM_RUN) -rd design_name=$(BANK) -rd in_def=$< \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_BANK_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_BANK_DIR)/10_gds.log 2>&1 || { tail -20 $(ECO_BANK_DIR)/10_gds.log; exit 1; }
	@if grep -E "ERROR|WARN" $(ECO_BANK_DIR)/10_gds.log | grep -v "Matches GDS_ALLOW_EMPTY"; then \
	  echo "gds: the merge reported the faults above"; rm -f $@; exit 1; fi

.PHONY: gds-bank-eco
gds-bank-eco: $(ECO_BANK_FINAL)/$(BANK).gds

# ----------------------------------------------------------------------------
# Abstract and timing views of the ECO bank
# ----------------------------------------------------------------------------
# One session for each corner, as for the 1.0 bank. The LEF must equal the
# 1.0 bank's, since the top is not rebuilt.
ECO_BANK_VIEWS := $(ECO_BANK_DIR)/views

eco_views_run = INPUT_DB=$(ECO_BANK_DB) VIEWS_DIR=$(ECO_BANK_VIEWS) $(bank_env) BANK_DIR=$(ECO_BANK_DIR) $(1) \
  $(PNR_RUN) -log $(ECO_BANK_VIEWS)/views_$(2).log flow/bank/views.tcl < /dev/null > /dev/null && \
  $(LOG_CHECK) $(ECO_BANK_VIEWS)/views_$(2).log

$(ECO_BANK_VIEWS)/$(BANK)_ss.lib $(ECO_BANK_VIEWS)/$(BANK).lef &: $(ECO_BANK_DB) flow/bank/views.tcl $(BANK_SDC_ALL)
	@mkdir -p $(ECO_BANK_VIEWS)
	$(call eco_views_run,CORNER=SS WRITE_LEF=1,ss)

$(ECO_BANK_VIEWS)/$(BANK)_tt.lib: $(ECO_BANK_DB) flow/bank/views.tcl $(BANK_SDC_ALL)
	@mkdir -p $(ECO_BANK_VIEWS)
	$(call eco_views_run,CORNER=TT LIBS="$(LIBS_TT)",tt)

$(ECO_BANK_VIEWS)/$(BANK)_ff.lib: $(ECO_BANK_DB) flow/bank/views.tcl $(BANK_SDC_ALL)
	@mkdir -p $(ECO_BANK_VIEWS)
	$(call eco_views_run,CORNER=FF LIBS="$(LIBS_FF)",ff)

.PHONY: views-bank-eco check-eco-lef
views-bank-eco: $(addprefix $(ECO_BANK_VIEWS)/$(BANK),_ss.lib _tt.lib _ff.lib .lef)

check-eco-lef: $(ECO_BANK_VIEWS)/$(BANK).lef $(BANK_VIEWS)/$(BANK).lef
	@if cmp -s $(ECO_BANK_VIEWS)/$(BANK).lef $(BANK_VIEWS)/$(BANK).lef; then \
	  echo "PASS  check-eco-lef  the ECO bank's LEF equals the 1.0 bank's"; \
	else \
	  diff $(BANK_VIEWS)/$(BANK).lef $(ECO_BANK_VIEWS)/$(BANK).lef | head -10; \
	  echo "FAIL  check-eco-lef  the ECO bank's LEF differs from the 1.0 bank's"; exit 1; fi

endif

# ----------------------------------------------------------------------------
# Top with eight ECO banks
# ----------------------------------------------------------------------------
# The top's netlist and layout are those of 1.0. Its DEF is copied beside a
# GDS that merges the ECO bank's layout.
ECO_TOP_DIR   ?= $(BUILD)/svc_top_eco
ECO_TOP_FINAL := $(ECO_TOP_DIR)/final

$(ECO_TOP_FINAL)/$(TOP).def: $(TOP_FINAL)/$(TOP).def
	@mkdir -p $(@D)
	cp $< $@

$(ECO_TOP_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(ECO_BANK_VIEWS)/$(BANK).lef
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(ECO_BANK_VIEWS)/$(BANK).lef --reference-dir $(ECO_TOP_FINAL)

$(ECO_TOP_FINAL)/$(TOP).gds: $(ECO_TOP_FINAL)/$(TOP).def $(ECO_TOP_DIR)/klayout.lyt $(ECO_BANK_FINAL)/$(BANK).gds
	GDS_ALLOW_EMPTY='fakeregfile_.*' $(STREAM_RUN) -rd design_name=$(TOP) -rd in_def=$< \
	  -rd in_files="$(TOP_CELL_GDS) $(ECO_BANK_FINAL)/$(BANK).gds" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_TOP_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_TOP_DIR)/gds.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/gds.log; rm -f $@; exit 1; }
	@if grep -E "ERROR|WARN" $(ECO_TOP_DIR)/gds.log | grep -v "Matches GDS_ALLOW_EMPTY"; then \
	  echo "gds: the merge reported the faults above"; rm -f $@; exit 1; fi

.PHONY: gds-top-eco
gds-top-eco: $(ECO_TOP_FINAL)/$(TOP).gds

# ----------------------------------------------------------------------------
# Hand-off views of release 1.1
# ----------------------------------------------------------------------------
# The bank's are the ECO bank's. The top's netlist, parasitics and SDC are
# those of 1.0; its layout and timing views take the ECO bank's.
ECO_HANDOFF      ?= $(BUILD)/views_eco
ECO_HANDOFF_BANK := $(ECO_HANDOFF)/$(BANK)
ECO_HANDOFF_TOP  := $(ECO_HANDOFF)/$(TOP)

$(ECO_HANDOFF_BANK)/$(BANK).gds: $(ECO_BANK_FINAL)/$(BANK).gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF_BANK)/$(BANK).lef: $(ECO_BANK_VIEWS)/$(BANK).lef
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF_BANK)/$(BANK)_%.lib: $(ECO_BANK_VIEWS)/$(BANK)_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF_BANK)/$(BANK).v: $(ECO_BANK_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< OUTPUT_NETLIST=$@ $(PNR_RUN) -log $(@:.v=_netlist.log) scripts/write_netlist.tcl \
	  < /dev/null > /dev/null
	$(LOG_CHECK) $(@:.v=_netlist.log)

$(ECO_HANDOFF_BANK)/$(BANK)_%.spef: $(ECO_BANK_DB) flow/common/spef.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< CORNER=$* OUTPUT_SPEF=$@ $(PNR_RUN) -log $(@:.spef=_spef.log) flow/common/spef.tcl \
	  < /dev/null > /dev/null
	$(LOG_CHECK) $(@:.spef=_spef.log)

$(ECO_HANDOFF_BANK)/$(BANK)_%.sdc: $(ECO_HANDOFF_BANK)/$(BANK).v $(ECO_HANDOFF_BANK)/$(BANK)_slow.spef \
                                   flow/common/sdc.tcl $(BANK_SDC_ALL)
	@mkdir -p $(@D)
	NETLIST=$< SPEF=$(ECO_HANDOFF_BANK)/$(BANK)_slow.spef $(bank_env) SDC_FILE=constraints/$(BANK)_$*.sdc \
	OUTPUT_SDC=$@ CORNER=SS $(STA_RUN) -log $(@:.sdc=_sdc.log) flow/common/sdc.tcl < /dev/null > /dev/null
	$(LOG_CHECK) $(@:.sdc=_sdc.log)

$(ECO_HANDOFF_TOP)/$(TOP).gds: $(ECO_TOP_FINAL)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF_TOP)/$(TOP).v: $(HANDOFF_TOP)/$(TOP).v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF_TOP)/$(TOP)_%.spef: $(HANDOFF_TOP)/$(TOP)_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF_TOP)/$(TOP)_%.sdc: $(HANDOFF_TOP)/$(TOP)_%.sdc
	@mkdir -p $(@D)
	cp $< $@

eco_top_views_run = INPUT_DB=$(TOP_ROUTED) VIEWS_DIR=$(ECO_HANDOFF_TOP) $(top_env) DESIGN=$(TOP) \
  MACRO_LEFS=$(ECO_BANK_VIEWS)/$(BANK).lef SDC_FILE=$(TOP_SDC_FUNC) CORNER=$(1) \
  LIBS="$(call kit_libs,$(1)) $(ECO_BANK_VIEWS)/$(BANK)_$(call corner_name,$(1)).lib" $(2) \
  $(PNR_RUN) -log $(ECO_HANDOFF_TOP)/views_$(1).log flow/top/views.tcl < /dev/null > /dev/null && \
  $(LOG_CHECK) $(ECO_HANDOFF_TOP)/views_$(1).log

$(ECO_HANDOFF_TOP)/$(TOP)_ss.lib $(ECO_HANDOFF_TOP)/$(TOP).lef &: $(TOP_VIEWS_INPUTS) $(ECO_BANK_VIEWS)/$(BANK)_ss.lib
	@mkdir -p $(@D)
	$(call eco_top_views_run,SS,WRITE_LEF=1)

$(ECO_HANDOFF_TOP)/$(TOP)_tt.lib: $(TOP_VIEWS_INPUTS) $(ECO_BANK_VIEWS)/$(BANK)_tt.lib
	@mkdir -p $(@D)
	$(call eco_top_views_run,TT,)

$(ECO_HANDOFF_TOP)/$(TOP)_ff.lib: $(TOP_VIEWS_INPUTS) $(ECO_BANK_VIEWS)/$(BANK)_ff.lib
	@mkdir -p $(@D)
	$(call eco_top_views_run,FF,)

ECO_HANDOFF_FILES := $(subst $(HANDOFF_DIR),$(ECO_HANDOFF),$(BANK_HANDOFF_FILES) $(TOP_HANDOFF_FILES))

.PHONY: handoff-eco
handoff-eco: $(ECO_HANDOFF_FILES)

# ----------------------------------------------------------------------------
# Own checks on the ECO layouts
# ----------------------------------------------------------------------------
# The 1.0 checks, pointed at the ECO bank, its views and the patched sources.
# The scan chains are those of 1.0, which the ECO does not touch.
ECO_CHECKS_DIR ?= $(BUILD)/checks_eco
eco_checks_make = $(MAKE) --no-print-directory -k ECO_CHECKS_RUN=1 CHECKS_DIR=$(ECO_CHECKS_DIR) \
  BANK_DIR=$(ECO_BANK_DIR) BANK_FINAL=$(ECO_BANK_FINAL) BANK_CHAINS_LOG=$(BANK_DIR)/4_global.log \
  BANK_NETLIST=$(ECO_BANK_NETLIST) BANK_RTL="$(ECO_BANK_RTL)" \
  XPROP_RTL="$(addprefix $(ECO_SRC)/,$(TOP_RTL) $(filter rtl/bank/%,$(BANK_RTL)))"

.PHONY: checks-eco check-flat-timing-eco check-scan-eco check-xprop-eco check-targets-eco

checks-eco:
	@$(MAKE) --no-print-directory -k check-flat-timing-eco check-scan-eco check-xprop-eco check-targets-eco

check-flat-timing-eco:
	@PNR_RUN="$(PNR_RUN)" TOP=$(TOP) BANK=$(BANK) CHECKS_DIR=$(ECO_CHECKS_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) \
	VIEWS_DIR=$(ECO_HANDOFF) BANK_DB=$(ECO_BANK_DB) TOP_DB=$(call latest_db,$(TOP_DIR)) \
	LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LIBS_ESTIMATE="$(LIBS_SS) $(ECO_BANK_VIEWS)/$(BANK)_ss.lib" \
	SDC=$(TOP_SDC_FUNC) MACRO=fakeregfile_128x64 PLATFORM_DIR=$(PLATFORM_DIR) \
	  scripts/flat_timing.sh

check-scan-eco:
	@$(eco_checks_make) check-scan

check-xprop-eco: $(ECO_SRC)/applied
	@$(eco_checks_make) check-xprop

check-targets-eco:
	@status=0; \
	$(eco_checks_make) BANK_TARGET_DB=$(ECO_BANK_DB) check-targets-layout || status=1; \
	python3 scripts/targets_signoff.py --signoff $(SIGNOFF_DIR) $(BANK)_eco $(TOP)_eco || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Picture with the changed cells marked
# ----------------------------------------------------------------------------
$(ECO_BANK_DIR)/$(BANK)_eco.png: $(ECO_BANK_FINAL)/$(BANK).def scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --def $< --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --cells $(ECO_BANK_DIR)/eco_cells.rpt --out $@

.PHONY: picture-bank-eco
picture-bank-eco: $(ECO_BANK_DIR)/$(BANK)_eco.png

# ----------------------------------------------------------------------------
# Worst and known-risk paths of the ECO bank
# ----------------------------------------------------------------------------
# The bank's path reports, read from the ECO configuration's sign-off run,
# which a link gives the bank's name.
ECO_PATHS_SIGNOFF := $(BUILD)/signoff_eco

.PHONY: paths-bank-eco
paths-bank-eco:
	@mkdir -p $(ECO_PATHS_SIGNOFF)
	@ln -sfn $(abspath $(SIGNOFF_DIR)/$(BANK)_eco) $(ECO_PATHS_SIGNOFF)/$(BANK)
	@$(MAKE) --no-print-directory PATHS_SIGNOFF=$(ECO_PATHS_SIGNOFF) PATHS_DIR=$(BUILD)/paths_eco paths-bank

# The bank's chains alone, for its planted fault.
.PHONY: check-scan-bank-eco
check-scan-bank-eco:
	@$(eco_checks_make) check-scan-bank
