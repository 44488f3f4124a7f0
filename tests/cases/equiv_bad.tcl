# ============================================================================
# equiv_bad.tcl : netlist copy with one gate changed
# ============================================================================

# One two-input NAND becomes a NOR on the same pins, so its output differs
# whenever its inputs differ. The NAND taken is the first in the netlist
# whose output reaches an SRAM macro's input pin through buffers and
# inverters alone and drives nothing else, so that the difference shows at
# a compare point of the proof (the macro's pins) in the same cycle. A NAND deep in a state
# machine's next-state logic (the RS decoder's read pointer, the first NAND
# of the release 1.3 netlist) or on a flip-flop's D pin left the proof
# without an answer after its budget.

lassign $argv source copy
set from sky130_fd_sc_hd__nand2_1
set to   sky130_fd_sc_hd__nor2_1
set macro sky130_sram_1kbyte_1rw1r_32x256_8

set channel [open $source]
set text [read $channel]
close $channel

# Loads of each net, buffers by input net, and the nets on macro pins.
# Statements end with ';', instances read MASTER NAME (.PIN(NET), ...);
# names may be escaped, and a macro's bus pins hold {NET, NET, ...}.
array set loads {}
array set buffer_out {}
array set macro_nets {}
set gates {}
foreach statement [split $text ";"] {
    if {![regexp {^\s*(sky130_\S+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> master name pins]} {
        continue
    }
    if {$master eq $macro} {
        foreach {- pin nets} [regexp -all -inline {\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)} $pins] {
            foreach net [split [string trim $nets "{} \n"] ","] {
                set net [string trim $net]
                if {$net ne ""} {
                    incr loads($net)
                    set macro_nets($net) 1
                }
            }
        }
        continue
    }
    set input ""
    set output ""
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^(){},]*?)\s*\)} $pins] {
        if {$net eq ""} {
            continue
        }
        if {$pin in {X Y Q Q_N HI LO GCLK COUT SUM}} {
            set output $net
            continue
        }
        incr loads($net)
        set input $net
    }
    if {$master eq $from && $output ne ""} {
        lappend gates $name $output
    }
    if {[regexp {__(buf|clkbuf|inv|clkinv)_\d+$} $master] && $input ne "" && $output ne ""} {
        set buffer_out($input) $output
    }
}

set instance ""
foreach {name net} $gates {
    set path $net
    for {set step 0} {$step < 6} {incr step} {
        if {![info exists loads($net)] || $loads($net) != 1} {
            break
        }
        if {[info exists macro_nets($net)]} {
            set instance $name
            break
        }
        if {![info exists buffer_out($net)]} {
            break
        }
        set net $buffer_out($net)
        lappend path $net
    }
    if {$instance ne ""} {
        break
    }
}
if {$instance eq ""} {
    puts stderr "equiv_bad: no $from in $source reaches a macro pin through buffers and inverters alone"
    exit 1
}

# The change, on the instance's own line.
set key " $from $instance "
set first [string first $key $text]
if {$first < 0 || [string first $key $text [expr {$first + 1}]] >= 0} {
    puts stderr "equiv_bad: $instance not found once in $source"
    exit 1
}
set text [string replace $text $first [expr {$first + [string length $key] - 1}] " $to $instance "]

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "equiv_bad: $instance changed from $from to $to, drives [join $path { -> }] to a macro pin alone"
