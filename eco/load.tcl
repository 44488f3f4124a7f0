# ============================================================================
# load.tcl : patched DEF into the database of the fix variant
# ============================================================================

foreach lef $::env(FIX_LEFS) {
    read_lef $lef
}
read_def $::env(FIX_PATCHED_DEF)
write_db $::env(FIX_ODB)
