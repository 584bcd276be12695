# ============================================================================
# eco.mk : the wider bank hash as a metal-only ECO on both routed levels
# ============================================================================
# The 2.0 sources stay as they are. The patches in eco/ are applied to a copy
# of rtl/, model/ and tb/ in the build folder. The ECO bank is made from the
# routed 2.0 bank by flow/bank/eco.tcl, the ECO top from the routed 2.0 top by
# flow/top/eco.tcl.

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
# The same script and settings as the 2.0 levels, on the patched copy. Their
# netlists are what the ECO levels are proved against. The patched top is
# synthesized with the 2.0 bank's views, whose LEF the ECO bank keeps.
ECO_BANK_DIR     ?= $(BUILD)/svc_bank_eco
ECO_BANK_RTL     := $(addprefix $(ECO_SRC)/,$(BANK_RTL))
ECO_BANK_NETLIST := $(ECO_BANK_DIR)/synth/$(BANK).v

ECO_TOP_DIR      ?= $(BUILD)/svc_top_eco
ECO_TOP_RTL      := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_TOP_NETLIST  := $(ECO_TOP_DIR)/synth/$(TOP).v

.PHONY: synth-bank-eco synth-top-eco
synth-bank-eco: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory ECO_CHECKS_RUN=1 BANK_DIR=$(ECO_BANK_DIR) BANK_RTL="$(ECO_BANK_RTL)" synth-bank

synth-top-eco: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory ECO_CHECKS_RUN=1 TOP_DIR=$(ECO_TOP_DIR) TOP_RTL="$(ECO_TOP_RTL)" synth-top

# The checks' own make runs with BANK_DIR set to the ECO bank, where the
# Makefile's bank rules name the same files: those runs leave these out.
ifndef ECO_CHECKS_RUN

# ----------------------------------------------------------------------------
# ECO on the routed 2.0 bank
# ----------------------------------------------------------------------------
# Starts from the routed 2.0 database, which make route-bank rebuilds from
# the 2.0 sources.
ECO_BANK_START := $(BANK_DIR)/8_route.odb
ECO_BANK_DB    := $(ECO_BANK_DIR)/9_eco.odb
ECO_BANK_FINAL := $(ECO_BANK_DIR)/final

$(ECO_BANK_DIR)/eco.stamp: FORCE | $(ECO_BANK_START)
	$(call content_stamp,$(ECO_BANK_START) flow/bank/eco.tcl flow/common/spare_xor.tcl $(PLACE_SCRIPTS) \
	  $(ROUTE_SETTINGS) $(BANK_SDC_ALL),$(PNR_DONT_USE) $(LIBS_SS))

$(ECO_BANK_DB) $(ECO_BANK_FINAL)/$(BANK).def $(ECO_BANK_FINAL)/$(BANK).v &: $(ECO_BANK_DIR)/eco.stamp
	@mkdir -p $(ECO_BANK_FINAL)
	INPUT_DB=$(ECO_BANK_START) OUTPUT_DB=$(ECO_BANK_DB) ECO_DIR=$(ECO_BANK_DIR) \
	OUTPUT_DEF=$(ECO_BANK_FINAL)/$(BANK).def OUTPUT_NETLIST=$(ECO_BANK_FINAL)/$(BANK).v $(bank_env) \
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
# One session for each corner, as for the 2.0 bank. The LEF must equal the
# 2.0 bank's, since the top keeps its bank pins.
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
	  echo "PASS  check-eco-lef  the ECO bank's LEF equals the 2.0 bank's"; \
	else \
	  diff $(BANK_VIEWS)/$(BANK).lef $(ECO_BANK_VIEWS)/$(BANK).lef | head -10; \
	  echo "FAIL  check-eco-lef  the ECO bank's LEF differs from the 2.0 bank's"; exit 1; fi

# ----------------------------------------------------------------------------
# ECO on the routed 2.0 top
# ----------------------------------------------------------------------------
# The request hash takes new cells and the acknowledge spares, so this level
# is an all-layer change.
# Starts from the routed 2.0 top, timed with the 2.0 bank's slow view: the
# bank's change lies inside its registers and leaves its port timing as it
# was.
ECO_TOP_START := $(TOP_DIR)/7_route.odb
ECO_TOP_DB    := $(ECO_TOP_DIR)/8_eco.odb
ECO_TOP_FINAL := $(ECO_TOP_DIR)/final

