..
   ============================================================================
   sfd_timestamp.rst : first-path timestamp, switch bound and layout
   ============================================================================

==========================================
SFD timestamp repair
==========================================

1. Clean frames timed two chips early
=====================================

``rx_timestamp`` was the matching symbol's closing boundary b(m + 1), that
is the loop's window. Two errors of a chip could add up there. A side
window must beat Es by Es/16 before it votes, so a pulse split over two
chips gives no vote until the window is two chips off, and a move then
needs three votes, which only symbols decided 1 cast. A profile combined
under a drift step that the frame does not match also spreads the pulse
over an extra bin, so its first path lies a bin before the pulse and the
grid starts there. A frame without drift, pulses of 22 on two chips, whose
later groups won the -8 step, was stamped 0x011514 for a PHR starting at
0x011516, and about one clean frame in 30 at random drift was stamped two
chips early.

The timestamp now comes from the last SFD symbol itself (specification,
section 2.9). For every symbol the detector sums the chips at offsets -2
to +2 from each nonzero code position, P(m, j), and the chips of the zero
positions, Z(m). At the match the first offset whose sum exceeds FP_FRAC
of the largest and Z >> 3 gives j1, and the timestamp is b(m) + 496 + j1.
Where the symbol ends on a new grid whose timing is not carried, the
timestamp is that grid's boundary b'(n), as before, so that it follows
the profile that the frame uses. The data phase still starts at b(m + 1),
and the marker keeps its six cycles.

Two other forms were tried on an earlier version of the probes below and
set aside. A correction by the shift of the largest of the five window
energies, as tried in the review of the loop repair, still left 17 of 400
two-chip frames more than a chip off, because the profile's own first path
lies a bin early under the wrong step. A search on the symbol's chips
without the Z floor stamped 22 of 150 weak single paths (4 to 8 over a
mean noise of 1.0) two or three chips early, on noise.

2. Model probes
===============

The probes ran the reference model before (commit e66e580) and after
(commit a3b8259) on frames built outside the vectors, one search each.
Set A holds frames of the failing kind (0 ppm, 22 on two chips at bins
462 and 463, 3 words in 5, noise 1 on one chip in twenty), B the three
reported drifts at random placement and phase, c two-chip frames at random
start, phase, drift (-250 to +125 ppm) and split (12 to 22 with 3 to 22),
e and f single paths of the vectors' kind (0 ppm half chip, and random),
mp3 three-tap channels, weak and near a first path of 4 to 6 ahead of a
path of 12 by 3 to 6 and by 1 or 2 chips, insfd a profile that becomes
active inside the SFD, long 1,024-symbol preambles and lowsnr single paths
of 4 to 8 over a mean noise of 1.0. A frame counts as mistimed when
rx_timestamp lies more than a chip from the PHR's first chip (the chip of
the leading part of a two-chip pulse, the nearest chip of a single path,
either chip of an equal split). The results are listed below.

======  ======  =====================  =====================
Set     Frames  Before, mistimed/lost  After, mistimed/lost
======  ======  =====================  =====================
A       48      0 / 0                  0 / 0
B       90      0 / 0                  0 / 0
c       400     16 / 0                 0 / 0
e       48      0 / 0                  0 / 0
f       300     11 / 0                 0 / 0
mp3     300     7 / 0                  0 / 0
weak    300     1 / 0                  1 / 0
near    300     7 / 0                  0 / 0
insfd   300     3 / 0                  0 / 0
long    300     7 / 0                  0 / 0
lowsnr  300     2 / 33                 0 / 33
======  ======  =====================  =====================

Every frame mistimed before was two chips early. The one frame mistimed
after is a weak first path (4 against 12, mean noise 1.0, -145 ppm) whose
sum in the last SFD symbol lay below FP_FRAC of the strong path's, so it
was stamped at the strong path, 3 chips late, where the profile had found
the weak path (design review, row 50). Sets A and B at random placement
did not show the fault, whose frames need a given noise and lead: the
stamps case of the vectors holds frames that did (Verification plan,
section 10.5). No frame was lost by the change, which leaves the data
phase alone.

