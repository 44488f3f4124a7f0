# ============================================================================
# rules.tcl : manufacturing rules applied from the installed kit
# ============================================================================

# Sourced before every step that places or routes. It only adds to the kit's
# rules: blockages on reserved met3 tracks, layer limits, cell padding.
# The blockages are kept in the database, so they are made once.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

# ---------------------------------------------------------------- reserved met3 tracks
# One met3 track in four, counted on the kit's met3 grid, is kept free from
# the west edge to the east edge across the middle third of the block's
# height for the chip's own east-west routes. Each reserved track takes a
# blockage of one met3 wire width, so every other wire keeps the kit's
# spacing to it. The band is the middle third of the die, not of the core,
# because the chip places the block as a macro of its outline.
#
# Of the four phases of the count, the one whose tracks lie farthest from the
# nearest rail centre is taken. With rows that start on a multiple of the
# met3 pitch that is 1.5 pitches (1.02 um) from every rail, which clears the
# met3 pads of the strap-to-rail via stacks; at 0.34 um a pad would touch the
# chip's wire on every strap.

set met3        [$tech findLayer met3]
set met3_width  [$met3 getWidth]
set met3_pitch  [$met3 getPitch]
set track_grid  [$block findTrackGrid $met3]
set tracks      [$track_grid getGridY]
if {[lindex $tracks 1] - [lindex $tracks 0] != $met3_pitch} {
    utl::error FLW 901 "met3 track grid does not follow the kit's pitch of [expr {$met3_pitch / double($dbu)}] um"
}

set die       [$block getDieArea]
set band_low  [expr {[$die yMin] + [$die dy] / 3}]
set band_high [expr {[$die yMin] + 2 * [$die dy] / 3}]

set rails {}
foreach row [$block getRows] {
    set origin_y [lindex [$row getOrigin] 1]
    lappend rails $origin_y [expr {$origin_y + [[$row getSite] getHeight]}]
}
set rails [lsort -integer -unique $rails]

proc nearest_rail {y rails} {
    set best 1e12
    foreach rail $rails {
        set best [expr {min($best, abs($y - $rail))}]
    }
    return $best
}

set phase_clearance {0 0 0 0}
for {set phase 0} {$phase < 4} {incr phase} {
    set least 1e12
    for {set index $phase} {$index < [llength $tracks]} {incr index 4} {
        set y [lindex $tracks $index]
        if {$y < $band_low || $y > $band_high} continue
        set least [expr {min($least, [nearest_rail $y $rails])}]
    }
    lset phase_clearance $phase $least
}
set reserved_phase 0
for {set phase 1} {$phase < 4} {incr phase} {
    if {[lindex $phase_clearance $phase] > [lindex $phase_clearance $reserved_phase]} {
        set reserved_phase $phase
    }
}
set clearance [lindex $phase_clearance $reserved_phase]
if {$clearance < 3 * $met3_pitch / 2} {
    utl::error FLW 902 "reserved met3 tracks come within [expr {$clearance / double($dbu)}] um of a rail: rows are not aligned to the met3 grid"
}

set band_tracks {}
for {set index $reserved_phase} {$index < [llength $tracks]} {incr index 4} {
    set y [lindex $tracks $index]
    if {$y >= $band_low && $y <= $band_high} {
        lappend band_tracks $y
    }
}

# A database that already holds the blockages must hold exactly these, since
# the step only adds and would leave a stale set in place.
set existing {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $met3 && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
        lappend existing [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set existing [lsort -integer $existing]
if {[llength $existing] && $existing ne $band_tracks} {
    utl::error FLW 905 "the database holds [llength $existing] met3 track blockages, not the [llength $band_tracks] of the band"
}
if {![llength $existing]} {
    foreach y $band_tracks {
        odb::dbObstruction_create $block $met3 [$die xMin] [expr {$y - $met3_width / 2}] \
            [$die xMax] [expr {$y + $met3_width / 2}]
    }
    utl::info FLW 903 [format "reserved %d met3 tracks (phase %d of 4) in y %.2f to %.2f um, clearance to rail centres by phase: %s um" \
        [llength $band_tracks] $reserved_phase [expr {$band_low / double($dbu)}] [expr {$band_high / double($dbu)}] \
        [lmap value $phase_clearance {expr {$value / double($dbu)}}]]
}

# ---------------------------------------------------------------- routing layers
# Signals on met1 to met4. Clock nets that reach no register or macro clock
# pin (the trunk, from the root through all but the last buffer level) on
# met3 and met4 only; met5 carries the power grid alone.
set_routing_layers -signal met1-met4 -clock met3-met4

# ---------------------------------------------------------------- padding
# One site on each side of every cell with six or more signal pins, so that
# its pins stay reachable. Every pin but the supplies counts, the clock pin
# too. conb_1 gets the same, since it breaks npc.2 beside some cells.
set padded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals >= 6} {
            lappend padded [$master getName]
        }
    }
}
lappend padded sky130_fd_sc_hd__conb_1
set_placement_padding -masters $padded -left 1 -right 1
utl::info FLW 904 "padding of one site on each side for [llength $padded] masters"
