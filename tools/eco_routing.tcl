# ============================================================================
# eco_routing.tcl : placement, routing and extraction of the ECO round
# ============================================================================

# Sourced by eco/round.tcl (ECO_ROUTE_TCL). On a routed layout laypnr's
# follow_edits places the cells that an edit added or changed and routes the
# nets whose pins changed, leaving every other wire as it is. Its first call
# opens the session of edits. extract_parasitics -for_timing gives timing the
# extraction at once, the detailed wires of untouched nets exactly; on the
# release 1.1 layout it gave the clock report's own figures within 1 ps.

proc ::eco_follow {} {
    return [follow_edits]
}

proc ::eco_follow_detailed {drc_report} {
    return [follow_edits -detailed -route_args [list -output_drc $drc_report]]
}

proc ::eco_extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}
