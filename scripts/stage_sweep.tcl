# ============================================================================
# stage_sweep.tcl : clock trunk stage delay on routed met3 and met4
# ============================================================================

# Run in the layout tool with -no_init -exit, with SWEEP_OUT naming the
# output folder. SWEEP_CELLS, SWEEP_SHAPES, SWEEP_LENGTHS, SWEEP_LAYERS,
# SWEEP_RULES, SWEEP_GRID and SWEEP_THREADS change the sweep.

proc fail {text} {
    puts "stage-sweep: FAIL, $text"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

if {[setting SWEEP_OUT ""] eq ""} {
    fail "SWEEP_OUT is not set"
}
set out_dir [file normalize $::env(SWEEP_OUT)]
file mkdir $out_dir

set flow_home [setting FLOW_HOME /opt/orfs/flow]
set kit_libs  [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform  $flow_home/platforms/sky130hd
set slow_lib  $kit_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib  $kit_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_rules  [setting SWEEP_RULES $platform/rcx_patterns.rules]
if {[llength $rc_rules] ni {1 2}} {
    fail "SWEEP_RULES names one rules file, or one for ss and one for ff"
}
foreach path [list {*}$rc_rules $slow_lib $fast_lib $platform/setRC.tcl $platform/make_tracks.tcl \
                  $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef] {
    if {![file exists $path]} {
        fail "$path not found"
    }
}

set cells   [setting SWEEP_CELLS   "clkinv_16_pair clkinv_8_pair clkbuf_16"]
set shapes  [setting SWEEP_SHAPES  "horizontal vertical branch"]
set lengths [setting SWEEP_LENGTHS "200 300 400 500 600 700 800 1000 1200 1500"]
set layers  [setting SWEEP_LAYERS  met3-met4]
set threads [setting SWEEP_THREADS 2]

# The block's own grid surrounds the wire by default, since its met1 rails
# and met4 and met5 straps add to a trunk's capacitance. SWEEP_GRID=none
# leaves the wire alone in the layout.
set grid [setting SWEEP_GRID [file normalize [file dirname [info script]]/../flow/pdn.tcl]]
if {$grid ne "none" && ![file exists $grid]} {
    fail "$grid not found"
}

# A stage is one cell, or two inverters back to back so that the stage
# keeps the edge's sense. Each master with its input and output pin.
set stage_masters {
    clkinv_16_pair {{sky130_fd_sc_hd__clkinv_16 A Y} {sky130_fd_sc_hd__clkinv_16 A Y}}
    clkinv_8_pair  {{sky130_fd_sc_hd__clkinv_8 A Y}  {sky130_fd_sc_hd__clkinv_8 A Y}}
    clkbuf_16      {{sky130_fd_sc_hd__clkbuf_16 A X}}
}
foreach cell $cells {
    if {![dict exists $stage_masters $cell]} {
        fail "unknown stage cell $cell"
    }
}
foreach shape $shapes {
    if {$shape ni {horizontal vertical branch}} {
        fail "unknown shape $shape"
    }
}

set columns {
    cell shape length_um path_um routed_um met3_um met4_um other_um
    ss_delay_ns ss_ns_per_mm ss_slew_ns ff_delay_ns ff_ns_per_mm ff_slew_ns
    est_ss_delay_ns est_ss_ns_per_mm est_ss_slew_ns est_ff_delay_ns est_ff_slew_ns
    span_r_ohm span_c_ff est_span_c_ff
}

# ============================================================================
# One case: a test layout built, routed, extracted and timed
# ============================================================================

proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set iterator [odb::new_dbWirePathItr]
    set path     [odb::new_dbWirePath]
    set item     [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $iterator $wire
    while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
        while {[odb::dbWirePathItr_getNextShape $iterator $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            if {[odb::dbShape_isVia $shape]} {
                set via [odb::dbShape_getTechVia $shape]
                if {$via eq "NULL"} {
                    set via [odb::dbShape_getVia $shape]
                }
                set x [expr {([odb::dbShape_xMin $shape] + [odb::dbShape_xMax $shape]) / 2}]
                set y [expr {([odb::dbShape_yMin $shape] + [odb::dbShape_yMax $shape]) / 2}]
                foreach box [$via getBoxes] {
                    lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
                }
            } else {
                lappend shapes [list [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
                    [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] wire]
            }
        }
    }
    return $shapes
}

proc near_pin {net x_low y_low x_high y_high reach} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
    }
    foreach box $boxes {
        if {$x_high >= [$box xMin] - $reach && $x_low <= [$box xMax] + $reach &&
            $y_high >= [$box yMin] - $reach && $y_low <= [$box yMax] + $reach} {
            return 1
        }
    }
    return 0
}

# Late figures are the slow library's and early ones the fast library's,
# since the one scene pairs them.
proc stage_timing {from_pin to_pins path_um} {
    set from [get_pins $from_pin]
    set result {}
    foreach {corner side} {ss max ff min} {
        set delay 0.0
        set slew  0.0
        foreach to_pin $to_pins {
            set to [get_pins $to_pin]
            foreach edge {rise fall} {
                set start [get_property $from arrival_${side}_$edge]
                set end   [get_property $to   arrival_${side}_$edge]
                if {![string is double -strict $start] || ![string is double -strict $end]} {
                    fail "no $corner $edge arrival between $from_pin and $to_pin"
                }
                set delay [expr {max($delay, $end - $start)}]
                set slew  [expr {max($slew, [get_property $to slew_${side}_$edge])}]
            }
        }
        dict set result ${corner}_delay_ns  [format %.4f $delay]
        dict set result ${corner}_ns_per_mm [format %.4f [expr {$delay / $path_um * 1000.0}]]
        dict set result ${corner}_slew_ns   [format %.4f $slew]
    }
    return $result
}

proc run_case {cell shape length} {
    global stage_masters platform slow_lib fast_lib rc_rules layers threads grid out_dir columns

    set case_dir $out_dir/cases/${cell}_${shape}_$length
    file mkdir $case_dir
    set masters [dict get $stage_masters $cell]

    # ---------------------------------------------------------------- netlist
    # Four stages and a load in a line, or three stages whose last one
    # drives two loads at half the length on either side. The measured
    # stage is stage2: its input edge comes through two stages of the same
    # wire, and its output sees the wire and the next stage's input.
    if {$shape eq "branch"} {
        set stage_count 3
        set loads {load_north load_south}
        set path_um [expr {$length / 2.0}]
    } else {
        set stage_count 4
        set loads {load}
        set path_um [expr {double($length)}]
    }
    set instances {}
    set net clk
    for {set stage 0} {$stage < $stage_count} {incr stage} {
        set span span[expr {$stage + 1}]
        set part 0
        foreach master $masters {
            lassign $master name input output
            set output_net [expr {$part == [llength $masters] - 1 ? $span : "pair${stage}"}]
            lappend instances [list stage${stage}_$part $name $input $net $output $output_net $stage]
            set net $output_net
            incr part
        }
    }
    set place $stage_count
    foreach load $loads {
        lassign [lindex $masters 0] name input output
        lappend instances [list $load $name $input $net $output "" $place]
        incr place
    }

    set netlist $case_dir/chain.v
    set channel [open $netlist w]
    puts $channel "module chain (clk);"
    puts $channel "  input clk;"
    foreach net [lsort -unique [lmap instance $instances {lindex $instance 5}]] {
        if {$net ne ""} {
            puts $channel "  wire $net;"
        }
    }
    foreach instance $instances {
        lassign $instance name master input input_net output output_net
        puts $channel "  $master $name (.$input\($input_net), .$output\($output_net));"
    }
    puts $channel "endmodule"
    close $channel

    # ---------------------------------------------------------------- libraries
    read_liberty $slow_lib
    read_liberty $fast_lib
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_verilog $netlist
    link_design chain
    define_scene corners -liberty_min $fast_lib -liberty_max $slow_lib

    # ---------------------------------------------------------------- floorplan
    # Places along the line, in um, for every stage and load. The die is at
    # least 120 um across, which the grid needs for one met5 strap pair.
    set margin 20.0
    set span_count [expr {$shape eq "branch" ? 2 : 4}]
    set run [expr {$span_count * $length + 2 * $margin + 20.0}]
    switch $shape {
        horizontal {
            set die [list 0 0 $run 120.0]
            for {set stage 0} {$stage <= 4} {incr stage} {
                lappend places [expr {$margin + $stage * $length}] 60.0
            }
            set pin_layer met3
            set pin_place [list 0 60.0]
        }
        vertical {
            set die [list 0 0 120.0 $run]
            for {set stage 0} {$stage <= 4} {incr stage} {
                lappend places 60.0 [expr {$margin + $stage * $length}]
            }
            set pin_layer met4
            set pin_place [list 60.0 0]
        }
        branch {
            set middle [expr {$margin + $length / 2.0 + 10.0}]
            set die [list 0 0 $run [expr {2 * $middle}]]
            for {set stage 0} {$stage <= 2} {incr stage} {
                lappend places [expr {$margin + $stage * $length}] $middle
            }
            set branch_x [expr {$margin + 2 * $length}]
            lappend places $branch_x [expr {$middle + $length / 2.0}] $branch_x [expr {$middle - $length / 2.0}]
            set pin_layer met3
            set pin_place [list 0 $middle]
        }
    }
    lassign $die die_x_low die_y_low die_x_high die_y_high
    initialize_floorplan -die_area $die \
        -core_area [list 2.0 2.0 [expr {$die_x_high - 2.0}] [expr {$die_y_high - 2.0}]] -site unithd
    source $platform/make_tracks.tcl

    # ---------------------------------------------------------------- placement
    # Each stage's cells abut on the row nearest its place.
    set block [ord::get_db_block]
    set dbu   [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    set rows  [$block getRows]
    set site_width [expr {[[[lindex $rows 0] getSite] getWidth] / $dbu}]
    set core_x [expr {[[$block getCoreArea] xMin] / $dbu}]
    set placed {}
    foreach instance $instances {
        lassign $instance name master - - - - place
        lassign [lrange $places [expr {2 * $place}] [expr {2 * $place + 1}]] x y
        set row [lindex $rows 0]
        foreach candidate $rows {
            set offset [expr {abs([lindex [$candidate getOrigin] 1] / $dbu - $y)}]
            if {$offset < abs([lindex [$row getOrigin] 1] / $dbu - $y)} {
                set row $candidate
            }
        }
        if {[dict exists $placed $place]} {
            set x [dict get $placed $place]
        } else {
            set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
        }
        set inst [$block findInst $name]
        set width [expr {[[$inst getMaster] getWidth] / $dbu}]
        place_inst -name $name -location [list $x [expr {[lindex [$row getOrigin] 1] / $dbu}]] \
            -orientation [$row getOrient] -status FIRM
        dict set placed $place [expr {$x + $width}]
    }
    place_pin -pin_name clk -layer $pin_layer -location $pin_place -force_to_die_boundary

    # ---------------------------------------------------------------- grid
    if {$grid ne "none"} {
        source $grid
        pdngen
    }

    # ---------------------------------------------------------------- clock
    create_clock -name clk -period 9.615 [get_ports clk]
    set_propagated_clock [all_clocks]
    set_input_transition 0.1 [get_ports clk]

    set input_pin [lindex $masters 0 1]
    set from_pin stage2_0/$input_pin
    if {$shape eq "branch"} {
        set to_pins [list load_north/$input_pin load_south/$input_pin]
    } else {
        set to_pins [list stage3_0/$input_pin]
    }

    # ---------------------------------------------------------------- estimate
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set estimate [stage_timing $from_pin $to_pins $path_um]
    set estimate_c [expr {[get_property [get_nets span3] wire_capacitance] * 1000.0}]

    # ---------------------------------------------------------------- routing
    set_thread_count $threads
    lassign [split $layers -] bottom_layer top_layer
    set_routing_layers -signal $layers -clock $layers
    global_route -guide_file $case_dir/route.guide
    set drc_report $case_dir/route_drc.rpt
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 0
    if {![file exists $drc_report]} {
        fail "no violation report in $case_dir"
    }
    set channel [open $drc_report]
    set report [string trim [read $channel]]
    close $channel
    if {$report ne ""} {
        fail "routing violations left in $drc_report"
    }

    # ---------------------------------------------------------------- layers
    # Wire and vias off met3 and met4 count as pin access only within 3 um
    # of a pin of the net and no longer than 3 um, as in the layout rule
    # report.
    set access [expr {round(3.0 * $dbu)}]
    set layer_lengths {met3 0.0 met4 0.0 other 0.0}
    set chain_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend chain_nets [$net getName]
        set shapes [wire_shapes $net]
        if {![llength $shapes]} {
            fail "[$net getName] is not routed"
        }
        foreach shape_item $shapes {
            lassign $shape_item layer x_low y_low x_high y_high kind
            set name [$layer getName]
            set routing [expr {[$layer getType] eq "ROUTING"}]
            set long  [expr {max($x_high - $x_low, $y_high - $y_low)}]
            set short [expr {min($x_high - $x_low, $y_high - $y_low)}]
            if {$routing && $kind eq "wire" && [$net getName] eq "span3"} {
                set key [expr {$name in {met3 met4} ? $name : "other"}]
                dict set layer_lengths $key [expr {[dict get $layer_lengths $key] + ($long - $short) / $dbu}]
            }
            if {$name in {met3 met4}} continue
            if {!$routing && [[$layer getLowerLayer] getName] in {met3 met4} &&
                [[$layer getUpperLayer] getName] in {met3 met4}} continue
            set piece [expr {$routing ? $long : 0}]
            if {$piece <= $access && [near_pin $net $x_low $y_low $x_high $y_high $access]} continue
            fail [format "%s has %s %s of %.2f um at (%.2f %.2f), off met3 and met4" [$net getName] $name \
                $kind [expr {$piece / $dbu}] [expr {$x_low / $dbu}] [expr {$y_low / $dbu}]]
        }
    }

    # ---------------------------------------------------------------- extraction
    # The rules give the cuts no resistance, so the kit's figure per cut is
    # set, as for the hand-off parasitics.
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    set spefs {}
    foreach rules $rc_rules side {max min} {
        if {$rules eq ""} continue
        extract_parasitics -ext_model_file $rules
        set spef $case_dir/chain_$side.spef
        write_spef $spef
        if {![file exists $spef]} {
            fail "no parasitics written for $case_dir"
        }
        lappend spefs $spef
    }
    set spef [lindex $spefs 0]

    # Every routed net must have its own resistors and a capacitance, or its
    # timing would silently keep the placement estimate.
    set channel [open $spef]
    set text [read $channel]
    close $channel
    set cap_scale 1.0
    if {[regexp {\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)} $text - value unit]} {
        set cap_scale [expr {$value * ([string toupper $unit] eq "PF" ? 1000.0 : 1.0)}]
    }
    set res_scale 1.0
    if {[regexp {\*R_UNIT\s+([0-9.eE+-]+)\s+(\w+)} $text - value unit]} {
        set res_scale [expr {$value * ([string toupper $unit] eq "KOHM" ? 1000.0 : 1.0)}]
    }
    set name_map {}
    foreach {- index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)\s*$} $text] {
        dict set name_map *$index $name
    }
    set extracted {}
    foreach section [lrange [split [string map [list "*D_NET" \x01] $text] \x01] 1 end] {
        if {![regexp {^\s*(\S+)\s+([0-9.eE+-]+)} $section - net total]} {
            fail "unreadable net in $spef"
        }
        set net [expr {[dict exists $name_map $net] ? [dict get $name_map $net] : $net}]
        set resistance 0.0
        if {[regexp {\*RES(.*?)\*END} $section - resistors]} {
            foreach {- value} [regexp -all -inline -line {^\s*\d+\s+\S+\s+\S+\s+([0-9.eE+-]+)} $resistors] {
                set resistance [expr {$resistance + $value * $res_scale}]
            }
        }
        dict set extracted $net [list [expr {$total * $cap_scale}] $resistance]
    }
    foreach net $chain_nets {
        if {![dict exists $extracted $net] || [lindex [dict get $extracted $net] 0] <= 0.0} {
            fail "$net has no extracted capacitance in $spef"
        }
        if {[lindex [dict get $extracted $net] 1] <= 0.0} {
            fail "$net has no extracted resistance in $spef"
        }
    }
    if {[llength $spefs] == 1} {
        read_spef $spef
    } else {
        read_spef -max [lindex $spefs 0]
        read_spef -min [lindex $spefs 1]
    }
    set routed [stage_timing $from_pin $to_pins $path_um]

    # The timer must see the extracted wire, not the estimate.
    set timed_c [expr {[get_property [get_nets span3] wire_capacitance] * 1000.0}]
    set span_c [lindex [dict get $extracted span3] 0]
    if {abs($timed_c - $span_c) > 0.02 * $span_c} {
        fail [format "span3 is timed with %.2f fF of wire, extracted %.2f fF" $timed_c $span_c]
    }

    # ---------------------------------------------------------------- result
    lassign [dict get $extracted span3] span_c span_r
    set row [dict create cell $cell shape $shape length_um $length path_um [format %.1f $path_um] \
        met3_um [format %.1f [dict get $layer_lengths met3]] met4_um [format %.1f [dict get $layer_lengths met4]] \
        other_um [format %.1f [dict get $layer_lengths other]] \
        span_r_ohm [format %.2f $span_r] span_c_ff [format %.2f $span_c] \
        est_span_c_ff [format %.2f $estimate_c]]
    dict set row routed_um [format %.1f [tcl::mathop::+ {*}[dict values $layer_lengths]]]
    dict for {key value} $routed {
        dict set row $key $value
    }
    foreach key {ss_delay_ns ss_ns_per_mm ss_slew_ns ff_delay_ns ff_slew_ns} {
        dict set row est_$key [dict get $estimate $key]
    }
    set channel [open $case_dir/result.csv w]
    puts $channel [join [lmap column $columns {dict get $row $column}] ,]
    close $channel
    puts "stage-sweep: $cell $shape $length um done"
}

