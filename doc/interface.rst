..
   ============================================================================
   interface.rst : ports, registers and reset behaviour
   ============================================================================

==========================================
EDRX energy-detection receiver: interface
==========================================

1. Ports
========

The ports are listed below by edge. Budgets are in the func mode except for
the scan ports. Every input is driven by sky130_fd_sc_hd__buf_2, outputs
carry 10 fF and ``rx_*`` carry 20 fF.

=====  ===============  ===  =====  ======  ===========================================
Edge   Port             Dir  Width  Clock   Function and budget
=====  ===============  ===  =====  ======  ===========================================
West   clk              in   1      -       Core clock, 104 MHz
West   rst_n            in   1      async   Core reset, active low
West   sample_valid     in   1      clk     Word valid, 3.8 ns input delay
West   sample_energy    in   40     clk     Chip k in bits 5k+4:5k, chip 0 first, 3.8 ns
East   rx_data          out  8      clk     Decoded byte, 4.8 ns output delay
East   rx_valid         out  1      clk     Byte valid
East   rx_last          out  1      clk     Last byte of the frame
East   rx_error         out  1      clk     Frame error, with rx_last
East   rx_sfd           out  1      clk     SFD marker, one cycle
East   rx_timestamp     out  24     clk     First chip of the PHR, in chips
North  pclk             in   1      -       APB clock, 40 MHz
North  presetn          in   1      async   APB reset, active low
North  apb_psel         in   1      pclk    11 ns input delay
North  apb_penable      in   1      pclk    11 ns
North  apb_pwrite       in   1      pclk    11 ns
North  apb_paddr        in   12     pclk    Byte address, 11 ns
North  apb_pwdata       in   32     pclk    11 ns
North  apb_prdata       out  32     pclk    From a register, 11 ns output delay
North  apb_pready       out  1      pclk    From a register, 11 ns
North  apb_pslverr      out  1      pclk    From a register, 11 ns
South  scan_en          in   1      static  Scan shift enable
South  test_mode        in   1      static  Opens clock gates, holds resets released
South  scan_in          in   16     clk     Chain inputs (15: pclk), 16 ns at 40 ns
South  scan_out         out  16     clk     Chain outputs (15: pclk), 16 ns at 40 ns
=====  ===============  ===  =====  ======  ===========================================

2. Data ports
=============

2.1 Samples
-----------

A word is accepted at each rising edge of ``clk`` with ``sample_valid``
high, from the first rising edge at which the core reset synchronizer has
released (Section 4.1). There is no flow control, and the receiver keeps up
with one word every cycle. Accepted words are counted in chips from the
release of the core reset, and this count is the time base of
``rx_timestamp``.

2.2 Results
-----------

All ``rx_*`` outputs come from registers. ``rx_valid`` is high for one cycle
per byte. ``rx_data``, ``rx_last`` and ``rx_error`` are low in every cycle
in which ``rx_valid`` is low (Section 5). ``rx_sfd`` is a one-cycle pulse exactly 6 cycles after the
cycle in which the input word holding the last chip of the SFD is at the
pins. ``rx_timestamp`` changes only in the cycle of ``rx_sfd`` and then
holds the chip index of the first chip of the PHR, as the receiver places
it, until the next ``rx_sfd``. Every ``rx_sfd`` is followed by exactly one
beat with ``rx_last``. A frame with a failed PHR, or one cut off by a
disable or an APB reset, ends with a termination beat (``rx_valid``,
``rx_last`` and ``rx_error`` high, ``rx_data`` zero). A core reset drives
every ``rx_*`` output low at once and sends no termination beat.

The latest beats are listed below, counted from the cycle of the event at
the pins or in the core.

=====================================  ======================================  ===========
Beat                                   Counted from                            Cycles
=====================================  ======================================  ===========
Every byte of an RS block              Input word with the block's last chip   350 at most
Termination beat after a failed PHR    Input word with the PHR's last chip     4 at most
Termination beat after a disable       First cycle of the synchronized enable  exactly 3
                                       low (Section 4.4)
=====================================  ======================================  ===========

3. Registers
============

