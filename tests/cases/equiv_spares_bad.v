// Bad input of tools/equivalence_spares.tcl: a spare inverter drives a cell
module edrx (a, y);
  input a;
  output y;
  wire t;
  sky130_fd_sc_hd__conb_1 spare_c00_r00_conb_1_0 (.LO(spare_c00_r00_tie));
  sky130_fd_sc_hd__inv_2 spare_c00_r00_inv_2_0 (.A(spare_c00_r00_tie),
    .Y(t));
  sky130_fd_sc_hd__nand2_1 g1 (.A(a), .B(t), .Y(y));
endmodule
