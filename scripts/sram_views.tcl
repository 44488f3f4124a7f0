#!/usr/bin/env tclsh
# ============================================================================
# sram_views.tcl : run-time copies of the SRAM macro views
# ============================================================================

lassign $argv kit_lib kit_lef out_dir pin_slew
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

# Liberty: one slew limit on every input pin
# The address and mask buses carry max_transition 0.04, the last index of
# the timing tables, which no cell of the library reaches at ss into the
# pin's own load. For the layout every input pin, clocks included, gets the
# project's bound instead, so that repairs keep the drivers beside the pins,
# and sign-off lists the kit's 0.04 ns pins as macro pins. Synthesis, which
# places nothing, reads a copy without any pin limit ("none").
if {$pin_slew ne "none" && (![string is double -strict $pin_slew] || $pin_slew <= 0.04)} {
    error "pin slew bound '$pin_slew' must be none or a number above the tables' 0.04 ns"
}
set lines {}
set dropped 0
set bounded 0
set direction ""
foreach line [split [slurp $kit_lib] \n] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        incr dropped
        continue
    }
    regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction
    lappend lines $line
    if {$pin_slew ne "none" && $direction eq "input" && [regexp {^(\s*)capacitance\s*:} $line -> indent]} {
        lappend lines "${indent}max_transition : $pin_slew ;"
        incr bounded
        set direction ""
    }
}
if {$dropped == 0 || ($pin_slew ne "none" && $bounded == 0)} {
    error "no 0.04 ns max_transition or no input pin found in $kit_lib"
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

puts "sram_views: $dropped slew limits of 0.04 ns replaced, $bounded input pins held to $pin_slew ns, $added input pins given antenna area"
