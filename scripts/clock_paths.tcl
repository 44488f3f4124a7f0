# ============================================================================
# clock_paths.tcl : clk paths by stage, and cells below each tap
# ============================================================================

# openroad -no_init -exit scripts/clock_paths.tcl, with CLOCK_CORNER,
# CLOCK_LIBS (cells first), CLOCK_LEFS, CLOCK_DEF, CLOCK_SPEF and CLOCK_SDC
# set as for clock_report.tcl.

proc fail {text} {
    puts "clock_paths: FAIL, $text"
    exit 1
}

foreach name {CLOCK_CORNER CLOCK_LIBS CLOCK_LEFS CLOCK_DEF CLOCK_SPEF CLOCK_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [concat $::env(CLOCK_LIBS) $::env(CLOCK_LEFS) $::env(CLOCK_DEF) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)] {
    if {![file readable $file]} {
        fail "$file cannot be read"
    }
}

# ---------------------------------------------------------------- layout
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
if {[catch {read_def $::env(CLOCK_DEF)} message]} {
    fail "the layout $::env(CLOCK_DEF) was not read: $message"
}
if {[ord::get_db_block] eq "NULL" || [llength [get_cells *]] == 0} {
    fail "the layout $::env(CLOCK_DEF) holds no cells"
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
    fail "the parasitics $::env(CLOCK_SPEF) were not read: $message"
}
report_wns > /dev/null

set clock_name clk
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
    fail "no clock $clock_name in $::env(CLOCK_SDC)"
}
set port [lindex [get_property $clock sources] 0]
set port_name [get_full_name $port]
set port_term [[ord::get_db_block] findBTerm $port_name]
if {$port_term eq "NULL" || [$port_term getNet] eq "NULL"} {
    fail "the $port_name port drives no net"
}
set root_net [get_nets [[$port_term getNet] getName]]

# ---------------------------------------------------------------- walk
# Buffers and inverters pass the clock from A to their output, clock gates
# from CLK to GCLK. A cell whose output is open is a load cell and ends no
# path. Anything else the clock reaches stops the walk.
proc is_macro {master_name} {
    if {![dict exists $::macro_masters $master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        dict set ::macro_masters $master_name [expr {$master ne "NULL" && [$master isBlock]}]
    }
    return [dict get $::macro_masters $master_name]
}

proc net_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    return $loads
}

proc output_pin {cell gate} {
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {$gate ? [get_property $pin lib_pin_name] eq "GCLK" : $direction eq "output"} {
            lappend outputs $pin
        }
    }
    if {[llength $outputs] != 1} {
        fail "[get_full_name $cell] ([get_property $cell ref_name]) has [llength $outputs] clock outputs"
    }
    return [lindex $outputs 0]
}

set macro_masters {}
set tree {}
set sinks {}
set load_cells {}
set queue [list $root_net $port_name]

while {[llength $queue]} {
    set queue [lassign $queue net driver]
    set net_name [get_full_name $net]
    foreach other [get_ports -quiet -of_objects $net] {
        if {[get_full_name $other] ne $port_name} {
            fail "the clock net $net_name reaches the port [get_full_name $other]"
        }
    }
    foreach pin [net_loads $net] {
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set pin_name [get_property $pin lib_pin_name]

        if {[is_macro $master]} {
            dict set sinks [get_full_name $pin] [list macro $pin $driver]
            continue
        }
        if {[get_property $pin is_register_clock]} {
            dict set sinks [get_full_name $pin] [list register $pin $driver]
            continue
        }

        set gate [string match "*dlclkp_*" $master]
        set library_cell [get_lib_cells -quiet -of_objects $cell]
        if {$gate} {
            if {$pin_name ne "CLK"} {
                fail "the clock net $net_name reaches $cell_name/$pin_name, not the CLK pin of the gate"
            }
            set inverts 0
        } elseif {$library_cell ne "" && [$library_cell is_buffer]} {
            set inverts 0
        } elseif {$library_cell ne "" && [$library_cell is_inverter]} {
            set inverts 1
        } else {
            fail "the clock net $net_name reaches $cell_name/$pin_name ($master), which is no buffer, inverter, gate or sink"
        }
        if {[dict exists $tree $cell_name] || [dict exists $load_cells $cell_name]} {
            fail "$cell_name is reached twice"
        }

        set output [output_pin $cell $gate]
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net in {"" NULL} || ([llength [net_loads $output_net]] == 0
                && [llength [get_ports -quiet -of_objects $output_net]] == 0)} {
            dict set load_cells $cell_name $master
            continue
        }
        dict set tree $cell_name [list $driver $pin $output $output_net $master $inverts]
        lappend queue $output_net $cell_name
    }
}

