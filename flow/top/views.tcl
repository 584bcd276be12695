# ============================================================================
# views.tcl : abstract and timing view of the routed top
# ============================================================================
# One session for each corner, so that no view takes the delays of another.

source flow/common/kit.tcl
read_db $::env(INPUT_DB)

# The views leave out the input driver, whose slow cell would enter every
# corner's arcs, and count the ports from the built tree's mean arrival.
set abstract_views   1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

set corner [string tolower $::env(CORNER)]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
    $::env(VIEWS_DIR)/$::env(DESIGN)_$corner.lib

if {[info exists ::env(WRITE_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN).lef
}
