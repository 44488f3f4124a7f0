..
   ============================================================================
   verification.rst : own simulations, clock-gate check and mutants
   ============================================================================

==============================================
EDRX energy-detection receiver: verification
==============================================

1. Gate-level simulations
=========================

Besides sign-off, the netlists of edrx are checked by two simulations of the
project's own: a shift through every scan chain, and a four-state run through
both resets. Both use the kit's functional cell models (sky130_fd_sc_hd with
``FUNCTIONAL`` and an empty ``UNIT_DELAY``) and the behavioural SRAM model in
tb/models, without timing. The simulator command is taken from the make
include in tools/.

Each run reads the netlist named by ``SIM_NETLIST``, the placed DEF unless it
is set, and reset-sim reads the synthesized netlist as well. A DEF is first
written out as a Verilog netlist by OpenROAD, with its tap, fill and decap
cells left out. A Verilog netlist is simulated as it is, with every cell it
holds, and the chain trace reads the same file. A netlist in build/views is
written by views-netlist before the run. The hand-off netlist edrx.v holds no
tap or fill cells and keeps 78 antenna diodes, whose kit models have no
function.

A netlist with supplies (edrx_pwr.v) is recognized by its VPWR pins. It is
simulated with the cell models that have power pins (``USE_POWER_PINS``), and
the testbench drives VDD at 1 and VSS at 0, so a cell whose supply pin is on
another net gives X. The behavioural SRAM has no supply pins. The scripts
give a copy of it vccd1 and vssd1 in the run folder, so the SRAM supplies are
connected but not checked.

Each script prints a table and ends with a one-line verdict. It exits with 0
for a pass, 1 for a fault found and 2 for a check that could not run, which
counts as a failure. The make targets are listed below.

================  ================================================================
Target            Run
================  ================================================================
scan-sim          Shift through the chains of ``SIM_NETLIST``
scan-sim-bad      The same on three faulty copies, which must all fail
reset-sim         Reset run of the synthesized netlist and of ``SIM_NETLIST``
reset-sim-bad     The same on copies with the enable never reset, which must fail
================  ================================================================

The results on the routed layout are listed below, each run on one core with
one simulator thread. Every netlist of the layout holds 35,896 scan
flip-flops in 16 chains, 15 of 2,362 on ``clk`` and one of 466 on ``pclk``.

=================================  ==========  ====================  ==========
Netlist                            Instances   Scan shift            Reset run
=================================  ==========  ====================  ==========
Synthesized (build/synth/edrx.v)   85,693      not run, no chains    pass, 3 s
Routed DEF (6_final.def)           104,524     pass, 24 s            pass, 20 s
Hand-off (build/views/edrx.v)      104,524     pass, 13 s            pass, 5 s
Supplies (build/views/edrx_pwr.v)  496,881     pass, 31 s            pass, 6 s
=================================  ==========  ====================  ==========

The instances include the ten SRAMs. The routed DEF is counted as
simulated, without its 392,357 tap and fill cells, which the netlist with
supplies keeps.

On the hand-off netlist, reset-sim-bad failed the copy with the enable never
reset, as it must (five outputs unknown), and scan-sim-bad failed the cut,
swapped and inverted copies. tests/cases/scan_shift_bad.tcl walks a chain
through buffers, inverters and delay cells (clkdlybuf4s, dlygate and
dlymetal6s), since the routed layout buffers ``scan_in[5]`` with a
clkdlybuf4s50 cell. Before that cell kind was added the walk stopped there
and scan-sim-bad ended with exit 2.

``make signoff`` runs scan-sim, reset-sim and the equivalence proof on the
hand-off netlist, and supply-checks runs all three on the netlist with
supplies.

The faulty copies are written by OpenROAD without supplies, so on edrx_pwr.v
the bad targets judge a netlist without supplies. The supply path was seen
to fail once on a copy of edrx_pwr.v made by hand, with the VPWR pin of the
CTRL.ENABLE flip-flop on VSS: chain 15 was never known in the shift, and five
outputs were unknown in the reset run. No such copy is kept among the test
cases.

2. Scan shift simulation
========================

2.1 Chain trace
---------------

scripts/scan_shift_sim.tcl follows each chain from ``scan_in[n]`` through
scan inputs (SCD), buffers and inverters to the port where it ends. For each
chain it records the length, the clock port of every flip-flop (traced back
through clock gates, buffers and inverters), the inversions on the way, and
the latency in shift cycles, which equals the length when every flip-flop
takes the rising edge. The lengths are thus read from the netlist and never
assumed.

The trace fails a chain that breaks, branches, loops, ends on another port
than ``scan_out[n]``, inverts, or is clocked from another port than planned
(``clk`` for chains 0 to 14, ``pclk`` for chain 15). It also fails a netlist
in which a scan flip-flop lies on no chain, or in which the ``clk`` chains
differ by more than two flip-flops, so a chain that has taken part of
another is too long.

2.2 Shift
---------

scripts/scan_shift_sim.sv holds ``test_mode`` and ``scan_en`` at 1 and both
resets released, and runs ``clk`` and ``pclk`` together at the shift period
of 40 ns (specification, Section 6). Inputs change a quarter period after a
rising edge, and outputs are sampled a quarter period before the next one.
With L the longest latency, every ``scan_in`` gets a pseudo-random sequence
(PRBS31 with a seed for each chain) of L + 64 bits, then a walking one with
L + 64 zeros on each side, and the shift goes on for L more cycles.

Every flip-flop starts unknown. A chain passes when all of the following
hold:

* its output is unknown for exactly its latency and known from then on,
* every output bit from then on equals, in four states, the input bit one
  latency earlier,
* the walking one comes out exactly once.

2.3 Results
-----------

The placed layout passes. Its chains are listed below (9,641 shift cycles,
trace 9 s, simulation 3 s).

========  =====  ==============  ===========  ======
Chains    Clock  Length          Latency      Result
========  =====  ==============  ===========  ======
0 to 14   clk    2,361 or 2,362  the length   pass
15        pclk   466             466          pass
========  =====  ==============  ===========  ======

The synthesized netlist has no chains, and the check fails it with every
chain broken at its input.

2.4 Faulty copies
-----------------

tests/cases/scan_shift_bad.tcl writes three faulty copies of a netlist, which
``scan_shift_sim.sh --bad`` checks in turn. The check failed every copy of
the placed layout, in the trace and in the simulation, as listed below.

======  ===============================  ============================  ==========================
Copy    Fault                            Trace                         Simulation
======  ===============================  ============================  ==========================
cut     Scan input of flip-flop 1,000    Chain 5 breaks after 999,     scan_out[5] never known,
        of chain 5 left floating         1,362 flip-flops on no chain  8,642 of 8,642 bits wrong
swap    Scan inputs of flip-flop 500 of  Chains 2 and 9 end on each    3,712 and 1,711 bits wrong
        chain 2 and 1,500 of chain 9     other's output and differ by
        exchanged                        2,001 flip-flops
invert  Inverter before flip-flop 2,001  Chain 12 inverts              All 7,279 compared bits
        of chain 12                                                    inverted
======  ===============================  ============================  ==========================

2.5 Not covered
---------------

The simulation has no delays and both clocks share their edges, so it shows
the order of the chains and not their timing, which the shift mode's timing
check covers. Capture is not simulated, and no test patterns are applied.

3. Four-state reset simulation
==============================

3.1 Run
-------

scripts/reset_sim.sv starts every register and SRAM word unknown, with
``test_mode`` and ``scan_en`` at 0 and both clocks running (``clk`` at
9.615 ns, ``pclk`` at 25 ns, 3.1 ns apart). By default it plays the bench's
smoke case, which holds one frame at 6.81 Mb/s. Its steps are listed below.

====  =============================================================================================
Step  Action
====  =============================================================================================
1     Four ``pclk`` cycles with both resets high, from the unknown start
2     ``rst_n`` and ``presetn`` asserted together off the clock edges for six ``pclk`` cycles
3     ``presetn`` released, then ``rst_n`` three ``clk`` cycles later, and checking starts
4     A read that starts at once and waits for the APB side, then a read of every address from
      0x000 to 0x060 and of one unlisted address
5     The smoke case's configuration writes with CTRL.ENABLE, then its 12,186 cycles of words from
      the first cycle in SEARCH, with status reads throughout
6     ``rst_n`` alone for 12 ``clk`` cycles, with core-side reads during it, then every address read
7     ``presetn`` alone for six ``pclk`` cycles, a read at once, every address read, CTRL.ENABLE set
====  =============================================================================================

Without a case (``RESET_CASE`` empty) step 5 writes CODE, DET_RATIO and
CTRL itself and feeds fixed pseudo-random words for one search group.

3.2 Rules
---------

The rules are listed below. They hold from the release in step 3 to the end
of the run, through the single resets.

=============================================  ======================  ============
Output                                         Sampled                 Must be
=============================================  ======================  ============
rx_valid, rx_last, rx_error, rx_sfd            Every ``clk`` cycle     0 or 1
apb_pready, apb_pslverr                        Every ``pclk`` cycle    0 or 1
rx_data                                        With ``rx_valid`` high  Known
rx_timestamp                                   With ``rx_sfd`` high    Known
apb_prdata                                     At the end of a read    Known
=============================================  ======================  ============

The run also fails when the control outputs are known before the first
reset, since it then did not start from X, and when an APB transfer waits
more than 32 ``pclk`` cycles. Unknown values of rx_data, rx_timestamp,
apb_prdata and scan_out outside their qualifiers are counted and reported
only.

3.3 Results
-----------

Every netlist passes, with the counts listed below. In each, the smoke case
gave two ``rx_sfd`` and 30 bytes, equal to the case's expected events,
which the testbench prints on request but does not compare.

==========================  =========  ==========  ============  ===========  ===============
Netlist                     clk        pclk        Reads ended   Bytes        scan_out unknown
                            samples    samples                                samples
