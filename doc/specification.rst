Consett-SYNC specification
==========================

Consett-SYNC is the post-sleep resynchronization correlator of the NB-IoT/LTE-M modem. After a long sleep the frame counters are restored from the sleep timer and are then uncertain by up to ±0.65 ms, with a carrier error of several kHz. The block captures a window of 4,096 samples, searches it over eight adjacent timing offsets at a time and sixteen frequency hypotheses, keeps the best offsets, checks the secondary sequence after a short second capture, and sends a 64-bit correction record with an interrupt.

The block is one flat hard macro, ``consett_sync``, in IHP SG13G2. The core clock ``clk`` runs at 138.24 MHz (72 times the 1.92 Msps sample rate) and the APB clock ``pclk`` at 48 MHz, asynchronous to it. The ports, registers and the record are given in the interface description. This document gives the arithmetic, the sequencing, the clocking and resets, the floorplan and the main sizes. The reference model in ``model/`` follows it bit for bit.

Signal formats
--------------

Samples
   A sample is one byte: I in bits 3..0 and Q in bits 7..4, each a 4-bit two's complement value (-8 to 7).

Taps
   A tap is two bits, ``b0`` for the real part and ``b1`` for the imaginary part. A bit of 0 means +1 and a bit of 1 means -1, so the tap is c = (1 - 2 b0) + j (1 - 2 b1). Reference word w holds taps 16w to 16w + 15 of its area, tap i of the word in bits 2i + 1 (``b1``) and 2i (``b0``).

Window
   Window sample n (0 to 4,095) is stored in bank (n >> 2) & 3, word n >> 4, byte n & 3 (bits 8(n & 3) + 7 down to 8(n & 3)). One read of the four banks returns 16 consecutive samples from any multiple of four.

Arithmetic
----------

All shifts below are arithmetic (floor), and every result is exact in the widths given.

Segment sum
   For a timing offset t (a window position) and segment s with start ``START[s]`` and taps c_s[0..127]

   S(t, s) = sum over k = 0..127 of x[t + START[s] + k] * conj(c_s[k])

   which is, per term, real I·cr + Q·ci and imaginary Q·cr - I·ci. Each part lies in [-2048, 2048] and is held in 13 bits.

Cover
   Segment s is negated when bit s of ``COVER`` is set: A = -S(t, s). The sum is negated, never the twiddle, because the twiddle's value -256 has no positive counterpart in 9 bits.

Hypotheses
   Hypothesis h (0 to 15) removes a carrier offset of f_h = (h - 8) × 875 Hz, so the sixteen hypotheses span -7,000 to +6,125 Hz on an 875 Hz grid. The grid wraps evenly, because the 137-sample spacing of the LTE-M segments gives an ambiguity of 14 kHz.

Twiddle
   Each segment has a 10-bit phase step ``PHASE[s]``, programmed by firmware as round(START[s] × 7 / 15) mod 1024 (875 Hz over 137 samples is 64 steps of 1/1024 cycle). For hypothesis h

   - p = ((h - 8) × PHASE[s]) mod 1024
   - k = ((p + 2) >> 2) mod 256
   - W = C[k] + j D[k], with C[k] = min(255, floor(256 cos(2πk/256) + 0.5)) and D[k] = min(255, floor(-256 sin(2πk/256) + 0.5))

   Both parts are 9-bit signed values in [-256, 255]. The table is fixed in the RTL. At hypothesis 8 the twiddle is (255, 0).

Rotation and rounding
   P = A × W, that is Ar·C - Ai·D and Ar·D + Ai·C, each within ±1,046,528. Each part is rounded half-up to 14 bits: R = (P + 128) >> 8.

Accumulation
   The offset's sum over the segments of the search is ACC(h, t) = sum over s < ``SEG_COUNT`` of R(t, s), 18 bits per part, which cannot overflow (11 × 4,088 < 2^17).

Metric
   M(h, t) = (ACC_re >> 6)^2 + (ACC_im >> 6)^2, truncated to 24 bits. The shift keeps the top 12 bits of each 18-bit sum. Because |S| is at most 2,048 and every twiddle is at most 256.6 in magnitude, every metric is below 125,600 (2^17 is 131,072), so bits 23 to 17 of every metric, and bits 13 to 7 of ``QUALITY``, always read 0 and the truncation never acts.

Peak table
   For each hypothesis the table keeps the best offset and the second-best offset with their metrics. Offsets reach the table in increasing order. A new offset replaces the best if the best is empty or the new metric is strictly greater, and the old best, if any, then becomes the second. Otherwise it replaces the second if the second is empty or the new metric is strictly greater. Ties therefore keep the earliest offset. Every entry is emptied when the search state begins, so during a capture the table still reads as the previous search left it. An empty entry reads as metric 0 and offset 0.

Search
------

Offsets are searched in groups of eight. Group g covers offsets t = ``BASE`` + 8g + k for k = 0..7, and ``GROUPS`` groups are searched (1 to 324). Each group is searched for all sixteen hypotheses in 16/F passes of F hypotheses, where F is the parameter ``COMBINER_LANES`` (1, 2 or 4). In pass p, combiner lane l takes hypothesis h = pF + l. A search with ``SEG_COUNT`` = 1 cannot separate hypotheses, because every hypothesis rotates the same sum, so it runs one pass of hypothesis 8 alone, and the record marks the frequency as not measured.

