Integration notes
=================

Consett-SYNC is delivered as one hard macro, ``consett_sync``, with its GDS, LEF, final netlist, constraints for each mode, parasitics and timing models at the slow and fast corners. These notes are for the chip's top level and for firmware.

Every measured figure below is from R15 unless it names another run. R15 is the layout of the RTL at commit 618c058, the eighth change after freeze (specification, RTL freeze). It was made in stages from one empty build folder, and its RTL is the current RTL. The block is signed off on R15: its sign-off run ended in ``SIGNOFF PASS consett_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``. The project's own checks passed on the same layout except ``power_breakdown``, which reads sign-off's report and has not yet run after it. Sign-off's setup, hold and electrical checks pass at every corner, with +0.070 ns of setup at the slow corner and +0.029 ns of hold at the fast corner (R15).

Views
-----

``make views`` writes every view from the final database, and the own checks of ``make own-checks`` read each one back.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source
   * - layout
     - ``consett_sync.gds``
     - the ECO's final GDS
   * - abstract
     - ``consett_sync.lef``
     - ``write_abstract_lef`` on the final database
   * - netlist
     - ``consett_sync.v``
     - the ECO's final netlist
   * - parasitics
     - ``consett_sync_slow.spef``, ``consett_sync_fast.spef``
     - the flow's final extraction, with sign-off's capacitance factor of each corner
   * - constraints
     - ``consett_sync_func.sdc``, ``consett_sync_shift.sdc``
     - each mode's constraints as timed at the slow corner, written back by ``write_sdc``
   * - timing models
     - ``consett_sync_slow.lib``, ``consett_sync_fast.lib``
     - ``write_timing_model``, each corner in a session of its own

The kit's extraction rules are nominal only. Sign-off takes 1.12 times the extracted capacitance at the slow corner and 0.88 times at the fast one, and the two SPEF files carry the same factor in their ``*C_UNIT`` line. Their values equal sign-off's own parasitics net for net (compared on R06). Only the form of a few clock net names differs, since sign-off writes them without the escape that the netlist uses.

The constraints are written back from a timing session, so that each port delay names the register whose clock arrival is nearest the mean (``-reference_pin``). They stand alone and need no script of the flow.

Each timing model comes from a session with one corner loaded, because with both corners loaded the fast model takes the slow clock-to-output and would hide hold misses at the top.

The repository carries R15's views in ``views/``: the abstract, both timing models and both modes' constraints. The netlist and GDS are not committed; ``make views`` builds them, and ``views/SHA256SUMS`` holds the SHA-256 of every view, the netlist and GDS included, so that a rebuilt netlist and GDS can be held to R15's. The parasitics are not committed; ``make views`` writes them from the final database. Each text view's first line says that ``make views`` generated it. The GDS in ``views/`` is the ECO's GDS with the write dates of its library and cell records set to zero (``scripts/clear_gds_dates.py``), so that two builds of the same layout give the same file; its shapes are the flow's. After the flow, ``make views`` rebuilds every view into ``build/flow/views`` and ``make views-commit`` copies the committed ones into ``views/``; sign-off's rebuilt check holds each committed file to the one just built, byte for byte, and the checksums hold the Liberty files, the netlist and the GDS to the same bytes as well.

Pins
----

The die is 1,587.84 x 1,134.00 um, with its origin at the lower-left corner. Every signal pin is a 0.20 x 0.72 um shape on the die edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
     - span along the edge (um)
   * - west
     - Metal3
     - ``clk``, ``rst_n``, stream, ``wake``
     - 13
     - y 123.90 to 979.02
   * - east
     - Metal3
     - record, ``corr_ready``, ``irq``
     - 67
     - y 710.22 to 908.46
   * - north
     - Metal2
     - ``pclk``, ``presetn``, APB
     - 85
     - x 120.48 to 1,585.44
   * - south
     - Metal2
     - scan, ``test_mode``, BIST
     - 122
     - x 22.56 to 1,399.20

The clock and reset pins are ``clk`` at y 963.90 and ``rst_n`` at y 979.02 on the west edge, and ``pclk`` at x 1,009.44 and ``presetn`` at x 1,037.28 on the north edge (R15). The order along each edge is the pin placer's, and buses are not kept in bit order. The LEF gives each pin's place, and the views check lists the pins of each edge in order along it. The north and south pins lie between the memories, so no pin faces a memory's long side.

Power
-----

The supply pins are TopMetal1 straps, 3 um wide, running north to south over the whole height: 20 ``VDD`` straps from x 76.46 um and 21 ``VSS`` straps from x 38.66 um, each net at a pitch of 75.6 um. The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole block and has no shape on TopMetal2, which belongs to the chip.

The chip feeds the block with TopMetal2 straps running east to west across the TopMetal1 straps, with TopVia2 at each crossing of a strap of the same net. At the workload of the bench the block draws 77.1 mW at the typical corner, about 64 mA on each rail (R15). 17.9 mW of it is the memories' power from their Liberty views, so the total is an estimate.

