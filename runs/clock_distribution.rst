..
   ============================================================================
   clock_distribution.rst : clk tree designed from the sink map
   ============================================================================

=======================================
Clock distribution
=======================================

1. Cause
========

At release 1.3.1 the clk tree is 3.476 ns deep at ss on the registers'
mean, with about 0.66 ns of balancing buffers on the latest path (run
record Clock insertion delay). The plan's clock distribution section asks
for a tree designed from the sink map, a trunk, a balanced top tree to
taps, one gate level with the clock gates copied per region, matched cells
for the ungated registers and one leaf level, with a mean of 2.70 ns or
less at ss. This record gives the data the structure was chosen from, the
structures that were built and routed, and where the latency goes. All
figures come from the flow's own extraction after detailed routing
(rcx_patterns rules, the measure of the project's clock report) unless a
sign-off run is named. Runs were made on the working tree from commit
527b8a8 onwards.

2. Sink map
===========

``make sink-map`` reads the placed DEF before the tree (picture
runs/edrx_sink_map.png). The placement of the folded release 1.3.1
sources gives these domains:

========================  ======  ======================  ========================
Domain                    Sinks   Centroid (um)           Box (um)
========================  ======  ======================  ========================
4 lane gates              7,203   750-2,682, 315-1,504    each about 1,600 x 950
4 combiner gates            123   1,343-1,744, 771-1,001  up to 890 x 470
2 group gates               577   1,211-1,223, 559-1,334  about 2,200 x 800
Data gate                 1,981   753, 1,525              1,200 x 840
Window gate                 544   1,445, 917              317 x 389
Held, configuration, SFD  395     near 1,250, 1,250       up to 690 x 170
Ungated                   2,118   1,058, 1,117            2,870 x 1,330
SRAM clock pins              20   on the macro edges      rows at y 253 and 1,292
========================  ======  ======================  ========================

Sinks cover the whole core outside the ten macros: the band between the
macro rows holds most of them, the strips above and below the rows and
the channels between the macros the rest. The four lanes, 81% of the
sinks, each spread over about a third of the die, and the smaller gated
domains and the ungated registers are scattered over most of it. No
region is served by one domain alone.

3. Stage sweep
==============

``make stage-sweep`` places chains of stages on a small layout with the
block's power grid, routes them on met3 and met4 only, extracts them and
times the middle stage. Delay per millimetre at ss, routed (platform
rules), with the flow's placement estimate beside it:

=================  =========  ================  ==============  ==============
Stage              Length     Routed ns/mm      Routed slew     Estimate ns/mm
=================  =========  ================  ==============  ==============
clkinv_16 pair     500 um     0.461             0.101 ns        0.598
clkinv_16 pair     800 um     0.339             0.133 ns        0.496
clkinv_16 pair     1,000 um   0.299             0.155 ns        0.465
clkinv_16 pair     1,500 um   0.248             0.212 ns        0.441
clkinv_8 pair      800 um     0.399             0.185 ns        0.594
clkbuf_16          800 um     0.432
clkinv_16 pair,    2 x 500    0.644 per mm of   0.188 ns
branching                     path (0.322 ns)
=================  =========  ================  ==============  ==============

The slow library's 0.33 ns/mm for a pair over 500 um holds only from
about 800 um. A stage that splits costs about 0.09 ns more than a plain
one of the same path length. The sweep's wire sees no neighbours (0.10 to
0.11 fF/um); in the block the trunk nets came out at about 0.18 fF/um
routed, close to the estimate, and twice the spacing on the 56 top-tree
nets moved the mean by 0.04 ns (structures 3 and 3a of section 5). A
single clkinv_16 per stage, with the count of inversions kept even over
the whole path, is expected to be faster than the pair, whose first
inverter only drives the second, so the tree uses single inverters. The
sweep has no single-inverter case, so this rests on the library tables.

4. Leaf nets
============

``make leaf-wire`` compares the 2,458 routed leaf nets of release 1.3.1
with the flow's estimate. Their wire capacitance is 1.05 times the
estimate (1.05 in the band, 1.05 outside), their length 1.29 times, and
band sinks arrive 19 ps earlier than the others routed against 16 ps
later estimated. The estimate of release 1.0.1 that finding 32 quotes
(0.113 ns estimated, 0.297 ns routed) does not recur, so the tree keeps
the flow's estimate for leaf nets; the band factor is 1.0.

5. Structures
=============

Each structure below was built by flow/clock_tree.tcl on one placement
(release 1.3 sources) and routed; the mean is the routed register mean at
ss before the trim.

====  ==================================================  =========  =============
No.   Structure                                           Mean (ss)  Sinks from
                                                                     the mean
====  ==================================================  =========  =============
1     H-tree to 128 taps (16 x 8 regions), a clkinv_16    3.796 ns   -0.51/+0.29
      tap a region, gate copies of up to 3 leaves
2     H-tree to 64 taps, stages at levels 0, 1, 2, 4      3.670 ns   -0.56/+0.38
3     H-tree to 32 taps, whose inverters drive the gate   3.605 ns   -0.56/+0.35
      level directly
3a    as 3, top-tree nets at twice the spacing            3.645 ns   -0.59/+0.33
3b    as 3, centre driving four branches at once          4.019 ns   -0.25/+0.21
3c    as 3, taps split at 28 loads, cells sized to the    3.737 ns   -0.24/+0.18
      mean at the tree step, SRAM gates behind two
      small inverters; after the trim                     3.774 ns   -0.17/+0.14
