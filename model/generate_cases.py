#!/usr/bin/env python3
import argparse
import functools
import pathlib
import random
import sys
from dataclasses import dataclass, field

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import brx_model as model                     # noqa: E402
import signals                                # noqa: E402
from signals import Burst, Carrier            # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
DERIVATIVE = "brx16"                          # folder of the 16-slot cases, made at two lanes

NO_STALL = (1 << 64) - 1
SAMPLE_SPACING = 128                          # core cycles
BITS_8 = 1 << 21                              # bit-clock increment for 8 samples per bit
BITS_4 = 1 << 22
BITS_32 = 1 << 19
BITS_2 = (1 << 23) - 1                        # the largest rate, a bit every two samples
STRONG_PULL_IN = 24                           # the strong case's beacon, which slips after 4 bits


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# PACKETS

def thresholds(detection, strong, confirm, loss, interval, lock, release=4):
    return (0x01, [detection, strong, confirm | loss << 8 | interval << 16 | release << 24, lock & 0xFFFFFFFF])


def gains(kp, ki, mu, kt=4):
    return (0x02, [kp | ki << 8 | mu << 16 | kt << 24])


def enables(mask):
    return (0x03, [mask])


def time_load(value):
    return (0x04, [value & 0xFFFFFFFF])


def time_sync(value):
    return (0x05, [value & 0xFFFFFFFF])


def bit_rate(rate):
    return (0x06, [rate])


# STIMULUS

class Stimulus:
    """Beats with their idle gaps, sample words one spacing apart and packets between them."""

    def __init__(self):
        self.beats = []                       # (idle, tlast, tdata)
        self.sample_beats = []                # beat index of every processed sample word
        self.since_sample = SAMPLE_SPACING

    def beat(self, tdata, tlast, idle=0):
        self.beats.append((idle, tlast, tdata))
        self.since_sample += idle + 1

    def sample(self, word):
        idle = max(0, SAMPLE_SPACING - self.since_sample)
        self.sample_beats.append(len(self.beats))
        self.beats.append((idle, 1, word))
        self.since_sample = 1

    def packet(self, kind, payload):
        self.beat(kind << 24, 0)
        for index, value in enumerate(payload):
            self.beat(value, int(index == len(payload) - 1))

    def cycles(self):
        return sum(idle + 1 for idle, _, _ in self.beats)


@dataclass
class Segment:
    """Samples after a core reset (or the start), with the packets that go before given samples."""
    samples: list
    setup: list                                # packets before the first sample
    packets: dict = field(default_factory=dict)  # sample index -> [packets or raw beats]
    lead: list = field(default_factory=lambda: [("throwaway",)])
    tail: list = field(default_factory=list)    # raw beats after the last sample


