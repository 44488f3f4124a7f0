..
   ============================================================================
   release_1_0_1.rst : whole sign-off runs behind release 1.0.1
   ============================================================================

=======================================
Release 1.0.1
=======================================

1. Runs
=======

Release 1.0.1 is commit e1edad3. Both runs below started from a fresh
clone of main beside the project's parent folder, with an empty build
folder, at 8 threads for the layout and 10 jobs for the sign-off. The
rebuilt final DEF (MD5 3ce275f7...) equals the one of the work tree on
which the clock balance step, the record run and the worst-path report
were made.

==============  ===================================================  ==============
Commit          Run                                                  Verdict
==============  ===================================================  ==============
e1edad3         make signoff (views, whole sign-off, own checks)     PASS, every own
                                                                     check passes
e1edad3         signoff run signoff/edrx.toml --release              PASS (release)
==============  ===================================================  ==============

The figures that the record check compares were recorded beforehand with
``--record`` on the same layout in the work tree (slack, power, placement,
routing, size, bench, exceptions, constrained and sdc), after the hold
slack had moved from 0.0907 to 0.0802 ns with the balanced tree.

2. make signoff
===============

The layout was rebuilt in about 3 minutes and the views in one. The
sign-off took 37 minutes at 10 jobs and the own checks 7 minutes. The
sign-off's DRC and LVS now read the hand-off GDS (build/views/edrx.gds,
with drawing metal under every pin shape). Lines of the log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        16 of 16 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 218 s
    PASS  gatesim      24 of 24 items passed, 1041 s
    PASS  slack        45 of 45 items passed, 1142 s
    PASS  lvs          10 of 10 items passed, 1258 s
    PASS  mutants      2 of 2 items passed, 1376 s
    PASS  clocks       16 of 16 items passed, 1398 s
    PASS  drc          3 of 3 items passed, 2194 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS edrx: 32 passed; not applicable: frozen, levels

The DRC items read ``0 shapes of the database are missing from the GDS``,
``0 cells differ between the GDS and the database`` and ``ran 236 KLayout
rules`` with no marker, and LVS ``compared 496881 instances, 110309 nets
and 198 ports`` with 0 opens, 0 shorts and 0 port faults. The SRAMs are
black boxes in both.

The own checks on the same layout, on the hand-off netlists::

    check_floorplan: all checks passed
    layout_rules: PASS, no shape on 236 reserved met3 tracks, 644 clock trunk nets on met3 and met4
    clock_report: PASS at ss
    clock_report: PASS at ff
    sram-slew: PASS, every switching SRAM input pin at or below 0.070 ns at ss_100C_1v60
    sram-slew: PASS, every switching SRAM input pin at or below 0.040 ns at ff_n40C_1v95
    equivalence: PASS, edrx.v equals the RTL (30 s)
    scan_shift_sim: PASS, edrx.v: 16 chains of 35896 flip-flops shift at their traced lengths
    reset_sim: PASS, edrx.v: no control output unknown after reset, qualified data known
    gate_check: 12 of 12 runs pass (RTL), gate_check_netlist: 12 of 12 runs pass (edrx.v)
    equivalence: PASS, edrx_pwr.v equals the RTL (29 s)
    scan_shift_sim: PASS, edrx_pwr.v: 16 chains of 35896 flip-flops shift at their traced lengths
    reset_sim: PASS, edrx_pwr.v: no control output unknown after reset, qualified data known

The clock report gave 0.133 ns at ss and 0.063 ns at ff as the largest
distance of a clk register from the mean, against 0.192 ns.

3. Release bars
===============

``signoff run signoff/edrx.toml --release`` in the same clone applied the
release bars to the same layout (35 minutes at 10 jobs)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 52 s
    PASS  lvs          10 of 10 items passed, 1000 s
    PASS  mutants      2 of 2 items passed, 1171 s
    PASS  clocks       16 of 16 items passed, 1220 s
    PASS  drc          3 of 3 items passed, 1990 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS edrx: 32 passed; not applicable: frozen, levels

