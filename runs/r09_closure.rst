R09 Closure run: carry-row names kept, register copies checked
==============================================================

The layout of the RTL with the peak tracker's metric rows packed (commit 45b63a3), so that synthesis keeps the carry row's bit names, with the flow otherwise as in R08. 8 threads, empty HOME.

How it ran
----------

- A clean clone of 45b63a3 next to the project's other checkouts ran ``make signoff SIGNOFF_FLAGS=--record`` from 01:45 UTC: synthesis to GDS, the ECO and the views. Its sign-off run was stopped in its first minute, since the register comparison's random runs were already known to fail (below) and the commit had no row for them.
- The same clone was then moved forward to 6d24ea8, which adds the pending row for those random runs, the register-copy check and its bad input, and changes no input of the flow: the make targets found synthesis to GDS up to date (the GDS merge of the routed database before the ECO was redone, with the same size), and the ECO's hash of the routed database and ECO scripts matched, so the ECO was kept. ``make signoff SIGNOFF_FLAGS=--record`` ran again from 04:07 UTC: the views, the whole ``signoff`` run, then the own checks and their bad inputs.
- Not run: a fully clean ``make signoff`` of 6d24ea8 from an empty build folder. The layout it would rebuild is the one above, since no flow input differs between 45b63a3 and 6d24ea8.
- Before the layout, sign-off's ``rtl`` check ran on the synthesized netlist of 45b63a3 (its own configuration pointing at that netlist, its own output folder): all 7 items pass, the random runs included, with one undecided point (``u_capture.held_last[12]``).

Synthesis and placement
-----------------------

The carry row's flops are now ``u_peak/metric_carry[2..22]``, as the RTL numbers them (R08: ``metric_carry[0][1..21]``). 41,884 synthesized cells (R08: 41,871).

.. code-block:: text

   [INFO FLW-0910] 87 registers drive more than 32 loads.
   [INFO FLW-0911] 87 registers cloned into 132 new copies.
   [INFO FLW-0922] 6025 scan flops, 89 on pclk.
   [INFO FLW-0923] Chains of 1507 1506 1506 1506 flops; the lockup latch is on chain 2.
   [INFO FLW-0950] 160 memory read-data buffers placed at their pins.
   detailed place report_wns: wns max -2.87   (ideal clocks, before the repair after the tree; R08 -1.80)

