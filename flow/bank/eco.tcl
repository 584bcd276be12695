# ============================================================================
# eco.tcl : ACQUIRE as an all-layer ECO on the routed bank
# ============================================================================

source flow/common/kit.tcl
source flow/common/report.tcl
source $::env(SETTINGS)
source flow/bank/settings_route.tcl
read_db $::env(INPUT_DB)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
# Every object is found by its register's name. A name that is missing stops
# the stage, since the edit would then be incomplete.
set new_cells   {}
set edited_nets {}

proc register {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: register $name not found"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return $net
}

proc touch {net} {
    if {[lsearch -exact $::edited_nets $net] < 0} {
        lappend ::edited_nets $net
    }
}

# Nets take a suffix, since a netlist can't give a net and a cell one name.
proc new_net {name} {
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType SIGNAL
    touch $net
    return $net
}

# add_cell: master, instance name, list of pin and net pairs
proc add_cell {master name connections} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend ::new_cells $inst
    return $inst
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# Register outputs. Every scan flip-flop has only QN.
proc qn {name} {
    pin_net [register $name] QN
}

set pipe   u_pipe
set atomic u_atomic

# ----------------------------------------------------------------------------
# ACQUIRE decode at the row register's inputs
# ----------------------------------------------------------------------------
# read_opcode is 12 when QN reads 0011 from bit 3 down. One decode for each
# group of eight bits keeps the fanout of each gate at eight.
for {set bit 0} {$bit < 4} {incr bit} {
    set read_op_n($bit) [qn "$pipe.read_opcode\[$bit\]\$_DFF_P_"]
}

for {set group 0} {$group < 4} {incr group} {
    set high [new_net eco_read_op_high_$group]
    set acquire($group) [new_net eco_read_acquire_$group]
    set acquire_n($group) [new_net eco_read_acquire_n_$group]
    add_cell NOR2x1_ASAP7_75t_R eco_read_op_high_$group \
        [list A $read_op_n(3) B $read_op_n(2) Y $high]
    add_cell AND3x1_ASAP7_75t_R eco_read_acquire_$group \
        [list A $high B $read_op_n(1) C $read_op_n(0) Y $acquire($group)]
    add_cell NAND3x1_ASAP7_75t_R eco_read_acquire_n_$group \
        [list A $high B $read_op_n(1) C $read_op_n(0) Y $acquire_n($group)]
}

# ----------------------------------------------------------------------------
# Operand forced to all ones, expected value to 0
# ----------------------------------------------------------------------------
for {set bit 0} {$bit < 32} {incr bit} {
    set group [expr {$bit / 8}]

    set operand [register "$pipe.row_operand\[$bit\]\$_DFF_P_"]
    set forced [new_net eco_row_operand_d_$bit]
    add_cell OR2x2_ASAP7_75t_R eco_row_operand_$bit \
        [list A [pin_net $operand D] B $acquire($group) Y $forced]
    move_pin $operand D $forced

    set expected [register "$pipe.row_expected\[$bit\]\$_DFF_P_"]
    set forced [new_net eco_row_expected_d_$bit]
    add_cell AND2x2_ASAP7_75t_R eco_row_expected_$bit \
        [list A [pin_net $expected D] B $acquire_n($group) Y $forced]
    move_pin $expected D $forced
}

# ----------------------------------------------------------------------------
# Expected-value compare on both sources of the old value
# ----------------------------------------------------------------------------
# The routed netlist keeps no single net for the atomic stage's compare, so it
# is built again beside it: against the result register (distance 1) and
# against the row register, selected by row_follows as the bypass selects.
# Both operands are taken from QN, which leaves equality unchanged.
# The trees alternate NOR and NAND gates of two inputs, the fastest form in
# the kit: the compare now lies on the atomic stage's longest path.
# equal_tree: name, list of difference nets, returns the net of their NOR
proc equal_tree {name nets} {
    set level 0
    set gate NOR2x1_ASAP7_75t_R
    while {[llength $nets] > 1} {
        set next {}
        for {set first 0} {$first < [llength $nets]} {incr first 2} {
            set index [expr {$first / 2}]
            set out [new_net ${name}_${level}_$index]
            add_cell $gate ${name}_${level}_$index \
                [list A [lindex $nets $first] B [lindex $nets [expr {$first + 1}]] Y $out]
            lappend next $out
        }
        set nets $next
        set gate [expr {$gate eq "NOR2x1_ASAP7_75t_R" ? "NAND2x1_ASAP7_75t_R" : "NOR2x1_ASAP7_75t_R"}]
        incr level
    }
    if {$level % 2 == 0} {
        error "eco: equal_tree $name ends on a NAND"
    }
    lindex $nets 0
}

