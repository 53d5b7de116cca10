# Step residual kernel of the specification, section 3

import numpy as np

PHASES = 32
TAPS = 32
POINTS = PHASES * TAPS
BANKS = 4
WORDS = 256


def make_kernel(cutoff=0.45, beta=9.0, fft_size=1 << 16):
    """Return the kernel words as words[bank][word], 4 x 256 unsigned 32-bit.

    cutoff is the band edge in cycles per sample, beta the Kaiser window
    parameter of the linear-phase prototype, fft_size the cepstrum length.
    """
    prototype = _prototype(cutoff, beta)
    impulse = _minimum_phase(prototype, fft_size)
    residual = _step_residual(impulse)
    coef = _quantize(residual)
    slope = _slopes(coef)
    return pack_kernel(coef, slope)


def _prototype(cutoff, beta):
    # Windowed sinc over 32 samples at 32 points a sample
    time = (np.arange(POINTS) - (POINTS - 1) / 2) / PHASES
    impulse = 2 * cutoff * np.sinc(2 * cutoff * time) * np.kaiser(POINTS, beta)
    return impulse / impulse.sum()


def _minimum_phase(impulse, fft_size):
    # Real cepstrum, folded onto positive quefrencies
    spectrum = np.fft.fft(impulse, fft_size)
    log_magnitude = np.log(np.maximum(np.abs(spectrum), 1e-9))
    cepstrum = np.fft.ifft(log_magnitude).real
    fold = np.zeros(fft_size)
    fold[0] = 1.0
    fold[1:fft_size // 2] = 2.0
    fold[fft_size // 2] = 1.0
    minimum = np.fft.ifft(np.exp(np.fft.fft(cepstrum * fold))).real
    return minimum[:POINTS]


def _step_residual(impulse):
    # Trapezoidal integral from the edge, so the step is 0 at time 0
    halves = (impulse[:-1] + impulse[1:]) / 2
    step = np.concatenate(([0.0], np.cumsum(halves)))
    return step - 1.0


def _quantize(residual):
    # Q1.15, point i = 32 j + p is time j + p/32
    scaled = np.round(residual * 32768.0)
    return np.clip(scaled, -32768, 32767).astype(np.int64)


def _slopes(coef):
    # Point i + 1 is the next phase; after tap 31 the residual is 0
    following = np.concatenate((coef[1:], [0]))
    slope = following - coef
    if slope.min() < -32768 or slope.max() > 32767:
        raise ValueError("kernel slope exceeds 16 bits")
    return slope


def pack_kernel(coef, slope):
    """Pack coef and slope, each indexed 32 j + p, into words[bank][word]."""
    words = [[0] * WORDS for _ in range(BANKS)]
    for tap in range(TAPS):
        for phase in range(PHASES):
            point = tap * PHASES + phase
            high = int(coef[point]) & 0xFFFF
            low = int(slope[point]) & 0xFFFF
            words[tap % BANKS][8 * phase + tap // 4] = (high << 16) | low
    return words
