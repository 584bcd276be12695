# ============================================================================
# svc_top_flow.sdc : layout constraints of the top, scan enable free
# ============================================================================
# Times in ps, capacitances in fF.

# The functional constraints, with the scan enable left free instead of held at 0, so that the layout
# repairs function and shift paths at once, the hold of every chain link too.
source [file join [file dirname [info script]] svc_top_func.sdc]

# ============================================================================
# Scan enable
# ============================================================================
unset_case_analysis [get_ports scan_en]

set_input_delay {*}$core_edge -max 4000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0    [get_ports scan_en]

# Neither mode times the enable, so the layout times it here, as the banks' does: its budget of 4 ns
# in the 10 ns shift period, over ten core periods. Setup is checked over those periods and hold at the
# launching edge. The links between registers of a chain keep their single-cycle checks, as the
# functional mode times every scan input: over eight periods the repair left a link across the die at
# 1.56 ns (u_reset.east_rst to u_reset.spine_rst), which the functional mode then missed by 160 ps.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold  9  -from [get_ports scan_en]

# The enable also reaches the ring_clk registers, where the crossing bound of one core period would
# stand in for the shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
