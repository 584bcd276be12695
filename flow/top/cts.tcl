# ============================================================================
# cts.tcl : clock trunk, tap trees, balance and repair of the top
# ============================================================================

set results $::env(TOP_RESULTS)
set reports $::env(TOP_REPORTS)

source flow/common/kit.tcl
source flow/common/report.tcl
source flow/top/design_setting.tcl
read_db $results/4_place.odb
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE)
read_sdc $::env(TOP_SDC)

# The tool's own settings, where tools/ gives them.
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
    source $::env(PNR_HOOK)
}

source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Clock nets route on M4 to M7, and the tree's wires are estimated on M5, where most of them run.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# ============================================================================
# Places (um)
# ============================================================================
proc microns {value} {
    expr {$value / double($::dbu)}
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {(\d+)} [$inst getName] -> bank
    set banks($bank) $inst
}
set lower_top    [microns [[$banks(0) getBBox] yMax]]
set upper_bottom [microns [[$banks(4) getBBox] yMin]]
set spine_y      [expr {($lower_top + $upper_bottom) / 2}]
set lower_strip  [expr {($core_y0 + [microns [[$banks(0) getBBox] yMin]]) / 2}]
set upper_strip  [expr {([microns [[$banks(4) getBBox] yMax]] + $core_y1) / 2}]
set west_x       [expr {($core_x0 + [microns [[$banks(0) getBBox] xMin]]) / 2}]
set east_x       [expr {([microns [[$banks(3) getBBox] xMax]] + $core_x1) / 2}]

set clock_port [$block findBTerm clk]
set middle_x   [microns [expr {([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2}]]

# ============================================================================
# Trunk
# ============================================================================
# clk enters at the middle of the south edge. A root buffer beside the pin drives the wire up the
# channel between the second and third columns to three junction buffers on the spine: one for the
# west half of the spine, one for the east half and one for the registers around the middle. Each
# half ends in a repeater halfway to its end region. Taps of the trunk drive the bank clock pins of
# each column, the west and east regions, and the mid-block registers of the spine and both strips.
# The tree builder then builds a tree under each register tap.
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_R]
set tap_master   [$db findMaster BUFx12f_ASAP7_75t_R]
set trunk_cells  {}

proc trunk_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block $master $name]
    set net  [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x * $::dbu) - [$master getWidth] / 2}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $name
    return $net
}

set clock_net [$clock_port getNet]
set root_net  [trunk_buffer clock_root $trunk_master $middle_x [expr {$core_y0 + 1.0}] $clock_net]
set west_net  [trunk_buffer clock_spine_west   $trunk_master [expr {$middle_x - 3.0}] $spine_y $root_net]
set east_net  [trunk_buffer clock_spine_east   $trunk_master [expr {$middle_x + 3.0}] $spine_y $root_net]
set middle_net [trunk_buffer clock_spine_middle $trunk_master $middle_x [expr {$spine_y - 2.0}] $root_net]
set west_end  [trunk_buffer clock_repeat_west $trunk_master [expr {($west_x + $middle_x) / 2}] $spine_y $west_net]
set east_end  [trunk_buffer clock_repeat_east $trunk_master [expr {($east_x + $middle_x) / 2}] $spine_y $east_net]

# Each tap has a name, a parent net and a place. Clock gates take a tap of their own in their region,
# ahead of the padding of the region's tap, since the gate and the tree behind it delay their
# registers by some 200 ps.
# The request words' port registers take a tap of their own, padded to come port_words_lead ahead of
# the others. Their inputs have a minimum delay of 0 from the mean arrival, so a register clocked with
# the rest needs about two hold cells a bit, while their setup from the port keeps over 300 ps. Sign-off
# holds every port register within 50 ps of the mean arrival: a lead of 40 ps here came out as 53 ps.
set port_words_lead [design_setting port_words_lead 15.0]
set port_words_corner [design_setting port_words_corner slow]
set port_words_x 0.0
set port_words_y 0.0
set port_words_count 0
foreach inst [$block getInsts] {
    if {![regexp {^u_port_in\.bus[01]_word} [$inst getName]]} continue
    lassign [pin_center [$inst findITerm CLK]] x y
    set port_words_x [expr {$port_words_x + $x}]
    set port_words_y [expr {$port_words_y + $y}]
    incr port_words_count
}
if {$port_words_count != 256} {
    error "cts: $port_words_count request word registers, 256 expected"
}
set port_words_place [list [expr {$port_words_x / $port_words_count}] [expr {$port_words_y / $port_words_count}]]

