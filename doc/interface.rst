Consett-SYNC interface
======================

This is what is seen at the ports and registers of ``consett_sync``. The arithmetic behind the results is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - clock
     - function
   * - west
     - ``clk``
     - in
     - 1
     -
     - core clock, 138.24 MHz
   * - west
     - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, may be asserted asynchronously, taken at ``clk`` edges
   * - west
     - ``s_axis_tdata``
     - in
     - 8
     - clk
     - sample: I in bits 3..0, Q in bits 7..4
   * - west
     - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - clk
     - AXI4-Stream handshake
   * - west
     - ``wake``
     - in
     - 1
     - clk
     - start strobe from the sleep timer
   * - east
     - ``corr_data``
     - out
     - 64
     - clk
     - correction record
   * - east
     - ``corr_valid``, ``corr_ready``
     - out, in
     - 1, 1
     - clk
     - record handshake
   * - east
     - ``irq``
     - out
     - 1
     - clk
     - interrupt, active high level
   * - north
     - ``pclk``
     - in
     - 1
     -
     - APB clock, 48 MHz, asynchronous to ``clk``
   * - north
     - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asserted asynchronously
   * - north
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - in
     - 14, 1, 1, 1, 32
     - pclk
     - APB3 request
   * - north
     - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - pclk
     - APB3 response
   * - south
     - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - 0 in functional use
   * - south
     - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - clk, pclk in shift
     - scan chains (``scan_out`` reads 0 before scan insertion)
   * - south
     - ``bist_en``
     - in
     - 1
     - clk
     - switches every memory to its BIST pins
   * - south
     - ``bist_men``
     - in
     - 5
     - clk
     - memory select: bits 0 to 3 window banks, bit 4 reference store
   * - south
     - ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_din``, ``bist_bm``
     - in
     - 1, 1, 8, 32, 32
     - clk
     - BIST access
   * - south
     - ``bist_dout``
     - out
     - 32
     - clk
     - BIST read data, three cycles after the request (BIST below)

Port timing
-----------

Inputs are driven by an ``sg13g2_buf_4``. Outputs are loaded with 10 fF, the east record and ``irq`` with 20 fF. Delays count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
   * - stream and ``wake``
     - clk
     - 2.9
     - 2.9
   * - record and ``irq``
     - clk
     - 3.6
     - 3.6
   * - APB
     - pclk
     - 9.4
     - 9.4
   * - BIST
     - clk
     - 3.6
     - 3.6
   * - ``scan_in``, ``scan_out`` in shift (25 MHz)
     - clk
     - 10.0
     - 10.0

Stream
------

``s_axis_tready`` is 1 whenever the core is out of reset, so the stream is never stalled. It falls at the fourth ``clk`` edge after ``rst_n`` falls, stays 0 during the reset and rises at the sixth edge after ``rst_n`` rises (specification, Clocks and resets). A beat is accepted in a cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both 1. Beats may arrive at any rate up to one per cycle. In use the rate is one beat every 72 cycles.

Record
------

The record is held on ``corr_data`` with ``corr_valid`` high until a cycle in which ``corr_ready`` is high. ``corr_valid`` never falls without that cycle, except by ``rst_n``. The same record is readable in ``RESULT_LO`` and ``RESULT_HI``, which keep it until the next record.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 10..0
     - ``SAMPLE_CORR``
     - sample correction, 0 to 1,919
   * - 14..11
     - ``SUBFRAME_CORR``
     - subframe correction, signed, -3 to 2
   * - 15
     - ``FREQ_VALID``
     - 0 after a one-segment search
   * - 27..16
     - ``FREQ``
     - frequency correction, signed, in units of 875/128 Hz
   * - 31..28
     - ``HYPOTHESIS``
     - best hypothesis h*
   * - 43..32
     - ``PEAK_OFFSET``
     - t_peak, the best offset's window position
   * - 44
     - ``SEC_DONE``
     - the secondary check ran
   * - 45
     - ``SEC_SKIPPED``
     - the predicted position had passed when the search ended
   * - 46
     - ``SEC_SEQUENCE``
     - 0 for sequence A, 1 for sequence B
   * - 49..47
     - ``SEC_INDEX``
     - the winner's offset index j, shift j - 4 samples
   * - 63..50
     - ``QUALITY``
     - bits 23..10 of the best metric

``SEC_SEQUENCE`` and ``SEC_INDEX`` are 0 when ``SEC_DONE`` is 0.

BIST
----

A read request in cycle n returns the OR of the selected memories' data on ``bist_dout`` in cycle n + 3. That value is defined only when the request reaches the memories while they are switched to their BIST pins, with ``A_BIST_EN`` high in cycle n + 1, which holds for every request that takes effect. At other times ``bist_dout`` is undefined.

APB
---

APB3 with wait states. ``paddr`` is a byte address, and bits 1..0 are ignored. Every access ends with ``pready`` high for one cycle, within 16 ``pclk`` cycles of its access phase. An access to an address outside the map ends with ``pslverr``, a read there returns 0, and a write there has no effect. A refused access returns 0 and has no effect.

Registers
---------

