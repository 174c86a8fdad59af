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
are complete and pass every run. The lane `dle_lane` is signed off: lane
run G's whole run `dle_lane-a0` reads SIGNOFF PASS, 28 checks
(`runs/lane_final.rst`, section 8). The top `dle_top` was rebuilt from its
floorplan on lane run G's views with a designed clock tree (top run H,
whose stage inputs are those of commit 117bfe5; `runs/top_final.rst`,
section 11). Its whole run `dle_top-a0` reads SIGNOFF OPEN, 28 passed, open: ir. Slack, clocks,
electrical and drc, which top run E had failed, pass; one limit is
missed: static IR drop reads 1.012% on VDD and 1.034% on VSS against the
top's 1%. Flat timing across the hierarchy is met in all four
sessions, the clock nets are within 60 ps, the hold cells take 8.39% of
the top's cell area. Revision B0 has not passed: lane B0's first ECO round
stopped in detailed routing (DRT-1231), and top B0 has not run. Every open
item is in `signoff/pending` and in the last section below.

RTL freeze is declared at commit 94c026d, the last RTL change (assertions
wait for the first reset; reason: the lane's gate-level runs failed). No
report of this pass called for another RTL change: every open item is
physical. Later RTL changes need a reason from a report, a review or a
failing test, named in the commit.

![dle_lane routed](doc/images/dle_lane_routed.png)
![dle_top routed](doc/images/dle_top_routed.png)

## Targets and results

CI dry run of commit 225d67d from a fresh clone with an empty HOME
(`bash .ci/run`): 7 passed, 0 failed; the commits after it change
documents, records and `make measure`'s script, which CI does not run.

Each figure names its run. "Lane run G" is the lane's run of commit
3573fbd: lane run F's routed database (flow of 01e2cd3) and three
incremental ECO rounds (`make lane-final`, `runs/lane_final.rst`,
sections 6 and 8); "lane sign-off" is the whole run `signoff run
signoff/dle_lane.toml --record` on it. "Top run H" is `make
build/dle_top/final.gds` on lane run G's views, its stage inputs those of
commit 117bfe5 (the tree of 7dc8d3b, the ECO script of 117bfe5)
(`runs/top_final.rst`, section 11); "top sign-off" is the whole run
`signoff run signoff/dle_top.toml --record` on it: the first at commit
117bfe5 (SIGNOFF FAIL, 24 passed, on stale pending rows and ir), the
second with the pending rows of commit ea91431 (SIGNOFF OPEN, 28 passed,
open: ir). No later commit changed an input of the top's build. Lane run
G's three ECO rounds, rerun on the ECO script of 117bfe5, wrote
byte-identical databases. `runs/signoff.csv` holds the figures of lane
run G's whole run and of the top's second. Own scripts (`make clock-report`, `make
measure`, `make flat-timing`, `make scan-flush x-check`) ran on lane run G
and top run H. Timing rests on the SRAMs' typical-only views, with 10%
derate each way. A dash means not measured.

| Target | Limit | dle_lane | dle_top | Run |
|---|---|---|---|---|
| Throughput, workload run | at least 0.4 messages/cycle | tested in the top | 0.4393 | bench `+test=workload` |
| Bench runs passing | 10 of 10 | 10 of 10 (tested in the top) | 10 of 10 | sign-off bench |
| Gate-level runs (synthesised and final netlist) | all | 20 of 20 | 20 of 20 | lane sign-off, top sign-off gatesim |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 | 30 of 30 / 19 of 20 (before the probe of commit 488580c) | sign-off mutants (lane: `--only bench,mutants` on 488580c) |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 99.4% / 99.3% | sign-off coverage |
| Cells at synthesis | ceiling 50,000 lane, 32,000 top | 32,348 | 24,726 | sign-off size |
| Placed cells, final | | 44,277 | 42,275 | lane run G; top run H |
| Cell area, final | | 6,728.1 um2 | 6,357.4 um2 | lane run G; top run H |
| Standard-cell utilisation of the placeable area, final | 53% at start | 68.5% (9,823.4 um2) | 13.5% (46,950.3 um2) | `make measure`: lane run G; top run H |
| Setup slack, func, SS / TT / FF | at least 0 | +5.5 / +112.6 / +154.5 ps | +29.8 / +142.9 / +198.8 ps | sign-off slack |
| Hold slack, func, SS / TT / FF | at least 0 | +19.4 / +8.7 / +2.3 ps | +21.6 / +10.2 / +5.6 ps | sign-off slack |
| Setup / hold slack, shift, worst corner | at least 0 | +5,669.1 ps / +2.3 ps | +522.2 ps / +5.6 ps | sign-off slack |
| Register clock-pin slew (sign-off reads TT) | 60 ps | 36.1 ps | within (sign-off clocks passed) | sign-off clocks |
| Register clock latency / skew, core_clk at SS | | 287.8 ps / 75.0 ps | 466.8 ps / 100.2 ps | lane sign-off clocks; top `make clock-report` |
| Port skew at SS | 50 ps | 37.4 ps | within (sign-off clocks passed) | sign-off clocks |
| Clock-net slew inside the tree at SS | 60 ps on every clock net | 2 of 1,540 nets over, up to 65.0 ps (open) | 0 of 1,601 nets over, worst 55.2 ps | `make clock-report`: lane run G; top run H |
| SRAM clock arrival before the driving registers' mean | 30 ps planned | 22.1 to 34.7 ps (final layout) | 1.6 to 16.3 ps at SS (final layout) | `make clock-report`: lane run G; top run H |
| Data-pin transition | 100 ps (A0) | all within | all within | sign-off electrical |
| Data pins over 70 ps (B0, DR-9) | none in B0 | 524 | 203 | `make measure` |
| Endpoints under B0's extra 5 ps of hold | none in B0 | 1 (func) | 0 | `make measure` |
| Hold-buffer share of cell area | 8% lane, 10% top | 7.00% (tree 2,340, global route 2,278, ECO 9 cells) | 8.39% (tree 2,428, global route 2,730, ECO 207 cells) | `make measure` |
| Cells B0's ECO would touch (estimate: drivers of data pins over the ECO's 62 ps, and short hold endpoints) | at most 3% | 762, 1.72% (179 at 70 ps) | 510, 1.21% (107 at 70 ps) | `make measure` |
| SLVT share of cells | at most 32% | 6.4% | 8.5% | lane run G; top run H |
| Routing overflow / router markers | none | 0 / 0 | 0 / 0 | lane run G; top run H |
| DRC (kit deck, judged rules) / LVS (metal trace) | clean | 0 / pass | 0 / pass | sign-off drc, lvs |
| Power, workload at 1.0 GHz | | 35.16 mW (25.97 mW SRAMs) | 178.46 mW (lane run G's 4 x 35.16 mW included) | sign-off power |
| Static IR drop | 2% lane, 1% top (locked limits) | 0.43% (3.04 mV) | 1.012% VDD, 1.034% VSS (7.08 / 7.24 mV; open) | sign-off ir |
| Plain channels between lanes | at most 12 um | | 10.8 um | `make check-floorplan` on the placed top |
| Flat timing across the hierarchy, worst of the four sessions | at least 0 | | setup +5.5 ps (SS func), hold +2.3 ps (FF func); top-to-lane hold +20.4 ps, lane-to-top hold +13.8 ps at FF | `make flat-timing` on top run H and lane run G |
| Scan flush, four-state reset check | pass | lane run G: 4 chains, 0 errors; pass (1,530 port checks) | top run H: 21 chains, 0 errors; pass (4,679 checks) | `make scan-flush x-check` |

The top's figures come from top run H's final files (`runs/top_final.rst`,
section 11). Flat timing's worst hold (+2.3 ps at FF) and setup (+5.5 ps
at SS) lie inside the lane.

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

