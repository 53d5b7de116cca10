# Event format, phase split, lane arithmetic, sums, level and output saturation

import pytest

from model.sundog_ebc_model import (
    EbcModel,
    decode_event,
    event_word,
    frame_samples,
    n0_phase_weight,
)
from model.tests.handmade import kernel_place, kernel_word, load_constant, pack_event


# Event word

def test_decode_event_fields():
    # chan 5, step -3 (12'hffd), index 10, frac 256
    assert decode_event(0x5FFD2900) == (5, -3, 10, 256)


def test_decode_event_extremes():
    assert decode_event(0xF800FC00) == (15, -2048, 63, 0)
    assert decode_event(0x07FF03FF) == (0, 2047, 0, 1023)


def test_event_word_fields():
    assert event_word(5, -3, 10, 256) == 0x5FFD2900
    assert event_word(15, 1, 63, 1023) == 0xF001FFFF
    assert event_word(3, -1, 0, 0) == 0x3FFF0000


@pytest.mark.parametrize("fields", [(16, 0, 0, 0), (0, 2048, 0, 0), (0, -2049, 0, 0), (0, 0, 64, 0), (0, 0, 0, 1024)])
def test_event_word_rejects_out_of_range(fields):
    with pytest.raises(ValueError):
        event_word(*fields)


# Sample and phase, section 2

def test_phase_of_10_25():
    # Example of section 2: phi = 768 = 24 * 32
    assert n0_phase_weight(10, 256) == (11, 24, 0)


def test_phase_frac_zero():
    assert n0_phase_weight(10, 0) == (10, 0, 0)


def test_phase_frac_1023():
    # phi = 1, phase 0, weight 1
    assert n0_phase_weight(10, 1023) == (11, 0, 1)


def test_phase_frac_one():
    # phi = 1023 = 31 * 32 + 31
    assert n0_phase_weight(10, 1) == (11, 31, 31)


def test_phase_index_63_wraps():
    # phi = 1024 - 5 = 1019 = 31 * 32 + 27
    assert n0_phase_weight(63, 5) == (0, 31, 27)
    assert n0_phase_weight(63, 0) == (63, 0, 0)


# Lane arithmetic, section 3

@pytest.mark.parametrize(
    "coef, slope, weight, step, expected",
    [
        # -37 * 5 = -185, floor(-185 / 32) = -6, k = -1006, m = -3018, floor(-2954 / 128) = -24
        (-1000, -37, 5, 3, -24),
        # 185 >> 5 = 5, k = 1005, m = -3015, floor(-2951 / 128) = -24
        (1000, 37, 5, -3, -24),
        # -1 * 31 = -31, floor(-31 / 32) = -1, k = -1, m = -1, floor(63 / 128) = 0
        (0, -1, 31, 1, 0),
        # Step 128 makes r = k, so the floor of the interpolation shows: floor(-185 / 32) = -6
        (-1000, -37, 5, 128, -1006),
        # floor(-31 / 32) = -1
        (0, -1, 31, 128, -1),
        # floor(-33 / 32) = -2
        (500, -33, 1, 128, 498),
        # m = 64 rounds half up to 1; m = -64 rounds to 0; m = -65 to -1
        (64, 0, 0, 1, 1),
        (-64, 0, 0, 1, 0),
        (-65, 0, 0, 1, -1),
        # k = 127, m = 127 * 2047 = 259969, floor(260033 / 128) = 2031
        (100, 29, 30, 2047, 2031),
        # -32768 * 31 >> 5 = -31744, k = -64512, m = 132120576, r = 1032192
        (-32768, -32768, 31, -2048, 1032192),
        # k = -64512, m = -132056064, (m + 64) / 128 = -1031687.5, floor -1031688
        (-32768, -32768, 31, 2047, -1031688),
    ],
)
def test_lane_product(coef, slope, weight, step, expected):
    model = EbcModel()
    bank, word = kernel_place(7, 0)
    model.write_kernel(bank, word, kernel_word(coef, slope))
    assert int(model.lane_products(step, 7, weight)[0]) == expected


