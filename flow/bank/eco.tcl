# ============================================================================
# eco.tcl : wider bank hash in metal on the routed bank
# ============================================================================
# Address bits 27 to 25 join the rebuilt address of the wake entry and of the
# write-through word. Each place takes one XOR a bit, made from spare gates;
# no cell is added, removed, resized or moved.

set eco_dir $::env(ECO_DIR)

source flow/common/kit.tcl
source flow/common/report.tcl
source $::env(SETTINGS)
source flow/bank/settings_route.tcl
source flow/common/scan_stitch.tcl
source flow/common/spare_xor.tcl
read_db $::env(INPUT_DB)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Address bit k is bit 160 + k of a wake entry and bit 32 + k of the
# write-through word; tag bit k is address bit 11 + k.
set wake_lsb 160
set wt_lsb   32

global_route -start_incremental
set joins {}

# ----------------------------------------------------------------------------
# Wake entry
# ----------------------------------------------------------------------------
# Address bit b of the entry is the parity of the bank number and tag bits
# 8 + b and 11 + b. Tag bit 14 + b joins at the loads of the result_tag
# register of bit 11 + b whose cones end only at that address bit of the
# entries, ahead of their fanout. The register has only QN, so the new term
# comes inverted and takes an XNOR.
proc entry_bit {bit end} {
    string match "*u_wake.g_entry*.data\\\[[expr {$::wake_lsb + $bit}]\\\]*/D" $end
}

for {set bit 0} {$bit < 3} {incr bit} {
    set leaf_register [eco_register "*u_atomic.result_tag\\\[[expr {11 + $bit}]\\\]*"]
    set term_register [eco_register "*u_atomic.result_tag\\\[[expr {14 + $bit}]\\\]*"]
    set pins [eco_leaf_pins [eco_net $leaf_register QN] [list entry_bit $bit]]
    if {![llength $pins]} {
        error "eco: [$leaf_register getName] reaches no wake entry address bit $bit"
    }
    lappend joins [eco_join "wake entry a\[$bit\]" $pins [eco_net $term_register QN] 1]
}

# ----------------------------------------------------------------------------
# Write-through word
# ----------------------------------------------------------------------------
# The D net of each of the word register's address bits 2 to 0 is XORed with
# the D net of bit 25 + b. Both hold their bit ANDed with the grant, so the
# XOR is exact and the output pins stay registered.
for {set bit 0} {$bit < 3} {incr bit} {
    set low_register  [eco_register "*u_wt.word\\\[[expr {$wt_lsb + $bit}]\\\]*"]
    set high_register [eco_register "*u_wt.word\\\[[expr {$wt_lsb + 25 + $bit}]\\\]*"]
    lappend joins [eco_join "write-through a\[$bit\]" [list [$low_register findITerm D]] \
                       [eco_net $high_register D] 0]
}

set report [open $eco_dir/eco_joins.rpt w]
puts $report [join $joins \n]
close $report
puts [join $joins \n]

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
eco_close $eco_dir/eco_spares.rpt
eco_route $min_routing_layer $max_routing_layer $eco_dir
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
