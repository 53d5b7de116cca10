Sundog-EBC specification
========================

Sundog-EBC converts edge events from the emulator link into sampled waveforms, and sampled waveforms back into edge events. Inbound, each event is a level step on one of 16 channels at a time with 10 fractional bits. The block adds a band-limited step residual around that time into a ring of per-channel accumulators, adds the channel's held level, and sends one 256-bit frame of 16 signed 16-bit samples every 32 core cycles. Outbound, it compares each input frame with per-channel hysteresis thresholds and returns a timed event for each crossing.

The block is one flat level, ``sundog_ebc``, with ten 256x32 SRAMs, in IHP SG13G2. The core clock runs at 142.9 MHz (6.998 ns).

1. Ports
--------

The ports, their pin edges and the valid/ready rules are specified in the interface specification (``doc/interface.rst``), sections 1 and 3.

2. Event format
---------------

The event format is specified in the interface specification, section 2.

Sample and phase of an inbound edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first sample that an edge affects is the first sample at or after its time:

- ``n0 = index`` when ``frac = 0``, otherwise ``n0 = (index + 1) mod 64``.
- ``phi = (1024 - frac) mod 1024`` is the time from the edge to sample ``n0``, in 1/1024 of a sample.
- ``phase = phi[9:5]`` and ``weight = phi[4:0]``.

Example: an edge stamped 10.25 (``index`` 10, ``frac`` 256) has ``n0`` = 11 and ``phi`` = 768, so ``phase`` = 24 and ``weight`` = 0. Sample 11 then receives the residual 0.75 samples after the edge.

3. Arithmetic of the step residual
----------------------------------

Kernel
~~~~~~

The kernel is a minimum-phase band-limited step residual, sampled at 32 phases of 32 taps. Coefficient ``coef[p][j]`` is the residual at time ``j + p/32`` samples after the edge, in Q1.15 (signed 16 bits, -1.0 = -32768). Each kernel word also stores the slope to the next phase, ``slope[p][j] = coef[p+1][j] - coef[p][j]``, with phase 32 of tap j meaning phase 0 of tap j+1. The residual after tap 31 is 0, so ``slope[31][31] = -coef[31][31]``. Software computes and loads both. The block uses the stored slope as given, without checking it.

Tap j of phase p lives in kernel bank ``j mod 4``, word ``8p + j div 4``. The word is ``{coef[15:0], slope[15:0]}``.

Lane arithmetic
~~~~~~~~~~~~~~~

For each tap j of an edge with step s (12 bits signed), phase p and weight w:

1. Interpolate: ``k = coef + ((slope * w) >>> 5)``, with ``slope * w`` a 21-bit signed product and ``>>>`` an arithmetic shift (floor). ``k`` is 17 bits signed.
2. Scale: ``m = k * s``, 29 bits signed, with 15 fraction bits.
3. Round by 7 bits: ``r = (m + 64) >>> 7``, 22 bits signed, with 8 fraction bits.

Tap j is added to sample ``n0 + j`` (modulo 64) of the edge's channel.

Sums
~~~~

Each accumulator word holds a 24-bit two's-complement sum with 8 fraction bits, in step units. It holds +/-32,768 step units. A sum wraps modulo 2^24 when it overflows, which the traffic of section 8 does not reach: three edges of step 2047 within one sample, each with a coefficient near -1, add about -1.6 million, against a range of +/-8.4 million.

Output sample
~~~~~~~~~~~~~

When sample n of channel c is drained:

1. ``level[c] = sat20(level[c] + pend[c][n])``, where ``pend`` is the sum of the steps of the edges whose level step falls at sample n (section 6.5).
2. ``y = sat16(level[c] + ((sum + 128) >>> 8))``, where ``sum`` is the 24-bit accumulator word. The level is aligned to 8 fraction bits, added, rounded half up to an integer and saturated to 16 bits.
3. The word is written back as 0.

``sat20`` clamps to [-524288, 524287], ``sat16`` to [-32768, 32767]. The addition in step 2 is exact (21 bits) before saturation.

4. Memories
-----------

All ten SRAMs are 256x32. Each sits behind a wrapper that ties the BIST inputs inactive, ties ``A_DLY`` and ``B_DLY`` to 1, writes all bits (``BM`` all ones) and holds ``MEN`` low while ``tst_scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - clocks
     - content
   * - ``u_ker0`` to ``u_ker3`` ``/u_ram``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``clk_core``
     - kernel banks
   * - ``u_acc0`` to ``u_acc3`` ``/u_ram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``clk_core`` on both ports
     - accumulator banks; port A reads, port B writes
   * - ``u_qin/u_ram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - A ``clk_link`` (write), B ``clk_core`` (read)
     - inbound queue
   * - ``u_qout/u_ram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - A ``clk_core`` (write), B ``clk_link`` (read)
     - outbound queue

Read data of the SRAMs arrives 5.3 ns after the clock at the slow corner. Every read is captured in a register at the macro's pins before any logic.

Accumulator layout
~~~~~~~~~~~~~~~~~~

Sample n (modulo 64) of channel c lives in bank ``(n + c) mod 4``, word ``16c + n div 4``. Bits ``[23:0]`` hold the sum, and ``[31:24]`` are written 0. Given c, bank and word together identify n, so two operations hit the same word only for the same channel and sample.

5. Frame timing and the drain
-----------------------------

When the block is running (the interface specification, section 5), the frame counter counts core cycles ``f`` = 0 to 31 in period ``k`` = 0, 1, 2, and so on. The drain reads sample ``s = k mod 64`` during period k.

