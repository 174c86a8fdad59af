..
   ============================================================================
   lane_place.rst : dle_lane placement, three runs to timing
   ============================================================================

#####################################
Run record: dle_lane placement
#####################################

1. What ran
===========

``make lane`` took ``dle_lane`` from synthesis through floorplan, global
placement with scan stitching, ``repair_design`` to 65 ps and detailed
placement, on 8 threads. Timing is at SS with 5% OCV, 10% on the SRAMs, 30 ps
of setup uncertainty and ideal clocks (``flow/stages/detail_place.tcl``).
Three runs decided the scan order and one RTL change.

2. Run 1: chains in horizontal bands
====================================

The chains were cut from one serpentine over the whole lane, so chain 3 took
the north band and ended 150 um from its pin. The scan outputs are also
functional outputs with a 650 ps budget, and they failed::

    worst slack max -206.85
    scan_out[2] (output)                  320.00  526.85 -206.85 (VIOLATED)
    scan_out[1] (output)                  320.00  420.41 -100.41 (VIOLATED)

The stitching was changed: each chain takes a vertical strip and runs north
to south, and it ends on the flop nearest its ``scan_out`` pin. The long
hop to that flop is on a scan input, which has the whole cycle.

3. Run 2: the reset input
=========================

With the chains fixed, the worst paths started at ``core_rst_n``::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: g_context[1].u_walk.next_slot[1]$_SDFFCE_PN0P_
    g_context[1].u_walk.next_slot[1]$_SDFFCE_PN0P_/D   938.15  993.64  -55.50 (VIOLATED)
    u_ingress.write_pointer[1]$_SDFF_PN0_/D            941.39  972.17  -30.77 (VIOLATED)

The lane used its reset input without a register at the pin, so the reset
had 320 ps to reach about 7,000 registers. The lane's RTL now registers
``core_rst_n`` at the pin (commit ee30d52).

4. Run 3: the lane at ee30d52
=============================

The worst path is now the hop loop's cycle B, from the pre-decoded lane
select to the next offset::

    worst slack max 40.41
    tns max 0.00
    Startpoint: g_context[1].u_walk.lane_select[25]$_SDFF_PN0_
    Endpoint: g_context[1].u_walk.offset[3]$_SDFFE_PP1P_

5. Figures
==========

The table gives the three runs.

=====  ==========  ==========  =========  ==========  ============  ==========
Run    WNS (ps)    TNS (ps)    Cells      Area (um2)  Utilisation   SLVT share
=====  ==========  ==========  =========  ==========  ============  ==========
1      -206.9      -534.0      36,288     5,600.5     0.573         6.8%
2      -55.5       -273.3      36,296     5,600.8     0.573         6.8%
3      +40.4       0           36,329     5,606.3     0.572         7.0%
=====  ==========  ==========  =========  ==========  ============  ==========

Run 3 took 6 s for the floorplan, 142 s for global placement with scan
stitching and 27 s for repair and detailed placement; synthesis took 20 s.
The die is 111.888 x 155.52 um. The floorplan stage measured 53.0%
utilisation of the core less the SRAMs and their 2 um keep-outs, counting
scan flops; repair buffers took it to 57.2%.

6. Not run
==========

No clock tree, hold repair or routing has run, so hold, overflow and DRC
have no figure. Setup rests on ideal clocks and the SRAMs' typical-only view,
and is an estimate. The placer's own timing-driven pass printed a worst slack
of -650 ps before it buffered the 7,400-load scan enable and reset nets; the
figure after repair is the one above.
