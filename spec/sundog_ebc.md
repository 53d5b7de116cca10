# Sundog-EBC specification

Sundog-EBC converts edge events from the emulator link into sampled waveforms, and sampled waveforms back into edge events. Inbound, each event is a level step on one of 16 channels at a time with 10 fractional bits. The block adds a band-limited step residual around that time into a ring of per-channel accumulators, adds the channel's held level, and sends one 256-bit frame of 16 signed 16-bit samples every 32 core cycles. Outbound, it compares each input frame with per-channel hysteresis thresholds and returns a timed event for each crossing.

The block is one flat level, `sundog_ebc`, with ten 256x32 SRAMs, in IHP SG13G2. The core clock runs at 142.9 MHz (6.998 ns).

## 1. Ports

| port | dir | width | edge | clock | description |
|---|---|---|---|---|---|
| `smp_o_data` | out | 256 | north | `clk_core` | output frame; channel c is bits `[16c+15:16c]`, signed |
| `smp_o_valid` | out | 1 | north | `clk_core` | high for one cycle per frame |
| `smp_i_data` | in | 256 | north | `clk_core` | input frame, same layout |
| `smp_i_valid` | in | 1 | north | `clk_core` | high for one cycle per input frame |
| `lnk_i_data` | in | 32 | south | `clk_link` | inbound event |
| `lnk_i_valid` | in | 1 | south | `clk_link` | inbound valid |
| `lnk_i_ready` | out | 1 | south | `clk_link` | inbound ready |
| `lnk_o_data` | out | 32 | south | `clk_link` | outbound event |
| `lnk_o_valid` | out | 1 | south | `clk_link` | outbound valid |
| `lnk_o_ready` | in | 1 | south | `clk_link` | outbound ready |
| `apb_psel`, `apb_penable`, `apb_pwrite` | in | 1 | west | `clk_apb` | APB control |
| `apb_paddr` | in | 13 | west | `clk_apb` | byte address |
| `apb_pwdata` | in | 32 | west | `clk_apb` | write data |
| `apb_prdata` | out | 32 | west | `clk_apb` | read data |
| `apb_pready` | out | 1 | west | `clk_apb` | transfer done |
| `apb_pslverr` | out | 1 | west | `clk_apb` | transfer error, valid with `apb_pready` |
| `clk_core` | in | 1 | west | | core clock, 142.9 MHz |
| `clk_link` | in | 1 | west | | link clock, 125 MHz, asynchronous |
| `clk_apb` | in | 1 | west | | APB clock, 50 MHz, asynchronous |
| `clk_scan` | in | 1 | west | | scan clock, 25 MHz |
| `rst_n` | in | 1 | west | | asynchronous reset, active low |
| `tst_mode` | in | 1 | west | static | 0 functional, 1 test |
| `tst_scan_en` | in | 1 | west | `clk_scan` | scan shift enable |
| `tst_si` | in | 8 | west | `clk_scan` | scan chain inputs |
| `tst_so` | out | 8 | west | `clk_scan` | scan chain outputs; driven low in the RTL, connected at scan stitching, after which they show each chain's last flop in every mode |
| `tst_cap_core` | in | 1 | west | asynchronous | capture request for `u_occ_core` |
| `tst_cap_link` | in | 1 | west | asynchronous | capture request for `u_occ_link` |

Channel c's 32 frame pins lie on the north edge within the c-th sixteenth of the width. Link pins lie on the south edge between `u_qin` and `u_qout`.

Both valid/ready ports transfer a word in each cycle where valid and ready are both high. `lnk_i_valid` and `lnk_i_data` must hold until accepted. `lnk_o_valid` and `lnk_o_data` hold until accepted.

## 2. Event format

Events have the same format in both directions.

| bits | field | meaning |
|---|---|---|
| `[31:28]` | `chan` | channel, 0 to 15 |
| `[27:16]` | `step` | signed step height, two's complement |
| `[15:10]` | `index` | sample index, modulo 64 |
| `[9:0]` | `frac` | fraction of a sample, in units of 1/1024 |

The event's time is `index + frac/1024` samples. A sample period is 32 core cycles, one frame. Outbound events carry `step` = +1 (`12'h001`) for a rising crossing and -1 (`12'hfff`) for a falling one.

### Sample and phase of an inbound edge

The first sample that an edge affects is the first sample at or after its time:

