#!/usr/bin/env python3
# ============================================================================
# check_frame_gen.py : frame generator against the HRP mode table
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import edrx_model as rx
import frame_gen as fg

# Mean PRF 15.6 MHz, IEEE Std 802.15.4-2020, Section 15.3 (modulation table)
CHIP_RATE_MHZ = 499.2
MEAN_PRF_MHZ = 15.6
PREAMBLE_CHIPS = 31 * 16
CODE_PULSES = 16
MODE_TABLE = {
    # rate: (Mb/s, chips a symbol, chips a burst)
    rx.RATE_850K: (0.85, 512, 16),
    rx.RATE_6M8: (6.81, 64, 2),
}
HOP_POSITIONS = 8
BURSTS_PER_SYMBOL = 32

# RS(63,55) generator, highest degree first, Section 15.3.3
RS_GENERATOR = (1, 55, 61, 37, 48, 47, 20, 6, 22)

failures = []


def check(condition, what):
    if not condition:
        failures.append(what)


# ============================================================================
# Tables
# ============================================================================

def check_codes(table):
    check(sorted(table) == list(range(1, 9)), "code indices are 1 to 8")
    for index in sorted(table):
        code = fg.ternary(index, table)
        mag = np.array([abs(c) for c in code])
        check(len(code) == 31, f"code {index} has 31 chips")
        check(mag.sum() == CODE_PULSES, f"code {index} has {CODE_PULSES} pulses")
        for shift in range(1, 31):
            overlap = int((mag * np.roll(mag, shift)).sum())
            check(overlap == 8, f"code {index} magnitude overlaps in {overlap} chips at shift {shift}")
            periodic = int((np.array(code) * np.roll(code, shift)).sum())
            check(periodic == 0, f"code {index} periodic autocorrelation {periodic} at shift {shift}")


def check_mode():
    prf = CHIP_RATE_MHZ * CODE_PULSES / PREAMBLE_CHIPS
    check(abs(prf - 16.1) < 0.05, f"preamble PRF {prf:.2f} MHz")
    check(PREAMBLE_CHIPS == rx.BINS, "preamble symbol is 496 chips")
    for rate, (mbps, length, burst) in MODE_TABLE.items():
        check(rx.SYMBOL_CHIPS[rate] == length, f"{mbps} Mb/s symbol of {length} chips")
        check(rx.BURST_CHIPS[rate] == burst, f"{mbps} Mb/s burst of {burst} chips")
        check(length // burst == BURSTS_PER_SYMBOL, f"{mbps} Mb/s has 32 burst positions")
        mean = CHIP_RATE_MHZ * burst / length
        check(abs(mean - MEAN_PRF_MHZ) < 0.05, f"{mbps} Mb/s mean PRF {mean:.2f} MHz")
        bit_rate = CHIP_RATE_MHZ / length * 55 / 63
        check(abs(bit_rate - mbps) < 0.01, f"{mbps} Mb/s from {bit_rate:.3f}")


def check_coding():
    check(tuple(reversed(rx.RS_GEN)) == RS_GENERATOR, "RS(63,55) generator polynomial")
    for j in range(1, 9):
        check(rx.poly_eval(rx.RS_GEN, rx.gf_pow(j)) == 0, f"generator root a^{j}")

    state = 1
    period = 0
    while True:
        _, state = rx.scrambler_outputs(state, 1)
        period += 1
        if state == 1 or period > 40000:
            break
    check(period == 32767, f"scrambler period {period}")

    for value in range(1 << 13):
        data = [(value >> i) & 1 for i in range(13)]
        sent = rx.phr_encode(data)
        check(rx.phr_check(sent).bits == sent, "clean PHR passes unchanged")
        for i in range(19):
            bad = list(sent)
            bad[i] ^= 1
            res = rx.phr_check(bad)
            if res.ok:
                check(res.bits == sent and res.corrected, f"PHR single error at p{i} corrected")
        if value % 97 == 0:
            bad = list(sent)
            bad[2] ^= 1
            bad[11] ^= 1
            check(not rx.phr_check(bad).ok, "PHR double error fails")


# ============================================================================
# Frames
# ============================================================================

def check_pulses(table):
    frame = fg.Frame(payload=bytes(range(7)), code=3, preamble=16, rate=rx.RATE_850K, table=table)
    pulses = fg.frame_pulses(frame)
    chips = pulses.chips
    preamble = chips[chips < 16 * rx.BINS]
    check(len(preamble) == 16 * CODE_PULSES, "16 pulses a preamble symbol")
    sfd = chips[(chips >= 16 * rx.BINS) & (chips < 24 * rx.BINS)]
    check(len(sfd) == 4 * CODE_PULSES, "SFD sends 4 symbols of pulses")

    bits = frame.data_bits()
    x = pulses.data_start
    for i, bit in enumerate(bits):
        rate = rx.RATE_850K if i < rx.PHR_SYMBOLS else frame.rate
        length = rx.SYMBOL_CHIPS[rate]
        burst = rx.BURST_CHIPS[rate]
        inside = chips[(chips >= x) & (chips < x + length)] - x
        start = bit * length // 2 + pulses.hops[i] * burst
        check(list(inside) == list(range(start, start + burst)), f"data symbol {i} burst")
        check(pulses.hops[i] < HOP_POSITIONS, f"data symbol {i} hop")
        x += length


def check_round_trip(table):
    cases = [
        (1, rx.RATE_6M8, bytes(range(1, 21))),
        (4, rx.RATE_850K, b"\x5a\xa5\x00\xff"),
        (6, rx.RATE_6M8, bytes((37 * i) & 0xFF for i in range(90))),
        (8, rx.RATE_850K, b"\x01"),
    ]
    for code, rate, payload in cases:
        frame = fg.Frame(payload=payload, code=code, preamble=64, rate=rate,
                         taps=((0, 20.0),), table=table)
        lead = 3 * rx.BINS + 77
        air = fg.Air(lead + fg.frame_pulses(frame).length + 4096, noise_mean=0.0)
        truth, _, _ = air.place(frame, lead)
        energy = air.render(np.random.default_rng(0))
        cfg = rx.Config(code_mag=fg.code_mag(code, table), scr_seed=fg.scrambler_seed(code, table),
                        drift=(-16, -8, 0, 8, 16, 24, 0))
        receiver = rx.Receiver(energy)
        receiver.run(0, len(energy), cfg)
        got = [e for e in receiver.events if e.kind == rx.EV_BYTE]
        sfd = [e for e in receiver.events if e.kind == rx.EV_SFD]
        check(len(sfd) == 1 and sfd[0].value == truth, f"code {code} timestamp")
        check(bytes(e.value for e in got) == payload, f"code {code} payload returned")
        check(not any(e.error for e in got), f"code {code} without rx_error")


def main():
    parser = argparse.ArgumentParser(description="check the frame generator")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one chip of code 3 to show that the check fails")
    args = parser.parse_args()

    table = dict(fg.CODES)
    if args.corrupt:
        chips = list(table[3])
        chips[5] = "+" if chips[5] == "0" else "0"
        table[3] = "".join(chips)

    check_codes(table)
    check_mode()
    check_coding()
    check_pulses(table)
    check_round_trip(table)

    for what in failures[:20]:
        print("FAIL", what)
    if failures:
        print(f"frame generator check failed ({len(failures)} findings)")
        return 1
    print("frame generator check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
