# ============================================================================
# clock_balance.tcl : late clock branches sped up after routing
# ============================================================================

# The tree step balances its branches on estimated wires. Routed and
# extracted, a branch north of the band came out up to 0.19 ns after the
# registers' mean at ss, against 0.06 ns estimated, because its leaf
# drivers see slow edges from long trunk and leaf wires. Here the routed
# layout is extracted as the final report extracts it, and each branch whose
# registers all lie late gets a larger buffer at its top, so that the
# latest register or macro clock pin comes back within BALANCE_TARGET of
# the registers' mean. A walk up the tree passes clock gates by their CLK
# pin, and a size stays only if it brings the latest sinks earlier. Where
# no size helps, a late SRAM clock pin may have its gate moved up the tree,
# a late group of gated registers may have its gate moved up with a smaller
# gate, a buffer of one load in a balancing chain above a late branch may
# be taken out, and a buffer of the largest size whose load slows its edge
# may have its load split with a second buffer. A sink that none of these
# helps is set aside, and the rounds go on with the next latest one. A gate
# move or a chain buffer taken out ends the pass. Only resized and added
# cells and moved gates move; their nets are routed again. The trunk pin
# access repair runs after it.

source $::env(PRE_DETAIL_ROUTE_TCL)

set ::balance_block  [ord::get_db_block]
set ::balance_period [get_property [get_clocks clk] period]
set ::balance_target $::env(BALANCE_TARGET)
set ::balance_floor  [expr {-$::balance_target}]
set ::balance_rounds 30
set ::balance_passes 6

# The extraction reaches the timer through a SPEF, as in the final report.
proc ::extract_routed {} {
    extract_parasitics -ext_model_file $::env(BALANCE_RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_2_balance.spef
    read_spef $::env(RESULTS_DIR)/5_2_balance.spef
}
define_process_corner -ext_model_index 0 X
::extract_routed

# ---------------------------------------------------------------- arrivals
# Late rising arrival at the slow corner, as the clock report reads it.
set ::register_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {![$master isBlock]} {
        lappend ::register_pins [get_full_name $pin]
    }
}

# Macro clock pins are held to the same bound from the registers' mean.
set ::macro_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {[$master isBlock]} {
        lappend ::macro_pins [get_full_name $pin]
    }
}

proc ::arrival {pin} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        utl::error FLW 997 "no clock arrival at $pin"
    }
    return $arrival
}

proc ::register_arrivals {} {
    set arrivals {}
    foreach pin $::register_pins {
        dict set arrivals $pin [::arrival $pin]
    }
    return $arrivals
}

proc ::mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Register clock pins below a clock buffer, through buffers, inverters and
# clock gates, named as the timer names them (the database escapes brackets)
proc ::subtree_pins {inst} {
    set pins {}
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} continue
            if {[$load findITerm Q] ne "NULL" || [$load findITerm Q_N] ne "NULL"} {
                lappend pins [string map {\\ ""} "[$load getName]/[[$iterm getMTerm] getName]"]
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

# The next stage up the tree; a clock gate's is the driver of its CLK pin.
proc ::tree_driver {inst} {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm CLK] getNet]
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                return [$other getInst]
            }
        }
        return "NULL"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    return [$other getInst]
                }
            }
        }
    }
    return "NULL"
}

