# ============================================================================
# fill.tcl : fillers of the start kept where the patch leaves room
# ============================================================================

# The round's placement takes the fillers out. Afterwards every start filler
# whose sites no cell took comes back under its own name, master and place,
# so that the layout changes only where the patch put cells; the gaps left
# around new cells get fillers of their own, named eco_fill_*.

namespace eval eco {
    variable fillers {}
    variable fillers_removed {}
    variable start_cells {}
}

proc eco::record_fillers {} {
    variable fillers
    variable start_cells
    set fillers {}
    set start_cells {}
    foreach inst [[eco::block] getInsts] {
        if {![[$inst getMaster] isFiller]} {
            dict set start_cells [$inst getName] 1
            continue
        }
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    utl::info FLW 1240 "[llength $fillers] fillers of the start recorded"
}

proc eco::restore_fillers {} {
    variable fillers
    variable fillers_removed
    set block [eco::block]
    set db [ord::get_db]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

    # Sites that new cells take, row by row; start cells never met a filler
    variable start_cells
    set taken {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock]} continue
        if {[dict exists $start_cells [$inst getName]]} continue
        set box [$inst getBBox]
        set row_y [$box yMin]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
            dict set taken "$row_y,$x" 1
        }
    }
    set restored 0
    set fillers_removed {}
    foreach filler $fillers {
        lassign $filler name master_name x y orient
        if {[$block findInst $name] ne "NULL"} {
            incr restored
            continue
        }
        set master [$db findMaster $master_name]
        set free 1
        for {set offset 0} {$offset < [$master getWidth]} {incr offset $site_width} {
            if {[dict exists $taken "$y,[expr {$x + $offset}]"]} {
                set free 0
                break
            }
        }
        if {!$free} {
            lappend fillers_removed $name
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    utl::info FLW 1241 "$restored start fillers in place, [llength $fillers_removed] gave way to new cells"
}
