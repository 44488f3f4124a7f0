# ============================================================================
# reset_sim.tcl : placed layout written as a netlist for simulation
# ============================================================================

foreach lef $::env(RESET_LEFS) {
    read_lef $lef
}
read_def $::env(RESET_DEF)
set block [ord::get_db_block]

# Taps, fill and decap cells have no signal pins and no function.
foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        odb::dbInst_destroy $inst
    }
}
write_verilog $::env(RESET_NETLIST)
