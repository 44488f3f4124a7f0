# ============================================================================
# views_latency.tcl : clock insertion delay at one corner
# ============================================================================

foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# The mode's own constraints, so that drivers, loads and derates are those
# that sign-off measures the arrival with. Read as before the tree, the port
# budgets take no reference pin, which would slow every later update.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# ---------------------------------------------------------------- arrival
# Sign-off times a port budget from the register whose clock arrival lies
# nearest the mean, late for a -max budget and early for a -min one, so
# both are kept.
set out [open $::env(VIEWS_OUT).part w]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set words [at_mean_arrival $clock]
    if {[lsearch -exact $words -reference_pin] < 0} {
        utl::error FLW 987 "clock $clock reaches no register with a measured arrival"
    }
    set pin [lindex $words end]
    with_output_to_variable report [list report_arrival -digits 6 $pin]
    set number {[0-9.eE+-]+}
    if {![regexp "\\($clock \\^\\) r ($number):($number)" $report -> early late]} {
        utl::error FLW 988 "no rising arrival of $clock at [get_full_name $pin]: $report"
    }
    puts $out [format "%s %.4f %.4f %.4f %s" $clock $early $late [mean_clock_arrival $clock] [get_full_name $pin]]
}
close $out
file rename -force $::env(VIEWS_OUT).part $::env(VIEWS_OUT)
