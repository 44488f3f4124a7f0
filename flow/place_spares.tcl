# ============================================================================
# place_spares.tcl : spare clusters ahead of detailed placement
# ============================================================================

# The scan chains are stitched by now, so the spares stay off them. The
# clusters are placed FIRM at once, and every later legalization places the
# other cells around them.

source $::env(RULES_TCL)
source [file join [file dirname [info script]] spares.tcl]

place_spares 1