Its report.json reads verdict PASS with the release bars applied and no
check left out. signoff/pending is empty. ``make views`` in the clone
afterwards found every view up to date, and the abstract and the three
timing models equal the committed ones byte for byte. Since the sign-off
and every own check pass on this one layout, release 1.0.1 is signed off
as a whole.

Before these runs, DRC and LVS of the sign-off were run once on the
hand-off GDS of the release 1.0 layout (``--only drc,lvs``): drc 3 of 3
and lvs 10 of 10 passed, so the pin metal added no violation.

4. Before and after
===================

The main figures of the release 1.0 runs and of these runs are compared
below.

==================================  ================  ================
Figure                              a03a679           e1edad3
==================================  ================  ================
Setup slack (func, ss)              +0.179 ns         +0.179 ns
Hold slack (ff)                     +0.091 ns         +0.080 ns
Clock latency, skew (sign-off)      3.213, 0.289 ns   3.213, 0.246 ns
Port skew                           0.131 ns          0.132 ns
Register offset (clock report, ss)  0.193 ns          0.133 ns
Register offset (clock report, ff)  0.063 ns          0.063 ns
Clock power                         14.24 mW          14.25 mW
Power                               141.9 mW          141.9 mW
Static IR drop                      0.69%             0.69%
Hold buffers                        202               202
Cells placed                        104,514           104,514
Wire length                         5.04 m            5.04 m
GDS judged by DRC and LVS           merged GDS        hand-off GDS
Own checks on the netlist           6_final.def       edrx.v, edrx_pwr.v
Mutants (all, control)              26/30, 19/20      26/30, 19/20
Mutant proofs                       24, 25            24, 25, 27
==================================  ================  ================

5. Worst paths
==============

scripts/worst_paths.tcl read the release run's layout and parasitics with
the functional constraints, one endpoint a path. Its slack equals the
sign-off's at both ends of each list. Units are given without their
generate indices.

The ten worst setup paths at ss_100C_1v60 are listed below.

=====  ========  ================================  ================================  ======================================
No.    Slack     Start                             End                               Largest stage
=====  ========  ================================  ================================  ======================================
1      0.179 ns  u_frame.u_sfd act_weight[2]       u_frame.u_demod product_diff      1.321 ns, act_weight[2] Q (sedfxtp_2)
2      0.211 ns  u_search lane 3 tap_on[3]         lane 3 ring[5388]                 0.795 ns, tap_on[3] Q (sdfrtp_1)
3      0.226 ns  u_search combine 1 profile[1]     lane 1 ring[683]                  0.781 ns, full adder carry (fa_2)
4      0.269 ns  u_search lane 0 tap_on[1]         lane 0 ring[1799]                 0.759 ns, full adder carry (fa_2)
5      0.269 ns  u_frame.u_demod span_q[0]         u_frame.u_demod position_sum[62]  1.017 ns, full adder carry (fa_1)
6      0.280 ns  u_search combine 3 profile[30]    lane 3 ring[5780]                 0.785 ns, full adder carry (fa_2)
7      0.284 ns  u_search combine 0 profile[30]    lane 0 ring[6787]                 0.782 ns, full adder carry (fa_2)
8      0.286 ns  u_search lane 0 tap_on[1]         lane 0 ring[1796]                 0.759 ns, full adder carry (fa_2)
9      0.287 ns  u_search lane 3 tap_on[3]         lane 3 ring[5389]                 0.795 ns, tap_on[3] Q (sdfrtp_1)
10     0.287 ns  u_search lane 0 tap_on[1]         lane 0 ring[1795]                 0.759 ns, full adder carry (fa_2)
=====  ========  ================================  ================================  ======================================

