# Consett-SYNC

Consett-SYNC is the post-sleep resynchronization correlator of an NB-IoT/LTE-M modem, built as one flat hard macro (`consett_sync`) in IHP SG13G2 at 138.24 MHz. After a long sleep it captures a window of 4,096 samples, searches it over eight adjacent timing offsets at a time and sixteen frequency hypotheses, checks the secondary sequence after a short second capture, and returns a 64-bit correction record with an interrupt. Five 256x32 SRAMs hold the window and the reference taps.

<img src="runs/img/r16_routed.png" width="360" alt="routed layout of runs R15 and R16">

**Status: release 1.3 is signed off (SIGNOFF PASS, run R15), and run R16 rebuilt its layout from an empty build folder and signed it off again at commit 5bfb4e1.** R15 takes the RTL of commit 618c058 to GDS from one empty build folder, in stages restarted from saved databases: the flow of 7ef4f3b from the clock tree on, ECO rounds one and two, a last ECO round from the second's database at 4d870ea, then views, sign-off and own checks at 4d870ea (`runs/r15_release.rst`). Its `signoff run --record` ended `SIGNOFF PASS consett_sync: 29 passed`. The release bars passed on commit c4a10bf, which adds R15's views with their rebuilt entries and its `runs/signoff.csv`: `signoff run signoff/consett_sync.toml --release` in a clean clone on a copy of R15's flow folder, after `make views` had rebuilt the views there, ended `SIGNOFF PASS consett_sync: 30 passed` with `rebuilt` (6 of 6) and `record` (18 of 18) among them (`runs/excerpts/r15_release_bars.txt`). Commits a934f56 and a03a9f7 add the 21 `twiddle_lsb` bench cases, the model's check `twiddle errors` and the own check `twiddle_faults`, and change no RTL, constraint or flow file. R16 is one `make signoff` of 5bfb4e1, which holds them, in a clean clone with an empty build folder and HOME (`runs/r16_release.rst`): every stage gave R15's figures, `make views` built views equal byte for byte to the committed ones, GDS and netlist included, and its `signoff run` ended `SIGNOFF PASS consett_sync: 31 passed`, with `lock` (2 of 2), `rebuilt` (6 of 6) and `record` (18 of 18, against R15's `runs/signoff.csv`) among them (`runs/excerpts/r16_signoff.txt`). In R16's `make signoff`, which ended with status 0, `make own-checks` then passed 27 of 27, `twiddle_faults` among them, and `make own-checks-bad` saw all 26 bad cases fail as expected (`runs/excerpts/r16_own_checks.txt`); in R15's, 26 of 26 had passed and all 25 bad cases had failed (`runs/excerpts/r15_own_checks.txt`). The figures below are R15's, and R16's are the same, and the committed views in `views/` are its layout's. A clean-clone CI trial of 019986d, the commit of R16's records, passed in 880 s (`runs/excerpts/ci_trial_019986d.txt`); the commits after it add that excerpt and change the wording of the README and the run record only.

Release 1.3 carries one RTL change after freeze on release 1.2: the core takes `rst_n` at `clk` edges, and `core_live` masks the memories, the bridge's answer and the outputs one edge ahead of the clear. That mends a race in which `rst_n` alone, falling just before the edge of a reference memory write, could lose the write while answering it as done, perform it while answering `pslverr`, or leave the addressed word and word 0 undefined. The RTL was frozen at commit 145b9c9 and has been changed after freeze eight times, each with its reason and a proof or test (specification, RTL freeze). The outline is the frozen one: die 1,587.84 x 1,134.00 um (1.8006 mm2), core 1,547.52 x 1,103.76 um. The block is one level, so its own timing is its flat timing.

## Targets and results

Run R15 (RTL of commit 618c058), by sign-off unless the row names another source. Run R16 (commit 5bfb4e1, the same RTL, constraints and flow) gave the same figure in every row (`runs/r16_release.rst`).

