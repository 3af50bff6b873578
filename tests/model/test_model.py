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

def test_tracker_release_needs_age_4_and_amplitude_below_the_release_level():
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

    canceller = model.Canceller()
    canceller.trackers[0].start(100)
    canceller.trackers[0].amplitude_i = 79
    assert [canceller.end_block(release_level=5) for _ in range(4)] == [[], [], [], [0]]
    canceller.trackers[1].start(100)
    canceller.trackers[1].amplitude_q = -80
    assert [canceller.end_block(release_level=5) for _ in range(5)] == [[]] * 5


@pytest.mark.parametrize("value, shift, expected", [
    (0, 6, 0), (1, 6, 1), (64, 6, 1), (65, 6, 2), (-1, 6, -1), (-64, 6, -1), (-65, 6, -2), (7, 0, 7), (-7, 0, -7),
])
def test_away_rounds_away_from_zero(value, shift, expected):
    assert model.away(value, shift) == expected


def floor_shift(value, shift):
    return value >> shift


def idle_tracker_sizes(mu, seed=1):
    generator = random.Random(seed)
    canceller = model.Canceller()
    tracker = canceller.trackers[0]
    tracker.start(100)
    tracker.amplitude_i, tracker.amplitude_q = 3000, -2000
    sizes = []
    for n in range(3000):
        canceller.process(round(generator.gauss(0, 8)), round(generator.gauss(0, 8)), mu)
        if n >= 2000:
            sizes.append(max(abs(tracker.amplitude_i), abs(tracker.amplitude_q)))
    return sizes


@pytest.mark.parametrize("mu", [6, 8, 10])
def test_idle_tracker_decays_below_the_release_level(mu):
    sizes = idle_tracker_sizes(mu)
    assert max(sizes) < 64
    assert sum(sizes) / len(sizes) < 16


def test_floor_rounding_holds_an_idle_tracker_near_minus_half_a_step(monkeypatch):
    monkeypatch.setattr(model, "away", floor_shift)
    sizes = idle_tracker_sizes(8)
    assert min(sizes) >= 64
    assert abs(sum(sizes) / len(sizes) - 2 ** 7) < 2 ** 6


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


def test_loop_gains_and_thresholds_carry_kt_and_the_release_level():
    receiver = Receiver()
    assert (receiver.config.kt, receiver.config.release_level) == (4, 4)
    receiver.accept(0, 1)
    receiver.accept(0x02000000, 0)
    receiver.accept(0xF70A0B03, 1)
    receiver.accept(0x01000000, 0)
    for word in (5, 6, 0x9C100803):
        receiver.accept(word, 0)
    receiver.accept(7, 1)
    config = receiver.config
    assert (config.kp, config.ki, config.mu, config.kt) == (3, 11, 10, 7)
    assert (config.confirm_count, config.loss_count, config.doppler_interval, config.release_level) == (3, 8, 16, 0x9C)


# BIT TIMING

RATE_8 = 1 << 21
RATE_16 = 1 << 20
PULSE = 6401                   # gives zQ = 6400 and v = 100 at phase 0
SQUARE = [PULSE] * 4 + [-PULSE] * 4


def timing_config(kt=4, rate=RATE_8):
    return Config(8, loss_count=0, rate=rate, kt=kt, kp=15, ki=15)


def started_slot():
    slot = Slot(0)
    slot.start(0)
    return slot


@pytest.mark.parametrize("eighth, timing_sum, centre_sum", [
    (0, 0, 0), (1, 0, 0), (2, 0, 0), (3, 0, 0), (4, -100, 0), (5, -100, 100), (6, 100, 100), (7, 100, 0),
])
def test_timing_and_centre_windows(eighth, timing_sum, centre_sum):
    slot = started_slot()
    for n in range(2 * eighth + 1):
        slot.process(0, PULSE if n == 2 * eighth else 0, timing_config(rate=RATE_16))
    assert slot.bit_count == 0
    assert (slot.timing_sum, slot.centre_sum) == (timing_sum, centre_sum)


@pytest.mark.parametrize("eighth, timing_sum, wrapped", [(5, -(1 << 20) + 40, (1 << 20) - 60),
                                                         (6, (1 << 20) - 40, -(1 << 20) + 60)])
