# Sitarel-DLE

Sitarel-DLE is the DNS query-response latency and error engine of a 200G
probe port, on ASAP7 at 1.0 GHz. It takes DNS-over-UDP messages on a 256-bit
AXI4-Stream, steers each by a symmetric five-tuple hash to one of four lane
partitions (`dle_lane`), walks each question name through its compression
pointers, pairs responses with queries in a 4-way pending table per lane,
and folds latency and response-code class into histograms for 1,024 domain
buckets. It emits one 128-bit event per transaction and is programmed over
APB3. The top level `dle_top` has an L outline and holds 28 SRAMs in all.

Revision A0: the lane `dle_lane` passes its whole run (lane run H,
`dle_lane-a0` SIGNOFF PASS, 28 checks, `runs/lane_final.rst`, section 12)
and the top `dle_top`, built again on lane run H's views, passes its own
(top run M, `dle_top-a0` SIGNOFF PASS, 29 checks, `runs/top_final.rst`,
section 16). Lane run H's
ECO steps slow clock gates up in drive, which closes the lane's clock-net
slew (0 of 1,522 nets over 60 ps, worst 57.5 ps; lane run G: 65.0 ps).
Top run M's ECO moves its five latest port registers in front of a port
delay buffer (port skew 47.7 ps at SS against 50 ps) and puts no clock
repeater behind another. Open in A0: two top clock nets at 63.1 and 62.7
ps against 60 ps (`top_clock_slew`). The pair signed off before this,
lane run G with top run L (files of commit 4fb5bd1), is one the head no
longer rebuilds. Revision B0 is not signed off: lane B0 attempt 6 on lane
run H reads SIGNOFF OPEN, 29 passed, open: electrical (114 pins over 70
ps at SS); the top's B0 on top run M keeps the frozen items within 682
cells and meets timing, but a partial sign-off finds 10 pins over 70 ps
at SS; its whole run was not made. No clean-checkout `make
signoff` has run, and release 1.0 has not been made. Every open item is
in `signoff/pending` and in the last section below.

RTL freeze is declared at commit 94c026d, the last RTL change (assertions
wait for the first reset; reason: the lane's gate-level runs failed). No
report of this pass called for another RTL change: every open item is
physical. Later RTL changes need a reason from a report, a review or a
failing test, named in the commit.

![dle_lane routed](doc/images/dle_lane_routed.png)
![dle_top routed](doc/images/dle_top_routed.png)

## Targets and results

CI dry run of commit c51312b from a fresh clone with an empty HOME
(`bash .ci/run`): 7 passed, 0 failed, in about 15 minutes. The commits
after it change records, documents and `signoff/pending`.

Each figure names its run. "Lane run H" is `make lane-final` at commit
3f92228 (8 threads): lane run G's stages up to the route (flow of
01e2cd3, its databases unchanged) and three incremental ECO rounds whose
first upsizes nine clock gates (`runs/lane_final.rst`, section 12); the
rounds rerun on the ECO script of commit 079f0d7 gave the same databases
to the byte. "Lane sign-off" is `signoff run signoff/dle_lane.toml -j 4
--record` on it. "Top run M" is `make top-final` on lane run H's views
(8 threads): floorplan to route on the files of commit 3f92228, ECO rounds
on the script of commit 079f0d7 (third build, `runs/top_final.rst`,
section 16); "top sign-off" is `signoff run signoff/dle_top.toml -j 8
--record` on it, with the pending file of commit 079f0d7. Own scripts
(`make clock-report`, `make measure`, `make flat-timing`, `make
scan-flush x-check`, `make check-floorplan`) ran on lane run H and top
run M. `runs/signoff.csv` holds the figures of the last whole run of each
configuration. Timing rests on the SRAMs' typical-only views, with 10%
derate each way. A dash means not measured.

