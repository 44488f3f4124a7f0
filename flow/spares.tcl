# ============================================================================
# spares.tcl : spare-cell clusters over the standard-cell area
# ============================================================================

# ---------------------------------------------------------------- cluster
# Cells are placed in this order, the widest first, so that the cluster
# stays compact around its tile centre. Every input is tied to the LO
# output of the cluster's own conb_1.
set ::spare_tile      150.0
set ::spare_tie       sky130_fd_sc_hd__conb_1
set ::spare_flop      sky130_fd_sc_hd__sdfrtp_1
set ::spare_cells {
    sky130_fd_sc_hd__sdfrtp_1   2
    sky130_fd_sc_hd__mux2_2     1
    sky130_fd_sc_hd__a21oi_2    1
    sky130_fd_sc_hd__o21ai_2    1
    sky130_fd_sc_hd__xor2_1     1
    sky130_fd_sc_hd__buf_4      1
    sky130_fd_sc_hd__nand2_2    2
    sky130_fd_sc_hd__nor2_2     2
    sky130_fd_sc_hd__conb_1     1
    sky130_fd_sc_hd__inv_2      2
}

# A tile takes a cluster only where its free sites hold this many padded
# clusters, so that a tile that is nearly all macro or halo stays empty.
set ::spare_room      4.0

# ---------------------------------------------------------------- padding rule
# One site on each side of cells with six or more pins other than supplies,
# and of conb_1, as flow/rules.tcl counts them.
set ::spare_padded {}
proc spare_padding {master} {
    set name [$master getName]
    if {![dict exists $::spare_padded $name]} {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        dict set ::spare_padded $name [expr {$signals >= 6 || $name eq $::spare_tie}]
    }
    dict get $::spare_padded $name
}

# ---------------------------------------------------------------- occupied sites
# Occupied spans by row line and tile column
proc spare_occupy {line x_low x_high left right} {
    set reach_low  [expr {$x_low - ($left + 1) * $::spare_site - $::spare_core_x}]
    set reach_high [expr {$x_high + ($right + 1) * $::spare_site - $::spare_core_x}]
    set column_low  [expr {max(0, $reach_low / $::spare_tile_dbu)}]
    set column_high [expr {min($::spare_columns - 1, $reach_high / $::spare_tile_dbu)}]
    for {set column $column_low} {$column <= $column_high} {incr column} {
        dict lappend ::spare_occupied "$line $column" [list $x_low $x_high $left $right]
    }
}

# Free spans of a row line for the body of a cell padded by LEFT and RIGHT
# sites, as {low high origin} with the segment's site origin. The cell's
# padding and each neighbour's are added, never shared.
proc spare_gaps {segments intervals x_low x_high left right} {
    set site $::spare_site
    set blocked {}
    foreach interval $intervals {
        lassign $interval cell_low cell_high cell_left cell_right
        lappend blocked [list [expr {$cell_low - ($cell_left + $right) * $site}] \
            [expr {$cell_high + ($cell_right + $left) * $site}]]
    }
    set blocked [lsort -integer -index 0 $blocked]
    set gaps {}
    foreach segment $segments {
        lassign $segment segment_low segment_high
        set low  [expr {max($segment_low, $x_low + $left * $site)}]
        set high [expr {min($segment_high, $x_high - $right * $site)}]
        set cursor $low
        foreach span $blocked {
            lassign $span span_low span_high
            if {$span_high <= $cursor} continue
            if {$span_low >= $high} break
            if {$span_low > $cursor} {
                lappend gaps [list $cursor $span_low $segment_low]
            }
            set cursor $span_high
        }
        if {$cursor < $high} {
            lappend gaps [list $cursor $high $segment_low]
        }
    }
    return $gaps
}