3. The switch assertion
=======================

a_switch_first required walk_gap, the distance from the mark 248 chips
after the symbol's start to the switch boundary, to stay below 495 chips.
The boundary before it can lie one chip short of the mark and a symbol of
the new grid is up to 497 chips long, so the gap reaches 496. The bound is
now 496. The stamps case holds four switches that reach 495 and 496; the
old RTL stopped on the assertion at each.

4. RTL and bench
================

The SFD detector classifies each chip of a word as one of the five path
offsets or a zero position in stage D1, selects the path chips of each
half word in stage 3 and sums the zero chips in stage 4, and accumulates
P(j) (10 bits) and Z (14 bits) beside Es. At every close it keeps the five
sums, Z >> 3, the top ten bits of FP_FRAC x Pmax and the base b(m) + 496
(or b'(n)) in registers behind a clock gate of their own, and in the cycle
of the marker the five compares, the choice and a small add give
``rx_timestamp``. Synthesis gave 97,730 cells and 37,200 flip-flops,
against 97,628 and 36,811.

The testbench measured the marker's latency from ``rx_timestamp - 1``,
which no longer marks the end of the SFD. Every rx_sfd event of the
vectors now carries b(m + 1) from the model, and the latency is measured
from it. The clock-gate monitor holds the new gate (41 gates). All twelve
bench runs pass, with the latency 6 cycles at every marker.

5. Layout
=========

The block was laid out from the flow with the tree builder's clock tree,
at 8 threads on cores 0 to 7. The runs are listed below.

======  ========  ==================================================  ===================================
Run     Commit    Change                                              Result
======  ========  ==================================================  ===================================
1       d73444d   New RTL, flow as before                             Clock report fails at ss: register
                                                                      +0.231 ns, SRAM pin +0.234 ns
2       -         Set-aside sinks unwatched, splits need four loads,  Register +0.195 ns, SRAM pin
                  register gate reach 150 um                          +0.282 ns
3       14bb9b7   One-load chain buffers taken out above a late       Clock report passes, 0.160 ns;
                  branch, six passes                                  SRAM slew fails, 0.0714 ns
4       -         Spare clusters placed around the SRAM drivers       SRAM slew fails, 0.0720 ns
5       3f5b389   Pre-drivers set back 20 um from the SRAM drivers    Every own layout check passes
======  ========  ==================================================  ===================================

In run 1 the latest registers lay under a chain from a buf_16 390 um
away, and the balance refused every size after the first sink it set
aside, because that sink stayed among the sinks it watched. The SRAM pin
of u_seg_b3 port 0 hung 470 um from a buf_16 with two loads, below three
one-load buffers (clkbuf_1 and clkbuf_2) that the tree step had added on
estimated wires, and the split of run 1 gave that pin a buffer of its own
with the same wire, which made it later::

    [INFO FLW-0999] clkbuf_leaf_121_clk (sky130_fd_sc_hd__buf_16, 0.241 ns edge):
      1 of its 2 loads now driven by clkbuf_leaf_121_clk_split1
    [INFO FLW-0991] routed again, pass 1: registers at ss 3.573 to 3.893 ns,
      mean 3.686 ns, latest +0.207 ns from it, latest macro pin +0.257 ns

In run 3 the chain lost its clkbuf_1 and the configuration copy's gate
moved one stage up, and the balance stopped after three passes::

    [INFO FLW-0998] 133 registers now +0.011 to +0.028 ns with sdlclkp_1: gate
      u_cfg_sync.u_cfg_gate.u_cell now clocked from clknet_9_0__f_clk, one stage earlier
    [INFO FLW-0989] clkbuf_9_7_0_clk (sky130_fd_sc_hd__clkbuf_1) taken out of its
      chain: its branch now +0.028 to +0.078 ns from the mean
    [INFO FLW-0991] routed again, pass 3: registers at ss 3.573 to 3.848 ns,
      mean 3.689 ns, latest +0.159 ns from it, latest macro pin +0.117 ns

The sign-off's routing, electrical, slack and power checks passed on run
3 (``--only``, the clocks check was stopped when run 4 began), but the own
SRAM slew check failed: the buf_12 of u_seg_a3 addr0[2] stood 33 um from
its pin, behind a spare cluster that had taken the sites in front of the
pins, and gave 0.053 ns at its output and 0.0714 ns at the pin. A buf_16
there gave 0.0734 ns and a buf_8 pre-driver 0.0702 ns in the timer, so
only the wire helps. The cluster placement counts only fixed cells, and
the drivers were not legal yet; with them counted (run 4), the buf_4
pre-drivers of an address group still stood nearer the pins than some
buf_12s, and u_seg_b1 addr0[3] gave 0.0720 ns 34 um off. In run 5 the
pre-drivers are inserted 20 um farther out. Its checks read::

    clk    registers    36700     3.460     3.570     3.728     0.268     0.158     0.192
    clk    macros          20     3.481     3.589     3.724     0.242     0.154     0.192
    addr0               80     0.0683  u_seg_b1.u_macro/addr0[7]    sky130_fd_sc_hd__buf_12
    sram-slew: PASS, every switching SRAM input pin at or below 0.070 ns at ss_100C_1v60
    spare_report: PASS: 225 clusters complete, every site within 107.28 um of one, 0 spares used

Runs 2 and 4 changed the flow in the work tree and were not committed.
Each placement change gives the tree builder another tree: the latest
register and SRAM pin of the first routed layout lay +0.235 and +0.218 ns
from the mean in run 1, +0.166 and +0.139 ns in run 4, and +0.161 and
+0.198 ns in run 5, which the balance brought to +0.158 and +0.154 ns in
two passes. The final DEF of run 3 was the same in a second run
after a comment change (sha1 f34f86a6...); that of run 5 is afdf096e....

6. Sign-off
===========

The whole sign-off ran on the layout of run 5 in the work tree
(``signoff run signoff/edrx.toml --record -j 8``). A first run at commit
e7b6367 was stopped by the kernel's memory limit after its power check,
with a CI rehearsal running beside it. The second, at the same commit,
measured a cell power of 42.59 mW: the stamps case had been appended to
the workload run, whose activity the power takes, so the workload was no
longer the one the goal is set for. With the stamps case behind the regs
run (commit eb0ac29) the third run ended::

    PASS  mutants      2 of 2 items passed, 2981 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail cell_power_mw: 38.549 (at most 37)
    PASS  faults       1 of 1 items passed, 72 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL edrx (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, record

Its figures against the last whole PASS (commit 0c2b92d) are listed
below.

=========================  ==================  ==================
Figure                     0c2b92d             eb0ac29
=========================  ==================  ==================
Setup slack at ss          +0.402 ns           +0.390 ns
Hold slack (ff)            +0.068 ns           +0.083 ns
Cell power                 36.70 mW            38.55 mW
Clock power                13.97 mW            15.05 mW
Block power                102.11 mW           103.96 mW
Clock latency (sign-off)   3.565 ns            3.647 ns
IR drop                    0.47%               0.48%
Mutants                    26/30, 20/20        27/30, 18/20
Synthesized cells          97,628              97,730
=========================  ==================  ==================

Every own check of make signoff passed on this layout and its hand-off
netlist (floorplan, layout rules, clock report, spare reports, pin check,
SRAM slew, equivalence of edrx.v and edrx_pwr.v, scan and reset runs,
gate-check and gate-check-netlist 12 of 12 each after the stamps case was
moved, supply checks). CI's script ran from a fresh clone of commit
e7b6367 with an empty HOME and passed every step in 33 min, with the same
final DEF (afdf096e...); the later commits move one bench case and change
documents. The cell power miss is not repaired (README, section 3).
