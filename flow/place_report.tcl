# ============================================================================
# place_report.tcl : timing and layout reports of the placed design
# ============================================================================

# Timing at the slow corner with scan flip-flops, clock gates, derates and
# uncertainty in, and ideal clocks. The placed layout is also written as DEF
# for sign-off's early check and for pictures.

set report_file $::env(REPORTS_DIR)/3_place_timing.rpt
set ::place_report [open $report_file w]

proc section {title body} {
    puts $::place_report "\n==== $title\n"
    uplevel #0 [list with_output_to_variable ::section_text $body]
    puts $::place_report $::section_text
}

proc register_inputs {pattern} {
    get_pins -of_objects [all_registers -cells] \
        -filter "direction == input && is_register_clock == 0 && full_name =~ $pattern"
}

section "worst setup slack and total negative slack" {
    report_worst_slack -max -digits 3
    report_tns -digits 3
}
section "worst setup paths" {
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay max -digits 3 -fields {slew cap fanout}
}

set ::sfd_inputs [register_inputs u_frame.u_sfd*]
if {[llength $::sfd_inputs]} {
    section "paths into the SFD stages" {
        report_checks -path_delay max -to $::sfd_inputs -group_path_count 10 -format end
        report_checks -path_delay max -to $::sfd_inputs -digits 3
    }
}

set ::segment_reads [get_pins -of_objects [get_cells u_seg_*.u_macro] -filter "direction == output"]
if {[llength $::segment_reads]} {
    section "paths into the segment capture registers (typical SRAM view, estimate)" {
        report_checks -path_delay max -from $::segment_reads -group_path_count 10 -format end
        report_checks -path_delay max -from $::segment_reads -digits 3
    }
}

# SRAM read pins drive at most 27.56 fF, so each capture register should sit
# within about 100 um of its pin, or behind one buffer at the pin.
proc read_loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm Q] ne "NULL"} {
            lappend found [list $inst $depth]
        } elseif {[regexp {__(buf|clkbuf|inv|clkinv)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[read_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}
set ::capture_lines {}
set ::capture_far 0
set ::capture_pins 0
set ::capture_worst 0.0
set ::capture_direct 0.0
foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        incr ::capture_pins
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [read_loads [$iterm getNet] 0] {
            lassign $load register depth
            set box [$register getBBox]
            set distance [expr {(abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)) / 1000.0}]
            set ::capture_worst [expr {max($::capture_worst, $distance)}]
            if {$depth == 0} {
                set ::capture_direct [expr {max($::capture_direct, $distance)}]
            }
            if {$distance > 100.0 && $depth == 0} {
                incr ::capture_far
                lappend ::capture_lines [format "%-40s %-50s %7.1f um, %d buffers" \
                    "[$macro getName]/[[$iterm getMTerm] getName]" [$register getName] $distance $depth]
            }
        }
    }
}
section "SRAM read pins to capture registers" {
    puts [format "%d read pins; registers on a pin's own net up to %.1f um away, %d beyond 100 um; behind buffers up to %.1f um" \
        $::capture_pins $::capture_direct $::capture_far $::capture_worst]
    foreach line [lrange $::capture_lines 0 19] {
        puts $line
    }
}

section "hold" {
    report_worst_slack -min -digits 3
}
close $::place_report

puts [format "placed: setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns; report in %s" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $report_file]

write_def $::env(RESULTS_DIR)/3_place.def
