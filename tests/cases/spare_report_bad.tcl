# ============================================================================
# spare_report_bad.tcl : spare layout with one cluster removed or cut
# ============================================================================

# Sourced by scripts/spare_report.tcl after the DEF is read. SPARE_FAULT
# selects the fault, both on the cluster nearest the core centre:
#   cluster  its cells and tie net are removed, so its tile has no spares
#   input    SCE of its first flip-flop leaves the tie net and floats

set fault $::env(SPARE_FAULT)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

# ---------------------------------------------------------------- target cluster
set target ""
set nearest 1e30
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c\d+_r\d+)_conb_1_0$} [$inst getName] -> prefix]} continue
    lassign [$inst getLocation] x y
    set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
    if {$distance < $nearest} {
        set nearest $distance
        set target $prefix
    }
}
if {$target eq ""} {
    error "no spare cluster in [file tail $::env(SPARE_DEF)]"
}

# ---------------------------------------------------------------- fault
switch $fault {
    cluster {
        set removed 0
        foreach inst [$block getInsts] {
            if {[string match ${target}_* [$inst getName]]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        odb::dbNet_destroy [$block findNet ${target}_tie]
        puts "cluster: $target removed ($removed cells and its tie net)"
    }
    input {
        set pin [[$block findInst ${target}_sdfrtp_1_0] findITerm SCE]
        $pin disconnect
        puts "input: ${target}_sdfrtp_1_0/SCE floats"
    }
    default {
        error "unknown SPARE_FAULT '$fault'"
    }
}
