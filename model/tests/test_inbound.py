# Drain timing, window classes, pending steps, close edges, restart, counters

import pytest

from model.sundog_ebc_model import EbcModel, d_c, drain_group, make_kernel
from model.tests.handmade import (
    load_constant,
    load_synthetic,
    output_value,
    pack_event,
    signed,
    synthetic_coef,
    synthetic_slope,
    tap_value,
)


# Drain groups and d_c, section 5

def test_drain_groups():
    assert [drain_group(chan) for chan in range(16)] == [0] * 4 + [1] * 4 + [2] * 4 + [3] * 4


@pytest.mark.parametrize(
    "chan, f, expected",
    [
        # Drain cycles 4, 12, 20, 28 for groups 0 to 3; period k = 5
        (0, 3, 4), (0, 4, 4), (0, 5, 5),
        (3, 3, 4), (3, 4, 4), (3, 5, 5),
        (4, 11, 4), (4, 12, 4), (4, 13, 5),
        (9, 19, 4), (9, 20, 4), (9, 21, 5),
        (15, 27, 4), (15, 28, 4), (15, 29, 5),
        (15, 31, 5), (0, 0, 4), (0, 31, 5),
    ],
)
def test_d_c_around_drain_cycles(chan, f, expected):
    assert d_c(chan, 5, f) == expected


def test_d_c_before_first_drain_and_wrap():
    assert d_c(0, 0, 0) == 63
    assert d_c(15, 0, 28) == 63
    assert d_c(15, 0, 29) == 0
    assert d_c(0, 64, 0) == 63
    assert d_c(0, 64, 5) == 0
    assert d_c(7, 130, 13) == 2


# Window classes, section 6.2

def event_at(chan, n0, frac):
    # frac 0 puts n0 at index; any other frac at index + 1
    if frac == 0:
        return pack_event(chan, 1, n0, 0)
    return pack_event(chan, 1, (n0 - 1) % 64, frac)


CLASS_CASES = [(0, "late"), (1, "taken"), (2, "taken"), (3, "early"), (32, "early"), (33, "late"), (63, "late")]


@pytest.mark.parametrize("distance, expected", CLASS_CASES)
@pytest.mark.parametrize("frac", [0, 1, 700])
@pytest.mark.parametrize(
    "chan, k, f, d",
    [
        (0, 0, 0, 63),
        (0, 10, 5, 10),
        (6, 10, 12, 9),
        (11, 63, 21, 63),
        (14, 64, 3, 63),
    ],
)
def test_window_class(distance, expected, frac, chan, k, f, d):
    event = event_at(chan, (d + distance) % 64, frac)
    assert EbcModel().classify(event, k, f) == expected


# Distance at arrival and age, section 6.2

@pytest.mark.parametrize(
    "arrival_distance, waited, expected",
    [
        (60, 30, "late"),   # late by 5 at arrival, behind an early head for 30 samples
        (45, 30, "late"),   # late by 20 at arrival
        (0, 30, "late"),    # late by 1 at arrival
        (34, 0, "late"),    # late by 30 at arrival, popped at once
        (34, 40, "late"),   # (n0 - d) mod 64 reads 58 after 40 samples
        (3, 40, "late"),    # early by one sample, then waited: reads 27, early, alone
        (32, 30, "taken"),  # early by 30 at arrival, taken 30 samples later
        (32, 29, "early"),
        (32, 31, "taken"),
        (32, 32, "late"),
        (1, 0, "taken"),
        (1, 1, "late"),
        (20, 5, "early"),
        (2, 63, "late"),
        (33, 0, "late"),    # (n0 - d) mod 64 = 33 at the head
        (33, 1, "early"),   # 32 once the group has drained: early by the whole class
        (33, 31, "taken"),
        (35, 29, "late"),   # late by 30 at arrival, behind an early head
    ],
)
def test_class_from_arrival_and_age(arrival_distance, waited, expected):
    # channel 5 (drain group 1): d_c = k - 1 at f = 10, so d at arrival is 8 for k = 9
    chan, k_arrival, f = 5, 9, 10
    d_arrival = d_c(chan, k_arrival, f)
    event = event_at(chan, (d_arrival + arrival_distance) % 64, 0)
    model = EbcModel()
    assert model.classify(event, k_arrival + waited, f, arrival=(k_arrival, f)) == expected


