# ============================================================================
# fix_picture.tcl : PNG of the area of a metal fix
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The nets whose pins the fix changed in the first highlight colour and the
# used spares in the second, over the cells; other wiring is left out.
set block [ord::get_db_block]
set channel [open $::env(PICTURE_NETS)]
foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        utl::error FLW 1311 "no net $name"
    }
    gui::highlight_net [$net getName] 0
}
close $channel
foreach name $::env(PICTURE_CELLS) {
    gui::highlight_inst $name 1
}

save_image -resolution 0.2 -area $::env(PICTURE_AREA) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE_PNG)
