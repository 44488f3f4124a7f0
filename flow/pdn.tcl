# ============================================================================
# pdn.tcl : met1 rails, met4 and met5 straps, SRAM supply pins
# ============================================================================

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails on met1 in every row. Vertical met4 straps join them to horizontal
# met5 straps of 6 um at 100 um for each net, which run from the west edge
# to the east edge, where the chip's grid feeds the block.
define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 54.28 -offset 13.57 -spacing 25.54
add_pdn_stripe -grid core -layer met5 -width 6.00 -pitch 100.0 -offset 25.00 -spacing 44.00 \
    -extend_to_boundary

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ---------------------------------------------------------------- SRAM macros
# The met5 straps cross every macro and meet its vccd1 and vssd1 pins, which
# run upright on met4.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells sky130_sram_1kbyte_1rw1r_32x256_8 -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
