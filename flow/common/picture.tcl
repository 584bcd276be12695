# ============================================================================
# picture.tcl : PNG picture of a placed layout
# ============================================================================

source flow/common/kit.tcl
source flow/common/scan_stitch.tcl
read_def $::env(DEF)

# Cells and macros under the top supply straps, without the rails. Spare
# cells stand out in a highlight colour, which needs the viewer's own
# session, so the picture is taken inside it.
gui::show {
    select -type Inst -name $::spare_prefix* -highlight 4
    save_image -resolution 0.1 \
        -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
        -display_option {Layers/M5 false} \
        $::env(PICTURE)
} false