The drain takes exactly four cycles a frame, at ``f`` = 4, 12, 20 and 28. In drain cycle ``q`` (``f = 8q + 4``) it reads and clears channels ``4q`` to ``4q+3``, one from each bank: bank b gives channel ``4q + ((b - s) mod 4)``. No tap group issues in a drain cycle.

The drained values pass through the same accumulator pipeline as taps (section 6.3) and through the output arithmetic of section 3. The timing of frames at ``smp_o_data`` and ``smp_o_valid`` is specified in the interface specification, section 3.3.

``d_c(t)`` is the last sample of channel c whose drain cycle lies before cycle t. With drain group ``q = c div 4``, a cycle t in period k has ``d_c(t) = k`` when ``f(t) > 8q + 4``, and ``k - 1`` otherwise (modulo 64). Before the channel's first drain, ``d_c`` is 63.

6. Inbound path
---------------

6.1 Link receiver and inbound queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ebc_link_rx`` registers each accepted event and writes it into ``u_qin`` on ``clk_link``. ``u_qin`` crosses to ``clk_core`` with Gray pointers through two-flop synchronizers. On the core side a prefetched head register holds the oldest event, with its valid flag. The queue delivers one event a cycle to the scheduler while it holds entries.

The link side counts the entries queued behind the head register: words in the SRAM and words read ahead, but not the head itself. It adds the word in its register slice and the word accepted in the current cycle, so the queue holds at most N entries behind the head, N + 1 in all. The conditions for ``lnk_i_ready`` are specified in the interface specification, section 3.1.

From a handshake on ``lnk_i`` to the event standing in the head register takes 36 to 43 ns (6 to 7 core edges), depending on the phase of the two clocks: one link cycle to the SRAM write and the Gray pointer, two core edges in the synchronizer, one to issue the read, one to capture at the macro and one to load the head.

The core side gives each entry an arrival stamp in the cycle in which its write pointer leaves the synchronizer, three or four core edges after the handshake: the drain count ``4k + g`` modulo 256, where k is the period and g the number of drain groups q with ``f >= 8q + 4``. Drain group q then has ``d = (4k + g - q - 1) div 4`` (modulo 64) in the next cycle. The stamp moves with the entry through the read-ahead buffer to the head register. The stamp store keeps one stamp for each entry not yet read from the SRAM: N stamps, as at most N entries stand behind the head.

While the block is not running (``ENABLE`` 0, or the clear after ``ENABLE`` rises) the core side reads and discards every entry of ``u_qin``, one a cycle. Events that the link accepted before ``ENABLE`` fell are therefore dropped and not counted. The queue holds at most N + 1 entries, so the flush ends within the 257 cycles of the clear, and none of them reaches the next run.

6.2 Window classes
~~~~~~~~~~~~~~~~~~

For the event in the head register, the scheduler computes ``n0`` and predicts the cycle ``I`` at which its first tap group would issue if it were popped now: ``I = P + 1`` for a pop in cycle ``P``. With ``d = d_c(I)``:

.. list-table::
   :header-rows: 1

   * - ``(n0 - d) mod 64``
     - class
     - action
   * - 1 to W
     - taken
     - popped; level step stored for sample ``n0``; residual inserted
   * - W+1 to 32
     - early
     - waits in the head register, and so does every event behind it
   * - 0, or 33 to 63
     - late
     - popped; level step stored for sample ``d + 1``; residual dropped; ``LATE_COUNT`` incremented

W = 2 samples. The emulator's lead is under one sample, so W = 2 covers it with one sample of margin.

``(n0 - d) mod 64`` stands for the distance ``n0 - d`` from -31 to 33. An event that waits behind an early head or a backlog can reach the head at a distance of -32 or less, which the table would read as taken or early. Its arrival stamp (section 6.1) tells it apart: with ``d_a`` the d of the channel's drain group in the cycle after the stamp, its distance at arrival is ``(n0 - d_a) mod 64``, read from -30 to 33, and its age ``(d - d_a) mod 64``, the samples that the group has drained since then. The distance is the distance at arrival less the age. Once the age reaches the distance at arrival plus 32, the event is late, whatever ``(n0 - d) mod 64`` reads. So for the traffic of section 6.6 an event is late once d has reached ``n0``, however long it has waited.

A taken edge's first tap is written before the drain reads sample ``n0`` for its channel, and its last tap (sample ``n0 + 31 <= d + 33``) lies before the ring wraps at ``d + 64``. A late edge writes no accumulator word, so it never touches another edge's samples.

6.3 Pipeline
~~~~~~~~~~~~

A pop requires: the block running, the head valid, the class taken or late, a free in-flight slot for a taken edge, and cycle ``P + 1`` not a drain cycle. One event pops at most each cycle.

The scheduler keeps up to four taken edges in flight, in a slot queue in pop order. Each edge issues ``G = ceil(32 / LANES)`` tap groups, one a cycle. Group g sends tap ``g*LANES + l`` to lane l, for every lane whose tap is below 32. Issue priority in each cycle:

1. the drain, in a drain cycle;
2. the first group of the edge popped in the previous cycle;
3. the next group of the oldest edge in flight.

An edge leaves its slot when its last group issues.

For a group issued in cycle I:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - I
     - issue
     - kernel bank address to the SRAMs
   * - I+1
     - kernel read
     - SRAM read; data into the kernel read register at the end of the cycle
   * - I+2
     - interpolate
     - ``k`` into a register
   * - I+3
     - scale
     - ``k * step``, rounded; accumulator read address to port A
   * - I+4
     - rotate
     - each lane's product to the bank of its sample; accumulator read register
   * - I+5
     - add
     - bypass, 24-bit add, write on port B

