R06 Frozen RTL to GDS, routed ECO and the full sign-off
=======================================================

The first run of the frozen RTL (commit 145b9c9) on the frozen outline, from a clean checkout of commit 4b2ff98 with an empty ``HOME``, at 8 threads, through ``make signoff``. The checkout ran the flow to the routed database first; it then took commit 2639669, which adds the routed ECO and changes no input of the earlier stages, and ``make signoff SIGNOFF_FLAGS=--record`` ran the ECO, the views, ``signoff`` and the project's own checks on the same build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow ns
     - setup TNS ns
     - hold WNS ns
     - other
   * - placed, after repair, ideal clocks
     - -0.031
     - -0.16
     - not judged
     - starting utilization 56.5%, placed 59.4%; 36,525 logic cells, 5,988 flops, 5,759 buffers
   * - clock tree, after repair with 0.3 ns setup margin
     - 0.00 or better
     - 0.00
     - +0.03
     - placement parasitics, flow constraints
   * - global route
     - -0.281
     - -4.08
     - -0.227
     - overflow 0 on every layer; Metal2 56.9%, Metal3 58.4% used
   * - routed, extracted
     - -0.365
     - -4.57
     - +0.119 slow, +0.004 fast
     - 0 router violations after 14 iterations (13,375 at the first), 0 antenna violations
   * - routed ECO, flow extraction
     - -0.068
     - -0.09
     - +0.135 slow, +0.029 fast
     - 0 router violations; 80 cells added, 101 new or resized, 223 nets routed again
   * - routed ECO, signoff
     - -0.619
     - -24.89
     - +0.031
     - 169 of 12,758 endpoints miss setup; signoff extracts the slow corner at 1.12 times the capacitance

Figures from the routed stage on are ``func`` at each corner, timed with the extracted parasitics in an OpenSTA session of one corner; the earlier stages are the flow's own reports with both corners loaded. ``shift`` had +1.144 ns of setup at the slow corner and +0.004 ns of hold at the fast one on the routed database.

The routed misses (flow extraction) were 37 endpoints of the peak tracker's compare-and-replace (C4: ``u_peak/held``, the best-entry clock gates and ``best``) and the correction's ``peak_offset`` register. The first ECO (``flow/eco.tcl`` at commit 2639669) read the routed database with the flow's extracted parasitics for both corners and repaired the setup misses with 24 buffers, 20 upsized cells and 15 pin swaps, and 14 hold buffers on scan data inputs that had less than the 0.02 ns margin in shift. It was stopped in detailed routing: the routed database also breaks the memory pins' slew limit, the fanout limit on 21 buffers and the capacitance limit on memory read-data outputs, because the memory antenna diodes join those nets after the flow's last electrical repair. The ECO of commit 42e5c04 adds ``repair_design`` first, and is the one signed off here:

.. code-block:: text

   [INFO FLW-0950] routed: worst setup slack -0.365 ns, worst hold slack 0.004 ns, setup TNS -4.566 ns
   [INFO RSZ-0034] Found 8 slew violations.
   [INFO RSZ-0035] Found 22 fanout violations.
   [INFO RSZ-0036] Found 18 capacitance violations.
   [INFO RSZ-0038] Inserted 42 buffers in 48 nets.
   [INFO RSZ-0094] Found 46 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 14 hold buffers.
   [INFO FLW-0950] after repair, repaired nets estimated: worst setup slack 0.007 ns, worst hold slack 0.023 ns, setup TNS 0.000 ns
   [INFO FLW-0953] 223 nets routed again.

The memory pins' slew and capacitance violations were still listed after the repair: ``repair_design`` fixed the fanout but left the memory pins alone.

Clock tree, routed, before the ECO (``scripts/clock_report.tcl``, one corner loaded at a time; the whole report is in ``excerpts/r06_clock_tree.txt``):

.. code-block:: text

   slow clk  flops  5898  insertion mean 2.198 min 1.981 max 2.405 ns  skew 0.424 ns
   slow memory u_window/u_bank_1/u_macro            clock 1.534 ns  offset 0.665 ns
   slow memory u_window/u_bank_2/u_macro            clock 1.446 ns  offset 0.753 ns
   slow hold cells on memory inputs: 0, on 0 pins
   fast clk  flops  5898  insertion mean 1.012 min 0.912 max 1.101 ns  skew 0.189 ns
   fast memory u_window/u_bank_1/u_macro            clock 0.697 ns  offset 0.315 ns
   fast memory u_window/u_bank_2/u_macro            clock 0.663 ns  offset 0.350 ns
   fast hold cells on memory inputs: 0, on 0 pins

