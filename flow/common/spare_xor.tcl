# ============================================================================
# spare_xor.tcl : XOR functions wired from spare gates
# ============================================================================
# Shared by the metal-only changes of both levels. Nothing here adds, removes,
# resizes or moves a cell: spare gates change their connections only, and
# every net that gains or loses a pin is listed for routing.

set eco_nets  {}
set eco_used  {}
set eco_ties  {}

proc eco_touch {net} {
    if {[lsearch -exact $::eco_nets $net] < 0} {
        lappend ::eco_nets $net
    }
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc eco_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "eco: [$inst getName] drives no net"
}

# The net of an input port after its input buffer.
proc eco_port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    set sinks [[$bterm getNet] getITerms]
    if {[llength $sinks] != 1} {
        error "eco: port $port has [llength $sinks] loads, expected its input buffer"
    }
    return [eco_output [[lindex $sinks 0] getInst]]
}

# Flip-flops, latches and clock gates; the LEF marks none of them.
proc eco_is_register {master} {
    regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]
}

# A name as the netlist reads it: the database keeps the escapes of its
# brackets.
proc eco_plain {name} {
    string map {\\ {}} $name
}

# The one register whose name matches a pattern.
proc eco_register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[eco_is_register [$inst getMaster]] && [string match $pattern [eco_plain [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

# Ends of the logic cone behind one input pin: each register or macro input
# reached (as INSTANCE/PIN) and each output port (as port:NAME).
proc eco_cone_ends {iterm} {
    set ends    {}
    set visited {}
    set pending [list $iterm]
    while {[llength $pending]} {
        set pending [lassign $pending sink]
        set inst   [$sink getInst]
        set master [$inst getMaster]
        if {[eco_is_register $master] || [$master isBlock]} {
            lappend ends [eco_plain [$inst getName]]/[[$sink getMTerm] getName]
            continue
        }
        if {[dict exists $visited $inst]} {
            continue
        }
        dict set visited $inst 1
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach bterm [[$output getNet] getBTerms] {
                lappend ends port:[$bterm getName]
            }
            foreach next [[$output getNet] getITerms] {
                if {[$next isInputSignal]} {
                    lappend pending $next
                }
            }
        }
    }
    return [lsort -unique $ends]
}

# Loads of a net whose cones end only where 'target' (a command prefix that
# takes an end) holds. Behind a buffer or inverter that feeds both kinds of
# end the search goes on at its output. Any other load whose cone reaches both
# kinds stops the change, since moving it would alter logic outside the bank
# field.
proc eco_leaf_pins {net target} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set ends  [eco_cone_ends $iterm]
        set other [lmap end $ends { if {[{*}$target $end]} continue; set end }]
        set hits  [expr {[llength $ends] - [llength $other]}]
        if {$hits == 0} {
            continue
        }
        if {![llength $other]} {
            lappend pins $iterm
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} {
            lappend pins {*}[eco_leaf_pins [eco_output $inst] $target]
            continue
        }
        error "eco: [eco_pin_name $iterm] on [$net getName] feeds both the bank field and [lindex $other 0]"
    }
    return $pins
}

