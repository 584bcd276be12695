# ============================================================================
# pdn.tcl : power grid of the bank
# ============================================================================

source flow/common/kit.tcl
source $::env(SETTINGS)
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows. M5 straps run north to south over the
# cells and the macros, whose M4 supply bars they cross. M6 straps run east to
# west and are the bank's supply pins: the top's M7 straps land on them, and
# their crossings are the bank's only power sources at sign-off.
set m5_width   0.12
set m5_spacing 0.072
set m5_pitch   2.88
set m5_offset  0.6
set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   4.32
set m6_offset  1.0

# Where the pair channels hold only a few sites, as many M5 straps as fit
# the pairs' period at about the usual pitch stand one pair in each channel's
# middle, so that every short row in a channel reaches both rails.
if {$m5_in_channels} {
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master} {
            lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }
    set edges [lsort -integer -index 0 $edges]
    set period [expr {[lindex $edges 2 0] - [lindex $edges 0 0]}]
    set center [expr {([lindex $edges 0 1] + [lindex $edges 1 0]) / 2.0}]
    set straps [expr {max(1, round($period / ($m5_pitch * $dbu)))}]
    set m5_pitch  [expr {round(double($period) / $straps) / double($dbu)}]
    set core_x    [[$block getCoreArea] xMin]
    set pair_half [expr {$m5_width + $m5_spacing / 2.0}]
    set m5_offset [expr {fmod(($center - $core_x) / $dbu - $pair_half, $m5_pitch)}]
    puts [format "pdn: M5 straps at %.3f um pitch, offset %.3f um, one pair in each channel" $m5_pitch $m5_offset]
}

# The top's M7 straps over each bank: a VDD and a VSS strap every m7_pitch,
# VDD at m7_offset from the bank's west edge and VSS half a pitch east of it.
# A design's settings may move them with m7_vdd_offset.
set m7_width   0.544
set m7_pitch   10.0
set m7_offset  [expr {[info exists m7_vdd_offset] ? $m7_vdd_offset : 2.5}]

define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The core's M5 straps pass over each array macro and drop to its M4 bars.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Strap record
# ----------------------------------------------------------------------------
# The M6 straps, and the points where the top's M7 straps cross them, which
# are the bank's power sources at sign-off.
set die       [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set straps  [open $::env(BANK_DIR)/supply_straps.txt w]
set sources [open $::env(BANK_DIR)/power_sources.toml w]
puts $straps [format "# %-4s %-5s %10s %10s %10s %10s" net layer x0_um y0_um x1_um y1_um]
puts $straps "# m7_width_um $m7_width m7_pitch_um $m7_pitch m7_offset_um $m7_offset"
foreach name {VDD VSS} {
    set m7_first [expr {$name eq "VDD" ? $m7_offset : $m7_offset + $m7_pitch / 2.0}]
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} {
                continue
            }
            set x0 [expr {[$box xMin] / double($dbu)}]
            set x1 [expr {[$box xMax] / double($dbu)}]
            set y  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            puts $straps [format "  %-4s %-5s %10.3f %10.3f %10.3f %10.3f" $name $supply_layer \
                              $x0 [expr {[$box yMin] / double($dbu)}] $x1 [expr {[$box yMax] / double($dbu)}]]
            for {set x $m7_first} {$x < $die_width} {set x [expr {$x + $m7_pitch}]} {
                if {$x >= $x0 && $x <= $x1} {
                    lappend points [format {["%s", %.3f, %.3f]} $supply_layer $x $y]
                }
            }
        }
    }
    puts $sources "sources.$name = \[[join $points {, }]\]"
}
close $straps
close $sources

write_db $::env(OUTPUT_DB)
