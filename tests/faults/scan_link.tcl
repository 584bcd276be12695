# ============================================================================
# scan_link.tcl : deliberate test bug, one scan link broken in a netlist
# ============================================================================
# tclsh tests/faults/scan_link.tcl cut|bypass NETLIST
# cut ties one flip-flop's scan input low, so its chain no longer returns
# the pattern. bypass connects it to the scan input of its predecessor, so
# its chain is one flip-flop shorter than the flow reports. The netlist is
# rewritten in place and must be a copy.

lassign $argv mode netlist
if {$mode ni {cut bypass} || $netlist eq ""} {
    puts stderr "usage: scan_link.tcl cut|bypass NETLIST"
    exit 2
}

set channel [open $netlist]
set text [read $channel]
close $channel
if {[regexp -all {(?n)^\s*module\s} $text] != 1} {
    puts stderr "scan_link: $netlist does not hold exactly one module"
    exit 1
}

# ----------------------------------------------------------------------------
# Scan flip-flops and their links
# ----------------------------------------------------------------------------
set flops {}
set driver [dict create]
foreach whole [regexp -all -inline -indices {(?n)^\s*SDF\w+\s+(?:\\\S+|\S+)\s*\(} $text] {
    set end [string first ";" $text [lindex $whole 1]]
    set block [string range $text [lindex $whole 0] $end]
    regexp {^\s*SDF\w+\s+(\\\S+|\S+)} $block -> name
    set pins [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $block] {
        dict set pins $pin $net
    }
    if {![dict exists $pins SI]} {
        continue
    }
    lappend flops [list $name [lindex $whole 0] $end [dict get $pins SI]]
    foreach output {Q QN} {
        if {[dict exists $pins $output]} {
            dict set driver [dict get $pins $output] $name
        }
    }
}

# A link is a flip-flop whose scan input its predecessor drives directly.
set links {}
foreach flop $flops {
    lassign $flop name - - scan_in
    if {[dict exists $driver $scan_in] && [dict get $driver $scan_in] ne $name} {
        lappend links $flop
    }
}
if {![llength $links]} {
    puts stderr "scan_link: no direct link between scan flip-flops in $netlist"
    exit 1
}

# ----------------------------------------------------------------------------
# Rewire the middle link
# ----------------------------------------------------------------------------
set links [lsort -index 0 $links]
lassign [lindex $links [expr {[llength $links] / 2}]] name start end scan_in
set predecessor [dict get $driver $scan_in]
if {$mode eq "cut"} {
    set new_in "1'b0"
} else {
    set new_in [lindex [lsearch -inline -index 0 -exact $flops $predecessor] 3]
}

# An escaped name ends at white space.
if {[string index $new_in 0] eq "\\"} {
    append new_in " "
}
set block [string range $text $start $end]
if {![regexp -indices {\.SI\([^()]*\)} $block connection]} {
    puts stderr "scan_link: scan input of $name not found"
    exit 1
}
set block [string replace $block {*}$connection ".SI($new_in)"]
set text [string replace $text $start $end $block]

set channel [open $netlist.fault w]
puts -nonewline $channel $text
close $channel
file rename -force $netlist.fault $netlist
puts "scan_link: $mode: scan input of $name was $scan_in from $predecessor, now $new_in"
