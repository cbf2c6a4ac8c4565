R12 Release run: the capture change, one make signoff of commit 0e747b0 from an empty build folder
===================================================================================================

The release run of the RTL of 2e75ddc, which holds the capture unit's last-sample index in 12 bits (specification, RTL freeze): ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 0e747b0, with an empty build folder, 8 threads and an empty HOME, uninterrupted from synthesis to the project's own checks and their bad inputs. Commit 0e747b0 also carries the stage slack script's fix, the views written ready to commit, and CI's checks side by side; none of these is an input of a layout stage.

Before the layout
-----------------

Sign-off's ``rtl`` check ran on the synthesized netlist of the changed RTL (its own configuration with the design database at ``1_synth.odb``, ``--only rtl``, its own output folder; ``excerpts/r12_rtl_synthesized.txt``): all 6 items pass, every output and all 5,965 registers' next states proved, and ``points.txt`` is empty. With no undecided point the check makes no random runs, so it has no random-runs item. Up to R11 the same check had left ``u_capture.held_last[12]`` undecided and made 64 random runs of 20,000 cycles for it.

How it ran
----------

- Started 19:22 UTC; ended 23:43 UTC with status 0 (``=== done 23:43:32 status 0``), 4 hours 21 minutes.
- A second build of the same flow inputs ran in the working build folder from 18:20 to 21:23 (synthesis, then the layout from 18:34), so the two shared the machine until 21:23. Times from R12's logs: synthesis to the clock tree 19:22 to 19:40, global route to 19:47, detailed route 19:47 to 21:17 (48 minutes in the router's first pass, four passes in all with antenna repair between them), the GDS at 21:23, the ECO (two rounds) from 21:23 to 22:13, the views by 22:14, the whole ``signoff`` run from 22:14 to 23:21 (DRC 63 minutes), then ``make own-checks`` and ``make own-checks-bad`` from 23:21 to 23:43.
- The working build's databases are bit for bit R12's: the MD5 sums of ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``, ``eco/6_0_routed.odb``, ``eco/6_0_eco_1.odb``, ``eco/6_0_eco_2.odb``, ``eco/6_final.odb``, ``eco/6_final.v`` and ``eco/6_final.def`` match (``5_1_grt.odb`` differs in bytes, its routed result does not). R12's views equal the committed ``views/`` (``SHA256SUMS`` and both compressed files byte for byte).

Clock tree and routing
----------------------

.. code-block:: text

   [INFO FLW-0932] u_ref_store/u_memory/u_macro clocked from clknet_2_1_0_clk_regs, 431 um away, at 1.839 ns, 0.650 ns ahead of the flops' mean.
   [INFO FLW-0932] u_window/u_bank_0/u_macro clocked from clknet_2_1_0_clk, 388 um away, at 1.792 ns, 0.698 ns ahead of the flops' mean.
   [INFO FLW-0932] u_window/u_bank_1/u_macro clocked from delaynet_7_clk, 468 um away, at 1.746 ns, 0.743 ns ahead of the flops' mean.
   [INFO FLW-0932] u_window/u_bank_2/u_macro clocked from clknet_2_0_0_clk_regs, 390 um away, at 1.815 ns, 0.674 ns ahead of the flops' mean.
   [INFO FLW-0932] u_window/u_bank_3/u_macro clocked from u_correlator/delaynet_10_clk, 165 um away, at 1.730 ns, 0.759 ns ahead of the flops' mean.
   [INFO DRT-0199]   Number of violations = 0.

ECO
---

.. code-block:: text

   6_0_routed: worst setup slack -0.274 ns, TNS -0.600 ns, worst hold slack 0.014 ns, 6 electrical violations, missed
   [INFO FLW-0950] after repair, repaired nets estimated: worst setup slack 0.050 ns, worst hold slack 0.024 ns, setup TNS 0.000 ns
   [INFO FLW-0951] 22 cells added by repair.
   [INFO FLW-0953] 81 nets routed again.
   6_0_eco_1: worst setup slack -0.014 ns, TNS -0.015 ns, worst hold slack 0.024 ns, 0 electrical violations, missed
   [INFO FLW-0950] after repair, repaired nets estimated: worst setup slack 0.055 ns, worst hold slack 0.024 ns, setup TNS 0.000 ns
   [INFO FLW-0951] 1 cells added by repair.
   [INFO FLW-0953] 8 nets routed again.

Routed, the new layout missed by 0.274 ns (R11's by 0.558 ns) with 6 electrical violations; the first round left -0.014 ns at 3 endpoints, the second repaired them. The ECO measures before each round and not after its last, so the flow does not itself report the second round's result. Its extraction, run by hand on the working build's ``6_0_eco_2`` (equal to R12's), read:

.. code-block:: text

   6_0_eco_2: worst setup slack 0.004 ns, TNS 0.000 ns, worst hold slack 0.024 ns, 0 electrical violations, met

and sign-off reads the same +0.004 ns. The worst setup endpoint is the enable of stage C4's clock gate for the second-best entry of hypothesis 4 (``u_peak/g_entry[4].u_second_gate/u_cell/GATE``), a gate clocked 1.149 ns before the flop that launches its enable.

Correlation
-----------

``scripts/correlate_setup.tcl`` on R12's final database against its sign-off's 20 worst setup endpoints (slow corner, ``func``): the flow's extraction agrees at every endpoint (mean and largest difference 0.000 ns, ``excerpts/r12_correlation_extracted.txt``); the placement estimate reads them 0.157 ns better on average and 0.754 ns at most (``excerpts/r12_correlation_placement.txt``).