The worst placed path before repair runs from ``u_peak/metric_carry[4]`` to ``u_peak/g_entry[11].second_position[8]``, stage C4's compare and replace, through chains of ``sg13g2_buf_1`` fanout buffers; synthesis mapped the same logic to a different structure from R08's (cs_peak's cell area 105,665 um2 against 105,638).

Clock tree and repair
---------------------

The repair after the tree (setup margin 0.4 ns) ended at +0.179 ns on the placement estimate with 23 endpoints under the margin (R08: +0.322 ns, 3), 367 cells sized up and 166 buffers inserted; hold repair inserted 235 buffers and ended at +0.03 ns (R08: 203). Memory clocks as chosen by the flow: 0.644 to 0.716 ns ahead of the mean flop arrival at the slow corner.

Global and detailed routing
---------------------------

.. code-block:: text

   Metal2          135961         76509           56.27%             0 /  0 /  0
   Metal3          240144        141878           59.08%             0 /  0 /  0
   Metal4          330246         87632           26.54%             0 /  0 /  0
   Metal5          408175        126927           31.10%             0 /  0 /  0
   global route report_wns: wns max -0.16   (estimate at 1.12; R08 -0.21)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Detailed routing took 42 minutes (R08: 66). The router's antenna repair put 20 jumpers on 18 nets and no diode.

ECO
---

.. code-block:: text

   6_0_routed: worst setup slack -0.544 ns, TNS -1.330 ns, worst hold slack 0.012 ns, 7 electrical violations, missed
   [INFO FLW-0950] after repair, repaired nets estimated: worst setup slack 0.080 ns, worst hold slack 0.020 ns
   [INFO FLW-0953] 30 nets routed again.
   6_0_eco_1: worst setup slack -0.126 ns, TNS -0.126 ns, worst hold slack 0.020 ns, 0 electrical violations, missed
   [INFO FLW-0950] after repair, repaired nets estimated: worst setup slack 0.080 ns, worst hold slack 0.020 ns
   [INFO FLW-0953] 2 nets routed again.

Round 1 added 11 cells and sized 15; its estimate of the repaired nets put every endpoint at +0.080 ns or better, and the next extraction read one of them, ``u_peak/held[0][61]``, at -0.126 ns. Round 2 sized one cell on that path. The ECO does not extract its last round's result; sign-off's slack check on the final database reads +0.080 ns, the figure round 2 estimated.

Correlation
-----------

``scripts/correlate_setup.tcl`` on the final database against sign-off's 20 worst setup endpoints at the slow corner in ``func``: the flow's extraction at 1.12 agrees at every endpoint (mean and largest difference 0.000 ns, ``excerpts/r09_correlation_extracted.txt``); the placement estimate reads them 0.415 ns better on average and 0.537 ns at most (``excerpts/r09_correlation_placement.txt``; R08 0.348 and 0.617), in line with the post-tree margin of 0.4 ns.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the clone at 6d24ea8 (``excerpts/r09_signoff.txt``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 170 s
   PASS  slack        39 of 39 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 497 s
   OPEN  rtl          6 of 7 items passed, 600 s
           fail random: 452 differences from the RTL in 64 random runs of 20000 cycles: u_correlator.g_lane[0].u_lane.partial_im[0] in cycle 0, ... [open: tool: ...]
           note: not a full proof: 1 of 19154 compare points rest on 20000 random cycles (u_capture.held_last[12])
   PASS  lvs          10 of 10 items passed, 975 s
   PASS  drc          3 of 3 items passed, 4036 s
   SIGNOFF OPEN consett_sync (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

Figures (report.json): setup +0.080 ns at the slow corner in ``func`` (+0.596 ns in ``shift``), hold +0.018 ns at the fast corner, clock skew 0.467 ns, power 93.7 mW on the workload, drop 1.56 mV (0.13%), 0 DRC violations, 51,895 placed cells, 41,884 synthesized cells, cell area 871,195 um2, die 1,800,611 um2, 88.70 cycles per pass, 99.7% of lines and branches covered, mutants 93.3% (95% in the control draw; survivors 19, 27 and 109 as in R08). ``runs/signoff.csv`` holds the recorded figures.

The register comparison. The registers item now passes: every one of the final netlist's registers, the 132 copies included, has its next state proved equal to the RTL's (R08: 1,331 of 6,104 differed). The item that stays open is the random runs, which the check makes because one compare point, ``u_capture.held_last[12]``, is undecided. They differ from the RTL 452 times, every time in cycle 0, at the correlator's partial sums, which read the copied tap registers. Before the sign-off run, the same check ran on a copy of the routed database (before the ECO) with its 132 register copies folded back into their originals, the copies' loads moved to the original's output: there all 7 items passed, the random runs included, with the same undecided point. The random runs therefore start each copy from a state of its own, apart from its original, which the registers item pairs it with; the netlist's copies are exact (below). The item is listed in ``signoff/pending`` with a reason that starts 'tool:', and ``scripts/check_clone_copies.tcl`` stands in.

Own checks
----------

``make own-checks`` (``excerpts/r09_own_checks.txt``): 19 of 20 passed. New in this run: ``clone_copies`` (132 copies, each the same flop as its original on the same data, reset, scan enable and clock sources) and the register-merge check in its new form (5,962 register bits listed from the RTL; the 65 in the correlator, combiner lane and peak tracker without a flop of their own in the synthesized netlist are each proved equal to their partner, constant or unread). The stage slack table passes (no stage leaves more than 12.4% of the period unused, C2; ``excerpts/r09_stage_slack.txt``), and all 87 cloned registers have positive routed slack (``excerpts/r09_cloned_registers.txt``).

Failed: ``clock_tree_slow``. Bank 0 (``u_window/u_bank_0/u_macro``) leads the mean flop arrival by 0.913 ns at the slow corner, 0.003 ns outside the band of 0.49 to 0.91 ns that the check holds to the plan's 0.7 ns. The flow chose its branch for 0.684 ns on the estimate after the tree; the routed tree put it 0.23 ns earlier. The other four memories lead by 0.66 to 0.82 ns, and all five pass at the fast corner (0.30 to 0.39 ns). One hold cell sits on one memory input pin (R08: none). Sign-off's slack check, which times the memories' own setup and hold, passes. The flow's choice after the tree against the routed result, slow corner: reference store 0.644 to 0.724 ns, bank 0 0.684 to 0.913, bank 1 0.716 to 0.819, bank 2 0.664 to 0.662, bank 3 0.716 to 0.787. So the routed lead is up to 0.23 ns more than the estimate that chose the branch. Moving bank 0 to a later branch needs a new tree or a clock ECO; this run does neither, and the miss stays listed.

``make own-checks-bad``: every check failed on its bad input (15 cases, the new register-copy case among them).

``make signoff`` exits 1, on the failed own check.

.. image:: img/r09_routed.png
   :width: 450
