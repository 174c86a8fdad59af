..
   ============================================================================
   clean_run.rst : make signoff from a clean checkout
   ============================================================================

##############################################
Run record: make signoff from a clean checkout
##############################################

1. What ran
===========

``make -j 2 signoff THREADS=8`` in a fresh clone of commit 4aebf06, with
an empty build folder, on the 15-core machine: ten steps
(``scripts/signoff_step.sh``), each with its log and result in
``build/signoff-logs``. B0's stages run on 4 threads, as ``mk/b0.mk``
pins them. The run began at 18:32 UTC; its last sign-off step ended at 22:32.

At 21:51, while the run went on, newer commits were pulled into the
clone's working tree and ``make pictures`` was started there. Its
sub-make and the running ``own-checks-b0`` step found the ECO script
changed and began to rebuild: the lane's three A0 ECO rounds ran again
on the ECO script of commit e74aeb7 and gave the same databases to the
byte (``7_eco`` 967ef7ce, ``7_eco2`` fbc57443, ``7_eco3`` 77be9d95), and
a rebuild of the lane's B0 round was stopped before it wrote anything.
The working tree went back to commit 4aebf06, the stages' input stamps
were computed again from its files (no stamp then changed), and the
``own-checks-b0`` step, which had been stopped, was run again alone
with ``scripts/signoff_step.sh`` at 22:27. The ``signoff-top-b0`` step
had read its inputs before the pull and ran through.

===============  =============  ======  ============================================================================
Step             Started (UTC)  Result  Figures
===============  =============  ======  ============================================================================
build-lane       18:32          pass    lane to GDS and views, 45 min
signoff-lane     19:17          pass    SIGNOFF PASS dle_lane-a0, 28 checks
build-lane-b0    19:26          pass    B0 round and final, 34 min
signoff-lane-b0  20:00          fail    SIGNOFF OPEN dle_lane-b0, 28 passed; open: electrical
build-top        19:17          pass    top to GDS, 82 min
signoff-top      20:39          pass    SIGNOFF PASS dle_top-a0, 29 checks
own-checks-a0    20:39          fail    top clock report: 2 nets over 60 ps; the rest pass
build-top-b0     21:12          pass    two B0 rounds, final, GDS, 38 min
signoff-top-b0   21:50          fail    SIGNOFF FAIL dle_top-b0, 27 passed; failed: record; open: electrical, levels
own-checks-b0    22:27 (again)  fail    top clock report: 2 nets over 60 ps; the rest pass
===============  =============  ======  ============================================================================

The lock check is not applicable in the clone, which has no
specification lock beside it; every other check ran.

2. Against earlier runs
=======================

Every database of the lane's A0 build, its Liberty of each corner and its
abstract equal lane run H's to the byte (MD5 of ``final.odb``
77be9d95, the ECO rounds 967ef7ce, fbc57443, 77be9d95); only the GDS
differs, in its date. The top's databases from synthesis to placement
equal top run M's; from the tree stage on, the databases differ in bytes
but write the same DEF (``5_cts``), and every stage's figures equal run
M's (``7_eco`` to ``7_eco3`` and ``final``). This build is "top run N".
Its ECO script (commit 4aebf06) puts A0's hold cells for an SRAM pin in
front of the pin's buffer where it has one (one of six, ``eco2_hold_8``;
the other five pins have no lone buffer or delay cell in front of them) and does not step up a
repeater already at BUFx24: rounds 2 and 3 gave run M's figures.

The lane's B0 equals lane B0 attempt 6 in every figure (679 cells, 114
pins over 70 ps at SS).

Stage times, top run N (s): floorplan 8.8, global placement 364.1,
placement 22.9, tree 492.5, global route 1,193.7, route 752.8, ECO rounds
653.5, 600.3 and 568.9, final 81.4. Lane: 5.3, 97.3, 20.9, 156.7, 291.5,
819.2, 479.8, 442.6, 111.6, 75.0; lane B0 round 932.8, final 83.1.

3. A0
=====

Sign-off, both levels: setup +5.4 / +113.1 / +155.2 ps (lane, SS / TT /
FF) and +26.3 / +148.0 / +205.5 ps (top); hold +20.7 / +11.3 / +5.7 and
+17.7 / +12.2 / +5.3 ps; port skew 42.9 and 47.7 ps at SS; ir 0.434% and
0.494%; power 35.16 and 178.67 mW; drc 0 and lvs pass at both.

