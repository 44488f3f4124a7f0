..
   ============================================================================
   README.rst : fix and ECO scripts on closed layouts
   ============================================================================

=================================
Fixes on closed layouts
=================================

1. Metal-only fix scripts
=========================

These scripts made release 1.3.1, in which SFD_TIMEOUT = 0 disables the SFD
timeout (plan, section 14). The change was made in metal alone on the
spare clusters of the routed release 1.3 layout, and its RTL, model,
testbench and vector changes were patches that make applied to a copy of
the sources in build/eco/src.

Since release 1.4 those changes are folded into rtl/, tb/, model/ and
tests/cases, which equal the patched copy byte for byte. The three patches
(rtl.patch, bench.patch and cases.patch) were therefore removed. They stay
in commit ec42681, from which release 1.3.1 is built. The scripts below
stay for the next metal fix, and the default build does not include
eco.mk or cases.mk.

The files are listed below.

===============  ==========================================================
File             Content
===============  ==========================================================
eco.mk           Start check, patched copy, synthesis, fix stage, mask
                 XOR, the checks against the start release, the fix's
                 nets, paths and picture
cases.mk         Vector patch generated from the patched model, and the
                 model checks of the patched copy
design.json      Design description of the patched copy in build/eco/src
start.md5        Checksum of the release 1.3 final DEF
fix_patch.py     Endpoints of the start netlist against the patched
                 synthesis, the net that carries the changed term, and
                 the new logic mapped onto the nearest free spares
fix.tcl          Scratch session: spare hookup, every other net held as
                 special wiring, routing of the changed nets alone
splice_def.py    The changed nets' new wiring spliced into the start DEF
load.tcl         The patched DEF written as the fix variant's database
===============  ==========================================================

The scripts were written against the release 1.3 layout. start.md5 holds
its final DEF checksum, the variant is eco_1_3_1, ECO_ZERO_TEST names the
SFD_TIMEOUT bits of the configuration copy, eco-paths names the start gate
of the timeout term (_056286_), and eco-picture draws the area of the
clusters that the fix used. A next fix sets these for its own start layout
and change.

2. Using them for the next fix
==============================

A next metal fix starts from the routed layout of a closed release, which
make rebuilds from the sources as they are. Its RTL, model, bench and
vector changes are written as patches in eco/ again, and ECO_PATCHES in
eco.mk lists them in the order in which they apply. The fix is then wired
into the build as follows:

1. The start layout's final DEF checksum is written to start.md5.
2. ``include eco/eco.mk`` (and ``include eco/cases.mk`` for generated
   vector patches) is added to the Makefile after ``include
   flow/views.mk``.
3. In the Makefile's sign-off and layout section, SIGNOFF_CONFIG names the
   fix's own configuration, and LAYOUT_DIR, LAYOUT_TARGET, LAYOUT_DEF,
   LAYOUT_SPEF, LAYOUT_STAMP and VIEWS_FROM point at the fix's variant.
   The bench, the gate-level checks, the reset run and the proof read
   eco/design.json, the copy's tb/ and the patched synthesis, as the
   release block of the Makefile at ec42681 did.
4. The targets that run the bench depend on eco-src instead of
   bench-cases. Both write build/eco/src/tests/cases, which is where the
   locked testbench reads its vectors, so only one of them may run.
5. The fix's configuration includes the locked limits and adds a [frozen]
   table with the rebuilt start DEF, as signoff/edrx_1_3_1.toml did at
   ec42681.

The stage itself runs in about a minute (``make eco-layout``, then the
flow's final report and GDS merge). The fix script lists the nets whose
pins change in build/eco/fix_nets.txt, and the fix's configuration bounds
its rerouted-net figure to their count.

3. Release 1.2 functional ECO round
===================================

These scripts made release 1.2, SEARCH_STATS added to the routed release
1.1 layout with no start cell moved (plan, section 12). The default build no
longer runs them. fix_patch.py reads netlists and evaluates them with
cone_patch.py's functions.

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
