..
   ============================================================================
   cell_power_repair.rst : register gates for the cell power goal
   ============================================================================

==========================================
Cell power repair
==========================================

1. The miss
===========

The whole sign-off of the first-path timestamp layout (commit eb0ac29,
run record SFD timestamp repair, section 6) failed the cell power goal:
38.549 mW against 37.0 mW on the workload run at ss_100C_1v60. The cell
power is the power check's clock, sequential and combinational parts
(specification, section 11.1).

To find where the 1.85 mW came from, the layouts of commit 0c2b92d (the
last whole PASS) and of commit cd61fcf (the timestamp layout, final DEF
sha1 afdf096e87e39a0f, the same as in the record above) were built again
from their commits with the flow at 8 and 7 threads, and the sign-off's
power check ran on each (``signoff run signoff/edrx.toml --only power``,
its own --out). Both gave the figures of their whole sign-offs, 102.11 and
103.96 mW. scripts/power_breakdown.py split them as below, in mW.

=================================  ==========  ==========  ======
Part                               0c2b92d     cd61fcf     Change
=================================  ==========  ==========  ======
Clock                              13.972      15.048      +1.076
Sequential                         18.975      19.637      +0.662
Combinational                      3.749       3.864       +0.115
Cells                              36.696      38.549      +1.853
SFD detector (all its parts)       5.587       6.634       +1.047
Clock trunk                        4.292       4.862       +0.570
Clock buffers made for clk         2,912       3,238       +326
Flip-flops (clocked)               36,811      37,200      +389
=================================  ==========  ==========  ======

The SFD detector's new flip-flops are the path and zero sums of stages
D1, 3, 4 and the symbol sums (268), which were clocked with every bus
word (57% of the cycles) although only the stamp of a match reads them,
the stamp registers (96, at a duty of 0.28%), and the close registers
(``closing_bound``, ``closing_start``, ``closing_fresh``), which loaded
through hold multiplexers on the free clock with ``w3_start``,
``w3_hold_end`` and ``start_end``. The tree builder made 326 more clock
buffers for clk on the new placement, most of them in the tree above the
ungated registers (339 tree cells against 144), which took 0.84 mW more.

2. Gates
========

The power breakdown lists the registers on the free clock that load on
one enable, with the saving that a gate would give. The groups below were
taken, each at least 16 flip-flops on an enable of registered state
(specification, section 11.3). The estimates are the breakdown's for the
layout of cd61fcf; the path sums' is their flip-flops and leaf share at
57% less the 17.5% duty of ``arm`` with a word.

===============================  ==========  ====================================  ========
Gate                             Flip-flops  Enable                                Estimate
===============================  ==========  ====================================  ========
u_frame.u_sfd.u_close_gate       121         ``bus_valid`` and ``w3_close``        0.63 mW
u_frame.u_sfd.u_path_word_gate   138         ``bus_valid`` and ``arm``             0.5 mW
u_frame.u_sfd.u_path_sum_gate    66          ``s3_valid`` and ``arm``              (with
u_frame.u_sfd.u_path_acc_gate    64          ``s4_valid`` and ``arm``              the above)
u_search.u_detect.u_det_gate     78          ``scale_valid``                       0.41 mW
u_frame.u_stat_gate              62          ``det_valid``                         0.29 mW
u_frame.u_chan_prof.u_pend_gate  40          ``det_valid`` and ``det_hit``         0.21 mW
u_frame.u_chan_prof.u_swap_gate  40          ``swap``                              0.21 mW
===============================  ==========  ====================================  ========

Other candidates of the breakdown were left: the scale work registers
(0.20 mW) load at a profile switch, which some bench runs never reach,
so the clock-gate monitor would fail them; the walk and grid registers
(0.15 and 0.14 mW) load on several conditions; the lanes' ``tap_on``
(1.0 mW) has no enable and stays on the free clock to keep the lane
controls off the adders' paths.

The twelve bench runs pass on the RTL with the clock-gate monitor and its
49 gates, each seen open and closed in every run. In the workload run the
close gate opened in 185 cycles, the path gates in 11,407 and the four
detection gates in 8 of 65,134.

3. Layout
=========

The flow ran from commit 3a948a1 at 8 threads, RTL to GDS in about 8
minutes. The tree builder made 3,028 clock buffers for clk and 43 for
pclk. The routed balance ended after two passes with the registers at ss
between 3.406 and 3.732 ns, mean 3.572 ns, the latest +0.160 ns from it
and the latest macro pin +0.131 ns (bound 0.192 ns). Its own timer read
setup +0.275 ns at ss and hold +0.090 ns at ff. The final DEF's sha1 is
c8d7ccd02910748d.

