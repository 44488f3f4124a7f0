# ============================================================================
# check_abstract.tcl : LEF abstract against the routed layout
# ============================================================================

# Exits with 1 on a finding, and with 2 when the abstract cannot be read.

set failures 0
proc verdict {ok name figures} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s  %-18s %s" [expr {$ok ? "pass" : "FAIL"}] $name $figures]
}

set findings {}
proc finding {text} {
    global findings
    if {[llength $findings] < 40} {
        lappend findings $text
    }
}

foreach lef $::env(ABSTRACT_LEFS) {
    read_lef $lef
}
if {[catch {read_lef $::env(ABSTRACT_LEF)} message]} {
    puts "check_abstract: FAIL, the abstract cannot be read: $message"
    exit 2
}
read_def $::env(ABSTRACT_DEF)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [expr {double([$tech getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set master [[ord::get_db] findMaster [$block getName]]
proc um {value} {
    format %.3f [expr {$value / $::dbu}]
}
if {$master eq "NULL"} {
    puts "check_abstract: FAIL, the abstract has no macro [$block getName]"
    exit 2
}

puts "\nAbstract [file tail $::env(ABSTRACT_LEF)] against [file tail $::env(ABSTRACT_DEF)]\n"

# ---------------------------------------------------------------- outline
lassign [$master getOrigin] origin_x origin_y
set outline_ok [expr {[$master getType] eq "BLOCK" && $origin_x == 0 && $origin_y == 0 &&
                      [$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] &&
                      [$die xMin] == 0 && [$die yMin] == 0}]
verdict $outline_ok outline [format "CLASS %s, ORIGIN %d %d, SIZE %s BY %s against the die %s by %s um" \
    [$master getType] $origin_x $origin_y [um [$master getWidth]] [um [$master getHeight]] [um [$die dx]] [um [$die dy]]]

# ---------------------------------------------------------------- signal pins
# Each port of the layout must be a pin of the same name, direction and
# shapes, and the abstract may hold no other. The order is the pin script's:
# west and east from north to south, then north and south from west to east.
proc shapes_of_mterm {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $shapes
}

proc shapes_of_bterm {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $shapes
}

set signals 0
set pin_errors 0
set expected_order {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signals
    set name [$bterm getName]
    set shapes [shapes_of_bterm $bterm]
    lassign [lindex $shapes 0] layer x_low y_low x_high y_high
    if {$x_low == [$die xMin]} {
        dict lappend expected_order west [list [expr {-$y_low}] $name]
    } elseif {$x_high == [$die xMax]} {
        dict lappend expected_order east [list [expr {-$y_low}] $name]
    } elseif {$y_high == [$die yMax]} {
        dict lappend expected_order north [list $x_low $name]
    } else {
        dict lappend expected_order south [list $x_low $name]
    }
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        incr pin_errors
        finding "pin $name: missing"
        continue
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        incr pin_errors
        finding "pin $name: direction [$mterm getIoType], layout [$bterm getIoType]"
    }
    set pin_shapes [shapes_of_mterm $mterm]
    if {$pin_shapes ne $shapes} {
        incr pin_errors
        finding "pin $name: [lmap shape $pin_shapes {lmap value $shape {expr {[string is integer $value] ? [um $value] : $value}}}],\
            layout [lmap shape $shapes {lmap value $shape {expr {[string is integer $value] ? [um $value] : $value}}}]"
    }
}
foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
        incr pin_errors
        finding "pin [$mterm getName]: not a port of the layout"
    }
}
verdict [expr {$pin_errors == 0 && $signals > 0}] signal_pins \
    "$signals ports of the layout, $pin_errors pins missing, extra or different in layer, rectangle or direction"

set expected {}
dict for {edge entries} $expected_order {
    foreach entry [lsort -integer -index 0 $entries] {
        lappend expected [lindex $entry 1]
    }
}
set written {}
set source [open $::env(ABSTRACT_LEF)]
foreach line [split [read $source] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name] && $name ni {VDD VSS}} {
        lappend written $name
    }
}
close $source
set misplaced 0
foreach want $expected got $written {
    if {$want ne $got} {
        incr misplaced
        if {$misplaced == 1} {
            finding "pin order: [expr {$got eq "" ? "nothing" : $got}] stands where $want belongs"
        }
    }
}
verdict [expr {$misplaced == 0}] pin_order "$misplaced of [llength $expected] pins out of the fixed order"

