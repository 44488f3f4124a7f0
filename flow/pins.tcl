# ============================================================================
# pins.tcl : port placement in a fixed order on each edge
# ============================================================================

# Samples enter on the west edge and results leave on the east edge, both on
# met3 inside the band and never on a reserved track. APB is on the north
# edge and test on the south edge, both on met2 over the middle half of the
# edge. Each group is spread evenly over its span in the order listed, west
# to east or north to south.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Bits of a bus in ascending order, or the scalar port itself.
proc port_bits {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    for {set index 0} {[$block findBTerm "$name\[$index\]"] ne "NULL"} {incr index} {
        lappend bits "$name\[$index\]"
    }
    if {[llength $bits] == 0} {
        utl::error FLW 911 "no port $name"
    }
    return $bits
}

proc ports_of {names} {
    set all {}
    foreach name $names {
        lappend all {*}[port_bits $name]
    }
    return $all
}

# Tracks of a layer between two coordinates, less those under a blockage of
# that layer, as positions in database units.
proc free_tracks {layer_name low high} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        if {$horizontal} {
            lappend blocked [list [$box yMin] [$box yMax]]
        } else {
            lappend blocked [list [$box xMin] [$box xMax]]
        }
    }
    set half_space [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set free {}
    foreach position $positions {
        if {$position < $low || $position > $high} continue
        set clear 1
        foreach span $blocked {
            lassign $span from to
            if {$position + $half_space > $from && $position - $half_space < $to} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $position
        }
    }
    return $free
}

# Spreads ports evenly over a list of free tracks.
proc spread {ports tracks} {
    set count [llength $ports]
    set available [llength $tracks]
    if {$available < $count} {
        utl::error FLW 912 "only $available free tracks for $count ports"
    }
    set chosen {}
    for {set index 0} {$index < $count} {incr index} {
        lappend chosen [lindex $tracks [expr {int(($index + 0.5) * $available / $count)}]]
    }
    return $chosen
}

proc place_edge {edge layer ports tracks} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    foreach port $ports position [spread $ports $tracks] {
        set at [expr {$position / double($dbu)}]
        switch $edge {
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $at] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $at] }
            south { set location [list $at [expr {[$die yMin] / double($dbu)}]] }
            north { set location [list $at [expr {[$die yMax] / double($dbu)}]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    }
}

# ---------------------------------------------------------------- spans
# The band is the middle third of the die. West and east pins keep the span
# of the frozen pin order, the middle half of the core's middle third
# (y 811.0 to 1,131.1 um), which lies inside the band.
set band_low   [expr {[$die yMin] + [$die dy] / 3}]
set band_high  [expr {[$die yMin] + 2 * [$die dy] / 3}]
set side_low   [expr {[$core yMin] + [$core dy] / 3 + [$core dy] / 12}]
set side_high  [expr {[$core yMin] + 2 * [$core dy] / 3 - [$core dy] / 12}]
if {$side_low < $band_low || $side_high > $band_high} {
    utl::error FLW 915 "the west and east pin span leaves the band"
}

set edge_quarter [expr {[$die dx] / 4}]
set top_low    [expr {[$die xMin] + $edge_quarter}]
set top_high   [expr {[$die xMax] - $edge_quarter}]

# ---------------------------------------------------------------- west: clock, reset and samples
set west [ports_of {clk rst_n sample_valid sample_energy}]
place_edge west met3 $west [lreverse [free_tracks met3 $side_low $side_high]]

# ---------------------------------------------------------------- east: results
set east [ports_of {rx_sfd rx_valid rx_last rx_error rx_data rx_timestamp}]
place_edge east met3 $east [lreverse [free_tracks met3 $side_low $side_high]]

# ---------------------------------------------------------------- north: APB
set north [ports_of {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
                     apb_prdata apb_pready apb_pslverr}]
place_edge north met2 $north [free_tracks met2 $top_low $top_high]

# ---------------------------------------------------------------- south: test
set south [ports_of {scan_en test_mode}]
for {set chain 0} {$chain < [llength [port_bits scan_in]]} {incr chain} {
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge south met2 $south [free_tracks met2 $top_low $top_high]

set placed [expr {[llength $west] + [llength $east] + [llength $north] + [llength $south]}]
if {$placed != [llength [$block getBTerms]]} {
    utl::error FLW 913 "placed $placed of [llength [$block getBTerms]] ports"
}
utl::info FLW 914 "placed $placed ports: [llength $west] west, [llength $east] east, [llength $north] north, [llength $south] south"

# ---------------------------------------------------------------- pin order
# The order and places, as the abstract and the interface document give them.
set report [open $::env(REPORTS_DIR)/pins.rpt w]
puts $report [format "%-6s %-18s %-5s %10s %10s" edge port layer x_um y_um]
foreach edge {west east north south} ports [list $west $east $north $south] {
    foreach port $ports {
        set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
        puts $report [format "%-6s %-18s %-5s %10.2f %10.2f" $edge $port [[$box getTechLayer] getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
close $report
