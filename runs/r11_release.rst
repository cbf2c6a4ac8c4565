R11 Release run: one make signoff of commit ac46623 from an empty build folder
===============================================================================

The release run: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ac46623, with an empty build folder, 8 threads and an empty HOME, uninterrupted from synthesis to the project's own checks and their bad inputs. Commit ac46623 differs from R10's commits only in a comment of the ECO script (and in documents), so R11 repeats R10 as one run of one commit.

How it ran
----------

- Started 12:00 UTC; ended 15:45 UTC with status 0 (``=== done 15:45 status 0``).
- Times from the logs: synthesis to detailed routing ended at 13:22 (detailed routing 55 minutes, against 70 in R10 on the same database; why it was quicker was not looked into), the GDS at 13:28, the ECO (one round, redone since the ECO script is one of its inputs) from 13:28 to 14:04, the views by 14:05, the whole ``signoff`` run from 14:05 to 15:20 (DRC 74 minutes), then ``make own-checks`` and ``make own-checks-bad`` to 15:45. In all 3 hours 45 minutes.
- Each stage's database is bit for bit the same as R10's: the MD5 sums of ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``, ``eco/6_0_eco_1.odb``, ``eco/6_final.odb`` and ``eco/6_final.v`` match, and ``eco/6_final.spef`` differs only in its date line. The layout picture below is byte for byte R10's. So every layout figure of R10 is R11's as well; the figures below were read from R11's own reports.

Clock tree and routing
----------------------

.. code-block:: text

   [INFO FLW-0932] u_ref_store/u_memory/u_macro clocked from clknet_2_1_0_clk_regs, 460 um away, at 1.891 ns, 0.704 ns ahead of the flops' mean.
   [INFO FLW-0932] u_window/u_bank_0/u_macro clocked from delaynet_21_clk, 434 um away, at 1.867 ns, 0.729 ns ahead of the flops' mean.
   [INFO FLW-0932] u_window/u_bank_1/u_macro clocked from clknet_2_3_1_clk_regs, 262 um away, at 1.924 ns, 0.672 ns ahead of the flops' mean.
   [INFO FLW-0932] u_window/u_bank_2/u_macro clocked from clknet_2_0_1_clk_regs, 343 um away, at 1.932 ns, 0.664 ns ahead of the flops' mean.
   [INFO FLW-0932] u_window/u_bank_3/u_macro clocked from clknet_2_2_0_clk_regs, 499 um away, at 1.871 ns, 0.724 ns ahead of the flops' mean.
   [INFO DRT-0199]   Number of violations = 0.

ECO
---

.. code-block:: text

   6_0_routed: worst setup slack -0.558 ns, TNS -3.381 ns, worst hold slack 0.017 ns, 4 electrical violations, missed
   [INFO FLW-0950] after repair, repaired nets estimated: worst setup slack 0.073 ns, worst hold slack 0.020 ns, setup TNS 0.000 ns
   [INFO FLW-0951] 6 cells added by repair.
   [INFO FLW-0953] 32 nets routed again.
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   6_0_eco_1: worst setup slack 0.040 ns, TNS 0.000 ns, worst hold slack 0.019 ns, 0 electrical violations, met

Correlation
-----------

``scripts/correlate_setup.tcl`` on R11's final database against its sign-off's 20 worst setup endpoints (slow corner, ``func``): the flow's extraction agrees at every endpoint (mean and largest difference 0.000 ns, ``excerpts/r11_correlation_extracted.txt``); the placement estimate reads them 0.445 ns better on average and 0.767 ns at most (``excerpts/r11_correlation_placement.txt``).

Sign-off
--------

``excerpts/r11_signoff.txt``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 131 s
   PASS  slack        39 of 39 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 399 s
   OPEN  rtl          6 of 7 items passed, 470 s
           fail random: 447 differences from the RTL in 64 random runs of 20000 cycles: u_correlator.g_lane[0].u_lane.partial_im[0] in cycle 0, ... [open: tool: ...]
           note: not a full proof: 1 of 19154 compare points rest on 20000 random cycles (u_capture.held_last[12])
   PASS  lvs          10 of 10 items passed, 768 s
   PASS  drc          3 of 3 items passed, 4466 s
   SIGNOFF OPEN consett_sync (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

Figures (report.json): setup +0.040 ns at the slow corner in ``func`` (+1.036 ns in ``shift``), hold +0.018 ns at the fast corner, clock skew 0.472 ns, power 93.7 mW on the workload, drop 1.54 mV (0.13%), 0 DRC violations, 51,802 placed cells, 41,884 synthesized cells, cell area 869,983 um2, die 1,800,611 um2, 88.70 cycles per pass, 99.7% of lines and branches covered, mutants 93.3% (95% in the control draw; the same three survivors), bench 42 s (R10: 57 s on the same bench; the figure moves with the load that the other checks put on the machine). ``runs/signoff.csv``, renewed by ``--record``, came out equal to R10's. The worst setup endpoint is ``u_peak/held[0][61]``, +0.040 ns.

The register comparison was tried again on R10's final netlist, alone and while R11 was running (``signoff run ... --only rtl`` with its own output folder): 6 of 7 items, the random runs failing with 447 differences, all in cycle 0, as in R10; and again inside R11 with the same result. The row stays in ``signoff/pending`` with its reason starting 'tool:', and ``scripts/check_clone_copies.tcl`` stands in.

Own checks
----------

``make own-checks`` (``excerpts/r11_own_checks.txt``): all 20 passed, with R10's figures. Memory clock lead at the slow corner, flow extraction: reference store 0.727 ns, banks 0.776, 0.667, 0.659 and 0.757 ns (band 0.49 to 0.91); fast corner 0.300 to 0.344 ns (band 0.21 to 0.39). The stage slack table (``excerpts/r11_stage_slack.txt``): no stage leaves more than 10.0% of the period unused (C2). All 87 cloned registers have positive routed slack (``excerpts/r11_cloned_registers.txt``). The register copies check passes on 132 copies. The views read back: abstract pins on their edges, and the models within 0.010 ns of the block at every port at both corners.

``make own-checks-bad``: every check failed on its bad input (15 cases).

``make signoff`` exited 0: the ``signoff`` run ended in SIGNOFF OPEN, which exits 0, and every own check passed.

Not run: ``signoff run ... --release``, since an item is open.

.. image:: img/r11_routed.png
   :width: 450
