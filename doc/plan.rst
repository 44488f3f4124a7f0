..
   ============================================================================
   plan.rst : receiver specification, floorplan and clocking
   ============================================================================

=======================================================
EDRX energy-detection receiver: specification
=======================================================

1. Design
=========

EDRX is the noncoherent receiver of a UWB tag for the HRP mode with a mean
PRF of 15.6 MHz (IEEE Std 802.15.4-2020, Section 15, HRP UWB PHY). The
preamble uses the length-31 ternary codes of indices 1 to 8 with 16 chips
between pulses, and the PHR runs at 0.85 Mb/s with payloads at 0.85 or
6.81 Mb/s. The analog front end squares and integrates the pulse stream and
delivers eight 5-bit chip energies per word. The receiver folds these
energies over the preamble symbol, correlates the folded profile with the
magnitude of the preamble code under several clock-drift hypotheses, finds
the SFD, demodulates the BPM position of every PHR and payload symbol and
corrects the payload with the RS(63,55) outer code.

The block runs on one core clock, ``clk``, at 104 MHz (9.615 ns), and has an
APB3 slave on ``pclk`` at 40 MHz, asynchronous to ``clk``. The input carries
three words in every five cycles, which is 4.8 chips a cycle or 499.2 Msps.
A preamble symbol is 31 x 16 = 496 chips, exactly 62 words.

The main figures are listed below.

========================================  =========================
Figure                                    Value
========================================  =========================
Core clock                                104 MHz (9.615 ns)
APB clock                                 40 MHz, asynchronous
Sustained input                           499.2 Msps (3 words in 5 cycles)
Chip energy                               5 bits, 8 chips a word
Drift hypotheses (NUM_HYP)                4 (2 to 7 accepted)
Detection result after a group            at most 200 cycles
SFD marker latency                        6 cycles, fixed
Timestamp                                 24 bits, in chips
Macros                                    10 x 256x32 two-port SRAM
========================================  =========================

Throughout this document a chip energy is written e(a), where a is the chip
index defined in Section 2.1, and x mod 496 is always taken in 0 to 495.
A right shift of a signed value (``>>>``) rounds toward minus infinity.

2. Signal processing
====================

2.1 Input and chip count
------------------------

A word is accepted at every rising edge of ``clk`` at which
``sample_valid`` is high and the core is out of reset. Chip k of the word
is ``sample_energy[5k+4:5k]``, chip 0 first. The chip counter counts the
chips of accepted words from the release of the core reset, so chip j of
the n-th accepted word (n from 0) has the chip index a = 8n + j, modulo
2^24. The timestamp and every chip position in this document use this
index. Words are never refused, so the input needs no flow control.

2.2 Search and accumulation
---------------------------

A search starts when the state enters SEARCH from IDLE (Section 3). It goes
on unchanged through SFD and through a return to SEARCH on the SFD timeout.
The first word accepted on the bus stage after that start begins symbol 0 of
the search, and its chip 0 is bin 0. Its chip index is the search's start
chip, a_s. Every later chip a belongs to bin n = (a - a_s) mod 496 of
symbol m = floor((a - a_s) / 496). Because 496 = 62 x 8, a word never
straddles two symbols and bin n lies in word n div 8 of its symbol.

Symbols form segments of eight and groups of four segments: symbol m
belongs to segment s = (m div 8) mod 4 of group g = m div 32. A group covers
32 symbols, 1,984 words, about 3,307 cycles at the sustained rate. Groups
alternate between bank group A (g even) and bank group B (g odd).

The segment profile of segment s of group g is

    S(s, n) = sum of e(a) over the eight symbols of the segment, for the
    chip a of each symbol at bin n.

S needs 8 bits (8 x 31 = 248) and is kept in a 16-bit field. Bin n of
segment s is held in bank (n div 2) mod 4 of the group, at word
64s + (n div 8), in bits 15:0 for even n and bits 31:16 for odd n. Every
input word therefore touches exactly one word of each of the four banks.

Each bank word is updated by a read-modify-write: the read is issued on
port 1 as the word leaves the bus stage, the data are registered at the
next rising edge, the two 16-bit sums are formed in the following cycle
and written on port 0. The first symbol of a segment writes the energies
without reading (clear on first write). The same address returns only 62
words later, so no bypass is needed.

2.3 Readout and combining
-------------------------

When the last word of a group has been written, the group's four banks are
read on both ports, 16 bins a cycle. Segments 0 and 1 read one pair of
banks while segments 2 and 3 read the other pair four bins ahead, so each
bank serves two segments a cycle. One pass covers the 496 bins in 124
cycles, with three cycles before and two after that supply the cyclic
neighbours needed by the drift shifts (129 cycles in all). Bins never
exceed 248, so the readout uses bits 7:0 of each field and an assertion
checks that bits 15:8 read zero.

Hypothesis h (0 to NUM_HYP - 1) has the drift step d(h) = DRIFT_h, a signed
value in units of 1/16 bin per segment, within -32 to +32 (at most 2 bins a
segment). The shift of segment s under hypothesis h is

    r(s, h) = floor((s x d(h) + 8) / 16)

(rounding half up), which lies within -6 to +6. The combined profile is

    P(h, n) = sum over s = 0..3 of S(s, (n + r(s, h)) mod 496)

and needs 10 bits. Each segment keeps a 20-bin window, the current chunk of
four bins and two chunks on each side, shared by all combiners.

2.4 Correlation
---------------

The code magnitude abs(c(k)), k = 0..30, is the CODE register. The correlation
of hypothesis h at code offset t is

    C(h, t) = sum over k = 0..30 of abs(c(k)) x P(h, (t + 16k) mod 496)

for every t from 0 to 495. Sixteen of the 31 chips of a standard code are
nonzero, so C needs 14 bits (16 x 992 = 15,872). CODE may hold any pattern,
and C then saturates at 16,383.

