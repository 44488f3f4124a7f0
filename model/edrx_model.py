# ============================================================================
# edrx_model.py : bit-exact reference model of the receiver
# ============================================================================

from dataclasses import dataclass, field

import bisect
import re
from pathlib import Path

import numpy as np

# ---------------------------------------------------------------- geometry
def package_value(name, path=Path(__file__).resolve().parent.parent / "rtl" / "edrx_pkg.sv"):
    """A localparam of the RTL package, so that the model follows its sizing."""
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, path.read_text())
    if match is None:
        raise RuntimeError(f"{name} not found in {path}")
    return int(match.group(1))


NUM_HYP = package_value("NUM_HYP")
BINS = 496
SYMS_PER_SEG = 8
SEGS_PER_GRP = 4
SYMS_PER_GRP = SYMS_PER_SEG * SEGS_PER_GRP
GROUP_CHIPS = SYMS_PER_GRP * BINS
CHIP_MOD = 1 << 24

CORR_MAX = (1 << 14) - 1
SFD_COUNT_MOD = 256
FF_LIMIT = 63488
PHR_SYMBOLS = 19
SFD_MAGNITUDE = (0, 1, 0, 1, 1, 0, 0, 1)

# SFD detector: profile activation by NUM_HYP and lead in clk cycles,
# switch spacing in chips, early/late loop limit, largest timing carried
# across a switch
PROFILE_CYCLES = {2: 554, 3: 555, 4: 555, 5: 556, 6: 556, 7: 556}
LEAD_CYCLES = 15
SWITCH_CHIPS = 248
LOOP_LIMIT = 3
LOOP_REACH = 2
LOOP_MARGIN = 4
LOCK_SYMBOLS = 3
CARRY_LIMIT = 4
PATH_REACH = 2

# data rates: symbol length and burst length in chips
RATE_850K = 1
RATE_6M8 = 2
SYMBOL_CHIPS = {RATE_850K: 512, RATE_6M8: 64}
BURST_CHIPS = {RATE_850K: 16, RATE_6M8: 2}

# PHR position codes of p0 to p12
PHR_CODES = (3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, 18)

# ---------------------------------------------------------------- register map
REG_CTRL = 0x000
REG_CODE = 0x004
REG_DET_RATIO = 0x008
REG_FP_CFG = 0x00C
REG_SCR_SEED = 0x010
REG_SFD_TIMEOUT = 0x014
REG_DRIFT = 0x020
REG_STATUS = 0x040
REG_CORE_STATE = 0x044
REG_DET_INFO = 0x048
REG_DET_SUM = 0x04C
REG_SEARCH_CYCLES = 0x050
REG_FIRST_PATH = 0x054
REG_TIMESTAMP = 0x058
REG_PHR = 0x05C
REG_FRAMES = 0x060
REG_SEARCH_STATS = 0x064


@dataclass(frozen=True)
class Config:
    code_mag: int = 0
    det_ratio: int = 0x30
    fp_frac: int = 0x40
    fp_floor: int = 0
    scr_seed: int = 0
    sfd_timeout: int = 80
    drift: tuple = (-16, -8, 0, 8, 16, 24, -24)
    num_hyp: int = field(default_factory=lambda: NUM_HYP)

    def code_taps(self):
        return np.array([(self.code_mag >> k) & 1 for k in range(31)], dtype=np.int64)

    def steps(self):
        return [saturate_drift(d) for d in self.drift[:self.num_hyp]]

    def register_writes(self):
        writes = [
            (REG_CODE, self.code_mag & 0x7FFFFFFF),
            (REG_DET_RATIO, self.det_ratio & 0xFF),
            (REG_FP_CFG, (self.fp_frac & 0xFF) | ((self.fp_floor & 0x3FFF) << 16)),
            (REG_SCR_SEED, self.scr_seed & 0x7FFF),
            (REG_SFD_TIMEOUT, self.sfd_timeout & 0xFF),
        ]
        for h, step in enumerate(self.drift):
            writes.append((REG_DRIFT + 4 * h, step & 0xFFFFFFFF))
        return writes


def saturate_drift(step):
    return max(-32, min(32, step))


# ============================================================================
# Search datapath
# ============================================================================

def segment_profiles(energy, group_start):
    """S(s, n) of the group whose first chip is group_start."""
    chips = np.asarray(energy[group_start:group_start + GROUP_CHIPS], dtype=np.int64)
    if len(chips) != GROUP_CHIPS:
        raise ValueError("group runs past the end of the samples")
    return chips.reshape(SEGS_PER_GRP, SYMS_PER_SEG, BINS).sum(axis=1)


def drift_shift(segment, step):
    return (segment * step + 8) // 16


