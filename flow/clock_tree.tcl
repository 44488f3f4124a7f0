# ============================================================================
# clock_tree.tcl : clk distribution built from the sink map
# ============================================================================

# Sourced before the tree step, on the placed layout. The tree builder then
# keeps what this script builds (CTS_ARGS) and builds the pclk tree alone.
# Hook scripts run inside a procedure, so shared names are global.

source $::env(RULES_TCL)
source $::env(SRAM_PINS_TCL)

set ::tree_block [ord::get_db_block]
set ::tree_dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set ::tree_core  [$::tree_block getCoreArea]

proc ::um {value} {
    expr {$value / double($::tree_dbu)}
}

proc ::dbu {value} {
    expr {round($value * $::tree_dbu)}
}

proc ::master {name} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
    if {$master eq "NULL"} {
        utl::error FLW 1001 "no cell sky130_fd_sc_hd__$name"
    }
    return $master
}

# ---------------------------------------------------------------- settings
# Taps stand in the regions of CLOCK_TAP_LEVELS halvings of the core, the
# first across x, one CLOCK_TAP_CELL for every CLOCK_TAP_LOADS gate-level
# cells of a region. Top-tree stages (CLOCK_STAGE_CELL) stand at the nodes
# of the levels in CLOCK_TREE_DRIVEN, the last of which is the tap level.
# Each tap drives the gate level of its region: register gates, copied so
# that a copy drives at most CLOCK_GATE_LEAVES leaf drivers over at most
# CLOCK_GATE_SPAN um (width plus height), matched cells for the ungated
# registers in groups of the same size, and the SRAM clock gates. Each leaf
# driver below them drives at most CLOCK_LEAF_SINKS sinks over
# CLOCK_LEAF_SPAN um.
set ::tap_levels    $::env(CLOCK_TAP_LEVELS)
set ::driven_levels $::env(CLOCK_TREE_DRIVEN)
set ::stage_cell    $::env(CLOCK_STAGE_CELL)
set ::trunk_stage   $::env(CLOCK_TRUNK_STAGE)
set ::tap_cell      $::env(CLOCK_TAP_CELL)
set ::tap_loads     $::env(CLOCK_TAP_LOADS)
set ::root_cell     $::env(CLOCK_ROOT_CELL)
set ::gate_leaves   $::env(CLOCK_GATE_LEAVES)
set ::gate_span     [expr {$::env(CLOCK_GATE_SPAN) * $::tree_dbu}]
set ::leaf_sinks    $::env(CLOCK_LEAF_SINKS)
set ::leaf_span     [expr {$::env(CLOCK_LEAF_SPAN) * $::tree_dbu}]
set ::gate_cell     sky130_fd_sc_hd__sdlclkp_4
set ::macro_halo    [::dbu 12.0]

if {[lindex $::driven_levels 0] != 0 || [lindex $::driven_levels end] != $::tap_levels} {
    utl::error FLW 1002 "CLOCK_TREE_DRIVEN must run from 0 to CLOCK_TAP_LEVELS ($::tap_levels)"
}

# ---------------------------------------------------------------- macros
set ::macro_boxes {}
foreach inst [$::tree_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [expr {[$box xMin] - $::macro_halo}] [expr {[$box yMin] - $::macro_halo}] \
            [expr {[$box xMax] + $::macro_halo}] [expr {[$box yMax] + $::macro_halo}]]
    }
}

# A point over a macro moves to the nearest macro edge outside its halo.
proc ::clear_of_macros {x y} {
    foreach box $::macro_boxes {
        lassign $box xl yl xh yh
        if {$x <= $xl || $x >= $xh || $y <= $yl || $y >= $yh} continue
        set moves [list [list [expr {$x - $xl}] $xl $y] [list [expr {$xh - $x}] $xh $y] \
            [list [expr {$y - $yl}] $x $yl] [list [expr {$yh - $y}] $x $yh]]
        lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
    }
    set x [expr {min(max($x, [$::tree_core xMin] + [::dbu 8.0]), [$::tree_core xMax] - [::dbu 8.0])}]
    set y [expr {min(max($y, [$::tree_core yMin] + [::dbu 8.0]), [$::tree_core yMax] - [::dbu 8.0])}]
    list $x $y
}

