..
   ============================================================================
   integration.rst : placing the edrx block in the chip
   ============================================================================

==================================================
EDRX energy-detection receiver: integration notes
==================================================

1. Block
========

EDRX is delivered as one flat hard block for sky130hd that holds its ten
SRAM macros. The analog front end abuts its west edge and delivers the chip
energies, and the MAC lies east of it across a routing channel and takes the
decoded bytes, the SFD marker and the timestamp. APB enters on the north
edge and the scan ports on the south edge. The block takes ``clk``
(104 MHz) and ``pclk`` (40 MHz) from the chip and divides neither.

Timing, power and IR figures in this document come from the whole sign-off
and the own checks of release 1.3 (run record Release 1.3), unless a table
names another run. Release 1.3.1 changes them by at most 1.4 ps and
0.001 mW (run record Release 1.3.1, section 6).

1.1 Outline
-----------

The outline is listed below. Coordinates are in um from the block's origin,
the lower left corner of the die.

=========================  ===================================================
Quantity                   Value
=========================  ===================================================
Die                        0, 0 to 3,100.40, 1,942.08 um (6.021 mm2)
Core                       10.12, 10.88 to 3,090.28, 1,931.20 um
Orientation                R0, long side east-west, APB edge north
Macro-free band            y 647.36 to 1,294.72 um (middle third of the block)
Signal layers              met1 to met4
Supply layers              met1 rails, met4 and met5 straps, no signal on met5
=========================  ===================================================

The block must be placed R0, since any other orientation moves a group of
pins off its planned edge. Its origin should lie on a multiple of 0.46 um
in x and 0.68 um in y. With the chip's tracks at the kit's offsets, the
block's met2 tracks (x = 0.23 + 0.46 j) and met3 tracks (y = 0.34 + 0.68 i)
then coincide with the chip's, and so do its pins and reserved tracks.

1.2 Neighbours
--------------

The neighbours and what each edge shares with them are listed below.

======  ==========================  =============================================
Edge    Neighbour                   Shared at the edge
======  ==========================  =============================================
West    Analog front end, abutting  clk, rst_n and samples on met3, met5 strap
                                    ends, reserved met3 tracks
East    MAC, across a channel       Results on met3, met5 strap ends, reserved
                                    met3 tracks
North   Chip APB interconnect       pclk, presetn and APB on met2
South   Chip test logic             test_mode, scan_en and the chains on met2
======  ==========================  =============================================

2. Pins
=======

A script places the ports in a fixed order, and the positions follow from
the outline and the reserved tracks alone. They are listed below as the pin
report of a placement at the frozen outline gives them, which matches the
signed-off layout. West and east pins run from north to south with bit 0
northmost, and north and south pins from west to east.

======  =====================================  ====  =====  ===========================
Edge    Ports in order                         Pins  Layer  Centre (um)
======  =====================================  ====  =====  ===========================
West    clk                                    1     met3   y 1,126.42
West    rst_n                                  1     met3   y 1,119.62
West    sample_valid                           1     met3   y 1,112.14
West    sample_energy[0] to [39]               40    met3   y 1,104.66 to 815.66
East    rx_sfd                                 1     met3   y 1,126.42
East    rx_valid                               1     met3   y 1,117.58
East    rx_last                                1     met3   y 1,108.74
East    rx_error                               1     met3   y 1,099.22
East    rx_data[0] to [7]                      8     met3   y 1,090.38 to 1,028.50
East    rx_timestamp[0] to [23]                24    met3   y 1,019.66 to 815.66
North   pclk, presetn                          2     met2   x 784.53, 802.93
North   apb_psel, apb_penable, apb_pwrite      3     met2   x 821.79 to 859.05
North   apb_paddr[0] to [11]                   12    met2   x 877.91 to 1,083.07
North   apb_pwdata[0] to [31]                  32    met2   x 1,101.93 to 1,681.07
North   apb_prdata[0] to [31]                  32    met2   x 1,699.47 to 2,278.61
North   apb_pready, apb_pslverr                2     met2   x 2,297.47, 2,315.87
South   scan_en, test_mode                     2     met2   x 797.87, 843.41
South   scan_in[n], scan_out[n], n = 0 to 15   32    met2   x 888.95 to 2,302.53
======  =====================================  ====  =====  ===========================