- `n0 = index` when `frac = 0`, otherwise `n0 = (index + 1) mod 64`.
- `phi = (1024 - frac) mod 1024` is the time from the edge to sample `n0`, in 1/1024 of a sample.
- `phase = phi[9:5]` and `weight = phi[4:0]`.

Example: an edge stamped 10.25 (`index` 10, `frac` 256) has `n0` = 11 and `phi` = 768, so `phase` = 24 and `weight` = 0. Sample 11 then receives the residual 0.75 samples after the edge.

## 3. Arithmetic of the step residual

### Kernel

The kernel is a minimum-phase band-limited step residual, sampled at 32 phases of 32 taps. Coefficient `coef[p][j]` is the residual at time `j + p/32` samples after the edge, in Q1.15 (signed 16 bits, -1.0 = -32768). Each kernel word also stores the slope to the next phase, `slope[p][j] = coef[p+1][j] - coef[p][j]`, with phase 32 of tap j meaning phase 0 of tap j+1. The residual after tap 31 is 0, so `slope[31][31] = -coef[31][31]`. Software computes and loads both. The block uses the stored slope as given, without checking it.

Tap j of phase p lives in kernel bank `j mod 4`, word `8p + j div 4`. The word is `{coef[15:0], slope[15:0]}`.

### Lane arithmetic

For each tap j of an edge with step s (12 bits signed), phase p and weight w:

1. Interpolate: `k = coef + ((slope * w) >>> 5)`, with `slope * w` a 21-bit signed product and `>>>` an arithmetic shift (floor). `k` is 17 bits signed.
2. Scale: `m = k * s`, 29 bits signed, with 15 fraction bits.
3. Round by 7 bits: `r = (m + 64) >>> 7`, 22 bits signed, with 8 fraction bits.

Tap j is added to sample `n0 + j` (modulo 64) of the edge's channel.

### Sums

Each accumulator word holds a 24-bit two's-complement sum with 8 fraction bits, in step units. It holds +/-32,768 step units. A sum wraps modulo 2^24 when it overflows, which the traffic of section 8 does not reach: three edges of step 2047 within one sample, each with a coefficient near -1, add about -1.6 million, against a range of +/-8.4 million.

### Output sample

When sample n of channel c is drained:

1. `level[c] = sat20(level[c] + pend[c][n])`, where `pend` is the sum of the steps of the edges whose level step falls at sample n (section 6.5).
2. `y = sat16(level[c] + ((sum + 128) >>> 8))`, where `sum` is the 24-bit accumulator word. The level is aligned to 8 fraction bits, added, rounded half up to an integer and saturated to 16 bits.
3. The word is written back as 0.

`sat20` clamps to [-524288, 524287], `sat16` to [-32768, 32767]. The addition in step 2 is exact (21 bits) before saturation.

## 4. Memories

All ten SRAMs are 256x32. Each sits behind a wrapper that ties the BIST inputs inactive, ties `A_DLY` and `B_DLY` to 1, writes all bits (`BM` all ones) and holds `MEN` low while `tst_scan_en` is 1.

| instance | macro | clocks | content |
|---|---|---|---|
| `u_ker0` to `u_ker3` `/u_ram` | `RM_IHPSG13_1P_256x32_c2_bm_bist` | `clk_core` | kernel banks |
| `u_acc0` to `u_acc3` `/u_ram` | `RM_IHPSG13_2P_256x32_c2_bm_bist` | `clk_core` on both ports | accumulator banks; port A reads, port B writes |
| `u_qin/u_ram` | `RM_IHPSG13_2P_256x32_c2_bm_bist` | A `clk_link` (write), B `clk_core` (read) | inbound queue |
| `u_qout/u_ram` | `RM_IHPSG13_2P_256x32_c2_bm_bist` | A `clk_core` (write), B `clk_link` (read) | outbound queue |

Read data of the SRAMs arrives 5.3 ns after the clock at the slow corner. Every read is captured in a register at the macro's pins before any logic.

### Accumulator layout

Sample n (modulo 64) of channel c lives in bank `(n + c) mod 4`, word `16c + n div 4`. Bits `[23:0]` hold the sum, and `[31:24]` are written 0. Given c, bank and word together identify n, so two operations hit the same word only for the same channel and sample.

## 5. Frame timing and the drain

When the block is running (section 9), the frame counter counts core cycles `f` = 0 to 31 in period `k` = 0, 1, 2, and so on. The drain reads sample `s = k mod 64` during period k.