def test_timing_and_centre_sums_wrap_at_21_and_20_bits(eighth, timing_sum, wrapped):
    slot = started_slot()
    slot.accumulator = eighth << 21
    slot.timing_sum, slot.centre_sum = timing_sum, (1 << 19) - 40
    slot.process(0, PULSE, timing_config())
    assert (slot.timing_sum, slot.centre_sum) == (wrapped, -(1 << 19) + 60)


def end_bit(data, timing_sum, centre_sum, miss_count=0, kt=4):
    """Runs the last sample of a bit, with zero input, from the given sums."""
    slot = started_slot()
    slot.accumulator = (1 << 24) - RATE_8
    slot.data_sum, slot.timing_sum, slot.centre_sum = data, timing_sum, centre_sum
    slot.miss_count, slot.timing = miss_count, "advance"
    slot.process(0, 0, timing_config(kt))
    assert slot.bit_count == 1
    assert (slot.data_sum, slot.timing_sum, slot.centre_sum) == (0, 0, 0)
    return slot


@pytest.mark.parametrize("data, timing_sum, timing", [
    (5, 3, "advance"), (5, -3, "retard"), (-5, 3, "retard"), (-5, -3, "advance"), (0, 3, "advance"),
    (5, 0, "none"), (-5, 0, "none"),
])
def test_timing_error_takes_the_sign_of_the_decision(data, timing_sum, timing):
    centre_sum = -2 if data >= 0 else 1
    assert end_bit(data, timing_sum, centre_sum).timings == [(timing, 0)]


# D = 65536 (or -65537, whose ones' complement magnitude is the same) gives the limits 128 for a miss and 512 for a
# centred bit. The centre sum counts against a decision of 1 as -1 - M and against a 0 as M.
LEVEL = 1 << 16


@pytest.mark.parametrize("data, timing_sum, centre_sum, kind", [
    (LEVEL, 0, -129, "miss"), (LEVEL, 128, -129, "miss"), (LEVEL, -129, -129, "miss"), (LEVEL, 0, 1000, "miss"),
    (LEVEL, 129, -129, "other"), (LEVEL, -130, -129, "other"), (LEVEL, 0, -130, "other"), (LEVEL, 0, -512, "other"),
    (LEVEL, 0, -513, "centred"), (LEVEL, 5000, -513, "centred"),
    (-LEVEL - 1, 0, 128, "miss"), (-LEVEL - 1, -128, -1000, "miss"), (-LEVEL - 1, 0, 129, "other"),
    (-LEVEL - 1, 0, 511, "other"), (-LEVEL - 1, 0, 512, "centred"),
    (0, 0, -1, "miss"), (0, 1, -1, "centred"), (0, 1, 0, "other"), (0, 0, -2, "centred"), (-1, 0, 0, "miss"),
    (-1, 0, 1, "centred"),
])
def test_a_bit_without_a_pulse_against_its_decision_in_the_second_half_is_a_miss(data, timing_sum, centre_sum,
                                                                                 kind):
    error = timing_sum if data >= 0 else -timing_sum
    timing = "slip" if kind == "miss" else "advance" if error > 0 else "retard" if error < 0 else "none"
    after = {"miss": 0, "other": 3, "centred": 2}[kind]
    assert end_bit(data, timing_sum, centre_sum, miss_count=3).timings == [(timing, after)]


@pytest.mark.parametrize("before, kind, after, timing", [
    (0, "miss", 8, "retard"), (1, "miss", 0, "slip"), (8, "miss", 0, "slip"), (8, "centred", 7, "retard"),
    (1, "centred", 0, "retard"), (0, "centred", 0, "retard"), (8, "other", 8, "retard"), (0, "other", 0, "retard"),
])
def test_a_miss_sets_the_count_to_8_and_a_second_miss_slips(before, kind, after, timing):
    centre_sum = {"miss": 0, "centred": -1000, "other": -300}[kind]
    slot = end_bit(LEVEL, -1, centre_sum, miss_count=before)
    assert slot.timings == [(timing, after)]


def test_kt_0_clears_the_control_and_the_miss_count():
    assert end_bit(5, 0, 1, miss_count=8, kt=0).timings == [("none", 0)]


