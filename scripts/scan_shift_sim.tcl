# ============================================================================
# scan_shift_sim.tcl : scan chains traced for the shift simulation
# ============================================================================

set work    $::env(SCAN_WORK)
set netlist $::env(SCAN_NETLIST)
set top     [expr {[info exists ::env(SCAN_TOP)] ? $::env(SCAN_TOP) : "edrx"}]
set chain_count    16
set clk_spread_max 2

foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
}
set from_def [string match *.def $netlist]
if {$from_def} {
    read_def $netlist
} else {
    read_verilog $netlist
    link_design $top
}
set block [ord::get_db_block]

# ---------------------------------------------------------------- netlist for simulation
# Taps, fill and decap cells have no signal pins and no function. They are
# left out of the copy written from a DEF. A Verilog netlist is simulated as
# it is, so its cells stay. Removing one there also takes about 0.1 s when
# the supplies were read as signal nets, as in a netlist with supplies.
set physical 0
foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
            break
        }
    }
    if {!$signal} {
        incr physical
        if {$from_def} {
            odb::dbInst_destroy $inst
        }
    }
}
if {$from_def} {
    write_verilog $work/netlist.v
    puts "netlist: [llength [$block getInsts]] instances written, $physical physical-only cells left out"
} else {
    puts "netlist: [llength [$block getInsts]] instances read, $physical of them physical-only"
}

# ---------------------------------------------------------------- cells
proc signal_inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] ne "NULL"} {
            lappend found $iterm
        }
    }
    return $found
}

proc signal_outputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# Buffers and inverters are passed on the scan path. Any other cell ends it.
proc repeater_inversion {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} $name -> kind]} {
        return -1
    }
    return [expr {[string match *inv* $kind] ? 1 : 0}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# ---------------------------------------------------------------- clock of each scan flip-flop
# A clock pin is followed back through clock gates, buffers and inverters to
# a port. The result is the port and whether the flip-flop takes the falling
# edge of it.
set clock_cache {}
proc clock_root {net} {
    global clock_cache
    if {[dict exists $clock_cache $net]} {
        return [dict get $clock_cache $net]
    }
    set start $net
    set inversions 0
    set root ""
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set root [$bterm getName]
            }
        }
        if {$root ne ""} break
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set next ""
        set inputs [signal_inputs $inst]
        foreach iterm $inputs {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                set next $iterm
            }
        }
        if {$next eq "" && [llength $inputs] == 1} {
            set next [lindex $inputs 0]
        }
        if {$next eq ""} break
        if {[string match *inv* [[$inst getMaster] getName]]} {
            incr inversions
        }
        set net [$next getNet]
    }
    set result [list $root [expr {$inversions % 2}]]
    dict set clock_cache $start $result
    return $result
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set scan_flops $inst 0
    }
}

proc flop_clock {inst} {
    set pin [$inst findITerm CLK]
    set falling 0
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
        set falling 1
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return [list "" 0]
    }
    lassign [clock_root [$pin getNet]] root inverted
    return [list $root [expr {$falling ^ $inverted}]]
}

# ---------------------------------------------------------------- chain trace
# Scan loads of nets, each given with its parity: scan data pins and scan
# output ports, reached through repeaters, with the parity on arrival.
proc scan_loads {pending} {
    set found {}
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item current inverted
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst $inverted]
                continue
            }
            set inversion [repeater_inversion $inst]
            if {$inversion < 0} continue
            foreach output [signal_outputs $inst] {
                if {[$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inverted ^ $inversion}]]
                }
            }
        }
    }
    return $found
}

# Latency in shift cycles when the input changes a quarter period after a
# rising edge and the output is sampled three quarters after one.
proc shift_latency {edges} {
    set time 0.25
    foreach falling $edges {
        set next [expr {floor($time) + ($falling ? 0.5 : 1.0)}]
        if {$next <= $time} {
            set next [expr {$next + 1.0}]
        }
        set time $next
    }
    return [expr {int(ceil($time - 0.75))}]
}

