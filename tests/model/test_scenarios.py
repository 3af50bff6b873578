import math
import random

import pytest

import brx_model as model
import generate_cases as cases
import signals
from signals import Carrier


# BIT TIMING

RESET_RATE = 7311
PULL_IN = 34                   # bits allowed for the bit timing to pull in at the reset rate
CHECKED = 16                   # bits compared after the pull-in
RATE_64 = 1 << 18              # 64 samples per bit
PULL_IN_64 = 40


def beacon_input(bits, rate, phase, count, amplitude=8000, offset=0.0, seed=1):
    """Canceller output of a biphase-L beacon `offset` bins above bin 0, with a noise of 128 per component.

    The transmitter's bit clock steps by `rate` and is `phase` bits into its first bit at the first sample.
    """
    generator = random.Random(seed)
    accumulator = round(phase * (1 << 24))
    index = 0
    samples = []
    for n in range(count):
        level = 1 if bits[index] else -1
        if accumulator >> 23:
            level = -level
        angle = 0.4 + 2 * math.pi * offset * n / 512 + signals.MODULATION_INDEX * level
        samples.append((round(amplitude * math.cos(angle) + generator.gauss(0, 128)),
                        round(amplitude * math.sin(angle) + generator.gauss(0, 128))))
        accumulator += rate
        if accumulator >> 24:
            accumulator &= model.MASK24
            index += 1
    return samples


def decode(phase, error, rate, bit_count, kt=4, kp=2, ki=15, amplitude=8000, offset=0.0, seed=1):
    """Sends `bit_count` bits and two more through one slot and returns the sent and the decoded bits."""
    sent = signals.random_bits(bit_count + 4, seed)
    count = (bit_count + 2) * (1 << 24) // rate
    samples = beacon_input(sent, round(rate * (1 + error)), phase, count, amplitude, offset, seed)
    config = model.Config(8, loss_count=0, kt=kt, kp=kp, ki=ki, rate=rate)
    slot = model.Slot(0)
    slot.start(0)
    for y_i, y_q in samples:
        slot.process(y_i, y_q, config)
    return sent, slot.bits


def alignment(decoded, sent, pull_in, checked=CHECKED):
    """Offset at which the decoded bits after the pull-in equal the sent bits, or None.

    The first bit of the slot can cover most of the second sent bit, and a slip makes one bit of half length,
    so the decoded stream may lead or trail the sent one by a bit.
    """
    span = range(pull_in, pull_in + checked)
    for offset in (0, 1, -1):
        if len(decoded) >= span.stop and all(decoded[k] == sent[k + offset] for k in span):
            return offset
    return None


PHASES = [k / 8 for k in range(8)]
ERRORS = [-0.005, 0, 0.005]


@pytest.mark.parametrize("error", ERRORS)
@pytest.mark.parametrize("phase", PHASES)
def test_bit_timing_pulls_in_at_the_reset_rate(phase, error):
    sent, decoded = decode(phase, error, RESET_RATE, PULL_IN + CHECKED)
    assert alignment(decoded, sent, PULL_IN) is not None


@pytest.mark.parametrize("error", [-0.005, 0.005])
@pytest.mark.parametrize("offset", [-0.45, 0.45])
@pytest.mark.parametrize("amplitude", [1000, 20000])
def test_bit_timing_pulls_in_at_the_corners_of_the_range(amplitude, offset, error):
    sent, decoded = decode(0.375, error, RESET_RATE, PULL_IN + CHECKED, amplitude=amplitude, offset=offset)
    assert alignment(decoded, sent, PULL_IN) is not None


def test_bit_timing_off_loses_a_beacon_half_a_bit_late():
    sent, decoded = decode(0.5, 0, RESET_RATE, PULL_IN + CHECKED, kt=0)
    assert alignment(decoded, sent, PULL_IN) is None


