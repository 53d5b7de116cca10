# Independent helpers for the model tests: packing and arithmetic by definition

import math
from fractions import Fraction


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def pack_event(chan, step, index, frac):
    return chan * 2**28 + (step % 4096) * 2**16 + index * 2**10 + frac


def kernel_word(coef, slope):
    return (coef % 65536) * 65536 + slope % 65536


def kernel_place(phase, tap):
    """Return (bank, word) of tap j of phase p, as section 3 places them."""
    return tap % 4, 8 * phase + tap // 4


def tap_value(coef, slope, weight, step):
    """Rounded tap product of section 3, from exact rational arithmetic."""
    interpolated = coef + math.floor(Fraction(slope * weight, 32))
    return math.floor(Fraction(interpolated * step, 128) + Fraction(1, 2))


def output_value(level, total):
    """sat16(level + round half up of total / 256)."""
    value = level + math.floor(Fraction(total, 256) + Fraction(1, 2))
    return min(32767, max(-32768, value))


def synthetic_coef(phase, tap):
    return (tap * 977 + phase * 131 + 5) % 65536 - 32768


def synthetic_slope(phase, tap):
    return (phase * 2111 + tap * 53) % 4001 - 2000


def load_synthetic(model):
    for phase in range(32):
        for tap in range(32):
            bank, word = kernel_place(phase, tap)
            value = kernel_word(synthetic_coef(phase, tap), synthetic_slope(phase, tap))
            model.write_kernel(bank, word, value)


def load_constant(model, coef, slope):
    for bank in range(4):
        for word in range(256):
            model.write_kernel(bank, word, kernel_word(coef, slope))
