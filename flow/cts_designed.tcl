# ============================================================================
# cts_designed.tcl : sizing, constraints and repair after the designed tree
# ============================================================================

# Sourced by the flow after the tree step, with clocks propagated and
# placement parasitics estimated. The designed levels of clock_tree.tcl are
# not rewired here. Hook scripts run inside a procedure, so shared names
# are global.

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- constraints on the built tree
# Port budgets count from the registers' mean arrival, which exists only now.
# The scan inputs are freed again, as after synthesis, so that shift paths
# get hold repair.
source $::env(TREE_SDC_FILE)
source $::env(TREE_SCAN_TCL)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(CLOCK_REPORT_TCL)
source $::env(CLOCK_SIZES_TCL)
::clock_spread "after the tree"
::size_tree
detailed_placement
::fix_again
estimate_parasitics -placement
::clock_spread "after sizing"

# ---------------------------------------------------------------- repair
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
::clock_spread "after repair"
foreach corner {slow fast} {
    utl::info FLW 957 [format "after the tree, %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner]]
}

write_def $::env(RESULTS_DIR)/4_cts.def