# ---------------------------------------------------------------- placement
# In the flow the clusters are placed after global placement, when only
# fixed cells hold their sites: placed cells are not yet legal and are left
# out of the count, and the clusters are made FIRM, so that every later
# legalization places the other cells around them. The SRAM inputs' drivers
# count, at the sites in front of their pins where they were inserted: a
# cluster there pushed an address pin's buf_12 33 um from its pin, whose
# slew rose to 0.071 ns against the 0.070 ns bound. On a routed layout every
# cell holds its site and the clusters stay PLACED.
proc place_spares {{before_legalization 0}} {
    set start [clock milliseconds]
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]

    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
        set site [[$row getSite] getWidth]
        set row_height [[$row getSite] getHeight]
    }
    set lines [lsort -integer [dict keys $segments]]

    set tile [expr {round($::spare_tile * $dbu)}]
    set columns   [expr {int(ceil(double([$core dx]) / $tile))}]
    set tile_rows [expr {int(ceil(double([$core dy]) / $tile))}]
    set ::spare_site     $site
    set ::spare_tile_dbu $tile
    set ::spare_columns  $columns
    set ::spare_core_x   [$core xMin]
    set ::spare_occupied {}

    # Keep-outs: macros with the flow's halo (10 um, MACRO_PLACE_HALO),
    # placement blockages and regions
    if {[info exists ::env(MACRO_PLACE_HALO)]} {
        set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
    } else {
        set halo [expr {round(10.0 * $dbu)}]
    }
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend spans [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] 0]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
        }
    }

    # Cells, with the area that the floorplan check counts
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match spare_* [$inst getName]]} {
            utl::error FLW 933 "[$inst getName] exists already: spare cells are placed once"
        }
        if {![$inst isPlaced]} {
            utl::error FLW 934 "[$inst getName] is not placed, so its sites are unknown"
        }
        set box [$inst getBBox]
        if {![regexp {__(fill|decap|tap)} [$master getName]]} {
            set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
        }
        if {$before_legalization && ![$inst isFixed] && ![string match *sram_driver* [$inst getName]]} continue
        if {![$master isBlock]} {
            lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [spare_padding $master]]
        }
    }
    foreach span $spans {
        lassign $span x_low y_low x_high y_high pad
        set first [lsearch -bisect -integer $lines [expr {$y_low - $row_height + 1}]]
        for {set index [expr {max($first, 0)}]} {$index < [llength $lines]} {incr index} {
            set line [lindex $lines $index]
            if {$line >= $y_high} break
            if {$line + $row_height > $y_low} {
                spare_occupy $line $x_low $x_high $pad $pad
            }
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization_before [expr {100.0 * $cell_area / $core_area}]

    # Masters, the padded footprint of one cluster, and its widest cell
    set masters {}
    set footprint 0.0
    set widest 0
    foreach {name count} $::spare_cells {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            utl::error FLW 935 "no master $name in the libraries"
        }
        dict set masters $name $master
        set width [expr {[$master getWidth] + 2 * [spare_padding $master] * $site}]
        set footprint [expr {$footprint + $count * double($width) * [$master getHeight]}]
        set widest [expr {max($widest, $width)}]
    }

    # ---------------------------------------------------------------- tiles
    # Tiles of 150 um from the core's lower left corner. The last column
    # and the last row are narrower tiles of their own, so that their
    # clusters sit at the centre of what is left.
    #
    # A cluster may reach past the west and east edges of its tile by its
    # widest padded cell. Beside the macro halos some tiles hold only a
    # strip of rows narrower than a padded sdfrtp_1, and without a cluster
    # there their sites would lie up to 116 um from the next one.
    set clusters 0
    set placed_cells {}
    set tie_nets {}
    set padded_names {}
    set skipped {}
    for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
        set y_low  [expr {[$core yMin] + $tile_row * $tile}]
        set y_high [expr {min($y_low + $tile, [$core yMax])}]
        set centre_y [expr {($y_low + $y_high) / 2.0}]
        set tile_lines {}
        foreach line $lines {
            set centre [expr {$line + $row_height / 2}]
            if {$centre >= $y_low && $centre < $y_high} {
                lappend tile_lines [list $line [expr {abs($centre - $centre_y)}]]
            }
        }
        set tile_lines [lsort -real -index 1 $tile_lines]

        for {set column 0} {$column < $columns} {incr column} {
            set x_low  [expr {[$core xMin] + $column * $tile}]
            set x_high [expr {min($x_low + $tile, [$core xMax])}]
            set centre_x [expr {($x_low + $x_high) / 2.0}]
            set prefix [format "spare_c%02d_r%02d" $column $tile_row]

            # Free sites of the tile itself
            set local {}
            set free 0.0
            foreach candidate $tile_lines {
                set line [lindex $candidate 0]
                set intervals {}
                for {set near [expr {$column - 1}]} {$near <= $column + 1} {incr near} {
                    if {[dict exists $::spare_occupied "$line $near"]} {
                        lappend intervals {*}[dict get $::spare_occupied "$line $near"]
                    }
                }
                set intervals [lsort -integer -index 0 [lsort -unique $intervals]]
                dict set local $line $intervals
                set bare [lmap interval $intervals {lreplace $interval 2 3 0 0}]
                foreach gap [spare_gaps [dict get $segments $line] $bare $x_low $x_high 0 0] {
                    set free [expr {$free + double([lindex $gap 1] - [lindex $gap 0]) * $row_height}]
                }
            }
            if {$free < $::spare_room * $footprint} {
                lappend skipped [format "%s (%.0f um2 free)" $prefix [expr {$free / $dbu / $dbu}]]
                continue
            }

            # Nearest legal site to the tile centre for each cell in turn.
            # Where the strip beside a halo is taken by other cells, the
            # cluster may reach three, then six padded cells past the tile's edges.
            set tile_local $local
            foreach reach {1 3 6} {
                set local $tile_local
                set placements {}
                set missing ""
                foreach {name count} $::spare_cells {
                    set master [dict get $masters $name]
                    set width [$master getWidth]
                    set pad [spare_padding $master]
                    for {set number 0} {$number < $count} {incr number} {
                        set best {}
                        set best_distance 1e30
                        foreach candidate $tile_lines {
                            lassign $candidate line distance_y
                            if {$distance_y >= $best_distance} break
                            foreach gap [spare_gaps [dict get $segments $line] [dict get $local $line] \
                                    [expr {$x_low - $reach * $widest}] [expr {$x_high + $reach * $widest}] $pad $pad] {
                                lassign $gap low high origin
                                set first [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
                                set last  [expr {$origin + (($high - $width - $origin) / $site) * $site}]
                                if {$last < $first} continue
                                set x [expr {$origin + round(($centre_x - $width / 2.0 - $origin) / $site) * $site}]
                                set x [expr {min(max($x, $first), $last)}]
                                set distance [expr {hypot($x + $width / 2.0 - $centre_x, $distance_y)}]
                                if {$distance < $best_distance} {
                                    set best_distance $distance
                                    set best [list $line $x]
                                }
                            }
                        }
                        if {$best eq ""} {
                            set missing $name
                            break
                        }
                        lassign $best line x
                        dict set local $line [lsort -integer -index 0 \
                            [linsert [dict get $local $line] end [list $x [expr {$x + $width}] $pad $pad]]]
                        lappend placements [list $master ${prefix}_[regsub {^.*__} $name ""]_$number $x $line $pad]
                    }
                    if {$missing ne ""} break
                }
                if {$missing eq ""} break
            }
            if {$missing ne ""} {
                lappend skipped "$prefix (no legal site for [regsub {^.*__} $missing {}])"
                continue
            }

            # Cells and tie net
            set tie_net [odb::dbNet_create $block ${prefix}_tie]
            lappend tie_nets $tie_net
            foreach placement $placements {
                lassign $placement master name x line pad
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient [lindex [dict get $segments $line] 0 2]
                $inst setLocation $x $line
                $inst setPlacementStatus [expr {$before_legalization ? "FIRM" : "PLACED"}]
                spare_occupy $line $x [expr {$x + [$master getWidth]}] $pad $pad
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                        $iterm connect $tie_net
                    }
                }
                if {[$master getName] eq $::spare_tie} {
                    [$inst findITerm LO] connect $tie_net
                }
                if {$pad} {
                    lappend padded_names $name
                }
                lappend placed_cells $inst
            }
            incr clusters
        }
    }

    if {$clusters == 0} {
        utl::error FLW 938 "no tile has room for a spare cluster; fillers must be removed first"
    }

    # ---------------------------------------------------------------- padding and supplies
    # Padding for the spares by instance as well, so that a layout whose
    # rules padded fewer masters still keeps it around them.
    if {[llength $padded_names]} {
        set_placement_padding -instances $padded_names -left 1 -right 1
    }

    # The grid script's connection rules are kept in the database.
    if {[llength [$block getGlobalConnects]] == 0} {
        utl::error FLW 936 "the database holds no global connection rules for the supplies"
    }
    global_connect
    set unpowered 0
    foreach inst $placed_cells {
        foreach {pin type} {VPWR POWER VPB POWER VGND GROUND VNB GROUND} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr unpowered
            }
        }
    }
    if {$unpowered} {
        utl::error FLW 937 "$unpowered supply pins of spare cells are not on a supply net"
    }

    # ---------------------------------------------------------------- dont_touch
    # Set once the pins are joined, since no pin of a dont_touch cell or net
    # can be connected. The flip-flops stay free of it, because the tree
    # builder stops at a dont_touch flip-flop. The tie nets take it so that
    # repair leaves their 32 loads unbuffered.
    foreach inst $placed_cells {
        if {[[$inst getMaster] getName] ne $::spare_flop} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }

    # ---------------------------------------------------------------- summary
    set spare_area 0.0
    foreach inst $placed_cells {
        set box [$inst getBBox]
        set spare_area [expr {$spare_area + double([$box dx]) * [$box dy]}]
    }
    set utilization_after [expr {100.0 * ($cell_area + $spare_area) / $core_area}]
    utl::info FLW 939 [format "%d clusters on %d tiles (%d x %d), %d cells, %.0f um2, utilization %.2f%% to %.2f%% (+%.2f points), %.1f s" \
        $clusters [expr {$columns * $tile_rows}] $columns $tile_rows [llength $placed_cells] \
        [expr {$spare_area / $dbu / $dbu}] $utilization_before $utilization_after \
        [expr {$utilization_after - $utilization_before}] [expr {([clock milliseconds] - $start) / 1000.0}]]
    foreach tile_note $skipped {
        utl::info FLW 940 "no cluster in $tile_note"
    }
    return $clusters
}
