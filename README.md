# Sitarel-DLE

Sitarel-DLE is the DNS query-response latency and error engine of a 200G
probe port, on ASAP7 at 1.0 GHz. It takes DNS-over-UDP messages on a 256-bit
AXI4-Stream, steers each by a symmetric five-tuple hash to one of four lane
partitions (`dle_lane`), walks each question name through its compression
pointers, pairs responses with queries in a 4-way pending table per lane,
and folds latency and response-code class into histograms for 1,024 domain
buckets. It emits one 128-bit event per transaction and is programmed over
APB3. The top level `dle_top` has an L outline and holds 28 SRAMs in all.

The design is not signed off. The RTL, the reference model and the bench
are complete and pass every run. Commit 01e2cd3 changed the flow for
issue 9 (clock gates copied per placement cluster, a root buffer at each
clock pin, the grid's V6 cut pitch, buffers at the top's input pins, the
ECO's hold swaps), and commit 3573fbd made the lane's ECO rounds reroute
only the nets they touch. The lane `dle_lane` is signed off on this flow:
lane run G's whole run `dle_lane-a0` reads SIGNOFF PASS, 28 checks passed
(`runs/lane_final.rst`, section 8). The top `dle_top` was not rebuilt on
it to GDS: its figures below are still top run E's, built on lane run E's
views by the flow of commit a38af1c, whose whole run read SIGNOFF OPEN, 25
passed, four items open (drc, slack, clocks, electrical;
`runs/top_final.rst`). A top run on lane run F's views reached global
route with hold -134.1 ps at FF (`runs/top_final.rst`, section 10). Every
open item is in `signoff/pending` and in the last section below.

RTL freeze is declared at commit 94c026d, the last RTL change (assertions
wait for the first reset; reason: the lane's gate-level runs failed). No
report of this pass called for another RTL change: every open item is
physical. Later RTL changes need a reason from a report, a review or a
failing test, named in the commit.

![dle_lane routed](doc/images/dle_lane_routed.png)
![dle_top routed](doc/images/dle_top_routed.png)

## Targets and results

CI dry run of commit a38af1c from a fresh clone with an empty HOME: 7
passed, 0 failed; later commits were not run through CI in this session.
Each figure names its run. "Lane run G" is the lane's run of commit
3573fbd: lane run F's routed database (flow of 01e2cd3) and three
incremental ECO rounds (`make lane-final`, `runs/lane_final.rst`,
sections 6 and 8); "lane sign-off" is the whole run `signoff run
signoff/dle_lane.toml --record` on it (`runs/signoff.csv`).
"Top run E" is the top's run of commit a38af1c on lane run E's views
(`runs/top_final.rst`); "top sign-off" is its whole run of commit
d8655e0. Own scripts (`make clock-report`, `make measure`) ran on lane run
G's final layout, and on copies of top run E's. Timing rests on the
SRAMs' typical-only views, with 10% derate each way. A dash means not
measured.

| Target | Limit | dle_lane | dle_top | Run |
|---|---|---|---|---|
| Throughput, workload run | at least 0.4 messages/cycle | tested in the top | 0.4393 | bench `+test=workload` |
| Bench runs passing | 10 of 10 | 10 of 10 (tested in the top) | 10 of 10 | sign-off bench |
| Gate-level runs (synthesised and final netlist) | all | 20 of 20 | 20 of 20 | lane sign-off, top sign-off gatesim |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 | 30 of 30 / 19 of 20 (before the probe of commit 488580c) | sign-off mutants (lane: `--only bench,mutants` on 488580c) |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 99.4% / 99.3% | sign-off coverage |
| Cells at synthesis | ceiling 50,000 lane, 32,000 top | 32,348 | 24,726 | sign-off size |
| Placed cells, final | | 44,277 | 45,344 | lane run G; top run E |
| Cell area, final | | 6,728.1 um2 | 6,531.5 um2 | lane run G; top run E |
| Standard-cell utilisation of the placeable area, final | 53% at start | 68.5% (9,823.4 um2) | 13.9% (46,950.3 um2) | `make measure`: lane run G; copy of top run E |
| Setup slack, func, SS / TT / FF | at least 0 | +5.5 / +112.6 / +154.5 ps | +25.8 / +130.5 / +187.0 ps | sign-off slack |
| Hold slack, func, SS / TT / FF | at least 0 | +19.4 / +8.7 / +2.3 ps | +0.8 / -2.5 / -11.2 ps (open) | sign-off slack |
| Setup / hold slack, shift, worst corner | at least 0 | +5,669.1 ps / +2.3 ps | +473.8 ps / -7.1 ps (open) | sign-off slack; top: final stage |
| Register clock-pin slew (sign-off reads TT) | 60 ps | 36.1 ps | 31.5 ps | sign-off clocks |
| Register clock latency / skew | | 287.8 ps / 75.0 ps | 466.4 ps / 176.1 ps | sign-off clocks |
| Port skew at SS | 50 ps | 37.4 ps | 92.9 ps (open) | sign-off clocks |
| Clock-net slew inside the tree at SS | 60 ps on every clock net | 2 of 1,540 nets over, up to 65.0 ps (open) | 11 nets over, up to 99.8 ps (open) | `make clock-report`: lane run G; copy of top run E |
| SRAM clock arrival before the driving registers' mean | 30 ps planned | 22.1 to 34.7 ps (final layout) | -50.7 to +23.8 ps at the tree | `make clock-report`: lane run G; top run E's `5_cts.clock.rpt` |
| Data-pin transition | 100 ps (A0) | all within | all within | sign-off electrical |
| Data pins over 70 ps (B0, DR-9) | none in B0 | 524 | 297 | `make measure` |
| Endpoints under B0's extra 5 ps of hold | none in B0 | 1 (func) | 234 (func) | `make measure` |
| Hold-buffer share of cell area | 8% lane, 10% top | 7.00% (tree 2,340, global route 2,278, ECO 9 cells) | 13.22% (open) | `make measure` |
| Cells B0 would touch (estimate) | at most 3% | 180, 0.41% | 383, 0.84% | `make measure` |
| SLVT share of cells | at most 32% | 6.4% | 7.9% | lane run G; top run E |
| Routing overflow / router markers | none | 0 / 0 | 0 / 0 | lane run G; top run E |
| DRC (kit deck, judged rules) / LVS (metal trace) | clean | 0 / pass | 53,521 markers, one rule, V6 spacing in the grid (open; cut pitch mended in 01e2cd3, not rebuilt) / pass | sign-off drc, lvs |
| Power, workload at 1.0 GHz | | 35.16 mW (25.97 mW SRAMs) | 172.84 mW (lane run E's 4 x 34.04 mW, banks included in 163.44 mW of macros) | sign-off power |
| Static IR drop | 2% lane, 1% top (locked limits) | 0.43% (3.04 mV) | 0.88% (6.16 mV), judged then against 3% | sign-off ir |
| Plain channels between lanes | at most 12 um | | 10.8 um | `make check-floorplan` on the placed top |
| Flat timing across the hierarchy | at least 0 | | top run E with lane run E: setup met in all four sessions; hold -11.2 ps at FF in func, -7.1 ps in shift, inside the top (open); not run on lane run G | `make flat-timing`; `runs/top_final.rst` |
| Scan flush, four-state reset check | pass | lane run G: 4 chains, 0 errors; pass (1,530 port checks) | top run E: 21 chains, 0 errors; pass (4,679 checks) | `make scan-flush x-check` |

The top's figures come from its second whole run on top run E's final
files, after lane run E's run had judged the lane's final GDS
(`runs/top_final.rst`, sections 7 and 8). `runs/signoff.csv` now holds
lane run G's figures and top run E's.

The lane's die is 111.888 x 155.52 um. The top's L is a six-point die of
388.8 x 399.6 um with a notch of 129.6 x 159.84 um at the north-east
corner, and the final DEF carries the L; its utilisation is low because
the L is set by the lanes.

## Walk contexts

`N_CTX` is 2, as planned. The lane synthesised to 32,354 cells with two
contexts and 25,184 with one (`runs/lane_synth_contexts.rst`). One context
is nearer the estimate of 25,000 cells but halves the lane's rate, which
puts the block under 0.4 messages per cycle, so two are kept. The lane is
29% over its estimate and the top 55% over its 16,000 cells. Most of the
excess is queue storage that the interface fixes: in the lane the input
queue, the per-slot records that keep arrival order and the result queue
(about 3,900 flip-flops together); at the top the result queues, the input
skid and the event queue (about 4,200). Nothing was cut to meet an estimate.

## Open items

Closed in this session (issue 9): lane run G, on the new flow with
incremental ECO rounds, is signed off (SIGNOFF PASS, 28 checks; hold
+2.3 ps at FF, setup +5.5 ps at SS); the lane's three mutant survivors are
caught by the bench's pending-table issue probe (30 of 30, 20 of 20); the
ECO's hold swaps work (8 SLVT cells swapped to LVT in lane run F's second
round); the locked limits hold the IR split, and `make ir-split` is gone;
own scripts report every clock net, hold cells by origin, the placeable
area and B0's cell estimate; B0's configurations, patches and make rules
and the hand-off rules are written.

Open (`signoff/pending`), with the cause of each:

- Lane clock nets `_30053_` (65.0 ps) and `_30055_` (60.9 ps) over the
  tree's 60 ps in lane run G: ICGx1 gates drive long nets to their ECO
  repeaters; the gates are not upsized.
- The top's ECO rounds still reroute every signal net; the lane's
  incremental mode (lane run G: three rounds, 31 cells added and 65
  resized, no marker) is to be used there too.
- Top: not rebuilt on commit 01e2cd3. Its drc (V6 spacing, 53,404
  markers), electrical (7 APB inputs), slack (hold -11.2 ps at FF),
  clocks (port skew 92.9 ps), clock-net slew (99.8 ps), hold share
  (13.22%) and flat timing stand as in top run E. The grid's cut pitch
  (probe: 48 nm between V6 cuts, was 34 nm) and the input buffers (657
  pins in a floorplan trial) are in the flow.
- The top's tree is still the tree builder's: it holds the ungated
  registers 175 ps behind seven delay buffers to match the clock gates'
  own tree, and core_clk registers arrive 400 to 600 ps after the pin
  (`runs/top_final.rst`, section 9). A balanced trunk along the spine
  with the lanes on early taps is to be built.
- B0 ran once, on copies of lane run E: `dle_lane-b0` SIGNOFF FAIL, 26
  passed (hold -0.4 ps at FF, 168 pins over 70 ps; frozen passed; 640
  cells changed of 1,337). The ECO still swaps clock-net drivers when the
  tree is frozen. `make handoff` has run for A0 on copies of run E only.
- Flat timing counts port budgets from the mean arrival of all core_clk
  registers, the lanes' included; the top's sign-off counts only its own.
- `mix64` is written once in each level's package; a shared package would
  keep the two from drifting.

Tools the project needs: `signoff` (the project's sign-off command).

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `top/`, `lane/`, `common/` (synchronisers and SRAM wrappers) |
| `tb/` | The self-checking bench of `dle_top`, the SRAM simulation models, and the gate-level scan flush and four-state reset benches (`tb/scan/`) |
| `model/` | The Python reference model, its unit tests and the case generator |
| `tests/cases/` | Case files written by the generator |
| `constraints/` | SDC of each level and mode |
| `flow/` | The Tcl flow library, the stages (placement to ECO, final and GDS) and the per-level setup, floorplan and clock files |
| `mk/` | Make rules of the scan flush test, the four-state reset check, flat timing, the clock report, revision B0 and the hand-off |
| `scripts/` | Own checks: floorplan, final measurements, clock report, flat timing, scan netlists and chain tracing, lane pin order and the top's LEF outline |
| `signoff/` | Sign-off configurations (revisions A0 and B0 under `rev/`), the specification's locked limits, open items |
| `eco/` | B0's constraint patches |
| `doc/` | Specification, interface, review table, test plan, integration notes |
| `runs/` | Table and records of the runs |

## Use

| Command | Result |
|---|---|
| `bash .ci/run` | The CI checks: model tests, case files, function sign-off of both levels, flow through placement, early sign-off |
| `python3 -m pytest model` | The model's unit tests |
| `python3 model/gen_cases.py` | Regenerates the case files |
| `make` | Builds both levels to GDS and runs both whole sign-off runs |
| `make lane-final`, `make top-final` | One level to its final database and GDS |
| `make lane-eco`, `make lane-eco2`, `make top-eco`, `make top-eco2` | The timing ECO rounds on a routed database |
| `make lane-b0`, `make top-b0`, `make signoff-lane-b0`, `make signoff-top-b0` | Revision B0 by ECO on A0's final databases, and its sign-off (not yet run) |
| `make handoff` | The hand-off views of each revision and level, under `build/handoff` |
| `make clock-report` | Every clock net's slew, insertion and skew, SRAM and lane clock pins against their targets |
| `make scan-flush x-check scan-break` | Gate-level scan flush test, four-state reset check, and the flush test on a cut chain |
| `make flat-timing` | Flat timing of the top with its four lanes, SS and FF, both modes |
| `make measure` | Own figures of each final layout: utilisation, hold cells by origin, B0 estimate |
| `signoff run signoff/dle_top.toml` | The whole sign-off of the top |

The tools are those of the machine: Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts, read at run time. `signoff` is the project's sign-off
command and is needed to sign off.
