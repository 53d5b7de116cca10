"""Bit-exact sample-level reference model of Sundog-EBC.

The inbound side takes events with the (k, f) position of their first tap
group, classifies them as the specification, section 6.2, does, and adds
their residuals and level steps as sections 3 and 6.5 define. drain() then
produces one output frame per period. The outbound side runs the channel
slices and the crossing quotient of section 7 on input frames.
"""

import numpy as np

from model.kernel import make_kernel

__all__ = [
    "CHANNELS",
    "COUNTERS",
    "COUNTER_TOP",
    "SAMPLES",
    "WINDOW",
    "DRAIN_CYCLES",
    "EbcModel",
    "d_c",
    "decode_event",
    "drain_group",
    "event_word",
    "frame_samples",
    "make_kernel",
    "n0_phase_weight",
]

CHANNELS = 16
SAMPLES = 64
TAPS = 32
PHASES = 32
WINDOW = 2
PERIOD = 32
DRAIN_CYCLES = (4, 12, 20, 28)

SUM_BITS = 24
LEVEL_BITS = 20
PEND_BITS = 19
OUTPUT_BITS = 16
COUNTER_BITS = 32
COUNTER_TOP = (1 << COUNTER_BITS) - 1
# Event counters in the order of their STATUS.STOPPED bits 2 to 5 (change C-1)
COUNTERS = ("edge", "late", "xout", "xdrop")
STOPPED_SHIFT = 2


def _wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def _saturate(value, bits):
    half = 1 << (bits - 1)
    return max(-half, min(half - 1, value))


def _check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} {value} outside {low} to {high}")


# Event format

def decode_event(word):
    """Return (chan, step, index, frac) of a 32-bit event word; step signed."""
    _check_range("event word", word, 0, 0xFFFFFFFF)
    chan = (word >> 28) & 0xF
    step = _wrap((word >> 16) & 0xFFF, 12)
    index = (word >> 10) & 0x3F
    frac = word & 0x3FF
    return chan, step, index, frac


def event_word(chan, step, index, frac):
    """Return the 32-bit event word of the given fields."""
    _check_range("chan", chan, 0, CHANNELS - 1)
    _check_range("step", step, -2048, 2047)
    _check_range("index", index, 0, SAMPLES - 1)
    _check_range("frac", frac, 0, 1023)
    return (chan << 28) | ((step & 0xFFF) << 16) | (index << 10) | frac


def n0_phase_weight(index, frac):
    """Return (n0, phase, weight) of an inbound edge, section 2."""
    if frac == 0:
        n0 = index
    else:
        n0 = (index + 1) % SAMPLES
    phi = (1024 - frac) % 1024
    return n0, phi >> 5, phi & 31


# Frame timing

def drain_group(chan):
    """Return the drain cycle group q of a channel, section 5."""
    return chan // 4


def d_c(chan, k, f):
    """Return the last drained sample of chan before cycle f of period k."""
    _check_range("f", f, 0, PERIOD - 1)
    if f > 8 * drain_group(chan) + 4:
        return k % SAMPLES
    return (k - 1) % SAMPLES


def frame_samples(word):
    """Return the 16 signed samples of a 256-bit frame word."""
    return [_wrap((word >> (16 * chan)) & 0xFFFF, 16) for chan in range(CHANNELS)]


