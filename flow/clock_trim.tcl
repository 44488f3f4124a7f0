# ============================================================================
# clock_trim.tcl : routed clk regions trimmed to the register mean
# ============================================================================

# The tree step sizes the designed levels on estimated wires. Here the
# routed layout is extracted as the final report extracts it, and the same
# sizing runs again on the extracted parasitics: each region's tap-level
# cells first, up or down, then the gate level with its load cells and the
# leaves whose sinks lie more than CLOCK_TRIM_WINDOW from the mean. Resized cells are
# legalized in place and their nets routed again. Before and after, each
# region's sinks are written to clock_trim.txt. The trunk pin access repair
# runs after it.

source $::env(PRE_DETAIL_ROUTE_TCL)
source $::env(CLOCK_SIZES_TCL)

set ::trim_block [ord::get_db_block]

proc ::extract_routed {} {
    extract_parasitics -ext_model_file $::env(BALANCE_RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_2_trim.spef
    read_spef $::env(RESULTS_DIR)/5_2_trim.spef
}
define_process_corner -ext_model_index 0 X
::extract_routed

# ---------------------------------------------------------------- regions
# Register and SRAM clock pins of each tap, with the tap's and its SRAM
# inverters' masters
proc ::region_table {} {
    lassign [::register_means] slow_mean fast_mean
    set rows {}
    foreach inst [$::trim_block getInsts] {
        if {![regexp {^clk_tap_r(\d+[a-z])$} [$inst getName] -> region]} continue
        set pins [::sinks_below $inst]
        if {![llength $pins]} continue
        set slow {}
        set fast {}
        foreach pin $pins {
            lappend slow [expr {[get_property $pin arrival_max_rise] - $slow_mean}]
            lappend fast [expr {[get_property $pin arrival_min_rise] - $fast_mean}]
        }
        set sram [$::trim_block findInst clk_sram_r[string range $region 0 end-1]]
        if {![string match *a $region]} {
            set sram ""
        }
        dict set rows $region [list [llength $pins] [::mean $slow] [tcl::mathfunc::min {*}$slow] \
            [tcl::mathfunc::max {*}$slow] [::mean $fast] [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]] \
            [expr {$sram in {"" NULL} ? "-" : [string map {sky130_fd_sc_hd__ ""} [[$sram getMaster] getName]]}]]
    }
    list $slow_mean $fast_mean $rows
}

proc ::mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc ::spread_line {stage} {
    lassign [::clock_sinks] registers macros
    lassign [::register_means] slow_mean fast_mean
    set low 1e9
    set high -1e9
    foreach pin [concat $registers $macros] {
        set offset [expr {[get_property $pin arrival_max_rise] - $slow_mean}]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
    }
    utl::info FLW 1040 [format "%s: register mean %.3f ns at ss, %.3f ns at ff; sinks %+.3f to %+.3f ns from it at ss" \
        $stage $slow_mean $fast_mean $low $high]
    foreach scene {slow fast} {
        utl::info FLW 1041 [format "%s, %s: setup WNS %.3f ns, hold WNS %.3f ns" $stage $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}

source $::env(CLOCK_REPORT_TCL)
::spread_line "routed"
set before [::region_table]

# ---------------------------------------------------------------- trim
set sizes_before {}
foreach inst [$::trim_block getInsts] {
    dict set sizes_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set ::trim_window $::env(CLOCK_TRIM_WINDOW)
set trimmed 0
foreach level {tap sram load gate leaf} {
    incr trimmed [::size_level $level $::trim_window]
    if {$level eq "tap"} {
        incr trimmed [::balance_tap_loads]
    }
}

# ---------------------------------------------------------------- routing
# The trim moves clock arrivals after the flow's hold repair, so hold is
# repaired again on the extracted parasitics where it fell below the margin.
set hold_low [expr {[worst_slack -min] < $::env(CLOCK_TRIM_HOLD)}]
if {$trimmed || $hold_low} {
    source $::env(RULES_TCL)
    global_route -start_incremental
    if {$hold_low} {
        set before_cells [llength [$::trim_block getInsts]]
        repair_timing -hold -hold_margin $::env(CLOCK_TRIM_HOLD)
        utl::info FLW 1043 "[expr {[llength [$::trim_block getInsts]] - $before_cells}] hold buffers added after the trim"
    }
    foreach inst $::unfixed {
        $inst setPlacementStatus PLACED
    }
    set moved {}
    foreach inst [$::trim_block getInsts] {
        set name [$inst getName]
        if {![dict exists $sizes_before $name]} {
            lappend moved $inst
            continue
        }
        if {[lindex [dict get $sizes_before $name] 0] ne [[$inst getMaster] getName]} {
            lappend moved $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::trim_block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    ::fix_again

    set touched {}
    foreach inst [$::trim_block getInsts] {
        set name [$inst getName]
        if {[dict exists $sizes_before $name]} {
            lassign [dict get $sizes_before $name] master x y
        } else {
            set master ""
        }
        if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set touched $net 1
            }
        }
    }
    foreach net [dict keys $touched] {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    utl::info FLW 1042 "$trimmed clock cells resized, [dict size $touched] nets routed again"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
    ::extract_routed
}
::spread_line "trimmed"
set after [::region_table]

# ---------------------------------------------------------------- table
set table [open $::env(REPORTS_DIR)/clock_trim.txt w]
puts $table [format "Clock trim at ss: register mean %.3f ns before, %.3f ns after; %d cells resized\n" \
    [lindex $before 0] [lindex $after 0] $trimmed]
puts $table [format "%-7s %6s  %-28s  %-28s  %-20s  %-20s" region sinks "before: mean, min, max" \
    "after: mean, min, max" "tap before, after" "SRAM before, after"]
dict for {region row} [lindex $before 2] {
    lassign $row count mean low high fast tap sram
    lassign [dict get [lindex $after 2] $region] - mean2 low2 high2 fast2 tap2 sram2
    puts $table [format "r%s    %6d  %+.3f %+.3f %+.3f          %+.3f %+.3f %+.3f          %-9s %-9s  %-9s %-9s" \
        $region $count $mean $low $high $mean2 $low2 $high2 $tap $tap2 $sram $sram2]
}
close $table

source [file join [file dirname [info script]] trunk_repair.tcl]
