# ============================================================================
# slow_outputs.tcl : deliberate test bug, delay cells on output ports
# ============================================================================
# tclsh tests/faults/slow_outputs.tcl NETLIST PORTS CELL
# The buffer that drives each output port matching the glob PORTS becomes
# CELL, as a hold fix on the ports would leave it. Nets and pins stay, so
# the level's parasitics still annotate. The netlist is rewritten in place
# and must be a copy.

lassign $argv netlist ports cell
if {$cell eq ""} {
    puts stderr "usage: slow_outputs.tcl NETLIST PORTS CELL"
    exit 2
}

set channel [open $netlist]
set text [read $channel]
close $channel

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
set outputs {}
foreach {- range name} [regexp -all -inline {(?n)^\s*output\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
    if {![string match $ports $name]} {
        continue
    }
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend outputs "$name\[$bit\]"
        }
    } else {
        lappend outputs $name
    }
}

set swapped 0
set edits {}
foreach {whole master -} [regexp -all -inline -indices {(?n)^\s*(BUF\w+)\s+\S+\s+\(\.A\([^()]*\),\s*\.Y\(([^()]*)\)\);} $text] {
    regexp {\.Y\(([^()]*)\)} [string range $text {*}$whole] -> net
    if {[string trim $net] in $outputs} {
        lappend edits $master
    }
}
foreach master [lreverse $edits] {
    set text [string replace $text {*}$master $cell]
    incr swapped
}
if {!$swapped} {
    puts stderr "slow_outputs: no buffer drives an output port matching $ports in $netlist"
    exit 1
}

set channel [open $netlist.fault w]
puts -nonewline $channel $text
close $channel
file rename -force $netlist.fault $netlist
puts "slow_outputs: $swapped of [llength $outputs] port buffers matching $ports are now $cell"
