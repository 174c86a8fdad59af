..
   ============================================================================
   integration.rst : notes for chip integration
   ============================================================================

###############################
Sitarel-DLE integration notes
###############################

Sitarel-DLE is delivered as the hardened top ``dle_top`` with its four lane
partitions inside. The probe chip places two copies, one per 200G port. This
note gives what the chip needs beyond the interface specification.

Figures name their run. "The release run" is ``make -j 2 signoff`` in a
fresh clone of commit 9273a2e, continued at commit 50ce1f5 (Run record:
make signoff from a clean checkout, section 8). Its lane A0 build equals
lane run H to the byte; its top A0 build has the figures and final DEF
of "top run P". "The
hand-off session" is a session of ``flow/stages/handoff_views.tcl`` on
the release run's final database and SPEF (``make handoff`` in the same
clone), one mode and corner a session as in sign-off. The floorplan, the
lane placements and the pins have not changed since top run E; top run
P's DEF gives the figures below.

1. Placement in the chip
========================

The outline is an L. The notch at the north-east corner, a third of the
width and 40% of the height, belongs to the port's MAC statistics block.
The stream input and the time bus enter on the west edge, where the parser
abuts. Events, APB and scan leave on the south edge. The top routes M1 to
M7; supply straps above M7 belong to the chip.

1.1 Outline of the L
--------------------

