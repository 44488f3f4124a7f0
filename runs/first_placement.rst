..
   ============================================================================
   first_placement.rst : first placement of the full netlist
   ============================================================================

=======================================
First placement of the full netlist
=======================================

Cause
=====

This was the first run of the whole flow on the complete RTL at six
hypotheses: synthesis, floorplan, scan swap, stitching, placement and repair,
then the floorplan check and sign-off's early run on the placed DEF.

Figures
=======

The figures of the run are listed below.

==========================  ======================================
Figure                      Value
==========================  ======================================
Cells (synthesis)           115,590, of which 50,543 flip-flops
Cell area                   1.528 mm2, 1.844 mm2 as scan flip-flops
Core                        3,304 x 2,067 um, 760 rows
Die                         6.954 mm2 (limit 7.0)
Utilization after repair    56.1% (cells and macros over the core)
Setup WNS, TNS (ss, ideal)  -0.216 ns, -1.8 ns
Hold WNS                    +0.111 ns
Scan chains                 15 of 3,342 or 3,343 on clk, 466 on pclk
==========================  ======================================

The cell count is 28% over the planned 90,000, and the die comes within
0.7% of its limit.

The first early run failed on the constraints of the scan ports and of the
functional ports in shift mode::

    fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0] ...
    fail paths: 1 of 17 exceptions match no path in any mode: set_false_path
    fail input_delay/shift: ... no [[timing.port]] gives input_ns

Fix
===

The functional mode no longer cuts the scan outputs by a false path, which
matched nothing since an output without a delay is no path end. The scan
ports keep 40% of their chain clock's period, the share that the shift
budget takes (16 of 40 ns), listed under [[timing.port]] for that mode. The
functional ports keep their budgets in shift mode, listed likewise. The next
early run passed every check it holds::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  placement    2 of 2 items passed
    SIGNOFF PARTIAL edrx (not signed off): 5 passed

Unchecked
=========

Timing here has ideal clocks and placement parasitics, and every path
through an SRAM rests on its typical view. The early run leaves slack, clock
trees and parasitics to the whole run.
