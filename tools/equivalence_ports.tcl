# ============================================================================
# equivalence_ports.tcl : output port taken off a netlist copy
# ============================================================================

lassign $argv source copy port

set channel [open $source]
set text [read $channel]
close $channel

# ---------------------------------------------------------------- port list
if {![regexp -indices {module\s+edrx\s*\(([^;]*)\);} $text -> list]} {
    puts stderr "equivalence_ports: no module edrx in $source"
    exit 1
}
set ports {}
foreach entry [split [string range $text {*}$list] ,] {
    lappend ports [string trim $entry]
}
set kept [lsearch -all -inline -exact -not $ports $port]
if {[llength $kept] != [llength $ports] - 1} {
    puts stderr "equivalence_ports: $port is not a port of edrx in $source"
    exit 1
}
set text [string replace $text {*}$list [join $kept ", "]]

# ---------------------------------------------------------------- declaration
# The port's net stays as a wire, since the chain ends still drive it.
set declaration "\\moutput\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;"
if {[regexp "\\mwire\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;" $text]} {
    set count [regsub $declaration $text {} text]
} else {
    set count [regsub $declaration $text "wire \\1$port;" text]
}
if {$count != 1} {
    puts stderr "equivalence_ports: no output declaration of $port in $source"
    exit 1
}

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
