# ============================================================================
# views.mk : hand-off views of both levels and their readback
# ============================================================================

HANDOFF_DIR   := $(BUILD)/views
HANDOFF_BANK  := $(HANDOFF_DIR)/$(BANK)
HANDOFF_TOP   := $(HANDOFF_DIR)/$(TOP)
READBACK_DIR  := $(HANDOFF_DIR)/checks
TOP_ROUTED    := $(TOP_DIR)/7_route.odb

# Largest difference, in ps, between an arc of a level's slow Liberty view and
# the routed level's own timing of it. It is the specification's hold
# uncertainty, as the integration notes derive.
LIBERTY_MARGIN ?= 8

# The top's libraries at one corner, with the bank's view of that corner last
corner_name     = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
top_corner_libs = $(call kit_libs,$(1)) $(BANK_VIEWS)/$(BANK)_$(call corner_name,$(1)).lib

# ============================================================================
# Bank
# ============================================================================
BANK_HANDOFF_FILES := $(addprefix $(HANDOFF_BANK)/$(BANK),.gds .lef _ss.lib _tt.lib _ff.lib .v \
                        _slow.spef _fast.spef _func.sdc _shift.sdc)

# ----------------------------------------------------------------------------
# Layout, abstract and timing views
# ----------------------------------------------------------------------------
# The abstract and the timing views are those that the top was built with.
$(HANDOFF_BANK)/$(BANK).gds: $(BANK_FINAL)/$(BANK).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BANK)/$(BANK).lef: $(BANK_VIEWS)/$(BANK).lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_BANK)/$(BANK)_%.lib: $(BANK_VIEWS)/$(BANK)_%.lib
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------
# Taps and fill stay out of the netlist, since they have no function and no
# timing view.
$(HANDOFF_BANK)/$(BANK).v: $(BANK_ROUTED) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< OUTPUT_NETLIST=$@ $(PNR_RUN) -log $(@:.v=_netlist.log) scripts/write_netlist.tcl \
	  < /dev/null > /dev/null
	$(LOG_CHECK) $(@:.v=_netlist.log)

$(HANDOFF_BANK)/$(BANK)_%.spef: $(BANK_ROUTED) flow/common/spef.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< CORNER=$* OUTPUT_SPEF=$@ $(PNR_RUN) -log $(@:.spef=_spef.log) flow/common/spef.tcl \
	  < /dev/null > /dev/null
	$(LOG_CHECK) $(@:.spef=_spef.log)

# The port budgets' references are resolved at the slow corner.
$(HANDOFF_BANK)/$(BANK)_%.sdc: $(HANDOFF_BANK)/$(BANK).v $(HANDOFF_BANK)/$(BANK)_slow.spef flow/common/sdc.tcl \
                               $(BANK_SDC_ALL)
	@mkdir -p $(@D)
	NETLIST=$< SPEF=$(HANDOFF_BANK)/$(BANK)_slow.spef $(bank_env) SDC_FILE=constraints/$(BANK)_$*.sdc \
	OUTPUT_SDC=$@ CORNER=SS $(STA_RUN) -log $(@:.sdc=_sdc.log) flow/common/sdc.tcl < /dev/null > /dev/null
	$(LOG_CHECK) $(@:.sdc=_sdc.log)

.PHONY: handoff-bank
handoff-bank: $(BANK_HANDOFF_FILES)

# ============================================================================
# Top
# ============================================================================
TOP_HANDOFF_FILES := $(addprefix $(HANDOFF_TOP)/$(TOP),.gds .lef _ss.lib _tt.lib _ff.lib .v \
                       _slow.spef _fast.spef _func.sdc _shift.sdc)

# The routed database is written beside the final DEF.
$(TOP_ROUTED): $(TOP_FINAL)/$(TOP).def

# ----------------------------------------------------------------------------
# Layout, abstract and timing views
# ----------------------------------------------------------------------------
$(HANDOFF_TOP)/$(TOP).gds: $(TOP_FINAL)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

