..
   ============================================================================
   release_1_3.rst : layout and sign-off runs behind release 1.3
   ============================================================================

===========
Release 1.3
===========

1. Padding
==========

Release 1.3 lays the block out again from the flow with the padding rule
counted in full (specification, section 13). flow/rules.tcl now counts
every pin but the supplies, so 91 masters are padded in place of 76. The
floorplan check counted the cells with six or more such pins that lack a
free site on a side, as listed below.

======================================  ==================  =====================
Layout                                  Cells counted       Without a free site
======================================  ==================  =====================
Release 1.2 (frozen release 1.1 cells)  5,012               2,176
Release 1.3, placed                     5,578               0
======================================  ==================  =====================

The count grew with the spare flip-flops (450 sdfrtp_1) and the repair's
larger cells. The clk scan chains came out 2,366 or 2,367 long (47 apart at
release 1.2), with the 450 tied spare flip-flops on no chain, and the spare
report gave 225 complete clusters with every site within 107.28 um of one,
on the placed and on the routed layout alike (107.67 um at release 1.2).

2. Layout
=========

Two layouts were made from the flow at 8 threads. Each was judged at
global routing before detailed routing, and routed clean.

====================================  ==================  ==================
Figure                                Setup margin 0.05   Setup margin 0.25
====================================  ==================  ==================
Placed, ideal clocks, setup / hold    +0.245 / +0.067 ns  +0.150 / +0.048 ns
After the tree, slow, setup           +0.052 ns           +0.417 ns
Global route, slow, setup / hold      --                  +0.356 / +0.101 ns
Global route overflow                 1 edge, 1 track     1 edge, 1 track
Detailed route violations             0                   0
Routed, flow's estimate, setup        +0.048 ns           +0.316 ns
Sign-off setup at ss / hold           +0.093 / +0.097 ns  +0.310 / +0.100 ns
Clock report ss, registers / macros   0.164 / 0.182 ns    0.148 / 0.120 ns
====================================  ==================  ==================

The first layout met every target, but with 0.093 ns of setup at
sign-off against release 1.2's 0.278 ns. Its worst path ran from a tap
register of lane 0 through eight full-adder carries into the lane's ring,
launched from a late ungated branch (3.94 ns) and captured on the lane's
gated branch 0.48 ns earlier. The repair after the tree stops at its
setup margin, which was 0.05 ns, and the new placement left 33 endpoints
below it where release 1.1's had left the worst at +0.234 ns. With a
margin of 0.25 ns for every repair (flow/config_route.mk) the second
layout came out at +0.310 ns, and its routed clock balance ended with the
registers 0.148 ns and the macro clock pins 0.120 ns from the mean. Its
cells draw 0.38 mW more than release 1.2's (section 4), within the goal of
37.0 mW. The first layout, built again from the release commit with the
margin at 0.05 ns (sign-off setup +0.093 and hold +0.097 ns, as first), drew
34.91 mW in the cells in the sign-off's power check (``signoff run
--only power,slack``, 19 min), so the rise is the larger margin's cost
and the padded placement alone costs none:

=========================  ==============  ==============  ==============
Cell power (mW)            Release 1.2     Margin 0.05     Margin 0.25
=========================  ==============  ==============  ==============
Clock tree and gates       13.34           13.37           13.50
Flip-flops                 18.09           18.06           18.09
Other logic                3.50            3.48            3.71
Cells                      34.93           34.91           35.31
Block (power_mw)           100.34          100.32          100.72
=========================  ==============  ==============  ==============

