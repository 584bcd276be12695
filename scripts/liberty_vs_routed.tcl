# ============================================================================
# liberty_vs_routed.tcl : timing view's port arcs against the routed block
# ============================================================================
# Each arc of the view is timed again on the routed block's netlist and
# SPEF, under the conditions of the arc tables' first entry: no slew at the
# ports and no load beyond the port's own. The difference must stay within
# MARGIN.

source flow/common/kit.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

set abstract_views     1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arcs of the view
# ----------------------------------------------------------------------------
set arcs {}
set channel [open $::env(ARCS)]
while {[gets $channel line] >= 0} {
    lappend arcs $line
}
close $channel
if {![llength $arcs]} {
    error "liberty check: no arcs in $::env(ARCS)"
}

# ----------------------------------------------------------------------------
# Port conditions of the tables' first entry
# ----------------------------------------------------------------------------
# Every port delay counts from its related clock's ideal edge at the port,
# and outputs drive no load. A delay set without -add_delay replaces the
# SDC's own, which counts from a register's clock pin.
set related {}
foreach arc $arcs {
    lassign $arc pin clock
    dict lappend related $pin $clock
}
dict for {pin clocks} $related {
    set port [get_ports $pin]
    set add {}
    foreach clock [lsort -unique $clocks] {
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock {*}$add $port
        } else {
            set_output_delay 0 -clock $clock {*}$add $port
        }
        set add -add_delay
    }
}
set_load 0 [all_outputs]

# The view leaves the clock uncertainty to its reader.
set_clock_uncertainty 0 [all_clocks]

# ----------------------------------------------------------------------------
# Routed figure of one arc
# ----------------------------------------------------------------------------
# A check arc is the latest (setup) or earliest (hold) arrival at the port
# that still meets the check, counted from the clock edge. A delay arc is the
# arrival at the output after the launching edge. Returns nothing when no
# path of the related clock's group exists, as for a port whose paths an
# exception of the SDC bounds instead.
proc routed_value {pin clock kind side edge} {
    set port [get_ports $pin]
    set group [get_name [get_clocks $clock]]
    set period [get_property [get_clocks $clock] period]
    if {[string match setup_* $kind] || [string match hold_* $kind]} {
        set delay [expr {$side eq "late" ? "max" : "min"}]
        set ends [find_timing_paths -${edge}_from $port -path_delay $delay -path_group $group \
                      -group_path_count 1]
        if {![llength $ends]} {
            return {}
        }
        set slack [get_property [lindex $ends 0] slack]
        return [expr {$side eq "late" ? $period - $slack : -$slack}]
    }
    set delay [expr {$side eq "late" ? "max" : "min"}]
    set ends [find_timing_paths -${edge}_to $port -path_delay $delay -path_group $group -group_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set launch [expr {$kind eq "falling_edge" ? $period / 2.0 : 0.0}]
    return [expr {[get_property [lindex $ends 0] arrival] - $launch}]
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# The view holds its check arcs with the SDC's derates and its delay arcs
# without them, since a reader derates delays of the cell on its own. The
# checks are timed first, then the delays with the derates set to one.
set margin  $::env(MARGIN)
set report  [open $::env(REPORT) w]
set worst   0.0
set worst_arc {}
set compared 0
set failed   0
set bounded  {}
foreach pass {check delay} {
    if {$pass eq "delay"} {
        set_timing_derate -early 1.0
        set_timing_derate -late  1.0
    }
    foreach arc $arcs {
        lassign $arc pin clock kind side edge value
        set is_check [expr {[string match setup_* $kind] || [string match hold_* $kind]}]
        if {$is_check != ($pass eq "check")} {
            continue
        }
        set routed [routed_value $pin $clock $kind $side $edge]
        if {$routed eq ""} {
            lappend bounded "$pin $kind $side $edge"
            puts $report [format "%-18s %-6s %-13s %-5s %-4s %10.2f %10s %8s  bounded by an exception" \
                              $pin $clock $kind $side $edge $value - -]
            continue
        }
        set difference [expr {$value - $routed}]
        incr compared
        set verdict ""
        if {abs($difference) > $margin} {
            incr failed
            set verdict "  over the margin"
        }
        if {abs($difference) > abs($worst)} {
            set worst $difference
            set worst_arc "$pin $kind $side $edge"
        }
        puts $report [format "%-18s %-6s %-13s %-5s %-4s %10.2f %10.2f %8.2f%s" \
                          $pin $clock $kind $side $edge $value $routed $difference $verdict]
    }
}

# Ports that the routed block times but the view gives no arc
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set without {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[dict exists $related $name] || $name in $clock_ports} {
        continue
    }
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    if {[llength [find_timing_paths $direction $port -path_delay min_max -group_path_count 1]]} {
        lappend without $name
        puts $report [format "%-18s timed on the routed block, no arc in the view" $name]
    }
}
close $report

puts "liberty check: [llength $without] timed ports without an arc: [lrange $without 0 9]"
puts [format "liberty check: %d arcs compared, largest difference %.2f ps (%s), margin %.2f ps, %d over it" \
          $compared $worst $worst_arc $margin $failed]
puts "liberty check: [llength $bounded] arcs bounded by exceptions, not compared: [lsort -unique [lmap item $bounded {lindex $item 0}]]"
if {$failed || !$compared || [llength $without]} {
    error "liberty check: the view's arcs differ from the routed block's timing"
}
