# ============================================================================
# trunk_repair.tcl : clock trunk pin access after detailed routing
# ============================================================================

# Inside the band a trunk pin under a reserved met3 track reaches the next
# free track on met2. Where the nearer free tracks are taken, that jog grows
# past the 3 um allowed for pin access. The nets on met3 around such a jog
# are routed again together with the trunk, which then takes the nearer
# track. A jog that is left gets up to four more tries, each over a window
# twice as large.

source $::env(PRE_DETAIL_ROUTE_TCL)

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set ::longest_jog [expr {round(3.0 * $dbu)}]
set window_x    [expr {round(6.0 * $dbu)}]
set window_y    [expr {round(4.0 * $dbu)}]

# Wire pieces of a net, vias left out, as {layer x_low y_low x_high y_high}
set ::path_iterator [odb::new_dbWirePathItr]
set ::wire_path     [odb::new_dbWirePath]
set ::path_shape    [odb::new_dbWirePathShape]
proc wire_pieces {net} {
    set pieces {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $pieces
    }
    odb::dbWirePathItr_begin $::path_iterator $wire
    while {[odb::dbWirePathItr_getNextPath $::path_iterator $::wire_path]} {
        while {[odb::dbWirePathItr_getNextShape $::path_iterator $::path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $::path_shape]
            if {[odb::dbShape_isVia $shape]} continue
            lappend pieces [list [[odb::dbShape_getTechLayer $shape] getName] [odb::dbShape_xMin $shape] \
                [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]]
        }
    }
    return $pieces
}

proc long_jogs {net} {
    set jogs {}
    foreach piece [wire_pieces $net] {
        lassign $piece layer x_low y_low x_high y_high
        if {$layer in {met3 met4}} continue
        if {max($x_high - $x_low, $y_high - $y_low) > $::longest_jog} {
            lappend jogs $piece
        }
    }
    return $jogs
}

# ---------------------------------------------------------------- jogs
proc all_jogs {trunks} {
    set jogs {}
    foreach name $trunks {
        set net [[ord::get_db_block] findNet $name]
        foreach jog [long_jogs $net] {
            lappend jogs [list $net {*}$jog]
        }
    }
    return $jogs
}

set jogs [all_jogs $trunks]
if {![llength $jogs]} {
    utl::info FLW 981 "clock trunks: no pin access jog over 3 um"
    return
}

# ---------------------------------------------------------------- reroute
# Each attempt that leaves a jog doubles the window of nets routed again.
for {set attempt 0} {$attempt < 5 && [llength $jogs]} {incr attempt} {
    set ripped [dict create]
    foreach jog $jogs {
        lassign $jog trunk layer x_low y_low x_high y_high
        dict set ripped $trunk 1
        set window [list [expr {$x_low - $window_x}] [expr {$y_low - $window_y}] \
            [expr {$x_high + $window_x}] [expr {$y_high + $window_y}]]
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            foreach piece [wire_pieces $net] {
                lassign $piece piece_layer a b c d
                if {$piece_layer eq "met3" && $c >= [lindex $window 0] && $a <= [lindex $window 2] &&
                    $d >= [lindex $window 1] && $b <= [lindex $window 3]} {
                    dict set ripped $net 1
                    break
                }
            }
        }
    }
    foreach net [dict keys $ripped] {
        odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 982 "clock trunks: [llength $jogs] pin access jogs over 3 um, [dict size $ripped] nets routed again"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
    set jogs [all_jogs $trunks]
    set window_x [expr {2 * $window_x}]
    set window_y [expr {2 * $window_y}]
}
utl::info FLW 983 "clock trunks: [llength $jogs] pin access jogs over 3 um after routing again"