@pytest.mark.parametrize("error", ERRORS)
@pytest.mark.parametrize("phase", PHASES)
def test_bit_timing_pulls_in_at_64_samples_per_bit(phase, error):
    sent, decoded = decode(phase, error, RATE_64, PULL_IN_64 + CHECKED, kp=0, ki=15)
    assert alignment(decoded, sent, PULL_IN_64) is not None


def test_bit_timing_off_at_64_samples_per_bit_loses_a_beacon_a_quarter_bit_late():
    sent, decoded = decode(0.25, 0, RATE_64, PULL_IN_64 + CHECKED, kt=0, kp=0, ki=15)
    assert alignment(decoded, sent, PULL_IN_64) is None


# At 8 samples per bit the gains of the cases leave levels in zQ, the bit timing is off, and a beacon must start
# in phase with the slot.

def test_level_regime_decodes_in_phase_from_the_first_bit():
    sent, decoded = decode(0, 0, cases.BITS_8, 4 * CHECKED, kt=0, kp=4, ki=10)
    assert alignment(decoded, sent, 0, 4 * CHECKED) == 0


def test_level_regime_loses_a_beacon_half_a_bit_late():
    sent, decoded = decode(0.5, 0, cases.BITS_8, 4 * CHECKED, kt=0, kp=4, ki=10)
    assert alignment(decoded, sent, 0, 4 * CHECKED) is None


def run_stream(sources, count, setup, packets=None, seed=3, noise=8):
    segment = cases.Segment(signals.synthesize(sources, count, noise=noise, seed=seed), setup, packets or {})
    stimulus, _ = cases.build([segment])
    return cases.run_model(stimulus)[0]


# SIDELOBES

def no_masking(candidates, power):
    return [False] * len(candidates)


def tones(bins, amplitude=250, count=768, **settings):
    sources = [Carrier(k, amplitude, phase=0.13 * i) for i, k in enumerate(bins)]
    return run_stream(sources, count, cases.standard_setup(detection=10_000, **settings))


def first_pass_claims(receiver):
    first = min(claim[0] for claim in receiver.claims)
    return [claim[1] for claim in receiver.claims if claim[0] == first]


def test_loud_carrier_is_20_db_over_the_threshold():
    receiver = tones([100])
    power = receiver.frames[2]["power"]
    assert 90 * 10_000 < power[100] < 110 * 10_000
    assert all(power[k] > 10_000 for k in (90, 94, 106, 110))


def test_sidelobes_of_one_carrier_do_not_claim():
    receiver = tones([100])
    assert first_pass_claims(receiver) == [100]
    assert {k for _, k in receiver.masked} >= {90, 94, 106, 110}


def test_sidelobes_claim_without_masking(monkeypatch):
    monkeypatch.setattr(model, "masked_candidates", no_masking)
    receiver = tones([100])
    assert first_pass_claims(receiver) != [100]
    assert {90, 106} <= set(first_pass_claims(receiver))


def test_four_carriers_do_not_fill_the_slots():
    receiver = tones([100, 200, 300, 400])
    assert not receiver.drops
    assert len({claim[3] for claim in receiver.claims}) < 8


def test_sixteen_strongest_candidates_mask_every_sidelobe():
    # The first pass has 20 candidates. The four carriers are the strongest, so they stay listed and mask every
    # sidelobe, and the four weakest sidelobes leave the list.
    receiver = tones([100, 200, 300, 400])
    assert first_pass_claims(receiver) == [100, 200, 300, 400]
    assert sorted(k for block, k in receiver.unlisted if block == 2) == [86, 210, 290, 414]


def test_unlisted_candidates_count_as_dropped_detections():
    # Passes 2 and 3 each push four sidelobes out of the list, and their counts land before blocks 4 and 5.
    receiver = tones([100, 200, 300, 400])
    assert not receiver.drops
    assert [k for block, k in receiver.unlisted if block == 2] == [290, 210, 86, 414]
    events = [(low, high) for _, which, low, high in receiver.counter_events if which == 2]
    assert events == [(384, 512)] * 4 + [(512, 640)] * 4
    assert receiver.counters[2] == 8


