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
of commit 9b2886f: placement, clock tree, global route with repair,
detailed route with fill, the timing ECO stage (``flow/stages/eco.tcl``),
the final stage (database, DEF, netlist, SPEF, figures) and GDS. Three
earlier runs of the same day (runs A to C below) led to the settings of
this one (run D). Timing in the flow is at SS and FF with the OCV derates
and uncertainty of the SDC; after routing it reads the extracted SPEF.

2. Stages of run D
==================

=====================================  =========  =========  =========  =========
Figure                                 5_cts      6_grt      7_route    final
=====================================  =========  =========  =========  =========
Cells                                  41,074     44,512     44,512     44,512
Cell area (um2)                        6,324.5    6,674.3    6,674.3    6,674.3
Standard-cell utilisation              0.645      0.681      0.681      0.681
SLVT share of cells                    0.066      0.063      0.063      0.063
Worst setup, func, SS (ps)             +0.8       +6.2       +7.9       +2.2
Worst hold, func, SS (ps)              +9.9       +23.3      +23.5      +23.5
Worst hold, func, FF (ps)              -2.3       +9.5       +7.5       +7.5
Worst hold, shift, SS / FF (ps)        +20.0 / +5.0  --      --         +30.9 / +11.4
Router violations                      --         --         1          --
Stage time (s)                         166.0      394.3      895.2      65.0
=====================================  =========  =========  =========  =========

The final figures come from the final stage, on the ECO stage's database
and its own extraction; the route stage's column comes from the extraction
of the database in memory after routing. Global route left no overflow.
The ECO stage found no setup or hold miss and changed nothing (0 SLVT
swaps, 0 delay cells); its figure "drc 0" means only that it routed
nothing. The router's one remaining marker stands in the final layout::

    violation type: Metal Spacing
        srcs: inst:u_buf.g_buffer\[1\].u_buffer.u_macro net:net13140
        bbox = (77.5310, 35.5500) - (77.5440, 35.5680) on Layer M2

Clock tree, at SS, after repair (``5_cts.clock.rpt``): 7,389 registers,
insertion 241.9 / 300.7 / 328.1 ps (least / mean / most), skew 86.2 ps,
worst clock-pin slew 36.4 ps, none over 60 ps. The final stage measured
insertion 239.7 / 295.7 / 327.6 ps on the extracted layout; the top hangs
each lane's clock pin by the mean. Hold cells at the tree: 2,380, 3.8% of
cell area (limit 8%).

3. Earlier runs of the day
==========================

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

4. Own checks on run D's final database
========================================

``make scan-flush-lane x-check-lane scan-break``, on run C's final
database (same scan stitching as run D; not rerun on D):

    chain 0: 1847 flops, parity 1, 3697 bits compared, 0 errors
    chain 1: 1847 flops, parity 1, 3697 bits compared, 0 errors
    chain 2: 1847 flops, parity 1, 3697 bits compared, 0 errors
    chain 3: 1848 flops, parity 0, 3696 bits compared, 0 errors
    SCAN FLUSH PASS: 4 chains
    x check: lane_ready 258 cycles after release
    X CHECK PASS: 1530 port checks, no X or Z

The break test cut one scan input on chain 1, which then failed, and the
other three chains passed. The top's flush (21 chains, 33 minutes in
Icarus on the placed databases) was not run on routed databases.
