import math
import random

import pytest

import brx_model as model
from brx_model import Config, HitMap, Receiver, Slot, rhe, sat16


# ARITHMETIC

@pytest.mark.parametrize("value, shift, expected", [
    (5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4),
    (6, 2, 2), (10, 2, 2), (11, 2, 3), (9, 2, 2), (-6, 2, -2), (-10, 2, -2), (-11, 2, -3),
    (32768, 16, 0), (3 * 32768, 16, 2), (-32768, 16, 0), (-3 * 32768, 16, -2),
    (8191 * 4096, 13, 4096), (8191 * -4096, 13, -4096),
])
def test_rhe(value, shift, expected):
    assert rhe(value, shift) == expected


def test_sat16():
    assert sat16(32767) == 32767
    assert sat16(32768) == 32767
    assert sat16(-32768) == -32768
    assert sat16(-40000) == -32768
    assert sat16(-5) == -5


# TABLES

def test_sine_table():
    assert model.SINE[:3] == [25, 75, 126]
    assert model.SINE[128] == 5810
    assert model.SINE[255] == 8191
    for k in range(256):
        exact = 8191 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5
        assert abs(exact - round(exact)) > 1e-6, "entry too close to a rounding boundary"


def test_sine_quadrants():
    assert [model.sine(m) for m in (0, 255, 256, 511, 512, 767, 768, 1023)] == \
        [25, 8191, 8191, 25, -25, -8191, -8191, -25]
    assert model.cosine(0) == 8191
    assert model.cosine(512) == -8191
    assert model.nco(0) == (8191, 25)
    assert model.nco(256 << 14) == (-25, 8191)
    assert model.nco((1 << 24) - 1) == (8191, -25)


def test_twiddle_table():
    assert (model.WR[0], model.WI[0]) == (32767, 0)
    assert (model.WR[1], model.WI[1]) == (32765, -402)
    assert (model.WR[64], model.WI[64]) == (23170, -23170)
    assert (model.WR[128], model.WI[128]) == (0, -32767)
    assert (model.WR[255], model.WI[255]) == (-32765, -402)


# CANCELLER

def test_tracker_release_needs_age_4_and_amplitude_below_64():
    canceller = model.Canceller()
    small, large = canceller.trackers
    small.start(100)
    large.start(356)
    small.amplitude_i, small.amplitude_q = 63, -63
    large.amplitude_i, large.amplitude_q = 10, -64
    assert [canceller.end_block() for _ in range(4)] == [[], [], [], [0]]
    assert not small.active and large.active
    for _ in range(6):
        assert canceller.end_block() == []
    assert large.age == 7 and small.age == 4


def test_idle_tracker_settles_below_zero():
    # The amplitude update floors, so noise alone holds an idle tracker near -2**(mu - 1).
    generator = random.Random(1)
    for mu, releasable in ((6, True), (8, False)):
        canceller = model.Canceller()
        tracker = canceller.trackers[0]
        tracker.start(100)
        sizes = []
        for n in range(3000):
            canceller.process(round(generator.gauss(0, 8)), round(generator.gauss(0, 8)), mu)
            if n >= 1000:
                sizes.append(max(abs(tracker.amplitude_i), abs(tracker.amplitude_q)))
        assert (min(sizes) < 64) == releasable
        assert abs(sum(sizes) / len(sizes) - 2 ** (mu - 1)) < 2 ** (mu - 2)


# TRANSFORM

def test_butterfly():
    # pI = 300 * 23170 + 400 * 23170 and pQ = -300 * 23170 + 400 * 23170
    assert model.butterfly((1000, -2000), (300, 400), 64) == ((747, -965), (253, -1035))


def test_butterfly_rounds_half_to_even():
    assert model.butterfly((1, 0), (0, 0), 0) == ((0, 0), (0, 0))
    assert model.butterfly((3, -3), (0, 0), 0) == ((2, -2), (2, -2))


def test_transform_of_a_tone():
    samples = [(round(8000 * math.cos(2 * math.pi * 37 * n / 512)), round(8000 * math.sin(2 * math.pi * 37 * n / 512)))
               for n in range(128)]
    power = model.powers(model.transform(samples))
    assert max(range(512), key=lambda k: power[k]) == 37
    assert abs(power[37] - 2000 ** 2) < 2000 * 8
    assert power[41] < power[37] * 1e-3


def test_transform_of_an_impulse():
    bins = model.transform([(512, -1024)] + [(0, 0)] * 127)
    assert all(value == (1, -2) for value in bins)


# HIT MAP

def test_hit_map_rule():
    hitmap = HitMap()
    hitmap.update(7, 1)
    assert (hitmap.count[7], hitmap.last_frame[7]) == (1, 1)
    hitmap.update(7, 1)
    assert hitmap.count[7] == 1
    hitmap.update(7, 2)
    hitmap.update(7, 3)
    assert hitmap.count[7] == 3
    hitmap.update(7, 5)
    assert (hitmap.count[7], hitmap.last_frame[7]) == (1, 5)


