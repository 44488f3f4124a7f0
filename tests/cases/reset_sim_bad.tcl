# ============================================================================
# reset_sim_bad.tcl : netlist with the enable flip-flop never reset
# ============================================================================

# The reset pin of the CTRL.ENABLE flip-flop is tied high by a new tie cell,
# so that the enable starts unknown and holds until it is written.

set netlist $::env(RESET_INPUT)
foreach lef $::env(RESET_LEFS) {
    read_lef $lef
}
if {[string match *.def $netlist]} {
    read_def $netlist
} else {
    read_verilog $netlist
    link_design edrx
}
set block [ord::get_db_block]

set targets {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match {u_apb_regs.enable$*} $name] && [$inst findITerm RESET_B] ne "NULL"} {
        lappend targets $inst
    }
}
if {[llength $targets] != 1} {
    error "[llength $targets] flip-flops match the enable"
}
set flop [lindex $targets 0]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] reset_fault_tie]
set high [odb::dbNet_create $block reset_fault_high]
[$tie findITerm HI] connect $high
set pin [$flop findITerm RESET_B]
$pin disconnect
$pin connect $high
puts "tied: reset of [$flop getName]"

write_verilog $::env(RESET_OUTPUT)
