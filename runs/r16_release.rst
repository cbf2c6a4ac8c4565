R16 The twiddle table's tests under sign-off
=============================================

R16 takes commit 5bfb4e1 to GDS and through sign-off in one ``make signoff`` (no ``--record``, so ``runs/signoff.csv`` stays R15's and ``record`` holds R16 to it), which ended with status 0, at 8 threads with an empty HOME, in a clean clone whose build folder started empty. 5bfb4e1 has the RTL, constraints and flow of R15's commit 4d870ea; it adds the bench's 21 ``twiddle_lsb`` cases, the model's check ``twiddle errors`` and the own check ``twiddle_faults``. A first attempt at R16 on another machine reached its views and was lost with that machine before its sign-off; nothing of it is kept but the CI trial of a03a9f7 that ran beside it (``excerpts/ci_trial_a03a9f7.txt``).

.. list-table::
   :header-rows: 1

   * - stages
     - UTC
   * - synthesis, floorplan, placement
     - 14:17 to 14:29
   * - clock tree, global and detailed routing, final report
     - 14:29 to 15:37
   * - ECO rounds 1 and 2, then the last round (``make eco``)
     - 15:37 to 16:58
   * - views
     - 16:58 to 17:01
   * - sign-off (``signoff run signoff/consett_sync.toml``)
     - 17:01 to 18:22
   * - own checks, then bad cases (``make own-checks``, ``make own-checks-bad``)
     - 18:22 to 18:55, 18:55 to 19:10

Layout
------

Every stage gave R15's figures: the same rebuffer chains removed after the tree, the same slack at global route, a clean detailed route, and the same ECO rounds, from the same routed slack to the same final one.

.. code-block:: text

   [INFO FLW-0934] 82 rebuffer cells in 7 chains of 4 or more.
   [INFO RSZ-0026] Removed 51 buffers.
   [INFO FLW-0934] 32 rebuffer cells in 6 chains of 4 or more.
   global route: wns max -0.34, tns max -3.06
   detailed route: [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0957] 6_0_routed: worst setup slack -0.196 ns, TNS -0.793 ns, worst hold slack 0.026 ns, 11 electrical violations, missed
   [INFO FLW-0957] 6_0_eco_1: worst setup slack -0.045 ns, TNS -0.116 ns, worst hold slack 0.026 ns, 3 electrical violations, missed
   [INFO FLW-0957] 6_0_eco_2: worst setup slack -0.198 ns, TNS -0.365 ns, worst hold slack 0.026 ns, 2 electrical violations, missed
   [INFO FLW-0957] 6_0_eco_last: worst setup slack 0.070 ns, TNS 0.000 ns, worst hold slack 0.026 ns, 0 electrical violations, met

``make views`` then built views equal byte for byte to release 1.3's: ``sha256sum -c views/SHA256SUMS`` in ``build/flow/views`` gave OK for all seven, the netlist and the GDS among them. The layout picture (``img/r16_routed.png``) is the same file as R15's. R15 was built in stages across several commits with its last ECO round worked out by hand on a saved database; R16 shows that the committed flow gives that layout from an empty build folder in one run.

Sign-off
--------

Sign-off ran from 17:01 to 18:22 UTC, 81 minutes of it DRC with the kit's extra rules (``excerpts/r16_signoff.txt``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  bench        16 of 16 items passed, 51 s
           note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        39 of 39 items passed, 218 s
   PASS  gatesim      24 of 24 items passed, 710 s
   PASS  power        4 of 4 items passed, 785 s
   PASS  mutants      2 of 2 items passed, 864 s
   PASS  drc          3 of 3 items passed, 4869 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS consett_sync: 31 passed; not applicable: frozen, levels, faults
   slew/func/typ_1p20V_25C pass 138.86 ps (at most 150), u_peak/g_entry[11].best[7]$_DFF_PN0_/CLK; 0 of 6032 pins over

Every figure is R15's: setup +0.070 ns at the slow corner in ``func`` (+0.842 ns in ``shift``), hold +0.029 ns at the fast corner, power 77.08 mW on the workload (14.19 mW in the clock network), the static drop 1.15 mV (0.10%), 51,700 cells and 826,724 um2, coverage 99.7% of lines and 99.4% of branches, and the mutants check caught 27 of 30 drawn and 19 of 20 control mutants with the same survivors (3, 20, 28; control 93). ``rebuilt`` held the six committed views to the ones just built, and ``record`` held the run's figures to R15's ``runs/signoff.csv``. The bench's 16 items include the frequency run with its 21 ``twiddle_lsb`` cases; its runs took 56 s in all here, against 40 s that sign-off advises.

Own checks
----------

``make signoff`` went on to the own checks in R16's own folder once the sign-off had written its report (``excerpts/r16_own_checks.txt``): ``make own-checks`` passed all 27, ``twiddle_faults`` among them, and ``make own-checks-bad`` saw every one of its 26 bad cases fail as expected.

.. code-block:: text

   twiddle_faults         pass
       caught  D[78]-1 ... BENCH FAIL [frequency] cycle 259279: case twiddle_lsb_20
       caught  C[209]+1 ... BENCH FAIL [frequency] cycle 199697: case twiddle_lsb_13
   power_breakdown        pass
       PASS table total 77.08 mW within 1% of sign-off's power_mw 77.08 mW
   own-checks: all passed
   twiddle_faults         failed as expected
       FAIL 1 of 1 table faults pass the frequency run
   own-checks-bad: every check failed on its bad input

The same two targets had run earlier on a copy of R16's flow folder, from 17:04 beside the sign-off, to have them sooner; there ``power_breakdown`` and its bad case failed, since the sign-off report they read did not yet exist, and every other check and bad case gave the verdict above. The layout picture was made there with ``make final-picture``.

The twiddle table
-----------------

``scripts/check_twiddle_faults.sh`` ran from the project folders of 5bfb4e1 and of b8a9226 (the bench before the ``twiddle_lsb`` cases, with this script copied in), beside R16's flow (``excerpts/r16_twiddle_faults.txt``):

.. code-block:: text

   5bfb4e1:  caught  D[78]-1 ... BENCH FAIL [frequency] cycle 259279: case twiddle_lsb_20: record 0x019c04dc2d04ff7c, expected 0x019c04dc2d0aff7c
             caught  C[209]+1 ... BENCH FAIL [frequency] cycle 199697: case twiddle_lsb_13: record 0x019c04dcc1fcff7c, expected 0x019c04dcc208ff7c
             PASS the frequency run fails on all 2 table faults
   b8a9226:  missed  D[78]-1 ... the frequency run passes
             missed  C[209]+1 ... the frequency run passes
             FAIL 2 of 2 table faults pass the frequency run
   78 D 0:   FAIL 1 of 1 table faults pass the frequency run
   six more: PASS the frequency run fails on all 6 table faults

The six further entries are C[7]+1, D[40]-1, C[128]-1, D[64]-1, C[0]+1 and D[150]+1; the last three wrap the 9-bit literal and were caught by earlier cases as well. The model's check ``twiddle errors``, which counts all 5,120 single wrong values, ran in ``make ci`` (the CI trial of a03a9f7) and is not part of sign-off.
