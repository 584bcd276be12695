# ============================================================================
# flat_timing.tcl : top and banks timed flat at one corner
# ============================================================================

set corner $::env(CORNER)
set checks $::env(CHECKS)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set banks [get_cells -filter "ref_name == $::env(BANK)" *]
if {[llength $banks] != $::env(BANK_COUNT)} {
    error "flat: [llength $banks] instances of $::env(BANK), not $::env(BANK_COUNT)"
}
read_spef $::env(TOP_SPEF)
foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Derates are set again here, as in the banks' own SDC: 5% on every cell and
# wire, and the corner factors of the array macros, whose only timing view is
# typical.
# With the tree built, the SDC counts the port budgets from the registers'
# mean clock arrival, as sign-off does; without it they count from the ideal
# edge.
set ::clock_tree_built $::env(PROPAGATED)
read_sdc $::env(SDC)
if {$::env(PROPAGATED)} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
if {![llength [get_lib_cells */$::env(MACRO)]]} {
    error "flat: no library cell $::env(MACRO)"
}
source constraints/svc_macro_derate.tcl

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# Every loaded net must carry parasitics, or the files do not belong to the
# netlists.
report_parasitic_annotation -report_unannotated > $::env(REPORT_DIR)/annotation_$corner.txt
set annotation [read [set channel [open $::env(REPORT_DIR)/annotation_$corner.txt]]]
close $channel
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    error "flat: annotation report not understood"
}
set instances [llength [get_cells -hierarchical *]]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Function pins of every bank instance; a path through one crosses a bank
# boundary. Scan paths count in the totals but not as crossings.
set boundary [lmap pin [get_pins -of_objects $banks] {
    if {[string match scan_* [get_property $pin lib_pin_name]]} continue
    set pin
}]
set report $::env(REPORT_DIR)/paths_$corner.txt
file delete $report
foreach check $checks {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set wns [worst_slack -$delay]
    set tns [total_negative_slack -$delay]
    set paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1 -sort_by_slack]
    set crossing "none"
    if {[llength $paths]} {
        set path [lindex $paths 0]
        set crossing [format "%s ps from %s to %s" [sta::format_time [$path slack] 1] \
                          [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    }
    puts [format "flat: %s %s wns %.1f tns %.1f unannotated %d partial %d instances %d crossing %s" \
              $corner $check $wns $tns $unannotated $partial $instances $crossing]
    report_checks -path_delay $delay -group_path_count 3 -fields {slew cap} -digits 1 >> $report
    report_checks -path_delay $delay -through $boundary -group_path_count 5 -sort_by_slack -fields {slew cap} \
        -digits 1 >> $report
}
