..
   ============================================================================
   spec.rst : Sitarel-DLE design specification
   ============================================================================

##################################
Sitarel-DLE design specification
##################################

Sitarel-DLE is the DNS query-response latency and error engine of a 200G
probe port. It runs at 1.0 GHz on ASAP7 and is built in two levels: the top
``dle_top`` with its L outline, and four instances ``u_lane0`` to
``u_lane3`` of the partition ``dle_lane``. It holds 28 SRAMs. The ports,
record formats, registers and behaviour that verification needs are in the
Sitarel-DLE interface specification; this document gives the structure,
the clocking, the timing plan, the floorplan and the power plan.

1. Data flow
============

A message enters on the west edge and passes the distributor ``dist``,
which orders the two endpoints, hashes them into a 64-bit tuple key and
steers the message to one of four lanes. A lane buffers the message, walks
its question name two cycles a hop, hashes the name as it walks, and looks
the signature up in its pending table. Results come back to the collector
``coll``, which feeds the histogram banks ``hist``, the counters ``stats``
and the event builder ``evt``. The APB slave ``regs`` runs on ``apb_clk``
and reaches the core through handshakes.

::

    s_axis -> dist -> 4 lane paths (credits) -> dle_lane x4 -> results (credits) -> coll
    coll -> hist (4 banks), stats, evt -> m_axis
    time_us -> tbus -> dist, lanes, evt          apb -> regs <-> crossings <-> core

The throughput target is 0.4 messages per cycle. A hop takes two cycles, so
an eight-hop message holds a walk context for 16 cycles of hops and up to 4
cycles of buffer writes and turnover, 20 in all. Two contexts per lane give
0.1 messages per cycle per lane and 0.4 for the block. The bench's workload
run measures it.

2. Units
========

.. include:: spec/top.rst

.. include:: spec/lane.rst

3. Memories
===========

The table below lists the memories. All are single-port kit macros with a
registered read and no write mask, and each is used through a wrapper.

====================  ======  =====  =================================  ==================
Macro                 Level   Count  Use                                Size (um)
====================  ======  =====  =================================  ==================
fakeram7_64x256       lane    2      Message buffers, one per context   33.25 x 46.80
fakeram_256x64        lane    4      Pending-table ways                 16.72 x 42.00
fakeram7_256x256      top     4      Histogram banks                    33.25 x 84.00
====================  ======  =====  =================================  ==================

The kit gives a typical view only. Clock to output is about 218 ps, setup
and hold 50 ps on every input. The SRAMs are derated by 10% early and late
for that reason, and every figure that rests on their timing is an
estimate.

4. Clocks and resets
====================

4.1 Clocks
----------

``core_clk`` (1.0 GHz) clocks every core register and SRAM. ``apb_clk``
(125 MHz) clocks only the APB side of ``regs``. The two are asynchronous.
In the ``shift`` mode both run at 100 MHz.

Clock gates are integrated clock gates inserted by synthesis on register
groups with a common enable. Their test enable is ``scan_en``, so every
register is clocked during shift.

4.2 SRAM clock arrival
----------------------

Each SRAM clock pin gets its own leaf buffer in the register tree. Its
arrival is planned 30 ps before the mean arrival at the registers that
drive it. An early SRAM clock shortens the input hold window: with the
driving register at 0 ps and the SRAM at -30 ps, its inputs must hold until
-30 + 50 + 10 = 30 ps, which the register's clock to output nearly covers,
against 90 ps for an SRAM clocked 30 ps late. Delay cells close the rest.
The 30 ps come off the setup budget of every path into an SRAM, including
the hop loop (section 5.1).

4.3 Resets
----------

Both resets are asynchronous at the ports and synchronised in their own
domain by two registers, with a ``test_mode`` bypass. Behind the
synchronisers all resets are synchronous, since no scan flip-flop of the
kit has an asynchronous reset. Each lane takes ``core_rst_n`` from its own
top register placed near the lane. Each reset is also synchronised into
the other domain to reset the far ends of the handshakes.

5. Timing plan
==============

Setup is timed at SS (0.63 V, 100 C) with 5% OCV and 30 ps of setup
uncertainty; hold at SS and FF with 5 ps (A0). The repair targets of A0
already meet B0: data-net transition 65 ps and hold with 10 ps of
uncertainty, in both modes and at both corners.

5.1 Hop loop
------------

