..
   ============================================================================
   design_review.rst : review findings, fixes and covering tests
   ============================================================================

==============================
EDRX plan: review findings
==============================

1. First review
===============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each row below gives the failing case, its
severity, the fix taken into the specification, and the bench run, assertion
or flow run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Only the winner's lane was cleared after a pass, so losing lanes kept
       their sums and the statistic grew by about 1.0 a group on noise.
     - High
     - Every lane runs a zero-filling revolution with its clock on after
       every pass and once after reset (specification 2.4).
     - Bench run noise (ten noise-only groups at a ratio of 2, then a frame; DET_INFO read after each group)
   * - 2
     - A searching receiver could not be disabled or reconfigured, and a
       false detection could raise rx_sfd after the disable.
     - High
     - The enable crosses as its own level and is obeyed in every state.
       Other writes take effect at the next IDLE (specification 3).
     - Bench run enable (disable after three groups, new code, re-enable)
   * - 3
     - A reset of one side alone left configuration and status out of step.
     - High
     - Pending flag, holding copy that presetn does not clear, status toggle
       reset with the core (interface 4.2 to 4.5).
     - Bench runs resets and regs (each reset alone in traffic, accesses right after each release)
   * - 4
     - Code sidelobes at 16-bin shifts were taken for early paths.
     - High
     - First path on D(t) = C(t) - C(t - 16), at most 15 bins before the
       peak (specification 2.7).
     - Bench run firstpath (first path at 0.4 of the strongest, 6 bins earlier)
   * - 5
     - The first PHR chips passed before the demodulator started.
     - Medium
     - The data-phase units read the bus delayed by three stages
       (specification 2.10).
     - Bench run sfd (first PHR burst at hop 0 after an SFD ending on chip 0)
   * - 6
     - The combiner window and pre-roll could not supply shifts of 6 bins.
     - Medium
     - 20-bin window of five chunks, 129-cycle pass with three lead cycles
       (specification 2.3).
     - Bench run drift (steps of -2.0, -1.5, +1.0 and +2.0 bins a segment, energy only at bins 492 and 493 of segment 2 and 490 and 491 of segment 3)
   * - 7
     - The SFD energy stage could not close at the slow corner.
     - Medium
     - The SFD detector sits beside the bus stage, with six stages and the
       logic split over them (specification 2.9).
     - Placement timing report into u_frame.u_sfd, every run's
       sfd_latency figures
   * - 8
     - The plan's utilization differed from the flow's and sign-off's.
     - Medium
     - Utilization counts cells and macros over the core, and the die is
       held under 7 mm2 (floorplan document).
     - Floorplan check on every placement, goal die_area_um2 (6.021 mm2
       in the first whole sign-off)
   * - 9
     - One latency figure a run could not see a change between frames.
     - Medium
     - Every run prints sfd_latency_min and sfd_latency_max over its frames.
     - Every bench run prints both figures. A copy of the RTL that delays
       rx_sfd in every second frame failed the bench with a latency of 7
   * - 10
     - The ceiling of 180,000 cells can never fail at this size.
     - Medium
     - Not changed: the ceiling is twice the estimate because synthesis
       settings alone move the count by half.
     - Synthesis counts in the runs table
   * - 11
     - A profile refresh after the SFD moved the timestamp.
     - Low
     - Profile, first path and timestamp frozen at the SFD match
       (specification 2.6).
     - Bench run preambles (search started 26 symbols before the preamble)
   * - 12
     - The mode was named by a PRF that the receiver cannot decode.
     - Low
     - The mode is named by its mean PRF of 15.6 MHz and its rates.
     - Frame generator check, bench run rates
   * - 13
     - The SRAM read pins cannot drive a capture register 0.5 mm away.
     - Low
     - Each capture register sits within about 100 um of its pin.
     - Sign-off electrical check on the routed layout (19 of 19 items
       pass) and the timing of every SRAM read path (setup met at ss)

2. Second review
================

A second reading of the plan and the requirements gave the cases below.
Each was worked through the design as it stands, and the outcome is given
with the test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 12 30 24

   * - No.
     - Case
     - Outcome
     - Fix or reason
     - Covered by
   * - 1
     - After a core reset alone with the receiver enabled, the enable
       reached the core before the configuration, and the core searched
       with reset values.
     - Fixed
     - A rising enable reaches the core only after the pending transfer is
       acknowledged, and the core holds IDLE while a transfer is pending
       or in flight (interface 4.4).
     - Bench run resets, and the APB unit tests of every write and enable
       spacing
   * - 2
     - The SFD threshold ignored the noise energy, so at low SNR a zero
       symbol read as one.
     - Already handled
     - The threshold lies midway between the preamble average and the
       noise measured at the code's zero positions (specification 2.9).
     - Bench run sfd (noise mean 4 a chip, pulse 3)
   * - 3
     - The code phase belonged to segment 0 and was not moved by the drift
       before the SFD.
     - Already handled
     - Symbol starts follow o(m) from the middle of segment 0
       (specification 2.8).
     - Bench run drift (+1.0 bin a segment, a full group ending 14 symbols
       before the SFD)
   * - 4
     - Reserved met3 tracks ran 0.34 um from the rail centres, so every
       strap's via pads blocked them.
     - Fixed
     - The setup step takes the track phase 1.02 um from the rails, and the
       check includes supply wires and via pads.
     - Run record on the reserved met3 tracks, floorplan check
   * - 5
     - A configuration write made during a transfer was lost when the
       acknowledge cleared the pending flag.
     - Fixed
     - The flag is cleared when the holding copy loads, a later write sets
       it again, and the core does not leave IDLE until the second
       transfer ends.
     - Bench run noise (a DET_RATIO write seven cycles after a CODE write)
   * - 6
     - A disable during a correlation pass left old sums in the lanes.
     - Fixed
     - A stop during a pass, unload or clearing revolution starts a full
       clearing revolution (specification 2.4).
     - Bench run enable (disable about 60 cycles into a pass)

3. Findings of the model
========================