Closed in this session (issue 9): the top's clock tree is designed
(`flow/dle_top/clock_tree.tcl`): the tree builder's register tree for the
ungated registers, a tree of its own for the 281 clock gates balanced
against it, a trunk from the `core_clk` pin to each lane pair on the spine,
a chain at the registers' root so that each lane's registers arrive the
lane's insertion after its pin. On it, top run H passed slack (hold +5.6 ps
at FF, setup +29.8 ps at SS), clocks (port skew within 50 ps), electrical
and drc (the V6 cut pitch of 01e2cd3 holds); its clock nets are within
60 ps (worst 55.2 ps), its hold cells take 8.39% of cell area, flat timing
is met in all four sessions. The top's ECO rounds reroute only touched
nets (three rounds: 216, 12 and 3 cells added). The histogram banks' south
position is recorded in the specification (section 6.1) with the RMW
paths' slack. The B0 ECO keeps a frozen tree's clock-net drivers.

Open (`signoff/pending`), with the cause of each:

- Top static IR drop: 1.012% on VDD and 1.034% on VSS against the top's
  1% (top run H). The top's M7 straps (0.544 um at a 10.8 um pitch) over
  36 supply pin shapes feed four lanes of 35.16 mW each. A wider or denser
  M7 grid, or a supply layer above M7 as the plan allows, needs a rebuild
  from the floorplan; not run.
- Lane clock nets `_30053_` (65.0 ps) and `_30055_` (60.9 ps) over the
  tree's 60 ps in lane run G: ICGx1 gates drive long nets to their ECO
  repeaters; the gates are not upsized.
- Eight SLVT buffers on the top's clock nets (top run H): the electrical
  repair after the tree splits long branches of the tree builder's trees
  with SLVT buffers; the plan has LVT clock buffers. Stronger chain
  buffers and a second repair of clock nets did not remove them (trials);
  barring SLVT from that repair is the next fix.
- B0: lane B0 on lane run G (`make lane-b0`) put 70 BUFx4 repeaters and 35
  hold delay cells among the locked cells and swapped 623 drivers to SLVT
  for slew; its detailed route stopped with DRT-1231 (no access point on a
  flop's SE pin). The stage does not yet destroy the named pin's net and
  route again. Top B0 has not run. `make handoff` has run for A0 on copies
  of run E only.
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
| `make lane-eco`, `make lane-eco2`, `make top-eco`, `make top-eco2` | The timing ECO rounds on a routed database (three a level, the third by its file name) |
| `make lane-b0`, `make top-b0`, `make signoff-lane-b0`, `make signoff-top-b0` | Revision B0 by ECO on A0's final databases, and its sign-off (lane B0's first round stops with DRT-1231; top B0 not run) |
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