def combined_profile(seg_prof, step):
    prof = np.zeros(BINS, dtype=np.int64)
    for s in range(SEGS_PER_GRP):
        prof += np.roll(seg_prof[s], -drift_shift(s, step))
    return prof


def correlate(prof, code_taps):
    corr = np.zeros(BINS, dtype=np.int64)
    for k in range(31):
        if code_taps[k]:
            corr += np.roll(prof, -16 * k)
    return np.minimum(corr, CORR_MAX)


def lane_peak(corr):
    t = int(np.argmax(corr))
    return int(corr[t]), t


@dataclass
class GroupResult:
    hit: bool
    phase: int
    hyp: int
    peak: int
    total: int
    step: int
    corr: np.ndarray
    lane_peaks: list
    lane_phases: list
    start: int = 0

    def det_info(self):
        return ((int(self.hit) << 31) | ((self.hyp & 7) << 28)
                | ((self.phase & 0x1FF) << 16) | (self.peak & 0x3FFF))

    def det_sum(self):
        return self.total & 0x7FFFF


def detect_group(seg_prof, cfg):
    taps = cfg.code_taps()
    steps = cfg.steps()
    corrs = []
    peaks = []
    phases = []
    total = 0
    for step in steps:
        prof = combined_profile(seg_prof, step)
        total = int(prof.sum())
        corr = correlate(prof, taps)
        peak, phase = lane_peak(corr)
        corrs.append(corr)
        peaks.append(peak)
        phases.append(phase)
    # equal peaks: smallest step magnitude, then lowest hypothesis
    hyp = min(range(len(steps)), key=lambda h: (-peaks[h], abs(steps[h]), h))
    hit = BINS * peaks[hyp] > cfg.det_ratio * total
    return GroupResult(hit, phases[hyp], hyp, peaks[hyp], total, steps[hyp],
                       corrs[hyp], peaks, phases)


# ============================================================================
# Channel profile, first path and weights
# ============================================================================

def path_difference(corr):
    corr = np.asarray(corr, dtype=np.int64)
    return corr - np.roll(corr, 16)


def first_path(corr, phase, frac, floor):
    diff = path_difference(corr)
    ref = int(diff[phase])
    for u in range(16):
        t = (phase - 15 + u) % BINS
        if 256 * int(diff[t]) > frac * ref and int(diff[t]) > floor:
            return t
    return phase


def window_weights(corr, first):
    diff = path_difference(corr)
    pos = [max(int(diff[(first + j) % BINS]), 0) for j in range(16)]
    top = max(pos)
    if top == 0:
        return [15] + [0] * 15
    shift = 0
    while (top >> shift) > 15:
        shift += 1
    return [p >> shift for p in pos]


def drift_offset(step, symbol):
    return (step * (symbol - 4) + 64) // 128


@dataclass
class Reference:
    group_start: int
    first: int
    step: int
    weights: list
    result: GroupResult

    def boundary(self, symbol):
        return self.group_start + BINS * symbol + self.first + drift_offset(self.step, symbol)

    def symbol_at(self, chip):
        """Symbol whose window [b(m), b(m+1)) holds chip."""
        m = (chip - self.group_start - self.first) // BINS
        while self.boundary(m) > chip:
            m -= 1
        while self.boundary(m + 1) <= chip:
            m += 1
        return m

    def first_boundary_from(self, chip):
        m = self.symbol_at(chip)
        if self.boundary(m) < chip:
            m += 1
        return m


def path_lead(ref):
    """Chips from the code phase back to the first path, 0 to 15."""
    return (ref.result.phase - ref.first) % BINS


def carried(old, old_stop, fresh, fresh_stop, locked):
    """A switch keeps the old grid's end of the symbol when the detector is
    locked, that end, taken before the move decided after the previous
    symbol, lies within CARRY_LIMIT chips of b'(n), and the first path lies
    as far before the code phase in both profiles, within one chip."""
    return (locked and abs(old_stop - fresh_stop) <= CARRY_LIMIT
            and abs(path_lead(old) - path_lead(fresh)) <= 1)


def make_reference(result, cfg):
    first = first_path(result.corr, result.phase, cfg.fp_frac, cfg.fp_floor)
    weights = window_weights(result.corr, first)
    return Reference(result.start, first, result.step, weights, result)


# ============================================================================
# SFD detector
# ============================================================================

def symbol_energies(energy, start, stop, weights, code_taps):
    """Es and En of one symbol window; offsets of 496 and beyond are ignored."""
    sig, noise, _ = window_energies(energy, start, stop, weights, code_taps)
    return sig, noise


