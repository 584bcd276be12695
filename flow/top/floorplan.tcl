# ============================================================================
# floorplan.tcl : die, banks, regions, pins and taps of the top
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set results      $::env(TOP_RESULTS)
set reports      $::env(TOP_REPORTS)

# ============================================================================
# Design
# ============================================================================
source flow/common/kit.tcl
source flow/top/design_setting.tcl
set_thread_count $::env(THREADS)
set_dont_use $::env(DONT_USE)

read_verilog $::env(TOP_NETLIST)
link_design svc_top
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bank_master [[ord::get_db] findMaster svc_bank]

# ============================================================================
# Cell groups
# ============================================================================
source [file dirname [info script]]/groups.tcl
form_groups $block

# ============================================================================
# Sizes (um)
# ============================================================================
# The bank outline sets the die. Bank x positions step by about a whole number of M7 strap pitches.
# The bank's pins lie on the M5 track grid, so each bank stands on that grid, up to 0.048 um off the
# step, and the grid stage gives each bank M7 straps of its own, at the exact places of its supply
# points.
set bank_width  [expr {[$bank_master getWidth]  / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

set strap_pitch    10.0
set channel_limit  12.0
set bank_step      [expr {$strap_pitch * floor(($bank_width + $channel_limit) / $strap_pitch)}]
set channel        [expr {$bank_step - $bank_width}]

# The strips stand higher than the 18 um first planned: at 18 um the lower strip overflowed where its
# lanes turn into the east region, and at 1 GHz, with more repeaters on the lanes, 21.06 um left 15 to
# 20 edges of both strips over capacity after the global route's repair. On the banks of the merge
# mend, 22.68 um left 15 edges of the lower strip's east half over capacity; 23.22, 23.76, 24.30 and
# 24.84 um left 6, 3, 9 and 24. The spine stays within the 12 um channel limit.
set core_margin    1.08
set strip_height   [design_setting strip_height 23.76]
set spine_height   11.88
set core_height    [expr {2 * $strip_height + 2 * $bank_height + $spine_height}]

# The west and east regions are as wide as their cells need at the placement density, with room for
# scan twins, repair and the clock tree. The lanes of both strips turn north and south into the east
# region and meet at its pins, so it also takes one vertical track for each lane bit of each row. Of
# the tracks on M3, M5 and M7 the east logic leaves about 25 per micron to the lanes: at 40 the east
# region overflowed where the lanes turn in and at its pins.
set growth         1.25
set region_density 0.55
set lane_bits      [llength [lmap mterm [$bank_master getMTerms] {
                       if {[$mterm getIoType] ne "OUTPUT" || ![regexp {^(rsp|wake|wt)_} [$mterm getName]]} continue
                       set mterm }]]
set lane_width     [expr {2 * $lane_bits / 25.0}]
set west_width     [expr {max(10.0, [group_area [$block findGroup west]] * $growth / $region_density / $core_height)}]
set east_width     [expr {[group_area [$block findGroup east]] * $growth / $region_density / $core_height + $lane_width}]

# The first bank stands on the common grid of sites and M5 tracks.
set x_grid      0.432
set banks_x     [expr {$x_grid * ceil(($core_margin + $west_width) / $x_grid)}]
set core_width  [expr {$banks_x - $core_margin + 3 * $bank_step + $bank_width + $east_width}]
set die_width   [expr {$core_width  + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core_box [$block getCoreArea]
set core_x   [expr {[$core_box xMin] / double($dbu)}]
set core_y   [expr {[$core_box yMin] / double($dbu)}]

# ============================================================================
# Banks
# ============================================================================
# Bank b sits in column b % 4 and row b / 4. The upper row is mirrored about the x axis, so that both
# rows turn their pins towards the spine.
set lower_y  [expr {$core_y + $strip_height}]
set upper_y  [expr {$lower_y + $bank_height + $spine_height}]

foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $bank_master} continue
    regexp {(\d+)} [$inst getName] -> bank
    set column [expr {$bank % 4}]
    set row    [expr {$bank / 4}]
    set x      [expr {$banks_x + $column * $bank_step}]
    place_macro -macro_name [$inst getName] \
        -location    [list $x [expr {$row ? $upper_y : $lower_y}]] \
        -orientation [expr {$row ? "MX" : "R0"}]
    set bank_column($bank) $x
}
if {[array size bank_column] != 8} {
    error "found [array size bank_column] banks, expected 8"
}

# ============================================================================
# Regions
# ============================================================================
# The mid-block registers of the lanes stand within middle_reach of the channel between the second
# and third columns. At 12 um the request buses crowded the spine there. The request buses' register
# takes a span of the same length in the spine, but from just west of the channel eastwards, over
# the input pins of banks 2 and 6: west of the channel the spine also carries the result wires of
# banks 1 and 5 that run sideways to free M7 tracks, and with the register there as well that
# stretch overflowed. Cells of no group (the rest of the spine logic, the reset leaves, the glue at
# the top level) are placed in the spine and channels.
set middle_x     [expr {$bank_column(1) + $bank_width + $channel / 2}]
set middle_reach 20.0
set mid_west     [expr {$middle_x - $middle_reach}]
set mid_east     [expr {$middle_x + $middle_reach}]
set spine_west   [expr {$middle_x - 2.0}]
set spine_east   [expr {$spine_west + 2 * $middle_reach}]
set core_top     [expr {$core_y + $core_height}]
set banks_end    [expr {$bank_column(3) + $bank_width}]
set spine_y      [expr {$lower_y + $bank_height}]
set upper_strip  [expr {$upper_y + $bank_height}]

set region_boxes [list \
    west        [list [list $core_x $core_y $banks_x $core_top]] \
    east        [list [list $banks_end $core_y [expr {$core_x + $core_width}] $core_top]] \
    strip_lower [list [list $banks_x $core_y $mid_west $lower_y] [list $mid_east $core_y $banks_end $lower_y]] \
    lane_lower  [list [list $mid_west $core_y $mid_east $lower_y]] \
    strip_upper [list [list $banks_x $upper_strip $mid_west $core_top] [list $mid_east $upper_strip $banks_end $core_top]] \
    lane_upper  [list [list $mid_west $upper_strip $mid_east $core_top]] \
    spine_mid   [list [list $spine_west $spine_y $spine_east [expr {$spine_y + $spine_height}]]]]

foreach {name boxes} $region_boxes {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [$block findGroup $name]
    $region addGroup $group
    puts [format "region %-12s %6d cells %9.1f um2" $name [llength [$group getInsts]] [group_area $group]]
}

# ============================================================================
# Pins
# ============================================================================
# Pins are spread evenly over a span of one edge, in the order given. West and east pins lie on M4,
# the clock on M5 in the middle channel of the south edge. The east pins stand six M4 tracks apart,
# so that the output registers spread over the height of the east region, and in one span centred on
# the spine, within the height of the bank rows: beside a strip, their wires cross the lanes that turn
# into the east region.
set west_pitch 0.192
set east_pitch 0.288

proc bus_bits {name width {descending 0}} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    expr {$descending ? [lreverse $bits] : $bits}
}

proc place_edge {edge from names} {
    upvar die_width die_width ${edge}_pitch pin_pitch
    set x [expr {$edge eq "west" ? 0 : $die_width}]
    set y $from
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $pin_pitch}]
    }
}

