# Consett-SYNC

Consett-SYNC is the post-sleep resynchronization correlator of an NB-IoT/LTE-M modem, built as one flat hard macro (`consett_sync`) in IHP SG13G2 at 138.24 MHz. After a long sleep it captures a window of 4,096 samples, searches it over eight adjacent timing offsets at a time and sixteen frequency hypotheses, checks the secondary sequence after a short second capture, and returns a 64-bit correction record with an interrupt. Five 256x32 SRAMs hold the window and the reference taps.

<img src="runs/img/r12_routed.png" width="360" alt="routed layout of run R12">

**Status: signed off (SIGNOFF PASS), release 1.1.** Run R12 is one `make signoff SIGNOFF_FLAGS=--record` of commit 0e747b0 in a clean clone with an empty build folder and an empty HOME, from synthesis to the project's own checks without a stop (4 hours 21 minutes at 8 threads; `runs/r12_release.rst`). `signoff` ended in **SIGNOFF PASS**: 29 checks pass, none is open, and `signoff/pending` is gone. The comparison of the final netlist with the RTL (`rtl`) is now a full proof: every output and all 6,097 registers' next states, the register copies included, with no point left to random runs. Setup, hold and the electrical limits pass at every corner in both modes, as do DRC, LVS, equivalence, gate-level simulation, crossings, power and static drop. All 21 of the project's own checks pass, and each of the 17 bad inputs makes its check fail; `make signoff` exited 0. The release bars (`signoff run signoff/consett_sync.toml --release`) then passed on the same layout with the committed views: SIGNOFF PASS, 31 checks, the rebuilt and record checks included (release 1.1, below).

The RTL was frozen at commit 145b9c9 and changed after freeze in commit 0895030, for the setup paths of R06 and R07, in commit 45b63a3, which packs the peak tracker's metric rows so that synthesis keeps the carry row's bit names, and in commit 2e75ddc, which holds the capture unit's last-sample index in the 12 bits that a 4,096-sample window needs, so that the comparison with the netlist leaves no point undecided (specification, RTL freeze). The outline is the frozen one: die 1,587.84 x 1,134.00 um (1.8006 mm2), core 1,547.52 x 1,103.76 um. The block is one level, so its own timing is its flat timing. Every figure below comes from run R12 (commit 0e747b0, the RTL of 2e75ddc) unless its row names another run.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 7.233 ns | WNS +0.004 ns (signoff, `func`, slow corner); no endpoint misses | R12 |
| hold, both corners, both modes | no negative slack | +0.023 ns (signoff) | R12 |
| electrical limits | slew, capacitance and fanout within Liberty and SDC | all pins within, both corners, both modes (signoff) | R12 |
| die area | at most 1,800,611 um2 (frozen outline) | 1,800,611 um2 | R12 |
| cycles per pass (±0.65 ms span) | at most 90 | 88.70 (444,209 cycles, 5,008 passes) | R12 bench |
| bench runs | all pass | 12 of 12; gate-level, 24 of 24 runs on both netlists | R12 |
| mutants | caught | 93.3% of the draw (28 of 30, two more proved equivalent), 95% of the control draw; three survivors argued equivalent (below) | R12 |
| coverage | 90% of lines and branches | 99.7% of lines, 99.7% of branches | R12 |
| combiner latency | at most 9 cycles | 4 cycles | `make own-checks`, R12 |
| placed cells | about 31,000 (statement of work); 48,272 planned at F = 1 (specification, from R06) | 49,155 placed (37,172 logic, 6,024 flops, 5,959 buffers); 51,817 in the final database (signoff counts 51,955 placed cells, the antenna diodes included) | R12 |
| starting utilization | 56% | 57.1% by the floorplan check (within its 3 points); 56.1% at the freeze | R12; R06 (same outline) |
| memory clock lead, slow / fast | about 0.7 / 0.3 ns (own check: within 30%) | 0.706-0.776 / 0.312-0.351 ns | R12, flow extraction |
| clock skew, slow / fast | (no limit) | 0.530 / 0.228 ns, insertion 2.099 / 0.968 ns mean (flow extraction); 0.519 ns (signoff) | R12 |
| scan | four balanced chains | 1,506, 1,506, 1,506 and 1,505 flops, lockup latch on chain 2 | R12 |
| TopMetal2 | no shape | 0 shapes; no TopMetal2 spacing pair | `make own-checks`, R12 |
| power, static drop | drop within 3% | 94.1 mW on the workload; drop 1.42 mV (0.12%) at the worst rail | R12 |
| netlist against RTL | proved | every output and all 6,097 registers' next states, clocks and resets proved; no random runs | R12 |
| signoff | SIGNOFF PASS | SIGNOFF PASS (29 passed); with `--release`, SIGNOFF PASS (31 passed) | R12; release run of 16c6244 |

