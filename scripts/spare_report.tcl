# ============================================================================
# spare_report.tcl : spare-cell clusters, their use and reach
# ============================================================================
#
# openroad -no_init -exit scripts/spare_report.tcl, with
#   SPARE_DEF    placed or routed DEF with the spare cells
#   SPARE_LEFS   technology, cell and macro LEF files
#   SPARE_EXTRA  optional file sourced after the DEF is read (bad cases)
# Lists every cluster, the spares that a metal fix has used and the reach of
# those still free, and ends on a PASS or FAIL line, exiting with 1 on a
# failure.

foreach lef $::env(SPARE_LEFS) {
    read_lef $lef
}
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
proc um {value} {
    expr {$value / $::dbu}
}

# Drivers and loads of a net
proc net_ends {net} {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        switch [[$iterm getMTerm] getIoType] {
            INPUT  {incr loads}
            OUTPUT {incr drivers}
            INOUT  {incr drivers; incr loads}
        }
    }
    foreach bterm [$net getBTerms] {
        switch [$bterm getIoType] {
            INPUT  {incr drivers}
            OUTPUT {incr loads}
            INOUT  {incr drivers; incr loads}
        }
    }
    list $drivers $loads
}

if {[info exists ::env(SPARE_EXTRA)] && $::env(SPARE_EXTRA) ne ""} {
    source $::env(SPARE_EXTRA)
}

# ---------------------------------------------------------------- targets
# A site of a 150 um tile lies at most 75 * sqrt(2) = 106.1 um from the tile
# centre, and every tile with free room holds a cluster placed around that
# centre. The plan's 110 um thus leaves 3.9 um for a cluster's centre to sit
# off its tile's where the rows there are full.
set tile_size      150.0
set distance_bound 110.0
set cluster_cells {
    conb_1    1
    inv_2     2
    nand2_2   2
    nor2_2    2
    a21oi_2   1
    o21ai_2   1
    mux2_2    1
    xor2_1    1
    buf_4     1
    sdfrtp_1  2
}
set cells_per_cluster [tcl::mathop::+ {*}[dict values $cluster_cells]]
set logic_kinds [lsearch -all -inline -not -exact [dict keys $cluster_cells] conb_1]
set logic_per_cluster [expr {$cells_per_cluster - [dict get $cluster_cells conb_1]}]

puts "\nSpare cells of [file tail $::env(SPARE_DEF)]"
puts "A spare is free while all its inputs are tied and its output is open, and the reach\
    of free spares is given per cell type, because a metal fix takes each gate from the\
    nearest cluster with a free cell of that type.\n"

# ---------------------------------------------------------------- clusters
set clusters {}
set strays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {[regexp {^(spare_c(\d+)_r(\d+))_(\w+)_(\d+)$} $name -> prefix column row kind number]} {
        dict lappend clusters $prefix $inst
    } else {
        lappend strays $name
    }
}

