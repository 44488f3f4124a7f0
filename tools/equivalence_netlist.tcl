# ============================================================================
# equivalence_netlist.tcl : laypnr writes a layout's netlist
# ============================================================================

set layout $::env(EQUIV_LAYOUT)
if {[file extension $layout] eq ".def"} {
    foreach lef $::env(EQUIV_LEFS) {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}

# Tap and fill cells have no function and no Liberty view.
set physical {}
foreach master [[ord::get_db_block] getMasters] {
    if {[regexp {__(tapvpwrvgnd|fill)_} [$master getName]]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
