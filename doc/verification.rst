..
   ============================================================================
   verification.rst : gate-level scan and reset simulations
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
tb/models, without timing. A placed or routed layout is first written out as
a Verilog netlist by OpenROAD, with its tap, fill and decap cells left out.
The simulator command is taken from the make include in tools/.

Each script prints a table and ends with a one-line verdict. It exits with 0
for a pass, 1 for a fault found and 2 for a check that could not run, which
counts as a failure. The make targets are listed below, with their run times
on the placed layout (35,884 scan flip-flops, about 86,000 cells).

================  ================================================================  =======
Target            Run                                                               Time
================  ================================================================  =======
scan-sim          Shift through the chains of the placed layout                     15 s
scan-sim-bad      The same on three faulty copies, which must all fail              55 s
reset-sim         Reset run of the synthesized netlist and of the placed layout     10 s
reset-sim-bad     The same on copies with the enable never reset, which must fail   25 s
================  ================================================================  =======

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

Both netlists pass, with the counts listed below. In both, the smoke frame
gave one ``rx_sfd`` (timestamp 0x0095AB) and ten bytes, equal to the case's
expected events, which the testbench prints on request but does not
compare.

==========================  =========  ==========  ============  ===========  ===============
Netlist                     clk        pclk        Reads ended   Bytes        scan_out unknown
                            samples    samples                                samples
==========================  =========  ==========  ============  ===========  ===============
Synthesized                 13,638     5,246       952           10           0
Placed                      13,638     5,246       952           10           3,550
==========================  =========  ==========  ============  ===========  ===============

The scan outputs of the placed layout come from the last flip-flops of the
chains, and some of these are registers without a reset.

3.4 Faulty copy
---------------

tests/cases/reset_sim_bad.tcl ties the reset pin of the CTRL.ENABLE
flip-flop high through a new tie cell, so the enable starts unknown and holds
until it is written. ``reset_sim.sh --bad`` checks that copy. On both
netlists the check failed as listed below.

=====================  ==============================  ============================
Output                 Unknown samples                 First unknown
=====================  ==============================  ============================
rx_valid               12,177 of 13,945                6,164 ns
rx_sfd                 7,276 of 13,945                 6,154 ns
apb_prdata (reads)     849 of 1,011                    378 ns
=====================  ==============================  ============================

3.5 Not covered
---------------

The run has no delays, so it shows unknown values that logic carries from
registers without a reset, and not glitches or reset timing. A register
whose unknown start is masked by the logic around it is not seen, even
where the hardware could start in either state.

4. Mutants
==========

4.1 Check
---------

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic and runs every bench run on each. On the frozen RTL it
caught 26 of 30 (the bar is 85%) and 19 of 20 (the bar is 70%), and
replaced three mutants that its own proof showed to be equivalent. For
the five survivors a bench case drives the places where the mutants part
from the design, wherever a bench can reach them, and the equivalence
checker compares each mutant with the design.

4.2 Survivors
-------------

Each survivor and what it now is are listed below. A proof compares the
mutated RTL with the design on the named unit with the equivalence
checker (tools/mutant_proof.sh, run record Surviving mutants, bench case
and proofs). It starts from two cycles of reset, and every input moves
freely afterwards.

====  ================================================  =====================================================
No.   Mutant                                            Status
====  ================================================  =====================================================
19    test_mode stuck at 1 on the group B clock gate    Open. No answer on edrx_search after 1,219 s, where
                                                        a bad copy gave no answer either
24    RS locator length limit 4 read as 5               Proved equal on edrx_rs_dec in 180 s
25    First-path start inverted for the issue counter   Proved equal on edrx_chan_prof and edrx_first_path
                                                        joined (edrx_profile_unit) in 155 s, and driven by
                                                        the aborts run
27    RS Chien state taken as idle for index_j          Open. No answer on edrx_rs_dec after 2,212 s
98    SFD switch flag without reset                     Open. No answer on edrx_sfd, the data clock gate
                                                        and edrx_demod joined (edrx_symbol_unit) after
                                                        1,781 s. Driven by the aborts run
====  ================================================  =====================================================

The aborts run drives the places where mutants 25 and 98 part from the
design: a disable that stops the first-path search in its reads, and a
core reset while the SFD detector holds a profile switch. With either
mutant switched on, every output, register read and figure of the run
stays as on the design, because the values that part are a disabled
macro port's address and registers that are loaded again before they are
read. Mutants 19 and 27 change no port either, as read from the RTL
(the run record gives the reasons), and mutant 24 is proved, so no bench
case was made for these three. The sign-off check gave 26 of 30 and 19 of
20 both before and after the aborts run was added.

4.3 Not covered
---------------

The sign-off check does not take the project's proofs into account, so it
still counts all five mutants as survivors. A proof on a joined unit
(edrx_profile_unit, edrx_symbol_unit) covers the modules as they are
wired in edrx_frame, with the rest of edrx_frame replaced by free inputs.
The proofs of mutants 19 and 25 compare the address and data pins of a
macro port only while that port is enabled, and every proof holds
test_mode at 0.
