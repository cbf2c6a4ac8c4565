# Consett-SYNC

Consett-SYNC is the post-sleep resynchronization correlator of an NB-IoT/LTE-M modem, built as one flat hard macro (`consett_sync`) in IHP SG13G2 at 138.24 MHz. After a long sleep it captures a window of 4,096 samples, searches it over eight adjacent timing offsets at a time and sixteen frequency hypotheses, checks the secondary sequence after a short second capture, and returns a 64-bit correction record with an interrupt. Five 256x32 SRAMs hold the window and the reference taps.

<img src="runs/img/r08_routed.png" width="360" alt="routed layout of run R08">

**Status: not signed off.** Run R08 took the RTL to GDS and through a complete `make signoff` run from a clean checkout of commit c9ffc96, which ended in **SIGNOFF OPEN**: every `signoff` check passes except the comparison of the final netlist with the RTL (`rtl`), which stands open in `signoff/pending`. Setup, hold and the electrical limits pass at every corner in both modes, as do DRC, LVS, equivalence, gate-level simulation, crossings, power and static drop. The block is not signed off until `rtl` passes.

The RTL was frozen at commit 145b9c9 and changed once after freeze, in commit 0895030, for the setup paths of R06 and R07 (specification, RTL freeze). The outline is the frozen one: die 1,587.84 x 1,134.00 um (1.8006 mm2), core 1,547.52 x 1,103.76 um. The block is one level, so its own timing is its flat timing. Every figure below comes from run R08 at commit c9ffc96 unless its row names another run.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 7.233 ns | WNS +0.091 ns (signoff, `func`, slow corner); no endpoint misses | R08 |
| hold, both corners, both modes | no negative slack | +0.021 ns (signoff) | R08 |
| electrical limits | slew, capacitance and fanout within Liberty and SDC | all pins within, both corners, both modes (signoff) | R08 |
| die area | at most 1,800,611 um2 (frozen outline) | 1,800,611 um2 | R08 |
| cycles per pass (±0.65 ms span) | at most 90 | 88.70 (444,209 cycles, 5,008 passes) | R08 bench |
| bench runs | all pass | 12 of 12; gate-level, 24 of 24 runs on both netlists | R08 |
| mutants | caught | 47 of 50; three survivors shown equivalent (below) | R08 |
| coverage | 90% of lines and branches | 99.7% of lines, 99.7% of branches | R08 |
| combiner latency | at most 9 cycles | 4 cycles | `make own-checks`, R08 |
| placed cells | about 31,000 (statement of work); 48,272 planned at F = 1 (specification, from R06) | 49,152 placed (37,150 logic, 6,029 flops, 5,973 buffers); 51,731 in the final database | R08 |
| starting utilization | 56% | 56.1% on the floorplan | R06 (same outline) |
| memory clock lead, slow / fast | about 0.7 / 0.3 ns | 0.612-0.801 / 0.277-0.360 ns, no hold cell on memory inputs | R08, flow extraction |
| clock skew, slow / fast | (no limit) | 0.553 / 0.254 ns, insertion 2.230 / 1.029 ns mean | R08, flow extraction |
| scan | four balanced chains | 1,507 flops each, lockup latch on chain 2 | R08 |
| TopMetal2 | no shape | 0 shapes; no TopMetal2 spacing pair | `make own-checks`, R08 |
| power, static drop | drop within 3% | 93.3 mW on the workload; drop 1.26 mV (0.10%) at the worst rail | R08 |
| signoff | SIGNOFF PASS | SIGNOFF OPEN (rtl open) | R08 |

## Closed and open

Closed:
- Specification, interface, design review (with the review of the change after freeze) and integration notes (`doc/`).
- Bit-exact reference model and fifteen generated cases (`model/`, `tests/cases/`), with a full-scale metric case.
- Full RTL with `COMBINER_LANES` = 1, frozen at 145b9c9 and changed once, at 0895030, with the change proved equal to the first freeze at every output of the combiner and peak tracker (`scripts/check_peak_equivalence.sh`).
- Self-checking bench, twelve runs, mutants and coverage in CI.
- Flow from synthesis to GDS with the wire estimates at sign-off's corner capacitance factors, a buffer at each memory read-data pin, register cloning, scan stitching, the memory clocks on an early branch, and an ECO on the routed database that repairs against each corner's extraction in up to two rounds. The flow's extraction reads sign-off's worst setup endpoints to the picosecond (`runs/excerpts/r08_correlation_extracted.txt`).
- Setup at the slow corner (open since R05), and the electrical limits at the memory pins (open since R06).
- Hand-off views (`make views`: GDS, abstract LEF, Liberty at each corner, netlist, SPEF at each corner, SDC for each mode), each read back by `make own-checks`.
- The project's own checks (`scripts/`), each seen to fail on a bad input by `make own-checks-bad`. In R08, 15 of 19 passed: scan shift, four-state, final utilization, the clock tree and clock slew at each corner and mode, combiner latency, the proof of the change after freeze, the views read back, and TopMetal2. The other four are listed under Open.

