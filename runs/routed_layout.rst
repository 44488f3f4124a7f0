..
   ============================================================================
   routed_layout.rst : clock tree to GDS on the placement after the RTL update
   ============================================================================

=======================================
Routed layout
=======================================

1. Cause
========

The placement was run again after an RTL update (85,683 synthesized cells,
35,896 flip-flops, die 6,021,225 um2). The clock tree, routing and
finishing steps were taken through it unchanged with ``make cts route final
layout-rules clock-report``. This is the layout that the reports and the
sign-off lines below describe.

2. Clock tree
=============

On this placement port 0 of u_seg_a0, u_seg_a1 and u_seg_b1 came more than
0.10 ns late at the slow corner, and the script took one buffer off each.
u_seg_b1 port 0 then came 0.25 ns early and got one back, four steps in
all::

    [INFO FLW-0953] u_seg_a0.u_macro/clk0 was +0.103 ns at slow and -0.003 ns at fast, one buffer removed
    [INFO FLW-0953] u_seg_b1.u_macro/clk0 was -0.254 ns at slow and -0.074 ns at fast, one buffer added
    [INFO FLW-0955] register mean 3.258 ns at slow, 1.335 ns at fast; 4 steps on macro clock pins,
      worst offset 0.078 ns

3. Figures
==========

The stages are listed below, at 8 threads. Cells exclude taps and fillers,
and utilization counts cells and macros over the core. Timing is the flow's
own with the flow SDC (scan_en and test_mode free), so that shift paths are
timed at the functional period.

=================  ========  =====  ==========  =========  =========  ============  ============
Stage              Cells     Util.  Setup slow  Hold slow  Hold fast  Time, peak    Result
=================  ========  =====  ==========  =========  =========  ============  ============
Placed (input)     99,749    56.4%  +0.228      +0.069     n/a        n/a           n/a
Clock tree         104,266   57.2%  +0.239      +0.420     +0.101     45 s, 2.2 GB  n/a
Global route       n/a       n/a    +0.238      n/a        +0.108     13 s, 1.8 GB  1 edge over
Detailed route     105,070   57.4%  n/a         n/a        n/a        11 s, 1.8 GB  0 violations
Final (extracted)  105,070   57.4%  +0.217      +0.449     +0.093     9 s, 1.8 GB   TNS 0
=================  ========  =====  ==========  =========  =========  ============  ============

Setup at the fast corner was +3.251 ns. The one gcell edge over the reduced
capacity at global route keeps a free track. The hold buffers came to 267,
and 130 antenna cells were added at global route, after which the detailed
route found no antenna violation. The GDS merge took 19 s.

4. Layout reports
=================

The rule report and the clock report passed::

    pass  reserved_track_shapes  0 of 170594 signal, 0 of 77610 supply and 0 of 79 pin shapes
          on met3 within 0.450 um of a reserved track
    pass  clock_trunk_layers     0 shapes off met3 and met4 beyond pin access, 0 unrouted,
          on 582 trunk nets (582 routed) from 2 clock ports; 1804 leaf nets

The clock report's figures are listed below. Off is the largest distance
from the registers' mean latency, against a limit of 2% of the period for
registers and 3% for macro clock pins.

=======  ======  ==========  ==========  ========  ========  ========
Corner   Clock   Sinks       Mean        Skew      Off       Limit
=======  ======  ==========  ==========  ========  ========  ========
ss       clk     registers   3.303 ns    0.282 ns  0.172 ns  0.192 ns
ss       clk     macros      3.274 ns    0.316 ns  0.182 ns  0.288 ns
ss       pclk    registers   1.042 ns    0.017 ns  0.009 ns  0.500 ns
ff       clk     registers   1.353 ns    0.109 ns  0.055 ns  0.192 ns
ff       clk     macros      1.323 ns    0.147 ns  0.107 ns  0.288 ns
ff       pclk    registers   0.452 ns    0.015 ns  0.008 ns  0.500 ns
=======  ======  ==========  ==========  ========  ========  ========

The registers of clk at ss use 0.172 ns of their 0.192 ns.

5. Sign-off
===========

``signoff run --only slack,electrical,clocks`` on the final DEF and GDS::

    PASS  electrical   19 of 19 items passed, 1141 s
            note: 200 listed macro pins are held to the SDC's limits in place of their own
            note: antenna diodes count as capacitance, and not as fanout
    PASS  slack        45 of 45 items passed, 1142 s
            note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8 are estimates
    PASS  clocks       16 of 16 items passed, 1345 s
    figures: period_ns=9.615 setup_slack_ns=0.2344 hold_slack_ns=0.06855

Its slack by mode and corner is listed below.

=======  ==============  ============  ===========
Mode     Corner          Setup slack   Hold slack
=======  ==============  ============  ===========
func     ss_100C_1v60    +0.234 ns     +0.342 ns
func     ff_n40C_1v95    +3.371 ns     +0.069 ns
func     tt_025C_1v80    +2.753 ns     +0.127 ns
shift    ss_100C_1v60    +6.694 ns     +0.342 ns
shift    ff_n40C_1v95    +8.573 ns     +0.069 ns
shift    tt_025C_1v80    +8.040 ns     +0.127 ns
=======  ==============  ============  ===========

Clock skew read 0.286 ns, port skew 0.147 ns, clock latency 3.373 ns and
the clock slew 111 ps. The flow's hold at ff (+0.093 ns) came 0.025 ns
above sign-off's, inside the 0.10 ns margin of the repairs.

6. Unchecked
============

Metal fill is not added, because the chip's own wires take the reserved
tracks after this block is placed. Paths through the SRAMs rest on their
typical view. DRC, LVS, antennas, IR drop and the rest of the sign-off run
were not run on this layout, nor was equivalence of the routed netlist.
