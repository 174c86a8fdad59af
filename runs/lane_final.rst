..
   ============================================================================
   lane_final.rst : dle_lane from placement to GDS, with its ECO stage
   ============================================================================

#####################################
Run record: dle_lane to GDS
#####################################

1. What ran
===========

``make lane-final`` on 8 threads, from an empty stage chain, on the flow
of commit 7928942 (run E): placement, clock tree, global route with
repair, detailed route with fill, the timing ECO stage
(``flow/stages/eco.tcl``), the final stage (database, DEF, netlist, SPEF,
figures) and GDS. Run E differs from run D (commit 9b2886f, kept below) in
two points: each chain now ends on the flop nearest its ``scan_out`` pin
(``nearest_flop`` had read the pin's found flag as its x), and the ECO
stage swaps the drivers of pins within 8 ps of the 100 ps slew limit to
SLVT. Timing in the flow is at SS and FF with the OCV derates and
uncertainty of the SDC; after routing it reads the extracted SPEF.

The ECO stage of run E ran with a draft of the stage whose only
difference from commit 7928942 lies in the branch that routes again, which
run E did not take. The stage was run again on commit 7928942; the lane's
abstract, its three timing views and ``final.clock`` came out identical
(same SHA-256).

2. Stages of run E
==================

=====================================  =========  =========  =========  =========
Figure                                 5_cts      6_grt      7_route    final
=====================================  =========  =========  =========  =========
Cells                                  40,955     44,590     44,590     44,590
Cell area (um2)                        6,313.7    6,683.0    6,683.0    6,683.0
Standard-cell utilisation              0.644      0.682      0.682      0.682
SLVT share of cells                    0.066      0.063      0.063      0.063
Worst setup, func, SS (ps)             -0.9       +10.2      +10.2      +10.2
Worst hold, func, SS (ps)              +9.9       +25.7      +23.0      +24.0
Worst hold, func, FF (ps)              -2.2       +8.8       +8.8       +8.8
Worst hold, shift, SS / FF (ps)        +20.2 / +5.2  --      --         +31.5 / +10.2
Router violations                      --         --         0          --
Stage time (s)                         156.1      405.0      810.3      66.6
=====================================  =========  =========  =========  =========

Global route left no overflow; detailed routing ended with no marker in
10.3 minutes. The ECO stage found no setup or hold miss, swapped 11 slew
drivers to SLVT, and routed nothing; two drivers near the limit
(``wire13233``, ``wire13192``) were SLVT already. The final stage measured
clock insertion 237.1 / 294.1 / 322.0 ps (least / mean / most) and skew
84.8 ps at SS; the top hangs each lane's clock pin by the mean.

``scripts/measure_final.tcl`` on the final database: hold cells 5,189,
528.1 um2, 7.90% of cell area (limit 8%); 484 data pins over 70 ps (worst
98.6 ps; B0, DR-9); no endpoint under B0's extra 5 ps of hold.

Whole sign-off run ``dle_lane-a0`` on run E, with the pending rows of run
D: SIGNOFF FAIL, 26 passed; routing and electrical failed only because
nothing failed under their pending rows any more (one rule each: "remove
the row"). The rows were removed and the run repeated (section 5).

3. Earlier runs of the day
==========================

Run D (commit 9b2886f): 44,512 cells, setup +2.2 ps at SS and hold +7.5
ps at FF in the final stage; one Metal Spacing marker on M2 at
``u_buf.g_buffer[1]`` (``net13140``); four data pins at 104 to 110 ps at
sign-off, all behind HB4 delay cells with about 5 fF of wire.

The ECO stage's routing branch was tried twice on a copy of run D's routed
database, outside make, on 4 threads. Routing only the touched nets (the
marker's net) stopped both times in the router's first pass with DRT-1231
on ``g_context[0].u_hash.previous_hash[63]``'s SE pin, about 110 um from
that net; the error ends the session. With every signal wire destroyed and
a new global route (commit 7928942), the stage routed in 30.4 minutes and
left one marker of the same kind at the same SRAM edge, on another net
(Metal Spacing on M2 at x = 77.531 um, ``net13223``); hold at FF fell from
+7.5 to +2.2 ps and setup read +8.5 ps. The marker sits where
``u_buf.g_buffer[1]``'s edge meets M2; run E, placed anew, has none there.


Run A (the flow of commit 5094e7c without its global-route margins and
its clean-up of ``scan_out``): routed with 0
violations in 13.7 minutes; the extracted layout read setup -7.3 ps
(TNS -16.3 ps) at SS and hold -1.5 / -3.0 ps at SS / FF in func, against
+0.0 and +4.7 ps at global route. Global route's repair then took margins
of 15 ps (setup) and 13 ps (hold).

The ECO stage was first written on the resizer. On the routed database
``repair_timing`` stopped with RSZ-0074 after ``global_route
-start_incremental``, crashed in buffer removal, and with both avoided
stopped with EST-0104 (inconsistent parasitics state), with the SPEF or a
new global route as parasitics alike. The stage was rewritten without the
resizer: SLVT swaps for setup and delay cells for hold. On a copy of run
A's routed database it took setup from -7.3 to +8.6 ps and hold at FF from
-5.3 to +4.9 ps, with 41 swaps and 348 delay cells, and routed clean in
four passes.

Run B (commit 5094e7c; func setup +6.5 ps, hold +7.5 ps at FF): whole sign-off of ``dle_lane-a0`` found 34 data
pins over 100 ps (worst 117.4 ps); global route then repaired slew before
its timing repair. Run C: 10 pins over (worst 104.7 ps), all behind hold
cells at the input pins; global route then repaired slew once more after
hold repair (commit 9b2886f).

An own STA of run E's final layout at SS, with its SPEF, against 60 ps on
every pin: the register clock pins are within it, but clock tree buffers
read up to 75.3 ps (``clkbuf_0_core_clk/A``, whose net the clock pin
drives, and ``clkbuf_4_10_0__30077_/A`` at 74.3 ps on a gated branch).
The ECO stage at 60 ps put repeaters on three of these nets and routed the
lane again; that run was stopped, since new lane views restart the top,
and the lane's ECO now judges clock nets against 100 ps
(``flow/dle_lane/eco_margins.tcl``). The nets are an open item.

4. Own checks on run E's final database
========================================

``make scan-flush-lane x-check-lane scan-break`` on run E's final
database::

    chain 0: 1847 flops, parity 1, 3697 bits compared, 0 errors
    chain 1: 1847 flops, parity 1, 3697 bits compared, 0 errors
    chain 2: 1847 flops, parity 1, 3697 bits compared, 0 errors
    chain 3: 1848 flops, parity 0, 3696 bits compared, 0 errors
    SCAN FLUSH PASS: 4 chains
    x check: lane_ready 258 cycles after release
    X CHECK PASS: 1530 port checks, no X or Z

The break test cut one scan input on chain 1, which then failed with 3,697
errors, and the other three chains passed.

5. Whole sign-off run after the pending rows were removed
=========================================================

``signoff run signoff/dle_lane.toml -j 4 --record`` on run E's layout, at
commit 7928942 with the lane's two pending rows removed::

    SIGNOFF PASS dle_lane-a0: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Figures of that run (``report.json``), func mode:

=====================================  =========  =========  =========
Figure                                 SS         TT         FF
=====================================  =========  =========  =========
Setup slack (ps)                       +10.2      +118.1     +171.2
Hold slack (ps)                        +24.0      +14.3      +8.8
=====================================  =========  =========  =========

Shift mode: setup +5,676.3 ps at SS, hold as in func. Clock: latency
272.0 ps, skew 80.6 ps, worst clock slew 38.7 ps. Power 34.04 mW on the
workload at TT (SRAMs 25.97 mW). Static IR drop 0.50% on VDD (3.53 mV),
0.40% on VSS. Wire length 305,058 um. Worst setup path at SS:
``g_context[1].u_walk.lane_select[15]`` to a clock gate's ENA; worst hold
at FF: ``g_context[1].u_walk.fail_slot[0]`` to
``u_buf.g_buffer[1].u_buffer.u_macro/addr_in[4]``.

6. Run F (commit 01e2cd3, second ECO round added)
=================================================

``make lane-final`` on 8 threads on the flow of commit 01e2cd3: each
clock gate with more than 24 registers copied per k-means cluster of its
registers (219 copies), a BUFx12f at the ``core_clk`` pin, and the ECO
stage judging clock nets against 60 ps. The first ECO round left setup
-7.0 ps, so a second round (``7_eco2``, Makefile of this record's commit)
ran on its database. The ECO stage file of commit 01e2cd3 made both
rounds; the later commit 27b0e2a only adds a revision's settings to it,
which A0 does not use, but make runs the lane's ECO rounds again on it.
The first round's log was lost when a stopped make started that round
again; its figures file stands.

=====================================  =========  =========  =========  =========  =========
Figure                                 5_cts      6_grt      7_route    7_eco      7_eco2
=====================================  =========  =========  =========  =========  =========
Cells                                  41,271     44,246     44,246     44,264     44,399
Cell area (um2)                        6,417.8    6,721.8    6,721.8    6,725.5    6,735.2
Worst setup, func, SS (ps)             -5.6       -3.1       -4.6       -7.0       +7.6
Worst hold, func, SS (ps)              +7.8       +23.4      +21.3      +11.8      +4.6
Worst hold, func, FF (ps)              -2.6       +4.9       +1.3       -0.6       -6.7
Router violations                      --         --         0          1          0
Stage time (s)                         154.6      327.0      811.7      1,364.5    about 1,250
=====================================  =========  =========  =========  =========  =========

Round 1 swapped 25 cells to SLVT for setup and 8 slew drivers, put 13
repeaters on clock nets over 60 ps and 5 delay cells, and routed every
signal net again. Round 2 swapped 44 cells to SLVT, 9 slew drivers, 8
cells from SLVT to LVT for hold (the mended ``lvt_twin``), put 9
repeaters and 126 delay cells, and routed again. Its worst setup path of
round 1 ended on a clock gate's enable: the gate copies stand at the
leaves and take their clock about 80 ps before the launching register.

Whole sign-off run ``dle_lane-a0 --record`` on the final files: SIGNOFF
FAIL, 26 passed; failed slack (hold -6.7 ps at FF and -1.3 ps at TT on 7
scan-input hops, worst ``g_context[0].u_hash.signature[33]`` to
``u_order.tracked[6]/SI``; setup +7.6 / +113.1 / +164.3 ps) and electrical
(7 pins over 100 ps, worst ``place9582/A`` 110.2 ps). Their pending rows
were written after the run started. Clock latency 297.4 ps, skew 79.6 ps,
port skew 42.0 ps, clock-pin slew 30.2 ps; 35.17 mW; IR 0.44%; drc, lvs,
equiv, rtl, gatesim (20 of 20) pass. The round-1 database's whole run read
setup -7.0 ps, hold -0.6 ps at FF and 9 pins up to 124.3 ps.

``make clock-report`` (``scripts/clock_report.tcl``) on the final layout:
1,538 clock nets, one over 60 ps at SS (``_30051_``, 66.4 ps, an ICGx1
output to its ECO repeater; run E: 75.3 ps); insertion 278.5 / 321.2 /
364.3 ps at SS, skew 85.8 ps; 173.3 / 196.3 / 232.3 ps at FF. ``make
measure``: hold cells 7.10% of cell area (tree 2,340, global route 2,278,
ECO rounds 131); placeable utilisation 68.6%; B0 would touch about 207
cells, 0.47%.

Each round's full reroute moves hold and slew by several ps; the fix is
an incremental ECO (``signoff/pending``).

7. Trials after run F
====================

Incremental ECO. ``flow/stages/eco.tcl`` gained ``ECO_REROUTE=touched``:
fillers removed and ``global_route -start_incremental`` before the edits,
unchanged cells locked around detailed placement, wires destroyed only on
the nets of new or moved cells and of the route stage's markers, then
``global_route -end_incremental`` and ``detailed_route``. The stage now
counts the cells it added, resized and moved against its start database.
The default stays ``full``, so make gives A0 the results above. On a copy
of lane run F's routed database, 6 threads, ``ECO_REROUTE=touched``:

=====================================  =========  =========  =========
Figure                                 7_route    round 1    round 2
=====================================  =========  =========  =========
Worst setup, func, SS (ps)             -4.6       -11.1      +5.5
Worst hold, func, SS / FF (ps)         +21.3 / +1.3  +10.2 / -2.7  +11.5 / -1.2
Touched nets (with wires)              --         36 (18)    14 (7)
Cells added / resized / moved          --         18 / 33 / 0  7 / 32 / 0
Router violations, final               --         0          0
=====================================  =========  =========  =========

Round 1 made the same edits as run F's first round (the same 25 setup
swaps, 8 slew swaps, 13 clock repeaters and 5 delay cells) and routed
them in three passes (314, 17, 0 violations), with no DRT-1231. Its setup
fell further than the full reroute's (-11.1 against -7.0 ps): the clock
repeaters move the arrival of their branches, and the hold and setup
decisions after them are taken on nets without parasitics. Round 2, on
round 1's extracted parasitics, mended setup to +5.5 ps and left hold at
-1.2 ps at FF; it took about 10.5 minutes, of which detailed routing about
8 (176, 10, 0 violations). A third round and a whole sign-off run are
still to do.

B0 on copies of lane run E (the B0 make rules of commit 27b0e2a, a test
copy with BUFx4 data repeaters, since BUFx12f repeaters could not be
legalised with every other cell locked, DPL-0036): 570 slew swaps, 60
repeaters, 1 hold swap, 9 hold cells, every signal net routed again, no
marker. Whole run ``dle_lane-b0``: SIGNOFF FAIL, 26 passed; frozen 7 of 7
(ports, logic, clock tree, placement, pins, pin order, outline); 640 cells
changed (69 added, 571 resized, 0 moved) against 1,337; hold -0.4 ps at
FF on 3 scan hops; 168 pins over 70 ps, worst 96.1 ps. The lane's B0 LEF
differs from A0's (an obstruction edge at x = 0.421 against 0.469 um),
which the B0 rules stop on. The top's first B0 round changed 1,342 cells
(of 1,360) before it was stopped in detailed route.

8. Run G (commit 3573fbd): incremental ECO rounds
=================================================

``make lane-final`` on 8 threads: lane run F's routed database (its
stages up to ``7_route`` were unchanged), then three ECO rounds with
``ECO_REROUTE=touched``, each on the last round's extracted parasitics,
the final stage and GDS. Rounds 1 and 2 repeated the trial of section 7
to the figure, at 8 threads against 6.

=====================================  =========  =========  =========  =========
Figure                                 7_route    7_eco      7_eco2     7_eco3
=====================================  =========  =========  =========  =========
Cells                                  44,246     44,264     44,271     44,277
Worst setup, func, SS (ps)             -4.6       -11.1      +5.5       +5.5
Worst hold, func, SS (ps)              +21.3      +10.2      +11.5      +19.4
Worst hold, func, FF (ps)              +1.3       -2.7       -1.2       +2.3
Cells added / resized / moved          --         18 / 33 / 0  7 / 32 / 0  6 / 0 / 0
Touched nets (with wires)              --         36 (18)    14 (7)     12 (6)
Router violations                      0          0          0          0
Stage time (s)                         811.7      570.2      571.5      598.5
=====================================  =========  =========  =========  =========

The three rounds added 31 cells and resized 65 against run F's routed
database, and moved none. Round 3 put 3 clock repeaters and 3 delay
cells. ``make clock-report``: 1,540 clock nets, two over 60 ps at SS
(``_30053_`` 65.0 ps and ``_30055_`` 60.9 ps, ICGx1 gate outputs to ECO
repeaters); insertion 270.8 / 310.7 / 349.1 ps at SS, skew 78.3 ps;
166.4 / 190.9 / 219.4 ps at FF; SRAM clock pins within -4.7 to +7.9 ps of
their targets. ``make measure``: hold cells 7.00% of cell area (tree
2,340, global route 2,278, ECO rounds 9); placeable utilisation 68.5%;
524 data pins over 70 ps, 1 endpoint under B0's extra 5 ps; B0 would
touch about 180 cells, 0.41%.

Whole sign-off run ``dle_lane-a0 --record`` on run G's final files, after
the pending rows of run F were removed (the first attempt failed only on
them: "nothing fails under the pending row"): SIGNOFF PASS, 28 checks
passed. Setup +5.5 / +112.6 / +154.5 ps (SS / TT / FF), hold +19.4 /
+8.7 / +2.3 ps, in both modes; clock latency 287.8 ps, skew 75.0 ps, port
skew 37.4 ps, clock-pin slew 36.1 ps; 35.16 mW; IR 0.43% (3.04 mV, limit
2%); drc, lvs, equiv, rtl and gatesim (20 of 20) pass.

``make scan-flush-lane x-check-lane`` on run G's final netlist: SCAN FLUSH
PASS, 4 chains (1,847 to 1,848 flops), 0 errors; X CHECK PASS, 1,530 port
checks, ``lane_ready`` 258 cycles after reset release.

9. B0 on lane run G (first attempt)
===================================

``make lane-b0`` at the flow of commit 117bfe5 and the make rules of
225d67d (4 threads, incremental reroute), on lane run G's final database
and parasitics, against B0's SDC (10 ps of hold uncertainty, 70 ps on
data nets). The first ECO round, ``8_b0``:

- slew: 623 drivers swapped to SLVT; 109 drivers not mended for want of
  an SLVT twin (flops), 29 already SLVT, one (``_55008_``) left because it
  drives a clock net of the frozen tree; then 70 BUFx4 repeaters;
- hold: 4 cells swapped to LVT, 35 HB1 delay cells;
- reroute: wires of 102 of the 207 touched nets destroyed, incremental
  global route, detailed route.

The detailed route began with 6,122 violations after its first pass
(lane run G's incremental rounds: 314), 473 after the next, and stopped
in the one after with DRT-1231: no access point on
``g_context[1].u_hash.end_mixed[50]$_DFF_P_/SE``, a pin no edit touched.
``signoff help closing`` gives the cure: destroy that pin's net's wires
too and route again. The stage does not do that yet, so B0 stops there;
no B0 figure exists for the lane, and top B0 has not run. The round's
edits are 627 resized cells (623 for slew, 4 for hold) and 105 added (70
repeaters, 35 delay cells): 732 of the lane's 1,328 (3%), before any cell
that legalisation moved. ``make measure`` had estimated 180 cells: it counted the
drivers of pins over 70 ps, while the ECO swaps every driver of a pin
over 62 ps (B0's 70 ps less the ECO's 8 ps slew margin). The script now
counts at 62 ps too: 761 drivers on lane run G, against the 762 that the
round met (623 swapped, 109 flops, 29 SLVT, one on the frozen tree).

10. B0 on lane run G, with the retry and a second round
======================================================

The lane's A0 ECO rounds were rerun first on the ECO script of commit
8ba2e86 (which adds the retry on DRT-1231): round 3's database equals
lane run G's to the byte (SHA-256 ``d4ed7836...``), so the final stage
and the views did not change. The three rounds were run again on the ECO
script of commit 17fa269 (the last change to ``flow/stages/eco.tcl``), in
a copy folder from lane run G's route stage (4 threads): each round's
database equals lane run G's to the byte (``e4793ddd...``,
``a7b0651e...``, ``d4ed7836...``).

``make lane-b0`` (4 threads, incremental reroute), B0 settings as named:

=========  ==============================  ==================================================
Attempt    Settings                        Outcome
=========  ==============================  ==================================================
2          commit 8ba2e86                  Stopped with DRT-1231 on
                                           ``g_context[1].u_hash.end_mixed[50]$_DFF_P_/SE``,
                                           then ran again with that pin's net (``net14719``)
                                           rerouted: routed, 0 markers. Setup -35.4 ps at SS
3          commit dd16659: repeaters       DPL-0036: ``b0_repeater_34`` and ``b0_repeater_65``
           beside weak drivers             could not be legalised at the die's south-west corner
4          commit 4e7f05e: a quarter of    Routed after one DRT-1231 retry, 0 markers; setup
           the way                         -35.8 ps at SS, hold +17.2 / +4.5 ps (SS / FF)
=========  ==============================  ==================================================

Each attempt edited 730 cells: 105 added (70 BUFx4 repeaters, 35 HB1
delay cells) and 625 resized (the round swapped 623 drivers to SLVT for
slew and 4 cells to LVT for hold; its count of resized cells is 625), none
moved: 1.65% of the lane's 44,277 cells
against 3% (1,328). The abstract equals A0's.

The setup miss is one endpoint, ``u_ingress.pin_beat[91]`` from the input
``in_bytes[1]`` through two A0 hold cells (HB4xp67). A0's slack there is
+48.5 ps. B0 swapped both hold cells to SLVT and put a repeater behind
each; legalisation among the locked cells moved the second repeater away
from its driver, so ``hold15419`` still drives 8.2 fF (108.8 ps of slew)
and the two repeaters add about 115 ps. Moving that hold cell beside its
load, instead of adding a repeater, is the next fix; not run.

Sign-off of attempt 4 (``signoff run signoff/dle_lane.toml -D rev=b0 -D
build_dir=build/dle_lane_b0 -D sdc_dir=build/dle_lane_b0/constraints -j 4
--record``, pending file of commit 0c5cbce): SIGNOFF FAIL dle_lane-b0, 27
passed; failed: electrical; open: slack (setup -37.3 ps, hold +4.5 ps).
goals pass: ``b0_cells_changed`` 730. frozen passes, 7 of 7 items. electrical: 70 pins over 70 ps at SS, 11 at
TT, 1 at FF, worst ``b0_repeater_65/A`` at 137.7 ps. The one round mends
slew on A0's parasitics; its new repeaters' and rerouted nets are timed
only after the route. The lane now gets a second round, as the top has
(commit of this record).

11. B0 attempt 5: repeaters only where there is room
====================================================

A second round on attempt 4's database (``make
LANE_B0_FINAL_SOURCE=8_b0r2 lane-b0``, in a copy folder) stopped in
legalisation (DPL-0036) on five repeaters by the pin band. A probe of
attempt 4 then placed each repeater against the place the round gave it:
the drivers of the worst pins sit at the die's south-west corner (for
example ``hold15419`` at (1.3, 1.9) um, its load 14 um east), the corner
is full, and legalisation among the locked cells put their repeaters at
about (29, 10) um, 30 to 36 um away; ``hold15419/Y`` went from 82.8 ps
in A0 to 137 ps. Attempt 4's 105 new cells moved 863.3 um in all.

