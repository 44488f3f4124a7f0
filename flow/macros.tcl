# ============================================================================
# macros.tcl : SRAM rows above and below the band
# ============================================================================

# Two rows of five macros leave the middle third of the block's height, the
# band, free. The south row (group A, then the first profile bank) stands R0
# below it and the north row (group B, then the second profile bank) stands
# MX above it, so that port 1 of every macro faces the band and port 0 faces
# the logic strip along the outer edge. Each row stands on the row grid as
# close to the band as that allows. The end macros stand one edge channel
# inside the west and east core edges, because address pins of both ports
# lie on the macro's side edges and their drivers must stand in front of
# them. The channels between segment banks hold their accumulate logic and
# are wider than the one before the profile bank.

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set south_row {u_seg_a0 u_seg_a1 u_seg_a2 u_seg_a3 u_prof_0}
set north_row {u_seg_b0 u_seg_b1 u_seg_b2 u_seg_b3 u_prof_1}
set channel_weights {3 3 3 2}
set edge_channel    40.0

proc macro_of {wrapper} {
    set inst [[ord::get_db_block] findInst "$wrapper.u_macro"]
    if {$inst eq "NULL"} {
        utl::error FLW 931 "no macro $wrapper.u_macro"
    }
    return $inst
}

# ---------------------------------------------------------------- columns
set master [[macro_of [lindex $south_row 0]] getMaster]
set macro_width  [$master getWidth]
set macro_height [$master getHeight]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set edge [expr {round($edge_channel * $dbu) / $site_width * $site_width}]
set free [expr {[$core dx] - 5 * $macro_width - 2 * $edge}]
set weight_sum [tcl::mathop::+ {*}$channel_weights]
set columns [list [expr {[$core xMin] + $edge}]]
set x [lindex $columns 0]
foreach weight [lrange $channel_weights 0 end-1] {
    set channel [expr {$free * $weight / $weight_sum / $site_width * $site_width}]
    set x [expr {$x + $macro_width + $channel}]
    lappend columns $x
}
lappend columns [expr {[$core xMax] - $edge - $macro_width}]

# ---------------------------------------------------------------- rows
set band_low  [expr {[$die yMin] + [$die dy] / 3}]
set band_high [expr {[$die yMin] + 2 * [$die dy] / 3}]
set south_y [expr {[$core yMin] + ($band_low - $macro_height - [$core yMin]) / $row_height * $row_height}]
set north_y [expr {[$core yMin] + ($band_high - [$core yMin] + $row_height - 1) / $row_height * $row_height}]

# ---------------------------------------------------------------- placement
foreach wrapper $south_row x $columns {
    set inst [macro_of $wrapper]
    $inst setOrient R0
    $inst setLocation $x $south_y
    $inst setPlacementStatus FIRM
}
foreach wrapper $north_row x $columns {
    set inst [macro_of $wrapper]
    $inst setOrient MX
    $inst setLocation $x $north_y
    $inst setPlacementStatus FIRM
}

set gaps {}
for {set index 1} {$index < 5} {incr index} {
    lappend gaps [expr {([lindex $columns $index] - [lindex $columns $index-1] - $macro_width) / double($dbu)}]
}
utl::info FLW 932 [format "macros: south row at y %.2f um, north row at y %.2f um, band y %.2f to %.2f um, channels %s um" \
    [expr {$south_y / double($dbu)}] [expr {$north_y / double($dbu)}] \
    [expr {$band_low / double($dbu)}] [expr {$band_high / double($dbu)}] $gaps]
