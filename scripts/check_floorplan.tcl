# ============================================================================
# check_floorplan.tcl : placed layout held to the floorplan and scan targets
# ============================================================================

set failures 0
# A miss that the pending list names (CHECK_PENDING, rows "check-floorplan"
# whose reason starts with the item's name and a colon) is printed as
# FAIL, pending, and counted apart; any other miss fails the check.
set ::pending_items {}
if {[info exists ::env(CHECK_PENDING)] && [file exists $::env(CHECK_PENDING)]} {
    set channel [open $::env(CHECK_PENDING)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^check-floorplan\s+(\w+):} $line -> item]} {
            lappend ::pending_items $item
        }
    }
    close $channel
}
set pending 0

proc verdict {ok name figures} {
    global failures pending
    set state [expr {$ok ? "pass" : "FAIL"}]
    if {!$ok && $name in $::pending_items} {
        incr pending
        set figures "$figures (pending, listed)"
    } elseif {!$ok} {
        incr failures
    }
    puts [format "%-4s  %-22s %s" $state $name $figures]
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$tech getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
    expr {$value / $::dbu}
}

# ---------------------------------------------------------------- targets
set target_utilization  55.0
set utilization_range   {53.0 62.0}
set target_aspect       1.6
set die_area_limit      7.0e6
set macro_halo          10.0
set least_channel       60.0
set edge_channel        40.0
set chain_count         16
set south_row {u_seg_a0 u_seg_a1 u_seg_a2 u_seg_a3 u_prof_0}
set north_row {u_seg_b0 u_seg_b1 u_seg_b2 u_seg_b3 u_prof_1}

# The band is the middle third of the die, as the chip sees the block.
set band_low  [expr {[$die yMin] + [$die dy] / 3.0}]
set band_high [expr {[$die yMin] + 2.0 * [$die dy] / 3.0}]

puts "\nFloorplan and scan targets for [file tail $::env(CHECK_DEF)]\n"

# ---------------------------------------------------------------- utilization
# Standard cells without taps, fill and decap, plus macros, over the core.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master getType] ne "CORE"} continue
    if {[regexp {__(fill|decap|tap)} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.1f%% (cells %.0f um2 + macros %.0f um2 over core %.0f um2; outline sized at %.0f%%, placed range %s%%)" \
        $utilization $cell_area $macro_area $core_area $target_utilization [join $utilization_range "-"]]

# ---------------------------------------------------------------- outline
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set die_area   [expr {$die_width * $die_height}]
set aspect     [expr {$die_width / $die_height}]
verdict [expr {$die_area < $die_area_limit}] die_area \
    [format "%.0f um2 (%.2f x %.2f um, limit %.0f)" $die_area $die_width $die_height $die_area_limit]
verdict [expr {abs($aspect - $target_aspect) / $target_aspect < 0.005}] aspect_ratio \
    [format "%.3f:1 east-west (target %.1f:1 within 0.5%%; core %.3f:1)" \
        $aspect $target_aspect [expr {double([$core dx]) / [$core dy]}]]

# ---------------------------------------------------------------- macros
proc macro_named {wrapper} {
    [ord::get_db_block] findInst "$wrapper.u_macro"
}
set placement_ok 1
set notes {}
foreach row [list $south_row $north_row] orientation {R0 MX} side {south north} {
    set previous ""
    foreach wrapper $row {
        set inst [macro_named $wrapper]
        if {$inst eq "NULL"} {
            set placement_ok 0
            lappend notes "$wrapper missing"
            continue
        }
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orientation} {
            set placement_ok 0
            lappend notes "$wrapper [$inst getOrient]"
        }
        if {$side eq "south" && [$box yMax] > $band_low} {
            set placement_ok 0
            lappend notes "$wrapper reaches into the band"
        }
        if {$side eq "north" && [$box yMin] < $band_high} {
            set placement_ok 0
            lappend notes "$wrapper reaches into the band"
        }
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            if {$gap < $least_channel} {
                set placement_ok 0
                lappend notes [format "channel %.1f um before %s" $gap $wrapper]
            }
        }
        set previous $inst
    }
    set first [[macro_named [lindex $row 0]] getBBox]
    set last  [[macro_named [lindex $row end]] getBBox]
    set west_gap [um [expr {[$first xMin] - [$core xMin]}]]
    set east_gap [um [expr {[$core xMax] - [$last xMax]}]]
    if {abs($west_gap - $edge_channel) > 0.46 || abs($east_gap - $edge_channel) > 0.46} {
        set placement_ok 0
        lappend notes [format "%s row %.2f um and %.2f um inside the west and east core edges, %.1f um planned" \
            $side $west_gap $east_gap $edge_channel]
    }
}
verdict $placement_ok macro_orientation \
    [expr {$placement_ok ? "south row R0 and north row MX, west to east as planned, channels of $least_channel um or more, $edge_channel um inside the west and east core edges" : [join $notes "; "]}]