# As for the bank, one session for each corner, from the functional SDC
# without the input driver.
top_views_run = INPUT_DB=$(TOP_ROUTED) VIEWS_DIR=$(HANDOFF_TOP) $(top_env) DESIGN=$(TOP) \
  SDC_FILE=$(TOP_SDC_FUNC) CORNER=$(1) LIBS="$(call top_corner_libs,$(1))" $(2) \
  $(PNR_RUN) -log $(HANDOFF_TOP)/views_$(1).log flow/top/views.tcl < /dev/null > /dev/null && \
  $(LOG_CHECK) $(HANDOFF_TOP)/views_$(1).log

TOP_VIEWS_INPUTS := $(TOP_ROUTED) flow/top/views.tcl flow/common/kit.tcl $(TOP_SDC_FUNC)

$(HANDOFF_TOP)/$(TOP)_ss.lib $(HANDOFF_TOP)/$(TOP).lef &: $(TOP_VIEWS_INPUTS) $(BANK_VIEWS)/$(BANK)_ss.lib
	@mkdir -p $(@D)
	$(call top_views_run,SS,WRITE_LEF=1)

$(HANDOFF_TOP)/$(TOP)_tt.lib: $(TOP_VIEWS_INPUTS) $(BANK_VIEWS)/$(BANK)_tt.lib
	@mkdir -p $(@D)
	$(call top_views_run,TT,)

$(HANDOFF_TOP)/$(TOP)_ff.lib: $(TOP_VIEWS_INPUTS) $(BANK_VIEWS)/$(BANK)_ff.lib
	@mkdir -p $(@D)
	$(call top_views_run,FF,)

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------
$(HANDOFF_TOP)/$(TOP).v: $(TOP_ROUTED) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< OUTPUT_NETLIST=$@ $(PNR_RUN) -log $(@:.v=_netlist.log) scripts/write_netlist.tcl \
	  < /dev/null > /dev/null
	$(LOG_CHECK) $(@:.v=_netlist.log)

$(HANDOFF_TOP)/$(TOP)_%.spef: $(TOP_ROUTED) flow/common/spef.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< CORNER=$* OUTPUT_SPEF=$@ $(PNR_RUN) -log $(@:.spef=_spef.log) flow/common/spef.tcl \
	  < /dev/null > /dev/null
	$(LOG_CHECK) $(@:.spef=_spef.log)

$(HANDOFF_TOP)/$(TOP)_%.sdc: $(HANDOFF_TOP)/$(TOP).v $(HANDOFF_TOP)/$(TOP)_slow.spef flow/common/sdc.tcl \
                             constraints/$(TOP)_%.sdc $(BANK_VIEWS)/$(BANK)_ss.lib
	@mkdir -p $(@D)
	NETLIST=$< SPEF=$(HANDOFF_TOP)/$(TOP)_slow.spef $(top_env) LIBS="$(call top_corner_libs,SS)" DESIGN=$(TOP) \
	SDC_FILE=constraints/$(TOP)_$*.sdc OUTPUT_SDC=$@ CORNER=SS \
	  $(STA_RUN) -log $(@:.sdc=_sdc.log) flow/common/sdc.tcl < /dev/null > /dev/null
	$(LOG_CHECK) $(@:.sdc=_sdc.log)

.PHONY: handoff-top
handoff-top: $(TOP_HANDOFF_FILES)

# ============================================================================
# Readback
# ============================================================================
# Each check writes its PASS line into a file of its own, which the summary
# lists. A check that fails leaves no file and stops make (make -k runs the
# others).
READBACK_LEVELS := $(BANK) $(TOP)
READBACK_CHECKS := gds abstract netlist spef sdc liberty_timing
READBACK_FILES  := $(foreach level,$(READBACK_LEVELS),$(foreach check,$(READBACK_CHECKS), \
                     $(READBACK_DIR)/$(level)/$(check).pass))

# A change of the rules or of the log check reads every view again.
$(READBACK_FILES): flow/views.mk $(VIEWS_LOG_CHECK)

# readback_pass: level, check, figure
readback_pass = echo "PASS  views  $(1) $(2): $(3)" | tee $(READBACK_DIR)/$(1)/$(2).pass

