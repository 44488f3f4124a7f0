..
   ============================================================================
   trial_route.rst : clock tree and routing of the placed layout, as a trial
   ============================================================================

=====================================
Trial clock tree and routing
=====================================

Cause
=====

Three floorplan decisions can only be judged once wires exist: whether the
channel mouths between the SRAMs need soft blockages, whether the reserved
met3 tracks stay free under a real route, and whether the clock trunks keep
to met3 and met4. The placed database at four hypotheses was taken through
the flow's stock clock tree, global and detailed routing in a separate build
folder, with the rules of flow/rules.tcl sourced before each step. None of
its settings are part of the flow yet.

Figures
=======

The trial's figures are listed below.

=================================  ===========================================
Figure                             Value
=================================  ===========================================
Clock tree, clk                    35,438 sinks, 2,774 buffers, 17 levels,
                                   latency 3.28 to 3.35 ns, skew 70 ps
Clock tree, pclk                   466 sinks, 43 buffers, skew 5 ps
Global route                       0 overflow after 5 extra rounds; tightest
                                   gcell 117% at (1,435, 856) um in the band,
                                   1.1% of the die above 100%
Antennas after global route        199 found, 0 left after repair
Detailed route                     0 violations after 5 rounds, 11 s
Setup after the tree (no re-read)  -1.001 ns at rx_timestamp[10]
Sign-off setup, func, ss           -2.744 ns on input paths (see below)
Sign-off hold                      +0.097 ns
=================================  ===========================================

A scan of the routed DEF's wires by the two rules found no routed met3
shape within 0.45 um of a reserved track on any of the 107,559 routed nets,
and 686 wire pieces longer than 1 um off met3 and met4 on 638 of the clock
trunk nets.

Decisions
=========

The channel mouths need no soft blockages: global routing closed without
overflow. The reserved tracks hold under routing with the blockage of one
wire width.

The clock trunks do not yet meet the rule. The router keeps the trunk
nets on met3 and met4 between gcells, but a net whose ends share one gcell
(6.9 um square) gets guides on li1 to met2 only, and pin access takes met1
and met2 pieces of 1 to 11 um (the clk root net has 8.7 um of met1 into its
first inverter, in the pin's own gcell). The scan took pieces of up to
1 um as pin access. This is left to the clock tree and routing steps, which
must keep the tree's buffers a gcell apart or define how long a pin access
may be.

Sign-off's electrical and slack checks were run on the routed trial::

    PASS  electrical   19 of 19 items passed
            note: 200 listed macro pins are held to the SDC's limits in place of their own
    FAIL  slack        44 of 45 items passed
            fail setup/func/ss_100C_1v60: -2.7439 ns (at least 0), scan_in[7] to
            u_search.g_hyp[3].u_lane.ring[2561]$_DFF_P_/SCD; 98 of 74107 endpoints miss

The SRAM address and mask pins reach 0.69 ns of slew at most, inside the
SDC's 1.0 ns, and the read pins keep their capacitance limit. The 98 setup
misses are all on input ports (scan_in and sample_energy), and all come from
the trial's stock clock tree step, which did not read the SDC again once the
tree was built. Its port delays then counted from the ideal clock edge, so
the 3.3 ns tree latency showed as hold misses at every input register, and
the repair put 273 hold buffers on the input paths (hold23503 on
sample_energy[5], for one). Sign-off counts the ports from the mean clock
arrival, where those buffers cost setup. The flow's clock tree step must
set clock_tree_built and source the SDC before it repairs, as at_mean_arrival
expects, as flow/cts.tcl does.

Unchecked
=========

DRC and LVS by the kit's decks, antennas by sign-off, and IR drop were not
run. The trial's database is not the flow's.
