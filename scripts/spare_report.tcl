# ============================================================================
# spare_report.tcl : spare-cell clusters and their reach
# ============================================================================
#
# openroad -no_init -exit scripts/spare_report.tcl, with
#   SPARE_DEF    placed or routed DEF with the spare cells
#   SPARE_LEFS   technology, cell and macro LEF files
#   SPARE_EXTRA  optional file sourced after the DEF is read (bad cases)
# Lists every cluster and ends on a PASS or FAIL line, exiting with 1 on a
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

puts "\nSpare cells of [file tail $::env(SPARE_DEF)]\n"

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

    # Tie net: driven by the tie cell's LO, every input on it, nothing else
    set tie [$block findNet ${prefix}_tie]
    set inputs 0
    if {$tie eq "NULL"} {
        lappend problems "no net ${prefix}_tie"
    }
    foreach inst $members {
        set is_tie [string equal [[$inst getMaster] getName] sky130_fd_sc_hd__conb_1]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set type [$mterm getSigType]
            set net [$iterm getNet]
            set pin "[$inst getName]/[$mterm getName]"
            if {$type in {POWER GROUND}} {
                if {$net eq "NULL" || [$net getSigType] ne $type} {
                    lappend problems "$pin not on a $type net"
                }
            } elseif {$is_tie && [$mterm getName] eq "LO"} {
                if {$net ne $tie} {
                    lappend problems "$pin does not drive the tie net"
                }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                incr inputs
                if {$net ne $tie || $tie eq "NULL"} {
                    lappend problems "$pin off the tie net"
                }
            } elseif {$net ne "NULL"} {
                lappend problems "$pin connected to [$net getName]"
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

    set verdict [expr {[llength $problems] ? "INCOMPLETE" : "complete"}]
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

set worst -1.0
set worst_at {}
set lines {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set half_site [expr {[[$row getSite] getWidth] / 2.0}]
    dict lappend lines [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
        [list [um [expr {[$box xMin] + $half_site}]] [um [expr {[$box xMax] - $half_site}]]]
}
set points [lsort -real -index 0 $centres]
if {[llength $points]} {
    dict for {y spans} $lines {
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
}

# ---------------------------------------------------------------- verdict
set cluster_count [dict size $clusters]
set spare_cells [tcl::mathop::+ 0 {*}[lmap members [dict values $clusters] {llength $members}]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts ""
puts [format "clusters          %d, %d complete, %d cells each" $cluster_count $complete $cells_per_cluster]
puts [format "spare cells       %d, %.0f um2 (%.2f%% of the core)" $spare_cells $spare_area [expr {100.0 * $spare_area / $core_area}]]
if {$cluster_count == 0} {
    lappend failures "no spare cluster found"
} else {
    lassign $worst_at worst_x worst_y nearest
    puts [format "largest distance  %.2f um, from the site at %.2f %.2f to %s (bound %.1f um)" \
        $worst $worst_x $worst_y $nearest $distance_bound]
    if {$worst > $distance_bound} {
        lappend failures [format "a site lies %.2f um from the nearest cluster, over %.1f um" $worst $distance_bound]
    }
}
puts ""
if {[llength $failures]} {
    puts "spare_report: FAIL: [join [lrange $failures 0 5] {; }][expr {[llength $failures] > 6 ? "; [expr {[llength $failures] - 6}] more" : ""}]"
    exit 1
}
puts [format "spare_report: PASS: %d clusters complete, every site within %.2f um of one" $cluster_count $worst]
exit 0
