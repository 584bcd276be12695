# ============================================================================
# check_targets.tcl : floorplan and threshold targets of one level
# ============================================================================

source flow/common/scan_stitch.tcl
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
# not logic cells of either threshold. The SLVT share counts cells as the
# stage reports do, so spare cells stay out of it too.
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
    set cell_area [expr {$cell_area + $area}]
    if {[string match $spare_prefix* [$inst getName]]} {
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
}

# ----------------------------------------------------------------------------
# Threshold share
# ----------------------------------------------------------------------------
# The make target judges the block's share, eight banks beside the top's own
# cells, from both levels' lines, so the top's line gives its bank count.
set slvt_limit 28.0
set counted "logic and sequential standard cells, without taps, fill, decap, spares and macros"
if {$::env(LEVEL) eq "top"} {
    append counted "; the top's own, [llength $partitions] bank instances apart"
}
if {$cells == 0} {
    judge 0 slvt "$::env(LEVEL): no cells in $::env(INPUT_DB)"
} else {
    set share [expr {100.0 * $slvt / $cells}]
    judge [expr {$share <= $slvt_limit}] slvt \
        [format "%s: %d of %d cells SLVT, %.2f%%, limit %.0f%% (%s)" $::env(LEVEL) $slvt $cells $share $slvt_limit $counted]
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

    # The die stays about 2.5 times as wide as tall.
    set die [$block getDieArea]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    judge [expr {$aspect >= 2.2 && $aspect <= 2.8}] aspect \
        [format "top: die %.3f x %.3f um, aspect %.2f, allowed 2.2 to 2.8" \
             [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Spare cells are named by group (spare_<group>_<kind>_<index>). A group
# stands at the centre of the bounding box of its unused gates and tie cell,
# and a group whose gates are all used drops out. Every logic cell, that is
# neither physical, a clock cell (one that drives a clock net) nor a spare,
# must lie within reach of a group: 15 um in a bank and 30 um at the top.
# Spare flip-flops stay off the chains with D, SI and SE on a tie cell, and
# each is clocked through its group's spare clock gate, whose ENA and SE are
# on the tie cell. A clock buffer of the tree drives the gate's CLK net, and
# at the top that leaf must come from a register tap. The clock gate is left
# out of the tied spare gates and of the logic cells that must lie in reach.
#
# An ECO that uses spare gates writes them to a list, which SPARES_USED names
# for the level judged, one gate a line as instance, master, x and y in um
# and output net. A listed gate must drive a load, and neither dont_touch nor
# ties are asked of it. Every other gate must stay dont_touch, drive nothing
# and have every input on a tie cell. The tie net of every group must be
# dont_touch, since the ECO clears that mark while it edits.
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
    if {![string match $spare_prefix* $instance] || [regexp {^(TIE|SDF|ICG)} $kind]} {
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
set spare_gates  {}
set spare_xor2   {}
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
        if {[string match ICG* $name]} {
            lappend spare_gates $inst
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
        if {![llength $loads] && [regexp "^${spare_prefix}\\d+_xor2_\\d+\$" [$inst getName]]} {
            dict incr spare_xor2 $group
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

# Spare clock gates. A placed level has no tree yet, so there the clock port
# must drive them.
set leaves      {}
set gate_faults {}
foreach gate $spare_gates {
    set clock_pin [$gate findITerm CLK]
    set clock [$clock_pin getNet]
    if {$clock eq "NULL"} {
        lappend gate_faults "[$gate getName]/CLK is open"
    } elseif {$placed} {
        if {[lsearch -exact [lmap bterm [$clock getBTerms] { $bterm getName }] clk] < 0} {
            lappend gate_faults "[$gate getName] is not on the clk port"
        } else {
            dict incr leaves "clk port"
        }
    } else {
        set path [clock_path $clock_pin]
        set leaf [lindex $path 0]
        set tap  [lsearch -inline -glob [lmap inst $path { $inst getName }] clock_tap_*]
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]] ||
            [llength [$clock getBTerms]] || [$clock getSigType] ne "CLOCK"} {
            lappend gate_faults "[$gate getName] is not on a clock leaf"
        } elseif {$::env(LEVEL) eq "top" && ($tap eq "" || [string match clock_tap_bank_* $tap])} {
            lappend gate_faults "[$gate getName] hangs on [expr {$tap eq {} ? {no register tap} : $tap}]"
        } else {
            dict incr leaves [expr {$tap eq "" ? "leaf" : $tap}]
        }
    }
    foreach pin {ENA SE} {
        set driver [driver_of [[$gate findITerm $pin] getNet]]
        if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
            lappend gate_faults "[$gate getName]/$pin is not tied low"
        }
    }
    if {[$gate isDoNotTouch]} {
        lappend gate_faults "[$gate getName] is dont_touch"
    }
}
judge [expr {[llength $spare_gates] && ![llength $gate_faults]}] spare_icg \
    [format "%s: %d spare clock gates, clocked from %s, with ENA and SE tied low %s" $::env(LEVEL) \
         [llength $spare_gates] [join [lmap {name count} $leaves { format "%s %d" $name $count }] ", "] \
         [join [lrange $gate_faults 0 4] "; "]]

# Spare flip-flops. The tree builder may buffer a gated clock, so the gate
# is found through buffers.
set flop_faults {}
set buffered    0
foreach flop $spare_flops {
    regexp "^${spare_prefix}(\\d+)_" [$flop getName] -> group
    set net    [[$flop findITerm CLK] getNet]
    set driver [driver_of $net]
    set depth  0
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && $depth < 8} {
        set net    [[$driver findITerm A] getNet]
        set driver [driver_of $net]
        incr depth
    }
    if {$driver eq "" || [lsearch -exact $spare_gates $driver] < 0} {
        lappend flop_faults "[$flop getName] is not behind a spare clock gate"
    } elseif {![string match $spare_prefix${group}_* [$driver getName]]} {
        lappend flop_faults "[$flop getName] is behind [$driver getName] of another group"
    } elseif {$depth} {
        incr buffered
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
    [format "%s: %d spare flip-flops behind their group's clock gate (%d through tree buffers), with D, SI and SE tied %s" \
         $::env(LEVEL) [llength $spare_flops] $buffered [join [lrange $flop_faults 0 4] "; "]]

# ----------------------------------------------------------------------------
# Spare XOR2 beside the request hash
# ----------------------------------------------------------------------------
# One change of the hash takes an XOR2 for each of the three bank bits on
# both request ports. The hash leaf gates are the first cells after the
# input buffers of a port's hash bits (address bits 0 to 2 and 19 to 27, as
# addr_bank reads them). Buffers, hold buffers included, are passed through,
# and the word registers and the multiplexers that feed only registers are
# left out. A group counts for a port when its centre is within reach of one
# of that port's leaf gates.
proc buffer_cell {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc register_cell {inst} {
    regexp {^(S?DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

# The cells on a net past any buffers.
proc loads_through_buffers {net} {
    set loads {}
    set nets  [list $net]
    set seen  {}
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set output [$inst findITerm Y]
            if {[buffer_cell $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            } elseif {![buffer_cell $inst]} {
                lappend loads $inst
            }
        }
    }
    return $loads
}

if {$::env(LEVEL) eq "top"} {
    set xor2_port   3
    set xor2_total  6
    set hash_bits   {0 1 2 19 20 21 22 23 24 25 26 27}
    set xor2_faults {}
    set channel [open rtl/common/svc_pkg.sv]
    set package [read $channel]
    close $channel
    if {![regexp {localparam\s+int\s+REQ_ADDR_LSB\s*=\s*(\d+)} $package -> address_lsb]} {
        set address_lsb ""
        lappend xor2_faults "no REQ_ADDR_LSB in rtl/common/svc_pkg.sv"
    }

    set near_all   {}
    set port_text  {}
    set gate_count 0
    foreach port {req0_data req1_data} {
        if {$address_lsb eq ""} break

        # leaf gates of the port
        set hash_gates {}
        foreach bit $hash_bits {
            set name "$port\[[expr {$address_lsb + $bit}]\]"
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                lappend xor2_faults "no net on $name"
                continue
            }
            set found 0
            foreach inst [loads_through_buffers [$bterm getNet]] {
                if {[register_cell $inst] || [[$inst getMaster] isBlock]} continue
                set output [lindex [lmap iterm [$inst getITerms] {
                    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                    $iterm getNet
                }] 0]
                if {$output eq ""} continue
                set logic 0
                foreach load [loads_through_buffers $output] {
                    if {![register_cell $load]} {
                        set logic 1
                    }
                }
                if {!$logic} continue
                set found 1
                if {$inst ni $hash_gates} {
                    lappend hash_gates $inst
                }
            }
            if {!$found} {
                lappend xor2_faults "$name reaches no hash gate"
            }
        }
        incr gate_count [llength $hash_gates]

        # unused spare XOR2 of the groups in reach
        set near {}
        foreach centre $centres {
            lassign $centre group x y
            foreach inst $hash_gates {
                set box [$inst getBBox]
                set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x,
                                          ([$box yMin] + [$box yMax]) / 2.0 - $y) / $dbu}]
                if {$distance <= $spare_reach} {
                    lappend near $group
                    break
                }
            }
        }
        set count 0
        foreach group $near {
            if {[dict exists $spare_xor2 $group]} {
                incr count [dict get $spare_xor2 $group]
            }
            dict set near_all $group 1
        }
        if {$count < $xor2_port} {
            lappend xor2_faults "$port has $count"
        }
        lappend port_text [format "%s %d XOR2 in %d groups (%d leaf gates)" $port $count [llength $near] [llength $hash_gates]]
    }

    set total 0
    foreach group [dict keys $near_all] {
        if {[dict exists $spare_xor2 $group]} {
            incr total [dict get $spare_xor2 $group]
        }
    }
    if {$total < $xor2_total} {
        lappend xor2_faults "$total in all"
    }
    judge [expr {![llength $xor2_faults]}] spare_xor2 \
        [format "top: %d unused spare XOR2 in %d groups within %.0f um of the %d request-hash leaf gates; %s; at least %d a port and %d in all %s" \
             $total [dict size $near_all] $spare_reach $gate_count [join $port_text ", "] $xor2_port $xor2_total \
             [join [lrange $xor2_faults 0 4] "; "]]
}

if {$failures} {
    exit 1
}
