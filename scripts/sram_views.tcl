#!/usr/bin/env tclsh
# ============================================================================
# sram_views.tcl : run-time copies of the SRAM macro views
# ============================================================================

lassign $argv kit_lib kit_lef out_dir
file mkdir $out_dir

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Liberty: drop the 0.04 ns pin slew limit
# The address and mask buses carry max_transition 0.04, which no cell of the
# library can drive. The SDC sets the design's own limit, and sign-off lists
# the pins as macro pins.
set lines {}
set dropped 0
foreach line [split [slurp $kit_lib] \n] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        incr dropped
        continue
    }
    lappend lines $line
}
if {$dropped == 0} {
    error "no 0.04 ns max_transition found in $kit_lib"
}
spill [file join $out_dir [file tail $kit_lib]] [join $lines \n]

# LEF: antenna gate area on every input pin
# The kit's abstract carries no antenna values, so the antenna check would
# pass nets into the macro unprotected.
set lines {}
set in_pin ""
set added 0
foreach line [split [slurp $kit_lef] \n] {
    lappend lines $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set in_pin $name
    } elseif {$in_pin ne "" && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        lappend lines "      ANTENNAGATEAREA 0.06 ;"
        incr added
        set in_pin ""
    } elseif {[regexp {^\s*END\s+} $line]} {
        set in_pin ""
    }
}
if {$added == 0} {
    error "no input pin found in $kit_lef"
}
spill [file join $out_dir [file tail $kit_lef]] [join $lines \n]

puts "sram_views: $dropped slew limits dropped, $added input pins given antenna area"
