# ============================================================================
# views_ports.tcl : setup and hold slack at every port
# ============================================================================

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}

if {[info exists ::env(VIEWS_MODEL)]} {
    foreach lef $::env(VIEWS_LEFS) {
        read_lef $lef
    }
    read_liberty $::env(VIEWS_MODEL)

    # One instance of the model, each pin tied to a port of its own name.
    set master [[ord::get_db] findMaster edrx]
    set widths {}
    set scalars {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set direction [string tolower [$mterm getIoType]]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            set width [expr {[dict exists $widths $bus] ? max([lindex [dict get $widths $bus] 1], $bit + 1) : $bit + 1}]
            dict set widths $bus [list $direction $width]
        } else {
            dict set scalars $name $direction
        }
    }
    set names [concat [dict keys $scalars] [dict keys $widths]]
    set wrapper [file join [file dirname $::env(VIEWS_OUT)] edrx_wrapper.v]
    set out [open $wrapper w]
    puts $out "module edrx_wrapper ([join $names {, }]);"
    dict for {name direction} $scalars {
        puts $out "  $direction $name;"
    }
    dict for {name entry} $widths {
        puts $out "  [lindex $entry 0] \[[expr {[lindex $entry 1] - 1}]:0\] $name;"
    }
    puts $out "  edrx u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design edrx_wrapper
} else {
    foreach lef $::env(VIEWS_LEFS) {
        read_lef $lef
    }
    read_def $::env(VIEWS_DEF)
    read_spef $::env(VIEWS_SPEF)
}

if {[info exists ::env(VIEWS_TREE)] && $::env(VIEWS_TREE)} {
    set ::clock_tree_built 1
}
if {[info exists ::env(VIEWS_CORNER)]} {
    set ::edrx_corner $::env(VIEWS_CORNER)
}
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set rows {}
foreach port [get_ports *] {
    set row [list [get_full_name $port] [get_property $port direction]]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set slack [get_property $port $property]
        lappend row [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.4f $slack] : "-"}]
    }
    lappend rows $row
}
set out [open $::env(VIEWS_OUT) w]
puts $out [join {port direction setup_rise setup_fall hold_rise hold_fall} \t]
foreach row [lsort -index 0 $rows] {
    puts $out [join $row \t]
}
close $out