Two trials of the round on a copy of the start (4 threads, not kept):

- Freeing every logic cell within 3 um of a new cell (4,443 cells) at
  legalisation: 4,548 cells legalised, 2,622.6 um of displacement, 1,242
  nets rerouted. Stopped before its route.
- Freeing only the logic cells under a new cell's box (93 cells), with
  weak drivers' repeaters a tenth of the way: 44 cells moved, and the
  repeaters still landed 34 to 36 um from their drivers; setup -18.2 ps
  at SS in the flow.

Attempt 5 (``make lane-b0``, ECO scripts of commit 4fb5bd1, 4 threads):
the round sums the free row area by 1 um bin (rows less cells, macros and
placement blockages) and puts a repeater in only where the area within 3
um of its place holds two of it. 38 of the 70 nets were left to their
drivers, swapped to SLVT; 32 repeaters went in, moved 451.2 um in all
(max 26.9 um). A driver pin over the limit now stands for its net's
loads (commit d8ef63f). The round routed after one retry on DRT-1231
(``8_b0.attempt1.log``); 67 cells added (32 repeaters, 35 HB1 delay
cells), 625 resized, 0 moved, 1.52% of 44,277; the abstract equals A0's.
Flow figures at SS: setup +15.6 ps, hold +16.9 / +4.7 ps (SS / FF) with
B0's 10 ps of uncertainty.

