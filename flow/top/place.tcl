# ============================================================================
# place.tcl : scan chains, timing-driven placement, repair and legalization
# ============================================================================

set results $::env(TOP_RESULTS)

read_db $results/3_pdn.odb
source [file dirname [info script]]/liberty.tcl
read_sdc $::env(TOP_SDC)

# The tool's own settings, where tools/ gives them.
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
    source $::env(PNR_HOOK)
}

source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/scan_stitch.tcl
source flow/common/spares.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/groups.tcl

set block [ord::get_db_block]
form_groups $block

# Signals route on M2 to M7. The banks block M1 to M6, so over them only M7 is left.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------------
# Region membership of repaired cells
# ----------------------------------------------------------------------------
# Repair gives a new buffer the group of its driver wherever it puts it, and leaves other new cells in
# none. Legalization would then drag the first back into their regions and push the rest out of every
# region. Each cell outside its group's region leaves the group, and each cell of no group joins the
# region in which it stands.
proc settle_regions {block} {
    set left   0
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || ![$inst isPlaced]} continue
        lassign [$inst getLocation] x y
        set region [region_of $block $x $y]
        set group  [$inst getGroup]
        if {$group ne "NULL" && [$group getRegion] ne $region} {
            $group removeInst $inst
            set group NULL
            incr left
        }
        if {$group eq "NULL" && $region ne "NULL"} {
            [lindex [$region getGroups] 0] addInst $inst
            incr joined
        }
    }
    puts "settle_regions: $left cells left their groups, $joined joined the region they stand in"
}

# ============================================================================
# Bank scan chains
# ============================================================================
# Each bank's chains pass through it: the scan output port of the same index as the port that drives
# the bank's scan input takes the bank's scan output pin, unless the netlist joins them already.
set passed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} continue
        set ports [[$iterm getNet] getBTerms]
        if {[llength $ports] != 1 || ![regexp {^scan_in\[(\d+)\]$} [[lindex $ports 0] getName] -> port]} {
            error "scan: [$inst getName]/scan_in\[$chain\] is not driven straight from a scan input port"
        }
        set out [$inst findITerm "scan_out\[$chain\]"]
        set net [$out getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
            $out connect $net
        }
        if {[$block findBTerm "scan_out\[$port\]"] ni [$net getBTerms]} {
            drive_port $block "scan_out\[$port\]" $net
        }
        incr passed
    }
}
puts "scan: $passed bank chains pass through to their output ports"
if {$passed != 40} {
    error "scan: expected 40 bank chains"
}