Ripple carries bound the setup group. Path 2 runs through eight fa_2
carries of a lane's ring accumulate (0.75 ns each at ss), and path 1
through six full adders of the demodulator's weighted sum behind a slow
enable flip-flop whose Q drives five loads (40 fF, 0.33 ns edge). Both
also lose 0.34 to 0.42 ns to the clock, whose launch branch arrives later
than the capture branch (3.41 against 3.07 ns on path 1, 3.48 against
3.06 ns on path 2). If the margin had to grow, the next change would be
faster adders in the lane accumulate and the demodulator sum (a carry
lookahead in place of the ripple), a larger flip-flop or a buffer on
act_weight, and moving the tap_on and act_weight registers onto earlier
leaves of the tree.

The ten worst hold paths at ff_n40C_1v95 are listed below.

=====  ========  ================================  ================================  ======================================
No.    Slack     Start                             End                               Largest stage
=====  ========  ================================  ================================  ======================================
1      0.080 ns  u_search.u_detect node[1][21]     lane 1 peak_value[1]              0.199 ns, node[1][21] Q (sdfxtp_1)
2      0.091 ns  u_frame.u_first_path rd_addr[2]   lane 1 ring[3163]                 0.212 ns, rd_addr[2] Q (sdfxtp_4)
3      0.092 ns  group 1 bank 3 read1_data[26]     lane 1 ring[4747]                 0.222 ns, read1_data[26] Q (sdfxtp_1)
4      0.097 ns  group 1 bank 3 issue_clear        lane 1 ring[5464]                 0.195 ns, issue_clear Q (sdfxtp_1)
5      0.098 ns  group 0 bank 3 issue_energy[4]    lane 3 ring[3248]                 0.194 ns, issue_energy[4] Q (sdfxtp_1)
6      0.105 ns  u_sample_in pipe_energy[37]       lane 2 ring[5752]                 0.192 ns, pipe_energy[37] Q (sdfxtp_1)
7      0.106 ns  group 1 bank 3 read0_data[23]     lane 1 ring[3106]                 0.206 ns, read0_data[23] Q (sdfxtp_1)
8      0.109 ns  u_sample_in pipe_energy[12]       lane 2 ring[6212]                 0.200 ns, pipe_energy[12] Q (sdfxtp_1)
9      0.111 ns  group 1 bank 3 read1_data[31]     lane 1 ring[4748]                 0.237 ns, read1_data[31] Q (sdfxtp_1)
10     0.111 ns  u_sample_in pipe_energy[39]       lane 2 ring[5808]                 0.192 ns, pipe_energy[39] Q (sdfxtp_1)
=====  ========  ================================  ================================  ======================================

Every one of the ten ends on the scan data input (SCD) of a correlator
lane register, where the chain stitched by location joins a register of
another unit to the lane with no logic between Q and SCD. The functional
data inputs (D) of the same registers have 0.19 to 0.34 ns. The lanes sit behind
their clock gates and arrive late at ff (1.324 ns at the capture of path 1
against 1.145 ns at its launch), so the capture edge comes 0.18 ns after
the launch and the flip-flop's clock-to-Q alone must cover it. If the
margin had to grow, the next change would be a larger hold margin for the
scan data inputs in the flow's repair, or chains stitched within each clock
branch so that no hop crosses from an early branch into a lane.

6. Not checked
==============

* Mutants 19 and 98 are counted as survivors by the sign-off. The
  clock-gate monitor fails every run with mutant 19, but the sign-off's
  testbench does not hold it, and the equivalence checker gave no answer
  on either (run record Surviving mutants, bench case and proofs).
* Every SRAM figure (timing through the macros, their power and their
  share of the IR drop) rests on the typical-only view and is an estimate.
* Equivalence and the rtl check compare the functional mode only, and 9 of
  108,328 rtl compare points rest on random cycles.
* The faulty copies of the gate-level checks are written without supplies,
  so on edrx_pwr.v a broken supply pin was seen to fail only on a copy made
  by hand, which is not kept.
* ``make views-compare`` and the worst-path report ran on the work tree's
  layout, which is the same file as the release layout, and the worst-path
  report also on the release run, with the same result.
