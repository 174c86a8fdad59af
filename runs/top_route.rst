..
   ============================================================================
   top_route.rst : dle_top on the routed lane's views, to global route
   ============================================================================

#####################################
Run record: dle_top to global route
#####################################

1. What ran
===========

``make top-route`` on 8 threads, flow of commit 9b2886f, on the views of
the lane's run D (``runs/lane_final.rst``): the lane's abstract LEF and
its Liberty at SS, TT and FF, each written in a session of its own from
the final database and its extracted SPEF, without the SDC's driving cell.
The stages ran through global route; detailed routing refused to start,
since setup at global route was below its floor of -20 ps::

    Error: detail_route.tcl, 29 setup at global route is -105.6 ps, below -20 ps: not routed

2. Stages
=========

=====================================  =========  =========  =========  =========
Figure                                 2_floorpl  4_place    5_cts      6_grt
=====================================  =========  =========  =========  =========
Cells                                  24,736     33,500     39,618     43,591
Cell area (um2)                        4,304.8    5,233.6    6,019.7    6,424.1
Standard-cell utilisation              0.091      0.111      0.128      0.137
SLVT share of cells                    0.154      0.097      0.086      0.084
Worst setup, func, SS (ps)             --         +3.9       -34.0      -106.4
TNS setup, func, SS (ps)               --         0          -46.9      -312.6
Worst hold, func, SS / FF (ps)         --         --         -15.7/-5.4  -0.4/-2.4
Stage time (s)                         6.7        265.4      195.1      1,569.8
=====================================  =========  =========  =========  =========

Placement timing is with ideal clocks. Global route left no overflow on
M2 to M7 (M3 at 22.0% of its tracks, the most used). Hold cells at the
tree: 4,136, 6.9% of cell area (limit 10%); global route added 2,627 more.

3. Clock tree
=============

``5_cts.clock.rpt``, at SS: 7,430 registers of both clocks, core_clk
registers up to 691.8 ps of insertion (mean 606.5 ps over both clocks;
apb_clk's registers from 168.2 ps), worst clock-pin slew 49.3 ps. The lane
clock pins hang on leaves at 285.2 to 337.8 ps, against targets of 284.6
to 288.2 ps (the mean arrival at the registers that drive each lane, less
the lane's mean insertion of 295.7 ps); their slew is 38.2 to 40.0 ps. Of
the four histogram SRAMs, three arrive 6.6 to 11.6 ps after their driving
registers' mean and one 16.0 ps before, against the planned 30 ps before:
no tap within 80 um of their pins comes early enough.

4. Causes of the misses
=======================

Read from the path reports of the tree and global-route stages:

- Scan hops. The worst endpoints at global route are SI pins of scan
  flops: ``u_dist.skid_beat[414]/SI`` -106.4 ps, ``skid_beat[411]/SI``
  -60.2 ps, ``u_evt.event_data[122]/SI`` -37.6 ps, ``u_coll.queue[560]/SI``
  -29.0 ps. The kit's SDFH Liberty has setup and hold checks on SI without
  a condition on SE, so the func mode times the scan hops at 1 GHz as well.
  The top's chains are cut into vertical strips of an L-shaped die with
  the lanes between them, and some hops cross a lane.
- The core_ready to apb_clk crossing, bounded at one core_clk period
  (``u_regs.u_core_ready_sync.first_stage``), -34.0 ps at the tree.
- ``u_evt.count[0..3]`` and ``result_record[25]``, ``[27]``: -0.2 to
  -28.0 ps.
- Hold on lane-to-top paths. The lane's clock-to-output arc at FF is
  185.3 ps, insertion included; the collector's queue registers sit behind
  a clock gate at 422.5 ps, against a lane pin at 165.6 ps. Each lane pin
  is hung by the mean of the registers that drive the lane, while the
  registers that it drives are about 120 ps later at SS; global route's
  hold repair then found 3,573 endpoints and inserted 2,627 hold buffers
  (``6_grt.log``), which took most of the stage's 26 minutes.

5. Trial of detailed routing
============================

To learn the classes of violation of the routed top, ``detail_route.tcl``
ran once outside make on a copy of the global-route database, with the
floor lowered to -200 ps in a copy of the script. Its result is in section
6 when it finished before this record was committed; it is not a stage of
the flow and gives no figure of the README.

6. Result of the trial
======================

The trial stopped in pin access, before any routing::

    [ERROR DRT-0073] No access point for u_lane0/cfg_sample_mask[0] (dle_lane).
    [ERROR DRT-0073] No access point for u_lane2/cfg_sample_mask[0] (dle_lane).

The router finds no access point on one pin of the lane's abstract in two
of the four lanes. The cause in the abstract (pin shape, track or the
obstruction written around it) was not found in this session.