set failures {}
set complete 0
set used {}
set free_kinds {}
set spare_area 0.0
set centres {}
foreach prefix [lsort [dict keys $clusters]] {
    regexp {^spare_c(\d+)_r(\d+)$} $prefix -> column row
    scan "$column $row" "%d %d" column row
    set members [dict get $clusters $prefix]
    set problems {}

    # Cells against the cluster's list
    set found {}
    foreach inst $members {
        regexp {^(.+)_(\d+)$} [string range [$inst getName] [string length ${prefix}_] end] -> kind number
        set master [[$inst getMaster] getName]
        if {![dict exists $cluster_cells $kind] || $number >= [dict get $cluster_cells $kind]} {
            lappend problems "extra cell [$inst getName]"
        } elseif {$master ne "sky130_fd_sc_hd__$kind"} {
            lappend problems "[$inst getName] is a $master"
        }
        dict lappend found $kind $number
    }
    dict for {kind count} $cluster_cells {
        for {set number 0} {$number < $count} {incr number} {
            if {![dict exists $found $kind] || $number ni [dict get $found $kind]} {
                lappend problems "no ${kind}_$number"
            }
        }
    }

    # Tie net and spare pins
    # A spare is free while every input is on the tie net and its output is
    # open. It is used once every input is on a driven signal net and its
    # output drives a load. Anything between is a fault of the metal fix.
    set tie [$block findNet ${prefix}_tie]
    set inputs 0
    set used_here 0
    set free_here {}
    if {$tie eq "NULL"} {
        lappend problems "no net ${prefix}_tie"
    }
    foreach inst $members {
        set name [$inst getName]
        set is_tie [string equal [[$inst getMaster] getName] sky130_fd_sc_hd__conb_1]
        set before [llength $problems]
        set off 0
        set tied {}
        set hooked {}
        set open {}
        set driving {}
        set idle {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set type [$mterm getSigType]
            set net [$iterm getNet]
            set pin "$name/[$mterm getName]"
            if {$type in {POWER GROUND}} {
                if {$net eq "NULL" || [$net getSigType] ne $type} {
                    lappend problems "$pin not on a $type net"
                }
            } elseif {$is_tie && [$mterm getName] eq "LO"} {
                if {$net ne $tie} {
                    lappend problems "$pin does not drive the tie net"
                }
            } elseif {$is_tie} {
                if {$net ne "NULL"} {
                    lappend problems "$pin connected to [$net getName]"
                }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                if {$net eq $tie && $tie ne "NULL"} {
                    incr inputs
                    lappend tied [$mterm getName]
                    continue
                }
                incr off
                if {$net eq "NULL"} {
                    lappend problems "$pin off the tie net"
                } elseif {[$net getSigType] in {POWER GROUND}} {
                    lappend problems "$pin on the supply net [$net getName]"
                } elseif {[lindex [net_ends $net] 0] == 0} {
                    lappend problems "$pin on [$net getName], which has no driver"
                } else {
                    lappend hooked [list [$mterm getName] [$net getName]]
                }
            } elseif {$net eq "NULL"} {
                lappend open [$mterm getName]
            } else {
                lassign [net_ends $net] drivers loads
                if {$drivers > 1} {
                    lappend problems "$pin shares [$net getName] with another driver"
                }
                if {$loads} {
                    lappend driving [list [$mterm getName] [$net getName]]
                } else {
                    lappend idle [list [$mterm getName] [$net getName]]
                }
            }
        }
        if {$is_tie} continue

        if {!$off && ![llength $driving] && ![llength $idle]} {
            lappend free_here $inst
        } elseif {!$off} {
            foreach pair [concat $driving $idle] {
                lappend problems "$name/[lindex $pair 0] connected to [lindex $pair 1]"
            }
        } else {
            set missing [concat \
                [lmap pin $tied {string cat $pin " tied"}] \
                [lmap pin $open {string cat $pin " open"}] \
                [lmap pair $idle {string cat [lindex $pair 0] " drives nothing on " [lindex $pair 1]}]]
            if {[llength $missing]} {
                set on [lmap pair $hooked {string cat [lindex $pair 0] " on " [lindex $pair 1]}]
                lappend problems "$name neither free nor used: [join [concat $on $missing] {, }]"
            }
            if {[llength $problems] == $before} {
                lappend used [list $prefix $name [[$inst getMaster] getName] [concat $hooked $driving]]
                incr used_here
            }
        }
    }
    if {$tie ne "NULL"} {
        set outside 0
        foreach iterm [$tie getITerms] {
            if {[$iterm getInst] ni $members} {
                incr outside
            }
        }
        incr outside [llength [$tie getBTerms]]
        if {$outside} {
            lappend problems "$outside pins outside the cluster on the tie net"
        }
    }

    # Placement: the cluster's centre, the mean of its cells' centres, lies
    # in its own tile
    set tile_x_low  [expr {[um [$core xMin]] + $column * $tile_size}]
    set tile_y_low  [expr {[um [$core yMin]] + $row * $tile_size}]
    set tile_x_high [expr {min($tile_x_low + $tile_size, [um [$core xMax]])}]
    set tile_y_high [expr {min($tile_y_low + $tile_size, [um [$core yMax]])}]
    set x_low 1e30
    set y_low 1e30
    set x_high -1e30
    set y_high -1e30
    set sum_x 0.0
    set sum_y 0.0
    set placed 0
    foreach inst $members {
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend problems "[$inst getName] not placed"
            continue
        }
        set width  [um [expr {[$box xMax] - [$box xMin]}]]
        set height [um [expr {[$box yMax] - [$box yMin]}]]
        set spare_area [expr {$spare_area + $width * $height}]
        set x_low  [expr {min($x_low, [um [$box xMin]])}]
        set y_low  [expr {min($y_low, [um [$box yMin]])}]
        set x_high [expr {max($x_high, [um [$box xMax]])}]
        set y_high [expr {max($y_high, [um [$box yMax]])}]
        set sum_x  [expr {$sum_x + [um [$box xMin]] + $width / 2}]
        set sum_y  [expr {$sum_y + [um [$box yMin]] + $height / 2}]
        incr placed
    }
    if {$placed} {
        set centre_x [expr {$sum_x / $placed}]
        set centre_y [expr {$sum_y / $placed}]
        lappend centres [list $centre_x $centre_y $prefix]
        if {$centre_x < $tile_x_low || $centre_x >= $tile_x_high || $centre_y < $tile_y_low || $centre_y >= $tile_y_high} {
            lappend problems "centre outside the tile"
        }
        set place [format "centre %7.2f %7.2f, spread %5.2f x %5.2f um" \
            $centre_x $centre_y [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
    } else {
        set place "not placed"
    }

    set counts {}
    foreach inst $free_here {
        regexp {^(.+)_\d+$} [string range [$inst getName] [string length ${prefix}_] end] -> kind
        dict incr counts $kind
    }
    dict set free_kinds $prefix $counts

    set verdict [expr {[llength $problems] ? "INCOMPLETE" : "complete"}]
    if {$used_here} {
        append verdict ", $used_here used"
    }
    if {![llength $problems]} {
        incr complete
    } else {
        lappend failures "$prefix incomplete ([lindex $problems 0])"
    }
    puts [format "%-14s  tile %7.2f-%7.2f x %7.2f-%7.2f  %s  tie %s (%d inputs)  %s" \
        $prefix $tile_x_low $tile_x_high $tile_y_low $tile_y_high $place ${prefix}_tie $inputs $verdict]
    puts "    [join [lsort [lmap inst $members {string range [$inst getName] [string length ${prefix}_] end}]] { }]"
    foreach problem $problems {
        puts "    $problem"
    }
}
foreach stray $strays {
    lappend failures "$stray belongs to no cluster"
}

# ---------------------------------------------------------------- reach
# Largest distance from a site centre to the nearest cluster centre. Each row
# is taken along its centre line without sampling. Along a line the squared
# distance to the nearest cluster is the lower envelope of one parabola a
# cluster, so its maximum over a row lies at a row end or where two
# clusters are equally near. The figure is thus at most half a site
# (0.23 um) above that of the worst site centre, and never below it.
proc envelope {points y} {
    set hull {}
    set bounds {}
    foreach point $points {
        lassign $point x point_y
        set offset [expr {($y - $point_y) ** 2}]
        if {[llength $hull] && [lindex $hull end 0] == $x} {
            if {$offset >= [lindex $hull end 1]} continue
            set hull [lrange $hull 0 end-1]
            set bounds [lrange $bounds 0 end-1]
        }
        while {[llength $hull]} {
            lassign [lindex $hull end] last_x last_offset
            set meet [expr {(($offset + $x * $x) - ($last_offset + $last_x * $last_x)) / (2.0 * ($x - $last_x))}]
            if {[llength $hull] > 1 && $meet <= [lindex $bounds end]} {
                set hull [lrange $hull 0 end-1]
                set bounds [lrange $bounds 0 end-1]
                continue
            }
            break
        }
        if {[llength $hull]} {
            lappend bounds $meet
        } else {
            lappend bounds -1e30
        }
        lappend hull [list $x $offset [lindex $point 2]]
    }
    list $hull $bounds
}

set lines {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set half_site [expr {[[$row getSite] getWidth] / 2.0}]
    dict lappend lines [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
        [list [um [expr {[$box xMin] + $half_site}]] [um [expr {[$box xMax] - $half_site}]]]
}

proc reach {centres} {
    set worst -1.0
    set worst_at {}
    set points [lsort -real -index 0 $centres]
    if {![llength $points]} {
        return [list $worst {}]
    }
    dict for {y spans} $::lines {
        lassign [envelope $points $y] hull bounds
        foreach span $spans {
            lassign $span span_low span_high
            set probes [list $span_low $span_high]
            foreach bound [lrange $bounds 1 end] {
                if {$bound > $span_low && $bound < $span_high} {
                    lappend probes $bound
                }
            }
            foreach x $probes {
                set index [expr {max(0, [lsearch -bisect -real $bounds $x])}]
                lassign [lindex $hull $index] point_x offset nearest
                set distance [expr {sqrt(($x - $point_x) ** 2 + $offset)}]
                if {$distance > $worst} {
                    set worst $distance
                    set worst_at [list $x $y $nearest]
                }
            }
        }
    }
    list $worst $worst_at
}

lassign [reach $centres] worst worst_at

# Free reach by type, once for every distinct set of clusters
# The free reach has no bound, because every metal fix uses up spares where it
# is made and moves the free reach there. The bound holds for all clusters.
set free_reach {}
set reach_of_set [dict create [lsort [lmap centre $centres {lindex $centre 2}]] [list $worst $worst_at]]
foreach kind $logic_kinds {
    set points [lmap centre $centres {
        if {![dict exists $free_kinds [lindex $centre 2] $kind]} continue
        set centre
    }]
    set key [lsort [lmap point $points {lindex $point 2}]]
    if {![dict exists $reach_of_set $key]} {
        dict set reach_of_set $key [reach $points]
    }
    dict set free_reach $kind [list [llength $points] {*}[dict get $reach_of_set $key]]
}

# ---------------------------------------------------------------- used spares
puts "\nUsed spares, with the nets on their pins\n"
if {![llength $used]} {
    puts "none"
} else {
    puts [format "%-14s  %-9s  %-12s  %-26s  %s" cluster "free left" cell master pins]
    set previous ""
    foreach entry [lsort -index 1 $used] {
        lassign $entry prefix name master pins
        set free_left ""
        set cluster ""
        if {$prefix ne $previous} {
            set cluster $prefix
            set free_left [format "%d of %d" \
                [tcl::mathop::+ 0 {*}[dict values [dict get $free_kinds $prefix]]] $logic_per_cluster]
            set previous $prefix
        }
        puts [format "%-14s  %-9s  %-12s  %-26s  %s" $cluster $free_left \
            [string range $name [string length ${prefix}_] end] $master \
            [join [lmap pair $pins {join $pair " "}] {, }]]
    }
}

puts "\nReach of the free spares by type\n"
puts [format "%-9s  %8s  %10s  %-19s  %s" type clusters reach "from the site at" "to"]
set free_worst -1.0
set exhausted {}
foreach kind $logic_kinds {
    lassign [dict get $free_reach $kind] count distance at
    if {!$count} {
        puts [format "%-9s  %8d  %10s" $kind 0 "none free"]
        lappend exhausted $kind
        continue
    }
    lassign $at x y nearest
    puts [format "%-9s  %8d  %7.2f um  %8.2f %8.2f   %s" $kind $count $distance $x $y $nearest]
    set free_worst [expr {max($free_worst, $distance)}]
}
set free_worst_kinds [lmap kind $logic_kinds {
    if {[lindex [dict get $free_reach $kind] 1] < $free_worst - 0.005} continue
    set kind
}]

# ---------------------------------------------------------------- verdict
set cluster_count [dict size $clusters]
set spare_cells [tcl::mathop::+ 0 {*}[lmap members [dict values $clusters] {llength $members}]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts ""
puts [format "clusters          %d, %d complete, %d cells each" $cluster_count $complete $cells_per_cluster]
puts [format "spare cells       %d, %.0f um2 (%.2f%% of the core)" $spare_cells $spare_area [expr {100.0 * $spare_area / $core_area}]]
set used_clusters [llength [lsort -unique [lmap entry $used {lindex $entry 0}]]]
set free_count [tcl::mathop::+ 0 {*}[lmap counts [dict values $free_kinds] {tcl::mathop::+ 0 {*}[dict values $counts]}]]
puts [format "used spares       %d in %d clusters, %d of %d logic spares free" \
    [llength $used] $used_clusters $free_count [expr {$cluster_count * $logic_per_cluster}]]
if {$cluster_count == 0} {
    lappend failures "no spare cluster found"
} else {
    lassign $worst_at worst_x worst_y nearest
    puts [format "largest distance  %.2f um, from the site at %.2f %.2f to %s (bound %.1f um)" \
        $worst $worst_x $worst_y $nearest $distance_bound]
    if {$worst > $distance_bound} {
        lappend failures [format "a site lies %.2f um from the nearest cluster, over %.1f um" $worst $distance_bound]
    }
    if {[llength $exhausted]} {
        puts "free reach        none for [join $exhausted {, }], no cluster has a free one"
    } elseif {[llength $free_worst_kinds] == [llength $logic_kinds]} {
        puts [format "free reach        %.2f um, for every type (no bound)" $free_worst]
    } else {
        puts [format "free reach        %.2f um, for %s (no bound)" $free_worst [join $free_worst_kinds {, }]]
    }
}
puts ""
if {[llength $failures]} {
    puts "spare_report: FAIL: [join [lrange $failures 0 5] {; }][expr {[llength $failures] > 6 ? "; [expr {[llength $failures] - 6}] more" : ""}]"
    exit 1
}
puts [format "spare_report: PASS: %d clusters complete, every site within %.2f um of one, %d %s used" \
    $cluster_count $worst [llength $used] [expr {[llength $used] == 1 ? "spare" : "spares"}]]
exit 0
