# ============================================================================
# leaf_wire.tcl : routed against estimated clk leaf nets
# ============================================================================

# openroad -no_init -exit scripts/leaf_wire.tcl, with LEAF_LIBS (slow corner,
# cells first), LEAF_LEFS, LEAF_DEF, LEAF_SPEF, LEAF_SDC, LEAF_RC (the
# platform's layer RC script) and LEAF_OUT set. LEAF_SIGNOFF_SPEF, when set,
# adds a second extraction of the same layout for comparison.

proc fail {text} {
    puts "leaf-wire: FAIL, $text"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

foreach name {LEAF_DEF LEAF_SPEF LEAF_SDC LEAF_RC} {
    if {![file exists [setting $name ""]]} {
        fail "$name $::env($name) not found"
    }
}
set clock_name [setting LEAF_CLOCK clk]
set out_dir    [file normalize [setting LEAF_OUT ""]]
file mkdir $out_dir

# ---------------------------------------------------------------- layout
foreach lib [setting LEAF_LIBS ""] {
    read_liberty $lib
}
foreach lef [setting LEAF_LEFS ""] {
    read_lef $lef
}
read_def $::env(LEAF_DEF)
read_sdc $::env(LEAF_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr {double([$block getDefUnits])}]

# The band is the middle third of the die height.
set die [$block getDieArea]
set band_low  [expr {([$die yMin] + [$die dy] / 3.0) / $dbu}]
set band_high [expr {([$die yMin] + 2.0 * [$die dy] / 3.0) / $dbu}]

# ---------------------------------------------------------------- leaf nets
# A leaf net drives at least one register or SRAM clock pin of the clock.
set leaf_nets {}
foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend leaf_nets $net $pin
}
if {![dict size $leaf_nets]} {
    fail "no register is clocked by $clock_name"
}

proc point_um {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / $::dbu}] [expr {$y / $::dbu}]
}

# Routed length by layer, read from the wire's paths. A via moves the path
# to the via layer other than the one it arrived on.
proc routed_lengths {wire} {
    set lengths {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    while {1} {
        set code [$decoder next]
        if {$code == $odb::dbWireDecoder_END_DECODE} break
        if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                          $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                set step [expr {(abs([lindex $point 0] - [lindex $last 0]) +
                                 abs([lindex $point 1] - [lindex $last 1])) / $::dbu}]
                if {[dict exists $lengths $layer]} {
                    set step [expr {$step + [dict get $lengths $layer]}]
                }
                dict set lengths $layer $step
            }
            set last $point
        } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        } elseif {$code == $odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        }
    }
    return $lengths
}

set nets {}
set unrouted {}
dict for {name sinks} $leaf_nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        fail "leaf net $name has no driver"
    }
    lassign [point_um $driver] x y
    set xs [list $x]
    set ys [list $y]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [point_um $iterm] px py
        lappend xs $px
        lappend ys $py
    }
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    set wire [$net getWire]
    set lengths [expr {$wire eq "NULL" ? {} : [routed_lengths $wire]}]
    set length [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    if {$length <= 0} {
        lappend unrouted $name
    }

    # Stage delay starts at the driver's clock input, a buffer's A or a
    # gate's CLK, on the falling edge where the driver inverts.
    set instance [$driver getInst]
    set master [[$instance getMaster] getName]
    set input ""
    foreach term {CLK A} {
        if {[$instance findITerm $term] ne "NULL"} {
            set input [sta::find_pin "[$instance getName]/$term"]
            break
        }
    }
    if {$input eq ""} {
        fail "leaf driver [$instance getName] ($master) has no clock input CLK or A"
    }
    dict set nets $name [dict create driver [$instance getName] master $master \
        x $x y $y band [expr {$y >= $::band_low && $y < $::band_high}] \
        loads [expr {[llength $xs] - 1}] hpwl $hpwl length $length lengths $lengths \
        input $input edge [expr {[string match *inv* $master] ? "fall" : "rise"}] \
        output [sta::find_pin "[$instance getName]/[[$driver getMTerm] getName]"] \
        sinks $sinks net [get_nets $name]]
}
if {[llength $unrouted]} {
    puts "leaf-wire: [llength $unrouted] of [dict size $nets] leaf nets carry no routed wire, for example"
    foreach name [lrange $unrouted 0 9] {
        puts "    $name"
    }
    fail "the layout is not routed on its clock leaf nets"
}
puts [format "leaf-wire: %d leaf nets of %s, %d in the band (y %.1f to %.1f um)" [dict size $nets] $clock_name \
    [llength [lsearch -all [lmap {name net} $nets {dict get $net band}] 1]] $band_low $band_high]

