R10 Closure run: memory clocks fed from nearby branches
=======================================================

The layout of the RTL of R09 (commit 45b63a3, unchanged since) with two changes to the flow: each memory's clock buffer is fed from a branch net of the tree within 500 um of it (commit 2d4baed), and the ECO's incremental global route allows congestion (commit af131b5). 8 threads, empty HOME.

How it ran
----------

- A clean clone of 2d4baed, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record`` from 06:31 UTC. Synthesis to GDS completed (detailed routing 70 minutes). The ECO's first round then stopped at its incremental global route, 08:31 UTC:

  .. code-block:: text

     [INFO FLW-0953] 32 nets routed again.
     [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

- Commit af131b5 lets that global route finish with congestion and leaves the 32 nets to the detailed router, whose violation count and sign-off's DRC judge the result. It changes only ``flow/eco.tcl``. The same clone was moved forward to af131b5 and ran ``make signoff SIGNOFF_FLAGS=--record`` again from 08:52 UTC: the make targets found synthesis to GDS up to date (the GDS merge of the routed database before the ECO was redone), the ECO ran afresh from the routed database, then the views, the whole ``signoff`` run, the own checks and their bad inputs.
- So R10 is not one ``make signoff`` from an empty build folder of one commit: the layout up to the routed database was built at 2d4baed, and the ECO onwards at af131b5, in the same clone. No input of synthesis to routing differs between the two commits.
- The option that names a congestion report file for each ECO round wrote no file: in this OpenROAD the incremental global route does not write one. The round's log keeps the warning (GRT-0115).

Synthesis and placement
-----------------------

Synthesis to detailed placement is R09's: the placed database has the same content hash (``3_place.odb``), so every synthesis and placement figure of R09 stands (41,884 synthesized cells; 87 registers cloned into 132 copies; chains of 1,507, 1,506, 1,506 and 1,506 flops; 160 memory read-data buffers; placement WNS -2.87 ns before the repair after the tree).

Clock tree and repair
---------------------

The memory clock choice now offers only branch nets within 500 um of the memory's buffer, measured to the net's nearest pin. R09 had fed bank 0 from ``delaynet_7_clk`` over 1,033 um: the placement estimate read 0.54 ns from that branch's driver to the memory pin, the routed layout 0.35 ns, and the routed lead came out 0.913 ns against 0.684 ns chosen. R10's choices, slow corner, on the placement estimate:

.. code-block:: text

   [INFO FLW-0932] u_ref_store/u_memory/u_macro clocked from clknet_2_1_0_clk_regs, 460 um away, at 1.891 ns, 0.704 ns ahead of the flops' mean.
   [INFO FLW-0932] u_window/u_bank_0/u_macro clocked from delaynet_21_clk, 434 um away, at 1.867 ns, 0.729 ns ahead of the flops' mean.
   [INFO FLW-0932] u_window/u_bank_1/u_macro clocked from clknet_2_3_1_clk_regs, 262 um away, at 1.924 ns, 0.672 ns ahead of the flops' mean.
   [INFO FLW-0932] u_window/u_bank_2/u_macro clocked from clknet_2_0_1_clk_regs, 343 um away, at 1.932 ns, 0.664 ns ahead of the flops' mean.
   [INFO FLW-0932] u_window/u_bank_3/u_macro clocked from clknet_2_2_0_clk_regs, 499 um away, at 1.871 ns, 0.724 ns ahead of the flops' mean.

The repair after the tree (setup margin 0.4 ns) ended at +0.145 ns on the placement estimate with 22 endpoints under the margin (R09: +0.179 ns, 23), 376 cells sized up and 150 buffers inserted; hold repair inserted 171 buffers (R09: 235) and ended at +0.03 ns.

Global and detailed routing
---------------------------

.. code-block:: text

   Metal2          135961         76110           55.98%             0 /  0 /  0
   Metal3          240144        142057           59.15%             0 /  0 /  0
   Metal4          330246         87673           26.55%             0 /  0 /  0
   Metal5          408175        126941           31.10%             0 /  0 /  0
   global route report_wns: wns max -0.15   (estimate at 1.12; R09 -0.16)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Detailed routing took 70 minutes (R09: 42); why it took longer was not looked into. Antenna repair put 82 diodes at global routing (R09: 79) and 16 at detailed routing (R09: 19).

ECO
---

.. code-block:: text

   6_0_routed: worst setup slack -0.558 ns, TNS -3.381 ns, worst hold slack 0.017 ns, 4 electrical violations, missed
   [INFO FLW-0950] after repair, repaired nets estimated: worst setup slack 0.073 ns, worst hold slack 0.020 ns, setup TNS 0.000 ns
   [INFO FLW-0951] 6 cells added by repair.
   [INFO FLW-0953] 32 nets routed again.
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [INFO DRT-0199]   Number of violations = 0.
   6_0_eco_1: worst setup slack 0.040 ns, TNS 0.000 ns, worst hold slack 0.019 ns, 0 electrical violations, met

One round: the four fanout misses got five buffers, seven cells were sized up and one hold buffer was inserted. The extraction after it met every bar, so no second round ran. The ECO took 33 minutes.

Correlation
-----------

``scripts/correlate_setup.tcl`` on the final database against sign-off's 20 worst setup endpoints at the slow corner in ``func``: the flow's extraction agrees at every endpoint (mean and largest difference 0.000 ns, ``excerpts/r10_correlation_extracted.txt``); the placement estimate reads them 0.445 ns better on average and 0.767 ns at most (``excerpts/r10_correlation_placement.txt``; R09 0.415 and 0.537).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the clone at af131b5 (``excerpts/r10_signoff.txt``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 194 s
   PASS  slack        39 of 39 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 491 s
   OPEN  rtl          6 of 7 items passed, 592 s
           fail random: 447 differences from the RTL in 64 random runs of 20000 cycles: u_correlator.g_lane[0].u_lane.partial_im[0] in cycle 0, ... [open: tool: ...]
           note: not a full proof: 1 of 19154 compare points rest on 20000 random cycles (u_capture.held_last[12])
   PASS  lvs          10 of 10 items passed, 945 s
   PASS  drc          3 of 3 items passed, 4318 s
   SIGNOFF OPEN consett_sync (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

Figures (report.json): setup +0.040 ns at the slow corner in ``func`` (+1.036 ns in ``shift``), hold +0.018 ns at the fast corner, clock skew 0.472 ns, power 93.7 mW on the workload, drop 1.54 mV (0.13%), 0 DRC violations, 51,802 placed cells, 41,884 synthesized cells, cell area 869,983 um2, die 1,800,611 um2, 88.70 cycles per pass, 99.7% of lines and branches covered, mutants 93.3% (95% in the control draw; survivors as in R09), bench 57 s. ``runs/signoff.csv`` holds the recorded figures.

The worst setup endpoint is ``u_peak/held[0][61]`` (stage C4's holding copy), +0.040 ns, which the ECO's extraction read to the picosecond. ``count_cells`` on the final database: 37,530 logic cells, 6,026 flops and 8,148 buffers and inverters (51,704 in all; signoff counts 51,802 placed cells, 98 more, which is the number of antenna diodes, 82 and 16, that count_cells leaves out).

The register comparison was tried again, as the tool's row asks: its registers item passes, and the random runs fail as in R09, now with 447 differences, all in cycle 0 at the correlator's partial sums behind the copied tap registers. The row stays in ``signoff/pending`` with its reason starting 'tool:', and ``scripts/check_clone_copies.tcl`` stands in (passes on 132 copies, below).

Own checks
----------

``make own-checks`` (``excerpts/r10_own_checks.txt``): all 20 passed.

The memory clock check now passes at both corners. Slow corner, flow extraction: the reference store leads the mean flop arrival by 0.727 ns, banks 0 to 3 by 0.776, 0.667, 0.659 and 0.757 ns (band 0.49 to 0.91 ns; R09's bank 0 0.913). Fast corner: 0.300 to 0.344 ns (band 0.21 to 0.39). Against the choice after the tree, the routed lead moved by -0.005 to +0.047 ns (R09: -0.002 to +0.229). No hold cell sits on a memory input pin.

The stage slack table passes on signoff's parasitics: no stage leaves more than 10.0% of the period unused (C2; R09 12.4%), and C3 holds the worst endpoint at +0.040 ns (``excerpts/r10_stage_slack.txt``). All 87 cloned registers have positive routed slack (``excerpts/r10_cloned_registers.txt``). The register copies check passes on 132 copies, and the register-merge check accounts for all 65 registers without a flop of their own.

``make own-checks-bad``: every check failed on its bad input (15 cases).

``make signoff`` exited 0 (its log ends ``=== done 11:05:48 status 0``): the ``signoff`` run ended in SIGNOFF OPEN, which exits 0, and every own check passed.

Not run: a ``make signoff`` of one commit from an empty build folder that reaches the end (the first attempt stopped in the ECO, above); ``signoff run ... --release``, since an item is open.

.. image:: img/r10_routed.png
   :width: 450
