R13 Release attempt: power recovery, two make signoff runs from empty build folders
=====================================================================================

The first layout of the power recovery: the clock tree of trials a and d (``r13_clock_tree.rst``) and the two unit clock gates of the RTL (specification, RTL freeze), each built by ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an empty build folder, 8 threads and an empty HOME. R13 is commit 4057daa (buffers 100 um apart, trial a), R13d is commit 2a39f9f, which is 4057daa with ``CTS_BUF_DISTANCE = 200`` (trial d) and is not kept on the main line. Both started at 03:58 UTC and shared the machine, together with two CI trials at low priority.

Before the layout
-----------------

The unit gates were proved equal to the frozen units at their outputs (own check ``unit_gate_equivalence``), and sign-off's ``rtl`` check on the synthesized netlist of commit 57a0df2 proved all 133 outputs and 5,965 registers with no undecided point (specification, RTL freeze). The reading of the change (design review, review of the unit clock gates) found that a register behind a gate that stays closed through a reset keeps its power-up value in a two-state simulation that starts with the reset low (RV-22), which sign-off's gate-level runs from random states would have met. Commit 4057daa opens both gates during the core reset, and R13 and R13d were started again from it; the first pair, started at 03:45 from commit 1376176, was stopped at global placement.

Clock tree, routing and ECO
---------------------------

.. list-table::
   :header-rows: 1

   * - run
     - tree stage WNS
     - global route WNS, TNS
     - routed (flow extraction)
     - ECO round 1
     - ECO round 2
   * - R12
     - +0.211
     - -0.13, -0.91
     - -0.274, 6 electrical
     - -0.014
     - +0.004
   * - R13 (100 um)
     - +0.010
     - -0.29, -3.71
     - -0.202, TNS -1.479, hold -0.022, 4 electrical
     - +0.085, hold +0.026, met
     - not needed
   * - R13d (200 um)
     - +0.026
     - -0.28, -3.32
     - -0.330, TNS -0.588, hold -0.086, 8 electrical
     - -0.033
     - -0.031, missed

.. code-block:: text

   [INFO FLW-0940] 80 clock gates, 482 copies added; each drives at most 8 sinks within 400 um.
   6_0_routed: worst setup slack -0.202 ns, TNS -1.479 ns, worst hold slack -0.022 ns, 4 electrical violations, missed
   [INFO FLW-0951] 19 cells added by repair.
   [INFO FLW-0953] 49 nets routed again.
   6_0_eco_1: worst setup slack 0.085 ns, TNS 0.000 ns, worst hold slack 0.026 ns, 0 electrical violations, met

The worst endpoint after the tree in both runs was the enable of a BIST gate copy (``u_bist/u_port_gate/u_cell_copy_17/GATE``), which ``bist_en`` reaches from its port through an OR gate and the enable's buffers. Both routed without a violation (``Number of violations = 0``, detailed route 50 minutes).

R13d's ECO left -0.031 ns after its second round, and ``make eco`` failed as it now does when its final database misses (``eco: the final database misses setup, hold or the electrical limits``), so R13d made no sign-off run. That failure is the ECO's new last measurement seen on a real miss.

Sign-off of R13
---------------

R13's make signoff ran from 03:58 to 07:49 (``=== done 07:49:46 status 2``) UTC; sign-off itself from 05:57 to 07:19 (DRC 85 minutes, with trial e routing beside it). ``excerpts/r13_signoff.txt``:

.. code-block:: text

   FAIL  rebuilt      0 of 6 items passed, 1 s
   FAIL  clocks       14 of 16 items passed, 527 s
           fail slew/func/typ_1p20V_25C: 508.56 ps (at most 150), u_peak/g_entry[2].best[21]$_DFF_PN0_/CLK; 4014 of 6024 pins over
           fail slew/shift/typ_1p20V_25C: 508.56 ps (at most 150), u_peak/g_entry[2].best[21]$_DFF_PN0_/CLK; 4014 of 6024 pins over
   PASS  slack        39 of 39 items passed, 345 s
   PASS  gatesim      24 of 24 items passed, 749 s
   PASS  rtl          6 of 6 items passed, 760 s
   PASS  power        4 of 4 items passed, 786 s
   PASS  drc          3 of 3 items passed, 5109 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL consett_sync (not signed off): 28 passed; failed: clocks, rebuilt; not applicable: frozen, levels, faults, record

