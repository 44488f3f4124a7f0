# ============================================================================
# clock_sizes.tcl : clk tree levels sized towards the register mean
# ============================================================================

# The designed levels keep their cells and places; only sizes change. A
# light leaf may take a delay buffer of the clock family as its driver, so
# that it comes no earlier than the others without a stage of its own.
# No size may leave a sink's clock slew above CLOCK_SINK_SLEW at ss, nor a
# tree cell's output slew above CLOCK_STAGE_SLEW.
# Working down the tree, each tap, then the load cells of each gate-level
# cell, then each gate-level cell, then each leaf driver takes the size that
# brings the sinks below it nearest the registers' mean at ss, as long as the fast corner's offset does not grow
# past CLOCK_SIZE_FAST_LIMIT. Sinks are the register and SRAM clock pins.

set ::size_choices {
    tap   {sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
           sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__clkinv_16}
    sram  {sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinvlp_2
           sky130_fd_sc_hd__clkinvlp_4}
    gate  {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
    load  {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
           sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
    leaf  {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
           sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
           sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_1
           sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2}
}

proc ::tree_level {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clk_tap_r* $name]} {
        return tap
    } elseif {[string match clk_sram_r* $name]} {
        return sram
    } elseif {[string match *sdlclkp* $master]} {
        return gate
    } elseif {[string match clk_leaf_* $name]} {
        return leaf
    } elseif {[string match clk_load_r* $name]} {
        return load
    }
    return ""
}

# Register and SRAM clock pins below a cell, as the timer names them
proc ::sinks_below {inst} {
    set pins {}
    set queue [list [[::output_pin $inst] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock] || [$load findITerm Q] ne "NULL" || [$load findITerm Q_N] ne "NULL"} {
                lappend pins [get_pins [string map {\\ ""} "[$load getName]/[[$iterm getMTerm] getName]"]]
                continue
            }
            set output [::output_pin $load]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return $pins
}

# Cells without an output, such as antenna diodes, return nothing.
proc ::output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc ::register_means {} {
    set slow 0.0
    set fast 0.0
    set pins [all_registers -clock [get_clocks clk] -clock_pins]
    set count 0
    foreach pin $pins {
        if {[string match *u_macro* [get_full_name $pin]]} continue
        set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
        set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
        incr count
    }
    list [expr {$slow / $count}] [expr {$fast / $count}]
}

# Mean offset of a set of pins from the register means at both corners
proc ::offsets {pins means} {
    lassign $means slow_mean fast_mean
    set slow 0.0
    set fast 0.0
    foreach pin $pins {
        set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
        set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
    }
    set count [llength $pins]
    list [expr {$slow / $count - $slow_mean}] [expr {$fast / $count - $fast_mean}]
}

proc ::driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

# Largest slew at the sinks below a leaf, or at a tree cell's output
proc ::slew_ok {inst level pins} {
    if {$level in {leaf load}} {
        set limit $::env(CLOCK_SINK_SLEW)
    } else {
        set pins [list [get_pins [string map {\\ ""} "[$inst getName]/[[[::output_pin $inst] getMTerm] getName]"]]]
        set limit $::env(CLOCK_STAGE_SLEW)
    }
    foreach pin $pins {
        if {[get_property $pin slew_max_rise] > $limit || [get_property $pin slew_max_fall] > $limit} {
            return 0
        }
    }
    return 1
}