West and east pins take the free met3 tracks of the middle 320 um of the
band (y 811.0 to 1,131.1 um), so their spacing varies with the reserved tracks
between them, from 6.80 to 8.16 um on the west edge and from 8.16 to
9.52 um on the east edge. North pins are 18.40 or 18.86 um apart and south
pins 45.54 or 46.00 um apart, over the middle half of their edge. Each pin
is centred on a track of its layer and touches the die edge. The pin shapes
are listed below.

======  =====  =============  ====================================
Edge    Layer  Size (um)      Extent across the edge (um)
======  =====  =============  ====================================
West    met3   0.80 x 0.30    x 0 to 0.80
East    met3   0.80 x 0.30    x 3,099.60 to 3,100.40
North   met2   0.14 x 0.49    y 1,941.59 to 1,942.08
South   met2   0.14 x 0.49    y 0 to 0.49
======  =====  =============  ====================================

The abstract holds the rectangle of every pin. Port functions, budgets,
drivers and loads are given in the interface document, Section 1.

2.1 Pin antenna areas
---------------------

The pins, their order and the outline are those of release 1.2, which
``make pin-check`` holds against a table generated from the release 1.2
abstract. The antenna areas of the PIN blocks follow the placement,
because they give the gate and diffusion area that each pin's net reaches
inside the block. The chip's antenna check must read the release 1.3
abstract. The pins whose areas changed from release 1.2 are listed below,
83 of 198, as ``scripts/pin_table.py --antenna`` gives them (um2, "-"
where the abstract states no area of that kind).

==============  ========  ========  =============  =============
Pin             Gate 1.2  Gate 1.3  Diffusion 1.2  Diffusion 1.3
==============  ========  ========  =============  =============
clk             0.9900    2.9700    -              -
rst_n           0.1965    0.9900    -              -
sample_valid    0.4950    0.2475    -              -
rx_sfd          -         -         1.3365         0.8910
rx_valid        -         -         0.4455         0.3406
rx_last         -         -         0.4455         0.3406
rx_data[1]      -         -         2.0904         1.3365
rx_data[2]      -         -         0.8910         1.3365
rx_data[3]      -         -         0.8910         1.3365
rx_data[6]      -         -         1.7820         1.3365
rx_data[7]      -         -         1.3365         0.8910
pclk            2.9700    0.9900    -              -
presetn         0.1590    0.4950    -              -
apb_psel        0.1590    0.1965    -              -
apb_penable     0.4950    1.9800    -              -
apb_pwrite      0.2130    0.1965    -              -
apb_paddr[0]    0.1965    0.4950    -              -
apb_paddr[1]    0.1965    0.4950    -              -
apb_paddr[2]    1.9800    0.2130    -              -
apb_paddr[4]    0.4950    0.2130    -              -
apb_paddr[5]    0.2130    0.2475    -              -
apb_paddr[6]    1.4850    0.4950    -              -
apb_paddr[9]    0.1965    1.4850    -              -
apb_pwdata[0]   0.1965    0.2130    -              -
apb_pwdata[1]   0.1590    0.2130    -              0.4347
apb_pwdata[2]   0.1590    0.4950    -              -
apb_pwdata[4]   0.1965    0.2475    -              0.4347
apb_pwdata[5]   0.1965    0.1590    -              -
apb_pwdata[6]   0.1965    0.1590    -              -
apb_pwdata[10]  0.2130    0.1590    -              -
apb_pwdata[11]  0.1965    0.1590    -              -
apb_pwdata[14]  0.2130    0.1590    -              -
apb_pwdata[15]  0.1590    0.2130    -              -
apb_pwdata[16]  0.1965    0.1590    -              -
apb_pwdata[17]  0.1590    0.1965    -              -
apb_pwdata[18]  0.1590    0.2130    -              -
apb_pwdata[19]  0.1965    0.2130    -              -
apb_pwdata[20]  0.1965    0.1590    -              -
apb_pwdata[21]  0.1965    0.1590    -              -
apb_pwdata[22]  0.1965    0.1590    -              -
apb_pwdata[23]  0.1965    0.2130    -              -
apb_pwdata[24]  0.1965    0.1590    -              -
apb_pwdata[25]  0.1965    0.2130    -              -
apb_pwdata[26]  0.1590    0.2130    -              -
apb_pwdata[27]  0.1965    0.1590    -              -
apb_pwdata[29]  0.1965    0.1590    -              -
apb_pwdata[30]  0.1965    0.1590    -              -
apb_pwdata[31]  0.1965    0.2130    -              -
apb_prdata[0]   -         -         0.3406         0.3834
apb_prdata[1]   -         -         0.3406         0.8910
apb_prdata[2]   -         -         0.3406         0.4455
apb_prdata[3]   -         -         0.3406         0.8910
apb_prdata[4]   -         -         0.3406         1.3365
apb_prdata[5]   -         -         0.4455         0.8910
apb_prdata[6]   -         -         0.3406         1.7820
apb_prdata[7]   -         -         0.3406         0.4455
apb_prdata[15]  -         -         0.3406         0.4455
apb_prdata[16]  -         -         0.3406         0.4455
apb_prdata[17]  -         -         0.3406         0.4455
apb_pslverr     -         -         0.4290         2.0904
scan_en         0.2130    0.1965    -              -
scan_in[0]      0.4950    0.4950    0.4347         -
scan_out[0]     -         -         0.4455         0.3406
scan_in[1]      0.2475    0.9900    -              -
scan_out[1]     -         -         0.7952         0.4455
scan_in[2]      0.1590    0.1260    -              -
scan_out[2]     -         -         0.4455         0.3406
scan_in[3]      0.1965    0.2130    -              -
scan_out[3]     -         -         0.3406         0.4455
scan_out[4]     -         -         0.4455         0.3406
scan_out[5]     -         -         0.4455         0.3406
scan_in[9]      0.2130    0.1260    -              -
scan_in[10]     0.2130    0.1260    -              -
scan_out[10]    -         -         0.3406         0.8910
scan_in[11]     0.2130    0.1965    -              -
scan_out[11]    -         -         0.7952         0.3406
scan_in[12]     0.1590    0.9900    -              -
scan_out[12]    -         -         0.3406         1.3365
scan_in[13]     0.1590    0.2475    -              -
scan_out[13]    -         -         1.0752         0.4455
scan_in[14]     0.4950    0.9900    -              -
scan_out[14]    -         -         0.8910         0.4455
scan_out[15]    -         -         0.4455         0.3406
==============  ========  ========  =============  =============