proc ::leaf_driver {pin} {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# Larger cells of the same kind; clock gates, and anything else, keep
# their size. A bufinv cell is a buffer and an inverter in one, with about
# twice an inverter's own delay (a bufinv_8 took 0.485 ns for 0.061 pF on
# the late half of the tree), so inverters of its drive or more may stand
# in for it as well.
proc ::larger_masters {master} {
    if {[regexp {^sky130_fd_sc_hd__bufinv_(\d+)$} $master -> size]} {
        set larger [expr {$size < 16 ? {sky130_fd_sc_hd__bufinv_16} : {}}]
        foreach kind {sky130_fd_sc_hd__clkinv sky130_fd_sc_hd__inv} {
            foreach other {8 16} {
                if {$other >= $size} {
                    lappend larger ${kind}_$other
                }
            }
        }
        return $larger
    }
    if {![regexp {^(sky130_fd_sc_hd__(?:clkbuf|buf|clkinv|inv))_(\d+)$} $master -> kind size]} {
        return {}
    }
    set sizes [dict get {
        sky130_fd_sc_hd__clkbuf {1 2 4 8 16}
        sky130_fd_sc_hd__buf    {1 2 4 6 8 12 16}
        sky130_fd_sc_hd__clkinv {1 2 4 8 16}
        sky130_fd_sc_hd__inv    {1 2 4 6 8 12 16}
    } $kind]
    set larger {}
    foreach other $sizes {
        if {$other > $size} {
            lappend larger ${kind}_$other
        }
    }
    return $larger
}

# Largest distance of a branch's registers from the mean, in either
# direction,
# of the round's mean. A branch holds a few hundred of the 35,000 registers,
# so the mean is taken as fixed within a round.
proc ::branch_score {pins mean} {
    set late -1e9
    set early 1e9
    foreach pin $pins {
        set offset [expr {[::arrival $pin] - $mean}]
        set late [expr {max($late, $offset)}]
        set early [expr {min($early, $offset)}]
    }
    list [expr {max($late, -$early)}] $late $early
}

proc ::report_spread {stage} {
    set arrivals [::register_arrivals]
    set values [dict values $arrivals]
    set mean [::mean $values]
    set sorted [lsort -real $values]
    set macro_latest [expr {[tcl::mathfunc::max {*}[lmap pin $::macro_pins {::arrival $pin}]] - $mean}]
    utl::info FLW 991 [format "%s: registers at ss %.3f to %.3f ns, mean %.3f ns, latest %+.3f ns from it, latest macro pin %+.3f ns" \
        $stage [lindex $sorted 0] [lindex $sorted end] $mean [expr {[lindex $sorted end] - $mean}] $macro_latest]
    foreach scene {slow fast} {
        utl::info FLW 992 [format "%s, %s: setup WNS %.3f ns, hold WNS %.3f ns" $stage $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    return [expr {max([lindex $sorted end] - $mean, $macro_latest)}]
}

# A late SRAM clock pin whose gate shares its leaf net with registers that
# must not come earlier cannot be sped up by sizes alone. Its gate's CLK
# pin then moves to the input net of the buffer that drives it, one stage
# earlier, where that buffer stands within GATE_REACH um of the gate, so
# the move adds no long wire (the tree's delay chains stand so). Inverters
# are passed in pairs, so the edge keeps its sense.
set ::gate_reach 30.0

proc ::advance_routed_gate {pin} {
    set driver [::leaf_driver $pin]
    if {$driver eq "NULL"} {
        return {}
    }
    set gate [::tree_driver $driver]
    if {$gate eq "NULL" || ![string match *sdlclkp* [[$gate getMaster] getName]]} {
        return {}
    }
    set target [::gate_target $gate $::gate_reach]
    if {![llength $target]} {
        return {}
    }
    ::move_gate $gate [lindex $target 0] $pin
}

# The net one stage above a gate's clock net, reached through a buffer or
# a pair of inverters standing within reach of the gate, and the input pin
# of the last of them, or nothing.
proc ::gate_target {gate reach} {
    set net [[$gate findITerm CLK] getNet]
    lassign [$gate getLocation] gate_x gate_y
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set inverted 0
    for {set level 0} {$level < 4} {incr level} {
        set above ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set above [$iterm getInst]
            }
        }
        if {$above eq "" || [llength [$net getBTerms]] || [string match *sdlclkp* [[$above getMaster] getName]]} {
            return {}
        }
        lassign [$above getLocation] x y
        if {hypot($x - $gate_x, $y - $gate_y) / double($dbu) > $reach} {
            return {}
        }
        set input ""
        foreach iterm [$above getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            return {}
        }
        if {[string match *inv* [[$above getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [$input getNet]
        if {!$inverted} break
    }
    if {$inverted} {
        return {}
    }
    list $net $input
}

proc ::move_gate {gate net why} {
    set clock_pin [$gate findITerm CLK]
    set home [$clock_pin getNet]
    set kept [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $net
    $gate setDoNotTouch $kept
    utl::info FLW 998 [format "%s: gate %s now clocked from %s, one stage earlier" $why [$gate getName] [$net getName]]
    return [list $home $net]
}

# A register gate whose whole group lies late moves up the tree in the same
# way when the group then stays above the floor and its latest register
# comes earlier. A group holds a hundred registers or more, so the wire to
# a net up to REGISTER_GATE_REACH um away costs a few picoseconds. A stage
# is about 0.26 to 0.29 ns, more than such a group lies late (a combiner's
# group lay at +0.07 to +0.17 ns), so the move is tried with each smaller
# gate size too, whose slower edge gives some of it back, and the move and
# size that bring the group nearest the mean stay. The configuration copy's
# gate stood 100.2 um from the buffer above it, hence 150 um.
set ::register_gate_reach 150.0

proc ::advance_register_gate {walk mean worst_offset} {
    foreach step $walk {
        lassign $step gate pins
        set own [[$gate getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__sdlclkp_(\d+)$} $own -> own_size]} continue
        set target [::gate_target $gate $::register_gate_reach]
        if {![llength $target]} continue
        set net [lindex $target 0]
        lassign [::branch_score $pins $mean] best_score
        set clock_pin [$gate findITerm CLK]
        set home [$clock_pin getNet]
        set kept [$gate isDoNotTouch]
        $gate setDoNotTouch 0
        $clock_pin disconnect
        $clock_pin connect $net
        set best ""
        foreach size {1 2 4} {
            if {$size > $own_size} continue
            $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_$size]
            lassign [::branch_score $pins $mean] score late early
            if {$early >= $::balance_floor && $score < $best_score && $late < $worst_offset} {
                set best [list $size $late $early]
                set best_score $score
            }
        }
        $gate swapMaster [[ord::get_db] findMaster $own]
        $clock_pin disconnect
        $clock_pin connect $home
        $gate setDoNotTouch $kept
        if {$best eq ""} continue
        lassign $best size late early
        $gate setDoNotTouch 0
        $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_$size]
        $gate setDoNotTouch $kept
        return [list $gate [::move_gate $gate $net [format "%d registers now %+.3f to %+.3f ns with sdlclkp_%d" \
            [llength $pins] $early $late $size]]]
    }
    return {}
}

# A buffer that already has the largest size and still gives a slow edge
# drives loads spread far apart (a stage-10 buf_16 drove 0.20 pF over loads
# 180 to 500 um away, with a 0.32 ns edge). On the balanced branches the
# edges lie between 0.05 and 0.16 ns, so one slower than SPLIT_SLEW marks
# such a buffer. Its loads are split along their wider spread, and the half
# farther from it goes to a second buffer of the same cell beside it, driven
# from the same net, so that each output carries about half the wire and
# the input net gains one pin. A second buffer at the far half's centre was
# tried: its input wire of 500 um slowed the stage above, and the latest
# register went from +0.22 to +0.35 ns. With two loads the far one keeps
# its whole wire on the twin, so a split needs two loads a half (an SRAM
# gate 470 um from a buf_16 went from +0.19 to +0.26 ns when split off).
set ::split_slew 0.18

proc ::output_slew {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [get_pins [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]]
            return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return 0.0
}

proc ::split_driver {walk} {
    set chosen ""
    set chosen_slew $::split_slew
    foreach step $walk {
        set inst [lindex $step 0]
        if {[$inst isDoNotTouch] || [llength [::larger_masters [[$inst getMaster] getName]]]} continue
        if {![regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv)_\d+$} [[$inst getMaster] getName]]} continue
        set slew [::output_slew $inst]
        if {$slew > $chosen_slew} {
            set chosen $inst
            set chosen_slew $slew
        }
    }
    if {$chosen eq ""} {
        return {}
    }

    set input ""
    set output ""
    foreach iterm [$chosen getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } elseif {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] < 4 || [llength [$net getBTerms]]} {
        return {}
    }

    # wider spread, split at the median
    lassign [$chosen getLocation] home_x home_y
    set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set home [lindex [list $home_x $home_y] $axis]
    set order [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
    set half [expr {[llength $order] / 2}]
    set low [lrange $order 0 [expr {$half - 1}]]
    set high [lrange $order $half end]
    set low_centre [::mean [lmap entry $low {lindex $entry 1}]]
    set high_centre [::mean [lmap entry $high {lindex $entry 1}]]
    set moved [expr {abs($low_centre - $home) > abs($high_centre - $home) ? $low : $high}]

    set suffix 1
    while {[$::balance_block findInst "[$chosen getName]_split$suffix"] ne "NULL"} {
        incr suffix
    }
    set twin [odb::dbInst_create $::balance_block [$chosen getMaster] "[$chosen getName]_split$suffix"]
    $twin setLocation $home_x $home_y
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $::balance_block "[$net getName]_split$suffix"]
    $twin_net setSigType CLOCK
    foreach iterm [$twin getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect [$input getNet]
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $twin_net
        }
    }
    foreach entry $moved {
        set iterm [lindex $entry 0]
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $twin_net
        $load setDoNotTouch $kept
    }
    utl::info FLW 999 [format "%s (%s, %.3f ns edge): %d of its %d loads now driven by %s" \
        [$chosen getName] [[$chosen getMaster] getName] $chosen_slew [llength $moved] [llength $loads] [$twin getName]]
    return [list $twin [list $net $twin_net [$input getNet]]]
}

