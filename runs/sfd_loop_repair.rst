..
   ============================================================================
   sfd_loop_repair.rst : SFD detector loop repair and its layout
   ============================================================================

==========================================
SFD loop repair
==========================================

1. Frames lost on a neighbouring drift step
===========================================

A frame without drift whose first detecting group held the preamble in
segments 2 and 3 alone gave equal peaks, up to noise, on the -8 and the
zero step, and the -8 step could win (DET_INFO 0x906C1349). The SFD
detector then armed a chip before the pulses. A drift step of the -8 grid
three symbols after arming reset the loop's count and moved the window a
second chip off, and the early and late sums reached one chip only, so
every later decision read 0 and the loop never voted again. Each later
switch carried the old grid's error onto the new, correct grid, so the
frame was lost. The arming assertion a_arm_first also stopped about one
run in a hundred at a legal arming 495 or 496 chips ahead of the open
chip.

The repair (specification, sections 2.8 and 2.9) has four parts:

* The detector forms the signal energies of the window moved by -2 to +2
  chips. The decision and R take the largest of the five, and each side
  of the vote is the larger of its two windows, which must beat Es by
  1/16 of Es, so that a pulse split over two chips does not walk the
  window on near-ties.
* A drift step at a symbol's end clears the count only when the count
  leans the step's way.
* The timing is carried at a switch only when one of the symbols m - 4 to
  m - 2 was decided 1, the old end lies within 4 chips of b'(n) and the
  first path keeps its lead on the code phase within one chip. It is
  applied to the switch symbol itself.
* a_arm_first allows the 496 chips that an install can reach.

The synthesized netlist grew from 90,937 to 97,628 cells (36,503 to
36,811 flip-flops), mostly in the products of the two new windows.

2. Model probes
===============

The probes ran the reference model on frames built outside the vectors,
one search each. Sets a, b and c carry two-chip pulses of the fault's
shape at one word a cycle (a: the fault's frame over 40 noise seeds, b:
the preamble started across segment 2 of group 1, c: random start, phase,
drift from -250 to +125 ppm and pulse shape). Set f holds single paths of
12 over noise 0.3 at random drift, phase and rate, and set g the three
single paths that the README listed as lost or timed 3 chips early. A
frame counts as mistimed when rx_timestamp lies more than a chip from the
chip that holds the larger part of the pulse (either chip for an equal
split). The results are listed below.

=====  ======  ==================  ==================
Set    Frames  c8c4d0e             Repaired
=====  ======  ==================  ==================
a      40      12 lost             0 lost
b      48      22 lost             0 lost
c      400     13 lost, 12 early   0 lost, 12 early
f      300     1 lost, 10 early    0 lost, 11 early
g      3       2 lost, 1 early     0 lost
=====  ======  ==================  ==================

Every mistimed frame of the repaired model is two chips early. A review
of the repair on 1,479 frames found the same (38 frames, none lost) and
traced it to two errors of a chip that add up: FP_FRAC of 0.25 puts the
first path on the leading chip of a split pulse, and the window can still
be a chip off at the marker (design review, rows 43 and 44). A timestamp
moved by the largest of the last SFD symbol's five energies cut the
misses from 36 to 8 in that review's trial, but added misses on weak early
paths, so it was not taken.

3. Layout
=========

The block was laid out from the flow with the tree builder's clock tree,
at 8 threads on cores 0 to 7. The runs are listed below.

======  ========  ==================================================  ===================================
Run     Commit    Change                                              Result
======  ========  ==================================================  ===================================
1       e347a8a   Repaired RTL, flow as before                        Clock report fails at ss: register
                                                                      +0.244 ns, SRAM pin +0.247 ns
2       -         Late buffer's far loads on a second buffer at       Register +0.346 ns after routing
                  their centre
3       -         The second buffer beside the first, stuck sinks     Register +0.199 ns
                  set aside
4       -         bufinv stand-ins, gate of a late group moved up     Gate move refused: one stage
                  one stage                                           overshoots the floor
5       -         Gate moved up with a smaller gate, four passes      Pass 3 +0.153 ns, pass 4 +0.211 ns
6       03411d5   BALANCE_TARGET 0.160 ns                             Clock report passes, 0.157 ns
======  ========  ==================================================  ===================================