The reference model, run on the specification before the RTL, found three
faults that the reviews had not. Each was fixed in the specification and
the model, and the RTL was written to the fixed text.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - No.
     - Case
     - Fix
     - Covered by
   * - 1
     - The default drift steps had no zero step, so a frame without drift
       was tracked a quarter bin a segment off and 24 of 30 such frames
       were lost.
     - Defaults half a bin a segment apart with zero included.
     - Bench run regs (reset values), every frame without drift
   * - 2
     - A profile refresh could halve or double the weight scale while the
       SFD averages kept the old scale, and the SFD was missed.
     - Both averages are scaled by the ratio of the weight sums at the
       switch.
     - Bench run preambles (refreshes before the SFD), unit runs of the SFD
       detector across a refresh
   * - 3
     - A detector armed by a false detection on noise matched within 80
       symbols in about one case in ten.
     - A match needs the preamble average 3/8 above the noise reference.
     - Model trials (1 in 300 with the guard)

4. Closure review
=================

A review of the first signed-off layout (commit 65f258f) asked that every
weakness rest on a run rather than on reading, and that the estimates be
bounded. Its findings are listed below with the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Mutants 19, 24, 25, 27 and 98 survived, and the reasons given for
       them rested on reading the RTL.
     - Medium
     - The bench run aborts drives mutants 25 and 98 where they part from the
       design and kills neither, since no output shows them. The
       equivalence checker proves mutants 24 and 25 equal to the design on
       their smallest units; 19, 27 and 98 got no answer and stay open.
     - make mutant-proof and the sign-off mutant check (26 of 30 and 19 of
       20), run record Surviving mutants, bench case and proofs
   * - 2
     - The SRAM address and mask pins were excused from the view's 0.04 ns
       slew limit, every other SRAM input was held only to 1.0 ns, and the
       excuse's reason was not exact. The first layout with drivers beside
       the pins still read 0.145 ns at ss on the end macros' address pins.
     - Medium
     - A buf_4 and buf_12 pair beside every switching SRAM input, the end
       macros 39.56 um inside the core edges, the tree's own leaf buffer on
       every SRAM clock pin, and a bound of 0.070 ns at ss and 0.040 ns at
       ff derived in the plan, section 8.1.
     - make sram-slew on the routed layout: 0.068 ns at ss and 0.031 ns at
       ff, and its bad case fails (run record SRAM input slew)
   * - 3
     - Sign-off reported 100.0 mW of its 142.1 mW in the macros, against
       6 mW a macro in the limits, and the make-up had not been read.
     - Low
     - Sign-off adds the limits' 6.0 mW a macro to the view's own 4.0 mW,
       so the macros read 100.0 mW. The static IR analysis used the same
       10.0 mW a macro, above the 6 mW, so there is no miss. The cells take
       41.9 mW against the 80 mW estimated. The make-up stands in the plan,
       section 7.5.
     - Power and ir checks of the whole sign-off at commit c35f6c3
       (141.9 mW, IR drop 0.69%)
   * - 4
     - The clk tree was 3.37 ns deep at ss (35% of the period), and the
       registers used 0.172 of their 0.192 ns offset bound.
     - Medium
     - Causes read from the routed tree (balancing stages behind the seven
       clock gates, a 1.6 ns trunk from the west edge, slow leaf nets in
       the band). The SRAM clock pins are driven by the tree's own leaves.
       Latency fell to 3.17 ns routed, but the registers' spread grew, and
       the clock report's 2% bound is missed by 1 ps (listed).
     - Clock report and sign-off clocks check (run record Clock insertion
       delay)


5. Release 1.0.1 review
=======================

A review of release 1.0 asked that the block be signed off as a whole,
with the files that ship as the files that were judged. Its findings are
listed below with the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The clock report missed its own bound on the latest clk registers
       by 1 ps at ss (0.193 ns against 0.192 ns).
     - Medium
     - Three clkbuf_1 balancing stages of the branch north of the band came
       out slower once extracted, while the rest of the tree came out
       faster. A step after detailed routing extracts the layout and
       resizes the top buffer of a late branch until the latest register
       lies within 0.150 ns of the mean.
     - make clock-report: 0.133 ns at ss, 0.063 ns at ff (run record Late
       clk branch north of the band)
   * - 2
     - DRC, LVS and antennas judged the merged GDS, while the shipped GDS
       adds drawing metal under every pin shape.
     - Medium
     - The sign-off configuration reads build/views/edrx.gds.
     - Sign-off drc and lvs on the hand-off GDS, first on the release 1.0
       layout (0 violations, 10 of 10 LVS items), then in the release runs
   * - 3
     - The shipped netlists were neither simulated nor proved.
     - Medium
     - The equivalence proof, the scan shift through all 16 chains and the
       reset run read the hand-off netlist, and supply-checks runs them on
       the netlist with supplies.
     - make equiv, scan-sim, reset-sim and supply-checks in make signoff,
       and their bad modes (doc/verification.rst section 1)
   * - 4
     - Mutant 19 (a clock gate that never closes) survived because no port
       shows it, and mutants 27 and 98 had no proof.
     - Medium
     - A monitor in the testbench judges every cycle of the seven clock
       gates and needs each seen open and closed. It fails every run with
       mutant 19. Mutant 27 is proved with a relation on index_j. Mutant
       98 stays without an answer.
     - make gate-check, gate-check-netlist and gate-check-bad, make
       mutant-proof (run record Surviving mutants, bench case and proofs);
       the sign-off mutant check still gives 26 of 30 and 19 of 20

6. Release 1.1 gating plan review
=================================

