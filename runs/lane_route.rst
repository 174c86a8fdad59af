..
   ============================================================================
   lane_route.rst : dle_lane global routing and a stopped detailed route
   ============================================================================

#####################################
Run record: dle_lane routing
#####################################

1. What ran
===========

``flow/stages/global_route.tcl`` on 6 threads, from the database of
``lane_cts.rst`` run 3, by its own command line with the environment that
``make`` sets. Signals on M2 to M6 and the clock on M4 to M6, as
``flow/dle_lane/setup.tcl`` sets them; 25% of every layer's tracks held
back, as the platform does. Timing is at SS and FF with parasitics from the
global routes (``estimate_parasitics -global_routing``).

Run 1 routed and timed only. Run 2 added setup and hold repair on the
global routes' parasitics, inside an incremental global route
(``global_route -start_incremental`` and ``-end_incremental``), with the
hold settings of the tree stage.

2. Global routing
=================

The router needed 6 extra iterations and then left no overflow::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0281] Net scan_en has a large fanout of 7447 terminals.

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M1                   0             0            0.00%             0 /  0 /  0
    M2              273473        105048           38.41%             0 /  0 /  0
    M3              395289        217897           55.12%             0 /  0 /  0
    M4              302137         73811           24.43%             0 /  0 /  0
    M5              353799         79302           22.41%             0 /  0 /  0
    M6              281968         18533            6.57%             0 /  0 /  0
    Total          1606666        494591           30.78%             0 /  0 /  0

    [INFO GRT-0018] Total wirelength: 358291 um
    [INFO GRT-0014] Routed nets: 41052

The congestion report file is written only when overflow remains, so the
table above is the excerpt. M3 carries most of the demand; M6 is nearly
free. The stage took 95.6 s.

3. Run 1: timing after global routing
=====================================

Sixteen endpoints miss setup, in three groups:

- Six clock gate enables (``_55025_``, ``_55015_``, ``_55013_`` and three
  more, up to -34.5 ps). The gates hang on the upper tree, behind the
  balancing delay buffers, and take their clock at about 190 ps, about
  100 ps before the registers (mean 297 ps). A gate on the worst path::

      193.2 ^ _55024_/CLK (ICGx1_ASAP7_75t_L)
      _55025_/ENA (ICGx1_ASAP7_75t_L)      1150.67 1185.20  -34.54 (VIOLATED)

- Six address pins of ``u_buf.g_buffer[0]`` (up to -32.7 ps): the hop
  loop, whose SRAM clock is planned 30 ps early (specification section
  5.1).
- Four register inputs (``push_result[109]``, ``push_result[108]``,
  ``name_length[0]``, ``next_slot[1]``), -0.2 to -9.8 ps.

Hold missed by 3.5 ps at SS and 10.1 ps at FF, as the routes' wires are
longer than the placement estimate. The misses are few and local, so
repair on the routes' parasitics was added to the stage (run 2). No other
setting changed.

4. Run 2: repair after global routing
=====================================

The tool's lines::

    [INFO RSZ-0094] Found 16 endpoints with setup violations.
        final |       7 |      23 |        6 |      0 |     2 |    +0.0% |    0.283 | ...
    [INFO RSZ-0046] Found 454 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 457 hold buffers.
    max displacement           20.5 u

The incremental route that followed raised no overflow error; it prints no
congestion table of its own, so the table of section 2 is the last one.

======================================  ==========  ==========  ==========
Figure                                  After tree  Run 1       Run 2
======================================  ==========  ==========  ==========
WNS setup, SS (ps)                      0 (+6.9)    -34.5       -5.4
TNS setup, SS (ps)                      0           -299.2      -11.5
Worst hold, func, SS (ps)               +9.2        -3.5        +11.1
Worst hold, func, FF (ps)               +0.5        -10.1       -1.4
Overflow                                --          0           0
Cells                                   40,520      40,520      40,976
Cell area (um2)                         6,181.1     6,181.1     6,227.7
Utilisation                             0.631       0.631       0.636
======================================  ==========  ==========  ==========

Three clock gate enables and one address pin of ``u_buf.g_buffer[0]``
still miss, by 0.2 to 5.4 ps::

    _55012_/ENA (ICGx1_ASAP7_75t_L)      1149.11 1154.51   -5.40 (VIOLATED)
    _55015_/ENA (ICGx1_ASAP7_75t_L)      1133.83 1138.06   -4.22 (VIOLATED)
    u_buf.g_buffer[0].u_buffer.u_macro/addr_in[2] (fakeram7_64x256) 1188.43 1190.10   -1.68 (VIOLATED)
    _55020_/ENA (ICGx1_ASAP7_75t_L)      1137.12 1137.36   -0.24 (VIOLATED)

Hold at FF misses by 1.4 ps after detailed placement moved cells by up to
20.5 um. Setup is within 20 ps of met, so detailed routing may run. The
stage took 192.9 s.

5. Detailed routing, stopped
============================

``flow/stages/detail_route.tcl`` ran from run 2's database on 6 threads.
The first attempt stopped at once, since this OpenROAD takes routing
layers only from ``set_routing_layers``::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The second ran for 17 minutes and was stopped by hand after two passes,
at the time limit of this task. The violations fell from pass to pass::

    [INFO DRT-0199]   Number of violations = 12086.
    [INFO DRT-0267] cpu time = 00:34:35, elapsed time = 00:06:14, memory = 6710.50 (MB), peak = 7208.89 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 1922.
    [INFO DRT-0267] cpu time = 00:34:23, elapsed time = 00:06:10, memory = 6995.41 (MB), peak = 7734.58 (MB)

No ``7_route.odb`` was written, so there is no DRC count, extracted timing
or routed picture. With six minutes a pass, the router's full run needs
well over an hour on 6 threads.

6. Not checked
==============

- ``scan_en`` reaches 7,447 pins on one net. The func SDC holds it at 0, so
  ``repair_design`` never buffered it; its slew in shift has no figure.
- ``core_clk`` reaches the root buffer at 100.1 ps of slew at SS, from the
  SDC's BUFx4 driving cell into 21.9 fF; the limit of 60 ps is judged here
  at register clock pins only.
- Shift-mode hold was not repaired again after global routing.
- Detailed routing did not finish (section 5).
- ``make lane-route`` was not run end to end (``lane_cts.rst`` section 6).
