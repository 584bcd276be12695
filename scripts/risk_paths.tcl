# ============================================================================
# risk_paths.tcl : worst and known-risk paths of a routed level
# ============================================================================

set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set out    $::env(REPORT_DIR)

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)

# The SPEF's own divider is taken while it is read, so that names holding a
# slash (the lane modules kept whole in synthesis) match the layout's.
proc read_parasitics {} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
    sta::set_path_divider $divider
    read_spef $::env(SPEF)
    sta::set_path_divider /
}
read_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode's SDC is read as sign-off reads it: with the tree built, so the
# port budgets count from the mean clock arrival, and with the SPEF read once
# more afterwards, because the arrival query keeps each net's reduced model.
foreach {name value} [list MODE $mode CORNER $corner ROLE [dict get {SS slow FF fast TT typical} $corner]] {
    set ::SIGNOFF_$name $value
    set ::env(SIGNOFF_$name) $value
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics
set_cmd_units -time ps -capacitance fF

report_parasitic_annotation -report_unannotated > $out/annotation.txt
set channel [open $out/annotation.txt]
set annotation [read $channel]
close $channel
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
    error "paths: annotation report not understood"
}

# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------
proc header {channel title} {
    puts $channel "# level $::level mode $::mode corner $::corner report $title"
    puts $channel "# commit $::env(COMMIT)"
    puts $channel "# def $::env(DEF) [clock format [file mtime $::env(DEF)] -format {%Y-%m-%dT%H:%M} -gmt 1]"
    puts $channel "# spef $::env(SPEF) [clock format [file mtime $::env(SPEF)] -format {%Y-%m-%dT%H:%M} -gmt 1]"
    puts $channel "# sdc $::env(SDC)"
    foreach lib $::env(LIBS) {
        if {![string match $::env(PLATFORM_DIR)/* $lib]} {
            puts $channel "# liberty $lib"
        }
    }
    puts $channel "# time ps"
    puts $channel "# unannotated $::unannotated"
}

set fields {slew cap input_pins net fanout}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
foreach {check delay} {setup max hold min} {
    set channel [open $out/worst_$check.rpt w]
    header $channel "worst $check"
    close $channel
    report_checks -path_delay $delay -group_path_count $::env(COUNT) -endpoint_path_count 1 \
        -format full_clock_expanded -fields $fields -digits 4 >> $out/worst_$check.rpt
}

# ----------------------------------------------------------------------------
# Known risks
# ----------------------------------------------------------------------------
# Objects are found by name in the flat layout, whose instance names keep the
# RTL's hierarchy joined by dots.
proc registers {args} {
    set found {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        foreach pattern $args {
            if {[string match $pattern $name]} {
                lappend found $cell
                break
            }
        }
    }
    if {![llength $found]} {
        error "paths: no register matches $args"
    }
    return $found
}

# Data inputs alone, so that no scan hop stands for a functional path.
proc data_pins {cells} {
    set found {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                lappend found $pin
            }
        }
    }
    if {![llength $found]} {
        error "paths: no data pin on [llength $cells] registers"
    }
    return $found
}

proc pins {instances args} {
    set found {}
    foreach cell [get_cells *] {
        if {[get_full_name $cell] ni $instances} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            set name [get_property $pin lib_pin_name]
            foreach pattern $args {
                if {[string match $pattern $name]} {
                    lappend found $pin
                    break
                }
            }
        }
    }
    if {![llength $found]} {
        error "paths: no pin of $instances matches $args"
    }
    return $found
}

proc inputs {args} {
    set found [get_ports $args]
    if {![llength $found]} {
        error "paths: no port matches $args"
    }
    return $found
}

# The array macros, whatever their arrangement
set macros {}
foreach cell [get_cells *] {
    if {[string match fakeregfile_* [get_property $cell ref_name]]} {
        lappend macros [get_full_name $cell]
    }
}
set west {g_bank[0].u_bank g_bank[1].u_bank g_bank[4].u_bank g_bank[5].u_bank}
set east {g_bank[2].u_bank g_bank[3].u_bank g_bank[6].u_bank g_bank[7].u_bank}
set bank_requests {req0_sel req0_late req0_word* req1_sel req1_late req1_word*}

# Each risk: name, description, then the -from, -through and -to objects
# (empty to leave one out).
set risks {}
if {$level eq "svc_bank"} {
    set result [data_pins [registers u_atomic.result_*]]
    set bypass [registers u_atomic.result_value* u_atomic.result_waiters* u_atomic.result_tagword* \
                    u_atomic.result_clear*]

    # atomic with the bypass of the previous op's row
    lappend risks bypass "result register, bypass mux, atomic, result register" \
        $bypass {} $result
    lappend risks atomic "row register, atomic, result register" \
        [registers u_pipe.row_*] {} $result

    # read cycle: address fanout into both halves, then the depth mux
    lappend risks read_address "bank input register to the address of every array macro" \
        [registers u_input.in_*] {} [pins $macros raddr_in* ren_in]
    lappend risks read_data "macro read, depth mux, forwarding mux, row register" \
        {} [pins $macros rdata_out*] [data_pins [registers u_pipe.row_data*]]
    lappend risks read_row "any start to the row register" \
        {} {} [data_pins [registers u_pipe.row_data*]]

    # the bank's share of the crossing
    lappend risks bank_input "request pins to the bank input register" \
        [inputs req0_* req1_*] {} [data_pins [registers u_input.in_*]]

    # array clock gates and the stage gates: the enable into each gate
    set gates {}
    foreach cell [get_cells *] {
        if {[string match ICG* [get_property $cell ref_name]] && ![string match spare_* [get_full_name $cell]]} {
            lappend gates [get_full_name $cell]
        }
    }
    lappend risks gate_enable "any start to the enable of a clock gate" \
        {} {} [pins $gates ENA]
    lappend risks array_write "result register to the write inputs of the six macros" \
        [registers u_atomic.result_* u_sweep.*] {} [pins $macros waddr_in* wdata_in* wen_in]

    # places that form the address from the bank field, changed in 2.1
    lappend risks wake_address "result tag registers to address bits 2 to 0 of the wake entries" \
        [registers u_atomic.result_tag*] {} [data_pins [registers u_wake.g_entry*data*16\[012\]*]]
    lappend risks wt_address "entry tag registers through the head select to address bits 2 to 0 of word" \
        [registers u_wt.g_entry*tag*] {} [data_pins [registers u_wt.word*3\[234\]*]]
} else {
    set ports [registers u_port_in.bus*]
    set mid [registers u_mid_spine.east*]
    set lanes [registers u_mid_row*]

    # request ports to the port register
    lappend risks port_input "request ports to the port register" \
        [inputs req0_valid req0_data* req1_valid req1_data*] {} [data_pins [registers u_port_in.*]]

    # request buses across the spine
    lappend risks bus_west "port register to the western banks' pins" \
        $ports {} [pins $west {*}$bank_requests]
    lappend risks bus_mid "port register to the mid-block register" \
        $ports {} [data_pins $mid]
    lappend risks bus_east "mid-block register to the eastern banks' pins" \
        $mid {} [pins $east {*}$bank_requests]

    # response lanes back to the east region
    lappend risks lane_west "western banks' response pins to the lane register" \
        {} [pins $west rsp_*] [data_pins $lanes]
    lappend risks lane_east "lane register to the east region" \
        $lanes {} [data_pins [registers u_east.*]]

    # places that form the bank field, changed in 2.1
    lappend risks request_hash "request pins through the bank hash to the ready and select registers" \
        [inputs req0_data* req1_data*] {} \
        [data_pins [registers u_port_in.bus?_sel* u_port_in.req?_ready* u_port_in.held* u_port_in.bus1_late*]]
    lappend risks wt_acknowledge "write-through register to the acknowledge register" \
        [registers u_east.u_wt_fifo.out_word*] {} [data_pins [registers u_east.wt_ack_q*]]

    # ready and credit inputs, with 435 and 320 ps left at 1 GHz
    lappend risks ready_inputs "response and write-through ready inputs to their registers" \
        [inputs rsp0_ready rsp1_ready wt_ready] {} {}
    lappend risks wake_credit "wake credit input to its registers" \
        [inputs wake_credit] {} {}
}

foreach {check delay} {setup max hold min} {
    if {$check ni $::env(RISK_CHECKS)} {
        continue
    }
    set file $out/risk_$check.rpt
    set channel [open $file w]
    header $channel "risk $check"
    close $channel
    foreach {name description from through to} $risks {
        set points {}
        foreach {option objects} [list -from $from -through $through -to $to] {
            if {[llength $objects]} {
                lappend points $option $objects
            }
        }
        set channel [open $file a]
        puts $channel "# risk $name: $description"
        close $channel
        report_checks -path_delay $delay {*}$points -group_path_count 1 -endpoint_path_count 1 \
            -format full_clock_expanded -fields $fields -digits 4 >> $file
    }
}

# ----------------------------------------------------------------------------
# Array clock insertion
# ----------------------------------------------------------------------------
# The macro clock pins against the registers that launch the macros' inputs
# and capture their read data, at this session's corner.
proc arrival_of {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp {r [-\d.]+:([-\d.]+)} $text -> late]} {
        error "paths: no clock arrival at [get_full_name $pin]"
    }
    return $late
}

if {$level eq "svc_bank" && $::env(MODE) eq "func"} {
    set channel [open $out/clock_insertion.rpt w]
    header $channel "array clock insertion"
    foreach {name pins} [list \
        "macro rclk" [pins $macros rclk] \
        "macro wclk" [pins $macros wclk] \
        "input register (macro address)" [pins [lmap cell [registers u_input.in_*] { get_full_name $cell }] CLK] \
        "result register (macro write)" [pins [lmap cell [registers u_atomic.result_*] { get_full_name $cell }] CLK] \
        "row register (macro read data)" [pins [lmap cell [registers u_pipe.row_data*] { get_full_name $cell }] CLK]] {
        set values [lmap pin $pins { arrival_of $pin }]
        puts $channel [format "paths: insertion %-32s %4d pins, mean %8.1f ps, %8.1f to %8.1f ps" $name \
            [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    close $channel
    puts [read [set channel [open $out/clock_insertion.rpt]]]
    close $channel
}

# ----------------------------------------------------------------------------
# Paths through the cells of an ECO
# ----------------------------------------------------------------------------
# Every cell that an ECO rewired or added (first word of each line of the
# lists in ECO_LISTS) is timed through its output, with the risks' checks.
if {[info exists ::env(ECO_LISTS)] && $::env(ECO_LISTS) ne ""} {
    set cells {}
    foreach list $::env(ECO_LISTS) {
        set channel [open $list]
        foreach line [split [read $channel] "\n"] {
            set name [lindex $line 0]
            if {$name ne "" && ![string match #* $name]} {
                lappend cells $name
            }
        }
        close $channel
    }
    if {![llength $cells]} {
        error "paths: no cell in $::env(ECO_LISTS)"
    }
    foreach {check delay} {setup max hold min} {
        if {$check ni $::env(RISK_CHECKS)} {
            continue
        }
        set file $out/eco_$check.rpt
        set channel [open $file w]
        header $channel "eco $check"
        foreach name $cells {
            set pin [get_pins -quiet $name/Y]
            if {![llength $pin]} {
                error "paths: no output Y on $name"
            }
            set path [lindex [find_timing_paths -through $pin -path_delay $delay] 0]
            if {$path eq ""} {
                error "paths: no path through $name/Y"
            }
            puts $channel [format "# eco %-22s %s slack %s ps, %s to %s" $name $check \
                               [sta::format_time [$path slack] 1] [get_full_name [get_property $path startpoint]] \
                               [get_full_name [$path pin]]]
        }
        close $channel
        foreach name $cells {
            report_checks -through [get_pins $name/Y] -path_delay $delay -group_path_count 1 \
                -endpoint_path_count 1 -format full_clock_expanded -fields $fields -digits 4 >> $file
        }
    }
}

puts "paths: $level $mode $corner written to $out, $unannotated drivers without parasitics"
