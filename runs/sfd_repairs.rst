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

4. What failed or stayed open
=============================

* Near-ties are still lost. Run as the ties case with sparse noise, 2 of 8
  frames were lost in the model and the RTL: noise broke the tie toward the
  -8 step, a refresh took effect about 5 symbols before the SFD with its
  window a chip early, and the loop's three votes did not come in time. A
  stress frame at +83 ppm was lost the same way. These frames are not in
  the vectors, because the generator requires every frame of a case to be
  received.
* The activation latency of 555 cycles was measured constant in every run
  at both input rates and across pauses, and is not proved by construction.
* The arming case rarely puts the first symbol near the SFD, so it is a
  weak test of that rule.
* Above a drift step of 16 the grid steps every 2 to 4 symbols and the loop
  restarts at each step, so it is nearly inactive there. This lies outside
  the stated drift coverage.