==========================  =========  ==========  ============  ===========  ===============
Synthesized                 28,223     10,856      1,887         30           0
Hand-off (edrx.v)           28,223     10,856      1,887         30           3,550
Hand-off with supplies      28,223     10,856      1,887         30           3,550
==========================  =========  ==========  ============  ===========  ===============

The scan outputs of the layout come from the last flip-flops of the
chains, and some of these are registers without a reset.

3.4 Faulty copy
---------------

tests/cases/reset_sim_bad.tcl ties the reset pin of the CTRL.ENABLE
flip-flop high through a new tie cell, so the enable starts unknown and holds
until it is written. ``reset_sim.sh --bad`` checks that copy. On the
synthesized and the hand-off netlist the check failed as listed below.

=====================  ==============================  ============================
Output                 Unknown samples                 First unknown
=====================  ==============================  ============================
rx_valid               26,762 of 28,530                6,164 ns
rx_last, rx_error      26,762 of 28,530                6,164 ns
rx_sfd                 15,082 of 28,530                6,154 ns
apb_prdata (reads)     1,784 of 1,946                  378 ns
=====================  ==============================  ============================

3.5 Not covered
---------------

The run has no delays, so it shows unknown values that logic carries from
registers without a reset, and not glitches or reset timing. A register
whose unknown start is masked by the logic around it is not seen, even
where the hardware could start in either state.

4. Clock-gate check
===================

4.1 Gates
---------

edrx has 40 clock gates. Each is an ``edrx_clk_gate`` holding one
sky130_fd_sc_hd__sdlclkp_4 cell (``u_cell``), whose latch follows GATE
while CLK is low and whose GCLK is CLK while the latch holds a one.
``test_mode`` drives SCE and opens every gate in shift mode. The gates and
the times they open in functional mode are listed below (specification,
Sections 2.4, 6 and 11).

=============================================  ==============  ======================================================
Instance                                       Gate            Open
=============================================  ==============  ======================================================
u_search.g_group[0].u_clk_gate                 Group A         Accumulation into bank group A, two drain cycles
                                                               after it, and the group's readout
u_search.g_group[1].u_clk_gate                 Group B         The same for bank group B
u_search.g_hyp[h].u_lane.u_clk_gate            Lane h          Pass and unload, and every other cycle of the
                                                               clearing revolution (h = 0 to 3)
u_frame.u_data_gate                            Data            PHR and payload, the SFD symbol that can complete
                                                               a match, and the demodulator and decoder aborts
u_search.u_window_gate                         Windows         Search sequencer in its pass state
u_search.g_hyp[h].u_combine.u_clk_gate         Combiner h      Search sequencer in its pass state (h = 0 to 3)
u_status_sync.u_held_gate                      Status copy     Status report and its acknowledge equal (send)
u_cfg_sync.u_cfg_gate                          Configuration   Synchronized request while the core is idle
u_frame.u_sfd.u_act_gate                       Active weights  Bus word of the profile switch
u_frame.u_sfd.u_word_gate                      SFD word        Every bus word (bus_valid)
u_frame.u_sfd.u_sum_gate                       SFD stage 4     The cycle after a bus word (s3_valid)
u_frame.u_sfd.u_acc_gate                       SFD sums        Two cycles after a bus word (s4_valid)
u_frame.u_sfd.u_dec_gate                       SFD decision    Last word of a symbol while armed
u_frame.u_sfd.u_avg_gate                       SFD averages    Decision (dec_valid) and end of a rescale
u_frame.u_sfd.u_stamp_gate                     SFD stamp       Last word of a symbol (s4_close)
u_seg_xn.u_clk0_gate, u_prof_n.u_clk0_gate     Macro port 0    Port 0 selected (p0_en), 10 gates
u_seg_xn.u_clk1_gate, u_prof_n.u_clk1_gate     Macro port 1    Port 1 selected (p1_en), 10 gates
=============================================  ==============  ======================================================

The four lanes share one enable, as do the windows and the four
combiners, so their counts below are equal. The SFD word, stage 4 and sums
gates open for the same words one and two cycles apart, so their counts are
equal too. The four banks of a group see
the same requests, and so do the two profile banks in most runs.

4.2 Check
---------

The testbench holds a monitor of the 49 gates in tb/edrx_gate_check.svh,
which is compiled in only when the macro ``EDRX_GATE_CHECK`` is defined. It
reads the CLK, GATE and GCLK pins of each cell. Once both resets have acted,
and while ``test_mode`` is low, it judges every high phase of CLK at the
falling edge that ends it. GCLK must have risen in that phase exactly when
GATE was high at the end of the low phase before it. An unknown enable or
any difference fails the run through the testbench's own failure path
(``BENCH FAIL``), and each judged phase is counted as open or closed.

At the end of a run the monitor prints the open and closed counts of every
gate, and fails the run when a gate was never seen closed or never seen
open. The rule is the same for every gate in every run, because every run
enables the receiver after a reset and must reach ``rx_sfd``. The lanes
clear after the reset and then correlate each group. Group A takes the
first group, and group B the second, which fills while the first is read
and before any SFD can match. The data gate opens for the PHR of the first
frame. The configuration is taken once after every reset, the status is
reported continually, a detection writes and reads a profile bank, and the
SFD detector switches to a profile before it can match and decides
symbols while it is armed, closing symbols and summing their paths, and
every search pass ends with a result that the detector, the status and
the pending reference load, so the other gates open in every run too. Every run starts in reset, where every register
gate but the status copy's is closed.

With ``EDRX_GATE_NETLIST`` also defined, the monitor reaches the cells by
their netlist names. A flattened netlist keeps each cell as one escaped
name holding its RTL path (``\u_search.g_group[1].u_clk_gate.u_cell``),
and the synthesized netlist, the routed layout's netlist and the netlist of
the mutant check all keep these names.

4.3 Runs
--------

The twelve runs of the testbench were made with the monitor on the designs
listed below. The RTL runs use the behavioural models in tb/models and were
made both with the simulator named in tools/ and in Verilator, as the
sign-off builds the testbench. The netlist runs use the kit's functional
cell models.

At release 1.0.1 the seven gates were checked on the designs listed
below. At release 1.1 the 35 gates were checked on the RTL with the
simulator (``make gate-check``) and on the hand-off netlist edrx.v
(``make gate-check-netlist``) in ``make signoff``. The synthesized netlist,
Verilator and the mutant check's netlist were not run again. The five gates
of the SFD detector's word pipeline were checked on the RTL and on the
routed netlist (final stage, without gate copies) with the simulator.
The stamp gate and the eight gates for the cell power goal
(specification, section 11.3) were checked on the RTL with the simulator
and on the hand-off netlist edrx.v in ``make signoff``.

===================================  ====  ========================================
Design                               Runs  Result
===================================  ====  ========================================
RTL, release 1.0.1                   12    Pass, with the counts in Section 4.4
Synthesized netlist, 1.0.1           12    Pass, every count equal to the RTL's
Routed netlist (final stage), 1.0.1  12    Pass, every count equal to the RTL's
Mutant check's netlist, 1.0.1        12    Pass
RTL, release 1.1                     12    Pass, 35 gates, counts in Section 4.4
Hand-off netlist edrx.v, 1.1         12    Pass, 35 gates
RTL, SFD detector gates              12    Pass, 40 gates, counts in Section 4.4
Routed netlist, SFD detector gates   12    Pass, every count equal to the RTL's
RTL, SFD stamp gate                  12    Pass, 41 gates
Hand-off netlist edrx.v, stamp gate  12    Pass, 41 gates
RTL, power gates                     12    Pass, 49 gates
Hand-off netlist edrx.v, power gate  12    Pass, 49 gates
===================================  ====  ========================================

4.4 Counts
----------

The open and closed cycles of each gate of release 1.0.1 in each run are
listed below, as open / closed. They are the same on the RTL and on both
netlists, and unchanged in release 1.1.

=========  ===============  ===============  ==============  ===============
Run        Group A          Group B          Each lane       Data
=========  ===============  ===============  ==============  ===============
regs       14,902 / 18,001  6,879 / 26,024   1,646 / 31,257  9,212 / 23,691
workload   26,295 / 38,818  13,759 / 51,354  2,428 / 62,685  26,402 / 38,711
rates      25,323 / 37,198  14,401 / 48,120  2,716 / 59,805  24,274 / 38,247
preambles  26,713 / 24,836  17,409 / 34,140  3,308 / 48,241  8,964 / 42,585
drift      30,475 / 28,338  15,499 / 43,314  2,716 / 56,097  14,316 / 44,497
errors     28,343 / 28,349  12,702 / 43,990  3,580 / 53,112  17,478 / 39,214
resets     25,304 / 27,337  13,759 / 38,882  2,552 / 50,089  14,668 / 37,973
noise      31,355 / 29,304  26,997 / 33,662  4,444 / 56,215  4,238 / 56,421
enable     24,335 / 24,239  12,520 / 36,054  2,636 / 45,938  4,174 / 44,400
sfd        22,753 / 32,477  13,759 / 41,471  2,428 / 52,802  19,854 / 35,376
firstpath  28,135 / 28,013  13,759 / 42,389  2,428 / 53,720  15,572 / 40,576
aborts     31,323 / 22,974  14,895 / 39,402  3,128 / 51,169  8,310 / 45,987
=========  ===============  ===============  ==============  ===============

The gates added in release 1.1 are listed below in the same way, from the
RTL runs at release 1.1 (``make gate-check``). The bank columns give bank
0 of each group and profile bank 0. In the rates, preambles, drift,
enable and aborts runs the two profile banks differ by one profile read or
write, and in the enable run the group A banks by one cycle.

=========  ============  ============  ==========  ==========  =============  =============  =============  =============  ============  ===========
Run        Windows,      Status        Config-     Active      Group A        Group A        Group B        Group B        Profile       Profile
           combiners     copy          uration     weights     port 0         port 1         port 0         port 1         port 0        port 1