def test_class_without_arrival_is_the_modulo_class():
    # the same event 40 samples after a late arrival reads early by (n0 - d) mod 64 alone
    chan, k_arrival, f = 5, 9, 10
    d_arrival = d_c(chan, k_arrival, f)
    event = event_at(chan, (d_arrival + 60) % 64, 0)
    assert EbcModel().classify(event, k_arrival + 40, f) == "early"
    assert EbcModel().classify(event, k_arrival + 40, f, arrival=(k_arrival, f)) == "late"


def test_early_edge_does_not_pop():
    model = EbcModel()
    with pytest.raises(ValueError):
        model.pop(pack_event(0, 1, 5, 0), 0, 0)
    assert model.edge_count == 0


def test_pop_in_drain_cycle_is_refused():
    model = EbcModel()
    for f in [4, 12, 20, 28]:
        with pytest.raises(ValueError):
            model.pop(pack_event(15, 1, 0, 0), 0, f)


# Late edges, section 6.2 and 6.5

def test_late_edge_steps_at_d_plus_1_without_residual():
    # k = 0, f = 9: channel 2 has d = 0; n0 = 0 is late, step at sample 1
    model = EbcModel()
    load_synthetic(model)
    assert model.pop(pack_event(2, 300, 0, 0), 0, 9) == "late"
    assert not model.sums.any()
    first = model.drain()
    second = model.drain()
    assert first[2] == 0
    assert second[2] == 300
    assert model.late_count == 1
    assert model.edge_count == 1


def test_late_edge_from_the_past():
    # k = 3, f = 0, channel 8: d = 2, n0 = 40 is (40 - 2) mod 64 = 38, late, step at 3
    model = EbcModel()
    load_synthetic(model)
    for _ in range(3):
        model.drain()
    assert model.pop(pack_event(8, -77, 39, 512), 3, 0) == "late"
    assert not model.sums.any()
    assert model.drain()[8] == -77


# Pending steps around the drain cycle

def test_step_for_d_plus_2_after_drain_cycle_waits_two_samples():
    # Channel 0 at f = 30 of period 0: d = 0, n0 = 2 is taken; sample 0 is not yet drained in the model
    model = EbcModel()
    load_constant(model, 0, 0)
    assert model.pop(pack_event(0, 500, 1, 512), 0, 30) == "taken"
    outputs = [model.drain()[0] for _ in range(4)]
    assert outputs == [0, 0, 500, 500]


def test_late_step_after_drain_cycle_lands_on_next_sample():
    # Channel 0 at f = 30 of period 0: d = 0, n0 = 0 is late, step at sample 1
    model = EbcModel()
    load_constant(model, 0, 0)
    assert model.pop(pack_event(0, -9, 0, 0), 0, 30) == "late"
    outputs = [model.drain()[0] for _ in range(3)]
    assert outputs == [0, -9, -9]


def test_pop_for_next_period_before_drain():
    # Pop in f = 31 of period 0 issues at f = 0 of period 1: d = 0 for channel 4
    model = EbcModel()
    load_constant(model, 0, 0)
    assert model.pop(pack_event(4, 12, 1, 0), 1, 0) == "taken"
    assert model.pop(pack_event(5, 13, 1, 100), 1, 0) == "taken"
    outputs = [model.drain() for _ in range(3)]
    assert [frame[4] for frame in outputs] == [0, 12, 12]
    assert [frame[5] for frame in outputs] == [0, 0, 13]