set differ_result {}
set differ_row    {}
for {set bit 0} {$bit < 32} {incr bit} {
    set expected_n [qn "$pipe.row_expected\[$bit\]\$_DFF_P_"]
    set result_n   [qn "$atomic.result_value\[$bit\]\$_DFF_P_"]
    set row_n      [qn "$pipe.row_data\[[expr {$bit + 32}]\]\$_DFF_P_"]

    set net [new_net eco_differ_result_$bit]
    add_cell XOR2x1_ASAP7_75t_R eco_differ_result_$bit [list A $expected_n B $result_n Y $net]
    lappend differ_result $net

    set net [new_net eco_differ_row_$bit]
    add_cell XOR2x1_ASAP7_75t_R eco_differ_row_$bit [list A $expected_n B $row_n Y $net]
    lappend differ_row $net
}
set equal_result [equal_tree eco_equal_result $differ_result]
set equal_row    [equal_tree eco_equal_row $differ_row]

# One select for each of the two opcode bits that depend on it.
set follows_n [qn "$pipe.row_follows\$_SDFF_PP0_"]
set follows   [new_net eco_follows]
add_cell INVx1_ASAP7_75t_R eco_follows [list A $follows_n Y $follows]
foreach bit {3 0} {
    set differ($bit) [new_net eco_differ_expected_$bit]
    add_cell AOI22x1_ASAP7_75t_R eco_differ_expected_$bit \
        [list A1 $follows A2 $equal_result B1 $follows_n B2 $equal_row Y $differ($bit)]
}

# ----------------------------------------------------------------------------
# Effective opcode of the atomic stage
# ----------------------------------------------------------------------------
# The 1.0 logic executes ACQUIRE as WAIT_NE (10) when the value equals the
# expected value and as ADD (3) otherwise. Its opcode inputs are moved to
# these nets, which carry QN polarity like the register's. The scan chain
# keeps the register's own QN.
for {set bit 0} {$bit < 4} {incr bit} {
    set row_op_n($bit) [qn "$pipe.row_opcode\[$bit\]\$_DFF_P_"]
    set effective($bit) [new_net eco_opcode_n_$bit]
}

# The inverters that gave result_opcode its D also feed the decode, for bits
# 3 and 0 on the longest path. They are replaced by gates that give the true
# effective bit in one stage, so that the compare does not pass through them.
set removed_cells {}
foreach bit {3 0} {
    set result [register "$atomic.result_opcode\[$bit\]\$_DFF_P_"]
    set driver [[pin_net $result D] getFirstOutput]
    set inverter [$driver getInst]
    if {![string match INV* [[$inverter getMaster] getName]] || [pin_net $inverter A] ne $row_op_n($bit)} {
        error "eco: result_opcode\[$bit\] is not driven by an inverter of the register"
    }
    set true_inverter($bit) $inverter
    set true_net($bit) [pin_net $inverter Y]
}

# Loads move first, so that the new gates read the register itself.
for {set bit 0} {$bit < 4} {incr bit} {
    foreach iterm [$row_op_n($bit) getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        move_pin [$iterm getInst] [[$iterm getMTerm] getName] $effective($bit)
    }
}

set high      [new_net eco_row_op_high]
set row_acq   [new_net eco_row_acquire]
set row_acq_n [new_net eco_row_acquire_n]
set op_0      [new_net eco_row_opcode_0]
add_cell NOR2x1_ASAP7_75t_R  eco_row_op_high   [list A $row_op_n(3) B $row_op_n(2) Y $high]
add_cell AND3x1_ASAP7_75t_R  eco_row_acquire   [list A $high B $row_op_n(1) C $row_op_n(0) Y $row_acq]
add_cell NAND3x1_ASAP7_75t_R eco_row_acquire_n [list A $high B $row_op_n(1) C $row_op_n(0) Y $row_acq_n]
add_cell INVx1_ASAP7_75t_R   eco_row_opcode_0  [list A $row_op_n(0) Y $op_0]