set taps [list \
    port_words  $west_end   $port_words_place \
    west        $west_end   [list $west_x $spine_y] \
    west_gated  $west_end   [list $west_x [expr {$spine_y - 3.0}]] \
    east        $east_end   [list $east_x $spine_y] \
    east_gated  $east_end   [list $east_x [expr {$spine_y - 3.0}]] \
    spine_mid   $middle_net [list $middle_x [expr {$spine_y + 2.0}]] \
    spine_mid_gated $middle_net [list $middle_x [expr {$spine_y + 4.0}]] \
    lane_lower  $middle_net [list $middle_x $lower_strip] \
    lane_upper  $middle_net [list $middle_x $upper_strip]]
foreach column {0 1 2 3} {
    lassign [pin_center [$banks($column) findITerm clk]] x y
    lappend taps bank_$column [expr {$x < $middle_x ? $west_net : $east_net}] [list $x $spine_y]
}
foreach {name parent place} $taps {
    set tap_place($name)     $place
    set tap_sinks($name)     {}
    set tap_registers($name) {}
}

# ============================================================================
# Sinks
# ============================================================================
# Each register and clock gate on clk joins the tap of its region, each bank the tap of its column.
# A cell that stands in no region joins the nearest register tap. The registers behind each tap and
# behind each clock gate are noted for the balance. Spare flip-flops, their clock gates and lockup
# latches are sinks but not measured. A spare gate joins its region's register tap, since only the
# west and east regions have taps for gates.
set region_taps {west east spine_mid lane_lower lane_upper}
set tap_gates   {}

proc measured {inst} {
    expr {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] &&
          ![string match spare_* [$inst getName]] && ![string match scan_lockup_* [$inst getName]]}
}

foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $trunk_cells [$inst getName]] >= 0} continue
    if {[[$inst getMaster] isBlock]} {
        regexp {(\d+)} [$inst getName] -> bank
        set tap bank_[expr {$bank % 4}]
        lappend tap_sinks($tap) $iterm
        lappend tap_registers($tap) [$inst getName]/clk
        continue
    }
    if {[regexp {^u_port_in\.bus[01]_word} [$inst getName]]} {
        lappend tap_sinks(port_words) $iterm
        lappend tap_registers(port_words) [$inst getName]/CLK
        continue
    }
    set group [$inst getGroup]
    set tap ""
    if {$group ne "NULL"} {
        set tap [string map {strip_lower lane_lower strip_upper lane_upper} [$group getName]]
    }
    if {$tap ni $region_taps} {
        lassign [pin_center $iterm] x y
        set best ""
        foreach name $region_taps {
            lassign $tap_place($name) tx ty
            set distance [expr {abs($tx - $x) + abs($ty - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set tap $name
            }
        }
    }
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set tap ${tap}_gated
        set gate [$inst getName]
        set gate_registers($gate) {}
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[measured [$load getInst]]} {
                lappend tap_registers($tap) [[$load getInst] getName]/CLK
                lappend gate_registers($gate) [[$load getInst] getName]/CLK
            }
        }
        if {[llength $gate_registers($gate)]} {
            dict lappend tap_gates $tap $gate
        }
    } elseif {[measured $inst]} {
        lappend tap_registers($tap) [$inst getName]/CLK
    }
    lappend tap_sinks($tap) $iterm
}

