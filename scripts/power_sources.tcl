# ============================================================================
# power_sources.tcl : feed points of the met5 straps, as sign-off settings
# ============================================================================

foreach lef $::env(SOURCES_LEFS) {
    read_lef $lef
}
read_def $::env(SOURCES_DEF)

set block [ord::get_db_block]
set dbu   [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set inset 1.0

puts "\[power\]"
foreach name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} continue
            if {[$sbox xMin] > [$die xMin] || [$sbox xMax] < [$die xMax]} continue
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2.0 / $dbu}]
            lappend points [format {["met5", %.2f, %.2f]} [expr {[$die xMin] / $dbu + $inset}] $y]
            lappend points [format {["met5", %.2f, %.2f]} [expr {[$die xMax] / $dbu - $inset}] $y]
        }
    }
    puts "sources.$name = \[\n    [join $points ",\n    "]\n\]"
}