# The tree step delays a branch that its estimate finds early with chains
# of buffers that drive one load each, standing together (clkbuf_1 and
# clkbuf_2 of about 0.19 ns). Routed, such a branch can lie late as a whole:
# an SRAM gate 470 um from its buffer, with the registers beside that
# buffer, came out +0.19 to +0.28 ns after the mean under a chain of three.
# A buffer of the walk that drives a single load then leaves the chain, its
# load taking its input net, where the branch stays above the floor and
# comes nearer the mean.
proc ::bypass_stage {walk mean worst_offset} {
    set best ""
    set best_score [lindex [::branch_score [lindex $walk 0 1] $mean] 0]
    foreach step $walk {
        lassign $step inst pins
        if {[$inst isDoNotTouch]} continue
        if {![regexp {^sky130_fd_sc_hd__(clkbuf|buf)_\d+$} [[$inst getMaster] getName]]} continue
        set input ""
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal]} {
                set output $iterm
            } elseif {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        if {$input eq "" || $output eq ""} continue
        set net [$output getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
        set load [lindex $loads 0]
        set kept [[$load getInst] isDoNotTouch]
        [$load getInst] setDoNotTouch 0
        $load disconnect
        $load connect [$input getNet]
        lassign [::branch_score $pins $mean] score late early
        $load disconnect
        $load connect $net
        [$load getInst] setDoNotTouch $kept
        if {$early >= $::balance_floor && $score < $best_score && $late < $worst_offset} {
            set best [list $inst $input $net $load $late $early]
            set best_score $score
        }
    }
    if {$best eq ""} {
        return {}
    }
    lassign $best inst input net load late early
    set upper [$input getNet]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kept [[$load getInst] isDoNotTouch]
    [$load getInst] setDoNotTouch 0
    $load disconnect
    $load connect $upper
    [$load getInst] setDoNotTouch $kept
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    utl::info FLW 989 [format "%s (%s) taken out of its chain: its branch now %+.3f to %+.3f ns from the mean" \
        $name $master $early $late]
    return [list $upper]
}