The APB3 slave has 12 address bits, word-aligned registers and no wait
states: a transfer ends in the access phase's first cycle unless the APB
side is in reset. An access to an address not listed, a write to a
read-only register, or an access to a core-side register while the core is
in reset completes with ``apb_pslverr`` high and changes nothing (reads
then return zero). Unused bits read as zero.

The configuration registers are listed below. They live in the ``pclk``
domain and are reset by ``presetn`` only.

======  ============  ======  =========  ========  ============================================
Offset  Register      Bits    Field      Reset     Meaning
======  ============  ======  =========  ========  ============================================
0x000   CTRL          0       ENABLE     0         Receiver enable
0x004   CODE          30:0    CODE_MAG   0         Bit k is the code magnitude abs(c(k))
0x008   DET_RATIO     7:0     RATIO      0x30      Detection ratio, 4 fraction bits (3.0)
0x00C   FP_CFG        7:0     FRAC       0x40      First-path fraction, 8 fraction bits (0.25)
0x00C   FP_CFG        29:16   FLOOR      0         First-path floor on D
0x010   SCR_SEED      14:0    SEED       0         Scrambler state at the first PHR symbol
0x014   SFD_TIMEOUT   7:0     SYMBOLS    80        SFD timeout, 1 to 255 symbols, 0 for none
0x020   DRIFT_0       6:0     STEP       -16       Hypothesis 0 drift, 1/16 bin per segment
0x024   DRIFT_1       6:0     STEP       -8        Hypothesis 1
0x028   DRIFT_2       6:0     STEP       0         Hypothesis 2
0x02C   DRIFT_3       6:0     STEP       8         Hypothesis 3
0x030   DRIFT_4       6:0     STEP       16        Hypothesis 4
0x034   DRIFT_5       6:0     STEP       24        Hypothesis 5
0x038   DRIFT_6       6:0     STEP       -24       Hypothesis 6
======  ============  ======  =========  ========  ============================================

DRIFT_h is two's complement. The default steps are 1/2 bin a segment
apart and include zero, so that a frame without drift is tracked on its own
hypothesis. The write data is taken as a 32-bit two's complement number,
and a value outside -32 to +32 is stored saturated to that range. Reads
return the stored value sign-extended to 32 bits. Hypotheses at or above NUM_HYP are not correlated, but their
registers exist. SCR_SEED is derived by software from the preamble code as
the standard's scrambler section states.

SFD_TIMEOUT limits the wait for the SFD. When SFD_TIMEOUT symbols (1 to
255, 62 accepted words each) pass after the latest detecting group's
result without an SFD match, the state returns from SFD to SEARCH. This is
the SFD timeout. A value of 0 disables it. The SFD state is then left only
by the SFD match, a disable, an APB reset or a core reset, and the symbol
count wraps from 255 to 0 without being read. A new value reaches the core
only at the next IDLE (Section 4.4), so it never changes while the state is
SFD.

The status registers are listed below. All of them are read-only. STATUS
is on the ``pclk`` side. The others are core-side copies, which read zero
after a core reset until the core reports.

======  ==============  ======  =============  ===================================================
Offset  Register        Bits    Field          Meaning
======  ==============  ======  =============  ===================================================
0x040   STATUS          0       CORE_READY     The core is out of reset
0x040   STATUS          1       CFG_PENDING    A transfer is pending or in flight
0x040   STATUS          2       ENABLE_CORE    Enable sent to the core, low while a rise waits
0x044   CORE_STATE      2:0     STATE          IDLE 0, SEARCH 1, SFD 2, PHR 3, PAYLOAD 4
0x048   DET_INFO        13:0    PEAK           Last group's peak
0x048   DET_INFO        24:16   PHASE          Last group's code phase
0x048   DET_INFO        30:28   HYP            Last group's winning hypothesis
0x048   DET_INFO        31      HIT            Last group detected
0x04C   DET_SUM         18:0    SUM            Last group's profile sum
0x050   SEARCH_CYCLES   7:0     LAST           Last group: cycles from its last word to result
0x050   SEARCH_CYCLES   15:8    MAX            Largest LAST since the core reset
0x054   FIRST_PATH      8:0     BIN            First path of the profile in use by the SFD detector
0x058   TIMESTAMP       23:0    CHIP           Last rx_timestamp
0x05C   PHR             18:0    BITS           Last PHR as corrected, p0 in bit 0
0x05C   PHR             24      OK             It passed
0x05C   PHR             25      CORRECTED      A single error was corrected in a PHR that passed
0x060   FRAMES          15:0    COUNT          Frames ended (rx_last beats)
0x060   FRAMES          31:16   ERRORS         Of these, with rx_error
0x064   SEARCH_STATS    15:0    DETECTIONS     Changes of state from SEARCH to SFD
0x064   SEARCH_STATS    31:16   SFD_TIMEOUTS   Changes from SFD to SEARCH on the timeout
======  ==============  ======  =============  ===================================================

