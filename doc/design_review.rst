Design review
=============

Before design work the plan went through independent readings, each given only the statement of work and the plan. Each fault below came with a concrete failing case. The plan was changed for each, and no requirement was eased. A second reading of the plan later added DR-13, and a reading of the plan's power recovery for release 1.2, given the project as built as well, added DR-14 to DR-18.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A one-segment LTE-M search applies the same rotation to one sum for every hypothesis, so all sixteen metrics tie, hypothesis 0 wins and every result reads -7 kHz.
     - high
     - LTE-M's primary is SSS and PSS as two segments (starts 0 and 137) with their own taps. A one-segment search runs one pass at hypothesis 8 and clears ``FREQ_VALID``.
     - bench cases ``ltem_two`` and ``one_segment``
   * - DR-2
     - Folding the cover sign into the twiddle overflows: at hypothesis 0, segment 5 (start 686, cover -1) the twiddle is (-256, 0), and negating its real part wraps back to -256.
     - medium
     - The cover negates the 13-bit segment sum, which is at most 2,048 in magnitude.
     - bench case ``hyp0_cover``, bit-exact against the model, and the model's own check
   * - DR-3
     - At one beat per 72 cycles and F = 1 the search ends after every NSSS start of the same frame, and a wait for a passed position never ends.
     - high
     - A 17-bit sample counter runs through the search, the distance is 16 bits, a passed position skips the check and the record says so.
     - bench cases ``sec_rate72`` and ``sec_skipped``
   * - DR-4
     - The span figures were one group short: ±0.65 ms is 2,497 offsets, 313 groups, and the largest span is 324 groups.
     - medium
     - Figures corrected in the specification.
     - bench cases ``workload`` (peak at the upper end), ``span_low`` and ``span_324``
   * - DR-5
     - F = 4 needs 90.75 cycles per pass against 90.
     - medium
     - None in the design. The budget is stated for each F and F = 4 would miss the throughput goal.
     - the workload's ``cycles_per_pass`` goal at the chosen F
   * - DR-6
     - After ``presetn`` alone the core keeps its toggle and runs a ghost access, and every later read returns the previous access's data. After ``rst_n`` alone a write answered with ``pslverr`` is still performed.
     - high
     - The handshake stays in the APB reset domain at both ends, and ``rst_n`` clears only what stops the core taking a request. ``rst_n`` is taken at ``clk`` edges, and ``core_live`` masks the memories, the answer and the outputs one edge ahead of the clear. ``presetn`` reaches ``clk`` only as data, through ``apb_up``'s synchronizer, and the request synchronizer has two more stages. A write is acknowledged at the edge that performs it, and a request cut by ``rst_n`` is answered with ``pslverr`` and withdrawn before the core leaves reset. ``pslverr`` until both sides are out of reset and idle, and a minimum reset length of 10 ``pclk`` and 29 ``clk`` periods.
     - bench reset runs: each reset alone during an access, an access right after each reset, both from a random state, a reset in every cycle of a transfer. Second bench run ``reset_access``: ``rst_n`` alone falling in each ``clk`` cycle of a reference write, a reference read and a register read. Own check ``apb_reset_race``: the bridge's gate netlist with unequal flop delays and ``presetn`` falling across the cycle in which the core takes a write. Own checks ``core_reset_race`` (the same with ``rst_n`` and the memory's setup and hold windows) and ``reset_clear_paths`` (no path from the clear past ``core_live`` on the final netlist)
   * - DR-7
     - ``bist_en`` switches the memories without the idle cycles their datasheet requires, so a search can take BIST data as its own.
     - medium
     - ``bist_en`` is registered twice, every memory enable is held low in the cycle before and after the switch, and a rise aborts a search with ``BIST_ABORT``.
     - bench BIST run
   * - DR-8
     - In shift mode the functional crossings are timed as ordinary paths and their hold is never repaired.
     - medium
     - The shift constraints repeat the crossing bounds on the bridge's held registers, and hold is repaired against both modes.
     - sign-off timing in ``shift`` at both corners, and the crossings check
   * - DR-9
     - Six combiner stages cannot each use 65% of the period, because the accumulate and compare loops are about 3 ns each.
     - high
     - Four stages: the product add, rounding and accumulation as one three-input add, and the final metric add merged with compare-and-replace. The same holds for the lanes' second stage.
     - the routed slack table of every correlator and combiner stage
   * - DR-10
     - Capture flops at the memory pins followed by broadcast registers at the lanes make a stage of wire alone (about 1.9 ns of 7.2).
     - high
     - Read data passes one buffer at the pin into the broadcast registers beside the lanes, and the 4-sample rotation moves into the lanes' first stage.
     - the routed slack table (read stage) and the list of cloned registers
   * - DR-11
     - A 0.5 ns early memory clock does not cover the memories' input hold of 0.89 to 0.97 ns at the slow corner.
     - medium
     - About 0.7 ns early at the slow corner and 0.3 ns at the fast one, measured on every run.
     - run record R05: offset 0.65 to 0.88 ns slow and 0.28 to 0.38 ns fast, no hold cell on a memory input
   * - DR-12
     - The north strip needs a core at least 1,330 um wide, so the cells must take at least 460,000 um2.
     - medium
     - The minimum is stated, with the fallback of pins at the strip's ends and 30 um channels.
     - the floorplan check at RTL freeze
   * - DR-13
     - With the second capture starting at the predicted position P, the offsets P - 4 to P - 1 are never stored, so a sequence two samples early cannot be found and the results labelled -4 to +3 are four samples off.
     - medium
     - The second capture starts at P - 4 and window offset 4 is the predicted position.
     - bench case ``sec_rate72`` (sequence at index 2), ``sec_b_far`` (index 7)
   * - DR-14
     - A gated sequencer misses one-cycle events: an ABORT write makes the abort command high for one cycle, a sequencer whose gate opens from a registered enable sees it an edge late, stays busy and refuses every later start until ``rst_n``.
     - high
     - The sequencer and the status and interrupt registers keep their clocks. A unit gate goes only where every input the unit acts on is a level held until the unit answers.
     - second bench runs ``abort`` (ABORT early, midway and late in a search) and ``bist_edges`` (``bist_en`` rising in the first search cycle, midway, at the last window read and after it), each followed by a STATUS read, an ``irq`` check and a new start with its record checked
   * - DR-15
     - A gated capture unit freezes its sample counter at one beat per 72 cycles, so the block waits for the secondary capture forever, and it misses the one-cycle store request.
     - high
     - The capture unit keeps its clock.
     - bench case ``sec_rate72``, second bench runs ``rate72`` (a passed and a waited-for position at one beat per 72 cycles) and ``reset_stream`` (a beat in every cycle around three ``rst_n`` releases)
   * - DR-16
     - A gated APB bridge opens its gate from ``psel`` in the access phase and answers the first access after an idle period with ``pslverr``.
     - high
     - The bridge keeps its clocks.
     - second bench run ``apb_idle`` (STATUS and ID reads and ABORT writes as the first access after 1 to 64 idle ``pclk`` cycles, during a search and idle), and the reset runs of DR-6
   * - DR-17
     - A smaller buffer level below a clock gate delays the gated flops by 0.20 to 0.22 ns against 0.14 with ``sg13g2_buf_16``, and takes release 1.1's worst setup path, a peak-table gate's enable at +0.004 ns, to about -0.07 ns.
     - high
     - No buffer level below a clock gate: each gate drives at most 8 flip-flops directly and is copied beside its groups, with every gate's arrival and enable slack reported. Run R13 showed that the kit's single-strength gate cannot drive 7 or 8 flip-flops within sign-off's clock slew limit of 150 ps at the typical corner (up to 509 ps), so each gate and copy now drives one ``sg13g2_buf_4`` for its group, one level in place of release 1.1's two to five. This amendment has not had an independent reading.
     - sign-off setup in ``func`` at the slow corner and the own check ``power_breakdown`` (each gate's buffer levels, arrival and enable slack) in R13; the amendment so far only at the clock tree stage (``runs/r13_release.rst``, trial e)
   * - DR-18
     - A unit gate that closes on its unit's pending state: the correction gate enabled from its divide closes while ``corr_valid`` waits, so the record is taken again at each later ready, and BIST's gate enabled from ``bist_en`` closes before the fall reaches the memories.
     - medium
     - The correction gate's enable holds it open until the record is taken, and BIST's is ``bist_en`` or ``bist_active``. The specification lists what holds each gate open.
     - own check ``unit_gate_equivalence`` and its two failing cases, second bench runs ``record_ready`` (``corr_ready`` low for 0, 1, 2 and 100 cycles, one transfer each) and ``bist_edges`` (a start 0 to 4 cycles after ``bist_en`` falls), and ``correction_reset_tb``

Review of the stage C3 change after freeze
------------------------------------------

The change that registers stage C3's entry select and bypass flag from the C2 tag (specification, RTL freeze) was read against the specification, separately from its writing, for the bypass, abort, clear and reset cases and for each value of F. The old and new peak trackers ran side by side in a throwaway module harness (Verilator) with a model of the table written from the specification's rules, for 200,000 random cycles at F = 1, 2 and 4 with directed cases and random mid-run resets; the harness caught two planted faults (the bypass forced off, and the bypass without its abort term) within 20,000 cycles. The old and new top levels also ran in lockstep under the project's bench, all twelve runs at F = 1, 2 and 4, comparing every output on every edge. No run showed a difference. Formal equivalence of the two RTL versions was not run in this review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 10

   * - id
     - case
     - read or run
     - verdict
   * - RV-1
     - Back-to-back results for one hypothesis take the entry that stage C4 writes.
     - The registered bypass term equals the old compare on C4's registers, since the C3 tag is the C2 tag one cycle later; about 27,500 bypass hits per 200,000-cycle run at F = 1.
     - holds
   * - RV-2
     - Alternating hypotheses read their own entries.
     - The one-hot select equals the old decode of the C3 tag; directed A-B-A and A-A-B runs and random runs over three hypotheses a lane.
     - holds
   * - RV-3
     - The first result after a clear reads an empty entry.
     - The clear still wins over the bypass for the held copy; 420 to 630 results a run sat in C3 in the clearing cycle.
     - holds
   * - RV-4
     - An abort in the cycle before, the same cycle as, or the cycle after a result.
     - The bypass keeps the abort term one cycle earlier, as the old ``c4_valid`` did; 2,500 to 3,800 aborts a run with a write in C4 and with a result in C3.
     - holds
   * - RV-5
     - A clear with results in flight.
     - Same priority order as before. The sequencer starts a primary search only after a capture, so no result is in flight at a clear in the bench (0 of 42 clears).
     - holds
   * - RV-6
     - Reset values of the new registers.
     - The bypass flag resets to 0, as the old compare did through ``c4_valid``; the select has no reset, like the tag it replaces, and reaches the write only with ``result_valid``.
     - holds
   * - RV-7
     - F = 1, 2 and 4.
     - Sixteen select bits for any F, and per-lane bypass terms; module and top-level runs at each F.
     - holds
   * - RV-8
     - The combiner sums as a packed array.
     - Equal width, so the loss of ``signed`` on the array changes no bit; results equal every cycle at the top level.
     - holds
   * - RV-9
     - The pipeline table's C2 and C3 rows did not say where the entry select is decoded.
     - Specification, pipeline.
     - fixed in the specification
   * - RV-10
     - The RTL freeze subsection did not record the change.
     - Specification, RTL freeze.
     - fixed in the specification
   * - RV-11
     - Nothing said what the table holds after an abort (true before this change too).
     - Specification, best hypothesis and corrections.
     - fixed in the specification

Review of the capture change after freeze
-----------------------------------------

The change that narrows the capture unit's staged and held index of a store's last sample from 13 to 12 bits (specification, RTL freeze) was read in an independent reading, given only the specification and the change, for store lengths of 4,096 and 1,536, an abort mid-store, a new request during a store, a request for the position just arriving, a reset mid-store, the first store after reset and the wrap at window sample 4,095. The sequencer puts only 4,096 or 1,536 on the store length, selected by a flop with reset, and for every length from 1 to 4,096 the low 12 bits less one give the same last index as before. The old and new capture units ran side by side in a throwaway module harness: eight runs of 1,000,000 random cycles in Verilator from random power-up values and three of 200,000 in Icarus from unknown values, with 529 random mid-run resets, store lengths drawn from 4,096 and 1,536, directed cases for each case above, and every output compared every cycle. The harness caught two planted faults in every run: the decrement dropped (first difference at cycle 21,583 of the first run) and an 11-bit compare (cycle 19,582 of the first run). The project's bench passed all twelve runs with the change. No run showed a difference. The reading notes that bit 12 of the store length is no longer read, so a length above 4,096 would be cut without a sign; the sequencer gives none. Formal equivalence was not part of this review; it is the own check ``capture_equivalence`` (specification, RTL freeze).

Review of the unit clock gates
------------------------------

The change that puts the BIST port registers and the correction unit behind unit clock gates (specification, RTL freeze) was read in an independent reading, given the statement of work, the plan's section on power recovery with its review findings, the specification, the interface and the change. The sequencer and the kit's memory model were read only where the two units take their inputs. The change was worked through for ``corr_ready`` low 0, 1, 2 and 100 cycles after ``corr_valid`` rises, a start level falling in each phase, ``rst_n`` in each phase and with a record waiting, the first start after reset, a start in the cycle the gate closes, a one-segment search, the finish start after the secondary check, ``bist_en`` falling with reads in flight, a read in the first cycle that reaches the memories, and ``scan_en`` high. With its gate closed the correction unit, if it were clocked, would change only ``read_index`` and ``scan_metric``, and the start edge reloads both before either is read, so the gate cannot change an output. The frozen units of commit 52dbd39 and the gated units of commit 1376176 then ran side by side in a throwaway module harness (Verilator 5.046, ``--binary --timing``, the kit gate's latch model) from random power-up values, with random mid-run resets and every output compared in every cycle from the first reset on. Inputs were random apart from what the specification promises: a start is held until the unit answers or falls as an abort, and the configuration is held while a start is high. Four runs of 500,000 cycles per unit (seeds 1 to 4) and four of 5,000,000 (seeds 11 to 14) showed no difference at any output of the correction unit. In BIST they showed none at ``mem_bist_en``, ``mem_quiet``, ``bist_active`` and ``bist_rise``, none at the memory port registers while ``bist_active`` was high, and none at ``bist_dout`` for a request that met the memories with ``A_BIST_EN`` high (209,442 to 237,594 compared cycles per short run). The harness caught every planted fault in every seed. The correction gate without ``corr_valid`` first differed at cycle 4,151 of run 1, where ``corr_valid`` stayed high after ``corr_ready``, and the BIST gate enabled by ``bist_en`` alone at cycle 15 of run 1, at the memory select while ``A_BIST_EN`` was high. The correction gate without its phase term differed at cycle 3,149 of run 1, and the BIST gate enabled by ``bist_active`` alone at cycle 4 of run 1. Sign-off's bench check of commit 1376176 passed 16 of 16 items, all twelve runs, in 55 s. Formal equivalence, a top-level lockstep run, gate-level and scan shift simulation, and the timing and power of the gates were not part of this review. ``test_mode`` was read only.

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 10

   * - id
     - case
     - read or run
     - verdict
   * - RV-12
     - ``corr_ready`` low 0, 1, 2 and 100 cycles after ``corr_valid`` rises.
     - ``corr_valid`` holds the gate open until the cycle with ``corr_ready`` high. Each delay occurred 66 to 100 times per short run, and both copies made the same number of transfers (438 to 467 per run).
     - holds
   * - RV-13
     - A start level falling, as after an abort or a rise of ``bist_en``, in each phase.
     - ``reading`` keeps the gate open for the cycle that returns the phase to idle. Aborts fell in phases 1 to 12 over the four short runs.
     - holds
   * - RV-14
     - ``rst_n`` in each phase and with a record waiting.
     - The reset reaches the registers through a closed gate, and the registers without reset are loaded before they are read. Resets fell in all 13 phases over the short runs, 41 to 50 per run with a record waiting.
     - holds
   * - RV-15
     - The first start after reset, and a start in the cycle the gate closes.
     - The start level opens the gate for its own edge, which reloads ``read_index`` and clears ``scan_metric``. 111 to 134 starts per short run came in the cycle in which the gate would have closed.
     - holds
   * - RV-16
     - A one-segment search, and the finish start after the secondary check.
     - Hypothesis 8 is set at the start edge, and the results hold with the clock stopped through the wait, the second capture and the check. Each short run had 170 to 186 one-segment selections and 430 to 458 finish starts 0 to 3,000 cycles after a selection.
     - holds
   * - RV-17
     - ``bist_en`` falling with reads in flight, and a read in the first cycle that reaches the memories.
     - The gate opens in the cycle of the rise and stays open to the second cycle after the fall. Each short run had 264 to 299 falls with a read in the three cycles before, and 155 to 185 requests in the first cycle whose requests take effect.
     - holds
   * - RV-18
     - ``scan_en`` high, and ``test_mode``.
     - ``scan_en`` opens both gates, so every register is clocked as before (8,485 to 11,677 cycles per short run). ``test_mode`` only bypasses the reset synchronizers and reaches neither gate. Shift through the gates was not simulated.
     - holds
   * - RV-19
     - ``bist_dout`` while BIST is off.
     - It holds its last value, 0 after reset, where the frozen unit followed the memories. The two differed in 243,334 to 273,692 cycles per short run, each where the specification leaves ``bist_dout`` undefined.
     - as specified
   * - RV-20
     - ``bist_en`` is high in the last cycle of a core reset (cycle n - 1) and low from the first cycle after it, with a read in cycle n. The interface defines ``bist_dout`` in cycle n + 3 because ``bist_en`` was high in cycle n - 1. The frozen unit returns the selected memories' output there and the gated unit returns 0, because the reset cleared ``bist_active`` and the gate stays closed.
     - Seen in short runs 1, 3 and 4 (first at cycle 342,078 of run 1) and in all four long runs. The request never reaches the memories, since the reset holds ``A_BIST_EN`` low, so no BIST result changes. The specification's statement that ``bist_en`` high in cycle n - 1 puts ``A_BIST_EN`` high in cycle n + 1 fails across a reset, and the own check ``unit_gate_equivalence`` compares ``bist_dout`` only under the ``A_BIST_EN`` condition. The condition in both documents should be ``A_BIST_EN`` high in cycle n + 1.
     - fixed in the documents (commit 4057daa)
   * - RV-21
     - The specification says that BIST requests take effect from the fourth cycle after ``bist_en`` rises, without saying which cycle it counts.
     - A request presented in the second cycle after the one in which ``bist_en`` rises is the first performed, since the memories are held quiet in the first and second cycles. In every run the earliest performed request came there. The interface's claim that every performed request had ``bist_en`` high in cycle n - 1 held for all 123,967 to 140,839 performed requests per short run.
     - open, wording
   * - RV-22
     - In a two-state simulation whose reset is low from time zero, with no falling edge, the registers behind a closed unit gate never take their reset.
     - With random power-up values and the reset held from time zero, one of eight harness seeds showed ``select_done`` different at cycle 3, while the frozen unit took the reset at the first clock edge. Hardware is not affected, because the reset is asynchronous, and a four-state simulation sees X to 0 as an edge. At the top level ``core_rst_n`` gives no falling edge when the reset synchronizer's last flop powers up at 0.
     - fixed: both gates open during the core reset (commit 4057daa)

After this reading, commit 4057daa opened both gates while the core reset is held (RV-22) and restated the condition for ``bist_dout`` at ``A_BIST_EN`` (RV-20). The same harness then ran the gated units of 4057daa against the frozen ones: four runs of 500,000 cycles per unit showed no difference at any output where the specification defines it, and the harness with the reset low from time zero ran 16 seeds of 500,000 cycles without a difference, seed 3 included, which had shown ``select_done`` different before. The own check ``unit_gate_equivalence`` and sign-off's bench check (twelve runs) passed on that commit.

Review of the reset handshake change
------------------------------------

The change that brings ``presetn`` into ``clk`` only as data and lengthens the request synchronizer (specification, RTL freeze, the sixth change) was read in an independent reading, given the fault that prompted it, the change, the specification, the interface and the integration notes. The reading worked ``presetn`` alone through an access idle, just accepted, crossing, taken and being answered, with first stages resolving either way. In a throwaway Icarus bench of the bridge's RTL, ``presetn`` fell across about 75 ns around the accepting edge in 0.37 ns steps at five ``clk`` phases, with 0 to 7.2 ns of delay into ``apb_up``'s synchronizer, for both toggle values (about 5,200 runs). Every write was performed once or not at all, always whole, and the next access was answered in six access cycles. With 15 ns and 21 ns of skew, beyond the crossing bound, the write was repeated in 38 and 527 runs. Gate-level simulation, the kit's flop models and metastable values were not part of this review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 10

   * - id
     - case
     - read or run
     - verdict
   * - RV-24
     - ``clk`` stopped while ``presetn`` is low, or starting only after its release at power-up.
     - ``apb_up`` needs ``clk`` edges to fall, so ``request_seen`` and ``ack_toggle`` keep their values, and when ``clk`` runs again the core repeats the last write from the held registers (seen in the bench). The specification and the integration notes now require both clocks to run while either reset is asserted, from power-up on.
     - stated
   * - RV-25
     - The ordering of a toggle cleared by ``presetn`` against the fall of ``apb_up``, and the release.
     - ``apb_up`` falls at most two edges after its first stage sees the reset, and the cleared toggle leaves the four stages no earlier than three edges after its first stage sees it. With arrivals less than one period apart, ``apb_up`` masks it. After the release ``apb_up`` is up 28.7 ns after the APB slave leaves reset, before the first accepted access, so no access reaches a core end that is still cleared. The reset lengths hold at about 190 ns of the 210 ns.
     - holds
   * - RV-26
     - Sentences of the specification, the design review and the constraints.
     - "``rst_n`` clears none of it", "the core's end is cleared synchronously", "no ``clk`` register loads from a signal that ``presetn`` changes asynchronously" without the first stages, the held registers' reason, 70 ns and 36 ns, and two synchronizer stages on the request side. Each is corrected.
     - fixed

Review of the core reset change
-------------------------------

The change that takes ``rst_n`` into the core at ``clk`` edges and masks the memories, the bridge and the outputs with ``core_live`` (specification, RTL freeze, the eighth change) was read in an independent reading, given the fault that prompted it, the change, every RTL file, both SDCs, the sign-off configuration, the kit's 256x32 memory model and its slow-corner Liberty. In a throwaway Icarus bench of the elaborated RTL with the kit's functional memory model, ``rst_n`` fell at 622 points 0.37 ns apart, from 0 to 230 ns after the setup phase of a reference write and, separately, of a reference read, with 0 and 4.0 ns of delay on the clear for its tree. Every memory word was checked directly after each trial, and one more write afterwards looked for a repeated access. With resets of 210 ns, 498 writes were answered and performed and 124 refused with ``pslverr`` and not performed, 459 reads answered and 163 refused, with no hang, no wrong word and no repeated access, at both clear delays. Gate-level simulation, metastable values and crossing delays were not part of this reading. The own checks ``reset_clear_paths`` and ``core_reset_race`` cover the netlist and the path delays.

.. list-table::
   :header-rows: 1
   :widths: 4 30 36 10

   * - id
     - case
     - read or run
     - verdict
   * - RV-27
     - ``corr_data`` and ``bist_dout`` are cleared by the core's clear without ``core_live``.
     - Both go to 0 at a time in the cycle that timing does not bound. ``corr_valid`` is 0 one edge before, and ``bist_dout`` is defined only in BIST, so a receiver that samples them only when they are defined is safe. The specification and the integration notes say so, in place of "every output changes only at clock edges".
     - stated
   * - RV-28
     - The memories' other inputs, and ``A_BIST_EN``, which the clear reaches.
     - The kit's model and Liberty check ``A_WEN``, ``A_REN``, the address and the data only while ``A_MEN`` (or ``A_BIST_MEN``) is high, and ``A_BIST_EN`` has no check. Both enables are low at the edges before and after ``A_BIST_EN`` changes, and its clock select chooses between two pins on ``clk``.
     - holds
   * - RV-29
     - The memory write and the acknowledge of one reference write, and a register write at the edge where ``core_live`` falls.
     - Both sample the same ``core_live``, so a write is performed and answered, or neither. A register write answered with ``pslverr`` there is performed and then cleared by the reset with every register.
     - holds
   * - RV-30
     - Clock gates whose enables come from cleared registers.
     - The BIST and correction gates are held open by the clear itself, a timed path. The reference store's answer gate can clip a pulse after the clear, and ``ref_rdata`` then reloads before it is read.
     - holds
   * - RV-31
     - ``rst_n`` pulses shorter than the minimum length.
     - At one ``clk`` cycle the bridge can miss ``core_live`` and leave an access unanswered until ``presetn``, and from 30 to 120 ns a write can be performed twice (the withdrawal is taken as a second request). Resets of 130 ns and more were clean. The specification and the integration notes state that a shorter pulse is outside the specification.
     - stated
   * - RV-32
     - The bridge's wait for a late acknowledge and the minimum length.
     - The last acknowledge is launched at the edge where ``core_live`` falls, so it reaches ``ack_sync`` at most one cycle after ``core_up`` falls, within the two-cycle wait. The reading's worst case absorbs the withdrawal 183 ns after the fall, against the specification's bound of 211 ns, and the core takes no request before 239 ns.
     - holds
   * - RV-33
     - Power-up with ``rst_n`` low.
     - The synchronizer's flops have no reset, so the outputs and the memory enables are undefined until the fourth ``clk`` edge. The specification and the integration notes say so.
     - stated
