# ============================================================================
# abstract_bad.tcl : bad copies of the block abstract
# ============================================================================

lassign $argv good folder
set source [open $good]
set lines [split [read $source] \n]
close $source
file mkdir $folder

# ---------------------------------------------------------------- moved pin
# sample_energy[0] one met3 pitch (0.68 um) higher
set moved {}
set inside 0
set done 0
foreach line $lines {
    if {[regexp {^\s*PIN sample_energy\[0\]$} $line]} {
        set inside 1
    }
    if {$inside && !$done && [regexp {^(\s*)RECT (\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x_low y_low x_high y_high]} {
        set line [format "%sRECT %s %.3f %s %.3f ;" $indent $x_low [expr {$y_low + 0.68}] $x_high [expr {$y_high + 0.68}]]
        set done 1
    }
    lappend moved $line
}
if {!$done} {
    puts stderr "abstract_bad: no pin sample_energy\[0\] in $good"
    exit 2
}
set out [open [file join $folder moved_pin.lef] w]
puts -nonewline $out [join $moved \n]
close $out

# ---------------------------------------------------------------- blocked track
# The reserved tracks are the heights that no met3 obstruction reaches.
# The middle one is closed across the die.
regexp {SIZE (\S+) BY} [join $lines \n] -> width
set spans {}
set layer ""
set in_obstructions 0
foreach line $lines {
    if {[regexp {^\s*OBS$} $line]} {
        set in_obstructions 1
    }
    if {!$in_obstructions} continue
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {$layer eq "met3" && [regexp {RECT (\S+) (\S+) (\S+) (\S+) ;} $line -> x_low y_low x_high y_high]} {
        lappend spans [list $y_low $y_high]
    }
}
set gaps {}
set spans [lsort -real -index 0 $spans]
set top [lindex $spans 0 1]
foreach span [lrange $spans 1 end] {
    if {[lindex $span 0] > $top} {
        lappend gaps [list $top [lindex $span 0]]
    }
    set top [expr {max($top, [lindex $span 1])}]
}
if {![llength $gaps]} {
    puts stderr "abstract_bad: no open met3 track in $good"
    exit 2
}
lassign [lindex $gaps [expr {[llength $gaps] / 2}]] gap_low gap_high

set index [lsearch -start [lsearch -regexp $lines {^\s*OBS$}] -regexp $lines {^\s+LAYER met3 ;$}]
set blocked [linsert $lines [expr {$index + 1}] [format "      RECT 0.000 %.3f %s %.3f ;" $gap_low $width $gap_high]]
set out [open [file join $folder blocked_track.lef] w]
puts -nonewline $out [join $blocked \n]
close $out


# ---------------------------------------------------------------- swapped pins
# rx_data[0] and rx_data[1] written in each other's place
proc pin_block {lines name} {
    set first [lsearch -exact $lines "  PIN $name"]
    set last [lsearch -exact $lines "  END $name"]
    if {$first < 0 || $last < $first} {
        puts stderr "abstract_bad: no pin $name"
        exit 2
    }
    list $first $last
}
lassign [pin_block $lines {rx_data[0]}] first_low first_high
lassign [pin_block $lines {rx_data[1]}] second_low second_high
if {$second_low < $first_low} {
    lassign [list $first_low $first_high $second_low $second_high] second_low second_high first_low first_high
}
set swapped [concat [lrange $lines 0 [expr {$first_low - 1}]] \
    [lrange $lines $second_low $second_high] \
    [lrange $lines [expr {$first_high + 1}] [expr {$second_low - 1}]] \
    [lrange $lines $first_low $first_high] \
    [lrange $lines [expr {$second_high + 1}] end]]
set out [open [file join $folder swapped_pins.lef] w]
puts -nonewline $out [join $swapped \n]
close $out

# ---------------------------------------------------------------- outline
# The block one met2 pitch (0.46 um) wider
set wider {}
foreach line $lines {
    if {[regexp {^(\s*)SIZE (\S+) BY (\S+) ;$} $line -> indent x y]} {
        set line [format "%sSIZE %.3f BY %s ;" $indent [expr {$x + 0.46}] $y]
    }
    lappend wider $line
}
set out [open [file join $folder outline.lef] w]
puts -nonewline $out [join $wider \n]
close $out
