# ============================================================================
# sdc.tcl : one mode's constraints resolved for the routed layout
# ============================================================================
# The hand-off SDC is the committed mode file with its sourced files put in
# line and the port budgets' reference registers written out, so that it
# reads without the sign-off command's SDC procedures and keeps every
# exception's reason. The router's write_sdc is not used, because it drops
# derates on library cells.

# The session is the timer that sign-off runs, on the hand-off netlist and
# SPEF, so that the references are the registers sign-off takes.
source flow/common/kit.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

set ::SIGNOFF_CORNER $::env(CORNER)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Sourced files in line
# ----------------------------------------------------------------------------
proc sdc_lines {path} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    set folder [file dirname $path]
    set result {}
    foreach line $lines {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
            lappend result "# ---- $name in line"
            lappend result {*}[sdc_lines [file join $folder $name]]
            lappend result "# ---- end of $name"
        } elseif {[regexp {^\s*source\s} $line]} {
            lappend result "# $line (procedures resolved below)"
        } else {
            lappend result $line
        }
    }
    return $result
}

# ----------------------------------------------------------------------------
# Port budget references
# ----------------------------------------------------------------------------
# Each clock's reference is the register nearest its tree's mean arrival, as
# the sign-off procedure finds it on this layout.
set text [join [sdc_lines $::env(SDC_FILE)] "\n"]
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set arguments [at_mean_arrival $name]
    set resolved "\[list -clock $name\]"
    if {[llength $arguments] == 4} {
        set pin [get_full_name [lindex $arguments 3]]
        set resolved "\[list -clock $name -reference_pin \[get_pins {$pin}\]\]"
    }
    set text [string map [list "\[at_mean_arrival $name\]" $resolved] $text]
}
if {[regexp -line {^[^#]*(at_mean_arrival|mean_clock_arrival|/opt/signoff).*$} $text line]} {
    error "sdc: a sign-off procedure is left unresolved: $line"
}

set channel [open $::env(OUTPUT_SDC) w]
puts $channel "# [file tail $::env(SDC_FILE)] resolved for $::env(DESIGN) by flow/common/sdc.tcl"
puts $channel $text
close $channel
