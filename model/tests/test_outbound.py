# Channel slices and crossing quotient, section 7

from model.sundog_ebc_model import EbcModel
from model.tests.handmade import pack_event


def frame(values):
    # values: {chan: sample}, all other channels 0
    samples = [0] * 16
    for chan, value in values.items():
        samples[chan] = value
    return samples


def slice_model(chan, high, low, first):
    model = EbcModel()
    model.set_threshold(chan, high, low)
    assert model.input_frame(frame({chan: first})) == []
    return model


def test_first_frame_gives_no_event():
    # 0 >= high 0 on every channel sets the state above without a crossing
    model = EbcModel()
    for chan in range(16):
        model.set_threshold(chan, 100, -100)
    assert model.input_frame([1000] * 16) == []
    assert model.in_index == 1


def test_crossing_exactly_at_high():
    # num 100, den 100: q = 1024, index carries to frame 1, frac 0
    model = slice_model(3, 100, -100, 0)
    assert model.input_frame(frame({3: 100})) == [pack_event(3, 1, 1, 0)]


def test_crossing_just_above_x0():
    # x0 99, high 100, x1 200: num 1, den 101, ceil(1024 / 101) = 11 (101 * 10 = 1010 < 1024)
    model = slice_model(3, 100, -100, 99)
    assert model.input_frame(frame({3: 200})) == [pack_event(3, 1, 0, 11)]


def test_crossing_large_den():
    # x0 -32768, x1 32767, high 0: num 32768, den 65535
    # 32768 * 1024 = 33554432 = 65535 * 512 + 512, so q = 513
    model = slice_model(0, 0, -1, -32768)
    assert model.input_frame(frame({0: 32767})) == [pack_event(0, 1, 0, 513)]


def test_crossing_full_range_at_high():
    # x0 -32768, x1 = high = 32767: num = den = 65535, q = 1024
    model = slice_model(15, 32767, 0, -32768)
    assert model.input_frame(frame({15: 32767})) == [pack_event(15, 1, 1, 0)]


def test_falling_crossing():
    # above from the first frame (100 >= 50); low -50, x1 -200: num 150, den 300, q = 512
    model = slice_model(7, 50, -50, 100)
    assert model.input_frame(frame({7: -200})) == [pack_event(7, -1, 0, 512)]


def test_falling_crossing_exactly_at_low():
    # num = den = 150: q = 1024, frac 0, index 1 + 1 = 2
    model = slice_model(7, 50, -50, 100)
    assert model.input_frame(frame({7: 100})) == []
    assert model.input_frame(frame({7: -50})) == [pack_event(7, -1, 2, 0)]


def test_falling_crossing_rounds_up():
    # x0 10, low 9, x1 -20: num 1, den 30, ceil(1024 / 30) = 35 (30 * 34 = 1020)
    model = slice_model(1, 10, 9, 10)
    assert model.input_frame(frame({1: -20})) == [pack_event(1, -1, 0, 35)]


def test_hysteresis_band_gives_no_event():
    # below (0 < 100), then 99, 50, -100: none reach high
    model = slice_model(2, 100, -100, 0)
    for value in [99, 50, -100, 99]:
        assert model.input_frame(frame({2: value})) == []
    # rising from 99: num 1, den 1, q = 1024, index0 = 4, event index 5
    assert model.input_frame(frame({2: 100})) == [pack_event(2, 1, 5, 0)]


def test_threshold_change_moves_state_without_crossing():
    # below with high 200 at x = 100; high lowered to 50; x1 = 100: above, no crossing
    model = slice_model(4, 200, 0, 100)
    model.set_threshold(4, 50, 0)
    assert model.input_frame(frame({4: 100})) == []
    # The state is above: a fall to -100 gives num 100, den 200, q = 512, index0 = 1
    assert model.input_frame(frame({4: -100})) == [pack_event(4, -1, 1, 512)]


def test_threshold_change_above_without_crossing():
    # above with low -200 at x = -100; low raised to 0; x1 = -100: below, no crossing
    model = slice_model(4, -150, -200, -100)
    model.set_threshold(4, 500, 0)
    assert model.input_frame(frame({4: -100})) == []
    # The state is below: rise to 500 gives num 600, den 600, q = 1024
    assert model.input_frame(frame({4: 500})) == [pack_event(4, 1, 2, 0)]


def test_events_in_channel_order_and_index_wrap():
    model = EbcModel()
    for chan in range(16):
        model.set_threshold(chan, 10, -10)
    model.input_frame([0] * 16)
    for _ in range(63):
        assert model.input_frame([0] * 16) == []
    # x0 from frame 63; q = 1024 carries to index 0
    events = model.input_frame([10 if chan % 2 else 0 for chan in range(16)])
    assert events == [pack_event(chan, 1, 0, 0) for chan in range(1, 16, 2)]
    assert model.in_index == 1


def test_index_wraps_without_carry():
    # Frames 0 to 64: x0 from frame 64 has index 0
    model = slice_model(9, 100, -100, 0)
    for _ in range(64):
        model.input_frame(frame({}))
    # num 100, den 400: q = 256
    assert model.input_frame(frame({9: 400})) == [pack_event(9, 1, 0, 256)]


def test_xdet_restart_first_frame_and_index():
    model = slice_model(6, 100, -100, 0)
    for _ in range(4):
        model.input_frame(frame({}))
    model.xdet_restart()
    # First frame again: no event although x rose past high
    assert model.input_frame(frame({6: 500})) == []
    assert model.in_index == 1
    # Above now; a fall from 500 to -300 crosses -100: num 600, den 800, q = 768, index0 = 0
    assert model.input_frame(frame({6: -300})) == [pack_event(6, -1, 0, 768)]


def test_xout_count():
    model = slice_model(0, 10, -10, 0)
    model.input_frame(frame({0: 20}))
    model.input_frame(frame({0: -20}))
    assert model.xout_count == 2