Neither layout is at release 1.2's figures in both setup and power; a
margin between the two was not tried for want of time for its sign-off
runs. A power recovery after the repairs at global route (repair_timing
-recover_power 100, tried with a setup margin of 0.35 and 0.25 ns and with
none, on the second layout's global routes) resized no cell and left the
flow's power figure as it was, so it is not in the flow. The second
layout is release 1.3.

3. Runs
=======

The runs below were made at 8 threads for the layout and 10 jobs for the
sign-off, on the work tree, whose sources, flow, constraints and sign-off
configuration equal those of the release commit, and on a fresh clone of
the release commit e4e6d9c with an empty build folder.

==============  ===================================================  ==================
Where           Run                                                  Verdict
==============  ===================================================  ==================
work tree       signoff run signoff/edrx.toml --only routing,slack   PASS, both layouts
                on each layout
work tree       signoff run signoff/edrx.toml --record, 46 min       OPEN (mutants), 30
                                                                     passed; 19 figures
                                                                     written to
                                                                     runs/signoff.csv
work tree       own checks on that layout (make -k)                  every own check
                                                                     passes
e4e6d9c clone   make signoff THREADS=8 SIGNOFF_JOBS=10 from an       OPEN (mutants), 31
                empty build folder (flow, views, whole sign-off,     passed (lock,
                own checks), 58 min 25 s; the flow took 3 min        rebuilt, record 21
                from the netlist to GDS, final DEF MD5               of 21); every own
                80d8d65c... as in the work tree                      check passes
e4e6d9c clone   make check-floorplan-bad, layout-rules-bad,          each fails its bad
                spare-report-bad, pin-check-bad, sram-slew-bad,      input, as it must
                scan-sim-bad, reset-sim-bad, equiv-spares-bad
e4e6d9c clone   make equiv-bad, first NAND2 of the placed            no answer after
                netlist made a NOR2                                  722 s (exit 2):
                                                                     the bad target
                                                                     failed
e4e6d9c clone   signoff run signoff/edrx.toml --release -j 10,       FAIL, 31 passed;
                44 min 44 s                                          failed: mutants 25
                                                                     of 30 (control 19
                                                                     of 20); record 21
                                                                     of 21
work tree       make equiv-bad on the clone's edrx.v with the        not equivalent in
                case of commit 420f84f (a NAND2 that reaches a       82 s, as it must
                macro pin)
==============  ===================================================  ==================

The own checks on the work-tree layout, with their results:

=================================  ==================================================
Check                              Result
=================================  ==================================================
check-floorplan                    PASS, cell_padding 0 of 5,578 short; 16 chains,
                                   clk chains of 2,366 or 2,367
layout-rules                       PASS, no shape on 236 reserved met3 tracks, 678
                                   clock trunk nets on met3 and met4
clock report, ss                   PASS, registers 0.148 ns, macros 0.120 ns off the
                                   register mean (limit 0.192 ns)
clock report, ff                   PASS, registers 0.071 ns, macros 0.099 ns
spare-report-placed, spare-report  PASS, 225 clusters complete, every site within
                                   107.28 um of one
spare-report-bad                   fails both bad layouts, as it must
pin-check                          PASS, 198 pins, their order and the outline equal
                                   to release 1.2's table (abstract and DEF)
pin-check-bad                      fails on rx_data[3] moved 0.68 um, as it must
sram-slew                          PASS at ss (0.070 ns bound) and ff (0.040 ns)
equiv, edrx.v and edrx_pwr.v       PASS (57 s each), spare cells left out of the
                                   proof copy after the tie check
scan-sim, edrx.v and edrx_pwr.v    PASS, 16 chains of 35,994 flip-flops at their
                                   traced lengths, 450 tied spares on none
reset-sim, synthesis and layout    PASS, no control output unknown after reset
gate-check, gate-check-netlist     12 of 12 pass each
gate-check-bad                     fails 12 of 12 on the group B gate, as it must
gate-check-config-bad              the config run fails on its own checks with the
                                   configuration gate open, as it must
=================================  ==================================================

4. Before and after
===================

Release 1.2 figures are those of its release run at 801f83f, release 1.3
figures those of the work-tree sign-off above, which the record check of
both clone runs found equal (21 of 21).

================================  ================  ================
Figure                            Release 1.2       Release 1.3
================================  ================  ================
Cells placed (sign-off)           109,725           111,216
Flip-flops (registers)            35,994            35,994
Spare cells                       3,150 (225)       3,150 (225)
Padded masters                    76                91
Cells short of padding            2,176 of 5,012    0 of 5,578
Utilization (sign-off)            59.2%             59.3%
Setup slack, ss                   +0.278 ns         +0.310 ns
Hold slack, ff                    +0.090 ns         +0.100 ns
Block power (power_mw)            100.34 mW         100.72 mW
Cells (cell_power_mw)             34.93 mW          35.31 mW
Clock tree and gates              13.34 mW          13.50 mW
Flip-flops                        18.09 mW          18.09 mW
Other logic                       3.50 mW           3.71 mW
Macros (limits and view)          65.41 mW          65.41 mW
IR drop                           0.48% (7.6 mV)    0.46% (7.3 mV)
Clock latency, ss (sign-off)      3.563 ns          3.564 ns
Clock skew, ss (sign-off)         0.324 ns          0.368 ns
Clock report ss, registers/macro  0.161/0.182 ns    0.148/0.120 ns
Clock report ff, registers/macro  0.103/0.138 ns    0.071/0.099 ns
Clock trunk nets                  981               678
Scan chains, clk / pclk           2,362-2,409/498   2,366-2,367/498
Spare reach                       107.67 um         107.28 um
Wire length                       5.29 m            5.47 m
Mutants (draw / control)          25/30, 19/20      25/30, 19/20
Coverage, lines / branches        99.5% / 99.2%     99.5% / 99.2%
Bench runs, simulated time        12, 4.1 s         12, 10.2 s
================================  ================  ================

Every figure is at least as good as release 1.2's but four: the cell
power, 0.38 mW higher, the cost of the repairs' larger setup margin
(section 2); the wire length; the sign-off's clock
skew at ss, 0.044 ns wider, while the project's clock report, which
bounds each register and macro clock pin against the mean, came out
narrower; and the clock latency, 0.001 ns longer.

5. Worst paths
==============

Ten worst setup paths at ss_100C_1v60 and ten worst hold paths at
ff_n40C_1v95 of the work-tree sign-off, read on its layout and parasitics
by scripts/worst_paths.tcl with the functional constraints.

::

   slack    group        start unit                     end unit                       largest stage
   0.310    clk          u_frame.u_first_path           u_frame.u_sfd                  1.135 _061472_/SUM sky130_fd_sc_hd__fa_1
            u_frame.u_first_path.weight[60]$_DFFE_PP_ -> u_frame.u_sfd.ref_total[7]$_DFF_P_
   0.393    clk          u_search.g_hyp[n].u_combine    u_search.g_hyp[n].u_lane       0.785 _086988_/COUT sky130_fd_sc_hd__fa_2
            u_search.g_hyp[0].u_combine.profile[11]$_DFF_P_ -> u_search.g_hyp[0].u_lane.ring[2196]$_DFF_P_
   0.397    clk          u_search.g_hyp[n].u_lane       u_search.g_hyp[n].u_lane       0.785 _070105_/COUT sky130_fd_sc_hd__fa_2
            u_search.g_hyp[1].u_lane.feedback_on$_DFF_PP0_ -> u_search.g_hyp[1].u_lane.ring[1748]$_DFF_P_
   0.397    clk          u_frame.u_first_path           u_frame.u_sfd                  1.135 _061472_/SUM sky130_fd_sc_hd__fa_1
            u_frame.u_first_path.weight[60]$_DFFE_PP_ -> u_frame.u_sfd.ref_total[6]$_DFF_P_
   0.401    clk          u_sample_in                    u_frame.u_sfd                  1.130 _061968_/SUM sky130_fd_sc_hd__fa_1
            u_sample_in.bus_energy[7]$_DFF_P_ -> u_frame.u_sfd.s3_product[16]$_DFF_P_
   0.409    clk          u_search.g_hyp[n].u_combine    u_search.g_hyp[n].u_lane       0.782 _098185_/COUT sky130_fd_sc_hd__fa_2
            u_search.g_hyp[3].u_combine.profile[30]$_DFF_P_ -> u_search.g_hyp[3].u_lane.ring[6620]$_DFF_P_
   0.417    clk          u_frame.u_sfd                  u_frame.u_sfd                  0.757 u_frame.u_sfd.s3_partb[0]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_2
            u_frame.u_sfd.s3_partb[0]$_DFF_P_ -> u_frame.u_sfd.s4_noise_b[11]$_DFF_P_
   0.422    clk          u_search.g_hyp[n].u_combine    u_search.g_hyp[n].u_lane       1.058 _096334_/SUM sky130_fd_sc_hd__fa_1
            u_search.g_hyp[1].u_combine.profile[10]$_DFF_P_ -> u_search.g_hyp[1].u_lane.ring[3257]$_DFF_P_
   0.431    clk          u_frame.u_demod                u_frame.u_demod                1.049 _075107_/COUT sky130_fd_sc_hd__fa_1
            u_frame.u_demod.sum_step$_DFF_PP0_ -> u_frame.u_demod.product_diff[5][10]$_DFF_P_
   0.431    clk          u_sample_in                    u_frame.u_sfd                  1.129 _062058_/SUM sky130_fd_sc_hd__fa_1
            u_sample_in.bus_energy[17]$_DFF_P_ -> u_frame.u_sfd.s3_product[34]$_DFF_P_

::

   slack    group        start unit                     end unit                       largest stage
   0.100    clk          u_search                       u_search.g_group[n].u_seg_read 0.196 u_search.window_high[34]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_1
            u_search.window_high[34]$_DFF_P_ -> u_search.g_group[1].u_seg_read.segment_chunk[52]$_DFF_P_
   0.101    clk          u_search.g_hyp[n].u_lane       u_search.g_hyp[n].u_lane       0.190 u_search.g_hyp[0].u_lane.ring[5397]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_1
            u_search.g_hyp[0].u_lane.ring[5397]$_DFF_P_ -> u_search.g_hyp[0].u_lane.ring[5411]$_DFF_P_
   0.104    clk          u_search.g_hyp[n].u_lane       u_search.g_hyp[n].u_lane       0.194 u_search.g_hyp[0].u_lane.ring[175]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_1
            u_search.g_hyp[0].u_lane.ring[175]$_DFF_P_ -> u_search.g_hyp[0].u_lane.ring[189]$_DFF_P_
   0.109    clk          u_search.g_hyp[n].u_lane       u_search.g_hyp[n].u_lane       0.202 u_search.g_hyp[3].u_lane.ring[197]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_1
            u_search.g_hyp[3].u_lane.ring[197]$_DFF_P_ -> u_search.g_hyp[3].u_lane.ring[212]$_DFF_P_
   0.109    clk          u_search                       u_search.g_group[n].u_seg_read 0.202 u_search.window_high[2]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_1
            u_search.window_high[2]$_DFF_P_ -> u_search.g_group[1].u_seg_read.segment_chunk[46]$_DFF_P_
   0.110    clk          u_search                       u_search.g_group[n].u_seg_read 0.203 u_search.window_high[32]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_1
            u_search.window_high[32]$_DFF_P_ -> u_search.g_group[1].u_seg_read.segment_chunk[44]$_DFF_P_
   0.110    clk          u_frame.u_rs_dec               u_search.g_hyp[n].u_lane       0.195 u_frame.u_rs_dec.byte_last_q$_DFF_PP0_/Q sky130_fd_sc_hd__sdfrtp_1
            u_frame.u_rs_dec.byte_last_q$_DFF_PP0_ -> u_search.g_hyp[1].u_lane.ring[2000]$_DFF_P_
   0.111    clk          u_search.g_hyp[n].u_lane       u_search.g_hyp[n].u_lane       0.194 u_search.g_hyp[3].u_lane.ring[3279]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_1
            u_search.g_hyp[3].u_lane.ring[3279]$_DFF_P_ -> u_search.g_hyp[3].u_lane.ring[3293]$_DFF_P_
   0.111    clk          u_search.g_hyp[n].u_lane       u_search.g_hyp[n].u_lane       0.197 u_search.g_hyp[2].u_lane.ring[5406]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_1
            u_search.g_hyp[2].u_lane.ring[5406]$_DFF_P_ -> u_search.g_hyp[2].u_lane.ring[5420]$_DFF_P_
   0.112    clk          u_search                       u_search.g_group[n].u_seg_read 0.199 u_search.window_high[219]$_DFF_P_/Q sky130_fd_sc_hd__sdfxtp_1
            u_search.window_high[219]$_DFF_P_ -> u_search.g_group[1].u_seg_read.segment_chunk[125]$_DFF_P_

6. Mutants
==========

The draw on the release 1.3 sources fell as at releases 1.1 and 1.2, in
the work-tree run and before and after the every-cycle output check: 25
of 30 caught (83.3% against a bar of 85%), 4 proved equivalent by the
sign-off (6, 17, 18, 32), and the same five survivors 19, 24, 25, 27 and
33, with 19 of 20 of the control draw (95% against 70%; 98 survives, 97
proved equivalent). None of them reaches a port in any cycle. The
project's proofs pass on 24, 25 and 27 and get no answer on 19 and 98;
19 fails every run under the clock-gate monitor, and 33 rests on the
block_while_busy assertion (Verification plan, section 5.4; run record
Surviving mutants, bench case and proofs, section 7). The row in
tb/pending keeps 25 of 30 and its cause.

====  ==========================  ==============================================
No.   Place                       Change
====  ==========================  ==============================================
19    rtl/edrx_clk_gate.sv:12     test_mode stuck at 1 at SCE of the group B gate
24    rtl/edrx_rs_dec.sv:448      bit 0 of MAX_ERRORS inverted in block_ok
25    rtl/edrx_first_path.sv:188  start inverted where it clears issue_count
27    rtl/edrx_rs_dec.sv:341      core_state[3] stuck at 1 in the CORE_CHIEN test
33    rtl/edrx_rs_dec.sv:375      bit 2 of CORE_INVERSE inverted for root_count
98    rtl/edrx_sfd.sv:232         d2_switch without reset (control draw)
====  ==========================  ==============================================

7. Report excerpt
=================

Report lines of the run with the release bars from the fresh clone of
e4e6d9c (``signoff run signoff/edrx.toml --release -j 10``), in the
order printed; the mutant line's list of survivors is cut short here.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  bench        16 of 16 items passed, 72 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  crossings    8 of 8 items passed, 221 s
   PASS  antenna      1 of 1 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  grid         7 of 7 items passed, 251 s
   PASS  macros       7 of 7 items passed, 423 s
   PASS  placement    4 of 4 items passed, 434 s
   PASS  power        4 of 4 items passed, 1081 s
   PASS  gatesim      24 of 24 items passed, 1319 s
   PASS  rtl          7 of 7 items passed, 1328 s
   PASS  electrical   19 of 19 items passed, 1349 s
   PASS  parasitics   3 of 3 items passed, 1352 s
   PASS  corners      12 of 12 items passed, 1357 s
   PASS  slack        45 of 45 items passed, 1358 s
   PASS  ir           2 of 2 items passed, 1363 s
   PASS  lvs          10 of 10 items passed, 1414 s
   FAIL  mutants      1 of 2 items passed, 1475 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent) [...]
   PASS  routing      6 of 6 items passed, 1547 s
   PASS  exceptions   3 of 3 items passed, 1589 s
   PASS  clocks       16 of 16 items passed, 1590 s
   PASS  constrained  19 of 19 items passed, 1590 s
   PASS  sdc          21 of 21 items passed, 1590 s
   PASS  drc          3 of 3 items passed, 2595 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 73 s
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_search_cycles=179 bench_sfd_latency_min=6 bench_sfd_latency_max=6
     bench_sample_msps=499.22 synth_cells=84628 die_area_um2=6.0212e+06
     core_area_um2=5.9149e+06 cell_area_um2=1.5385e+06 wire_length_um=5.4687e+06
     power_mw=100.72 period_ns=9.615 setup_slack_ns=0.31032 hold_slack_ns=0.10039
     timed_endpoints=1.5045e+05 exceptions=16 excepted_endpoints=1308
     max_delays_ns=9.615 sfd_latency_spread=0 cell_power_mw=35.305
   SIGNOFF FAIL edrx (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels

The make signoff run of the same clone printed the same lines with OPEN
in place of FAIL for the mutant check, and ended with SIGNOFF OPEN edrx
(not signed off): 31 passed; open: mutants; not applicable: frozen,
levels.