3. Power
========

3.1 Hookup
----------

The block has one supply pair, VDD and VSS. Nineteen met5 straps of each
supply, 6 um wide, run from the west edge to the east edge, and each strap
is a pin over its whole length. The straps are listed below.

======  ======  =====================================================  =======
Supply  Straps  Centres (um)                                           Width
======  ======  =====================================================  =======
VDD     19      y = 85.88 + 100 k, k = 0 to 18 (85.88 to 1,885.88)     6.00 um
VSS     19      y = 35.88 + 100 k, k = 0 to 18 (35.88 to 1,835.88)     6.00 um
======  ======  =====================================================  =======

The chip's grid must feed each strap at both ends, at x = 0 and
x = 3,100.40 um, on met5 over the strap's full width. The sign-off's IR
analysis places its sources 1 um inside each end, 38 points a supply. Because
the front end abuts the west edge, the chip's met5 must cross the front end
at these heights, or the front end must present met5 at the same heights on
its east edge.

3.2 Current
-----------

The sign-off's workload run drew 100.7 mW at ss_100C_1v60, of which
65.4 mW is reported in the macros (an estimate, Section 9) and 35.3 mW in
the cells. At 1.60 V each supply thus carries 62.9 mA, or 3.3 mA a strap
on average, about 1.7 mA at each end when both ends are fed. Release 1.0.1
drew 141.9 mW, before the macro clock pins and five register groups were
gated.

3.3 IR drop
-----------

The block's static drop is measured from ideal sources at its strap ends,
so the drop of the chip's grid up to those ends adds to it. The block's
limit is 2% of 1.60 V (32 mV) a rail, and the layout dropped 0.46%
(7.3 mV) at the workload's power. The chip's
grid must hold the strap ends within the chip's budget less the block's
share. A chip that allots the block its full limit keeps its own drop within
its budget less 2%, and one that allots the measured drop keeps it within
its budget less 0.46%, which must then be refreshed with each new
layout of the block.

4. Reserved met3 tracks
=======================

