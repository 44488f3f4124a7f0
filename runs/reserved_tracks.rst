..
   ============================================================================
   reserved_tracks.rst : phase of the reserved met3 tracks
   ============================================================================

=======================================
Reserved met3 tracks against the rails
=======================================

Cause
=====

One met3 track in four is reserved across the band for the chip's own
east-west routes. On sky130hd the met3 pitch is 0.68 um, so every fourth
track repeats at 2.72 um, the row height, and each of the four phases of the
count keeps one distance to the met1 rails for the whole band. The power grid
joins each met4 strap to every rail it crosses with a via stack whose met3
pads sit on the rail. A chip wire on a reserved track must keep the kit's
met3 spacing (0.30 um) to those pads, or every strap blocks every reserved
track.

The kit's via rules set the pad size. pdngen's stacks use via3_4_1600_480
(met3 enclosure 0.065 um around a 0.20 um cut) and via4_5_1600_480 (met3
enclosure 0.06 um vertically), so each met3 pad reaches 0.165 um either side
of the rail centre.

Fix
===

The core starts at y = 10.88 um, a multiple of the met3 pitch, so rail
centres fall midway between two met3 tracks. The setup step
(flow/rules.tcl) measures all four phases on the kit's met3 track grid in
the band and takes the one farthest from the rails, and refuses a phase
under 1.02 um. The floorplan check reports the met3 shapes of every supply
wire and via pad, and every pin, that would not clear a 0.30 um wire on a
reserved track.

The setup step printed the distance from each phase to the nearest rail
centre::

    [INFO FLW-0903] reserved 254 met3 tracks (phase 1 of 4) in y 699.95 to
      1389.01 um, clearance to rail centres by phase: 0.34 1.02 1.02 0.34 um

The two phases are compared below for a 0.30 um chip wire on the track.

======================  ===========  ============  =====================
Phase                   Track gap    Wire to pad   Meets 0.30 um
======================  ===========  ============  =====================
0 or 3 (0.34 um)        0.34 um      0.025 um      no, on every strap
1 or 2 (1.02 um)        1.02 um      0.705 um      yes
======================  ===========  ============  =====================

The check on the placed layout found none::

    pass  reserved_rail_clearance nearest rail centre 1.02 um from a reserved track
    pass  reserved_track_shapes  0 of 97218 supply wires and via pads on met3,
          and 0 pins, within 0.45 um of a reserved track

Unchecked
=========

No signal is routed at this stage, so routed shapes on the reserved tracks
are left to the report after detailed routing. The blockage covers one wire
width; whether the router keeps its spacing to the blockage edge as it does
to a wire is seen only after routing.
