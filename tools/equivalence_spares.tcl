# ============================================================================
# equivalence_spares.tcl : spare cells taken off a netlist copy
# ============================================================================

# tclsh tools/equivalence_spares.tcl SOURCE COPY
# eqcheck finds no relation between the registers of a netlist that holds
# the spare flip-flops, whose clock and reset are tied off (release 1.2 gave
# no answer with them and a proof without them). A free spare has every
# input on its cluster's tie net and its outputs open, so it carries no
# function: the copy leaves out every free cell named spare_*, after
# checking that no other cell reads a net that one drives. A spare that a
# metal fix has used has no input on a tie net and stays in the copy as
# logic; one with inputs on both is a half-made hookup and stops the copy.
# Prints the number left out.

lassign $argv source copy
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set kept {}
set block {}
set block_lines {}
set in_spare 0
set spare_nets {}
set spares 0
set used 0
foreach line $lines {
    if {!$in_spare && [regexp {^\s*sky130_fd_sc_hd__\w+\s+\\?(spare_\S+)\s*\(} $line - name]} {
        set in_spare 1
        set block {}
        set block_lines {}
    }
    if {$in_spare} {
        append block $line " "
        lappend block_lines $line
        if {[string match *\;* $line]} {
            set in_spare 0
            set tied 0
            set wired 0
            set outputs {}
            foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^)\s]+)\s*\)} $block] {
                if {$pin in {VPWR VGND VPB VNB}} {
                    continue
                } elseif {$pin in {Q Q_N X Y HI LO}} {
                    lappend outputs $net
                } elseif {[string match *_tie $net]} {
                    incr tied
                } else {
                    incr wired
                }
            }
            if {$tied && $wired} {
                puts stderr "equivalence_spares: $name has inputs on its tie net and on signal nets"
                exit 1
            }
            if {$wired} {
                incr used
                lappend kept {*}$block_lines
            } else {
                incr spares
                foreach net $outputs {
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
puts stderr "equivalence_spares: $used used spare cells kept as logic"
puts $spares
