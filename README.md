# Sitarel-DLE

Sitarel-DLE is the DNS query-response latency and error engine of a 200G
probe port, on ASAP7 at 1.0 GHz. It takes DNS-over-UDP messages on a 256-bit
AXI4-Stream, steers each by a symmetric five-tuple hash to one of four lane
partitions (`dle_lane`), walks each question name through its compression
pointers, pairs responses with queries in a 4-way pending table per lane,
and folds latency and response-code class into histograms for 1,024 domain
buckets. It emits one 128-bit event per transaction and is programmed over
APB3. The top level `dle_top` has an L outline and holds 28 SRAMs in all.

Revision A0 is signed off at both levels. The lane `dle_lane` passes its
whole run (lane run G, `dle_lane-a0` SIGNOFF PASS, 28 checks,
`runs/lane_final.rst`, section 8); the top `dle_top` passes its own on
the lane's views (top run L, `dle_top-a0` SIGNOFF PASS, 29 checks,
`runs/top_final.rst`, section 14). Top run L's tree feeds the branches
that the clock-net repair left late again from their tree's root and
holds the groups of port registers to their mean: port skew 45.7 ps at SS
against 50 ps (run I: 64.2 ps). The own scripts pass on both levels but
for two lane clock nets over 60 ps (`lane_clock_slew`). Revision B0 is
not signed off: lane B0 reads SIGNOFF OPEN, 28 passed, open: electrical
(134 pins over 70 ps); the top's B0 on top run L reads SIGNOFF OPEN, 28
passed, open: electrical (7 pins over 70 ps) and levels (the lane's). Release 1.0 has not been made. Every
open item is in `signoff/pending` and in the last section below.

RTL freeze is declared at commit 94c026d, the last RTL change (assertions
wait for the first reset; reason: the lane's gate-level runs failed). No
report of this pass called for another RTL change: every open item is
physical. Later RTL changes need a reason from a report, a review or a
failing test, named in the commit.

![dle_lane routed](doc/images/dle_lane_routed.png)
![dle_top routed](doc/images/dle_top_routed.png)

## Targets and results

CI dry run of commit 5694df5 from a fresh clone with an empty HOME
(`bash .ci/run`): 7 passed, 0 failed, in about 19 minutes. The commits
after it change records, documents, `signoff/pending` and the B0 goal.

Each figure names its run. "Lane run G" is the lane's run of commit
3573fbd: lane run F's routed database (flow of 01e2cd3) and three
incremental ECO rounds (`make lane-final`, `runs/lane_final.rst`,
sections 6 and 8; its rounds rerun on the ECO scripts of 8ba2e86 and
17fa269 gave the same databases to the byte, section 10); "lane sign-off" is the whole run
`signoff run signoff/dle_lane.toml --record` on it. "Top run L" is `make
top-final` on lane run G's views, 8 threads: floorplan and placement of
top run I (files of commit 8ba2e86), tree stage to final on the files of
commit 93803a3 (`runs/top_final.rst`, section 14); "top sign-off" is the
whole run `signoff run signoff/dle_top.toml -j 8 --record` on it, with the
pending file of commit bb09b46. Own scripts (`make clock-report-top`,
`make measure`, `make flat-timing`, `make scan-flush-top x-check-top`,
`make check-floorplan`) ran on top run L. The lane's own figures are lane
run G's. `runs/signoff.csv` holds the figures of the
last whole run of each configuration. Timing rests on the SRAMs'
typical-only views, with 10% derate each way. A dash means not measured.

| Target | Limit | dle_lane (A0) | dle_top (A0) | Run |
|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | lane sign-off; top sign-off |
| Throughput, workload run | at least 0.4 messages/cycle | tested in the top | 0.4393 | bench `+test=workload` |
| Bench runs passing | 10 of 10 | 10 of 10 (tested in the top) | 10 of 10 | sign-off bench |
| Gate-level runs (synthesised and final netlist) | all | 20 of 20 | 20 of 20 | lane sign-off, top sign-off gatesim |
| Mutants caught | sign-off's draw | pass | pass; one control survivor (bit 20 of `u_stats.counter`'s adder stuck at 0) | sign-off mutants |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 99.4% / 99.3% | sign-off coverage |
| Cells at synthesis | ceiling 50,000 lane, 32,000 top | 32,348 | 24,726 | sign-off size |
| Placed cells, final | | 44,277 | 42,282 | lane run G; top run L |
| Cell area, final | | 6,728.1 um2 | 6,355.0 um2 | lane run G; top run L |
| Standard-cell utilisation of the placeable area, final | 53% at start | 68.5% (9,823.4 um2) | 13.5% (46,950.3 um2) | `make measure` |
| Setup slack, func, SS / TT / FF | at least 0 | +5.5 / +112.6 / +154.5 ps | +20.9 / +146.8 / +206.3 ps | sign-off slack |
| Hold slack, func, SS / TT / FF | at least 0 | +19.4 / +8.7 / +2.3 ps | +15.8 / +8.7 / +5.1 ps | sign-off slack |
| Setup / hold slack, shift, worst corner | at least 0 | +5,669.1 ps / +2.3 ps | +486.0 ps / +5.1 ps | sign-off slack |
| Port skew at SS | 50 ps | 37.4 ps | 45.7 ps (37.7 at TT, 32.4 at FF; run I 64.2 ps) | sign-off clocks |
| Register clock latency / skew, core_clk at SS | | 287.8 ps / 75.0 ps | 493.1 ps / 141.6 ps | lane sign-off clocks; top `make clock-report` |
| Clock-net slew inside the tree at SS | 60 ps on every clock net | 2 of 1,540 nets over, up to 65.0 ps (open) | 0 of 1,684 nets over, worst 57.4 ps | `make clock-report` |
| Cells driving clock nets | LVT (plan) | 1,539, all LVT | 1,682, all LVT | `make clock-report` |
| SRAM clock arrival before the driving registers' mean | 30 ps planned | 22.1 to 34.7 ps | 35.1, 11.1, 6.2 ps; bank 3 6.7 ps after, at SS | `make clock-report` |
| Lane clock pins against their targets at SS | 0 | | 6.7 to 13.2 ps late | `make clock-report` |
| Data-pin transition | 100 ps (A0) | all within | all within | sign-off electrical |
| Data pins over 70 ps (B0, DR-9) | none in B0 | 524 | 181 | `make measure` |
| Hold-buffer share of cell area | 8% lane, 10% top | 7.00% (tree 2,340, global route 2,278, ECO 9 cells) | 8.36% (tree 2,418, global route 2,742, ECO 169 cells) | `make measure` |
| Cells B0's ECO would touch (estimate at the ECO's 62 ps) | at most 3% | 762, 1.72% | 568, 1.34% | `make measure` |
| SLVT share of cells | at most 32% | 6.4% | 8.5% | lane run G; top run L |
| Routing overflow / router markers | none | 0 / 0 | 0 / 0 | lane run G; top run L |
| DRC (kit deck, judged rules) / LVS (metal trace) | clean | 0 / pass | 0 / pass | sign-off drc, lvs |
| Power, workload at 1.0 GHz | | 35.16 mW (25.97 mW SRAMs) | 178.72 mW (lane run G's 4 x 35.16 mW included) | sign-off power |
| Static IR drop | 2% lane, 1% top (locked limits) | 0.43% (3.04 mV) | 0.515% VDD (3.61 mV) | sign-off ir |
| Plain channels between lanes | at most 12 um | | within 12 um (passes; 10.8 um read on run H, whose lane places runs I and L keep) | `make check-floorplan` on top run L (placement of run I) |
| Flat timing across the hierarchy, worst of the four sessions | at least 0 | | setup +5.5 ps (SS func), hold +2.3 ps (FF func); top-to-lane hold +29.6 ps, lane-to-top hold +8.9 ps at FF | `make flat-timing` on top run L and lane run G |
| Scan flush, four-state reset check | pass | lane run G: 4 chains, 0 errors; pass (1,530 port checks) | top run L: 21 chains, 0 errors; pass (4,679 checks) | `make scan-flush x-check` |

Flat timing's worst hold (+2.3 ps at FF) and setup (+5.5 ps at SS) lie
inside the lane.

Revision B0 (ECO on the A0 databases; 10 ps of hold uncertainty, 70 ps on
data nets):

| Target | Limit | dle_lane (B0) | dle_top (B0) | Run |
|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | OPEN, 28 passed; open: electrical | OPEN, 28 passed; open: electrical, levels | lane B0 sign-off (attempt 5, pending file of dda04ed); top B0 sign-off (on top run L, pending file of bb09b46) |
| Cells added / resized / moved against A0 | at most 3% (1,328 lane, 1,268 top) | 67 / 625 / 0, 692 (1.56%) | 658 (1.56%) | sign-off goals (b0_cells_changed) |
| Frozen items (tree, logic, pins, pin order, outline, placement) | unchanged | pass | pass | sign-off frozen |
| Setup / hold slack | at least 0 | +15.6 ps / +4.7 ps, worst corner | +19.7 ps / +5.0 ps, worst corner | sign-off slack |
| Data-pin transition | 70 ps | 134 pins over at SS, worst 119.8 ps (open; attempt 4: 70 pins, worst 137.7 ps, with setup -37.3 ps) | 7 pins over at SS, worst 85.5 ps, hold delay cells' outputs (open; 15 on run I) | sign-off electrical |

The lane's B0 attempts and their causes are in `runs/lane_final.rst`,
sections 10 and 11; the top's in `runs/top_final.rst`, section 13. The
top's B0 has not been run on the A0 top of this session's runs.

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

Closed (issue 9): the top's port skew, its last A0 miss (top run L,
45.7 ps at SS against 50 ps; run I 64.2 ps). The tree stage now feeds
the branches that the clock-net repair left late again from their tree's
root, keeps the gates' late branch 30 ps late for the enable paths that
cross the die into it, holds each group of port registers (scan outputs
included) within 20 ps of their mean and 35 ps of the latest group, and
lifts a late port register up its gate's own tree. The trials that led
there, with their setup cost, are in `runs/top_final.rst`, section 14.
Earlier: the top's static IR drop (M7 straps at a 5.4 um pitch), LVT
cells on every clock net, and the ECO's retry on DRT-1231 and its check
for unrouted nets (section 12).