Configuration registers reset to 0 and are writable only while the block is not busy. A write to them while busy ends with ``pslverr``. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4353_0001
   * - 0x004
     - ``CTRL``
     - RW, config
     - 0 ``ARM``, 1 ``SEC_EN``, 2 ``PER_SEGMENT_TAPS``, 3 ``IRQ_EN``
   * - 0x008
     - ``COMMAND``
     - WO, reads 0
     - 0 ``START``, 1 ``ABORT``
   * - 0x00C
     - ``STATUS``
     - RO and W1C
     - 0 ``BUSY``, 3..1 ``STATE``, 8 ``DONE``, 9 ``BIST_ABORT``, 10 ``WAKE_IGNORED``, 11 ``CONFIG_ERROR``, 12 ``RECORD_PENDING``
   * - 0x010
     - ``SEGMENTS``
     - RW, config
     - 3..0 ``SEG_COUNT``, 26..16 ``COVER``
   * - 0x014
     - ``SPAN``
     - RW, config
     - 11..0 ``BASE``, 24..16 ``GROUPS``
   * - 0x018
     - ``NOMINAL``
     - RW, config
     - 11..0 nominal window position
   * - 0x01C
     - ``SEC_DISTANCE``
     - RW, config
     - 15..0 distance in samples
   * - 0x020
     - ``SAMPLE_COUNT``
     - RO
     - 16..0 beats counted since the capture began (specification, Secondary check)
   * - 0x024
     - ``RESULT_LO``
     - RO
     - record bits 31..0
   * - 0x028
     - ``RESULT_HI``
     - RO
     - record bits 63..32
   * - 0x030
     - ``SEC_A``
     - RO
     - 23..0 metric, 26..24 index of sequence A's best offset
   * - 0x034
     - ``SEC_B``
     - RO
     - 23..0 metric, 26..24 index of sequence B's best offset
   * - 0x040 + 4s
     - ``SEG_START[s]``, s = 0..10
     - RW, config
     - 10..0 ``START``, 25..16 ``PHASE``
   * - 0x100 + 16h
     - ``BEST_METRIC[h]``, h = 0..15
     - RO
     - 23..0
   * - 0x104 + 16h
     - ``BEST_OFFSET[h]``
     - RO
     - 11..0
   * - 0x108 + 16h
     - ``SECOND_METRIC[h]``
     - RO
     - 23..0
   * - 0x10C + 16h
     - ``SECOND_OFFSET[h]``
     - RO
     - 11..0
   * - 0x1000 + 4w
     - ``REFERENCE[w]``, w = 0..255
     - RW, memory
     - 31..0, reference word w

``STATE`` reads 0 idle, 1 capture, 2 search, 3 wait, 4 second capture, 5 secondary check, 6 correction. Writing 1 to a W1C bit of ``STATUS`` clears it, and nothing else but ``rst_n`` does. ``irq`` is high while ``IRQ_EN`` is 1 and any of ``DONE``, ``BIST_ABORT`` and ``CONFIG_ERROR`` is 1. ``RECORD_PENDING`` follows ``corr_valid``.

Reference layout
----------------

.. list-table::
   :header-rows: 1

   * - words
     - contents
   * - 0 to 7
     - primary taps, every segment (``PER_SEGMENT_TAPS`` = 0)
   * - 0 to 15
     - primary taps, segment s at 8s (``PER_SEGMENT_TAPS`` = 1, two segments at most)
   * - 16 to 103
     - secondary sequence A, segment s at 16 + 8s
   * - 104 to 191
     - secondary sequence B, segment s at 104 + 8s
   * - 192 to 255
     - free for firmware

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - write to a configuration register or the reference memory while busy
     - refused with ``pslverr``, no effect
   * - reference memory access while BIST is enabled
     - refused with ``pslverr``, no effect
   * - ``wake`` or ``START`` while busy, while a record waits on ``corr_valid`` (a ``wake`` in the cycle in which ``corr_ready`` takes it starts a capture), or while BIST is enabled, from the cycle in which ``bist_en`` rises to the cycle after the first one in which it is low
     - refused, ``WAKE_IGNORED`` set
   * - ``wake`` and a ``START`` write in the same cycle
     - one capture, ``WAKE_IGNORED`` not set
   * - ``wake`` or ``START`` in the cycle in which the record is loaded
     - as in idle with a record waiting, so a ``wake`` does nothing (``ARM`` is 0) and a ``START`` is refused with ``WAKE_IGNORED``
   * - ``ABORT`` in the cycle in which the record is loaded
     - order free: either the record is presented or the block is idle without one
   * - W1C of a ``STATUS`` bit in the cycle in which it is set
     - the bit stays set
   * - read of ``RESULT_LO``/``RESULT_HI``, the peak table or ``SAMPLE_COUNT`` while busy
     - order free: the value before or after the update in that cycle
   * - ``bist_en`` rising while busy
     - the search is aborted without a record, ``BIST_ABORT`` set
   * - ``bist_en`` rising and a start in the same cycle
     - start refused
   * - ``ABORT`` while idle
     - no effect
   * - configuration write in the two cycles after a start that is not refused, whatever its check
     - refused with ``pslverr``, no effect
   * - ``START`` and ``ABORT`` in one ``COMMAND`` write
     - one capture while idle, and while busy an abort of the search with the start refused, ``WAKE_IGNORED`` set
   * - reference access in the cycle in which ``bist_en`` rises
     - order free: performed, or refused with ``pslverr``
   * - write to a read-only register
     - no effect, no ``pslverr``
   * - a beat in the cycle of the ``wake`` that starts a capture
     - not part of it