# Taps that got sinks are built and take them.
set built {}
foreach {name parent place} $taps {
    if {![llength $tap_sinks($name)]} continue
    set tap_net($name) [trunk_buffer clock_tap_$name $tap_master {*}$place $parent]
    foreach iterm $tap_sinks($name) {
        $iterm disconnect
        $iterm connect $tap_net($name)
    }
    lappend built $name $parent $place
    puts [format "cts: tap %-11s %5d sinks %5d registers" $name [llength $tap_sinks($name)] \
              [llength $tap_registers($name)]]
}
set taps $built
set register_taps [lmap {name parent place} $taps { if {[string match bank_* $name]} continue; set name }]

# The nets behind clock gates and the ring clock get trees too.
proc sink_net {port} {
    set net [[$::block findBTerm $port] getNet]
    while {[llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

set tree_nets [lmap name $register_taps { $tap_net($name) getName }]
lappend tree_nets [[sink_net ring_clk] getName]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

# ============================================================================
# Trees
# ============================================================================
# The regions have placed their cells. New cells join no group, and legalization would keep clock
# buffers out of every region, far from their registers, so the regions go before the tree.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

clock_tree_synthesis -clk_nets $tree_nets \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -root_buf BUFx12f_ASAP7_75t_R -max_slew 45 -max_sink_slew 50 -max_skew 25 \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40
report_cts

set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $results/5_tree.odb

# ============================================================================
# Balance
# ============================================================================
# The clock gates of a tap are brought together first, then the taps. Each bank clock pin is to lead
# the registers by the bank's own clock latency, midway between the early and late values of its
# timing view, so that its registers and the top's switch together.
proc arrival_text {scene pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    return $text
}

proc late_arrival {pin {scene slow}} {
    regexp {r [-\d.]+:([-\d.]+)} [arrival_text $scene $pin] -> late
    return $late
}

# Bank clock latency from the view, as the ideal clock shows it at a bank pin.
proc bank_latency {} {
    set pin [get_pins {g_bank[0].u_bank/clk}]
    unset_propagated_clock [all_clocks]
    set text [arrival_text slow $pin]
    set_propagated_clock [all_clocks]
    regexp {r ([-\d.]+):([-\d.]+)} $text -> early late
    expr {-($early + $late) / 2}
}
set bank_lead [bank_latency]
puts [format "cts: bank clock latency %.1f ps" $bank_lead]

proc mean_arrival {pins} {
    set arrivals [lmap pin $pins { late_arrival $pin }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc tap_arrival {name} {
    set mean [mean_arrival $::tap_registers($name)]
    expr {[string match bank_* $name] ? $mean + $::bank_lead : $mean}
}

proc gate_arrival {gate} {
    mean_arrival $::gate_registers($gate)
}

# The cell of a list that brings the arrival nearest to the target.
proc trim_cell {inst masters measure target} {
    set best_master [get_property [get_cells $inst] ref_name]
    set best_miss   [expr {abs([{*}$measure] - $target)}]
    foreach master $masters {
        replace_cell $inst $master
        estimate_parasitics -placement
        set miss [expr {abs([{*}$measure] - $target)}]
        if {$miss < $best_miss} {
            set best_master $master
            set best_miss   $miss
        }
    }
    replace_cell $inst $best_master
    estimate_parasitics -placement
    {*}$measure
}

# Buffers go ahead of a load pin until its registers are within half a buffer's delay of the target,
# and the size of the last buffer then trims the rest.
proc pad_pin {name pin place measure target} {
    lassign $place x y
    set arrival [{*}$measure]
    set count   0
    set last    ""
    while {$target - $arrival > $::pad_tolerance && $count < 12} {
        set before $arrival
        set last [get_full_name [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R \
                      -load_pins [list $pin] -location [list $x [expr {$y + 0.54 * (1 + $count % 4)}]] \
                      -buffer_name clock_delay_${name}_$count -net_name clock_delay_${name}_${count}_net]]
        lappend ::trunk_cells $last
        estimate_parasitics -placement
        set arrival [{*}$measure]
        incr count
        if {$arrival - $target > $target - $before} {
            break
        }
    }
    if {$last eq ""} {
        return $arrival
    }
    set arrival [trim_cell $last {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                                  BUFx8_ASAP7_75t_R} $measure $target]
    set best_master [get_property [get_cells $last] ref_name]

    # A last buffer that misses by more than its absence did comes out again.
    if {abs($before - $target) < abs($arrival - $target)} {
        remove_delay_buffer $last
        estimate_parasitics -placement
        set arrival [{*}$measure]
        incr count -1
        set best_master none
    }
    puts [format "cts: %-16s %d buffers ahead, last %s, %6.1f ps against %6.1f" $name $count $best_master $arrival $target]
    return $arrival
}

proc remove_delay_buffer {name} {
    set inst   [$::block findInst $name]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $name]
}

# The cell of a list that gives the earliest arrival, if by half a picosecond or more.
proc fastest_cell {inst masters measure} {
    set best_master [get_property [get_cells $inst] ref_name]
    set best        [{*}$measure]
    foreach master $masters {
        replace_cell $inst $master
        estimate_parasitics -placement
        set arrival [{*}$measure]
        if {$arrival < $best - 0.5} {
            set best_master $master
            set best        $arrival
        }
    }
    replace_cell $inst $best_master
    estimate_parasitics -placement
    puts [format "cts: %-16s %s, %6.1f ps" $inst $best_master $best]
    return $best
}

set pad_tolerance 1.0

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
# Each clock gate's tree is built on its own, so the branches of one tap spread by up to 45 ps. The
# latest branches get the strongest gate that speeds them, and buffers ahead of the gates' clock pins
# then bring the earlier branches to the latest one. The root buffer of a branch's tree trims what a
# whole buffer would overshoot.
set gate_cells {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set root_cells {BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_R
                BUFx4_ASAP7_75t_R}

proc gate_root {gate} {
    set net [[[$::block findInst $gate] findITerm GCLK] getNet]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }]
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        return ""
    }
    [lindex $loads 0] getName
}

dict for {tap gates} $tap_gates {
    if {[llength $gates] < 2} continue
    set branch {}
    foreach gate $gates {
        dict set branch $gate [gate_arrival $gate]
    }
    set spread_before [expr {[tcl::mathfunc::max {*}[dict values $branch]] - [tcl::mathfunc::min {*}[dict values $branch]]}]
    set sped {}
    while {1} {
        set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $branch] 0]
        if {$latest in $sped} break
        lappend sped $latest
        dict set branch $latest [fastest_cell $latest $gate_cells [list gate_arrival $latest]]
    }
    set target [tcl::mathfunc::max {*}[dict values $branch]]
    set index 0
    foreach gate $gates {
        set inst  [$block findInst $gate]
        set place [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]]]
        set arrival [pad_pin ${tap}_$index $gate/CLK $place [list gate_arrival $gate] $target]
        set root [gate_root $gate]
        if {$target - $arrival > $pad_tolerance && $root ne ""} {
            set arrival [trim_cell $root $root_cells [list gate_arrival $gate] $target]
            puts [format "cts: %-16s root %s, %6.1f ps" ${tap}_$index [get_property [get_cells $root] ref_name] $arrival]
        }
        dict set branch $gate $arrival
        incr index
    }
    set spread [expr {[tcl::mathfunc::max {*}[dict values $branch]] - [tcl::mathfunc::min {*}[dict values $branch]]}]
    puts [format "cts: gates of %-11s %2d branches, spread %5.1f ps, was %5.1f ps" $tap [llength $gates] $spread $spread_before]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# The latest taps get larger tap buffers while that lowers the latest arrival, and the others are
