..
   ============================================================================
   release_1_2.rst : whole sign-off runs behind release 1.2
   ============================================================================

===========
Release 1.2
===========

1. Runs
=======

Release 1.2 adds SEARCH_STATS by a functional ECO on the routed release
1.1 layout (specification, section 12; run record Functional ECO).
Release 1.2 is commit 801f83f. The runs below were made at 8 threads for
the layout and 10 jobs for the sign-off, first on the work tree, whose
eco/, rtl/, flow/, constraints and sign-off configuration equal those of
the release commit, then from a fresh clone of 801f83f with an empty build
folder.

==============  ===================================================  ==================
Where           Run                                                  Verdict
==============  ===================================================  ==================
work tree       signoff run signoff/edrx.toml --record               OPEN (mutants),
                                                                     31 passed; figures
                                                                     written to
                                                                     runs/signoff.csv
work tree       make -k with every own check on that layout          every own check
                                                                     passes; the
                                                                     floorplan check's
                                                                     padding miss is
                                                                     listed (pending)
52dc871 clone   make eco-layout spare-report (empty build folder)    both DEFs equal:
                                                                     release 1.1
                                                                     f759be4f..., ECO
                                                                     b878e3c1... as in
                                                                     the work tree;
                                                                     spare report PASS
801f83f clone   make signoff THREADS=8 SIGNOFF_JOBS=10 (flow, ECO,   SIGNOFF OPEN, 32
                views, whole sign-off, own checks), 54 min 17 s      passed (lock,
                                                                     rebuilt and record
                                                                     among them); open:
                                                                     mutants; own
                                                                     checks pass but
                                                                     for two listed
                                                                     misses
801f83f clone   signoff run signoff/edrx.toml --release -j 10,       SIGNOFF FAIL, 32
                38 min 6 s                                           passed; failed:
                                                                     mutants (an open
                                                                     row counts as
                                                                     failed at a
                                                                     release)
801f83f clone   make gate-check-bad                                  fails 12 of 12, as
                                                                     it must
==============  ===================================================  ==================

In the 801f83f clone the release 1.1 layout was rebuilt with final DEF
MD5 f759be4f..., equal to the released one (eco-start), and the ECO
layout with b878e3c1..., equal to the work tree's. The record check
passed 21 of 21 in both clone runs, so every recorded figure of
runs/signoff.csv came out the same. The own checks that make signoff ran
there, with their results:

=================================  ==================================================
Check                              Result in the 801f83f clone
=================================  ==================================================
check-floorplan                    one failed item, pending and listed: cell_padding,
                                   2,176 of 5,012 cells with six or more signal pins
                                   lack a free site on a side
layout-rules                       PASS, no shape on 236 reserved met3 tracks, 981
                                   clock trunk nets on met3 and met4
clock report, ss                   PASS, registers 0.161 ns, macros 0.182 ns off the
                                   register mean (limit 0.192 ns)
clock report, ff                   PASS, registers 0.103 ns, macros 0.138 ns
spare-report                       PASS, 225 clusters complete, every site within
                                   107.67 um of one
sram-slew                          PASS at ss (0.070 ns bound) and ff (0.040 ns)
equiv, edrx.v and edrx_pwr.v       PASS (50 s and 44 s), 3,150 spare cells left out
                                   of the proof copy after the tie check
scan-sim, edrx.v and edrx_pwr.v    PASS, 16 chains of 35,994 flip-flops at their
                                   traced lengths; chain spread of 47 pending, listed
reset-sim, synthesis and layout    PASS, no control output unknown after reset
gate-check, gate-check-netlist     12 of 12 pass each
=================================  ==================================================

The sign-off's frozen check, against the rebuilt release 1.1 layout
(placement, pins, pin order, outline), gave the same in all three
sign-off runs: 0 changes on each item; cells added 3,493, removed 0,
resized 0, moved 0; nets rerouted 1,729. It needed no
exception, since its placement item counts start cells moved or removed
and the round moved and removed none.

2. Before and after
===================

Release 1.1 figures are those of its release runs at d988a0f; release 1.2
figures are those of the release run at 801f83f, equal to those of the
work-tree sign-off above.

================================  ==============  ==============
Figure                            Release 1.1     Release 1.2
================================  ==============  ==============
Cells placed (sign-off)           106,225         109,725
Flip-flops (registers)            35,896          35,994
Spare cells                       0               3,150 (225 clusters)
Utilization (sign-off)            58.6%           59.2%
Setup slack, ss                   +0.278 ns       +0.278 ns
Hold slack, ff                    +0.090 ns       +0.090 ns
Block power (power_mw)            99.98 mW        100.34 mW
Cells (cell_power_mw)             34.57 mW        34.93 mW
Clock tree and gates              13.22 mW        13.34 mW
Flip-flops                        17.89 mW        18.09 mW
Other logic                       3.47 mW         3.50 mW
Macros (limits and view)          65.41 mW        65.41 mW
IR drop                           0.47%           0.48% (7.6 mV)
Clock latency, ss (sign-off)      3.561 ns        3.563 ns
Clock skew (sign-off)             0.323 ns        0.324 ns
Clock report ss, registers/macro  0.164/0.182 ns  0.161/0.182 ns
Clock report ff, registers/macro  0.102/0.137 ns  0.103/0.138 ns
Scan chains, clk / pclk           2,362 / 466     2,362 to 2,409 / 498
Frozen: moved, removed, resized   --              0, 0, 0
Mutants (draw / control)          25/30, 19/20    25/30, 19/20
Coverage, lines / branches        99.4% / 99.1%   99.5% / 99.2%
================================  ==============  ==============

