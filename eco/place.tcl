# ============================================================================
# place.tcl : places for the patch's cells and their hookup to trees
# ============================================================================

# A new register goes among the existing registers of its own clock branch:
# those of its own name, or those that eco::neighbours names for it. Cone
# cells start at the mean of the pins they connect, which is repeated a few
# times so that chains of new cells settle between their ends. The
# legalizer then takes each to the nearest free sites, with every start cell
# locked.

namespace eval eco {
    variable neighbours {}
    variable locked {}
    variable leaf_added {}
}

# A leaf net that has taken a new clock pin counts as this much farther for
# the next one, so that new registers spread over their branch's leaves.
set ::eco_leaf_step 25000

proc eco::centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco::stem {name} {
    regsub {(\\\[.*|\$.*)$} $name "" stem
    return $stem
}

# Registers of the start whose names match a pattern
proc eco::registers_like {pattern} {
    set found {}
    foreach inst [[eco::block] getInsts] {
        if {[string match $pattern [$inst getName]] && [eco::is_sequential [$inst getMaster]]
            && [lsearch -exact $eco::created_cells [$inst getName]] < 0} {
            lappend found $inst
        }
    }
    return $found
}

proc eco::sibling_pattern {name} {
    set pattern "[eco::stem $name]*"
    dict for {new_pattern sibling_pattern} $eco::neighbours {
        if {[string match $new_pattern $name]} {
            set pattern $sibling_pattern
        }
    }
    return $pattern
}

# Bit index of a register name, for the order of a word's new bits
proc eco::bit_of {name} {
    if {[regexp {\\\[(\d+)\\\]} $name -> bit]} {
        return $bit
    }
    return 0
}

# The new registers of one pattern spread over the start registers of that
# pattern: the j-th of m new registers goes beside the start register at
# (j + 1/2) n / m of the n ordered by row and place, so that they share the
# branch's leaves rather than crowd one of them.
proc eco::register_places {names} {
    set groups {}
    foreach name $names {
        dict lappend groups [eco::sibling_pattern $name] $name
    }
    set places {}
    dict for {pattern members} $groups {
        set siblings {}
        foreach sibling [eco::registers_like $pattern] {
            lassign [eco::centre $sibling] x y
            lappend siblings [list $y $x]
        }
        if {![llength $siblings]} {
            utl::error FLW 1220 "registers like $pattern have no existing register to stand beside"
        }
        set siblings [lsort -index 1 -integer [lsort -index 0 -integer $siblings]]
        set members [lsort -command {apply {{a b} {expr {[eco::bit_of $a] - [eco::bit_of $b]}}}} $members]
        set m [llength $members]
        set n [llength $siblings]
        for {set j 0} {$j < $m} {incr j} {
            set index [expr {int(($j + 0.5) * $n / $m)}]
            lassign [lindex $siblings $index] y x
            dict set places [lindex $members $j] [list $x $y]
        }
        utl::info FLW 1221 "$m new registers among the $n registers like $pattern"
    }
    return $places
}

# Pins of a net, other than those of one cell, that pull a cone cell: nets of
# trees (clock, reset, scan enable) and very large nets pull nothing.
proc eco::pull_points {net skip positions} {
    set points {}
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        return $points
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {$name eq $skip} continue
        if {[dict exists $positions $name]} {
            lappend points [dict get $positions $name]
        } else {
            lappend points [eco::centre $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

proc eco::place_new_cells {} {
    variable created_cells
    set block [eco::block]
    set registers {}
    set cone {}
    foreach name $created_cells {
        set inst [$block findInst $name]
        if {[eco::is_sequential [$inst getMaster]]} {
            lappend registers $name
        } else {
            lappend cone $inst
        }
    }
    set positions [eco::register_places $registers]
    # Cone cells: mean of their pins, repeated
    foreach inst $cone {
        dict set positions [$inst getName] {}
    }
    for {set round 0} {$round < 12} {incr round} {
        foreach inst $cone {
            set name [$inst getName]
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach point [eco::pull_points $net $name $positions] {
                    if {[llength $point]} {
                        lappend points $point
                    }
                }
            }
            if {![llength $points]} continue
            set sum_x 0
            set sum_y 0
            foreach point $points {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
            }
            dict set positions $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
        }
    }
    dict for {name point} $positions {
        set inst [$block findInst $name]
        if {![llength $point]} {
            utl::error FLW 1222 "cell $name has no pin to place it by"
        }
        lassign $point x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
}

# ---------------------------------------------------------------- locks
proc eco::lock_start {} {
    variable locked
    set locked {}
    set new {}
    foreach name $eco::created_cells {
        dict set new $name 1
    }
    foreach inst [[eco::block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }
    utl::info FLW 1223 "[llength $locked] placed cells locked, the start's and the spares"
}

proc eco::unlock_start {} {
    variable locked
    set block [eco::block]
    foreach name $locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# ---------------------------------------------------------------- hookup to trees
# Nets that carry the same signal as root through the start's buffers and
# inverter pairs, with their polarity (0 same, 1 inverted). Clock gates and
# the patch's own cells end the walk, so a new buffer never takes its own
# output as its input.
proc eco::equivalent_nets {root} {
    set found [dict create [$root getName] 0]
    set queue [list $root 0]
    set new {}
    foreach name $eco::created_cells {
        dict set new $name 1
    }
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $new [$inst getName]]} continue
            set master [$inst getMaster]
            if {[eco::is_buffer $master]} {
                set next $parity
            } elseif {[eco::is_inverter $master]} {
                set next [expr {1 - $parity}]
            } else {
                continue
            }
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                set name [[$out getNet] getName]
                if {[dict exists $found $name]} continue
                dict set found $name $next
                lappend queue [$out getNet] $next
            }
        }
    }
    return $found
}

# Clock pins of start flip-flops on a leaf net; a net that feeds a clock
# gate is no leaf (the gates take their clock early on purpose).
proc eco::clock_loads {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
            return {}
        }
        if {[eco::is_sequential [$inst getMaster]] && [lsearch -exact $eco::created_cells [$inst getName]] < 0} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Moves one input of a new cell from the root of a tree to the tree's net
# nearest to it: for a clock pin the leaf net whose registers lie nearest,
# never the root (a port or a gate's output above the branch buffers); for
# any other pin the net whose driver lies nearest.
proc eco::hook {iterm} {
    set block [eco::block]
    set root [$iterm getNet]
    set inst [$iterm getInst]
    lassign [eco::centre $inst] x y
    set clock_pin [expr {[[$iterm getMTerm] getName] eq "CLK" && [eco::is_sequential [$inst getMaster]]}]
    set best $root
    set best_distance 1e18
    dict for {name parity} [eco::equivalent_nets $root] {
        if {$parity} continue
        set net [$block findNet $name]
        if {$clock_pin} {
            if {$net eq $root || [llength [$net getBTerms]]} continue
            set sinks [eco::clock_loads $net]
            if {![llength $sinks]} continue
            set sum_x 0
            set sum_y 0
            foreach sink $sinks {
                lassign [eco::centre [$sink getInst]] sink_x sink_y
                incr sum_x $sink_x
                incr sum_y $sink_y
            }
            set px [expr {$sum_x / [llength $sinks]}]
            set py [expr {$sum_y / [llength $sinks]}]
        } else {
            if {[llength [$net getBTerms]]} continue
            set driver [eco::output_iterm $net]
            if {$driver eq "NULL"} continue
            lassign [eco::centre [$driver getInst]] px py
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$clock_pin && [dict exists $::eco::leaf_added $name]} {
            set distance [expr {$distance + $::eco_leaf_step * [dict get $::eco::leaf_added $name]}]
        }
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    if {$best ne $root} {
        $iterm disconnect
        $iterm connect $best
        if {$clock_pin} {
            dict incr ::eco::leaf_added [$best getName]
        }
    }
    return [list [$best getName] [expr {$best_distance / 1000.0}]]
}

# Every input of a new cell that sits on a tree (its net has buffers or
# inverters among its loads, or is a clock) is hooked to the nearest net.
proc eco::hook_new_cells {} {
    set block [eco::block]
    set hooked 0
    foreach name $eco::created_cells {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[string match eco_* [$net getName]]} continue
            lassign [eco::hook $iterm] chosen distance
            if {$chosen ne [$net getName]} {
                incr hooked
            }
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                utl::info FLW 1224 [format "clock of %s on %s, its registers %.1f um away" $name $chosen $distance]
            }
        }
    }
    utl::info FLW 1225 "$hooked inputs of new cells moved to a nearer net of their tree"
}
