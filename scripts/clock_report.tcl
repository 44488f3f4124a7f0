# ============================================================================
# clock_report.tcl : clock latency and skew at registers and macros
# ============================================================================
#
# openroad -no_init -exit scripts/clock_report.tcl, with
#   CLOCK_CORNER  corner name (ss or ff)
#   CLOCK_LIBS    Liberty files of that corner, cells first
#   CLOCK_LEFS    technology, cell and macro LEF files
#   CLOCK_DEF     routed DEF
#   CLOCK_SPEF    its parasitics
#   CLOCK_SDC     functional constraints
# One corner is loaded a session, as sign-off times it. Exits with 1 when a
# clock misses a limit below. Sourced without CLOCK_DEF into a session that
# has the layout loaded, it only defines clock_report, which returns the
# number of limits missed.

# ---------------------------------------------------------------- limits
# Shares of each clock's period. Every register and every macro clock pin
# must lie within them of the registers' mean latency, which is what
# sign-off asks of the registers on port paths alone. Since the macro clock
# pins are gated, they are held to the registers' share.
set ::register_share 0.02
set ::macro_share    0.02

# ---------------------------------------------------------------- latency
# Late arrival of the rising clock at each clock pin, and its spread (skew)
# and largest distance from the registers' mean (off). Clock gates are no
# sinks and are left out.
proc latencies {clock macros} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
        if {[$master isBlock] != $macros} continue
        set latency [get_property $pin arrival_max_rise]
        if {$latency eq "" || $latency eq "INF" || abs($latency) > 1e6} continue
        dict set found [get_full_name $pin] $latency
    }
    return $found
}

proc spread {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

proc clock_report {label} {
    set failures 0
    puts "\nClock latency and skew at $label\n"
    puts [format "%-6s %-10s %7s %9s %9s %9s %9s %9s %9s" clock sinks count min_ns mean_ns max_ns skew_ns off_ns limit_ns]

    foreach clock [all_clocks] {
        set name [get_name $clock]
        set period [get_property $clock period]
        set registers [latencies $clock 0]
        if {![dict size $registers]} {
            puts "$name: no register is clocked"
            incr failures
            continue
        }
        lassign [spread [dict values $registers]] least mean most
        set limit [expr {$::register_share * $period}]
        set worst [expr {max($mean - $least, $most - $mean)}]
        puts [format "%-6s %-10s %7d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f%s" $name registers [dict size $registers] \
            $least $mean $most [expr {$most - $least}] $worst $limit [expr {$worst > $limit ? "  FAIL" : ""}]]
        if {$worst > $limit} {
            incr failures
            set order [lsort -real -stride 2 -index 1 [dict get [dict create {*}$registers]]]
            foreach {pin latency} [concat [lrange $order 0 5] [lrange $order end-5 end]] {
                puts [format "         %-48s %9.3f ns, %+.3f ns from the register mean" $pin $latency [expr {$latency - $mean}]]
            }
        }

        set macros [latencies $clock 1]
        if {![dict size $macros]} continue
        lassign [spread [dict values $macros]] macro_least macro_mean macro_most
        set macro_limit [expr {$::macro_share * $period}]
        set macro_worst [expr {max(abs($macro_least - $mean), abs($macro_most - $mean))}]
        puts [format "%-6s %-10s %7d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f%s" $name macros [dict size $macros] \
            $macro_least $macro_mean $macro_most [expr {$macro_most - $macro_least}] $macro_worst $macro_limit \
            [expr {$macro_worst > $macro_limit ? "  FAIL" : ""}]]
        if {$macro_worst > $macro_limit} {
            incr failures
        }
        dict for {pin latency} $macros {
            puts [format "         %-32s %9.3f ns, %+.3f ns from the register mean" $pin $latency [expr {$latency - $mean}]]
        }
    }

    puts ""
    if {$failures} {
        puts "clock_report: FAIL at $label, $failures limits missed"
    } else {
        puts "clock_report: PASS at $label"
    }
    return $failures
}

# ---------------------------------------------------------------- stand-alone run
if {[info exists ::env(CLOCK_DEF)]} {
    foreach lib $::env(CLOCK_LIBS) {
        read_liberty $lib
    }
    foreach lef $::env(CLOCK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CLOCK_DEF)
    read_sdc $::env(CLOCK_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(CLOCK_SPEF)
    exit [expr {[clock_report "$::env(CLOCK_CORNER) for [file tail $::env(CLOCK_DEF)]"] ? 1 : 0}]
}
