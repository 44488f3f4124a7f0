# ============================================================================
# views_extract.tcl : parasitics of the routed layout at one corner
# ============================================================================

foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)

# The technology LEF and the extraction rules give the cuts no resistance.
# The kit's figures per cut are set, so that via stacks count as they do in
# the sign-off extraction.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
