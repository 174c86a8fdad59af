..
   ============================================================================
   lane_synth_contexts.rst : lane cell count with one and two contexts
   ============================================================================

###########################################
Run record: lane synthesis, N_CTX 2 and 1
###########################################

1. What ran
===========

``make lane-synth`` synthesised ``dle_lane`` flat at the SS corner, LVT
first with SLVT allowed, from the RTL at commit ee30d52. A scratch run
repeated it with ``LANE_PARAMETERS=N_CTX=1`` in a separate build folder.
Counts are the synthesised netlist's, before the scan swap, taps and repair.

2. Tool lines
=============

The two ``stat`` reports gave these lines::

    N_CTX = 2     32354 4.65E+03 cells      7389 DFFHQNx1_ASAP7_75t_L
    N_CTX = 1     25184  3695.17 cells      6358 DFFHQNx1_ASAP7_75t_L

3. Figures
==========

The table compares the two sizes.

==============  ============  ============  ===========  ===========
N_CTX           Cells         Area (um2)    Flops        SLVT cells
==============  ============  ============  ===========  ===========
2               32,354        4,650         7,389        3,707 (11%)
1               25,184        3,695         6,358        3,044 (12%)
==============  ============  ============  ===========  ===========

4. Diagnosis
============

The second context costs 7,170 cells (22% of the lane) and 955 um2. Two
contexts are 29% over the plan's estimate of 25,000 cells a lane and under
the specification's ceiling of 50,000. One context meets the estimate but
halves the throughput. The lane is placed with two contexts, at the 53%
utilisation target (run record ``lane_place.rst``).
