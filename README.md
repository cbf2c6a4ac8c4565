# Consett-SYNC

Consett-SYNC is the post-sleep resynchronization correlator of an NB-IoT/LTE-M modem, built as one flat hard macro (`consett_sync`) in IHP SG13G2 at 138.24 MHz. After a long sleep it captures a window of 4,096 samples, searches it over eight adjacent timing offsets at a time and sixteen frequency hypotheses, checks the secondary sequence after a short second capture, and returns a 64-bit correction record with an interrupt. Five 256x32 SRAMs hold the window and the reference taps.

<img src="runs/img/r11_routed.png" width="360" alt="routed layout of run R11">

**Status: not signed off.** Run R11 is one `make signoff SIGNOFF_FLAGS=--record` of commit ac46623 in a clean clone with an empty build folder and an empty HOME, from synthesis to the project's own checks without a stop (3 hours 45 minutes at 8 threads; `runs/r11_release.rst`). Its databases are bit for bit those of R10, the run before it. `signoff` ended in **SIGNOFF OPEN**: 28 checks pass, and the one open item is the random runs of the comparison of the final netlist with the RTL (`rtl`), listed in `signoff/pending` as a fault of the tool. Setup, hold and the electrical limits pass at every corner in both modes, as do DRC, LVS, equivalence, gate-level simulation, crossings, power and static drop. All 20 of the project's own checks pass, and each fails on its bad input; `make signoff` exited 0.

The RTL was frozen at commit 145b9c9 and changed after freeze in commit 0895030, for the setup paths of R06 and R07, and in commit 45b63a3, which packs the peak tracker's metric rows so that synthesis keeps the carry row's bit names (specification, RTL freeze). The outline is the frozen one: die 1,587.84 x 1,134.00 um (1.8006 mm2), core 1,547.52 x 1,103.76 um. The block is one level, so its own timing is its flat timing. Every figure below comes from run R11 (commit ac46623, the RTL of 45b63a3) unless its row names another run.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 7.233 ns | WNS +0.040 ns (signoff, `func`, slow corner); no endpoint misses | R11 |
| hold, both corners, both modes | no negative slack | +0.018 ns (signoff) | R11 |
| electrical limits | slew, capacitance and fanout within Liberty and SDC | all pins within, both corners, both modes (signoff) | R11 |
| die area | at most 1,800,611 um2 (frozen outline) | 1,800,611 um2 | R11 |
| cycles per pass (±0.65 ms span) | at most 90 | 88.70 (444,209 cycles, 5,008 passes) | R11 bench |
| bench runs | all pass | 12 of 12; gate-level, 24 of 24 runs on both netlists | R11 |
| mutants | caught | 47 of 50; three survivors shown equivalent (below) | R11 |
| coverage | 90% of lines and branches | 99.7% of lines, 99.7% of branches | R11 |
| combiner latency | at most 9 cycles | 4 cycles | `make own-checks`, R11 |
| placed cells | about 31,000 (statement of work); 48,272 planned at F = 1 (specification, from R06) | 49,136 placed (37,180 logic, 6,026 flops, 5,930 buffers); 51,704 in the final database (signoff counts 51,802 placed cells) | R11 |
| starting utilization | 56% | 56.1% on the floorplan | R06 (same outline) |
| memory clock lead, slow / fast | about 0.7 / 0.3 ns (own check: within 30%) | 0.659-0.776 / 0.300-0.344 ns | R11, flow extraction |
| clock skew, slow / fast | (no limit) | 0.486 / 0.215 ns, insertion 2.223 / 1.018 ns mean (flow extraction); 0.472 ns (signoff) | R11 |
| scan | four balanced chains | 1,507, 1,506, 1,506 and 1,506 flops, lockup latch on chain 2 | R11 |
| TopMetal2 | no shape | 0 shapes; no TopMetal2 spacing pair | `make own-checks`, R11 |
| power, static drop | drop within 3% | 93.7 mW on the workload; drop 1.54 mV (0.13%) at the worst rail | R11 |
| signoff | SIGNOFF PASS | SIGNOFF OPEN (rtl: random runs, a tool fault) | R11 |

## Closed and open

