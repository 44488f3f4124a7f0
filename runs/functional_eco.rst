..
   ============================================================================
   functional_eco.rst : the release 1.2 ECO round on the release 1.1 layout
   ============================================================================

==============
Functional ECO
==============

1. Run
======

``make eco-layout`` at 8 threads on the work tree whose eco/, rtl/, flow/
and constraints equal those of the release 1.2 commit (specification,
section 12). The start was rebuilt from the committed scripts and its
final DEF equals the released one (``eco-start``: MD5 f759be4f...). The
figures below are the round's own (eco_changes.txt and the round's log,
timing on the flow's extraction) unless a row names the sign-off.

==============================  ==========================================
Step                            Time
==============================  ==========================================
Synthesis of the patched RTL    16 s
Patch (eco/cone_patch.py)       20 s (three passes)
Round (eco/round.tcl)           33 s, of which detailed route 8 s
Final report and GDS merge      about 40 s
Whole eco-layout                1 min 17 s
==============================  ==========================================

2. Patch
========

The patched RTL's synthesis (84,628 cells, 35,994 flip-flops) was compared
with the netlist of the routed start, endpoint by endpoint: 76,389
register inputs and ports, of which 295 differ. 98 are new registers:
stat_detections and stat_sfd_timeouts (16 bits each), the two event
registers stat_sfd_entry and stat_sfd_expiry, held[182:151] and
status_apb[182:151]. The 33 changed start endpoints are the 32 read data
registers and the slave error register. Each keeps its old cone and takes
one gate: a mux2_1 for each read data bit, all on one select (an and2_1 of
two nets of the new synthesis whose cones decode the address, the strobes,
the write flag and core ready), and an and2b_1 for the slave error. 131
endpoints read other leaves with the same values on every pattern and are
left as they are; the proofs of section 4 decide them.

====================================  ======
Patch cells                           Count
====================================  ======
New registers (scan flip-flops)       98
Cone cells (counters, select cones)   117
One-gate terms and the select         34
Start pins rewired                    33
Start cells removed                   0
====================================  ======

3. Round
========

==============================  ==========================================
Part                            Result
==============================  ==========================================
Spare clusters                  225 on 273 tiles, 3,150 cells, 32,375 um2,
                                utilization 57.53% to 58.08% (floorplan
                                check's measure)
New registers' places           34 among the 16 stat_frames, 32 among the
                                151 held bits, 32 among the 151 status_apb
                                bits, all in the channel between u_seg_b2
                                and u_seg_b3
Legalization                    every start cell and spare locked; 39 cone
                                cells placed over 12 rows from the mean of
                                their pins, the farthest 278.8 um, since the
                                channel is full
Hookup                          272 inputs moved to the nearest net of their
                                tree; clock pins on 37 leaf nets of their
                                branch (clk, the held gate's branch, pclk)
Scan                            chains 8, 9, 10 take 11, 47 and 8 clk
                                flip-flops, chain 15 takes the 32 pclk
                                flip-flops; lengths 2,373, 2,409, 2,370 and
                                498, the other clk chains 2,362
Repair, patch nets only         157,441 start cells and 110,869 nets held,
                                658 nets open: 94 buffers, 153 new cells
                                resized
Clock report before routing     PASS: registers 0.165 ns, macro pins
                                0.183 ns off the mean at ss (bound 0.192)
Detailed route                  0 violations, 7 antenna diodes
Fillers                         333,641 start fillers back in place, 6,141
                                gave way, 3,596 new ones
Cells added                     3,500 (spares 3,150, patch 249, round 101)
Cells removed, moved, resized   0 of the start's
==============================  ==========================================

==================================  ============  ============
Timing (flow's extraction)          Start         After round
==================================  ============  ============
Setup WNS, ss                       +0.187 ns     +0.163 ns
Hold WNS, ff                        +0.111 ns     +0.108 ns
Setup WNS after the patch, ss       -2.46 ns      before repair
==================================  ============  ============

4. Trials that decided the round
================================

The round was built up on the work tree; each trial below changed it.

* Cone cells placed at the mean of their pins without legalization lay
  inside u_seg_b2, and the router found no access to 1,499 pins. The cells
  are now legalized with the start locked.
* The first patch copied whole cones: 580 cells, the APB read multiplexer
  among them, into the channel between u_seg_b2 and u_seg_b3. The channel
  overflowed (202% at its centre), setup ended at -5.27 ns and the route
  left 601 violations. The one-gate terms brought the patch to 249 cells.
* 22 new held bits on one leaf gave that leaf 0.37 ns edges and a 0.24 ns
  late sink: the bits are now spread over their branch and each leaf
  counts 25 um farther per new pin. One counter bit hooked to the net that
  feeds the configuration gate came 0.93 ns early: nets that feed a clock
  gate are no leaves now.
* The padding rule set on masters made the router take up the wires of
  4,460 start nets; it is now set on the new cells alone.
* With the patch placed first, the tile beside u_seg_b3's halo kept no
  cluster and a site lay 114.19 um from the nearest one; the spares now go
  first (107.67 um).
* A select chosen on the first pass alone matched the two 0x064 patterns
  but not as a function: the sign-off's proof found the 32 read data
  registers differing and its gate-level runs read SEARCH_STATS as zero. A
  second pass with the address held at 0x064 then accepted a select that
  was also true at 0x060 with the core ready, and the gate-level sfd run
  read SEARCH_STATS at FRAMES. The third pass (every address and strobe,
  eight rounds of register values) chose the select used now, and the
  patch is built against the routed netlist itself.
* A new buffer on apb_psel was hooked to its own output, a loop; the walk
  now passes only the start's buffers.
* The own proof gave no answer with the 450 spare flip-flops in the
  netlist (clock and reset tied) and proved it without them; the proof's
  copy now leaves the spares out after checking that nothing reads them.
