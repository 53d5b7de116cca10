Sundog-EBC interface specification
==================================

This document specifies what is seen at the ports and registers of ``sundog_ebc``: ports, event format, handshakes, APB access, registers, resets, and the outcome wherever two requests meet on one address or resource.
The values carried in frames and events follow the specification (``doc/specification.rst``), sections 3 and 5 to 7.
Cycles are ``clk_core`` cycles unless a clock is named.
Clock periods are those of the specification, section 11; the APB answer times of section 4 hold at those periods.
The core performs each APB access in one core cycle, called below the cycle in which the core performs the access; a write takes effect at the end of it.

1. Ports
--------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 6 48

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - ``smp_o_data``
     - out
     - 256
     - ``clk_core``
     - north
     - output frame; channel c is bits ``[16c+15:16c]``, signed
   * - ``smp_o_valid``
     - out
     - 1
     - ``clk_core``
     - north
     - high for one cycle per frame
   * - ``smp_i_data``
     - in
     - 256
     - ``clk_core``
     - north
     - input frame, same layout
   * - ``smp_i_valid``
     - in
     - 1
     - ``clk_core``
     - north
     - high for one cycle per input frame
   * - ``lnk_i_data``
     - in
     - 32
     - ``clk_link``
     - south
     - inbound event
   * - ``lnk_i_valid``
     - in
     - 1
     - ``clk_link``
     - south
     - inbound valid
   * - ``lnk_i_ready``
     - out
     - 1
     - ``clk_link``
     - south
     - inbound ready
   * - ``lnk_o_data``
     - out
     - 32
     - ``clk_link``
     - south
     - outbound event
   * - ``lnk_o_valid``
     - out
     - 1
     - ``clk_link``
     - south
     - outbound valid
   * - ``lnk_o_ready``
     - in
     - 1
     - ``clk_link``
     - south
     - outbound ready
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``clk_apb``
     - west
     - APB control
   * - ``apb_paddr``
     - in
     - 13
     - ``clk_apb``
     - west
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``clk_apb``
     - west
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``clk_apb``
     - west
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``clk_apb``
     - west
     - transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - ``clk_apb``
     - west
     - transfer error, valid with ``apb_pready``
   * - ``clk_core``
     - in
     - 1
     - none
     - west
     - core clock
   * - ``clk_link``
     - in
     - 1
     - none
     - west
     - link clock, asynchronous
   * - ``clk_apb``
     - in
     - 1
     - none
     - west
     - APB clock, asynchronous
   * - ``clk_scan``
     - in
     - 1
     - none
     - west
     - scan clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - asynchronous reset, active low
   * - ``tst_mode``
     - in
     - 1
     - static
     - west
     - 0 functional, 1 test
   * - ``tst_scan_en``
     - in
     - 1
     - ``clk_scan``
     - west
     - scan shift enable
   * - ``tst_si``
     - in
     - 8
     - ``clk_scan``
     - west
     - scan chain inputs
   * - ``tst_so``
     - out
     - 8
     - ``clk_scan``
     - west
     - scan chain outputs; connected at scan stitching (the specification, section 12), after which they show each chain's last flop in every mode
   * - ``tst_cap_core``
     - in
     - 1
     - asynchronous
     - west
     - capture request for ``u_occ_core``
   * - ``tst_cap_link``
     - in
     - 1
     - asynchronous
     - west
     - capture request for ``u_occ_link``

Channel c's 32 frame pins lie on the north edge within the c-th sixteenth of the width.
Link pins lie on the south edge between ``u_qin`` and ``u_qout``.
Every output is driven by a flop, and no input reaches an output in the same cycle.
Modes and the clocks that each domain takes in them are given in the specification, section 11.

2. Event format
---------------

Events have the same format in both directions.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[31:28]``
     - ``chan``
     - channel, 0 to 15
   * - ``[27:16]``
     - ``step``
     - signed step height, two's complement
   * - ``[15:10]``
     - ``index``
     - sample index, modulo 64
   * - ``[9:0]``
     - ``frac``
     - fraction of a sample, in units of 1/1024

The event's time is ``index + frac/1024`` samples.
A sample period is 32 core cycles, one frame.
Outbound events carry ``step`` = +1 (``12'h001``) for a rising crossing and -1 (``12'hfff``) for a falling one.
The first sample that an inbound edge affects is given in the specification, section 2.

