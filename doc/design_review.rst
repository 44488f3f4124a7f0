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
     - RUN_NOISE
   * - 2
     - A searching receiver could not be disabled or reconfigured, and a
       false detection could raise rx_sfd after the disable.
     - High
     - The enable crosses as its own level and is obeyed in every state.
       Other writes take effect at the next IDLE (specification 3).
     - RUN_DISABLE
   * - 3
     - A reset of one side alone left configuration and status out of step.
     - High
     - Pending flag, holding copy that presetn does not clear, status toggle
       reset with the core (interface 4.2 to 4.5).
     - RUN_RESETS
   * - 4
     - Code sidelobes at 16-bin shifts were taken for early paths.
     - High
     - First path on D(t) = C(t) - C(t - 16), at most 15 bins before the
       peak (specification 2.7).
     - RUN_MULTIPATH
   * - 5
     - The first PHR chips passed before the demodulator started.
     - Medium
     - The data-phase units read the bus delayed by three stages
       (specification 2.10).
     - RUN_PHR
   * - 6
     - The combiner window and pre-roll could not supply shifts of 6 bins.
     - Medium
     - 20-bin window of five chunks, 129-cycle pass with three lead cycles
       (specification 2.3).
     - RUN_DRIFT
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
     - Floorplan check on every placement, goal die_area_um2
   * - 9
     - One latency figure a run could not see a change between frames.
     - Medium
     - Every run prints sfd_latency_min and sfd_latency_max over its frames.
     - Every bench run; fault late_sfd in the sign-off configuration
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
     - RUN_LATE_START
   * - 12
     - The mode was named by a PRF that the receiver cannot decode.
     - Low
     - The mode is named by its mean PRF of 15.6 MHz and its rates.
     - Frame generator check, RUN_RATES
   * - 13
     - The SRAM read pins cannot drive a capture register 0.5 mm away.
     - Low
     - Each capture register sits within about 100 um of its pin.
     - Sign-off electrical check and the macro read-path timing report