====  ==================================================  =========  =============

Release 1.3.1 gives 3.476 ns with the tree builder's own tree. None of the
designed structures comes below it, and 2.70 ns is missed by about 1 ns.

6. Where the latency goes
=========================

One of the median paths of structure 3 at ss, routed:

=====================  ======================  ==============  ==========
Stage                  Cell                    Load            Delay
=====================  ======================  ==============  ==========
clk port, root         clkinv_4                0.037 pF        0.267 ns
Trunk, 2 stages        clkinv_16               0.16, 0.19 pF   0.473 ns
Centre                 clkinv_16               0.355 pF        0.401 ns
Levels 1 to 3          clkinv_16               0.20-0.34 pF    1.110 ns
Tap                    clkinv_16 (14 loads)    0.223 pF        0.381 ns
Gate copy              sdlclkp_4 (3 leaves)    0.040 pF        0.521 ns
Leaf                   clkbuf_16 (47 sinks)    0.135 pF        0.439 ns
Sum                                                            3.59 ns
=====================  ======================  ==============  ==========

The budget of finding 28 with the swept and measured figures in place of
the estimates:

================================  ===================  ==================
Part                              Finding 28           Measured
================================  ===================  ==================
Trunk and top tree, about 4.2 mm  1.4 ns + root stage  2.25 ns (port to
                                                       tap input)
Tap level                         none                 0.38 ns
Gate                              0.31 ns              0.45-0.52 ns
One leaf level                    0.32-0.45 ns         0.35-0.44 ns
Sum                               2.3-2.5 ns           3.5-3.6 ns
================================  ===================  ==================

What limits it:

