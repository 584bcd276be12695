# ============================================================================
# flat_timing.tcl : top and banks timed flat at one corner
# ============================================================================

set mode   $::env(MODE)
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
# The top's sign-off counts the port budgets from the register nearest the
# mean clock arrival at the top's own registers, with the banks as hard
# macros, while the SDC's procedure would average in every bank register
# here. The SDC is therefore read first with ideal clocks, the reference
# registers are chosen with the clocks propagated, and the SDC is read again
# with them. Without a clock tree the budgets count from the ideal edge.
set bank_names [lmap bank $banks { get_full_name $bank }]

proc inside_bank {name} {
    foreach bank $::bank_names {
        if {[string equal -length [string length $bank/] $bank/ $name]} {
            return 1
        }
    }
    return 0
}

set ::clock_tree_built 0
read_sdc $::env(SDC)

# Reference registers
# Clock gates and macros are no sinks of the tree, and only registers on the
# rising edge can be a reference, as in the sign-off procedure.
if {$::env(PROPAGATED)} {
    set_propagated_clock [all_clocks]
    foreach clock {clk ring_clk} {
        set latencies {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set name [get_full_name $pin]
            set cell [get_cells -of_objects $pin]
            if {[inside_bank $name] || [get_property $cell is_macro]} continue
            if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
            with_output_to_variable text [list report_arrival -digits 3 $pin]
            if {[regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
                dict set latencies $name [expr {($early + $late) / 2}]
            }
        }
        if {![dict size $latencies]} {
            error "flat: no register of $::env(TOP) outside the banks on $clock"
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
        set ranked [lmap {name latency} $latencies { list [expr {abs($latency - $mean)}] $name }]
        set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
        set ::port_reference($clock) $reference
        puts [format "flat: %s reference %s pin %s arrival %.1f mean %.1f registers %d" \
                  $corner $clock $reference [dict get $latencies $reference] $mean [dict size $latencies]]
    }
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}

# Derates are set again here, as in the banks' own SDC: 5% on every cell and
# wire, and the corner factors of the array macros, whose only timing view is
# typical.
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
report_parasitic_annotation -report_unannotated > $::env(REPORT_DIR)/annotation_${mode}_$corner.txt
set annotation [read [set channel [open $::env(REPORT_DIR)/annotation_${mode}_$corner.txt]]]
close $channel
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    error "flat: annotation report not understood"
}
set instances [llength [get_cells -hierarchical *]]

# Spare gates drive nets without loads, which carry no parasitics.
set unloaded 0
foreach pin [lrange [split [string trim $annotation] "\n"] 1 end] {
    set pin [string trim $pin]
    if {$pin eq "" || [string match Found* $pin]} continue
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]] -filter direction==input]
    if {![llength $loads]} {
        incr unloaded
    }
}
set unannotated [expr {$unannotated - $unloaded}]
puts "flat: $corner $unloaded drivers without loads and without parasitics"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Pins of every bank instance; a path through one crosses a bank boundary.
# In the functional mode scan paths count in the totals but not as crossings.
set boundary [lmap pin [get_pins -of_objects $banks] {
    if {$mode eq "func" && [string match scan_* [get_property $pin lib_pin_name]]} continue
    set pin
}]
set report $::env(REPORT_DIR)/paths_${mode}_$corner.txt
file delete $report
foreach check $checks {
    if {$check eq "clock"} continue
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

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# The latency of each clk register, midway between its early and late
# arrival as sign-off takes it, in four groups: the top's own registers,
# the banks' registers, spare flip-flops and lockup latches.
proc register_group {pin} {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set leaf [lindex [split $name /] end]
    if {[string match spare_* $leaf]} {
        return spare
    }
    if {[string match scan_lockup_* $leaf]} {
        return lockup
    }
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
        return ""
    }
    if {[inside_bank $name]} {
        return bank
    }
    return own
}

if {"clock" in $checks} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set group [register_group $pin]
        if {$group eq ""} continue
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        # A lockup latch opens on the falling edge, and its pin reports that edge.
        if {![regexp {\(clk [\^v]\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            if {[string first "(clk" $text] < 0} continue
            error "flat: arrival at [get_full_name $pin] not understood"
        }
        dict lappend arrivals $group [list [expr {($early + $late) / 2}] [get_full_name $pin]]
    }
    if {[dict exists $arrivals own] && [dict exists $arrivals bank]} {
        dict set arrivals tree [concat [dict get $arrivals own] [dict get $arrivals bank]]
    }
    set file [open $::env(REPORT_DIR)/clock_${mode}_$corner.txt w]
    foreach group {own bank tree spare lockup} {
        if {![dict exists $arrivals $group]} {
            puts "flat: $corner clock $group count 0"
            continue
        }
        set sorted [lsort -real -index 0 [dict get $arrivals $group]]
        lassign [lindex $sorted 0] low low_pin
        lassign [lindex $sorted end] high high_pin
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $sorted { lindex $entry 0 }]] / [llength $sorted]}]
        puts [format "flat: %s clock %s count %d min %.1f max %.1f span %.1f mean %.1f earliest %s latest %s" \
                  $corner $group [llength $sorted] $low $high [expr {$high - $low}] $mean $low_pin $high_pin]
        foreach entry $sorted {
            puts $file [format "%-6s %8.1f %s" $group {*}$entry]
        }
    }
    close $file
}
