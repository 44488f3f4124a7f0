..
   ============================================================================
   placed_signoff_checks.rst : sign-off checks that judge a placed layout
   ============================================================================

======================================
Sign-off checks on the placed layout
======================================

Cause
=====

Besides the early run, several of sign-off's checks need no routing:
crossings, structure, macros, grid and placement. They were run on the
placed DEF of the four-hypothesis netlist through a copy of
signoff/edrx.toml whose layout file named the placed DEF.

Figures
=======

The first crossings run found the configuration and status crossings
unlisted::

    FAIL  crossings    3 of 4 items passed
        fail unlisted/func: 292 crossings with no [[crossing]] entry:
        u_cfg_sync.ack_core (clk) to u_cfg_sync.u_ack_sync.sync_meta (pclk), ...

Fix
===

signoff/edrx.toml lists them by their schemes: the six request,
acknowledge, busy, enable and report levels as synchronizers, the
synchronized core reset into the pclk domain as a reset, and the two held
words (configuration and status) as qualified by their synchronized
requests. The reset entries for rst_n and presetn passed from the start.

==============  =====================  =====================
Check           First run              After the entries
==============  =====================  =====================
crossings       3 of 4 items           8 of 8 items
grid            n/a                    7 of 7 items
structure       n/a                    6 of 6 items
macros          n/a                    7 of 7 items
placement       n/a                    4 of 4 items
==============  =====================  =====================

The grid check found every supply pin of the macros and cells on the grid.
Crossings are searched in functional mode, where scan_en holds the scan
paths off, so the chains' ends are held by the floorplan check instead.

Unchecked
=========

The shift mode was not searched for crossings, since it only shifts the
chains. The crossing names follow the RTL of the configuration and status
crossings as it stood; a renamed register there needs its entry renamed.
