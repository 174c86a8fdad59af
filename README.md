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

## State

The RTL of the top carries four reset mends (commit bb89181), and the
workload run spreads its flows over the lanes by the steering hash, as
real traffic falls (commit 8912a1c). On the mended RTL, `dle_lane-a0` and
`dle_lane-b0` read SIGNOFF PASS, `dle_top-a0` and `dle_top-b0` read
SIGNOFF OPEN on the throughput goal alone, which is listed in
`signoff/pending`, and the own checks of both revisions pass. The clean
run of commit d484e20 (`runs/clean_run.rst`, section 12) built all four
layouts from an empty build folder on this machine and gave these
verdicts and the figures of the table of targets. The clean run of
commit 915df16 (section 13), one `make -j 3 signoff THREADS=8` call in a
fresh clone, not stopped, gave the same verdicts, figures and lane
bytes in 4 h 30 min; there `lock` read N/A, as no copy of the
specification's lock lay beside the clone, and `signoff lock` in the
development checkout read LOCK PASS.
Closed and open at this commit:

- Function sign-off of the current RTL (`signoff run signoff/dle_top.toml
  --only design,bench,coverage,mutants`, commit a9eef8a, and again with
  the event unit's change of commit 1a77c6c in a copy of the tree, with
  the same figures): design 14 of 14,
  bench 15 of 15 (11 runs), coverage 99.4% of lines and 99.3% of
  branches, mutants pass (30 of 30; control 19 of 20, the survivor a bit
  20 of a 32-bit core counter stuck at 0, which no short run reaches).
- The reset mends. Both ends of every APB crossing handshake enter reset
  at the assertion of either reset port; a clear in flight stops at
  either reset; `s_axis_tready` and `apb_pready` are 0 from the
  assertion; a `CTRL.clear` written in a core reset is kept and runs
  after the init pass (interface specification 1.2). The bench run
  `reset_edges` fails on the RTL of release 1.0 in all six of its checks
  and passes on the mended RTL. The lanes do not change: built again
  at commit 11e2abf, their A0 and B0 equal the release run's to the
  byte (final DEFs ad9fa3ad and 14c6ac23, MD5), as they are again in
  the clean run, where `dle_lane-a0` (29 passed) and `dle_lane-b0` (30
  passed) read SIGNOFF PASS on them.
- The top's A0 on the mended RTL: top run S, routed at commit 5573295
  (setup +21.9 ps, hold -3.0 ps at FF, no router violation), and its ECO
  rounds built again at commit 11e2abf (`runs/top_final.rst`, sections
  26 and 27). The rounds keep an earlier repeater near its driver out of
  a new repeater's group (commit d7cfcc6), end with a fifth round that
  leaves the clock tree as it is, and in that round step up the clock
  gate of a late port register that no port delay buffer stands in
  front of (commit 11e2abf). The clean run rebuilt it with the same
  figures at every stage. Its whole sign-off `dle_top-a0` reads SIGNOFF
  OPEN, 29 passed, open only on `goals` (the throughput row): setup
  +15.5 / +156.9 / +206.0 ps and hold +22.7 / +12.1 / +5.3 ps (SS / TT /
  FF), port skew 43.7 ps at SS (limit 50 ps), no data pin over 100 ps
  (worst `scan_out[1]` 88.2 ps), 185.35 mW, IR drop 0.616%, and `drc`,
  `lvs`, `equiv`, `gatesim` and `mutants` pass. Own checks of A0: no
  clock net over 60 ps at SS (worst 56.9 ps), flat timing met in all
  four sessions (hold +5.3 ps at FF, top-to-lane +12.1 ps, lane-to-top
  +16.6 ps), floorplan checks pass; scan flush (4 lane and 21 top
  chains, 0 errors) and the four-state reset check (1,530 lane and 4,679
  top checks) pass.
