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
