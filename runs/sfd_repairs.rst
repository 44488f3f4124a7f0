..
   ============================================================================
   sfd_repairs.rst : SFD detector against residual drift and late profiles
   ============================================================================

==========================================
SFD detector repairs
==========================================

1. Frames lost to residual drift
================================

The drift steps of the four hypotheses lie 126 ppm apart, so the winning
step leaves up to 63 ppm of drift that the SFD windows never followed. At
that rate the pulses move by more than a chip in the 30 to 70 symbols
between a group's reference point and the end of the SFD, off the chips
that carry weight, and the SFD decisions read 0. A frame at 40 ppm with
pulses of 22 and 12 on two chips was lost on every run, and in the model 6
of 17 frames from -250 to +126 ppm were lost. A second cause was the tie
rule of the detection: a pulse without drift that straddles two chips gives
equal peaks on the 0 and -8 steps, the lower hypothesis won, and the
windows then drifted away from the pulses.

The fix has two parts (specification, sections 2.5 and 2.8):

* Equal peaks go to the smallest drift step, then to the lowest hypothesis.
* An early/late loop in the SFD detector sums each symbol with the signal
  weights moved one chip early and one chip late. After a symbol that
  passes the threshold, a counter moves toward the larger of the two when
  it beats the aligned sum, and at three votes every later boundary moves
  one chip. The count restarts across a drift step and where a new profile
  takes effect.

The loop adds about 4,200 cells, mostly the early and late products, to
the synthesized 85,377 (89,577 after).

2. Profile switches that miss their boundary
============================================

A profile that became active while the detector was armed was walked
forward from the end of its group, one symbol in two cycles, and installed
only if the boundary was at least 32 chips ahead of the third word still
to come. In an input pause no word comes, so the boundary that the
specification names was skipped and the install overwrote the pending end
of the symbol in progress, which then ran 992 chips and lost the frame. At
one word a cycle the walk let the named boundary pass, the marker came on
the old grid, and FIRST_PATH already read the new profile.

A walker now follows the new grid one symbol a cycle from the profile's
activation, and the decision is taken exactly 16 cycles after it against
the first word not yet fixed by the detector. The specification (section
2.9) states the activation latency (555 cycles after the group's last word
at the pins), the lead (the word two words before the boundary's word at
the pins 15 or more cycles after the activation), the first symbol after
arming, the fallback when the boundary is not in time, and that the frame,
FIRST_PATH included, uses the profile in effect at the end of the SFD. The
grid in use keeps its own stepper, so the pending end is never
overwritten.

3. Cases before and after
=========================

Five cases were added to the vectors, written from the specification, and
each was run on the RTL before the repairs (commit 3679389, with the new
vectors) and after them. The first failure of each run before the repairs
is listed below. After the repairs all twelve runs of the bench pass.

=======  =================================================  ======================================================
Case     Content                                            Before the repairs
=======  =================================================  ======================================================
offsets  20 frames, -250 to +125 ppm, 3 words in 5 cycles   Frame at -171 ppm lost
ties     5 frames with equal energy on two adjacent chips   DET_INFO reads HYP 1; without the reads the first
                                                            frame is timed 3 chips early
pause    16 frames, profile active during an input pause    Frame lost with the boundary 2 words after the pause
switch   23 frames, refresh active 0 to 40 cycles before    FIRST_PATH reads the new path on an old-grid frame
         the end of the SFD
arming   26 frames, first profile active 0 to 40 cycles     Frame at 18 cycles lost
         before a boundary
=======  =================================================  ======================================================

The tie rule changed the result of the existing drift case, whose edge
group had energy in segment 3 alone, so that every step tied. Energy was
added at bins 492 and 493 of segment 2, so that only the -2.0 step aligns
the group, as the case intends.

4. Single paths that straddle two chips
=======================================

Probing the model after the repairs above still lost frames inside the
drift coverage, mostly single paths whose pulse straddles two chips under
sparse noise. Three causes were found. Such a pulse lets the step next to
the nearest win, so the residual drift reaches about 120 ppm, not 63. A
window one chip off a single path reads 0, because the decision used Es
alone (Es 448 against El 1,198 at -198.7 ppm). A profile switch reset K to
0, and the new grid, extrapolated from its group about 33 symbols back,
started 1 to 2 chips off. A loop move could also meet a drift step one
symbol later and put the window two chips off.

The fixes are in specification 2.8 and 2.9:

* The decision and R take the largest of Es, Ee and El. Three compares and
  an OR sit in the existing compare stage, so the marker keeps six stages
  and six cycles.
