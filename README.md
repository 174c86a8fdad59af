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
are complete and pass every run; the lane is placed with its setup met at
SS (ideal clocks); the top is floorplanned as an L. Clock trees, routing,
the B0 ECO and the whole sign-off runs are not done. Every open item is in
`signoff/pending` and in the last section below.

![dle_lane placed](doc/images/dle_lane_placed.png)

## Targets and results

The table below gives each target against the figure measured so far, with
the commit and run that gave it. Timing figures are from placement with
ideal clocks and rest on the SRAMs' typical-only view, so they are
estimates. A dash means not measured yet.

| Target | Limit | dle_lane | dle_top | Run |
|---|---|---|---|---|
| Throughput, workload run | at least 0.4 messages/cycle | tested in the top | 0.4393 | bench `+test=workload`, commit 3d5d6fb |
| Bench runs passing | 10 of 10 | 10 of 10 (tested in the top) | 10 of 10 | `signoff run --only bench`, commit 3d5d6fb |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | 30 of 30 / 19 of 20 | `signoff run --only mutants`, commit 3d5d6fb |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 99.4% / 99.3% | `signoff run --only coverage`, commit 3d5d6fb |
| Cells at synthesis | ceiling 50,000 lane, 32,000 top | 32,354 | 24,518 | `make`, synthesis stage, commits ee30d52 and 3d5d6fb |
| Cells placed | | 36,329 | - | `runs/lane_place.rst` run 3 |
| Standard-cell utilisation | 53% at start | 53.0% at floorplan, 57.2% placed | 9.1% at floorplan | `runs/lane_place.rst` run 3, `runs/top_floorplan.rst` |
| Setup slack at SS, 1.0 GHz | at least 0 | +40.4 ps (TNS 0) | - | `runs/lane_place.rst` run 3 |
| Hold slack at SS and FF | at least 0 | - | - | no clock tree yet |
| Data-net transition | 100 ps (A0), 70 ps (B0) | repaired to 65 ps at placement | - | flow setting |
| SLVT share of cells | at most 32% | 7.0% placed | 15.6% at synthesis | as above |
| Plain channels between lanes | at most 12 um | | 10.8 um | `runs/top_floorplan.rst` |
| Static IR drop | 3% per rail, shared 2% lane, 1% top | - | - | no routed run |
| Hold-buffer area | 8% lane, 10% top | - | - | no hold repair yet |

The flow figures of the lane come from the flow of commit 25c93ff on the
RTL of commit ee30d52, which is unchanged since. The lane's die is
111.888 x 155.52 um. The top's L is a six-point die of 388.8 x 399.6 um with
a notch of 129.6 x 159.84 um at the north-east corner.

## Walk contexts

`N_CTX` is 2, as planned. The lane synthesised to 32,354 cells with two
contexts and 25,184 with one (`runs/lane_synth_contexts.rst`). One context
is nearer the estimate of 25,000 cells but halves the lane's rate, which
puts the block under 0.4 messages per cycle, so two are kept. The lane is
29% over its estimate and the top 53% over its 16,000 cells. Most of the
excess is queue storage that the interface fixes: in the lane the input
queue, the per-slot records that keep arrival order and the result queue
(about 3,900 flip-flops together); at the top the result queues, the input
skid and the event queue (about 4,200). Nothing was cut to meet an estimate.

## Open items

- Clock trees, routing, GDS and every layout and timing check of a whole
  sign-off run, at both levels. The clock and ECO files of the flow are drafts
  that have not run.
- The top is floorplanned, not placed, in the commit above.
- The specification's locked limits allow 3% of static IR drop at each level,
  but the drops of the two levels add. The plan's split (2% lane, 1% top) is
  held by no check yet (`ir_split` in `signoff/pending`).
- The lane's two mutant survivors only add stalls to the pending table
  (`scrub_go` and `write_stage.table_use` stuck at 1), which no case of fixed
  outcome shows; the top's survivor is bit 20 of a 32-bit counter.
- The scan flush test, the four-state reset simulation, flat timing across
  the hierarchy and the hold-buffer share are not written yet.
- Every bench run is on the RTL; gate-level simulation needs the final
  netlists.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `top/`, `lane/`, `common/` (synchronisers and SRAM wrappers) |
| `tb/` | The self-checking bench of `dle_top` and the SRAM simulation models |
| `model/` | The Python reference model, its unit tests and the case generator |
| `tests/cases/` | Case files written by the generator |
| `constraints/` | SDC of each level and mode |
| `flow/` | The Tcl flow library and the per-level setup, floorplan, clock and ECO files |
| `signoff/` | Sign-off configurations, the specification's locked limits, open items |
| `doc/` | Specification, interface, review table, test plan, integration notes |
| `runs/` | Table and records of the runs |

## Use

| Command | Result |
|---|---|
| `bash .ci/run` | The CI checks: model tests, case files, function sign-off of both levels, flow through placement, early sign-off |
| `python3 -m pytest model` | The model's unit tests |
| `python3 model/gen_cases.py` | Regenerates the case files |
| `make` | Builds both levels through the stages that the flow has |
| `signoff run signoff/dle_top.toml` | The whole sign-off of the top |

The tools are those of the machine: Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts, read at run time. `signoff` is the project's sign-off
command and is needed to sign off.
