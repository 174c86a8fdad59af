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
are complete and pass every run. The lane is placed, has its clock tree and
is globally routed with no overflow; its detailed routing was stopped after
two passes. The top is placed with its setup met at SS (ideal clocks).
Routing of the top, GDS, the B0 ECO and the whole sign-off runs are not
done. Every open item is in `signoff/pending` and in the last section below.

![dle_lane after its clock tree](doc/images/dle_lane_cts.png)

## Targets and results

The table below gives each target against the figure measured so far, with
the commit and run that gave it. Timing rests on the SRAMs' typical-only
view, so every timing figure is an estimate; the top's is at placement with
ideal clocks. A dash means not measured yet.

| Target | Limit | dle_lane | dle_top | Run |
|---|---|---|---|---|
| Throughput, workload run | at least 0.4 messages/cycle | tested in the top | 0.4393 | bench `+test=workload`, commit 3d5d6fb |
| Bench runs passing | 10 of 10 | 10 of 10 (tested in the top) | 10 of 10 | `signoff run --only bench`, commit 3d5d6fb |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 19 of 20 | 30 of 30 / 19 of 20 | `signoff run --only mutants`, commit 3d5d6fb |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 99.4% / 99.3% | `signoff run --only coverage`, commit 3d5d6fb |
| Cells at synthesis | ceiling 50,000 lane, 32,000 top | 32,354 | 24,734 | synthesis stage, commit 28be89a |
| Cells after the last stage | | 40,976 (global route) | 32,693 (placement) | `runs/lane_route.rst` run 2, `runs/top_place.rst` run 4 |
| Standard-cell utilisation | 53% at start | 53.0% at floorplan, 63.6% at global route | 10.8% placed | as above |
| Setup slack at SS, 1.0 GHz | at least 0 | -5.4 ps (TNS -11.5 ps) after global route | +4.1 ps (TNS 0), ideal clocks | as above |
| Hold slack, func, SS / FF | at least 0 (10 ps margin for B0) | +11.1 / -1.4 ps after global route | - | `runs/lane_route.rst` run 2 |
| Clock-pin slew at SS | 60 ps | 36.6 ps | - | `runs/lane_cts.rst` run 3 |
| Register clock insertion, least / mean / most | | 237.1 / 297.0 / 327.0 ps | - | `runs/lane_cts.rst` run 3 |
| SRAM clock arrival before the driving registers' mean | 30 ps planned | 19.6 to 36.5 ps | - | `runs/lane_cts.rst` run 3 |
| Hold-buffer area | 8% lane, 10% top | 3.8% (2,286 cells) at the clock tree | - | `runs/lane_cts.rst` run 3 |
| Data-net transition | 100 ps (A0), 70 ps (B0) | repaired to 65 ps in func; `scan_en` unbuffered | 7,519 pins over 100 ps, nearly all on `scan_en` | `runs/top_place.rst` run 4 |
| SLVT share of cells | at most 32% | 6.6% at global route | 9.8% placed | as above |
| Routing overflow | none | 0 at global route | - | `runs/lane_route.rst` run 2 |
| Plain channels between lanes | at most 12 um | | 10.8 um | `runs/top_floorplan.rst` |
| Static IR drop | 3% per rail, shared 2% lane, 1% top | - | - | no routed run |

The flow figures come from the flow of commit 28be89a on the RTL of commit
5fc8d7e, which is unchanged since. The lane's die is 111.888 x 155.52 um.
The top's L is a six-point die of 388.8 x 399.6 um with a notch of
129.6 x 159.84 um at the north-east corner. The top's utilisation is low
because the L is set by the lanes: the upper arm must hold a lane's
155.52 um height in 40% of the die's height.

The worst setup path of the placed lane is the hop loop's second cycle,
from `g_context[1].u_walk.lane_select[25]` to `g_context[1].u_walk.offset[3]`
(+40.4 ps at placement). After global route the misses are clock-gate
enables and six address pins of `u_buf.g_buffer[0]`, the hop loop again.
The worst path of the placed top is a scan hop of about 280 um into
`u_dist.skid_beat[419]`; the worst functional path is `u_coll.count[1]` to
`result_record[58]` (+55.5 ps).

![dle_top placed](doc/images/dle_top_placed.png)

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

- Detailed routing of the lane (stopped after two passes at 1,922
  violations), routing of the top, GDS, hand-off views and every layout and
  timing check of a whole sign-off run, at both levels.
- `scan_en` drives about 7,450 scan-enable pins in each level on one net.
  Repair runs in the functional mode, where the SDC holds it at 0, so it was
  never buffered; shift-mode slew and timing have no figure yet.
- Setup after the lane's global route misses by 5.4 ps and hold at FF by
  1.4 ps. The clock gates take their clock about 100 ps before their
  registers and their enables limit setup.
- The specification's locked limits allow 3% of static IR drop at each
  level, but the drops of the two levels add. The plan's split (2% lane, 1%
  top) is held by no check yet (`ir_split` in `signoff/pending`).
- The lane's two mutant survivors only add stalls to the pending table
  (`scrub_go` and `write_stage.table_use` stuck at 1), which no case of fixed
  outcome shows; the top's survivor is bit 20 of a 32-bit counter.
- The scan flush test, the four-state reset simulation and flat timing
  across the hierarchy are not written yet. Every bench run is on the RTL;
  gate-level simulation needs the final netlists.
- `mix64` is written once in each level's package; a shared package would
  keep the two from drifting.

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