The clock-gating plan of release 1.1 (specification, section 11) was
worked through cycle by cycle against the release 1.0.1 RTL, its placed
layout and its timing and power reports. Its findings are listed below
with the check that would cover each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - One gate a group, placed as the tree's last stage above its
       registers, cannot drive them. The 544 window registers present
       0.90 pF of clock pins at ss, the configuration copy 0.30 pF and the
       status copy 0.26 pF, before any wire, against 0.334 pF, the largest
       load of sdlclkp_4 in the library (about 1.3 ns of delay and a
       1.4 ns edge there). In the release 1.0.1 placement the combiners
       lie beside the windows and not beside their lanes. The registers of
       combiner 0 span about 1,000 um east-west and the SFD detector's
       active weights about 880 um.
     - Medium
     - Each gate gets a load limit near that of a leaf buffer (about
       0.1 pF). Every group is split by region into gates of at least 16
       registers that share its enable, or the tree buffers below each
       gate and balances the branch as it does for the lanes. The number
       and places of the gates follow from the placed registers and are
       stated in specification 11.3.
     - make clock-report at ss and ff, the sign-off electrical check
       (slew, capacitance, fanout), and the clock-gate monitor extended
       to every added gate
   * - 2
     - The worst setup paths of release 1.0.1 at ss start at registers
       that the plan gates: act_weight[2] to the demodulator's
       product_diff at 0.179 ns, and combiner profile registers to the
       lane rings at 0.226, 0.280 and 0.284 ns (run record Release 1.0.1,
       section 5). Path 1 already launches 0.34 ns later than it
       captures. The gate's own delay is at least 0.23 ns at ss, so a
       gated branch one stage deeper than today's leaf fails these paths,
       and the clock report's bound of 0.192 ns does not prevent it.
       Specification 11.4 times only the enable paths.
     - Medium
     - Each new gate is fed from a point of the tree early enough that
       its registers keep their release 1.0.1 insertion delay, and
       specification 11.4 lists the paths out of every gated group with
       their slack. Where a branch cannot be held, act_weight moves to an
       earlier leaf or gets a stronger driver, as the run record proposes.
       Hold at ff from the readout into the window registers (0.113 ns)
       is held the same way.
     - Sign-off timing at ss and ff on the release layout, and make
       clock-report
   * - 3
     - A mutant that holds the window gate, a combiner gate or a macro
       gate open (enable or test pin stuck at 1) gives exactly the release
       1.0.1 behaviour, which by specification 11.2 and 11.3 changes no
       port, so no bench case can catch it. The sign-off's own proof and
       its setting aside of a gate's test pin did not finish on this
       design (mutant 19, a test pin stuck at 1, stayed a survivor), and
       the full draw already stands at its bar of 26 of 30. Section 11.5
       names neither the mutant check nor the answer to a survivor, and
       keeps the bench and vectors of release 1.0.1 without allowing new
       cases in new vector files.
     - Medium
     - Specification 11.5 names the mutant check, the equivalence of the
       hand-off netlist and every own check as at release 1.0.1. It states
       that these 25 gates are seen only by the clock-gate monitor, and a
       survivor on one of them is listed with that reason. The status,
       configuration and weight copies keep no hold multiplexer, so a gate
       held open there changes its register, and a survivor there or
       elsewhere is answered by a new case in new vector files.
     - Sign-off mutant check of the release run, make gate-check and
       gate-check-netlist with open and closed counts for all 35 gates,
       make mutant-proof for a survivor
   * - 4
     - The order of the gates, their duties and the 6.5 mW saving are
       taken from the run record Power breakdown, which the repository
       does not hold, and section 11.5 asks for no figures before and
       after. The saving then cannot be traced to the gates, and the macro
       share, which is an estimate, cannot be told from the register
       share.
     - Low
     - Add the record, made from the release 1.0.1 power check's table by
       instance. It gives the figures that the plan uses (3,483 ungated
       clk flip-flops at 12.5 mW, windows 1.83 mW, combiners 1.64 mW,
       status copy 0.58 mW, configuration copy 0.51 mW, active weights
       0.30 mW). Section 11.5 asks for the power parts, clock power,
       buffer count and insertion delay before and after.
     - Power check of the release run with its parts before and after in
       the run record, and make clock-report

The fixes were taken into the specification (sections 11.3 to 11.5) and
the runs of release 1.1 read as follows. The tree buffers below each gate,
and every gated group lies within 0.164 ns of the registers' mean at ss
(finding 1). The worst setup slack at ss is +0.278 ns, against +0.179 ns
at release 1.0.1, so the paths from the active weights and the combiners
hold (finding 2). The sign-off mutant check gave
25 of 30, with the survivors listed in doc/verification.rst section 5
(finding 3). The run record Power breakdown holds the figures that the plan
uses, and the run record Release 1.1 the parts before and after
(finding 4).

7. Review of the power recovery plan
====================================

A review of the first draft of the power recovery plan gave the three
findings listed below, numbered on from those of section 1, before the
plan became section 11 of the specification. Each row gives the fix taken
and the run that covers it, from the runs of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 14
     - One sdlclkp_4 per macro driving both clock pins, 397.5 um apart,
       gives about 0.32 ns edges, and even one pin about 0.12 ns, against
       the SRAM input slew bound of 0.070 ns.
     - High
     - One gate for each clock pin, clk0 on p0_en and clk1 on p1_en. Each
       pin keeps a buf_12 beside it, which its gate alone drives from
       8 um away on a trunk net.
     - make sram-slew with the clock pins: 0.065 ns at ss and 0.029 ns at
       ff. make clock-report with every macro clock pin: 0.182 ns at ss
       and 0.137 ns at ff. make layout-rules: every trunk on met3 and met4
   * - 15
     - The macro view charges every clock edge whatever csb is, so gating
       the macro clocks alone meets a block goal of 120 mW, whatever the
       register gating saves.
     - Medium
     - A goal of its own on the cells (clock tree and gates, flip-flops
       and other logic), 37.0 mW or less from 41.9 mW, and the block at
       115 mW or less. The macro share is stated as an estimate on the
       typical-only view.
     - The sign-off's power check and its goals cell_power_mw and
       power_mw, with the parts before and after in the run record
       Release 1.1
   * - 16
     - A mutant that holds a new gate open changes no port if the
       registers behind it keep a hold multiplexer, and the locked bench
       cannot take a new check.
     - Medium
     - Gated registers keep no hold multiplexer, so a gate held open on
       the status, configuration or weight copies changes its register.
       On the windows, the combiners and the macro ports it changes no
       port, and only the clock-gate monitor sees it. A survivor is
       answered by a new case in new vector files where one can reach it.
     - The sign-off mutant check (25 of 30 and 19 of 20, survivors listed
       in doc/verification.rst section 5), make gate-check and
       gate-check-netlist with open and closed counts for all 35 gates,
       make gate-check-bad

