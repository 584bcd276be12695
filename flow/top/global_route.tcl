# ============================================================================
# global_route.tcl : global routing of the top and repair on its wires
# ============================================================================

set results $::env(TOP_RESULTS)
set reports $::env(TOP_REPORTS)

source flow/common/kit.tcl
source flow/common/report.tcl
source $::env(SETTINGS)
read_db $results/5_cts.odb
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE)

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# The tool's own settings, where tools/ gives them.
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
    source $::env(PNR_HOOK)
}

set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Signals route on M2 to M7 and the clock on M4 to M7, and M8 and M9 carry the supply alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ============================================================================
# Global route
# ============================================================================
global_route -congestion_report_file $reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing

# The port budgets count from a reference register that the SDC picks by its
# clock arrival. Read before any wires, that pick can lie up to 5 ps later than
# sign-off's, and a port's hold repair stops short by as much. A design that
# sets sdc_on_wires reads its SDC again on the global routes.
if {[info exists sdc_on_wires] && $sdc_on_wires} {
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
}
report_stage $reports/6_global_route_before.rpt

# ============================================================================
# Repair on global routes
# ============================================================================
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 50
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 12 -setup_margin 50

# A design may name data pins whose hold sign-off finds short of the repair's
# figure (hold_pads), where its reference register at the fast corner differs
# from the repair's: each gets one delay cell more ahead of it.
if {[info exists hold_pads]} {
    set pad 0
    foreach pin $hold_pads {
        set name hold_pad_[incr pad]
        insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [list [sta::find_pin $pin]] \
            -buffer_name $name -net_name ${name}_net
        puts "hold pad: $name ahead of $pin"
    }
}
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair.rpt
check_placement -verbose
global_connect

# ============================================================================
# Results
# ============================================================================
estimate_parasitics -global_routing
report_stage $reports/6_global_route.rpt

write_db $results/6_global_route.odb
write_def $results/6_global_route.def