* A loop move is not made when one of the next three symbols ends with a
  drift step in the same direction.
* A switch carries K' = b(m + 1) + K - b'(n), the tracked end of the switch
  symbol on the old grid less the new boundary, into the new grid from the
  next boundary on, and drops it beyond 4 chips.

A form of K' that also corrected for the change of the first path's lead
on the code phase (t_p - f) was tried first. For a straddling pulse the
code phase moves between the two chips from group to group while the first
path stays, and that form set the window a chip off. It lost a random frame
(-169.4 ppm) that the first-path form keeps, and gave 14 two-chip timestamps
in the 3-tap sweeps against 7.

The probes below ran on the model, code 5, with sparse noise (mean 0.3)
unless noted. Before is the model at 072f059, after is the model with all
three fixes.

=========================================================  ======  ======  =====
Probe                                                      Frames  Before  After
=========================================================  ======  ======  =====
Seven cases of the review                                  7       5       0
0 ppm, single path at half a chip, 3 words in 5 cycles     48      22      0
The same at one word a cycle                               48      24      0
+83 ppm, single path, phase 0.2 and 0.7                    48      32      0
Random drift -250 to +125 ppm, random phase and delay      60      7       0
3-tap sweeps at noise 1.0, 64 and 1,024 symbols            216     3       0
=========================================================  ======  ======  =====

With the decision and the lookahead alone, 18 of the 48 frames at one word
a cycle were still lost, and 22 of 48 at 3 words in 5 cycles came 3 chips
early. The carry removes those losses and all but 2 of those timestamps.
The timestamp errors of the 0 ppm probe
at 3 words in 5 cycles (model timestamp less the generator's first PHR
chip) are listed below.

=========  ==  ==  ==  =====
Error      -1  -2  -3  Lost
=========  ==  ==  ==  =====
Before     23  1   2   22
After      30  16  2   0
=========  ==  ==  ==  =====

On noise alone (a group of noise with mean chip energy 1, detector armed on
its reference, 80 symbols, 300 trials), the detector matched in 47 trials
with the old decision and 60 with the new one without the guard, and in
none with the guard either way.

The RTL was held to the model on five scratch cases from the probes (60
frames of 96 to 224 preamble symbols, single path, random phase, at random
drift, 0, +83 and -190 ppm, two at one word a cycle). Every event and every
timestamp matched. The cases exercised K' from -4 to +2, four over the
limit, two moves held for the carry, lookahead suppressions both ways and
73 to 173 decisions a case made by Ee or El alone. The RTL at 072f059
failed four of them on a missed frame. All twelve bench runs pass, and the
committed vectors regenerate unchanged except one timestamp of the offsets
run, which the model now places within a chip of the truth. The vectors
already reach the new logic (27 nonzero carries in the drift and offsets
run, 14 in the firstpath and switch run, 58 decisions by Ee or El alone in
the noise run), but no move held for the carry.

Synthesis at ss gives 90,877 cells, 36,503 of them registers (90,450 and
36,444 before), and its layout estimate misses the 9.61 ns clock by 0.02
ns, as before, on the same path (the stage 3 to stage 4 word sums of the
SFD detector, which the change did not touch). Placement at two threads
then gives the setup and hold slacks below, with ideal clocks.

==========================================  =========  =========  =========
Design                                      Setup WNS  Setup TNS  Hold WNS
==========================================  =========  =========  =========
Before (072f059, 8 threads)                 0.118 ns   0.0 ns     0.082 ns
Carry applied by its own adder (74d28f5)    -0.063 ns  -0.094 ns  0.053 ns
Carry applied through the move path         0.176 ns   0.0 ns     0.079 ns
==========================================  =========  =========  =========

The first form of the RTL applied K' with a 24-bit adder and a mux branch
of its own on w3_bound and w3_rem (91,861 cells, estimate missed by 0.20
ns). Its three placed misses lay on unchanged paths (a combiner pair sum
and the rescale's divider), with w3_rem at 0.02 ns and the new carry
distance register at 0.07 ns. The carry now moves the boundary one chip a
cycle through the loop's move branches, and its distance register loads on
a flag instead of the close.

5. Clock gates on the word pipeline
===================================

The whole sign-off of the repaired layout measured 37.006 mW of cell power
(clock, flip-flops and other logic, workload run at ss) against the goal of
37.0 mW, and the SFD detector then took about 60 registers more. The
detector's registers were all on the free-running clock apart from the
active weights, although the word pipeline loads only with a bus word (3
words in 5 cycles at the sustained rate) and the decision registers only
once a symbol. Five gates now clock 632 of them, as specification 11.3
lists. Stage 3, stage 4 and the decision registers loaded in every cycle
before and now hold between words and decisions, where nothing reads them.

The detector's ports (``sfd_match``, ``sfd_mark``, ``sfd_near``,
``sfd_bound`` and the active profile) were traced in every cycle of the
twelve bench runs on the RTL before and after the change, in four states,
and every trace matched. The bench of the sign-off passes, and the
clock-gate monitor passes every run with the five new gates seen open and
closed, on the RTL and on the routed netlist with the same counts.
The sign-off's equivalence and slack checks pass on the gated layout
(slack 45 of 45 items).
Synthesis at ss gives the figures below, before the gates at 2ab3b3f and
after them.

