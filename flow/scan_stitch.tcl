# ============================================================================
# scan_stitch.tcl : scan chains ordered by a first placement
# ============================================================================

# After a first global placement the scan flip-flops are cut into 16 chains.
# Chains 0 to 14 hold the clk registers and are balanced: the die is split
# into 15 vertical strips of equal count, west to east, and each chain climbs
# the west half of its strip and comes back down the east half, so that it
# starts and ends near the scan ports on the south edge. Chain 15 holds the
# pclk registers, ordered alike. A synchronizer's first stage is always
# followed by its second stage, so no chain ends on one and the first stage
# drives nothing but the next flip-flop.

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

global_placement -density [place_density_with_lb_addon]

# ---------------------------------------------------------------- scan flip-flops and their clocks
proc input_terms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend found $iterm
    }
    return $found
}

# Port that a clock pin's net leads back to, through clock gates, buffers
# and inverters, with the number of inversions on the way.
proc clock_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return [list "" $inversions]
        }
        set inst [$driver getInst]
        set inputs [input_terms $inst]
        set next ""
        foreach iterm $inputs {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set next $iterm
            }
        }
        if {$next eq "" && [llength $inputs] == 1} {
            set next [lindex $inputs 0]
        }
        if {$next eq ""} {
            return [list "" $inversions]
        }
        if {[string match *inv* [[$inst getMaster] getName]]} {
            incr inversions
        }
        set net [$next getNet]
    }
    return [list "" $inversions]
}

set domain {}
set falling {}
set flops {}
set sources {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $sources $clock_net]} {
        dict set sources $clock_net [clock_source $clock_net]
    }
    lassign [dict get $sources $clock_net] source inversions
    if {$source ni {clk pclk}} {
        utl::error FLW 941 "scan flip-flop [$inst getName] is clocked from '$source'"
    }
    set negative [expr {([string match *tn_* [[$inst getMaster] getName]] + $inversions) % 2}]
    dict set domain $inst $source
    dict set falling $inst $negative
    lappend flops $inst
}

# ---------------------------------------------------------------- units
# A unit is a flip-flop, or a synchronizer's first stage with its second.
proc q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set follower {}
foreach inst $flops {
    if {![string match *sync_meta* [$inst getName]]} continue
    set next {}
    foreach iterm [[q_net $inst] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            lappend next [$iterm getInst]
        }
    }
    if {[llength $next] != 1} {
        utl::error FLW 942 "synchronizer stage [$inst getName] feeds [llength $next] flip-flops"
    }
    dict set follower $inst [lindex $next 0]
}
set second_stages [dict values $follower]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set units {clk {} pclk {}}
foreach inst $flops {
    if {$inst in $second_stages} continue
    set members [list $inst]
    if {[dict exists $follower $inst]} {
        lappend members [dict get $follower $inst]
    }
    lassign [centre $inst] x y
    dict lappend units [dict get $domain $inst] [list $x $y $members]
}

# ---------------------------------------------------------------- order
# Units sorted into the climb up the west half of a strip and the descent of
# its east half, in rows of 20 um that alternate in direction.
proc climb_and_return {strip} {
    set row [expr {20 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
    set by_x [lsort -integer -index 0 $strip]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]] direction {up down} {
        set rows {}
        foreach unit $part {
            dict lappend rows [expr {[lindex $unit 1] / $row}] $unit
        }
        set row_keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} {
            set row_keys [lreverse $row_keys]
        }
        set eastward [expr {$direction eq "up"}]
        foreach key $row_keys {
            set in_row [lsort -integer -index 0 [dict get $rows $key]]
            if {!$eastward} {
                set in_row [lreverse $in_row]
            }
            lappend order {*}$in_row
            set eastward [expr {!$eastward}]
        }
    }
    return $order
}

proc flatten_units {units} {
    set list {}
    foreach unit $units {
        lappend list {*}[lindex $unit 2]
    }
    return $list
}

set clk_units [lsort -integer -index 0 [dict get $units clk]]
set clk_count [llength [flatten_units $clk_units]]
set chains {}
set taken 0
set start 0
for {set chain 0} {$chain < 15} {incr chain} {
    set target [expr {round(($chain + 1) * $clk_count / 15.0)}]
    set end $start
    while {$end < [llength $clk_units] && $taken < $target} {
        incr taken [llength [lindex $clk_units $end 2]]
        incr end
    }
    lappend chains [flatten_units [climb_and_return [lrange $clk_units $start $end-1]]]
    set start $end
}
lappend chains [flatten_units [climb_and_return [dict get $units pclk]]]

# Falling-edge flip-flops lead their chain, so that every shift from one
# edge to the other waits half a cycle and none races.
set ordered {}
foreach chain $chains {
    set first {}
    set rest {}
    foreach inst $chain {
        if {[dict get $falling $inst]} {
            lappend first $inst
        } else {
            lappend rest $inst
        }
    }
    lappend ordered [concat $first $rest]
}
set chains $ordered

# ---------------------------------------------------------------- stitch
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties each scan output low. Once the chain drives the port, the
# buffer and tie cell that drove the constant are removed with their nets.
proc remove_if_unread {net} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net} return
        }
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [input_terms $inst] {
            lappend inputs [$iterm getNet]
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_if_unread $input
    }
}

proc drive_output {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_if_unread $old
    }
    $bterm connect $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-5s %7s  %-50s %s" chain clock length first last]
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [q_net $inst]
    }
    drive_output "scan_out\[$index\]" $previous
    puts $report [format "%-6d %-5s %7d  %-50s %s" $index [dict get $domain [lindex $chain 0]] \
        [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report
utl::info FLW 943 "stitched [llength $flops] scan flip-flops into [llength $chains] chains ([llength [dict get $units pclk]] pclk units)"