# ----------------------------------------------------------------------------
# GDS read by the stream tool against the LEF
# ----------------------------------------------------------------------------
# readback_gds: level, blocks as NAME:COUNT or NAME:COUNT:LEF
define readback_gds
$(STREAM_RUN) -r scripts/read_gds.py -rd gds=$(HANDOFF_DIR)/$(1)/$(1).gds -rd lef=$(HANDOFF_DIR)/$(1)/$(1).lef \
  -rd design=$(1) -rd blocks="$(2)" > $(READBACK_DIR)/$(1)/gds.log 2>&1 \
  || { cat $(READBACK_DIR)/$(1)/gds.log; echo "FAIL  views  $(1) gds"; exit 1; }; \
$(call readback_pass,$(1),gds,$$(grep -h '^gds: ' $(READBACK_DIR)/$(1)/gds.log | sed 's/^gds: //'))
endef

$(READBACK_DIR)/$(BANK)/gds.pass: $(addprefix $(HANDOFF_BANK)/$(BANK),.gds .lef) scripts/read_gds.py
	@mkdir -p $(@D)
	@rm -f $@
	@$(call readback_gds,$(BANK),$(ARRAY_MACRO):$(ARRAY_MACROS))

$(READBACK_DIR)/$(TOP)/gds.pass: $(addprefix $(HANDOFF_TOP)/$(TOP),.gds .lef) $(HANDOFF_BANK)/$(BANK).lef \
                                 scripts/read_gds.py
	@mkdir -p $(@D)
	@rm -f $@
	@$(call readback_gds,$(TOP),$(BANK):8:$(HANDOFF_BANK)/$(BANK).lef)

# ----------------------------------------------------------------------------
# LEF and Liberty linked in a netlist that instantiates the block
# ----------------------------------------------------------------------------
# The bank's views in the top's netlist, the top's in a wrapper of its own.
# Each corner is timed once.
$(READBACK_DIR)/$(BANK)/abstract.pass: $(addprefix $(HANDOFF_BANK)/$(BANK),.lef _ss.lib _tt.lib _ff.lib) \
                                       $(HANDOFF_TOP)/$(TOP).v scripts/read_views.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@VIEW_LEF=$(HANDOFF_BANK)/$(BANK).lef VIEW_CELL=$(BANK) NETLIST=$(HANDOFF_TOP)/$(TOP).v DESIGN=$(TOP) \
	CELL_LEFS="$(CELL_LEFS)" REPORT=$(@D)/abstract.rpt \
	LIBS_SS="$(call kit_libs,SS) $(HANDOFF_BANK)/$(BANK)_ss.lib" \
	LIBS_TT="$(call kit_libs,TT) $(HANDOFF_BANK)/$(BANK)_tt.lib" \
	LIBS_FF="$(call kit_libs,FF) $(HANDOFF_BANK)/$(BANK)_ff.lib" \
	  $(PNR_RUN) -log $(@D)/abstract.log scripts/read_views.tcl < /dev/null > /dev/null \
	  || { grep -E "^views: FAIL|rror" $(@D)/abstract.log; echo "FAIL  views  $(BANK) abstract"; exit 1; }
	@$(VIEWS_LOG_CHECK) $(@D)/abstract.log || { echo "FAIL  views  $(BANK) abstract"; exit 1; }
	@$(call readback_pass,$(BANK),abstract,$$(grep -h '^views: [0-9]* instances' $(@D)/abstract.log | sed 's/^views: //'))

$(READBACK_DIR)/$(TOP)/wrapper.v: $(HANDOFF_TOP)/$(TOP).v scripts/block_wrapper.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/block_wrapper.py $< $(TOP) $@

