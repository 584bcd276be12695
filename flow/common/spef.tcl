# ============================================================================
# spef.tcl : parasitics of a routed layout for one corner
# ============================================================================
# The kit has one set of extraction rules, so each corner's file comes from
# the same model, written in a session of its own.

read_db $::env(INPUT_DB)

define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF).raw

# ----------------------------------------------------------------------------
# Escaped names
# ----------------------------------------------------------------------------
# The netlist is flat, but the modules kept whole in synthesis left names
# that hold a slash, which is also the file's divider. The name map escapes
# each such slash, as the Verilog netlist does, or a reader takes the name
# for a path through the hierarchy and finds no such net.
set input  [open $::env(OUTPUT_SPEF).raw]
set output [open $::env(OUTPUT_SPEF) w]
set in_map 0
set escaped 0
while {[gets $input line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
        set in_map 1
    } elseif {$in_map && [string match {\*[A-Z]*} $line]} {
        set in_map 0
    } elseif {$in_map && [string first / $line] >= 0} {
        set line [string map [list \\/ \\/ / \\/] $line]
        incr escaped
    }
    puts $output $line
}
close $input
close $output
file delete $::env(OUTPUT_SPEF).raw
puts "spef: $escaped names with a slash escaped"