$(ECO_TOP_DIR)/eco.stamp: FORCE | $(ECO_TOP_START)
	$(call content_stamp,$(ECO_TOP_START) flow/top/eco.tcl flow/common/spare_xor.tcl flow/common/spares.tcl \
	  flow/common/kit.tcl flow/top/settings.tcl $(TOP_SDC_FUNC) $(TOP_BANK_LIB) $(PNR_HOOK),$(PNR_DONT_USE) $(top_libs))

$(ECO_TOP_DB) $(ECO_TOP_FINAL)/$(TOP).def $(ECO_TOP_FINAL)/$(TOP).v &: $(ECO_TOP_DIR)/eco.stamp
	@mkdir -p $(ECO_TOP_FINAL)
	INPUT_DB=$(ECO_TOP_START) OUTPUT_DB=$(ECO_TOP_DB) ECO_DIR=$(ECO_TOP_DIR) OUTPUT_DEF=$(ECO_TOP_FINAL)/$(TOP).def \
	OUTPUT_NETLIST=$(ECO_TOP_FINAL)/$(TOP).v ROUTE_THREADS=$(ROUTE_THREADS) $(top_env) \
	  $(PNR_RUN) -log $(ECO_TOP_DIR)/8_eco.log flow/top/eco.tcl < /dev/null > /dev/null
	$(LOG_CHECK) $(ECO_TOP_DIR)/8_eco.log
	@cat $(ECO_TOP_DIR)/eco_joins.rpt
	@sed -n '1,/^$$/p' $(ECO_TOP_DIR)/eco_route.rpt

.PHONY: eco-top
eco-top: $(ECO_TOP_DB)

# ----------------------------------------------------------------------------
# GDS of the ECO top
# ----------------------------------------------------------------------------
# Merged with the ECO bank's layout, under the bank's unchanged LEF.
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
# Hand-off views of release 2.1
# ----------------------------------------------------------------------------
# The same files as 2.0's, from the ECO databases. The top's timing views are
# written with the ECO bank's, one corner a session.
ECO_HANDOFF      ?= $(BUILD)/views_eco
ECO_HANDOFF_BANK := $(ECO_HANDOFF)/$(BANK)
ECO_HANDOFF_TOP  := $(ECO_HANDOFF)/$(TOP)
eco_top_corner_libs = $(call kit_libs,$(1)) $(ECO_BANK_VIEWS)/$(BANK)_$(call corner_name,$(1)).lib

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

eco_top_views_run = INPUT_DB=$(ECO_TOP_DB) VIEWS_DIR=$(ECO_HANDOFF_TOP) $(top_env) DESIGN=$(TOP) \
  MACRO_LEFS=$(ECO_BANK_VIEWS)/$(BANK).lef SDC_FILE=$(TOP_SDC_FUNC) CORNER=$(1) \
  LIBS="$(call eco_top_corner_libs,$(1))" $(2) \
  $(PNR_RUN) -log $(ECO_HANDOFF_TOP)/views_$(1).log flow/top/views.tcl < /dev/null > /dev/null && \
  $(LOG_CHECK) $(ECO_HANDOFF_TOP)/views_$(1).log

ECO_TOP_VIEWS_INPUTS := $(ECO_TOP_DB) flow/top/views.tcl flow/common/kit.tcl $(TOP_SDC_FUNC)

$(ECO_HANDOFF_TOP)/$(TOP)_ss.lib $(ECO_HANDOFF_TOP)/$(TOP).lef &: $(ECO_TOP_VIEWS_INPUTS) $(ECO_BANK_VIEWS)/$(BANK)_ss.lib
	@mkdir -p $(ECO_HANDOFF_TOP)
	$(call eco_top_views_run,SS,WRITE_LEF=1)

$(ECO_HANDOFF_TOP)/$(TOP)_tt.lib: $(ECO_TOP_VIEWS_INPUTS) $(ECO_BANK_VIEWS)/$(BANK)_tt.lib
	@mkdir -p $(@D)
	$(call eco_top_views_run,TT,)

$(ECO_HANDOFF_TOP)/$(TOP)_ff.lib: $(ECO_TOP_VIEWS_INPUTS) $(ECO_BANK_VIEWS)/$(BANK)_ff.lib
	@mkdir -p $(@D)
	$(call eco_top_views_run,FF,)

