# ============================================================================
# check_targets.tcl : floorplan and threshold targets of one level
# ============================================================================

read_db $::env(INPUT_DB)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures 0

proc judge {ok item text} {
    puts [format "%-5s check-targets  %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
    if {!$ok} {
        incr ::failures
    }
}

proc area_um2 {box} {
    expr {double([$box dx]) * [$box dy] / ($::dbu * $::dbu)}
}

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
# Fill and decap are physical only. Taps count toward utilization but are
# not logic cells of either threshold.
set cells      0
set slvt       0
set taps_area  0.0
set cell_area  0.0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {$name eq "svc_bank"} {
            lappend partitions $inst
        }
        continue
    }
    if {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    if {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
        set taps_area [expr {$taps_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
        incr slvt
    }
}

# ----------------------------------------------------------------------------
# Threshold share
# ----------------------------------------------------------------------------
set slvt_limit 28.0
if {$cells == 0} {
    judge 0 slvt "$::env(LEVEL): no cells in $::env(INPUT_DB)"
} else {
    set share [expr {100.0 * $slvt / $cells}]
    judge [expr {$share <= $slvt_limit}] slvt \
        [format "%s: %.2f%% SLVT (%d of %d cells), limit %.0f%%" $::env(LEVEL) $share $slvt $cells $slvt_limit]
}

# ----------------------------------------------------------------------------
# Bank utilization
# ----------------------------------------------------------------------------
# The specification gives 53% without a tolerance. A core is sized in whole
# rows and columns of sites, so one point either way is taken as met. Repair
# and the clock tree only add cells, so a placed bank (STAGE placed) is held
# to the upper bound alone.
if {$::env(LEVEL) eq "bank"} {
    set core_area [area_um2 [$block getCoreArea]]
    set used [expr {100.0 * ($cell_area + $taps_area + $macro_area) / $core_area}]
    if {[info exists ::env(STAGE)] && $::env(STAGE) eq "placed"} {
        set ok [expr {$used <= 54.0}]
        set bound "at most 54% when placed"
    } else {
        set ok [expr {abs($used - 53.0) <= 1.0}]
        set bound "target 53 +- 1%"
    }
    judge $ok utilization \
        [format "bank: %.2f%% of the %.1f um2 core (cells %.1f, taps %.1f, macros %.1f um2), %s" \
             $used $core_area $cell_area $taps_area $macro_area $bound]
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------
# Banks stand in two rows of four. A channel is the gap between neighbours
# in a row, and the spine is the gap between the rows in each column.
if {$::env(LEVEL) eq "top"} {
    set channel_limit 12.0
    if {[llength $partitions] != 8} {
        judge 0 channels "top: [llength $partitions] bank instances, not 8"
    } else {
        set boxes [lmap inst $partitions {
            set box [$inst getBBox]
            list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        set by_y [lsort -integer -index 2 $boxes]
        set rows [list [lsort -integer -index 1 [lrange $by_y 0 3]] [lsort -integer -index 1 [lrange $by_y 4 7]]]
        set widest 0.0
        set widest_at ""
        set faults {}
        foreach row $rows {
            for {set column 1} {$column < 4} {incr column} {
                lassign [lindex $row [expr {$column - 1}]] west_name - - west_x1 -
                lassign [lindex $row $column] east_name east_x0 - - -
                set gap [expr {($east_x0 - $west_x1) / double($dbu)}]
                if {$gap < 0} {
                    lappend faults "$west_name overlaps $east_name"
                }
                if {$gap > $widest} {
                    set widest $gap
                    set widest_at "$west_name to $east_name"
                }
            }
        }
        for {set column 0} {$column < 4} {incr column} {
            lassign [lindex $rows 0 $column] lower_name lower_x0 - lower_x1 lower_y1
            lassign [lindex $rows 1 $column] upper_name upper_x0 upper_y0 upper_x1 -
            if {$upper_x0 >= $lower_x1 || $lower_x0 >= $upper_x1} {
                lappend faults "$lower_name and $upper_name do not share a column"
            }
            set gap [expr {($upper_y0 - $lower_y1) / double($dbu)}]
            if {$gap > $widest} {
                set widest $gap
                set widest_at "$lower_name to $upper_name (spine)"
            }
        }
        judge [expr {$widest <= $channel_limit && ![llength $faults]}] channels \
            [format "top: widest channel %.3f um, %s, limit %.0f um %s" $widest $widest_at $channel_limit [join $faults "; "]]
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Spare cells are named by group (spare_<group>_<kind>_<index>). A group
# stands at the centre of the bounding box of its unused gates and tie cell,
# and a group whose gates are all used drops out. Every logic cell, that is
# neither physical, a clock cell (one that drives a clock net) nor a spare,
# must lie within reach of a group: 15 um in a bank and 30 um at the top.
# Spare flip-flops must hang on a clock leaf, so a clock buffer drives their
# CLK net, and stay off the chains with D, SI and SE on a tie cell. At the top
# their leaf must come from a register tap.
#
# An ECO that uses spare gates writes them to a list, which SPARES_USED names
# for the level judged, one gate a line as instance, master, x and y in um
# and output net. A listed gate must drive a load, and neither dont_touch nor
# ties are asked of it. Every other gate must stay dont_touch, drive nothing
# and have every input on a tie cell. The tie net of every group must be
# dont_touch, since the ECO clears that mark while it edits.
source flow/common/scan_stitch.tcl
set spare_reach [expr {$::env(LEVEL) eq "bank" ? 15.0 : 30.0}]

proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The instances from a clock pin up to the clock port.
proc clock_path {iterm} {
    set path {}
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq ""} {
            break
        }
        lappend path $driver
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm CLK]
        }
        if {$iterm eq "NULL"} {
            break
        }
    }
    return $path
}

# Spares used by an ECO
set used_list   [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
set used        {}
set list_faults {}
set lines       {}
if {$used_list ne ""} {
    if {[catch {set channel [open $used_list r]; set text [read $channel]; close $channel} reason]} {
        lappend list_faults "cannot be read: $reason"
    } else {
        set lines [split $text "\n"]
    }
}
set number 0
foreach line $lines {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || [string match #* [lindex $fields 0]]} {
        continue
    }
    lassign $fields instance master x y net
    if {[llength $fields] != 5 || ![string is double -strict $x] || ![string is double -strict $y]} {
        lappend list_faults "line $number is not '<instance> <master> <x_um> <y_um> <output_net>'"
        continue
    }
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        lappend list_faults "$instance is not in the database"
        continue
    }
    set kind [[$inst getMaster] getName]
    if {![string match $spare_prefix* $instance] || [string match TIE* $kind] || [string match SDF* $kind]} {
        lappend list_faults "$instance is not a spare gate"
        continue
    }
    if {[dict exists $used $instance]} {
        lappend list_faults "$instance is listed twice"
    }
    if {$kind ne $master} {
        lappend list_faults "$instance is $kind, listed as $master"
    }
    set outputs [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        [$iterm getNet] getName
    }]
    if {$net ni $outputs} {
        lappend list_faults "$instance drives [join $outputs {, }], listed as $net"
    }
    dict set used $instance 1
}
if {$used_list ne ""} {
    judge [expr {![llength $list_faults]}] spare_list \
        [format "%s: %d used spares read from %s %s" $::env(LEVEL) [dict size $used] $used_list \
             [join [lrange $list_faults 0 4] "; "]]
}

set spare_kinds  {}
set spare_boxes  {}
set spare_unused {}
set spare_cells  0
set spare_area   0.0
set spare_flops  {}
set spare_faults {}
set tie_nets     0
set logic_cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match $spare_prefix* [$inst getName]]} {
        incr spare_cells
        set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        dict incr spare_kinds $name
        if {![regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> group]} {
            lappend spare_faults "[$inst getName] has no group number"
            continue
        }
        if {[string match SDF* $name]} {
            lappend spare_flops $inst
            continue
        }
        set listed [dict exists $used [$inst getName]]
        set loads  {}
        set untied {}
        set ties   {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [string match TIE* $name]} {
                incr tie_nets
                lappend ties [$net getName]
                if {![$net isDoNotTouch]} {
                    lappend spare_faults "tie net [$net getName] is not dont_touch"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL" &&
                      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend loads [$net getName]
            } elseif {[$iterm isInputSignal]} {
                set driver [driver_of $net]
                if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
                    lappend untied [[$iterm getMTerm] getName]
                }
            }
        }
        if {$listed} {
            if {![llength $loads]} {
                lappend spare_faults "[$inst getName] is listed as used but drives nothing"
            }
            continue
        }

        # An unlisted gate with a load has its inputs off the tie net as well,
        # so only the missing entry is reported.
        if {[llength $loads]} {
            lappend spare_faults "[$inst getName] is used but not listed, drives [join $loads {, }]"
        } elseif {[llength $untied]} {
            lappend spare_faults "[$inst getName] has [join $untied {, }] off the tie net"
        }
        if {![$inst isDoNotTouch]} {
            lappend spare_faults "[$inst getName] is not dont_touch"
        }
        if {[string match TIE* $name] && ![llength $ties]} {
            lappend spare_faults "[$inst getName] drives no tie net"
        } elseif {![string match TIE* $name]} {
            dict incr spare_unused $group
        }
        set box [$inst getBBox]
        if {[dict exists $spare_boxes $group]} {
            lassign [dict get $spare_boxes $group] x0 y0 x1 y1
            dict set spare_boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                              [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set spare_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
    }
    if {[$master isBlock] || [$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name] ||
        [string match TAPCELL* $name] || ![string match CORE* [$master getType]] ||
        [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {!$clock} {
        lappend logic_cells $inst
    }
}

set centres {}
dict for {group box} $spare_boxes {
    if {![dict exists $spare_unused $group]} {
        continue
    }
    lassign $box x0 y0 x1 y1
    lappend centres [list $group [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

set farthest      0.0
set farthest_cell ""
set farthest_from ""
if {[llength $centres]} {
    foreach inst $logic_cells {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest ""
        foreach centre $centres {
            set distance [expr {hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set group   [lindex $centre 0]
            }
        }
        if {$nearest > $farthest} {
            set farthest      $nearest
            set farthest_cell [$inst getName]
            set farthest_from $spare_prefix$group
        }
    }
}
set farthest [expr {$farthest / $dbu}]

# Global placement leaves cells where legalization will move them, so a
# placed level (STAGE placed) is not held to the reach.
set placed [expr {[info exists ::env(STAGE)] && $::env(STAGE) eq "placed"}]
set reached [expr {$placed || $farthest <= $spare_reach}]
set cell_share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
set used_text [expr {$used_list eq "" ? "none used (no list)" : "[dict size $used] used as listed in $used_list"}]
judge [expr {[llength $centres] && $tie_nets && $reached && ![llength $spare_faults]}] spares \
    [format "%s: %d groups, %d cells (%.1f um2, %.1f%% of the cell area), %s, %d tie nets, farthest of %d logic cells %s at %.2f um from %s, reach %.0f um from the centre of a group's unused gates %s" \
         $::env(LEVEL) [llength $centres] $spare_cells $spare_area $cell_share $used_text $tie_nets \
         [llength $logic_cells] $farthest_cell $farthest $farthest_from $spare_reach \
         "[expr {$placed ? {(not judged when placed) } : {}}][join [lrange $spare_faults 0 4] {; }]"]
dict for {name count} $spare_kinds {
    puts [format "      check-targets  %-12s %s: %4d %s" spare_kind $::env(LEVEL) $count $name]
}

# A placed level has no tree yet, so there the clock port must drive them.
set leaves {}
set flop_faults {}
foreach flop $spare_flops {
    set clock [[$flop findITerm CLK] getNet]
    if {$placed} {
        if {$clock eq "NULL" || [lsearch -exact [lmap bterm [$clock getBTerms] { $bterm getName }] clk] < 0} {
            lappend flop_faults "[$flop getName] is not on the clk port"
        } else {
            dict incr leaves "clk port"
        }
    }
    set path [clock_path [$flop findITerm CLK]]
    set leaf [lindex $path 0]
    if {!$placed && ($leaf eq "" || [llength [$clock getBTerms]] || [$clock getSigType] ne "CLOCK")} {
        lappend flop_faults "[$flop getName] is not on a clock leaf"
        continue
    }
    set tap [lsearch -inline -glob [lmap inst $path { $inst getName }] clock_tap_*]
    if {[string match clock_tap_bank_* $tap]} {
        lappend flop_faults "[$flop getName] hangs on $tap"
    }
    if {!$placed} {
        dict incr leaves [expr {$tap eq "" ? "leaf" : $tap}]
    }
    foreach pin {D SI SE} {
        set driver [driver_of [[$flop findITerm $pin] getNet]]
        if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
            lappend flop_faults "[$flop getName]/$pin is not tied"
        }
    }
    if {[$flop isDoNotTouch]} {
        lappend flop_faults "[$flop getName] is dont_touch"
    }
}
judge [expr {[llength $spare_flops] && ![llength $flop_faults]}] spare_flops \
    [format "%s: %d spare flip-flops, clocked from %s, with D, SI and SE tied %s" $::env(LEVEL) \
         [llength $spare_flops] [join [lmap {name count} $leaves { format "%s %d" $name $count }] ", "] \
         [join [lrange $flop_faults 0 4] "; "]]

if {$failures} {
    exit 1
}
