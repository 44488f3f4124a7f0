# ============================================================================
# route.tcl : global route layers, capacity and antenna repair
# ============================================================================

# Sourced before global routing and again after it, once the design has
# routes.

if {![grt::have_routes]} {

    # ------------------------------------------------------------ rules and layers
    # Reserved met3 tracks, signals on met1 to met4, clock trunks on met3 and
    # met4, and the cell padding (conb_1 included) before every legalization
    # that the repairs of this step run.
    source [file join [file dirname [info script]] rules.tcl]

    # ------------------------------------------------------------ capacity
    # Small reserves on the pin access layers alone. With 0.45 and 0.35 on
    # met1 and met2 and 0.15 above, about 500 gcell edges overflowed along
    # both edges of the band, and the detailed route closed clean at the
    # lower values. met3 already loses one track in four across the band to
    # the blockages, which the router counts.
    set_global_routing_layer_adjustment met1 0.10
    set_global_routing_layer_adjustment met2 0.10
    set_global_routing_layer_adjustment met3 0.0
    set_global_routing_layer_adjustment met4 0.0

} else {

    # ------------------------------------------------------------ antennas
    # Global routes understate some wires, so the repair keeps 30% below the
    # allowed ratios. The router cures what is left at the end of its run.
    repair_antennas -ratio_margin 30
    check_placement -verbose
    check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}