proc eco_pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Worst setup slack over pins, in ps.
proc eco_slack {pins} {
    set worst 1e9
    foreach iterm $pins {
        set slack [get_property [get_pins [eco_pin_name $iterm]] slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
# Groups by the distance of their gates' centre from a point (DBU), nearest
# first, as {group distance_um}.
proc eco_groups_near {x y} {
    set block  [ord::get_db_block]
    set boxes  {}
    foreach inst [$block getInsts] {
        if {![regexp "^$::spare_prefix\(\\d+\)_" [$inst getName] -> group] || [eco_is_register [$inst getMaster]]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend boxes $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    set dbu [$block getDbUnitsPerMicron]
    set groups {}
    dict for {group values} $boxes {
        set x0 [tcl::mathfunc::min {*}[lmap {a b c d} $values { set a }]]
        set y0 [tcl::mathfunc::min {*}[lmap {a b c d} $values { set b }]]
        set x1 [tcl::mathfunc::max {*}[lmap {a b c d} $values { set c }]]
        set y1 [tcl::mathfunc::max {*}[lmap {a b c d} $values { set d }]]
        set distance [expr {hypot(($x0 + $x1) / 2.0 - $x, ($y0 + $y1) / 2.0 - $y) / $dbu}]
        lappend groups [list $group $distance]
    }
    return [lsort -real -index 1 $groups]
}

# Centre of a list of instances, in DBU.
proc eco_centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc eco_spare {group kind index} {
    set inst [[ord::get_db_block] findInst $::spare_prefix${group}_${kind}_$index]
    if {$inst eq "NULL" || [lsearch -exact $::eco_used $inst] >= 0} {
        return ""
    }
    return $inst
}

# The forms of an XOR a group can still give, fastest first. An inverted XOR
# (XNOR) serves where the new term comes from a register's QN.
#   xor2       XOR2
#   aoi22      AOI22 of a, b, ~a, ~b with two INV (the XNOR swaps b and ~b)
#   and2_nor2  NOR2 of AND2(a,b) and NOR2(a,b)
#   ao21_nor2  AO21 of a, b and NOR2(a,b), an XNOR
#   xor2_inv   XOR2 of a and INV(b), an XNOR
proc eco_forms {group invert} {
    set forms {}
    set inverters [llength [lmap index {0 1} { if {[eco_spare $group inv $index] eq ""} continue; set index }]]
    set nors      [llength [lmap index {0 1} { if {[eco_spare $group nor2 $index] eq ""} continue; set index }]]
    set xor       [expr {[eco_spare $group xor2 0] ne ""}]
    if {!$invert && $xor} {
        lappend forms xor2
    }
    if {$invert && [eco_spare $group ao21 0] ne "" && $nors >= 1} {
        lappend forms ao21_nor2
    }
    if {$invert && $xor && $inverters >= 1} {
        lappend forms xor2_inv
    }
    if {[eco_spare $group aoi22 0] ne "" && $inverters == 2} {
        lappend forms aoi22
    }
    if {!$invert && [llength [lmap index {0 1} { if {[eco_spare $group and2 $index] eq ""} continue; set index }]] && $nors == 2} {
        lappend forms and2_nor2
    }
    return $forms
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------
# A spare leaves its tie net for the nets given as pin and net pairs. Its
# dont-touch mark and its group's tie net's are cleared; the tie net's is set
# again by eco_close.
proc eco_wire {inst connections} {
    $inst setDoNotTouch 0
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {[lsearch -exact $::eco_ties $old] < 0} {
                lappend ::eco_ties $old
            }
            $old setDoNotTouch 0
            eco_touch $old
            $iterm disconnect
        }
        $iterm connect $net
        eco_touch $net
    }
    set output [eco_output $inst]
    $output setDoNotTouch 0
    eco_touch $output
    lappend ::eco_used $inst
    return $output
}

# take: group kind -> the first free spare of that kind
proc eco_take {group kind} {
    foreach index {0 1} {
        set inst [eco_spare $group $kind $index]
        if {$inst ne ""} {
            return $inst
        }
    }
    error "eco: group $group has no free $kind"
}

# The XOR (or XNOR) of nets a and b in one form, returning its output net.
proc eco_xor {group form a b} {
    switch $form {
        xor2 {
            return [eco_wire [eco_take $group xor2] [list A $a B $b]]
        }
        xor2_inv {
            set not_b [eco_wire [eco_take $group inv] [list A $b]]
            return [eco_wire [eco_take $group xor2] [list A $a B $not_b]]
        }
        aoi22 {
            set not_a [eco_wire [eco_take $group inv] [list A $a]]
            set not_b [eco_wire [eco_take $group inv] [list A $b]]
            return [eco_wire [eco_take $group aoi22] [list A1 $a A2 $b B1 $not_a B2 $not_b]]
        }
        aoi22_xnor {
            set not_a [eco_wire [eco_take $group inv] [list A $a]]
            set not_b [eco_wire [eco_take $group inv] [list A $b]]
            return [eco_wire [eco_take $group aoi22] [list A1 $a A2 $not_b B1 $not_a B2 $b]]
        }
        and2_nor2 {
            set both   [eco_wire [eco_take $group and2] [list A $a B $b]]
            set none   [eco_wire [eco_take $group nor2] [list A $a B $b]]
            return [eco_wire [eco_take $group nor2] [list A $both B $none]]
        }
        ao21_nor2 {
            set none [eco_wire [eco_take $group nor2] [list A $a B $b]]
            return [eco_wire [eco_take $group ao21] [list A1 $a A2 $b B $none]]
        }
    }
    error "eco: no XOR form $form"
}

# One place of the change: the loads 'pins' of a leaf net move to the XOR of
# that net and the new term, made in the nearest group that still has a form.
# invert asks for an XNOR. Returns a line for the report.
proc eco_join {label pins term invert} {
    set leaf [[lindex $pins 0] getNet]
    foreach iterm $pins {
        if {[$iterm getNet] ne $leaf} {
            error "eco: the loads of $label lie on more than one net"
        }
    }
    lassign [eco_centre [lmap iterm $pins { $iterm getInst }]] x y
    foreach entry [eco_groups_near $x $y] {
        lassign $entry group distance
        set forms [eco_forms $group $invert]
        if {[llength $forms]} {
            break
        }
    }
    if {![llength $forms]} {
        error "eco: no spare group has an XOR left for $label"
    }
    set form [lindex $forms 0]
    if {$form eq "aoi22" && $invert} {
        set form aoi22_xnor
    }
    set first [llength $::eco_used]
    set output [eco_xor $group $form $leaf $term]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $output
    }
    eco_touch $leaf
    set cells [lmap inst [lrange $::eco_used $first end] { $inst getName }]
    return [format "%-26s %-10s group %-3s %6.1f um  leaf %-22s term %-22s loads %-2d %s" $label $form $group \
                $distance [$leaf getName] [$term getName] [llength $pins] [join $cells ,]]
}

# ----------------------------------------------------------------------------
# Closing
# ----------------------------------------------------------------------------
# The tie nets are dont-touch again, and the used spares are listed with
# their places.
proc eco_close {spares_file} {
    foreach net $::eco_ties {
        $net setDoNotTouch 1
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set out [open $spares_file w]
    puts $out "# instance master x_um y_um output_net"
    foreach inst $::eco_used {
        set box [$inst getBBox]
        puts $out [format "%-26s %-22s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
                       [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [[eco_output $inst] getName]]
    }
    close $out
}

# Wires of every touched net are removed and routed again with the router's
# incremental mode; all other wires stay.
proc eco_route {bottom top report_dir} {
    foreach net $::eco_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $::eco_used] spares used, [llength $::eco_nets] nets to route"
    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $report_dir/eco_route_drc.rpt -verbose 1
    check_antennas -report_file $report_dir/eco_antenna.rpt
}