=========  ============  ============  ==========  ==========  =============  =============  =============  =============  ============  ===========
regs       708/32,195    4,253/28,650  149/32,754  4/32,899    6,106/26,797   5,300/27,603   4,224/28,679   3,728/29,175   496/32,407    196/32,707
workload   1,416/63,697  7,538/57,575  9/65,104    8/65,105    14,083/51,030  12,285/52,828  8,448/56,665   7,456/57,657   992/64,121    392/64,721
rates      1,593/60,928  7,239/55,282  9/62,512    9/62,512    12,693/49,828  11,081/51,440  8,833/53,688   7,779/54,742   992/61,529    392/62,129
preambles  1,947/49,602  5,973/45,576  9/51,540    10/51,539   13,583/37,966  11,909/39,640  10,685/40,864  9,383/42,166   1,240/50,309  490/51,059
drift      1,593/57,220  6,811/52,002  9/58,804    9/58,804    15,064/43,749  13,142/45,671  8,823/49,990   7,769/51,044   992/57,821    392/58,421
errors     2,124/54,568  6,566/50,126  9/56,683    12/56,680   17,644/39,048  15,226/41,466  12,672/44,020  11,184/45,508  1,488/55,204  588/56,104
resets     1,416/51,225  6,189/46,452  19/52,622   8/52,633    11,363/41,278  9,813/42,828   8,448/44,193   7,456/45,185   992/51,649    392/52,249
noise      2,655/58,004  7,024/53,635  12/60,647   2/60,657    17,518/43,141  15,410/45,249  15,866/44,793  13,944/46,715  248/60,411    98/60,561
enable     1,471/47,103  5,629/42,945  11/48,563   3/48,571    13,256/35,318  11,644/36,930  6,984/41,590   6,084/42,490   248/48,326    98/48,476
sfd        1,416/53,814  6,397/48,833  9/55,221    6/55,224    11,072/44,158  9,646/45,584   8,448/46,782   7,456/47,774   744/54,486    294/54,936
firstpath  1,416/54,732  6,503/49,645  12/56,136   8/56,140    12,649/43,499  10,975/45,173  8,448/47,700   7,456/48,692   992/55,156    392/55,756
aborts     1,770/52,527  6,380/47,917  10/54,287   8/54,289    15,257/39,040  13,335/40,962  9,117/45,180   8,001/46,296   1,240/53,057  490/53,807
=========  ============  ============  ==========  ==========  =============  =============  =============  =============  ============  ===========

The five SFD detector gates are listed below from the RTL runs of
``make gate-check``, by run as design.json names them. The word, stage 4
and sums gates share one column.

=====================  ===============  ===============  ===============
Run                    SFD word,        SFD decision     SFD averages
                       stage 4, sums
=====================  ===============  ===============  ===============
regs                   15,119/18,052    80/33,091        82/33,089
workload               37,108/28,026    181/64,953       185/64,949
rates, preambles       62,601/51,509    466/113,644      478/113,632
drift, offsets         251,474/208,624  2,266/457,832    2,326/457,772
errors, arming         178,390/54,773   446/232,717      448/232,715
resets                 51,830/44,997    454/96,373       460/96,367
noise                  67,180/27,959    239/94,900       240/94,899
enable                 50,467/40,346    384/90,429       387/90,426
sfd, ties              107,838/90,182   989/197,031      1,006/197,014
firstpath, switch      270,601/65,407   2,368/333,640    2,418/333,590
aborts, pause          164,001/58,304   1,221/221,084    1,259/221,046
config                 38,850/25,005    276/63,579       280/63,575
=====================  ===============  ===============  ===============

The stamp gate of the first-path timestamp opens at every symbol close,
armed or not. In the twelve runs of commit c71e485 its counts equal the
decision gate's, or exceed them by one or two opens where a symbol closed
while the detector was not armed (config then singlefast 1,092 against
1,091, noise then steps 1,625 against 1,623).

4.5 Faulty runs
---------------

The plusarg ``+gate_fault`` forces GCLK of the group B gate to follow its
CLK, a gate that never closes. SCE is not forced, because it shares its net
with ``test_mode``. A simulator that collapses port nets then forces every
gate and holds both resets released, and the run failed on ``apb_pready``
before the monitor saw the gate. Mutant 19 of the sign-off's draw
(``test_mode`` stuck at 1 on SCE of the group B gate) was also run, on the
mutant check's own netlist with only that mutant switched on. A copy of
the monitor that has lost one cell's clock shows the end-of-run rule at
work. The two SFD detector faults were forced from a scratch module beside
the testbench, which is not kept. The results are listed below.

===========================  ===========================  ==========================================
Fault                        Design                       Result
===========================  ===========================  ==========================================
``+gate_fault``              RTL, synthesized and routed  Every run fails at clk edge 11, in reset:
                             netlists                     "clock gate u_search.g_group[1].u_clk_gate:
                                                          gated clock rose after the enable was low
                                                          in the low phase"
Mutant 19                    Mutant check's netlist       The same failure in every run
Data gate's CLK tied to 0    RTL, sfd run                 Fails at the end: "clock gate
in a copy of the monitor                                  u_frame.u_data_gate was never seen closed"
SFD word gate's GCLK forced  RTL, workload run            Fails at clk edge 11, in reset: "clock gate
to its CLK                                                u_frame.u_sfd.u_word_gate: gated clock rose
                                                          after the enable was low in the low phase"
SFD decision gate's GCLK     RTL, workload run            Fails at clk edge 4218: "clock gate
forced to 0                                               u_frame.u_sfd.u_dec_gate: gated clock stayed
                                                          low after the enable was high in the low
                                                          phase"
===========================  ===========================  ==========================================

The plusarg ``+config_gate_fault`` forces GCLK of the configuration
gate (``u_cfg_sync.u_cfg_gate``) open in the same way, and the monitor
then leaves that gate unjudged, so that the run shows what the
testbench's own checks see (Section 7.3).

To repeat a run, the testbench is built with ``EDRX_GATE_CHECK`` defined
(and ``EDRX_GATE_NETLIST`` for a netlist) and run with the run's plusargs
from design.json, adding ``+gate_fault`` for the faulty run. ``make
gate-check`` runs the twelve runs on the RTL, ``make gate-check-netlist`` on
the hand-off netlist, and ``make gate-check-bad`` passes only if every
faulty run fails. CI runs the first and the last, and ``make signoff`` the
first two.

At release 1.1, with 35 gates in the monitor, ``make gate-check-bad``
failed all 12 runs in the same way on the RTL.

4.6 Not covered
---------------

The sign-off runs the design's testbench without the monitor, so its bench,
coverage, mutant and gate-level checks do not include it. Its design check
does not let that testbench reach inside the design, and with
``EDRX_GATE_CHECK`` defined for it the check failed on 23 such places. An
extra bench of the sign-off configuration cannot carry the monitor either.
The sign-off builds every bench both for coverage on the RTL, where the
cells stand under generate scopes, and for the mutants on its flattened
netlist, where each cell is one escaped name, and no hierarchical name
resolves in both. Its own gate-level runs also rename every instance when
they flatten a netlist, so the monitor is left out there, and the netlist
runs of Section 4.3 stand in for them.

The runs have no delays, so they show the logic of the gates and not their
timing, which the gating checks of the timing sign-off cover. Shift mode is
not judged, because no run raises ``test_mode``.

5. Mutants
==========

5.1 Check
---------

At release 1.1 the check catches 25 of 30 (83.3%, one short of the bar)
and 19 of 20, and replaces four mutants that its proof shows equivalent
(6, 17, 18 and 32). The gating rewrote the configuration copy's load, so
the draw lost a caught mutant on that register (an inverted bit of the
first-path floor) and reached slot 33, which survives. Slot 18 now falls
on the drift step of hypothesis 5, which NUM_HYP = 4 leaves unused. The
shortfall stands in tb/pending. The survivors 19, 24, 25 and 27 and the
control survivor 98 are those of release 1.0.1 (Section 5.2, which also
describes them as they were at release 1.0.1), and mutant 33 is new:

====  ================================================  =====================================================
No.   Mutant                                            Status at release 1.1
====  ================================================  =====================================================
19    test_mode stuck at 1 on the group B clock gate    As at 1.0.1: only the clock-gate monitor sees it.
                                                        A copy of the RTL with the gate held open gave the
                                                        same profile values to every lane in all 12 runs
33    CORE_INVERSE read with bit 2 inverted in the      Differs only when an RS block ends while the
      state compare that holds root_count               decoder is in CORE_INVERSE. The RTL's assertion
                                                        block_while_busy forbids that, and two block ends
                                                        are at least 432 cycles apart while the decoder is
                                                        done 273 cycles after the first (42-byte payload
                                                        with four errors in block 0). No case can reach it
====  ================================================  =====================================================

A case that writes CODE and the scrambler seed while the receiver
searches a code-5 preamble passes on the design and fails with the
configuration gate held open (rx_timestamp 0x00914d against 0x00919d),
but the sign-off takes at most 12 bench runs and all 12 were the locked
cases, so it was not added at release 1.1. It would not reach any drawn
mutant either. Release 1.3 adds it as the config run (Section 7.3).

The text below describes the check at release 1.0.1.

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic and runs every bench run on each. On the frozen RTL it
caught 26 of 30 (the bar is 85%) and 19 of 20 (the bar is 70%), and
replaced three mutants that its own proof showed to be equivalent. For
the five survivors a bench case drives the places where the mutants part
from the design, wherever a bench can reach them, and the equivalence
checker compares each mutant with the design.

The check was run again with the clock-gate monitor in the testbench. It
gave the same counts, 26 of 30 and 19 of 20, the same five survivors and
the same three equivalent mutants (6, 18 and 97), because the sign-off
builds the testbench without the monitor (Section 4.6).

5.2 Survivors
-------------

Each survivor and what it now is are listed below. A proof compares the
mutated RTL with the design on the named unit with the equivalence
checker (tools/mutant_proof.sh, run record Surviving mutants, bench case
and proofs). It starts from two cycles of reset, and every input moves
freely afterwards.

====  ================================================  =====================================================
No.   Mutant                                            Status
====  ================================================  =====================================================
19    test_mode stuck at 1 on the group B clock gate    Caught by the clock-gate check in every run
                                                        (Section 4.5), which the sign-off does not run.
                                                        No answer on edrx_search after 1,219 s, where a
                                                        bad copy gave no answer either