4. Power
========

The power check on this layout gave 101.52 mW. Its parts against those
of cd61fcf are listed below, in mW.

=================================  ==========  ==========  ======
Part                               cd61fcf     3a948a1     Change
=================================  ==========  ==========  ======
Clock                              15.048      14.152      -0.896
Sequential                         19.637      17.982      -1.655
Combinational                      3.864       3.980       +0.116
Cells                              38.549      36.115      -2.434
SFD detector (all its parts)       6.634       5.533       -1.101
Clock trunk                        4.862       4.913       +0.051
Free-clock clk flip-flops          1,988       1,647       -341
Free-clock clk tree cells          339         54          -285
=================================  ==========  ==========  ======

Sequential power fell by 1.66 mW and clock power by 0.90 mW, 2.43 mW in
all against about 2.25 mW estimated. The tree above the free registers
has 54 cells, against 339 at cd61fcf and 144 at 0c2b92d. The cells stand
0.89 mW below the goal, a margin smaller than the change of the clock
power between the last three layouts (design review, row 56).

5. Sign-off
===========

The views were made from this layout (``make views-update``, commit
0cab657), and the whole sign-off ran on it in the work tree at 8 jobs
(``signoff run signoff/edrx.toml --record -j 8``), in 67 minutes. It
ended::

    PASS  gatesim      24 of 24 items passed, 3680 s
    PASS  mutants      2 of 2 items passed, 3850 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 131 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edrx: 31 passed; not applicable: frozen, levels, record

Its figures against those of the timestamp layout are listed below.

=========================  ==================  ==================
Figure                     eb0ac29             0cab657
=========================  ==================  ==================
Setup slack at ss          +0.390 ns           +0.415 ns
Hold slack (ff)            +0.083 ns           +0.092 ns
Cell power                 38.55 mW            36.11 mW
Clock power                15.05 mW            14.15 mW
Block power                103.96 mW           101.52 mW
Clock latency (sign-off)   3.647 ns            3.690 ns
Clock skew at ss           0.354 ns            0.369 ns
Port skew                  0.119 ns            0.178 ns
IR drop                    0.48%               0.46%
Coverage, lines/branches   99.50/99.18%        99.50/99.17%
Mutants                    27/30, 18/20        27/30, 18/20
Synthesized cells          97,730              98,254
=========================  ==================  ==================

The mutant survivors are the same five (20, 25, 27, and 92 and 98 in the
control set). The rtl check noted that 20 of its 112,260 compare points
(``u_frame.u_sfd.ref_total`` among them) rest on 20,000 random cycles.
The bench's runs took 54 s in all, against 46 s in the run before.

6. Own checks
=============

The own checks of make signoff ran on the same layout and the hand-off
netlist edrx.v (``make -k`` with the targets of OWN_CHECKS) and all
passed. Their main lines read::

    layout_rules: PASS, no shape on 238 reserved met3 tracks, 887 clock trunk nets on met3 and met4
    clk    registers    36700     3.406     3.572     3.732     0.326     0.167     0.192
    clk    macros          20     3.400     3.579     3.703     0.303     0.173     0.192
    clock_report: PASS at ss for 6_final.def
    clock_report: PASS at ff for 6_final.def
    spare_report: PASS: 225 clusters complete, every site within 107.28 um of one, 0 spares used
    pin_check: PASS pins_release_1_2.csv (LEF and DEF): 198 pins, their order and the outline equal
    sram-slew: PASS, every switching SRAM input pin at or below 0.070 ns at ss_100C_1v60
    sram-slew: PASS, every switching SRAM input pin at or below 0.040 ns at ff_n40C_1v95
    equivalence: PASS, edrx.v equals the RTL (71 s)
    scan_shift_sim: PASS, edrx.v: 16 chains of 37200 flip-flops shift at their traced lengths
    reset_sim: PASS, edrx.v: no control output unknown after reset, qualified data known

The worst SRAM input is u_seg_a1 din0[31] at 0.0671 ns at ss and
0.0297 ns at ff. The floorplan check reads 58.8% of the core in cells and
macros on the placed layout, and 0 of 5,396 cells with six or more signal
pins short of a free site. gate-check and gate-check-netlist passed 12 of
12 runs each with 49 gates (the netlist with no gate copies), and the
supply checks passed.

CI's script (.ci/run) ran from a fresh clone of commit 5ad2af6 with an
empty HOME and build folder and passed every step in 46 minutes (its
sign-off mutant check 465 s, the bench's runs 56 s). Its final DEF had
the same sha1, c8d7ccd02910748d.
