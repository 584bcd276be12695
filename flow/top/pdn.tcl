# ============================================================================
# pdn.tcl : supply grid of the top, from M1 to M9
# ============================================================================

set results $::env(TOP_RESULTS)
set reports $::env(TOP_REPORTS)

set_thread_count $::env(THREADS)
source flow/top/design_setting.tcl
read_db $results/2_scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Strap positions (um)
# ============================================================================
# M7 straps repeat every ten microns, as the bank grid's m7_pitch and m7_offset expect: VDD at 2.5 um
# from each bank's west edge and VSS half a pitch further. Their crossings with the bank's M6 straps
# are the bank's own supply points. The banks step by about whole pitches, but stand on the M5 track
# grid, up to 0.048 um off the step, so the straps over each bank are drawn from its own edge.
set strap_pitch 10.0
set bank_vdd_x  [design_setting bank_vdd_x 2.5]

set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set bank_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "svc_bank"} {
        lappend bank_x [expr {[[$inst getBBox] xMin] / double($dbu)}]
    }
}
foreach x $bank_x {
    set phase [expr {fmod($x - [lindex $bank_x 0], $strap_pitch)}]
    if {$phase > 0.05 && $phase < $strap_pitch - 0.05} {
        error "bank at x = $x um is off the M7 strap step"
    }
}
set m7_offset [expr {fmod([lindex $bank_x 0] + $bank_vdd_x - $core_x, $strap_pitch)}]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]

# Straps over a bank narrow from its first result pin eastwards.
set strap_width  0.544
set narrow_width 0.288

# The second pair's VSS strap goes as near the bank's middle as it can stand, 0.8 um clear of the
# first pair's straps and with its VDD partner clear of them too.
set first_straps [list $bank_vdd_x [expr {$bank_vdd_x + $strap_pitch / 2}]]
set middle       [expr {fmod([[[ord::get_db] findMaster svc_bank] getWidth] / double($dbu) / 2, $strap_pitch)}]
set second_vss   ""
for {set step 0} {$step < 100} {incr step} {
    set vss [expr {$step * $strap_pitch / 100.0}]
    set vdd [expr {fmod($vss + $strap_pitch / 2, $strap_pitch)}]
    set clear 1
    foreach x $first_straps {
        foreach y [list $vss $vdd] {
            set gap [expr {abs($x - $y)}]
            if {min($gap, $strap_pitch - $gap) < 0.8} {
                set clear 0
            }
        }
    }
    set off [expr {abs($vss - $middle)}]
    set off [expr {min($off, $strap_pitch - $off)}]
    if {$clear && ($second_vss eq "" || $off < $best_off)} {
        set second_vss $vss
        set best_off   $off
    }
}
set second_x [expr {fmod($second_vss + $strap_pitch / 2, $strap_pitch)}]
puts [format "bank grid: second pair VDD at %.2f um, VSS at %.2f um, %.2f um from the bank's middle" \
          $second_x $second_vss $best_off]
