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
# tables, and that buffer by the pin's clock gate. Each pin is then
# compared with the mean register arrival at both corners. A pin that comes
# early by more than the tolerance gets one more clock buffer in front of
# its gate. A late pin takes its gate's clock from higher up the tree, or
# loses a balancing buffer above its driver where it has no gate, until it
# lies within the tolerance or four steps are spent. The tolerance leaves
# 0.04 ns of the clock report's 0.192 ns to routing.
set ::macro_tolerance 0.15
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

# The clock gate in front of a pin's driver, or nothing.
proc ::pin_gate {iterm} {
    set driver [::net_driver [[::driver_input $iterm] getNet]]
    if {$driver eq "" || ![string match *sdlclkp* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    return [$driver getInst]
}

# Where the pin's delay is set: the clock pin of its gate, else its driver's
# input, so that a gate keeps driving only the buffer beside the pin.
proc ::delay_input {iterm} {
    set gate [::pin_gate $iterm]
    if {$gate ne ""} {
        return [$gate findITerm CLK]
    }
    return [::driver_input $iterm]
}

# A clock buffer beside the pin's driver delays the pin. Each size is
# tried, and the one that brings the pin nearest the register mean stays.
set ::delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}

proc ::delay_macro_pin {iterm serial} {
    set input [::delay_input $iterm]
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
    set net [[::delay_input $iterm] getNet]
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

# A late gated pin takes its gate's clock from a net higher up the tree,
# of the same phase, whichever brings the pin nearest the register mean.
# Drivers left without a load are taken out.
proc ::single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        return ""
    }
    return [lindex $inputs 0]
}

proc ::prune_net {net} {
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [::net_driver $net]
        if {$driver eq ""} return
        set input [::single_input [$driver getInst]]
        set upper [expr {$input eq "" ? "" : [$input getNet]}]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        if {$upper eq ""} return
        set net $upper
    }
}

# The latest offset over the other macro clock pins, which a move must not
# make worse.
proc ::others_score {iterm} {
    set worst 0.0
    foreach other [::macro_clock_pins] {
        if {$other ne $iterm} {
            set worst [expr {max($worst, [::pin_score $other])}]
        }
    }
    return $worst
}

