Runs
====

Each row is one flow run at 8 threads. WNS and TNS are setup at the slow corner in ``func``, hold is the worst hold slack at either corner. From R06 on, a routed figure names the extraction it rests on: the flow's nominal one or signoff's, which takes 1.12 times the capacitance at the slow corner. A dash is a stage the run did not reach.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - cell area um2
     - record
   * - R01
     - 361e7ee, F = 2
     - detailed placement, before timing repair
     - -7.99
     - -5,383
     - -0.30
     - -
     - -
     - 795,195
     - r01_trial_f2
   * - R02
     - bc9c5c2, F = 1
     - detailed placement, before timing repair
     - -9.13
     - not kept
     - -0.36
     - -
     - -
     - 704,860
     - r02_size_f1
   * - R04
     - 8e7ba82, F = 1
     - detailed placement, after repair
     - -0.052
     - -0.72
     - -0.481
     - -
     - -
     - 767,910
     - r04_placed_ci
   * - R05
     - between 5bcd9f5 and 6b8084b
     - GDS
     - -2.544
     - -656
     - -0.430
     - 0
     - 0
     - 828,714
     - r05_first_route
   * - R06
     - 145b9c9 frozen, flow 4b2ff98, ECO 42e5c04
     - GDS, routed ECO and the full signoff run (SIGNOFF FAIL)
     - -0.068 (flow), -0.619 (signoff)
     - -0.09 (flow), -24.89 (signoff)
     - +0.031 (signoff)
     - 0
     - 0 (signoff drc)
     - 864,814
     - r06_release
   * - R07
     - 145b9c9 frozen, ECO 6e1c2e8 on R06's routed database
     - routed ECO, signoff timing and layout checks only
     - -0.386 (signoff)
     - -4.18 (signoff)
     - +0.023 (signoff)
     - -
     - not run
     - 865,340
     - r07_eco_corners
   * - R08
     - 0895030 (after freeze), flow 27b88ad, ECO b46d87a, sign-off c9ffc96
     - GDS, routed ECO (one round), views and the full signoff run (SIGNOFF OPEN, rtl)
     - +0.091 (signoff)
     - 0.00 (signoff)
     - +0.021 (signoff)
     - 0
     - 0 (signoff drc)
     - 869,085
     - r08_closure
   * - R09
     - 45b63a3 (metric rows packed), sign-off 6d24ea8
     - GDS, routed ECO (two rounds), views and the full signoff run (SIGNOFF OPEN, rtl random runs as a tool fault)
     - +0.080 (signoff)
     - 0.00 (signoff)
     - +0.018 (signoff)
     - 0
     - 0 (signoff drc)
     - 871,195
     - r09_closure
   * - R10
     - 45b63a3, flow 2d4baed (memory clocks from nearby branches), ECO and sign-off af131b5
     - GDS, routed ECO (one round), views and the full signoff run (SIGNOFF OPEN, rtl random runs as a tool fault); all own checks pass
     - +0.040 (signoff)
     - 0.00 (signoff)
     - +0.018 (signoff)
     - 0
     - 0 (signoff drc)
     - 869,983
     - r10_closure
   * - R11
     - 45b63a3, flow ac46623 (R10's flow with a corrected comment in the ECO script)
     - the release run: one ``make signoff`` of one commit from an empty build folder, GDS, routed ECO (one round), views, the full signoff run (SIGNOFF OPEN, rtl random runs as a tool fault) and all own checks; every database equal to R10's
     - +0.040 (signoff)
     - 0.00 (signoff)
     - +0.018 (signoff)
     - 0
     - 0 (signoff drc)
     - 869,983
     - r11_release
   * - R12
     - 2e75ddc (capture unit's last-sample index in 12 bits), flow 0e747b0
     - the release run: one ``make signoff`` of one commit from an empty build folder, GDS, routed ECO (two rounds), views, the full signoff run (SIGNOFF PASS, the netlist proved equal to the RTL with no random runs) and all own checks
     - +0.004 (signoff)
     - 0.00 (signoff)
     - +0.023 (signoff)
     - 0
     - 0 (signoff drc)
     - 871,790
     - r12_release
   * - R13 trials a to d
     - 2e75ddc, R12's placed database; flow of 4197a57 (a) and da6e05f (b to d) with each trial's settings
     - clock tree stage with its timing repair, four clock tree designs (``runs/r13_clock_tree.rst``)
     - +0.246, -0.175 (stopped), +0.381, +0.079 (placement estimate)
     - 0.00 (a, c, d), placement estimate
     - +0.030 (placement estimate)
     - -
     - -
     - not kept
     - r13_clock_tree
   * - R13
     - 4057daa (unit clock gates, open during reset), flow 4057daa (clock gates copied beside their flops, buffers 100 um apart)
     - one ``make signoff`` of one commit from an empty build folder: GDS, routed ECO (one round), views, the full signoff run (SIGNOFF FAIL: ``clocks``, slew at typical behind the gates, and ``rebuilt``, release 1.1's views) and the own checks
     - +0.085 (signoff)
     - 0.00 (signoff)
     - +0.026 (signoff)
     - 0
     - 0 (signoff drc)
     - 815,825
     - r13_release
   * - R13d
     - 4057daa, flow 2a39f9f (R13's with buffers 200 um apart; not on the main line)
     - one ``make signoff`` from an empty build folder, stopped by ``make eco``: the ECO left -0.031 ns after two rounds
     - -0.031 (flow extraction)
     - -0.031 (flow extraction)
     - +0.021 (flow extraction)
     - 0
     - 0 (router)
     - not kept
     - r13_release
   * - R13 trial e
     - 4057daa, R13's placed database; flow 46d5bac (one buffer below each clock gate)
     - clock tree stage, global and detailed route, GDS and the routed ECO in a scratch folder; no sign-off run
     - +0.024 (tree stage), -0.27 (global route), +0.032 routed, +0.081 after two ECO rounds (flow extraction)
     - 0.00 after the ECO (flow extraction)
     - +0.026 after the ECO (flow extraction)
     - -
     - 0 (router)
     - not kept
     - r13_release
   * - R14
     - 5140289 (``presetn`` into ``clk`` as data, four-stage request synchronizer, sample counter stops at P - 4), flow 46d5bac (one buffer below each clock gate)
     - one ``make signoff`` of one commit from an empty build folder: GDS, routed ECO (two rounds), views, the full signoff run (SIGNOFF PASS, 29 passed) and the own checks
     - +0.050 (signoff)
     - 0.00 (signoff)
     - +0.024 (signoff)
     - 0
     - 0 (signoff drc)
     - 827,942
     - r14_release
   * - R15
     - 618c058 (``rst_n`` taken at ``clk`` edges, ``core_live`` masks), flow 7ef4f3b (rebuffer chains out after the tree), ECO last round 4d870ea
     - staged from one empty build folder: GDS, routed ECO (two rounds and a last round), views, the full signoff run (SIGNOFF PASS, 29 passed) and the own checks
     - +0.070 (signoff)
     - 0.00 (signoff)
     - +0.029 (signoff)
     - 0
     - 0 (signoff drc)
     - 826,724
     - r15_release
   * - R16
     - 618c058, at commit 5bfb4e1 (the twiddle table's tests added; flow as R15's)
     - one ``make signoff`` of one commit from an empty build folder: GDS, routed ECO (two rounds and the last round), views equal byte for byte to R15's, the full signoff run (SIGNOFF PASS, 31 passed) and the own checks
     - +0.070 (signoff)
     - 0.00 (signoff)
     - +0.029 (signoff)
     - 0
     - 0 (signoff drc)
     - 826,724
     - r16_release
