..
   ============================================================================
   release_1_3_1.rst : metal-only fix and sign-off runs of release 1.3.1
   ============================================================================

=============
Release 1.3.1
=============

1. Fix
======

Release 1.3.1 makes SFD_TIMEOUT = 0 disable the SFD timeout, in metal alone
on the routed release 1.3 layout (specification, section 14). make rebuilt
release 1.3 from rtl/ and found its final DEF equal to the released one
(MD5 80d8d65ca229a4e69557b90fa7d98d90, ``make eco-start``). The patched RTL
was synthesized with the project's script (85,377 cells, against 84,628 for
release 1.3).

eco/fix_patch.py compared the 40,274 register and output endpoints of the
start netlist with the patched synthesis on 4,096 patterns, with the eight
SFD_TIMEOUT bits of the core's configuration copy cleared together in half
of them. Eleven differ: the state bits 0 and 1, sfd_arm, timer_words 0 to
5 and timer_symbols 0 of edrx_ctrl, and stat_sfd_expiry of edrx_frame. Of
every net in their cones, one alone gives the new function when gated by
the zero test: _002463_, the maj3 output that compares the symbol count
with SFD_TIMEOUT, read by the state logic (_056287_, nand2_2) and by the
timer's enable (_076813_, and3b_1). The patched start then equals the
patched synthesis at all 40,274 endpoints on the same patterns.

The zero test and the gate were mapped onto eight spares of the two
clusters nearest their pins, as listed below (``make spare-report``). The
distance is from the cluster's cell centroid to the centroid of the pins
that the group joins.

=========  ==============  ==========  ==========================================  ========
Cluster    Cell            Master      Function                                    Distance
=========  ==============  ==========  ==========================================  ========
c12_r06    nor2_2_1        nor2_2      NOR of SFD_TIMEOUT bits 0 and 1             96.0 um
c12_r06    nor2_2_0        nor2_2      NOR of bits 2 and 3                         96.0 um
c12_r06    nand2_2_0       nand2_2     any of bits 0 to 3                          96.0 um
c12_r07    nor2_2_0        nor2_2      NOR of bits 4 and 5                         89.7 um
c12_r07    nor2_2_1        nor2_2      NOR of bits 6 and 7                         89.7 um
c12_r07    nand2_2_0       nand2_2     any of bits 4 to 7                          89.7 um
c12_r06    o21ai_2_0       o21ai_2     NOT (term AND (any low OR any high))        71.3 um
c12_r06    inv_2_1         inv_2       the gated term, to the two former readers   71.3 um
=========  ==============  ==========  ==========================================  ========

The start gate _056286_ still drives the term, so no start gate was left
without a load. eco/fix.tcl made the edits in a scratch session from the
start DEF, held the other 112,367 nets as special wiring, and routed the
19 nets whose pins changed with global and detailed routing: 0 router
violations and 0 antenna violations, 1,620 um of wire, none on a reserved
met3 track (``make layout-rules``). eco/splice_def.py put their wiring into
the start DEF, and the whole stage took about a minute. The nets are listed
below (``make eco-nets``); the configuration bits and the tie nets were
routed anew as a whole.

==============================  ====  =========
Net                             Pins  Routed um
==============================  ====  =========
_002463_ (term)                 2     111.4
sfd_timeout_fix_term            3     94.3
sfd_timeout_fix_term_n          2     14.0
sfd_timeout_fix_high_any        2     157.7
sfd_timeout_fix_low_any         2     3.4
four NOR outputs                2     1.8 to 14.4
u_cfg_sync.cfg[49] to [56]      4, 5  129.3 to 144.9
spare_c12_r06_tie, _r07_tie     23,   48.4, 55.9
                                27
==============================  ====  =========

2. Paths and antennas
=====================

The worst paths through the fix, on the hand-off netlist and parasitics
(``make eco-paths``, the project's sta run without the sign-off's
derates), are listed below. The term's path lost 0.87 ns of setup to the
detour through cluster c12_r06 and keeps more than 1 ns.

===============================  =============  =============  ============
Through                          Setup ss (ns)  Hold ff (ns)   Release 1.3
===============================  =============  =============  ============
_056286_/X (term)                +1.069         +0.767         +1.939, +0.623
o21ai_2_0 and inv_2_1 (c12_r06)  +1.069         +0.705         --
zero test, c12_r06               +3.242         +0.705         --
zero test, c12_r07               +3.050         +0.725         --
===============================  =============  =============  ============

The router's antenna check found 0 violations on the 19 nets, and the
sign-off's antenna check on the hand-off GDS passed. No jumper, spare buffer
or diode was needed.

3. Frozen figures and masks
===========================

The release 1.3.1 configuration compares the layout with the rebuilt
release 1.3 DEF, keeping base_layers, clock_tree, pins, pin_order and
outline, and met5 and via4 through its layers key. Its figures are listed
below.

================  =====  ==========================
Figure            Value  Bound
================  =====  ==========================
cells_added       0      0 (base_layers)
cells_removed     0      0
cells_resized     0      0
cells_moved       0      0
nets_rerouted     19     at most 19 (goal)
================  =====  ==========================

The mask XOR of the two final GDS files (``make gds-xor``) found every
layer below mcon, the macros, via4 and met5 equal, with all 501,341
placements and 385 cell definitions, and listed the changed masks below.
The li1 layer holds 8 more shapes, the pads of new mcon vias, which lie
inside the cells' li1 pins, so its XOR is empty. ``make gds-xor-bad`` shows
a copy with one poly shape moved failing on poly alone.

