#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench vectors from the reference model
# ============================================================================

import argparse
import bisect
import filecmp
import os
import sys
import tempfile
from dataclasses import dataclass, field, replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import edrx_model as rx
import frame_gen as fg

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPO, "tests", "cases")
SCRIPT = "model/gen_cases.py"

CLK_NS = 9.615
PCLK_NS = 25.0

OP_WRITE = 1
OP_READ = 2
OP_MASK = 3
OP_CORE_RESET = 4
OP_APB_RESET = 5
OP_END = 6
OP_READ_ERROR = 7
OP_WRITE_ERROR = 8
OP_READ_AFTER_RESET = 9
OP_READ_AT_END = 10
OP_READ_FIRST = 11

# 3 words in 5 cycles
RATE_PATTERN = (1, 0, 1, 0, 1)

# Implementation latencies that the expectations must not depend on, in
# cycles: (profile active after a group's last word, group result, search
# restart after a frame's last chip).
LATENCIES = ((300, 100, 16), (500, 175, 300), (1000, 200, 1500))
CHIPS_PER_CYCLE = 4.8

# A SEARCH_STATS read must find the counters settled at every corner: no
# change in the cycles before it that the crossing needs (16 pclk cycles),
# nor in those it may wait behind earlier commands. Core-side reads are
# refused until the core reports ready after a reset.
STATS_BEFORE = 60
STATS_AFTER = 200
READY_CYCLES = 200
WORDS_PER_SYMBOL = 62

# Test configuration: the reset set, which includes a zero step
DRIFT_TEST = (-16, -8, 0, 8, 16, 24, -24)
TAPS = ((0, 12.0), (1, 5.0), (2, 2.0))


def config(code, **changes):
    base = rx.Config(code_mag=fg.code_mag(code), scr_seed=fg.scrambler_seed(code),
                     drift=DRIFT_TEST)
    return replace(base, **changes)


# ============================================================================
# Case builder
# ============================================================================

@dataclass
class Segment:
    """Samples between two core resets, with their own chip count."""
    energy: np.ndarray
    word_cycle: list = field(default_factory=list)
    sessions: list = field(default_factory=list)
    dense: bool = False


