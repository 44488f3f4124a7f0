# ============================================================================
# equiv_bad.tcl : netlist copy with one gate changed
# ============================================================================

# The first two-input NAND of the netlist becomes a NOR on the same pins, so
# its output differs whenever its inputs differ.

lassign $argv source copy
set from sky130_fd_sc_hd__nand2_1
set to   sky130_fd_sc_hd__nor2_1

set channel [open $source]
set text [read $channel]
close $channel

if {![regexp -indices "(?n)^\\s*$from\\s+(\\S+)" $text match name]} {
    puts stderr "equiv_bad: no $from in $source"
    exit 1
}
set instance [string range $text {*}$name]
set first [lindex $match 0]
set text [string replace $text $first [lindex $match 1] \
    [string map [list $from $to] [string range $text {*}$match]]]

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "equiv_bad: $instance changed from $from to $to"
