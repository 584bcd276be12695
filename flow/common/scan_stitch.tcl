# ============================================================================
# scan_stitch.tcl : scan chains by location and the scan enable tree
# ============================================================================

# Spare flip-flops stay off the chains until an ECO takes one.
set spare_prefix spare_

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# The clock port that reaches a clock pin, through buffers, inverters and
# clock gates.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Strings of registers
# ----------------------------------------------------------------------------
# A register whose output feeds only the data pin of another, straight or
# through up to two gates that feed nothing else (a buffer, an inverter or
# the synchronous reset's gate), is followed by it in the chain, unless
# another register already is. So the stages of a synchronizer stay next to
# each other and no chain ends on a first stage.
# With skip_scan, scan inputs do not count, so that a chain stitched once
# still shows the register after a register.
proc single_load {net {skip_scan 0}} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return ""
    }
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ($skip_scan && [[$iterm getMTerm] getName] eq "SI")} continue
        set iterm
    }]
    if {[llength $loads] != 1} {
        return ""
    }
    return [lindex $loads 0]
}

proc next_stage {flop {skip_scan 0}} {
    set load [single_load [[$flop findITerm QN] getNet] $skip_scan]
    for {set depth 0} {$load ne "" && $depth < 3} {incr depth} {
        set inst [$load getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            if {[[$load getMTerm] getName] eq "D"} {
                return $inst
            }
            return ""
        }
        set outputs [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $outputs] != 1 || [[$inst getMaster] isBlock]} {
            return ""
        }
        set load [single_load [[lindex $outputs 0] getNet] $skip_scan]
    }
    return ""
}

proc register_strings {flops} {
    set follows {}
    set followed {}
    set members {}
    foreach flop $flops {
        dict set members $flop 1
    }
    # A synchronizer's first stage may drive no flip-flop but its second one
    # in function, so the two stay together even in a chain stitched before.
    foreach flop $flops {
        set next [next_stage $flop [string match *_sync.capture_q* [$flop getName]]]
        if {$next ne "" && $next ne $flop && [dict exists $members $next] &&
            ![dict exists $followed $next]} {
            dict set follows $flop $next
            dict set followed $next 1
        }
    }
    set strings {}
    foreach flop $flops {
        if {[dict exists $followed $flop]} {
            continue
        }
        set string [list $flop]
        while {[dict exists $follows [lindex $string end]]} {
            set next [dict get $follows [lindex $string end]]
            if {$next in $string} {
                break
            }
            lappend string $next
        }
        lappend strings $string
    }
    # A closed loop of single-load registers has no head: take it whole.
    set placed {}
    foreach flop [concat {*}$strings] {
        dict set placed $flop 1
    }
    foreach flop $flops {
        if {![dict exists $placed $flop]} {
            set string [list $flop]
            while {[dict exists $follows [lindex $string end]]} {
                set next [dict get $follows [lindex $string end]]
                if {$next in $string} {
                    break
                }
                lappend string $next
            }
            lappend strings $string
            foreach member $string {
                dict set placed $member 1
            }
        }
    }
    return $strings
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The strings of a domain are cut into vertical slabs of equal length, one a
# chain, and each slab is walked in rows that turn at its edges.
proc chain_order {strings count row_height} {
    set keyed [lmap string $strings {
        lassign [center [lindex $string 0]] x y
        list $x $y $string
    }]
    set keyed [lsort -integer -index 0 $keyed]
    set total 0
    foreach item $keyed {
        incr total [llength [lindex $item 2]]
    }
    set chains {}
    set slab {}
    set length 0
    set done 0
    foreach item $keyed {
        lappend slab $item
        incr length [llength [lindex $item 2]]
        if {$length * ($count - [llength $chains]) >= $total - $done && [llength $chains] < $count - 1} {
            lappend chains $slab
            incr done $length
            set slab {}
            set length 0
        }
    }
    lappend chains $slab

    set ordered {}
    foreach slab $chains {
        set rows {}
        foreach item $slab {
            dict lappend rows [expr {[lindex $item 1] / $row_height}] $item
        }
        set walk {}
        set turn 0
        foreach row [lsort -integer [dict keys $rows]] {
            set items [lsort -integer -index 0 [dict get $rows $row]]
            if {$turn} {
                set items [lreverse $items]
            }
            set turn [expr {!$turn}]
            foreach item $items {
                lappend walk {*}[lindex $item 2]
            }
        }
        lappend ordered $walk
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# The kit's scan flip-flops have only an inverted output, which feeds the next
# scan input, so shifted data is inverted at every stage of a chain.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The scan output port leaves its constant driver, which goes once it drives
# nothing else.
proc drive_port {block name net} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {![llength [$old getBTerms]]} {
            set loads [lmap iterm [$old getITerms] {
                if {[$iterm isOutputSignal]} continue
                set iterm
            }]
            if {![llength $loads]} {
                foreach iterm [$old getITerms] {
                    set inst [$iterm getInst]
                    set free 1
                    foreach other [$inst getITerms] {
                        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $old} {
                            set free 0
                        }
                    }
                    if {$free} {
                        odb::dbInst_destroy $inst
                    }
                }
                odb::dbNet_destroy $old
            }
        }
    }
    $bterm connect $net
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [expr {[$row_height getHeight] * 4}]

    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [string match $::spare_prefix* [$inst getName]]} {
            continue
        }
        dict lappend domains [clock_source [$inst findITerm CLK]] $inst
    }
    set known [dict keys $::scan_chains]
    foreach domain [dict keys $domains] {
        if {$domain ni $known} {
            error "scan stitch: [llength [dict get $domains $domain]] flip-flops clocked from '$domain', which has no chain"
        }
    }

    set report {}
    dict for {domain ports} $::scan_chains {
        if {![dict exists $domains $domain]} {
            error "scan stitch: no flip-flop on clock $domain"
        }
        set flops [dict get $domains $domain]
        set chains [chain_order [register_strings $flops] [llength $ports] $row_height]
        foreach port $ports chain $chains {
            if {[llength $chain] > $::scan_chain_limit} {
                error "scan stitch: chain $port of $domain holds [llength $chain] flip-flops"
            }
            set net [port_net $block "scan_in\[$port\]"]
            foreach flop $chain {
                if {[[$flop findITerm SI] getNet] ne "NULL"} {
                    error "scan stitch: [$flop getName] is on two chains"
                }
                [$flop findITerm SI] connect $net
                set net [output_net $block $flop]
            }
            drive_port $block "scan_out\[$port\]" $net
            lappend report [list $port $domain [llength $chain]]
        }
    }
    foreach line $report {
        puts [format "scan stitch: chain %s on %-8s %5d flip-flops" {*}$line]
    }
}

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
# A link runs from a scan output through the buffers, delay cells and
# inverters that repair puts on links as on other nets, and through a lockup
# latch from its data input to its output.
proc link_output {inst iterm} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        return [$inst findITerm Y]
    }
    if {[string match DLL* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return [$inst findITerm Q]
    }
    return ""
}