.. list-table::
   :header-rows: 1

   * - rail
     - static drop
     - share of a 3% (36 mV) budget
   * - ``VDD``
     - 0.98 mV, 0.08% (R15)
     - 2.7%
   * - ``VSS``
     - 1.15 mV, 0.10% (R15)
     - 3.2%

Sign-off measured these drops with an ideal supply along the whole length of each TopMetal1 pin. The drop along a TopMetal1 strap between two chip crossings comes on top. With the current shared evenly over the straps (3.2 mA each) and 7 mΩ/um of strap, it is at most 3.2 mV (0.27%) with crossings at the north and south ends alone, and below 0.2 mV with crossings no more than 280 um apart (an estimate from the figures above, not a run). The drops of the block and the chip add, so we take 0.5% (6 mV) of each rail's 3% for the block, and the chip's grid has 2.5% (30 mV) up to the crossings.

TopMetal2 over the block
------------------------

The chip may run TopMetal2 anywhere over the block, since the block has no TopMetal2 shape and needs no keep-out on that layer. The project's own TopMetal2 check finds no shape in the block's GDS. The kit's rule TM2.bR still binds the chip's straps over the block: two TopMetal2 lines must be at least 5 um apart where one of them is wider than 5 um and they run side by side for more than 50 um. This holds for power straps and rings too, so straps that run over the block next to a ring or to each other keep 5 um.

Clocks and crossings
--------------------

- ``clk`` (138.24 MHz, 7.233 ns) enters on the west edge and ``pclk`` (48 MHz, 20.833 ns) on the north edge. They are asynchronous, and the block synchronizes every crossing itself, so the chip needs no timing relation between them.
- Every APB access crosses into ``clk`` as one request on a toggle synchronizer, with its address, direction and data held in ``pclk`` registers, and the answer returns the same way and ends the APB wait state. The block bounds the held registers' paths to 7.0 ns inside itself.
- The bridge answers at once with ``pslverr`` until both sides are out of reset and the handshake is idle.
- ``pclk`` may stop while no APB access is in flight and neither reset is asserted.

The port budgets of the interface description count from the mean clock arrival at the block's registers. At R15 that is 2.231 ns for ``clk`` and 0.653 ns for ``pclk`` at the slow corner, and 0.920 ns and 0.271 ns at the fast corner. The chip balances its clock tree against the clock-tree path that each model gives.

.. list-table::
   :header-rows: 1

   * - model
     - ``clk`` earliest and latest (ns)
     - ``pclk`` earliest and latest (ns)
   * - slow
     - 1.508, 2.405 (R15)
     - 0.644, 0.659 (R15)
   * - fast
     - 0.626, 0.975 (R15)
     - 0.266, 0.275 (R15)

The earliest ``clk`` arrival is at the memories, which hang on a branch above the leaf level. Note that the clock-tree paths and every arc of the models include an ``sg13g2_buf_4`` driving the clock pin, as the block's constraints state (0.20 to 0.24 ns from ``clk`` to the first buffers of its tree at the slow corner on R15). A chip that times its own driver into the clock pin counts that delay twice.

Resets
------

Both resets are active low and may be asserted asynchronously, in either order and alone. ``presetn`` takes effect at once and is released through a reset synchronizer in ``pclk``. ``rst_n`` is taken through a synchronizer in ``clk``, so the core stops four ``clk`` edges after the fall and starts again five edges after the rise. ``s_axis_tready``, ``corr_valid`` and ``irq`` change only at ``clk`` edges. ``corr_data`` and ``bist_dout``, which are defined only while ``corr_valid`` is high and in BIST, go to 0 at the core's clear, at a time within a cycle that timing does not bound, so sample them only when they are defined. At power-up, with ``rst_n`` low and ``clk`` running, the outputs and the memory enables are undefined until the fourth ``clk`` edge. Each reset must stay low for at least 10 ``pclk`` periods and 29 ``clk`` periods (210 ns), with both clocks running while either reset is low, from power-up on. A shorter ``rst_n`` pulse can leave an APB access unanswered until ``presetn``. The longest case is ``rst_n`` during an APB access, which needs about 211 ns from the fall to withdraw the request on both sides, and the core's later restart leaves about 28 ns of that length to spare.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_n``
     - Resets every ``clk`` register: configuration, status, peak table, record and sequencer. ``s_axis_tready``, ``corr_valid`` and ``irq`` are 0 from the fourth ``clk`` edge after the fall to the end of the reset, and ``s_axis_tready`` rises at the sixth edge after the rise. The memories keep their contents. An APB access in flight ends normally if the core has already performed it, and otherwise with ``pslverr`` and no effect, wherever the fall lies against the ``clk`` edge.
   * - ``presetn``
     - Resets the APB slave and the core's end of the handshake. The configuration, a search in progress and a waiting record are kept. A write in flight is performed whole or not at all, and no access is repeated after the release.

An APB access in the first cycles after either reset ends is refused with ``pslverr`` until the bridge sees both sides out of reset (four ``pclk`` edges after ``presetn`` and up to five after ``rst_n``). ``test_mode`` bypasses the reset synchronizers, so that the tester controls every reset from the ports.

Scan
----

