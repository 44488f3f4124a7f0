# ============================================================================
# picture.tcl : PNG of a placed layout
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros, the reserved met3 tracks, no supply wiring.
save_image -resolution 2.4 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE_PNG)