``flow/dle_top/floorplan.tcl`` sets the L from the lane's size: the upper
arm holds two lanes side by side and sets 40% of the height; the width is
the west column, two lanes and their channel, over two thirds. The table
below gives the die's corners, counter-clockwise from the origin, in um
(top run P's DEF).

======  ========  ========  =========================================
Corner  x (um)    y (um)    Edge that starts here
======  ========  ========  =========================================
1       0.000     0.000     South edge
2       388.800   0.000     East edge of the lower band
3       388.800   239.760   North edge of the lower band (notch floor)
4       259.200   239.760   East edge of the upper arm (notch wall)
5       259.200   399.600   North edge of the upper arm
6       0.000     399.600   West edge
======  ========  ========  =========================================

The bounding box is 388.800 x 399.600 um (155,364.5 um2); the notch is
129.600 x 159.840 um, from x = 259.200 um and y = 239.760 um to the box's
corner; the L covers 134,649.2 um2. The core lies 1.080 um inside every
edge. No pin of the top and no obstruction of its abstract lies in the
notch (``scripts/pin_order.py`` and ``scripts/lef_outline.py`` check both).

The table below gives where the lanes stand in the top (top run P's DEF).
Each lane is 111.888 x 155.520 um with its pins on its own south edge.

=========  ==========  ==========  ===========  ==================================
Instance   x (um)      y (um)      Orientation  Pin edge in the top
=========  ==========  ==========  ===========  ==================================
u_lane0    22.896      241.920     R0           South, at y = 241.920 um
u_lane1    145.584     241.920     R0           South, at y = 241.920 um
u_lane2    22.896      2.160       MX           North, at y = 157.680 um
u_lane3    145.584     2.160       MX           North, at y = 157.680 um
=========  ==========  ==========  ===========  ==================================

The four histogram banks (``fakeram7_256x256``, 33.25 x 84.00 um) stand
under the notch, in two columns at x = 297.216 um (mirrored, MY) and
x = 354.456 um (R0), at y = 2.160 and 90.720 um.

2. Clocks and resets
====================

The table below lists what the chip must provide.

==============  ====================================================================
Signal          Requirement
==============  ====================================================================
core_clk        1.0 GHz, from the chip's core clock tree
apb_clk         125 MHz, asynchronous to ``core_clk``
core_rst_n      Asynchronous, active low, at least 64 ns
apb_rst_n       Asynchronous, active low, at least 64 ns
test_mode       0 in functional use; 1 with ``scan_en`` during scan shift
time_us         Microsecond count synchronous to ``core_clk``, from the chip's
                time unit
==============  ====================================================================

2.1 Clock pins and insertion delays
-----------------------------------

Insertion is the late arrival at SS from the clock pin to the registers'
clock pins, with the tree's extracted parasitics. The chip balances its
own tree against the mean.

==========  =============================  ==========  ===========================  ==================
Level       Pin                            Registers   Insertion least / mean /     Run
                                                       most (ps)
==========  =============================  ==========  ===========================  ==================
dle_top     ``core_clk``, west edge, M4,   7,276       423.3 / 496.5 / 566.4        top run P,
            y = 173.340 um                                                          hand-off session
dle_top     ``apb_clk``, south edge, M5,   154         148.9 / 164.8 / 200.3        top run P,
            x = 259.500 um                                                          hand-off session
dle_lane    ``core_clk``, south edge, M5,  7,389       251.7 / 310.1 / 349.2        lane run H,
            x = 67.068 um                                                           hand-off session
==========  =============================  ==========  ===========================  ==================

The top's registers leave out the lanes' registers, which its tree reaches
through each lane's clock pin.

2.2 Clock arrival that each lane pin needs
------------------------------------------

Each lane's ``core_clk`` pin gets its own leaf of the top's tree. It must
arrive the lane's own insertion (310.1 ps, the lane's ``final.clock``)
before the mean arrival at the top registers that drive the lane, so that
both ends of every lane port see one edge (``flow/dle_top/clock.tcl``).
The table below gives the target and the arrival at SS (top run P,
hand-off session, ``clock.rpt``).

=========  ==========  ======================  ===========  ============  ===========  =========
Instance   Driving     Their mean arrival      Target (ps)  Arrival (ps)  Offset (ps)  Slew (ps)
           registers   (ps)
=========  ==========  ======================  ===========  ============  ===========  =========
u_lane0    418         508.2                   198.1        196.8         -1.4         14.0
u_lane1    418         507.9                   197.8        202.1         +4.3         13.9
u_lane2    418         510.0                   199.9        196.7         -3.1         13.9
u_lane3    418         508.0                   197.9        203.1         +5.2         14.1
=========  ==========  ======================  ===========  ============  ===========  =========

A late lane clock (positive offset) takes time from paths into the lane
and gives it to paths out of it. Flat timing across the hierarchy
(``make flat-timing``) times both.

2.3 Data arrival that each lane pin needs
-----------------------------------------

Every lane input is registered at its pin and every lane output is driven
by a register (interface specification, section 5). The lane's
constraints count every port from the lane registers' mean clock arrival
(``constraints/dle_lane_func.sdc``, ``dle_lane_shift.sdc``):

- In the functional mode, data at each lane input pin must arrive no
  later than 650 ps and no earlier than 0 ps after that edge. Each lane
  output is valid at its pin 350 ps after the edge at the latest and does
  not change before the edge. The lane keeps 350 ps of the 1,000 ps cycle
  each way; the top has 650 ps for the spine.
- In the shift mode, 4,000 ps of the 10,000 ps cycle each way.

``core_rst_n`` of the lane is a data input like the others, with the same
budget.

2.4 Minimum length of each reset
--------------------------------

============================  ================  ====================================================
Reset                         Minimum low       Source
============================  ================  ====================================================
``core_rst_n`` (top port)     64 ns             Interface specification, section 1.2: two
                                                ``apb_clk`` cycles of synchronisation, the
                                                synchroniser into the other domain, and the clearing
                                                of both ends of every handshake
``apb_rst_n`` (top port)      64 ns             Interface specification, section 1.2
``core_rst_n`` (lane pin)     Set by the top    Driven by the top's register ``lane_rst_n``, one a
                                                lane, from the synchronised core reset
                                                (``rtl/top/dle_top.sv``). It falls one ``core_clk``
                                                edge after the port and rises three edges after the
                                                port's release (two synchroniser stages and
                                                ``lane_rst_n``), so it is low at least as long as
                                                the port