The block is full scan in four chains of 1,508, 1,508, 1,508 and 1,507 flops (R15), from ``scan_in[i]`` to ``scan_out[i]``. Chain 2 starts with the 89 ``pclk`` flops and passes to the ``clk`` flops through the lockup latch ``u_scan_lockup``. The memories are not on the chains.

For shifting, ``scan_en`` and ``test_mode`` are 1 and both clock ports run at 25 MHz (40 ns). ``scan_in`` and ``scan_out`` have 10 ns input and output budgets from the mean ``clk`` arrival, and the functional ports keep their own budgets. ``consett_sync_shift.sdc`` is the shift mode's view. On R15 shift had +0.842 ns of setup at the slow corner and +0.029 ns of hold at the fast corner. In functional use ``scan_en`` and ``test_mode`` are tied to 0.

BIST port
---------

The five memories are tested through the BIST port on the south edge, in the ``clk`` domain, with 3.6 ns input and output budgets. ``bist_en`` is registered twice before it switches the memories to their BIST pins, and requests take effect from the fourth cycle after it rises. Requests before that are forbidden. ``bist_men`` selects the memories (bits 0 to 3 the window banks, bit 4 the reference store), a write goes to every selected memory, and a read returns the OR of the selected memories' data on ``bist_dout`` three cycles after the request. The port is registered on both sides, so no memory pin is a port. A rise of ``bist_en`` aborts a search and sets ``BIST_ABORT``. While ``scan_en`` is 1 every memory enable is held low.

Timing models
-------------

.. list-table::
   :header-rows: 1

   * - model
     - cells
     - memories
     - parasitics
   * - ``consett_sync_slow``
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 1.12 times the extracted capacitance
   * - ``consett_sync_fast``
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 0.88 times the extracted capacitance

Each model has setup and hold checks from every data input that reaches a register to its clock, which leaves out the unread ``paddr[1:0]``, and a clock-to-output table over load for every output. ``rst_n`` and ``presetn`` carry a setup check alone, against their own clock, for the release at the registers that they reach.

The models are nominal. The model writer of OpenSTA sets the 5% on-chip variation aside while it measures, so the chip applies its own derates. Note that a derate does not reach a check, so an input's setup and hold read up to 0.210 ns better in the slow model than in the block with its 5% variation, and up to 0.081 ns better in the fast model (R15). The block's own sign-off holds every port budget with the variation. Each output has one clock-to-output table, the latest. Without variation the earliest was within 0.005 ns of it on R15.

The own checks ``views_abstract``, ``views_model_slow`` and ``views_model_fast`` hold each view to the block. The abstract is read with the kit's technology LEF, and its pins, edges and layers are checked. Each model is then read in OpenSTA around a netlist that instantiates the block, with a zero delay on every data port from its clock at the port. Every data port's setup and hold slack there must lie within 0.010 ns of the same port's slack on the final database with that corner's parasitics. The clocks, resets, scan ports and static test controls are left out of this comparison. The model's checks are single values that the timer takes from the same database and parasitics, so they agree to the Liberty file's rounding. Its clock-to-output tables, though, hold seven loads from 1 to 300 fF, and a load between two of them is interpolated linearly, while the output driver's delay is not linear in its load. At the interface's 10 and 20 fF this gave up to 0.007 ns at the slow corner and 0.005 ns at the fast one on R15. The bound of 0.010 ns covers that and is 0.14% of the core period. The fast model offered as the slow one breaks it at 405 checks, by up to 2.58 ns (R15), and ``make own-checks-bad`` keeps that case.

Some figures rest on abstracts and are estimates:

- The memories are abstracts, with timing from the kit's Liberty views. The kit has them at the slow, typical and fast corners, so no figure rests on a typical-only view, but the fast view is at -55 C against the cells' -40 C.
- Each memory read-data pin drives one buffer placed at the pin, at most 11.8 fF at the slow corner against the Liberty limit of 64 fF (R15). The read path's timing therefore stays within the range of the memories' tables, which end at 64 fF.
- The memories' power, and with it part of the supply current and drop above, comes from their Liberty views.

Firmware
--------

A normal resynchronization runs as follows.

#. Before sleep, load the reference store (primary taps, and for the secondary check the sequences A and B) over APB.
#. Program ``SEGMENTS``, ``SPAN``, ``NOMINAL``, ``SEC_DISTANCE`` and the eleven ``SEG_START`` registers, with each phase step computed as round(START × 7 / 15) mod 1024.
#. Set ``CTRL.ARM`` (with ``IRQ_EN`` and ``SEC_EN`` as wanted). The sleep timer's ``wake`` strobe then starts the capture.
#. On the interrupt, read the record from ``RESULT_LO``/``RESULT_HI`` (it also goes to the timing controller on ``corr_data``), and clear ``DONE``.

The block is built with one combiner lane, so a ±0.65 ms search takes about 444,000 cycles (3.2 ms). At one beat per 72 cycles that search ends after the NSSS of the same frame, so firmware must program the NSSS 24 ms later (``SEC_DISTANCE`` = 46,080) when it wants the secondary check after a full-span search. A shorter span can use the 4 ms position if the search ends, by the rule of the specification, before sample P - 4.
