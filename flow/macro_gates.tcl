# ============================================================================
# macro_gates.tcl : SRAM clock gates placed in front of their pins
# ============================================================================

# Sourced before the clock tree is built, so that the tree reaches each
# macro clock gate where it will stay and counts the buffer that the gate
# drives. The buffer stands in front of the pin and the gate beyond it.

source $::env(RULES_TCL)
source $::env(SRAM_PINS_TCL)

# The largest gate, which repairs before the tree may have made smaller.
set gate_cell  sky130_fd_sc_hd__sdlclkp_4
set gate_reach 20.0
set placed 0
foreach inst [$::driver_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isOutputSignal]} continue
            set gate [$load getInst]
            if {![string match *sdlclkp* [[$gate getMaster] getName]]} continue
            if {[[$gate getMaster] getName] ne $gate_cell} {
                $gate swapMaster [[ord::get_db] findMaster $gate_cell]
            }
            lassign [::point_in_front $iterm $gate_reach] x y
            $gate setLocation [expr {round($x * $::driver_dbu)}] [expr {round($y * $::driver_dbu)}]
            $gate setPlacementStatus PLACED
            set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$gate getName]]]
            ::drive_macro_pin $iterm sky130_fd_sc_hd__buf_12 12.0 sram_clock_driver_$placed
            incr placed
        }
    }
}
# The register gates keep the largest size too, since each drives the top
# of a branch of the tree.
set resized 0
foreach inst [$::driver_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master] && $master ne $gate_cell} {
        $inst swapMaster [[ord::get_db] findMaster $gate_cell]
        incr resized
    }
}
utl::info FLW 963 "clock gates: $resized register gates brought back to $gate_cell"
utl::info FLW 962 "macro clock pins: $placed gates placed $gate_reach um in front of their pins, each driving a buf_12 beside its pin"
detailed_placement