Open:
- The comparison of the final netlist with the RTL (`rtl`): 1,331 of 6,104 registers differ, all in the peak tracker behind its carry row. Synthesis named the 21 live carry-row flops `metric_carry[0][1..21]` while they hold the RTL's bits 2 to 22. With those names moved up one place on a copy of the final database, the register item passes, and the check's random runs then differ only in their first cycle, where the RTL's two copies of a merged pair bit start apart; `scripts/check_register_merges.sh` proves those merged bits equal after the first load for 50 of the 51 merged or removed registers, and fails on the carry bit whose name is shifted. The names must be fixed in the flow, which needs a new layout run.
- Own checks that failed in R08 (`runs/excerpts/r08_own_checks.txt`): the floorplan check, on R08's placed database, where the read-data buffers' supply pins were joined only in the ECO (fixed in 444890f, whose CI run passes the check; R08's final layout has them joined, and LVS and the grid check pass); the stage slack table and the cloned-register report, on faults in the scripts (a crash reading the tap registers' paths, and the old copy names), fixed in ef0f71b and rerun on R08's layout, where every stage uses at least 84% of the period and all 87 cloned registers have positive routed slack (`runs/excerpts/r08_stage_slack.txt`, `r08_cloned_registers.txt`); and the register-merge check, which fails because R08's comparison lists no register without a partner, so it has nothing to confirm there (it accounts for 50 of the 51 such registers on the synthesized netlist of 0895030).
- A clean `make signoff` of the release commit has not been run: it differs from R08's sources by the fixes above, the documents and the run records.
- Mutant survivors, each argued equivalent: bit 30 of the peak table's held copy and bit 18 of a best metric's read-back are always 0, since every metric is below 2^17 (specification, arithmetic); and the correction unit's `reading` flop loads 0 at the first clock edge inside any reset, before any request can act.
- Bench time: 39 s in R08's sign-off run and 38 s in CI, against the aim of 40 s, but up to 50 s with the machine loaded (23 s one run after another on an idle machine); the three long runs are each a full-size search that a check needs.
- Cell count: the statement of work's estimate of 31,000 is below the specification's planned size at F = 1 (specification, planned size).
- Icarus cannot parse the RTL's struct functions, so the four-state check runs on the RTL as Yosys elaborates it and on the netlist.

## Release 1.0

Release 1.0 is the commit that carries this section (tag `v1.0`). Its figures rest on run R08: a clean checkout of c9ffc96 (the release commit adds to it the script fixes listed under Open, the documents and the run records) ran `make signoff SIGNOFF_FLAGS=--record`, whose last line was:

    SIGNOFF OPEN consett_sync (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

**The block is not signed off.** What stands open is listed above and in `signoff/pending`: the `rtl` comparison. `signoff run signoff/consett_sync.toml --release` was not run, since an item is open.

## Building

The project needs the tools installed on its machine: OpenROAD-flow-scripts, Yosys with SBY and Yices, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT`, and the sign-off command `signoff`, which judges every result. Only a `signoff` run that ends in SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, bench, mutants and coverage, the flow through placement with its checks, and signoff's early run |
| `make signoff` | every stage to GDS, the routed ECO and the views, the whole `signoff` run, then `make own-checks` and `make own-checks-bad`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make bench`, `make mutants` | the bench under `signoff` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place` | the flow through placement, in `build/flow` |
| `make cts`, `make route`, `make final` | clock tree, routing and GDS |
| `make eco`, `make views` | the ECO on the routed database (redone only when that database or the ECO's scripts change) and the hand-off views from its result |
| `make own-checks`, `make own-checks-bad` | the project's own checks on the final database, and each on its bad input |

Runs and their records are in `runs/` (`runs/runs.rst`). `runs/signoff.csv` is written by `signoff run ... --record` (R08), and later runs are held to it. Items that `signoff` judges and that stay open are listed with their figure and cause in `signoff/pending`.
