# ============================================================================
# scan_free.tcl : scan and test inputs left free for layout
# ============================================================================

# The flow times the functional constraints with scan_en and test_mode free,
# so that the scan paths between flip-flops also get hold repair. Sign-off
# times each mode with its own case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
