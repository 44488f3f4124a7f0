..
   ============================================================================
   sfd_marker_boundary.rst : SFD marker at a switch boundary on chip 0
   ============================================================================

==========================================
SFD marker at a word boundary
==========================================

1. The fault
============

At commit 6a31b23, driven at its ports at one word a cycle, the block gave
``rx_sfd`` 7 cycles after the input word holding the last SFD chip, one
cycle late, in frames whose last SFD symbol ended at b'(n) of a fresh
profile switch with b'(n) on the first chip of a word and the activation
just in time. In the case found, the detector was armed on group 0's
profile, group 3's profile put its first path 3 chips earlier without
carried timing, and b'(n) = 68,600 was the first chip of word w + 17,
where w is the word at the pins in the activation cycle. Timestamp, first
path and bytes were right. The fault is also present at commit cd61fcf,
before the register gates.

In edrx_sfd, ``walk_open`` counted ``walk_ahead`` = 0, a boundary on the
first chip of the word entering stage D3 next, as open. ``install_now``
then installed ``w3_bound`` = b'(n) with ``w3_rem`` = 0, while the word
holding b'(n) - 1 was leaving D3. ``w3_close`` (``w3_rem[3:0] <= 8``)
fired on the word that starts at b'(n), so ``s4_close``, the match and the
marker came one word late. A boundary on chips 1 to 7 closes on its own
word, and a carried switch keeps the old end, so only fresh switches to a
boundary on a word's first chip were hit.

2. Repair
=========

Specification 2.9 now judges a boundary that ends a symbol by the chip
before it: a switch boundary is in time when the word two words before
the word holding b'(n) - 1 is at the pins 15 or more cycles after the
activation. The detector takes a switch boundary only while that word is
still open (``end_open``, the sign of ``walk_bound - open_chip - 1``) and
otherwise defers the switch one symbol, as for any b'(n) that is not in
time. The install at arming keeps ``walk_open``, since it starts a symbol
and closes none. The new assertion a_close_word fails a close of a
tracked symbol on the word that starts at its end.

Every other place that installs a boundary was checked (design review,
section 16). A deferred install lies at least 248 chips after the start
of its symbol, and a loop move lands on a symbol end that is more than 400
chips ahead, so neither can leave ``w3_rem`` at 0. The model applies the
rule to b'(n) and to the end of the symbol in progress, and now takes the
activation latency of 554, 555 or 556 cycles by NUM_HYP.

3. Tests
========

Frames 24 to 47 of the switch case put b'(n) on each chip of the words
16, 17 and 18 after the activation, and the switch7 case holds the same
frames at NUM_HYP = 7 (``make bench-hyp7``). The results before the
repair (the RTL of 6a31b23) and after it are listed below.

=================================  ===================================================  ===========
Run                                Before                                               After
=================================  ===================================================  ===========
firstpath, then switch             "event 217: rx_timestamp 0x28c4d8, expected          Pass
                                   0x28c4db within one chip"
switch7 (make bench-hyp7)          "event 56: rx_timestamp 0x0b4a30, expected           Pass
                                   0x0b4a33 within one chip", exit 2
switch, a_close_word in the old    "concurrent assertion failed ...                     No failure
install condition                  u_frame.u_sfd.a_close_word"
Sign-off's design, bench and       -                                                    Pass
coverage checks
=================================  ===================================================  ===========

Both failures are the frame on chip 0 of word 17. The RTL before the
repair took the switch there and stamped b'(n), 3 chips before the
stamp of the old grid that the rule now gives. Its marker came 6 cycles
after the word holding the old grid's last chip, which the vectors name,
so the marker's latency check alone passes that frame. In a run of the
sign-off's design, bench and coverage checks alone the twelve runs took
66 s (61 s in the whole sign-off, 54 s before), with search_cycles 179,
sfd_latency 6 and 6 and sample_msps 499.22.

The regs run was found to play the smoke case, not the stamps case named
after it, because the testbench's regs test ignores ``+then``. Played
alone in the simulator (``+test=stamps``) on the repaired RTL, its 23
frames pass. The run is unchanged and the item is open.

4. Layout
=========

The flow ran from commit 9bb88ea at 8 threads, RTL to GDS in about 5
minutes: 97,788 cells after synthesis, 4,244 clock buffers made for clk
and 49 for pclk. Its own timer read setup +0.23 ns at ss. The final
DEF's sha1 is 51cbf502b18c43dd. The power check
(``signoff run signoff/edrx.toml --only power``) gave the parts below, in
mW.

