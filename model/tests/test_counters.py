# Event counters stop at 0xFFFFFFFF, STATUS.STOPPED sticky bits (the specification, section 9.1)

import pytest

from model.sundog_ebc_model import COUNTER_TOP, COUNTERS, EbcModel
from model.tests.handmade import pack_event

# STOPPED bit of each counter in STATUS
STATUS_BIT = {"edge": 2, "late": 3, "xout": 4, "xdrop": 5}


def deposited(values):
    # values: {counter: value}; the others stay at their reset value 0
    model = EbcModel()
    for name, value in values.items():
        setattr(model, f"{name}_count", value)
    return model


def counts(model):
    return {name: model.counter(name) for name in COUNTERS}


def test_reset_values():
    model = EbcModel()
    assert counts(model) == {"edge": 0, "late": 0, "xout": 0, "xdrop": 0}
    assert model.stopped == 0
    assert model.status_stopped() == 0


def test_status_bits_in_order():
    for index, name in enumerate(COUNTERS):
        assert 1 << STATUS_BIT[name] == (1 << index) << 2


@pytest.mark.parametrize("name", COUNTERS)
def test_each_counter_alone_stops_and_sets_its_bit(name):
    model = deposited({name: COUNTER_TOP - 1})
    # One event reaches the top; the bit stays 0
    model.count_event(name)
    assert model.counter(name) == COUNTER_TOP
    assert model.stopped == 0
    # Events at the top: the counter stays, the bit sets and stays
    for _ in range(3):
        model.count_event(name)
        assert model.counter(name) == COUNTER_TOP
        assert model.status_stopped() == 1 << STATUS_BIT[name]
    # The other counters are untouched
    others = {other: model.counter(other) for other in COUNTERS if other != name}
    assert others == {other: 0 for other in others}


@pytest.mark.parametrize("name", COUNTERS)
def test_only_the_counters_own_write_clears_its_bit(name):
    model = deposited({name: COUNTER_TOP})
    model.count_event(name)
    for other in COUNTERS:
        if other == name:
            continue
        model.clear_counter(other)
        assert model.status_stopped() == 1 << STATUS_BIT[name]
        assert model.counter(name) == COUNTER_TOP
    model.clear_counter(name)
    assert model.counter(name) == 0
    assert model.stopped == 0
    # Counting starts again from 0
    model.count_event(name)
    assert model.counter(name) == 1
    assert model.stopped == 0


@pytest.mark.parametrize("pair", [("edge", "late"), ("xout", "xdrop"), ("late", "xout"), ("edge", "xdrop")])
def test_two_counters_together(pair):
    first, second = pair
    model = deposited({first: COUNTER_TOP - 1, second: COUNTER_TOP - 1})
    model.count_cycle(events=pair)
    assert model.stopped == 0
    model.count_cycle(events=pair)
    model.count_cycle(events=pair)
    both = (1 << STATUS_BIT[first]) | (1 << STATUS_BIT[second])
    assert model.status_stopped() == both
    assert model.counter(first) == COUNTER_TOP
    assert model.counter(second) == COUNTER_TOP
    # The first counter's write clears its bit only; the second's then clears the rest
    model.clear_counter(first)
    assert model.counter(first) == 0
    assert model.counter(second) == COUNTER_TOP
    assert model.status_stopped() == 1 << STATUS_BIT[second]
    model.clear_counter(second)
    assert model.counter(second) == 0
    assert model.stopped == 0


@pytest.mark.parametrize("name", COUNTERS)
def test_write_wins_over_a_count_and_over_a_set(name):
    # Below the top: the write wins over the count
    model = deposited({name: 7})
    model.count_cycle(events=(name,), clears=(name,))
    assert model.counter(name) == 0
    # At the top with the bit already set: the write clears both
    model = deposited({name: COUNTER_TOP})
    model.count_event(name)
    model.count_cycle(events=(name,), clears=(name,))
    assert model.counter(name) == 0
    assert model.stopped == 0
    # At the top with the bit not yet set: the write wins over the set
    model = deposited({name: COUNTER_TOP})
    model.count_cycle(events=(name,), clears=(name,))
    assert model.counter(name) == 0
    assert model.stopped == 0


def test_write_of_another_counter_in_the_cycle_of_a_set():
    model = deposited({"edge": COUNTER_TOP})
    model.count_cycle(events=("edge",), clears=("late",))
    assert model.status_stopped() == 1 << STATUS_BIT["edge"]
    assert model.edge_count == COUNTER_TOP


def test_late_pops_stop_edge_and_late():
    # Late edges count EDGE_COUNT and LATE_COUNT through pop()
    model = deposited({"edge": COUNTER_TOP - 1, "late": COUNTER_TOP - 2})
    event = pack_event(0, 0, 50, 0)
    for expected_stopped in (0b00, 0b01, 0b11):
        assert model.pop(event, 0, 0) == "late"
        assert model.stopped == expected_stopped
    assert model.edge_count == COUNTER_TOP
    assert model.late_count == COUNTER_TOP


def test_crossings_stop_xout_and_drops_stop_xdrop():
    model = deposited({"xout": COUNTER_TOP - 1, "xdrop": COUNTER_TOP - 1})
    # Thresholds 0 and 0: channel 0 starts below and crosses at each frame after the first
    model.input_frame([-1000] + [0] * 15)
    for value in (1000, -1000, 1000):
        assert len(model.input_frame([value] + [0] * 15)) == 1
    assert model.xout_count == COUNTER_TOP
    assert model.status_stopped() == 1 << STATUS_BIT["xout"]
    model.drop_event()
    assert model.status_stopped() == 1 << STATUS_BIT["xout"]
    model.drop_event()
    assert model.xdrop_count == COUNTER_TOP
    assert model.status_stopped() == (1 << STATUS_BIT["xout"]) | (1 << STATUS_BIT["xdrop"])


def test_reset_clears_counters_and_bits():
    model = deposited({"xdrop": COUNTER_TOP})
    model.drop_event()
    model.reset()
    assert counts(model) == {"edge": 0, "late": 0, "xout": 0, "xdrop": 0}
    assert model.stopped == 0


def test_unknown_counter_name_fails():
    model = EbcModel()
    with pytest.raises(ValueError):
        model.count_event("htw")
    with pytest.raises(ValueError):
        model.count_cycle(clears=("edges",))