Own checks of A0 (``make own-checks-a0``): the clock report fails on the
top, 2 of 1,706 clock nets over 60 ps at SS (``eco_repeater_net_0`` 62.7
ps at bank 3's clock leaf, ``eco_repeater_net_3`` 61.6 ps); the lane's
passes (0 of 1,522). ``make measure``: hold cells 7.00% (lane) and 8.66%
(top) of cell area; SLVT 6.4% and 8.4%; data pins over 70 ps 522 and
192. Floorplan check passes at both levels. Flat timing met in all four
sessions: setup +5.4 ps (SS func), hold +5.3 ps (FF func), top-to-lane
hold +13.6 ps and lane-to-top hold +12.8 ps at FF. Scan flush: 4 lane
chains, 0 errors; 21 top chains, 0 errors; four-state check passes (1,530 lane port checks, 4,679 top checks).

4. B0
=====

Lane B0 (``make lane-b0``, one round, ECO script of commit 4aebf06 on
the B0 path of lane B0 attempt 6): 618 drivers to SLVT, 19 upsized in
place, 23 repeaters, 24 HB1 cells, 5 cells to LVT; 47 added, 632 resized,
0 moved (679, 1.53%). Sign-off: SIGNOFF OPEN, 28 passed; frozen passes
(7 items, 0 changes); setup +15.0 / +119.4 / +156.4 ps and hold +17.1 /
+8.5 / +5.1 ps with 10 ps of hold uncertainty; electrical open, 114 pins
over 70 ps at SS (worst ``b0_repeater_13/A`` 110.7 ps), 5 at TT.

Top B0 (``make top-b0``, two rounds on the lane's B0 views): round 1, 14
repeaters, 81 HB1 cells, 14 cells to LVT, 95 added and 564 resized;
round 2, 22 drivers to SLVT for slew, 1 repeater. Sign-off: SIGNOFF
FAIL, 27 passed; frozen passes (7 items, 0 changes; 96 added, 586
resized, 0 moved: 682, 1.60% of 42,555, limit 1,276); setup +25.4 /
+144.7 / +202.6 ps, hold +16.0 / +9.6 / +5.1 ps; port skew 47.5 ps;
electrical open, 9 pins over 70 ps at SS (worst ``scan_out[13]`` 96.9
ps), 1 at TT and FF; levels open with the lane's B0; record fails,
``b0_cells_changed`` 682 against 658 in ``runs/signoff.csv`` (within
13.2 allowed), a figure of an earlier whole B0 run of the top.

Own checks of B0: the clock report passes in the lane (worst 57.4 ps)
and fails at the top, 2 nets over 60 ps (62.4 and 62.2 ps: the frozen
tree keeps A0's two). Flat timing with 10 ps of hold uncertainty met in
all four sessions: setup +15.0 ps (SS func), hold +5.1 ps (FF func),
top-to-lane hold +6.0 ps and lane-to-top hold +8.1 ps at FF. Scan flush on the B0 netlists: 4 lane chains, 0 errors; 21 top chains, 0 errors; four-state check passes (1,530 lane port checks, 4,679 top checks). The step fails on the top's clock report alone; it ended at 23:25.

5. Hand-off
===========

``make handoff`` in the same clone: ``make handoff-a0`` at 21:20 and the B0 halves at 21:36 and 21:51;
33 or 34 files a level and revision, 134 in all, each folder with its
MANIFEST. The hand-off sessions'
setup and hold at SS, TT and FF equal the sign-off runs' to 0.1 ps at
both A0 levels. ``runs/timing_excerpts.rst`` (``make timing-excerpts``)
gives the three worst paths of each functional report.

6. The second run: commit 7f14b6a in the same clone
===================================================

``make -j 2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the clean run's
clone, its working tree checked out at commit 7f14b6a, with the clean
run's build folder. Make rebuilt each stage whose input stamps changed:
the lane's three A0 ECO rounds (the ECO script changed), with every
later lane stage, view and sign-off run; the lane's B0; the top's three
A0 ECO rounds (its ECO margins changed), final stage and GDS; the top's
B0; and every own check. Stages up to each level's route stage were not
run again. No fresh clone of commit 7f14b6a was built. The run began at
00:21 UTC and its last sign-off step ended at 03:15.

===============  =============  ======  ============================================================================
Step             Started (UTC)  Result  Figures
===============  =============  ======  ============================================================================
build-lane       00:21          pass    three ECO rounds again (488.9, 510.7, 149.1 s), final, views
signoff-lane     00:42          pass    SIGNOFF PASS dle_lane-a0, 27 passed
build-lane-b0    00:54          pass    B0 round (1,060.8 s) and final
signoff-lane-b0  02:28          fail    SIGNOFF OPEN dle_lane-b0, 27 passed; open: electrical
build-top        00:42          pass    three ECO rounds (862.8, 733.4, 666.0 s), final, GDS
signoff-top      01:23          pass    SIGNOFF PASS dle_top-a0, 28 passed
own-checks-a0    01:32          pass    every own check of A0
build-top-b0     01:56          pass    two B0 rounds (1,081.7, 1,027.5 s), final, GDS
signoff-top-b0   02:37          fail    SIGNOFF OPEN dle_top-b0, 27 passed; open: electrical, levels
own-checks-b0    02:34          pass    clock reports, flat timing, scan flush, four-state check of B0
===============  =============  ======  ============================================================================

With ``--record`` each whole run wrote its figures to the clone's
``runs/signoff.csv``, which is committed; its record check is then not
applicable. The lock check is not applicable in the clone.

Against earlier runs: every lane ECO round's database and the lane's
final database equal the clean run's to the byte (``final.odb``
77be9d95). The lane's B0 has the clean run's figures (47 added, 632
resized, 0 moved; setup +15.0 ps; 114 pins over 70 ps at SS). The top's
ECO rounds and final database equal top run O's to the byte (the trial
of ``runs/top_final.rst``, section 20): this build is "top run P". The
top's B0 has the figures of the B0 trial on top run O.

A0. Sign-off of the top: setup +26.3 / +150.0 / +206.0 ps (SS / TT /
FF), hold +16.8 / +12.2 / +6.2 ps, shift setup +388.0 ps at SS; port
skew 48.4 ps at SS (limit 50); worst data pin ``scan_out[12]`` 86.3 ps
(limit 100); ir 0.492%; power 178.69 mW; drc 0 and lvs pass; 42,614
placed cells. The lane's sign-off has the clean run's figures. Own
checks of A0 all pass: the top's clock report reads 0 of 1,709 clock
nets over 60 ps at SS, worst ``clknet_4_7__leaf_core_clk_root_regs`` at
53.6 ps (bank 3's clock leaf net 51.8 ps); the lane's 0 of 1,522, worst
57.5 ps. ``make measure`` on the top: hold cells 8.70% of cell area,
SLVT 8.4%, 179 data pins over 70 ps, worst 81.7 ps on the flow's
parasitics, and 568 cells (1.33%) that B0 would touch. Flat timing met in
all four sessions: setup +5.4 ps (SS func), hold +5.7 ps (FF func),
top-to-lane hold +13.6 ps and lane-to-top hold +12.8 ps at FF. Floorplan
check, scan flush (4 lane and 21 top chains, 0 errors) and four-state
check pass.

B0. Lane: SIGNOFF OPEN, 27 passed; frozen passes (7 items, 0 changes);
679 cells changed (1.53%, limit 1,327); setup +15.0 ps and hold +5.1 ps
at the worst corners; electrical open, 114 pins over 70 ps at SS (worst
``b0_repeater_13/A`` 110.7 ps), 5 at TT. Top: SIGNOFF OPEN, 27 passed;
frozen passes (7 items, 0 changes); ``b0_cells_changed`` 655 (1.54% of
42,614; limit 1,276); setup +25.4 / +146.1 / +203.6 ps, hold +16.0 /
+9.6 / +4.9 ps with 10 ps of hold uncertainty; port skew 48.3 ps;
electrical open, 2 pins over 70 ps at SS (``place20934/A`` 77.3 ps and
``u_lane2/res_data[28]`` 77.0 ps), none at TT and FF; levels open with
the lane's B0; ir 0.492%; power 178.78 mW. Four of B0's hold cells went
behind a BUFx2 at an SRAM ``wd_in`` pin (``pin_buffer_cell``).

7. The release run: a fresh clone of commit 2fe6dd0
===================================================

``make -j 2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 2fe6dd0 with an empty build folder, from 04:48 to 09:20 UTC.
Every stage of both levels and both revisions was built, and every
sign-off run and own check ran. This is the release run of release 1.0.

===============  =============  ======  ============================================================================
Step             Started (UTC)  Result  Figures
===============  =============  ======  ============================================================================
build-lane       04:48          pass    synthesis to views; ECO rounds 513.6, 456.6 and 115.2 s
signoff-lane     05:36          pass    SIGNOFF PASS dle_lane-a0, 27 passed
build-lane-b0    05:44          pass    B0 round (982.9 s) and final
signoff-lane-b0  06:18          fail    SIGNOFF OPEN dle_lane-b0, 27 passed; open: electrical
build-top        05:36          pass    synthesis to GDS; ECO rounds 628.3, 606.9 and 633.2 s
signoff-top      06:56          pass    SIGNOFF PASS dle_top-a0, 28 passed
own-checks-a0    06:56          pass    clock reports, measure, floorplan check, flat timing, scan flush, four-state
build-top-b0     07:29          pass    two B0 rounds (1,157.0 and 954.6 s), final, GDS
signoff-top-b0   08:07          fail    SIGNOFF OPEN dle_top-b0, 28 passed; open: levels
own-checks-b0    08:07          pass    clock reports, flat timing, scan flush, four-state check of B0
===============  =============  ======  ============================================================================

Against earlier runs: the lane's final database equals lane run H's to
the byte (``final.odb`` 77be9d95), and so do its three Liberty views.
The top's databases differ from top run P's from the tree stage on
(``5_cts.odb``), with the same input stamps; every stage's figures and
the final DEF are equal to top run P's, so the layout is the same. The
top's B0 is the first built by make with B0's room search
(``repeater_search_um`` 6, commit 3e19759).

A0. Both levels have the second run's figures. Lane: setup +5.4 / +113.1
/ +155.2 ps (SS / TT / FF), hold +20.7 / +11.3 / +5.7 ps, port skew 42.9
ps, IR 0.434%, 35.16 mW, 44,256 cells. Top: setup +26.3 / +150.0 /
+206.0 ps, hold +16.8 / +12.2 / +6.2 ps, shift setup +388.0 ps, port
skew 48.4 ps, IR 0.492%, 178.69 mW, 42,614 cells. Own checks: 0 of 1,522
lane and 0 of 1,709 top clock nets over 60 ps at SS (worst 57.5 and 53.6
ps); hold cells 7.00% of the lane's cell area and 8.70% of the top's;
flat timing setup +5.4 ps (SS func) and hold +5.7 ps (FF func),
top-to-lane hold +13.6 ps and lane-to-top hold +12.8 ps at FF; scan
flush 4 and 21 chains with 0 errors; four-state check 1,530 and 4,679
checks.

B0. Lane: SIGNOFF OPEN, 27 passed, open: electrical, 114 pins over 70 ps
at SS (worst ``b0_repeater_13/A`` 110.7 ps), the second run's figures;
679 cells changed (47 added, 632 resized, 0 moved). Top: SIGNOFF OPEN,
28 passed, open: levels only. electrical passes: 0 data pins over 70 ps
at any corner, worst ``_38069_/A1`` 69.94 ps at SS. 658 cells changed
(83 added, 575 resized, 0 moved; 1.54% of 42,614, limit 1,276); frozen
passes; setup +26.2 / +146.0 / +203.9 ps, hold +15.9 / +9.6 / +5.0 ps
with 10 ps of hold uncertainty; port skew 48.3 ps; IR 0.492%; 178.78 mW.
The levels check reads the lane B0's own run, which is open. Own checks
of B0 pass.

``make signoff`` therefore ended with an error on the two B0 sign-off
steps. Release 1.0 is not signed off: ``dle_lane-b0`` is open on
electrical and ``dle_top-b0`` on levels, which follows it. No
``--release`` run was made, since not every configuration passes.

8. The release run: a fresh clone of commit 9273a2e, continued at 50ce1f5
=========================================================================

``make -j 2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 9273a2e with an empty build folder, from 10:42 UTC. Lane A0
was built and signed off, and the lane's B0 rounds ran, but ``make
lane-b0`` stopped at 12:37 on the byte comparison of the lane's B0
abstract with A0's (``runs/lane_final.rst``, section 20). The make
command was stopped while the top's second A0 ECO round ran, the clone
was moved to commit 50ce1f5 (the abstract check, the pending rows; no
stage input of A0 or of the B0 rounds differs), and the same command
ran again from 12:38. It built again the top's second A0 ECO round and
the lane's B0 abstract views, reused every other stage, and ran every
step. The table gives the second call's steps; build-lane's stages ran
in the first.

===============  =============  ======  ============================================================================
Step             Started (UTC)  Result  Figures
===============  =============  ======  ============================================================================
build-lane       10:42          pass    synthesis to views; ECO rounds 522.9, 486.9 and 135.7 s
signoff-lane     12:38          pass    SIGNOFF PASS dle_lane-a0, 27 passed
build-lane-b0    11:41, 12:48   pass    two B0 rounds (1,020.7 and 931.4 s; the first with one retry on DRT-1231), final, views
signoff-lane-b0  12:50          fail    SIGNOFF OPEN dle_lane-b0, 27 passed; open: electrical
build-top        11:31, 12:38   pass    synthesis to GDS; ECO rounds 662.3, 709.0 and 662.0 s
signoff-top      13:04          pass    SIGNOFF PASS dle_top-a0, 28 passed
own-checks-a0    13:04          pass    clock reports, measure, floorplan check, flat timing, scan flush, four-state
build-top-b0     13:38          pass    two B0 rounds (1,234.1 and 1,021.3 s), final, GDS
signoff-top-b0   14:18          fail    SIGNOFF OPEN dle_top-b0, 28 passed; open: levels
own-checks-b0    14:18          pass    clock reports, flat timing, scan flush, four-state check, macro places of B0
===============  =============  ======  ============================================================================

Against earlier runs: the lane's A0 final database equals lane run H's
to the byte (``final.odb`` 77be9d95). The top's A0 final DEF and stage
figures equal those of the release run of commit 2fe6dd0. The lane's B0
rounds gave the same ECO log lines, figures and final DEF as trial P.

A0. Both levels have the figures of section 7. Lane: setup +5.4 / +113.1
/ +155.2 ps (SS / TT / FF), hold +20.7 / +11.3 / +5.7 ps, 35.16 mW, IR
0.434%. Top: setup +26.3 / +150.0 / +206.0 ps, hold +16.8 / +12.2 / +6.2
ps, 178.69 mW, IR 0.492%.

B0. Lane: SIGNOFF OPEN, 27 passed, open: electrical, 2 pins over 70 ps
at SS on one net (``hold15395/A`` 70.25 ps, ``hold17354/Y`` 70.21 ps),
none at TT or FF; 1,049 cells changed (81 added, 674 resized, 294
moved; 2.37% of 44,256, limit 1,327); frozen passes; setup +4.3 /
+100.4 / +150.6 ps, hold +17.1 / +8.5 / +5.1 ps with 10 ps of hold
uncertainty; port skew 42.9 ps; IR 0.433%; 35.18 mW. Top: SIGNOFF OPEN,
28 passed, open: levels only, on the lane's new B0 views. electrical
passes: 0 data pins over 70 ps at any corner, worst ``_38069_/A1`` 69.94
ps at SS. 660 cells changed (83 added, 577 resized, 0 moved; 1.55% of
42,614, limit 1,276); frozen passes; setup +26.2 / +146.0 / +203.9 ps,
hold +15.9 / +9.6 / +5.0 ps; port skew 48.3 ps; IR 0.492%; 178.79 mW.
The levels check reads the lane B0's own run, which is open.

Own checks of B0: 0 of 1,522 lane and 0 of 1,709 top clock nets over 60
ps at SS (worst 57.3 and 53.6 ps); flat timing met in all four sessions,
setup +20.1 ps (SS func), hold +5.0 ps (FF func), top-to-lane hold +8.5
ps and lane-to-top hold +8.3 ps at FF; scan flush 4 and 21 chains; the
four-state check 1,530 and 4,679 checks; 6 lane and 8 top macros in A0's
places (``make macros-frozen-b0``).

``make signoff`` ended at 15:20 with an error on the two B0 sign-off
steps. ``make handoff`` (134 files under four MANIFESTs), ``make
timing-excerpts`` and ``make pictures`` then ran in the same clone, from
15:00 to 15:22. Release 1.0 is not signed off: ``dle_lane-b0`` is open on
electrical and ``dle_top-b0`` on levels, which follows it. No
``--release`` run was made, since not every configuration passes.

9. The release run, continued at commits 4934b12 and e2c99be
============================================================

The clone of section 8 was moved to commit 4934b12 (the lane's B0 swap
stage, the pending list emptied), its step logs were set aside, and
``make -j 2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran again from
16:52 UTC. It built the swap stage ``8_b0s`` (747.2 s) and the lane's B0
final stage, then stopped in the lane's B0 GDS step: KLayout read the
written abstract of section 8's call, ``dle_lane.written.lef``, beside
A0's copy in the DEF's folder (``Duplicate MACRO name: dle_lane``).
Commit 5ee6062 keeps the written abstract under ``written/``. The make
command was stopped; the two files of section 8's call were moved to
``written/`` by hand, as the new rule places them; the clone was moved to
commit e2c99be, and ``make -j 3 signoff THREADS=8
SIGNOFF_FLAGS=--record`` ran from 17:15 (three jobs, so that the top's
B0 did not wait for A0's sign-off runs). It built the lane's B0 GDS and
views, the top's B0 rounds, final stage and GDS, and ran every step.

===============  =============  ======  ============================================================================
Step             Started (UTC)  Result  Figures
===============  =============  ======  ============================================================================
build-lane       17:15          pass    nothing to build
signoff-lane     17:15          pass    SIGNOFF PASS dle_lane-a0, 27 passed
build-lane-b0    16:52, 17:15   pass    swap stage 747.2 s (first call), final, GDS, views; abstract within A0's
signoff-lane-b0  17:15          pass    SIGNOFF PASS dle_lane-b0, 28 passed
build-top        17:15          pass    nothing to build
signoff-top      17:26          pass    SIGNOFF PASS dle_top-a0, 28 passed
own-checks-a0    17:15          pass    clock reports, measure, floorplan check, flat timing, scan flush, four-state
build-top-b0     17:26          pass    two B0 rounds (1,120.1 and 956.0 s), final, GDS
signoff-top-b0   18:04          pass    SIGNOFF PASS dle_top-b0, 29 passed
own-checks-b0    18:04          fail    flat timing fails at FF (func and shift); the other checks pass
===============  =============  ======  ============================================================================

The lane's B0 final DEF equals trial SB's (``runs/lane_final.rst``,
section 21). A0's sign-off figures equal those of section 8.

B0. Lane: SIGNOFF PASS, 28 passed. 0 data pins over 70 ps at any corner,
worst ``place11660/A`` 69.68 ps at SS; 1,050 cells changed (81 added,
674 resized, 295 moved; 2.37% of 44,256, limit 1,327); frozen passes;
setup +4.3 / +100.4 / +150.6 ps, hold +17.1 / +8.5 / +5.1 ps; port skew
42.9 ps; IR 0.433%; 35.18 mW. Top: SIGNOFF PASS, 29 passed, on the
lane's B0 views; worst data pin ``_38069_/A1`` 69.94 ps at SS; 662 cells
changed (83 added, 579 resized, 0 moved; 1.55% of 42,614, limit 1,276);
frozen passes; setup +26.2 / +146.0 / +203.9 ps, hold +15.9 / +9.6 /
+5.0 ps; port skew 48.3 ps; IR 0.492%; 178.79 mW; its levels check reads
the lane's B0 run, which passes.

Own checks of B0: 0 of 1,522 lane and 0 of 1,709 top clock nets over 60
ps at SS (lane worst 57.3 ps); scan flush 4 and 21 chains, 0 errors; the
four-state check 1,530 and 4,679 checks; 6 lane and 8 top macros in A0's
places. Flat timing: met at SS (setup +20.1 ps func, hold +14.1 ps func),
and at FF setup +195.4 ps, lane-to-top hold +8.3 ps, but top-to-lane hold
-1.3 ps on one endpoint in both modes::

    Startpoint: lane_time[82]$_DFF_P_
    Endpoint: u_lane3/now[10]$_DFF_P_
                      239.4  239.4   clock network delay (propagated)
     2    1.7   17.0   31.8  271.3 ^ lane_time[82]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    2.8   16.8   10.2  281.5 v _25750_/Y (INVx1_ASAP7_75t_L)
     1    1.7   19.3   36.2  317.7 v u_lane3/hold17354/Y (HB4xp67_ASAP7_75t_SL)
     1    3.2   28.5   41.0  358.7 v u_lane3/hold15395/Y (HB4xp67_ASAP7_75t_SL)
                28.6    0.7  359.4 v u_lane3/now[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                      349.5  349.5   clock network delay (propagated)
                       10.0  359.5   clock uncertainty
                        3.1  360.7   library hold time
                             -1.3   slack (VIOLATED)

Once the four sign-off runs had passed (18:34), the new
``runs/signoff.csv`` was committed as cdfdd22 and the clone moved to it,
while ``own-checks-b0`` ran; that commit changes no file that a build or
an own check reads. ``make signoff`` ended at 18:53 with ``make signoff
failed: own-checks-b0``.

Release runs. In the same clone at commit cdfdd22, ``make signoff-lane``
and ``make signoff-lane-b0`` with ``SIGNOFF_FLAGS=--release THREADS=6``
ran side by side from 18:41, then ``signoff-top`` and ``signoff-top-b0``
likewise from 18:52:

===============  =============  ==============================================================
Run              Started (UTC)  Verdict
===============  =============  ==============================================================
dle_lane-a0      18:41          SIGNOFF PASS, 28 passed; not applicable: lock, frozen, antenna,
                                rebuilt, levels, faults
dle_lane-b0      18:41          SIGNOFF PASS, 29 passed; not applicable: lock, antenna,
                                rebuilt, levels, faults
dle_top-a0       18:52          SIGNOFF PASS, 29 passed; not applicable: lock, frozen, antenna,
                                rebuilt, faults
dle_top-b0       18:52          SIGNOFF PASS, 30 passed; not applicable: lock, antenna,
                                rebuilt, faults
===============  =============  ==============================================================

Each release run passes the record check against the committed
``runs/signoff.csv``; the figures equal those of the make call. The lock
check is not applicable in a clone without the specification's lock
beside it; ``signoff lock`` in a checkout beside it read LOCK PASS (2
locked files, none missing or changed). The top runs ended at 19:37.

``make handoff`` (134 files under four MANIFESTs), ``make
timing-excerpts`` (with ``HANDOFF_RUN`` naming this run) and ``make
pictures`` then ran in the same clone, from 19:41 to 19:51. The timing
excerpts are those of section 8 line for line; the B0 pictures are
made again.

Release 1.0 is not declared: the own flat timing check of B0 fails.

10. The release run, continued at commit 051ba8f
================================================

Commit 051ba8f adds the top's B0 pin delay stage (``runs/top_final.rst``,
section 22). In the same clone, ``make top-b0 THREADS=8`` ran from 20:21
UTC: it built only the stage ``8_b0p`` (785.3 s), the top's B0 final
stage and GDS, since no other stage's inputs changed. Then ``make
signoff-top-b0 THREADS=8 SIGNOFF_FLAGS=--record`` and ``make
own-checks-b0`` ran side by side from 20:36. The lane's B0, both A0
levels and their sign-off runs of section 9 stand: their inputs are the
same.

===============  =============  ======  ============================================================================
Step             Started (UTC)  Result  Figures
===============  =============  ======  ============================================================================
top-b0           20:19          pass    pin delay stage 785.3 s (1 cell, 0 router markers), final, GDS
signoff-top-b0   20:36          pass    SIGNOFF PASS dle_top-b0, 29 passed (--record)
own-checks-b0    20:36          pass    clock reports, flat timing, top scan flush (21 chains), top four-state, macros
===============  =============  ======  ============================================================================

Top B0: SIGNOFF PASS, 29 passed; 663 cells changed (1.56% of 42,614,
limit 1,276); setup +26.2 ps and hold +5.0 ps, power 178.79 mW, as in
section 9. Flat timing of B0 met in all four sessions: setup +20.1 ps
(SS func), hold +5.0 ps (FF func), +5.2 ps (FF shift); top-to-lane hold
+8.5 ps and lane-to-top hold +8.3 ps at FF. The lane's scan flush and
four-state results were up to date from section 9 and did not run again.

The new ``runs/signoff.csv`` was committed as bb46b21 (``b0_cells_changed``
663, cell area 6,400.4 um2, wire length 501,305 um), the clone moved to
it, and ``make signoff-top-b0 SIGNOFF_FLAGS=--release THREADS=8`` ran
from 21:09: SIGNOFF PASS, 30 passed, the record check passing against
the committed figures; not applicable: lock, antenna, rebuilt, faults.
It ended at 21:40. ``make handoff`` (134 files), ``make
timing-excerpts`` and ``make pictures`` ran beside it; the timing
excerpts are those of section 9 line for line.

Release 1.0: ``dle_lane-a0``, ``dle_lane-b0`` and ``dle_top-a0`` read
SIGNOFF PASS with ``--release`` at commit cdfdd22 (section 9), and
``dle_top-b0`` at commit bb46b21; every own check of A0 (section 9) and
of B0 (this section) passes. No stage input of the first three differs
between the two commits.

11. One make call from an empty folder, commit 14d4bb9, on a slower machine
===========================================================================

Sections 8 to 10 built the release in several make calls at several
commits. This run tries one call: a fresh clone of commit 14d4bb9, an
empty build folder, ``make -j 2 signoff THREADS=8 SIGNOFF_FLAGS=--record``
from 00:57 UTC on 2026-12-27. The machine is new to the project: 15 cores
of an Intel Xeon at 2.00 GHz and 48 GiB. Its stages take 1.7 to 3.4
times as long as in section 2, 2.5 times over their sum (table below).
Section 1's call took 4 hours; by that ratio this one needs about ten,
longer than one session. This record was written at 06:36 UTC, 5 h 39
min into the run, with A0 of both levels and B0 of the lane built, the
lane's sign-off of both revisions passed, and two steps still running;
the end of the session stops them.

A CI dry run of commit 14d4bb9 ran from a fresh clone with an empty HOME
beside the first half hour of this run: 7 passed, 0 failed, 27 minutes
(00:58 to 01:25 UTC).

===============  =============  ======  ============================================================================
Step             Started (UTC)  Result  Figures
===============  =============  ======  ============================================================================
build-lane       00:57          pass    lane to GDS and views, 105 min
signoff-lane     02:42          pass    SIGNOFF PASS dle_lane-a0, 27 passed (--record; runs/signoff.csv unchanged)
build-lane-b0    03:05          pass    two B0 rounds, swap stage, final, GDS, views, 175 min
signoff-lane-b0  06:00          pass    SIGNOFF PASS dle_lane-b0, 28 passed (--record; runs/signoff.csv unchanged)
build-top        02:42          pass    top to GDS, 208 min
signoff-top      06:10          open    still running at 06:36: 24 checks passed so far (slack, electrical, lvs, ir)
own-checks-a0    06:20          open    still running at 06:36: clock reports exit 0, floorplan check passes
build-top-b0     --             open    not started at 06:36: both make slots were taken
signoff-top-b0   --             open    not started
own-checks-b0    --             open    not started
===============  =============  ======  ============================================================================

The lane's A0 databases equal those of sections 8 to 10 to the byte:
``7_eco`` 967ef7ce, ``final.odb`` 77be9d95, ``final.def`` ad9fa3ad (MD5).
The lane's B0 swap stage chose the same swap as section 9
(``hold17354`` with ``hold15425``, 2 cells moved, 4 nets rerouted), and
its final DEF equals section 9's (14c6ac23). The top's ``7_eco3``
figures equal top run P's (worst setup +26.3 ps, hold +6.2 ps at FF,
42,614 cells, 6,394.2 um2). The record check's figures of
``dle_lane-a0`` and ``dle_lane-b0`` equal the committed ones:
``runs/signoff.csv`` did not change. Only the final stages' pictures
differ in bytes.

``signoff run signoff/dle_lane.toml -j 3 --release`` with its own output
folder ran from 03:25 to 04:12 UTC beside the build: SIGNOFF PASS, 28
passed, the record check passing (16 of 16 items); not applicable: lock,
frozen, antenna, rebuilt, levels, faults.

Stage times on this machine against section 2 (s):

=================  ============  =========  =====
Stage              This run      Section 2  Ratio
=================  ============  =========  =====
lane floorplan     8.8           5.3        1.7
lane global place  227.1         97.3       2.3
lane placement     54.4          20.9       2.6
lane tree          310.5         156.7      2.0
lane global route  824.1         291.5      2.8
lane route         1,681.0       819.2      2.1
lane ECO rounds    1,073.8       479.8      2.2
                   1,230.7       442.6      2.8
                   250.9         111.6      2.2
lane final         171.7         75.0       2.3
lane B0 round      2,523.7       932.8      2.7
lane B0 final      140.1         83.1       1.7
top floorplan      16.9          8.8        1.9
top global place   1,078.6       364.1      3.0
top placement      54.3          22.9       2.4
top tree           1,418.3       492.5      2.9
top global route   2,187.5       1,193.7    1.8
top route          1,923.0       752.8      2.6
top ECO rounds     2,207.0       653.5      3.4
                   1,588.5       600.3      2.6
                   1,458.2       568.9      2.6
top final          170.1         81.4       2.1
=================  ============  =========  =====

The lane's second B0 round (2,819.3 s) and swap stage (1,963.2 s) did
not run in section 2. The lane's stages up to global route ran beside
the CI dry run, and the top's beside the lane's sign-off or B0 build, as
``-j 2`` runs two steps at once; section 2's ran beside one other step
as well. The machine's load average stayed at 7 to 8 of 15 cores while
both builds ran.

The build folder of this run is kept outside the checkout. The same make
call in the same clone at the same commit goes on from the stages it
saved, since each stage is redone only when its inputs' content changes;
the top's B0 and the last three steps are left.

12. The clean run of commit d484e20, on a new machine
=====================================================

The session began on a new machine with no build folder: 15 cores of an
AMD EPYC and 48 GiB, the kind of ``runs/top_final.rst``, section 24.
``make -j 2 signoff THREADS=8`` ran in the development checkout from an
empty build folder, started at commit d484e20 at 22:26 UTC on
2026-12-28. The flow files of d484e20 are those of commit 0138df6, which
changed comments alone after commit 963e8ab; the commits after d484e20
change only the README and the run records. A CI dry run of d484e20
from a fresh clone with an empty HOME ran beside the lane's build: 7
passed, 0 failed, 993 s.

With ``-j 2`` the top's B0 would have waited for a make slot behind the
top's A0 sign-off and own checks, about 45 minutes. The call was
stopped at 23:33 UTC, after ``signoff-lane`` had passed and the top's
tree stage had saved its database, and run again as ``make -j 3 signoff
THREADS=8 -o build/signoff-logs/build-lane.result -o
build/signoff-logs/signoff-lane.result``, so that the steps that had
passed were not run again. The stop cost the first minutes of the top's
global route and of the lane's first B0 round, which ran again from
their saved inputs. No stage ran twice to completion.

===============  =============  ======  ============================================================================
Step             Started (UTC)  Result  Figures
===============  =============  ======  ============================================================================
build-lane       22:26          pass    lane to GDS and views, 53 min
signoff-lane     23:19          pass    SIGNOFF PASS dle_lane-a0, 29 passed
build-top        23:19, 23:33   pass    top to GDS, 116 min in all
build-lane-b0    23:29, 23:33   pass    two B0 rounds, swap stage, final, GDS, views, 75 min
signoff-lane-b0  00:48          pass    SIGNOFF PASS dle_lane-b0, 30 passed
signoff-top      01:15          open    SIGNOFF OPEN dle_top-a0, 29 passed; open: goals (throughput)
own-checks-a0    01:15          pass    clock reports, measure, floorplan, flat timing, scan flush, four-state check
build-top-b0     01:15          pass    two B0 rounds, pin delay and spacing stages, final, GDS, 64 min
signoff-top-b0   02:19          open    SIGNOFF OPEN dle_top-b0, 30 passed; open: goals (throughput)
own-checks-b0    02:24          pass    clock reports, flat timing, scan flush, four-state check, macro places
===============  =============  ======  ============================================================================

``make signoff`` fails by design where a whole run reads SIGNOFF OPEN:
its steps ``signoff-top`` and ``signoff-top-b0`` report "fail: SIGNOFF
OPEN". Each of the four runs compared the specification's locked limits
(``lock`` passes) and the record of ``runs/signoff.csv`` (``record``
passes: 17 items for ``dle_top-a0``, 18 for ``dle_top-b0``); no figure
of ``runs/signoff.csv`` changed.

Against earlier builds:

- Lane: ``7_eco`` 967ef7ce, ``7_eco2`` fbc57443, ``final.odb`` 77be9d95,
  ``final.def`` ad9fa3ad, and the B0 ``final.def`` 14c6ac23 (MD5): the
  release run's bytes.
- Top A0: every stage's figures equal top run S's third ECO build
  (``runs/top_final.rst``, sections 26 and 27): ``7_route`` 42,793
  cells, setup +21.9 ps, hold -3.0 ps at FF; ``7_eco`` to ``7_eco5`` as
  section 27's table; final 43,142 cells, 6,446.1 um2, setup +15.5 ps,
  hold +22.7 / +5.3 ps (SS / FF). The databases differ in bytes from
  that build's (``7_eco`` SHA-256 f41f89dc against b75f71b8).
- Top B0: ``8_b0`` 43,249 cells, hold +5.0 ps at FF; ``8_b0r2`` 43,253;
  ``8_b0p`` 43,254, hold +4.7 ps; ``8_b0w`` 43,254, ``res_data[264]``
  75.7 ps before and 56.9 ps after at SS, 34 router violations after
  the first iteration and 0 after the second: section 28's figures.

Sign-off figures of the top (``build/signoff/LEVEL/report.json``):

- ``dle_top-a0``: setup +15.5 / +156.9 / +206.0 ps, hold +22.7 / +12.1 /
  +5.3 ps (SS / TT / FF, func; shift setup +531.1 ps at SS); port skew
  43.7 / 33.8 / 28.2 ps; no data pin over 100 ps, worst ``scan_out[1]``
  88.2 ps; 185.35 mW; IR drop 0.616% (4.31 mV); 0 DRC violations; 143,872
  placed cells with the four lanes.
- ``dle_top-b0``: setup +17.9 / +157.4 / +206.6 ps, hold +19.6 / +10.7 /
  +4.7 ps; port skew 43.8 / 33.9 / 27.9 ps; no data pin over 70 ps,
  worst ``place20321/A`` 69.72 ps at SS; 112 cells added, 567 resized, 0
  moved (679, limit 1,276); frozen items unchanged; 185.46 mW; IR drop
  0.616%.

Own checks of A0: clock reports pass (lane 0 of 1,522 clock nets over
60 ps, worst 57.5 ps; top 0 of 1,774, worst 56.9 ps); the measure reads
221 data pins over 70 ps at the top (worst 86.1 ps) and 522 in the lane,
and hold cells at 9.32% and 7.00% of cell area; floorplan checks pass;
flat timing met in all four sessions, setup +5.4 ps (SS func), hold +5.3
ps (FF func), top-to-lane hold +12.1 ps and lane-to-top +16.6 ps at FF;
scan flush 4 lane and 21 top chains, 0 errors; four-state check 1,530
lane port checks and 4,679 top checks.

Own checks of B0 (02:24 to 03:39 UTC): clock reports pass (lane 0 of
1,522 clock nets over 60 ps, worst 57.3 ps; top 0 of 1,774, worst 57.7
ps); flat timing met in all four sessions with 10 ps of hold
uncertainty, setup +17.9 ps (SS func), hold +2.0 ps at FF in func and
shift, top-to-lane hold +2.0 ps and lane-to-top +12.7 ps (func) and
+13.9 ps (shift) at FF; scan flush of the B0 netlists 4 lane and 21 top
chains, 0 errors; four-state check 1,530 lane port checks and 4,679 top
checks; macro places pass.

The whole call ended at 03:39 UTC, 5 h 13 min after it began. Its
target ``signoff`` exits 1: eight steps passed, and ``signoff-top`` and
``signoff-top-b0`` read SIGNOFF OPEN on the throughput goal alone.

Stage times (s), this run on 8 threads (B0 on 4), against section 2 for
A0:

=================  ============  =========
Stage              This run      Section 2
=================  ============  =========
lane floorplan     6.0           5.3
lane global place  130.4         97.3
lane placement     32.2          20.9
lane tree          198.9         156.7
lane global route  470.9         291.5
lane route         882.3         819.2
lane ECO rounds    494.3         479.8
                   498.8         442.6
                   141.3         111.6
lane final         71.4          75.0
lane B0 rounds     1,219.3       --
                   965.1         --
lane B0 swap       756.8         --
lane B0 final      74.1          --
top floorplan      7.1           8.8
top global place   287.5         364.1
top placement      25.1          22.9
top tree           489.1         492.5
top global route   1,625.7       1,193.7
top route          937.5         752.8
top ECO rounds     770.8         653.5
                   620.5         600.3
                   630.1         568.9
                   607.7         --
                   587.7         --
top final          71.5          81.4
top B0 rounds      1,128.5       --
                   1,059.7       --
top B0 pin delay   547.8         --
top B0 spacing     858.5         --
top B0 final       75.3          --
=================  ============  =========

The times of the top's global route and the lane's first B0 round are
those of the second call; the minutes that the first call spent in them
before the stop are not counted. The load average stayed at 8 to 12 of
15 cores.

After the run, beside its last step: ``make handoff-a0 THREADS=4`` and
``make handoff-b0 THREADS=4`` built the hand-off views of both
revisions and levels from its final databases, and ``make pictures``
made the five pictures, equal in pixels to the committed ones.

The comment change to ``rtl/top/dle_evt.sv`` at commit 0138df6 does not
rebuild the top's layout: synthesis runs again, since its stamp hashes
the RTL, but ``make top-synth`` on commit 963e8ab's RTL in a separate
work tree wrote a ``1_synth.v`` equal to this run's to the byte
(synthesis writes the netlist without source attributes), so the
floorplan stamp and every stage after it stay as they are.

13. The clean run of commit 915df16, after the final stage's race
=================================================================

``make -j 2 signoff`` from a clean checkout of commit 848dbe3 stopped in
the lane's final stage with ``[ERROR STA-1670] build/dle_lane/final.spef
... syntax error`` at ``final.tcl`` line 49. The final stage of each
level wrote its database, parasitics, netlist and (in the lane) clock
figures under one ordinary multi-target rule, so under ``-j`` make could
run the stage once for each target that a step asked for: the step
``build-lane`` asks for ``final.gds`` (through ``final.odb``) and for the
views (through ``final.spef``). Two sessions then wrote one SPEF, and one
read it back half written. Commit 915df16 makes both final rules grouped
targets (``&:``); commit 897f1a6 stops the Makefile under a make without
grouped targets.

The failure, and its mend, on one machine (15 cores, 48 GiB, GNU Make
4.4.1): two work trees, at commits 848dbe3 and 915df16, each held a copy
of this run's lane build folder with ``final.odb``, ``final.spef``,
``final.v``, ``final.clock`` and ``final.def`` removed, and ran ``make
-j 2 THREADS=2 build/dle_lane/final.odb build/dle_lane/final.spef``
side by side at 09:54 UTC:

- 848dbe3: make started two final sessions; one stopped with ``[ERROR
  STA-1670] build/dle_lane/final.spef line 28493, syntax error``,
  ``Error: final.tcl, 49 STA-1670`` and ``make: *** [Makefile:202:
  build/dle_lane/final.odb] Error 1``; exit 2.
- 915df16: make started one final session; it passed, exit 0, and wrote
  the final DEF of this run to the byte (MD5 ad9fa3ad).

The whole run: a fresh clone of commit 915df16 with an empty build
folder, ``make -j 3 signoff THREADS=8``, started at 08:59 UTC on
2026-12-29 on the same machine, not stopped. ``-j 3`` and not ``-j 2``:
at ``-j 2`` the top's B0 waits about 45 minutes for a make slot
(section 12), and the run had to end inside the session. The race does
not depend on the number of slots: any ``-j`` above 1 lets two steps ask
for two targets of one final rule. The clone has no copy of the
specification's lock beside it, so ``lock`` reads N/A in each run, as
there were no locked limits to compare, and each pass count is one under
section 12's. ``signoff lock`` in the development checkout
then read LOCK PASS (0 of 2 locked files missing or changed).

===============  =============  ======  ==========================================================
Step             Started (UTC)  Result  Figures
===============  =============  ======  ==========================================================
build-lane       08:59          pass    lane to GDS and views, 49 min; one final session
signoff-lane     09:48          pass    SIGNOFF PASS dle_lane-a0, 28 passed
build-lane-b0    09:48          pass    two B0 rounds, swap stage, final, GDS, views, 65 min
signoff-lane-b0  10:53          pass    SIGNOFF PASS dle_lane-b0, 29 passed
build-top        09:48          pass    top to GDS, 105 min; one final session
signoff-top      11:33          open    SIGNOFF OPEN dle_top-a0, 28 passed; open: goals (throughput)
own-checks-a0    11:33          pass    clock reports, measure, floorplan, flat timing, scan flush, four-state check
build-top-b0     11:33          pass    two B0 rounds, pin delay and spacing stages, final, GDS, 63 min
signoff-top-b0   12:36          open    SIGNOFF OPEN dle_top-b0, 29 passed; open: goals (throughput)
own-checks-b0    12:36          pass    clock reports, flat timing, scan flush, four-state check, macro places
===============  =============  ======  ==========================================================

The call ended at 13:29 UTC, 4 h 30 min after it began. Eight steps
passed; ``signoff-top`` and ``signoff-top-b0`` report "fail: SIGNOFF
OPEN" on the throughput goal alone, so the target ``signoff`` fails and
make exits 2. ``record`` passes in all four runs: no figure of
``runs/signoff.csv`` changed.

Against section 12: the lane's ``7_eco`` 967ef7ce, ``7_eco2``
fbc57443, ``final.odb`` 77be9d95, ``final.def`` ad9fa3ad and B0
``final.def`` 14c6ac23 (MD5) are the same bytes. Every stage figure of
the top (``7_route`` to ``7_eco5``, ``8_b0`` to ``8_b0w``) equals
section 12's rows of ``runs/runs.csv``, so no rows were added. The
top's final DEFs are 8c4942bd (A0) and b980ddaa (B0). The sign-off
figures of all four runs equal section 12's: ``dle_top-a0`` setup
+15.5 / +156.9 / +206.0 ps and hold +22.7 / +12.1 / +5.3 ps (SS / TT /
FF), port skew 43.7 ps, 185.35 mW, IR drop 0.616%, 143,872 placed cells
with the four lanes; ``dle_top-b0`` setup +17.9 / +157.4 / +206.6 ps,
hold +19.6 / +10.7 / +4.7 ps, port skew 43.8 ps, 112 cells added, 567
resized, 0 moved (679), 185.46 mW. Own checks: flat timing met in all
four sessions (A0 hold +5.3 ps at FF func, top-to-lane +12.1 ps,
lane-to-top +16.6 ps; B0 hold +2.0 ps at FF, top-to-lane +2.0 ps), scan
flush 4 lane and 21 top chains with 0 errors, four-state check 1,530 and
4,679 checks, macro places pass.

Stage times (s), 8 threads (B0 on 4): lane global route 387.5, route
816.6, ECO rounds 519.9 / 483.7 / 120.2, final 73.2; lane B0 rounds
984.5 / 849.5, swap 785.7, final 72.0; top global place 349.9, tree
449.7, global route 1,180.4, route 754.0, ECO rounds 672.5 / 696.0 /
601.0 / 562.0 / 639.7, final 83.4; top B0 rounds 1,260.3 / 972.1, pin
delay 522.1, spacing 818.8, final 70.6. The run took 1,788 min of user
time.
