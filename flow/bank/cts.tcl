# ============================================================================
# cts.tcl : clock trees and timing repair of the bank
# ============================================================================

source flow/common/kit.tcl
source flow/common/report.tcl
source flow/common/scan_stitch.tcl
source $::env(SETTINGS)
source flow/bank/settings_route.tcl
read_db $::env(INPUT_DB)

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Array clock gates
# ----------------------------------------------------------------------------
# Each macro clock pin has a clock gate of its own. The tree builder would give
# the gates a tree of their own, clocked apart from the registers that feed and
# read the macros, so the gates leave clk while the trees are built and join
# the register tree afterwards.
set macro_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set gate ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [[$other getMTerm] getName] eq "GCLK"} {
                set gate [$other getInst]
            }
        }
        if {$gate eq ""} {
            error "cts: [$inst getName]/$pin is not driven by a clock gate"
        }
        set gate_clock [$gate findITerm CLK]
        dict set macro_gates $gate [list $inst $iterm]
        $gate_clock disconnect
    }
}
if {[dict size $macro_gates] != $macro_clock_gates} {
    error "cts: [dict size $macro_gates] array clock gates, $macro_clock_gates expected"
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts

# ----------------------------------------------------------------------------
# Array clock gates on the register tree
# ----------------------------------------------------------------------------
# Each gate stands beside its macro's clock pin, driven from the ungated clk
# tree clock_macro_lift levels above the nearest leaf buffer, and drives the
# pin through a buffer of its own, since the gate cannot drive the pin within
# the macro's transition limit.
proc ungated_root {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [expr {[[lindex $bterms 0] getName] eq $port}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $::clock_buffers} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]] &&
            [[$iterm getMTerm] getName] eq "CLK"} {
            return 1
        }
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} {
        continue
    }
    set out [[$inst findITerm Y] getNet]
    set in  [[$inst findITerm A] getNet]
    if {$out ne "NULL" && $in ne "NULL" && [drives_registers $out] && [ungated_root $in clk]} {
        lappend leaves $inst
    }
}
if {![llength $leaves]} {
    error "cts: no leaf buffer on the ungated clk tree"
}

