..
   ============================================================================
   sizing_four_lanes.rst : placement at four hypotheses
   ============================================================================

=====================================
Placement at four hypotheses
=====================================

Cause
=====

At six hypotheses the netlist held 115,762 cells, 28% over the planned
90,000, and the die reached 6.945 mm2 of its 7.0 mm2 limit. NUM_HYP was set
to 4 in the RTL, which brought the count to 85,836. In the same run the
outline was sized so that the die, not the core, is 1.6 times as wide as it
is high; before, the core was 1.596:1 and the die 1.589:1.

Figures
=======

The two sizes are compared below, both with setup repair after placement.

==========================  =================  =================
Figure                      Six hypotheses     Four hypotheses
==========================  =================  =================
Cells (synthesis)           115,762            85,836
Flip-flops                  50,597             35,884
Cell area as scan           1.849 mm2          1.345 mm2
Die                         6.945 mm2          6.020 mm2
Die aspect                  1.589:1            1.596:1
Utilization after repair    n/a                56.0%
Setup WNS (ss, ideal)       +0.209 ns          +0.137 ns
Setup TNS                   0.0 ns             0.0 ns
Hold WNS                    +0.107 ns          +0.079 ns
Overflow (trial route)      52 tracks, 50      8 tracks, 7
==========================  =================  =================

The worst paths at four hypotheses end in a combiner and in the SFD
detector's fourth stage, and all meet the period, against the 5% (-0.48 ns)
that the plan allows at placement::

    u_search.g_hyp[2].u_combine.pair_low[34]$_DFF_P_/D    8.82  8.68   0.14 (MET)
    u_frame.u_sfd.s4_noise_b[11]$_DFF_P_/D                8.84  8.66   0.18 (MET)
    u_search.g_group[1].g_bank[3].u_seg_acc.read0_data[21]$_DFF_P_/D
                                                          8.77  6.83   1.95 (MET)

The floorplan check passed all twelve of its checks. The die's aspect stays
0.25% short of 1.6:1, since the core is a whole number of rows and sites.

Unchecked
=========

The segment capture paths start at the SRAMs' falling edge and rest on
their typical view with a 10% derate, so they are estimates. Nothing was
routed, and the clock tree is not built.
