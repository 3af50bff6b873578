#!/usr/bin/env python3
import argparse
import math
import multiprocessing
import pathlib
import random
import sys
from dataclasses import dataclass

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import brx_model as model                     # noqa: E402
import signals                                # noqa: E402

RESET_RATE = 7311
FIRST_CHECKED = 34                            # first bit that the bit timing must decide right
LAST_CHECKED = 60
SETTLED = 8                                   # bits of carrier and timing pull-in
SENT_BITS = LAST_CHECKED + 4


@dataclass
class Beacon:
    amplitude: float                          # zQ units
    offset: float                             # bins from the slot's bin
    rate_error: float
    delay: float                              # bits from the slot's first sample to the first bit
    carrier_phase: float                      # cycles
    seed: int


@dataclass
class Outcome:
    beacon: Beacon
    wrong: list                               # checked bits decided wrong or with the clock in the wrong half
    slips: list                               # bits whose end took the slip
    false_slips: list                         # slips taken from the right half after the pull-in
    last_wrong: int                           # last bit up to LAST_CHECKED decided wrong, -1 if none


def envelope(count, seed, delay=None):
    """Beacons spread evenly over the promised envelope: one stratum of each range per beacon, shuffled."""
    generator = random.Random(seed)
    columns = []
    for _ in range(5):
        strata = list(range(count))
        generator.shuffle(strata)
        columns.append([(stratum + generator.random()) / count for stratum in strata])
    beacons = []
    for index, (amplitude, offset, error, start, phase) in enumerate(zip(*columns)):
        beacons.append(Beacon(amplitude=1000 * 20 ** amplitude, offset=offset - 0.5, rate_error=0.01 * error - 0.005,
                              delay=start if delay is None else delay, carrier_phase=phase,
                              seed=seed * 100_000 + index))
    return beacons


def transmitter(beacon):
    """Sent bits, the lane's input and the sample of every mid-bit transition."""
    bits = signals.random_bits(SENT_BITS, beacon.seed)
    rate = round(RESET_RATE * (1 + beacon.rate_error))
    start = round(beacon.delay * (1 << 24) / rate)
    carrier = signals.Carrier(beacon.offset, beacon.amplitude, phase=beacon.carrier_phase, bits=bits, rate=rate,
                              data_start=start)
    samples = []
    for n in range(carrier.off):
        value = carrier.value(n)
        samples.append((round(value.real), round(value.imag)))
    return bits, samples, mid_bit_samples(bits, rate, start)


def mid_bit_samples(bits, rate, start):
    """First sample of the second half of every sent bit."""
    marks = []
    previous = 1
    for n, (_, second_half) in enumerate(signals.bit_clock_halves(bits, rate), start):
        if second_half and not previous:
            marks.append(n)
        previous = second_half
    return marks


def run(beacon):
    bits, samples, transitions = transmitter(beacon)
    config = model.Config(8, loss_count=0)
    slot = model.Slot(0)
    slot.start(0)
    spans = []                                # (first second-half sample, end sample) of every decided bit
    middle = None
    for n, (y_i, y_q) in enumerate(samples):
        if middle is None and slot.accumulator >> 23:
            middle = n
        count = slot.bit_count
        slot.process(y_i, y_q, config)
        if slot.bit_count > count:
            spans.append((middle, n))
            middle = None
        if slot.bit_count > LAST_CHECKED:
            break

    # A bit is decided by the sent bit whose mid-bit transition falls in its second half.
    sent = []
    for middle, end in spans:
        inside = [k for k, mark in enumerate(transitions) if middle is not None and middle <= mark <= end]
        sent.append(inside[0] if len(inside) == 1 else None)
    right = [k is not None and slot.bits[j] == bits[k] for j, k in enumerate(sent)]
    slips = [j for j, (timing, _) in enumerate(slot.timings) if timing == "slip"]
    checked = range(FIRST_CHECKED, LAST_CHECKED + 1)
    wrong = [j for j in checked if j >= len(right) or not right[j]]
    false_slips = [j for j in slips if j >= SETTLED and sent[j] is not None]
    last_wrong = max([j for j in range(min(len(right), LAST_CHECKED + 1)) if not right[j]], default=-1)
    return Outcome(beacon, wrong, slips, false_slips, last_wrong)


def sweep(beacons, workers=2):
    with multiprocessing.Pool(workers) as pool:
        return pool.map(run, beacons)


def summary(outcomes):
    failed = [outcome for outcome in outcomes if outcome.wrong]
    false = [outcome for outcome in outcomes if outcome.false_slips]
    late = max(outcome.last_wrong for outcome in outcomes)
    last_slip = max((outcome.slips[-1] for outcome in outcomes if outcome.slips), default=-1)
    lines = [f"{len(outcomes)} beacons: {len(failed)} with a wrong bit among {FIRST_CHECKED} to {LAST_CHECKED}, "
             f"{len(false)} with a slip from the right half after bit {SETTLED - 1}, last wrong bit {late}, "
             f"last slip at bit {last_slip}"]
    for outcome in failed + [outcome for outcome in false if not outcome.wrong]:
        beacon = outcome.beacon
        lines.append(f"  zQ {beacon.amplitude:6.0f}, {beacon.offset:+.2f} bin, rate {beacon.rate_error:+.4f}, "
                     f"bits from {beacon.delay:.3f} bit: wrong {outcome.wrong[:6]}, slips {outcome.slips}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Bit timing over the envelope of clean 400 b/s beacons")
    parser.add_argument("--count", type=int, default=120)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--delay", type=float, help="start every beacon's bits this many bits into the slot")
    parser.add_argument("--workers", type=int, default=2)
    arguments = parser.parse_args()
    outcomes = sweep(envelope(arguments.count, arguments.seed, arguments.delay), arguments.workers)
    print(summary(outcomes))
    return 1 if any(outcome.wrong or outcome.false_slips for outcome in outcomes) else 0


if __name__ == "__main__":
    sys.exit(main())
