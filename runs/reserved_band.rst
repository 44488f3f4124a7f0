..
   ============================================================================
   reserved_band.rst : band from the die outline, trial layout
   ============================================================================

=======================================
Reserved band from the die outline
=======================================

1. Cause
========

The requirements reserve one met3 track in four across the middle third of
the block's height, and the chip places the block as a macro of its
outline. The flow, the rule report and the floorplan check all took the
middle third of the core, y 650.99 to 1,291.09 um, where the die's third
runs from 647.36 to 1,294.72 um. Both checks computed the band the same way
as the flow, so both passed a layout whose south macro row reached
650.46 um and whose north row started at 1,292.00 um, with 236 tracks
reserved where the band holds 238.

2. Fix
======

Every script that finds the band (the setup step, macro and pin placement,
both checks, the abstract writer, its check and the leaf-wire report) now
takes the middle third of the die. The macro rows stay on the 2.72 um row
grid as close to the band as it allows, so the south row moved two rows
down and the north row one row up. The west and east pins keep the span of
the frozen pin order (811.0 to 1,131.1 um), which lies inside the band and
holds the same free tracks. The setup step printed::

    [INFO FLW-0903] reserved 238 met3 tracks (phase 1 of 4) in y 647.36 to
      1294.72 um, clearance to rail centres by phase: 0.34 1.02 1.02 0.34 um
    [INFO FLW-0932] macros: south row at y 247.52 um, north row at y 1294.72 um,
      band y 647.36 to 1294.72 um, channels 164.22 164.22 164.22 109.48 um

The bad inputs of both checks now reach the strip between the two thirds.
The rule report's bad layout routes a net on the track at y 30.94 um,
which only the die's third reserves, and the floorplan check's bad
floorplan has a macro 0.83 um into the band and blockages over the core's
third only. With the core's third the report found 1 shape on a reserved
track and the check passed the blockages; now it finds 2 and fails them.

3. Trial layout
===============

The flow was run from synthesis to GDS on the sources of commit 5af1269
at 4 threads, and again on the floorplan of commit 3679389 with the same
netlist for comparison. The rebuild at 3679389 gave the clock report of
run 57 to the picosecond, so the sign-off figures of run 57 stand for it.
The figures are listed below.

==============================  ======================  ======================
Quantity                        Core's third (3679389)  Die's third (5af1269)
==============================  ======================  ======================
Band                            650.99 to 1,291.09 um   647.36 to 1,294.72 um
Reserved tracks                 236                     238
South row y (top edge)          252.96 (650.46) um      247.52 (645.02) um
North row y                     1,292.00 um             1,294.72 um
Cells (no fill, taps, diodes)   111,174                 111,363
Global route overflow           3                       0
Router violations               0                       0
Setup at ss, flow / sign-off    +0.187 / +0.379 ns      +0.274 / +0.387 ns
Hold at ff, flow / sign-off     +0.107 / +0.084 ns      +0.069 / +0.038 ns
clk tree buffers                1,724                   2,818
Register mean at ss             3.598 ns                3.257 ns
Clock report at ss              pass, 0.122 ns off      FAIL, 0.242 ns off
Rule report                     pass, 236 tracks        pass, 238 tracks
==============================  ======================  ======================

The flow took 13 s for synthesis, 57 s for floorplan and placement and
2 min 54 s from the clock tree to GDS. The overflow is that of the final
congestion report; in both runs the repair's incremental routes then left
one or two gcell edges over the reduced capacity, each with free tracks.
Sign-off's routing and slack
checks took 23 min at 4 jobs and passed::

    PASS  routing      6 of 6 items passed, 1200 s
    PASS  slack        45 of 45 items passed, 1379 s
    figures: wire_length_um=5.3076e+06 period_ns=9.615 setup_slack_ns=0.38693 hold_slack_ns=0.038197

The worst hold path runs from scan_in[3] to a ring register's scan input at
ff. The own checks on the layout passed, apart from the clock report::

    check_floorplan: all checks passed
    layout_rules: PASS, no shape on 238 reserved met3 tracks, 825 clock trunk nets on met3 and met4
    pin_check: PASS pins_release_1_2.csv (LEF and DEF): 198 pins, their order and the outline equal
    check_abstract: PASS, 196 signal pins in order, 38 supply straps, 238 reserved met3 tracks open
    spare_report: PASS: 225 clusters complete, every site within 107.28 um of one, 0 spares used

4. Clock report
===============

On the new placement the tree builder made a different tree, with 2,818
buffers against 1,724 and a mean register arrival 0.34 ns earlier. Port 0
of u_seg_a0 came 0.166 ns late on the estimate, the macro step took its
gate's clock from higher up the tree, and the pin ended 0.150 ns early,
inside the step's 0.15 ns tolerance. Routed, it came 0.242 ns early
against the clock report's 0.192 ns::

    clk    macros          20     3.015     3.285     3.372     0.357     0.242     0.192  FAIL
             u_seg_a0.u_macro/clk0                3.015 ns, -0.242 ns from the register mean

The routed balance only speeds late branches, so nothing after routing
slows an early macro pin. The fault lies in the clock steps, not in the
band, and it depends on the tree that a placement gives. It is left open
for the layout that follows the RTL changes.

5. Unchecked
============

The whole sign-off, the IR drop and the GDS checks were not run on the
trial, and its RTL is not that of the next release. views/edrx.lef still
holds the released abstract with 236 open tracks until the views are built
again.