set faults {}
set rows {}
set clk_lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set want [expr {$index < $chain_count - 1 ? "clk" : "pclk"}]
    set members {}
    set edges {}
    set domains {}
    set parity 0
    set end ""
    set note ""
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        set note "no scan_in\[$index\] net"
    } else {
        set sources [list [list [$bterm getNet] 0]]
        while {1} {
            set loads [scan_loads $sources]
            if {[llength $loads] == 0} {
                set note "broken after [llength $members] flip-flops"
                break
            }
            if {[llength $loads] > 1} {
                set note "branches into [llength $loads] scan loads after [llength $members] flip-flops"
                break
            }
            lassign [lindex $loads 0] kind load parity
            if {$kind eq "port"} {
                set end $load
                break
            }
            if {[dict get $scan_flops $load]} {
                set note "loops or merges at [$load getName]"
                break
            }
            dict set scan_flops $load 1
            lappend members $load
            lassign [flop_clock $load] root falling
            dict set domains $root 1
            lappend edges $falling
            set sources {}
            foreach output [signal_outputs $load] {
                set pin [[$output getMTerm] getName]
                if {[$output getNet] eq "NULL"} continue
                if {$pin eq "Q"} {
                    lappend sources [list [$output getNet] $parity]
                } elseif {$pin eq "Q_N"} {
                    lappend sources [list [$output getNet] [expr {!$parity}]]
                }
            }
            if {[llength $sources] == 0} {
                set note "broken at [$load getName] (no output net)"
                break
            }
        }
    }

    set length [llength $members]
    set domain [join [lsort [dict keys $domains]] +]
    if {$note eq "" && $end ne "scan_out\[$index\]"} {
        set note "ends at $end"
    }
    if {$note eq "" && $parity} {
        set note "inverts"
    }
    if {$note eq "" && $domain ne $want} {
        set note "clocked by '$domain', planned $want"
    }
    if {$note eq "" && $length == 0} {
        set note "holds no flip-flop"
    }
    if {$want eq "clk"} {
        lappend clk_lengths $length
    }
    set latency [shift_latency $edges]
    if {$note ne ""} {
        lappend faults "chain $index $note"
    }
    lappend rows [list $index $domain $length $latency [llength [lsearch -all $edges 1]] $note]
}

# ---------------------------------------------------------------- chain set
# A spare flip-flop (every input on one net that a tie cell drives, so no
# clock and no function) belongs on no chain; any other scan flip-flop off
# the chains is a fault.
proc tied_spare {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        dict set nets [$net getName] $net
    }
    if {[dict size $nets] != 1} { return 0 }
    foreach iterm [[lindex [dict values $nets] 0] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [string match *__conb_* [[[$iterm getInst] getMaster] getName]]
        }
    }
    return 0
}
set off_chain 0
set spares 0
dict for {inst on_chain} $scan_flops {
    if {!$on_chain} {
        if {[tied_spare $inst]} {
            incr spares
        } else {
            incr off_chain
        }
    }
}
if {$off_chain} {
    lappend faults "$off_chain of [dict size $scan_flops] scan flip-flops on no chain"
}

# A miss that the pending list names (SCAN_PENDING, rows "scan-sim" whose
# reason starts with chain_spread and a colon) is written as pending.
set pending {}
if {[info exists ::env(SCAN_PENDING)] && [file exists $::env(SCAN_PENDING)]} {
    set channel [open $::env(SCAN_PENDING)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^scan-sim\s+(\w+):} $line -> item]} {
            lappend pending $item
        }
    }
    close $channel
}
set listed {}
set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
if {$spread > $clk_spread_max} {
    set text "clk chains differ by $spread flip-flops (at most $clk_spread_max)"
    if {"chain_spread" in $pending} {
        lappend listed $text
    } else {
        lappend faults $text
    }
}

set table [open $work/chains.txt w]
set memory [open $work/chains.mem w]
puts $table [format "%-5s %-8s %7s %7s %7s  %s" chain clock length latency falling note]
foreach row $rows {
    lassign $row index domain length latency falling note
    puts $table [format "%-5d %-8s %7d %7d %7d  %s" $index [expr {$domain eq "" ? "-" : $domain}] \
        $length $latency $falling $note]
    puts $memory [format "%08x" $latency]
}
close $memory
close $table

set summary [open $work/trace.txt w]
foreach fault $faults {
    puts $summary "fault: $fault"
}
foreach item $listed {
    puts $summary "pending: $item (listed)"
}
puts $summary "scan flip-flops: [dict size $scan_flops], $spares tied spares on no chain, clk chain spread: $spread"
close $summary
puts "trace: [dict size $scan_flops] scan flip-flops, [llength $faults] faults"
