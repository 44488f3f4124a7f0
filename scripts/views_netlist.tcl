# ============================================================================
# views_netlist.tcl : netlists of the routed block
# ============================================================================

foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)

# Taps, fill and decap cells have no signal pin and stay out of the netlist
# without supplies. The netlist with supplies keeps every cell.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_NETLIST_PWR)
