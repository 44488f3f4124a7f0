..
   ============================================================================
   core_reset_crossing.rst : core reset seen by the APB slave on pclk edges
   ============================================================================

=====================================
Core reset toward the APB slave
=====================================

Cause
=====

A read that met a core reset could return a torn value with OKAY. The pclk
reset synchronizer of the core reset cleared the readiness, the status copy
and the handshake registers of both crossings asynchronously, and
``apb_prdata`` and ``apb_pslverr``, which only presetn resets, loaded from
them at the end of every setup phase. When ``rst_n`` fell within the setup
and hold window of that edge, each bit could keep its value or load zero,
and ``apb_pslverr`` could stay low. The crossing check listed the path as a
reset crossing from the clk domain into pclk registers::

    func  u_core_rst_sync.sync_q  clk  u_status_sync.u_core_rst_apb.sync_meta  pclk  reset/u_core_rst_sync.sync_q
    func  u_core_rst_sync.sync_q  clk  u_status_sync.u_core_rst_apb.sync_q     pclk  reset/u_core_rst_sync.sync_q

Its reason covered only the release. A zero-delay simulation cannot show
the race, so the crossing report is the check.

Fix
===

The core reset now crosses as the clk-side level ``core_down``, which the
reset sets and which is cleared only after the pclk side has answered
through a returning synchronizer, so a reset of any width is seen. Every
pclk register of the configuration and status crossings follows it on pclk
edges, and only presetn still acts asynchronously there. The clk side runs
neither handshake, and holds the core in IDLE, until the link is up again.
The report and acknowledge toggles pass one pclk register after their
synchronizers, so a toggle that the core reset clears is never acted on
before the pclk side sees the reset. After the change the core reset reaches
no pclk register, and the crossing report gives::

    func  u_status_sync.core_down          clk   u_status_sync.u_down_sync.sync_meta   pclk  synchroniser/u_status_sync.core_down
    func  u_status_sync.u_down_sync.sync_q  pclk  u_status_sync.u_ready_sync.sync_meta  clk   synchroniser/u_status_sync.core_down

Runs
====

Both reports come from ``signoff run signoff/edrx.toml --only crossings``
on a layout built from the flow at each commit (3679389 before, 4fb2006
after). Both passed 8 of 8 items with 328 crossings. The bench passed its
twelve runs after the change, and the four-state reset simulation passed on
the synthesized netlist.

The timing below comes from a simulation outside the repository with the
two clocks at eleven phases, in ``pclk`` rising edges counted after the
event. A simulator cannot show a synchronizer that settles late, which adds
one edge at each crossing.

=============================================  ===========  ===========
Event                                          Before       After
=============================================  ===========  ===========
``rst_n`` falls to CORE_READY low              0 (at once)  2
Core reset synchronizer release to CORE_READY  2            3 or 4
Configuration write to CFG_PENDING low         3            4 or 5
=============================================  ===========  ===========

A second simulation pulsed ``rst_n`` for 1 to 31 ns at random times in
200 rounds of configuration writes and enables. After each round the core
held the configuration that the registers read, and STATUS never showed
CORE_READY low with CFG_PENDING low or ENABLE_CORE high.

Not run
=======

The mutant, gate-level and timing checks were not run on the new RTL. The
new gating terms (the link in ``send``, ``capture`` and ``cfg_busy``, and
the STATUS masks) act only near a core reset, so the mutant check may find
survivors among them.
