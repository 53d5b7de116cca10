Inbound path repairs of release 2.1
===================================

Two defects of the inbound path, repaired in the RTL of ``5ac0c38``, with the tests that find them and the runs that show the repair changes no other outcome. The layout runs are rows M to M3 of ``runs/timing_160/layout_runs.rst``.

Defects
-------

.. list-table::
   :header-rows: 1

   * - defect
     - case that shows it (release 2.0, RTL of ``a29adc0``)
     - cause
     - repair
   * - A short disable brings flushed events back
     - LANES 2, 37 events queued behind an early head, ``CTRL`` written 0 and then 1 by two back-to-back APB writes (``ENABLE`` 0 for about 23 core cycles): the next run pops 14 of them, ``EDGE_COUNT`` 14, ``LATE_COUNT`` 14, ``LEVEL[1]`` 413. LANES 4 with 90 queued: 67 come back.
     - ``ebc_sched`` popped the head as a flush only while ``ENABLE`` was 0, one entry a cycle.
     - The flush runs while the block is not running: ``ENABLE`` 0 and the clear after it rises (the specification, section 6.1).
   * - A late event behind an early head wraps into the early class
     - Event A early by 30 samples on channel 2, then event B on channel 9, 5 samples late at its handshake: A holds the head for 30 samples, B reaches it at ``(n0 - d) mod 64`` = 30, waits 28 samples more and is popped as taken, 64 samples after its time.
     - The head was classed from ``(n0 - d) mod 64`` alone, which stands for -31 to 33; an event that waited reached it at -32 or less.
     - ``u_qin`` stamps each entry with the drain count when its write pointer leaves the synchronizer; the stamp moves with the entry to the head. The head keeps the class of ``(n0 - d) mod 64`` and is late once its age reaches its distance at arrival plus 32 (the specification, sections 6.2 and 6.6).

A first repair (``70a24a0``) classed every head from its distance at arrival less its age, with the distance at arrival read from -31 to 32. It changed an outcome of the locked ``window`` run: that run's event "n0 = d + 32, early for 30 samples" on channel 6 is handshaken three cycles before its group drains, arrives at distance 33 and was popped late (``LATE_COUNT`` 0x21 for 0x20, channel 6 frames from 814 on). ``make port-traces`` found it; the repair of ``5ac0c38`` keeps the table's class at the head and uses the stamp only for distances of -32 or less.

Cost: synthesis at 6.25 ns gives 29,353 cells, 6,804 of them registers, area 1,323,428 um2 (release 2.0: 27,414 cells, 6,440 registers, 1,291,496 um2). The stamp store is N x 8 flops (288 at LANES 2), with the read-ahead stamps, the arrival pointer and the store indices 364 registers in all.

Tests
-----

Runs on the RTL of ``5ac0c38`` (the repair as built) unless a row names another. A bad copy is the RTL of ``5ac0c38`` with one change, run with ``RTL_DIR``.

.. list-table::
   :header-rows: 1

   * - test
     - on the repair
     - on release 2.0's RTL or a bad copy
   * - ``tests/unit/run_inbound.sh`` (``inbound_tb``, ports of ``sundog_ebc``, LANES 2 and 4)
     - 7 of 7 cases at both lane counts, ``2 passed, 0 failed``
     - release 2.0's RTL (``a29adc0``): 43 errors at LANES 2, 50 at LANES 4 (tb/README.rst). Copy with the flush while ``ENABLE`` is 0: ``EDGE_COUNT reads 14 ... expected 0``. Copy without the age rule: ``LEVEL[9] reads 0 ... expected 1000 within 31 samples of B's handshake``. Both ``0 passed, 2 failed``.
   * - ``tests/unit/run_engine.sh`` (``engine_tb`` at LANES 4, 3 and 2, lint)
     - 9 passed, 0 failed; 0 errors in 704,517 checks at LANES 2; 178, 259 and 307 late pops that ``(n0 - d) mod 64`` alone reads as taken or early (LANES 2, 3, 4); 37 entries flushed during a clear
     - copy with the flush while ``ENABLE`` is 0: ``no flush pop while not running (enable 1, clear_busy 1)``; copy without the age rule: ``head_pop 0, expected 1``
   * - ``tests/unit/run_periph.sh`` (``queue_tb`` with stamps, top lint at LANES 2 to 4)
     - 10 passed, 0 failed; link to core: 4,134 stamps exact
     - copy that stamps one cycle late: ``carries stamp 142, expected 141``
   * - ``python3 -m pytest -q model/tests``
     - 248 passed (the class from arrival and age, 18 cases)
     - -
   * - ``tests/run_bench.sh`` (the locked bench)
     - 13 passed, 0 failed
     - -
   * - ``make port-traces`` against release 2.0's RTL (``REF_RTL_DIR`` at the 23 files of ``a29adc0``)
     - 13 of 13 runs equal on the clk_core ports cycle for cycle and on ``lnk_o`` word for word
     - -
   * - ``make port-traces`` (reference ``rtl/release_1.3``)
     - 13 of 13 equal
     - -

No outcome of a locked run changes. The cases of the defects lie outside the traffic of the specification, section 8, which the locked runs keep to.
