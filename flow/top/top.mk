# ============================================================================
# top.mk : synthesis and layout stages of the top
# ============================================================================

BUILD         ?= build
TOP           := svc_top
TOP_DIR       ?= $(BUILD)/svc_top
TOP_REPORTS    = $(TOP_DIR)/reports
TOP_LOGS       = $(TOP_DIR)/logs

TOP_RTL       ?= rtl/common/svc_pkg.sv $(filter-out rtl/common/svc_pkg.sv,$(wildcard rtl/common/*.sv)) \
                 $(wildcard rtl/top/*.sv)
TOP_SDC_FUNC  := constraints/svc_top_func.sdc
TOP_SDC_SHIFT := constraints/svc_top_shift.sdc

# The bank is a hardened block here: its abstract and timing views stand in for its RTL.
TOP_BANK_LEF  ?= $(BUILD)/svc_bank/views/svc_bank.lef
TOP_BANK_LIB  ?= $(BUILD)/svc_bank/views/svc_bank_ss.lib

top_libs       = $(call kit_libs,SS) $(TOP_BANK_LIB)
top_env        = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TECH_LEF=$(TECH_LEF) \
                 CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS=$(TOP_BANK_LEF) LIBS="$(top_libs)" \
                 DONT_USE="$(PNR_DONT_USE)" SETTINGS=$(TOP_SETTINGS) \
                 TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC_FUNC) PNR_HOOK=$(PNR_HOOK) \
                 TOP_RESULTS=$(TOP_DIR) TOP_REPORTS=$(TOP_REPORTS)

# One layout stage: the script, its log and, on failure, the log's tail. A log that holds an error or a
# constraint that matches nothing fails the stage too.
define top_stage
	@mkdir -p $(TOP_REPORTS) $(TOP_LOGS)
	@echo "top: $(3)"
	@$(top_env) $(2) $(PNR_RUN) $(1) < /dev/null > $(TOP_LOGS)/$(3).log 2>&1 || { tail -30 $(TOP_LOGS)/$(3).log; exit 1; }
	@$(LOG_CHECK) $(TOP_LOGS)/$(3).log
endef

# ============================================================================
# Synthesis
# ============================================================================
# Each strip's lanes stay one module, so that the lanes of a strip are merged in the strip and only
# merged lanes reach the east region. Flattened, the lane gates of both strips and of the east region
# were mixed in any order, and their bits crossed the die and back.
TOP_NETLIST := $(TOP_DIR)/synth/$(TOP).v
TOP_KEEP    := svc_lane

# The request hash stays a parity of XOR2 gates in two levels. With the full
# adder free, synthesis folded three of its terms into the adder's sum, whose
# 45 ps come on top of an XOR2 as a third level.
TOP_DONT_USE := $(DONT_USE) FAx1_ASAP7_75t_*

$(TOP_DIR)/synth.stamp: FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk $(TOP_BANK_LIB) $(TOP_BANK_LEF),\
	  $(TOP_RTL) $(top_libs) $(TOP_DONT_USE) $(SYNTH_EFFORT) $(TOP_KEEP))

$(TOP_NETLIST): $(TOP_DIR)/synth.stamp
	@mkdir -p $(@D)
	@echo "top: synthesis"
	@SYNTH_TOP=$(TOP) SYNTH_OUT_DIR=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_KEEP="$(TOP_KEEP)" \
	SYNTH_LIBS="$(top_libs)" SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(CELL_LEFS) $(TOP_BANK_LEF)" SYNTH_RTL="$(TOP_RTL)" \
	SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_SDC_DIR=/opt/signoff \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@$(LOG_CHECK) $(@D)/synth.log
	@NETLIST=$@ REPORT=$(@D)/cells.rpt DESIGN=$(TOP) $(top_env) \
	  $(PNR_RUN) flow/common/count_cells.tcl < /dev/null > $(@D)/count.log 2>&1 || { tail -30 $(@D)/count.log; exit 1; }
	@cat $(@D)/cells.rpt

# ============================================================================
# Layout
# ============================================================================
$(TOP_DIR)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC_FUNC) $(TOP_BANK_LEF) flow/top/floorplan.tcl \
                            flow/top/groups.tcl flow/top/liberty.tcl flow/common/kit.tcl \
                            flow/top/design_setting.tcl $(TOP_SETTINGS)
	$(call top_stage,flow/top/floorplan.tcl,,2_floorplan)

$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/2_floorplan.odb flow/common/scan_swap.tcl
	$(call top_stage,flow/common/scan_swap.tcl,INPUT_DB=$< OUTPUT_DB=$@,2_scan)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_scan.odb flow/top/pdn.tcl flow/top/design_setting.tcl $(TOP_SETTINGS)
	$(call top_stage,flow/top/pdn.tcl,,3_pdn)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/3_pdn.odb flow/top/place.tcl flow/top/groups.tcl $(TOP_SETTINGS) \
                         flow/common/scan_stitch.tcl flow/common/spares.tcl
	$(call top_stage,flow/top/place.tcl,,4_place)

$(TOP_REPORTS)/timing.txt: $(TOP_DIR)/4_place.odb flow/top/report.tcl
	$(call top_stage,flow/top/report.tcl,,4_report)
	@cat $@
	@grep -A12 'Final congestion report' $(TOP_LOGS)/4_report.log

$(TOP_REPORTS)/$(TOP).png: $(TOP_DIR)/4_place.odb flow/top/picture.tcl
	@echo "top: picture"
	@$(top_env) PICTURE_DEF=$(TOP_DIR)/4_place.def PICTURE_PNG=$@ \
	  $(VIEWER_RUN) flow/top/picture.tcl < /dev/null > $(TOP_LOGS)/picture.log 2>&1 || { tail -30 $(TOP_LOGS)/picture.log; exit 1; }

# ============================================================================
# Clock tree and routing
# ============================================================================
# From the clock tree on, the stages time function and shift paths together, at the slow and the
# fast corner.
TOP_SDC_FLOW  := constraints/svc_top_flow.sdc
TOP_BANK_FF   ?= $(BUILD)/svc_bank/views/svc_bank_ff.lib
TOP_FINAL      = $(TOP_DIR)/final
top_late_env   = TOP_SDC=$(TOP_SDC_FLOW) LIBS_FAST="$(call kit_libs,FF) $(TOP_BANK_FF)"

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/4_place.odb $(TOP_SDC_FLOW) $(TOP_SDC_FUNC) $(TOP_BANK_FF) flow/top/cts.tcl \
                       flow/top/design_setting.tcl \
                       flow/common/scan_stitch.tcl $(TOP_SETTINGS)
	$(call top_stage,flow/top/cts.tcl,$(top_late_env),5_cts)

$(TOP_DIR)/6_global_route.odb: $(TOP_DIR)/5_cts.odb flow/top/global_route.tcl $(TOP_SETTINGS)
	$(call top_stage,flow/top/global_route.tcl,$(top_late_env),6_global_route)

$(TOP_FINAL)/$(TOP).def: $(TOP_DIR)/6_global_route.odb flow/top/route.tcl
	@mkdir -p $(@D)
	$(call top_stage,flow/top/route.tcl,$(top_late_env) ROUTE_THREADS=$(ROUTE_THREADS),7_route)

# ============================================================================
# GDS and picture
# ============================================================================
# The merge streams the DEF through the platform's layer map with the kit's cells and the bank's GDS
# as instances. The technology file names its LEFs relative to the DEF's folder, or the vias would
# be lost. The bank's array macros have no layout in the kit and stay empty.
ROUTE_THREADS ?= 8
TOP_CELL_GDS   = $(CELL_GDS)
TOP_BANK_GDS  ?= $(BUILD)/svc_bank/final/svc_bank.gds

$(TOP_DIR)/lyt.stamp: FORCE
	$(call content_stamp,$(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_BANK_LEF),$(TECH_LEF) $(CELL_LEFS) $(TOP_BANK_LEF) $(TOP_FINAL))

$(TOP_DIR)/klayout.lyt: $(TOP_DIR)/lyt.stamp
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(TOP_BANK_LEF) --reference-dir $(TOP_FINAL)

$(TOP_FINAL)/$(TOP).gds: $(TOP_FINAL)/$(TOP).def $(TOP_DIR)/klayout.lyt $(TOP_BANK_GDS)
	@echo "top: gds"
	@GDS_ALLOW_EMPTY='$(GDS_EMPTY)' $(STREAM_RUN) -rd design_name=$(TOP) -rd in_def=$< \
	  -rd in_files="$(TOP_CELL_GDS) $(TOP_BANK_GDS)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
	  -rd tech_file=$(TOP_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP_LOGS)/8_gds.log 2>&1 || { tail -20 $(TOP_LOGS)/8_gds.log; rm -f $@; exit 1; }
	@if grep -E "ERROR|WARN|Macro not found" $(TOP_LOGS)/8_gds.log | grep -v "Matches GDS_ALLOW_EMPTY"; then \
	  echo "gds: the merge reported the faults above"; rm -f $@; exit 1; fi

# The router's congestion after the repair on global routes.
$(TOP_REPORTS)/$(TOP)_congestion.png: $(TOP_DIR)/6_global_route.odb flow/top/picture.tcl
	@echo "top: congestion picture"
	@$(top_env) PICTURE_DEF=$(TOP_DIR)/6_global_route.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 \
	  PICTURE_CONGESTION=$(TOP_REPORTS)/6_congestion_repair.rpt \
	  $(VIEWER_RUN) flow/top/picture.tcl < /dev/null > $(TOP_LOGS)/picture_congestion.log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/picture_congestion.log; exit 1; }

$(TOP_DIR)/$(TOP)_routed.png: $(TOP_FINAL)/$(TOP).def flow/top/picture.tcl
	@echo "top: routed picture"
	@$(top_env) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1000 \
	  $(VIEWER_RUN) flow/top/picture.tcl < /dev/null > $(TOP_LOGS)/picture_routed.log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/picture_routed.log; exit 1; }

# ============================================================================
# Targets
# ============================================================================
.PHONY: synth-top floorplan-top pdn-top place-top report-top picture-top cts-top groute-top route-top \
        congestion-top gds-top top
synth-top:     $(TOP_NETLIST)
floorplan-top: $(TOP_DIR)/2_floorplan.odb
pdn-top:       $(TOP_DIR)/3_pdn.odb
place-top:     $(TOP_DIR)/4_place.odb
report-top:    $(TOP_REPORTS)/timing.txt
picture-top:   $(TOP_REPORTS)/$(TOP).png
cts-top:       $(TOP_DIR)/5_cts.odb
groute-top:    $(TOP_DIR)/6_global_route.odb
congestion-top: $(TOP_REPORTS)/$(TOP)_congestion.png
route-top:     $(TOP_FINAL)/$(TOP).def
gds-top:       $(TOP_FINAL)/$(TOP).gds $(TOP_DIR)/$(TOP)_routed.png
top:           report-top picture-top gds-top

# ============================================================================
# Sign-off power sources
# ============================================================================
# The bump array's points under each pad, written by the grid stage.
TOP_POWER := $(TOP_CONFIG:.toml=.power.toml)

$(TOP_POWER): $(TOP_DIR)/3_pdn.odb flow/bank/power_sources.sh
	flow/bank/power_sources.sh $(TOP_REPORTS)/bump_sources.toml $@ "supply sources at the top's M9 bumps" "$(if $(VARIANT),VARIANT=$(VARIANT) )power-top"

.PHONY: power-top
power-top: $(TOP_POWER)
