..
   ============================================================================
   first_signoff.rst : first whole sign-off of the routed block
   ============================================================================

=======================================
First whole sign-off
=======================================

1. Run
======

``make signoff`` rebuilt edrx from the committed files at commit 65f258f
(NUM_HYP = 4, base layout variant) through clock tree, routing, fill and
GDS, ran every check of the sign-off command at 12 jobs, then the
project's own checks. The sign-off took 40 minutes, the DRC deck most of
it, in under 20 GB.

2. Result
=========

Thirty checks passed, three had nothing to judge (frozen, rebuilt, levels)
and one failed::

    PASS  slack        45 of 45 items passed, 1298 s
    PASS  drc          3 of 3 items passed, 2413 s
    PASS  lvs          10 of 10 items passed, 1366 s
    PASS  ir           2 of 2 items passed, 1066 s
    PASS  mutants      2 of 2 items passed, 860 s
    PASS  gatesim      22 of 22 items passed, 904 s
    SIGNOFF FAIL edrx (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The one failure is record: runs/signoff.csv had no row for edrx yet
("run once with --record, and commit it"). It has no cause in the RTL or
the layout. A second run with ``--record`` writes the row, and its own
record lies in the run record Recorded sign-off.

The main figures of the run are listed below.

=============================  ===============================================
Figure                         Value
=============================  ===============================================
Setup slack, worst             +0.234 ns (func, ss_100C_1v60)
Hold slack, worst              +0.069 ns (ff_n40C_1v95)
Clock latency, skew, slew      3.373 ns, 0.286 ns, 111 ps
Port skew                      0.147 ns
Power (workload run)           142.1 mW, of which 100.0 mW in the macros
Static IR drop                 0.68% (10.9 mV), fed at the 38 met5 strap ends
Die, core                      6,021,225 um2, 5,914,893 um2
Utilization (sign-off)         58.5% (cells, taps and macros over the core)
Cells placed, synthesized      105,070, 85,683
Router violations              0
Coverage, lines and branches   99.4%, 99.1%
Bench figures                  499.22 Msps, 179 cycles, SFD latency 6 and 6
=============================  ===============================================

The project's own checks all passed on the routed layout: the floorplan
and scan check (on the placed DEF, 13 checks), the reserved-track and
clock-trunk report (0 shapes near 236 reserved tracks, 582 trunk nets on
met3 and met4), the clock report at ss and ff, the equivalence proof of
the routed netlist (34 s), the scan shift run through all 16 chains and
the four-state reset runs on the synthesized and the routed netlist.

3. Notes and what is estimated
==============================

* Every path through an SRAM rests on its typical-only view with a 10%
  derate, so slack there is an estimate. The SRAMs have no characterized
  power, so the macro share of the power (100.0 mW as reported) is an
  estimate too, and its make-up was not read.
* The rtl check proved all but 9 of 108,328 compare points, which rest on
  20,000 random cycles (u_frame.u_demod.position_sum[22] among them).
* The equivalence proof and sign-off's equiv and rtl checks compare the
  functional mode only (scan_en and test_mode at 0). Scan shift rests on
  the gate-level shift run.
* The SRAMs are black boxes in LVS, and their pins are held to the SDC's
  1.0 ns slew limit in place of the view's 0.04 ns, which no cell meets.
