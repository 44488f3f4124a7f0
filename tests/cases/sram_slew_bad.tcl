# ============================================================================
# sram_slew_bad.tcl : one SRAM address pin with a weak driver
# ============================================================================

# Sourced by scripts/sram_slew.tcl after the parasitics are read. The driver
# of one address pin becomes a buf_1, which stands for a driver too small or
# too far for the pin and must take that pin past the bound.

set pin [get_pins u_seg_a0.u_macro/addr0\[7\]]
set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
replace_cell $driver sky130_fd_sc_hd__buf_1
puts "sram_slew_bad: [get_full_name $driver] driving [get_full_name $pin] is now a buf_1"