# The next register or scan output along a chain from a net. Returns
# {flop INST ITERM} or {port BTERM ITERM}, where ITERM is the load on this net
# that leads there (empty for a port on the net itself).
proc chain_next {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst $iterm]
        }
        set output [link_output $inst $iterm]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            set found [chain_next [$output getNet]]
            if {[llength $found]} {
                return [list {*}[lrange $found 0 1] $iterm]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            return [list port $bterm ""]
        }
    }
    return {}
}

# The registers of one chain in order, with the net at the first scan input.
proc trace_chain {block port} {
    set step [chain_next [[$block findBTerm "scan_in\[$port\]"] getNet]]
    if {[lindex $step 0] ne "flop"} {
        error "scan restitch: chain $port has no register"
    }
    set head [[[lindex $step 1] findITerm SI] getNet]
    set flops {}
    while {[lindex $step 0] eq "flop"} {
        set flop [lindex $step 1]
        if {$flop in $flops} {
            error "scan restitch: chain $port loops at [$flop getName]"
        }
        lappend flops $flop
        set step [chain_next [[$flop findITerm QN] getNet]]
    }
    if {[lindex $step 0] ne "port" || [[lindex $step 1] getName] ne "scan_out\[$port\]"} {
        error "scan restitch: chain $port does not end at scan_out\[$port\]"
    }
    list $flops $head
}