Every other check passed: setup +0.085 ns at the slow corner in ``func`` (+0.955 ns in ``shift``), hold +0.026 ns, the electrical limits at every corner, DRC, LVS, antennas, the grid and static drop (1.52 mV, 0.13%), equivalence, the netlist proved against the RTL (6 of 6 items), gate-level simulation (24 of 24 runs), crossings, the bench, coverage (99.7% of lines and branches) and mutants (90.0% of the draw and 100% of the control draw by the locked bench; the survivors are ``select_done`` without its reset and the two metric bits that are always 0; since 4057daa opens the correction gate during reset, ``select_done`` takes 0 at the first clock edge of any reset with the phase held idle, so that mutant differs only for a reset shorter than one cycle and ``correction_reset_tb``, which caught it on commit 57a0df2, no longer can). The goal of at most 80 mW passed. ``rebuilt`` failed because the commit carries release 1.1's views, which any new layout differs from; R12 had no ``[[rebuilt]]`` entry when it ran, so it did not meet this.

``make own-checks`` then passed all 23 own checks (``excerpts/r13_own_checks.txt``), the power breakdown and the unit gate proof among them. ``make own-checks-bad`` failed three of its 22 bad cases: ``four_state_rtl``, ``unit_gate_record`` and ``unit_gate_bist`` did not fail with their expected lines, because their patches, written against the gates of commit 57a0df2, no longer applied after 4057daa added the reset term to both enables. The patches were rewritten for the current RTL (commit 43037ef), and each of the three checks then failed with its expected line on its bad input (``FAIL corr_valid is unknown``, ``FAIL correction: FAIL`` with a counterexample at step 33, ``FAIL bist: FAIL`` at step 4); the other 19 failed as expected in R13. ``make signoff`` exited 2.

Power
-----

Sign-off's power check on R13's layout gives 74.84 mW on the workload, against 94.10 mW on R12's (typical corner, the workload's activity; ``excerpts/r13_power_breakdown.txt`` and ``excerpts/r12_power_breakdown.txt``, both from the own check ``power_breakdown``):

.. list-table::
   :header-rows: 1

   * - kind
     - R12 cells
     - R12 mW
     - R13 cells
     - R13 mW
   * - clock buffers and inverters
     - 2,252
     - 29.60
     - 695
     - 9.97
   * - flip-flops and latches
     - 6,024
     - 28.73
     - 6,024
     - 26.27
   * - memories
     - 5
     - 17.88
     - 5
     - 17.88
   * - clock gates
     - 78
     - 0.25
     - 562
     - 3.09
   * - data buffers and inverters
     - 10,870
     - 7.79
     - 11,186
     - 7.70
   * - other logic
     - 28,746
     - 9.84
     - 28,773
     - 9.95
   * - total
     - 
     - 94.10
     - 
     - 74.84

.. list-table::
   :header-rows: 1

   * - unit
     - R12 mW
     - R13 mW
   * - top level (the clock tree)
     - 29.46
     - 10.32
   * - u_correlator
     - 28.04
     - 29.44
   * - u_window
     - 20.73
     - 21.02
   * - u_combiner
     - 4.42
     - 4.75
   * - u_ref_store
     - 3.95
     - 3.96
   * - u_peak
     - 1.64
     - 1.90
   * - u_correction
     - 1.57
     - 0.10
   * - u_regs
     - 1.56
     - 1.32
   * - u_capture
     - 0.94
     - 0.92
   * - u_bist
     - 0.79
     - 0.11
   * - u_apb_bridge
     - 0.62
     - 0.62
   * - u_sequencer
     - 0.35
     - 0.36

