..
   ============================================================================
   top_place.rst : dle_top placement, four runs to timing
   ============================================================================

#####################################
Run record: dle_top placement
#####################################

1. What ran
===========

``make top`` now takes ``dle_top`` from synthesis through floorplan, global
placement with scan stitching, ``repair_design`` to 65 ps and detailed
placement, on 8 threads, with the generic stages of the lane
(``flow/stages/global_place.tcl`` and ``flow/stages/detail_place.tcl``).
Global placement is timing- and routability-driven at a target density of
0.50. The scan script stitches four ``core_clk`` chains (16 to 19) and one
``apb_clk`` chain (20) by location; a chain ends on the flop nearest its
``scan_out`` pin, and the 11 first synchroniser stages stay out of the
chains. Timing is at SS with 5% OCV, 10% on the SRAMs, 30 ps of setup
uncertainty and ideal clocks, on the placed lane's Liberty. All runs are
on the RTL of commit 25c93ff.

``make check-floorplan`` now checks the placed top (stage ``4_place``):
keep-outs, macro orientation, lane channels, pin edges, layers and groups,
the five chains, and each per-lane register within 10 um of the lane pin
it drives. Its first run on the placed top failed::

    CHECK FAIL chain 18 does not reach scan_out[18]
    CHECK FAIL chain 19 does not reach scan_out[19]
    CHECK FAIL 7413 flops in chains, 7415 scan flops placed

The chains were whole; the check followed at most 32 buffers from a flop
to the next, and the last hop of chains 18 and 19 has more (section 6). It
now follows up to 128, and passes: 100 per-lane registers next to their
lanes, chains of 1,817, 1,817, 1,817, 1,818 and 146 flops, 7,415 of 7,415
scan flops.

2. Registers kept apart in synthesis
====================================

Yosys joined the four lane copies of the time register and of the lane
reset register. ``flow/stages/synth.tcl`` now takes a list of registers,
``KEEP_REGISTERS``, set for the top in the Makefile to ``lane_rst_n`` and
``u_tbus.lane_time``. Their cells are cut into bits and each bit gets the
``keep`` attribute before generic synthesis. ``opt_merge`` leaves kept
cells alone; ``wreduce`` alone would still drop the repeated bits of the one
4-bit ``lane_rst_n`` cell, hence the cut. The lane's netlist is unchanged
(same file, same hash).

===============  ============  ============  ===========
Top synthesis    Cells         Area (um2)    Flops
===============  ============  ============  ===========
Before           24,518        3,740.0       7,351
After            24,734        3,763.8       7,426
===============  ============  ============  ===========

The 75 added flops are 72 time bits and 3 reset bits, so each lane has 24
time flops and one reset flop of its own. Synthesis took 14 s.

3. Run 1: the first placement
=============================

