# ============================================================================
# svc_bank_flow.sdc : layout constraints of one bank, scan enable free
# ============================================================================

set clk_period 1000

# The scan enable is left free, unlike in either mode, so that the layout
# repairs function and shift paths at once, the hold of every chain link too.
source [file join [file dirname [info script]] svc_bank.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 3 run on clk and chain 4 on ring_clk, at their clock's port
# budgets.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$core_clock -max 600 $core_scan_in
set_input_delay  {*}$core_clock -min   0 $core_scan_in
set_output_delay {*}$core_clock -max 600 $core_scan_out
set_output_delay {*}$core_clock -min   0 $core_scan_out

set_input_delay  {*}$ring_clock -max 4000 [get_ports {scan_in[4]}]
set_input_delay  {*}$ring_clock -min    0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_clock -min    0 [get_ports {scan_out[4]}]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Neither mode times the enable, so the layout times it here, as the top's
# does: its budget of 4 ns in the 10 ns shift period, over ten core periods.
# Setup is checked over those periods and hold at the launching edge.
set_input_delay {*}$core_clock -max 4000 [get_ports scan_en]
set_input_delay {*}$core_clock -min    0 [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold   9 -from [get_ports scan_en]

# The enable also reaches the ring_clk registers, where the crossing bound of
# one core period would stand in for the shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