# ---------------------------------------------------------------- parasitics
# Wire capacitance (pF), wire delay (ns, mean sink arrival less the driver
# output's) and stage delay (from the driver input) of every leaf net, and
# the mean and spread of every sink arrival, under the parasitics loaded now.
proc measure {label} {
    set scene [sta::cmd_scene]
    set arrivals {}
    set regions {band {} outer {}}
    set inputs {band {} outer {}}
    dict for {name net} $::nets {
        dict set ::nets $name cap_$label [expr {[[dict get $net net] wire_capacitance $scene max] * 1e12}]
        set region [expr {[dict get $net band] ? "band" : "outer"}]
        set sum 0.0
        foreach pin [dict get $net sinks] {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                fail "[get_full_name $pin] has no $::clock_name arrival under the $label parasitics"
            }
            lappend arrivals $arrival
            dict lappend regions $region $arrival
            set sum [expr {$sum + $arrival}]
        }
        set mean [expr {$sum / [llength [dict get $net sinks]]}]
        set output [get_property [dict get $net output] arrival_max_rise]
        set input [get_property [dict get $net input] arrival_max_[dict get $net edge]]
        dict lappend inputs $region $input
        dict set ::nets $name wire_$label  [expr {$mean - $output}]
        dict set ::nets $name stage_$label [expr {$mean - $input}]
    }
    set sorted [lsort -real $arrivals]
    dict set ::latency $label [list [average $arrivals] [expr {[lindex $sorted end] - [lindex $sorted 0]}] \
        [average [dict get $regions band]] [average [dict get $regions outer]] \
        [average [dict get $inputs band]] [average [dict get $inputs outer]]]
}

proc average {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max([llength $values], 1)}
}

read_spef $::env(LEAF_SPEF)
measure routed

if {[info exists ::env(LEAF_SIGNOFF_SPEF)] && $::env(LEAF_SIGNOFF_SPEF) ne ""} {
    read_spef $::env(LEAF_SIGNOFF_SPEF)
    measure signoff

    # A leaf net that the second file does not name keeps the first file's
    # parasitics, so an equal figure means the names do not match.
    set same {}
    dict for {name net} $nets {
        if {[dict get $net cap_signoff] == [dict get $net cap_routed]} {
            lappend same $name
        }
    }
    if {[llength $same]} {
        fail "[llength $same] leaf nets, [lindex $same 0] first, are not in $::env(LEAF_SIGNOFF_SPEF)"
    }
}

# The estimate as the flow makes it, clock nets on the layer that the
# platform's RC script names. Its length is the wire cap over that layer's.
source $::env(LEAF_RC)
estimate_parasitics -placement
measure estimated
set scene   [sta::cmd_scene]
set clock_c [expr {[est::wire_clk_capacitance $scene] * 1e6}]
set clock_r [expr {[est::wire_clk_resistance  $scene] * 1e-6}]
dict for {name net} $nets {
    dict set nets $name length_estimated [expr {[dict get $net cap_estimated] / $clock_c}]
}

# ---------------------------------------------------------------- leaf RC
# R and C per estimated um that give the routed totals over every leaf net.
# R counts the routed length on each layer at that layer's R and leaves the
# vias out, because the via stack at each sink is in series with that sink
# alone and the resistor sum of the extraction would count it in full.
set routed_cap 0.0
set routed_res 0.0
set steiner    0.0
dict for {name net} $nets {
    set routed_cap [expr {$routed_cap + [dict get $net cap_routed]}]
    set steiner    [expr {$steiner + [dict get $net length_estimated]}]
    dict for {layer length} [dict get $net lengths] {
        set ohms [expr {[est::layer_resistance [$tech findLayer $layer] $scene] * 1e-6}]
        set routed_res [expr {$routed_res + $length * $ohms}]
    }
}
set leaf_c [expr {$routed_cap / $steiner}]
set leaf_r [expr {$routed_res / $steiner}]

# The estimate again with the leaf figures on every clock net, as
# set_wire_rc -clock would apply them. set_wire_rc takes kohm and pF per um.
set_wire_rc -clock -resistance [expr {$leaf_r / 1000.0}] -capacitance $leaf_c
estimate_parasitics -placement
measure leaf

# ---------------------------------------------------------------- per net
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel]} {
        lappend layers [$layer getName]
    }
}
set report [open $out_dir/leaf_nets.txt w]
puts $report [format "%-30s %-16s %-6s %8s %8s %5s %8s %8s %8s %8s %8s %8s %8s %8s %8s %s" \
    net master region x_um y_um loads hpwl_um route_um est_um cap_fF cap_est wire_ps wire_est \
    stage_ps stage_est [join [lmap layer $layers {format %8s ${layer}_um}]]]