=============  =========  ==========  =======
Mask           Layer      XOR shapes  um2
=============  =========  ==========  =======
mcon           67/44      343         1.719
met1           68/20      1,058       50.748
via            68/44      155         1.940
met2           69/20      492         107.368
via2           69/44      35          1.024
met3           70/20      74          78.172
via3           70/44      8           0.320
met4           71/20      12          63.103
=============  =========  ==========  =======

4. Runs
=======

The runs on the work tree at commit 03e313c are listed below. Later
commits change the spare handling of the own proof for the netlist with
supplies, add reports and records, and leave the layout and views as they
are.

==============================================  ===================================================
Run                                             Result
==============================================  ===================================================
signoff run signoff/edrx_1_3_1.toml --record    SIGNOFF OPEN, 31 passed, open: mutants; levels
(-j 10), 46 min                                 and record not applicable (first record)
make equiv NETLIST=build/views/edrx.v           equivalent to the patched RTL, 48 s
make supply-checks                              edrx_pwr.v equivalent (60 s), scan shift and
                                                reset pass
make eco-equiv-old-bad                          no answer after 702 s (listed miss, see below)
make eco-old-netlist-bad                        release 1.3 netlist fails sfd, enable and resets
                                                on CORE_STATE, as it must
make gate-check, gate-check-netlist             12 of 12 runs pass on each
make scan-sim, reset-sim                        pass on edrx.v (16 chains at traced lengths)
make layout-rules, clock-report                 pass; clock 0.148 / 0.120 ns ss, 0.071 / 0.099
                                                ns ff (registers / macros)
make check-floorplan, spare-report(-placed),    pass; 8 spares used, reach 107.28 um
pin-check, sram-slew
make gds-xor, gds-xor-bad                       pass; the moved poly shape fails
make power-breakdown                            every part within 0.1% of the report
==============================================  ===================================================

The sign-off's report lines were these:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 342 s
   PASS  frozen       7 of 7 items passed, 527 s
   OPEN  mutants      1 of 2 items passed, 1645 s
   PASS  drc          3 of 3 items passed, 2700 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       1 of 1 items passed, 72 s
   SIGNOFF OPEN edrx_1_3_1 (not signed off): 31 passed; open: mutants;
   not applicable: levels, record

The own proof of the release 1.3.1 netlist against the release 1.3 RTL
must fail and gives no answer instead: the designs part only once a
detection has put the receiver in SFD with SFD_TIMEOUT = 0, far deeper than
the checker's search from reset, and the checker names a difference only
with a trace (tools/README.rst, section 6). The target fails, as a check
without an answer must, and stays in as a listed miss. The gate-level runs
of the release 1.3 netlist on the release 1.3.1 bench show the difference.

The release commit ec42681 was then run from a fresh clone with an empty
build folder, placed where the lock check finds the specification's
locked limits, as listed below. A first clone run was stopped by the
machine running out of memory while the CI rehearsal ran beside it, and is
not counted.

==============================================  ===================================================
Run                                             Result
==============================================  ===================================================
make signoff, 91 min                            SIGNOFF OPEN, 32 passed (lock, frozen, rebuilt,
                                                record 21/21), open: mutants 25/30, control 19/20;
                                                own checks pass but eco-equiv-old-bad (no answer,
                                                722 s)
the bad targets, gds-xor-bad among them         each fails its bad input, as it must
signoff run ... --release -j 8, 49 min          SIGNOFF FAIL, 32 passed, failed: mutants
.ci/run (empty HOME, 4 threads), 47 min         ci: all steps passed
==============================================  ===================================================

The clone's release 1.3 DEF was 80d8d65c..., the released one, and its
release 1.3.1 DEF fd10971e..., the work tree's.

5. Mutants
==========

On the release 1.3.1 sources the sign-off drew the same mutants as at
release 1.3 and caught 25 of 30 (bar 26), with survivors 19, 24, 25, 27
and 33; none of the draw falls on the new zero test. The control draw
caught 20 of 20 in the recorded run, with mutant 98 (d2_switch without
reset) set aside by rule, where a run of the mutant check alone and both
clone runs left it a survivor (19 of 20). The sign-off's report
shows no analysis without an answer on 24, 25 or 27 (its proof logs of
them are empty), so the pending row keeps its own reasons.

6. Before and after
===================

The whole sign-off's figures of release 1.3 (fresh clone of e4e6d9c) and
release 1.3.1 (work tree) are listed below.

================================  ================  ================
Figure                            Release 1.3       Release 1.3.1
================================  ================  ================
Setup at ss                       +0.310 ns         +0.309 ns
Hold at ff                        +0.100 ns         +0.100 ns
Power, block                      100.716 mW        100.717 mW
Power, cells                      35.305 mW         35.306 mW
Clock power                       13.503 mW         13.504 mW
IR drop                           0.457%            0.457%
Placed cells                      111,216           111,216
Synthesized cells                 84,628            85,377
Wire length                       5,468,705 um      5,470,019 um
Vias                              934,453           934,527
Clock skew, latency at ss         0.368, 3.564 ns   0.369, 3.564 ns
Router and DRC violations         0, 0              0, 0
Frozen cells changed              --                0
Nets rerouted                     --                19
Mutants, control                  25/30, 19/20      25/30, 20/20
================================  ================  ================

The worst setup path is the same in both runs, from
u_frame.u_first_path.weight[60] to u_frame.u_sfd.ref_total[7], and lost
1.4 ps. No net of the fix is on it; coupling to the new wires in the
extraction is the likely cause, which was not traced further. Nothing
failed but the mutant check and the proof against the release 1.3 RTL.
