..
   ============================================================================
   README.rst : scripts of the functional ECO round
   ============================================================================

=========================
Functional ECO round
=========================

These scripts made release 1.2, SEARCH_STATS added to the routed release
1.1 layout with no start cell moved (plan, section 12). They are kept for
the next change that must leave a closed layout in place, such as a fix in
metal alone on the spare clusters. The default build no longer runs them:
the layout comes from the flow, with the spare clusters placed as a stage
of it (flow/place_spares.tcl).

===============  ==========================================================
File             Content
===============  ==========================================================
cone_patch.py    Fan-in cones of every changed register, from the start's
                 routed netlist and the new synthesis, as a Tcl patch
netlist.tcl      Cells and nets of the patch added to the database
place.tcl        New registers among their clock branch, cone cells near
                 their fan-in, start cells locked
scan.tcl         New flip-flops stitched into the nearest chain of their
                 clock, never behind a synchronizer's first stage
fill.tcl         Start fillers kept where the patch leaves room
round.tcl        The round: patch, spares, scan, clock report, repair on
                 the changed nets, incremental routing
===============  ==========================================================

The make rules that drove the round, with its start checksum and the RTL
and bench patches, are those of release 1.2 (commit 801f83f), from which
that release is built.