$(ECO_HANDOFF_TOP)/$(TOP).v: $(ECO_TOP_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< OUTPUT_NETLIST=$@ $(PNR_RUN) -log $(@:.v=_netlist.log) scripts/write_netlist.tcl \
	  < /dev/null > /dev/null
	$(LOG_CHECK) $(@:.v=_netlist.log)

$(ECO_HANDOFF_TOP)/$(TOP)_%.spef: $(ECO_TOP_DB) flow/common/spef.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< CORNER=$* OUTPUT_SPEF=$@ $(PNR_RUN) -log $(@:.spef=_spef.log) flow/common/spef.tcl \
	  < /dev/null > /dev/null
	$(LOG_CHECK) $(@:.spef=_spef.log)

$(ECO_HANDOFF_TOP)/$(TOP)_%.sdc: $(ECO_HANDOFF_TOP)/$(TOP).v $(ECO_HANDOFF_TOP)/$(TOP)_slow.spef flow/common/sdc.tcl \
                                 constraints/$(TOP)_%.sdc $(ECO_BANK_VIEWS)/$(BANK)_ss.lib
	@mkdir -p $(@D)
	NETLIST=$< SPEF=$(ECO_HANDOFF_TOP)/$(TOP)_slow.spef $(top_env) LIBS="$(call eco_top_corner_libs,SS)" \
	MACRO_LEFS=$(ECO_BANK_VIEWS)/$(BANK).lef DESIGN=$(TOP) SDC_FILE=constraints/$(TOP)_$*.sdc OUTPUT_SDC=$@ CORNER=SS \
	  $(STA_RUN) -log $(@:.sdc=_sdc.log) flow/common/sdc.tcl < /dev/null > /dev/null
	$(LOG_CHECK) $(@:.sdc=_sdc.log)

ECO_HANDOFF_FILES := $(subst $(HANDOFF_DIR),$(ECO_HANDOFF),$(BANK_HANDOFF_FILES) $(TOP_HANDOFF_FILES))

.PHONY: handoff-eco
handoff-eco: $(ECO_HANDOFF_FILES)

# ----------------------------------------------------------------------------
# Readback of the hand-off views of release 2.1
# ----------------------------------------------------------------------------
# The readback recipes of views.mk, with the ECO folders and the patched
# sources' synthesized netlists as references.
ECO_READBACK       := $(ECO_HANDOFF)/checks
ECO_READBACK_FILES := $(foreach level,$(READBACK_LEVELS),$(foreach check,$(READBACK_CHECKS), \
                        $(ECO_READBACK)/$(level)/$(check).pass))

$(ECO_READBACK_FILES): HANDOFF_DIR := $(ECO_HANDOFF)
$(ECO_READBACK_FILES): READBACK_DIR := $(ECO_READBACK)
$(ECO_READBACK_FILES): flow/eco.mk flow/views.mk $(VIEWS_LOG_CHECK)

$(ECO_READBACK)/$(BANK)/gds.pass: $(addprefix $(ECO_HANDOFF_BANK)/$(BANK),.gds .lef) scripts/read_gds.py
	@mkdir -p $(@D)
	@rm -f $@
	@$(call readback_gds,$(BANK),fakeregfile_128x64:6)

$(ECO_READBACK)/$(TOP)/gds.pass: $(addprefix $(ECO_HANDOFF_TOP)/$(TOP),.gds .lef) $(ECO_HANDOFF_BANK)/$(BANK).lef \
                                 scripts/read_gds.py
	@mkdir -p $(@D)
	@rm -f $@
	@$(call readback_gds,$(TOP),$(BANK):8:$(ECO_HANDOFF_BANK)/$(BANK).lef)

$(ECO_READBACK)/$(BANK)/abstract.pass: $(addprefix $(ECO_HANDOFF_BANK)/$(BANK),.lef _ss.lib _tt.lib _ff.lib) \
                                       $(ECO_HANDOFF_TOP)/$(TOP).v scripts/read_views.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@VIEW_LEF=$(ECO_HANDOFF_BANK)/$(BANK).lef VIEW_CELL=$(BANK) NETLIST=$(ECO_HANDOFF_TOP)/$(TOP).v DESIGN=$(TOP) \
	CELL_LEFS="$(CELL_LEFS)" REPORT=$(@D)/abstract.rpt \
	LIBS_SS="$(call kit_libs,SS) $(ECO_HANDOFF_BANK)/$(BANK)_ss.lib" \
	LIBS_TT="$(call kit_libs,TT) $(ECO_HANDOFF_BANK)/$(BANK)_tt.lib" \
	LIBS_FF="$(call kit_libs,FF) $(ECO_HANDOFF_BANK)/$(BANK)_ff.lib" \
	  $(PNR_RUN) -log $(@D)/abstract.log scripts/read_views.tcl < /dev/null > /dev/null \
	  || { grep -E "^views: FAIL|rror" $(@D)/abstract.log; echo "FAIL  views  $(BANK) abstract"; exit 1; }
	@$(VIEWS_LOG_CHECK) $(@D)/abstract.log || { echo "FAIL  views  $(BANK) abstract"; exit 1; }
	@$(call readback_pass,$(BANK),abstract,$$(grep -h '^views: [0-9]* instances' $(@D)/abstract.log | sed 's/^views: //'))

$(ECO_READBACK)/$(TOP)/wrapper.v: $(ECO_HANDOFF_TOP)/$(TOP).v scripts/block_wrapper.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/block_wrapper.py $< $(TOP) $@

$(ECO_READBACK)/$(TOP)/abstract.pass: $(addprefix $(ECO_HANDOFF_TOP)/$(TOP),.lef _ss.lib _tt.lib _ff.lib) \
                                      $(ECO_READBACK)/$(TOP)/wrapper.v scripts/read_views.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@VIEW_LEF=$(ECO_HANDOFF_TOP)/$(TOP).lef VIEW_CELL=$(TOP) NETLIST=$(@D)/wrapper.v DESIGN=$(TOP)_wrapper \
	CELL_LEFS= REPORT=$(@D)/abstract.rpt LIBS_SS=$(ECO_HANDOFF_TOP)/$(TOP)_ss.lib \
	LIBS_TT=$(ECO_HANDOFF_TOP)/$(TOP)_tt.lib LIBS_FF=$(ECO_HANDOFF_TOP)/$(TOP)_ff.lib \
	  $(PNR_RUN) -log $(@D)/abstract.log scripts/read_views.tcl < /dev/null > /dev/null \
	  || { grep -E "^views: FAIL|rror" $(@D)/abstract.log; echo "FAIL  views  $(TOP) abstract"; exit 1; }
	@$(VIEWS_LOG_CHECK) $(@D)/abstract.log || { echo "FAIL  views  $(TOP) abstract"; exit 1; }
	@$(call readback_pass,$(TOP),abstract,$$(grep -h '^views: [0-9]* instances' $(@D)/abstract.log | sed 's/^views: //'))

$(ECO_READBACK)/$(BANK)/netlist.pass: $(ECO_HANDOFF_BANK)/$(BANK).v $(ECO_BANK_NETLIST) $(EQUIV_SCRIPT)
	@mkdir -p $(@D)
	@rm -f $@
	@$(call readback_equiv,$(BANK),$<,$(ECO_BANK_NETLIST),$(LIBS_SS),$(ECO_BANK_RTL))

$(ECO_READBACK)/$(TOP)/netlist.pass: $(ECO_HANDOFF_TOP)/$(TOP).v $(ECO_TOP_NETLIST) $(EQUIV_SCRIPT)
	@mkdir -p $(@D)
	@rm -f $@
	@$(call readback_equiv,$(TOP),$<,$(ECO_TOP_NETLIST),$(call kit_libs,SS) $(ECO_HANDOFF_BANK)/$(BANK)_ss.lib,$(ECO_TOP_RTL))

$(ECO_READBACK)/$(BANK)/spef.pass: $(addprefix $(ECO_HANDOFF_BANK)/$(BANK),.v _slow.spef _fast.spef) scripts/read_spef.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@$(call readback_spef,$(BANK),$(LIBS_SS),$(LIBS_FF),$(MACRO_LEFS))

$(ECO_READBACK)/$(TOP)/spef.pass: $(addprefix $(ECO_HANDOFF_TOP)/$(TOP),.v _slow.spef _fast.spef) scripts/read_spef.tcl \
                                  $(addprefix $(ECO_HANDOFF_BANK)/$(BANK),_ss.lib _ff.lib)
	@mkdir -p $(@D)
	@rm -f $@
	@$(call readback_spef,$(TOP),$(call kit_libs,SS) $(ECO_HANDOFF_BANK)/$(BANK)_ss.lib,$(call kit_libs,FF) $(ECO_HANDOFF_BANK)/$(BANK)_ff.lib,$(ECO_HANDOFF_BANK)/$(BANK).lef)

$(ECO_READBACK)/$(BANK)/sdc.pass: $(addprefix $(ECO_HANDOFF_BANK)/$(BANK),.v _slow.spef _fast.spef _func.sdc _shift.sdc) \
                                  scripts/read_sdc.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@$(call readback_sdc,$(BANK),$(LIBS_SS),$(LIBS_FF),$(MACRO_LEFS))

$(ECO_READBACK)/$(TOP)/sdc.pass: $(addprefix $(ECO_HANDOFF_TOP)/$(TOP),.v _slow.spef _fast.spef _func.sdc _shift.sdc) \
                                 scripts/read_sdc.tcl $(addprefix $(ECO_HANDOFF_BANK)/$(BANK),_ss.lib _ff.lib)
	@mkdir -p $(@D)
	@rm -f $@
	@$(call readback_sdc,$(TOP),$(call kit_libs,SS) $(ECO_HANDOFF_BANK)/$(BANK)_ss.lib,$(call kit_libs,FF) $(ECO_HANDOFF_BANK)/$(BANK)_ff.lib,$(ECO_HANDOFF_BANK)/$(BANK).lef)

$(ECO_READBACK)/$(BANK)/liberty_timing.pass: $(addprefix $(ECO_HANDOFF_BANK)/$(BANK),_ss.lib _tt.lib _ff.lib _slow.spef .v) \
                                             scripts/liberty_arcs.py scripts/liberty_vs_routed.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@$(call readback_liberty,$(BANK),$(bank_liberty_env))

$(ECO_READBACK)/$(TOP)/liberty_timing.pass: $(addprefix $(ECO_HANDOFF_TOP)/$(TOP),_ss.lib _tt.lib _ff.lib _slow.spef .v) \
                                            scripts/liberty_arcs.py scripts/liberty_vs_routed.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@$(call readback_liberty,$(TOP),$(top_env) LIBS="$(call eco_top_corner_libs,SS)" \
	  MACRO_LEFS=$(ECO_BANK_VIEWS)/$(BANK).lef SDC_FILE=$(TOP_SDC_FUNC))

.PHONY: check-views-eco
check-views-eco: $(ECO_READBACK_FILES)
	@echo "views: readback of $(ECO_HANDOFF)"
	@cat $(ECO_READBACK_FILES)

endif

# ----------------------------------------------------------------------------
# Own checks on the ECO layouts
# ----------------------------------------------------------------------------
# The 2.0 checks, pointed at the ECO databases, their views and the patched
# sources. The scan chains are those of 2.0, which the ECO does not touch.
ECO_CHECKS_DIR ?= $(BUILD)/checks_eco
eco_checks_make = $(MAKE) --no-print-directory -k ECO_CHECKS_RUN=1 CHECKS_DIR=$(ECO_CHECKS_DIR) \
  BANK_DIR=$(ECO_BANK_DIR) BANK_FINAL=$(ECO_BANK_FINAL) BANK_CHAINS_LOG=$(BANK_DIR)/4_global.log \
  TOP_DIR=$(ECO_TOP_DIR) TOP_CHAINS_LOG=$(TOP_LOGS)/4_place.log \
  BANK_RTL="$(ECO_BANK_RTL)" TOP_RTL="$(ECO_TOP_RTL)" \
  XPROP_RTL="$(addprefix $(ECO_SRC)/,$(TOP_RTL) $(filter rtl/bank/%,$(BANK_RTL)))"

.PHONY: checks-eco check-flat-timing-eco check-scan-eco check-xprop-eco check-targets-eco

checks-eco:
	@$(MAKE) --no-print-directory -k check-flat-timing-eco check-scan-eco check-xprop-eco check-targets-eco

check-flat-timing-eco:
	@PNR_RUN="$(PNR_RUN)" TOP=$(TOP) BANK=$(BANK) CHECKS_DIR=$(ECO_CHECKS_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) \
	VIEWS_DIR=$(ECO_HANDOFF) BANK_DB=$(ECO_BANK_DIR)/9_eco.odb TOP_DB=$(ECO_TOP_DIR)/8_eco.odb \
	LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)" LIBS_ESTIMATE="$(LIBS_SS) $(ECO_BANK_DIR)/views/$(BANK)_ss.lib" \
	SDC=$(TOP_SDC_FUNC) MACRO=fakeregfile_128x64 PLATFORM_DIR=$(PLATFORM_DIR) \
	  scripts/flat_timing.sh

