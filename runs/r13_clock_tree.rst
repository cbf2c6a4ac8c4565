R13 clock tree trials
=====================

Release 1.1 draws 94.1 mW on the workload, and sign-off's power table of R12's layout puts 28.4 mW of it in the clock tree's buffers (``runs/excerpts/r12_power_breakdown.txt``). The flow gave the tree builder no buffer list, so it built the whole tree from ``sg13g2_buf_16``, added 456 dummy loads, and built a tree of up to five levels below every clock gate: 1,400 buffers sit below the 78 gates, and none of the gates drives a flip-flop directly. The worst setup endpoint of R12 is such a gate's enable (``u_peak/g_entry[4].u_second_gate``, +0.004 ns), clocked five buffer levels ahead of the flops that it gates.

We changed the clock tree stage in two ways and judged each idea at that stage, on R12's placed database (RTL of commit 2e75ddc, before the unit gates), with the placement estimate for timing and ``scripts/estimate_power.tcl`` for power. The estimate uses R12's sign-off activity at the typical corner; on R12's own tree database it reads 92.2 mW against sign-off's 94.1 mW on the routed layout.

- A buffer list by level: ``sg13g2_buf_16`` at the root, ``sg13g2_buf_8`` and ``sg13g2_buf_4`` in the branches, ``sg13g2_buf_4`` at each leaf of 8 sinks, and no dummy loads.
- Clock gate copies (``flow/clock_gates.tcl``): each gate drives at most 8 flops directly and is copied for each further group, placed in the middle of its group, and the tree builder builds nothing below a gate. The gates' enables are buffered for their new loads before the tree is built. ``set_cts_config -skip_nets`` stops on a misspelt command in this OpenROAD (``oreach``), so the script hands each gated net to the tree builder by its own command.

Each trial below is one run of the tree stage, tree and repair (``do-4_1_cts``) at 8 threads.

.. list-table::
   :header-rows: 1

   * - trial
     - gates and copies
     - tree buffers
     - buffers root to leaf
     - insertion, skew slow (ns)
     - skew fast (ns)
     - WNS after repair (ns)
     - clock buffers, gates (mW)
     - estimate (mW)
   * - R12 as built
     - 78
     - 2,252 with 456 dummy loads
     - up to 12, and 2 to 5 below a gate
     - 2.425, 0.435
     - 0.225
     - +0.211
     - 29.57, 0.26
     - 92.2
   * - a: 8 sinks a gate, buffers 100 um apart
     - 510
     - 738
     - 11 to 12
     - 2.599, 0.694
     - 0.287
     - +0.246
     - 10.35, 3.06
     - 75.7
   * - b: 8 sinks within 120 um, 100 um apart
     - 1,287
     - 996
     - 11 to 12
     - not measured
     - not measured
     - -0.175, stopped
     - not measured
     - not measured
   * - c: 8 sinks within 120 um, 200 um apart
     - 1,287
     - 934
     - 7 to 8
     - 2.240, 0.554
     - 0.310
     - +0.381
     - 14.37, 4.76
     - 81.4
   * - d: 8 sinks within 400 um, 200 um apart
     - 511
     - 676
     - 7 to 8
     - 2.277, 0.567
     - 0.271
     - +0.079
     - 10.35, 3.06
     - 75.7

Insertion and skew are the flops' clock arrivals at each corner from ``scripts/clock_report.tcl`` on the placement estimate, and WNS is the flow's own figure after its repair (``wns max``, the margin of 0.4 ns aside). The tree lost about 19 mW in every trial. The gate copies cost 3 mW, since a gate's clock pin switches whether or not the gate opens, against the 10.5 mW that R12's buffers below the gates took.

In trial a, the skew grew, and its tail was the gated flops: their arrivals spread from 2.452 to 3.014 ns against 2.320 to 2.635 ns for the flops on the tree's own leaves, and the latest were behind copies whose 8 sinks lay up to 637 um apart (``u_window/u_slot_gate``), driven by the gate's single strength. Trials b and c bounded a gate's sinks to a half-perimeter of 120 um. That left 1,287 gates, which cost 1.7 mW more, and loaded every enable with two or three times as many gate pins, so that repair started from -2.1 ns with a gate enable as the worst endpoint. The bound was set to 400 um, which splits only the widest group. Buffers 200 um apart in place of 100 took the tree from 11 or 12 levels to 7 or 8, and the insertion delay from 2.60 to 2.28 ns, with the same power. The repair after the tree reached +0.079 ns there, against +0.246 ns in trial a. Trials a and d kept the memories' lead within its band, 0.66 to 0.73 ns slow and 0.28 to 0.31 ns fast in trial a, 0.65 to 0.80 ns slow and 0.27 to 0.33 ns fast in trial d.

Trials a and d were both built in full with the unit gates of the RTL, as R13 and R13d (``r13_release.rst``), from two commits that differ only in ``CTS_BUF_DISTANCE``, since the routed timing and not the tree stage decides between them. R13 met timing after one ECO round and R13d missed by 0.031 ns after two. Sign-off then showed that every tree here leaves the gated flops over its clock slew limit at the typical corner, which the tree stage did not measure (trial e in ``r13_release.rst``).
