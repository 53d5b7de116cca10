# Vector generator load: 3,000 edges and 1,000 frames

import random
import time

from model.sundog_ebc_model import EbcModel, make_kernel
from model.tests.handmade import pack_event


def test_3000_edges_1000_frames_within_two_seconds():
    generator = random.Random(7)
    start = time.perf_counter()
    model = EbcModel()
    words = make_kernel()
    for bank in range(4):
        for word in range(256):
            model.write_kernel(bank, word, words[bank][word])
    popped = 0
    cycles = [f for f in range(32) if f not in (4, 12, 20, 28)]
    for period in range(1000):
        for f in sorted(generator.sample(cycles, 3)):
            # n0 = period + 1 is taken for every channel and cycle
            event = pack_event(generator.randrange(16), generator.randrange(-2048, 2048), period % 64, generator.randrange(1, 1024))
            model.pop(event, period, f)
            popped += 1
        model.drain()
    elapsed = time.perf_counter() - start
    assert popped == 3000
    assert model.edge_count == 3000
    assert model.late_count == 0
    assert elapsed < 2.0
