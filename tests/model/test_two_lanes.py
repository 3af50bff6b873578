import pytest

from brx_model import Receiver


def two_lanes():
    receiver = Receiver(lanes=2)
    receiver.accept(0, 1)                       # thrown away after the reset
    return receiver


def running_at_last_bit(receiver, numbers):
    """Puts the slots in mid-message so that each ends at 512 bits on the next sample."""
    for number in numbers:
        slot = receiver.slots[number]
        slot.start(tag=1000 + number)
        slot.busy = True
        slot.bin = 16 + 32 * number
        slot.frequency = slot.bin * 32768
        slot.bit_count = 511
        slot.words = [number] * 31
        slot.accumulator = (1 << 24) - 1


# SLOTS AND ENABLES

def test_two_lanes_have_16_slots_and_16_enable_bits():
    receiver = two_lanes()
    assert [slot.number for slot in receiver.slots] == list(range(16))
    assert receiver.config.slot_enables == 0xFFFF

    receiver.accept(0x03000000, 0)
    receiver.accept(0xFFFF5A5A, 1)
    assert receiver.config.slot_enables == 0x5A5A


# ALLOCATION

def test_claims_take_lane_0_first_then_lane_1():
    receiver = two_lanes()
    for index in range(17):
        receiver.allocate(10 + 20 * index, False, 2)
    assert [claim[3] for claim in receiver.claims] == list(range(16))
    assert receiver.drops == [(2, 10 + 20 * 16, "slot")]


def test_disabled_lane_0_slots_send_claims_to_lane_1():
    receiver = two_lanes()
    receiver.config.slot_enables = 0xFF05
    for index in range(6):
        receiver.allocate(10 + 20 * index, False, 2)
    assert [claim[3] for claim in receiver.claims] == [0, 2, 8, 9, 10, 11]


@pytest.mark.parametrize("offset, ignored", [(4, True), (-4, True), (5, False), (-5, False)])
def test_guard_covers_busy_slots_of_lane_1(offset, ignored):
    receiver = two_lanes()
    receiver.config.slot_enables = 0xF000
    receiver.allocate(300, False, 2)
    assert receiver.claims[-1][3] == 12
    receiver.allocate(300 + offset, False, 2)
    assert (receiver.ignored == [(2, 300 + offset)]) == ignored
    assert len(receiver.claims) == (1 if ignored else 2)


# MESSAGE ENDS

def test_ends_on_one_sample_are_reported_in_slot_window_order():
    receiver = two_lanes()
    running_at_last_bit(receiver, range(16))
    receiver.sample_index = 5
    receiver.process_sample(0, 0, 0)

    order = [report.slot for report in receiver.reports]
    assert order == [0, 8, 1, 9, 2, 10, 3, 11, 4, 12, 5, 13, 6, 14, 7, 15]
    assert [report.words[0] >> 20 & 0xF for report in receiver.reports] == order
    assert [report.words[1] for report in receiver.reports] == [1000 + number for number in order]


def test_ends_on_one_sample_at_three_lanes_take_lane_order_within_each_local_slot():
    receiver = Receiver(lanes=3)
    receiver.accept(0, 1)
    running_at_last_bit(receiver, range(24))
    receiver.sample_index = 5
    receiver.process_sample(0, 0, 0)

    order = [report.slot for report in receiver.reports]
    assert order == [local + 8 * lane for local in range(8) for lane in range(3)]
    headers = [report.words[0] for report in receiver.reports]
    assert [(word >> 20 & 0xF) | (word >> 16 & 1) << 4 for word in headers] == order
    assert all(word >> 24 == 0xA1 for word in headers)
    assert headers[2] == 0xA1090200       # slot 16 (bit 4 in header bit 16), fit skipped, 512 bits


def test_ends_on_one_lane_keep_slot_order():
    receiver = two_lanes()
    running_at_last_bit(receiver, [13, 9, 11])
    receiver.sample_index = 5
    receiver.process_sample(0, 0, 0)
    assert [report.slot for report in receiver.reports] == [9, 11, 13]


def test_lane_1_slot_is_freed_like_a_lane_0_slot():
    receiver = two_lanes()
    running_at_last_bit(receiver, [3, 11])
    receiver.sample_index = 128 * 4 + 127
    receiver.process_sample(0, 0, 0)            # last sample of block 4, which ends here
    assert receiver.slots[3].busy and receiver.slots[11].busy

    receiver.end_block(5)
    assert not receiver.slots[3].busy and not receiver.slots[11].busy
