# ============================================================================
# spare_report_bad.tcl : spare layout with one cluster broken
# ============================================================================

# Sourced by scripts/spare_report.tcl after the DEF is read. SPARE_FAULT
# selects the fault, each on the cluster nearest the core centre:
#   cluster  its cells and tie net are removed, so its tile has no spares
#   input    SCE of its first flip-flop leaves the tie net and floats
#   half     A of its first nand2 moves onto a signal net, B stays tied and
#            Y open, as a metal fix that hooked up only part of a spare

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
    half {
        set spare [$block findInst ${target}_nand2_2_0]
        lassign [$spare getLocation] spare_x spare_y
        set signal NULL
        set nearest 1e30
        foreach inst [$block getInsts] {
            if {[string match spare_* [$inst getName]]} continue
            lassign [$inst getLocation] x y
            set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
            if {$distance >= $nearest} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [[$iterm getMTerm] getIoType] eq "OUTPUT" && [$net getSigType] eq "SIGNAL"} {
                    set nearest $distance
                    set signal $net
                }
            }
        }
        set pin [$spare findITerm A]
        $pin disconnect
        $pin connect $signal
        puts "half: ${target}_nand2_2_0/A moved onto [$signal getName], B tied, Y open"
    }
    default {
        error "unknown SPARE_FAULT '$fault'"
    }
}