Whole run (``signoff run signoff/dle_lane.toml -D rev=b0 -D
build_dir=build/dle_lane_b0 -D sdc_dir=build/dle_lane_b0/constraints -j 4
--record``, pending file of commit f140a41): SIGNOFF FAIL dle_lane-b0, 27
passed; failed: slack; open: electrical. slack failed only on the row
``dle_lane-b0:slack``, under which nothing failed: setup is met. electrical: 134 pins over 70 ps at SS,
10 at TT, none at FF, worst ``b0_repeater_21/A`` at 119.8 ps and
``hold17391/Y`` at 119.7 ps. Against attempt 4, setup closes and the
worst slew falls from 137.7 to 119.8 ps, but the pins over 70 ps at SS
rise from 70 to 134: the drivers left alone stay over. The whole run
again with that row removed (pending file of commit dda04ed): SIGNOFF
OPEN dle_lane-b0, 28 passed; open: electrical, with the same figures.

The limit is A0's: on lane run G, ``make measure`` counts 524 data pins
over 70 ps, many of them in the full corner, and B0 can neither add cells
there nor move the locked ones. A0's ECO
mending data nets to B0's 70 ps less its margin before the lane is
frozen (DR-9) would leave B0 little to do; it rebuilds the lane from its
route stage and the top on its views, and was not run.