# ---------------------------------------------------------------- new cells
proc ::new_net {name} {
    set net [odb::dbNet_create $::tree_block $name]
    if {$net eq "NULL"} {
        utl::error FLW 1003 "net $name exists already"
    }
    $net setSigType CLOCK
    return $net
}

proc ::new_cell {master name x y} {
    set inst [odb::dbInst_create $::tree_block [::master [string map {sky130_fd_sc_hd__ ""} $master]] $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1004 "cell $name exists already"
    }
    lassign [::clear_of_macros $x $y] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc ::output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 1005 "[$inst getName] has no output"
}

proc ::input_pin {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    utl::error FLW 1006 "[$inst getName] has no clock input"
}

proc ::is_register {inst} {
    expr {[$inst findITerm Q] ne "NULL" || [$inst findITerm Q_N] ne "NULL"}
}

proc ::is_gate {inst} {
    string match *sdlclkp* [[$inst getMaster] getName]
}

proc ::location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------- SRAM clock pins
# Each SRAM clock pin keeps its gate and a buf_12 beside the pin, which is
# the pin's leaf level. The gate stands beyond the buffer and drives it
# alone, so that its output net stays a trunk.
set sram_gates {}
foreach inst [$::tree_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isOutputSignal]} continue
            set gate [$load getInst]
            if {![::is_gate $gate]} {
                utl::error FLW 1007 "[::escaped_pin $iterm] is not driven by a clock gate"
            }
            $gate swapMaster [::master sdlclkp_4]
            lassign [::point_in_front $iterm 20.0] x y
            $gate setLocation [::dbu $x] [::dbu $y]
            $gate setPlacementStatus PLACED
            ::drive_macro_pin $iterm sky130_fd_sc_hd__buf_12 12.0 sram_clock_driver_[llength $sram_gates]
            lappend sram_gates $gate
        }
    }
}
utl::info FLW 1010 "SRAM clock pins: [llength $sram_gates] gates, each before a buf_12 beside its pin"

# ---------------------------------------------------------------- sinks by domain
# Before the tree the clk net reaches the clock gates and the ungated
# registers, and each register gate its registers.
set clk_net [$::tree_block findNet clk]
set register_gates {}
set ungated {}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {[::is_gate $inst]} {
        if {[lsearch -exact $sram_gates $inst] < 0} {
            lappend register_gates $inst
        }
    } elseif {[::is_register $inst]} {
        lappend ungated $iterm
    } else {
        utl::error FLW 1011 "clk reaches [$inst getName] ([[$inst getMaster] getName]), neither a gate nor a register"
    }
}
set gate_sinks {}
set old_nets {}
foreach gate $register_gates {
    lappend old_nets [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![::is_register [$iterm getInst]]} {
            utl::error FLW 1012 "[$gate getName] drives [[$iterm getInst] getName], not a register"
        }
        lappend pins $iterm
    }
    dict set gate_sinks $gate $pins
}
utl::info FLW 1013 "clk sinks: [llength $register_gates] register gates, [llength $ungated] ungated registers, [llength $sram_gates] SRAM gates"