def test_full_list_keeps_the_strongest():
    power = [0] * 512
    bins = list(range(10, 10 + 4 * 20, 4))
    for place, k in enumerate(bins):
        power[k] = (1000 + place) << 8
    power[bins[3]] = power[bins[9]] = 1 << 10
    power[bins[17]] = 1 << 10
    power[bins[18]] = (1 << 10) + 1
    listed, left = model.candidate_list(bins, power)
    assert len(listed) == model.CANDIDATE_LIMIT and listed == sorted(listed)
    # Of the two weakest the later leaves first, and a candidate at the weakest level is refused.
    assert left == [bins[9], bins[17], bins[18], bins[3]]
    assert set(listed) == set(bins) - set(left)


def test_full_list_refuses_a_weaker_candidate():
    power = [0] * 512
    bins = list(range(10, 10 + 4 * 17, 4))
    for k in bins:
        power[k] = 1 << 20
    power[bins[-1]] = 1 << 19
    listed, left = model.candidate_list(bins, power)
    assert listed == bins[:16] and left == [bins[-1]]


def test_unlisted_and_dropped_detections_add_up(monkeypatch):
    monkeypatch.setattr(model, "masked_candidates", no_masking)
    receiver = tones([100, 200, 300, 400], count=640)
    dropped = [drop for drop in receiver.drops if drop[0] == 2]
    unlisted = [k for block, k in receiver.unlisted if block == 2]
    assert dropped and unlisted
    assert receiver.counters[2] == len(dropped) + len(unlisted)


def test_dropped_detections_saturate_at_255():
    sources = [Carrier(k, 250, phase=0.13 * i) for i, k in enumerate([100, 200, 300, 400])]
    segment = cases.Segment(signals.synthesize(sources, 768, noise=8, seed=3), cases.standard_setup(detection=10_000))
    stimulus, _ = cases.build([segment])
    receiver = model.Receiver()
    receiver.counters[2] = 250
    for _, tlast, tdata in stimulus.beats:
        receiver.accept(tdata, tlast)
    assert len([event for event in receiver.counter_events if event[1] == 2]) == 8
    assert receiver.counters[2] == 255


def test_four_carriers_fill_the_slots_without_masking(monkeypatch):
    monkeypatch.setattr(model, "masked_candidates", no_masking)
    receiver = tones([100, 200, 300, 400])
    assert receiver.drops


def test_real_carrier_above_the_envelope_still_claims():
    sources = [Carrier(100, 250, phase=0.3), Carrier(110, 80, phase=0.7)]
    receiver = run_stream(sources, 768, cases.standard_setup(detection=10_000))
    assert first_pass_claims(receiver) == [100, 110]


def test_level_of_a_power():
    assert [model.level(v) for v in (1, 2, 3, 6, 10, 14, 0xFFFFFFFF, 1 << 31)] == [0, 8, 12, 20, 26, 30, 255, 248]


def test_masking_rule():
    power = [0] * 512
    power[100], power[106], power[110] = 1 << 20, 1 << 17, 1 << 15
    assert model.masked_candidates([100, 106, 110], power) == [False, True, True]
    power[106] = 9 << 14
    assert model.masked_candidates([100, 106, 110], power) == [False, False, True]
    power[108] = 5 << 14
    assert model.masked_candidates([100, 106, 108], power) == [False, False, True]
    power[106] = 1 << 17
    assert model.masked_candidates([100, 106, 108], power) == [False, True, True]
    power[102] = 1 << 20
    assert model.masked_candidates([100, 102], power) == [False, True]
    assert model.masked_candidates([102, 100], power) == [False, True]


# CARRIER NEAR 0 HZ