- The top's B0 on that A0: stages `8_b0`, `8_b0r2` and the pin delay
  stage `8_b0p`, then the spacing stage `8_b0w` (commit 963e8ab;
  `runs/top_final.rst`, sections 27 and 28). The spacing stage routes
  the lane output net `res_data[264]` again with twice the default
  spacing on M5 and M6: its worst pin at SS went from 75.7 to 56.9 ps,
  with no cell changed and no router violation. In the clean run its
  whole sign-off `dle_top-b0` reads SIGNOFF OPEN, 30 passed, open only
  on `goals` (the throughput row): setup +17.9 / +157.4 / +206.6 ps and
  hold +19.6 / +10.7 / +4.7 ps (SS / TT / FF, 10 ps of hold
  uncertainty), port skew 43.8 ps at SS, no data pin over 70 ps (worst
  `place20321/A` 69.72 ps at SS), 679 cells changed (limit 1,276), the
  frozen items unchanged, 185.46 mW, IR drop 0.616%, and `drc`, `lvs`,
  `gatesim`, `mutants` and `levels` pass. Own checks of B0: both clock
  reports pass, flat timing met in all four sessions (hold +2.0 ps at
  FF, top-to-lane +2.0 ps, lane-to-top +12.7 ps), scan flush (4 lane
  and 21 top chains, 0 errors), the four-state reset check (1,530 lane
  and 4,679 top checks) and the macro places check pass.
- The hand-off views of both revisions and levels (`make handoff`) were
  built from the clean run's final databases; `runs/timing_excerpts.rst`
  gives their worst paths.
- Throughput. The block sustains 0.3676 messages per cycle on the
  hash-spread workload run (`BRANCH_STAGES` 0; 0.3702 with 1), under the
  requirements' 0.4. Open, in `signoff/pending` (`dle_top-a0:goals`,
  `dle_top-b0:goals`). A lane takes at most 1/9 message per cycle (two
  walk contexts, 18 cycles for an eight-hop, two-beat message), the hash
  gives the busiest lane 26.9% of the messages, and the in-order
  distributor stops every lane while that lane has no credit. No
  buffering can pass 0.4124 on this case, and a per-lane beat FIFO in the
  top that fits the top's cell ceiling gains under 0.01. Meeting 0.4 on
  hash-spread traffic needs more lane capacity than the plan's two
  contexts a lane. The release run's 0.4393 was measured on flows chosen
  so that the lanes came in turn.
- The interface specification states the sizing rule of 3.8 (`N` under
  about 390), the expiry bound of 3.7 in port terms, and the open points
  of 3.2, 4.1, 6.1 and 6.4 (commit d86f841).

CI dry run of commit d484e20 from a fresh clone with an empty HOME
(`bash .ci/run`): 7 passed, 0 failed, in 993 s (16.6 minutes), beside
the lane's A0 build of a `make -j 2 signoff` run, on the 15-core AMD
EPYC machine of `runs/top_final.rst`, section 24. The commits after it
change only the README and the run records.

Release 1.0 (commit 8d06ee3) is the last layout that reads SIGNOFF PASS
in all four configurations, on the RTL before the mends and with the
earlier workload run. The section that follows gives release 1.0's
figures; the table of targets after it gives the mended RTL's layout.

### Release 1.0

Release 1.0 is signed off: the four configurations read SIGNOFF PASS in
`signoff run ... --release`, and every own check of A0 and B0 passes.
The figures of this section come from "the release run": a fresh clone of commit 9273a2e with an empty build folder, `make
-j 2 signoff THREADS=8 SIGNOFF_FLAGS=--record`, continued at commit
50ce1f5 after it stopped in `make lane-b0` (`runs/clean_run.rst`,
section 8), at commit e2c99be with `make -j 3` (section 9), which built
the lane's new B0 swap stage and the top's B0 again and ran every step,
and at commit 051ba8f (section 10), which built the top's B0 pin delay
stage and ran the top's B0 sign-off and the own checks of B0 again. No
stage input of A0 differs between these commits, nor any of the lane's
B0 between the last two. Its lane A0 is lane run H to the byte; its top
A0 has top run P's figures and the same final DEF as the release run of
commit 2fe6dd0.

- `dle_lane-a0` SIGNOFF PASS (27 passed) and `dle_top-a0` SIGNOFF PASS
  (28 passed); the record check, which `--record` renews, and the lock
  check are not applicable in these runs. Every own check of A0 passes.
- `dle_lane-b0` SIGNOFF PASS (28 passed): 0 data pins over 70 ps at any
  corner, worst `place11660/A` 69.68 ps at SS; 1,050 cells changed
  (2.37%, limit 1,327).