24    RS locator length limit 4 read as 5               Proved equal on edrx_rs_dec in 180 s
25    First-path start inverted for the issue counter   Proved equal on edrx_chan_prof and edrx_first_path
                                                        joined (edrx_profile_unit) in 155 s, and driven by
                                                        the aborts run
27    RS Chien state taken as idle for index_j          Proved equal on edrx_rs_dec in 4 s, with a
                                                        relation on index_j that the checker proves
                                                        itself (2,212 s without it, no answer)
98    SFD switch flag without reset                     Open. No answer on edrx_sfd, the data clock gate
                                                        and edrx_demod joined (edrx_symbol_unit) after
                                                        1,781 s, nor with two relations given as hints
                                                        (1,401 s and 782 s). Driven by the aborts run
====  ================================================  =====================================================

The aborts run drives the places where mutants 25 and 98 part from the
design: a disable that stops the first-path search in its reads, and a
core reset while the SFD detector holds a profile switch. With either
mutant switched on, every output, register read and figure of the run
stays as on the design, because the values that part are a disabled
macro port's address and registers that are loaded again before they are
read. Mutants 19 and 27 change no port either, as read from the RTL
(the run record gives the reasons), and mutant 24 is proved, so no bench
case was made for these three. Mutant 19 keeps the group B gate open in
every cycle, which only the clock-gate monitor sees. The sign-off check
gave 26 of 30 and 19 of 20 before and after the aborts run was added, and
again with the monitor in the testbench. The bad copies of mutants 24, 25
and 27 are found to differ, and the bad copy of mutant 19 gets no answer.

5.3 Not covered
---------------

The sign-off check does not take the project's proofs or the clock-gate
check into account, so it still counts all five mutants as survivors. A
proof on a joined unit (edrx_profile_unit, edrx_symbol_unit) covers the modules as they are
wired in edrx_frame, with the rest of edrx_frame replaced by free inputs.
The proofs of mutants 19 and 25 compare the address and data pins of a
macro port only while that port is enabled, and every proof holds
test_mode at 0.

5.4 Release 1.3
---------------

On the release 1.3 sources, which hold SEARCH_STATS and the fault patch
of the marker latency in rtl/, the draw falls as at releases 1.1 and 1.2.
The check catches 25 of 30 (83.3%, one short of the bar of 26) and 19 of
20 of the control draw (bar 14), and replaces mutants 6, 17, 18, 32 and 97,
which its own proof shows equivalent. No mutant falls in the new counters
or their read path. The same counts and survivors came out before and
after the every-cycle output check and the config run were added.

The testbench now checks every functional output in every cycle, valid or
not (Section 7.2), so a survivor would also be caught by rx_data, rx_last
or rx_error while rx_valid is low, by rx_timestamp between markers or by
apb_prdata between transfers. None of the six survivors reaches a port in
any cycle, because each changes only registers that are written again
before they are read, the pins of a disabled macro port, or a decoder
state that no frame reaches. The sign-off's own analysis, which would
replace a mutant proved to change no output and set aside one that shows
only when a clock gate's test pin rises, did not finish for any of them
in its time, so each is listed below with the project's check that stands
in for it (run record Surviving mutants, bench case and proofs, section 7).

====  ============================================  ==============================  ==========================
No.   Mutant                                        Stand-in                        Result
====  ============================================  ==============================  ==========================
19    test_mode stuck at 1 on the group B clock     Clock-gate monitor with the     Fails every run, as it
      gate                                          group B gate forced open        must (make gate-check-bad)
                                                    Proof on edrx_search            No answer after 1,324 s
24    RS locator length limit 4 read as 5           Proof on edrx_rs_dec            Equivalent, 284 s
25    First-path start inverted for the issue       Proof on edrx_profile_unit      Equivalent, 40 s
      counter
27    RS Chien state taken as idle for index_j      Proof on edrx_rs_dec with the   Equivalent, 5 s
                                                    index_j relation
33    CORE_INVERSE read with bit 2 inverted in      Assertion block_while_busy in   Holds in every run, no
      the state compare that holds root_count       every run                       proof
98    SFD switch flag without reset                 Proof on edrx_symbol_unit       No answer after 1,226 s
====  ============================================  ==============================  ==========================

Mutant 33 differs only when an RS block ends while the decoder is in
CORE_INVERSE. The shortest block is 54 bits, which take at least 432
cycles at 6.81 Mb/s even at one word a cycle, and the decoder is past
CORE_INVERSE about 273 cycles after a block ends. The bad copies of
mutants 24, 25 and 27 are found to differ, and that of mutant 19 gets no
answer, so the proof of 19 is not seen to work on its unit. Mutants 19
and 98 therefore rest on the monitor, the reading of the RTL and the bench
runs with each mutant switched on. The shortfall stands in tb/pending.

6. Search statistics cases
==========================

Release 1.2 adds SEARCH_STATS (0x064), whose DETECTIONS field counts the
receiver's changes from SEARCH to SFD and whose SFD_TIMEOUTS field counts
the changes back to SEARCH on the SFD timeout. The sign-off takes at most
twelve bench runs and all twelve are in use, so the cases are added to the
existing runs. At release 1.2 a patch changed the testbench and the model,
and the patched generator wrote the vectors into the build folder. From
release 1.3 on these changes are in tb/, model/ and tests/cases. Every run
keeps the checks it had, and only the noise run gets more stimulus. The workload run has no
SEARCH_STATS access, so its traffic and its measured window are those of
release 1.1.

6.1 Cases
---------

The runs that carry the cases are listed below. Values read are given as
DETECTIONS/SFD_TIMEOUTS, in the order of the reads.

=========  ===========================================================  ==============================
Run        Case                                                         Values read
=========  ===========================================================  ==============================
regs       0x064 in the register map checks: zero after reset, write    2/0 after smoke, 2/0, 2/0, 0/0
           refused, read refused in a core reset and zero after it.
           After the smoke case, two refused writes, then an APB reset
           alone and a read in the first cycle after it, then a core
           reset alone and a read in the first cycle after it
rates      Four frames back to back, one detection each                 2/0, 4/0
preambles  A 256-symbol preamble, whose seven later detecting groups    1/0, 2/0
           refresh the profile in SFD
drift      Read after the fourth frame, before the edge group           4/0
errors     Six frames, one of them closed by a termination beat         6/0
resets     Core reset in a payload, with a refused read in it, and an   1/0, 0/0, 1/0, 2/0, 3/0
           APB reset in the payload of a later frame, which keeps the
           count
noise      Ten noise groups at ratio 2.0 count nothing. After a core    0/0, 1/0, 0/0, 0/0, 1/0,
           reset, with a read refused in it and one in the first        15/15, 16/16
           cycle after it, 16 groups of noise at one word a cycle,
           ratio 1.0 and SFD_TIMEOUT 20 each detect and time out
enable     Disable in SFD, once the profile of the third search's       1/0, 2/0, 2/0, 2/0
           first group is active, read before and after it
sfd        The preamble without SFD detects, refreshes and times out,   1/1, 1/1, 3/1
           and two frames follow. Two refused writes (all ones, zero)
           to 0x064 change nothing
firstpath  Four frames                                                  4/0
aborts     Core reset in SFD, with a read refused in it, one in the     0/0, 0/0, 1/0
           first cycle after it, and the frame after it
workload   None                                                         None
=========  ===========================================================  ==============================

The count before the core reset of the aborts run is not read, because it
depends on whether the disable reaches the core before the first profile
is active, which rests on the design's latency.

6.2 Commands and reads
----------------------

The commands added to the case files are listed below. A read in the first
cycle after a core reset may find the core not yet ready, and the
interface allows either answer. The design refused the read of the regs
run, the one whose answer the testbench prints.

====  ============================================================================
Op    Action
====  ============================================================================
8     APB write of data to the address that must complete with ``apb_pslverr``
9     APB read of the address that returns data, or zero with ``apb_pslverr``
10    APB read of the address after the end of the run, compared with data
====  ============================================================================

Every value that a SEARCH_STATS read expects comes from the model. The
generator lists the model's changes of state at the three latency corners
of the vectors' own README (Section 5), both at the chip where the model
places each change and where the cycle latencies would place it across a
pause in the input. It writes a read only where all of these give the
same count, no change falls in the 60 cycles before the read or the 200
after it, and no group whose profile could become active after the last
word has detected. Otherwise it stops with an error, which it did for a
read placed before the core reset of the aborts run and for one placed
100 cycles after the timeout of the sfd run.

6.3 Results
-----------

On the patched RTL all twelve runs pass in Verilator, as the sign-off
builds the testbench, with sample_msps 499.22, search_cycles 179 and an
SFD latency of 6 cycles in every frame. The clock-gate monitor passes all
twelve runs in the simulator and in Verilator, and ``+gate_fault`` fails
all twelve at clk edge 11 in both, as before. The workload run prints the
same lines and gate counts as at release 1.1. The counts of the other
runs change with their added accesses, so Section 4.4 gives those of
release 1.1.

The bench time is listed below, as the best of five runs on one core in
Verilator, without the build.

=========  ===============  ===============  ===============
Runs       Simulated        Release 1.1      Release 1.2
=========  ===============  ===============  ===============
noise      583 to 915 us    0.36 s           0.57 s
Others     5,716 us         3.56 s           3.55 s
All 12     6,299 to         3.92 s           4.12 s
           6,632 us
=========  ===============  ===============  ===============

The patched testbench failed 11 of the 12 runs on the release 1.1 RTL,
where 0x064 is refused, and the workload run, which does not read it,
passed. Vectors from copies of the model that each broke one rule failed
on the patched RTL: refreshes counted as detections (9 of 10 runs tried),
a disable in SFD counted as a timeout (enable), counts kept through a core
reset (resets, noise, aborts) and counts cleared by an APB reset (resets).
So did a copy of the sfd case that writes 0x064 with op 1. These copies
are not kept.

6.4 Not covered
---------------

