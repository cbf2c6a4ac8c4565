R14 Release 1.2: the reset and counter changes on the power recovery's layout
==============================================================================

R14 is one ``make signoff SIGNOFF_FLAGS=--record`` of commit 5140289 on a clean clone with an empty build folder, 8 threads and an empty HOME, from 15:11 to 19:08 UTC. Short benches, one CI trial and, from 18:40, the release run below and a second set of own checks ran beside it. Commit 5140289 carries the sixth and seventh changes after freeze (specification, RTL freeze) on the flow of commit 46d5bac, whose clock tree puts one ``sg13g2_buf_4`` below each clock gate and its copies. It carries no views, because release 1.1's no longer describe the block, so its ``rebuilt`` check had nothing to judge.

Before the layout
-----------------

- Sign-off's bench check of 5140289 passed all 16 items (``--only design,bench``).
- The own check ``apb_reset_race`` (gate netlist of the bridge, 247 flops, each with its own delay on its data input, 24 seeds, 2,841 trials with ``presetn`` falling alone around the edge at which the core takes a write) passes on 5140289 and fails on the bridge before it: ``FAIL seed 1 offset -0.450 ns: a write of 0xcb60db96 to 0x00c that no access made was performed`` and ``FAIL seed 4 offset -0.100 ns: the write to 0x004 after the release had no pready within 16 pclk cycles of its access phase``, 166 of 2,375 trials in all. With ``apb_up`` synchronous but a two-stage request synchronizer it fails too, with 100 writes repeated after the release (``FAIL seed 3 offset -33.224 ns: the first write to 0x004 was performed twice``), which is why the request synchronizer has four stages.
- The bench's new ``SAMPLE_COUNT`` checks fail on the sequencer before the change (``SAMPLE_COUNT 7002 after the second capture, expected P - 3 = 7001`` in run ``frequency``, and ``46127``, expected ``46126``, in run ``secondary``) and pass on 5140289.
- Sign-off's ``crossings`` check passed its 8 items on the placed database of R14 with the new entries (four stages on the request toggle, no reset crossing into ``u_apb_up_sync``).

Clock tree, routing and ECO
---------------------------

