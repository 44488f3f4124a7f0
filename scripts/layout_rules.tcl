# ============================================================================
# layout_rules.tcl : reserved met3 tracks and clock trunk layers
# ============================================================================
#
# openroad -no_init -exit scripts/layout_rules.tcl, with
#   RULES_DEF   routed DEF
#   RULES_LEFS  technology, cell and macro LEF files
# Prints each check, the findings and a verdict line, and exits with 1 on a
# finding.

set failures 0
proc verdict {ok name figures} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s  %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $figures]
}

foreach lef $::env(RULES_LEFS) {
    read_lef $lef
}
read_def $::env(RULES_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$tech getDbUnitsPerMicron])}]
set die   [$block getDieArea]
proc um {value} {
    format %.3f [expr {$value / $::dbu}]
}

puts "\nManufacturing rules for [file tail $::env(RULES_DEF)]\n"

# ---------------------------------------------------------------- routed shapes
# Every wire piece and via of a net's routing, as {layer xl yl xh yh kind},
# where kind is wire or via.
set path_iterator [odb::new_dbWirePathItr]
set wire_path     [odb::new_dbWirePath]
set path_shape    [odb::new_dbWirePathShape]
proc routed_shapes {net} {
    global path_iterator wire_path path_shape
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    odb::dbWirePathItr_begin $path_iterator $wire
    while {[odb::dbWirePathItr_getNextPath $path_iterator $wire_path]} {
        while {[odb::dbWirePathItr_getNextShape $path_iterator $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[odb::dbShape_isVia $shape]} {
                set via [odb::dbShape_getTechVia $shape]
                if {$via eq "NULL"} {
                    set via [odb::dbShape_getVia $shape]
                }
                set x [expr {([odb::dbShape_xMin $shape] + [odb::dbShape_xMax $shape]) / 2}]
                set y [expr {([odb::dbShape_yMin $shape] + [odb::dbShape_yMax $shape]) / 2}]
                foreach box [$via getBoxes] {
                    lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
                }
            } else {
                lappend shapes [list [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
                    [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] wire]
            }
        }
    }
    return $shapes
}

# Special wires and their vias, as above.
proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                lappend shapes [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] wire]
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} {
                set via [$sbox getTechVia]
            }
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
            }
        }
    }
    return $shapes
}

# ---------------------------------------------------------------- reserved met3 tracks
# One met3 track in four is reserved across the middle third of the die
# height. Of the four phases on the kit's met3 grid, the reserved one lies
# farthest from the rail centres, as the setup step chose it. A shape counts
# when a met3 wire of minimum width on a reserved track would not keep the
# kit's spacing to it.
set met3    [$tech findLayer met3]
set width   [$met3 getWidth]
set spacing [$met3 getSpacing]
set reach   [expr {$width / 2 + $spacing}]

set band_low  [expr {[$die yMin] + [$die dy] / 3}]
set band_high [expr {[$die yMin] + 2 * [$die dy] / 3}]
set tracks    [[$block findTrackGrid $met3] getGridY]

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

# A DEF that still holds the blockages must agree with the count.
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $met3 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        lappend blocked [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set blocked [lsort -integer $blocked]
set agree [expr {[llength $blocked] == 0 || $blocked eq $reserved}]
verdict [expr {[llength $reserved] > 0 && $agree}] reserved_tracks \
    [format "%d tracks (phase %d of 4, %s um from the nearest rail centre) in y %s to %s um%s" \
        [llength $reserved] $best_phase [um $best_clearance] [um $band_low] [um $band_high] \
        [expr {[llength $blocked] == 0 ? ", blockages already removed" : ($agree ? ", blockages agree" : ", blockages differ ([llength $blocked])")}]]

proc on_reserved {y_low y_high} {
    set at [lsearch -bisect -integer $::reserved $y_low]
    foreach index [list $at [expr {$at + 1}]] {
        if {$index < 0 || $index >= [llength $::reserved]} continue
        set track [lindex $::reserved $index]
        if {$y_high > $track - $::reach && $y_low < $track + $::reach} {
            return $track
        }
    }
    return ""
}

set findings {}
proc finding {text} {
    global findings
    if {[llength $findings] < 40} {
        lappend findings $text
    }
}

set counted {signal 0 supply 0 pin 0}
set hits    {signal 0 supply 0 pin 0}
foreach net [$block getNets] {
    set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    foreach shape [concat [routed_shapes $net] [special_shapes $net]] {
        lassign $shape layer x_low y_low x_high y_high
        if {$layer ne $met3} continue
        dict incr counted $kind
        set track [on_reserved $y_low $y_high]
        if {$track ne ""} {
            dict incr hits $kind
            finding "reserved track y [um $track]: [$net getName] met3 [lindex $shape 5] ([um $x_low] [um $y_low]) ([um $x_high] [um $y_high])"
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $met3} continue
            dict incr counted pin
            set track [on_reserved [$box yMin] [$box yMax]]
            if {$track ne ""} {
                dict incr hits pin
                finding "reserved track y [um $track]: pin [$bterm getName]"
            }
        }
    }
}
set track_hits [tcl::mathop::+ {*}[dict values $hits]]
verdict [expr {$track_hits == 0}] reserved_track_shapes \
    [format "%d of %d signal, %d of %d supply and %d of %d pin shapes on met3 within %s um of a reserved track" \
        [dict get $hits signal] [dict get $counted signal] [dict get $hits supply] [dict get $counted supply] \
        [dict get $hits pin] [dict get $counted pin] [um $reach]]