Runs 2 to 5 changed flow/clock_balance.tcl in the work tree and were not
committed. In run 1 both late sinks hung under one stage-10 buf_16 that
drove 0.20 pF over loads 180 to 500 um apart, with a 0.32 ns edge, and
the balance stopped its rounds at the first sink that no size helped::

    [WARNING FLW-0993] u_seg_a2.u_macro/clk1 is +0.247 ns from the mean and
      no larger buffer above it brings it nearer

After the split (run 3) the latest registers sat in the gated group of a
combiner lane, 123 registers at +0.07 to +0.17 ns, whose gate lies 67 um
from the buffer above it. One stage up moved the group 0.26 to 0.29 ns,
past the floor of -0.150 ns, and a smaller gate gives part of it back::

    [INFO FLW-0998] 123 registers now -0.013 to +0.088 ns with sdlclkp_1:
      gate u_search.g_hyp\[1\].u_combine.u_clk_gate.u_cell now clocked
      from clknet_7_13__f_clk, one stage earlier

Routing each pass's changes moved the latest sink by up to 0.06 ns either
way, so the passes now stop at 0.160 ns, 0.032 ns inside the bound. The
final run's balance and the clock report read::

    [INFO FLW-0991] routed again, pass 3: registers at ss 3.354 to 3.649 ns,
      mean 3.491 ns, latest +0.158 ns from it, latest macro pin +0.152 ns
    clk    registers    36311     3.354     3.491     3.648     0.295     0.157     0.192
    clk    macros          20     3.437     3.525     3.643     0.206     0.152     0.192

4. Sign-off
===========

The whole sign-off ran on the final layout in the work tree at commit
0c2b92d (``signoff run signoff/edrx.toml --record -j 8``, 62 min). The
flow built the same final DEF there as in the branch's build (sha1
874162845b74...). The run's last lines read::

    PASS  mutants      2 of 2 items passed, 3306 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 90 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edrx: 31 passed; not applicable: frozen, levels, record

CI's script (.ci/run) ran from a fresh clone of commit 6fc078c with an
empty HOME and build folder and passed every step in 40 min, with the
same final DEF.

The own checks of make signoff ran on the same layout and its hand-off
netlist, and each passed: check-floorplan, layout-rules, clock-report,
spare-report-placed, spare-report, pin-check, sram-slew, equiv (edrx.v in
44 s, edrx_pwr.v in 65 s), scan-sim (16 chains of 36,811 flip-flops),
reset-sim, gate-check and gate-check-netlist (12 of 12 runs each, 40
gates) and supply-checks. The main figures against the last whole sign-off
(commit f1fce54) are listed below.

==============================  ==============  ==============
Figure                          f1fce54         0c2b92d
==============================  ==============  ==============
Synthesized cells               90,937          97,628
Flip-flops                      36,503          36,811
Setup at ss                     +0.208 ns       +0.402 ns
Hold at ff                      +0.040 ns       +0.068 ns
Cell power (goal 37.0 mW)       36.201 mW       36.696 mW
Clock power                     13.773 mW       13.972 mW
Block power (goal 115 mW)       101.60 mW       102.11 mW
Clock latency at ss             3.633 ns        3.565 ns
Clock skew, port skew           0.294, 0.136    0.247, 0.154
Static IR drop                  0.51%           0.47%
Coverage, lines and branches    99.3%, 98.7%    99.5%, 99.2%
Mutants, all and control        26/30, 15/20    26/30, 20/20
==============================  ==============  ==============

5. What failed or stayed open
=============================

* 11 of 300 single paths and 12 of 400 two-chip frames of the probes are
  timed two chips early (section 2), and the halfchip and singlefast cases
  keep a slack of two chips for six frames (Verification plan, section
  10.2).
* Frames drawn at -189 ppm with pulses of 22 and 12 were not lost in the
  model either before or after the repair, although losses at that drift
  had been reported. 18 of 200 are timed two chips early both ways.
* The arming distance of 496 chips is not reached by the vectors.
* The review's findings on sparse noise (false SFD matches at a mean chip
  energy of 0.3, detection of a single chip of energy 1) and the model's
  fixed activation latency are not changed by this repair (design review,
  rows 45 to 47).
* The balance's changes in runs 2 to 5 were judged on the clock report
  alone.