12. Lane run H: clock gates upsized in the ECO rounds
=====================================================

Two lane clock nets stayed over the tree's 60 ps in lane run G
(``_30053_`` 65.0 ps, ``_30055_`` 60.9 ps at SS): ICGx1 outputs, each a
wire to a repeater that an earlier round had put behind the gate. The ECO
stage (commit of this record) now steps a clock gate of a slow clock net
up in drive (ICGx1 to ICGx2, and on to ICGx5 if needed) before any
repeater goes in, frees it at legalisation, and routes its nets again. A
frozen tree (B0) keeps its masters.

Trial first: round 1 on a copy of lane run G's route stage (4 threads)
upsized nine ICGx1 gates to ICGx2 (``_55004_`` to ``_55011_`` and
``_55030_``) and put 4 clock repeaters where run G's round 1 put 13.

Global route at 55 ps (trial, not kept). To leave B0 fewer data pins
over 70 ps (DR-9), the lane's global-route repair was set to 45% under
the 100 ps limit (55 ps) in place of 35% (65 ps). The stages up to the
tree ran again and gave lane run G's tree database to the byte (MD5
``a77e2e54...``). At global route, repair_design found 2,074 slew
violations (run G: 438) and put 2,702 buffers in 1,456 nets (run G: 676
in 388); repair_timing reached +15.3 ps, and after 2,297 hold buffers and
legalisation the stage read setup -27.1 ps at SS (TNS -100.4 ps) and hold
-6.2 ps at FF, with 46,311 cells (run G: -3.1 ps, -11.3 ps, +4.9 ps,
44,246 cells). The worst path runs from ``u_result.head[2]`` through a
45-load select's buffer tree, which the tighter repair split into more
stages. The route stage refuses setup below -20 ps, so the lane was not
routed; the change was taken back, and lane run H starts from lane run
G's route stage.

