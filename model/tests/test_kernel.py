# make_kernel: packing, residual shape, slopes, band limit, minimum phase

import numpy as np
import pytest

from model.sundog_ebc_model import EbcModel, make_kernel
from model.tests.handmade import signed


@pytest.fixture(scope="module")
def words():
    return make_kernel()


def unpack(words):
    # coef[p][j] and slope[p][j] from bank j mod 4, word 8 p + j div 4
    coef = [[0] * 32 for _ in range(32)]
    slope = [[0] * 32 for _ in range(32)]
    for phase in range(32):
        for tap in range(32):
            value = words[tap % 4][8 * phase + tap // 4]
            coef[phase][tap] = signed(value >> 16, 16)
            slope[phase][tap] = signed(value, 16)
    return coef, slope


def in_time_order(coef):
    # Point 32 j + p is time j + p/32 samples
    return [coef[phase][tap] for tap in range(32) for phase in range(32)]


def test_shape_and_word_range(words):
    assert len(words) == 4
    assert all(len(bank) == 256 for bank in words)
    assert all(0 <= value <= 0xFFFFFFFF for bank in words for value in bank)


def test_residual_starts_at_minus_one(words):
    coef, _ = unpack(words)
    # At the edge the band-limited step has not risen yet
    assert coef[0][0] <= -32700


def test_residual_decays_to_zero_at_last_tap(words):
    coef, _ = unpack(words)
    assert max(abs(coef[phase][31]) for phase in range(32)) <= 8
    assert max(abs(coef[phase][30]) for phase in range(32)) <= 16


def test_slopes_run_to_next_phase(words):
    coef, slope = unpack(words)
    for tap in range(32):
        for phase in range(31):
            assert slope[phase][tap] == coef[phase + 1][tap] - coef[phase][tap]


def test_phase_31_slope_runs_to_next_tap(words):
    coef, slope = unpack(words)
    for tap in range(31):
        assert slope[31][tap] == coef[0][tap + 1] - coef[31][tap]
    assert slope[31][31] == -coef[31][31]


def test_last_slope_runs_to_zero():
    # A short window leaves a residual at the last point, so the rule after tap 31 shows
    coef, slope = unpack(make_kernel(beta=2.0))
    assert coef[31][31] != 0
    assert slope[31][31] == -coef[31][31]


def test_phases_continuous_across_taps(words):
    # The step from phase 31 of tap j to phase 0 of tap j+1 is no larger than the steps around it
    coef, _ = unpack(words)
    series = in_time_order(coef)
    steps = [abs(series[point + 1] - series[point]) for point in range(len(series) - 1)]
    for tap in range(31):
        boundary = 32 * tap + 31
        neighbours = max(steps[boundary - 2], steps[boundary - 1], steps[boundary + 1], steps[boundary + 2])
        assert steps[boundary] <= 2 * neighbours + 2


def test_band_limited(words):
    # Derivative of the step (0 before the edge, residual + 1 after) has almost no energy above 0.55 cycles a sample
    coef, _ = unpack(words)
    step = np.array([0] + in_time_order(coef), dtype=float) + 32768.0
    step[0] = 0.0
    impulse = np.diff(step)
    power = np.abs(np.fft.rfft(impulse, 1 << 15)) ** 2
    frequency = np.fft.rfftfreq(1 << 15, d=1.0 / 32)
    assert power[frequency > 0.55].sum() / power.sum() < 1e-4
    # DC gain of one step unit
    assert abs(impulse.sum() - 32768.0) <= 8


def test_minimum_phase_energy_early(words):
    # A linear-phase 32-sample kernel centres at 16 samples; this one has its energy in the first 8
    coef, _ = unpack(words)
    step = np.array(in_time_order(coef), dtype=float) + 32768.0
    impulse = np.diff(np.concatenate(([0.0], step)))
    energy = impulse ** 2
    assert energy[:8 * 32].sum() / energy.sum() > 0.9


def test_cutoff_changes_kernel():
    assert make_kernel(cutoff=0.3) != make_kernel(cutoff=0.45)


def test_lane_interpolation_continuous_over_edge_time(words):
    # With step 128 the rounded product equals k exactly, so k can be followed over all 32 x 1024 edge times
    model = EbcModel()
    for bank in range(4):
        for word in range(256):
            model.write_kernel(bank, word, words[bank][word])
    _, slope = unpack(words)
    bound = max(abs(value) for row in slope for value in row) // 32 + 1
    series = []
    for tap in range(32):
        for phi in range(1024):
            series.append(int(model.lane_products(128, phi >> 5, phi & 31)[tap]))
    jumps = [abs(series[point + 1] - series[point]) for point in range(len(series) - 1)]
    assert max(jumps) <= bound
    assert series[0] <= -32700
    assert abs(series[-1]) <= 8