Taps of the primary pattern come from reference words 0 to 7 for every segment when ``PER_SEGMENT_TAPS`` is 0 (NB-IoT: one 128-tap symbol with an 11-bit cover code). When it is 1, segment s takes words 8s to 8s + 7, which allows at most two segments (LTE-M: SSS at start 0 and PSS at start 137, each with its own taps).

Every window read covers 16 samples from a multiple of four. Segment s of group g needs samples a to a + 134, where a = t0 + START[s] and t0 = ``BASE`` + 8g. These lie in the nine blocks from a & ~3, so the configuration is valid only if every segment of the last group satisfies a ≤ 3,955.

The first pass of a group reads nine blocks per segment and keeps the samples beyond the eighth block (up to ten per segment) in a tail cache. Later passes of the group read eight blocks per segment and take the rest from the cache. With eleven segments a group therefore takes 99 + (16/F - 1) × 88 cycles. This gives 88.7, 89.4 and 90.75 cycles per pass at F = 1, 2 and 4 against the budget of 90. The ±0.65 ms span (offsets -1,248 to +1,248 around the nominal position, 2,497 offsets) is 313 groups and takes 223,795 cycles at F = 2, which is 1.62 ms.

Without the secondary check, ``corr_valid`` rises at most 64 cycles after the search's window reads, which take G × (9 + 8 (16/F - 1)) × ``SEG_COUNT`` cycles from the last accepted beat of the capture. The same bound holds when the check is skipped. With ``SEG_COUNT`` = 1, hypothesis 8 is taken without a scan of the table, and ``corr_valid`` rises at most 46 cycles after the 9G reads. After a check that ran, ``corr_valid`` rises at most 64 cycles after its window reads, which take 18 × ``SEG_COUNT`` cycles from the second capture's last accepted beat.

Best hypothesis and corrections
-------------------------------

After the last group the best hypothesis h* is the one with the greatest best metric, the lowest index on a tie, and t_peak is its best offset. The frequency is interpolated from the best metrics m-, m0 and m+ of hypotheses h* - 1, h* and h* + 1:

- num = m+ - m-, den = 2 m0 - m- - m+
- q = trunc(64 × num / den), rounded toward zero, and q = 0 when den = 0 or when h* is 0 or 15
- FREQ = (h* - 8) × 128 + q, in units of 875/128 Hz (6.8359375 Hz), 12 bits signed

Since m0 is at least m- and m+, q lies within ±64. The division is done by a serial divider. With ``SEG_COUNT`` = 1, h* is 8, FREQ is 0 and ``FREQ_VALID`` is 0.

The timing error is e = t_peak - ``NOMINAL`` in samples. It is split into a subframe correction floor(e / 1,920) (4 bits signed, -3 to 2) and a sample correction e - 1,920 × floor(e / 1,920) (0 to 1,919), by a second pass of the same divider.

The correction unit is clocked through one clock gate. The gate opens in the cycle in which the sequencer raises the selection's or the finish's start, and it closes once the unit is idle again with no record waiting on ``corr_valid``. Between the selection and the finish, and for the whole search and secondary check, the unit holds its results with its clock stopped. Both starts are levels that the sequencer holds until the unit answers, so the unit never misses one. A waiting record keeps the gate open, so the unit sees ``corr_ready`` and the record leaves exactly once.

Secondary check
---------------