3. Handshakes
-------------

3.1 Inbound link
~~~~~~~~~~~~~~~~

A word is transferred in each ``clk_link`` cycle in which ``lnk_i_valid`` and ``lnk_i_ready`` are both high.
``lnk_i_valid`` and ``lnk_i_data`` must hold until accepted.
``lnk_i_ready`` is a flop output: it does not depend on ``lnk_i_valid`` in the same cycle, and it may be high while ``lnk_i_valid`` is low.
While it stays high, one word is accepted in every ``clk_link`` cycle with ``lnk_i_valid`` high.

``lnk_i_ready`` is low in the following cases and high otherwise, from the ``clk_link`` edge after the last of them ends:

- while the link domain is in reset;
- while the core domain is in reset, has not finished its accumulator clear, or has ``ENABLE`` at 0, as seen through a two-flop synchronizer from the core flag ``core_ready``;
- while the count of entries queued behind the head register (the specification, section 6.1) reaches N, the threshold of the specification, section 6.6, which ``INFO`` reports.

3.2 Outbound link
~~~~~~~~~~~~~~~~~

A word is transferred in each ``clk_link`` cycle in which ``lnk_o_valid`` and ``lnk_o_ready`` are both high.
``lnk_o_valid`` and ``lnk_o_data`` hold until accepted.
Both are flop outputs; ``lnk_o_ready`` does not reach them in the same cycle, and it may be high while ``lnk_o_valid`` is low.
Events leave in the order in which they were written to ``u_qout`` (the specification, section 7.3); one can leave in every ``clk_link`` cycle.

``u_qout`` takes an event while the core side counts fewer than 256 events behind its head register.
With ``lnk_o_ready`` held low, 258 events wait: 256 behind the head register, the head register, and the ``lnk_o`` output register.
Room that the link frees is seen on the core side through the pointer synchronizer, two or three ``clk_core`` edges later.

3.3 Output frames
~~~~~~~~~~~~~~~~~

While the block runs, the frame of sample s, drained in period k (the specification, section 5), appears on ``smp_o_data`` with ``smp_o_valid`` high for one cycle in period k+1, at ``f`` = 8.
``smp_o_data`` changes only in the cycle in which ``smp_o_valid`` is high, and holds the frame until the next one.
So frames follow each other exactly 32 cycles apart.

When the block starts running after the clear that ``ENABLE`` rising starts, period 0 begins in the first cycle in which ``CLEAR_BUSY`` is low; ``smp_o_valid`` for the frame of sample 0 is high 40 cycles after that cycle.
While the block is not running, ``smp_o_valid`` stays low, except as section 5.2 gives for ``ENABLE`` falling, and ``smp_o_data`` holds the last frame.

3.4 Input frames
~~~~~~~~~~~~~~~~

``smp_i_valid`` is high for one cycle per input frame, and ``smp_i_data`` is taken in that cycle.
``smp_i_data`` in other cycles is ignored.
Input frames must be at least 16 core cycles apart.
A frame is used only while ``XDET_ENABLE`` is 1 and the core domain is out of reset; others are ignored and not counted in ``IN_INDEX``.
The time from an input frame to its events on ``lnk_o`` is not specified.

4. APB access
-------------

An access phase is a run of ``clk_apb`` cycles in which ``apb_psel`` and ``apb_penable`` are both high.
``apb_paddr``, ``apb_pwdata`` and ``apb_pwrite`` are taken at the end of the first access-phase cycle; changes later in the access are ignored.
APB addresses are byte addresses.
Every access is a 32-bit word.

``apb_pready`` is registered and high for one cycle per access.
``apb_pslverr`` and ``apb_prdata`` are valid in that cycle and 0 in every other cycle.
``apb_prdata`` is 0 for a write and for a failed read.

.. list-table::
   :header-rows: 1

   * - access
     - ``apb_pready`` high in access-phase cycle
   * - fails at once
     - 2
   * - register access, ``KERNEL`` write and every error decided by the core (address, ``ENABLE``, read-only register) included
     - 7, eight ``clk_apb`` cycles with the setup phase
   * - ``THRESH`` read (1 core cycle more) and ``KERNEL`` read (2 core cycles more)
     - 7 or 8
   * - time-out: no acknowledge seen by the 64th cycle
     - 65