def test_pop_for_a_drained_period_is_refused():
    model = EbcModel()
    model.drain()
    with pytest.raises(ValueError):
        model.pop(pack_event(0, 1, 0, 0), 0, 30)


# Taken edges and close edges on one channel

EDGES = [
    # (step, index, frac, f): n0, phase, weight by hand
    (700, 63, 100, 2),    # n0 0, phi 924: phase 28, weight 28
    (-1500, 63, 900, 3),  # n0 0, phi 124: phase 3, weight 28
    (2047, 0, 512, 5),    # n0 1, phi 512: phase 16, weight 0
]
EDGE_PHASES = [(0, 28, 28), (0, 3, 28), (1, 16, 0)]


def expected_sums():
    sums = [0] * 64
    for (step, _, _, _), (n0, phase, weight) in zip(EDGES, EDGE_PHASES):
        for tap in range(32):
            product = tap_value(synthetic_coef(phase, tap), synthetic_slope(phase, tap), weight, step)
            sample = (n0 + tap) % 64
            sums[sample] = signed(sums[sample] + product, 24)
    return sums


def close_edges_model():
    # Channel 5 drains at f = 12: d = 63 for all three pops
    model = EbcModel()
    load_synthetic(model)
    for step, index, frac, f in EDGES:
        assert model.pop(pack_event(5, step, index, frac), 0, f) == "taken"
    return model


def test_three_close_edges_sums():
    model = close_edges_model()
    assert [int(value) for value in model.sums[5]] == expected_sums()
    others = [chan for chan in range(16) if chan != 5]
    assert not model.sums[others].any()


def test_three_close_edges_outputs():
    model = close_edges_model()
    model.set_level(5, 1000)
    sums = expected_sums()
    levels = [1000 + 700 - 1500] + [1000 + 700 - 1500 + 2047] * 63
    outputs = [model.drain()[5] for _ in range(64)]
    assert outputs == [output_value(level, total) for level, total in zip(levels, sums)]
    assert model.edge_count == 3
    assert model.late_count == 0


def test_drain_clears_sums():
    model = close_edges_model()
    for _ in range(64):
        model.drain()
    assert not model.sums.any()
    assert [model.drain()[5] for _ in range(64)] == [1247] * 64


# Restart on ENABLE and counters

def test_restart_keeps_levels_and_clears_the_rest():
    model = close_edges_model()
    model.pop(pack_event(6, 40, 0, 0), 0, 13)
    model.drain()
    model.restart()
    assert model.k == 0
    assert not model.sums.any()
    assert model.level(5) == -800
    assert model.level(6) == 0
    outputs = [model.drain() for _ in range(3)]
    assert [frame[5] for frame in outputs] == [-800] * 3
    assert [frame[6] for frame in outputs] == [0] * 3
    assert model.edge_count == 4


def test_reset_clears_registers_and_keeps_kernel():
    model = close_edges_model()
    model.set_threshold(2, 10, -10)
    word = model.read_kernel(1, 77)
    model.reset()
    assert model.edge_count == 0
    assert model.level(5) == 0
    assert model.high[2] == 0
    assert model.read_kernel(1, 77) == word
    assert not model.sums.any()


# One edge through the generated kernel

def test_single_edge_with_generated_kernel():
    # Step 1000 at 10.25 on channel 9: the residual cancels the step at sample 11, and is gone 31 samples on
    model = EbcModel()
    words = make_kernel()
    for bank in range(4):
        for word in range(256):
            model.write_kernel(bank, word, words[bank][word])
    for _ in range(10):
        model.drain()
    assert model.pop(pack_event(9, 1000, 10, 256), 10, 2) == "taken"
    outputs = [model.drain()[9] for _ in range(40)]
    assert outputs[0] == 0
    assert abs(outputs[1]) <= 10
    assert outputs[32:] == [1000] * 8
    assert max(outputs) > 1000