One met3 track in four is kept free across the band from edge to edge for
the chip's east-west routes between the front end and the MAC. The tracks
are listed below in block coordinates.

====================  ===========================================================
Quantity              Value
====================  ===========================================================
Layer and direction   met3, horizontal
Count                 238, every fourth met3 track of the band
Pitch                 2.72 um (4 x 0.68 um)
Centres               y = 1.02 + 2.72 m, m = 238 to 475 (648.38 to 1,293.02 um)
Phase                 1.02 um above a rail centre and 1.70 um below the next
Extent                x = 0 to 3,100.40 um
Chip wire             0.30 um wide (met3 minimum), centred on the track
Free lane             0.90 um (track centre +/- 0.45 um), no block met3 in it
Spacing to the block  0.30 um (met3 minimum) from the chip wire's edges
====================  ===========================================================

The phase is the one farthest from the rails, so that a chip wire clears
the met3 pads of the grid's via stacks, which reach 0.165 um either side of
each rail, by 0.705 um.

A chip route on a reserved track must stay on met3 at minimum width along
the track centre across the whole outline, with no jog and no via inside
it, because met2 and met4 there belong to the block. A wider wire or one
off the centre breaks the met3 spacing to the block's wires beside the
lane. The tracks end at the die edges, so on the west the front end must
bring the routes to the same tracks at its east edge.

The rule report on the layout counted 242,535 met3 shapes of the block and
found none in a lane.

5. Clocks and port timing
=========================

5.1 Insertion delay and skew
----------------------------

The clock report on the layout gave the latencies listed below, from the
clock pin to the clock pins of the registers and of the macros. Skew is the
spread of the late arrivals. The run record Clock insertion delay gives
the stages of the tree.

=============  =====  =========  ===================  ===================
Corner         Clock  Sinks      Mean latency         Skew
=============  =====  =========  ===================  ===================
ss_100C_1v60   clk    registers  3.476 ns             0.265 ns
ss_100C_1v60   clk    macros     3.498 ns             0.234 ns
ss_100C_1v60   pclk   registers  1.361 ns             0.018 ns
ff_n40C_1v95   clk    registers  1.417 ns             0.139 ns
ff_n40C_1v95   clk    macros     1.373 ns             0.107 ns
ff_n40C_1v95   pclk   registers  0.590 ns             0.012 ns
=============  =====  =========  ===================  ===================

At ss the latest clk registers arrive 0.148 ns after the registers' mean
and the latest macro clock pin 0.120 ns, within the project's own bound of
2% of the period (0.192 ns), after a step that speeds up late branches on
the routed layout (run records Late clk branch north of the band and
Clock tree with gated SRAM clocks). Every SRAM clock pin is driven by a
buf_12 beside it, and that buffer by the pin's own clock gate, which opens
only in the cycles in which the port is selected. The chip sees the spread
only through the port registers, which sign-off holds to that bound and
which pass.

The sign-off's clock check read a latency of 3.564 ns at ss (2.017 ns at
tt and 1.375 ns at ff), a skew of 0.368 ns, a clock slew of 109 ps and a
port skew of 0.140 ns. The latency grew by 0.35 ns from release 1.0.1,
because the gated groups and macro pins add a gate to their branches and
the tree balances the rest to them. The standalone constraints of the hand-off views
state the insertion delays of each corner. The constraints drive the clock
pins from a
sky130_fd_sc_hd__buf_2, like the other inputs.

5.2 Port budgets
----------------

The port budgets of the interface document count from the mean arrival of
the clock at the block's registers, not from the clock pin. Once the tree is
built, the constraints give each port delay a reference pin,
the register clock pin nearest the mean latency of its clock. An input
delay of 3.8 ns on the samples thus means that the data must reach the west
pins 3.8 ns after the ``clk`` edge reaches the block's registers, that is,
the corner's mean register latency (Section 5.1) plus 3.8 ns after the edge
reaches the ``clk`` pin.

The chip's tree must therefore treat the ``clk`` pin as a sink with an
insertion delay equal to the mean register latency of the corner, and
``pclk`` likewise, so that the registers of the front end, the MAC and the
APB master see the edge together with the block's registers. Balanced this
way, the front end has the input budget for its clock-to-output delay and
wire, and the MAC has the output budget for the channel and its setup. The
minimum delays are zero at all ports, so the front end must hold its data
until the common edge, and the block's outputs change no earlier than that
edge. The offsets of the block's port registers from its mean are already
in its slack, but the chip's skew against that mean is not, and must fit in
the chip's margins.