===================================  ===========  ===========
Synthesis at ss                      Before       After
===================================  ===========  ===========
Cells                                90,877       90,947
Flip-flops                           36,503       36,503
Clock gates                          35           40
Area of the size report (um2)        1,172,781    1,167,659
Flip-flops behind a gate in the      88           720
SFD detector
Estimated miss of the 9.61 ns clock  0.02 ns      0.09 ns
===================================  ===========  ===========

The flip-flops with an enable in D2, D1 and the sums become plain ones,
which takes 5,100 um2 off the cells. The estimate's latest path stays the
stage 3 to stage 4 word sums (``s3_sig[0]`` to ``s4_noise_b[11]``), whose
two ends now sit behind the word and sum gates. The clock tree needed no
change of the flow, because its hooks find every sdlclkp cell and balance
the branch below it as they do for the other register gates.

Both versions were taken through the flow to the routed layout at four
threads, and the sign-off's power check alone was run on each. The figures
below are from its workload run at ss (626,367 ns).

===================================  ==========  ==========
Power check, workload at ss          Before      After
===================================  ==========  ==========
Clock                                14.650 mW   13.747 mW
Sequential                           19.799 mW   18.536 mW
Combinational                        3.862 mW    3.892 mW
Cell power (goal 37.0 mW)            38.311 mW   36.175 mW
Block with macros (goal 115 mW)      103.721 mW  101.579 mW
SFD detector flip-flops (1,171)      3.920 mW    2.684 mW
===================================  ==========  ==========

Without the gates, the SFD change had taken the cell power to 38.311 mW,
1.31 mW over the goal. The gates save 2.14 mW and leave 0.83 mW of margin.
The flow's own timing after routing gives these slacks.

=========================  ==========  ==========
Flow after routing         Before      After
=========================  ==========  ==========
Setup WNS, slow            0.245 ns    0.079 ns
Hold WNS, fast             0.074 ns    0.069 ns
=========================  ==========  ==========

6. What failed or stayed open
=============================

* Near-ties that went to the neighbouring step are no longer lost in the
  probes of section 4, but the timestamp of a single path at half a chip
  can still come one or two chips early (18 of 48 at 0 ppm), when the
  grid is off and the loop has not caught up by the end of the SFD.
* The scratch cases of section 4 are not in the vectors.
* K' is not applied to the symbol that ends at the switch, so an SFD that
  ends there uses b'(n) as it stands.
* No case starts a search near chip 2^24, so the modular differences of
  specification 2.8 are untested.
* The new assertions were not seen to fail on a bad input.
* The activation latency of 555 cycles was measured constant in every run
  at both input rates and across pauses, and is not proved by construction.
* The arming case rarely puts the first symbol near the SFD, so it is a
  weak test of that rule.
* Above a drift step of 16 the grid steps every 2 to 4 symbols and the loop
  restarts at each step, so it is nearly inactive there. This lies outside
  the stated drift coverage.
* The sign-off's gate-level and clock checks, the whole sign-off and the
  monitor on the hand-off netlist ran later on the flow's eight-thread
  layout of the gated sources and pass (run record Layout of the repaired
  receiver).
* The setup margin after routing fell from 0.245 to 0.079 ns at slow. The
  worst path is the expected one, ``s3_sig[0]`` to ``s4_sig_b[10]``, and
  its capture clock through the sum gate arrives 0.40 ns before the launch
  clock through the word gate (3.17 against 3.57 ns). The final layout
  holds the word gate as sdlclkp_2, although the flow sizes every register
  gate to sdlclkp_4 before the tree. The two branches are not yet balanced against
  each other, as specification 11.4 asks.
* The comparison of the detector's ports before and after the gates is a
  simulation of the twelve bench runs, not a proof. Its scratch harness is
  not kept.
* Gating the word pipeline on ``arm`` as well was not tried.