def test_taps_land_on_their_samples():
    # Tap j of phase 24 in bank j mod 4, word 192 + j div 4; coef = 256 j - 4000, step 1, weight 0
    model = EbcModel()
    for tap in range(32):
        bank, word = kernel_place(24, tap)
        model.write_kernel(bank, word, kernel_word(256 * tap - 4000, 0))
    model.pop(pack_event(2, 1, 63, 256), 0, 1)
    for tap in range(32):
        sample = tap
        expected = (256 * tap - 4000 + 64) // 128
        assert int(model.sums[2, sample]) == expected
    assert all(int(value) == 0 for value in model.sums[2, 32:])


# Sums wrap modulo 2^24

def test_sum_wraps_at_24_bits():
    # Nine products of +1032192 each: 9289728 - 2^24 = -7487488
    model = EbcModel()
    load_constant(model, -32768, -32768)
    # Channel 12 drains at f = 28, so d = 63 up to there
    event = pack_event(12, -2048, 63, 1)
    cycles = [0, 1, 2, 3, 5, 6, 7, 8, 9]
    for f in cycles:
        assert model.pop(event, 0, f) == "taken"
    assert int(model.sums[12, 0]) == -7487488
    outputs = model.drain()
    # level -2048 * 9 = -18432, plus floor((-7487488 + 128) / 256) = -29248, saturates low
    assert outputs[12] == -32768
    assert model.level(12) == -18432


def test_sum_wraps_at_24_bits_positive_side():
    # Eight products of +1032192: 8257536, below 2^23 = 8388608, no wrap
    model = EbcModel()
    load_constant(model, -32768, -32768)
    event = pack_event(13, -2048, 63, 1)
    for f in [0, 1, 2, 3, 5, 6, 7, 8]:
        assert model.pop(event, 0, f) == "taken"
    assert int(model.sums[13, 0]) == 8257536


# Level sat20 and output sat16

def zero_kernel_model():
    model = EbcModel()
    load_constant(model, 0, 0)
    return model


def test_level_saturates_high():
    model = zero_kernel_model()
    model.set_level(3, 524000)
    model.pop(pack_event(3, 2047, 0, 0), 0, 1)
    model.pop(pack_event(3, 2047, 0, 0), 0, 2)
    outputs = model.drain()
    assert model.level(3) == 524287
    assert outputs[3] == 32767


def test_level_saturates_low():
    model = zero_kernel_model()
    model.set_level(3, -524000)
    model.pop(pack_event(3, -2048, 0, 0), 0, 1)
    outputs = model.drain()
    assert model.level(3) == -524288
    assert outputs[3] == -32768


def test_level_register_wraps_to_20_bits():
    model = EbcModel()
    model.set_level(0, 0xFFFFF)
    assert model.level(0) == -1
    model.set_level(0, 0x80000)
    assert model.level(0) == -524288


def constant_sum_model(coef):
    # One edge, step 1, weight 0: sample 0 receives (coef + 64) >> 7
    model = EbcModel()
    for tap in range(32):
        bank, word = kernel_place(0, tap)
        value = coef if tap == 0 else 0
        model.write_kernel(bank, word, kernel_word(value, 0))
    model.pop(pack_event(4, 1, 0, 0), 0, 1)
    return model


@pytest.mark.parametrize(
    "coef, level, expected",
    [
        # sums 127, 128, -128, -129 (steps of 128 in coef) and level 0 + step 1
        (16256, 0, 1 + 0),
        (16384, 0, 1 + 1),
        (-16384, 0, 1 + 0),
        (-16512, 0, 1 - 1),
        # level 32766 + 1, sum 128: 32768 saturates to 32767
        (16384, 32766, 32767),
        # level -32769 + 1, sum -129: -32769 saturates to -32768
        (-16512, -32769, -32768),
        # level -32768 + 1, sum -128: -32767 exactly, no saturation
        (-16384, -32768, -32767),
        # level 524286 + 1, sum -129: 524286 saturates to 32767
        (-16512, 524286, 32767),
    ],
)
def test_output_rounding_and_sat16(coef, level, expected):
    model = constant_sum_model(coef)
    model.set_level(4, level)
    outputs = model.drain()
    assert outputs[4] == expected


# Frame word

def test_frame_word_layout():
    samples = [0] * 16
    samples[0] = 1
    samples[1] = -1
    samples[15] = -32768
    expected = 1 + 0xFFFF * 2**16 + 0x8000 * 2**240
    assert EbcModel.frame_word(samples) == expected
    assert frame_samples(expected) == samples
