..
   ============================================================================
   sram_input_slew.rst : SRAM input slews held near the view's table edge
   ============================================================================

=======================================
SRAM input slew
=======================================

1. Cause
========

The signed-off layout of commit 65f258f held every SRAM input to the
constraints' 1.0 ns slew limit and listed the address and mask pins as
macro pins, excused from the view's own 0.04 ns. The view's timing tables
end at 0.04 ns, so every SRAM setup and hold figure past that edge was an
extrapolation, and the excuse's reason was not exact. The pins were driven
by whatever cell synthesis and repair had left, and their slews were not
read pin by pin in that run.

Two facts of the view decide the bound. It measures slew between 10% and
90% of the swing, where the cell library measures between 20% and 80%,
so the same edge reads 4/3 of the library's figure at an SRAM pin (the
ratio was exactly 1.333 on every pin read, and the short nets add almost
nothing). Its setup (0.103 ns), hold (-0.056 ns) and clock-to-output
tables hold the same value all along the slew axis, so the view gives the
same figure past its edge as at it. The derivation of the bound (0.070 ns
at ss, 0.040 ns at ff) is in the plan, section 8.1.

2. Fixes
========

Three changes of the layout flow, one after another, each read on the
routed layout with extracted parasitics:

* Every switching SRAM input gets a buf_12 of its own, placed in front of
  the pin outside the halo and kept out of later repairs. With the end
  macros flush to the core edges, the drivers of their side-edge address
  pins were legalized round the macro's corner, 150 to 200 um away (addr0
  of u_seg_a0 at 0.145 ns at ss). The end macros now stand 39.56 um inside
  the core edges, which leaves rows of 29.56 um after the halo, and every
  driver lies within 35 um of its pin.
* Two pins stayed at 0.070 and 0.073 ns at ss, because an inv_1 drove the
  buf_12 over a long wire (0.40 and 0.52 ns at the buf_12's input). Each
  buf_12 now has a buf_4 beside it that drives its input.
* The SRAM clock pins are driven by the tree's own leaf buffer, set to
  buf_12, which the tree builder already places beside each macro clock
  pin (run record Clock insertion delay).

3. Result
=========

``make sram-slew`` on the hand-off netlist and SPEF of the routed layout
(commit c35f6c3, the router's extraction with the kit's max and min rules)::

    SRAM input slew at ss_100C_1v60, bound 0.070 ns
    group             pins   worst ns  pin                          driver
    addr0               80     0.0653  u_seg_a2.u_macro/addr0[3]    sky130_fd_sc_hd__buf_12
    addr1               80     0.0661  u_seg_a1.u_macro/addr1[6]    sky130_fd_sc_hd__buf_12
    clk0                10     0.0679  u_seg_a3.u_macro/clk0        sky130_fd_sc_hd__buf_12
    clk1                10     0.0674  u_seg_a1.u_macro/clk1        sky130_fd_sc_hd__buf_12
    csb0                10     0.0675  u_seg_a3.u_macro/csb0        sky130_fd_sc_hd__buf_12
    csb1                10     0.0680  u_seg_b1.u_macro/csb1        sky130_fd_sc_hd__buf_12
    din0               320     0.0652  u_seg_b1.u_macro/din0[13]    sky130_fd_sc_hd__buf_12
    web0                10     0.0615  u_seg_b0.u_macro/web0        sky130_fd_sc_hd__buf_12
    wmask0 (tied)       40     0.0011  u_seg_b3.u_macro/wmask0[2]   sky130_fd_sc_hd__conb_1
    sram-slew: PASS, every switching SRAM input pin at or below 0.070 ns at ss_100C_1v60

At ff_n40C_1v95 the worst pin is clk1 of u_seg_a1 at 0.0311 ns (bound
0.040 ns), and every group lies between 0.027 and 0.031 ns. The port 1 data
pins (din1, web1, wmask1) do not exist on this macro, and the four wmask0
pins of every macro are tied, so 530 of the 570 input pins switch.

The steps are compared below (worst switching pin, view's measure).

============================================  ============  ============
Layout                                        ss            ff
============================================  ============  ============
Drivers placed, end macros flush              0.145 ns      0.065 ns
Edge channels of 39.56 um                     0.073 ns      0.034 ns
buf_4 before each buf_12, tree leaf drivers   0.068 ns      0.031 ns
============================================  ============  ============

``make sram-slew-bad`` turns the driver of addr0[7] of u_seg_a0 into a
buf_1, which reads 0.234 ns, and the check fails as it must.

4. Estimates and what was not checked
=====================================

* Every SRAM setup and hold figure is an estimate taken at these slews
  (up to 0.068 ns at ss, 0.031 ns at ff) with the typical-only view and
  its 10% derate. The view's figures do not change with slew, so the
  check bounds how far the real macro may stray from them, not the
  figures themselves.
* The slews at the layout of 65f258f were not read pin by pin, so the
  first row above comes from the first layout with drivers, not from the
  signed-off one.
* The kit's address and mask pins stay listed as macro pins in sign-off,
  since 0.068 ns lies above the view's 0.04 ns.