Lane run H (``make lane-final``, 8 threads, files of commit 3f92228):
lane run G's stages up to ``7_route`` (unchanged: their stamps and
databases are run G's), then three incremental ECO rounds and the final
stage.

=====================================  =========  =========  =========  =========
Figure                                 7_route    7_eco      7_eco2     7_eco3
=====================================  =========  =========  =========  =========
Cells                                  44,246     44,255     44,256     44,256
Worst setup, func, SS (ps)             -4.6       -8.3       +5.4       +5.4
Worst hold, func, SS (ps)              +21.3      +10.1      +20.7      +20.7
Worst hold, func, FF (ps)              +1.3       -2.8       +5.7       +5.7
Cells added / resized / moved          --         9 / 42 / 8  1 / 32 / 0  0 / 0 / 0
Clock gates upsized, clock repeaters   --         9, 4       0, 0       0, 0
Router violations                      0          0          0          0
Stage time (s)                         811.7      590.2      586.5      152.6
=====================================  =========  =========  =========  =========

The eight moved cells are upsized gates, which legalisation placed beside
their old places. Round 1 of an earlier start of this run stopped with
STA-0341 (incomplete command at end of file): the ECO script was edited
while the round read it, and the round was run again from its start.

``make clock-report-lane``: PASS, 0 of 1,522 clock nets over 60 ps at SS,
worst ``core_clk_root`` at 57.5 ps (run G: 2 of 1,540, worst 65.0 ps);
all 1,521 clock drivers LVT. Register insertion 251.7 / 310.1 / 349.2 ps
(min / mean / max) at SS, skew 97.5 ps (run G: 270.8 / 310.7 / 349.1 ps,
78.3 ps): the upsized gates' registers arrive up to 19 ps earlier. The
lane's timing views change with it (arcs of the gated port registers by
up to 17 ps), so the top is built again from its floorplan.

``make measure`` (lane): hold cells 7.00% of cell area (tree 2,340, global
route 2,278, ECO rounds 6); placeable utilisation 68.4%; 522 data pins
over 70 ps and 3,737 over 62 ps at SS, worst 95.5 ps; B0 would touch 754
cells, 1.70%. ``make scan-flush-lane x-check-lane``: SCAN FLUSH PASS, 4
chains, 0 errors; X CHECK PASS, 1,530 port checks.