## Closed and open

Closed:
- Specification, interface, design review (with the readings of both changes after freeze) and integration notes (`doc/`).
- Bit-exact reference model and fifteen generated cases (`model/`, `tests/cases/`), with a full-scale metric case.
- Full RTL with `COMBINER_LANES` = 1, frozen at 145b9c9 and changed at 0895030, 45b63a3 and 2e75ddc, with the changes proved equal to the first freeze at every output of the combiner, peak tracker and capture unit (`scripts/check_peak_equivalence.sh`, `scripts/check_capture_equivalence.sh`).
- Self-checking bench, twelve runs, mutants and coverage in CI.
- Flow from synthesis to GDS with the wire estimates at sign-off's corner capacitance factors, a buffer at each memory read-data pin, register cloning, scan stitching, the memory clocks on an early branch within 500 um of each memory, and an ECO on the routed database that repairs against each corner's extraction in up to two rounds.
- Setup at the slow corner, hold, and the electrical limits at every corner.
- The comparison of the final netlist with the RTL: a full proof, with no undecided point and so no random runs (R12, and on the synthesized netlist before the layout).
- The release run: one `make signoff SIGNOFF_FLAGS=--record` of one commit (0e747b0) from an empty build folder, uninterrupted, in R12.
- Hand-off views in the release (`views/`, below), held by sign-off's rebuilt check to the views that `make views` builds.
- The project's own checks (`scripts/`), each seen to fail on a bad input by `make own-checks-bad`. In R12 all 21 pass: scan shift, four-state, floorplan, final utilization, the clock tree at each corner, clock slew at each corner and mode, the stage slack table, the cloned-register report, combiner latency, register merges, register copies, the proofs of the changes after freeze (peak tracker, capture unit), the views read back, and TopMetal2.
- The stage slack table no longer reads a path end after a later timing query, which had crashed OpenSTA at random in one bad case; on R11's database each of its four cases ran ten times at 8 threads without a crash (`runs/r12_release.rst`).
- CI time: `make ci` now runs the function checks beside the flow through placement. A clean-clone trial of f62b163 on an otherwise idle machine passed in 797 s (13.3 min; `runs/excerpts/ci_trial_f62b163.txt`), inside the aim of 20 min; one of c139911 took 881 s with sign-off's DRC of R12 beside it on 4 cores (`runs/excerpts/ci_trial_c139911.txt`).

Open and known weaknesses:
- Setup margin: +0.004 ns at the slow corner after the ECO's second round. It passes; it is thinner than R11's +0.040 ns on the old RTL, since the layout of the changed netlist is a new one.
- The ECO measures timing before each round and not after its last one, so when the second round runs the flow does not itself report the result; in R12 the second round's result was read by sign-off (+0.004 ns) and, on the same database, by the flow's extraction run by hand (+0.004 ns, met).
- A weakness of sign-off's `rtl` check, no longer met by this design: its random runs, made only for an undecided point, start each register copy that the flow makes at placement from a random state of its own, apart from its original. Up to R11 one point was undecided (`u_capture.held_last[12]`), and those runs found 447 differences in cycle 0 at the correlator's partial sums behind the copied tap registers, while the registers item proved every copy equal; on a copy of R09's routed database with the copies folded back, the same check passed. `scripts/check_clone_copies.tcl` stays in the own checks.
- Mutant survivors, each argued equivalent: bit 30 of the peak table's held copy and bit 18 of a best metric's read-back are always 0, since every metric is below 2^17 (specification, arithmetic); and the correction unit's `reading` flop loads 0 at the first clock edge inside any reset, before any request can act.
- Bench time: 43 s in R12's sign-off run (41 s in the release bars' run; 40 s and 42 s in the CI trials of c139911 and f62b163, the second on an idle machine), against the aim of 40 s; the three long runs are each a full-size search that a check needs.
- Cell count: the statement of work's estimate of 31,000 is below the specification's planned size at F = 1 (specification, planned size).
- Icarus cannot parse the RTL's struct functions, so the four-state check runs on the RTL as Yosys elaborates it and on the netlist.

## Hand-off views