| Target | Limit | dle_lane (A0) | dle_top (A0) | Run |
|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | lane sign-off; top sign-off |
| Throughput, workload run | at least 0.4 messages/cycle | tested in the top | 0.4393 | bench `+test=workload` |
| Bench runs passing | 10 of 10 | 10 of 10 (tested in the top) | 10 of 10 | sign-off bench |
| Gate-level runs (synthesised and final netlist) | all | 20 of 20 | 20 of 20 | lane sign-off, top sign-off gatesim |
| Mutants caught | sign-off's draw | pass | pass; one control survivor (bit 20 of `u_stats.counter`'s adder stuck at 0) | sign-off mutants |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 99.4% / 99.3% | sign-off coverage |
| Cells at synthesis | ceiling 50,000 lane, 32,000 top | 32,348 | 24,726 | sign-off size |
| Placed cells, final | | 44,256 | 42,555 | lane run H; top run M |
| Cell area, final | | 6,723.3 um2 | 6,389.0 um2 | lane run H; top run M |
| Standard-cell utilisation of the placeable area, final | 53% at start | 68.4% (9,823.4 um2) | 13.6% (46,950.3 um2) | `make measure` |
| Setup slack, func, SS / TT / FF | at least 0 | +5.4 / +113.1 / +155.2 ps | +26.3 / +148.0 / +205.5 ps | sign-off slack |
| Hold slack, func, SS / TT / FF | at least 0 | +20.7 / +11.3 / +5.7 ps | +17.7 / +12.2 / +5.3 ps | sign-off slack |
| Setup / hold slack, shift, worst corner | at least 0 | +5,669.6 ps / +5.7 ps | +388.0 ps / +5.3 ps | sign-off slack |
| Port skew at SS | 50 ps | 42.9 ps | 47.7 ps (37.0 at TT, 31.1 at FF; second build of run M 53.7 ps, run L 45.7 ps) | sign-off clocks |
| Register clock latency / skew, core_clk at SS | | 287.2 ps / 92.1 ps | 497.2 ps / 143.1 ps | lane sign-off clocks; top `make clock-report` |
| Clock-net slew inside the tree at SS | 60 ps on every clock net | 0 of 1,522 nets over, worst 57.5 ps | 2 of 1,706 nets over, 63.1 and 62.7 ps (open) | `make clock-report` |
| Cells driving clock nets | LVT (plan) | 1,521, all LVT | 1,704, all LVT | `make clock-report` |
| SRAM clock arrival before the driving registers' mean | 30 ps planned | 22.3 to 34.5 ps | 27.4, 0.2, 5.1 ps; bank 3 0.1 ps after, at SS | `make clock-report` |
| Lane clock pins against their targets at SS | 0 | | 7.8 to 14.9 ps late | `make clock-report` |
| Data-pin transition | 100 ps (A0) | all within, worst 95.5 ps | all within, worst 97.5 ps (`scan_out[13]`) | sign-off electrical |
| Data pins over 70 ps (B0, DR-9) | none in B0 | 522 | 193 | `make measure` |
| Hold-buffer share of cell area | 8% lane, 10% top | 7.00% (tree 2,340, global route 2,278, ECO 6 cells) | 8.66% (tree 2,048, global route 3,332, ECO 156 cells) | `make measure` |
| Cells B0's ECO would touch (estimate at the ECO's 62 ps) | at most 3% | 754, 1.70% | 581, 1.37% | `make measure` |
| SLVT share of cells | at most 32% | 6.4% | 8.4% | lane run H; top run M |
| Routing overflow / router markers | none | 0 / 0 | 0 / 0 | lane run H; top run M |
| DRC (kit deck, judged rules) / LVS (metal trace) | clean | 0 / pass | 0 / pass | sign-off drc, lvs |
| Power, workload at 1.0 GHz | | 35.16 mW (25.97 mW SRAMs) | 178.67 mW (lane run H's 4 x 35.16 mW included) | sign-off power |
| Static IR drop | 2% lane, 1% top (locked limits) | 0.434% (3.04 mV) | 0.494% VDD (3.46 mV) | sign-off ir |
| Plain channels between lanes | at most 12 um | | within 12 um (passes; the lanes stand where runs H to L put them) | `make check-floorplan` on top run M |
| Flat timing across the hierarchy, worst of the four sessions | at least 0 | | met in all four sessions: setup +5.4 ps (SS func), hold +5.3 ps (FF func); top-to-lane hold +13.6 ps, lane-to-top hold +12.8 ps at FF | `make flat-timing` on top run M and lane run H |
| Scan flush, four-state reset check | pass | lane run H: 4 chains, 0 errors; pass (1,530 port checks) | top run M: 21 chains, 0 errors; pass (4,679 checks) | `make scan-flush x-check` |

Lane run G with top run L, the pair signed off before (files of commit
4fb5bd1; README of commit 427318f): SIGNOFF PASS at both levels, port
skew 45.7 ps at the top, lane clock nets up to 65.0 ps.

Revision B0 (ECO on the A0 databases; 10 ps of hold uncertainty, 70 ps on
data nets):

| Target | Limit | dle_lane (B0) | dle_top (B0) | Run |
|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | OPEN, 29 passed; open: electrical | not run on top run M (partial run below); on top run L: OPEN, 28 passed; open: electrical, levels | lane B0 sign-off (attempt 6 on lane run H, pending file of a471eaf); top B0 partial sign-off `--only electrical,slack,frozen,goals` on top run M |
| Cells added / resized / moved against A0 | at most 3% (1,327 lane, 1,276 top) | 47 / 632 / 0, 679 (1.53%) | 99 / 583 / 0, 682 (1.60%) | sign-off goals (b0_cells_changed) |
| Frozen items (tree, logic, pins, pin order, outline, placement) | unchanged | pass, 0 changes | pass | sign-off frozen |
| Setup / hold slack | at least 0 | +15.0 ps / +5.1 ps, worst corner | +26.2 ps / +5.2 ps, worst corner | sign-off slack |
| Data-pin transition | 70 ps | 114 pins over at SS, 5 at TT, worst 110.7 ps (open; attempt 5: 134 pins; attempt 4: 70 pins with setup -37.3 ps) | 10 pins over at SS, 1 at TT and FF, worst `scan_out[13]` 96.9 ps; seven are hold cells at SRAM pins, six of them A0's (open) | sign-off electrical |
| Flat timing with 10 ps of hold uncertainty | at least 0 | | met at SS func (setup +15.6 ps) and FF func (hold +4.7 ps) on lane B0 attempt 5 and top B0 on run L | `make flat-timing-b0` (its variables on the command line) |

The lane's B0 attempts and their causes are in `runs/lane_final.rst`,
sections 10, 11 and 13; the top's in `runs/top_final.rst`, sections 13 and
15. Lane B0 attempt 6 upsizes drivers in place (19 of 115 had room) and
puts hold cells for an SRAM's pin in front of its buffer; a trial of the
same round on top run L's B0 start left no hold cell at a macro pin over
70 ps.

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

Closed in this pass (issue 9):

- The lane's clock-net slew: lane run H's ECO steps a clock gate up in
  drive before it adds a repeater (nine ICGx1 to ICGx2): 0 of 1,522 clock
  nets over 60 ps, worst 57.5 ps (lane run G: 65.0 ps).
- Top run M's port skew: built again on lane run H's views, the top read
  53.7 ps at SS (second build, 5 of 1,373 port registers over). The ECO
  now moves a port register more than 40 ps after the mean, in the flow's
  view, in front of the port delay buffer that drives it: 47.7 ps
  (`signoff run --only clocks` and the whole run, third build).
- A clock repeater behind another: in the first build of top run M, three
  rounds put three in a row in front of bank 3's clock leaf, and 145
  endpoints failed hold at FF (worst -20.5 ps). A repeater of an earlier
  round now steps up to BUFx16f or BUFx24 instead.

Open (`signoff/pending`), with the cause of each:

- Top clock nets `eco_repeater_net_3` (63.1 ps) and `eco_repeater_net_0`
  (62.7 ps) over 60 ps in top run M (`top_clock_slew`): round 1's clock
  repeaters go two thirds of the way to their loads' centre, and a BUFx24
  in their place does not bring the far loads (a register leaf and bank
  3's clock leaf) under 60 ps. Splitting such a net's loads by place is
  the next fix; not written.
- B0, lane (`dle_lane-b0:electrical`, `b0_trial`): 114 pins over 70 ps at
  SS, worst 110.7 ps (attempt 6). A0 leaves 522 data pins over 70 ps, many
  in the die's full south-west corner; repeaters legalised where they fall
  (attempt 4), repeaters only where there is room (attempt 5) and drivers
  upsized in place (attempt 6) each leave pins there. A0 repair to 55 ps at
  global route cost 27.1 ps of setup (trial). Three kinds of fix have
  missed; the item stays open with its best figure.
- B0, top (`dle_top-b0:electrical`, `dle_top-b0:levels`): on top run M
  (partial sign-off) 10 pins over 70 ps at SS, worst `scan_out[13]` at
  96.9 ps, which got no repeater for want of room; seven are HB1 hold
  cells at SRAM pins, six placed there by A0's own second ECO round. On
  top run L the second round's room check refused such cells' repeaters
  (an earlier record said the round had missed them; its log shows it did
  not). B0 now puts its hold cells for an SRAM pin in front of the pin's
  buffer; A0's rounds do not yet, which is the next fix. levels is open
  with lane B0.
- No `make signoff` from a clean checkout has run; the runs above were
  made stage by stage. `make signoff` (all four configurations and the own
  checks) was written in this pass and has not run whole. `make handoff`
  has not been rerun on lane run H or top run M. Release 1.0 has not been
  made.
- Weaknesses found while writing this pass: an ECO round that finds an
  earlier repeater already at BUFx24 "upsizes" it to itself and routes its
  nets again (seen in top run M's third round); editing a Tcl script while
  a stage reads it breaks the stage (OpenSTA's `source` reads line by
  line; lane run H's first round stopped with STA-0341); a sub-make does
  not take make's `-o` options, so `make own-checks-b0` rebuilds any stale
  stage it depends on.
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