Later note on 16: the fix missed that the sign-off takes at most twelve
bench runs, all twelve of them locked cases at release 1.1, so no new run
could be added. The case that catches the configuration gate held open was
left out, and the mutant check of release 1.1 caught 25 of 30 against a
bar of 26. The lock was lifted for release 1.2, whose cases go into the
existing runs' vector files (section 8, finding 18).

8. Review of the functional ECO plan
====================================

A review of the ECO plan of release 1.2 against the requirements, the
released specification, RTL and sign-off configuration gave the five
findings below, numbered on from section 7, before the plan became section
12 of the specification. It found the counters' crossing latency (about 7
``pclk`` cycles against 16), the write to 0x064, the reset and first-read
behaviour, the power goals and the spare area sound. Each row gives the fix
taken and the run that covers it, from the runs of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 17
     - A new held bit placed by its fan-in lands in the band, over 418 um
       from the held gate's leaves; a wire to a leaf moves its sinks by
       0.06 to 0.11 ns, a buffer adds a stage, and the gate's output net
       clocks the bit a stage early, where the clock report had 0.028 ns
       left.
     - High
     - Each new register sits among the existing registers of its own
       branch (counters among stat_frames, held bits among the held bits,
       status_apb bits among status_apb), spread over them, and its CLK
       joins the leaf of that branch whose flip-flops lie nearest, never
       the root or a net that feeds a clock gate. The clock report runs
       inside the round before routing.
     - The clock report inside the round and make clock-report at ss and
       ff on the ECO layout (run record Functional ECO); the [frozen]
       check's added cells and the round's list of added cells with their
       places (eco_changes.txt)
   * - 18
     - The twelve bench runs are all locked cases, none reads 0x064, so
       the bench, gate-level and mutant checks would never read
       SEARCH_STATS.
     - High
     - The lock is lifted for release 1.2; the new traffic and reads go
       into the existing runs' vector files, made by the patched model,
       and every run keeps its checks.
     - The sign-off bench and gate-level checks with SEARCH_STATS reads in
       eleven runs (Verification plan, section 6), and the mutant check's
       counts in the run record Release 1.2
   * - 19
     - DETECTIONS was defined both as entries into SFD and as detections
       whose first path ended: 1 against about 31 on a 32-group preamble.
     - Medium
     - DETECTIONS counts the changes from SEARCH to SFD; a refresh in SFD
       is not counted; a detection in the cycle of a timeout counts as
       that timeout and the next entry once. Rows of the ordering table
       (Interface, section 4).
     - The preambles run (a 256-symbol preamble, seven refreshes, counted
       once) and the noise run (16 detections each timing out). The
       detection in the very cycle of a timeout is not placed by the
       model; listed in the Verification plan, section 6
   * - 20
     - A spare dfrtp_1 has no scan pins, so a fix that uses one leaves a
       functional register on no chain.
     - Medium
     - The spare flip-flops are sdfrtp_1 with D, SCD, SCE, CLK and
       RESET_B tied; they take the padding rule, and a fix stitches one
       into the passing chain and has its clock hookup judged by the clock
       report.
     - make spare-report (every cluster with its cells), and the
       integration notes on a metal fix
   * - 21
     - A new status_apb bit beside the report synchronizer would be
       stitched after its first stage, which would then drive a second
       flip-flop and fail the crossing rule.
     - Medium
     - The stitcher never takes a link that leaves a synchronizer stage
       other than the last, and takes the next cheapest.
     - The sign-off crossings check on the ECO layout and the scan shift
       run of both hand-off netlists at the new chain lengths

9. Review of the re-implementation plan
=======================================

A review of the re-implementation plan of release 1.3 against the
requirements, the released specification, RTL, flow and sign-off
configuration of release 1.2 gave the four findings below, numbered on
from section 8, before the plan became section 13 of the specification. It
found the padded masters (15 join the 76, and no heavily used master
changes class), the area of the padding (about 0.2 points), the pin order
and outline, the place of the rule step before every legalization and the
bench's time (4.1 of 40 s) sound. Each row gives the fix taken and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 22
     - Spare clusters made after global placement as plain placed cells
       can be moved by detailed placement, the clock tree, repair and the
       clock balance, while release 1.2 met the reach at 107.67 um
       against about 110 um. Tile column 13, rows 9 and 10, has free rows
       only in an 11.56 um strip beside the halo of u_seg_b3, narrower
       than one padded sdfrtp_1 (12.42 um). When other cells took that
       strip first, a site lay 114.19 um from a cluster.
     - Medium
     - The clusters are placed FIRM at once, after the scan stitch (which
       takes every cell with an SCD pin) and before detailed placement.
       The cluster of that tile is placed before the channel between
       u_seg_b2 and u_seg_b3 fills, or the nearest tile takes it. The
       spare report runs on the placed layout too (specification 13.2).
     - make spare-report-placed on the placed layout and make
       spare-report on the routed layout, both in CI, with every cluster
       FIRM
   * - 23
     - A check of every output in every cycle fails where the interface
       states the idle value wrongly or not at all. The text has
       apb_pready high only in the access phase, while the RTL holds it
       high from the end of reset on, so a bench written from the text
       fails every run at the first idle pclk cycle. The RTL ties
       scan_out low and the stitched netlist drives it from the chains,
       so a check against zero fails at gate level. apb_prdata between
       transfers is not stated.
     - Medium
     - The interface states the value of every output in every cycle as
       the RTL drives it, with the apb_pready text corrected. The scan
       ports stay out of the functional check (specification 13.3).
     - The bench's every-cycle output check in all runs, on the RTL and
       at gate level
   * - 24
     - Once the [frozen] table goes, nothing holds the pins. A recorded
       comparison of abstracts cannot fail, and the sign-off's rebuilt
       check compares the built abstract only with the newly committed
       one, so a moved pin would pass. The antenna areas of the pins also
       change with placement (release 1.0.1 to 1.1: gate area on clk 2.97
       to 0.99, diffusion area of rx_data[0] 1.782 to 0.891), so an
       antenna check made with the release 1.2 abstract does not hold for
       release 1.3.
     - Medium
     - The project's own comparison of every pin's layer, shape and
       position, the pin order and the outline with a pin table of
       release 1.2, generated from its abstract and committed with its
       generator, and seen to fail on a moved pin. The integration notes
       list the pin antenna areas that changed (specification 13.3).
     - make pin-check (tests/cases/pins_release_1_2.csv, generated by
       scripts/pin_table.py from the release 1.2 abstract) in make
       signoff, and make pin-check-bad, which must fail on a moved pin;
       the list of changed antenna areas in the integration notes
   * - 25
     - The fault patch of the marker latency edits the patched copy of
       edrx_byte_out.sv under build/eco, which release 1.3 no longer
       builds, so the sign-off's fault check cannot apply it and fails.
     - Low
     - The patch moves to rtl/ with the other release 1.2 patches
       (specification 13.3).
     - tests/faults/late_sfd.patch on rtl/, applied by the sign-off's
       fault check in make signoff

