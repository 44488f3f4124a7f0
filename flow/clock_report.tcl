# ============================================================================
# clock_report.tcl : clk arrivals by region during the flow
# ============================================================================

# Rising clk arrivals at every register and SRAM clock pin, late at the
# slow corner and early at the fast one, against the registers' mean. A
# sink's region is read from its leaf driver's name (clk_leaf_r<region>).

proc ::clock_sinks {} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }
    list $registers $macros
}

proc ::sink_region {pin} {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        if {[regexp {^clk_leaf_r(\d+)_} [get_full_name $driver] -> region]} {
            return [scan $region %d]
        }
    }
    return -1
}

proc ::clock_spread {stage} {
    lassign [::clock_sinks] registers macros
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
        set total 0.0
        set low 1e9
        set high -1e9
        set by_region {}
        foreach pin $registers {
            set arrival [get_property $pin $property]
            set total [expr {$total + $arrival}]
            set low [expr {min($low, $arrival)}]
            set high [expr {max($high, $arrival)}]
            dict lappend by_region [::sink_region $pin] $arrival
        }
        set mean [expr {$total / [llength $registers]}]
        set macro_low 1e9
        set macro_high -1e9
        foreach pin $macros {
            set arrival [expr {[get_property $pin $property] - $mean}]
            set macro_low [expr {min($macro_low, $arrival)}]
            set macro_high [expr {max($macro_high, $arrival)}]
        }
        utl::info FLW 1020 [format "%s, %s: %d registers mean %.3f ns, %+.3f to %+.3f ns from it; %d SRAM pins %+.3f to %+.3f ns" \
            $stage $corner [llength $registers] $mean [expr {$low - $mean}] [expr {$high - $mean}] \
            [llength $macros] $macro_low $macro_high]
        if {$corner eq "slow"} {
            set lines {}
            dict for {region arrivals} $by_region {
                set sum [tcl::mathop::+ {*}$arrivals]
                lappend lines [format "r%03d %4d %+.3f %+.3f %+.3f" $region [llength $arrivals] \
                    [expr {$sum / [llength $arrivals] - $mean}] \
                    [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
            }
            utl::info FLW 1021 "$stage, slow, by region (count, mean, earliest, latest from the register mean):\n[join [lsort $lines] \n]"
        }
    }
}
