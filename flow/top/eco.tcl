# ============================================================================
# eco.tcl : wider bank hash on the routed top
# ============================================================================
# Address bits 27 to 25 join the bank field of both request ports and of the
# write-through acknowledge, one XOR a bit. The acknowledge takes spare gates.
# The request hash takes new XOR2 cells beside its leaf gates, so the top is
# an all-layer change; no cell of the routed top moves or changes.

set results $::env(TOP_RESULTS)
set eco_dir $::env(ECO_DIR)

source flow/common/kit.tcl
source flow/common/report.tcl
source $::env(SETTINGS)
source flow/common/scan_stitch.tcl
source flow/common/spares.tcl
source flow/common/spare_xor.tcl
read_db $::env(INPUT_DB)
set_dont_use $::env(DONT_USE)

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
    source $::env(PNR_HOOK)
}

set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# Request address bit k is data bit 24 + k; write-through address bit k is
# word bit 32 + k.
set request_lsb 24
set wt_lsb      32

global_route -start_incremental
set joins {}

# ----------------------------------------------------------------------------
# Request hash of both ports
# ----------------------------------------------------------------------------
# Each bank bit is the parity of request bits b, 19 + b and 22 + b, all
# buffered pin nets. Bit 25 + b joins at the leaf of the three with the most
# slack. A leaf's loads are those whose cones end anywhere but the port's
# word register, which is all that the pins feed besides the hash.
#
# The hash is the top's worst path. Made from the spares of the two groups
# nearest the pins, it passed sign-off at +49.7 ps but missed flat timing by
# 3.1 ps, so each XOR here is a new XOR2 placed beside its leaf gate.
proc not_word {port end} {
    expr {![string match "*bus${port}_word*" $end] && ![string match port:* $end]}
}

set block    [ord::get_db_block]
set xor_cell [[ord::get_db] findMaster XOR2x2_ASAP7_75t_R]
set added    {}
foreach port {0 1} {
    for {set bit 0} {$bit < 3} {incr bit} {
        set best ""
        foreach address [list $bit [expr {19 + $bit}] [expr {22 + $bit}]] {
            set net  [eco_port_net req${port}_data\[[expr {$request_lsb + $address}]\]]
            set pins [eco_leaf_pins $net [list not_word $port]]
            if {![llength $pins]} {
                error "eco: request $port bit $address reaches no hash gate"
            }
            set slack [eco_slack $pins]
            puts [format "eco: request %d a\[%d\] %-10s %d loads, slack %.1f ps" $port $address [$net getName] \
                      [llength $pins] $slack]
            if {$best eq "" || $slack > [lindex $best 0]} {
                set best [list $slack $address $pins]
            }
        }
        lassign $best slack address pins
        set leaf [[lindex $pins 0] getNet]
        set term [eco_port_net req${port}_data\[[expr {$request_lsb + 25 + $bit}]\]]

        # The XOR stands on its leaf gate's place and region until
        # legalization, which moves it alone.
        set name   eco_hash${port}_$bit
        set xor    [odb::dbInst_create $block $xor_cell $name]
        set output [odb::dbNet_create $block ${name}_y]
        $output setSigType SIGNAL
        [$xor findITerm A] connect $leaf
        [$xor findITerm B] connect $term
        [$xor findITerm Y] connect $output
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $output
        }
        foreach net [list $leaf $term $output] {
            eco_touch $net
        }
        set gate [[lindex $pins 0] getInst]
        lassign [$gate getLocation] x y
        $xor setLocation $x $y
        $xor setPlacementStatus PLACED
        set region [spare_region $block $x $y]
        if {$region ne "NULL"} {
            [lindex [$region getGroups] 0] addInst $xor
        }
        lappend added $xor
        lappend joins [format "%-26s %-10s leaf %-22s term %-22s loads %-2d %s" \
                           "request $port bank\[$bit\] a\[$address\]" new_xor2 [$leaf getName] [$term getName] \
                           [llength $pins] $name]
    }
}

# ----------------------------------------------------------------------------
# Write-through acknowledge
# ----------------------------------------------------------------------------
# The write-through register holds each bit in a flip-flop with only QN, so
# the new term comes inverted and takes an XNOR.
proc acknowledge {end} {
    string match "*wt_ack_q*" $end
}

for {set bit 0} {$bit < 3} {incr bit} {
    set leaf_register [eco_register "*u_wt_fifo.out_word\\\[[expr {$wt_lsb + 22 + $bit}]\\\]*"]
    set term_register [eco_register "*u_wt_fifo.out_word\\\[[expr {$wt_lsb + 25 + $bit}]\\\]*"]
    set pins [eco_leaf_pins [eco_net $leaf_register QN] acknowledge]
    if {![llength $pins]} {
        error "eco: [$leaf_register getName] reaches no acknowledge register"
    }
    lappend joins [eco_join "acknowledge bank\[$bit\] a\[[expr {22 + $bit}]\]" $pins \
                       [eco_net $term_register QN] 1]
}

set report [open $eco_dir/eco_joins.rpt w]
puts $report [join $joins \n]
close $report
puts [join $joins \n]

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Every cell of the routed top is locked while the new ones are legalized, so
# only they move; fill is then placed again around them.
remove_fillers
set start_status [dict create]
foreach inst [$block getInsts] {
    if {$inst in $added} {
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

set report [open $eco_dir/eco_cells.rpt w]
set dbu [$block getDbUnitsPerMicron]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $report [format "%-14s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
                      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
eco_close $eco_dir/eco_spares.rpt
set_thread_count $::env(ROUTE_THREADS)
eco_route M2 M7 $eco_dir
set_thread_count $::env(THREADS)
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------
file mkdir [file dirname $::env(OUTPUT_DEF)]
write_db      $::env(OUTPUT_DB)
write_def     $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_stage $eco_dir/eco_route.rpt
