# ============================================================================
# Makefile : synthesis, layout and hand-off views of the cache
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Release 3.1 builds by default. VARIANT names a derivative, whose make file
# in designs/ sets its array, settings, configurations and build folder.
VARIANT ?=
ifneq ($(strip $(VARIANT)),)
include designs/$(VARIANT).mk
endif

BUILD          ?= build
ARRAY_MACRO    ?= fakeregfile_128x64
ARRAY_MACROS   ?= 6
ARRAY_RTL      ?= rtl/bank/svc_array.sv
ARRAY_LOCKSTEP ?= tests/cases/array_lockstep.f
BANK_KEEP      ?=
BANK_SETTINGS  ?= flow/bank/settings.tcl
TOP_SETTINGS   ?= flow/top/settings.tcl
BANK_CONFIG    ?= signoff/svc_bank.toml
TOP_CONFIG     ?= signoff/svc_top.toml

.DEFAULT_GOAL := help

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
# The kit is read in place from the flow scripts' installation.
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set: it must name the flow scripts' installation that holds platforms/asap7)
endif
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# Low, regular and super-low threshold cells, with the array macro's view
# last. SLVT is held to 28% of the cells (specification, section 3): see
# SLVT_DONT_USE below.
VT_TAGS      := LVT RVT SLVT
kit_libs      = $(foreach vt,$(VT_TAGS), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MACRO_LIB    := $(LIB_DIR)/$(ARRAY_MACRO).lib
LIBS_SS      := $(call kit_libs,SS) $(MACRO_LIB)
LIBS_FF      := $(call kit_libs,FF) $(MACRO_LIB)
LIBS_TT      := $(call kit_libs,TT) $(MACRO_LIB)

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS   := $(LEF_DIR)/$(ARRAY_MACRO).lef

# Registers, latches and clock gates stay out of SLVT: they would leak on
# every register, and their delays are not where the paths need time.
SLVT_SEQ     := DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DLL*_ASAP7_75t_SL DHL*_ASAP7_75t_SL
# Synthesis may use SLVT where SYNTH_SLVT is 1; otherwise only the layout's
# repair swaps cells to SLVT, on the paths that need it.
SYNTH_SLVT   ?= 1
SLVT_ALL     := *_ASAP7_75t_SL
# DFFHQx4 has no scan twin, scan cells come only from the layout's swap, and
# the thinnest cells stay out as the platform keeps them out.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFASRHQN* SDF* $(SLVT_SEQ) \
                $(if $(filter 1,$(SYNTH_SLVT)),,$(SLVT_ALL))
# Layout keeps the same bars, but scan flip-flops may be sized and neither
# plain flip-flops nor clock gates are chosen anew.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFASRHQN* DFF* ICG* $(SLVT_SEQ)

export PLATFORM_DIR TECH_LEF THREADS

# ----------------------------------------------------------------------------
# Array macro corner factors
# ----------------------------------------------------------------------------
# The macro's typical view is derated by factors taken from the kit's
# flip-flops. The file is committed, and check-macro-corners fails when it no
# longer matches what the kit gives.
MACRO_CORNERS     := constraints/macro_corners.tcl
MACRO_CORNERS_GEN := scripts/macro_corner_factors.py

.PHONY: macro-corners check-macro-corners
macro-corners:
	$(PYTHON) $(MACRO_CORNERS_GEN) $(LIB_DIR) $(MACRO_CORNERS)

check-macro-corners:
	@mkdir -p $(BUILD)
	@$(PYTHON) $(MACRO_CORNERS_GEN) $(LIB_DIR) $(BUILD)/macro_corners.tcl > /dev/null
	@if cmp -s $(BUILD)/macro_corners.tcl $(MACRO_CORNERS); then \
	  echo "PASS  check-macro-corners  $(MACRO_CORNERS) matches the kit"; \
	else \
	  diff $(MACRO_CORNERS) $(BUILD)/macro_corners.tcl; \
	  echo "FAIL  check-macro-corners  $(MACRO_CORNERS) differs from what the kit gives"; exit 1; fi

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage depends on a stamp that holds the hash of its inputs and settings.
# The stamp is rewritten only when that hash changes, so a stage is redone
# when content changes, whatever the files' dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(@F) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Bank partition
# ============================================================================
BANK         := svc_bank
BANK_DIR     ?= $(BUILD)/svc_bank
BANK_RTL     ?= rtl/common/svc_pkg.sv $(filter-out rtl/common/svc_pkg.sv,$(wildcard rtl/common/*.sv)) \
                $(patsubst rtl/bank/svc_array.sv,$(ARRAY_RTL),$(wildcard rtl/bank/*.sv))
BANK_SDC_FUNC  := constraints/svc_bank_func.sdc
BANK_SDC_SHIFT := constraints/svc_bank_shift.sdc
BANK_SDC_ALL   := constraints/svc_bank.sdc $(BANK_SDC_FUNC) $(BANK_SDC_SHIFT) \
                  constraints/svc_macro_derate.tcl $(MACRO_CORNERS)

bank_env = BANK_DIR=$(BANK_DIR) DESIGN=$(BANK) SETTINGS=$(BANK_SETTINGS) \
           SDC_FILE=$(BANK_SDC_FUNC) LIBS="$(LIBS_SS)" \
           CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" DONT_USE="$(PNR_DONT_USE)"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
BANK_NETLIST := $(BANK_DIR)/synth/$(BANK).v

$(BANK_DIR)/synth.stamp: FORCE
	$(call content_stamp,$(BANK_RTL) $(BANK_SDC_ALL) $(SYNTH_SCRIPT) tools/tools.mk,\
	  $(BANK_RTL) $(LIBS_SS) $(DONT_USE) $(SYNTH_EFFORT)$(if $(BANK_KEEP), $(BANK_KEEP)))

$(BANK_NETLIST): $(BANK_DIR)/synth.stamp
	@mkdir -p $(@D)
	SYNTH_TOP=$(BANK) SYNTH_RESETS="rst ring_rst" SYNTH_OUT_DIR=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_KEEP="$(BANK_KEEP)" \
	SYNTH_LIBS="$(LIBS_SS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SYNTH_RTL="$(BANK_RTL)" \
	SYNTH_SDC=$(BANK_SDC_FUNC) SYNTH_SDC_DIR=/opt/signoff \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	$(LOG_CHECK) $(@D)/synth.log
	NETLIST=$@ REPORT=$(@D)/cells.rpt $(bank_env) \
	  $(PNR_RUN) flow/common/count_cells.tcl < /dev/null > $(@D)/count.log 2>&1 || { tail -30 $(@D)/count.log; exit 1; }
	@cat $(@D)/cells.rpt

.PHONY: synth-bank
synth-bank: $(BANK_NETLIST)

# ----------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# ----------------------------------------------------------------------------
$(BANK_DIR)/floorplan.stamp: FORCE | $(BANK_NETLIST)
	$(call content_stamp,$(BANK_NETLIST) flow/bank/floorplan.tcl $(BANK_SETTINGS) flow/common/kit.tcl \
	  flow/common/report.tcl flow/common/spares.tcl,$(LIBS_SS) $(CELL_LEFS) $(MACRO_LEFS))

$(BANK_DIR)/1_floorplan.odb: $(BANK_DIR)/floorplan.stamp
	NETLIST=$(BANK_NETLIST) $(bank_env) $(PNR_RUN) -log $(@:.odb=.log) flow/bank/floorplan.tcl < /dev/null > /dev/null
	$(LOG_CHECK) $(@:.odb=.log)

.PHONY: floorplan-bank
floorplan-bank: $(BANK_DIR)/1_floorplan.odb

$(BANK_DIR)/scan.stamp: FORCE | $(BANK_DIR)/1_floorplan.odb
	$(call content_stamp,$(BANK_DIR)/1_floorplan.odb flow/common/scan_swap.tcl $(BANK_SETTINGS),)

$(BANK_DIR)/2_scan.odb: $(BANK_DIR)/scan.stamp
	INPUT_DB=$(BANK_DIR)/1_floorplan.odb OUTPUT_DB=$@ $(bank_env) \
	  $(PNR_RUN) -log $(@:.odb=.log) flow/common/scan_swap.tcl < /dev/null > /dev/null
	$(LOG_CHECK) $(@:.odb=.log)

$(BANK_DIR)/pdn.stamp: FORCE | $(BANK_DIR)/2_scan.odb
	$(call content_stamp,$(BANK_DIR)/2_scan.odb flow/bank/pdn.tcl $(BANK_SETTINGS),)

$(BANK_DIR)/3_pdn.odb: $(BANK_DIR)/pdn.stamp
	INPUT_DB=$(BANK_DIR)/2_scan.odb OUTPUT_DB=$@ $(bank_env) \
	  $(PNR_RUN) -log $(@:.odb=.log) flow/bank/pdn.tcl < /dev/null > /dev/null
	$(LOG_CHECK) $(@:.odb=.log)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
PLACE_SCRIPTS := flow/common/kit.tcl flow/common/report.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl \
                 $(BANK_SETTINGS)

$(BANK_DIR)/global.stamp: FORCE | $(BANK_DIR)/3_pdn.odb
	$(call content_stamp,$(BANK_DIR)/3_pdn.odb flow/bank/global_place.tcl $(PLACE_SCRIPTS) $(BANK_SDC_ALL),\
	  $(PNR_DONT_USE))

$(BANK_DIR)/4_global.odb: $(BANK_DIR)/global.stamp
	INPUT_DB=$(BANK_DIR)/3_pdn.odb OUTPUT_DB=$@ $(bank_env) \
	  $(PNR_RUN) -log $(@:.odb=.log) flow/bank/global_place.tcl < /dev/null > /dev/null
	$(LOG_CHECK) $(@:.odb=.log)

$(BANK_DIR)/place.stamp: FORCE | $(BANK_DIR)/4_global.odb
	$(call content_stamp,$(BANK_DIR)/4_global.odb flow/bank/place.tcl $(PLACE_SCRIPTS) $(BANK_SDC_ALL),\
	  $(PNR_DONT_USE))

$(BANK_DIR)/5_place.odb: $(BANK_DIR)/place.stamp
	INPUT_DB=$(BANK_DIR)/4_global.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) $(bank_env) \
	  $(PNR_RUN) -log $(@:.odb=.log) flow/bank/place.tcl < /dev/null > /dev/null
	$(LOG_CHECK) $(@:.odb=.log)
	@sed -n '1,/^$$/p' $(BANK_DIR)/5_place.rpt

.PHONY: place-bank
place-bank: $(BANK_DIR)/5_place.odb

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# From here on the stages time function and shift paths together, at the slow
# and the fast corner.
BANK_SDC_FLOW  := constraints/svc_bank_flow.sdc
ROUTE_SETTINGS := flow/bank/settings_route.tcl
late_env        = SDC_FILE=$(BANK_SDC_FLOW) LIBS_FAST="$(LIBS_FF)"

$(BANK_DIR)/cts.stamp: FORCE | $(BANK_DIR)/5_place.odb
	$(call content_stamp,$(BANK_DIR)/5_place.odb flow/bank/cts.tcl $(PLACE_SCRIPTS) $(ROUTE_SETTINGS) $(BANK_SDC_ALL) \
	  $(BANK_SDC_FLOW),$(PNR_DONT_USE) $(LIBS_FF))

$(BANK_DIR)/6_cts.odb: $(BANK_DIR)/cts.stamp
	INPUT_DB=$(BANK_DIR)/5_place.odb OUTPUT_DB=$@ $(bank_env) $(late_env) \
	  $(PNR_RUN) -log $(@:.odb=.log) flow/bank/cts.tcl < /dev/null > /dev/null
	$(LOG_CHECK) $(@:.odb=.log)
	@sed -n '1,/^$$/p' $(BANK_DIR)/6_cts.rpt

.PHONY: cts-bank
cts-bank: $(BANK_DIR)/6_cts.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
BANK_FINAL := $(BANK_DIR)/final

$(BANK_DIR)/groute.stamp: FORCE | $(BANK_DIR)/6_cts.odb
	$(call content_stamp,$(BANK_DIR)/6_cts.odb flow/bank/global_route.tcl $(PLACE_SCRIPTS) $(ROUTE_SETTINGS) $(BANK_SDC_ALL) \
	  $(BANK_SDC_FLOW),$(PNR_DONT_USE) $(LIBS_FF))

$(BANK_DIR)/7_global_route.odb: $(BANK_DIR)/groute.stamp
	INPUT_DB=$(BANK_DIR)/6_cts.odb OUTPUT_DB=$@ $(bank_env) $(late_env) \
	  $(PNR_RUN) -log $(@:.odb=.log) flow/bank/global_route.tcl < /dev/null > /dev/null
	$(LOG_CHECK) $(@:.odb=.log)
	@sed -n '1,/^$$/p' $(BANK_DIR)/7_global_route.rpt

$(BANK_DIR)/route.stamp: FORCE | $(BANK_DIR)/7_global_route.odb
	$(call content_stamp,$(BANK_DIR)/7_global_route.odb flow/bank/route.tcl $(PLACE_SCRIPTS) $(ROUTE_SETTINGS) $(BANK_SDC_ALL) \
	  $(BANK_SDC_FLOW),$(PNR_DONT_USE) $(LIBS_FF))

$(BANK_DIR)/8_route.odb $(BANK_FINAL)/$(BANK).def &: $(BANK_DIR)/route.stamp
	@mkdir -p $(BANK_FINAL)
	INPUT_DB=$(BANK_DIR)/7_global_route.odb OUTPUT_DB=$(BANK_DIR)/8_route.odb \
	OUTPUT_DEF=$(BANK_FINAL)/$(BANK).def OUTPUT_NETLIST=$(BANK_FINAL)/$(BANK).v $(bank_env) $(late_env) \
	  $(PNR_RUN) -log $(BANK_DIR)/8_route.log flow/bank/route.tcl < /dev/null > /dev/null
	$(LOG_CHECK) $(BANK_DIR)/8_route.log
	@sed -n '1,/^$$/p' $(BANK_DIR)/8_route.rpt

.PHONY: route-bank
route-bank: $(BANK_DIR)/8_route.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The flow's own merge streams the DEF through the platform's layer map and
# puts in the cells' layouts as instances. The technology file names its LEFs
# relative to the DEF's folder, or the vias would be lost. The array macros
# have no layout in the kit and stay empty.
CELL_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_EMPTY    := fakeregfile_.*

# The technology file names every LEF, so it is made again when the list
# changes. A cell whose LEF it lacks would go into the GDS as an empty box,
# with only a warning from the merge.
$(BANK_DIR)/lyt.stamp: FORCE
	$(call content_stamp,$(PLATFORM_DIR)/KLayout/asap7.lyt,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BANK_FINAL))

$(BANK_DIR)/klayout.lyt: $(BANK_DIR)/lyt.stamp
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(BANK_FINAL)

$(BANK_FINAL)/$(BANK).gds: $(BANK_FINAL)/$(BANK).def $(BANK_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_EMPTY)' $(STREAM_RUN) -rd design_name=$(BANK) -rd in_def=$< \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
	  -rd tech_file=$(BANK_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > $(BANK_DIR)/9_gds.log 2>&1 || { tail -20 $(BANK_DIR)/9_gds.log; exit 1; }
	@if grep -E "ERROR|WARN|Macro not found" $(BANK_DIR)/9_gds.log | grep -v "Matches GDS_ALLOW_EMPTY"; then \
	  echo "gds: the merge reported the faults above"; rm -f $@; exit 1; fi

.PHONY: gds-bank
gds-bank: $(BANK_FINAL)/$(BANK).gds

# ----------------------------------------------------------------------------
# Power sources
# ----------------------------------------------------------------------------
# The crossings of the top's M7 straps with the bank's M6 straps feed the grid
# at sign-off. The grid stage finds them, and this file is generated from it.
BANK_POWER := $(BANK_CONFIG:.toml=.power.toml)

$(BANK_POWER): $(BANK_DIR)/3_pdn.odb flow/bank/power_sources.sh
	flow/bank/power_sources.sh $(BANK_DIR)/power_sources.toml $@ \
	  "bank supply sources at the top's M7 crossings" "$(if $(VARIANT),VARIANT=$(VARIANT) )power-bank"

.PHONY: power-bank
power-bank: $(BANK_POWER)

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
.PHONY: check-bank
check-bank: $(BANK_DIR)/5_place.odb
	INPUT_DB=$< $(bank_env) $(PNR_RUN) -log $(BANK_DIR)/check_floorplan.log flow/check_floorplan.tcl \
	  < /dev/null > /dev/null || { grep -E "^(pass|FAIL|      chain|Error|\[ERROR)" $(BANK_DIR)/check_floorplan.log; exit 1; }
	@grep -E "^(pass|FAIL|      chain|floorplan check)" $(BANK_DIR)/check_floorplan.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Through global placement: the log check fails on idle constraints and
# unconstrained endpoints, check_placement on an illegal macro and
# check_power_grid on an open supply.
.PHONY: ci-flow-bank
ci-flow-bank: $(BANK_DIR)/4_global.odb
	INPUT_DB=$< $(bank_env) $(PNR_RUN) -log $(BANK_DIR)/ci_checks.log flow/common/ci_checks.tcl \
	  < /dev/null > /dev/null || { tail -20 $(BANK_DIR)/ci_checks.log; exit 1; }
	$(LOG_CHECK) $(BANK_DIR)/synth/synth.log $(BANK_DIR)/[1-4]_*.log $(BANK_DIR)/ci_checks.log
	@grep "ci checks" $(BANK_DIR)/ci_checks.log

# ----------------------------------------------------------------------------
# Abstract views
# ----------------------------------------------------------------------------
# Each corner's Liberty view comes from a session of its own, on extracted
# wires of the routed bank.
BANK_VIEWS  := $(BANK_DIR)/views
BANK_ROUTED := $(BANK_DIR)/8_route.odb

$(BANK_DIR)/views.stamp: FORCE | $(BANK_ROUTED)
	$(call content_stamp,$(BANK_ROUTED) flow/bank/views.tcl flow/common/kit.tcl $(BANK_SDC_ALL),\
	  $(LIBS_SS) $(LIBS_TT) $(LIBS_FF))

views_run = INPUT_DB=$(BANK_ROUTED) VIEWS_DIR=$(BANK_VIEWS) $(bank_env) $(1) \
  $(PNR_RUN) -log $(BANK_VIEWS)/views_$(2).log flow/bank/views.tcl < /dev/null > /dev/null && \
  $(LOG_CHECK) $(BANK_VIEWS)/views_$(2).log

$(BANK_VIEWS)/$(BANK)_ss.lib $(BANK_VIEWS)/$(BANK).lef &: $(BANK_DIR)/views.stamp
	@mkdir -p $(BANK_VIEWS)
	$(call views_run,CORNER=SS WRITE_LEF=1,ss)

$(BANK_VIEWS)/$(BANK)_tt.lib: $(BANK_DIR)/views.stamp
	@mkdir -p $(BANK_VIEWS)
	$(call views_run,CORNER=TT LIBS="$(LIBS_TT)",tt)

$(BANK_VIEWS)/$(BANK)_ff.lib: $(BANK_DIR)/views.stamp
	@mkdir -p $(BANK_VIEWS)
	$(call views_run,CORNER=FF LIBS="$(LIBS_FF)",ff)

$(BANK_DIR)/$(BANK)_placed.png: $(BANK_DIR)/place.stamp
	DEF=$(BANK_DIR)/5_place.def PICTURE=$@ LIBS= $(bank_env) \
	  $(VIEWER_RUN) flow/common/picture.tcl < /dev/null > $(BANK_DIR)/picture.log 2>&1 \
	  || { tail -20 $(BANK_DIR)/picture.log; exit 1; }

$(BANK_DIR)/$(BANK)_routed.png: $(BANK_FINAL)/$(BANK).def flow/common/picture.tcl
	DEF=$< PICTURE=$@ LIBS= $(bank_env) \
	  $(VIEWER_RUN) flow/common/picture.tcl < /dev/null > $(BANK_DIR)/picture_routed.log 2>&1 \
	  || { tail -20 $(BANK_DIR)/picture_routed.log; exit 1; }

# The router's congestion before its repair, each square of four routing
# cells with an edge over capacity hatched.
$(BANK_DIR)/7_global_route.def: $(BANK_DIR)/7_global_route.odb flow/common/def.tcl
	INPUT_DB=$< OUTPUT_DEF=$@ $(PNR_RUN) -log $(BANK_DIR)/def.log flow/common/def.tcl < /dev/null > /dev/null

$(BANK_DIR)/$(BANK)_congestion.png: $(BANK_DIR)/7_global_route.def flow/top/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1000 PICTURE_CONGESTION=$(BANK_DIR)/7_congestion.rpt LIBS= $(bank_env) \
	  $(VIEWER_RUN) flow/top/picture.tcl < /dev/null > $(BANK_DIR)/picture_congestion.log 2>&1 \
	  || { tail -20 $(BANK_DIR)/picture_congestion.log; exit 1; }

.PHONY: views-bank
views-bank: $(BANK_VIEWS)/$(BANK)_ss.lib $(BANK_VIEWS)/$(BANK)_tt.lib $(BANK_VIEWS)/$(BANK)_ff.lib \
            $(BANK_VIEWS)/$(BANK).lef $(BANK_DIR)/$(BANK)_placed.png $(BANK_DIR)/$(BANK)_routed.png

# ============================================================================
# Targets
# ============================================================================
.PHONY: help
help:
	@echo "bank partition:"
	@echo "  synth-bank      synthesis, cell and flip-flop counts"
	@echo "  floorplan-bank  outline, macros, rows, taps and pins"
	@echo "  place-bank      scan swap, power grid, placement, scan chains and repair"
	@echo "  cts-bank        clock trees, hold and setup repair at both corners"
	@echo "  route-bank      global and detailed routing, fill and the final DEF"
	@echo "  gds-bank        GDS of the routed bank"
	@echo "  views-bank      LEF, slow, typical and fast Liberty views and pictures"
	@echo "  power-bank      sign-off power sources of the bank"
	@echo "  check-bank      floorplan and scan targets on the placed bank"
	@echo "  ci-flow-bank    the flow through global placement with its checks"
	@echo "  check-faults    planted faults that the own checks must catch"

# The top's stages, where they exist.
-include flow/top/top.mk

# Worst paths and the known-risk paths of each level.
-include flow/paths.mk
-include flow/ir.mk

# The project's own checks beside sign-off.
-include checks.mk

# Directed test of write-through merges
-include tb/merge/merge.mk

# Bench tests and proofs aimed at the mutants that the bench leaves alive.
-include tests/mutants/mutants.mk

# Hand-off views of both levels and their readback.
-include flow/views.mk

# Generated case lists rebuilt and compared.
-include tests/generators/cases.mk

# Continuous integration and the protocol models.
-include ci.mk
-include model/murphi/model.mk

# Planted faults that the own checks must catch.
-include tests/faults/faults.mk
