# Sitarel-DLE

Sitarel-DLE is the DNS query-response latency and error engine of a 200G
probe port, on ASAP7 at 1.0 GHz. It takes DNS-over-UDP messages on a 256-bit
AXI4-Stream, steers each by a symmetric five-tuple hash to one of four lane
partitions (`dle_lane`), walks each question name through its compression
pointers, pairs responses with queries in a 4-way pending table per lane,
and folds latency and response-code class into histograms for 1,024 domain
buckets. It emits one 128-bit event per transaction and is programmed over
APB3. The top level `dle_top` has an L outline and holds 28 SRAMs in all.

![dle_top, revision A0, routed](doc/images/dle_top_small.png)

Release 1.0 is not made, and the design is not signed off in both
revisions. One `make -j 2 signoff` from a clean checkout of commit
4aebf06 ("the clean run", 8 threads, 18:32 to 22:32 UTC for its nine
sign-off and build steps) built every level and revision to GDS and gave
the results below. Its tenth step, the own checks of B0, was stopped by a
change to the clone's files during the run and was run again alone on
commit 4aebf06's files (`runs/clean_run.rst`, section 1).

- `dle_lane-a0` SIGNOFF PASS (28 checks) and `dle_top-a0` SIGNOFF PASS
  (29 checks). The own checks of A0 fail on one item: 2 of the top's
  1,706 clock nets are over 60 ps at SS (62.7 and 61.6 ps,
  `top_clock_slew`). Every other own check passes.
- `dle_lane-b0` SIGNOFF OPEN: 114 data pins over B0's 70 ps at SS
  (`dle_lane-b0:electrical`).
- `dle_top-b0` SIGNOFF FAIL, 27 passed. Open: electrical (9 data pins
  over 70 ps at SS, `dle_top-b0:electrical`) and levels (the lane's B0 is
  open). Failed: record (`b0_cells_changed` 682 against 658 in
  `runs/signoff.csv`, the figure of an earlier whole B0 run of the top; this run did not
  write the file again).

Revision A0 closes issue 9's targets but the top's clock-net slew.
Revision B0 keeps every frozen item and its 3% cell budget at both levels
and meets timing, but not B0's 70 ps data-slew limit. The top's clock
slew and the lane's B0 slew have had four different attempts each, every
one recorded in `runs/` with its figures; they stand as listed misses in
`signoff/pending` with their best figures and causes, as does the top's
B0 slew (last section below).

