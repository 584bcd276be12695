# ============================================================================
# svc_macro_derate.tcl : corner derates of the array macros
# ============================================================================
# The array macros have typical views only. Their corner factors come from the
# kit's flip-flops (macro_corners.tcl), and each session takes those of its
# corner: sign-off names it, and so do the views and the flat timing.
source [file join [file dirname [info script]] macro_corners.tcl]

if {[info exists ::SIGNOFF_CORNER]} {
    set macro_corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(CORNER)]} {
    set macro_corner $::env(CORNER)
} else {
    set macro_corner layout
}

# The layout's sessions time SS and FF under one SDC. They take the slow
# delay and setup bounds and the fast early delay. The hold check stays at
# FF's, because SS's doubled hold time would buffer every macro input at FF,
# while sign-off judges it at SS with SS's own factor.
if {$macro_corner eq "layout"} {
    set macro_late  $macro_factor(SS,delay,late)
    set macro_early $macro_factor(FF,delay,early)
    set macro_setup $macro_factor(SS,setup)
    set macro_hold  $macro_factor(FF,hold)
} elseif {[info exists macro_factor($macro_corner,hold)]} {
    set macro_late  $macro_factor($macro_corner,delay,late)
    set macro_early $macro_factor($macro_corner,delay,early)
    set macro_setup $macro_factor($macro_corner,setup)
    set macro_hold  $macro_factor($macro_corner,hold)
} else {
    error "svc_macro_derate: no macro factors for corner $macro_corner"
}

set macro_cells [get_lib_cells */fakeregfile_*]

# clock-to-output, slow side
set_timing_derate -late  $macro_late  -cell_delay $macro_cells
# clock-to-output, fast side
set_timing_derate -early $macro_early -cell_delay $macro_cells
# setup time of the macro inputs
set_timing_derate -late  $macro_setup -cell_check $macro_cells
# hold time of the macro inputs, raised as early check derates raise it
set_timing_derate -early $macro_hold  -cell_check $macro_cells
