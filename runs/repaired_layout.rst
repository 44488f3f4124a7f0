..
   ============================================================================
   repaired_layout.rst : layout of the repaired receiver and its sign-off
   ============================================================================

=====================================
Layout of the repaired receiver
=====================================

1. Runs
=======

The repaired RTL (run records SFD detector repairs and Core reset toward
the APB slave) and the band from the die outline (run record Reserved band
from the die outline) were laid out from the flow with the tree builder's
tree, at 8 threads on cores 0 to 7, as CI runs it. The flow takes about
3 minutes from the RTL to the routed layout. The runs are listed below.

======  ========  ==================================================  =====================================
Run     Commit    Sources                                             Result
======  ========  ==================================================  =====================================
1       f7940a1   Loop, tie rule and exact switch, band from the die  Clock report fails at ss: registers
                                                                      +0.218 ns from the mean
2       691932c   As run 1 with the core-reset crossing, balance      Clock report passes (0.143 ns)
                  rounds and passes repeated
3       072f059   As run 2                                            Whole sign-off FAIL: cell power
                                                                      37.006 mW, stale mutant row
4       2ab3b3f   Decision on the largest energy, lookahead, carry    Balance leaves u_seg_a3 clk0 at
                                                                      +0.246 ns, past the bound
5       0afba86   Word-pipeline clock gates, gate moved up the tree   Clock report passes (0.139 ns)
6       48b5779   As run 5 (views committed)                          Whole sign-off, section 4
======  ========  ==================================================  =====================================

2. Late clock sinks after routing
=================================

The routed balance (flow/clock_balance.tcl) speeds up late clock branches
on the extracted layout. In run 1 it spent all 12 of its rounds and left
the latest register at +0.161 ns, and routing the resized buffers' nets
again moved it to +0.209 ns (+0.218 ns in the clock report, bound
0.192 ns). The step now allows 30 rounds a pass and repeats rounds and
routing up to three times while the latest sink is past its target of
0.150 ns::

    [INFO FLW-0991] routed again, pass 3: registers at ss 3.464 to 3.715 ns,
      mean 3.580 ns, latest +0.134 ns from it, latest macro pin +0.111 ns

In run 4 an SRAM clock pin came out late instead. u_seg_a3's clk0 gate
shares its leaf net, 850 um of routed met3 and met4 from the channel to the
south strip and up into the band, with a branch of registers that may not
come earlier, so no size above it helped::

    [WARNING FLW-0993] u_seg_a3.u_macro/clk0 is +0.246 ns from the mean and
      no larger buffer above it brings it nearer

The estimate at the tree step had put the pin at +0.046 ns. The same held
for u_prof_1's clk0 gate on the gated netlist (+0.214 ns), whose leaf sits
at the end of a chain of four clkbuf_2 cells standing within 13 um of each
other. The step now moves such a gate's CLK pin to the input net of the
buffer that drives it, where that buffer stands within 30 um of the gate.
A first version without that limit moved u_seg_a3's gate onto a 600 um net
of a clkbuf_2 and put its registers at +0.8 ns, so it was withdrawn. In
run 5 one gate moved, and the clock report passes::

    [INFO FLW-0998] u_seg_b2.u_macro/clk0: gate u_seg_b2.u_clk0_gate.u_cell
      now clocked from clknet_12_10__f_clk, one stage earlier
    clk    registers    36003     3.439     3.562     3.701     0.262     0.139     0.192
    clk    macros          20     3.458     3.601     3.688     0.230     0.125     0.192

3. Clock tree size and cell power
=================================

The whole sign-off of run 3 measured a cell power of 37.006 mW against the
37.0 mW goal. The tree builder built 2,718 clock buffers in 17 levels where
it had built 1,724 in 16 on the old floorplan, and the SFD detector's 1,112
flip-flops, all on the free-running clock, drew 3.7 mW and 1.7 mW of clock.
A higher slew aim for the tree (``-max_slew 0.19``) gave fewer buffers in a
trial of the tree step alone (2,064), but 2,809 in the flow, so it was not
kept. The clock gates on the SFD detector's word pipeline (run record SFD
detector repairs, section 5) took the cell power to 36.2 mW on a
four-thread layout.