The review also found that the mutant draw depends on the text of each
mutated expression, so on the release 1.3 sources it is expected to fall
as at release 1.2, with 25 of 30 caught and the same five survivors, none
of which a port shows. The run with the release bars then ends in SIGNOFF
FAIL unless a better test catches one. Specification 13.3 states that
outcome.

10. Review of the metal-only fix plan
=====================================

A review of the metal-only fix plan of release 1.3.1 against the
requirements and the plan, with the sign-off's help on the [frozen] table
and on ECOs, gave the two findings below, numbered on from section 9,
before the plan became section 14 of the specification. It found the
function at its limits and mode changes, the frozen keys, the masks, the
antennas, the reserved tracks and the spare cell types and reach sound.
The timing of the new routes cannot be settled from the documents, which
give no slack for the control paths, so the whole sign-off on the fixed
layout decides it (run record Release 1.3.1). Each row gives the fix taken
and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 26
     - The wrap case never wraps the symbol count. With SFD_TIMEOUT = 0
       and a 1,024-symbol preamble whose SFD comes more than 256 symbols
       after the detection, every later group of 32 symbols still detects
       in SFD, refreshes the profile and restarts the count, which peaks
       near 34 and never passes 255. The case passes whatever the design
       does at the wrap.
     - Medium
     - After the detection, more than 256 symbols with no detecting group
       (zero energy), then a fresh preamble of at least 64 symbols, the
       SFD and a whole frame, decoded in full with DETECTIONS + 1 and
       SFD_TIMEOUTS unchanged. The case with a disable in SFD gets the
       same silent stretch (specification 14.5).
     - That case in one of the twelve bench runs, on the RTL and on the
       hand-off netlist, in the release 1.3.1 sign-off
   * - 27
     - Nothing holds the wiring of the nets that the fix does not touch.
       The router moves neighbouring nets and clock trunks unless they are
       held. If the hold misses a net and a trunk segment is rerouted on
       met3 or met4, the frozen clock_tree item (cells, places and sinks),
       the met5 and via4 layers, the mask XOR, the trunk rule report and
       the clock bound all still pass, and nets_rerouted is only recorded.
     - Low
     - The fix script lists the nets whose pins change, and a goal in the
       release 1.3.1 sign-off configuration bounds nets_rerouted to that
       count (specification 14.5).
     - The [frozen] check's figures against that goal in the release
       1.3.1 sign-off

11. Review of the clock distribution plan
=========================================

