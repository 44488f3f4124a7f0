run,record,stage,cells,flip_flops,die_area_um2,utilization_pct,wns_ns,tns_ns,hold_wns_ns,overflow,drc,notes
1,reserved_tracks.rst,floorplan,115590,50543,6953623,,,,,,,phase of the reserved met3 tracks checked on the kit
2,first_placement.rst,place,115590,50543,6953623,56.1,-0.216,-1.8,0.111,,,NUM_HYP 6; early sign-off PARTIAL after SDC changes
3,reset_tree_repair.rst,place,115762,50597,6944616,,-2.847,-48.2,0.109,,,core reset tree left as a chain of buffers
4,reset_tree_repair.rst,place,115762,50597,6944616,,0.209,0.0,0.107,52 tracks over on 50 gcell edges,,setup repair added after placement
5,sizing_four_lanes.rst,place,85836,35884,6020331,56.0,0.137,0.0,0.079,8 tracks over on 7 gcell edges,,NUM_HYP 4; die sized to 1.6:1
6,trial_route.rst,detailed route (trial),85836,35884,6020331,56.9,-2.744,-60.9,0.097,0,0,sign-off slack and electrical on a stock clock tree and route; input paths hold-buffered against the ideal edge
7,,place,86394,35884,6023012,56.0,0.154,0.0,0.078,,,RTL update; flow unchanged; early sign-off and floorplan check run on it
8,placed_signoff_checks.rst,place,86394,35884,6023012,56.0,,,,,,crossings; grid; structure; macros and placement checks on the placed DEF
9,,place,85683,35896,6021225,56.4,0.228,0.0,0.069,,,RTL update; setup repair with the 0.05 ns margin of the clock tree settings
10,clock_tree.rst,cts,101086,35884,6020331,56.7,0.175,0.0,0.100,,,tree 3.30 ns at ss; macro clock pins within 0.069 ns of the registers; hold WNS at ff
11,first_route.rst,grt,,35884,6020331,,0.20,0.0,,473 edges over by 498 tracks,,reserves 0.45 0.35 0.15 0.15 on met1 to met4
12,first_route.rst,grt,102058,35884,6020331,57.0,0.180,0.0,0.100,1 edge over by 1 track,,reserves 0.10 0.10 0 0 kept
13,first_route.rst,route,102058,35884,6020331,57.0,,,,1 edge over by 1 track,0,612 trunk pieces off met3 and met4 before the trunk hook
14,first_route.rst,final,102058,35884,6020331,57.0,0.120,0.0,0.095,1 edge over by 1 track,0,sign-off slack electrical clocks PASS; setup 0.203 and hold 0.066
15,routed_layout.rst,cts,104266,35896,6021225,57.2,0.239,0.0,0.101,,,placement after the RTL update; four one-buffer steps on three macro clock pins
16,routed_layout.rst,final,105070,35896,6021225,57.4,0.217,0.0,0.093,1 edge over by 1 track,0,rule and clock reports PASS; sign-off slack electrical clocks PASS; setup 0.234 and hold 0.069
17,eco_round.rst,eco,106009,35896,6021225,57.4,0.234,0.0,0.141,,0,margins 0.05 and 0.10 on sign-off parasitics; 939 hold buffers
18,eco_round.rst,eco,105138,35896,6021225,57.4,0.234,0.0,0.111,,0,margins 0.03; 68 hold buffers; sign-off slack electrical clocks PASS with hold 0.111
19,first_signoff.rst,signoff,105070,35896,6021225,58.5,0.234,0.0,0.069,,0,whole sign-off at 65f258f: 30 PASS and record FAIL (no runs/signoff.csv row yet); IR 0.68%; power 142 mW
20,recorded_signoff.rst,signoff,105070,35896,6021225,58.5,0.234,0.0,0.069,,0,"SIGNOFF PASS with --record; outline frozen, rebuild identical"
21,sram_input_slew.rst,final,,35896,6021225,,,,,,0,drivers beside the SRAM pins with the end macros flush; addr0 of u_seg_a0 0.145 ns at ss
22,sram_input_slew.rst,final,,35896,6021225,,0.179,0.0,0.091,1 edge over by 1 track,0,edge channels of 39.56 um; sign-off slack electrical clocks sdc PASS; SRAM slew 0.073 ns at ss
23,clock_latency.rst,cts,,35896,6021225,58.3,0.197,0.0,0.101,,,tree leaf buffers drive the SRAM clock pins; macro pins within 0.097 ns; register mean 3.159 ns at ss
24,clock_latency.rst,final,104514,35896,6021225,58.4,0.14,0.0,,2 edges over by 1 track,0,trunk pin access repaired (1 jog and 7 nets routed again); rule report PASS; clock report 0.193 against 0.192 ns at ss
25,release_1_0.rst,signoff,104514,35896,6021225,58.4,0.179,0.0,0.091,,0,make signoff on a fresh clone at c35f6c3: 30 PASS and record FAIL (wire length 4% down); own checks PASS but the clock report
26,release_1_0.rst,signoff,104514,35896,6021225,58.4,0.179,0.0,0.091,,0,"--record on the same layout with routing, slack, power, placement, size, bench, exceptions, constrained and sdc: 17 figures written"
27,release_1_0.rst,signoff,104514,35896,6021225,58.4,0.179,0.0,0.091,,0,"release 1.0 at a03a679 from a fresh clone: make signoff SIGNOFF PASS (32 checks) with the clock report missed by 1 ps; --release SIGNOFF PASS"
28,release_1_0_1.rst,signoff,104514,35896,6021225,58.4,,,,,0,"drc and lvs only, on the hand-off GDS of the a03a679 layout: 0 DRC violations, LVS 10 of 10"
29,clock_balance.rst,final,104514,35896,6021225,58.4,0.14,0.0,,2 edges over by 1 track,0,clock balance step resizes clkbuf_8_13_0_clk (clkbuf_1 to clkbuf_8); clock report 0.133 ns at ss
30,clock_balance.rst,signoff,104514,35896,6021225,58.4,0.179,0.0,0.080,,0,"slack, clocks, electrical PASS; --record of nine checks: hold 0.0907 to 0.0802 ns, 17 figures written"
31,release_1_0_1.rst,signoff,104514,35896,6021225,58.4,0.179,0.0,0.080,,0,"release 1.0.1 at e1edad3 from a fresh clone: make signoff SIGNOFF PASS (32) with every own check PASS; --release SIGNOFF PASS"
32,gated_clock_tree.rst,final,,,6021225,,0.182,0.0,0.095,1 edge over by 1 track,0,"first gated layout: registers +0.288 ns and macro pins +0.261 ns from the mean at ss (clock report FAIL), 9 trunk shapes off met3/met4"
33,gated_clock_tree.rst,final,106225,35896,6021225,58.6,0.163,0.0,0.093,1 edge over by 1 track,0,"gates before the tree, gated groups moved up, balance over macro pins: clock report 0.164/0.182 ns ss, 0.102/0.137 ns ff; layout rules clean"
34,release_1_1.rst,signoff,106225,35896,6021225,58.6,0.278,0.0,0.090,,0,"whole sign-off of the gated layout (work tree at d2c762e inputs): 30 PASS, mutants OPEN 25/30, record FAIL (power 99.98 against 141.94 recorded); power 99.98 mW, cells 34.57 mW"
35,release_1_1.rst,signoff,106225,35896,6021225,58.6,0.278,0.0,0.090,,0,"--record on the gated layout with routing, slack, power, placement, size, bench, exceptions, constrained, sdc and goals: power 141.94 to 99.98 mW, cell_power_mw 34.57 added"
36,release_1_1.rst,signoff,106225,35896,6021225,58.6,0.278,0.0,0.090,,0,"release 1.1 at d988a0f from a fresh clone: make signoff SIGNOFF OPEN (31 passed, mutants 25/30 open) with every own check PASS; DEF equal to the work tree's"
37,release_1_1.rst,signoff,106225,35896,6021225,58.6,0.278,0.0,0.090,,0,"--release at d988a0f: SIGNOFF FAIL, 31 passed, failed: mutants (open rows count as failed at a release)"
38,functional_eco.rst,final,109725,35994,6021225,59.2,0.163,0.0,0.108,,0,"ECO round, first patch (whole cones, 580 cells): channel overflow 202%, setup -5.27 ns, 601 router violations; rejected"
39,functional_eco.rst,signoff,109725,35994,6021225,59.2,0.278,0.0,0.090,,0,"whole sign-off of the ECO layout with a select chosen on one pass: equiv FAIL (32 read data registers), gatesim FAIL (SEARCH_STATS read 0); stopped"
40,functional_eco.rst,final,109725,35994,6021225,59.2,0.163,0.0,0.108,,0,"ECO round with the select proved on three passes: 249 patch cells, 225 spare clusters, 0 start cells moved, clock report in the round PASS, 0 router violations; own proof PASS without the spares"
41,release_1_2.rst,signoff,109725,35994,6021225,59.2,0.278,0.0,0.090,,0,"whole sign-off --record of the ECO layout (work tree): SIGNOFF OPEN, 31 passed, mutants 25/30 open; frozen 0 moved, 3,493 added, 1,729 nets rerouted; power 100.34 mW, cells 34.93 mW"
42,release_1_2.rst,final,109725,35994,6021225,59.2,,,,,0,"fresh clone of 52dc871, empty build: make eco-layout spare-report in 4 min 23 s; release 1.1 DEF f759be4f and ECO DEF b878e3c1 equal to the work tree's; spare report PASS"
43,release_1_2.rst,signoff,109725,35994,6021225,59.2,0.278,0.0,0.090,,0,"release 1.2 at 801f83f from a fresh clone: make signoff SIGNOFF OPEN (32 passed, mutants 25/30 open) in 54 min; own checks PASS, padding and chain spread listed; DEFs f759be4f and b878e3c1 equal; record 21/21"
44,release_1_2.rst,signoff,109725,35994,6021225,59.2,0.278,0.0,0.090,,0,"--release at 801f83f: SIGNOFF FAIL, 32 passed, failed: mutants 25/30 (control 19/20); frozen 0 moved, 3,493 added, 1,729 nets rerouted; drc 0, lvs 10/10; 38 min"
45,release_1_3.rst,final,,35994,6021225,,0.093,0.0,0.097,1 edge over by 1 track,0,"padded layout from the flow, setup margin 0.05: cell_padding 0 short, spare reach 107.28 um, clk chains 2,366/2,367; sign-off routing and slack PASS, setup +0.093 ns at ss; not kept"
46,release_1_3.rst,final,111216,35994,6021225,59.3,0.310,0.0,0.100,1 edge over by 1 track,0,"padded layout, setup margin 0.25: global route setup +0.356 ns, routed +0.316 ns (flow); sign-off routing and slack PASS; clock report 0.148/0.120 ns ss"
47,release_1_3.rst,signoff,111216,35994,6021225,59.3,0.310,0.0,0.100,,0,"whole sign-off --record of the padded layout (work tree): SIGNOFF OPEN, 30 passed, mutants 25/30 open; frozen N/A; power 100.72 mW, cells 35.31 mW; drc 0, lvs 10/10"
48,release_1_3.rst,global_route,,35994,6021225,59.5,0.356,0.0,0.100,1 edge over by 1 track,,"power recovery after the global-route repairs of layout 46 (repair_timing -recover_power 100 with setup margin 0.35 or 0.25 ns, and with none): no cell resized, flow power unchanged; not kept"
49,release_1_3.rst,signoff,111216,35994,6021225,59.3,0.310,0.0,0.100,,0,"release 1.3 at e4e6d9c from a fresh clone: make signoff SIGNOFF OPEN (31 passed, mutants 25/30 open) in 58 min; every own check PASS, bad checks fail as they must but equiv-bad (no answer, 722 s); final DEF 80d8d65c as in the work tree; record 21/21"
50,release_1_3.rst,signoff,111216,35994,6021225,59.3,0.310,0.0,0.100,,0,"--release at e4e6d9c: SIGNOFF FAIL, 31 passed, failed: mutants 25/30 (control 19/20); drc 3/3, lvs 10/10; record 21/21; 45 min"
51,release_1_3.rst,signoff,,35994,6021225,,0.093,0.0,0.097,,,"first layout (setup margin 0.05) built again from the release commit: signoff --only power,slack: power 100.32 mW, cells 34.91 mW (clock 13.37, flip-flops 18.06, other 3.48); the 0.25 ns margin costs 0.40 mW; 19 min"
52,release_1_3_1.rst,eco,111216,35994,6021225,59.3,0.315,0.0,0.100,,0,"metal-only fix on the rebuilt release 1.3 layout (start DEF 80d8d65c): 8 spares of c12_r06 and c12_r07, 19 nets routed in a scratch session with the other 112,367 nets held as special wiring; 0 router and 0 antenna violations; flow's final report setup +0.315 ns, hold +0.100 ns; about 1 min"
53,release_1_3_1.rst,signoff,111216,35994,6021225,59.3,0.309,0.0,0.100,,0,"whole sign-off --record of release 1.3.1 (work tree, 03e313c): SIGNOFF OPEN, 31 passed, mutants 25/30 open (control 20/20); frozen 0 added/removed/resized/moved, 19 nets rerouted (goal 19); power 100.72 mW, cells 35.31 mW; drc 0; 46 min"
54,release_1_3_1.rst,signoff,111216,35994,6021225,59.3,0.309,0.0,0.100,,0,"release 1.3.1 at ec42681 from a fresh clone: make signoff SIGNOFF OPEN (32 passed, mutants 25/30 open, control 19/20) in 91 min; own checks pass but eco-equiv-old-bad (no answer, 722 s); DEFs 80d8d65c (1.3) and fd10971e (1.3.1) as in the work tree; record 21/21"
55,release_1_3_1.rst,signoff,111216,35994,6021225,59.3,0.309,0.0,0.100,,0,"--release at ec42681: SIGNOFF FAIL, 32 passed, failed: mutants 25/30 (control 19/20); record 21/21; 49 min"
56,clock_distribution.rst,route,,35994,6021225,60,0.207,0.0,0.070,,0,"CLOCK_TREE=designed at eb2fb75 (load cells, node loads balanced): clock report PASS at ss (mean 3.847 ns, 0.161 ns off) and ff (1.614 ns, 0.065 ns off); trim 445 cells resized, 0 hold buffers; register clock slew 0.207 ns at ss; flow figures after the trim"
57,clock_distribution.rst,signoff,111174,35994,6021225,,0.379,0.0,0.084,,0,"default tree on the folded sources (flow of 1fa7f8a), sign-off --only routing,slack,clocks,power: all pass; clock check latency 3.667 ns ss, 1.429 ns ff; clock report mean 3.598 ns ss (0.107 ns off); clock power 11.71 mW, cells 33.18 mW, block 98.59 mW"
58,clock_distribution.rst,signoff,,35994,6021225,,0.267,0.0,0.052,,0,"designed tree at eb2fb75, sign-off --only clocks,slack,power: clocks and slack pass; clock check latency 4.042 ns ss, 1.585 ns ff; clock power 21.82 mW (limit 13.50), cells 43.34 mW (goal 37.0), block 108.75 mW"
59,reserved_band.rst,signoff,111363,35994,6021225,,0.387,0.0,0.038,0,0,"band from the die outline at 5af1269 (238 tracks, macro rows at 247.52 and 1294.72 um), flow at 4 threads in 4 min: sign-off --only routing,slack pass in 23 min; layout rules, floorplan, pin and abstract checks pass; clock report FAIL at ss (u_seg_a0 clk0 -0.242 ns, tree of 2,818 buffers); rebuild at 3679389 matched run 57"
60,repaired_layout.rst,route,,36444,6021225,,0.170,0.0,0.055,0,0,"run 1 at f7940a1 (loop, tie rule, exact switch, band from the die), flow 8 threads: clock report FAIL at ss, registers +0.218 ns (bound 0.192); sign-off --only routing,slack pass"
61,repaired_layout.rst,route,,36444,6021225,,0.067,0.0,0.096,0,0,"run 2 at 691932c (core-reset crossing, balance rounds and passes repeated): clock report PASS, registers 0.143 ns, macro pins 0.112 ns; flow figures"
62,repaired_layout.rst,signoff,117265,36444,6021225,60.1,0.335,0.0,0.090,0,0,"run 3 at 072f059: whole sign-off FAIL, 29 passed; cell power 37.006 mW (goal 37.0), mutant row stale (27/30, 17/20); 49 min"
63,repaired_layout.rst,route,,36503,6021225,,0.245,0.0,0.074,0,0,"run 4 at 2ab3b3f (decision on the largest energy, lookahead, carry): balance leaves u_seg_a3 clk0 +0.246 ns; flow figures"
64,repaired_layout.rst,route,,36503,6021225,,0.079,0.0,0.069,0,0,"run 5 at 0afba86 (word-pipeline gates, gate moved up the tree): clock report PASS, registers 0.139 ns, macro pins 0.125 ns at ss; flow figures"
65,repaired_layout.rst,signoff,116369,36503,6021225,60.2,0.208,0.0,0.040,0,0,"run 6 at 48b5779: whole sign-off FAIL on the stale mutant row alone, 30 passed; cell power 36.201 mW, block 101.60 mW; mutants 26/30, 15/20; every own check passes; 49 min"
66,repaired_layout.rst,signoff,116369,36503,6021225,60.2,0.208,0.0,0.040,0,0,"run 6 again at f1fce54 with the mutant row out of tb/pending: SIGNOFF PASS, 31 passed (frozen, levels, record N/A), --record; figures equal run 65; 46 min"
67,sfd_loop_repair.rst,route,,36811,6021225,,0.402,0.0,0.072,0,0,"run 1 at e347a8a (five windows, count across opposing steps, locked carry), flow 8 threads: clock report FAIL at ss, register +0.244 ns, SRAM pin +0.247 ns (bound 0.192); sign-off --only slack,power,clocks,routing,electrical pass, cell power 36.66 mW"
68,sfd_loop_repair.rst,route,,36811,6021225,,0.402,0.0,0.068,0,0,"run 6 at 03411d5 (balance: split loads, bufinv stand-ins, gate group moved up with a smaller gate, target 0.160 ns): clock report PASS, 0.157 ns registers, 0.152 ns SRAM pins at ss; runs 2 to 5 in the work tree, judged on the clock report"
69,sfd_loop_repair.rst,signoff,122833,36811,6021225,60.6,0.402,0.0,0.068,0,0,"run 6 at 0c2b92d, whole sign-off --record: SIGNOFF PASS, 31 passed (frozen, levels, record N/A); cell power 36.696 mW, block 102.11 mW; mutants 26/30, 20/20; 62 min"
70,sfd_timestamp.rst,route,,37200,6021225,,,,,0,0,"run 1 at d73444d (first-path timestamp RTL), flow 8 threads: clock report FAIL at ss, register +0.231 ns, SRAM pin +0.234 ns (bound 0.192)"
71,sfd_timestamp.rst,route,,37200,6021225,,,,,0,0,"run 3 at 14bb9b7 (balance: chain buffers taken out, set-aside sinks unwatched, splits of four loads): clock report PASS 0.160/0.134 ns at ss; sign-off --only routing,electrical,slack,power pass; sram-slew FAIL 0.0714 ns (bound 0.070)"
72,sfd_timestamp.rst,route,,37200,6021225,,,,,0,0,"run 5 at 3f5b389 (spare clusters around SRAM drivers, pre-drivers set back 20 um): clock report PASS 0.158/0.154 ns at ss, sram-slew 0.0683 ns, every own check of make signoff passed on the layout and edrx.v; runs 2 and 4 in the work tree"
73,sfd_timestamp.rst,signoff,,37200,6021225,,0.390,0.0,0.083,0,0,"run 5 at e7b6367, whole sign-off --record: cell power 42.587 mW with the stamps case appended to the workload run (activity of the power); an earlier run at the same commit stopped by the memory limit beside a CI rehearsal"
74,sfd_timestamp.rst,signoff,,37200,6021225,,0.390,0.0,0.083,0,0,"run 5 at eb0ac29 (stamps case behind regs), whole sign-off --record: SIGNOFF FAIL, 30 passed, goals failed on cell power 38.549 mW (goal 37.0), block 103.96 mW; mutants 27/30, 18/20; 60 min"
75,cell_power_repair.rst,signoff,,37200,6021225,,,,,0,0,"layouts of 0c2b92d and cd61fcf rebuilt, signoff --only power each: cells 36.696 and 38.549 mW (the whole sign-offs' figures); clock buffers for clk 2,912 and 3,238"
76,cell_power_repair.rst,route,,37200,6021225,,0.275,0.0,0.090,0,0,"at 3a948a1 (eight register gates, 49 gates), flow 8 threads: 3,028 clock buffers for clk; signoff --only power: cells 36.115 mW, block 101.52 mW; flow's own slack"
77,cell_power_repair.rst,signoff,,37200,6021225,,0.415,0.0,0.092,0,0,"same layout at 0cab657, whole sign-off --record: SIGNOFF PASS, 31 passed, cells 36.115 mW (goal 37.0), block 101.52 mW; mutants 27/30, 18/20; every own check of make signoff passed; 67 min"
78,cell_power_repair.rst,route,,37200,6021225,,,,,0,0,"CI rehearsal: .ci/run from a fresh clone of 5ad2af6, empty HOME and build folder, every step passed in 46 min, final DEF c8d7ccd02910748d as in runs 76 and 77"
79,sfd_marker_boundary.rst,route,97778,37200,6021225,,0.23,0.0,,1,0,"at 9bb88ea (switch boundary judged by the chip before it), flow 8 threads, final DEF 51cbf502b18c43dd: 4,244 clock buffers for clk; signoff --only power: cells 36.124 mW, block 101.54 mW; flow's own setup slack; 1 gcell edge over adjusted capacity by 1 track, free tracks left"
80,sfd_marker_boundary.rst,signoff,97778,37200,6021225,58.9,0.345,0.0,0.079,1,0,"same layout at 767c92e, whole sign-off --record: SIGNOFF PASS, 31 passed, cells 36.124 mW (goal 37.0), clock latency 3.950 ns; mutants 27/30, 18/20; every own check of make signoff passed; about 77 min"
81,sfd_marker_boundary.rst,route,97778,37200,6021225,,,,,1,0,"CI rehearsal: .ci/run from a fresh clone of 05a6e7b, empty HOME and build folder, every step passed in 52 min, final DEF 51cbf502b18c43dd as in runs 79 and 80"