# Bits 3 and 0 follow the compare through one gate each.
add_cell AO21x2_ASAP7_75t_R  eco_opcode_n_3 [list A1 $row_acq A2 $differ(3) B $row_op_n(3) Y $effective(3)]
add_cell OR2x2_ASAP7_75t_R   eco_opcode_n_2 [list A $row_op_n(2) B $row_acq Y $effective(2)]
add_cell AND2x2_ASAP7_75t_R  eco_opcode_n_1 [list A $row_op_n(1) B $row_acq_n Y $effective(1)]
add_cell AOI21x1_ASAP7_75t_R eco_opcode_n_0 [list A1 $row_acq A2 $differ(0) B $op_0 Y $effective(0)]

foreach bit {3 0} {
    set inverter $true_inverter($bit)
    [$inverter findITerm A] disconnect
    [$inverter findITerm Y] disconnect
    lappend removed_cells [$inverter getName]
    odb::dbInst_destroy $inverter
}
add_cell AOI21x1_ASAP7_75t_R eco_opcode_3 [list A1 $row_acq A2 $differ(3) B $row_op_n(3) Y $true_net(3)]
add_cell AO21x2_ASAP7_75t_R  eco_opcode_0 [list A1 $row_acq A2 $differ(0) B $op_0 Y $true_net(0)]

# ----------------------------------------------------------------------------
# Result opcode keeps the request's opcode
# ----------------------------------------------------------------------------
for {set bit 0} {$bit < 4} {incr bit} {
    set result [register "$atomic.result_opcode\[$bit\]\$_DFF_P_"]
    set net [new_net eco_result_opcode_d_$bit]
    add_cell INVx1_ASAP7_75t_R eco_result_opcode_$bit [list A $row_op_n($bit) Y $net]
    move_pin $result D $net
}

puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed ([join $removed_cells]),\
    [llength $edited_nets] nets created or edited"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells that it connects to, in the
# order of creation, so that a gate follows its inputs. The legalizer then
# moves only the new cells: every other cell is locked.
proc place_near {inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE" || [$cell getPlacementStatus] eq "UNPLACED"} {
                continue
            }
            set box [$cell getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        error "eco: [$inst getName] has no placed neighbour"
    }
    $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
    $inst setPlacementStatus PLACED
}

foreach inst $new_cells {
    place_near $inst
}

remove_fillers

# The row_expected registers now drive the compare as well. Each is upsized
# in place where the sites to its right are free, which moves no cell.
# free_width: instance, width in DBU, true if nothing overlaps it once widened
proc free_width {inst width} {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [expr {$x0 + $width}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    foreach other [$::block getInsts] {
        if {$other eq $inst} {
            continue
        }
        set status [$other getPlacementStatus]
        if {$status eq "NONE" || $status eq "UNPLACED"} {
            continue
        }
        set b [$other getBBox]
        if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} {
            return 0
        }
    }
    return 1
}

set resized_cells {}
for {set bit 0} {$bit < 32} {incr bit} {
    set flop [register "$pipe.row_expected\[$bit\]\$_DFF_P_"]
    foreach size {SDFHx4_ASAP7_75t_R SDFHx3_ASAP7_75t_R SDFHx2_ASAP7_75t_R} {
        set master [$db findMaster $size]
        if {[[$flop getMaster] getWidth] >= [$master getWidth]} {
            break
        }
        if {[free_width $flop [$master getWidth]]} {
            $flop swapMaster $master
            lappend resized_cells "[$flop getName] $size"
            break
        }
    }
}
puts "eco: [llength $resized_cells] row_expected registers upsized"

set start_status [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} {
        continue
    }
    dict set start_status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst status} $start_status {
    $inst setPlacementStatus $status
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Wires of every edited net are removed and routed again, the new nets with
# them. The router keeps all other wires.
foreach net $edited_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $edited_nets] nets to route"

global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/eco_congestion.rpt
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $::env(ECO_DIR)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(ECO_DIR)/eco_antenna.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------
file mkdir [file dirname $::env(OUTPUT_DEF)]
write_db  $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)

set report [open $::env(ECO_DIR)/eco_cells.rpt w]
foreach inst $new_cells {
    set box [$inst getBBox]
    puts $report [format "%-32s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
foreach line $resized_cells {
    puts $report "resized $line"
}
foreach name $removed_cells {
    puts $report "removed $name"
}
close $report

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_stage $::env(ECO_DIR)/eco_route.rpt
