# ============================================================================
# svc_top_shift.sdc : scan-shift-mode constraints of the top
# ============================================================================
# Times in ps, capacitances in fF.

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks' views hold each corner's own arcs: port registers and clock
# tree only, with no array macro on any port path. They take the cells' 5%.

# Every scan flip-flop shifts in this mode.
# Held here and low in the functional mode, the enable is timed in no mode.
# Against clk at its 4 ns budget it would reach the ring_clk registers as a
# crossing, whose bound of one core period cannot hold that budget, so only
# the layout constraints time it.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# The timing views of each corner are written without the driver, whose cell
# would come from the slow library in every corner.
if {![info exists abstract_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
# Flat timing names the top's own reference registers, because the procedure would average in every bank register there.
if {[info exists ::port_reference]} {
    set core_edge [list -clock clk      -reference_pin [get_pins $::port_reference(clk)]]
    set ring_edge [list -clock ring_clk -reference_pin [get_pins $::port_reference(ring_clk)]]
} else {
    set core_edge [at_mean_arrival clk]
    set ring_edge [at_mean_arrival ring_clk]
}

# ============================================================================
# clk: request ports
# ============================================================================
set request_in  [get_ports {req0_valid req0_data[*] req1_valid req1_data[*]}]
set request_out [get_ports {req0_ready req1_ready}]

set_input_delay  {*}$core_edge -max 530 $request_in
set_input_delay  {*}$core_edge -min 0   $request_in
set_output_delay {*}$core_edge -max 470 $request_out
set_output_delay {*}$core_edge -min 0   $request_out

# ============================================================================
# clk: response ports
# ============================================================================
set response_in  [get_ports {rsp0_ready rsp1_ready}]
set response_out [get_ports {rsp0_valid rsp0_data[*] rsp1_valid rsp1_data[*]}]

set_input_delay  {*}$core_edge -max 530 $response_in
set_input_delay  {*}$core_edge -min 0   $response_in
set_output_delay {*}$core_edge -max 470 $response_out
set_output_delay {*}$core_edge -min 0   $response_out

# ============================================================================
# clk: write-through port
# ============================================================================
set write_in  [get_ports wt_ready]
set write_out [get_ports {wt_valid wt_data[*]}]

set_input_delay  {*}$core_edge -max 530 $write_in
set_input_delay  {*}$core_edge -min 0   $write_in
set_output_delay {*}$core_edge -max 470 $write_out
set_output_delay {*}$core_edge -min 0   $write_out

# ============================================================================
# clk: wake port
# ============================================================================
set wake_in  [get_ports wake_credit]
set wake_out [get_ports {wake_valid wake_data[*]}]

set_input_delay  {*}$core_edge -max 645 $wake_in
set_input_delay  {*}$core_edge -min 0   $wake_in
set_output_delay {*}$core_edge -max 645 $wake_out
set_output_delay {*}$core_edge -min 0   $wake_out

# ============================================================================
# ring_clk: register ring ports
# ============================================================================
set ring_in  [get_ports {ring_tms ring_tdi}]
set ring_out [get_ports ring_tdo]

set_input_delay  {*}$ring_edge -max 4000 $ring_in
set_input_delay  {*}$ring_edge -min 0    $ring_in
set_output_delay {*}$ring_edge -max 4000 $ring_out
set_output_delay {*}$ring_edge -min 0    $ring_out

# ============================================================================
# Scan ports
# ============================================================================
# Chains 5b+4 of the banks and the top's chain 45 are clocked by ring_clk, the others by clk.
set core_scan_in  {scan_en}
set core_scan_out {}
set ring_scan_in  {}
set ring_scan_out {}
for {set chain 0} {$chain < 46} {incr chain} {
    if {$chain == 45 || ($chain < 40 && $chain % 5 == 4)} {
        lappend ring_scan_in  scan_in\[$chain\]
        lappend ring_scan_out scan_out\[$chain\]
    } else {
        lappend core_scan_in  scan_in\[$chain\]
        lappend core_scan_out scan_out\[$chain\]
    }
}

set_input_delay  {*}$core_edge -max 4000 [get_ports $core_scan_in]
set_input_delay  {*}$core_edge -min 0    [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0    [get_ports $core_scan_out]
set_input_delay  {*}$ring_edge -max 4000 [get_ports $ring_scan_in]
set_input_delay  {*}$ring_edge -min 0    [get_ports $ring_scan_in]
set_output_delay {*}$ring_edge -max 4000 [get_ports $ring_scan_out]
set_output_delay {*}$ring_edge -min 0    [get_ports $ring_scan_out]

# ============================================================================
# Resets
# ============================================================================
# rst_n is asynchronous and enters a two-stage synchronizer on clk. One core period bounds its wire.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# ring_rst_n is asynchronous and enters a two-stage synchronizer on ring_clk. It has the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizers resolve the release, so neither reset input has a hold requirement.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ============================================================================
# Clock crossings
# ============================================================================
# Settings cross into clk, and counter snapshots into ring_clk, as held data qualified by a toggle
# through a two-flop synchronizer. One core period bounds the held data against its qualifier.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The synchronizers resolve the crossing, so neither direction has a hold requirement.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