Bits 0 to 4 of both fields are read as one, at 15/15 and 16/16 in the
noise run. Bits 5 to 15 and the wrap from 65,535 to 0 are not reached,
since bit k needs 2 to the power k groups that detect, about 1,984 cycles
each at one word a cycle.

At release 1.2 no case had a detection result in the cycle in which the
timeout ends. The model places a result and a timeout on the same chip when
consecutive groups detect and SFD_TIMEOUT is 32, but the specification does
not fix the cycle in which SFD_TIMEOUT symbols have passed, that is, which
word is counted first and whether the state changes with the last counted
word or a cycle after it. With one word a cycle and SFD_TIMEOUT 32, the
design took each next result as a refresh (1/0 after six groups), where the
model gives 6/5. Release 1.3 reaches the case with one idle cycle placed by
a run of the design (Section 7.4). No case has a refreshed profile that
becomes active in the cycle of a timeout.

The 16-cycle bound on the status crossing is not checked. A read is
placed at least 60 cycles after the latest corner of a change, which is
later than the design's own change by the corner's margin, about 20
cycles for a timeout and several hundred for a detection. No read falls
in the cycle of a count, so the rule that both fields come from one cycle
is not checked either, and no APB reset falls in the SFD state.

7. Testbench at release 1.3
===========================

7.1 Runs
--------

The sign-off takes at most twelve bench runs, which design.json lists.
Release 1.3 plays the rates and preambles cases in one run, one after the
other, which frees a run for the configuration-gate case (config). A case
played second starts with both resets, as every case does, and keeps all of
its checks, its end-of-case status reads included. The cases for the SFD
detector's drift coverage and profile switch (offsets, ties, pause, switch
and arming) are each played after an older case in the same way, and so are
the single-path cases (halfchip, singlepath and singlefast) and the SFD
detector loop case (steps). The testbench plays at most two cases in a run.
The runs are listed below. The cases are described in the vectors' own README.

==================================  ===================  ===========================================
Plusargs                            Cases                Checked beyond the expected events
==================================  ===================  ===========================================
``+test=regs``                      Register checks,     Reset values, read and write, drift
                                    smoke                saturation, refusals, resets alone, status
                                                         timing, SEARCH_STATS through both resets
``+test=workload``                  workload             sample_msps over the continuous input
``+test=rates +then=preambles``     rates, preambles     SEARCH_STATS after frames and refreshes
``+test=drift +then=offsets``       drift, offsets       DET_INFO and DET_SUM of five groups
``+test=errors +then=arming``       errors, arming       PHR and FRAMES after failed blocks
``+test=resets +then=halfchip``     resets, halfchip     Core reset and APB reset in payloads
``+test=noise +then=steps``         noise, steps         No detection on noise, counting groups,
                                                         DET_INFO of groups that take step -8
``+test=enable +then=singlepath``   enable, singlepath   Disables in search, in a pass and in SFD
``+test=sfd +then=ties``            sfd, ties            SFD timeout, hop-0 hazard, refused
                                                         writes, HYP of a tie
``+test=firstpath +then=switch``    firstpath, switch    FIRST_PATH and TIMESTAMP of every frame
``+test=aborts +then=pause``        aborts, pause        Disable in the first-path reads, core reset
                                                         in SFD
``+test=config +then=singlefast``   config, singlefast   Configuration taken only at IDLE, and a
                                                         detection in the cycle of each timeout
==================================  ===================  ===========================================

7.2 Outputs in every cycle
--------------------------

Every functional output is compared in every cycle with the value that the
interface gives it (Interface, Section 5), once both resets have acted.
The ``rx_*`` outputs are judged at every falling edge of ``clk`` and the
``apb_*`` outputs at every falling edge of ``pclk``, and an unknown value
fails the run. The rules are listed below.

=================================  ==========================================================
Outputs                            Rule checked
=================================  ==========================================================
rx_*                               All low in a core reset and 2 ns after ``rst_n`` falls
rx_valid                           Each beat is the next expected event of the model
rx_data, rx_last, rx_error         Low in every cycle without ``rx_valid``
rx_sfd                             Each pulse is the next expected event, 6 cycles after the
                                   word that completes the SFD, with no beat of the frame
                                   before it
rx_timestamp                       Within one chip of the model's value at each marker,
                                   unchanged in every other cycle, zero from a core reset
                                   to the first marker
apb_pready                         Low from ``presetn`` falling to the third rising edge
                                   after it rises, high in every other cycle
apb_pslverr                        Low in reset and after every rising edge with
                                   ``apb_psel`` low
apb_prdata                         Zero in reset, unchanged across every rising edge with
                                   ``apb_psel`` low
apb_prdata, apb_pslverr            After the edge that completes a transfer, equal to the
                                   access phase's values for a write, a configuration
                                   register and a refused access. Zero data for every
                                   write and refusal, and zero unused bits in every read
=================================  ==========================================================

STATUS and the core-side registers can change at the completing edge, so
after a read of one of them the held value may differ from the returned
one. The testbench then checks its unused bits only, and counts the read.
When the next transfer is a read of the same register, as in a poll, its
value is compared with the one held, and the matches are counted too. The
twelve runs judge 284,426 ``pclk`` cycles. In them 33 reads found their
register changed at the completing edge, and 32 of these were confirmed by
the next read, with the same counts on the RTL and on the synthesized
netlist. The regs run
leaves two idle ``pclk`` cycles after each refused access to an unlisted
address, because back-to-back transfers leave no cycle in which
``apb_pslverr`` must be low.

The checks were seen to fail on copies of the RTL that each break one
rule, kept outside the repository, as listed below for the regs and config
runs.

===================================================  ======================================================
Copy                                                 First failure
===================================================  ======================================================
``apb_pready`` high only in the access phase, as     "apb_pready low 3 rising edges after presetn rose"
the interface of release 1.2 stated
``apb_pslverr`` not cleared between transfers        "apb_pslverr high after a rising edge with apb_psel
                                                     low" (regs); config passes, having no refusal
``apb_prdata`` loaded at every edge                  "apb_prdata changed from 0x00000000 to 0x00000001
                                                     between transfers"
``rx_data`` not cleared without a beat               "rx_data 0x72, rx_last 0, rx_error 0 while rx_valid
                                                     is low"
===================================================  ======================================================

``scan_out`` is not checked. The RTL ties it low, while in the netlists the
chains drive it, so no one value holds for both.

7.3 Configuration gate
----------------------

The configuration copy in the core is clocked through
``u_cfg_sync.u_cfg_gate``, which opens only to take a requested set while
the core is idle. A write made while the core searches is loaded into the
holding copy at once, so a gate that stays open would hand it to the core
in mid-search. The config run writes SCR_SEED and CODE (code 6) six
symbols into the search of a 128-symbol code-5 preamble, reads CODE,
SCR_SEED, STATUS.CFG_PENDING and CORE_STATE 100 cycles later, and expects
the frame decoded with code 5 and its seed, and then a code-6 frame found
with the new set.

With ``+config_gate_fault`` the gate's output is forced to its clock. The
config run then fails on the RTL and on the synthesized netlist with
"event 1: expected byte 0xa2 last 0 error 0, got byte 0x00 last 1 error 1
(byte 0 of the frame)": the frame is still found, and its PHR, demodulated
with the new seed, fails. The other eleven runs pass with the fault, as at
release 1.1. The failing run is repeated with the simulator command and
files of ``make gate-check`` (``GATE_SIM`` and ``GATE_FILES``) and the
plusargs ``+test=config +config_gate_fault``. It shows the fault when its
log holds a ``BENCH FAIL`` line that does not name a clock gate.

7.4 Detection in the timeout cycle
----------------------------------

A group that detects in the cycle in which the SFD timeout ends counts as
that timeout, and its next entry into SFD counts once (specification,
Section 12.1). The model places the two events on one chip when the input
runs at one word a cycle, consecutive groups detect and SFD_TIMEOUT is one
group (32 symbols), at every latency corner. The config run has six such
noise groups after a core reset (ratio 1.0), and the model gives 6/5
(DETECTIONS/SFD_TIMEOUTS) after them.

At one word a cycle alone the design counts one word too few by the next
result, which then refreshes the profile a cycle before the timeout (1/0,
as at release 1.2). The vectors therefore leave one cycle idle 177 cycles
after each group's last word, so that the timer has counted exactly one
group of words in the cycle before the next result. That place was found
by a run of the design. A copy of the testbench that printed the
controller's state showed all five results at the timeout's own cycle
(``clk`` edges 39,250, 41,235, 43,220, 45,205 and 47,190), and the run reads
6/5. With the idle cycle at 175, 176, 178, 179 or 180 cycles instead, every
next result came before the timeout and the same read gave 1/0, so the
case lies on exactly that cycle. The testbench itself does not see which cycle was met, only the
counts that follow from it.

7.5 Results
-----------

The results at release 1.3 are listed below.

=====================================================  ============================================
Run                                                    Result
=====================================================  ============================================
``signoff run --only design,bench,coverage``           Pass. 12 runs, 10.2 s of simulation in
                                                       all in Verilator. Lines 99.52% (1,879 of
                                                       1,888), branches 99.20% (745 of 751)
