# ============================================================================
# scan.tcl : new scan flip-flops stitched into the chains
# ============================================================================

# The chains are traced from scan_in to scan_out through scan inputs,
# buffers and inverters. Chains 0 to 14 hold clk registers and chain 15 the
# pclk registers, as the flow stitched them. A new flip-flop goes into the
# link of a chain of its own clock that costs the least wire, and never into
# a link that leaves a synchronizer stage other than the last, so that every
# such stage still feeds only the next.

namespace eval eco {
    variable chains {}
    variable stitched {}
}

proc eco::scan_input {inst} {
    return [$inst findITerm SCD]
}

proc eco::is_scan_flop {master} {
    return [regexp {__s(e?df[a-z]+)_} [$master getName]]
}

# Flip-flops of chain index, in shift order, with the net that feeds each
# one's scan input.
proc eco::trace_chain {index} {
    set block [eco::block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set seen {}
    for {set step 0} {$step < 20000} {incr step} {
        set next NULL
        set queue [list $net]
        while {[llength $queue] && $next eq "NULL"} {
            set queue [lassign $queue current]
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq "scan_out\[$index\]"} {
                    return $flops
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD" && [eco::is_scan_flop $master]} {
                    set next $inst
                    set feed $current
                    break
                }
                if {[eco::is_buffer $master] || [eco::is_inverter $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend queue [$out getNet]
                        }
                    }
                }
            }
        }
        if {$next eq "NULL"} {
            utl::error FLW 1230 "chain $index ends after [llength $flops] flip-flops without reaching scan_out\[$index\]"
        }
        if {[dict exists $seen [$next getName]]} {
            utl::error FLW 1231 "chain $index loops at [$next getName]"
        }
        dict set seen [$next getName] 1
        lassign [eco::centre $next] x y
        lappend flops [list [$next getName] [$feed getName] $x $y [eco::synchronizer_stage [$next getName]]]
        set net [[$next findITerm Q] getNet]
    }
    utl::error FLW 1232 "chain $index is longer than the trace allows"
}

proc eco::trace_chains {} {
    variable chains
    set chains {}
    for {set index 0} {$index < 16} {incr index} {
        dict set chains $index [eco::trace_chain $index]
    }
    set lengths {}
    dict for {index flops} $chains {
        lappend lengths [llength $flops]
    }
    utl::info FLW 1233 "chains traced, lengths $lengths"
}

# A synchronizer stage other than the last: its output feeds the next stage.
proc eco::synchronizer_stage {name} {
    return [string match {*sync_meta*} $name]
}

proc eco::clock_of {inst} {
    set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
    return [get_name [lindex $clocks 0]]
}

proc eco::stitch {names} {
    variable chains
    variable stitched
    set block [eco::block]
    set stitched {}
    foreach name $names {
        set inst [$block findInst $name]
        set clock [eco::clock_of $inst]
        set domain_chains [expr {$clock eq "pclk" ? {15} : {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}}]
        lassign [eco::centre $inst] x y
        set best {}
        set best_cost 1e18
        foreach index $domain_chains {
            set flops [dict get $chains $index]
            set previous [lindex $flops 0]
            foreach flop [lrange $flops 1 end] {
                lassign $previous - - bx by sync
                lassign $flop - - ax ay
                set previous $flop
                if {$sync} continue
                set cost [expr {abs($x - $bx) + abs($y - $by) + abs($x - $ax) + abs($y - $ay)
                                - abs($ax - $bx) - abs($ay - $by)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $index [lindex $flop 0]]
                }
            }
        }
        if {![llength $best]} {
            utl::error FLW 1234 "no link of a $clock chain for $name"
        }
        lassign $best index after
        set flops [dict get $chains $index]
        set position [lsearch -exact -index 0 $flops $after]
        set feed [lindex $flops $position 1]
        set after_inst [$block findInst $after]
        set scan_in [$after_inst findITerm SCD]
        $scan_in disconnect
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect [$block findNet $feed]
        set q_net [[$inst findITerm Q] getNet]
        $scan_in connect $q_net
        set flops [linsert $flops $position [list $name $feed $x $y [eco::synchronizer_stage $name]]]
        lset flops [expr {$position + 1}] 1 [$q_net getName]
        dict set chains $index $flops
        lappend stitched [list $name $index $position [lindex $flops [expr {$position - 1}] 0] $after]
        utl::info FLW 1235 [format "%s into chain %d at %d, between %s and %s, %.1f um more wire" \
            $name $index $position [lindex $flops [expr {$position - 1}] 0] $after [expr {$best_cost / 1000.0}]]
    }
}