if {[setting SWEEP_CASE ""] ne ""} {
    run_case {*}$::env(SWEEP_CASE)
    exit 0
}

# ============================================================================
# The sweep: one run of the layout tool a case
# ============================================================================

# Each case is its own run, because a session holds one design.
set layout_tool [info nameofexecutable]
set rows {}
set failures {}
foreach cell $cells {
    foreach shape $shapes {
        foreach length $lengths {
            set case_dir $out_dir/cases/${cell}_${shape}_$length
            file delete -force $case_dir
            file mkdir $case_dir
            set ::env(SWEEP_CASE) [list $cell $shape $length]
            set log $case_dir/case.log
            if {[catch {exec $layout_tool -no_init -no_splash -threads $threads -exit [info script] >& $log}]} {
                lappend failures "$cell $shape $length (see $log)"
                continue
            }
            set channel [open $case_dir/result.csv]
            lappend rows [split [string trim [read $channel]] ,]
            close $channel
            puts "stage-sweep: $cell $shape $length um routed"
        }
    }
}
unset ::env(SWEEP_CASE)

# ---------------------------------------------------------------- table
set channel [open $out_dir/stage_sweep.csv w]
puts $channel [join $columns ,]
foreach row $rows {
    puts $channel [join $row ,]
}
close $channel