``signoff run --only faults``                          Pass: the late marker fails the regs run
                                                       ("rx_timestamp changed from 0x0095b3 to
                                                       0x017634 without rx_sfd")
``make gate-check``                                    Pass, 12 runs on the RTL
``make gate-check GATE_NETLIST=build/synth/edrx.v``    Pass, 12 runs on the synthesized netlist
``make gate-check-bad``                                Every run fails on the group B gate
``+config_gate_fault``                                 The config run fails on the RTL and on the
                                                       synthesized netlist, the others pass
=====================================================  ============================================

The figures are search_cycles 179, sfd_latency_min and sfd_latency_max 6
and sample_msps 499.22, as at release 1.2. Two runs each of regs and config
on the synthesized netlist from random start states passed as well.

The run times of the sign-off's bench check are listed below, in Verilator
with three runs at a time on three cores, without the build. The cap is
40 s for all runs together.

====================================  ==========  ==========
Run                                   Simulated   Wall time
====================================  ==========  ==========
regs                                  318 us      0.44 s
workload                              626 us      1.04 s
rates, then preambles                 1,097 us    2.36 s
drift                                 566 us      0.64 s
errors                                545 us      0.67 s
resets                                506 us      0.66 s
noise                                 915 us      1.22 s
enable                                467 us      0.61 s
sfd                                   531 us      0.72 s
firstpath                             540 us      0.63 s
aborts                                522 us      0.68 s
config                                478 us      0.58 s
All 12                                7,111 us    10.2 s
====================================  ==========  ==========


7.6 Not covered
---------------

The held value of a STATUS or core-side read is checked against the next
read of the same register only, and one of the 33 such reads in the twelve
runs was not confirmed that way. The cycle of the timeout meeting rests on
the design's latencies, which the specification leaves open, so a design
that counted the words of the timeout differently would read another count
in the config run without being wrong. No case has a refreshed profile that
becomes active in the cycle of a timeout.

The sign-off's gate-level check (both netlists from random starts and from
all ones) and ``make gate-check-netlist`` on the hand-off netlist were not
run for this section, because no release 1.3 layout had been handed off.
The mutant check was not run either.

8. SFD timeout disabled (release 1.3.1)
=======================================

Release 1.3.1 makes SFD_TIMEOUT = 0 mean that no timeout ends the SFD
state (specification, Section 14.1). The state is then left only by the
SFD match, a disable, an APB reset or a core reset, SFD_TIMEOUTS does not
count, and the symbol count of the timer goes on and wraps from 255 to 0.
Values 1 to 255 behave as at release 1.3.

At release 1.3.1, rtl/, tb/, model/ and tests/cases stayed at release 1.3,
and the RTL, testbench, model and vector changes were patches in eco/ that
make applied to a copy in build/eco/src, which the release 1.3.1 sign-off
configuration named. From release 1.4 the patches are folded into the
sources, which equal that copy byte for byte, and the default sign-off
configuration (signoff/edrx.toml) judges them. The figures below come
from the patched copy at release 1.3.1 unless a run on the folded sources
is named.

8.1 Cases
---------

The bench keeps its twelve runs and every check of each. The new cases are
appended to four runs, each after a core reset inside which SFD_TIMEOUT is
written, so that the core takes it with the whole set as it leaves reset.
The stimulus and commands of release 1.3 stay as they were ahead of
them, and only the end of each of these runs moves. The cases are listed below, with SEARCH_STATS values given as
DETECTIONS/SFD_TIMEOUTS in the order of the reads.

=======  ===============================================================  =====================
Run      Case                                                             Values read
=======  ===============================================================  =====================
sfd      SFD_TIMEOUT 0. A 64-symbol code-8 preamble without SFD, then     0/0, 1/0, 1/0
         about 285 symbols of zero energy, then a fresh 80-symbol
         preamble, the SFD and a 6-byte frame at 6.81 Mb/s, decoded in
         full. The timer counts 288 symbols without a restart, from the
         last group of the first preamble to the first group of the
         fresh one. CORE_STATE reads SFD 4 symbols after the wrap
enable   SFD_TIMEOUT 0. A 64-symbol code-2 preamble without SFD, then     1/0, 1/0
         zero energy. SFD_TIMEOUT 1 is written in SFD after the wrap,
         with STATUS.CFG_PENDING read set and CORE_STATE still SFD, and
         the receiver is disabled 278 symbols after the last detection
         result. IDLE at once, CFG_PENDING clear, neither count changes
resets   SFD_TIMEOUT 0. A 64-symbol code-7 preamble without SFD, then a   1/0, refused, 0/0,
         core reset alone 126 symbols after the last detection result,    1/0, 1/0, 1/0
         then the same preamble and an APB reset alone at the same
         place. Each reset is followed by a SEARCH_STATS read in the
         first ``pclk`` cycle after it ends. After the APB reset
         SFD_TIMEOUT reads 0x50, CTRL 0 and CORE_STATE IDLE
config   SFD_TIMEOUT 1. A 64-symbol code-6 frame, whose two detecting     0/0, 2/2
         groups each end in a timeout before the first path, so the
         frame is never found
=======  ===============================================================  =====================

A long preamble alone does not wrap the count, because every group that
detects in SFD restarts it, so the sfd and enable cases hold a stretch of
zero energy in which no group detects. The generator checks at every
latency corner of the vectors' own README that one stay in SFD counts at
least 264 symbols without a restart, that CORE_STATE is read only where
every corner is in SFD, and that the counts are the same at every corner.
The first read after the core reset of the resets run was refused, which
the interface allows. In that run the sessions of the model end at the
resets in SFD, so they expect no termination beat.

8.2 Model and commands
----------------------

The model holds the timer's symbol count, which stops at a nonzero
SFD_TIMEOUT and wraps at 256 when it is 0, and finds the timeout from it.
A timeout of 1 to 3 symbols ends before the first path is ready, so the
model places it on the chip of the entry into SFD, which matches the
one-cycle SFD state of the ordering table. It lists every stay in SFD with
the timer spans between the detection results that restart the count.

One command is added to the case files. The testbench waits for the end of
the reset listed before it and fails the run unless the read's setup phase
falls in the first ``pclk`` cycle after that end.

====  ============================================================================
Op    Action
====  ============================================================================
11    APB read of the address in the first ``pclk`` cycle after the reset listed
      before it ends, compared with data. After a core reset, zero data with
      ``apb_pslverr`` also passes
====  ============================================================================

The testbench reads the vectors from tests/cases.

``make model-check`` runs the frame generator's check and ``gen_cases.py
--check`` on tests/cases, as ``make eco-model-check`` did in the patched
copy at release 1.3.1. With one command line of the enable case changed,
the check failed with "differs: tests/cases/enable.cmd", in the patched
copy and again in a scratch copy of the folded sources.

8.3 Results
-----------

On the folded sources, ``make bench`` (lock, design, bench and coverage of
signoff/edrx.toml) passes, with the lock compared and the same bench
figures and coverage as below. ``make gate-check`` passes all twelve runs
with the clock-gate monitor on the RTL, and ``make gate-check-bad`` fails
all twelve on the group B gate, as it must.

At release 1.3.1, ``signoff run signoff/edrx_1_3_1.toml --only
lock,design,bench,coverage`` passed on the patched copy. All twelve runs
end in BENCH PASS, with search_cycles 179, sfd_latency_min and
sfd_latency_max 6 and sample_msps 499.22, as at release 1.3. Coverage is
99.52% of lines (1,879 of 1,888) and 99.20% of branches (745 of 751), the
same figures as at release 1.3. The lock check had no lock to compare
with then. The four runs that grew are listed below, in Verilator with six runs at a time on six
cores, without the build. The release 1.3 figures were taken with three
runs at a time (Section 7.5).

=========  ==========  ==========  ==========  ==========
Run        Simulated   Wall time   Release     Release
                                   1.3, sim.   1.3, wall
=========  ==========  ==========  ==========  ==========
sfd        1,044 us    1.22 s      531 us      0.72 s
enable     873 us      0.99 s      467 us      0.61 s
resets     930 us      1.15 s      506 us      0.66 s
config     613 us      0.84 s      478 us      0.58 s
All 12     8,585 us    10.2 s      7,111 us    10.2 s
=========  ==========  ==========  ==========  ==========

The whole bench check took 38 s with its build. The vectors grow by about
155,000 stimulus cycles to about 825,000.

The same testbench and vectors were built in Verilator on copies of the
patched sources in the build folder, with the RTL changed as listed below.
The release 1.3 RTL fails the three runs whose new cases hold
SFD_TIMEOUT = 0, and passes the other nine. Each of them stops at the
first CORE_STATE read in SFD, which reads SEARCH because every detection
leaves SFD after one cycle. With the CORE_STATE reads taken out of the
case files the same runs stop at the next SEARCH_STATS read (sfd 3/3,
enable 3/3, resets 2/2 against 1/0), and with the SEARCH_STATS reads also
taken out the sfd run stops at its TIMESTAMP read (zero, as no marker came)
while the enable and resets runs pass, since their stays end in a disable
or a reset anyway.

======================================  =====================  ===================  ===================================
RTL                                     Runs made              Runs failed          First failure
======================================  =====================  ===================  ===================================
Release 1.3 edrx_ctrl (zero test        All 12                 sfd, enable, resets  CORE_STATE reads 0x1, expected 0x2
taken out)
SFD_TIMEOUT = 0 taken as 256 symbols    sfd, enable, resets,   sfd, enable          CORE_STATE reads 0x1, expected 0x2
                                        config
======================================  =====================  ===================  ===================================

