# ============================================================================
# fix_paths.tcl : slack of the paths through a fix's cells
# ============================================================================

# Run in sta with PATHS_NETLIST, PATHS_SPEF, PATHS_LIBS, PATHS_SDC and
# PATHS_PINS (output pins of the fix's cells and of the start gate whose
# term they carry). Prints the worst setup and hold slack through each.

foreach name {PATHS_NETLIST PATHS_SPEF PATHS_LIBS PATHS_SDC PATHS_PINS PATHS_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "fix_paths: FAIL, $name is not set"
        exit 1
    }
}

foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PATHS_NETLIST)
link_design edrx
read_spef $::env(PATHS_SPEF)
set edrx_corner $::env(PATHS_CORNER)
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

puts [format "%-32s  %10s  %10s" "pin ($::env(PATHS_CORNER))" "setup ns" "hold ns"]
foreach name $::env(PATHS_PINS) {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        puts "fix_paths: FAIL, no pin $name"
        exit 1
    }
    set slacks {}
    foreach delay {max min} {
        set path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
        if {[llength $path] == 0} {
            puts "fix_paths: FAIL, no timed path through $name"
            exit 1
        }
        lappend slacks [format %.3f [get_property [lindex $path 0] slack]]
    }
    puts [format "%-32s  %10s  %10s" $name {*}$slacks]
}