The drain takes exactly four cycles a frame, at `f` = 4, 12, 20 and 28. In drain cycle `q` (`f = 8q + 4`) it reads and clears channels `4q` to `4q+3`, one from each bank: bank b gives channel `4q + ((b - s) mod 4)`. No tap group issues in a drain cycle.

The drained values pass through the same accumulator pipeline as taps (section 6.3) and through the output arithmetic of section 3. Frame s appears on `smp_o_data` with `smp_o_valid` high for one cycle in period k+1, at `f` = 8. `smp_o_data` holds the frame until the next one. So frames follow each other exactly 32 cycles apart.

`d_c(t)` is the last sample of channel c whose drain cycle lies before cycle t. With drain group `q = c div 4`, a cycle t in period k has `d_c(t) = k` when `f(t) > 8q + 4`, and `k - 1` otherwise (modulo 64). Before the channel's first drain, `d_c` is 63.

## 6. Inbound path

### 6.1 Link receiver and inbound queue

`ebc_link_rx` registers each accepted event and writes it into `u_qin` on `clk_link`. `u_qin` crosses to `clk_core` with Gray pointers through two-flop synchronizers. On the core side a prefetched head register holds the oldest event, with its valid flag. The queue delivers one event a cycle to the scheduler while it holds entries.

The link side counts the entries queued behind the head register: words in the SRAM and words read ahead, but not the head itself. It adds the word in its register slice and the word accepted in the current cycle, so the queue holds at most N entries behind the head, N + 1 in all. `lnk_i_ready` is low:

- while the link domain is in reset;
- while the core domain is in reset, has not finished its accumulator clear, or has `ENABLE` at 0, as seen through a two-flop synchronizer from the core flag `core_ready`;
- while that count reaches N, the threshold of section 6.6.

From a handshake on `lnk_i` to the event standing in the head register takes 36 to 43 ns (6 to 7 core edges), depending on the phase of the two clocks: one link cycle to the SRAM write and the Gray pointer, two core edges in the synchronizer, one to issue the read, one to capture at the macro and one to load the head.

While `ENABLE` is 0 the core side reads and discards every entry of `u_qin`. Events that the link accepted before `ENABLE` fell are therefore dropped and not counted.

### 6.2 Window classes

For the event in the head register, the scheduler computes `n0` and predicts the cycle `I` at which its first tap group would issue if it were popped now: `I = P + 1` for a pop in cycle `P`. With `d = d_c(I)`:

| `(n0 - d) mod 64` | class | action |
|---|---|---|
| 1 to W | taken | popped; level step stored for sample `n0`; residual inserted |
| W+1 to 32 | early | waits in the head register, and so does every event behind it |
| 0, or 33 to 63 | late | popped; level step stored for sample `d + 1`; residual dropped; `LATE_COUNT` incremented |

W = 2 samples. The emulator's lead is under one sample, so W = 2 covers it with one sample of margin.

A taken edge's first tap is written before the drain reads sample `n0` for its channel, and its last tap (sample `n0 + 31 <= d + 33`) lies before the ring wraps at `d + 64`. A late edge writes no accumulator word, so it never touches another edge's samples.

### 6.3 Pipeline

A pop requires: the block running, the head valid, the class taken or late, a free in-flight slot for a taken edge, and cycle `P + 1` not a drain cycle. One event pops at most each cycle.

The scheduler keeps up to four taken edges in flight, in a slot queue in pop order. Each edge issues `G = ceil(32 / LANES)` tap groups, one a cycle. Group g sends tap `g*LANES + l` to lane l, for every lane whose tap is below 32. Issue priority in each cycle:

1. the drain, in a drain cycle;
2. the first group of the edge popped in the previous cycle;
3. the next group of the oldest edge in flight.

An edge leaves its slot when its last group issues.

For a group issued in cycle I:

| cycle | stage | work |
|---|---|---|
| I | issue | kernel bank address to the SRAMs |
| I+1 | kernel read | SRAM read; data into the kernel read register at the end of the cycle |
| I+2 | interpolate | `k` into a register |
| I+3 | scale | `k * step`, rounded; accumulator read address to port A |
| I+4 | rotate | each lane's product to the bank of its sample; accumulator read register |
| I+5 | add | bypass, 24-bit add, write on port B |