proc ::advance_gate_pin {iterm} {
    set clock_pin [::delay_input $iterm]
    set home [$clock_pin getNet]
    set best $home
    set best_score [::pin_score $iterm]
    set others [::others_score $iterm]
    set net $home
    set inverted 0
    for {set level 0} {$level < 8} {incr level} {
        set driver [::net_driver $net]
        if {$driver eq "" || [llength [$net getBTerms]]} break
        set input [::single_input [$driver getInst]]
        if {$input eq ""} break
        if {[string match *inv* [[[$driver getInst] getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [$input getNet]
        if {$inverted} continue
        ::move_input $clock_pin $net
        estimate_parasitics -placement
        set slow_offset [lindex [::macro_offsets $iterm] 0]
        set score [::pin_score $iterm]
        if {$score < $best_score && [::others_score $iterm] <= max($others, $::macro_tolerance)} {
            set best $net
            set best_score $score
        }
        if {$slow_offset < 0} break
    }
    ::move_input $clock_pin $best
    if {$best ne $home} {
        ::prune_net $home
    }
    estimate_parasitics -placement
    return [expr {$best ne $home}]
}

# A late gated pin whose gate cannot take its clock from higher up (the
# nets above are driven by small tree buffers, so a far load only slows
# them) speeds up its own branch instead: each of the five tree cells
# above its gate is tried at the larger sizes of its kind, and the size
# that brings the pin nearest the register mean stays, if no other macro
# clock pin gets worse than the tolerance. The registers under that cell
# come earlier with it; the register gates below and the routed balance
# take them back.
set ::speed_cells {
    buf    {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
            sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
    inv    {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
            sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16}
}

proc ::speed_gate_pin {iterm} {
    set net [[::delay_input $iterm] getNet]
    set best_score [::pin_score $iterm]
    set others [::others_score $iterm]
    set best ""
    for {set level 0} {$level < 5} {incr level} {
        set driver [::net_driver $net]
        if {$driver eq "" || [llength [$net getBTerms]]} break
        set inst [$driver getInst]
        set input [::single_input $inst]
        if {$input eq "" || [$inst isDoNotTouch]} break
        set home [$inst getMaster]
        set kind [expr {[string match *inv* [$home getName]] ? "inv" : "buf"}]
        if {![string match *buf* [$home getName]] && $kind eq "buf"} break
        foreach name [dict get $::speed_cells $kind] {
            if {$name eq [$home getName]} continue
            $inst swapMaster [[ord::get_db] findMaster $name]
            estimate_parasitics -placement
            set score [::pin_score $iterm]
            if {$score < $best_score && [::others_score $iterm] <= max($others, $::macro_tolerance)} {
                set best [list $inst $name]
                set best_score $score
            }
        }
        $inst swapMaster $home
        set net [$input getNet]
    }
    if {$best eq ""} {
        estimate_parasitics -placement
        return 0
    }
    lassign $best inst name
    $inst swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    utl::info FLW 949 [format "%s: %s above its gate resized to %s" [::pin_name $iterm] [$inst getName] $name]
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

# The tree may have put leaf stages between a macro clock gate and its pin.
# They are taken out, so that the gate drives the pin's driver alone.
set stages_removed 0
foreach iterm [::macro_clock_pins] {
    set input [::driver_input $iterm]
    if {$input eq ""} continue
    set net [$input getNet]
    set chain 0
    set inversions 0
    while {[llength [$net getITerms]] == 2} {
        set upper [::net_driver $net]
        if {$upper eq ""} break
        set master [[[$upper getInst] getMaster] getName]
        if {[string match *sdlclkp* $master]} {
            if {$chain > 0 && $inversions % 2 == 0} {
                set top [$input getNet]
                ::move_input $input $net
                ::prune_net $top
                incr stages_removed $chain
            }
            break
        }
        set upper_input [::single_input [$upper getInst]]
        if {$upper_input eq ""} break
        if {[string match *inv* $master]} {
            incr inversions
        }
        set net [$upper_input getNet]
        incr chain
    }
}
utl::info FLW 960 "macro clock pins: $stages_removed tree stages between gates and pin drivers taken out"

# Each macro clock gate stands beside its pin's driver, on the side away
# from the macro, and its output net is kept as it is.
set gates_moved 0
foreach iterm [::macro_clock_pins] {
    set gate [::pin_gate $iterm]
    if {$gate eq ""} continue
    set driver [[::net_driver [$iterm getNet]] getInst]
    lassign [::point_in_front $iterm 12.0] near_x near_y
    lassign [::point_in_front $iterm 20.0] far_x far_y
    set box [$driver getBBox]
    $gate setLocation [expr {[$box xMin] + round(($far_x - $near_x) * $::tree_dbu)}] \
        [expr {[$box yMin] + round(($far_y - $near_y) * $::tree_dbu)}]
    $gate setPlacementStatus PLACED
    ::keep_driver $gate [[::driver_input $iterm] getNet]
    incr gates_moved
}
utl::info FLW 959 "macro clock pins: $gates_moved gates placed beside their pin's driver"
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
        } elseif {[info exists added] || ([::pin_gate $iterm] ne "" && ![::advance_gate_pin $iterm]
                                              && ![::speed_gate_pin $iterm])
                  || ([::pin_gate $iterm] eq "" && ![::advance_macro_pin $iterm $slow_offset])} {
            utl::warn FLW 952 "[::pin_name $iterm] is late and no balancing buffer above it can go, or one was just added, so it stays"
            break
        }
        utl::info FLW 953 [format "%s was %+.3f ns at slow and %+.3f ns at fast, %s" [::pin_name $iterm] \
            $slow_offset $fast_offset [expr {$slow_offset < 0 ? "one buffer added" : "moved up the tree"}]]
        incr steps
    }
}

# A pin late at slow by more than the tolerance but within the clock
# report's bound is left to the routed balance (clock_balance.tcl), which
# speeds late macro clock pins as it does late registers; an early pin, a
# pin off at fast, or one beyond the bound stops the flow.
set ::macro_late_bound 0.192
set worst 0.0
set worst_late 0.0
foreach iterm [::macro_clock_pins] {
    lassign [::macro_offsets $iterm] slow_offset fast_offset
    if {$slow_offset > $::macro_tolerance && $slow_offset <= $::macro_late_bound} {
        set worst_late [expr {max($worst_late, $slow_offset)}]
        set worst [expr {max($worst, abs($fast_offset))}]
        utl::warn FLW 950 [format "%s is %+.3f ns late at slow, left to the routed balance" [::pin_name $iterm] $slow_offset]
    } else {
        set worst [expr {max($worst, abs($slow_offset), abs($fast_offset))}]
    }
    utl::info FLW 954 [format "%-24s %+.3f ns at slow, %+.3f ns at fast from the register mean" \
        [::pin_name $iterm] $slow_offset $fast_offset]
}
utl::info FLW 955 [format "register mean %.3f ns at slow, %.3f ns at fast; %d steps on macro clock pins, worst offset %.3f ns, latest pin left to the routed balance %+.3f ns" \
    [dict get $::register_mean slow] [dict get $::register_mean fast] $steps $worst $worst_late]
if {$worst > $::macro_tolerance} {
    utl::error FLW 956 [format "a macro clock pin is %.3f ns from the register mean (tolerance %.2f ns)" $worst $::macro_tolerance]
}

# ---------------------------------------------------------------- register gates
# The tree counts a clock gate as a buffer, so a gated group can come out
# late as a whole. Such a gate takes its clock from higher up the tree, of
# the same phase, where its registers lie nearest the mean of all registers
# at the slow corner, provided no other register comes more than
# gate_load_step later than before, which the gate's own load on its new
# net allows for. What routing adds is balanced after detailed routing
# (clock_balance.tcl).
set ::gate_tolerance 0.08
set ::gate_lead      0.0
set ::gate_load_step 0.02

proc ::gate_register_pins {gate} {
    set pins {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} continue
            if {[$load findITerm Q] ne "NULL" || [$load findITerm Q_N] ne "NULL"} {
                lappend pins [get_pins [string map {[ \\[ ] \\]} "[$load getName]/[[$iterm getMTerm] getName]"]]
                continue
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $pins
}

set ::all_register_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {![[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
        lappend ::all_register_pins $pin
    }
}

# Earliest and latest offset of the pins from the mean of all registers
proc ::spread_offsets {pins} {
    set total 0.0
    foreach pin $::all_register_pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$total / [llength $::all_register_pins]}]
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    list [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
}

proc ::balance_gate {gate} {
    set pins [::gate_register_pins $gate]
    if {![llength $pins]} {
        return 0
    }
    set clock_pin [$gate findITerm CLK]
    set home [$clock_pin getNet]
    lassign [::spread_offsets $pins] early late
    if {$late + $::gate_lead <= $::gate_tolerance} {
        return 0
    }
    set best $home
    set best_score [expr {max(abs($early + $::gate_lead), abs($late + $::gate_lead))}]
    set latest [lindex [::spread_offsets $::all_register_pins] 1]
    set net $home
    set inverted 0
    for {set level 0} {$level < 8} {incr level} {
        set driver [::net_driver $net]
        if {$driver eq "" || [llength [$net getBTerms]]} break
        set input [::single_input [$driver getInst]]
        if {$input eq ""} break
        if {[string match *inv* [[[$driver getInst] getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [$input getNet]
        if {$inverted} continue
        ::move_input $clock_pin $net
        estimate_parasitics -placement
        lassign [::spread_offsets $pins] early late
        set score [expr {max(abs($early + $::gate_lead), abs($late + $::gate_lead))}]
        set others [lindex [::spread_offsets $::all_register_pins] 1]
        utl::info FLW 966 [format "%s: clock from %s gives %+.3f to %+.3f ns, latest register %+.3f ns (was %+.3f)" \
            [$gate getName] [$net getName] $early $late $others $latest]
        if {$score < $best_score && $others <= max($latest + $::gate_load_step, $::gate_tolerance)} {
            set best $net
            set best_score $score
        }
        if {$early + $::gate_lead < -$::gate_tolerance} break
    }
    ::move_input $clock_pin $best
    if {$best ne $home} {
        ::prune_net $home
    }
    estimate_parasitics -placement
    lassign [::spread_offsets $pins] early late
    utl::info FLW 964 [format "%s: %d registers now %+.3f to %+.3f ns from the mean at slow%s" [$gate getName] \
        [llength $pins] $early $late [expr {$best ne $home ? ", clock taken from higher up" : ", no better net above"}]]
    return [expr {$best ne $home}]
}

set register_gates {}
foreach inst [$::tree_block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend register_gates $inst
    }
}
set gates_advanced 0
foreach inst $register_gates {
    incr gates_advanced [::balance_gate $inst]
}
utl::info FLW 965 "register gates: $gates_advanced take their clock from higher up the tree"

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