# ---------------------------------------------------------------- branches
# Each round takes the latest register, walks up its branch to the highest
# buffer whose registers all lie after the mean, and tries every larger
# size of each buffer on that walk; the size that brings the branch nearest
# the mean stays. A resized buffer's nets are then routed again, which can
# move its branch by a few tens of picoseconds, so the rounds and the
# routing repeat while the latest sink is still past the target.
set latest [::report_spread "routed"]
for {set pass 1} {$pass <= $::balance_passes && $latest > $::balance_target} {incr pass} {
    set resized {}
    set added {}
    set advanced_nets {}
    set stuck {}
    set before_sizes {}
    foreach inst [$::balance_block getInsts] {
        dict set before_sizes [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    for {set round 0} {$round < $::balance_rounds && $latest > $::balance_target} {incr round} {
        set arrivals [::register_arrivals]
        set mean [::mean [dict values $arrivals]]
        set worst_pin ""
        set worst_offset -1e9
        set macro_arrivals {}
        foreach pin $::macro_pins {
            dict set macro_arrivals $pin [::arrival $pin]
        }
        dict for {pin arrival} [dict merge $arrivals $macro_arrivals] {
            if {$arrival - $mean > $worst_offset && ![dict exists $stuck $pin]} {
                set worst_pin $pin
                set worst_offset [expr {$arrival - $mean}]
            }
        }
        if {$worst_pin eq ""} break
        set extra [expr {[dict exists $macro_arrivals $worst_pin] ? [list $worst_pin] : {}}]

        set walk {}
        set inst [::leaf_driver $worst_pin]
        while {$inst ne "NULL" && [[$inst getMaster] getName] ne ""} {
            set pins [concat [lmap pin [::subtree_pins $inst] {if {![dict exists $arrivals $pin]} continue; set pin}] $extra]
            set early 1e9
            foreach pin $pins {
                set early [expr {min($early, [::arrival $pin] - $mean)}]
            }
            if {$early < 0} break
            lappend walk [list $inst $pins]
            set inst [::tree_driver $inst]
        }

        # A larger buffer loads the stage above it, which delays the other
        # branches there, so a size stays only if the latest of the registers
        # near the top of the spread comes earlier too. Sinks set aside are
        # not watched: one of them later than the worst sink would refuse
        # every size for the rest of the pass.
        set watched {}
        dict for {pin arrival} [dict merge $arrivals $macro_arrivals] {
            if {$arrival - $mean > $worst_offset - 0.1 && ![dict exists $stuck $pin]} {
                lappend watched $pin
            }
        }

        set best ""
        set best_score [lindex [::branch_score [lindex $walk 0 1] $mean] 0]
        foreach step $walk {
            lassign $step inst pins
            if {[$inst isDoNotTouch]} continue
            set own [[$inst getMaster] getName]
            foreach master [::larger_masters $own] {
                $inst swapMaster [[ord::get_db] findMaster $master]
                lassign [::branch_score $pins $mean] score late early
                set watched_late [lindex [::branch_score $watched $mean] 1]
                if {$early >= $::balance_floor && $score < $best_score && $watched_late < $worst_offset} {
                    set best [list $inst $master $own $late $early]
                    set best_score $score
                }
            }
            $inst swapMaster [[ord::get_db] findMaster $own]
        }
        if {$best eq ""} {
            set moved_nets [expr {[llength $extra] ? [::advance_routed_gate $worst_pin] : {}}]
            if {[llength $moved_nets]} {
                lappend advanced_nets {*}$moved_nets
                break
            }
            set moved_gate [::advance_register_gate $walk $mean $worst_offset]
            if {[llength $moved_gate]} {
                lappend added [lindex $moved_gate 0]
                lappend advanced_nets {*}[lindex $moved_gate 1]
                break
            }
            set bypassed [::bypass_stage [lmap step $walk {if {[lsearch -exact $resized [lindex $step 0]] >= 0 || [lsearch -exact $added [lindex $step 0]] >= 0} continue; set step}] $mean $worst_offset]
            if {[llength $bypassed]} {
                lappend advanced_nets {*}$bypassed
                break
            }
            # A split shows its effect only once routed, so its branch is
            # set aside for the rest of the pass and the rounds go on.
            set split [::split_driver $walk]
            if {[llength $split]} {
                lappend added [lindex $split 0]
                lappend advanced_nets {*}[lindex $split 1]
                foreach pin [lindex $walk end 1] {
                    dict set stuck $pin 1
                }
                dict set stuck $worst_pin 1
                continue
            }
            utl::warn FLW 993 [format "%s is %+.3f ns from the mean and no larger buffer above it brings it nearer" \
                $worst_pin $worst_offset]
            dict set stuck $worst_pin 1
            foreach pin [::subtree_pins [::leaf_driver $worst_pin]] {
                dict set stuck $pin 1
            }
            continue
        }
        lassign $best inst master own late early
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend resized $inst
        utl::info FLW 994 [format "%s %s to %s: its branch now %+.3f to %+.3f ns from the mean" \
            [$inst getName] $own $master $early $late]
        set latest [::report_spread "round [expr {$round + 1}]"]
    }

    # Resized buffers' nets routed again
    if {[llength $resized] || [llength $advanced_nets]} {
        source $::env(PRE_DETAIL_ROUTE_TCL)
        source [file join [file dirname [info script]] rules.tcl]
        global_route -start_incremental
        foreach inst [$::balance_block getInsts] {
            if {[lsearch -exact $resized $inst] < 0 && [lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
        detailed_placement
        foreach inst [$::balance_block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }

        set touched {}
        foreach inst [$::balance_block getInsts] {
            set name [$inst getName]
            if {![dict exists $before_sizes $name]} continue
            lassign [dict get $before_sizes $name] master x y
            if {$master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    dict set touched $net 1
                }
            }
        }
        foreach net $advanced_nets {
            if {[$net getWire] ne "NULL"} {
                dict set touched $net 1
            }
        }
        foreach net [dict keys $touched] {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
        utl::info FLW 995 "[llength $resized] clock buffers resized, [llength $added] buffers added or gates moved, [dict size $touched] nets routed again"
        detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1

        ::extract_routed
        set latest [::report_spread "routed again, pass $pass"]
    } else {
        utl::info FLW 996 "no clock buffer resized"
        break
    }
}

source [file join [file dirname [info script]] trunk_repair.tcl]