Core-side values reach the registers within 16 ``pclk`` cycles of changing
in the core.

SEARCH_STATS shows how often the detector fired and how often no SFD
followed. Both fields count changes of the receiver state that CORE_STATE
reports. DETECTIONS counts the changes from SEARCH to SFD, which take place
when a detecting group's profile, first path and weights are ready, 376
cycles after its detection result. SFD_TIMEOUTS counts the changes from SFD
back to SEARCH, which only the SFD timeout causes, so it does not change
while SFD_TIMEOUT is 0. A change from SFD to PHR (the SFD match) or to IDLE
(a disable or a reset) is counted in neither.
Neither is a later detecting group that refreshes the profile while the
state stays SFD, so a long preamble adds one to DETECTIONS however many of
its groups detect. Each counter is incremented one ``clk`` cycle after the
state changes, wraps from 65,535 to 0 and is cleared by the core reset
only, like FRAMES. The two fields of one read come from the same ``clk``
cycle.

4. Resets, transfers and ordering
=================================

4.1 Reset release
-----------------

Each reset is asserted asynchronously and released at the second rising
edge of its clock after the pin rises. The first word accepted is the one
with ``sample_valid`` high at the third rising edge of ``clk`` after
``rst_n`` rises (at the edges before it, the input register is still in
reset). ``apb_pready`` rises at the third rising edge of ``pclk`` after
``presetn`` rises and stays high from then on, in transfers and between
them, until ``presetn`` falls again. A transfer whose setup phase begins at
the second rising edge or later is answered without a wait, and an earlier
one waits with ``apb_pready`` low.

4.2 Core reset alone
--------------------

When ``rst_n`` alone is asserted, the receiver drops any frame at once,
every ``rx_*`` output is low, sample words are ignored until the
synchronizer releases, and the APB registers keep their values. The APB
side sees the core reset on ``pclk`` edges, when it is asserted and when it
is released. The core holds the reset toward ``pclk`` until the APB side
has answered it, so a reset of any width is seen.

STATUS.CORE_READY reads zero, and accesses to core-side registers are
refused with ``apb_pslverr`` and zero read data, in every transfer whose
setup phase ends at the third rising edge of ``pclk`` after ``rst_n``
falls or later. A transfer whose setup phase ends earlier returns a value
that the core reported before the reset, with OKAY. If ``rst_n`` falls
within the setup and hold window of the first of these edges, the change
can come one edge later. From the same transfer on, STATUS shows
CFG_PENDING set and ENABLE_CORE low, and the pending flag stays set while
the core is in reset (Section 4.4).

After the core reset synchronizer releases (Section 4.1), the core answers
within three ``clk`` cycles and the answer passes two ``pclk`` edges.
CORE_READY therefore reads one from the transfer whose setup phase ends at
the fourth or fifth rising edge of ``pclk`` after the release, depending on
the phase of the two clocks, or one edge later when a synchronizer settles
late. This holds once the APB side has seen the reset, which it has for a
reset longer than four ``pclk`` cycles. After a shorter one, the release
waits until it has. Until then accesses to core-side registers are still
refused. The core stays in IDLE with the enable held low until the whole
configuration has been transferred. It then searches with the
configuration that the registers read. The core-side status registers,
FRAMES and SEARCH_STATS included, are cleared by the core reset and read
zero once CORE_READY is set, until the core reports new values.

4.3 APB reset alone
-------------------