@pytest.mark.parametrize("offset", [-0.4, 0.4])
def test_carrier_near_0_hz_makes_one_claim_and_one_report(offset):
    start = cases.slot_start(0)
    bits = signals.random_bits(16, 5)
    sources = [Carrier(offset, 500, bits=bits, rate=cases.BITS_8, data_start=start)]
    receiver = run_stream(sources, start + 8 * 20 + 256, cases.standard_setup(detection=1_500_000))
    assert len(receiver.claims) == 1 and receiver.claims[0][1] in (511, 0, 1)
    near = [[k for k in frame["candidates"] if model.bin_distance(k, 0) <= 4] for frame in receiver.frames]
    assert all(len(found) <= 1 for found in near) and [0] in near
    reports = [report for report in receiver.reports if report.kind == "message"]
    assert len(reports) == 1
    assert reports[0].bits[:16] == bits


# TRACKER RELEASE

def release_scenario():
    """Strong carriers at 100 and 300 stop a block after their trackers start. At a canceller shift of 8 both
    trackers must decay under the release level, so that a third strong carrier gets a tracker and a beacon two
    bins from the first carrier gets a slot."""
    stop = 128 * 3
    bits = signals.random_bits(16, 7)
    later = 128 * 16
    sources = [Carrier(100, 900, off=stop, phase=0.2), Carrier(300, 900, off=stop, phase=0.6),
               Carrier(200, 900, on=later, phase=0.1),
               Carrier(102, 450, on=later, bits=bits, rate=cases.BITS_8, data_start=later + 256)]
    setup = cases.standard_setup(detection=1_500_000, strong=8_000_000, confirm=1, mu=8, release=3)
    receiver = run_stream(sources, later + 256 + 8 * 20 + 128, setup)
    return receiver, bits, later


def test_trackers_of_stopped_carriers_are_released():
    receiver, bits, later = release_scenario()
    assert sorted(tracker for _, tracker in receiver.releases) == [0, 1]
    assert all(block < later // 128 for block, _ in receiver.releases)
    assert (later // 128, 200, "tracker", 0) in receiver.claims
    assert (later // 128, 102, "slot", 0) in receiver.claims
    assert not receiver.drops
    reports = [report for report in receiver.reports if report.kind == "message"]
    assert len(reports) == 1 and reports[0].bits[:16] == bits


def test_floor_rounding_stalls_the_release(monkeypatch):
    monkeypatch.setattr(model, "away", lambda value, shift: value >> shift)
    receiver, _, _ = release_scenario()
    assert not receiver.releases
    assert receiver.drops


# TIME RELOAD

def drifting_message(reload):
    start = cases.slot_start(0, confirm=1)
    bits = signals.random_bits(30, 9)
    sources = [Carrier(150, 500, bits=bits, rate=cases.BITS_8, data_start=start, drift=0.6 / 256)]
    reload_at = start + 8 * 16 + 4
    setup = cases.standard_setup(detection=1_500_000, confirm=1, interval=2, time=5000)
    packets = {reload_at: [cases.time_sync(5000 + reload_at + 1 + 917_969)]} if reload else {}
    receiver = run_stream(sources, start + 8 * 33 + 64, setup, packets)
    return receiver, start


def test_time_reload_keeps_the_fit_and_the_start_tag():
    receiver, start = drifting_message(reload=True)
    steady, _ = drifting_message(reload=False)
    syncs = [report for report in receiver.reports if report.kind == "time_sync"]
    assert len(syncs) == 1 and syncs[0].words[2] - syncs[0].words[1] == 917_969
    reports = [report for report in receiver.reports if report.kind == "message"]
    assert len(reports) == 1 and reports[0].words[4] & 0x3F == 16
    words = reports[0].words
    assert words[1] == 5000 + start
    assert words[2:4] == [report for report in steady.reports if report.kind == "message"][0].words[2:4]
    assert words[3] != 0