Command 11 was seen to fail on two changed copies of the resets case: one
placed 300 cycles after its reset ("the reset before it ended 1922.0 ns
earlier, not in this pclk cycle") and one expecting 2/0 after the APB
reset ("read 0x00000001, expected 0x00000002").

8.4 Mutants
-----------

``signoff run signoff/edrx_1_3_1.toml --only mutants`` on the patched copy
gives the draw of release 1.3. It catches 25 of 30 (83.3%, bar 26) and 19
of 20 of the control draw (bar 14), replaces mutants 6, 17, 18, 32 and 97
as proved equivalent, and leaves survivors 19, 24, 25, 27 and 33 and
control mutant 98, which Section 5.4 covers. No mutant falls on the new
zero test. The check took 368 s and fails on its bar, as at release 1.3.

On the folded sources ``make mutants`` (signoff/edrx.toml) gives the same
draw and the same survivors 19, 24, 25, 27 and 33. It catches 25 of 30
with four others proved equivalent, and 20 of 20 of the control draw with
mutant 98 set aside by rule. It took 639 s at three jobs and ends OPEN on
the row of tb/pending.

8.5 Not covered
---------------

On the folded sources the new cases have run on the RTL only, in the
bench check and under the clock-gate monitor. The sign-off's gate-level
check and the monitor on a netlist have since run on the repaired layout
(Section 9). No case writes
SFD_TIMEOUT = 0 while the core searches or receives and lets it take effect
at the IDLE after a frame, because the search restart after a frame falls
at a latency that the specification leaves open. Each case sets the value
in a core reset instead, and the enable case shows only that a write in SFD
waits. The count's wrap is shown by the counts and the state, never read
directly, since the timer is not a register. The only value between 1 and
255 run in the new cases is 1.

9. Receiver repairs
===================

The SFD detector's drift and switch repairs and the core-reset crossing
(run records SFD detector repairs and Core reset toward the APB slave)
brought eight cases, each played after an older one in the same run
(tests/cases/README.rst, section 6). Each new case was run on the RTL before the repair it covers
and failed there. The core-reset crossing has no bench case, because a
zero-delay simulation cannot show the race, and the sign-off's crossing
report covers it.

On the gated layout at commit 48b5779 the whole sign-off's bench,
coverage (99.3% of lines, 98.7% of branches) and gate-level checks pass,
and the mutant check catches 26 of 30 (86.7%, bar 85%) and 15 of 20 of
the control draw (75%, bar 70%). Its survivors are 20, 24, 26 and 34, and
of the control draw 92, 93, 94, 100 and 109, which have not been answered
by new cases. The clock-gate monitor passes all twelve runs with the 40
gates on the RTL and on the hand-off netlist.

10. SFD detector loop
=====================

The SFD detector's loop reaches two chips either way, keeps its count
across a drift step against it, and carries the timing across a switch only
when it is locked (specification, Sections 2.8 and 2.9). The arming assertion
a_arm_first allows the boundary after the walk to lie up to 496 chips ahead.
The cases for both go into the existing runs. A new case, steps, is played
after the noise case, and three single paths return to the halfchip and
singlefast cases, so the twelve runs hold 22 cases. The vectors' README
(section 6) describes them.

10.1 Cases
----------

The new frames are listed below with what they show without the repair.
Every frame has a search of its own, and every frame must be received as
sent at every latency corner.

===========  =============================================  ============  ====================================
Case         Frames                                         Rate          Without the repair
===========  =============================================  ============  ====================================
steps        Five preambles split over group 1, whose       1 a cycle     Each lost
             segments 2 and 3 alone hold them, so group 1
             takes step -8 (pulses of 18 and 3, noise of
             1 to 3 on one chip in three)
steps        Eight drawn frames of two-chip pulses of       6 at 1 a      Draws 340 and 353 lost, the other
             random shape and phase, -248 to +68 ppm,       cycle, 2 at   six received within one chip
             -189 ppm among them                            3 in 5
steps        Four armings whose first boundary after the    3 at 1 a      a_arm_first stops the run
             walk lies on the last chip of the word that    cycle, 1 at
             leaves stage D3 in the install cycle, at       3 in 5
             steps 0, +8 and -8
halfchip     ``Lone(0.0, -2, 0.5, 4)``, a half-chip pulse   3 in 5        Timed 3 chips early
             without drift
singlefast   ``Lone(-95.6, 9, 0.787, 170)`` and             1 a cycle     Each lost
             ``Lone(-150.8, 10, 0.584, 128)``
===========  =============================================  ============  ====================================

The leads of the four armings were placed with a copy of the RTL, kept
outside the repository, that printed walk_bound and open_chip at
install_arm. In all four walk_bound is one less than open_chip, so the
install takes the next boundary 495 chips ahead (next_ahead 495), against
the old bound of fewer than 495. The same print in a copy of the repaired
RTL showed the condition met in all four inside the steps case.

10.2 Results
------------

The model and the RTL before the repair are those of commit c8c4d0e. The
generator ran with a copy of that model and the new vectors ran on a build
of that RTL. The repaired RTL is that of commit e347a8a. The results are
listed below.

=================================  ===================================================  ===========
Check                              Before the repair                                    After
=================================  ===================================================  ===========
Generator, steps                   "steps: 13 frames found, 17 intended"                Pass
Generator, halfchip                "halfchip: model places the PHR at 543398, true      Pass
                                   543401"
Generator, singlefast              "singlefast: 11 frames found, 12 intended"           Pass
Run noise, then steps              a_arm_first fails at the arming at three in five     Pass
Run resets, then halfchip          "event 49: rx_timestamp 0x084aa6, expected           Pass
                                   0x084aa9 within one chip"
Run config, then singlefast        "event 70: rx_timestamp 0x0ca741, expected           Pass
                                   0x0b8c3c within one chip"
Each new frame in a case alone     Fails as the table in Section 10.1 gives             Pass
``make model-check``               -                                                    Pass
``make gate-check``                -                                                    Pass, 12
                                                                                        runs
Sign-off's design and bench        -                                                    Pass, 12
checks                                                                                  runs
Sign-off's coverage check          -                                                    Pass
Sign-off's mutant check            -                                                    Pass
=================================  ===================================================  ===========

The figures are unchanged: search_cycles 179, sfd_latency_min and
sfd_latency_max 6, and sample_msps 499.22. Coverage reaches 99.48% of the
lines (2,098 of 2,109) and 99.16% of the branches (826 of 833). The mutant
check on the repaired RTL catches 26 of 30 (86.7%, bar 85%) and 18 of 20 of
the control draw (90%, bar 70%). Its survivors are 20, 25, 27 and 29, and
of the control draw 91 (d2_switch of the SFD detector without its reset)
and 98 (the test of a negative carry gap in carry_fit held at 0), which
Section 10.4 answers.

The timestamp of every frame of the offsets, singlepath and steps cases
lies within one chip of the true chip. The halfchip and singlefast cases
keep a slack of two chips, because the model still places six half-chip
frames without drift two chips early (halfchip frames 4 to 7, singlefast
frames 9 and 10). The testbench expects the model's value for these frames.

Run one at a time on one core, the noise run takes 5.2 s with the steps
case against 1.6 s without it. All twelve runs took 35.2 s with the new
cases and 36.5 s without them on the same core, so the machine's load
moved the total more than the new cases did. The sign-off's bench check,
which runs six at a time, counted 42 s to 61 s in four runs on a loaded
machine (46 s in the last), against 44 s before, which is above its 40 s guide for the
gate-level and mutant checks.

10.3 Not covered
----------------

Six of the eight drawn frames are received within one chip without the
repair as well, so they cover the drift range but do not show the fault.
The model places 9 of the first 400 draws of the same stream two chips
early when they are played alone (draw 7 at 65.8 ppm, for example), and
none of them is in the case. Drawn the same way at -189 ppm with pulses of
22 and 12, 18 of 200 frames are placed two chips early, as many as before
the repair, although none is lost either way. The arming distance of 496
chips, after a symbol of 497 chips, is not reached. With the reset steps
the install falls on symbol 41 of the walk at the latest, and the first
symbol of 497 chips under the +8 step is symbol 43. The leads of the
armings rest on the design's pipeline, so a design with other latencies
would pass the case without meeting the condition. The sign-off's
gate-level check was not run for this section, nor the clock-gate monitor
on a netlist.

10.4 Mutant survivors
---------------------

The two control survivors in the SFD detector are answered by register
reads added to existing cases, listed below. Each mutant was put by hand
into a copy of the RTL kept outside the repository, and all twelve runs
were played on a build of that copy and on one of the RTL.

====  ===============================  ==================================  ===============================  ======
No.   Mutant                           Reads added                         With the mutant                  RTL
====  ===============================  ==================================  ===============================  ======
91    d2_switch without its reset      FIRST_PATH 100 words into the       Run aborts, then pause: "read    Pass
                                       search after the aborts run's       0x000000d3, expected
                                       core reset, which falls while the   0x00000000"
                                       switch flag is set
98    Negative carry gap test of       TIMESTAMP after every frame of      Run enable, then singlepath:     Pass
      carry_fit held at 0              the halfchip, singlepath and        0x07128d against 0x07128b.
                                       singlefast cases                    Run config, then singlefast:
                                                                           0x094e70 against 0x094e6f
====  ===============================  ==================================  ===============================  ======

No profile is in effect after a core reset, so FIRST_PATH reads zero
until a profile takes effect. Without its reset the switch flag outlives
the reset, and the first word of the next search loads the first path of
the profile that was about to take effect (0xd3). It stays in FIRST_PATH
until the frame's own profile replaces it. The other registers that the
flag loads are loaded again before anything reads them. This is the
control mutant that Sections 5.2 and 5.4 list as 98. The aborts run drove
it then too, but read FIRST_PATH only after the next frame, when the
value had been replaced.

A switch whose old end e lies one to four chips before b'(n) is carried.
A copy of the model that carries only when e - b'(n) is 0 to 4 changed
the timestamps of two frames in the halfchip, singlepath, singlefast,
steps, offsets, arming, switch, pause and ties cases. Singlepath frame 7
(``Lone(-81.8, -1, 0.236, 17)``) moves from 463,499 to 463,501, and
singlefast frame 9 (``Lone(0.0, 6, 0.5, 8)``) from 609,903 to 609,904,
against true chips of 463,500 and 609,905. The other cases were not
compared. The copy of the RTL gives the same values. Both stay within the
one-chip window of ``rx_sfd``, so only an exact TIMESTAMP read shows them.
The RTL gives the model's timestamp in all 29 frames of the three cases,
the six known misses included.

Survivor 29 (core_state[3] stuck at 1 in the Chien state test that feeds
index_j) is the mutant that Section 5 lists as 27. Its proof
(``tools/mutant_proof.sh 27``) still shows it equal to the design on
edrx_rs_dec on this RTL, in 4 s, so no case can show it at a port.
Survivors 20, 25 and 27 are the mutants that Section 5 lists as 19, 24
and 25. The sources of edrx_rs_dec, edrx_first_path and edrx_chan_prof
have not changed since those proofs. A new run of the proof of 24 on this
RTL gave no answer within 1,200 s, against 180 s to 284 s recorded before,
and was stopped there, so the proofs of 24 and 25 were not repeated.

The results are listed below.

============================================  ===============================================
Check                                         Result
============================================  ===============================================
``make model-check``                          Pass
Sign-off's design and bench checks            Pass, 12 runs, 45 s in all
Sign-off's coverage check                     Pass, 99.48% of lines, 99.16% of branches
Sign-off's mutant check                       Pass, 26 of 30 (86.7%, bar 85%) and 20 of 20 of
                                              the control draw (100%, bar 70%), 444 s
============================================  ===============================================

The survivors are 20, 25, 27 and 29, all of the overall draw. The
figures are unchanged (search_cycles 179, sfd_latency_min and
sfd_latency_max 6, sample_msps 499.22). The bench time stays above the
40 s guide, as in Section 10.2. The sign-off's gate-level check was not
run on the new reads.

10.5 First-path timestamp and switch bound
------------------------------------------

``rx_timestamp`` is taken from the first path of the last SFD symbol, and a
switch to a new grid may end the symbol in progress at b'(n), up to 496
chips after the mark 248 chips past the symbol's start (specification,
Sections 2.8 and 2.9). The new case stamps holds frames for both and is
played after the regs case, so that the workload run, whose activity
gives the sign-off's power, holds the workload alone. Because the timestamp no longer marks the
end of the SFD, every rx_sfd event now also carries b(m + 1) from the
model, from which the testbench measures the marker's latency, and the
throughput figure is taken from the first case of a run alone. The vectors'
README (sections 4 and 6) describes the case and the event field.

