..
   ============================================================================
   release_1_1.rst : whole sign-off runs behind release 1.1
   ============================================================================

=======================================
Release 1.1
=======================================

1. Runs
=======

Release 1.1 gates the clock of each SRAM clock pin on its port request and
the clocks of the segment windows, the four combiners, the status and
configuration copies and the SFD detector's active weights (specification,
section 11, from the run record Power breakdown). The runs below were made
at 8 threads for the layout and 8 jobs for the sign-off. The first two ran
in a work tree whose RTL, flow, constraints and sign-off configuration
equal those of commit f019181, with the views rebuilt and copied into it
before the sign-off.

==============  ===================================================  ==================
Where           Run                                                  Verdict
==============  ===================================================  ==================
work tree       make signoff (views, whole sign-off, own checks)     FAIL on record
                                                                     only, mutants
                                                                     open; every own
                                                                     check passes
work tree       signoff run --record with routing, slack, power,     figures written to
                placement, size, bench, exceptions, constrained,     runs/signoff.csv
                sdc and goals
d988a0f clone   make signoff (views, whole sign-off, own checks)     OPEN (mutants),
                                                                     31 passed; every
                                                                     own check passes
d988a0f clone   signoff run signoff/edrx.toml --release              FAIL (mutants),
                                                                     31 passed
==============  ===================================================  ==================

Release 1.1 is commit d988a0f. The last two runs started from a fresh
clone of main beside the project's parent folder, with an empty build
folder, at 8 threads for the layout and 10 jobs for the sign-off. The
rebuilt final DEF (MD5 f759be4f...) equals the one of the work tree.

2. Whole sign-off of the work tree
==================================

The layout was rebuilt from synthesis in about 5 minutes, the views in
about 10 and the sign-off took 45 minutes at 8 jobs. Lines of the log::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 241 s
    PASS  power        4 of 4 items passed, 944 s
    PASS  slack        45 of 45 items passed, 1136 s
    PASS  ir           2 of 2 items passed, 1206 s
    PASS  lvs          10 of 10 items passed, 1218 s
    PASS  rtl          7 of 7 items passed, 1271 s
    PASS  clocks       16 of 16 items passed, 1371 s
    PASS  gatesim      24 of 24 items passed, 1442 s
    OPEN  mutants      1 of 2 items passed, 1692 s
    PASS  drc          3 of 3 items passed, 2270 s
    PASS  goals        9 of 9 items passed, 0 s
    FAIL  record       17 of 20 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): cell_power_mw
            fail power_mw: 99.98, recorded as 141.94 (within 2.84)
            fail wire_length_um: 5.2167e+06, recorded as 5.0434e+06 (within 1.01e+05)
    SIGNOFF FAIL edrx (not signed off): 30 passed; failed: record; open: mutants; not applicable: frozen, levels

The record check failed only because the figures had moved with the
gating, as expected. The own checks on the same layout and the hand-off
netlists all passed::

    check_floorplan: all checks passed
    layout_rules: PASS, no shape on 236 reserved met3 tracks, 981 clock trunk nets on met3 and met4
    clock_report: PASS at ss     (registers 0.164 ns, macro pins 0.182 ns from the mean)
    clock_report: PASS at ff     (registers 0.102 ns, macro pins 0.137 ns from the mean)
    sram-slew: PASS, every switching SRAM input pin at or below 0.070 ns at ss_100C_1v60
    sram-slew: PASS, every switching SRAM input pin at or below 0.040 ns at ff_n40C_1v95
    equivalence: PASS, edrx.v equals the RTL (51 s)
    scan_shift_sim: PASS, edrx.v: 16 chains of 35896 flip-flops shift at their traced lengths
    reset_sim: PASS, edrx.v: no control output unknown after reset, qualified data known
    gate_check: 12 of 12 runs pass (RTL), gate_check_netlist: 12 of 12 runs pass (edrx.v), 35 gates
    equivalence: PASS, edrx_pwr.v equals the RTL (42 s)
    scan_shift_sim: PASS, edrx_pwr.v: 16 chains of 35896 flip-flops shift at their traced lengths
    reset_sim: PASS, edrx_pwr.v: no control output unknown after reset, qualified data known

3. Release runs
===============

In the clone ``make signoff`` took 51 minutes in all, of which the
sign-off's checks ran for 38 minutes at 10 jobs.
``make signoff`` gave every figure of section 2 again, and the record check
passed against the recorded figures. Lines of its log::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        16 of 16 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 305 s
    PASS  power        4 of 4 items passed, 970 s
    PASS  slack        45 of 45 items passed, 1196 s
    PASS  gatesim      24 of 24 items passed, 1227 s
    PASS  lvs          10 of 10 items passed, 1313 s
    PASS  clocks       16 of 16 items passed, 1473 s
    OPEN  mutants      1 of 2 items passed, 1475 s
    PASS  drc          3 of 3 items passed, 2301 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN edrx (not signed off): 31 passed; open: mutants; not applicable: frozen, levels

