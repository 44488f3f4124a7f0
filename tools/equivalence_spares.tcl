# ============================================================================
# equivalence_spares.tcl : spare cells taken off a netlist copy
# ============================================================================

# tclsh tools/equivalence_spares.tcl SOURCE COPY
# eqcheck finds no relation between the registers of a netlist that holds
# the spare flip-flops, whose clock and reset are tied off (release 1.2 gave
# no answer with them and a proof without them). A spare has every input on
# its cluster's tie net and its outputs open, so it carries no function: the
# copy leaves out every cell named spare_*, after checking that no other
# cell reads a net that a spare drives. Prints the number left out.

lassign $argv source copy
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set kept {}
set block {}
set in_spare 0
set spare_nets {}
set spares 0
foreach line $lines {
    if {!$in_spare && [regexp {^\s*sky130_fd_sc_hd__\w+\s+\\?spare_\S+\s*\(} $line]} {
        set in_spare 1
        set block {}
        incr spares
    }
    if {$in_spare} {
        append block $line " "
        if {[string match *\;* $line]} {
            set in_spare 0
            foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^)\s]+)\s*\)} $block] {
                if {$pin in {Q Q_N X Y HI LO}} {
                    dict set spare_nets $net 1
                }
            }
        }
        continue
    }
    lappend kept $line
}
set text [join $kept \n]
foreach net [dict keys $spare_nets] {
    if {[regexp "\\(\\s*[string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$} $net]\\s*\\)" $text]} {
        puts stderr "equivalence_spares: $net, driven by a spare, is read by another cell"
        exit 1
    }
}
set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts $spares