set in_band {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] > $band_low && [$box yMin] < $band_high} {
        lappend in_band [$inst getName]
    }
}
verdict [expr {[llength $in_band] == 0}] macro_free_band [format "y %.2f to %.2f um holds %s" \
    [um $band_low] [um $band_high] [expr {[llength $in_band] ? [join $in_band ", "] : "no macro"}]]

# ---------------------------------------------------------------- keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            break
        }
    }
}
verdict [expr {$intruders == 0}] macro_keep_out "$intruders cells within $macro_halo um of a macro"

# ---------------------------------------------------------------- cell padding
# Every cell with six or more signal pins keeps one free site on each side.
# Every pin but the supplies counts, the clock pin too. Fill and decap cells
# have no pins and may take the free site.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows_of_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[regexp {__(fill|decap)} [$master getName]]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    set box [$inst getBBox]
    dict lappend rows_of_cells [$box yMin] [list [$box xMin] [$box xMax] [expr {$signals >= 6}]]
}
set padded 0
set crowded 0
dict for {y cells} $rows_of_cells {
    set cells [lsort -integer -index 0 $cells]
    for {set index 0} {$index < [llength $cells]} {incr index} {
        lassign [lindex $cells $index] x_low x_high wide
        if {!$wide} continue
        incr padded
        set left  [expr {$index > 0 ? [lindex $cells $index-1 1] : -1e12}]
        set right [expr {$index < [llength $cells] - 1 ? [lindex $cells $index+1 0] : 1e12}]
        if {$x_low - $left < $site_width || $right - $x_high < $site_width} {
            incr crowded
        }
    }
}
verdict [expr {$crowded == 0}] cell_padding \
    "$crowded of $padded cells with six or more signal pins lack a free site on a side"

# ---------------------------------------------------------------- reserved met3 tracks
# Every fourth met3 track of the kit's grid in the band carries a blockage
# from the west edge to the east edge, 1.02 um from the nearest rail centre,
# and no supply wire, via pad or pin on met3 comes within the kit's spacing
# of a chip wire of minimum width on it.
set met3 [$tech findLayer met3]
set pitch [$met3 getPitch]
set width [$met3 getWidth]
set spacing [$met3 getSpacing]
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $met3} continue
    if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
    lappend reserved [expr {([$box yMin] + [$box yMax]) / 2}]
}
set reserved [lsort -integer $reserved]
set expected [expr {int(([um $band_high] - [um $band_low]) / [um [expr {4 * $pitch}]])}]
set regular 1
for {set index 1} {$index < [llength $reserved]} {incr index} {
    if {[lindex $reserved $index] - [lindex $reserved $index-1] != 4 * $pitch} {
        set regular 0
    }
}
set on_grid [expr {[llength $reserved] > 0 && ([lindex $reserved 0] - [$met3 getOffset]) % $pitch == 0}]
set inside [expr {[llength $reserved] > 0 && [lindex $reserved 0] >= $band_low && [lindex $reserved end] <= $band_high
                  && [lindex $reserved 0] - 4 * $pitch < $band_low && [lindex $reserved end] + 4 * $pitch > $band_high}]
verdict [expr {$regular && $on_grid && $inside && abs([llength $reserved] - $expected) <= 1}] reserved_tracks \
    [format "%d blockages on every fourth met3 track (%.2f um pitch) across the band (y %.2f to %.2f um), edge to edge" \
        [llength $reserved] [um [expr {4 * $pitch}]] [um $band_low] [um $band_high]]

set rails {}
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    lappend rails $y [expr {$y + [[$row getSite] getHeight]}]
}
set rails [lsort -integer -unique $rails]
set least_rail 1e12
foreach track $reserved {
    set at [lsearch -bisect -integer $rails $track]
    foreach index [list $at [expr {$at + 1}]] {
        if {$index >= 0 && $index < [llength $rails]} {
            set least_rail [expr {min($least_rail, abs($track - [lindex $rails $index]))}]
        }
    }
}
verdict [expr {[llength $reserved] > 0 && $least_rail >= 3 * $pitch / 2}] reserved_rail_clearance \
    [expr {[llength $reserved] ? [format "nearest rail centre %.2f um from a reserved track (%.2f um needed)" \
        [um $least_rail] [um [expr {3 * $pitch / 2}]]] : "no reserved track"}]

