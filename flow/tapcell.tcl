# ============================================================================
# tapcell.tcl : rows cut around the macros, well taps
# ============================================================================

# Rows stop 10 um short of every macro, which keeps that margin free of
# cells for the macro pins' escape routes. Row pieces under 20 um would get
# no tap within reach and are dropped.
set halo 10
tapcell \
    -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -distance 14 \
    -halo_width_x $halo \
    -halo_width_y $halo \
    -row_min_width 20