set registers {}
set macros {}
dict for {name sink} $sinks {
    if {[lindex $sink 0] eq "register"} {
        lappend registers $name
    } else {
        lappend macros $name
    }
}
if {![llength $registers]} {
    fail "no register is reached from the $port_name port"
}

# The walk must reach every register that the timer clocks from the port.
set timed {}
foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![is_macro $master]} {
        dict set timed [get_full_name $pin] 1
    }
}
set missed 0
foreach name [dict keys $timed] {
    if {![dict exists $sinks $name]} {
        if {[incr missed] <= 5} {
            puts "  not reached by the walk: $name"
        }
    }
}
if {$missed} {
    fail "$missed of [dict size $timed] registers clocked by $clock_name are not reached by the walk"
}

# ---------------------------------------------------------------- arrivals
proc arrival {pin edge} {
    set value [get_property $pin arrival_max_$edge]
    if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
        fail "no arrival at [get_full_name $pin]"
    }
    return $value
}

set latency {}
foreach name $registers {
    dict set latency $name [arrival [lindex [dict get $sinks $name] 1] rise]
}
set order [lsort -real -stride 2 -index 1 $latency]
set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]
lassign [lrange $order 0 1] earliest earliest_ns
lassign [lrange $order end-1 end] latest latest_ns

set macro_latency {}
foreach name $macros {
    lappend macro_latency [arrival [lindex [dict get $sinks $name] 1] rise]
}

# ---------------------------------------------------------------- paths
# Cells from the port to a sink, first cell first
proc path_of {sink} {
    set path {}
    set cell [lindex [dict get $::sinks $sink] 2]
    while {$cell ne $::port_name} {
        set path [linsert $path 0 $cell]
        set cell [lindex [dict get $::tree $cell] 0]
    }
    return $path
}

proc is_tap {cell} {
    regexp {^clk_tap_r[0-9]+[a-z]+$} $cell
}

proc net_load {net} {
    list [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}] [llength [net_loads $net]]
}