An access answers with ``apb_pslverr`` high when:

- the address is not in the register map of section 5;
- the address's bits ``[1:0]`` are not 0;
- it writes ``LEVEL`` or reads or writes ``KERNEL`` while ``ENABLE`` is 1;
- it writes a read-only register other than a counter (``STATUS``, ``INFO``);
- the core domain is in reset (section 6), at once;
- the core side has not answered within 64 ``clk_apb`` cycles of the access phase's first cycle (time-out);
- an earlier, timed-out access is still outstanding, at once.

A failed write changes nothing, except a timed-out one, which can still take effect once the core answers.
A timed-out access stays outstanding until the core's late answer arrives, which is discarded (the specification, section 10.2).
Until then every access fails at once.
So every access gets its own answer or an error, and a timed-out write may take effect later.

5. Registers
------------

5.1 Register map
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 18 38

   * - offset
     - name
     - access
     - reset value
     - fields
   * - ``0x000``
     - ``CTRL``
     - RW
     - ``0x00000000``
     - ``[0]`` ``ENABLE``, ``[1]`` ``XDET_ENABLE``; other bits ignored on write, read 0
   * - ``0x004``
     - ``STATUS``
     - RO
     - ``0x00000001`` during the clear after reset, then ``0x00000000``
     - ``[0]`` ``CLEAR_BUSY``, ``[1]`` ``RUNNING``, ``[5:2]`` ``STOPPED`` (sticky, one bit a counter: ``[2]`` ``EDGE_COUNT``, ``[3]`` ``LATE_COUNT``, ``[4]`` ``XOUT_COUNT``, ``[5]`` ``XDROP_COUNT``), ``[13:8]`` ``SAMPLE`` (drain sample s), ``[21:16]`` ``IN_INDEX`` (next input frame index)
   * - ``0x008``
     - ``INFO``
     - RO
     - ``0x00022402`` at ``LANES`` = 2
     - ``[3:0]`` ``LANES``, ``[15:8]`` N, ``[23:16]`` W
   * - ``0x010``
     - ``EDGE_COUNT``
     - RO, a write clears
     - ``0x00000000``
     - events popped, taken or late, 32 bits; stops at ``0xFFFFFFFF``
   * - ``0x014``
     - ``LATE_COUNT``
     - RO, a write clears
     - ``0x00000000``
     - late events, 32 bits; stops at ``0xFFFFFFFF``
   * - ``0x018``
     - ``XOUT_COUNT``
     - RO, a write clears
     - ``0x00000000``
     - outbound events written to ``u_qout``, 32 bits; stops at ``0xFFFFFFFF``
   * - ``0x01c``
     - ``XDROP_COUNT``
     - RO, a write clears
     - ``0x00000000``
     - outbound events dropped, 32 bits; stops at ``0xFFFFFFFF``
   * - ``0x020``
     - ``HTW_MAX``
     - RO, a write clears
     - ``0x00000000``
     - ``[7:0]`` largest ``head_to_write`` since cleared, in core cycles (the specification, section 6.7)
   * - ``0x040 + 4c``
     - ``THRESH[c]``
     - RW
     - ``0x00000000``
     - ``[15:0]`` ``high``, ``[31:16]`` ``low``, signed
   * - ``0x080 + 4c``
     - ``LEVEL[c]``
     - RW; write only while ``ENABLE`` is 0
     - ``0x00000000``
     - ``[19:0]`` held level, signed; reads sign-extended
   * - ``0x1000 + 0x400b + 4w``
     - ``KERNEL[b][w]``
     - RW; only while ``ENABLE`` is 0
     - not reset
     - kernel bank b, word w (the specification, section 3)

The map holds no other address; ``0x00c``, ``0x024`` to ``0x03c`` and ``0x0c0`` to ``0xffc`` fail.
``RUNNING`` is ``ENABLE`` and not ``CLEAR_BUSY``.
The counters ``EDGE_COUNT``, ``LATE_COUNT``, ``XOUT_COUNT`` and ``XDROP_COUNT`` stop at ``0xFFFFFFFF`` (change C-1, the specification, section 9.1).
An event that arrives while its counter stands at ``0xFFFFFFFF`` is not counted and sets the counter's ``STOPPED`` bit.
A write to a counter clears the counter and its ``STOPPED`` bit, and no other bit.
The data of a write to a counter or ``HTW_MAX`` is ignored.
``STOPPED`` is 0 after reset.
A ``LEVEL`` write takes bits ``[19:0]`` of its data.