A review of the clock distribution plan of release 1.4 against the
requirements, the plan, the run records Clock insertion delay and Clock
tree with gated SRAM clocks, the integration notes, the clock hooks and the
clock-gate monitor gave the five findings below, numbered on from section
10, before the plan became section 15 of the specification. It checked the
latency target against the slow library and kept 2.70 ns, since a
clkinv_16 pair stage over about 500 um of met4 gives about 0.33 ns/mm,
which brings the far-corner path of about 4.2 mm with the gate and one
leaf level to about 2.3 to 2.5 ns. Each row gives the fix taken and the
make target, script or section of the run record Clock distribution that
covers it, and says where that cover is still open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 28
     - In a balanced tree every sink carries the delay of the farthest
       branch. The plan's floor of 2.3 ns for the wire alone, with the
       gate (0.31 ns at ss) and one leaf level (0.32 to 0.45 ns), gives
       2.9 to 3.1 ns, and two local levels give about 3.4 ns, all above
       the 2.70 ns target.
     - High
     - The floor is derived from the slow library at 0.33 ns/mm, about
       1.4 ns plus the root stage for 4.2 mm, and the budget to 2.70 ns is
       written as trunk and top tree, gate and one leaf level. The swept
       and routed figures replace the estimates (specification 15.2 and
       15.10).
     - make stage-sweep and the run record, section 3, for the stage
       figures, the budget with routed figures in section 6, make
       clock-report for the mean at ss, and make clock-paths for the stage
       tables of the latest and the earliest sink of release 1.3.1 and of
       the designed layout (section 12). Open: the routed mean of the
       designed tree is 3.6 to 3.85 ns, so 2.70 ns is not met.
   * - 29
     - With the tree builder run below each gate alone, a lane copy of
       several hundred registers gets two local levels, a combiner copy
       one, and an SRAM pin only its gate and buf_12. The SRAM pins then
       arrive 0.2 to 0.7 ns before the register mean at ss, and the
       post-tree hook adds buffers or moves gates onto the designed
       levels.
     - High
     - Every register sees one fixed depth below its tap (gate copy or
       matched cell, one leaf driver, the sink), with groups sized so that
       a copy drives at most three leaf drivers over 260 um. Each SRAM
       gate keeps its buf_12 as the leaf level and hangs from its region's
       first tap through two small inverters that sizing sets. The
       designed tree's post-tree hook does not rewire its levels
       (specification 15.5 and 15.6).
     - flow/clock_tree.tcl, which builds the levels, and make clock-report
       at ss and ff on every register and SRAM clock pin, which passes on
       the layout at eb2fb75 (0.161 ns at ss, 0.065 ns at ff, section 11).
       make clock-paths counts the cells below each tap: 2 for every
       register and 4 for every SRAM clock pin on that layout (section
       12.4).
   * - 30
     - If the clock-gate monitor were locked with the testbench, its
       netlist form, which binds the 35 gate cells by their flattened
       names, could not count clones, and a clone that renamed the
       original cell would stop the netlist run from elaborating.
     - Medium
     - The monitor is not locked. The lock holds the testbench, its models
       and the vectors. One copy keeps the original gate cell and its
       name, the others are named <gate>_r<copy>, and a gate cell held
       enabled as a matched cell is named clk_match_r<number> and listed
       apart (specification 15.5).
     - scripts/gate_clones.py and make gate-check on a netlist
       (GATE_NETLIST), which passed 12 of 12 runs on the clone trial with
       every copy counted under its gate (section 7). make
       gate-check-clones-bad and make gate-check-bad must fail.
   * - 31
     - If clones cannot pass a check, a whole group gate at its centroid
       drives up to 577 registers spread over about 2,170 um and needs
       three levels. Without balancing buffers the 0.192 ns bound fails,
       and with them the 0.66 ns returns.
     - Medium
     - The fallback splits the gates per region in the RTL, one gate
       wrapper a region on a shared enable. A placed netlist with clones
       is taken through the checks before the layout relies on them
       (specification 15.5).
     - The clone trial of section 7, in which the sign-off's rtl and
       equivalence checks, scan shift, reset and the monitor pass, and
       the slack and clock checks failed and were mended in the flow
       without a new sign-off run. Open: the project's own proof gives no
       answer on the copies, so the fallback is needed, and the gates are
       not yet split per region in the RTL.
   * - 32
     - Leaf nets in the band route longer than the tree step estimates
       (register spread 0.113 ns estimated, 0.297 ns routed at release
       1.0.1), so the band regions, which hold most sinks and set the
       mean, come out late, and the outer strips (group adders, SRAM
       port 0 pins, status copy) more than 0.192 ns early. A post-route
       step that only speeds up late branches cannot slow them.
     - Medium
     - The leaf-net estimate is taken from the routed leaf nets of
       release 1.3.1, and a scripted trim after routing resizes the tap
       cells and the cells below them up or down (specification 15.7 and
       15.8).
     - make leaf-wire and section 4 for the estimate (wire capacitance
       1.05 times the estimate in and outside the band, so no band
       factor). flow/clock_trim.tcl with its before-and-after table
       clock_trim.txt, and make clock-report on the routed layout at ss
       and ff, for the trim. On the layout at eb2fb75, which meets the
       bound, the trim resized 445 cells and added no hold buffers, and its
       table is in section 13. On the earlier layout of section 8 it could
       not slow the early lane sinks and its hold repair added 1,919
       buffers.

The latency target is not met by any structure built so far, and the
default flow keeps the tree builder's tree until a designed tree beats it
(specification 15.10).

12. Review of the SFD detector repairs
======================================

The early/late loop and the exact profile switch of specification 2.5, 2.8
and 2.9 were reviewed by working frames through the reference model. Cases
are given as drift, symbols from the end of group 32 to the SFD, sub-chip
phase of the pulse and noise seed, on code 5 with a 1,024-symbol preamble
and sparse noise (mean 0.3). The rows below, numbered on from section 11,
give each finding and its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 33
     - A switch set K to 0, and the new grid, extrapolated from a group
       about 33 symbols back, started 1 to 2 chips off. At 0 ppm with a
       single path at half a chip (x = 8, seed 4) the -8 step won and the
       SFD never matched. 22 of 48 such frames were lost.
     - High
     - The tracked timing is carried across the switch (specification
       2.8, with the conditions of row 41).
     - Bench runs resets +then=halfchip and config +then=singlefast, and
       assertion a_move_kept in the SFD detector. Run record SFD detector
       repairs, section 4.
   * - 34
     - The stated residual drift of 63 ppm is untrue: a pulse that
       straddles two chips can send a frame to the step beyond the
       nearest (-10 ppm to -8, -120 ppm to 0).
     - High
     - The bound is stated as about 120 ppm (specification 2.8 and 9),
       and findings 1, 3 and 4 keep the detector on the pulses within it.
     - Bench run enable +then=singlepath. Run record SFD detector
       repairs, section 4 (random drift probe).
   * - 35
     - A loop move and a drift step one symbol later added up (+83 ppm,
       x = -4, phase 0.75, seed 2), and the SFD ones read 0.
     - High
     - A move is not made when one of the next three symbols ends with a
       drift step in the same direction (specification 2.8).
     - Bench run enable +then=singlepath (+83 ppm frame) and assertion
       a_ahead_settled. Run record SFD detector repairs, section 4.
   * - 36
     - One chip of misalignment lost a single-path frame (-198.7 ppm,
       x = 9, phase 0.82, seed 27): Es 448 against El 1,198.
     - High
     - The decision and R take the largest of Es, Ee and El, in the
       existing compare stage (specification 2.9). The noise guard trial
       was re-run.
     - Bench runs enable +then=singlepath and config +then=singlefast.
       Run record SFD detector repairs, section 4.
   * - 37
     - A core-side read is answered for up to 50 ns after the core reset
       asserts.
     - Medium
     - Not changed. The interface's section 4.2 lets the refusal start
       at the third rising edge of pclk, which leaves room for the
       two-stage synchronizer, and the window is listed in the README's
       open items.
     - Crossing report (run record Core reset toward the APB slave).
   * - 38
     - The order of the rescale and the update of R and N was not stated.
     - Medium
     - The rescale follows that symbol's update of R and N
       (specification 2.9).
     - Bench runs firstpath +then=switch and drift +then=offsets.
   * - 39
     - Symbol lengths were stated as 494 to 498 chips.
     - Low
     - Stated as 495 to 497, with the switch symbol and the one after it
       apart (specification 2.8).
     - None beyond the bench.
   * - 40
     - The 2^24 wrap of chip differences was not stated.
     - Low
     - Stated for q, the 248-chip spacing and the carried timing
       (specification 2.8).
     - Not tested: no case starts a search near 2^24.