# ---------------------------------------------------------------- supply pins
# Each met5 strap of a supply must lie inside one rectangle of its supply
# pin that reaches the west and the east edge of the die.
set straps 0
set uncovered 0
foreach {name use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
        incr uncovered
        finding "supply $name: no pin with USE $use"
        continue
    }
    set rectangles {}
    foreach shape [shapes_of_mterm $mterm] {
        if {[lindex $shape 0] eq "met5"} {
            lappend rectangles [lrange $shape 1 end]
        }
    }
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} continue
            incr straps
            set covered 0
            foreach rectangle $rectangles {
                lassign $rectangle x_low y_low x_high y_high
                if {$x_low <= [$die xMin] && $x_high >= [$die xMax] && $x_low <= [$sbox xMin] &&
                    $y_low <= [$sbox yMin] && $x_high >= [$sbox xMax] && $y_high >= [$sbox yMax]} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                incr uncovered
                finding "supply $name: met5 strap at y [um [$sbox yMin]] to [um [$sbox yMax]] um is no pin from edge to edge"
            }
        }
    }
}
verdict [expr {$uncovered == 0 && $straps > 0}] supply_pins "$straps met5 straps of VDD and VSS, $uncovered not covered by their pin edge to edge"

# ---------------------------------------------------------------- reserved met3 tracks
# The reserved tracks are found from the layout as the setup step chooses
# them: one met3 track in four across the middle third of the die height,
# in the phase farthest from the rail centres. A track is open when no
# obstruction and no pin of the abstract comes within met3 spacing of a
# wire of minimum width on it, over the whole width of the die.
set met3    [$tech findLayer met3]
set reach   [expr {[$met3 getWidth] / 2 + [$met3 getSpacing]}]
set tracks  [[$block findTrackGrid $met3] getGridY]
set band_low  [expr {[$die yMin] + [$die dy] / 3}]
set band_high [expr {[$die yMin] + 2 * [$die dy] / 3}]

set rails {}
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    lappend rails $y [expr {$y + [[$row getSite] getHeight]}]
}
set rails [lsort -integer -unique $rails]
proc rail_distance {y} {
    set at [lsearch -bisect -integer $::rails $y]
    set least 1e12
    foreach index [list $at [expr {$at + 1}]] {
        if {$index >= 0 && $index < [llength $::rails]} {
            set least [expr {min($least, abs($y - [lindex $::rails $index]))}]
        }
    }
    return $least
}

set best_phase 0
set best_clearance -1
for {set phase 0} {$phase < 4} {incr phase} {
    set least 1e12
    for {set index $phase} {$index < [llength $tracks]} {incr index 4} {
        set y [lindex $tracks $index]
        if {$y >= $band_low && $y <= $band_high} {
            set least [expr {min($least, [rail_distance $y])}]
        }
    }
    if {$least > $best_clearance} {
        set best_clearance $least
        set best_phase $phase
    }
}
set reserved {}
for {set index $best_phase} {$index < [llength $tracks]} {incr index 4} {
    set y [lindex $tracks $index]
    if {$y >= $band_low && $y <= $band_high} {
        lappend reserved $y
    }
}

