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

1. Placement in the chip
========================

The outline is an L. The notch at the north-east corner, a third of the
width and 40% of the height, belongs to the port's MAC statistics block.
The stream input and the time bus enter on the west edge, where the parser
abuts. Events, APB and scan leave on the south edge. The top routes M1 to
M7; supply straps above M7 belong to the chip.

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

3. Port budgets
===============

The table below gives the budgets that the block's constraints assume, in
the functional mode at SS. They count from the mean clock arrival at the
block's port registers.

==================  ==============  =====================================
Ports               Budget          Reason
==================  ==============  =====================================
``s_axis_*``        400 ps outside  The parser abuts
``time_us``         450 ps outside  The time unit is near
``m_axis_*``        550 ps outside  The exporter is across the die
``apb_*``           3.6 ns outside  APB at 8 ns
scan ports          4 ns outside    Shift at 10 ns
==================  ==============  =====================================

Each input is driven by the equivalent of ``BUFx4_ASAP7_75t_L`` and each
output sees 5 fF.

4. Hand-off views
=================

The views of each level are built by ``make`` from the committed files and
are not committed: GDS, LEF abstract (the top's with the L as its outline),
Liberty at SS, TT and FF, the netlist, SPEF and the SDC of each mode. The
lane's LEF gives its pin order, which the top's floorplan follows.