The frames of the stamps case are listed below with what the design gave
before the mend. Each was also played alone, in a copy of the case kept
outside the repository that holds that frame only, because a run stops at
its first failure.

=======================================  ==========  ================================================
Frames                                   Rate        Before the mend
=======================================  ==========  ================================================
Four without drift, 22 on bins 462 and   3 in 5      Each timed two chips early ("rx_timestamp
463, noise seeds 17, 75, 78 and 94                   0x0112fc, expected 0x0112fe within one chip")
-34.4 ppm, pulses of 18 and 9            1 a cycle   0x016ef7 against 0x016ef9
+52.4 ppm, pulses of 21 and 6            3 in 5      0x016422 against 0x016424
+81.2 ppm, pulses of 16 and 6            1 a cycle   0x013c59 against 0x013c5b
Draws 67, 72, 88 and 152 of seed 41      2 at each   Each timed two chips early
Draws 0 to 7 of seed 41                  4 at each   Draws 0 and 5 one chip early, so the exact
                                                     TIMESTAMP read fails, the other six pass
Four armed on noise, refreshed by group  1 a cycle   a_switch_first stops the run
2 with b'(n) 496 or 497 chips after
b'(n - 1)
=======================================  ==========  ================================================

The frames were found with copies of the model of commit a3b8259 and of
its parent. Of 199 noise seeds for the frames without drift, the parent
placed nine two chips early, each timed by a profile of the -8 step with
code phase 463 and first path 462 as reported, and the mended model placed all
199 on the true chip. The case takes the first four of the nine. The
drifting frames were placed by a scan of lead and sub-chip phase, and each
takes the reported profile (step, code phase and first path, and for the
first the weights 5, 15 and 6). Their absolute chip positions differ from
those reported. Of the first 200 draws of seed 41 played alone, the parent
placed 14 two chips early and the mended model none more than one chip off.
The four picks are two of the 14 at each rate.

The switch frames need a refresh that ends the symbol at b'(n) with
b'(n - 1) one chip before the symbol's start plus 248. That happens only
when the new grid lies about half a symbol from the old one, so the
detector is armed on noise at DET_RATIO 0x10, which every noise group
passes, and group 2 holds the preamble. The refresh falls on b'(41) or
b'(42) of the new grid at one word a cycle. The +8 step gives a symbol of
497 chips only at symbols 12, 28 and 44, so DRIFT_3 is set to +12, which
gives one at symbol 42. The loop of the noise grid follows the preamble, so
the leads and noise seeds were found by a scan of the model, and the
generator fails unless every latency corner reaches the geometry. The RTL
before the mend stopped on a_switch_first at each of the four, in a run of
its own. That assertion required walk_gap, b'(n) less the symbol's start
plus 248, to stay below 495, and these installs give 495 and 496.

The results are listed below. Before the mend is the RTL of commit a3b8259,
after it the merge of commits 3ac5aeb and dc1ecbc.

=================================  ===================================================  ===========
Check                              Before the mend                                      After
=================================  ===================================================  ===========
Generator, stamps, with the        "stamps: model places the PHR at 70396, true         Pass
parent's model                     70398"
Run workload, then stamps          "event 0: rx_timestamp 0x0112fc, expected            Pass
                                   0x0112fe within one chip"
The switch frames in a run of      a_switch_first fails                                 Pass
their own
Run resets, then halfchip          "event 21: rx_timestamp 0x03eff7, expected           Pass
                                   0x03eff9 within one chip"
Run enable, then singlepath        TIMESTAMP 0x0000c3af, expected 0x0000c3b0            Pass
Run config, then singlefast        TIMESTAMP 0x0002ee1b, expected 0x0002ee1a            Pass
Each new frame in a case alone     As the table above gives                             Pass, 23
``make model-check``               -                                                    Pass
Sign-off's design and bench        -                                                    Pass, 12
checks                                                                                  runs
=================================  ===================================================  ===========

The evidence before the mend was taken with the stamps case behind the
workload case. It is now named after the regs case, whose test ignores
``+then``, so the sign-off's bench does not play it (Section 10.6).

With the mended RTL and the latency still measured from the word holding
chip rx_timestamp - 1, the drift run failed ("rx_sfd came 4 cycles after the
word holding chip 0x033728, not 6"), as did the stamps case, and the regs
run failed until its 8-chip shift of the expected timestamps was applied to
the new field as well. These are the failures on bad input of the changed
latency check.

The halfchip and singlefast cases hold every timestamp to one chip of the
true chip, their six frames that needed two chips among them (halfchip
frames 4 to 7, singlefast frames 9 and 10). The figures are unchanged:
search_cycles 179, sfd_latency_min and sfd_latency_max 6, and sample_msps
499.22. The workload run takes 6.0 s with the stamps case against 1.2 s
without it. The twelve runs took 41 s in all and the sign-off's bench check
46 s, above its 40 s guide as before.

Weaknesses remain. The switch frames rest on the model's loop, so a change
of the model can move them off the geometry, which the generator then
reports. DRIFT_3 is not the reset value. Of the 23 frames, the first eight
draws show the fault only at the exact TIMESTAMP read or not at all. The
latency reference assumes that b(m + 1) is the same at every latency
corner, which the generator checks for every case. Coverage, mutants and
the gate-level check were not run on the new case.


10.6 Switch boundary on a word's first chip
-------------------------------------------

A boundary that ends a symbol is in time for a new profile when the chip
before it is (specification, Section 2.9), so a switch boundary b'(n) on
the first chip of a word is taken only when the word that holds
b'(n) - 1 is in time. The detector then always closes a symbol on the word
that holds its last chip, and the assertion a_close_word in edrx_sfd
fails a close of a tracked symbol on the word that starts at its end.

Frames 24 to 47 of the switch case put the end of the SFD under group 3's
profile on each of the 8 chips of the words 16, 17 and 18 after the
profile becomes active, at one word a cycle, and read FIRST_PATH and
TIMESTAMP after each. Only the frame on chip 0 of word 17 differs between
the rule on b'(n) and the rule on b'(n) - 1, and the generator fails
unless every frame takes the profile, grid and timestamp that the rule
gives. The switch7 case holds the same 24 frames at NUM_HYP = 7, where the
profile becomes active one cycle later. The sign-off's bench takes the
build's parameters, so ``make bench-hyp7`` plays switch7 in the simulator
on the RTL with a copy of the package whose NUM_HYP is 7, and make ci and
make signoff run it. The model takes the activation latency of
Section 2.9 for every NUM_HYP.

The results are listed below. Before the mend is the RTL of commit
6a31b23, after it the RTL of this change.

=================================  ===================================================  ===========
Check                              Before the mend                                      After
=================================  ===================================================  ===========
Run firstpath, then switch         "event 217: rx_timestamp 0x28c4d8, expected          Pass
                                   0x28c4db within one chip" (frame 32)
Each of the 24 frames alone,       Chip 0 of word 17 fails ("rx_timestamp 0x0109d8,     Pass, 48
NUM_HYP 4 and 7, in copies kept    expected 0x0109db" and "0x0109e0, expected
outside the repository with the    0x0109e3"), the other 46 pass
noise of an earlier draft
``make bench-hyp7``                "event 56: rx_timestamp 0x0b4a30, expected           Pass
                                   0x0b4a33 within one chip", exit 2
a_close_word, with the old         Fails in the switch case                             No failure
install condition
``make model-check``               -                                                    Pass
Sign-off's design, bench and       -                                                    Pass, 12
coverage checks                                                                         runs
=================================  ===================================================  ===========

The marker's latency check alone does not see the fault. Under the rule on
b'(n) - 1 that frame ends its SFD on the old grid, 3 chips after b'(n),
so the RTL before the mend, which took the switch and closed a word late,
gave its marker exactly 6 cycles after the word that the vectors name. The
timestamp read, the first path and a_close_word see it.

The 24 frames run at one word a cycle only. No case holds a carried
switch whose b'(n) lies on the first chip of a word, which now takes
effect one symbol later (design review, row 59). The switch7 case runs on
the RTL alone, without the clock-gate monitor, whose gate list names the
four lanes of the build.

While the frames were written, the regs run was found to play the smoke
case and not the stamps case that design.json names after it: the
testbench's regs test plays the case in ``+case`` and ignores ``+then``.
The stamps case has therefore not been played by the sign-off's bench,
the clock-gate monitor or the mutants since it was added. Played alone in
the simulator on the RTL of this change (``+test=stamps``), its 23 frames
pass. The run is not changed here and the item is open.

The twelve runs took 61 s in the whole sign-off of the new layout, against
54 s before, and coverage reached 99.59% of the lines and 99.29% of the
branches (run record SFD marker at a word boundary).
