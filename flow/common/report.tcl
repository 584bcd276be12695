# ============================================================================
# report.tcl : cell counts and figures of a stage
# ============================================================================

proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------
# Taps, fill and decap are left out of the cell count, and macros and spare
# cells are counted apart. Returns a dict of the figures.
proc cell_figures {} {
    set block [ord::get_db_block]
    set spare_prefix [expr {[info exists ::spare_prefix] ? $::spare_prefix : "spare_"}]
    set spares 0
    set spare_area 0.0
    set cells 0
    set flops 0
    set macros 0
    set slvt 0
    set lvt 0
    set taps 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
            incr taps
            continue
        }
        if {[$master isFiller] || [string match DECAP* $name] || [string match FILLER* $name]} {
            continue
        }
        if {[string match $spare_prefix* [$inst getName]]} {
            incr spares
            set spare_area [expr {$spare_area + $area}]
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(S?DFF|SDF|DHL|DLL)} $name]} {
            incr flops
        }
        if {[string match *_SL $name]} {
            incr slvt
        } elseif {[string match *_L $name]} {
            incr lvt
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set scale [expr {1.0 / ($dbu * $dbu)}]
    dict create cells $cells flops $flops macros $macros taps $taps \
        lvt_pct [expr {$cells ? 100.0 * $lvt / $cells : 0.0}] \
        slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0.0}] \
        cell_area_um2 [expr {$cell_area * $scale}] macro_area_um2 [expr {$macro_area * $scale}] \
        spare_cells $spares spare_area_um2 [expr {$spare_area * $scale}]
}

proc write_figures {file figures} {
    set channel [open $file w]
    dict for {name value} $figures {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format %.3f $value]
        }
        puts $channel [format "%-20s %s" $name $value]
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Placed figures
# ----------------------------------------------------------------------------
# Utilization counts cells, taps and macros over the core, as sign-off does.
proc placed_figures {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        set used [expr {$used + [master_area $master]}]
    }
    set figures [cell_figures]
    dict set figures core_um [format "%.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
    set die [$block getDieArea]
    dict set figures die_um [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    dict set figures utilization_pct [expr {100.0 * $used / $core_area}]
    dict set figures setup_wns_ps [worst_slack -max]
    dict set figures setup_tns_ps [total_negative_slack -max]
    return $figures
}

proc report_placed {file} {
    write_figures $file [placed_figures]
    set channel [open $file a]
    puts $channel ""
    close $channel
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $file
    report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $file
    puts [read [set channel [open $file]]]
    close $channel
}

# ----------------------------------------------------------------------------
# Corner figures
# ----------------------------------------------------------------------------
# Setup and hold of each loaded corner, and the skew of each clock, after the
# clock tree.
proc corner_figures {} {
    set figures [placed_figures]
    dict unset figures setup_wns_ps
    dict unset figures setup_tns_ps
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
        dict set figures setup_wns_${corner}_ps [worst_slack -max -corner $corner]
        dict set figures setup_tns_${corner}_ps [total_negative_slack -max -corner $corner]
        dict set figures hold_wns_${corner}_ps  [worst_slack -min -corner $corner]
        dict set figures hold_tns_${corner}_ps  [total_negative_slack -min -corner $corner]
    }
    return $figures
}

proc report_stage {file} {
    write_figures $file [corner_figures]
    set channel [open $file a]
    puts $channel ""
    close $channel
    report_clock_skew >> $file
    report_clock_skew -hold >> $file
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $file
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $file
    report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $file
    report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $file
    set channel [open $file]
    puts [read $channel]
    close $channel
}