The DRC items read ``0 shapes of the database are missing from the GDS``,
``0 cells differ between the GDS and the database`` and ``ran 236 KLayout
rules`` with no marker, and LVS ``compared 497223 instances, 112281 nets
and 198 ports`` with 0 opens, 0 shorts and 0 port faults. The SRAMs are
black boxes in both. The own checks gave the lines of section 2 again,
with the equivalence proofs of edrx.v in 40 s and of edrx_pwr.v in 46 s.

``signoff run signoff/edrx.toml --release`` in the same clone took 40
minutes. Every check passed as in ``make signoff`` except the mutants,
which the release bars count as failed since nothing may be open there::

    PASS  drc          3 of 3 items passed, 2330 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 1425 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    SIGNOFF FAIL edrx (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels

Its report.json gives verdict FAIL with release true and no check left
out. Release 1.1 is therefore not signed off as a whole, and the mutant
check is its one open item.

4. Before and after
===================

The figures of release 1.0.1 come from its release runs (run record
Release 1.0.1) and those of release 1.1 from the whole sign-off above.
Power is the sign-off's power check on the bench's workload run at
ss_100C_1v60. Flip-flop, gate and buffer counts come from
``make power-breakdown`` on each run.

======================================  ==================  ==================
Figure                                  Release 1.0.1       Release 1.1
======================================  ==================  ==================
Block power (power_mw)                  141.94 mW           99.98 mW
Macros, limits (10 x 6 mW)              60.00 mW            60.00 mW
Macros, view's own power (estimate)     40.04 mW            5.41 mW
Cells (clock + sequential + comb.)      41.90 mW            34.57 mW
Clock tree and gates                    14.25 mW            13.22 mW
Flip-flops                              22.65 mW            17.89 mW
Other logic                             5.01 mW             3.47 mW
Flip-flops behind a clock gate          31,947              33,346
clk flip-flops with no gate             3,483 (12.51 mW)    2,084 (7.66 mW)
Clock gates                             7                   35
Clock buffers and inverters             2,468               2,693
Insertion delay at ss (sign-off)        3.213 ns            3.561 ns
Clock skew (sign-off)                   0.246 ns            0.323 ns
Clock report, registers, ss / ff        0.133 / 0.063 ns    0.164 / 0.102 ns
Clock report, macro pins, ss / ff       bound 0.288 ns      0.182 / 0.137 ns
Hold buffers of the repair after tree   10                  111
Delay cells in the final netlist        106                 86
Setup slack, ss                         +0.179 ns           +0.278 ns
Hold slack, ff                          +0.080 ns           +0.090 ns
Static IR drop                          0.69% (11.1 mV)     0.47% (7.6 mV)
Cells placed / synthesized              104,514 / 85,683    106,225 / 84,824
Utilization (sign-off)                  58.4%               58.6%
Wire length                             5.04 m              5.22 m
Mutants, all / control                  26/30, 19/20        25/30, 19/20
======================================  ==================  ==================

The cells came to 34.57 mW against the goal of 37.0 mW, and the block to
99.98 mW against 115 mW. Of the 41.96 mW saved, 34.63 mW is the SRAM
view's own power, which now charges only the edges that each pin's gate
passes (13% of the cycles on average over the 20 pins). That share rests
on the view's typical-only power and is an estimate. The cells saved
7.33 mW: 4.76 mW in the flip-flops, 1.03 mW in the clock tree and gates
and 1.54 mW in other logic, which no longer feeds hold multiplexers and
sees fewer data edges from idle registers. The clock tree grew by 225
buffers and inverters below the new gates, and its saving is mostly in
the leaf buffers of the gated groups (the ungated clk leaves fell from
5.59 to 3.95 mW).

The insertion delay grew by 0.35 ns, because each gated group and macro
pin has a gate in its branch and the tree balances the rest to them. The
setup slack rose from +0.179 to +0.278 ns and the hold slack from +0.080
to +0.090 ns. Their worst paths were not compared one by one.

5. Mutants
==========

The check caught 25 of 30 and 19 of 20. It is the only open row
(tb/pending). The survivors and why no case reaches them are given in
doc/verification.rst, section 5.1: mutant 19 holds the group B gate open,
mutants 24, 25 and 27 are proved equal to the design, and mutant 33 needs
an RS block to end while the decoder inverts, which the demodulator's bit
spacing rules out.

6. Not checked
==============

The synthesized netlist, Verilator and the mutant check's netlist were not
run with the clock-gate monitor at release 1.1. The SRAM power remains an
estimate (view of typical power only). Glitch power is left out, as the
activity comes from a run without cell delays.