def window_energies(energy, start, stop, weights, code_taps):
    """Es, En and the shifted signal energies of one symbol window. shifted[p]
    for p = -2..2 weights each chip with the signal weight of offset q - p,
    the window moved p chips (p < 0 earlier); shifted[0] is Es."""
    def signal_weight(p):
        if 0 <= p < BINS and code_taps[p // 16]:
            return weights[p % 16]
        return 0

    sig = 0
    noise = 0
    shifted = {p: 0 for p in range(-LOOP_REACH, LOOP_REACH + 1)}
    for a in range(start, min(stop, start + BINS)):
        q = a - start
        e = int(energy[a])
        term = weights[q % 16] * e
        if code_taps[q // 16]:
            sig += term
        else:
            noise += term
        for p in shifted:
            shifted[p] += signal_weight(q - p) * e
    return sig, noise, shifted


def path_sums(energy, start, stop, code_taps):
    """Chip sums of the last SFD symbol for its first path: paths[j] sums the
    chips at offset j from the start of every code position with abs(c) = 1,
    j = -2..2, and zero sums the chips of the zero code positions, both over
    the chips of the symbol with offset q below 496."""
    paths = {j: 0 for j in range(-PATH_REACH, PATH_REACH + 1)}
    zero = 0
    for a in range(start, min(stop, start + BINS)):
        q = a - start
        e = int(energy[a])
        if not code_taps[q // 16]:
            zero += e
        for j in paths:
            k, r = divmod(q - j, 16)
            if r == 0 and 0 <= k < len(code_taps) and code_taps[k]:
                paths[j] += e
    return paths, zero


def first_chip(start, paths, zero, frac):
    """rx_timestamp of a match in the symbol that starts at chip start: the
    first path of that symbol, 496 chips on. It is the first offset j whose
    sum exceeds frac/256 of the largest and about twice the mean sum of a
    zero code position (zero >> 3), or 0 when none does."""
    top = max(paths.values())
    for j in sorted(paths):
        if 256 * paths[j] > frac * top and paths[j] > (zero >> 3):
            return (start + BINS + j) % CHIP_MOD
    return (start + BINS) % CHIP_MOD


def loop_step(shifted):
    """Early/late vote of one symbol decided 1: +1 later, -1 earlier. Each
    side is the larger of its two shifted energies, and it must beat Es by
    1/16 of Es, so that a pulse split over two chips does not walk the
    window on near-ties."""
    sig = shifted[0]
    late = max(shifted[1], shifted[2])
    early = max(shifted[-1], shifted[-2])
    bar = sig + (sig >> LOOP_MARGIN)
    if late > bar and late > early:
        return 1
    if early > bar and early > late:
        return -1
    return 0


def step_count(votes, step):
    """Count after a symbol that ends with a drift step of sign step: the step
    moves the window itself, so a count that leans its way restarts."""
    return 0 if votes * step >= 0 else votes


class SfdDetector:
    def __init__(self):
        self.history = [1] * 8
        self.loaded = False
        self.ref_avg = 0
        self.noise_avg = 0
        self.trace = []
        self.moves = []

    def rescale(self, old_weights, new_weights):
        """A refreshed profile changes the weights' scale: scale both averages."""
        old_sum = sum(old_weights)
        new_sum = sum(new_weights)
        self.ref_avg = (self.ref_avg * new_sum) // old_sum
        self.noise_avg = (self.noise_avg * new_sum) // old_sum

    def symbol(self, sig, noise, peak=None):
        """One symbol. The decision and R take the largest of the five shifted
        energies, so that a window two chips off a single path still reads 1."""
        if not self.loaded:
            self.ref_avg = sig
            self.noise_avg = noise
            self.loaded = True
            self.trace.append((sig, noise, None))
            return False
        if peak is None:
            peak = sig
        scaled = self.noise_avg + (self.noise_avg >> 4) + (self.noise_avg >> 8)
        threshold = (self.ref_avg + scaled) >> 1
        self.threshold = threshold
        bit = 1 if peak > threshold else 0
        # a preamble must stand 3/8 above the noise before a match counts
        qualified = self.ref_avg > scaled + (scaled >> 2) + (scaled >> 3)
        self.noise_avg += (noise - self.noise_avg) >> 3
        if bit:
            self.ref_avg += (peak - self.ref_avg) >> 3
        self.history = self.history[1:] + [bit]
        self.trace.append((sig, noise, bit))
        return qualified and tuple(self.history) == SFD_MAGNITUDE


# ============================================================================
# Data phase
# ============================================================================

def scrambler_outputs(state, steps):
    out = []
    for _ in range(steps):
        s = ((state >> 13) ^ (state >> 14)) & 1
        state = ((state << 1) | s) & 0x7FFF
        out.append(s)
    return out, state


def hop_position(state, burst):
    """Hop position and the state after the symbol's burst steps. A 2-chip
    burst takes its third hop bit from the next symbol's first output."""
    outs, _ = scrambler_outputs(state, max(3, burst))
    _, state = scrambler_outputs(state, burst)
    return outs[0] + 2 * outs[1] + 4 * outs[2], state


def spread_weights(weights, burst):
    return [sum(weights[j] for j in range(max(0, u - burst + 1), min(u, 15) + 1))
            for u in range(burst + 15)]


def half_energy(energy, start, spread):
    total = 0
    for u, g in enumerate(spread):
        if g:
            a = start + u
            if 0 <= a < len(energy):
                total += g * int(energy[a])
    return total


class Demodulator:
    def __init__(self, energy, start, weights, step, seed):
        self.energy = energy
        self.x = start
        self.weights = weights
        self.step = step
        self.state = seed & 0x7FFF
        self.counter = 0
        self.accum = 0
        self.trace = []

    def symbol(self, rate):
        length = SYMBOL_CHIPS[rate]
        burst = BURST_CHIPS[rate]
        hop, self.state = hop_position(self.state, burst)
        spread = spread_weights(self.weights, burst)
        e = {}
        for v in (0, 1):
            y = self.x + v * length // 2 + hop * burst
            for late in (-1, 0, 1):
                e[v, late] = half_energy(self.energy, y + late, spread)
        bit = 1 if e[1, 0] > e[0, 0] else 0

        move = 0
        if e[bit, 1] > e[bit, -1]:
            self.counter += 1
        elif e[bit, 1] < e[bit, -1]:
            self.counter -= 1
        if self.counter == 4:
            move += 1
            self.counter = 0
        elif self.counter == -4:
            move -= 1
            self.counter = 0

        self.accum += self.step * length
        while self.accum >= FF_LIMIT:
            self.accum -= FF_LIMIT
            move += 1
        while self.accum <= -FF_LIMIT:
            self.accum += FF_LIMIT
            move -= 1

        self.trace.append((self.x, hop, e[0, 0], e[1, 0], bit, move))
        self.x += length + move
        return bit


# ============================================================================
# PHR
# ============================================================================

def phr_check_bits(data_bits):
    """C0 to C5 of the 13 data bits p0 to p12."""
    checks = []
    for k in range(5):
        c = 0
        for i, v in enumerate(PHR_CODES):
            if (v >> k) & 1:
                c ^= data_bits[i]
        checks.append(c)
    c5 = 0
    for b in list(data_bits) + checks:
        c5 ^= b
    return checks + [c5]


def phr_encode(data_bits):
    c = phr_check_bits(data_bits)
    return list(data_bits) + [c[5], c[4], c[3], c[2], c[1], c[0]]


def phr_fields(rate, length, ranging=0, preamble_code=1):
    bits = [0] * 13
    bits[0] = (rate >> 1) & 1
    bits[1] = rate & 1
    for i in range(7):
        bits[2 + i] = (length >> (6 - i)) & 1
    bits[9] = ranging
    bits[11] = (preamble_code >> 1) & 1
    bits[12] = preamble_code & 1
    return bits


@dataclass
class PhrResult:
    bits: list
    ok: bool
    corrected: bool
    rate: int
    length: int

    def register(self):
        value = sum(b << i for i, b in enumerate(self.bits))
        return value | (int(self.ok) << 24) | (int(self.corrected) << 25)


def phr_check(received):
    bits = list(received)
    data = bits[:13]
    recv = [bits[18], bits[17], bits[16], bits[15], bits[14]]
    calc = phr_check_bits(data)[:5]
    syndrome = sum((calc[k] ^ recv[k]) << k for k in range(5))
    parity = 0
    for b in bits:
        parity ^= b
    ok = True
    corrected = False
    if parity == 1:
        corrected = True
        if syndrome == 0:
            bits[13] ^= 1
        elif syndrome in (1, 2, 4, 8, 16):
            k = syndrome.bit_length() - 1
            bits[18 - k] ^= 1
        elif syndrome in PHR_CODES:
            bits[PHR_CODES.index(syndrome)] ^= 1
        else:
            ok = False
            corrected = False
    elif syndrome != 0:
        ok = False
    rate = (bits[0] << 1) | bits[1]
    length = 0
    for i in range(7):
        length = (length << 1) | bits[2 + i]
    if rate not in (RATE_850K, RATE_6M8) or length == 0:
        ok = False
    return PhrResult(bits, ok, corrected and ok, rate, length)


# ============================================================================
# RS(63,55) over GF(64)
# ============================================================================

GF_EXP = [0] * 126
GF_LOG = [0] * 64
_value = 1
for _i in range(63):
    GF_EXP[_i] = _value
    GF_EXP[_i + 63] = _value
    GF_LOG[_value] = _i
    _value <<= 1
    if _value & 0x40:
        _value ^= 0x43


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_div(a, b):
    if a == 0:
        return 0
    return GF_EXP[(GF_LOG[a] - GF_LOG[b]) % 63]


def gf_pow(power):
    return GF_EXP[power % 63]


def poly_eval(coeffs, x):
    """coeffs[i] is the coefficient of x^i."""
    y = 0
    for c in reversed(coeffs):
        y = gf_mul(y, x) ^ c
    return y


def rs_generator():
    g = [1]
    for j in range(1, 9):
        root = gf_pow(j)
        nxt = [0] * (len(g) + 1)
        for i, c in enumerate(g):
            nxt[i + 1] ^= c
            nxt[i] ^= gf_mul(c, root)
        g = nxt
    return g


RS_GEN = rs_generator()


def rs_encode(info):
    """Sent order: the k information symbols, then 8 parity symbols."""
    k = len(info)
    if not 1 <= k <= 55:
        raise ValueError("RS block holds 1 to 55 information symbols")
    rem = [0] * 8
    for sym in info:
        feedback = sym ^ rem[7]
        rem = [0] + rem[:7]
        if feedback:
            for i in range(8):
                rem[i] ^= gf_mul(feedback, RS_GEN[i])
    return list(info) + [rem[7 - i] for i in range(8)]


@dataclass
class RsResult:
    info: list
    ok: bool
    degree: int
    roots: int
    errors: int


def rs_syndromes(received):
    n = len(received)
    coeffs = [received[n - 1 - p] for p in range(n)]
    return [poly_eval(coeffs, gf_pow(j)) for j in range(1, 9)]


def berlekamp_massey(synd):
    locator = [1] + [0] * 8
    prev = [1] + [0] * 8
    length = 0
    gap = 1
    last = 1
    for r in range(8):
        delta = synd[r]
        for i in range(1, length + 1):
            delta ^= gf_mul(locator[i], synd[r - i])
        if delta == 0:
            gap += 1
            continue
        scale = gf_div(delta, last)
        if 2 * length <= r:
            saved = list(locator)
            for i in range(9 - gap):
                locator[i + gap] ^= gf_mul(scale, prev[i])
            length = r + 1 - length
            prev = saved
            last = delta
            gap = 1
        else:
            for i in range(9 - gap):
                locator[i + gap] ^= gf_mul(scale, prev[i])
            gap += 1
    return locator, length


def rs_decode(received):
    n = len(received)
    k = n - 8
    synd = rs_syndromes(received)
    if not any(synd):
        return RsResult(list(received[:k]), True, 0, 0, 0)
    locator, degree = berlekamp_massey(synd)
    if degree > 4:
        return RsResult(list(received[:k]), False, degree, 0, 0)

    roots = [p for p in range(n) if poly_eval(locator, gf_pow(-p)) == 0]
    if len(roots) != degree:
        return RsResult(list(received[:k]), False, degree, len(roots), 0)

    evaluator = [0] * 8
    for i in range(8):
        for j in range(i + 1):
            evaluator[i] ^= gf_mul(synd[j], locator[i - j])
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, 9)]
    fixed = list(received)
    for p in roots:
        inv = gf_pow(-p)
        value = gf_div(poly_eval(evaluator, inv), poly_eval(derivative, inv))
        fixed[n - 1 - p] ^= value
    return RsResult(fixed[:k], True, degree, len(roots), len(roots))


# ---------------------------------------------------------------- payload layout
def payload_symbols(data):
    bits = []
    for byte in data:
        bits += [(byte >> i) & 1 for i in range(8)]
    bits += [0] * (-len(bits) % 6)
    return [sum(bits[6 * s + i] << i for i in range(6)) for s in range(len(bits) // 6)]


def block_sizes(length):
    n = -(-8 * length // 6)
    sizes = [55] * (n // 55)
    if n % 55:
        sizes.append(n % 55)
    return sizes


def payload_encode(data):
    """Data bits of the payload, in order of transmission."""
    symbols = payload_symbols(data)
    bits = []
    pos = 0
    for k in block_sizes(len(data)):
        for sym in rs_encode(symbols[pos:pos + k]):
            bits += [(sym >> i) & 1 for i in range(6)]
        pos += k
    return bits


def symbols_to_bytes(symbols, length):
    bits = []
    for sym in symbols:
        bits += [(sym >> i) & 1 for i in range(6)]
    return [sum(bits[8 * b + i] << i for i in range(8)) for b in range(length)]


def payload_decode(bits, length):
    symbols = [sum(bits[6 * s + i] << i for i in range(6)) for s in range(len(bits) // 6)]
    info = []
    results = []
    pos = 0
    for k in block_sizes(length):
        res = rs_decode(symbols[pos:pos + k + 8])
        results.append(res)
        info += res.info
        pos += k + 8
    return symbols_to_bytes(info, length), results


# ============================================================================
# Receiver
# ============================================================================

EV_SFD = 1
EV_BYTE = 2
EV_TERM = 3


@dataclass
class Event:
    kind: int
    value: int = 0
    last: bool = False
    error: bool = False
    chip: int = 0

    def word(self):
        if self.kind == EV_SFD:
            return (EV_SFD << 60) | (self.value & 0xFFFFFF)
        if self.kind == EV_BYTE:
            return (EV_BYTE << 60) | (int(self.error) << 9) | (int(self.last) << 8) | self.value
        return EV_TERM << 60


@dataclass
class Timing:
    """Latencies of the implementation, in chips after the chip named.
    With word_cycle, the pin cycle of every input word, profiles become
    active PROFILE_CYCLES[num_hyp] after their group's last word and
    boundaries are in time by the specification's cycle rule instead."""
    arm: int = 2400
    result: int = 960
    restart: int = 2000
    word_cycle: object = None

    def activation(self, group_end, num_hyp=NUM_HYP):
        """Chip at which the profile of the group ending at group_end becomes
        active, and the first chip that is in time for it. A boundary that
        starts the first symbol is in time from that chip on, and one that
        ends a symbol from the chip after it."""
        if self.word_cycle is None:
            chip = group_end + self.arm
            return chip, chip
        cycles = self.word_cycle
        active = cycles[group_end // 8 - 1] + PROFILE_CYCLES[num_hyp]
        word = bisect.bisect_left(cycles, active)
        lead = bisect.bisect_left(cycles, active + LEAD_CYCLES) + 2
        return 8 * word, 8 * lead


@dataclass
class FrameRecord:
    match_chip: int
    timestamp: int
    reference: Reference
    phr: PhrResult = None
    blocks: list = field(default_factory=list)
    data: list = field(default_factory=list)
    end_chip: int = 0
    block_ends: list = field(default_factory=list)
    demod: object = None
    sfd_trace: list = field(default_factory=list)
    data_start: int = 0


@dataclass
class SwitchRecord:
    """A new profile taking effect in the SFD: the start of the symbol in
    progress, the new reference, its boundary b'(n) and whether the old
    timing was carried."""
    start: int
    reference: Reference
    symbol: int
    carried: bool


@dataclass
class StateChange:
    """A change of state that SEARCH_STATS counts: SEARCH to SFD, or SFD to
    SEARCH on the timeout. chip is where the model places it, group_end the
    end of the group whose result set it up, symbols the timeout's length."""
    chip: int
    group_end: int
    symbols: int = 0


def search_stats(detections, timeouts):
    """SEARCH_STATS for the numbers of changes; both fields wrap."""
    return ((timeouts & 0xFFFF) << 16) | (detections & 0xFFFF)


# ---------------------------------------------------------------- SFD timer
def sfd_symbol_count(symbols, sfd_timeout):
    """Symbol count of the SFD timer after the given number of symbols since
    the last detection result. It holds at a nonzero SFD_TIMEOUT and wraps at
    256 when SFD_TIMEOUT is 0."""
    if sfd_timeout == 0:
        return symbols % SFD_COUNT_MOD
    return min(symbols, sfd_timeout)


def sfd_timed_out(symbols, sfd_timeout):
    """SFD_TIMEOUT = 0 disables the timeout."""
    return sfd_timeout != 0 and sfd_symbol_count(symbols, sfd_timeout) >= sfd_timeout


def timeout_symbols(sfd_timeout):
    """Symbols from a detection result to the timeout, or None when the
    count only wraps. One whole wrap of the count is tried."""
    for symbols in range(SFD_COUNT_MOD + 1):
        if sfd_timed_out(symbols, sfd_timeout):
            return symbols
    return None


@dataclass
class TimerSpan:
    """Chips that the SFD timer counts in the SFD state without a restart,
    from a detection result (start) to the next result or the end of the
    state (stop)."""
    start: int
    stop: int
    sfd_timeout: int

    @property
    def symbols(self):
        return (self.stop - self.start) // BINS

    @property
    def count(self):
        return sfd_symbol_count(self.symbols, self.sfd_timeout)

    @property
    def wraps(self):
        return self.symbols // SFD_COUNT_MOD if self.sfd_timeout == 0 else 0


@dataclass
class SfdStay:
    """One stay in the SFD state: its entry and exit chips, how it ended
    (match, timeout or stop) and the timer spans inside it."""
    entry: int
    exit: int
    end: str
    spans: list


class Receiver:
    def __init__(self, energy, timing=None):
        self.energy = np.asarray(energy, dtype=np.int64)
        self.timing = timing or Timing()
        self.groups = []
        self.frames = []
        self.events = []
        self.detections = []
        self.sfd_timeouts = []
        self.sfd_stays = []
        self.late_hits = []
        self.switches = []

    # -------------------------------------------------------------- session
    def run(self, start, stop, cfg, restart=None, stop_kind="end"):
        """Search from chip start until chip stop, where a disable, a core
        reset or the end of the samples ends the session."""
        stop = min(stop, len(self.energy))
        search_start = start
        while search_start is not None and search_start < stop:
            frame = self.search(search_start, stop, cfg)
            if frame is None:
                if stop_kind == "end":
                    self.late_hits += self._late
                return
            if not self.receive(frame, stop, cfg):
                if stop_kind == "disable":
                    self.events.append(Event(EV_TERM, chip=stop))
                return
            if restart is None:
                search_start = frame.end_chip + self.timing.restart
            else:
                search_start = restart(frame.end_chip)

    # -------------------------------------------------------------- search
    def search(self, start, stop, cfg):
        results = []
        g = 0
        while start + (g + 1) * GROUP_CHIPS + self.timing.result <= stop:
            seg = segment_profiles(self.energy, start + g * GROUP_CHIPS)
            res = detect_group(seg, cfg)
            res.start = start + g * GROUP_CHIPS
            results.append(res)
            g += 1
        taps = cfg.code_taps()

        symbols = timeout_symbols(cfg.sfd_timeout)

        def result_chip(res):
            return res.start + GROUP_CHIPS + self.timing.result

        def expiry(res):
            if symbols is None:
                return float("inf")
            return result_chip(res) + BINS * symbols

        def leave(chip, end):
            """Close the stay in SFD, with a timer span from every detection
            result that restarted the count."""
            restarts = [entry_result] + [result_chip(r) for r in results
                                         if r.hit and entry_result < result_chip(r) < chip]
            spans = [TimerSpan(a, b, cfg.sfd_timeout) for a, b in zip(restarts, restarts[1:] + [chip])]
            self.sfd_stays.append(SfdStay(entered, chip, end, spans))

        def searching_at_stop():
            self._log_groups(results, stop)
            self._late = self._late_hits(start, len(results), stop, cfg, pending)
            return None

        self._late = []
        pending = [r for r in results if r.hit]
        ref = None
        detector = None
        timeout = None
        timeout_group = None
        m = None
        deferred = None
        while True:
            activation = None
            if pending:
                activation, in_time = self.timing.activation(pending[0].start + GROUP_CHIPS, cfg.num_hyp)
            if ref is None:
                if activation is None or activation >= stop:
                    return searching_at_stop()
                res = pending.pop(0)
                self.detections.append(StateChange(activation, res.start + GROUP_CHIPS))
                entered = activation
                entry_result = result_chip(res)
                ref = make_reference(res, cfg)
                detector = SfdDetector()
                timeout = expiry(res)
                timeout_group = res.start + GROUP_CHIPS
                m = ref.first_boundary_from(in_time)
                shift = 0
                votes = 0
                decisions = []
                locked = False
                moved = 0
                sym_start = ref.boundary(m)
                continue

            sym_stop = ref.boundary(m + 1) + shift
            next_ref = ref
            next_m = m + 1
            switched = False
            fresh_end = False
            if deferred is not None:
                next_ref = deferred
                next_m = next_ref.first_boundary_from(sym_start + SWITCH_CHIPS)
                if not carried(ref, sym_stop - moved, next_ref, next_ref.boundary(next_m), locked):
                    sym_stop = next_ref.boundary(next_m)
                    fresh_end = True
                self.switches.append(SwitchRecord(sym_start, next_ref, next_m, not fresh_end))
                switched = True
                deferred = None
            # an end of a symbol is in time when its last chip is
            elif activation is not None and in_time < sym_stop and activation < stop:
                res = pending.pop(0)
                timeout = expiry(res)
                timeout_group = res.start + GROUP_CHIPS
                fresh = make_reference(res, cfg)
                n = fresh.first_boundary_from(sym_start + SWITCH_CHIPS)
                if fresh.boundary(n) > in_time:
                    next_ref = fresh
                    next_m = n
                    if not carried(ref, sym_stop - moved, fresh, fresh.boundary(n), locked):
                        sym_stop = fresh.boundary(n)
                        fresh_end = True
                    self.switches.append(SwitchRecord(sym_start, fresh, n, not fresh_end))
                    switched = True
                else:
                    # too late for this symbol: it ends on the old grid and
                    # the next one closes at the switch
                    deferred = fresh

            # A result before the timeout restarts it even while its profile
            # is still being written. One in the timeout's own chip does not.
            for res in pending:
                if res.start + GROUP_CHIPS + self.timing.result >= timeout:
                    break
                timeout = expiry(res)
                timeout_group = res.start + GROUP_CHIPS
            # A timeout of 1 to 3 symbols has ended before the first path is
            # ready, so the state stays in SFD for its entry cycle alone.
            if sym_start >= timeout and timeout < stop:
                chip = max(timeout, entered)
                self.sfd_timeouts.append(StateChange(chip, timeout_group, cfg.sfd_timeout))
                leave(chip, "timeout")
                ref = None
                deferred = None
                continue
            if sym_stop > stop:
                leave(stop, "stop")
                self._log_groups(results, stop)
                return None
            sig, noise, shifted = window_energies(self.energy, sym_start, sym_stop, ref.weights, taps)
            decided = detector.loaded
            if detector.symbol(sig, noise, max(shifted.values())):
                match_chip = sym_stop - 1
                leave(match_chip, "match")
                self._log_groups(results, match_chip)
                # rx_timestamp: the first path of the last SFD symbol, one
                # symbol on, or the new grid's boundary where the symbol ends
                # on it; the data phase starts at the symbol's end
                paths, zero = path_sums(self.energy, sym_start, sym_stop, taps)
                stamp = first_chip(sym_start, paths, zero, cfg.fp_frac)
                if fresh_end:
                    stamp = sym_stop % CHIP_MOD
                return FrameRecord(match_chip, stamp, next_ref, sfd_trace=detector.trace,
                                   data_start=sym_stop)
            # the decisions known when the next symbol starts, which leave out
            # this one's: the lock of a switch that ends the next symbol
            locked = any(decisions[-LOCK_SYMBOLS:])
            bit = decided and detector.trace[-1][2]
            if decided:
                decisions.append(bit)
            step = drift_offset(ref.step, m + 1) - drift_offset(ref.step, m)
            moved = 0
            if switched:
                votes = 0
            else:
                if bit:
                    votes += loop_step(shifted)
                if step:
                    votes = step_count(votes, step)
                if abs(votes) == LOOP_LIMIT:
                    # a drift step the same way at the end of one of the
                    # next three symbols stands for the move
                    move = votes // LOOP_LIMIT
                    ahead = drift_offset(ref.step, m + 4) - drift_offset(ref.step, m + 1)
                    if ahead * move <= 0:
                        shift += move
                        moved = move
                        detector.moves.append((sym_stop, move))
                    votes = 0
            if switched:
                # a carried end keeps the old grid's timing on the new grid
                detector.rescale(ref.weights, next_ref.weights)
                shift = sym_stop - next_ref.boundary(next_m)
                votes = 0
            ref = next_ref
            m = next_m
            sym_start = sym_stop

    def _late_hits(self, start, evaluated, stop, cfg, waiting):
        """Ends of the detecting groups that would leave SEARCH only after
        stop, because their result or profile is not ready by then."""
        ends = [r.start + GROUP_CHIPS for r in waiting]
        g = evaluated
        while start + (g + 1) * GROUP_CHIPS <= stop:
            if detect_group(segment_profiles(self.energy, start + g * GROUP_CHIPS), cfg).hit:
                ends.append(start + (g + 1) * GROUP_CHIPS)
            g += 1
        return ends

    def _log_groups(self, results, until):
        for r in results:
            if r.start + GROUP_CHIPS <= until:
                self.groups.append(r)

    # -------------------------------------------------------------- data phase
    def receive(self, frame, stop, cfg):
        self.frames.append(frame)
        self.events.append(Event(EV_SFD, frame.timestamp % CHIP_MOD, chip=frame.match_chip))
        ref = frame.reference
        demod = Demodulator(self.energy, frame.data_start, ref.weights, ref.step, cfg.scr_seed)
        frame.demod = demod

        phr_bits = []
        for _ in range(PHR_SYMBOLS):
            if demod.x + SYMBOL_CHIPS[RATE_850K] > stop:
                return self._cut(frame, demod.x)
            phr_bits.append(demod.symbol(RATE_850K))
        frame.phr = phr_check(phr_bits)
        if not frame.phr.ok:
            frame.end_chip = demod.x
            self.events.append(Event(EV_TERM, chip=demod.x))
            return True

        length = frame.phr.length
        rate = frame.phr.rate
        bits = []
        for k in block_sizes(length):
            for _ in range(6 * (k + 8)):
                if demod.x + SYMBOL_CHIPS[rate] > stop:
                    return self._cut(frame, demod.x)
                bits.append(demod.symbol(rate))
            frame.block_ends.append(demod.x)
        frame.data, frame.blocks = payload_decode(bits, length)
        frame.end_chip = demod.x
        error = not all(b.ok for b in frame.blocks)
        for i, byte in enumerate(frame.data):
            last = i == length - 1
            self.events.append(Event(EV_BYTE, byte, last, error and last, chip=demod.x))
        return True

    def _cut(self, frame, chip):
        """The frame is cut off by a disable, a reset or the end of the samples."""
        frame.end_chip = None
        frame.cut_chip = chip
        if frame.block_ends:
            raise ValueError("frame cut after a block was received: byte output is not defined")
        return False