foreach name [lsort -dictionary [dict keys $nets]] {
    set net [dict get $nets $name]
    set by_layer [lmap layer $layers {
        format %8.1f [expr {[dict exists $net lengths $layer] ? [dict get $net lengths $layer] : 0.0}]
    }]
    puts $report [format "%-30s %-16s %-6s %8.1f %8.1f %5d %8.1f %8.1f %8.1f %8.2f %8.2f %8.1f %8.1f %8.1f %8.1f %s" \
        $name [string map {sky130_fd_sc_hd__ ""} [dict get $net master]] \
        [expr {[dict get $net band] ? "band" : "outer"}] \
        [dict get $net x] [dict get $net y] [dict get $net loads] [dict get $net hpwl] \
        [dict get $net length] [dict get $net length_estimated] \
        [expr {1000 * [dict get $net cap_routed]}] [expr {1000 * [dict get $net cap_estimated]}] \
        [expr {1000 * [dict get $net wire_routed]}] [expr {1000 * [dict get $net wire_estimated]}] \
        [expr {1000 * [dict get $net stage_routed]}] [expr {1000 * [dict get $net stage_estimated]}] \
        [join $by_layer]]
}
close $report

# ---------------------------------------------------------------- summary
proc statistics {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    set median [expr {$count % 2 ? [lindex $sorted $middle] :
                      ([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
    set p90 [lindex $sorted [expr {int(ceil(0.9 * $count)) - 1}]]
    list $count [expr {[tcl::mathop::+ {*}$values] / $count}] $median $p90
}

set quantities {
    "wire cap, routed / estimated"      {[dict get $net cap_routed] / [dict get $net cap_estimated]}
    "length, routed / estimated"        {[dict get $net length] / [dict get $net length_estimated]}
    "length, routed / HPWL"             {[dict get $net length] / max([dict get $net hpwl], 1.0)}
    "share of routed length on met3"    {([dict exists $net lengths met3] ? [dict get $net lengths met3] : 0) / [dict get $net length]}
    "wire cap per routed um (fF)"       {1000 * [dict get $net cap_routed] / [dict get $net length]}
    "wire delay, routed (ps)"           {1000 * [dict get $net wire_routed]}
    "wire delay, estimated (ps)"        {1000 * [dict get $net wire_estimated]}
    "stage delay, routed (ps)"          {1000 * [dict get $net stage_routed]}
    "stage delay, routed - estimated"   {1000 * ([dict get $net stage_routed] - [dict get $net stage_estimated])}
    "stage delay, routed - leaf RC"     {1000 * ([dict get $net stage_routed] - [dict get $net stage_leaf])}
}
if {[dict exists $latency signoff]} {
    lappend quantities "wire cap, sign-off / flow extraction" {[dict get $net cap_signoff] / [dict get $net cap_routed]}
}

set summary [open $out_dir/leaf_summary.txt w]
proc say {file text} {
    puts $text
    puts $file $text
}
say $summary ""
say $summary [format "%-38s %-7s %5s %9s %9s %9s" quantity region nets mean median p90]
foreach {title formula} $quantities {
    foreach region {all band outer} {
        set values {}
        dict for {name net} $nets {
            if {$region eq "band" && ![dict get $net band]} continue
            if {$region eq "outer" && [dict get $net band]} continue
            lappend values [expr $formula]
        }
        lassign [statistics $values] count mean median p90
        say $summary [format "%-38s %-7s %5d %9.3f %9.3f %9.3f" [expr {$region eq "all" ? $title : ""}] \
            $region $count $mean $median $p90]
    }
}

say $summary ""
say $summary [format "%-30s %8s %8s %8s %8s %8s %8s" "$clock_name sink arrival (ns)" mean spread band outer \
    b-o "b-o in"]
foreach {label title} {routed "routed, flow extraction" signoff "routed, sign-off extraction"
                       estimated "placement estimate" leaf "estimate with leaf RC"} {
    if {![dict exists $latency $label]} continue
    lassign [dict get $latency $label] mean spread band outer band_input outer_input
    say $summary [format "%-30s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $title $mean $spread $band $outer \
        [expr {$band - $outer}] [expr {$band_input - $outer_input}]]
}

say $summary ""
say $summary [format "%-26s %12s %12s" "clock wire per um" ohm pF]
say $summary [format "%-26s %12.4f %12.4e" "estimate" $clock_r $clock_c]
say $summary [format "%-26s %12.4f %12.4e" "leaf RC" $leaf_r $leaf_c]
say $summary [format "%-26s %12.2f %12.3f" "leaf RC / estimate" [expr {$leaf_r / $clock_r}] [expr {$leaf_c / $clock_c}]]
say $summary ""
say $summary [format "set_wire_rc -clock -resistance %.4e -capacitance %.4e" [expr {$leaf_r / 1000.0}] $leaf_c]
close $summary
puts "\nleaf-wire: [dict size $nets] leaf nets reported in $out_dir"