@pytest.mark.parametrize("timing", ["advance", "retard", "slip"])
def test_kt_0_ignores_the_control_in_the_bit_clock(timing):
    slot = started_slot()
    slot.timing = timing
    slot.process(0, 0, timing_config(kt=0))
    assert slot.accumulator == RATE_8


def test_advance_and_retard_change_only_the_first_half():
    config = Config(8, loss_count=0, rate=7311, kt=4)
    for timing, step in (("advance", 7311 + 456), ("retard", 7311 - 456), ("none", 7311)):
        slot = started_slot()
        slot.timing = timing
        slot.process(0, 0, config)
        assert slot.accumulator == step
        slot.accumulator = 1 << 23
        slot.process(0, 0, config)
        assert slot.accumulator == (1 << 23) + 7311


def run_bits(wave, slip_at=None):
    slot = started_slot()
    ends = []
    for n, value in enumerate(wave):
        if n == slip_at:
            slot.timing = "slip"
        count = slot.bit_count
        slot.process(0, value, timing_config())
        if slot.bit_count > count:
            ends.append(n)
    return slot, ends


def test_bits_in_phase_need_no_correction():
    slot, ends = run_bits(SQUARE * 4)
    assert ends == [7, 15, 23, 31]
    assert slot.bits == [1] * 4 and slot.timings == [("none", 0)] * 4


def test_slip_makes_one_bit_of_half_length():
    slot = started_slot()
    slot.accumulator, slot.timing = RATE_8, "slip"
    slot.process(0, 0, timing_config())
    assert (slot.accumulator, slot.timing) == (2 * RATE_8 + (1 << 23), "none")

    # The slip lands in the first half of the second bit, which then ends after 4 samples. The later bits
    # straddle two sent bits and are decided as 0.
    slot, ends = run_bits(SQUARE * 5, slip_at=9)
    assert ends == [7, 11, 19, 27, 35]
    assert slot.bits == [1, 1, 0, 0, 0]


def test_every_bit_a_miss_slips_every_second_bit():
    slot, ends = run_bits([0] * 48)
    assert [miss for _, miss in slot.timings] == [8, 0] * 3 + [8]
    assert [timing for timing, _ in slot.timings] == ["none", "slip"] * 3 + ["none"]
    assert ends == [7, 15, 19, 27, 31, 39, 43]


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


def test_fit_truncates_the_offset_from_the_first_entry_toward_zero():
    # The offset at bit 0 is 2.67 above the first entry's -7, so -5 and not the -4.33 of the plain line.
    assert model.doppler_fit([(8, -7), (16, -9), (24, -12)], 0) == (-5, -80, False)


def line(start, slope, times):
    """Entries of a carrier at `start` units at bit 0 that moves by `slope` units a bit, as 16-bit F."""
    return [(t, model.wrap_signed(start + slope * t, 16)) for t in times]


@pytest.mark.parametrize("start, slope", [
    (32700, 2),           # below +fs/2, crosses it at bit 34
    (-32700, -2),         # above -fs/2, crosses it at bit 34
    (32760, 0),           # on +fs/2, just below
    (-32766, 0),          # on -fs/2, just above
    (-32770, 2),          # line crosses into the negative half before the first entry, bit 0 wraps
    (32000, 60),          # drifts a third of the band across +fs/2 in 32 entries
])
def test_fit_follows_a_carrier_across_half_the_sample_rate(start, slope):
    entries = line(start, slope, range(4, 132, 4))
    assert model.doppler_fit(entries, 0) == (model.wrap_signed(start, 16), 256 * slope, False)


def test_fit_of_entries_that_jump_across_half_the_sample_rate():
    # A modulated carrier at bin 255.95: the loop frequency steps either side of +fs/2 from entry to entry.
    values = [32762, -32770, 32760, -32772, 32764, -32768, 32761, -32771]
    entries = [(8 * (i + 1), model.wrap_signed(v, 16)) for i, v in enumerate(values)]
    frequency, drift, skipped = model.doppler_fit(entries, 0)
    assert not skipped
    assert model.wrap_signed(frequency - 32766, 16) in range(-8, 9)
    assert abs(drift) < 256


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
