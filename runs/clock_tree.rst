..
   ============================================================================
   clock_tree.rst : first clock tree and post-tree repair
   ============================================================================

=======================================
Clock tree and post-tree repair
=======================================

1. Cause
========

This was the first clock tree on the placed design at four hypotheses
(85,836 synthesized cells, 35,884 flip-flops, seven clock gates, ten
macros). The tree step builds the tree alone, and flow/cts.tcl then checks
every macro clock pin against the registers, reads the functional
constraints again on the built tree and repairs.

2. Tree
=======

The tree builder balanced the branches behind the seven clock gates against
the free-running ones, so the register latency at the slow corner is about
3.3 ns everywhere, with up to 17 cells from the port to a register. No gate
was copied. The macros were placed on buffers of their own within 70 ps of
the register mean, which is inside the script's tolerance of 0.10 ns, so no
macro clock pin was moved::

    [INFO CTS-0901]  Latency 3284.7 - 3354.3 ps, skew 69.6 ps, largest slew at a register 164.3 ps
    [INFO FLW-0955] register mean 3.303 ns at slow, 1.342 ns at fast; 0 steps on macro clock pins,
      worst offset 0.069 ns

The step that moves an early or late macro pin (one buffer added or
removed) was run once on a copy with a tolerance of 0.02 ns. It moved the
pins as intended, in steps of 0.1 to 0.3 ns at the slow corner, so a
tolerance much under 0.1 ns cannot be met by whole buffers.

3. Constraints and repair
=========================

The port delays were read again against the register nearest the mean
arrival, and the scan inputs were freed again, so that the written
constraints carry a reference pin on every port delay and no case analysis.
Timing before and after the script is listed below (placement parasitics,
both corners in one session).

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
Setup WNS, slow             -3.308 ns    +0.175 ns
Setup TNS, slow             -98.5 ns     0.0 ns
Hold WNS, slow              n/a          +0.347 ns
Hold WNS, fast              -3.106 ns    +0.100 ns
Setup buffers               n/a          1,205 added, 959 removed
Hold buffers                0            70
==========================  ===========  ===========

The figures before the script come from constraints whose port delays still
count from the ideal clock, so the ports seemed 3.3 ns late. The step took
58 s at 8 threads and 2.2 GB.

4. Unchecked
============

Timing rests on placement estimates here, and every path through an SRAM
rests on its typical view with a 10% derate, so those figures are
estimates.