Closed:
- Specification, interface, design review (with the review of the change after freeze) and integration notes (`doc/`).
- Bit-exact reference model and fifteen generated cases (`model/`, `tests/cases/`), with a full-scale metric case.
- Full RTL with `COMBINER_LANES` = 1, frozen at 145b9c9 and changed at 0895030 and 45b63a3, with the changes proved equal to the first freeze at every output of the combiner and peak tracker (`scripts/check_peak_equivalence.sh`).
- Self-checking bench, twelve runs, mutants and coverage in CI.
- Flow from synthesis to GDS with the wire estimates at sign-off's corner capacitance factors, a buffer at each memory read-data pin, register cloning, scan stitching, the memory clocks on an early branch within 500 um of each memory, and an ECO on the routed database that repairs against each corner's extraction in up to two rounds. The flow's extraction reads sign-off's 20 worst setup endpoints to the picosecond (`runs/excerpts/r11_correlation_extracted.txt`).
- Setup at the slow corner, hold, and the electrical limits at the memory pins.
- The memory clock lead: every memory within its band at both corners (R09's bank 0 was 0.003 ns over it, fed over 1,033 um).
- The register item of the comparison of the final netlist with the RTL: every register's next state, the 132 register copies included, is proved equal to the RTL's.
- The release run: one `make signoff SIGNOFF_FLAGS=--record` of one commit (ac46623) from an empty build folder, uninterrupted, in R11.
- Hand-off views (`make views`: GDS, abstract LEF, Liberty at each corner, netlist, SPEF at each corner, SDC for each mode), each read back by `make own-checks`.
- The project's own checks (`scripts/`), each seen to fail on a bad input by `make own-checks-bad` (all 15 cases in R11). In R11 all 20 pass: scan shift, four-state, floorplan, final utilization, the clock tree at each corner, clock slew at each corner and mode, the stage slack table, the cloned-register report, combiner latency, register merges, register copies, the proof of the changes after freeze, the views read back, and TopMetal2.

Open:
- `rtl`, the random runs (`signoff/pending`, a row whose reason starts 'tool:'; tried again in R11 and, on its own, on R10's final netlist, with the same result). The check makes them for one undecided compare point (`u_capture.held_last[12]`). They start each register copy that the flow makes at placement from a random state of its own, apart from its original, and so differ from the RTL in cycle 0 (447 differences in R11, all at the correlator's partial sums behind the copied tap registers). The registers item pairs every copy and proves its next state equal. On a copy of R09's routed database with the copies folded back into their originals, the same check passed all 7 items. `scripts/check_clone_copies.tcl` stands in: each of the 132 copies is the same flop as its original on the same data, reset, scan enable and clock sources, and a copy whose data pin is moved fails it.
- Mutant survivors, each argued equivalent: bit 30 of the peak table's held copy and bit 18 of a best metric's read-back are always 0, since every metric is below 2^17 (specification, arithmetic); and the correction unit's `reading` flop loads 0 at the first clock edge inside any reset, before any request can act.
- Bench time: 42 s in R11's sign-off run (57 s in R10's, on the same bench, as the load of the checks running beside it varies), against the aim of 40 s; the three long runs are each a full-size search that a check needs.
- Cell count: the statement of work's estimate of 31,000 is below the specification's planned size at F = 1 (specification, planned size).
- Icarus cannot parse the RTL's struct functions, so the four-state check runs on the RTL as Yosys elaborates it and on the netlist.

## Release 1.0

Release 1.0 is the commit that carries this section (tag `v1.0`, which marked 7fd311b, e457067 and db1fd18, the releases on runs R08, R09 and R10, before it). Its figures rest on run R11, one `make signoff SIGNOFF_FLAGS=--record` of commit ac46623 from an empty build folder, whose `signoff` run ended:

    SIGNOFF OPEN consett_sync (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

**The block is not signed off.** What stands open is listed above: the `rtl` check's random runs, a tool fault, with its stand-in check. `signoff run signoff/consett_sync.toml --release` was not run, since an item is open. The release commit differs from ac46623 by documents, the run record and its excerpts and picture; `runs/signoff.csv`, renewed by R11's `--record`, came out unchanged.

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

Runs and their records are in `runs/` (`runs/runs.rst`). `runs/signoff.csv` is written by `signoff run ... --record` (R11), and later runs are held to it. Items that `signoff` judges and that stay open are listed with their figure and cause in `signoff/pending`.
