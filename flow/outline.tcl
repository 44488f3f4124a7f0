# ============================================================================
# outline.tcl : die and core from the netlist's area
# ============================================================================

# The core holds the standard cells, with every flip-flop already counted as
# its scan flip-flop, and the macros at 55% utilization. The die around it is
# 1.6 times as wide as it is high. Rows and sites divide the core exactly,
# and it starts 10.88 um up, a multiple of the met3 pitch, so that the met3
# tracks keep the same place in every row (see rules.tcl).

set utilization  0.55
set aspect       1.6
set margin_x     10.12
set margin_y     10.88

set block [ord::get_db_block]
set db    [ord::get_db]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width  [expr {[$site getWidth] / 1000.0}]
set row_height  [expr {[$site getHeight] / 1000.0}]

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / 1.0e6}
}

# ---------------------------------------------------------------- area with scan flip-flops
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_(\d+)$} $name -> prefix kind drive]} {
        set scan [$db findMaster ${prefix}s${kind}_${drive}]
        if {$scan eq "NULL"} {
            set scan [$db findMaster ${prefix}s${kind}_1]
        }
        if {$scan ne "NULL"} {
            set master $scan
            incr flops
        }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# ---------------------------------------------------------------- outline
# Die width = aspect x die height, so the core height h solves
# aspect h^2 + (2 aspect margin_y - 2 margin_x) h = core area.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set linear    [expr {2 * $aspect * $margin_y - 2 * $margin_x}]
set height    [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set rows      [expr {int(ceil($height / $row_height))}]
set height    [expr {$rows * $row_height}]
set sites     [expr {int(ceil($core_area / $height / $site_width))}]
set width     [expr {$sites * $site_width}]

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $width}]
set core_ury [expr {$margin_y + $height}]
set die_urx  [expr {$core_urx + $margin_x}]
set die_ury  [expr {$core_ury + $margin_y}]

puts [format "outline: cells %.0f um2 (%d flip-flops as scan), macros %.0f um2" \
    $cell_area $flops $macro_area]
puts [format "outline: core %.2f x %.2f um (%d rows), die %.2f x %.2f um = %.3f mm2" \
    $width $height $rows $die_urx $die_ury [expr {$die_urx * $die_ury / 1.0e6}]]

# Once the outline is frozen, config.mk gives DIE_AREA and CORE_AREA, and
# the figures above only show how far the netlist has moved from it.
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
    puts "outline: frozen at die $::env(DIE_AREA), core $::env(CORE_AREA)"
} else {
    set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_llx $core_lly $core_urx $core_ury]
    set ::env(DIE_AREA)  [format "%.2f %.2f %.2f %.2f" 0 0 $die_urx $die_ury]
}