Whole run ``signoff run signoff/dle_lane.toml -j 4 --record`` on run H:
SIGNOFF PASS dle_lane-a0, 28 passed. Setup +5.4 / +113.1 / +155.2 ps (SS
/ TT / FF), hold +20.7 / +11.3 / +5.7 ps, both modes; port skew 42.9 ps at
SS (0 of 549 port registers over 50 ps); clock-pin slew 36.0 ps; data
slew worst 95.5 ps against 100 ps; IR 0.434% (3.04 mV); 35.16 mW; drc,
lvs, equiv, rtl and gatesim (20 of 20) pass.

13. B0 attempt 6 on lane run H: drivers upsized in place
========================================================

``make lane-b0`` (4 threads, ECO scripts of commit 3f92228) on lane run
H's final database. New in the round: a driver still over 70 ps after
its SLVT swap steps up one size (up to three steps) where the free sites
to its right take the wider cell, so that it keeps its place, and hold
cells for an SRAM's pin go in front of the buffer that drives it.

The round swapped 618 drivers to SLVT for slew, upsized 19 drivers in
place (15, then 4), and found no room to upsize 96 others; 23 repeaters
went in and 33 nets had no room for one; 5 cells went to LVT and 24 HB1
cells went in for hold. It routed after one retry on DRT-1231
(``g_context[1].u_hash.end_mixed[50]$_DFF_P_/SE``, as in attempt 2); 0
markers; 988.1 s. 47 cells added, 632 resized, 0 moved: 679, 1.53% of
lane run H's 44,256 (limit 1,328). The abstract equals A0's. Flow figures
at SS: setup +15.0 ps, hold +17.1 / +5.1 ps (SS / FF), with B0's 10 ps of
uncertainty.

Whole run (``make signoff-lane-b0 THREADS=4``: ``signoff run
signoff/dle_lane.toml -D rev=b0 -D build_dir=build/dle_lane_b0 -D
sdc_dir=build/dle_lane_b0/constraints -j 4``, pending file of commit
a471eaf): SIGNOFF OPEN dle_lane-b0, 29 passed; open: electrical. frozen
passes, 7 of 7 items, 0 changes; goals pass (``b0_cells_changed`` 679).
Setup +15.0 / +119.4 / +156.4 ps (SS / TT / FF), hold +17.1 / +8.5 / +5.1
ps, both modes. electrical: 114 pins over 70 ps at SS (attempt 5: 134),
5 at TT (10), none at FF; worst ``b0_repeater_13/A`` at 110.7 ps and
``hold17391/Y`` at 110.4 ps (attempt 5: 119.8 ps).

Attempt 6 is the third kind of B0 fix that leaves pins over 70 ps in the
lane's full south-west corner: repeaters legalised where they fell
(attempt 4, 70 pins, setup -37.3 ps), repeaters only where there is room
(attempt 5, 134 pins), and drivers upsized in place (attempt 6, 114
pins). Each is held back by the same cause: A0 leaves 522 data pins over
70 ps (lane run H, ``make measure``), and the rows round them are full.
A0 repair to 55 ps at global route cost 27.1 ps of setup (section 12).

14. B0 attempt 7 on lane run H: neighbours displaced (trial)
============================================================

Trial of the ECO script of commit 4aebf06 with ``shift_neighbours_um
5`` set for the lane in B0's margins (the committed margins leave it at
0), 4 threads, on lane run H's final database, in a folder of its own.
Data cells within 5 um of a new or upsized cell were left unlocked
around legalisation, so that a repeater could take a place beside its
driver and a driver could grow where it stood; registers, clock-net
cells, SRAMs and taps stayed locked. The room checks looked 5 um round
instead of 3 um.

The round swapped the same 618 drivers to SLVT; 7,891 cells were
unlocked; legalisation moved 442 of them (total displacement 1,992.7
um, largest 30.6 um; attempt 6: 320.2 um). 885 of 927 touched nets were
rerouted, after one retry on the same DRT-1231 pin as attempt 6. 42
cells added, 631 resized, 442 moved: 1,115 (2.52%, limit 1,327). Flow
figures at SS: setup -3.9 ps (TNS -25.9 ps), hold +17.0 / +2.0 ps (SS /
FF). On its final database, ``report_check_types -max_slew`` with 70 ps
gave 326 pins over at SS (attempt 6: 114), worst ``wire15147/A`` at
135.7 ps; most are hold cells' outputs and the inputs of the lane's
port registers, whose wires the displaced cells lengthened. No sign-off
run was made.

Why the places had no room: the slow nets run to the SRAM pins of
``u_buf.g_buffer[1].u_buffer.u_macro`` (x 77.5 to 110.8 um, y 13.0 to
59.8 um), whose placement blockage reaches to x 75.5 um. A repeater two
thirds of the way to such a pin falls beside the blockage, where the
logic column between the two buffer SRAMs (x 36.3 to 75.5 um) is full.
That is the south-west corner named in sections 11 and 13.

Attempt 7 is the fourth kind of B0 fix that misses; the item stays open
with attempt 6's figure (114 pins, 110.7 ps). The setting stays at 0.

15. The 114 pins that B0 leaves, by place and driver (analysis)
===============================================================

Read from the clean run's sign-off of ``dle_lane-b0`` (commit 4aebf06,
``timing/func/SS/max_slew.rpt``: 114 pins over 70 ps at SS) and its
final database, by an OpenROAD session that looked up each pin's cell,
the net's driver and its place. None of the 114 nets reaches an SRAM
pin. The lane's outline is 111.9 by 155.5 um; the buffer SRAMs stand at
y 13.0 to 59.8 um, and below them runs the band of pin registers.

==============================  =====  ===========================================
Place of the pin                Pins   Drivers
==============================  =====  ===========================================
Pin band (y under 13 um)        65     28 HB4xp67 hold cells, 21 SDFHx1, 8 BUFx3,
                                       6 BUFx2, 1 BUFx4f, 1 NOR2x2
Middle column (x 34 to 70 um)   20     16 SDFHx1, 3 BUFx12, 1 NOR2x2
Beside ``u_buf.g_buffer[1]``    29     12 from one BUFx10 (``place12825``, 46
(x from 70 um)                         pins), 10 BUFx2, 6 SDFHx1, 1 BUFx4
==============================  =====  ===========================================

