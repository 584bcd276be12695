# ============================================================================
# ir.mk : static IR drop estimates of both levels
# ============================================================================
# Included by the Makefile after flow/top/top.mk. Each level's placed design
# is solved on the sign-off supply points, so that the top's grid can be
# strengthened before routing. Sign-off's own check needs a routed layout.

IR_DIR          ?= $(BUILD)/ir_estimate
IR_SIGNOFF      ?= $(BUILD)/signoff
IR_STAGE        ?= placed
IR_BANK_DB      ?= $(BANK_DIR)/5_place.odb
IR_TOP_DB       ?= $(TOP_DIR)/4_place.odb
IR_BANK_LIB     ?= $(BANK_VIEWS)/$(BANK)_tt.lib
IR_BANK_SOURCES ?= $(BANK_POWER)
IR_TOP_SOURCES  ?= $(TOP_POWER)

# The specification's 3 mW at 850 MHz, scaled to 1 GHz. The macro Liberty's
# internal energy is left out on purpose.
IR_MACRO_MW     ?= $(ARRAY_MACRO) 3.53

# Above this drop at placement, the top's grid is strengthened before routing.
# Note that the router's solver spreads a bank's current over the whole of its
# pin straps, where sign-off's feeds it at the middle of each strap, so at the
# top this estimate reads well below sign-off's drop on the same layout.
IR_TOP_LIMIT    ?= 1.35

# ir_run: level, database, Liberty files, SDC, sources, given block powers, block reports, threshold
define ir_run
@mkdir -p $(IR_DIR)
@LEVEL=$(1) STAGE=$(IR_STAGE) OUT_DIR=$(IR_DIR) INPUT_DB=$(2) LIBS="$(3)" SDC_FILE=$(4) \
PLATFORM_DIR=$(PLATFORM_DIR) SOURCES=$(5) CELL_REPORT=$(IR_SIGNOFF)/$(1)/report.json \
MACRO_MW="$(6)" BLOCK_REPORTS="$(7)" THRESHOLD_PCT=$(8) \
  $(PNR_RUN) -log $(IR_DIR)/$(1)_$(IR_STAGE).log flow/common/ir_estimate.tcl < /dev/null > /dev/null \
  || { grep -h -m5 -E '^FAIL|^Error|\[ERROR' $(IR_DIR)/$(1)_$(IR_STAGE).log \
       || echo "FAIL  ir-estimate  $(1) $(IR_STAGE): see $(IR_DIR)/$(1)_$(IR_STAGE).log"; exit 1; }
@cat $(IR_DIR)/$(1)_$(IR_STAGE).rpt
endef

.PHONY: ir-estimate ir-estimate-bank ir-estimate-top
ir-estimate: ir-estimate-bank ir-estimate-top

ir-estimate-bank:
	$(call ir_run,$(BANK),$(IR_BANK_DB),$(LIBS_TT),$(BANK_SDC_FUNC),$(IR_BANK_SOURCES),$(IR_MACRO_MW),,)

# Each bank draws the power of its own last sign-off.
ir-estimate-top:
	$(call ir_run,$(TOP),$(IR_TOP_DB),$(call kit_libs,TT) $(IR_BANK_LIB),$(TOP_SDC_FUNC),$(IR_TOP_SOURCES),,\
	  $(BANK) $(IR_SIGNOFF)/$(BANK)/report.json,$(IR_TOP_LIMIT))