class EbcModel:
    """Sundog-EBC at sample level, one instance per block."""

    def __init__(self, lanes=4):
        _check_range("lanes", lanes, 2, 4)
        self.lanes = lanes
        self.groups = -(-TAPS // lanes)
        self.queue_threshold = 840 // self.groups - 16
        self.coef = np.zeros((PHASES, TAPS), dtype=np.int64)
        self.slope = np.zeros((PHASES, TAPS), dtype=np.int64)
        self.reset()

    # Reset and restarts

    def reset(self):
        """rst_n: every register 0, kernel banks kept."""
        self.levels = [0] * CHANNELS
        self.high = [0] * CHANNELS
        self.low = [0] * CHANNELS
        self.edge_count = 0
        self.late_count = 0
        self.xout_count = 0
        self.xdrop_count = 0
        # STATUS.STOPPED, bit i for COUNTERS[i]
        self.stopped_bits = 0
        self.restart()
        self.xdet_restart()

    def restart(self):
        """ENABLE rising: sums 0, pending steps 0, k = 0, levels kept."""
        self.sums = np.zeros((CHANNELS, SAMPLES), dtype=np.int64)
        self.pend = [[0] * SAMPLES for _ in range(CHANNELS)]
        self.k = 0

    def xdet_restart(self):
        """XDET_ENABLE rising: next input frame is a first frame, index 0."""
        self.first_frame = True
        self.in_index = 0
        self.x0_index = 0
        self.x0 = [0] * CHANNELS
        self.above = [False] * CHANNELS

    @property
    def sample(self):
        """STATUS.SAMPLE: the sample that the current period drains."""
        return self.k % SAMPLES

    # Registers

    @property
    def stopped(self):
        """STATUS[5:2] STOPPED as a 4-bit value: bit 0 EDGE, 1 LATE, 2 XOUT, 3 XDROP."""
        return self.stopped_bits

    def status_stopped(self):
        """STOPPED in its place in STATUS, bits [5:2]."""
        return self.stopped_bits << STOPPED_SHIFT

    def counter(self, name):
        return getattr(self, _counter_attr(name))

    def count_cycle(self, events=(), clears=()):
        """One core cycle of the event counters (change C-1).

        events: the counters that get an event in this cycle; clears: the counters
        written in this cycle. A write clears its counter and its STOPPED bit and wins
        over an event in the same cycle. An event at COUNTER_TOP leaves the counter
        there and sets its STOPPED bit.
        """
        for name in tuple(events) + tuple(clears):
            _counter_attr(name)
        for index, name in enumerate(COUNTERS):
            attr = _counter_attr(name)
            bit = 1 << index
            if name in clears:
                setattr(self, attr, 0)
                self.stopped_bits &= ~bit
            elif name in events:
                value = getattr(self, attr)
                if value == COUNTER_TOP:
                    self.stopped_bits |= bit
                else:
                    setattr(self, attr, value + 1)

    def count_event(self, name):
        """One event of a counter, in a cycle without a write to it."""
        self.count_cycle(events=(name,))

    def clear_counter(self, name):
        """A write to a counter, in a cycle without an event of it."""
        self.count_cycle(clears=(name,))

    def drop_event(self):
        """An outbound event dropped at a full u_qout (section 7.3)."""
        self.count_event("xdrop")

    def write_kernel(self, bank, word, value):
        _check_range("bank", bank, 0, 3)
        _check_range("word", word, 0, 255)
        _check_range("value", value, 0, 0xFFFFFFFF)
        phase = word // 8
        tap = 4 * (word % 8) + bank
        self.coef[phase, tap] = _wrap(value >> 16, 16)
        self.slope[phase, tap] = _wrap(value & 0xFFFF, 16)

    def read_kernel(self, bank, word):
        phase = word // 8
        tap = 4 * (word % 8) + bank
        high = int(self.coef[phase, tap]) & 0xFFFF
        low = int(self.slope[phase, tap]) & 0xFFFF
        return (high << 16) | low

    def load_kernel(self, words):
        for bank in range(4):
            for word in range(256):
                self.write_kernel(bank, word, words[bank][word])

    def set_level(self, chan, value):
        """LEVEL[c] write: bits [19:0] of value."""
        self.levels[chan] = _wrap(value, LEVEL_BITS)

    def level(self, chan):
        return self.levels[chan]

    def set_threshold(self, chan, high, low):
        """THRESH[c] write: high and low as 16-bit signed values."""
        self.high[chan] = _wrap(high, OUTPUT_BITS)
        self.low[chan] = _wrap(low, OUTPUT_BITS)

    # Inbound

    def classify(self, event, k, f, arrival=None):
        """Return 'taken', 'early' or 'late' for a first group issued at (k, f).

        arrival is the cycle (k, f) at whose d_c the event's distance at arrival is
        taken (section 6.2): the distance is the distance at arrival, read from -30 to
        33, less the samples drained since then. Without it the distance is
        (n0 - d) mod 64 read from -31 to 32, and 33 to 63 are late.
        """
        chan, _, index, frac = decode_event(event)
        n0, _, _ = n0_phase_weight(index, frac)
        d = d_c(chan, k, f)
        distance = (n0 - d) % SAMPLES
        if arrival is not None:
            d_arrival = d_c(chan, *arrival)
            arrival_distance = (n0 - d_arrival) % SAMPLES
            if arrival_distance >= 34:
                arrival_distance -= SAMPLES
            age = (d - d_arrival) % SAMPLES
            distance = arrival_distance - age
            if distance <= 0:
                return "late"
        if 1 <= distance <= WINDOW:
            return "taken"
        if WINDOW < distance <= 32:
            return "early"
        return "late"

    def pop(self, event, k, f, arrival=None):
        """Apply a taken or late edge whose first group issues at (k, f).

        arrival is as for classify.
        """
        if f in DRAIN_CYCLES:
            raise ValueError(f"no tap group issues in drain cycle f = {f}")
        # A pop may issue in the current period or, from f = 31, in the next
        if (k - self.k) % SAMPLES not in (0, 1):
            raise ValueError(f"pop at period {k} while the model is at period {self.k}")
        kind = self.classify(event, k, f, arrival)
        if kind == "early":
            raise ValueError("early edge cannot pop")
        chan, step, index, frac = decode_event(event)
        if kind == "taken":
            n0, phase, weight = n0_phase_weight(index, frac)
            self._add_pending(chan, n0, step)
            self._add_residual(chan, step, n0, phase, weight)
        else:
            self._add_pending(chan, d_c(chan, k, f) + 1, step)
            self.count_event("late")
        self.count_event("edge")
        return kind

    def lane_products(self, step, phase, weight):
        """Return the 32 rounded tap products r of section 3, tap order."""
        coef = self.coef[phase]
        slope = self.slope[phase]
        interpolated = coef + ((slope * weight) >> 5)
        scaled = interpolated * step
        return (scaled + 64) >> 7

    def _add_residual(self, chan, step, n0, phase, weight):
        samples = (n0 + np.arange(TAPS)) % SAMPLES
        row = self.sums[chan]
        row[samples] = _wrap(row[samples] + self.lane_products(step, phase, weight), SUM_BITS)

    def _add_pending(self, chan, sample, step):
        # Keyed by sample rather than by the two slots: the same content whenever the window holds
        sample %= SAMPLES
        self.pend[chan][sample] = _wrap(self.pend[chan][sample] + step, PEND_BITS)

    def drain(self):
        """Drain sample k of all 16 channels, return the samples, advance k."""
        sample = self.k % SAMPLES
        outputs = []
        for chan in range(CHANNELS):
            level = _saturate(self.levels[chan] + self.pend[chan][sample], LEVEL_BITS)
            self.levels[chan] = level
            self.pend[chan][sample] = 0
            total = int(self.sums[chan, sample])
            self.sums[chan, sample] = 0
            outputs.append(_saturate(level + ((total + 128) >> 8), OUTPUT_BITS))
        self.k += 1
        return outputs

    @staticmethod
    def frame_word(samples):
        """Return the 256-bit smp_o_data value of 16 signed samples."""
        word = 0
        for chan, value in enumerate(samples):
            _check_range("sample", value, -32768, 32767)
            word |= (value & 0xFFFF) << (16 * chan)
        return word

    # Outbound

    def input_frame(self, samples):
        """Run one input frame through the slices, return the event words."""
        if len(samples) != CHANNELS:
            raise ValueError("an input frame holds 16 samples")
        index = self.in_index
        events = []
        for chan in range(CHANNELS):
            x1 = _wrap(samples[chan], OUTPUT_BITS)
            event = self._slice(chan, x1, index)
            if event is not None:
                events.append(event)
            self.x0[chan] = x1
        self.first_frame = False
        self.x0_index = index
        self.in_index = (index + 1) % SAMPLES
        return events

    def _slice(self, chan, x1, index):
        high = self.high[chan]
        low = self.low[chan]
        x0 = self.x0[chan]
        if self.first_frame:
            self.above[chan] = x1 >= high
            return None
        if not self.above[chan] and x1 >= high:
            self.above[chan] = True
            if x0 < high:
                return self._crossing(chan, 1, high - x0, x1 - x0)
            return None
        if self.above[chan] and x1 <= low:
            self.above[chan] = False
            if x0 > low:
                return self._crossing(chan, -1, x0 - low, x0 - x1)
        return None

    def _crossing(self, chan, step, numerator, denominator):
        quotient = -((-numerator * 1024) // denominator)
        index = (self.x0_index + (quotient >> 10)) % SAMPLES
        self.count_event("xout")
        return event_word(chan, step, index, quotient & 0x3FF)


def _counter_attr(name):
    if name not in COUNTERS:
        raise ValueError(f"no counter {name!r}; counters are {', '.join(COUNTERS)}")
    return f"{name}_count"
