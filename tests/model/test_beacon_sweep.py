import pytest

import beacon_sweep as sweep


# Clean 400 b/s beacons over the whole envelope, with the reset settings, must be decided right from bit 34 on.

def test_bit_timing_over_the_envelope():
    outcomes = sweep.sweep(sweep.envelope(120, 1))
    assert not [outcome for outcome in outcomes if outcome.wrong or outcome.false_slips], sweep.summary(outcomes)


@pytest.mark.parametrize("delay, seed", [(0.0, 4), (0.5, 5)])
def test_bit_timing_with_the_bits_on_the_slot_bit_edges(delay, seed):
    outcomes = sweep.sweep(sweep.envelope(24, seed, delay))
    assert not [outcome for outcome in outcomes if outcome.wrong or outcome.false_slips], sweep.summary(outcomes)


def test_bit_clock_in_phase_from_the_start_never_slips():
    outcomes = sweep.sweep(sweep.envelope(24, 2, delay=0.25))
    assert not [outcome for outcome in outcomes if outcome.wrong or outcome.slips], sweep.summary(outcomes)


def test_bit_clock_half_a_bit_off_slips_once():
    outcomes = sweep.sweep(sweep.envelope(24, 3, delay=0.75))
    assert all(len(outcome.slips) == 1 and not outcome.wrong for outcome in outcomes), sweep.summary(outcomes)
