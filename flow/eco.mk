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

# ----------------------------------------------------------------------------
# Picture with the changed cells marked
# ----------------------------------------------------------------------------
$(ECO_BANK_DIR)/$(BANK)_eco.png: $(ECO_BANK_FINAL)/$(BANK).def scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --def $< --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --cells $(ECO_BANK_DIR)/eco_cells.rpt --out $@

.PHONY: picture-bank-eco
picture-bank-eco: $(ECO_BANK_DIR)/$(BANK)_eco.png
