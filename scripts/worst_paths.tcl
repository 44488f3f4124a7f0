# ============================================================================
# worst_paths.tcl : worst setup or hold paths of a sign-off run
# ============================================================================
#
# openroad -no_init -exit scripts/worst_paths.tcl, with
#   PATHS_RUN     folder of a whole sign-off run (build/signoff/edrx)
#   PATHS_CORNER  ss_100C_1v60 or ff_n40C_1v95
#   PATHS_CHECK   max (setup) or min (hold)
#   PATHS_COUNT   paths listed, one an endpoint (10)
#   PATHS_SDC     functional constraints (constraints/edrx_func.sdc)
# Reads the run's layout and parasitics with the functional constraints, and prints one line a path: slack, start, end,
# the units they lie in, and the data path's largest stage.

set run    $::env(PATHS_RUN)
set corner $::env(PATHS_CORNER)
set check  $::env(PATHS_CHECK)
set count  $::env(PATHS_COUNT)

foreach lib [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
                 $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib] {
    read_liberty $lib
}
read_db $run/layout/final.odb
set spef $run/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Port budgets count from the built tree's mean arrival, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- units
# The unit of a pin is its instance's hierarchy without the cell, or the
# top level for ports and cells that synthesis named
proc unit {pin} {
    set name [lindex [split $pin /] 0]
    if {![regexp {^(.*)\.[^.]+$} $name -> hierarchy]} {
        return "top"
    }
    regsub -all {\[[0-9]+\]} $hierarchy {[n]} hierarchy
    return $hierarchy
}

# ---------------------------------------------------------------- paths
sta::redirect_string_begin
report_checks -path_delay $check -group_path_count $count -endpoint_path_count 1 -digits 3 \
    -fields {input_pin} -format full
set text [sta::redirect_string_end]

set paths {}
foreach block [lrange [split [string map {"Startpoint: " "\x01"} $text] "\x01"] 1 end] {
    regexp {^(\S+)} $block -> start
    regexp {Endpoint: (\S+)} $block -> end
    regexp {Path Group: (\S+)} $block -> group
    if {![regexp {([-0-9.]+)\s+slack} $block -> slack]} {
        error "worst_paths: no slack for the path from $start"
    }
    set arrival [string first "data arrival time" $block]
    set launch [string range $block 0 $arrival]
    set largest 0.0
    set largest_pin ""
    set in_data 0
    foreach line [split $launch "\n"] {
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
            if {!$in_data && ([string first "$start/" $pin] == 0 || $pin eq $start)} {
                set in_data 1
                continue
            }
            if {$in_data && $delay > $largest} {
                set largest $delay
                set largest_pin "$pin $cell"
            }
        }
    }
    lappend paths [list $slack $group $start $end $largest $largest_pin]
}
if {![llength $paths]} {
    error "worst_paths: no path reported"
}

puts [format "%-8s %-12s %-30s %-30s %s" slack group "start unit" "end unit" "largest stage"]
foreach path [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]] {
    lassign $path slack group start end largest largest_pin
    puts [format "%-8.3f %-12s %-30s %-30s %.3f %s" $slack $group [unit $start] [unit $end] $largest $largest_pin]
    puts [format "         %s -> %s" $start $end]
}