* Every stage costs 0.3 to 0.44 ns at ss. A clkinv_16 that drives the
  0.2 to 0.37 pF of a branching stage (two arms of 500 to 770 um at
  0.18 fF/um, and the next inverters' 0.041 pF inputs) needs 0.3 to
  0.44 ns; lighter stages need more of them. Five inverters stand between
  the trunk's end and the gate level (centre, three levels, tap).
* The gate level needs a tap stage. The copies that keep every gate within
  one leaf level number about 560 on this placement (the lanes 87 to 97
  each, the scattered domains and 114 matched cells the rest), about
  2.5 pF of clock pins before their wire, which no top-tree inverter can
  drive directly.
* A gate copy costs 0.45 to 0.52 ns even with two or three leaves, since
  sdlclkp_4's clock-to-output is 0.34 ns at ss before any load, against
  0.31 ns for a gate that drives one buffer.
* Balance costs latency. The light branches (matched cells with few
  sinks, small copies, the SRAM gates behind one buf_12) come early and
  can only be slowed down to the mean, so sizing towards the mean raised
  it by 0.04 to 0.09 ns.

7. Clone trial
==============

One routed layout of structure 3c with 561 gate copies and 114 matched
cells (folded sources, work tree at 527b8a8) was taken through:

==========================================  =================================
Check                                       Result
==========================================  =================================
Sign-off rtl (--only)                       pass, 7 of 7, 1,039 s; 9 of
                                            108,642 points on random cycles
Sign-off equiv (--only)                     pass, 6 of 6, 91 s
Sign-off slack (gating checks included)     fail, hold -0.005 ns at ff on one
                                            input port path (sample_energy
                                            [39]); setup +0.225 ns
Sign-off clocks                             fail, clock slew 515.66 ps at tt
                                            (limit 150 ps) on 19,446 of
                                            35,994 register clock pins
Own proof of 6_final.v against the RTL      no answer (301 s): 1,004 gate
                                            cells without a partner in the
                                            RTL, the matched cells among
                                            them; again no answer with the
                                            checker's settings for clock
                                            gates read as enables and for
                                            copied gates
Scan shift (make scan-sim)                  pass, 16 chains of 35,994
Reset (make reset-sim)                      pass on both netlists
Gate monitor on the netlist                 pass 12 of 12, every copy
(gate-check GATE_NETLIST)                   counted under its gate (lane 0:
                                            96 copies)
==========================================  =================================

The own proof is shown unable to follow the copies. The plan's fallback
for that case is to split the gates per region in the RTL, one gate
wrapper a region on a shared enable, so that every gate cell of the
layout has its partner in the RTL. That has not been done yet. The slew
failure came from leaves of 48 sinks over 300 um and from the light
leaves that the sizing gave delay cells; the leaves were then limited to
24 sinks over 120 um and every size to a sink slew of 0.20 ns at ss. The
hold miss came from the trim, which moved clock arrivals after the flow's
hold repair; the trim now repairs hold again.

8. Layout with unequal loads
============================

The tree as it stands (``make final CLOCK_TREE=designed``, commit
87abf52's settings: leaves of at most 24 sinks over 120 um, every size held
to a sink slew of 0.20 ns at ss, hold repaired again after the trim) on
the folded sources gives:

==================================  ================================
Figure                              Value
==================================  ================================
Routed register mean, ss            3.676 ns, 3.692 ns after the trim
Routed register mean, ff            1.398 ns, 1.404 ns after the trim
Clock report at ss                  mean 3.693 ns, -0.496/+0.233 ns
                                    from it, FAIL (bound 0.192 ns);
                                    SRAM pins within 0.095 ns
Cells resized by the trim           320
Hold buffers added after the trim   1,919
Flow setup and hold WNS after trim  +0.200 ns (ss), +0.135 ns (ff)
Flow run, floorplan to GDS          6 min 38 s on 8 threads
==================================  ================================

The early sinks are lane registers under light leaves that the slew limit
keeps from the delay cells, so the trim cannot slow them to the mean. The
trim's hold repair to 0.10 ns added far more buffers than the flow's own
repair. No whole sign-off was run on this layout.

9. Early and late sinks
=======================

The routed layout of section 8 was traced sink by sink at ss: for every
register clock pin, the arrival at the input of its tap, the tap's, gate
copy's and leaf's delay, and the fanout of each. The earliest and the
latest sink compare as follows.

==========================  ===============================  ===============================
Stage (ss, routed)          Earliest, -0.496 ns (lane 2      Latest, +0.233 ns (lane 3
                            ring register, region 6)         register, region 20)
==========================  ===============================  ===============================
Node above the tap          4 tap inputs, slew 0.298 ns      7 tap inputs, slew 0.555 ns
Arrival at the tap input    2.193 ns                         2.421 ns
Tap                         inv_12, 9 loads, 0.322 ns        clkinv_16, 29 loads, 0.536 ns
Gate copy                   sdlclkp_4, 1 leaf, 0.346 ns      sdlclkp_4, 3 leaves, 0.564 ns
Leaf                        clkbuf_4, 9 sinks, 0.333 ns      clkbuf_16, 24 sinks, 0.386 ns
==========================  ===============================  ===============================

Each level above the leaf adds about 0.2 ns between the two, and every
time the early sink's stage is the lightly loaded one. The eight nodes
above the taps drove 4 to 7 taps, since a region takes one tap for every
28 gate-level cells, and their arrivals at the taps spread by 0.23 ns. The
1,248 sinks under gate copies with one leaf lay 0.117 ns before the mean on
average, and those under two leaves 0.011 ns before it. The leaves
themselves differ little: the mean leaf delay is 0.34 to 0.40 ns in every
group of sink counts from 1 to 24. The tree step's estimate showed the same
pattern (-0.465 ns, with the same sinks earliest), so the cause was in the
structure and not in the routing.

10. Equal loads at every level
==============================

Load cells now give every driver of a level the same load, so that the
sizing only has to correct what remains. A load cell is a cell of the
level's own master with its input on the clock net and its output open.
It pads no path, and no buffer was added to any clock path.

* Every node above the taps drives the most taps of any node plus
  CLOCK_TAP_SPARE_LOADS (2), the missing ones as load cells of the tap
  master at the centres of its emptiest regions. After the taps are sized,
  the load cells of each node take the inverter masters that bring the
  node's net capacitance, wire included, to that of the most loaded node.
  Without this step the resized taps (inv_12, and clkinv_2 on the two
  regions that hold only an SRAM gate) left the nodes at 0.52 to 0.62 pF.
* Every gate copy and matched cell drives CLOCK_GATE_LEAVES (3) inputs,
  the missing ones as load cells of the leaf master beside its sinks. The
  sizing then tunes their masters with the copy's own sinks as its measure.
* The trim balances the node loads again on the extracted parasitics and
  repairs hold only where it falls below CLOCK_TRIM_HOLD (0.05 ns), since
  it works on the extracted parasitics already.

The tree step's spread on the same placement is listed below.

=====================================  ==========  ==================  ==================
Tree step, estimated                   Mean (ss)   Sinks at ss         Sinks at ff
=====================================  ==========  ==================  ==================
Section 8 (87abf52's settings)         3.904 ns    -0.465/+0.196 ns    -0.185/+0.075 ns
Equal tap and leaf counts (613298f)    3.969 ns    -0.206/+0.128 ns    not run
Node capacitance balanced (eb2fb75)    4.028 ns    -0.152/+0.122 ns    -0.063/+0.046 ns
=====================================  ==========  ==================  ==================

The layout at eb2fb75 has 597 load cells: 24 above the taps and 573
beside gate copies and matched cells.

11. Routed runs
===============

Each run below is ``make final CLOCK_TREE=designed`` on the folded sources
from the floorplan, on 4 threads. The layout at 613298f was stopped at
the tree step, because the next change was already shown better there.

==========  ======================  =================  =================  =================
Commit      Stage                   Mean at ss         Mean at ff         Sinks at ss
==========  ======================  =================  =================  =================
1fa7f8a     routed, before trim     3.676 ns           1.398 ns           -0.476/+0.248 ns
1fa7f8a     after trim              3.692 ns           1.404 ns           -0.496/+0.233 ns
eb2fb75     routed, before trim     3.800 ns           1.442 ns           -0.170/+0.161 ns
eb2fb75     after trim              3.845 ns           1.459 ns           -0.161/+0.118 ns
==========  ======================  =================  =================  =================

The project's clock report on the layout at eb2fb75 passes at both
corners, as these lines show.

::

    clk    registers    35496     3.686     3.847     3.975     0.290     0.161     0.192
    clk    macros          20     3.776     3.839     3.900     0.124     0.071     0.192
    clock_report: PASS at ss for 6_final.def
    clk    registers    35496     1.548     1.614     1.673     0.125     0.065     0.192
    clk    macros          20     1.546     1.588     1.626     0.081     0.068     0.192
    clock_report: PASS at ff for 6_final.def

The other checks on that layout are listed below.

=====================================  ==========================  ==========================
Check                                  1fa7f8a                     eb2fb75
=====================================  ==========================  ==========================
Clock report, ss                       FAIL, 0.496 ns off          PASS, 0.161 ns off
Clock report, ff                       not recorded                PASS, 0.065 ns off
Register clock-pin slew at ss          0.210 ns                    0.207 ns (147 pins on 7
                                                                   leaves above 0.200 ns)
Cells resized by the trim              320                         445
Hold buffers added by the trim         1,919                       0 (hold at ff 0.070 ns)
Hold buffers of the tree step repair   not recorded                169
Flow setup WNS at ss after the trim    +0.200 ns                   +0.207 ns
Layout rules                           not run                     PASS, 1,022 trunk nets
SRAM input slew (make sram-slew)       not run                     PASS, 0.0696 ns at ss,
                                                                   0.0307 ns at ff
=====================================  ==========================  ==========================

The register mean at ss rose by 0.15 ns with the load cells, because the
lightly loaded branches are now slowed to the heavy ones rather than the
reverse. The register slew limit of the sizing (CLOCK_SINK_SLEW, 0.20 ns
at ss) was met on the estimate, and 7 leaves came out up to 0.007 ns over
it after routing.

12. Paths below the taps
========================

``make clock-paths`` (scripts/clock_paths.tcl) follows the ``clk`` net
from the port through buffers, inverters and clock gates (CLK to GCLK) by
connectivity, and times every stage at ss on the routed layout with the
flow's extraction (6_final.spef), as the clock report does. A cell on the
clock net whose output is open is a load cell and is counted apart from
the paths. The report fails on a layout or parasitics it cannot read, on a
clock that reaches no register, and on any cell that is neither a buffer,
an inverter, a clock gate nor a sink, and ``make clock-paths-bad`` shows
it failing without parasitics and on a copy whose ``clk`` net has no
sinks. The three routed layouts traced are listed below.

==============  ===================  ===========  ======  ================  =====  ============
Layout          Source               Register     Cells   Earliest and      Load   Tree
                                     mean (ss)    on      latest from the   cells
                                                  paths   mean
==============  ===================  ===========  ======  ================  =====  ============
Release 1.3.1   ec42681, ECO layout  3.476 ns     3,118   -0.117/+0.148 ns  0      tree builder
Folded default  flow of 1fa7f8a      3.598 ns     1,779   -0.083/+0.107 ns  0      tree builder
Designed        eb2fb75              3.847 ns     3,101   -0.161/+0.129 ns  597    designed
==============  ===================  ===========  ======  ================  =====  ============

Each register mean equals the one the clock report gives for the same
layout, because both take the rising arrival at the same 35,496 register
clock pins, and the report checks that its walk reaches every
register that the timer clocks from the port. In the stage tables below,
Delay is the cell's own, from input to output, and Arrival is at the
cell's output with the wire before it included. That wire takes 0.03 ns
or less on every stage but the first, where the port's wire takes 0.09 to
0.22 ns. Load is the driven net's capacitance, wire and pins, with the
number of pins it drives.

12.1 Release 1.3.1
------------------

The latest register of release 1.3.1 is
``u_search.g_group[1].u_seg_read.read0_addr[24]$_DFF_P_``, at 3.623 ns.

====  =====================================  =========  =========  ====  ==========  =========  ============
No.   Cell                                   Master     Load (pF)  Pins  Delay (ns)  Slew (ns)  Arrival (ns)
====  =====================================  =========  =========  ====  ==========  =========  ============
port  clk                                               0.0284     1                 0.229      0.000
1     clkbuf_0_clk                           inv_12     0.1212     1     0.180       0.116      0.356
2     clkbuf_1_0_0_clk                       clkinv_16  0.1318     1     0.174       0.142      0.542
3     clkbuf_2_0_0_clk                       clkinv_16  0.1584     3     0.218       0.178      0.774
4     clkbuf_3_0_0_clk                       bufinv_8   0.0326     1     0.434       0.105      1.212
5     clkbuf_4_0_0_clk                       inv_8      0.0368     1     0.092       0.050      1.306
6     clkbuf_5_0_0_clk                       inv_16     0.1237     2     0.178       0.179      1.485
7     clkbuf_6_0__f_clk                      buf_16     0.1093     3     0.335       0.187      1.826
8     clkbuf_leaf_4_clk                      clkbuf_2   0.0056     1     0.252       0.068      2.081
9     u_search.g_group[1].u_clk_gate.u_cell  sdlclkp_4  0.0128     2     0.337       0.102      2.419
10    clkbuf_1_0_0__000651_                  buf_6      0.0208     1     0.216       0.085      2.635
11    clkbuf_2_0_0__000651_                  inv_8      0.0540     1     0.096       0.061      2.732
12    clkbuf_3_0_0__000651_                  clkinv_16  0.1692     4     0.175       0.174      2.909
13    clkbuf_4_2_0__000651_                  inv_16     0.1836     2     0.174       0.134      3.091
14    clkbuf_5_2__f__000651_                 clkinv_16  0.1506     4     0.200       0.160      3.306
15    clkbuf_leaf_7__000651_                 buf_6      0.0496     13    0.311       0.168      3.622
sink  clock pin                                                                      0.168      3.623
====  =====================================  =========  =========  ====  ==========  =========  ============

The earliest register is ``u_search.g_hyp[2].u_lane.ring[1056]$_DFF_P_``,
at 3.358 ns.

====  ==========================================  =========  =========  ====  ==========  =========  ============
No.   Cell                                        Master     Load (pF)  Pins  Delay (ns)  Slew (ns)  Arrival (ns)
====  ==========================================  =========  =========  ====  ==========  =========  ============
port  clk                                                    0.0284     1                 0.229      0.000
1     clkbuf_0_clk                                inv_12     0.1212     1     0.180       0.116      0.356
2     clkbuf_1_0_0_clk                            clkinv_16  0.1318     1     0.174       0.142      0.542
3     clkbuf_2_0_0_clk                            clkinv_16  0.1584     3     0.218       0.178      0.774
4     clkbuf_3_1_0_clk                            inv_6      0.0425     1     0.211       0.145      0.989
5     clkbuf_4_1_0_clk                            clkinv_16  0.1571     2     0.217       0.178      1.207
6     clkbuf_5_1__f_clk                           clkinv_8   0.1010     2     0.235       0.182      1.457
7     clkbuf_leaf_1_clk                           buf_16     0.1046     2     0.331       0.180      1.790
8     u_search.g_hyp[2].u_lane.u_clk_gate.u_cell  sdlclkp_4  0.0100     1     0.368       0.091      2.161
9     clkbuf_0__000645_                           buf_12     0.0545     3     0.242       0.115      2.404
10    clkbuf_2_0_0__000645_                       inv_4      0.0526     1     0.148       0.112      2.553
11    clkbuf_3_0_0__000645_                       clkinv_16  0.1434     3     0.181       0.152      2.736
12    clkbuf_4_0_0__000645_                       inv_16     0.1581     3     0.153       0.109      2.898
13    clkbuf_5_2__f__000645_                      clkinv_16  0.1221     9     0.168       0.132      3.070
14    clkbuf_leaf_19__000645_                     buf_6      0.0443     16    0.286       0.152      3.358
sink  clock pin                                                                           0.152      3.358
====  ==========================================  =========  =========  ====  ==========  =========  ============

The two paths part after stage 3, and the 0.265 ns between them arises
above the clock gates. The latest register reaches its gate (group 1) at
2.082 ns, through one stage more than the earliest, whose lane gate it
reaches at 1.793 ns. That stage is a bufinv_8 of 0.434 ns on 0.033 pF
(stage 4), and a clkbuf_2 of 0.252 ns drives the gate (stage 8). Below
the gates both paths take six cells and 1.20 ns.

12.2 Designed tree
------------------

The latest register of the designed layout is
``u_search.g_hyp[3].u_lane.ring[0]$_DFF_P_``, at 3.975 ns. Stage 8 is its
tap.

====  ===============================================  =========  =========  ====  ==========  =========  ============
No.   Cell                                             Master     Load (pF)  Pins  Delay (ns)  Slew (ns)  Arrival (ns)
====  ===============================================  =========  =========  ====  ==========  =========  ============
port  clk                                                         0.0131     1                 0.117      0.000
1     clk_root                                         clkinv_4   0.0418     1     0.178       0.137      0.267
2     clk_trunk_0                                      clkinv_16  0.1699     1     0.206       0.179      0.475
3     clk_trunk_1                                      clkinv_16  0.1831     1     0.248       0.205      0.744
4     clk_top                                          clkinv_16  0.3393     2     0.360       0.334      1.128
5     clk_top_1                                        clkinv_16  0.2305     2     0.353       0.267      1.506
6     clk_top_1_1                                      clkinv_16  0.2071     2     0.301       0.224      1.825
7     clk_top_1_1_0                                    clkinv_16  0.6104     9     0.572       0.605      2.416
8     clk_tap_r020a                                    clkinv_16  0.3315     29    0.563       0.364      3.009
9     u_search.g_hyp[3].u_lane.u_clk_gate.u_cell_r010  sdlclkp_4  0.0439     3     0.566       0.230      3.585
10    clk_leaf_r020_g02_010_2                          clkbuf_16  0.0806     24    0.385       0.149      3.971
sink  clock pin                                                                                0.149      3.975
====  ===============================================  =========  =========  ====  ==========  =========  ============

The earliest register is ``u_search.g_hyp[0].u_lane.ring[5497]$_DFF_P_``,
at 3.686 ns.

====  ===============================================  =========  =========  ====  ==========  =========  ============
No.   Cell                                             Master     Load (pF)  Pins  Delay (ns)  Slew (ns)  Arrival (ns)
====  ===============================================  =========  =========  ====  ==========  =========  ============
port  clk                                                         0.0131     1                 0.117      0.000
1     clk_root                                         clkinv_4   0.0418     1     0.178       0.137      0.267
2     clk_trunk_0                                      clkinv_16  0.1699     1     0.206       0.179      0.475
3     clk_trunk_1                                      clkinv_16  0.1831     1     0.248       0.205      0.744
4     clk_top                                          clkinv_16  0.3393     2     0.360       0.334      1.128
5     clk_top_0                                        clkinv_16  0.2152     2     0.341       0.251      1.493
6     clk_top_0_0                                      clkinv_16  0.2054     2     0.293       0.219      1.801
7     clk_top_0_0_1                                    clkinv_16  0.5958     9     0.559       0.591      2.377
8     clk_tap_r003b                                    clkinv_16  0.1902     17    0.443       0.265      2.842
9     u_search.g_hyp[0].u_lane.u_clk_gate.u_cell_r019  sdlclkp_2  0.0167     3     0.454       0.165      3.300
10    clk_leaf_r003_g08_019_1                          clkbuf_4   0.0324     9     0.385       0.172      3.685
sink  clock pin                                                                                0.172      3.686
====  ===============================================  =========  =========  ====  ==========  =========  ============

Both paths pass ten cells of the same masters down to the tap, and they
differ in the loads of their tap and gate levels. They reach their taps within 0.047 ns of each
other. The latest tap drives 29 pins (0.332 pF) in 0.563 ns, against 17
pins (0.190 pF) in 0.443 ns, and its gate copy is a sdlclkp_4 of
0.566 ns, against a sdlclkp_2 of 0.454 ns. The leaf drivers take
0.385 ns on both. The slowest stage of either path is the node above the
tap (0.56 to 0.57 ns), which drives about 0.60 pF at an output slew near
0.6 ns.

12.3 Folded default
-------------------

The folded default has the tree builder's tree, as release 1.3.1 has.
Its two paths are summed up below.

=========================  =================================  ==================================
Figure                     Latest                             Earliest
=========================  =================================  ==================================
Register                   ``u_frame.u_first_path``           ``u_search.g_hyp[0].u_lane``
                           ``.mul_frac[7]$_DFFE_PP_``         ``.ring[4319]$_DFF_P_``
Arrival                    3.705 ns, +0.107 ns                3.516 ns, -0.083 ns
Cells from the port        14                                 16
Clock gate                 none                               lane 0 gate, stage 9, input at
                                                              1.890 ns, 0.372 ns
Below the gate             none                               7 cells, 1.254 ns
Slowest stages             buf_12 (9 pins, 0.158 pF) 0.364    sdlclkp_4 0.372 ns, buf_16 (3 pins,
                           ns, buf_2 (1 pin, 0.013 pF)        0.065 pF) 0.259 ns
                           0.340 ns
=========================  =================================  ==================================

The latest register is ungated. Its path passes four buffers of light
load (stages 7, 10, 11 and 13, 0.006 to 0.016 pF), with which the tree
builder brings the ungated branches to the depth of the gated ones.

12.4 Cells below the taps
-------------------------

The cells on each sink's path below its tap are counted in the designed
layout as listed below.

===================  =========  ================
Cells below the tap  Registers  SRAM clock pins
===================  =========  ================
2                    35,496     0
4                    0          20
===================  =========  ================

Every register sees exactly two cells below its tap, a gate-level cell
(gate, copy or matched cell) and a leaf driver, so the equal depth that
review finding 29 asks for holds on every register. Each SRAM clock pin
sees the two SRAM inverters of its region, its gate and its buf_12, as
section 15.6 of the plan builds them, and the 20 pins lie within 0.071 ns
of the register mean (section 11).

The tree builder's trees have no taps, so their cells are counted from
the ``clk`` port, as listed below.

=====================  =========  =========  ==============  ==============
Cells from the port    Release    Release    Folded default  Folded default
                       1.3.1,     1.3.1,     registers       SRAM pins
                       registers  SRAM pins
=====================  =========  =========  ==============  ==============
12                     446        3          0               0
13                     2,582      15         1,191           5
14                     14,804     2          8,980           12
15                     17,087     0          8,282           1
16                     0          0          17,043          2
17                     577        0          0               0
=====================  =========  =========  ==============  ==============

On both, the registers sit at four or five different depths, and depth
does not decide arrival. In the folded default the earliest register lies
16 cells deep and the latest 14.

``make clock-paths`` was checked with ``make -n`` only. The three reports
came from the script run directly on each layout with the target's
settings. Only ss was traced. The paths at ff, and the sign-off's own
extraction, were not.

13. Trim table
==============

The trim of the layout at eb2fb75 (flow/clock_trim.tcl, after detailed
routing, extracted as the clock report extracts) wrote the table below to
clock_trim.txt. Each row is one tap with its sinks' offsets from the
register mean at ss before and after, and the masters of the tap and of
the region's SRAM inverters. The trim also resizes the gate-level, leaf
and load cells of sinks more than 0.05 ns from the mean, which the table
counts in its first line only.

::

    Clock trim at ss: register mean 3.800 ns before, 3.845 ns after; 445 cells resized

    region   sinks  before: mean, min, max        after: mean, min, max         tap before, after     SRAM before, after
    r000a         1  -0.160 -0.160 -0.160          +0.049 +0.049 +0.049          clkinv_2  clkinv_2   clkinvlp_4 clkinvlp_4
    r001a       874  -0.039 -0.141 +0.031          -0.052 -0.147 +0.023          clkinv_16 clkinv_16  clkinv_2  clkinv_2
    r008a      1089  -0.064 -0.147 -0.009          -0.009 -0.088 +0.052          clkinv_16 clkinv_16  -         -
    r009a       818  -0.021 -0.116 +0.071          +0.004 -0.070 +0.048          clkinv_16 clkinv_16  clkinv_2  clkinv_2
    r009b      1001  -0.044 -0.170 +0.001          -0.036 -0.139 +0.014          clkinv_16 clkinv_16  -         -
    r002a       910  -0.030 -0.086 +0.066          -0.002 -0.083 +0.048          clkinv_16 clkinv_16  -         -
    r003a      1048  -0.035 -0.106 +0.077          -0.000 -0.077 +0.063          clkinv_16 clkinv_16  clkinv_2  clkinv_2
    r003b       572  -0.011 -0.101 +0.143          -0.046 -0.161 +0.046          clkinv_16 clkinv_16  -         -
    r010a       875  -0.024 -0.092 +0.051          +0.010 -0.045 +0.069          clkinv_16 clkinv_16  clkinv_4  clkinv_4
    r010b       739  +0.008 -0.043 +0.029          -0.018 -0.060 +0.003          clkinv_8  clkinv_8   -         -
    r011a       875  +0.060 -0.000 +0.101          +0.037 -0.065 +0.076          clkinv_16 clkinv_16  -         -
    r011b       703  +0.042 -0.011 +0.105          +0.020 -0.047 +0.080          clkinv_16 clkinv_16  -         -
    r016a       491  -0.016 -0.090 +0.126          -0.031 -0.083 +0.056          inv_12    inv_12     -         -
    r016b       432  -0.003 -0.055 +0.077          -0.004 -0.047 +0.051          clkinv_8  clkinv_8   -         -
    r017a       543  -0.068 -0.150 +0.049          -0.055 -0.134 +0.063          clkinv_16 clkinv_16  clkinvlp_4 clkinvlp_4
    r017b       267  +0.030 -0.082 +0.113          -0.072 -0.145 +0.085          inv_12    clkinv_16  -         -
    r024a         1  -0.127 -0.127 -0.127          -0.071 -0.071 -0.071          clkinv_2  clkinv_2   clkinv_2  clkinv_2
    r025a       268  -0.019 -0.061 +0.087          -0.025 -0.073 +0.061          inv_12    inv_12     clkinv_2  clkinv_2
    r018a       728  -0.013 -0.078 +0.089          -0.022 -0.080 +0.076          clkinv_16 clkinv_16  clkinv_4  clkinv_4
    r018b       545  -0.012 -0.098 +0.050          -0.011 -0.072 +0.064          clkinv_16 clkinv_16  -         -
    r019a       654  +0.038 -0.029 +0.135          +0.014 -0.087 +0.101          clkinv_16 clkinv_16  -         -
    r019b       331  +0.031 -0.021 +0.100          +0.013 -0.063 +0.055          clkinv_16 clkinv_16  -         -
    r026a       724  -0.032 -0.097 +0.057          -0.027 -0.057 +0.056          clkinv_16 clkinv_16  -         -
    r027a       290  +0.044 -0.027 +0.130          +0.025 -0.049 +0.108          inv_12    inv_12     clkinv_2  clkinv_2
    r027b       766  -0.025 -0.105 +0.043          +0.007 -0.069 +0.065          clkinv_16 clkinv_16  -         -
    r004a      1462  +0.014 -0.038 +0.085          +0.030 -0.022 +0.101          clkinv_16 clkinv_16  -         -
    r005a       701  -0.011 -0.070 +0.040          +0.021 -0.042 +0.099          clkinv_16 clkinv_16  clkinv_2  clkinv_2
    r005b       727  -0.067 -0.125 -0.018          -0.013 -0.056 +0.048          clkinv_16 clkinv_8   -         -
    r012a       992  +0.032 -0.043 +0.085          +0.046 -0.030 +0.098          clkinv_16 clkinv_16  clkinv_2  clkinv_2
    r012b       600  +0.002 -0.044 +0.095          +0.016 -0.038 +0.056          clkinv_16 clkinv_16  -         -
    r013a       808  -0.010 -0.081 +0.131          -0.009 -0.063 +0.067          clkinv_16 clkinv_16  -         -
    r013b       653  -0.027 -0.063 +0.082          -0.003 -0.034 +0.075          clkinv_16 clkinv_16  -         -
    r006a       320  -0.042 -0.110 -0.014          -0.040 -0.109 +0.015          inv_12    inv_12     clkinv_4  clkinv_4
    r014a       928  -0.022 -0.094 +0.031          -0.012 -0.084 +0.032          clkinv_16 clkinv_16  clkinv_2  clkinv_2
    r014b       762  -0.019 -0.115 +0.034          -0.029 -0.130 +0.005          clkinv_16 clkinv_16  -         -
    r015a      1686  +0.051 -0.070 +0.088          +0.034 -0.087 +0.071          clkinv_16 clkinv_16  clkinv_4  clkinv_4
    r020a       653  +0.091 +0.018 +0.149          +0.057 -0.013 +0.118          clkinv_16 clkinv_16  clkinv_4  clkinv_4
    r020b       877  +0.080 +0.016 +0.127          +0.049 -0.027 +0.097          clkinv_16 clkinv_16  -         -
    r021a       921  +0.026 -0.019 +0.108          +0.012 -0.032 +0.062          clkinv_16 clkinv_16  -         -
    r021b       558  +0.051 -0.012 +0.129          +0.000 -0.048 +0.065          clkinv_16 clkinv_16  -         -
    r028a       651  +0.101 -0.010 +0.161          -0.009 -0.052 +0.060          clkinv_16 clkinv_16  -         -
    r028b      1145  +0.021 -0.040 +0.151          -0.021 -0.082 +0.069          clkinv_16 clkinv_16  -         -
    r029a      1072  +0.063 -0.002 +0.087          +0.035 -0.030 +0.060          clkinv_16 clkinv_16  clkinv_2  clkinv_2
    r022a      1095  -0.011 -0.050 +0.044          -0.008 -0.045 +0.038          clkinv_16 clkinv_16  clkinv_2  clkinv_2
    r022b       980  -0.016 -0.083 +0.055          -0.025 -0.075 +0.051          clkinv_16 clkinv_16  -         -
    r023a       457  -0.019 -0.136 +0.041          +0.000 -0.099 +0.050          clkinv_16 clkinv_16  clkinv_2  clkinv_2
    r023b      1175  -0.035 -0.102 +0.042          -0.009 -0.113 +0.107          clkinv_16 clkinv_16  -         -
    r030a       748  -0.068 -0.103 -0.011          -0.003 -0.069 +0.046          inv_12    inv_12     clkinv_4  clkinv_4

After the trim every region lies within -0.161 and +0.118 ns of the mean
(the clock report gives -0.161 and +0.128 ns after the final stages). The
regions of one sink (r000a and r024a) hold only an SRAM gate.

14. Sign-off checks and power
=============================

The designed layout at eb2fb75 and the default flow's layout on the
folded sources (flow of 1fa7f8a) were taken through the sign-off's
clocks, slack and power checks alone (``signoff run signoff/edrx.toml
--only ...`` with its own --out, in worktrees of those commits). No whole
sign-off ran on either. Release 1.3.1's figures are those of its whole
sign-off (run record Release 1.3.1). The results are listed below.

==============================  ==============  ================  ================
Figure                          Release 1.3.1   Folded, default   Designed tree
                                (ec42681)       tree (1fa7f8a)    (eb2fb75)
==============================  ==============  ================  ================
Sign-off clocks                 pass            pass, 16 of 16    pass, 16 of 16
Clock check latency, ss         3.564 ns        3.667 ns          4.042 ns
Clock check latency, ff         not recorded    1.429 ns          1.585 ns
Register clock slew             not recorded    123.3 ps          130.0 ps
Sign-off slack                  pass            pass, 45 of 45    pass, 45 of 45
Setup at ss                     +0.309 ns       +0.379 ns         +0.267 ns
Hold at ff                      +0.100 ns       +0.084 ns         +0.052 ns
Clock power (limit 13.50 mW)    13.50 mW        11.71 mW          21.82 mW
Cell power (goal 37.0 mW)       35.31 mW        33.18 mW          43.34 mW
Block power (goal 115 mW)       100.72 mW       98.59 mW          108.75 mW
==============================  ==============  ================  ================

The designed tree misses the clock power limit by 8.3 mW and the cell
power goal by 6.3 mW. The instances of the power check, summed by the
tree's own cell names, show where it goes (mW, workload at ss):

====================================  =====  =======
Cells                                 Count  Power
====================================  =====  =======
Leaf drivers (clk_leaf)               2,073  7.91
Taps (clk_tap)                        48     3.59
Load cells (clk_load, clk_load_tap)   597    2.86
Matched cells (clk_match)             140    1.99
Top tree (clk_top)                    15     1.97
Gate copies and original gates        762    2.66
SRAM inverters, trunk and root        43     0.38
====================================  =====  =======

Every gate copy and matched cell takes the full clock on its CLK pin in
every cycle, and the one-depth rule doubles the leaf drivers (2,073
against 1,036 leaves in the default tree), most of them clkbuf_16. The
load cells that close the skew bound cost 2.86 mW on their own.
The table above was summed from the power check's instance table by
the tree's cell names. scripts/power_breakdown.py first stopped on this
layout, because a load cell has no sink below it; it now lists load cells
in a row of their own (2.86 mW), and gives every gate copy and matched
cell a domain row of its own. Its sums agree with the power check within
0.1%, and its output on the default tree's run is unchanged.

15. Open
========

* 2.70 ns is missed after the structures of section 5. The layout at
  eb2fb75 meets the skew bound at a register mean of 3.85 ns at ss
  (1.61 ns at ff), above release 1.3.1's 3.48 ns. The nodes above the taps
  drive about 0.6 pF at a slew near 0.6 ns, which is where the next
  reduction would start. The flow's default stays the tree builder's tree
  until a designed tree beats it.
* 147 register clock pins on 7 leaves reach 0.201 to 0.207 ns at ss,
  above the 0.20 ns that the sizing held on the estimate. A sizing limit a
  little below 0.20 ns would leave room for routing, and has not been run.
* The own proof does not follow gate copies or load cells; the gates are
  not yet split per region in the RTL (the plan's fallback).
* The designed tree draws 21.82 mW of clock power against the 13.50 mW
  limit and the default tree's 11.71 mW (section 14), and its sign-off
  clock latency is 4.04 ns against 3.67 ns. It therefore fails both
  targets of the job, and the default stays the tree builder's tree.
* No whole sign-off ran on the designed layout.
