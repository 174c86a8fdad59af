# Sitarel-DLE

Sitarel-DLE is the DNS query-response latency and error engine of a 200G
probe port, on ASAP7 at 1.0 GHz. It takes DNS-over-UDP messages on a 256-bit
AXI4-Stream, steers each by a symmetric five-tuple hash to one of four lane
partitions (`dle_lane`), walks each question name through its compression
pointers, pairs responses with queries in a 4-way pending table per lane,
and folds latency and response-code class into histograms for 1,024 domain
buckets. It emits one 128-bit event per transaction and is programmed over
APB3. The top level `dle_top` has an L outline and holds 28 SRAMs in all.

The design is not signed off. The RTL, the reference model and the bench are
complete and pass; the physical flow reaches placement. The state of every
target is in the table below and in `signoff/pending`.

## Targets and results

The table below gives each target against the figure measured so far, with
the commit and run that gave it. A dash means not yet measured.

| Target | Limit | dle_lane | dle_top | Run |
|---|---|---|---|---|
| Throughput, workload run | at least 0.4 messages/cycle | tested in the top | 0.4393 | bench `+test=workload`, commit d1453a3 |
| Bench runs passing | 10 of 10 | 10 of 10 (tested in the top) | 10 of 10 | `signoff run --only bench`, commit d1453a3 |
| Cells, first synthesis | estimate 25,000 lane, 16,000 top | 32,238 | - | `make` synthesis stage |
| Setup slack at SS, 1.0 GHz | at least 0 | - | - | - |
| Hold slack at SS and FF | at least 0 | - | - | - |
| Data-net transition | 100 ps (A0), 70 ps (B0) | - | - | - |
| SLVT share of cells | at most 32% | - | - | - |
| Static IR drop | 3% per rail, shared 2% lane, 1% top | - | - | - |
| Hold-buffer area | 8% lane, 10% top | - | - | - |

## Layout

Not yet placed in a committed run.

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