class Case:
    def __init__(self, name, noise=1.0, dof=2, seed=1):
        self.name = name
        self.lines = []
        self.cmds = []
        self.segments = []
        self.noise = noise
        self.dof = dof
        self.rng = np.random.default_rng(seed)
        self.phase = 0
        self.dense = False
        self.expected = []
        self.truths = []
        self.reads = []
        self.stats_reads = []
        self.timestamps = []
        self.intent = []
        self.exact = False
        self.slack = 1

    # ---------------------------------------------------------------- samples
    def new_segment(self, chips):
        """Open a segment of the given length; frames are placed on self.air."""
        self.air = fg.Air(chips, self.noise)
        self.segment = None
        return self.air

    def render(self, dense=False):
        energy = self.air.render(self.rng, self.dof)
        self.segment = Segment(energy, dense=dense)
        self.segments.append(self.segment)
        self.word = 0
        return self.segment

    def place(self, frame, chip):
        truth, end, pulses = self.air.place(frame, float(chip))
        self.truths.append((len(self.segments), truth))
        return truth, end

    @property
    def cycle(self):
        return len(self.lines)

    def idle(self, cycles):
        self.lines += [0] * cycles

    def play(self, words, dense=False):
        """Send the next words of the segment at 3 in 5 cycles, or every
        cycle when dense."""
        energy = self.segment.energy
        stop = min(self.word + words, len(energy) // 8)
        while self.word < stop:
            if dense or self.dense or self.segment.dense or RATE_PATTERN[self.phase % 5]:
                chips = energy[8 * self.word:8 * self.word + 8]
                value = 1 << 40
                for k, e in enumerate(chips):
                    value |= int(e) << (5 * k)
                self.segment.word_cycle.append(self.cycle)
                self.lines.append(value)
                self.word += 1
            else:
                self.lines.append(0)
            self.phase += 1

    def play_to_chip(self, chip, dense=False):
        self.play(-(-chip // 8) - self.word, dense)

    def play_all(self):
        self.play(len(self.segment.energy) // 8 - self.word)

    # ---------------------------------------------------------------- commands
    def cmd(self, op, cycle, arg=0, data=0):
        self.cmds.append((op, cycle, arg, data & 0xFFFFFFFF))

    def write(self, cycle, addr, data):
        self.cmd(OP_WRITE, cycle, addr, data)

    def read(self, cycle, addr, data, mask=None):
        if mask is not None:
            self.cmd(OP_MASK, cycle, 0, mask)
        self.cmd(OP_READ, cycle, addr, data)
        if mask is not None:
            self.cmd(OP_MASK, cycle, 0, 0xFFFFFFFF)

    def program(self, cycle, cfg, enable=True):
        for addr, value in cfg.register_writes():
            self.write(cycle, addr, value)
        if enable:
            self.write(cycle, rx.REG_CTRL, 1)

    def end(self, cycle):
        self.cmd(OP_END, cycle)
        self.end_cycle = cycle

    def write_refused(self, cycle, addr, data):
        self.cmd(OP_WRITE_ERROR, cycle, addr, data)

    def read_after_reset(self, cycle, addr):
        """A core-side read in the first cycle after a core reset, which
        reads zero whether or not the core is ready."""
        self.cmd(OP_READ_AFTER_RESET, cycle, addr, 0)

    def read_first(self, cycle, addr, data):
        """A read whose setup phase falls in the first pclk cycle after the
        reset listed before it ends. After a core reset a refusal with zero
        data also passes."""
        self.cmd(OP_READ_FIRST, cycle, addr, data)

    # ---------------------------------------------------------------- model
    def session(self, start_chip, cfg, stop_chip=None, stop_kind="end"):
        self.segment.sessions.append((start_chip, stop_chip, cfg, stop_kind))

    def next_chip(self):
        return 8 * self.word

    def cycle_of_chip(self, segment, chip):
        return segment.word_cycle[chip // 8]

    def chip_after(self, segment, chip, cycles):
        """First chip of the first word sent at least cycles after chip."""
        target = self.cycle_of_chip(segment, chip) + cycles
        for w in range(chip // 8, len(segment.word_cycle)):
            if segment.word_cycle[w] >= target:
                return 8 * w
        return len(segment.energy)

    def simulate(self, latencies):
        arm, result, restart = latencies
        runs = []
        for seg in self.segments:
            rate = 8.0 if self.dense or seg.dense else CHIPS_PER_CYCLE
            timing = rx.Timing(arm=int(arm * rate), result=int(result * rate))
            if self.exact:
                timing.word_cycle = seg.word_cycle
            receiver = rx.Receiver(seg.energy, timing)
            sent = 8 * len(seg.word_cycle)
            for start, stop, cfg, kind in seg.sessions:
                stop = sent if stop is None else stop
                receiver.run(start, stop, cfg,
                             restart=lambda chip, s=seg: self.chip_after(s, chip, restart),
                             stop_kind=kind)
            runs.append(receiver)
        return runs

    def solve(self):
        """Model the case at every latency corner; the expectations must agree."""
        outcomes = []
        for latencies in LATENCIES:
            runs = self.simulate(latencies)
            events = [e.word() for r in runs for e in r.events]
            outcomes.append((events, runs))
        for events, _ in outcomes[1:]:
            if self.settled(events) != self.settled(outcomes[0][0]):
                raise RuntimeError(f"{self.name}: expected events depend on latency")
        self.runs = outcomes[1][1]
        self.corners = [runs for _, runs in outcomes]
        self.expected = outcomes[1][0]
        self.settle_timestamps()
        self.mark_sfd_ends()
        self.check_intent()
        return self.runs

    def settled(self, events):
        """Events with every rx_sfd value taken to the true chip within one
        chip of it, which the testbench expects at every corner."""
        truths = [t % rx.CHIP_MOD for _, t in self.truths]
        found = []
        for word in events:
            if word >> 60 == rx.EV_SFD:
                value = word & 0xFFFFFF
                near = [t for t in truths if abs(t - value) <= 1]
                if near:
                    word = (rx.EV_SFD << 60) | near[0]
            found.append(word)
        return found

    def group_at(self, segment_index, group_start):
        """The same group's result at every latency corner, which must agree."""
        found = []
        for runs in self.corners:
            match = [g for g in runs[segment_index].groups if g.start == group_start]
            if not match:
                raise RuntimeError(f"{self.name}: group at chip {group_start} not modelled")
            found.append((match[0].det_info(), match[0].det_sum()))
        if any(f != found[0] for f in found):
            raise RuntimeError(f"{self.name}: group at chip {group_start} depends on latency")
        return found[0]

    def check_group(self, segment_index, group_start, delay=700):
        """Read DET_INFO and DET_SUM after the group's last word."""
        info, total = self.group_at(segment_index, group_start)
        seg = self.segments[segment_index]
        last = group_start + rx.GROUP_CHIPS - 1
        cycle = self.cycle_of_chip(seg, last) + delay
        self.reads.append((cycle, info, total))
        self.read(cycle, rx.REG_DET_INFO, info)
        self.read(cycle, rx.REG_DET_SUM, total)
        return info, total

    # ---------------------------------------------------------------- search statistics
    def segment_at(self, cycle):
        """Index of the segment whose core reset last ended before cycle."""
        index = 0
        for op, at, _, data in self.cmds:
            if op == OP_CORE_RESET and cycle - READY_CYCLES - data <= at <= cycle + STATS_AFTER:
                raise RuntimeError(f"{self.name}: SEARCH_STATS read at cycle {cycle} too close to a core reset")
            if op == OP_CORE_RESET and at < cycle:
                index += 1
        return index

    def change_cycles(self, segment, change, detection, latencies):
        """Cycles at which a counted change can happen: where the model puts
        its chip, and where the design's cycle latencies put it when the
        input pauses between the group's last word and the change."""
        arm, result, _ = latencies
        cycles = segment.word_cycle
        last_word = cycles[(change.group_end - 1) // 8]
        found = [cycles[change.chip // 8]]
        if detection:
            found.append(last_word + arm)
        else:
            word = bisect.bisect_right(cycles, last_word + result) + WORDS_PER_SYMBOL * change.symbols - 1
            found.append(cycles[word] if word < len(cycles) else float("inf"))
        return found

    def stats_at(self, cycle):
        """SEARCH_STATS at cycle, which must be the same at every corner and
        settled around the read. None stands for after the end of the run."""
        index = len(self.segments) - 1 if cycle is None else self.segment_at(cycle)
        seg = self.segments[index]
        values = set()
        for latencies, runs in zip(LATENCIES, self.corners):
            receiver = runs[index]
            for end in receiver.late_hits:
                entry = seg.word_cycle[(end - 1) // 8] + latencies[0]
                if cycle is None or entry < cycle + STATS_AFTER:
                    raise RuntimeError(f"{self.name}: a group ending at chip {end} may leave SEARCH "
                                       f"after the last word")
            counts = []
            for changes, detection in ((receiver.sfd_timeouts, False), (receiver.detections, True)):
                before = set()
                for estimate in (0, 1):
                    number = 0
                    for change in changes:
                        at = self.change_cycles(seg, change, detection, latencies)[estimate]
                        if cycle is None or at < cycle - STATS_BEFORE:
                            number += 1
                        elif at <= cycle + STATS_AFTER:
                            raise RuntimeError(f"{self.name}: SEARCH_STATS changes near the read at "
                                               f"cycle {cycle} (corner {latencies})")
                    before.add(number)
                if len(before) != 1:
                    raise RuntimeError(f"{self.name}: SEARCH_STATS at cycle {cycle} depends on the input pauses")
                counts.append(before.pop())
            values.add(rx.search_stats(counts[1], counts[0]))
        if len(values) != 1:
            raise RuntimeError(f"{self.name}: SEARCH_STATS at cycle {cycle} depends on latency")
        return values.pop()

    def read_stats(self, cycle):
        value = self.stats_at(cycle)
        self.stats_reads.append((cycle, value))
        self.read(cycle, rx.REG_SEARCH_STATS, value)
        return value

    def read_stats_at_end(self):
        value = self.stats_at(None)
        self.stats_reads.append((None, value))
        self.cmd(OP_READ_AT_END, self.end_cycle, rx.REG_SEARCH_STATS, value)
        return value

    def want(self, outcome):
        """Outcome of the next found frame: its bytes, "error" (rx_error
        with rx_last), "term" (termination beat) or "none" (cut by a core
        reset)."""
        self.intent.append(outcome)

    def check_intent(self):
        frames = []
        for word in self.expected:
            kind = word >> 60
            if kind == rx.EV_SFD:
                frames.append([])
            elif frames:
                frames[-1].append(word)
        if len(frames) != len(self.intent):
            raise RuntimeError(f"{self.name}: {len(frames)} frames found, {len(self.intent)} intended")
        for i, (beats, want) in enumerate(zip(frames, self.intent)):
            data = bytes(b & 0xFF for b in beats if b >> 60 == rx.EV_BYTE)
            error = any((b >> 9) & 1 for b in beats if b >> 60 == rx.EV_BYTE)
            term = any(b >> 60 == rx.EV_TERM for b in beats)
            if want == "none":
                good = not beats
            elif want == "term":
                good = term and not data
            elif want == "error":
                good = error and not term
            else:
                good = data == want and not error and not term
            if not good:
                raise RuntimeError(f"{self.name}: frame {i} does not give the intended outcome")

    def settle_timestamps(self):
        """Replace the model's rx_timestamp by the true first-path chip, which
        the model must place within one chip."""
        placed = [f.timestamp for i, r in enumerate(self.runs) for f in r.frames]
        segment = [i for i, r in enumerate(self.runs) for f in r.frames]
        expected = []
        found = 0
        for word in self.expected:
            if word >> 60 == rx.EV_SFD:
                model = placed[found]
                truths = [t for s, t in self.truths if s == segment[found]]
                truth = min(truths, key=lambda t: abs(t - model))
                if abs(truth - model) > self.slack:
                    raise RuntimeError(f"{self.name}: model places the PHR at {model}, true {truth}")
                self.timestamps.append((truth, model))
                if abs(truth - model) > 1:
                    truth = model
                word = (rx.EV_SFD << 60) | (truth % rx.CHIP_MOD)
                found += 1
            expected.append(word)
        self.expected = expected

    def mark_sfd_ends(self):
        """Put the chip after the last SFD chip, b(m + 1), into bits 47:24 of
        every rx_sfd event, from which the testbench measures the marker's
        latency. It must be the same at every corner."""
        ends = [[f.match_chip + 1 for r in runs for f in r.frames] for runs in self.corners]
        if any(e != ends[0] for e in ends):
            raise RuntimeError(f"{self.name}: the end of an SFD depends on latency")
        found = 0
        for i, word in enumerate(self.expected):
            if word >> 60 == rx.EV_SFD:
                self.expected[i] = word | ((ends[0][found] % rx.CHIP_MOD) << 24)
                found += 1

    # ---------------------------------------------------------------- output
    def write_files(self, folder):
        header = f"// generated by {SCRIPT}, case {self.name}\n"
        with open(os.path.join(folder, self.name + ".stim"), "w") as out:
            out.write(header)
            for value in self.lines:
                out.write(f"{value:011x}\n")
        with open(os.path.join(folder, self.name + ".cmd"), "w") as out:
            out.write(header)
            for op, cycle, arg, data in sorted(self.cmds, key=lambda c: c[1]):
                word = (op << 76) | (cycle << 48) | (arg << 32) | data
                out.write(f"{word:020x}\n")
        with open(os.path.join(folder, self.name + ".exp"), "w") as out:
            out.write(header)
            for word in self.expected:
                out.write(f"{word:016x}\n")


def frame_chips(frame):
    return fg.frame_pulses(frame).length + 8


# ============================================================================
# Cases
# ============================================================================

# Idle cycles after a frame, longer than any decode latency corner, so that
# the next search starts at the first word after them.
GAP = 1600
TAIL = 32


def payload(length, salt):
    return bytes((salt * 53 + 29 * i + (i * i) % 7) & 0xFF for i in range(length))


def frame(code=5, length=12, rate=rx.RATE_6M8, preamble=64, salt=1, **changes):
    changes.setdefault("taps", TAPS)
    return fg.Frame(payload=payload(length, salt), code=code, preamble=preamble, rate=rate,
                    **changes)


def after_gap(end):
    """First chip sent after a frame that ends at chip end and its gap."""
    return 8 * (-(-(end + TAIL) // 8))


def finish_frame(case, end):
    case.play_to_chip(end + TAIL)
    case.idle(GAP)


def read_after(case, chip, addr, value, mask=None, delay=1400, segment=-1):
    seg = case.segments[segment]
    cycle = case.cycle_of_chip(seg, min(chip, 8 * len(seg.word_cycle) - 1)) + delay
    case.read(cycle, addr, value, mask)


def stats_after(case, chip, delay=1400, segment=-1):
    seg = case.segments[segment]
    return case.read_stats(case.cycle_of_chip(seg, min(chip, 8 * len(seg.word_cycle) - 1)) + delay)


def detections(case, segment=0):
    """Changes from SEARCH to SFD of a segment, the same at every corner."""
    counts = {len(runs[segment].detections) for runs in case.corners}
    if len(counts) != 1:
        raise RuntimeError(f"{case.name}: the number of detections depends on latency")
    return counts.pop()


# Symbols that the SFD timer must count in one stay without a restart, so
# that its count passes 255 to 0 with some symbols to spare
WRAP_SYMBOLS = 264

# Chips kept between a CORE_STATE read and the entry into SFD or the exit
# from it at every corner
STATE_MARGIN = 4000


def orphan_preamble(code):
    return fg.Frame(code=code, preamble=64, sfd=(), data=False, taps=TAPS)


def sfd_stays(case, segment):
    """Stays in SFD of a segment, one list for each latency corner."""
    return [runs[segment].sfd_stays for runs in case.corners]


def longest_span(case, segment):
    """The longest timer span of a segment, which must wrap the count at
    every corner. The nominal corner's span is returned."""
    found = []
    for stays in sfd_stays(case, segment):
        spans = [span for stay in stays for span in stay.spans]
        if not spans:
            raise RuntimeError(f"{case.name}: no stay in SFD")
        longest = max(spans, key=lambda span: span.symbols)
        if longest.symbols < WRAP_SYMBOLS or not longest.wraps:
            raise RuntimeError(f"{case.name}: the SFD count stops at {longest.symbols} symbols "
                               f"without passing 255")
        found.append(longest)
    return found[1]


def read_state_in_sfd(case, segment, chip):
    """CORE_STATE reads SFD at chip, which lies inside one stay at every corner."""
    for stays in sfd_stays(case, segment):
        if not any(stay.entry + STATE_MARGIN < chip < stay.exit - STATE_MARGIN for stay in stays):
            raise RuntimeError(f"{case.name}: the CORE_STATE read at chip {chip} is not inside SFD")
    case.read(case.cycle_of_chip(case.segments[segment], chip), rx.REG_CORE_STATE, 2)


def counts(case, segment):
    """Detections, SFD timeouts and frames of a segment, the same at every corner."""
    found = {(len(runs[segment].detections), len(runs[segment].sfd_timeouts), len(runs[segment].frames))
             for runs in case.corners}
    if len(found) != 1:
        raise RuntimeError(f"{case.name}: the counts of segment {segment} depend on latency")
    return found.pop()


def restart_with_timeout(case, sfd_timeout, enable=False):
    """Core reset with SFD_TIMEOUT written inside it, so that the core
    takes it with the whole set when it leaves reset."""
    case.idle(20)
    reset = case.cycle
    case.cmd(OP_CORE_RESET, reset, 0, 100)
    case.write(reset + 30, rx.REG_SFD_TIMEOUT, sfd_timeout)
    if enable:
        case.write(reset + 30, rx.REG_CTRL, 1)
    case.idle(1100)
    return reset


class EarlyLateOnly(rx.Demodulator):
    """Demodulator whose timing follows the early/late loop alone."""

    def symbol(self, rate):
        self.accum = 0
        return super().symbol(rate)


SMOKE_DECOY = 4.0


def smoke_case(decoys):
    case = Case("smoke", seed=101)
    cfg = config(5, drift=(-16, -8, 0, 32, 16, 24, -24))
    first = fg.Frame(payload=b"edrx smoke", code=5, preamble=64, rate=rx.RATE_6M8, taps=TAPS)
    lead = 5 * rx.BINS + 123
    end1 = lead + frame_chips(first)

    # drift of 2.0 bins a segment without noise, tracked by hypothesis 3
    drifting = frame(5, 20, rx.RATE_6M8, salt=90, taps=((0, 6.0),), ppm=fg.ppm_for_step(2.0))
    quiet = after_gap(end1)
    p2 = quiet + 7 * rx.BINS + 51
    end2 = p2 + frame_chips(drifting)

    case.new_segment(end2 + 2000)
    case.air.set_noise(quiet, end2 + 2000, 0.0)
    case.place(first, lead)
    case.place(drifting, p2)
    for y in decoys:
        for u in range(-2, 6):
            case.air.add_energy(y + u, SMOKE_DECOY)
    case.render()
    case.want(first.payload)
    case.want(drifting.payload)

    case.program(0, cfg)
    case.session(0, cfg)
    finish_frame(case, end1)
    case.play_all()
    case.solve()
    return case, cfg


def case_smoke():
    # A decoy goes into the empty half of the 6.81 Mb/s symbols that carry a
    # 0 and that a receiver without the feed-forward term would read at
    # least 8 below the decoy, while the model reads them at least 8 above.
    plain_case, cfg = smoke_case([])
    record = plain_case.runs[0].frames[1]
    plain = record.demod.trace
    ref = record.reference
    alone = EarlyLateOnly(plain_case.segments[0].energy, record.data_start, ref.weights, ref.step,
                          cfg.scr_seed)
    for i in range(len(plain)):
        alone.symbol(rx.RATE_850K if i < rx.PHR_SYMBOLS else rx.RATE_6M8)
    decoy = SMOKE_DECOY * sum(rx.spread_weights(ref.weights, 2))
    chosen = [i for i, (t, a) in enumerate(zip(plain, alone.trace))
              if i >= rx.PHR_SYMBOLS and t[4] == 0 and t[2] > decoy + 8 and a[2] < decoy - 8]
    case, _ = smoke_case([plain[i][0] + 32 + 2 * plain[i][1] for i in chosen])

    trace = case.runs[0].frames[1].demod.trace
    if ([t[0] for t in trace] != [t[0] for t in plain] or len(chosen) < 8
            or any(trace[i][3] != decoy for i in chosen)):
        raise RuntimeError("smoke: the decoys are not placed as intended")
    case.end(case.cycle + 3000)
    case.read_stats_at_end()
    return case


def case_workload():
    case = Case("workload", seed=102)
    cfg = config(5)
    frames = [frame(5, 24, rx.RATE_6M8, salt=1), frame(5, 4, rx.RATE_850K, salt=2),
              frame(5, 24, rx.RATE_6M8, salt=3), frame(5, 10, rx.RATE_6M8, salt=4)]
    spacing = 7600
    chip = 2500
    places = []
    for f in frames:
        places.append(chip)
        chip += frame_chips(f) + spacing
    case.new_segment(chip)
    for f, p in zip(frames, places):
        case.place(f, p)
        case.want(f.payload)
    case.render()

    case.program(0, cfg)
    case.session(0, cfg)
    case.play_all()
    case.solve()
    case.end(case.cycle + 3000)
    return case


def burst_ends(f, place):
    """Receive chip of the last chip of every PHR and payload burst."""
    pulses = fg.frame_pulses(f)
    data = [c for c in pulses.chips if c >= pulses.data_start]
    return [place + c for i, c in enumerate(data) if i + 1 == len(data) or data[i + 1] != c + 1]


def rates_case(decoys):
    case = Case("rates", seed=103)
    cfg = config(3)
    frames = [frame(3, 4, rx.RATE_850K, salt=5), frame(3, 10, rx.RATE_6M8, salt=6),
              frame(3, 8, rx.RATE_6M8, preamble=96, salt=7)]
    chip = 1800
    places = []
    for f in frames:
        places.append(chip)
        chip += frame_chips(f)

    # No noise, and an echo of energy 3 one chip after every data burst,
    # which the preamble lacks. The early/late loop then moves the timing
    # one chip later and back every four symbols.
    tracked = frame(3, 20, rx.RATE_6M8, salt=8, taps=((0, 6.0),))
    quiet = after_gap(chip)
    places.append(quiet + 6 * rx.BINS + 77)
    frames.append(tracked)
    end = places[-1] + frame_chips(tracked)

    case.new_segment(end + 2000)
    case.air.set_noise(quiet, end + 2000, 0.0)
    for f, p in zip(frames, places):
        case.place(f, p)
        case.want(f.payload)
    for c in burst_ends(tracked, places[-1]):
        case.air.add_energy(c + 1, 3.0)
    for y in decoys:
        for u in range(-1, 3):
            case.air.add_energy(y + u, 5.0)
    case.render()

    case.program(0, cfg)
    case.session(0, cfg)
    finish_frame(case, chip)
    case.play_all()
    case.solve()
    return case


def case_rates():
    # A decoy of energy 5 goes into the empty half of every 6.81 Mb/s
    # symbol that carries a 0 and follows a move one chip earlier. Its
    # weighted sum lies between those of the burst read at the new and at
    # the old timing.
    plain = rates_case([]).runs[0].frames[3].demod.trace
    decoys = [plain[i + 1][0] + 32 + 2 * plain[i + 1][1]
              for i in range(rx.PHR_SYMBOLS, len(plain) - 1)
              if plain[i][5] == -1 and plain[i + 1][4] == 0]
    case = rates_case(decoys)

    trace = case.runs[0].frames[3].demod.trace
    if ([t[0] for t in trace] != [t[0] for t in plain] or len(decoys) < 8
            or any(t[3] >= t[2] for t, p in zip(trace, plain) if t[2:4] != p[2:4])):
        raise RuntimeError("rates: the decoys are not placed as intended")
    found = case.runs[0].frames
    stats_after(case, found[1].end_chip, delay=600)
    stats_after(case, found[3].end_chip)
    if detections(case) != len(found):
        raise RuntimeError("rates: a detection without its frame")
    case.end(case.cycle + 3000)
    return case


def case_preambles():
    case = Case("preambles", seed=104)
    cfg = config(2)
    early = frame(2, 12, rx.RATE_6M8, salt=8)
    long = frame(2, 16, rx.RATE_6M8, preamble=256, salt=9)
    lead = 26 * rx.BINS
    end = lead + frame_chips(early)
    restart = after_gap(end)
    second = restart + 4 * rx.BINS + 301
    case.new_segment(second + frame_chips(long) + 2000)
    case.place(early, lead)
    case.place(long, second)
    case.render()
    case.want(early.payload)
    case.want(long.payload)

    case.program(0, cfg)
    case.session(0, cfg)
    finish_frame(case, end)
    case.play_all()
    case.solve()

    found = case.runs[0].frames
    entry = case.runs[0].detections[1].chip
    refreshes = [g for g in case.runs[0].groups
                 if g.hit and entry < g.start + rx.GROUP_CHIPS < found[1].match_chip]
    if len(refreshes) < 4 or detections(case) != 2:
        raise RuntimeError("preambles: the long preamble does not refresh its profile in SFD")
    stats_after(case, found[0].end_chip)
    stats_after(case, found[1].end_chip)
    case.end(case.cycle + 3000)
    return case


def reference_group(case, index, segment=0):
    return case.runs[segment].frames[index].reference.result


def case_drift():
    case = Case("drift", seed=105)
    cfg = config(7, drift=(-32, -24, 16, 32, 0, 0, 0))
    steps = (2.0, -2.0, -1.5)
    frames = [frame(7, 6, rx.RATE_6M8, salt=10 + i, ppm=fg.ppm_for_step(s))
              for i, s in enumerate(steps)]
    tracked = frame(7, 6, rx.RATE_6M8, salt=14, ppm=fg.ppm_for_step(1.0))

    # three frames at the ends of the hypothesis range
    places = []
    chip = 1500
    for f, lead in zip(frames, (1700, 20 * rx.BINS + 60, 1700)):
        places.append(chip)
        chip = after_gap(chip + frame_chips(f)) + lead

    # a full group that ends 14 symbols before the SFD
    restart = chip - 1700
    late = restart + 14 * rx.BINS
    ends = [p + frame_chips(f) for p, f in zip(places, frames)] + [late + frame_chips(tracked)]

    # energy only at bins 492 and 493 of segment 2 and 490 and 491 of
    # segment 3, which the -2.0 step alone aligns, across the wrap
    edge = after_gap(ends[-1])
    case.new_segment(edge + rx.GROUP_CHIPS + 3000)
    for f, p in zip(frames, places):
        case.place(f, p)
        case.want(f.payload)
    case.place(tracked, late)
    case.want(tracked.payload)
    case.air.set_noise(edge, edge + rx.GROUP_CHIPS + 3000, 0.0)
    for segment, bin in ((2, 492), (3, 490)):
        for sym in range(rx.SYMS_PER_SEG):
            base = edge + segment * rx.SYMS_PER_SEG * rx.BINS + sym * rx.BINS
            case.air.add_energy(base + bin, 20.0)
            case.air.add_energy(base + bin + 1, 9.0)
    case.render()

    case.program(0, cfg)
    case.session(0, cfg)
    for end in ends:
        finish_frame(case, end)
    case.play_all()
    case.solve()

    for i in range(4):
        group = reference_group(case, i)
        case.check_group(0, group.start)
    case.check_group(0, edge)
    edge_group = [g for g in case.runs[0].groups if g.start == edge][0]
    if edge_group.hyp != 0 or edge_group.step != -32:
        raise RuntimeError("drift: edge group not won by the -2.0 hypothesis")
    stats_after(case, case.runs[0].frames[3].end_chip)
    case.end(case.cycle + 1000)
    return case


def flip_symbols(block_offset, positions):
    """Data symbols that carry one bit of each listed RS symbol of a block."""
    return [rx.PHR_SYMBOLS + 6 * (block_offset + p) + (i % 6) for i, p in enumerate(positions)]


def rs_pattern(data, block, positions):
    symbols = rx.payload_symbols(data)
    sizes = rx.block_sizes(len(data))
    first = sum(sizes[:block])
    word = rx.rs_encode(symbols[first:first + sizes[block]])
    for i, p in enumerate(positions):
        word[p] ^= 1 << (i % 6)
    return rx.rs_decode(word)


def decoy_burst(air, f, phr_chip, index):
    """Energy in the empty half of PHR symbol index of a frame with taps at
    0 and 3 chips of energy 6 and no noise. Its weighted sum is 32 w(3) below
    the burst's, and its first four chips, from the early chip on, add up to
    64."""
    state = f.scrambler()
    for _ in range(index):
        _, state = rx.hop_position(state, 16)
    hop, _ = rx.hop_position(state, 16)
    bit = f.phr()[index]
    start = phr_chip + index * 512 + (1 - bit) * 256 + hop * 16
    energies = [31, 11, 11, 11] + [10] * 13 + [8, 8, 7]
    for u, e in enumerate(energies):
        air.add_energy(start - 1 + u, float(e))
    return bit


def case_errors():
    case = Case("errors", seed=106)
    case.dense = True
    cfg = config(6)

    corrected = frame(6, 20, salt=20)
    four = (0, 9, 20, 33)
    corrected.flips = tuple(flip_symbols(0, four))

    failed = frame(6, 50, salt=21)
    five = (0, 1, 2, 3, 4)
    block1 = (3, 8, 14, 19)
    failed.flips = tuple(flip_symbols(0, five) + flip_symbols(63, block1))
    res = rs_pattern(failed.payload, 0, five)
    if res.ok or res.degree <= 4:
        raise RuntimeError("errors: five-error pattern not detected by degree")

    phr_single = frame(6, 12, salt=22, flips=(6,))
    phr_double = frame(6, 12, salt=23, flips=(2, 9))

    roots = frame(6, 12, salt=24)
    miss = (1, 6, 11, 17, 22)
    res = rs_pattern(roots.payload, 0, miss)
    if res.ok or res.degree > 4:
        raise RuntimeError("errors: five-error pattern not detected by the root count")
    roots.flips = tuple(flip_symbols(0, miss))

    # no noise, taps at 0 and 3 chips, and a decoy burst in one PHR symbol
    decoyed = frame(6, 6, salt=25, taps=((0, 6.0), (3, 6.0)))
    decoy_symbol = 5

    frames = [corrected, failed, phr_single, phr_double, roots, decoyed]
    intents = [corrected.payload, "error", phr_single.payload, "term", "error", decoyed.payload]
    places = []
    chip = 1200
    for f in frames:
        places.append(chip)
        chip = after_gap(chip + frame_chips(f)) + 900
    case.new_segment(chip)
    case.air.set_noise(places[-1] - 3 * rx.BINS, chip, 0.0)
    for f, p, want in zip(frames, places, intents):
        case.place(f, p)
        case.want(want)
    decoy_bit = decoy_burst(case.air, decoyed, places[-1] + decoyed.data_start(), decoy_symbol)
    case.render()

    case.program(0, cfg)
    case.session(0, cfg)
    for f, p in zip(frames, places):
        finish_frame(case, p + frame_chips(f))
    case.play_all()
    case.solve()

    frames_found = case.runs[0].frames
    read_after(case, frames_found[2].end_chip, rx.REG_PHR, frames_found[2].phr.register())
    read_after(case, frames_found[3].end_chip, rx.REG_PHR, 0, mask=0x03000000)

    # the decoy half loses by 32 w(3), and the PHR needs no correction
    symbol = frames_found[5].demod.trace[decoy_symbol]
    weights = frames_found[5].reference.weights
    if (symbol[4] != decoy_bit or weights[3] == 0
            or abs(symbol[2] - symbol[3]) != 32 * weights[3] or frames_found[5].phr.corrected):
        raise RuntimeError("errors: the decoy burst is not placed as intended")
    read_after(case, frames_found[5].end_chip, rx.REG_PHR, frames_found[5].phr.register())
    case.end(case.cycle + 2000)
    case.read(case.cycle + 1500, rx.REG_FRAMES, (3 << 16) | 6)
    case.read_stats(case.cycle + 1500)
    return case


def case_resets():
    case = Case("resets", seed=107)
    old = config(5)
    new = config(7)

    # core reset in the payload of a frame, with a new code written first
    cut = frame(5, 20, salt=30)
    lead = 2 * rx.BINS + 41
    stop = lead + cut.data_start() + 19 * 512 + 6000
    case.new_segment(stop + 64)
    case.place(cut, lead)
    case.want("none")
    case.render()
    case.program(0, old)
    case.session(0, old, stop_chip=stop, stop_kind="reset")
    case.play_to_chip(stop - 2000)
    case.write(case.cycle, rx.REG_SCR_SEED, new.scr_seed)
    case.write(case.cycle, rx.REG_CODE, new.code_mag)
    case.play_to_chip(stop)
    case.idle(20)
    reset = case.cycle
    case.cmd(OP_CORE_RESET, reset, 0, 100)
    case.cmd(OP_READ_ERROR, reset + 30, rx.REG_CORE_STATE)
    case.read(reset + 100, rx.REG_CODE, new.code_mag)
    case.idle(1100)

    # after the reset: a frame with the new code, then an APB reset in a payload
    found = frame(7, 12, salt=31)
    dropped = frame(7, 20, salt=32)
    last = frame(7, 10, salt=33)
    p1 = 3 * rx.BINS + 77
    p2 = after_gap(p1 + frame_chips(found)) + 2200
    apb_stop = p2 + dropped.data_start() + 19 * 512 + 4000
    restart = 8 * (-(-(apb_stop + 400) // 8))
    p3 = restart + 1500
    case.new_segment(p3 + frame_chips(last) + 2000)
    case.place(found, p1)
    case.place(dropped, p2)
    case.place(last, p3)
    case.want(found.payload)
    case.want("term")
    case.want(last.payload)
    case.render()
    case.session(0, new, stop_chip=apb_stop, stop_kind="disable")
    finish_frame(case, p1 + frame_chips(found))
    case.play_to_chip(apb_stop)
    presetn = case.cycle
    case.cmd(OP_APB_RESET, presetn, 0, 8)
    after = presetn + int(np.ceil(8 * PCLK_NS / CLK_NS))
    case.read(after, rx.REG_CTRL, 0)
    case.read(after, rx.REG_DET_RATIO, 0x30)
    case.program(after + 40, new)
    case.play_to_chip(restart - 8)
    case.idle(1200)
    case.session(case.next_chip(), new)
    case.play_all()
    case.idle(3000)

    # SFD_TIMEOUT = 0: a core reset alone, then an APB reset alone, each
    # over 120 symbols after the last detection of a preamble without SFD
    endless = replace(new, sfd_timeout=0)
    restart_with_timeout(case, 0)
    held = 3 * rx.BINS + 100
    stay_stop = 6 * rx.GROUP_CHIPS
    case.new_segment(stay_stop + 4000)
    case.place(orphan_preamble(7), held)
    case.render()
    case.session(0, endless, stop_chip=stay_stop, stop_kind="reset")
    case.play_to_chip(stay_stop)
    case.idle(20)
    core_reset = case.cycle
    case.cmd(OP_CORE_RESET, core_reset, 0, 100)
    case.read_first(core_reset, rx.REG_SEARCH_STATS, 0)
    case.read(core_reset + 100, rx.REG_SFD_TIMEOUT, 0)
    case.idle(1100)

    case.new_segment(stay_stop + 6000)
    case.place(orphan_preamble(7), held)
    case.render()
    case.session(0, endless, stop_chip=stay_stop, stop_kind="disable")
    case.play_to_chip(stay_stop)
    apb_reset = case.cycle
    case.cmd(OP_APB_RESET, apb_reset, 0, 8)
    case.read_first(apb_reset, rx.REG_SEARCH_STATS, 1)
    case.read(apb_reset + 100, rx.REG_SFD_TIMEOUT, 0x50)
    case.read(apb_reset + 100, rx.REG_CTRL, 0)
    case.read(apb_reset + 300, rx.REG_CORE_STATE, 0)
    case.play_all()
    case.solve()

    # counted before the core reset, cleared by it, kept through the APB reset
    case.read_stats(reset - 300)
    case.cmd(OP_READ_ERROR, reset + 30, rx.REG_SEARCH_STATS)
    case.read_stats(reset + 400)
    found_frames = case.runs[1].frames
    stats_after(case, found_frames[0].end_chip, segment=1)
    if case.read_stats(after) != 2:
        raise RuntimeError("resets: the APB reset does not fall after two detections")
    stats_after(case, found_frames[2].end_chip, segment=1)

    # both resets fall in SFD, long after 80 symbols without a restart
    for segment, stop_cycle in ((2, core_reset), (3, apb_reset)):
        if counts(case, segment) != (1, 0, 0):
            raise RuntimeError("resets: the preamble without SFD does not enter SFD once")
        for stays in sfd_stays(case, segment):
            span = stays[-1].spans[-1]
            if stays[-1].end != "stop" or span.symbols < 90:
                raise RuntimeError("resets: a reset does not fall in SFD after 90 symbols")
        read_state_in_sfd(case, segment, stay_stop - 12 * rx.BINS)
        if case.read_stats(stop_cycle - 300) != 1:
            raise RuntimeError("resets: the count before a reset in SFD is not 1/0")
    case.read_stats(core_reset + 400)
    case.read_stats(apb_reset + 400)
    case.end(case.cycle + 1000)
    return case


# Counting segment of the noise run: groups, SFD_TIMEOUT, and words after
# the last group, too few for another group
COUNT_GROUPS = 16
COUNT_TIMEOUT = 20
COUNT_TAIL = 1600


def case_noise():
    case = Case("noise", seed=108)
    cfg = config(4, det_ratio=0x20)
    quiet = 10 * rx.GROUP_CHIPS
    good = frame(4, 12, salt=40)
    p1 = quiet + 1000
    end1 = p1 + frame_chips(good)
    restart = after_gap(end1)
    other = replace(config(6), det_ratio=0xFF)
    missed = frame(6, 6, salt=41, taps=((0, 10.0), (1, 4.0)))
    p2 = restart + 5 * rx.BINS + 200
    case.new_segment(p2 + frame_chips(missed) + 2000)
    case.place(good, p1)
    case.place(missed, p2)
    case.want(good.payload)
    case.render()

    case.program(0, cfg)
    case.session(0, cfg, stop_chip=restart, stop_kind="disable")
    case.play_to_chip(end1 + TAIL)
    gap = case.cycle
    case.idle(3000)
    case.write(gap + 1700, rx.REG_CTRL, 0)
    case.write(gap + 1710, rx.REG_SCR_SEED, other.scr_seed)
    case.write(gap + 1720, rx.REG_CODE, other.code_mag)
    case.write(gap + 1727, rx.REG_DET_RATIO, other.det_ratio)
    case.write(gap + 1740, rx.REG_CTRL, 1)
    case.session(case.next_chip(), other)
    case.play_all()

    # After a core reset, noise at one word a cycle, in which every group
    # detects at ratio 1.0 and times out before the next result.
    case.idle(20)
    reset = case.cycle
    counting = replace(other, det_ratio=0x10, sfd_timeout=COUNT_TIMEOUT)
    case.cmd(OP_CORE_RESET, reset, 0, 100)
    case.write(reset + 30, rx.REG_DET_RATIO, counting.det_ratio)
    case.write(reset + 30, rx.REG_SFD_TIMEOUT, counting.sfd_timeout)
    case.idle(1100)
    case.new_segment(COUNT_GROUPS * rx.GROUP_CHIPS + 8 * COUNT_TAIL)
    case.render(dense=True)
    case.session(0, counting)
    case.play_all()
    case.solve()

    for g in (0, 4, 9):
        case.check_group(0, g * rx.GROUP_CHIPS)
    for g in case.runs[0].groups[:10]:
        if g.hit:
            raise RuntimeError("noise: a noise group detects")

    # no group has detected, so the core is still searching
    for g in (1, 6):
        read_after(case, g * rx.GROUP_CHIPS + rx.GROUP_CHIPS // 2, rx.REG_CORE_STATE, 1, delay=0,
                   segment=0)
    found = case.runs[0].frames[0]
    read_after(case, found.end_chip, rx.REG_PHR, found.phr.register(), delay=600, segment=0)
    stats_after(case, 10 * rx.GROUP_CHIPS, delay=600, segment=0)
    stats_after(case, found.end_chip, delay=600, segment=0)

    counted = case.runs[1]
    if (len(counted.detections) != COUNT_GROUPS or len(counted.sfd_timeouts) != COUNT_GROUPS
            or counted.frames):
        raise RuntimeError("noise: the counting groups do not each detect and time out")
    case.cmd(OP_READ_ERROR, reset + 40, rx.REG_SEARCH_STATS)
    case.read_after_reset(reset + 100, rx.REG_SEARCH_STATS)
    case.read_stats(reset + 400)

    # first detection before its timeout, then 15 and 16 of each
    stats_after(case, rx.GROUP_CHIPS - 1, delay=1100)
    for g in (COUNT_GROUPS - 2, COUNT_GROUPS - 1):
        stats_after(case, (g + 1) * rx.GROUP_CHIPS - 1, delay=1800)

    # The missed frame's full group would detect at the reset ratio, so its
    # DET_INFO (peak under the new code, no hit) shows that both writes arrived.
    full = [g for g in case.runs[0].groups
            if g.start >= p2 and g.start + rx.GROUP_CHIPS <= p2 + 64 * rx.BINS]
    if not full or not rx.BINS * full[0].peak > 0x30 * full[0].total:
        raise RuntimeError("noise: the missed frame would not detect at the reset ratio")
    case.check_group(0, full[0].start)
    case.end(case.cycle + 1000)
    return case


# Chips after the end of the enable run's last detecting group at which it
# is disabled, later than its profile at every corner and long before its
# timeout
SFD_DISABLE_LEAD = 8000

# Symbol of the enable run's last segment at which a receiver that has
# stayed in SFD with SFD_TIMEOUT = 0 since its last detection (about symbol
# 98) is disabled, after its symbol count has wrapped
ENDLESS_DISABLE = 376


def case_enable():
    case = Case("enable", seed=109)
    first = config(1)
    second = config(2)

    # enabled on noise, disabled after three groups, code changed
    off = 3 * rx.GROUP_CHIPS + 1200
    ignored = frame(2, 6, salt=50)
    p0 = off + 2000
    ignored_stop = p0 + ignored.data_start() + 2000
    restart = 8 * (-(-ignored_stop // 8))
    found = frame(2, 10, salt=51)
    p1 = restart + 2 * rx.BINS + 300
    end1 = p1 + frame_chips(found)

    # disabled in the correlation pass of a preamble group
    r2 = after_gap(end1)
    p2 = r2 + 700
    cut_group = r2 + rx.GROUP_CHIPS
    case.new_segment(cut_group + rx.GROUP_CHIPS + 4000 + 2 * rx.GROUP_CHIPS)
    case.place(ignored, p0)
    case.place(found, p1)
    pulses = fg.Frame(code=2, preamble=60, data=False, sfd=(), taps=TAPS)
    case.air.place(pulses, p2)
    case.want(found.payload)
    case.render()

    case.program(0, first)
    case.session(0, first, stop_chip=off, stop_kind="disable")
    case.play_to_chip(off)
    case.write(case.cycle, rx.REG_CTRL, 0)
    case.write(case.cycle + 200, rx.REG_SCR_SEED, second.scr_seed)
    case.write(case.cycle + 200, rx.REG_CODE, second.code_mag)
    case.play_to_chip(ignored_stop)
    case.write(case.cycle + 50, rx.REG_CTRL, 1)
    case.idle(900)
    resume = case.next_chip()

    finish_frame(case, end1)
    case.play_to_chip(cut_group)
    case.write(case.cycle + 45, rx.REG_CTRL, 0)
    case.play(40)
    case.session(resume, second, stop_chip=case.next_chip(), stop_kind="disable")
    case.idle(800)
    case.write(case.cycle - 400, rx.REG_CTRL, 1)
    third = case.next_chip()

    # disabled in SFD, after the first group of the third search detects
    case.play_to_chip(third + rx.GROUP_CHIPS + SFD_DISABLE_LEAD)
    disable = case.cycle
    case.write(disable, rx.REG_CTRL, 0)
    case.play(8)
    off = case.next_chip()
    case.session(third, second, stop_chip=off, stop_kind="disable")
    case.play_all()
    case.idle(1000)
    last_read = case.cycle - 300

    # SFD_TIMEOUT = 0 after a core reset: a preamble without SFD, silence
    # past the wrap of the symbol count, a write of SFD_TIMEOUT in SFD that
    # waits for IDLE, and a disable
    endless = replace(second, sfd_timeout=0)
    restart_with_timeout(case, 0, enable=True)
    held = 3 * rx.BINS + 100
    silent = held + 64 * rx.BINS
    case.new_segment(ENDLESS_DISABLE * rx.BINS + 6000)
    case.air.set_noise(silent, ENDLESS_DISABLE * rx.BINS + 6000, 0.0)
    case.place(orphan_preamble(2), held)
    case.render()
    case.play_to_chip((ENDLESS_DISABLE - 12) * rx.BINS)
    rewrite = case.cycle
    case.write(rewrite, rx.REG_SFD_TIMEOUT, 1)
    case.read(rewrite + 200, rx.REG_STATUS, 0x2, mask=0x2)
    case.read(rewrite + 200, rx.REG_SFD_TIMEOUT, 1)
    case.play_to_chip(ENDLESS_DISABLE * rx.BINS)
    endless_disable = case.cycle
    case.write(endless_disable, rx.REG_CTRL, 0)
    case.play(8)
    endless_off = case.next_chip()
    case.session(0, endless, stop_chip=endless_off, stop_kind="disable")
    case.read(endless_disable + 300, rx.REG_CORE_STATE, 0)
    case.read(endless_disable + 300, rx.REG_STATUS, 0x0, mask=0x2)
    case.play_all()
    case.solve()

    for g in case.runs[0].groups:
        if g.start == cut_group:
            raise RuntimeError("enable: the cut group has a result")
    case.check_group(0, third)
    for runs in case.corners:
        record = runs[0]
        if len(record.detections) != 2 or record.sfd_timeouts or record.detections[1].chip >= off:
            raise RuntimeError("enable: the disable does not fall in SFD")
    stats_after(case, case.runs[0].frames[0].end_chip, segment=0)
    case.read_stats(disable - 300)
    case.read_stats(disable + 300)
    case.read_stats(last_read)

    # one detection and no timeout, however long the silence, and the
    # disable changes neither count
    if counts(case, 1) != (1, 0, 0):
        raise RuntimeError("enable: the preamble without SFD does not enter SFD once")
    span = longest_span(case, 1)
    for stays in sfd_stays(case, 1):
        if stays[-1].end != "stop" or stays[-1].spans[-1].symbols < WRAP_SYMBOLS:
            raise RuntimeError("enable: the disable does not fall after the wrap")
    if case.cycle_of_chip(case.segments[1], span.start + rx.SFD_COUNT_MOD * rx.BINS) + 300 > rewrite:
        raise RuntimeError("enable: SFD_TIMEOUT is written before the count wraps")
    read_state_in_sfd(case, 1, (ENDLESS_DISABLE - 10) * rx.BINS)
    if case.read_stats(endless_disable - 300) != 1 or case.read_stats(endless_disable + 300) != 1:
        raise RuntimeError("enable: the disable after the silence changes a count")
    case.end(case.cycle + 1000)
    return case


def hop_zero_seed(code):
    """The code's seed with its low bits changed so that the first PHR
    symbol hops to position 0."""
    seed = fg.scrambler_seed(code)
    for change in range(1 << 15):
        trial = seed ^ change
        hop, _ = rx.hop_position(trial, 16)
        if hop == 0:
            return trial
    raise RuntimeError("no seed")


# The sfd run's fresh preamble after the silence: its first symbol and its
# length. Its first group ends nine groups after the one that holds the end
# of the preamble without SFD, and its last full group ends well before
# its SFD.
FRESH_SYMBOL = 352
FRESH_PREAMBLE = 80


def case_sfd():
    case = Case("sfd", seed=110, dof=16)
    seed = hop_zero_seed(8)
    cfg = config(8, det_ratio=0x18, sfd_timeout=48, scr_seed=seed)

    # preamble without SFD
    orphan = fg.Frame(code=8, preamble=64, sfd=(), data=False, taps=TAPS)
    p0 = 3 * rx.BINS + 100

    # noise mean 4, pulse 3, one chip
    weak = frame(8, 3, rx.RATE_850K, salt=60, seed=seed, taps=((0, 3.0),))
    p1 = p0 + 64 * rx.BINS + 80 * rx.BINS
    end1 = p1 + frame_chips(weak)

    # first PHR burst at hop 0, SFD ending on chip 0 of a word
    hazard = frame(8, 3, rx.RATE_850K, salt=61, seed=seed, taps=((0, 12.0),), flips=(7,))
    restart = after_gap(end1)
    p2 = restart + 4 * rx.BINS + 100
    p2 += (1 - (p2 + hazard.data_start())) % 8
    end2 = p2 + frame_chips(hazard)

    case.new_segment(end2 + 2000)
    case.air.set_noise(p1 - 40 * rx.BINS, end1, 4.0)
    case.place(orphan, p0)
    case.place(weak, p1)
    case.place(hazard, p2)
    case.want(weak.payload)
    case.want(hazard.payload)
    case.render()

    case.program(0, cfg)
    case.session(0, cfg)
    finish_frame(case, end1)
    phr = p2 + hazard.data_start()
    case.play_to_chip(phr - 24)
    case.play(5, dense=True)
    case.play_all()
    case.idle(3000)

    # SFD_TIMEOUT = 0 after a core reset: a preamble without SFD, silence
    # past the wrap of the symbol count, then a fresh preamble and a frame
    endless = replace(cfg, sfd_timeout=0)
    reset = restart_with_timeout(case, 0)
    held = 3 * rx.BINS + 100
    silent = held + 64 * rx.BINS
    fresh = frame(8, 6, rx.RATE_6M8, preamble=FRESH_PREAMBLE, salt=62, seed=seed)
    p3 = FRESH_SYMBOL * rx.BINS + 248
    end3 = p3 + frame_chips(fresh)
    case.new_segment(end3 + 2000)
    case.air.set_noise(silent, p3, 0.0)
    case.place(orphan_preamble(8), held)
    case.place(fresh, p3)
    case.want(fresh.payload)
    case.render()
    case.session(0, endless)
    case.play_all()
    case.solve()

    frames = case.runs[0].frames
    if frames[1].timestamp != phr or hazard.phr()[0] != 0:
        raise RuntimeError("sfd: hazard frame not placed as intended")
    seg = case.segments[0]
    word = (phr - 1) // 8
    if not (seg.word_cycle[word + 1] == seg.word_cycle[word] + 1
            and seg.word_cycle[word + 2] == seg.word_cycle[word] + 2):
        raise RuntimeError("sfd: words after the SFD are not back to back")
    read_after(case, frames[1].timestamp + 19 * 512, rx.REG_PHR, frames[1].phr.register(), delay=300,
               segment=0)

    # Four symbols after the orphan preamble's timeout the core must be
    # searching again. The group after the last detecting one must not detect,
    # so that the read also shows that its result did not restart the timeout.
    orphan_groups = [g for g in case.runs[0].groups if g.start < p1]
    last = [g for g in orphan_groups if g.hit][-1]
    read_chip = last.start + rx.GROUP_CHIPS + (cfg.sfd_timeout + 4) * rx.BINS
    between = [g for g in case.runs[0].groups
               if g.start > last.start and g.start + rx.GROUP_CHIPS < read_chip]
    if not between or any(g.hit for g in between):
        raise RuntimeError("sfd: the timeout read is not placed as intended")
    timed_out = case.cycle_of_chip(case.segments[0], read_chip)
    case.read(timed_out, rx.REG_CORE_STATE, 1)

    # one detection and one timeout, and a write to SEARCH_STATS changes nothing
    if case.read_stats(timed_out) != 0x0001_0001:
        raise RuntimeError("sfd: the orphan preamble does not count once each")
    case.write_refused(timed_out + 10, rx.REG_SEARCH_STATS, 0xFFFFFFFF)
    case.write_refused(timed_out + 10, rx.REG_SEARCH_STATS, 0)
    case.read_stats(timed_out + 20)
    stats_after(case, frames[1].end_chip, segment=0)

    # one detection and no timeout, the count wrapped in the silence, and
    # the fresh preamble refreshes the profile in SFD
    if counts(case, 1) != (1, 0, 1):
        raise RuntimeError("sfd: the frame after the silence is not found in one stay")
    span = longest_span(case, 1)
    wrapped = span.start + (rx.SFD_COUNT_MOD + 4) * rx.BINS
    if span.stop - wrapped < STATE_MARGIN or span.stop > p3 + FRESH_PREAMBLE * rx.BINS:
        raise RuntimeError("sfd: the count does not wrap before the fresh preamble restarts it")
    record = case.runs[1].frames[0]
    if record.reference.result.start < p3 - rx.GROUP_CHIPS:
        raise RuntimeError("sfd: the frame is not found with a profile of the fresh preamble")
    case.read_stats(reset + 400)
    read_state_in_sfd(case, 1, wrapped)
    case.read_stats(case.cycle_of_chip(case.segments[1], wrapped))
    read_after(case, record.end_chip, rx.REG_TIMESTAMP, record.timestamp, delay=600, segment=1)
    read_after(case, record.end_chip, rx.REG_PHR, record.phr.register(), delay=700, segment=1)
    if stats_after(case, record.end_chip, segment=1) != 1:
        raise RuntimeError("sfd: the frame after the silence does not leave 1/0")
    case.end(case.cycle + 3000)
    return case


# A code with one nonzero chip: all of a symbol's signal energy then lies
# in the window of code chip 0.
ONE_CHIP = {1: "+" + "0" * 30}


def case_firstpath():
    case = Case("firstpath", seed=111)
    cfg = config(6)
    floored = config(6, fp_floor=0x200)
    one_seed = 0x2B5D
    one = config(6, code_mag=1, scr_seed=one_seed)

    weak_first = frame(6, 10, salt=70, taps=((0, 4.8), (6, 12.0)))
    single = frame(6, 8, salt=71, taps=((0, 14.0),))
    # D at the weak path lies between FLOOR and FLOOR + 256
    above_floor = frame(6, 8, salt=72, taps=((0, 2.5), (6, 8.0)))
    # zero noise and chip energies of 6, far below 16
    sparse = frame(1, 8, salt=73, table=ONE_CHIP, seed=one_seed, taps=((0, 6.0),))

    p1 = 7 * rx.BINS + 333
    end1 = p1 + frame_chips(weak_first)
    p2 = after_gap(end1) + 11 * rx.BINS + 17
    end2 = p2 + frame_chips(single)
    r3 = after_gap(end2)
    p3 = r3 + 9 * rx.BINS + 211
    end3 = p3 + frame_chips(above_floor)
    r4 = after_gap(end3)
    p4 = r4 + 5 * rx.BINS + 126
    end4 = p4 + frame_chips(sparse)
    case.new_segment(end4 + 2000)
    case.air.set_noise(r4, end4 + 2000, 0.0)
    places = (p1, p2, p3, p4)
    frames = (weak_first, single, above_floor, sparse)
    for f, p in zip(frames, places):
        case.place(f, p)
        case.want(f.payload)
    case.render()

    # The new settings are written inside a frame and are taken at the IDLE
    # that follows its last byte.
    seg = case.segment
    case.program(0, cfg)
    case.session(0, cfg, stop_chip=r3)
    finish_frame(case, end1)
    finish_frame(case, end2)
    case.write(case.cycle_of_chip(seg, p2 + single.data_start() + 2000), rx.REG_FP_CFG,
               floored.register_writes()[2][1])
    case.session(r3, floored, stop_chip=r4)
    finish_frame(case, end3)
    at = case.cycle_of_chip(seg, p3 + above_floor.data_start() + 2000)
    case.write(at, rx.REG_FP_CFG, one.register_writes()[2][1])
    case.write(at, rx.REG_SCR_SEED, one.scr_seed)
    case.write(at, rx.REG_CODE, one.code_mag)
    case.session(r4, one)
    case.play_all()
    case.solve()

    found = [f for r in case.runs for f in r.frames]
    for frame_record, place, f in zip(found, places, frames):
        ref = frame_record.reference
        if frame_record.timestamp != place + f.data_start():
            raise RuntimeError("firstpath: first path not at the earliest path")
        read_after(case, frame_record.end_chip, rx.REG_FIRST_PATH, ref.first, delay=600)
        read_after(case, frame_record.end_chip, rx.REG_TIMESTAMP, frame_record.timestamp, delay=600)

    # the floor must decide the third frame's first path
    ref = found[2].reference
    diff = rx.path_difference(ref.result.corr)
    if not floored.fp_floor + 64 < diff[ref.first] < floored.fp_floor + 192:
        raise RuntimeError("firstpath: D at the weak path is not placed against the floor")
    # its symbols start at chip 6 of a word, which then holds both symbols
    if found[3].reference.first % 8 != 6:
        raise RuntimeError("firstpath: the sparse frame's symbols do not start at chip 6")

    # PHR holds the first frame's value through the second frame's PHR
    read_after(case, found[1].timestamp + 5000, rx.REG_PHR, found[0].phr.register(), delay=0)
    for frame_record in found:
        read_after(case, frame_record.end_chip, rx.REG_PHR, frame_record.phr.register(), delay=700)
    stats_after(case, found[3].end_chip)
    case.end(case.cycle + 3000)
    return case


# Both stops below were placed by a run of the design, and only their
# place in the pipeline depends on it, not the expected events. The disable
# reaches the core while the first first-path search issues its reads, and
# the count of reads it then holds is odd. The core reset falls while the
# SFD detector holds a profile switch for its next word.
ABORT_DELAY = 446
FIRST_PATH_WORDS = 100
SWITCH_LEAD = 17845


def case_aborts():
    case = Case("aborts", seed=112)
    cfg = config(3)

    # long preamble, disabled in the first first-path search and found
    # again once the enable returns
    long = frame(3, 10, rx.RATE_6M8, preamble=256, salt=80)
    p1 = 3 * rx.BINS + 150
    end1 = p1 + frame_chips(long)

    # a frame whose search is cut by a core reset after the first switch
    cut = frame(3, 8, rx.RATE_6M8, preamble=128, salt=81)
    p2 = after_gap(end1) + 2 * rx.BINS + 211
    stop = p2 + SWITCH_LEAD
    if stop >= p2 + cut.data_start() - rx.BINS:
        raise RuntimeError("aborts: the core reset is not inside the preamble")

    case.new_segment(p2 + frame_chips(cut) + 2000)
    case.place(long, p1)
    case.place(cut, p2)
    case.want(long.payload)
    case.render()
    seg = case.segment

    case.program(0, cfg)
    case.play_to_chip(rx.GROUP_CHIPS)
    last = case.cycle_of_chip(seg, rx.GROUP_CHIPS - 1)
    while case.cycle < last + ABORT_DELAY:
        case.play(1)
    case.write(case.cycle, rx.REG_CTRL, 0)
    off = case.next_chip()
    case.session(0, cfg, stop_chip=off, stop_kind="disable")
    case.read(case.cycle + 300, rx.REG_CORE_STATE, 0)
    case.play(600)
    case.write(case.cycle + 50, rx.REG_CTRL, 1)
    case.idle(900)
    resume = case.next_chip()
    finish_frame(case, end1)

    # The input stops after the word that sets the switch, so the flag
    # stands through the idle cycles and the reset.
    case.session(resume, cfg, stop_chip=stop, stop_kind="reset")
    case.play_to_chip(stop)
    case.idle(20)
    reset = case.cycle
    case.cmd(OP_CORE_RESET, reset, 0, 100)
    case.idle(1100)

    found = frame(3, 12, rx.RATE_6M8, salt=82)
    p3 = 2 * rx.BINS + 77
    case.new_segment(p3 + frame_chips(found) + 2000)
    case.place(found, p3)
    case.want(found.payload)
    case.render()
    case.session(0, cfg)
    case.play_all()
    case.solve()

    # the first group detects, and its result is read 700 cycles after its
    # last word, with the enable low
    info, _ = case.check_group(0, 0)
    if not info >> 31:
        raise RuntimeError("aborts: the first group does not detect")

    for segment, place, f in ((0, p1, long), (1, p3, found)):
        record = case.runs[segment].frames[0]
        if record.timestamp != place + f.data_start():
            raise RuntimeError("aborts: first path not at the earliest path")
        read_after(case, record.end_chip, rx.REG_FIRST_PATH, record.reference.first, delay=600,
                   segment=segment)
        read_after(case, record.end_chip, rx.REG_TIMESTAMP, record.timestamp, delay=600,
                   segment=segment)
        read_after(case, record.end_chip, rx.REG_PHR, record.phr.register(), delay=700,
                   segment=segment)

    # No profile is in effect after the core reset. FIRST_PATH must still
    # read zero once the first words of the next search have passed the
    # stage whose switch flag the reset fell on.
    read_after(case, 8 * FIRST_PATH_WORDS, rx.REG_FIRST_PATH, 0, delay=0, segment=1)

    # The count before the core reset depends on where the disable meets the
    # first profile, so it is not read. The reset falls in SFD and clears it.
    case.cmd(OP_READ_ERROR, reset + 30, rx.REG_SEARCH_STATS)
    case.read_after_reset(reset + 100, rx.REG_SEARCH_STATS)
    case.read_stats(reset + 400)
    stats_after(case, case.runs[1].frames[0].end_chip, segment=1)
    case.end(case.cycle + 3000)
    return case


# Symbols of the code-5 preamble that pass before CODE and SCR_SEED are
# written, inside the first group of its search
CONFIG_WRITE_SYMBOL = 6

# Groups of the timeout meeting. The cycle after each group's last word
# that is left idle was placed by a run of the design: it is the cycle in
# which the bus stage would hold a word as the group's result comes, so the
# timer has counted exactly one group of words by the next result. Only
# this place depends on the design's latencies, not the expected counts.
MEETING_GROUPS = 6
MEETING_PAUSE = 177


def case_config():
    case = Case("config", seed=113)
    old = config(5)
    new = config(6)

    # CODE and SCR_SEED written while a code-5 preamble is searched, which
    # the core takes only at the IDLE after that frame
    searched = frame(5, 12, rx.RATE_6M8, preamble=128, salt=90)
    p1 = 2 * rx.BINS + 150
    end1 = p1 + frame_chips(searched)
    restart = after_gap(end1)
    found = frame(6, 10, rx.RATE_6M8, salt=91)
    p2 = restart + 3 * rx.BINS + 211
    case.new_segment(p2 + frame_chips(found) + 2000)
    case.place(searched, p1)
    case.place(found, p2)
    case.want(searched.payload)
    case.want(found.payload)
    case.render()
    seg = case.segment

    case.program(0, old)
    case.session(0, old, stop_chip=restart)
    case.play_to_chip(p1 + CONFIG_WRITE_SYMBOL * rx.BINS)
    written = case.cycle
    case.write(written, rx.REG_SCR_SEED, new.scr_seed)
    case.write(written, rx.REG_CODE, new.code_mag)
    finish_frame(case, end1)
    case.session(restart, new)
    case.play_all()
    case.idle(2000)

    # After a core reset, noise at one word a cycle in which every group
    # detects and SFD_TIMEOUT is one group long, so that each timeout falls
    # on the chip of the next group's result, and the idle cycle puts it in
    # that result's cycle.
    reset = case.cycle
    meeting = replace(new, det_ratio=0x10, sfd_timeout=rx.SYMS_PER_GRP)
    case.cmd(OP_CORE_RESET, reset, 0, 100)
    case.write(reset + 30, rx.REG_DET_RATIO, meeting.det_ratio)
    case.write(reset + 30, rx.REG_SFD_TIMEOUT, meeting.sfd_timeout)
    case.idle(1100)
    case.new_segment(MEETING_GROUPS * rx.GROUP_CHIPS + 8 * COUNT_TAIL)
    case.render(dense=True)
    case.session(0, meeting)
    for g in range(MEETING_GROUPS):
        case.play_to_chip((g + 1) * rx.GROUP_CHIPS)
        case.play(MEETING_PAUSE - 1)
        case.idle(1)
    case.play_all()
    case.idle(1000)

    # SFD_TIMEOUT = 1 after a core reset: every detection ends in a timeout
    # before the first path, so the frame is never found
    brief = replace(new, sfd_timeout=1)
    brief_reset = restart_with_timeout(case, 1)
    case.write(brief_reset + 30, rx.REG_DET_RATIO, brief.det_ratio)
    unseen = frame(6, 10, rx.RATE_6M8, salt=92)
    p3 = 3 * rx.BINS + 211
    case.new_segment(p3 + frame_chips(unseen) + 2000)
    case.place(unseen, p3)
    case.render()
    case.session(0, brief)
    case.play_all()
    case.solve()

    # the registers read the new set at once, and the transfer waits
    first = case.runs[0].detections[0]
    if case.cycle_of_chip(seg, first.group_end - 1) < written + 400:
        raise RuntimeError("config: the writes do not fall before the first detecting group ends")
    case.read(written + 100, rx.REG_CODE, new.code_mag)
    case.read(written + 100, rx.REG_SCR_SEED, new.scr_seed)
    case.read(written + 100, rx.REG_STATUS, 0x2, mask=0x2)
    case.read(written + 100, rx.REG_CORE_STATE, 1)

    found_frames = case.runs[0].frames
    if len(found_frames) != 2 or found_frames[1].reference.result.start < restart:
        raise RuntimeError("config: the second frame is not found by the new code")
    for record in found_frames:
        read_after(case, record.end_chip, rx.REG_TIMESTAMP, record.timestamp, delay=600, segment=0)
        read_after(case, record.end_chip, rx.REG_PHR, record.phr.register(), delay=700, segment=0)
    stats_after(case, found_frames[1].end_chip, segment=0)

    # every timeout counts, and so does each next entry into SFD
    met = case.runs[1]
    if (len(met.detections) != MEETING_GROUPS or len(met.sfd_timeouts) != MEETING_GROUPS - 1
            or met.frames):
        raise RuntimeError("config: the groups do not each detect and meet the timeout")
    for timeout, later in zip(met.sfd_timeouts, met.groups[1:]):
        if timeout.chip != later.start + rx.GROUP_CHIPS + met.timing.result:
            raise RuntimeError("config: a timeout and the next result are not on one chip")
    stats_after(case, MEETING_GROUPS * rx.GROUP_CHIPS - 1, delay=1800, segment=1)

    # every detection of the frame counts once in each field
    entries, timeouts, found_brief = counts(case, 2)
    if entries < 1 or timeouts != entries or found_brief:
        raise RuntimeError("config: SFD_TIMEOUT = 1 does not end every detection in a timeout")
    for stays in sfd_stays(case, 2):
        if any(stay.end != "timeout" or stay.exit != stay.entry for stay in stays):
            raise RuntimeError("config: a stay in SFD with SFD_TIMEOUT = 1 lasts more than its entry")
    case.read_stats(brief_reset + 400)
    stats_after(case, p3 + frame_chips(unseen), segment=2)
    case.end(case.cycle + 1000)
    return case


# ============================================================================
# Drift coverage of the SFD detector
# ============================================================================

# Two-chip pulses and sparse noise, in which about one chip in three
# carries 1 to 3
TWO_CHIP = ((0, 22.0), (1, 12.0))
SPARSE_NOISE = 0.45

# Offsets across the coverage of the default steps, about 20 ppm apart
OFFSETS_PPM = tuple(round(-250.0 + 375.0 * k / 19, 1) for k in range(20))


def placed_frames(frames, leads, start=0):
    """Place frames one after another, each lead chips after the search
    that follows the previous one starts. Returns the places and ends."""
    places = []
    ends = []
    chip = start
    for f, lead in zip(frames, leads):
        places.append(chip + lead)
        ends.append(chip + lead + frame_chips(f))
        chip = after_gap(ends[-1])
    return places, ends


def received_as_sent(case, frames, segment=0):
    """Every frame reaches rx_sfd once and gives its own payload, at every
    latency corner."""
    for runs in case.corners:
        found = runs[segment].frames
        data = [bytes(r.data) for r in found]
        if data != [f.payload for f in frames]:
            raise RuntimeError(f"{case.name}: {len(found)} of {len(frames)} frames received as sent")


def case_offsets():
    case = Case("offsets", noise=SPARSE_NOISE, seed=114)
    case.exact = True
    cfg = config(5)

    # Every group alignment differs: the preamble starts a few symbols and
    # a few chips into the search.
    frames = [frame(5, 6, rx.RATE_6M8, preamble=120, salt=100 + i, taps=TWO_CHIP, ppm=ppm)
              for i, ppm in enumerate(OFFSETS_PPM)]
    leads = [(3 + 7 * i % 29) * rx.BINS + 61 * i % rx.BINS for i in range(len(frames))]
    places, ends = placed_frames(frames, leads)
    case.new_segment(ends[-1] + 2000)
    for f, p in zip(frames, places):
        case.place(f, p)
        case.want(f.payload)
    case.render()

    case.program(0, cfg)
    case.session(0, cfg)
    for end in ends:
        finish_frame(case, end)
    case.play_all()
    case.solve()
    received_as_sent(case, frames)
    case.end(case.cycle + 1000)
    return case


# Equal energy on two adjacent chips, as from a pulse that straddles a chip
# boundary. The frames have no noise, so that every group ties exactly.
TIE_ENERGIES = (22.0, 14.0, 26.0, 18.0, 12.0)


def case_ties():
    case = Case("ties", noise=0.0, seed=115)
    case.exact = True
    cfg = config(3)

    # one frame as a single pulse half a chip off the grid
    shapes = [((0, e), (1, e)) for e in TIE_ENERGIES]
    shapes[3] = ((0.5, 2 * TIE_ENERGIES[3]),)
    frames = [frame(3, 6, rx.RATE_6M8, preamble=96, salt=130 + i, taps=taps)
              for i, taps in enumerate(shapes)]
    leads = [(5 + 11 * i % 23) * rx.BINS + 97 * i % rx.BINS for i in range(len(frames))]
    places, ends = placed_frames(frames, leads)
    case.new_segment(ends[-1] + 2000)
    for f, p in zip(frames, places):
        case.place(f, p)
        case.want(f.payload)
    case.render()

    case.program(0, cfg)
    case.session(0, cfg)
    for end in ends:
        finish_frame(case, end)
    case.play_all()
    case.solve()
    received_as_sent(case, frames)

    # Every detecting group ties between the steps 0 and -8, and the zero
    # step wins.
    tied = [g for g in case.runs[0].groups if g.hit]
    for g in tied:
        lanes = g.lane_peaks
        if lanes[1] != lanes[2] or max(lanes) != lanes[2] or g.step != 0:
            raise RuntimeError(f"ties: the group at chip {g.start} does not tie")
    case.check_group(0, tied[1].start)
    case.end(case.cycle + 1000)
    return case


# ============================================================================
# Profile switch near a symbol boundary
# ============================================================================

# A profile takes effect PROFILE_CYCLES after its group's last word is at
# the input pins (554 to 556 by NUM_HYP), and a boundary is in time for it
# when the word two words before the boundary's word comes LEAD_CYCLES or
# more after that. For a boundary that ends a symbol the word is the one
# that holds the chip before it.
PROFILE_CYCLES = rx.PROFILE_CYCLES[rx.NUM_HYP]
LEAD_CYCLES = rx.LEAD_CYCLES
IN_TIME_WORDS = LEAD_CYCLES + 2


def boundary_after(group_end, words, chip, num_hyp=rx.NUM_HYP):
    """Chip of a boundary in the word that comes the given number of words
    after a group's profile takes effect, at one word a cycle."""
    return group_end + 8 * (rx.PROFILE_CYCLES[num_hyp] - 1 + words) + chip


def in_time(seg, group_end, chip, num_hyp=rx.NUM_HYP):
    """The specification's rule, from the pin cycles of the input words."""
    active = seg.word_cycle[group_end // 8 - 1] + rx.PROFILE_CYCLES[num_hyp]
    word = chip // 8 - 2
    return word < len(seg.word_cycle) and seg.word_cycle[word] >= active + LEAD_CYCLES


# Input pause of the pause run, from a word after the last word of group 2,
# the last full group of the preamble, to cycles after that word, so that
# group 2's profile becomes ready while no word comes
PAUSE_CYCLES = 700
PAUSE_WORDS = range(16)
PAUSE_PREAMBLE = 96


def case_pause():
    case = Case("pause", seed=116)
    case.dense = True
    case.exact = True
    cfg = config(7)

    # The first word after the pause lies j words before the boundary that
    # starts SFD symbol i, and group 2's profile has the same grid.
    frames = []
    start = 0
    for j in PAUSE_WORDS:
        first = 37 * j % 400
        f = frame(7, 6, rx.RATE_6M8, preamble=PAUSE_PREAMBLE, salt=150 + j)
        i = 4 + j % 4
        boundary = (PAUSE_PREAMBLE + i) * rx.BINS + first
        resume = boundary // 8 - j
        frames.append((start, start + first, f, resume))
        start = after_gap(start + first + frame_chips(f))
    case.new_segment(start + 2000)
    for _, place, f, _ in frames:
        case.place(f, place)
        case.want(f.payload)
    case.render()

    case.program(0, cfg)
    case.session(0, cfg)
    seg = case.segment
    pauses = []
    for search, place, f, resume in frames:
        group_end = search + 3 * rx.GROUP_CHIPS
        case.play_to_chip(group_end)
        last = case.cycle_of_chip(seg, group_end - 1)
        case.play_to_chip(8 * (search // 8 + resume))
        case.idle(last + PAUSE_CYCLES - case.cycle)
        pauses.append((last, case.cycle, search + 8 * resume))
        finish_frame(case, place + frame_chips(f))
    case.play_all()
    case.solve()
    received_as_sent(case, [f for _, _, f, _ in frames])

    # The pause starts after group 2's result and ends after its profile,
    # and the boundary lies j words after the pause.
    for (search, place, f, resume), (last, back, chip), j in zip(frames, pauses, PAUSE_WORDS):
        stop = case.segments[0].word_cycle[chip // 8 - 1]
        if not last + 200 < stop < last + PROFILE_CYCLES < back:
            raise RuntimeError("pause: the profile is not ready inside the pause")
        refresh = [g for g in case.runs[0].groups if g.start == search + 2 * rx.GROUP_CHIPS]
        if not refresh or not refresh[0].hit:
            raise RuntimeError("pause: group 2 does not detect")
        reference = rx.make_reference(refresh[0], cfg)
        bound = reference.boundary(reference.first_boundary_from(chip))
        if bound // 8 - chip // 8 != j or bound >= place + f.data_start():
            raise RuntimeError(f"pause: no SFD boundary {j} words after the pause")
        if in_time(case.segments[0], search + 3 * rx.GROUP_CHIPS, bound) != (j >= 2):
            raise RuntimeError("pause: the boundary is not in time as intended")
    case.end(case.cycle + 1000)
    return case


# Switch run: cycles from group 3's profile taking effect to the word that
# holds the end of the SFD under that profile. The main path has a second
# chip, and from group 3 on a weaker path comes 3 chips earlier.
SWITCH_WORDS = tuple(range(0, 41, 2)) + (17, 19)
MAIN_PATH = ((0, 22.0), (1, 9.0))
EARLY_PATH = 12.0
EARLY_CHIPS = 3

# Then the end of the SFD under group 3's profile on every chip of the
# words 16, 17 and 18 after it takes effect. The chip before b'(n) decides,
# so on chip 0 of word 17 the switch is too late and the SFD ends on the
# old grid.
SWITCH_CHIP_WORDS = (IN_TIME_WORDS - 1, IN_TIME_WORDS, IN_TIME_WORDS + 1)
SWITCH_CHIPS = tuple((k, chip) for k in SWITCH_CHIP_WORDS for chip in range(8))


def switch_case(name, places, num_hyp, seed, salt):
    case = Case(name, seed=seed)
    case.dense = True
    case.exact = True
    cfg = config(8, num_hyp=num_hyp)

    frames = []
    start = 0
    for i, (k, chip) in enumerate(places):
        group_end = start + 4 * rx.GROUP_CHIPS
        end_new = boundary_after(group_end, k, chip, num_hyp)
        end_old = end_new + EARLY_CHIPS
        first = (end_old - start) % rx.BINS
        symbols = (end_old - start - first) // rx.BINS
        f = frame(8, 6, rx.RATE_6M8, preamble=symbols - 8, salt=salt(i), taps=MAIN_PATH)
        frames.append((start, start + first, f, k, chip, end_new))
        start = after_gap(start + first + frame_chips(f))
    case.new_segment(start + 2000)
    for search, place, f, _, _, _ in frames:
        case.place(f, place)
        case.want(f.payload)
        early = fg.Air(case.air.length, 0.0)
        truth, _, _ = early.place(replace(f, taps=((0, EARLY_PATH),)), float(place - EARLY_CHIPS))
        begin = search + 3 * rx.GROUP_CHIPS
        case.air.signal[begin:] += early.signal[begin:]
        case.truths.append((len(case.segments), truth))
    case.render()

    case.program(0, cfg)
    case.session(0, cfg)
    for _, place, f, _, _, _ in frames:
        finish_frame(case, place + frame_chips(f))
    case.play_all()
    case.solve()
    received_as_sent(case, [f for _, _, f, _, _, _ in frames])

    # The frame takes group 3's profile exactly when the chip before b'(n)
    # is in time, and then the early path's timestamp and first path. The
    # rule on b'(n) itself differs on chip 0 of word 17 alone.
    seg = case.segments[0]
    for (search, place, f, k, chip, end_new), record in zip(frames, case.runs[0].frames):
        group_end = search + 4 * rx.GROUP_CHIPS
        switched = in_time(seg, group_end, end_new - 1, num_hyp)
        by_boundary = in_time(seg, group_end, end_new, num_hyp)
        intended = k > IN_TIME_WORDS or (k == IN_TIME_WORDS and chip > 0)
        if switched != intended or by_boundary != (k >= IN_TIME_WORDS):
            raise RuntimeError(f"{name}: the end of the SFD is not placed as intended")
        where = f"frame at word {k} chip {chip}"
        ref = record.reference
        if (ref.result.start == search + 3 * rx.GROUP_CHIPS) != switched:
            raise RuntimeError(f"{name}: {where} does not use the intended profile")
        if record.data_start != (end_new if switched else end_new + EARLY_CHIPS):
            raise RuntimeError(f"{name}: {where} does not end its SFD on the intended grid")
        path = place - EARLY_CHIPS if switched else place
        if record.timestamp != path + f.data_start() or ref.first != (path - search) % rx.BINS:
            raise RuntimeError(f"{name}: {where} is not timed by one profile")
        read_after(case, record.end_chip, rx.REG_FIRST_PATH, ref.first, delay=600)
        read_after(case, record.end_chip, rx.REG_TIMESTAMP, record.timestamp, delay=600)
    case.end(case.cycle + 1000)
    return case


def case_switch():
    places = tuple((k, 5 * i % 8) for i, k in enumerate(SWITCH_WORDS)) + SWITCH_CHIPS
    count = len(SWITCH_WORDS)
    return switch_case("switch", places, rx.NUM_HYP, seed=117,
                       salt=lambda i: 170 + i if i < count else 430 + i - count)


# The chip frames again on the RTL sized for seven hypotheses, whose
# profiles take effect one cycle later
def case_switch7():
    return switch_case("switch7", SWITCH_CHIPS, 7, seed=120, salt=lambda i: 460 + i)


# Arming run: cycles from the first profile taking effect to the word that
# holds a boundary. The first symbol after arming, by the specification's
# rule, is the last of the preamble, so a detector that arms one symbol late
# loads its averages from the first SFD symbol and misses the SFD.
ARMING_WORDS = tuple(range(0, 41, 2)) + tuple(range(17, 27, 2))


def case_arming():
    case = Case("arming", seed=118)
    case.dense = True
    case.exact = True
    cfg = config(2)

    frames = []
    start = 0
    for i, k in enumerate(ARMING_WORDS):
        group_end = start + rx.GROUP_CHIPS
        bound = boundary_after(group_end, k, 3 * i % 8)
        last = bound if k >= IN_TIME_WORDS else bound + rx.BINS
        first = (last - start) % rx.BINS
        symbols = (last - start - first) // rx.BINS + 1
        f = frame(2, 6, rx.RATE_6M8, preamble=symbols, salt=200 + i)
        frames.append((start, start + first, f, k, bound))
        start = after_gap(start + first + frame_chips(f))
    case.new_segment(start + 2000)
    for _, place, f, _, _ in frames:
        case.place(f, place)
        case.want(f.payload)
    case.render()

    case.program(0, cfg)
    case.session(0, cfg)
    for _, place, f, _, _ in frames:
        finish_frame(case, place + frame_chips(f))
    case.play_all()
    case.solve()
    received_as_sent(case, [f for _, _, f, _, _ in frames])

    # each frame is armed by group 0, and the boundary is in time from 17 words
    seg = case.segments[0]
    for (search, place, f, k, bound), record in zip(frames, case.runs[0].frames):
        group_end = search + rx.GROUP_CHIPS
        earlier = in_time(seg, group_end, bound - 8)
        if in_time(seg, group_end, bound) != (k >= IN_TIME_WORDS) or earlier != (k > IN_TIME_WORDS):
            raise RuntimeError("arming: the boundary is not placed as intended")
        if record.reference.result.start != search or len(record.sfd_trace) != 9:
            raise RuntimeError(f"arming: frame at {k} words is not armed on its last preamble symbol")
        read_after(case, record.end_chip, rx.REG_TIMESTAMP, record.timestamp, delay=600)
    case.end(case.cycle + 1000)
    return case


# ============================================================================
# Single paths off the chip grid
# ============================================================================

# One tap of 12, sparse noise. Every frame gets its own noise and its own
# search, which starts with the pattern at phase 0, so that a frame is
# received or lost alone, whatever frames come before it.
LONE_ENERGY = 12.0
LONE_NOISE = 0.3
LONE_PREAMBLE = 96



@dataclass
class Lone:
    """Frame at ppm whose SFD starts the given number of symbols after the
    end of its search's group 2, the last full group of the preamble, with
    the pulse phase chips after a chip boundary. A negative number shortens
    the preamble."""
    ppm: float
    symbols: int
    phase: float
    seed: int


def lone_frame(spec, salt):
    preamble = LONE_PREAMBLE + min(spec.symbols, 0)
    return frame(5, 6, rx.RATE_6M8, preamble=preamble, salt=salt, ppm=spec.ppm,
                 taps=((spec.phase, LONE_ENERGY),))


def lone_case(name, specs, dense=False, salt=0, slack=1):
    case = Case(name, noise=LONE_NOISE)
    case.exact = True
    case.dense = dense
    case.slack = slack
    cfg = config(5)

    # frames, their searches and their own noise
    frames = [lone_frame(spec, salt + i) for i, spec in enumerate(specs)]
    starts = [0]
    places = []
    for spec, f in zip(specs, frames):
        places.append(starts[-1] + max(spec.symbols, 0) * rx.BINS)
        starts.append(after_gap(places[-1] + frame_chips(f)))
    energy = np.zeros(starts[-1], dtype=np.int64)
    truths = []
    for spec, f, begin, stop, place in zip(specs, frames, starts, starts[1:], places):
        air = fg.Air(stop - begin, LONE_NOISE)
        truth, _, _ = air.place(f, float(place - begin))
        energy[begin:stop] = air.render(np.random.default_rng(spec.seed))
        truths.append(begin + truth)
        case.want(f.payload)
    case.truths += [(len(case.segments), t) for t in truths]
    case.segment = Segment(energy, dense=dense)
    case.segments.append(case.segment)
    case.word = 0

    case.program(0, cfg)
    case.session(0, cfg)
    for f, place in zip(frames, places):
        case.phase = 0
        finish_frame(case, place + frame_chips(f))
    case.solve()
    received_as_sent(case, frames)

    # exact timestamps, where a carried switch shows its chip
    for record in case.runs[0].frames:
        read_after(case, record.end_chip, rx.REG_TIMESTAMP, record.timestamp, delay=600)
    case.starts = starts[:-1]
    case.end(case.cycle + 1000)
    return case


# Half-chip pulses without drift. Group 2 often picks a step next to the
# zero step, and its profile takes effect from inside the SFD to about ten
# symbols before it.
HALFCHIP = (Lone(0.0, -1, 0.5, 6), Lone(0.0, 1, 0.5, 7), Lone(0.0, 3, 0.5, 6),
            Lone(0.0, 5, 0.5, 7), Lone(0.0, 8, 0.5, 6), Lone(0.0, 11, 0.5, 7),
            Lone(0.0, 14, 0.5, 7), Lone(0.0, -2, 0.5, 4))
SWITCH_SPAN = 11 * rx.BINS


def case_halfchip():
    case = lone_case("halfchip", HALFCHIP, salt=220)

    # every frame switches to group 2's profile near its SFD
    timing = rx.Timing(word_cycle=case.segments[0].word_cycle)
    for record, (_, truth), start in zip(case.runs[0].frames, case.truths, case.starts):
        ref = record.reference
        active, _ = timing.activation(ref.result.start + rx.GROUP_CHIPS)
        sfd = truth - len(fg.SFD_SHORT) * rx.BINS
        if ref.result.start != start + 2 * rx.GROUP_CHIPS or not sfd - SWITCH_SPAN < active < truth:
            raise RuntimeError(f"halfchip: the frame at chip {truth} is not switched near its SFD")
    return case


# Single paths over the steps' coverage at random sub-chip phases, the first
# four at -10, -150, -198.7 and +83 ppm with phases at which the step choice,
# a drift step a chip off or a loop move and a drift step together lose them
SINGLEPATH = (Lone(-10.0, -3, 0.75, 2), Lone(-150.0, 10, 0.6875, 1),
              Lone(-198.7, 9, 0.361, 24), Lone(83.0, -4, 0.75, 21),
              Lone(-225.9, 1, 0.679, 10), Lone(-129.0, 2, 0.626, 88),
              Lone(-81.8, -1, 0.236, 17), Lone(-42.8, 2, 0.191, 69),
              Lone(76.3, 2, 0.895, 11))

# The same at one word a cycle, three half-chip pulses without drift, and
# paths at -95.6 and -150.8 ppm
SINGLEFAST = (Lone(-227.3, -3, 0.418, 83), Lone(-173.2, 8, 0.366, 129),
              Lone(-118.9, 6, 0.366, 56), Lone(-69.8, 7, 0.062, 189),
              Lone(-24.6, 4, 0.52, 181), Lone(57.6, 5, 0.101, 230),
              Lone(106.2, 1, 0.524, 103), Lone(0.0, 3, 0.5, 6),
              Lone(0.0, 6, 0.5, 8), Lone(0.0, 15, 0.5, 7), Lone(-95.6, 9, 0.787, 170),
              Lone(-150.8, 10, 0.584, 128))


def case_singlepath():
    return lone_case("singlepath", SINGLEPATH, salt=240)


# ============================================================================
# Groups that win a neighbouring drift step
# ============================================================================

@dataclass
class Solo:
    """Frame with a search of its own, whose first preamble chip lies lead
    chips after the search starts. A fractional lead splits every pulse
    over two chips. comb selects the noise of render_comb."""
    frame: fg.Frame
    lead: float
    seed: int
    noise: float = SPARSE_NOISE
    comb: bool = False


def solo_segment(case, solos, cfg, dense):
    """One segment of solo frames, each with its own noise and search, whose
    first word restarts the valid pattern. Returns the search starts."""
    ends = []
    starts = [0]
    for solo in solos:
        ends.append(starts[-1] + int(np.ceil(solo.lead)) + frame_chips(solo.frame))
        starts.append(after_gap(ends[-1]))
    energy = np.zeros(starts[-1], dtype=np.int64)
    index = len(case.segments)
    for solo, begin, stop in zip(solos, starts, starts[1:]):
        air = fg.Air(stop - begin, solo.noise)
        truth, _, _ = air.place(solo.frame, solo.lead)
        rng = np.random.default_rng(solo.seed)
        energy[begin:stop] = air.render_comb(rng) if solo.comb else air.render(rng)
        case.truths.append((index, begin + truth))
        case.want(solo.frame.payload)
    case.segment = Segment(energy, dense=dense)
    case.segments.append(case.segment)
    case.word = 0

    case.session(0, cfg)
    for end in ends:
        case.phase = 0
        finish_frame(case, end)
    return starts[:-1]


# Frames whose 116-symbol preamble starts 107 chips into symbol 16 of group
# 1, with pulses of 18 and 3 on two chips and noise of 1 to 3 on one chip
# in three. Group 1 holds the preamble in segments 2 and 3 alone, which
# steps -8 and 0 shift alike, so the noise of segments 0 and 1 picks the
# step. With these seeds the -8 step wins every time.
SPLIT_LEAD = 48 * rx.BINS + 107
SPLIT_PULSE = ((0, 18.0), (1, 3.0))
SPLIT_PREAMBLE = 116
SPLIT_SEEDS = (1, 2, 3, 4, 5)


def split_solo(seed):
    f = frame(5, 12, rx.RATE_6M8, preamble=SPLIT_PREAMBLE, salt=280 + seed, taps=SPLIT_PULSE)
    return Solo(f, SPLIT_LEAD, seed, comb=True)


# Two-chip pulses of random shape at random offsets, sub-chip phases,
# preamble places and input rates over the steps' coverage, drawn from a
# fixed seed. The first draw is at -189 ppm with pulses of 22 and 12. The
# case takes the first six draws, and draws 340 and 353, the only two of
# the first 400 that a detector loop reaching one chip lost when played
# alone.
DRAWN_SEED = 37
DRAWN_PICKS = tuple(range(6)) + (340, 353)
DRAWN_PREAMBLE = 120
DRAWN_FIRST = (12.0, 14.0, 18.0, 22.0)
DRAWN_SECOND = (3.0, 6.0, 12.0)


def drawn_solos(count):
    """The first count draws, each as a solo frame and its rate."""
    rng = np.random.default_rng(DRAWN_SEED)
    found = []
    for i in range(count):
        ppm = round(float(rng.uniform(-250.0, 125.0)), 1)
        lead = int(rng.integers(0, rx.SYMS_PER_GRP * rx.BINS)) + round(float(rng.random()), 3)
        pulse = ((0, DRAWN_FIRST[rng.integers(4)]), (1, DRAWN_SECOND[rng.integers(3)]))
        seed = int(rng.integers(1, 1000))
        dense = bool(rng.random() < 0.5)
        if i == 0:
            ppm = -189.0
            pulse = TWO_CHIP
        f = frame(5, 6, rx.RATE_6M8, preamble=DRAWN_PREAMBLE, salt=290 + i, taps=pulse, ppm=ppm)
        found.append((Solo(f, lead, seed, comb=True), dense))
    return found


# Arming whose first boundary after the walk lies on the last chip of the
# word that leaves stage D3 in the install cycle, so that the install takes
# the boundary after it, up to 497 chips ahead. The frames have the steps
# 0, +8 and -8 at one word a cycle and 0 at three words in five, and group
# 0 of each search arms. The leads were placed by a run of the design,
# which compared the walk's boundary with the first open chip at the
# install. Only these places rest on the design's pipeline, and the
# expected events do not.
EDGE_FRAMES = ((0, 103, True), (8, 101, True), (-8, 106, True), (0, 263, False))
EDGE_PREAMBLE = 48


def edge_solos():
    """Each frame as a solo frame and its rate."""
    found = []
    for i, (step, lead, dense) in enumerate(EDGE_FRAMES):
        f = frame(5, 6, rx.RATE_6M8, preamble=EDGE_PREAMBLE, salt=300 + i, taps=TWO_CHIP,
                  ppm=fg.ppm_for_step(step / 16))
        found.append((Solo(f, lead, 310 + i), dense))
    return found


def case_steps():
    case = Case("steps")
    case.exact = True
    cfg = config(5)
    drawn = drawn_solos(max(DRAWN_PICKS) + 1)
    picked = [drawn[i] for i in DRAWN_PICKS]
    edges = edge_solos()
    slow = [solo for solo, dense in picked + edges if not dense]
    fast = [split_solo(seed) for seed in SPLIT_SEEDS]
    fast += [solo for solo, dense in picked + edges if dense]

    case.program(0, cfg)
    slow_starts = solo_segment(case, slow, cfg, dense=False)
    case.idle(20)
    case.cmd(OP_CORE_RESET, case.cycle, 0, 100)
    case.idle(1100)
    fast_starts = solo_segment(case, fast, cfg, dense=True)
    case.solve()
    received_as_sent(case, [solo.frame for solo in slow], segment=0)
    received_as_sent(case, [solo.frame for solo in fast], segment=1)

    # group 1 of every split preamble takes the -8 step
    for start in fast_starts[:len(SPLIT_SEEDS)]:
        info, _ = case.check_group(1, start + rx.GROUP_CHIPS)
        if info >> 28 != 8 | cfg.drift.index(-8):
            raise RuntimeError(f"steps: group 1 of the search at chip {start} does not take step -8")

    # group 0 arms every edge frame on its own step
    armed = {}
    for solo, start, record in zip(slow, slow_starts, case.runs[0].frames):
        armed[id(solo)] = (start, record.reference)
    for solo, start, record in zip(fast, fast_starts, case.runs[1].frames):
        armed[id(solo)] = (start, record.reference)
    for (solo, _), (step, _, _) in zip(edges, EDGE_FRAMES):
        start, ref = armed[id(solo)]
        if ref.result.start != start or ref.step != step:
            raise RuntimeError(f"steps: the frame of step {step} is not armed by its group 0")
    case.end(case.cycle + 1000)
    return case


def case_singlefast():
    return lone_case("singlefast", SINGLEFAST, dense=True, salt=260)


# ============================================================================
# Timestamps of two-chip pulses
# ============================================================================

@dataclass
class Split:
    """Frame whose every pulse puts big on the chip where it starts and small
    on the next, lead + phase chips after its search starts. noise is "none",
    "sparse" (1 on a chip with probability 1/20) or "comb" (1 to 3 on one
    chip in three), and pattern is the step of the valid pattern at the
    search's first word."""
    frame: fg.Frame
    lead: int
    phase: float
    big: int
    small: int
    seed: int = 1
    noise: str = "none"
    dense: bool = False
    pattern: int = 0

    def scale(self):
        return 1.0 + self.frame.ppm * 1e-6

    def chips(self):
        return int(np.ceil(self.lead + self.phase + frame_chips(self.frame) * self.scale())) + 1

    def render(self, length):
        """Chip energies of the search, and the true chip of the first PHR
        chip: the chip that holds the leading part of the pulse."""
        pulses = fg.frame_pulses(self.frame)
        energy = np.zeros(length, dtype=np.int64)
        first = np.floor(self.lead + pulses.chips * self.scale() + self.phase).astype(np.int64)
        np.add.at(energy, first, self.big)
        np.add.at(energy, first + 1, self.small)
        rng = np.random.default_rng(self.seed)
        if self.noise == "sparse":
            energy[rng.random(length) < 0.05] += 1
        elif self.noise == "comb":
            chips = np.arange(rng.integers(0, 3), length, 3)
            energy[chips] += rng.integers(1, 4, size=len(chips))
        truth = int(np.floor(self.lead + pulses.data_start * self.scale() + self.phase))
        return np.clip(energy, 0, 31), truth


def split_segment(case, splits, cfg, dense):
    """One segment of split frames, each with its own search. Returns the
    search starts."""
    starts = [0]
    for split in splits:
        starts.append(after_gap(starts[-1] + split.chips()))
    energy = np.zeros(starts[-1], dtype=np.int64)
    index = len(case.segments)
    for split, begin, stop in zip(splits, starts, starts[1:]):
        energy[begin:stop], truth = split.render(stop - begin)
        case.truths.append((index, begin + truth))
        case.want(split.frame.payload)
    case.segment = Segment(energy, dense=dense)
    case.segments.append(case.segment)
    case.word = 0

    case.session(0, cfg)
    for split, begin, stop in zip(splits, starts, starts[1:]):
        case.phase = split.pattern
        finish_frame(case, stop - TAIL)
    return starts[:-1]


def split_frame(ppm, preamble, salt):
    return frame(5, 6, rx.RATE_6M8, preamble=preamble, salt=salt, taps=((0, 1.0),), ppm=ppm)


# Equal pulses of 22 on bins 462 and 463 of the search grid without drift,
# 126-symbol preambles 3,934 chips after the search, and one chip in twenty
# carrying 1. Groups 2 and 3 take the -8 step, whose profile puts the first
# path at bin 462 and the code phase at 463. Of seeds 1 to 199, these four
# are the ones whose noise lets the SFD detector's window lag two chips at
# the marker, where a timestamp taken at the symbol's end is two chips early.
EQUAL_LEAD = 3934
EQUAL_PREAMBLE = 126
EQUAL_SEEDS = (17, 75, 78, 94)


def equal_split(seed):
    return Split(split_frame(0.0, EQUAL_PREAMBLE, 320 + seed), EQUAL_LEAD, 0.0, 22, 22,
                 seed, "sparse", pattern=2)


# Clean frames with drift, each paired with the profile that it takes (step,
# code phase, first path, first three weights). A timestamp taken at the end
# of the last SFD symbol puts each of them two chips before its first path.
DRIFTING = ((Split(split_frame(-34.4, 116, 331), 32443, 0.17, 18, 9, dense=True), (-8, 202, 201, [5, 15, 6])),
            (Split(split_frame(52.4, 116, 332), 29664, 0.856, 21, 6), (0, 403, 402, [9, 14, 3])),
            (Split(split_frame(81.2, 116, 333), 19478, 0.106, 16, 6, dense=True), (0, 137, 136, [7, 11, 3])))

# Two-chip pulses of random shape at random offsets, sub-chip phases, leads
# and input rates over the steps' coverage, drawn from a fixed seed, with
# noise of 1 to 3 on one chip in three. The second pulse is never the larger.
# The case takes the first eight draws, and draws 67, 72, 88 and 152, four
# of the 14 of the first 200 that a timestamp taken at the end of the last
# SFD symbol puts two chips early.
SPREAD_SEED = 41
SPREAD_COUNT = 8
SPREAD_PICKS = (67, 72, 88, 152)
SPREAD_BIG = (12, 14, 18, 22)
SPREAD_SMALL = (3, 6, 12, 22)


def spread_splits(count):
    rng = np.random.default_rng(SPREAD_SEED)
    found = []
    for i in range(count):
        ppm = round(float(rng.uniform(-250.0, 125.0)), 1)
        lead = int(rng.integers(0, 2 * rx.GROUP_CHIPS))
        phase = round(float(rng.random()), 3)
        big = SPREAD_BIG[rng.integers(len(SPREAD_BIG))]
        small = min(SPREAD_SMALL[rng.integers(len(SPREAD_SMALL))], big)
        seed = int(rng.integers(1, 1000))
        dense = bool(rng.random() < 0.5)
        f = split_frame(ppm, 116, 340 + i)
        found.append(Split(f, lead, phase, big, small, seed, "comb", dense))
    return found


def case_stamps():
    case = Case("stamps")
    case.exact = True
    cfg = config(5)
    spread = spread_splits(max((SPREAD_COUNT,) + tuple(p + 1 for p in SPREAD_PICKS)))
    spread = spread[:SPREAD_COUNT] + [spread[i] for i in SPREAD_PICKS]
    equal = [equal_split(seed) for seed in EQUAL_SEEDS]
    drifting = [split for split, _ in DRIFTING]
    slow = equal + [s for s in drifting + spread if not s.dense]
    fast = [s for s in drifting + spread if s.dense]

    case.program(0, cfg)
    slow_starts = split_segment(case, slow, cfg, dense=False)
    case.idle(20)
    case.cmd(OP_CORE_RESET, case.cycle, 0, 100)
    case.idle(1100)
    fast_starts = split_segment(case, fast, cfg, dense=True)

    # the bound set, written inside a core reset
    case.idle(20)
    reset = case.cycle
    case.cmd(OP_CORE_RESET, reset, 0, 100)
    bound = bound_config()
    for addr, value in bound.register_writes():
        if (addr, value) not in cfg.register_writes():
            case.write(reset + 30, addr, value)
    case.idle(1100)
    bound_frames, bound_starts = bound_segment(case)

    case.solve()
    received_as_sent(case, [s.frame for s in slow], segment=0)
    received_as_sent(case, [s.frame for s in fast], segment=1)
    received_as_sent(case, bound_frames, segment=2)
    check_bound(case, 2, bound_starts)

    # groups 2 and 3 of every equal split take the -8 step
    minus = 8 | cfg.drift.index(-8)
    for start, record in zip(slow_starts[:len(equal)], case.runs[0].frames):
        for group in (2, 3):
            info, _ = case.check_group(0, start + group * rx.GROUP_CHIPS)
            if info >> 28 != minus or (info >> 16) & 0x1FF != 463:
                raise RuntimeError(f"stamps: group {group} of the search at chip {start} "
                                   f"does not take step -8 at phase 463")
        ref = record.reference
        if ref.step != -8 or ref.first != 462:
            raise RuntimeError(f"stamps: the frame of the search at chip {start} is not timed by step -8")

    # every drifting frame takes its own profile
    records = {}
    for splits, starts, run in ((slow, slow_starts, case.runs[0]), (fast, fast_starts, case.runs[1])):
        for split, start, record in zip(splits, starts, run.frames):
            records[id(split)] = record
    for split, profile in DRIFTING:
        ref = records[id(split)].reference
        taken = (ref.step, ref.result.phase, ref.first, list(ref.weights[:3]))
        if taken != profile:
            raise RuntimeError(f"stamps: the frame at {split.frame.ppm} ppm takes the profile {taken}")

    # exact timestamps
    for index, run in enumerate(case.runs):
        for record in run.frames:
            read_after(case, record.end_chip, rx.REG_TIMESTAMP, record.timestamp, delay=600,
                       segment=index)
    case.end(case.cycle + 1000)
    return case


# ============================================================================
# Switch to a grid half a symbol away
# ============================================================================

# Noise of mean 1 at ratio 1.0 detects in every group, so the detector is
# armed on noise and refreshed by every group. A preamble from group 2 of its
# search gives group 2 a grid about half a symbol from the noise grid. Its
# refresh takes effect in the symbol in progress ending at b'(n), and b'(n -
# 1) lies one chip before the symbol's start plus 248, so the symbol is 743
# or 744 chips long. The frames are (ppm, step, noise seed, lead); step +12
# makes b'(42) - b'(41) 497 chips. The leads and seeds come from a scan of
# the model, because the loop of the noise grid moves with the preamble.
BOUND_FRAMES = ((0.0, 0, 1, 32195), (0.0, 0, 10, 32054),
                (189.0, 12, 10, 32052), (189.0, 12, 13, 31860))
BOUND_STEPS = (-16, -8, 0, 12, 16, 24, -24)
BOUND_PREAMBLE = 48
BOUND_CHIPS = 5 * rx.GROUP_CHIPS


def bound_config():
    return config(5, det_ratio=0x10, sfd_timeout=255, drift=BOUND_STEPS)


def bound_segment(case):
    """The bound frames in a segment of their own at one word a cycle,
    each with a search and noise of its own."""
    cfg = bound_config()
    frames = [frame(5, 6, rx.RATE_6M8, preamble=BOUND_PREAMBLE, salt=410 + i, taps=((0, 12.0),), ppm=ppm)
              for i, (ppm, _, _, _) in enumerate(BOUND_FRAMES)]
    starts = [0]
    for f, (_, _, _, lead) in zip(frames, BOUND_FRAMES):
        starts.append(after_gap(starts[-1] + lead + frame_chips(f) + 2))
    energy = np.zeros(starts[-1], dtype=np.int64)
    index = len(case.segments)
    for f, (_, _, seed, lead), begin, stop in zip(frames, BOUND_FRAMES, starts, starts[1:]):
        air = fg.Air(BOUND_CHIPS, 1.0)
        truth, _, _ = air.place(f, float(lead))
        energy[begin:stop] = air.render(np.random.default_rng(seed))[:stop - begin]
        case.truths.append((index, begin + truth))
        case.want(f.payload)
    case.segment = Segment(energy, dense=True)
    case.segments.append(case.segment)
    case.word = 0

    case.session(0, cfg)
    for begin, stop in zip(starts, starts[1:]):
        finish_frame(case, stop - TAIL)
    return frames, starts[:-1]


def check_bound(case, index, starts):
    """Group 2's refresh ends the symbol in progress at b'(n), one chip more
    than a symbol after start + 248, at every corner."""
    for runs in case.corners:
        for (ppm, step, _, _), begin in zip(BOUND_FRAMES, starts):
            found = [s for s in runs[index].switches if s.reference.result.start == begin + 2 * rx.GROUP_CHIPS]
            if not found:
                raise RuntimeError(f"{case.name}: group 2 of the search at chip {begin} takes no effect")
            switch = found[0]
            ref = switch.reference
            before = ref.boundary(switch.symbol - 1)
            spacing = ref.boundary(switch.symbol) - before
            if (ref.step != step or switch.carried or before != switch.start + rx.SWITCH_CHIPS - 1
                    or spacing != rx.BINS + (step > 0)):
                raise RuntimeError(f"{case.name}: the refresh of the search at chip {begin} does not end "
                                   f"the symbol {rx.BINS + (step > 0)} chips after start + 247")


CASE_BUILDERS = {
    "smoke": case_smoke,
    "workload": case_workload,
    "rates": case_rates,
    "preambles": case_preambles,
    "drift": case_drift,
    "errors": case_errors,
    "resets": case_resets,
    "noise": case_noise,
    "enable": case_enable,
    "sfd": case_sfd,
    "firstpath": case_firstpath,
    "aborts": case_aborts,
    "config": case_config,
    "offsets": case_offsets,
    "ties": case_ties,
    "pause": case_pause,
    "switch": case_switch,
    "switch7": case_switch7,
    "arming": case_arming,
    "halfchip": case_halfchip,
    "singlepath": case_singlepath,
    "singlefast": case_singlefast,
    "steps": case_steps,
    "stamps": case_stamps,
}


# ============================================================================
# Main
# ============================================================================

def summary(case):
    frames = [f for r in case.runs for f in r.frames]
    sfd = sum(1 for e in case.expected if e >> 60 == rx.EV_SFD)
    nbytes = sum(1 for e in case.expected if e >> 60 == rx.EV_BYTE)
    term = sum(1 for e in case.expected if e >> 60 == rx.EV_TERM)
    stats = " ".join(f"{v:08x}" for _, v in case.stats_reads) or "-"
    return (f"{case.name:12s} cycles {case.cycle:6d}  rx_sfd {sfd}  bytes {nbytes:4d}  "
            f"term {term}  reads {len(case.reads)}  timestamps "
            + " ".join(f"{t}/{m}" for t, m in case.timestamps)
            + f"  search stats {stats}")


def generate(folder, names):
    for name in names:
        case = CASE_BUILDERS[name]()
        case.write_files(folder)
        print(summary(case))


def main():
    parser = argparse.ArgumentParser(description="write the testbench vectors")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    parser.add_argument("--out", default=CASES)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    names = args.names or list(CASE_BUILDERS)

    if not args.check:
        os.makedirs(args.out, exist_ok=True)
        generate(args.out, names)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, names)
        failed = 0
        for name in names:
            for ext in (".stim", ".cmd", ".exp"):
                fresh = os.path.join(scratch, name + ext)
                kept = os.path.join(CASES, name + ext)
                if not os.path.exists(kept) or not filecmp.cmp(fresh, kept, shallow=False):
                    print(f"differs: tests/cases/{name}{ext}")
                    failed += 1
        print("vectors match" if not failed else f"{failed} files differ")
        return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
