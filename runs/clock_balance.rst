..
   ============================================================================
   clock_balance.rst : late clk branch north of the band
   ============================================================================

=======================================
Late clk branch north of the band
=======================================

1. Cause
========

On the release 1.0 layout (commit a03a679) the clock report found every
clk register within 0.192 ns (2% of the period) of the registers' mean
except the latest, which stood 0.193 ns after it at ss. The routed tree
was read on the flow's own extraction, which the clock report reads, at
ss. All of the latest registers hang below one balancing buffer,
clkbuf_8_13_0_clk, north of the band near x = 1,840 um. Its branch holds
12 leaf buffers and about 100 registers (lane 0 and lane 1 tap_on,
first-path read address, channel profile bank select), and every one of
them lay 0.12 to 0.19 ns after the mean.

The branch's stages from the trunk to the latest register
(``u_search.g_hyp[1].u_lane.tap_on[17]``) are listed below, with the
rising arrival after each stage at the tree step (placement estimate, the
4_cts database) and routed. Wire lengths are routed lengths from the DEF.

======================  =========  ==================================  =========  =========
Stage                   Cell       Load                                Estimate   Routed
======================  =========  ==================================  =========  =========
Trunk end               bufinv_8   1 load, 35 um                       1.642 ns   1.562 ns
Balancing               clkbuf_1   1 load, 4 um                        1.788 ns   1.733 ns
Balancing               clkbuf_1   1 load, 5 um                        1.944 ns   1.910 ns
Balancing               clkbuf_1   buf_6, 52 um (met3, met4)           2.235 ns   2.221 ns
Branch                  buf_6      2 loads, 232 um (met3, met4)        2.585 ns   2.588 ns
Leaf driver             clkbuf_16  6 leaves, 647 um (met3, met4)       3.024 ns   3.034 ns
Leaf                    buf_12     7 registers, 252 um (met1 to met3)  3.349 ns   3.358 ns
Register mean                                                          3.317 ns   3.168 ns
Latest register offset                                                 +0.034 ns  +0.193 ns
======================  =========  ==================================  =========  =========

The branch itself came out as estimated (3.351 against 3.361 ns at the
register). The rest of the tree did not: the registers' mean fell by
0.149 ns from the estimate to the extraction, and the trunk up to this
branch by 0.080 ns. The three clkbuf_1 stages behind the trunk then gave
0.659 ns routed against 0.593 ns estimated, because a clkbuf_1 at ss is
slow to charge even a short net, and the extraction gives these 4 to 52 um
nets more capacitance than the estimate (pin access, vias and their
neighbours). The branch therefore moved 0.16 ns later against the mean.
Its leaf driver also carries the longest net of its level (647 um to six
leaves from y = 1,278 to 1,700 um, edge rate 0.25 ns at the leaves), and
the lane 1 tap_on registers of its leaves are spread over about
100 x 120 um, with one register 120 um away from its leaf's others. These
add to the branch's depth but came out as estimated, so the clkbuf_1
chain and the mean's shift are the cause.

2. Fix
======

flow/clock_balance.tcl runs after detailed routing, before the trunk pin
access repair. It extracts the routed layout as the final report does and
reads every clk register's arrival at ss. While the latest register lies
more than BALANCE_TARGET (0.150 ns, 42 ps inside the report's bound)
after the mean, it walks up from that register to the highest buffer whose
registers all lie after the mean, tries every larger size of each buffer
on that walk, and keeps the one that brings the branch nearest the mean,
with no register of the branch more than 0.150 ns before it. The resized
buffer is legalized with every other cell locked, its nets are routed
again, and the layout is extracted and reported once more.

On this layout one round resized clkbuf_8_13_0_clk from clkbuf_1 to
clkbuf_8::

    [INFO FLW-0991] routed: registers at ss 3.064 to 3.361 ns, mean 3.168 ns, latest +0.193 ns from it
    [INFO FLW-0994] clkbuf_8_13_0_clk sky130_fd_sc_hd__clkbuf_1 to sky130_fd_sc_hd__clkbuf_8: its branch now +0.007 to +0.074 ns from the mean
    [INFO FLW-0995] 1 clock buffers resized, 2 nets routed again
    [INFO FLW-0991] routed again: registers at ss 3.064 to 3.301 ns, mean 3.167 ns, latest +0.134 ns from it

3. Before and after
===================

The clock report on the final layouts and sign-off's figures are compared
below. The after column comes from sign-off runs of the slack, clocks and
power checks on the rebuilt layout of commit 36fafc2, which the release
1.0.1 rebuild reproduced (run record Release 1.0.1). Clock power is the
clock buffers' and clock gates' share of the power check's instance list.

=====================================  ===============  ===============
Figure                                 Release 1.0      After
=====================================  ===============  ===============
Register mean, ss (clock report)       3.168 ns         3.167 ns
Register skew, ss                      0.297 ns         0.237 ns
Largest distance from the mean, ss     0.193 ns         0.133 ns
Largest distance from the mean, ff     0.063 ns         0.063 ns
Macro clock pins from the mean, ss     0.161 ns         0.161 ns
Sign-off latency, ss (port registers)  3.213 ns         3.213 ns
Setup slack (sign-off)                 +0.179 ns        +0.179 ns
Hold slack (sign-off, ff)              +0.091 ns        +0.080 ns
Hold buffers                           202              202
Clock power                            14.24 mW         14.25 mW
=====================================  ===============  ===============

The hold slack at ff fell by 11 ps, and the worst hold path is now
``u_search.u_detect.node[1][21]`` to ``u_search.g_hyp[1].u_lane.peak_value[1]``
(its scan data input). Only the one buffer and the filler cells beside it
changed (496,881 instances against 496,882).
