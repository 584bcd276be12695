# ============================================================================
# design_setting.tcl : one value from a design's settings file
# ============================================================================

# The settings file is read apart, so that its other values cannot touch the
# stage's own variables.
proc design_setting {name default} {
    set settings [interp create]
    $settings eval [list source $::env(SETTINGS)]
    if {[$settings eval [list info exists $name]]} {
        set default [$settings eval [list set $name]]
    }
    interp delete $settings
    return $default
}