13. Review of the SFD loop repair
=================================

The loop of specification 2.8 was repaired after frames without drift were
lost at the ports, and the repair was reviewed by working 1,479 frames and
noise-only runs through the reference model. The rows below, numbered on
from section 12, give the faults, the review's findings and their fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 41
     - A frame without drift whose first detecting group won the -8 step
       was lost (DET_INFO 0x906C1349). The window stood a chip before the
       pulses, a drift step three symbols after arming reset the count
       and moved it a second chip off, the early and late sums reach one
       chip, so every later decision read 0, and each switch carried the
       old grid's error. 11 of 48 frames with the preamble starting in
       segment 2 of a group were lost.
     - High
     - Five windows, -2 to +2 chips, for the decision, R and the vote; a
       drift step clears the count only when it leans the step's way; the
       timing is carried only when the detector is locked, within 4 chips
       and with the first path's lead kept, and it is applied to the
       switch symbol itself (specification 2.8 and 2.9).
     - Bench runs noise +then=steps (five frames of the failing case and
       eight drawn two-chip frames), resets +then=halfchip and config
       +then=singlefast (Verification plan, section 10). Model probes
       (run record SFD loop repair, section 2).
   * - 42
     - The assertion a_arm_first stopped a simulation at a legal arming
       whose first boundary after the walk lay 495 or 496 chips ahead.
     - Medium
     - The bound is 496 chips, the most that an install can reach.
     - Bench run noise +then=steps: four armings whose first boundary
       after the walk lies on the last chip of the word that leaves stage
       D3, at steps 0, +8 and -8 (Verification plan, section 10).
   * - 43
     - 38 of the 1,479 frames were received with rx_timestamp two chips
       early (for example, two-chip pulses of 14 and 3 at -92.9 ppm, phase
       0.91, one word a cycle). Two errors of a chip add up: FP_FRAC of
       0.25 puts the first path on the leading chip of a split pulse, and
       the window can still be a chip off at the marker.
     - High
     - Fixed by the first-path timestamp of section 14 (row 48). A
       timestamp moved by the shift of the last SFD symbol's largest energy
       had cut the misses from 36 to 8 in a trial, but added misses on weak
       early paths.
     - Listed. Model probes (run record SFD loop repair).
   * - 44
     - On 1,024-symbol preambles the loop hunts: at -120 ppm a single path
       saw 99 moves with 91 reversals, and the window stood a chip off in
       about a third of the symbols. The statement that the loop removes
       the residual drift was untrue.
     - Medium
     - The statement is corrected (specification 2.8). The loop is not
       changed, and every such frame was received.
     - Model probes (run record SFD loop repair).
   * - 45
     - With sparse noise (mean chip energy 0.3) an armed detector matched
       the SFD on noise in 8 of 300 groups, 5 of 300 with the decision on
       Es alone, because R settles above 1.375 times N' there.
     - Medium
     - Not changed by this repair, which adds no feature. Listed in the
       README.
     - Listed.
   * - 46
     - A group of silent chips holding one chip of energy 1 detects
       (DET_INFO 0xA0020001), because 31 x peak / Sigma has no floor. At
       mean chip energy 0.1 the receiver gave 11 false markers in 282
       groups.
     - Medium
     - Not changed: the detection of specification 2.5 lies outside this
       repair. Listed in the README.
     - Listed.
   * - 47
     - The model fixes the activation latency at 555 cycles, which holds
       for NUM_HYP of 3 and 4 only (specification 2.9).
     - Low
     - The model takes 554, 555 or 556 cycles by NUM_HYP (section 16).
     - make bench-hyp7 (NUM_HYP = 7).

14. Review of the first-path timestamp repair
=============================================

Clean frames were still timed two chips early at the ports, and a switch
assertion stopped a simulation on legal input. The timestamp was then
taken from the first path of the last SFD symbol (specification 2.9), and
the change was reviewed with the reference model on 2,786 frames (run
record SFD timestamp repair, section 2). The rows below give the faults
and what the review found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 48
     - A clean frame without drift, pulses of 22 on two chips, whose later
       groups won the -8 step (code phase 463, first path 462), was
       stamped 0x011514 for a PHR at 0x011516. Frames drifting by -34.4,
       +52.4 and +81.2 ppm were stamped two chips early too, about one
       clean frame in 30 at random drift. The stamp was the window's end
       b(m + 1), which lags a split pulse by up to two chips, plus a first
       path a bin early in a profile combined under the wrong step.
     - High
     - The stamp is b(m) + 496 + j1, j1 the first offset from -2 to 2 of
       the last SFD symbol whose chip sum exceeds FP_FRAC of the largest
       and Z(m) >> 3, or b'(n) where that symbol ends on a new grid whose
       timing is not carried (specification 2.9). Row 43 is closed by it.
     - Bench run regs +then=stamps (four frames of the failing kind,
       the three drifting frames, twelve drawn two-chip frames), halfchip,
       singlefast and singlepath held to one chip (Verification plan,
       section 10.5).
   * - 49
     - a_switch_first stopped the simulation at a legal switch: a refresh
       whose b'(n - 1) lay one chip before the symbol's start plus 248
       gave walk_gap 495 or 496, against a bound below 495.
     - Medium
     - The bound is 496 chips, the walk's reach. The other distance bounds
       of the SFD detector (a_arm_first, the walk's lead and count, the
       close window of w3_rem, the carry limit) were checked against the
       longest symbol of 497 chips and hold.
     - Bench run regs +then=stamps, four switches with spacings of 496
       and 497 chips (Verification plan, section 10.5).
   * - 50
     - A weak first path can fall below FP_FRAC of the largest sum in the
       single SFD symbol: of 300 frames with a first path of 4 to 6 ahead
       of a path of 12, one (4, mean noise 1.0, -145 ppm) was stamped at
       the strong path, 3 chips late, where the profile had found the weak
       one.
     - Low
     - Not changed. Clean frames, whose first path is their strongest,
       are not affected. Listed in the README.
     - Listed. Model probes (run record SFD timestamp repair).
   * - 51
     - A frame whose last SFD symbol ends on a new grid whose timing is
       not carried is stamped with that grid's boundary b'(n), which keeps
       the errors of a profile's first path. No such frame was mistimed in
       the probes (300 frames with a profile active in the SFD).
     - Low
     - Not changed: the frame uses the new profile, whose first path the
       symbol's own sums do not reach when it moved by more than two
       chips. Listed in the README.
     - Bench run firstpath +then=switch (frames switched at the end of the
       SFD).
   * - 52
     - P(m, -2) and P(m, -1) leave out code position 0, whose early chips
       belong to the previous symbol, so with c(0) nonzero the early sums
       hold one pulse fewer than the others.
     - Low
     - Not changed. The bias is 1/16 of a sum at most and no probe frame
       was stamped late by it.
     - Listed.

