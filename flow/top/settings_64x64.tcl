# ============================================================================
# settings_64x64.tcl : top layout settings of the 64x64 derivative
# ============================================================================

source flow/top/settings.tcl

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# The port budgets are read again on the global routes, so that the wake
# credit input is repaired against sign-off's reference register.
set sdc_on_wires         1
