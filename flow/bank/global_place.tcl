# ============================================================================
# global_place.tcl : global placement and scan stitch of the bank
# ============================================================================

source flow/common/kit.tcl
source flow/common/scan_stitch.tcl
source flow/common/spares.tcl
source $::env(SETTINGS)
read_db $::env(INPUT_DB)

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -timing_driven -density $place_density
place_spares

# ----------------------------------------------------------------------------
# Scan chains, scan enable and port buffers
# ----------------------------------------------------------------------------
stitch_scan_chains
buffer_enable_tree
buffer_ports -inputs -outputs

# New cells join the supply nets by the grid's rules.
global_connect

write_db $::env(OUTPUT_DB)
