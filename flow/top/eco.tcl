# ============================================================================
# eco.tcl : wider bank hash in metal on the routed top
# ============================================================================
# Address bits 27 to 25 join the bank field of both request ports and of the
# write-through acknowledge. Each place takes one XOR a bit, made from spare
# gates; no cell is added, removed, resized or moved.

set results $::env(TOP_RESULTS)
set eco_dir $::env(ECO_DIR)

source flow/common/kit.tcl
source flow/common/report.tcl
source $::env(SETTINGS)
source flow/common/scan_stitch.tcl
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
proc not_word {port end} {
    expr {![string match "*bus${port}_word*" $end] && ![string match port:* $end]}
}

foreach port {0 1} {
    set places {}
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
        lappend places [list {*}$best $bit]
    }

    # The XOR2 of the nearest group goes to the bit with the least slack.
    foreach place [lsort -real -index 0 $places] {
        lassign $place slack address pins bit
        set term [eco_port_net req${port}_data\[[expr {$request_lsb + 25 + $bit}]\]]
        lappend joins [eco_join "request $port bank\[$bit\] a\[$address\]" $pins $term 0]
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
# Routing of the changed nets
# ----------------------------------------------------------------------------
eco_close $eco_dir/eco_spares.rpt
set_thread_count $::env(ROUTE_THREADS)
eco_route M2 M7 $eco_dir
set_thread_count $::env(THREADS)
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