$(READBACK_DIR)/$(TOP)/abstract.pass: $(addprefix $(HANDOFF_TOP)/$(TOP),.lef _ss.lib _tt.lib _ff.lib) \
                                      $(READBACK_DIR)/$(TOP)/wrapper.v scripts/read_views.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@VIEW_LEF=$(HANDOFF_TOP)/$(TOP).lef VIEW_CELL=$(TOP) NETLIST=$(@D)/wrapper.v DESIGN=$(TOP)_wrapper \
	CELL_LEFS= REPORT=$(@D)/abstract.rpt LIBS_SS=$(HANDOFF_TOP)/$(TOP)_ss.lib \
	LIBS_TT=$(HANDOFF_TOP)/$(TOP)_tt.lib LIBS_FF=$(HANDOFF_TOP)/$(TOP)_ff.lib \
	  $(PNR_RUN) -log $(@D)/abstract.log scripts/read_views.tcl < /dev/null > /dev/null \
	  || { grep -E "^views: FAIL|rror" $(@D)/abstract.log; echo "FAIL  views  $(TOP) abstract"; exit 1; }
	@$(VIEWS_LOG_CHECK) $(@D)/abstract.log || { echo "FAIL  views  $(TOP) abstract"; exit 1; }
	@$(call readback_pass,$(TOP),abstract,$$(grep -h '^views: [0-9]* instances' $(@D)/abstract.log | sed 's/^views: //'))

# ----------------------------------------------------------------------------
# Netlist against the synthesized netlist
# ----------------------------------------------------------------------------
# The equivalence checker holds scan enable at 0 and leaves the scan outputs
# out, as in the checks. The array macros and, at the top, the banks are
# compared at their pins.
# readback_equiv: level, netlist, synthesized netlist, libraries, RTL
define readback_equiv
EQUIV_TOP=$(1) EQUIV_DIR=$(READBACK_DIR)/$(1)/equiv EQUIV_NETLIST=$(2) EQUIV_REF_NETLIST=$(3) \
EQUIV_RTL="$(5)" EQUIV_LIBS="$(4)" EQUIV_CLOCKS="clk ring_clk" EQUIV_SCAN_EN=scan_en EQUIV_SCAN_OUT=scan_out \
EQUIV_WALL_S=$(EQUIV_WALL_S) PNR_RUN="$(PNR_RUN)" $(EQUIV_RUN) > $(READBACK_DIR)/$(1)/netlist.log 2>&1; \
status=$$?; \
if [ $$status -ne 0 ]; then tail -20 $(READBACK_DIR)/$(1)/netlist.log; echo "FAIL  views  $(1) netlist"; exit 1; fi; \
$(call readback_pass,$(1),netlist,$$(grep -h '^PASS' $(READBACK_DIR)/$(1)/netlist.log | cut -c 20-110))
endef

$(READBACK_DIR)/$(BANK)/netlist.pass: $(HANDOFF_BANK)/$(BANK).v $(BANK_NETLIST) $(EQUIV_SCRIPT)
	@mkdir -p $(@D)
	@rm -f $@
	@$(call readback_equiv,$(BANK),$<,$(BANK_NETLIST),$(LIBS_SS),$(BANK_RTL))

$(READBACK_DIR)/$(TOP)/netlist.pass: $(HANDOFF_TOP)/$(TOP).v $(TOP_NETLIST) $(EQUIV_SCRIPT)
	@mkdir -p $(@D)
	@rm -f $@
	@$(call readback_equiv,$(TOP),$<,$(TOP_NETLIST),$(call kit_libs,SS) $(HANDOFF_BANK)/$(BANK)_ss.lib,$(TOP_RTL))

# ----------------------------------------------------------------------------
# SPEF read on the netlist, every driver annotated
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so the slow and the fast file are
# expected to be equal, and the summary says whether they are. Both timers
# read each file, the router's and the one that sign-off runs.
# readback_spef: level, slow libraries, fast libraries, macro LEFs
define readback_spef
status=0; \
for corner in slow fast; do \
  if [ $$corner = slow ]; then libs="$(2)"; else libs="$(3)"; fi; \
  for timer in pnr sta; do \
    if [ $$timer = pnr ]; then run="$(PNR_RUN)"; else run="$(STA_RUN)"; fi; \
    log=$(READBACK_DIR)/$(1)/spef_$${corner}_$$timer; \
    LIBS="$$libs" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(4)" NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v DESIGN=$(1) \
    SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef REPORT=$$log.rpt \
      $$run -log $$log.log scripts/read_spef.tcl < /dev/null > /dev/null \
      || { grep -E "^spef:|rror" $$log.log; status=1; continue; }; \
    $(VIEWS_LOG_CHECK) $$log.log "spef: begin" "spef: end" || status=1; \
  done; \
done; \
if [ $$status -ne 0 ]; then echo "FAIL  views  $(1) spef"; exit 1; fi; \
same=$$(cmp -s $(HANDOFF_DIR)/$(1)/$(1)_slow.spef $(HANDOFF_DIR)/$(1)/$(1)_fast.spef && echo "slow and fast files equal" \
        || echo "slow and fast files differ"); \
$(call readback_pass,$(1),spef,$$(grep -h '^spef: [0-9]* nets' $(READBACK_DIR)/$(1)/spef_slow_pnr.log | sed 's/^spef: //'); both timers; $$same)
endef

