# ============================================================================
# read_sdc.tcl : a hand-off SDC read back on the hand-off netlist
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
read_spef $::env(SPEF)

# Only what the SDC itself gives between these two lines is judged.
puts "sdc: begin $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -digits 1 > $::env(REPORT)
puts "sdc: end"

# check_setup goes to the report and is not judged. It counts the reset
# inputs as unconstrained, since they carry a bound from the port and no
# input delay, although the bound times them.
check_setup -verbose >> $::env(REPORT)
puts [format "sdc: %d clocks, worst setup slack %.1f ps, worst hold slack %.1f ps" \
          [llength [all_clocks]] [worst_slack -max] [worst_slack -min]]
