..
   ============================================================================
   gated_clock_tree.rst : clock tree with the release 1.1 clock gates
   ============================================================================

==================================
Clock tree with gated SRAM clocks
==================================

1. Runs
=======

The release 1.1 RTL (commit 424fc0b) adds a clock gate in front of each of
the 20 SRAM clock pins and eight register gates. The layout was built
again from synthesis with the flow of release 1.0.1 and then with each fix
below, at THREADS=8, in a build folder of its own. Every figure comes from
the flow's logs (4_1_cts.log, 5_2_route.log) or from ``make clock-report``
on the routed layout. The bound of the clock report is 0.192 ns from the
registers' mean at ss and ff, for every register and, from this release,
every macro clock pin (specification 11.3).

2. Macro clock pins after the tree
==================================

The first tree put two inverters between each gate and its pin, and the
flow's step after the tree then added the pin's buf_12 behind them and
moved the gate, which had been placed among its enable logic, to the pin.
Every pin came out late, +0.20 to +0.82 ns at ss.

Placing each gate 20 um in front of its pin before the tree, with the
buf_12 at 12 um already in the netlist, lets the tree count both. The tree
then reported 0.10 ns of skew, but the timer still put the pins +0.12 to
+0.22 ns late. The path showed why::

    clkbuf_leaf_10_clk/X            buf_8          3.149 ns  slew 0.281
    u_seg_b1.u_clk0_gate.u_cell     sdlclkp_1      3.586 ns  slew 0.207
    sram_clock_driver/X             buf_12         3.819 ns  slew 0.047

The repairs before the tree had made every gate sdlclkp_1, which takes
0.44 ns and gives a 0.2 ns edge into the buf_12. The hook before the tree
now brings every gate back to sdlclkp_4 and keeps the macro gates from
later repairs. A late pin takes its gate's clock from a net higher up the
tree of the same phase, as long as no other pin gets later. Nine pins
moved, and the worst pin came to 0.148 ns at the tree's estimate (flow
tolerance 0.15 ns).

3. Gated register groups after routing
======================================

Routed and extracted, the registers spread from -0.13 to +0.29 ns around
their mean at ss. Sorted by the gate above them, the late ones were whole
groups:

=========================  ==========  ===================  ===================
Gate                       Registers   Offset at ss (ns)    Tree estimate (ns)
=========================  ==========  ===================  ===================
Windows                    544         +0.230 to +0.288     +0.133 to +0.143
Combiner 1                 123         +0.183 to +0.219     +0.113 to +0.146
Combiner 0                 123         +0.186 to +0.198     +0.128 to +0.134
Configuration copy         133         +0.111 to +0.176     below +0.08
Ungated                    2,084       -0.130 to +0.249     (140 over +0.15)
=========================  ==========  ===================  ===================

The step after detailed routing, which speeds up late branches by a
larger buffer at their top, made the latest register later in four of its
six rounds (+0.251 to +0.278 ns). Its walk up from the latest register
left the tree at a gate through the enable pin, and a larger buffer loads
the stage above it, which delays the neighbouring branches.

The fixes are these. After the tree, a register gate whose group lies late
as a whole takes its clock from higher up the tree of the same phase, if
its registers then lie nearer the mean and no other register gets later by
more than 0.02 ns, which the gate's own load allows for. The window gate
moved and its registers came to -0.075 to -0.065 ns at the estimate. After
routing, the walk passes a gate by its CLK pin, the macro clock pins are
judged with the registers against the registers' mean, and a size stays
only if the latest sinks come earlier. Eight buffers were resized, among
them the buf_4 leaf in front of the u_seg_b2 port 0 gate (to buf_12).

A lead of 0.10 ns for every gate at the tree, to make up for routing, was
tried once and dropped. It moved eleven gates, and the groups that routing
had not delayed came out early (data gate -0.20 ns, group B -0.25 ns), so
the registers failed on the early side (-0.249 ns).

4. Trunk pin access
===================

Resized buffers in the band moved their pins, and three trunk pins under
reserved met3 tracks reached a free track by a met2 jog of 3.5 to 3.9 um,
beyond the 3 um allowed for pin access. One round of routing the trunk
again with its met3 neighbours left all three. The repair now tries up to
five times, doubling the window of neighbours each time, and the last jog
went in the fifth (36, 65, 63, 86 and 210 nets routed again).

5. Results
==========

The figures before and after are listed below, all at ss unless marked.

=====================================  ================  ================
Figure                                 First routing     Final layout
=====================================  ================  ================
Registers from the mean, ss            0.288 ns          0.164 ns
Registers from the mean, ff            not measured      0.102 ns
Macro clock pins from the mean, ss     0.261 ns          0.182 ns
Macro clock pins from the mean, ff     0.138 ns          0.137 ns
Trunk shapes off met3 and met4         9                 0
SRAM clock pin slew, ss / ff           not measured      0.065 / 0.029 ns
Router violations                      0                 0
=====================================  ================  ================

The macro clock pins stay 0.002 ns above the 0.180 ns aimed at. The
layout is built the same way at a fixed thread count, so the figure
repeats.
