# Consett-SYNC

Consett-SYNC is the post-sleep resynchronization correlator of an NB-IoT/LTE-M modem, built as one flat hard macro (`consett_sync`) in IHP SG13G2 at 138.24 MHz. After a long sleep it captures a window of 4,096 samples, searches it over eight adjacent timing offsets at a time and sixteen frequency hypotheses, checks the secondary sequence after a short second capture, and returns a 64-bit correction record with an interrupt. Five 256x32 SRAMs hold the window and the reference taps.

<img src="runs/img/r13_routed.png" width="360" alt="routed layout of run R13">

**Status: release 1.1 is the signed-off release (SIGNOFF PASS, run R12); release 1.2, the power recovery, is not signed off yet.** Run R13, one `make signoff SIGNOFF_FLAGS=--record` of commit 4057daa from an empty build folder, built the power-recovery layout: 74.8 mW on the workload by sign-off's power check, against release 1.1's 94.1 mW, with setup, hold, electrical limits, DRC, LVS, equivalence, the netlist proved against the RTL and gate-level simulation passing. Its sign-off failed two checks: `clocks`, since the clock gates, each driving up to 8 flops directly, left 4,014 clock pins over sign-off's slew limit of 150 ps at the typical corner, and `rebuilt`, since the committed views are release 1.1's. The flow now puts one buffer below each gate, which removed every slew miss at the clock tree stage and on the routed layout of trial e (worst 138 ps; setup +0.081 ns, hold +0.026 ns and no electrical violation after two ECO rounds, by the flow's extraction); that flow has not yet been taken to sign-off. The figures, the cause and the fix are in `runs/r13_release.rst`.

The RTL was frozen at commit 145b9c9 and has been changed after freeze five times, each with its reason and its proof against the earlier units (specification, RTL freeze); the fifth adds the BIST and correction unit clock gates. The outline is the frozen one: die 1,587.84 x 1,134.00 um (1.8006 mm2), core 1,547.52 x 1,103.76 um. The block is one level, so its own timing is its flat timing.

## Targets and results

The signed-off figures are release 1.1's (run R12, commit 0e747b0). R13's figures follow in the second table; they are not signed off.

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 7.233 ns | WNS +0.004 ns (signoff, `func`) | R12 |
| hold, both corners, both modes | no negative slack | +0.023 ns (signoff) | R12 |
| electrical limits | slew, capacitance and fanout within Liberty and SDC | all pins within, both corners, both modes (signoff) | R12 |
| die area | at most 1,800,611 um2 (frozen outline) | 1,800,611 um2 | R12 |
| cycles per pass (±0.65 ms span) | at most 90 | 88.70 (444,209 cycles, 5,008 passes) | R12 bench |
| bench runs | all pass | 12 of 12; gate-level, 24 of 24 runs on both netlists | R12 |
| mutants | caught | 93.3% of the draw, 95% of the control draw (`runs/r12_release.rst`) | R12 |
| coverage | 90% of lines and branches | 99.7% of lines, 99.7% of branches | R12 |
| combiner latency | at most 9 cycles | 4 cycles | `make own-checks`, R12 |
| placed cells | about 31,000 (statement of work); 48,272 planned at F = 1 (specification) | 51,955 (signoff, antenna diodes included) | R12 |
| power, static drop | drop within 3% | 94.1 mW on the workload; drop 1.42 mV (0.12%) at the worst rail | R12 |
| netlist against RTL | proved | every output and all 6,097 registers' next states, clocks and resets proved; no random runs | R12 |
| signoff | SIGNOFF PASS | SIGNOFF PASS (29 passed); with `--release`, SIGNOFF PASS (31 passed) | R12; release run of 16c6244 |

| R13 figure (commit 4057daa, not signed off) | measured | against release 1.1 |
|---|---|---|
| power on the workload | 74.84 mW (sign-off's power check; the goal of at most 80 mW passes) | 94.10 mW |
| clock network power | 13.06 mW (sign-off's `clock_power_mw`) | 29.86 mW |
| energy of the ±0.65 ms search | 0.240 mJ (74.84 mW for 444,209 cycles, 3.213 ms) | 0.302 mJ |
| setup, slow corner, `func` | +0.085 ns after one ECO round (sign-off) | +0.004 ns |
| hold, both corners | +0.026 ns (sign-off) | +0.023 ns |
| electrical limits, DRC, LVS, antennas | pass (sign-off) | pass |
| clock pin slew at typical | 508.56 ps at worst, 4,014 of 6,024 pins over 150 ps (sign-off `clocks`, FAIL) | 84.4 ps |
| clock skew, insertion (slow) | 0.596 ns, 2.316 ns (sign-off) | 0.519 ns, 2.056 ns |
| static drop | 1.52 mV (0.13%) | 1.42 mV (0.12%) |
| placed cells, cell area | 51,219, 815,825 um2 | 51,955, 871,790 um2 |
| cycles per pass | 88.70 | 88.70 |
| netlist against RTL, equivalence, gate-level | all proved and passed (sign-off `rtl`, `equiv`, `gatesim` 24 of 24) | the same |
| mutants, coverage | 90.0% of the draw and 100% of the control draw (27 and 20 caught, three survivors); 99.7% of lines and branches | 93.3%, 95%; 99.7% |
| sign-off | SIGNOFF FAIL: 28 passed, `clocks` and `rebuilt` failed | SIGNOFF PASS |

## Power

Sign-off's power check, typical corner, with the workload's activity (one beat a cycle, so the figure is the search's), summed by the own check `power_breakdown` (`runs/excerpts/r12_power_breakdown.txt`, `runs/excerpts/r13_power_breakdown.txt`). The clock gates count in the units that hold them.

| kind | release 1.1 (R12) | R13 |
|---|---|---|
| clock buffers and inverters | 29.60 mW (2,252 cells) | 9.97 mW (695 cells) |
| flip-flops and latches | 28.73 mW (6,024 cells) | 26.27 mW (6,024 cells) |
| memories | 17.88 mW (5 cells) | 17.88 mW (5 cells) |
| clock gates | 0.25 mW (78 cells) | 3.09 mW (562 cells) |
| data buffers and inverters | 7.79 mW (10,870 cells) | 7.70 mW (11,186 cells) |
| other logic | 9.84 mW (28,746 cells) | 9.95 mW (28,773 cells) |
| total | 94.10 mW | 74.84 mW |

| unit | release 1.1 (R12) | R13 |
|---|---|---|
| top level (the clock tree) | 29.46 mW | 10.32 mW |
| u_correlator | 28.04 mW | 29.44 mW |
| u_window | 20.73 mW | 21.02 mW |
| u_combiner | 4.42 mW | 4.75 mW |
| u_ref_store | 3.95 mW | 3.96 mW |
| u_peak | 1.64 mW | 1.90 mW |
| u_correction | 1.57 mW | 0.10 mW |
| u_regs | 1.56 mW | 1.32 mW |
| u_capture | 0.94 mW | 0.92 mW |
| u_bist | 0.79 mW | 0.11 mW |
| u_apb_bridge | 0.62 mW | 0.62 mW |
| u_sequencer | 0.35 mW | 0.36 mW |

## Closed and open

Closed:
- Specification, interface, design review with the readings of each change after freeze, and integration notes for release 1.1 (`doc/`).
- Bit-exact reference model and fifteen generated cases (`model/`, `tests/cases/`).
- Full RTL with `COMBINER_LANES` = 1, frozen at 145b9c9 and changed five times after freeze, each change proved equal to the earlier units at their outputs by an own check (`scripts/check_peak_equivalence.sh`, `scripts/check_capture_equivalence.sh`, `scripts/check_unit_gate_equivalence.sh`).
- CI (`make ci`): a clean-clone trial of commit 2f04bb9 passed in 1,105 s (18 min) with a routing run beside it (`runs/excerpts/ci_trial_2f04bb9.txt`), inside the aim of 20 min.
- The locked self-checking bench (twelve runs), two second benches under sign-off's `[[extra_bench]]` for the design review's power findings (`tb/consett_sync_events_tb.sv`) and the correction unit's reset (`tests/own/correction_reset_tb.sv`), mutants and coverage in CI.
- Flow from synthesis to GDS, with the clock tree designed by level (buffer list, no dummy loads, clock gates copied beside their flops) and an ECO on the routed database that repairs against each corner's extraction, measures its last round and fails when that misses.
- The power recovery's two unit clock gates and clock tree, measured at 74.8 mW in R13 against 94.1 mW.
- The project's own checks, each seen to fail on its bad input by `make own-checks-bad`, with the power breakdown by kind, unit, clock tree level and clock gate (`scripts/report_power.py`) among them.
- The netlist and GDS are out of the repository; `make views` builds them and `views/SHA256SUMS` holds them.
- Release 1.1 (run R12, SIGNOFF PASS, release bars passed; `runs/releases.rst`).

Open and known weaknesses:
- Release 1.2 is not made. R13's layout failed sign-off's clock slew limit at the typical corner behind the clock gates. The flow now drives each gate's flops through one `sg13g2_buf_4` (commit 46d5bac), which met the limit at the clock tree stage (trial e, worst 127 ps) but has not been routed to sign-off. This departs from the plan's "no buffer level below a clock gate" (design review, DR-17), and the amendment has not had an independent reading.
- In R13 all 23 own checks passed, and `make own-checks-bad` failed three of its 22 bad cases (`four_state_rtl`, `unit_gate_record`, `unit_gate_bist`) because their patches no longer applied after the gates' reset term was added; the patches were rewritten and each check then failed on its bad input, outside a full run (`runs/r13_release.rst`).
- The project's own clock slew checks hold every clock pin to its Liberty limit, and the flow has no check against sign-off's 150 ps at the typical corner before sign-off, so R13's slew miss showed only there.
- `rebuilt` fails in any run of a new layout until that layout's views are committed, so the release needs a build, a views commit, and then the release run of that commit or the release bars on the same build.
- The BIST gate's enable takes `bist_en` from its port through an OR gate; it was the worst endpoint after the clock tree in R13 (+0.010 ns with the placement estimate), and the ECO met it.
- `bist_dout` now holds its value while BIST is off, where it used to follow the memories; the interface description defines it only for requests that reach the memories with `A_BIST_EN` high.
- Mutant survivors in R13: `select_done` without its reset in the correction unit, which no run can catch since the gate opens during reset and `select_done` then takes 0 at the first clock edge of any reset, with the phase held idle (it differs only for a reset shorter than one cycle, against the specification's 29); bit 30 of the peak table's held copy and bit 18 of a best metric's read-back are always 0, since every metric is below 2^17 (specification, arithmetic).
- Wording left open by the readings: the cycle from which BIST requests take effect (RV-21) and how soon a start is taken after `bist_en` falls. The second bench accepts either reading where the specification is silent.
- Bench time: 50 s in R13's sign-off run against the aim of 40 s; the second benches add about 15 s to every mutant run.
- Cell count: the statement of work's estimate of 31,000 is below the specification's planned size at F = 1 (specification, planned size).
- A weakness of sign-off's `rtl` check, not met by this design: its random runs, made only for an undecided point, would start each register copy from a random state apart from its original. No point is undecided, and `scripts/check_clone_copies.tcl`, which also follows the clock gate copies, stays in the own checks.
- Icarus cannot parse the RTL's struct functions, so the four-state check runs on the RTL as Yosys elaborates it and on the netlist.

## Hand-off views

`views/` holds release 1.1's views of R12's layout: the abstract `consett_sync.lef`, the timing models `consett_sync_slow.lib` and `consett_sync_fast.lib`, the constraints of each mode `consett_sync_func.sdc` and `consett_sync_shift.sdc`, and `SHA256SUMS` with the SHA-256 of every view, the netlist `consett_sync.v` and the layout `consett_sync.gds` included. The netlist and GDS are not committed: after the flow (`make final eco`), `make views` builds all the views into `build/flow/views`, the parasitics of each corner too, and `make views-commit` copies the committed ones into `views/`. Each text view's first line says that `make views` generated it, and the GDS is the ECO's GDS with the write dates of its records set to zero (`scripts/clear_gds_dates.py`), so that a rebuild of the same layout gives the same bytes. Sign-off's rebuilt check holds each committed view and `SHA256SUMS` to the ones just built, so the built netlist and GDS are held to their committed checksums byte for byte. To check by hand after `make views`: `cd build/flow/views && sha256sum -c ../../../views/SHA256SUMS`. `doc/integration.rst` describes each view.

## Building

The project needs the tools installed on its machine: OpenROAD-flow-scripts, Yosys with SBY and Yices, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT`, and the sign-off command `signoff`, which judges every result. Only a `signoff` run that ends in SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks; then side by side the bench, mutants and coverage, and the flow through placement with its checks; then signoff's early run |
| `make signoff` | every stage to GDS, the routed ECO and the views, the whole `signoff` run, then `make own-checks` and `make own-checks-bad`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make bench`, `make mutants` | the bench under `signoff` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place` | the flow through placement, in `build/flow` |
| `make cts`, `make route`, `make final` | clock tree, routing and GDS |
| `make eco`, `make views`, `make views-commit` | the ECO on the routed database (redone only when that database or the ECO's scripts change; it fails when its final database misses setup, hold or the electrical limits), the hand-off views from its result, and their copy into `views/` |
| `make own-checks`, `make own-checks-bad` | the project's own checks on the final database, and each on its bad input |

Runs and their records are in `runs/` (`runs/runs.rst`), and the releases before 1.2 in `runs/releases.rst`. `runs/signoff.csv` is written by `signoff run ... --record` (R12), and later runs are held to it. Items that `signoff` judges and that stay open would be listed in `signoff/pending`; release 1.1 has none, and the file is absent.
