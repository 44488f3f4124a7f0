..
   ============================================================================
   reset_tree_repair.rst : core reset tree repaired after placement
   ============================================================================

=====================================
Core reset tree after placement
=====================================

Cause
=====

After an RTL update the placed setup slack fell from -0.216 ns to
-2.847 ns. The worst paths were recovery checks from the core reset
synchronizer to the reset pins of the correlator lanes::

    Startpoint: u_core_rst_sync.sync_q$_DFF_PN0_
    Endpoint: u_search.g_hyp[4].u_lane.tap_on[19]$_DFF_PP0_
              (recovery check against rising-edge clock clk)
      12.464   data arrival time
      9.315 ^  u_search.g_hyp[4].u_lane.tap_on[19]$_DFF_PP0_/CLK

The reset left the OR gate with test_mode through a chain of some 40 buffers
in a row, which the placer's repair had grown one slew fix at a time. The
logic was not at fault: a tree of four levels spans the die in about 1.5 ns.

Fix
===

flow/place_repair.tcl runs setup repair at the slow corner after the
resizer's design repair and before detailed placement (the ORFS hook
POST_RESIZE_TCL). It took 11 s, removed 2,224 buffers, inserted 1,818 and
rebuilt the reset tree with the rest of the late logic.

==================  ===========  ==========
Figure              Before       After
==================  ===========  ==========
Setup WNS           -2.847 ns    +0.209 ns
Setup TNS           -48.2 ns     0.0 ns
Hold WNS            +0.109 ns    +0.107 ns
Place stage time    64 s         59 s
==================  ===========  ==========

A global route of the placed layout for congestion (before the clock tree,
at adjustment 0.2) left 52 tracks of overflow on 50 gcell edges, all with
free tracks beside them, so no soft blockages were put over the channel
mouths.

Unchecked
=========

Recovery at the fast corner and hold wait for the clock tree. The repair
rebuilt 1,042 cones of logic, which equivalence must prove on the final
netlist. The reset tree is not built as a balanced tree on purpose; if the
clock tree moves its skew, it may need one.