proc ::size_level {level {window 0.0}} {
    set means [::register_means]
    set changed 0
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[::tree_level $inst] eq $level} {
            lappend cells $inst
        }
    }
    foreach inst $cells {
        if {$level eq "load"} {
            set pins [::sinks_below [[::driver_pin [[$inst findITerm A] getNet]] getInst]]
        } else {
            set pins [::sinks_below $inst]
        }
        if {![llength $pins]} continue
        set own [[$inst getMaster] getName]
        set best $own
        lassign [::offsets $pins $means] slow fast
        set best_score [expr {abs($slow)}]
        if {![::slew_ok $inst $level $pins]} {
            set best_score 1e9
        } elseif {$best_score <= $window} continue
        foreach master [dict get $::size_choices $level] {
            if {$master eq $own} continue
            $inst swapMaster [[ord::get_db] findMaster $master]
            lassign [::offsets $pins $means] slow fast
            if {abs($slow) < $best_score - 0.002 && abs($fast) <= max($::env(CLOCK_SIZE_FAST_LIMIT), abs($slow))
                && [::slew_ok $inst $level $pins]} {
                set best $master
                set best_score [expr {abs($slow)}]
            }
        }
        if {$best ne [[$inst getMaster] getName]} {
            $inst swapMaster [[ord::get_db] findMaster $best]
        }
        if {$best ne $own} {
            incr changed
            if {[$inst getPlacementStatus] eq "FIRM"} {
                $inst setPlacementStatus PLACED
                lappend ::unfixed $inst
            }
        }
    }
    utl::info FLW 1030 "$level level: $changed of [llength $cells] cells resized towards the register mean"
    return $changed
}

# Top-tree cells stand FIRM; a resized one is legalized again and then
# fixed once more.
set ::unfixed {}
proc ::fix_again {} {
    foreach inst $::unfixed {
        $inst setPlacementStatus FIRM
    }
    set ::unfixed {}
}

# ---------------------------------------------------------------- tap loads
# A resized tap changes the load of the node above it and so the arrival
# of every region below that node, and nodes differ in wire. After the taps
# are sized, the load cells beside them take the masters that bring every
# node's load, wire included, nearest to that of the most loaded node with
# its load cells at the smallest master.
set ::load_choices {sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
    sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__clkinv_16}

proc ::input_capacitance {master} {
    get_property [lindex [get_lib_pins */$master/A] 0] capacitance
}

proc ::balance_tap_loads {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clk_load_tap_* [$inst getName]]} {
            dict lappend nets [[$inst findITerm A] getNet] $inst
        }
    }
    set smallest [::input_capacitance [lindex $::load_choices 0]]
    set bases {}
    set target 0.0
    dict for {net loads} $nets {
        set base [get_property [get_nets [$net getName]] capacitance]
        foreach inst $loads {
            set base [expr {$base - [::input_capacitance [[$inst getMaster] getName]]}]
        }
        dict set bases $net $base
        set target [expr {max($target, $base + [llength $loads] * $smallest)}]
    }
    set changed 0
    set misses {}
    dict for {net loads} $nets {
        set needed [expr {$target - [dict get $bases $net]}]
        set left [llength $loads]
        foreach inst $loads {
            set share [expr {$needed / $left}]
            set best ""
            foreach master $::load_choices {
                set capacitance [::input_capacitance $master]
                if {$best eq "" || abs($capacitance - $share) < abs($best_capacitance - $share)} {
                    set best $master
                    set best_capacitance $capacitance
                }
            }
            if {$best ne [[$inst getMaster] getName]} {
                $inst swapMaster [[ord::get_db] findMaster $best]
                incr changed
                if {[$inst getPlacementStatus] eq "FIRM"} {
                    $inst setPlacementStatus PLACED
                    lappend ::unfixed $inst
                }
            }
            set needed [expr {$needed - $best_capacitance}]
            incr left -1
        }
        lappend misses [format %.0f [expr {1000 * $needed}]]
    }
    utl::info FLW 1031 [format "tap loads: %d of %d load cells resized towards %.3f pF a node; left over by node (fF): %s" \
        $changed [llength [concat {*}[dict values $nets]]] $target [join $misses " "]]
    return $changed
}

proc ::size_tree {} {
    foreach round {1 2} {
        foreach level {tap sram load gate leaf} {
            ::size_level $level
            if {$level eq "tap"} {
                ::balance_tap_loads
            }
        }
    }
}