A drain cycle issued at T follows the same accumulator stages: read at T+3, add stage at T+5 (writes 0 and passes the sum on), output arithmetic at T+6.

Pop to first write takes 6 cycles (write in cycle P+6). With the rule that no pop happens before a drain cycle, the first group is never delayed.

The free-slot test uses the slot count at the start of cycle P, so a slot freed by a last group issued in P takes a pop from P+1 on. The step of a popped edge reaches its pending slot at the end of cycle P+1, and `EDGE_COUNT` and `LATE_COUNT` count in P+1.

### 6.4 Accumulate loop and bypass distances

Each bank sees at most one operation a cycle: lanes of one group hit different banks (consecutive samples of one channel lie in consecutive banks), only one group issues a cycle, and the drain issues alone.

An operation issued at I reads the word at the end of cycle I+3 and writes it at the end of cycle I+5. A second operation on the same word issued at I + delta reads it at the end of cycle I+delta+3:

| delta | read happens | correct value comes from |
|---|---|---|
| 1 | before the first write | write of one cycle ago (bypass 1) |
| 2 | in the same clock edge as the first write (undefined in the SRAM) | write of two cycles ago (bypass 2) |
| 3 or more | after the first write | the SRAM |

The add stage therefore compares its address with the two previous writes on its bank and takes the newer matching one, else the SRAM data. Edges on one channel closer than a kernel span, and groups of several edges in flight, are forwarded this way and never stalled. A tap and the drain on the same word meet only at delta of 1 or 2 with the tap first, and the drain then reads the forwarded sum.

### 6.5 Held level and pending steps

Each channel has a held level `level[c]`, 20 bits signed, and W = 2 pending slots `pend[c][n mod 2]`, 19 bits signed each. A pop adds the edge's step to slot `n0 mod 2` (taken) or `(d + 1) mod 2` (late). The drain of sample n reads slot `n mod 2` in its drain cycle and clears it. Only samples `d + 1` and `d + 2` are ever pending, so the two slots never alias. A slot gathers the steps of one sample over at most about 70 cycles, at most one a cycle, so 19 bits cannot overflow.

A pop in a drain cycle T can be a taken edge with `n0 = d + 2`, whose slot is the one that the drain clears in T. Its step lands at the end of T+1, after the clear, so it survives. No pop happens in T-1, so an add never meets the clear of its slot in one cycle.

Pending slots are 0 whenever the block is not running. Levels keep their values over `ENABLE` and are written only through `LEVEL[c]`.

### 6.6 Inbound threshold N

An accepted edge must reach the head before it has waited `32 - W` = 30 samples, so that a late edge cannot wrap into the window. Ahead of it stand at most N - 1 queued events, the head register, and four edges in flight: N + 4 edges. Each takes at most G issue cycles, and 28 of every 32 cycles issue groups. So

    (N + 4) * G * 32 / 28 <= 30 * 32,   N <= 30 * 28 / G - 4

We keep a margin of 12 edges for the pointer synchronizers' lag and the head's own wait, so `N = floor(840 / G) - 16`:

| `LANES` | G | N |
|---|---|---|
| 4 | 8 | 89 |
| 3 | 11 | 60 |
| 2 | 16 | 36 |

The traffic of section 8 also requires each event to arrive less than 32 - W samples after its own time.

### 6.7 Head-to-write latency

`head_to_write` counts the cycles from the first cycle in which an edge is in the head register with class taken, to the cycle of its first accumulator write. The block measures it for every taken edge and keeps the largest value in `HTW_MAX`.

A taken edge pops in its first cycle at the head unless the next cycle is a drain cycle (1 cycle) or all four slots are full. Pop to write is 6 cycles. So `head_to_write` is 6 or 7 cycles when a slot is free. The cap is 11. A stage added to fix timing spends this margin.

## 7. Outbound path

### 7.1 Channel slices

Each `ebc_chslice` holds, for its channel: the last input sample `x0`, its sample index, the hysteresis state (`above` or `below`), a pending crossing, and the channel's 16 bits of the output frame register behind `smp_o_data`. Thresholds `high` and `low` come from `THRESH[c]`, which the slice holds itself.

On each `smp_i_valid` while `XDET_ENABLE` is 1, with `x1` the new sample:

| condition | new state | crossing |
|---|---|---|
| first frame after reset or after `XDET_ENABLE` rises | `above` if `x1 >= high`, else `below` | none |
| state `below` and `x1 >= high` | `above` | rising, if `x0 < high` |
| state `above` and `x1 <= low` | `below` | falling, if `x0 > low` |
| otherwise | unchanged | none |

Then `x0` takes `x1`. A threshold change can move the state without a crossing in this way, and the divider never sees a zero or negative divisor.

Input frames are counted modulo 64 from 0, the first frame after `XDET_ENABLE` rises. Input frames must be at least 16 core cycles apart.

### 7.2 Crossing time

For a rising crossing `num = high - x0` and `den = x1 - x0`; for a falling one `num = x0 - low` and `den = x0 - x1`. Both are positive and `num <= den`, at most 65,535. The quotient

    q = ceil(num * 1024 / den)

lies in 1 to 1024 and is kept to 11 bits. The event's time is `index0 + q/1024`, where `index0` is the index of the frame that gave `x0`: `index = (index0 + q[10]) mod 64`, `frac = q[9:0]`. A crossing exactly at the new sample (`x1 = high`) gives q = 1024 and the time of that frame, with `frac` 0.

### 7.3 Detector and outbound queue

`ebc_xdet` takes the pending crossings in channel order, one a cycle, through a divider that accepts one division a cycle. With at most 16 crossings a frame, it finishes before the next frame. Each result is written to `u_qout`. If `u_qout` is full, the event is dropped and `XDROP_COUNT` is incremented; nothing else stalls. `XOUT_COUNT` counts events written. `ebc_link_tx` moves the queue head to `lnk_o_data` through a register slice.

## 8. Traffic for the stated figures

The figures below hold for this traffic, and the bench's workload and latency runs keep to it:

- inbound events in time-stamp order across channels;
- each event arrives less than one sample before its time, so its class is taken or early by at most one sample;
- on average at most one event per `40 / LANES` core cycles (10 at four lanes, 20 at two), with bursts of at most four back to back.

| figure | value | where |
|---|---|---|
| sustained edge interval, queue never empty | `G * 32 / 28` cycles (9.14 at four lanes) | workload run, saturated phase |
| head to first write | at most 11 cycles (6 or 7 by design) | every run, in the phases that keep to the traffic above |

The workload run also saturates the link to measure the edge interval. While the queue holds a backlog, `head_to_write` grows with it. The bench clears `HTW_MAX` once such a backlog has drained, and reports the largest value under the traffic above.

## 9. Registers

APB addresses are byte addresses. Every access is a 32-bit word. The registers live in the core domain (`ebc_regs`), except `THRESH[c]`, which channel slice c holds (section 7.1).

| address | name | access | fields |
|---|---|---|---|
| `0x000` | `CTRL` | RW | `[0]` `ENABLE`, `[1]` `XDET_ENABLE` |
| `0x004` | `STATUS` | RO | `[0]` `CLEAR_BUSY`, `[1]` `RUNNING`, `[13:8]` `SAMPLE` (drain sample s), `[21:16]` `IN_INDEX` (next input frame index) |
| `0x008` | `INFO` | RO | `[3:0]` `LANES`, `[15:8]` N, `[23:16]` W |
| `0x010` | `EDGE_COUNT` | RO, a write clears | events popped, taken or late, 32 bits |
| `0x014` | `LATE_COUNT` | RO, a write clears | late events, 32 bits |
| `0x018` | `XOUT_COUNT` | RO, a write clears | outbound events written to `u_qout` |
| `0x01c` | `XDROP_COUNT` | RO, a write clears | outbound events dropped |
| `0x020` | `HTW_MAX` | RO, a write clears | largest `head_to_write` since cleared, in core cycles |
| `0x040 + 4c` | `THRESH[c]` | RW | `[15:0]` `high`, `[31:16]` `low`, signed |
| `0x080 + 4c` | `LEVEL[c]` | RW; write only while `ENABLE` is 0 | `[19:0]` held level, signed; reads sign-extended |
| `0x1000 + 0x400b + 4w` | `KERNEL[b][w]` | RW; only while `ENABLE` is 0 | kernel bank b, word w |

All registers reset to 0, except the read-only `INFO`. `RUNNING` is `ENABLE` and not `CLEAR_BUSY`.

An access answers with `apb_pslverr` high when:

- the address is not in the table;
- it writes `LEVEL` or reads or writes `KERNEL` while `ENABLE` is 1;
- it writes a read-only register other than a counter;
- the core domain is in reset (section 10), at once;
- the core side has not answered within 64 `clk_apb` cycles of the access phase's first cycle (time-out);
- an earlier, timed-out access is still outstanding (section 10.2).

A failed write changes nothing, except a timed-out one, which can still take effect once the core answers. A failed read returns 0. An address whose bits `[1:0]` are not 0 fails. Unused `CTRL` bits are ignored on write and read 0. `HTW_MAX` is 8 bits wide.

`apb_pready` is registered. An access that fails at once ends in its second access-phase cycle. A time-out ends the access in its 65th access-phase cycle when no acknowledge was seen by the 64th. A register access ends in its seventh access-phase cycle, eight `clk_apb` cycles with the setup phase. A `THRESH` read takes 1 core cycle more and a kernel access 3, which can add one `clk_apb` cycle.

Order where requests meet:

- `ENABLE` rising starts the accumulator clear and restarts the frame counter at sample 0 once it ends; writing 1 while `ENABLE` is already 1 does nothing. `CLEAR_BUSY` is high for 257 cycles after the write takes effect. During the clear the frame counter stands at f = 0, s = 0, with every `d_c` at 63. Pending slots clear. Levels keep their values.
- While `ENABLE` is 0 the frame counter holds, so `SAMPLE` keeps the last sample drained.
- `ENABLE` written 0 stops the frame counter and the drain at once, drops the edges in flight and any partly filled frame, and flushes `u_qin`. `smp_o_valid` stays low, except for a frame whose `f` = 8 falls in the cycle in which `ENABLE` falls. Accumulator operations already inside a bank finish there; the clear at the next `ENABLE` removes them.
- A counter written in the same cycle as it would count takes the write (it reads 0 afterwards).
- `smp_i_data` is registered at each slice, and the frame is compared one cycle after `smp_i_valid`. A `THRESH[c]` write takes effect one cycle after the core performs it, so a frame whose `smp_i_valid` falls in that cycle still uses the old thresholds.
- A crossing not yet taken by the detector is replaced by a newer one of the same channel. With input frames at least 16 cycles apart this cannot happen.
- `XDET_ENABLE` written 0 drops crossings not yet divided and every division in flight; nothing is written to `u_qout` from the next cycle on. `IN_INDEX` restarts at 0.
- A core reset during an APB access that waits for the core ends it at once with `apb_pslverr`. The request stays up as after a time-out; the core performs it after its reset and that answer is discarded.

## 10. Resets

`rst_n` is asynchronous and active low. Each of the core, link and APB domains has its own synchronizer, which asserts at once and releases after two edges of its clock. A domain whose clock is stopped stays in reset after `rst_n` rises. When `tst_mode` is 1 the synchronizers are bypassed.

Minimum reset: `rst_n` low for at least 4 periods of the slowest running functional clock (80 ns with `clk_apb` running). Every register, pointer synchronizer and handshake flag is cleared within that time.

### 10.1 What each domain's reset does

| domain | in reset | after reset |
|---|---|---|
| core | no pop; `smp_o_valid` low; slices ignore `smp_i_valid`; `lnk_i_ready` low (through `core_ready`); APB accesses fail at once | accumulator clear of 256 cycles, all four banks in parallel; `ENABLE` is 0, so nothing runs until software sets it (which clears again) |
| link | `lnk_i_ready` low; `lnk_o_valid` low | both queues' link-side pointers are 0; the core side holds its own until its reset too |
| APB | `apb_pready` low | idle |

All domains share `rst_n`, so pointers of both sides are reset together. Kernel banks keep their contents over a reset.

### 10.2 APB crossing

`ebc_apb` holds address, data and direction in registers and raises a request level towards the core. The core side (`ebc_regs`) sees it through a two-flop synchronizer, performs the access, and raises an acknowledge level with its read data and error flag held. The APB side sees the acknowledge through a two-flop synchronizer, ends the transfer, and drops the request; the core drops the acknowledge when it sees the request low. A new request starts only when both levels are low.

A time-out ends the APB transfer with `apb_pslverr`, but the request stays up, with its held data, until the late acknowledge arrives and the handshake completes. That acknowledge is discarded. Until then every access fails at once with `apb_pslverr`. So every access gets its own answer or an error, and a timed-out write may take effect later.

A synchronized copy of the core reset makes accesses fail at once while the core domain is in reset.