The pins stood as in the floorplan: scan, APB and events in one run along
the south edge from under the west lane to the banks. The worst path went
from the event queue to an event output register::

    worst slack max -49.35
    tns max -64.00
    Startpoint: u_evt.read_pointer[0]$_SDFF_PN0_
    Endpoint: m_axis_tdata[35]$_DFF_P_
    m_axis_tdata[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  934.28  983.64  -49.35 (VIOLATED)

The path is placement. ``m_axis_tdata[35]`` had its pin at x = 193.6 um,
under ``u_lane3``, where no cell can stand. Its register sat in the
10.8 um lane channel (139.9, 14.8 um), and the read mux was pulled into the
spine (176, 171 um), so the path ran from ``u_evt`` at (269, 56 um) up the
spine and down the channel through 10 wire buffers. The other failures were
scan inputs in the functional mode::

    u_lane1/scan_in[3] (dle_lane)         784.02  790.51   -6.49 (VIOLATED)
    u_dist.skid_beat[373]$_DFF_P_/SI      949.15  951.96   -2.81 (VIOLATED)

The placer left the reset copies 2.7 to 6.2 um from their lanes, but some
time copies of ``u_lane2`` and ``u_lane3`` sat at y = 213.8 um, 56 um from
their lanes' pin edge at 157.7 um and nearer ``u_lane0``.

4. Run 2: APB and events moved east, scan spread under the lanes
================================================================

APB and events moved to the south edge between ``u_lane3`` and the banks
(x 259.3 to 295.2 um), under ``u_regs`` and ``u_evt``. Scan took the span
under both lanes. The scan pins then stood under the lanes with no flop
near them::

    worst slack max -535.8
    u_dist.skid_beat[118]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  949.11 1484.92 -535.82 (VIOLATED)
    scan_out[19] (output)                 570.00  882.88 -312.88 (VIOLATED)

The register hold of section 5 did not act in this run: its name patterns
were read as a Tcl list, which took the backslashes, and no name matched.

5. Run 3: scan under the west column, lane registers held
=========================================================

The scan pins moved under the west column (x 1.08 to 22.68 um), where the
chains' end flops can stand. The lane copies are held during global
placement on the row outside their lane's keep-out, at the x of the lane
pin they drive (``flow/lib/block_registers.tcl``, 100 registers), and
legalised with the rest after repair. The reset copies now stand 2.7 um
from their lanes, the time copies 2.4 to 3.0 um.

The event output register moved next to its pin at (274.6, 3.0 um). The
worst paths are now the scan inputs of the east lanes::

    worst slack max -25.98
    tns max -86.84
    Startpoint: scan_in[14] (input port clocked by core_clk)
    Endpoint: u_lane3 (rising edge-triggered flip-flop clocked by core_clk)
    u_lane3/scan_in[2] (dle_lane)         778.73  804.71  -25.98 (VIOLATED)
    u_lane1/scan_in[1] (dle_lane)         790.03  809.54  -19.51 (VIOLATED)

These are placement too: the top's ``scan_in`` pins for ``u_lane1`` and
``u_lane3`` stood under the west column, 130 um west of the lanes' scan
pins, and a functional-mode scan input has 400 ps outside and 191 ps of
setup inside the lane.

6. Run 4: east lanes' scan pins under the lane channel
======================================================

The scan pins were split: the chains of ``u_lane0``, ``u_lane2`` and the
top's chains 16 to 20, with ``scan_en`` and ``test_mode``, stay under the
west column; the chains of ``u_lane1`` and ``u_lane3`` (4 to 7 and 12 to
15) leave under the lane channel (x 134.57 to 145.37 um), below those
lanes' scan pins. Setup now meets::

    worst slack max 4.13
    tns max 0.00
    Startpoint: m_axis_tdata[126]$_DFF_P_
    Endpoint: u_dist.skid_beat[419]$_DFF_P_
    u_dist.skid_beat[419]$_DFF_P_/SI   945.0 arrival   949.1 required   4.1 slack (MET)

The worst path is now a scan hop, not a functional path: the east strip of
one ``core_clk`` chain ends by the event outputs and hops about 280 um,
through 35 buffers, to its end flop by its ``scan_out`` pin under the west
column. It is timed in the functional mode because the scan input's setup
check stands whatever ``scan_en`` holds. It is the next limit; ending each
chain within its strip would remove it.

The worst functional path has +55.5 ps: from ``u_coll.count[1]`` through
about 20 gates of the collector's select logic and four placement buffers
to ``result_record[58]$_DFF_P_`` in the spine (243.5, 193.1 um). The only
endpoints under +60 ps are it, ``result_record[65]`` (+57.4 ps) and two
scan inputs. None of the three placement paths named in the plan (the
lane data paths across the inside corner, the histogram read-modify-write
at the bank pins, ``u_dist`` in the west column) is among them, and no
failing path is long because of the RTL.

7. Figures
==========

The table gives the four runs after detailed placement.

=====  ==========  ==========  =========  ==========  ============  ==========
Run    WNS (ps)    TNS (ps)    Cells      Area (um2)  Utilisation   SLVT share
=====  ==========  ==========  =========  ==========  ============  ==========
1      -49.4       -64.0       33,794     5,186.8     0.110         10.2%
2      -535.8      -2,192.3    32,847     5,085.5     0.108         10.0%
3      -26.0       -86.8       32,798     5,082.7     0.108         10.0%
4      +4.1        0           32,693     5,067.7     0.108         9.8%
=====  ==========  ==========  =========  ==========  ============  ==========

After global placement, before repair, run 1 had -58.0 ps (TNS -122.7 ps),
run 3 -75.4 ps (TNS -195.4 ps) and run 4 -39.6 ps (TNS -39.6 ps).
Utilisation is of the core less the lanes, the banks and their 2 um
keep-outs.

The table gives the run time of each stage on 8 threads.

=====  ==========  =============  ===============
Run    Floorplan   Global place   Detailed place
=====  ==========  =============  ===============
1      8.5 s       130.5 s        23.4 s
2      6.8 s       152.4 s        19.3 s
3      7.3 s       205.3 s        17.5 s
4      7.1 s       204.9 s        19.9 s
=====  ==========  =============  ===============

A second build of run 4 from the same files, by ``make check-floorplan``,
gave the same figures (global placement 217.4 s). The lane was placed
again with the new scripts: 36,329 cells, worst slack +40.4 ps, TNS 0, as
before. ``make ci-flow`` from an empty build folder passed in 3 min 45 s
on 8 threads.

8. Pictures
===========

``doc/images/dle_top_placed.png`` shows the placed top, and
``doc/images/dle_lane_placed.png`` the placed lane, both 1000 pixels wide.
The lane's picture went from 2.5 MB to 1.4 MB; its macro names and pin band
still read. The top's picture takes 0.4 MB. At this scale its standard
cells are below a pixel, so it shows the grid, the blocks and the three
south pin groups, much as the floorplan picture does.

9. Open: slew over the limit after repair
=========================================

``report_check_types -max_slew`` on the placed top of run 4 finds 7,519
pins over the 100 ps limit:

* 7,457 scan-flop ``SE`` pins and the lanes' ``scan_en`` pins:
  ``repair_design`` leaves ``scan_en`` as one net from its port to its
  7,461 loads (about 42 pF). The lane shows the same, with 7,446 pins.
* 21 pins on ``test_mode`` and the gates it feeds, up to 2.2 ns.
* 36 data pins at 100 to 288 ps: 11 ``scan_out`` ports, 10 ``apb_prdata``
  ports, ``m_axis_tvalid`` and 14 wire buffers.

``scan_en`` and ``test_mode`` are held by case analysis in the functional
mode, so setup does not see them, and the resizer did not buffer them.
Shift timing and hold in shift rest on them and are not valid until they
are buffered, by a ``repair_design`` in the shift constraints or by
buffering the ports before repair. The 36 data pins are open; the lane has
none.

10. Not run
===========

No clock tree, hold repair or routing has run at the top. Setup rests on
ideal clocks and the lane's placed model, and is an estimate. The
routability pass of global placement reported 47% of its tiles over
capacity (``GPL-0042``, 47.4% in run 3) and kept its minimum weighted
congestion, 1.06 in run 4; only the top's M7 crosses the lanes, and global routing of the
top has not been tried.