# then brought to it. A shorter insertion leaves less on-chip variation on the port paths, whose
# budgets start from the mean arrival, and so fewer hold buffers there.
set arrival {}
foreach {name parent place} $taps {
    dict set arrival $name [tap_arrival $name]
}
set tap_cells {BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set sped {}
while {1} {
    set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $arrival] 0]
    if {$latest in $sped} break
    lappend sped $latest
    dict set arrival $latest [fastest_cell clock_tap_$latest $tap_cells [list tap_arrival $latest]]
}
set target [tcl::mathfunc::max {*}[dict values $arrival]]
foreach {name parent place} $taps {
    if {$name eq "port_words" && $port_words_corner eq "fast"} continue
    set aim [expr {$name eq "port_words" ? $target - $port_words_lead : $target}]
    dict set arrival $name [pad_pin $name clock_tap_$name/A $tap_place($name) [list tap_arrival $name] $aim]
}

# A design may lead the request words at the fast corner, where their hold is judged. Their tap's
# padding drives long wires, whose delay shrinks less than the cells' from the slow corner to the
# fast one, so a lead set at the slow corner can be gone at the fast one. The tap is then padded
# last, against the top's own registers at the fast corner.
proc fast_tap_arrival {name} {
    set others {}
    foreach tap [array names ::tap_registers] {
        if {$tap ne $name && ![string match bank_* $tap]} {
            lappend others {*}$::tap_registers($tap)
        }
    }
    expr {$::target + [sampled_arrival $::tap_registers($name) fast] - [sampled_arrival $others fast]}
}