# ============================================================================
# Lane repeaters
# ============================================================================
# The response, wake and write-through outputs of a bank rise on M7 over the bank to the strip of its
# row. A repeater in the strip, in line with each such pin, keeps that wire straight, so that no lane
# runs along the spine. The repeaters stay in place through global placement, in four staggered rows
# at the strip's bank edge, and repair keeps them.
set repeater    [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set halo        [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set repeaters   0

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set strip [$block findGroup [expr {[$inst getOrient] eq "MX" ? "strip_upper" : "strip_lower"}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]]} continue
        if {![regexp {^(rsp|wake|wt)_} [[$iterm getMTerm] getName]]} continue
        set loads [lmap load [$net getITerms] { if {[$load isOutputSignal]} continue; set load }]
        if {![llength $loads]} continue

        set edge  [lindex [[$strip getRegion] getBoundaries] 0]
        set pin   [$iterm getBBox]
        set x     [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set below [expr {[$edge yMax] <= [[$inst getBBox] yMin]}]
        set row   [expr {$repeaters % 4}]
        set y     [expr {$below ? [$edge yMax] - $halo - ($row + 1) * $row_height
                                : [$edge yMin] + $halo + $row * $row_height}]
        set group [lindex [[region_of $block $x $y] getGroups] 0]

        set buffer [odb::dbInst_create $block $repeater "lane_repeater_$repeaters"]
        set lane   [odb::dbNet_create $block "lane_repeater_${repeaters}_net"]
        foreach load $loads {
            $load disconnect
            $load connect $lane
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $lane
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        $group addInst $buffer
        set_dont_touch [get_cells [$buffer getName]]
        set_dont_touch [get_nets [$net getName]]
        incr repeaters
    }
}
puts "lane repeaters: $repeaters"

# ============================================================================
# Spine mouth
# ============================================================================
# Every signal of the spine turns into the east region where the spine meets it, between the banks of
# the last column. Cells placed there left the global route over capacity on 26 edges of that mouth,
# so a soft blockage keeps the placer's cells out of its first microns on either side.
set dbu [$block getDbUnitsPerMicron]
set east_box [lindex [[$block findRegion east] getBoundaries] 0]
set lower_bank [$block findInst {g_bank[3].u_bank}]
set upper_bank [$block findInst {g_bank[7].u_bank}]
set mouth [odb::dbBlockage_create $block [expr {[$east_box xMin] - 4 * $dbu}] [[$lower_bank getBBox] yMax] \
               [expr {[$east_box xMin] + 6 * $dbu}] [[$upper_bank getBBox] yMin]]
$mouth setSoft
puts "spine mouth: soft blockage [expr {[[$mouth getBBox] xMin] / double($dbu)}] to [expr {[[$mouth getBBox] xMax] / double($dbu)}] um"

# The merged lanes leave each strip's lane region at its east end, where the repair's cells left the
# route over capacity too.
foreach name {lane_lower lane_upper} {
    set box [lindex [[$block findRegion $name] getBoundaries] 0]
    set lane_mouth [odb::dbBlockage_create $block [expr {[$box xMax] - 6 * $dbu}] [$box yMin] \
                        [expr {[$box xMax] + 4 * $dbu}] [$box yMax]]
    $lane_mouth setSoft
    puts "$name mouth: soft blockage [expr {[[$lane_mouth getBBox] xMin] / double($dbu)}] to [expr {[[$lane_mouth getBBox] xMax] / double($dbu)}] um"
}

# ============================================================================
# Global placement
# ============================================================================
global_placement -timing_driven -routability_driven -density 0.60
place_spares

foreach inst [$block getInsts] {
    if {[string match lane_repeater_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# ============================================================================
# Top scan chains
# ============================================================================
# The top's own chains are stitched by location, then the enable gets its buffer tree.
stitch_scan_chains
buffer_enable_tree

# The ring chain holds the falling-edge ring_tdo register among rising-edge ones. Placed last, it
# captures the last rising-edge stage half a cycle later and drives the scan output, so the chain
# needs no lockup latch and keeps its length. Anywhere else it would pass its bit on within the cycle.
proc falling_edge_last {port} {
    set block [ord::get_db_block]
    set step  [chain_next [[$block findBTerm "scan_in\[$port\]"] getNet]]
    set flops {}
    while {[lindex $step 0] eq "flop"} {
        lappend flops [lindex $step 1]
        set step [chain_next [[[lindex $step 1] findITerm QN] getNet]]
    }
    set rising  [lmap flop $flops { if {[string match SDFL* [[$flop getMaster] getName]]} continue; set flop }]
    set falling [lmap flop $flops { if {![string match SDFL* [[$flop getMaster] getName]]} continue; set flop }]
    if {![llength $falling]} {
        return
    }
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach flop [concat $rising $falling] {
        set scan_in [$flop findITerm SI]
        $scan_in disconnect
        $scan_in connect $net
        set net [output_net $block $flop]
    }
    drive_port $block "scan_out\[$port\]" $net
    puts "scan stitch: chain $port ends on [join [lmap flop $falling {$flop getName}] {, }]"
}
falling_edge_last [lindex [dict get $scan_chains ring_clk] 0]

# The enable tree's root stands beside the scan_en pin on the west edge.
set enable_pin  [[$block findBTerm $scan_enable_port] getBBox]
set enable_root [[lindex [[[$block findBTerm $scan_enable_port] getNet] getITerms] 0] getInst]
$enable_root setLocation [expr {[[$block getCoreArea] xMin] + 2 * [[$enable_root getMaster] getWidth]}] \
    [expr {([$enable_pin yMin] + [$enable_pin yMax]) / 2}]

# ============================================================================
# Repair
# ============================================================================
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
settle_regions $block

repair_timing -setup
settle_regions $block

# ============================================================================
# Detailed placement
# ============================================================================
detailed_placement
check_placement -verbose

# Cells added since the grid was built take their supplies, and every supply shape must join the grid.
global_connect
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db  $results/4_place.odb
write_def $results/4_place.def
