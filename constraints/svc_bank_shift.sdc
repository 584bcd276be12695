# ============================================================================
# svc_bank_shift.sdc : scan shift mode of one bank
# ============================================================================

set clk_period 10000

# Scan enable is high in shift mode, so every flip-flop loads its scan input.
# Held here and low in the functional mode, the enable is timed in no mode.
# Against clk at its 4 ns budget it would reach the ring_clk registers as a
# crossing, whose bound of one core period cannot hold that budget, so only
# the layout constraints time it.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] svc_bank.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 3 run on clk and chain 4 on ring_clk, all at the top's scan
# budget of 4 ns.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$core_clock -max 4000 $core_scan_in
set_input_delay  {*}$core_clock -min    0 $core_scan_in
set_output_delay {*}$core_clock -max 4000 $core_scan_out
set_output_delay {*}$core_clock -min    0 $core_scan_out

set_input_delay  {*}$ring_clock -max 4000 [get_ports {scan_in[4]}]
set_input_delay  {*}$ring_clock -min    0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_clock -min    0 [get_ports {scan_out[4]}]
