# ============================================================================
# hold_cells.tcl : hold repair cells of one level by class
# ============================================================================

read_db $::env(INPUT_DB)

set block    [ord::get_db_block]
set level    $::env(LEVEL)
set failures 0

# The project's own rows of the pending list, by key. A target's row opens
# with its recorded figure as a bound, [bound N] or by class
# [bound CLASS N ...]. A miss within it is printed OPEN and does not fail.
set pending {}
set channel [open tb/pending]
foreach row [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+(.*)$} $row -> key reason]} {
        set bound {}
        regexp {^\[bound ([^]]*)\]} $reason -> bound
        dict set pending $key $bound
    }
}
close $channel

# A derivative's targets have pending rows of their own, keyed with its name.
# counts: the figures of the miss, a number or CLASS COUNT pairs with a total.
proc judge {ok item text {key ""} {counts ""}} {
    if {$key ne "" && [info exists ::env(PENDING_VARIANT)] && $::env(PENDING_VARIANT) ne ""} {
        append key -$::env(PENDING_VARIANT)
    }
    if {!$ok && $key ne "" && [dict exists $::pending $key]} {
        set bound [dict get $::pending $key]
        set beyond {}
        if {$bound eq ""} {
            lappend beyond "pending row $key has no \[bound N\]"
        } elseif {[llength $bound] == 1} {
            set count [expr {[llength $counts] == 1 ? $counts : [dict get $counts total]}]
            if {$count > $bound} {
                lappend beyond "$count is beyond the bound $bound of pending row $key"
            }
        } else {
            dict for {class limit} $bound {
                if {![dict exists $counts $class]} {
                    lappend beyond "no $class count for the bound of pending row $key"
                } elseif {[dict get $counts $class] > $limit} {
                    lappend beyond "$class [dict get $counts $class] is beyond the bound $limit of pending row $key"
                }
            }
        }
        if {![llength $beyond]} {
            puts [format "OPEN  check-targets  %-12s %s; pending as %s, bound %s" $item $text $key $bound]
            return
        }
        append text "; [join $beyond {, }]"
    }
    puts [format "%-5s check-targets  %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} {
        incr ::failures
    }
}

# Buffers and delay cells pass a signal on unchanged. A lockup latch sits on
# a scan link between two clock leaves, so a link is traced through it too.
proc passes_on {inst} {
    expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match scan_lockup_* [$inst getName]]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Pins fed
# ----------------------------------------------------------------------------
# Each load past buffers, delay cells and lockup latches is one of: si (a
# scan input, a bank's scan input at the top), data (a register's D),
# output (a port), bank (another pin of a bank, or of an array macro in the
# bank) or logic.
proc loads_of {net} {
    set kinds {}
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set kinds output 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set cell [[$inst getMaster] getName]
            if {[passes_on $inst] && $pin ne "CLK"} {
                lappend nets [output_net $inst]
            } elseif {[[$inst getMaster] isBlock]} {
                dict set kinds [expr {[string match scan_in* $pin] ? "si" : "bank"}] 1
            } elseif {[regexp {^(SDF|DFF)} $cell] && $pin eq "SI"} {
                dict set kinds si 1
            } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $cell] && $pin eq "D"} {
                dict set kinds data 1
            } else {
                dict set kinds logic 1
            }
        }
    }
    dict keys $kinds
}

# The net is driven, back through buffers and delay cells, by an input port.
proc from_input_port {net} {
    set seen {}
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [input_net $driver]
    }
    return 0
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
set classes [dict create scan_link 0 port_path 0 other 0]
set fed     [dict create si 0 data 0 output 0 bank 0 logic 0 none 0]
set masters {}
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]} [$inst getName]]} continue
    dict incr masters [[$inst getMaster] getName]
    set kinds [loads_of [output_net $inst]]

    set first none
    foreach kind {si data output bank logic} {
        if {$kind in $kinds} {
            set first $kind
            break
        }
    }
    dict incr fed $first

    if {"si" in $kinds} {
        dict incr classes scan_link
    } elseif {"output" in $kinds || [from_input_port [input_net $inst]]} {
        dict incr classes port_path
    } else {
        dict incr classes other
    }
}
set total [tcl::mathop::+ {*}[dict values $classes]]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Release 2.0's top held 105 hold cells on scan links and 1,626 on port and
# other paths, 1,731 in all, and release 3.0's bank 289; release 3.1 may not
# exceed them. Port and other paths count together, since a cell placed after
# a path's first gate moves from one class to the other.
set text [format "%s: %d hold cells, %d scan link, %d port path, %d other" $level $total \
              [dict get $classes scan_link] [dict get $classes port_path] [dict get $classes other]]
if {$total == 0} {
    judge 0 hold_cells "$level: no hold cells named hold* in $::env(INPUT_DB)"
} elseif {$level eq "top"} {
    set limits {scan_link 105 port_and_other 1626 total 1731}
    if {[info exists ::env(HOLD_LIMITS)] && $::env(HOLD_LIMITS) ne ""} {
        set limits $::env(HOLD_LIMITS)
    }
    set counts [dict create scan_link [dict get $classes scan_link] \
                    port_and_other [expr {[dict get $classes port_path] + [dict get $classes other]}] total $total]
    set misses {}
    dict for {class limit} $limits {
        if {[dict get $counts $class] > $limit} {
            lappend misses "$class over $limit"
        }
    }
    judge [expr {![llength $misses]}] hold_cells \
        "$text; limits [join [lmap {class limit} $limits { format "%s %d" $class $limit }] {, }][expr {[llength $misses] ? "; [join $misses {, }]" : ""}]" \
        target-top-hold-cells $counts
} else {
    set limit 289
    if {[info exists ::env(HOLD_LIMITS)] && $::env(HOLD_LIMITS) ne ""} {
        set limit $::env(HOLD_LIMITS)
    }
    judge [expr {$total <= $limit}] hold_cells "$text; limit $limit in all" target-bank-hold-cells $total
}
set block_pin [expr {$level eq "top" ? "bank pin" : "array pin"}]
puts [format "      check-targets  %-12s %s: by pin fed, SI %d, register data %d, output port %d, %s %d, logic %d%s" \
          hold_cells $level [dict get $fed si] [dict get $fed data] [dict get $fed output] $block_pin [dict get $fed bank] \
          [dict get $fed logic] [expr {[dict get $fed none] ? ", unloaded [dict get $fed none]" : ""}]]
puts [format "      check-targets  %-12s %s: %s" hold_cells $level \
          [join [lmap {master count} [lsort -stride 2 -index 0 $masters] { format "%d %s" $count $master }] {, }]]

if {$failures} {
    exit 1
}
