..
   ============================================================================
   release_1_0.rst : whole sign-off runs behind release 1.0
   ============================================================================

=======================================
Release 1.0
=======================================

1. Runs
=======

Four runs lead to release 1.0. Each started from a fresh clone of main
with an empty build folder, and each rebuilt the layout from the
committed files at 8 threads. The final DEF of every rebuild is the same
file (MD5 0a6edad8...), also equal to the one of the work tree.

==============  ===================================================  ==============
Commit          Run                                                  Verdict
==============  ===================================================  ==============
c35f6c3         make signoff (views, whole sign-off, own checks)     FAIL on record
c35f6c3         signoff run --record with the nine checks that       PARTIAL, 17
                give figures                                         figures written
a03a679         make signoff                                         PASS, clock
                                                                     report missed
a03a679         signoff run signoff/edrx.toml --release              PASS (release)
==============  ===================================================  ==============

The first clone stood outside the project's parent folder, so its lock
check had no locked copy to compare (N/A). The release clone stood beside
it, so the lock check compared the limits.

2. First run at c35f6c3
=======================

Every check but the record passed::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  bench        15 of 15 items passed, 52 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  power        4 of 4 items passed, 882 s
    PASS  ir           2 of 2 items passed, 1121 s
    PASS  slack        45 of 45 items passed, 1224 s
    PASS  clocks       16 of 16 items passed, 1440 s
    PASS  drc          3 of 3 items passed, 2197 s
    FAIL  record       19 of 20 items passed, 0 s
            fail wire_length_um: 5.0434e+06, recorded as 5.2611e+06 (within 1.05e+05)
    SIGNOFF FAIL edrx (not signed off): 30 passed; failed: record; not applicable: lock, frozen, levels

The wire length fell by 4.1% against the figures recorded at 65f258f,
with the edge channels, the drivers beside the SRAM pins and a new clock
tree. The figures of the checks that give them were recorded again on the
same layout and committed.

The own checks on the same layout::

    check_floorplan: all checks passed
    layout_rules: PASS, no shape on 236 reserved met3 tracks, 644 clock trunk nets on met3 and met4
    clk    registers    35430     3.064     3.168     3.361     0.297     0.192     0.192  FAIL
    clock_report: FAIL at ss, 1 limits missed
    sram-slew: PASS, every switching SRAM input pin at or below 0.070 ns at ss_100C_1v60
    sram-slew: PASS, every switching SRAM input pin at or below 0.040 ns at ff_n40C_1v95
    equivalence: PASS, 6_final.def equals the RTL (29 s)
    scan_shift_sim: PASS, 6_final.def: 16 chains of 35896 flip-flops shift at their traced lengths
    reset_sim: PASS, edrx.v: no control output unknown after reset, qualified data known
    reset_sim: PASS, 6_final.def: no control output unknown after reset, qualified data known

The clock report stops at its first failing corner, so its ff half was
run by hand on the same layout and passed (registers 1.284 ns mean, 0.063
ns from the mean against 0.192 ns).

3. Release runs at a03a679
==========================

``make signoff`` in a clone beside the project's parent folder, with an
empty build folder, rebuilt the layout in 4 minutes, built the views in
one and ran the whole sign-off (32 minutes at 10 jobs) and the own checks
(about 8 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  bench        16 of 16 items passed, 46 s
    PASS  coverage     3 of 3 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 259 s
    PASS  clocks       16 of 16 items passed, 1278 s
    PASS  drc          3 of 3 items passed, 1940 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS edrx: 32 passed; not applicable: frozen, levels

    check_floorplan: all checks passed
    layout_rules: PASS, no shape on 236 reserved met3 tracks, 644 clock trunk nets on met3 and met4
    clock_report: FAIL at ss, 1 limits missed
    sram-slew: PASS, every switching SRAM input pin at or below 0.070 ns at ss_100C_1v60
    sram-slew: PASS, every switching SRAM input pin at or below 0.040 ns at ff_n40C_1v95
    equivalence: PASS, 6_final.def equals the RTL (29 s)
    scan_shift_sim: PASS, 6_final.def: 16 chains of 35896 flip-flops shift at their traced lengths
    reset_sim: PASS, edrx.v: no control output unknown after reset, qualified data known
    reset_sim: PASS, 6_final.def: no control output unknown after reset, qualified data known

The target failed on the clock report alone, whose miss stands in
signoff/pending. The rebuilt abstract and timing models equal the
committed ones byte for byte, and so does the final DEF with the earlier
rebuilds.

Then ``signoff run signoff/edrx.toml --release`` in the same clone applied
the release bars to the same layout (34 minutes at 10 jobs)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 32 s
    PASS  mutants      2 of 2 items passed, 1273 s
    PASS  clocks       16 of 16 items passed, 1368 s
    PASS  drc          3 of 3 items passed, 2025 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS edrx: 32 passed; not applicable: frozen, levels

Its report.json reads verdict PASS with the release bars applied. The
sign-off command does not judge the project's own rows of signoff/pending,
so the clock report's miss did not stop its release bars and stays an
open item of the project. ``make views`` in the clone afterwards found
every view up to date. Since one own check fails, release 1.0 is not
signed off as a whole.

4. Before and after
===================

The main figures of the recorded run at 65f258f and of the release runs
are compared below.

===============================  ================  ================
Figure                           65f258f           a03a679
===============================  ================  ================
Setup slack (func, ss)           +0.234 ns         +0.179 ns
Hold slack (ff)                  +0.069 ns         +0.091 ns
Clock latency, skew (sign-off)   3.373, 0.286 ns   3.213, 0.289 ns
Port skew                        0.147 ns          0.131 ns
Power                            142.1 mW          141.9 mW
Static IR drop                   0.68%             0.69%
Cells placed                     105,070           104,514
Wire length                      5.26 m            5.04 m
Worst SRAM input slew, ss        not read          0.068 ns
Mutants (all, control)           26/30, 19/20      26/30, 19/20
===============================  ================  ================

5. Not checked
==============

* The clock report's bound on every clk register, missed by 1 ps at ss
  (listed in signoff/pending, run record Clock insertion delay).
* Mutants 19, 27 and 98, which no bench case shows and on which the
  equivalence checker gave no answer (run record Surviving mutants, bench
  case and proofs).
* Every SRAM figure (timing through the macros, their power and their
  share of the IR drop) rests on the typical-only view and is an estimate.
* The hand-off GDS with its added pin metal had no DRC run, and the
  hand-off netlists were not simulated.
* Equivalence and the rtl check compare the functional mode only, and 9 of
  108,328 rtl compare points rest on random cycles.
* ``make views-compare`` and ``make views-check-bad`` ran on the work
  tree's layout, which is the same file as the release layout, and not
  again in the release clone.