proc sampled_arrival {pins scene} {
    set step [expr {max(1, [llength $pins] / 256)}]
    set arrivals {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend arrivals [late_arrival [lindex $pins $index] $scene]
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

if {$port_words_corner eq "fast"} {
    dict set arrival port_words [pad_pin port_words clock_tap_port_words/A $tap_place(port_words) \
        [list fast_tap_arrival port_words] [expr {$target - $port_words_lead}]]
}
dict for {name time} $arrival {
    puts [format "cts: arrival %-11s %6.1f ps" $name $time]
}

# The trunk, taps and delay buffers stay as built.
foreach name $trunk_cells {
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets -of_objects [get_pins $name/Y]]
}

# ============================================================================
# Scan chains along the tree
# ============================================================================
source flow/common/scan_stitch.tcl
source $::env(SETTINGS)
estimate_parasitics -placement
restitch_by_clock_leaf
insert_lockup_latches fast

# ============================================================================
# Port budgets against the built tree
# ============================================================================
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================
# The wake port registers keep their synthesized size. Sized up to SDFHx4 in LVT for the setup
# margin, which their paths do not need, they launched each scan link between them within the hold
# margin, and some 170 of those links took hold cells in 3.0.
set wake_registers [get_cells -quiet {u_east.wake_data* u_east.wake_valid*}]
if {[llength $wake_registers] != 201} {
    error "cts: [llength $wake_registers] wake port registers, 201 expected"
}
foreach cell $wake_registers {
    set_dont_touch $cell
}

repair_design
repair_timing -setup -setup_margin 60
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15 -setup_margin 60
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect

# ============================================================================
# Results
# ============================================================================
estimate_parasitics -placement
report_stage $reports/5_cts.rpt

# Port registers against the mean arrival of all clk registers, at each corner.
set port_registers [concat \
    [get_fanout -from [get_ports {req*_valid req*_data* rsp*_ready wt_ready wake_credit}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {req*_ready rsp*_valid rsp*_data* wt_valid wt_data* wake_valid wake_data*}] \
         -startpoints_only -only_cells]]
set window [open $reports/5_clock.txt w]
foreach scene {slow fast} {
    set all {}
    foreach name $register_taps {
        foreach pin $tap_registers($name) {
            dict set all $pin [late_arrival $pin $scene]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $all]] / [dict size $all]}]
    set low  ""
    set high ""
    foreach cell $port_registers {
        set pin [get_full_name $cell]/CLK
        if {![dict exists $all $pin]} continue
        set offset [expr {[dict get $all $pin] - $mean}]
        if {$low eq "" || $offset < $low} { set low $offset }
        if {$high eq "" || $offset > $high} { set high $offset }
    }
    puts $window [format "%-5s mean %6.1f ps, registers %6.1f to %6.1f ps, port registers %+6.1f to %+6.1f ps" \
        $scene $mean [tcl::mathfunc::min {*}[dict values $all]] [tcl::mathfunc::max {*}[dict values $all]] $low $high]
}
foreach {name parent place} $taps {
    puts $window [format "tap %-11s %6.1f ps at slow" $name [tap_arrival $name]]
}
close $window
puts [read [set channel [open $reports/5_clock.txt]]]
close $channel

write_db  $results/5_cts.odb
write_def $results/5_cts.def