Each correlator lane holds its 496 sums in four rings of 124 registers, one
for each of the four bins that arrive a cycle (bin 16j + 4i' + i arrives at
cycle 4j + i' on ring i). During the pass a ring shifts once a cycle and
the register after slot 4k - 1 adds abs(c(k)) times the current bin, so every
sum meets each code tap exactly once in its revolution. Taps at four evenly
spaced slots of each ring then unload all 496 sums in 31 cycles into a
16-input maximum tree.

After every pass, whether or not the group detected, every lane runs a
second revolution, one step every other cycle, that shifts in zeros and so
clears its rings. A clearing revolution also runs after reset, and after
any pass, unload or clearing revolution that was cut short because the
search stopped (Section 3), before the next pass. The lane clocks run
through all of these.

2.5 Detection
-------------

Each lane finds its peak, the largest C(h, t) over t, taking the lowest t on
a tie. The winner is the lane with the largest peak. Among lanes with equal
peaks the one with the smallest abs(d(h)) wins, and among those the lowest
h, so that a noise-free frame without drift whose pulses straddle two chips
stays on the zero step. Under noise such a frame can go to a neighbouring
step, which the SFD detector must follow (Section 2.8). Its offset is the
code phase t_p. The profile sum is

    Sigma = sum over n of P(h, n)

which is the same for every h (19 bits). With R the DET_RATIO register
(unsigned, 4 fraction bits), the group detects when

    496 x peak > R x Sigma

that is, when 31 x peak / Sigma exceeds R. On noise alone the statistic is
about 1.0, and a clean preamble gives up to 31.

The result (hit, t_p, winner h, peak, Sigma) is ready for every group,
detected or not, at most 200 cycles after the cycle at which the group's
last word is at the input pins. The cycle count from that word to the
result is measured by the search datapath itself and reported in the
SEARCH_CYCLES register.

2.6 Channel profile
-------------------

When a group detects, the winner's 496 sums are written during its clearing
revolution into the idle bank of the profile pair, two sums a word (sum t
in bits 13:0 of word t div 2 for even t, in bits 29:16 for odd t, other bits
zero), 248 words. The bank then becomes the active bank. Each later group
that detects refreshes the profile in the other bank. When the SFD matches,
the active bank, the first path and ``rx_timestamp`` are frozen for the
frame, and a refresh in flight is discarded.

2.7 First path and weights
--------------------------

The code magnitude overlaps itself in 8 of its 16 chips at every nonzero
cyclic shift, so C(t + 16m) is half of C(t) for every m other than 0. The
first-path search therefore works on the difference

    D(t) = C(t) - C((t - 16) mod 496)

which is zero away from real paths (15 bits, signed). With t_p the code
phase of the active profile, FRAC the FP_FRAC field (8 fraction bits) and
FLOOR the FP_FLOOR field, the first path f is the lowest u in 0 to 15 for
which t = (t_p - 15 + u) mod 496 satisfies both

    256 x D(t) > FRAC x D(t_p)      and      D(t) > FLOOR

and f = t_p when no u does. Only bins from t_p - 31 to t_p + 15 are read.

The sixteen window weights w(j), j = 0..15, come from D after the first
path. With D+(j) = max(D((f + j) mod 496), 0) and Dmax the largest D+(j),
the shift z is the smallest value for which (Dmax >>> z) <= 15, and

    w(j) = D+(j) >>> z

If Dmax is zero, w(0) = 15 and every other weight is 0.

2.8 Drift tracking
------------------

The code phase and the first path describe the middle of segment 0 of the
detecting group, which starts at symbol 4 of the group. Later symbols are
moved by the winning drift step d = d(h). For symbol m of the group
(m counted from the group's first symbol, which may exceed 31), the offset
in bins is

    o(m) = floor((d x (m - 4) + 64) / 128)

and the symbol is taken to start at the chip

    b(m) = a_g + 496 m + f + o(m) + K     (modulo 2^24)

where a_g is the chip index of the group's first chip and K is the
correction of the early/late loop below. The SFD detector uses b(m) for its
symbol windows, so the last chip of symbol m is b(m + 1) - 1. Differences
of chip positions in this section and in Section 2.9 (the offset q, the
spacing of 248 chips and the carried timing) are taken modulo 2^24 and
read as signed values.

The drift steps are 1/2 bin a segment (126 ppm) apart. Because a step
shifts the segments by whole bins, two neighbouring steps differ for a
pulse that straddles two chips only in how its two halves line up, and
either can win. The residual drift is therefore up to about 120 ppm rather
than half the spacing (without noise, a frame at -10 ppm with the pulse at
9/16 of a chip goes to the -8 step, and one at -120 ppm at 15/16 of a chip
to the zero step). That moves the pulses by one chip in about 17 symbols,
or up to four chips in the 30 to 70 symbols between a group and the end of
the SFD. An early/late loop in the SFD detector follows it, within a chip
of the pulses for most symbols. For every
symbol the detector forms, besides the signal energy Es(m) of Section 2.9,
the signal energies of the window moved by p chips, for p from -2 to 2,

    E(m, p) = sum of ws(q - p) x e(b(m) + q)

over the chips of the symbol with offset q = a - b(m) below 496, where
ws(p) = w(p mod 16) when 0 <= p <= 495 and abs(c(p div 16)) = 1, and
ws(p) = 0 otherwise (17 bits each). E(m, 0) is Es(m), and a negative p
moves the window early. The late side El(m) is the larger of E(m, 1) and
E(m, 2), and the early side Ee(m) the larger of E(m, -1) and E(m, -2).
A vote v(m) is +1 when bit(m) = 1 (Section 2.9), El(m) > Es(m) + (Es(m) >>> 4)
and El(m) > Ee(m), -1 when bit(m) = 1, Ee(m) > Es(m) + (Es(m) >>> 4) and
Ee(m) > El(m), and 0 otherwise. The margin of 1/16 keeps a pulse that
straddles two chips, which gives nearly equal energies on both sides, from
walking the window.

A counter U takes t = U + v(m) after the decision of every symbol m. When
the symbol ends with a drift step (o(m + 1) differs from o(m)) and t is 0
or has the sign of o(m + 1) - o(m), t is set to 0, because the step moves
the window itself. When t reaches +3, K is incremented, which moves the end
of symbol m + 1 and every later boundary one chip later, and U returns to
0. When t reaches -3, K is decremented in the same way. Otherwise U = t. A
move is not made (U still returns to 0) when one of the symbols m + 1 to
m + 3 ends with a drift step in the same direction, that is when
o(m + 4) - o(m + 1) has the sign of the move, because that step moves the
window itself. Both U and K are 0 when the detector is armed. The first
symbol after arming has no decision and no effect on U.

Where a new profile takes effect (Section 2.9), the tracked timing is
carried over when three conditions hold. Let m be the symbol that ends
where the new profile takes effect, b'(n) the new grid's boundary there,
and e the end b(m + 1) + K that symbol m has on the old grid without a move
decided after symbol m - 1. The timing is carried when

* the detector is locked, that is one of the symbols m - 4 to m - 2 was
  decided 1,
* abs(e - b'(n)) is 4 or less, and
* the first path lies as far before the code phase in both profiles within
  one chip, that is abs(((t_p - f) mod 496) - ((t'_p - f') mod 496)) <= 1.
  A larger change means that the new profile has found another first path.

A carried symbol m ends at b(m + 1) + K, its end on the old grid, with the
move decided after symbol m - 1 included, and the new grid takes
K = b(m + 1) + K - b'(n) from there on. Otherwise symbol m ends at b'(n) and
the new grid takes K = 0. Either way the decision of symbol m sets U to 0
and casts no vote.

Symbols are therefore 495 to 497 chips long, because a move and a drift
step in the same direction never end one symbol and abs(d) <= 32 gives at
most one step a symbol. The exception is a symbol that ends at b'(n).

2.9 SFD detection and marker
----------------------------

The SFD detector takes the words of the bus stage. For each symbol m, every
chip a in [b(m), b(m + 1)) has the offset q = a - b(m), the code position
k = q div 16 and the window index j = q mod 16 (a chip with q of 496 or
more is ignored). It adds w(j) x e(a) to the signal energy Es(m) when
abs(c(k)) = 1 and to the noise energy En(m) when abs(c(k)) = 0 (17 bits
each).

Two running averages are kept, R for the preamble symbol energy and N for
the noise energy. The first symbol after arming loads R = Es and N = En
without a decision. For every later symbol, with N' = N + (N >>> 4) +
(N >>> 8) (which scales the 15 zero positions to 16), the threshold and the
decision are

    T = (R + N') >>> 1          bit(m) = 1 when E(m) > T, else 0

where E(m) is the largest of the five energies E(m, p) (Section 2.8), so
that a single path that the window misses by up to two chips still reads 1. Then
N = N + ((En - N) >>> 3), and, only when bit(m) = 1,
R = R + ((E - R) >>> 3). The SFD matches at symbol m when the decisions of
symbols m - 7 to m, oldest first, read 0 1 0 1 1 0 0 1, the magnitude of the
standard's 8-symbol SFD, and the preamble stands clear of the noise, that is
R > N' + (N' >>> 2) + (N' >>> 3) with the values of R and N' that gave
the threshold. In the model, a detector armed on a group of noise alone
(mean chip energy 1) matched within 80 symbols in 60 of 300 trials without
the guard and in none with it, while a preamble at 1.75 times the noise
reference still matches.
The decision history is filled with ones when the detector is armed.

A profile becomes active, with its first path and weights, exactly 554,
555 or 556 cycles (NUM_HYP of 2, 3 to 4, or 5 to 7) after the cycle in
which its group's last word is at the input pins. The detection result
comes 178, 179 or 180 cycles after that cycle, one cycle more for each
register level of the detection tree, and the profile 376 cycles after
the result.
The detector fixes the symbol positions of each input word two words before
that word reaches the bus stage. A boundary is therefore in time for a
profile when the input word two words before the word that holds the
boundary's chip (for a boundary that ends a symbol, the chip before it) is
at the input pins 15 or more cycles after the cycle in which the profile
becomes active. Every word arrival counts, so an input
pause delays no rule below.

The detector is armed when a profile becomes active in the SEARCH state.
The first symbol after arming is the one that starts at the first boundary
b(m) of that profile that is in time.

When a new profile becomes active while the detector is armed, the symbol
in progress is the one whose start is not in time for the new profile and
whose end is. The new profile takes effect at the end of that symbol when
b'(n), the first boundary of the new reference that is at least 248 chips
after its start, is in time. The symbol then ends at b'(n), or at its end
on the old grid when the timing is carried (Section 2.8), with the old
weights and code positions. When b'(n) is not in time, the symbol in
progress ends at its own end under the old profile, and the new profile
takes effect in the same way at the end of the next symbol, with b'(n) the
first boundary that is at least 248 chips after the start of that symbol.
The decision history is kept. Because the new weights can have another scale
(the largest weight always lies between 8 and 15), both averages are scaled
by the ratio of the weight sums,

    R = floor(R x W' / W)      N = floor(N x W' / W)

after the decision of the symbol that ends where the new profile takes
effect and after that symbol's update of R and N, where W and W' are the
sums of the old and the new weights.

The marker ``rx_sfd`` is a one-cycle pulse exactly 6 cycles after the cycle
in which the input word holding the last chip of the last SFD symbol,
chip b(m + 1) - 1, is at the input pins. The six register stages are: west
input register, bus stage, masked and weighted chip energies, symbol energy
sum, compare and match (the marker), and the east output register. No
stage waits on anything that varies from frame to frame. In the same cycle
``rx_timestamp`` takes the chip index of the first chip of the PHR, from
the first path of symbol m itself, and holds it until the next marker. For
this the detector forms for every symbol the path sums and the zero sum

    P(m, j) = sum of e(b(m) + q) over the chips with q = 16k + j and
    abs(c(k)) = 1, for j from -2 to 2

    Z(m) = sum of e(b(m) + q) over the chips with abs(c(q div 16)) = 0

over the chips of the symbol with q below 496 (10 and 14 bits). With Pmax
the largest of the five path sums, j1 is the first j from -2 upward with

    256 x P(m, j) > FP_FRAC x Pmax   and   P(m, j) > Z(m) >>> 3

or 0 when none qualifies, and the timestamp is b(m) + 496 + j1 (modulo
2^24). Where symbol m ends at b'(n) of a new profile whose timing is not
carried (Section 2.8), the timestamp is b'(n), so that it follows the
first path of the profile that the frame uses. The window can lag the pulses by up to two chips at the marker, and
a profile combined under a drift step that the frame does not match spreads
the pulse over an extra bin and puts its first path a bin before it; the
first path of the symbol itself has neither error. Z(m) >>> 3, about twice
the mean sum of one offset at the zero positions, keeps noise from being
taken for the first path. The data phase starts at b(m + 1) (Section 2.10).

The frame uses the profile in effect at b(m + 1): its weights and drift step
for the data phase, and its first path in FIRST_PATH, which always reads
the first path of the profile in effect at the detector. When a new profile
takes effect exactly at the end of the SFD, the frame therefore uses the
new profile.

2.10 Data phase and BPM demodulation
------------------------------------

The data-phase units read a copy of the bus delayed by three register
stages, so the word that completes the SFD reaches the demodulator in the
cycle after the match. Data symbol i (i = 0 is the first PHR bit) starts at
chip x(i), with x(0) = b(m + 1). It has L chips (512 at 0.85 Mb/s, 64 at
6.81 Mb/s) and bursts of B chips (16 or 2). Each half of L/2 chips holds 16
burst positions, 8 hop positions followed by 8 guard positions.

The hop position of symbol i comes from the scrambler, a 15-bit LFSR
x[14:0] loaded with SCR_SEED at the first PHR symbol. One step outputs
s = x[13] xor x[14] and shifts x = {x[13:0], s}. Symbol i takes B steps,
and its hop position is h(i) = s0 + 2 s1 + 4 s2 from the three outputs that
start with its own first step. At 6.81 Mb/s (B = 2) the third of these is
the next symbol's first output. The scrambler runs on across the PHR and
the payload.

The burst of half v (0 or 1) of symbol i starts at y(v) = x(i) + v L/2 +
h(i) B. The window weights are spread over the burst,

    g(u) = sum of w(j) over j from max(0, u - B + 1) to min(u, 15)

for u = 0 to B + 14, and the half energy, with its early and late copies,
is

    E(v, e) = sum over u of g(u) x e(y(v) + e + u),   e = -1, 0, +1

The bit is 1 when E(1, 0) > E(0, 0) and 0 otherwise (the position carries
the convolutional code's systematic bit, so the bit is the data bit).

An early/late loop holds the window against drift. After each symbol, with
v the decided half, a counter c (initially 0) is incremented when
E(v, +1) > E(v, -1) and decremented when E(v, +1) < E(v, -1). When c reaches
+4, the timing moves one chip later and c returns to 0; at -4 it moves one
chip earlier. A feed-forward term starts from the winning drift: an
accumulator F (initially 0) adds d x L after each symbol, and while
F >= 63,488 it subtracts 63,488 and moves the timing one chip later (while
F <= -63,488 it adds 63,488 and moves one chip earlier). The next symbol
then starts at x(i + 1) = x(i) + L + (the moves of symbol i).

2.11 PHR
--------

The PHR is symbols 0 to 18 at 0.85 Mb/s. Its bits p0 to p18, in order of
reception, hold the fields listed below, as in the standard's PHR
(IEEE Std 802.15.4-2020, Section 15.2.7).

==========  ======================================
Bits        Field
==========  ======================================
p0, p1      data rate R1, R0
p2 to p8    frame length L6 (p2) to L0 (p8), bytes
p9          ranging
p10         reserved
p11, p12    preamble duration P1, P0
p13 to p18  check bits C5 (p13) to C0 (p18)
==========  ======================================

The check bits form a SECDED code. Data bit p_i (i = 0..12) has the
position code v_i listed below, and C_k (k = 0..4) is the XOR of the data
bits whose code has bit k set. C5 is the XOR of p0 to p12 and C0 to C4.

=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
i      0   1   2   3   4   5   6   7   8   9   10  11  12
v_i    3   5   6   7   9   10  11  12  13  14  15  17  18
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

At reception the syndrome S (5 bits) is the XOR of the recomputed and the
received C0 to C4, and Q is the XOR of all 19 bits. Q = 0 and S = 0 is a
clean PHR. Q = 1 is a single error: S = 0 flips C5, S = 2^k flips C_k, and
S = v_i flips p_i, while any other S fails the PHR. Q = 0 with S other
than 0 is a double error and fails the PHR. The PHR also fails when the
rate field is neither 01 (0.85 Mb/s) nor 10 (6.81 Mb/s), or when the length
is 0. The result is ready at most 1 cycle after the cycle in which the input
word holding the last chip of symbol 18 is at the input pins, and the
termination beat of a failed PHR follows 3 cycles after the result.

C0 to C4 agree with public simulation code of the standard, which takes C5
over the 13 data bits alone. A PHR from such a transmitter whose C0 to C4
have odd parity is therefore taken here for a single error in C5. The
standard's own table was not available for comparison, and the difference
is listed as an open item.

2.12 Payload and RS decoding
----------------------------

The payload of L bytes is sent from symbol 19 on at the rate of the PHR.
Its bits, byte 0 first and each byte LSB first, are padded with zeros to a
multiple of 6 and cut into 6-bit information symbols, LSB first. With
n = ceil(8L / 6) information symbols, the payload has K = ceil(n / 55)
blocks. Every block holds 55 information symbols except the last, which
holds the rest (a shortened block). A block is sent as its information
symbols followed by 8 parity symbols, so the payload takes
6 x (n + 8K) data symbols. Nothing follows the last block.

Note that public simulation code of the standard shortens the first block
at its front and ends the frame with two tail symbols of the convolutional
encoder. This receiver decodes the layout given here, and a transmitter of
the standard's layout would need the same conventions. The difference is
listed as an open item.

The code is RS(63,55) over GF(2^6) with the primitive polynomial
x^6 + x + 1 and the generator g(x) = (x - a^1)(x - a^2) ... (x - a^8), where
a is a root of the primitive polynomial. A symbol value is the polynomial
basis (bit j is the coefficient of a^j). A block of k information symbols
is the systematic codeword c(x) = m(x) x^8 + (m(x) x^8 mod g(x)), sent from
the highest degree (k + 7) down to 0.

The decoder computes the syndromes S_j = r(a^j), j = 1..8, the error
locator by Berlekamp-Massey, its roots by Chien search over the k + 8 sent
positions and the values by Forney. A block fails when the length L of the
Berlekamp-Massey locator exceeds 4 or when the number of its roots among
the sent positions differs from L, and it is then passed on uncorrected. Up to 4 symbol
errors a block are corrected. The decoder is serial and corrects a block
while the next one is received. Every byte of a block leaves at most 350
cycles after the cycle in which the input word holding the block's last
chip is at the input pins, at either data rate, and pauses in the input
never lengthen this.

2.13 Byte output
----------------

The corrected information bits, in order, form the L bytes, LSB first.
Each byte is one cycle of ``rx_valid`` with ``rx_data``. ``rx_last`` marks
the frame's last byte, and ``rx_error`` is high with it when a block failed.
Every ``rx_sfd`` is followed by exactly one ``rx_last``. A frame that ends
without a good byte stream (a failed PHR, a disabled receiver or an APB
reset after ``rx_sfd``) is closed by one termination beat: ``rx_valid``,
``rx_last`` and ``rx_error`` high with ``rx_data`` zero. When the
synchronized enable falls while a byte stream is open, the termination beat
is at the output pins exactly 3 cycles after the first cycle in which the
synchronized enable is low.

3. Receiver control
===================

The receiver is in one of the states listed below, which CORE_STATE
reports.

========  =======  ==========================================================
State     Code     Activity
========  =======  ==========================================================
IDLE      0        Nothing runs. Configuration is loaded here.
SEARCH    1        Groups are accumulated, correlated and tested.
SFD       2        Search goes on, and the SFD detector is armed.
PHR       3        The PHR is demodulated and checked.
PAYLOAD   4        The payload is demodulated, decoded and sent.
========  =======  ==========================================================

The core leaves IDLE for SEARCH when the synchronized enable is high and no
configuration transfer is requested. A detecting group moves SEARCH to SFD
once its profile, first path and weights are ready. In SFD every later
detecting group refreshes the profile. When SFD_TIMEOUT symbols (62 words
each) pass after the latest detecting group's result without a match, the
detector is disarmed and the state returns to SEARCH. An SFD_TIMEOUT of 0
disables this timeout (Section 14). The SFD match moves the state to PHR
and stops the search. A good PHR moves it to PAYLOAD, and a failed one
ends the frame with a termination beat. After a frame that ends with its
last byte, the state is IDLE in the cycle after the one in which
``rx_last`` is at the pins and SEARCH from the cycle after that, and the
first word accepted at the pins in or after the ``rx_last`` cycle begins the
new search (Section 2.2). After a failed PHR the state is IDLE from two
cycles before the termination beat to the beat's cycle and SEARCH from the
cycle after it, and the first word accepted at the pins in or after the
cycle before the beat begins the new search. In both cases IDLE lasts
longer while the enable is low or a configuration transfer is requested.

When the synchronized enable falls, the core goes to IDLE at once from any
state, abandons the search and the frame, and closes an open byte stream
with a termination beat. The search datapath then runs the clearing
revolution in every lane. The other configuration fields reach the core
only in IDLE (Section 6).

4. Units
========

The hierarchy is listed below. The macros are instantiated at the top
through ``edrx_sram``. The two datapath modules group the units of each
half of the receiver and carry the buses between them.

===================  =====================  ===========================================
Instance             Module                 Function
===================  =====================  ===========================================
u_sample_in          edrx_sample_in         West input registers, chip counter, bus stage and delayed copy
u_search             edrx_search            Search datapath
 (units)             edrx_seg_acc           Read-modify-write of one bank
 (units)             edrx_seg_read          Group readout, 16 bins a cycle
 (units)             edrx_combine           Drift shifts of one hypothesis
 (units)             edrx_corr_lane         496 correlation sums, unload and clearing
 (units)             edrx_detect            Lane peaks, winner, threshold test
u_frame              edrx_frame             Frame datapath
 (units)             edrx_ctrl              Receiver state machine and timeouts
 (units)             edrx_chan_prof         Profile banks, write and freeze
 (units)             edrx_first_path        First path and weights
 (units)             edrx_sfd               SFD energies, decisions, marker
 (units)             edrx_demod             Scrambler, BPM decision, early/late loop
 (units)             edrx_phr               PHR check
 (units)             edrx_rs_dec            RS(63,55) decoder
 (units)             edrx_byte_out          Byte packing, east output registers
u_apb_regs           edrx_apb_regs          APB3 slave and register file
u_cfg_sync           edrx_cfg_sync          Configuration transfer to clk
u_status_sync        edrx_status_sync       Status transfer to pclk
u_core_rst_sync      edrx_rst_sync          Core reset synchronizer
u_apb_rst_sync       edrx_rst_sync          APB reset synchronizer
u_seg_a0..a3         edrx_sram              Group A banks 0 to 3
u_seg_b0..b3         edrx_sram              Group B banks 0 to 3
u_prof_0, u_prof_1   edrx_sram              Profile ping-pong banks
===================  =====================  ===========================================

4.1 Buses between the modules
-----------------------------

The signals that cross between the top-level modules are listed below, all
on ``clk`` unless stated.

==================  =====  ========================================================================
Signal              Width  Meaning
==================  =====  ========================================================================
bus_valid           1      Word on the bus stage (stage 2)
bus_energy          40     Its chip energies
bus_chip            24     Chip index of its chip 0, or of the next word while bus_valid is low
dly_valid           1      Bus stage delayed by three registers (stage 5)
dly_energy          40     Its chip energies
dly_chip            24     Chip index of its chip 0
srch_run            1      Search runs (SEARCH and SFD); a rising edge starts a new search
grp_last            1      One cycle: the last word of a group left the bus stage
det_valid           1      One cycle: a group's result
det_hit             1      The group detected
det_phase           9      Code phase t_p
det_hyp             3      Winning hypothesis
det_peak            14     Winner's peak
det_sum             19     Profile sum Sigma
det_cycles          8      Cycles from the group's last word at the pins to det_valid
det_grp_chip        24     Chip index a_g of the group's first chip
win_valid           1      One profile word of the winner
win_addr            8      Its address (0 to 247)
win_data            32     Its data (Section 2.6)
win_last            1      With the 248th word
cfg                 ...    Configuration (edrx_cfg_t), stable outside IDLE
cfg_enable          1      Synchronized enable
cfg_busy            1      A transfer is pending or in flight; the core stays in IDLE
core_idle           1      The core is in IDLE
status              ...    Status (edrx_status_t) for the APB side
==================  =====  ========================================================================

The winner's words follow ``det_valid`` of a detecting group. The search
datapath never sends a winner stream for a group that did not detect, and
the frame datapath ignores one that arrives after the SFD match.

5. Memories
===========

All ten macros are sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 x 397.5 um,
port 0 read/write on the lower edge, port 1 read-only on the upper edge,
read data after the falling edge, typical Liberty only). Their uses are
listed below.

================  =======================================  ==========================  ===========================
Instance          Use                                      Port 0                      Port 1
================  =======================================  ==========================  ===========================
u_seg_a0 to a3    Group A, four segments of 62 words each  Accumulate write, readout   Accumulate read, readout
u_seg_b0 to b3    Group B, the same                        Accumulate write, readout   Accumulate read, readout
u_prof_0, _1      Winner's profile, ping-pong              Profile write               First-path reads
================  =======================================  ==========================  ===========================

Every read is captured at the rising edge after its request. A bank is
never written and read at one address in the same cycle.

6. Clocks, resets and modes
===========================

The two clocks are ``clk`` and ``pclk``. Neither is divided or generated
inside the block, and every macro clock pin is on ``clk``. Clock gates
(``edrx_clk_gate`` on sky130_fd_sc_hd__sdlclkp) stop each correlator lane
outside its pass, unload and clearing revolution, each group's accumulate
and readout logic while it is idle, and the data-phase units outside PHR
and PAYLOAD. Section 11 adds a gate on each SRAM clock pin and on five
register groups. ``test_mode`` opens every gate.

The two modes are listed below.

=====  =========  =======  ========  ========
Mode   test_mode  scan_en  clk       pclk
=====  =========  =======  ========  ========
func   0          0        9.615 ns  25 ns
shift  1          1        40 ns     40 ns
=====  =========  =======  ========  ========

Scan is full, with 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chains 0 to 14 hold the ``clk`` registers and are balanced, and chain 15
holds the ``pclk`` registers. No chain crosses a clock domain or ends on a
synchronizer's first stage.

``rst_n`` and ``presetn`` are each asserted asynchronously and released
through a two-stage synchronizer of their own domain, and ``test_mode``
holds both released. The behaviour of each reset alone, and of the
configuration and status transfers, is specified in the interface
document, Section 4. Every crossing bit is bounded by a maximum delay of
one ``clk`` period, ignoring clock latency, with its hold check removed.

7. Floorplan
============

The floorplan follows the data flow. Samples enter on the west edge inside a
macro-free band across the middle third of the block's height, the two bank
groups stand in rows above and below the band with port 1 facing it, and
the results leave on the east edge.

7.1 Outline
-----------

Utilization is the area of the standard cells, with every flip-flop counted
as its scan flip-flop and without taps, fill or decap, plus the macro area,
over the core area, as the flow and the sign-off count it. The outline is
computed from the netlist. The figures at NUM_HYP = 4 are listed below.

=============================  ==========================================
Quantity                       Value
=============================  ==========================================
Cell area with scan            1.346 mm2
Macro area                     10 x 0.1907 = 1.907 mm2
Core at 55%                    (1.346 + 1.907) / 0.55 = 5.91 mm2
Core                           3,080.16 x 1,920.32 um (706 rows)
Core margin                    10.12 um east-west, 10.88 um north-south
Die                            3,100.40 x 1,942.08 um = 6.021 mm2
Die aspect                     1.596:1 (whole rows and sites)
Headroom to the 7 mm2 limit    about 0.98 mm2
=============================  ==========================================

The core starts 10.88 um up, a multiple of the met3 pitch (0.68 um), so the
met3 tracks keep one position against the rails in every row.

7.2 Macros and the band
-----------------------

The band is the middle third of the block's height, y = 647.36 to
1,294.72 um, taken from the die outline because the chip places the block
as a macro of its outline. It holds no macro. The macros stand in two rows
of five, 39.56 um inside the west and east core edges, because the address
pins of both ports lie on the macro's side edges and each needs its driver
in front of it (section 8.1). After the 10 um halo this leaves rows of
29.56 um, wide enough for a tap, where a narrower channel loses its rows
and sends the drivers round the macro's corner.

Each row stands on the 2.72 um row grid as close to the band as the grid
allows, so the macro pins keep one position on the met1 and met3 tracks.
The south row (u_seg_a0 to a3, then u_prof_0) is placed R0 at
y = 247.52 um, with its top edge at 645.02 um, and the north row (u_seg_b0
to b3, then u_prof_1) MX at y = 1,294.72 um, on the upper edge of the band.
Port 1 of every macro faces the band and port 0 faces a strip along the
outer edge, 236.64 um deep in the south and 238.98 um in the north. The
5 x 479.78 um of macros and the two edge channels leave 602 um of the width
for four channels, shared in the ratio 3:3:3:2 so that the channels beside
the segment banks' accumulate logic are the widest (164.22, 164.22, 164.22
and 109.48 um).

7.3 Manufacturing rules
-----------------------

A setup step reads the installed kit at build time and applies the three
rules without changing any layer. It reserves every fourth met3 track,
counted on the kit's met3 track grid, as a routing blockage from the west
edge to the east edge across the band (238 tracks). Of the four phases of
that count, two lie 0.34 um from the rail centres and two 1.02 um. The
power grid's via stacks put met3 pads 0.165 um either side of each rail,
so a 0.30 um wire on a track 0.34 um from a rail would clear them by only
0.025 um, and every strap would block every reserved track. The step
therefore takes a phase 1.02 um from the rails and stops with an error if
no phase reaches that. It also keeps every clock net above the last buffer
level on met3 and met4, and gives one site of padding on each side of every
master with six or more pins other than the supplies (91 masters since
release 1.3, Section 13), found by querying the library.

7.4 Pins
--------

The ports are placed by a script in a fixed order: samples on the west
edge and results on the east edge, on met3 inside the band on unreserved
tracks, APB on the north edge and scan on the south edge, on met2 over the
middle half of the edge. The west and east ports keep the span of the
frozen pin order, the middle 320 um of the band (y = 811.0 to 1,131.1 um).

7.5 Power grid
--------------

The grid has met1 rails, met4 vertical straps 1.6 um wide (a pair every
54.28 um) and met5 horizontal straps 6 um wide (one of each supply every
100 um), which cross the macros and join their met4 vccd1 and vssd1 pins.
met5 carries no signal. The block is fed at the west and east ends of its
met5 straps, which are the sign-off's power sources. The limit is 2% of
1.60 V, 32 mV a rail. At about 140 mW (60 mW for the macros at 6 mW each
and an estimated 80 mW of cells) each rail carries about 90 mA, and a met5
strap pair fed from both ends over 3.1 mm drops about 8 mV
(0.0285 ohm/sq x 3,080 / 6 x 4.5 mA / 8), which leaves the rest of the
budget to met4, the vias and the rails.

The whole sign-off at commit c35f6c3 (run record Release 1.0) reported
141.9 mW at ss_100C_1v60 with the workload run's activity, made up as
listed below. Sign-off counts each macro twice over: the 6.0 mW that the
limits give a macro, and the internal power of its view at the macro's
activity. The static IR analysis used the same 10.0 mW a macro, so the
limits' 6 mW a macro are covered.

========================================  ==========  ==========================
Part                                      Power       Note
========================================  ==========  ==========================
Macros, 10 x 6.0 mW from the limits       60.0 mW     power.macro_mw
Macros, view's own power                  40.0 mW     3.99 mW internal a macro
Clock tree and clock gates                14.2 mW     2,420 buffers, 7 gates
Flip-flops                                22.6 mW     35,896 flip-flops
Other logic                               5.0 mW      repair buffers included
Total                                     141.9 mW    leakage 0.97 mW
========================================  ==========  ==========================

The cells take 41.9 mW, about half the 80 mW estimated above, and the
flip-flops and the clock tree take three quarters of that. The difference
from the estimate was not broken down further. The macro share stays an
estimate, since the SRAM view has typical power only.

7.6 Clocks and scan
-------------------

Scan flip-flops replace the plain ones after the floorplan (35,896), and
the chains are stitched by location after the first global placement:
chains 0 to 14 hold 2,362 clk flip-flops each and chain 15 the
466 pclk flip-flops. The clock tree is built by the project's own script
with its trunks on met3 and met4, and the SRAM clock pins are balanced
against the register sinks.

8. Timing budgets
=================

Setup is judged at ss_100C_1v60 with 5% OCV (10% on the macros) and 0.3 ns
uncertainty. Hold is judged at ss and at ff_n40C_1v95 with 0.05 ns. The
main budgets are listed below.

==================================  =======================================================
Path                                Budget
==================================  =======================================================
West input to first register        9.615 - 3.8 - 0.3 = 5.5 ns, register at the pins
SRAM read, falling edge to capture  4.81 - 0.53 - 0.3, about 3.9 ns for wire and setup
Accumulate add and write            one cycle, 16-bit add and the route to port 0
Correlator ring step                one 14-bit add between registers
East output                         9.615 - 4.8 - 0.3 = 4.5 ns from clock to pin
APB in and out                      25 - 11 - 0.3 = 13.7 ns each, registered both ways
SFD marker                          six register stages, none deepened
Crossings                           one clk period, no hold check
==================================  =======================================================

8.1 SRAM input slew
-------------------

The SRAM view measures slew between 10% and 90% of the swing and the cell
library between 20% and 80%, so one edge at an SRAM pin reads 4/3 of the
library's figure. The view's tables end at 0.04 ns (0.030 ns in the
library's measure), and its setup (0.103 ns), hold (-0.056 ns) and
clock-to-output tables hold the same value all along the slew axis. A slew
past the edge therefore changes no figure of the view, but the real macro
is slower there than the view, so every switching SRAM input is kept close
to the edge.

The slew that a cell gives into an SRAM pin at ss_100C_1v60, with 0.16 ns
at the cell's input and read in the view's measure, is listed below. The
pin's own load is 6.89 fF, and 20 um of met2 with its vias adds about
1.5 fF.

=============  ==========  =========  =========  =========
Cell           No load     6.9 fF     8.4 fF     10 fF
=============  ==========  =========  =========  =========
buf_8          0.040 ns    0.060 ns   0.065 ns   0.070 ns
buf_12         0.043 ns    0.057 ns   0.060 ns   0.064 ns
buf_16         0.049 ns    0.062 ns   0.065 ns   0.068 ns
clkbuf_16      0.055 ns    0.068 ns   0.071 ns   0.074 ns
=============  ==========  =========  =========  =========

No cell of the library reaches 0.04 ns into the pin at ss, and buf_12 comes
nearest once the pin's load is on it. Every switching SRAM input, the
clock pins included, therefore gets a buf_12 of its own, placed in front
of the pin outside the macro's halo, and the flow's repairs leave it and
its net alone. With up to 10 fF of pin and wire and a slower input edge,
such a driver stays under 0.070 ns, which is the bound at ss. At
ff_n40C_1v95 the bound is the table's edge, 0.040 ns. The routed figures
are given in the run record SRAM input slew, and every SRAM setup and hold
figure counts as an estimate taken at those slews.

9. Sizing
=========

NUM_HYP in ``edrx_pkg`` (accepted 2 to 7) sets the number of combiners and
correlator lanes, and nothing else changes size. It was set after the first
synthesis to the value whose cell count comes nearest 90,000. The counts
are listed below (synthesis at ss_100C_1v60 with registers kept; scan
replacement changes no count), from the run record Placement at four
hypotheses.

=======  =========  ===========  =====================================
NUM_HYP  Cells      Flip-flops   Cell area with scan flip-flops
=======  =========  ===========  =====================================
6        115,762    50,597       1.849 mm2
4        85,836     35,884       1.345 mm2
=======  =========  ===========  =====================================

One lane holds 6,944 ring flip-flops and 124 saturating tap adders, about
15,100 cells against the 10,500 first estimated, so four lanes come nearest
90,000. The default drift steps of the first four hypotheses are -16, -8, 0
and +8 (in 1/16 bin a segment, 15.75 ppm each). They cover -252 to +126 ppm
of crystal offset, about -250 to +125 ppm, with the zero step for the common
case. A pulse that straddles two chips can send a frame to the step next to
the nearest, so the residual drift reaches about 120 ppm, or one chip in
about 17 symbols (Section 2.8). The early/late loop of the SFD detector
sees the pulses up to two chips off its window, follows them with a move
after three votes and keeps its timing across a profile switch while it
is locked.

10. RTL freeze
==============

The RTL is frozen at commit bd0fb06, with NUM_HYP = 4 and 85,683
synthesized cells (35,896 flip-flops, 1.346 mm2 of cells counted as scan
flip-flops). The outline computed from that netlist at 55% utilization and
1.6:1 is fixed as listed below.

=============  ==========================================
Quantity       Value
=============  ==========================================
Die            3,100.40 x 1,942.08 um = 6.021 mm2
Core           10.12, 10.88 to 3,090.28, 1,931.20 um
Aspect         1.596:1 (whole rows and sites)
=============  ==========================================

From the freeze on, a change to the RTL needs a reason from a report, a
review row or a failing test, written in the commit and in runs/.

11. Power recovery
==================

Release 1.1 lowers the block's power with the function, the outline, the
floorplan and every target of release 1.0.1 unchanged. The power check of
the release 1.0.1 sign-off gave 141.9 mW at ss_100C_1v60 on the workload
run. The run record Power breakdown splits it by unit, by clock domain and
by kind, and the gating below follows its order of savings.

11.1 Goals
----------

The cells (the power check's clock, sequential and combinational parts)
took 41.9 mW, and the whole block 141.9 mW. The goals are listed below.

==============================  ==========  ==========  ========================
Figure                          1.0.1       Goal        Sign-off figures
==============================  ==========  ==========  ========================
Cells                           41.9 mW     37.0 mW     clock + sequential +
                                                        combinational power
Whole block                     141.9 mW    115 mW      power_mw
==============================  ==========  ==========  ========================

The 3,483 ``clk`` flip-flops outside every gate draw 12.5 mW, and their
leaf clock buffers another 5.6 mW, about 5.2 uW for each such flip-flop.
The cell goal therefore asks for about 950 of them to be gated at a small
duty. The register gates of Section 11.3 take 1,399, most of them at a
duty of 2.2% or less (12% for the status copy), which is expected to save
about 6.5 mW and leave the cells near 35.5 mW. The SRAM view charges every edge of ``clk0`` and
``clk1`` whatever ``csb0`` and ``csb1`` are, about 4 mW a macro. On the
workload run a segment bank is selected on 11% to 22% of the cycles of a
port and a profile bank on 1.5% or less, 13% on average over the 20 pins,
so the view's 40.0 mW is expected to fall to about 5 to 11 mW and the
block to about 100 to 107 mW. The macro share rests on the view's typical
power only and is an estimate.

11.2 Macro clocks
-----------------

Each of the 20 macro clock pins has its own gate inside ``edrx_sram``
(``u_clk0_gate`` and ``u_clk1_gate``). The ``clk0`` gate is enabled by
``p0_en`` and the ``clk1`` gate by ``p1_en``, the same request logic that
drives ``csb0`` and ``csb1``. The gate's latch is open while ``clk`` is
low, so a request of cycle n passes the rising edge that ends cycle n and
the falling edge after it, and a port sees edges exactly in the cycles in
which it is selected. A bank selected in back-to-back cycles keeps its gate
open and sees every edge, as before. In the first cycle after a long idle
the request reaches the latch in the low phase of that same cycle, so the
first edge is passed as it would be without the gate. Read data change only
after a selected falling edge and then hold until the next selected edge,
so the capture registers, which take them at the next rising edge, see the
same values as in release 1.0.1.

A gate cannot drive a pin within the SRAM input slew bound (sdlclkp_4 into
one pin gives about 0.12 ns at ss), so every pin keeps a buf_12 beside it
and the gate is placed beside that buffer and drives only it. The gate's
output net is then a clock trunk on met3 and met4. The requests come from
registers (the bus word register and the read and write sequencers), and
their path now ends at the gate's GATE pin, whose clock arrives earlier
than the macro's by the gate's and the buffer's delay (about 0.5 ns at ss).

11.3 Register gates
-------------------

A register group is gated only where one enable serves at least 16
flip-flops and comes from registered state or from request logic of the
same cycle, never from a port. A gated register loads on every edge of its
gated clock and keeps no hold multiplexer, so the enable is its load
condition and a gate held open changes the register. The gates are listed
below in the order of the savings estimated in the power breakdown.

========================================  ==========  ===================================  =====
Gate                                      Flip-flops  Enable                               Duty
========================================  ==========  ===================================  =====
u_search.u_window_gate                    544         ``seq_state`` is PASS                2.2%
u_search.g_hyp[h].u_combine.u_clk_gate    4 x 123     ``seq_state`` is PASS                2.2%
u_status_sync.u_held_gate                 183         ``send`` (report and taken equal)    12%
u_cfg_sync.u_cfg_gate                     133         ``capture`` (request, core idle)     0.01%
u_frame.u_sfd.u_act_gate                  92          ``bus_valid`` and ``d2_switch``      0.01%
========================================  ==========  ===================================  =====

The segment windows and the combiners shift and add in every cycle, but
their results are used only while a pass runs. The lanes take the combined
profile only through ``tap_on``, which is zero outside the pass. The
windows are at most six chunks deep, so by the first combined chunk, in
cycle 13 of a pass, every entry in use was shifted in during that pass. Gated on the pass state, they
hold between passes, and every value that a lane adds is the same as in
release 1.0.1. The status copy ``held``, the core copy of the
configuration ``cfg`` and the SFD detector's active weights already had an
enable of their own, which becomes the gate's. The west input registers
stay ungated, because their enable would be a port, and the SFD marker path
keeps its six stages.

The SFD detector's word pipeline has six gates of its own, listed below
with their duty in the workload run and their flip-flops in the
synthesized netlist. Every enable is a register or a gate
behind registers (``bus_valid`` from the input stage, ``arm`` from the
controller).

========================================  ==========  ===================================  =====
Gate                                      Flip-flops  Enable                               Duty
========================================  ==========  ===================================  =====
u_frame.u_sfd.u_word_gate                 572         ``bus_valid``                        57%
u_frame.u_sfd.u_sum_gate                  144         ``s3_valid``                         57%
u_frame.u_sfd.u_dec_gate                  105         ``s4_close`` and ``arm``             0.28%
u_frame.u_sfd.u_acc_gate                  102         ``s4_valid``                         57%
u_frame.u_sfd.u_avg_gate                  34          ``dec_valid`` or ``scale_done``      0.28%
u_frame.u_sfd.u_stamp_gate                96          ``s4_close``                         0.28%
========================================  ==========  ===================================  =====

The word gate clocks stages D2, D1 and 3, the sum gate stage 4, the
decision gate the decision registers, the acc and avg gates the symbol sums
and the running averages, and the stamp gate the path sums, limit and base
that the marker's timestamp reads (Section 2.9). The path and zero sums of
stages D1, 3 and 4 and of the symbol sums have the three path gates
listed below. D2, D1, the symbol sums and the averages already
loaded on these conditions. Stage 3, stage 4 and the decision registers
loaded in every cycle, but their data is read only under ``s3_valid``,
``s4_valid`` and ``dec_valid`` (and under ``loop_valid`` one cycle later,
for the loop's early and late compare). They now hold between words and
decisions, and every value read is the same as before. The averages keep
the hold of ``ref_avg`` on a decision of zero. Stage D3, with the word
counter ``w3_chip`` that must follow every bus word, stays on the
free-running clock.

Eight more gates, listed below, clock the registers that load at a
close, the path and zero sums of the timestamp (Section 2.9) and four
register groups of the detector, the status and the channel profile, each
on its own load condition. The flip-flops are counted in the synthesized
netlist and the duty in the workload run.

========================================  ==========  ===================================  =====
Gate                                      Flip-flops  Enable                               Duty
========================================  ==========  ===================================  =====
u_frame.u_sfd.u_close_gate                121         ``bus_valid`` and ``w3_close``       0.28%
u_frame.u_sfd.u_path_word_gate            138         ``bus_valid`` and ``arm``            17.5%
u_frame.u_sfd.u_path_sum_gate             66          ``s3_valid`` and ``arm``             17.5%
u_frame.u_sfd.u_path_acc_gate             64          ``s4_valid`` and ``arm``             17.5%
u_search.u_detect.u_det_gate              78          ``scale_valid``                      0.01%
u_frame.u_stat_gate                       62          ``det_valid``                        0.01%
u_frame.u_chan_prof.u_pend_gate           40          ``det_valid`` and ``det_hit``        0.01%
u_frame.u_chan_prof.u_swap_gate           40          ``swap``                             0.01%
========================================  ==========  ===================================  =====

The close gate clocks the registers that load at a close (``w3_start``,
``w3_hold_end``, ``closing_bound``, ``closing_start``, ``closing_fresh``
and ``start_end``), the detection gate the detector's result registers,
the status gate the detection fields of the status, and the pending and
swap gates the channel profile's pending and active references. Each
group loads only when its gate's enable is high and holds otherwise, and
``stat_search_max`` keeps its compare and loads only a larger count. The
three path gates clock stages D1, 3 and 4 and the symbol sums of the path
and zero sums only while ``arm`` is high. These sums are read only by the
stamp of a match. A match needs the first decision and seven more in the
history, which is cleared whenever ``arm`` is low, so ``arm`` has then
been high for seven symbols, and the four stages hold the sums of the
matching symbol's own words. The stamp's own registers stay behind the
stamp gate.

A gate sits among its sinks. A group presents far more clock-pin load
than a gate can drive (the windows 0.90 pF against 0.334 pF for
sdlclkp_4), so the tree buffers below each gate and balances the branch
against the other registers, as it does below the lane gates. The windows
and the combiners lie together in one area of the band beside the lanes,
where the combiners take the windows' 640 bits, and the status and
configuration copies lie together beside the APB registers, so each group
has one gate. The seven gates of release 1.0.1 stay as they are.

11.4 Timing, test and reset
---------------------------

Every enable is a registered signal or a gate or two behind registers, and
its path ends at a GATE pin about one clock-tree stage ahead of the
registers it serves, which leaves several nanoseconds at ss. The worst
macro enable path had 2.59 ns of slack in release 1.0.1, so the earlier
clock of the gate still leaves about 1.9 ns.

Two of the gated groups launch the worst setup paths of release 1.0.1 at
ss: the active weights into the demodulator's products (+0.179 ns) and the
combined profile into the lane rings (+0.226 ns). A gate adds about
0.23 ns of its own at ss, so each gated branch must come out with the
insertion delay of the registers it feeds, which the tree's balancing and
the step after detailed routing hold. Where a branch cannot be held, the
active weights move to an earlier leaf or get a stronger driver. The SFD
detector's word and sum gates sit at the two ends of its stage 3 to stage
4 word sums, the worst path of the synthesis estimate, so their two
branches must come out with the same insertion delay. ``test_mode``
drives the SCE pin of every gate, so in shift every gate is open, every
gated register shifts on every edge and the macros see every edge. The
chains stay as they are stitched, by location.

Each reset alone closes or opens the gates as follows. While ``rst_n`` is
asserted, the search and SFD state, the request logic and the configuration
handshake are held at their reset values, so the pass, ``capture`` and
``d2_switch`` enables, the SFD detector's valid flags, the detector's
``scale_valid`` and ``det_valid``, the profile ``swap`` and every bank
request are low and those gates are closed. The configuration copy takes its reset value asynchronously,
without a clock. ``send`` is high while both status toggles are reset, so
the status copy keeps loading, as it did. A ``presetn`` alone leaves the
core's gates untouched, and the configuration is taken again through the
same gate once the transfer completes.

11.5 Checks
-----------

The bench and its vectors are those of release 1.0.1, and new cases are
added as new vector files from the model and new runs of the same bench.
The clock-gate monitor covers every gate, with open and closed counts, and
fails a gate never seen open or never seen closed. A gate held open on the
windows, the combiners or a macro port changes no port, so only the
monitor sees it. On the status, configuration and weight copies it changes
the register, which a case can reach. The mutant check, the proof of the
hand-off netlist against the RTL and every own check run as at release
1.0.1, and a surviving mutant is answered by a new case or listed with its
reason. ``make sram-slew`` and the clock report include every macro clock
pin. The power goals are read from the sign-off's power check on the
workload run at ss_100C_1v60, and the power parts, clock power, buffer
count and insertion delay are reported before and after.

12. Search statistics by functional ECO
=======================================

Release 1.1 reports how many frames ended and how many had errors, but not
how often the detector fired without a frame following, which software
needs to tune DET_RATIO and SFD_TIMEOUT. Release 1.2 adds that count. The
layout of release 1.1 is closed and the change touches only the status
path, so it is made as a functional ECO on the routed release 1.1
database, with every cell of that layout left where it is. The same round
places spare cells over the standard-cell area, so that a later fix can be
made in metal alone. Ports, outline, floorplan, macros, pins, grid, band,
manufacturing rules, scan ports and every target of release 1.1, both power
goals included, stay as they are.

12.1 Function
-------------

SEARCH_STATS at 0x064 holds DETECTIONS (15:0), the number of state changes
from SEARCH to SFD, and SFD_TIMEOUTS (31:16), the number of changes from
SFD back to SEARCH, which only the SFD timeout causes (Interface, sections
3 and 4). A refresh in SFD, a disable in SFD and the SFD match change
neither. The counters sit in edrx_frame beside stat_frames and count each
change one cycle after it: the timeout's next state waits for the SFD match
compare, which leaves no room for a 16-bit increment in the same cycle, so
the two events are registered first (stat_sfd_entry, stat_sfd_expiry).
They travel as the two top fields of the status bundle, so every existing
status bit keeps its index and the crossing, its toggle and its gate stay
as they are with 32 bits more (183 held and 183 status_apb bits). The APB
read path decodes 0x064 as a read-only core-side register; a write gets
``apb_pslverr``. The largest delay from a change to the register is about
7 ``pclk`` cycles against the 16 allowed.

12.2 Start and patch
--------------------

The frozen design's RTL, bench and scripts are not edited. The change is
two patches, eco/rtl.patch (RTL) and eco/bench.patch (model, generator and
testbench), which make applies to a copy of rtl/, tb/ and model/ in
build/eco/src, where the patched generator writes the vectors. eco/design.json
describes that copy, and the sign-off configuration of release 1.2 names
it. The steps are targets of eco/eco.mk:

1. ``eco-start`` rebuilds release 1.1's routed layout from the committed
   files and compares its final DEF with the released one (eco/start.md5).
2. ``eco-synth`` synthesizes the patched RTL with the project's synthesis
   script and constraints.
3. ``eco-patch`` runs eco/cone_patch.py on the two syntheses. Registers
   keep their names in both, so every register input and output port is
   compared by its name: the two cones are evaluated on the same leaf values
   (32,768 patterns, the APB address and strobes running through all their
   values, the rest random), and an endpoint differs when its values do or
   when its cone reads a new register. An endpoint whose new function is
   its old one with a new register selected in (``new = s ? b : old``) or
   a term taken away (``new = old & !s``) keeps its old cone and takes one
   gate; only the select's cone is copied. The other cones are copied
   whole, cut where a net of the new synthesis equals a start net on every
   pattern and reads the same leaves. Release 1.2 gives 98 new registers
   and 33 changed endpoints (the 32 read data bits, which share one
   select, and the slave error), 251 cells in all, of which 34 are such
   gates; no start cell loses its loads, so none is removed.
4. ``eco-layout`` runs eco/round.tcl on the start database, then the final
   report and the GDS merge of the variant eco_1_2.

The round, in order:

* The start's fillers are recorded and taken out, and the spare clusters
  are placed first (12.3), so that the crowded channel between u_seg_b2
  and u_seg_b3 keeps one.
* The patch is added: scan flip-flops for the new registers under their
  synthesis names, cone cells as eco_c<n>, one-gate terms as
  eco_glue_cell_<n> and eco_select_cell_<n>. Each new register is placed
  among the existing registers of its own branch: the counters and event
  registers among stat_frames, the new held bits among the held bits and
  the new status_apb bits among status_apb, all in the channel between
  u_seg_b2 and u_seg_b3. The m new bits of a word are spread over the n
  registers of their kind, one beside every n/m-th, so that they share the
  branch's leaves. Cone cells start at the mean of the pins they connect
  and are legalized with every start cell locked; cells with six or more
  pins other than supplies take the padding rule.
* Each input of a new cell that lies on a tree is moved to the net of that
  tree nearest to it, through buffers and inverter pairs: a clock pin to a
  leaf net of its own branch whose flip-flops lie nearest (never the
  branch's root, never a net that feeds a clock gate), with a leaf that has
  taken one new pin counting 25 um farther for the next; resets, scan
  enable and data to the nearest buffer of their tree.
* The new flip-flops are stitched into the chains (12.4).
* The constraints are read again from the project's file, so that the
  crossing exceptions and port budgets find the new registers.
* Start cells and every net the patch left alone are held (dont_touch), and
  design and timing repair work on the patch's nets only.
* The clock report runs with the 0.192 ns bound before detailed routing, on
  the start's extracted wires and the patch's global routes; the round
  stops if it fails.
* Only the nets whose pins changed are routed, the start's fillers come
  back wherever no new cell took their sites, and the gaps left get fillers
  of their own (eco_fill_*).

12.3 Spare cells
----------------

flow/spares.tcl covers the core with 150 um tiles from its lower-left corner
and puts one cluster in every tile whose free sites hold four padded
clusters, skipping macros, their 10 um halos and blockages. A cluster is a
conb_1 and, tied to its LO output, two inv_2, two nand2_2, two nor2_2, an
a21oi_2, an o21ai_2, a mux2_2, an xor2_1, a buf_4 and two sdfrtp_1 (D,
SCD, SCE, CLK and RESET_B tied, Q open): 14 cells of about 144 um2 with
padding. Cells sit at the free sites nearest the tile centre, reaching up
to one, then three, then six padded flip-flops past the tile's edges where
a strip beside a halo is full. All but the flip-flops are dont_touch, and
so are the tie nets; the flip-flops are left free, since the tree builder
stops at a dont_touch flip-flop. None is on a chain and none is clocked,
so they draw leakage only. scripts/spare_report.tcl lists every cluster
with its tile, cells and tie net and fails if a cluster is incomplete or a
site lies more than 110 um from the nearest cluster (half a tile's diagonal
is 106 um). Since release 1.3.1 it also lists the spares that a metal fix
has used (every input on a signal net, the output loaded), which count as
present, and gives the reach of the free spares of each type; a spare that
is neither free nor used fails.

A metal fix that uses a spare clears dont_touch on the cells and the tie
net it changes, cuts the spare's inputs from the tie net and joins them to
the fix's nets; a spare flip-flop's CLK goes to the nearest leaf net of the
branch it serves, about 15 fF for 100 um of wire, which moves that leaf's
sinks by 16 to 28 ps at ss, so the fix's own clock report judges it, and
its SCD and SCE go into the chain that passes by, so that the block stays
fully scanned. The fix then reroutes only its nets, and the scan shift run
and the clock report are repeated.

12.4 Scan, frozen table and checks
----------------------------------

eco/scan.tcl traces the 16 chains from scan_in through scan inputs,
buffers and inverters, and puts each new flip-flop into the link of a chain
of its own clock (clk into chains 0 to 14, pclk into chain 15) that costs
the least wire, so no chain crosses a domain and scan_out stays where it
is. It never takes a link that leaves a synchronizer stage other than the
last (names with sync_meta), so every such stage still feeds only the
next. The spare flip-flops stay off the chains.

The sign-off configuration has a [frozen] table with the rebuilt release
1.1 layout as start and keeps placement, pins, pin order and outline. It
names no exception: the placement item counts start cells moved or removed,
and the round moves and removes none (the patch's cells, the spares and
the round's buffers are added cells, and the fillers that gave way are not
counted).

Every check of release 1.1 runs on the ECO layout, with the [frozen] check.
The equivalence of the final netlist is proved against the release 1.2
synthesis and the RTL, and the hand-off netlists with and without supplies
pass the proof, the scan shift run (16 chains at their traced lengths) and
the reset run. The bench cases are those of the Verification plan, section
6, within the twelve runs. The mutant check's counts are recorded with the
draw as it falls.

13. Re-implementation with full cell padding
============================================

Release 1.3 places and routes the block again from the flow, with the
padding rule of Section 7.3 applied to every cell that it names. The rule
gives one site of padding on each side of every cell with six or more pins
other than the supplies. The flow's rule step counted only pins of use
SIGNAL and so missed the clock pin, which left the scan flip-flops with
reset or enable (sdfrtp, sedfxtp), six pins with CLK, without padding from
release 1.0 on. In the release 1.2 layout 2,176 of the 5,012 cells with six
or more such pins lack a free site on a side (run record Release 1.2). A
layout that breaks a manufacturing rule cannot be handed off.

Padding needs a new placement. The ECO of release 1.2 kept every cell of
the release 1.1 layout where it was, under a [frozen] table, so it cannot
take the fix, and release 1.3 is built from the sources through the whole
flow. Releases 1.1 and 1.2 are built from their own commits (d988a0f and
801f83f).

13.1 What stays and what moves
------------------------------

Release 1.3 keeps the function and interface of release 1.2. The items of
release 1.2 that stay and those that change are listed below.

=====================================  ==============================================
Item                                   Release 1.3
=====================================  ==============================================
Function, ports and registers          As release 1.2, SEARCH_STATS included
Outline, floorplan and macros          As release 1.2
Pins and pin order                     As release 1.2, held by the pin check (13.3)
Power grid and reserved band           As release 1.2
Clock plan                             As release 1.2 (trunks, gates, tree, balance)
Targets                                As release 1.2, both power goals included
Padded masters                         91, of which 15 are new
Placement                              New, every cell may move
Spare clusters                         A stage of the flow, placed FIRM
Scan chains                            Stitched again by the flow
Pin antenna areas                      Follow the new placement
=====================================  ==============================================

13.2 Padding, spares and scan
-----------------------------

The rule step counts every pin but the supplies, as the floorplan check
already does. Fifteen masters join the 76 padded so far: sdfrtp, sdfstp
and sedfxtp in sizes 1, 2 and 4, sdfxbp_1 and _2, sdfrtn_1, dfbbn_1 and _2,
and dfbbp_1. sdfxtp (five pins), the clock gates, fa and mux2 stay
unpadded. Padding about 5,000 more cells takes about 0.0125 mm2, about
0.2 points of utilization.

The spare clusters of Section 12.3 become a stage of the flow after the
scan stitch and global placement and before detailed placement. They use
the same 150 um tiles and the same cells, and are placed FIRM at once, so
that detailed placement, the clock tree, repair and the clock balance place
other cells around them and the reach of about 110 um holds to the end.
The stitcher takes every cell with an SCD pin, and the spares are added
after it, so they stay off the chains. The tile beside the halo of
u_seg_b3 in the channel to u_seg_b2 has a free strip of 11.56 um, narrower
than one padded sdfrtp_1 (12.42 um), so its cluster is placed before that
channel fills or the nearest tile takes it. The spare report runs on the
placed layout as well as on the routed one.

The scan chains come from the flow's own stitcher after the first
placement, so the 15 clk chains again differ by at most 2 flip-flops
(47 at release 1.2). Each placement is judged at global routing, with no
overflow and a worst setup slack at ss no worse than about -0.48 ns (5% of
the period), before detailed routing starts.

13.3 Sources, pins and checks
-----------------------------

The release 1.2 patches go into rtl/, tb/, model/ and tests/cases, so the
sources hold SEARCH_STATS and make builds no patched copy. The ECO round of
Section 12.2 leaves the default build. The fault patch of the marker
latency (tests/faults/late_sfd.patch) applies to rtl/. The testbench checks
every functional output in every cycle, whether its valid is high or not,
on the RTL and at gate level, against the values of the interface document.
The scan ports are left out of that check, because the RTL ties scan_out
low and the stitched netlist drives it from the chains. Cases may be joined
into fewer runs within the sign-off's twelve runs and 40 s, each run
keeping every check it has. A run freed this way takes the
configuration-gate case that release 1.1 left out (Verification plan,
section 5.1), a CODE and scrambler seed write while a code-5 preamble is
searched, which fails with the configuration gate held open.

The sign-off configuration names rtl/ and has no [frozen] table, since
every cell may move. The pins are held by the project's own comparison
instead. ``make pin-check`` compares every pin's layer, shape and position,
the pin order and the outline of the built abstract with
tests/cases/pins_release_1_2.csv, which scripts/pin_table.py generates from
the abstract of release 1.2, and fails on any difference. ``make
pin-check-bad`` shows it failing on a moved pin. The antenna areas of the
pins follow the placement, so the integration notes list those that change.

Every check of release 1.2 runs on the new layout, with the floorplan
check's padding item passing and the scan shift run's chain spread at 2 or
less. The mutant draw depends on the text of each mutated expression, so
on the new sources it is expected to fall as at release 1.2, with 25 of 30
caught and the same five survivors, none of which a port shows. Each
survivor gets a better test wherever a port can show it. A survivor that
the sign-off's own rules would replace or set aside, but whose analysis
does not finish in its time limit, is listed with the project's proof or
check that stands in for it. Unless a better test catches one, the mutant
check stays open and the run with the release bars ends in SIGNOFF FAIL.

14. SFD timeout disabled by zero, in metal alone
================================================

Release 1.3 (commit e4e6d9c) returns from SFD to SEARCH when SFD_TIMEOUT
symbols, 1 to 255, pass without an SFD. A MAC that runs the receive window
on its own timer needs the receiver to wait in SFD until the SFD arrives or
the MAC disables it. Release 1.3.1 gives SFD_TIMEOUT = 0 that meaning.

The release 1.3 layout is routed and closed, and the change is one term of
the controller's timeout, a few gates wide. It is therefore made in metal
alone on the spare clusters of Section 12.3, and every cell of release 1.3,
fillers and spares included, keeps its master, place and orientation.
Every layer below the metal contacts then stays as it is, and the new
release needs new masks for the contacts and metal layers only.

14.1 What stays and what changes
--------------------------------

The items of release 1.3 that stay and those that change are listed below.

=====================================  ==============================================
Item                                   Release 1.3.1
=====================================  ==============================================
Function                               As release 1.3, with SFD_TIMEOUT = 0 added
Ports and registers                    As release 1.3
Outline, floorplan and macros          As release 1.3
Pins and pin order                     As release 1.3
Power grid and reserved band           As release 1.3
Clock tree                             As release 1.3 (trunks, gates, buffers, sinks)
Targets                                As release 1.3, both power goals included
Cells, fillers included                As release 1.3, none added, removed, resized
                                       or moved
Spare cells                            About ten take the fix's logic
Scan chains                            As release 1.3
Wiring                                 Changed on met1 to met4, with their vias and
                                       the mcon cuts, on the fix's nets only
=====================================  ==============================================

The masks that the fix changes and those that it leaves are listed below.

=============================================  ======================================
Layers                                         Release 1.3.1
=============================================  ======================================
nwell, diff, tap, poly, implants, licon1, li1  As release 1.3
mcon                                           Changed at the pins of the fix's nets
met1, via, met2, via2, met3, via3, met4        Changed on the fix's nets
via4, met5                                     As release 1.3
Macros                                         As release 1.3
=============================================  ======================================

14.2 Function
-------------

With SFD_TIMEOUT = 0 the SFD state is left only by the SFD match (to PHR),
by a disable or an APB reset (to IDLE), or by a core reset. No timeout ends
it, SFD_TIMEOUTS does not count, and later detecting groups still refresh
the profile. The symbol count goes on counting and wraps from 255 to 0,
but nothing reads it. Values 1 to 255 work as at release 1.3, including
the SFD state of one cycle for 1 to 3 symbols, and the reset value stays
80. Configuration reaches the core only in IDLE (Interface, section 4.4),
so the value never changes while the state is SFD.

The zero test reads the core's copy of SFD_TIMEOUT in the ``clk`` domain,
not the ``pclk`` register, so the fix adds no crossing. In the RTL the
timeout of edrx_ctrl also requires a nonzero SFD_TIMEOUT (eco/rtl.patch).
The interface document gives the register and the new rows of the
ordering table (Interface, sections 3 and 4.6).

14.3 Sources and build
----------------------

rtl/, tb/, model/ and tests/cases stay at release 1.3, so that make still
rebuilds its layout. The RTL, model, testbench and vector changes are the
patches eco/rtl.patch, eco/bench.patch and eco/cases.patch, which make
applies to a copy in build/eco/src. eco/design.json describes that copy,
and the release 1.3.1 sign-off configuration (signoff/edrx_1_3_1.toml)
names it. The fault patch of the marker latency has its own version for
the copy (tests/faults/late_sfd_1_3_1.patch). The steps are targets of
eco/eco.mk:

1. ``eco-start`` rebuilds release 1.3 from rtl/ through the flow and
   compares its final DEF with the released one (eco/start.md5).
2. ``eco-src`` builds the patched copy.
3. ``eco-synth`` synthesizes the patched RTL with the project's synthesis
   script and constraints.
4. ``eco-layout`` runs the fix on the start database as a scripted stage
   (variant eco_1_3_1), then the final report and the GDS.

``make signoff`` runs these after release 1.3 and signs off release 1.3.1
with its own configuration. The configuration of release 1.3 stays and
still gives release 1.3's result on the rebuilt layout.

After release 1.3.1 the patches are folded into rtl/, tb/, model/ and
tests/cases, and eco/design.json, the release 1.3.1 configuration and its
fault patch leave the default build with them. Release 1.3.1 is built
from its commit ec42681, and the fix scripts stay in eco/ for the next
metal fix.

14.4 The fix
------------

The fan-in of every register whose next state changes (the receiver state,
the SFD timer and the enable of the SFD_TIMEOUTS counter) is compared
between the patched synthesis and the start netlist to find the smallest
change. It is the zero test of the eight SFD_TIMEOUT bits and one gate on
the net or nets that carry the timeout term. That logic is written in the
spare cell types alone (inv_2, nand2_2, nor2_2, a21oi_2, o21ai_2, mux2_2,
xor2_1, buf_4), about ten cells, and mapped onto the free spares of the
clusters nearest the controller logic and the core's copy of
SFD_TIMEOUT. The fix needs no register, so the spare flip-flops stay
unused and the scan chains stay as they are.

Each used spare's inputs leave the cluster's tie net and join the fix's
nets. A start gate that no longer drives anything stays in place with its
inputs connected and its output open. No cell is added, removed, resized
or moved, no filler is taken out and no antenna diode is inserted, because
each of these would change a layer below mcon.

The fix script lists the nets whose pins change, and only those are
routed. Every other net, the clock trunks and the power grid keep their
wiring: they are held as special wiring while the new routes are made, and
the new routes are spliced into the patched DEF. An antenna violation on a
new net is repaired in its route, with a jumper up a layer near the gate.
A timing or slew miss on a new net is repaired in its route or with a
spare buf_4, never with a new cell. The new routes stay off the reserved
met3 tracks.

The spares used, their clusters, the nets routed and the slack of the new
paths are given in the run record Release 1.3.1.

14.5 Sign-off and checks
------------------------

The release 1.3.1 configuration includes the same locked limits and adds a
[frozen] table whose start is the rebuilt release 1.3 final DEF. It keeps
base_layers, clock_tree, pins, pin_order and outline, and met5 and via4
through its layers key, with no exception. The figures cells_added,
cells_removed, cells_resized and cells_moved must be 0. A goal in the same
configuration bounds nets_rerouted to the number of nets that the fix
script lists, so a neighbouring net or clock trunk that the router moves
fails the run (review finding 27).

The equivalence is proved three ways: by the sign-off against the patched
synthesis, by the sign-off against the patched RTL, and by the project's
own proof of both hand-off netlists, with and without supplies, against
the patched RTL. The same proof of the release 1.3.1 netlist against the
release 1.3 RTL must fail, which shows that the change is in the layout.

A script of the project compares the release 1.3.1 GDS with the release
1.3 GDS layer by layer with an XOR. Every layer below mcon, the macros,
via4 and met5 must be identical, and the report lists each changed layer
with its shape counts. The script is seen to fail once on a GDS with one
poly shape moved.

Every check of release 1.3 runs on the release 1.3.1 layout: the whole
sign-off in both modes, both rule reports, the floorplan check with
cell_padding, the clock report (0.192 ns at ss and ff), SRAM input slew,
the pin check, the spare report, the scan shift and reset runs on both
hand-off netlists, the clock-gate monitor, the power goals and the views.
The spare report counts the used spares by cluster and gives the reach of
the spares left.

The bench keeps its twelve runs, and the new cases go into their vector
files, made by the patched model:

* SFD_TIMEOUT = 0 and, after the detection, more than 256 symbols with
  zero energy (about 270), so that the symbol count passes 255 with no
  detecting group to restart it. A fresh preamble of at least 64 symbols,
  the SFD and a whole frame follow, and the frame is decoded in full with
  DETECTIONS + 1 and SFD_TIMEOUTS unchanged.
* SFD_TIMEOUT = 0, a detection and the same silent stretch, ended by a
  disable.
* SFD_TIMEOUT = 1, which still times out.

A long preamble alone never reaches the wrap, because every detecting group
in SFD restarts the count (review finding 26). The mutant draw falls as it
falls on the patched sources.

15. Clock distribution by design
================================

At release 1.3.1 the ``clk`` tree is 3.48 ns deep at ss on the registers'
mean and 1.42 ns at ff, 36% of the period, in 11 to 16 stages. The chip
balances the front end's and the MAC's clocks to this latency at every
corner, so the 2.1 ns between the corners and the variation over the
tree's divergent stages fall on the chip's margins and on the block's own
setup. The run record Clock insertion delay traced the latest path to three
causes: the trunk reaches x = 1,850 um only after 1.56 ns, about 0.66 ns of
balancing buffers pad the ungated branches to the depth of the gated ones,
and leaf drivers of six leaves over up to 150 um cost 0.77 ns. Release 1.4
therefore designs the ``clk`` tree from the sink map, with one fixed depth
below every tap, and leaves the tree builder the ``pclk`` tree alone.

The flow builds the designed tree with ``make final CLOCK_TREE=designed``.
It does not yet meet its targets (Section 15.10), so the default flow keeps
the tree builder's tree of release 1.3.1. The function, outline,
floorplan, macros, pins and pin order, power grid, band, scan chains,
constraints and every target of release 1.3.1 stay as they are, and cells
may move. The settings named in this section are those of the designed
tree in the flow's route settings.

15.1 Sink map
-------------

``make sink-map`` reads the placed layout before the tree and writes the
``clk`` sinks of each domain as counts and centroids on a grid, with a
picture (runs/edrx_sink_map.png). The domains of the folded sources are
listed below.

===============================  =====  ===========  =========================
Domain                           Gates  Sinks        Spread (um)
===============================  =====  ===========  =========================
Correlator lanes                 4      7,203 each   about 1,600 x 950 each
Combiners                        4      123 each     up to 890 x 470
Groups                           2      577 each     about 2,200 x 800
Data phase                       1      1,981        1,200 x 840
Segment windows                  1      544          317 x 389
Held status, configuration, SFD  3      395 in all   up to 690 x 170
Ungated registers                none   2,118        2,870 x 1,330
SRAM clock pins                  20     20           both macro rows
===============================  =====  ===========  =========================

The lanes hold 81% of the sinks and each spreads over about a third of the
die, and the other gated domains and the ungated registers are scattered
over most of it. No region is served by one domain alone, so a gate placed
as one cell above all its sinks would need balancing buffers again. Each
gate is therefore copied per region (Section 15.5).

15.2 Trunk
----------

The root, a clkinv_4 (CLOCK_ROOT_CELL), is placed 8 um inside the west
core edge at the height of the ``clk`` pin, and the first trunk stage
(clk_trunk_0) 6 um east of it. The trunk runs east along the pin's row to
the x of the core centre and then to the centre, with clkinv_16 stages
(CLOCK_STAGE_CELL) spaced evenly along the run and no more than 900 um
apart (CLOCK_TRUNK_STAGE). The pin lies at y = 1,126.4 um and the core
centre at x = 1,550.2 um, y = 971.0 um, so the run is about 1,705 um and
takes one more stage (clk_trunk_1), with spans of about 830 and 850 um.

The stage length is taken from ``make stage-sweep``, which places chains of
stages on a small layout with the block's power grid, routes them on met3
and met4 alone, extracts them and times the middle stage at ss. The swept
figures of a clkinv_16 pair stage are listed below (run record Clock
distribution, section 3).

========  ============  ===========  ==============
Length    Routed ns/mm  Routed slew  Estimate ns/mm
========  ============  ===========  ==============
500 um    0.461         0.101 ns     0.598
800 um    0.339         0.133 ns     0.496
1,000 um  0.299         0.155 ns     0.465
1,500 um  0.248         0.212 ns     0.441
========  ============  ===========  ==============

The slow library's 0.33 ns/mm for a 500 um stage is reached on routed wire
only from about 800 um. Longer stages cost less per millimetre but their
slew grows, and a stage that branches costs about 0.09 ns more than a plain
one of the same path length. The trunk's 900 um lies between the 800 and
1,000 um points, at 0.30 to 0.34 ns/mm with a slew of 0.13 to 0.16 ns. The
sweep's wire has no neighbours (0.10 to 0.11 fF/um), while the block's
routed trunk nets came out at about 0.18 fF/um, close to the flow's
estimate. Each stage is one clkinv_16 rather than a pair, because the
first inverter of a pair only drives the second.

15.3 Top tree
-------------

The top tree halves the core five times (CLOCK_TAP_LEVELS), across x first
and then alternately across y and x. The 32 boxes of the last halving are
the tap regions, 8 columns by 4 rows of 385.0 x 480.1 um. A region is
numbered row x 8 + column from the south-west corner, so r000 is the
south-west region and r031 the north-east one.

A clkinv_16 stands at the node of each box of levels 0 to 3
(CLOCK_TREE_DRIVEN = 0 1 2 3 5), at the centre of the box. Level 4 is not
driven, so each level 3 inverter drives the taps of four regions. A node
whose centre falls on a macro is moved to the nearest edge of the macro's
12 um halo, and every node stays at least 8 um inside the core. Only nodes
above a region with loads are built. The arms of the halvings are 770, 480
and 385 um long, and a region's centre lies 240 + 193 um from its level 3
node, so every region's centre is about 2,070 um of path from the core
centre and 3,770 um from the ``clk`` pin. Nodes moved off the macros make
the branches differ in length, and the difference is left to the sizing of
the taps and the levels below them (Section 15.8).

The stages from the ``clk`` pin to the gate level are listed below.

=========================  ===========  ========================================
Stage                      Cell         Name
=========================  ===========  ========================================
Root                       clkinv_4     clk_root
Trunk                      clkinv_16    clk_trunk_0, clk_trunk_1
Top tree, level 0          clkinv_16    clk_top, at the core centre
Top tree, levels 1 to 3    clkinv_16    clk_top_<i>, clk_top_<i>_<j> and so on
Tap                        clkinv_16    clk_tap_r<region><letter>
=========================  ===========  ========================================

Each stage's output net is its name with _net appended. The path holds
eight inverters, so the gates see ``clk`` uninverted. The script counts the
inversions from the root to the taps and adds one trunk stage when the
count is odd. The root, trunk, top-tree and tap cells, with the SRAM
inverters of Section 15.6, are legalized and then placed FIRM.

15.4 Taps
---------

The register gate copies and matched cells of a region (Section 15.5) are
shared among taps of at most 28 loads each (CLOCK_TAP_LOADS). The loads
are split along the longer side of their spread at the rank that keeps the
counts even, and each tap, a clkinv_16 (CLOCK_TAP_CELL), is placed at the
mean place of its loads. The taps of a region are lettered a, b, c and so
on (clk_tap_r005a). The SRAM gates of a region are not counted among the
28 and hang from its tap a (Section 15.6). A region whose only loads are
SRAM gates gets a single tap a, placed at its first SRAM gate.

15.5 Gate level
---------------

Below its tap every register sink sees the same cells: one gate-level
cell, one leaf driver, then the sink. The SRAM clock pins differ, as
Section 15.6 describes. The gate-level cells are listed below.

============  ===============  =======================  ==========================
Cell          Master           GATE and SCE             Name
============  ===============  =======================  ==========================
Gate          as synthesized   enable, test_mode        unchanged
Copy          sdlclkp_4        the gate's two nets      <gate>_r<copy>
Matched cell  sdlclkp_4        tied high and tied low   clk_match_r<number>
SRAM gate     sdlclkp_4        enable, test_mode        unchanged
============  ===============  =======================  ==========================

The registers of each register gate are split into groups, each of which
one gate cell drives through at most three leaf drivers
(CLOCK_GATE_LEAVES) over at most 260 um of width plus height
(CLOCK_GATE_SPAN). A group that would need more leaf drivers is halved at
its median until it fits. Each group belongs to the region of its
centroid, and its gate cell is placed at that centroid, so every copy
belongs to one region. The group with the most registers keeps the
original gate cell, which moves to its centroid and keeps its name and
master. Every other group gets a new sdlclkp_4 on the same GATE and SCE
nets as the original. The RTL keeps one gate a group.

A copy is named after the original gate cell with _r and a three-digit
copy number appended, for example
``u_search.g_hyp[0].u_lane.u_clk_gate.u_cell_r005``. The copy number counts
the groups of that gate from 000 in ascending region order, and within a
region in the order of the split. The number of the group that keeps the
original is left out. The number is not a region, and a lane gate has
about 90 copies. The output net of a gate-level cell is
clk_gate_g<gate>_<copy>_net, where <gate> is the gate's place among the
register gates on the ``clk`` net.

The ungated registers are grouped by the same rules, and each group hangs
from a matched cell. It is an sdlclkp_4, the master of the copies, whose
GATE pin is tied high and SCE pin tied low by a conb_1 of its own
(clk_match_r<number>_tie). It never closes and has a gate's delay at every
corner, so the ungated branches need no balancing buffers. The number of
clk_match_r<number> counts the matched cells of the whole block from 000
in region order, and is not a region either.

The clock-gate monitor is not locked with the testbench, so it can count
copies. On a netlist, scripts/gate_clones.py lists every sdlclkp cell that
is not one of the monitor's 40 gates. A cell named <gate>_r and three
digits is a copy, counted under its gate, when its GATE and SCE nets come
from the original's nets through buffers or inverter pairs at most. A cell
named clk_match_r and three digits is a matched cell when a tie cell holds
its GATE high and its SCE is tied low or driven from test_mode. A copy of
an SRAM gate, a copy on other nets and any other gate cell stop the
listing. The monitor then requires every copy, like its gate, to be seen
open and closed in every run, and lists the matched cells apart, each of
which must pulse in every ``clk`` cycle of the functional mode. ``make
gate-check-clones-bad`` shows the listing and the monitor failing on bad
copies.

One routed layout with 561 copies and 114 matched cells passed the
sign-off's rtl and equivalence checks, the scan shift and reset runs and
the monitor in 12 of 12 runs. Its slack and clock-slew checks failed, and
the flow was mended for both without a new sign-off run. The project's own
equivalence proof gave no answer on it, with 1,004 gate cells that have no
partner in the RTL (run record Clock distribution, section 7). The gates
are therefore to be split per region in the RTL, one gate wrapper a region
on a shared enable, so that every gate cell of the layout has its partner.
That split is not yet made.

15.6 SRAM clock pins
--------------------

Each of the 20 SRAM clock pins keeps its own gate and a buf_12 in front of
it (Section 11.2). The script sets every SRAM gate to sdlclkp_4 and places
it 20 um in front of its pin, and the buf_12 (sram_clock_driver_<n>) 12 um
in front of the pin on the same side. The gate drives only the buffer, so
its output net is a trunk, and the buffer is the pin's leaf level. SRAM
gates are never copied.

The SRAM gates of a region hang from the region's tap a through two
clkinv_1 in series (clk_sram_r<region>_a, then clk_sram_r<region>), placed
at the region's centre. The pair keeps the sense of the edge and gives the
light SRAM branches a delay that sizing can set, since a gate that drives
one buf_12 would otherwise come early. The script stops if an SRAM clock
pin is not driven by a clock gate, if ``clk`` reaches a cell that is
neither a gate nor a register, or if a register gate drives anything but
registers.

15.7 Leaf level
---------------

Below each gate-level cell the group's sinks are split into leaves of at
most 24 sinks (CLOCK_LEAF_SINKS) over at most 120 um of width plus height
(CLOCK_LEAF_SPAN), each cut along the longer side at the rank that keeps
the counts even. Each leaf is driven by a clock buffer at the centroid of
its sinks, a clkbuf_8 for more than 8 sinks and a clkbuf_4 otherwise. The
drivers are named clk_leaf_r<region>_g<gate>_<copy>_<n> below a gate or
copy and clk_leaf_r<region>_m<number>_<n> below a matched cell, and the
flow's clock report reads a sink's region from that name. The leaf nets are the
last level and may use met1 and met2. Every net above them, the gate and
SRAM inverter outputs included, is a trunk and is routed on met3 and met4
alone.

``make leaf-wire`` compared the 2,458 routed leaf nets of release 1.3.1
with the flow's estimate (run record Clock distribution, section 4). Their
wire capacitance came to 1.05 times the estimate both in and outside the
band, and their length to 1.29 times. Band sinks arrived 19 ps before the
others when routed, against 16 ps after them in the estimate. The release
1.0.1 figures of review finding 32 (0.113 ns estimated, 0.297 ns routed)
do not recur, so the tree is sized on the flow's own estimate with no
factor for the band.

15.8 Sizing, routing rule and trim
----------------------------------

The tree builder builds only the ``pclk`` tree and keeps the ``clk`` tree
as built. After it, the constraints are read again, so that the port
budgets count from the registers' mean, and the designed levels are sized
in two rounds, each going over the taps, the SRAM inverters, the
gate-level cells and the leaf drivers in that order. The gate level covers
every sdlclkp cell, whether gate, copy, matched cell or SRAM gate. Each
cell takes the master that brings the mean arrival of the register and
SRAM clock pins below it nearest the registers' mean at ss, on the
following conditions.

* The gain is at least 2 ps.
* The offset at ff stays within 0.08 ns (CLOCK_SIZE_FAST_LIMIT), or within
  the offset at ss where that is larger.
* No sink below a leaf driver has a clock slew above 0.20 ns at ss
  (CLOCK_SINK_SLEW), which stands for the sign-off's 150 ps at tt.
* No other sized cell has an output slew above 0.35 ns (CLOCK_STAGE_SLEW).

The masters open to each level are listed below. The root, trunk and
top-tree inverters keep their size.

=============  ======================================================
Level          Masters
=============  ======================================================
Tap            clkinv_1, 2, 4, 8 and 16, inv_12
SRAM inverter  clkinv_1, 2 and 4, clkinvlp_2 and 4
Gate level     sdlclkp_1, 2 and 4
Leaf driver    clkbuf_1, 2, 4, 8 and 16, clkdlybuf4s15, s18, s25 and
               s50 in sizes 1 and 2
=============  ======================================================

A light leaf can thus take a clock delay buffer and come no earlier than
the others without a stage of its own. Resized cells are legalized, and
resized taps and SRAM inverters are placed FIRM again. Design and timing repair follow with the
flow's margins (0.25 ns for setup, 0.10 ns for hold).

The root's output net and every trunk, top-tree and tap output net keep
twice the layer's spacing (CLOCK_TOP_SPACING) through a non-default rule,
which cuts their coupling to neighbours. The run record found that the
rule moves the routed mean by less than 0.05 ns. No wire is made FIXED,
because fixed wires stall the router, and a routing hook holds every trunk
net to met3 and met4 before each detailed route.

After detailed routing the layout is extracted as the final report
extracts it, and the sizing runs once more on the extracted parasitics,
over the same levels and masters, up or down, in one pass. A cell is tried
only where the mean of its sinks lies more than 0.05 ns (CLOCK_TRIM_WINDOW)
from the registers' mean at ss, or where a slew limit is broken. The trim
moves clock arrivals after the flow's hold repair, so where the worst hold
slack is then below 0.10 ns (CLOCK_TRIM_HOLD), hold is repaired again to
that margin. Resized and added cells are legalized with every other cell
held in place, their nets are routed again and the layout is extracted
again. The trim writes each tap's sinks before and after (count, mean,
earliest and latest offset at ss, and the masters of the tap and of the
SRAM inverters) to clock_trim.txt in the reports, and the trunk pin access
repair runs after it. The structure, not the trim, sets the latency.

15.9 Shift mode and pclk
------------------------

Shift mode uses the same tree. ``test_mode`` drives the SCE pin of every
gate, and each copy shares its original's SCE net, so every gate and copy
is open in shift, while the matched cells are always open. The copies and
matched cells are therefore timed in both modes. None of them is a scan
cell, so the chains stay as stitched, by location. ``pclk`` keeps a small
tree of the tree builder's own, built with sink clustering and no
non-default rule.

15.10 Latency budget and status
-------------------------------

In a balanced tree every sink carries the delay of the farthest branch.
Review finding 28 budgeted the path from the ``clk`` pin to the far
corner, about 4.2 mm, at the slow library's 0.33 ns/mm, and added the gate
and one leaf level. The run record Clock distribution, section 6, replaces
those estimates with the swept figures and the stages of a median path of
the routed tree, as listed below.

================================  ===================  ========================
Part                              Finding 28           Routed, ss
================================  ===================  ========================
Trunk and top tree, about 4.2 mm  1.4 ns + root stage  2.25 ns, pin to tap input
Tap                               none                 0.38 ns
Gate                              0.31 ns              0.45 to 0.52 ns
One leaf level                    0.32 to 0.45 ns      0.35 to 0.44 ns
Sum                               2.3 to 2.5 ns        3.5 to 3.6 ns
================================  ===================  ========================

Four things set the figure. Every stage costs 0.3 to 0.44 ns at ss,
because a clkinv_16 that drives a branching stage (two arms of 500 to
770 um and the next inverters' inputs, 0.2 to 0.37 pF) needs that long,
and the centre, three top-tree levels and the tap stand between the
trunk and the gate level. The gate level needs a tap stage, since about
560 copies and matched cells present about 2.5 pF of clock pins before
their wire, which no top-tree inverter can drive. A gate copy costs 0.45
to 0.52 ns even with two or three leaves, since sdlclkp_4 takes 0.34 ns
at ss from clock to output before any load. Balance costs latency too,
because the light branches come early and can only be slowed to the mean,
which raised the mean by 0.04 to 0.09 ns.

Load cells bring every node above the taps and every gate-level cell to
the same load (run record Clock distribution, section 10). They close the
skew bound, and raise the mean by about 0.15 ns. The targets of the
designed tree are listed below against its layout at commit eb2fb75 (run
record Clock distribution, sections 11 and 14), on which the sign-off's
clocks, slack and power checks ran alone and no whole sign-off ran.

=============================================  ===========  ===================================
Target                                         Limit        Designed layout (eb2fb75)
=============================================  ===========  ===================================
Mean register latency at ss (clock report)     <= 2.70 ns   3.847 ns (1.614 ns at ff)
Every register and SRAM clock pin to the mean  <= 0.192 ns  0.161 ns at ss, 0.065 ns at ff
Setup at ss, hold at ss and ff (sign-off)      >= 0         +0.267 ns at ss, +0.052 ns at ff
Clock network power, workload at ss            <= 13.50 mW  21.82 mW
Cell power, workload at ss                     <= 35.31 mW  43.34 mW
Every other check of release 1.3.1             as at 1.3.1  not run
=============================================  ===========  ===================================

Neither the 2.70 ns target nor the power limit is met. The routed
register means of the structures tried lie between 3.605 and 4.019 ns at
ss before the load cells and at 3.847 ns with them, all above the tree
builder's 3.476 ns at release 1.3.1 and 3.598 ns on the folded sources.
The one depth below every tap costs power in every cycle: each gate copy
and matched cell is clocked whether or not its group is enabled, and the
leaf drivers are twice as many as in the tree builder's tree. The default
flow therefore keeps the tree builder's tree, and the views, the
integration notes and the insertion delays stay those of release 1.3.1.
If three different, well-founded structures miss 2.70 ns, the best figure
is listed with what limits it, and the release goes on.
