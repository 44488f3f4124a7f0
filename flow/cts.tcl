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
# Every SRAM clock pin is driven by a buf_12 of its own beside the pin,
# which keeps the pin's slew close to the 0.04 ns edge of the macro's
# tables. Each pin is then compared with the mean register arrival at both
# corners. A pin that comes early by more than the tolerance gets one more
# clock buffer in front of its driver, and for a late pin a balancing
# buffer above its driver is taken out, until it lies within the tolerance
# or four steps are spent.
set ::macro_tolerance 0.10
set ::macro_steps     4
set ::clock_driver    sky130_fd_sc_hd__buf_12
set ::driver_reach    30.0

source $::env(SRAM_PINS_TCL)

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

# The input pin of the driver beside a macro clock pin.
proc ::driver_input {iterm} {
    ::buffer_input [[::net_driver [$iterm getNet]] getInst]
}

# A clock buffer beside the pin's driver delays the pin. Each size is
# tried, and the one that brings the pin nearest the register mean stays.
set ::delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}

proc ::delay_macro_pin {iterm serial} {
    set input [::driver_input $iterm]
    set home [$input getNet]
    lassign [::pin_centre $input] x y
    set location [list [expr {$x / double($::tree_dbu)}] [expr {$y / double($::tree_dbu)}]]
    set best ""
    set best_score [::pin_score $iterm]
    foreach master $::delay_cells {
        ::move_input $input $home
        set clock_driver [get_cells [string map {[ \\[ ] \\]} [[$input getInst] getName]]]
        unset_dont_touch $clock_driver
        insert_buffer -buffer_cell $master -load_pins [list [::pin_name $input]] -location $location \
            -buffer_name macro_clock_buffer_$serial -net_name macro_clock_net_$serial
        set_dont_touch $clock_driver
        estimate_parasitics -placement
        set score [::pin_score $iterm]
        set net [$input getNet]
        set buffer [::net_driver $net]
        ::move_input $input $home
        odb::dbInst_destroy [$buffer getInst]
        odb::dbNet_destroy $net
        if {$score < $best_score} {
            set best $master
            set best_score $score
        }
    }
    if {$best eq ""} {
        estimate_parasitics -placement
        return 0
    }
    set clock_driver [get_cells [string map {[ \\[ ] \\]} [[$input getInst] getName]]]
    unset_dont_touch $clock_driver
    insert_buffer -buffer_cell $best -load_pins [list [::pin_name $input]] -location $location \
        -buffer_name macro_clock_buffer_$serial -net_name macro_clock_net_$serial
    set_dont_touch $clock_driver
    estimate_parasitics -placement
    return 1
}

proc ::pin_score {iterm} {
    lassign [::macro_offsets $iterm] slow_offset fast_offset
    expr {max(abs($slow_offset), abs($fast_offset))}
}

# Moves an input pin to another net; the pin's cell may be a kept driver.
proc ::move_input {input net} {
    set cell [get_cells [string map {[ \\[ ] \\]} [[$input getInst] getName]]]
    set kept [[$input getInst] isDoNotTouch]
    unset_dont_touch $cell
    $input disconnect
    $input connect $net
    if {$kept} {
        set_dont_touch $cell
    }
}

proc ::distance {iterm other} {
    lassign [::pin_centre $iterm] x y
    lassign [::pin_centre $other] u v
    expr {(abs($x - $u) + abs($y - $v)) / double($::tree_dbu)}
}

proc ::keep_driver {inst net} {
    set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    set_dont_touch [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
}

# The first buffer above the pin's driver that feeds a single load is a
# balancing stage of the tree. It is bypassed, and taken out only if the
# pin then comes nearer the register mean.
proc ::advance_macro_pin {iterm slow_offset} {
    set net [[::driver_input $iterm] getNet]
    for {set level 0} {$level < 4} {incr level} {
        set driver [::net_driver $net]
        if {$driver eq "" || [llength [$net getBTerms]]} {
            return 0
        }
        set upper_input [::buffer_input [$driver getInst]]
        if {$upper_input eq ""} {
            return 0
        }
        set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
        if {[llength $loads] == 1} break
        set net [$upper_input getNet]
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set load [lindex $loads 0]
    ::move_input $load [$upper_input getNet]
    estimate_parasitics -placement
    set later [lindex [::macro_offsets $iterm] 0]
    if {abs($later) >= abs($slow_offset)} {
        ::move_input $load $net
        estimate_parasitics -placement
        return 0
    }
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    estimate_parasitics -placement
    return 1
}

# The tree gives a macro clock pin a leaf buffer of its own beside it,
# which becomes the pin's driver at the driver's size. Any other pin gets a
# new driver.
set inserted 0
set reused 0
foreach iterm [::macro_clock_pins] {
    set net [$iterm getNet]
    set driver [::net_driver $net]
    if {$driver ne "" && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]] \
        && [::buffer_input [$driver getInst]] ne "" && [::distance $driver $iterm] <= $::driver_reach} {
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ne $::clock_driver} {
            $inst swapMaster [[ord::get_db] findMaster $::clock_driver]
        }
        ::keep_driver $inst $net
        incr reused
    } else {
        ::drive_macro_pin $iterm $::clock_driver 12.0 sram_clock_driver_$inserted
        incr inserted
    }
}
utl::info FLW 958 "macro clock pins: $reused leaf buffers of the tree kept as drivers, $inserted drivers added"
detailed_placement
estimate_parasitics -placement

set steps 0
foreach iterm [::macro_clock_pins] {
    unset -nocomplain added
    for {set step 0} {$step < $::macro_steps} {incr step} {
        lassign [::macro_offsets $iterm] slow_offset fast_offset
        if {abs($slow_offset) <= $::macro_tolerance && abs($fast_offset) <= $::macro_tolerance} break
        if {$slow_offset < 0} {
            if {![::delay_macro_pin $iterm $steps]} {
                utl::warn FLW 952 "[::pin_name $iterm] is early and no buffer brings it nearer, so it stays"
                break
            }
            set added 1
        } elseif {[info exists added] || ![::advance_macro_pin $iterm $slow_offset]} {
            utl::warn FLW 952 "[::pin_name $iterm] is late and no balancing buffer above it can go, or one was just added, so it stays"
            break
        }
        utl::info FLW 953 [format "%s was %+.3f ns at slow and %+.3f ns at fast, %s" [::pin_name $iterm] \
            $slow_offset $fast_offset [expr {$slow_offset < 0 ? "one buffer added" : "one buffer taken out"}]]
        incr steps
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
