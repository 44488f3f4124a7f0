# ============================================================================
# frame_gen.py : HRP frame generator, chip energies
# ============================================================================
#
# Mode: mean PRF 15.6 MHz, IEEE Std 802.15.4-2020, Section 15 (HRP UWB PHY).
# The length-31 ternary codes 1 to 8 were typed from public simulation code of
# that section, in which independent sources agree. The scrambler seeding
# (first 15 nonzero code chips) rests on one such source only. Neither was
# compared with the standard's own text.

from dataclasses import dataclass, field

import numpy as np

import edrx_model as rx

PREAMBLE_SPREAD = 16

CODES = {
    1: "-0000+0-0+++0+-000+-+++00-+0-00",
    2: "0+0+-0+0+000-++0-+---00+00++000",
    3: "-+0++000-+-++00++0+00-0000-0+0-",
    4: "0000+-00-00-++++0+-+000+0-0++0-",
    5: "-0+-00+++-+000-+0+++0-0+0000-00",
    6: "++00+00---+-0++-000+0+0-+0+0000",
    7: "+0000+-0+0+00+000+0++---0-+00-+",
    8: "0+00-0-0++0000--+00-+0++-++0+00",
}

SFD_SHORT = (0, 1, 0, -1, 1, 0, 0, -1)

# preamble duration field (P1 P0) by symbols
PREAMBLE_FIELD = {16: 0, 64: 1, 1024: 2, 4096: 3}


def ternary(index, table=None):
    text = (table or CODES)[index]
    return [{"+": 1, "-": -1, "0": 0}[c] for c in text]


def code_mag(index, table=None):
    return sum(1 << k for k, c in enumerate(ternary(index, table)) if c)


def scrambler_seed(index, table=None):
    """SCR_SEED: the first 15 nonzero chips of the code (+1 as 1, -1 as 0),
    the first chip in bit 14."""
    chips = [c for c in ternary(index, table) if c][:15]
    return sum((1 if c > 0 else 0) << (14 - i) for i, c in enumerate(chips))


def ppm_for_step(bins_per_segment):
    """Clock offset that moves the pulses by the given bins a segment."""
    return bins_per_segment / (rx.BINS * rx.SYMS_PER_SEG) * 1e6


# ============================================================================
# Frame
# ============================================================================

@dataclass
class Frame:
    payload: bytes = b"\x00"
    code: int = 5
    preamble: int = 64
    rate: int = rx.RATE_6M8
    seed: int = None
    sfd: tuple = SFD_SHORT
    flips: tuple = ()
    phr_bits: list = None
    taps: tuple = ((0, 12.0),)
    ppm: float = 0.0
    table: dict = None
    data: bool = True

    def scrambler(self):
        return scrambler_seed(self.code, self.table) if self.seed is None else self.seed

    def phr(self):
        if self.phr_bits is not None:
            return list(self.phr_bits)
        field_code = PREAMBLE_FIELD.get(self.preamble, 1)
        return rx.phr_encode(rx.phr_fields(self.rate, len(self.payload), 0, field_code))

    def data_bits(self):
        if not self.data:
            return []
        return self.phr() + rx.payload_encode(self.payload)

    def data_start(self):
        return (self.preamble + len(self.sfd)) * rx.BINS


@dataclass
class Pulses:
    chips: np.ndarray
    data_start: int
    length: int
    hops: list = field(default_factory=list)
    polarity: list = field(default_factory=list)


def frame_pulses(frame):
    """Transmit chip of every pulse, counted from the first preamble chip."""
    code = ternary(frame.code, frame.table)
    nonzero = [PREAMBLE_SPREAD * k for k, c in enumerate(code) if c]
    chips = []

    # preamble and SFD
    for p in range(frame.preamble):
        chips += [p * rx.BINS + q for q in nonzero]
    for i, s in enumerate(frame.sfd):
        if s:
            chips += [(frame.preamble + i) * rx.BINS + q for q in nonzero]

    # PHR and payload
    bits = frame.data_bits()
    state = frame.scrambler()
    x = frame.data_start()
    hops = []
    polarity = []
    previous = [0, 0]
    for i, bit in enumerate(bits):
        rate = rx.RATE_850K if i < rx.PHR_SYMBOLS else frame.rate
        length = rx.SYMBOL_CHIPS[rate]
        burst = rx.BURST_CHIPS[rate]
        outs, _ = rx.scrambler_outputs(state, burst)
        hop, state = rx.hop_position(state, burst)
        half = bit ^ (1 if i in frame.flips else 0)
        start = x + half * length // 2 + hop * burst
        chips += range(start, start + burst)

        # parity of the rate-1/2 code sets the burst polarity, which energy detection never sees
        parity = bit ^ previous[1]
        previous = [bit, previous[0]]
        polarity.append([(1 - 2 * parity) * (1 - 2 * s) for s in outs])
        hops.append(hop)
        x += length
    return Pulses(np.array(chips, dtype=np.int64), frame.data_start(), x, hops, polarity)


# ============================================================================
# Channel and front end
# ============================================================================

class Air:
    """Receiver chip timeline with the pulse energies of the placed frames."""

    def __init__(self, length, noise_mean=1.0):
        self.signal = np.zeros(length + 64, dtype=np.float64)
        self.noise = np.full(length, float(noise_mean))
        self.length = length

    def place(self, frame, offset):
        """Place frame so that its first chip lands at receiver chip offset
        (fractional offsets split the energy over two chips). Returns the
        true receiver chip of the first PHR chip at the first path."""
        pulses = frame_pulses(frame)
        scale = 1.0 + frame.ppm * 1e-6
        first_delay = min(d for d, _ in frame.taps)
        for delay, energy in frame.taps:
            t = offset + pulses.chips * scale + delay
            base = np.floor(t).astype(np.int64)
            frac = t - base
            keep = (base >= 0) & (base + 1 < len(self.signal))
            np.add.at(self.signal, base[keep], energy * (1.0 - frac[keep]))
            np.add.at(self.signal, base[keep] + 1, energy * frac[keep])
        truth = int(np.floor(offset + pulses.data_start * scale + first_delay + 0.5))
        end = int(np.ceil(offset + pulses.length * scale + max(d for d, _ in frame.taps)))
        return truth, end, pulses

    def add_energy(self, chip, energy):
        self.signal[chip] += energy

    def set_noise(self, start, stop, mean):
        self.noise[start:stop] = mean

    def render(self, rng, dof=2):
        """Square-law chip energies: signal on one of dof Gaussian components,
        noise of the given mean over all of them, rounded and saturated at 31."""
        sig = self.signal[:self.length]
        sigma = np.sqrt(self.noise / dof)
        noise = rng.normal(0.0, 1.0, size=(dof, self.length)) * sigma
        noise[0] += np.sqrt(sig)
        energy = (noise ** 2).sum(axis=0)
        return np.clip(np.floor(energy + 0.5), 0, 31).astype(np.int64)

    def render_comb(self, rng, every=3, low=1, high=3):
        """Pulse energies as placed, rounded, with noise of low to high added
        to one chip in every, from a random first chip, saturated at 31."""
        energy = np.floor(self.signal[:self.length] + 0.5)
        first = int(rng.integers(0, every))
        count = len(energy[first::every])
        energy[first::every] += rng.integers(low, high + 1, size=count)
        return np.clip(energy, 0, 31).astype(np.int64)