Sign-off
--------

``excerpts/r12_signoff.txt``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 39 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  electrical   19 of 19 items passed, 149 s
   PASS  slack        39 of 39 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 452 s
   PASS  rtl          6 of 6 items passed, 496 s
   PASS  mutants      2 of 2 items passed, 497 s
   PASS  lvs          10 of 10 items passed, 814 s
   PASS  drc          3 of 3 items passed, 3783 s
   N/A   record       16 figures were written to runs/signoff.csv, ...
   SIGNOFF PASS consett_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures (report.json): setup +0.004 ns at the slow corner in ``func`` (+1.345 ns in ``shift``), hold +0.023 ns at the fast corner, clock skew 0.519 ns, power 94.1 mW on the workload, drop 1.42 mV (0.12%), 0 DRC violations, 51,955 placed cells, 41,878 synthesized cells, cell area 871,790 um2, die 1,800,611 um2, 88.70 cycles per pass, 99.7% of lines and branches covered, mutants 93.3% (95% in the control draw; the same three survivors as R11), bench 43 s. The comparison with the RTL (``rtl``) proves every output, all 6,097 registers' next states and all 6,073 registers' clocks, edges, resets and sets, and every macro input, with no note of a point left to random runs. ``runs/signoff.csv``, renewed by ``--record``, moved from R11's in cell area, excepted endpoints (4,674 to 4,666) and timed endpoints (29,516 to 29,504), hold and setup slack, power, synthesized cells and wire length; a sign-off run of this layout held to R11's file had failed its record check on the excepted endpoints alone.

Own checks
----------

``make own-checks`` (``excerpts/r12_own_checks.txt``): all 21 passed, the new ``capture_equivalence`` among them (the capture unit equal to the first freeze's at every output, k-induction of depth 4). Memory clock lead at the slow corner, flow extraction: reference store 0.706 ns, banks 0.746, 0.762, 0.726 and 0.776 ns (band 0.49 to 0.91); fast corner 0.312 to 0.351 ns (band 0.21 to 0.39). The stage slack table (``excerpts/r12_stage_slack.txt``): no stage leaves more than 9.8% of the period unused (C2). All 87 cloned registers have positive routed slack (``excerpts/r12_cloned_registers.txt``). The register copies check passes on 132 copies. The views read back: abstract pins on their edges, and the models within 0.010 ns of the block at every port at both corners.

``make own-checks-bad``: every check failed on its bad input (17 cases, the new ``capture_equivalence``, a last sample without its decrement, and ``stage_slack_unannotated`` among them).

``make signoff`` exited 0: the ``signoff`` run ended in SIGNOFF PASS, and every own check passed.

Release bars
------------

``signoff run signoff/consett_sync.toml --release`` cannot run inside R12, since the views it holds to the rebuilt ones are committed after a run has built them. It ran on commit 16c6244 (0e747b0 with the committed views from 7a19fa6, R12's renewed ``runs/signoff.csv`` and documents) in a clean clone whose flow folder is a copy of the working build's, bit for bit R12's databases, after ``make views`` rebuilt the views there; 23:21 to 23:41 UTC, beside R12's own checks (``excerpts/r12_release_bars.txt``):

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  drc          3 of 3 items passed, ...
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS consett_sync: 31 passed; not applicable: frozen, levels, faults

A first release run of 7a19fa6 on the same build, 21:31 to 21:52 UTC, failed only its record check, held to R11's file: ``excepted_endpoints: 4666, recorded as 4674``; R12's ``--record`` renewed the file with the new layout's figures.

CI trial
--------

``.ci/run`` on a clean clone of c139911 with an empty build folder and an empty HOME passed in 881 s, with the function checks (230 s of mutants) beside the flow through placement, while R12's DRC ran beside it on 4 cores (``excerpts/ci_trial_c139911.txt``). After R12, a trial of f62b163 on an otherwise idle machine passed in 797 s (``excerpts/ci_trial_f62b163.txt``).

The stage slack script
----------------------

The stage slack table (``scripts/report_stage_slack.tcl``) read a path end's slack and endpoint after the clock-pin arrival query of its start pin. OpenSTA starts every timing query by deleting the path ends of the last ``find_timing_paths``, so the endpoint read used freed memory, which crashed OpenSTA in ``Path::vertex`` now and then (signal 11 under ``Properties::getProperty(PathEnd*)``). The script now reads each worst path end in full (slack, endpoint, the points' pins and the last arrival) right after ``find_timing_paths``, before any other query, and the breakdown rows use the same call. On R11's database the table is unchanged but for the new lines below. Each of its four cases (the good case and the bad cases ``stage_slack_strict``, ``stage_slack_unmatched`` and the new ``stage_slack_unannotated``) ran ten times in a row, one OpenROAD at a time at 8 threads, on R11's sign-off layout and slow SPEF: 40 runs, no crash, each with its expected verdict (``excerpts/r12_stage_slack_repeat.txt``). The old script ran nine times in the same way on the same case and did not crash, so the fix is shown against the recorded stack and the code, not against a reproduced crash. The report now names its unannotated drivers by kind; on R12 (``excerpts/r12_stage_slack.txt``) they are the 456 open outputs of cells with no load, as many as the clock tree's load cells (``clkload*``) in the final DEF, and the unused ``paddr[1:0]``, none on a reported path, and the check fails if one is.

.. image:: img/r12_routed.png
   :width: 450