- `dle_top-b0` SIGNOFF PASS (29 passed), its levels
  check reading the lane's B0 run; 663 cells changed (1.56%, limit 1,276).
- Own checks of B0 (commit 051ba8f): clock reports, flat timing (met in
  all four sessions; hold +5.0 ps at FF, top-to-lane +8.5 ps), scan
  flush, four-state check and macro places pass.
- `signoff run ... --release`: `dle_lane-a0` SIGNOFF PASS (28 passed),
  `dle_lane-b0` SIGNOFF PASS (29 passed) and `dle_top-a0` SIGNOFF PASS
  (29 passed) at commit cdfdd22, and `dle_top-b0` SIGNOFF PASS (30 passed) at
  commit bb46b21, each in the same clone (the commits that renewed
  `runs/signoff.csv`); the record check passes in each. The lock check
  is not applicable in a clone without the specification's lock beside
  it; `signoff lock` in a checkout beside it reads LOCK PASS.

Revision A0 meets every target. Revision B0 keeps every frozen item and
its 3% cell budget at both levels, meets timing with 10 ps of hold
uncertainty in each level's sign-off and in flat timing, and meets B0's
70 ps data-slew limit at both levels. The lane's B0 pushes plain data
cells along their rows to free sites for repeaters and larger drivers,
and a last stage trades the places of two delay cells on the one net
still over 70 ps (`runs/lane_final.rst`, sections 19 to 21). That swap
shortened an input path of the lane, which flat timing then read at
-1.3 ps of hold in lane 3; the top's B0 now puts a delay cell in front of
that lane pin (`runs/top_final.rst`, section 22).

