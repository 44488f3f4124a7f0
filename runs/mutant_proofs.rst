..
   ============================================================================
   mutant_proofs.rst : surviving mutants, bench case and proofs
   ============================================================================

==========================================
Surviving mutants, bench case and proofs
==========================================

1. Cause
========

The sign-off mutant check on the frozen RTL caught 26 of 30 mutants of the
full draw and 19 of 20 of the control draw. Its report lists five
survivors (lines shortened)::

    PASS  mutants      2 of 2 items passed, 430 s
      note: survivor 19 (all): rtl/edrx_clk_gate.sv:12: u_search.g_hyp[0].u_lane.u_clk_gate.test_mode
        stuck at 1 at pin SCE of u_search.g_group[1].u_clk_gate.u_cell
      note: survivor 24 (all): rtl/edrx_rs_dec.sv:448: bit 0 of a constant inverted in
        'bm_length <= 4'(MAX_ERRORS)', in the logic of u_frame.u_rs_dec.block_ok
      note: survivor 25 (all): rtl/edrx_first_path.sv:188: u_frame.u_first_path.start inverted as the
        condition of 'if (start) begin', in the logic of u_frame.u_first_path.issue_count
      note: survivor 27 (all): rtl/edrx_rs_dec.sv:341: u_frame.u_rs_dec.core_state[3] stuck at 1 in
        'if (locator_sum == 6'd0) begin', in the logic of u_frame.u_rs_dec.index_j
      note: survivor 98 (control): rtl/edrx_sfd.sv:231: u_frame.u_sfd.d2_switch is never reset

The check's own proof of each ran out of time on the whole design. Each
mutant was traced in the mutated design that the check writes. The table
below gives the change and the only place where the mutant and the design
part.

====  ===========================================  ==========================================================
No.   Change                                       Where the designs part
====  ===========================================  ==========================================================
19    The group B clock gate stays open            Group B's pipeline, capture and address registers move
                                                   while the group is idle, and after a group B pass the
                                                   segment windows take its changing chunk until the next
                                                   pass starts
24    Locator length limit 4 read as 5             Only at a locator length of 5, where the Chien search is
                                                   skipped and the root count stays 0, so the block fails
                                                   in both
25    The issue counter is cleared in every idle   After an abort in the middle of the first-path reads, the
      cycle without a start, and not at a start    design holds the count and the mutant clears it. Only the
                                                   read address of the disabled profile port differs
27    The Chien state is taken as idle for         A block end in the Chien state clears index_j, which no
      index_j                                      state reads before it is written again
98    d2_switch is never reset                     A core reset while the flag is set leaves it set, and the
                                                   first word after the reset loads the active weights,
                                                   drift and weight sum, which are loaded again at the next
                                                   profile switch before any of them is read
====  ===========================================  ==========================================================

2. Bench case
=============

The aborts run was added to the bench to drive the two places that the
existing runs never reach. Its disable reaches the core while the first
first-path search of a 256-symbol preamble issues its reads, and its core
reset falls while the SFD detector holds a profile switch for its next
word. Both places were found in a run of the design with the internal
signals printed (a local build, not kept), which gave the following:

* The disable stops the search in its scan step with 12 reads issued, so the
  design holds an issue count of 13 while mutant 25 clears it.
* ``d2_switch`` reads 1 when ``rst_n`` falls.

The run checks CORE_STATE and the first group's DET_INFO and DET_SUM with
the enable low, then FIRST_PATH, TIMESTAMP and PHR after the frame that is
found once the enable returns and after the frame that follows the core
reset. It passes in the bench check (``BENCH PASS``, 12 of 12 runs).

The sign-off check's own build of the mutated design was then run on the
new case with each survivor switched on. Every run ended with
``BENCH PASS``, so no port, register read or figure of the case shows any
of the five mutants. The other survivors (19, 24 and 27) have no place
that a bench case could reach at the ports, for the reasons in Section 1.

3. Proofs
=========

tools/mutant_proof.sh copies rtl/ twice under build/mutant-proof/, applies
the mutant to one copy as a source edit that gives the same logic as the
mutated design of the sign-off check, and proves the changed copy equal to
the design on the smallest unit whose ports see no difference. The design
copy is the reference and the changed copy is synthesized with every
register kept. The proof starts from two cycles of reset, lets every input
move freely afterwards (further resets included) and lets registers
without a reset start at any value. test_mode is held at 0. The units are
listed below.

====  ==================  ==================================================================
No.   Unit                Content and reason
====  ==================  ==================================================================
24    edrx_rs_dec         The change stays inside the decoder for any input
27    edrx_rs_dec         The same
25    edrx_profile_unit   edrx_chan_prof and edrx_first_path joined as in edrx_frame, with
                          the search's run level free. A start only follows a cycle in which
                          the search runs, which edrx_first_path alone does not know
98    edrx_symbol_unit    edrx_sfd, the data clock gate and edrx_demod joined as in
                          edrx_frame, with the gate enable, abort, seed, rate and delayed
                          bus free. The active weights and drift only reach the demodulator
