# ============================================================================
# trunk_routing.tcl : clock trunks held to met3 and met4 in laypnr
# ============================================================================

# Sourced before every detailed route. laypnr's detailed router leaves the
# layers of the global guides where that saves wire, so trunk nets came out
# with met1 and met2 runs of up to 24 um. set_net_routing, a command of
# laypnr's own, holds them to met3 and met4, and only ways into pins leave
# those layers.

set block [ord::get_db_block]

# ---------------------------------------------------------------- trunk nets
# Traced from the clock ports through buffers, inverters and clock gates. A
# net that reaches no register or macro clock pin is a trunk net.
set queue {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] eq "CLOCK"} {
        lappend queue $net
    }
}
set seen {}
set trunks {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst findITerm Q] ne "NULL" || [$inst findITerm Q_N] ne "NULL"} {
            set leaf 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    if {!$leaf} {
        lappend trunks [$net getName]
    }
}

# ---------------------------------------------------------------- layers
set_net_routing -layers met3-met4 [get_nets $trunks]
utl::info FLW 961 "[llength $trunks] clock trunk nets held to met3 and met4"
