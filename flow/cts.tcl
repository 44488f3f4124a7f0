# ============================================================================
# cts.tcl : macro clock pins, constraints and repair after the tree
# ============================================================================

# Sourced by the flow after the tree is built and legalized, with clocks
# propagated and placement parasitics estimated. Hook scripts run inside a
# procedure, so shared names are global.

set ::tree_block [ord::get_db_block]
set ::tree_dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- arrivals
# Midpoint of the early and late arrival of the rising clock at a pin, in
# one corner, as sign-off measures clock latency.
proc ::rising_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 951 "no rising clk arrival at $pin in corner $corner"
    }
    expr {($early + $late) / 2.0}
}

proc ::pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------- macro clock pins
# The tree builder may clock the SRAMs well before or after the registers
# around them. Every macro clock pin is compared with the mean register
# arrival at both corners. A pin that comes early by more than the tolerance
# gets one more clock buffer in front of it, and a late pin that is the only
# load of its buffer is moved up onto that buffer's input, until it lies
# within the tolerance or four steps are spent.
set ::macro_tolerance 0.10
set ::macro_steps     4

set ::register_mean {}
foreach corner {slow fast} {
    dict set ::register_mean $corner [mean_clock_arrival clk $corner]
}

proc ::macro_clock_pins {} {
    set pins {}
    foreach inst [$::tree_block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc ::pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::macro_offsets {iterm} {
    set offsets {}
    foreach corner {slow fast} {
        lappend offsets [expr {[::rising_arrival [::pin_name $iterm] $corner] - [dict get $::register_mean $corner]}]
    }
    return $offsets
}

proc ::net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc ::buffer_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1 || [string match *inv* [[$inst getMaster] getName]]} {
        return ""
    }
    return [lindex $inputs 0]
}

proc ::delay_macro_pin {iterm serial} {
    set driver [::net_driver [$iterm getNet]]
    set master [expr {$driver eq "" ? "sky130_fd_sc_hd__clkbuf_4" : [[[$driver getInst] getMaster] getName]}]
    lassign [::pin_centre $iterm] x y
    insert_buffer -buffer_cell $master -load_pins [list [::pin_name $iterm]] \
        -location [list [expr {$x / double($::tree_dbu)}] [expr {$y / double($::tree_dbu)}]] \
        -buffer_name macro_clock_buffer_$serial -net_name macro_clock_net_$serial
}

proc ::advance_macro_pin {iterm} {
    set net [$iterm getNet]
    set driver [::net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        return 0
    }
    set inst [$driver getInst]
    set input [::buffer_input $inst]
    if {$input eq ""} {
        return 0
    }
    set upper [$input getNet]
    $iterm disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $iterm connect $upper
    return 1
}

set steps 0
foreach iterm [::macro_clock_pins] {
    for {set step 0} {$step < $::macro_steps} {incr step} {
        lassign [::macro_offsets $iterm] slow_offset fast_offset
        if {abs($slow_offset) <= $::macro_tolerance && abs($fast_offset) <= $::macro_tolerance} break
        if {$slow_offset < 0} {
            ::delay_macro_pin $iterm $steps
        } elseif {![::advance_macro_pin $iterm]} {
            utl::warn FLW 952 "[::pin_name $iterm] is late and shares its buffer, so it stays"
            break
        }
        utl::info FLW 953 [format "%s was %+.3f ns at slow and %+.3f ns at fast, %s" [::pin_name $iterm] \
            $slow_offset $fast_offset [expr {$slow_offset < 0 ? "one buffer added" : "one buffer removed"}]]
        incr steps
        estimate_parasitics -placement
    }
}

set worst 0.0
foreach iterm [::macro_clock_pins] {
    lassign [::macro_offsets $iterm] slow_offset fast_offset
    set worst [expr {max($worst, abs($slow_offset), abs($fast_offset))}]
    utl::info FLW 954 [format "%-24s %+.3f ns at slow, %+.3f ns at fast from the register mean" \
        [::pin_name $iterm] $slow_offset $fast_offset]
}
utl::info FLW 955 [format "register mean %.3f ns at slow, %.3f ns at fast; %d steps on macro clock pins, worst offset %.3f ns" \
    [dict get $::register_mean slow] [dict get $::register_mean fast] $steps $worst]
if {$worst > $::macro_tolerance} {
    utl::error FLW 956 [format "a macro clock pin is %.3f ns from the register mean (tolerance %.2f ns)" $worst $::macro_tolerance]
}

# ---------------------------------------------------------------- constraints on the built tree
# Port budgets count from the registers' mean arrival, which exists only now.
# The scan inputs are freed again, as after synthesis, so that shift paths
# get hold repair.
source $::env(TREE_SDC_FILE)
source $::env(TREE_SCAN_TCL)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 3
foreach corner {slow fast} {
    utl::info FLW 957 [format "after the tree, %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner]]
}

write_def $::env(RESULTS_DIR)/4_cts.def
