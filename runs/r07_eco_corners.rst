R07 ECO against each corner's parasitics
========================================

R06's signoff read -0.619 ns of setup where the ECO, on the flow's nominal extraction, had read -0.068 ns: signoff takes 1.12 times the extracted capacitance at the slow corner and 0.88 times at the fast one. This run repeats the ECO on R06's routed database (the same file, copied into a scratch build folder) with commit 6e1c2e8: ``flow/eco_extract.tcl`` writes a parasitics file for each corner at those factors, and the ECO repairs against them, with 10% slew and capacitance margins in the electrical repair, at 8 threads.

.. code-block:: text

   [INFO FLW-0950] routed: worst setup slack -0.945 ns, worst hold slack 0.012 ns, setup TNS -49.308 ns
   [INFO RSZ-0034] Found 22 slew violations.
   [INFO RSZ-0035] Found 22 fanout violations.
   [INFO RSZ-0036] Found 57 capacitance violations.
   [INFO RSZ-0038] Inserted 56 buffers in 97 nets.
   [INFO RSZ-0040] Inserted 43 buffers.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   [INFO FLW-0950] after repair, repaired nets estimated: worst setup slack -0.027 ns, worst hold slack 0.021 ns, setup TNS -0.027 ns
   [INFO FLW-0953] 440 nets routed again.

The detailed router ended with 0 violations. ``signoff run --only`` with the layout, structure, crossing and timing checks (not DRC, LVS, equivalence, gate-level simulation, power or drop, which were not run on this layout) gave (``excerpts/r07_signoff_timing_layout.txt``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 22 s
   FAIL  electrical   11 of 19 items passed, 107 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst u_window/_3904_/B 2.8 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 25 pins over; worst u_window/u_bank_3/u_macro/A_DOUT[28] 90.25 fF (at most 64)
   FAIL  slack        38 of 39 items passed, 108 s
           fail setup/func/slow_1p08V_125C: -0.3861 ns (at least 0), u_combiner/c3_tag[21]$_DFF_P_/Q to u_peak/held[0][33]$_DFF_P_/D; 51 of 12758 endpoints miss, by 4.178 ns in all
   figures: ... setup_slack_ns=-0.3861 hold_slack_ns=0.023245 ...

Against R06: setup -0.619 to -0.386 ns, endpoints missing 169 to 51, TNS -24.89 to -4.18 ns; slew misses 15 to 6, capacitance misses 31 to 25; structure passes with the APB byte-address bits listed. Placement, routing, antenna, grid, macros, crossings, clocks, corners, parasitics, constrained, sdc and exceptions pass.

Diagnosis. The repair still reads 0.36 ns better than signoff. The memory read-data outputs stay over the capacitance limit: ``repair_design`` found 57 capacitance violations and left these pins over it, and two trials to buffer them by script failed (``insert_buffer`` stopped with a floating point exception in the legalizer; buffers made in the database left the estimator in an inconsistent state, EST-0104). The remaining setup misses are on the C3-to-held-copy paths of the peak tracker, where the repair's own estimate of the repaired nets sits below the extracted figure.

Next. Put the memory antenna diodes ahead of the flow's electrical repair before global routing, so that the memory nets are repaired with their real loads, and give the post-tree repair enough setup margin for the slow corner's 1.12 factor; these change the routed database and need a run from the clock tree on.

.. image:: img/r07_routed.png
   :width: 450
