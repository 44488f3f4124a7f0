# ============================================================================
# scan_shift_bad.tcl : stitched netlist with one scan fault
# ============================================================================

# SCAN_FAULT selects the fault:
#   cut     chain 5 is cut at its 1000th flip-flop, whose scan input floats
#   swap    the scan inputs of flip-flop 500 of chain 2 and 1500 of chain 9
#           are exchanged, so each chain ends on the other's output
#   invert  an inverter is put into chain 12 after its 2000th flip-flop

set fault $::env(SCAN_FAULT)
set netlist $::env(SCAN_NETLIST)
foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
}
if {[string match *.def $netlist]} {
    read_def $netlist
} else {
    read_verilog $netlist
    link_design edrx
}
set block [ord::get_db_block]

# ---------------------------------------------------------------- chain walk
proc next_scan_input {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            if {[regexp {__(buf|clkbuf|clkdlybuf4s|inv|clkinv|dlygate|dlymetal6s)} [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    error "no scan input after net [$net getName]"
}

# Scan input pin of flip-flop POSITION (from 1) of a chain.
proc scan_input_at {chain position} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    for {set count 1} {1} {incr count} {
        set pin [next_scan_input $net]
        if {$count == $position} {
            return $pin
        }
        set net [[[$pin getInst] findITerm Q] getNet]
    }
}

# ---------------------------------------------------------------- fault
switch $fault {
    cut {
        set pin [scan_input_at 5 1000]
        $pin disconnect
        puts "cut: [[$pin getInst] getName] has a floating scan input"
    }
    swap {
        set first  [scan_input_at 2 500]
        set second [scan_input_at 9 1500]
        set first_net  [$first getNet]
        set second_net [$second getNet]
        $first disconnect
        $second disconnect
        $first connect $second_net
        $second connect $first_net
        puts "swap: [[$first getInst] getName] and [[$second getInst] getName]"
    }
    invert {
        set pin [scan_input_at 12 2001]
        set net [$pin getNet]
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__inv_1]
        set inverter [odb::dbInst_create $block $master scan_fault_inverter]
        set inverted [odb::dbNet_create $block scan_fault_inverted]
        $pin disconnect
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverted
        $pin connect $inverted
        puts "invert: before [[$pin getInst] getName]"
    }
    default {
        error "unknown SCAN_FAULT '$fault'"
    }
}

write_verilog $::env(SCAN_OUTPUT)