A drain cycle issued at T follows the same accumulator stages: read at T+3, add stage at T+5 (writes 0 and passes the sum on), output arithmetic at T+6.

Pop to first write takes 6 cycles (write in cycle P+6). With the rule that no pop happens before a drain cycle, the first group is never delayed.

The free-slot test uses the slot count at the start of cycle P, so a slot freed by a last group issued in P takes a pop from P+1 on. The step of a popped edge reaches its pending slot at the end of cycle P+1, and ``EDGE_COUNT`` and ``LATE_COUNT`` count in P+1.

6.4 Accumulate loop and bypass distances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank sees at most one operation a cycle: lanes of one group hit different banks (consecutive samples of one channel lie in consecutive banks), only one group issues a cycle, and the drain issues alone.

An operation issued at I reads the word at the end of cycle I+3 and writes it at the end of cycle I+5. A second operation on the same word issued at I + delta reads it at the end of cycle I+delta+3:

.. list-table::
   :header-rows: 1

   * - delta
     - read happens
     - correct value comes from
   * - 1
     - before the first write
     - write of one cycle ago (bypass 1)
   * - 2
     - in the same clock edge as the first write (undefined in the SRAM)
     - write of two cycles ago (bypass 2)
   * - 3 or more
     - after the first write
     - the SRAM

The add stage therefore compares its address with the two previous writes on its bank and takes the newer matching one, else the SRAM data. Edges on one channel closer than a kernel span, and groups of several edges in flight, are forwarded this way and never stalled. A tap and the drain on the same word meet only at delta of 1 or 2 with the tap first, and the drain then reads the forwarded sum.

6.5 Held level and pending steps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has a held level ``level[c]``, 20 bits signed, and W = 2 pending slots ``pend[c][n mod 2]``, 19 bits signed each. A pop adds the edge's step to slot ``n0 mod 2`` (taken) or ``(d + 1) mod 2`` (late). In its drain cycle the drain of sample n adds slot ``n mod 2`` to ``level[c]`` (section 3) and clears the slot. Only samples ``d + 1`` and ``d + 2`` are ever pending, so the two slots never alias. A slot gathers the steps of one sample over at most about 70 cycles, at most one a cycle, so 19 bits cannot overflow.

A pop in a drain cycle T can be a taken edge with ``n0 = d + 2``, whose slot is the one that the drain clears in T. Its step lands at the end of T+1, after the clear, so it survives. No pop happens in T-1, so an add never meets the clear of its slot in one cycle.

Pending slots are 0 whenever the block is not running. Levels keep their values over ``ENABLE`` and are written only through ``LEVEL[c]``.

6.6 Inbound threshold N
~~~~~~~~~~~~~~~~~~~~~~~

The classes of section 6.2 hold while an event's distance at arrival lies from -30 to 33 and its age stays below 64 samples.

The stamp is taken three or four core edges after the handshake on ``lnk_i``, and d grows by at most one sample meanwhile, so the distance at arrival is the distance at the handshake or one less. It lies in range for every event handshaken with ``n0 - d`` from -29 (30 samples late) to 33 (early by the whole early class once its group has drained).

An accepted event waits behind early heads and behind the edges ahead of it. An early head's class turns taken at most 31 samples after its own handshake (from ``n0 - d`` = 33 to W), which comes before the event's. From then on no edge ahead of the event is early. Ahead of it stand at most N - 1 queued events, the head register, and four edges in flight: N + 4 edges. Each takes at most G issue cycles, and 28 of every 32 cycles issue groups. N keeps this wait within 30 samples:

::

    (N + 4) * G * 32 / 28 <= 30 * 32,   N <= 30 * 28 / G - 4

We keep a margin of 12 edges for the pointer synchronizers' lag and the head's own wait, so ``N = floor(840 / G) - 16``, and the age stays below 60 samples:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - G
     - N
   * - 4
     - 8
     - 89
   * - 3
     - 11
     - 60
   * - 2
     - 16
     - 36

The traffic of section 8 also requires each event to arrive less than 32 - W samples after its own time.

6.7 Head-to-write latency
~~~~~~~~~~~~~~~~~~~~~~~~~

``head_to_write`` counts the cycles from the first cycle in which an edge is in the head register with class taken, to the cycle of its first accumulator write. The block measures it for every taken edge and keeps the largest value in ``HTW_MAX``.

A taken edge pops in its first cycle at the head unless the next cycle is a drain cycle (1 cycle) or all four slots are full. Pop to write is 6 cycles. So ``head_to_write`` is 6 or 7 cycles when a slot is free. The cap is 11. A stage added to fix timing spends this margin.

7. Outbound path
----------------

7.1 Channel slices
~~~~~~~~~~~~~~~~~~

Each ``ebc_chslice`` holds, for its channel: the last input sample ``x0``, its sample index, the hysteresis state (``above`` or ``below``), a pending crossing, and the channel's 16 bits of the output frame register behind ``smp_o_data``. Thresholds ``high`` and ``low`` come from ``THRESH[c]``, which the slice holds itself.

On each ``smp_i_valid`` while ``XDET_ENABLE`` is 1, with ``x1`` the new sample:

.. list-table::
   :header-rows: 1

   * - condition
     - new state
     - crossing
   * - first frame after reset or after ``XDET_ENABLE`` rises
     - ``above`` if ``x1 >= high``, else ``below``
     - none
   * - state ``below`` and ``x1 >= high``
     - ``above``
     - rising, if ``x0 < high``
   * - state ``above`` and ``x1 <= low``
     - ``below``
     - falling, if ``x0 > low``
   * - otherwise
     - unchanged
     - none

Then ``x0`` takes ``x1``. A threshold change can move the state without a crossing in this way, and the divider never sees a zero or negative divisor.

