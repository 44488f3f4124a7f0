# ============================================================================
# eco.tcl : repair round on the routed and filled database
# ============================================================================

# Run by the flow's run target in variant eco, with ECO_SPEF (the folder of
# sign-off's extracted parasitics, one SPEF a corner) and ECO_TRUNK_TCL (the
# hook that holds clock trunks to their layers). Writes 6_1_fill.odb and its
# constraints, which the final report and the GDS merge of the variant take.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ---------------------------------------------------------------- parasitics
# Sign-off's own extraction where a run left it, so that the round repairs
# what sign-off sees; the flow's extraction otherwise.
set corner_spef {slow ss_100C_1v60 fast ff_n40C_1v95}
set from_signoff 1
dict for {corner name} $corner_spef {
    if {![file exists $::env(ECO_SPEF)/$name.spef]} {
        set from_signoff 0
    }
}
if {$from_signoff} {
    dict for {corner name} $corner_spef {
        read_spef -corner $corner $::env(ECO_SPEF)/$name.spef
    }
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
}
utl::info FLW 971 "parasitics from [expr {$from_signoff ? "sign-off's extraction" : "the flow's extraction"}]"

proc report_corners {stage} {
    foreach corner {slow fast} {
        utl::info FLW 972 [format "%s, %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner]]
    }
}
report_corners "before the round"

# ---------------------------------------------------------------- cells before the round
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# Reserved tracks, layers and cell padding, conb_1 included, as for the
# flow's own legalizations.
source [file join [file dirname [info script]] rules.tcl]

remove_fillers
set before [cell_states]

# ---------------------------------------------------------------- repair
# On sign-off's parasitics only the two timers' difference is left to cover
# (0.025 ns of hold at ff on the routed layout, both corners in one session
# here against one a session there), so the margins are far below the
# flow's. With the flow's 0.10 ns of hold, the round put 939 buffers on a
# layout that already met hold at sign-off. On the flow's own extraction the
# flow's margins stay.
if {$from_signoff} {
    set setup_margin 0.03
    set hold_margin  0.03
} else {
    set setup_margin $::env(SETUP_SLACK_MARGIN)
    set hold_margin  $::env(HOLD_SLACK_MARGIN)
}
global_route -start_incremental
repair_design_helper
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# Unchanged cells are locked while the new and resized ones are legalized,
# so that no other wire has to move.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Wires of every net at a new, resized or moved cell are routed again.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
        lappend changed $inst
    }
}
set touched {}
foreach inst [lsort -unique $changed] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched $net 1
    }
}
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
utl::info FLW 973 "[llength [lsort -unique $changed]] cells new, resized or moved; [dict size $touched] nets routed again"

# ---------------------------------------------------------------- detailed route
source $::env(ECO_TRUNK_TCL)
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# ---------------------------------------------------------------- fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {$from_signoff} {
    define_process_corner -ext_model_index 0 X
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_corners "after the round, flow's extraction"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