# The layout's own blockages, where it still holds them, must lie on the
# same tracks.
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $met3 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        lappend blocked [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set blocked [lsort -integer $blocked]
set agree [expr {[llength $blocked] == 0 || $blocked eq $reserved}]
if {!$agree} {
    finding "reserved tracks: the layout's [llength $blocked] met3 blockages lie elsewhere than the [llength $reserved] tracks of the rule"
}

set met3_boxes {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $met3} {
        lappend met3_boxes [list obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach mterm [$master getMTerms] {
    foreach shape [shapes_of_mterm $mterm] {
        if {[lindex $shape 0] eq "met3"} {
            lappend met3_boxes [list "pin [$mterm getName]" {*}[lrange $shape 1 end]]
        }
    }
}
set closed 0
foreach y $reserved {
    foreach entry $met3_boxes {
        lassign $entry kind x_low y_low x_high y_high
        if {$y_high > $y - $reach && $y_low < $y + $reach && $x_high > [$die xMin] && $x_low < [$die xMax]} {
            incr closed
            finding "reserved track y [um $y]: $kind at ([um $x_low] [um $y_low]) ([um $x_high] [um $y_high])"
            break
        }
    }
}
verdict [expr {$closed == 0 && $agree && [llength $reserved] > 0}] reserved_tracks \
    [format "%d of %d tracks open edge to edge (phase %d of 4, y %s to %s um), %d closed within %s um, %s" \
        [expr {[llength $reserved] - $closed}] [llength $reserved] $best_phase [um $band_low] [um $band_high] $closed [um $reach] \
        [expr {[llength $blocked] == 0 ? "no blockages in the layout" : ($agree ? "layout blockages agree" : "layout blockages differ")}]]

# ---------------------------------------------------------------- obstructions
# Apart from its pins and the reserved tracks, the abstract must close each
# routing layer up to met4 over the whole die, since the cells, the macros
# and the block's own wiring use all of them.
proc union_area {boxes} {
    set cuts {}
    foreach box $boxes {
        lappend cuts [lindex $box 1] [lindex $box 3]
    }
    set cuts [lsort -integer -unique $cuts]
    set area 0
    for {set index 0} {$index < [llength $cuts] - 1} {incr index} {
        set low  [lindex $cuts $index]
        set high [lindex $cuts [expr {$index + 1}]]
        set spans {}
        foreach box $boxes {
            if {[lindex $box 1] <= $low && [lindex $box 3] >= $high} {
                lappend spans [list [lindex $box 0] [lindex $box 2]]
            }
        }
        set reach_x -1e18
        set width 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span from to
            set from [expr {max($from, $reach_x)}]
            if {$to > $from} {
                set width [expr {$width + $to - $from}]
            }
            set reach_x [expr {max($reach_x, $to)}]
        }
        set area [expr {$area + $width * ($high - $low)}]
    }
    return $area
}

set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set die_area [expr {wide([$die dx]) * [$die dy]}]
set open_layers {}
foreach layer_name {met1 met2 met3 met4} {
    set layer [$tech findLayer $layer_name]
    set boxes {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set obstructed [llength $boxes]
    foreach mterm [$master getMTerms] {
        foreach shape [shapes_of_mterm $mterm] {
            if {[lindex $shape 0] eq $layer_name} {
                lappend boxes [lrange $shape 1 end]
            }
        }
    }
    if {$layer eq $met3} {
        foreach y $reserved {
            lappend boxes [list [$die xMin] [expr {$y - $reach}] [$die xMax] [expr {$y + $reach}]]
        }
    }
    set clipped {}
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        set x_low  [expr {max($x_low, [$die xMin])}]
        set y_low  [expr {max($y_low, [$die yMin])}]
        set x_high [expr {min($x_high, [$die xMax])}]
        set y_high [expr {min($y_high, [$die yMax])}]
        if {$x_high > $x_low && $y_high > $y_low} {
            lappend clipped [list $x_low $y_low $x_high $y_high]
        }
    }
    set left_open [expr {$die_area - [union_area $clipped]}]
    if {$obstructed == 0 || $left_open > 0} {
        lappend open_layers $layer_name
        finding [format "%s: %d obstructions, %.3f um2 open besides pins and reserved tracks" $layer_name $obstructed \
            [expr {$left_open / $dbu / $dbu}]]
    }
}
verdict [expr {[llength $open_layers] == 0}] obstructions \
    "met1 to met4 closed over the die besides pins and reserved tracks[expr {[llength $open_layers] ? ", open on $open_layers" : ""}]"

# ---------------------------------------------------------------- verdict
if {[llength $findings]} {
    puts "\nFindings (at most 40):"
    foreach line $findings {
        puts "  $line"
    }
}
puts ""
if {$failures} {
    puts "check_abstract: FAIL, $failures of 6 checks"
    exit 1
}
puts "check_abstract: PASS, $signals signal pins in order, $straps supply straps, [llength $reserved] reserved met3 tracks open"
exit 0