set middle_y [expr {$spine_y + $spine_height / 2}]

# west edge, south to north: scan, request 1, request 0, resets and ring
set west_south [concat [bus_bits scan_in 46 1] scan_en \
                       req1_ready [bus_bits req1_data 128 1] req1_valid]
set west_north [concat req0_valid [bus_bits req0_data 128] req0_ready \
                       rst_n ring_rst_n ring_clk ring_tms ring_tdi]
place_edge west [expr {$middle_y - 1.0 - $west_pitch * [llength $west_south]}] $west_south
place_edge west [expr {$middle_y + 1.0}] $west_north

# east edge, south to north: scan, write-through, response 1, response 0, wake and ring
set east_south [concat [bus_bits scan_out 46 1] wt_ready wt_valid [bus_bits wt_data 80 1] \
                       rsp1_ready rsp1_valid [bus_bits rsp1_data 64 1]]
set east_north [concat [bus_bits rsp0_data 64] rsp0_valid rsp0_ready \
                       [bus_bits wake_data 200] wake_valid wake_credit ring_tdo]
place_edge east [expr {$middle_y - $east_pitch * ([llength $east_south] + [llength $east_north]) / 2}] \
    [concat $east_south $east_north]

# The clock rises through the channel between the second and third columns to the spine.
place_pin -pin_name clk -layer M5 -location [list $middle_x 0] -force_to_die_boundary

# ============================================================================
# Taps
# ============================================================================
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x   2 \
    -halo_width_y   2

# ============================================================================
# Results
# ============================================================================
set summary [open $reports/floorplan.txt w]
puts $summary [format "die           %.3f x %.3f um" $die_width $die_height]
puts $summary [format "core          %.3f x %.3f um" $core_width $core_height]
puts $summary [format "bank          %.3f x %.3f um" $bank_width $bank_height]
puts $summary [format "bank channel  %.3f um" $channel]
puts $summary [format "spine         %.3f um" $spine_height]
puts $summary [format "strips        %.3f um" $strip_height]
puts $summary [format "west, east    %.3f, %.3f um" $west_width $east_width]
puts $summary [format "lane bits     %d a row" $lane_bits]
puts $summary [format "M7 strap step %.3f um" $strap_pitch]
foreach group [$block getGroups] {
    puts $summary [format "group %-12s %6d cells %9.1f um2" [$group getName] \
                       [llength [$group getInsts]] [group_area $group]]
}
close $summary

write_db $results/2_floorplan.odb