5.2 Side effects
~~~~~~~~~~~~~~~~

- ``ENABLE`` rising starts the accumulator clear and restarts the frame counter at sample 0 once it ends. ``CLEAR_BUSY`` is high for 257 cycles from the cycle after the core performs the write. During the clear the frame counter stands at f = 0, s = 0, with every ``d_c`` at 63 (the specification, section 5). Levels keep their values.
- While ``ENABLE`` is 0 the frame counter holds, so ``SAMPLE`` keeps the drain sample of the period in which ``ENABLE`` fell.
- ``ENABLE`` written 0 stops the frame counter and the drain at once, drops the edges in flight and any partly filled frame, and flushes ``u_qin`` (the specification, section 6.1). ``smp_o_valid`` stays low, except for a frame whose f = 8 falls in the cycle after the one in which the core performs the write. Accumulator operations already inside a bank finish there; the clear at the next ``ENABLE`` removes them.
- ``XDET_ENABLE`` written 0 drops crossings not yet divided and every division in flight. ``IN_INDEX`` restarts at 0 and stays 0 while ``XDET_ENABLE`` is 0. The first input frame after ``XDET_ENABLE`` rises only sets the detector's state (the specification, section 7.1).
- A ``LEVEL[c]`` write sets the held level of channel c (the specification, section 6.5).

6. Resets
---------

``rst_n`` is asynchronous and active low.
Each of the core, link and APB domains has its own synchronizer, which asserts at once and releases after two edges of its clock.
A domain whose clock is stopped stays in reset after ``rst_n`` rises.
When ``tst_mode`` is 1 the synchronizers are bypassed.
The clock controllers have reset synchronizers of their own, which test mode does not bypass (the specification, section 11.1).

