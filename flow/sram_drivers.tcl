# ============================================================================
# sram_drivers.tcl : a driver beside every switching SRAM input
# ============================================================================

# Sourced by the flow before the resizer's repair at placement. The SRAM
# timing tables end at 0.04 ns of input slew, so every switching input pin
# gets a buf_12 of its own, placed just outside the macro halo in front of
# the pin, which holds the pin's slew close to that edge. A buf_4 beside it
# drives its input, because the logic ahead may reach it over a long wire
# from a small cell (edges of 0.4 to 0.5 ns at ss added 0.01 ns at the pin).
# The buffers and their short nets are kept out of later repairs. Clock pins
# get their drivers after the tree is built (cts.tcl), and tied inputs need
# none.

source $::env(RULES_TCL)
source $::env(SRAM_PINS_TCL)

set data_driver    sky130_fd_sc_hd__buf_12
set pre_driver     sky130_fd_sc_hd__buf_4
set driver_reach   12.0

# ---------------------------------------------------------------- data, address and control pins
set driven 0
set tied   0
foreach inst [$::driver_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
        if {[::net_is_tied $net]} {
            incr tied
            continue
        }
        ::drive_macro_pin $iterm $data_driver $driver_reach sram_driver $pre_driver
        incr driven
    }
}
utl::info FLW 961 "SRAM inputs: $driven switching pins given a $pre_driver and a $data_driver beside them, $tied tied pins left"