## 11. Clocks and modes

| clock | period | domain |
|---|---|---|
| `clk_core` | 6.998 ns | scheduler, lanes, accumulators, drain, slices, detector, registers, queue core ports |
| `clk_link` | 8.0 ns | link receiver and transmitter, queue link ports |
| `clk_apb` | 20 ns | APB slave and its synchronizers |
| `clk_scan` | 40 ns | every scanned flop in shift; the APB domain in capture |

| mode | `tst_mode` | `tst_scan_en` | core and link domains | APB domain |
|---|---|---|---|---|
| `func` | 0 | 0 | functional clocks | `clk_apb` |
| `shift` | 1 | 1 | `clk_scan` | `clk_scan` |
| `capture` | 1 | 0 | two pulses of the functional clock per request | `clk_scan` |

### 11.1 Clock controllers

`u_occ_core` and `u_occ_link` (`ebc_occ`) each have a clock gate (`sg13g2_lgcp_1`) on the functional clock followed by a clock multiplexer that selects `clk_scan` when `tst_mode` and `tst_scan_en` are both 1. With the input port buffer, at most three cells stand in the clock path. The gate is open while `tst_mode` is 0.

In capture mode the gate opens for exactly two functional cycles per request. `tst_cap_*` passes through a two-flop synchronizer on the free-running functional clock. Its rising edge loads a counter with 2. The gate enable is high while the counter is non-zero, and the counter counts down on each functional edge. The gate latches its enable while the clock is low, so the two pulses are whole periods, and no short pulse appears on entry or exit. The controllers' own flops are not scanned. They are reset through a reset synchronizer of their own on the functional clock, which test mode does not bypass. The two controllers are armed in separate windows.

`ebc_tclkmux` selects `clk_scan` for the APB domain whenever `tst_mode` is 1.

### 11.2 Crossings

| from | to | scheme |
|---|---|---|
| `u_qin` write pointer (link) | core | Gray code, two-flop synchronizer |
| `u_qin` read pointer (core) | link | Gray code, two-flop synchronizer |
| `u_qout` write pointer (core) | link | Gray code, two-flop synchronizer |
| `u_qout` read pointer (link) | core | Gray code, two-flop synchronizer |
| queue data (SRAM) | other domain | qualified by the synchronized pointers |
| `core_ready` (core) | link | two-flop synchronizer |
| APB request (APB) | core | two-flop synchronizer; address and data held |
| core acknowledge (core) | APB | two-flop synchronizer; read data held |
| core reset state (core) | APB | two-flop synchronizer |
| `rst_n` | each domain | reset synchronizer |
| `tst_cap_*` | controller | two-flop synchronizer |

Each crossing path is bounded by `set_max_delay -ignore_clock_latency` of one destination period, with `set_false_path -hold`.

## 12. Scan

Flops become `sg13g2_sdfrbp_*` after the floorplan. Eight chains are stitched by location after global placement, with lengths within 10% of each other. A lockup latch (`sg13g2_dllrq_1`, reset tied high) stands at every change of clock domain along a chain. No chain ends on a synchronizer's first stage. The clock controllers' flops are not scanned. `tst_si` and `tst_so` stand in the RTL, and `tst_so` is driven low until stitching.

## 13. Timing budgets

Slow corner (1.08 V, 125 C) with 5% OCV derates, early and late; hold also at the fast corner.

| item | figure |
|---|---|
| setup uncertainty | 3% of the period: 0.21 ns `clk_core`, 0.24 ns `clk_link`, 0.6 ns `clk_apb`, 1.2 ns `clk_scan` |
| hold uncertainty | 0.05 ns |
| `smp_*` input and output delay | 2.8 ns, from the mean clock arrival |
| `lnk_*` input and output delay | 4.0 ns |
| `apb_*` input and output delay | 11 ns |
| clock skew within a domain | 0.6 ns: 0.3 ns flop spread plus 0.3 ns SRAM offset |
| insertion delay | under 3.0 ns, controller included, every mode |
| scan ports `tst_si`, `tst_so`, `tst_scan_en` | 10 ns input and output delay on `clk_scan` in shift and capture; 2.8 ns on `clk_core` in func, where they idle |
| functional ports in shift | 10 ns on `clk_scan` |
| `apb_*` in capture | 11 ns on `clk_scan` |
| drivers and loads | every input, clocks included, driven by `sg13g2_buf_4`; every output loaded with 20 fF |
| design rules | maximum transition 1.0 ns, maximum fanout 8 |

