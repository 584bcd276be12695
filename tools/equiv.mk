# ============================================================================
# equiv.mk : equivalence checker of the checks
# ============================================================================

EQUIV         := eqcheck
EQUIV_SCRIPT  := tools/equiv.sh
EQUIV_RUN      = SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) $(EQUIV_SCRIPT)
EQUIV_WALL_S  ?= 900
