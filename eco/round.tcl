# ============================================================================
# round.tcl : the release 1.2 functional ECO on the routed release 1.1 layout
# ============================================================================

# Run by the flow's run target in variant eco_1_2, with
#   ECO_PATCH    the patch data of eco/cone_patch.py
#   ECO_SCRIPTS  this folder
#   CLOCK_TCL    scripts/clock_report.tcl, for the report inside the round
#   ECO_ROUTE_TCL  the hook of the tools that places and routes the edits
#   ECO_TRUNK_TCL  the hook that holds clock trunks to their layers
# Writes 6_1_fill.odb and its constraints, which the final report and the
# GDS merge of the variant take, and eco_1_patch.odb before routing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set started [clock seconds]

source $::env(ECO_SCRIPTS)/../flow/spares.tcl
foreach script {netlist place scan fill} {
    source $::env(ECO_SCRIPTS)/$script.tcl
}
source $::env(ECO_PATCH)
source $::env(RULES_TCL)
source $::env(CLOCK_TCL)
source $::env(ECO_ROUTE_TCL)

# The padding rule counts every pin but the supplies: flow/rules.tcl counts
# signal pins alone and leaves out the clock pin of the flip-flops, which the
# frozen placement keeps. The round's own cells take the rule in full, set on
# them alone, since a rule on a master would also judge the locked start
# cells and have the router take up their wires.
proc eco::pad_new_cells {} {
    set block [eco::block]
    set padded {}
    foreach name $eco::created_cells {
        set inst [$block findInst $name]
        set pins 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr pins
            }
        }
        if {$pins >= 6} {
            lappend padded $inst
        }
    }
    if {[llength $padded]} {
        set_placement_padding -instances $padded -left 1 -right 1
    }
    utl::info FLW 1258 "padding of one site on each side for [llength $padded] new cells"
}

proc eco::report_corners {stage} {
    foreach corner {slow fast} {
        utl::info FLW 1250 [format "%s, %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner]]
    }
}

proc eco::elapsed {step} {
    utl::info FLW 1251 "$step done after [expr {[clock seconds] - $::started}] s"
}

# New registers sit among the registers of their branch: the counters beside
# the frame count in the band, the new held bits and status copies with
# their own words (same name, found without a rule).
set eco::neighbours {
    u_frame.stat_det* u_frame.stat_frames*
    u_frame.stat_sfd* u_frame.stat_frames*
}

# ---------------------------------------------------------------- start
eco::record_fillers
remove_fillers
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
estimate_parasitics -global_routing
eco::report_corners "start"
eco_follow

# ---------------------------------------------------------------- spares
# The spare clusters go first, so that the crowded channel beside the
# status registers keeps one; the patch's cells then take the sites left.
place_spares
eco::elapsed "spares"

# ---------------------------------------------------------------- patch
eco::apply_patch
eco::pad_new_cells
eco::place_new_cells
eco::lock_start
detailed_placement
eco::hook_new_cells
set placed [eco_follow]
utl::info FLW 1252 "patch placed: $placed"
eco::elapsed "patch"

# ---------------------------------------------------------------- scan
set new_registers {}
foreach name $::eco_new_registers {
    lappend new_registers [eco::db_name $name]
}
eco::trace_chains
eco::stitch $new_registers
eco::elapsed "stitching"

# ---------------------------------------------------------------- constraints again
# The start's constraints name pins one by one; read from the project's
# file again, the crossing exceptions and port budgets find the new
# registers too. The scan inputs are freed as in the flow.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source $::env(TREE_SDC_FILE)
source $::env(TREE_SCAN_TCL)
set_propagated_clock [all_clocks]


# ---------------------------------------------------------------- repair on the changed nets
# Start cells and the nets that the patch left alone are held, so that
# repair buffers and sizes only the patch's own nets and cells.
set changed_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_nets $name]} {
        dict set changed_nets $name 1
    }
}
foreach name [concat $eco::created_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set changed_nets [$net getName] 1
        }
    }
}
foreach pin $eco::rewired_pins {
    lassign [split $pin /] inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    dict set changed_nets [$net getName] 1
}
set held_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $eco::start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held_cells
    }
}
set held_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![dict exists $changed_nets [$net getName]]} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
utl::info FLW 1253 "$held_cells start cells and $held_nets nets held; [dict size $changed_nets] nets open to repair"
eco_follow
estimate_parasitics -global_routing
eco::report_corners "patch, before repair"
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach inst [$block getInsts] {
    if {[dict exists $eco::start_cells [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}
set routed [eco_follow]
utl::info FLW 1254 "repair placed and routed globally: $routed"
estimate_parasitics -global_routing
eco::report_corners "after repair, global routes"
eco::elapsed "repair"

# ---------------------------------------------------------------- clock report inside the round
# Start nets keep their detailed wires, which the extraction reads exactly;
# the patch's nets have global routes only. On the start layout this gave
# the clock report's own figures within 1 ps. Both corners are loaded here,
# so the arrivals are the slow corner's; the report at each corner alone
# runs on the finished layout.
orfs_write_db $::env(RESULTS_DIR)/eco_1_patch.odb
eco_extract_for_timing $::env(RCX_RULES)
set clock_failures [clock_report "slow, before detailed routing"]
if {$clock_failures} {
    utl::error FLW 1255 "the clock report fails inside the round, before detailed routing"
}

# ---------------------------------------------------------------- detailed route
source $::env(ECO_TRUNK_TCL)
set routed [eco_follow_detailed $::env(REPORTS_DIR)/eco_drc.rpt]
utl::info FLW 1256 "detailed route: $routed"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
eco::elapsed "detailed route"

# ---------------------------------------------------------------- fillers and supplies
eco::unlock_start
eco::restore_fillers
filler_placement -prefix eco_fill_ $::env(FILL_CELLS)
global_connect
check_placement

# ---------------------------------------------------------------- record
set added {}
set removed {}
set moved {}
set now {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    dict set now $name 1
    if {![dict exists $eco::start_cells $name]} {
        lappend added $name
    }
}
dict for {name -} $eco::start_cells {
    if {![dict exists $now $name]} {
        lappend removed $name
    }
}
set record [open $::env(REPORTS_DIR)/eco_changes.txt w]
puts $record "cells added [llength $added]"
puts $record "cells removed [llength $removed]"
puts $record "start fillers removed [llength $eco::fillers_removed]"
puts $record "start pins rewired [llength $eco::rewired_pins]"
foreach name $removed {
    puts $record "removed $name"
}
foreach name $eco::fillers_removed {
    puts $record "filler_removed $name"
}
foreach name $added {
    set inst [$block findInst $name]
    puts $record "added $name [[$inst getMaster] getName] [$inst getLocation]"
}
foreach pin $eco::rewired_pins {
    puts $record "rewired $pin"
}
foreach entry $eco::stitched {
    puts $record "stitched $entry"
}
close $record
utl::info FLW 1257 "[llength $added] cells added, [llength $removed] removed, [llength $eco::fillers_removed] start fillers gave way"

extract_parasitics -ext_model_file $::env(RCX_RULES)
eco::report_corners "after the round, flow's extraction"
eco::elapsed "round"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