``rst_n`` and ``presetn`` are asynchronous and need no timing at the chip.
``test_mode`` and ``scan_en`` are static in each mode.

6. Reset and configuration
==========================

6.1 Start-up
------------

The sequence from power-up to the first search is listed below. The cycle
rules of each step are given in the interface document, Section 4.

====  ==========================================================================
Step  Action
====  ==========================================================================
1     Tie ``test_mode`` and ``scan_en`` low, run both clocks, and assert
      ``rst_n`` and ``presetn``. Every ``rx_*`` output goes low at once.
2     Release both resets, in either order. Each is released through a
      two-stage synchronizer of its own clock.
3     STATUS.CORE_READY reads 1 a few ``pclk`` cycles after the core reset is
      released. Until then APB accesses to core-side registers complete
      with ``apb_pslverr``.
4     Write CODE, DET_RATIO, FP_CFG, SCR_SEED, SFD_TIMEOUT and DRIFT_0 to
      DRIFT_3. CODE resets to zero, with which no group detects, so it must
      be written.
5     Set CTRL.ENABLE. The core leaves IDLE once the configuration transfer is
      acknowledged, and STATUS.ENABLE_CORE then reads 1.
6     To change the configuration, clear CTRL.ENABLE, write, and set it again.
      A write while enabled takes effect at the next IDLE.
====  ==========================================================================

The specification sets no minimum reset width. The four-state reset run
held ``rst_n`` for 12 ``clk`` cycles and ``presetn`` for six ``pclk`` cycles.

6.2 Each reset alone
--------------------

Either reset may be asserted alone while the other side runs. The effect of
each is listed below.

=================  ==================================  ==================================
Item               ``rst_n`` alone (core)              ``presetn`` alone (APB)
=================  ==================================  ==================================
Frame in progress  Dropped at once, no closing beat    Abandoned, open byte stream closed
                                                       by a termination beat
``rx_*`` outputs   Low at once                         Termination beat if a stream was
                                                       open, then idle
Sample words       Ignored until the release           Counted, but not searched while
                                                       the core is idle
APB transfers      Core-side registers answer with     Wait with ``apb_pready`` low
                   ``apb_pslverr``, STATUS shows
                   CORE_READY low
Configuration      Registers keep their values, and    Registers return to their reset
                   the whole set is sent again after   values with the receiver disabled,
                   the release                         and these are sent to the core
Status             Core-side copies read zero until    Kept, and updated as the core
                   the core reports again              reports
Chip count         Restarts at the release, so         Runs on
                   ``rx_timestamp`` takes a new base
=================  ==================================  ==================================

After either reset the core works with either the whole old configuration
or the whole new one, never a mix. After an APB reset the software must
write the configuration and set CTRL.ENABLE again.

7. Scan
=======

Scan is full, with 16 chains from ``scan_in[n]`` to ``scan_out[n]``. In
function the chip ties ``test_mode`` and ``scan_en`` low. For shift both are
held high, which opens all clock gates and holds both synchronized resets
released, and ``clk`` and ``pclk`` both run at 40 ns (25 MHz). The shift
budgets are 16 ns in and out at that period, counted from the mean clock
arrival as in Section 5.2. The chains are listed below as traced on the
release 1.3 layout (35,994 flip-flops on chains), as the flow stitched
them after the first placement.

==============================  =====  ========  ==================
Chains                          Clock  Length    One load at 40 ns
==============================  =====  ========  ==================
0, 2, 4, 5, 7, 9, 10, 12, 14    clk    2,366     94.6 us
1, 3, 6, 8, 11, 13              clk    2,367     94.7 us
15                              pclk   498       19.9 us
==============================  =====  ========  ==================

No chain crosses between the clocks or ends on a synchronizer's first stage,
and no stage of a synchronizer but the last feeds a new flip-flop. The
spare flip-flops (Section 12) are on no chain. The shift was simulated with
both resets released.

8. Metal fill
=============

The block's GDS holds no metal fill on any layer. It must be filled with
the chip, on the merged GDS after the chip's routes are in, so that the fill
sees the block's shapes and the density rules are met over the chip. Filler
cells are placed.

