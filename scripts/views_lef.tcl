# ============================================================================
# views_lef.tcl : LEF abstract of the routed block
# ============================================================================

foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

proc rect {box} {
    return "RECT [um [lindex $box 0]] [um [lindex $box 1]] [um [lindex $box 2]] [um [lindex $box 3]] ;"
}

# ---------------------------------------------------------------- signal pins
# The fixed order of the pin script: west and east from north to south,
# then north and south from west to east.
set edges {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes [[lindex [$bterm getBPins] 0] getBoxes]
    set box [lindex $boxes 0]
    if {[$box xMin] == [$die xMin]} {
        dict lappend edges west [list [expr {-[$box yMin]}] $bterm]
    } elseif {[$box xMax] == [$die xMax]} {
        dict lappend edges east [list [expr {-[$box yMin]}] $bterm]
    } elseif {[$box yMax] == [$die yMax]} {
        dict lappend edges north [list [$box xMin] $bterm]
    } elseif {[$box yMin] == [$die yMin]} {
        dict lappend edges south [list [$box xMin] $bterm]
    } else {
        utl::error FLW 981 "pin [$bterm getName] does not touch the die edge"
    }
}
set pins {}
dict for {edge entries} $edges {
    foreach entry [lsort -integer -index 0 $entries] {
        lappend pins [lindex $entry 1]
    }
}

# Gate and diffusion area on each port's net, for the chip's antenna
# checks, since the chip's routing ends on these pins. Tcl gets no antenna
# figures from the database, so they are read from the LEF text.
set antenna_areas {}
foreach lef $::env(VIEWS_LEFS) {
    set source [open $lef]
    set macro ""
    set pin ""
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            set pin ""
        } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {$pin ne "" && [regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([0-9.eE+-]+)} $line -> kind area]} {
            dict set antenna_areas $macro $pin $kind \
                [expr {[dict exists $antenna_areas $macro $pin $kind] ? [dict get $antenna_areas $macro $pin $kind] + $area : $area}]
        }
    }
    close $source
}

proc antenna {bterm} {
    set totals {ANTENNAGATEAREA 0.0 ANTENNADIFFAREA 0.0}
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        foreach kind {ANTENNAGATEAREA ANTENNADIFFAREA} {
            if {[dict exists $::antenna_areas $master $pin $kind]} {
                dict set totals $kind [expr {[dict get $totals $kind] + [dict get $::antenna_areas $master $pin $kind]}]
            }
        }
    }
    set lines {}
    dict for {kind total} $totals {
        if {$total > 0} {
            lappend lines [format "%s %.4f ;" $kind $total]
        }
    }
    return $lines
}

set holes {}
set lines {}
foreach bterm $pins {
    set name [$bterm getName]
    set use [$bterm getSigType]
    if {[[$bterm getNet] getSigType] eq "CLOCK"} {
        set use CLOCK
    }
    lappend lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;"
    foreach antenna [antenna $bterm] {
        lappend lines "    $antenna"
    }
    lappend lines "    PORT"
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend lines "      LAYER $layer ;" "        [rect $corners]"
            dict lappend holes $layer $corners
        }
    }
    lappend lines "    END" "  END $name"
}

# ---------------------------------------------------------------- supply pins
# Every met5 strap is a pin of its supply, from the west edge to the east
# edge, where the chip's grid feeds it.
foreach {name use} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 982 "no supply net $name"
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} continue
            lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    if {![llength $straps]} {
        utl::error FLW 983 "supply net $name has no met5 strap"
    }
    lappend lines "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER met5 ;"
    foreach strap [lsort -integer -index 1 [lsort -integer -index 0 [lsort -unique $straps]]] {
        lappend lines "        [rect $strap]"
    }
    lappend lines "    END" "  END $name"
}

# ---------------------------------------------------------------- reserved met3 tracks
# The routed DEF no longer holds the setup step's blockages, so the tracks
# are found again from its met3 track grid and rows as that step chose
# them: one met3 track in four across the middle third of the die height,
# in the phase farthest from the rail centres. The abstract leaves each
# track and met3 spacing on either side open, so that the chip's own wire
# of minimum width fits on it.
set met3  [$tech findLayer met3]
set reach [expr {[$met3 getWidth] / 2 + [$met3 getSpacing]}]
set tracks [[$block findTrackGrid $met3] getGridY]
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
        dict lappend holes met3 [list [$die xMin] [expr {$y - $reach}] [$die xMax] [expr {$y + $reach}]]
    }
}
if {![llength $reserved]} {
    utl::error FLW 984 "no reserved met3 track in the band"
}

# A layout that still holds the blockages must agree with the count.
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $met3 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        lappend blocked [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
if {[llength $blocked] && [lsort -integer $blocked] ne $reserved} {
    utl::error FLW 986 "the layout's [llength $blocked] met3 blockages differ from the [llength $reserved] reserved tracks"
}

# ---------------------------------------------------------------- obstructions
# Each routing layer up to met4 is covered over the whole die, less the pins
# and the reserved tracks. The free area is cut into bands at every hole
# edge, and equal neighbouring bands are joined.
proc cover {holes} {
    set die $::die
    set cuts [list [$die yMin] [$die yMax]]
    foreach hole $holes {
        lappend cuts [lindex $hole 1] [lindex $hole 3]
    }
    set cuts [lsort -integer -unique $cuts]
    set rects {}
    set open {}
    for {set index 0} {$index < [llength $cuts] - 1} {incr index} {
        set low  [lindex $cuts $index]
        set high [lindex $cuts [expr {$index + 1}]]
        set spans {}
        foreach hole $holes {
            if {[lindex $hole 1] <= $low && [lindex $hole 3] >= $high} {
                lappend spans [list [lindex $hole 0] [lindex $hole 2]]
            }
        }
        set free {}
        set x [$die xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span from to
            if {$from > $x} {
                lappend free [list $x $from]
            }
            set x [expr {max($x, $to)}]
        }
        if {$x < [$die xMax]} {
            lappend free [list $x [$die xMax]]
        }
        set next {}
        foreach span $free {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $low
            }
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} {
                lappend rects [list [lindex $span 0] $start [lindex $span 1] $low]
            }
        }
        set open $next
    }
    dict for {span start} $open {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] [$die yMax]]
    }
    lsort -integer -index 1 [lsort -integer -index 0 $rects]
}

lappend lines "  OBS"
foreach layer {li1 met1 met2 met3 met4} {
    set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
    lappend lines "    LAYER $layer ;"
    foreach box [cover $layer_holes] {
        lappend lines "      [rect $box]"
    }
}
lappend lines "  END"

# ---------------------------------------------------------------- write
set name [file tail [string map {.part ""} $::env(VIEWS_LEF)]]
set out [open $::env(VIEWS_LEF) w]
puts $out "# ============================================================================"
puts $out "# $name : abstract of the edrx block"
puts $out "# ============================================================================"
puts $out "#"
puts $out "# Generated from the routed layout by make views, and copied to views/ by"
puts $out "# make views-update. Do not edit."
puts $out ""
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "MACRO [$block getName]"
puts $out "  CLASS BLOCK ;"
puts $out "  FOREIGN [$block getName] 0 0 ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $out [join $lines \n]
puts $out "END [$block getName]"
puts $out ""
puts $out "END LIBRARY"
close $out

utl::info FLW 985 "abstract with [llength $pins] signal pins, 2 supply pins and [llength $reserved] open met3 tracks"