Input frames are counted modulo 64 from 0, the first frame after ``XDET_ENABLE`` rises. The spacing of input frames is specified in the interface specification, section 3.4.

7.2 Crossing time
~~~~~~~~~~~~~~~~~

For a rising crossing ``num = high - x0`` and ``den = x1 - x0``; for a falling one ``num = x0 - low`` and ``den = x0 - x1``. Both are positive and ``num <= den``, at most 65,535. The quotient

::

    q = ceil(num * 1024 / den)

lies in 1 to 1024 and is kept to 11 bits. The event's time is ``index0 + q/1024``, where ``index0`` is the index of the frame that gave ``x0``: ``index = (index0 + q[10]) mod 64``, ``frac = q[9:0]``. A crossing exactly at the new sample (``x1 = high``) gives q = 1024 and the time of that frame, with ``frac`` 0.

7.3 Detector and outbound queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ebc_xdet`` takes the pending crossings in channel order, one a cycle, through a divider that accepts one division a cycle. With at most 16 crossings a frame, it finishes before the next frame. Each result is written to ``u_qout``. If ``u_qout`` is full, the event is dropped and ``XDROP_COUNT`` is incremented; nothing else stalls. ``XOUT_COUNT`` counts events written. ``ebc_link_tx`` moves the queue head to ``lnk_o_data`` through a register slice.

8. Traffic for the stated figures
---------------------------------

The figures below hold for this traffic, and the bench's workload and latency runs keep to it:

- inbound events in time-stamp order across channels;
- each event is handshaken on ``lnk_i`` less than one sample before its time, counting cycle f of period k as time k + f/32, so its class is taken or early by at most one sample;
- no run of n consecutive core cycles holds more than max(4, ceil(n x LANES / 40)) handshakes on ``lnk_i``: one event per ``40 / LANES`` core cycles (10 at four lanes, 20 at two) over long runs, and at most four back to back.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - where
   * - sustained edge interval, queue never empty
     - ``G * 32 / 28`` cycles (9.14 at four lanes)
     - workload run, saturated phase
   * - head to first write
     - at most 11 cycles (6 or 7 by design)
     - every run, in the phases that keep to the traffic above

The workload run also saturates the link to measure the edge interval. While the queue holds a backlog, ``head_to_write`` grows with it. The bench clears ``HTW_MAX`` once such a backlog has drained, and reports the largest value under the traffic above.

9. Registers
------------

The register map, APB access, side effects and the order where requests meet are specified in the interface specification, sections 4, 5 and 7. The registers live in the core domain (``ebc_regs``), except ``THRESH[c]``, which channel slice c holds (section 7.1).

