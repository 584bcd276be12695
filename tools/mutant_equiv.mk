# ============================================================================
# mutant_equiv.mk : equivalence checker of the mutant proofs
# ============================================================================
# SYNTH and EQUIV come from tools.mk and equiv.mk.

MUTANT_EQUIV_RUN  = SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) tools/mutant_equiv.sh
MUTANT_WALL_S    ?= 1500