set macro_buffer [$db findMaster $clock_macro_buffer]
set dbu [$block getDbUnitsPerMicron]
dict for {gate target} $macro_gates {
    lassign $target macro pin
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach leaf $leaves {
        set distance [expr {abs([[$leaf getBBox] xMin] - $x) + abs([[$leaf getBBox] yMin] - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set parent [[$nearest findITerm A] getNet]
    for {set level 1} {$level < $clock_macro_lift} {incr level} {
        if {[llength [$parent getBTerms]]} {
            break
        }
        foreach iterm [$parent getITerms] {
            if {[$iterm isOutputSignal]} {
                set parent [[[$iterm getInst] findITerm A] getNet]
            }
        }
    }
    [$gate findITerm CLK] connect $parent

    # buffer between the gate and the pin
    set gated [[$gate findITerm GCLK] getNet]
    $gated setSigType CLOCK
    set name "clock_macro_[string map {. _ \\ {} [ _ ] _} [$macro getName]]_[[$pin getMTerm] getName]"
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # beside the pin edge, on the side away from the macro, the gate outside the buffer
    set macro_box [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set gate_width [[$gate getMaster] getWidth]
    if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
        set bx [expr {[$macro_box xMin] - $halo - [$macro_buffer getWidth]}]
        set gx [expr {$bx - $gate_width}]
    } else {
        set bx [expr {[$macro_box xMax] + $halo}]
        set gx [expr {$bx + [$macro_buffer getWidth]}]
    }
    $buffer setLocation $bx $y
    $buffer setPlacementStatus PLACED
    $gate setLocation $gx $y
    $gate setPlacementStatus PLACED
    puts "cts: [$macro getName]/[[$pin getMTerm] getName] clocked by [$gate getName] and $name from [$parent getName]"
}

# ----------------------------------------------------------------------------
# Gated branches against the ungated registers
# ----------------------------------------------------------------------------
# The tree builder balances each gate's clock pin with the registers, so the
# registers behind a gate come a gate and a subtree later than the others, and
# the paths between them and from the ports then take hold cells. Each gate's
# clock pin moves up the tree, a level at a time, while that brings its
# registers nearer the mean arrival of the ungated registers at the slow
# corner. An array gate
# aims clock_macro_lead ahead of that mean, as its macros need 50 ps of input
# hold. A gate that one level would take too far ahead, while it stays more
# than clock_gate_late behind, goes up that level all the same and is padded
# back to the mean with buffers, as an array gate is: the wide entry registers
# behind such gates, clocked 15 to 19 ps late, took about 100 hold cells.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [sta::find_pin [string map {\\ {}} $name]]
    }
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {r [-\d.]+:([-\d.]+)} $text -> late]} {
        error "cts: no clock arrival at [[$iterm getInst] getName]"
    }
    return $late
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $::clock_buffers || [string match clock_macro_* [$inst getName]]} {
            lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc mean_of {iterms} {
    set step [expr {max(1, [llength $iterms] / 24)}]
    set values {}
    for {set index 0} {$index < [llength $iterms]} {incr index $step} {
        lappend values [pin_arrival [lindex $iterms $index]]
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set ungated {}
foreach leaf $leaves {
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
            [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend ungated $iterm
        }
    }
}
set ungated_mean [mean_of $ungated]
puts [format "cts: ungated clk registers, mean arrival %.1f ps over %d" $ungated_mean [llength $ungated]]

proc lift_pin {clock} {
    set net [$clock getNet]
    if {[llength [$net getBTerms]]} {
        return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $::clock_buffers} {
        return ""
    }
    $clock disconnect
    $clock connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    return $net
}

# The array gates aim clock_macro_lead ahead of the registers that write the
# macros: they go up until they are at or ahead of the aim, and delay buffers
# ahead of the gate then bring them to it.
set writers {}
foreach inst [$block getInsts] {
    if {[string match u_atomic.result_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        lappend writers [$inst findITerm CLK]
    }
}
set macro_aim [expr {[mean_of $writers] - $clock_macro_lead}]
puts [format "cts: result registers, mean arrival %.1f ps, array aim %.1f ps" [expr {$macro_aim + $clock_macro_lead}] $macro_aim]

set pad_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {![ungated_root [$clock getNet] clk] && [[$clock getNet] getBTerms] eq ""} continue
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    set macro [dict exists $macro_gates $inst]
    set aim [expr {$macro ? $macro_aim : $ungated_mean}]
    set arrival [mean_of $sinks]
    set start $arrival
    set levels 0
    while {$arrival - $aim > 0} {
        set below [lift_pin $clock]
        if {$below eq ""} break
        set lifted [mean_of $sinks]
        if {!$macro && abs($lifted - $aim) >= abs($arrival - $aim) && $arrival - $aim <= $clock_gate_late} {
            $clock disconnect
            $clock connect $below
            estimate_parasitics -placement
            break
        }
        set arrival $lifted
        incr levels
    }
    set pads 0
    while {($macro || $levels) && $aim - $arrival > 3.0 && $pads < 6} {
        set name clock_pad_[incr pad_count]
        set name [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R \
            -load_pins [list [sta::find_pin [$inst getName]/CLK]] -buffer_name $name -net_name ${name}_net]]
        estimate_parasitics -placement
        set padded [mean_of $sinks]
        if {$padded - $aim > $aim - $arrival} {
            set pad [$block findInst $name]
            set pad_out [[$pad findITerm Y] getNet]
            $clock disconnect
            $clock connect [[$pad findITerm A] getNet]
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $pad_out
            estimate_parasitics -placement
            break
        }
        set arrival $padded
        incr pads
    }
    puts [format "cts: %-36s %d levels up, %d pads, %6.1f to %6.1f ps against %6.1f" [$inst getName] $levels $pads $start $arrival $aim]
}

# ----------------------------------------------------------------------------
# Small clocks
# ----------------------------------------------------------------------------
# A clock port that still drives registers straight, as the tree builder
# leaves a clock of few registers, gets one buffer at its root.
foreach port {clk ring_clk} {
    set net [[$block findBTerm $port] getNet]
    if {[drives_registers $net]} {
        insert_buffer -net [$net getName] -buffer_cell $clock_root_fix \
            -buffer_name "clock_root_$port" -net_name "clock_root_${port}_net"
        puts "cts: $port had no tree, root buffer inserted"
    }
}

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------
restitch_by_clock_leaf
set_propagated_clock [all_clocks]
estimate_parasitics -placement
insert_lockup_latches fast

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
# With the tree built, the SDC counts every port delay from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_skew

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage $::env(BANK_DIR)/6_cts.rpt

write_db $::env(OUTPUT_DB)
