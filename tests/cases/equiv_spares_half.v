// Bad input of tools/equivalence_spares.tcl: a spare nand2 with one input
// on its tie net and one on a signal net
module edrx (a, b, y);
  input a;
  input b;
  output y;
  wire t;
  sky130_fd_sc_hd__conb_1 spare_c00_r00_conb_1_0 (.LO(spare_c00_r00_tie));
  sky130_fd_sc_hd__nand2_2 spare_c00_r00_nand2_2_0 (.A(a),
    .B(spare_c00_r00_tie),
    .Y(t));
  sky130_fd_sc_hd__nand2_1 g1 (.A(b), .B(t), .Y(y));
endmodule