When ``presetn`` alone is asserted, the configuration registers return to
their reset values with the receiver disabled, and APB transfers wait with
``apb_pready`` low. The core sees the enable fall, abandons any frame, goes
to IDLE and closes an open byte stream with a termination beat. When the
APB side leaves reset, the pending flag is set and the reset values are
transferred to the core. A transfer in flight when ``presetn`` falls
completes with the set it started with, and the reset values follow in a
second transfer. The core-side status registers keep their values, so
FRAMES and SEARCH_STATS go on from where they were.

4.4 Configuration transfer
--------------------------

A pending flag in the ``pclk`` domain is set by every write to a
configuration register other than CTRL and is held set while ``presetn``
is asserted and while the APB side sees the core in reset (Section 4.2).
While it is set, both sides are out of reset and no transfer
is in flight, the whole register set is copied into a holding copy, which
``presetn`` does not clear, and the flag is cleared. The copy is sent to
the core by a request and acknowledge handshake, and the core takes it
only in IDLE. The core does not leave IDLE while the flag is set or a
transfer is in flight, so a write made after the holding copy was loaded
reaches the core in a second transfer before it starts. With the core in
IDLE, a transfer ends (CFG_PENDING falls) within 4 ``pclk`` cycles and 3
``clk`` cycles of the ``pclk`` edge that set the flag, and within 5 and 4
when a synchronizer settles late.

The enable crosses as its own synchronized level. A rising enable reaches
the core only when no transfer is pending or in progress and the core is
out of reset. It then reaches the core within one ``pclk`` cycle and two
``clk`` cycles, and the core leaves IDLE one ``clk`` cycle later (one
``clk`` cycle more when the synchronizer settles late). A falling enable reaches the core within one ``pclk`` cycle
and three ``clk`` cycles, an APB reset within three ``clk`` cycles, and a
core reset at once. A write
to a configuration register while the receiver searches or receives takes
effect at the next IDLE, that is after the frame's ``rx_last`` or after a
disable. The core therefore always works with either the whole old set or
the whole new one, never a mix, and after any reset never with a set that
differs from what the registers read.

4.5 Status transfer
-------------------

Status reaches ``pclk`` as held registers qualified by a synchronized
toggle. The ``pclk`` copy of the toggle and the registers are cleared on
``pclk`` edges while the APB side sees the core in reset (Section 4.2), so
nothing is stored while the core is in reset, and a core reset after any
number of reports reads back the same reset values.

4.6 Requests that meet
----------------------

The outcome where requests meet on one resource is listed below.

=========================================================  ==============================================
Case                                                       Outcome
=========================================================  ==============================================
APB write to a register while its transfer is in flight    The new value follows in a second transfer
Configuration write while enabled                          Takes effect at the next IDLE
CTRL.ENABLE cleared during a search or frame               IDLE at once, stream closed, lanes cleared
CTRL.ENABLE set while a transfer is pending                Core enabled after the acknowledge
Frame arrives while the previous payload is decoded        Search restarts with the first word at the pins in or after the rx_last cycle, or the cycle before it after a failed PHR; the preamble is missed until then
Group fills while the other group is still read            Cannot occur: a group takes 3,307 cycles, a readout about 420
Profile refresh after the SFD match                        Discarded; profile and timestamp frozen
Group detects while the state is SFD (a refresh)           Profile refreshed, symbol count restarted, not counted
Refresh ready too late for its switch boundary             Symbol ends on the old grid, new profile one symbol later (receiver specification, Section 2.9)
Detection result in the cycle in which the timeout ends    SEARCH (SFD_TIMEOUTS + 1) and symbol count restarted, then SFD (DETECTIONS + 1) when that group's first path is ready
Refresh's first path ready in the cycle the timeout ends   SEARCH (SFD_TIMEOUTS + 1), then SFD (DETECTIONS + 1) at the next detecting group's first path
SFD_TIMEOUT of 1 to 3 symbols, 3 words in 5 cycles         Timeout ends before the first path, so SFD lasts one cycle (DETECTIONS + 1, SFD_TIMEOUTS + 1)
SFD_TIMEOUT of 0                                           No timeout: SFD ends only on the SFD match, a disable, an APB reset or a core reset, and SFD_TIMEOUTS does not change
Symbol count passes 255 with SFD_TIMEOUT of 0              The count wraps to 0 and nothing reads it, so no timeout and the state stays SFD
SEARCH_STATS read in the cycle of a count                  Old or new value, both fields from one cycle, new value within 16 pclk cycles
CTRL.ENABLE cleared or APB reset while in SFD              IDLE at once, neither counter changes
Write to SEARCH_STATS                                      apb_pslverr, nothing changes
Two lanes with equal peaks                                 Smaller abs(DRIFT_h) wins, then lower h
Equal peaks within a lane                                  Lower code offset wins
=========================================================  ==============================================

