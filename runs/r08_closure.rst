R08 Closure run: correlated timing, stage C3 registered, read-data buffers
===========================================================================

The first layout of the RTL as changed after freeze (commit 0895030: stage C3's entry select and bypass flag registered from the C2 tag, the combiner sums as a packed array), with the flow's estimates at sign-off's corner capacitance factors, a buffer at each memory read-data pin, clone names that sign-off's register comparison can pair, and the ECO in rounds judged on fresh extractions. 8 threads, empty HOME.

How it ran
----------

- Flow, synthesis to GDS: a clean clone of 7593df1 in a cache folder ran synthesis to the clock tree; global routing stopped once (the buffers of the last electrical repair were not legalized after the diode step was removed) and the clone took 27b88ad, which adds that legalization, before routing and the final report ran. No stage's inputs changed between 27b88ad and the sign-off commit other than the ECO's scripts, which the ECO stage hashes.
- ECO, views, sign-off and the project's own checks: a clean clone of the final commit (named in the runs table) next to the project's other checkouts, with the flow's results copied from the first clone and their dates renewed in their original order so that make keeps them; the ECO ran in the first clone at b46d87a, and its hash of the routed database and ECO scripts matched in the second, so the ECO was kept. ``make signoff SIGNOFF_FLAGS=--record`` then wrote the views, ran ``signoff`` and the own checks.
- An earlier sign-off run on the same layout, at b46d87a in the first clone, was stopped during DRC once it had shown that setup and the electrical limits pass and that their pending rows had to go; its other results agree with the final run's.

Placement
---------

.. code-block:: text

   [INFO FLW-0910] 87 registers drive more than 32 loads.
   [INFO FLW-0911] 87 registers cloned into 135 new copies.
   [INFO FLW-0922] 6028 scan flops, 89 on pclk.
   [INFO FLW-0923] Chains of 1507 1507 1507 1507 flops; the lockup latch is on chain 2.
   [INFO FLW-0950] 160 memory read-data buffers placed at their pins.
   func slow: worst setup slack 0.170 ns, worst hold slack -0.512 ns   (ideal clocks, estimate at 1.12)

Cells (``scripts/count_cells.tcl``): 33,340 logic, 5,897 flops and 2,634 buffers after synthesis; 37,150 logic, 6,029 flops and 5,973 buffers placed (49,152); 37,504 logic, 6,029 flops and 8,198 buffers in the final database (51,731, cell area 869,085 um2).

Clock tree and repair
---------------------

The repair after the tree aimed at a setup margin of 0.4 ns (the mean by which R06's placement estimate read better than sign-off): 876 endpoints under the margin, 142 buffers inserted, 277 cells sized up, 203 hold buffers; it ended with no negative setup slack and hold at +0.03 ns on the estimate. Memory lead at the slow corner 0.612 to 0.801 ns and at the fast corner 0.277 to 0.360 ns, no hold cell on a memory input (final database, flow extraction). Skew 0.553 ns slow and 0.254 ns fast, mean insertion 2.230 and 1.029 ns.

Global and detailed routing
---------------------------

.. code-block:: text

   Metal2          135961         76100           55.97%             0 /  0 /  0
   Metal3          240144        142354           59.28%             0 /  0 /  0
   Total          1114526        431743           38.74%             0 /  0 /  0
   global route report_wns: wns max -0.21   (estimate at 1.12)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Detailed routing took 66 minutes; 3,130,002 um of wire. The router's antenna repair inserted no diode: the memory LEF gives each input its gate area and each read-data pin its diffusion area, and sign-off's antenna check on the GDS passes (below).

ECO
---

.. code-block:: text

   6_0_routed: worst setup slack -0.355 ns, TNS -0.380 ns, worst hold slack 0.021 ns, 3 electrical violations, missed
   [INFO FLW-0950] after repair, repaired nets estimated: worst setup slack -0.082 ns, worst hold slack 0.021 ns
   [INFO FLW-0953] 58 nets routed again.
   6_0_eco_1: worst setup slack 0.091 ns, TNS 0.000 ns, worst hold slack 0.024 ns, 0 electrical violations, met

The three electrical violations were fanouts of 9 against 8, one of them at a read-data buffer, which the ECO releases for electrical repair. The worst routed path before the ECO ended at a peak-table clock gate's enable (``u_peak/g_entry[3].u_second_gate``), driven through a long wire by a small cell; the ECO sized it up. The ECO's second round was not needed. A trial of the same ECO on R06's routed database took setup from -0.945 to -0.288 ns in round 1 and to +0.026 ns in round 2, each measured on the next extraction.

Correlation
-----------

``scripts/correlate_setup.tcl`` times sign-off's 20 worst setup endpoints of the slow corner in ``func`` again on the same database, as the flow times them. On R08's final database the flow's extraction at 1.12, which the ECO reads, agreed with sign-off at every endpoint (``excerpts/r08_correlation_extracted.txt``: mean and largest difference 0.000 ns); the placement estimate at the same factor read them 0.348 ns better on average and 0.617 ns at most (``excerpts/r08_correlation_placement.txt``). On R06's database the figures were 0.000, and 0.427 and 0.691 ns (``excerpts/r06_correlation_*.txt``), which set the post-tree margin of 0.4 ns. Most of the estimate's error sits on long nets driven by small cells, whose slew it reads 20 to 30% low.

.. code-block:: text

   endpoint                                                   signoff      flow   flow-so      skew
   u_regs/read_entry[11]$_DFF_PN0_/D                            0.091     0.091     0.000     0.430
   u_peak/g_entry[3].u_second_gate/u_cell/GATE                  0.098     0.098     0.000     1.247
   u_peak/held[0][54]$_DFF_P_/D                                 0.136     0.136    -0.000     0.250
   u_peak/g_entry[3].second[22]$_DFF_PN0_/D                     0.188     0.188     0.000     0.599
   mean difference 0.000 ns, largest 0.000 ns, over 20 endpoints

Clock skew. The skew column is the launching clock's arrival less the capturing clock's on each endpoint's worst path. The worst endpoints lose 0.24 to 0.60 ns to the tree on their data paths (the held copy about 0.25 ns, the peak table's entries 0.39 to 0.60 ns), and 1.25 ns at the peak table's clock gates, whose clock pins sit above the leaf level of the tree. The tree balances all 5,939 flops of ``clk`` to one target with a spread of 0.553 ns at the slow corner; a tree that clocked the peak table's gates and entries later than the held copy and metric registers, or with a shallower subtree under each gate, could give back up to that much on these paths. This run did not try it, since setup closes without it.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the clean checkout of c9ffc96 (``excerpts/r08_signoff.txt``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 125 s
   PASS  slack        39 of 39 items passed, 129 s
   OPEN  rtl          5 of 6 items passed, 501 s
           fail registers: 1331 of 6104 registers' next states differ from the RTL: u_peak.g_entry[0].best[0], ...
   PASS  lvs          10 of 10 items passed, 672 s
   PASS  drc          3 of 3 items passed, 3882 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN consett_sync (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

Figures (report.json): setup +0.091 ns at the slow corner in ``func`` (+1.030 ns in ``shift``), hold +0.021 ns at the fast corner, clock skew 0.540 ns, power 93.3 mW on the workload, drop 1.26 mV (0.10%), 0 DRC violations, 51,838 placed cells, 41,871 synthesized cells, die 1,800,611 um2, 88.70 cycles per pass, 99.7% of lines and branches covered, mutants 93.3% (95% in the control draw). ``runs/signoff.csv`` holds the recorded figures.

Against R06: setup -0.619 to +0.091 ns, TNS -24.89 to 0; the electrical limits from 31 capacitance and 15 slew misses to none; the register comparison from 3,613 of 5,757 registers differing, 249 without a partner, to 1,331 of 6,104 and none without a partner.

The register comparison. Every difference lies in the peak tracker behind its carry row. Synthesis named the 21 live carry-row flops ``metric_carry[0][1..21]``, while they hold the RTL's bits 2 to 22. A trial on a copy of the final database with those 21 names (instances and nets) moved up one place made the register item pass; the check's random runs then differed only in their first cycle, at the correlator's partial sums, which read the pair bits that synthesis merged and that the random runs start apart. ``scripts/check_register_merges.sh`` proves those merged bits equal after the first load. The names have to be fixed in the flow, which needs a layout run; the row stays in ``signoff/pending``.

Own checks (``excerpts/r08_own_checks.txt``): 15 of 19 passed. The floorplan check failed on the placed database, where the read-data buffers' supply pins were still unjoined: the placement script held the buffers before ``global_connect``, which then left them alone, and they joined in the ECO (fixed in 444890f; its CI run passes the check). The stage slack table crashed in OpenSTA reading the tap registers' path points, and the cloned-register report looked for the old copy names; both were fixed in ef0f71b and run again on R08's layout after ``make signoff`` (``excerpts/r08_stage_slack.txt``: no stage leaves more than 15.8% of the period unused, K2; ``excerpts/r08_cloned_registers.txt``: 87 registers cloned, none with negative routed slack). The register-merge check failed because this comparison lists no register without a partner, so it has nothing to confirm. ``make own-checks-bad``: every check failed on its bad input (15 cases); the register-merge case says little here, since the check failed on the good input too. ``make signoff`` therefore exits 1, on the own checks.

Not run: a clean ``make signoff`` of the commits after c9ffc96, which change the placement script (supply pins), two report scripts and documents only.

.. image:: img/r08_routed.png
   :width: 450
