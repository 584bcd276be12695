# ============================================================================
# floorplan.tcl : outline, macros, rows, taps and pins of the bank
# ============================================================================

source flow/common/kit.tcl
source flow/common/report.tcl
source flow/common/spares.tcl
source $::env(SETTINGS)

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Scan twins are larger than the plain flip-flops that they replace.
proc scan_twin {name} {
    regsub {^DFF([HL])QN} $name {SDF\1} name
    return $name
}

set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin [[ord::get_db] findMaster [scan_twin [$master getName]]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set logic_area [expr {$logic_area + [master_area $master]}]
}

# Spare groups take about one square of their grid pitch each from the area
# that the macros leave, and grow with no repair.
set rows_area    [expr {($logic_area * $growth + $macro_area) / $utilization - $macro_area}]
set spare_groups [expr {round($rows_area / ($spare_pitch * $spare_pitch))}]
set spare_area   [expr {$spare_groups * [spare_group_area]}]

# The width is rounded up to whole sites and the height to the nearest row,
# so that the core stays within half a row of the area asked for.
set core_area   [expr {($logic_area * $growth + $spare_area + $macro_area) / $utilization}]
# A design whose macro tier fixes the width gives it as bank_width, and the
# height then follows from the area.
if {[info exists bank_width]} {
    set core_width [expr {round(($bank_width - 2 * $core_margin) / $width_step) * $width_step}]
} else {
    set core_width [expr {ceil(sqrt($core_area * $aspect) / $width_step) * $width_step}]
}
set core_height [expr {round($core_area / $core_width / $height_step) * $height_step}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: logic %.1f um2, spares %.1f um2 (%d groups), macros %.1f um2, core %.3f x %.3f um" \
          $logic_area $spare_area $spare_groups $macro_area $core_width $core_height]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The depth slices of a column share their write data, so macros whose first
# write-data pin sits on one net form a column. A column's slices are taken in
# name order, which is their row order, and paired in turns. The first of a
# pair is mirrored so that both pin edges face the channel between them.
proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

set columns {}
set macros  {}
foreach inst [lsort -command compare_names [$block getInsts]] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set net [[$inst findITerm {wdata_in[0]}] getNet]
    set key [expr {$net eq "NULL" ? [$inst getName] : [$net getName]}]
    dict lappend columns $key $inst
    lappend macros $inst
}
set pairs {}
foreach column [dict values $columns] {
    for {set index 0} {$index < [llength $column]} {incr index 2} {
        lappend pairs [lrange $column $index [expr {$index + 1}]]
    }
}
if {[llength $pairs] != $macro_pairs || [lsort -unique [lmap pair $pairs {llength $pair}]] ne "2"} {
    error "floorplan: expected $macro_pairs pairs of $macro_master, found [lmap pair $pairs {llength $pair}]"
}

# Pairs stand back to back from the west to the east edge of the core, and
# the channels share the width that the macros leave.
set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width     [expr {[$macro_master_db getWidth] / double($dbu)}]
set channel [expr {($core_width - [llength $macros] * $macro_width - ($macro_pairs - 1) * $macro_back_gap) / double($macro_pairs)}]
set x [expr {$core_margin}]
set y [expr {$core_margin}]
foreach pair $pairs {
    lassign $pair left right
    place_macro -macro_name [$left getName]  -location [list $x $y] -orientation MY
    set x [expr {$x + $macro_width + $channel}]
    place_macro -macro_name [$right getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $macro_width + $macro_back_gap}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
puts [format "floorplan: macro channel %.3f um" $channel]

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 1.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every port lies on the north edge, which faces the spine. Inputs take the
# western half in the order of the data flow, outputs the eastern half, and
# the clock sits between them.
set input_order {
    req0_sel req0_late req0_word* req1_sel req1_late req1_word* bank_id*
    wake_grant wt_grant wt_ack ring_request ring_capture ring_shift ring_update
    ring_si ring_clk ring_rst rst scan_en scan_in*
}
set output_order {
    scan_out* ring_so ready_sweep rsp_valid rsp_port rsp_late rsp_word*
    wake_push wake_valid wake_word* wt_push wt_valid wt_word*
}
set clock_port clk

proc bit_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} {
        return $index
    }
    return -1
}

proc ordered_ports {block patterns direction} {
    set names [lmap bterm [$block getBTerms] {
        if {[$bterm getIoType] ne $direction} continue
        $bterm getName
    }]
    set ordered {}
    foreach pattern $patterns {
        set matches [lmap name $names {
            if {![string match $pattern $name] || $name in $ordered} continue
            set name
        }]
        lappend ordered {*}[lsort -command {apply {{a b} {
            expr {[bit_index $a] - [bit_index $b]}
        }}} $matches]
    }
    foreach name $names {
        if {$name ni $ordered && $name ne $::clock_port} {
            lappend ordered $name
        }
    }
    return $ordered
}

set inputs  [ordered_ports $block $input_order INPUT]
set outputs [ordered_ports $block $output_order OUTPUT]

set edge_y   [expr {$die_height - $pin_depth / 2.0}]
set middle   [expr {$die_width / 2.0}]
set reserve  [expr {$core_margin + 1.0}]
set in_step  [expr {($middle - 1.0 - $reserve) / [llength $inputs]}]
set out_step [expr {($die_width - $reserve - $middle - 1.0) / [llength $outputs]}]

set x $reserve
foreach name $inputs {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $edge_y] \
        -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
    set x [expr {$x + $in_step}]
}
place_pin -pin_name $clock_port -layer $pin_layer -location [list $middle $edge_y] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
set x [expr {$middle + 1.0}]
foreach name $outputs {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $edge_y] \
        -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
    set x [expr {$x + $out_step}]
}

write_db $::env(BANK_DIR)/1_floorplan.odb