The hop's second cycle runs from the read register to the buffer's address
pins. Its budget at SS is::

    period                         1000 ps
    setup uncertainty               -30 ps
    SRAM setup (50 ps + 10%)        -55 ps
    SRAM clock 30 ps early          -30 ps
    read register clock to output   -45 ps
    ---------------------------------------
    logic and wire                  840 ps

The buffer, its read register and the walk logic of one context are placed
together next to the buffer's pin edge.

5.2 Histogram read-modify-write
-------------------------------

A bank's read data reaches its write data in one cycle::

    period                          1000 ps
    setup uncertainty                -30 ps
    clock to output (218 ps + 10%)  -240 ps
    SRAM setup (50 ps + 10%)         -55 ps
    ----------------------------------------
    logic and wire                   675 ps

The increment logic sits in the channel between the two bank columns, at
the pins.

5.3 Lane paths and partition budgets
------------------------------------

Every lane port is registered at the pin. The top's beat register in
``dist`` drives all four lanes across the spine. The partition's port
budgets give the top 650 ps of each cycle, from the launching register's
clock to the lane pin, and leave the lane 320 ps for the pin buffer, the
wire to its pin register and setup. A parameter of ``dist`` adds one
register stage per branch if placed timing asks for it.

6. Floorplan
============

6.1 Top
-------

The outline is an L: the bounding box W x H less a notch of W/3 x 0.4 H at
the north-east corner, which is left to the port's MAC statistics block.
Every hand-off view carries the L.

- Upper arm: ``u_lane0`` and ``u_lane1`` side by side (R0), pin edge south.
- Bottom band: a spine of top logic under the upper arm, then ``u_lane2``
  and ``u_lane3`` (MX), pin edge north to the spine.
- West column: input registers and ``dist``.
- Under the notch: the four histogram banks in two columns of two, west
  column MY and east column R0, so that both pin edges face a channel of
  read-modify-write logic between them; ``evt`` and ``regs`` between the
  banks and the spine's east end.
- The banks stand at the south edge of the region under the notch
  (y = 2.160 to 174.720 um), not against the notch's floor
  (y = 239.760 um). The band between them and the notch is the spine's
  east end, which holds ``evt``, ``regs`` and the spine's cells; banks
  wedged against the notch would cut that band and leave a 65 um strip at
  the south edge, away from the spine. The position does not bind the
  read-modify-write paths: from each bank's read data to its write data
  they have 135.2 to 177.1 ps of slack at SS (top run H, tree stage,
  placement parasitics; bank 3 the least).
- Plain channels between lanes are at most 12 um.
- Stream input and time bus on the west edge; events, APB and scan on the
  south edge.

6.2 Lane
--------

The lane's pins lie on its south edge, which faces the spine, grouped by
interface. The two message buffers sit near the pin edge with their walk
logic, and the four pending-table banks lie behind them with ``ptab`` and
``scrub``. Standard-cell utilisation (cells over the core less macros and
halos) is 53% at the start.

6.3 Routing layers
------------------

========  ===========  ==================================================
Level     Signals      Power grid
========  ===========  ==================================================
dle_lane  M1 to M6     M1, M2, M5, M6; supply pins on M6
dle_top   M1 to M7     joins the lanes' M6 grid from M7
========  ===========  ==================================================

7. Power
========

7.1 IR-drop budget
------------------

The static drops of the two levels add at a lane's cells, so the 3% limit
per rail is shared out: 1% in the top's grid, from its sources to the
lanes' supply pins, and 2% in the lane's grid, from its pins to its cells.
Both sign-off configurations hold their level to its share.

7.2 SRAM power
--------------

The specification counts 1.5 mW for each 64x256 or 256x64 macro and 4 mW
for each 256x256 macro. A lane's six SRAMs draw 9 mW; the four lanes draw
36 mW through the top's grid, and the histogram banks 16 mW.

8. Scan
=======

Full scan uses muxed-D scan flip-flops (``SDFH*``), whose chains invert.
They are swapped in and stitched by the flow's own script, by location, one
clock domain a chain: four chains in each lane, four ``core_clk`` chains and
one ``apb_clk`` chain at the top. No chain ends on a synchroniser's first
stage. The lanes' chains are brought out to top ports.

9. Revisions
============

A0 is signed off on the base limits. B0 is an ECO on the A0 routed
databases of the lane, then the top: hold uncertainty 10 ps and data-net
transition 70 ps. The clock tree, macros, lane placements, outline and pins
are frozen, and at most 3% of the standard cells of a level may be added,
resized or moved.
