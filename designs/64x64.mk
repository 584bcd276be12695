# ============================================================================
# 64x64.mk : derivative on the 64x64 register file
# ============================================================================

# ----------------------------------------------------------------------------
# Array
# ----------------------------------------------------------------------------
# Twelve macros a bank, four deep by three wide
ARRAY_MACRO         := fakeregfile_64x64
ARRAY_MACROS        := 12
ARRAY_RTL           := rtl/bank_64x64/svc_array.sv
ARRAY_LOCKSTEP      := tests/cases/array_lockstep_64x64.f
ARRAY_FAULT_PATCH   := tests/faults/array_64x64_no_forward.patch

# The first stage of the depth mux stays whole, one AND-OR cell a bit on the
# two macros of a pair.
BANK_KEEP           := svc_pair_mux

# ----------------------------------------------------------------------------
# Layout and sign-off
# ----------------------------------------------------------------------------
BANK_SETTINGS       := flow/bank/settings_64x64.tcl
TOP_SETTINGS        := flow/top/settings_64x64.tcl
BANK_CONFIG         := signoff/svc_bank_64x64.toml
TOP_CONFIG          := signoff/svc_top_64x64.toml

# ----------------------------------------------------------------------------
# Build folder
# ----------------------------------------------------------------------------
BUILD               ?= build/64x64

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Hold cells may not exceed release 3.1's final layouts (run 34).
HOLD_LIMITS_bank    := 435
HOLD_LIMITS_top     := scan_link 96 port_and_other 1193 total 1289

# ----------------------------------------------------------------------------
# Gate-enable mutants
# ----------------------------------------------------------------------------
# The pipeline's gate mutants apply unchanged, the array's are the
# derivative's own. A bank carries 29 probes: four pipeline gates, 24 macro
# gates and the forward gate.
GATE_DESIGN         := designs/svc_top_64x64.json
GATE_MUTANTS        := word_gate_open read_gate_open read_gate_late_valid row_gate_early_valid \
                       result_gate_shut array_64x64_read_gate_open array_64x64_write_gate_open \
                       array_64x64_write_gate_shut array_64x64_gates_swapped \
                       array_64x64_read_gate_wrong_quarter array_64x64_select_every_cycle \
                       array_64x64_pair_selects_swapped array_64x64_forward_gate_shut
GATE_ARRAY_BINDS    := tests/mutants/svc_gate_activity_64x64.sv
GATE_PROBES         := 232
GATE_HOLD_CHECK     := tests/mutants/svc_array_hold.sv
