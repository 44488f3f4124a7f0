# ============================================================================
# sram_slew.tcl : routed slew at every SRAM input pin
# ============================================================================

# Run in sta. SLEW_NETLIST, SLEW_SPEF, SLEW_LIBS, SLEW_CORNER and SLEW_BOUND
# come from the Makefile; SLEW_EXTRA names a file sourced after loading,
# which the bad case uses.

proc fail {text} {
    puts "sram-slew: FAIL, $text"
    exit 1
}

foreach name {SLEW_NETLIST SLEW_SPEF SLEW_LIBS SLEW_CORNER SLEW_BOUND} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(SLEW_NETLIST) $::env(SLEW_SPEF) $::env(SLEW_LIBS)] {
    if {![file exists $path]} {
        fail "$path not found"
    }
}
set bound $::env(SLEW_BOUND)

# ---------------------------------------------------------------- design
foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SLEW_NETLIST)
link_design edrx
read_spef $::env(SLEW_SPEF)

create_clock -name clk  -period 9.615 [get_ports clk]
create_clock -name pclk -period 25.0  [get_ports pclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]

if {[info exists ::env(SLEW_EXTRA)] && $::env(SLEW_EXTRA) ne ""} {
    source $::env(SLEW_EXTRA)
}

# ---------------------------------------------------------------- pins
set macros [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"]
if {[llength $macros] != 10} {
    fail "[llength $macros] SRAM macros found, 10 expected"
}

set groups {}
set misses 0
set counted 0
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set name [get_full_name $pin]
        set group [regsub {\[[0-9]+\]$} [lindex [split $name /] end] ""]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            fail "$name is not connected"
        }
        set driver_pins [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver_pins] != 1} {
            fail "$name has [llength $driver_pins] drivers"
        }
        set driver [get_property [get_cells -of_objects $driver_pins] ref_name]
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            fail "no slew at $name"
        }
        set tied [string match *conb_* $driver]
        if {$tied} {
            set group "$group (tied)"
        }
        if {![dict exists $groups $group] || $slew > [lindex [dict get $groups $group] 1]} {
            set count [expr {[dict exists $groups $group] ? [lindex [dict get $groups $group] 0] : 0}]
            dict set groups $group [list $count $slew $name $driver]
        }
        dict set groups $group [lreplace [dict get $groups $group] 0 0 [expr {[lindex [dict get $groups $group] 0] + 1}]]
        incr counted
        if {!$tied && $slew > $bound} {
            incr misses
        }
    }
}

# ---------------------------------------------------------------- report
puts [format "SRAM input slew at %s, bound %.3f ns" $::env(SLEW_CORNER) $bound]
puts [format "%-16s %5s  %9s  %-28s %s" group pins "worst ns" pin driver]
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] count slew name driver
    puts [format "%-16s %5d  %9.4f  %-28s %s" $group $count $slew $name $driver]
}
if {$counted != 570} {
    fail "$counted SRAM input pins read, 570 expected"
}
if {$misses > 0} {
    fail "$misses switching SRAM input pins above $bound ns at $::env(SLEW_CORNER)"
}
puts "sram-slew: PASS, every switching SRAM input pin at or below $bound ns at $::env(SLEW_CORNER)"
exit 0