6.1 What each domain's reset does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - domain
     - in reset
     - after reset
   * - core
     - no pop; ``smp_o_valid`` low and ``smp_o_data`` 0; slices ignore ``smp_i_valid``; ``lnk_i_ready`` low (through ``core_ready``); APB accesses fail at once
     - accumulator clear of 256 cycles from the release of the core domain's reset synchronizer, with ``CLEAR_BUSY`` high until it ends, all four banks in parallel; ``ENABLE`` is 0, so nothing runs until software sets it (which clears again)
   * - link
     - ``lnk_i_ready`` low; ``lnk_o_valid`` low and ``lnk_o_data`` 0
     - both queues' link-side pointers are 0; the core side holds its own until its reset too
   * - APB
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` low
     - idle; accesses fail at once until the APB side sees the core domain out of reset through a two-flop synchronizer on the APB clock, at the earliest two edges after its own release

All domains share ``rst_n``, so pointers of both sides are reset together.
Kernel banks keep their contents over a reset.

6.2 Minimum reset
~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 4 periods of the slowest running functional clock (80 ns with ``clk_apb`` running).
Every register, pointer synchronizer and handshake flag is cleared within that time.

7. Requests that meet
---------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - A counter or ``HTW_MAX`` written in the cycle in which it would count or take a new value
     - The write wins: the register reads 0 afterwards, and the event of that cycle is not counted.
   * - An event while its counter stands at ``0xFFFFFFFF``
     - The counter stays at ``0xFFFFFFFF`` and its ``STOPPED`` bit in ``STATUS`` is set (change C-1).
   * - A counter written in the cycle in which an event arrives while it stands at ``0xFFFFFFFF``
     - The write wins: the counter reads 0 afterwards and its ``STOPPED`` bit is 0.
   * - A ``THRESH[c]`` write and an input frame
     - ``smp_i_data`` is registered at each slice, and the frame is compared one cycle after ``smp_i_valid``. The write reaches the slice one cycle after the core performs it. So a frame whose ``smp_i_valid`` falls in the cycle in which the core performs the write, or earlier, uses the old thresholds; a later frame uses the new ones.
   * - A ``LEVEL`` write, or a ``KERNEL`` read or write, while ``ENABLE`` is 1
     - Error; nothing changes. So the drain's level update and the lanes' kernel reads never meet an APB access. A ``LEVEL`` read while ``ENABLE`` is 1 returns the level of the cycle in which the core performs it.
   * - ``ENABLE`` written 1 while it is 1, during a clear or not
     - Nothing.
   * - ``ENABLE`` written 0 during the clear after a reset or after ``ENABLE`` rose
     - The clear runs to its end; ``CLEAR_BUSY`` stays high until then. The rest is as section 5.2 gives for ``ENABLE`` written 0.
   * - ``ENABLE`` written 1 while a clear runs with ``ENABLE`` at 0 (the clear after a reset, or one whose ``ENABLE`` was written 0 since)
     - The clear restarts at word 0, as for ``ENABLE`` rising (section 5.2).
   * - ``ENABLE`` written 0 with edges queued or in flight
     - Section 5.2 drops the edges in flight, one popped in the cycle in which the core performs the write included; they stay counted in ``EDGE_COUNT`` and ``LATE_COUNT``. Events flushed from ``u_qin`` are not counted (the specification, section 6.1).
   * - ``lnk_i_valid`` while the core domain is in reset, clearing, or has ``ENABLE`` at 0
     - ``lnk_i_ready`` is low (section 3.1) and no word is accepted. ``core_ready`` follows ``RUNNING`` one core cycle later, and ``lnk_i_ready`` falls at the third or fourth ``clk_link`` edge after ``core_ready`` falls; words accepted in between while ``ENABLE`` is 0 are flushed from ``u_qin`` and not counted.
   * - ``XDET_ENABLE`` written 0 with crossings pending or divisions in flight
     - Section 5.2 drops them. The event whose division ends in the cycle in which the core performs the write is still written to ``u_qout``, or dropped if it is full, in the next cycle, and counted; nothing is written after that.
   * - ``XDET_ENABLE`` written 1 and an input frame
     - A frame whose ``smp_i_valid`` falls in the cycle in which the core performs the write, or later, is the first frame (index 0, state only). An earlier frame is ignored.
   * - A crossing of a channel not yet taken by the detector, and a newer crossing of the same channel
     - The newer one replaces it. With input frames at least 16 cycles apart this cannot happen. A newer crossing that arrives in the cycle in which the detector takes the older one is kept, and both are divided.
   * - An outbound event and a full ``u_qout``
     - The event is dropped and ``XDROP_COUNT`` is incremented; nothing else stalls (the specification, section 7.3).
   * - A link-side pop and a core-side push of ``u_qout``, or a link-side push and a core-side pop of ``u_qin``, in the same cycle
     - Both take effect; the order is free. Each side sees the other's pointer through a two-flop synchronizer, so it sees room and entries late, never early.
   * - An APB access while the core domain is in reset
     - It fails at once. The APB side sees the core reset state through a two-flop synchronizer on its clock.
   * - A core reset during an APB access that waits for the core
     - The access gets no answer while ``rst_n`` is low, since ``rst_n`` resets the APB domain too. Its request falls, and the core does not perform the access after its own reset. ``rst_n`` resets the APB domain as well: ``apb_pready`` stays low until the APB domain leaves reset, and an access phase still held then is taken as a new access, which fails at once while the APB side sees the core domain in reset.
   * - A timed-out access whose late answer arrives
     - The answer is discarded. Accesses fail at once until the APB side has seen it. The next access waits for the core to drop its acknowledge, so it can end up to 2 ``clk_apb`` cycles later than section 4 gives.
   * - Two edges for one channel and sample
     - Both residuals are added to the same accumulator words, forwarded without a stall (the specification, section 6.4), and both steps to the same pending slot (section 6.5). The frame holds their sum; the order of the two edges is free.
   * - An edge and the drain of its first sample
     - The class of the specification, section 6.2, tested at the edge's first issue cycle, decides: a taken edge's first tap is written before the drain reads the sample, and a late edge's step goes to the next undrained sample. A tap and the drain on one word are forwarded (section 6.4); a step never meets the clear of its pending slot (section 6.5).
   * - A second ``tst_cap_core`` (or ``tst_cap_link``) request whose synchronized rising edge comes before the first request's two pulses end
     - The counter reloads with 2: the gate stays open for two more cycles from that edge.
   * - ``tst_cap_core`` and ``tst_cap_link`` in one window
     - Not allowed: the two controllers are armed in separate windows (the specification, section 11.1).
