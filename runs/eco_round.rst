..
   ============================================================================
   eco_round.rst : ECO round on the routed layout
   ============================================================================

=======================================
ECO round on the routed layout
=======================================

1. Cause
========

The ECO stage (flow/eco.tcl, ``make eco``) repairs the last violations on
the routed and filled database with sign-off's extracted parasitics, and
writes variant eco, which the final report and the GDS merge then finish.
It was run on the layout of record Routed layout, which already met setup
and hold at sign-off, to set its margins and to see that a round routes
clean.

2. Margins
==========

With the flow's own margins (0.05 ns setup, 0.10 ns hold), the round read
five ends under the hold margin at ff on sign-off's parasitics and put 939
hold buffers into a layout that sign-off already passed::

    [INFO FLW-0972] before the round, fast: setup WNS 3.335 ns, TNS 0.000 ns, hold WNS 0.093 ns
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 939 hold buffers.

On sign-off's own parasitics only the difference between the two timers is
left to cover, which was 0.025 ns of hold at ff (+0.093 ns here against
+0.069 ns at sign-off). The round's margins were set to 0.03 ns for setup
and hold. The two rounds are compared below.

=============================  ===============  ===============
Figure                         Margin 0.10 ns   Margin 0.03 ns
=============================  ===============  ===============
Hold buffers added             939              68
Cells new, resized or moved    991              82
Nets routed again              1,780            163
Router violations, first pass  256              18
Router violations at the end   0                0
Antenna violations             0                0
Cells (no taps or fillers)     106,009          105,138
Utilization                    57.4%            57.4%
Hold WNS at ff, flow extract   +0.141 ns        +0.111 ns
Setup WNS at ss, flow extract  +0.234 ns        +0.234 ns
Rule report                    PASS             PASS
Time to GDS                    46 s             46 s
=============================  ===============  ===============

The repair still pads ends that meet the margin narrowly, so the
round at 0.03 ns added 68 buffers where it found no violation.

3. Sign-off
===========

``signoff run --only slack,electrical,clocks`` on variant eco, after the
round at 0.03 ns::

    PASS  electrical   19 of 19 items passed, 1232 s
    PASS  slack        45 of 45 items passed, 1234 s
    PASS  clocks       16 of 16 items passed, 1447 s
    figures: period_ns=9.615 setup_slack_ns=0.2344 hold_slack_ns=0.11102

Hold at ff rose from +0.069 ns to +0.111 ns in both modes, and setup at ss
stayed at +0.234 ns. Clock skew (0.286 ns) and port skew (0.147 ns) did not
change. The rule report passed on the variant.

4. Unchecked
============

The round was run where nothing failed, so its repair of a real violation
is seen only in the buffers it placed for margin. The layout that the
sign-off configuration names stays the base variant. A functional ECO (a
netlist patch) was not tried.