The memories lead the flops' mean by 0.665 to 0.753 ns at the slow corner and 0.315 to 0.350 ns at the fast one, against the plan's 0.7 and 0.3, and no memory input has a hold cell (DR-11).

Register cloning took 71 registers with more than 32 loads to 107 new copies; the crossing registers were kept single. ``excerpts/r06_cloned_registers.txt`` has the fifteen with the most loads, with the worst slack before and after cloning at global placement. Three registers read worse after cloning than before, all within 0.07 ns.

Scan stitching gave four chains of 1,497, 1,497, 1,497 and 1,496 flops, with the lockup latch on chain 2 after its ``pclk`` flops.

Stage run times: synthesis 1 minute, placement 8, clock tree and its repair 6, global route 7, detailed route 90, final report and GDS 5, ECO about 40 (most of it detailed routing), the signoff run 67 (DRC alone).

The full ``signoff`` run ended in SIGNOFF FAIL with 24 checks passed (the whole list is ``excerpts/r06_signoff.txt``):

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 47 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1]
   FAIL  electrical   11 of 19 items passed, 152 s
           fail capacitance/func/slow_1p08V_125C: 31 pins over; worst u_ref_store/u_memory/u_macro/A_DOUT[23] 91.16 fF (at most 64)
           fail slew/func/slow_1p08V_125C: 15 pins over; worst u_window/_3904_/B 2.793 ns (at most 2.507)
   FAIL  slack        38 of 39 items passed, 157 s
           fail setup/func/slow_1p08V_125C: -0.6186 ns (at least 0), u_combiner/c3_tag[21]$_DFF_P_/Q to u_peak/held[0][59]$_DFF_P_/D; 169 of 12758 endpoints miss, by 24.89 ns in all
   FAIL  rtl          5 of 6 items passed, 566 s
           fail registers: 3613 of 5757 registers' next states differ from the RTL
   PASS  gatesim      24 of 24 items passed, 335 s
   PASS  equiv        6 of 6 items passed, 419 s
   PASS  lvs          10 of 10 items passed, 755 s
   PASS  drc          3 of 3 items passed, 4016 s
   figures: ... power_mw=92.387 period_ns=7.233 setup_slack_ns=-0.6186 hold_slack_ns=0.030887 ...

- structure: the APB byte-address bits, which the interface ignores, were not listed; they are listed now, and R07's run of the check passes.
- slack: the ECO repaired against the flow's nominal extraction, while signoff takes 1.12 times the capacitance at the slow corner, so -0.068 ns in the flow read -0.619 ns in signoff. R07 repairs against signoff's factors.
- electrical: the memory pins above.
- rtl: the unpartnered registers are every cloned register and the combiner's two-dimensional ``circulate_re`` and ``circulate_im`` registers; the differing next states follow from them. equiv (synthesized against final netlist) passes and the bench passes on both netlists, so the cause is in how the registers are paired, and it is not yet found.
- lock was not applicable because the release checkout sits outside the folder that holds the locked files; ``make ci`` in the working tree compares them. record wrote ``runs/signoff.csv`` (the run had ``--record``).

DRC, LVS, equivalence, gate-level simulation from four starts on both netlists, crossings, power (92.4 mW on the workload) and static drop pass on this layout.

The project's own checks then ran on the ECO's final database (``make own-checks``; summary in ``excerpts/r06_own_checks.txt``): 12 of 13 pass and the stage slack table fails. The scan shift passes 512 bits through each of the four chains of the final netlist; no control output is unknown after reset in the four-state simulation; starting utilization 56.5% and placed 65.1%; the combiner latency is 4 cycles; the GDS has no TopMetal2 shape; every one of the 10,574 clock pins is within its Liberty slew limit at both corners in both modes (neither SDC limits the clock slew); and the memory offsets after the ECO are 0.662 to 0.752 ns slow and 0.311 to 0.349 ns fast, with skew 0.426 / 0.190 ns.

The stage slack table (``excerpts/r06_stage_slack.txt``), read on the flow's nominal extraction, gives no stage more than 12.1% of the period unused, inside the 35% rule of DR-9 and DR-10, but two stages miss timing there: the holding register by 0.018 ns and C3, which ends at the peak tracker's held copy, by 0.068 ns. The table does not yet read signoff's corner factors, so it reads better than signoff's slack. ``make own-checks-bad`` then saw every check fail on its bad input.

The whole ``make signoff`` invocation that ran the ECO, the views, signoff and the own checks took 110 minutes and ended in an error, as it must with a failing verdict.

.. image:: img/r06_routed.png
   :width: 450
