..
   ============================================================================
   clock_latency.rst : where the clk insertion delay comes from
   ============================================================================

=======================================
Clock insertion delay
=======================================

1. Cause
========

At the signed-off layout of commit 65f258f the clk tree was 3.37 ns deep
at ss (35% of the 9.615 ns period) and 1.35 ns at ff, and the registers'
largest distance from their mean used 0.172 of the 0.192 ns that the clock
report allows. The chip must balance the front end's and the MAC's clocks
to this latency at every corner, so the tree was read stage by stage on
the routed layout of commit c35f6c3, which has the same tree settings.

The tree has 35,450 sinks (35,430 registers and 20 SRAM clock pins), 2,420
buffers and inverters, 1,805 of them leaf buffers, and 11 to 16 stages from
the port to a sink. Its 644 trunk nets are routed on met3 and met4 as the
reserved-track rule and the trunk hook ask, and the 1,805 leaf nets on
met1 and met2. The routed clock wire comes to 77 mm on met3, 66 mm on met4,
132 mm on met1 and 135 mm on met2.

One of the latest paths at ss (a lane 1 tap_on register, 3.361 ns) reads
as follows. Arrivals are of the rising edge after each stage.

=====================  ======================  =================  ==========
Stage                  Cell                    Place (um)         Arrival
=====================  ======================  =================  ==========
clk port               west edge               0, 1,126           0
Root                   inv_12                  10, 1,126          (inverted)
Trunk                  clkinv_16               650, 1,102         0.557 ns
Trunk, two stages      clkinv_16               1,214 to 1,432     0.997 ns
Trunk, two stages      clkinv_16, bufinv_8     1,917 then 1,847   1.562 ns
Balancing              3 x clkbuf_1            1,843, 1,363       2.221 ns
Balancing              buf_6                   1,828, 1,325       2.588 ns
Leaf driver            clkbuf_16 (6 leaves)    1,878, 1,425       3.035 ns
Leaf                   buf_12 (7 registers)    1,885, 1,352       3.358 ns
=====================  ======================  =================  ==========

The causes, in order of size:

* Balancing stages. About 0.66 ns of the path is three clkbuf_1 and a
  buf_6 that feed one load each. The tree builder pads the ungated
  branches to the depth of the gated ones: seven clock gates (0.31 ns
  each at ss) feed 4 x 7,203 lane registers, 2 x 577 group registers
  spread over about 2,170 um, and 1,981 data-phase registers, and the SRAM
  clock pins sit on a subtree of their own.
* The trunk. The root stands 10 um from the clk pin, which lies on the
  west edge with the sample interface, and the trunk reaches x = 1,432 um
  after 1.0 ns and x = 1,850 um after 1.56 ns.
* Leaf drive. Leaf drivers of six leaves over up to 150 um give a slew of
  0.25 ns and 0.45 ns of delay, and the routed leaf nets in and beside the
  band, where a quarter of the met3 tracks are reserved, came out longer
  than the tree step's estimate, so the registers' spread rose from
  0.113 ns at the tree step to 0.297 ns routed.

2. Changes and trials
=====================

The change that this layout carries: every SRAM clock pin is driven by the
tree's own leaf buffer, set to buf_12, where the previous layout had a
second buffer after it. That second stage had made the macro pins 0.15 to
0.37 ns late at ss. With the leaf kept, the 20 pins lie within 0.097 ns
of the register mean at the tree step after two steps (one clock buffer
added, one balancing buffer taken out). The placement also changed (edge
channels of 39.56 um, drivers beside every SRAM input), and the tree
builder's register mean at the tree step fell from 3.258 to 3.159 ns at
ss and from 1.335 to 1.281 ns at ff with the same settings, so that fall
comes from the placement, not from a setting.

Trials on the tree builder's own settings, on the placement before the
edge channels, did not serve (tree step estimates at ss):

==========================================  ==================  ===========
Trial                                       Latency at ss       Skew
==========================================  ==================  ===========
Settings of the flow                        3.17 to 3.30 ns     0.13 ns
Clock gates cloned                          no change           no change
Leaf slew 0.19 ns, clusters of 64           3.05 to 3.22 ns     0.17 ns
400 um between buffers, clkbuf_16 trunk     4.86 to 5.08 ns     0.22 ns
==========================================  ==================  ===========

The larger clusters gave 0.1 ns less latency for 0.06 ns more skew, which
the registers' 0.192 ns bound cannot take, and left three SRAM clock pins
outside their tolerance. The root position is fixed by the pin plan: the
clock arrives from the chip on the west edge with the samples, and a root
in the middle of the die would only move the same 0.6 ns of trunk outside
the block.

3. Before and after
===================

The layouts are compared below. Sign-off figures come from the whole runs
at each commit (run records Recorded sign-off and Release 1.0), the rest
from the flow's logs and the clock report.

=====================================  ===============  ===============
Figure                                 65f258f          c35f6c3
=====================================  ===============  ===============
Register mean at the tree step, ss     3.258 ns         3.159 ns
Register mean at the tree step, ff     1.335 ns         1.281 ns
Routed register mean, ss               3.303 ns         3.168 ns
Routed register skew, ss               0.282 ns         0.297 ns
Largest distance from the mean, ss     0.172 ns         0.193 ns
Routed register mean, ff               1.353 ns         1.284 ns
Sign-off latency and skew              3.373, 0.286 ns  3.213, 0.289 ns
Setup slack (sign-off)                 +0.234 ns        +0.179 ns
Hold slack (sign-off)                  +0.069 ns        +0.091 ns
Hold buffers                           267              202
Clock power                            14.64 mW         14.24 mW
=====================================  ===============  ===============

4. Open
=======

The clock report's own bound on every register (2% of the period from the
mean) is missed by 1 ps at ss on this layout, and the miss is listed in
signoff/pending. Sign-off's clocks check, which judges the port registers,
passes. The balancing stages were not removed, since the tree builder
offers no way to balance the gated branches with less depth, and the
chip must take the insertion delay given in the integration notes.