Open (`signoff/pending`), with the cause of each:

- Lane clock nets `_30053_` (65.0 ps) and `_30055_` (60.9 ps) over the
  tree's 60 ps in lane run G (`lane_clock_slew`): ICGx1 gates drive long
  nets to their ECO repeaters; the gates are not upsized, which needs the
  lane rebuilt from its tree and the top on its new views.
- B0, lane (`dle_lane-b0:electrical`, `b0_trial`): 134 pins over 70 ps
  at SS, worst 119.8 ps (attempt 5). A0 leaves 524 data pins over 70 ps,
  many in the die's full south-west corner, where legalisation among the
  locked cells put repeaters 30 to 36 um from their drivers; attempt 5
  puts a repeater only where its rows have room and closes setup, and the
  drivers left alone stay over. The fix lies in A0 (data nets repaired to
  B0's limit before the lane is frozen, DR-9); not run.
- B0, top (`dle_top-b0:electrical`, `dle_top-b0:levels`): on top run L,
  7 pins over 70 ps at SS, worst 85.5 ps (15 pins, worst 90.7 ps, on run
  I): hold delay cells that the first round put in front of bank 2's
  address pins after its slew step, which the second round's slew report
  did not list (a probe reads them at 99.4 ps on the first round's
  database); the cause was not found. levels is open with lane B0.
- `make handoff` has run on lane run G and top run I (A0) and on lane B0
  attempt 4 and the top B0 trial (B0); it has not been rerun on top run L
  or lane B0 attempt 5. Release 1.0 has not been made: `dle_lane-b0` and
  `dle_top-b0` do not pass.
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
| `make lane-b0`, `make top-b0`, `make signoff-lane-b0`, `make signoff-top-b0` | Revision B0 by ECO on A0's final databases, and its sign-off (lane B0 routes, with one retry on DRT-1231, and its sign-off stays open on slew; its second round, `LANE_B0_FINAL_SOURCE=8_b0r2`, was last tried on attempt 4 and stopped in legalisation) |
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