set bank_master  [[ord::get_db] findMaster svc_bank]
set result_start [expr {[$bank_master getWidth] / double($dbu)}]
foreach mterm [$bank_master getMTerms] {
    if {[$mterm getIoType] ne "OUTPUT" || ![regexp {^(rsp|wake|wt)_} [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set result_start [expr {min($result_start, [$box xMin] / double($dbu))}]
        }
    }
}
set first_pairs  [expr {int(floor(($result_start - $bank_vdd_x - $strap_width / 2) / $strap_pitch)) + 1}]

# ============================================================================
# Core grid
# ============================================================================
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

# rails and the lower straps that feed them
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 0.513

# Upper straps, over the banks too. Below and above each bank's result pins
# they narrow as the bank grid's straps do, so that a result wire that comes
# down over the bank between two narrow straps runs on into the strip or the
# spine on the same track. With full-width straps there every such wire had
# to step aside at the bank's edge, where only M7 is free, and the edge's
# routing cells stayed over capacity.
set pair_x $m7_offset
set runs   {}
while {$pair_x + $strap_pitch / 2 < $core_width} {
    set width $strap_width
    foreach x $bank_x {
        set narrow_from [expr {$x - $core_x + $bank_vdd_x + $first_pairs * $strap_pitch - 0.1}]
        set narrow_to   [expr {$x - $core_x + [$bank_master getWidth] / double($dbu)}]
        if {$pair_x >= $narrow_from && $pair_x < $narrow_to} {
            set width $narrow_width
        }
    }
    if {[llength $runs] && [lindex $runs end 1] == $width} {
        lset runs end 2 [expr {[lindex $runs end 2] + 1}]
    } else {
        lappend runs [list $pair_x $width 1]
    }
    set pair_x [expr {$pair_x + $strap_pitch}]
}
foreach run $runs {
    lassign $run offset width count
    add_pdn_stripe -grid core -layer M7 -width $width -pitch $strap_pitch \
        -spacing [expr {$strap_pitch / 2 - $width}] -offset $offset -number_of_straps $count
}
puts "core grid: M7 in [llength $runs] runs of pairs, [llength [lsearch -all -index 1 $runs $narrow_width]] of them narrow"
# M8 and M9 carry the supply alone and are nearly covered by it: straps of the greatest width that
# the layers allow (2 um), 1 um apart. At 1.6 um every 10.8 um the thin M9 spread the banks' current
# poorly, and the drop under the banks reached 5% at the bumps' 43.2 um pitch.
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 6.0 -spacing 1.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 6.0 -spacing 1.0 -offset 2.0

# V6 and V8 arrays are spread apart so that their cuts keep the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Bank grids
# ============================================================================
# The banks bring their supplies out on M6 straps. M7 straps at the bank's own offsets replace the
# core grid's over each bank, join the M6 straps at each crossing and rise to M8. A second strap of
# each net puts a crossing of either net within a micron of the bank's middle: sign-off feeds a
# hardened block there on one of its M6 straps, and with the first straps alone that point lay
# 5.6 um from a VSS crossing and dropped 2.7%. Fixed at 9 um (VDD) and 4 um (VSS) in each pitch, the
# VSS strap lay 1.08 um from the middle of the 2.0 bank, and the VSS drop reached 1.51%.
#
# Over the bank's result pins the top keeps its M7 as free as the bank's supply points allow. The
# result wires leave the bank on M5 pins at its spine edge, four to a routing cell, and rise on M7
# over the bank. A pin under a strap has its wire run sideways along the spine to a free track, and
# with both pairs at full width over the whole bank half of the 2,728 result wires did so, on top of
# the request buses, and the spine overflowed by 1,544 tracks. So the second pair ends west of the
# first result pin, and east of it the first pair keeps its places but narrows to 0.288 um, the
# width of the M6 straps, which covers about one routing cell of M7 instead of two. The straps
# nearest the bank's middle keep their full width.
set second_pairs [expr {int(floor(($result_start - $second_x - $strap_pitch / 2 - $strap_width / 2) / $strap_pitch)) + 1}]

define_pdn_grid -name bank -macro -cells {^svc_bank$} -voltage_domains CORE -starts_with POWER
add_pdn_stripe  -grid bank -layer M7 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $bank_vdd_x -number_of_straps $first_pairs
add_pdn_stripe  -grid bank -layer M7 -width $narrow_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $narrow_width}] -offset [expr {$bank_vdd_x + $first_pairs * $strap_pitch}]
add_pdn_stripe  -grid bank -layer M7 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $second_x -number_of_straps $second_pairs
puts [format "bank grid: first result pin at %.3f um, %d full first pairs, %d second pairs" \
          $result_start $first_pairs $second_pairs]
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid bank -layers {M7 M8}

pdngen

# ============================================================================
# Bump points
# ============================================================================
# A regular bump array on M9, alternating VDD and VSS in both directions, one bump every four M9
# strap pitches. At five the drop at the banks' middles stood just over the limit. Each bump's pad (16 um square) is centred on a strap of the other net, so that two
# straps of its own net pass under it, half a pitch to either side. The pad meets those straps along
# its whole height, so points every 2 um along them under the pad, within the straps' length, are
# the grid's supply sources for sign-off.
set bump_pitch 24.0
set pad_width  16.0
set die_box    [$block getDieArea]
set die_width  [expr {[$die_box xMax] / double($dbu)}]
set die_height [expr {[$die_box yMax] / double($dbu)}]

# M9 straps of each net: x, lowest and highest y
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
}

proc nearest_strap {straps net x} {
    set best ""
    foreach strap [dict get $straps $net] {
        if {$best eq "" || abs([lindex $strap 0] - $x) < abs([lindex $best 0] - $x)} {
            set best $strap
        }
    }
    lindex $best 0
}

set points [open $reports/bump_sources.toml w]
set column 0
for {set grid_x [expr {$bump_pitch / 2}]} {$grid_x < $die_width} {set grid_x [expr {$grid_x + $bump_pitch}]} {
    set row 0
    for {set y [expr {$bump_pitch / 2}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
        set net   [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
        set x     [nearest_strap $straps $other $grid_x]
        foreach strap [lsort -unique [dict get $straps $net]] {
            lassign $strap strap_x low high
            if {abs($strap_x - $x) > $pad_width / 2} continue
            set crossings {}
            for {set step [expr {-$pad_width / 2}]} {$step <= $pad_width / 2} {set step [expr {$step + 2.0}]} {
                lappend crossings [expr {min(max($y + $step, $low), $high)}]
            }
            foreach point_y [lsort -real -unique $crossings] {
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
            }
        }
        incr row
    }
    incr column
}
dict for {net list} $sources {
    puts $points "sources.$net = \[[join $list {, }]\]"
}
close $points

write_db $results/3_pdn.odb