def test_hit_map_saturates_at_15():
    hitmap = HitMap()
    for frame in range(1, 40):
        hitmap.update(3, frame)
    assert hitmap.count[3] == 15


def test_hit_map_frame_wrap():
    hitmap = HitMap()
    hitmap.count[9], hitmap.last_frame[9] = 4, 4095
    hitmap.update(9, 0)
    assert (hitmap.count[9], hitmap.last_frame[9]) == (5, 0)


def test_ageing_at_frame_wrap():
    hitmap = HitMap()
    hitmap.count[0], hitmap.last_frame[0] = 6, 4095
    hitmap.age(0, 0)
    assert hitmap.count[0] == 6
    hitmap.count[0], hitmap.last_frame[0] = 6, 4094
    hitmap.age(0, 0)
    assert hitmap.count[0] == 0
    hitmap.count[1], hitmap.last_frame[1] = 6, 1
    hitmap.age(1, 4097 % 4096)
    assert hitmap.count[1] == 6


def test_stale_entry_at_the_same_frame_number_keeps_count_zero():
    # An entry last hit exactly 4096 frames ago is aged to zero, and a hit then leaves it at zero.
    hitmap = HitMap()
    hitmap.count[20], hitmap.last_frame[20] = 5, 20
    hitmap.age(20, 532)
    assert hitmap.count[20] == 0
    hitmap.update(20, 20)
    assert hitmap.count[20] == 0


def test_frame_pass_order_and_neighbours():
    hitmap = HitMap()
    over = [False] * 512
    over[0] = over[2] = over[511] = True
    accesses = hitmap.frame_pass(over, 1)
    assert [entry for entry, _ in accesses] == [1, 511, 0, 1, 1, 2, 3, 510, 511, 0]
    assert hitmap.count[1] == 1 and hitmap.count[0] == 1


# LANES

def test_default_is_one_lane_of_8_slots():
    receiver = Receiver()
    assert [slot.number for slot in receiver.slots] == list(range(8))
    assert receiver.config.slot_enables == 0xFF

    receiver.accept(0, 1)                       # thrown away after the reset
    receiver.accept(0x03000000, 0)
    receiver.accept(0xFF10, 1)
    assert receiver.config.slot_enables == 0x10


def run_bit_clock(rate, samples):
    config = Config(8, rate=rate, loss_count=0)
    slot = Slot(0)
    slot.start(0)
    ends, halves = [], []
    for n in range(samples):
        halves.append(slot.accumulator >> 23)
        slot.process(0, 0, config)
        if len(slot.bits) > len(ends):
            ends.append(n)
    return ends, halves


def test_bit_clock_at_400_bits_per_second():
    ends, halves = run_bit_clock(7311, 5000)
    assert ends == [2294, 4589]
    assert halves[:1148] == [0] * 1148 and halves[1148] == 1
    assert 16777216 / 7311 == pytest.approx(2294.8, abs=0.05)


def test_message_word_packing():
    slot = Slot(5)
    slot.start(0x1234)
    slot.words = [0xABCD, 0xE000]
    slot.bit_count = 19
    slot.frequency = 0x7FFF00
    words = model.message_report(slot, "loss", (0, 1, 2))
    assert words == [0xA15A0013, 0x1234, 0x7FFF, 0, 0x00010200, 0xABCDE000]


# DOPPLER FIT

def test_fit_on_a_known_line():
    entries = [(8, 1024), (16, 1048), (24, 1072), (32, 1096)]
    assert model.doppler_fit(entries, 0) == (1000, 768, False)


def test_fit_truncates_toward_zero():
    assert model.doppler_fit([(8, -7), (16, -9), (24, -12)], 0) == (-4, -80, False)


@pytest.mark.parametrize("entries", [[], [(16, 300)]])
def test_fit_skipped_below_two_entries(entries):
    assert model.doppler_fit(entries, 0xABCD12) == (-0x5433, 0, True)


# TIME

def test_time_sync_offset():
    receiver = Receiver()
    receiver.accept(0, 1)                       # thrown away after the reset
    receiver.accept(0x04000000, 0)
    receiver.accept(100, 1)
    receiver.accept(0, 1)                       # tag 100
    receiver.accept(0x05000000, 0)
    receiver.accept(102, 1)
    assert receiver.reports == []

    receiver.accept(0x05000000, 0)
    receiver.accept(50, 1)
    assert receiver.reports[0].words == [0xA2000000, 102, 50, 0x00010000, 0]
    assert receiver.time == 49


def test_discarded_beats_do_not_advance_time():
    receiver = Receiver()
    receiver.accept(0, 1)
    receiver.accept(0x09000000, 0)
    receiver.accept(0, 0)
    receiver.accept(0, 1)
    receiver.accept(0, 1)
    assert receiver.time == 1
    assert receiver.counters == [0, 2, 0]