`views/` holds the released views of R12's layout: the abstract `consett_sync.lef`, the timing models `consett_sync_slow.lib` and `consett_sync_fast.lib`, the constraints of each mode `consett_sync_func.sdc` and `consett_sync_shift.sdc`, the final netlist `consett_sync.v.gz` and the layout `consett_sync.gds.gz`, both compressed with `gzip -n -9`, and `SHA256SUMS` with the SHA-256 of each plain view. Each text view's first line says that `make views` generated it. The GDS is the ECO's GDS with the write dates of its records set to zero (`scripts/clear_gds_dates.py`), so that a rebuild of the same layout gives the same file. After the flow (`make final eco`), `make views` rebuilds them into `build/flow/views` and `make views-commit` copies them into `views/`. Sign-off's rebuilt check holds each committed file to the one just built, byte for byte (Liberty figures within 1%, and the checksums hold the Liberty to the same bytes). To check the files by hand: `cd views && sha256sum -c --ignore-missing SHA256SUMS` for the plain files, and `zcat consett_sync.gds.gz | sha256sum` (likewise the netlist) against the file's line. The parasitics are not committed; `make views` writes them for each corner. `doc/integration.rst` describes each view.

## Release 1.1

Release 1.1 is the commit that carries this section (tag `v1.1`). Its figures rest on run R12, one `make signoff SIGNOFF_FLAGS=--record` of commit 0e747b0 from an empty build folder, whose `signoff` run ended:

    SIGNOFF PASS consett_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Commit 16c6244 adds to 0e747b0 the views in `views/` with their `[[rebuilt]]` entries (7a19fa6), R12's renewed `runs/signoff.csv`, and documents and excerpts. `signoff run signoff/consett_sync.toml --release` of 16c6244 ran in a clean clone on a copy of the working build's flow folder, whose databases are bit for bit R12's, after `make views` had rebuilt the views there from the final database (`runs/excerpts/r12_release_bars.txt`):

    SIGNOFF PASS consett_sync: 31 passed; not applicable: frozen, levels, faults

Its rebuilt check held all 8 committed view files to the rebuilt ones, and its record check held its figures to R12's. A first release run of 7a19fa6, on the same build but held to R11's `runs/signoff.csv`, failed only its record check (excepted endpoints 4,666 against R11's 4,674), before R12's `--record` renewed the file. The release commit differs from 16c6244 by documents, the run record and its excerpts. The GDS in `views/` has the SHA-256 cb11b38d7dbd24c3e0df20eaf53a8a2a7181fa21b824054de2d99e5ef1f49081 unpacked, and the netlist c99a36e08cc182893644611e3fe29e15e54bee5abc1754cb8f7684e55b41c0be (`views/SHA256SUMS`).

## Release 1.0

Release 1.0 (tag `v1.0`, commit 8b5334f; the tag marked 7fd311b, e457067 and db1fd18, the releases on runs R08, R09 and R10, before it) rests on run R11, one `make signoff SIGNOFF_FLAGS=--record` of commit ac46623 from an empty build folder, whose `signoff` run ended:

    SIGNOFF OPEN consett_sync (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

Release 1.0 is not signed off: the `rtl` check's random runs stayed open as a fault of the tool, with `scripts/check_clone_copies.tcl` standing in, and `signoff run signoff/consett_sync.toml --release` was not run. It carries no views. Its stage slack script could crash OpenSTA at random, since it read a path end after a later timing query; where that happens in the bad case `stage_slack_unmatched`, `make own-checks-bad` and so `make signoff` fail. Release 1.1 removes the cause.

## Building

The project needs the tools installed on its machine: OpenROAD-flow-scripts, Yosys with SBY and Yices, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU gzip, the IHP SG13G2 kit under `$PDK_ROOT`, and the sign-off command `signoff`, which judges every result. Only a `signoff` run that ends in SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks; then side by side the bench, mutants and coverage, and the flow through placement with its checks; then signoff's early run |
| `make signoff` | every stage to GDS, the routed ECO and the views, the whole `signoff` run, then `make own-checks` and `make own-checks-bad`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make bench`, `make mutants` | the bench under `signoff` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place` | the flow through placement, in `build/flow` |
| `make cts`, `make route`, `make final` | clock tree, routing and GDS |
| `make eco`, `make views`, `make views-commit` | the ECO on the routed database (redone only when that database or the ECO's scripts change), the hand-off views from its result, and their copy into `views/` |
| `make own-checks`, `make own-checks-bad` | the project's own checks on the final database, and each on its bad input |

Runs and their records are in `runs/` (`runs/runs.rst`). `runs/signoff.csv` is written by `signoff run ... --record` (R12), and later runs are held to it. Items that `signoff` judges and that stay open are listed with their figure and cause in `signoff/pending`; since R12 there are none, and the file is gone.
