# ============================================================================
# place_repair.tcl : setup repair after placement, before legalization
# ============================================================================

# The placer's own repair leaves long buffer chains on high-fanout nets such
# as the core reset tree. Setup repair at the slow corner rebuilds them
# before detailed placement legalizes the result. Hold waits for the clock
# tree.
estimate_parasitics -placement
repair_timing_helper -setup
