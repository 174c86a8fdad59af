..
   ============================================================================
   lane_cts.rst : dle_lane clock tree, SRAM leaves and repair
   ============================================================================

#####################################
Run record: dle_lane clock tree
#####################################

1. What ran
===========

``flow/stages/cts.tcl`` with the settings of ``flow/dle_lane/clock.tcl``
and the procedures of ``flow/lib/clock.tcl``, on 6 threads, from
``build/dle_lane/4_place.odb`` (WNS +40.4 ps, ideal clocks). The stage ran
by its own command line, with the environment that ``make lane-cts`` sets;
``make`` itself was not run (section 6). The steps:

- SS and FF views in one session (``define_corners SS FF``), clock wires
  estimated on M5 (``set_wire_rc -clock -layer M5``).
- The six SRAM clock pins taken off ``core_clk``.
- ``clock_tree_synthesis`` with LVT BUFx4, BUFx8 and BUFx12f, root BUFx12f,
  ``-apply_ndr none``; ``repair_clock_nets`` to the SDC's 60 ps.
- No timing repair after the tree. ``::clock_tree_built`` set, the func SDC
  read again, clocks propagated.
- One BUFx8 leaf for each SRAM clock pin, driven from the ungated tree,
  planned 30 ps before the mean arrival at the registers that drive the
  SRAM (specification section 4.2).
- ``repair_design``, ``repair_timing -setup``, ``repair_timing -hold`` with
  5 ps of margin over the SDC's 5 ps at SS and FF in func, then again in
  shift; the func SDC read last. Detailed placement.

2. Run 1: hold buffers crowd the pin band
=========================================

Before repair, 1,958 endpoints missed hold with 5 ps of margin. They fell
into three groups (SS and FF together)::

    port->D   406 endpoints  worst -67.8  cfg_timeout[16] -> timeout[16]$_DFF_P_/D
    reg->SI  1424 endpoints  worst -35.1  g_context[1].u_hash.chunk[30]$_DFF_P_/QN -> u_result.queue[2][19]$_DFF_P_/SI
    reg->D    128 endpoints  worst  -8.6  g_context[0].u_walk.label_length[2]$_DFF_P_/QN -> g_context[0].u_hash.item[6]$_DFF_P_/D