The power of release 1.2 is that of the same workload run, whose traffic
is unchanged; the 0.36 mW more come with the 98 registers, their cones,
the round's buffers and the spares' leakage. The worst paths
of both corners are those of release 1.1: no path through the patch is
among the ten worst.

3. Worst paths
==============

Ten worst setup paths at ss_100C_1v60 and ten worst hold paths at
ff_n40C_1v95 of the release run at 801f83f (the same, path for path, as
on the work-tree sign-off), read on its layout and parasitics
by scripts/worst_paths.tcl with the functional constraints.

::

   slack    group        start unit                     end unit                       largest stage
   0.278    clk          u_frame.u_sfd                  u_frame.u_sfd                  0.856 u_frame.u_sfd.s3_partb[0]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_4
            u_frame.u_sfd.s3_partb[0]$_DFF_P_ -> u_frame.u_sfd.s4_noise_b[11]$_DFF_P_
   0.312    clk          u_search.g_hyp[n].u_lane       u_search.g_hyp[n].u_lane       1.014 _093354_/SUM sky130_fd_sc_hd__fa_1
            u_search.g_hyp[0].u_lane.tap_on[2]$_DFF_PP0_ -> u_search.g_hyp[0].u_lane.ring[1857]$_DFF_P_
   0.318    clk          u_frame.u_sfd                  u_frame.u_sfd                  0.844 u_frame.u_sfd.s3_product[9]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_4
            u_frame.u_sfd.s3_product[9]$_DFF_P_ -> u_frame.u_sfd.s4_noise_a[11]$_DFF_P_
   0.353    clk          u_frame.u_sfd                  u_frame.u_sfd                  0.844 u_frame.u_sfd.s3_product[9]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_4
            u_frame.u_sfd.s3_product[9]$_DFF_P_ -> u_frame.u_sfd.s4_noise_a[10]$_DFF_P_
   0.353    clk          u_frame.u_demod                u_frame.u_demod                1.032 _093234_/SUM sky130_fd_sc_hd__fa_2
            u_frame.u_demod.sum_step$_DFF_PP0_ -> u_frame.u_demod.product_diff[2][9]$_DFF_P_
   0.364    clk          u_search.g_hyp[n].u_combine    u_search.g_hyp[n].u_lane       1.079 _071574_/SUM sky130_fd_sc_hd__fa_1
            u_search.g_hyp[1].u_combine.profile[20]$_DFF_P_ -> u_search.g_hyp[1].u_lane.ring[3703]$_DFF_P_
   0.379    clk          u_frame.u_sfd                  u_frame.u_sfd                  0.856 u_frame.u_sfd.s3_partb[0]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_4
            u_frame.u_sfd.s3_partb[0]$_DFF_P_ -> u_frame.u_sfd.s4_noise_b[10]$_DFF_P_
   0.387    clk          u_search.g_hyp[n].u_combine    u_search.g_hyp[n].u_combine    0.937 _097527_/COUT sky130_fd_sc_hd__fa_1
            u_search.g_hyp[2].u_combine.offset3[3]$_DFF_P_ -> u_search.g_hyp[2].u_combine.pair_high[8]$_DFF_P_
   0.408    clk          u_search.g_hyp[n].u_lane       u_search.g_hyp[n].u_lane       0.809 _086122_/COUT sky130_fd_sc_hd__fa_2
            u_search.g_hyp[1].u_lane.tap_on[5]$_DFF_PP0_ -> u_search.g_hyp[1].u_lane.ring[5496]$_DFF_P_
   0.414    clk          u_frame.u_demod                u_frame.u_demod                1.018 _075870_/COUT sky130_fd_sc_hd__fa_1
            u_frame.u_demod.span_fast$_DFF_PP0_ -> u_frame.u_demod.position_diff[5][5]$_DFFE_PP_

