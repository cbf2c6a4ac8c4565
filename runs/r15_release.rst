R15 Release 1.3: the core reset change
======================================

R15 takes commit 618c058, the eighth change after freeze (specification, RTL freeze), to a signed-off layout. It ran at 8 threads with an empty HOME in a clean clone whose build folder started empty, in stages, each restarted from the saved database of the stage before it, with the clone moved forward to later commits between stages. No later commit changes the RTL or the constraints.

.. list-table::
   :header-rows: 1

   * - stages
     - commit of the flow
     - UTC
   * - synthesis, floorplan, placement
     - 618c058
     - 20:56 to 21:09
   * - clock tree, global and detailed routing, final report
     - 7ef4f3b (rebuffer chains taken out after the tree's repair)
     - 21:31 to 22:37
   * - ECO rounds 1 and 2
     - 3b02f48 to 78e4b62 (``flow/eco.tcl`` as at 618c058)
     - 22:39 to 23:39
   * - ECO last round, from round 2's database
     - 4d870ea
     - 23:45 to 01:49, the last try from 01:16
   * - views and sign-off (``make signoff SIGNOFF_FLAGS=--record``, ECO kept)
     - 4d870ea
     - 01:49 to 03:15
   * - own checks and bad cases, on a copy of the flow folder beside the sign-off
     - 4d870ea
     - 01:58 to 02:50, ``power_breakdown`` and its bad case again at 03:20

A clean ``make signoff`` at 4d870ea would run the same commands: the rebuffer step and rounds 1 and 2 behave as they did here, and the last round is the committed one. That was not run from an empty build folder.

Before the layout
-----------------

- ``make bench`` of the benches' commit 9769d89 passed its 16 items, and the eight runs of the second bench passed, ``reset_access`` among them, which fails with either ``core_live`` mask taken out of a scratch copy of the RTL (a write answered without ``pslverr`` and not performed, or answered with it and performed).
- The own check ``core_reset_race`` passed on 618c058 (24 seeds, 2,605 trials, 573 flops and 17 clock gates, 4 min 15 s) and failed on the old reset in 47 trials (``FAIL seed 1 kind 0 offset 11.901 ns: 1 reference words undefined, the written one among them``; refused writes performed 13, undefined words 29, reads answered with wrong data 5).
- Sign-off's ``crossings`` check passed its 8 items on R15's placed database (``signoff run --only crossings`` with the files pointed at it).
- The own check ``reset_clear_paths`` passed on R15's placed database and failed on R14's layout (no ``live_q``) and on its bad case.

Clock tree and routing
----------------------

The first attempt's tree stage left 50 rebuffer cells in series on one path of the correction unit's divider (``u_correction/remainder[1]`` to ``remainder[3]``), which read -1.51 ns at global route against R14's -0.35. The flow now takes rebuffer chains of four or more out after the tree's repair and repairs setup again without buffering (commit 7ef4f3b). In the second attempt it removed 51 of 82 such cells, the 50 among them; ``remove_buffers`` finds no instance whose name holds an escaped bracket, so 32 cells in six chains of 4 to 10 in two correlator lanes stayed, as R14 had them.

.. code-block:: text

   [INFO FLW-0934] 82 rebuffer cells in 7 chains of 4 or more.
   [INFO RSZ-0026] Removed 51 buffers.
   [INFO FLW-0934] 32 rebuffer cells in 6 chains of 4 or more.
   global route: wns max -0.34, tns max -3.06, overflow 0 (Metal2 55%, Metal3 60%)
   detailed route: Number of violations = 0

ECO
---

.. code-block:: text

   6_0_routed: worst setup slack -0.196 ns, TNS -0.793 ns, worst hold slack 0.026 ns, 11 electrical violations, missed
   6_0_eco_1: worst setup slack -0.045 ns, TNS -0.116 ns, worst hold slack 0.026 ns, 3 electrical violations, missed
   6_0_eco_2: worst setup slack -0.198 ns, TNS -0.365 ns, worst hold slack 0.026 ns, 2 electrical violations, missed
   6_0_eco_last: worst setup slack 0.070 ns, TNS 0.000 ns, worst hold slack 0.026 ns, 0 electrical violations, met

In both rounds electrical repair stopped at RSZ-0074 on ``u_combiner/g_lane[0].u_lane/rows_im[34]``, whose stored guides missed a pin, before it reached a buffer in ``u_window`` with 9 loads against 8. Round 2's repair estimated +0.051 ns, and the routed path through that buffer into ``u_window/bank_word[0][7]`` read -0.198 ns. ``input3863`` (``sg13g2_buf_1`` on ``bist_addr[5]``) stayed at 0.31 pF against 0.30 in every round, since repair's estimate passed it.

The make target then failed, and a last round, which the Makefile now runs when two rounds miss, was worked out on round 2's database. Each try ran the recipe's tail from that database (the ECO round, its extraction, the final report and GDS); the commits name what each try changed:

.. list-table::
   :header-rows: 1

   * - try
     - last round
     - result
   * - 2532449
     - repaired nets estimated from placement (no RSZ-0074)
     - stopped by hand: ``input3863`` still over after repair
   * - 21e72c0
     - and drivers over their capacitance or slew limit sized up one step
     - stopped: repair failed with EST-0104 (stale estimates after the sizing)
   * - d500b45
     - and estimates set again after the sizing
     - setup +0.070 ns, hold +0.026 ns, 1 electrical: a diode that antenna repair added to a buffer left with 8 loads
   * - 49828d6, 79bcb87
     - and the fanout split after electrical repair, then after timing repair
     - stopped by hand: nothing over the limit before the diode
   * - 83609ae
     - and every net that repair changed kept under 8 loads, the loads furthest east moved
     - setup -0.195 ns, 0 electrical: the new buffer sat on the critical path
   * - 4d870ea
     - and the loads with the most setup slack moved, diodes kept
     - setup +0.070 ns, hold +0.026 ns, 0 electrical, met: ``[INFO FLW-0960] 4 of 8 loads of net u_window/net11041 moved to eco_split_0.``

Sign-off
--------

Sign-off ran from 01:55 to 03:15 UTC, 81 minutes of it DRC with the kit's extra rules (``excerpts/r15_signoff.txt``):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 222 s
   PASS  clocks       16 of 16 items passed, 403 s
   PASS  gatesim      24 of 24 items passed, 685 s
   PASS  rtl          6 of 6 items passed, 740 s
   PASS  power        4 of 4 items passed, 749 s
   PASS  drc          3 of 3 items passed, 4885 s
   SIGNOFF PASS consett_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   slew/func/typ_1p20V_25C pass 138.86 ps (at most 150), u_peak/g_entry[11].best[7]$_DFF_PN0_/CLK; 0 of 6032 pins over

Setup is +0.070 ns at the slow corner in ``func`` (+0.842 ns in ``shift``), hold +0.029 ns at the fast corner, power 77.08 mW on the workload (14.19 mW in the clock network), the static drop 1.15 mV (0.10%), 51,700 cells and 826,724 um2. The bench passed its 16 items, coverage 99.7% of lines and 99.4% of branches, and the mutants check caught 27 of 30 drawn and 19 of 20 control mutants, the same four survivors as R14's. ``runs/signoff.csv`` is this run's record.

The own checks ran on a copy of R15's flow folder, with the sign-off folder linked, from the start of the sign-off on, so as not to wait for it. ``make own-checks`` passed 25 of 26 then; ``power_breakdown`` failed for want of the sign-off report, which did not yet exist, and passed when run again with the same command after the sign-off (table total 77.08 mW within 1% of sign-off's). ``make own-checks-bad`` failed 24 of its 25 bad cases as expected, and ``power_breakdown``'s when run again after the sign-off (``excerpts/r15_own_checks.txt``). The make target's own-check phase in R15's folder was stopped, since it repeats those commands. ``core_reset_race`` passed (2,605 trials) and its bad case failed; ``reset_clear_paths`` found no clear path past ``core_live`` to the 173 protected pins, and its bad case (the reference memory's enable without ``core_live``) failed.

Release bars and CI
-------------------

Commit c4a10bf adds R15's views with their ``[[rebuilt]]`` entries and R15's ``runs/signoff.csv``. ``signoff run signoff/consett_sync.toml --release`` of c4a10bf ran in a clean clone on a copy of R15's flow folder, after ``make views`` had rebuilt the views there, from 03:21 to 03:43 UTC (``excerpts/r15_release_bars.txt``)::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS consett_sync: 30 passed; not applicable: lock, frozen, levels, faults

That clone lay outside the project's home, so ``lock`` had no locked files to compare; in R15's own run it passed its 2 items.

A clean-clone CI trial of 4d870ea (``.ci/run``, empty HOME) passed in 1,238 s beside R15's last ECO round (``excerpts/ci_trial_4d870ea.txt``). The commits after it change documents, views and run records only.
