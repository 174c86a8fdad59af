..
   ============================================================================
   top_final.rst : dle_top from its floorplan to GDS, with two ECO rounds
   ============================================================================

#####################################
Run record: dle_top to GDS
#####################################

1. What ran
===========

``make top-final`` on 8 threads, on the flow of commit 7928942 (run E of
the top), on the views of the lane's run E (``runs/lane_final.rst``): the
lane's abstract LEF and its Liberty at SS, TT and FF, each written in a
session of its own from the final database and its extracted SPEF, without
the SDC's driving cell. The stages ran from the floorplan through
placement, clock tree, global route, detailed route, the ECO stage, the
final stage and GDS.

Against the run of commit 1287ed9 (``runs/top_route.rst``), the flow
changed in four points:

- The top's chains 18 to 20 have their scan pins beside the events, below
  the south ends of their strips, and each chain ends on the flop nearest
  its ``scan_out`` pin. The last hops of chains 18 and 19 had run up to 530
  um round the lanes (setup -106.4 ps at global route).
- The lanes stand on a 0.432 um grid in x, a common multiple of the site
  and the M5 pitch, so that their M5 pins lie on the top's M5 tracks. At
  22.68 um they sat half a pitch off, and the router found no access point
  for ``cfg_sample_mask[0]`` of two lanes (DRT-0073). Pin access now
  passes on every lane pin.
- ``core_clk``'s pin stands level with the spine. From the west edge's
  north end, the wire to the tree's root took 252 ps of buffers; mean
  register insertion fell from 606.5 to 523.0 ps at the tree.
- The SRAM leaves may reach taps 120 um away (80 um before).

2. Stages
=========

=====================================  =========  =========  =========  =========  =========
Figure                                 4_place    5_cts      6_grt      7_route    7_eco
=====================================  =========  =========  =========  =========  =========
Cells                                  33,380     39,176     43,815     43,815     43,843
Cell area (um2)                        5,217.5    5,968.5    6,431.5    6,431.5    6,433.2
Standard-cell utilisation              0.111      0.127      0.137      0.137      0.137
SLVT share of cells                    0.097      0.087      0.081      0.081      0.081
Worst setup, func, SS (ps)             +58.2      -60.5      +13.1      +21.3      +8.8
Worst hold, func, SS / FF (ps)         --         -0.0/-7.1  +15.6/+11.9 +9.2/-1.9 +9.8/-3.3
Router violations                      --         --         --         0          0
Stage time (s)                         20.4       189.3      2,018.0    857.1      934.3
=====================================  =========  =========  =========  =========  =========