.. list-table::
   :header-rows: 1

   * - run
     - tree stage WNS
     - global route WNS, TNS, overflow
     - routed (sign-off's extraction factors)
     - ECO round 1
     - ECO round 2
   * - R13 (no buffer below gates)
     - +0.010
     - -0.29, -3.71, 0
     - -0.202, TNS -1.479, hold -0.022, 4 electrical
     - +0.085, hold +0.026, met
     - not needed
   * - R14
     - -0.030
     - -0.35, -3.92, 0
     - -0.454, TNS -3.240, hold +0.031, 10 electrical
     - +0.056, hold +0.032, 1 electrical
     - +0.050, hold +0.032, met

.. code-block:: text

   [INFO FLW-0940] 80 clock gates, 488 copies added; each drives one buffer for at most 8 sinks within 400 um.
   6_0_routed: worst setup slack -0.454 ns, TNS -3.240 ns, worst hold slack 0.031 ns, 10 electrical violations, missed
   [INFO FLW-0951] 16 cells added by repair.
   6_0_eco_1: worst setup slack 0.056 ns, TNS 0.000 ns, worst hold slack 0.032 ns, 1 electrical violations, missed
   [INFO FLW-0951] 2 cells added by repair.
   6_0_eco_2: worst setup slack 0.050 ns, TNS 0.000 ns, worst hold slack 0.032 ns, 0 electrical violations, met

The routed layout's worst paths were lane 7's accumulators into the holding register (``u_correlator/g_lane[7].u_lane/partial_re[26]`` to ``u_correlator/sums[193]``, -0.45 ns), where an ``sg13g2_a21oi_1`` and an ``sg13g2_xor2_1`` each drove about 0.1 pF with slews of 0.98 and 1.32 ns. The ECO's first round resized and buffered them. Detailed routing ended with ``Number of violations = 0`` and global routing with no overflow (Metal2 56%, Metal3 59%).

Sign-off
--------

Sign-off ran from 17:22 to 18:40 UTC, 73 minutes of it DRC with the kit's extra rules. ``excerpts/r14_signoff.txt``:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 247 s
   PASS  slack        39 of 39 items passed, 132 s
   PASS  gatesim      24 of 24 items passed, 455 s
   PASS  rtl          6 of 6 items passed, 495 s
   PASS  power        4 of 4 items passed, 578 s
   PASS  drc          3 of 3 items passed, 4384 s
   SIGNOFF PASS consett_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   slew/func/typ_1p20V_25C pass 135.61 ps (at most 150), u_peak/g_entry[11].best_position[7]$_DFF_PN0_/CLK; 0 of 6028 pins over

The buffer below each clock gate, which R13 lacked, took the worst clock pin slew at the typical corner from 508.56 ps to 135.61 ps, so ``clocks`` passes. Setup is +0.050 ns at the slow corner in ``func`` (+0.858 ns in ``shift``), hold +0.024 ns at the fast corner, the static drop 1.06 mV (0.09%). The bench passed 16 of 16 items in 36.8 s of simulation, and the mutants check caught 27 of 30 drawn and 19 of 20 control mutants (90.0% and 95.0%; by the main bench alone 90.0% and 90.0%, since the control mutant that holds the wait state, ``second_reached`` stuck at 0 as its condition, was caught only by the second bench's ``rate72`` run). The control survivor, ``window_valid`` stuck at 1 in the correlator, is new in the draw, which follows the RTL's text; it is argued equivalent in the README and not proved. The other three survivors are R13's.

``make own-checks`` then passed all 23 own checks of commit 5140289 and ``make own-checks-bad`` failed each of its 22 bad cases as expected (``excerpts/r14_own_checks.txt``). ``make signoff`` exited 0.

Power
-----

.. list-table::
   :header-rows: 1

   * - figure (sign-off, typical corner, workload)
     - R12 (release 1.1)
     - R13
     - R14
   * - power
     - 94.10 mW
     - 74.84 mW
     - 76.74 mW
   * - clock network
     - 29.86 mW
     - 13.06 mW
     - 14.16 mW
   * - clock buffers, of them ``sg13g2_buf_4``
     - 2,252
     - 695
     - 1,262, 1,006
   * - clock gates and copies
     - 78
     - 562
     - 568

The 568 buffers below the gates and their copies cost 1.1 mW of clock power against R13 and leave 3.3 mW of the goal of 80 mW (``excerpts/r14_power_breakdown.txt``).

Release run
-----------

Commit 6eacf8b adds to 5140289 R14's views in ``views/`` with their ``[[rebuilt]]`` entries, R14's ``runs/signoff.csv``, the own check ``apb_reset_race``, the bench's ``SAMPLE_COUNT`` checks, and documents. In a clean clone of 6eacf8b, on a copy of R14's build folder, ``make views`` rebuilt the views from the final database and ``signoff run signoff/consett_sync.toml --release`` ran from 18:40 to 19:05 UTC (DRC without the extra rules, as a release of this size runs it; ``excerpts/r14_release_bars.txt``):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  bench        16 of 16 items passed, 61 s
   PASS  mutants      2 of 2 items passed, 960 s
   PASS  drc          3 of 3 items passed, 1260 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS consett_sync: 31 passed; not applicable: frozen, levels, faults

The bench there is the one with the ``SAMPLE_COUNT`` checks, and its run ``frequency`` caught that wait-state mutant, so the main bench alone, as a release counts it, caught 27 of 30 and 19 of 20. In a second clean clone of 6eacf8b on another copy of R14's build, sign-off folder included, ``make own-checks`` passed all 24 own checks, ``apb_reset_race`` among them, and ``make own-checks-bad`` failed each of its 23 bad cases as expected (``excerpts/r14_own_checks.txt``).

Not checked
-----------

- The rst_n window of design review RV-23 is stated, not mended, and no own check covers it.
- ``apb_reset_race`` runs on a generic gate netlist of the bridge, not on R14's routed netlist, and models metastability only as a late capture.