$(READBACK_DIR)/$(BANK)/spef.pass: $(addprefix $(HANDOFF_BANK)/$(BANK),.v _slow.spef _fast.spef) scripts/read_spef.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@$(call readback_spef,$(BANK),$(LIBS_SS),$(LIBS_FF),$(MACRO_LEFS))

$(READBACK_DIR)/$(TOP)/spef.pass: $(addprefix $(HANDOFF_TOP)/$(TOP),.v _slow.spef _fast.spef) scripts/read_spef.tcl \
                                  $(addprefix $(HANDOFF_BANK)/$(BANK),_ss.lib _ff.lib)
	@mkdir -p $(@D)
	@rm -f $@
	@$(call readback_spef,$(TOP),$(call kit_libs,SS) $(HANDOFF_BANK)/$(BANK)_ss.lib,$(call kit_libs,FF) $(HANDOFF_BANK)/$(BANK)_ff.lib,$(HANDOFF_BANK)/$(BANK).lef)

# ----------------------------------------------------------------------------
# SDC of each mode read on the netlist at both corners by both timers
# ----------------------------------------------------------------------------
# readback_sdc: level, slow libraries, fast libraries, macro LEFs
define readback_sdc
status=0; \
for mode in func shift; do \
  for corner in SS FF; do \
    if [ $$corner = SS ]; then libs="$(2)"; spef=slow; else libs="$(3)"; spef=fast; fi; \
    for timer in pnr sta; do \
      if [ $$timer = pnr ]; then run="$(PNR_RUN)"; else run="$(STA_RUN)"; fi; \
      log=$(READBACK_DIR)/$(1)/sdc_$${mode}_$${corner}_$$timer; \
      CORNER=$$corner LIBS="$$libs" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(4)" NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
      DESIGN=$(1) SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$$spef.spef SDC_FILE=$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc \
      REPORT=$$log.rpt $$run -log $$log.log scripts/read_sdc.tcl < /dev/null > /dev/null \
        || { grep -E "^sdc:|rror" $$log.log; status=1; continue; }; \
      $(VIEWS_LOG_CHECK) $$log.log "sdc: begin" "sdc: end" || status=1; \
    done; \
  done; \
done; \
if [ $$status -ne 0 ]; then echo "FAIL  views  $(1) sdc"; exit 1; fi; \
$(call readback_pass,$(1),sdc,func and shift at SS and FF in both timers; $$(grep -h '^sdc: [0-9]* clocks' $(READBACK_DIR)/$(1)/sdc_func_SS_sta.log | sed 's/^sdc: //') in func at SS)
endef

$(READBACK_DIR)/$(BANK)/sdc.pass: $(addprefix $(HANDOFF_BANK)/$(BANK),.v _slow.spef _fast.spef _func.sdc _shift.sdc) \
                                  scripts/read_sdc.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@$(call readback_sdc,$(BANK),$(LIBS_SS),$(LIBS_FF),$(MACRO_LEFS))

$(READBACK_DIR)/$(TOP)/sdc.pass: $(addprefix $(HANDOFF_TOP)/$(TOP),.v _slow.spef _fast.spef _func.sdc _shift.sdc) \
                                 scripts/read_sdc.tcl $(addprefix $(HANDOFF_BANK)/$(BANK),_ss.lib _ff.lib)
	@mkdir -p $(@D)
	@rm -f $@
	@$(call readback_sdc,$(TOP),$(call kit_libs,SS) $(HANDOFF_BANK)/$(BANK)_ss.lib,$(call kit_libs,FF) $(HANDOFF_BANK)/$(BANK)_ff.lib,$(HANDOFF_BANK)/$(BANK).lef)

