# ============================================================================
# read_spef.tcl : a hand-off SPEF read back on the hand-off netlist
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

puts "spef: begin $::env(SPEF)"
read_spef $::env(SPEF)
puts "spef: end"

# Every driver must carry parasitics, or the file does not belong to the
# netlist. A driver whose net reaches no other pin has no wire to extract
# (a full adder's unused carry output), so it is counted apart.
report_parasitic_annotation -report_unannotated > $::env(REPORT)
set channel [open $::env(REPORT)]
set annotation [read $channel]
close $channel
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    error "spef: annotation report not understood"
}
set dangling 0
set missing {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
        incr dangling
    } else {
        lappend missing $name
    }
}
set nets [llength [get_nets -hierarchical *]]
puts "spef: $nets nets, $unannotated unannotated drivers ($dangling without loads), $partial partially unannotated"
if {[llength $missing] || $partial || $dangling != $unannotated} {
    error "spef: $::env(SPEF) leaves drivers of $::env(DESIGN) without parasitics: [lrange $missing 0 9]"
}