9.1 Event counters (change C-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Change C-1 makes the four event counters stop at their top value. Release 1.3, a metal-only revision of release 1.2, makes it from the spare cells.

- ``EDGE_COUNT``, ``LATE_COUNT``, ``XOUT_COUNT`` and ``XDROP_COUNT`` stop at ``0xFFFFFFFF`` instead of wrapping. An event that arrives while its counter stands at ``0xFFFFFFFF`` leaves the counter there.
- ``STATUS[5:2]`` ``STOPPED`` holds one sticky bit a counter: bit 2 ``EDGE_COUNT``, bit 3 ``LATE_COUNT``, bit 4 ``XOUT_COUNT``, bit 5 ``XDROP_COUNT``. A bit is set when an event arrives while its counter stands at ``0xFFFFFFFF``. The write that clears the counter clears the bit. Reset value 0.
- A write to a counter clears it and wins over a count in the same cycle, as before the change. The same write clears the counter's ``STOPPED`` bit and wins over a set in the same cycle. A write to another counter leaves the bit.

Where the text above says that a counter is incremented (sections 6.2 and 7.3), it is incremented unless it stands at ``0xFFFFFFFF``.

The change is built from the logic that each counter already has and from the cells of two register islands:

.. list-table::
   :header-rows: 1

   * - part
     - logic in ``ebc_regs``
   * - all-ones detect, one a counter
     - ``edge_top = &edge_count``; likewise ``late_top``, ``xout_top``, ``xdrop_top``
   * - counter gate enable
     - the event term masked by the detect: ``edge_load = ~rst_n | (write_ok & sel_edge) | (evt_edge & ~edge_top)``; likewise for the other three
   * - set and clear of a sticky bit
     - ``stop_set[i]`` = event and detect of counter i; ``stop_clr[i]`` = ``write_ok`` and the select of counter i
   * - sticky flops
     - ``stopped[3:0]``; D = ``(stopped | stop_set) & ~stop_clr``
   * - sticky gates
     - ``u_stop_gate_lo`` loads ``stopped[1:0]`` (``EDGE``, ``LATE``) on ``stop_load_lo = ~rst_n | stop_set[0] | stop_set[1] | stop_clr[0] | stop_clr[1]``; ``u_stop_gate_hi`` loads ``stopped[3:2]`` (``XOUT``, ``XDROP``) on ``stop_load_hi``, likewise
   * - read multiplexer
     - ``STATUS[5:2]`` = ``stopped``

Each sticky group is one ``ebc_clkgate_scan`` and two flops, the register part of one spare-cell island. These two groups of 2 bits are gated although section 11.3 leaves groups under 4 bits ungated: a flop without a hold multiplexer is what an island holds.

Release 2.0 takes each all-ones detect from a flop of the counter's group instead of the 32-input AND. ``edge_top`` loads with ``edge_count``: 1 when the counter goes from ``0xFFFFFFFE`` to ``0xFFFFFFFF``, 0 on the clearing write and on every other load. It therefore equals ``&edge_count`` after every clock edge; likewise ``late_top``, ``xout_top`` and ``xdrop_top``. The counter gate enables and ``stop_set`` read the flop, not the 32 counter bits.

10. Resets
----------

Reset behaviour and the minimum reset are specified in the interface specification, section 6.

10.1 What each domain's reset does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

What each domain's reset does is specified in the interface specification, section 6.1.

10.2 APB crossing
~~~~~~~~~~~~~~~~~

``ebc_apb`` holds address, data and direction in registers and raises a request level towards the core. The core side (``ebc_regs``) sees it through a two-flop synchronizer, performs the access, and raises an acknowledge level with its read data and error flag held. The APB side sees the acknowledge through a two-flop synchronizer, ends the transfer, and drops the request; the core drops the acknowledge when it sees the request low. A new request starts only when both levels are low.

A time-out ends the APB transfer with ``apb_pslverr``, but the request stays up, with its held data, until the late acknowledge arrives and the handshake completes. That acknowledge is discarded. What the APB master sees meanwhile is specified in the interface specification, section 4.

A synchronized copy of the core reset makes accesses fail at once while the core domain is in reset.

11. Clocks and modes
--------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_core``
     - 6.998 ns
     - scheduler, lanes, accumulators, drain, slices, detector, registers, queue core ports
   * - ``clk_link``
     - 8.0 ns
     - link receiver and transmitter, queue link ports
   * - ``clk_apb``
     - 20 ns
     - APB slave and its synchronizers
   * - ``clk_scan``
     - 40 ns
     - every scanned flop in shift; the APB domain in capture

.. list-table::
   :header-rows: 1

   * - mode
     - ``tst_mode``
     - ``tst_scan_en``
     - core and link domains
     - APB domain
   * - ``func``
     - 0
     - 0
     - functional clocks
     - ``clk_apb``
   * - ``shift``
     - 1
     - 1
     - ``clk_scan``
     - ``clk_scan``
   * - ``capture``
     - 1
     - 0
     - two pulses of the functional clock per request
     - ``clk_scan``

11.1 Clock controllers
~~~~~~~~~~~~~~~~~~~~~~

``u_occ_core`` and ``u_occ_link`` (``ebc_occ``) each have a clock gate (``sg13g2_lgcp_1``) on the functional clock followed by a clock multiplexer that selects ``clk_scan`` when ``tst_mode`` and ``tst_scan_en`` are both 1. With the input port buffer, at most three cells stand in the clock path. The gate is open while ``tst_mode`` is 0.

In capture mode the gate opens for exactly two functional cycles per request. ``tst_cap_*`` passes through a two-flop synchronizer on the free-running functional clock. Its rising edge loads a counter with 2. The gate enable is high while the counter is non-zero, and the counter counts down on each functional edge. The gate latches its enable while the clock is low, so the two pulses are whole periods, and no short pulse appears on entry or exit. The controllers' own flops are not scanned. They are reset through a reset synchronizer of their own on the functional clock, which test mode does not bypass.

The two controllers are armed in separate windows. The block does not enforce this. The test program keeps the following rule, and the capture-mode constraints rely on it: they check no hold relation between ``clk_core`` and ``clk_link``.

- The second request rises at least 40 ns (one ``clk_scan`` period) after the first, in either order. The tester drives both on ``clk_scan`` at the same point of its cycle, so the two never rise at the same ``clk_scan`` edge.
- A request stays low for at least 40 ns before it rises.
- ``tst_scan_en`` falls at least 40 ns before a request rises (section 11.2).
- ``tst_mode`` and ``tst_scan_en`` stay constant from a request's rising edge until 80 ns (two ``clk_scan`` periods) after it.

T is the controller's functional period, t the request's rising edge and E1 the first functional edge after t.

.. list-table::
   :header-rows: 1

   * - event
     - time
   * - E1, with one more period for a metastable first stage
     - t to t + 2 T
   * - synchronizer output high, counter loaded with 2, gate enable high
     - E1 + T, E1 + 2 T
   * - the two pulses
     - E1 + 3 T, E1 + 4 T
   * - gate closed, at the falling edge of the second pulse
     - E1 + 4.5 T, at most t + 6.5 T
   * - earliest gate enable (no metastable stage)
     - after t + 2 T

With T1 the period of the controller whose request comes first and T2 that of the other, the first gate is closed before the second enable can rise when the spacing is at least 6.5 T1 - 2 T2: 29.487 ns with ``tst_cap_core`` first (6.5 x 6.998 - 2 x 8.0), 38.004 ns with ``tst_cap_link`` first (6.5 x 8.0 - 2 x 6.998). Both round up to one ``clk_scan`` period, 40 ns; the margin is 1.996 ns with ``tst_cap_link`` first.
A burst is open until at most t + 6.5 T, 52 ns at ``clk_link``, which rounds up to the 80 ns in which neither mode input changes.
The edge detector sees a new rising edge only after one sample of the request low, with one more period for a metastable first stage: 2 T, 16 ns at ``clk_link``, which rounds up to 40 ns.

``ebc_tclkmux`` selects ``clk_scan`` for the APB domain whenever ``tst_mode`` is 1.

``tst_mode`` reaches the enables of both controllers' clock gates and the select of ``ebc_tclkmux`` untimed. It is static through a test session. The test program changes it only while ``clk_core``, ``clk_link`` and ``clk_apb`` are stopped low, by the chip's test controller or with the block held in reset. The clocks stay stopped for at least 20 ns (one ``clk_apb`` period) before the change and start again at least 20 ns after it, and the change falls in a low phase of ``clk_scan``. A change with the functional clocks running was seen to break the gate latches' setup and to shorten a clock phase to 2.26 ns in the timed simulation of the routed netlist (``runs/timed_occ.rst``). The block does not enforce this rule.

11.2 Crossings
~~~~~~~~~~~~~~

Every crossing ends on named endpoints. Each has a bound, written as ``set_max_delay -ignore_clock_latency`` to those endpoints only, with ``set_false_path -hold`` on the same endpoints. A path between two domains that this table does not list is timed as a synchronous path.

A Gray pointer is bounded by the launching period or less, so that every bit of one value arrives before the next value can start and two successive values never mix in the synchronizer. The other crossings take the same 6.998 ns, the shorter period of every pair, unless a row gives another figure.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
     - endpoints
     - bound
     - reason for the bound
   * - ``u_qin`` write pointer (link)
     - core
     - Gray code, two-flop synchronizer
     - ``u_qin.u_wr_gray_sync.sync_stage1``
     - 6.998 ns
     - under the launching period of 8.0 ns
   * - ``u_qin`` read pointer (core)
     - link
     - Gray code, two-flop synchronizer
     - ``u_qin.u_head_gray_sync.sync_stage1``
     - 6.998 ns
     - the launching period
   * - ``u_qout`` write pointer (core)
     - link
     - Gray code, two-flop synchronizer
     - ``u_qout.u_wr_gray_sync.sync_stage1``
     - 6.998 ns
     - the launching period
   * - ``u_qout`` read pointer (link)
     - core
     - Gray code, two-flop synchronizer
     - ``u_qout.u_head_gray_sync.sync_stage1``
     - 6.998 ns
     - under the launching period of 8.0 ns
   * - queue data (SRAM)
     - other domain
     - qualified by the synchronized pointers
     - none: the two SRAM ports are not timed against each other
     - none
     - a word is written at the write-clock edge that advances the Gray pointer, and the read side reads it no earlier than two read-clock edges after the pointer reaches the synchronizer
   * - ``core_ready`` (core)
     - link
     - two-flop synchronizer
     - ``u_link_rx.u_core_ready_sync.sync_stage1``
     - 6.998 ns
     - the launching period
   * - APB request (APB)
     - core
     - two-flop synchronizer
     - ``u_regs.u_req_sync.sync_stage1``
     - 6.998 ns
     - the capturing period
   * - APB address, data and direction (APB)
     - core
     - qualified by the synchronized request
     - ``u_regs.op_addr``, ``op_wdata``, ``op_write``, ``thresh_chan``
     - 6.998 ns
     - held from a ``clk_apb`` cycle before the request rises; loaded two ``clk_core`` edges after the request reaches its synchronizer at the earliest
   * - core acknowledge (core)
     - APB
     - two-flop synchronizer
     - ``u_apb.u_ack_sync.sync_stage1``
     - 6.998 ns
     - the launching period
   * - read data and error flag (core)
     - APB
     - qualified by the synchronized acknowledge
     - ``u_apb.apb_prdata``, ``apb_pslverr``
     - 6.998 ns
     - launched with the acknowledge and held until the request falls; loaded two APB-side edges after the acknowledge reaches its synchronizer at the earliest
   * - core reset state (core)
     - APB
     - two-flop synchronizer
     - ``u_core_rst_sync.sync_stage1``
     - 6.998 ns; 40 ns from ``rst_n`` in capture mode
     - the launching period; in test mode the core reset is ``rst_n`` itself, bounded by the ``clk_scan`` period (shift mode times no D input)
   * - ``rst_n``
     - each domain
     - reset synchronizer
     - both stages of ``u_rst_core``, ``u_rst_link``, ``u_rst_apb``, ``u_occ_core.u_rst_sync``, ``u_occ_link.u_rst_sync``
     - 6.998 ns, 8.0 ns, 20 ns by the capturing clock
     - the release reaches both stages within one cycle
   * - ``rst_n``, test mode
     - every flop
     - reset bypass; held high by the tester through shift and capture
     - every flop's clear
     - 6.998 ns
     - the shortest capturing period
   * - ``tst_cap_*``
     - controller
     - two-flop synchronizer
     - ``u_occ_core.u_cap_sync.sync_stage1``, ``u_occ_link.u_cap_sync.sync_stage1``
     - 6.998 ns, 8.0 ns
     - the capturing period
   * - ``tst_scan_en``, capture mode
     - every scanned flop and SRAM
     - static through the capture window
     - every ``SCE`` pin, every SRAM ``A_MEN`` and ``B_MEN``
     - 40 ns
     - the test program lowers ``tst_scan_en`` at least 40 ns before it raises a capture request (section 11.1)
   * - last flop of each chain, capture mode
     - ``tst_so``
     - read only by shifting after the window
     - ``tst_so[7:0]``
     - 40 ns
     - one ``clk_scan`` period

In shift mode ``tst_scan_en`` is timed against ``clk_scan`` with its 10 ns budget, to every ``SCE`` pin and SRAM enable. The clock selection is held where it is made, at the select pins of both controllers' multiplexers, so the port itself is free in shift and capture. It is held at 0 in functional mode, where it never switches.

``scripts/report_exceptions.tcl`` lists in each mode every endpoint that each exception covers, with its row of this table. It fails on an excepted endpoint of no row, on a bound other than the row's, on a row that matches nothing, on a crossing endpoint with a timed hold check, and on a path between two clocks with no exception.

11.3 Register clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Register groups of the core domain that load in few cycles run on gated clocks. Each group has one ``ebc_clkgate_scan`` in the RTL, a ``sg13g2_slgcp_1`` whose ``GATE`` is the group's load condition. The group's registers take their next value at every edge of the gated clock and have no hold multiplexer. The groups, their load conditions and their duty on the workload run are listed in the power record (runs/power.rst). Synthesis infers no gate here, because every register's clock passes a controller's selector multiplexer, so the gates are written in the RTL.

Some registers that loaded every cycle now load only when their value is used (valid-qualified loads): the input sample of each slice (``smp_valid``), the divider slots of ``u_xdet`` (the valid of the slot before), ``event_data``, ``thresh_wr_data`` and the accumulator banks' pipeline registers. They hold other values than before between those cycles, and nothing reads them then. Each RTL block states the reason in one line.

``SCE`` is tied low in the RTL, which has no chains. Scan stitching (stage 7) connects every gate's ``SCE`` to the scan-enable tree with the flops' own ``SCE`` pins, so in shift every gate is open and every flop shifts. In functional and capture modes ``tst_scan_en`` is 0 and the gate follows ``GATE``.

Not gated:

- the ``clk_link`` and ``clk_apb`` domains (the ``clk_link`` high phase at the east leaf is 16 ps above the controller's pulse limit at the slow corner, and a gate's slower rise would take it under);
- synchronizer stages, Gray pointers, the clock controllers' and reset synchronizers' flops, and the lockup latches;
- registers that load in most workload cycles, and groups under 4 bits, except the two ``STOPPED`` groups of change C-1 (section 9.1).

After global placement the layout copies each gate so that one copy drives at most 5 flops lying within 60 um (x plus y) of each other, and places each copy among its flops (stage 8). Each copy takes the flops nearest to the first, so that few copies drive one or two flops. Design repair then buffers the enable nets to the copies. The gate has drive strength 1, and 5 flops keep the clock slew at the flops under the 150 ps that sign-off allows at the typical corner. The tree builder below the taps takes the gates' clock pins as sinks and balances the branches behind them against the ungated flops, so a gate takes the place of a leaf stage rather than adding one. A gate's ``GATE`` pin is timed against its own clock pin in functional and capture modes at both corners, and its ``SCE`` as the flops' ``SCE`` pins are in shift. No gate pin has an exception of its own.

12. Scan
--------

Flops become ``sg13g2_sdfrbp_*`` after the floorplan. Eight chains are stitched by location after global placement, with lengths within 10% of each other. A lockup latch (``sg13g2_dllrq_1``, reset tied high) stands at every change of clock domain along a chain. No chain ends on a synchronizer's first stage. The clock controllers' flops are not scanned. ``tst_si`` and ``tst_so`` stand in the RTL, and ``tst_so`` is driven low until stitching.

13. Timing budgets
------------------

Slow corner (1.08 V, 125 C) with 5% OCV derates, early and late; hold also at the fast corner.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup uncertainty
     - 3% of the period: 0.21 ns ``clk_core``, 0.24 ns ``clk_link``, 0.6 ns ``clk_apb``, 1.2 ns ``clk_scan``
   * - hold uncertainty
     - 0.05 ns
   * - ``smp_*`` input and output delay
     - 2.8 ns, from the mean clock arrival
   * - ``lnk_*`` input and output delay
     - 4.0 ns
   * - ``apb_*`` input and output delay
     - 11 ns
   * - clock skew within a domain
     - 0.6 ns: 0.3 ns flop spread plus 0.3 ns SRAM offset
   * - insertion delay
     - under 3.0 ns, controller included, every mode
   * - scan ports ``tst_si``, ``tst_so``, ``tst_scan_en``
     - 10 ns input and output delay on ``clk_scan`` in shift and capture; 2.8 ns on ``clk_core`` in func, where they idle
   * - functional ports in shift
     - 10 ns on ``clk_scan``
   * - ``apb_*`` in capture
     - 11 ns on ``clk_scan``
   * - drivers and loads
     - every input, clocks included, driven by ``sg13g2_buf_4``; every output loaded with 20 fF
   * - design rules
     - maximum transition 1.0 ns, maximum fanout 8

Insertion budget for ``clk_core``: port and controller 1.0 ns, feeder and trunk 0.8 ns, leaves 0.8 ns; 2.6 ns plus 5% derate is 2.73 ns.

14. Floorplan
-------------

The die is a 4:1 rectangle sized for 52% utilization, (standard cells + macros) / core, at the first full synthesis; the first estimate is about 3,250 x 810 um. Macros stand in two rows with their pins facing the logic between them: ``u_acc0`` to ``u_acc3`` in the upper row (R0), ``u_acc3`` at the east edge; ``u_qin``, ``u_qout``, ``u_ker0``, ``u_ker1`` and ``u_ker2`` in the lower row (MX) on the south core edge; ``u_ker3`` (R0) face to face with ``u_ker2`` at the east end. A west zone of about 60 um holds the clock entry, both clock controllers, the APB slave, the reset synchronizers and the test logic. The 16 channel slices lie in a north band in channel order. Signals use Metal1 to Metal5; the power grid uses Metal5 and TopMetal1; TopMetal2 is left to the chip.

From release 1.1 on, the floorplan is release 1.0's: the band heights and every signal pin's layer and rectangle are fixed to release 1.0's (``flow/settings.tcl``, ``runs/release_1.0_pins.txt``), so the block drops into the chip's floorplan unchanged.

From release 1.2 on, the block carries spare-cell islands for metal-only revisions, placed before any other cell and fixed from then on:

- 81 islands of 48.96 x 7.56 um (two rows), at the places of ``flow/spare_islands.txt``, chosen so that every standard cell lies within about 150 um of an island centre; islands stand in the engine band, the north band and the west zone.
- Each island holds the logic part of ``flow/spare_mix.txt``: ``sg13g2_nand2_1`` (2), ``sg13g2_nand3_1``, ``sg13g2_nor2_1``, ``sg13g2_nor3_1``, ``sg13g2_a22oi_1`` (2), ``sg13g2_o21ai_1``, ``sg13g2_inv_1`` (2), ``sg13g2_mux2_1``, ``sg13g2_xnor2_1``, ``sg13g2_buf_1``, ``sg13g2_buf_2``, ``sg13g2_dlygate4sd3_1``, 5 ``sg13g2_tielo`` and 1 ``sg13g2_tiehi``. The mix follows the routed netlist of release 1.1: the most used drive-1 cell of each family.
- 21 register islands add an ``sg13g2_slgcp_1`` and two ``sg13g2_sdfrbpq_1`` with 2 more ``sg13g2_tielo``. The gate's ``CLK`` is a sink of the ``clk_core`` tree, balanced as the register groups' gates are; its ``GATE`` and ``SCE`` are tied low, so the flops behind it hold still. A revision drives ``GATE``.
- Every input is tied to the island's own tie cells, at most 8 pins a tie; outputs are open. The spare flops' ``RESET_B`` is tied low, so they hold 0.
- Spare cells are named ``spare_iNN_<cell>_<k>``; they are on no scan chain and no repair, sizing or placement step touches them (``dont_touch``, fixed).

Release 1.3 uses 54 of the spare cells for change C-1 (section 9.1), in six islands, and keeps every other cell, place and layer below Metal1 of release 1.2: ``spare_i45``, ``spare_i47``, ``spare_i50`` and ``spare_i42`` hold the logic of ``EDGE``, ``LATE``, ``XOUT`` and ``XDROP`` and the four ``STATUS`` read multiplexers; the register islands ``spare_i39`` (``EDGE``, ``LATE``) and ``spare_i48`` (``XOUT``, ``XDROP``) hold the ``STOPPED`` flops, their ``D`` logic and their gates' enables. The used spare flops stay off the scan chains; their ``RESET_B`` takes the core reset. ``flow/revision/README.rst`` gives the change list.

The accumulator row blocks Metal1 to Metal4 and Metal5 runs east-west, so every net between the north band and the engine band takes a channel between the accumulators or the west gap. The RTL keeps those nets to narrow buses: each slice holds its thresholds and its part of the output frame register, the crossing detector sits in the north band with the slices, and the drain sends one drain group's samples at a time. About 190 nets cross the row. The channels are sized from the nets that take them, at 2.5 usable tracks per um: 43, 94 and 40 um from west to east. The middle channel is wider than the plan's 30 to 40 um because the drain reads all four accumulators from mid-row and its frame bus and the register buses run up that channel. The link pins use a 48 um gap between ``u_qin`` and ``u_qout``.

15. Review findings
-------------------

.. list-table::
   :header-rows: 1

   * - id
     - finding
     - fix
     - test or run
     - state
   * - DR-1
     - head-to-write counted from the pop exceeds 11 at the throughput limit
     - counted from head and in window; four edges in flight; first group next cycle; fixed drain cycles, no pop before one
     - ``HTW_MAX`` read in every run; workload and burst phases
     - bench
   * - DR-2
     - window tested at the pop misplaces tap 0
     - window predicted at the first group's issue cycle, from the fixed drain cycles
     - window run: ``n0 = d+1`` arriving at each of 32 cycles; frames against the model
     - bench
   * - DR-3
     - accumulators not cleared after reset
     - 256-cycle clear after reset and on ``ENABLE``
     - reset run; gate simulation from random and all-ones starts
     - bench, gatesim
   * - DR-4
     - APB hangs with the core clock stopped
     - error at once in core reset; 64-cycle time-out
     - APB core-stopped run
     - bench
   * - DR-5
     - queue wait wraps the sample index
     - N from section 6.6
     - full-queue run
     - bench
   * - DR-6
     - pending-step store unbounded
     - W = 2 samples, 16 x 2 slots
     - window run with ``n0 = d+W``, ``d+W+1``; cell count
     - bench, synthesis
   * - DR-7
     - crossing quotient overflows 10 bits
     - 11-bit quotient carries into the index
     - crossing run with ``x1`` at each threshold
     - bench
   * - DR-8
     - chained core trunk spreads the taps
     - feeder to mid-strip, balanced tree
     - own skew report after the clock tree
     - flow
   * - DR-9
     - first floorplan does not fit
     - west zone, face-to-face kernels, rows checked at the 52% outline
     - trial floorplan and placement picture
     - flow
   * - DR-10
     - controller cost in the insertion budget
     - at most three cells; 1.0 + 0.8 + 0.8 ns
     - own insertion report
     - flow
   * - R2-1
     - scale of sums undefined; overflow with close edges
     - Q1.15 coefficients; products rounded by 7 bits; 8 fraction bits; level aligned before rounding
     - close-edges and saturation runs
     - bench
   * - R2-2
     - next APB access acknowledged after a time-out without effect
     - request held until the late acknowledge, which is discarded; accesses fail meanwhile
     - APB core-stopped run, write after time-out
     - bench
   * - R2-3
     - fraction-to-phase conversion moves edges the wrong way
     - ``n0`` and ``phi`` of section 2
     - model tests; window run
     - model, bench
   * - R2-4
     - link accepts edges while the core is in reset or disabled
     - ``lnk_i_ready`` held low until ``core_ready``; ``u_qin`` flushed while not running (``ENABLE`` 0 or the clear)
     - reset run with ``clk_core`` stopped; disable and enable in traffic
     - bench
   * - R2-5
     - divide by zero after a threshold change or the first frame
     - crossing only if ``x0`` lies on the far side; first frame only sets state
     - crossing run
     - bench

