..
   ============================================================================
   top_floorplan.rst : dle_top L outline on the lane abstract
   ============================================================================

#####################################
Run record: dle_top floorplan
#####################################

1. What ran
===========

``make top`` synthesised ``dle_top`` with the lanes and the SRAMs as black
boxes, wrote the placed lane's abstract LEF and its Liberty at SS, TT and FF
(one corner a session, from the SDC without its driving cell), and built the
floorplan on them.

2. Tool lines
=============

OpenROAD took the L as a six-point die::

    [INFO IFP-0005] Added 6 die polygon vertices to the list.
    [INFO IFP-0106] Initializing floorplan in polygon mode.
    [INFO IFP-1002] Added 1472 polygon-aware rows for site asap7sc7p5t.
    floorplan: L of 388.800 x 399.600 um, notch 129.600 x 159.840 um

No blockage stands in for the notch: it has no rows and no grid.

3. Figures
==========

The table gives the placement of the blocks.

===================  ===========================  ===========
Instance             Lower-left corner (um)       Orientation
===================  ===========================  ===========
u_lane0              22.680, 241.920              R0
u_lane1              145.368, 241.920             R0
u_lane2              22.680, 2.160                MX
u_lane3              145.368, 2.160               MX
bank 0, bank 1       297.216, 2.160 and 90.720    MY
bank 2, bank 3       354.456, 2.160 and 90.720    R0
===================  ===========================  ===========

The channel between lanes is 10.8 um. The spine between the arms is 84.2 um
tall. The top has 24,518 cells (3,740 um2, 15.6% SLVT) after synthesis and
7,351 flops, of which 11 first synchroniser stages stay out of the chains.
Its cells fill 9.1% of the free core: the outline is set by the lanes, since
the upper arm must hold a lane's 155.52 um height in 40% of the die's.
Synthesis took 15 s and the floorplan 11 s.

4. Not run
==========

The top is not placed yet. Timing through the lanes rests on the placed
lane's model with ideal clocks, and is an estimate.