# ---------------------------------------------------------------- groups
# Sinks are split into parts of at most the given count over at most the
# given span (width plus height): each cut falls along the longer side of
# a part, at the rank that keeps the parts' counts even.
proc ::split_sinks {pins count span} {
    set points {}
    set xl 1e12; set xh -1e12; set yl 1e12; set yh -1e12
    foreach iterm $pins {
        lassign [::location [$iterm getInst]] x y
        lappend points [list $iterm $x $y]
        set xl [expr {min($xl, $x)}]; set xh [expr {max($xh, $x)}]
        set yl [expr {min($yl, $y)}]; set yh [expr {max($yh, $y)}]
    }
    set parts [expr {int(ceil([llength $pins] / double($count)))}]
    if {$parts <= 1 && ($xh - $xl) + ($yh - $yl) <= $span} {
        return [list $pins]
    }
    set parts [expr {max(2, $parts)}]
    set axis [expr {$xh - $xl >= $yh - $yl ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set cut [expr {int(round([llength $sorted] * ($parts / 2) / double($parts)))}]
    set cut [expr {min(max($cut, 1), [llength $sorted] - 1)}]
    concat [::split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $count $span] \
        [::split_sinks [lrange $sorted $cut end] $count $span]
}

proc ::centre_of {pins} {
    set sx 0; set sy 0
    foreach iterm $pins {
        lassign [::location [$iterm getInst]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {round($sx / double([llength $pins]))}] [expr {round($sy / double([llength $pins]))}]
}

# ---------------------------------------------------------------- tap regions
# A tap region is a leaf box of the halvings; its number counts along x
# first. Each gate-level cell belongs to the region of its group's centre.
set core_box [list [$::tree_core xMin] [$::tree_core yMin] [$::tree_core xMax] [$::tree_core yMax]]
set ::columns [expr {1 << (($::tap_levels + 1) / 2)}]
set ::rows    [expr {1 << ($::tap_levels / 2)}]
set ::region_dx [expr {([$::tree_core xMax] - [$::tree_core xMin]) / double($::columns)}]
set ::region_dy [expr {([$::tree_core yMax] - [$::tree_core yMin]) / double($::rows)}]

proc ::region_of {x y} {
    set column [expr {min($::columns - 1, max(0, int(($x - [$::tree_core xMin]) / $::region_dx)))}]
    set row    [expr {min($::rows - 1, max(0, int(($y - [$::tree_core yMin]) / $::region_dy)))}]
    expr {$row * $::columns + $column}
}

# A group whose sinks need more leaf drivers or a wider span than a gate
# copy may drive is split at its median as before.
proc ::split_groups {pins} {
    set groups {}
    foreach part [::split_sinks $pins [expr {$::gate_leaves * $::leaf_sinks}] $::gate_span] {
        if {[llength [::split_sinks $part $::leaf_sinks $::leaf_span]] <= $::gate_leaves} {
            lappend groups $part
            continue
        }
        set half [expr {([llength $part] + 1) / 2}]
        lappend groups {*}[::split_groups [lindex [::split_sinks $part $half 1e12] 0]] \
            {*}[::split_groups [lindex [::split_sinks $part $half 1e12] 1]]
    }
    return $groups
}

# Gate-level loads of each region as {kind cell sinks}: a register gate's
# group, an ungated group, or an SRAM gate
set ::region_loads {}
foreach gate $register_gates {
    foreach part [::split_groups [dict get $gate_sinks $gate]] {
        dict lappend ::region_loads [::region_of {*}[::centre_of $part]] [list gate $gate $part]
    }
}
foreach part [::split_groups $ungated] {
    dict lappend ::region_loads [::region_of {*}[::centre_of $part]] [list match "" $part]
}
foreach gate $sram_gates {
    dict lappend ::region_loads [::region_of {*}[::location $gate]] [list sram $gate {}]
}

# ---------------------------------------------------------------- stages
proc ::inverts {master} {
    string match *inv* $master
}

proc ::new_stage {name x y input_net} {
    set inst [::new_cell $::stage_cell $name $x $y]
    set net [::new_net ${name}_net]
    [::input_pin $inst] connect $input_net
    [::output_pin $inst] connect $net
    lappend ::tree_cells $inst
    lappend ::top_nets $net
    return $net
}

# ---------------------------------------------------------------- top tree
# Node boxes of the halvings; a node's point is its box centre, moved off
# the macros. Only nodes above a region with loads are built.
proc ::child_boxes {box level} {
    lassign $box xl yl xh yh
    if {$level % 2 == 0} {
        set xm [expr {($xl + $xh) / 2}]
        return [list [list $xl $yl $xm $yh] [list $xm $yl $xh $yh]]
    }
    set ym [expr {($yl + $yh) / 2}]
    list [list $xl $yl $xh $ym] [list $xl $ym $xh $yh]
}

proc ::box_loaded {box} {
    lassign $box xl yl xh yh
    foreach region [dict keys $::region_loads] {
        set x [expr {[$::tree_core xMin] + ($region % $::columns + 0.5) * $::region_dx}]
        set y [expr {[$::tree_core yMin] + ($region / $::columns + 0.5) * $::region_dy}]
        if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} {
            return 1
        }
    }
    return 0
}

proc ::driven_below {box level next} {
    if {$level == $next} {
        return [list $box]
    }
    set boxes {}
    foreach child [::child_boxes $box $level] {
        lappend boxes {*}[::driven_below $child [expr {$level + 1}] $next]
    }
    return $boxes
}

proc ::box_centre {box} {
    lassign $box xl yl xh yh
    list [expr {round(($xl + $xh) / 2.0)}] [expr {round(($yl + $yh) / 2.0)}]
}

# The register gates and matched cells of a region are shared among taps
# of at most CLOCK_TAP_LOADS each, split by place, every tap at the centre
# of its loads. Taps are lettered a, b, c within their region.
proc ::tap_parts {region} {
    set points {}
    set index 0
    foreach load [dict get $::region_loads $region] {
        lassign $load kind gate pins
        if {$kind ne "sram"} {
            lappend points [list $index {*}[::centre_of $pins]]
        }
        incr index
    }
    if {![llength $points]} {
        lassign [::location [lindex [dict get $::region_loads $region] 0 1]] x y
        return [list [list a $x $y {}]]
    }
    set parts {}
    foreach group [::split_points $points $::tap_loads] {
        set sx 0; set sy 0
        foreach point $group {
            set sx [expr {$sx + [lindex $point 1]}]
            set sy [expr {$sy + [lindex $point 2]}]
        }
        lappend parts [list [format %c [expr {97 + [llength $parts]}]] [expr {round($sx / double([llength $group]))}] \
            [expr {round($sy / double([llength $group]))}] [lmap point $group {lindex $point 0}]]
    }
    return $parts
}

proc ::split_points {points count} {
    if {[llength $points] <= $count} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set parts [expr {int(ceil([llength $points] / double($count)))}]
    set cut [expr {int(round([llength $sorted] * ($parts / 2) / double($parts)))}]
    concat [::split_points [lrange $sorted 0 [expr {$cut - 1}]] $count] [::split_points [lrange $sorted $cut end] $count]
}

set ::tree_cells {}
set ::top_nets {}
set ::sram_tap_nets {}
set ::tap_nets {}
set ::tap_regions {}
proc ::build_node {box level input_net name} {
    lassign [::box_centre $box] x y
    if {$level == $::tap_levels} {
        dict lappend ::tap_regions $input_net [list [::region_of $x $y] $x $y]
    }
    if {![::box_loaded $box]} {
        return
    }
    if {$level == $::tap_levels} {
        set region [::region_of $x $y]
        set net ""
        foreach part [::tap_parts $region] {
            lassign $part suffix tap_x tap_y members
            set inst [::new_cell $::tap_cell [format clk_tap_r%03d%s $region $suffix] $tap_x $tap_y]
            set tap_net [::new_net [format clk_tap_r%03d%s_net $region $suffix]]
            [::input_pin $inst] connect $input_net
            [::output_pin $inst] connect $tap_net
            foreach member $members {
                dict set ::tap_nets $region $member $tap_net
            }
            if {$net eq ""} {
                set net $tap_net
            }
            lappend ::tree_cells $inst
            lappend ::top_nets $tap_net
        }
        if {[lsearch -index 0 [dict get $::region_loads $region] sram] >= 0} {
            set first [::new_cell sky130_fd_sc_hd__clkinv_1 [format clk_sram_r%03d_a $region] $x [expr {$y + [::dbu 2.72]}]]
            set second [::new_cell sky130_fd_sc_hd__clkinv_1 [format clk_sram_r%03d $region] $x [expr {$y + [::dbu 5.44]}]]
            set middle [::new_net [format clk_sram_r%03d_a_net $region]]
            set out [::new_net [format clk_sram_r%03d_net $region]]
            [::input_pin $first] connect $net
            [::output_pin $first] connect $middle
            [::input_pin $second] connect $middle
            [::output_pin $second] connect $out
            dict set ::sram_tap_nets $region $out
            lappend ::tree_cells $first $second
        }
        return
    }
    set net [::new_stage $name $x $y $input_net]
    set next [lindex $::driven_levels [expr {[lsearch -exact $::driven_levels $level] + 1}]]
    set index 0
    foreach child [::driven_below $box $level $next] {
        ::build_node $child $next $net ${name}_$index
        incr index
    }
}

# ---------------------------------------------------------------- root and trunk
# The root stands beside the clk pin; the trunk runs from it along the pin's
# row to the x of the top tree's centre, then to the centre, with a stage
# every CLOCK_TRUNK_STAGE um.
set clk_port [$::tree_block findBTerm clk]
set pin_box  [$clk_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [::box_centre $core_box] centre_x centre_y

foreach iterm [$clk_net getITerms] {
    $iterm disconnect
}
set root [::new_cell $::root_cell clk_root [expr {[$::tree_core xMin] + [::dbu 8.0]}] $pin_y]
[::input_pin $root] connect $clk_net
set trunk_net [::new_net clk_root_net]
[::output_pin $root] connect $trunk_net
lappend ::tree_cells $root
set trunk_net [::new_stage clk_trunk_0 [expr {[$::tree_core xMin] + [::dbu 14.0]}] $pin_y $trunk_net]
set stage [::dbu $::trunk_stage]
set run [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
set stages [expr {max(0, int(ceil(double($run) / $stage)) - 1)}]

# The gates must see the clock uninverted, so with inverting stages the
# trunk takes one stage more where the count from the root to the taps is odd.
set inversions [expr {[::inverts $::root_cell] + [::inverts $::stage_cell] * (1 + $stages + [llength $::driven_levels] - 1) + [::inverts $::tap_cell]}]
if {$inversions % 2} {
    incr stages
}
for {set index 1} {$index <= $stages} {incr index} {
    set along [expr {$index * double($run) / ($stages + 1)}]
    if {$along <= abs($centre_x - $pin_x)} {
        set x [expr {$pin_x + round($along) * ($centre_x > $pin_x ? 1 : -1)}]
        set y $pin_y
    } else {
        set x $centre_x
        set y [expr {$pin_y + round($along - abs($centre_x - $pin_x)) * ($centre_y > $pin_y ? 1 : -1)}]
    }
    set trunk_net [::new_stage clk_trunk_$index $x $y $trunk_net]
}
::build_node $core_box 0 $trunk_net clk_top

# ---------------------------------------------------------------- equal tap loads
# Every top-tree node above the taps drives the same number of tap inputs,
# and CLOCK_TAP_SPARE_LOADS more. Where its regions hold fewer taps, load
# cells of the tap's master (input only, output open) stand at the centres
# of its emptiest regions, so that the node's stage delay does not depend on
# how many taps its regions need. The sizing later resizes the load cells so
# that every node drives the same capacitance, wire included.
proc ::tap_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}
set most_taps 0
dict for {net regions} $::tap_regions {
    set most_taps [expr {max($most_taps, [::tap_count $net])}]
}
set ::load_cells {}
dict for {net regions} $::tap_regions {
    set taps_in {}
    foreach region $regions {
        lassign $region number x y
        set count [llength [lsearch -all -glob [lmap iterm [$net getITerms] {[$iterm getInst] getName}] [format clk_tap_r%03d* $number]]]
        lappend taps_in [list $count $number $x $y]
    }
    while {[::tap_count $net] < $most_taps + $::env(CLOCK_TAP_SPARE_LOADS)} {
        set taps_in [lsort -integer -index 0 $taps_in]
        lassign [lindex $taps_in 0] count number x y
        set inst [::new_cell $::tap_cell [format clk_load_tap_r%03d_%d $number $count] $x [expr {$y + [::dbu [expr {2.72 * $count}]]}]]
        [::input_pin $inst] connect $net
        lset taps_in 0 0 [expr {$count + 1}]
        lappend ::tree_cells $inst
        lappend ::load_cells $inst
    }
}
set tap_loads [llength $::load_cells]
utl::info FLW 1019 "tap level: $tap_loads load cells bring every node above the taps to [expr {$most_taps + $::env(CLOCK_TAP_SPARE_LOADS)}] tap inputs"
utl::info FLW 1014 [format "top tree: root, %d trunk stages over %.0f um, %d cells, %d taps of %d regions (%d x %d of %.0f x %.0f um)" \
    $stages [::um $run] [llength $::tree_cells] [llength [lsearch -all -glob [lmap cell $::tree_cells {$cell getName}] clk_tap_r*]] [expr {$::columns * $::rows}] \
    $::columns $::rows [::um $::region_dx] [::um $::region_dy]]

# ---------------------------------------------------------------- leaf level
proc ::leaf_cell {count} {
    if {$count > 24} {
        return sky130_fd_sc_hd__clkbuf_16
    } elseif {$count > 8} {
        return sky130_fd_sc_hd__clkbuf_8
    }
    return sky130_fd_sc_hd__clkbuf_4
}

set ::leaf_cells {}
set ::leaf_load_cell sky130_fd_sc_hd__clkbuf_16
proc ::build_leaves {driver_net pins prefix} {
    set index 0
    foreach part [::split_sinks $pins $::leaf_sinks $::leaf_span] {
        set inst [::new_cell [::leaf_cell [llength $part]] ${prefix}_$index {*}[::centre_of $part]]
        set net [::new_net ${prefix}_${index}_net]
        [::input_pin $inst] connect $driver_net
        [::output_pin $inst] connect $net
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $net
        }
        lappend ::leaf_cells $inst
        incr index
    }

    # Load cells of the leaf master bring a gate copy or matched cell with
    # fewer leaves to CLOCK_GATE_LEAVES inputs, so that every gate-level
    # cell drives the same load; the sizing later tunes their masters.
    lassign [::centre_of $pins] x y
    for {} {$index < $::gate_leaves} {incr index} {
        set inst [::new_cell $::leaf_load_cell [string map {clk_leaf_ clk_load_} $prefix]_$index $x [expr {$y + [::dbu [expr {2.72 * $index}]]}]]
        [::input_pin $inst] connect $driver_net
        lappend ::load_cells $inst
    }
}

# ---------------------------------------------------------------- gate level
# Each group of a register gate has a copy of the gate on the same enable
# and test pin nets; the largest group keeps the gate itself, and the others
# are named <gate>_r<copy>. Ungated groups hang from matched cells, gates
# of the same master held open by a tie cell.
set largest {}
dict for {region loads} $::region_loads {
    foreach load $loads {
        lassign $load kind gate pins
        if {$kind eq "gate" && (![dict exists $largest $gate] || [llength $pins] > [llength [dict get $largest $gate]])} {
            dict set largest $gate $pins
        }
    }
}

set copies {}
set clones 0
set matched 0
foreach region [lsort -integer [dict keys $::region_loads]] {
    set index -1
    foreach load [dict get $::region_loads $region] {
        incr index
        lassign $load kind gate pins
        if {$kind ne "sram"} {
            set tap_net [dict get $::tap_nets $region $index]
        }
        switch $kind {
            sram {
                [$gate findITerm CLK] connect [dict get $::sram_tap_nets $region]
            }
            gate {
                set number [expr {[dict exists $copies $gate] ? [dict get $copies $gate] : 0}]
                dict set copies $gate [expr {$number + 1}]
                lassign [::centre_of $pins] x y
                if {$pins eq [dict get $largest $gate]} {
                    set cell $gate
                    lassign [::clear_of_macros $x $y] x y
                    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
                    [$cell findITerm GCLK] disconnect
                } else {
                    set cell [::new_cell $::gate_cell [format %s_r%03d [$gate getName] $number] $x $y]
                    foreach pin {GATE SCE} {
                        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
                    }
                    incr clones
                }
                set name [format clk_gate_g%02d_%03d [lsearch -exact $register_gates $gate] $number]
                set net [::new_net ${name}_net]
                [$cell findITerm CLK] connect $tap_net
                [$cell findITerm GCLK] connect $net
                ::build_leaves $net $pins [format clk_leaf_r%03d_g%02d_%03d $region [lsearch -exact $register_gates $gate] $number]
            }
            match {
                lassign [::centre_of $pins] x y
                set name [format clk_match_r%03d $matched]
                set cell [::new_cell $::gate_cell $name $x $y]
                set tie [::new_cell sky130_fd_sc_hd__conb_1 ${name}_tie $x [expr {$y + [::dbu 2.72]}]]
                set high [odb::dbNet_create $::tree_block ${name}_high]
                set low  [odb::dbNet_create $::tree_block ${name}_low]
                [$tie findITerm HI] connect $high
                [$tie findITerm LO] connect $low
                [$cell findITerm GATE] connect $high
                [$cell findITerm SCE] connect $low
                [$cell findITerm CLK] connect $tap_net
                set net [::new_net ${name}_net]
                [$cell findITerm GCLK] connect $net
                ::build_leaves $net $pins [format clk_leaf_r%03d_m%03d $region $matched]
                incr matched
            }
        }
    }
}

# Gate output nets emptied by the move to the leaf drivers
foreach net $old_nets {
    if {[llength [$net getITerms]]} {
        utl::error FLW 1016 "[$net getName] still reaches [llength [$net getITerms]] pins"
    }
    odb::dbNet_destroy $net
}
set counts {}
dict for {gate number} $copies {
    lappend counts "[$gate getName] $number"
}
utl::info FLW 1018 "gate copies: [join $counts {, }]"
utl::info FLW 1015 [format "gate level: %d register gates with %d copies, %d matched cells, %d SRAM gates; %d leaf drivers, %d load cells" \
    [llength $register_gates] $clones $matched [llength $sram_gates] [llength $::leaf_cells] [expr {[llength $::load_cells] - $tap_loads}]]

# ---------------------------------------------------------------- routing rule
# Trunk and top-tree nets, tap outputs included, keep CLOCK_TOP_SPACING
# times the layer's spacing, which cuts their coupling to neighbours.
if {$::env(CLOCK_TOP_SPACING) > 1} {
    create_ndr -name clock_top -spacing *$::env(CLOCK_TOP_SPACING)
    foreach net [concat [list [$::tree_block findNet clk_root_net]] $::top_nets] {
        assign_ndr -ndr clock_top -net [$net getName]
    }
    utl::info FLW 1017 "[expr {[llength $::top_nets] + 1}] trunk and top-tree nets at $::env(CLOCK_TOP_SPACING) times the spacing"
}

# ---------------------------------------------------------------- legal places
global_connect
detailed_placement
foreach inst $::tree_cells {
    $inst setPlacementStatus FIRM
}
check_placement
