# Consett-SYNC

Consett-SYNC is the post-sleep resynchronization correlator of an NB-IoT/LTE-M modem, built as one flat hard macro (`consett_sync`) in IHP SG13G2 at 138.24 MHz. After a long sleep it captures a window of 4,096 samples, searches it over eight adjacent timing offsets at a time and sixteen frequency hypotheses, checks the secondary sequence after a short second capture, and returns a 64-bit correction record with an interrupt. Five 256x32 SRAMs hold the window and the reference taps.

<img src="runs/img/r06_routed.png" width="360" alt="routed layout of run R06">

**Status: not signed off.** The frozen RTL has gone through the whole flow to GDS and a complete `make signoff` run (R06): 24 signoff checks pass, among them DRC, LVS, equivalence, gate-level simulation, crossings, power and static drop, and four fail: setup at the slow corner, electrical limits at the memory pins, the RTL-to-netlist comparison, and an unlisted unread input that is now listed. A second ECO against signoff's corner parasitics (R07) brought the setup miss from -0.619 to -0.386 ns; its layout has been judged only by signoff's timing and layout checks. Every miss stands in `signoff/pending`.

The RTL is frozen at commit 145b9c9 (specification, RTL freeze), and the outline follows from its area: die 1,587.84 x 1,134.00 um (1.8006 mm2), core 1,547.52 x 1,103.76 um. The block is one level, so its own timing is its flat timing. The figures below come from run R06 (the frozen RTL, flow commit 4b2ff98 and ECO commit 42e5c04) and run R07 (ECO commit 6e1c2e8 on R06's routed database), as each row names.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 7.233 ns | WNS -0.386 ns, 51 endpoints, TNS -4.18 ns (signoff, R07); -0.619 ns in R06's full run | R07, R06 |
| hold, both corners, both modes | no negative slack | +0.023 ns (signoff, R07); +0.031 ns in R06 | R07, R06 |
| cycles per pass (±0.65 ms span) | at most 90 | 88.70 (444,210 cycles, 5,008 passes) | bench workload, commit 5f3dce2 |
| bench runs | all pass | 12 of 12; mutants 26 of 30 and 19 of 20 in the control draw; gate-level, 24 of 24 runs on both netlists | CI trial at commit 07b8579, R06 |
| coverage | 90% of lines and branches | 99.7% of lines, 99.7% of branches | CI trial at commit 07b8579 |
| combiner latency | at most 9 cycles | 4 cycles | `make own-checks`, R06 |
| placed cells | about 31,000 | 48,272 at F = 1 (36,525 logic, 5,988 flops, 5,759 buffers) | R06 |
| starting utilization | 56% | 56.1% on the floorplan, 56.5% with the clones after placement | R06 |
| memory clock lead, slow / fast | about 0.7 / 0.3 ns | 0.665-0.753 / 0.315-0.350 ns, no hold cell on memory inputs | R06, before the ECO |
| clock skew, slow / fast | (no limit) | 0.424 / 0.189 ns, insertion 2.198 / 1.012 ns mean | R06, before the ECO |
| scan | four balanced chains | 1,497, 1,497, 1,497, 1,496 flops, lockup latch on chain 2, shift simulated on the final netlist | R06 |
| TopMetal2 | no shape | 0 shapes; no TopMetal2 spacing pair | `make own-checks`, R06 |
| power, static drop | drop within 3% | 92.4 mW on the workload; drop passes | R06 |
| signoff | SIGNOFF PASS | SIGNOFF FAIL in R06 (24 passed; failed slack, electrical, rtl, structure); R07 passes structure | R06 |

## Closed and open

Closed:
- Specification, interface and design review table (`doc/`), with the integration notes.
- Bit-exact reference model and fifteen generated cases (`model/`, `tests/cases/`).
- Full RTL with `COMBINER_LANES` = 1, the value nearest the planned cell count (R02), frozen at 145b9c9.
- Self-checking bench, twelve runs, all passing, with mutants and coverage in CI.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS: scan stitching and register cloning after global placement, the clock tree with the memories on an early branch, repair after the tree on the constraints read again, routing with antenna diodes at the memories, fill, and a scripted ECO on the routed database.
- The frozen outline, checked against the north strip's minimum (DR-12).
- The project's own checks (`scripts/`), run by `make own-checks` on the final database, each seen to fail on a bad input in `tests/cases/own/` by `make own-checks-bad`.

Open:
- Setup at the slow corner: -0.386 ns on 51 endpoints of the peak tracker's compare-and-replace after the R07 ECO (`signoff/pending`). The ECO's estimate reads 0.36 ns better than signoff; the post-tree repair needs margin for the slow corner's 1.12 capacitance factor.
- Electrical: 25 memory read-data outputs over the capacitance limit and 6 pins over the slew limit (R07), because the memory antenna diodes join those nets after the flow's last electrical repair. The fix, diodes ahead of that repair, needs a run from the clock tree on.
- The RTL-to-netlist comparison (`rtl`) fails with the cloned registers and the combiner's two-dimensional registers unpartnered; equivalence of the synthesized and final netlists and gate-level simulation of both pass. Cause not yet found.
- The project's stage slack table misses timing on the holding register and C3 by 0.018 and 0.068 ns (R06), and reads the flow's nominal extraction, not signoff's corner factors.
- R07's layout has not had DRC, LVS, equivalence, gate-level simulation, power or drop run; a full `make signoff` on the current commit is still to be made.
- Cell count: 48,272 placed against about 31,000, with the flops on plan and the logic mapped for delay (R02).
- Bench time: 52 s for the twelve runs against the 40 s aim (`signoff/pending`).
- Mutant survivors with no test: a lost reset on a bridge synchronizer's first stage (the specification gives no exact cycle for the release), bit 30 of the peak table's held copy and bit 18 of a best metric's read-back (no input sets metric bits above 16), the one-segment selection shortcut (it saves cycles only), and a lost reset on a correction state flop (it clears within the minimum reset length).
- Icarus cannot parse the RTL's struct functions, so the four-state check runs on the RTL as Yosys elaborates it and on the netlist.

## Building

The project needs the tools installed on its machine: OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT`, and the sign-off command `signoff`, which judges every result. Only a `signoff` run that ends in SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, bench, mutants and coverage, the flow through placement with its checks, and signoff's early run |
| `make signoff` | every stage to GDS, the routed ECO and the views, the whole `signoff` run, then `make own-checks` and `make own-checks-bad`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make bench`, `make mutants` | the bench under `signoff` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place` | the flow through placement, in `build/flow` |
| `make cts`, `make route`, `make final` | clock tree, routing and GDS |
| `make eco`, `make views` | the ECO on the routed database (redone only when that database changes) and the hand-off views from its result |
| `make own-checks`, `make own-checks-bad` | the project's own checks on the final database, and each on its bad input |

Runs and their records are in `runs/` (`runs/runs.rst`). `runs/signoff.csv` is written by `signoff run ... --record` (R06), and later runs are held to it. Items that `signoff` judges and that stay open are listed with their figure and cause in `signoff/pending`.