# met3 shapes in the band that a wire of minimum width on a reserved track would not clear
set reach [expr {$width / 2 + $spacing}]
proc blocks_reserved {y_low y_high} {
    global reserved reach
    set at [lsearch -bisect -integer $reserved $y_low]
    foreach index [list $at [expr {$at + 1}]] {
        if {$index < 0 || $index >= [llength $reserved]} continue
        set track [lindex $reserved $index]
        if {$y_high > $track - $reach && $y_low < $track + $reach} {
            return 1
        }
    }
    return 0
}
set supply_shapes 0
set supply_hits 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                lassign [$sbox getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne $met3} continue
                    incr supply_shapes
                    incr supply_hits [blocks_reserved [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}]]
                }
            } elseif {[$sbox getTechLayer] eq $met3} {
                incr supply_shapes
                incr supply_hits [blocks_reserved [$sbox yMin] [$sbox yMax]]
            }
        }
    }
}
set pin_hits 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $met3} {
                incr pin_hits [blocks_reserved [$box yMin] [$box yMax]]
            }
        }
    }
}
verdict [expr {$supply_hits == 0 && $pin_hits == 0}] reserved_track_shapes \
    "$supply_hits of $supply_shapes supply wires and via pads on met3, and $pin_hits pins, within [um $reach] um of a reserved track"

# ---------------------------------------------------------------- pins
# Side and layer of every port: samples west and results east on met3 inside
# the band, APB north and test south on met2 over the middle half.
proc pin_side {name} {
    if {[regexp {^(clk|rst_n|sample_)} $name]} { return {west met3} }
    if {[regexp {^rx_} $name]} { return {east met3} }
    if {[regexp {^(pclk|presetn|apb_)} $name]} { return {north met2} }
    if {[regexp {^(scan_|test_mode)} $name]} { return {south met2} }
    return {none none}
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr pins
    lassign [pin_side [$bterm getName]] side layer
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        lappend misplaced "[$bterm getName] unplaced"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set at none
    if {[$box xMin] == [$die xMin]} { set at west }
    if {[$box xMax] == [$die xMax]} { set at east }
    if {[$box yMin] == [$die yMin]} { set at south }
    if {[$box yMax] == [$die yMax]} { set at north }
    set ok [expr {$at eq $side && [[$box getTechLayer] getName] eq $layer}]
    if {$side in {west east} && ($y < $band_low || $y > $band_high)} { set ok 0 }
    if {$side in {north south} && ($x < [$die xMin] + [$die dx] / 4 || $x > [$die xMax] - [$die dx] / 4)} { set ok 0 }
    if {!$ok} {
        lappend misplaced "[$bterm getName] $at [[$box getTechLayer] getName]"
    }
}
verdict [expr {[llength $misplaced] == 0 && $pins > 0}] pin_sides \
    [expr {[llength $misplaced] ? "[llength $misplaced] of $pins misplaced: [join [lrange $misplaced 0 5] {, }]" : "$pins ports on their planned edge and layer"}]

# ---------------------------------------------------------------- scan chains
proc input_terms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] ne "NULL"} {
            lappend found $iterm
        }
    }
    return $found
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
set clock_sources {}
proc clock_source {net} {
    global clock_sources
    if {[dict exists $clock_sources $net]} {
        return [dict get $clock_sources $net]
    }
    set start $net
    set source ""
    for {set depth 0} {$depth < 64 && $source eq ""} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set source [$bterm getName]
            }
        }
        if {$source ne ""} break
        set driver [driver_of $net]
        if {$driver eq ""} break
        set next ""
        set inputs [input_terms [$driver getInst]]
        foreach iterm $inputs {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set next $iterm }
        }
        if {$next eq "" && [llength $inputs] == 1} { set next [lindex $inputs 0] }
        if {$next eq ""} break
        set net [$next getNet]
    }
    dict set clock_sources $start $source
    return $source
}
# Scan inputs and scan output ports that a net reaches, through buffers.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set name [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$name eq "SCD"} {
                lappend found $iterm
            } elseif {[regexp {__(buf|bufinv|bufbuf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_\d+$} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

# A spare flip-flop has every input on the net of a tie cell and belongs on
# no chain.
proc is_spare {inst} {
    set nets [lsort -unique [lmap iterm [input_terms $inst] {[$iterm getNet] getName}]]
    if {[llength $nets] != 1} { return 0 }
    set driver [driver_of [[lindex [input_terms $inst] 0] getNet]]
    expr {$driver ne "" && [string match *__conb_* [[[$driver getInst] getMaster] getName]]}
}

set scan_flops {}
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL" && [is_spare $inst]} {
        incr spare_flops
    } elseif {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    } elseif {[regexp {__e?df[a-z]+_\d+$} $name]} {
        incr plain_flops
    }
}

set chains {}
set chain_notes {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    set domains {}
    set end ""
    while {$net ne "NULL" && [llength $members] <= [llength $scan_flops]} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_notes "chain $index breaks after [llength $members] flip-flops ([llength $loads] scan loads)"
            break
        }
        set load [lindex $loads 0]
        if {[string match *BTerm* $load]} {
            set end [$load getName]
            break
        }
        set inst [$load getInst]
        lappend members $inst
        dict set domains [clock_source [[$inst findITerm CLK] getNet]] 1
        set net [[$inst findITerm Q] getNet]
    }
    lappend chains [list $index $members [dict keys $domains] $end]
}