@dataclass
class Case:
    name: str
    stimulus: Stimulus
    receiver: model.Receiver
    event_kind: int = 0
    event_beat: int = 0
    event_length: int = 0
    stall_word: int = NO_STALL
    stall_length: int = 0
    ready_low_percent: int = 20
    flags: int = 0
    words_before: int = 0
    early_words: int = 0
    drain: int = 3000
    link_reset_length: int = 0                 # event 3 only

    def expected(self):
        lines = []
        for report in self.receiver.reports:
            for index, word in enumerate(report.words):
                lines.append((int(index == len(report.words) - 1) << 32) | word)
        return lines

    def control(self):
        values = [len(self.stimulus.beats), len(self.expected()), self.drain, self.event_kind,
                  self.event_beat, self.event_length, self.stall_word, self.stall_length,
                  self.ready_low_percent, self.flags, self.words_before, self.early_words, self.link_reset_length]
        return values + [0] * (16 - len(values))

    def write(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        stimulus = [(idle << 48) | (tlast << 32) | tdata for idle, tlast, tdata in self.stimulus.beats]
        for filename, values in (("stimulus.hex", stimulus), ("expected.hex", self.expected()),
                                 ("control.hex", self.control())):
            (folder / filename).write_text("".join(f"{value:016x}\n" for value in values))


def build(segments):
    """Returns the stimulus and the index of the last beat of every segment but the last."""
    stimulus = Stimulus()
    ends = []
    for segment in segments:
        for item in segment.lead:
            if item[0] == "throwaway":
                stimulus.beat(signals.sample_word(0, 0), 1)
            else:
                stimulus.beat(item[1], item[2])
        for kind, payload in segment.setup:
            stimulus.packet(kind, payload)
        for n, (i, q) in enumerate(segment.samples):
            for item in segment.packets.get(n, []):
                if item[0] == "raw":
                    stimulus.beat(item[1], item[2])
                else:
                    stimulus.packet(*item)
            stimulus.sample(signals.sample_word(i, q))
        for _, tdata, tlast in segment.tail:
            stimulus.beat(tdata, tlast)
        ends.append(len(stimulus.beats) - 1)
    return stimulus, ends[:-1]


def run_model(stimulus, event_beat=None, reset_core=False, lanes=1):
    receiver = model.Receiver(lanes)
    words_before = None
    for index, (_, tlast, tdata) in enumerate(stimulus.beats):
        receiver.accept(tdata, tlast)
        if index == event_beat:
            words_before = sum(len(report.words) for report in receiver.reports)
            receiver.running_at_event = [slot.number for slot in receiver.slots if slot.running]
            receiver.samples_at_event = receiver.sample_index
            if reset_core:
                receiver.core_reset()
    return receiver, words_before


def check_common(receiver, late_config=False):
    require(not receiver.conflicts(), f"counter events too close to a report: {receiver.conflicts()}")
    require(not receiver.double_ends, "a message meets the 512-bit and the loss-of-lock end together")
    require(late_config or receiver.config_positions == [0] * len(receiver.config_positions),
            "configuration packets must come before the first sample")
    positions = receiver.mismatch_positions
    require(all(b - a >= 8 for a, b in zip(positions, positions[1:])), "time-sync mismatches too close")
    for report in receiver.reports:
        if report.kind == "message":
            require(report.words[0] & 0x3FF in range(1, 513), "bit count out of range")


def message_reports(receiver):
    return [report for report in receiver.reports if report.kind == "message"]


def check_bits(report, bits, name, pull_in=0):
    """Decoded bits must equal the transmitted bits from bit `pull_in` on, up to the last transmitted bit.

    A beacon that starts in phase with the slot must decode from the first bit. After a pull-in the decoded
    stream may lead or trail by a bit, because a slip makes one bit of half length.
    """
    decoded = report.bits
    if not pull_in:
        require(decoded[:len(bits)] == bits, f"{name}: decoded bits differ from the transmitted bits")
        return 0
    for offset in (0, 1, -1, 2, -2):
        span = range(pull_in, len(bits) - offset)
        if len(span) >= 8 and len(decoded) >= span.stop and all(decoded[k] == bits[k + offset] for k in span):
            return offset
    raise CaseError(f"{name}: decoded bits differ from the transmitted bits after {pull_in} pull-in bits")


def claims_near(receiver, bin_position, kind=None):
    return [claim for claim in receiver.claims
            if model.bin_distance(claim[1], round(bin_position)) <= 1 and kind in (None, claim[2])]


# SETTINGS

def standard_setup(detection, strong=0xFFFFFFFF, confirm=3, loss=3, interval=8, lock=8000, release=4,
                   kp=4, ki=10, mu=6, kt=0, rate=BITS_8, slots=0xFFFF, time=None):
    packets = [thresholds(detection, strong, confirm, loss, interval, lock, release), gains(kp, ki, mu, kt),
               bit_rate(rate)]
    packets += [enables(slots)] if slots is not None else []
    return packets + ([time_load(time)] if time is not None else [])


def slot_start(on_block, confirm=3):
    """First sample of a slot claimed for a carrier that appears at the start of `on_block`."""
    return 128 * (on_block + confirm + 1)


# CASES

def case_bins(case_name="bins", lanes=1, base=0):
    centre, between, below, above = 128.0, 256.5, -0.4, 0.4
    loud, second = 374, 384
    start = slot_start(0)
    bits_a, bits_b = signals.random_bits(40, 11), signals.random_bits(56, 12)
    bits_below, bits_above = signals.random_bits(16, 13), signals.random_bits(16, 14)
    below_end = start + 8 * 16
    above_on = below_end + 8 * 3 + 16
    above_start = 128 * ((below_end + 8 * 3) // 128 + 3)
    comb_block, comb_centres = 10, (40, 116, 192, 268, 344, 420)
    comb_phases = (0.58, 0.11, 0.7, 0.63, 0.03, 0.17)
    comb_on, comb_off = 128 * comb_block, 128 * (comb_block + 4)
    full_block = comb_block + 3
    last_bin, last_start = 496, comb_off + 256
    bits_last = signals.random_bits(16, 15)
    graded_block, graded_bins = 18, [20 + 24 * k for k in range(21)]
    graded_amplitudes = [160, 235, 217, 187, 173, 251, 208, 179, 217, 244, 226,
                         251, 208, 235, 217, 187, 226, 251, 208, 235, 187]
    graded_pass = graded_block + 2
    graded_start = slot_start(graded_block)
    graded_claimed = [graded_bins[k] for k in (1, 2, 3, 5, 6, 8, 9, 10)]

    # The carrier below 0 Hz stops before the one above it begins, and the second takes over the slot of the
    # first in the pass after its message ends, because their hits on bins 511, 0 and 1 continue. The loud tone
    # is 20 dB over the detection threshold, so its sidelobes are candidates that only the masking stops,
    # while the tone ten bins above it lies above that envelope and claims a slot of its own. The loud tone
    # stops when the slots start, because it would pull the loop of its neighbour's slot.
    sources = [Carrier(centre, 500, bits=bits_a, rate=BITS_8, data_start=start),
               Carrier(between, 500, bits=bits_b, rate=BITS_8, data_start=start),
               Carrier(below, 500, bits=bits_below, rate=BITS_8, data_start=start),
               Carrier(above, 500, on=above_on, bits=bits_above, rate=BITS_8, data_start=above_start),
               Carrier(loud, 1500, off=start, phase=0.3),
               Carrier(second, 480, off=start + 8 * 20, phase=0.8)]

    # A carrier in the 12-bit input is at most 23 dB over this threshold, where its sidelobes give no more than
    # seven candidates, so a comb of weak tones fills the list. Once the slots above are free, six tones claim
    # slots. A block later each gets a tone 4 bins either side, at a phase that keeps the three separate maxima, and
    # these are ignored next to the claimed slots. In the pass of block 13 the comb gives 18 candidates, and the
    # beacon on the highest bin, weaker than all of them, comes last and goes unlisted. The comb stops when its
    # slots start, and the beacon claims in the next pass. All bins are multiples of 4, so every block has the same
    # spectrum, and the phases keep the sum under 1,550 in each component.
    for centre_bin, phase in zip(comb_centres, comb_phases):
        sources += [Carrier(centre_bin, 220, on=comb_on, off=comb_off, phase=phase),
                    Carrier(centre_bin, 220, on=comb_off, off=comb_off + 128, reference=comb_off)]
        sources += [Carrier(centre_bin + offset, 205, on=comb_on + 128, off=comb_off, phase=phase + 0.31)
                    for offset in (-4, 4)]
    sources.append(Carrier(last_bin, 180, on=comb_on + 128, bits=bits_last, rate=BITS_8, data_start=last_start))

    # Once every slot is free again, 21 tones 24 bins apart on levels 148 to 159 become candidates in one pass, so
    # that four replacements and a refusal decide which eight of them claim the slots. In candidate order (from 0)
    # tones 16, 17 and 18 take the places of tones 0, 4 and 7 (places 15, 12 and 10), and tone 19 that of tone 15
    # (place 3), the later of the two weakest on equal levels (tones 3 and 15). Tone 20 has their level and is
    # refused. Tones 0, 4 and 7 lie below the eighth claim, so each would claim a slot had it stayed, and tone 3
    # claims one. The claimed tones go on for the first block of their slots, in phase with them, and the others
    # stop after three blocks. Quadratic phases keep the sum near 1,260 in each component.
    for k, (tone_bin, amplitude) in enumerate(zip(graded_bins, graded_amplitudes)):
        claimed = tone_bin in graded_claimed
        sources.append(Carrier(tone_bin, amplitude, on=128 * graded_block,
                               off=graded_start if claimed else 128 * (graded_block + 3), phase=k * k / 42))
        if claimed:
            sources.append(Carrier(tone_bin, amplitude, on=graded_start, off=graded_start + 128,
                                   reference=graded_start))
    count = graded_start + 128 + 8 * 3 + 64
    segment = Segment(signals.synthesize(sources, count, noise=8, seed=21),
                      standard_setup(detection=360_000, slots=0xFFFF & -(1 << base)))
    stimulus, _ = build([segment])
    receiver, _ = run_model(stimulus, lanes=lanes)

    check_common(receiver)
    require(len(claims_near(receiver, centre, "slot")) == 1, "carrier on a bin centre: not one claim")
    require(len([c for c in receiver.claims if c[1] in (256, 257)]) == 1, "carrier between bins: not one claim")
    near_zero = [c for c in receiver.claims if model.bin_distance(c[1], 0) <= 4]
    require(all(len([k for k in frame["candidates"] if model.bin_distance(k, 0) <= 4]) <= 1
                for frame in receiver.frames), "a carrier near 0 Hz must give one candidate")
    require(len(near_zero) == 2 and near_zero[1][0] > below_end // 128,
            f"carriers either side of 0 Hz: expected one claim each, got {near_zero}")
    require([c[1] for c in receiver.claims if model.bin_distance(c[1], loud) <= 20] == [loud, second],
            f"loud tone and its neighbour: expected one claim each, got {receiver.claims}")
    masked = {k for block, k in receiver.masked if model.bin_distance(k, loud) <= 16}
    require({loud - 10, loud - 6, loud + 6} <= masked, f"loud tone sidelobes must be masked, got {sorted(masked)}")
    require(len([c for c in receiver.claims if c[0] < comb_block]) == 6, f"expected six claims, got {receiver.claims}")
    require(not [d for d in receiver.drops if d[0] < graded_block], "unexpected dropped detection")
    every_report = message_reports(receiver)
    reports = [r for r in every_report if r.position < 128 * graded_block]
    require(len([r for r in reports if r.position < comb_on]) == 6, "expected six message reports")
    between_bin = [c[1] for c in receiver.claims if c[1] in (256, 257)][0]
    expected = {(128, start): (bits_a, "centre"), (between_bin, start): (bits_b, "between"),
                (near_zero[0][1], start): (bits_below, "below 0 Hz"),
                (near_zero[1][1], above_start): (bits_above, "above 0 Hz")}
    starts = {(128 * (block + 2), slot): bin_index for block, bin_index, _, slot in receiver.claims}
    checked = []
    for report in reports:
        key = (starts[(report.words[1], report.slot)], report.words[1])
        if key in expected:
            bits, name = expected[key]
            check_bits(report, bits, name)
            checked.append(name)
    require(len(checked) == 4, f"expected four decoded beacons, got {checked}")
    require(all(report.end_kind == "loss" for report in reports), "messages must end by loss of lock")

    # full candidate list
    comb_claims = [c for c in receiver.claims if comb_block <= c[0] < graded_block]
    require(comb_claims == [(comb_block + 2, k, "slot", base + slot) for slot, k in enumerate(comb_centres)]
            + [(full_block + 1, last_bin, "slot", base + len(comb_centres))],
            f"comb centres must claim in one pass and the beacon right after the comb, got {comb_claims}")
    listed = receiver.frames[full_block]["candidates"]
    require(len(listed) == model.CANDIDATE_LIMIT and all((full_block, k) in receiver.ignored for k in listed),
            f"the comb must fill the list with candidates next to busy slots, got {listed}")
    full_power = receiver.frames[full_block]["power"]
    require(model.level(full_power[last_bin]) < min(model.level(full_power[k]) for k in listed),
            "the beacon must be weaker than every listed comb candidate")
    comb_unlisted = [(block, k) for block, k in receiver.unlisted if block < graded_block]
    require({block for block, _ in comb_unlisted} == {full_block} and comb_unlisted[-1] == (full_block, last_bin),
            f"the beacon must be the last unlisted candidate of block {full_block}, got {comb_unlisted}")
    limit = model.CANDIDATE_LIMIT
    model.CANDIDATE_LIMIT = 32
    try:
        open_list, _ = run_model(stimulus, lanes=lanes)
    finally:
        model.CANDIDATE_LIMIT = limit
    require((full_block, last_bin, "slot", base + len(comb_centres)) in open_list.claims,
            "with a longer list the beacon must claim in the pass that leaves it unlisted")
    late = [r for r in reports if r.position > comb_on]
    require([r.slot for r in late] == list(range(base, base + len(comb_centres) + 1))
            and len({r.position for r in late[:-1]}) == 1 and late[-1].words[1] == last_start,
            "comb slots must end together, followed by the beacon's message from the first sample of its slot")
    check_bits(late[-1], bits_last, "last candidate")
    unlisted = len(comb_unlisted)
    require(unlisted == 3 and all(r.words[4] >> 8 & 0xFF == 0 for r in reports[:-len(late)])
            and all(r.words[4] >> 8 & 0xFF == unlisted for r in late),
            f"the reports after the full pass must count its {unlisted} unlisted candidates and the earlier ones none")

    # graded list
    graded_power = receiver.frames[graded_pass]["power"]
    levels = [model.level(graded_power[k]) for k in graded_bins]
    found = sorted(receiver.frames[graded_pass]["candidates"] + [k for block, k in receiver.unlisted
                                                                  if block == graded_pass])
    require(found == graded_bins, f"the graded tones must be the only candidates of block {graded_pass}, got {found}")
    strongest = sorted(sorted(range(len(graded_bins)), key=lambda k: (-levels[k], k))[:model.CANDIDATE_LIMIT])
    require(receiver.frames[graded_pass]["candidates"] == [graded_bins[k] for k in strongest],
            f"block {graded_pass} must list the 16 strongest graded tones, levels {levels}")
    places, leaving, partners = [], [], []
    for k in range(len(graded_bins)):
        if len(places) == model.CANDIDATE_LIMIT:
            weakest = min(range(len(places)), key=lambda n: (levels[places[n]], -n))
            tied = [n for n in range(len(places)) if levels[places[n]] == levels[places[weakest]]]
            tied_places = [len(places) - 1 - n for n in tied]
            if levels[k] <= levels[places[weakest]]:
                leaving.append((k, None, tied_places))
                partners.append([graded_bins[places[n]] for n in tied])
                continue
            partners.append([graded_bins[places[n]] for n in tied if n != weakest])
            leaving.append((places.pop(weakest), len(places) - weakest, tied_places))
        places.append(k)
    require(leaving == [(0, 15, [15]), (4, 12, [12]), (7, 10, [10]), (15, 3, [13, 3]), (20, None, [13])],
            f"graded tones must leave from places 15, 12, 10 and 3 (tied with 13), and a tie be refused: {leaving}")
    graded_claims = [c for c in receiver.claims if c[0] == graded_pass]
    require(graded_claims == [(graded_pass, k, "slot", base + slot) for slot, k in enumerate(graded_claimed)]
            and graded_claimed == [graded_bins[k] for k in strongest[:len(graded_claimed)]]
            and [d[1] for d in receiver.drops] == [graded_bins[k] for k in strongest[len(graded_claimed):]],
            f"the first eight listed tones must claim the slots and the others be dropped, got {graded_claims}")
    require(all(graded_bins[k] < graded_claimed[-1] or set(tied) & set(graded_claimed)
                for (k, _, _), tied in zip(leaving, partners))
            and all(levels[graded_bins.index(k)] == levels[leaving[-1][0]] for k in partners[-1]),
            "every tone that leaves or is refused must lie below the last claim or tie with a claimed tone")
    graded_reports = [r for r in every_report if r.position > 128 * graded_block]
    counted = unlisted + len(graded_bins) - len(graded_claimed)
    require([r.slot for r in sorted(graded_reports, key=lambda r: r.slot)] == list(range(base, base + 8))
            and all(r.words[1] == graded_start and r.words[4] >> 8 & 0xFF == counted for r in graded_reports),
            f"the graded slots must report from their first sample and count {counted} dropped detections")
    return Case(case_name, stimulus, receiver)


def case_strong(case_name="strong", lanes=1, slot=None):
    strong_bin, beacon_bin = 300, 44
    start = slot_start(0)
    bits = signals.random_bits(48, 31)

    # The beacon runs at 32 samples per bit with gains under which the carrier loop follows the modulation, so
    # the lane sees pulses at the transitions. Its bits start a quarter bit before the slot's, which is half a
    # bit from where the bit timing settles, so the decisions fail until the bit clock slips after 4 bits.
    # Its bits are checked from bit 24 on, which leaves the run short.
    sources = [Carrier(strong_bin, 1200, phase=0.1),
               Carrier(beacon_bin, 550, bits=bits, rate=BITS_32, data_start=start, bit_phase=0.25)]
    count = start + 32 * (48 + 3) + 128
    segment = Segment(signals.synthesize(sources, count, noise=8, seed=32),
                      standard_setup(detection=2_500_000, strong=12_000_000, lock=100_000, kp=0, ki=15, kt=4,
                                     rate=BITS_32, slots=0xFFFF if slot is None else 1 << slot))
    stimulus, _ = build([segment])
    receiver, _ = run_model(stimulus, lanes=lanes)

    check_common(receiver)
    strong_claims = claims_near(receiver, strong_bin)
    require([c[2] for c in strong_claims] == ["tracker"], f"strong carrier: {strong_claims}")
    require(not [c for c in receiver.claims if c[2] == "slot" and model.bin_distance(c[1], strong_bin) <= 8],
            "a slot was claimed near the strong carrier")
    require(len(receiver.claims) == 2 and not receiver.drops, f"unexpected claims {receiver.claims}")
    near = [frame["power"][k] for frame in receiver.frames for k in range(512)
            if 5 <= model.bin_distance(k, strong_bin) <= 60]
    require(max(near) < 2_500_000, "strong carrier sidelobes reach the detection threshold")
    reports = message_reports(receiver)
    require(len(reports) == 1, "expected one message report")
    check_bits(reports[0], bits, "beacon", STRONG_PULL_IN)
    controls = {control for control, _ in reports[0].timings[:STRONG_PULL_IN]}
    require({"advance", "retard", "slip"} <= controls, f"the bit timing must advance, retard and slip, got {controls}")
    require(receiver.canceller.trackers[0].active, "tracker released")
    require(slot is None or reports[0].slot == slot, f"the beacon must take slot {slot}")
    return Case(case_name, stimulus, receiver)


def case_workload():
    strong_bin, bin_a, bin_b = 316, 60, 188
    first = slot_start(0)
    second = slot_start(8)
    bits_a1, bits_a2, bits_b = (signals.random_bits(48, 51), signals.random_bits(32, 52),
                                signals.random_bits(96, 53))
    sources = [Carrier(strong_bin, 900, phase=0.7),
               Carrier(bin_a, 450, bits=bits_a1, rate=BITS_8, data_start=first),
               Carrier(bin_a, 450, on=1024, bits=bits_a2, rate=BITS_8, data_start=second),
               Carrier(bin_b, 450, bits=bits_b, rate=BITS_8, data_start=first, drift=0.6 / 768)]
    count = second + 8 * (32 + 3) + 128
    start_time = 0x40000000
    packets = {n: [time_sync(start_time + n + 1)] for n in range(100, count - 200, 128)}
    mismatch = count - 100
    packets[mismatch] = [time_sync(start_time + mismatch + 1 + 5000)]
    segment = Segment(signals.synthesize(sources, count, noise=8, seed=61),
                      standard_setup(detection=1_500_000, strong=8_000_000, time=start_time), packets)
    stimulus, _ = build([segment])
    receiver, _ = run_model(stimulus)

    check_common(receiver)
    require([c[2] for c in claims_near(receiver, strong_bin)] == ["tracker"], "strong carrier: not one tracker")
    require([(c[2], c[3]) for c in claims_near(receiver, bin_a)] == [("slot", 0), ("slot", 0)],
            "beacon A: expected two claims of slot 0")
    require([(c[2], c[3]) for c in claims_near(receiver, bin_b)] == [("slot", 1)], "beacon B: not one claim")
    require(len(receiver.claims) == 4 and not receiver.drops, f"unexpected claims {receiver.claims}")
    reports = message_reports(receiver)
    require([report.slot for report in reports] == [0, 1, 0], "expected messages from slots 0, 1 and 0")
    for report, bits, name in zip(reports, (bits_a1, bits_b, bits_a2), ("A1", "B", "A2")):
        check_bits(report, bits, name)
    syncs = [report for report in receiver.reports if report.kind == "time_sync"]
    require(len(syncs) == 1 and syncs[0].position > 128 * 12, "expected one time-sync report near the end")
    return Case("workload", stimulus, receiver, flags=2)


def case_short_fit(case_name="short_fit", lanes=1, slots=0xFFFF):
    bin_a, bin_b = 120, 248
    start = slot_start(0)
    bits_a, bits_b = signals.random_bits(10, 71), signals.random_bits(2, 72)
    sources = [Carrier(bin_a, 500, bits=bits_a, rate=BITS_8, data_start=start),
               Carrier(bin_b + 0.3, 500, bits=bits_b, rate=BITS_8, data_start=start)]
    count = start + 8 * (10 + 3) + 128
    segment = Segment(signals.synthesize(sources, count, noise=8, seed=73),
                      standard_setup(detection=1_500_000, slots=slots))
    stimulus, _ = build([segment])
    receiver, _ = run_model(stimulus, lanes=lanes)

    check_common(receiver)
    reports = message_reports(receiver)
    require(len(reports) == 2 and len(receiver.claims) == 2, "expected two claims and two messages")
    for report, bits, entries in zip(sorted(reports, key=lambda r: r.slot), (bits_a, bits_b), (1, 0)):
        words = report.words
        slot = receiver.slots[report.slot]
        check_bits(report, bits, f"slot {report.slot}")
        require(words[0] >> 19 & 1, "fit skipped flag not set")
        require(words[4] & 0x3F == entries, f"expected {entries} Doppler entries")
        require(words[3] == 0, "drift must be zero when the fit is skipped")
        require(words[2] == model.wrap_signed(slot.frequency >> 8, 16) & model.MASK32, "last frequency expected")
    return Case(case_name, stimulus, receiver)


def case_long_message(case_name="long_message", lanes=1, slots=0xFFFF):
    beacon_bin = 150
    start = slot_start(0)
    bits = signals.random_bits(512, 81)
    sources = [Carrier(beacon_bin, 500, bits=bits, rate=BITS_2, data_start=start, drift=0.5 / 1024)]
    count = start + 2 * 512 + 64
    segment = Segment(signals.synthesize(sources, count, noise=8, seed=82),
                      standard_setup(detection=1_500_000, interval=16, lock=2500, rate=BITS_2, slots=slots))
    stimulus, _ = build([segment])
    receiver, _ = run_model(stimulus, lanes=lanes)

    check_common(receiver)
    reports = message_reports(receiver)
    require(len(reports) == 1 and len(receiver.claims) == 1, "expected one claim and one message")
    words = reports[0].words
    require(words[0] & 0x3FF == 512 and not words[0] >> 17 & 1, "message must end at 512 bits")
    require(len(words) == 21 and words[4] & 0x3F == 32, "expected 21 words and 32 Doppler entries")
    check_bits(reports[0], bits, "beacon")
    return Case(case_name, stimulus, receiver)


def case_rate400():
    beacon_bin, crossing_bin = 90, 300
    beacon_block, crossing_block = 90, 125
    start = slot_start(beacon_block)
    bits = [1]
    # The bit starts a tenth of a bit after the slot. At the reset gains the carrier loop follows the
    # modulation, so the lane sees pulses at the transitions and a bit that starts before the slot's would
    # put its mid-bit pulse into the slot's first half.
    # A second carrier is over the threshold in blocks 125 to 127, frames 126 to 128, so its hit count
    # reaches the confirm count across frame 128. Only slot 0 is enabled, and the beacon holds it until after
    # that pass, so the detection is dropped and counted in the beacon's report. The beacon comes late enough
    # for its message to end after the count.
    sources = [Carrier(beacon_bin, 500, on=128 * beacon_block, bits=bits, rate=7311, data_start=start + 230),
               Carrier(crossing_bin, 500, on=128 * crossing_block, off=128 * (crossing_block + 3), phase=0.4)]
    message_end = start + 2 * 2295 + 32

    # After the beacon's report a comb of 32 tones, 16 bins apart, gives 32 candidates in each pass. The lowest
    # claims slot 0 again, and every other one is dropped or unlisted, so nine passes drive the dropped-detection
    # count past 255. The slot runs at 400 b/s and cannot end a bit before the run ends. Quadratic phases keep the
    # comb inside the 12-bit input, and a time-sync mismatch after the last count reports the saturated counter.
    comb_block = message_end // 128
    comb_bins = list(range(4, 512, 16))
    comb_passes = 9
    comb_off = 128 * (comb_block + comb_passes + 2)
    sources += [Carrier(k, 330, on=128 * comb_block, off=comb_off, reference=128 * comb_block,
                        phase=index * index / (2 * len(comb_bins)) % 1)
                for index, k in enumerate(comb_bins)]
    sync_at = comb_off + 128 + 8
    count = sync_at + 16
    # No gains packet: the run decodes with the reset gains, which the reset rate needs.
    setup = [thresholds(1_500_000, 0xFFFFFFFF, confirm=3, loss=1, interval=16, lock=6_000_000), enables(1)]
    segment = Segment(signals.synthesize(sources, count, noise=8, seed=91), setup,
                      {sync_at: [time_sync(sync_at + 1 + 5000)]})
    stimulus, _ = build([segment])
    receiver, _ = run_model(stimulus)

    check_common(receiver)
    reports = message_reports(receiver)
    require(len(reports) == 1 and receiver.claims == [(beacon_block + 2, beacon_bin, "slot", 0),
                                                      (comb_block + 2, comb_bins[0], "slot", 0)],
            f"expected a claim for the beacon and one for the comb, and one message, got {receiver.claims}")
    words = reports[0].words
    require(words[0] & 0x3FF == 2 and words[0] >> 17 & 1, "expected two bits ended by loss of lock")
    check_bits(reports[0], bits, "beacon")

    # frame 128
    crossing_frames = [frame["frame"] for frame in receiver.frames if frame["over"][crossing_bin]]
    require(crossing_frames == [126, 127, 128], f"the crossing carrier must hit frames 126 to 128, got {crossing_frames}")
    require([drop for drop in receiver.drops if drop[0] < comb_block] == [(127, crossing_bin, "slot")],
            f"the crossing carrier must be dropped once, in frame 128, got {receiver.drops}")
    require(words[4] >> 8 & 0xFF == 1, "the report must count the dropped detection")
    require(reports[0].position > 128 * 129 + 8, "the message must end after the drop is counted")

    # saturation
    counted = [event for event in receiver.counter_events if event[1] == 2]
    syncs = [report for report in receiver.reports if report.kind == "time_sync"]
    require(len(counted) > 255 and receiver.unlisted and all(event[2] > reports[0].position for event in counted[1:]),
            f"the comb must count more than 255 dropped detections after the beacon's report, got {len(counted)}")
    require(len(syncs) == 1 and syncs[0].words[3] >> 8 & 0xFF == 255 and syncs[0].position > counted[-1][3],
            "the time-sync report after the comb must show the count saturated at 255")
    require(receiver.slots[0].running and receiver.slots[0].bit_count == 0,
            "the slot that the comb claims must not end a bit within the run")
    return Case("rate400", stimulus, receiver)


def transmitted_bit_ends(carrier):
    """Last sample of each transmitted bit, from the transmitter's own bit clock."""
    accumulator = round(carrier.bit_phase * (1 << 24)) & 0xFFFFFF
    ends = []
    n = carrier.data_start
    while len(ends) < len(carrier.bits):
        second_half = accumulator >> 23
        total = accumulator + carrier.rate
        accumulator = total & 0xFFFFFF
        if second_half and total >> 24:
            ends.append(n)
        n += 1
    return ends


def run_with_decisions(stimulus, slot):
    """Runs the model at one lane and notes the sample of every bit decision of one slot, which starts once."""
    receiver = model.Receiver()
    decisions = []
    for _, tlast, tdata in stimulus.beats:
        receiver.accept(tdata, tlast)
        if len(receiver.slots[slot].bits) > len(decisions):
            decisions.append(receiver.sample_index - 1)
    return receiver, decisions


def case_rate400_phase(phase=0.453):
    claim_bin, offset = 100, -0.49
    rate = 7297                                # 0.2% below the reset rate of 7311
    samples_per_bit = (1 << 24) / rate
    checked_from, last_locked = 34, 35
    start = slot_start(0, confirm=1)
    bits = signals.random_bits(last_locked + 2, 401)

    # The beacon's bits start 0.453 bit after the slot, about half a bit from where the bit timing settles, and the
    # carrier is 0.49 bin below the claimed bin, with no noise.
    beacon = Carrier(claim_bin + offset, 283, bits=bits, rate=rate, data_start=start + round(phase * samples_per_bit))
    bit_ends = transmitted_bit_ends(beacon)
    count = bit_ends[-1] + 3 * 128
    samples = signals.synthesize([beacon], count)
    setup = [thresholds(100_000, 0xFFFFFFFF, confirm=1, loss=0, interval=16, lock=0), enables(1)]

    # The lock threshold goes up and the loss count to 1 once bit 35 is decided, so the message ends at bit 36.
    # The first run finds the decisions, the packet goes in a block after bit 35 and the run ends a block after
    # bit 36, before the carrier can be claimed again.
    stimulus, _ = build([Segment(samples, setup)])
    _, decisions = run_with_decisions(stimulus, 0)
    require(len(decisions) > last_locked + 1, f"only {len(decisions)} bits decided in the first run")
    raise_at = decisions[last_locked] + 128
    ending = thresholds(100_000, 0xFFFFFFFF, confirm=1, loss=1, interval=16, lock=0x7FFFFFFF)
    samples = samples[:decisions[last_locked + 1] + 129]
    stimulus, _ = build([Segment(samples, setup, {raise_at: [ending]})])
    receiver, decided_at = run_with_decisions(stimulus, 0)

    require(not receiver.conflicts(), f"counter events too close to a report: {receiver.conflicts()}")
    require(receiver.config_positions == [0, 0, raise_at], f"packets at {receiver.config_positions}")
    require(receiver.starts == [("slot", 0, claim_bin, start, start)], f"unexpected starts {receiver.starts}")
    require(not receiver.unlisted, f"unlisted candidates {receiver.unlisted}")
    require(decided_at[:last_locked + 1] == decisions[:last_locked + 1], "the packet changed the earlier decisions")
    reports = message_reports(receiver)
    require(len(reports) == 1 and len(receiver.reports) == 1, "expected one report")
    words = reports[0].words
    require(words[0] & 0x3FF == last_locked + 2 and words[0] >> 17 & 1,
            f"the message must end by loss of lock at bit {last_locked + 1}, got {words[0] & 0x3FF} bits")

    # Each decision from bit 34 on must give the transmitted bit that its bit window mostly covers. The window runs
    # from the previous decision, so a slip's short bit is judged like any other, and the check holds at any
    # alignment that the bit timing may reach without depending on how it gets there.
    decoded = reports[0].bits
    bit_starts = [beacon.data_start] + [end + 1 for end in bit_ends[:-1]]
    wrong = []
    for k in range(checked_from, len(decoded)):
        window = (decided_at[k - 1] + 1, decided_at[k] + 1)
        cover = [max(0, min(window[1], end + 1) - max(window[0], begin)) for begin, end in zip(bit_starts, bit_ends)]
        sent = cover.index(max(cover))
        if decoded[k] != bits[sent]:
            wrong.append((k, decoded[k], decided_at[k], sent, bits[sent]))
    require(not wrong, f"decided bits differ from the transmitted bits from bit {checked_from} on "
            f"(bit, decided, at sample, transmitted bit, sent): {wrong}")
    return Case("rate400_phase", stimulus, receiver)


def case_slots_full():
    positions = [8 + 16 * i for i in range(12)]
    strong_bins = [positions[3], positions[7], positions[10]]
    beacon_bins = [b for b in positions if b not in strong_bins]
    late_bin, extra_bin = beacon_bins[7], beacon_bins[-1]
    start = slot_start(0)
    late_start = slot_start(1)
    rate = 1 << 19
    stall_word, stall_length = 12, 3000
    dropped_at = 740

    # The last slot's beacon appears one block later, so its message is shorter but ends on the same sample.
    # Three Doppler entries make the first seven fits slow enough to keep the later messages queued, and the
    # packet dropped while the stall holds the FIFO full must not reach the last report's counter word.
    sources = []
    for bin_index in positions:
        on = 128 if bin_index in (late_bin, extra_bin) else 0
        if bin_index == strong_bins[-1]:
            off = 128 * 3
        elif bin_index == extra_bin:
            off = 128 * 4
        else:
            off = start + 4 * 32
        amplitude = 160 if bin_index in strong_bins else 100
        sources.append(Carrier(bin_index, amplitude, on=on, off=off, reference=start))
    count = start + 6 * 32 + 128
    segment = Segment(signals.synthesize(sources, count, noise=2, seed=101),
                      standard_setup(detection=80_000, strong=300_000, loss=2, interval=2, lock=20000,
                                     kp=2, ki=8, rate=rate),
                      {dropped_at: [(0x07, [1, 2])]})
    stimulus, _ = build([segment])
    receiver, _ = run_model(stimulus)

    check_common(receiver)
    slot_claims = [c for c in receiver.claims if c[2] == "slot"]
    tracker_claims = [c for c in receiver.claims if c[2] == "tracker"]
    def near(claimed, wanted):
        return len(claimed) == len(wanted) and all(model.bin_distance(a, b) <= 1 for a, b in zip(claimed, wanted))

    require(near([c[1] for c in slot_claims], beacon_bins[:8]), "slots must go to the first 8 beacons")
    require([c[3] for c in slot_claims] == list(range(8)), "slots must be claimed in order")
    require([c[0] for c in slot_claims] == [2] * 7 + [3], "the last slot must be claimed one pass later")
    require(near([c[1] for c in tracker_claims], strong_bins[:2]), "trackers must go to the first two strong carriers")
    drops = sorted(receiver.drops, key=lambda drop: drop[1])
    require(len(drops) == 2 and near([d[1] for d in drops], [strong_bins[-1], extra_bin])
            and [(d[0], d[2]) for d in drops] == [(2, "tracker"), (3, "slot")],
            f"expected one dropped tracker and then one dropped slot detection, got {receiver.drops}")

    reports = message_reports(receiver)
    order = [report.slot for report in reports]
    require(order == list(range(8)), f"report order {order}")
    require(len({report.position for report in reports}) == 1, "all messages must end on one sample")
    require(all(report.words[4] >> 8 & 0xFFFF == 0x0102 for report in reports),
            "every report must count one dropped packet and two dropped detections")
    require([report.words[1] for report in reports] == [start] * 7 + [late_start],
            "the last message must start one block after the others")
    entries = [report.words[4] & 0x3F for report in reports]
    require(min(entries[:7]) >= 2 and entries[7] == 1 and reports[7].words[0] >> 19 & 1,
            f"seven fitted messages and one skipped fit expected, got entries {entries}")

    # The word offered at the stall, 32 words in the FIFO and one waiting word are formed before the stall ends.
    last_header = sum(len(report.words) for report in reports[:7])
    formed = stall_word + 33
    require(last_header <= formed < last_header + 4, "the stall must hold back the last report's counter word")
    end = reports[-1].position
    stall_samples = stall_length * 20.0 / (SAMPLE_SPACING * 8.51)
    require(end + 16 <= dropped_at <= end + stall_samples - 8 and receiver.counters[1] == 2,
            "the packet must be dropped inside the stall, well after the messages end")
    return Case("slots_full", stimulus, receiver, stall_word=stall_word, stall_length=stall_length)


def case_core_reset(case_name="core_reset", lanes=1, base=0):
    bin_a, bin_b = 80, 208
    start = slot_start(0)
    bits_a, bits_b1, bits_b2 = (signals.random_bits(24, 111), signals.random_bits(80, 112),
                                signals.random_bits(32, 113))
    before = [Carrier(bin_a, 500, bits=bits_a, rate=BITS_8, data_start=start),
              Carrier(bin_b, 500, bits=bits_b1, rate=BITS_8, data_start=start)]
    after = [Carrier(bin_b, 500, bits=bits_b2, rate=BITS_8, data_start=start)]
    setup = standard_setup(detection=1_500_000, slots=0xFFFF & -(1 << base), time=0x70000000)
    cut = thresholds(1_500_000, 0xFFFFFFFF, 3, 3, 8, 8000)

    # The packet is cut after its second payload beat. If the decoder took the third beat as a header after
    # the reset, it would disable slot 0, and the carrier after the reset would take slot 1.
    first = Segment(signals.synthesize(before, 760, noise=8, seed=114), setup,
                    tail=[("raw", cut[0] << 24, 0), ("raw", cut[1][0], 0), ("raw", cut[1][1], 0)])
    rest = [("raw", 0x03000000, 0), ("raw", 0xFFFE, 1)]
    second = Segment(signals.synthesize(after, start + 8 * 35 + 128, noise=8, seed=115),
                     standard_setup(detection=1_500_000, slots=None), {300: [time_sync(300 + 1 + 7)]}, lead=rest)
    stimulus, ends = build([first, second])
    receiver, words_before = run_model(stimulus, ends[0], reset_core=True, lanes=lanes)

    check_common(receiver)
    reports = receiver.reports
    require(receiver.running_at_event == [base + 1], f"slot {base + 1} must be running at the reset")
    require([(r.kind, r.epoch, r.slot) for r in reports] == [("message", 0, base), ("time_sync", 1, -1),
                                                            ("message", 1, 0)], "unexpected report sequence")
    require(760 - reports[0].position >= 16, "the first report must be committed well before the reset")
    require(receiver.starts == [("slot", 0, bin_b, start, start + 7)], "carrier must take the full confirm count")
    require(reports[1].words[1:3] == [301, 308], "time must restart at zero after the reset")
    require(all(r.words[-2 if r.kind == "time_sync" else 4] >> 16 & 0xFF == 1 for r in reports[1:]),
            "one dropped packet after the reset")
    check_bits(reports[0], bits_a, "before")
    check_bits(reports[2], bits_b2, "after")
    stall_word = 3
    require(stall_word < len(reports[0].words) - 1, "the stall must fall inside the first report")
    return Case(case_name, stimulus, receiver, event_kind=1, event_beat=ends[0], event_length=50,
                stall_word=stall_word, stall_length=3000, words_before=words_before)


def case_link_reset(case_name="link_reset", lanes=1, slots=0xFFFF):
    # in FIFO order: bin, block the carrier comes on, bits with the unlocked ones (seven 6-word reports, one of 7)
    beacons = ((32, 0, 12), (160, 0, 24), (288, 0, 28), (416, 0, 32),
               (96, 4, 20), (224, 4, 24), (352, 4, 28), (480, 4, 49))
    loss, confirm = 3, 1
    stall_word, event_sample, reset_cycles = 8, 1130, 4000
    messages = [signals.random_bits(count - loss, 120 + index) for index, (_, _, count) in enumerate(beacons)]
    starts = [slot_start(block, confirm) for _, block, _ in beacons]

    # The first report is taken whole, and the link stalls inside the second. The output register and the FIFO
    # then hold the rest of it, the next four reports and five words of the seventh, which waits for room for
    # its last word. The stall would last twice as long as it takes to reach the link reset, which comes a block
    # after the seventh message ends, ends the stall and must send the seventh report again, in full and
    # flagged. The last message ends during the reset. Beacons that overlap are 128 bins apart, so that each
    # one's tone turns by whole cycles over a bit in another's lane, and the second group, 64 bins from the
    # first, comes on once the first has stopped.
    sources = [Carrier(b, 450, on=128 * block, bits=bits, rate=BITS_8, data_start=begin)
               for (b, block, _), bits, begin in zip(beacons, messages, starts)]
    count = max(begin + 8 * (total + 2) for begin, (_, _, total) in zip(starts, beacons)) + 128
    segment = Segment(signals.synthesize(sources, count, noise=8, seed=124),
                      standard_setup(detection=1_500_000, confirm=confirm, loss=loss, slots=slots))
    stimulus = build([segment])[0]
    event_beat = stimulus.sample_beats[event_sample]
    receiver, words_before = run_model(stimulus, event_beat, lanes=lanes)
    require(receiver.samples_at_event == event_sample + 1, "event placed after the wrong beat")

    check_common(receiver)
    reports = message_reports(receiver)
    require(len(reports) == len(beacons), f"expected {len(beacons)} messages, got {len(reports)}")
    for report, bits, begin in zip(reports, messages, starts):
        require(report.words[1] == begin, f"report starts at {report.words[1]}, expected {begin}")
        check_bits(report, bits, f"slot {report.slot}")
    lengths = [len(r.words) for r in reports]
    require(lengths == [6] * 7 + [7], f"report lengths {lengths}")
    ends = [r.position for r in reports]
    reset_samples = reset_cycles * 20.0 / (SAMPLE_SPACING * 8.51)
    require(ends[1] - ends[0] >= 64, "the first report must be taken before the stall")
    require(ends[6] <= event_sample - 128, "the seventh message must end a block before the link reset")
    require(event_sample + 8 < ends[7] < event_sample + reset_samples - 8, "the last message must end in the reset")
    stall_length = round(2 * (event_sample - ends[1]) * SAMPLE_SPACING * 8.51 / 20.0)

    # FIFO fill at the reset: the output register and 32 words from the stall word on
    held = [sum(lengths[:k + 1]) - stall_word for k in range(len(lengths))]
    require(held[5] <= 33 < held[6] == 34, f"the seventh report must wait for its last word, held {held}")
    early = sum(len(r.words) for r in reports if r.position <= event_sample - 128)
    require(early == words_before == sum(lengths[:7]), "the first seven reports must be made well before the reset")
    return Case(case_name, stimulus, receiver, event_kind=2, event_beat=event_beat, event_length=reset_cycles,
                stall_word=stall_word, stall_length=stall_length, flags=1, words_before=words_before, early_words=early)


def case_restart_ack(core_cycles=2, link_cycles=4):
    # A time-sync report, then a core reset and a link reset that falls while the output FIFO restarts after it
    # (event 3), then time-sync mismatches whose reports must come out, the first with the reports-lost
    # bit. No carrier is over the detection threshold.
    setup = standard_setup(detection=1_500_000, time=0x2000)
    first = Segment(signals.synthesize([], 200, noise=8, seed=131), setup, {100: [time_sync(0x2000 + 100 + 1 + 9)]})
    second = Segment(signals.synthesize([], 900, noise=8, seed=132), standard_setup(detection=1_500_000, slots=None),
                     {300: [time_sync(300 + 1 + 3)], 600: [time_sync(600 + 1 - 40)]})
    stimulus, ends = build([first, second])
    receiver, words_before = run_model(stimulus, ends[0], reset_core=True)

    check_common(receiver)
    reports = receiver.reports
    require([(r.kind, r.epoch) for r in reports] == [("time_sync", 0), ("time_sync", 1), ("time_sync", 1)],
            f"unexpected reports {[(r.kind, r.epoch) for r in reports]}")
    require(not receiver.claims, f"unexpected claims {receiver.claims}")
    require(words_before == 5 and 200 - reports[0].position >= 64,
            "the first report must be made well before the reset")
    case = Case("restart_ack", stimulus, receiver, event_kind=3, event_beat=ends[0], event_length=core_cycles,
                flags=1, words_before=words_before, early_words=words_before)
    case.link_reset_length = link_cycles
    return case


def access_distances(frame):
    """Distance, in hit-map accesses, between consecutive accesses to one entry: {distance: (entry, frame)}."""
    last_seen = {}
    found = {}
    for position, (entry, _) in enumerate(frame["accesses"]):
        if entry in last_seen:
            found.setdefault(position - last_seen[entry], (entry, frame["frame"]))
        last_seen[entry] = position
    return found


def hitmap_sources(seed, with_bursts=True):
    """Tone bursts that place over-threshold bins around each frame's aged entry, and two beacons.

    Block b ages entry b + 1. Block 0 makes bin 0 the first bin over the threshold (distance 3 from the
    ageing), block 1 makes bin 3 the first (distance 1), block 2 has a lone bin 0 and then bin 4 (distance 4),
    and block 3 holds a strong tone whose first sidelobes leave single-bin gaps (distance 1 between updates).
    """
    generator = random.Random(seed)

    def tone(bin_index, power, block):
        return Carrier(bin_index, power ** 0.5 / 4, on=128 * block, off=128 * (block + 1),
                       phase=generator.random())

    sources = [tone(1, 2.0e6, 0), tone(4, 2.0e6, 1), tone(0, 1.12e6, 2), tone(5, 2.0e6, 2),
               tone(100, 35e6, 3)]
    if with_bursts:
        sources += [Burst(190, 210, 900, 128 * 3, 128 * 5, seed=seed)]
    return sources


def case_hitmap(case_name="hitmap", lanes=1, slots=0xFFFF):
    beacon_early, beacon_late = 200, 330
    bits_early, bits_late = signals.random_bits(16, 131), signals.random_bits(24, 132)
    early_start, late_start = slot_start(5) - 256, slot_start(4)

    def run(seed, with_bursts=True):
        sources = hitmap_sources(seed, with_bursts)
        sources += [Carrier(beacon_early, 500, on=128 * 5, bits=bits_early, rate=BITS_8, data_start=early_start),
                    Carrier(beacon_late, 500, on=128 * 1, off=128 * 3, reference=late_start),
                    Carrier(beacon_late, 500, on=128 * 4, bits=bits_late, rate=BITS_8, data_start=late_start)]
        count = late_start + 8 * (24 + 3) + 128
        segment = Segment(signals.synthesize(sources, count, noise=2, seed=133),
                          standard_setup(detection=1_000_000, strong=0xFFFFFFFF, slots=slots))
        stimulus, _ = build([segment])
        return stimulus, run_model(stimulus, lanes=lanes)[0]

    for seed in range(1, 200):
        stimulus, receiver = run(seed)
        distances = {}
        for frame in receiver.frames[:4]:
            for distance, where in access_distances(frame).items():
                distances.setdefault(distance, where)
        if all(d in distances for d in (1, 2, 3, 4)):
            break
    else:
        raise CaseError("no tone phases give hit-map accesses 1, 2, 3 and 4 apart")

    check_common(receiver)
    require(distances[3] == (1, 1) and distances[4] == (3, 3), f"ageing distances at {distances}")
    between_updates = access_distances({"frame": 4, "accesses": receiver.frames[3]["accesses"][1:]})
    require(1 in between_updates, "the strong tone must give two updates one access apart")
    require([(c[1], c[2]) for c in receiver.claims] == [(beacon_early, "slot"), (beacon_late, "slot")],
            f"unexpected claims {receiver.claims}")
    require([s[3] for s in receiver.starts] == [early_start, late_start], f"unexpected starts {receiver.starts}")
    _, quiet = run(seed, with_bursts=False)
    require(not [s for s in quiet.starts if s[2] == beacon_early and s[3] <= early_start],
            "without the bursts the early beacon must not be claimed in time")
    reports = message_reports(receiver)
    check_bits(reports[0], bits_early, "early")
    check_bits(reports[1], bits_late, "late")
    case = Case(case_name, stimulus, receiver)
    case.distances = distances
    return case


def case_release(case_name="release", lanes=1, beacon_slot=4):
    zero_bin, y_bin = 0, 228
    a_bin, b_bin, c_bin, d_bin, w_bin = 100, 356, 200, 486, 358
    start = slot_start(0, confirm=1)
    stop = start + 14
    y_on, w_on, c_on = 128 * 3, 128 * 6, 128 * 6
    y_start, w_start = slot_start(3, confirm=1), slot_start(6, confirm=1)
    bits_z, bits_y, bits_w = signals.random_bits(8, 141), signals.random_bits(8, 142), signals.random_bits(8, 144)
    count = 1176
    sync_at = count - 8

    # Carriers A and B stop 14 samples after their trackers start. At a canceller shift of 8 the
    # away-from-zero rounding lets both decay towards the noise, where the floor rounding would hold them
    # near -128. At age 4 both are between 64 and 80, under the release level of 5 but not under the reset
    # level of 4. Beacon Y is 128 bins from both trackers, where its spectrum has a null, so its sidebands
    # do not hold them up. Beacon W, two bins from B, begins after the release, because tracker 1 would take
    # up part of it, and takes slot 4 after Y. Carriers C and D come on together after the release and need
    # both trackers, so a tracker that is never released leaves D dropped in every later pass. D is 128 bins
    # from W and turns twice in each of W's bits, so it adds nothing to W's sums before its tracker starts.
    # The weak tone keeps bin 0 a local maximum under the detection threshold once beacon Z is gone.
    sources = [Carrier(a_bin, 900, off=stop, phase=0.3),
               Carrier(b_bin, 900, off=stop, phase=0.6),
               Carrier(c_bin, 900, on=c_on, phase=0.1),
               Carrier(d_bin, 800, on=c_on, phase=0.45),
               Carrier(zero_bin, 450, bits=bits_z, rate=BITS_8, data_start=start),
               Carrier(zero_bin, 150, on=128 * 3, off=128 * 5, phase=0.25),
               Carrier(y_bin, 450, on=y_on, bits=bits_y, rate=BITS_8, data_start=y_start),
               Carrier(w_bin, 450, on=w_on, bits=bits_w, rate=BITS_8, data_start=w_start)]
    packets = {sync_at: [time_sync(sync_at + 1 + 1000)]}

    def run(release):
        setup = standard_setup(detection=1_500_000, strong=8_000_000, confirm=1, mu=8, release=release,
                               slots=1 << beacon_slot)
        segment = Segment(signals.synthesize(sources, count, noise=8, seed=143), setup, packets)
        stimulus, _ = build([segment])
        return stimulus, run_model(stimulus, lanes=lanes)[0]

    stimulus, receiver = run(release=5)

    check_common(receiver)
    require(not receiver.drops, f"unexpected dropped detections {receiver.drops}")
    claims = receiver.claims
    require(claims[:3] == [(0, a_bin, "tracker", 0), (0, b_bin, "tracker", 1), (0, zero_bin, "slot", beacon_slot)],
            f"first pass must claim both trackers and then slot {beacon_slot} for bin 0, got {claims[:3]}")

    # tracker entry guard
    require(a_bin >> 6 & 1, "carrier A must sit on a bin with bit 6 set")
    require((1, a_bin) in receiver.ignored, "carrier A must be detected again before its tracker starts")
    others = [c[1] for c in claims if c[1] != a_bin]
    require(all(model.bin_distance(a_bin, other) > 8 for other in others),
            "only the tracker entry may guard carrier A")

    # beacon slot freed and claimed again
    reports = message_reports(receiver)
    require([r.slot for r in reports] == [beacon_slot] * 3, f"expected three messages from slot {beacon_slot}")
    check_bits(reports[0], bits_z, "Z")
    check_bits(reports[1], bits_y, "Y")
    check_bits(reports[2], bits_w, "W")
    z_end = (reports[0].position - 1) // 128
    require(claims[3:4] == [(z_end + 1, y_bin, "slot", beacon_slot)],
            f"Y must claim slot {beacon_slot} in the pass of block {z_end + 1}, got {claims[3:]}")

    # bin 0 under the threshold after Z
    candidates = [frame["block"] for frame in receiver.frames[z_end + 1:]
                  if not frame["over"][0] and frame["power"][0] >= frame["power"][1]
                  and frame["power"][0] > frame["power"][511]]
    require(candidates and 128 * (candidates[0] + 2) < reports[1].position - 8,
            f"bin 0 must be a local maximum under the threshold before Y's report, found {candidates}")

    # both trackers released, C, D and W claim
    released = [block for block, tracker in receiver.releases if tracker == 0]
    require(len(released) == 1 and [r[0] for r in receiver.releases if r[1] == 1] == released,
            f"expected one release of each tracker in the same block, got {receiver.releases}")
    _, reset_level = run(release=4)
    require(all(block > released[0] for block, _ in reset_level.releases),
            "at the reset release level the trackers must be released later")
    y_end = (reports[1].position - 1) // 128
    later = [(released[0] + 1, c_bin, "tracker", 0), (y_end + 1, w_bin, "slot", beacon_slot),
             (released[0] + 1, d_bin, "tracker", 1)]
    require(sorted(claims[4:]) == sorted(later) and c_on == 128 * (released[0] + 1) and w_on <= 128 * (y_end + 1),
            f"C and D must claim trackers 0 and 1 in the first pass after the release and W slot {beacon_slot} "
            f"in the first pass after Y, got {claims[4:]}")
    require(all(tracker.active for tracker in receiver.canceller.trackers),
            "both trackers must stay active while C and D are on")

    # tracker 0 held
    release_trackers = model.Canceller.end_block

    def hold_tracker_0(canceller, release_level=4):
        released_now = release_trackers(canceller, release_level)
        if 0 in released_now:
            canceller.trackers[0].active = True
            released_now.remove(0)
        return released_now

    model.Canceller.end_block = hold_tracker_0
    try:
        _, held = run(release=5)
    finally:
        model.Canceller.end_block = release_trackers
    held_drops = {(block, bin_index) for block, bin_index, _ in held.drops}
    require({(block, d_bin) for block in range(released[0] + 1, count // 128)} <= held_drops
            and [r.words for r in held.reports] != [r.words for r in receiver.reports],
            f"with tracker 0 held, D must be dropped in every later pass and change the reports, got {held.drops}")
    syncs = [r for r in receiver.reports if r.kind == "time_sync"]
    require(len(syncs) == 1 and syncs[0].position > 128 * (released[0] + 3) + 8,
            "the time-sync report must follow the start of tracker 0's second claim")
    return Case(case_name, stimulus, receiver)


def case_time_sync(case_name="time_sync", lanes=1, slot=0):
    beacon_bin, one_second = 150, 917_969
    start = slot_start(0, confirm=1)
    bits = signals.random_bits(30, 42)
    beacon = Carrier(beacon_bin, 500, bits=bits, rate=BITS_8, data_start=start, drift=0.6 / 256)
    count = start + 8 * (30 + 3) + 64
    bad_type = (0x07, [1, 2])
    long_sync = [("raw", 0x05000000, 0), ("raw", 77, 0), ("raw", 78, 1)]
    packets = {
        10: [time_sync(0xFFFFFF0C)],          # T + 2
        30: [time_sync(0xFFFFFF20)],          # match
        50: [time_sync(0x12345678)],
        70: [time_sync(0x1234568C)],          # match
        90: [time_load(0xFFFFFFF0)],
        100: [time_sync(0xFFFFFFFB)],         # match
        120: [time_sync(0x0000000F)],         # match across the wrap
        140: [bad_type],
        150: long_sync,
        160: [time_sync(5)],
        175: [time_sync(20)],                 # match
        190: [time_load(1000), time_sync(1000)],
        205: [time_sync(1014)],               # T, one short
        220: [time_sync(1029)],               # match
    }

    # The beacon stores a Doppler entry every 2 bits (30 data bits and 3 unlocked ones), and the reload after
    # 8 of its 16 entries puts the time one second ahead.
    reload_at = start + 8 * 16 + 4
    reload = {reload_at: [time_sync(1029 + reload_at - 220 + one_second)]}
    enabled = None if slot == 0 else 1 << slot
    setup = standard_setup(detection=1_500_000, confirm=1, interval=2, slots=enabled) + [time_load(0xFFFFFF00)]

    def run(extra):
        segment = Segment(signals.synthesize([beacon], count, noise=20, seed=41), setup, {**packets, **extra})
        stimulus, _ = build([segment])
        return stimulus, run_model(stimulus, lanes=lanes)[0]

    stimulus, receiver = run(reload)
    _, steady = run({})

    check_common(receiver)
    syncs = [report.words for report in receiver.reports if report.kind == "time_sync"]
    messages = message_reports(receiver)
    require(len(syncs) + len(messages) == len(receiver.reports) and len(messages) == 1,
            "only time-sync reports and the beacon's message expected")
    found = [(words[1], words[2], words[3] >> 16 & 0xFF) for words in syncs]
    expected = [(0xFFFFFF0B, 0xFFFFFF0C, 1), (0xFFFFFF34, 0x12345678, 1), (0x37, 5, 3),
                (1001, 1000, 3), (1015, 1014, 3), (1029 + reload_at - 220, 1029 + reload_at - 220 + one_second, 3)]
    require(found == expected, f"time-sync reports {found} differ from {expected}")

    # message across the reload
    words = messages[0].words
    require(words[4] & 0x3F == 16 and len(receiver.slots[slot].doppler) == 16, "expected 16 Doppler entries")
    entries_before = [t for t, _ in receiver.slots[slot].doppler if 128 * (start // 128) + 8 * t < reload_at]
    require(len(entries_before) == 8, f"the reload must fall after 8 entries, found {len(entries_before)}")
    require(words[2:4] == message_reports(steady)[0].words[2:4] and words[3] != 0,
            "frequency and drift must not change with the reload")
    require(words[1] == receiver.starts[0][4] == 1028 + start - 220, "start tag must be the first sample's tag")
    check_bits(messages[0], bits, "beacon")
    return Case(case_name, stimulus, receiver)


# SIXTEEN SLOTS
# These cases run the model at two lanes and are written to tests/cases/brx16/. Lane 0 serves slots 0 to 7 and
# lane 1 slots 8 to 15, and a claim takes the lowest free enabled slot, so the slot enables steer claims to lane 1.

def lane_of(slot):
    return slot // 8


def beacon_for(receiver, bins, report):
    """Index in `bins` of the carrier that the report's slot was claimed for."""
    claimed = [c[1] for c in receiver.claims if c[2] == "slot" and c[3] == report.slot and c[0] * 128 < report.position]
    return min(range(len(bins)), key=lambda i: model.bin_distance(bins[i], claimed[-1]))


def every_slot_tracking(lanes, message_seed, noise_seed, mu=6):
    """The strong carrier on a tracker and a beacon on every slot, with time-sync packets and a mismatch at the end.

    Returns the stimulus, the model's run and the pass in which the beacons claim every slot.
    """
    slots = 8 * lanes
    spacing = 512 // slots
    strong_bin = 0
    beacon_bins = [spacing * i + spacing // 2 for i in range(slots)]
    strong_block, beacon_block, confirm = 0, 2, 2
    start = slot_start(beacon_block, confirm)
    lengths = [64 + 5 * i % 9 for i in range(slots)]
    messages = [signals.random_bits(count, message_seed + i) for i, count in enumerate(lengths)]
    loss = 3

    # The beacons run at 32 samples per bit, evenly spread over the band. The strong carrier takes its tracker two
    # passes before the beacons claim. The beacons start in phase with their slots, and their modulated carriers
    # stay under the detection threshold once the slots run.
    sources = [Carrier(strong_bin, 300, on=128 * strong_block, phase=0.7)]
    sources += [Carrier(bin_index, 100, on=128 * beacon_block, bits=bits, rate=BITS_32, data_start=start)
                for bin_index, bits in zip(beacon_bins, messages)]
    count = start + 32 * (max(lengths) + loss) + 128
    start_time = 0x40000000
    packets = {n: [time_sync(start_time + n + 1)] for n in range(100, count - 200, 128)}
    mismatch = count - 100
    packets[mismatch] = [time_sync(start_time + mismatch + 1 + 5000)]
    setup = standard_setup(detection=120_000, strong=600_000, confirm=confirm, loss=loss, interval=4, lock=4000,
                           mu=mu, rate=BITS_32, time=start_time)
    segment = Segment(signals.synthesize(sources, count, noise=8, seed=noise_seed), setup, packets)
    stimulus, _ = build([segment])
    receiver, _ = run_model(stimulus, lanes=lanes)

    check_common(receiver)
    require([c[2] for c in claims_near(receiver, strong_bin)] == ["tracker"], "strong carrier: not one tracker")
    claim_pass = beacon_block + confirm - 1
    first = [c for c in receiver.claims if c[2] == "slot" and c[0] == claim_pass]
    require(sorted(c[3] for c in first) == list(range(slots)),
            f"the beacons must claim all {slots} slots in one pass, got {first}")
    reports = message_reports(receiver)
    require(len(reports) == slots, f"expected {slots} messages, got {len(reports)}")
    for report in reports:
        index = beacon_for(receiver, beacon_bins, report)
        check_bits(report, messages[index], f"slot {report.slot}")
    busy = min(report.position for report in reports) - start
    require(3 * busy >= 2 * count, f"all {slots} slots must be busy for most of the run, {busy} of {count} samples")
    syncs = [report for report in receiver.reports if report.kind == "time_sync"]
    require(len(syncs) == 1 and syncs[0].position > reports[-1].position, "expected one time-sync report at the end")
    return stimulus, receiver, claim_pass


def case_brx16_workload():
    # Sixteen beacons 32 bins apart, so that every other beacon turns by whole cycles over a half bit in a slot's
    # sums. The strong carrier takes its tracker two passes before the beacons claim, since 17 detections in one
    # pass would leave one unlisted. At the reset canceller shift its residue in the pass that claims the slots is
    # a candidate stronger than the beacons and would push one of them out of the list, so the tracker settles
    # at a shift of 5.
    stimulus, receiver, claim_pass = every_slot_tracking(2, 500, 161, mu=5)
    require(not receiver.unlisted and not receiver.drops,
            f"no candidate may go unlisted or be dropped, got {receiver.unlisted} and drops {receiver.drops}")
    together = {}
    for report in message_reports(receiver):
        together.setdefault(report.position, set()).add(lane_of(report.slot))
    require(any(lanes == {0, 1} for lanes in together.values()), "messages must end on both lanes on one sample")
    return Case(f"{DERIVATIVE}/workload", stimulus, receiver, flags=2)


def run_with_late_commits(stimulus, lanes, slots, ended_block, commit_block):
    """Model run in which the reports of `slots` whose messages end in `ended_block` are committed in `commit_block`.

    The model frees a slot at the end of the block after its message ends, as if the report were committed at
    once, so the slots are held until the first block end after the commit.
    """
    receiver = model.Receiver(lanes)
    end_block = receiver.end_block

    def hold_late_slots(block_number):
        for slot in receiver.slots:
            if slot.number in slots and slot.ended_block == ended_block:
                slot.ended_block = commit_block - 1
        end_block(block_number)

    receiver.end_block = hold_late_slots
    for _, tlast, tdata in stimulus.beats:
        receiver.accept(tdata, tlast)
    return receiver


def case_brx16_slots_full():
    beacon_bins = [32 * i + 16 for i in range(16)]
    strong_bins = [64, 192, 320]
    extra_bin = 256
    confirm, beacon_block, extra_block = 2, 3, 6
    data_bits, last_bits, loss = 12, 4, 2
    fifo_room = 33                                # words that the FIFO and the output register take in a stall

    # Strong carriers A and B take both trackers and C is dropped, before the beacons come on. The beacons then
    # claim all 16 slots in one pass, and a 17th carrier that comes on once their data has begun finds no free
    # slot. The beacons stop together, so all 16 messages end on one sample. They come back twice and claim the
    # slots again. A Doppler entry every 10 bits gives each message of the first two rounds one entry and the last
    # round none, so every report carries the last frequency from its slot's end record.
    starts = [slot_start(beacon_block, confirm)]
    ends = [starts[0] + 32 * (data_bits + loss)]
    starts.append(slot_start(ends[0] // 128 + 1, confirm))
    ends.append(starts[1] + 32 * (data_bits + loss))
    returning = ends[1] // 128 + 1
    early_start = slot_start(returning, confirm)

    # The link stalls from the first word of the second round's reports, so only the first five fit the FIFO. The
    # other eleven slots stay busy until the first block end after their reports are committed, and their beacons,
    # back in the meantime and within 4 bins of them, are ignored until then. The stall ends in mid-block, a block
    # after the other five slots are freed and claimed.
    order = [lane * 8 + local for local in range(8) for lane in range(2)]
    committed = 5
    late_slots = order[committed:]
    stall_word = 16 * 6
    commit_block = returning + 2
    stall_start = ends[1] + 2
    stall_samples = 128 * commit_block + 64 - stall_start
    stall_length = round(stall_samples * SAMPLE_SPACING * 8.51 / 20.0)
    late_start = slot_start(commit_block - 1, confirm)
    count = late_start + 32 * (last_bits + loss) + 128

    messages = [[signals.random_bits(data_bits, 400 + 20 * round_index + i) for i in range(16)]
                for round_index in range(2)]
    last = [signals.random_bits(last_bits, 440 + i) for i in range(16)]
    sources = [Carrier(strong_bins[0], 300, phase=0.2), Carrier(strong_bins[1], 300, phase=0.5),
               Carrier(strong_bins[2], 300, off=128 * 2, phase=0.8)]
    for round_index, on in enumerate((beacon_block, ends[0] // 128 + 1)):
        sources += [Carrier(bin_index, 100, on=128 * on, bits=bits, rate=BITS_32, data_start=starts[round_index])
                    for bin_index, bits in zip(beacon_bins, messages[round_index])]
    sources += [Carrier(bin_index, 100, on=128 * returning, bits=bits, rate=BITS_32,
                        data_start=late_start if slot in late_slots else early_start)
                for slot, (bin_index, bits) in enumerate(zip(beacon_bins, last))]
    sources.append(Carrier(extra_bin, 100, on=128 * extra_block, off=128 * (extra_block + 2), phase=0.3))
    setup = standard_setup(detection=120_000, strong=600_000, confirm=confirm, loss=loss, interval=10, lock=4000,
                           rate=BITS_32)
    segment = Segment(signals.synthesize(sources, count, noise=8, seed=171), setup)
    stimulus, _ = build([segment])
    receiver = run_with_late_commits(stimulus, 2, late_slots, ends[1] // 128, commit_block)

    check_common(receiver)
    trackers = [(c[1], c[3]) for c in receiver.claims if c[2] == "tracker"]
    require(trackers == [(strong_bins[0], 0), (strong_bins[1], 1)], f"both trackers expected, got {trackers}")
    slots = [c for c in receiver.claims if c[2] == "slot"]
    passes = [start // 128 - 2 for start in starts] + [returning + confirm - 1, commit_block]
    expected = [(passes[0], slot) for slot in range(16)] + [(passes[1], slot) for slot in range(16)]
    expected += [(passes[2], slot) for slot in sorted(order[:committed])]
    expected += [(passes[3], slot) for slot in sorted(late_slots)]
    require([(c[0], c[3], c[1]) for c in slots] == [(block, slot, beacon_bins[slot]) for block, slot in expected],
            f"the beacons must claim slots 0 to 15 in one pass, again once they are free, and then in two passes "
            f"around the late commits, got {slots}")
    ignored = {k for block, k in receiver.ignored if passes[2] <= block < passes[3]}
    require(ignored == {beacon_bins[slot] for slot in late_slots},
            f"the returning beacons of the late slots must be ignored until they are freed, got {sorted(ignored)}")
    drops = [(confirm - 1, strong_bins[2], "tracker"), (extra_block + confirm - 1, extra_bin, "slot")]
    require(receiver.drops == drops,
            f"expected one dropped tracker and then the 17th slot detection dropped, got {receiver.drops}")
    require(not receiver.unlisted, "no candidate may be unlisted")
    reports = message_reports(receiver)
    require([report.slot for report in reports[:32]] == order * 2, "16 ends on one sample must go out in lane order")
    require([report.position for report in reports[:32]] == [ends[0]] * 16 + [ends[1]] * 16,
            "each of the first two rounds of messages must end on one sample")
    for report in reports:
        bits = last if report.position > ends[1] else messages[report.position > ends[0]]
        check_bits(report, bits[report.slot], f"slot {report.slot}")
        require(report.words[4] & 0x3F == int(report.position <= ends[1]) and report.words[0] >> 19 & 1,
                "every fit must be skipped, with one entry in the first two rounds and none in the last")
        require(report.words[4] >> 8 & 0xFFFF == 0x0102, "every report must count one dropped packet and two "
                                                          "dropped detections")
    held = [6 * (k + 1) for k in range(16)]
    require(held[committed - 1] <= fifo_room < held[committed] - 1,
            f"only the first {committed} reports of the second round may fit the FIFO in the stall")
    require(16 <= (stall_start + stall_samples) % 128 <= 112 and len(reports) == 48, "the stall must end in mid-block")
    return Case(f"{DERIVATIVE}/slots_full", stimulus, receiver, stall_word=stall_word, stall_length=stall_length)


def case_brx16_memories():
    tone_bins = [64 * i for i in range(1, 8)] + [0]
    slots = [0, 1, 2, 3, 8, 9, 10, 11]
    edge_bin = 32
    confirm = 1
    start = slot_start(0, confirm)
    loss = 2
    stops = {0: 20, 8: 20, 1: 27, 9: 26, 2: 33, 10: 35, 3: 44, 11: 44}   # bits before each slot's tone stops

    # Plain tones 64 bins apart turn by whole cycles over a bit at 8 samples per bit, so none disturbs another's
    # sums. Only slots 0 to 3 and 8 to 11 are enabled, and the list order gives them the bins in turn. Every slot
    # stores a Doppler entry at each of its first 32 bits, so the fits and reports of the first messages read the
    # shared memories in the samples in which slots of both lanes write them.
    # A weaker tone at bin 32 in block 0 sets the detection threshold: its power equals it and is not over it. Its
    # amplitude gives the threshold the most ones in its low 16 bits, so a threshold bit lost lets the tone claim.
    def run(edge_amplitude, detection):
        sources = [Carrier(bin_index, 200, reference=start, off=start + 8 * stops[slot])
                   for bin_index, slot in zip(tone_bins, slots)]
        sources.append(Carrier(edge_bin, edge_amplitude, off=128, phase=0.4))
        count = start + 8 * (max(stops.values()) + loss) + 256
        setup = standard_setup(detection=detection, confirm=confirm, loss=loss, interval=1, lock=12_000,
                               slots=sum(1 << slot for slot in slots))
        segment = Segment(signals.synthesize(sources, count, noise=8, seed=181), setup)
        stimulus, _ = build([segment])
        return stimulus, run_model(stimulus, lanes=2)[0]

    def edge_power(edge_amplitude):
        return run(edge_amplitude, 0xFFFFFFFF)[1].frames[0]["power"][edge_bin]

    edge_amplitude = max(range(130, 150), key=lambda a: (bin(edge_power(a) & 0xFFFF).count("1"), -a))
    threshold = edge_power(edge_amplitude)
    stimulus, receiver = run(edge_amplitude, threshold)

    check_common(receiver)
    claimed = [(c[1], c[3]) for c in receiver.claims]
    require(claimed == list(zip(tone_bins, slots)), f"unexpected claims {claimed}")
    lower = run(edge_amplitude, threshold - 1)[1]
    require(lower.claims[0][1] == edge_bin, "with the threshold one lower the tone at the threshold must claim")
    reports = message_reports(receiver)
    ends = {report.slot: (report.position, report.words[0] & 0x3FF) for report in reports}
    require(all(ends[slot][1] == stops[slot] + loss for slot in slots), f"unexpected message lengths {ends}")
    require([report.slot for report in reports] == [0, 8, 9, 1, 2, 10, 3, 11], "unexpected report order")

    # entries stored by the slots still running, in the samples after each of the first ends
    for report in reports[:4]:
        writers = {lane_of(slot) for slot in slots if ends[slot][0] > report.position + 8
                   and ends[slot][1] > (report.position - start) // 8 + 1 and (report.position - start) // 8 < 32}
        require(writers == {0, 1}, f"slots of both lanes must store entries after the end of slot {report.slot}")
    return Case(f"{DERIVATIVE}/memories", stimulus, receiver)


# ALL SLOTS
# Not one of the bench's runs. It gives the 8-slot block's power with every slot tracking, beside the workload's.

def case_all_slots():
    # Eight beacons 64 bins apart, so the beacons' pass lists nine candidates and none goes unlisted.
    stimulus, receiver, _ = every_slot_tracking(1, 600, 191)
    require(len(receiver.claims) == 9 and not receiver.drops and not receiver.unlisted,
            f"unexpected claims {receiver.claims}, drops {receiver.drops} or unlisted {receiver.unlisted}")
    return Case("all_slots", stimulus, receiver)


# PROJECT RUNS
# Cases of the project's own runner beside the sign-off runs. The 3-lane cases are written to tests/cases/lanes3/.

LANES3 = "lanes3"
FIT_BIN_TOLERANCE = 64                        # half a bin, in units of 2**8 NCO steps (a bin is 128)
FIT_DRIFT_TOLERANCE = 256                     # half a bin over 64 bits, in 1/256 of that unit per bit


def case_strong_sidelobes(case_name="strong_sidelobes", lanes=1):
    carrier_bin, confirm, blocks = 364.07, 2, 8
    strong = 8_000_000

    # One loud steady carrier, 40 dB over the detection threshold and 9 dB over the strong one. Its sidelobes are
    # over the detection threshold out to about 140 bins either side, so its first pass holds some 70 candidates.
    sources = [Carrier(carrier_bin, 2000, phase=0.3)]
    setup = [bit_rate(0x7FFFFF), thresholds(6400, strong, confirm, 1, 0, 0x7FFFFFFF),
             enables((1 << 8 * lanes) - 1)]
    segment = Segment(signals.synthesize(sources, 128 * blocks), setup)
    stimulus, _ = build([segment])
    receiver, _ = run_model(stimulus, lanes=lanes)

    peak = round(carrier_bin)
    first = receiver.frames[confirm - 1]
    require(first["power"][peak] > strong, "the carrier must be over the strong threshold")
    far = [k for k in range(512) if first["over"][k] and model.bin_distance(k, peak) > 120]
    require({k < peak for k in far} == {True, False},
            "the sidelobes must be over the detection threshold more than 120 bins either side of the carrier")
    claims = receiver.claims
    require(claims == [(confirm - 1, peak, "tracker", 0)],
            f"the carrier must claim tracker 0 in the pass of block {confirm - 1} and nothing else may claim, got "
            f"{len(claims)} claims, the first {claims[:3]}")
    require(not message_reports(receiver), "no slot may be claimed, so no message may be reported")
    check_common(receiver)
    return Case(case_name, stimulus, receiver)


def case_fit_wrap(case_name, carrier_bin, drift=0.0, with_bits=True, loop_gains=None):
    data_start, bit_count, confirm = 384, 60, 1
    first = slot_start(0, confirm)
    data_end = data_start + 32 * bit_count

    # The thresholds packet that ends the message comes three quarters into a block, after that block's threshold
    # pass, and in mid-bit, so neither a pass nor a lock decision can see it early or late.
    ending = 128 * -(-data_end // 128) + 112
    if with_bits:
        carrier = Carrier(carrier_bin, 600, drift=drift, phase=0.25, bits=signals.random_bits(bit_count, 301),
                          rate=BITS_32, data_start=data_start)
    else:
        carrier = Carrier(carrier_bin, 600, drift=drift, phase=0.25, reference=data_start)
    count = ending + 32 * 3 + 128
    setup = [thresholds(500_000, 0xFFFFFFFF, confirm, 2, 4, -100_000_000), bit_rate(BITS_32), enables(1)]
    setup += [gains(*loop_gains)] if loop_gains else []
    ended = thresholds(0xFFFFFFFF, 0xFFFFFFFF, confirm, 2, 4, 0x7FFFFFFF)
    segment = Segment(signals.synthesize([carrier], count), setup, {ending: [ended]})
    stimulus, _ = build([segment])
    receiver, _ = run_model(stimulus)

    # The frequency is due at bit 0, the slot's first sample, and only modulo 2**16 since the carrier is near
    # +-fs/2. One bin is 128 units, and a drift of one bin per bit is 128 * 256.
    reports = message_reports(receiver)
    require(len(reports) == 1 and [c[2:] for c in receiver.claims] == [("slot", 0)],
            f"expected one claim of slot 0 and one message, got {receiver.claims}")
    words = reports[0].words
    require(words[0] >> 17 & 1 and (words[4] & 0x3F) >= 16, "the message must end by loss of lock after 16 entries")
    wanted_frequency = (carrier_bin + drift * (first - data_start)) * 128
    wanted_drift = drift * 32 * 128 * 256
    frequency = model.wrap_signed(words[2], 32)
    fitted_drift = model.wrap_signed(words[3], 32)
    offset = (frequency - wanted_frequency + 32768) % 65536 - 32768
    require(abs(offset) <= FIT_BIN_TOLERANCE and abs(fitted_drift - wanted_drift) <= FIT_DRIFT_TOLERANCE,
            f"the fit gives frequency {frequency} and drift {fitted_drift}, where {wanted_frequency:.0f} modulo "
            f"2**16 (within {FIT_BIN_TOLERANCE}) and {wanted_drift:.0f} (within {FIT_DRIFT_TOLERANCE}) are due")
    check_common(receiver, late_config=True)
    return Case(case_name, stimulus, receiver)


def case_lanes3_report_order():
    lanes, confirm, loss = 3, 2, 2
    slots = 8 * lanes
    rate = 1 << 18                              # 64 samples per bit, two bits a block
    early_bins = [32 * i + 16 for i in range(16)]
    late_bins = [64 * i for i in range(1, 8)] + [0]      # bin 0 is judged last
    early_start = slot_start(0, confirm)
    late_block = early_start // 128
    late_start = slot_start(late_block, confirm)

    # A pass lists 16 candidates, so 16 tones claim first and stop when their slots start, and 8 more come on then
    # and claim the rest. The slots of both passes start on block boundaries and keep one bit clock. Every bit is
    # locked until a thresholds packet sets the lock threshold out of reach, so all 24 messages end together after
    # the loss count. The packet comes three quarters into a block, after its threshold pass, and in mid-bit. The
    # bit timing is off (kt = 0), since it would move the bit clocks apart on noise.
    ending = late_start + 2 * 128 + 112
    sources = [Carrier(k, 120, off=early_start, phase=0.1 * i) for i, k in enumerate(early_bins)]
    sources += [Carrier(k, 120, on=early_start, off=late_start, phase=0.1 * i) for i, k in enumerate(late_bins)]
    count = ending + 64 * (loss + 1) + 128
    setup = [thresholds(90_000, 0xFFFFFFFF, confirm, loss, 4, -100_000_000), gains(4, 10, 6, kt=0), bit_rate(rate),
             enables((1 << slots) - 1)]
    ended = thresholds(0xFFFFFFFF, 0xFFFFFFFF, confirm, loss, 4, 0x7FFFFFFF)
    segment = Segment(signals.synthesize(sources, count, noise=8, seed=711), setup, {ending: [ended]})
    stimulus, _ = build([segment])
    receiver, _ = run_model(stimulus, lanes=lanes)

    claims = [(c[0], c[1], c[2], c[3]) for c in receiver.claims]
    wanted = [(confirm - 1, k, "slot", i) for i, k in enumerate(early_bins)]
    wanted += [(late_block + confirm - 1, k, "slot", 16 + i) for i, k in enumerate(late_bins)]
    require(claims == wanted and not receiver.drops and not receiver.unlisted,
            f"each tone must claim one slot, got {claims}, drops {receiver.drops}, unlisted {receiver.unlisted}")
    reports = message_reports(receiver)
    require(len(reports) == slots and len({report.position for report in reports}) == 1,
            "all 24 messages must end on one sample")
    order = [lane * 8 + local for local in range(8) for lane in range(lanes)]
    require([report.slot for report in reports] == order, "ends on one sample must go out in lane order")
    for report in reports:
        header = report.words[0]
        named = (header >> 20 & 0xF) | (header >> 16 & 1) << 4
        require(header >> 24 == 0xA1 and named == report.slot,
                f"the report of slot {report.slot} names slot {named} in its header {header:08x}")
    check_common(receiver, late_config=True)
    return Case(f"{LANES3}/report_order", stimulus, receiver)


CASE_BUILDERS = {
    "workload": case_workload,
    "bins": case_bins,
    "strong": case_strong,
    "time_sync": case_time_sync,
    "short_fit": case_short_fit,
    "long_message": case_long_message,
    "rate400": case_rate400,
    "slots_full": case_slots_full,
    "core_reset": case_core_reset,
    "hitmap": case_hitmap,
    "link_reset": case_link_reset,
    "release": case_release,
    "all_slots": case_all_slots,
    "restart_ack": case_restart_ack,
}


def derivative(builder, name, **settings):
    return functools.partial(builder, f"{DERIVATIVE}/{name}", 2, **settings)


# The 8-slot cases run again at two lanes, with their slots moved to lane 1 or spread over both lanes.
CASE_BUILDERS.update({
    f"{DERIVATIVE}/workload": case_brx16_workload,
    f"{DERIVATIVE}/slots_full": case_brx16_slots_full,
    f"{DERIVATIVE}/memories": case_brx16_memories,
    f"{DERIVATIVE}/core_reset": derivative(case_core_reset, "core_reset", base=8),
    f"{DERIVATIVE}/link_reset": derivative(case_link_reset, "link_reset", slots=0x0303),
    f"{DERIVATIVE}/bins": derivative(case_bins, "bins", base=8),
    f"{DERIVATIVE}/hitmap": derivative(case_hitmap, "hitmap", slots=0x8001),
    f"{DERIVATIVE}/strong": derivative(case_strong, "strong", slot=12),
    f"{DERIVATIVE}/short_fit": derivative(case_short_fit, "short_fit", slots=1 << 2 | 1 << 9),
    f"{DERIVATIVE}/long_message": derivative(case_long_message, "long_message", slots=1 << 10),
    f"{DERIVATIVE}/time_sync": derivative(case_time_sync, "time_sync", slot=15),
    f"{DERIVATIVE}/release": derivative(case_release, "release", beacon_slot=12),
})

CASE_BUILDERS.update({
    "strong_sidelobes": case_strong_sidelobes,
    f"{DERIVATIVE}/strong_sidelobes": functools.partial(case_strong_sidelobes, f"{DERIVATIVE}/strong_sidelobes", 2),
    f"{LANES3}/strong_sidelobes": functools.partial(case_strong_sidelobes, f"{LANES3}/strong_sidelobes", 3),
    "fit_wrap_high": functools.partial(case_fit_wrap, "fit_wrap_high", 255.95),
    "fit_wrap_low": functools.partial(case_fit_wrap, "fit_wrap_low", 256.05),
    "fit_wrap_drift": functools.partial(case_fit_wrap, "fit_wrap_drift", 257.0, drift=-2 / 2048, with_bits=False,
                                        loop_gains=(4, 10, 6, 0)),
    f"{LANES3}/report_order": case_lanes3_report_order,
})

# Last, so that a run over all cases writes the others before this one's check can stop it.
CASE_BUILDERS["rate400_phase"] = case_rate400_phase


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    names = arguments.names or list(CASE_BUILDERS)
    for name in names:
        case = CASE_BUILDERS[name]()
        case.write()
        reports = case.receiver.reports
        print(f"{name}: {len(case.stimulus.beats)} beats, {case.stimulus.cycles()} cycles, "
              f"{len(reports)} reports, {len(case.expected())} words, claims {case.receiver.claims}")


if __name__ == "__main__":
    main()
