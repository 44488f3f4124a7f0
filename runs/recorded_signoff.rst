..
   ============================================================================
   recorded_signoff.rst : sign-off run that wrote runs/signoff.csv
   ============================================================================

=======================================
Recorded sign-off
=======================================

1. Run
======

The first whole sign-off failed only its record check, because
runs/signoff.csv held no row for edrx. The same layout (commit 65f258f,
base variant) was signed off again with ``signoff run signoff/edrx.toml
--record`` at 12 jobs, which wrote the 18 main figures to runs/signoff.csv.
The run took 39 minutes, the DRC deck most of it.

2. Result
=========

Every check passed, and the verdict is SIGNOFF PASS::

    PASS  slack        45 of 45 items passed, 1221 s
    PASS  lvs          10 of 10 items passed, 1234 s
    PASS  drc          3 of 3 items passed, 2287 s
    PASS  faults       1 of 1 items passed, 61 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS edrx: 30 passed; not applicable: frozen, rebuilt, levels, record

The figures equal those of the first run (setup +0.234 ns, hold +0.069
ns, IR drop 0.68%, power 142.1 mW, 58.5% utilization, die 6,021,225 um2).

3. Outline freeze
=================

After this run the outline was frozen in flow/config.mk at the values that
outline.tcl had computed from the netlist (die 0, 0 to 3,100.40, 1,942.08
um; core 10.12, 10.88 to 3,090.28, 1,931.20 um). The layout was rebuilt
with the frozen outline, and its placed and final DEFs are identical byte
for byte to the signed-off ones (MD5 86fa9b68... for 6_final.def).

4. Clean checkout
=================

A fresh clone at commit 5907b71 ran ``bash .ci/run`` with an empty HOME in
30 minutes and passed every step (bench with coverage and mutants, layout
to GDS, early, routing and slack checks, own checks, equivalence of the
routed netlist). Its final DEF is identical to the signed-off one (MD5
86fa9b68...), so the clean rebuild reproduces the signed-off layout.

5. Unchecked
============

The own checks (floorplan and scan, reserved tracks and clock trunks,
clock report, equivalence, scan shift and reset runs) were run after the
first whole sign-off, on the same layout, and not again after this one.