Chip fill must keep out of each reserved lane of Section 4 (met3, track
centre +/- 0.45 um, x = 0 to 3,100.40 um), whether or not a chip route uses
the track. This keeps the lanes free for later routes and adds no coupling
to the block's wires beside them beyond that of the chip's routes.

9. Estimates
============

The SRAM macros (sky130_sram_1kbyte_1rw1r_32x256_8) come with a typical view
only and no characterized power, so the figures listed below are estimates.

==========================  ============================================================
Figure                      Basis
==========================  ============================================================
Every path through a macro  The TT 1.8 V 25 C view at all corners, with a 10% derate
                            in place of the 5% of the cells. The sign-off notes these
                            paths as estimates
Macro power                 10 x 6.0 mW from the limits plus 5.4 mW of the view's
                            own power, which charges each clock edge that the pin's
                            gate passes, 65.4 mW, for power and IR drop
Macro input slew            See below
Read data load              The view's output tables end at 27.56 fF
==========================  ============================================================

The macro view measures slew from 10% to 90% and the cell library from 20%
to 80%, so the slew at a macro input is 4/3 of the slew its driver gives in
library terms. The view's tables end at 0.04 ns, which is 0.03 ns of
library slew at the driver, and timing at a pin with a slower edge is read
beyond the end of its table, where the view's figures stay flat. Every
switching macro input has a buf_12 of its own beside it, and the routed
slews are at most 0.068 ns at ss and 0.031 ns at ff (``make sram-slew``,
bounds 0.070 and 0.040 ns). Every SRAM setup and hold figure is an
estimate taken at those slews, and the sign-off lists the address and mask
pins as macro pins, held to the constraints' limit in place of the view's
0.04 ns.

10. Sign-off
============

10.1 Covered
------------

The whole sign-off of the release 1.3 layout and the project's own checks
ran from a fresh clone of the release commit e4e6d9c (run record Release
1.3). make signoff gave SIGNOFF OPEN and the run with the release bars
SIGNOFF FAIL, each with 31 checks passed and the mutant check open (25 of
30 mutants caught against a bar of 26, listed in tb/pending). From a fresh
clone of the release 1.3.1 commit ec42681, make signoff gave SIGNOFF OPEN
and the run with the release bars SIGNOFF FAIL, each with 32 checks passed
and the mutant check open as above. Its frozen check, which release 1.3
did not have, passed with 0 cells changed and 19 nets rerouted (Section
14). Its DRC
and LVS read the hand-off GDS (build/views/edrx.gds), the file that
ships. Its checks are listed below by group.