=================================  ==========  ==========  ======
Part                               0cab657     9bb88ea     Change
=================================  ==========  ==========  ======
Clock                              14.152      14.178      +0.026
Sequential                         17.982      17.980      -0.002
Combinational                      3.980       3.965       -0.015
Cells                              36.115      36.124      +0.009
SFD detector (all its parts)       5.533       5.538       +0.005
Clock trunk                        4.913       4.760       -0.153
Block                              101.52      101.54      +0.02
=================================  ==========  ==========  ======

The cells stand 0.88 mW below the goal of 37.0 mW. The tree builder made
1,216 more buffers for clk than at 0cab657 with the same clock power
within 0.03 mW.

5. Sign-off
===========

The views were made from this layout (``make views-update``, commit
767c92e), and the whole sign-off ran on it in the work tree at 8 jobs
(``signoff run signoff/edrx.toml --record -j 8``), in about 77 minutes. It
ended::

    PASS  gatesim      24 of 24 items passed, 4102 s
    PASS  mutants      2 of 2 items passed, 4159 s
    PASS  rtl          7 of 7 items passed, 4494 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 137 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edrx: 31 passed; not applicable: frozen, levels, record

Its figures against those of the layout before the repair are listed
below.

=========================  ==================  ==================
Figure                     0cab657             767c92e
=========================  ==================  ==================
Setup slack at ss          +0.415 ns           +0.345 ns
Hold slack (ff)            +0.092 ns           +0.079 ns
Cell power                 36.11 mW            36.12 mW
Clock power                14.15 mW            14.18 mW
Block power                101.52 mW           101.54 mW
Clock latency (sign-off)   3.690 ns            3.950 ns
Clock skew at ss           0.369 ns            0.291 ns
Port skew                  0.178 ns            0.109 ns
IR drop                    0.46%               0.47%
Coverage, lines/branches   99.50/99.17%        99.59/99.29%
Mutants                    27/30, 18/20        27/30, 18/20
Synthesized cells          98,254              97,778
Bench runs, in all         54 s                61 s
=========================  ==================  ==================

The mutant survivors are the same five (20, 25, 27, and 92 and 98 in the
control set). The clock latency rose by 0.26 ns with the deeper tree that
the tree builder made on this placement.

6. Own checks
=============

The own checks of make signoff ran on the same layout and the hand-off
netlists (``make -k`` with the targets of OWN_CHECKS, bench-hyp7 among
them) and all passed. Their main lines read::

    layout_rules: PASS, no shape on 238 reserved met3 tracks, 1066 clock trunk nets on met3 and met4
    clk    registers    36700     3.794     3.872     4.032     0.238     0.160     0.192
    clk    macros          20     3.814     3.930     4.004     0.191     0.132     0.192
    clock_report: PASS at ss for 6_final.def
    clock_report: PASS at ff for 6_final.def
    spare_report: PASS: 225 clusters complete, every site within 107.28 um of one, 0 spares used
    pin_check: PASS pins_release_1_2.csv (LEF and DEF): 198 pins, their order and the outline equal
    sram-slew: PASS, every switching SRAM input pin at or below 0.070 ns at ss_100C_1v60
    sram-slew: PASS, every switching SRAM input pin at or below 0.040 ns at ff_n40C_1v95
    equivalence: PASS, edrx.v equals the RTL (50 s)
    bench-hyp7: +test=switch7 passes (2 s)

The worst SRAM input is u_seg_b1 addr0[2] at 0.0694 ns at ss and
0.0304 ns at ff. The floorplan check reads 58.9% of the core in cells and
macros on the placed layout, and 0 of 5,405 cells with six or more signal
pins short of a free site. gate-check and gate-check-netlist passed 12 of
12 runs each with 49 gates, and the scan shift, reset and supply checks
passed on edrx.v and edrx_pwr.v. At ff the register clock pins lie at most
0.083 ns from their mean.

CI's script (.ci/run) ran from a fresh clone of commit 05a6e7b with an
empty HOME and build folder and passed every step in 52 minutes (its
sign-off mutant check 497 s, the bench's runs 68 s). Its final DEF had
the same sha1, 51cbf502b18c43dd.

7. Not checked
==============

The switch case's new frames run at one word a cycle only, and no case
holds a carried switch with b'(n) on a word's first chip. switch7 runs on
the RTL alone, without the clock-gate monitor. The stamps case, named
after the regs case, is not played by the bench (section 3). The bench's
runs take 61 s against the sign-off's 40 s guide.