The input paths miss because of the port budget, not the tree. The input
delay's minimum is 0 ps from the mean register arrival; the reference
register's early arrival at SS is 252.2 ps with the 0.95 derate, and the
pin register's late arrival is 311.5 ps with 1.05::

    252.2 ^ push_expired[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    253.4 v timeout[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    311.5 ^ timeout[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -67.8   slack (VIOLATED)

The 421 input registers themselves sit at 278 to 318 ps, within 30 ps of
the mean of 301 ps. With BUFx2 and up only, repair inserted 4,229 hold
buffers, most of them at the pin registers, and legalisation failed::

    [INFO RSZ-0032] Inserted 4229 hold buffers.
    [INFO DPL-0035]  hold18172
    [INFO DPL-0035]  u_ingress.pin_beat\[140\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

The kit's HB1 to HB4 delay cells, barred with every ``*xp*`` cell, were
freed for hold repair only, and barred again after it.

3. Run 2: SRAM leaves off target
================================

Hold repair then inserted 2,297 cells and placement was legal. Two SRAM
leaves arrived late, not early: the pick was limited to taps within 40 um
and a move could make a leaf worse.

======================================  ======  =========
SRAM                                    Offset  Moves
======================================  ======  =========
u_ptab.g_bank[1].u_bank.u_macro         +13.1   3
u_ptab.g_bank[3].u_bank.u_macro         +26.8   3
======================================  ======  =========

The pick now predicts a leaf's arrival from the tap's arrival, 0.1 ps a
micron of wire and the leaf's measured delay, reaches 80 um, and moves a
leaf only to a tap predicted to come nearer.

4. Run 3: the result
====================

The tool's lines::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 57 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1544 sinks.
    [INFO CTS-0036]  inserted 26 delay buffers
    [INFO RSZ-0046] Found 2029 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2286 hold buffers.
    [INFO RSZ-0033] No hold violations found.

The 57 sinks of the macro tree are the clock gates. Clock figures, late
arrival at SS (``build/dle_lane/reports/5_cts.clock.rpt``):

===========================  ===========  ===========
Registers (7,389)            Before       After
                             repair       repair
===========================  ===========  ===========
Insertion, least (ps)        258.8        237.1
Insertion, mean (ps)         301.3        297.0
Insertion, most (ps)         324.8        327.0
Spread (ps)                  66.0         89.8
Worst clock pin slew (ps)    36.9         36.6
===========================  ===========  ===========

Setup repair resized clock gates (``_55012_`` was among its endpoints),
which moved their registers earlier; that widened the spread.

================================  =====  ==========  ========  ======  =====
SRAM                              Regs   Registers   Arrival   Offset  Slew
                                         mean (ps)   (ps)      (ps)    (ps)
================================  =====  ==========  ========  ======  =====
u_buf.g_buffer[0].u_buffer        1440   297.9       266.2     -31.7   37.4
u_buf.g_buffer[1].u_buffer        1440   291.9       266.8     -25.0   36.9
u_ptab.g_bank[0].u_bank           135    302.1       276.2     -25.8   37.4
u_ptab.g_bank[1].u_bank           135    302.1       282.5     -19.6   37.6
u_ptab.g_bank[2].u_bank           135    302.1       265.5     -36.5   36.7
u_ptab.g_bank[3].u_bank           135    302.1       273.0     -29.0   36.7
================================  =====  ==========  ========  ======  =====

Every SRAM clock arrives early, by 19.6 to 36.5 ps against the planned
30 ps.

Timing (``build/dle_lane/reports/5_cts.figures``):

==============================  ==========  ==========
Figure                          Before      After
                                repair      repair
==============================  ==========  ==========
WNS setup, SS (ps)              -26.1       0 (+6.9)
TNS setup, SS (ps)              --          0
Worst hold, func, SS (ps)       -63.2       +9.2
Worst hold, func, FF (ps)       -43.7       +0.5
Worst hold, shift, SS (ps)      --          +17.4
Worst hold, shift, FF (ps)      --          +5.6
Hold cells                      --          2,286
Hold cell area (um2)            --          232.8 (3.8%)
Cells                           36,329      40,520
Cell area (um2)                 5,606.3     6,181.1
Utilisation                     0.572       0.631
==============================  ==========  ==========

Hold figures are with the SDC's 5 ps (A0). Repair aimed at 10 ps (B0);
after detailed placement func hold at FF keeps only 0.5 ps of the extra
5 ps. The hold cells take 3.8% of the cell area, under the 8% limit. The
worst setup path after repair ends on a clock gate's enable
(``_55025_/ENA``). The stage took 139 s. The picture is
``doc/images/dle_lane_cts.png``.

5. Not checked
==============

- ``repair_design`` ran in func, where ``scan_en`` is held at 0, so the
  7,447 loads of ``scan_en`` stay on one net (GRT-0281 in
  ``lane_route.rst``). Slew and capacitance in shift have no figure.
- Clock gates take their clock about 100 ps ahead of their registers,
  since the gates hang on the upper tree; their enable checks bind setup.
- Signoff's clock check was not run. The figures above are the flow's.
- The SRAMs have a typical view only, so every SRAM figure is an estimate.

6. Build
========

``make lane-cts`` would rebuild the lane's floorplan and placement first:
``FLOW_LIB`` is every file of ``flow/lib``, so a new or edited
``flow/lib/clock.tcl`` changes the input hash of every placement stage of
both levels. The stage ran from ``build/dle_lane/4_place.odb`` of 19:18
(the same content as the placement of 18:51), and its database, log and
reports were copied to ``build/dle_lane``.