| target | required | measured | against release 1.2 (R14) |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 7.233 ns | WNS +0.070 ns (`func`), +0.842 ns (`shift`) | +0.050 ns, +0.858 ns |
| hold, both corners, both modes | no negative slack | +0.029 ns at the fast corner | +0.024 ns |
| electrical limits | slew, capacitance and fanout within Liberty and SDC | all pins within, every corner and mode | the same |
| clock pin slew, typical corner | at most 150 ps | 138.9 ps at worst, 0 of 6,032 pins over | 135.6 ps |
| clock skew, insertion (slow) | (no limit) | 0.407 ns, 2.231 ns | 0.548 ns, 2.212 ns |
| die area | at most 1,800,611 um2 (frozen outline) | 1,800,611 um2 | the same |
| cycles per pass (±0.65 ms span) | at most 90 | 88.70 (444,209 cycles, 5,008 passes) | 88.70 |
| power on the workload | at most 80 mW (release 1.2's goal) | 77.08 mW, of it 14.19 mW in the clock network | 76.74 mW, 14.16 mW |
| static drop | within 3% | 1.15 mV (0.10%) at the worst rail | 1.06 mV (0.09%) |
| bench runs | all pass | 16 of 16 items; gate-level, 24 of 24 runs on both netlists | the same |
| mutants | at least 85% and 70% | 90.0% of the draw and 95.0% of the control draw (27 and 19 caught) | 90.0%, 95.0% |
| coverage | 90% of lines and branches | 99.7% of lines, 99.4% of branches | 99.7%, 99.7% |
| combiner latency | at most 9 cycles | 4 cycles (`make own-checks`) | 4 cycles |
| placed cells | about 31,000 (statement of work); 48,272 planned at F = 1 (specification) | 51,700 (antenna diodes included), cell area 826,724 um2 | 52,003, 827,942 um2 |
| netlist against RTL, equivalence | proved | `rtl` 6 of 6 and `equiv` 6 of 6 items | the same |
| DRC, LVS, antennas | clean | 0 violations; LVS and antennas pass | the same |
| signoff | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS |

## Power

Sign-off's power check, typical corner, with the workload's activity (one beat a cycle, so the figure is the search's), summed by the own check `power_breakdown` (`runs/excerpts/r14_power_breakdown.txt`, `runs/excerpts/r15_power_breakdown.txt`). The clock gates count in the units that hold them.

| kind | release 1.2 (R14) | release 1.3 (R15) |
|---|---|---|
| clock buffers and inverters | 12.42 mW (1,262 cells) | 12.43 mW (1,274 cells) |
| flip-flops and latches | 26.50 mW (6,028 cells) | 26.66 mW (6,032 cells) |
| memories | 17.86 mW (5 cells) | 17.86 mW (5 cells) |
| clock gates | 1.74 mW (568 cells) | 1.76 mW (574 cells) |
| data buffers and inverters | 8.04 mW (11,197 cells) | 8.37 mW (11,179 cells) |
| other logic | 10.18 mW (28,933 cells) | 10.01 mW (28,639 cells) |
| total | 76.74 mW | 77.08 mW |

| unit | release 1.2 (R14) | release 1.3 (R15) |
|---|---|---|
| top level (the clock tree) | 10.38 mW | 10.50 mW |
| u_correlator | 30.78 mW | 30.84 mW |
| u_window | 21.13 mW | 21.17 mW |
| u_combiner | 5.18 mW | 5.28 mW |
| u_ref_store | 3.87 mW | 3.88 mW |
| u_peak | 1.91 mW | 1.92 mW |
| u_correction | 0.10 mW | 0.11 mW |
| u_regs | 1.32 mW | 1.32 mW |
| u_capture | 0.96 mW | 0.93 mW |
| u_bist | 0.11 mW | 0.12 mW |
| u_apb_bridge | 0.63 mW | 0.63 mW |
| u_sequencer | 0.36 mW | 0.36 mW |

## Closed and open

Closed:
- Specification, interface, design review with the readings of each change after freeze, and integration notes for release 1.3 (`doc/`).
- Bit-exact reference model and thirty-six generated cases (`model/`, `tests/cases/`).
- The twiddle table at the ports: the bench's run `frequency` runs 21 `twiddle_lsb` cases, each with one `PHASE` in all eleven segments and saturated samples, so that every hypothesis turns all its segment sums by one entry; between them they give all 256 entries to some hypothesis. The model's check `twiddle errors` (`make model-check`) shows that each of 5,120 wrong table values (either part of any entry one LSB up or down, or with one of its nine bits inverted) changes the expected words of some case, and fails with 155 missed when the two cases that hold entries 78 and 209 are left out. The own check `twiddle_faults` builds the bench on copies of the RTL with `D[78]` one lower and with `C[209]` one higher, and the frequency run fails on both and passes on the RTL as it is; on the bench before these cases both passed, and its bad case (an entry moved by 0) fails the check.
- Full RTL with `COMBINER_LANES` = 1, frozen at 145b9c9 and changed eight times after freeze, each change held to the earlier units by an own check or caught by a test that failed before it (`scripts/check_peak_equivalence.sh`, `scripts/check_capture_equivalence.sh`, `scripts/check_unit_gate_equivalence.sh`, `scripts/check_apb_reset_race.sh`, the bench's `SAMPLE_COUNT` checks, `scripts/check_core_reset_race.sh`).
- `rst_n` in the core: the core takes `rst_n` at `clk` edges, and `core_live` masks every memory enable, the bridge's answer and three outputs one edge ahead of the clear, so a reset of `rst_n` alone during any APB access leaves every memory word defined and the answer true to the outcome (specification, Clocks and resets). The own check `core_reset_race` fails on the old reset and passes on the new one, `reset_clear_paths` shows on the final netlist that no path from the clear passes `core_live` to what outlives the reset, and the second bench's run `reset_access` drops `rst_n` in each cycle of a reference write, a reference read and a register read.
- CI (`make ci`): a clean-clone trial of commit 019986d passed in 880 s alone on the machine (`runs/excerpts/ci_trial_019986d.txt`), and one of a03a9f7 in 993 s (`runs/excerpts/ci_trial_a03a9f7.txt`), within the aim of 20 min; the one of 4d870ea had taken 1,238 s beside R15's last ECO round (`runs/excerpts/ci_trial_4d870ea.txt`).
- The self-checking bench (twelve runs, with `SAMPLE_COUNT` read after every record whose check ran), two second benches under sign-off's `[[extra_bench]]` (`tb/consett_sync_events_tb.sv` with eight runs, `tests/own/correction_reset_tb.sv`), mutants and coverage in CI.
- Flow from synthesis to GDS, with the clock tree designed by level (buffer list, no dummy loads, clock gates copied beside their flops, one `sg13g2_buf_4` below each gate), rebuffer chains of four or more taken out after the tree's repair, and an ECO on the routed database that repairs against each corner's extraction in two rounds and, if they miss, a last round that estimates repaired nets from placement and sizes up drivers still over their limits, measures its result and fails when that misses.
- The project's own checks, each seen to fail on its bad input by `make own-checks-bad`: in R16 (commit 5bfb4e1), 27 of 27 passed and all 26 bad cases failed as expected (`runs/excerpts/r16_own_checks.txt`), `twiddle_faults`, `core_reset_race` and `reset_clear_paths` among them.
- The netlist and GDS are out of the repository; `make views` builds them and `views/SHA256SUMS` holds them.
- Releases 1.2 (run R14), 1.1 (run R12) and the releases before them (`runs/releases.rst`).

Open and known weaknesses:
- `corr_data` and `bist_dout` go to 0 at the core's clear, at a time in the cycle that timing does not bound, since the clear reaches their registers without `core_live`. Both are defined only while `corr_valid` is high and in BIST, and `corr_valid` is 0 one edge before (design review, RV-27).
- An `rst_n` pulse shorter than the specification's minimum can leave an APB access unanswered until `presetn`, or perform a write twice (RV-31). At power-up the outputs and the memory enables are undefined until the fourth `clk` edge with `rst_n` low, since the synchronizer's flops have no reset (RV-33).
- Both clocks must run while either reset is asserted, from power-up on: with `clk` stopped during `presetn`, the core would repeat the last write when `clk` starts (RV-24). `rst_n` too now takes effect only at `clk` edges.
- The own check `core_reset_race` lumps every delay at flop inputs and memory pins, with zero-delay gates and ideal clocks, models metastability as a random old or new value, takes every flop's windows from `sg13g2_dfrbp_1`, models only the reference memory with the rest of the core idle, and runs one access in flight per trial with a clean fall of `rst_n` held for exactly 210 ns. Its memory model counts a pin's window as the kit's model conditions it (the address and data only while an enable may be high); with every pin counted at all times, 27 of 2,605 trials leave words undefined, all with `A_MEN` held low. Each write trial reads 32 of the 256 words back over APB and compares the whole memory directly; all 256 are read over APB at the end.
- The own check `reset_clear_paths` is structural: it shows that no path from the clear reaches a protected pin with `core_live` at 0, and takes the three masked outputs' registers as 0 once their data input is constant 0. It reports, and does not judge, the memories' address, data, `A_WEN`, `A_REN` and `A_BIST_EN` pins that the clear still reaches.
- `apb_reset_race` models metastability only as a clean capture up to one edge late, with zero delay on the asynchronous clears, on a generic gate netlist of the bridge, and runs one scenario (a write, then a write in flight).
- The flow's removal of rebuffer chains finds no instance whose name holds an escaped bracket, so chains inside arrayed instances stay (R15: 32 cells in six chains of 4 to 10 in two correlator lanes, as R14 had them).
- Mutant survivors in R15 and R16 (90.0% of the draw and 95.0% of the control draw, by the main bench alone too, as in the CI trials of 4d870ea, a03a9f7 and 019986d): `select_done` without its reset in the correction unit, which no run can catch since the gate opens during reset and `select_done` then takes 0 at the first clock edge of any reset (it differs only for a reset shorter than one cycle, against the specification's 29); bit 30 of the peak table's held copy and bit 18 of a best metric's read-back, which are always 0 since every metric is below 2^17 (specification, arithmetic); and in the control draw `window_valid` stuck at 1 in the correlator, argued equivalent by reading, not proved: the extra accumulate cycles fall in the ninth, invalid step of each segment or while idle, every segment restarts its sums with `first`, and the holding register loads only on a valid last step.
- The project's own clock slew checks hold every clock pin to its Liberty limit, and the flow has no check against sign-off's 150 ps at the typical corner before sign-off.
- `bist_dout` holds its value while BIST is off; the interface description defines it only for requests that reach the memories with `A_BIST_EN` high.
- The model's check `twiddle errors` counts one wrong value in one entry at a time; two wrong entries at once, and wrong values beyond one LSB or one bit, are not counted. The own check `twiddle_faults` moves only `D[78]` and `C[209]` in the RTL, builds the bench with the kit's memory models rather than sign-off's, and runs only the frequency run.
- The bench's runs take 46 s together in the CI trial of 019986d, 52 s in that of a03a9f7 and 56 s in R16's sign-off, over the 40 s that sign-off advises for gate-level simulation and mutants; the 21 `twiddle_lsb` cases take the frequency run from about 1.2 s to 3.5 to 4.4 s (`runs/excerpts/r16_twiddle_faults.txt`).
- Cell count: the statement of work's estimate of 31,000 is below the specification's planned size at F = 1 (specification, planned size).
- A weakness of sign-off's `rtl` check, not met by this design: its random runs, made only for an undecided point, would start each register copy from a random state apart from its original. No point is undecided, and `scripts/check_clone_copies.tcl`, which also follows the clock gate copies, stays in the own checks.
- Icarus cannot parse the RTL's struct functions, so the four-state check runs on the RTL as Yosys elaborates it and on the netlist.

## Hand-off views

`views/` holds release 1.3's views of R15's layout: the abstract `consett_sync.lef`, the timing models `consett_sync_slow.lib` and `consett_sync_fast.lib`, the constraints of each mode `consett_sync_func.sdc` and `consett_sync_shift.sdc`, and `SHA256SUMS` with the SHA-256 of every view, the netlist `consett_sync.v` and the layout `consett_sync.gds` included. The netlist and GDS are not committed: after the flow (`make final eco`), `make views` builds all the views into `build/flow/views`, the parasitics of each corner too, and `make views-commit` copies the committed ones into `views/`. Each text view's first line says that `make views` generated it, and the GDS is the ECO's GDS with the write dates of its records set to zero (`scripts/clear_gds_dates.py`), so that a rebuild of the same layout gives the same bytes. Sign-off's rebuilt check holds each committed view and `SHA256SUMS` to the ones just built, so the built netlist and GDS are held to their committed checksums byte for byte. To check by hand after `make views`: `cd build/flow/views && sha256sum -c ../../../views/SHA256SUMS`. `doc/integration.rst` describes each view.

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

Runs and their records are in `runs/` (`runs/runs.rst`), and the releases before 1.3 in `runs/releases.rst`. `runs/signoff.csv` is written by `signoff run ... --record` (R15), and later runs are held to it. Items that `signoff` judges and that stay open would be listed in `signoff/pending`; release 1.3 has none, and the file is absent.