============================  ================  ====================================================

Both top resets are asserted asynchronously and released through a
two-register synchroniser in their own domain (design specification,
section 4.3). The release is timed to one ``core_clk`` period
(``set_max_delay 1000`` in ``constraints/dle_top_func.sdc``). With
``test_mode`` at 1 the synchronisers are bypassed and each port drives its
reset directly.

The lane registers its ``core_rst_n`` at the pin and resets synchronously
behind that register (``rtl/lane/dle_lane.sv``), so one ``core_clk`` cycle
low at the pin reaches every reset register of the lane. Only 64 cycles
have been simulated: the lane's four-state reset check
(``tb/scan/lane_x_check_tb.sv``) holds the pin low for 64 cycles, and the
top's (``tb/scan/top_x_check_tb.sv``) holds both top resets low for 80 ns.

3. Port budgets
===============

The table below gives the budgets that the block's constraints assume. They
count from the mean clock arrival at the block's port registers, at each
corner (the sign-off helper's ``at_mean_arrival``). Every minimum is 0 ps.
Sources: ``constraints/dle_top_func.sdc``, ``dle_top_shift.sdc`` and the
``[[timing.port]]`` entries of ``signoff/dle_top.limits.toml`` and
``signoff/dle_top.toml``.

======================  ======  ===========  ==============  =====================================
Ports                   Mode    Clock        Budget outside  Reason
======================  ======  ===========  ==============  =====================================
``s_axis_*``            func    core_clk     400 ps          The parser abuts
``time_us``             func    core_clk     450 ps          The time unit is near
``m_axis_*``            func    core_clk     550 ps          The exporter is across the die
``apb_*``               func    apb_clk      3.6 ns          APB at 8 ns
``scan_in[19:0]``,      func    core_clk     400 ps          No function in this mode; the
``scan_out[19:0]``,                                          stream's budget
``scan_en``,
``test_mode``
``scan_in[20]``,        func    apb_clk      400 ps          Chain 20 is the ``apb_clk`` chain
``scan_out[20]``
every port              shift   its clock    4 ns            Shift at 10 ns
======================  ======  ===========  ==============  =====================================

Each input is driven by the equivalent of ``BUFx4_ASAP7_75t_L`` and each
output sees 5 fF. ``core_rst_n`` and ``apb_rst_n`` have no budget: their
release is bounded to one ``core_clk`` period, clock latency aside.

The lane's budgets are in section 2.3: 650 ps outside of 1,000 ps in the
functional mode and 4 ns of 10 ns in shift, on every port, with the same
driver and load (``signoff/dle_lane.toml``).

4. Supplies and grid
====================

Both levels have one supply pair, ``VDD`` and ``VSS`` (``flow/lib/pdn.tcl``).

4.1 Grid layers
---------------

=====  ===========================  ============  =============  ===========  ===========  ============
Layer  Shape                        Width (um)    VDD-VSS gap    Pitch (um)   Offset (um)  Levels
                                                  (um)
=====  ===========================  ============  =============  ===========  ===========  ============
M1     Rails along the cell rows    0.018         --             Row pitch    --           Lane, top
M2     Rails over the M1 rails      0.018         --             Row pitch    --           Lane, top
M5     Vertical straps              0.120         0.072          5.400        0.300        Lane, top
M6     Horizontal straps            0.288         0.096          5.400        0.513        Lane, top
M7     Vertical straps              0.544         0.096          5.400        1.000        Top only
=====  ===========================  ============  =============  ===========  ===========  ============

Vias join M1 to M2, M2 to M5, M5 to M6 and, at the top, M6 to M7. The
SRAMs' M4 supply pins are joined by the M5 straps that cross them.

4.2 Supply pins
---------------

- The lane's supply pins are its M6 straps: 29 ``VDD`` and 29 ``VSS``,
  horizontal, 0.288 um wide, 5.400 um apart, from x = 1.080 to
  110.808 um (section 5 gives the lane's own table).
- The top's supply pins are its M7 straps: 72 ``VDD`` and 72 ``VSS``,
  vertical, 0.544 um wide, 5.400 um apart, the first ``VDD`` strap at
  x = 2.448 um and the first ``VSS`` strap at x = 1.808 um (top run I's
  floorplan; the hand-off's ``pins.rst`` of the top lists them). Straps
  east of the notch end at its lower edge. The chip joins them from M8
  and above.
- The M7 pitch is half the flow library's 10.8 um
  (``flow/dle_top/floorplan.tcl``). Sign-off draws a lane's current at the
  middle of its M6 straps. At 10.8 um, the middles of ``u_lane1`` and
  ``u_lane3`` lay 4.4 um from a ``VDD`` strap and 5.0 um from a ``VSS``
  strap, and the top's drop read 1.012% and 1.034% (top run H) against its
  1% share.

4.3 Where the top joins the lanes
---------------------------------

Over each lane the top has only its M7 straps: in top run P's DEF no M5
or M6 strap of the top crosses a lane. The top's grid for hardened blocks
(``define_block_grid``) puts V6 vias wherever a top M7 strap crosses a
lane M6 strap of the same net. At the 5.4 um pitch, 20 or 21 M7 straps
of each net cross each lane, which is 111.9 um wide.

5. Lane pin order
=================

The table below is generated by ``scripts/pin_order.py`` from the lane's
final DEF and its LEF abstract (``make lane-pins``; ``make
lane-pins-check`` fails when it no longer matches). The script fails when
the two disagree, when a pin lies on no edge or on two, or when two pins
stand at one place. ``make lane-pins-check`` agrees with lane run H's
views. The pins follow the
groups of ``flow/dle_lane/setup.tcl``, west to east: scan, configuration,
time, beat, clock and reset, credits, results. The top's floorplan follows
the same order.

.. include:: lane_pins.rst

6. Hand-off views
=================

``make handoff`` builds the views of both revisions at both levels from
the committed files and the final databases (``mk/handoff.mk``). None is
committed. Each lies in ``build/handoff/REV/LEVEL/``:

=============================  ==================================================================
File                           Content
=============================  ==================================================================
``final.odb``, ``final.def``   Routed database and its DEF
``final.gds``                  GDS; the top's holds the lanes'. The SRAMs have no GDS in the kit
``final.v``                    Verilog netlist, fill cells left out
``final_SS.spef`` and TT, FF   SPEF per corner. The kit has one set of extraction rules, so the
                               three are one extraction
``LEVEL.lef``                  LEF abstract; the top's with its L (below)
``LEVEL_SS.lib`` and TT, FF    Liberty per corner, each written in a session of its own, from
                               the functional SDC without the input driving cell
``LEVEL_func.sdc``,            SDC of each mode, written at SS with every port budget resolved
``LEVEL_shift.sdc``            to its reference register
``timing/MODE_CORNER_*``       Setup and hold reports and figures per mode and corner, one
                               mode and corner a session as in sign-off
``clock.rpt``                  Insertion per clock at SS; the top's with each lane clock pin
                               against its target (section 2.2)
``pins.rst``                   Pin order, by ``scripts/pin_order.py``
``final.clock``                The lane's mean insertion (lane only)
``MANIFEST``                   SHA-256 of every file above
=============================  ==================================================================

The lane's pin order is in section 5; the lane's LEF gives it, and the
top's floorplan follows it.

6.1 The top's abstract
----------------------

``write_abstract_lef`` covers the L's bounding box on every layer, M8, M9
and Pad included. ``scripts/lef_outline.py`` clips every obstruction to
the L, drops those above M7, and adds the L as a polygon on the
``OVERLAP`` layer; it then reads the LEF back and fails when the polygon,
an obstruction, a pin shape or the size disagrees with the die. The kit's
technology LEF has its ``OVERLAP`` layer commented out. OpenROAD reading
the top's abstract on that technology LEF warns that the layer is
undefined (ODB-0176) and drops every obstruction of the macro. The chip's
technology LEF must define an ``OVERLAP`` layer.

6.2 Timing of the hand-off views
--------------------------------

The hand-off session reads the SPEF, then the SDC, then the SPEF again.
The port budgets count from the register nearest the mean arrival, which
``at_mean_arrival`` picks by the arrivals of the moment: with the SDC read
before the SPEF, the top's setup at SS read +8.3 ps against +25.8 ps in
sign-off. A port load set after the SPEF is timed wrongly until the SPEF
is read again: without the second read, the lane's clock-to-output arcs
came 18.9 ps slow at SS.

The A0 hand-off of the release run gives, in the functional mode, the
figures of its sign-off runs to 0.1 ps: setup and hold worst slack at SS,
TT and FF of both levels (lane +5.4 / +113.1 / +155.2 ps setup, +20.7 /
+11.3 / +5.7 ps hold; top +26.3 / +150.0 / +206.0 ps setup, +16.8 / +12.2
/ +6.2 ps hold). Its B0 hand-off gives, as its B0 sign-off runs, +4.3 /
+100.4 / +150.6 ps setup and +17.1 / +8.5 / +5.1 ps hold in the lane, and
+26.2 / +146.0 / +203.9 ps setup and +15.9 / +9.6 / +5.0 ps hold at the
top.

The lane's timing views carry its port budgets. Flat timing of B0 reads
one top-to-lane hold path 11.9 ps worse than the lane alone: from
``lane_time[82]`` at the top to ``u_lane3/now[10]``, -1.3 ps at FF in the
release run (the lane alone: +10.6 ps), where the top's sign-off on the
views reads no hold slack under +5.0 ps. A0's flat timing reads
top-to-lane hold at +13.6 ps. An integrator of B0 who times the top on
the views alone does not see this path. The top's B0 puts a delay cell
(``b0p_pin_delay_0``, HB1xp67) in front of ``u_lane3/time_us[10]``;
with it, flat timing of B0 reads top-to-lane hold at +8.5 ps at FF
(commit 051ba8f).

7. Differences between A0 and B0
================================

B0 is an ECO on the A0 routed databases of the lane, then the top (design
specification, section 9). The table below gives what differs.

=================================  ==============================  ==============================
Item                               A0                              B0
=================================  ==============================  ==============================
Hold uncertainty                   5 ps                            10 ps
Setup uncertainty                  30 ps                           30 ps
Data-net transition limit          100 ps                          70 ps
Clock-net transition limit         60 ps                           60 ps
Clock tree                         Built by the flow               Frozen: A0's
Macros and lane placements         Placed by the floorplan         Frozen: A0's
Outline and pins                   Set by the floorplan            Frozen: A0's; this note's pin
                                                                   order holds for both
Standard cells                     Placed and repaired freely      At most 3% of the A0 level's
                                                                   standard cells added, resized
                                                                   or moved; a cell that
                                                                   legalisation displaced, the
                                                                   lane's ECO pushed along its
                                                                   row or its swap stage moved
                                                                   counts as moved
Lane abstract (LEF)                Written from the layout         A0's; the abstract written
                                                                   from B0 has the same pins and
                                                                   obstructions within A0's
Constraints                        ``constraints/*.sdc``           A0's, patched from ``eco/``
Build folders                      ``build/dle_lane``,             ``build/dle_lane_b0``,
                                   ``build/dle_top``               ``build/dle_top_b0``
Sign-off configuration             ``-D rev=a0`` (default)         ``-D rev=b0``
=================================  ==============================  ==============================

Since the outline, the pins, the clock tree and the lane placements do not
change, the chip's floorplan, pin order, supply connections and clock
targets are the same for both revisions. The Liberty, SDC, SPEF and
netlist differ, and the top's B0 is timed on the lane's B0 views.