4. Sign-off
===========

The whole sign-off ran on the layout of run 6 in the work tree
(``signoff run signoff/edrx.toml --record -j 8``, 49 min). It passed 30
checks and failed the mutant check on its pending row alone::

    FAIL  mutants      2 of 3 items passed, 2822 s
            fail pending/*: nothing fails under the pending row edrx:mutants: remove the row
    SIGNOFF FAIL edrx (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, record

The check caught 26 of 30 mutants (bar 26) and 15 of 20 of the control
draw (bar 14), so the row was taken out of tb/pending, which the lock
allows (every pending row must be on the locked list), and the sign-off ran
again at f1fce54 with the same design files. Its result is given in
section 5. The main figures of run 6 against run 3 are listed below.

==============================  ==============  ==============
Figure                          Run 3           Run 6
==============================  ==============  ==============
Synthesized cells               90,440          90,937
Setup at ss                     +0.335 ns       +0.208 ns
Hold at ff                      +0.090 ns       +0.040 ns
Cell power (goal 37.0 mW)       37.006 mW       36.201 mW
Clock power                     13.648 mW       13.773 mW
Block power (goal 115 mW)       102.41 mW       101.60 mW
Clock latency at ss             3.610 ns        3.633 ns
Clock skew, port skew           0.263 ns        0.294, 0.136 ns
Static IR drop                  not recorded    0.51% (8.2 mV)
Mutants                         27/30, 17/20    26/30, 15/20
==============================  ==============  ==============

Every own check of make signoff passed on run 6: check-floorplan,
layout-rules (238 tracks clear, 815 clock trunk nets on met3 and met4),
clock-report, spare-report-placed, spare-report, pin-check, sram-slew,
equiv, scan-sim and reset-sim on the hand-off netlist, gate-check on the
RTL and on the hand-off netlist (40 gates, 12 of 12 runs), and
supply-checks. So did the bad cases that CI runs and the sign-off's early
run on the placed DEF.

5. Sign-off without the mutant row
==================================

The whole sign-off ran again at f1fce54, whose design files equal those of
run 6, in the work tree (46 min)::

    PASS  mutants      2 of 2 items passed, 2705 s
    SIGNOFF PASS edrx: 31 passed; not applicable: frozen, levels, record

Its check lines were these::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    6 of 6 items passed, 66 s
    PASS  bench        16 of 16 items passed, 103 s
    PASS  antenna      1 of 1 items passed, 176 s
    PASS  coverage     3 of 3 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 223 s
    PASS  grid         7 of 7 items passed, 264 s
    PASS  crossings    8 of 8 items passed, 424 s
    PASS  placement    4 of 4 items passed, 433 s
    PASS  lvs          10 of 10 items passed, 1148 s
    PASS  power        4 of 4 items passed, 1185 s
    PASS  macros       7 of 7 items passed, 1229 s
    PASS  parasitics   3 of 3 items passed, 1233 s
    PASS  electrical   19 of 19 items passed, 1233 s
    PASS  corners      12 of 12 items passed, 1234 s
    PASS  slack        45 of 45 items passed, 1235 s
    PASS  ir           2 of 2 items passed, 1814 s
    PASS  rtl          7 of 7 items passed, 1819 s
    PASS  exceptions   3 of 3 items passed, 1846 s
    PASS  constrained  19 of 19 items passed, 1846 s
    PASS  clocks       16 of 16 items passed, 1847 s
    PASS  sdc          21 of 21 items passed, 1847 s
    PASS  drc          3 of 3 items passed, 2105 s
    PASS  gatesim      24 of 24 items passed, 2380 s
    PASS  routing      6 of 6 items passed, 2458 s
    PASS  mutants      2 of 2 items passed, 2705 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 73 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared

Its figures equal run 6's, and it wrote them to runs/signoff.csv. It was
not repeated from a fresh clone, and CI's script was not rehearsed from one
at this commit. The open items are listed in the README, section 3.