==============  ==========================================================  ============
Group           Checks                                                      Result
==============  ==========================================================  ============
Function        lock, design, bench, coverage, gatesim                      pass
Function        mutants                                                     open
Logic           size, equiv, rtl, structure, crossings                      pass
Layout          placement, macros, grid, routing, antenna, power, ir        pass
Decks           drc, lvs (the kit's decks)                                  pass
Timing          corners, parasitics, slack, clocks, electrical, sdc,        pass
                constrained, exceptions
Project         rebuilt, goals, faults, record                              pass
Not judged      frozen (no [frozen] table: the pin check of Section 2.1     n/a
                holds the pins), levels (no hardened block among the
                macros)
==============  ==========================================================  ============

The main figures of the run are listed below. Power, IR
drop and the clock figures are given in Sections 3 and 5.

============================  ==========================================
Figure                        Value
============================  ==========================================
Setup slack, worst            +0.310 ns (func, ss_100C_1v60)
Hold slack, worst             +0.100 ns (ff_n40C_1v95)
Utilization (sign-off)        59.3%
Cells placed, synthesized     111,216, 84,628
Router violations             0
Die area                      6,021,225 um2
Bench                         499.22 Msps, 179 cycles, SFD latency 6
Power, cells                  100.7 mW, 35.3 mW (goals 115 and 37.0 mW)
============================  ==========================================

The project's own checks ran on the same layout and all passed: the
floorplan, padding and scan targets, the spare-cell report on the placed
and the routed layout, the pin check against release 1.2's table, the
reserved-track and clock-trunk report, the clock report with every macro
clock pin, the SRAM input slew check with the clock pins, the equivalence
proof, the scan shift run through all 16 chains and the four-state reset
run of both hand-off netlists (edrx.v and edrx_pwr.v), and the testbench
runs with the clock-gate monitor of all 40 gates on the RTL and on
edrx.v.

10.2 Not covered
----------------

The following were not covered by the sign-off or the project's checks:

* The chip's effect on the block. Parasitics were extracted without fill
  and without the chip's wires on the reserved tracks, and the chip's IR
  drop and clock skew are not in the block's figures.
* Fill and metal density, which are left to the chip (Section 8).
* The SRAM figures of Section 9. The macros are also black boxes in LVS.
* Dynamic IR drop and electromigration. The IR check is static.
* Scan capture. Only the shift mode is timed, the shift run has no delays,
  and no test patterns were made. Equivalence is proved in the functional
  mode only.
* 8 of the 108,642 compare points of the rtl check, which rest on 20,000
  random cycles instead of a proof.
* Supply faults in the netlist with supplies. The faulty copies of the
  gate-level checks are written without supplies, so a broken supply pin
  was seen to fail only on a copy made by hand. The sign-off's rebuilt
  check compares the committed abstract and timing models with those
  built from the layout.
* The payload layout and the scrambler seeding, which follow public
  simulation code of the standard rather than its text (specification,
  Section 2.12).

11. Hand-off views
==================

``make views`` builds the views listed below into build/views from the
routed layout. The abstract and the three timing models are also
committed in views/, and the sign-off's rebuilt check compares them with
the ones just built.

==========================  =========================================================
View                        Content
==========================  =========================================================
edrx.gds                    Merged layout with the SRAM cells, pin shapes on drawing
edrx.lef                    Outline, 196 signal pins in the fixed order, VDD and VSS
                            on the 38 met5 straps, met1 to met4 obstructed except
                            the 238 reserved met3 tracks, which stay open edge to edge
edrx_ss_100C_1v60.lib       Timing model at ss with max RC parasitics
edrx_tt_025C_1v80.lib       Timing model at tt with nominal RC parasitics
edrx_ff_n40C_1v95.lib       Timing model at ff with min RC parasitics
edrx.v, edrx_pwr.v          Routed netlist without and with supply pins
edrx_max.spef, _nom, _min   Parasitics per extraction corner
edrx_func.sdc, _shift.sdc   Standalone constraints per mode, with the insertion delay
                            of each corner and every exception with its reason
==========================  =========================================================

Each model is written in a session of its own from an SDC without input
drivers, covers the functional mode, and carries no OCV derate or clock
uncertainty, so those of the chip apply. ``make views-compare`` times every
port on the model and on the flat routed block, both with the standalone
func constraints. The largest differences (model less flat, in ns) are
listed below.

============================  ============  ============
Arc (ports)                   ss_100C_1v60  ff_n40C_1v95
============================  ============  ============
Input setup (88)              -0.004        -0.002
Input hold (88)               -0.028        -0.009
Clock to output, late (70)    -0.009        +0.005
Clock to output, early (70)   -0.010        -0.005
============================  ============  ============

The largest hold difference is at apb_paddr[2] at ss. The standalone
constraints and the sign-off's own constraints give the same flat timing
at every port within 0.001 ns. ``make views-check-bad`` shows the abstract
check failing on four damaged copies (a moved pin, a blocked reserved
track, two swapped pins, a wrong outline). The sign-off's DRC and LVS
read the hand-off GDS with its added pin metal, and the own checks prove
both hand-off netlists equal to the RTL and simulate their scan shift and
reset (Section 10.1). The SPEF files come from the flow's extractor with
the kit's rules, not from the sign-off's extraction.

12. Release 1.2: SEARCH_STATS and spare cells
=============================================

Release 1.2 adds the read-only register SEARCH_STATS at 0x064
(Interface, sections 3 and 4) by a functional ECO on the routed release
1.1 layout (specification, section 12). The outline, the pins, their
order and shapes, the abstract (views/edrx.lef, unchanged), the grid, the
reserved tracks and the macros are those of release 1.1; no cell of the
release 1.1 layout moved. Software reads DETECTIONS (15:0) and
SFD_TIMEOUTS (31:16) like FRAMES: cleared by the core reset alone, zero
after it until the core reports, wrapping at 65,535; a write gets
``apb_pslverr``.

The block holds 225 spare clusters, one on each 150 um tile of the core
that has room, named ``spare_c<column>_r<row>_*`` with the tie net
``spare_c<column>_r<row>_tie``; ``make spare-report`` lists every cluster
with its tile and cells. Each has a conb_1 whose LO output ties every input
of two inv_2, two nand2_2, two nor2_2, an a21oi_2, an o21ai_2, a mux2_2, an
xor2_1, a buf_4 and two sdfrtp_1; outputs are open and no spare is on a
chain or clocked, so they draw leakage only. No standard-cell site lies
farther than 107.28 um from a cluster (107.67 um at release 1.2). Every
spare but the flip-flops, and every tie net, is dont_touch.

A metal fix that uses a spare clears dont_touch on the cells and tie net it
changes, cuts the spare's inputs from the tie net and joins them to the
fix's nets, routing only those nets. A spare flip-flop's CLK goes to the
nearest leaf net of the branch it serves: about 15 fF for 100 um of wire,
which moves that leaf's sinks by 16 to 28 ps at ss, so the fix runs the
clock report (``make clock-report``, 0.192 ns) on its layout; its SCD and
SCE go into the chain that passes by (never after a synchronizer's first
stage), and the fix runs the scan shift run again with the new chain
length.

13. Release 1.3: a new placement
================================

Release 1.3 keeps release 1.2's function, registers, ports, outline,
floorplan, macros, pins and pin order, grid, reserved tracks and clock
plan, and places and routes every cell again (specification, section 13),
so that every cell with six or more pins other than the supplies has a
free site on each side. For the chip this changes the following:

* The abstract views/edrx.lef keeps every pin's shape and place; 83 of the
  198 pins changed their antenna areas (Section 2.1), and the chip's
  antenna check reads the new ones.
* The timing models and the port budgets of Section 5 come from the new
  layout; clock insertion delay at ss is 3.564 ns (3.563 ns at release
  1.2).
* The 225 spare clusters are placed by the flow on the same 150 um tiles,
  with the same names and cells (Section 12); their reach is 107.28 um.
* The scan chains are stitched anew: the 16 chains keep their ports, and
  the clk chains hold 2,366 or 2,367 flip-flops, so the shift takes 2,367
  cycles (Section 7).

14. Release 1.3.1: SFD timeout disabled by zero
===============================================

Release 1.3.1 changes one register meaning and is made in metal alone on
the routed release 1.3 layout (specification, section 14). SFD_TIMEOUT = 0
now disables the SFD timeout: the receiver then stays in SFD until the SFD
match, a disable (CTRL.ENABLE cleared), an APB reset or a core reset, and
SFD_TIMEOUTS does not count. At release 1.3 a value of 0 timed out at
once and left SFD after one cycle, so software that wrote 0 for that must
write 1 now. Values 1 to 255 and the reset value of 80 are unchanged
(Interface, section 3).

For the chip the release changes the following:

* Every cell, filler and spare keeps its master, place and orientation, and
  every layer below mcon, the macros, via4 and met5 are those of release
  1.3. Only the masks listed below change.
* The pins, their order and shapes, the outline and the abstract
  (views/edrx.lef, identical to release 1.3's) are unchanged, and so are
  the antenna areas of every pin (Section 2.1): no net that reaches a pin
  was touched.
* The timing models differ from release 1.3's by at most 0.0001 ns in a
  few tables. Release 1.3's views are those of views/ at its commit
  e4e6d9c.
* Eight spare cells of clusters c12_r06 and c12_r07 are used, and the
  other 223 clusters are untouched. Every site still lies within 107.28 um
  of a cluster, and within that distance of a free cell of every spare
  type but nor2_2 (166.98 um) and o21ai_2 (149.99 um), whose nearest
  free cells around those two clusters are now one tile away
  (``make spare-report``).

The masks that change are listed below, with the shapes that differ in the
mask XOR of the two GDS files (``make gds-xor``).

=============  ===========  ==============  ===========
Mask           GDS layer    Shapes changed  Area um2
=============  ===========  ==============  ===========
mcon           67/44        343             1.719
met1           68/20        1,058           50.748
via            68/44        155             1.940
met2           69/20        492             107.368
via2           69/44        35              1.024
met3           70/20        74              78.172
via3           70/44        8               0.320
met4           71/20        12              63.103
=============  ===========  ==============  ===========

The chip must take the new masks for these eight layers and may keep
release 1.3's for all others.
