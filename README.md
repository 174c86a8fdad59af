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
are complete and pass every run. The lane `dle_lane` is routed to GDS: its
whole sign-off run `dle_lane-a0` passes every check but two, which are
open in `signoff/pending` (one router marker at an SRAM edge; four data
pins at 104 to 110 ps against the 100 ps limit): its verdict is SIGNOFF
OPEN, 25 checks passed. The top `dle_top` is
built on the routed lane's views and reaches global route with setup
missed by 106.4 ps (`runs/top_route.rst`); its detailed routing, GDS and
sign-off run are open. Every
open item is in `signoff/pending` and in the last section below.

![dle_lane routed](doc/images/dle_lane_routed.png)

## Targets and results

Each figure names its run. "Run D" is the lane's run of commit 9b2886f
(`runs/lane_final.rst`); the top's figures come from its run of the same
flow on run D's views (`runs/top_route.rst`); "sign-off" is the whole run `signoff run
signoff/dle_lane.toml` on run D's layout, with this commit's configuration.
Timing rests on the SRAMs' typical-only view, with 10% derate each way. A
dash means not measured.

| Target | Limit | dle_lane | dle_top | Run |
|---|---|---|---|---|
| Throughput, workload run | at least 0.4 messages/cycle | tested in the top | 0.4393 | bench `+test=workload` |
| Bench runs passing | 10 of 10 | 10 of 10 (tested in the top) | 10 of 10 | sign-off bench |
| Gate-level runs (synthesised and final netlist) | all | 20 of 20 | - | lane sign-off gatesim |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | 30 of 30 / 19 of 20 | sign-off mutants |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 99.4% / 99.3% | sign-off coverage |
| Cells at synthesis | ceiling 50,000 lane, 32,000 top | 32,348 | 24,734 | sign-off size; top synthesis stage |
| Placed cells, last stage | | 44,512 (final) | 43,591 (global route) | run D; `runs/top_route.rst` |
| Standard-cell utilisation | 53% at start | 68.1% final (75.1% with macros) | 13.7% at global route | run D, sign-off placement; `runs/top_route.rst` |
| Setup slack, func, SS / TT / FF | at least 0 | +1.8 / +102.7 / +158.0 ps | -106.4 ps at SS, global route | lane sign-off slack; `runs/top_route.rst` |
| Hold slack, func, SS / TT / FF | at least 0 | +23.5 / +14.2 / +7.5 ps | -0.4 ps SS, -2.4 ps FF, global route | lane sign-off slack; `runs/top_route.rst` |
| Setup / hold slack, shift, SS / FF | at least 0 | +5,651.8 ps / +23.5, +7.5 ps | - | lane sign-off slack |
| Clock-pin slew at SS | 60 ps | 37.6 ps | 49.3 ps at the tree | lane sign-off clocks; `runs/top_route.rst` |
| Register clock latency at SS / skew | | 273.6 ps / 83.5 ps | - | lane sign-off clocks |
| SRAM clock arrival before the driving registers' mean | 30 ps planned | 19.6 to 32.5 ps at the tree | -11.6 to +16.0 ps at the tree | run D `5_cts.clock.rpt`; `runs/top_route.rst` |
| Data-pin transition | 100 ps (A0) | 4 pins over, worst 110.1 ps (open) | - | lane sign-off electrical |
| Data pins over 70 ps (B0, DR-9) | none in B0 | 377 | - | `scripts/measure_final.tcl` on run D |
| Endpoints under B0's extra 5 ps of hold | none in B0 | 0 | - | `scripts/measure_final.tcl` on run D |
| Hold-buffer share of cell area | 8% lane, 10% top | 7.81% (5,122 cells) | 6.9% at the tree, 2,627 more cells at global route | `scripts/measure_final.tcl` on run D; `runs/top_route.rst` |
| SLVT share of cells | at most 32% | 6.3% | 8.4% at global route | run D; `runs/top_route.rst` |
| Routing overflow / router markers | none | 0 / 1 (open) | 0 / not routed | run D, sign-off routing; `runs/top_route.rst` |
| DRC (kit deck, judged rules) / LVS (metal trace) | clean | 0 / pass | - | lane sign-off drc, lvs |
| Power, workload at 1.0 GHz | | 34.0 mW (26.0 mW SRAMs) | - | lane sign-off power |
| Static IR drop | 3% per rail, split 2% lane, 1% top | 0.36% | - | lane sign-off ir; `make ir-split` |
| Plain channels between lanes | at most 12 um | | 10.8 um | `runs/top_floorplan.rst` |
| Flat timing across the hierarchy | at least 0 | - | - | no routed top yet |

The lane's die is 111.888 x 155.52 um. The top's L is a six-point die of
388.8 x 399.6 um with a notch of 129.6 x 159.84 um at the north-east
corner; its utilisation is low because the L is set by the lanes.

In run D the lane routed with one marker left in 14.9 minutes on 8
threads; the final database reads setup +2.2 ps and hold +7.5 ps at FF in
the flow's own extraction. The scan flush test passes on the lane's final
netlist (4 chains of 1,847 and 1,848 flops, 0 errors), and the four-state
reset check finds no X or Z at its control outputs (`runs/lane_final.rst`).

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

- `dle_lane:routing`: one Metal Spacing marker on M2 between
  `u_buf.g_buffer[1]` and `net13140`. The ECO stage's reroute of that net
  stopped with DRT-1231 on an untouched scan-enable pin; the stage
  therefore reroutes only nets of cells it adds.
- `dle_lane:electrical`: four data pins at 104 to 110 ps, behind hold
  buffers at the input pins. A second slew repair at global route took 10
  such pins to 4; an ECO step for slew is not written yet. Changing the
  lane changes its views and so restarts the top.
- The top reaches global route (`runs/top_route.rst`): setup -106.4 ps,
  TNS -312.6 ps, hold -2.4 ps at FF, no overflow; detailed routing refused
  at its -20 ps floor. The worst endpoints are scan hops into SI pins: the
  kit's SDFH Liberty checks SI without a condition on SE, so the func mode
  times the top's long chain hops at 1 GHz. Then the core_ready crossing
  bound (one core_clk period) and `u_evt.count`. The worst hop runs from
  `m_axis_tdata[53]` at the south edge to `u_dist.skid_beat[414]` through
  about 40 repeaters: the top's chains need stitching that keeps hops short
  across the L and around the lanes.
- Lane clock leaves at the top are hung by the registers that drive each
  lane; the collector's registers that the lane drives sit about 120 ps
  later, so global route's hold repair added 2,627 buffers on lane-to-top
  paths. The target should weigh both sides of the lane's ports.
- Three of the top's four histogram SRAMs are clocked 6.6 to 11.6 ps after
  their registers' mean, against 30 ps before as planned (DR-10, DR-15).
- A trial of the top's detailed routing stopped in pin access on
  `cfg_sample_mask[0]` of `u_lane0` and `u_lane2` (DRT-0073).
- Flat timing (`make flat-timing`) and the top's scan flush and
  four-state check (`make scan-flush-top x-check-top`, 33 minutes in
  Icarus) need the top's final netlist.
- The specification's locked limits allow 3% of static IR drop at each
  level, but the drops of the two levels add. `make ir-split` holds each
  level to the plan's share (2% lane, 1% top); the lane reads 0.36%, the
  top has no figure.
- The lane's hold-buffer share is 7.81%, near its 8% limit: global route
  repairs hold with 13 ps of margin, since the extracted layout read hold
  7.7 ps worse than global route's estimate.
- The lane's two mutant survivors only add stalls to the pending table
  (`scrub_go` and `write_stage.table_use` stuck at 1), which no case of
  fixed outcome shows; the top's survivor is bit 20 of a 32-bit counter.
- Flat timing counts port budgets from the mean arrival of all core_clk
  registers, the lanes' included; the top's sign-off counts only its own.
  Only paths that start or end at top ports differ.
- `mix64` is written once in each level's package; a shared package would
  keep the two from drifting.
- RTL freeze is not declared: the top's run may still call for RTL changes.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `top/`, `lane/`, `common/` (synchronisers and SRAM wrappers) |
| `tb/` | The self-checking bench of `dle_top`, the SRAM simulation models, and the gate-level scan flush and four-state reset benches (`tb/scan/`) |
| `model/` | The Python reference model, its unit tests and the case generator |
| `tests/cases/` | Case files written by the generator |
| `constraints/` | SDC of each level and mode |
| `flow/` | The Tcl flow library, the stages (placement to ECO, final and GDS) and the per-level setup, floorplan and clock files |
| `mk/` | Make rules of the scan flush test, the four-state reset check and flat timing |
| `scripts/` | Own checks: floorplan, final measurements, IR split, flat timing, scan netlists and chain tracing |
| `signoff/` | Sign-off configurations, the specification's locked limits, open items |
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
| `make scan-flush x-check scan-break` | Gate-level scan flush test, four-state reset check, and the flush test on a cut chain |
| `make flat-timing` | Flat timing of the top with its four lanes, SS and FF, both modes |
| `make measure`, `make ir-split` | Own figures of each final layout; the IR drop split |
| `signoff run signoff/dle_top.toml` | The whole sign-off of the top |

The tools are those of the machine: Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts, read at run time. `signoff` is the project's sign-off
command and is needed to sign off.