The clock gates and their copies count in the units that hold them, so the correlator, window, combiner and peak tracker each carry their gates' 3.09 mW in all. The BIST and correction units fell from 2.36 to 0.21 mW with their unit gates, and the clock network, by sign-off's own figure, from 29.86 to 13.06 mW.

The search of the ±0.65 ms span takes 444,209 cycles in the workload, 3.213 ms, so its energy is about 0.240 mJ against 0.30 mJ for release 1.1 (94.10 mW for the same 3.213 ms).

The clock slew miss and its fix
-------------------------------

Sign-off's ``clocks`` check holds every clock pin to 150 ps of slew at the typical corner (``signoff help timing``). R13 failed it at 4,014 of 6,024 pins, worst 508.56 ps at ``u_peak/g_entry[2].best[21]``. Read at the typical corner on sign-off's parasitics, the pins behind the clock gates carry the miss: a gate driving 7 or 8 flops gave them 135 to 509 ps (medians 304 and 246 ps over 163 and 373 gates), while every ``sg13g2_buf_4`` leaf of the tree with 8 flops stayed between 49 and 66 ps. The kit's clock gates have one drive strength, so a gate cannot drive more than two or three flops within the limit. The project's own clock slew check holds the pins to the Liberty limit of 2.5 ns, and the tree stage had no check against sign-off's figure, so the miss showed only at sign-off.

The fix (commit 46d5bac) puts one ``sg13g2_buf_4`` beside each gate and copy, which drives its group of at most 8 flops. Trial e ran the tree stage of that flow on R13's placed database:

.. list-table::
   :header-rows: 1

   * - tree stage
     - clock pins over 150 ps at typical, worst
     - WNS after repair
     - insertion, skew slow (ns)
     - estimate (mW)
   * - R13
     - 4,146, 464 ps (4,014 and 508.56 ps at sign-off)
     - +0.010
     - 2.340, 0.571 (routed)
     - 72.9
   * - trial e
     - 0, 127 ps
     - +0.024
     - 2.547, 0.555
     - 74.0

The slew at the tree stage is the placement estimate at the typical corner, which on R13 read 4,146 pins over against sign-off's 4,014. Trial e was then routed from its tree database with the flow of commit 46d5bac (global route, detailed route, the GDS and the ECO, in a scratch work folder, not a ``make signoff``): global route read -0.27 ns (TNS -8.05 ns), the routed layout +0.032 ns with hold +0.024 ns and 5 electrical violations by the flow's extraction, the first ECO round +0.081 ns with hold +0.027 ns and one electrical violation left, and the second round, measured by the ECO's new last extraction, met all three:

.. code-block:: text

   6_0_routed: worst setup slack 0.032 ns, TNS 0.000 ns, worst hold slack 0.024 ns, 5 electrical violations, missed
   6_0_eco_1: worst setup slack 0.081 ns, TNS 0.000 ns, worst hold slack 0.027 ns, 1 electrical violations, missed
   6_0_eco_2: worst setup slack 0.081 ns, TNS 0.000 ns, worst hold slack 0.026 ns, 0 electrical violations, met

 On the routed database at the typical corner with the flow's nominal extraction, which is the capacitance sign-off takes at that corner, no clock pin is over 150 ps (worst 138 ps at ``u_peak/g_entry[10].best[11]``), where the same measurement on R13 read 509 ps. Sign-off has not been run on trial e.

Not done
--------

- No release run of the fixed flow: a full ``make signoff`` takes about three hours here, more than was left.
- ``rebuilt`` fails in any run of a new layout until its views are committed, since the committed views are release 1.1's. A release therefore needs the layout built once, its views committed, and then a run of that commit (the flow repeats bit for bit at 8 threads, as R12 showed) or the release bars on the same build.
- The amendment of DR-17 (one buffer below each gate) has not had an independent reading.