19    edrx_search         The group, the segment windows and the lanes that read them
====  ==================  ==================================================================

The two joined units are written by the script into both copies and are
not part of the design. The profile port's read address (mutant 25) and
the group B bank pins (mutant 19) are compared only while their port is
enabled, because the macro ignores them otherwise.

``tools/mutant_proof.sh --bad`` proves changed copies instead, which must
differ. For mutant 25 the copy starts the issue count at 2, for mutant 19
it gates the group B accumulation with the bus valid, for mutant 24 it
reads the limit as 3, and for mutant 27 it starts index_j at 1 at a block
start.

For mutant 27 the script gives the checker a relation as a hint. It states
that index_j of the changed copy equals the design's in the discrepancy,
update, evaluator, inverse and value states, the only states that read it
before it is written again. It also bounds index_j in the first three of
these states, so that the locator read stays within its nine entries,
where the reference holds x. The checker proves a hint as it would a
relation of its own, so a wrong hint cannot give a pass, and the bad copy
of mutant 27 is found to differ with the same hint in its job.

4. Results
==========

The results are listed below. Each row is one run of the script, at two
or four threads on cores 8 to 11, and its time is the checker's own. The
budget is the wall time given to the checker, of which the search for a
relation may use only a share.

====  ==================  =======  =======  ========  ==========================================
No.   Unit                Threads  Budget   Time      Result
====  ==================  =======  =======  ========  ==========================================
24    edrx_rs_dec         2        600 s    180 s     equivalent, from a reset of 2 cycles
25    edrx_frame          4        1,500 s  1,075 s   no answer, no relation between the
                                                      registers found (first unit)
25    edrx_profile_unit   2        600 s    155 s     equivalent, from a reset of 2 cycles
98    edrx_frame          2        1,500 s  1,123 s   no answer (first unit)
98    edrx_symbol_unit    4        900 s    722 s     no answer, with the reset pin of
                                                      d2_switch paired and differing
98    edrx_symbol_unit    2        2,700 s  1,781 s   no answer, the same point
27    edrx_rs_dec         2        2,700 s  2,212 s   no answer, index_j paired and differing
                                                      in runs that no port shows
19    edrx_search         2        1,500 s  1,219 s   no answer, 566 points paired by name
                                                      or behaviour still differ
bad   24                  2        600 s    106 s     differs at byte_data[4], as it must
bad   25                  2        600 s    4 s       differs at prof_p1_addr[12], as it must
bad   19                  2        600 s    555 s     no answer, so the check is not seen
                                                      to work on this unit
27    edrx_rs_dec         2        1,800 s  4 s       equivalent, with the index_j relation
98    edrx_symbol_unit    2        1,800 s  1,401 s   no answer, with a relation as hint
98    edrx_symbol_unit    2        900 s    782 s     no answer, with invariants added
24    edrx_rs_dec         2        1,800 s  276 s     equivalent (rerun)
25    edrx_profile_unit   2        1,800 s  61 s      equivalent (rerun)
bad   27                  2        600 s    41 s      differs at byte_data[1], as it must
bad   24                  2        600 s    99 s      differs at byte_data[4], as it must
bad   25                  2        600 s    2 s       differs at prof_p1_addr[12], as it must
bad   19                  2        600 s    539 s     no answer (rerun)
====  ==================  =======  =======  ========  ==========================================

The last nine rows come from the runs with the relation for mutant 27 on
cores 12 and 13. The two relations for mutant 98 were tried by hand on a
copy of the script's job, and neither is kept in the script. The first
frees d2_switch from a reset until the first bus word, the active
weights, drift and weight sum while no reader can see them, and the
demodulator products while their valid bit is low. The second adds
invariants on the held values. In a run of the first relation on the
design against a synthesized copy of itself, the checker refused it once
the active registers were freed, which points to the hold of those enable
flip-flops, but this was not confirmed.

The pass line for mutant 25 reads::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset,
      with registers free (not paired one to one), assuming the run starts from a reset,
      2 ticks of clk: rst_n=0; golden_x: dont_care (an x in the golden may be any value)

For mutant 27 the checker ended with::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
      share at 2211 s; no-proof no relation between the registers was found
    diagnosis: no trace: runs made paired registers differ, but no port showed it

An earlier run of the same proof at four threads ended the same way after
1,456 s. On edrx_frame the checker found no relation for mutants 25 and
98, in which a register holds a value that no output reads. On the smaller
edrx_profile_unit it found one for mutant 25 in 155 s, but not for mutant
98 on edrx_symbol_unit, where it paired d2_switch by name and stopped at
its missing reset. The bad copy of mutant 19 gave no answer either, so
edrx_search is too large a unit for this checker at these budgets.

Two other settings were tried by hand on the same inputs at two threads
and a budget of 900 s, and neither is kept in the script. Mode settled
(without the reset) ended on mutant 27 after about 6 minutes with no
relation found. Power-up values coupled between the designs, with an x of
the reference taken as free, ended on mutant 98 at 840 s at the same
point as before.

5. Before and after
===================