set shown {cell shape length_um path_um routed_um ss_delay_ns ss_ns_per_mm ss_slew_ns ff_delay_ns ff_ns_per_mm
    ff_slew_ns est_ss_ns_per_mm est_ss_slew_ns span_r_ohm span_c_ff est_span_c_ff}
set widths {}
foreach column $shown {
    dict set widths $column [string length $column]
}
foreach row $rows {
    foreach column $shown {
        set value [lindex $row [lsearch -exact $columns $column]]
        dict set widths $column [expr {max([dict get $widths $column], [string length $value])}]
    }
}
set channel [open $out_dir/stage_sweep.txt w]
puts $channel [join [lmap column $shown {format %-*s [dict get $widths $column] $column}] "  "]
puts $channel [join [lmap column $shown {string repeat - [dict get $widths $column]}] "  "]
foreach row $rows {
    puts $channel [join [lmap column $shown {
        format %*s [dict get $widths $column] [lindex $row [lsearch -exact $columns $column]]
    }] "  "]
}

# ---------------------------------------------------------------- wire
# Resistance and capacitance per um are the slopes over the sweep's lengths,
# so the via stacks and pin access at the ends fall out.
proc slope {points} {
    set count [llength $points]
    set x_sum 0.0
    set y_sum 0.0
    foreach {x y} [concat {*}$points] {
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    set x_mean [expr {$x_sum / $count}]
    set y_mean [expr {$y_sum / $count}]
    set upper 0.0
    set lower 0.0
    foreach {x y} [concat {*}$points] {
        set upper [expr {$upper + ($x - $x_mean) * ($y - $y_mean)}]
        set lower [expr {$lower + ($x - $x_mean) ** 2}]
    }
    expr {$lower > 0.0 ? $upper / $lower : 0.0}
}
puts $channel ""
puts $channel [format "%-5s  %-10s  %5s  %9s  %9s  %13s" layer shape nets ohm/um fF/um "estimate fF/um"]
foreach {layer shape} {met3 horizontal met4 vertical} {
    set resistance {}
    set capacitance {}
    set estimate {}
    foreach row $rows {
        if {[lindex $row [lsearch -exact $columns shape]] ne $shape} continue
        set length [lindex $row [lsearch -exact $columns ${layer}_um]]
        lappend resistance [list $length [lindex $row [lsearch -exact $columns span_r_ohm]]]
        lappend capacitance [list $length [lindex $row [lsearch -exact $columns span_c_ff]]]
        lappend estimate [list $length [lindex $row [lsearch -exact $columns est_span_c_ff]]]
    }
    if {[llength $resistance] < 2} continue
    puts $channel [format "%-5s  %-10s  %5d  %9.4f  %9.4f  %13.4f" $layer $shape [llength $resistance] \
        [slope $resistance] [slope $capacitance] [slope $estimate]]
}
close $channel

if {[llength $failures]} {
    foreach case $failures {
        puts "stage-sweep: case failed: $case"
    }
    fail "[llength $failures] of [expr {[llength $failures] + [llength $rows]}] cases failed"
}
puts "stage-sweep: PASS, [llength $rows] cases in $out_dir/stage_sweep.csv"
exit 0