::

   slack    group        start unit                     end unit                       largest stage
   0.090    clk          u_frame.u_sfd                  u_frame.u_first_path           0.226 u_frame.u_sfd.act_weight[37]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_2
            u_frame.u_sfd.act_weight[37]$_DFF_P_ -> u_frame.u_first_path.weight[33]$_DFFE_PP_
   0.091    clk          u_frame.u_sfd                  u_frame.u_sfd                  0.200 u_frame.u_sfd.act_total[6]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_1
            u_frame.u_sfd.act_total[6]$_DFF_P_ -> u_frame.u_sfd.scale_factor[0]$_DFFE_PP_
   0.094    clk          u_frame.u_sfd                  u_frame.u_sfd                  0.212 u_frame.u_sfd.act_total[4]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_1
            u_frame.u_sfd.act_total[4]$_DFF_P_ -> u_frame.u_sfd.scale_divisor[1]$_DFFE_PP_
   0.097    clk          u_sample_in                    u_sample_in                    0.206 u_sample_in.pipe_energy[57]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_1
            u_sample_in.pipe_energy[57]$_DFF_P_ -> u_sample_in.pipe_energy[7]$_DFF_P_
   0.098    clk          u_search.g_group[n].g_bank[n].u_seg_acc u_search.g_hyp[n].u_lane       0.241 u_search.g_group[0].g_bank[3].u_seg_acc.read1_data[13]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_1
            u_search.g_group[0].g_bank[3].u_seg_acc.read1_data[13]$_DFF_P_ -> u_search.g_hyp[2].u_lane.ring[4733]$_DFF_P_
   0.101    clk          u_search.g_group[n].g_bank[n].u_seg_acc u_search.g_hyp[n].u_lane       0.259 u_search.g_group[0].g_bank[2].u_seg_acc.read0_data[21]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_2
            u_search.g_group[0].g_bank[2].u_seg_acc.read0_data[21]$_DFF_P_ -> u_search.g_hyp[2].u_lane.ring[3647]$_DFF_P_
   0.101    clk          u_search.g_group[n].g_bank[n].u_seg_acc u_search.g_hyp[n].u_lane       0.240 u_search.g_group[0].g_bank[3].u_seg_acc.read1_data[17]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_1
            u_search.g_group[0].g_bank[3].u_seg_acc.read1_data[17]$_DFF_P_ -> u_search.g_hyp[2].u_lane.ring[4750]$_DFF_P_
   0.104    clk          u_search.g_group[n].u_seg_read u_search.g_hyp[n].u_lane       0.226 u_search.g_group[0].u_seg_read.read1_addr[27]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_1
            u_search.g_group[0].u_seg_read.read1_addr[27]$_DFF_P_ -> u_search.g_hyp[2].u_lane.ring[2051]$_DFF_P_
   0.105    clk          u_search.u_detect              u_search.u_detect              0.206 u_search.u_detect.node[1][11]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_1
            u_search.u_detect.node[1][11]$_DFF_P_ -> u_search.u_detect.node[2][11]$_DFF_P_
   0.107    clk          u_search.g_group[n].g_bank[n].u_seg_acc u_search.g_hyp[n].u_lane       0.284 u_search.g_group[0].g_bank[3].u_seg_acc.read1_data[5]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_1
            u_search.g_group[0].g_bank[3].u_seg_acc.read1_data[5]$_DFF_P_ -> u_search.g_hyp[2].u_lane.ring[4746]$_DFF_P_

4. Mutants
==========

The draw fell as at release 1.1 on the patched RTL, in the work-tree run
and in both 801f83f clone runs: 25 of 30 caught (83.3% against a bar of
85%), 4 proved equivalent by the sign-off, and the same five survivors
(19, 24, 25, 27, 33; doc/verification.rst, section 5), with 19 of 20 of
the control draw (95% against 70%; 98 survives, 1 proved equivalent). No mutant fell in the new counters or the read path.
The bench reaches bits 0 to 4 of both counters; no case reaches the five
survivors, which stay listed in tb/pending.

5. Report excerpt
=================

The check lines of the release run at 801f83f (``signoff run
signoff/edrx.toml --release -j 10``, 38 min 6 s), and its last line::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  bench        16 of 16 items passed, 53 s
   PASS  antenna      1 of 1 items passed, 184 s
   PASS  crossings    8 of 8 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  coverage     3 of 3 items passed, 385 s
   PASS  frozen       4 of 4 items passed, 402 s
   PASS  placement    4 of 4 items passed, 614 s
   PASS  grid         7 of 7 items passed, 720 s
   PASS  macros       7 of 7 items passed, 962 s
   PASS  gatesim      24 of 24 items passed, 1066 s
   PASS  power        4 of 4 items passed, 1072 s
   FAIL  mutants      1 of 2 items passed, 1152 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
   PASS  parasitics   3 of 3 items passed, 1222 s
   PASS  electrical   19 of 19 items passed, 1222 s
   PASS  corners      12 of 12 items passed, 1228 s
   PASS  slack        45 of 45 items passed, 1229 s
   PASS  lvs          10 of 10 items passed, 1231 s
   PASS  rtl          7 of 7 items passed, 1233 s
           note: not a full proof: 8 of 108642 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1244 s
   PASS  routing      6 of 6 items passed, 1348 s
   PASS  exceptions   3 of 3 items passed, 1433 s
   PASS  constrained  19 of 19 items passed, 1434 s
   PASS  clocks       16 of 16 items passed, 1434 s
   PASS  sdc          21 of 21 items passed, 1434 s
   PASS  drc          3 of 3 items passed, 2209 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 61 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL edrx (not signed off): 32 passed; failed: mutants; not applicable: levels

make signoff in the same clone ended with ``SIGNOFF OPEN edrx (not signed
off): 32 passed; open: mutants; not applicable: levels``, with the same
checks passed and the mutant check OPEN in place of FAIL.