check-scan-eco:
	@$(eco_checks_make) check-scan

check-xprop-eco: $(ECO_SRC)/applied
	@$(eco_checks_make) check-xprop

check-targets-eco:
	@status=0; \
	$(MAKE) --no-print-directory check-targets-layout-eco || status=1; \
	python3 scripts/targets_signoff.py --signoff $(SIGNOFF_DIR) $(BANK)_eco $(TOP)_eco || status=1; \
	exit $$status

# The layout's targets alone, each level with its list of used spares.
.PHONY: check-targets-layout-eco
check-targets-layout-eco:
	@$(eco_checks_make) BANK_TARGET_DB=$(ECO_BANK_DIR)/9_eco.odb TOP_TARGET_DB=$(ECO_TOP_DIR)/8_eco.odb \
	  BANK_SPARES_USED=$(ECO_BANK_DIR)/eco_spares.rpt TOP_SPARES_USED=$(ECO_TOP_DIR)/eco_spares.rpt \
	  check-targets-layout

# The bank's chains alone, for its planted fault.
.PHONY: check-scan-bank-eco
check-scan-bank-eco:
	@$(eco_checks_make) check-scan-bank

# ----------------------------------------------------------------------------
# Pictures with the used spares marked
# ----------------------------------------------------------------------------
$(ECO_BANK_DIR)/$(BANK)_eco.png: $(ECO_BANK_FINAL)/$(BANK).def $(ECO_BANK_DIR)/eco_spares.rpt scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --def $< --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --spares $(ECO_BANK_DIR)/eco_spares.rpt --unused --out $@