When ``SEC_EN`` is set, the secondary sequence is expected at stream position P = t_peak + ``SEC_DISTANCE`` (a 16-bit distance, so that a sequence 4, 14 or 24 ms later can be chosen). Stream position n is the n-th beat accepted since the capture began, counted from 0, so window sample n is stream sample n. A sample counter of 17 bits counts every accepted beat from the start of the capture. With a second capture, the beat at stream sample P - 4 (the second capture's first) is the last one counted, so ``SAMPLE_COUNT`` reads P - 3 once the second capture has begun, at any stream rate. Without one, the counter runs until the block is idle, and whether the beat accepted in the cycle in which the record is loaded counts is free. It holds at 131,071 and does not wrap.

The second capture stores 1,536 stream samples from position P - 4 into window samples 0 to 1,535. Window offset 4 is therefore the predicted position, and offsets 0 to 7 cover P - 4 to P + 3. If sample P - 4 has already been accepted when the search ends (the decision is taken once the best hypothesis is selected, about 40 cycles after the last table update), the check is skipped and the record says so. A position P - 4 below 4,096 is therefore always skipped.

The check runs two one-group passes at offsets 0 to 7 of the new window, with hypothesis h* and no cover code. Sequence A (the expected frame position) takes segment s's taps from words 16 + 8s to 23 + 8s, sequence B (its neighbour) from words 104 + 8s to 111 + 8s. Both use the primary's segment starts and phases. For each sequence the best offset index j (0 to 7, earliest on a tie) and its metric are kept (``SEC_A``, ``SEC_B``). Both are cleared when the search state begins, so they read 0 unless the check ran. Sequence B wins only if its metric is strictly greater. The record gives the winner and its index, and the timing shift of the secondary sequence is j - 4 samples.

With every segment start at most 1,388 the second capture holds every sample the check reads. At F = 2 and one beat per 72 cycles the ±0.65 ms search ends about 480 samples before the earliest NSSS of the same frame (4 ms). At F = 1 it ends after that position, so firmware then programs the NSSS 24 ms later.

Sequencing
----------

The block is idle after reset. A capture starts in idle at the first cycle in which ``wake`` is high while ``ARM`` is 1, or on a write of 1 to ``COMMAND.START``. ``ARM`` is cleared as the capture starts. ``wake`` is a one-cycle strobe, and every cycle in which it is high counts as one request. Stream sample 0 is the first beat accepted in a cycle after the one in which ``wake`` was high. After a ``START`` write it is the first beat accepted after the core performs the write, between the write's setup phase and its ``pready``. A start is refused, and ``WAKE_IGNORED`` set, when the block is busy, while a record waits on ``corr_valid`` (a ``wake`` in the cycle in which ``corr_ready`` takes it starts a capture), or while BIST is enabled, from the cycle in which ``bist_en`` rises to the cycle after the first one in which it is low. A ``wake`` in idle with ``ARM`` at 0 does nothing.

The configuration is checked at the start. If ``SEG_COUNT`` is outside 1 to 11, ``GROUPS`` is outside 1 to 324, ``PER_SEGMENT_TAPS`` is set with more than two segments, some segment s < ``SEG_COUNT`` of the last group breaks a ≤ 3,955, or ``SEC_EN`` is set with such a segment's start above 1,388, the block sets ``CONFIG_ERROR``, which reads 1 from the third cycle after the wake, and starts no capture. As at every start that is not refused, ``BUSY`` reads 1 with ``STATE`` 0 in the two cycles before, and configuration writes are refused there. For a ``START`` write these cycles count from the cycle in which the core performs it. A refused start is not checked, so it sets ``WAKE_IGNORED`` alone.

The states are:

#. Capture. The next 4,096 accepted beats fill window samples 0 to 4,095.
#. Search, over all groups and passes.
#. Wait, when ``SEC_EN`` is set, until sample P - 4 is accepted (or skip as above).
#. Second capture of 1,536 samples.
#. Secondary check, sequence A then sequence B.
#. Correction, by the serial divider.
#. The record is loaded into the output register, ``corr_valid`` rises, ``DONE`` is set and the block is idle again.

The stream is never stalled while the block is out of reset: ``s_axis_tready`` is 1, and a beat that is not part of a capture is dropped, though the sample counter may count it. The record stays on ``corr_data`` with ``corr_valid`` high until ``corr_ready`` is seen high.

A write of 1 to ``COMMAND.ABORT`` returns the block to idle from any busy state without a record. A record already presented stays until it is accepted. An abort drops every result still in combiner stages C1 to C3; a result already in C4 is written, and the peak table keeps it until the table is emptied as the next search state begins. A rise of ``bist_en`` aborts a busy block in the same way and sets ``BIST_ABORT``.

Configuration registers are held stable while the block is busy: writes to them are refused with ``pslverr`` and have no effect. The reference memory is written over APB before sleep. Its accesses are refused with ``pslverr`` while the block is busy or BIST is enabled.

Clocks and resets
-----------------

All logic but the APB slave runs on ``clk``. Every APB access becomes one request that crosses into ``clk`` on a toggle (``request_toggle``) through a four-flop synchronizer, with its address, direction and data held in ``pclk`` registers (``request_address``, ``request_write``, ``request_wdata``). The core performs the access and answers with ``ack_toggle``, holding ``ack_rdata`` and ``ack_error`` in ``clk`` registers, and the answer ends the APB wait state. Each held register is stable for at least two cycles of the receiving clock before its toggle is seen there, which the crossing bound of 7.0 ns guarantees. The core answers a write in the cycle that performs it, so ``ack_toggle`` changes at the same clock edge that writes the register or memory.

Both resets may be asserted at any time. ``presetn`` is asserted asynchronously and released through a reset synchronizer in ``pclk``. ``rst_n`` is taken as data by a synchronizer in ``clk`` with two more stages, so the core's clear and ``core_live`` are registers of ``clk`` and change only at its edges. ``core_live`` falls one edge before the clear and rises one edge after the clear's release. While it is low, every memory enable, functional and BIST, is held low, the bridge takes no request and no answer, and ``s_axis_tready``, ``corr_valid`` and ``irq`` load 0, so the clear finds them at 0. A register that the clear reaches changes late in a ``clk`` cycle, at a time that static timing does not bound. ``core_live`` blocks every path from such a register to a memory enable, to the bridge's registers of ``clk`` and to those outputs, so nothing that outlives the reset loads from it. The own check ``reset_clear_paths`` shows that on the final netlist. The handshake belongs to the APB reset domain at both ends. ``rst_n`` clears only ``core_busy`` and ``core_request`` there, and ``core_live`` stops the core from taking or answering a request. ``presetn`` clears the ``pclk`` end at once. It reaches ``clk`` only as data, through the two-flop synchronizer that gives ``apb_up``, so ``apb_up`` falls at a ``clk`` edge, and ``request_seen`` and ``ack_toggle`` are cleared synchronously while ``apb_up`` is low. Apart from the synchronizers' first stages, no ``clk`` register loads from a signal that ``presetn`` changes asynchronously. The request synchronizer has two more stages than ``apb_up``'s, so a toggle that ``presetn`` clears reaches the core no earlier than the fall of ``apb_up``, which masks it. That holds even when the two first stages see their changes a ``clk`` edge apart, since the crossing bound of 7.0 ns is under one ``clk`` period. The core copies a request into its own registers as it takes it, so every decode starts from ``clk`` registers. Each side sees the other's reset through a synchronizer, and the bridge answers with ``pslverr`` until both sides are out of reset and the handshake is idle.

A reset of one domain alone does the following.

- ``rst_n`` alone resets every ``clk`` register: the configuration, status, peak table, record and sequencer. Counting the ``clk`` edge at which the synchronizer's first stage takes the fall as the first, ``core_live`` falls at the third edge and the clear comes at the fourth. Until the third edge the core works on, and ``s_axis_tready``, ``corr_valid`` and ``irq`` are 0 from the fourth edge to the end of the reset. ``corr_data`` and ``bist_dout``, which are defined only while ``corr_valid`` is high and in BIST, go to 0 at the clear, at a time in that cycle that static timing does not bound. At power-up, with ``rst_n`` low and ``clk`` running, the outputs and the memory enables are undefined until the fourth edge. The memories keep their contents. An APB access waiting for the core is answered normally if the core performed it before ``core_live`` fell, because its acknowledge is already on the way. The bridge waits two ``pclk`` cycles after it sees ``core_live`` fall for that acknowledge. Otherwise the access ends with ``pslverr`` and the bridge withdraws the request by toggling ``request_toggle`` back, while ``core_live`` is still low, so the core never sees it. A write answered with ``pslverr`` is never performed, and a write answered without it is performed, no other memory word changes, and a read is answered with its whole data or with ``pslverr``. That holds wherever the fall of ``rst_n`` lies against the ``clk`` edge, since only the first stage samples the port.
- ``presetn`` alone resets the APB slave and the core's end of the handshake. The core's configuration, a search in progress and a waiting record are kept. A write in flight when ``presetn`` falls is either performed whole or not at all: a request that the core has already taken runs to its end on the held registers, which ``presetn`` does not clear, and no answer is given. The held registers load only at a setup phase with the handshake idle, and while a request is pending the bus stays in its access phase. A setup phase at the ``pclk`` edge at which ``presetn`` falls may load them with mixed values, but its toggle is cleared with them and masked by ``apb_up``, so the core never takes that request. No access is repeated after the release.

Each reset must be asserted for at least 10 ``pclk`` periods and 29 ``clk`` periods (210 ns), and both clocks must run while either reset is asserted, from power-up on, because each reset reaches the core only through ``clk`` edges. The longer case is ``rst_n`` during an access. ``core_live`` falls within 29 ns of the port's fall (the 7.0 ns bound from the port and three ``clk`` edges). The bridge sees it in ``pclk`` up to three cycles later (98 ns from the fall, with the 7.0 ns crossing bound), waits two cycles and withdraws the request in the third (63 ns), and the withdrawn toggle settles in ``clk`` and is absorbed by the core's end of the handshake within another 50 ns (crossing bound, five synchronizer edges and one register). That is about 211 ns from the fall. ``core_live`` rises no earlier than four ``clk`` edges after the port's rise (29 ns), so 210 ns leaves about 28 ns before the core can take a request again. A shorter pulse of ``rst_n`` is outside this specification. The bridge may then miss the fall of ``core_live``, and an APB access in flight can stay unanswered until ``presetn``, or a write can be performed twice. For ``presetn``, the core's end is cleared within 43 ns of the port's fall (two crossing bounds, three synchronizer edges and one register), the request synchronizer empties within 50 ns, and a request already taken by the core ends within four ``clk`` cycles, all well inside the minimum length. After ``rst_n`` rises, the clear is released at the fourth ``clk`` edge, counted as above, ``core_live`` rises at the fifth and ``s_axis_tready`` at the sixth. An APB access that starts in the first cycles after either reset ends is refused with ``pslverr``, and a refused access has no effect. An access whose setup phase is sampled at one of the first four ``pclk`` edges after ``presetn`` rises is refused. At the first edge the APB slave is still in reset and answers in the third access cycle, at the second edge in the second, and at the third and fourth in the first. An access sampled from the fifth edge on is accepted. After ``rst_n`` rises, an access sampled at one of the first three ``pclk`` edges is refused in its first access cycle, and one sampled from the sixth edge on is accepted.

BIST
----

The memories are tested through the BIST ports. ``bist_en`` is registered twice before it reaches the memories' ``A_BIST_EN`` pins. Every memory enable, functional and BIST, is held low in the cycle before and the cycle after ``A_BIST_EN`` changes, as the memory's datasheet requires. ``bist_men`` selects the memories (bit i for window bank i, bit 4 for the reference store), and a write goes to every selected memory. A read request presented on the ports in cycle n returns the OR of the selected memories' data on ``bist_dout`` in cycle n + 3 (one input register, the memory, one output register). BIST requests take effect from the fourth cycle after ``bist_en`` rises, and requests before that are forbidden. While ``scan_en`` is 1 every memory enable is held low, so shifting writes nothing.

The BIST port registers and the read-data registers are clocked through a clock gate that is open while ``bist_en`` or ``bist_active`` is high, that is, from the cycle in which ``bist_en`` rises to the second cycle after the one in which it falls. The last requests and their read data therefore still pass while the fall of ``bist_en`` reaches the memories. The registers that sample ``bist_en`` itself keep their clock. While BIST is off the gated registers hold their values and the memories ignore their BIST pins. ``bist_dout`` is defined in cycle n + 3 only for a request in cycle n that reaches the memories while ``A_BIST_EN`` is high (in cycle n + 1), which covers every request that takes effect. At other times ``bist_dout`` is undefined. Both unit gates are also open while ``rst_n`` holds the core in reset, so that their registers see clock edges during the reset as they did without the gates.

Test
----

The design is full scan in four chains of equal length, stitched by placement, with a lockup latch where a chain passes from ``pclk`` to ``clk`` flops. No chain ends on a synchronizer's first stage. In ``shift`` both clocks run at 25 MHz and ``scan_en`` and ``test_mode`` are 1. ``test_mode`` bypasses the reset synchronizers. The scan ports stand in the RTL with ``scan_out`` tied low, and are rewired when scan is inserted.

Clock gates (``cs_clock_gate``, the kit's ``sg13g2_slgcp_1`` with its test enable on ``scan_en``) sit on every register group with a common enable: lane accumulators, the holding register, combiner accumulators, peak-table entries, tail-cache rows and configuration. Two unit gates stop the BIST port registers and the correction unit while they have nothing to do (BIST and best hypothesis sections). The sequencer, the status and interrupt registers, the capture unit and the APB bridge have no unit gate, because they act on one-cycle events (abort, search done, store request), count beats through the search or take the APB setup phase.

Pipeline
--------

Every stage below is one cycle of ``clk``.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - read
     - bank and tap addresses from flops, memory access, read data through one buffer at the pin into the next-block register beside the lanes
   * - block registers
     - the block moves into the current-block register and, as its step issues, into the previous-block register, each held as I + Q and I - Q pairs, with a registered copy of the tail
   * - K1
     - each lane selects its 23 samples from the block registers (shift 0 to 3), forms the sign products with the 16 taps (read one cycle after the block) and compresses them
   * - K2
     - each lane finishes the sum and accumulates the 13-bit complex segment sum, and at a segment's end the eight sums load the holding register
   * - C1
     - the holding register shifts one offset a cycle towards word 0, and C1 multiplies word 0 by the twiddle into carry-save form
   * - C2
     - the cover sign, the product add, rounding to 14 bits and the accumulation into the offset's 18-bit sum, as one three-input add, and in the peak tracker each lane's one-hot entry select and bypass flag registered from this stage's hypothesis
   * - C3
     - after the last segment, the squares of the top 12 bits of each part in carry-save form, and the lane's table entry read into a held copy through the registered select, or taken from the C4 update when the bypass flag is set
   * - C4
     - the 24-bit metric, and compare and replace of the best and second-best of the lane's hypothesis

The combiner latency, from a segment sum loading the holding register to the table update it causes, is 4 cycles against a limit of 9. The twiddle, cover and offset tags travel beside the data in a shift register of the same depth.

Structure
---------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``cs_apb_bridge``
     - APB3 slave in ``pclk``, request and acknowledge handshake into ``clk``
   * - ``cs_regs``
     - configuration, status, interrupt and BIST registers in ``clk``
   * - ``cs_capture``
     - stream sink, sample counter, window writes
   * - ``cs_window``
     - four bank wrappers, read sequencer, tail cache
   * - ``cs_ref_store``
     - reference memory wrapper, tap reads, APB access
   * - ``cs_correlator``
     - block registers, eight ``cs_corr_lane``, shifting segment-sum holding register
   * - ``cs_combiner``
     - F ``cs_comb_lane``, twiddle and cover sequencer
   * - ``cs_peak``
     - F metric units, 16-entry best and second-best table, secondary results
   * - ``cs_sequencer``
     - capture, search and secondary-check control
   * - ``cs_correction``
     - serial divider, interpolation, record, interrupt source
   * - ``cs_bist``
     - BIST port registers and the memories' switch-over

Memories sit behind ``cs_sram_256x32``, which ties ``A_DLY`` to 1 and brings out the BIST pins. Clock gates sit behind ``cs_clock_gate``, synchronizers behind ``cs_sync`` (two or four flops) and ``cs_reset_sync``.

Planned size
^^^^^^^^^^^^

The statement of work estimates about 31,000 placed cells. At F = 1, the smallest value of the sizing parameter, the block placed 48,272 cells in run R06: 36,525 logic cells, 5,988 flops and 5,759 buffers, beside the five memories. That is the planned size of this specification. The flops are on the estimate. The logic is larger because synthesis maps for delay at this period, every flop is a scan flop with a reset pin (tied off where the RTL has no reset), and the repairs after placement and after the clock tree add buffers. The specification's ceiling of 62,000 cells, twice the estimate, stands, since synthesis settings alone move the count by about half. The design is neither padded nor cut to meet the estimate.

Floorplan
---------

The outline is a rectangle of 1.4:1 at 56% starting utilization, counting cells and memories over the core as OpenROAD does. The memories are 416.64 x 118.78 um each, 247,442 um2 for the five. The outline is fixed at RTL freeze from the area measured after synthesis and scan replacement of the frozen RTL: 710,532 um2 of cells, which with the memories needs a core of 1.711 mm2 at 56%.

.. list-table::
   :header-rows: 1

   * - item
     - width um
     - height um
     - area mm2
   * - core, 3,224 sites by 292 rows
     - 1,547.52
     - 1,103.76
     - 1.7081
   * - die, 20.16 um and 15.12 um margins
     - 1,587.84
     - 1,134.00
     - 1.8006

The floorplan check measures 56.1% starting utilization and a core aspect ratio of 1.402 on this outline, and a core width 217.6 um above the north strip's minimum.

RTL freeze
^^^^^^^^^^

The RTL was first frozen at commit 145b9c9, and the outline above follows from its area. A later RTL change needs a reason from a report, a review finding or a failing test, and is recorded here with that reason.

Two changes have been made since, both in commit 0895030. The first is for timing. The slack report of the full sign-off run (R06) missed setup at the slow corner by 0.619 ns, worst from the combiner's C3 tag (``u_combiner/c3_tag[21]``) to the peak tracker's held copy (``u_peak/held[0][59]``). After the corner ECO (R07) the same path, to ``u_peak/held[0][33]``, still missed by 0.386 ns. In stage C3 the tag's hypothesis went through the lane adder, was decoded against all 16 entries to select a 74-bit entry, and was compared with stage C4's hypothesis for the bypass, all in the cycle that ends at the held copy.

The peak tracker now registers the one-hot entry select and the bypass flag in stage C2, from the C2 tag's hypothesis, so stage C3 is a registered one-hot AND-OR into the held copy. The bypass flag is set when the entry that stage C3 reads is the one that stage C4 writes in the same cycle. The clear, abort and bypass priorities are unchanged, the compare and replace in C4 is unchanged, and the combiner latency stays at 4 cycles. At F = 1 the change adds 13 flops (16 select bits and one bypass flag, less stage C4's 4-bit copy of the hypothesis). The outline is kept. A proof holds the new combiner to the first freeze's at every register and output (Yosys induction, F = 1 and 2), and the new peak tracker behind it to the first freeze's at every output, table entry and clock gate (k-induction of depth 4, F = 1 and 2); the proof fails on a bypass flag without its kind term. The memories and the rest of the top are not in the proof.

The second makes the combiner lane's circulating sums a packed array. As an unpacked array, synthesis mapped them as a memory and merged its words under new register names, which left those registers without a partner in the sign-off comparison of the netlist with the RTL (R06). The function is unchanged.

A third change, for the same reason, makes the peak tracker's two metric rows of stage C4 (``metric_sum`` and ``metric_carry``) packed arrays. As unpacked arrays, synthesis mapped them as a memory and dropped the carry row's two constant low bits, after which it named the 21 live flops ``metric_carry[0][1..21]`` while they held the RTL's bits 2 to 22. The sign-off comparison of R08's netlist with the RTL then found 1,331 registers behind that row different from the RTL. As packed arrays, synthesis names the flops ``metric_carry[2..22]``; the sign-off comparison of the synthesized netlist of 45b63a3 with the RTL passes all its items, and on R09's final netlist every register's next state is proved equal to the RTL's. The function is unchanged: the same proof of the peak tracker against the first freeze passes.

A fourth change narrows the capture unit's held last sample (``held_last``) and its store-stage copy from 13 to 12 bits. The sign-off comparison of R11's final netlist with the RTL proved 6,100 of 6,101 registers' next states and left one compare point, ``u_capture.held_last[12]``, undecided, so that it rested on random runs, not on a proof. That register has no reset and loads only with a store request, and its bit 12 is 0 after every request, since the sequencer asks for 4,096 or 1,536 samples and the last sample's index is below 4,096. The last sample is now the low 12 bits of the length less one, which gives 4,095 for 4,096, and the final-beat compare extends it with a zero bit 12. A proof holds the new capture unit to the first freeze's at every output from reset, for any input sequence and any length of 1 to 4,096 at a request, with the registers without reset starting arbitrary in each copy and ``live`` held high, since the frozen unit has no such input (k-induction of depth 4), and shows that the sequencer drives only its two lengths; the proof fails on a last sample taken without the decrement. The sign-off comparison of the synthesized netlist with the changed RTL then proved every output and all 5,965 registers' next states, with no point left undecided and no random runs. The function is unchanged.

A fifth change, for power, puts the BIST port registers and the correction unit behind unit clock gates. Sign-off's power check on R12's layout gives 94.1 mW on the workload, and the power breakdown of that layout puts the BIST unit's 121 flops at about 0.8 mW (6.4 uW each) and the correction unit's 262 at about 1.6 mW (6.0 uW each). Both units are clocked every cycle and have nothing to do for most of the search. Each gate is a ``cs_clock_gate`` with its test enable on ``scan_en``, which now reaches both units.

.. list-table::
   :header-rows: 1

   * - unit
     - registers behind the gate
     - the gate is open while
   * - ``cs_bist``
     - port registers (``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_din``, ``bist_bm``), read select and ``bist_dout``
     - ``bist_en`` or ``bist_active``, or the core reset
   * - ``cs_correction``
     - every register of the unit
     - ``select_start``, ``finish_start``, a phase other than idle, or ``corr_valid``, or the core reset

In BIST the five registers that sample ``bist_en`` keep their clock. Each enable is either a level that its source holds until the unit answers (``bist_en``, the two starts) or a flop beside the gate, and each covers the unit's own pending state: ``bist_active`` stays high until the fall of ``bist_en`` has reached the memories, and ``corr_valid`` holds the correction gate open until the record is taken. Each gate is also open while the core reset is held. The reading of the change (design review, review of the unit clock gates) found that a register behind a gate that stays closed through a reset keeps its power-up value in a two-state simulation that starts with the reset already low, since no falling edge reaches its asynchronous reset. Silicon resets it on the level, but sign-off's gate-level simulation starts from random states, so the gates now pass the clock during reset as the units did without them.

The own check ``unit_gate_equivalence`` holds each gated unit to the unit at commit 52dbd39, side by side on the kit gate's latch model, from a reset at the first clock edge, with every input free afterwards, resets and both starts included, and with the registers without reset starting arbitrary in each copy. The correction unit's ``live`` is held high, since the frozen unit has no such input. The correction unit is equal at every output (k-induction of depth 20 steps, with Yosys-SMTBMC and Yices, since its widest sum has 26 bits). The BIST unit is equal at ``mem_bist_en``, ``mem_quiet``, ``bist_active`` and ``bist_rise`` always, at its memory port registers while ``bist_active`` is high, and at ``bist_dout`` under the condition given in the BIST section (property-directed reachability, ABC's pdr). The check fails with a counterexample on the correction gate without ``corr_valid`` in its enable, where ``corr_valid`` stays high after ``corr_ready`` so that the record would be taken again (at step 15 of the trace), and on the BIST gate enabled by ``bist_en`` alone, where the port registers stop while ``bist_active`` is still high (at step 7).

Function, throughput and cycle timing at the ports are unchanged, apart from ``bist_dout`` where the BIST section leaves it undefined. The sign-off comparison of the synthesized netlist of commit 57a0df2 with its RTL proved all 133 outputs and all 5,965 registers' next states, clocks and resets, with no point left undecided. Sign-off's bench check of that commit passed all twelve runs.

Sign-off's mutants check of commit 57a0df2 caught 27 of 30 drawn mutants and 20 of 20 control ones. Of its three survivors, one is new: ``select_done`` without its reset. With the correction unit's clock stopped at idle, a register that misses its reset keeps its value into the next search, and no run of the bench caught it. The bench ``correction_reset_tb`` resets the core in each of the 48 cycles before a record, which spans the correction unit's whole run, and checks the record of a search after each reset. With it the mutants check caught that mutant, 28 of 30 in all, and the two survivors left are the two that the CI trial of commit f62b163 also left. A release counts only the project's own bench, so there the figure stays at 27 of 30. Since the gates also open during the core reset, ``select_done`` takes 0 at the first clock edge of any reset, when the phase is held idle, so the mutant without its reset differs only for a reset shorter than one cycle, and R13's mutants check lists it as a survivor again.

Two more changes, in commit 5140289, mend a reset fault and a counting fault.

The sixth makes ``presetn`` reach ``clk`` only as data. ``u_apb_up_sync`` was cleared by the synchronized ``presetn``, so ``apb_up``, and ``request_new`` with it, fell asynchronously to ``clk``, inside the capture window of the flops loaded from ``request_new``, which ``presetn`` does not clear. Depending on their path delays, ``core_busy`` could take 1 with ``core_request`` 0, after which no access was answered until ``rst_n``, or the core could take a write with part of the previous access's address or data. ``apb_up`` now comes from a plain synchronizer, and the request synchronizer has four stages so that a toggle cleared by ``presetn`` stays masked (Clocks and resets). Each APB access takes two ``clk`` cycles longer, and the reset lengths are unchanged. The own check ``apb_reset_race`` simulates the bridge's gate netlist with a random delay on every flop's data input and ``presetn`` falling across the cycle in which the core takes a write, and fails on the bridge before the change.

The seventh stops the sample counter with beat P - 4 (Secondary check). The wait state stopped counting at the edge after the count passed P - 4, so at one beat a cycle beat P - 3 was counted too and ``SAMPLE_COUNT`` read P - 2. The count enable now drops with the same compare. The bench reads ``SAMPLE_COUNT`` after every record with a secondary check that ran, at one beat a cycle, every two, every three and every 72 cycles, and fails on the sequencer before the change.

An eighth change, in commit 618c058, mends the same kind of fault in the core reset. ``rst_n`` asserted the core's clear at once, so ``reference_request`` and ``register_done``, which it clears, drove the reference memory's enables and address select and ``core_done`` while they changed inside the capture windows of the memory and of the acknowledge registers, which ``rst_n`` does not clear. A reference write at the first ``clk`` edge after the fall could be lost while answered as done, be performed and answered with ``pslverr``, or leave the addressed word and word 0 undefined, and a read could be answered with bits of the previous read. The core now takes ``rst_n`` through a synchronizer, and ``core_live`` masks the memories, the bridge and the outputs one edge ahead of the clear (Clocks and resets). The function and the APB access time are unchanged. The reset takes effect four ``clk`` edges after the fall and ends four edges after the rise, and the figures after each reset are restated there. The own check ``core_reset_race`` simulates a gate netlist of the bridge, the register file and the reference store, with its own delays on every flop and memory pin and the memory's setup and hold windows, while ``rst_n`` falls alone in 50 ps steps across a reference write and two register reads (24 seeds, 2,605 trials). It passes on the change and fails on the old reset in 47 trials, with refused writes performed, undefined words and reads answered with wrong data. The own check ``reset_clear_paths`` shows on the final netlist that no path from the clear through a flop's clear arc passes ``core_live`` to a memory enable, to a bridge register without reset or to those three outputs.

The RTL is frozen at the commit that carries this paragraph.

The five memories form two strips with their pin edges facing the logic between them.

- North strip, orientation R0: bank 0 (west), the reference store (centre), bank 1 (east).
- South strip, orientation MX: banks 2 and 3 on either side of the vertical centre line.

The strips keep 40 um channels between memories, which carry the APB pins on the north edge and the BIST and scan pins on the south edge. The north strip alone is 3 x 416.64 + 2 x 40 = 1,330 um wide, so at 1.4:1 and 56% the cells must take at least 460,000 um2. Below that the APB pins move to the strip's ends and the channels narrow to 30 um.

The logic follows the data from west to east: the capture unit near the west pins, the window alignment and the eight lanes in the centre between the four banks with the reference taps coming straight down, the combiner and peak tracker east of centre, then the sequencer, registers and correction by the east pins. The APB bridge sits under the north-east end of the strip. Lanes are placed in offset order so that each window sample's loads stay close.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - west
     - ``clk``, ``rst_n``, stream, ``wake``
     - 13
   * - east
     - record, ``irq``
     - 67
   * - north
     - ``pclk``, ``presetn``, APB
     - 85
   * - south
     - scan, ``test_mode``, BIST
     - 122

Signals are routed on Metal1 to Metal5. The power grid has Metal1 rails, Metal5 horizontal straps over the memory strips that cross the memories' Metal4 supply pins, and TopMetal1 vertical straps over the whole core that carry the block's supply pins. TopMetal2 belongs to the chip and the block draws nothing on it. The static drop limit is 3% on VDD and on VSS, measured with feed points where the chip's TopMetal2 straps would cross the TopMetal1 straps. The drop of the chip's own grid adds to this, so the chip's budget for the block's feed points is its share of the total.

Broadcast nets
--------------

The 16-sample blocks, the 16 taps and the accumulate enable reach all eight lanes every cycle, so a few registers drive hundreds of loads. The RTL keeps one logical register per signal. After global placement a flow step clones each register with more than 32 loads into copies that each serve one cluster of loads, and writes the list of cloned registers with their load counts and worst slack before and after. Clones of the read-data registers stay on the memory's read path, so their D nets are buffered from the memory pin as one tree.

Clock tree
----------

The tree is built from the west ``clk`` pin with at most 8 loads a buffer, the kit's fanout limit. A ``sg13g2_buf_16`` drives the root, ``sg13g2_buf_8`` and ``sg13g2_buf_4`` the branches, and a ``sg13g2_buf_4`` each leaf of up to 8 flip-flops, well inside the clock slew limit at the slow corner. The tree has no dummy loads.

Each clock gate sits beside the flip-flops that it gates, with one buffer below it. A gate takes at most 8 flip-flops within a half-perimeter of 400 um, and a gate with more is copied once for each further group, next to its group. The groups come from halving a gate's flip-flops along the longer side of their spread until each group fits. Each gate and copy drives one ``sg13g2_buf_4`` beside it, which drives the group: the kit's only clock gates have a single weak drive, and in run R13, where each gate drove its 7 or 8 flip-flops directly, their clock pins saw slews of 140 to 509 ps at the typical corner against sign-off's limit of 150 ps. The tree builder takes each gate and copy as a sink of the main tree and builds nothing below it. A gate's clock therefore arrives only its own delay and one buffer's ahead of its flip-flops, where release 1.1 had two to five levels of ``sg13g2_buf_16`` below each gate and its worst setup path was such a gate's enable. The gate copies share their original's enable, test enable and clock, and each enable net is buffered for its new loads before the tree is built.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - core period, slow corner (1.08 V, 125 C), 5% OCV
     - 7.233 ns, 0.22 ns setup uncertainty, 0.05 ns hold
   * - memory read stage
     - about 5.5 ns derated clock-to-data, 0.55 ns of wire, about 1 ns of slack with the early memory clock
   * - stage use in the correlator and combiner
     - at least 65% of the period, a derated path of 4.5 ns or more
   * - combiner latency
     - 4 cycles planned, 9 allowed
   * - cycles per pass
     - 88.7 at F = 1, 89.4 at F = 2, 90.75 at F = 4, against 90
   * - ±0.65 ms search at F = 2
     - 313 groups, 223,795 cycles, 1.62 ms
