# ============================================================================
# check_floorplan.tcl : placed bank against its floorplan and scan targets
# ============================================================================

source flow/common/kit.tcl
source flow/common/report.tcl
source flow/common/scan_stitch.tcl
source $::env(SETTINGS)
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc judge {item ok text} {
    puts [format "%-5s %-14s %s" [expr {$ok ? "pass" : "FAIL"}] $item $text]
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Cells, taps and macros over the core, held to the specification's 53% within
# the stated margin.
set figures [placed_figures]
set used [dict get $figures utilization_pct]
set low  [expr {100.0 * ($utilization - $utilization_margin)}]
set high [expr {100.0 * ($utilization + $utilization_margin)}]
judge utilization [expr {$used >= $low && $used <= $high}] \
    [format "%.2f%% of the core, allowed %.1f to %.1f%%" $used $low $high]

# ----------------------------------------------------------------------------
# Macros: keep-outs and orientation
# ----------------------------------------------------------------------------
set macros [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set inst
}]
judge macro_count [expr {[llength $macros] == 2 * $macro_pairs}] "[llength $macros] of $macro_master, [expr {2 * $macro_pairs}] expected"

# No cell may stand in the halo around a macro.
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            lappend intruders "[$inst getName] by [$macro getName]"
        }
    }
}
judge keep_out [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# Each macro stands on the south edge of the core (within a row, as placement
# puts its pins on track). The macros of a column stand side by side, and
# from the west each two of them face pin edge to pin edge across a channel.
# A column is the set of macros whose first write-data pin has one source
# behind the buffers and inverters that placement adds.
proc pin_side {macro} {
    set box [$macro getBBox]
    set pin [[$macro findITerm {raddr_in[0]}] getBBox]
    expr {abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax]) ? "west" : "east"}
}

proc source_net {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return [$net getName]
}

set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set columns {}
set order   {}
foreach macro $macros {
    set column [source_net [[$macro findITerm {wdata_in[0]}] getNet]]
    dict lappend columns $column $macro
    if {[lindex $order end] ne $column} {
        lappend order $column
    }
}
set facing 0
set faults {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach macro $macros {
    set rise [expr {[[$macro getBBox] yMin] - [$core yMin]}]
    if {$rise < 0 || $rise >= $row_height} {
        lappend faults "[$macro getName] is not on the south edge"
    }
}
if {[llength $order] != [dict size $columns]} {
    lappend faults "the macros of a column do not stand side by side (west to east: $order)"
}
dict for {net column} $columns {
    if {[llength $column] % 2} {
        lappend faults "column of $net holds [llength $column] macros"
        continue
    }
    foreach {west east} $column {
        if {[pin_side $west] eq "east" && [pin_side $east] eq "west" &&
            [[$west getBBox] xMax] < [[$east getBBox] xMin]} {
            incr facing
        } else {
            lappend faults "[$west getName] ([$west getOrient]) and [$east getName] ([$east getOrient]) do not face"
        }
    }
}
judge orientation [expr {$facing == $macro_pairs && ![llength $faults]}] \
    "$facing facing pairs in [dict size $columns] columns, $macro_pairs expected [join $faults {; }]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every port lies on the north edge, which faces the spine, on a layer of the
# bank's own.
set max_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set off_edge {}
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMax] != [$die yMax]} {
                lappend off_edge [$bterm getName]
            }
            if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
judge pin_sides [expr {![llength $off_edge]}] \
    "[llength [$block getBTerms]] ports, [llength $off_edge] off the north edge [lrange $off_edge 0 4]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan input through buffers, delay cells and
# inverters, which repair may put on a link, and through lockup latches, to
# the next scan input pin, until it reaches its scan output port.
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            }
        } else {
            set output [link_output $inst $iterm]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                if {[string match DLL* $master]} {
                    lappend found [list latch $inst]
                }
                lappend found {*}[chain_loads [$output getNet]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

set on_chains 0
set chain_faults {}
set latches {}
set scan_flops [llength [lmap inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} continue
    set inst
}]]
dict for {domain ports} $scan_chains {
    foreach port $ports {
        set net [[$block findBTerm "scan_in\[$port\]"] getNet]
        set length 0
        set clocks {}
        set end ""
        set seen {}
        while {$net ne "NULL" && $end eq ""} {
            set loads [chain_loads $net]
            set flops [lmap load $loads {
                if {[lindex $load 0] ne "flop"} continue
                lindex $load 1
            }]
            set outs [lmap load $loads {
                if {[lindex $load 0] ne "port" || ![string match scan_out* [lindex $load 1]]} continue
                lindex $load 1
            }]
            foreach load $loads {
                if {[lindex $load 0] eq "latch"} {
                    dict set latches [lindex $load 1] 1
                    dict set clocks [clock_source [[lindex $load 1] findITerm CLK]] 1
                }
            }
            if {[llength $flops] == 1 && ![llength $outs]} {
                set flop [lindex $flops 0]
                if {[dict exists $seen $flop]} {
                    lappend chain_faults "chain $port loops"
                    break
                }
                dict set seen $flop 1
                incr length
                dict set clocks [clock_source [$flop findITerm CLK]] 1
                set net [[$flop findITerm QN] getNet]
            } elseif {![llength $flops] && [llength $outs] == 1} {
                set end [lindex $outs 0]
            } else {
                lappend chain_faults "chain $port forks or stops after $length flip-flops"
                break
            }
        }
        incr on_chains $length
        set clocks [dict keys $clocks]
        puts [format "      chain %d: %4d flip-flops on %s, ends at %s" $port $length $clocks $end]
        if {$end ne "scan_out\[$port\]"} {
            lappend chain_faults "chain $port ends at '$end'"
        }
        if {$length > $scan_chain_limit} {
            lappend chain_faults "chain $port holds $length flip-flops"
        }
        if {$clocks ne [list $domain]} {
            lappend chain_faults "chain $port runs on {$clocks}, not $domain"
        }
    }
}
set chain_count [llength [concat {*}[dict values $scan_chains]]]
if {$on_chains != $scan_flops} {
    lappend chain_faults "$on_chains of $scan_flops scan flip-flops on chains"
}
set lockups [llength [lmap inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set inst
}]]
if {[dict size $latches] != $lockups} {
    lappend chain_faults "[dict size $latches] of $lockups lockup latches on chains"
}
judge scan_chains [expr {![llength $chain_faults]}] \
    "$chain_count chains, $on_chains flip-flops, [dict size $latches] lockup latches, at most $scan_chain_limit a chain [join $chain_faults {; }]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The specification's partitions route on M1 to M6, supplies included.
set supply_level [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]
set m6_level     [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
set high_supply {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [expr {[$box isVia] ? [$box getTechVia] : [$box getTechLayer]}]
            if {![$box isVia] && [$layer getRoutingLevel] > $supply_level} {
                lappend high_supply [$net getName]
            }
        }
    }
}
set high_wires {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_level} {
                lappend high_wires [$net getName]
            }
        }
    }
}
judge layers [expr {$max_level <= $m6_level && $supply_level <= $m6_level && ![llength $high_pins] &&
                    ![llength $high_supply] && ![llength $high_wires]}] \
    "signals $min_routing_layer-$max_routing_layer, supplies up to $supply_layer, [llength $high_pins] pins, [llength [lsort -unique $high_supply]] supply nets and [llength $high_wires] wires above"

if {$failures} {
    error "floorplan check: $failures items failed"
}
puts "floorplan check: all items pass"