set chain_ok [expr {[llength $chains] == $chain_count && $plain_flops == 0}]
set on_chains 0
set clk_lengths {}
foreach chain $chains {
    lassign $chain index members domains end
    incr on_chains [llength $members]
    set want [expr {$index < $chain_count - 1 ? "clk" : "pclk"}]
    if {$domains ne $want} {
        set chain_ok 0
        lappend chain_notes "chain $index clocked by {$domains}, planned $want"
    }
    if {$end ne "scan_out\[$index\]"} {
        set chain_ok 0
        lappend chain_notes "chain $index ends at '$end'"
    }
    if {[llength $members] && [string match *sync_meta* [[lindex $members end] getName]]} {
        set chain_ok 0
        lappend chain_notes "chain $index ends on a synchronizer's first stage"
    }
    if {$want eq "clk"} {
        lappend clk_lengths [llength $members]
    }
}
if {$on_chains != [llength $scan_flops]} {
    set chain_ok 0
    lappend chain_notes "$on_chains of [llength $scan_flops] scan flip-flops on chains"
}
if {[llength $clk_lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
    if {$spread > 2} {
        set chain_ok 0
        lappend chain_notes "clk chains differ by $spread flip-flops"
    }
}
if {$plain_flops} {
    lappend chain_notes "$plain_flops flip-flops without scan"
}
verdict $chain_ok scan_chains [expr {$chain_ok ?
    "[llength $chains] chains, [llength $scan_flops] scan flip-flops ($spare_flops tied spares on none), clk chains of [join [lsort -unique -integer $clk_lengths] { or }], chain 15 of [llength [lindex $chains end 1]] pclk flip-flops"
    : "[llength $chains] chains; [join [lrange $chain_notes 0 5] {; }]"}]

# ---------------------------------------------------------------- routing layers
# The flow's settings: signals up to met4, clock trunks on met3 and met4,
# met5 for supply alone.
set settings {}
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $channel
set layer_notes {}
foreach {key value} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4 MIN_CLK_ROUTING_LAYER met3} {
    if {![dict exists $settings $key] || [dict get $settings $key] ne $value} {
        lappend layer_notes "$key is [expr {[dict exists $settings $key] ? [dict get $settings $key] : {unset}}], not $value"
    }
}
set rules_file [file join [file dirname $::env(CHECK_CONFIG)] rules.tcl]
if {![file exists $rules_file] || ![regexp {set_routing_layers\s+-signal\s+met1-met4\s+-clock\s+met3-met4} [read [open $rules_file]]]} {
    lappend layer_notes "no set_routing_layers -signal met1-met4 -clock met3-met4 in [file tail $rules_file]"
}
set met5 [$tech findLayer met5]
set signal_met5 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $met5} { incr signal_met5 }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $met5} { incr signal_met5 }
        }
    }
}
if {$signal_met5} {
    lappend layer_notes "$signal_met5 signal pins or special wires on met5"
}
verdict [expr {[llength $layer_notes] == 0}] routing_layers \
    [expr {[llength $layer_notes] ? [join $layer_notes "; "] : "signals met1 to met4, clock trunks met3 and met4, met5 supply only"}]

puts ""
if {$failures} {
    puts "check_floorplan: $failures checks failed, $pending pending"
    exit 1
}
if {$pending} {
    puts "check_floorplan: $pending checks failed, all of them pending (listed in $::env(CHECK_PENDING))"
    exit 0
}
puts "check_floorplan: all checks passed"
exit 0