The mutant check was run before and after this work. Both runs
drew the same mutants and gave each the same verdict, and the second took
550 s against 430 s with the aborts run added. The sign-off check runs its
own proofs and does not take the project's, so a mutant proved here still
counts as a survivor there. The second run's summary line and its two
items read::

    PASS  mutants      2 of 2 items passed, 550 s
    86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The table below gives both runs.

============================  =======================  =======================
Run                           All                      Control
============================  =======================  =======================
Before (frozen RTL)           26 of 30, 4 survive      19 of 20, 1 survives
After (mutants-new)           26 of 30, 4 survive      19 of 20, 1 survives
============================  =======================  =======================

6. Open
=======

Mutants 24, 25 and 27 are proved equal to the design. Two stay open, as
listed below.

====  ==================================================================================
No.   Reason
====  ==================================================================================
19    No answer on edrx_search (1,219 s), whose bad copy gave no answer either. The
      clock-gate monitor of the testbench fails every run with this mutant (make
      gate-check, doc/verification.rst section 4), but the sign-off builds its testbench
      without the monitor
98    No answer on edrx_symbol_unit (1,781 s, and 1,401 s and 782 s with relations as
      hints) or edrx_frame (1,123 s). The aborts run drives the mutant's only difference
      and shows nothing at any output
====  ==================================================================================

The reason that no output shows mutant 98 rests on reading the RTL and on
the bench runs. The sign-off check still counts all five as survivors, and
its bars are met with them. No bad copy was made for mutant 98.

7. Release 1.3
==============

Release 1.3 holds SEARCH_STATS and the marker-latency fault in rtl/, so
the check and the proofs run on the sources themselves. The script takes
its files from design.json and copies them twice, as before. The mutant
check was run with::

    taskset -c 11-14 signoff run signoff/edrx.toml --only mutants -j 4 --out OUT

It took 514 s and drew as at releases 1.1 and 1.2. Its summary line reads::

    OPEN  mutants      1 of 2 items passed, 514 s
    fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)

The survivors are 19, 24, 25, 27 and 33 of the full draw and 98 of the
control draw, with the changes given in Section 1. Mutant 33 inverts bit 2
of the CORE_INVERSE constant in the state compare that holds root_count,
so root_count is cleared when an RS block ends while the decoder is in
CORE_INVERSE. The sign-off proved 6, 17, 18, 32 and 97 equivalent.

The proofs were run with::

    MUTANT_PROOF_THREADS=4 taskset -c 11-14 tools/mutant_proof.sh
    MUTANT_PROOF_THREADS=4 taskset -c 11-14 tools/mutant_proof.sh --bad

Both runs used the budget of 1,800 s on cores 11 to 14. The results are
listed below.

====  ==================  ========  ==========================================
No.   Unit                Time      Result
====  ==================  ========  ==========================================
24    edrx_rs_dec         284 s     equivalent, from a reset of 2 cycles
27    edrx_rs_dec         5 s       equivalent, with the index_j relation
25    edrx_profile_unit   40 s      equivalent, from a reset of 2 cycles
98    edrx_symbol_unit    1,226 s   no answer, the clear pin of d2_switch
                                    paired and differing
19    edrx_search         1,324 s   no answer, 570 points paired by name or
                                    behaviour still differ
bad   24                  225 s     differs at byte_data[4], as it must
bad   27                  47 s      differs at byte_data[1], as it must
bad   25                  3 s       differs at prof_p1_addr[12], as it must
bad   19                  1,387 s   no answer, so the check is not seen to
                                    work on this unit
====  ==================  ========  ==========================================

Both runs of the script exit with 2, the first for mutants 98 and 19 and
the second for the bad copy of 19, because a proof without an answer
counts as failed. Mutant 33 has no proof. On edrx_rs_dec alone it is not
equal, because a free bit input can end a block at any time. It differs
only when a block ends while the decoder inverts, and the decoder's
assertion block_while_busy, which every bench run checks on the design,
fails on any block end while the decoder is busy. The shortest RS block is 9
symbols (54 bits), and the demodulator gives one bit per data symbol of
64 chips (8 words) at 6.81 Mb/s, so two block ends lie at least 432 cycles
apart even at one word a cycle. The decoder leaves CORE_INVERSE for the
last time at most about 273 cycles after a block ends (eight
Berlekamp-Massey iterations, the evaluator, 63 Chien positions and four
roots).

The mutant check was run again on the testbench that judges every
functional output in every cycle, with the config run added and rates and
preambles joined in one run. It took 538 s and gave the same draw, the
same verdict for every mutant and the same summary line, 25 of 30 and 19
of 20. Only the run named for a caught mutant changed, mostly to the regs
run. Every survivor passed all twelve runs.

==============================  ==================  ==================
Run                             All                 Control
==============================  ==================  ==================
Release 1.2 (patched copy)      25 of 30            19 of 20
Release 1.3 sources             25 of 30            19 of 20
Every-cycle testbench           25 of 30            19 of 20
==============================  ==================  ==================

Mutants 24, 25 and 27 are proved on the release 1.3 sources. Mutants 19
and 98 got no answer, and mutant 33 has only the assertion and the timing
argument above, so the three stay open.