# ---------------------------------------------------------------- clock trunks
# The clock network is traced from every clock port through buffers,
# inverters and clock gates. A net that reaches no register or macro clock
# pin is a trunk net, from the root through all but the last buffer level.
# Its wires stay on met3 and met4. Wire pieces and vias on other layers
# count as pin access when they lie within 3 um of a pin of the net and no
# piece is longer than that, which allows one jog from a via stack to the
# pin and nothing that runs along the row.
set access_length [expr {round(3.0 * $dbu)}]
set access_reach  [expr {round(3.0 * $dbu)}]

proc is_sink {inst} {
    expr {[[$inst getMaster] isBlock] || [$inst findITerm Q] ne "NULL" || [$inst findITerm Q_N] ne "NULL"}
}

set queue {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] eq "CLOCK"} {
        lappend queue $net
    }
}
set roots [llength $queue]
set seen {}
set trunks {}
set leaves 0
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_sink $inst]} {
            set leaf 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    if {$leaf} {
        incr leaves
    } else {
        lappend trunks $net
    }
}

proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc near_pin {boxes x_low y_low x_high y_high} {
    foreach box $boxes {
        lassign $box pin_x_low pin_y_low pin_x_high pin_y_high
        if {$x_high >= $pin_x_low - $::access_reach && $x_low <= $pin_x_high + $::access_reach &&
            $y_high >= $pin_y_low - $::access_reach && $y_low <= $pin_y_high + $::access_reach} {
            return 1
        }
    }
    return 0
}

set trunk_layers {met3 met4}
set routed_trunks 0
set off_layer 0
set unrouted 0
foreach net $trunks {
    set shapes [routed_shapes $net]
    if {![llength $shapes]} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
            finding "trunk [$net getName]: no wiring"
        }
        continue
    }
    incr routed_trunks
    set boxes [pin_boxes $net]
    foreach shape $shapes {
        lassign $shape layer x_low y_low x_high y_high kind
        if {[$layer getName] in $trunk_layers} continue
        if {[$layer getType] eq "CUT"} {
            if {[[$layer getLowerLayer] getName] in $trunk_layers && [[$layer getUpperLayer] getName] in $trunk_layers} continue
            set length 0
        } else {
            set length [expr {max($x_high - $x_low, $y_high - $y_low)}]
        }
        if {$length <= $access_length && [near_pin $boxes $x_low $y_low $x_high $y_high]} continue
        incr off_layer
        finding [format "trunk %s: %s %s of %s um at (%s %s)" [$net getName] [$layer getName] $kind \
            [um $length] [um $x_low] [um $y_low]]
    }
}
verdict [expr {$off_layer == 0 && $unrouted == 0 && [llength $trunks] > 0}] clock_trunk_layers \
    [format "%d shapes off met3 and met4 beyond pin access, %d unrouted, on %d trunk nets (%d routed) from %d clock ports; %d leaf nets" \
        $off_layer $unrouted [llength $trunks] $routed_trunks $roots $leaves]

# ---------------------------------------------------------------- verdict
if {[llength $findings]} {
    puts "\nFindings (at most 40):"
    foreach line $findings {
        puts "  $line"
    }
}
puts ""
if {$failures} {
    puts "layout_rules: FAIL, $failures of 3 checks ($track_hits shapes on reserved tracks, $off_layer trunk shapes off met3 and met4)"
    exit 1
}
puts "layout_rules: PASS, no shape on [llength $reserved] reserved met3 tracks, [llength $trunks] clock trunk nets on met3 and met4"
exit 0
