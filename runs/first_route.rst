..
   ============================================================================
   first_route.rst : global and detailed route, finishing and sign-off
   ============================================================================

=======================================
First routed layout
=======================================

1. Cause
========

This was the first route of the database from the clock tree run (record
Clock tree and post-tree repair), on the placement of 85,836 synthesized
cells. It decided the global route capacity and showed that the router
leaves the layers of the clock trunks unless it is held to them. The same
steps were run again on a later placement (record Routed layout).

2. Global route capacity
========================

With reserves of 0.45, 0.35, 0.15 and 0.15 on met1 to met4, the global
route ended over capacity along both edges of the band, mostly between
x 1,200 and 1,600 um where the lanes meet the bus stage::

    [INFO GRT-9010] 473 gcell edges exceed the adjusted capacity by 498 tracks; all have free tracks.

The reserves were lowered in steps and each result judged at global route.
The edges left over sit where the channel before segment bank 2 meets the
band (x about 1,332 um, next to u_seg_a2 and u_seg_b2), where the status
and configuration buses turn from the channel into the band.

=====================================  ==================  ===========
Reserve on met1, met2, met3, met4      Edges over (tracks)  Setup WNS
=====================================  ==================  ===========
0.45, 0.35, 0.15, 0.15                 473 (498)           +0.20 ns
0.30, 0.30, 0.05, 0.10                 15 (16)             n/a
0.25, 0.25, 0.05, 0.05                 10 (12)             +0.17 ns
0.10, 0.10, 0.0, 0.0                   1 (1)               +0.18 ns
=====================================  ==================  ===========

The last row was kept (flow/route.tcl). Its one edge is over the reduced
capacity only, with a free track left, and the detailed route closed with
no violation in 13 s.

3. Clock trunk layers
=====================

Global routing kept the trunk nets on met3 and met4, but the detailed router
left their guides where that saved wire. The first routed layout had 612
pieces of 1 um or more off met3 and met4 on the 638 trunk nets, the longest
23.9 um of met2 on clknet_3_3_0_pclk and 19.0 um of met1 on
clknet_3_4_0_pclk, and the root net clk ran 8.7 um on met1 from the port to
the root buffer.

A hook of the tools now holds every trunk net to met3 and met4 before each
detailed route (PRE_DETAIL_ROUTE_TCL). The rule report then found nothing
but pin access, the longest such piece being 2.2 um::

    pass  reserved_track_shapes  0 of 165051 signal, 0 of 77610 supply and 0 of 79 pin shapes
          on met3 within 0.450 um of a reserved track
    pass  clock_trunk_layers     0 shapes off met3 and met4 beyond pin access, 0 unrouted,
          on 638 trunk nets (638 routed) from 2 clock ports; 2188 leaf nets

4. Figures
==========

The stages of this run are listed below, at 8 threads. Cells exclude
taps and fillers, and utilization counts cells and macros over the core.
Timing is the flow's own, with the flow SDC, in which scan_en and test_mode
are free, so that shift paths are timed at the functional period.

=================  ========  =====  ==========  =========  =========  ===========  ==========
Stage              Cells     Util.  Setup slow  Hold slow  Hold fast  Time, peak   Result
=================  ========  =====  ==========  =========  =========  ===========  ==========
Placed (input)     97,897    56.0%  +0.137      +0.079     n/a        n/a          n/a
Clock tree         101,086   56.7%  +0.175      +0.347     +0.100     58 s, 2.2 GB n/a
Global route       102,058   57.0%  +0.180      n/a        +0.100     17 s, 1.9 GB 1 edge over
Detailed route     102,058   57.0%  n/a         n/a        n/a        13 s, 1.8 GB 0 violations
Final (extracted)  102,058   57.0%  +0.120      +0.344     +0.095     14 s, 1.8 GB TNS 0
=================  ========  =====  ==========  =========  =========  ===========  ==========

Setup at the fast corner was +3.264 ns. The repairs at global route
brought the hold buffers to 301 and added the antenna cells, of which 118
remain, and the detailed route left no antenna violation. Fillers and the
GDS merge took 2 s and 17 s.

5. Sign-off
===========

``signoff run --only slack,electrical,clocks`` on the final DEF and GDS::

    PASS  electrical   19 of 19 items passed, 1267 s
    PASS  slack        45 of 45 items passed, 1270 s
          note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8 are estimates
    PASS  clocks       16 of 16 items passed, 1493 s
    figures: period_ns=9.615 setup_slack_ns=0.20284 hold_slack_ns=0.065892

Its setup slack at ss_100C_1v60 is 0.203 ns in func and its hold slack at
ff_n40C_1v95 is 0.066 ns in both modes. Clock skew read 0.260 ns, port skew
0.129 ns and the clock slew 109 ps. The clock report gave a register
latency of 3.318 ns at ss (spread 0.239 ns) and 1.351 ns at ff, with every
macro clock pin within 0.124 ns of the register mean.

6. Unchecked
============

Metal fill is not added, because the chip's own wires take the reserved
tracks after this block is placed. Paths through the SRAMs rest on their
typical view. DRC, LVS, antennas, IR drop and the rest of the sign-off run
were not run on this layout, nor was equivalence of the routed netlist.