Insertion budget for `clk_core`: port and controller 1.0 ns, feeder and trunk 0.8 ns, leaves 0.8 ns; 2.6 ns plus 5% derate is 2.73 ns.

## 14. Floorplan

The die is a 4:1 rectangle sized for 52% utilization, (standard cells + macros) / core, at the first full synthesis; the first estimate is about 3,250 x 810 um. Macros stand in two rows with their pins facing the logic between them: `u_acc0` to `u_acc3` in the upper row (R0), `u_acc3` at the east edge; `u_qin`, `u_qout`, `u_ker0`, `u_ker1` and `u_ker2` in the lower row (MX) on the south core edge; `u_ker3` (R0) face to face with `u_ker2` at the east end. A west zone of about 60 um holds the clock entry, both clock controllers, the APB slave, the reset synchronizers and the test logic. The 16 channel slices lie in a north band in channel order. Signals use Metal1 to Metal5; the power grid uses Metal5 and TopMetal1; TopMetal2 is left to the chip.

The accumulator row blocks Metal1 to Metal4 and Metal5 runs east-west, so every net between the north band and the engine band takes a channel between the accumulators or the west gap. The RTL keeps those nets to narrow buses: each slice holds its thresholds and its part of the output frame register, the crossing detector sits in the north band with the slices, and the drain sends one drain group's samples at a time. About 190 nets cross the row. The channels are sized from the nets that take them, at 2.5 usable tracks per um: 43, 94 and 40 um from west to east. The middle channel is wider than the plan's 30 to 40 um because the drain reads all four accumulators from mid-row and its frame bus and the register buses run up that channel. The link pins use a 48 um gap between `u_qin` and `u_qout`.

## 15. Review findings

| id | finding | fix | test or run | state |
|---|---|---|---|---|
| DR-1 | head-to-write counted from the pop exceeds 11 at the throughput limit | counted from head and in window; four edges in flight; first group next cycle; fixed drain cycles, no pop before one | `HTW_MAX` read in every run; workload and burst phases | bench |
| DR-2 | window tested at the pop misplaces tap 0 | window predicted at the first group's issue cycle, from the fixed drain cycles | window run: `n0 = d+1` arriving at each of 32 cycles; frames against the model | bench |
| DR-3 | accumulators not cleared after reset | 256-cycle clear after reset and on `ENABLE` | reset run; gate simulation from random and all-ones starts | bench, gatesim |
| DR-4 | APB hangs with the core clock stopped | error at once in core reset; 64-cycle time-out | APB core-stopped run | bench |
| DR-5 | queue wait wraps the sample index | N from section 6.6 | full-queue run | bench |
| DR-6 | pending-step store unbounded | W = 2 samples, 16 x 2 slots | window run with `n0 = d+W`, `d+W+1`; cell count | bench, synthesis |
| DR-7 | crossing quotient overflows 10 bits | 11-bit quotient carries into the index | crossing run with `x1` at each threshold | bench |
| DR-8 | chained core trunk spreads the taps | feeder to mid-strip, balanced tree | own skew report after the clock tree | flow |
| DR-9 | first floorplan does not fit | west zone, face-to-face kernels, rows checked at the 52% outline | trial floorplan and placement picture | flow |
| DR-10 | controller cost in the insertion budget | at most three cells; 1.0 + 0.8 + 0.8 ns | own insertion report | flow |
| R2-1 | scale of sums undefined; overflow with close edges | Q1.15 coefficients; products rounded by 7 bits; 8 fraction bits; level aligned before rounding | close-edges and saturation runs | bench |
| R2-2 | next APB access acknowledged after a time-out without effect | request held until the late acknowledge, which is discarded; accesses fail meanwhile | APB core-stopped run, write after time-out | bench |
| R2-3 | fraction-to-phase conversion moves edges the wrong way | `n0` and `phi` of section 2 | model tests; window run | model, bench |
| R2-4 | link accepts edges while the core is in reset or disabled | `lnk_i_ready` held low until `core_ready`; `u_qin` flushed while disabled | reset run with `clk_core` stopped; disable and enable in traffic | bench |
| R2-5 | divide by zero after a threshold change or the first frame | crossing only if `x0` lies on the far side; first frame only sets state | crossing run | bench |
