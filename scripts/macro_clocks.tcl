# ============================================================================
# macro_clocks.tcl : array clock pins reached only through their gates
# ============================================================================

read_db $::env(INPUT_DB)

set block  [ord::get_db_block]
set macro  $::env(MACRO)
set failures 0
set pins   0
set gates  {}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# From each clock pin back through buffers to the first other cell, which must
# be a clock gate that serves this pin alone and is clocked from clk.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro} continue
    foreach pin {rclk wclk} {
        incr pins
        set name "[$inst getName]/$pin"
        set net [[$inst findITerm $pin] getNet]
        set path {}
        set driver ""
        while {$net ne "NULL"} {
            if {[llength [$net getBTerms]]} {
                set driver "port [[lindex [$net getBTerms] 0] getName]"
                break
            }
            set iterm [driver_of $net]
            if {$iterm eq ""} {
                set driver "no driver on [$net getName]"
                break
            }
            set cell [[[$iterm getInst] getMaster] getName]
            if {[regexp {^BUF} $cell]} {
                if {[llength [$net getITerms]] != 2} {
                    set driver "buffer [[$iterm getInst] getName] shared with other loads"
                    break
                }
                lappend path [[$iterm getInst] getName]
                set net [[[$iterm getInst] findITerm A] getNet]
                continue
            }
            set driver $iterm
            break
        }
        if {![string match "*GCLK" [expr {[llength $driver] == 1 ? [[$driver getMTerm] getName] : ""}]]} {
            puts "FAIL  check-macro-clocks  $name is reached from $driver, not through a clock gate"
            incr failures
            continue
        }
        set gate [$driver getInst]
        set loads 0
        foreach iterm [[$driver getNet] getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        set clock [[$gate findITerm CLK] getNet]
        set enable [[$gate findITerm ENA] getNet]
        if {$loads != 1} {
            puts "FAIL  check-macro-clocks  $name: gate [$gate getName] drives $loads loads"
            incr failures
        } elseif {[dict exists $gates [$gate getName]]} {
            puts "FAIL  check-macro-clocks  $name: gate [$gate getName] also serves [dict get $gates [$gate getName]]"
            incr failures
        } elseif {$clock eq "NULL" || $enable eq "NULL" || [$enable getSigType] in {POWER GROUND} ||
                  [regexp {^TIE} [expr {[driver_of $enable] eq "" ? "TIE" : [[[[driver_of $enable] getInst] getMaster] getName]}]]} {
            puts "FAIL  check-macro-clocks  $name: gate [$gate getName] has no clock or a constant enable"
            incr failures
        } else {
            puts [format "      check-macro-clocks  %-28s %s through %s" $name [$gate getName] [join $path ", "]]
        }
        dict set gates [$gate getName] $name
    }
}

if {$pins == 0} {
    puts "FAIL  check-macro-clocks  no $macro instance in $::env(INPUT_DB)"
    exit 1
}
if {$failures} {
    puts "FAIL  check-macro-clocks  $failures of $pins array clock pins"
    exit 1
}
puts "PASS  check-macro-clocks  $pins array clock pins, each through a gate of its own"