# ----------------------------------------------------------------------------
# Slow Liberty against the routed block
# ----------------------------------------------------------------------------
# The typical and fast views must hold the same arcs as the slow one.
# readback_liberty: level, session settings
define readback_liberty
for corner in ss tt ff; do \
  $(PYTHON) scripts/liberty_arcs.py $(HANDOFF_DIR)/$(1)/$(1)_$$corner.lib $(1) \
    $(READBACK_DIR)/$(1)/liberty_arcs_$$corner.txt > /dev/null \
    || { echo "FAIL  views  $(1) liberty_timing: no arcs read at $$corner"; exit 1; }; \
  cut -d' ' -f1-5 $(READBACK_DIR)/$(1)/liberty_arcs_$$corner.txt | sort > $(READBACK_DIR)/$(1)/liberty_keys_$$corner.txt; \
done; \
for corner in tt ff; do \
  cmp -s $(READBACK_DIR)/$(1)/liberty_keys_ss.txt $(READBACK_DIR)/$(1)/liberty_keys_$$corner.txt \
    || { diff $(READBACK_DIR)/$(1)/liberty_keys_ss.txt $(READBACK_DIR)/$(1)/liberty_keys_$$corner.txt | head -5; \
         echo "FAIL  views  $(1) liberty_timing: the $$corner view's arcs differ from the ss view's"; exit 1; }; \
done; \
NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v $(2) DESIGN=$(1) CORNER=SS SPEF=$(HANDOFF_DIR)/$(1)/$(1)_slow.spef \
ARCS=$(READBACK_DIR)/$(1)/liberty_arcs_ss.txt MARGIN=$(LIBERTY_MARGIN) REPORT=$(READBACK_DIR)/$(1)/liberty_timing.rpt \
  $(PNR_RUN) -log $(READBACK_DIR)/$(1)/liberty_timing.log scripts/liberty_vs_routed.tcl < /dev/null > /dev/null; \
status=$$?; \
if [ $$status -ne 0 ]; then grep -h -E '^liberty check|rror' $(READBACK_DIR)/$(1)/liberty_timing.log; \
  grep "over the margin" $(READBACK_DIR)/$(1)/liberty_timing.rpt | head -10; \
  echo "FAIL  views  $(1) liberty_timing (see $(READBACK_DIR)/$(1)/liberty_timing.rpt)"; exit 1; fi; \
$(call readback_pass,$(1),liberty_timing,$$(grep -h 'arcs compared' $(READBACK_DIR)/$(1)/liberty_timing.log | sed 's/^liberty check: //'); same arcs at tt and ff)
endef

bank_liberty_env = $(bank_env) SDC_FILE=$(BANK_SDC_FUNC)
top_liberty_env  = $(top_env) LIBS="$(call top_corner_libs,SS)" SDC_FILE=$(TOP_SDC_FUNC)

$(READBACK_DIR)/$(BANK)/liberty_timing.pass: $(addprefix $(HANDOFF_BANK)/$(BANK),_ss.lib _tt.lib _ff.lib _slow.spef .v) \
                                             scripts/liberty_arcs.py scripts/liberty_vs_routed.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@$(call readback_liberty,$(BANK),$(bank_liberty_env))

$(READBACK_DIR)/$(TOP)/liberty_timing.pass: $(addprefix $(HANDOFF_TOP)/$(TOP),_ss.lib _tt.lib _ff.lib _slow.spef .v) \
                                            scripts/liberty_arcs.py scripts/liberty_vs_routed.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@$(call readback_liberty,$(TOP),$(top_liberty_env))

# ============================================================================
# Targets
# ============================================================================
.PHONY: views check-views
check-views: $(READBACK_FILES)
	@echo "views: readback of $(HANDOFF_DIR)"
	@cat $(READBACK_FILES)

views: handoff-bank handoff-top check-views