RTL freeze is declared at commit 94c026d, the last RTL change (assertions
wait for the first reset; reason: the lane's gate-level runs failed). No
report of this pass called for another RTL change: every open item is
physical. Later RTL changes need a reason from a report, a review or a
failing test, named in the commit.

## Targets and results

Each figure names its run. "The clean run" is `make -j 2 signoff
THREADS=8` in a fresh clone of commit 4aebf06 with an empty build
folder (`runs/clean_run.rst`): its lane A0 build is lane run H to the
byte (every stage database, views and abstract; only the GDS's date
differs), and its top A0 build, "top run N", has top run M's figures at
every stage (`runs/top_final.rst`, section 16). "Sign-off" is the
clean run's whole sign-off run of each configuration (`signoff run
signoff/LEVEL.toml`, B0 with `-D rev=b0` and its folders). Own figures
come from the clean run's own-check steps (`make own-checks-a0`, `make
own-checks-b0`). Timing rests on the SRAMs' typical-only views, with 10%
derate each way. A dash means not measured. CI dry run of commit e74aeb7 from a fresh
clone with an empty HOME (`bash .ci/run`): 7 passed, 0 failed, in about
17 minutes. The lock check is not
applicable in a clone without the specification's lock beside it; every
other check ran.

| Target | Limit | dle_lane A0 | dle_lane B0 | dle_top A0 | dle_top B0 | Source |
|---|---|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | PASS, 28 checks | OPEN, 28 passed; open: electrical | PASS, 29 checks | FAIL, 27 passed; open: electrical, levels; failed: record | sign-off |
| Throughput, workload run | at least 0.4 messages/cycle | 0.4393 (in the top's bench) | 0.4393 | 0.4393 | 0.4393 | sign-off bench |
| Bench runs, gate-level runs | all pass | 10 of 10; 20 of 20 | pass; pass | 10 of 10; 20 of 20 | pass; pass | sign-off bench, gatesim |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 100% / 100% | 99.4% / 99.3% | 99.4% / 99.3% | sign-off coverage |
| Mutants caught | sign-off's draw | pass | pass | pass (30 of 30; control 19 of 20) | pass (30 of 30; control 19 of 20) | sign-off mutants |
| Cells at synthesis | ceiling 50,000 lane, 32,000 top | 32,348 | 32,348 | 24,726 | 24,726 | sign-off size |
| Placed standard cells, final | | 44,256 | 44,303 | 42,555 | 42,651 | sign-off placement |
| Cell area, final | | 6,723.3 um2 | 6,727.4 um2 | 6,389.0 um2 | 6,396.3 um2 | sign-off placement |
| Standard-cell utilisation of the placeable area | 53% at start | 68.4% | - | 13.6% | - | `make measure` |
| Setup slack, func, SS / TT / FF | at least 0 | +5.4 / +113.1 / +155.2 ps | +15.0 / +119.4 / +156.4 ps | +26.3 / +148.0 / +205.5 ps | +25.4 / +144.7 / +202.6 ps | sign-off slack |
| Hold slack, func, SS / TT / FF (uncertainty 5 ps A0, 10 ps B0) | at least 0 | +20.7 / +11.3 / +5.7 ps | +17.1 / +8.5 / +5.1 ps | +17.7 / +12.2 / +5.3 ps | +16.0 / +9.6 / +5.1 ps | sign-off slack |
| Setup / hold slack, shift, worst corner | at least 0 | +5,669.6 / +5.7 ps | +5,678.9 / +5.1 ps | +388.0 / +5.3 ps | +387.7 / +5.1 ps | sign-off slack |
| Port skew at SS | 50 ps | 42.9 ps | 42.9 ps | 47.7 ps | 47.5 ps | sign-off clocks |
| Register clock latency / skew, core_clk at SS | | 287.2 / 92.1 ps | 287.2 / 93.0 ps | 497.2 / 143.1 ps | tree frozen | sign-off clocks; top: `make clock-report` |
| Clock-net slew inside the tree at SS | 60 ps on every net | 0 of 1,522 over, worst 57.5 ps | 0 of 1,522 over, worst 57.4 ps | 2 of 1,706 over: 62.7 and 61.6 ps (open) | 2 over: 62.4 and 62.2 ps (open) | `make clock-report`, `clock-report-b0` |
| SRAM clock arrival before the driving registers' mean, SS | 30 ps planned | 22.3 to 34.5 ps | tree frozen | 27.4, 0.2 and 5.1 ps before (banks 0 to 2); bank 3 0.1 ps after | tree frozen | `make clock-report` |
| Lane clock pins against their targets at SS | 0 | | | 7.8 to 14.9 ps late | tree frozen | `make clock-report` |
| Data-pin transition | 100 ps A0, 70 ps B0 | all within, worst 95.5 ps | 114 pins over at SS, 5 at TT, worst 110.7 ps (open) | all within, worst 97.5 ps (`scan_out[13]`) | 9 pins over at SS, 1 at TT and FF, worst `scan_out[13]` 96.9 ps (open) | sign-off electrical |
| Data pins over 70 ps in A0 (DR-9) | | 522 | | 192 | | `make measure` |
| Hold-buffer share of cell area | 8% lane, 10% top | 7.00% | - | 8.66% | - | `make measure` |
| Cells added / resized / moved against A0 | at most 3% (1,327 lane, 1,276 top) | | 47 / 632 / 0: 679 (1.53%) | | 96 / 586 / 0: 682 (1.60%) | sign-off frozen, goals |
| Frozen: ports, logic, clock tree, placement, pins, pin order, outline | unchanged | | pass, 0 changes | | pass, 0 changes | sign-off frozen |
| SLVT share of cells | at most 32% | 6.4% | 7.8% | 8.4% | 9.6% | final stage figures |
| Routing overflow / router markers | none | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 | sign-off routing |
| DRC (kit deck) / LVS (metal trace) | clean | 0 / pass | 0 / pass | 0 / pass | 0 / pass | sign-off drc, lvs |
| Power, workload at 1.0 GHz | | 35.16 mW | 35.18 mW | 178.67 mW (four lanes included) | 178.75 mW | sign-off power |
| Static IR drop | 2% lane, 1% top | 0.434% | 0.433% | 0.494% | 0.494% | sign-off ir |
| Plain channels between lanes | at most 12 um | | | pass | | `make check-floorplan` |
| Flat timing across the hierarchy, worst of four sessions | at least 0 | | | setup +5.4 ps (SS func), hold +5.3 ps (FF func); top-to-lane hold +13.6, lane-to-top hold +12.8 ps at FF | met in all four sessions with 10 ps of hold uncertainty: setup +15.0 ps (SS func), hold +5.1 ps (FF func); top-to-lane hold +6.0, lane-to-top hold +8.1 ps at FF | `make flat-timing`, `flat-timing-b0` |
| Scan flush; four-state reset check | pass | 4 chains, 0 errors; pass | 4 chains, 0 errors; pass (1,530 port checks) | 21 chains, 0 errors; pass | 21 chains, 0 errors; pass (4,679 checks) | `make scan-flush x-check`, B0 likewise |

The lane's die is 111.888 x 155.52 um. The top's L is a six-point die of
388.8 x 399.6 um with a notch of 129.6 x 159.84 um at the north-east
corner, and the final DEF carries the L; its utilisation is low because
the L is set by the lanes.

![dle_lane A0 routed](doc/images/dle_lane_routed.png)
![dle_top A0 routed](doc/images/dle_top_routed.png)

The B0 pictures (`doc/images/dle_lane_b0_routed.png`,
`doc/images/dle_top_b0_routed.png`) differ from A0's only in the cells
that B0 changed. All five pictures are of the clean run's databases,
made by `scripts/layout_image.tcl` and `convert` as `make pictures` runs
them (the small one at the head of this file is the top's).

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

Closed in this pass (issues 9 and 10):

- `make signoff` runs whole from a clean checkout: the clean run of
  commit 4aebf06 built both levels and both revisions to GDS, with every
  sign-off run and own check (`runs/clean_run.rst`). Its lane equals lane
  run H to the byte; its top (top run N) has top run M's figures.
- `dle_lane-a0` and `dle_top-a0` SIGNOFF PASS from that run. Flat timing,
  scan flush, four-state check, floorplan check and the hold-cell shares
  pass at both levels.
- `make handoff` built every view of both revisions at both levels in the
  same clone (134 files under four MANIFESTs); its setup and hold equal the
  sign-off runs' to 0.1 ps. The integration notes give the clean run's
  clock figures; `runs/timing_excerpts.rst` gives the worst paths of each
  level and revision.

Open (`signoff/pending`), each a listed miss after four attempts:

- The top's clock-net slew (`top_clock_slew`): 2 of 1,706 clock nets over
  60 ps at SS, 62.7 and 61.6 ps, in A0 and, with the tree frozen, in B0
  (62.4 and 62.2 ps). Both nets are driven by round 1 ECO repeaters whose
  loads lie up to about 55 um (a register leaf cluster) and 120 um (bank
  3's clock leaf) from the tree buffer in front of them.
  Attempts: BUFx24 repeaters (run M), a repeater behind a repeater (hold
  -20.5 ps at FF), loads split by place (hold -8.9 ps at FF), loads moved
  beside the first repeater (one net at 60.8 ps; `runs/top_final.rst`,
  sections 16, 17 and 19). The cause is in the tree stage; the last
  attempt's option (`clock_repeater_beside`) is the next step.
- The lane's B0 data slew (`dle_lane-b0:electrical`): 114 pins over 70 ps
  at SS. The nets run to the pins of the buffer SRAM `u_buf.g_buffer[1]`,
  beside a full logic column. Attempts 4 to 7 (`runs/lane_final.rst`,
  sections 10, 11, 13 and 14) left 70 to 326 pins; the cause is A0's
  placement.
- The top's B0 data slew (`dle_top-b0:electrical`): 9 pins over 70 ps at
  SS, worst `scan_out[13]` at 96.9 ps (no room for its repeater) and five
  HB1 hold cells of A0's second round at SRAM pins with no lone buffer
  in front of them; `dle_top-b0:levels` follows the lane's B0.
- `dle_top-b0` fails its record check: `runs/signoff.csv` holds
  `b0_cells_changed` 658 from an earlier whole B0 run of the top, and this run counted
  682. A whole run with `--record` writes the new figures; it was not run
  in this pass.
- Release 1.0 is not made: not all four configurations pass.

Weaknesses found in this pass:

- Moving a clone's working tree while its `make signoff` runs makes the
  running sub-makes rebuild stages whose inputs changed: in the clean run
  a pull at 21:51 reran the lane's three ECO rounds (same databases to the
  byte on the ECO script of commit e74aeb7) and stopped the B0 own checks,
  which were run again alone on commit 4aebf06's files.
- An ECO round judges a new clock repeater's slew and hold on the flow's
  own parasitics before its nets are routed: the split trial's round 3
  added no hold cell while hold at FF went to -8.9 ps, and the beside
  trial's round 3 left a net at 60.8 ps that it judged under 60.
- The final stage saves its picture under `doc/images/LEVEL_routed.png`,
  and B0's final stage saves over A0's; `make pictures` makes the
  committed pictures from the databases.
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
| `make` | Builds both levels to GDS and runs both A0 whole sign-off runs |
| `make -j 2 signoff` | Builds and signs off `dle_lane-a0`, `dle_top-a0`, `dle_lane-b0` and `dle_top-b0`, with the own checks of each revision (`own-checks-a0`, `own-checks-b0`), as ten steps that run side by side where they do not wait on each other; each step's log and result are in `build/signoff-logs`; passes only when all four read SIGNOFF PASS and every step passed |
| `make lane-final`, `make top-final` | One level to its final database and GDS |
| `make lane-eco`, `make lane-eco2`, `make top-eco`, `make top-eco2` | The timing ECO rounds on a routed database (three a level, the third by its file name) |
| `make lane-b0`, `make top-b0`, `make signoff-lane-b0`, `make signoff-top-b0` | Revision B0 by ECO on A0's final databases, and its sign-off (lane B0 routes, with one retry on DRT-1231, and its sign-off stays open on slew; its second round, `LANE_B0_FINAL_SOURCE=8_b0r2`, was last tried on attempt 4 and stopped in legalisation); `make own-checks-b0` runs the clock report, flat timing, scan flush and four-state check on the B0 databases |
| `make handoff` | The hand-off views of each revision and level, under `build/handoff` |
| `make timing-excerpts` | `runs/timing_excerpts.rst`: the three worst paths of each hand-off timing report, both revisions and levels |
| `make pictures` | The layout picture of each revision and level from its final database, and the small picture at the head of this file |
| `make clock-report` | Every clock net's slew, insertion and skew, SRAM and lane clock pins against their targets |
| `make scan-flush x-check scan-break` | Gate-level scan flush test, four-state reset check, and the flush test on a cut chain |
| `make flat-timing` | Flat timing of the top with its four lanes, SS and FF, both modes |
| `make measure` | Own figures of each final layout: utilisation, hold cells by origin, B0 estimate |
| `signoff run signoff/dle_top.toml` | The whole sign-off of the top |

The tools are those of the machine: Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts, read at run time. `signoff` is the project's sign-off
command and is needed to sign off.