5. Outputs in every cycle
=========================

Every functional output comes from a register, so its value in any cycle
is the one that the last rising edge of its clock, or a reset, gave it.
The value of each output in every cycle is listed below, for ``rx_*`` in
``clk`` cycles and for ``apb_*`` in ``pclk`` cycles. Before the first reset
of its side an output is unknown. Each reset clears the output registers of
its own side only. A core reset does not act on the APB outputs, and an APB
reset reaches ``rx_*`` only through the disable that it causes
(Section 4.3).

=============  ==========================  ===================================================
Output         When                        Value
=============  ==========================  ===================================================
rx_valid       Core reset                  Low, from ``rst_n`` falling
rx_valid       Otherwise                   High for exactly one cycle per beat
rx_data        ``rx_valid`` high           The byte, or zero in a termination beat
rx_data        ``rx_valid`` low            Zero
rx_last        ``rx_valid`` high           High on the last beat of the frame
rx_last        ``rx_valid`` low            Low
rx_error       ``rx_valid`` high           High only with ``rx_last`` (Section 2.2)
rx_error       ``rx_valid`` low            Low
rx_sfd         Every cycle                 High for the one cycle of each marker, else low
rx_timestamp   Core reset                  Zero
rx_timestamp   With ``rx_sfd``             The frame's first PHR chip, loaded with the marker
rx_timestamp   Otherwise                   The value of the last marker, zero before the
                                           first marker after a core reset
apb_pready     APB reset                   Low, from ``presetn`` falling to the third rising
                                           edge of ``pclk`` after it rises
apb_pready     Otherwise                   High, in transfers and between them
apb_prdata     APB reset                   Zero, until the first rising edge at which
                                           ``apb_pready`` rises
apb_prdata     Access phase                The transfer's read data, loaded at the end of its
                                           setup phase, zero for a write or a refused access
apb_prdata     Between transfers           Held: the last transfer's response as loaded
                                           again at the edge that completed it
apb_prdata     Setup phase                 Held, as between transfers
apb_pslverr    APB reset                   Low
apb_pslverr    Access phase                High for a refused access, loaded at the end of
                                           the setup phase
apb_pslverr    First cycle after a         The transfer's response as loaded again at the
               transfer                    edge that completed it
apb_pslverr    Later cycles without a      Low
               transfer
apb_pslverr    Setup phase                 Low, or the last transfer's response when the
                                           setup phase directly follows its access phase
=============  ==========================  ===================================================

The slave loads ``apb_prdata`` and ``apb_pslverr`` at every rising edge of
``pclk`` at which ``apb_psel`` is high, from the address, direction and
core readiness at that edge, and clears ``apb_pslverr`` at every rising
edge at which ``apb_psel`` is low. ``apb_prdata`` holds at those edges.
The edge that completes a transfer therefore loads its response a second
time. For a write, a read of a configuration register and an access to an
address that is not listed, that gives the same values as the access
phase. STATUS, the core-side registers and the core's readiness can change
at that edge, so after a read of one of these registers ``apb_prdata`` and
``apb_pslverr`` hold the response at the completing edge, which may differ
from the one that the transfer returned. In a setup phase
that directly follows a transfer, both outputs still show that transfer's
response, and they take the new transfer's at the end of its setup phase.

``scan_out`` is not a functional output. The RTL ties it low, and in the
netlist each bit is driven by the last flip-flop of its scan chain, which
holds functional state in the func mode.

