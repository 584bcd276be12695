# ============================================================================
# tools.mk : tool names and options of the flow
# ============================================================================

THREADS ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_EFFORT  ?= medium
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
PNR           := laypnr
PNR_RUN        = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
LOG_CHECK     := tools/log_check.sh
VIEWS_LOG_CHECK := tools/views_log_check.sh
# Router-only settings, sourced by the top's layout stages
PNR_HOOK      ?= tools/pnr_hook.tcl

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
VIEWER        := openroad
VIEWER_RUN     = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash -threads $(THREADS)

# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------
# laypnr's timer places the port budgets' mean clock arrival up to 4 ps away
# from sign-off's, so the path reports run in OpenROAD, as sign-off does.
STA           := openroad
STA_RUN        = $(STA) -exit -no_init -no_splash -threads $(THREADS)

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------
STREAM        := klayout
STREAM_RUN     = $(STREAM) -zz
PYTHON        ?= python3