$(ECO_TOP_DIR)/$(TOP)_eco.png: $(ECO_TOP_FINAL)/$(TOP).def $(ECO_TOP_DIR)/eco_spares.rpt scripts/eco_picture.py \
                               $(TOP_BANK_LEF)
	$(PYTHON) scripts/eco_picture.py --def $< --lef $(CELL_LEFS) $(TOP_BANK_LEF) \
	  --spares $(ECO_TOP_DIR)/eco_spares.rpt --cells $(ECO_TOP_DIR)/eco_cells.rpt --unused --scale 3 --out $@

.PHONY: pictures-eco
pictures-eco: $(ECO_BANK_DIR)/$(BANK)_eco.png $(ECO_TOP_DIR)/$(TOP)_eco.png

# ----------------------------------------------------------------------------
# Paths that the change touches, before and after
# ----------------------------------------------------------------------------
# The path reports of each ECO level, read from its sign-off run, which a
# link gives the level's name, with the paths through every used spare and
# new cell. The 2.0 reports come from make paths.
ECO_PATHS_SIGNOFF := $(BUILD)/signoff_eco

.PHONY: paths-eco
paths-eco:
	@mkdir -p $(ECO_PATHS_SIGNOFF)
	@ln -sfn $(abspath $(SIGNOFF_DIR)/$(BANK)_eco) $(ECO_PATHS_SIGNOFF)/$(BANK)
	@ln -sfn $(abspath $(SIGNOFF_DIR)/$(TOP)_eco) $(ECO_PATHS_SIGNOFF)/$(TOP)
	@$(MAKE) --no-print-directory PATHS_SIGNOFF=$(ECO_PATHS_SIGNOFF) PATHS_DIR=$(BUILD)/paths_eco \
	  PATHS_BANK_VIEWS=$(ECO_BANK_VIEWS) PATHS_ECO_LISTS_$(BANK)=$(ECO_BANK_DIR)/eco_spares.rpt \
	  PATHS_ECO_LISTS_$(TOP)="$(ECO_TOP_DIR)/eco_spares.rpt $(ECO_TOP_DIR)/eco_cells.rpt" paths
