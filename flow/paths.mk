# ============================================================================
# paths.mk : worst and known-risk path reports of both levels
# ============================================================================
# Included by the Makefile after tools/tools.mk and flow/top/top.mk. Each
# level is re-timed on the layout and parasitics that its last sign-off run
# exported, so the reports stand beside sign-off's own. Nothing is built here.

PATHS_DIR     ?= $(BUILD)/paths
PATHS_SIGNOFF ?= $(BUILD)/signoff
PATHS_COUNT   ?= 5
PATHS_MODES   := func shift
PATHS_CORNERS := SS TT FF
PATHS_COMMIT   = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),+changes)

.PHONY: paths paths-bank paths-top
paths: paths-bank paths-top

# paths_session: level, mode, corner, SDC, Liberty files, LEF files
# The known risks are timed for setup at SS and for hold at FF.
define paths_session
dir=$(PATHS_DIR)/$(1)/$(2)_$(3); \
def=$(PATHS_SIGNOFF)/$(1)/layout/final.def; \
spef=$(PATHS_SIGNOFF)/$(1)/parasitics/$(3).spef; \
for input in $$def $$spef $(4) $(5) $(6); do \
  [ -s $$input ] || { echo "FAIL  paths  $(1) $(2) $(3): no file $$input"; exit 1; }; \
done; \
rm -rf $$dir; mkdir -p $$dir; \
LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC=$(4) LIBS="$(5)" TECH_LEF=$(TECH_LEF) LEFS="$(6)" \
DEF=$$def SPEF=$$spef REPORT_DIR=$$dir COUNT=$(PATHS_COUNT) COMMIT=$(PATHS_COMMIT) \
RISK_CHECKS="$(if $(filter func_SS,$(2)_$(3)),setup)$(if $(filter func_FF,$(2)_$(3)),hold)" \
ECO_LISTS="$(PATHS_ECO_LISTS_$(1))" \
  $(STA_RUN) -log $$dir/session.log scripts/risk_paths.tcl < /dev/null > /dev/null \
  || { grep -h -m5 -E '^Error|\[ERROR' $$dir/session.log; echo "FAIL  paths  $(1) $(2) $(3) (see $$dir/session.log)"; exit 1; }; \
grep -h '^paths:' $$dir/session.log
endef

# paths_table: level
define paths_table
python3 scripts/worst_paths.py $(PATHS_SIGNOFF)/$(1) --retimed $(PATHS_DIR)/$(1) --count $(PATHS_COUNT) \
  > $(PATHS_DIR)/$(1).rst || { rm -f $(PATHS_DIR)/$(1).rst; exit 1; }; \
cat $(PATHS_DIR)/$(1).rst
endef

# Sign-off times the clock gates without the kit's conditions on their clock
# arcs, which the scan enable's case analysis would otherwise turn off in
# shift mode, and keeps its edited copies beside its reports. A copy is read
# in place of the kit's file wherever one exists.
paths_signoff_libs    = $(foreach lib,$(2),$(firstword $(wildcard $(PATHS_SIGNOFF)/$(1)/liberty$(lib)) $(lib)))

paths_lower          = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# files of each level: SDC by mode, Liberty by corner, LEF
bank_sdc_func  = $(BANK_SDC_FUNC)
bank_sdc_shift = $(BANK_SDC_SHIFT)
paths_bank_libs      = $(call paths_signoff_libs,$(BANK),$(LIBS_$(1)))
bank_lefs      = $(CELL_LEFS) $(MACRO_LEFS)
top_sdc_func   = $(TOP_SDC_FUNC)
top_sdc_shift  = $(TOP_SDC_SHIFT)
# The bank's views that the top is timed with: the ECO bank's for the ECO top.
PATHS_BANK_VIEWS    ?= $(BANK_VIEWS)
paths_top_libs       = $(call paths_signoff_libs,$(TOP),$(LIBS_$(1))) $(PATHS_BANK_VIEWS)/$(BANK)_$(call paths_lower,$(1)).lib
top_lefs       = $(CELL_LEFS) $(MACRO_LEFS) $(TOP_BANK_LEF)

# paths_all: level, prefix of its files
paths_all = $(foreach mode,$(PATHS_MODES),$(foreach corner,$(PATHS_CORNERS), \
              $(call paths_session,$(1),$(mode),$(corner),$($(2)_sdc_$(mode)),$(call paths_$(2)_libs,$(corner)),$($(2)_lefs));))

paths-bank:
	@$(call paths_all,$(BANK),bank)
	@$(call paths_table,$(BANK))

paths-top:
	@$(call paths_all,$(TOP),top)
	@$(call paths_table,$(TOP))
