# ============================================================================
# fix.tcl : spare-cell edits and routing of the changed nets
# ============================================================================

# A scratch session on the routed start DEF. Every net whose pins stay is
# made special with its wiring as special wires, so the router sees it as
# fixed metal and can neither move nor take it up; only the nets of the fix
# are routed. Writes the scratch DEF, from which eco/splice_def.py takes the
# new wiring of those nets alone.

foreach lef $::env(FIX_LEFS) {
    read_lef $lef
}
read_def $::env(FIX_START_DEF)
set block [ord::get_db_block]
source $::env(FIX_PATCH)

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 1301 "no instance $name in the start layout"
    }
    return $inst
}

proc join_net {block inst pin name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 1302 "[$inst getName] has no pin $pin"
    }
    set net [find_net $block $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    $iterm disconnect
    $iterm connect $net
}

# ---------------------------------------------------------------- edits
set nets_before [llength [$block getNets]]
foreach entry $::fix_cells {
    lassign $entry name pins
    set inst [find_inst $block $name]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        utl::error FLW 1303 "$name is not a fixed spare cell"
    }
    foreach {pin net} $pins {
        join_net $block $inst $pin $net
    }
}
foreach entry $::fix_moves {
    lassign $entry name pin net
    join_net $block [find_inst $block $name] $pin $net
}
utl::info FLW 1304 "[llength $::fix_cells] spare cells joined, [llength $::fix_moves] pins moved,\
    [expr {[llength [$block getNets]] - $nets_before}] nets made"

# ---------------------------------------------------------------- held nets
set changed [dict create]
foreach name $::fix_nets {
    set net [find_net $block $name]
    if {$net eq "NULL"} {
        utl::error FLW 1305 "no net $name after the edits"
    }
    dict set changed [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
utl::info FLW 1306 "$held nets held as special wiring, [dict size $changed] nets to route"

# ---------------------------------------------------------------- routing
# The flow's rules give the reserved met3 tracks their blockages again and
# the signal layers met1 to met4.
source $::env(FIX_RULES_TCL)
global_route -verbose
detailed_route -output_drc $::env(FIX_DRC_REPORT) -verbose 1
check_antennas -report_file $::env(FIX_ANTENNA_REPORT)

# The held wiring goes before the DEF is written, since patches of odd size
# can't be written as special wiring. The splice takes the routed nets alone.
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $::env(FIX_SCRATCH_DEF)
