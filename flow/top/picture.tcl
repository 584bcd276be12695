# ============================================================================
# picture.tcl : layout and congestion pictures of the top
# ============================================================================

source flow/common/kit.tcl
source flow/common/scan_stitch.tcl
read_def $::env(PICTURE_DEF)

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# Given the router's congestion report, each square of four routing cells that holds an edge over
# its capacity is drawn as a placement blockage. At the width of a picture of the whole die a
# routing cell is about two pixels, too small to show, and the hatched squares stay visible.
if {[info exists ::env(PICTURE_CONGESTION)]} {
    set block   [ord::get_db_block]
    set dbu     [$block getDbUnitsPerMicron]
    set squares {}
    set channel [open $::env(PICTURE_CONGESTION)]
    while {[gets $channel line] >= 0} {
        if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} continue
        set side [expr {round(4 * ($x1 - $x0) * $dbu)}]
        set column [expr {round(($x0 + $x1) / 2 * $dbu) / $side}]
        set row    [expr {round(($y0 + $y1) / 2 * $dbu) / $side}]
        if {[dict exists $squares $column,$row]} continue
        dict set squares $column,$row 1
        odb::dbBlockage_create $block [expr {$column * $side}] [expr {$row * $side}] \
            [expr {($column + 1) * $side}] [expr {($row + 1) * $side}]
    }
    close $channel
    puts "picture: [dict size $squares] squares over capacity"
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Cells, banks and regions; the supply grid would cover them. Spare cells
# stand out in a highlight colour, which needs the viewer's own session, so
# the picture is taken inside it.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]
gui::show {
    select -type Inst -name $::spare_prefix* -highlight 4
    save_image -width $::width \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Instances/Physical/* false} \
        -display_option {Misc/Regions true} \
        $::env(PICTURE_PNG)
} false