# Buffers, delay cells, inverters and lockup latches left driving nothing are
# taken out, up the chain of drivers.
proc remove_idle_buffers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $loads]} {
            return
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set up [[$driver findITerm A] getNet]
        } elseif {[string match DLL* $master] && [string match scan_lockup_* [$driver getName]]} {
            set up [[$driver findITerm D] getNet]
        } else {
            return
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $up
    }
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# The first clock gate and the first region tap above a clock pin. Registers
# of no gate hang under their tap, or under the root where there are no taps.
proc clock_branch {iterm} {
    set gate ""
    set tap  ""
    set net  [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set name [$driver getName]
        if {$gate eq "" && [string match ICG* [[$driver getMaster] getName]]} {
            set gate $name
        }
        if {[string match clock_tap_* $name]} {
            set tap [string range $name [string length clock_tap_] end]
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    set region ""
    if {[info exists ::scan_tap_regions] && [dict exists $::scan_tap_regions $tap]} {
        set region [dict get $::scan_tap_regions $tap]
    }
    list [expr {$gate eq "" ? $tap : $gate}] $region
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Strings of one leaf from the nearest onwards, each next string the one
# whose head lies nearest the last tail.
proc walk_strings {strings point} {
    set walk {}
    while {[llength $strings]} {
        set best 0
        set best_cost ""
        set index 0
        foreach string $strings {
            set cost [distance $point [center [lindex $string 0]]]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
            incr index
        }
        set string [lindex $strings $best]
        set strings [lreplace $strings $best $best]
        lappend walk $string
        set point [center [lindex $string end]]
    }
    list $walk $point
}

# The strings of a domain in chain order. Regions follow each other in the
# given order, each region is crossed in bins along its longer side, and in a
# bin each next leaf is the nearest one, where leaving the gate of the last
# leaf counts as a detour of scan_gate_detour.
proc leaf_order {strings start} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set bin_width [expr {round($::scan_bin_width * $dbu)}]
    set detour    [expr {round($::scan_gate_detour * $dbu)}]

    set leaves {}
    set members {}
    foreach string $strings {
        set iterm [[lindex $string 0] findITerm CLK]
        set leaf [[$iterm getNet] getName]
        if {![dict exists $leaves $leaf]} {
            lassign [clock_branch $iterm] gate region
            dict set leaves $leaf gate $gate
            dict set leaves $leaf region $region
        }
        dict lappend members $leaf $string
    }
    set regions {}
    dict for {leaf group} $members {
        set xs [lmap string $group {lindex [center [lindex $string 0]] 0}]
        set ys [lmap string $group {lindex [center [lindex $string 0]] 1}]
        dict set leaves $leaf point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        dict lappend regions [dict get $leaves $leaf region] $leaf
    }
    set order [concat [expr {[info exists ::scan_region_order] ? $::scan_region_order : {}}] \
                   [lsort [dict keys $regions]]]

    set point $start
    set walk {}
    set gate ""
    set visited {}
    foreach region $order {
        if {![dict exists $regions $region] || [dict exists $visited $region]} {
            continue
        }
        dict set visited $region 1
        set names [dict get $regions $region]
        set xs [lmap leaf $names {lindex [dict get $leaves $leaf point] 0}]
        set ys [lmap leaf $names {lindex [dict get $leaves $leaf point] 1}]
        set x0 [tcl::mathfunc::min {*}$xs]
        set y0 [tcl::mathfunc::min {*}$ys]
        set x1 [tcl::mathfunc::max {*}$xs]
        set y1 [tcl::mathfunc::max {*}$ys]
        set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
        set low  [expr {$axis ? $y0 : $x0}]
        set bins {}
        foreach leaf $names {
            dict lappend bins [expr {([lindex [dict get $leaves $leaf point] $axis] - $low) / $bin_width}] $leaf
        }
        # from the end nearer the last point
        set low_end  [expr {$axis ? [list [lindex $point 0] $y0] : [list $x0 [lindex $point 1]]}]
        set high_end [expr {$axis ? [list [lindex $point 0] $y1] : [list $x1 [lindex $point 1]]}]
        set keys [lsort -integer [dict keys $bins]]
        if {[distance $point $high_end] < [distance $point $low_end]} {
            set keys [lreverse $keys]
        }
        foreach key $keys {
            set open [dict get $bins $key]
            while {[llength $open]} {
                set best 0
                set best_cost ""
                set index 0
                foreach leaf $open {
                    set cost [distance $point [dict get $leaves $leaf point]]
                    if {[dict get $leaves $leaf gate] ne $gate} {
                        incr cost $detour
                    }
                    if {$best_cost eq "" || $cost < $best_cost} {
                        set best $index
                        set best_cost $cost
                    }
                    incr index
                }
                set leaf [lindex $open $best]
                set open [lreplace $open $best $best]
                set gate [dict get $leaves $leaf gate]
                lassign [walk_strings [dict get $members $leaf] $point] group point
                lappend walk {*}$group
            }
        }
    }
    list $walk [dict size $leaves] [dict size $visited]
}

# ----------------------------------------------------------------------------
# Order by clock leaf
# ----------------------------------------------------------------------------
# Once the clock tree stands, each domain's chains are stitched again so that
# the registers of one leaf buffer follow each other, and the leaves of one
# clock gate where they lie together. A shift from one register to the next
# then mostly shares its whole clock path and needs no hold padding. Chains
# keep their lengths and last registers (a falling-edge one among them), and
# strings of registers stay whole.
proc restitch_by_clock_leaf {} {
    set block [ord::get_db_block]
    set report {}
    dict for {domain ports} $::scan_chains {
        set heads {}
        set lengths {}
        set lasts {}
        set flops {}
        foreach port $ports {
            lassign [trace_chain $block $port] chain head
            lappend heads $head
            lappend lengths [llength $chain]
            lappend lasts [lindex $chain end]
            lappend flops {*}$chain
        }

        set port_box [[$block findBTerm "scan_in\[[lindex $ports 0]\]"] getBBox]
        set start [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
                        [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
        lassign [leaf_order [register_strings $flops] $start] walk leaf_count region_count

        # Each chain keeps its last register, with the string that leads to
        # it, so that the path to the scan output, which repair may share
        # with the register's function, stays as it is.
        set endings {}
        foreach last $lasts {
            set ending {}
            set index 0
            foreach string $walk {
                set at [lsearch -exact $string $last]
                if {$at >= 0} {
                    set ending [lrange $string 0 $at]
                    set rest [lrange $string [expr {$at + 1}] end]
                    set walk [lreplace $walk $index $index]
                    if {[llength $rest]} {
                        lappend walk $rest
                    }
                    break
                }
                incr index
            }
            lappend endings $ending
        }

        # The walk is cut to the chains' old lengths. A string that would
        # cross a cut waits for the next chain while shorter ones fill up.
        set chains {}
        foreach length $lengths ending $endings {
            set chain {}
            set index 0
            set room [expr {$length - [llength $ending]}]
            while {[llength $chain] < $room} {
                if {$index >= [llength $walk]} {
                    error "scan restitch: no string fits the last [expr {$room - [llength $chain]}] places of a $domain chain"
                }
                set string [lindex $walk $index]
                if {[llength $chain] + [llength $string] <= $room} {
                    lappend chain {*}$string
                    set walk [lreplace $walk $index $index]
                } else {
                    incr index
                }
            }
            lappend chains [concat $chain $ending]
        }
        if {[llength $walk]} {
            error "scan restitch: [llength $walk] strings of $domain left over"
        }
        foreach chain $chains {
            foreach flop [lrange $chain 0 end-1] {
                if {[string match SDFL* [[$flop getMaster] getName]]} {
                    error "scan restitch: falling-edge register [$flop getName] is not last in its chain"
                }
            }
        }

        # rewire
        set old_nets {}
        foreach flop $flops {
            set iterm [$flop findITerm SI]
            lappend old_nets [[$iterm getNet] getName]
            $iterm disconnect
        }
        foreach port $ports chain $chains head $heads {
            set net $head
            foreach flop $chain {
                [$flop findITerm SI] connect $net
                set net [output_net $block $flop]
            }
            set leaves {}
            foreach flop $chain {
                dict set leaves [[[$flop findITerm CLK] getNet] getName] 1
            }
            lappend report [list $port $domain [llength $chain] [dict size $leaves]]
        }
        foreach name [lsort -unique $old_nets] {
            set old [$block findNet $name]
            if {$old ne "NULL"} {
                remove_idle_buffers $old
            }
        }
        puts [format "scan restitch: %s, %d registers under %d clock leaves in %d regions" \
                  $domain [llength $flops] $leaf_count $region_count]
    }
    foreach line $report {
        puts [format "scan restitch: chain %s on %-8s %5d flip-flops over %3d clock leaves" {*}$line]
    }
}

# ----------------------------------------------------------------------------
# Lockup latches
# ----------------------------------------------------------------------------
# Where a link's capturing register is clocked later than its launching one by
# more than scan_lockup_skew at the fast corner, a latch that is open while
# the clock is low joins them. It is clocked from the launching register's
# own leaf net and holds the bit until the falling edge, half a cycle after
# both registers have captured, so the link needs no hold padding and the
# chain no extra cycle.
proc leaf_arrival {flop scene} {
    set pin [sta::find_pin "[$flop getName]/CLK"]
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {r [-\d.]+:([-\d.]+)} $text -> late]} {
        error "scan lockup: no clock arrival at [$flop getName]/CLK"
    }
    return $late
}

proc insert_lockup_latches {scene} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::scan_lockup_cell]
    set count  0
    set worst  0.0
    set strings 0
    foreach port [concat {*}[dict values $::scan_chains]] {
        set flops [lindex [trace_chain $block $port] 0]
        set arrival {}
        foreach flop $flops {
            dict set arrival $flop [leaf_arrival $flop $scene]
        }
        set added 0
        foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
            if {![string match SDFH* [[$launch getMaster] getName]] ||
                ![string match SDFH* [[$capture getMaster] getName]]} {
                continue
            }
            set skew [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
            set worst [expr {max($worst, $skew)}]
            if {$skew <= $::scan_lockup_skew} {
                continue
            }

            # A synchronizer's two stages get no latch between them: the latch
            # would be a second load on the first stage, and the data path
            # has the same hold to meet.
            if {[string match *_sync.capture_q* [$launch getName]] && [next_stage $launch 1] eq $capture} {
                incr strings
                continue
            }
            set name "scan_lockup_${port}_$added"
            set latch [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            set scan_in [$capture findITerm SI]
            [$latch findITerm D] connect [$scan_in getNet]
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            $scan_in disconnect
            $scan_in connect $net
            [$latch findITerm Q] connect $net
            lassign [$launch getLocation] x y
            $latch setOrient [$launch getOrient]
            $latch setLocation [expr {$x + [[$launch getMaster] getWidth]}] $y
            $latch setPlacementStatus PLACED
            incr added
        }
        incr count $added
        puts [format "scan lockup: chain %s, %d latches" $port $added]
    }
    puts [format "scan lockup: %d latches above %.1f ps, links up to %.1f ps late at %s, %d synchronizer links left alone" \
              $count $::scan_lockup_skew $worst $scene $strings]
    return $count
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# The enable reaches every scan flip-flop and clock gate. Its loads are cut in
# two across the longer side until each group fits one buffer, and the
# buffers are grouped the same way up to a single root beside the port.
proc split_groups {loads fanout} {
    if {[llength $loads] <= $fanout} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set parts [expr {([llength $sorted] + $fanout - 1) / $fanout}]
    set half [expr {round([llength $sorted] * double($parts / 2) / $parts)}]
    concat [split_groups [lrange $sorted 0 $half-1] $fanout] \
           [split_groups [lrange $sorted $half end] $fanout]
}

# Buffers that placement put on the enable are taken out first, and their
# loads join the net again.
proc enable_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            $iterm disconnect
            if {$out ne "NULL"} {
                foreach load [enable_loads $out] {
                    $load disconnect
                    $load connect $net
                    lappend loads $load
                }
                odb::dbNet_destroy $out
            }
            odb::dbInst_destroy $inst
            continue
        }
        lappend loads $iterm
    }
    return $loads
}

proc buffer_enable_tree {} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::scan_buffer]
    set bterm  [$block findBTerm $::scan_enable_port]
    set net    [$bterm getNet]

    set loads {}
    foreach iterm [enable_loads $net] {
        lassign [center [$iterm getInst]] x y
        lappend loads [list $iterm $x $y]
    }
    set level 0
    set count 0
    while {1} {
        set groups [split_groups $loads $::scan_enable_fanout]
        set next {}
        foreach group $groups {
            set xs [lmap load $group {lindex $load 1}]
            set ys [lmap load $group {lindex $load 2}]
            set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
            set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
            set name "scan_enable_tree_${level}_$count"
            set buffer [odb::dbInst_create $block $master $name]
            set out [odb::dbNet_create $block "${name}_net"]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm Y] connect $out
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $out
            }
            lappend next [list [$buffer findITerm A] $x $y]
            incr count
        }
        incr level
        set loads $next
        if {[llength $groups] == 1} {
            break
        }
    }
    # The root stands beside the port.
    set root [[lindex $loads 0 0] getInst]
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    $root setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$core yMax] - 2 * [[$root getMaster] getHeight]}]
    [lindex $loads 0 0] connect $net
    puts "scan enable: $count buffers in $level levels"
}