Placement timing is with ideal clocks. Global route began with overflow,
which its extra iterations removed; it ended with none (``6_grt.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1485005        231592           15.60%             0 /  0 /  0
    M3             1892199        411929           21.77%             0 /  0 /  0
    M4             1446792         94737            6.55%             0 /  0 /  0
    M5             1517139        108276            7.14%             0 /  0 /  0
    M6             1082815         14925            1.38%             0 /  0 /  0
    M7             1081500          6313            0.58%             0 /  0 /  0
    Total          8505450        867772           10.20%             0 /  0 /  0

Global route's hold repair found 4,791 endpoints and inserted 2,702 hold
buffers. Detailed routing ended with no marker in 11.8 minutes.

The worst setup path at the tree (-60.5 ps) ran from ``s_axis_tvalid``
through two HB4 delay cells, which hold repair had put on the input's
trunk for other endpoints, into a clock gate's ENA; global route's repair
took it to +13.1 ps.

3. Clock tree
=============

``5_cts.clock.rpt``, at SS: 7,430 registers of both clocks; insertion
170.6 / 523.0 / 595.6 ps (least / mean / most; apb_clk's registers are the
least), worst register clock-pin slew 43.1 ps. The lane clock pins arrive
at 193.4 to 253.4 ps against targets of 181.5 to 184.9 ps: the tree's root
output is at about 210 ps, so no tap comes early enough. The histogram
SRAMs arrive 23.7 to 50.7 ps after their driving registers' mean for three
banks and 23.8 ps before it for one, against the planned 30 ps before.

4. First ECO round and first whole sign-off run
===============================================

The first ECO round swapped 14 slew drivers to SLVT, put 28 delay cells
in front of hold misses and routed every signal net again from a new
global route, with no marker (``7_eco.figures``). The rerouting moved hold:
-1.9 ps at FF before the round, -3.3 ps after it.

``signoff run signoff/dle_top.toml -j 8`` on that layout (the final stage
of run E's first ECO round), with the pending rows of the run of 1287ed9::

    SIGNOFF FAIL dle_top-a0 (not signed off): 9 passed; failed: gatesim,
    size, equiv, rtl, placement, macros, grid, routing, power, ir, lvs,
    corners, parasitics, levels; open: structure, crossings, drc, slack,
    clocks, electrical, record

Every failed check failed only on its pending row, which no longer had a
failure under it. The open ones:

- structure: one constant output (``m_axis_tdata[127]``) and 20 unread
  inputs, each as the interface specifies; listed under ``[[allow]]``.
- crossings: the configuration had no ``[[crossing]]`` entry; entries
  added (two-stage synchronisers, the two reset synchronisers, the resets
  carried across, and data held under the four handshakes).
- drc: 53,404 markers of ``V6.S.1-2-3`` (V6 spacing 45 nm) in the grid's
  via arrays between the M6 and M7 straps; no other judged rule fails. The
  deck ran on 312 of the die's 1,560 windows, in 2,713 s.
- slack: hold -3.3 ps at FF on 13 endpoints, all but three at
  ``u_hist.gen_bank[1]``'s data inputs; setup +3.8 ps at SS.
- clocks: port skew 80.3 ps at SS (limit 50 ps) on 10 of 1,372 port
  registers.
- electrical: 57 pins over 100 ps at SS; the worst are ``scan_out[2]``
  (182.1 ps) and the clock leaf buffers of two gated branches
  (``clkbuf_leaf_41__21565_/A``, 157.6 ps), whose tree buffer stands 80 to
  120 um from them. At the tree and at global route, with placement
  parasitics, no clock pin exceeded 60 ps; the routed clock nets read
  150 ps already at the route stage.

Power 172.8 mW (each lane counted at its own run's 34.04 mW), static IR
drop 0.88%, wire length 502,320 um.

5. Flat timing of the first round
=================================

``make flat-timing`` (``scripts/flat_timing.tcl``) on the first round's
final netlist and SPEF with the lane's run E: setup met in all four
sessions (+10.2 ps at SS in func); hold missed in func at SS (-0.5 ps) and
FF (-4.7 ps), both on lane-to-top paths, for example
``u_lane1/res_data[52]`` to ``u_coll.queue[552]``. With the lane's timing
view, the top read those paths at least 5 ps met. The ECO stage therefore
holds paths out of the lanes to 16 ps at the top
(``flow/dle_top/eco_margins.tcl``).

6. The ECO rounds of the final layout
=====================================

The ECO stage was then extended (commit a38af1c): SLVT-to-LVT swaps on
failing hold paths before delay cells; repeaters on nets whose loads stay
over a limit (clock nets 60 ps, data nets 100 ps), two thirds of the way
from the driver to the slow loads; and paths out of the lanes held to
16 ps (``flow/dle_top/eco_margins.tcl``). Both rounds ran again from the
route stage, with make's own commands, while the first sign-off run held
the lane's files:

=====================================  =========  =========  =========
Figure                                 7_route    7_eco      7_eco2
=====================================  =========  =========  =========
Cells                                  43,815     45,191     45,344
Cell area (um2)                        6,431.5    6,518.5    6,531.5
Worst setup, func, SS (ps)             +21.3      +18.3      +18.3
Worst hold, func, SS / FF (ps)         +9.2/-1.9  +7.4/-3.4  +0.8/-11.2
Slew repeaters                         --         33         20
Hold delay cells                       --         1,343      133
SLVT swaps, setup / slew               --         0 / 14     7 / 6
Router violations                      0          0          0
Stage time (s)                         857.1      1,169.6    1,197.9
=====================================  =========  =========  =========

The hold swaps found nothing to swap, though the worst hold path holds two
SLVT gates: a probe of the final layout after the runs found that
``lvt_twin`` cuts one letter off ``_SL`` and asks for a master ending
``_S``, which does not exist. The first round's
repeaters left eight gated clock nets of 16 loads each over 60 ps, and
the second round put a second repeater on each. Its hold repair timed
those new nets without parasitics, and the full reroute that follows
every round moved hold again: -11.2 ps at FF after it.

The final stage (``final.figures``), from the second round: setup +26.8 /
+184.8 ps at SS / FF and hold +0.8 / -11.2 ps in func; shift hold +24.1 /
-7.1 ps; register insertion 148.0 / 493.8 / 568.8 ps at SS. It named 15
port nets after their ports (see section 7).

``scripts/measure_final.tcl`` on the final database: hold cells 9,184,
863.2 um2, 13.22% of cell area (limit 10%, the script fails as it
should); 297 data pins over 70 ps (worst 99.8 ps); 234 endpoints in func
and 70 in shift under B0's extra 5 ps of hold.

An own STA of the final layout at SS finds clock nets inside the tree up to
99.8 ps (``clock_slew_leaf_029117/A``; ``clkbuf_0_apb_clk/A`` at 94.8 ps,
whose net the pin drives, so no repeater goes there), against the tree's
60 ps.

7. Port nets and the second whole sign-off run
==============================================

A whole run started on the second round's final layout was stopped after
its structure check found 13 loops and 13 nets with fighting drivers,
all on the output ports that the ECO had moved onto its repeaters' nets,
since the old nets kept the ports' names. The final stage now names each
port's net after its port (commit a38af1c) and ran again, and the whole
run started anew on that layout.

``make flat-timing`` on that layout::

    SS func   setup +10.2 ps, hold +0.8 ps (lane to top +23.9, top to lane +92.6)
    SS shift  setup +473.8 ps, hold +24.1 ps
    FF func   setup +207.3 ps, hold -11.2 ps, 127 endpoints (lane to top +5.4, top to lane +35.2)
    FF shift  setup +710.9 ps, hold -7.1 ps, 48 endpoints

The worst hold path at FF in func (``build/flat/FF_func/worst_paths.rpt``)::

    280.4 ^ u_hist.gen_bank[1].u_bank.write_stage_clear$_DFF_P_/CLK
    312.2 ^ .../QN (SDFHx1_ASAP7_75t_L)
    329.2 ^ _30506_/Y (AND2x2_ASAP7_75t_SL)
    350.8 ^ place18583/Y (BUFx3_ASAP7_75t_L)
    369.4 ^ _31248_/Y (AND2x2_ASAP7_75t_SL)
    370.2 ^ u_hist.gen_bank[1].u_bank.u_sram.u_macro/wd_in[47]   data arrival
    347.1   clock network delay at the SRAM's clk; -20.8 reconvergence
    50.0    library hold time                                   required 381.3
    -11.2   slack (VIOLATED)

The SRAM's clock arrives 66.7 ps after its register's at FF; the data path
has two SLVT gates and no delay cell.

``make x-check-top``: X CHECK PASS, 4,679 checks, no X or Z.
``make scan-flush-top``: SCAN FLUSH PASS, 21 chains, 0 errors (chains 16
to 19 of 1,817 and 1,818 flops, chain 20 of 146).

``signoff run signoff/dle_top.toml -j 10 --record`` on that layout, at
commit a38af1c with this commit's pending rows::

    SIGNOFF FAIL dle_top-a0 (not signed off): 24 passed; failed: levels;
    open: drc, slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, faults, record

=====================================  =========  =========  =========
Figure (``report.json``)               SS         TT         FF
=====================================  =========  =========  =========
Setup slack, func (ps)                 +25.8      +130.5     +187.0
Hold slack, func (ps)                  +0.8       -2.5       -11.2
Setup slack, shift (ps)                +473.8     +625.6     +710.9
Hold slack, shift (ps)                 +0.8       -2.5       -11.2
Port skew, core_clk (ps)               92.9       69.8       58.0
=====================================  =========  =========  =========

Register clock-pin slew 31.5 ps (TT), latency 466.4 ps and skew 176.1 ps
at SS. Gate-level runs 20 of 20; mutants 30 of 30 (all) and 19 of 20
(control); structure and crossings pass with the new entries. DRC: 53,521
markers of ``V6.S.1-2-3``, no other judged rule, on 312 of 1,560 windows
(2,043 s). Electrical: ``port_buffers`` fails on seven APB address inputs.

The levels check failed: the lane's GDS had been written again by the
final stage's new run, after the lane's own whole run had judged the
earlier file, and the GDS carries its date. Without a judged lane the run
counted no lane power: 36.68 mW and 0.54% of static drop (3.77 mV) leave
the lanes out. The first round's run, with the lanes judged, read
172.76 mW and 0.88%.

8. Whole runs on the final files
================================

``signoff run signoff/dle_lane.toml -j 8 --record`` on the lane's final
files, its GDS included::

    SIGNOFF PASS dle_lane-a0: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

``signoff run signoff/dle_top.toml -j 12 --record`` then, at commit
0a00708 with the same pending rows::

    SIGNOFF OPEN dle_top-a0 (not signed off): 25 passed; open: drc, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, faults,
    record

Slack, clocks, electrical and drc read as in section 7. Power 172.84 mW
(macros 163.44 mW: four lanes at their run's 34.04 mW and the four banks);
static IR drop 0.88% (6.16 mV). ``make ir-split``: lane 0.505%, top
0.880%, 1.385% of 3%, each within its share.

9. Clock tree trials on run E's placement (commit 01e2cd3)
==========================================================

Issue 9 asks for a tree designed for the hierarchy. Two trials ran the
tree stage of commit 01e2cd3 on a copy of top run E's placed database,
with lane run E's views. Neither is a full run.

Trial 1: every clock gate with more than 24 registers copied per k-means
cluster of its registers (239 copies), and a BUFx12f at the ``core_clk``
and ``apb_clk`` pins. Trial 2: as trial 1, with the tree builder's gate
clusters cut from fours up to 311 um across to eights up to 50 um
(``-macro_clustering_size 8 -macro_clustering_max_diameter 50``).

=====================================  =========  =========  =========
Figure after the tree stage (SS, FF)   run E      trial 1    trial 2
=====================================  =========  =========  =========
Worst setup, func, SS (ps)             -60.5      -1.3       -10.0
Worst hold, func, SS / FF (ps)         0.0 / -7.1 +4.6 / +3.3 -3.0 / -38.2
Hold buffers of the stage              3,844      3,334      3,196
Mean register insertion, SS (ps)       523.0      487.5      457.8
=====================================  =========  =========  =========

The mean counts the 154 ``apb_clk`` registers too; they arrive near
166 ps. In trial 1, 7,276 ``core_clk`` registers arrive from 400 to
600 ps, 95% of them between 450 and 550 ps. The worst path's clock shows
the cause: the tree builder puts the clock gates on a tree of their own,
clustered as macros, and holds the ungated registers back to it with
seven delay buffers in a row at the root (``delaybuf_67_core_clk`` to
``delaybuf_73_core_clk``, 175 ps) before their own eight-level tree.
Smaller gate clusters (trial 2) took 30 ps off the mean but left the
tree less balanced: hold at FF after repair fell to -38.2 ps. Trial 1's
settings went into the flow; trial 2's did not. A tree whose gated and
ungated registers share one balanced trunk, with the lanes on early taps,
is still to be built (``signoff/pending``, top_clock_tree).

10. Top on lane run F's views, tree stage (started at landing)
==============================================================

``make build/dle_top/6_grt.odb`` on 8 threads, on the flow of commit
a62e169 and lane run F's views: the floorplan buffers 657 input pins, the
tree copies the clock gates. After the tree stage's repair: setup -64.7 ps
at SS (-285.5 ps before repair), hold +12.8 ps at SS and -5.5 ps at FF,
3,259 hold buffers (5.4% of cell area). The top's registers arrive near
575 ps. The pin buffer drives 76 ps of wire to the tree builder's root
buffer in the middle of the sinks, and the root net then runs through a
chain of more than ten delay buffers (``delaybuf_35_core_clk`` onwards,
about 17 ps each). The lanes' clock pins arrive 255.0 to 329.6 ps, against
targets of 251.6 to 255.4 ps: ``u_lane0`` 74.4 ps and ``u_lane1`` 52.0 ps
late. The designed tree of issue 9, item 1 is the fix.

Global route of the same run (``6_grt``): no overflow; setup -10.6 ps at
SS after repair (-114.3 ps before), hold +15.9 ps at SS and -134.1 ps at
FF (-304.3 ps before repair). The run was not routed, and the paths
of the FF hold miss were not read.

11. The designed tree (commit 7dc8d3b), top run H
=================================================

Top run H is ``make build/dle_top/final.gds`` on 8 threads on lane run
G's views: floorplan and placement anew, then the designed tree of
``flow/dle_top/clock_tree.tcl`` (commit 7dc8d3b). The ECO rounds read the
ECO script of commit 117bfe5, which was written while global route ran; the
stage stamps of the whole run equal the files of commit 117bfe5. The tree was
worked out in five tree-stage trials on the same placement (4 threads,
trial folders); each trial's cause and fix:

=====  ==================================================  =========================================
Trial  Seen                                                Fix for the next
=====  ==================================================  =========================================
1      Gates hung one by one on taps of the register       Gates get a tree of their own from the
       tree: gates in the west column had no tap within    tree builder, balanced as a whole
       60 um; moving them took minutes a round
2      A second call of the tree builder stopped with      One call for every tree (``-clk_nets``)
       CTS-0065
3      Gates driving their clusters unbuffered: 5,337      Each gate's own net listed, so each gets
       register clock pins over 60 ps, up to 182 ps        its small tree
4      The tree builder moved the pin buffer 180 um        Pin buffers put back at their pins; each
       into the core (112 ps of port wire, buffered by     lane pair on its own trunk from the pin
       repair with data buffers); the eastern lanes fed
       through the western junction came 71 ps later
5      Balance buffers went in front of a repair buffer    Balance buffers in front of the register
       that feeds both trees, so both moved together       tree's own branch
=====  ==================================================  =========================================

The tree, as built in run H (tree stage, SS, placement parasitics):

- ``core_clk``: the tree builder's register tree for 1,345 ungated sinks
  (6 to 7 buffers deep), and a tree for the 281 clock gates (270 of them
  with more than 8 registers on ICGx3) with a small tree behind each gate.
  Ungated registers at 353.1 ps and gated at 387.0 ps; one balance round
  put them at 387.3 and 381.8 ps.
- The lanes: a trunk of BUFx12f repeaters (at most 80 um apart) from the
  pin buffer to each lane pair's x on the spine, a BUFx8 leaf beside each
  lane pin. Lane pins at 140.6 ps (``u_lane0``, ``u_lane2``) and 192.9 ps
  (``u_lane1``, ``u_lane3``) against targets of 166.4 to 171.2 ps; two
  chain buffers at the registers' root, then two delay buffers in front of
  each western leaf.
- ``apb_clk``: ungated 151.8 ps, gated 152.2 ps.

=====================================  ==============  ==============
Figure after the tree stage            lane run F      run H
                                       views, tree     designed tree
                                       builder's tree
=====================================  ==============  ==============
Setup, func, SS, after repair (ps)     -64.7           -4.6
Hold, func, SS / FF (ps)               +12.8 / -5.5    +14.9 / +4.1
Hold buffers of the stage              3,259           2,429
Hold-buffer share of cell area         5.4%            4.1%
Mean register insertion, SS (ps)       579.4           492.3
Lane pins against targets (ps)         -0.4 to +74.4   -6.1 to -0.3
=====================================  ==============  ==============

The lane pins' offsets are arrival less target (``5_cts.clock.rpt``).
The mean counts the 154 ``apb_clk`` registers too. Run H's tree stage
repeated trial 5 to the last digit, at 8 threads against 4.

Left in the tree: the electrical repair after the tree put eight SLVT
buffers (``wire25268`` to ``wire25275``, BUFx12f and BUFx10) on long clock
wires, against the plan's LVT clock buffers (trials below).

Top run H, stage by stage (8 threads; figures at SS and FF from each
stage's ``reports/*.figures``):

==========  =========  ======  ===========  ===========  ========  ========
Stage       Time (s)   Cells   Setup SS     Hold SS/FF   Overflow  Markers
                               (ps)         (ps)
==========  =========  ======  ===========  ===========  ========  ========
5_cts       271.6      38,577  -4.6         +14.9/+4.1   -         -
6_grt       1,121.5    42,044  +14.6        +18.7/+12.5  0         -
7_route     969.3      42,044  +28.4        +22.0/+6.7   -         0
7_eco       720.4      42,260  +26.2        +13.0/-0.8   -         0
7_eco2      645.7      42,272  +29.8        +19.6/+3.8   -         0
7_eco3      674.4      42,275  +29.8        +21.6/+5.6   -         0
==========  =========  ======  ===========  ===========  ========  ========

Global route's repair started from setup -50.4 ps and hold -0.1 ps at FF
(lane run F's views with the tree builder's tree: -114.3 ps and
-304.3 ps). The three ECO rounds rerouted only touched nets: the first
added 20 repeaters (port nets among them) and 196 hold delay cells and
swapped 24 cells to LVT, the second 8 and the third 3 hold cells; the
first round's repeaters cost 7.5 ps of hold at FF, which the next two
took back.

Own scripts on run H's final layout:

- ``make clock-report``: 1,601 clock nets, none over 60 ps at SS (worst
  55.2 ps, ``eco_repeater_net_1``, an ECO repeater on a gate-tree leaf
  net). ``core_clk`` registers at SS: 416.0 to 516.2 ps, mean 466.8 ps,
  skew 100.2 ps; at FF 257.1 to 332.7 ps. Lane pins 11.1 to 16.7 ps after
  their targets at SS and 2.8 to 14.2 ps at FF, against the lane's 310.7 ps
  of insertion; SRAM clock pins 1.6 to 16.3 ps before their registers'
  mean at SS (planned 30 ps).
- ``make measure``: hold cells 5,365, 8.39% of cell area (tree stage
  2,428, global route 2,730, ECO rounds 207); 203 data pins over 70 ps
  (worst 87.8 ps); no endpoint under B0's extra 5 ps of hold; B0 would
  touch about 107 cells (0.25%).
- ``make flat-timing`` (top run H with lane run G): met in all four
  sessions. SS func: setup +5.5 ps, hold +19.4 ps (top-to-lane +66.2,
  lane-to-top +20.8 ps). FF func: setup +194.4 ps, hold +2.3 ps
  (top-to-lane +20.4, lane-to-top +13.8 ps). SS shift: hold +23.4 ps; FF
  shift: hold +5.8 ps. The worst figures lie inside the lane and equal
  lane run G's own.

First whole sign-off of run H (``signoff run signoff/dle_top.toml -j 8
--record``, pending file of commit 117bfe5): SIGNOFF FAIL, 24 passed.
Failed: ir (1.0119% VDD, 1.0339% VSS, at most 1%; worst at (201.528,
80.103) um inside ``u_lane3``), and drc, slack, clocks and electrical only
because their pending rows named no failure any more ("nothing fails
under the pending row"). Setup +29.8 / +142.9 / +198.8 ps and hold +21.6 /
+10.2 / +5.6 ps in func at SS / TT / FF; shift setup +522.2 ps at SS;
power 178.46 mW; drc judged 312 of the die's 1,560 windows with no
marker in the judged rules. The rows went; ``dle_top:ir`` came in.

Second whole sign-off of run H, same command, with the pending rows of
commit ea91431 by name (two of their reasons were reworded after the run
started): SIGNOFF OPEN dle_top-a0, 28 passed; open: ir;
not applicable: frozen, antenna, rebuilt, faults, record. Its 15 figures
are in ``runs/signoff.csv``.

Scan on run H's final netlist (``make scan-flush-top x-check-top``): 21
chains flushed, longest 1,848 flops, 0 errors; four-state reset check
4,679 checks, no X or Z.

Trials after run H on its placement (tree stage only, not in the flow):
BUFx12f chain and balance buffers, and a second repair of clock nets after
the lanes and SRAMs, both left the eight SLVT buffers in place. They lie
on long branches of the tree builder's own trees (for example
``clkbuf_4_0_0_core_clk_gate_root_net`` to the west column's gate-tree
leaves) and behind the chain's head, and come from the electrical repair
after the tree.

12. Grid, LVT clock cells and ECO fixes, top run I
==================================================

Top run I is the top rebuilt from its floorplan on lane run G's views, 8
threads, for the two open items of run H: the static drop (1.012% /
1.034% against 1%) and the eight SLVT buffers on clock nets. Its stages
and the commits whose files they read:

- Floorplan to route (commit 8ba2e86): the top's M7 straps at a 5.4 um
  pitch in place of 10.8 um (``flow/dle_top/floorplan.tcl``); each
  electrical repair at the top followed by a swap of every SLVT buffer on
  a clock net to its LVT twin (``flow/dle_top/clock_tree.tcl``).
- ECO rounds 1 and 2 (commit 1172330): a clock net's driver is no longer
  swapped to SLVT for slew; its slow loads get a clock repeater. The
  rounds were rerun from the route stage for this.
- ECO round 3 and the final stage (commit 17fa269). The first round 3
  only swapped two hold delay cells to SLVT; the incremental global route
  then dropped the wires of their four nets (``eco2_hold_net_7``,
  ``eco2_hold_net_8``, ``net16238``, ``net16282``, in front of bank 2's
  address pins) and the round had no detailed route. ``make flat-timing``
  stopped on them (SPEF does not annotate 4 loaded drivers). The round now
  routes the nets left without wires and fails if any remains; rerun, it
  reported 4 nets without wires after the global route and routed them.
  ECO rounds 1 and 2 were kept (make's ``-o``): the later scripts differ
  from theirs only in the branch of a round that adds no cell, which they
  did not take, and in the final check for unrouted nets, which they
  pass. This is read from the scripts, not rerun.

Stage by stage (figures at SS and FF from each stage's
``reports/*.figures``):

==========  =========  ======  ===========  ===========  ========  ========
Stage       Time (s)   Cells   Setup SS     Hold SS/FF   Overflow  Markers
                               (ps)         (ps)
==========  =========  ======  ===========  ===========  ========  ========
5_cts       248.4      38,281  -17.3        +2.7/-7.7    -         -
6_grt       1,194.0    41,778  -9.2         +16.3/+11.0  0         -
7_route     934.7      41,778  +29.3        +14.1/+0.1   -         0
7_eco       666.2      42,006  +38.7        +8.3/-4.9    -         0
7_eco2      681.0      42,025  +38.6        +18.5/+5.2   -         0
7_eco3      -          42,025  +38.6        +18.5/+5.2   -         0
==========  =========  ======  ===========  ===========  ========  ========

The tree stage swapped 10 SLVT buffers on clock nets to LVT; global route
swapped none. Round 1 added 14 repeaters (10 on clock nets, BUFx12f
LVT), 214 hold delay cells and swapped 22 cells to LVT for hold and 8
data drivers to SLVT for slew; it left two tree buffers
(``clkbuf_4_14__f_core_clk_root_regs``, ``clkbuf_4_10_0_core_clk_gate_root_net``)
to repeaters. Round 2 added 17 hold cells and 2 repeaters; round 3
swapped 2 drivers.

Own scripts on run I's final layout:

- ``make clock-report-top``: 1,597 clock nets, none over 60 ps at SS
  (worst 57.5 ps, ``clknet_4_11__leaf_core_clk_root_regs``); 1,595 cells
  drive clock nets, all LVT. The clock report now counts clock-net
  drivers by Vt and fails on one that is not LVT; on run H's final layout
  it failed with 11 SLVT (the eight repair buffers and three tree buffers
  that its ECO rounds swapped for slew).

Whole sign-off of run I (``signoff run signoff/dle_top.toml -j 8
--record``, pending file of commit ac275a7): SIGNOFF FAIL dle_top-a0, 28
passed; failed: clocks. ir passes: 0.491% (3.44 mV) on VDD, 0.48% on VSS,
against 1%. Setup +38.6 / +157.9 / +205.8 ps and hold +18.5 / +10.8 /
+5.2 ps in func at SS / TT / FF; power 178.46 mW; drc, lvs, routing and
electrical pass. clocks fails on port skew: 64.2 ps at SS and 53.1 ps at
TT against 50 ps. The mean of the 7,276 ``core_clk`` register clock pins
is 447.4 ps at SS; 157 of the 1,373 port registers arrive more than 50 ps
after it, worst ``lane_data[54]`` at 511.6 ps. The late registers are
the input distributor's (``u_dist.stage1_data`` 114, ``lane_data`` 105,
``u_dist.stage2_data`` 99, ``u_dist.skid_beat`` 77, ``u_dist.main_beat``
76 of the registers over 497.4 ps), all behind clock gates. The tree stage
balances the gate tree against the register tree by their means (after
its balance: ungated 390.4 ps, gated 375.6 ps at placement), not each
gate's branch; run H, on another placement, passed port skew at the same
settings. The row ``dle_top:clocks`` holds it. The mutant check passed;
its one control survivor is bit 20 of ``u_stats.counter``'s adder stuck at
0.

13. B0 on top run I, on lane B0's views (trial)
===============================================

``make top-b0`` (4 threads, incremental reroute) on top run I's final
database, against B0's SDC (10 ps of hold uncertainty, 70 ps on data
nets), timed on lane B0 attempt 4's views (``runs/lane_final.rst``,
section 10), whose abstract equals A0's. B0 settings of commit 4e7f05e.
It is a trial: lane B0 itself fails sign-off.

=========  ==========================================  ==========  ===========  =======
Round      Edits                                       Setup SS    Hold SS/FF   Markers
                                                       (ps)        (ps)
=========  ==========================================  ==========  ===========  =======
8_b0       500 drivers to SLVT and 31 BUFx4 repeaters  +38.7       +22.6/+4.6   0
           for slew; 18 cells to LVT and 57 HB1 cells
           for hold; 88 added, 494 resized, 0 moved
8_b0r2     52 drivers to SLVT, 6 repeaters, 9 cells    +38.7       +22.6/+3.8   0
           to LVT, 1 HB1 cell; 7 added, 43 resized
=========  ==========================================  ==========  ===========  =======

Hold is read with B0's 10 ps of uncertainty. Cells: 42,120 against run
I's 42,025; SLVT share 9.9%.

Whole sign-off (``signoff run signoff/dle_top.toml -D rev=b0 -D
build_dir=build/dle_top_b0 -D sdc_dir=build/dle_top_b0/constraints -D
lane_dir=build/dle_lane_b0 -j 6 --record``, pending file of commit
ff09ebe): SIGNOFF FAIL dle_top-b0, 27 passed; failed: electrical, levels;
open: clocks. goals pass: ``b0_cells_changed`` is 626 against A0's start
(95 added, 531 resized, 0 moved), 1.49% of 42,025 cells, limit 1,260.
Setup +38.7 ps and hold +3.5 ps, the worst of the corners and modes,
with B0's 10 ps of hold uncertainty; ir 0.491%; power 178.57 mW; drc,
lvs and routing pass. levels fails because lane B0's own run fails. frozen
passes (7 of 7 items) and slack passes (39 of 39). electrical fails: 15
pins over 70 ps at SS in each mode, worst ``b0_hold_53/Y`` at 90.7 ps and
``eco_hold_111/Y`` at 89.3 ps: the outputs of hold delay cells (HB1xp67),
B0's own and A0's. The second round's slew step did not mend them; why it
passed them over was not read in this run. clocks is open on A0's port skew (64.1 ps at SS), which the frozen
tree keeps.

Excerpts from run I. Global route's final congestion report
(``6_grt.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1478800        234306           15.84%             0 /  0 /  0
    M3             1885695        405593           21.51%             0 /  0 /  0
    M4             1441969         95910            6.65%             0 /  0 /  0
    M5             1512261        111877            7.40%             0 /  0 /  0
    M6             1075697         13961            1.30%             0 /  0 /  0
    M7              947649          6167            0.65%             0 /  0 /  0
    Total          8342071        867814           10.40%             0 /  0 /  0

Sign-off's worst setup paths, func at SS (``timing/func/SS/setup.rpt``,
start, end, slack in ns)::

    u_dist.stage2_start$_DFF_P_      _38856__copy_10 (clock gate)    0.0386
    u_dist.stage2_start$_DFF_P_      _38856__copy_13 (clock gate)    0.0386
    u_coll.last_lane[0]$_SDFFE_PN0P_ result_record[24]$_DFF_P_       0.0402

Sign-off's verdict and its one failing check::

    FAIL  clocks       14 of 16 items passed, 615 s
      fail port_skew/func/SS/core_clk: 0.064195 ns (at most 0.05), lane_data[54]$_DFF_P_/CLK at 0.5116, mean 0.4474; 157 of 1373 port registers over
      fail port_skew/func/TT/core_clk: 0.053079 ns (at most 0.05), lane_data[54]$_DFF_P_/CLK at 0.3937, mean 0.3406; 2 of 1373 port registers over
    SIGNOFF FAIL dle_top-a0 (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

14. Port skew: late branches fed again, port groups held to their mean
=======================================================================

Diagnosis on top run I. Sign-off's clock arrivals of run I (func, SS)
were read by gate. Each gate's registers arrive within 1 to 2 ps of one
another; the gates' means spread from 395 to 511 ps. Every gate later
than 488 ps sits at the die's south-west corner (x 3 to 15 um, y 50 to
100 um) behind two repeaters that the clock-net repair after the tree
builder put on one branch of the gates' tree (``wire25181``,
``load_slew25180``, below ``clkbuf_4_0_0_core_clk_gate_root_net``). The
ungated registers behind the repair's repeaters ``wire25182`` to
``wire25188`` and behind the ECO rounds' clock repeaters came 30 to 80 ps
after the rest of the register tree. Sign-off's port registers include
the end of each scan chain: ``lane_data[54]``, its worst at 511.6 ps,
drives ``scan_out[17]``, while ``lane_data[23]`` (531.3 ps, behind a
slew leaf buffer) and ``lane_data[48]`` (512.0 ps), which drive lane pins
only, were not counted.

The enable paths into the lane-data gates cross the die: from
``u_dist.stage2_key[62]`` through about 25 repair buffers (BUFx2 and
BUFx3, SLVT, about 9 um apart) from (110, 167) um to the gates at the
south-west corner, about 500 ps of the path. They live on the late
branch: in run I, ``_38856__copy_4/ENA`` had -17.3 ps after the tree
stage and +52.9 ps on the final layout, and the sign-off's worst setup
path (+38.6 ps) ended at ``_38856__copy_10``.

Trials of the tree stage on run I's placement (``5_cts`` only, a copy
of the build folder; worst setup at SS after the stage's repair):

==============================================================  ============  =============
Tree stage                                                      Buffers       Setup SS (ps)
==============================================================  ============  =============
Run I: gated and ungated trees balanced by their means only     --            -17.3
Every group (gate, or leaf of the register tree) held back to   1,366         -62.9
the latest less 40 ps
Late branches fed again from their tree's root, to the rest's   21            -72.1
mean
As above, the gates' late branch kept 30 ps late (run J)        20            -48.3
As above, and the groups of port registers held back to the     66            -48.3
port registers' mean (run K's settings, without scan outputs)
==============================================================  ============  =============

Holding every group back kept the tree balanced but took away the skew
that the enable paths live on; feeding the late branch again at the
rest's mean did the same on the enable of ``_38856__copy_4``. A branch
is now fed again by a trunk of BUFx12f from its tree's root net to its
first repeater, and held back by BUFx4 delays: register-tree branches to
the rest's mean, the gates' branch to 30 ps after it (34.6 ps, from 63.1
ps). In the last trial the port registers arrived from 428.2 to 465.5 ps
at the tree stage, against a mean of 450.4 ps.

Top run J (commit ac62530: the late branches fed again, no port groups)
was stopped at its first ECO round. Its route stage read +27.5 ps setup
and +17.9 / +1.5 ps hold at SS / FF (run I: +29.3, +14.1 / +0.1). A probe
session of the port registers' clock arrival at SS, on the flow's SDC
and its derates (so its times run above the sign-off's), read at most
65.0 ps from their mean on run J's routed layout against 67.1 ps on run
I's final layout: the ungated valid and ready registers came about 65 ps
before the mean, set by the distributor's gates. The port groups of run
K hold those back.

Top run K (commit f140a41: late branches fed again, port groups held to
within 20 ps of their mean) ran ``make top-final`` from the tree stage, 8
threads, on lane run G's views. The tree stage read the port registers at
428.2 to 478.1 ps against a mean of 450.4 ps (46 delay buffers).

==========  ======  ===========  ===========  ========  ========
Stage       Cells   Setup SS     Hold SS/FF   Overflow  Markers
                    (ps)         (ps)
==========  ======  ===========  ===========  ========  ========
5_cts       38,478  -48.3        -4.2/-11.1   -         -
6_grt       42,126  -7.1         +18.2/+11.2  0         -
7_route     42,126  +32.7        +14.5/+1.3   -         0
7_eco       42,264  +18.2        +10.1/-2.1   -         0
7_eco2      -       +14.5        +15.0/+0.6   -         0
7_eco3      42,301  +14.6        +16.2/+5.1   -         0
==========  ======  ===========  ===========  ========  ========

The first ECO round put 12 repeaters on clock nets over 60 ps (five on
the gates' tree's level-4 nets); the port registers behind them came 5
to 26 ps earlier, while ``lane_data[54]`` did not move.

Whole sign-off of run K (``signoff run signoff/dle_top.toml -j 8
--record``, the row ``dle_top:clocks`` taken out of the pending file of
commit b316db9): SIGNOFF FAIL dle_top-a0, 28 passed; failed: clocks.
Port skew 59.7 ps at SS, 2 of 1,373 port registers over 50 ps (run I:
64.2 ps, 157 over), worst ``lane_data[54]`` at 513.4 ps against a mean of
453.7 ps; TT now passes. Setup +15.0 / +148.4 / +205.5 ps and hold +16.2
/ +8.6 / +5.1 ps in func at SS / TT / FF; power 178.67 mW; ir 0.515%
(3.60 mV); drc, lvs, routing and electrical pass. Setup is 23.6 ps below
run I's, as the gates' late branch is 28.5 ps earlier.

::

    FAIL  clocks       15 of 16 items passed, 445 s
      fail port_skew/func/SS/core_clk: 0.059659 ns (at most 0.05), lane_data[54]$_DFF_P_/CLK at 0.5134, mean 0.4537; 2 of 1373 port registers over
    SIGNOFF FAIL dle_top-a0 (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Top run L (commit 93803a3) adds two steps to the tree stage: no port
group stays more than 35 ps before the latest port group, and a port
register more than 15 ps after the port registers' mean moves up its
gate's own tree (at most two levels). Its tree stage read 70 delay
buffers for port groups, two registers lifted (``lane_data[54]`` and
``lane_data[52]``), and the port registers at 443.0 to 469.0 ps against a
mean of 456.7 ps.

Top run L: ``make top-final`` from the tree stage, 8 threads, on lane run
G's views, files of commit 93803a3 (the ECO script of commit 4fb5bd1,
whose A0 path is that of 17fa269).

==========  =========  ======  ===========  ===========  ========  ========
Stage       Time (s)   Cells   Setup SS     Hold SS/FF   Overflow  Markers
                               (ps)         (ps)
==========  =========  ======  ===========  ===========  ========  ========
5_cts       383.2      38,553  -48.3        -3.4/-9.5    -         -
6_grt       881.0      42,095  -7.4         +18.3/+11.2  0         -
7_route     762.8      42,095  +28.8        +14.1/+3.9   -         0
7_eco       590.0      42,248  +20.9        +11.2/-1.6   -         0
7_eco2      657.2      42,282  +20.9        +15.8/+5.1   -         0
7_eco3      150.5      42,282  +20.9        +15.8/+5.1   -         0
==========  =========  ======  ===========  ===========  ========  ========

Round 1 put 16 repeaters on slow nets (clock nets among them), 137 hold
delay cells, 18 swaps to LVT for hold and 6 to SLVT for slew; round 2, 2
repeaters and 32 delay cells; round 3 changed nothing. The probe session
of run J read the port registers at most 19.0 ps from their mean on run
L's routed layout and 28.3 ps after its first round (run K: 39.4 and
48.1 ps).

Whole sign-off of run L (``signoff run signoff/dle_top.toml -j 8
--record``, pending file of commit bb09b46, without a row for the top's
A0): SIGNOFF PASS dle_top-a0, 29 passed. Port skew 45.7 / 37.7 / 32.4 ps
at SS / TT / FF, 0 of 1,373 port registers over 50 ps, the latest
``u_dist.main_beat[428]`` at 505.5 ps against a mean of 459.7 ps. Setup
+20.9 / +146.8 / +206.3 ps and hold +15.8 / +8.7 / +5.1 ps in func at SS
/ TT / FF; shift setup +486.0 ps at SS; power 178.72 mW; ir 0.515% (3.61
mV, VDD) against 1%; drc, lvs, routing, electrical and mutants pass::

    PASS  clocks       16 of 16 items passed, 462 s
    SIGNOFF PASS dle_top-a0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own scripts on run L's final layout:

- ``make clock-report-top``: PASS, 1,684 clock nets, none over 60 ps at
  SS (worst 57.4 ps, ``clknet_4_14_0_core_clk_gate_root_net``), 1,682
  clock-net drivers, all LVT. core_clk registers at SS: 435.4 / 493.1 /
  577.0 ps (least / mean / most). The lanes' clock pins arrive 6.7 to 13.2
  ps after their targets at SS. The SRAMs arrive 35.1, 11.1, 6.2 ps before
  their registers' mean and, bank 3, 6.7 ps after it, against the plan's
  30 ps before (run I: 11.4 to 13.7 ps before): the port groups' delays
  moved the banks' registers, and the SRAM leaves were hung after them.
- ``make measure``: hold cells 8.36% of cell area (tree stage 2,418,
  global route 2,742, ECO rounds 137 and 32 cells), limit 10%; 181 data
  pins over 70 ps, worst 90.5 ps; B0's estimate 568 cells, 1.34%.
- ``make flat-timing`` on run L and lane run G: met in all four sessions;
  worst setup +5.5 ps (SS func, inside the lane), worst hold +2.3 ps (FF
  func); at FF, top-to-lane hold +29.6 ps and lane-to-top hold +8.9 ps.
- ``make scan-flush-top`` on run L's final netlist: SCAN FLUSH PASS, 21
  chains (7,415 scan flops), 0 errors.
- ``make x-check-top``: X CHECK PASS, 4,679 checks, no X or Z.
  ``make check-floorplan``: passes on run L's placement (that of run I).

15. B0 on top run L, on lane B0 attempt 5's views
=================================================

``make top-b0`` (4 threads, incremental reroute) on top run L's final
database, against B0's SDC, timed on lane B0 attempt 5's views, whose
abstract equals A0's; ECO scripts of commit 4fb5bd1 (a driver pin over
the limit stands for its net's loads; loads and drivers placed at their
pins; a repeater only where its rows have room).

=========  ==========================================  ==========  ===========  =======
Round      Edits                                       Setup SS    Hold SS/FF   Markers
                                                       (ps)        (ps)
=========  ==========================================  ==========  ===========  =======
8_b0       549 drivers to SLVT and 24 BUFx4 repeaters  +19.7       +17.2/+3.8   0
           for slew (3 left out for want of room);
           1 cell to LVT and 53 HB1 cells for hold;
           77 added, 548 resized, 0 moved
8_b0r2     26 drivers to SLVT, 8 repeaters, 2 HB1      +19.7       +17.2/+5.0   0
           cells; 10 added, 25 resized
=========  ==========================================  ==========  ===========  =======

Hold is read with B0's 10 ps of uncertainty. Cells: 42,369 against run
L's 42,282.

Whole run (``signoff run signoff/dle_top.toml -D rev=b0 -D
build_dir=build/dle_top_b0 -D sdc_dir=build/dle_top_b0/constraints -D
lane_dir=build/dle_lane_b0 -j 6 --record``, pending file of commit
bb09b46): SIGNOFF OPEN dle_top-b0, 28 passed; open: electrical, levels.
goals pass: ``b0_cells_changed`` 658 against run L (1.56% of 42,282,
limit 1,268); frozen passes (0 changes). Setup +19.7 ps and hold +5.0 ps,
the worst of the corners and modes, with B0's 10 ps of hold uncertainty;
port skew 45.9 ps (the frozen tree's); ir 0.515%; power 178.81 mW.
electrical: 7 pins over 70 ps at SS in each mode, worst ``b0_hold_50/Y``
at 85.5 ps and ``b0_hold_49/Y`` at 85.0 ps, HB1xp67 delay cells that the
first round put in front of bank 2's address pins after its slew step.
A probe session of the first round's database and parasitics reads them
at 99.4 and 98.8 ps, yet the second round's slew report did not list
them; why was not found. levels is open because lane B0's own run is.