RTL freeze is declared at commit 94c026d, the last RTL change (assertions
wait for the first reset; reason: the lane's gate-level runs failed). No
report of this pass called for another RTL change: every open item is
physical. Later RTL changes need a reason from a report, a review or a
failing test, named in the commit.

## Targets and results

Every figure of the table comes from "the clean run of commit d484e20":
`make -j 2 signoff THREADS=8` in the development checkout from an empty
build folder, started at commit d484e20 and continued with `make -j 3`
from the steps it had passed (`runs/clean_run.rst`, section 12). The
commits after d484e20 change only the README and the run records. Its
top A0 has the figures of top run S's third ECO build and its top B0
those of the spacing stage build (`runs/top_final.rst`, sections 27 and
28); its lanes equal the release run's to the byte.

"Sign-off" is the whole sign-off run of each configuration (`signoff run
signoff/LEVEL.toml`, B0 with `-D rev=b0` and its folders); own figures
come from the own-check steps (`make own-checks-a0`, `make
own-checks-b0`) and the final stages' figures. Timing rests on the
SRAMs' typical-only views, with 10% derate each way. A dash means not
measured.

| Target | Limit | dle_lane A0 | dle_lane B0 | dle_top A0 | dle_top B0 | Source |
|---|---|---|---|---|---|---|
| Whole sign-off run | SIGNOFF PASS | PASS, 29 passed | PASS, 30 passed | **OPEN, 29 passed; open: goals (throughput)** | **OPEN, 30 passed; open: goals (throughput)** | sign-off |
| Throughput, hash-spread workload run | at least 0.4 messages/cycle | 0.3676 (the top's bench) | 0.3676 | **0.3676: missed**, open | **0.3676: missed**, open | sign-off bench, goals |
| Design items; bench runs; gate-level runs | all pass | pass; pass; pass | pass; pass; pass | 14 of 14; 15 of 15; 22 of 22 | 14 of 14; 15 of 15; 22 of 22 | sign-off design, bench, gatesim |
| Coverage, lines / branches | 90% / 90% | 100% / 100% | 100% / 100% | 99.4% / 99.3% | 99.4% / 99.3% | sign-off coverage |
| Mutants caught | sign-off's draw | 30 of 30; control 20 of 20 | 30 of 30; control 20 of 20 | 30 of 30; control 19 of 20 | 30 of 30; control 19 of 20 | sign-off mutants |
| Cells at synthesis | ceiling 50,000 lane, 32,000 top | 32,348 | 32,348 | 24,861 | 24,861 | sign-off size |
| Placed standard cells, final | | 44,256 | 44,337 | 43,142 (143,872 with the four lanes) | 43,254 | sign-off placement |
| Cell area, final | | 6,723.3 um2 | 6,731.1 um2 | 6,446.1 um2 | 6,454.4 um2 | sign-off placement |
| Standard-cell utilisation of the placeable area | 53% at start | 68.4% | 68.7% | 13.7% | 13.7% | `make measure`, final stage figures |
| Setup slack, func, SS / TT / FF | at least 0 | +5.4 / +113.1 / +155.2 ps | +4.3 / +100.4 / +150.6 ps | +15.5 / +156.9 / +206.0 ps | +17.9 / +157.4 / +206.6 ps | sign-off slack |
| Hold slack, func, SS / TT / FF (uncertainty 5 ps A0, 10 ps B0) | at least 0 | +20.7 / +11.3 / +5.7 ps | +17.1 / +8.5 / +5.1 ps | +22.7 / +12.1 / +5.3 ps | +19.6 / +10.7 / +4.7 ps | sign-off slack |
| Setup / hold slack, shift, worst corner | at least 0 | +5,669.6 / +5.7 ps | +5,654.3 / +5.1 ps | +531.1 / +5.3 ps | +531.3 / +4.7 ps | sign-off slack |
| Port skew, core_clk, SS / TT / FF | 50 ps | 42.9 / 31.6 / 27.6 ps | 42.9 / 31.5 / 28.0 ps | 43.7 / 33.8 / 28.2 ps | 43.8 / 33.9 / 27.9 ps | sign-off clocks |
| Register clock latency / skew, core_clk at SS | | 287.2 / 92.1 ps | 287.1 / 92.8 ps | 467.7 / 120.3 ps | 467.5 / 120.3 ps | sign-off clocks |
| Clock-net slew inside the tree at SS | 60 ps on every net | 0 of 1,522 over, worst 57.5 ps | 0 of 1,522 over, worst 57.3 ps | 0 of 1,774 over, worst 56.9 ps | 0 of 1,774 over, worst 57.7 ps | `make clock-report`, `clock-report-b0` |
| SRAM clock arrival before the driving registers' mean, SS | 30 ps planned | 22.3 to 34.5 ps | tree frozen | banks 0 to 2: 25.1, 29.1 and 34.6 ps before; bank 3: 29.6 ps after | tree frozen | `make clock-report` |
| Lane clock pins against their targets at SS | 0 | | | 2.6 to 20.1 ps late | tree frozen | `make clock-report` |
| Data-pin transition | 100 ps A0, 70 ps B0 | all within, worst `place8880/A` 95.5 ps | all within, worst `place11660/A` 69.68 ps at SS | all within, worst `scan_out[1]` 88.2 ps | all within, worst `place20321/A` 69.72 ps at SS | sign-off electrical |
| Data pins over 70 ps in A0 (DR-9) | | 522 | | 221, worst 86.1 ps | | `make measure` |
| Hold-buffer share of cell area | 8% lane, 10% top | 7.00% | - | 9.32% | - | `make measure` |
| Cells added / resized / moved against A0 | at most 3% (1,327 lane, 1,276 top) | | 81 / 674 / 295: 1,050 (2.37%) | | 112 / 567 / 0: 679 (1.60%) | sign-off frozen, goals |
| Frozen: ports, logic, clock tree, pins, pin order, outline; placement at the top; macro and lane places | unchanged | | pass, 0 changes; SRAM places unchanged | | pass, 0 changes; SRAM and lane places unchanged | sign-off frozen; `make macros-frozen-b0` |
| SLVT share of cells | at most 32% | 6.4% | 7.9% | 8.0% | 9.2% | final stage figures |
| Routing overflow / router markers | none | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 | sign-off routing |
| DRC (kit deck) / LVS (metal trace) | clean | 0 / pass | 0 / pass | 0 / pass | 0 / pass | sign-off drc, lvs |
| Power, hash-spread workload at 1.0 GHz | | 36.17 mW | 36.20 mW | 185.35 mW (four lanes included) | 185.46 mW | sign-off power |
| Static IR drop | 2% lane, 1% top | 0.437% | 0.437% | 0.616% | 0.616% | sign-off ir |
| Plain channels between lanes | at most 12 um | | | pass | | `make check-floorplan` |
| Flat timing across the hierarchy, worst of four sessions | at least 0 | | | met: setup +5.4 ps (SS func), hold +5.3 ps (FF func); top-to-lane hold +12.1, lane-to-top hold +16.6 ps at FF | met with 10 ps of hold uncertainty: setup +17.9 ps (SS func), hold +2.0 ps (FF); top-to-lane hold +2.0, lane-to-top hold +12.7 ps at FF | `make flat-timing`, `flat-timing-b0` |
| Scan flush; four-state reset check | pass | 4 chains, 0 errors; pass (1,530 port checks) | 4 chains, 0 errors; pass | 21 chains, 0 errors; pass (4,679 checks) | 21 chains, 0 errors; pass | own checks of A0 and B0 |

The lane's die is 111.888 x 155.52 um. The top's L is a six-point die of
388.8 x 399.6 um with a notch of 129.6 x 159.84 um at the north-east
corner, and the final DEF carries the L; its utilisation is low because
the L is set by the lanes.

![dle_lane A0 routed](doc/images/dle_lane_routed.png)
![dle_top A0 routed](doc/images/dle_top_routed.png)

The B0 pictures (`doc/images/dle_lane_b0_routed.png`,
`doc/images/dle_top_b0_routed.png`) differ from A0's only in the cells
and wires that B0 changed. All five pictures are made by
`scripts/layout_image.tcl` and `convert` as `make pictures` runs them
(the small one at the head of this file is the top's). The top's A0
pictures are of top run S's third ECO build (commit 11e2abf), its B0
picture of that build's B0 with the spacing stage (commit 963e8ab); the
lane's two are of the lane's A0 and B0 of that build, which equal the
release run's to the byte.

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

Open at this commit, on the mended RTL:

- The throughput goal of both top configurations, in `signoff/pending`:
  `dle_top-a0` and `dle_top-b0` read SIGNOFF OPEN on it alone.

Closed on the mended RTL:

- The top's B0 data net `res_data[264]`, from the lane output
  `u_lane2/res_data[14]`, read 75.7 ps at SS (B0 limit 70 ps) with no
  room for a repeater on its run. The spacing stage `8_b0w` routes it
  again with twice the default spacing on M5 and M6: 56.9 ps
  (`runs/top_final.rst`, section 28).

Closed in the release 1.0 pass:

- The lane's B0 data slew. A swap stage after the two ECO rounds
  (`flow/stages/eco_swap.tcl`, make stage `8_b0s`) lets a delay cell on a
  net still over 70 ps trade places with a delay cell of its size near
  its driver and load, chosen by the shortest longest net among swaps
  whose predicted setup and hold stay over 20 and 10 ps. In the release
  run it swapped `hold17354` with `hold15425`: 0 pins over 70 ps at any
  corner (before: 2, at 70.25 ps), 2 cells moved, the level's setup and
  hold unchanged (`runs/lane_final.rst`, section 21). `dle_lane-b0` and
  `dle_top-b0` read SIGNOFF PASS, and `signoff/pending` is empty.
- The lane's B0 abstract written from the layout is kept under
  `build/dle_lane_b0/written/`, out of the final DEF's folder: KLayout
  read it beside A0's copy and stopped the GDS step of the continued run
  on a duplicate macro.

- Flat timing of B0. The lane's swap shortened the input path from
  `time_us[10]` (the lane alone: +21.5 to +10.6 ps of hold at FF), and
  flat timing read it in lane 3 at -1.3 ps, 11.9 ps under the lane alone,
  while the top's sign-off on the lane's view read no hold under +5.0 ps.
  A top stage (`flow/stages/eco_pin_delay.tcl`, make stage `8_b0p`)
  puts an HB1xp67 in front of `u_lane3/time_us[10]`: flat timing met in
  all four sessions, hold +5.0 ps at FF, top-to-lane +8.5 ps
  (`runs/top_final.rst`, section 22).

Open at release 1.0: nothing in `signoff/pending`, nor any own check.

Weaknesses found after release 1.0:

- The scrubber's visit waits for room for four results in the lane's
  result queue, so while the collector holds a lane's results back the
  sweep stretches past 2,048 cycles. With 60,000 one-beat root-name
  queries at full rate and `TIMEOUT` 1 us (every result in histogram
  bank 0), a scratch bench saw sweeps of 4,378 cycles and `TIMEOUT`
  events up to `TIMEOUT` + 5 us after their stamps. Interface
  specification 3.7 states the bound only while the sweep keeps 2,048
  cycles.
- The bench runs at zero delay, so the `reset_edges` check of the
  handshake window meets each phase with the same order of events; the
  case in which a request synchroniser resolves a cycle before a reset
  synchroniser is not simulated. The mend does not rest on that order:
  both ends' resets assert from the port at once.
- A stray configuration request reloads the values already held, so no
  check at the ports sees one. The clear checks assume a pass from word
  0 upwards, which design specification 2.1.5 does not state. The port
  checks at a reset edge cover a `TIMEOUT` write and one stream phase,
  not a read or a waiting `SNAPSHOT` or `HIST_SELECT` write.
- An APB reset alone loses the counts of a `HIST_SELECT` word that the
  core has already read and cleared (interface specification 1.2). No
  check covers it.
- Mutant 95 of the control draw (bit 20 of a 32-bit core counter stuck
  at 0) survives: no run of the bench reaches 2^20 counts.
- The top's ECO rounds put slew repeaters on the clock net in front of
  an SRAM clock leaf in every top run of the mended RTL (bank 2 in runs
  Q and R; bank 3 in rounds 1 to 4 of run S's builds), which moves that
  SRAM's planned clock arrival, and a round places its hold cells before
  its new clock wires are routed and extracted. The fifth round, which
  leaves the clock as it is, mends the hold misses that this leaves
  (+5.3 ps at FF); the SRAM's clock stays where the rounds moved it.
- The port trim steps a late port register past a port delay buffer, or
  in the last round steps up its clock gate by one size. A register
  behind neither a delay buffer nor a gate within four stages is left.
  After run S's third build the latest port register reads 43.7 ps
  after the core_clk registers' mean at SS in sign-off (limit 50 ps).
- The CTS stage leaves tree buffers that drive loads 60 to 100 um away
  (`clkbuf_4_3_0_core_clk_gate_root_net`, `clkbuf_4_10__f_core_clk_root_regs`),
  and only the ECO rounds' repeaters bring those nets under 60 ps.
- The top's B0 has no room for a repeater on the channel net of a lane
  output pin; the spacing stage names its net, `res_data[264]`, by hand,
  and a change that moves another channel net over 70 ps needs its list
  renewed.
- The GDS rules follow file dates, not content, and KLayout writes the
  time of writing into each GDS header. A fresh checkout, whose
  `flow/stages/gds.sh` is newer than a kept build's GDS, writes the GDS
  again with a new date, and the top's `levels` check then finds that no
  lane run has judged the lane's GDS (`runs/top_final.rst`, section 28).
  A content stamp for the GDS step and a GDS without a date would mend
  it; either rewrites the four GDS, which then need their sign-off runs
  again.
- A clock gate's enable is timed at the gate's own clock pin, about
  100 ps before the registers' clocks, and the port budgets of
  `m_axis_tready` (550 ps) and the stream inputs leave gated paths from
  those ports the least room; the stage 1 data gates of the distributor
  read -16.8 ps at global route in both runs before the rounds mended
  them.
- This session's make calls ran in the development checkout, not in a
  fresh clone, and were stopped and started again after each flow
  change (`runs/top_final.rst`, sections 24 and 25); their build folder
  began empty.

Weaknesses found in the release pass:

- The release run was not one make call: it stopped in `make lane-b0`
  on the abstract comparison and ran again at later commits (`runs/clean_run.rst`,
  sections 8 to 10). The clean run of commit d484e20 built every layout
  of the mended RTL from an empty folder in one call, stopped once by
  hand and continued with `make -j 3` from the steps it had passed
  (section 12); the stop saved a make slot for the top's B0, and no
  stage input changed. The clean run of commit 915df16 (section 13) ran
  as one `make -j 3` call that was not stopped.
- The swap stage predicts slack from the lane alone, against its port
  budgets; a delay cell on an input path can then keep its hold inside
  the lane and lose it in flat timing. It also times both corners in one
  session, which read the swapped path's hold 2 ps above sign-off, and
  it reads the constraints before the parasitics, so the port budgets
  count from the mean arrival on unloaded wires: its own setup figure of
  the lane reads -2.1 ps where the second ECO round reads +4.6 ps and
  sign-off +4.3 ps.
  The SPEF, the constraints and the SPEF again, as the hand-off session
  reads them, would serve.
- The top's pin delay stage names its pin from a flat timing report and
  does not time flat itself: a change that moves another lane input path
  needs its list renewed from `make flat-timing-b0`.
- The swap stage repeats four small procedures of `flow/stages/eco.tcl`;
  sharing them through `flow/lib` would change every stage's inputs.
- An ECO round judges slew on the parasitics of the round before, and
  its own reroutes move its neighbours' slews by about 1 ps: the lane's
  last pin over 70 ps read 69.3 ps to the round that could have mended
  it. A pushed cell's nets are routed again, so each extra change in
  the pin band risks a new miss.
- The top's databases from the tree stage on differ from top run P's in
  bytes though their inputs are the same; their figures and final DEF
  are equal. The lane's B0 rounds likewise differ in bytes from the same
  rounds run by hand (trial P), with the same ECO log lines and final DEF.
- An ECO round reads a net's setup slack a few ps apart from one reading
  of the constraints to the next (the path from `in_bytes[1]` read 43.0
  and 49.5 ps on the same database), so a slack guard near a path's
  slack does not hold (`runs/lane_final.rst`, section 16).
- An ECO round judges a new clock repeater's slew and hold on the flow's
  own parasitics before its nets are routed; the top now judges clock
  nets 5 ps under the limit for that reason.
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
| `make -j 2 signoff` | Builds and signs off `dle_lane-a0`, `dle_top-a0`, `dle_lane-b0` and `dle_top-b0`, with the own checks of each revision (`own-checks-a0`, `own-checks-b0`), as ten steps that run side by side where they do not wait on each other; each step's log and result are in `build/signoff-logs`; 4 h 30 min as `make -j 3 signoff THREADS=8` on the 15-core AMD EPYC machine of `runs/clean_run.rst`, section 13; passes only when all four read SIGNOFF PASS and every step passed, so it fails (make exits 2) while the top's throughput goal is open; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change that moves its figures |
| `make lane-final`, `make top-final` | One level to its final database and GDS |
| `make lane-eco`, `make lane-eco2`, `make top-eco`, `make top-eco2` | The timing ECO rounds on a routed database (three for the lane, five for the top, the fifth with the clock tree left as it is; the later ones by their file names) |
| `make lane-b0`, `make top-b0`, `make signoff-lane-b0`, `make signoff-top-b0` | Revision B0 by ECO on A0's final databases, two rounds a level, the lane's swap stage and the top's pin delay and spacing stages, and its sign-off; `make own-checks-b0` runs the clock report, flat timing, scan flush, four-state check and macro places check on the B0 databases |
| `make handoff` | The hand-off views of each revision and level, under `build/handoff` |
| `make timing-excerpts` | `runs/timing_excerpts.rst`: the three worst paths of each hand-off timing report, both revisions and levels |
| `make pictures` | The layout picture of each revision and level from its final database, and the small picture at the head of this file |
| `make clock-report` | Every clock net's slew, insertion and skew, SRAM and lane clock pins against their targets |
| `make scan-flush x-check scan-break` | Gate-level scan flush test, four-state reset check, and the flush test on a cut chain |
| `make flat-timing` | Flat timing of the top with its four lanes, SS and FF, both modes |
| `make measure` | Own figures of each final layout: utilisation, hold cells by origin, B0 estimate |
| `signoff run signoff/dle_top.toml` | The whole sign-off of the top |

The tools are those of the machine: GNU Make 4.3 or later (the Makefile
uses grouped targets and stops under an older make), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts, read at run time. `signoff` is the project's sign-off
command and is needed to sign off.