# The edge that arrives rising at the sink, walked back through the inversions
proc stage_table {title sink} {
    set path [path_of $sink]
    set edges {}
    set edge rise
    foreach cell [lreverse $path] {
        set edges [linsert $edges 0 $edge]
        if {[lindex [dict get $::tree $cell] 5]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
    }
    set sink_pin [lindex [dict get $::sinks $sink] 1]
    set sink_ns [arrival $sink_pin rise]

    puts "\n$title: $sink"
    puts [format "arrival %.3f ns, %+.3f ns from the register mean, %d cells from the port\n" \
        $sink_ns [expr {$sink_ns - $::mean}] [llength $path]]
    puts [format "%-5s %-58s %-24s %8s %5s %8s %8s %10s %8s" \
        stage cell master load_pF pins wire_ns cell_ns arrival_ns slew_ns]

    lassign [net_load $::root_net] load pins
    set previous [arrival $::port $edge]
    puts [format "%-5s %-58s %-24s %8.4f %5d %8s %8s %10.3f %8.3f" port $::port_name "" $load $pins "" "" \
        $previous [get_property $::port slew_max_$edge]]

    set stage 0
    foreach cell $path edge $edges {
        lassign [dict get $::tree $cell] driver input output net master inverts
        set input_edge [expr {$inverts ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
        set input_ns [arrival $input $input_edge]
        set output_ns [arrival $output $edge]
        lassign [net_load $net] load pins
        puts [format "%-5s %-58s %-24s %8.4f %5d %8.3f %8.3f %10.3f %8.3f" [incr stage][expr {[is_tap $cell] ? "t" : ""}] \
            $cell [regsub {^sky130_fd_sc_hd__} $master ""] $load $pins [expr {$input_ns - $previous}] \
            [expr {$output_ns - $input_ns}] $output_ns [get_property $output slew_max_$edge]]
        set previous $output_ns
    }
    puts [format "%-5s %-58s %-24s %8s %5s %8.3f %8s %10.3f %8.3f" sink [get_full_name $sink_pin] "" "" "" \
        [expr {$sink_ns - $previous}] "" $sink_ns [get_property $sink_pin slew_max_rise]]
}

# ---------------------------------------------------------------- report
set taps [llength [lsearch -all -regexp [dict keys $tree] {^clk_tap_r[0-9]+[a-z]+$}]]
set kinds {buffer 0 inverter 0 gate 0}
dict for {cell entry} $tree {
    set master [lindex $entry 4]
    if {[string match "*dlclkp_*" $master]} {
        dict incr kinds gate
    } elseif {[lindex $entry 5]} {
        dict incr kinds inverter
    } else {
        dict incr kinds buffer
    }
}

puts "\nClock paths of $clock_name at $::env(CLOCK_CORNER) for [file tail $::env(CLOCK_DEF)]\n"
puts [format "%-34s %d registers, %d macro clock pins" sinks [llength $registers] [llength $macros]]
puts [format "%-34s %d (%d buffers, %d inverters, %d gates), %d taps" "cells on paths" [dict size $tree] \
    [dict get $kinds buffer] [dict get $kinds inverter] [dict get $kinds gate] $taps]
set load_masters {}
dict for {cell master} $load_cells {
    dict incr load_masters [regsub {^sky130_fd_sc_hd__} $master ""]
}
set load_list {}
dict for {master count} [lsort -stride 2 $load_masters] {
    lappend load_list "$master $count"
}
puts [format "%-34s %d%s" "load cells (output open)" [dict size $load_cells] \
    [expr {[dict size $load_cells] ? " ([join $load_list {, }])" : ""}]]
puts [format "%-34s %.3f ns (%.3f to %.3f ns), over %d registers" "register mean" $mean $earliest_ns $latest_ns \
    [llength $registers]]
if {[llength $macro_latency]} {
    set macro_order [lsort -real $macro_latency]
    puts [format "%-34s %.3f ns (%.3f to %.3f ns)" "macro clock pin mean" \
        [expr {[tcl::mathop::+ {*}$macro_latency] / [llength $macro_latency]}] \
        [lindex $macro_order 0] [lindex $macro_order end]]
}

stage_table "Latest register sink" $latest
stage_table "Earliest register sink" $earliest

# Cells on each path below its last tap, or from the port where the tree
# has no taps
if {$taps} {
    puts "\nCells on each sink's path below its tap\n"
} else {
    puts "\nCells on each sink's path from the $port_name port (no clk_tap_r cells in this tree)\n"
}
set histogram {}
set untapped 0
dict for {name sink} $sinks {
    set path [path_of $name]
    set count [llength $path]
    if {$taps} {
        set last [lindex [lsearch -all -regexp $path {^clk_tap_r[0-9]+[a-z]+$}] end]
        if {$last eq ""} {
            if {[incr untapped] <= 5} {
                puts "  no tap on the path to $name"
            }
            set count "none"
        } else {
            set count [expr {$count - $last - 1}]
        }
    }
    dict incr histogram "$count [lindex $sink 0]"
}
set counts [lsort -unique [lmap key [dict keys $histogram] {lindex $key 0}]]
puts [format "%-6s %10s %8s" cells registers macros]
foreach count [lsort -dictionary $counts] {
    set row {}
    foreach kind {register macro} {
        lappend row [expr {[dict exists $histogram "$count $kind"] ? [dict get $histogram "$count $kind"] : 0}]
    }
    puts [format "%-6s %10d %8d" $count {*}$row]
}
if {$untapped} {
    puts "\n$untapped sinks have no tap on their path"
}

puts "\nclock_paths: done, [llength $registers] registers and [llength $macros] macro clock pins traced"