15. Review of the register gates for the cell power goal
========================================================

The first-path timestamp left the cells at 38.55 mW on the workload run,
against the goal of 37.0 mW (specification, section 11.1). Eight register
groups were then put behind gates of their own (specification, section
11.3), and the change was reviewed against the RTL, the power breakdown
of the routed layout and the bench runs (run record Cell power repair).
The rows below give the fault and what the review found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 53
     - The cells took 38.55 mW on the workload run at ss, 1.85 mW over
       the layout before the timestamp: 1.05 mW in the SFD detector,
       whose 268 new path and zero sum flip-flops were clocked with
       every word (57% of the cycles) and whose close registers loaded
       through hold multiplexers on the free clock, and 0.57 mW in the
       clock trunk, where the tree builder made 3,238 buffers for clk
       against 2,912.
     - High
     - Eight gates: the close registers, the detector's results, the
       status's detection fields and the two profile references on
       their own load conditions, and the path and zero sum stages on
       their word valid flags and ``arm``. Cells 36.11 mW.
     - Sign-off power and goals checks on the workload run (run record
       Cell power repair); bench runs with the clock-gate monitor, 49
       gates.
   * - 54
     - When ``arm`` rises inside a symbol, the path and zero sums of that
       symbol hold words from before it, so its stamp inputs are wrong.
     - None
     - Not changed: no stamp reads them. A match needs the first
       decision and seven more in the history, which clears while
       ``arm`` is low, so the matching symbol starts seven symbols after
       ``arm`` rose, and the four stages fill within four cycles.
     - Bench runs regs +then=stamps, singlepath, halfchip and singlefast
       (timestamps against the model).
   * - 55
     - The D1 path bits now hold while ``arm`` is low, so a_path_once,
       which judged every bus word, would read old path bits against
       new part flags there.
     - Low
     - a_path_once is judged from the first decision on (``have_ref``),
       where the bits are the word's own. Words before it are not
       judged.
     - Listed.
   * - 56
     - The clock power follows the tree builder's tree, which changes
       with the placement: 2,912, 3,238 and 3,028 buffers for clk in the
       last three layouts, 13.97, 15.05 and 14.15 mW of clock power.
       The cells stand 0.89 mW below the goal.
     - Low
     - Not changed. A later change of the RTL or the placement is to be
       judged with the power check before a whole sign-off.
     - Listed in the README.

16. Review of the SFD marker at a word boundary
===============================================

Driving the block at its ports showed ``rx_sfd`` one cycle late in frames
whose last SFD symbol ended at b'(n) of a fresh profile switch, with
b'(n) on the first chip of a word and the activation just in time. The
in-time rule of specification 2.9 now judges a boundary that ends a
symbol by the chip before it, and the detector takes a switch boundary
only while the word that holds that chip is still ahead of stage D3 (run
record SFD marker at a word boundary). The rows below give the fault and
what the check of every place that installs a boundary found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 57
     - A fresh switch installed b'(n) on the first chip of the word
       entering stage D3, so the word that held chip b'(n) - 1 had left
       unclosed. The symbol closed on the next word and the marker came
       7 cycles after the word holding the last SFD chip. Timestamp,
       first path and bytes were right.
     - High
     - A switch boundary is in time when the word two words before the
       word holding b'(n) - 1 is at the pins 15 or more cycles after
       the activation. Otherwise the switch is deferred one symbol, as
       for any late b'(n). The model applies the same rule.
     - Bench run firstpath +then=switch (b'(n) on chips 0 to 7 of the
       words 16 to 18 after the activation), make bench-hyp7 (the same
       at NUM_HYP 7), assertion a_close_word.
   * - 58
     - The model took the symbol whose end lay on the first chip of the
       first word in time for the symbol in progress. The RTL closes
       that symbol in the cycle of its decision and takes the next one.
     - Low
     - The model judges the end of the symbol in progress by its last
       chip, as the RTL does. No vector changed.
     - make model-check.
   * - 59
     - A carried switch whose b'(n) lies on the first chip of the first
       word in time now takes effect one symbol later. The symbol in
       progress keeps its old end either way.
     - None
     - Not changed: the rule is the same for carried and fresh switches.
     - Listed.
   * - 60
     - The install at arming, the deferred install and the loop's moves
       were checked for a close on the word that starts at the boundary.
       Arming installs the start of the first symbol, which closes no
       symbol. A deferred install lies at least 248 chips after the
       start of its symbol, and a move lands on a symbol end more than
       400 chips ahead.
     - None
     - Not changed.
     - Assertion a_close_word in every bench run.