By driver: 43 SDFHx1 scan flops (no SLVT twin; the upsize to SDFHx2
found no free sites beside them), 28 HB4xp67 hold cells (no larger
size), 16 BUFx2, 12 BUFx10, 8 BUFx3, 3 BUFx12, 2 NOR2x2, 1 BUFx4f, 1
BUFx4. By distance from driver to pin: 45 under 5 um, 16 from 5 to 10
um, 31 from 10 to 20 um, 22 over 20 um. The 45 near pins are slow for
their driver's weakness and their fan-out, not for wire.

This corrects the cause given before (sections 13 and 14): the slow nets
do not run to the buffer SRAM's pins; 65 of the 114 pins lie in the pin
band, where the hold cells that A0's route stage put in front of the
port registers and the port registers' own SDFHx1 outputs drive them.
The fix lies in A0: room in the pin band for B0's repeaters and larger
flops, or port registers of a larger size there, or A0 hold cells that
drive their loads under 70 ps. No run was made on it.

16. B0 attempt 8: repeaters that look for room along their line (trial)
=======================================================================

Trial of the ECO script with two options that commit 7f14b6a does not
have (``repeater_search_um`` and ``weak_driver_reach_um``, both 6 um,
set in a copy of B0's margins), 4 threads, on the clean run's lane A0
final database (commit 4aebf06, equal to lane run H), in a folder of its
own. A repeater whose place has no room goes to the nearest point with
room on the line from its driver to its loads, within 6 um; a weak
driver's repeater (HB, SDFHx1, BUFx2, BUFx3) goes no further than 6 um
from it, where attempt 6 put such repeaters 18.7 to 24.3 um away
(section 15).

The round swapped the same 618 drivers to SLVT, put 36 repeaters
(attempt 6: 23) and 24 HB1 cells; 116 repeaters found no room (attempt
6: 129); 60 added, 632 resized, 0 moved. A partial sign-off (``signoff
run signoff/dle_lane.toml -D rev=b0 ... --only electrical,slack``): 95
pins over 70 ps at SS (attempt 6: 114), 9 at TT, worst
``b0_repeater_18/A`` at 117.0 ps; setup -27.5 ps at SS, from
``in_bytes[1]`` to ``u_ingress.pin_beat[91]``, whose two HB4xp67 hold
cells each got a repeater (+5.4 ps in A0). Hold +4.9 ps.

A second trial added a third option, ``repeater_min_slack_ps`` 50: no
repeater on a net whose worst setup slack is under 50 ps. It did not act
on that path: an OpenSTA session on the A0 database read the path's
slack through those nets at 43.0 ps after the first reading of the
constraints and 49.5 ps after the modes were read again, as the round
does, so the round saw it at or near 50 ps. The trial was stopped at its
detailed route; its repeaters were those of the first trial.

The three options are committed off. Attempt 8 is the fifth kind of B0
fix; it moves 19 pins and breaks setup, so the item stays open with
attempt 6's figure. Section 15 gives the cause, which lies in A0.

17. B0 attempt 9: the room search alone (trial)
===============================================

The same trial as attempt 8 with only ``repeater_search_um 6`` set (no
reach limit for weak drivers, no slack guard), commit 30c6b7e's ECO
script, 4 threads, on the clean run's lane A0 final database. The round
swapped 618 drivers to SLVT and put 35 repeaters (21 found no room) and
24 HB1 cells; 59 added, 632 resized, 0 moved. A partial sign-off
(``--only electrical,slack``): 105 pins over 70 ps at SS, 10 at TT,
worst ``b0_repeater_18/A`` at 125.1 ps; setup -28.9 ps at SS on the path
from ``in_bytes[1]`` to ``u_ingress.pin_beat[91]``, whose hold chain got
two repeaters again. Hold +5.1 ps.

The search finds places for repeaters that attempt 6 left out, but the
ones on the input paths' hold chains cost that path its 5.4 ps of setup,
and the chains' HB4xp67 cells still drive their repeaters at 117 to 125
ps. The setting stays off for the lane; B0's margins set it for the top
alone (``runs/top_final.rst``, section 21).

18. A0 trial: slew repaired again after legalisation at global route
====================================================================

Section 15 puts the cause of B0's 114 pins in A0. This trial asked
whether A0's global route stage leaves them. An OpenROAD session read
the data-pin slews at SS in mode ``func`` on lane run H's ``6_grt``
database (global routes' parasitics) and on its final database (its
SPEF). The final database has 390 data pins over 70 ps in that mode; 140
of them were over 70 ps at global route already, 75 at 65 to 70 ps and
148 at 60 to 65 ps. At global route, 165 pins read over 70 ps, 105 of
them in the pin band, behind 51 HB4xp67 hold cells, 43 BUFx2, 29 SDFHx1
and 23 BUFx10. The stage's second repair had found 26 pins over its 65
ps; the legalisation that followed displaced cells by 9,537 um in all and
25.8 um at most.

The trial (4 threads, from lane run H's ``5_cts`` database, in a folder
of its own; not committed) repeated the repair and the legalisation
twice at the end of the stage. Its first steps gave run H's figures
(438 slew violations, 676 buffers; 2,278 hold buffers; 26 violations;
25.8 um).

==========================================  ===============================================
Variant                                     Result
==========================================  ===============================================
Two passes of ``repair_design`` and         Pass 1: 165 violations, 90 cells resized, 118
legalisation                                buffers; pass 2: 41. Setup -3.1 ps (run H: -3.1),
                                            hold -20.9 ps at FF (run H: +4.9): the repair
                                            resized hold cells into BUFx2 (``hold17372``,
                                            ``hold15421`` from ``in_data[3]``)
Hold cells ``set_dont_touch`` in the        RSZ-3006, no buffer inserted on ``_05119_``;
passes                                      stage stopped
Hold cells' masters restored after the      80 hold cells restored; 82 hold cells still
repair, then a BUFx4 a quarter of the way   drove a pin over 65 ps; DPL-0036 on 10 cells
to the loads of each slow hold cell         (``u_ingress.queue[2][108]``,
                                            ``u_ingress.pin_beat[132]``, ...); stage stopped
The same with BUFx2                         DPL-0036 again; stage stopped
==========================================  ===============================================

Density of lane run H's final placement, standard cells without fillers
and taps, in 10 um bins: the pin band (y under 10 um) is 80 to 91% full
from x 0 to 60 um and 48 to 71% east of it; the middle column reaches
86%. Under y 12 um lie 1,338 HB4xp67 cells and 1,145 SDFHx1 cells. A
trace of the final netlist from the 425 input ports through buffers and
delay cells finds 789 of the lane's 4,599 HB cells directly behind them:
two behind each of 384 ports, one behind 21.

The chains come from the input budget, not from the tree. The inputs have
0 ps of minimum delay after the clock arrival nearest the mean of all
registers, and the 351 ``u_ingress.pin_beat`` registers arrive at FF at
195.8 ps on average (at most 219.3 ps) against a mean of 190.5 ps over
all 7,389 registers. Hold uncertainty, the repair's margin and the
flops' hold time then ask for two HB4xp67 cells on nearly every input.

The band has no room for a repair after legalisation, in A0 as in B0.
Moving one delay cell of each input chain to the top would add about 163
um2 of hold cells there (four lanes, about 400 inputs each, HB4xp67 at
0.102 um2) to the top's 6,394 um2, whose hold cells already take 8.70%
against a 10% limit; the top-to-lane hold of flat timing (+13.6 ps at FF
in A0) leaves no slack to take the chains away without that. What
remains is a lane minimum input budget together with the top's lane
clock pins scheduled earlier, or a taller pin band, which the lane's
outline goal does not allow. Neither was run. Attempt 10 is the sixth
kind of fix that misses; the item stays open with attempt 6's figure.

19. B0 attempt 11: cells pushed along their rows (trials)
=========================================================

Trials of a new ECO option, ``row_push_um``, on the release run's lane
A0 final database (equal to lane run H's), 4 threads, each in a folder
of its own, with B0's margins and the option set for the lane. Where a
driver's next size or a repeater finds no free sites, plain placed data
cells of the row (no register, clock-net cell, tap or macro) are pushed
along it, within the given distance, until the sites are free. The cell
then takes those sites exactly, so legalisation leaves it in place.
Pushed cells count as moved. Each trial was judged by a partial sign-off
run (``--only electrical,slack``).

==========================================  =======  ==========  ========  =======  ===================
Trial                                       Pins SS  Worst (ps)  Setup     Hold FF  Added/resized/moved
==========================================  =======  ==========  ========  =======  ===================
Release run's B0 round (attempt 6 method)   114      110.7       +15.0     +5.1     47 / 632 / 0
11a: 3 um, repeaters at area-judged places  89       111.0       +18.5     +5.0     53 / 639 / 57
11b: 3 um, repeaters at pushed sites only   73       99.8        +16.3     +5.1     42 / 638 / 80
11c: 6 um, one round                        51       98.4        +19.9     +5.1     58 / 638 / 175
11c: 6 um, second round                     19       99.8        +19.9     +5.1     7 / 35 / 41 more
11d: 6 um, pushed both ways, two rounds     24       98.7        +17.6     +5.1     --
11e: 10 um, both ways, two rounds           3        79.3        +4.3      +5.1     --
11e: third round                            6        79.3        +20.0     +5.1     1 / 5 / 18 more
==========================================  =======  ==========  ========  =======  ===================

Setup and hold are sign-off's at the worst corner, except the second
and third rounds' counts of changed cells, which are the flow's against
the round's start. In 11a, ``b0_repeater_17`` behind ``hold17391`` went
to a place that the area bins judged free and was legalised 20 um away
(to x 23.2, y 10.3 um), where its HB4xp67 driver read 111.0 ps; 11b and
later place repeaters only at sites that they free themselves. Upsizing
stayed at 32 drivers in every trial: the SDFHx1 port registers stand
beside other registers, which never move.

After 11e's two rounds, 3 pins remain over 70 ps at SS and 1 at TT:
``wire17776/A`` at 79.3 ps, on a 51 um wire from ``wire17777`` (BUFx4f,
x 95.7, y 61.8 um) down the east edge past ``u_buf.g_buffer[1]`` to
``wire17776`` (x 110.3, y 9.5 um). The repeater's point lies over the
SRAM, with no row within 10 um, and BUFx4f has no next size in the ECO's
ladders. ``hold15395/A`` reads 70.25 ps. The third round moved 18 cells
and left 6 pins, among them ``timeout[11]$_DFF_P_/D`` at 75.0 ps.

The moved cells break B0's own configuration. A partial sign-off run
(``--only frozen,goals``) on 11e's two rounds read frozen FAIL:
``placement`` 294 changes (``_30094_`` was at x 2.97 um, is at 2.70 um,
and 293 more), since ``signoff/rev/dle_lane-b0.toml`` keeps
``placement``, which allows no start cell to move. B0's cell count read
1,049 (81 added, 674 resized, 294 moved; 2.37%, limit 1,327). The
requirements let B0 move standard cells within its 3%; the configuration
is stricter than that. Using the push needs the ``placement`` item taken
out of ``keep`` and the SRAMs' places shown unchanged by an own check
instead, then a make run of both B0 levels; none of that was done.

The option is not committed. Its code is kept as
``runs/lane_b0_attempt11.patch``, a change of ``flow/stages/eco.tcl``
against commit 2fe6dd0, used with B0's margins and ``set row_push_um
10`` for the lane, and ``LANE_B0_FINAL_SOURCE=8_b0r2``. Attempt 11 is
the seventh kind of fix; the item stays open with the release run's
figure, and 3 pins is the best figure of a trial, which B0's frozen
placement does not allow as configured.
